# SYNTHESIS
SYNTH_TOOL    := gatesyn
SYNTH_SCRIPT  := tools/synth.tcl
SYNTH_RUN      = $(SYNTH_TOOL) $(SYNTH_SCRIPT)

# PLACE AND ROUTE
PNR_EXE       := /usr/local/bin/laypnr
PNR_RUN        = $(PNR_EXE) -exit -no_init -threads $(FLOW_THREADS)
# The tree builder spends skew on setup slack unless it is bounded, and the bound is an option of its own,
# so the whole argument list of the tree step is given here.
PNR_CTS_ARGS   = -sink_clustering_enable -repair_clock_nets -buf_list {$(FLOW_CTS_CELLS)} -max_skew 60

# The ECO's route stage opens and closes the router's own edit session.
PNR_ECO_ROUTE_HOOK := tools/eco_route.tcl

# The router's own mending step runs on whatever markers detailed routing leaves.
PNR_ROUTE_HOOKS = tools/route_finish.tcl
ORFS_TOOL_VARS  = OPENROAD_EXE=$(PNR_EXE) CTS_ARGS='$(PNR_CTS_ARGS)' \
	POST_DETAIL_ROUTE_TCL=$(FLOW_ROOT)/tools/route_finish.tcl

# EQUIVALENCE
EQUIV_TOOL    := eqcheck
EQUIV_RUN      = $(EQUIV_TOOL) --config
EQUIV_REF_RUN  = $(SYNTH_TOOL) ref

# The checker refuses inputs in its working folder and paths through links, so each run copies its inputs
# one folder below a real directory. Scan outputs come off both sides and scan_en is held low.
define equivalence_check
	rm -rf $(2) && mkdir -p $(2)/in
	$(EQUIV_REF_RUN) --top belel_urx -G CHANNELS=$(CHANNELS) $(if $(CLOCK_GATING),-D URX_CLOCK_GATING) $(foreach lib,$(FLOW_SLOW_LIBS),--lib $(lib)) \
	  --remove-port scan_out --findings $(2)/in/reference.found -o $(2)/in/reference.v $(FLOW_RTL) \
	  > $(2)/reference.log 2>&1 || (tail -20 $(2)/reference.log; false)
	perl -0pe 's/,\s*scan_out(\s*[,)])/$$1/; s/output\s*\[11:0\]\s*scan_out;/wire [11:0] scan_out;/' $(1) > $(2)/in/netlist.v
	cp -r $(SYNTH_DIR)/stages $(2)/in/stages
	golden_x=$$(grep -qE '^(x|undriven|full_case|parallel_case)\b' $(2)/in/reference.found && echo dont_care || echo free); \
	{ echo "input_paths:"; \
	  echo "  - ['in/reference.v', 'in/reference.v.boxes']"; \
	  echo "  - ['in/netlist.v', 'in/reference.v.boxes']"; \
	  echo "verilog_design1_top: 'belel_urx'"; \
	  echo "verilog_design2_top: 'belel_urx'"; \
	  echo "liberty_files: [$(subst $(space),$(comma)$(space),$(foreach lib,$(FLOW_SLOW_LIBS),'$(lib)'))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: $$golden_x"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['core_clk', 'mac_clk', 'hclk', 'ts_clk', 'scan_clk']"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(FLOW_THREADS)"; \
	  echo "budget_wall_s: 2400"; \
	  echo "report_json: 'eqcheck.json'"; } > $(2)/job.yaml
	cd $$(realpath $(2)) && $(EQUIV_RUN) job.yaml > eqcheck.log 2>&1; status=$$?; tail -6 eqcheck.log; exit $$status
endef
empty :=
space := $(empty) $(empty)
comma := ,

# EQUIVALENCE TARGETS
EQUIV_PLACE_TARGET := equiv-place

.PHONY: equiv-synth equiv-place

equiv-synth: netlist
	$(call equivalence_check,$(FLOW_NETLIST),$(FLOW_DIR)/eq_synth)

equiv-place:
	$(call equivalence_check,$(FLOW_DIR)/3_3_place_gp.v,$(FLOW_DIR)/eq_place)
