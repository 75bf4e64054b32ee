# Layout stages run by laypnr, included by the root Makefile before flow/flow.mk.
# Prerequisites name the flow's variables through secondary expansion, since
# flow/flow.mk is read after this file.

LAYPNR ?= laypnr

# $(1) level, $(2) script under flow/, $(3) extra environment, $(4) log name
layout_log = $(BUILD)/$(1)/logs/$(or $(4),$(notdir $(basename $(2)))).log
layout_stage = mkdir -p $(BUILD)/$(1)/logs && \
  $(call layout_env,$(1)) LAYOUT_HOOKS=$(CURDIR)/tools/layout_hooks.tcl $(3) $(LAYPNR) -exit flow/$(2) > $(call layout_log,$(1),$(2),,$(4)) 2>&1 \
  || { tail -30 $(call layout_log,$(1),$(2),,$(4)); exit 1; }

.SECONDEXPANSION:

$(BUILD)/%/1_floorplan.odb $(BUILD)/%/1_floorplan.def: $$(LAYOUT_NETLIST_$$*) $$(LAYOUT_LEFS_$$*) $$(LAYOUT_LIBS_$$*) \
    flow/common/setup.tcl flow/common/floorplan.tcl flow/$$*/settings.tcl flow/$$*/floorplan.tcl flow/$$*/pdn.tcl \
    flow/$$*/pins.tcl
	$(call layout_stage,$*,common/floorplan.tcl)

$(BUILD)/%/2_scan.odb: $(BUILD)/%/1_floorplan.odb flow/common/scan_swap.tcl
	$(call layout_stage,$*,common/scan_swap.tcl)

$(BUILD)/%/3_global_place.odb: $(BUILD)/%/2_scan.odb flow/common/global_place.tcl
	$(call layout_stage,$*,common/global_place.tcl)

$(BUILD)/%/4_stitch.odb: $(BUILD)/%/3_global_place.odb flow/common/scan_stitch.tcl
	$(call layout_stage,$*,common/scan_stitch.tcl)

$(BUILD)/%/4_spares.odb: $(BUILD)/%/4_stitch.odb flow/common/spares.tcl
	$(call layout_stage,$*,common/spares.tcl)

$(BUILD)/%/5_repair.odb: $(BUILD)/%/4_spares.odb flow/common/repair.tcl
	$(call layout_stage,$*,common/repair.tcl)

$(BUILD)/%/6_detail_place.odb $(BUILD)/%/6_detail_place.def: $(BUILD)/%/5_repair.odb flow/common/detail_place.tcl
	$(call layout_stage,$*,common/detail_place.tcl)

$(BUILD)/%/reports/6_detail_place.rpt: $(BUILD)/%/6_detail_place.odb flow/common/report.tcl
	$(call layout_stage,$*,common/report.tcl,STAGE=6_detail_place,report_6_detail_place)

# Clock tree, routing and ECO
$(BUILD)/%/7_cts.odb $(BUILD)/%/7_cts.def: $(BUILD)/%/6_detail_place.odb flow/common/cts.tcl flow/common/clock.tcl \
    flow/common/scan_reorder.tcl tools/layout_hooks.tcl
	$(call layout_stage,$*,common/cts.tcl)

$(BUILD)/%/8_route.odb $(BUILD)/%/8_route.def: $(BUILD)/%/7_cts.odb flow/common/route.tcl tools/layout_hooks.tcl
	$(call layout_stage,$*,common/route.tcl)

$(BUILD)/%/9_eco.odb $(BUILD)/%/9_eco.def: $(BUILD)/%/8_route.odb flow/common/eco.tcl tools/layout_hooks.tcl
	$(call layout_stage,$*,common/eco.tcl)

$(BUILD)/%/reports/7_cts.rpt: $(BUILD)/%/7_cts.odb flow/common/report.tcl flow/common/clock.tcl
	$(call layout_stage,$*,common/report.tcl,STAGE=7_cts,report_7_cts)

$(BUILD)/%/reports/8_route.rpt: $(BUILD)/%/8_route.odb flow/common/report.tcl flow/common/clock.tcl
	$(call layout_stage,$*,common/report.tcl,STAGE=8_route,report_8_route)

$(BUILD)/%/reports/9_eco.rpt: $(BUILD)/%/9_eco.odb flow/common/report.tcl flow/common/clock.tcl
	$(call layout_stage,$*,common/report.tcl,STAGE=9_eco,report_9_eco)

$(BUILD)/%/reports/9_eco_ir.rpt: $(BUILD)/%/9_eco.odb flow/common/ir.tcl
	$(call layout_stage,$*,common/ir.tcl,STAGE=9_eco,ir_9_eco)

# Hold buffers by endpoint class, in each mode
$(BUILD)/%/reports/9_eco_hold.rpt: $(BUILD)/%/9_eco.odb flow/common/hold_report.tcl
	$(call layout_stage,$*,common/hold_report.tcl,STAGE=9_eco MODE=func REPORT=$(BUILD)/$*/reports/9_eco_hold_func.rpt,hold_func)
	$(call layout_stage,$*,common/hold_report.tcl,STAGE=9_eco MODE=shift SDC_FILE=constraints/$*.shift.sdc \
	  REPORT=$(BUILD)/$*/reports/9_eco_hold_shift.rpt,hold_shift)
	cat $(BUILD)/$*/reports/9_eco_hold_func.rpt $(BUILD)/$*/reports/9_eco_hold_shift.rpt > $@

# Hand-off views of the routed level: abstract, netlist, SPEF and
# constraints; the static timer writes the timing models from them.
$(BUILD)/%/views/abstract.done: $(BUILD)/%/9_eco.odb flow/common/views.tcl $$(wildcard flow/$$*/abstract.tcl)
	$(call layout_stage,$*,common/views.tcl,STAGE=9_eco) && touch $@
