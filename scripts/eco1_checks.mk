# Own checks of the ECO 1 layout
#
# The same checks as the release's, on the ECO's netlists, patched RTL and routed layout.

ECO1_UTILIZATION_MAX ?= $(UTILIZATION_MAX)

.PHONY: own-checks-eco1 check-floorplan-eco1

own-checks-eco1: eco1-layout eco1-synth eco1-patch
	$(MAKE) vt-check VT_NETLIST=$(ECO1_PATCH_DIR)/dpr_eco1_patch.v
	$(MAKE) vt-check VT_NETLIST=$(ECO1_SYNTH_DIR)/cottbus_dpr.v
	$(MAKE) vt-check VT_NETLIST=$(ECO1_LAYOUT_DIR)/final.def
	FOURSTATE_DESIGN=eco/design.json FOURSTATE_DIR=$(ECO1_DIR)/fourstate $(MAKE) fourstate
	FOURSTATE_DIR=$(ECO1_DIR)/fourstate $(MAKE) scan-shift FOURSTATE_LAYOUT_DIR=$(ECO1_LAYOUT_DIR)
	$(MAKE) clock-check ROUTED_DEF=$(ECO1_LAYOUT_DIR)/final.def ROUTED_SPEF=$(ECO1_LAYOUT_DIR)/final_SS.spef \
	  CLOCK_CHECK_OUT=$(ECO1_DIR)/clock_check
	$(MAKE) clock-wires ROUTED_DEF=$(ECO1_LAYOUT_DIR)/final.def
	$(MAKE) utilization UTILIZATION_DEF=$(ECO1_LAYOUT_DIR)/final.def UTILIZATION_MAX=$(ECO1_UTILIZATION_MAX)
	$(MAKE) check-floorplan-eco1

# The ECO keeps the release's floorplan, macros and pins, and its chains stay balanced
check-floorplan-eco1: eco1-layout
	python3 scripts/check_floorplan.py --settings flow/config.tcl --floorplan-def $(ECO1_START_DIR)/1_floorplan.def \
	  --placed-def $(ECO1_LAYOUT_DIR)/final.def --chains $(ECO1_LAYOUT_DIR)/scan_chains.txt --lef $(LAYOUT_LEFS)

# Hand-off views of release 1.1, from the ECO layout, read back against its sign-off
ECO1_HANDOFF_DIR := $(ECO1_DIR)/handoff
ECO1_HANDOFF_ARGS = LAYOUT_DIR=$(ECO1_LAYOUT_DIR) HANDOFF_DIR=$(ECO1_HANDOFF_DIR) HANDOFF_LAYOUT_DONE=$(ECO1_LAYOUT_DIR)/eco1.done

.PHONY: handoff-eco1 handoff-check-eco1

handoff-eco1: eco1-layout
	$(MAKE) handoff $(ECO1_HANDOFF_ARGS)

handoff-check-eco1: handoff-eco1
	$(MAKE) handoff-check $(ECO1_HANDOFF_ARGS) HANDOFF_SIGNOFF_REPORT=build/signoff/cottbus_dpr_eco1/report.json \
	  HANDOFF_CHECK_DIR=$(ECO1_DIR)/handoff_check \
	  HANDOFF_VT_NETLISTS="$(ECO1_SYNTH_DIR)/cottbus_dpr.v $(ECO1_PATCH_DIR)/dpr_eco1_patch.v $(ECO1_LAYOUT_DIR)/final.v $(ECO1_HANDOFF_DIR)/cottbus_dpr.v"

# Worst paths through the ECO's cells, on the ECO's sign-off parasitics
.PHONY: worst-paths-eco1

worst-paths-eco1:
	$(MAKE) worst-paths ROUTED_DEF=$(ECO1_LAYOUT_DIR)/final.def WORST_PATHS_DIR=$(ECO1_DIR)/worst_paths \
	  SIGNOFF_PARASITICS=build/signoff/cottbus_dpr_eco1/parasitics WORST_PATHS_THROUGH="eco1_*"
