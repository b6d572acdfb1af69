# Checks of the wide-stripe part

# The part's settings file sources the low-power part's, which sources the compact part's,
# so the checks read the three in that order, each over the one before.
WIDE_CHECK_SETTINGS := --settings flow/config.tcl --part-settings flow/compact.tcl flow/low_power.tcl flow/wide.tcl
WIDE_CHECK_DIR ?= $(WIDE_DIR)/checks
WIDE_MAP = $(WIDE_FINAL_DIR)/spare_map.csv
WIDE_CASES := tests/wide_layout

.PHONY: check-floorplan-wide check-floorplan-wide-place check-floorplan-wide-bad utilization-wide clock-check-wide-bad

# Starting utilization from the part's own floorplan, the rest on its final layout
check-floorplan-wide: wide-final
	python3 scripts/check_floorplan.py $(WIDE_CHECK_SETTINGS) --floorplan-def $(WIDE_LAYOUT_DIR)/1_floorplan.def \
	  --placed-def $(WIDE_FINAL_DIR)/final.def --chains $(WIDE_FINAL_DIR)/scan_chains.txt --lef $(LAYOUT_LEFS) \
	  --spare-map $(WIDE_MAP)

# The same on the placement, before the clock tree and the spare cells
check-floorplan-wide-place: wide-place
	python3 scripts/check_floorplan.py $(WIDE_CHECK_SETTINGS) --floorplan-def $(WIDE_LAYOUT_DIR)/1_floorplan.def \
	  --placed-def $(WIDE_LAYOUT_DIR)/3_place.def --chains $(WIDE_LAYOUT_DIR)/scan_chains.txt --lef $(LAYOUT_LEFS)

# Expect the stacked trial to pass against the part's settings, the rows trial to be refused
# on the column order against them, and the stacked trial to be refused on the outline and
# the macro count against the compact part's settings. The trials come from make
# wide-readings, which runs first, or from another folder given as WIDE_READINGS_DIR.
WIDE_READINGS_DIR ?= $(WIDE_DIR)
WIDE_TRIAL_FILES := 1_floorplan.def 3_place.def scan_chains.txt

# Run the floorplan check on one trial with the given settings into a log
# $(1) trial, $(2) settings, $(3) log name
define wide_trial_floorplan
	python3 scripts/check_floorplan.py $(2) --floorplan-def $(WIDE_READINGS_DIR)/reading_$(1)/1_floorplan.def \
		--placed-def $(WIDE_READINGS_DIR)/reading_$(1)/3_place.def --chains $(WIDE_READINGS_DIR)/reading_$(1)/scan_chains.txt \
		--lef $(LAYOUT_LEFS) > $(WIDE_CHECK_DIR)/$(3).log 2>&1
endef

check-floorplan-wide-bad: $(if $(filter $(WIDE_DIR),$(WIDE_READINGS_DIR)),wide-readings)
	@mkdir -p $(WIDE_CHECK_DIR)
	@for trial in stacked rows; do for file in $(WIDE_TRIAL_FILES); do \
		[ -f $(WIDE_READINGS_DIR)/reading_$$trial/$$file ] || \
		{ echo "check-floorplan-wide-bad: $(WIDE_READINGS_DIR)/reading_$$trial/$$file is missing; run make wide-readings"; exit 1; }; \
	done; done
	@$(call wide_trial_floorplan,stacked,$(WIDE_CHECK_SETTINGS),floorplan_stacked) || \
		{ grep "FAIL" $(WIDE_CHECK_DIR)/floorplan_stacked.log; \
		  echo "check-floorplan-wide-bad: the stacked trial was refused against the part's settings"; exit 1; }
	@grep "macro count\|column order" $(WIDE_CHECK_DIR)/floorplan_stacked.log
	@echo "check-floorplan-wide-bad: the stacked trial passes against the part's settings"
	@$(call wide_trial_floorplan,rows,$(WIDE_CHECK_SETTINGS),floorplan_rows_bad); \
	status=$$?; grep "FAIL" $(WIDE_CHECK_DIR)/floorplan_rows_bad.log; \
	if [ $$status -eq 1 ] && grep -q "FAIL column order: placed west to east: u_table_even | u_table_odd | u_row_0_low u_row_2_high |" \
		$(WIDE_CHECK_DIR)/floorplan_rows_bad.log; then \
		echo "check-floorplan-wide-bad: the rows trial refused on the column order as expected"; \
	else \
		echo "check-floorplan-wide-bad: the rows trial was not refused on the column order"; exit 1; \
	fi
	@$(call wide_trial_floorplan,stacked,--settings flow/config.tcl --part-settings flow/compact.tcl,floorplan_compact_bad); \
	status=$$?; grep "FAIL" $(WIDE_CHECK_DIR)/floorplan_compact_bad.log; \
	if [ $$status -eq 1 ] && grep -q "FAIL outline: die 175.878 x 138.780 um" $(WIDE_CHECK_DIR)/floorplan_compact_bad.log \
		&& grep -q "FAIL macro count: 12 macros$$" $(WIDE_CHECK_DIR)/floorplan_compact_bad.log; then \
		echo "check-floorplan-wide-bad: the stacked trial refused on the outline and macro count against the compact part as expected"; \
	else \
		echo "check-floorplan-wide-bad: the stacked trial was not refused on the outline and macro count against the compact part"; exit 1; \
	fi

# Slew limits at the macro clock pins as in the low-power part
WIDE_MACRO_SLEW := TT=60 SS=227

# Routed utilization against the part's own limit
utilization-wide: wide-final
	python3 scripts/utilization.py $(WIDE_FINAL_DIR)/final.def $(WIDE_CHECK_SETTINGS)

# Own checks of the wide part's layout
# A macro clock gate's clock pin is a node of the tree here, so the skew is held over the
# registers and the twelve macro clock pins, with the gates' arrivals reported beside it.
WIDE_SIGNOFF = build/signoff/cottbus_dpr_wide
WIDE_SPARE_SETTINGS := --settings $(SPARES_SETTINGS) --settings flow/wide_spares.tcl
WIDE_MACRO_COUNT := 12

.PHONY: own-checks-wide spare-check-wide spare-check-wide-bad hold-classes-wide \
	handoff-wide handoff-ir-wide handoff-check-wide worst-paths-wide

own-checks-wide: wide
	$(MAKE) vt-check VT_NETLIST=$(WIDE_SYNTH_DIR)/cottbus_dpr.v
	$(MAKE) vt-check VT_NETLIST=$(WIDE_FINAL_DIR)/final.def
	FOURSTATE_DIR=$(WIDE_DIR)/fourstate $(MAKE) scan-shift FOURSTATE_LAYOUT_DIR=$(WIDE_FINAL_DIR)
	$(MAKE) clock-check ROUTED_DEF=$(WIDE_FINAL_DIR)/final.def ROUTED_SPEF=$(WIDE_FINAL_DIR)/final_SS.spef \
	  CLOCK_CHECK_OUT=$(WIDE_DIR)/clock_check CLOCK_CHECK_SPARES=$(WIDE_MAP) CLOCK_CHECK_MACRO_SLEW="$(WIDE_MACRO_SLEW)" \
	  CLOCK_CHECK_GATE_SKEW=0 CLOCK_CHECK_MACRO_COUNT=$(WIDE_MACRO_COUNT)
	$(MAKE) clock-wires ROUTED_DEF=$(WIDE_FINAL_DIR)/final.def
	$(MAKE) utilization-wide
	$(MAKE) check-floorplan-wide
	$(MAKE) spare-check-wide
	$(MAKE) hold-classes-wide

spare-check-wide: wide $(SPARE_CHECK_PLATFORM)/manifest.json
	@mkdir -p $(WIDE_DIR)/spare_check
	$(SPARE_CHECK) --def $(WIDE_FINAL_DIR)/final.def --map $(WIDE_MAP) --chains $(WIDE_FINAL_DIR)/scan_chains.txt \
	  $(WIDE_SPARE_SETTINGS)

# Expect the wide layout to be refused against release 1.6's revision value
spare-check-wide-bad: wide $(SPARE_CHECK_PLATFORM)/manifest.json
	@mkdir -p $(WIDE_DIR)/spare_check
	@$(SPARE_CHECK) --def $(WIDE_FINAL_DIR)/final.def --map $(WIDE_MAP) --chains $(WIDE_FINAL_DIR)/scan_chains.txt \
		--settings $(SPARES_SETTINGS) --settings flow/low_power_spares.tcl > $(WIDE_DIR)/spare_check/revision_bad.log 2>&1; \
	status=$$?; grep "FAIL" $(WIDE_DIR)/spare_check/revision_bad.log; \
	if [ $$status -eq 1 ] && grep -q "FAIL revision value: ID\[7:0\] reads 0x04, planned 0x03" $(WIDE_DIR)/spare_check/revision_bad.log; then \
		echo "spare-check-wide-bad: refused as expected"; \
	else \
		echo "spare-check-wide-bad: the wide part's revision group was not refused against 0x03"; exit 1; \
	fi

# Hold buffers by class, the wide part's beside releases 1.5's and 1.6's
hold-classes-wide: wide
	$(MAKE) hold-classes HOLD_DEF=$(WIDE_FINAL_DIR)/final.def HOLD_OUT=$(WIDE_DIR)/hold_classes/wide.txt
	$(MAKE) hold-classes HOLD_DEF=$(COMPACT_FINAL_DIR)/final.def HOLD_OUT=$(WIDE_DIR)/hold_classes/release_1.5.txt
	$(MAKE) hold-classes HOLD_DEF=$(LOW_POWER_FINAL_DIR)/final.def HOLD_OUT=$(WIDE_DIR)/hold_classes/release_1.6.txt

# Hand-off views of the wide part, with its spare map
# The part states its own pin pitch, which the LEF check reads from its settings file.
WIDE_HANDOFF_DIR = $(WIDE_DIR)/handoff
WIDE_HANDOFF_ARGS = LAYOUT_DIR=$(WIDE_FINAL_DIR) HANDOFF_DIR=$(WIDE_HANDOFF_DIR) \
	HANDOFF_LAYOUT_DONE=$(WIDE_FINAL_DIR)/final.done $(WIDE_PART) LAYOUT_SDC=constraints/cottbus_dpr_flow.sdc \
	HANDOFF_PART_SETTINGS=flow/wide.tcl SYNTH_DIR=$(WIDE_SYNTH_DIR) SYNTH_FILES="$(WIDE_RTL_FILES)"

handoff-wide: wide
	$(MAKE) handoff $(WIDE_HANDOFF_ARGS)
	cp $(WIDE_MAP) $(WIDE_HANDOFF_DIR)/cottbus_dpr.spare_map.csv

# IR figures of the wide part's sign-off, which the hand-off carries beside the views
handoff-ir-wide:
	python3 scripts/ir_figures.py --report $(WIDE_SIGNOFF)/report.json --release "release 1.7, the wide-stripe part" \
	  --out $(WIDE_HANDOFF_DIR)/cottbus_dpr.ir_drop.csv

handoff-check-wide: handoff-wide handoff-ir-wide
	$(MAKE) handoff-check $(WIDE_HANDOFF_ARGS) HANDOFF_SIGNOFF_REPORT=$(WIDE_SIGNOFF)/report.json \
	  HANDOFF_CHECK_DIR=$(WIDE_DIR)/handoff_check HANDOFF_SPARE_MAP=$(WIDE_HANDOFF_DIR)/cottbus_dpr.spare_map.csv \
	  HANDOFF_VT_NETLISTS="$(WIDE_SYNTH_DIR)/cottbus_dpr.v $(WIDE_FINAL_DIR)/final.v $(WIDE_HANDOFF_DIR)/cottbus_dpr.v"
	cmp $(WIDE_MAP) $(WIDE_HANDOFF_DIR)/cottbus_dpr.spare_map.csv

# Worst paths of the wide layout on its sign-off parasitics, those into the macro clock
# gates' enables, and those from the high macros' read data. Every path from a high macro's
# read data must end on its wrapper's hold register or on the line buffer's stage-L+2
# capture registers, so that the half select stands after the capture registers, and the
# paths from the capture registers on to the search show it there.
WIDE_HIGH_READ_PINS := u_line_buffer.u_row_*_high.u_macro/rd_out*
WIDE_CAPTURE_CELLS := u_line_buffer.*word_l2*
WIDE_CAPTURE_ENDPOINT := ^u_line_buffer\.(u_row_[0-4]_high\.capture|([a-z]+_)?word_l2)\[
WIDE_SEARCH_PINS := u_disparity.*/D
WIDE_WORST_PATHS = $(MAKE) worst-paths ROUTED_DEF=$(WIDE_FINAL_DIR)/final.def SIGNOFF_PARASITICS=$(WIDE_SIGNOFF)/parasitics

# Hold every endpoint of the endpoint lists named after it to the capture registers
WIDE_ENDPOINT_CHECK = awk '/\((MET|VIOLATED)\)$$/ { total[FILENAME]++; if ($$1 !~ /$(WIDE_CAPTURE_ENDPOINT)/) \
	{ past[FILENAME]++; print "  past the capture registers: " $$1 } } \
	END { status = 0; for (argument = 1; argument < ARGC; argument++) { list = ARGV[argument]; \
	  printf "worst-paths-wide: %s: %d endpoints from the high read data, %d past the capture registers\n", \
	    list, total[list], past[list]; if (total[list] == 0 || past[list] > 0) status = 1 }; exit status }'

.PHONY: worst-paths-wide-endpoints-bad

worst-paths-wide:
	$(WIDE_WORST_PATHS) WORST_PATHS_DIR=$(WIDE_DIR)/worst_paths
	$(WIDE_WORST_PATHS) WORST_PATHS_DIR=$(WIDE_DIR)/worst_paths_gates WORST_PATHS_TO="*u_clock_gate.u_icg/ENA" \
	  WORST_PATHS_SETUP_COUNT=$(WIDE_MACRO_COUNT) WORST_PATHS_HOLD_COUNT=$(WIDE_MACRO_COUNT)
	$(WIDE_WORST_PATHS) WORST_PATHS_DIR=$(WIDE_DIR)/worst_paths_high_read WORST_PATHS_THROUGH_PINS="$(WIDE_HIGH_READ_PINS)" \
	  WORST_PATHS_SETUP_COUNT=20 WORST_PATHS_HOLD_COUNT=10 WORST_PATHS_ENDPOINTS=1
	$(WIDE_WORST_PATHS) WORST_PATHS_DIR=$(WIDE_DIR)/worst_paths_capture WORST_PATHS_FROM="$(WIDE_CAPTURE_CELLS)" \
	  WORST_PATHS_TO="$(WIDE_SEARCH_PINS)" WORST_PATHS_SETUP_COUNT=20 WORST_PATHS_HOLD_COUNT=10
	@$(WIDE_ENDPOINT_CHECK) $(addprefix $(WIDE_DIR)/worst_paths_high_read/,func_SS_max_endpoints.rpt \
	  func_FF_min_endpoints.rpt shift_FF_min_endpoints.rpt) || \
	  { echo "worst-paths-wide: FAIL, a path from a high macro's read data ends past the capture registers"; exit 1; }
	@echo "worst-paths-wide: tables in $(WIDE_DIR)/worst_paths*/worst_paths.rst"

# Expect a list of endpoints on the capture registers to pass, and the same list with a
# search register among them to be refused
worst-paths-wide-endpoints-bad:
	@mkdir -p $(WIDE_CHECK_DIR)
	@$(WIDE_ENDPOINT_CHECK) $(WIDE_CASES)/high_read_endpoints.rpt > $(WIDE_CHECK_DIR)/endpoints.log 2>&1 || \
		{ cat $(WIDE_CHECK_DIR)/endpoints.log; echo "worst-paths-wide-endpoints-bad: the capture registers were refused"; exit 1; }
	@cat $(WIDE_CHECK_DIR)/endpoints.log
	@$(WIDE_ENDPOINT_CHECK) $(WIDE_CASES)/high_read_endpoints.rpt $(WIDE_CASES)/high_read_endpoints_bad.rpt \
		> $(WIDE_CHECK_DIR)/endpoints_bad.log 2>&1; \
	status=$$?; cat $(WIDE_CHECK_DIR)/endpoints_bad.log; \
	if [ $$status -eq 1 ] && grep -qF "past the capture registers: u_disparity.right_upper[274]" $(WIDE_CHECK_DIR)/endpoints_bad.log \
		&& grep -q "high_read_endpoints_bad.rpt: 6 endpoints from the high read data, 1 past" $(WIDE_CHECK_DIR)/endpoints_bad.log; then \
		echo "worst-paths-wide-endpoints-bad: the search register refused as expected"; \
	else \
		echo "worst-paths-wide-endpoints-bad: the search register was not refused"; exit 1; \
	fi

# Expect a report with the twelve macro gates and pins on time to pass with the gates beside
# the skew, one whose row 2 high macro clock pin is 100 ps early to be refused by the skew,
# and one whose row 2 high macro gate is 100 ps early to pass with the gate reported, where
# the low-power part's rule, gates inside the skew, refuses it. The low-power part's report,
# with seven macros, must be refused on the macro count.
WIDE_GATES_REPORT := $(WIDE_CASES)/clock_report_gates.txt
WIDE_CLOCK_CHECK = python3 scripts/clock_check.py --macro-slew SS=227 --macro-count $(WIDE_MACRO_COUNT)

clock-check-wide-bad:
	@mkdir -p $(WIDE_CHECK_DIR)
	@$(WIDE_CLOCK_CHECK) --gates-outside-skew --report func_SS=$(WIDE_GATES_REPORT) > $(WIDE_CHECK_DIR)/clock_gates.log 2>&1 || \
		{ cat $(WIDE_CHECK_DIR)/clock_gates.log; echo "clock-check-wide-bad: the gates and pins on time were refused"; exit 1; }
	@grep "registers and 12 macros\|12 macro gates beside the skew" $(WIDE_CHECK_DIR)/clock_gates.log
	@echo "clock-check-wide-bad: the gates and pins on time pass"
	@awk '$$1 == "macro" && $$3 ~ /u_row_2_high.u_macro\/clk/ { $$4 = $$4 - 100 } { print }' $(WIDE_GATES_REPORT) \
		> $(WIDE_CHECK_DIR)/clock_report_pin_early.txt
	@$(WIDE_CLOCK_CHECK) --gates-outside-skew --report func_SS=$(WIDE_CHECK_DIR)/clock_report_pin_early.txt \
		> $(WIDE_CHECK_DIR)/clock_pin_early.log 2>&1; \
	status=$$?; grep "FAIL" $(WIDE_CHECK_DIR)/clock_pin_early.log; \
	if [ $$status -eq 1 ] && grep -q "FAIL clk: skew with the macro clock pins .* earliest macro u_line_buffer.u_row_2_high.u_macro/clk" \
		$(WIDE_CHECK_DIR)/clock_pin_early.log; then \
		echo "clock-check-wide-bad: early macro clock pin refused as expected"; \
	else \
		echo "clock-check-wide-bad: the early macro clock pin was not refused"; exit 1; \
	fi
	@awk '$$1 == "gate" && $$3 ~ /u_row_2_high.u_clock_gate/ { $$4 = $$4 - 100 } { print }' $(WIDE_GATES_REPORT) \
		> $(WIDE_CHECK_DIR)/clock_report_gate_early.txt
	@$(WIDE_CLOCK_CHECK) --gates-outside-skew --report func_SS=$(WIDE_CHECK_DIR)/clock_report_gate_early.txt \
		> $(WIDE_CHECK_DIR)/clock_gate_early.log 2>&1 || \
		{ grep "FAIL" $(WIDE_CHECK_DIR)/clock_gate_early.log; echo "clock-check-wide-bad: the early macro gate was refused"; exit 1; }
	@if grep "12 macro gates beside the skew .* earliest u_line_buffer.u_row_2_high.u_clock_gate.u_icg/CLK" \
		$(WIDE_CHECK_DIR)/clock_gate_early.log; then \
		echo "clock-check-wide-bad: early macro gate passes beside the skew and is reported, as expected"; \
	else \
		echo "clock-check-wide-bad: the early macro gate was not reported beside the skew"; exit 1; \
	fi
	@$(WIDE_CLOCK_CHECK) --report func_SS=$(WIDE_CHECK_DIR)/clock_report_gate_early.txt \
		> $(WIDE_CHECK_DIR)/clock_gate_early_inside.log 2>&1; \
	status=$$?; grep "FAIL" $(WIDE_CHECK_DIR)/clock_gate_early_inside.log; \
	if [ $$status -eq 1 ] && grep -q "FAIL clk: skew with the macro clock pins .* earliest macro gate u_line_buffer.u_row_2_high.u_clock_gate.u_icg/CLK" \
		$(WIDE_CHECK_DIR)/clock_gate_early_inside.log; then \
		echo "clock-check-wide-bad: the same gate refused with the gates inside the skew, as expected"; \
	else \
		echo "clock-check-wide-bad: the early macro gate was not refused with the gates inside the skew"; exit 1; \
	fi
	@$(WIDE_CLOCK_CHECK) --gates-outside-skew --report func_SS=$(LOW_POWER_GATES_REPORT) > $(WIDE_CHECK_DIR)/clock_seven.log 2>&1; \
	status=$$?; grep "FAIL" $(WIDE_CHECK_DIR)/clock_seven.log; \
	if [ $$status -eq 1 ] && grep -q "FAIL 7 macro clock pins and 7 macro clock gates where 12 of each are planned" \
		$(WIDE_CHECK_DIR)/clock_seven.log; then \
		echo "clock-check-wide-bad: the low-power part's seven macros refused on the count as expected"; \
	else \
		echo "clock-check-wide-bad: the low-power part's seven macros were not refused on the count"; exit 1; \
	fi
