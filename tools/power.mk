# The simulator and laypnr as the flow's power estimate of mk/power.mk runs them

# Gate-level workload run of a stage's netlist: Verilator builds the bench
# around the netlist with a SAIF dump of the netlist's nets, on four threads,
# and the run is single-threaded. The bench reads its cases from the
# repository's root, so the run starts there.
POWER_SIM_THREADS := 4
POWER_SIM_SECONDS ?= 1800

# $(1) folder with files.f, $(2) plusargs, $(3) log of the run
power_sim_build = (cd $(1) && verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -Wno-UNOPTFLAT -Wno-MULTIDRIVEN --trace-saif --trace-underscore --trace-depth 3 --x-initial unique --x-assign unique \
  -j $(POWER_SIM_THREADS) --build-jobs $(POWER_SIM_THREADS) --output-split 20000 --output-split-cfuncs 1000 \
  -O1 -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1" --Mdir obj --top-module power_dump -o sim -f files.f > build.log 2>&1) \
  || { tail -20 $(1)/build.log; exit 1; }
power_sim_run = timeout $(POWER_SIM_SECONDS) $(1)/obj/sim +verilator+seed+1 $(2) > $(3) 2>&1 \
  || { tail -20 $(3); exit 1; }

# Power of a saved stage in laypnr, on four threads
POWER_THREADS ?= 4
# $(1) stage
define power_stage_rule
$(BUILD)/%/reports/$(1)_power.rpt: $(BUILD)/%/$(1).odb $(BUILD)/%/power/$(1)/activity.tcl \
    flow/common/power.tcl flow/common/setup.tcl flow/common/clock.tcl
	$$(call layout_stage,$$*,common/power.tcl,STAGE=$(1) ACTIVITY_SAIF=$(BUILD)/$$*/power/$(1)/activity.saif \
	  SAIF_SCOPE=power_dump/$$*_tb/dut POWER_OUT=$(BUILD)/$$*/power/$(1) THREADS=$(POWER_THREADS),power_$(1))
endef
$(foreach stage,$(POWER_STAGES),$(eval $(call power_stage_rule,$(stage))))
