# Belel-URX block build
SHELL := /bin/bash
.DEFAULT_GOAL := help

TOP     := belel_urx

# LEVELS
# belel_urx has 48 channels and builds in build/. LEVEL=belel_urx_c64 builds the 64-channel level in build/c64/,
# whose design description defines the channel count that the bench, synthesis and the flow all read.
LEVEL   ?= belel_urx
CONFIG  := signoff/$(LEVEL).toml
ifeq ($(LEVEL),$(TOP))
DESIGN_JSON := design.json
BUILD   := build
else
DESIGN_JSON := designs/$(LEVEL).json
BUILD   := build/$(patsubst $(TOP)_%,%,$(LEVEL))
endif
# belel_urx_c64_eco is the functional ECO of the 64-channel level. Its RTL and bench are copies with the patches
# of eco/ applied, in build/c64_eco/src/, and its layout starts from the routed database of belel_urx_c64.
# belel_urx_c64_cg has the function of belel_urx_c64_eco, from the same patched copy in build/c64_cg/src/, with
# URX_CLOCK_GATING defined, and is built from synthesis to GDS with clock gates.
ECO_LEVELS     := $(TOP)_c64_eco
GATED_LEVELS   := $(TOP)_c64_cg
PATCHED_LEVELS := $(ECO_LEVELS) $(GATED_LEVELS)
ifneq ($(filter $(LEVEL),$(PATCHED_LEVELS)),)
ECO_SRC        := $(BUILD)/src
ECO_PATCHES    := $(sort $(wildcard eco/*.patch))
FLOW_RTL       := $(addprefix $(abspath $(ECO_SRC))/,$(sort $(wildcard rtl/*.v)))
BENCH_SRC      := $(ECO_SRC)/
ECO_BENCH_RUNS := +test=strays +test=contention
CHECK_RTL      := $(ECO_SRC)/rtl
LEVEL_LIMITS   := signoff/$(TOP)_c64.limits.toml
endif
ifneq ($(filter $(LEVEL),$(ECO_LEVELS)),)
ECO_BASE_LEVEL := $(TOP)_c64
ECO_BASE_DIR   := $(abspath build/$(patsubst $(TOP)_%,%,$(ECO_BASE_LEVEL))/flow)
ECO_BASE_RESULTS := $(ECO_BASE_DIR)/orfs/results/asap7/belel_urx/base
FLOORPLAN_RESULTS := $(ECO_BASE_RESULTS)
endif
ifneq ($(filter $(LEVEL),$(GATED_LEVELS)),)
CLOCK_GATING   := 1
GATED_START_LEVEL   := $(TOP)_c64_eco
GATED_START_RESULTS := $(abspath build/c64_eco/flow/orfs/results/asap7/belel_urx/base)
endif

DESIGN_DEFINES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1])).get("defines") or []))' $(DESIGN_JSON))
CHANNELS := $(or $(patsubst URX_CHANNELS=%,%,$(filter URX_CHANNELS=%,$(DESIGN_DEFINES))),48)
DEFINE_FLAGS := $(addprefix -D,$(DESIGN_DEFINES))
export LEVEL

# PATCHED SOURCES
# The copy keeps the dates of the files that no patch touches.
ifdef ECO_SRC
$(ECO_SRC)/.applied: $(sort $(wildcard rtl/*.v)) tb/urx_ref_pkg.sv tb/belel_urx_tb.sv $(ECO_PATCHES)
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -rp rtl tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -s -d $(ECO_SRC) -p1 < $$patch || exit 1; done
	touch $@

$(FLOW_RTL) $(addprefix $(ECO_SRC)/,tb/urx_ref_pkg.sv tb/belel_urx_tb.sv): $(ECO_SRC)/.applied ;

eco-src: $(ECO_SRC)/.applied
endif

-include tools/tools.mk
-include flow/flow.mk
-include flow/eco.mk
-include tb/bench.mk
-include model/model.mk
-include checks/checks.mk
-include checks/power/power.mk
-include scripts/gating.mk

.PHONY: help lint ci ci-signoff ci-signoff-c64 ci-signoff-c64-eco ci-signoff-c64-cg ci-early ci-early-c64 ci-early-c64-cg signoff

help:
	@echo "make ci        checks run on every landing (lock, design, bench, flow to global placement, early sign-off)"
	@echo "make bench     testbench runs"
	@echo "make model     protocol models (outside CI)"
	@echo "make signoff   full rebuild to GDS and the whole sign-off"
	@echo "LEVEL=belel_urx_c64 with any of these builds and judges the 64-channel level in build/c64"
	@echo "LEVEL=belel_urx_c64_eco does the same for its functional ECO in build/c64_eco, from the routed belel_urx_c64"
	@echo "LEVEL=belel_urx_c64_cg builds and judges the clock-gated 64-channel level in build/c64_cg"

# LINT
lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-LATCH $(DEFINE_FLAGS) --top-module $(TOP) rtl/*.v tb/models/*.v

# CI
# The goals need the die of a routed layout, so they are judged by make signoff, not here.
ci-signoff:
	signoff run $(CONFIG) --only lock,design,bench,mutants,coverage -j 8

# The 64-channel level runs design and bench only: mutants and coverage come from the same RTL and bench at 48
# channels, the released level, and a second draw would double the landing time.
ci-signoff-c64:
	signoff run signoff/$(TOP)_c64.toml --only lock,design,bench -j 8 --out build/c64/signoff/ci

# The ECO level's lock, design and bench run on the patched copy.
ci-signoff-c64-eco:
	$(MAKE) --no-print-directory LEVEL=$(TOP)_c64_eco eco-src
	signoff run signoff/$(TOP)_c64_eco.toml --only lock,design,bench -j 8 --out build/c64_eco/signoff/ci

# The clock-gated level's lock, design and bench run on its own patched copy, and its early check on its
# synthesized netlist, where the inferred gates stand.
ci-signoff-c64-cg:
	$(MAKE) --no-print-directory LEVEL=$(TOP)_c64_cg eco-src
	signoff run signoff/$(TOP)_c64_cg.toml --only lock,design,bench -j 8 --out build/c64_cg/signoff/ci

ci-early-c64-cg:
	$(MAKE) --no-print-directory LEVEL=$(TOP)_c64_cg FLOW_DIR=$(abspath build/c64_cg/flow) netlist
	signoff run signoff/$(TOP)_c64_cg.toml --early build/c64_cg/flow/syn/belel_urx.v --out build/c64_cg/signoff/$(TOP)_c64_cg.early

# Four lanes run side by side. The scan and OCC netlist checks read the placed netlist of flow-ci, so they
# follow it in its lane.
CI_LANES := ci-signoff check-xprop check-xprop-bad check-occ check-occ-bad \
	-- flow-ci ci-early check-chains check-occ-gate check-occ-gate-bad \
	-- ci-signoff-c64 ci-signoff-c64-eco ci-early-c64 \
	-- ci-signoff-c64-cg ci-early-c64-cg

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

# The landing checks place the 48-channel level only, so the 64-channel level's constraints are judged on its
# synthesized netlist, where no taps are judged. The flow folder is named, because the sub-make would inherit
# this level's.
ci-early-c64:
	$(MAKE) --no-print-directory LEVEL=$(TOP)_c64 FLOW_DIR=$(abspath build/c64/flow) netlist
	signoff run signoff/$(TOP)_c64.toml --early build/c64/flow/syn/belel_urx.v --out build/c64/signoff/$(TOP)_c64.early
