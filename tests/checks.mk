KIT ?= build/kit
RDB_BINS ?= 64
OPENROAD ?= openroad -exit -no_init -no_splash
CHECKS_HOME = build/checks
KIT_VERILOG = /opt/orfs/flow/platforms/asap7/verilog

.PHONY: xcheck xcheck-bad scan-flush scan-flush-bad

# Icarus rejects the edge path in the kit's SRAM model, so a run-time copy without its specify block is used.
$(CHECKS_HOME)/fakeram_256x64.v: $(KIT_VERILOG)/fakeram_256x64.v
	mkdir -p $(@D)
	sed '/^ *specify/,/^ *endspecify/d' $< > $@

# four-state check after reset
# Icarus cannot elaborate the RTL's SystemVerilog, so it simulates the Verilog that read_slang makes of it.
XCHECK_RTL = $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
XCHECK_MODELS = tests/xcheck/ICGx2_ASAP7_75t_L.v tb/macros/fakeregfile_128x64.v $(CHECKS_HOME)/fakeram_256x64.v

xcheck_run = rm -f $(1)/xcheck.log && mkdir -p $(1) && \
	RDB_BINS=$(RDB_BINS) XCHECK_RTL="$(2)" XCHECK_NETLIST=$(1)/rdb_rtl.v \
	    yosys -q -l $(1)/rtl_to_verilog.log -c tests/xcheck/rtl_to_verilog.tcl && \
	iverilog -g2012 -o $(1)/xcheck.vvp -s rdb_xcheck_tb tests/xcheck/rdb_xcheck_tb.sv $(1)/rdb_rtl.v $(XCHECK_MODELS) && \
	vvp -n -l $(1)/xcheck.log $(1)/xcheck.vvp

xcheck: $(CHECKS_HOME)/fakeram_256x64.v
	$(call xcheck_run,$(CHECKS_HOME)/xcheck,$(XCHECK_RTL))

# The raster port's ready register loses its reset.
xcheck-bad: $(CHECKS_HOME)/fakeram_256x64.v
	! ( $(call xcheck_run,$(CHECKS_HOME)/xcheck_bad,$(subst rtl/rdb_raster_in.sv,tests/cases/rdb_raster_in_no_reset.sv,$(XCHECK_RTL))) )
	grep -q '^xcheck FAIL: .* unknown:.* raster_ready' $(CHECKS_HOME)/xcheck_bad/xcheck.log

# scan shift through every chain
# The cell models come from the Liberty functions, which cover every flavor. Clock gates, which
# Liberty gives as a statetable, are modelled in scripts/scan_flush.sv.
SCAN_FLUSH_DB ?= build/rdb/6_final.odb
SCAN_CHAINS = build/rdb/scan_chains.txt
SCAN_FLUSH_HOME = $(CHECKS_HOME)/scan_flush/$(basename $(notdir $(SCAN_FLUSH_DB)))
SCAN_FLUSH_LIBS = $(foreach flavor,LVT RVT SLVT,$(foreach group,AO INVBUF OA SIMPLE,$(KIT)/lib/asap7sc7p5t_$(group)_$(flavor)_SS.lib)) \
                  $(foreach flavor,LVT RVT,$(KIT)/lib/asap7sc7p5t_SEQ_$(flavor)_SS.lib)
SCAN_FLUSH_MODELS = $(CHECKS_HOME)/cells.v tb/macros/fakeregfile_128x64.v $(CHECKS_HOME)/fakeram_256x64.v

$(CHECKS_HOME)/cells.v: $(KIT)/approved_cells.txt
	mkdir -p $(@D)
	yosys -q -l $(@D)/cells.log -p "read_liberty -ignore_miss_func $(SCAN_FLUSH_LIBS); write_verilog -noattr $@"

scan_flush_netlist = mkdir -p $(1) && \
	SCAN_FLUSH_DB=$(SCAN_FLUSH_DB) SCAN_CHAINS=$(SCAN_CHAINS) SCAN_FLUSH_DIR=$(1) $(2) \
	    $(OPENROAD) scripts/scan_flush.tcl > $(1)/netlist.log 2>&1 || (cat $(1)/netlist.log; rm -f $(1)/chains.txt; false)

# The kit's SRAM model warns at every enabled cycle with an unknown address, which is every cycle
# in shift, so those lines are kept out of the output.
scan_flush_run = rm -f $(1)/flush.log && \
	iverilog -g2012 -o $(1)/flush.vvp -s scan_flush_tb scripts/scan_flush.sv $(1)/rdb_scan.v $(SCAN_FLUSH_MODELS) && \
	vvp -n -l $(1)/flush.log $(1)/flush.vvp +chains=$(1)/chains.txt > /dev/null; \
	status=$$?; grep -v '^warning: ce_in' $(1)/flush.log; exit $$status

$(SCAN_FLUSH_HOME)/chains.txt: $(SCAN_FLUSH_DB) $(SCAN_CHAINS) scripts/scan_flush.tcl
	$(call scan_flush_netlist,$(@D))
	tail -1 $(@D)/netlist.log

scan-flush: $(SCAN_FLUSH_HOME)/chains.txt $(SCAN_FLUSH_MODELS)
	$(call scan_flush_run,$(SCAN_FLUSH_HOME))

# One flip-flop of chain 12 is bypassed.
scan-flush-bad: $(SCAN_FLUSH_DB) $(SCAN_CHAINS) $(SCAN_FLUSH_MODELS)
	$(call scan_flush_netlist,$(SCAN_FLUSH_HOME)/bad,SCAN_FLUSH_EDIT=tests/cases/break_scan_chain.tcl)
	grep 'bypassed$$' $(SCAN_FLUSH_HOME)/bad/netlist.log
	! ( $(call scan_flush_run,$(SCAN_FLUSH_HOME)/bad) )
	grep -q '^scan_flush: chain 12 (core_clk): length ' $(SCAN_FLUSH_HOME)/bad/flush.log
	grep -q '^scan_flush FAIL: 1 of 40 chains wrong: 12$$' $(SCAN_FLUSH_HOME)/bad/flush.log

# the bench built at 32 bins
# Sign-off elaborates the RTL once at its default bin count, so this configuration is built here.
# Seed 5 is run as well because it reaches the allocation deadlock that the default seed misses.
BENCH32_HOME = $(CHECKS_HOME)/bench32
BENCH32_FILES = tests/xcheck/ICGx2_ASAP7_75t_L.v tb/macros/fakeram_256x64.v tb/macros/fakeregfile_128x64.v \
                $(XCHECK_RTL) model/rdb_model.sv tb/rdb_tb_units.sv tb/rdb_tb_memory.sv tb/rdb_tb.sv

.PHONY: bench-bins32
bench-bins32:
	mkdir -p $(BENCH32_HOME)
	verilator --binary --timing -j 8 -Wno-fatal -Wno-lint -Wno-style --top-module rdb_tb -DRDB_BINS=32 \
	    --Mdir $(BENCH32_HOME) $(BENCH32_FILES) > $(BENCH32_HOME)/build.log 2>&1
	timeout 120 $(BENCH32_HOME)/Vrdb_tb +test=bins32 +period_ns=1.25 > $(BENCH32_HOME)/bins32.log 2>&1; \
	    grep FIGURE $(BENCH32_HOME)/bins32.log; tail -n 3 $(BENCH32_HOME)/bins32.log
	timeout 120 $(BENCH32_HOME)/Vrdb_tb +test=bins32 +period_ns=1.25 +seed=5 > $(BENCH32_HOME)/bins32_seed5.log 2>&1; \
	    tail -n 3 $(BENCH32_HOME)/bins32_seed5.log
	test "$$(grep -E 'BENCH (PASS|FAIL)' $(BENCH32_HOME)/bins32.log | tail -n 1)" = "BENCH PASS"
	test "$$(grep -E 'BENCH (PASS|FAIL)' $(BENCH32_HOME)/bins32_seed5.log | tail -n 1)" = "BENCH PASS"
