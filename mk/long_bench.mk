# A whole 1280x800 frame through the top's RTL against the reference model,
# once with one pass and once with three. Outside CI, because the three-pass
# run takes about eleven minutes.

include tools/bench.mk

LONG_BENCH_DIR := $(BUILD)/long_bench
LONG_BENCH_PASSES ?= 1 3
LONG_BENCH_ROWS ?= 800
LONG_BENCH_SEED ?= 20270
LONG_BENCH_SECONDS ?= 3600
LONG_BENCH_SOURCES := $(RTL_FILES) tb/models/fakeram_256x64.sv tb/models/fakeram7_128x64.sv tb/models/ICGx1_ASAP7_75t_R.sv tb/cva_top_long_tb.sv

.PHONY: long-bench
long-bench: $(foreach passes,$(LONG_BENCH_PASSES),$(LONG_BENCH_DIR)/p$(passes)/pass)

$(LONG_BENCH_DIR)/sim/cva_top_long_tb: $(LONG_BENCH_SOURCES) tools/bench.mk
	$(call verilate_bench,$(LONG_BENCH_DIR)/sim,cva_top_long_tb,$(LONG_BENCH_SOURCES))

# Vectors from the model with a fixed seed. config.hex is written last, and
# kept, since make would otherwise delete it as an intermediate file.
.PRECIOUS: $(LONG_BENCH_DIR)/p%/vectors/config.hex
$(LONG_BENCH_DIR)/p%/vectors/config.hex: model/gen_frame.py model/gen_cases.py model/cva_model.py
	rm -rf $(LONG_BENCH_DIR)/p$*/vectors
	mkdir -p $(LONG_BENCH_DIR)/p$*
	cd model && $(PYTHON) gen_frame.py --rows $(LONG_BENCH_ROWS) --passes $* --seed $(LONG_BENCH_SEED) \
	  --out $(abspath $(LONG_BENCH_DIR))/p$*/vectors > $(abspath $(LONG_BENCH_DIR))/p$*/vectors.log 2>&1 \
	  || { tail -20 $(LONG_BENCH_DIR)/p$*/vectors.log; exit 1; }

# The bench must end with its pass line and every result of the frame checked
$(LONG_BENCH_DIR)/p%/pass: $(LONG_BENCH_DIR)/sim/cva_top_long_tb $(LONG_BENCH_DIR)/p%/vectors/config.hex
	rm -f $@
	$(call run_bench,$(LONG_BENCH_DIR)/sim,cva_top_long_tb,+case=$(LONG_BENCH_DIR)/p$*/vectors,$(LONG_BENCH_DIR)/p$*/bench.log,$(LONG_BENCH_SECONDS))
	grep -q "^LONG BENCH PASS" $(LONG_BENCH_DIR)/p$*/bench.log || { echo "no pass line in $(LONG_BENCH_DIR)/p$*/bench.log"; exit 1; }
	! grep -q "LONG BENCH FAIL" $(LONG_BENCH_DIR)/p$*/bench.log
	grep "^FIGURE" $(LONG_BENCH_DIR)/p$*/bench.log
	touch $@
