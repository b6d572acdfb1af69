# Hand-off views read back as an integrator reads them

HANDOFF_CHECK_VIEWS ?= $(or $(HANDOFF_DIR),build/handoff)
HANDOFF_CHECK_LAYOUT ?= $(or $(LAYOUT_DIR),build/layout)
HANDOFF_CHECK_DIR ?= $(or $(BUILD_DIR),build)/handoff_check
HANDOFF_SIGNOFF_REPORT ?= build/signoff/cottbus_dpr/report.json
HANDOFF_CHECK = python3 scripts/handoff_check.py --handoff $(HANDOFF_CHECK_VIEWS) --layout $(HANDOFF_CHECK_LAYOUT) \
	--platform $(or $(PLATFORM_DIR),build/platform) --work $(HANDOFF_CHECK_DIR)
HANDOFF_SETTINGS ?= flow/config.tcl
HANDOFF_PART_SETTINGS ?=
HANDOFF_PITCH = --settings $(HANDOFF_SETTINGS) $(if $(HANDOFF_PART_SETTINGS),--part-settings $(HANDOFF_PART_SETTINGS))
HANDOFF_VT_NETLISTS = $(or $(SYNTH_NETLIST),build/synth/cottbus_dpr.v) $(HANDOFF_CHECK_LAYOUT)/3_place.v \
	$(HANDOFF_CHECK_LAYOUT)/final.v $(HANDOFF_CHECK_VIEWS)/cottbus_dpr.v

.PHONY: handoff-check handoff-check-bad handoff-check-pitch-bad

# Run every part, and fail at the end if any part failed
handoff-check:
	@mkdir -p $(HANDOFF_CHECK_DIR)
	@status=0; \
	echo "handoff-check: timing of the hand-off folder against $(HANDOFF_SIGNOFF_REPORT)"; \
	$(HANDOFF_CHECK) timing --report $(HANDOFF_SIGNOFF_REPORT) $(if $(HANDOFF_SPARE_MAP),--spare-map $(HANDOFF_SPARE_MAP)) \
		$(if $(HANDOFF_USED_SPARES),--used-spares $(HANDOFF_USED_SPARES)) || status=1; \
	echo "handoff-check: block LEF"; \
	$(HANDOFF_CHECK) lef $(HANDOFF_PITCH) || status=1; \
	echo "handoff-check: Liberty views"; \
	$(HANDOFF_CHECK) liberty || status=1; \
	for netlist in $(HANDOFF_VT_NETLISTS); do \
		echo "handoff-check: Vt mix of $$netlist"; \
		python3 scripts/vt_mix.py $$netlist || status=1; \
	done; \
	if [ $$status -eq 0 ]; then echo "handoff-check: PASS"; else echo "handoff-check: FAIL"; fi; \
	exit $$status

# Expect the timing comparison to refuse a raised output budget, and the LEF check a
# pixel input moved to the south edge
handoff-check-bad: handoff-check-pitch-bad
	@mkdir -p $(HANDOFF_CHECK_DIR)
	@$(HANDOFF_CHECK) timing --report $(HANDOFF_SIGNOFF_REPORT) --modes func --corners SS \
		--extra-sdc tests/cases/handoff_budget_bad.sdc > $(HANDOFF_CHECK_DIR)/timing_bad.log 2>&1; \
	status=$$?; cat $(HANDOFF_CHECK_DIR)/timing_bad.log; \
	if [ $$status -eq 1 ] && grep -q "^func   SS     output_setup .*FAIL$$" $(HANDOFF_CHECK_DIR)/timing_bad.log; then \
		echo "handoff-check-bad: the raised budget was refused as expected"; \
	else \
		echo "handoff-check-bad: the raised budget was not refused"; exit 1; \
	fi
	@$(HANDOFF_CHECK) lef --lef tests/cases/handoff_pin_moved.lef $(HANDOFF_PITCH) > $(HANDOFF_CHECK_DIR)/lef_bad.log 2>&1; \
	status=$$?; cat $(HANDOFF_CHECK_DIR)/lef_bad.log; \
	if [ $$status -eq 1 ] && grep -q "FAIL pin pix_in_valid is on M5, planned M4" $(HANDOFF_CHECK_DIR)/lef_bad.log \
		&& grep -q "FAIL pin pix_in_valid is off the west edge" $(HANDOFF_CHECK_DIR)/lef_bad.log; then \
		echo "handoff-check-bad: the moved pin was refused as expected"; \
	else \
		echo "handoff-check-bad: the moved pin was not refused"; exit 1; \
	fi

# Expect the LEF check to refuse release 1.0's abstract against a west pitch stated too
# wide (the 0.864 um that the Integration notes once gave) and too narrow
handoff-check-pitch-bad:
	@mkdir -p $(HANDOFF_CHECK_DIR)
	@$(HANDOFF_CHECK) lef --settings $(HANDOFF_SETTINGS) --part-settings tests/cases/handoff_pitch_wide.tcl \
		> $(HANDOFF_CHECK_DIR)/pitch_wide_bad.log 2>&1; \
	status=$$?; grep "pitch\|FAIL" $(HANDOFF_CHECK_DIR)/pitch_wide_bad.log; \
	if [ $$status -eq 1 ] && grep -q "FAIL west edge: .* stand 0.336 um apart, under the stated 0.864 um" \
		$(HANDOFF_CHECK_DIR)/pitch_wide_bad.log; then \
		echo "handoff-check-pitch-bad: the west pitch stated too wide was refused as expected"; \
	else \
		echo "handoff-check-pitch-bad: the west pitch stated too wide was not refused"; exit 1; \
	fi
	@$(HANDOFF_CHECK) lef --settings $(HANDOFF_SETTINGS) --part-settings tests/cases/handoff_pitch_narrow.tcl \
		> $(HANDOFF_CHECK_DIR)/pitch_narrow_bad.log 2>&1; \
	status=$$?; grep "pitch\|FAIL" $(HANDOFF_CHECK_DIR)/pitch_narrow_bad.log; \
	if [ $$status -eq 1 ] && grep -q "FAIL west edge: no pair stands at the stated 0.288 um, the least pitch is 0.336 um" \
		$(HANDOFF_CHECK_DIR)/pitch_narrow_bad.log; then \
		echo "handoff-check-pitch-bad: the west pitch stated too narrow was refused as expected"; \
	else \
		echo "handoff-check-pitch-bad: the west pitch stated too narrow was not refused"; exit 1; \
	fi
