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
