# Table commands after an abandoned frame, in Poppy

TABLE_ABANDON_DIR := $(BUILD_DIR)/mutant_table
TABLE_ABANDON_BENCH := tests/table_abandon/table_abandon_tb.sv
TABLE_ABANDON_GATE_MODEL := $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
TABLE_ABANDON_THREADS ?= 4
TABLE_ABANDON_SEED ?= 1

.PHONY: table-abandon table-abandon-fault

# Simulation of the bench on the RTL in $(1), in folder $(2): release 1.3's design
# files with rtl/ taken from $(1), the macro models and the patched bench's package
define run_table_abandon
	@rm -rf $(2) && mkdir -p $(2)
	@python3 -c 'import json, sys; print("\n".join(f.replace("build/eco2/src/rtl", sys.argv[1]) for f in json.load(open("eco/eco2/design.json"))["files"]))' \
	  $(1) > $(2)/sources.txt
	@ls sim/fakeram_*.sv >> $(2)/sources.txt
	@echo $(ECO2_SRC)/tb/dpr_tb_pkg.sv >> $(2)/sources.txt
	@echo $(TABLE_ABANDON_BENCH) >> $(2)/sources.txt
	@for file in $$(cat $(2)/sources.txt) $(TABLE_ABANDON_GATE_MODEL); do \
	  [ -f $$file ] || { echo "table-abandon: missing source $$file"; exit 1; }; done
	@{ cat $(2)/sources.txt; echo "-v $(TABLE_ABANDON_GATE_MODEL)"; } > $(2)/files.f
	@echo "table-abandon: simulating $(TABLE_ABANDON_BENCH) on $(1), seed $(TABLE_ABANDON_SEED)"
	@start=$$(date +%s%N); \
	  poppy sim -f $(2)/files.f --top table_abandon_tb --seed $(TABLE_ABANDON_SEED) --timescale 1ns/1ps \
	    -nospecify --threads $(TABLE_ABANDON_THREADS) +seed=$(TABLE_ABANDON_SEED) > $(2)/sim.log 2>&1; \
	  echo $$? > $(2)/exit; \
	  echo "table-abandon: exit $$(cat $(2)/exit) after $$(( ($$(date +%s%N) - start) / 1000000 )) ms, log in $(2)/sim.log"
	@grep -E "^table_abandon:|^ERROR|^BENCH|%Error" $(2)/sim.log || true
endef

# A pass is exit 0 with BENCH PASS and no error line
table_abandon_passed = [ "$$(cat $(1)/exit)" = 0 ] && grep -q "^BENCH PASS" $(1)/sim.log \
  && ! grep -q "^BENCH FAIL\|^ERROR\|%Error" $(1)/sim.log

table-abandon: eco2-src
	$(call run_table_abandon,$(ECO2_SRC)/rtl,$(TABLE_ABANDON_DIR)/release)
	@if $(call table_abandon_passed,$(TABLE_ABANDON_DIR)/release); then echo "table-abandon: PASS"; \
	  else echo "table-abandon: FAIL"; exit 1; fi

# Expect the bench to catch the hold branch of table_stage_2_next tied to 0 in a copy
# of release 1.3's RTL, and to catch it by the comparison with beats back to back
TABLE_ABANDON_FAULT_RTL := $(TABLE_ABANDON_DIR)/fault_rtl

table-abandon-fault: eco2-src
	@rm -rf $(TABLE_ABANDON_FAULT_RTL) && mkdir -p $(TABLE_ABANDON_DIR) && cp -r $(ECO2_SRC)/rtl $(TABLE_ABANDON_FAULT_RTL)
	@sed -i "/assign table_stage_2_next = advance ?/s/: table_stage_2;\$$/: 1'b0;/" \
	  $(TABLE_ABANDON_FAULT_RTL)/dpr_stream_control.sv
	@diff $(ECO2_SRC)/rtl/dpr_stream_control.sv $(TABLE_ABANDON_FAULT_RTL)/dpr_stream_control.sv \
	  > $(TABLE_ABANDON_DIR)/fault.diff; \
	  [ "$$(grep -c '^>' $(TABLE_ABANDON_DIR)/fault.diff)" = 1 ] || \
	  { cat $(TABLE_ABANDON_DIR)/fault.diff; echo "table-abandon-fault: the fault must change exactly one line"; exit 1; }
	@echo "table-abandon-fault: dpr_stream_control.sv line $$(head -n 1 $(TABLE_ABANDON_DIR)/fault.diff | cut -dc -f1):"; \
	  grep '^>' $(TABLE_ABANDON_DIR)/fault.diff
	$(call run_table_abandon,$(TABLE_ABANDON_FAULT_RTL),$(TABLE_ABANDON_DIR)/fault)
	@if $(call table_abandon_passed,$(TABLE_ABANDON_DIR)/fault); then \
	  echo "table-abandon-fault: FAIL, the bench passed on the faulty RTL"; exit 1; fi
	@grep -q "^ERROR.*table_abandon: .* back to back" $(TABLE_ABANDON_DIR)/fault/sim.log || \
	  { echo "table-abandon-fault: FAIL, the bench failed, but not on the comparison with beats back to back"; exit 1; }
	@echo "table-abandon-fault: refused as expected"
