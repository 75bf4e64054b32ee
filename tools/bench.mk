# Verilator, in which the sign-off command also runs the benches, for the long bench of mk/long_bench.mk

VERILATOR ?= verilator
THREADS ?= 4

# Build of a testbench
# $(1) build folder, $(2) top module, $(3) sources
verilate_bench = rm -rf $(1) && mkdir -p $(1) && \
  $(VERILATOR) --binary --timing -O3 -j $(THREADS) --top-module $(2) --timescale 1ns/1ps \
    -Wno-fatal -Wno-lint -Wno-style --Mdir $(1) -o $(2) $(3) > $(1)/build.log 2>&1 \
  || { tail -20 $(1)/build.log; exit 1; }

# Run of a built testbench under a wall-clock limit. A time-out ends it with
# 124, and any exit but 0 fails make.
# $(1) build folder, $(2) top module, $(3) plusargs, $(4) log, $(5) seconds
run_bench = timeout --kill-after=30 $(5) $(1)/$(2) $(3) > $(4) 2>&1; status=$$?; \
  if [ $$status -eq 124 ]; then tail -20 $(4); echo "bench timed out after $(5) s"; exit 1; fi; \
  if [ $$status -ne 0 ]; then tail -20 $(4); echo "bench exit $$status"; exit 1; fi
