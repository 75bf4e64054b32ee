# Power: the breakdown of a sign-off run by group, unit and register group,
# with the SRAM clock edges per output pixel against the least the data flow
# needs. BREAKDOWN_BUILD names the build whose sign-off is read (a saved
# release build, say); its netlists and tile views are read from there too.

BREAKDOWN_BUILD ?= $(BUILD)
POWER_DIR := $(BUILD)/power
BREAKDOWN_ARGS_cva_tile :=
BREAKDOWN_ARGS_cva_top = --lef $(BREAKDOWN_BUILD)/cva_tile/views/cva_tile.lef \
  --block-report cva_tile=$(BREAKDOWN_BUILD)/signoff/cva_tile/report.json

.PHONY: power-breakdown power-breakdown-tile power-breakdown-top

power-breakdown: power-breakdown-tile power-breakdown-top
power-breakdown-tile: power-breakdown-cva_tile
power-breakdown-top: power-breakdown-cva_top

power-breakdown-%: scripts/power_breakdown.py scripts/netlist.py
	mkdir -p $(POWER_DIR)
	PLATFORM_DIR=$(PLATFORM_DIR) $(PYTHON) scripts/power_breakdown.py --level $* \
	  --power $(BREAKDOWN_BUILD)/signoff/$*/power --activity $(BREAKDOWN_BUILD)/signoff/$*/activity \
	  --limits signoff/$*.limits.toml --netlist $(BREAKDOWN_BUILD)/$*/views/$*.v $(BREAKDOWN_ARGS_$*) \
	  --title "Power breakdown of $* at sign-off" \
	  --out $(POWER_DIR)/signoff_$*.rst --json $(POWER_DIR)/signoff_$*.json > $(POWER_DIR)/signoff_$*.log \
	  || { cat $(POWER_DIR)/signoff_$*.log; exit 1; }
	@head -25 $(POWER_DIR)/signoff_$*.rst

# The flow's own estimate of a saved stage (6_detail_place, 7_cts or 9_eco)
# at TT, with the activity of a gate-level run of that stage's netlist on the
# sign-off workload (tile test=strip0, top test=workload), and its breakdown:
#   make power-tile STAGE=6_detail_place
#   make power-top STAGE=9_eco
# The top's run simulates the tiles as the tile's final netlist; the
# breakdown counts each tile at the tile's sign-off power (TILE_REPORT).

POWER_STAGES := 6_detail_place 7_cts 9_eco
STAGE ?= 9_eco
POWER_TEST_cva_tile := strip0
POWER_TEST_cva_top := workload
POWER_BENCH_FILES_cva_tile := tb/cva_tile_tb.sv
POWER_BENCH_FILES_cva_top := rtl/cva_pkg.sv tb/cva_top_tb.sv
POWER_BLOCK_NETLISTS_cva_tile :=
POWER_BLOCK_NETLISTS_cva_top = $(BUILD)/cva_tile/views/cva_tile.v
TILE_REPORT ?= $(BUILD)/signoff/cva_tile/report.json
POWER_BREAKDOWN_ARGS_cva_tile :=
POWER_BREAKDOWN_ARGS_cva_top = --lef $(BUILD)/cva_tile/views/cva_tile.lef --block-report cva_tile=$(TILE_REPORT)

include tools/power.mk

.PHONY: power-tile power-top
power-tile: $(BUILD)/cva_tile/power/$(STAGE)/breakdown.rst
power-top: $(BUILD)/cva_top/power/$(STAGE)/breakdown.rst

# $(1) stage
define power_stage_files
$(BUILD)/%/power/$(1)/netlist.v: $(BUILD)/%/$(1).odb
	mkdir -p $$(@D)
	$$(call stage_netlist,$$<,$$@)

$(BUILD)/%/power/$(1)/activity.saif: $(BUILD)/%/power/$(1)/netlist.v scripts/power_sim.py scripts/netlist.py \
    $(SIM_MODELS) $$$$(POWER_BENCH_FILES_$$$$*) $$$$(POWER_BLOCK_NETLISTS_$$$$*)
	rm -rf $$(@D)/obj $$@
	PLATFORM_DIR=$(PLATFORM_DIR) $(PYTHON) scripts/power_sim.py generate --netlist $$< \
	  $$(addprefix --netlist ,$$(POWER_BLOCK_NETLISTS_$$*)) $$(addprefix --model ,$(SIM_MODELS)) \
	  --bench $$*_tb $$(addprefix --bench-file ,$$(POWER_BENCH_FILES_$$*)) --out $$(@D)
	$$(call power_sim_build,$$(@D))
	$$(call power_sim_run,$$(@D),+test=$$(POWER_TEST_$$*) +period_ns=0.625,$$(@D)/run.log.tmp)
	mv $$(@D)/activity.saif $$(@D)/activity.saif.tmp && mv $$(@D)/run.log.tmp $$(@D)/run.log && mv $$(@D)/activity.saif.tmp $$@

$(BUILD)/%/power/$(1)/activity.tcl: $(BUILD)/%/power/$(1)/activity.saif $(BUILD)/%/power/$(1)/netlist.v scripts/power_sim.py
	$(PYTHON) scripts/power_sim.py check --log $$(@D)/run.log --saif $$< --netlist $$(@D)/netlist.v --top $$* \
	  --scope power_dump/$$*_tb/dut --activity $$@

$(BUILD)/%/power/$(1)/breakdown.rst: $(BUILD)/%/reports/$(1)_power.rpt scripts/power_breakdown.py
	PLATFORM_DIR=$(PLATFORM_DIR) $(PYTHON) scripts/power_breakdown.py --level $$* \
	  --power $$(@D) --activity $$(@D) --report $$(@D)/summary.json --netlist $$(@D)/analysed.v \
	  --limits signoff/$$*.limits.toml $$(POWER_BREAKDOWN_ARGS_$$*) \
	  --title "Power breakdown of $$* by the flow at $(1)" --out $$@ --json $$(@D)/breakdown.json \
	  > $$(@D)/breakdown.log || { cat $$(@D)/breakdown.log; exit 1; }
	@cat $(BUILD)/$$*/reports/$(1)_power.rpt
endef
$(foreach stage,$(POWER_STAGES),$(eval $(call power_stage_files,$(stage))))
.SECONDARY: $(foreach level,cva_tile cva_top,$(foreach stage,$(POWER_STAGES),\
  $(BUILD)/$(level)/power/$(stage)/netlist.v $(BUILD)/$(level)/power/$(stage)/activity.saif \
  $(BUILD)/$(level)/power/$(stage)/activity.tcl \
  $(BUILD)/$(level)/reports/$(stage)_power.rpt))

# The record of a build's power: sign-off's breakdown of each level, the
# flow's estimate at placement, after CTS and after routing against it, and
# the breakdowns themselves
POWER_RECORD ?= runs/power-breakdown.rst
POWER_RECORD_STAGES_cva_tile ?= $(POWER_STAGES)
POWER_RECORD_STAGES_cva_top ?= 6_detail_place 9_eco
POWER_RUN ?= release-1.0
POWER_COMMIT ?= d6a1aa5
record_level = $(1)=$(POWER_DIR)/signoff_$(1).json$(foreach stage,$(POWER_RECORD_STAGES_$(1)),,$(stage):$(BUILD)/$(1)/power/$(stage)/breakdown.json)

.PHONY: power-record
power-record: power-breakdown scripts/power_record.py \
    $(foreach level,cva_tile cva_top,$(foreach stage,$(POWER_RECORD_STAGES_$(level)),$(BUILD)/$(level)/power/$(stage)/breakdown.rst))
	$(PYTHON) scripts/power_record.py --title "Power breakdown of $(POWER_RUN)" \
	  --run $(POWER_RUN) --commit $(POWER_COMMIT) --build $(BREAKDOWN_BUILD) \
	  --level "$(call record_level,cva_tile)" --level "$(call record_level,cva_top)" \
	  $(foreach level,cva_tile cva_top,--include $(POWER_DIR)/signoff_$(level).rst \
	    $(foreach stage,$(POWER_RECORD_STAGES_$(level)),--include $(BUILD)/$(level)/power/$(stage)/breakdown.rst)) \
	  --out $(POWER_RECORD)
