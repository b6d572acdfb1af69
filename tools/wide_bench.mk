# Wide-stripe bench: table reads, macro clocks and line-buffer halves, in Poppy

WIDE_BENCH_DIR := $(BUILD_DIR)/wide_bench
WIDE_BENCH := tests/wide/wide_tb.sv
WIDE_BENCH_PROBE := tests/wide/dpr_wide_probe.sv
WIDE_BENCH_FORCE := tests/wide/wide_count_force.sv
WIDE_BENCH_WORDS := $(WIDE_BENCH_DIR)/words
WIDE_BENCH_NETLIST ?= $(BUILD_DIR)/wide/synth/cottbus_dpr.v
WIDE_BENCH_CELL_DIR := $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7/verilog/stdcell
WIDE_BENCH_CELLS := SEQ_RVT_TT_220101 AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 SIMPLE_RVT_TT_201020
WIDE_BENCH_THREADS ?= 4
WIDE_BENCH_SEED ?= 1
WIDE_BENCH_SECONDS ?= 600

.PHONY: wide-bench wide-bench-netlist wide-bench-faults wide-mutants wide-store-check

# The model's line-buffer words of every case, written again when the part's sources or
# the script change
$(WIDE_BENCH_DIR)/words.sha256: FORCE $(WIDE_SRC)/applied
	$(call content_stamp,$(WIDE_SRC)/inputs.sha256 tests/wide/line_words.py,echo $(WIDE_BENCH_WORDS))

$(WIDE_BENCH_WORDS)/done: $(WIDE_BENCH_DIR)/words.sha256
	@rm -rf $(WIDE_BENCH_WORDS) && mkdir -p $(WIDE_BENCH_WORDS)
	@python3 tests/wide/line_words.py $(WIDE_SRC)/model/dpr_model.py $(WIDE_SRC)/tests/cases $(WIDE_BENCH_WORDS) || \
	  { echo "wide-bench: the line-buffer words cannot be written"; exit 1; }
	@touch $@

# Cell models in folder $(1): the kit's RVT models, and copies of them under LVT names,
# since an LVT cell has the function of the RVT cell of the same name and the kit has
# Verilog models of its RVT cells only. The RTL needs the sequential cells alone, for
# the macro clock gates.
define wide_bench_cells
	@mkdir -p $(1)/cells
	@for cells in $(2); do model=$(WIDE_BENCH_CELL_DIR)/asap7sc7p5t_$$cells.v; \
	  [ -f $$model ] || { echo "wide-bench: missing cell models $$model"; exit 1; }; \
	  echo "-v $$model" >> $(1)/files.f; \
	  sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $$model > $(1)/cells/$${cells/RVT/LVT}.v; \
	  echo "-v $(1)/cells/$${cells/RVT/LVT}.v" >> $(1)/files.f; done
endef

# File list of the bench on the RTL in $(1), into folder $(2): the part's design files with
# rtl/ taken from $(1), the macro models, the patched bench package, the probe, the bench
# and the count-forcing module
define wide_bench_sources
	@rm -rf $(2) && mkdir -p $(2)
	@python3 -c 'import json, sys; print("\n".join(f.replace("build/wide/src/rtl", sys.argv[1]) for f in json.load(open("$(WIDE_DESIGN)"))["files"]))' \
	  $(1) > $(2)/sources.txt
	@ls sim/fakeram_*.sv >> $(2)/sources.txt
	@printf '%s\n' $(WIDE_SRC)/tb/dpr_tb_pkg.sv $(WIDE_BENCH_PROBE) $(WIDE_BENCH) $(WIDE_BENCH_FORCE) >> $(2)/sources.txt
	@for file in $$(cat $(2)/sources.txt); do \
	  [ -f $$file ] || { echo "wide-bench: missing source $$file"; exit 1; }; done
	@[ -d $(WIDE_SRC)/tests/cases ] || { echo "wide-bench: missing test cases $(WIDE_SRC)/tests/cases"; exit 1; }
	@[ -f $(WIDE_BENCH_WORDS)/done ] || { echo "wide-bench: missing line-buffer words $(WIDE_BENCH_WORDS)"; exit 1; }
	@cp $(2)/sources.txt $(2)/files.f
	$(call wide_bench_cells,$(2),SEQ_RVT_TT_220101)
endef

# Simulator run of the bench listed in folder $(1), on $(2) threads, within $(3) seconds
wide_bench_sim = timeout $(3) poppy sim -f $(1)/files.f --top wide_tb --seed $(WIDE_BENCH_SEED) \
  --timescale 1ns/1ps -nospecify --threads $(2) --build-threads $(2) +seed=$(WIDE_BENCH_SEED) \
  +cases=$(WIDE_SRC)/tests/cases +words=$(WIDE_BENCH_WORDS) > $(1)/sim.log 2>&1

# Run of the bench listed in folder $(1), labelled $(2)
define run_wide_bench
	@echo "$(2): simulating $(WIDE_BENCH) from $(1)/files.f, seed $(WIDE_BENCH_SEED)"
	@start=$$(date +%s%N); \
	  $(call wide_bench_sim,$(1),$(WIDE_BENCH_THREADS),$(WIDE_BENCH_SECONDS)); \
	  echo $$? > $(1)/exit; \
	  [ "$$(cat $(1)/exit)" != 124 ] || echo "$(2): the run timed out after $(WIDE_BENCH_SECONDS) s"; \
	  echo "$(2): exit $$(cat $(1)/exit) after $$(( ($$(date +%s%N) - start) / 1000000 )) ms, log in $(1)/sim.log"
	@grep -E "^wide: [0-9]|^first-beat sweep:|^scan shift:|^ERROR|^BENCH|%Error|rror:" $(1)/sim.log | head -n 40 || true
endef

# A pass is exit 0 with BENCH PASS last and no error line
wide_bench_passed = [ "$$(cat $(1)/exit)" = 0 ] && [ "$$(tail -n 1 $(1)/sim.log)" = "BENCH PASS" ] \
  && ! grep -q "^BENCH FAIL\|^ERROR\|%Error" $(1)/sim.log

wide-bench: wide-src $(WIDE_BENCH_WORDS)/done
	$(call wide_bench_sources,$(WIDE_SRC)/rtl,$(WIDE_BENCH_DIR)/pass)
	$(call run_wide_bench,$(WIDE_BENCH_DIR)/pass,wide-bench)
	@if $(call wide_bench_passed,$(WIDE_BENCH_DIR)/pass); then echo "wide-bench: PASS"; \
	  else echo "wide-bench: FAIL"; exit 1; fi

# The synthesized netlist with every cell model, the macro models and the bench. The
# count-forcing module is written for the netlist's count flops.
wide-bench-netlist: wide-src $(WIDE_BENCH_WORDS)/done
	@[ -f $(WIDE_BENCH_NETLIST) ] || { echo "wide-bench-netlist: missing netlist $(WIDE_BENCH_NETLIST)"; exit 1; }
	@rm -rf $(WIDE_BENCH_DIR)/netlist && mkdir -p $(WIDE_BENCH_DIR)/netlist
	@python3 tests/wide/count_force_netlist.py $(WIDE_BENCH_NETLIST) $(WIDE_BENCH_DIR)/netlist/wide_count_force.sv || \
	  { echo "wide-bench-netlist: FAIL, no count-forcing module for $(WIDE_BENCH_NETLIST)"; exit 1; }
	@{ echo $(WIDE_BENCH_NETLIST); ls sim/fakeram_*.sv; \
	  printf '%s\n' $(WIDE_SRC)/tb/dpr_tb_pkg.sv $(WIDE_BENCH_PROBE) $(WIDE_BENCH) $(WIDE_BENCH_DIR)/netlist/wide_count_force.sv; } \
	  > $(WIDE_BENCH_DIR)/netlist/files.f
	@for file in $$(cat $(WIDE_BENCH_DIR)/netlist/files.f); do \
	  [ -f $$file ] || { echo "wide-bench-netlist: missing source $$file"; exit 1; }; done
	$(call wide_bench_cells,$(WIDE_BENCH_DIR)/netlist,$(WIDE_BENCH_CELLS))
	$(call run_wide_bench,$(WIDE_BENCH_DIR)/netlist,wide-bench-netlist)
	@if $(call wide_bench_passed,$(WIDE_BENCH_DIR)/netlist); then echo "wide-bench-netlist: PASS"; \
	  else echo "wide-bench-netlist: FAIL"; exit 1; fi

# Faults, each a patch of a copy of the part's RTL in tests/wide/faults, and the check
# that must fail on it
WIDE_FAULTS := both-halves half-select-next commit-512 defocus-23 defocus-read-23 \
  read-every-beat-even read-every-beat-odd first-beat-unread-even first-beat-unread-odd \
  gate-open-table gate-open-line gate-late-table gate-late-line

WIDE_FAULT_CHECK.both-halves := line buffers: cycle .* 10 macro accesses
WIDE_FAULT_CHECK.half-select-next := line buffers: .* pair 2[5-9][0-9], u_row_._high .* the model gives
WIDE_FAULT_CHECK.commit-512 := commit rule: 1,024 columns .* answered SLVERR, expected OKAY
WIDE_FAULT_CHECK.defocus-23 := defocus count: DEFOCUS_COUNT reads .* expected 8
WIDE_FAULT_CHECK.defocus-read-23 := defocus count: DEFOCUS_COUNT reads .* expected 8
WIDE_FAULT_CHECK.read-every-beat-even := table reads: even table, .* the rule gives
WIDE_FAULT_CHECK.read-every-beat-odd := table reads: odd table, .* the rule gives
WIDE_FAULT_CHECK.first-beat-unread-even := table reads: even table, .* not read on the row's first beat
WIDE_FAULT_CHECK.first-beat-unread-odd := table reads: odd table, .* not read on the row's first beat
WIDE_FAULT_CHECK.gate-open-table := macro clock: .* table.* edges at the clock pin
WIDE_FAULT_CHECK.gate-open-line := macro clock: .*u_row_.* edges at the clock pin
WIDE_FAULT_CHECK.gate-late-table := macro clock: .* table.* while ce_in is low
WIDE_FAULT_CHECK.gate-late-line := macro clock: .*u_row_.* while ce_in is low

# Fault $(1) applied to a copy of the part's RTL in folder $(2)
define wide_fault_apply
	@[ -f tests/wide/faults/$(1).patch ] || { echo "wide-bench: no fault patch tests/wide/faults/$(1).patch"; exit 1; }
	@rm -rf $(2) && mkdir -p $(2) && cp -r $(WIDE_SRC)/rtl $(2)/rtl
	@patch -d $(2) -p1 --batch --forward --no-backup-if-mismatch < tests/wide/faults/$(1).patch > $(2)/patch.log 2>&1 || \
	  { cat $(2)/patch.log; echo "wide-bench-fault-$(1): the fault patch does not apply"; exit 1; }
	@diff -r $(WIDE_SRC)/rtl $(2)/rtl > $(2)/fault.diff; [ $$? = 1 ] || \
	  { echo "wide-bench-fault-$(1): the fault patch changes nothing"; exit 1; }
endef

# One fault: the bench must fail, and on the fault's own check
wide-bench-fault-%: wide-src $(WIDE_BENCH_WORDS)/done
	@[ -n "$(WIDE_FAULT_CHECK.$*)" ] || { echo "wide-bench: no fault named $*"; exit 1; }
	$(call wide_fault_apply,$*,$(WIDE_BENCH_DIR)/$*)
	@echo "wide-bench-fault-$*: $$(grep -c '^>' $(WIDE_BENCH_DIR)/$*/fault.diff) lines of $$(grep '^diff' $(WIDE_BENCH_DIR)/$*/fault.diff | sed 's|.*/||' | tr '\n' ' ')changed:"; \
	  grep '^>' $(WIDE_BENCH_DIR)/$*/fault.diff
	$(call wide_bench_sources,$(WIDE_BENCH_DIR)/$*/rtl,$(WIDE_BENCH_DIR)/$*/run)
	$(call run_wide_bench,$(WIDE_BENCH_DIR)/$*/run,wide-bench-fault-$*)
	@if $(call wide_bench_passed,$(WIDE_BENCH_DIR)/$*/run); then \
	  echo "wide-bench-fault-$*: FAIL, the bench passed on the faulty RTL"; exit 1; fi
	@grep -q "^BENCH FAIL" $(WIDE_BENCH_DIR)/$*/run/sim.log || \
	  { echo "wide-bench-fault-$*: FAIL, the run did not end with the bench's verdict"; exit 1; }
	@grep -q "^ERROR.*$(WIDE_FAULT_CHECK.$*)" $(WIDE_BENCH_DIR)/$*/run/sim.log || \
	  { echo "wide-bench-fault-$*: FAIL, the bench failed, but not on \"$(WIDE_FAULT_CHECK.$*)\""; exit 1; }
	@echo "wide-bench-fault-$*: failed as expected:"; \
	  grep -m 1 "^ERROR.*$(WIDE_FAULT_CHECK.$*)" $(WIDE_BENCH_DIR)/$*/run/sim.log | cut -c1-240

# Every fault, one after the other
wide-bench-faults: wide-src $(WIDE_BENCH_WORDS)/done
	@failed=""; start=$$(date +%s); for fault in $(WIDE_FAULTS); do \
	  $(MAKE) --no-print-directory wide-bench-fault-$$fault || failed="$$failed $$fault"; done; \
	  if [ -n "$$failed" ]; then echo "wide-bench-faults: FAIL,$$failed not caught as expected"; exit 1; fi; \
	  echo "wide-bench-faults: each of the $(words $(WIDE_FAULTS)) faults caught in $$(( $$(date +%s) - start )) s"

# Mutants of the wide patch's logic, listed in $(WIDE_MUTANTS): each changes one line of a
# copy of the part's RTL, on which the bench runs. Where the bench passes, the design
# bench's runs of the part's design description follow on the same copy.
WIDE_MUTANTS := tests/wide/mutants.txt
WIDE_MUTANTS_DIR := $(WIDE_BENCH_DIR)/mutants
WIDE_MUTANT_JOBS ?= 4
WIDE_MUTANT_SECONDS ?= 300

# The list, one line a mutant, tab-separated: file, anchor or -, original, replacement,
# name, and the reason of a mutant listed as equivalent or -
$(WIDE_MUTANTS_DIR)/list.tsv: $(WIDE_MUTANTS)
	@mkdir -p $(dir $@)
	@python3 -c 'import shlex, sys; [print("\t".join(words)) for words in (shlex.split(line, comments=True) for line in open(sys.argv[1])) if words]' \
	  $(WIDE_MUTANTS) > $@.words || { rm -f $@.words; echo "wide-mutants: $(WIDE_MUTANTS) cannot be read"; exit 1; }
	@awk -F'\t' '{ split($$1, place, "@"); \
	    equivalent = NF == 6 && $$5 == "equivalent" && $$6 != ""; \
	    if ((NF != 4 && !equivalent) || $$2 == "" || $$4 !~ /^[a-z0-9-]+$$/ || seen[$$4]++ || /\\/) { \
	      print "wide-mutants: bad mutant line: " $$0 > "/dev/stderr"; bad = 1 } \
	    print place[1] "\t" (place[2] == "" ? "-" : place[2]) "\t" $$2 "\t" $$3 "\t" $$4 "\t" (equivalent ? $$6 : "-") } \
	  END { exit bad }' $@.words > $@.tmp || { rm -f $@.words $@.tmp; exit 1; }
	@[ -s $@.tmp ] || { rm -f $@.words $@.tmp; echo "wide-mutants: no mutant in $(WIDE_MUTANTS)"; exit 1; }
	@rm -f $@.words && mv -f $@.tmp $@

# Mutant $(1) applied to a copy of the part's RTL in folder $(2): the file must hold the
# original (or the anchor) on exactly one line, and exactly one line must change
define wide_mutant_apply
	@rm -rf $(2) && mkdir -p $(2) && cp -r $(WIDE_SRC)/rtl $(2)/rtl
	@awk -F'\t' -v name=$(1) '$$5 == name' $(WIDE_MUTANTS_DIR)/list.tsv > $(2)/mutant.tsv; \
	  file=$$(cut -f1 $(2)/mutant.tsv); anchor=$$(cut -f2 $(2)/mutant.tsv); original=$$(cut -f3 $(2)/mutant.tsv); \
	  [ -n "$$file" ] || { echo "wide-mutants: no mutant named $(1) in $(WIDE_MUTANTS)"; exit 1; }; \
	  [ -f $(2)/rtl/$$file ] || { echo "wide-mutants: $(1): no file $$file in the part's RTL"; exit 1; }; \
	  [ "$$anchor" = - ] && key=$$original || key=$$anchor; \
	  count=$$(grep -cF -- "$$key" $(2)/rtl/$$file); \
	  [ "$$count" = 1 ] || { echo "wide-mutants: $(1): \"$$key\" is on $$count lines of $$file, one expected"; exit 1; }; \
	  awk -F'\t' 'FNR == NR { anchor = $$2; original = $$3; replacement = $$4; armed = anchor == "-"; next } \
	    !done && armed && (at = index($$0, original)) { \
	      $$0 = substr($$0, 1, at - 1) replacement substr($$0, at + length(original)); done = 1 } \
	    !armed && index($$0, anchor) { armed = 1 } \
	    { print }' $(2)/mutant.tsv $(WIDE_SRC)/rtl/$$file > $(2)/rtl/$$file; \
	  diff $(WIDE_SRC)/rtl/$$file $(2)/rtl/$$file > $(2)/mutant.diff; \
	  [ "$$(grep -c '^>' $(2)/mutant.diff)" = 1 ] && [ "$$(grep -c '^<' $(2)/mutant.diff)" = 1 ] || \
	    { cat $(2)/mutant.diff; echo "wide-mutants: $(1) must change exactly one line of $$file"; exit 1; }; \
	  echo "$$file:$$(grep -m 1 '^[0-9]' $(2)/mutant.diff | cut -dc -f1)" > $(2)/place
endef

WIDE_DESIGN_BENCH_TOP = $(shell python3 -c 'import json; print(json.load(open("$(WIDE_DESIGN)"))["bench"]["top"])')

# File list and runs of the design bench on the RTL in $(1), into folder $(2), with the
# extra files $(3)
define wide_design_bench_sources
	@rm -rf $(2) && mkdir -p $(2)
	@python3 -c 'import json, sys; design = json.load(open("$(WIDE_DESIGN)")); \
	  print("\n".join(f.replace("build/wide/src/rtl", sys.argv[1]) for f in design["files"]))' $(1) > $(2)/sources.txt
	@ls sim/fakeram_*.sv >> $(2)/sources.txt
	@python3 -c 'import json; bench = json.load(open("$(WIDE_DESIGN)"))["bench"]; print("\n".join(bench["files"]))' >> $(2)/sources.txt
	@python3 -c 'import json; bench = json.load(open("$(WIDE_DESIGN)"))["bench"]; print("\n".join(bench["plusargs"]))' > $(2)/runs.txt
	@for file in $(3); do echo $$file >> $(2)/sources.txt; done
	@for file in $$(cat $(2)/sources.txt); do \
	  [ -f $$file ] || { echo "wide-bench: missing design bench source $$file"; exit 1; }; done
	@cp $(2)/sources.txt $(2)/files.f
	$(call wide_bench_cells,$(2),SEQ_RVT_TT_220101)
endef

# The design bench's runs listed in folder $(1), one after the other, up to the first
# that fails: its run and first error go to $(1)/failed. A run that ends without the
# bench's verdict fails the recipe.
wide_design_bench = : > $(1)/failed; run=0; while read -r plusargs; do run=$$((run + 1)); \
    timeout $(WIDE_MUTANT_SECONDS) poppy sim -f $(1)/files.f --top $(WIDE_DESIGN_BENCH_TOP) --seed $(WIDE_BENCH_SEED) \
      --timescale 1ns/1ps -nospecify --threads 1 --build-threads 1 $$plusargs +cases=$(WIDE_SRC)/tests/cases > $(1)/run$$run.log 2>&1; \
    status=$$?; \
    if [ $$status = 0 ] && [ "$$(tail -n 1 $(1)/run$$run.log)" = "BENCH PASS" ] && ! grep -q "^ERROR\|%Error" $(1)/run$$run.log; \
      then continue; fi; \
    grep -q "^BENCH FAIL" $(1)/run$$run.log || \
      { echo "wide-mutants: design bench run $$plusargs ended with exit $$status and no verdict, see $(1)/run$$run.log"; exit 1; }; \
    echo "the design bench ($$plusargs): $$(grep -m 1 '^ERROR' $(1)/run$$run.log | sed 's/^ERROR \[cycle [0-9]*\] //')" > $(1)/failed; \
    break; done < $(1)/runs.txt

# One mutant: caught if the bench or a design bench run fails on it. The result goes to
# its folder, with the first error of the bench's own checks named below, and a survivor
# fails unless the list calls it equivalent.
WIDE_BENCH_CHECKS := table reads|macro clock|line buffers|scan shift|commit rule|defocus count|wide

# The part's sources and words are made by wide-mutants before the mutants run in
# parallel, so that no two runs write them at once.
wide-mutant-%: $(WIDE_MUTANTS_DIR)/list.tsv
	$(call wide_mutant_apply,$*,$(WIDE_MUTANTS_DIR)/$*)
	$(call wide_bench_sources,$(WIDE_MUTANTS_DIR)/$*/rtl,$(WIDE_MUTANTS_DIR)/$*/bench)
	$(call wide_design_bench_sources,$(WIDE_MUTANTS_DIR)/$*/rtl,$(WIDE_MUTANTS_DIR)/$*/design_bench)
	@folder=$(WIDE_MUTANTS_DIR)/$*; start=$$(date +%s%N); \
	  $(call wide_bench_sim,$$folder/bench,1,$(WIDE_MUTANT_SECONDS)); echo $$? > $$folder/bench/exit; \
	  if $(call wide_bench_passed,$$folder/bench); then \
	    $(call wide_design_bench,$$folder/design_bench) || exit 1; \
	    if [ -s $$folder/design_bench/failed ]; then printf 'caught\t%s\n' "$$(cat $$folder/design_bench/failed)" > $$folder/result; \
	    else printf 'survived\tthe bench and the design bench pass\n' > $$folder/result; fi; \
	  elif grep -q "^BENCH FAIL" $$folder/bench/sim.log; then \
	    { grep -E "^ERROR [^ ]* [0-9]+\] ($(WIDE_BENCH_CHECKS))[:,]" $$folder/bench/sim.log || grep "^ERROR" $$folder/bench/sim.log; } \
	      | head -n 1 | sed 's/^ERROR \[cycle [0-9]*\] /caught\tthe bench: /' > $$folder/result; \
	  else \
	    grep -m 5 "%Error\|^ERROR\|rror:" $$folder/bench/sim.log; \
	    echo "wide-mutant-$*: the bench ended with exit $$(cat $$folder/bench/exit) and no verdict, see $$folder/bench/sim.log"; \
	    exit 1; \
	  fi; \
	  reason=$$(cut -f6 $$folder/mutant.tsv); result=$$(cut -f1 $$folder/result); \
	  echo "wide-mutant-$*: $$(cat $$folder/place): $$(cut -f1,2 --output-delimiter=', ' $$folder/result | cut -c1-150)" \
	    "($$(( ($$(date +%s%N) - start) / 1000000 )) ms)"; \
	  if [ "$$result" = survived ] && [ "$$reason" = - ]; then exit 1; fi; \
	  if [ "$$result" = caught ] && [ "$$reason" != - ]; then \
	    echo "wide-mutant-$*: caught, but the list calls it equivalent: $$reason"; exit 1; fi

# Every mutant, $(WIDE_MUTANT_JOBS) at a time on one simulator thread each, after the
# bench and the design bench have passed on the part's RTL. The results go to summary.txt.
wide-mutants: wide-bench
	@rm -rf $(WIDE_MUTANTS_DIR) && mkdir -p $(WIDE_MUTANTS_DIR)
	@echo "wide-mutants: design bench on $(WIDE_SRC)/rtl"
	$(call wide_design_bench_sources,$(WIDE_SRC)/rtl,$(WIDE_MUTANTS_DIR)/design_bench)
	@start=$$(date +%s%N); $(call wide_design_bench,$(WIDE_MUTANTS_DIR)/design_bench) || exit 1; \
	  [ ! -s $(WIDE_MUTANTS_DIR)/design_bench/failed ] || \
	    { cat $(WIDE_MUTANTS_DIR)/design_bench/failed; echo "wide-mutants: FAIL, the design bench fails on the part's RTL"; exit 1; }; \
	  echo "wide-mutants: $$(wc -l < $(WIDE_MUTANTS_DIR)/design_bench/runs.txt) design bench runs pass" \
	    "($$(( ($$(date +%s%N) - start) / 1000000 )) ms)"
	@$(MAKE) --no-print-directory $(WIDE_MUTANTS_DIR)/list.tsv
	@echo "wide-mutants: $$(wc -l < $(WIDE_MUTANTS_DIR)/list.tsv) mutants from $(WIDE_MUTANTS), $(WIDE_MUTANT_JOBS) at a time"
	@start=$$(date +%s); \
	  $(MAKE) --no-print-directory -k -j $(WIDE_MUTANT_JOBS) \
	    $$(cut -f5 $(WIDE_MUTANTS_DIR)/list.tsv | sed 's/^/wide-mutant-/') 2>&1 \
	    | tee $(WIDE_MUTANTS_DIR)/runs.log | grep --line-buffered "^wide-mutant"; \
	  echo "wide-mutants: mutants ran in $$(( $$(date +%s) - start )) s, log in $(WIDE_MUTANTS_DIR)/runs.log"
	@summary=$(WIDE_MUTANTS_DIR)/summary.txt; \
	  { echo "Mutants of $(WIDE_MUTANTS) on $(WIDE_SRC)/rtl"; echo; } > $$summary; \
	  caught=0; equivalent=0; survived=""; wrong=""; failed=""; \
	  while IFS= read -r name; do \
	    folder=$(WIDE_MUTANTS_DIR)/$$name; reason=$$(cut -f6 $$folder/mutant.tsv 2>/dev/null); \
	    result=$$(cut -f1 $$folder/result 2>/dev/null); detail=$$(cut -f2 $$folder/result 2>/dev/null); \
	    if [ "$$result" = caught ] && [ "$$reason" = - ]; then caught=$$((caught + 1)); \
	    elif [ "$$result" = survived ] && [ -n "$$reason" ] && [ "$$reason" != - ]; then \
	      equivalent=$$((equivalent + 1)); result=equivalent; detail=$$reason; \
	    elif [ "$$result" = survived ]; then survived="$$survived $$name"; \
	    elif [ "$$result" = caught ]; then wrong="$$wrong $$name"; detail="listed as equivalent, but $$detail"; \
	    else failed="$$failed $$name"; result=$${result:-error}; detail=$${detail:-no result, see $(WIDE_MUTANTS_DIR)/runs.log}; fi; \
	    printf '%-28s %-28s %-10s %s\n' $$name "$$(cat $$folder/place 2>/dev/null || echo -)" $$result "$$detail" >> $$summary; \
	  done < <(cut -f5 $(WIDE_MUTANTS_DIR)/list.tsv); \
	  total=$$(wc -l < $(WIDE_MUTANTS_DIR)/list.tsv); \
	  { echo; echo "$$total mutants: $$caught caught, $$equivalent equivalent, $$(echo $$survived | wc -w) survived," \
	    "$$(echo $$wrong | wc -w) caught though listed as equivalent, $$(echo $$failed | wc -w) without a result"; } | tee -a $$summary; \
	  echo "wide-mutants: summary in $$summary"; \
	  [ -z "$$survived" ] || echo "wide-mutants: survived:$$survived"; \
	  [ -z "$$wrong" ] || echo "wide-mutants: caught though listed as equivalent:$$wrong"; \
	  [ -z "$$failed" ] || echo "wide-mutants: no result:$$failed"; \
	  if [ -n "$$survived$$wrong$$failed" ]; then echo "wide-mutants: FAIL"; exit 1; fi; \
	  echo "wide-mutants: PASS"

# Release 1.0's line-buffer store check on the part: every run of the design bench with
# the patched store probe, on the part's RTL and on its synthesized netlist, and on the
# RTL with the fault $(WIDE_STORE_FAULT), which some run must refuse at the probe
WIDE_STORE_PROBE = $(WIDE_SRC)/tb/dpr_store_probe.sv
WIDE_STORE_FAULT := both-halves
WIDE_STORE_DIR := $(WIDE_BENCH_DIR)/store_check

# The design bench's runs listed in folder $(1), labelled $(2): a line each, and a word
# each in $(1)/results (pass, caught at the probe, failed, or broken for a run without
# the bench's verdict)
define wide_store_runs
	@: > $(1)/results; run=0; while read -r plusargs; do run=$$((run + 1)); start=$$(date +%s%N); \
	  timeout $(WIDE_BENCH_SECONDS) poppy sim -f $(1)/files.f --top $(WIDE_DESIGN_BENCH_TOP) --seed $(WIDE_BENCH_SEED) \
	    --timescale 1ns/1ps -nospecify --threads $(WIDE_BENCH_THREADS) --build-threads $(WIDE_BENCH_THREADS) $$plusargs \
	    +cases=$(WIDE_SRC)/tests/cases > $(1)/run$$run.log 2>&1; \
	  status=$$?; time="$$(( ($$(date +%s%N) - start) / 1000000 )) ms"; log=$(1)/run$$run.log; \
	  if [ $$status = 0 ] && [ "$$(tail -n 1 $$log)" = "BENCH PASS" ] && ! grep -q "^ERROR\|%Error" $$log; then \
	    echo "$(2): $$plusargs: PASS, $$(grep -m 1 '^stored disparity: [0-9]' $$log | sed 's/^stored disparity: //') ($$time)"; \
	    echo pass >> $(1)/results; \
	  elif grep -q "^BENCH FAIL" $$log && grep "ERROR\|rror" $$log | grep -q "stored disparity:"; then \
	    echo "$(2): $$plusargs: FAIL at the store probe ($$time): $$(grep "ERROR\|rror" $$log | grep -m 1 "stored disparity:" | cut -c1-200)"; \
	    echo caught >> $(1)/results; \
	  elif grep -q "^BENCH FAIL" $$log; then \
	    echo "$(2): $$plusargs: FAIL ($$time): $$(grep -m 1 "^ERROR\|^BENCH FAIL" $$log | cut -c1-200)"; \
	    echo failed >> $(1)/results; \
	  else \
	    [ $$status != 124 ] || echo "$(2): $$plusargs: timed out after $(WIDE_BENCH_SECONDS) s"; \
	    echo "$(2): $$plusargs: exit $$status and no verdict, see $$log"; \
	    echo broken >> $(1)/results; \
	  fi; done < $(1)/runs.txt
endef

wide-store-check: wide-src
	@[ -f $(WIDE_STORE_PROBE) ] || { echo "wide-store-check: missing store probe $(WIDE_STORE_PROBE)"; exit 1; }
	@[ -f $(WIDE_BENCH_NETLIST) ] || { echo "wide-store-check: missing netlist $(WIDE_BENCH_NETLIST)"; exit 1; }
	@echo "wide-store-check: the design bench with $(WIDE_STORE_PROBE) on $(WIDE_SRC)/rtl"
	$(call wide_design_bench_sources,$(WIDE_SRC)/rtl,$(WIDE_STORE_DIR)/rtl,$(WIDE_STORE_PROBE))
	$(call wide_store_runs,$(WIDE_STORE_DIR)/rtl,wide-store-check rtl)
	@echo "wide-store-check: the design bench with $(WIDE_STORE_PROBE) on $(WIDE_BENCH_NETLIST)"
	@rm -rf $(WIDE_STORE_DIR)/netlist && mkdir -p $(WIDE_STORE_DIR)/netlist
	@{ echo $(WIDE_BENCH_NETLIST); ls sim/fakeram_*.sv; \
	  python3 -c 'import json; print("\n".join(json.load(open("$(WIDE_DESIGN)"))["bench"]["files"]))'; \
	  echo $(WIDE_STORE_PROBE); } > $(WIDE_STORE_DIR)/netlist/files.f
	@python3 -c 'import json; print("\n".join(json.load(open("$(WIDE_DESIGN)"))["bench"]["plusargs"]))' > $(WIDE_STORE_DIR)/netlist/runs.txt
	@for file in $$(cat $(WIDE_STORE_DIR)/netlist/files.f); do \
	  [ -f $$file ] || { echo "wide-store-check: missing source $$file"; exit 1; }; done
	$(call wide_bench_cells,$(WIDE_STORE_DIR)/netlist,$(WIDE_BENCH_CELLS))
	$(call wide_store_runs,$(WIDE_STORE_DIR)/netlist,wide-store-check netlist)
	@echo "wide-store-check: the design bench with $(WIDE_STORE_PROBE) on the RTL with the fault $(WIDE_STORE_FAULT)"
	@rm -rf $(WIDE_STORE_DIR)/fault
	$(call wide_fault_apply,$(WIDE_STORE_FAULT),$(WIDE_STORE_DIR)/fault)
	$(call wide_design_bench_sources,$(WIDE_STORE_DIR)/fault/rtl,$(WIDE_STORE_DIR)/fault/run,$(WIDE_STORE_PROBE))
	$(call wide_store_runs,$(WIDE_STORE_DIR)/fault/run,wide-store-check fault)
	@rtl=$$(grep -vc '^pass$$' $(WIDE_STORE_DIR)/rtl/results); netlist=$$(grep -vc '^pass$$' $(WIDE_STORE_DIR)/netlist/results); \
	  broken=$$(grep -c '^broken$$' $(WIDE_STORE_DIR)/fault/run/results); caught=$$(grep -c '^caught$$' $(WIDE_STORE_DIR)/fault/run/results); \
	  echo "wide-store-check: $$rtl runs fail on the RTL, $$netlist on the netlist;" \
	    "with $(WIDE_STORE_FAULT), $$caught of $$(wc -l < $(WIDE_STORE_DIR)/fault/run/results) runs fail at the probe and $$broken have no verdict"; \
	  if [ $$rtl = 0 ] && [ $$netlist = 0 ] && [ $$broken = 0 ] && [ $$caught -gt 0 ]; then echo "wide-store-check: PASS"; \
	  else echo "wide-store-check: FAIL"; exit 1; fi
