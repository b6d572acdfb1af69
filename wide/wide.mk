# Wide-stripe part: the patched copy of the low-power part's RTL and release 1.3's bench and model
#
# The low-power part's RTL (release 1.3's with ECO 1's, ECO 2's and the low-power patches)
# and release 1.3's bench and model (with ECO 1's and ECO 2's patches) are copied to
# build/wide/src, the wide-stripe patches are applied to the copy in order, and its model
# then writes the part's test cases there.

WIDE_DIR := $(BUILD_DIR)/wide
WIDE_SRC := $(WIDE_DIR)/src
WIDE_PATCHES := wide/rtl.patch wide/model.patch wide/tb.patch
WIDE_DESIGN := wide/design.json
WIDE_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(WIDE_DESIGN)"))["files"]))')

.PHONY: wide-src

wide-src: $(WIDE_SRC)/applied

$(WIDE_SRC)/inputs.sha256: FORCE eco2-src low-power-src
	$(call content_stamp,$(ECO2_SRC)/applied $(LOW_POWER_SRC)/applied $(wildcard $(LOW_POWER_SRC)/rtl/*.sv) \
	  $(wildcard $(ECO2_SRC)/tb/*.* $(ECO2_SRC)/model/*.*) $(wildcard $(WIDE_PATCHES)) wide/wide.mk,echo $(WIDE_PATCHES))

$(WIDE_SRC)/applied: $(WIDE_SRC)/inputs.sha256
	@rm -f $@
	@echo "wide: applying the wide-stripe patches to a copy in $(WIDE_SRC)"
	@rm -rf $(WIDE_SRC)/rtl $(WIDE_SRC)/tb $(WIDE_SRC)/model $(WIDE_SRC)/tests
	@mkdir -p $(WIDE_SRC)/tests
	@cp -r $(LOW_POWER_SRC)/rtl $(WIDE_SRC)/
	@cp -r $(ECO2_SRC)/tb $(ECO2_SRC)/model $(WIDE_SRC)/
	@for patch in $(WIDE_PATCHES); do \
	  [ -f $$patch ] || { echo "wide: $$patch is missing"; exit 1; }; \
	  patch -d $(WIDE_SRC) -p1 -s --no-backup-if-mismatch < $$patch || { echo "wide: $$patch does not apply"; exit 1; }; \
	done
	@cd $(WIDE_SRC) && python3 model/make_cases.py > make_cases.log 2>&1 || { cat make_cases.log; exit 1; }
	@tail -n 1 $(WIDE_SRC)/make_cases.log
	@touch $@
