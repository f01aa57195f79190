ifndef PNR
include tools/tools.mk
endif

# SETTINGS
# Detailed routing runs on 8 threads, every other stage on 4.
ROUTE_THREADS := 4
DROUTE_THREADS := 8
ROUTE_SETTINGS := flow/settings.tcl
VIEWS_DIR := $(PNR_DIR)/views
KLAYOUT ?= klayout

ROUTE_ENV = $(PNR_ENV) \
  CTS_ARGS="$(PNR_CTS_ARGS)" \
  LIB_FILES_FAST="$(KIT_LIB_FAST) $(KIT_MACRO_LIB_FAST)" \
  LIB_FILES_TYPICAL="$(KIT_LIB_TYPICAL) $(KIT_MACRO_LIB_TYPICAL)" \
  FILL_CELLS="$(KIT_FILL_CELLS)" \
  ANTENNA_CELL=$(KIT_ANTENNA_CELL) \
  VIEWS_DIR=$(VIEWS_DIR)

ROUTE_RUN = env $(ROUTE_ENV) NUM_CORES=$(ROUTE_THREADS) $(PNR) -exit -no_splash -threads $(ROUTE_THREADS)
DROUTE_RUN = env $(ROUTE_ENV) NUM_CORES=$(DROUTE_THREADS) $(PNR) -exit -no_splash -threads $(DROUTE_THREADS)

FINAL_DEF := $(PNR_DIR)/final.def
FINAL_GDS := $(PNR_DIR)/final.gds
FINAL_NETLIST := $(PNR_DIR)/final.v
LAYOUT_PICTURE := $(PNR_DIR)/bicske_sync_layout.png
VIEW_CORNERS := slow typical fast
VIEW_LIBS := $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/bicske_sync_$(corner).lib)

.PHONY: pnr-cts pnr-grt pnr-route pnr-eco pnr-xtalk pnr-final pnr-gds pnr-views handoff

pnr-cts: $(PNR_DIR)/6_cts.odb
pnr-grt: $(PNR_DIR)/7_grt.odb
pnr-route: $(PNR_DIR)/8_route.odb
pnr-eco: $(PNR_DIR)/8_eco.odb
pnr-xtalk: $(PNR_DIR)/8_xtalk2.odb
pnr-final: $(FINAL_DEF)
pnr-gds: $(FINAL_GDS)
pnr-views: $(VIEW_LIBS) $(VIEW_LIBS:.lib=.spef) $(addprefix $(VIEWS_DIR)/bicske_sync,.lef .v _func.sdc _shift.sdc) \
  $(VIEWS_DIR)/scan_chains.txt
handoff: $(FINAL_GDS) pnr-views

# STAGE STAMPS
STAGE_INPUTS_6_cts = flow/cts.tcl $(PNR_SDC_FILES) $(ROUTE_SETTINGS)
STAGE_INPUTS_7_grt = flow/route.tcl $(ROUTE_SETTINGS)
STAGE_INPUTS_8_route = flow/route.tcl $(ROUTE_SETTINGS)
STAGE_INPUTS_8_eco = flow/eco.tcl $(ROUTE_SETTINGS) $(ECO_INPUTS)
STAGE_INPUTS_8_coupled = scripts/si_extract.tcl $(KIT_TECH_LEF) $(XTALK_RULES)
STAGE_INPUTS_8_xtalk = flow/crosstalk.tcl $(ROUTE_SETTINGS)
STAGE_INPUTS_8_xtalk2 = flow/crosstalk.tcl $(ROUTE_SETTINGS)
STAGE_INPUTS_9_final = flow/finish.tcl $(ROUTE_SETTINGS)
STAGE_INPUTS_gds = flow/gds.py
STAGE_INPUTS_congestion = flow/congestion.tcl
STAGE_INPUTS_views = flow/views.tcl $(VIEW_CONSTRAINTS) $(ROUTE_SETTINGS)
STAGE_INPUTS_port_slacks = flow/port_paths.tcl $(PNR_SDC_FILES) $(ROUTE_SETTINGS)

# CLOCK TREE
$(PNR_DIR)/6_cts.odb $(PNR_DIR)/6_cts.def &: $(PNR_DIR)/5_place.odb $(PNR_STAMPS)/6_cts.sha
	$(ROUTE_RUN) -log $(PNR_DIR)/logs/6_cts.log flow/cts.tcl

# ROUTING
$(PNR_DIR)/7_grt.odb $(PNR_DIR)/7_grt.def &: $(PNR_DIR)/6_cts.odb $(PNR_STAMPS)/7_grt.sha
	ROUTE_STAGE=global $(ROUTE_RUN) -log $(PNR_DIR)/logs/7_grt.log flow/route.tcl

$(PNR_DIR)/8_route.odb $(PNR_DIR)/8_route.def &: $(PNR_DIR)/7_grt.odb $(PNR_STAMPS)/8_route.sha
	ROUTE_STAGE=detail $(DROUTE_RUN) -log $(PNR_DIR)/logs/8_route.log flow/route.tcl

# ECO ON THE ROUTED DATABASE
# ECO_PARASITICS may name a folder of sign-off SPEF files to judge by,
# ECO_NETS_FILE the violations.txt of a sign-off routing check of this same
# layout, whose nets are routed again, and ECO_ALWAYS=1 runs the repair even
# when nothing fails. Without them the layout changes only where timing or
# the electrical limits fail.
ECO_INPUTS := $(wildcard $(ECO_NETS_FILE))
$(PNR_DIR)/8_eco.odb $(PNR_DIR)/8_eco.def &: $(PNR_DIR)/8_route.odb $(PNR_STAMPS)/8_eco.sha
	ECO_PARASITICS=$(ECO_PARASITICS) ECO_NETS_FILE=$(ECO_NETS_FILE) ECO_ALWAYS=$(ECO_ALWAYS) \
	  $(DROUTE_RUN) -log $(PNR_DIR)/logs/8_eco.log flow/eco.tcl

# CROSSTALK REPAIR
# The routed layout is extracted with every coupling kept, the same
# extraction that the crosstalk check reads, and repaired at the Miller
# factors.
XTALK_RULES = $(PNR_PLATFORM)/rcx_patterns.rules
# The stage's own extraction after repair is 8_xtalk.spef, so the coupled
# extraction that it reads has a name of its own.
$(PNR_DIR)/8_eco_coupled.spef: $(PNR_DIR)/8_eco.odb $(PNR_STAMPS)/8_coupled.sha
	SI_DATABASE=$(PNR_DIR)/8_eco.odb SI_TECH_LEF=$(KIT_TECH_LEF) SI_RULES=$(XTALK_RULES) \
	  SI_EXTRACT_SPEF=$@.tmp SI_EXTRACT_OPTIONS= \
	  $(PNR) -exit -no_splash -threads $(ROUTE_THREADS) -log $(PNR_DIR)/logs/8_coupled.log scripts/si_extract.tcl
	grep -q '^SI EXTRACT DONE' $(PNR_DIR)/logs/8_coupled.log
	mv $@.tmp $@

$(PNR_DIR)/8_xtalk.odb $(PNR_DIR)/8_xtalk.def &: $(PNR_DIR)/8_eco.odb $(PNR_DIR)/8_eco_coupled.spef $(PNR_STAMPS)/8_xtalk.sha
	XTALK_FROM=8_eco XTALK_TO=8_xtalk XTALK_SPEF=$(PNR_DIR)/8_eco_coupled.spef \
	  $(DROUTE_RUN) -log $(PNR_DIR)/logs/8_xtalk.log flow/crosstalk.tcl

# The nets that the first round routes again couple anew, and on release 2.4
# they left hold misses at the factors on SRAM inputs (run r54). A second round
# on their extraction repairs what still misses.
$(PNR_DIR)/8_xtalk_coupled.spef: $(PNR_DIR)/8_xtalk.odb $(PNR_STAMPS)/8_coupled.sha
	SI_DATABASE=$(PNR_DIR)/8_xtalk.odb SI_TECH_LEF=$(KIT_TECH_LEF) SI_RULES=$(XTALK_RULES) \
	  SI_EXTRACT_SPEF=$@.tmp SI_EXTRACT_OPTIONS= \
	  $(PNR) -exit -no_splash -threads $(ROUTE_THREADS) -log $(PNR_DIR)/logs/8_xtalk_coupled.log scripts/si_extract.tcl
	grep -q '^SI EXTRACT DONE' $(PNR_DIR)/logs/8_xtalk_coupled.log
	mv $@.tmp $@

$(PNR_DIR)/8_xtalk2.odb $(PNR_DIR)/8_xtalk2.def &: $(PNR_DIR)/8_xtalk.odb $(PNR_DIR)/8_xtalk_coupled.spef \
  $(PNR_STAMPS)/8_xtalk2.sha
	XTALK_FROM=8_xtalk XTALK_TO=8_xtalk2 XTALK_SPEF=$(PNR_DIR)/8_xtalk_coupled.spef \
	  $(DROUTE_RUN) -log $(PNR_DIR)/logs/8_xtalk2.log flow/crosstalk.tcl

# FILL AND FINAL FILES
$(PNR_DIR)/9_final.odb $(FINAL_DEF) $(FINAL_NETLIST) &: $(PNR_DIR)/8_xtalk2.odb $(PNR_STAMPS)/9_final.sha
	$(ROUTE_RUN) -log $(PNR_DIR)/logs/9_final.log flow/finish.tcl

# GDS AND PICTURE
# The kit's own layouts of the cells and macros replace their LEF views.
$(FINAL_GDS) $(LAYOUT_PICTURE) &: $(FINAL_DEF) $(PNR_STAMPS)/gds.sha
	$(KLAYOUT) -zz -r flow/gds.py \
	  -rd def_file=$(FINAL_DEF) -rd out=$(FINAL_GDS) -rd top=bicske_sync \
	  -rd lyt=$(PNR_PLATFORM)/sg13g2.lyt \
	  -rd lefs="$(PNR_TECH_LEF) $(PNR_CELL_LEF) $(KIT_MACRO_LEF)" \
	  -rd gds="$(KIT_CELL_GDS) $(KIT_MACRO_GDS)" \
	  -rd picture=$(LAYOUT_PICTURE) > $(PNR_DIR)/logs/gds.log 2>&1 || { tail $(PNR_DIR)/logs/gds.log; exit 1; }
	cat $(PNR_DIR)/logs/gds.log

# CONGESTION PICTURE
.PHONY: pnr-congestion
pnr-congestion: $(PNR_DIR)/congestion.png

$(PNR_DIR)/congestion.png: $(PNR_DIR)/7_grt.def $(PNR_STAMPS)/congestion.sha
	env $(PNR_ENV) QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_splash -threads $(PNR_THREADS) \
	  -log $(PNR_DIR)/logs/congestion.log flow/congestion.tcl
	test -s $@

# HAND-OFF VIEWS
# One session a corner writes its Liberty model and SPEF. The slow one also
# writes the abstract, the netlist and the constraints of both modes. The
# views follow the sign-off modes (func.sdc and shift.sdc), whatever
# constraints the layout was built with.
VIEW_SDC_DIR := constraints
VIEW_CONSTRAINTS := $(wildcard $(VIEW_SDC_DIR)/*.sdc)

$(VIEWS_DIR)/bicske_sync_%.lib $(VIEWS_DIR)/bicske_sync_%.spef: $(PNR_DIR)/9_final.odb $(PNR_STAMPS)/views.sha
	mkdir -p $(VIEWS_DIR)
	VIEW_CORNER=$* VIEW_SDC_DIR=$(VIEW_SDC_DIR) $(ROUTE_RUN) -log $(PNR_DIR)/logs/views_$*.log flow/views.tcl

$(addprefix $(VIEWS_DIR)/bicske_sync,.lef .v _func.sdc _shift.sdc): $(VIEWS_DIR)/bicske_sync_slow.lib
	test -s $@

$(VIEWS_DIR)/scan_chains.txt: $(PNR_DIR)/scan_chains.txt
	mkdir -p $(VIEWS_DIR)
	cp $< $@

# PORT SLACKS OF THE ROUTED BLOCK
# Each mode at the slow corner for setup and at the fast corner for hold, one corner a session, on the views' SPEF.
PORT_SLACK_DIR = $(PNR_DIR)/reports/ports
PORT_SLACK_LIBS_slow = $(KIT_LIB_SLOW) $(KIT_MACRO_LIB_SLOW)
PORT_SLACK_LIBS_fast = $(KIT_LIB_FAST) $(KIT_MACRO_LIB_FAST)
PORT_SLACK_REPORTS = $(foreach mode,func shift,$(foreach corner,slow fast,$(PORT_SLACK_DIR)/$(mode)_$(corner).rpt))

.PHONY: pnr-port-slacks
pnr-port-slacks: $(PORT_SLACK_REPORTS)
	@for report in $^; do echo "== $$report"; cat $$report; done

$(PORT_SLACK_DIR)/%.rpt: $(PNR_DIR)/9_final.odb $(VIEW_LIBS) $(PNR_STAMPS)/port_slacks.sha
	mkdir -p $(PORT_SLACK_DIR)
	$(eval mode := $(word 1,$(subst _, ,$*)))
	$(eval corner := $(word 2,$(subst _, ,$*)))
	env $(ROUTE_ENV) NUM_CORES=$(ROUTE_THREADS) LIB_FILES="$(PORT_SLACK_LIBS_$(corner))" SDC_FILE=constraints/$(mode).sdc \
	  PORT_STAGE=9_final PORT_SPEF=$(VIEWS_DIR)/bicske_sync_$(corner).spef PORT_REPORT=$@ \
	  $(PNR) -exit -no_splash -threads $(ROUTE_THREADS) -log $(PORT_SLACK_DIR)/$*.log flow/port_paths.tcl
