# ECO 1 LAYOUT
# The routed and filled release 1.1 database is edited in a folder of its
# own. The release folder is only read, and its own rules are never run from
# here, so a build of the ECO can't rebuild release 1.1.
ECO1_START_DIR := $(PNR_DIR)
ECO1_PNR_DIR := $(ECO1_DIR)/pnr
ECO1_VIEWS_DIR := $(ECO1_PNR_DIR)/views
ECO1_DEF := $(ECO1_PNR_DIR)/final.def
ECO1_NETLIST := $(ECO1_PNR_DIR)/final.v
ECO1_GDS := $(ECO1_PNR_DIR)/final.gds
ECO1_PICTURE := $(ECO1_PNR_DIR)/bicske_sync_layout.png
ECO1_VIEW_LIBS := $(foreach corner,$(VIEW_CORNERS),$(ECO1_VIEWS_DIR)/bicske_sync_$(corner).lib)
ECO1_VIEW_FILES := $(ECO1_VIEW_LIBS) $(ECO1_VIEW_LIBS:.lib=.spef) \
  $(addprefix $(ECO1_VIEWS_DIR)/bicske_sync,.lef .v _func.sdc _shift.sdc) $(ECO1_VIEWS_DIR)/scan_chains.txt

# The shift-mode timing models have rules of their own, which name their
# files in ECO1_SHIFT_VIEWS, so that eco1-views builds them too.
ECO1_SHIFT_VIEWS ?=

ECO1_ENV = $(ROUTE_ENV) RESULTS_DIR=$(ECO1_PNR_DIR) REPORTS_DIR=$(ECO1_PNR_DIR)/reports VIEWS_DIR=$(ECO1_VIEWS_DIR)
ECO1_RUN = env $(ECO1_ENV) NUM_CORES=$(ROUTE_THREADS) $(PNR) -exit -no_splash -threads $(ROUTE_THREADS)

.PHONY: eco1-layout eco1-views eco1-paths
eco1-layout: $(ECO1_DEF) $(ECO1_NETLIST) $(ECO1_GDS) $(ECO1_PICTURE) $(ECO1_PNR_DIR)/scan_chains.txt
eco1-views: $(ECO1_VIEW_FILES) $(ECO1_SHIFT_VIEWS)

# EDITS, REPAIR AND ROUTING
# One session edits, repairs and routes. It runs on the layout stages' 4
# threads and takes the detailed router's 8 for detailed routing alone.
$(ECO1_PNR_DIR)/edit.sha: FORCE
	@test -f $(ECO1_START_DIR)/9_final.odb || { echo "eco1: no release 1.1 database in $(ECO1_START_DIR) (make pnr-final)"; exit 1; }
	@mkdir -p $(ECO1_PNR_DIR)/logs $(ECO1_PNR_DIR)/reports
	$(call content_stamp,$(addprefix $(ECO1_START_DIR)/,9_final.odb 9_final.spef scan_chains.txt) flow/eco1_edit.tcl \
	  $(ROUTE_SETTINGS) $(PNR_SDC_FILES) $(PNR_KIT),$(PNR) $(ROUTE_THREADS) $(DROUTE_THREADS))

$(ECO1_PNR_DIR)/8_eco.odb $(ECO1_PNR_DIR)/8_eco.def &: $(ECO1_PNR_DIR)/edit.sha
	ECO1_START_DB=$(ECO1_START_DIR)/9_final.odb ECO1_START_SPEF=$(ECO1_START_DIR)/9_final.spef \
	  ECO1_ROUTE_THREADS=$(DROUTE_THREADS) $(ECO1_RUN) -log $(ECO1_PNR_DIR)/logs/8_eco.log flow/eco1_edit.tcl
	cat $(ECO1_PNR_DIR)/reports/eco1_summary.rpt

# FILL AND FINAL FILES
# The release 1.1 finishing stage, run on the ECO's folder, writes the same
# files in the same form.
$(ECO1_PNR_DIR)/finish.sha: $(ECO1_PNR_DIR)/8_eco.odb FORCE
	$(call content_stamp,$< flow/finish.tcl $(ROUTE_SETTINGS) $(PNR_SDC_FILES),$(PNR) $(ROUTE_THREADS))

$(ECO1_PNR_DIR)/9_final.odb $(ECO1_PNR_DIR)/9_final.spef $(ECO1_DEF) $(ECO1_NETLIST) &: $(ECO1_PNR_DIR)/finish.sha
	$(ECO1_RUN) -log $(ECO1_PNR_DIR)/logs/9_final.log flow/finish.tcl

# GDS AND PICTURE
$(ECO1_GDS) $(ECO1_PICTURE) &: $(ECO1_DEF) flow/gds.py
	$(KLAYOUT) -zz -r flow/gds.py \
	  -rd def_file=$(ECO1_DEF) -rd out=$(ECO1_GDS) -rd top=bicske_sync \
	  -rd lyt=$(PNR_PLATFORM)/sg13g2.lyt \
	  -rd lefs="$(PNR_TECH_LEF) $(PNR_CELL_LEF) $(KIT_MACRO_LEF)" \
	  -rd gds="$(KIT_CELL_GDS) $(KIT_MACRO_GDS)" \
	  -rd picture=$(ECO1_PICTURE) > $(ECO1_PNR_DIR)/logs/gds.log 2>&1 || { tail $(ECO1_PNR_DIR)/logs/gds.log; exit 1; }
	cat $(ECO1_PNR_DIR)/logs/gds.log

# SCAN CHAINS
# The ECO touches no scan flop, so the chains are those of release 1.1,
# taken with the database that the edit stamped.
$(ECO1_PNR_DIR)/scan_chains.txt: $(ECO1_PNR_DIR)/edit.sha
	cp $(ECO1_START_DIR)/scan_chains.txt $@

$(ECO1_VIEWS_DIR)/scan_chains.txt: $(ECO1_PNR_DIR)/scan_chains.txt
	mkdir -p $(@D)
	cp $< $@

# HAND-OFF VIEWS
# The release 1.1 view script, one session a corner, on the ECO's database.
$(ECO1_PNR_DIR)/views.sha: $(ECO1_PNR_DIR)/9_final.odb FORCE
	$(call content_stamp,$< flow/views.tcl $(VIEW_CONSTRAINTS) $(ROUTE_SETTINGS),$(PNR) $(ROUTE_THREADS))

$(ECO1_VIEWS_DIR)/bicske_sync_%.lib $(ECO1_VIEWS_DIR)/bicske_sync_%.spef: $(ECO1_PNR_DIR)/views.sha
	mkdir -p $(ECO1_VIEWS_DIR)
	VIEW_CORNER=$* VIEW_SDC_DIR=$(VIEW_SDC_DIR) $(ECO1_RUN) -log $(ECO1_PNR_DIR)/logs/views_$*.log flow/views.tcl

$(addprefix $(ECO1_VIEWS_DIR)/bicske_sync,.lef .v _func.sdc _shift.sdc): $(ECO1_VIEWS_DIR)/bicske_sync_slow.lib
	test -s $@

# ENABLE PATHS
# Setup and hold slack of every macro enable pin in the functional mode, at
# the slow and fast corners, beside release 1.1's. ECO1_PARASITICS may name
# the parasitics folder of a sign-off run of the ECO layout.
ECO1_PATHS_REPORTS := $(foreach corner,slow fast,$(ECO1_PNR_DIR)/reports/eco1_paths_$(corner).rpt)
eco1-paths: $(ECO1_PATHS_REPORTS)
	cat $^

$(ECO1_PNR_DIR)/reports/paths.sha: FORCE
	$(call content_stamp,flow/eco1_paths.tcl $(wildcard $(ECO1_PARASITICS)/*.spef),parasitics $(ECO1_PARASITICS))

$(ECO1_PNR_DIR)/reports/eco1_paths_%.rpt: $(ECO1_VIEWS_DIR)/bicske_sync_%.spef $(ECO1_PNR_DIR)/reports/release11_paths_%.rpt \
  $(ECO1_PNR_DIR)/reports/paths.sha
	PATHS_CORNER=$* PATHS_SDC=constraints/func.sdc PATHS_REPORT=$@ PATHS_PARASITICS=$(ECO1_PARASITICS) \
	  PATHS_BESIDE=$(ECO1_PNR_DIR)/reports/release11_paths_$*.rpt \
	  $(ECO1_RUN) -log $(ECO1_PNR_DIR)/logs/eco1_paths_$*.log flow/eco1_paths.tcl

# Release 1.1 is read where it lies, by content, so that no rule of its own
# can run from here.
$(ECO1_PNR_DIR)/release11.sha: FORCE
	$(call content_stamp,$(ECO1_START_DIR)/9_final.odb $(foreach corner,slow fast,$(ECO1_START_DIR)/views/bicske_sync_$(corner).spef),release 1.1)

$(ECO1_PNR_DIR)/reports/release11_paths_%.rpt: $(ECO1_PNR_DIR)/release11.sha flow/eco1_paths.tcl
	mkdir -p $(@D) $(ECO1_PNR_DIR)/logs
	env $(ECO1_ENV) RESULTS_DIR=$(ECO1_START_DIR) VIEWS_DIR=$(ECO1_START_DIR)/views PATHS_CORNER=$* \
	  PATHS_SDC=constraints/func.sdc PATHS_REPORT=$@ NUM_CORES=$(ROUTE_THREADS) \
	  $(PNR) -exit -no_splash -threads $(ROUTE_THREADS) -log $(ECO1_PNR_DIR)/logs/release11_paths_$*.log flow/eco1_paths.tcl

# BROKEN EDITS
# The edit session on a folder of its own, with one release 1.1 cell moved
# after legalization, or with a hold margin at the enable pins that none of
# them has. Each must stop the stage.
.PHONY: eco1-edit-broken-moved eco1-edit-broken-hold
eco1-edit-broken-moved eco1-edit-broken-hold: eco1-edit-broken-%:
	@test -f $(ECO1_START_DIR)/9_final.odb || { echo "eco1: no release 1.1 database in $(ECO1_START_DIR) (make pnr-final)"; exit 1; }
	rm -rf $(ECO1_DIR)/try_broken_$*
	mkdir -p $(ECO1_DIR)/try_broken_$*/logs $(ECO1_DIR)/try_broken_$*/reports
	env $(ECO1_ENV) RESULTS_DIR=$(ECO1_DIR)/try_broken_$* REPORTS_DIR=$(ECO1_DIR)/try_broken_$*/reports \
	  ECO1_BROKEN=$* ECO1_START_DB=$(ECO1_START_DIR)/9_final.odb ECO1_START_SPEF=$(ECO1_START_DIR)/9_final.spef \
	  ECO1_ROUTE_THREADS=$(DROUTE_THREADS) NUM_CORES=$(ROUTE_THREADS) \
	  $(PNR) -exit -no_splash -threads $(ROUTE_THREADS) -log $(ECO1_DIR)/try_broken_$*/logs/8_eco.log flow/eco1_edit.tcl

# Broken: a copy of the functional constraints that sets a false path to
# every A_MEN pin leaves them untimed, and the report must stop.
.PHONY: eco1-paths-broken
eco1-paths-broken: $(ECO1_VIEWS_DIR)/bicske_sync_fast.spef
	rm -rf $(ECO1_DIR)/try_broken_paths
	mkdir -p $(ECO1_DIR)/try_broken_paths/constraints
	cp constraints/*.sdc $(ECO1_DIR)/try_broken_paths/constraints/
	echo 'set_false_path -to [get_pins -hierarchical */A_MEN]' >> $(ECO1_DIR)/try_broken_paths/constraints/func.sdc
	PATHS_CORNER=fast PATHS_SDC=$(ECO1_DIR)/try_broken_paths/constraints/func.sdc \
	  PATHS_REPORT=$(ECO1_DIR)/try_broken_paths/eco1_paths_fast.rpt \
	  $(ECO1_RUN) -log $(ECO1_DIR)/try_broken_paths/eco1_paths_fast.log flow/eco1_paths.tcl
