# Power readings

READINGS_OUT ?= build/power_readings/power_readings.txt
READINGS_WORK := build/power_readings
READINGS_PLATFORM = $(or $(PLATFORM_DIR),build/platform)
READINGS_LEFS = $(wildcard $(READINGS_PLATFORM)/lef/*.lef)
READINGS_OPTIONS = --work $(READINGS_WORK) --kit-libs $(READINGS_PLATFORM)/lib/macro \
	$(if $(READINGS_LEFS),--lef $(READINGS_LEFS))

# Run the readings on one sign-off power folder ($(1)), layout ($(2)) and output ($(3))
power_readings_run = mkdir -p $(dir $(3)) $(READINGS_WORK) && \
	python3 scripts/power_readings.py $(1) --def $(2) --out $(3) $(READINGS_OPTIONS) && cat $(3)

.PHONY: power-readings power-readings-compact power-readings-low-power power-readings-wide power-readings-bad

power-readings:
	@[ -n "$(POWER_DIR)" ] || { echo "power-readings: give the sign-off power folder as POWER_DIR=DIR"; exit 1; }
	@[ -n "$(READINGS_DEF)" ] || { echo "power-readings: give the measured layout as READINGS_DEF=FILE"; exit 1; }
	@$(call power_readings_run,$(POWER_DIR),$(READINGS_DEF),$(READINGS_OUT))

# Readings of release 1.5's, the low-power part's and the wide-stripe part's sign-off power reports
power-readings-compact:
	@$(call power_readings_run,$(COMPACT_SIGNOFF),build/compact/final/final.def,build/compact/power_readings.txt)

power-readings-low-power:
	@$(call power_readings_run,$(LOW_POWER_SIGNOFF),build/low_power/final/final.def,build/low_power/power_readings.txt)

power-readings-wide:
	@$(call power_readings_run,$(WIDE_SIGNOFF),build/wide/final/final.def,build/wide/power_readings.txt)

# Expect the compact part's instance power to be refused with the even table's row cut to
# five fields, and with a macro clock buffer renamed out of its class
power-readings-bad:
	@mkdir -p $(READINGS_WORK)/bad
	@awk -F'\t' -v OFS='\t' '$$1 == "u_shading.u_table_even.u_macro" { NF = 5 } { print }' $(COMPACT_SIGNOFF)/power/instances.tsv \
		> $(READINGS_WORK)/bad/cut.tsv
	@awk -F'\t' -v OFS='\t' '$$1 == "clock_macro_0" { $$1 = "clock_macro_x" } { print }' $(COMPACT_SIGNOFF)/power/instances.tsv \
		> $(READINGS_WORK)/bad/renamed.tsv
	@for case in cut:"cannot read .u_shading.u_table_even.u_macro" renamed:"no class for clock_macro_x"; do \
		name=$${case%%:*}; line=$${case#*:}; log=$(READINGS_WORK)/bad/$$name.log; \
		python3 scripts/power_readings.py $(COMPACT_SIGNOFF) --def build/compact/final/final.def \
			--instances $(READINGS_WORK)/bad/$$name.tsv --out $(READINGS_WORK)/bad/$$name.txt \
			$(READINGS_OPTIONS) > $$log 2>&1; status=$$?; grep FAIL $$log; \
		if [ $$status -eq 1 ] && grep -q "FAIL.*$$line" $$log; then \
			echo "power-readings-bad: $$name.tsv refused as expected"; \
		else \
			echo "power-readings-bad: $$name.tsv was not refused"; exit 1; \
		fi; \
	done
