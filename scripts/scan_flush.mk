# scan shift simulation through every chain of a database's netlist (Icarus)
SCAN_DATABASE ?= $(FLOW_DIR)/final.odb

.PHONY: scan-flush
scan-flush:
	scripts/scan_flush.sh $(SCAN_DATABASE)
