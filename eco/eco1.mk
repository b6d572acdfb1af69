# ECO 1: the patched copy of the release's RTL, bench and model
#
# rtl/ and tb/ stay as release 1.0 has them. The patches in eco/ are applied to a copy
# under build/eco1/src, whose model then writes the ECO's test cases there. The copy is
# made again whenever a patch or a released file changes in content.

ECO1_DIR := $(BUILD_DIR)/eco1
ECO1_SRC := $(ECO1_DIR)/src
ECO1_PATCHES := $(sort $(wildcard eco/*.patch))
ECO1_BASE_FILES := $(sort $(wildcard rtl/*.sv tb/*.sv tb/*.sh model/*.py))

.PHONY: eco1-src

eco1-src: $(ECO1_SRC)/applied

$(ECO1_SRC)/inputs.sha256: FORCE
	$(call content_stamp,$(ECO1_BASE_FILES) $(ECO1_PATCHES) eco/eco1.mk,echo $(ECO1_PATCHES))

$(ECO1_SRC)/applied: $(ECO1_SRC)/inputs.sha256
	@rm -f $@
	@echo "eco1: applying $(notdir $(ECO1_PATCHES)) to a copy in $(ECO1_SRC)"
	@rm -rf $(ECO1_SRC)/rtl $(ECO1_SRC)/tb $(ECO1_SRC)/model $(ECO1_SRC)/tests
	@mkdir -p $(ECO1_SRC)/tests
	@cp -r rtl tb model $(ECO1_SRC)/
	@for p in $(ECO1_PATCHES); do \
	  patch -d $(ECO1_SRC) -p1 -s --no-backup-if-mismatch < $$p || { echo "eco1: $$p does not apply"; exit 1; }; \
	done
	@cd $(ECO1_SRC) && python3 model/make_cases.py > make_cases.log 2>&1 || { cat make_cases.log; exit 1; }
	@tail -n 1 $(ECO1_SRC)/make_cases.log
	@touch $@
