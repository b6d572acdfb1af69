# Low-power part: the patched copy of release 1.3's RTL
#
# ECO 1's and ECO 2's patches are applied first, as for release 1.3, and the low-power
# patches after them, in order, to a copy under build/low_power/src. The bench, model and
# test cases stay release 1.3's, in build/eco2/src.

LOW_POWER_DIR := $(BUILD_DIR)/low_power
LOW_POWER_SRC := $(LOW_POWER_DIR)/src
LOW_POWER_PATCHES := low_power/macro_clocks.patch low_power/table_reads.patch
LOW_POWER_DESIGN := low_power/design.json
LOW_POWER_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(LOW_POWER_DESIGN)"))["files"]))')

# Copy release 1.3's RTL to a folder and apply patches to it
# $(1) folder, $(2) patches
define low_power_patch
	@rm -f $(1)/applied
	@echo "low-power: applying $(notdir $(2)) to a copy of release 1.3's RTL in $(1)"
	@rm -rf $(1)/rtl && mkdir -p $(1)
	@cp -r $(ECO2_SRC)/rtl $(1)/
	@for patch in $(2); do \
	  [ -f $$patch ] || { echo "low-power: $$patch is missing"; exit 1; }; \
	  patch -d $(1) -p1 -s --no-backup-if-mismatch < $$patch || { echo "low-power: $$patch does not apply"; exit 1; }; \
	done
	@touch $(1)/applied
endef

.PHONY: low-power-src

low-power-src: $(LOW_POWER_SRC)/applied

$(LOW_POWER_SRC)/inputs.sha256: FORCE eco2-src
	$(call content_stamp,$(ECO2_SRC)/applied $(wildcard $(ECO2_SRC)/rtl/*.sv) $(LOW_POWER_PATCHES) low_power/low_power.mk,echo $(LOW_POWER_PATCHES))

$(LOW_POWER_SRC)/applied: $(LOW_POWER_SRC)/inputs.sha256
	$(call low_power_patch,$(LOW_POWER_SRC),$(LOW_POWER_PATCHES))
