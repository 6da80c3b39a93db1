CLOCK_DATABASE ?= $(FLOW_DIR)/final.odb
CLOCK_SPEF ?=
CLOCK_CORNERS := SS FF TT

.PHONY: clock-report $(CLOCK_CORNERS:%=clock-report-%)
clock-report: $(CLOCK_CORNERS:%=clock-report-%)

# one corner per session, since loaded corners mix in one clock arrival; the
# clock pin slew is judged at TT
$(CLOCK_CORNERS:%=clock-report-%): clock-report-%:
	FLOW_DIR=$(FLOW_DIR) DATABASE=$(CLOCK_DATABASE) CORNER=$* SPEF=$(CLOCK_SPEF) REPORT=$(FLOW_DIR)/clock_$*.rpt \
	  openroad -no_init -exit -threads 2 scripts/clock_report.tcl 2>&1 | tee $(FLOW_DIR)/clock_$*.log

# the trunk tree's nets on M6 and M7 on a routed database (CLOCK_TREE=trunk)
TRUNK_DATABASE ?= $(FLOW_DIR)/final.odb

.PHONY: trunk-layers
trunk-layers:
	DATABASE=$(TRUNK_DATABASE) openroad -python -no_init -exit scripts/trunk_layers.py 2>&1 | tee $(FLOW_DIR)/trunk_layers.log
