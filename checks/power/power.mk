# POWER BY GROUP
POWER_DIR     := $(abspath $(BUILD)/power)
POWER_RUNS    := workload idle
POWER_THREADS := 4
POWER_IDLE_US ?= 40
POWER_SCOPE_workload := power_workload_top/bench/dut
POWER_SCOPE_idle     := power_idle_tb/dut

.PHONY: power-report

# The target reads the final database as it stands and names no flow file as a prerequisite, so that it never
# starts a rebuild of the layout.
power-report:
	@for file in 6_final.v 6_final.def; do \
	  test -s $(ORFS_RESULTS)/$$file || { echo "power: fail, no $(ORFS_RESULTS)/$$file"; exit 1; }; \
	done
	@mkdir -p $(POWER_DIR)
	@echo "power: $(LEVEL), $(CHANNELS) channels, $(ORFS_RESULTS)/6_final.def" \
	  "md5 $$(md5sum < $(ORFS_RESULTS)/6_final.def | cut -d' ' -f1)"
	@status=0; for run in $(POWER_RUNS); do \
	  env BENCH_SRC=$(BENCH_SRC) DEFINE_FLAGS='$(DEFINE_FLAGS)' POWER_THREADS=$(POWER_THREADS) \
	    POWER_IDLE_US=$(POWER_IDLE_US) checks/power/simulate.sh $$run $(ORFS_RESULTS)/6_final.v $(POWER_DIR)/$$run \
	    || { status=1; continue; }; \
	  [ $$run = workload ] && scope=$(POWER_SCOPE_workload) || scope=$(POWER_SCOPE_idle); \
	  env POWER_RUN=$$run POWER_WORK=$(POWER_DIR)/$$run POWER_VCD=$(POWER_DIR)/$$run/activity.vcd POWER_SCOPE=$$scope \
	    FLOW_ROOT=$(FLOW_ROOT) ORFS_RESULTS=$(ORFS_RESULTS) FLOW_SLOW_LIBS='$(FLOW_SLOW_LIBS)' \
	    openroad -exit -no_init -threads $(POWER_THREADS) checks/power/power.tcl > $(POWER_DIR)/$$run/power.log 2>&1; \
	  report=$$?; grep '^power:' $(POWER_DIR)/$$run/power.log; \
	  if [ $$report -ne 0 ] || ! grep -q "^power: $$run pass" $(POWER_DIR)/$$run/power.log; then \
	    echo "power: fail, $$run report, see $(POWER_DIR)/$$run/power.log"; status=1; \
	  fi; \
	done; \
	head -1 $(POWER_DIR)/workload/power.csv > $(POWER_DIR)/power.csv 2>/dev/null; \
	for run in $(POWER_RUNS); do tail -n +2 $(POWER_DIR)/$$run/power.csv >> $(POWER_DIR)/power.csv 2>/dev/null; done; \
	echo "power: table in $(POWER_DIR)/power.csv"; exit $$status
