# Checks of the 900 MHz grade

GRADE900_MAP = $(GRADE900_FINAL_DIR)/spare_map.csv
GRADE900_SIGNOFF = build/signoff/cottbus_dpr_900
GRADE900_SPARE_SETTINGS := --settings $(SPARES_SETTINGS) --settings flow/grade900_spares.tcl
GRADE900_MODES := func=constraints/cottbus_dpr_900_func.sdc shift=constraints/cottbus_dpr_900_shift.sdc

.PHONY: grade900-design-check grade900-design-check-bad grade900-distance own-checks-grade900 \
	check-floorplan-grade900 spare-check-grade900 spare-check-grade900-bad \
	handoff-grade900 handoff-ir-grade900 ir-figures-bad handoff-check-grade900 worst-paths-grade900

# The grade's design description is release 1.3's with the grade's clock
grade900-design-check:
	python3 scripts/grade_design.py --check

# Expect release 1.3's description, at the 800 MHz part's clock, to be refused as the grade's
grade900-design-check-bad:
	@python3 scripts/grade_design.py --check --out eco/eco2/design.json > $(BUILD_DIR)/grade900_design_bad.log 2>&1; \
	status=$$?; cat $(BUILD_DIR)/grade900_design_bad.log; \
	if [ $$status -eq 1 ] && grep -q "FAIL eco/eco2/design.json differs" $(BUILD_DIR)/grade900_design_bad.log; then \
		echo "grade900-design-check-bad: refused as expected"; \
	else \
		echo "grade900-design-check-bad: release 1.3's description was not refused"; exit 1; \
	fi

# Release 1.3's routed layout timed with the grade's constraints, on its sign-off parasitics
grade900-distance:
	$(MAKE) worst-paths ROUTED_DEF=$(ECO2_LAYOUT_DIR)/final.def SIGNOFF_PARASITICS=build/signoff/cottbus_dpr_eco2/parasitics \
	  WORST_PATHS_DIR=$(GRADE900_DIR)/distance WORST_PATHS_SDC_PREFIX=constraints/cottbus_dpr_900_ WORST_PATHS_FAILING=1
	python3 scripts/failing_summary.py --failing $(GRADE900_DIR)/distance/func_SS_max_failing.rpt \
	  --paths $(GRADE900_DIR)/distance/func_SS_max.rpt > $(GRADE900_DIR)/distance/summary.rst

# Own checks of the grade's layout
# The four-state check is release 1.3's, since the RTL is the same.
own-checks-grade900: grade900
	$(MAKE) vt-check VT_NETLIST=$(GRADE900_SYNTH_DIR)/cottbus_dpr.v
	$(MAKE) vt-check VT_NETLIST=$(GRADE900_FINAL_DIR)/final.def
	FOURSTATE_DIR=$(GRADE900_DIR)/fourstate $(MAKE) scan-shift FOURSTATE_LAYOUT_DIR=$(GRADE900_FINAL_DIR)
	$(MAKE) clock-check ROUTED_DEF=$(GRADE900_FINAL_DIR)/final.def ROUTED_SPEF=$(GRADE900_FINAL_DIR)/final_SS.spef \
	  CLOCK_CHECK_OUT=$(GRADE900_DIR)/clock_check CLOCK_CHECK_SPARES=$(GRADE900_MAP) CLOCK_CHECK_MODES="$(GRADE900_MODES)"
	$(MAKE) clock-wires ROUTED_DEF=$(GRADE900_FINAL_DIR)/final.def
	$(MAKE) utilization UTILIZATION_DEF=$(GRADE900_FINAL_DIR)/final.def UTILIZATION_MAX=$(UTILIZATION_MAX)
	$(MAKE) check-floorplan-grade900
	$(MAKE) spare-check-grade900

# Starting utilization from the grade's own floorplan, the rest on its final layout
check-floorplan-grade900: grade900
	python3 scripts/check_floorplan.py --settings flow/config.tcl --floorplan-def $(GRADE900_LAYOUT_DIR)/1_floorplan.def \
	  --placed-def $(GRADE900_FINAL_DIR)/final.def --chains $(GRADE900_FINAL_DIR)/scan_chains.txt --lef $(LAYOUT_LEFS) \
	  --spare-map $(GRADE900_MAP)

spare-check-grade900: grade900 $(SPARE_CHECK_PLATFORM)/manifest.json
	@mkdir -p $(GRADE900_DIR)/spare_check
	$(SPARE_CHECK) --def $(GRADE900_FINAL_DIR)/final.def --map $(GRADE900_MAP) --chains $(GRADE900_FINAL_DIR)/scan_chains.txt \
	  $(GRADE900_SPARE_SETTINGS)

# Expect the grade's layout to be refused against release 1.2's revision value
spare-check-grade900-bad: grade900 $(SPARE_CHECK_PLATFORM)/manifest.json
	@mkdir -p $(GRADE900_DIR)/spare_check
	@$(SPARE_CHECK) --def $(GRADE900_FINAL_DIR)/final.def --map $(GRADE900_MAP) --chains $(GRADE900_FINAL_DIR)/scan_chains.txt \
		--settings $(SPARES_SETTINGS) > $(GRADE900_DIR)/spare_check/revision_bad.log 2>&1; \
	status=$$?; grep "FAIL" $(GRADE900_DIR)/spare_check/revision_bad.log; \
	if [ $$status -eq 1 ] && grep -q "FAIL revision value: ID\[7:0\] reads 0x03" $(GRADE900_DIR)/spare_check/revision_bad.log; then \
		echo "spare-check-grade900-bad: refused as expected"; \
	else \
		echo "spare-check-grade900-bad: the grade's revision group was not refused against 0x02"; exit 1; \
	fi

# Hand-off views of the grade, with its spare map
GRADE900_HANDOFF_DIR = $(GRADE900_DIR)/handoff
GRADE900_HANDOFF_ARGS = LAYOUT_DIR=$(GRADE900_FINAL_DIR) HANDOFF_DIR=$(GRADE900_HANDOFF_DIR) \
	HANDOFF_LAYOUT_DONE=$(GRADE900_FINAL_DIR)/final.done $(GRADE900_PART) LAYOUT_SDC=constraints/cottbus_dpr_flow.sdc \
	HANDOFF_CLOCK_SDC=constraints/cottbus_dpr_900_clock.sdc HANDOFF_SDC_PREFIX=constraints/cottbus_dpr_900_ \
	SYNTH_DIR=$(GRADE900_SYNTH_DIR) SYNTH_FILES="$(ECO2_RTL_FILES)"

handoff-grade900: grade900
	$(MAKE) handoff $(GRADE900_HANDOFF_ARGS)
	cp $(GRADE900_MAP) $(GRADE900_HANDOFF_DIR)/cottbus_dpr.spare_map.csv

# IR figures of the grade's sign-off, which the hand-off carries beside the views
handoff-ir-grade900:
	python3 scripts/ir_figures.py --report $(GRADE900_SIGNOFF)/report.json --release "release 1.4, the 900 MHz grade" \
	  --out $(GRADE900_HANDOFF_DIR)/cottbus_dpr.ir_drop.csv

# Expect a sign-off report whose drop line cannot be read to be refused
ir-figures-bad:
	@python3 scripts/ir_figures.py --report tests/grade900/report_ir_unread.json --release bad \
		--out $(BUILD_DIR)/ir_figures_bad/ir_drop.csv > $(BUILD_DIR)/ir_figures_bad.log 2>&1; \
	status=$$?; cat $(BUILD_DIR)/ir_figures_bad.log; \
	if [ $$status -eq 1 ] && grep -q "FAIL cannot read the ir item drop/VDD" $(BUILD_DIR)/ir_figures_bad.log; then \
		echo "ir-figures-bad: refused as expected"; \
	else \
		echo "ir-figures-bad: the unreadable drop line was not refused"; exit 1; \
	fi

handoff-check-grade900: handoff-grade900 handoff-ir-grade900
	$(MAKE) handoff-check $(GRADE900_HANDOFF_ARGS) HANDOFF_SIGNOFF_REPORT=$(GRADE900_SIGNOFF)/report.json \
	  HANDOFF_CHECK_DIR=$(GRADE900_DIR)/handoff_check HANDOFF_SPARE_MAP=$(GRADE900_HANDOFF_DIR)/cottbus_dpr.spare_map.csv \
	  HANDOFF_VT_NETLISTS="$(GRADE900_SYNTH_DIR)/cottbus_dpr.v $(GRADE900_FINAL_DIR)/final.v $(GRADE900_HANDOFF_DIR)/cottbus_dpr.v"
	cmp $(GRADE900_MAP) $(GRADE900_HANDOFF_DIR)/cottbus_dpr.spare_map.csv

# Worst paths of the grade's layout on its sign-off parasitics
worst-paths-grade900:
	$(MAKE) worst-paths ROUTED_DEF=$(GRADE900_FINAL_DIR)/final.def WORST_PATHS_DIR=$(GRADE900_DIR)/worst_paths \
	  SIGNOFF_PARASITICS=$(GRADE900_SIGNOFF)/parasitics WORST_PATHS_SDC_PREFIX=constraints/cottbus_dpr_900_

# Clock periods appear only in the clock settings
.PHONY: period-literals period-literals-bad

period-literals:
	python3 scripts/period_literals.py

# Expect a constraint file with the grade's period written out to be refused
period-literals-bad:
	@python3 scripts/period_literals.py tests/grade900/period_literal_bad.sdc > $(BUILD_DIR)/period_literals_bad.log 2>&1; \
	status=$$?; cat $(BUILD_DIR)/period_literals_bad.log; \
	if [ $$status -eq 1 ] && grep -q "FAIL tests/grade900/period_literal_bad.sdc:3:" $(BUILD_DIR)/period_literals_bad.log; then \
		echo "period-literals-bad: refused as expected"; \
	else \
		echo "period-literals-bad: the period literal was not refused"; exit 1; \
	fi
