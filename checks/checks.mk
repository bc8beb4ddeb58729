# SCAN AND RESET CHECKS
CHECK_DIR      := $(BUILD)/checks
CHECK_FLOW_DIR ?= $(or $(FLOW_DIR),$(BUILD)/flow)
# The last stage that the flow has written, from the stitched netlist of placement on.
CHECK_NETLIST  ?= $(lastword $(sort $(wildcard $(CHECK_FLOW_DIR)/[3-6]_*.v)))
CHECK_RTL      ?= rtl

ifndef SIM_TOOL
-include tools/sim.mk
endif

.PHONY: check-chains check-chains-bad check-scan check-scan-bad check-xprop check-xprop-bad

# CHAINS
check-chains:
	checks/scan/chains.sh "$(CHECK_NETLIST)" $(CHECK_DIR)/chains

# The check must fail on a mac_clk flop moved to the head of the hclk chain.
check-chains-bad:
	rm -rf $(CHECK_DIR)/chains_bad && mkdir -p $(CHECK_DIR)/chains_bad
	tclsh tests/cases/chains_mac_flop_in_hclk_chain.tcl "$(CHECK_NETLIST)" $(CHECK_DIR)/chains_bad/netlist.v
	! checks/scan/chains.sh $(CHECK_DIR)/chains_bad/netlist.v $(CHECK_DIR)/chains_bad/run > $(CHECK_DIR)/chains_bad/run.log 2>&1
	grep "^CHAINS FAIL: chain 10 should hold hclk flops only" $(CHECK_DIR)/chains_bad/run.log

# SCAN SHIFT
check-scan:
	SIM_CHECK_GATE='$(SIM_CHECK_GATE)' checks/scan/shift.sh "$(CHECK_NETLIST)" $(abspath $(CHECK_DIR)/scan)

# The check must fail when chains 0 and 1 swap their scan inputs.
check-scan-bad:
	rm -rf $(CHECK_DIR)/scan_bad && mkdir -p $(CHECK_DIR)/scan_bad
	tclsh tests/cases/scan_chains_0_1_crossed.tcl "$(CHECK_NETLIST)" $(CHECK_DIR)/scan_bad/netlist.v
	! SIM_CHECK_GATE='$(SIM_CHECK_GATE)' checks/scan/shift.sh $(CHECK_DIR)/scan_bad/netlist.v \
	  $(abspath $(CHECK_DIR)/scan_bad/run) > $(CHECK_DIR)/scan_bad/run.log 2>&1
	grep -E "^SCAN FAIL: chain [01] edge" $(CHECK_DIR)/scan_bad/run.log

# RESET X-PROPAGATION
check-xprop:
	SIM_CHECK='$(SIM_CHECK)' checks/xprop/run.sh $(abspath $(CHECK_RTL)) $(abspath $(CHECK_DIR)/xprop)

# The check must fail on release logic whose entry count has lost its reset.
check-xprop-bad:
	rm -rf $(CHECK_DIR)/xprop_bad && mkdir -p $(CHECK_DIR)/xprop_bad
	cp -r $(CHECK_RTL) $(CHECK_DIR)/xprop_bad/rtl
	patch -s -d $(CHECK_DIR)/xprop_bad -p1 < tests/cases/xprop_release_count_without_reset.patch
	! SIM_CHECK='$(SIM_CHECK)' checks/xprop/run.sh $(abspath $(CHECK_DIR)/xprop_bad/rtl) \
	  $(abspath $(CHECK_DIR)/xprop_bad/run) > $(CHECK_DIR)/xprop_bad/run.log 2>&1
	grep -m3 "^XPROP FAIL: rsm_valid unknown" $(CHECK_DIR)/xprop_bad/run.log

# OCC PULSES AT THE FLOPS
.PHONY: check-occ-gate check-occ-gate-bad

check-occ-gate:
	SIM_CHECK_GATE='$(SIM_CHECK_GATE)' checks/occ/gate.sh "$(CHECK_NETLIST)" $(abspath $(CHECK_DIR)/occ_gate)

# The check must fail on the core_clk controller's clock gate with its test enable on scan_en.
check-occ-gate-bad:
	rm -rf $(CHECK_DIR)/occ_gate_bad && mkdir -p $(CHECK_DIR)/occ_gate_bad
	tclsh tests/cases/occ_netlist_se_on_scan_en.tcl "$(CHECK_NETLIST)" $(CHECK_DIR)/occ_gate_bad/netlist.v
	! SIM_CHECK_GATE='$(SIM_CHECK_GATE)' checks/occ/gate.sh $(CHECK_DIR)/occ_gate_bad/netlist.v \
	  $(abspath $(CHECK_DIR)/occ_gate_bad/run) > $(CHECK_DIR)/occ_gate_bad/run.log 2>&1
	grep -m3 -E "^OCC-GATE FAIL: core \S+/CLK: functional-rate pulse of [0-9]+ ps during shift" \
	  $(CHECK_DIR)/occ_gate_bad/run.log
