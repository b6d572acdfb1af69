# Wide-stripe part: synthesis and layout of the patched RTL at 800 MHz on its own outline

WIDE_DIR := $(BUILD_DIR)/wide
WIDE_SYNTH_DIR := $(WIDE_DIR)/synth
WIDE_LAYOUT_DIR := $(WIDE_DIR)/layout
WIDE_RECOVERY_DIR := $(WIDE_DIR)/recovery
WIDE_FINAL_DIR := $(WIDE_DIR)/final
WIDE_SETTINGS := flow/wide.tcl flow/low_power.tcl flow/compact.tcl flow/wide_spares.tcl flow/scan_order.tcl
WIDE_PART := PART_SETTINGS=flow/wide.tcl PART_FILES="$(filter-out flow/wide.tcl,$(WIDE_SETTINGS))"
WIDE_LAYOUT := $(WIDE_PART) SYNTH_DIR=$(WIDE_SYNTH_DIR) SYNTH_FILES="$(WIDE_RTL_FILES)" \
	LAYOUT_DIR=$(WIDE_LAYOUT_DIR)
WIDE_ENV = PART_SETTINGS=$(abspath flow/wide.tcl) PLATFORM_DIR=$(abspath $(PLATFORM_DIR)) \
	NETLIST_FILE=$(abspath $(WIDE_SYNTH_DIR))/cottbus_dpr.v SDC_FILE=$(abspath constraints/cottbus_dpr_flow.sdc)

.PHONY: wide wide-synth wide-place wide-route wide-recovery wide-final wide-picture

wide: wide-final wide-picture

# Synthesis of the wide-stripe RTL as release 1.3's
wide-synth: wide-src
	$(MAKE) synth SYNTH_DIR=$(WIDE_SYNTH_DIR) SYNTH_FILES="$(WIDE_RTL_FILES)"

# Floorplan to placement
wide-place: wide-synth
	$(MAKE) place layout-picture $(WIDE_LAYOUT)

# Clock tree, route and the routed repair
wide-route: wide-place
	$(MAKE) eco $(WIDE_LAYOUT)

# Run one stage of the wide part in the router, from the folder of the stage before
# $(1) script, $(2) stage name, $(3) folder, $(4) start variable, $(5) start folder
define wide_stage
	@rm -f $(3)/$(2).done
	@mkdir -p $(3)/logs
	@echo "layout: wide $(2)"
	@$(WIDE_ENV) LAYOUT_DIR=$(abspath $(3)) $(4)=$(abspath $(5)) $(LAYOUT_TOOL) -exit $(1) > $(3)/logs/$(2).log 2>&1 || \
	  { tail -n 30 $(3)/logs/$(2).log; echo "layout: wide $(2) failed, see $(3)/logs/$(2).log"; exit 1; }
endef

# Leakage of a layout at TT
WIDE_LEAKAGE = PLATFORM_TCL=$(PLATFORM_DIR)/platform.tcl LEAKAGE_SDC=constraints/cottbus_dpr_func.sdc \
	openroad -exit -threads 4 scripts/leakage_report.tcl

# Leakage recovery on the routed layout
WIDE_LAYOUT_FILES := $(addprefix $(WIDE_LAYOUT_DIR)/,final.odb final_SS.spef final_FF.spef scan_chains.txt cottbus_dpr.pin_order)

wide-recovery: $(WIDE_RECOVERY_DIR)/recovery.done

$(WIDE_RECOVERY_DIR)/inputs.sha256: FORCE wide-route
	$(call content_stamp,flow/leakage.tcl $(WIDE_SETTINGS) $(WIDE_LAYOUT_FILES) $(ROUTING_SETTINGS) \
	  flow/config.tcl scripts/leakage_report.tcl scripts/vt_mix.py,$(LAYOUT_TOOL) -version 2>&1 | head -n 1)

$(WIDE_RECOVERY_DIR)/recovery.done: $(WIDE_RECOVERY_DIR)/inputs.sha256
	$(call wide_stage,flow/leakage.tcl,recovery,$(WIDE_RECOVERY_DIR),RECOVERY_START_DIR,$(WIDE_LAYOUT_DIR))
	@grep "^recovery:\|^timing: recovery" $(WIDE_RECOVERY_DIR)/logs/recovery.log
	@cp $(WIDE_LAYOUT_DIR)/scan_chains.txt $(WIDE_LAYOUT_DIR)/cottbus_dpr.pin_order $(WIDE_RECOVERY_DIR)/
	@{ for stage in $(WIDE_LAYOUT_DIR) $(WIDE_RECOVERY_DIR); do \
	    LEAKAGE_DEF=$$stage/final.def LEAKAGE_REPORT=$$stage/reports/leakage_TT.rpt $(WIDE_LEAKAGE) | grep "^leakage:" || exit 1; \
	    python3 scripts/vt_mix.py $$stage/final.def | sed -n '2,5p'; \
	  done; } > $(WIDE_RECOVERY_DIR)/leakage.txt; status=$$?; cat $(WIDE_RECOVERY_DIR)/leakage.txt; [ $$status -eq 0 ]
	@touch $@

# Spare clusters and the revision group, fill and GDS: the wide part's layout
WIDE_RECOVERY_FILES := $(addprefix $(WIDE_RECOVERY_DIR)/,final.odb final_SS.spef final_FF.spef scan_chains.txt cottbus_dpr.pin_order)

wide-final: $(WIDE_FINAL_DIR)/final.done

$(WIDE_FINAL_DIR)/inputs.sha256: FORCE wide-recovery
	$(call content_stamp,flow/spares.tcl flow/spares_settings.tcl $(WIDE_SETTINGS) $(WIDE_RECOVERY_FILES) \
	  $(ROUTING_SETTINGS) flow/config.tcl flow/gds_merge.py,$(LAYOUT_TOOL) -version 2>&1 | head -n 1)

$(WIDE_FINAL_DIR)/final.done: $(WIDE_FINAL_DIR)/inputs.sha256
	$(call wide_stage,flow/spares.tcl,spares,$(WIDE_FINAL_DIR),SPARES_START_DIR,$(WIDE_RECOVERY_DIR))
	@grep "^spares:\|^timing: spares\|^routing:" $(WIDE_FINAL_DIR)/logs/spares.log
	@echo "layout: wide gds"
	@LAYOUT_DIR=$(abspath $(WIDE_FINAL_DIR)) PLATFORM_DIR=$(abspath $(PLATFORM_DIR)) \
	  klayout -zz -r flow/gds_merge.py > $(WIDE_FINAL_DIR)/logs/gds.log 2>&1 || \
	  { tail -n 30 $(WIDE_FINAL_DIR)/logs/gds.log; exit 1; }
	@tail -n 3 $(WIDE_FINAL_DIR)/logs/gds.log
	@touch $@

# Picture of the wide part's layout
wide-picture: $(WIDE_FINAL_DIR)/final.png

$(WIDE_FINAL_DIR)/final.png: flow/picture_final.tcl $(WIDE_FINAL_DIR)/final.done
	@echo "layout: wide picture"
	@LAYOUT_DIR=$(abspath $(WIDE_FINAL_DIR)) PLATFORM_DIR=$(abspath $(PLATFORM_DIR)) QT_QPA_PLATFORM=offscreen \
	  openroad -exit flow/picture_final.tcl > $(WIDE_FINAL_DIR)/logs/picture.log 2>&1 || \
	  { tail -n 20 $(WIDE_FINAL_DIR)/logs/picture.log; exit 1; }


# Read an arrangement at placement and global route
WIDE_TRIALS := stacked:flow/wide.tcl rows:flow/wide_trials/rows.tcl
WIDE_TRIAL_NAMES := $(foreach trial,$(WIDE_TRIALS),$(firstword $(subst :, ,$(trial))))

.PHONY: wide-readings $(addprefix wide-reading-,$(WIDE_TRIAL_NAMES))

wide-readings: $(addprefix wide-reading-,$(WIDE_TRIAL_NAMES))

$(addprefix wide-reading-,$(WIDE_TRIAL_NAMES)): wide-reading-%: wide-synth
	$(eval trial_settings := $(lastword $(subst :, ,$(filter $*:%,$(WIDE_TRIALS)))))
	$(MAKE) place layout-picture PART_SETTINGS=$(trial_settings) PART_FILES="$(WIDE_SETTINGS)" \
	  SYNTH_DIR=$(WIDE_SYNTH_DIR) SYNTH_FILES="$(WIDE_RTL_FILES)" LAYOUT_DIR=$(WIDE_DIR)/reading_$*
	@echo "layout: wide reading $*"
	@PART_SETTINGS=$(abspath $(trial_settings)) PLATFORM_DIR=$(abspath $(PLATFORM_DIR)) \
	  NETLIST_FILE=$(abspath $(WIDE_SYNTH_DIR))/cottbus_dpr.v SDC_FILE=$(abspath constraints/cottbus_dpr_flow.sdc) \
	  LAYOUT_DIR=$(abspath $(WIDE_DIR)/reading_$*) $(LAYOUT_TOOL) -exit flow/placement_reading.tcl \
	  > $(WIDE_DIR)/reading_$*/logs/reading.log 2>&1 || \
	  { tail -n 30 $(WIDE_DIR)/reading_$*/logs/reading.log; exit 1; }
	@{ cat $(WIDE_DIR)/reading_$*/reports/placement_reading.txt; \
	  grep "GRT-0018\|GRT-9011\|^Total " $(WIDE_DIR)/reading_$*/logs/reading.log; } \
	  | tee $(WIDE_DIR)/reading_$*/reading.txt

# M4 and M6 congestion maps of both arrangements, after make wide-readings
.PHONY: wide-congestion-pictures
wide-congestion-pictures:
	@for trial in $(WIDE_TRIAL_NAMES); do for layer in M4 M6; do \
	  folder=$(WIDE_DIR)/reading_$$trial; \
	  echo "layout: congestion picture $$trial $$layer"; \
	  PLATFORM_DIR=$(abspath $(PLATFORM_DIR)) LAYOUT_DIR=$(abspath $(WIDE_DIR))/reading_$$trial \
	    PICTURE_DEF=$(abspath $(WIDE_DIR))/reading_$$trial/3_place.def \
	    CONGESTION_GRID=$(abspath $(WIDE_DIR))/reading_$$trial/reports/reading_congestion_grid.txt \
	    PICTURE_FILE=$(abspath $(WIDE_DIR))/reading_$$trial/congestion_$$layer.png CONGESTION_LAYER=$$layer \
	    CONGESTION_WHOLE_DIE=1 QT_QPA_PLATFORM=offscreen openroad -exit flow/picture_congestion.tcl \
	    > $$folder/logs/congestion_$$layer.log 2>&1 || { tail -n 20 $$folder/logs/congestion_$$layer.log; exit 1; }; \
	done; done
