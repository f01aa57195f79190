ifndef SIM
include tools/tools.mk
endif

CHECKS_THREADS := 4
CHECKS_KIT := build/synth/kit/kit.mk
CHECKS_SKY130_KIT := build/synth_sky130/kit/kit.mk
PYTHON ?= python3

ifndef KIT_NAME
-include $(CHECKS_KIT)
endif

# INPUTS
# Every check reads the layout in CHECKS_PNR_DIR and writes into CHECKS_DIR. The synthesis folders and the RTL
# follow the layout: build/synth, build/synth_sky130 and rtl/ go with build/pnr, and build/eco1/synth,
# build/eco1/synth_sky130 and the patched copy in build/eco1/rtl go with build/eco1/pnr. The kit set-up is
# release 1.1's in both cases.
CHECKS_PNR_DIR ?= build/pnr
CHECKS_DIR ?= build/checks
CHECKS_BUILD_DIR = $(patsubst %/,%,$(dir $(CHECKS_PNR_DIR)))
CHECKS_SYNTH_DIR ?= $(CHECKS_BUILD_DIR)/synth
CHECKS_SKY130_DIR ?= $(CHECKS_BUILD_DIR)/synth_sky130
CHECKS_RTL_DIR ?= $(if $(filter build/pnr,$(CHECKS_PNR_DIR)),rtl,$(CHECKS_BUILD_DIR)/rtl)
CHECKS_RTL ?= $(patsubst rtl/%,$(CHECKS_RTL_DIR)/%,$(sort $(wildcard rtl/*.sv)) $(sort $(wildcard rtl/ihp/*.sv)))
CHECKS_NETLIST ?= $(CHECKS_PNR_DIR)/final.v
CHECKS_CHAINS ?= $(CHECKS_PNR_DIR)/scan_chains.txt
CHECKS_PLATFORM ?= $(FLOW_HOME)/platforms/ihp-sg13g2
CHECKS_LEF = $(CHECKS_PLATFORM)/lef/sg13g2_tech.lef $(CHECKS_PLATFORM)/lef/sg13g2_stdcell.lef $(KIT_MACRO_LEF)
CHECKS_SRAM_MODELS = $(dir $(firstword $(KIT_MACRO_VERILOG)))RM_IHPSG13_1P_core_behavioral_bm_bist.v $(KIT_MACRO_VERILOG)
# Eight capture windows and the profile
CHECKS_MACROS := 9

# A check fails, never skips, when the kit set-up it reads is missing.
define checks_need_kit
	@test -f $(1) || { echo "$(2) FAIL: missing $(1) (make kit-setup)"; exit 1; }
	@mkdir -p $(CHECKS_DIR)
endef

define checks_need_simulator
	@test -n '$(SIM_VERILATE)' || { echo "$(1) FAIL: SIM_VERILATE is not set by tools/tools.mk"; exit 1; }
endef

.PHONY: checks check-scan check-scan-broken check-scan-broken-reset check-scan-release11 check-xreset \
  check-xreset-broken check-cells check-idle-power check-port shift-power

checks: check-cells check-clocks exceptions-report check-xreset check-scan check-idle-power check-port

# SCAN SHIFT
SCAN_OPTIONS = --liberty $(KIT_LIB_TYPICAL) --macro-verilog $(CHECKS_SRAM_MODELS) --macros $(CHECKS_MACROS) \
  --simulator '$(SIM_VERILATE)' --threads $(CHECKS_THREADS)

check-scan:
	$(call checks_need_kit,$(CHECKS_KIT),SCAN SHIFT)
	$(call checks_need_simulator,SCAN SHIFT)
	$(PYTHON) scripts/scan_shift.py --netlist $(CHECKS_NETLIST) --chains $(CHECKS_CHAINS) $(SCAN_OPTIONS) \
	  --work $(CHECKS_DIR)/scan_shift 2>&1 | tee $(CHECKS_DIR)/scan_shift.log; exit $${PIPESTATUS[0]}

# Broken: chain 1 loses flops 10 to 19, whose scan inputs are swapped in a copy of the netlist.
check-scan-broken:
	$(call checks_need_kit,$(CHECKS_KIT),SCAN SHIFT)
	$(call checks_need_simulator,SCAN SHIFT)
	$(PYTHON) scripts/scan_shift.py --netlist $(CHECKS_NETLIST) --chains $(CHECKS_CHAINS) $(SCAN_OPTIONS) \
	  --break-chain 1 --work $(CHECKS_DIR)/scan_shift_broken 2>&1 | tee $(CHECKS_DIR)/scan_shift_broken.log; \
	  exit $${PIPESTATUS[0]}

# Broken: one flop of chain 0 takes the synchronized reset instead of the test bypass, in a copy of the netlist.
check-scan-broken-reset:
	$(call checks_need_kit,$(CHECKS_KIT),SCAN SHIFT)
	$(call checks_need_simulator,SCAN SHIFT)
	$(PYTHON) scripts/scan_shift.py --netlist $(CHECKS_NETLIST) --chains $(CHECKS_CHAINS) $(SCAN_OPTIONS) \
	  --break-reset 0 --work $(CHECKS_DIR)/scan_shift_broken_reset 2>&1 \
	  | tee $(CHECKS_DIR)/scan_shift_broken_reset.log; exit $${PIPESTATUS[0]}

# Release 1.1 lets the macros take whatever accesses the shifted registers present, so the check must fail on its
# routed netlist, and on the macros alone. This target passes only when it does.
SCAN_RELEASE11_DIR ?= build/pnr
SCAN_RELEASE11_LOG = $(CHECKS_DIR)/scan_shift_release11.log

check-scan-release11:
	$(call checks_need_kit,$(CHECKS_KIT),SCAN SHIFT)
	$(call checks_need_simulator,SCAN SHIFT)
	@status=0; $(PYTHON) scripts/scan_shift.py --netlist $(SCAN_RELEASE11_DIR)/final.v \
	  --chains $(SCAN_RELEASE11_DIR)/scan_chains.txt $(SCAN_OPTIONS) --work $(CHECKS_DIR)/scan_shift_release11 \
	  > $(SCAN_RELEASE11_LOG) 2>&1 || status=$$?; \
	grep -E '^(MACRO|CASE|SCAN SHIFT)' $(SCAN_RELEASE11_LOG); \
	if [ $$status = 1 ] && [ $$(grep -c '^MACRO FAIL' $(SCAN_RELEASE11_LOG)) = $(CHECKS_MACROS) ] && \
	  grep -q '^SCAN SHIFT FAIL: .*, 0 structure faults (failing: macro [^;]*)$$' $(SCAN_RELEASE11_LOG); then \
	  echo "SCAN SHIFT RELEASE 1.1: fails as expected, on all $(CHECKS_MACROS) macros and nothing else"; \
	else \
	  echo "SCAN SHIFT RELEASE 1.1 FAIL: the check did not fail on the macros alone (exit $$status)"; exit 1; \
	fi

# FOUR-STATE RESET CHECK
# SIM_FOUR_STATE comes from the tools include, with {files}, {top} and {seed} in place of
# the file list, the top module and the seed.
define checks_need_rtl
	@for file in $(CHECKS_RTL); do test -f $$file || { echo "XCHECK FAIL: missing $$file (make eco1-rtl for the ECO)"; exit 1; }; done
endef

check-xreset:
	$(call checks_need_kit,$(CHECKS_KIT),XCHECK)
	$(call checks_need_rtl)
	@test -n '$(SIM_FOUR_STATE)' || { echo "XCHECK FAIL: SIM_FOUR_STATE is not set by tools/tools.mk"; exit 1; }
	$(PYTHON) scripts/xcheck_reset.py --rtl $(CHECKS_RTL) --simulator '$(SIM_FOUR_STATE)' \
	  --cells $(KIT_CELL_VERILOG) $(dir $(KIT_CELL_VERILOG))sg13g2_udp.v $(CHECKS_SRAM_MODELS) \
	  --work $(CHECKS_DIR)/xcheck 2>&1 | tee $(CHECKS_DIR)/xcheck.log; exit $${PIPESTATUS[0]}

# The reset of e_out_tuser is removed in a copy of the derotator, and the check must fail on it.
check-xreset-broken:
	$(call checks_need_kit,$(CHECKS_KIT),XCHECK)
	$(call checks_need_rtl)
	@test -n '$(SIM_FOUR_STATE)' || { echo "XCHECK FAIL: SIM_FOUR_STATE is not set by tools/tools.mk"; exit 1; }
	$(PYTHON) scripts/xcheck_reset.py --rtl $(CHECKS_RTL) --simulator '$(SIM_FOUR_STATE)' \
	  --cells $(KIT_CELL_VERILOG) $(dir $(KIT_CELL_VERILOG))sg13g2_udp.v $(CHECKS_SRAM_MODELS) \
	  --break-reset e_out_tuser@derotator.sv \
	  --work $(CHECKS_DIR)/xcheck_broken 2>&1 | tee $(CHECKS_DIR)/xcheck_broken.log; exit $${PIPESTATUS[0]}

# CELL COUNT AND UTILIZATION
# The requirements count cells as placed, so the placed DEF is read, before the clock tree and repair add their
# buffers. The ECO places nothing of its own and adds its gates after routing, so the count always comes from the
# release 1.1 placement, whatever layout the other checks read.
CELLS_DEF ?= build/pnr/5_place.def
CELLS_SETTINGS ?= flow/settings.tcl

.PHONY: check-cells-broken
check-cells:
	$(call checks_need_kit,$(CHECKS_KIT),CELL COUNT)
	$(PYTHON) scripts/cell_count.py --def $(CELLS_DEF) --lef $(CHECKS_LEF) --settings $(CELLS_SETTINGS) \
	  --out $(CHECKS_DIR)/cell_count.txt 2>&1 | tee $(CHECKS_DIR)/cell_count.log; exit $${PIPESTATUS[0]}

# Broken: 500 placed cells, just over the 1% tolerance, are taken out of a copy of the DEF.
check-cells-broken:
	$(call checks_need_kit,$(CHECKS_KIT),CELL COUNT)
	$(PYTHON) scripts/cell_count.py --def $(CELLS_DEF) --lef $(CHECKS_LEF) --settings $(CELLS_SETTINGS) \
	  --break-cells 500 --out $(CHECKS_DIR)/cell_count_broken.txt 2>&1 | tee $(CHECKS_DIR)/cell_count_broken.log; \
	  exit $${PIPESTATUS[0]}

# CLOCK TREE
# Insertion delay, skew and the SRAM clock lead on the routed database, one session a corner.
CLOCKS_DATABASE ?= $(CHECKS_PNR_DIR)/9_final.odb
CLOCKS_SPEF ?= $(CHECKS_PNR_DIR)/9_final.spef
CLOCKS_SDC ?= constraints/func.sdc
CLOCKS_OUT ?= $(CHECKS_DIR)/clocks
CLOCKS_CORNERS := slow typical fast
CLOCKS_LIBS_slow = $(KIT_LIB_SLOW) $(KIT_MACRO_LIB_SLOW)
CLOCKS_LIBS_typical = $(KIT_LIB_TYPICAL) $(KIT_MACRO_LIB_TYPICAL)
CLOCKS_LIBS_fast = $(KIT_LIB_FAST) $(KIT_MACRO_LIB_FAST)

.PHONY: check-clocks check-clocks-broken
check-clocks:
	$(call checks_need_kit,$(CHECKS_KIT),CLOCKS)
	@test -f $(CLOCKS_DATABASE) && test -f $(CLOCKS_SPEF) || \
	  { echo "CLOCKS FAIL: missing $(CLOCKS_DATABASE) or $(CLOCKS_SPEF)"; exit 1; }
	status=0; $(foreach corner,$(CLOCKS_CORNERS), \
	  env NUM_CORES=$(CHECKS_THREADS) CLOCK_CORNER=$(corner) CLOCK_LIBS="$(CLOCKS_LIBS_$(corner))" \
	  CLOCK_DATABASE=$(CLOCKS_DATABASE) CLOCK_LEFS="$(CHECKS_LEF)" CLOCK_SPEF=$(CLOCKS_SPEF) \
	  SDC_FILE=$(CLOCKS_SDC) CLOCK_REPORT=$(CLOCKS_OUT)_$(corner).txt \
	  $(PNR) -exit -no_splash -threads $(CHECKS_THREADS) -log $(CLOCKS_OUT)_$(corner).log \
	  scripts/clock_report.tcl || status=1;) \
	exit $$status

# Broken: in a copy of the constraints the wire into one SRAM clock pin takes 1 ns.
CLOCKS_BROKEN_DIR = $(CHECKS_DIR)/clocks_broken
CLOCKS_BROKEN_PIN := g_cap[0].u_mem.macro/A_CLK

check-clocks-broken:
	rm -rf $(CLOCKS_BROKEN_DIR)
	mkdir -p $(CLOCKS_BROKEN_DIR)
	cp constraints/*.sdc $(CLOCKS_BROKEN_DIR)/
	printf '%s\n' '' 'set pin [get_pins {$(CLOCKS_BROKEN_PIN)}]' \
	  'set driver [get_pins -of_objects [get_nets -of_objects $$pin] -filter "direction == output"]' \
	  'set_assigned_delay -net -from $$driver -to $$pin 1.0' >> $(CLOCKS_BROKEN_DIR)/func.sdc
	$(MAKE) --no-print-directory check-clocks CLOCKS_SDC=$(CLOCKS_BROKEN_DIR)/func.sdc \
	  CLOCKS_OUT=$(CLOCKS_BROKEN_DIR)/clocks

# IDLE POWER
# Activity of the idle and workload bench runs on the routed netlist, power on the routed
# DEF with its extracted parasitics. The check fails when any of the three is missing.
IDLE_NETLIST ?= $(CHECKS_PNR_DIR)/final.v
IDLE_DEF ?= $(CHECKS_PNR_DIR)/final.def
IDLE_SPEF ?= $(CHECKS_PNR_DIR)/9_final.spef
IDLE_OPTIONS = --liberty $(KIT_LIB_TYPICAL) --power-liberty $(KIT_LIB_TYPICAL) $(KIT_MACRO_LIB_TYPICAL) \
  --macro-verilog $(CHECKS_SRAM_MODELS) --sdc constraints/func.sdc --limit 0.15 \
  --simulator '$(SIM_VERILATE)' --trace '$(SIM_SAIF)' --threads $(CHECKS_THREADS)

.PHONY: idle-power-estimate check-idle-power-broken
check-idle-power:
	$(call checks_need_kit,$(CHECKS_KIT),IDLE POWER)
	$(call checks_need_simulator,IDLE POWER)
	@for input in $(IDLE_NETLIST) $(IDLE_DEF) $(IDLE_SPEF); do \
	  test -f $$input || { echo "IDLE POWER FAIL: missing $$input, the check needs the routed layout"; exit 1; }; done
	$(PYTHON) scripts/idle_power.py --netlist $(IDLE_NETLIST) --def $(IDLE_DEF) --lef $(CHECKS_LEF) \
	  --spef $(IDLE_SPEF) $(IDLE_OPTIONS) \
	  --work $(CHECKS_DIR)/idle_power --out $(CHECKS_DIR)/idle_power.txt 2>&1 | tee $(CHECKS_DIR)/idle_power.log; \
	  exit $${PIPESTATUS[0]}

# Every clock gate of a copy of the routed netlist is held open, and the check must fail on it. The registers
# behind the gates then load in every cycle, so the workload run fails on the copy before power is compared.
check-idle-power-broken:
	$(call checks_need_kit,$(CHECKS_KIT),IDLE POWER)
	$(call checks_need_simulator,IDLE POWER)
	sed -E "/^ *$(KIT_CLOCK_GATE) / s/\.GATE\([^)]*\)/.GATE(1'b1)/" $(IDLE_NETLIST) > $(CHECKS_DIR)/idle_power_broken.v
	$(PYTHON) scripts/idle_power.py --netlist $(CHECKS_DIR)/idle_power_broken.v --def $(IDLE_DEF) --lef $(CHECKS_LEF) \
	  --spef $(IDLE_SPEF) $(IDLE_OPTIONS) \
	  --work $(CHECKS_DIR)/idle_power_broken --out $(CHECKS_DIR)/idle_power_broken.txt 2>&1 \
	  | tee $(CHECKS_DIR)/idle_power_broken.log; exit $${PIPESTATUS[0]}

# Before layout, the same runs on the synthesized netlist without wires or clock tree give an
# estimate only. It is not an own check and sign-off never runs it.
idle-power-estimate:
	$(call checks_need_kit,$(CHECKS_KIT),IDLE POWER ESTIMATE)
	$(call checks_need_simulator,IDLE POWER ESTIMATE)
	$(PYTHON) scripts/idle_power.py --netlist $(CHECKS_SYNTH_DIR)/bicske_sync.v --synthesized $(IDLE_OPTIONS) \
	  --work $(CHECKS_DIR)/idle_power_estimate --out $(CHECKS_DIR)/idle_power_estimate.txt 2>&1 \
	  | tee $(CHECKS_DIR)/idle_power_estimate.log; exit $${PIPESTATUS[0]}

# SHIFT POWER
# Power of each routed layout, macros included, with the activity of a shift simulation at the 25 MHz shift
# clock (every chain loaded with random values, a capture cycle after each load), beside the workload power of
# the sign-off record, at which the static drop is signed off. This is a report with no limit. It fails when a
# layout is missing, a run fails or too few pins are annotated.
SHIFT_POWER_LAYOUTS ?= release11=build/pnr eco1=build/eco1/pnr
SHIFT_POWER_RECORD ?= runs/signoff.csv

SHIFT_POWER_OPTIONS = --lef $(CHECKS_LEF) --liberty $(KIT_LIB_TYPICAL) \
  --power-liberty $(KIT_LIB_TYPICAL) $(KIT_MACRO_LIB_TYPICAL) --macro-verilog $(CHECKS_SRAM_MODELS) \
  --macros $(CHECKS_MACROS) --sdc constraints/shift.sdc --workload $(SHIFT_POWER_RECORD) \
  --simulator '$(SIM_VERILATE)' --trace '$(SIM_SAIF)' --power-tool 'openroad -exit -no_splash -threads $(CHECKS_THREADS)' \
  --threads $(CHECKS_THREADS)

.PHONY: shift-power-broken
shift-power:
	$(call checks_need_kit,$(CHECKS_KIT),SHIFT POWER)
	$(call checks_need_simulator,SHIFT POWER)
	$(PYTHON) scripts/shift_power.py $(addprefix --layout ,$(SHIFT_POWER_LAYOUTS)) $(SHIFT_POWER_OPTIONS) \
	  --work $(CHECKS_DIR)/shift_power --out $(CHECKS_DIR)/shift_power.txt 2>&1 | tee $(CHECKS_DIR)/shift_power.log; \
	  exit $${PIPESTATUS[0]}

# Broken: the activity of the first layout loses its cell scopes, so only the block's ports are annotated.
shift-power-broken:
	$(call checks_need_kit,$(CHECKS_KIT),SHIFT POWER)
	$(call checks_need_simulator,SHIFT POWER)
	$(PYTHON) scripts/shift_power.py --layout $(firstword $(SHIFT_POWER_LAYOUTS)) $(SHIFT_POWER_OPTIONS) \
	  --break-annotation --work $(CHECKS_DIR)/shift_power_broken --out $(CHECKS_DIR)/shift_power_broken.txt 2>&1 \
	  | tee $(CHECKS_DIR)/shift_power_broken.log; exit $${PIPESTATUS[0]}

# SKY130 PORT CHECKS
# The sky130 cells are modelled from their Liberty functions. The kit's own Verilog models
# race in the simulator: two of their flops in series take the same data on one edge.
CHECKS_SKY130_LIB = $(shell sed -n 's/^KIT_LIB_TYPICAL := //p' $(CHECKS_SKY130_KIT) 2>/dev/null)
CHECKS_SKY130_SRAMS = $(shell sed -n 's/^KIT_MACRO_VERILOG := //p' $(CHECKS_SKY130_KIT) 2>/dev/null)

PORT_OPTIONS = --netlist $(CHECKS_SKY130_DIR)/bicske_sync.v --cell-liberty $(CHECKS_SKY130_LIB) \
  --macro-verilog $(CHECKS_SKY130_SRAMS) --compare $(CHECKS_SYNTH_DIR) $(CHECKS_SKY130_DIR) \
  --kits $(dir $(CHECKS_KIT)) $(dir $(CHECKS_SKY130_KIT)) --simulator '$(SIM_VERILATE)' --threads $(CHECKS_THREADS)

.PHONY: check-port-broken
check-port:
	$(call checks_need_kit,$(CHECKS_SKY130_KIT),PORT CHECK)
	$(call checks_need_simulator,PORT CHECK)
	$(PYTHON) scripts/port_check.py $(PORT_OPTIONS) \
	  --work $(CHECKS_DIR)/port_check 2>&1 | tee $(CHECKS_DIR)/port_check.log; exit $${PIPESTATUS[0]}

# Broken: the flop of u_capture_ctrl.span_skip is removed from a copy of the sky130 netlist.
check-port-broken:
	$(call checks_need_kit,$(CHECKS_SKY130_KIT),PORT CHECK)
	$(call checks_need_simulator,PORT CHECK)
	$(PYTHON) scripts/port_check.py $(PORT_OPTIONS) --break-flop u_capture_ctrl.span_skip \
	  --work $(CHECKS_DIR)/port_check_broken 2>&1 | tee $(CHECKS_DIR)/port_check_broken.log; exit $${PIPESTATUS[0]}

# TIMING EXCEPTIONS REPORT
# Each exception of every mode, and of the flow's own constraints, with the endpoints that it covers on the routed
# netlist and its written reason, for the run record. This is a report and passes nothing. It fails only when an
# exception can't be parsed or measured, and sign-off judges whether each has a reason.
EXCEPTIONS_OPTIONS = --netlist $(CHECKS_PNR_DIR)/final.v --spef $(CHECKS_PNR_DIR)/9_final.spef --kit $(CHECKS_KIT) \
  --threads $(CHECKS_THREADS)

.PHONY: exceptions-report exceptions-report-broken
exceptions-report:
	$(call checks_need_kit,$(CHECKS_KIT),EXCEPTIONS REPORT)
	$(PYTHON) scripts/exceptions.py --mode flow=constraints/flow.sdc $(EXCEPTIONS_OPTIONS) \
	  --work $(CHECKS_DIR)/exceptions --out $(CHECKS_DIR)/exceptions.txt 2>&1 | tee $(CHECKS_DIR)/exceptions.log; \
	  exit $${PIPESTATUS[0]}

# Broken: the first -from of the ring crossing bounds is misspelled in a copy of the functional constraints.
EXCEPTIONS_BROKEN_DIR = $(CHECKS_DIR)/exceptions_broken

exceptions-report-broken:
	$(call checks_need_kit,$(CHECKS_KIT),EXCEPTIONS REPORT)
	rm -rf $(EXCEPTIONS_BROKEN_DIR)
	mkdir -p $(EXCEPTIONS_BROKEN_DIR)
	cp -r constraints $(EXCEPTIONS_BROKEN_DIR)/
	sed -i '0,/ -from /s// -form /' $(EXCEPTIONS_BROKEN_DIR)/constraints/functional.sdc
	$(PYTHON) scripts/exceptions.py --mode func=$(EXCEPTIONS_BROKEN_DIR)/constraints/func.sdc \
	  --mode flow=constraints/flow.sdc $(EXCEPTIONS_OPTIONS) --work $(EXCEPTIONS_BROKEN_DIR)/work \
	  --out $(EXCEPTIONS_BROKEN_DIR)/exceptions.txt 2>&1 | tee $(EXCEPTIONS_BROKEN_DIR)/exceptions.log; \
	  exit $${PIPESTATUS[0]}
