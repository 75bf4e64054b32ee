# Synthesis (gatesyn) and equivalence (eqcheck), included by the root Makefile

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
GATESYN ?= gatesyn
EQCHECK ?= eqcheck
THREADS ?= 4
EQ_WALL_S ?= 3600

# Sources, package first
RTL_FILES := rtl/cva_pkg.sv $(filter-out rtl/cva_pkg.sv,$(sort $(wildcard rtl/*.sv)))
BLACKBOXES_cva_tile :=
BLACKBOXES_cva_top := cva_tile

# Synthesis of one level: netlist, log, reports and the reference for eqcheck.
# Each run builds in a folder of its own and renames it at the end, so that a
# second make in the same tree never reads a half-written netlist.
define synth_rules
$(SYNTH_DIR)/$(1)/$(1).v: $(RTL_FILES) constraints/$(1).func.sdc cells/approved.txt cells/macros.txt tools/synth.tcl
	set -e; work=$(SYNTH_DIR)/$(1).run$$$$$$$$; rm -rf $$$$work; mkdir -p $$$$work; \
	LEVEL=$(1) SYNTH_DIR=$$$$work PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) \
	APPROVED_CELLS=cells/approved.txt APPROVED_MACROS=cells/macros.txt \
	RTL_FILES="$(RTL_FILES)" BLACKBOXES="$(BLACKBOXES_$(1))" SDC_FILE=constraints/$(1).func.sdc \
	$(GATESYN) tools/synth.tcl > $$$$work/synth.log 2>&1 \
	  || { tail -20 $$$$work/synth.log; rm -rf $$$$work; exit 1; }; \
	grep -h "FLOW-040\|PROOF-001" $$$$work/synth.log; \
	test -s $$$$work/$(1).v; \
	rm -rf $(SYNTH_DIR)/$(1); mv -T $$$$work $(SYNTH_DIR)/$(1)

$(SYNTH_DIR)/$(1)/eq/pass: $(SYNTH_DIR)/$(1)/$(1).v tools/eq_$(1).yaml
	rm -f $$@
	sed -e 's|@PLATFORM@|$(PLATFORM_DIR)|g' -e 's|@WALL@|$(EQ_WALL_S)|' -e 's|@THREADS@|$(THREADS)|' \
	  tools/eq_$(1).yaml > $(SYNTH_DIR)/$(1)/eq/job.yaml
	sed -n 's/^# the job needs //p' $(SYNTH_DIR)/$(1)/eq/hints/hints.lec | tr ',' '\n' | sed 's/^ *//' | while read -r key; do \
	  grep -qx "$$$$key" $(SYNTH_DIR)/$(1)/eq/job.yaml || { echo "eq job for $(1) lacks '$$$$key', which the hints ask for"; exit 1; }; \
	done
	cd $$$$(realpath $(SYNTH_DIR)) && $(EQCHECK) --config $(1)/eq/job.yaml > $(1)/eq/eqcheck.log 2>&1 \
	  || { tail -20 $(1)/eq/eqcheck.log; exit 1; }
	grep -h "Verdict" $(SYNTH_DIR)/$(1)/eq/eqcheck.log
	touch $$@
endef

$(foreach level,cva_tile cva_top,$(eval $(call synth_rules,$(level))))

# Equivalence of the last layout netlist with the RTL, in functional mode.
# Layout adds scan, so scan_out is taken off a reference written again from
# the RTL and off a copy of the netlist. The synthesis hints still guide the
# search. The rule then fails where eqcheck drops more of the netlist than its
# tap cells and spare cells, or anything of the reference.
EQ_ROUTE_DIR ?= $(BUILD)/eq_route
EQ_ROUTE_WALL_S ?= 600
EQ_LIBS := $(foreach vt,RVT LVT SLVT,$(foreach group,AO INVBUF OA SIMPLE SEQ,\
  $(firstword $(sort $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib*))))) \
  $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib
SCAN_OUTPUTS := scan_out
TAP_CELL := TAPCELL_ASAP7_75t_R

.PHONY: eq-route-tile eq-route-top
eq-route-tile: $(EQ_ROUTE_DIR)/cva_tile/pass
eq-route-top: $(EQ_ROUTE_DIR)/cva_top/pass

define eq_route_rules
ROUTE_NETLIST_$(1) ?= $(BUILD)/$(1)/views/$(1).v

$(BUILD)/$(1)/views/$(1).v: $(BUILD)/$(1)/views/abstract.done ;

$(EQ_ROUTE_DIR)/$(1)/pass: $$(ROUTE_NETLIST_$(1)) $(SYNTH_DIR)/$(1)/$(1).v $(RTL_FILES) \
    tools/eq_route_$(1).yaml scripts/remove_ports.py
	rm -rf $(EQ_ROUTE_DIR)/$(1); mkdir -p $(EQ_ROUTE_DIR)/$(1)

	$(GATESYN) ref --top $(1) --ignore-assertions $(addprefix --lib ,$(EQ_LIBS)) \
	  $(addprefix --blackbox ,$(BLACKBOXES_$(1))) --remove-port $(SCAN_OUTPUTS) \
	  --findings $(EQ_ROUTE_DIR)/$(1)/reference.found -o $(EQ_ROUTE_DIR)/$(1)/reference.v $(RTL_FILES) \
	  > $(EQ_ROUTE_DIR)/$(1)/reference.log 2>&1 || { tail -20 $(EQ_ROUTE_DIR)/$(1)/reference.log; exit 1; }
	$(PYTHON) scripts/remove_ports.py $$(ROUTE_NETLIST_$(1)) $(EQ_ROUTE_DIR)/$(1)/netlist.v \
	  --top $(1) $(addprefix --port ,$(SCAN_OUTPUTS))

	sed -e 's|@PLATFORM@|$(PLATFORM_DIR)|g' -e 's|@WALL@|$(EQ_ROUTE_WALL_S)|' -e 's|@THREADS@|$(THREADS)|' \
	  -e "s|@HINTS@|$$$$(realpath $(SYNTH_DIR))/$(1)/eq/hints|" tools/eq_route_$(1).yaml > $(EQ_ROUTE_DIR)/$(1)/job.yaml
	sed -n 's/^# the job needs //p' $(SYNTH_DIR)/$(1)/eq/hints/hints.lec | tr ',' '\n' | sed 's/^ *//' | while read -r key; do \
	  grep -qx "$$$$key" $(EQ_ROUTE_DIR)/$(1)/job.yaml || { echo "eq route job for $(1) lacks '$$$$key', which the hints ask for"; exit 1; }; \
	done

	cd $$$$(realpath $(EQ_ROUTE_DIR)) && $(EQCHECK) --config $(1)/job.yaml > $(1)/eqcheck.log 2>&1 \
	  || { tail -20 $(1)/eqcheck.log; exit 1; }
	grep -h "Verdict" $(EQ_ROUTE_DIR)/$(1)/eqcheck.log

	taps=$$$$(grep -c '^ *$(TAP_CELL) ' $(EQ_ROUTE_DIR)/$(1)/netlist.v); \
	spares=$$$$(grep -c '^ *[A-Za-z0-9_]\+ \+\\\?spare_[A-Za-z0-9_]* *(' $(EQ_ROUTE_DIR)/$(1)/netlist.v); \
	dropped=$$$$($(PYTHON) -c "import json, sys; print(*json.load(open(sys.argv[1]))['counted']['instances_dropped'])" \
	  $(EQ_ROUTE_DIR)/$(1)/report.json); \
	set -- $$$$dropped; \
	test "$$$$1" = 0 && test "$$$$2" -ge "$$$$taps" && test "$$$$2" -le "$$$$((taps + spares))" \
	  || { echo "eq route $(1): instances dropped (reference, netlist) $$$$dropped, where only the $$$$taps tap cells and $$$$spares spare cells may go"; exit 1; }
	touch $$@
endef

$(foreach level,cva_tile cva_top,$(eval $(call eq_route_rules,$(level))))

# Team tools that the flow runs; a missing one fails the build at once
TEAM_TOOLS := $(GATESYN) laypnr poppy $(EQCHECK)

.PHONY: check-tools
check-tools:
	@for tool in $(TEAM_TOOLS); do \
	  command -v $$tool >/dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done
