# The soft-argmin alone, every result against the interface document's
# formula, in about a second a seed

SOFTARGMIN_BENCH_DIR := $(BUILD)/softargmin_bench
SOFTARGMIN_BENCH_SEEDS ?= 1 2 3
SOFTARGMIN_BENCH_SOURCES := rtl/cva_softargmin.sv tests/bench/cva_softargmin_tb.sv

.PHONY: softargmin-bench
softargmin-bench: $(SOFTARGMIN_BENCH_DIR)/pass

ci: softargmin-bench

$(SOFTARGMIN_BENCH_DIR)/sim/cva_softargmin_tb: $(SOFTARGMIN_BENCH_SOURCES) tools/bench.mk
	$(call verilate_bench,$(SOFTARGMIN_BENCH_DIR)/sim,cva_softargmin_tb,$(SOFTARGMIN_BENCH_SOURCES))

$(SOFTARGMIN_BENCH_DIR)/pass: $(SOFTARGMIN_BENCH_DIR)/sim/cva_softargmin_tb
	rm -f $@
	for seed in $(SOFTARGMIN_BENCH_SEEDS); do \
	  $(call run_bench,$(SOFTARGMIN_BENCH_DIR)/sim,cva_softargmin_tb,+seed=$$seed,$(SOFTARGMIN_BENCH_DIR)/seed$$seed.log,60); \
	  grep -v '^- ' $(SOFTARGMIN_BENCH_DIR)/seed$$seed.log | tail -n 1 | grep -qx "BENCH PASS" \
	    || { echo "no pass line in $(SOFTARGMIN_BENCH_DIR)/seed$$seed.log"; exit 1; }; \
	done
	touch $@
