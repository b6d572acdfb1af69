# Low-power bench: table reads and gated macro clocks, in Poppy

LOW_POWER_BENCH_DIR := $(BUILD_DIR)/low_power_bench
LOW_POWER_BENCH := tests/low_power/low_power_tb.sv
LOW_POWER_PROBE := tests/low_power/dpr_macro_probe.sv
LOW_POWER_BENCH_GATE_MODEL := $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
LOW_POWER_BENCH_LVT_MODEL := $(LOW_POWER_BENCH_DIR)/cells/asap7sc7p5t_SEQ_LVT_TT.v
LOW_POWER_BENCH_THREADS ?= 4
LOW_POWER_BENCH_SEED ?= 1

.PHONY: low-power-bench low-power-bench-faults low-power-bench-verilator

# Source list of the bench on the RTL in $(1), into folder $(2): the low-power part's
# design files with rtl/ taken from $(1), the macro models, release 1.3's bench package,
# the probe and the bench. The kit has Verilog models of its RVT sequential cells only,
# and an LVT cell has the function of the RVT cell of the same name, so the macro clock
# gate's LVT cell takes a copy of the RVT models under LVT names.
define low_power_bench_sources
	@rm -rf $(2) && mkdir -p $(2)
	@python3 -c 'import json, sys; print("\n".join(f.replace("build/low_power/src/rtl", sys.argv[1]) for f in json.load(open("$(LOW_POWER_DESIGN)"))["files"]))' \
	  $(1) > $(2)/sources.txt
	@ls sim/fakeram_*.sv >> $(2)/sources.txt
	@echo $(ECO2_SRC)/tb/dpr_tb_pkg.sv >> $(2)/sources.txt
	@echo $(LOW_POWER_PROBE) >> $(2)/sources.txt
	@echo $(LOW_POWER_BENCH) >> $(2)/sources.txt
	@for file in $$(cat $(2)/sources.txt) $(LOW_POWER_BENCH_GATE_MODEL); do \
	  [ -f $$file ] || { echo "low-power-bench: missing source $$file"; exit 1; }; done
	@[ -d $(ECO2_SRC)/tests/cases ] || { echo "low-power-bench: missing test cases $(ECO2_SRC)/tests/cases"; exit 1; }
	@mkdir -p $(dir $(LOW_POWER_BENCH_LVT_MODEL)) && \
	  sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $(LOW_POWER_BENCH_GATE_MODEL) > $(LOW_POWER_BENCH_LVT_MODEL).$$$$ && \
	  mv -f $(LOW_POWER_BENCH_LVT_MODEL).$$$$ $(LOW_POWER_BENCH_LVT_MODEL)
endef

# File list of the bench in folder $(1), with the cell models
low_power_bench_files = { cat $(1)/sources.txt; echo "-v $(LOW_POWER_BENCH_GATE_MODEL)"; \
  echo "-v $(LOW_POWER_BENCH_LVT_MODEL)"; } > $(1)/files.f

# Simulator run of the bench listed in folder $(1), on $(2) threads
low_power_bench_sim = poppy sim -f $(1)/files.f --top low_power_tb --seed $(LOW_POWER_BENCH_SEED) --timescale 1ns/1ps \
  -nospecify --threads $(2) --build-threads $(2) +seed=$(LOW_POWER_BENCH_SEED) +cases=$(ECO2_SRC)/tests/cases > $(1)/sim.log 2>&1

# Simulation of the bench on the RTL in $(1), in folder $(2)
define run_low_power_bench
	$(call low_power_bench_sources,$(1),$(2))
	@$(call low_power_bench_files,$(2))
	@echo "low-power-bench: simulating $(LOW_POWER_BENCH) on $(1), seed $(LOW_POWER_BENCH_SEED)"
	@start=$$(date +%s%N); \
	  $(call low_power_bench_sim,$(2),$(LOW_POWER_BENCH_THREADS)); \
	  echo $$? > $(2)/exit; \
	  echo "low-power-bench: exit $$(cat $(2)/exit) after $$(( ($$(date +%s%N) - start) / 1000000 )) ms, log in $(2)/sim.log"
	@grep -E "^low_power:|^first-beat sweep:|^scan shift:|^ERROR|^BENCH|%Error" $(2)/sim.log | head -n 60 || true
endef

# A pass is exit 0 with BENCH PASS last and no error line
low_power_bench_passed = [ "$$(cat $(1)/exit)" = 0 ] && [ "$$(tail -n 1 $(1)/sim.log)" = "BENCH PASS" ] \
  && ! grep -q "^BENCH FAIL\|^ERROR\|%Error" $(1)/sim.log

low-power-bench: low-power-src
	$(call run_low_power_bench,$(LOW_POWER_SRC)/rtl,$(LOW_POWER_BENCH_DIR)/pass)
	@if $(call low_power_bench_passed,$(LOW_POWER_BENCH_DIR)/pass); then echo "low-power-bench: PASS"; \
	  else echo "low-power-bench: FAIL"; exit 1; fi

# The same bench in Verilator, in which sign-off runs benches
low-power-bench-verilator: low-power-src
	$(call low_power_bench_sources,$(LOW_POWER_SRC)/rtl,$(LOW_POWER_BENCH_DIR)/verilator)
	@echo "low-power-bench-verilator: building $(LOW_POWER_BENCH) on $(LOW_POWER_SRC)/rtl"
	@start=$$(date +%s%N); \
	  verilator --binary --timing -j $(LOW_POWER_BENCH_THREADS) --top-module low_power_tb --timescale 1ns/1ps \
	    -Wno-fatal -Wno-lint -Wno-style --Mdir $(LOW_POWER_BENCH_DIR)/verilator/obj \
	    -f $(LOW_POWER_BENCH_DIR)/verilator/sources.txt $(LOW_POWER_BENCH_GATE_MODEL) $(LOW_POWER_BENCH_LVT_MODEL) \
	    > $(LOW_POWER_BENCH_DIR)/verilator/build.log 2>&1 || \
	  { grep "%Error" $(LOW_POWER_BENCH_DIR)/verilator/build.log | head -n 20; echo "low-power-bench-verilator: FAIL, the build failed"; exit 1; }; \
	  $(LOW_POWER_BENCH_DIR)/verilator/obj/Vlow_power_tb +seed=$(LOW_POWER_BENCH_SEED) +cases=$(ECO2_SRC)/tests/cases \
	    > $(LOW_POWER_BENCH_DIR)/verilator/sim.log 2>&1; \
	  echo $$? > $(LOW_POWER_BENCH_DIR)/verilator/exit; \
	  echo "low-power-bench-verilator: exit $$(cat $(LOW_POWER_BENCH_DIR)/verilator/exit) after $$(( ($$(date +%s%N) - start) / 1000000 )) ms with the build, log in $(LOW_POWER_BENCH_DIR)/verilator/sim.log"
	@grep -E "^low_power: [0-9]|^ERROR|^BENCH|%Error" $(LOW_POWER_BENCH_DIR)/verilator/sim.log | head -n 20 || true
	@if [ "$$(cat $(LOW_POWER_BENCH_DIR)/verilator/exit)" = 0 ] \
	  && [ "$$(grep -v '^- ' $(LOW_POWER_BENCH_DIR)/verilator/sim.log | tail -n 1)" = "BENCH PASS" ] \
	  && ! grep -q "^BENCH FAIL\|^ERROR\|%Error" $(LOW_POWER_BENCH_DIR)/verilator/sim.log; then \
	  echo "low-power-bench-verilator: PASS"; else echo "low-power-bench-verilator: FAIL"; exit 1; fi

# Faults, each one line changed by sed in a copy of the patched RTL: the file, the sed
# command, and the check that must fail
LOW_POWER_FAULTS := read-every-beat-even read-every-beat-odd first-beat-unread-even first-beat-unread-odd \
  gate-open-table gate-open-line gate-late-table gate-late-line

LOW_POWER_FAULT_FILE.read-every-beat-even := dpr_shading.sv
LOW_POWER_FAULT_SED.read-every-beat-even := s/assign even_read1 = .*;/assign even_read1 = 1'b1;/
LOW_POWER_FAULT_CHECK.read-every-beat-even := table reads: even table, .* the rule gives

LOW_POWER_FAULT_FILE.read-every-beat-odd := dpr_shading.sv
LOW_POWER_FAULT_SED.read-every-beat-odd := s/assign odd_read1 = .*;/assign odd_read1 = 1'b1;/
LOW_POWER_FAULT_CHECK.read-every-beat-odd := table reads: odd table, .* the rule gives

LOW_POWER_FAULT_FILE.first-beat-unread-even := dpr_shading.sv
LOW_POWER_FAULT_SED.first-beat-unread-even := s/assign even_read1 = beat1\.pair_first | /assign even_read1 = /
LOW_POWER_FAULT_CHECK.first-beat-unread-even := table reads: even table, .* not read on the row's first beat

LOW_POWER_FAULT_FILE.first-beat-unread-odd := dpr_shading.sv
LOW_POWER_FAULT_SED.first-beat-unread-odd := s/assign odd_read1 = beat1\.pair_first | /assign odd_read1 = /
LOW_POWER_FAULT_CHECK.first-beat-unread-odd := table reads: odd table, .* not read on the row's first beat

LOW_POWER_FAULT_FILE.gate-open-table := dpr_sram_256x128.sv
LOW_POWER_FAULT_SED.gate-open-table := s/\.enable      (ce),/.enable      (1'b1),/
LOW_POWER_FAULT_CHECK.gate-open-table := macro clock: .* table.* edges at the clock pin for

LOW_POWER_FAULT_FILE.gate-open-line := dpr_sram_256x64.sv
LOW_POWER_FAULT_SED.gate-open-line := s/\.enable      (ce),/.enable      (1'b1),/
LOW_POWER_FAULT_CHECK.gate-open-line := macro clock: .*u_row_.* edges at the clock pin for

# The wrapper's pending register holds ce & ~we of the cycle before, so it is ce one
# cycle late for every read.
LOW_POWER_FAULT_FILE.gate-late-table := dpr_sram_256x128.sv
LOW_POWER_FAULT_SED.gate-late-table := s/\.enable      (ce),/.enable      (pending),/
LOW_POWER_FAULT_CHECK.gate-late-table := macro clock: .* table.* while ce_in is low

LOW_POWER_FAULT_FILE.gate-late-line := dpr_sram_256x64.sv
LOW_POWER_FAULT_SED.gate-late-line := s/\.enable      (ce),/.enable      (pending),/
LOW_POWER_FAULT_CHECK.gate-late-line := macro clock: .*u_row_.* while ce_in is low

# One fault: the bench must fail, and on the fault's own check
low-power-bench-fault-%: low-power-src
	@[ -n "$(LOW_POWER_FAULT_FILE.$*)" ] || { echo "low-power-bench: no fault named $*"; exit 1; }
	@rm -rf $(LOW_POWER_BENCH_DIR)/$* && mkdir -p $(LOW_POWER_BENCH_DIR)/$* \
	  && cp -r $(LOW_POWER_SRC)/rtl $(LOW_POWER_BENCH_DIR)/$*/rtl
	@sed -i "$(LOW_POWER_FAULT_SED.$*)" $(LOW_POWER_BENCH_DIR)/$*/rtl/$(LOW_POWER_FAULT_FILE.$*)
	@diff -r $(LOW_POWER_SRC)/rtl $(LOW_POWER_BENCH_DIR)/$*/rtl > $(LOW_POWER_BENCH_DIR)/$*/fault.diff; \
	  [ "$$(grep -c '^>' $(LOW_POWER_BENCH_DIR)/$*/fault.diff)" = 1 ] \
	    && [ "$$(grep -c '^<' $(LOW_POWER_BENCH_DIR)/$*/fault.diff)" = 1 ] || \
	  { cat $(LOW_POWER_BENCH_DIR)/$*/fault.diff; echo "low-power-bench-fault-$*: the fault must change exactly one line"; exit 1; }
	@echo "low-power-bench-fault-$*: $(LOW_POWER_FAULT_FILE.$*) line $$(grep -m 1 '^[0-9]' $(LOW_POWER_BENCH_DIR)/$*/fault.diff | cut -dc -f1):"; \
	  grep '^>' $(LOW_POWER_BENCH_DIR)/$*/fault.diff
	$(call run_low_power_bench,$(LOW_POWER_BENCH_DIR)/$*/rtl,$(LOW_POWER_BENCH_DIR)/$*/run)
	@if $(call low_power_bench_passed,$(LOW_POWER_BENCH_DIR)/$*/run); then \
	  echo "low-power-bench-fault-$*: FAIL, the bench passed on the faulty RTL"; exit 1; fi
	@grep -q "^BENCH FAIL" $(LOW_POWER_BENCH_DIR)/$*/run/sim.log || \
	  { echo "low-power-bench-fault-$*: FAIL, the run did not end with the bench's verdict"; exit 1; }
	@grep -q "^ERROR.*$(LOW_POWER_FAULT_CHECK.$*)" $(LOW_POWER_BENCH_DIR)/$*/run/sim.log || \
	  { echo "low-power-bench-fault-$*: FAIL, the bench failed, but not on \"$(LOW_POWER_FAULT_CHECK.$*)\""; exit 1; }
	@echo "low-power-bench-fault-$*: failed as expected:"; \
	  grep -m 1 "^ERROR.*$(LOW_POWER_FAULT_CHECK.$*)" $(LOW_POWER_BENCH_DIR)/$*/run/sim.log

# Every fault, one after the other
low-power-bench-faults:
	@failed=""; for fault in $(LOW_POWER_FAULTS); do \
	  $(MAKE) --no-print-directory low-power-bench-fault-$$fault || failed="$$failed $$fault"; done; \
	  if [ -n "$$failed" ]; then echo "low-power-bench-faults: FAIL,$$failed not caught as expected"; exit 1; fi; \
	  echo "low-power-bench-faults: each of the $(words $(LOW_POWER_FAULTS)) faults caught"

# Mutants of the patch's logic, listed in $(LOW_POWER_MUTANTS): each changes one line of
# a copy of the patched RTL, on which the bench runs. Where the bench passes, the design
# bench's runs of the part's design description follow on the same copy.
LOW_POWER_MUTANTS := tests/low_power/mutants.txt
LOW_POWER_MUTANTS_DIR := $(LOW_POWER_BENCH_DIR)/mutants
LOW_POWER_MUTANT_JOBS ?= 4
LOW_POWER_MUTANT_SECONDS ?= 300

.PHONY: low-power-mutants

# The list, one line a mutant, tab-separated: file, anchor or -, original, replacement,
# name, and the reason of a mutant listed as equivalent or -
$(LOW_POWER_MUTANTS_DIR)/list.tsv: $(LOW_POWER_MUTANTS)
	@mkdir -p $(dir $@)
	@python3 -c 'import shlex, sys; [print("\t".join(words)) for words in (shlex.split(line, comments=True) for line in open(sys.argv[1])) if words]' \
	  $(LOW_POWER_MUTANTS) > $@.words || { rm -f $@.words; echo "low-power-mutants: $(LOW_POWER_MUTANTS) cannot be read"; exit 1; }
	@awk -F'\t' '{ split($$1, place, "@"); \
	    equivalent = NF == 6 && $$5 == "equivalent" && $$6 != ""; \
	    if ((NF != 4 && !equivalent) || $$2 == "" || $$4 !~ /^[a-z0-9-]+$$/ || seen[$$4]++ || /\\/) { \
	      print "low-power-mutants: bad mutant line: " $$0 > "/dev/stderr"; bad = 1 } \
	    print place[1] "\t" (place[2] == "" ? "-" : place[2]) "\t" $$2 "\t" $$3 "\t" $$4 "\t" (equivalent ? $$6 : "-") } \
	  END { exit bad }' $@.words > $@.tmp || { rm -f $@.words $@.tmp; exit 1; }
	@[ -s $@.tmp ] || { rm -f $@.words $@.tmp; echo "low-power-mutants: no mutant in $(LOW_POWER_MUTANTS)"; exit 1; }
	@rm -f $@.words && mv -f $@.tmp $@

# Mutant $(1) applied to a copy of the patched RTL in folder $(2): the file must hold
# the original (or the anchor) on exactly one line, and exactly one line must change
define low_power_mutant_apply
	@rm -rf $(2) && mkdir -p $(2) && cp -r $(LOW_POWER_SRC)/rtl $(2)/rtl
	@awk -F'\t' -v name=$(1) '$$5 == name' $(LOW_POWER_MUTANTS_DIR)/list.tsv > $(2)/mutant.tsv; \
	  file=$$(cut -f1 $(2)/mutant.tsv); anchor=$$(cut -f2 $(2)/mutant.tsv); original=$$(cut -f3 $(2)/mutant.tsv); \
	  [ -n "$$file" ] || { echo "low-power-mutants: no mutant named $(1) in $(LOW_POWER_MUTANTS)"; exit 1; }; \
	  [ -f $(2)/rtl/$$file ] || { echo "low-power-mutants: $(1): no file $$file in the patched RTL"; exit 1; }; \
	  [ "$$anchor" = - ] && key=$$original || key=$$anchor; \
	  count=$$(grep -cF -- "$$key" $(2)/rtl/$$file); \
	  [ "$$count" = 1 ] || { echo "low-power-mutants: $(1): \"$$key\" is on $$count lines of $$file, one expected"; exit 1; }; \
	  awk -F'\t' 'FNR == NR { anchor = $$2; original = $$3; replacement = $$4; armed = anchor == "-"; next } \
	    !done && armed && (at = index($$0, original)) { \
	      $$0 = substr($$0, 1, at - 1) replacement substr($$0, at + length(original)); done = 1 } \
	    !armed && index($$0, anchor) { armed = 1 } \
	    { print }' $(2)/mutant.tsv $(LOW_POWER_SRC)/rtl/$$file > $(2)/rtl/$$file; \
	  diff $(LOW_POWER_SRC)/rtl/$$file $(2)/rtl/$$file > $(2)/mutant.diff; \
	  [ "$$(grep -c '^>' $(2)/mutant.diff)" = 1 ] && [ "$$(grep -c '^<' $(2)/mutant.diff)" = 1 ] || \
	    { cat $(2)/mutant.diff; echo "low-power-mutants: $(1) must change exactly one line of $$file"; exit 1; }; \
	  echo "$$file:$$(grep -m 1 '^[0-9]' $(2)/mutant.diff | cut -dc -f1)" > $(2)/place
endef

LOW_POWER_DESIGN_BENCH_TOP = $(shell python3 -c 'import json; print(json.load(open("$(LOW_POWER_DESIGN)"))["bench"]["top"])')

# File list and runs of the design bench on the RTL in $(1), into folder $(2)
define low_power_design_bench_sources
	@rm -rf $(2) && mkdir -p $(2)
	@python3 -c 'import json, sys; design = json.load(open("$(LOW_POWER_DESIGN)")); \
	  print("\n".join(f.replace("build/low_power/src/rtl", sys.argv[1]) for f in design["files"]))' $(1) > $(2)/sources.txt
	@ls sim/fakeram_*.sv >> $(2)/sources.txt
	@python3 -c 'import json; bench = json.load(open("$(LOW_POWER_DESIGN)"))["bench"]; print("\n".join(bench["files"]))' >> $(2)/sources.txt
	@python3 -c 'import json; bench = json.load(open("$(LOW_POWER_DESIGN)"))["bench"]; print("\n".join(bench["plusargs"]))' > $(2)/runs.txt
	@for file in $$(cat $(2)/sources.txt); do \
	  [ -f $$file ] || { echo "low-power-mutants: missing design bench source $$file"; exit 1; }; done
	@$(call low_power_bench_files,$(2))
endef

# The design bench's runs listed in folder $(1), one after the other, up to the first
# that fails: its run and first error go to $(1)/failed. A run that ends without the
# bench's verdict fails the recipe.
low_power_design_bench = : > $(1)/failed; run=0; while read -r plusargs; do run=$$((run + 1)); \
    timeout $(LOW_POWER_MUTANT_SECONDS) poppy sim -f $(1)/files.f --top $(LOW_POWER_DESIGN_BENCH_TOP) --seed $(LOW_POWER_BENCH_SEED) \
      --timescale 1ns/1ps -nospecify --threads 1 --build-threads 1 $$plusargs +cases=$(ECO2_SRC)/tests/cases > $(1)/run$$run.log 2>&1; \
    status=$$?; \
    if [ $$status = 0 ] && [ "$$(tail -n 1 $(1)/run$$run.log)" = "BENCH PASS" ] && ! grep -q "^ERROR\|%Error" $(1)/run$$run.log; \
      then continue; fi; \
    grep -q "^BENCH FAIL" $(1)/run$$run.log || \
      { echo "low-power-mutants: design bench run $$plusargs ended with exit $$status and no verdict, see $(1)/run$$run.log"; exit 1; }; \
    echo "the design bench ($$plusargs): $$(grep -m 1 '^ERROR' $(1)/run$$run.log | sed 's/^ERROR \[cycle [0-9]*\] //')" > $(1)/failed; \
    break; done < $(1)/runs.txt

# One mutant: caught if the bench or a design bench run fails on it. The result goes to
# its folder, with the first error of the bench's own checks named below, and a
# survivor fails unless the list calls it equivalent.
LOW_POWER_BENCH_CHECKS := table reads|macro clock|line buffers|scan shift|low_power

low-power-mutant-%: $(LOW_POWER_MUTANTS_DIR)/list.tsv low-power-src
	$(call low_power_mutant_apply,$*,$(LOW_POWER_MUTANTS_DIR)/$*)
	$(call low_power_bench_sources,$(LOW_POWER_MUTANTS_DIR)/$*/rtl,$(LOW_POWER_MUTANTS_DIR)/$*/bench)
	@$(call low_power_bench_files,$(LOW_POWER_MUTANTS_DIR)/$*/bench)
	$(call low_power_design_bench_sources,$(LOW_POWER_MUTANTS_DIR)/$*/rtl,$(LOW_POWER_MUTANTS_DIR)/$*/design_bench)
	@folder=$(LOW_POWER_MUTANTS_DIR)/$*; start=$$(date +%s%N); \
	  timeout $(LOW_POWER_MUTANT_SECONDS) $(call low_power_bench_sim,$$folder/bench,1); echo $$? > $$folder/bench/exit; \
	  if $(call low_power_bench_passed,$$folder/bench); then \
	    $(call low_power_design_bench,$$folder/design_bench) || exit 1; \
	    if [ -s $$folder/design_bench/failed ]; then printf 'caught\t%s\n' "$$(cat $$folder/design_bench/failed)" > $$folder/result; \
	    else printf 'survived\tthe bench and the design bench pass\n' > $$folder/result; fi; \
	  elif grep -q "^BENCH FAIL" $$folder/bench/sim.log; then \
	    { grep -E "^ERROR [^ ]* [0-9]+\] ($(LOW_POWER_BENCH_CHECKS))[:,]" $$folder/bench/sim.log || grep "^ERROR" $$folder/bench/sim.log; } \
	      | head -n 1 | sed 's/^ERROR \[cycle [0-9]*\] /caught\tthe bench: /' > $$folder/result; \
	  else \
	    grep -m 5 "%Error\|^ERROR" $$folder/bench/sim.log; \
	    echo "low-power-mutant-$*: the bench ended with exit $$(cat $$folder/bench/exit) and no verdict, see $$folder/bench/sim.log"; \
	    exit 1; \
	  fi; \
	  reason=$$(cut -f6 $$folder/mutant.tsv); result=$$(cut -f1 $$folder/result); \
	  echo "low-power-mutant-$*: $$(cat $$folder/place): $$(cut -f1,2 --output-delimiter=', ' $$folder/result | cut -c1-150)" \
	    "($$(( ($$(date +%s%N) - start) / 1000000 )) ms)"; \
	  if [ "$$result" = survived ] && [ "$$reason" = - ]; then exit 1; fi; \
	  if [ "$$result" = caught ] && [ "$$reason" != - ]; then \
	    echo "low-power-mutant-$*: caught, but the list calls it equivalent: $$reason"; exit 1; fi

# Every mutant, $(LOW_POWER_MUTANT_JOBS) at a time on one simulator thread each, after
# the design bench has passed on the patched RTL. The results go to summary.txt.
low-power-mutants: low-power-bench
	@rm -rf $(LOW_POWER_MUTANTS_DIR) && mkdir -p $(LOW_POWER_MUTANTS_DIR)
	@echo "low-power-mutants: design bench on $(LOW_POWER_SRC)/rtl"
	$(call low_power_design_bench_sources,$(LOW_POWER_SRC)/rtl,$(LOW_POWER_MUTANTS_DIR)/design_bench)
	@start=$$(date +%s%N); $(call low_power_design_bench,$(LOW_POWER_MUTANTS_DIR)/design_bench) || exit 1; \
	  [ ! -s $(LOW_POWER_MUTANTS_DIR)/design_bench/failed ] || \
	    { cat $(LOW_POWER_MUTANTS_DIR)/design_bench/failed; echo "low-power-mutants: FAIL, the design bench fails on the patched RTL"; exit 1; }; \
	  echo "low-power-mutants: $$(wc -l < $(LOW_POWER_MUTANTS_DIR)/design_bench/runs.txt) design bench runs pass" \
	    "($$(( ($$(date +%s%N) - start) / 1000000 )) ms)"
	@$(MAKE) --no-print-directory $(LOW_POWER_MUTANTS_DIR)/list.tsv
	@echo "low-power-mutants: $$(wc -l < $(LOW_POWER_MUTANTS_DIR)/list.tsv) mutants from $(LOW_POWER_MUTANTS), $(LOW_POWER_MUTANT_JOBS) at a time"
	@start=$$(date +%s); \
	  $(MAKE) --no-print-directory -k -j $(LOW_POWER_MUTANT_JOBS) \
	    $$(cut -f5 $(LOW_POWER_MUTANTS_DIR)/list.tsv | sed 's/^/low-power-mutant-/') 2>&1 \
	    | tee $(LOW_POWER_MUTANTS_DIR)/runs.log | grep --line-buffered "^low-power-mutant"; \
	  echo "low-power-mutants: mutants ran in $$(( $$(date +%s) - start )) s, log in $(LOW_POWER_MUTANTS_DIR)/runs.log"
	@summary=$(LOW_POWER_MUTANTS_DIR)/summary.txt; \
	  { echo "Mutants of $(LOW_POWER_MUTANTS) on $(LOW_POWER_SRC)/rtl"; echo; } > $$summary; \
	  caught=0; equivalent=0; survived=""; wrong=""; failed=""; \
	  while IFS= read -r name; do \
	    folder=$(LOW_POWER_MUTANTS_DIR)/$$name; reason=$$(cut -f6 $$folder/mutant.tsv 2>/dev/null); \
	    result=$$(cut -f1 $$folder/result 2>/dev/null); detail=$$(cut -f2 $$folder/result 2>/dev/null); \
	    if [ "$$result" = caught ] && [ "$$reason" = - ]; then caught=$$((caught + 1)); \
	    elif [ "$$result" = survived ] && [ -n "$$reason" ] && [ "$$reason" != - ]; then \
	      equivalent=$$((equivalent + 1)); result=equivalent; detail=$$reason; \
	    elif [ "$$result" = survived ]; then survived="$$survived $$name"; \
	    elif [ "$$result" = caught ]; then wrong="$$wrong $$name"; detail="listed as equivalent, but $$detail"; \
	    else failed="$$failed $$name"; result=$${result:-error}; detail=$${detail:-no result, see $(LOW_POWER_MUTANTS_DIR)/runs.log}; fi; \
	    printf '%-28s %-28s %-10s %s\n' $$name "$$(cat $$folder/place 2>/dev/null || echo -)" $$result "$$detail" >> $$summary; \
	  done < <(cut -f5 $(LOW_POWER_MUTANTS_DIR)/list.tsv); \
	  total=$$(wc -l < $(LOW_POWER_MUTANTS_DIR)/list.tsv); \
	  { echo; echo "$$total mutants: $$caught caught, $$equivalent equivalent, $$(echo $$survived | wc -w) survived," \
	    "$$(echo $$wrong | wc -w) caught though listed as equivalent, $$(echo $$failed | wc -w) without a result"; } | tee -a $$summary; \
	  echo "low-power-mutants: summary in $$summary"; \
	  [ -z "$$survived" ] || echo "low-power-mutants: survived:$$survived"; \
	  [ -z "$$wrong" ] || echo "low-power-mutants: caught though listed as equivalent:$$wrong"; \
	  [ -z "$$failed" ] || echo "low-power-mutants: no result:$$failed"; \
	  if [ -n "$$survived$$wrong$$failed" ]; then echo "low-power-mutants: FAIL"; exit 1; fi; \
	  echo "low-power-mutants: PASS"
