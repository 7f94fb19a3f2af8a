VIEWS_HOME ?= build/views
VIEWS_DB ?= build/rdb/6_final.odb
VIEWS_GDS ?= build/rdb/6_final.gds
VIEWS_LOGS = $(VIEWS_HOME)/logs

.PHONY: views
views: $(addprefix $(VIEWS_HOME)/,rdb.gds rdb.lef rdb.v rdb.sdc rdb.spef rdb_ss.lib rdb_ff.lib)

$(VIEWS_HOME)/rdb.gds: $(VIEWS_GDS)
	mkdir -p $(@D)
	cp $< $@

# abstract, netlist and constraints
$(VIEWS_HOME)/rdb.lef $(VIEWS_HOME)/rdb.v $(VIEWS_HOME)/rdb.sdc &: $(VIEWS_DB) flow/common.tcl flow/views.tcl constraints/rdb.sdc
	mkdir -p $(VIEWS_LOGS)
	VIEW_DB=$(VIEWS_DB) VIEW_DIR=$(VIEWS_HOME) $(OPENROAD) flow/views.tcl 2>&1 | tee $(VIEWS_LOGS)/views.log

# parasitics of the routed database
$(VIEWS_HOME)/rdb.spef: $(VIEWS_DB) flow/common.tcl flow/views_spef.tcl
	mkdir -p $(VIEWS_LOGS)
	VIEW_DB=$(VIEWS_DB) VIEW_SPEF=$@ $(OPENROAD) flow/views_spef.tcl 2>&1 | tee $(VIEWS_LOGS)/spef.log

# timing models, one corner a session
view_corner_ss = SS
view_corner_ff = FF

$(VIEWS_HOME)/rdb_%.lib: $(VIEWS_DB) $(VIEWS_HOME)/rdb.spef flow/views_timing.tcl constraints/rdb_views.sdc constraints/rdb.sdc
	mkdir -p $(VIEWS_LOGS)
	VIEW_CORNER=$(view_corner_$*) VIEW_DB=$(VIEWS_DB) VIEW_SPEF=$(VIEWS_HOME)/rdb.spef VIEW_LIB=$@ \
	    $(OPENROAD) flow/views_timing.tcl 2>&1 | tee $(VIEWS_LOGS)/timing_$*.log
