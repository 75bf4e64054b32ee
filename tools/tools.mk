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
