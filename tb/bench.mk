# Bench with the line-buffer probe

.PHONY: store-check store-check-fault

store-check:
	tb/store_check.sh rtl

# Expect the probe to catch a disparity bit stuck at 0 in a copy of the RTL
store-check-fault:
	tb/store_check.sh fault
