# ECO 1 synthesis and layout targets

ECO1_START_DIR := $(BUILD_DIR)/layout
ECO1_SYNTH_DIR := $(ECO1_DIR)/synth
ECO1_PATCH_DIR := $(ECO1_DIR)/patch
ECO1_LAYOUT_DIR := $(ECO1_DIR)/layout
ECO1_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("eco/design.json"))["files"]))')
ECO1_PATCH_PERIOD ?= 800
ECO1_PATCH_ADVANCE_DELAY ?= 450

.PHONY: eco1-synth eco1-patch eco1-layout eco1

eco1: eco1-synth eco1-layout eco1-picture

# Synthesis of the patched RTL, which the ECO's sign-off takes as files.synth
eco1-synth: eco1-src
	$(MAKE) synth SYNTH_DIR=$(ECO1_SYNTH_DIR) SYNTH_FILES="$(ECO1_RTL_FILES)"

# Synthesis of the patch that the ECO stage adds to the routed release
eco1-patch: $(ECO1_PATCH_DIR)/cells.tcl

$(ECO1_PATCH_DIR)/inputs.sha256: FORCE eco1-src
	$(call content_stamp,eco/dpr_eco1_patch.sv $(ECO1_SRC)/rtl/dpr_defocus_count.sv tools/synth_eco1_patch.tcl flow/eco1_patch.py $(PLATFORM_DIR)/manifest.json,$(SYNTH_TOOL_VERSION) && echo $(ECO1_PATCH_PERIOD) $(ECO1_PATCH_ADVANCE_DELAY))

$(ECO1_PATCH_DIR)/cells.tcl: $(ECO1_PATCH_DIR)/inputs.sha256
	@mkdir -p $(ECO1_PATCH_DIR)
	PATCH_DIR=$(ECO1_PATCH_DIR) PLATFORM_DIR=$(PLATFORM_DIR) PATCH_PERIOD=$(ECO1_PATCH_PERIOD) PATCH_ADVANCE_DELAY=$(ECO1_PATCH_ADVANCE_DELAY) \
	PATCH_FILES="eco/dpr_eco1_patch.sv $(ECO1_SRC)/rtl/dpr_defocus_count.sv" \
	$(GATESYN) --run-record $(ECO1_PATCH_DIR)/run.json tools/synth_eco1_patch.tcl > $(ECO1_PATCH_DIR)/synth.log 2>&1 || \
	  { tail -n 30 $(ECO1_PATCH_DIR)/synth.log; exit 1; }
	@grep "^synth:" $(ECO1_PATCH_DIR)/synth.log
	python3 flow/eco1_patch.py $(ECO1_PATCH_DIR)/dpr_eco1_patch.v --output $@

# The ECO stage on the routed release, then the GDS
# The release's layout folder is named apart from LAYOUT_DIR, which the hand-off views of
# the ECO layout set to the ECO's folder.
ECO1_START_FILES := $(addprefix $(ECO1_START_DIR)/,final.odb final_SS.spef final_FF.spef scan_chains.txt cottbus_dpr.pin_order)

eco1-layout: $(ECO1_LAYOUT_DIR)/eco1.done

$(ECO1_LAYOUT_DIR)/inputs.sha256: FORCE $(ECO1_PATCH_DIR)/cells.tcl $(ECO1_START_DIR)/eco.done
	$(call content_stamp,flow/eco1.tcl $(ECO1_PATCH_DIR)/cells.tcl $(ECO1_START_FILES) $(ROUTING_SETTINGS) $(LAYOUT_SETTINGS) flow/gds_merge.py,$(LAYOUT_TOOL) -version 2>&1 | head -n 1)

$(ECO1_LAYOUT_DIR)/eco1.done: $(ECO1_LAYOUT_DIR)/inputs.sha256
	@rm -f $@
	@mkdir -p $(ECO1_LAYOUT_DIR)/logs
	@echo "layout: eco1"
	@NETLIST_FILE=$(abspath $(LAYOUT_NETLIST)) SDC_FILE=$(abspath $(LAYOUT_SDC)) LAYOUT_DIR=$(abspath $(ECO1_LAYOUT_DIR)) \
	  PLATFORM_DIR=$(abspath $(dir $(LAYOUT_PLATFORM))) ECO_START_DIR=$(abspath $(ECO1_START_DIR)) \
	  ECO_PATCH_CELLS=$(abspath $(ECO1_PATCH_DIR))/cells.tcl \
	  $(LAYOUT_TOOL) -exit flow/eco1.tcl > $(ECO1_LAYOUT_DIR)/logs/eco1.log 2>&1 || \
	  { tail -n 30 $(ECO1_LAYOUT_DIR)/logs/eco1.log; echo "layout: eco1 failed, see $(ECO1_LAYOUT_DIR)/logs/eco1.log"; exit 1; }
	@grep "^eco1:\|^timing: eco1\|^routing:" $(ECO1_LAYOUT_DIR)/logs/eco1.log
	@echo "layout: eco1 gds"
	@LAYOUT_DIR=$(abspath $(ECO1_LAYOUT_DIR)) PLATFORM_DIR=$(abspath $(dir $(LAYOUT_PLATFORM))) \
	  klayout -zz -r flow/gds_merge.py > $(ECO1_LAYOUT_DIR)/logs/gds.log 2>&1 || \
	  { tail -n 30 $(ECO1_LAYOUT_DIR)/logs/gds.log; exit 1; }
	@tail -n 3 $(ECO1_LAYOUT_DIR)/logs/gds.log
	@touch $@

# Picture of the ECO's cells and routed nets on the layout
.PHONY: eco1-picture

eco1-picture: $(ECO1_LAYOUT_DIR)/eco1.png

$(ECO1_LAYOUT_DIR)/eco1.png: flow/picture_eco1.tcl $(ECO1_LAYOUT_DIR)/eco1.done
	@echo "layout: eco1 picture"
	@LAYOUT_DIR=$(abspath $(ECO1_LAYOUT_DIR)) PLATFORM_DIR=$(abspath $(dir $(LAYOUT_PLATFORM))) QT_QPA_PLATFORM=offscreen \
	  openroad -exit flow/picture_eco1.tcl > $(ECO1_LAYOUT_DIR)/logs/picture.log 2>&1 || \
	  { tail -n 20 $(ECO1_LAYOUT_DIR)/logs/picture.log; exit 1; }
