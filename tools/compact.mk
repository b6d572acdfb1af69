# Compact part: synthesis and layout of release 1.3's function at 800 MHz on the compact outline

COMPACT_DIR := $(BUILD_DIR)/compact
COMPACT_SYNTH_DIR := $(COMPACT_DIR)/synth
COMPACT_LAYOUT_DIR := $(COMPACT_DIR)/layout
COMPACT_RECOVERY_DIR := $(COMPACT_DIR)/recovery
COMPACT_FINAL_DIR := $(COMPACT_DIR)/final
COMPACT_SETTINGS := flow/compact.tcl flow/compact_spares.tcl
COMPACT_PART := PART_SETTINGS=flow/compact.tcl PART_FILES="$(filter-out flow/compact.tcl,$(COMPACT_SETTINGS))"
COMPACT_LAYOUT := $(COMPACT_PART) SYNTH_DIR=$(COMPACT_SYNTH_DIR) SYNTH_FILES="$(ECO2_RTL_FILES)" \
	LAYOUT_DIR=$(COMPACT_LAYOUT_DIR)
COMPACT_ENV = PART_SETTINGS=$(abspath flow/compact.tcl) PLATFORM_DIR=$(abspath $(PLATFORM_DIR)) \
	NETLIST_FILE=$(abspath $(COMPACT_SYNTH_DIR))/cottbus_dpr.v SDC_FILE=$(abspath constraints/cottbus_dpr_flow.sdc)

.PHONY: compact compact-synth compact-place compact-route compact-recovery compact-final compact-picture

compact: compact-final compact-picture

# Synthesis of release 1.3's patched RTL as release 1.3's
compact-synth: eco2-src
	$(MAKE) synth SYNTH_DIR=$(COMPACT_SYNTH_DIR) SYNTH_FILES="$(ECO2_RTL_FILES)"

# Floorplan to placement
compact-place: compact-synth
	$(MAKE) place layout-picture $(COMPACT_LAYOUT)

# Clock tree, route and the routed repair
compact-route: compact-place
	$(MAKE) eco $(COMPACT_LAYOUT)

# Run one stage of the compact part in the router, from the folder of the stage before
# $(1) script, $(2) stage name, $(3) folder, $(4) start variable, $(5) start folder
define compact_stage
	@rm -f $(3)/$(2).done
	@mkdir -p $(3)/logs
	@echo "layout: compact $(2)"
	@$(COMPACT_ENV) LAYOUT_DIR=$(abspath $(3)) $(4)=$(abspath $(5)) $(LAYOUT_TOOL) -exit $(1) > $(3)/logs/$(2).log 2>&1 || \
	  { tail -n 30 $(3)/logs/$(2).log; echo "layout: compact $(2) failed, see $(3)/logs/$(2).log"; exit 1; }
endef

# Leakage of a layout at TT
COMPACT_LEAKAGE = PLATFORM_TCL=$(PLATFORM_DIR)/platform.tcl LEAKAGE_SDC=constraints/cottbus_dpr_func.sdc \
	openroad -exit -threads 4 scripts/leakage_report.tcl

# Leakage recovery on the routed layout
COMPACT_LAYOUT_FILES := $(addprefix $(COMPACT_LAYOUT_DIR)/,final.odb final_SS.spef final_FF.spef scan_chains.txt cottbus_dpr.pin_order)

compact-recovery: $(COMPACT_RECOVERY_DIR)/recovery.done

$(COMPACT_RECOVERY_DIR)/inputs.sha256: FORCE compact-route
	$(call content_stamp,flow/leakage.tcl $(COMPACT_SETTINGS) $(COMPACT_LAYOUT_FILES) $(ROUTING_SETTINGS) \
	  flow/config.tcl scripts/leakage_report.tcl scripts/vt_mix.py,$(LAYOUT_TOOL) -version 2>&1 | head -n 1)

$(COMPACT_RECOVERY_DIR)/recovery.done: $(COMPACT_RECOVERY_DIR)/inputs.sha256
	$(call compact_stage,flow/leakage.tcl,recovery,$(COMPACT_RECOVERY_DIR),RECOVERY_START_DIR,$(COMPACT_LAYOUT_DIR))
	@grep "^recovery:\|^timing: recovery" $(COMPACT_RECOVERY_DIR)/logs/recovery.log
	@cp $(COMPACT_LAYOUT_DIR)/scan_chains.txt $(COMPACT_LAYOUT_DIR)/cottbus_dpr.pin_order $(COMPACT_RECOVERY_DIR)/
	@{ for stage in $(COMPACT_LAYOUT_DIR) $(COMPACT_RECOVERY_DIR); do \
	    LEAKAGE_DEF=$$stage/final.def LEAKAGE_REPORT=$$stage/reports/leakage_TT.rpt $(COMPACT_LEAKAGE) | grep "^leakage:" || exit 1; \
	    python3 scripts/vt_mix.py $$stage/final.def | sed -n '2,5p'; \
	  done; } > $(COMPACT_RECOVERY_DIR)/leakage.txt; status=$$?; cat $(COMPACT_RECOVERY_DIR)/leakage.txt; [ $$status -eq 0 ]
	@touch $@

# Spare clusters and the revision group, fill and GDS: the compact part's layout
COMPACT_RECOVERY_FILES := $(addprefix $(COMPACT_RECOVERY_DIR)/,final.odb final_SS.spef final_FF.spef scan_chains.txt cottbus_dpr.pin_order)

compact-final: $(COMPACT_FINAL_DIR)/final.done

$(COMPACT_FINAL_DIR)/inputs.sha256: FORCE compact-recovery
	$(call content_stamp,flow/spares.tcl flow/spares_settings.tcl $(COMPACT_SETTINGS) $(COMPACT_RECOVERY_FILES) \
	  $(ROUTING_SETTINGS) flow/config.tcl flow/gds_merge.py,$(LAYOUT_TOOL) -version 2>&1 | head -n 1)

$(COMPACT_FINAL_DIR)/final.done: $(COMPACT_FINAL_DIR)/inputs.sha256
	$(call compact_stage,flow/spares.tcl,spares,$(COMPACT_FINAL_DIR),SPARES_START_DIR,$(COMPACT_RECOVERY_DIR))
	@grep "^spares:\|^timing: spares\|^routing:" $(COMPACT_FINAL_DIR)/logs/spares.log
	@echo "layout: compact gds"
	@LAYOUT_DIR=$(abspath $(COMPACT_FINAL_DIR)) PLATFORM_DIR=$(abspath $(PLATFORM_DIR)) \
	  klayout -zz -r flow/gds_merge.py > $(COMPACT_FINAL_DIR)/logs/gds.log 2>&1 || \
	  { tail -n 30 $(COMPACT_FINAL_DIR)/logs/gds.log; exit 1; }
	@tail -n 3 $(COMPACT_FINAL_DIR)/logs/gds.log
	@touch $@

# Picture of the compact part's layout
compact-picture: $(COMPACT_FINAL_DIR)/final.png

$(COMPACT_FINAL_DIR)/final.png: flow/picture_final.tcl $(COMPACT_FINAL_DIR)/final.done
	@echo "layout: compact picture"
	@LAYOUT_DIR=$(abspath $(COMPACT_FINAL_DIR)) PLATFORM_DIR=$(abspath $(PLATFORM_DIR)) QT_QPA_PLATFORM=offscreen \
	  openroad -exit flow/picture_final.tcl > $(COMPACT_FINAL_DIR)/logs/picture.log 2>&1 || \
	  { tail -n 20 $(COMPACT_FINAL_DIR)/logs/picture.log; exit 1; }

# Read an arrangement at placement and global route
# $(1) settings file, $(2) folder
COMPACT_TRIALS := paired:flow/compact.tcl flat:flow/compact_trials/flat.tcl area75:flow/compact_trials/area75.tcl
COMPACT_TRIAL_NAMES := $(foreach trial,$(COMPACT_TRIALS),$(firstword $(subst :, ,$(trial))))

.PHONY: compact-readings $(addprefix compact-reading-,$(COMPACT_TRIAL_NAMES))

compact-readings: $(addprefix compact-reading-,$(COMPACT_TRIAL_NAMES))

$(addprefix compact-reading-,$(COMPACT_TRIAL_NAMES)): compact-reading-%: compact-synth
	$(eval trial_settings := $(lastword $(subst :, ,$(filter $*:%,$(COMPACT_TRIALS)))))
	$(MAKE) place layout-picture PART_SETTINGS=$(trial_settings) PART_FILES="flow/compact.tcl flow/compact_spares.tcl" \
	  SYNTH_DIR=$(COMPACT_SYNTH_DIR) SYNTH_FILES="$(ECO2_RTL_FILES)" LAYOUT_DIR=$(COMPACT_DIR)/reading_$*
	@echo "layout: compact reading $*"
	@PART_SETTINGS=$(abspath $(trial_settings)) PLATFORM_DIR=$(abspath $(PLATFORM_DIR)) \
	  NETLIST_FILE=$(abspath $(COMPACT_SYNTH_DIR))/cottbus_dpr.v SDC_FILE=$(abspath constraints/cottbus_dpr_flow.sdc) \
	  LAYOUT_DIR=$(abspath $(COMPACT_DIR)/reading_$*) $(LAYOUT_TOOL) -exit flow/placement_reading.tcl \
	  > $(COMPACT_DIR)/reading_$*/logs/reading.log 2>&1 || \
	  { tail -n 30 $(COMPACT_DIR)/reading_$*/logs/reading.log; exit 1; }
	@{ cat $(COMPACT_DIR)/reading_$*/reports/placement_reading.txt; \
	  grep "GRT-0018\|GRT-9011\|^Total " $(COMPACT_DIR)/reading_$*/logs/reading.log; } \
	  | tee $(COMPACT_DIR)/reading_$*/reading.txt

# Clock tree of the compact part's placement
.PHONY: compact-cts
compact-cts: compact-place
	$(MAKE) cts $(COMPACT_LAYOUT)

# SRAM hold and macro clock arrivals on a clock tree before its timing repair
# The clock tree stage runs on a copy of the placement up to its repair, from a copy of
# flow/cts.tcl cut there, and scripts/sram_hold.tcl reads the tree it leaves. Release 1.3
# kept release 1.0's tree, so release 1.0's placement stands for it.
# $(1) reading name, $(2) placement folder, $(3) part settings or nothing, $(4) netlist
define hold_reading
	@rm -rf $(COMPACT_DIR)/hold_reading_$(1) && mkdir -p $(COMPACT_DIR)/hold_reading_$(1)/reports
	@cp $(2)/3_place.odb $(COMPACT_DIR)/hold_reading_$(1)/
	@{ sed -e '/^# Repair setup, then hold/,$$d' -e 's|\[file join \[file dirname \[info script\]\] config.tcl\]|$(CURDIR)/flow/config.tcl|' \
	    flow/cts.tcl; \
	  echo 'write_db $$layout_dir/4_cts_before_repair.odb'; \
	  echo 'set_wire_rc -clock -layers "$$clock_top_layer $$clock_bottom_layer"'; \
	  echo 'set sram_hold_report $$layout_dir/sram_hold_before_repair.txt'; \
	  echo 'source $$root_dir/scripts/sram_hold.tcl'; } > $(COMPACT_DIR)/hold_reading_$(1)/cts_before_repair.tcl
	@echo "layout: hold reading $(1)"
	@$(if $(3),PART_SETTINGS=$(abspath $(3))) PLATFORM_DIR=$(abspath $(PLATFORM_DIR)) NETLIST_FILE=$(abspath $(4)) \
	  SDC_FILE=$(abspath constraints/cottbus_dpr_flow.sdc) LAYOUT_DIR=$(abspath $(COMPACT_DIR)/hold_reading_$(1)) \
	  $(LAYOUT_TOOL) -exit -threads 4 $(COMPACT_DIR)/hold_reading_$(1)/cts_before_repair.tcl \
	  > $(COMPACT_DIR)/hold_reading_$(1)/reading.log 2>&1 || \
	  { tail -n 30 $(COMPACT_DIR)/hold_reading_$(1)/reading.log; exit 1; }
	@grep "macro\|registers and clock gates\|^hold\|offset\|mean" $(COMPACT_DIR)/hold_reading_$(1)/sram_hold_before_repair.txt
endef

.PHONY: compact-hold-readings
compact-hold-readings: compact-place place
	$(call hold_reading,release_1.3,$(LAYOUT_DIR),,$(LAYOUT_NETLIST))
	$(call hold_reading,compact,$(COMPACT_LAYOUT_DIR),flow/compact.tcl,$(COMPACT_SYNTH_DIR)/cottbus_dpr.v)

# M4 and M6 congestion maps of the paired and flat arrangements, after make compact-readings
.PHONY: compact-congestion-pictures
compact-congestion-pictures:
	@for trial in paired flat; do for layer in M4 M6; do \
	  folder=$(COMPACT_DIR)/reading_$$trial; \
	  echo "layout: congestion picture $$trial $$layer"; \
	  PLATFORM_DIR=$(abspath $(PLATFORM_DIR)) LAYOUT_DIR=$(abspath $(COMPACT_DIR))/reading_$$trial \
	    PICTURE_DEF=$(abspath $(COMPACT_DIR))/reading_$$trial/3_place.def \
	    CONGESTION_GRID=$(abspath $(COMPACT_DIR))/reading_$$trial/reports/reading_congestion_grid.txt \
	    PICTURE_FILE=$(abspath $(COMPACT_DIR))/reading_$$trial/congestion_$$layer.png CONGESTION_LAYER=$$layer \
	    CONGESTION_WHOLE_DIE=1 QT_QPA_PLATFORM=offscreen openroad -exit flow/picture_congestion.tcl \
	    > $$folder/logs/congestion_$$layer.log 2>&1 || { tail -n 20 $$folder/logs/congestion_$$layer.log; exit 1; }; \
	done; done
