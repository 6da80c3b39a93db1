SHELL := bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

FLOW_DIR := build/flow
SIGNOFF := signoff/snipefly_enc.toml

# flow settings
SYNTH_PREDICTORS ?=
PLACE_DENSITY ?= 0.60
DROUTE_END_ITER ?= 64
# the clock tree: trunk (the specification's M6 trunk with an early memory
# branch, runs 22 to 24) or builder (the tree builder's one balanced tree, run 21)
CLOCK_TREE ?= trunk
ifeq ($(CLOCK_TREE),builder)
CTS_SCRIPTS := flow/cts.tcl
GLOBAL_ROUTE_SCRIPTS := flow/global_route.tcl
else ifeq ($(CLOCK_TREE),trunk)
CTS_SCRIPTS := flow/cts_trunk.tcl
GLOBAL_ROUTE_SCRIPTS := flow/global_route_trunk.tcl flow/global_route_repair.tcl
else
$(error CLOCK_TREE is builder or trunk, not $(CLOCK_TREE))
endif
# the detailed router's threads; a route repeats exactly only at the same count
ROUTE_THREADS ?= 14

export FLOW_DIR PLACE_DENSITY DROUTE_END_ITER ROUTE_THREADS
export PREDICTORS := $(SYNTH_PREDICTORS)
export PLATFORM_DIR := /opt/orfs/flow/platforms/asap7
export FLOW_HOME := /opt/orfs/flow
export DESIGN_JSON := design.json
export LIB_DIR := $(FLOW_DIR)/lib
export TMPDIR := /tmp

OPENROAD := openroad -no_init -exit -threads 8
RTL := $(shell python3 -c 'import glob, json; print(" ".join(f for p in json.load(open("design.json"))["files"] for f in sorted(glob.glob(p))))')

.PHONY: all synth scan floorplan pdn global_place place cts cts_repair global_route route leaf eco final gds views eco-io eco-io-views check ci ci-bench signoff early clean FORCE
all: gds

synth: $(FLOW_DIR)/synth.v
scan: $(FLOW_DIR)/scan.odb
floorplan: $(FLOW_DIR)/floorplan.odb
pdn: $(FLOW_DIR)/pdn.odb
global_place: $(FLOW_DIR)/global_place.odb
place: $(FLOW_DIR)/place.odb
cts: $(FLOW_DIR)/cts.odb
cts_repair: $(FLOW_DIR)/cts_repair.odb
global_route: $(FLOW_DIR)/global_route.odb
route: $(FLOW_DIR)/route.odb
leaf: $(FLOW_DIR)/leaf.odb
eco: $(FLOW_DIR)/eco.odb
final: $(FLOW_DIR)/final.odb
gds: $(FLOW_DIR)/final.gds
views: $(FLOW_DIR)/views/snipefly_enc.gds

# the final stage reads the ECO's database, or the routed one with ROUTED=route
ROUTED ?= eco
export ROUTED

# a stage reruns when the hash of its inputs changes, not their dates
define stamp
$(FLOW_DIR)/$(1).stamp: $(2) FORCE
	@mkdir -p $(FLOW_DIR)
	@{ echo "$(3)"; cat $(2); } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1): inputs changed"; fi
endef

$(eval $(call stamp,synth,design.json $(RTL) flow/synth.tcl,predictors=$(SYNTH_PREDICTORS)))
$(eval $(call stamp,scan,$(FLOW_DIR)/synth.stamp flow/setup.tcl flow/scan.tcl))
$(eval $(call stamp,floorplan,$(FLOW_DIR)/scan.stamp flow/setup.tcl flow/floorplan.tcl))
$(eval $(call stamp,pdn,$(FLOW_DIR)/floorplan.stamp flow/setup.tcl flow/checks.tcl flow/pdn.tcl))
$(eval $(call stamp,global_place,$(FLOW_DIR)/pdn.stamp flow/setup.tcl flow/checks.tcl flow/global_place.tcl flow/scan_chains.tcl constraints/func.sdc constraints/shift.sdc,density=$(PLACE_DENSITY)))
$(eval $(call stamp,place,$(FLOW_DIR)/global_place.stamp flow/setup.tcl flow/checks.tcl flow/place.tcl constraints/func.sdc constraints/shift.sdc))
$(eval $(call stamp,cts,$(FLOW_DIR)/place.stamp flow/setup.tcl flow/checks.tcl $(CTS_SCRIPTS) constraints/func.sdc constraints/shift.sdc))
$(eval $(call stamp,cts_repair,$(FLOW_DIR)/cts.stamp flow/setup.tcl flow/checks.tcl flow/tree_timing.tcl flow/cts_repair.tcl constraints/func.sdc constraints/shift.sdc))
$(eval $(call stamp,global_route,$(FLOW_DIR)/cts_repair.stamp flow/setup.tcl flow/checks.tcl flow/tree_timing.tcl $(GLOBAL_ROUTE_SCRIPTS) constraints/func.sdc constraints/shift.sdc))
# the clock leaf split on the global route, ahead of the detailed route
$(eval $(call stamp,leaf,$(FLOW_DIR)/global_route.stamp flow/setup.tcl flow/checks.tcl flow/tree_timing.tcl flow/eco_routed.tcl flow/leaf_split.tcl constraints/func.sdc))
$(eval $(call stamp,route,$(FLOW_DIR)/leaf.stamp flow/setup.tcl flow/checks.tcl flow/detail_route.tcl,end_iter=$(DROUTE_END_ITER) threads=$(ROUTE_THREADS)))
$(eval $(call stamp,eco,$(FLOW_DIR)/route.stamp flow/setup.tcl flow/checks.tcl flow/tree_timing.tcl flow/net_names.tcl flow/eco_extract.tcl flow/eco.tcl constraints/func.sdc))
$(eval $(call stamp,final,$(FLOW_DIR)/$(ROUTED).stamp flow/setup.tcl flow/checks.tcl flow/final.tcl flow/grid_joints.tcl flow/register_names.tcl,routed=$(ROUTED)))
$(eval $(call stamp,gds,$(FLOW_DIR)/final.stamp scripts/stream_gds.sh scripts/check_stream.py))
$(eval $(call stamp,views,$(FLOW_DIR)/gds.stamp flow/setup.tcl flow/views_checks.tcl flow/views_abstract.tcl flow/views.tcl constraints/func.sdc constraints/shift.sdc))

# run-time copy of the slow corner's Liberty, unpacked for ABC
$(LIB_DIR)/.unpacked:
	@mkdir -p $(LIB_DIR)
	for file in $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_{AO,OA,SIMPLE}_{L,R,SL}VT_SS_nldm_211120.lib.gz \
	    $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_{L,R,SL}VT_SS_nldm_220122.lib.gz; do \
	  zcat $$file > $(LIB_DIR)/$$(basename $$file .gz); done
	cp $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_{L,R,SL}VT_SS_nldm_220123.lib $(LIB_DIR)/
	touch $@

$(FLOW_DIR)/synth.v: $(FLOW_DIR)/synth.stamp | $(LIB_DIR)/.unpacked
	yosys -q -l $(FLOW_DIR)/synth.log -c flow/synth.tcl
	cat $(FLOW_DIR)/synth_units.rpt

$(FLOW_DIR)/scan.odb: $(FLOW_DIR)/scan.stamp | $(FLOW_DIR)/synth.v
	$(OPENROAD) flow/scan.tcl 2>&1 | tee $(FLOW_DIR)/scan.log

$(FLOW_DIR)/floorplan.odb: $(FLOW_DIR)/floorplan.stamp | $(FLOW_DIR)/scan.odb
	$(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(FLOW_DIR)/floorplan.log

$(FLOW_DIR)/pdn.odb: $(FLOW_DIR)/pdn.stamp | $(FLOW_DIR)/floorplan.odb
	$(OPENROAD) flow/pdn.tcl 2>&1 | tee $(FLOW_DIR)/pdn.log

$(FLOW_DIR)/global_place.odb: $(FLOW_DIR)/global_place.stamp | $(FLOW_DIR)/pdn.odb
	$(OPENROAD) flow/global_place.tcl 2>&1 | tee $(FLOW_DIR)/global_place.log

$(FLOW_DIR)/place.odb: $(FLOW_DIR)/place.stamp | $(FLOW_DIR)/global_place.odb
	$(OPENROAD) flow/place.tcl 2>&1 | tee $(FLOW_DIR)/place.log

$(FLOW_DIR)/cts.odb: $(FLOW_DIR)/cts.stamp | $(FLOW_DIR)/place.odb
	$(OPENROAD) $(CTS_SCRIPTS) 2>&1 | tee $(FLOW_DIR)/cts.log

$(FLOW_DIR)/cts_repair.odb: $(FLOW_DIR)/cts_repair.stamp | $(FLOW_DIR)/cts.odb
	REPAIR_MODE=func $(OPENROAD) flow/cts_repair.tcl 2>&1 | tee $(FLOW_DIR)/cts_repair.log
	REPAIR_MODE=shift $(OPENROAD) flow/cts_repair.tcl 2>&1 | tee -a $(FLOW_DIR)/cts_repair.log

$(FLOW_DIR)/global_route.odb: $(FLOW_DIR)/global_route.stamp | $(FLOW_DIR)/cts_repair.odb
	rm -f $(FLOW_DIR)/global_route.log; for script in $(GLOBAL_ROUTE_SCRIPTS); do $(OPENROAD) $$script 2>&1 | tee -a $(FLOW_DIR)/global_route.log || exit 1; done

# Clock pins within 10 ps of the 60 ps slew limit at TT on global route
# parasitics have their leaf nets split (flow/leaf_split.tcl) before the
# detailed route, which starts from that database.
$(FLOW_DIR)/leaf.odb: $(FLOW_DIR)/leaf.stamp | $(FLOW_DIR)/global_route.odb
	$(OPENROAD) flow/leaf_split.tcl 2>&1 | tee $(FLOW_DIR)/leaf.log

$(FLOW_DIR)/route.odb: $(FLOW_DIR)/route.stamp | $(FLOW_DIR)/leaf.odb
	ROUTE_FROM=leaf $(OPENROAD) flow/detail_route.tcl 2>&1 | tee $(FLOW_DIR)/route.log

$(FLOW_DIR)/eco.odb: $(FLOW_DIR)/eco.stamp | $(FLOW_DIR)/route.odb
	$(OPENROAD) flow/eco_extract.tcl 2>&1 | tee $(FLOW_DIR)/eco.log
	$(OPENROAD) flow/eco.tcl 2>&1 | tee -a $(FLOW_DIR)/eco.log

$(FLOW_DIR)/final.odb: $(FLOW_DIR)/final.stamp | $(FLOW_DIR)/$(ROUTED).odb
	$(OPENROAD) flow/final.tcl 2>&1 | tee $(FLOW_DIR)/final.log

$(FLOW_DIR)/final.gds: $(FLOW_DIR)/gds.stamp | $(FLOW_DIR)/final.odb
	scripts/stream_gds.sh

# Hand-off views of a build folder (FOLDER/views/snipefly_enc.gds). The
# abstract session writes the SPEF that the others read; then each corner has
# a session for its timing model and one for each mode's constraints.
# VIEW_FUNC_SDC lists the functional mode's files in reading order.
VIEW_FUNC_SDC ?= constraints/func.sdc
%/views/snipefly_enc.gds: | %/final.odb %/final.gds
	FLOW_DIR=$* $(OPENROAD) flow/views_abstract.tcl 2>&1 | tee $*/views.log
	for corner in SS TT FF; do for mode in "" func shift; do \
	  FLOW_DIR=$* VIEW_CORNER=$$corner VIEW_MODE=$$mode VIEW_FUNC_SDC="$(VIEW_FUNC_SDC)" \
	    $(OPENROAD) flow/views.tcl 2>&1 | tee -a $*/views.log || exit 1; \
	done; done
	cp $*/final.gds $@
$(FLOW_DIR)/views/snipefly_enc.gds: $(FLOW_DIR)/views.stamp

# The I/O ECO revision on the signed-off base database (doc/integration.rst):
# the edits and their global route, then the base's detailed route, timing
# ECO, fill and GDS stages on the ECO's own folder.
ECO_DIR := build/eco
eco-io: $(ECO_DIR)/final.gds

$(eval $(call stamp,eco_io_edit,$(FLOW_DIR)/gds.stamp flow/setup.tcl flow/checks.tcl flow/tree_timing.tcl flow/eco_routed.tcl flow/eco_io.tcl constraints/func.sdc eco/budgets.sdc))
$(eval $(call stamp,eco_io_route,$(FLOW_DIR)/eco_io_edit.stamp flow/setup.tcl flow/checks.tcl flow/detail_route.tcl,end_iter=$(DROUTE_END_ITER) threads=$(ROUTE_THREADS)))
$(eval $(call stamp,eco_io_eco,$(FLOW_DIR)/eco_io_route.stamp flow/setup.tcl flow/checks.tcl flow/tree_timing.tcl flow/net_names.tcl flow/eco_extract.tcl flow/eco.tcl flow/eco_io_swaps.tcl constraints/func.sdc eco/budgets.sdc eco/reset_release.sdc))
$(eval $(call stamp,eco_io_final,$(FLOW_DIR)/eco_io_eco.stamp flow/setup.tcl flow/checks.tcl flow/final.tcl flow/grid_joints.tcl flow/register_names.tcl))
$(eval $(call stamp,eco_io_gds,$(FLOW_DIR)/eco_io_final.stamp scripts/stream_gds.sh scripts/check_stream.py))
$(eval $(call stamp,eco_io_views,$(FLOW_DIR)/eco_io_gds.stamp flow/setup.tcl flow/views_checks.tcl flow/views_abstract.tcl flow/views.tcl constraints/func.sdc constraints/shift.sdc eco/budgets.sdc eco/reset_release.sdc))
eco-io-views: $(ECO_DIR)/views/snipefly_enc.gds
$(ECO_DIR)/views/snipefly_enc.gds: $(FLOW_DIR)/eco_io_views.stamp
$(ECO_DIR)/views/snipefly_enc.gds: VIEW_FUNC_SDC := constraints/func.sdc eco/budgets.sdc eco/reset_release.sdc

$(ECO_DIR)/global_route.odb: $(FLOW_DIR)/eco_io_edit.stamp | $(FLOW_DIR)/final.odb
	@mkdir -p $(ECO_DIR)
	FLOW_DIR=$(ECO_DIR) BASE_DIR=$(FLOW_DIR) $(OPENROAD) flow/eco_io.tcl 2>&1 | tee $(ECO_DIR)/eco_io.log

$(ECO_DIR)/route.odb: $(FLOW_DIR)/eco_io_route.stamp | $(ECO_DIR)/global_route.odb
	FLOW_DIR=$(ECO_DIR) $(OPENROAD) flow/detail_route.tcl 2>&1 | tee $(ECO_DIR)/route.log

$(ECO_DIR)/eco.odb: $(FLOW_DIR)/eco_io_eco.stamp | $(ECO_DIR)/route.odb
	FLOW_DIR=$(ECO_DIR) $(OPENROAD) flow/eco_extract.tcl 2>&1 | tee $(ECO_DIR)/eco.log
	FLOW_DIR=$(ECO_DIR) $(OPENROAD) flow/eco_io_swaps.tcl 2>&1 | tee -a $(ECO_DIR)/eco.log

$(ECO_DIR)/final.odb: $(FLOW_DIR)/eco_io_final.stamp | $(ECO_DIR)/eco.odb
	FLOW_DIR=$(ECO_DIR) ROUTED=eco $(OPENROAD) flow/final.tcl 2>&1 | tee $(ECO_DIR)/final.log

$(ECO_DIR)/final.gds: $(FLOW_DIR)/eco_io_gds.stamp | $(ECO_DIR)/final.odb
	FLOW_DIR=$(ECO_DIR) scripts/stream_gds.sh

# floorplan and scan targets held on a placed database
PLACED ?= $(FLOW_DIR)/place.odb
EARLY ?= 0
# the database is read as it is: a prerequisite would rebuild it with this
# call's defaults (ROUTED, DROUTE_END_ITER), and a final database built with
# others would be routed again
check:
	@test -f $(PLACED) || { echo "check: $(PLACED) is missing"; exit 1; }
	DATABASE=$(PLACED) EARLY=$(EARLY) $(OPENROAD) scripts/check_floorplan.tcl

early: $(FLOW_DIR)/global_place.odb
	signoff run $(SIGNOFF) --early $(FLOW_DIR)/global_place.odb

# the bench and the directed tests run beside the flow, which stops at global placement
ci:
	$(MAKE) -j3 ci-bench global_place directed
	signoff run $(SIGNOFF) --early $(FLOW_DIR)/global_place.odb
	$(MAKE) check PLACED=$(FLOW_DIR)/global_place.odb EARLY=1
	$(MAKE) xcheck

ci-bench:
	signoff run $(SIGNOFF) --only lock,design,bench,coverage,mutants -j 6

# Both revisions from the stages whose inputs changed: the base to GDS, its
# whole sign-off and the project's own checks, then the I/O ECO on the base's
# final database, its sign-off and checks. Each part's wall time goes to
# SIGNOFF_TIMES; a verdict other than PASS fails.
SIGNOFF_ECO := signoff/snipefly_enc_eco.toml
SIGNOFF_JOBS ?= 14
SIGNOFF_TIMES ?= $(FLOW_DIR)/signoff_times.txt
TIMED = scripts/timed.sh $(SIGNOFF_TIMES)
.PHONY: signoff-base signoff-eco checks-base checks-eco
signoff:
	$(MAKE) signoff-base
	$(MAKE) signoff-eco
	$(TIMED) xcheck $(MAKE) xcheck

signoff-base:
	$(TIMED) base-gds $(MAKE) gds
	$(TIMED) base-signoff signoff run $(SIGNOFF) -j $(SIGNOFF_JOBS)
	scripts/verdict.sh build/signoff/snipefly_enc/report.json
	$(TIMED) base-checks $(MAKE) checks-base

signoff-eco:
	$(TIMED) eco-gds $(MAKE) eco-io
	$(TIMED) eco-signoff signoff run $(SIGNOFF_ECO) -j $(SIGNOFF_JOBS)
	scripts/verdict.sh build/signoff/snipefly_enc_eco/report.json
	$(TIMED) eco-checks $(MAKE) checks-eco

# the project's own checks on a revision's final database and its views
checks-base: views
	$(MAKE) check PLACED=$(FLOW_DIR)/final.odb EARLY=0
	$(MAKE) clock-report CLOCK_DATABASE=$(FLOW_DIR)/final.odb CLOCK_SPEF=$(FLOW_DIR)/views/snipefly_enc.spef
	$(MAKE) scan-flush SCAN_DATABASE=$(FLOW_DIR)/final.odb
	$(if $(filter trunk,$(CLOCK_TREE)),$(MAKE) trunk-layers TRUNK_DATABASE=$(FLOW_DIR)/final.odb)

checks-eco: eco-io-views
	REVISION=eco $(MAKE) check PLACED=$(ECO_DIR)/final.odb EARLY=0
	$(MAKE) clock-report FLOW_DIR=$(ECO_DIR) CLOCK_DATABASE=$(ECO_DIR)/final.odb CLOCK_SPEF=$(ECO_DIR)/views/snipefly_enc.spef
	$(MAKE) scan-flush FLOW_DIR=$(ECO_DIR) SCAN_DATABASE=$(ECO_DIR)/final.odb
	$(if $(filter trunk,$(CLOCK_TREE)),$(MAKE) trunk-layers TRUNK_DATABASE=$(ECO_DIR)/final.odb)

clean:
	rm -rf $(FLOW_DIR)

# reference model check and the bench's generated cases
include model/model.mk
include tests/cases/cases.mk
include scripts/xcheck.mk
include scripts/directed.mk
include scripts/layout_checks.mk
include scripts/scan_flush.mk
