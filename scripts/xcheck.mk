# four-state check of the control outputs after reset (Icarus)
XCHECK_RTL ?= rtl

.PHONY: xcheck
xcheck:
	scripts/xcheck.sh --rtl $(XCHECK_RTL)
