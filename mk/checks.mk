# Netlist checks of our own: scan shift, reset from unknown state, flat timing

include tools/checks.mk

CHECKS_DIR := $(BUILD)/checks
SIM_MODELS := tb/models/fakeram_256x64.sv tb/models/fakeram7_128x64.sv
TILE_INSTANCES := u_tile0 u_tile1 u_tile2 u_tile3

# Latest stage of each level, its netlist and its parasitics. The checks read
# whatever the flow wrote last and never start the flow themselves, so their
# prerequisites name no layout file.
ROUTED_STAGES := 8_route 9_eco
latest_stage = $(lastword 6_detail_place $(foreach stage,7_cts $(ROUTED_STAGES),$(if $(wildcard $(BUILD)/$(1)/$(stage).odb),$(stage))))
FINAL_STAGE_cva_tile ?= $(call latest_stage,cva_tile)
FINAL_STAGE_cva_top ?= $(call latest_stage,cva_top)
FINAL_NETLIST_cva_tile ?= $(CHECKS_DIR)/netlists/cva_tile.$(FINAL_STAGE_cva_tile).v
FINAL_NETLIST_cva_top ?= $(CHECKS_DIR)/netlists/cva_top.$(FINAL_STAGE_cva_top).v
FINAL_SPEF_cva_tile ?= $(if $(filter $(ROUTED_STAGES),$(FINAL_STAGE_cva_tile)),$(BUILD)/cva_tile/$(FINAL_STAGE_cva_tile).spef)
FINAL_SPEF_cva_top ?= $(if $(filter $(ROUTED_STAGES),$(FINAL_STAGE_cva_top)),$(BUILD)/cva_top/$(FINAL_STAGE_cva_top).spef)

.PHONY: check-netlists
check-netlists:
	mkdir -p $(CHECKS_DIR)/netlists
	$(call stage_netlist,$(BUILD)/cva_tile/$(FINAL_STAGE_cva_tile).odb,$(CHECKS_DIR)/netlists/cva_tile.$(FINAL_STAGE_cva_tile).v)
	$(call stage_netlist,$(BUILD)/cva_top/$(FINAL_STAGE_cva_top).odb,$(CHECKS_DIR)/netlists/cva_top.$(FINAL_STAGE_cva_top).v)

# The top reads the tiles as their own netlist.
CHECK_NETLISTS_cva_tile = $(FINAL_NETLIST_cva_tile)
CHECK_NETLISTS_cva_top = $(FINAL_NETLIST_cva_top) $(FINAL_NETLIST_cva_tile)
SCAN_CLOCKS_cva_tile := clk
SCAN_CLOCKS_cva_top := clk hclk

# Reset: real periods in ns, resets active low, idle inputs
RESET_ARGS_cva_tile := --clock clk:0.625 --reset rst_n:clk \
  --control pix_ready --control ctl_busy --control res_valid --control scan_out --data res_data
RESET_ARGS_cva_top := --clock clk:0.625 --clock hclk:2.857 --reset rst_n:clk --reset hresetn:hclk \
  --set ahb_hready=1 --control cost_ready --control out_valid --control ahb_hreadyout \
  --control ahb_hresp --control scan_out --data out_data --data ahb_hrdata

.PHONY: checks scan scan-tile scan-top reset-sim reset-tile reset-top flat-timing

checks: scan reset-sim flat-timing
scan: scan-tile scan-top
reset-sim: reset-tile reset-top
scan-tile: scan-cva_tile
scan-top: scan-cva_top
reset-tile: reset-cva_tile
reset-top: reset-cva_top

# Scan shift through every chain
scan-%: check-netlists $(SIM_MODELS) scripts/scan_shift.py scripts/sim_cells.py scripts/netlist.py
	rm -rf $(CHECKS_DIR)/scan_$*; mkdir -p $(CHECKS_DIR)/scan_$*
	PLATFORM_DIR=$(PLATFORM_DIR) $(PYTHON) scripts/scan_shift.py generate --top $* \
	  $(addprefix --netlist ,$(CHECK_NETLISTS_$*)) $(addprefix --model ,$(SIM_MODELS)) \
	  $(addprefix --clock ,$(SCAN_CLOCKS_$*)) --out $(CHECKS_DIR)/scan_$*
	$(call netlist_sim,$(CHECKS_DIR)/scan_$*,scan_tb)
	$(PYTHON) scripts/scan_shift.py check --out $(CHECKS_DIR)/scan_$* --log $(CHECKS_DIR)/scan_$*/scan_tb.log

# Reset from unknown state
reset-%: check-netlists $(SIM_MODELS) scripts/reset_sim.py scripts/sim_cells.py scripts/netlist.py
	rm -rf $(CHECKS_DIR)/reset_$*; mkdir -p $(CHECKS_DIR)/reset_$*
	PLATFORM_DIR=$(PLATFORM_DIR) $(PYTHON) scripts/reset_sim.py generate --top $* \
	  $(addprefix --netlist ,$(CHECK_NETLISTS_$*)) $(addprefix --model ,$(SIM_MODELS)) \
	  $(RESET_ARGS_$*) --out $(CHECKS_DIR)/reset_$*
	$(call netlist_sim,$(CHECKS_DIR)/reset_$*,reset_tb)
	$(PYTHON) scripts/reset_sim.py check --out $(CHECKS_DIR)/reset_$* --log $(CHECKS_DIR)/reset_$*/reset_tb.log

# Flat timing of the top with its four tiles, a session for each corner and mode.
# Clocks are propagated once both levels have their clock trees.
FLAT_PROPAGATED = $(if $(filter 6_detail_place,$(FINAL_STAGE_cva_tile) $(FINAL_STAGE_cva_top)),0,1)

flat-timing: check-netlists \
    constraints/cva_top.func.sdc constraints/cva_top.shift.sdc scripts/flat_timing.tcl scripts/flat_timing.py
	rm -rf $(CHECKS_DIR)/flat; mkdir -p $(CHECKS_DIR)/flat
	set -e; for corner in slow fast; do for mode in func shift; do \
	  PLATFORM_DIR=$(PLATFORM_DIR) CORNER=$$corner MODE=$$mode THREADS=$(THREADS) \
	  TOP_NETLIST=$(FINAL_NETLIST_cva_top) TILE_NETLIST=$(FINAL_NETLIST_cva_tile) \
	  TOP_SPEF="$(FINAL_SPEF_cva_top)" TILE_SPEF="$(FINAL_SPEF_cva_tile)" TILE_INSTANCES="$(TILE_INSTANCES)" \
	  SDC_FILE=constraints/cva_top.$$mode.sdc PROPAGATED=$(FLAT_PROPAGATED) \
	  REPORT=$(CHECKS_DIR)/flat/$$corner.$$mode.txt \
	  $(call timing_session,scripts/flat_timing.tcl,$(CHECKS_DIR)/flat/$$corner.$$mode.log); \
	done; done
	$(PYTHON) scripts/flat_timing.py $(foreach corner,slow fast,$(foreach mode,func shift,$(CHECKS_DIR)/flat/$(corner).$(mode).txt))

# Invariants of the design that make four surviving mutants dead, proved by
# induction (tests/mutants/README.rst)
.PHONY: mutant-proofs
mutant-proofs:
	tests/mutants/prove_all.sh
