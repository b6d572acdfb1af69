# Spare stage on the routed release 1.1 layout

SPARES_DIR := $(BUILD_DIR)/spares
SPARES_LAYOUT_DIR := $(SPARES_DIR)/layout
SPARES_START_DIR := $(ECO1_LAYOUT_DIR)
SPARES_START_FILES := $(addprefix $(SPARES_START_DIR)/,final.odb final_SS.spef final_FF.spef scan_chains.txt cottbus_dpr.pin_order)

.PHONY: spares spares-layout spares-picture

spares: spares-layout spares-picture

spares-layout: $(SPARES_LAYOUT_DIR)/spares.done

$(SPARES_LAYOUT_DIR)/inputs.sha256: FORCE $(ECO1_LAYOUT_DIR)/eco1.done
	$(call content_stamp,flow/spares.tcl flow/spares_settings.tcl $(SPARES_START_FILES) $(ROUTING_SETTINGS) $(LAYOUT_SETTINGS) flow/gds_merge.py,$(LAYOUT_TOOL) -version 2>&1 | head -n 1)

$(SPARES_LAYOUT_DIR)/spares.done: $(SPARES_LAYOUT_DIR)/inputs.sha256
	@rm -f $@
	@mkdir -p $(SPARES_LAYOUT_DIR)/logs
	@echo "layout: spares"
	@NETLIST_FILE=$(abspath $(LAYOUT_NETLIST)) SDC_FILE=$(abspath $(LAYOUT_SDC)) LAYOUT_DIR=$(abspath $(SPARES_LAYOUT_DIR)) \
	  PLATFORM_DIR=$(abspath $(dir $(LAYOUT_PLATFORM))) SPARES_START_DIR=$(abspath $(SPARES_START_DIR)) \
	  $(LAYOUT_TOOL) -exit flow/spares.tcl > $(SPARES_LAYOUT_DIR)/logs/spares.log 2>&1 || \
	  { tail -n 30 $(SPARES_LAYOUT_DIR)/logs/spares.log; echo "layout: spares failed, see $(SPARES_LAYOUT_DIR)/logs/spares.log"; exit 1; }
	@grep "^spares:\|^timing: spares\|^routing:" $(SPARES_LAYOUT_DIR)/logs/spares.log
	@echo "layout: spares gds"
	@LAYOUT_DIR=$(abspath $(SPARES_LAYOUT_DIR)) PLATFORM_DIR=$(abspath $(dir $(LAYOUT_PLATFORM))) \
	  klayout -zz -r flow/gds_merge.py > $(SPARES_LAYOUT_DIR)/logs/gds.log 2>&1 || \
	  { tail -n 30 $(SPARES_LAYOUT_DIR)/logs/gds.log; exit 1; }
	@tail -n 3 $(SPARES_LAYOUT_DIR)/logs/gds.log
	@touch $@

# Picture of the clusters and the revision group on the layout
spares-picture: $(SPARES_LAYOUT_DIR)/spares.png

$(SPARES_LAYOUT_DIR)/spares.png: flow/picture_spares.tcl $(SPARES_LAYOUT_DIR)/spares.done
	@echo "layout: spares picture"
	@LAYOUT_DIR=$(abspath $(SPARES_LAYOUT_DIR)) PLATFORM_DIR=$(abspath $(dir $(LAYOUT_PLATFORM))) QT_QPA_PLATFORM=offscreen \
	  openroad -exit flow/picture_spares.tcl > $(SPARES_LAYOUT_DIR)/logs/picture.log 2>&1 || \
	  { tail -n 20 $(SPARES_LAYOUT_DIR)/logs/picture.log; exit 1; }
