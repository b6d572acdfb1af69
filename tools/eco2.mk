# ECO 2 synthesis and metal-only layout targets

ECO2_SYNTH_DIR := $(ECO2_DIR)/synth
ECO2_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("eco/eco2/design.json"))["files"]))')

.PHONY: eco2-synth

# Synthesis of the patched RTL, which the ECO's sign-off takes as files.synth
eco2-synth: eco2-src
	$(MAKE) synth SYNTH_DIR=$(ECO2_SYNTH_DIR) SYNTH_FILES="$(ECO2_RTL_FILES)"

# The metal-only stage on the routed release 1.2, then the GDS
ECO2_LAYOUT_DIR := $(ECO2_DIR)/layout
ECO2_START_DIR := $(SPARES_LAYOUT_DIR)
ECO2_START_FILES := $(addprefix $(ECO2_START_DIR)/,final.odb final_SS.spef final_FF.spef scan_chains.txt spare_map.csv cottbus_dpr.pin_order)

.PHONY: eco2 eco2-layout eco2-picture

eco2: eco2-synth eco2-layout eco2-picture

eco2-layout: $(ECO2_LAYOUT_DIR)/eco2.done

$(ECO2_LAYOUT_DIR)/inputs.sha256: FORCE $(SPARES_LAYOUT_DIR)/spares.done
	$(call content_stamp,flow/eco2.tcl flow/eco2_settings.tcl flow/spares_settings.tcl $(ECO2_START_FILES) $(ROUTING_SETTINGS) $(LAYOUT_SETTINGS) flow/gds_merge.py,$(LAYOUT_TOOL) -version 2>&1 | head -n 1)

$(ECO2_LAYOUT_DIR)/eco2.done: $(ECO2_LAYOUT_DIR)/inputs.sha256
	@rm -f $@
	@mkdir -p $(ECO2_LAYOUT_DIR)/logs
	@echo "layout: eco2"
	@NETLIST_FILE=$(abspath $(LAYOUT_NETLIST)) SDC_FILE=$(abspath $(LAYOUT_SDC)) LAYOUT_DIR=$(abspath $(ECO2_LAYOUT_DIR)) \
	  PLATFORM_DIR=$(abspath $(dir $(LAYOUT_PLATFORM))) ECO2_START_DIR=$(abspath $(ECO2_START_DIR)) \
	  $(LAYOUT_TOOL) -exit flow/eco2.tcl > $(ECO2_LAYOUT_DIR)/logs/eco2.log 2>&1 || \
	  { tail -n 30 $(ECO2_LAYOUT_DIR)/logs/eco2.log; echo "layout: eco2 failed, see $(ECO2_LAYOUT_DIR)/logs/eco2.log"; exit 1; }
	@grep "^eco2:\|^timing: eco2\|^routing:" $(ECO2_LAYOUT_DIR)/logs/eco2.log
	@echo "layout: eco2 gds"
	@LAYOUT_DIR=$(abspath $(ECO2_LAYOUT_DIR)) PLATFORM_DIR=$(abspath $(dir $(LAYOUT_PLATFORM))) \
	  klayout -zz -r flow/gds_merge.py > $(ECO2_LAYOUT_DIR)/logs/gds.log 2>&1 || \
	  { tail -n 30 $(ECO2_LAYOUT_DIR)/logs/gds.log; exit 1; }
	@tail -n 3 $(ECO2_LAYOUT_DIR)/logs/gds.log
	@touch $@

# Picture of the ECO's cells and wires on the layout
eco2-picture: $(ECO2_LAYOUT_DIR)/eco2.png

$(ECO2_LAYOUT_DIR)/eco2.png: flow/picture_eco2.tcl $(ECO2_LAYOUT_DIR)/eco2.done
	@echo "layout: eco2 picture"
	@LAYOUT_DIR=$(abspath $(ECO2_LAYOUT_DIR)) PLATFORM_DIR=$(abspath $(dir $(LAYOUT_PLATFORM))) QT_QPA_PLATFORM=offscreen \
	  openroad -exit flow/picture_eco2.tcl > $(ECO2_LAYOUT_DIR)/logs/picture.log 2>&1 || \
	  { tail -n 20 $(ECO2_LAYOUT_DIR)/logs/picture.log; exit 1; }
