# FLOW SETTINGS
FLOW_ROOT    := $(abspath .)
FLOW_DIR     ?= $(abspath $(BUILD)/flow)
FLOW_THREADS := 8
FLOW_RTL     ?= $(sort $(wildcard $(FLOW_ROOT)/rtl/*.v))
FLOW_SDC     ?= $(FLOW_ROOT)/constraints/func.sdc
CHANNELS     ?= 48

# Clock tree cells, SLVT to keep the insertion delay of the core tree (about 12,000 sinks) under its limit.
FLOW_CTS_CELLS := BUFx12_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx4_ASAP7_75t_SL

SYNTH_DIR    := $(FLOW_DIR)/syn
FLOW_NETLIST := $(SYNTH_DIR)/belel_urx.v
ORFS_DIR     := $(FLOW_DIR)/orfs
ORFS_RESULTS := $(ORFS_DIR)/results/asap7/belel_urx/base
ORFS_LOGS    := $(ORFS_DIR)/logs/asap7/belel_urx/base

LIB_DIR      := $(FLOW_HOME)/platforms/asap7/lib/NLDM
MACRO_LIBS   := $(foreach m,fakeram_256x64 fakeram_256x128 fakeregfile_128x64,$(LIB_DIR)/$(m).lib)
FLOW_SLOW_LIBS := $(foreach vt,LVT SLVT,$(foreach g,AO_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz \
	OA_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib SIMPLE_$(vt)_SS_nldm_211120.lib.gz,$(LIB_DIR)/asap7sc7p5t_$(g))) $(MACRO_LIBS)
FLOW_FAST_LIBS := $(foreach vt,LVT SLVT,$(foreach g,AO_$(vt)_FF_nldm_211120.lib.gz INVBUF_$(vt)_FF_nldm_220122.lib.gz \
	OA_$(vt)_FF_nldm_211120.lib.gz SEQ_$(vt)_FF_nldm_220123.lib SIMPLE_$(vt)_FF_nldm_211120.lib.gz,$(LIB_DIR)/asap7sc7p5t_$(g))) $(MACRO_LIBS)

# The clock-gated level reads its own settings, which add to the common ones, and synthesis infers gates of one
# cell, sized for a leaf cluster of the tree.
FLOW_CONFIG     := $(if $(CLOCK_GATING),flow/config_cg.mk,flow/config.mk)
FLOW_CONFIG_ALL := flow/config.mk $(if $(CLOCK_GATING),flow/config_cg.mk flow/gates_floorplan.tcl)
FLOW_CLOCK_GATE := ICGx8DC_ASAP7_75t_SL
SYNTH_GATING    := $(if $(CLOCK_GATING),SYNTH_CLOCK_GATING=1 SYNTH_CLOCK_GATE=$(FLOW_CLOCK_GATE) SYNTH_DEFINES=URX_CLOCK_GATING)

# The platform resets DONT_USE_CELLS, so the list goes on the command line. DFFHQx4 has no scan twin.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS = cd $(ORFS_DIR) && $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(FLOW_ROOT)/$(FLOW_CONFIG) WORK_HOME=$(ORFS_DIR) FLOW_ROOT=$(FLOW_ROOT) \
	FLOW_NETLIST=$(FLOW_NETLIST) FLOW_SDC=$(FLOW_SDC) FLOW_CHANNELS=$(CHANNELS) \
	CTS_BUF_LIST='$(FLOW_CTS_CELLS)' $(ORFS_TOOL_VARS) DONT_USE_CELLS='$(FLOW_DONT_USE)' \
	-o $(ORFS_RESULTS)/1_2_yosys.v -o $(ORFS_RESULTS)/1_2_yosys.sdc

export FLOW_ROOT FLOW_DIR ORFS_RESULTS FLOW_SLOW_LIBS FLOW_FAST_LIBS

.PHONY: netlist synth floorplan place cts grt route final gds flow-ci flow-report check-floorplan flow-picture \
	check-clocks check-clocks-bad check-shift-clocks check-shift-clocks-bad check-vt check-vt-bad handoff check-handoff check-handoff-bad signoff

# SYNTHESIS
$(FLOW_NETLIST): $(FLOW_RTL) $(FLOW_SDC) tools/synth.tcl $(if $(CLOCK_GATING),flow/flow.mk)
	mkdir -p $(SYNTH_DIR)
	env PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 SYNTH_OUT=$(SYNTH_DIR) SYNTH_THREADS=$(FLOW_THREADS) \
	  SYNTH_MACROS="fakeram_256x64 fakeram_256x128 fakeregfile_128x64" SYNTH_TOP=belel_urx \
	  SYNTH_CHANNELS=$(CHANNELS) SYNTH_RTL="$(FLOW_RTL)" SYNTH_SDC=$(FLOW_SDC) SYNTH_EFFORT=high $(SYNTH_GATING) \
	  $(SYNTH_RUN) > $(SYNTH_DIR)/synth.log 2>&1 || (tail -40 $(SYNTH_DIR)/synth.log; false)
	grep -E '^(cells|registers|area|worst|total)' $(SYNTH_DIR)/results.txt

netlist: $(FLOW_NETLIST)

$(ORFS_RESULTS)/1_synth.odb: $(FLOW_NETLIST)
	mkdir -p $(ORFS_RESULTS)
	cp $(FLOW_NETLIST) $(ORFS_RESULTS)/1_2_yosys.v
	cp $(FLOW_SDC) $(ORFS_RESULTS)/1_2_yosys.sdc
	rm -f $(ORFS_RESULTS)/1_synth.odb $(ORFS_RESULTS)/1_synth.sdc
	$(ORFS) $(ORFS_RESULTS)/1_synth.odb

synth: $(ORFS_RESULTS)/1_synth.odb

# FLOORPLAN AND PLACEMENT
# The stock flow does not know the hooks and settings, so a stage that they change is cleared first.
$(ORFS_RESULTS)/2_floorplan.odb: $(ORFS_RESULTS)/1_synth.odb $(FLOW_CONFIG_ALL) flow/floorplan.tcl flow/pins.tcl \
		flow/pdn.tcl flow/scan_swap.tcl flow/scan_domains.tcl
	rm -f $(ORFS_RESULTS)/2_*
	$(ORFS) $(ORFS_RESULTS)/2_floorplan.odb

$(ORFS_RESULTS)/3_3_place_gp.odb: $(ORFS_RESULTS)/2_floorplan.odb $(FLOW_CONFIG_ALL) flow/scan_stitch.tcl
	rm -f $(ORFS_RESULTS)/3_*
	$(ORFS) $(ORFS_RESULTS)/3_3_place_gp.odb

$(ORFS_RESULTS)/3_place.odb: $(ORFS_RESULTS)/3_3_place_gp.odb $(FLOW_CONFIG_ALL)
	rm -f $(ORFS_RESULTS)/3_4_* $(ORFS_RESULTS)/3_5_* $(ORFS_RESULTS)/3_place.*
	$(ORFS) $(ORFS_RESULTS)/3_place.odb

# CLOCK TREE AND ROUTING
# The tree stage also repairs hold in the test modes, whose constraints lie beside the functional ones.
FLOW_TEST_SDC := $(addprefix $(dir $(FLOW_SDC)),shift.sdc capture.sdc)

$(ORFS_RESULTS)/4_cts.odb: $(ORFS_RESULTS)/3_place.odb flow/cts_pre.tcl flow/cts_post.tcl flow/set_rc.tcl flow/shift_clocks.tcl \
		$(FLOW_TEST_SDC)
	rm -f $(ORFS_RESULTS)/4_* $(ORFS_LOGS)/4_*
	$(ORFS) $(ORFS_RESULTS)/4_cts.odb

$(ORFS_RESULTS)/5_1_grt.odb: $(ORFS_RESULTS)/4_cts.odb flow/grt_post.tcl
	rm -f $(ORFS_RESULTS)/5_* $(ORFS_LOGS)/5_*
	$(ORFS) $(ORFS_RESULTS)/5_1_grt.odb

$(ORFS_RESULTS)/5_route.odb: $(ORFS_RESULTS)/5_1_grt.odb $(PNR_ROUTE_HOOKS)
	rm -f $(ORFS_RESULTS)/5_2_* $(ORFS_RESULTS)/5_3_* $(ORFS_RESULTS)/5_route.* $(ORFS_LOGS)/5_2_* $(ORFS_LOGS)/5_3_*
	$(ORFS) $(ORFS_RESULTS)/5_route.odb

# FINISH
$(ORFS_RESULTS)/6_final.def: $(ORFS_RESULTS)/5_route.odb flow/set_rc.tcl
	rm -f $(ORFS_RESULTS)/6_* $(ORFS_LOGS)/6_*
	$(ORFS) $(ORFS_LOGS)/6_report.log

$(ORFS_RESULTS)/6_final.gds: $(ORFS_RESULTS)/6_final.def
	$(ORFS) $(ORFS_RESULTS)/6_final.gds

floorplan: $(ORFS_RESULTS)/2_floorplan.odb

cts: $(ORFS_RESULTS)/4_cts.odb

grt: $(ORFS_RESULTS)/5_1_grt.odb

route: $(ORFS_RESULTS)/5_route.odb

final: $(ORFS_RESULTS)/6_final.def

gds: $(ORFS_RESULTS)/6_final.gds

place: $(ORFS_RESULTS)/3_place.odb flow-report

# REPORTS AND CHECKS
# The placed database goes out as DEF and Verilog too, for the sign-off command and the equivalence check.
flow-report: $(ORFS_RESULTS)/3_place.odb
	env FLOW_STAGE=3_place $(PNR_RUN) flow/report.tcl > $(FLOW_DIR)/report_3_place.log 2>&1 \
	  || (tail -40 $(FLOW_DIR)/report_3_place.log; false)
	grep -E '^(report|check):' $(FLOW_DIR)/report_3_place.log

# Stage reports after the tree: timing at both corners, area, and the DEF and netlist of the stage.
$(FLOW_DIR)/report_%.log: $(ORFS_RESULTS)/%.odb flow/report.tcl
	env FLOW_STAGE=$* $(PNR_RUN) flow/report.tcl > $@.partial 2>&1 || (tail -40 $@.partial; false)
	mv $@.partial $@
	grep -E '^(report|check):' $@ | grep -v 'grant wire'

# The picture comes from OpenROAD itself, which draws from the DEF.
flow-picture: flow-report
	env FLOW_STAGE=3_place QT_QPA_PLATFORM=offscreen openroad -exit -no_init flow/picture.tcl > $(FLOW_DIR)/picture.log 2>&1 \
	  || (tail -20 $(FLOW_DIR)/picture.log; false)

check-floorplan: $(ORFS_RESULTS)/3_3_place_gp.odb
	env FLOW_STAGE=3_3_place_gp FLOW_CONFIG=$(FLOW_ROOT)/flow/config.mk $(PNR_RUN) scripts/check_floorplan.tcl \
	  > $(FLOW_DIR)/check_floorplan.log 2>&1; status=$$?; grep -E '^(pass|fail|note)' $(FLOW_DIR)/check_floorplan.log; exit $$status

# A constraint that matches nothing shows only as a warning while the SDC is read, so the log is searched.
flow-ci: $(ORFS_RESULTS)/3_3_place_gp.odb check-floorplan
	env FLOW_STAGE=3_3_place_gp FLOW_SDC=$(FLOW_SDC) $(PNR_RUN) flow/ci_checks.tcl > $(FLOW_DIR)/ci_checks.log 2>&1; \
	  status=$$?; grep -E '^ci:' $(FLOW_DIR)/ci_checks.log; \
	  sed -n '/^ci: reading/,/^ci: read the constraints/p' $(FLOW_DIR)/ci_checks.log \
	    | grep -E 'not found|does nothing' > $(FLOW_DIR)/unmatched.txt; \
	  if [ -s $(FLOW_DIR)/unmatched.txt ]; then \
	    echo "ci: fail, $$(wc -l < $(FLOW_DIR)/unmatched.txt) constraints match nothing"; cat $(FLOW_DIR)/unmatched.txt; status=1; \
	  else echo "ci: pass, every constraint matches"; fi; exit $$status
	env FLOW_STAGE=3_3_place_gp $(PNR_RUN) flow/report.tcl > $(FLOW_DIR)/report_3_3_place_gp.log 2>&1 \
	  || (tail -40 $(FLOW_DIR)/report_3_3_place_gp.log; false)
	grep -E '^report: [a-z_]+ setup' $(FLOW_DIR)/report_3_3_place_gp.log
	$(MAKE) --no-print-directory $(EQUIV_PLACE_TARGET)

# CLOCK CHECKS
# Insertion delay and skew of every tree on the final layout, in each mode at both corners.
CLOCK_INPUTS = CLOCK_DB=$(ORFS_RESULTS)/6_final.odb CLOCK_SPEF=$(ORFS_RESULTS)/6_final.spef

check-clocks: $(ORFS_RESULTS)/6_final.def
	status=0; for mode in func shift capture; do for corner in slow fast; do \
	  log=$(FLOW_DIR)/clocks_$${mode}_$${corner}.log; \
	  env CLOCK_MODE=$$mode CLOCK_CORNER=$$corner $(CLOCK_INPUTS) $(PNR_RUN) scripts/check_clocks.tcl > $$log 2>&1 \
	    || status=1; grep -E '^clocks: [a-z]' $$log; \
	done; done; exit $$status

# The same figures of a saved stage on estimated wires, to judge a tree before routing.
clocks-%: $(ORFS_RESULTS)/%.odb
	status=0; for corner in slow fast; do \
	  log=$(FLOW_DIR)/clocks_$*_$$corner.log; \
	  env CLOCK_MODE=func CLOCK_CORNER=$$corner CLOCK_DB=$< $(PNR_RUN) scripts/check_clocks.tcl > $$log 2>&1 || status=1; \
	  grep -E '^clocks: [a-z]' $$log; \
	done; exit $$status

# The check must fail once one sink of the core tree hangs on the raw port net.
check-clocks-bad: $(ORFS_RESULTS)/6_final.def
	! env CHECK_CLOCKS_BAD=1 CLOCK_MODE=func CLOCK_CORNER=slow $(CLOCK_INPUTS) $(PNR_RUN) scripts/check_clocks.tcl \
	  > $(FLOW_DIR)/clocks_bad.log 2>&1
	grep -E '^clocks: (fail|.*moved)' $(FLOW_DIR)/clocks_bad.log

# SHIFT CLOCKS
# Every register and SRAM must be clocked under the shift constraints, read here by the open timer on the final
# DEF. The bad input holds the scan_en port at 1 too, under which the timer passes no edge through a gate.
SHIFT_CLOCKS_RUN = env SHIFT_DEF=$(ORFS_RESULTS)/6_final.def openroad -exit -no_init -threads $(FLOW_THREADS) flow/check_shift_clocks.tcl

check-shift-clocks: $(ORFS_RESULTS)/6_final.def
	$(SHIFT_CLOCKS_RUN) > $(FLOW_DIR)/shift_clocks.log 2>&1; status=$$?; grep '^shift-clocks: [0-9pf]' $(FLOW_DIR)/shift_clocks.log; exit $$status

check-shift-clocks-bad: $(ORFS_RESULTS)/6_final.def
	! env SHIFT_PLAIN=1 $(SHIFT_CLOCKS_RUN) > $(FLOW_DIR)/shift_clocks_bad.log 2>&1
	grep -E '^shift-clocks: [1-9][0-9]* register and SRAM clock pins unclocked' $(FLOW_DIR)/shift_clocks_bad.log

# SLVT share of the final layout, against the 28% of the specification.
check-vt: $(ORFS_RESULTS)/6_final.def
	env VT_DB=$(ORFS_RESULTS)/6_final.odb $(PNR_RUN) scripts/check_vt.tcl > $(FLOW_DIR)/vt.log 2>&1; \
	  status=$$?; grep -E '^vt: ' $(FLOW_DIR)/vt.log; exit $$status

# The check must fail once every buffer and inverter is counted as SLVT.
check-vt-bad: $(ORFS_RESULTS)/6_final.def
	! env CHECK_VT_BAD=1 VT_DB=$(ORFS_RESULTS)/6_final.odb $(PNR_RUN) scripts/check_vt.tcl > $(FLOW_DIR)/vt_bad.log 2>&1
	grep -E '^vt: fail' $(FLOW_DIR)/vt_bad.log

# HAND-OFF VIEWS
# GDS, abstract, netlist and parasitics of the final layout, the three mode constraints with every port budget
# written out, a timing model for each mode and corner, and the power table.
HANDOFF_DIR      := $(abspath $(BUILD)/handoff)
HANDOFF_WORK     := $(HANDOFF_DIR)/work
HANDOFF_MODES    := func shift capture
HANDOFF_RC_RULES := $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
HANDOFF_RUN       = env HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_RC_RULES=$(HANDOFF_RC_RULES) \
	$(PNR_RUN) flow/handoff.tcl
# The sign-off report of the same layout gives the measured power and the slacks that the views must reproduce.
SIGNOFF_REPORT   ?= $(SIGNOFF_OUT)/report.json
# The clock-gated level keeps the limits of the 64-channel specification.
LEVEL_LIMITS     ?= signoff/$(LEVEL).limits.toml

handoff: $(ORFS_RESULTS)/6_final.gds
	rm -rf $(HANDOFF_DIR) && mkdir -p $(HANDOFF_WORK)
	cp $(ORFS_RESULTS)/6_final.gds $(HANDOFF_DIR)/belel_urx.gds
	cp $(ORFS_RESULTS)/6_final.v $(HANDOFF_DIR)/belel_urx.v
	env HANDOFF_STEP=layout $(HANDOFF_RUN) > $(HANDOFF_WORK)/layout.log 2>&1 || (tail -20 $(HANDOFF_WORK)/layout.log; false)
	cp $(HANDOFF_DIR)/belel_urx_rcmax.spef $(HANDOFF_DIR)/belel_urx_rcmin.spef
	for mode in $(HANDOFF_MODES); do \
	  log=$(HANDOFF_WORK)/sdc_$$mode.log; \
	  env HANDOFF_STEP=sdc HANDOFF_MODE=$$mode $(HANDOFF_RUN) > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
	done
	for mode in $(HANDOFF_MODES); do \
	  sdc=$(HANDOFF_WORK)/belel_urx_$${mode}_model.sdc; \
	  grep -v '^set_driving_cell' $(HANDOFF_DIR)/belel_urx_$$mode.sdc > $$sdc; \
	  if grep -q set_driving_cell $$sdc; then echo "handoff: driving cells left in $$sdc"; exit 1; fi; \
	  for corner in slow fast; do \
	    log=$(HANDOFF_WORK)/model_$${mode}_$$corner.log; \
	    env HANDOFF_STEP=model HANDOFF_MODE=$$mode HANDOFF_CORNER=$$corner HANDOFF_MODEL_SDC=$$sdc $(HANDOFF_RUN) \
	      > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
	  done; \
	done
	tclsh flow/handoff_power.tcl $(SIGNOFF_REPORT) $(LEVEL_LIMITS) $(HANDOFF_DIR)/belel_urx.v \
	  > $(HANDOFF_WORK)/power.csv
	mv $(HANDOFF_WORK)/power.csv $(HANDOFF_DIR)/belel_urx_power.csv
	ls -l $(HANDOFF_DIR)

# The views are read back in a fresh timing session for each mode and corner, and their worst slacks must agree
# with the sign-off report of the same layout.
HANDOFF_CHECK := $(abspath $(BUILD)/checks/handoff)

check-handoff:
	HANDOFF_THREADS=$(FLOW_THREADS) SIGNOFF_REPORT=$(SIGNOFF_REPORT) \
	  checks/handoff/run.sh "$(HANDOFF_MODES)" $(HANDOFF_DIR) $(HANDOFF_DIR) $(HANDOFF_CHECK)

# The check must fail on functional constraints that have lost the output budget of map_ready.
check-handoff-bad:
	rm -rf $(HANDOFF_CHECK)_bad && mkdir -p $(HANDOFF_CHECK)_bad/sdc
	tclsh tests/cases/handoff_map_ready_budget_dropped.tcl $(HANDOFF_DIR)/belel_urx_func.sdc \
	  $(HANDOFF_CHECK)_bad/sdc/belel_urx_func.sdc
	! HANDOFF_THREADS=$(FLOW_THREADS) SIGNOFF_REPORT=$(SIGNOFF_REPORT) \
	  checks/handoff/run.sh func $(HANDOFF_DIR) $(HANDOFF_CHECK)_bad/sdc $(HANDOFF_CHECK)_bad/run \
	  > $(HANDOFF_CHECK)_bad/run.log 2>&1
	grep -E '^handoff: fail, func (slow|fast): no budget on map_ready$$' $(HANDOFF_CHECK)_bad/run.log

# SIGN-OFF
# Every stage is built again from the sources, then the sign-off command and the project's own checks run.
# The final report and the hand-off views are built ahead of the own checks, because the scan checks take the
# last netlist that the flow wrote and the hand-off check reads the views.
SIGNOFF_OUT   := $(BUILD)/signoff/full
# A run of record adds SIGNOFF_ARGS=--record, which writes its figures to runs/signoff.csv.
SIGNOFF_ARGS  ?=
SIGNOFF_OWN   := check-floorplan check-clocks check-clocks-bad check-shift-clocks check-vt check-vt-bad bench-sim-gate check-chains check-chains-bad check-scan \
	check-scan-bad check-xprop check-xprop-bad check-occ check-occ-bad check-occ-gate check-occ-gate-bad check-handoff \
	check-handoff-bad
# The clock-gated level adds the bad input of the shift clock check, the bad inputs of the gates for the scan, OCC and
# X-propagation checks, and the report of its gated registers.
SIGNOFF_OWN   += $(if $(CLOCK_GATING),check-shift-clocks-bad check-chains-gating-bad check-scan-gating-bad \
	check-occ-gate-gating-bad check-xprop-gating-bad gating-report)

# The frozen table of a level compares its ports, pins and outline with a reference that holds only those of the
# released routed DEF that the chip took (release 1.0 at 48 channels, release 1.2 for the gated level), written by
# scripts/frozen_reference.py. FROZEN_FROM names that DEF, built at commit a19f037, and its checksum must match.
.PHONY: frozen-reference
frozen-reference:
	test -n "$(FROZEN_FROM)" || (echo "frozen-reference: FROZEN_FROM names no DEF"; false)
	cd $(dir $(FROZEN_FROM)) && md5sum -c $(FLOW_ROOT)/signoff/$(LEVEL).start.md5
	python3 scripts/frozen_reference.py $(FROZEN_FROM) signoff/$(LEVEL).frozen.def

signoff:
	rm -rf $(FLOW_DIR) $(SIGNOFF_OUT)
	$(MAKE) --no-print-directory netlist
	$(MAKE) --no-print-directory gds
	$(MAKE) --no-print-directory signoff-checks

# The same on a layout already built, so that two levels can be laid out side by side and judged one at a time.
.PHONY: signoff-checks
signoff-checks:
	rm -rf $(SIGNOFF_OUT)
	status=0; signoff run $(CONFIG) -j $(FLOW_THREADS) --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS) || status=1; \
	  $(MAKE) --no-print-directory $(FLOW_DIR)/report_6_final.log || status=1; \
	  $(MAKE) --no-print-directory handoff || status=1; \
	  $(MAKE) --no-print-directory -k $(SIGNOFF_OWN) || status=1; exit $$status

# The small picture for the README, from the routed design.
DOC_PICTURE := $(FLOW_ROOT)/doc/$(if $(CLOCK_GATING),layout_c64_cg,$(if $(filter 64,$(CHANNELS)),layout_c64,layout)).png

doc-picture: $(FLOW_DIR)/report_6_final.log
	env FLOW_STAGE=6_final PICTURE=$(DOC_PICTURE) QT_QPA_PLATFORM=offscreen openroad -exit -no_init \
	  flow/picture.tcl > $(FLOW_DIR)/doc_picture.log 2>&1 || (tail -20 $(FLOW_DIR)/doc_picture.log; false)
