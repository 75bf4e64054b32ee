# Layout flow: inputs of each level, stage targets, pictures and the floorplan check

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
PYTHON ?= python3
# Layout results repeat exactly only at one thread count, so it is fixed.
LAYOUT_THREADS := 8

# Inputs
LAYOUT_NETLIST_cva_tile ?= $(SYNTH_DIR)/cva_tile/cva_tile.v
LAYOUT_NETLIST_cva_top ?= $(SYNTH_DIR)/cva_top/cva_top.v
LAYOUT_SDC_cva_tile := constraints/cva_tile.func.sdc
LAYOUT_SDC_cva_top := constraints/cva_top.func.sdc

# The top reads the tile as a block, from the views of its routed layout.
TILE_VIEWS := $(BUILD)/cva_tile/views
LAYOUT_LEFS_cva_top := $(TILE_VIEWS)/cva_tile.lef
LAYOUT_LIBS_cva_top := $(addprefix $(TILE_VIEWS)/cva_tile_,slow.lib typical.lib fast.lib)
LAYOUT_GDS_cva_top := $(TILE_VIEWS)/cva_tile.gds

layout_env = PLATFORM_DIR=$(PLATFORM_DIR) LEVEL=$(1) FLOW_DIR=$(CURDIR)/flow \
  RESULTS_DIR=$(BUILD)/$(1) NETLIST=$(LAYOUT_NETLIST_$(1)) SDC_FILE=$(LAYOUT_SDC_$(1)) \
  APPROVED_CELLS=cells/approved.txt EXTRA_LEFS="$(LAYOUT_LEFS_$(1))" EXTRA_LIBS="$(LAYOUT_LIBS_$(1))" \
  THREADS=$(LAYOUT_THREADS)

# Hand-off views: GDS, LEF, netlist, SPEF and constraints, and Liberty of
# each corner
level_views = $(addprefix $(BUILD)/$(1)/views/,abstract.done slow.done typical.done fast.done $(1).gds)

.PHONY: floorplan-tile place-tile route-tile views-tile floorplan-top place-top route-top views-top \
  place route views check-floorplan

floorplan-tile: $(BUILD)/cva_tile/1_floorplan.png
place-tile: $(BUILD)/cva_tile/reports/6_detail_place.rpt $(BUILD)/cva_tile/6_detail_place.png
route-tile: $(foreach stage,7_cts 8_route 9_eco 9_eco_hold,$(BUILD)/cva_tile/reports/$(stage).rpt) \
  $(BUILD)/cva_tile/reports/9_eco_ir.rpt $(BUILD)/cva_tile/9_eco.png
views-tile: $(call level_views,cva_tile)
floorplan-top: $(BUILD)/cva_top/1_floorplan.png
place-top: $(BUILD)/cva_top/reports/6_detail_place.rpt $(BUILD)/cva_top/6_detail_place.png
route-top: $(foreach stage,7_cts 8_route 9_eco 9_eco_hold,$(BUILD)/cva_top/reports/$(stage).rpt) $(BUILD)/cva_top/9_eco.png
views-top: $(call level_views,cva_top)
place: place-tile place-top
route: route-tile route-top
views: views-tile views-top

# Timing models, one corner a run, in the static timer
STA ?= sta
$(BUILD)/%/views/slow.done $(BUILD)/%/views/typical.done $(BUILD)/%/views/fast.done: \
    $(BUILD)/%/views/abstract.done flow/common/timing_model.tcl
	for corner in slow typical fast; do \
	  $(call layout_env,$*) CORNER=$$corner $(STA) -no_init -exit flow/common/timing_model.tcl \
	    > $(BUILD)/$*/logs/timing_model_$$corner.log 2>&1 \
	    || { tail -20 $(BUILD)/$*/logs/timing_model_$$corner.log; exit 1; }; \
	  touch $(BUILD)/$*/views/$$corner.done; \
	done

$(TILE_VIEWS)/cva_tile.lef: $(BUILD)/cva_tile/views/abstract.done ;
$(TILE_VIEWS)/cva_tile_%.lib: $(BUILD)/cva_tile/views/%.done ;

# GDS of the routed level, merged by KLayout with the kit's layer map. The
# SRAM macros have no layout in the kit.
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
KIT_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
KIT_GDS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

define gds_rule
$(BUILD)/$(1)/views/$(1).gds: $(BUILD)/$(1)/9_eco.def scripts/gds_merge.py $(LAYOUT_GDS_$(1))
	mkdir -p $(BUILD)/$(1)/views $(BUILD)/$(1)/logs
	$(KLAYOUT_PYTHON) scripts/gds_merge.py --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  $(addprefix --lef ,$(KIT_LEFS) $(LAYOUT_LEFS_$(1))) $(addprefix --gds ,$(KIT_GDS) $(LAYOUT_GDS_$(1))) \
	  --allow-empty 'fakeram.*' --top $(1) $$< $$@ > $(BUILD)/$(1)/logs/gds.log 2>&1 \
	  || { tail -20 $(BUILD)/$(1)/logs/gds.log; exit 1; }
endef
$(foreach level,cva_tile cva_top,$(eval $(call gds_rule,$(level))))

# Pictures, at about six pixels a micron so that cells show
LAYOUT_IMAGE_WIDTH_cva_tile := 1600
LAYOUT_IMAGE_WIDTH_cva_top := 3200

$(BUILD)/%.png: $(BUILD)/%.def flow/common/image.tcl
	PLATFORM_DIR=$(PLATFORM_DIR) EXTRA_LEFS="$(LAYOUT_LEFS_$(patsubst %/,%,$(dir $*)))" \
	IMAGE_DEF=$< IMAGE_FILE=$@ IMAGE_WIDTH=$(LAYOUT_IMAGE_WIDTH_$(patsubst %/,%,$(dir $*))) \
	QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit flow/common/image.tcl > $(BUILD)/$*.image.log 2>&1 \
	  || { tail -20 $(BUILD)/$*.image.log; exit 1; }

# Release 1.3's final layouts, whose outlines, pins and pin order 2.0 keeps.
# The tile's is release 1.2's ECO layout, which 1.3 did not change.
DROP_IN_DEF_cva_tile ?= $(BUILD)/releases/1.3/build/revision/build/cva_tile/12_eco.def
DROP_IN_DEF_cva_top ?= $(BUILD)/releases/1.3/build/revision/build/cva_top/13_revision.def

# Pin tables of both levels, written from those layouts
.PHONY: pin-tables
pin-tables: $(DROP_IN_DEF_cva_tile) $(DROP_IN_DEF_cva_top) scripts/pin_table.py
	$(PYTHON) scripts/pin_table.py $(DROP_IN_DEF_cva_tile) --release 1.3 -o flow/cva_tile/pins.tcl
	$(PYTHON) scripts/pin_table.py $(DROP_IN_DEF_cva_top) --release 1.3 -o flow/cva_top/pins.tcl

# Floorplan and scan targets of the placed levels, and the drop-in's pins.
# The pins are held to the committed pin table, and also to release 1.3's
# DEF wherever its rebuild has left one in the build folder.
check-floorplan: check-floorplan-cva_tile check-floorplan-cva_top

check-floorplan-%: $(BUILD)/%/6_detail_place.def $(BUILD)/%/1_floorplan.def flow/%/pins.tcl
	PLATFORM_DIR=$(PLATFORM_DIR) $(PYTHON) scripts/check_floorplan.py --level $* \
	  --settings flow/$*/settings.tcl --floorplan $(BUILD)/$*/1_floorplan.def --pin-table flow/$*/pins.tcl \
	  $(if $(wildcard $(DROP_IN_DEF_$*)),--reference $(DROP_IN_DEF_$*)) $(addprefix --lef ,$(LAYOUT_LEFS_$*)) $<

# Every stage's database stays for the next run and for inspection.
LAYOUT_STAGES := 1_floorplan 2_scan 3_global_place 4_stitch 4_spares 5_repair 6_detail_place 7_cts 8_route 9_eco
.SECONDARY: $(foreach level,cva_tile cva_top,$(foreach stage,$(LAYOUT_STAGES),\
  $(BUILD)/$(level)/$(stage).odb $(BUILD)/$(level)/$(stage).def))

# Pictures of the 1.6 GHz closure: the tile placed and routed, the top routed
GRADE_IMAGE_WIDTH := 800
GRADE_IMAGES := doc/images/grade_tile_placed.png doc/images/grade_tile_routed.png doc/images/grade_top_routed.png
GRADE_IMAGE_DEF_grade_tile_placed := $(BUILD)/cva_tile/6_detail_place.def
GRADE_IMAGE_DEF_grade_tile_routed := $(BUILD)/cva_tile/9_eco.def
GRADE_IMAGE_DEF_grade_top_routed := $(BUILD)/cva_top/9_eco.def
GRADE_IMAGE_LEFS_grade_top_routed := $(LAYOUT_LEFS_cva_top)

.PHONY: doc-images-grade
doc-images-grade: $(GRADE_IMAGES)

$(GRADE_IMAGES): doc/images/%.png: $$(GRADE_IMAGE_DEF_%) flow/common/image.tcl
	mkdir -p doc/images
	PLATFORM_DIR=$(PLATFORM_DIR) EXTRA_LEFS="$(GRADE_IMAGE_LEFS_$*)" \
	IMAGE_DEF=$< IMAGE_FILE=$@ IMAGE_WIDTH=$(GRADE_IMAGE_WIDTH) QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit flow/common/image.tcl > $(BUILD)/$*.image.log 2>&1 \
	  || { tail -20 $(BUILD)/$*.image.log; exit 1; }
