# Checks of the compact part

COMPACT_CHECK_SETTINGS := --settings flow/config.tcl --part-settings flow/compact.tcl
COMPACT_CHECK_DIR ?= $(COMPACT_DIR)/checks
COMPACT_MAP = $(COMPACT_FINAL_DIR)/spare_map.csv
COMPACT_CASES := tests/compact

.PHONY: check-floorplan-compact check-floorplan-compact-place check-floorplan-compact-bad \
	utilization-compact utilization-compact-bad clock-check-macros-bad

# Starting utilization from the part's own floorplan, the rest on its final layout
check-floorplan-compact: compact-final
	python3 scripts/check_floorplan.py $(COMPACT_CHECK_SETTINGS) --floorplan-def $(COMPACT_LAYOUT_DIR)/1_floorplan.def \
	  --placed-def $(COMPACT_FINAL_DIR)/final.def --chains $(COMPACT_FINAL_DIR)/scan_chains.txt --lef $(LAYOUT_LEFS) \
	  --spare-map $(COMPACT_MAP)

# The same on the placement, before the clock tree and the spare cells
check-floorplan-compact-place: compact-place
	python3 scripts/check_floorplan.py $(COMPACT_CHECK_SETTINGS) --floorplan-def $(COMPACT_LAYOUT_DIR)/1_floorplan.def \
	  --placed-def $(COMPACT_LAYOUT_DIR)/3_place.def --chains $(COMPACT_LAYOUT_DIR)/scan_chains.txt --lef $(LAYOUT_LEFS)

# Expect release 1.3's floorplan to be refused against the part's settings. Release 1.3
# keeps release 1.0's floorplan, so release 1.0's floorplan and placement stand for it.
check-floorplan-compact-bad: $(BUILD_DIR)/layout/3_place.odb
	@mkdir -p $(COMPACT_CHECK_DIR)
	@python3 scripts/check_floorplan.py $(COMPACT_CHECK_SETTINGS) --floorplan-def $(BUILD_DIR)/layout/1_floorplan.def \
		--placed-def $(BUILD_DIR)/layout/3_place.def --chains $(BUILD_DIR)/layout/scan_chains.txt --lef $(LAYOUT_LEFS) \
		> $(COMPACT_CHECK_DIR)/floorplan_bad.log 2>&1; \
	status=$$?; grep "FAIL" $(COMPACT_CHECK_DIR)/floorplan_bad.log; \
	if [ $$status -eq 1 ] && grep -q "FAIL outline: die 216.810 x 108.270 um" $(COMPACT_CHECK_DIR)/floorplan_bad.log \
		&& grep -q "FAIL utilization: .* target 68.1 +- 1" $(COMPACT_CHECK_DIR)/floorplan_bad.log; then \
		echo "check-floorplan-compact-bad: release 1.3's outline and utilization refused as expected"; \
	else \
		echo "check-floorplan-compact-bad: release 1.3's floorplan was not refused by outline and utilization"; exit 1; \
	fi

# Routed utilization against the part's own limit
utilization-compact: compact-final
	python3 scripts/utilization.py $(COMPACT_FINAL_DIR)/final.def $(COMPACT_CHECK_SETTINGS)

# Expect the part's routed layout to be refused against the common settings' limit
COMPACT_UTILIZATION_BAD_DEF ?= $(COMPACT_FINAL_DIR)/final.def

utilization-compact-bad: compact-final
	@mkdir -p $(COMPACT_CHECK_DIR)
	@python3 scripts/utilization.py $(COMPACT_UTILIZATION_BAD_DEF) --settings flow/config.tcl \
		> $(COMPACT_CHECK_DIR)/utilization_bad.log 2>&1; \
	status=$$?; cat $(COMPACT_CHECK_DIR)/utilization_bad.log; \
	if [ $$status -eq 1 ] && grep -q "utilization: FAIL, .* (bound 60.0%, routed_utilization_limit of flow/config.tcl)" \
		$(COMPACT_CHECK_DIR)/utilization_bad.log; then \
		echo "utilization-compact-bad: refused as expected against the common limit"; \
	else \
		echo "utilization-compact-bad: the part's layout was not refused against the common limit"; exit 1; \
	fi

# Expect a report with the macro clock pins on time to pass and one whose table_even clock
# is 100 ps early to be refused by the skew over registers and macros
clock-check-macros-bad:
	@mkdir -p $(COMPACT_CHECK_DIR)
	@python3 scripts/clock_check.py --report func_SS=$(COMPACT_CASES)/clock_report_macros.txt \
		> $(COMPACT_CHECK_DIR)/clock_macros.log 2>&1 || \
		{ cat $(COMPACT_CHECK_DIR)/clock_macros.log; echo "clock-check-macros-bad: the macros on time were refused"; exit 1; }
	@grep "macros  min" $(COMPACT_CHECK_DIR)/clock_macros.log
	@echo "clock-check-macros-bad: the macros on time pass"
	@python3 scripts/clock_check.py --report func_SS=$(COMPACT_CASES)/clock_report_macro_early.txt \
		> $(COMPACT_CHECK_DIR)/clock_macro_early.log 2>&1; \
	status=$$?; grep "table_even\|FAIL" $(COMPACT_CHECK_DIR)/clock_macro_early.log; \
	if [ $$status -eq 1 ] && grep -qF "FAIL clk: skew with the macro clock pins 117.8 ps over 80 ps, earliest macro u_shading.u_table_even.u_macro/clk 128.9 ps (-100.0 ps from the register mean)" \
		$(COMPACT_CHECK_DIR)/clock_macro_early.log; then \
		echo "clock-check-macros-bad: early macro clock refused as expected"; \
	else \
		echo "clock-check-macros-bad: the early macro clock was not refused"; exit 1; \
	fi

# Own checks of the compact part's layout
# The four-state check is release 1.3's, since the RTL is the same.
COMPACT_SIGNOFF = build/signoff/cottbus_dpr_compact
COMPACT_SPARE_SETTINGS := --settings $(SPARES_SETTINGS) --settings flow/compact_spares.tcl

.PHONY: own-checks-compact spare-check-compact spare-check-compact-bad hold-classes-compact \
	handoff-compact handoff-ir-compact handoff-check-compact worst-paths-compact

own-checks-compact: compact
	$(MAKE) vt-check VT_NETLIST=$(COMPACT_SYNTH_DIR)/cottbus_dpr.v
	$(MAKE) vt-check VT_NETLIST=$(COMPACT_FINAL_DIR)/final.def
	FOURSTATE_DIR=$(COMPACT_DIR)/fourstate $(MAKE) scan-shift FOURSTATE_LAYOUT_DIR=$(COMPACT_FINAL_DIR)
	$(MAKE) clock-check ROUTED_DEF=$(COMPACT_FINAL_DIR)/final.def ROUTED_SPEF=$(COMPACT_FINAL_DIR)/final_SS.spef \
	  CLOCK_CHECK_OUT=$(COMPACT_DIR)/clock_check CLOCK_CHECK_SPARES=$(COMPACT_MAP)
	$(MAKE) clock-wires ROUTED_DEF=$(COMPACT_FINAL_DIR)/final.def
	$(MAKE) utilization-compact
	$(MAKE) check-floorplan-compact
	$(MAKE) spare-check-compact
	$(MAKE) hold-classes-compact

spare-check-compact: compact $(SPARE_CHECK_PLATFORM)/manifest.json
	@mkdir -p $(COMPACT_DIR)/spare_check
	$(SPARE_CHECK) --def $(COMPACT_FINAL_DIR)/final.def --map $(COMPACT_MAP) --chains $(COMPACT_FINAL_DIR)/scan_chains.txt \
	  $(COMPACT_SPARE_SETTINGS)

# Expect the compact layout to be refused against release 1.2's revision value
spare-check-compact-bad: compact $(SPARE_CHECK_PLATFORM)/manifest.json
	@mkdir -p $(COMPACT_DIR)/spare_check
	@$(SPARE_CHECK) --def $(COMPACT_FINAL_DIR)/final.def --map $(COMPACT_MAP) --chains $(COMPACT_FINAL_DIR)/scan_chains.txt \
		--settings $(SPARES_SETTINGS) > $(COMPACT_DIR)/spare_check/revision_bad.log 2>&1; \
	status=$$?; grep "FAIL" $(COMPACT_DIR)/spare_check/revision_bad.log; \
	if [ $$status -eq 1 ] && grep -q "FAIL revision value: ID\[7:0\] reads 0x03" $(COMPACT_DIR)/spare_check/revision_bad.log; then \
		echo "spare-check-compact-bad: refused as expected"; \
	else \
		echo "spare-check-compact-bad: the compact part's revision group was not refused against 0x02"; exit 1; \
	fi

# Hold buffers by class, the compact part's beside release 1.3's
hold-classes-compact: compact
	$(MAKE) hold-classes HOLD_DEF=$(COMPACT_FINAL_DIR)/final.def HOLD_OUT=$(COMPACT_DIR)/hold_classes/compact.txt
	$(MAKE) hold-classes HOLD_DEF=$(ECO2_LAYOUT_DIR)/final.def HOLD_OUT=$(COMPACT_DIR)/hold_classes/release_1.3.txt

# Hand-off views of the compact part, with its spare map
COMPACT_HANDOFF_DIR = $(COMPACT_DIR)/handoff
COMPACT_HANDOFF_ARGS = LAYOUT_DIR=$(COMPACT_FINAL_DIR) HANDOFF_DIR=$(COMPACT_HANDOFF_DIR) \
	HANDOFF_LAYOUT_DONE=$(COMPACT_FINAL_DIR)/final.done $(COMPACT_PART) LAYOUT_SDC=constraints/cottbus_dpr_flow.sdc \
	HANDOFF_PART_SETTINGS=flow/compact.tcl SYNTH_DIR=$(COMPACT_SYNTH_DIR) SYNTH_FILES="$(ECO2_RTL_FILES)"

handoff-compact: compact
	$(MAKE) handoff $(COMPACT_HANDOFF_ARGS)
	cp $(COMPACT_MAP) $(COMPACT_HANDOFF_DIR)/cottbus_dpr.spare_map.csv

# IR figures of the compact part's sign-off, which the hand-off carries beside the views
handoff-ir-compact:
	python3 scripts/ir_figures.py --report $(COMPACT_SIGNOFF)/report.json --release "release 1.5, the compact part" \
	  --out $(COMPACT_HANDOFF_DIR)/cottbus_dpr.ir_drop.csv

handoff-check-compact: handoff-compact handoff-ir-compact
	$(MAKE) handoff-check $(COMPACT_HANDOFF_ARGS) HANDOFF_SIGNOFF_REPORT=$(COMPACT_SIGNOFF)/report.json \
	  HANDOFF_CHECK_DIR=$(COMPACT_DIR)/handoff_check HANDOFF_SPARE_MAP=$(COMPACT_HANDOFF_DIR)/cottbus_dpr.spare_map.csv \
	  HANDOFF_VT_NETLISTS="$(COMPACT_SYNTH_DIR)/cottbus_dpr.v $(COMPACT_FINAL_DIR)/final.v $(COMPACT_HANDOFF_DIR)/cottbus_dpr.v"
	cmp $(COMPACT_MAP) $(COMPACT_HANDOFF_DIR)/cottbus_dpr.spare_map.csv

# Worst paths of the compact layout on its sign-off parasitics
worst-paths-compact:
	$(MAKE) worst-paths ROUTED_DEF=$(COMPACT_FINAL_DIR)/final.def WORST_PATHS_DIR=$(COMPACT_DIR)/worst_paths \
	  SIGNOFF_PARASITICS=$(COMPACT_SIGNOFF)/parasitics

# Setup at SS and hold at FF into the SRAM inputs and out of their read data, on
# sign-off's parasitics, for release 1.3 and the compact part
# $(1) DEF, $(2) parasitics folder, $(3) name, $(4) corner, $(5) max or min
define sram_setup
	@mkdir -p $(COMPACT_DIR)/sram_setup
	PLATFORM_TCL=$(PLATFORM_DIR)/platform.tcl SRAM_DEF=$(1) SRAM_SPEF=$(2)/$(4).spef SRAM_SDC=constraints/cottbus_dpr_func.sdc \
	  SRAM_CORNER=$(4) SRAM_SIDE=$(5) SRAM_REPORT=$(COMPACT_DIR)/sram_setup/$(3).txt \
	  openroad -exit -threads 4 scripts/sram_setup.tcl > $(COMPACT_DIR)/sram_setup/$(3).log 2>&1 || \
	  { tail -n 20 $(COMPACT_DIR)/sram_setup/$(3).log; exit 1; }
	@cat $(COMPACT_DIR)/sram_setup/$(3).txt
endef

RELEASE13_PARASITICS ?= build/signoff/cottbus_dpr_eco2/parasitics

.PHONY: sram-setup-compact
sram-setup-compact:
	$(call sram_setup,$(ECO2_LAYOUT_DIR)/final.def,$(RELEASE13_PARASITICS),release_1.3_setup,SS,max)
	$(call sram_setup,$(COMPACT_FINAL_DIR)/final.def,$(COMPACT_SIGNOFF)/parasitics,compact_setup,SS,max)
	$(call sram_setup,$(ECO2_LAYOUT_DIR)/final.def,$(RELEASE13_PARASITICS),release_1.3_hold,FF,min)
	$(call sram_setup,$(COMPACT_FINAL_DIR)/final.def,$(COMPACT_SIGNOFF)/parasitics,compact_hold,FF,min)
