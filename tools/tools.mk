# Tool command lines

GATESYN ?= gatesyn
EQCHECK ?= eqcheck
TOOL_THREADS ?= 8
SYNTH_EFFORT ?= high
EQUIV_WALL_S ?= 1800
SYNTH_TOOL_VERSION = $(GATESYN) --version
EQUIV_TOOL_VERSION = $(EQCHECK) --version && $(GATESYN) --version

# Synthesis of $(SYNTH_FILES) into $(SYNTH_DIR), against $(SYNTH_SDC)
define run_synthesis
	SYNTH_TOP=$(TOP) SYNTH_DIR=$(SYNTH_DIR) SYNTH_SDC=$(SYNTH_SDC) FLOW_SDC=$(FLOW_SDC) \
	SYNTH_FILES="$(SYNTH_FILES)" SYNTH_THREADS=$(TOOL_THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	PLATFORM_DIR=$(PLATFORM_DIR) \
	$(GATESYN) --run-record $(SYNTH_DIR)/run.json tools/synth.tcl 2>&1 | tee $(SYNTH_DIR)/synth.log; \
	test $${PIPESTATUS[0]} -eq 0
endef

# Equivalence of the netlist $(1) to the RTL, with hints $(2), in folder $(3)
define run_equivalence
	python3 tools/equiv.py --top $(TOP) --netlist $(1) --hints $(2) --work $(3) \
	  --platform $(PLATFORM_DIR) --threads $(TOOL_THREADS) --wall $(EQUIV_WALL_S) $(SYNTH_FILES)
endef
