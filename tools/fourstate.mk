# Four-state simulations

FOURSTATE := tools/fourstate.sh
FOURSTATE_LAYOUT_DIR ?= $(or $(LAYOUT_DIR),build/layout)
SCAN_CHAINS ?= $(FOURSTATE_LAYOUT_DIR)/scan_chains.txt

# The latest stitched layout: routed, then clock tree, then placed
SCAN_LAYOUT ?= $(firstword $(wildcard $(addprefix $(FOURSTATE_LAYOUT_DIR)/,final.def 4_cts.def 3_place.def)))

.PHONY: fourstate fourstate-fault scan-shift scan-shift-fault

fourstate:
	$(FOURSTATE) rtl

# Expect the check to fail on the RTL with an unreset output valid
fourstate-fault:
	$(FOURSTATE) fault

scan-shift:
	@[ -n "$(SCAN_LAYOUT)" ] || { echo "scan-shift: no stitched layout in $(FOURSTATE_LAYOUT_DIR)"; exit 1; }
	$(FOURSTATE) scan $(SCAN_LAYOUT) $(SCAN_CHAINS)

# Expect the shift to fail with one chain's polarity flipped
scan-shift-fault:
	@[ -n "$(SCAN_LAYOUT)" ] || { echo "scan-shift-fault: no stitched layout in $(FOURSTATE_LAYOUT_DIR)"; exit 1; }
	$(FOURSTATE) scan-fault $(SCAN_LAYOUT) $(SCAN_CHAINS)
