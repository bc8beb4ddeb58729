# CLOCK GATING REPORT
# The synthesized netlist by default, or any placed one of the same level (GATING_NETLIST=$(FLOW_DIR)/3_place.v).
# A missing netlist is not rebuilt, so that the report never starts a synthesis.
GATING_NETLIST ?= $(FLOW_NETLIST)

.PHONY: gating-report

gating-report:
	mkdir -p $(FLOW_DIR)
	set -o pipefail; tclsh scripts/gating_report.tcl $(GATING_NETLIST) | tee $(FLOW_DIR)/gating.log
