# 900 MHz grade: synthesis and layout of release 1.3's function at the grade's clock

GRADE900_DIR := $(BUILD_DIR)/grade900
GRADE900_SYNTH_DIR := $(GRADE900_DIR)/synth
GRADE900_LAYOUT_DIR := $(GRADE900_DIR)/layout
GRADE900_RECOVERY_DIR := $(GRADE900_DIR)/recovery
GRADE900_FINAL_DIR := $(GRADE900_DIR)/final
GRADE900_SETTINGS := flow/grade900.tcl flow/grade900_spares.tcl constraints/cottbus_dpr_900_clock.sdc
GRADE900_PART := PART_SETTINGS=flow/grade900.tcl PART_FILES="$(filter-out flow/grade900.tcl,$(GRADE900_SETTINGS))"
GRADE900_SDC := SYNTH_SDC=constraints/cottbus_dpr_900_synth.sdc FLOW_SDC=constraints/cottbus_dpr_900_flow.sdc
GRADE900_LAYOUT := $(GRADE900_PART) $(GRADE900_SDC) SYNTH_DIR=$(GRADE900_SYNTH_DIR) SYNTH_FILES="$(ECO2_RTL_FILES)" \
	LAYOUT_DIR=$(GRADE900_LAYOUT_DIR)
GRADE900_ENV = PART_SETTINGS=$(abspath flow/grade900.tcl) PLATFORM_DIR=$(abspath $(PLATFORM_DIR)) \
	NETLIST_FILE=$(abspath $(GRADE900_SYNTH_DIR))/cottbus_dpr.v SDC_FILE=$(abspath constraints/cottbus_dpr_900_flow.sdc)

.PHONY: grade900 grade900-synth grade900-place grade900-route grade900-recovery grade900-final grade900-picture

grade900: grade900-final grade900-picture

# Synthesis of release 1.3's patched RTL against the grade's constraints
grade900-synth: eco2-src
	$(MAKE) synth SYNTH_DIR=$(GRADE900_SYNTH_DIR) SYNTH_FILES="$(ECO2_RTL_FILES)" $(GRADE900_SDC)

# Floorplan to placement, which stops unless it meets setup at SS
grade900-place: grade900-synth
	$(MAKE) place layout-picture $(GRADE900_LAYOUT)

# Clock tree, route and the routed repair
grade900-route: grade900-place
	$(MAKE) eco $(GRADE900_LAYOUT)

# Run one stage of the grade in the router, from the folder of the stage before
# $(1) script, $(2) stage name, $(3) folder, $(4) start variable, $(5) start folder
define grade900_stage
	@rm -f $(3)/$(2).done
	@mkdir -p $(3)/logs
	@echo "layout: grade900 $(2)"
	@$(GRADE900_ENV) LAYOUT_DIR=$(abspath $(3)) $(4)=$(abspath $(5)) $(LAYOUT_TOOL) -exit $(1) > $(3)/logs/$(2).log 2>&1 || \
	  { tail -n 30 $(3)/logs/$(2).log; echo "layout: grade900 $(2) failed, see $(3)/logs/$(2).log"; exit 1; }
endef

# Leakage of a layout at TT
GRADE900_LEAKAGE = PLATFORM_TCL=$(PLATFORM_DIR)/platform.tcl LEAKAGE_SDC=constraints/cottbus_dpr_900_func.sdc \
	openroad -exit -threads 4 scripts/leakage_report.tcl

# Leakage recovery on the routed layout
GRADE900_LAYOUT_FILES := $(addprefix $(GRADE900_LAYOUT_DIR)/,final.odb final_SS.spef final_FF.spef scan_chains.txt cottbus_dpr.pin_order)

grade900-recovery: $(GRADE900_RECOVERY_DIR)/recovery.done

$(GRADE900_RECOVERY_DIR)/inputs.sha256: FORCE grade900-route
	$(call content_stamp,flow/leakage.tcl $(GRADE900_SETTINGS) $(GRADE900_LAYOUT_FILES) $(ROUTING_SETTINGS) \
	  flow/config.tcl scripts/leakage_report.tcl scripts/vt_mix.py,$(LAYOUT_TOOL) -version 2>&1 | head -n 1)

$(GRADE900_RECOVERY_DIR)/recovery.done: $(GRADE900_RECOVERY_DIR)/inputs.sha256
	$(call grade900_stage,flow/leakage.tcl,recovery,$(GRADE900_RECOVERY_DIR),RECOVERY_START_DIR,$(GRADE900_LAYOUT_DIR))
	@grep "^recovery:\|^timing: recovery" $(GRADE900_RECOVERY_DIR)/logs/recovery.log
	@cp $(GRADE900_LAYOUT_DIR)/scan_chains.txt $(GRADE900_LAYOUT_DIR)/cottbus_dpr.pin_order $(GRADE900_RECOVERY_DIR)/
	@{ for stage in $(GRADE900_LAYOUT_DIR) $(GRADE900_RECOVERY_DIR); do \
	    LEAKAGE_DEF=$$stage/final.def LEAKAGE_REPORT=$$stage/reports/leakage_TT.rpt $(GRADE900_LEAKAGE) | grep "^leakage:" || exit 1; \
	    python3 scripts/vt_mix.py $$stage/final.def | sed -n '2,5p'; \
	  done; } > $(GRADE900_RECOVERY_DIR)/leakage.txt; status=$$?; cat $(GRADE900_RECOVERY_DIR)/leakage.txt; [ $$status -eq 0 ]
	@touch $@

# Spare clusters and the revision group, fill and GDS: the grade's layout
GRADE900_RECOVERY_FILES := $(addprefix $(GRADE900_RECOVERY_DIR)/,final.odb final_SS.spef final_FF.spef scan_chains.txt cottbus_dpr.pin_order)

grade900-final: $(GRADE900_FINAL_DIR)/final.done

$(GRADE900_FINAL_DIR)/inputs.sha256: FORCE grade900-recovery
	$(call content_stamp,flow/spares.tcl flow/spares_settings.tcl $(GRADE900_SETTINGS) $(GRADE900_RECOVERY_FILES) \
	  $(ROUTING_SETTINGS) flow/config.tcl flow/gds_merge.py,$(LAYOUT_TOOL) -version 2>&1 | head -n 1)

$(GRADE900_FINAL_DIR)/final.done: $(GRADE900_FINAL_DIR)/inputs.sha256
	$(call grade900_stage,flow/spares.tcl,spares,$(GRADE900_FINAL_DIR),SPARES_START_DIR,$(GRADE900_RECOVERY_DIR))
	@grep "^spares:\|^timing: spares\|^routing:" $(GRADE900_FINAL_DIR)/logs/spares.log
	@echo "layout: grade900 gds"
	@LAYOUT_DIR=$(abspath $(GRADE900_FINAL_DIR)) PLATFORM_DIR=$(abspath $(PLATFORM_DIR)) \
	  klayout -zz -r flow/gds_merge.py > $(GRADE900_FINAL_DIR)/logs/gds.log 2>&1 || \
	  { tail -n 30 $(GRADE900_FINAL_DIR)/logs/gds.log; exit 1; }
	@tail -n 3 $(GRADE900_FINAL_DIR)/logs/gds.log
	@touch $@

# Picture of the grade's layout
grade900-picture: $(GRADE900_FINAL_DIR)/final.png

$(GRADE900_FINAL_DIR)/final.png: flow/picture_final.tcl $(GRADE900_FINAL_DIR)/final.done
	@echo "layout: grade900 picture"
	@LAYOUT_DIR=$(abspath $(GRADE900_FINAL_DIR)) PLATFORM_DIR=$(abspath $(PLATFORM_DIR)) QT_QPA_PLATFORM=offscreen \
	  openroad -exit flow/picture_final.tcl > $(GRADE900_FINAL_DIR)/logs/picture.log 2>&1 || \
	  { tail -n 20 $(GRADE900_FINAL_DIR)/logs/picture.log; exit 1; }
