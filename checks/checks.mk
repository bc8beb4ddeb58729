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
.PHONY: check-chains-gating-bad check-scan-gating-bad check-xprop-gating-bad check-occ-gate-gating-bad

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

# The check must fail on the core_clk controller's clock gate with its test enable on scan_en. The clock-gated
# RTL names that cell u_clock_gate/g_cell.u_gate.
check-occ-gate-bad:
	rm -rf $(CHECK_DIR)/occ_gate_bad && mkdir -p $(CHECK_DIR)/occ_gate_bad
ifdef CLOCK_GATING
	tclsh tests/cases/gate_se_on_net.tcl "$(CHECK_NETLIST)" $(CHECK_DIR)/occ_gate_bad/netlist.v u_core_occ/u_clock_gate/ \
	  scan_en
else
	tclsh tests/cases/occ_netlist_se_on_scan_en.tcl "$(CHECK_NETLIST)" $(CHECK_DIR)/occ_gate_bad/netlist.v
endif
	! SIM_CHECK_GATE='$(SIM_CHECK_GATE)' checks/occ/gate.sh $(CHECK_DIR)/occ_gate_bad/netlist.v \
	  $(abspath $(CHECK_DIR)/occ_gate_bad/run) > $(CHECK_DIR)/occ_gate_bad/run.log 2>&1
	grep -m3 -E "^OCC-GATE FAIL: core \S+/CLK: functional-rate pulse of [0-9]+ ps during shift" \
	  $(CHECK_DIR)/occ_gate_bad/run.log

# CLOCK GATE BAD INPUTS
# Only a level with URX_CLOCK_GATING has functional clock gates to break.
ifdef CLOCK_GATING

# The check must fail on a core register gate clocked from the mac_clk controller.
check-chains-gating-bad:
	rm -rf $(CHECK_DIR)/chains_gating_bad && mkdir -p $(CHECK_DIR)/chains_gating_bad
	tclsh tests/cases/chains_gate_on_mac_clock.tcl "$(CHECK_NETLIST)" $(CHECK_DIR)/chains_gating_bad/netlist.v \
	  u_release/clockgate
	! checks/scan/chains.sh $(CHECK_DIR)/chains_gating_bad/netlist.v $(CHECK_DIR)/chains_gating_bad/run \
	  > $(CHECK_DIR)/chains_gating_bad/run.log 2>&1
	grep -E "^CHAINS FAIL: chain [0-7] should hold core flops only and holds core [0-9]+ mac [0-9]+" \
	  $(CHECK_DIR)/chains_gating_bad/run.log

# The check must fail on a register gate whose SE stayed low, both at the gate and on the chains behind it.
check-scan-gating-bad:
	rm -rf $(CHECK_DIR)/scan_gating_bad && mkdir -p $(CHECK_DIR)/scan_gating_bad
	tclsh tests/cases/gate_se_on_net.tcl "$(CHECK_NETLIST)" $(CHECK_DIR)/scan_gating_bad/netlist.v u_release/clockgate \
	  "1'b0"
	! SIM_CHECK_GATE='$(SIM_CHECK_GATE)' checks/scan/shift.sh $(CHECK_DIR)/scan_gating_bad/netlist.v \
	  $(abspath $(CHECK_DIR)/scan_gating_bad/run) > $(CHECK_DIR)/scan_gating_bad/run.log 2>&1
	grep -m1 -E '^SCAN FAIL: clock gate u_release/clockgate\S* gives 0 with scan_clk 1' $(CHECK_DIR)/scan_gating_bad/run.log
	grep -m2 -E '^SCAN FAIL: chain [0-9]+ edge' $(CHECK_DIR)/scan_gating_bad/run.log

# The check must fail on grant logic whose fetch count has lost its reset, which leaves the grant banks' macro
# gate enables unknown while every control output stays known.
check-xprop-gating-bad:
	rm -rf $(CHECK_DIR)/xprop_gating_bad && mkdir -p $(CHECK_DIR)/xprop_gating_bad
	cp -r $(CHECK_RTL) $(CHECK_DIR)/xprop_gating_bad/rtl
	patch -s -d $(CHECK_DIR)/xprop_gating_bad -p1 < tests/cases/xprop_grant_fetch_count_without_reset.patch
	! SIM_CHECK='$(SIM_CHECK)' checks/xprop/run.sh $(abspath $(CHECK_DIR)/xprop_gating_bad/rtl) \
	  $(abspath $(CHECK_DIR)/xprop_gating_bad/run) > $(CHECK_DIR)/xprop_gating_bad/run.log 2>&1
	grep -m3 -E "^XPROP FAIL: enable of xprop_tb\.dut\.u_grant_store\.bank\[[0-9]\]\.u_ram\.u_clock_gate unknown" \
	  $(CHECK_DIR)/xprop_gating_bad/run.log

# The check must fail on a session context macro gate whose SE stayed low, so its SRAM misses the shift clock.
check-occ-gate-gating-bad:
	rm -rf $(CHECK_DIR)/occ_gate_gating_bad && mkdir -p $(CHECK_DIR)/occ_gate_gating_bad
	tclsh tests/cases/gate_se_on_net.tcl "$(CHECK_NETLIST)" $(CHECK_DIR)/occ_gate_gating_bad/netlist.v \
	  "u_session/g_context[0].u_ctx/u_clock_gate/" "1'b0"
	! SIM_CHECK_GATE='$(SIM_CHECK_GATE)' checks/occ/gate.sh $(CHECK_DIR)/occ_gate_gating_bad/netlist.v \
	  $(abspath $(CHECK_DIR)/occ_gate_gating_bad/run) > $(CHECK_DIR)/occ_gate_gating_bad/run.log 2>&1
	grep -m3 -E "^OCC-GATE FAIL: core u_session/g_context\[0\]\.u_ctx/u_macro/clk: 0 rising edges in shift" \
	  $(CHECK_DIR)/occ_gate_gating_bad/run.log

else

check-chains-gating-bad check-scan-gating-bad check-xprop-gating-bad check-occ-gate-gating-bad:
	@echo "$@ FAIL: $(LEVEL) has no functional clock gates (URX_CLOCK_GATING)"; false

endif
