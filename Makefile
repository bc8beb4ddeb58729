# Belel-URX block build
SHELL := /bin/bash
.DEFAULT_GOAL := help

TOP     := belel_urx

# LEVELS
# belel_urx has 48 channels and builds in build/. Another level builds in build/ under its suffix, and its design
# description gives the defines (channel count, clock gating) that the bench, synthesis and the flow all read.
LEVEL   ?= belel_urx
CONFIG  := signoff/$(LEVEL).toml
ifeq ($(LEVEL),$(TOP))
DESIGN_JSON := design.json
BUILD   := build
else
DESIGN_JSON := designs/$(LEVEL).json
BUILD   := build/$(patsubst $(TOP)_%,%,$(LEVEL))
endif
# belel_urx_c64_cg has 64 channels and clock gates in front of most registers and every SRAM (URX_CLOCK_GATING),
# and builds in build/c64_cg/. Releases 1.1 (belel_urx_c64) and 1.2 (belel_urx_c64_eco) are frozen: they build at
# commit a19f037, with their ECO scripts and patch, which stay in flow/ and eco/ outside this build.
FROZEN_LEVELS := $(TOP)_c64 $(TOP)_c64_eco
ifneq ($(filter $(LEVEL),$(FROZEN_LEVELS)),)
$(error $(LEVEL) is a frozen release and builds at commit a19f037)
endif
GATED_LEVELS  := $(TOP)_c64_cg
ifneq ($(filter $(LEVEL),$(GATED_LEVELS)),)
CLOCK_GATING  := 1
LEVEL_LIMITS  := signoff/$(TOP)_c64.limits.toml
endif

DESIGN_DEFINES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1])).get("defines") or []))' $(DESIGN_JSON))
CHANNELS := $(or $(patsubst URX_CHANNELS=%,%,$(filter URX_CHANNELS=%,$(DESIGN_DEFINES))),48)
DEFINE_FLAGS := $(addprefix -D,$(DESIGN_DEFINES))
export LEVEL

-include tools/tools.mk
-include flow/flow.mk
-include tb/bench.mk
-include model/model.mk
-include checks/checks.mk
-include checks/power/power.mk
-include scripts/gating.mk

.PHONY: help lint ci ci-signoff ci-signoff-c64-cg ci-bench-faults-c64-cg ci-early ci-early-c64-cg signoff

help:
	@echo "make ci        checks run on every landing (lock, design, bench, flow to global placement, early sign-off)"
	@echo "make bench     testbench runs"
	@echo "make model     protocol models (outside CI)"
	@echo "make signoff   full rebuild to GDS and the whole sign-off"
	@echo "LEVEL=belel_urx_c64_cg with any of these builds and judges the clock-gated 64-channel level in build/c64_cg"

# LINT
lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-LATCH $(DEFINE_FLAGS) --top-module $(TOP) rtl/*.v tb/models/*.v

# CI
# The goals need the die of a routed layout, so they are judged by make signoff, not here.
ci-signoff:
	signoff run $(CONFIG) --only lock,design,bench,mutants,coverage -j 8

# The clock-gated level runs lock, design and bench (mutants and coverage read the same RTL and bench at 48
# channels, and a second draw would double the landing time), and its early check on its synthesized netlist,
# where the inferred gates stand.
ci-signoff-c64-cg:
	signoff run signoff/$(TOP)_c64_cg.toml --only lock,design,bench -j 8 --out build/c64_cg/signoff/ci

ci-early-c64-cg:
	$(MAKE) --no-print-directory LEVEL=$(TOP)_c64_cg FLOW_DIR=$(abspath build/c64_cg/flow) netlist
	signoff run signoff/$(TOP)_c64_cg.toml --early build/c64_cg/flow/syn/belel_urx.v --out build/c64_cg/signoff/$(TOP)_c64_cg.early

# The faults that the bench must show, at the gated level (tb/bench.mk).
ci-bench-faults-c64-cg:
	$(MAKE) --no-print-directory LEVEL=$(TOP)_c64_cg bench-faults

# Four lanes run side by side. The scan and OCC netlist checks read the placed netlist of flow-ci, so they
# follow it in its lane.
CI_LANES := ci-signoff check-xprop check-xprop-bad check-occ check-occ-bad \
	-- flow-ci ci-early check-chains check-occ-gate check-occ-gate-bad \
	-- ci-signoff-c64-cg ci-bench-faults-c64-cg \
	-- ci-early-c64-cg

ci:
	scripts/run_steps.sh $(CI_LANES)

# OWN CHECKS
.PHONY: check-occ check-occ-bad

check-occ:
	checks/occ/run.sh

# The check must fail on the OCC gate with its test enable on scan_en.
check-occ-bad:
	rm -rf $(BUILD)/checks/occ_bad && mkdir -p $(BUILD)/checks/occ_bad/rtl
	cp rtl/urx_occ.v rtl/urx_icg.v rtl/urx_sync.v $(BUILD)/checks/occ_bad/rtl/
	patch -s -d $(BUILD)/checks/occ_bad -p1 < tests/cases/occ_gate_se_on_scan_en.patch
	! checks/occ/run.sh $(BUILD)/checks/occ_bad/rtl > $(BUILD)/checks/occ_bad/run.log 2>&1
	grep -c "^OCC FAIL" $(BUILD)/checks/occ_bad/run.log

# The early check judges the constraints and taps on the DEF of the first global placement.
ci-early:
	test -f $(FLOW_DIR)/3_3_place_gp.def || $(MAKE) --no-print-directory flow-ci
	signoff run $(CONFIG) --early $(FLOW_DIR)/3_3_place_gp.def --out $(BUILD)/signoff/$(TOP).early
