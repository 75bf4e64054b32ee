# Reacher-CVA build

PYTHON ?= python3
BUILD ?= build
SYNTH_DIR ?= $(BUILD)/synth

# Netlists held to the cell list; the flow may point these at its final netlists
CHECK_NETLIST_cva_tile ?= $(SYNTH_DIR)/cva_tile/cva_tile.v
CHECK_NETLIST_cva_top ?= $(SYNTH_DIR)/cva_top/cva_top.v

.PHONY: all ci cells synth-tile synth-top check-cells eq-tile eq-top test

all: synth-tile synth-top check-cells

-include tools/tools.mk
-include tools/pnr.mk
-include flow/flow.mk
-include $(wildcard mk/*.mk)

# Cell list
cells:
	$(PYTHON) scripts/cell_list.py

# Synthesis
synth-tile: $(SYNTH_DIR)/cva_tile/cva_tile.v
synth-top: $(SYNTH_DIR)/cva_top/cva_top.v

check-cells: $(CHECK_NETLIST_cva_tile) $(CHECK_NETLIST_cva_top)
	$(PYTHON) scripts/check_cells.py $(CHECK_NETLIST_cva_tile) --level cva_tile
	$(PYTHON) scripts/check_cells.py $(CHECK_NETLIST_cva_top) --level cva_top

# Equivalence
eq-tile: $(SYNTH_DIR)/cva_tile/eq/pass
eq-top: $(SYNTH_DIR)/cva_top/eq/pass

# Python tests
test:
	$(PYTHON) -m unittest discover -s tests -v

# Continuous integration; other makefiles add their own prerequisites
ci: test check-cells eq-tile eq-top
