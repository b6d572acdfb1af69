# Clock and utilization checks of the layout

CHECKS_LAYOUT_DIR ?= $(or $(LAYOUT_DIR),build/layout)
ROUTED_DEF ?= $(CHECKS_LAYOUT_DIR)/6_final.def
ROUTED_SPEF ?= $(CHECKS_LAYOUT_DIR)/6_final.spef
UTILIZATION_DEF ?= $(ROUTED_DEF)
CLOCK_CHECK_SPARES ?=
CLOCK_CHECK_USED ?=
CLOCK_CHECK_MODES ?=
CLOCK_CHECK_MACRO_SLEW ?=
CLOCK_CHECK_GATE_SKEW ?= 1
CLOCK_CHECK_MACRO_COUNT ?=
CLOCK_CHECK = python3 scripts/clock_check.py --def $(ROUTED_DEF) --spef $(ROUTED_SPEF) $(if $(CLOCK_CHECK_SPARES),--spare-map $(CLOCK_CHECK_SPARES)) \
	$(if $(CLOCK_CHECK_USED),--used-spares $(CLOCK_CHECK_USED)) $(foreach mode,$(CLOCK_CHECK_MODES),--mode $(mode)) \
	$(foreach limit,$(CLOCK_CHECK_MACRO_SLEW),--macro-slew $(limit)) $(if $(filter 0,$(CLOCK_CHECK_GATE_SKEW)),--gates-outside-skew) \
	$(if $(CLOCK_CHECK_MACRO_COUNT),--macro-count $(CLOCK_CHECK_MACRO_COUNT))

.PHONY: clock-check clock-check-fail utilization utilization-fail

CLOCK_CHECK_OUT ?= build/clock_check

clock-check:
	$(CLOCK_CHECK) --out $(CLOCK_CHECK_OUT)

# Expect the check to fail with the skew limit tightened to 1 ps
clock-check-fail:
	@$(CLOCK_CHECK) --out build/clock_check_fail --corners SS --skew 1 > build/clock_check_fail.log 2>&1; \
	status=$$?; cat build/clock_check_fail.log; \
	if [ $$status -eq 1 ] && grep -q "FAIL .*skew" build/clock_check_fail.log; then \
		echo "clock-check-fail: refused as expected"; \
	else \
		echo "clock-check-fail: the tightened skew limit was not refused"; exit 1; \
	fi

utilization:
	@[ -n "$(UTILIZATION_MAX)" ] || { echo "utilization: give the bound as UTILIZATION_MAX=PERCENT"; exit 1; }
	python3 scripts/utilization.py $(UTILIZATION_DEF) --max $(UTILIZATION_MAX)

# Expect the check to fail with a bound of 10%
utilization-fail:
	@python3 scripts/utilization.py $(UTILIZATION_DEF) --max 10 > build/utilization_fail.log 2>&1; \
	status=$$?; cat build/utilization_fail.log; \
	if [ $$status -eq 1 ] && grep -q "utilization: FAIL" build/utilization_fail.log; then \
		echo "utilization-fail: refused as expected"; \
	else \
		echo "utilization-fail: the low bound was not refused"; exit 1; \
	fi

# Clock wire rule on the trunk of the routed layout
# The LEFs are globbed by the shell, since the platform may be built by the same make call.
CLOCK_WIRES_PLATFORM ?= $(or $(PLATFORM_DIR),build/platform)
CLOCK_WIRES_LEFS ?= $(CLOCK_WIRES_PLATFORM)/lef/*.lef
CLOCK_WIRES = python3 scripts/clock_wires.py

.PHONY: clock-wires clock-wires-bad

clock-wires: $(CLOCK_WIRES_PLATFORM)/manifest.json
	$(CLOCK_WIRES) $(ROUTED_DEF) --lef $(CLOCK_WIRES_LEFS)

# Expect the check to refuse a trunk segment drawn under the rule's width
clock-wires-bad: $(CLOCK_WIRES_PLATFORM)/manifest.json
	@mkdir -p build
	@$(CLOCK_WIRES) tests/cases/clock_wires_bad.def --rule clock_wide --lef $(CLOCK_WIRES_LEFS) \
		> build/clock_wires_bad.log 2>&1; \
	status=$$?; cat build/clock_wires_bad.log; \
	if [ $$status -eq 1 ] && grep -q "FAIL .* in 1 net is under rule clock_wide (10.7 um under its width)" build/clock_wires_bad.log; then \
		echo "clock-wires-bad: refused as expected"; \
	else \
		echo "clock-wires-bad: the narrow trunk segment was not refused"; exit 1; \
	fi

# Worst paths of the routed layout on the sign-off parasitics
# Each mode and corner is timed in a session of its own, as at sign-off.
WORST_PATHS_DIR ?= build/worst_paths
SIGNOFF_PARASITICS ?= build/signoff/cottbus_dpr/parasitics
WORST_PATHS_THROUGH ?=
WORST_PATHS_TO ?=
WORST_PATHS_FROM ?=
WORST_PATHS_THROUGH_PINS ?=
WORST_PATHS_ENDPOINTS ?=
WORST_PATHS_SETUP_COUNT ?= 10
WORST_PATHS_HOLD_COUNT ?= 5
WORST_PATHS_SDC_PREFIX ?= constraints/cottbus_dpr_
WORST_PATHS_FAILING ?=
WORST_PATHS_ENV = PATHS_THROUGH="$(WORST_PATHS_THROUGH)" PATHS_TO="$(WORST_PATHS_TO)" PATHS_FROM="$(WORST_PATHS_FROM)" \
	PATHS_THROUGH_PINS="$(WORST_PATHS_THROUGH_PINS)" PLATFORM_TCL=$(or $(PLATFORM_DIR),build/platform)/platform.tcl PATHS_DEF=$(ROUTED_DEF) \
	PATHS_LIBERTY_DIR=$(dir $(SIGNOFF_PARASITICS))liberty

.PHONY: worst-paths

worst-paths:
	@mkdir -p $(WORST_PATHS_DIR)
	@for spef in $(SIGNOFF_PARASITICS)/SS.spef $(SIGNOFF_PARASITICS)/FF.spef; do \
		[ -f $$spef ] && [ $$spef -nt $(ROUTED_DEF) ] || \
			{ echo "worst-paths: $$spef is missing or older than $(ROUTED_DEF); run the sign-off first"; exit 1; }; \
	done
	@set -e; for job in "func SS max $(WORST_PATHS_SETUP_COUNT)" "func FF min $(WORST_PATHS_HOLD_COUNT)" "shift FF min $(WORST_PATHS_HOLD_COUNT)"; do \
		set -- $$job; \
		echo "worst-paths: $$1 $$2 $$3"; \
		$(WORST_PATHS_ENV) PATHS_MODE=$$1 PATHS_CORNER=$$2 PATHS_SIDE=$$3 PATHS_COUNT=$$4 \
			PATHS_SDC=$(WORST_PATHS_SDC_PREFIX)$$1.sdc PATHS_SPEF=$(SIGNOFF_PARASITICS)/$$2.spef \
			PATHS_REPORT=$(WORST_PATHS_DIR)/$$1_$$2_$$3.rpt \
			PATHS_FAILING=$(if $(WORST_PATHS_FAILING),$(WORST_PATHS_DIR)/$$1_$$2_$$3_failing.rpt) \
			PATHS_ENDPOINTS=$(if $(WORST_PATHS_ENDPOINTS),$(WORST_PATHS_DIR)/$$1_$$2_$$3_endpoints.rpt) \
			openroad -exit -threads 4 scripts/worst_paths.tcl > $(WORST_PATHS_DIR)/$$1_$$2_$$3.log 2>&1 || \
			{ tail -n 20 $(WORST_PATHS_DIR)/$$1_$$2_$$3.log; exit 1; }; \
	done
	@{ python3 scripts/worst_paths.py $(WORST_PATHS_DIR)/func_SS_max.rpt --count $(WORST_PATHS_SETUP_COUNT) --title "Setup, func, SS" && \
	  python3 scripts/worst_paths.py $(WORST_PATHS_DIR)/func_FF_min.rpt --count $(WORST_PATHS_HOLD_COUNT) --title "Hold, func, FF" && \
	  python3 scripts/worst_paths.py $(WORST_PATHS_DIR)/shift_FF_min.rpt --count $(WORST_PATHS_HOLD_COUNT) --title "Hold, shift, FF"; \
	} > $(WORST_PATHS_DIR)/worst_paths.rst
	@echo "worst-paths: tables in $(WORST_PATHS_DIR)/worst_paths.rst"
