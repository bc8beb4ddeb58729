# FOUR-STATE SIMULATOR
SIM_TOOL  := poppy
SIM_BENCH  = $(SIM_TOOL) sim --top $(BENCH_TOP) --timescale 1ns/1ps --threads 4 --cache $(BENCH_DIR)/sim-cache \
             $(BENCH_FILES) $(BENCH_RTL) $(BENCH_MODELS)
