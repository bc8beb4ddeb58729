# FOUR-STATE SIMULATOR
SIM_TOOL  := poppy
SIM_BENCH  = $(SIM_TOOL) sim --top $(BENCH_TOP) --timescale 1ns/1ps --threads 4 $(DEFINE_FLAGS) --cache $(BENCH_DIR)/sim-cache \
             $(BENCH_FILES) $(BENCH_RTL) $(BENCH_MODELS)

# The bench on a netlist, zero-delay with the kit's models, whose specify blocks are left out.
SIM_BENCH_GATE = $(SIM_TOOL) sim --top $(BENCH_TOP) --timescale 1ns/1ps --threads 4 -nospecify $(DEFINE_FLAGS) \
             --cache $(BENCH_GATE_DIR)/sim-cache $(BENCH_FILES)

# OWN CHECKS
# Short benches under checks/, four-state from an unknown start. The bench's top module follows the command.
SIM_CHECK      = $(SIM_TOOL) sim --timescale 1ns/1ps --threads 4 $(DEFINE_FLAGS) --top
# Netlists run zero-delay with the kit's models, whose specify blocks are left out.
SIM_CHECK_GATE = $(SIM_TOOL) sim --timescale 1ns/1ps --threads 4 -nospecify --top
