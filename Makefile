# sandgrouse-roi build: synthesis, physical stages, sign-off and CI

SHELL := bash
.SHELLFLAGS := -eu -o pipefail -c
.DEFAULT_GOAL := help

ifeq ($(FLOW_HOME),)
$(error FLOW_HOME must point at OpenROAD-flow-scripts' flow directory)
endif

NUM_CORES ?= 4
BUILD := build

# Content stamps. A stamp holds the hashes of its inputs and is rewritten
# only when they change, so a target that depends on the stamp is redone
# when the content of its inputs changes, whatever their dates.
content_stamp = mkdir -p $(@D) && { sha256sum $(filter-out FORCE,$^); echo '$(1)'; } > $@.new && \
  if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PHONY: FORCE
FORCE:

# ORFS synthesis
#
# The platform overwrites DONT_USE_CELLS, so the list is given on make's
# command line. DFFHQx4 has no scan twin, and RVT cells are read only for
# the clock gate wrapper and the SDC's port driver.
ORFS_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_R
orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
  WORK_HOME=$(CURDIR)/$(BUILD)/$(1)/orfs \
  NUM_CORES=$(NUM_CORES) \
  DONT_USE_CELLS='$(ORFS_DONT_USE)'
orfs_netlist = $(CURDIR)/$(BUILD)/$(1)/orfs/results/asap7/$(1)/base/1_2_yosys.v

json_files = $(if $(wildcard $(1)),$(shell python3 -c 'import json; print(" ".join(json.load(open("$(1)"))["files"]))'))
LANE_RTL := $(call json_files,designs/roi_lane.json)
HUB_RTL := $(call json_files,design.json)

# ORFS only copies the SDC at synthesis, so constraints are no input here
LANE_SYNTH_INPUTS = flow/roi_lane/config.mk designs/roi_lane.json $(LANE_RTL)
HUB_SYNTH_INPUTS = flow/roi_hub/config.mk design.json $(HUB_RTL)

LANE_NETLIST := $(BUILD)/roi_lane/1_synth.v
HUB_NETLIST := $(BUILD)/roi_hub/1_synth.v

.PHONY: synth-lane synth-hub
synth-lane: $(LANE_NETLIST)
synth-hub: $(HUB_NETLIST)

$(BUILD)/roi_lane/synth.stamp: $(LANE_SYNTH_INPUTS) FORCE
	@$(call content_stamp,$(ORFS_DONT_USE))

$(BUILD)/roi_hub/synth.stamp: $(HUB_SYNTH_INPUTS) FORCE
	@$(call content_stamp,$(ORFS_DONT_USE))

$(BUILD)/%/1_synth.v: $(BUILD)/%/synth.stamp
	$(call orfs,$*) clean_synth
	$(call orfs,$*) $(call orfs_netlist,$*)
	cp $(call orfs_netlist,$*) $@
	@# Yosys writes the black-boxed partition with its default parameters,
	@# which netlist readers refuse on a cell without parameters.
	perl -0pi -e 's/\broi_lane\s*#\((?:[^()]|\([^()]*\))*\)\s*(?=u_lane)/roi_lane /g' $@
	grep -c '_ASAP7_75t_' $@ | xargs printf '$*: %s cells\n'

# Physical stages of both levels (floorplan to GDS)
-include flow/physical.mk

# The project's own checks
include tests/checks.mk
include flow/views/views.mk
include flow/handoff.mk

LANE_PLACED ?= $(BUILD)/roi_lane/3_place.odb

# Sign-off
.PHONY: bench early-lane early-hub signoff
bench:
	signoff run signoff/roi_hub.toml --only lock,design,bench

# The hub testbench with its runs beyond the sign-off's list, and the unit
# benches of the partition, the store, the readout and the ring
.PHONY: bench-runs unit-benches
bench-runs:
	BUILD_DIR=$(CURDIR)/$(BUILD)/bench/roi_hub_tb BUILD_JOBS=$(NUM_CORES) tb/run.sh

unit-benches:
	BUILD_DIR=$(CURDIR)/$(BUILD)/unit_lane BUILD_JOBS=$(NUM_CORES) tb/unit/run_lane.sh
	BUILD_DIR=$(CURDIR)/$(BUILD)/unit_store BUILD_JOBS=$(NUM_CORES) tb/unit/run_store.sh
	BUILD_DIR=$(CURDIR)/$(BUILD)/unit_readout BUILD_JOBS=$(NUM_CORES) tb/unit/run_readout.sh
	BUILD_DIR=$(CURDIR)/$(BUILD)/unit_ring BUILD_JOBS=$(NUM_CORES) tb/unit/run_ring.sh

early-lane: place-lane
	signoff run signoff/roi_lane.toml --early $(LANE_PLACED)

early-hub: $(HUB_NETLIST)
	signoff run signoff/roi_hub.toml --early $(HUB_NETLIST)

# Every level to GDS, then the command on each level and the project's own
# checks, which read the command's netlists and parasitics. The partition is
# signed off while the top is built. SIGNOFF_FLAGS=--record renews
# runs/signoff.csv.
SIGNOFF_FLAGS ?=
.PHONY: signoff-lane signoff-hub
signoff-lane: finish-lane
	signoff run signoff/roi_lane.toml $(SIGNOFF_FLAGS) || echo roi_lane >> $(BUILD)/signoff.failed

signoff-hub: finish-hub
	signoff run signoff/roi_hub.toml $(SIGNOFF_FLAGS) || echo roi_hub >> $(BUILD)/signoff.failed

signoff:
	mkdir -p $(BUILD)
	rm -f $(BUILD)/signoff.failed
	$(MAKE) --no-print-directory -j2 signoff-lane signoff-hub
	status=0; \
	$(MAKE) --no-print-directory -k checks || status=1; \
	$(MAKE) --no-print-directory context || status=1; \
	$(MAKE) --no-print-directory handoff || status=1; \
	if [ -s $(BUILD)/signoff.failed ]; then echo "sign-off failed: $$(tr '\n' ' ' < $(BUILD)/signoff.failed)"; status=1; fi; \
	exit $$status

# Protocol models, outside CI
.PHONY: model
model:
	model/murphi/run.sh

# Placed-design gate: legal cells and macros, every supply pin connected
.PHONY: placed-gate-lane placed-gate-bad
placed-gate-lane: $(LANE_PLACED)
	DESIGN=roi_lane DATABASE=$(LANE_PLACED) openroad -exit -no_splash tests/flow/placed_gate.tcl 2>&1 \
	  | grep -v '^\[INFO'

placed-gate-bad: $(LANE_PLACED)
	@if GATE_CASE=tests/cases/placed_gate_bad.tcl DESIGN=roi_lane DATABASE=$(LANE_PLACED) \
	    openroad -exit -no_splash tests/flow/placed_gate.tcl > $(BUILD)/roi_lane/reports/placed_gate_bad.txt 2>&1; then \
	  echo "placed_gate passed its bad case"; exit 1; \
	elif grep -q 'placed_gate roi_lane: 2 failed' $(BUILD)/roi_lane/reports/placed_gate_bad.txt; then \
	  echo "placed_gate failed on its bad case, as it must"; \
	else echo "placed_gate did not run, see $(BUILD)/roi_lane/reports/placed_gate_bad.txt"; exit 1; fi

# Four-state reset check on each level's ASAP7 netlist
.PHONY: xcheck-lane xcheck-hub xcheck-bad xcheck-bad-hub
xcheck-lane: $(LANE_NETLIST)
	tests/xcheck/run.sh roi_lane $(LANE_NETLIST)

# The partition's netlist is an input but no prerequisite, so that CI's top
# group never starts a second synthesis of the partition beside its own.
xcheck-hub: $(HUB_NETLIST)
	tests/xcheck/run.sh roi_hub $(HUB_NETLIST) $(LANE_NETLIST)

xcheck-bad:
	tests/xcheck/run.sh --bad

xcheck-bad-hub: $(HUB_NETLIST)
	tests/xcheck/run.sh --bad-hub $(HUB_NETLIST) $(LANE_NETLIST)

# CI steps, in four groups that run side by side: the sign-off command's
# function checks, the partition through placement, the top's synthesis, and
# the testbench runs beyond the sign-off's with the unit benches
CI_SIGNOFF_STEPS := bench-mutants lane-mutants
CI_LANE_STEPS := synth-lane place-lane placed-gate-lane early-lane check-floorplan check-floorplan-bad \
  placed-gate-bad shift-enable-lane shift-enable-bad xcheck-lane xcheck-bad scan-lane
CI_HUB_STEPS := synth-hub early-hub xcheck-hub xcheck-bad-hub
CI_UNIT_STEPS := bench-runs unit-benches

.PHONY: bench-mutants lane-mutants
bench-mutants:
	signoff run signoff/roi_hub.toml --only lock,design,bench,coverage,mutants

lane-mutants:
	signoff run signoff/roi_lane.toml --only lock,design,coverage,mutants

.PHONY: help
help:
	@echo "targets: synth-lane synth-hub bench bench-runs unit-benches model early-lane early-hub ci signoff"
	@echo "physical stages: see flow/physical.mk"
