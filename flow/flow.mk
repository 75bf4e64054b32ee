# Layout flow: inputs of each level, stage targets, pictures and the floorplan check

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
PYTHON ?= python3
LAYOUT_THREADS ?= 4

# Inputs
LAYOUT_NETLIST_cva_tile ?= $(SYNTH_DIR)/cva_tile/cva_tile.v
LAYOUT_NETLIST_cva_top ?= $(SYNTH_DIR)/cva_top/cva_top.v
LAYOUT_SDC_cva_tile := constraints/cva_tile.func.sdc
LAYOUT_SDC_cva_top := constraints/cva_top.func.sdc

# The top reads the tile as a block, from the views of its placed layout.
TILE_VIEWS := $(BUILD)/cva_tile/abstract
LAYOUT_LEFS_cva_top := $(TILE_VIEWS)/cva_tile.lef
LAYOUT_LIBS_cva_top := $(TILE_VIEWS)/cva_tile_slow.lib

layout_env = PLATFORM_DIR=$(PLATFORM_DIR) LEVEL=$(1) FLOW_DIR=$(CURDIR)/flow \
  RESULTS_DIR=$(BUILD)/$(1) NETLIST=$(LAYOUT_NETLIST_$(1)) SDC_FILE=$(LAYOUT_SDC_$(1)) \
  APPROVED_CELLS=cells/approved.txt EXTRA_LEFS="$(LAYOUT_LEFS_$(1))" EXTRA_LIBS="$(LAYOUT_LIBS_$(1))" \
  THREADS=$(LAYOUT_THREADS)

.PHONY: floorplan-tile place-tile views-tile floorplan-top place-top place check-floorplan

floorplan-tile: $(BUILD)/cva_tile/1_floorplan.png
place-tile: $(BUILD)/cva_tile/reports/6_detail_place.rpt $(BUILD)/cva_tile/6_detail_place.png
views-tile: $(TILE_VIEWS)/cva_tile.lef $(TILE_VIEWS)/cva_tile_slow.lib
floorplan-top: $(BUILD)/cva_top/1_floorplan.png
place-top: $(BUILD)/cva_top/reports/6_detail_place.rpt $(BUILD)/cva_top/6_detail_place.png
place: place-tile place-top

# Pictures, at about six pixels a micron so that cells show
LAYOUT_IMAGE_WIDTH_cva_tile := 1600
LAYOUT_IMAGE_WIDTH_cva_top := 3200

$(BUILD)/%.png: $(BUILD)/%.def flow/common/image.tcl
	PLATFORM_DIR=$(PLATFORM_DIR) EXTRA_LEFS="$(LAYOUT_LEFS_$(patsubst %/,%,$(dir $*)))" \
	IMAGE_DEF=$< IMAGE_FILE=$@ IMAGE_WIDTH=$(LAYOUT_IMAGE_WIDTH_$(patsubst %/,%,$(dir $*))) \
	QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit flow/common/image.tcl > $(BUILD)/$*.image.log 2>&1 \
	  || { tail -20 $(BUILD)/$*.image.log; exit 1; }

# Floorplan and scan targets of the placed levels
check-floorplan: check-floorplan-cva_tile check-floorplan-cva_top

check-floorplan-%: $(BUILD)/%/6_detail_place.def $(BUILD)/%/1_floorplan.def
	PLATFORM_DIR=$(PLATFORM_DIR) $(PYTHON) scripts/check_floorplan.py --level $* \
	  --settings flow/$*/settings.tcl --floorplan $(BUILD)/$*/1_floorplan.def \
	  $(addprefix --lef ,$(LAYOUT_LEFS_$*)) $<

# Every stage's database stays for the next run and for inspection.
LAYOUT_STAGES := 1_floorplan 2_scan 3_global_place 4_stitch 5_repair 6_detail_place 7_cts 8_route
.SECONDARY: $(foreach level,cva_tile cva_top,$(foreach stage,$(LAYOUT_STAGES),\
  $(BUILD)/$(level)/$(stage).odb $(BUILD)/$(level)/$(stage).def))
