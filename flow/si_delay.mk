# CROSSTALK DELAY
# Every mode and corner of the sign-off run is timed again on the routed database with that run's parasitics,
# first as sign-off reads them and then with each coupling capacitance doubled on late paths and dropped on early
# paths. A table of the coupling by net class comes with it. The timer sessions run side by side with one thread
# each, within CHECKS_THREADS.
SIGNOFF_DIR ?= build/signoff/bicske_sync
SI_DELAY_DIR = $(CHECKS_DIR)/si_delay
SI_DELAY_DESIGN = --database $(CHECKS_PNR_DIR)/9_final.odb \
  --libs-slow $(CHECKS_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(KIT_MACRO_LIB_SLOW) \
  --libs-typical $(CHECKS_PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(KIT_MACRO_LIB_TYPICAL) \
  --libs-fast $(CHECKS_PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(KIT_MACRO_LIB_FAST)
si_delay_spefs = --spef-slow $(1)/slow_1p08V_125C.spef --spef-typical $(1)/typ_1p20V_25C.spef \
  --spef-fast $(1)/fast_1p32V_m40C.spef
SI_DELAY_MODES = --mode func=constraints/func.sdc --mode shift=constraints/shift.sdc --helper /opt/signoff/sdc.tcl \
  --layout-tool '$(PNR) -exit -no_splash -threads 1'
SI_DELAY_INPUTS = $(SI_DELAY_DESIGN) $(call si_delay_spefs,$(SIGNOFF_DIR)/parasitics) $(SI_DELAY_MODES) \
  --jobs $(CHECKS_THREADS)
SI_DELAY_OPTIONS = $(SI_DELAY_INPUTS) --signoff-dir $(SIGNOFF_DIR)
SI_COUPLING_OPTIONS = $(SI_DELAY_INPUTS) --macros $(KIT_MACROS) --macro-count $(CHECKS_MACROS) \
  --buffer-pattern '$(KIT_BUFFER_PATTERN)'

.PHONY: si-delay-check si-delay-check-broken
si-delay-check:
	$(call checks_need_kit,$(CHECKS_KIT),SI DELAY)
	$(PYTHON) scripts/si_coupling.py $(SI_COUPLING_OPTIONS) --work $(SI_DELAY_DIR)/coupling \
	  --out $(CHECKS_DIR)/si_coupling.txt 2>&1 | tee $(CHECKS_DIR)/si_coupling.log; coupling=$${PIPESTATUS[0]}; \
	$(PYTHON) scripts/si_delay.py $(SI_DELAY_OPTIONS) --work $(SI_DELAY_DIR)/timing \
	  --out $(CHECKS_DIR)/si_delay.txt 2>&1 | tee $(CHECKS_DIR)/si_delay.log; delay=$${PIPESTATUS[0]}; \
	if [ $$coupling != 0 ] || [ $$delay != 0 ]; then \
	  echo "SI DELAY FAIL: coupling report exit $$coupling, delay check exit $$delay ($(CHECKS_DIR)/si_coupling.log, $(CHECKS_DIR)/si_delay.log)"; \
	  exit 1; \
	fi

# Broken: in a copy of the fast parasitics every coupling capacitance of one clock leaf is 30 times as large, on
# both nets of each pair. The leaf clocks flops of correlator lane 10 whose hold slack is among the smallest at
# the fast corner, and with the factors on, their capture clock arrives late enough to fail hold. The copy also
# moves hold at factor 1 away from sign-off's, which the check reports as well. Only the functional mode at the
# fast corner is timed. This target passes only when the check fails on hold at factor 2/0 with that leaf as the
# most coupled net of the worst path.
SI_DELAY_BROKEN_DIR = $(CHECKS_DIR)/si_delay_broken
SI_DELAY_BROKEN_LOG = $(SI_DELAY_BROKEN_DIR)/si_delay.log
SI_DELAY_BROKEN_NET := clknet_leaf_2__00413_
SI_DELAY_BROKEN_FACTOR := 30

si-delay-check-broken:
	$(call checks_need_kit,$(CHECKS_KIT),SI DELAY)
	rm -rf $(SI_DELAY_BROKEN_DIR)
	mkdir -p $(SI_DELAY_BROKEN_DIR)
	@status=0; $(PYTHON) scripts/si_delay.py $(SI_DELAY_OPTIONS) --only func/fast \
	  --scale-coupling $(SI_DELAY_BROKEN_NET) $(SI_DELAY_BROKEN_FACTOR) --work $(SI_DELAY_BROKEN_DIR) \
	  --out $(SI_DELAY_BROKEN_DIR)/si_delay.txt > $(SI_DELAY_BROKEN_LOG) 2>&1 || status=$$?; \
	grep -E '^(# broken|FIGURE si_delay_hold|SI DELAY)' $(SI_DELAY_BROKEN_LOG); \
	if [ $$status = 1 ] && grep -qE '^SI DELAY FAIL: func fast_1p32V_m40C hold at factor 2/0: .* most coupled nets $(SI_DELAY_BROKEN_NET) \(capture' \
	  $(SI_DELAY_BROKEN_LOG); then \
	  echo "SI DELAY BROKEN: fails as expected, on hold behind $(SI_DELAY_BROKEN_NET) at $(SI_DELAY_BROKEN_FACTOR) times its coupling"; \
	else \
	  echo "SI DELAY BROKEN FAIL: the check did not fail on hold behind $(SI_DELAY_BROKEN_NET) (exit $$status)"; exit 1; \
	fi

# CROSSTALK DELAY PROBE
# The sign-off rules give a lateral coupling only at the minimum spacing of each layer and ground every other
# neighbour, so the factors above reach a small part of the capacitance. This probe extracts the routed database
# again with the layout tool's own extractor, which keeps couplings at every spacing, and times it in the same way.
# Each variant in SI_PROBE_VARIANTS adds the extraction options of SI_PROBE_OPTIONS_<variant>. The re-extraction
# comes at the unit scale of the rules, and each corner gets a copy scaled as sign-off scales its own. The result is
# a report: the target fails only when a step cannot run or its output cannot be read, never on a negative slack.
SI_PROBE_DIR = $(CHECKS_DIR)/si_probe
SI_PROBE_VARIANTS ?= default pairs
SI_PROBE_OPTIONS_default ?=
SI_PROBE_OPTIONS_pairs ?=
SI_PROBE_RULES ?= $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
# The glitch analysis runs on the re-extractions of SI_PROBE_GLITCH_VARIANTS too, where nets over their margin are
# reported and not failed. It takes the margins of the glitch check when that has run, since the receivers are the
# same. With the couplings between layers, a victim has hundreds of aggressors, and the analysis had not ended after
# 50 minutes on four threads, so that variant is left out.
SI_PROBE_GLITCH_VARIANTS ?= default
SI_PROBE_GLITCH_MARGINS = $(if $(wildcard $(CHECKS_DIR)/si_glitch/margins/margins.tsv),--margins $(CHECKS_DIR)/si_glitch/margins/margins.tsv)
# The coupling table parses the parasitics while its net sessions run, so it gets one session less.
SI_PROBE_COUPLING_JOBS = $(shell expr $(CHECKS_THREADS) - 1)
SI_PROBE_FIRST_LINE := \# SI PROBE: a report, not a check. It fails only when a step cannot run (a missing input, a \
  crash, an unread output), never on a negative slack.

# One variant: extraction, coupling table with the copies for each corner, then timing at both factors with the
# breakdown of the failing endpoints. Every step records its seconds.
define si_probe_variant
	@if [ '$(1)' != default ] && [ -z '$(strip $(SI_PROBE_OPTIONS_$(1)))' ]; then \
	  echo "SI PROBE FAIL: SI_PROBE_OPTIONS_$(1) is empty, so variant $(1) would repeat the default extraction"; \
	  exit 1; \
	fi
	mkdir -p $(SI_PROBE_DIR)/$(1)
	@start=$$(date +%s); status=0; \
	SI_DATABASE=$(CHECKS_PNR_DIR)/9_final.odb SI_TECH_LEF=$(KIT_TECH_LEF) SI_RULES=$(SI_PROBE_RULES) \
	  SI_EXTRACT_SPEF=$(SI_PROBE_DIR)/$(1)/extracted.spef SI_EXTRACT_OPTIONS='$(SI_PROBE_OPTIONS_$(1))' \
	  $(PNR) -exit -no_splash -threads $(CHECKS_THREADS) scripts/si_extract.tcl \
	  > $(SI_PROBE_DIR)/$(1)/extract.log 2>&1 || status=$$?; \
	cat $(SI_PROBE_DIR)/$(1)/extract.log; \
	if [ $$status != 0 ] || ! grep -q '^SI EXTRACT DONE' $(SI_PROBE_DIR)/$(1)/extract.log || \
	  grep -qE '^(\[ERROR|Error)' $(SI_PROBE_DIR)/$(1)/extract.log; then \
	  echo "SI PROBE FAIL: the $(1) extraction ended with $$status ($(SI_PROBE_DIR)/$(1)/extract.log)"; exit 1; \
	fi; \
	echo "extraction $$(( $$(date +%s) - start ))" > $(SI_PROBE_DIR)/$(1)/seconds.txt
	@start=$$(date +%s); \
	$(PYTHON) scripts/si_coupling.py $(SI_DELAY_DESIGN) $(call si_delay_spefs,$(SIGNOFF_DIR)/parasitics) \
	  $(SI_DELAY_MODES) --macros $(KIT_MACROS) --macro-count $(CHECKS_MACROS) --buffer-pattern '$(KIT_BUFFER_PATTERN)' \
	  --extracted $(SI_PROBE_DIR)/$(1)/extracted.spef --copies $(SI_PROBE_DIR)/$(1)/parasitics \
	  --clock-list $(SI_PROBE_DIR)/$(1)/clock_nets.txt \
	  --label '$(1) ($(or $(strip $(SI_PROBE_OPTIONS_$(1))),no options))' --check-name 'SI PROBE' \
	  --figure-prefix si_probe_$(1)_coupling --jobs $(SI_PROBE_COUPLING_JOBS) \
	  --work $(SI_PROBE_DIR)/$(1)/coupling --out $(SI_PROBE_DIR)/$(1)/si_coupling.txt \
	  > $(SI_PROBE_DIR)/$(1)/si_coupling.log 2>&1 || \
	  { tail -n 20 $(SI_PROBE_DIR)/$(1)/si_coupling.log; \
	    echo "SI PROBE FAIL: the $(1) coupling table did not finish ($(SI_PROBE_DIR)/$(1)/si_coupling.log)"; exit 1; }; \
	tail -n 1 $(SI_PROBE_DIR)/$(1)/si_coupling.log; \
	echo "coupling table $$(( $$(date +%s) - start ))" >> $(SI_PROBE_DIR)/$(1)/seconds.txt
	@start=$$(date +%s); \
	$(PYTHON) scripts/si_delay.py $(SI_DELAY_DESIGN) $(call si_delay_spefs,$(SI_PROBE_DIR)/$(1)/parasitics) \
	  $(SI_DELAY_MODES) --jobs $(CHECKS_THREADS) --signoff-dir $(SIGNOFF_DIR) --report \
	  --clock-nets $(SI_PROBE_DIR)/$(1)/clock_nets.txt --label 'the $(1) re-extraction' --check-name 'SI PROBE' \
	  --figure-prefix si_probe_$(1) --work $(SI_PROBE_DIR)/$(1)/timing --out $(SI_PROBE_DIR)/$(1)/si_delay.txt \
	  > $(SI_PROBE_DIR)/$(1)/si_delay.log 2>&1 || \
	  { tail -n 20 $(SI_PROBE_DIR)/$(1)/si_delay.log; \
	    echo "SI PROBE FAIL: the $(1) timing did not finish ($(SI_PROBE_DIR)/$(1)/si_delay.log)"; exit 1; }; \
	tail -n 1 $(SI_PROBE_DIR)/$(1)/si_delay.log; \
	echo "timing $$(( $$(date +%s) - start ))" >> $(SI_PROBE_DIR)/$(1)/seconds.txt
	@if [ -z '$(filter $(1),$(SI_PROBE_GLITCH_VARIANTS))' ]; then \
	  echo "# glitch analysis not run on variant $(1) (SI_PROBE_GLITCH_VARIANTS: $(SI_PROBE_GLITCH_VARIANTS))" \
	    > $(SI_PROBE_DIR)/$(1)/si_glitch.txt; \
	  echo "glitch 0" >> $(SI_PROBE_DIR)/$(1)/seconds.txt; exit 0; \
	fi; \
	start=$$(date +%s); status=0; \
	$(PYTHON) scripts/si_glitch.py $(SI_GLITCH_OPTIONS) $(SI_PROBE_GLITCH_MARGINS) \
	  --spef-slow $(SI_PROBE_DIR)/$(1)/parasitics/slow_1p08V_125C.spef \
	  --spef-fast $(SI_PROBE_DIR)/$(1)/parasitics/fast_1p32V_m40C.spef \
	  --layout-tool '$(PNR) -exit -no_splash -threads 1' --work $(SI_PROBE_DIR)/$(1)/glitch \
	  --out $(SI_PROBE_DIR)/$(1)/si_glitch.txt > $(SI_PROBE_DIR)/$(1)/si_glitch.log 2>&1 || status=$$?; \
	if [ $$status = 1 ] && [ -s $(SI_PROBE_DIR)/$(1)/si_glitch.txt ] && \
	  ! grep '^SI GLITCH FAIL:' $(SI_PROBE_DIR)/$(1)/si_glitch.log | grep -qvE 'over (its|their) margin'; then \
	  status=0; \
	fi; \
	[ $$status = 0 ] || { tail -n 20 $(SI_PROBE_DIR)/$(1)/si_glitch.log; \
	  echo "SI PROBE FAIL: the $(1) glitch analysis did not finish ($(SI_PROBE_DIR)/$(1)/si_glitch.log)"; exit 1; }; \
	grep -E '^SI GLITCH (PASS|FAIL: [0-9]+ victims)' $(SI_PROBE_DIR)/$(1)/si_glitch.log; \
	echo "glitch $$(( $$(date +%s) - start ))" >> $(SI_PROBE_DIR)/$(1)/seconds.txt

endef

.PHONY: si-probe si-probe-broken
si-probe:
	$(call checks_need_kit,$(CHECKS_KIT),SI PROBE)
	rm -rf $(SI_PROBE_DIR) $(CHECKS_DIR)/si_probe.txt
	$(foreach variant,$(SI_PROBE_VARIANTS),$(call si_probe_variant,$(variant)))
	@{ echo "$(SI_PROBE_FIRST_LINE)"; \
	  echo "# variants $(SI_PROBE_VARIANTS) of $(CHECKS_PNR_DIR)/9_final.odb, rules $(SI_PROBE_RULES)"; \
	  for variant in $(SI_PROBE_VARIANTS); do \
	    echo; echo "# VARIANT $$variant, seconds: $$(paste -sd ' ' $(SI_PROBE_DIR)/$$variant/seconds.txt)"; echo; \
	    cat $(SI_PROBE_DIR)/$$variant/si_coupling.txt; echo; cat $(SI_PROBE_DIR)/$$variant/si_delay.txt; \
	    echo; cat $(SI_PROBE_DIR)/$$variant/si_glitch.txt; \
	  done; } > $(CHECKS_DIR)/si_probe.txt
	@echo "SI PROBE DONE: $(words $(SI_PROBE_VARIANTS)) variants, report in $(CHECKS_DIR)/si_probe.txt"

# Broken: the rules file is missing, and the probe must stop at the extraction of the default variant.
SI_PROBE_BROKEN_DIR = $(CHECKS_DIR)/si_probe_broken
SI_PROBE_BROKEN_RULES = $(SI_PROBE_BROKEN_DIR)/missing.rules

si-probe-broken:
	$(call checks_need_kit,$(CHECKS_KIT),SI PROBE)
	rm -rf $(SI_PROBE_BROKEN_DIR)
	mkdir -p $(SI_PROBE_BROKEN_DIR)
	@status=0; $(MAKE) --no-print-directory si-probe SI_PROBE_VARIANTS=default SI_PROBE_RULES=$(SI_PROBE_BROKEN_RULES) \
	  CHECKS_DIR=$(SI_PROBE_BROKEN_DIR)/checks > $(SI_PROBE_BROKEN_DIR)/si_probe.log 2>&1 || status=$$?; \
	grep -E '^(SI PROBE|\[ERROR)' $(SI_PROBE_BROKEN_DIR)/si_probe.log; \
	if [ $$status != 0 ] && grep -q '^SI PROBE FAIL: the default extraction ended' $(SI_PROBE_BROKEN_DIR)/si_probe.log \
	  && grep -q 'missing.rules' $(SI_PROBE_BROKEN_DIR)/si_probe.log \
	  && [ ! -e $(SI_PROBE_BROKEN_DIR)/checks/si_probe.txt ]; then \
	  echo "SI PROBE BROKEN: fails as expected, on the missing rules file"; \
	else \
	  echo "SI PROBE BROKEN FAIL: the probe did not stop on the missing rules file (exit $$status)"; exit 1; \
	fi

# COUPLING THRESHOLD
# The sign-off extraction grounds every coupling under its threshold of 0.1 fF. The sign-off command's own database
# of the layout is extracted again by OpenRCX, with the same rules and via resistances and a threshold of 0, and
# compared with the sign-off parasitics at the unit scale. The layout tool's extractor splits the capacitance its
# own way, so OpenROAD stands in for this one step. The result is a report.
SI_THRESHOLD_DIR = $(CHECKS_DIR)/si_threshold

.PHONY: si-threshold
si-threshold:
	$(call checks_need_kit,$(CHECKS_KIT),SI THRESHOLD)
	rm -rf $(SI_THRESHOLD_DIR)
	mkdir -p $(SI_THRESHOLD_DIR)
	@status=0; SI_DATABASE=$(SIGNOFF_DIR)/layout/final.odb SI_TECH_LEF=$(KIT_TECH_LEF) SI_RULES=$(SI_PROBE_RULES) \
	  SI_EXTRACT_SPEF=$(SI_THRESHOLD_DIR)/extracted.spef SI_EXTRACT_OPTIONS= \
	  openroad -no_splash -no_init -threads 1 -exit scripts/si_extract.tcl > $(SI_THRESHOLD_DIR)/extract.log 2>&1 \
	  || status=$$?; \
	if [ $$status != 0 ] || ! grep -q '^SI EXTRACT DONE' $(SI_THRESHOLD_DIR)/extract.log || \
	  grep -qE '^(\[ERROR|Error)' $(SI_THRESHOLD_DIR)/extract.log; then \
	  tail -n 20 $(SI_THRESHOLD_DIR)/extract.log; \
	  echo "SI THRESHOLD FAIL: the extraction ended with $$status ($(SI_THRESHOLD_DIR)/extract.log)"; exit 1; \
	fi
	$(PYTHON) scripts/si_threshold.py --signoff $(SIGNOFF_DIR)/parasitics/typ_1p20V_25C.spef \
	  --extracted $(SI_THRESHOLD_DIR)/extracted.spef --out $(CHECKS_DIR)/si_threshold.txt
