KIT ?= build/kit
RDB_BINS ?= 32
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
# Chains are stitched after global placement and again by clock leaf after the clock tree.
SCAN_CHAINS = $(if $(filter %2_floorplan.odb %3_3_place_gp.odb %3_place.odb,$(SCAN_FLUSH_DB)),build/rdb/scan_chains.txt,build/rdb/scan_chains_cts.txt)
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

# bench builds at both ends of the bin range
# Sign-off elaborates the RTL once, at its default of 32 bins, and takes twelve runs at most, so
# the 64-bin build and the further seeds are run here. Every run has a time limit of its own beside
# the bench's watchdog, and a target fails once all of its runs are made if any of them failed.
BENCH_RTL = $(XCHECK_RTL)
BENCH_FILES = tests/xcheck/ICGx2_ASAP7_75t_L.v tb/macros/fakeram_256x64.v tb/macros/fakeregfile_128x64.v \
              $(BENCH_RTL) model/rdb_model.sv tb/rdb_tb_units.sv tb/rdb_tb_memory.sv tb/rdb_tb.sv
BENCH_THREADS ?= 4
BENCH_LIMIT = 60
DESIGN_RUNS = $(shell python3 -c "import json; print(' '.join(p.lstrip('+').replace(' +', ':') for p in json.load(open('design.json'))['bench']['plusargs']))")

$(CHECKS_HOME)/bench%/Vrdb_tb: $(BENCH_FILES)
	mkdir -p $(@D)
	verilator --binary --timing -j $(BENCH_THREADS) -Wno-fatal -Wno-lint -Wno-style --top-module rdb_tb -DRDB_BINS=$* \
	    --Mdir $(@D) $(BENCH_FILES) > $(@D)/build.log 2>&1 || (tail -n 20 $(@D)/build.log; false)

# A run is its plusargs joined by colons (test=bins32:seed=5).
bench_runs = failed=0; \
	for run in $(2); do \
	    log=$(1)/$${run//[:=]/_}.log; \
	    timeout $(BENCH_LIMIT) $(1)/Vrdb_tb +$${run//:/ +} +period_ns=1.25 > $$log 2>&1; \
	    status=$$?; \
	    verdict=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -n 1); \
	    echo "$$run: $${verdict:-no verdict} (exit $$status) $$(grep '^FIGURE' $$log | grep -v -E '^FIGURE (cycles|window_)' | cut -d' ' -f2- | paste -sd' ')"; \
	    if [ $$status -ne 0 ] || [ "$$verdict" != "BENCH PASS" ] || grep -q '^BENCH FAIL' $$log; then \
	        grep -m 3 '^ERROR' $$log; \
	        failed=$$((failed + 1)); \
	    fi; \
	done; \
	echo "$(1): $$failed failed"; \
	test $$failed -eq 0

# Seeds 2 to 6 of test=bins32 reached the allocation deadlock of the stale prefetch entry.
BINS32_RUNS = $(foreach seed,1 2 3 4 5 6,test=bins32:seed=$(seed)) $(foreach seed,1 2 3 4 5 6,test=many_groups:seed=$(seed))
BINS64_RUNS = $(DESIGN_RUNS) $(foreach seed,2 3 4 5 6,test=many_groups:seed=$(seed)) test=many_groups:groups=40 test=whole_waves

.PHONY: bench-bins32 bench-bins64 bench-whole-waves
bench-bins32: $(CHECKS_HOME)/bench32/Vrdb_tb
	$(call bench_runs,$(<D),$(BINS32_RUNS))

bench-bins64: $(CHECKS_HOME)/bench64/Vrdb_tb
	$(call bench_runs,$(<D),$(BINS64_RUNS))

bench-whole-waves: $(CHECKS_HOME)/bench32/Vrdb_tb
	$(call bench_runs,$(<D),test=whole_waves)

# power of the workload by kind, and the SRAMs by pin, from the sign-off run's power folder
POWER_HOME ?= build/signoff/rdb
.PHONY: power-split power-split-bad
power-split:
	mkdir -p $(CHECKS_HOME)
	python3 scripts/power_split.py $(POWER_HOME)/power $(POWER_HOME)/activity/activity.tcl | tee $(CHECKS_HOME)/power_split.txt

# The chip enables of the banks are left out of the activity.
power-split-bad:
	mkdir -p $(CHECKS_HOME)/power_bad
	grep -v 'ram\.ram\.ce_in' $(POWER_HOME)/activity/activity.tcl > $(CHECKS_HOME)/power_bad/activity.tcl
	! python3 scripts/power_split.py $(POWER_HOME)/power $(CHECKS_HOME)/power_bad/activity.tcl > $(CHECKS_HOME)/power_bad/power_split.txt
	grep -q '^power split FAIL: no activity for bank\[0\]\.ram\.ram\.ce_in' $(CHECKS_HOME)/power_bad/power_split.txt
