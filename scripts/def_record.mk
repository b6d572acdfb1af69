# Record of the released routed DEFs

DEF_RECORD := runs/release_defs.txt

.PHONY: def-record def-check def-check-bad

# Write the record from a release run's build
def-record:
	python3 scripts/def_record.py write --record $(DEF_RECORD)

# Compare each rebuilt release DEF with the record
def-check:
	python3 scripts/def_record.py check --record $(DEF_RECORD)

# Expect the check to refuse the record with one digit of release 1.0 changed
def-check-bad:
	@mkdir -p $(BUILD_DIR)/def_record
	@awk '$$1 == "1.0" { digit = substr($$3, 1, 1); $$3 = (digit == "0" ? "1" : "0") substr($$3, 2) } { print }' \
		$(DEF_RECORD) > $(BUILD_DIR)/def_record/bad_record.txt
	@python3 scripts/def_record.py check --record $(BUILD_DIR)/def_record/bad_record.txt \
		> $(BUILD_DIR)/def_record/bad.log 2>&1; status=$$?; cat $(BUILD_DIR)/def_record/bad.log; \
	if [ $$status -ne 0 ] && grep -q "FAIL release 1.0" $(BUILD_DIR)/def_record/bad.log; then \
		echo "def-check-bad: refused as expected"; \
	else \
		echo "def-check-bad: the changed record was not refused"; exit 1; \
	fi
