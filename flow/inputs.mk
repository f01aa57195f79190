# BUILD INPUTS
# The build reads two installed trees that the environment names: the process kits under PDK_ROOT and the layout
# flow's platform under FLOW_HOME. It also needs HOME to be set, to any folder, empty or not, because the layout
# extraction of the sign-off run (Magic) crashes without it. Each goal that reads them stops here, before its first
# step, when a variable is unset or one of the files below is missing. The bench on the RTL and the model cases read
# none of them.
INPUT_VARIABLES := PDK_ROOT FLOW_HOME HOME
INPUT_USE_PDK_ROOT := the process kits
INPUT_USE_FLOW_HOME := the layout flow's platform
INPUT_USE_HOME := the sign-off run's layout extraction, which crashes without it (any folder, empty or not)
INPUT_FREE_GOALS := test bench cases cases-check cases-check-broken lanes-check tools-check inputs-check-broken
INPUT_FILES = \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef \
  $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyt \
  $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib \
  $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef \
  $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
  $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
  $(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl \
  $(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules \
  $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyt \
  $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map \
  /opt/signoff/sdc.tcl

INPUT_GOALS := $(filter-out $(INPUT_FREE_GOALS),$(or $(MAKECMDGOALS),$(.DEFAULT_GOAL),default))
ifneq ($(INPUT_GOALS),)
  $(foreach variable,$(INPUT_VARIABLES),$(if $(strip $($(variable))),,$(error $(variable) is not set. The build \
    needs it for $(INPUT_USE_$(variable)) (README, section Building and testing))))
  $(foreach file,$(INPUT_FILES),$(if $(wildcard $(file)),,$(error missing $(file), which the build reads. Check \
    PDK_ROOT ($(PDK_ROOT)) and FLOW_HOME ($(FLOW_HOME)) (README, section Building and testing))))
endif

.PHONY: inputs-check inputs-check-broken
inputs-check:
	@echo "BUILD INPUTS PASS: $(foreach variable,$(INPUT_VARIABLES),$(variable)=$($(variable))), $(words $(INPUT_FILES)) files"

# Broken: make signoff without FLOW_HOME, as a dry run, must stop at once on the variable.
inputs-check-broken:
	@mkdir -p $(BUILD)
	@status=0; env -u FLOW_HOME $(MAKE) --no-print-directory -n signoff > $(BUILD)/inputs_broken.log 2>&1 \
	  || status=$$?; cat $(BUILD)/inputs_broken.log; \
	if [ $$status != 0 ] && grep -q 'FLOW_HOME is not set' $(BUILD)/inputs_broken.log && \
	  [ $$(wc -l < $(BUILD)/inputs_broken.log) = 1 ]; then \
	  echo "BUILD INPUTS BROKEN: make stops before its first step without FLOW_HOME"; \
	else \
	  echo "BUILD INPUTS BROKEN FAIL: make did not stop at once on FLOW_HOME (exit $$status)"; exit 1; \
	fi
