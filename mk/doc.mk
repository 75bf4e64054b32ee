# Small pictures of the routed levels for the README

DOC_IMAGE_WIDTH := 640

.PHONY: doc-images

doc-images: doc/images/cva_top.png doc/images/cva_tile.png

doc/images/%.png: $(BUILD)/%/9_eco.def flow/common/image.tcl
	mkdir -p doc/images
	PLATFORM_DIR=$(PLATFORM_DIR) EXTRA_LEFS="$(LAYOUT_LEFS_$*)" \
	IMAGE_DEF=$< IMAGE_FILE=$@ IMAGE_WIDTH=$(DOC_IMAGE_WIDTH) QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit flow/common/image.tcl > $(BUILD)/$*/doc_image.log 2>&1 \
	  || { tail -20 $(BUILD)/$*/doc_image.log; exit 1; }


# Spare tables for the integration notes, from each level's final DEF
.PHONY: spare-tables
spare-tables: $(BUILD)/cva_tile/9_eco.def $(BUILD)/cva_top/9_eco.def $(LAYOUT_LEFS_cva_top) scripts/spare_table.py
	$(PYTHON) scripts/spare_table.py $(addprefix --lef ,$(KIT_LEFS)) --title cva_tile $(BUILD)/cva_tile/9_eco.def
	@echo
	$(PYTHON) scripts/spare_table.py $(addprefix --lef ,$(KIT_LEFS) $(LAYOUT_LEFS_cva_top)) --title cva_top \
	  $(BUILD)/cva_top/9_eco.def
