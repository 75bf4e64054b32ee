# Continuous integration: the benches, coverage and mutants at each level,
# the flow at full size through routing, the floorplan and netlist checks,
# the early sign-off of each placed level, the routed levels held to slack and
# router markers, the last netlist of each level proved equal to the RTL, and
# the mutant proofs. Rebuilds of earlier releases (mk/releases.mk) are left to
# the release run and their own targets.

SIGNOFF ?= signoff
CI_SIGNOFF := $(BUILD)/signoff
CI_BENCH_CHECKS ?= lock,design,bench,coverage,mutants

.PHONY: ci-bench ci-early ci-route

ci: check-tools ci-bench route views check-floorplan ci-route ci-early ci-checks eq-route-tile eq-route-top \
  mutant-proofs

# The netlist checks read the last stage that the flow wrote, so under make -j
# they wait for the routed levels.
.PHONY: ci-checks
ci-checks: route views
	$(MAKE) checks

ci-bench:
	$(SIGNOFF) run signoff/cva_tile.toml --only $(CI_BENCH_CHECKS) --out $(CI_SIGNOFF)/ci-bench-cva_tile
	$(SIGNOFF) run signoff/cva_top.toml --only $(CI_BENCH_CHECKS) --out $(CI_SIGNOFF)/ci-bench-cva_top

ci-early: $(BUILD)/cva_tile/6_detail_place.def $(BUILD)/cva_top/6_detail_place.def
	$(SIGNOFF) run signoff/cva_tile.toml --early $(BUILD)/cva_tile/6_detail_place.def --out $(CI_SIGNOFF)/ci-early-cva_tile
	$(SIGNOFF) run signoff/cva_top.toml --early $(BUILD)/cva_top/6_detail_place.def --out $(CI_SIGNOFF)/ci-early-cva_top

ci-route: route
	$(PYTHON) scripts/check_route.py $(BUILD)/cva_tile/reports/9_eco.rpt --level cva_tile
	$(PYTHON) scripts/check_route.py $(BUILD)/cva_top/reports/9_eco.rpt --level cva_top
