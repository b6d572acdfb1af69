# Layout targets

LAYOUT_TOOL ?= laypnr
LAYOUT_DIR ?= $(or $(BUILD_DIR),build)/layout
LAYOUT_NETLIST ?= $(or $(SYNTH_NETLIST),build/synth/cottbus_dpr.v)
LAYOUT_NETLIST_STAMP ?= $(if $(SYNTH_DIR),$(SYNTH_DIR)/synth.done,$(LAYOUT_NETLIST))
LAYOUT_SDC ?= $(or $(FLOW_SDC),constraints/cottbus_dpr_flow.sdc)
LAYOUT_PLATFORM ?= $(or $(PLATFORM_DIR),build/platform)/platform.tcl
PART_SETTINGS ?=
PART_FILES ?=
LAYOUT_SETTINGS := flow/config.tcl flow/libraries.tcl $(LAYOUT_PLATFORM) $(PART_SETTINGS) $(PART_FILES)
LAYOUT_MODES := flow/modes.tcl constraints/cottbus_dpr_func.sdc constraints/cottbus_dpr_shift.sdc $(LAYOUT_SDC)
LAYOUT_LEFS = $(wildcard $(dir $(LAYOUT_PLATFORM))lef/*.lef)
LAYOUT_ENV = NETLIST_FILE=$(abspath $(LAYOUT_NETLIST)) SDC_FILE=$(abspath $(LAYOUT_SDC)) \
	LAYOUT_DIR=$(abspath $(LAYOUT_DIR)) PLATFORM_DIR=$(abspath $(dir $(LAYOUT_PLATFORM))) \
	$(if $(PART_SETTINGS),PART_SETTINGS=$(abspath $(PART_SETTINGS)))

# Run one stage in the router and keep its log
define layout_stage
	@mkdir -p $(LAYOUT_DIR)/logs
	@echo "layout: $(2)"
	@$(LAYOUT_ENV) $(LAYOUT_TOOL) -exit $(1) > $(LAYOUT_DIR)/logs/$(2).log 2>&1 || \
		{ tail -n 30 $(LAYOUT_DIR)/logs/$(2).log; echo "layout: $(2) failed, see $(LAYOUT_DIR)/logs/$(2).log"; exit 1; }
endef

.PHONY: layout floorplan place cts layout-picture check-floorplan check-floorplan-bad check-floorplan-outline-bad

layout: place layout-picture check-floorplan

floorplan: $(LAYOUT_DIR)/2_pdn.odb
place: $(LAYOUT_DIR)/3_place.odb
cts: $(LAYOUT_DIR)/4_cts.odb
layout-picture: $(LAYOUT_DIR)/placed.png

$(LAYOUT_DIR)/1_floorplan.odb: flow/floorplan.tcl flow/scan_insert.tcl $(LAYOUT_SETTINGS) $(LAYOUT_NETLIST_STAMP)
	$(call layout_stage,flow/floorplan.tcl,1_floorplan)

$(LAYOUT_DIR)/2_pdn.odb: flow/pdn.tcl $(LAYOUT_DIR)/1_floorplan.odb
	$(call layout_stage,flow/pdn.tcl,2_pdn)

$(LAYOUT_DIR)/3_place.odb: flow/place.tcl flow/scan_stitch.tcl $(LAYOUT_MODES) $(LAYOUT_DIR)/2_pdn.odb
	$(call layout_stage,flow/place.tcl,3_place)

$(LAYOUT_DIR)/4_cts.odb: flow/cts.tcl flow/macro_clocks.tcl $(LAYOUT_MODES) $(LAYOUT_DIR)/3_place.odb
	$(call layout_stage,flow/cts.tcl,4_cts)

$(LAYOUT_DIR)/placed.png: flow/picture.tcl $(LAYOUT_DIR)/3_place.odb
	@echo "layout: picture"
	@$(LAYOUT_ENV) QT_QPA_PLATFORM=offscreen openroad -exit flow/picture.tcl > $(LAYOUT_DIR)/logs/picture.log 2>&1 || \
		{ tail -n 20 $(LAYOUT_DIR)/logs/picture.log; exit 1; }

# Floorplan and scan plan
CHECK_FLOORPLAN = python3 scripts/check_floorplan.py --floorplan-def $(LAYOUT_DIR)/1_floorplan.def \
	--placed-def $(LAYOUT_DIR)/3_place.def --chains $(LAYOUT_DIR)/scan_chains.txt --lef $(LAYOUT_LEFS)

check-floorplan: $(LAYOUT_DIR)/3_place.odb
	$(CHECK_FLOORPLAN) --settings flow/config.tcl

# Expect the check to refuse signals on the supply layers
check-floorplan-bad: $(LAYOUT_DIR)/3_place.odb
	@$(CHECK_FLOORPLAN) --settings tests/cases/layout_settings_bad_layers.tcl > $(LAYOUT_DIR)/logs/check_floorplan_bad.log 2>&1; \
	status=$$?; grep "FAIL routing layers" $(LAYOUT_DIR)/logs/check_floorplan_bad.log; \
	if [ $$status -ne 0 ] && grep -q "FAIL routing layers" $(LAYOUT_DIR)/logs/check_floorplan_bad.log; then \
		echo "check-floorplan-bad: refused as expected"; \
	else \
		echo "check-floorplan-bad: the bad settings were not refused"; exit 1; \
	fi

# Expect the check to refuse a floorplan whose die differs from the frozen outline
check-floorplan-outline-bad: $(LAYOUT_DIR)/3_place.odb
	@python3 scripts/check_floorplan.py --floorplan-def tests/cases/floorplan_other_die.def \
		--placed-def $(LAYOUT_DIR)/3_place.def --chains $(LAYOUT_DIR)/scan_chains.txt --lef $(LAYOUT_LEFS) \
		--settings flow/config.tcl > $(LAYOUT_DIR)/logs/check_floorplan_outline_bad.log 2>&1; \
	status=$$?; grep "FAIL outline" $(LAYOUT_DIR)/logs/check_floorplan_outline_bad.log; \
	if [ $$status -ne 0 ] && grep -q "FAIL outline" $(LAYOUT_DIR)/logs/check_floorplan_outline_bad.log; then \
		echo "check-floorplan-outline-bad: refused as expected"; \
	else \
		echo "check-floorplan-outline-bad: the other die was not refused"; exit 1; \
	fi

# Routing, ECO, GDS and hand-off views
ROUTING_SETTINGS := flow/routing.tcl flow/congestion.tcl $(LAYOUT_MODES)
GDS_MERGE = $(LAYOUT_ENV) klayout -zz -r flow/gds_merge.py

.PHONY: route eco gds final-picture routed

route: $(LAYOUT_DIR)/route.done
eco: $(LAYOUT_DIR)/eco.done
final-picture: $(LAYOUT_DIR)/final.png
routed: eco final-picture handoff

# Stream the final DEF with the cells' layouts
define stream_gds
	@echo "layout: gds"
	@$(GDS_MERGE) > $(LAYOUT_DIR)/logs/$(1).log 2>&1 || \
		{ tail -n 30 $(LAYOUT_DIR)/logs/$(1).log; echo "layout: gds failed, see $(LAYOUT_DIR)/logs/$(1).log"; exit 1; }
	@tail -n 3 $(LAYOUT_DIR)/logs/$(1).log
endef

$(LAYOUT_DIR)/route.done: flow/route.tcl flow/gds_merge.py $(ROUTING_SETTINGS) $(LAYOUT_SETTINGS) $(LAYOUT_DIR)/4_cts.odb
	@rm -f $@
	$(call layout_stage,flow/route.tcl,5_route)
	$(call stream_gds,5_gds)
	@touch $@

$(LAYOUT_DIR)/eco.done: flow/eco.tcl flow/gds_merge.py $(ROUTING_SETTINGS) $(LAYOUT_SETTINGS) $(LAYOUT_DIR)/route.done
	@rm -f $@
	$(call layout_stage,flow/eco.tcl,6_eco)
	$(call stream_gds,6_gds)
	@touch $@

# Stream again from the DEF as it stands
gds:
	$(call stream_gds,gds)

$(LAYOUT_DIR)/final.png: flow/picture_final.tcl $(LAYOUT_DIR)/eco.done
	@echo "layout: routed picture"
	@$(LAYOUT_ENV) QT_QPA_PLATFORM=offscreen openroad -exit flow/picture_final.tcl > $(LAYOUT_DIR)/logs/final_picture.log 2>&1 || \
		{ tail -n 20 $(LAYOUT_DIR)/logs/final_picture.log; exit 1; }

# The clock check and the utilization check read the routed layout
ROUTED_DEF ?= $(LAYOUT_DIR)/final.def
ROUTED_SPEF ?= $(LAYOUT_DIR)/final_SS.spef
