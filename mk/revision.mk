# Release 1.3: ID reads "CVA2", as a metal-only ECO on release 1.2's routed
# top. Both patches go onto a copy of the project of its own, whose build
# folder takes release 1.2's tile as it is and the top's metal stage.

REV_DIR := $(BUILD)/revision
REV_BUILD := $(REV_DIR)/build
REV_PATCH := eco/revision/revision.patch
REV_STAGE := 13_revision

include tools/revision.mk

.PHONY: revision revision-copy revision-base revision-tile revision-top revision-checks revision-eq \
  revision-copy-check signoff-revision signoff-revision-tile signoff-revision-top

revision-copy: $(REV_DIR)/patched

$(REV_DIR)/patched: $(ROUND_SOURCES) $(REV_PATCH)
	mkdir -p $(REV_BUILD)
	find $(REV_DIR) -mindepth 1 -maxdepth 1 ! -name build -exec rm -rf {} +
	tar -cf - --exclude=./build --exclude=./.git --exclude=./.ci-home . | tar -xf - -C $(REV_DIR)
	cd $(REV_DIR) && patch -p1 --forward --no-backup-if-mismatch --quiet < $(CURDIR)/$(ROUND_PATCH)
	cd $(REV_DIR) && patch -p1 --forward --no-backup-if-mismatch --quiet < $(abspath $(REV_PATCH))
	touch $@

# Synthesis of the copy, taken over only when a netlist differs
define revision_synth
$(REV_BUILD)/synth/$(1)/$(1).v: $(REV_DIR)/patched
	$(MAKE) -C $(REV_DIR) BUILD=build/next build/next/synth/$(1)/$(1).v
	if ! cmp -s $(REV_BUILD)/next/synth/$(1)/$(1).v $$@; then \
	  rm -rf $(REV_BUILD)/synth/$(1); mkdir -p $(REV_BUILD)/synth; \
	  cp -a $(REV_BUILD)/next/synth/$(1) $(REV_BUILD)/synth/$(1); \
	fi

endef
$(foreach level,cva_tile cva_top,$(eval $(call revision_synth,$(level))))

# Release 1.2's layouts as rebuilt, against the sums of a rebuild of its
# commit. The metal stage starts only once they match.
REV_BASE_FILES := $(addprefix $(ROUND_BUILD)/,cva_tile/12_eco.def cva_tile/12_eco.odb cva_tile/views/cva_tile.gds \
  cva_top/12_eco.def cva_top/12_eco.odb cva_top/views/cva_top.gds)

revision-base: $(REV_BUILD)/base.checked

$(REV_BUILD)/base.checked: $(REV_BASE_FILES) eco/revision/release-1.2.sha256
	mkdir -p $(@D)
	cd $(ROUND_BUILD) && sha256sum --check --strict $(CURDIR)/eco/revision/release-1.2.sha256
	touch $@

# The tile is release 1.2's, unchanged: its layout, its views and release
# 1.1's tile as the frozen check's start. The extraction and the views come
# with the report and view stamps.
REV_TILE_FILES := 12_eco.def 12_eco.odb 12_eco.spef start.def views/cva_tile.gds views/cva_tile.lef views/cva_tile.v \
  views/cva_tile.spef views/cva_tile_slow.lib views/cva_tile_typical.lib views/cva_tile_fast.lib
REV_TILE_MADE_BY := 12_eco.def 12_eco.odb start.def reports/12_eco.rpt views/abstract.done views/slow.done views/cva_tile.gds
$(REV_BUILD)/cva_tile/views/cva_tile.lef: $(REV_BUILD)/base.checked $(addprefix $(ROUND_BUILD)/cva_tile/,$(REV_TILE_MADE_BY))
	mkdir -p $(REV_BUILD)/cva_tile/views
	$(foreach file,$(REV_TILE_FILES),cp $(ROUND_BUILD)/cva_tile/$(file) $(REV_BUILD)/cva_tile/$(file) &&) true
	cd $(REV_BUILD)/cva_tile && cmp 12_eco.def $(CURDIR)/$(ROUND_BUILD)/cva_tile/12_eco.def
	touch $@

# The top's start is release 1.2's routed top
$(REV_BUILD)/cva_top/start.def: $(REV_BUILD)/base.checked $(ROUND_BUILD)/cva_top/12_eco.def
	mkdir -p $(@D)
	cp $(ROUND_BUILD)/cva_top/12_eco.def $@

# The routed change, spliced into the start
$(REV_BUILD)/cva_top/$(REV_STAGE).def: $(REV_BUILD)/cva_top/13_scratch.def eco/revision/splice.py eco/revision/changes.tcl
	$(PYTHON) eco/revision/splice.py --changes eco/revision/changes.tcl \
	  $(REV_BUILD)/cva_top/start.def $< $@

revision-tile: $(REV_BUILD)/cva_tile/views/cva_tile.lef $(REV_BUILD)/synth/cva_tile/cva_tile.v
revision-top: revision-tile $(addprefix $(REV_BUILD)/cva_top/,$(REV_STAGE).odb reports/$(REV_STAGE).rpt \
  reports/$(REV_STAGE)_hold.rpt views/abstract.done views/slow.done views/cva_top.gds $(REV_STAGE).png) \
  $(REV_BUILD)/synth/cva_top/cva_top.v
revision: revision-top

# The copy's locked files against the root's, where signoff lock runs
revision-copy-check: $(REV_DIR)/patched scripts/check_copy.py
	$(PYTHON) scripts/check_copy.py --root . --copy $(REV_DIR)

# The metal ECO's top netlist proved equal to the patched RTL, in the copy
revision-eq: $(REV_BUILD)/cva_top/views/abstract.done $(REV_BUILD)/synth/cva_top/cva_top.v
	$(MAKE) -C $(REV_DIR) BUILD=build SYNTH_DIR=build/next/synth \
	  ROUTE_NETLIST_cva_top=$(abspath $(REV_BUILD))/cva_top/views/cva_top.v eq-route-top

# Our own checks on the 1.3 netlists, run in the copy
revision-checks: revision-top
	$(MAKE) -C $(REV_DIR) BUILD=build FINAL_STAGE_cva_tile=12_eco FINAL_STAGE_cva_top=$(REV_STAGE) \
	  ROUTED_STAGES="8_route 9_eco 12_eco $(REV_STAGE)" checks
	$(MAKE) check-cells CHECK_NETLIST_cva_tile=$(REV_BUILD)/cva_tile/views/cva_tile.v \
	  CHECK_NETLIST_cva_top=$(REV_BUILD)/cva_top/views/cva_top.v
	$(PYTHON) scripts/check_route.py $(REV_BUILD)/cva_top/reports/$(REV_STAGE).rpt --level cva_top

# Sign-off of release 1.3 from the copy's root: the tile again, on its
# unchanged layout, then the top, which reads that tile verdict
REV_FAILED := $(CURDIR)/$(BUILD)/signoff/revision-failed.txt

signoff-revision-tile: revision-tile
	mkdir -p $(BUILD)/signoff
	rm -f $(REV_FAILED)
	cd $(REV_DIR) && $(SIGNOFF) run signoff/cva_tile_round.toml -j 8 $(SIGNOFF_ARGS) \
	  || echo "cva_tile_round sign-off" >> $(REV_FAILED)

signoff-revision-top: signoff-revision-tile revision-top
	cd $(REV_DIR) && $(SIGNOFF) run signoff/cva_top_revision.toml -j 12 $(SIGNOFF_ARGS) \
	  || echo "cva_top_revision sign-off" >> $(REV_FAILED)

signoff-revision: signoff-revision-top
	-$(MAKE) round-base || echo "release 1.1's layouts differ from run release-1.1" >> $(REV_FAILED)
	-$(MAKE) revision-base || echo "release 1.2's layouts differ from their sums" >> $(REV_FAILED)
	-$(MAKE) revision-checks || echo "own checks of the metal ECO" >> $(REV_FAILED)
	-$(MAKE) revision-eq || echo "equivalence of the metal ECO's top" >> $(REV_FAILED)
	-$(MAKE) revision-copy-check || echo "the copy's locked files" >> $(REV_FAILED)
	-$(SIGNOFF) lock || echo "lock" >> $(REV_FAILED)
	@if [ -s $(REV_FAILED) ]; then echo "failed:"; cat $(REV_FAILED); exit 1; fi

# Hand-off set of release 1.3 (make handoff): release 1.2's tile and the
# metal ECO's top
REV_HANDOFF_DIR ?= $(BUILD)/handoff
revision_handoff_files = $(1)/$(1).gds=$(REV_BUILD)/$(1)/views/$(1).gds \
  $(1)/$(1).lef=$(REV_BUILD)/$(1)/views/$(1).lef \
  $(1)/$(1).v=$(REV_BUILD)/$(1)/views/$(1).v \
  $(foreach corner,$(HANDOFF_CORNERS),$(1)/$(1)_$(corner).lib=$(REV_BUILD)/$(1)/views/$(1)_$(corner).lib) \
  $(foreach corner,$(HANDOFF_CORNERS),$(1)/$(1)_$(corner).spef=$(REV_BUILD)/$(1)/views/$(1).spef) \
  $(foreach mode,$(HANDOFF_MODES),$(1)/$(1).$(mode).sdc=constraints/$(1).$(mode).sdc)

.PHONY: handoff
handoff: revision scripts/handoff.py
	$(PYTHON) scripts/cell_list.py --check
	$(PYTHON) scripts/handoff.py --out $(REV_HANDOFF_DIR) --run "$(HANDOFF_RUN)" \
	  --note "release 1.3: release 1.2's layouts with ID reading CVA2, a metal-only change of the top on M1 to M4 and vias V1 to V3" \
	  --note "the slow, typical and fast SPEF of a level are one extraction with the kit's only rules (rcx_patterns.rules)" \
	  --note "cva_top's SPEF holds the top's own nets; each tile copy takes cva_tile's SPEF under its instance" \
	  --note "the SRAM macros have typical timing only and no layout, so the GDS leaves them as empty cells" \
	  $(foreach level,$(HANDOFF_LEVELS),$(call revision_handoff_files,$(level))) \
	  cells/cell_list.py=scripts/cell_list.py cells/approved.txt=cells/approved.txt

# In CI: the copy's benches, the metal stage through its views, its
# equivalence proof and the copy check
.PHONY: ci-revision ci-revision-bench
ci-revision: ci-revision-bench revision-eq revision-copy-check
	$(PYTHON) scripts/check_route.py $(REV_BUILD)/cva_top/reports/$(REV_STAGE).rpt --level cva_top

ci-revision-bench: $(REV_DIR)/patched
	cd $(REV_DIR) && $(SIGNOFF) run signoff/cva_tile_round.toml --only design,bench --out build/signoff/ci-bench-cva_tile_round
	cd $(REV_DIR) && $(SIGNOFF) run signoff/cva_top_revision.toml --only design,bench --out build/signoff/ci-bench-cva_top_revision

ci-revision: $(REV_BUILD)/cva_top/reports/$(REV_STAGE).rpt

# GDS and picture of the final top
$(REV_BUILD)/cva_top/views/cva_top.gds: $(REV_BUILD)/cva_top/$(REV_STAGE).def scripts/gds_merge.py \
    $(REV_BUILD)/cva_tile/views/cva_tile.lef
	mkdir -p $(@D)
	$(KLAYOUT_PYTHON) scripts/gds_merge.py --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  $(addprefix --lef ,$(KIT_LEFS) $(REV_LEFS_cva_top)) \
	  $(addprefix --gds ,$(KIT_GDS) $(REV_BUILD)/cva_tile/views/cva_tile.gds) \
	  --allow-empty 'fakeram.*' --top cva_top $< $@ > $(REV_BUILD)/cva_top/logs/gds.log 2>&1 \
	  || { tail -20 $(REV_BUILD)/cva_top/logs/gds.log; exit 1; }

$(REV_BUILD)/cva_top/$(REV_STAGE).png: $(REV_BUILD)/cva_top/$(REV_STAGE).def flow/common/image.tcl
	PLATFORM_DIR=$(PLATFORM_DIR) EXTRA_LEFS="$(REV_LEFS_cva_top)" \
	IMAGE_DEF=$< IMAGE_FILE=$@ IMAGE_WIDTH=$(LAYOUT_IMAGE_WIDTH_cva_top) QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit flow/common/image.tcl > $(REV_BUILD)/cva_top/logs/image.log 2>&1 \
	  || { tail -20 $(REV_BUILD)/cva_top/logs/image.log; exit 1; }

# Pictures for the README and the run record: the whole top, and the change's
# area before and after with only the changed nets' wiring drawn
REV_AREA := 228 198 286 236
REV_AREA_NETS := _16977_ _16991_ _17014_ spare_g19_low eco_id_select_n eco_read_bit0_term eco_read_bit1
.PHONY: doc-images-revision
doc-images-revision: doc/images/cva_top_revision.png doc/images/revision_area_1.2.png doc/images/revision_area_1.3.png

# $(1) release, $(2) DEF, $(3) nets drawn
define area_image
doc/images/revision_area_$(1).png: $(2) eco/revision/net_view.py eco/revision/area_image.tcl
	mkdir -p doc/images $(REV_BUILD)/images
	$(PYTHON) eco/revision/net_view.py $(addprefix --net ,$(3)) $(2) $(REV_BUILD)/images/area_$(1).def
	PLATFORM_DIR=$(PLATFORM_DIR) EXTRA_LEFS="$(REV_LEFS_cva_top)" IMAGE_DEF=$(REV_BUILD)/images/area_$(1).def \
	IMAGE_AREA="$(REV_AREA)" IMAGE_WIDTH=$(DOC_IMAGE_WIDTH) IMAGE_FILE=$$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit eco/revision/area_image.tcl > $(REV_BUILD)/images/area_$(1).log 2>&1 \
	  || { tail -20 $(REV_BUILD)/images/area_$(1).log; exit 1; }
endef
$(eval $(call area_image,1.2,$(REV_BUILD)/cva_top/start.def,$(filter-out eco_%,$(REV_AREA_NETS))))
$(eval $(call area_image,1.3,$(REV_BUILD)/cva_top/$(REV_STAGE).def,$(REV_AREA_NETS)))

doc/images/cva_top_revision.png: $(REV_BUILD)/cva_top/$(REV_STAGE).def flow/common/image.tcl
	mkdir -p doc/images
	PLATFORM_DIR=$(PLATFORM_DIR) EXTRA_LEFS="$(REV_LEFS_cva_top)" \
	IMAGE_DEF=$< IMAGE_FILE=$@ IMAGE_WIDTH=$(DOC_IMAGE_WIDTH) QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit flow/common/image.tcl > $(REV_BUILD)/cva_top/doc_image.log 2>&1 \
	  || { tail -20 $(REV_BUILD)/cva_top/doc_image.log; exit 1; }

# Spare tables for the integration notes, from each level's final DEF
.PHONY: spare-tables
spare-tables: revision-tile $(REV_BUILD)/cva_top/$(REV_STAGE).def eco/spare_table.py
	$(PYTHON) eco/spare_table.py $(addprefix --lef ,$(KIT_LEFS)) --title cva_tile $(REV_BUILD)/cva_tile/12_eco.def
	@echo
	$(PYTHON) eco/spare_table.py $(addprefix --lef ,$(KIT_LEFS) $(REV_LEFS_cva_top)) --title cva_top \
	  $(REV_BUILD)/cva_top/$(REV_STAGE).def
