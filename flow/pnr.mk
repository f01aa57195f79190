ifndef PNR
include tools/tools.mk
endif

# SETTINGS

PNR_DIR ?= build/pnr
PNR_NETLIST ?= build/synth/bicske_sync.v
PNR_SDC ?= constraints/flow.sdc
PNR_SDC_FILES ?= $(PNR_SDC) $(wildcard constraints/*.sdc)
PNR_LIMITS ?= signoff/bicske_sync.limits.toml
PNR_KIT ?= build/synth/kit/kit.mk
PNR_PLATFORM ?= $(FLOW_HOME)/platforms/ihp-sg13g2

# The layout is built on the technology and cell LEFs that sign-off reads
# the DEF with. The kit's own technology LEF names its TopVia1 rule
# differently, and a DEF written with it cannot be read there.
PNR_TECH_LEF ?= $(PNR_PLATFORM)/lef/sg13g2_tech.lef
PNR_CELL_LEF ?= $(PNR_PLATFORM)/lef/sg13g2_stdcell.lef

PNR_THREADS := 4
PLACED_DEF := $(PNR_DIR)/5_place.def
OPENROAD ?= openroad
PYTHON ?= python3

-include $(PNR_KIT)

PNR_ENV = NUM_CORES=$(PNR_THREADS) \
  RESULTS_DIR=$(PNR_DIR) \
  REPORTS_DIR=$(PNR_DIR)/reports \
  SYNTH_NETLIST_FILES=$(PNR_NETLIST) \
  SDC_FILE=$(PNR_SDC) \
  TECH_LEF=$(PNR_TECH_LEF) \
  SC_LEF=$(PNR_CELL_LEF) \
  ADDITIONAL_LEFS="$(KIT_MACRO_LEF)" \
  LIB_FILES="$(KIT_LIB_SLOW) $(KIT_MACRO_LIB_SLOW)" \
  DONT_USE_CELLS="$(KIT_DONT_USE)" \
  PLATFORM_DIR=$(PNR_PLATFORM)

PNR_RUN = env $(PNR_ENV) $(PNR) -exit -no_splash -threads $(PNR_THREADS)
PNR_SETTINGS = flow/settings.tcl
PIN_PLAN := flow/pin_plan.tsv

.PHONY: pnr-floorplan pnr-global pnr-place pnr-picture pnr-check pnr-ports

pnr-floorplan: $(PNR_DIR)/3_pdn.odb
pnr-global: $(PNR_DIR)/4_global.odb
pnr-place: $(PNR_DIR)/5_place.odb
pnr-picture: $(PNR_DIR)/bicske_sync.png
pnr-check: $(PNR_DIR)/reports/check_floorplan.txt
pnr-ports: $(PNR_DIR)/reports/5_place_ports.rpt

# STAGE STAMPS
# Each stage's own scripts, settings and constraints are stamped by their content, so that a stage reruns when one
# of them changes and not when a checkout or a rewrite only touches a date.
PNR_STAMPS = $(PNR_DIR)/stamps
STAGE_INPUTS_1_floorplan = flow/floorplan.tcl flow/pins.tcl $(PIN_PLAN) $(PNR_SDC_FILES) $(PNR_SETTINGS)
STAGE_INPUTS_2_scan = flow/scan_swap.tcl $(PNR_SETTINGS)
STAGE_INPUTS_3_pdn = flow/pdn.tcl $(PNR_SETTINGS)
STAGE_INPUTS_4_global = flow/place.tcl flow/scan_stitch.tcl $(PNR_SDC_FILES) $(PNR_SETTINGS)
STAGE_INPUTS_5_place = flow/place.tcl $(PNR_SDC_FILES) $(PNR_SETTINGS)
STAGE_INPUTS_5_place_ports = flow/port_paths.tcl $(PNR_SDC_FILES) $(PNR_SETTINGS)
STAGE_INPUTS_picture = flow/picture.tcl
STAGE_INPUTS_check_floorplan = scripts/check_floorplan.py $(PIN_PLAN) $(PNR_SETTINGS) $(PNR_LIMITS)

$(PNR_STAMPS)/%.sha: FORCE
	$(call content_stamp,$(STAGE_INPUTS_$*),$*)

# FLOORPLAN, SCAN FLOPS, POWER GRID
# Each stage starts from the database of the stage before, so a change
# reruns the flow from the first stage that it touches.
$(PNR_DIR)/1_floorplan.odb: $(PNR_NETLIST) $(PNR_KIT) $(PNR_STAMPS)/1_floorplan.sha
	mkdir -p $(PNR_DIR)/logs $(PNR_DIR)/reports
	$(PNR_RUN) -log $(PNR_DIR)/logs/1_floorplan.log flow/floorplan.tcl

$(PNR_DIR)/2_scan.odb: $(PNR_DIR)/1_floorplan.odb $(PNR_STAMPS)/2_scan.sha
	$(PNR_RUN) -log $(PNR_DIR)/logs/2_scan.log flow/scan_swap.tcl

$(PNR_DIR)/3_pdn.odb: $(PNR_DIR)/2_scan.odb $(PNR_STAMPS)/3_pdn.sha
	$(PNR_RUN) -log $(PNR_DIR)/logs/3_pdn.log flow/pdn.tcl

# PLACEMENT
$(PNR_DIR)/4_global.odb $(PNR_DIR)/scan_chains.txt &: $(PNR_DIR)/3_pdn.odb $(PNR_STAMPS)/4_global.sha
	PLACE_STAGE=global $(PNR_RUN) -log $(PNR_DIR)/logs/4_global.log flow/place.tcl

$(PNR_DIR)/5_place.odb $(PNR_DIR)/5_place.def &: $(PNR_DIR)/4_global.odb $(PNR_STAMPS)/5_place.sha
	PLACE_STAGE=detail $(PNR_RUN) -log $(PNR_DIR)/logs/5_place.log flow/place.tcl

# PORT PATHS AT PLACEMENT
$(PNR_DIR)/reports/5_place_ports.rpt: $(PNR_DIR)/5_place.odb $(PNR_STAMPS)/5_place_ports.sha
	$(PNR_RUN) -log $(PNR_DIR)/logs/5_place_ports.log flow/port_paths.tcl
	cat $@

# PICTURE AND CHECK
$(PNR_DIR)/bicske_sync.png: $(PNR_DIR)/5_place.def $(PNR_STAMPS)/picture.sha
	env $(PNR_ENV) QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_splash -threads $(PNR_THREADS) \
	  -log $(PNR_DIR)/logs/picture.log flow/picture.tcl
	test -s $@

CHECK_FLOORPLAN = $(PYTHON) scripts/check_floorplan.py --settings $(PNR_SETTINGS) \
  --lef $(PNR_CELL_LEF) $(KIT_MACRO_LEF) --limits $(PNR_LIMITS) \
  --chains $(PNR_DIR)/scan_chains.txt --require-scan --pin-plan $(PIN_PLAN)

$(PNR_DIR)/reports/check_floorplan.txt: $(PNR_DIR)/5_place.def $(PNR_DIR)/scan_chains.txt $(PNR_STAMPS)/check_floorplan.sha
	$(CHECK_FLOORPLAN) --def $(PNR_DIR)/5_place.def > $@.tmp || { cat $@.tmp; rm -f $@.tmp; exit 1; }
	mv $@.tmp $@
	cat $@

# Broken: a copy of the placed DEF with clk moved one Metal4 track (0.48 um) east must fail the pin plan.
.PHONY: pnr-check-broken
pnr-check-broken: $(PNR_DIR)/5_place.def $(PNR_DIR)/scan_chains.txt
	mkdir -p $(PNR_DIR)/broken
	sed '/^    - clk + NET clk /,/;$$/s/+ FIXED ( 844800 360 )/+ FIXED ( 845280 360 )/' $(PNR_DIR)/5_place.def \
	  > $(PNR_DIR)/broken/5_place_pin_moved.def
	! cmp -s $(PNR_DIR)/5_place.def $(PNR_DIR)/broken/5_place_pin_moved.def || { echo "broken copy: clk not moved"; exit 1; }
	if $(CHECK_FLOORPLAN) --def $(PNR_DIR)/broken/5_place_pin_moved.def > $(PNR_DIR)/broken/check_floorplan.txt; then \
	  echo "BROKEN CHECK PASSED: the floorplan check missed a pin moved by one track"; exit 1; fi
	grep '^FAIL pin plan' -A2 $(PNR_DIR)/broken/check_floorplan.txt
	@echo "pnr-check-broken: the floorplan check fails on a pin moved by one track, as it must"
