# Layout stages of the release 1.3 metal ECO at the top, run by laypnr in the
# 1.3 copy's build folder: the scratch routing session, the spliced DEF read
# back into a database, then the same reports and views as the flow's.

REV_LEFS_cva_top := $(REV_BUILD)/cva_tile/views/cva_tile.lef
REV_LIBS_cva_top := $(addprefix $(REV_BUILD)/cva_tile/views/cva_tile_,slow.lib typical.lib fast.lib)

rev_env = PLATFORM_DIR=$(PLATFORM_DIR) LEVEL=cva_top FLOW_DIR=$(CURDIR)/flow RESULTS_DIR=$(REV_BUILD)/cva_top \
  NETLIST=$(REV_BUILD)/synth/cva_top/cva_top.v SDC_FILE=$(LAYOUT_SDC_cva_top) APPROVED_CELLS=cells/approved.txt \
  EXTRA_LEFS="$(REV_LEFS_cva_top)" EXTRA_LIBS="$(REV_LIBS_cva_top)" THREADS=$(LAYOUT_THREADS)

# $(1) script, $(2) extra environment, $(3) log name
rev_stage = mkdir -p $(REV_BUILD)/cva_top/logs $(REV_BUILD)/cva_top/reports && \
  $(rev_env) LAYOUT_HOOKS=$(CURDIR)/tools/layout_hooks.tcl $(2) $(LAYPNR) -exit $(1) \
  > $(REV_BUILD)/cva_top/logs/$(3).log 2>&1 || { tail -30 $(REV_BUILD)/cva_top/logs/$(3).log; exit 1; }

# Scratch session: the changed nets routed with every other net held
$(REV_BUILD)/cva_top/13_scratch.def: $(REV_BUILD)/cva_top/start.def $(REV_LEFS_cva_top) \
    eco/revision/top.tcl eco/revision/changes.tcl
	$(call rev_stage,eco/revision/top.tcl,STAGE=$(REV_STAGE) START_DEF=$(REV_BUILD)/cva_top/start.def OUTPUT_DEF=$@,13_scratch)

# The spliced DEF as the stage's database
$(REV_BUILD)/cva_top/$(REV_STAGE).odb: $(REV_BUILD)/cva_top/$(REV_STAGE).def eco/revision/load.tcl
	$(call rev_stage,eco/revision/load.tcl,STAGE=$(REV_STAGE),$(REV_STAGE))

$(REV_BUILD)/cva_top/reports/$(REV_STAGE).rpt: $(REV_BUILD)/cva_top/$(REV_STAGE).odb flow/common/report.tcl flow/common/clock.tcl
	$(call rev_stage,flow/common/report.tcl,STAGE=$(REV_STAGE),report_$(REV_STAGE))

$(REV_BUILD)/cva_top/reports/$(REV_STAGE)_hold.rpt: $(REV_BUILD)/cva_top/$(REV_STAGE).odb flow/common/hold_report.tcl
	$(call rev_stage,flow/common/hold_report.tcl,STAGE=$(REV_STAGE) MODE=func REPORT=$(REV_BUILD)/cva_top/reports/$(REV_STAGE)_hold_func.rpt,hold_func)
	$(call rev_stage,flow/common/hold_report.tcl,STAGE=$(REV_STAGE) MODE=shift SDC_FILE=constraints/cva_top.shift.sdc \
	  REPORT=$(REV_BUILD)/cva_top/reports/$(REV_STAGE)_hold_shift.rpt,hold_shift)
	cat $(REV_BUILD)/cva_top/reports/$(REV_STAGE)_hold_func.rpt $(REV_BUILD)/cva_top/reports/$(REV_STAGE)_hold_shift.rpt > $@

$(REV_BUILD)/cva_top/views/abstract.done: $(REV_BUILD)/cva_top/$(REV_STAGE).odb flow/common/views.tcl
	$(call rev_stage,flow/common/views.tcl,STAGE=$(REV_STAGE),views) && touch $@

$(REV_BUILD)/cva_top/views/slow.done: $(REV_BUILD)/cva_top/views/abstract.done flow/common/timing_model.tcl
	for corner in slow typical fast; do \
	  $(rev_env) CORNER=$$corner $(STA) -no_init -exit flow/common/timing_model.tcl \
	    > $(REV_BUILD)/cva_top/logs/timing_model_$$corner.log 2>&1 \
	    || { tail -20 $(REV_BUILD)/cva_top/logs/timing_model_$$corner.log; exit 1; }; \
	done
	touch $@

$(REV_BUILD)/cva_top/views/cva_top.v: $(REV_BUILD)/cva_top/views/abstract.done ;

# The hclk paths through the change, in release 1.2's top and in the metal
# stage, each read in a folder of its own
.PHONY: revision-paths
revision-paths: $(REV_BUILD)/cva_top/$(REV_STAGE).odb $(ROUND_BUILD)/cva_top/12_eco.odb eco/revision/paths.tcl
	for side in 12_eco:$(ROUND_BUILD) $(REV_STAGE):$(REV_BUILD); do \
	  stage=$${side%%:*}; from=$${side#*:}; work=$(REV_BUILD)/paths/$$stage; \
	  rm -rf $$work; mkdir -p $$work/reports; \
	  cp $$from/cva_top/$$stage.odb $$from/cva_top/$$stage.def $$work/; \
	  $(rev_env) RESULTS_DIR=$$work STAGE=$$stage LAYOUT_HOOKS=$(CURDIR)/tools/layout_hooks.tcl \
	    $(LAYPNR) -exit eco/revision/paths.tcl > $$work/paths.log 2>&1 || { tail -20 $$work/paths.log; exit 1; }; \
	done
	cat $(REV_BUILD)/paths/12_eco/reports/12_eco_id_paths.rpt $(REV_BUILD)/paths/$(REV_STAGE)/reports/$(REV_STAGE)_id_paths.rpt
