# TESTBENCH
BENCH_PLUSARGS := +test=workload +test=throughput +test=r1 +test=review +test=ordering +test=expiry +test=errors \
                  +test=resets +test=strays +test=contention +test=sbit +test=ahb_reset +test=strays48 +test=ctx_reset \
                  +test=short_frames +test=ts_hold +test=count_reset
BENCH_DIR      := $(BUILD)/tb
BENCH_TOP      := belel_urx_tb
BENCH_FILES    := $(addprefix $(BENCH_SRC),tb/urx_ref_pkg.sv tb/belel_urx_tb.sv)
BENCH_MODELS   := tb/models/fakeram_256x64.v tb/models/fakeram_256x128.v tb/models/fakeregfile_128x64.v \
                  tb/models/asap7_cells_l.v tb/models/asap7_icg_l.v
BENCH_RTL      := $(addprefix $(BENCH_SRC),$(sort $(wildcard rtl/*.v)))
BENCH_BIN      := $(BENCH_DIR)/obj/$(BENCH_TOP)

-include tools/sim.mk

.PHONY: bench bench-sim

# Same build as the sign-off bench check, with the level's defines and +period_ns=1 last on every run.
$(BENCH_BIN): $(BENCH_FILES) $(BENCH_RTL) $(BENCH_MODELS)
	@mkdir -p $(BENCH_DIR)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j 4 $(DEFINE_FLAGS) \
	  --top-module $(BENCH_TOP) -Mdir $(BENCH_DIR)/obj -o $(BENCH_TOP) $(BENCH_FILES) $(BENCH_RTL) $(BENCH_MODELS) \
	  > $(BENCH_DIR)/build.log 2>&1 || (grep -A3 '%Error' $(BENCH_DIR)/build.log | head -40; false)

# A run passes when its last line of its own (the simulator's report lines start with "- ") is BENCH PASS.
define bench_judge
	if grep -q "BENCH FAIL" $(2) || [ "$$(grep -v '^- ' $(2) | tail -1)" != "BENCH PASS" ]; then \
	  echo "$(1) FAIL"; grep "BENCH FAIL" $(2) | head -5; false; \
	else echo "$(1) PASS"; fi
endef

bench: $(BENCH_BIN)
	@mkdir -p $(BENCH_DIR)/logs
	@status=0; for args in $(BENCH_PLUSARGS); do \
	  run=$${args#+test=}; \
	  start=$$(date +%s.%N); \
	  timeout 120 $(BENCH_BIN) $$args +period_ns=1 > $(BENCH_DIR)/logs/$$run.log 2>&1; \
	  echo "$$run: $$(echo "$$(date +%s.%N) - $$start" | bc) s"; \
	  $(call bench_judge,$$run,$(BENCH_DIR)/logs/$$run.log) || status=1; \
	done; exit $$status

bench-sim:
	@mkdir -p $(BENCH_DIR)/sim-logs
	@status=0; for args in $(BENCH_PLUSARGS); do \
	  run=$${args#+test=}; \
	  $(SIM_BENCH) $$args +period_ns=1 > $(BENCH_DIR)/sim-logs/$$run.log 2>&1; \
	  $(call bench_judge,$$run,$(BENCH_DIR)/sim-logs/$$run.log) || status=1; \
	done; exit $$status

# FOUR-STATE RUNS ON THE FINAL NETLIST
# The kit's Verilog models are RVT only, so they are copied under the LVT and SLVT names of the netlist.
BENCH_GATE_DIR     := $(BENCH_DIR)/gate
BENCH_GATE_NETLIST ?= $(lastword $(sort $(wildcard $(or $(FLOW_DIR),$(BUILD)/flow)/6_final.v)))
BENCH_GATE_MACROS  := tb/models/fakeram_256x64.v tb/models/fakeram_256x128.v tb/models/fakeregfile_128x64.v

.PHONY: bench-sim-gate

bench-sim-gate:
	@test -s "$(BENCH_GATE_NETLIST)" || (echo "bench-sim-gate FAIL: no final netlist"; false)
	@rm -rf $(BENCH_GATE_DIR)/logs && mkdir -p $(BENCH_GATE_DIR)/logs
	@set -o pipefail; ls $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v | wc -l | grep -qx 5 \
	  || (echo "bench-sim-gate FAIL: expected five RVT model files in the kit"; false)
	@for vt in L SL; do sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" \
	  $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v; done > $(BENCH_GATE_DIR)/cells.v
	@status=0; for args in $(BENCH_PLUSARGS); do \
	  run=$${args#+test=}; \
	  timeout 1800 $(SIM_BENCH_GATE) $(abspath $(BENCH_GATE_NETLIST)) $(BENCH_GATE_DIR)/cells.v $(BENCH_GATE_MACROS) \
	    $$args +period_ns=1 > $(BENCH_GATE_DIR)/logs/$$run.log 2>&1; \
	  $(call bench_judge,$$run,$(BENCH_GATE_DIR)/logs/$$run.log) || status=1; \
	done; exit $$status

# FAULTS THE BENCH MUST SHOW
# One-line faults of the RTL, each with the run that must fail on it (tb/bench_faults.sh): a lost reset of the
# duplicate strobe, which count_reset shows, and HWDATA taken in every cycle of a write's data phase, which
# ahb_reset shows. The bad input is the present RTL, on which those runs pass, so the check must fail there.
BENCH_FAULTS := session_drop_duplicate_without_reset:count_reset ahb_wdata_in_every_data_cycle:ahb_reset

.PHONY: bench-faults bench-faults-bad

bench-faults:
	DEFINE_FLAGS='$(DEFINE_FLAGS)' tb/bench_faults.sh $(BENCH_DIR)/faults $(BENCH_FAULTS)

bench-faults-bad:
	! DEFINE_FLAGS='$(DEFINE_FLAGS)' tb/bench_faults.sh $(BENCH_DIR)/faults_bad none:count_reset none:ahb_reset \
	  > $(BENCH_DIR)/faults_bad.log 2>&1
	grep -c "^FAULT NOT SHOWN none" $(BENCH_DIR)/faults_bad.log
