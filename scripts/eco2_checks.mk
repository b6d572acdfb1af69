# Spare cell checks of ECO 2

# The ECO's folders are set by its own make include, which is read after this one, so
# every variable here that names them is expanded late.
ECO2_SETTINGS ?= flow/eco2_settings.tcl
ECO2_MAP = $(ECO2_LAYOUT_DIR)/spare_map.csv
ECO2_USED = $(ECO2_LAYOUT_DIR)/used_spares.csv
ECO2_UTILIZATION_MAX ?= $(UTILIZATION_MAX)
SPARE_CASE_SETTINGS = --settings $(SPARE_CASES)/spares_settings.tcl
SPARE_ECO_SETTINGS = $(SPARE_CASE_SETTINGS) --settings $(SPARE_CASES)/eco2_settings.tcl

.PHONY: spare-check-used-bad clock-check-used-bad check-floorplan-used-bad

# Run the check on a case of the ECO-like set and expect exit status 1 with the given FAIL
# line; the arguments are the case, the settings, the log name and the line
define spare_used_case
	@$(SPARE_CHECK) --def $(SPARE_CHECK_DIR)/cases/$(1)/spares.def --map $(SPARE_CHECK_DIR)/cases/$(1)/spare_map.csv \
		--chains $(SPARE_CHECK_DIR)/cases/$(1)/scan_chains.txt --used $(SPARE_CHECK_DIR)/cases/$(1)/used_spares.csv \
		$(2) > $(SPARE_CHECK_DIR)/$(3).log 2>&1; \
	status=$$?; grep "FAIL" $(SPARE_CHECK_DIR)/$(3).log; \
	if [ $$status -eq 1 ] && grep -qF '$(4)' $(SPARE_CHECK_DIR)/$(3).log; then \
		echo "spare-check-used-bad: $(3) refused as expected"; \
	else \
		echo "spare-check-used-bad: $(3) was not refused with the expected line"; echo '$(4)'; exit 1; \
	fi
endef

# Expect the ECO-like case to pass with both settings and its list, and to be refused
# against release 1.2's revision value and with each of its bad cases
spare-check-used-bad: $(SPARE_CHECK_PLATFORM)/manifest.json
	@mkdir -p $(SPARE_CHECK_DIR)
	@python3 $(SPARE_CASES)/bad_cases.py --out $(SPARE_CHECK_DIR)/cases
	@$(SPARE_CHECK) --def $(SPARE_CHECK_DIR)/cases/eco/spares.def --map $(SPARE_CHECK_DIR)/cases/eco/spare_map.csv \
		--chains $(SPARE_CHECK_DIR)/cases/eco/scan_chains.txt --used $(SPARE_CHECK_DIR)/cases/eco/used_spares.csv \
		$(SPARE_ECO_SETTINGS) --reach-report $(SPARE_CHECK_DIR)/eco_reach.txt > $(SPARE_CHECK_DIR)/eco.log 2>&1 || \
		{ cat $(SPARE_CHECK_DIR)/eco.log; echo "spare-check-used-bad: the ECO-like case was refused"; exit 1; }
	@grep "reach AOI21x1\|revision value" $(SPARE_CHECK_DIR)/eco.log
	@echo "spare-check-used-bad: the ECO-like case passes"
	$(call spare_used_case,eco,$(SPARE_CASE_SETTINGS),eco_revision,FAIL revision value: ID[7:0] reads 0x03)
	$(call spare_used_case,used_unlisted,$(SPARE_ECO_SETTINGS),used_unlisted,FAIL used spares listed: 1 of the 4 spares in use in the layout missing from the used list [spare_c00_aoi21x1_0])
	$(call spare_used_case,used_flop_off_chain,$(SPARE_ECO_SETTINGS),used_flop_off_chain,FAIL used flops on the chains: 0 of 1 used spare flops on one chain of the list [spare_c00_sdfhx1_0 on 0 chains])
	$(call spare_used_case,listed_unused,$(SPARE_ECO_SETTINGS),listed_unused,FAIL listed spares in use: 4 of 5 listed spares in use in the layout [spare_c01_nand2x1_0])
	$(call spare_used_case,used_clock_tied,$(SPARE_ECO_SETTINGS),used_clock_tied,FAIL used flop clocks: 0 of 1 used spare flops with a driven clock pin [spare_c00_sdfhx1_0/CLK tied on spare_c00_low0])

# Expect the clock check to refuse a tied spare flop once the used list names it
clock-check-used-bad:
	@mkdir -p $(SPARE_CHECK_DIR)
	@python3 scripts/clock_check.py --report func_SS=$(SPARE_CASES)/clock_report_good.txt \
		--spare-map $(SPARE_CASES)/spare_map.csv > $(SPARE_CHECK_DIR)/clock_good.log 2>&1 || \
		{ cat $(SPARE_CHECK_DIR)/clock_good.log; echo "clock-check-used-bad: the unused tied flops were refused"; exit 1; }
	@python3 scripts/clock_check.py --report func_SS=$(SPARE_CASES)/clock_report_good.txt \
		--spare-map $(SPARE_CASES)/spare_map.csv --used-spares $(SPARE_CASES)/used_spares.csv \
		> $(SPARE_CHECK_DIR)/clock_used.log 2>&1; \
	status=$$?; grep "used in\|FAIL" $(SPARE_CHECK_DIR)/clock_used.log; \
	if [ $$status -eq 1 ] && grep -qF 'FAIL register clock pin spare_c00_sdfhx1_0/CLK has no clock' $(SPARE_CHECK_DIR)/clock_used.log; then \
		echo "clock-check-used-bad: used tied flop refused as expected"; \
	else \
		echo "clock-check-used-bad: the used tied flop was not refused"; exit 1; \
	fi

# Chain coverage with a used list, on the files of check-floorplan-spares-bad. The dropped
# flop is mapped as a spare and named as used, so it must be on a chain: the full chain
# list must pass and the list without it must fail.
check-floorplan-used-bad: check-floorplan-spares-bad
	@echo "cluster,instance,master,kind,function" > $(SPARE_FLOORPLAN_DIR)/used.csv
	@awk -F, '{ print $$1 "," $$2 "," $$3 "," $$4 ",dropped flop named as used" }' $(SPARE_FLOORPLAN_DIR)/map_line.csv \
		>> $(SPARE_FLOORPLAN_DIR)/used.csv

# Expect the used flop to pass on its chain
	@$(CHECK_FLOORPLAN_SPARES) --chains $(LAYOUT_DIR)/scan_chains.txt --spare-map $(SPARE_FLOORPLAN_DIR)/map_with.csv \
		--used-spares $(SPARE_FLOORPLAN_DIR)/used.csv > $(SPARE_FLOORPLAN_DIR)/used_chained.log 2>&1; \
	status=$$?; grep "chain coverage\|spare flops" $(SPARE_FLOORPLAN_DIR)/used_chained.log; \
	if [ $$status -eq 0 ] && grep -q "PASS chain coverage" $(SPARE_FLOORPLAN_DIR)/used_chained.log; then \
		echo "check-floorplan-used-bad: used spare flop on its chain passes"; \
	else \
		cat $(SPARE_FLOORPLAN_DIR)/used_chained.log; echo "check-floorplan-used-bad: the used spare flop on its chain was refused"; exit 1; \
	fi

# Expect the used flop to be refused off the chains
	@$(CHECK_FLOORPLAN_SPARES) --chains $(SPARE_FLOORPLAN_DIR)/scan_chains.txt --spare-map $(SPARE_FLOORPLAN_DIR)/map_with.csv \
		--used-spares $(SPARE_FLOORPLAN_DIR)/used.csv > $(SPARE_FLOORPLAN_DIR)/used_dropped.log 2>&1; \
	status=$$?; grep "FAIL" $(SPARE_FLOORPLAN_DIR)/used_dropped.log; \
	if [ $$status -eq 1 ] && grep -q "FAIL chain coverage" $(SPARE_FLOORPLAN_DIR)/used_dropped.log; then \
		echo "check-floorplan-used-bad: used spare flop off the chains refused as expected"; \
	else \
		echo "check-floorplan-used-bad: the used spare flop off the chains was not refused"; exit 1; \
	fi

# Spare check of the ECO layout, with the reach of the unused spares as a report
.PHONY: spare-check-eco2 spare-check-eco2-bad

spare-check-eco2: eco2-layout $(SPARE_CHECK_PLATFORM)/manifest.json
	$(SPARE_CHECK) --def $(ECO2_LAYOUT_DIR)/final.def --map $(ECO2_MAP) --chains $(ECO2_LAYOUT_DIR)/scan_chains.txt \
	  --settings $(SPARES_SETTINGS) --settings $(ECO2_SETTINGS) --used $(ECO2_USED) --reach-report $(ECO2_DIR)/spare_check/reach.txt

# Expect the ECO layout to be refused against release 1.2's revision value
spare-check-eco2-bad: eco2-layout $(SPARE_CHECK_PLATFORM)/manifest.json
	@mkdir -p $(ECO2_DIR)/spare_check
	@$(SPARE_CHECK) --def $(ECO2_LAYOUT_DIR)/final.def --map $(ECO2_MAP) --chains $(ECO2_LAYOUT_DIR)/scan_chains.txt \
		--settings $(SPARES_SETTINGS) --used $(ECO2_USED) > $(ECO2_DIR)/spare_check/revision_bad.log 2>&1; \
	status=$$?; grep "FAIL" $(ECO2_DIR)/spare_check/revision_bad.log; \
	if [ $$status -eq 1 ] && grep -qF 'FAIL revision value: ID[7:0] reads 0x03, planned 0x02' $(ECO2_DIR)/spare_check/revision_bad.log; then \
		echo "spare-check-eco2-bad: release 1.2's revision value refused as expected"; \
	else \
		echo "spare-check-eco2-bad: the ECO layout was not refused against release 1.2's revision value"; exit 1; \
	fi

# Own checks of the ECO layout
.PHONY: own-checks-eco2 check-floorplan-eco2 check-floorplan-eco2-bad

own-checks-eco2: eco2-layout eco2-synth
	$(MAKE) vt-check VT_NETLIST=$(ECO2_SYNTH_DIR)/cottbus_dpr.v
	$(MAKE) vt-check VT_NETLIST=$(ECO2_LAYOUT_DIR)/final.def
	FOURSTATE_DESIGN=eco/eco2/design.json FOURSTATE_DIR=$(ECO2_DIR)/fourstate $(MAKE) fourstate
	FOURSTATE_DIR=$(ECO2_DIR)/fourstate $(MAKE) scan-shift FOURSTATE_LAYOUT_DIR=$(ECO2_LAYOUT_DIR)
	$(MAKE) clock-check ROUTED_DEF=$(ECO2_LAYOUT_DIR)/final.def ROUTED_SPEF=$(ECO2_LAYOUT_DIR)/final_SS.spef \
	  CLOCK_CHECK_OUT=$(ECO2_DIR)/clock_check CLOCK_CHECK_SPARES=$(ECO2_MAP) CLOCK_CHECK_USED=$(ECO2_USED)
	$(MAKE) clock-wires ROUTED_DEF=$(ECO2_LAYOUT_DIR)/final.def
	$(MAKE) utilization UTILIZATION_DEF=$(ECO2_LAYOUT_DIR)/final.def UTILIZATION_MAX=$(ECO2_UTILIZATION_MAX)
	$(MAKE) check-floorplan-eco2
	$(MAKE) spare-check-eco2

# The ECO keeps the release's floorplan, macros and pins, and its used flop is on a chain
check-floorplan-eco2: eco2-layout
	python3 scripts/check_floorplan.py --settings flow/config.tcl --floorplan-def $(BUILD_DIR)/layout/1_floorplan.def \
	  --placed-def $(ECO2_LAYOUT_DIR)/final.def --chains $(ECO2_LAYOUT_DIR)/scan_chains.txt --lef $(LAYOUT_LEFS) \
	  --spare-map $(ECO2_MAP) --used-spares $(ECO2_USED)

# Expect release 1.2's chain list, which lacks the used flop, to be refused on the ECO layout
check-floorplan-eco2-bad: eco2-layout
	@mkdir -p $(ECO2_DIR)/check_floorplan
	@python3 scripts/check_floorplan.py --settings flow/config.tcl --floorplan-def $(BUILD_DIR)/layout/1_floorplan.def \
		--placed-def $(ECO2_LAYOUT_DIR)/final.def --chains $(SPARES_LAYOUT_DIR)/scan_chains.txt --lef $(LAYOUT_LEFS) \
		--spare-map $(ECO2_MAP) --used-spares $(ECO2_USED) > $(ECO2_DIR)/check_floorplan/chains_bad.log 2>&1; \
	status=$$?; grep "FAIL" $(ECO2_DIR)/check_floorplan/chains_bad.log; \
	if [ $$status -eq 1 ] && grep -q "FAIL chain coverage" $(ECO2_DIR)/check_floorplan/chains_bad.log; then \
		echo "check-floorplan-eco2-bad: release 1.2's chain list refused as expected"; \
	else \
		echo "check-floorplan-eco2-bad: release 1.2's chain list was not refused"; exit 1; \
	fi

# Hand-off views of release 1.3, from the ECO layout, with the spare map and the used list
ECO2_HANDOFF_DIR = $(ECO2_DIR)/handoff
ECO2_HANDOFF_ARGS = LAYOUT_DIR=$(ECO2_LAYOUT_DIR) HANDOFF_DIR=$(ECO2_HANDOFF_DIR) HANDOFF_LAYOUT_DONE=$(ECO2_LAYOUT_DIR)/eco2.done

.PHONY: handoff-eco2 handoff-check-eco2 handoff-check-eco2-bad worst-paths-eco2

handoff-eco2: eco2-layout
	$(MAKE) handoff $(ECO2_HANDOFF_ARGS)
	cp $(ECO2_MAP) $(ECO2_HANDOFF_DIR)/cottbus_dpr.spare_map.csv
	cp $(ECO2_USED) $(ECO2_HANDOFF_DIR)/cottbus_dpr.used_spares.csv

handoff-check-eco2: handoff-eco2 eco2-synth
	$(MAKE) handoff-check $(ECO2_HANDOFF_ARGS) HANDOFF_SIGNOFF_REPORT=build/signoff/cottbus_dpr_eco2/report.json \
	  HANDOFF_CHECK_DIR=$(ECO2_DIR)/handoff_check HANDOFF_SPARE_MAP=$(ECO2_HANDOFF_DIR)/cottbus_dpr.spare_map.csv \
	  HANDOFF_USED_SPARES=$(ECO2_HANDOFF_DIR)/cottbus_dpr.used_spares.csv \
	  HANDOFF_VT_NETLISTS="$(ECO2_SYNTH_DIR)/cottbus_dpr.v $(ECO2_LAYOUT_DIR)/final.v $(ECO2_HANDOFF_DIR)/cottbus_dpr.v"
	cmp $(ECO2_MAP) $(ECO2_HANDOFF_DIR)/cottbus_dpr.spare_map.csv
	cmp $(ECO2_USED) $(ECO2_HANDOFF_DIR)/cottbus_dpr.used_spares.csv

# Expect the hand-off timing of release 1.2 to refuse a spare flop with a tied clock once
# the ECO's used list names it
handoff-check-eco2-bad: handoff-spares eco2-layout
	@mkdir -p $(ECO2_DIR)/handoff_check_bad
	@python3 scripts/handoff_check.py --handoff $(SPARES_HANDOFF_DIR) --layout $(SPARES_LAYOUT_DIR) \
		--platform $(or $(PLATFORM_DIR),build/platform) --work $(ECO2_DIR)/handoff_check_bad \
		timing --report build/signoff/cottbus_dpr_spares/report.json --modes func --corners FF \
		--spare-map $(SPARES_HANDOFF_DIR)/cottbus_dpr.spare_map.csv --used-spares $(ECO2_USED) \
		> $(ECO2_DIR)/handoff_check_bad.log 2>&1; \
	status=$$?; grep "used in\|FAIL" $(ECO2_DIR)/handoff_check_bad.log; \
	if [ $$status -ne 0 ] && grep -Eq "FAIL func FF: [0-9]+ registers get no rising clock edge" $(ECO2_DIR)/handoff_check_bad.log; then \
		echo "handoff-check-eco2-bad: the used spare flop with a tied clock refused as expected"; \
	else \
		echo "handoff-check-eco2-bad: the used spare flop with a tied clock was not refused"; exit 1; \
	fi

# Worst paths through the ECO's used spares, on its sign-off parasitics
# The change ends at three endpoints (the flag's D, read data bit 3 and the next flop of
# the chain), so three setup and three hold paths of each mode are listed.
worst-paths-eco2: eco2-layout
	@cells=$$(awk -F, '!/^#/ && NF && $$1 != "cluster" { printf "%s ", $$2 }' $(ECO2_USED)); \
	[ -n "$$cells" ] || { echo "worst-paths-eco2: no used spare in $(ECO2_USED)"; exit 1; }; \
	$(MAKE) worst-paths ROUTED_DEF=$(ECO2_LAYOUT_DIR)/final.def WORST_PATHS_DIR=$(ECO2_DIR)/worst_paths \
	  SIGNOFF_PARASITICS=build/signoff/cottbus_dpr_eco2/parasitics WORST_PATHS_THROUGH="$$cells" \
	  WORST_PATHS_SETUP_COUNT=3 WORST_PATHS_HOLD_COUNT=3
