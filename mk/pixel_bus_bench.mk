# The top's pixel bus alone, with tiles that refuse at random and for long
# runs, every word taken once and in order

PIXEL_BUS_BENCH_ARGS := +test=open '+test=stalls +seed=1' '+test=long_stalls +seed=2'

.PHONY: pixel-bus-bench
pixel-bus-bench:
	tests/bench/run.sh cva_top cva_pixel_bus_tb tests/bench/cva_pixel_bus_tb.sv $(PIXEL_BUS_BENCH_ARGS)

ci: pixel-bus-bench
