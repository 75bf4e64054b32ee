# Timing of a routed release at another core period, by register class

STA ?= sta
GRADE_PERIOD ?= 625
GRADE_CHAIN_END ?= 300
GRADE_LIMIT ?= 80
GRADE_RELEASE ?= $(BUILD)/releases/1.3/build
GRADE_TILE ?= $(GRADE_RELEASE)/revision/build/cva_tile/12_eco
GRADE_TOP ?= $(GRADE_RELEASE)/revision/build/cva_top/13_revision
GRADE_TILE_VIEWS ?= $(GRADE_RELEASE)/revision/build/cva_tile/views
GRADE_SDC ?= $(GRADE_RELEASE)/revision/constraints
GRADE_DIR = $(BUILD)/grade_timing/$(GRADE_PERIOD)

GRADE_INPUTS = $(GRADE_TILE).odb $(GRADE_TILE).spef $(GRADE_TOP).odb $(GRADE_TOP).spef \
  $(GRADE_TILE_VIEWS)/cva_tile_slow.lib $(GRADE_TILE_VIEWS)/cva_tile_fast.lib \
  $(GRADE_SDC)/cva_tile.func.sdc $(GRADE_SDC)/cva_tile.func_chain_ends.sdc $(GRADE_SDC)/cva_top.func.sdc
GRADE_SDC_cva_tile = $(GRADE_DIR)/sdc/cva_tile.func.sdc $(GRADE_DIR)/sdc/cva_tile.func_chain_ends.sdc
GRADE_SDC_cva_top = $(GRADE_DIR)/sdc/cva_top.func.sdc
GRADE_SDC_flat = $(GRADE_SDC_cva_top)

.PHONY: grade-timing
grade-timing: scripts/grade_timing.tcl scripts/grade_timing.py
	@for file in $(GRADE_INPUTS); do test -f $$file || { echo "grade-timing: $$file is missing"; exit 1; }; done
	rm -rf $(GRADE_DIR); mkdir -p $(GRADE_DIR)/sdc $(GRADE_DIR)/netlists

# Constraints at the new period
# The core period and the one-period bounds on the crossings and on rst_n
# follow the period. Port budgets stay absolute, and the tile's chain ends
# get their new outside share.
	sed 's/689\.66/$(GRADE_PERIOD)/' $(GRADE_SDC)/cva_tile.func.sdc > $(GRADE_DIR)/sdc/cva_tile.func.sdc
	sed 's/-max 350 \[get_ports {scan_/-max $(GRADE_CHAIN_END) [get_ports {scan_/' \
	  $(GRADE_SDC)/cva_tile.func_chain_ends.sdc > $(GRADE_DIR)/sdc/cva_tile.func_chain_ends.sdc
	sed 's/689\.66/$(GRADE_PERIOD)/' $(GRADE_SDC)/cva_top.func.sdc > $(GRADE_DIR)/sdc/cva_top.func.sdc
	test $$(grep -c -- '-max $(GRADE_CHAIN_END) \[get_ports {scan_' $(GRADE_DIR)/sdc/cva_tile.func_chain_ends.sdc) -eq 2 \
	  || { echo "grade-timing: the chain ends did not take $(GRADE_CHAIN_END) ps"; exit 1; }
	test $$(grep -c '^set_max_delay $(GRADE_PERIOD) ' $(GRADE_DIR)/sdc/cva_top.func.sdc) -eq 3 \
	  || { echo "grade-timing: the crossings and rst_n did not take $(GRADE_PERIOD) ps"; exit 1; }

# Netlists of the final databases
	$(call stage_netlist,$(GRADE_TILE).odb,$(GRADE_DIR)/netlists/cva_tile.v)
	$(call stage_netlist,$(GRADE_TOP).odb,$(GRADE_DIR)/netlists/cva_top.v)

# A session for each level and corner
	set -e; for level in cva_tile cva_top flat; do for corner in slow fast; do \
	  case $$level in cva_tile) sdc="$(GRADE_SDC_cva_tile)";; *) sdc="$(GRADE_SDC_cva_top)";; esac; \
	  PLATFORM_DIR=$(PLATFORM_DIR) LEVEL=$$level CORNER=$$corner PERIOD=$(GRADE_PERIOD) \
	  SLACK_LIMIT=$(GRADE_LIMIT) OUT=$(GRADE_DIR) SDC_FILES="$$sdc" TILE_INSTANCES="$(TILE_INSTANCES)" \
	  TILE_NETLIST=$(GRADE_DIR)/netlists/cva_tile.v TOP_NETLIST=$(GRADE_DIR)/netlists/cva_top.v \
	  TILE_SPEF=$(GRADE_TILE).spef TOP_SPEF=$(GRADE_TOP).spef TILE_VIEWS=$(GRADE_TILE_VIEWS) \
	  $(STA) -threads $(THREADS) -exit scripts/grade_timing.tcl > $(GRADE_DIR)/$$level.$$corner.log 2>&1 \
	    || { tail -20 $(GRADE_DIR)/$$level.$$corner.log; exit 1; }; \
	  grep -q "grade_timing: $$level $$corner done" $(GRADE_DIR)/$$level.$$corner.log \
	    || { tail -20 $(GRADE_DIR)/$$level.$$corner.log; exit 1; }; \
	done; done

	$(PYTHON) scripts/grade_timing.py $(GRADE_DIR) --period $(GRADE_PERIOD) --limit $(GRADE_LIMIT) \
	  > $(GRADE_DIR)/groups.txt || { cat $(GRADE_DIR)/groups.txt; exit 1; }
	cat $(GRADE_DIR)/groups.txt
