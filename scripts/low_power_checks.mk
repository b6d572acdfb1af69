# Checks of the low-power part

# The part's settings file reads the compact part's, whose outline, utilization and pin
# settings these checks take; its own lines concern the clock tree and scan order.
LOW_POWER_CHECK_SETTINGS := --settings flow/config.tcl --part-settings flow/compact.tcl
LOW_POWER_CHECK_DIR ?= $(LOW_POWER_DIR)/checks
LOW_POWER_MAP = $(LOW_POWER_FINAL_DIR)/spare_map.csv
LOW_POWER_CASES := tests/low_power

.PHONY: check-floorplan-low-power check-floorplan-low-power-place utilization-low-power clock-check-gates-bad

# Starting utilization from the part's own floorplan, the rest on its final layout
check-floorplan-low-power: low-power-final
	python3 scripts/check_floorplan.py $(LOW_POWER_CHECK_SETTINGS) --floorplan-def $(LOW_POWER_LAYOUT_DIR)/1_floorplan.def \
	  --placed-def $(LOW_POWER_FINAL_DIR)/final.def --chains $(LOW_POWER_FINAL_DIR)/scan_chains.txt --lef $(LAYOUT_LEFS) \
	  --spare-map $(LOW_POWER_MAP)

# The same on the placement, before the clock tree and the spare cells
check-floorplan-low-power-place: low-power-place
	python3 scripts/check_floorplan.py $(LOW_POWER_CHECK_SETTINGS) --floorplan-def $(LOW_POWER_LAYOUT_DIR)/1_floorplan.def \
	  --placed-def $(LOW_POWER_LAYOUT_DIR)/3_place.def --chains $(LOW_POWER_LAYOUT_DIR)/scan_chains.txt --lef $(LAYOUT_LEFS)

# Slew limits at the macro clock pins: sign-off's clock-pin limit at TT, and at SS the
# macros' own Liberty limit (their slew tables end at 0.227 ns)
LOW_POWER_MACRO_SLEW := TT=60 SS=227

# Routed utilization against the part's own limit
utilization-low-power: low-power-final
	python3 scripts/utilization.py $(LOW_POWER_FINAL_DIR)/final.def $(LOW_POWER_CHECK_SETTINGS)

# Own checks of the low-power part's layout
LOW_POWER_SIGNOFF = build/signoff/cottbus_dpr_low_power
LOW_POWER_SPARE_SETTINGS := --settings $(SPARES_SETTINGS) --settings flow/low_power_spares.tcl

.PHONY: own-checks-low-power spare-check-low-power spare-check-low-power-bad hold-classes-low-power \
	handoff-low-power handoff-ir-low-power handoff-check-low-power worst-paths-low-power

own-checks-low-power: low-power
	$(MAKE) vt-check VT_NETLIST=$(LOW_POWER_SYNTH_DIR)/cottbus_dpr.v
	$(MAKE) vt-check VT_NETLIST=$(LOW_POWER_FINAL_DIR)/final.def
	FOURSTATE_DIR=$(LOW_POWER_DIR)/fourstate $(MAKE) scan-shift FOURSTATE_LAYOUT_DIR=$(LOW_POWER_FINAL_DIR)
	$(MAKE) clock-check ROUTED_DEF=$(LOW_POWER_FINAL_DIR)/final.def ROUTED_SPEF=$(LOW_POWER_FINAL_DIR)/final_SS.spef \
	  CLOCK_CHECK_OUT=$(LOW_POWER_DIR)/clock_check CLOCK_CHECK_SPARES=$(LOW_POWER_MAP) \
	  CLOCK_CHECK_MACRO_SLEW="$(LOW_POWER_MACRO_SLEW)"
	$(MAKE) clock-wires ROUTED_DEF=$(LOW_POWER_FINAL_DIR)/final.def
	$(MAKE) utilization-low-power
	$(MAKE) check-floorplan-low-power
	$(MAKE) spare-check-low-power
	$(MAKE) hold-classes-low-power

spare-check-low-power: low-power $(SPARE_CHECK_PLATFORM)/manifest.json
	@mkdir -p $(LOW_POWER_DIR)/spare_check
	$(SPARE_CHECK) --def $(LOW_POWER_FINAL_DIR)/final.def --map $(LOW_POWER_MAP) --chains $(LOW_POWER_FINAL_DIR)/scan_chains.txt \
	  $(LOW_POWER_SPARE_SETTINGS)

# Expect the low-power layout to be refused against release 1.2's revision value
spare-check-low-power-bad: low-power $(SPARE_CHECK_PLATFORM)/manifest.json
	@mkdir -p $(LOW_POWER_DIR)/spare_check
	@$(SPARE_CHECK) --def $(LOW_POWER_FINAL_DIR)/final.def --map $(LOW_POWER_MAP) --chains $(LOW_POWER_FINAL_DIR)/scan_chains.txt \
		--settings $(SPARES_SETTINGS) > $(LOW_POWER_DIR)/spare_check/revision_bad.log 2>&1; \
	status=$$?; grep "FAIL" $(LOW_POWER_DIR)/spare_check/revision_bad.log; \
	if [ $$status -eq 1 ] && grep -q "FAIL revision value: ID\[7:0\] reads 0x03" $(LOW_POWER_DIR)/spare_check/revision_bad.log; then \
		echo "spare-check-low-power-bad: refused as expected"; \
	else \
		echo "spare-check-low-power-bad: the low-power part's revision group was not refused against 0x02"; exit 1; \
	fi

# Hold buffers by class, the low-power part's beside release 1.3's
hold-classes-low-power: low-power
	$(MAKE) hold-classes HOLD_DEF=$(LOW_POWER_FINAL_DIR)/final.def HOLD_OUT=$(LOW_POWER_DIR)/hold_classes/low_power.txt
	$(MAKE) hold-classes HOLD_DEF=$(ECO2_LAYOUT_DIR)/final.def HOLD_OUT=$(LOW_POWER_DIR)/hold_classes/release_1.3.txt

# Hand-off views of the low-power part, with its spare map
LOW_POWER_HANDOFF_DIR = $(LOW_POWER_DIR)/handoff
LOW_POWER_HANDOFF_ARGS = LAYOUT_DIR=$(LOW_POWER_FINAL_DIR) HANDOFF_DIR=$(LOW_POWER_HANDOFF_DIR) \
	HANDOFF_LAYOUT_DONE=$(LOW_POWER_FINAL_DIR)/final.done $(LOW_POWER_PART) LAYOUT_SDC=constraints/cottbus_dpr_flow.sdc \
	HANDOFF_PART_SETTINGS=flow/compact.tcl SYNTH_DIR=$(LOW_POWER_SYNTH_DIR) SYNTH_FILES="$(LOW_POWER_RTL_FILES)"

handoff-low-power: low-power
	$(MAKE) handoff $(LOW_POWER_HANDOFF_ARGS)
	cp $(LOW_POWER_MAP) $(LOW_POWER_HANDOFF_DIR)/cottbus_dpr.spare_map.csv

# IR figures of the low-power part's sign-off, which the hand-off carries beside the views
handoff-ir-low-power:
	python3 scripts/ir_figures.py --report $(LOW_POWER_SIGNOFF)/report.json --release "release 1.6, the low-power part" \
	  --out $(LOW_POWER_HANDOFF_DIR)/cottbus_dpr.ir_drop.csv

handoff-check-low-power: handoff-low-power handoff-ir-low-power
	$(MAKE) handoff-check $(LOW_POWER_HANDOFF_ARGS) HANDOFF_SIGNOFF_REPORT=$(LOW_POWER_SIGNOFF)/report.json \
	  HANDOFF_CHECK_DIR=$(LOW_POWER_DIR)/handoff_check HANDOFF_SPARE_MAP=$(LOW_POWER_HANDOFF_DIR)/cottbus_dpr.spare_map.csv \
	  HANDOFF_VT_NETLISTS="$(LOW_POWER_SYNTH_DIR)/cottbus_dpr.v $(LOW_POWER_FINAL_DIR)/final.v $(LOW_POWER_HANDOFF_DIR)/cottbus_dpr.v"
	cmp $(LOW_POWER_MAP) $(LOW_POWER_HANDOFF_DIR)/cottbus_dpr.spare_map.csv

# Worst paths of the low-power layout on its sign-off parasitics, and those into the
# macro clock gates' enables, which are timed to the gates' early clock pins
worst-paths-low-power:
	$(MAKE) worst-paths ROUTED_DEF=$(LOW_POWER_FINAL_DIR)/final.def WORST_PATHS_DIR=$(LOW_POWER_DIR)/worst_paths \
	  SIGNOFF_PARASITICS=$(LOW_POWER_SIGNOFF)/parasitics
	$(MAKE) worst-paths ROUTED_DEF=$(LOW_POWER_FINAL_DIR)/final.def WORST_PATHS_DIR=$(LOW_POWER_DIR)/worst_paths_gates \
	  SIGNOFF_PARASITICS=$(LOW_POWER_SIGNOFF)/parasitics WORST_PATHS_TO="*u_clock_gate.u_icg/ENA" WORST_PATHS_SETUP_COUNT=7 \
	  WORST_PATHS_HOLD_COUNT=7


# Expect a report with the macro gates and pins on time to pass, one whose even-table
# gate is 100 ps earlier to be refused by the skew over registers, gates and macro pins,
# and one whose odd-table clock pin has 300 ps of slew to be refused at SS
LOW_POWER_GATES_REPORT := $(LOW_POWER_CASES)/clock_report_gates.txt

clock-check-gates-bad:
	@mkdir -p $(LOW_POWER_CHECK_DIR)
	@python3 scripts/clock_check.py --report func_SS=$(LOW_POWER_GATES_REPORT) --macro-slew SS=227 \
		> $(LOW_POWER_CHECK_DIR)/clock_gates.log 2>&1 || \
		{ cat $(LOW_POWER_CHECK_DIR)/clock_gates.log; echo "clock-check-gates-bad: the gates on time were refused"; exit 1; }
	@grep "macro gates and" $(LOW_POWER_CHECK_DIR)/clock_gates.log
	@echo "clock-check-gates-bad: the gates and pins on time pass"
	@awk '$$1 == "gate" && $$3 ~ /u_table_even/ { $$4 = $$4 - 100 } { print }' $(LOW_POWER_GATES_REPORT) \
		> $(LOW_POWER_CHECK_DIR)/clock_report_gate_early.txt
	@python3 scripts/clock_check.py --report func_SS=$(LOW_POWER_CHECK_DIR)/clock_report_gate_early.txt --macro-slew SS=227 \
		> $(LOW_POWER_CHECK_DIR)/clock_gate_early.log 2>&1; \
	status=$$?; grep "FAIL" $(LOW_POWER_CHECK_DIR)/clock_gate_early.log; \
	if [ $$status -eq 1 ] && grep -q "FAIL clk: skew with the macro clock pins .* earliest macro gate u_shading.u_table_even.u_clock_gate.u_icg/CLK" \
		$(LOW_POWER_CHECK_DIR)/clock_gate_early.log; then \
		echo "clock-check-gates-bad: early macro gate refused as expected"; \
	else \
		echo "clock-check-gates-bad: the early macro gate was not refused"; exit 1; \
	fi
	@awk '$$1 == "slew" && $$2 ~ /u_table_odd.u_macro\/clk/ { $$3 = 300 } { print }' $(LOW_POWER_GATES_REPORT) \
		> $(LOW_POWER_CHECK_DIR)/clock_report_pin_slew.txt
	@python3 scripts/clock_check.py --report func_SS=$(LOW_POWER_CHECK_DIR)/clock_report_pin_slew.txt --macro-slew SS=227 \
		> $(LOW_POWER_CHECK_DIR)/clock_pin_slew.log 2>&1; \
	status=$$?; grep "FAIL" $(LOW_POWER_CHECK_DIR)/clock_pin_slew.log; \
	if [ $$status -eq 1 ] && grep -qF "FAIL macro clock pin u_shading.u_table_odd.u_macro/clk slew 300.0 ps over 227 ps at SS" \
		$(LOW_POWER_CHECK_DIR)/clock_pin_slew.log; then \
		echo "clock-check-gates-bad: macro pin slew refused as expected"; \
	else \
		echo "clock-check-gates-bad: the macro pin slew was not refused"; exit 1; \
	fi

# Power after each change: the sign-off's power check on each step's routed layout, with
# the readings, after make low-power-steps
.PHONY: low-power-step-power
low-power-step-power:
	@for step in gates reads; do \
	  signoff run $(LOW_POWER_SIGNOFF_CONFIG) --only power -D layout=build/low_power/step_$$step/layout \
	    --out build/signoff/low_power_step_$$step | tail -n 3 || exit 1; \
	  $(MAKE) --no-print-directory power-readings POWER_DIR=build/signoff/low_power_step_$$step \
	    READINGS_DEF=build/low_power/step_$$step/layout/final.def \
	    READINGS_OUT=build/low_power/step_$$step/power_readings.txt > /dev/null || exit 1; \
	  grep -m 1 "^total " build/low_power/step_$$step/power_readings.txt; \
	done
