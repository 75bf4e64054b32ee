# Layout stages of the release 1.2 ECO, run by laypnr on release 1.1's routed
# databases. Each level's stages go to the patched copy's build folder:
# start (1.1's 9_eco), the change (cone or spares), two rounds of the timing
# ECO, then the same reports and views as the flow's.

LAYPNR ?= laypnr

ROUND_LEFS_cva_tile :=
ROUND_LIBS_cva_tile :=
ROUND_LEFS_cva_top := $(ROUND_BUILD)/cva_tile/views/cva_tile.lef
ROUND_LIBS_cva_top := $(addprefix $(ROUND_BUILD)/cva_tile/views/cva_tile_,slow.lib typical.lib fast.lib)
ROUND_CHANGE_cva_tile := 10_cone
ROUND_CHANGE_cva_top := 10_spares

round_env = PLATFORM_DIR=$(PLATFORM_DIR) LEVEL=$(1) FLOW_DIR=$(CURDIR)/flow RESULTS_DIR=$(ROUND_BUILD)/$(1) \
  NETLIST=$(ROUND_BUILD)/synth/$(1)/$(1).v SDC_FILE=$(LAYOUT_SDC_$(1)) APPROVED_CELLS=cells/approved.txt \
  EXTRA_LEFS="$(ROUND_LEFS_$(1))" EXTRA_LIBS="$(ROUND_LIBS_$(1))" THREADS=$(LAYOUT_THREADS)

# $(1) level, $(2) script, $(3) extra environment, $(4) log name
round_stage = mkdir -p $(ROUND_BUILD)/$(1)/logs $(ROUND_BUILD)/$(1)/reports && \
  $(call round_env,$(1)) LAYOUT_HOOKS=$(CURDIR)/tools/layout_hooks.tcl $(3) $(LAYPNR) -exit $(2) \
  > $(ROUND_BUILD)/$(1)/logs/$(4).log 2>&1 || { tail -30 $(ROUND_BUILD)/$(1)/logs/$(4).log; exit 1; }

# The change at each level
$(ROUND_BUILD)/cva_tile/10_cone.odb $(ROUND_BUILD)/cva_tile/10_cone.def: $(ROUND_BUILD)/cva_tile/start.odb \
    $(ROUND_BUILD)/cva_tile/cone.txt eco/round/tile.tcl eco/round/spares.tcl flow/common/setup.tcl tools/layout_hooks.tcl
	$(call round_stage,cva_tile,eco/round/tile.tcl,CONE_FILE=$(ROUND_BUILD)/cva_tile/cone.txt,10_cone)

$(ROUND_BUILD)/cva_top/10_spares.odb $(ROUND_BUILD)/cva_top/10_spares.def: $(ROUND_BUILD)/cva_top/start.odb \
    $(ROUND_LEFS_cva_top) $(ROUND_LIBS_cva_top) eco/round/top.tcl eco/round/spares.tcl flow/common/setup.tcl tools/layout_hooks.tcl
	$(call round_stage,cva_top,eco/round/top.tcl,,10_spares)

# Two rounds of the timing ECO: the second sees the first one's wires extracted
define round_timing_rules
$(ROUND_BUILD)/$(1)/11_eco.odb $(ROUND_BUILD)/$(1)/11_eco.def: $(ROUND_BUILD)/$(1)/$(ROUND_CHANGE_$(1)).odb eco/round/timing.tcl
	$$(call round_stage,$(1),eco/round/timing.tcl,STAGE=$(ROUND_CHANGE_$(1)) OUTPUT=11_eco,11_eco)

$(ROUND_BUILD)/$(1)/12_eco.odb $(ROUND_BUILD)/$(1)/12_eco.def: $(ROUND_BUILD)/$(1)/11_eco.odb eco/round/timing.tcl
	$$(call round_stage,$(1),eco/round/timing.tcl,STAGE=11_eco OUTPUT=12_eco,12_eco)

$(ROUND_BUILD)/$(1)/reports/12_eco.rpt: $(ROUND_BUILD)/$(1)/12_eco.odb flow/common/report.tcl flow/common/clock.tcl
	$$(call round_stage,$(1),flow/common/report.tcl,STAGE=12_eco,report_12_eco)

$(ROUND_BUILD)/$(1)/reports/12_eco_hold.rpt: $(ROUND_BUILD)/$(1)/12_eco.odb flow/common/hold_report.tcl
	$$(call round_stage,$(1),flow/common/hold_report.tcl,STAGE=12_eco MODE=func REPORT=$(ROUND_BUILD)/$(1)/reports/12_eco_hold_func.rpt,hold_func)
	$$(call round_stage,$(1),flow/common/hold_report.tcl,STAGE=12_eco MODE=shift SDC_FILE=constraints/$(1).shift.sdc \
	  REPORT=$(ROUND_BUILD)/$(1)/reports/12_eco_hold_shift.rpt,hold_shift)
	cat $(ROUND_BUILD)/$(1)/reports/12_eco_hold_func.rpt $(ROUND_BUILD)/$(1)/reports/12_eco_hold_shift.rpt > $$@

$(ROUND_BUILD)/$(1)/views/abstract.done: $(ROUND_BUILD)/$(1)/12_eco.odb flow/common/views.tcl $(wildcard flow/$(1)/abstract.tcl)
	$$(call round_stage,$(1),flow/common/views.tcl,STAGE=12_eco,views) && touch $$@

$(ROUND_BUILD)/$(1)/views/slow.done: $(ROUND_BUILD)/$(1)/views/abstract.done flow/common/timing_model.tcl
	for corner in slow typical fast; do \
	  $(call round_env,$(1)) CORNER=$$$$corner $(STA) -no_init -exit flow/common/timing_model.tcl \
	    > $(ROUND_BUILD)/$(1)/logs/timing_model_$$$$corner.log 2>&1 \
	    || { tail -20 $(ROUND_BUILD)/$(1)/logs/timing_model_$$$$corner.log; exit 1; }; \
	done
	touch $$@
endef
$(foreach level,cva_tile cva_top,$(eval $(call round_timing_rules,$(level))))

$(ROUND_BUILD)/cva_tile/reports/12_eco_ir.rpt: $(ROUND_BUILD)/cva_tile/12_eco.odb flow/common/ir.tcl
	$(call round_stage,cva_tile,flow/common/ir.tcl,STAGE=12_eco,ir_12_eco)

$(ROUND_BUILD)/cva_tile/views/cva_tile.lef $(ROUND_BUILD)/cva_tile/views/cva_tile.v: $(ROUND_BUILD)/cva_tile/views/abstract.done ;
$(ROUND_BUILD)/cva_tile/views/cva_tile_%.lib: $(ROUND_BUILD)/cva_tile/views/slow.done ;
$(ROUND_BUILD)/cva_top/views/cva_top.v: $(ROUND_BUILD)/cva_top/views/abstract.done ;
