# ECO 2: the patched copy of the release's RTL, bench and model
#
# ECO 1's patches are applied first and ECO 2's after them, to a copy under
# build/eco2/src, whose model then writes the ECO's test cases there.

ECO2_DIR := $(BUILD_DIR)/eco2
ECO2_SRC := $(ECO2_DIR)/src
ECO2_PATCHES := $(addprefix eco/eco2/,rtl.patch tb.patch model.patch)

.PHONY: eco2-src

eco2-src: $(ECO2_SRC)/applied

$(ECO2_SRC)/inputs.sha256: FORCE
	$(call content_stamp,$(ECO1_BASE_FILES) $(ECO1_PATCHES) $(wildcard $(ECO2_PATCHES)) eco/eco1.mk eco/eco2/eco2.mk,echo $(ECO1_PATCHES) $(ECO2_PATCHES))

$(ECO2_SRC)/applied: $(ECO2_SRC)/inputs.sha256
	@rm -f $@
	@echo "eco2: applying ECO 1's and ECO 2's patches to a copy in $(ECO2_SRC)"
	@rm -rf $(ECO2_SRC)/rtl $(ECO2_SRC)/tb $(ECO2_SRC)/model $(ECO2_SRC)/tests
	@mkdir -p $(ECO2_SRC)/tests
	@cp -r rtl tb model $(ECO2_SRC)/
	@for p in $(ECO1_PATCHES) $(ECO2_PATCHES); do \
	  [ -f $$p ] || { echo "eco2: $$p is missing"; exit 1; }; \
	  patch -d $(ECO2_SRC) -p1 -s --no-backup-if-mismatch < $$p || { echo "eco2: $$p does not apply"; exit 1; }; \
	done
	@cd $(ECO2_SRC) && python3 model/make_cases.py > make_cases.log 2>&1 || { cat make_cases.log; exit 1; }
	@tail -n 1 $(ECO2_SRC)/make_cases.log
	@touch $@
