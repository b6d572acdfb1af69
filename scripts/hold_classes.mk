# Hold buffers by class

# The layout folders are set by the layout includes, so the defaults are expanded late.
HOLD_DEF ?= $(ECO2_LAYOUT_DIR)/final.def
HOLD_OUT ?= $(or $(BUILD_DIR),build)/hold_classes/hold_classes.txt
HOLD_LEFS = $(wildcard $(or $(PLATFORM_DIR),build/platform)/lef/*.lef)
HOLD_CASES := tests/hold_classes
HOLD_LEF_OPTION = $(if $(HOLD_LEFS),--lef $(HOLD_LEFS))

.PHONY: hold-classes hold-classes-bad

hold-classes:
	@[ -n "$(HOLD_DEF)" ] || { echo "hold-classes: give the routed DEF as HOLD_DEF=FILE"; exit 1; }
	@mkdir -p $(dir $(HOLD_OUT))
	@python3 scripts/hold_classes.py $(HOLD_DEF) --list $(basename $(HOLD_OUT)).tsv $(HOLD_LEF_OPTION) > $(HOLD_OUT); \
	status=$$?; cat $(HOLD_OUT); exit $$status

# Expect the small case to pass with one chain of each class, and the same case cut
# off inside COMPONENTS, or with a hold buffer that loads nothing, to be refused
hold-classes-bad:
	@mkdir -p $(dir $(HOLD_OUT))
	@python3 scripts/hold_classes.py $(HOLD_CASES)/small.def $(HOLD_LEF_OPTION) > $(dir $(HOLD_OUT))small.log 2>&1 && \
	grep -Eq '^total +6 +4 ' $(dir $(HOLD_OUT))small.log || \
	{ cat $(dir $(HOLD_OUT))small.log; echo "hold-classes-bad: the small case did not pass with 6 buffers in 4 chains"; exit 1; }
	@echo "hold-classes-bad: small.def passes with 6 buffers in 4 chains"
	@for case in truncated:"no END COMPONENTS" unloaded:"drives nothing"; do \
		name=$${case%%:*}; line=$${case#*:}; log=$(dir $(HOLD_OUT))$$name.log; \
		python3 scripts/hold_classes.py $(HOLD_CASES)/$$name.def $(HOLD_LEF_OPTION) > $$log 2>&1; status=$$?; grep FAIL $$log; \
		if [ $$status -eq 1 ] && grep -q "FAIL.*$$line" $$log; then \
			echo "hold-classes-bad: $$name.def refused as expected"; \
		else \
			echo "hold-classes-bad: $$name.def was not refused"; exit 1; \
		fi; \
	done
