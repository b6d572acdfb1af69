# Spare cell checks of release 1.2

SPARES_LAYOUT_DIR ?= $(or $(BUILD_DIR),build)/spares/layout
SPARES_SETTINGS ?= flow/spares_settings.tcl
SPARE_CHECK_DIR ?= $(or $(BUILD_DIR),build)/spare_check
SPARE_CASES := tests/spares

# The LEFs are globbed by the shell, since the platform may be built by the same make call.
SPARE_CHECK_PLATFORM ?= $(or $(PLATFORM_DIR),build/platform)
SPARE_CHECK_LEFS ?= $(SPARE_CHECK_PLATFORM)/lef/*.lef
SPARE_CHECK = python3 scripts/spare_check.py --lef $(SPARE_CHECK_LEFS)

.PHONY: spare-check spare-check-bad check-floorplan-spares-bad

spare-check: $(SPARE_CHECK_PLATFORM)/manifest.json
	$(SPARE_CHECK) --def $(SPARES_LAYOUT_DIR)/final.def --map $(SPARES_LAYOUT_DIR)/spare_map.csv \
	  --chains $(SPARES_LAYOUT_DIR)/scan_chains.txt --settings $(SPARES_SETTINGS)

# Run the check on one bad case and expect exit status 1 with the given FAIL line
define spare_bad_case
	@$(SPARE_CHECK) --def $(SPARE_CHECK_DIR)/cases/$(1)/spares.def --map $(SPARE_CHECK_DIR)/cases/$(1)/spare_map.csv \
		--chains $(SPARE_CHECK_DIR)/cases/$(1)/scan_chains.txt --settings $(SPARE_CASES)/spares_settings.tcl \
		> $(SPARE_CHECK_DIR)/$(1).log 2>&1; \
	status=$$?; grep "FAIL" $(SPARE_CHECK_DIR)/$(1).log; \
	if [ $$status -eq 1 ] && grep -qF '$(2)' $(SPARE_CHECK_DIR)/$(1).log; then \
		echo "spare-check-bad: $(1) refused as expected"; \
	else \
		echo "spare-check-bad: $(1) was not refused with the expected line"; echo '$(2)'; exit 1; \
	fi
endef

# Expect the good case to pass and each bad case of bad_cases.py to be refused
spare-check-bad: $(SPARE_CHECK_PLATFORM)/manifest.json
	@mkdir -p $(SPARE_CHECK_DIR)
	@python3 $(SPARE_CASES)/bad_cases.py --out $(SPARE_CHECK_DIR)/cases
	@$(SPARE_CHECK) --def $(SPARE_CASES)/spares.def --map $(SPARE_CASES)/spare_map.csv \
		--chains $(SPARE_CASES)/scan_chains.txt --settings $(SPARE_CASES)/spares_settings.tcl \
		> $(SPARE_CHECK_DIR)/good.log 2>&1 || \
		{ cat $(SPARE_CHECK_DIR)/good.log; echo "spare-check-bad: the good case was refused"; exit 1; }
	@echo "spare-check-bad: the good case passes"
	$(call spare_bad_case,untied_input,FAIL spare inputs tied: 61 of 62 spare inputs on a TIELO net of their own cluster [spare_c00_nand2x1_0/B open])
	$(call spare_bad_case,spare_on_chain,FAIL spare flops off the chains: 1 of 4 spare flops among the 11 flops of 1 chains [spare_c01_sdfhx1_0])
	$(call spare_bad_case,out_of_reach,FAIL reach: worst register u_stream.in_data_q[4]$$_DFF_P_ is 53.41 um from cluster c01)
	$(call spare_bad_case,revision_tie,FAIL revision value: ID[7:0] reads 0x03)

# Chain coverage less the spare flops, on the placed layout with one flop dropped from its
# chain. The check must refuse the list while the map leaves the flop out, and pass it once
# the map lists the flop as a spare. The map must also keep a listed flop off the chains.
SPARE_FLOORPLAN_DIR = $(SPARE_CHECK_DIR)/floorplan
SPARE_MAP_HEADER := cluster,instance,master,kind,vt,x_um,y_um,tie_net
CHECK_FLOORPLAN_SPARES = python3 scripts/check_floorplan.py --floorplan-def $(LAYOUT_DIR)/1_floorplan.def \
	--placed-def $(LAYOUT_DIR)/3_place.def --lef $(LAYOUT_LEFS) --settings flow/config.tcl

check-floorplan-spares-bad: $(LAYOUT_DIR)/3_place.odb
	@mkdir -p $(SPARE_FLOORPLAN_DIR)

# Drop the last flop of the longest chain
	@awk -v dropped=$(SPARE_FLOORPLAN_DIR)/dropped.txt ' \
		NR == FNR { if ($$1 == "chain") chain = $$2; else if ($$0 !~ /^#/ && NF) { count[chain]++; last[chain] = $$1 }; next } \
		FNR == 1 { for (name in count) if (target == "" || count[name] > count[target]) target = name; print last[target] > dropped } \
		$$1 == "chain" { chain = $$2; if (chain == target) $$5 = count[chain] - 1 } \
		!($$1 != "chain" && chain == target && $$1 == last[target]) { print }' \
		$(LAYOUT_DIR)/scan_chains.txt $(LAYOUT_DIR)/scan_chains.txt > $(SPARE_FLOORPLAN_DIR)/scan_chains.txt
	@flop=$$(cat $(SPARE_FLOORPLAN_DIR)/dropped.txt); [ -n "$$flop" ] || { echo "check-floorplan-spares-bad: no flop dropped"; exit 1; }; \
	echo "check-floorplan-spares-bad: $$flop dropped from its chain"; \
	echo "$(SPARE_MAP_HEADER)" > $(SPARE_FLOORPLAN_DIR)/map_without.csv; \
	awk -v flop="$$flop" '$$1 == "-" { name = $$2; gsub(/\\/, "", name); \
		if (name == flop) { for (i = 1; i < NF; i++) if ($$i == "PLACED" || $$i == "FIXED") { x = $$(i + 2); y = $$(i + 3) }; \
		kind = $$3; sub(/_ASAP7_75t_.*/, "", kind); \
		printf "c00,%s,%s,%s,RVT,%.3f,%.3f,-\n", name, $$3, kind, x / 1000, y / 1000; exit } }' \
		$(LAYOUT_DIR)/3_place.def > $(SPARE_FLOORPLAN_DIR)/map_line.csv; \
	[ -s $(SPARE_FLOORPLAN_DIR)/map_line.csv ] || { echo "check-floorplan-spares-bad: $$flop is not in the placed DEF"; exit 1; }; \
	cat $(SPARE_FLOORPLAN_DIR)/map_without.csv $(SPARE_FLOORPLAN_DIR)/map_line.csv > $(SPARE_FLOORPLAN_DIR)/map_with.csv

# Expect the dropped flop to be refused while the map leaves it out
	@$(CHECK_FLOORPLAN_SPARES) --chains $(SPARE_FLOORPLAN_DIR)/scan_chains.txt \
		--spare-map $(SPARE_FLOORPLAN_DIR)/map_without.csv > $(SPARE_FLOORPLAN_DIR)/without.log 2>&1; \
	status=$$?; grep "chain coverage" $(SPARE_FLOORPLAN_DIR)/without.log; \
	if [ $$status -eq 1 ] && grep -q "FAIL chain coverage" $(SPARE_FLOORPLAN_DIR)/without.log; then \
		echo "check-floorplan-spares-bad: unmapped dropped flop refused as expected"; \
	else \
		echo "check-floorplan-spares-bad: the dropped flop was not refused"; exit 1; \
	fi

# Expect the same list to pass once the map lists the flop as a spare
	@$(CHECK_FLOORPLAN_SPARES) --chains $(SPARE_FLOORPLAN_DIR)/scan_chains.txt \
		--spare-map $(SPARE_FLOORPLAN_DIR)/map_with.csv > $(SPARE_FLOORPLAN_DIR)/with.log 2>&1; \
	status=$$?; grep "chain coverage\|spare flops" $(SPARE_FLOORPLAN_DIR)/with.log; \
	if [ $$status -eq 0 ] && grep -q "PASS chain coverage" $(SPARE_FLOORPLAN_DIR)/with.log; then \
		echo "check-floorplan-spares-bad: mapped dropped flop passes"; \
	else \
		cat $(SPARE_FLOORPLAN_DIR)/with.log; echo "check-floorplan-spares-bad: the mapped spare flop was not subtracted"; exit 1; \
	fi

# Expect a mapped spare flop that stays in its chain to be refused
	@$(CHECK_FLOORPLAN_SPARES) --chains $(LAYOUT_DIR)/scan_chains.txt \
		--spare-map $(SPARE_FLOORPLAN_DIR)/map_with.csv > $(SPARE_FLOORPLAN_DIR)/chained.log 2>&1; \
	status=$$?; grep "FAIL" $(SPARE_FLOORPLAN_DIR)/chained.log; \
	if [ $$status -eq 1 ] && grep -q "FAIL spare flops off the chains" $(SPARE_FLOORPLAN_DIR)/chained.log; then \
		echo "check-floorplan-spares-bad: chained spare flop refused as expected"; \
	else \
		echo "check-floorplan-spares-bad: the spare flop in a chain was not refused"; exit 1; \
	fi

# Own checks of the spare layout
# The four-state check is release 1.1's, since the RTL is unchanged.
SPARES_UTILIZATION_MAX ?= $(UTILIZATION_MAX)
SPARES_MAP = $(SPARES_LAYOUT_DIR)/spare_map.csv

.PHONY: own-checks-spares check-floorplan-spares clock-check-spares-bad

own-checks-spares: spares-layout
	$(MAKE) vt-check VT_NETLIST=$(SPARES_LAYOUT_DIR)/final.def
	FOURSTATE_DIR=$(SPARES_DIR)/fourstate $(MAKE) scan-shift FOURSTATE_LAYOUT_DIR=$(SPARES_LAYOUT_DIR)
	$(MAKE) clock-check ROUTED_DEF=$(SPARES_LAYOUT_DIR)/final.def ROUTED_SPEF=$(SPARES_LAYOUT_DIR)/final_SS.spef \
	  CLOCK_CHECK_OUT=$(SPARES_DIR)/clock_check CLOCK_CHECK_SPARES=$(SPARES_MAP)
	$(MAKE) clock-wires ROUTED_DEF=$(SPARES_LAYOUT_DIR)/final.def
	$(MAKE) utilization UTILIZATION_DEF=$(SPARES_LAYOUT_DIR)/final.def UTILIZATION_MAX=$(SPARES_UTILIZATION_MAX)
	$(MAKE) check-floorplan-spares
	$(MAKE) spare-check

# The spare stage keeps the release's floorplan, macros, pins and chains
check-floorplan-spares: spares-layout
	python3 scripts/check_floorplan.py --settings flow/config.tcl --floorplan-def $(BUILD_DIR)/layout/1_floorplan.def \
	  --placed-def $(SPARES_LAYOUT_DIR)/final.def --chains $(SPARES_LAYOUT_DIR)/scan_chains.txt --lef $(LAYOUT_LEFS) \
	  --spare-map $(SPARES_MAP)

# Hand-off views of release 1.2, from the spare layout, with the spare map
SPARES_HANDOFF_DIR := $(SPARES_DIR)/handoff
SPARES_HANDOFF_ARGS = LAYOUT_DIR=$(SPARES_LAYOUT_DIR) HANDOFF_DIR=$(SPARES_HANDOFF_DIR) HANDOFF_LAYOUT_DONE=$(SPARES_LAYOUT_DIR)/spares.done

.PHONY: handoff-spares handoff-check-spares handoff-check-spares-bad worst-paths-spares

handoff-spares: spares-layout
	$(MAKE) handoff $(SPARES_HANDOFF_ARGS)
	cp $(SPARES_MAP) $(SPARES_HANDOFF_DIR)/cottbus_dpr.spare_map.csv

handoff-check-spares: handoff-spares
	$(MAKE) handoff-check $(SPARES_HANDOFF_ARGS) HANDOFF_SIGNOFF_REPORT=build/signoff/cottbus_dpr_spares/report.json \
	  HANDOFF_CHECK_DIR=$(SPARES_DIR)/handoff_check HANDOFF_SPARE_MAP=$(SPARES_HANDOFF_DIR)/cottbus_dpr.spare_map.csv \
	  HANDOFF_VT_NETLISTS="$(ECO1_SYNTH_DIR)/cottbus_dpr.v $(SPARES_LAYOUT_DIR)/final.v $(SPARES_HANDOFF_DIR)/cottbus_dpr.v"
	cmp $(SPARES_MAP) $(SPARES_HANDOFF_DIR)/cottbus_dpr.spare_map.csv

# Worst paths through the revision group, on the spare layout's sign-off parasitics
# The group ends at the eight read data bits, so eight setup paths are listed.
worst-paths-spares:
	$(MAKE) worst-paths ROUTED_DEF=$(SPARES_LAYOUT_DIR)/final.def WORST_PATHS_DIR=$(SPARES_DIR)/worst_paths \
	  SIGNOFF_PARASITICS=build/signoff/cottbus_dpr_spares/parasitics WORST_PATHS_THROUGH="revision_*" WORST_PATHS_SETUP_COUNT=8

# Expect the clock check to accept the map's tied spare flops and refuse an unmapped one
clock-check-spares-bad:
	@mkdir -p $(SPARE_CHECK_DIR)
	@python3 scripts/clock_check.py --report func_SS=$(SPARE_CASES)/clock_report_good.txt \
		--spare-map $(SPARE_CASES)/spare_map.csv > $(SPARE_CHECK_DIR)/clock_good.log 2>&1 || \
		{ cat $(SPARE_CHECK_DIR)/clock_good.log; echo "clock-check-spares-bad: the mapped tied flops were refused"; exit 1; }
	@grep "spare flops of the map" $(SPARE_CHECK_DIR)/clock_good.log
	@python3 scripts/clock_check.py --report func_SS=$(SPARE_CASES)/clock_report_unmapped.txt \
		--spare-map $(SPARE_CASES)/spare_map.csv > $(SPARE_CHECK_DIR)/clock_unmapped.log 2>&1; \
	status=$$?; grep "FAIL" $(SPARE_CHECK_DIR)/clock_unmapped.log; \
	if [ $$status -eq 1 ] && grep -qF 'FAIL register clock pin u_regs.axi_rdata[0]$$_SDFFE_PP0P_/CLK has no clock' $(SPARE_CHECK_DIR)/clock_unmapped.log; then \
		echo "clock-check-spares-bad: unmapped tied flop refused as expected"; \
	else \
		echo "clock-check-spares-bad: the unmapped tied flop was not refused"; exit 1; \
	fi

# Expect the hand-off timing of the spare layout to refuse its tied spare flops without the map
handoff-check-spares-bad: handoff-spares
	@mkdir -p $(SPARES_DIR)/handoff_check_bad
	@python3 scripts/handoff_check.py --handoff $(SPARES_HANDOFF_DIR) --layout $(SPARES_LAYOUT_DIR) \
		--platform $(or $(PLATFORM_DIR),build/platform) --work $(SPARES_DIR)/handoff_check_bad \
		timing --report build/signoff/cottbus_dpr_spares/report.json --modes func --corners FF \
		> $(SPARES_DIR)/handoff_check_bad.log 2>&1; \
	status=$$?; grep "FAIL" $(SPARES_DIR)/handoff_check_bad.log; \
	if [ $$status -ne 0 ] && grep -q "FAIL func FF: 64 registers get no rising clock edge" $(SPARES_DIR)/handoff_check_bad.log; then \
		echo "handoff-check-spares-bad: tied spare flops without the map refused as expected"; \
	else \
		echo "handoff-check-spares-bad: the tied spare flops were not refused without the map"; exit 1; \
	fi
