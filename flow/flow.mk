# FLOW SETTINGS
FLOW_ROOT    := $(abspath .)
FLOW_DIR     ?= $(abspath $(BUILD)/flow)
FLOW_THREADS := 8
FLOW_RTL     ?= $(sort $(wildcard $(FLOW_ROOT)/rtl/*.v))
FLOW_SDC     ?= $(FLOW_ROOT)/constraints/func.sdc
CHANNELS     ?= 64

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

# The platform resets DONT_USE_CELLS, so the list goes on the command line. DFFHQx4 has no scan twin.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS = cd $(ORFS_DIR) && $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(FLOW_ROOT)/flow/config.mk WORK_HOME=$(ORFS_DIR) FLOW_ROOT=$(FLOW_ROOT) \
	FLOW_NETLIST=$(FLOW_NETLIST) FLOW_SDC=$(FLOW_SDC) $(ORFS_TOOL_VARS) DONT_USE_CELLS='$(FLOW_DONT_USE)' \
	-o $(ORFS_RESULTS)/1_2_yosys.v -o $(ORFS_RESULTS)/1_2_yosys.sdc

export FLOW_ROOT FLOW_DIR ORFS_RESULTS FLOW_SLOW_LIBS FLOW_FAST_LIBS

.PHONY: netlist synth floorplan place flow-ci flow-report check-floorplan flow-picture

# SYNTHESIS
$(FLOW_NETLIST): $(FLOW_RTL) $(FLOW_SDC) tools/synth.tcl
	mkdir -p $(SYNTH_DIR)
	env PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 SYNTH_OUT=$(SYNTH_DIR) SYNTH_THREADS=$(FLOW_THREADS) \
	  SYNTH_MACROS="fakeram_256x64 fakeram_256x128 fakeregfile_128x64" SYNTH_TOP=belel_urx \
	  SYNTH_CHANNELS=$(CHANNELS) SYNTH_RTL="$(FLOW_RTL)" SYNTH_SDC=$(FLOW_SDC) SYNTH_EFFORT=high \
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
$(ORFS_RESULTS)/2_floorplan.odb: $(ORFS_RESULTS)/1_synth.odb flow/config.mk flow/floorplan.tcl flow/pins.tcl \
		flow/pdn.tcl flow/scan_swap.tcl flow/scan_domains.tcl
	rm -f $(ORFS_RESULTS)/2_*
	$(ORFS) $(ORFS_RESULTS)/2_floorplan.odb

$(ORFS_RESULTS)/3_3_place_gp.odb: $(ORFS_RESULTS)/2_floorplan.odb flow/config.mk flow/scan_stitch.tcl
	rm -f $(ORFS_RESULTS)/3_*
	$(ORFS) $(ORFS_RESULTS)/3_3_place_gp.odb

$(ORFS_RESULTS)/3_place.odb: $(ORFS_RESULTS)/3_3_place_gp.odb flow/config.mk
	rm -f $(ORFS_RESULTS)/3_4_* $(ORFS_RESULTS)/3_5_* $(ORFS_RESULTS)/3_place.*
	$(ORFS) $(ORFS_RESULTS)/3_place.odb

floorplan: $(ORFS_RESULTS)/2_floorplan.odb

place: $(ORFS_RESULTS)/3_place.odb flow-report

# REPORTS AND CHECKS
# The placed database goes out as DEF and Verilog too, for the sign-off command and the equivalence check.
flow-report: $(ORFS_RESULTS)/3_place.odb
	env FLOW_STAGE=3_place $(PNR_RUN) flow/report.tcl > $(FLOW_DIR)/report_3_place.log 2>&1 \
	  || (tail -40 $(FLOW_DIR)/report_3_place.log; false)
	grep -E '^(report|check):' $(FLOW_DIR)/report_3_place.log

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

# The small picture for the README, from the placed design.
doc-picture: flow-report
	env FLOW_STAGE=3_place PICTURE=$(FLOW_ROOT)/doc/layout.png QT_QPA_PLATFORM=offscreen openroad -exit -no_init \
	  flow/picture.tcl > $(FLOW_DIR)/doc_picture.log 2>&1 || (tail -20 $(FLOW_DIR)/doc_picture.log; false)
