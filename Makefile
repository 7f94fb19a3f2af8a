FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= python3
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
THREADS ?= 8
RDB_BINS ?= 32

SHELL = /bin/bash
.SHELLFLAGS = -o pipefail -c
OPENROAD = openroad -exit -no_init -no_splash -threads $(THREADS)

KIT = build/kit
SYNTH_HOME = build/rdb/synth
SYNTH_RESULTS = $(SYNTH_HOME)/results/asap7/rdb/base
SYNTH_REPORTS = $(SYNTH_HOME)/reports/asap7/rdb/base
SYNTH_NETLIST = $(SYNTH_RESULTS)/1_2_yosys.v
SYNTH_ODB = $(SYNTH_RESULTS)/1_synth.odb
UNITS_RESULTS = $(SYNTH_HOME)/results/asap7/rdb/hier
UNITS_REPORTS = $(SYNTH_HOME)/reports/asap7/rdb/hier
SYNTH_LIBS = $(foreach group,AO INVBUF OA SIMPLE,$(KIT)/lib/asap7sc7p5t_$(group)_LVT_SS.lib $(KIT)/lib/asap7sc7p5t_$(group)_RVT_SS.lib) \
             $(KIT)/lib/asap7sc7p5t_SEQ_LVT_SS.lib \
             $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
SYNTH_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
             $(foreach mark,L R,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(mark)_1x_220121a.lef) \
             $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef

ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
       FLOW_HOME=$(FLOW_HOME) WORK_HOME=$(CURDIR)/$(SYNTH_HOME) NUM_CORES=$(THREADS) RDB_BINS=$(RDB_BINS)

# $(call check_cells,NETLIST_OR_ODB) for every later stage
check_cells = CHECK_INPUT=$(1) $(OPENROAD) scripts/check_cells.tcl

.PHONY: all libs synth synth-netlist synth-estimate synth-units check-cells-cases clean-synth
all: synth

# approved libraries
libs: $(KIT)/approved_cells.txt

$(KIT)/approved_cells.txt: flow/approved_libs.tcl
	mkdir -p $(KIT)
	tclsh flow/approved_libs.tcl $(PLATFORM_DIR) $(KIT)

# synthesis
synth: synth-netlist synth-estimate synth-units

synth-netlist: libs
	$(ORFS) synth
	$(call check_cells,$(SYNTH_NETLIST)) | tee $(SYNTH_REPORTS)/check_cells.txt

synth-estimate: synth-netlist
	SYNTH_ODB=$(SYNTH_ODB) SYNTH_LIBS="$(SYNTH_LIBS)" $(OPENROAD) flow/synth/estimate.tcl | tee $(SYNTH_REPORTS)/estimate.txt

# The units are counted on a run that keeps every module, since flat synthesis names no unit in its logic.
synth-units: libs
	$(ORFS) FLOW_VARIANT=hier SYNTH_HIERARCHICAL=1 SYNTH_MINIMUM_KEEP_SIZE=0 synth
	UNITS_NETLIST=$(UNITS_RESULTS)/1_2_yosys.v UNITS_LEFS="$(SYNTH_LEFS)" SYNTH_LIBS="$(SYNTH_LIBS)" \
	    $(OPENROAD) scripts/count_units.tcl | tee $(UNITS_REPORTS)/units.txt

clean-synth:
	rm -rf $(SYNTH_HOME)

# own checks on bad inputs
check-cells-cases: libs
	mkdir -p build/tests
	! $(call check_cells,tests/cases/fractional_drive.v) > build/tests/fractional_drive.txt
	grep -q 'outside: NAND2xp5_ASAP7_75t_R *1$$' build/tests/fractional_drive.txt

# floorplan to GDS
-include flow/stages.mk
include flow/views.mk
-include tests/checks.mk
-include tests/bench.mk
