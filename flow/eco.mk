# FUNCTIONAL ECO
# The routed database of the base level is the start. The patch and its route are stages of their own, and the
# stock finish makes the final report, the GDS and the views from the routed result.
ifdef ECO_BASE_LEVEL
ECO_DIR          := $(FLOW_DIR)/eco
ECO_REPORTS      := $(ECO_DIR)/reports

.PHONY: eco-base eco-patch eco-route

# The base is built by its own level and must be the signed-off database, whose DEF checksum is committed.
eco-base:
	$(MAKE) --no-print-directory LEVEL=$(ECO_BASE_LEVEL) FLOW_DIR=$(ECO_BASE_DIR) gds
	cd $(ECO_BASE_RESULTS) && md5sum -c $(FLOW_ROOT)/eco/base_def.md5

$(ECO_BASE_RESULTS)/6_final.odb: | eco-base ;

$(ECO_DIR)/1_patch.odb: $(ECO_BASE_RESULTS)/6_final.odb flow/eco_patch.tcl | eco-base
	mkdir -p $(ECO_DIR)
	env ECO_BASE_DB=$(ECO_BASE_RESULTS)/6_final.odb ECO_OUT_DB=$@ $(PNR_RUN) flow/eco_patch.tcl \
	  > $(ECO_DIR)/1_patch.log 2>&1 || (rm -f $@; tail -30 $(ECO_DIR)/1_patch.log; false)
	grep '^eco:' $(ECO_DIR)/1_patch.log

$(ECO_DIR)/2_route.odb: $(ECO_DIR)/1_patch.odb flow/eco_route.tcl $(PNR_ECO_ROUTE_HOOK) flow/set_rc.tcl \
		constraints/func.sdc
	mkdir -p $(ECO_REPORTS)
	env ECO_IN_DB=$< ECO_OUT_DB=$@ ECO_REPORTS=$(ECO_REPORTS) ECO_ROUTE_HOOK=$(FLOW_ROOT)/$(PNR_ECO_ROUTE_HOOK) \
	  $(PNR_RUN) flow/eco_route.tcl \
	  > $(ECO_DIR)/2_route.log 2>&1 || (rm -f $@; tail -30 $(ECO_DIR)/2_route.log; false)
	grep '^eco:' $(ECO_DIR)/2_route.log

eco-patch: $(ECO_DIR)/1_patch.odb

eco-route: $(ECO_DIR)/2_route.odb

# The routed result takes the place of the stock route stage, with the base's constraints of that stage.
$(ORFS_RESULTS)/5_route.odb: $(ECO_DIR)/2_route.odb
	mkdir -p $(ORFS_RESULTS)
	cp $(ECO_BASE_RESULTS)/5_route.sdc $(ORFS_RESULTS)/5_route.sdc
	cp $< $@

# The stock finish steps run on their own, since their make rules would rebuild every stage before them.
$(ORFS_RESULTS)/6_final.def: $(ORFS_RESULTS)/5_route.odb flow/set_rc.tcl
	rm -f $(ORFS_RESULTS)/6_* $(ORFS_LOGS)/6_*
	$(ORFS) do-finish

$(ORFS_RESULTS)/6_final.gds: $(ORFS_RESULTS)/6_final.def
	$(ORFS) do-gds
endif

# The patch's own timing in each mode for the run record, and the same figures of the base.
ifdef ECO_BASE_LEVEL
.PHONY: eco-report
eco-report: $(ORFS_RESULTS)/6_final.def
	status=0; for mode in func shift capture; do \
	  env ECO_MODE=$$mode ORFS_RESULTS=$(ECO_BASE_RESULTS) $(PNR_RUN) flow/eco_report.tcl \
	    > $(ECO_DIR)/report_base_$$mode.log 2>&1 || status=1; \
	  grep -E '^eco-report: [a-z]+ (slow|fast)' $(ECO_DIR)/report_base_$$mode.log | sed 's/^eco-report:/eco-report: base/'; \
	  env ECO_MODE=$$mode $(PNR_RUN) flow/eco_report.tcl > $(ECO_DIR)/report_$$mode.log 2>&1 || status=1; \
	  grep -E '^eco-report: [a-z]+ (slow|fast)' $(ECO_DIR)/report_$$mode.log; \
	done; exit $$status
endif
