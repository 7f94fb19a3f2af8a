VIEWS_HOME ?= build/views
VIEWS_DB ?= build/rdb/6_final.odb
VIEWS_GDS ?= build/rdb/6_final.gds
VIEWS_LOGS = $(VIEWS_HOME)/logs
VIEWS_CORNERS = ss tt ff
VIEWS_MODES = func shift
VIEWS_LIBS = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_HOME)/rdb_$(corner).lib)
VIEWS_MIN_LIBS = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_HOME)/rdb_$(corner)_min.lib)
VIEWS_SHIFT_LIBS = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_HOME)/rdb_shift_$(corner).lib)
VIEWS_SHIFT_MIN_LIBS = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_HOME)/rdb_shift_$(corner)_min.lib)

# netlists of the cell reports
VIEWS_SYNTH ?= $(SYNTH_NETLIST)
VIEWS_CTS_DB ?= build/rdb/4_cts.odb
VIEWS_ROUTE_DB ?= build/rdb/5_2_route.odb
VIEWS_ECO_DB ?= build/rdb/5_3_eco.odb
VIEWS_CELLS = $(VIEWS_HOME)/cells
VIEWS_CELL_STAGES = synth cts route eco final

.PHONY: views cell-reports check-liberty check-liberty-bad check-liberty-shift check-liberty-shift-bad pin-table pin-table-bad
views: $(addprefix $(VIEWS_HOME)/,rdb.gds rdb.lef rdb.v rdb.spef) \
       $(foreach mode,$(VIEWS_MODES),$(VIEWS_HOME)/rdb_$(mode).sdc) \
       $(VIEWS_LIBS) $(VIEWS_MIN_LIBS) $(VIEWS_SHIFT_LIBS) $(VIEWS_SHIFT_MIN_LIBS) \
       $(VIEWS_HOME)/rdb_pins.rst $(VIEWS_CELLS)/summary.txt

$(VIEWS_HOME)/rdb.gds: $(VIEWS_GDS)
	mkdir -p $(@D)
	cp $< $@

# abstract and netlist
$(VIEWS_HOME)/rdb.lef $(VIEWS_HOME)/rdb.v &: $(VIEWS_DB) flow/views.tcl
	mkdir -p $(VIEWS_LOGS)
	VIEW_DB=$(VIEWS_DB) VIEW_DIR=$(VIEWS_HOME) $(OPENROAD) flow/views.tcl 2>&1 | tee $(VIEWS_LOGS)/views.log

# parasitics of the routed database
# The kit's extraction rules hold one corner, so one SPEF serves every timing corner.
$(VIEWS_HOME)/rdb.spef: $(VIEWS_DB) flow/views_spef.tcl
	mkdir -p $(VIEWS_LOGS)
	VIEW_DB=$(VIEWS_DB) VIEW_SPEF=$@ $(OPENROAD) flow/views_spef.tcl 2>&1 | tee $(VIEWS_LOGS)/spef.log

# constraints of each mode as signed off, with the tree built
view_mode_sdc_func = constraints/rdb.sdc
view_mode_sdc_shift = constraints/rdb_shift.sdc

$(VIEWS_HOME)/rdb_%.sdc: $(VIEWS_DB) $(VIEWS_HOME)/rdb.spef flow/views_sdc.tcl constraints/rdb.sdc constraints/rdb_shift.sdc
	mkdir -p $(VIEWS_LOGS)
	VIEW_DB=$(VIEWS_DB) VIEW_SPEF=$(VIEWS_HOME)/rdb.spef VIEW_MODE_SDC=$(view_mode_sdc_$*) VIEW_SDC=$@ \
	    $(OPENROAD) flow/views_sdc.tcl 2>&1 | tee $(VIEWS_LOGS)/sdc_$*.log

# timing models, one corner a session
# Each session writes the model for max analysis and, beside it, the one for min analysis.
view_corner_ss = SS
view_corner_tt = TT
view_corner_ff = FF

$(VIEWS_LIBS): $(VIEWS_HOME)/rdb_%.lib: $(VIEWS_DB) $(VIEWS_HOME)/rdb.spef flow/views_timing.tcl constraints/rdb_views.sdc constraints/rdb.sdc
	mkdir -p $(VIEWS_LOGS)
	VIEW_CORNER=$(view_corner_$*) VIEW_DB=$(VIEWS_DB) VIEW_SPEF=$(VIEWS_HOME)/rdb.spef VIEW_LIB=$@ \
	    $(OPENROAD) flow/views_timing.tcl 2>&1 | tee $(VIEWS_LOGS)/timing_$*.log

$(VIEWS_MIN_LIBS): $(VIEWS_HOME)/rdb_%_min.lib: $(VIEWS_HOME)/rdb_%.lib
	test -f $@

# The shift models carry the arcs of scan_en and test_mode, which the functional mode holds at 0,
# and the reset ports' direct paths that test_mode selects.
$(VIEWS_SHIFT_LIBS): $(VIEWS_HOME)/rdb_shift_%.lib: $(VIEWS_DB) $(VIEWS_HOME)/rdb.spef flow/views_timing.tcl constraints/rdb_views.sdc constraints/rdb_shift.sdc
	mkdir -p $(VIEWS_LOGS)
	VIEW_CORNER=$(view_corner_$*) VIEW_DB=$(VIEWS_DB) VIEW_SPEF=$(VIEWS_HOME)/rdb.spef VIEW_LIB=$@ \
	    VIEW_MODE_SDC=constraints/rdb_shift.sdc $(OPENROAD) flow/views_timing.tcl 2>&1 | tee $(VIEWS_LOGS)/timing_shift_$*.log

$(VIEWS_SHIFT_MIN_LIBS): $(VIEWS_HOME)/rdb_shift_%_min.lib: $(VIEWS_HOME)/rdb_shift_%.lib
	test -f $@

# cell list and SLVT share of each netlist
# Every netlist must exist, the ECO database too: a missing one stops the target.
CELLS_TOOLS = scripts/check_cells.tcl $(KIT)/approved_cells.txt
cells_report = mkdir -p $(@D) $(VIEWS_LOGS) && \
	{ CELLS_REPORT=$@.part $(call check_cells,$<) > $(VIEWS_LOGS)/cells_$(basename $(@F)).log 2>&1 \
	    || { cat $(VIEWS_LOGS)/cells_$(basename $(@F)).log; rm -f $@.part; false; }; } && \
	mv $@.part $@

cell-reports: $(VIEWS_CELLS)/summary.txt

$(VIEWS_CELLS)/synth.txt: $(VIEWS_SYNTH) $(CELLS_TOOLS)
	$(cells_report)

$(VIEWS_CELLS)/cts.txt: $(VIEWS_CTS_DB) $(CELLS_TOOLS)
	$(cells_report)

$(VIEWS_CELLS)/route.txt: $(VIEWS_ROUTE_DB) $(CELLS_TOOLS)
	$(cells_report)

$(VIEWS_CELLS)/eco.txt: $(VIEWS_ECO_DB) $(CELLS_TOOLS)
	$(cells_report)

$(VIEWS_CELLS)/final.txt: $(VIEWS_DB) $(CELLS_TOOLS)
	$(cells_report)

$(VIEWS_CELLS)/summary.txt: $(foreach stage,$(VIEWS_CELL_STAGES),$(VIEWS_CELLS)/$(stage).txt) scripts/cell_report.tcl
	tclsh scripts/cell_report.tcl $@ $(foreach stage,$(VIEWS_CELL_STAGES),$(stage)=$(VIEWS_CELLS)/$(stage).txt)
	cat $@

# timing models against the block's own timing at the port registers
LIBERTY_HOME = $(VIEWS_HOME)/liberty
LIBERTY_BAD = $(LIBERTY_HOME)/bad

liberty_block = mkdir -p $(LIBERTY_HOME) && \
	LIBERTY_ROLE=block LIBERTY_CORNER=$(view_corner_$(1)) VIEW_DB=$(VIEWS_DB) VIEW_SPEF=$(VIEWS_HOME)/rdb.spef \
	    LIBERTY_FIGURES=$(LIBERTY_HOME)/block_$(1).txt LIBERTY_WRAPPER=$(LIBERTY_HOME)/rdb_wrapper_$(1).v \
	    $(OPENROAD) scripts/check_liberty.tcl > $(LIBERTY_HOME)/block_$(1).log 2>&1 \
	    || { tail -20 $(LIBERTY_HOME)/block_$(1).log; false; }
liberty_model = LIBERTY_ROLE=model LIBERTY_CORNER=$(view_corner_$(1)) LIBERTY_MODEL=$(2) LIBERTY_MIN_MODEL=$(3) \
	    LIBERTY_FIGURES=$(LIBERTY_HOME)/block_$(1).txt LIBERTY_WRAPPER=$(LIBERTY_HOME)/rdb_wrapper_$(1).v \
	    sta -no_init -no_splash -exit scripts/check_liberty.tcl 2>&1 | tee $(4)

$(LIBERTY_HOME)/block_%.txt $(LIBERTY_HOME)/rdb_wrapper_%.v: $(VIEWS_DB) $(VIEWS_HOME)/rdb.spef scripts/check_liberty.tcl constraints/rdb_views.sdc constraints/rdb.sdc
	$(call liberty_block,$*)

check-liberty: $(VIEWS_LIBS) $(VIEWS_MIN_LIBS) \
	       $(foreach corner,$(VIEWS_CORNERS),$(LIBERTY_HOME)/block_$(corner).txt $(LIBERTY_HOME)/rdb_wrapper_$(corner).v)
	status=0; $(foreach corner,$(VIEWS_CORNERS),$(call liberty_model,$(corner),$(VIEWS_HOME)/rdb_$(corner).lib,$(VIEWS_HOME)/rdb_$(corner)_min.lib,$(LIBERTY_HOME)/model_$(corner).log) || status=1;) \
	exit $$status

# The slow model with the setup arc of trv0_valid moved 50 ps later must fail on that arc, which the
# model as written passes.
check-liberty-bad: $(VIEWS_HOME)/rdb_ss.lib $(VIEWS_HOME)/rdb_ss_min.lib $(LIBERTY_HOME)/block_ss.txt $(LIBERTY_HOME)/rdb_wrapper_ss.v tests/cases/shift_liberty_arc.tcl
	mkdir -p $(LIBERTY_BAD)
	$(call liberty_model,ss,$(VIEWS_HOME)/rdb_ss.lib,$(VIEWS_HOME)/rdb_ss_min.lib,$(LIBERTY_BAD)/model_ss_written.log) > /dev/null || true
	grep '^PASS  trv0_valid  setup ' $(LIBERTY_BAD)/model_ss_written.log
	tclsh tests/cases/shift_liberty_arc.tcl $(VIEWS_HOME)/rdb_ss.lib $(LIBERTY_BAD)/rdb_ss.lib trv0_valid setup_rising 50
	! $(call liberty_model,ss,$(LIBERTY_BAD)/rdb_ss.lib,$(VIEWS_HOME)/rdb_ss_min.lib,$(LIBERTY_BAD)/model_ss.log) > /dev/null
	grep '^FAIL  trv0_valid  setup ' $(LIBERTY_BAD)/model_ss.log

# The shift models against the block's own timing in the shift mode, on the same sample of ports
# as the functional ones less most data bits, with scan_en and test_mode against each clock.
LIBERTY_SHIFT = $(LIBERTY_HOME)/shift

$(LIBERTY_SHIFT)/block_%.txt $(LIBERTY_SHIFT)/rdb_wrapper_%.v: $(VIEWS_DB) $(VIEWS_HOME)/rdb.spef scripts/check_liberty.tcl constraints/rdb_views.sdc constraints/rdb_shift.sdc
	mkdir -p $(LIBERTY_SHIFT)
	LIBERTY_ROLE=block LIBERTY_MODE=shift VIEW_MODE_SDC=constraints/rdb_shift.sdc LIBERTY_CORNER=$(view_corner_$*) \
	    VIEW_DB=$(VIEWS_DB) VIEW_SPEF=$(VIEWS_HOME)/rdb.spef \
	    LIBERTY_FIGURES=$(LIBERTY_SHIFT)/block_$*.txt LIBERTY_WRAPPER=$(LIBERTY_SHIFT)/rdb_wrapper_$*.v \
	    $(OPENROAD) scripts/check_liberty.tcl > $(LIBERTY_SHIFT)/block_$*.log 2>&1 \
	    || { tail -20 $(LIBERTY_SHIFT)/block_$*.log; false; }

liberty_shift_model = LIBERTY_ROLE=model LIBERTY_MODE=shift LIBERTY_CORNER=$(view_corner_$(1)) LIBERTY_MODEL=$(2) \
	    LIBERTY_MIN_MODEL=$(3) LIBERTY_FIGURES=$(LIBERTY_SHIFT)/block_$(1).txt LIBERTY_WRAPPER=$(LIBERTY_SHIFT)/rdb_wrapper_$(1).v \
	    sta -no_init -no_splash -exit scripts/check_liberty.tcl 2>&1 | tee $(4)

check-liberty-shift: $(VIEWS_SHIFT_LIBS) $(VIEWS_SHIFT_MIN_LIBS) \
	       $(foreach corner,$(VIEWS_CORNERS),$(LIBERTY_SHIFT)/block_$(corner).txt $(LIBERTY_SHIFT)/rdb_wrapper_$(corner).v)
	status=0; $(foreach corner,$(VIEWS_CORNERS),$(call liberty_shift_model,$(corner),$(VIEWS_HOME)/rdb_shift_$(corner).lib,$(VIEWS_HOME)/rdb_shift_$(corner)_min.lib,$(LIBERTY_SHIFT)/model_$(corner).log) || status=1;) \
	exit $$status

# The slow shift model with the setup arcs of scan_en moved 50 ps later must fail on them, which the
# model as written passes.
check-liberty-shift-bad: $(VIEWS_HOME)/rdb_shift_ss.lib $(VIEWS_HOME)/rdb_shift_ss_min.lib $(LIBERTY_SHIFT)/block_ss.txt $(LIBERTY_SHIFT)/rdb_wrapper_ss.v tests/cases/shift_liberty_arc.tcl
	mkdir -p $(LIBERTY_SHIFT)/bad
	$(call liberty_shift_model,ss,$(VIEWS_HOME)/rdb_shift_ss.lib,$(VIEWS_HOME)/rdb_shift_ss_min.lib,$(LIBERTY_SHIFT)/bad/model_ss_written.log) > /dev/null || true
	grep '^PASS  scan_en@core_clk  setup ' $(LIBERTY_SHIFT)/bad/model_ss_written.log
	tclsh tests/cases/shift_liberty_arc.tcl $(VIEWS_HOME)/rdb_shift_ss.lib $(LIBERTY_SHIFT)/bad/rdb_shift_ss.lib scan_en setup_rising 50
	! $(call liberty_shift_model,ss,$(LIBERTY_SHIFT)/bad/rdb_shift_ss.lib,$(VIEWS_HOME)/rdb_shift_ss_min.lib,$(LIBERTY_SHIFT)/bad/model_ss.log) > /dev/null
	grep '^FAIL  scan_en@core_clk  setup ' $(LIBERTY_SHIFT)/bad/model_ss.log

# pin map by edge and layer, from the abstract
# The table fails on a signal pin that is on no edge of the L and on a supply pin off M9.
$(VIEWS_HOME)/rdb_pins.rst: $(VIEWS_HOME)/rdb.lef scripts/pin_table.tcl
	tclsh scripts/pin_table.tcl $< $@

pin-table: $(VIEWS_HOME)/rdb_pins.rst
	cp $< doc/integration_pins.rst

# trv0_valid moved off the notch into the block, and the VDD straps moved to M8, must each fail.
pin-table-bad: $(VIEWS_HOME)/rdb.lef scripts/pin_table.tcl
	mkdir -p $(VIEWS_HOME)/bad
	sed '/^  PIN trv0_valid$$/,/^  END trv0_valid$$/s/RECT .*/RECT 200.0 90.0 200.024 90.192 ;/' $< > $(VIEWS_HOME)/bad/pin_off_edge.lef
	! tclsh scripts/pin_table.tcl $(VIEWS_HOME)/bad/pin_off_edge.lef $(VIEWS_HOME)/bad/pins.rst 2> $(VIEWS_HOME)/bad/pin_off_edge.log
	grep '^pin_table: pin trv0_valid at (200.0, 90.0) is on no edge' $(VIEWS_HOME)/bad/pin_off_edge.log
	sed '/^  PIN VDD$$/,/^  END VDD$$/s/LAYER M9/LAYER M8/' $< > $(VIEWS_HOME)/bad/supply_off_m9.lef
	! tclsh scripts/pin_table.tcl $(VIEWS_HOME)/bad/supply_off_m9.lef $(VIEWS_HOME)/bad/pins.rst 2> $(VIEWS_HOME)/bad/supply_off_m9.log
	grep '^pin_table: supply pin VDD has a shape on M8' $(VIEWS_HOME)/bad/supply_off_m9.log

# release
# The views that integration reads as text (the abstract, the timing models, the constraints of both
# modes and the pin map) are copied into views/, which is committed and which sign-off compares with
# a fresh build ([[rebuilt]] in signoff/rdb.toml). views/MANIFEST.sha256 holds the SHA-256 of every
# view, the GDS, the netlist, the SPEF and the cell reports included, which are too large to commit
# and are rebuilt by `make views`. The package is build/release/rdb-$(RELEASE).tar.gz.
RELEASE ?= 1.0
RELEASE_TEXT = rdb.lef $(notdir $(VIEWS_LIBS) $(VIEWS_MIN_LIBS) $(VIEWS_SHIFT_LIBS) $(VIEWS_SHIFT_MIN_LIBS)) \
	$(foreach mode,$(VIEWS_MODES),rdb_$(mode).sdc) rdb_pins.rst
RELEASE_ALL = rdb.gds rdb.v rdb.spef $(RELEASE_TEXT) \
	$(foreach stage,$(VIEWS_CELL_STAGES),cells/$(stage).txt) cells/summary.txt
RELEASE_DOCS = doc/integration.rst doc/integration_pins.rst doc/interface.rst doc/specification.rst
RELEASE_HOME = build/release/rdb-$(RELEASE)

.PHONY: release-views release-package
release-views: views
	mkdir -p views
	cd $(VIEWS_HOME) && cp $(RELEASE_TEXT) $(CURDIR)/views/
	{ echo "# SHA-256 of the rdb $(RELEASE) hand-off views in $(VIEWS_HOME)/,"; \
	  echo "# generated by 'make release-views' (flow/views.mk) from $(VIEWS_DB)"; \
	  cd $(VIEWS_HOME) && sha256sum $(RELEASE_ALL); } > views/MANIFEST.sha256
	cat views/MANIFEST.sha256

# The package is made from the views just built, and fails if any differs from the manifest.
release-package: views
	cd $(VIEWS_HOME) && sha256sum --check --quiet $(CURDIR)/views/MANIFEST.sha256
	rm -rf $(RELEASE_HOME) && mkdir -p $(RELEASE_HOME)/views/cells $(RELEASE_HOME)/doc
	cd $(VIEWS_HOME) && cp --parents $(RELEASE_ALL) $(CURDIR)/$(RELEASE_HOME)/views/
	cp views/MANIFEST.sha256 $(RELEASE_HOME)/views/
	cp $(RELEASE_DOCS) $(RELEASE_HOME)/doc/
	tar -C build/release -czf build/release/rdb-$(RELEASE).tar.gz rdb-$(RELEASE)
	ls -la build/release/rdb-$(RELEASE).tar.gz
