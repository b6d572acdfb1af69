# Low-power part: synthesis and layout of the patched RTL at 800 MHz on the compact outline

LOW_POWER_DIR := $(BUILD_DIR)/low_power
LOW_POWER_SYNTH_DIR := $(LOW_POWER_DIR)/synth
LOW_POWER_LAYOUT_DIR := $(LOW_POWER_DIR)/layout
LOW_POWER_RECOVERY_DIR := $(LOW_POWER_DIR)/recovery
LOW_POWER_FINAL_DIR := $(LOW_POWER_DIR)/final
LOW_POWER_SETTINGS := flow/low_power.tcl flow/compact.tcl flow/low_power_spares.tcl flow/scan_order.tcl
LOW_POWER_PART := PART_SETTINGS=flow/low_power.tcl PART_FILES="$(filter-out flow/low_power.tcl,$(LOW_POWER_SETTINGS))"
LOW_POWER_LAYOUT := $(LOW_POWER_PART) SYNTH_DIR=$(LOW_POWER_SYNTH_DIR) SYNTH_FILES="$(LOW_POWER_RTL_FILES)" \
	LAYOUT_DIR=$(LOW_POWER_LAYOUT_DIR)
LOW_POWER_ENV = PART_SETTINGS=$(abspath flow/low_power.tcl) PLATFORM_DIR=$(abspath $(PLATFORM_DIR)) \
	NETLIST_FILE=$(abspath $(LOW_POWER_SYNTH_DIR))/cottbus_dpr.v SDC_FILE=$(abspath constraints/cottbus_dpr_flow.sdc)

.PHONY: low-power low-power-synth low-power-place low-power-route low-power-recovery low-power-final low-power-picture

low-power: low-power-final low-power-picture

# Synthesis of the low-power RTL as release 1.3's
low-power-synth: low-power-src
	$(MAKE) synth SYNTH_DIR=$(LOW_POWER_SYNTH_DIR) SYNTH_FILES="$(LOW_POWER_RTL_FILES)"

# Floorplan to placement
low-power-place: low-power-synth
	$(MAKE) place layout-picture $(LOW_POWER_LAYOUT)

# Clock tree, route and the routed repair
low-power-route: low-power-place
	$(MAKE) eco $(LOW_POWER_LAYOUT)

# Run one stage of the low-power part in the router, from the folder of the stage before
# $(1) script, $(2) stage name, $(3) folder, $(4) start variable, $(5) start folder
define low_power_stage
	@rm -f $(3)/$(2).done
	@mkdir -p $(3)/logs
	@echo "layout: low-power $(2)"
	@$(LOW_POWER_ENV) LAYOUT_DIR=$(abspath $(3)) $(4)=$(abspath $(5)) $(LAYOUT_TOOL) -exit $(1) > $(3)/logs/$(2).log 2>&1 || \
	  { tail -n 30 $(3)/logs/$(2).log; echo "layout: low-power $(2) failed, see $(3)/logs/$(2).log"; exit 1; }
endef

# Leakage of a layout at TT
LOW_POWER_LEAKAGE = PLATFORM_TCL=$(PLATFORM_DIR)/platform.tcl LEAKAGE_SDC=constraints/cottbus_dpr_func.sdc \
	openroad -exit -threads 4 scripts/leakage_report.tcl

# Leakage recovery on the routed layout
LOW_POWER_LAYOUT_FILES := $(addprefix $(LOW_POWER_LAYOUT_DIR)/,final.odb final_SS.spef final_FF.spef scan_chains.txt cottbus_dpr.pin_order)

low-power-recovery: $(LOW_POWER_RECOVERY_DIR)/recovery.done

$(LOW_POWER_RECOVERY_DIR)/inputs.sha256: FORCE low-power-route
	$(call content_stamp,flow/leakage.tcl $(LOW_POWER_SETTINGS) $(LOW_POWER_LAYOUT_FILES) $(ROUTING_SETTINGS) \
	  flow/config.tcl scripts/leakage_report.tcl scripts/vt_mix.py,$(LAYOUT_TOOL) -version 2>&1 | head -n 1)

$(LOW_POWER_RECOVERY_DIR)/recovery.done: $(LOW_POWER_RECOVERY_DIR)/inputs.sha256
	$(call low_power_stage,flow/leakage.tcl,recovery,$(LOW_POWER_RECOVERY_DIR),RECOVERY_START_DIR,$(LOW_POWER_LAYOUT_DIR))
	@grep "^recovery:\|^timing: recovery" $(LOW_POWER_RECOVERY_DIR)/logs/recovery.log
	@cp $(LOW_POWER_LAYOUT_DIR)/scan_chains.txt $(LOW_POWER_LAYOUT_DIR)/cottbus_dpr.pin_order $(LOW_POWER_RECOVERY_DIR)/
	@{ for stage in $(LOW_POWER_LAYOUT_DIR) $(LOW_POWER_RECOVERY_DIR); do \
	    LEAKAGE_DEF=$$stage/final.def LEAKAGE_REPORT=$$stage/reports/leakage_TT.rpt $(LOW_POWER_LEAKAGE) | grep "^leakage:" || exit 1; \
	    python3 scripts/vt_mix.py $$stage/final.def | sed -n '2,5p'; \
	  done; } > $(LOW_POWER_RECOVERY_DIR)/leakage.txt; status=$$?; cat $(LOW_POWER_RECOVERY_DIR)/leakage.txt; [ $$status -eq 0 ]
	@touch $@

# Spare clusters and the revision group, fill and GDS: the low-power part's layout
LOW_POWER_RECOVERY_FILES := $(addprefix $(LOW_POWER_RECOVERY_DIR)/,final.odb final_SS.spef final_FF.spef scan_chains.txt cottbus_dpr.pin_order)

low-power-final: $(LOW_POWER_FINAL_DIR)/final.done

$(LOW_POWER_FINAL_DIR)/inputs.sha256: FORCE low-power-recovery
	$(call content_stamp,flow/spares.tcl flow/spares_settings.tcl $(LOW_POWER_SETTINGS) $(LOW_POWER_RECOVERY_FILES) \
	  $(ROUTING_SETTINGS) flow/config.tcl flow/gds_merge.py,$(LAYOUT_TOOL) -version 2>&1 | head -n 1)

$(LOW_POWER_FINAL_DIR)/final.done: $(LOW_POWER_FINAL_DIR)/inputs.sha256
	$(call low_power_stage,flow/spares.tcl,spares,$(LOW_POWER_FINAL_DIR),SPARES_START_DIR,$(LOW_POWER_RECOVERY_DIR))
	@grep "^spares:\|^timing: spares\|^routing:" $(LOW_POWER_FINAL_DIR)/logs/spares.log
	@echo "layout: low-power gds"
	@LAYOUT_DIR=$(abspath $(LOW_POWER_FINAL_DIR)) PLATFORM_DIR=$(abspath $(PLATFORM_DIR)) \
	  klayout -zz -r flow/gds_merge.py > $(LOW_POWER_FINAL_DIR)/logs/gds.log 2>&1 || \
	  { tail -n 30 $(LOW_POWER_FINAL_DIR)/logs/gds.log; exit 1; }
	@tail -n 3 $(LOW_POWER_FINAL_DIR)/logs/gds.log
	@touch $@

# Picture of the low-power part's layout
low-power-picture: $(LOW_POWER_FINAL_DIR)/final.png

$(LOW_POWER_FINAL_DIR)/final.png: flow/picture_final.tcl $(LOW_POWER_FINAL_DIR)/final.done
	@echo "layout: low-power picture"
	@LAYOUT_DIR=$(abspath $(LOW_POWER_FINAL_DIR)) PLATFORM_DIR=$(abspath $(PLATFORM_DIR)) QT_QPA_PLATFORM=offscreen \
	  openroad -exit flow/picture_final.tcl > $(LOW_POWER_FINAL_DIR)/logs/picture.log 2>&1 || \
	  { tail -n 20 $(LOW_POWER_FINAL_DIR)/logs/picture.log; exit 1; }

# Power after each change, on a routed layout of its own
# The macro clock gates come first, since a table read on fewer beats saves nothing while
# the tables' clocks run free, then the table-read rule, both with the scan chains in
# placement order; the part itself adds the scan order by clock leaf.
LOW_POWER_STEP_SETTINGS := flow/low_power_steps/placement_order.tcl
LOW_POWER_STEP_PART := PART_SETTINGS=$(LOW_POWER_STEP_SETTINGS) PART_FILES="$(LOW_POWER_SETTINGS)"
LOW_POWER_GATES_DIR := $(LOW_POWER_DIR)/step_gates
LOW_POWER_READS_DIR := $(LOW_POWER_DIR)/step_reads
LOW_POWER_GATES_RTL_FILES = $(subst build/low_power/src/rtl,build/low_power/step_gates/src/rtl,$(LOW_POWER_RTL_FILES))

.PHONY: low-power-steps low-power-step-gates low-power-step-reads

low-power-steps: low-power-step-gates low-power-step-reads low-power

$(LOW_POWER_GATES_DIR)/src/inputs.sha256: FORCE eco2-src
	$(call content_stamp,$(ECO2_SRC)/applied $(wildcard $(ECO2_SRC)/rtl/*.sv) $(firstword $(LOW_POWER_PATCHES)) \
	  low_power/low_power.mk,echo $(firstword $(LOW_POWER_PATCHES)))

$(LOW_POWER_GATES_DIR)/src/applied: $(LOW_POWER_GATES_DIR)/src/inputs.sha256
	$(call low_power_patch,$(LOW_POWER_GATES_DIR)/src,$(firstword $(LOW_POWER_PATCHES)))

# Macro clock gates alone
low-power-step-gates: $(LOW_POWER_GATES_DIR)/src/applied
	$(MAKE) synth SYNTH_DIR=$(LOW_POWER_GATES_DIR)/synth SYNTH_FILES="$(LOW_POWER_GATES_RTL_FILES)"
	$(MAKE) place eco $(LOW_POWER_STEP_PART) SYNTH_DIR=$(LOW_POWER_GATES_DIR)/synth \
	  SYNTH_FILES="$(LOW_POWER_GATES_RTL_FILES)" LAYOUT_DIR=$(LOW_POWER_GATES_DIR)/layout

# Macro clock gates and the table-read rule, on the part's own synthesis
low-power-step-reads: low-power-synth
	$(MAKE) place eco $(LOW_POWER_STEP_PART) SYNTH_DIR=$(LOW_POWER_SYNTH_DIR) SYNTH_FILES="$(LOW_POWER_RTL_FILES)" \
	  LAYOUT_DIR=$(LOW_POWER_READS_DIR)/layout
