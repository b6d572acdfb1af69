# Cottbus-DPR build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := synth

TOP := cottbus_dpr
BUILD := build
BUILD_DIR := $(shell mkdir -p $(BUILD) && realpath $(BUILD))
PLATFORM_DIR := $(BUILD_DIR)/platform
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# Synthesis settings
SYNTH_FILES ?= $(RTL_FILES)
SYNTH_DIR ?= $(BUILD_DIR)/synth
SYNTH_SDC ?= constraints/cottbus_dpr_synth.sdc
SYNTH_NETLIST = $(SYNTH_DIR)/$(TOP).v
FLOW_SDC := constraints/cottbus_dpr_flow.sdc

include tools/tools.mk

.PHONY: platform synth equiv vt-check vt-check-bad FORCE
FORCE:

# Name the synthesis as a prerequisite where a check reads its netlist
after_synthesis = $(if $(filter $(abspath $(SYNTH_NETLIST)),$(abspath $(1)) $(realpath $(1))),$(SYNTH_DIR)/synth.done)

# Hash the named files and the output of a command into the target, and touch the
# target only when the hash changes, so that a stage reruns on a change of content.
define content_stamp
	@mkdir -p $(dir $@)
	@{ sha256sum $(1) && $(2); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "$(notdir $(patsubst %/,%,$(dir $@))): inputs changed"; fi
endef

# Platform
platform:
	python3 flow/platform.py --out $(PLATFORM_DIR)

$(PLATFORM_DIR)/platform.tcl $(PLATFORM_DIR)/manifest.json: flow/platform.py
	python3 flow/platform.py --out $(PLATFORM_DIR)

# Synthesis
synth: $(SYNTH_DIR)/synth.done
	@echo "synth: $(SYNTH_NETLIST), reports in $(SYNTH_DIR)"

$(SYNTH_DIR)/inputs.sha256: FORCE | platform
	$(call content_stamp,design.json $(SYNTH_FILES) $(SYNTH_SDC) $(FLOW_SDC) tools/synth.tcl tools/tools.mk scripts/vt_mix.py $(PLATFORM_DIR)/manifest.json,$(SYNTH_TOOL_VERSION) && echo $(SYNTH_EFFORT) $(SYNTH_FILES))

$(SYNTH_DIR)/synth.done: $(SYNTH_DIR)/inputs.sha256
	@rm -f $@
	@echo "synth: $(TOP), $(words $(SYNTH_FILES)) files, into $(SYNTH_DIR)"
	$(run_synthesis)
	@python3 scripts/vt_mix.py --by-unit $(SYNTH_NETLIST) > $(SYNTH_DIR)/vt_mix.txt; status=$$?; \
	  cat $(SYNTH_DIR)/vt_mix.txt; [ $$status -le 1 ] || exit $$status; \
	  [ $$status -eq 0 ] || echo "synth: the Vt mix misses its target, see make vt-check"
	@touch $@

# Equivalence, of the synthesized netlist unless EQUIV_NETLIST names another one
EQUIV_NETLIST ?= $(SYNTH_NETLIST)
EQUIV_HINTS ?= $(SYNTH_DIR)/hints
EQUIV_DIR ?= $(BUILD_DIR)/equiv/$(notdir $(basename $(EQUIV_NETLIST)))
EQUIV_AFTER = $(call after_synthesis,$(EQUIV_NETLIST))

equiv: $(EQUIV_DIR)/passed
	@echo "equiv: $(EQUIV_NETLIST) is equivalent to the RTL, job in $(EQUIV_DIR)"

$(EQUIV_DIR)/inputs.sha256: FORCE $(EQUIV_AFTER)
	$(call content_stamp,$(EQUIV_NETLIST) $(EQUIV_HINTS)/hints.lec $(SYNTH_FILES) tools/equiv.py tools/tools.mk $(PLATFORM_DIR)/manifest.json,$(EQUIV_TOOL_VERSION) && echo $(EQUIV_WALL_S))

$(EQUIV_DIR)/passed: $(EQUIV_DIR)/inputs.sha256
	$(call run_equivalence,$(EQUIV_NETLIST),$(EQUIV_HINTS),$(EQUIV_DIR))

# Vt mix of a netlist or DEF
VT_NETLIST ?= $(SYNTH_NETLIST)

vt-check: $(call after_synthesis,$(VT_NETLIST))
	python3 scripts/vt_mix.py $(VT_NETLIST)

# The check must refuse a netlist with an SLVT cell
vt-check-bad:
	@python3 scripts/vt_mix.py tests/cases/vt_mix_bad.v; status=$$?; \
	  if [ $$status -eq 1 ]; then echo "vt-check-bad: refused as expected"; \
	  else echo "vt-check-bad: FAIL, exit $$status where 1 was expected"; exit 1; fi

# Layout stages, own checks of the layout and the simulations of the four-state and
# scan checks
include tools/layout.mk
include tools/handoff.mk
include tools/fourstate.mk
include scripts/checks.mk
include scripts/handoff.mk

# Bench with the line-buffer probe
include tb/bench.mk

# ECO 1: the patched copy
include eco/eco1.mk
include tools/eco1.mk
include scripts/eco1_checks.mk

# Release 1.2: spare cells on the ECO 1 layout
include tools/spares.mk
include scripts/spares_checks.mk
include scripts/eco2_checks.mk

# ECO 2 (release 1.3): the count-ready flag, in metal on the release 1.2 layout
include eco/eco2/eco2.mk
include tools/eco2.mk

# Table commands after a frame abandoned inside a row, on release 1.3's RTL
include tools/table_abandon.mk

# The 900 MHz grade (release 1.4): release 1.3's function laid out again for 900 MHz
include tools/grade900.mk
include tools/compact.mk

# The low-power part (release 1.6): the compact part with the low-power patch
include low_power/low_power.mk
include tools/low_power_bench.mk
include tools/low_power.mk

# The wide-stripe part (release 1.7): the low-power part for stripes of up to 1,024 columns
include wide/wide.mk
include tools/wide_bench.mk
include tools/wide.mk
include scripts/low_power_checks.mk
include scripts/wide_checks.mk
include scripts/compact_checks.mk
include scripts/grade900_checks.mk
include scripts/def_record.mk
include scripts/hold_classes.mk
include scripts/power_readings.mk

# Continuous integration: the bench, coverage and mutants, the flow through placement, equivalence
# of the placed netlist, the early sign-off of the placed layout and the own checks
PLACED_DEF := build/layout/3_place.def
PLACED_NETLIST := build/layout/3_place.v
SIGNOFF_CONFIG := signoff/cottbus_dpr.toml

.PHONY: ci model-test bench-signoff lock-spares lock-compact lock-low-power lock-wide early-signoff

ECO1_SIGNOFF_CONFIG := signoff/cottbus_dpr_eco1.toml
SPARES_SIGNOFF_CONFIG := signoff/cottbus_dpr_spares.toml
ECO2_SIGNOFF_CONFIG := signoff/cottbus_dpr_eco2.toml
GRADE900_SIGNOFF_CONFIG := signoff/cottbus_dpr_900.toml
COMPACT_SIGNOFF_CONFIG := signoff/cottbus_dpr_compact.toml
LOW_POWER_SIGNOFF_CONFIG := signoff/cottbus_dpr_low_power.toml
WIDE_SIGNOFF_CONFIG := signoff/cottbus_dpr_wide.toml

ci: model-test bench-signoff bench-signoff-eco1 lock-spares bench-signoff-eco2 lock-grade900 store-check-fault vt-check-bad clock-wires-bad \
	spare-check-bad clock-check-spares-bad spare-check-used-bad clock-check-used-bad \
	grade900-design-check grade900-design-check-bad period-literals period-literals-bad ir-figures-bad \
	lock-compact table-abandon table-abandon-fault hold-classes-bad clock-check-macros-bad \
	lock-low-power low-power-bench low-power-bench-faults low-power-mutants clock-check-gates-bad \
	lock-wide wide-bench wide-bench-faults wide-mutants clock-check-wide-bad \
	layout check-floorplan-bad check-floorplan-outline-bad check-floorplan-spares-bad check-floorplan-used-bad \
	check-floorplan-compact-bad early-signoff
	$(MAKE) equiv EQUIV_NETLIST=$(PLACED_NETLIST)
	$(MAKE) vt-check VT_NETLIST=$(PLACED_DEF)
	@echo "ci: every check passed"

model-test: eco1-src eco2-src wide-src
	python3 -m unittest model/test_model.py
	cd $(ECO1_SRC) && python3 -m unittest model/test_model.py
	cd $(ECO2_SRC) && python3 -m unittest model/test_model.py
	cd $(WIDE_SRC) && python3 -m unittest model/test_model.py

bench-signoff:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/ci_function

# The ECO's patched bench, coverage and mutants
bench-signoff-eco1: eco1-src
	signoff run $(ECO1_SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/ci_function_eco1

# Release 1.2 has release 1.1's function and bench, so only its lock and design
# description are read here; a run of the lock alone judges nothing where no lock is
# installed beside the checkout, and fails
lock-spares: eco1-src
	signoff run $(SPARES_SIGNOFF_CONFIG) --only lock,design --out build/signoff/ci_lock_spares

# ECO 2's patched bench, coverage and mutants, with its lock and design description
bench-signoff-eco2: eco2-src
	signoff run $(ECO2_SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/ci_function_eco2

# The 900 MHz grade has release 1.3's function and bench, so only its lock and design
# description are read here
lock-grade900: eco2-src
	signoff run $(GRADE900_SIGNOFF_CONFIG) --only lock,design --out build/signoff/ci_lock_grade900

# The compact part has release 1.3's function, bench and synthesis, so only its lock and
# design description are read here
lock-compact: eco2-src
	signoff run $(COMPACT_SIGNOFF_CONFIG) --only lock,design --out build/signoff/ci_lock_compact

# The low-power part has release 1.3's bench on its own RTL, whose coverage and mutants the
# sign-off judges; CI reads its lock and design description, and its own bench runs apart
lock-low-power: eco2-src low-power-src
	signoff run $(LOW_POWER_SIGNOFF_CONFIG) --only lock,design --out build/signoff/ci_lock_low_power

# The wide-stripe part has its own bench, model and RTL, whose bench, coverage and mutants
# the sign-off judges; CI reads its lock and design description, and its own benches run apart
lock-wide: wide-src
	signoff run $(WIDE_SIGNOFF_CONFIG) --only lock,design --out build/signoff/ci_lock_wide

early-signoff: place
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) --out build/signoff/ci_early

# Sign-off: every level from a clean checkout to GDS, the sign-off command, and the
# project's own checks of what the command does not measure, for release 1.0, for
# ECO 1 on its routed database (release 1.1), for the spare cells on that (release
# 1.2), for ECO 2 in metal on the spare layout (release 1.3), for the 900 MHz grade
# (release 1.4), for the compact part (release 1.5), for the low-power part (release
# 1.6) and for the wide-stripe part (release 1.7). The routed DEFs of releases 1.0 to 1.6
# must equal the record. Routing adds
# buffers, so the final utilization is held only loosely here; the starting 54% is held
# by the floorplan check.
UTILIZATION_MAX ?= 60

.PHONY: signoff own-checks

signoff: synth routed check-floorplan own-checks eco1 own-checks-eco1 handoff-eco1 spares own-checks-spares handoff-spares \
	eco2 own-checks-eco2 handoff-eco2 grade900 own-checks-grade900 handoff-grade900 \
	compact own-checks-compact handoff-compact low-power own-checks-low-power handoff-low-power \
	wide own-checks-wide handoff-wide
	$(MAKE) def-check
	$(MAKE) def-check-bad
	signoff run $(SIGNOFF_CONFIG) -j 8
	$(MAKE) handoff-check
	$(MAKE) handoff-check-bad
	$(MAKE) worst-paths
	signoff run $(ECO1_SIGNOFF_CONFIG) -j 8
	$(MAKE) handoff-check-eco1
	$(MAKE) worst-paths-eco1
	signoff run $(SPARES_SIGNOFF_CONFIG) -j 8
	$(MAKE) handoff-check-spares
	$(MAKE) handoff-check-spares-bad
	$(MAKE) worst-paths-spares
	signoff run $(ECO2_SIGNOFF_CONFIG) -j 8
	$(MAKE) handoff-check-eco2
	$(MAKE) handoff-check-eco2-bad
	$(MAKE) spare-check-eco2-bad
	$(MAKE) check-floorplan-eco2-bad
	$(MAKE) worst-paths-eco2
	$(MAKE) grade900-distance
	signoff run $(GRADE900_SIGNOFF_CONFIG) -j 8
	$(MAKE) handoff-check-grade900
	$(MAKE) spare-check-grade900-bad
	$(MAKE) worst-paths-grade900
	signoff run $(COMPACT_SIGNOFF_CONFIG) -j 8
	$(MAKE) handoff-check-compact
	$(MAKE) spare-check-compact-bad
	$(MAKE) check-floorplan-compact-bad
	$(MAKE) utilization-compact-bad
	$(MAKE) worst-paths-compact
	$(MAKE) power-readings-compact
	$(MAKE) power-readings-bad
	signoff run $(LOW_POWER_SIGNOFF_CONFIG) -j 8
	$(MAKE) handoff-check-low-power
	$(MAKE) spare-check-low-power-bad
	$(MAKE) worst-paths-low-power
	$(MAKE) power-readings-low-power
	signoff run $(WIDE_SIGNOFF_CONFIG) -j 8
	$(MAKE) handoff-check-wide
	$(MAKE) spare-check-wide-bad
	$(MAKE) check-floorplan-wide-bad
	$(MAKE) worst-paths-wide
	$(MAKE) power-readings-wide
	$(MAKE) wide-bench-netlist
	$(MAKE) wide-store-check

own-checks: routed
	$(MAKE) vt-check VT_NETLIST=build/layout/final.def
	$(MAKE) fourstate
	$(MAKE) scan-shift
	$(MAKE) clock-check
	$(MAKE) clock-wires
	$(MAKE) utilization UTILIZATION_MAX=$(UTILIZATION_MAX)
