# Layout stages run by laypnr, included by the root Makefile before flow/flow.mk.
# Prerequisites name the flow's variables through secondary expansion, since
# flow/flow.mk is read after this file.

LAYPNR ?= laypnr

# $(1) level, $(2) script under flow/, $(3) extra environment
layout_stage = mkdir -p $(BUILD)/$(1)/logs && \
  $(call layout_env,$(1)) $(3) $(LAYPNR) -exit flow/$(2) \
  > $(BUILD)/$(1)/logs/$(notdir $(basename $(2))).log 2>&1 \
  || { tail -30 $(BUILD)/$(1)/logs/$(notdir $(basename $(2))).log; exit 1; }

.SECONDEXPANSION:

$(BUILD)/%/1_floorplan.odb $(BUILD)/%/1_floorplan.def: $$(LAYOUT_NETLIST_$$*) $$(LAYOUT_LEFS_$$*) \
    flow/common/setup.tcl flow/common/floorplan.tcl flow/$$*/settings.tcl flow/$$*/floorplan.tcl flow/$$*/pdn.tcl
	$(call layout_stage,$*,common/floorplan.tcl)

$(BUILD)/%/2_scan.odb: $(BUILD)/%/1_floorplan.odb flow/common/scan_swap.tcl
	$(call layout_stage,$*,common/scan_swap.tcl)

$(BUILD)/%/3_global_place.odb: $(BUILD)/%/2_scan.odb flow/common/global_place.tcl
	$(call layout_stage,$*,common/global_place.tcl)

$(BUILD)/%/4_stitch.odb: $(BUILD)/%/3_global_place.odb flow/common/scan_stitch.tcl
	$(call layout_stage,$*,common/scan_stitch.tcl)

$(BUILD)/%/5_repair.odb: $(BUILD)/%/4_stitch.odb flow/common/repair.tcl
	$(call layout_stage,$*,common/repair.tcl)

$(BUILD)/%/6_detail_place.odb $(BUILD)/%/6_detail_place.def: $(BUILD)/%/5_repair.odb flow/common/detail_place.tcl
	$(call layout_stage,$*,common/detail_place.tcl)

$(BUILD)/%/reports/6_detail_place.rpt: $(BUILD)/%/6_detail_place.odb flow/common/report.tcl
	$(call layout_stage,$*,common/report.tcl,STAGE=6_detail_place)

$(BUILD)/cva_tile/abstract/cva_tile.lef $(BUILD)/cva_tile/abstract/cva_tile_slow.lib: \
    $(BUILD)/cva_tile/6_detail_place.odb flow/cva_tile/abstract.tcl
	$(call layout_stage,cva_tile,cva_tile/abstract.tcl,STAGE=6_detail_place)

# Clock tree and routing, not yet part of the default targets
$(BUILD)/%/7_cts.odb: $(BUILD)/%/6_detail_place.odb flow/common/cts.tcl
	$(call layout_stage,$*,common/cts.tcl)

$(BUILD)/%/8_route.odb: $(BUILD)/%/7_cts.odb flow/common/route.tcl
	$(call layout_stage,$*,common/route.tcl)
