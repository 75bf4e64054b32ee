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
