RDB_BUILD = build/rdb
STAGE_LOGS = $(RDB_BUILD)/logs

FLOORPLAN_SCRIPTS = flow/common.tcl flow/floorplan.tcl flow/scan_swap.tcl flow/macros.tcl flow/pins.tcl flow/pdn.tcl
PLACE_SCRIPTS = flow/common.tcl flow/global_place.tcl flow/scan_stitch.tcl

.PHONY: floorplan global-place place check-floorplan check-floorplan-bad ci-place layout-image

floorplan: $(RDB_BUILD)/2_floorplan.odb
global-place: $(RDB_BUILD)/3_3_place_gp.odb
place: $(RDB_BUILD)/3_place.odb

$(SYNTH_NETLIST): $(wildcard rtl/*.sv) flow/config.mk constraints/rdb.sdc
	$(MAKE) synth-netlist

$(RDB_BUILD)/2_floorplan.odb: $(SYNTH_NETLIST) $(FLOORPLAN_SCRIPTS) constraints/rdb.sdc
	mkdir -p $(STAGE_LOGS)
	SYNTH_NETLIST=$(SYNTH_NETLIST) $(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(STAGE_LOGS)/2_floorplan.log

# Stops on a constraint that matches nothing, an unconstrained endpoint, an illegal macro or an open supply.
$(RDB_BUILD)/3_3_place_gp.odb: $(RDB_BUILD)/2_floorplan.odb $(PLACE_SCRIPTS) constraints/rdb.sdc
	$(OPENROAD) flow/global_place.tcl 2>&1 | tee $(STAGE_LOGS)/3_3_place_gp.log

$(RDB_BUILD)/3_place.odb: $(RDB_BUILD)/3_3_place_gp.odb flow/common.tcl flow/place.tcl constraints/rdb.sdc
	$(OPENROAD) flow/place.tcl 2>&1 | tee $(STAGE_LOGS)/3_place.log
	$(call check_cells,$@) | tee $(STAGE_LOGS)/3_place_cells.log

# floorplan and scan targets
check-floorplan: $(RDB_BUILD)/3_place.odb
	FLOORPLAN_DB=$(RDB_BUILD)/2_floorplan.odb PLACED_DB=$(RDB_BUILD)/3_place.odb \
	    $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(STAGE_LOGS)/check_floorplan.log

# A bank turned to face away from its channel must fail the check.
CHECK_DB ?= $(RDB_BUILD)/3_place.odb

check-floorplan-bad: $(CHECK_DB)
	PLACED_DB=$(CHECK_DB) BAD_DB=$(RDB_BUILD)/check_turned_bank.odb \
	    $(OPENROAD) tests/cases/turned_bank.tcl > $(STAGE_LOGS)/check_turned_bank.log 2>&1
	! FLOORPLAN_DB=$(RDB_BUILD)/2_floorplan.odb PLACED_DB=$(RDB_BUILD)/check_turned_bank.odb \
	    $(OPENROAD) scripts/check_floorplan.tcl >> $(STAGE_LOGS)/check_turned_bank.log 2>&1
	grep '^FAIL .* faces ' $(STAGE_LOGS)/check_turned_bank.log

# CI runs the flow through global placement and holds that database to the floorplan and scan targets.
ci-place: $(RDB_BUILD)/3_3_place_gp.odb
	FLOORPLAN_DB=$(RDB_BUILD)/2_floorplan.odb PLACED_DB=$(RDB_BUILD)/3_3_place_gp.odb \
	    $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(STAGE_LOGS)/check_floorplan_gp.log

layout-image: $(RDB_BUILD)/3_place.odb
	klayout -zz -rd def_file=$(RDB_BUILD)/3_place.def -rd image_file=doc/rdb_layout.png -r scripts/layout_image.py

# global route of the placed design, for its congestion report (no routed database is kept)
route-report: $(RDB_BUILD)/3_place.odb
	mkdir -p $(RDB_BUILD)/route_report
	PLACED_DB=$< REPORT_DIR=$(RDB_BUILD)/route_report $(OPENROAD) scripts/global_route_report.tcl 2>&1 \
	    | tee $(STAGE_LOGS)/route_report.log
