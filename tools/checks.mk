# The simulator and laypnr as the netlist checks of mk/checks.mk run them

POPPY ?= poppy
LAYPNR ?= laypnr
THREADS ?= 4

# Gate-level run from unknown state: the cell models' timing is left out, and
# the netlists, which set no timescale, take the testbench's.
# $(1) folder with files.f and the testbench, $(2) testbench module
netlist_sim = (cd $(1) && $(POPPY) sim -f files.f $(2).sv --top $(2) -nospecify \
  --timescale 1ns/1ps --threads $(THREADS) > $(2).log 2>&1) || { tail -20 $(1)/$(2).log; exit 1; }

# $(1) script of OpenROAD commands, $(2) log
timing_session = $(LAYPNR) -exit $(1) > $(2) 2>&1 || { tail -20 $(2); exit 1; }

# Netlist of a layout database, written again only when the database is newer
# $(1) database, $(2) netlist
stage_netlist = test -f $(1) || { echo "no layout database $(1)"; exit 1; }; \
  if [ ! -f $(2) ] || [ $(1) -nt $(2) ]; then \
    DATABASE=$(1) NETLIST=$(2) $(LAYPNR) -exit scripts/write_netlist.tcl > $(2).log 2>&1 \
      || { tail -20 $(2).log; rm -f $(2); exit 1; }; \
  fi
