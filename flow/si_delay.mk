# CROSSTALK DELAY
# Every mode and corner of the sign-off run is timed again on the routed database with that run's parasitics,
# first as sign-off reads them and then with each coupling capacitance doubled on late paths and dropped on early
# paths. A table of the coupling by net class comes with it. The same timing at the factors is then judged on the
# coupling-kept re-extraction below. The timer sessions run side by side with one thread each, within
# CHECKS_THREADS.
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

# COUPLING-KEPT RE-EXTRACTION
# The sign-off rules give a lateral coupling only at the minimum spacing of each layer and ground every other
# neighbour, so the factors reach a small part of the capacitance there. The routed database is extracted again
# by the layout tool's own extractor, which keeps couplings at every spacing, with the kit's via resistances and a
# coupling threshold of 0. It comes at the unit scale of the rules, and each corner gets a copy scaled as sign-off
# scales its own, with the clock nets of every mode beside it. The target is remade when the database, the
# sign-off parasitics, the rules or the scripts change.
SI_KEPT_DIR = $(CHECKS_DIR)/si_kept
SI_PROBE_RULES ?= $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
SI_KEPT_INPUTS = $(CHECKS_PNR_DIR)/9_final.odb $(KIT_TECH_LEF) $(SI_PROBE_RULES) \
  $(addprefix $(SIGNOFF_DIR)/parasitics/,slow_1p08V_125C.spef typ_1p20V_25C.spef fast_1p32V_m40C.spef) \
  scripts/si_extract.tcl scripts/si_coupling.py scripts/si_delay.tcl
# The coupling table parses the parasitics while its net sessions run, so it gets one session less.
SI_COUPLING_JOBS = $(shell expr $(CHECKS_THREADS) - 1)

.PHONY: si-kept
si-kept: $(SI_KEPT_DIR)/kept.done

$(SI_KEPT_DIR)/inputs.sha: FORCE
	@for file in $(SI_KEPT_INPUTS); do \
	  test -s $$file || { echo "SI KEPT FAIL: missing or empty $$file"; rm -f $(SI_KEPT_DIR)/kept.done; exit 1; }; \
	done
	$(call content_stamp,$(SI_KEPT_INPUTS),$(PNR) $(CHECKS_THREADS))

$(SI_KEPT_DIR)/kept.done: $(SI_KEPT_DIR)/inputs.sha
	$(call checks_need_kit,$(CHECKS_KIT),SI KEPT)
	find $(SI_KEPT_DIR) -mindepth 1 -maxdepth 1 ! -name inputs.sha -exec rm -rf {} +
	@start=$$(date +%s); status=0; \
	SI_DATABASE=$(CHECKS_PNR_DIR)/9_final.odb SI_TECH_LEF=$(KIT_TECH_LEF) SI_RULES=$(SI_PROBE_RULES) \
	  SI_EXTRACT_SPEF=$(SI_KEPT_DIR)/extracted.spef SI_EXTRACT_OPTIONS= \
	  $(PNR) -exit -no_splash -threads $(CHECKS_THREADS) scripts/si_extract.tcl \
	  > $(SI_KEPT_DIR)/extract.log 2>&1 || status=$$?; \
	if [ $$status != 0 ] || ! grep -q '^SI EXTRACT DONE' $(SI_KEPT_DIR)/extract.log || \
	  grep -qE '^(\[ERROR|Error)' $(SI_KEPT_DIR)/extract.log; then \
	  tail -n 20 $(SI_KEPT_DIR)/extract.log; \
	  echo "SI KEPT FAIL: the extraction ended with $$status ($(SI_KEPT_DIR)/extract.log)"; exit 1; \
	fi; \
	echo "extraction $$(( $$(date +%s) - start ))" > $(SI_KEPT_DIR)/seconds.txt
	@start=$$(date +%s); \
	$(PYTHON) scripts/si_coupling.py $(SI_DELAY_DESIGN) $(call si_delay_spefs,$(SIGNOFF_DIR)/parasitics) \
	  $(SI_DELAY_MODES) --macros $(KIT_MACROS) --macro-count $(CHECKS_MACROS) --buffer-pattern '$(KIT_BUFFER_PATTERN)' \
	  --extracted $(SI_KEPT_DIR)/extracted.spef --copies $(SI_KEPT_DIR)/parasitics \
	  --clock-list $(SI_KEPT_DIR)/clock_nets.txt --label 'coupling kept (threshold 0)' --check-name 'SI KEPT' \
	  --figure-prefix si_kept_coupling --jobs $(SI_COUPLING_JOBS) --work $(SI_KEPT_DIR)/coupling \
	  --out $(SI_KEPT_DIR)/si_coupling.txt > $(SI_KEPT_DIR)/si_coupling.log 2>&1 || \
	  { tail -n 20 $(SI_KEPT_DIR)/si_coupling.log; \
	    echo "SI KEPT FAIL: the coupling table did not finish ($(SI_KEPT_DIR)/si_coupling.log)"; exit 1; }; \
	tail -n 1 $(SI_KEPT_DIR)/si_coupling.log; \
	echo "coupling table $$(( $$(date +%s) - start ))" >> $(SI_KEPT_DIR)/seconds.txt
	touch $@

# The re-extraction is judged as sign-off's parasitics are, except that its factor 1 is not held to sign-off. Each
# layout net with a driver and a load must be annotated at every corner, and each net's wire capacitance (ground
# and coupled, without pins) must stay within 30% of the same net's in the sign-off parasitics, or within 2 fF for
# a net under 6.7 fF. On release 2.1 the re-extraction holds 2.06% more wire capacitance than sign-off, with a
# median change of +2.1% per net over 10 fF, a 99th percentile of 12.7% and the largest change +11.4 fF (+12.4%,
# net10719). The largest relative change of a net over 6.7 fF is +24.0% (clknet_leaf_2__00548_, a short clock
# leaf), and no net under 6.7 fF moves by more than 1.3 fF. The bound leaves a quarter of headroom over the first
# and half again over the second, and still catches a wrong scale, a wrong rules file or a net that lost its
# couplings.
SI_DELAY_KEPT_DIR = $(SI_DELAY_DIR)/kept
SI_DELAY_KEPT_LABEL := the coupling-kept re-extraction
SI_DELAY_KEPT_TOLERANCE := 0.3
SI_DELAY_KEPT_FLOOR_FF := 2
SI_DELAY_KEPT_BASIS := on release 2.1 the largest change is +24.0% over 6.7 fF and 1.3 fF under it
SI_DELAY_KEPT_OPTIONS = $(SI_DELAY_DESIGN) $(call si_delay_spefs,$(SI_KEPT_DIR)/parasitics) $(SI_DELAY_MODES) \
  --jobs $(CHECKS_THREADS) --signoff-dir $(SIGNOFF_DIR) --reference-parasitics $(SIGNOFF_DIR)/parasitics \
  --extraction-log $(SI_KEPT_DIR)/extract.log --capacitance-tolerance $(SI_DELAY_KEPT_TOLERANCE) \
  --capacitance-floor-ff $(SI_DELAY_KEPT_FLOOR_FF) --capacitance-basis '$(SI_DELAY_KEPT_BASIS)' \
  --label '$(SI_DELAY_KEPT_LABEL)' --figure-prefix si_delay_kept

# The re-extraction is made by a make of its own, on a line of its own, so that make -n does not run the check.
SI_DELAY_STATUS = $(SI_DELAY_DIR)/status.txt

.PHONY: si-delay-check si-delay-check-broken
si-delay-check:
	$(call checks_need_kit,$(CHECKS_KIT),SI DELAY)
	rm -f $(CHECKS_DIR)/si_delay_kept.txt $(CHECKS_DIR)/si_delay_kept.log $(SI_DELAY_STATUS)
	mkdir -p $(SI_DELAY_DIR)
	$(PYTHON) scripts/si_coupling.py $(SI_COUPLING_OPTIONS) --work $(SI_DELAY_DIR)/coupling \
	  --out $(CHECKS_DIR)/si_coupling.txt 2>&1 | tee $(CHECKS_DIR)/si_coupling.log; coupling=$${PIPESTATUS[0]}; \
	$(PYTHON) scripts/si_delay.py $(SI_DELAY_OPTIONS) --work $(SI_DELAY_DIR)/timing \
	  --out $(CHECKS_DIR)/si_delay.txt 2>&1 | tee $(CHECKS_DIR)/si_delay.log; delay=$${PIPESTATUS[0]}; \
	echo "$$coupling $$delay" > $(SI_DELAY_STATUS)
	-$(MAKE) --no-print-directory si-kept
	@read coupling delay < $(SI_DELAY_STATUS); kept=made; kept_delay=-; \
	if [ -f $(SI_KEPT_DIR)/kept.done ]; then \
	  $(PYTHON) scripts/si_delay.py $(SI_DELAY_KEPT_OPTIONS) --clock-nets $(SI_KEPT_DIR)/clock_nets.txt \
	    --clock-arrivals --work $(SI_DELAY_KEPT_DIR) --out $(CHECKS_DIR)/si_delay_kept.txt 2>&1 \
	    | tee $(CHECKS_DIR)/si_delay_kept.log; kept_delay=$${PIPESTATUS[0]}; \
	else \
	  kept='not made'; \
	fi; \
	if [ $$coupling != 0 ] || [ $$delay != 0 ] || [ $$kept_delay != 0 ]; then \
	  echo "SI DELAY FAIL: coupling report exit $$coupling, delay check exit $$delay, re-extraction $$kept, delay check on it exit $$kept_delay ($(CHECKS_DIR)/si_coupling.log, $(CHECKS_DIR)/si_delay.log, $(SI_KEPT_DIR), $(CHECKS_DIR)/si_delay_kept.log)"; \
	  exit 1; \
	fi

# BROKEN TWINS
# Each twin times a changed copy of saved parasitics at the functional mode and fast corner only, and passes only
# when the check fails for its own reason. The nets they change are found in the saved sessions of si-delay-check
# on the layout at hand: the clock leaf of the endpoint of least hold slack is the last net of its capture clock
# path, the net at that endpoint is the last data net of the same path, and each session probes its net of most
# coupling.
si_delay_saved = $(if $(1),$(SI_DELAY_KEPT_DIR),$(SI_DELAY_DIR)/timing)/timing_func_fast.tsv
si_delay_hold_net = awk -F'\t' '$$1 == "path_net" && $$2 == "min" && $$3 == "1" && $$4 == "$(1)" { net = $$5 } \
  END { gsub(/\\/, "", net); print net }'
si_delay_probe_net = awk -F'\t' '$$1 == "probe" && $$2 == "1" { net = $$3 } END { gsub(/\\/, "", net); print net }'

# $(1): twin folder, $(2): file for the net, $(3): awk command, $(4): saved session
define si_delay_find_net
	@test -s $(4) || { echo "SI DELAY BROKEN FAIL: no saved session $(4) (make si-delay-check)"; exit 1; }
	rm -rf $(1)
	mkdir -p $(1)
	@$(3) $(4) > $(2); [ -n "$$(cat $(2))" ] || \
	  { echo "SI DELAY BROKEN FAIL: no net found in $(4)"; exit 1; }
	@echo "# net $$(cat $(2)) found in $(4)"
endef

# Sign-off parasitics: the couplings of the clock leaf of the worst fast hold endpoint add up to
# SI_DELAY_BROKEN_COUPLING in a copy, on both nets of each pair, so the capture clock arrives late enough at the
# factors to fail hold. The copy also moves hold at factor 1 away from sign-off's, which the check reports too.
SI_DELAY_BROKEN_DIR = $(CHECKS_DIR)/si_delay_broken
SI_DELAY_BROKEN_LOG = $(SI_DELAY_BROKEN_DIR)/si_delay.log
SI_DELAY_BROKEN_COUPLING := 400fF

si-delay-check-broken:
	$(call checks_need_kit,$(CHECKS_KIT),SI DELAY)
	$(call si_delay_find_net,$(SI_DELAY_BROKEN_DIR),$(SI_DELAY_BROKEN_DIR)/net.txt,$(call si_delay_hold_net,capture),$(call si_delay_saved))
	@net=$$(cat $(SI_DELAY_BROKEN_DIR)/net.txt); status=0; \
	$(PYTHON) scripts/si_delay.py $(SI_DELAY_OPTIONS) --only func/fast \
	  --scale-coupling "$$net" $(SI_DELAY_BROKEN_COUPLING) --work $(SI_DELAY_BROKEN_DIR) \
	  --out $(SI_DELAY_BROKEN_DIR)/si_delay.txt > $(SI_DELAY_BROKEN_LOG) 2>&1 || status=$$?; \
	grep -E '^(# broken|FIGURE si_delay_hold|SI DELAY)' $(SI_DELAY_BROKEN_LOG); \
	if [ $$status = 1 ] && awk -v start='SI DELAY FAIL: func fast_1p32V_m40C hold at factor 2/0: ' \
	  -v net="most coupled nets $$net (capture" 'index($$0, start) == 1 && index($$0, net) { found = 1 } \
	  END { exit !found }' $(SI_DELAY_BROKEN_LOG); then \
	  echo "SI DELAY BROKEN: fails as expected, on hold behind $$net with $(SI_DELAY_BROKEN_COUPLING) of coupling"; \
	else \
	  echo "SI DELAY BROKEN FAIL: the check did not fail on hold behind $$net (exit $$status)"; exit 1; \
	fi

# Re-extraction, slack: as above, on the clock leaf of the worst fast hold endpoint of the re-extraction.
SI_DELAY_KEPT_SLACK_DIR = $(CHECKS_DIR)/si_delay_kept_slack_broken

.PHONY: si-delay-kept-slack-broken si-delay-kept-annotation-broken si-delay-kept-capacitance-broken \
  si-delay-kept-input-broken
si-delay-kept-slack-broken:
	$(call checks_need_kit,$(CHECKS_KIT),SI DELAY)
	$(call si_delay_find_net,$(SI_DELAY_KEPT_SLACK_DIR),$(SI_DELAY_KEPT_SLACK_DIR)/net.txt,$(call si_delay_hold_net,capture),$(call si_delay_saved,kept))
	@net=$$(cat $(SI_DELAY_KEPT_SLACK_DIR)/net.txt); status=0; \
	$(PYTHON) scripts/si_delay.py $(SI_DELAY_KEPT_OPTIONS) --only func/fast \
	  --scale-coupling "$$net" $(SI_DELAY_BROKEN_COUPLING) --work $(SI_DELAY_KEPT_SLACK_DIR) \
	  --out $(SI_DELAY_KEPT_SLACK_DIR)/si_delay.txt > $(SI_DELAY_KEPT_SLACK_DIR)/si_delay.log 2>&1 || status=$$?; \
	grep -E '^(# broken|FIGURE si_delay_kept_hold_func|SI DELAY)' $(SI_DELAY_KEPT_SLACK_DIR)/si_delay.log | cut -c 1-400; \
	if [ $$status = 1 ] && awk -v start='SI DELAY FAIL: func fast_1p32V_m40C hold at factor 2/0 on $(SI_DELAY_KEPT_LABEL): ' \
	  -v net="most coupled nets $$net (capture" 'index($$0, start) == 1 && index($$0, net) { found = 1 } \
	  END { exit !found }' $(SI_DELAY_KEPT_SLACK_DIR)/si_delay.log; then \
	  echo "SI DELAY BROKEN: fails as expected, on hold behind $$net with $(SI_DELAY_BROKEN_COUPLING) of coupling in the re-extraction"; \
	else \
	  echo "SI DELAY BROKEN FAIL: the check did not fail on hold behind $$net in the re-extraction (exit $$status)"; exit 1; \
	fi

# Re-extraction, annotation: the net at the worst fast hold endpoint is left out of a copy.
SI_DELAY_KEPT_ANNOTATION_DIR = $(CHECKS_DIR)/si_delay_kept_annotation_broken

si-delay-kept-annotation-broken:
	$(call checks_need_kit,$(CHECKS_KIT),SI DELAY)
	$(call si_delay_find_net,$(SI_DELAY_KEPT_ANNOTATION_DIR),$(SI_DELAY_KEPT_ANNOTATION_DIR)/net.txt,$(call si_delay_hold_net,data),$(call si_delay_saved,kept))
	@net=$$(cat $(SI_DELAY_KEPT_ANNOTATION_DIR)/net.txt); status=0; \
	$(PYTHON) scripts/si_delay.py $(SI_DELAY_KEPT_OPTIONS) --only func/fast --drop-net "$$net" \
	  --work $(SI_DELAY_KEPT_ANNOTATION_DIR) --out $(SI_DELAY_KEPT_ANNOTATION_DIR)/si_delay.txt \
	  > $(SI_DELAY_KEPT_ANNOTATION_DIR)/si_delay.log 2>&1 || status=$$?; \
	grep -E '^(# broken|SI DELAY)' $(SI_DELAY_KEPT_ANNOTATION_DIR)/si_delay.log | cut -c 1-400; \
	if [ $$status = 1 ] && awk -v line="SI DELAY FAIL: net $$net of the layout, with a driver and a load, is not annotated in " \
	  'index($$0, line) == 1 { found = 1 } END { exit !found }' $(SI_DELAY_KEPT_ANNOTATION_DIR)/si_delay.log; then \
	  echo "SI DELAY BROKEN: fails as expected, on $$net left out of the re-extraction"; \
	else \
	  echo "SI DELAY BROKEN FAIL: the check did not fail on $$net left out of the re-extraction (exit $$status)"; exit 1; \
	fi

# Re-extraction, capacitance: every capacitance of the net of most coupling is doubled in a copy.
SI_DELAY_KEPT_CAPACITANCE_DIR = $(CHECKS_DIR)/si_delay_kept_capacitance_broken
SI_DELAY_KEPT_CAPACITANCE_FACTOR := 2

si-delay-kept-capacitance-broken:
	$(call checks_need_kit,$(CHECKS_KIT),SI DELAY)
	$(call si_delay_find_net,$(SI_DELAY_KEPT_CAPACITANCE_DIR),$(SI_DELAY_KEPT_CAPACITANCE_DIR)/net.txt,$(si_delay_probe_net),$(call si_delay_saved,kept))
	@net=$$(cat $(SI_DELAY_KEPT_CAPACITANCE_DIR)/net.txt); status=0; \
	$(PYTHON) scripts/si_delay.py $(SI_DELAY_KEPT_OPTIONS) --only func/fast \
	  --scale-capacitance "$$net" $(SI_DELAY_KEPT_CAPACITANCE_FACTOR) --work $(SI_DELAY_KEPT_CAPACITANCE_DIR) \
	  --out $(SI_DELAY_KEPT_CAPACITANCE_DIR)/si_delay.txt > $(SI_DELAY_KEPT_CAPACITANCE_DIR)/si_delay.log 2>&1 || status=$$?; \
	grep -E '^(# broken|SI DELAY)' $(SI_DELAY_KEPT_CAPACITANCE_DIR)/si_delay.log | cut -c 1-400; \
	if [ $$status = 1 ] && awk -v line="SI DELAY FAIL: net $$net has " \
	  'index($$0, line) == 1 && index($$0, " fF of wire capacitance in ") { found = 1 } END { exit !found }' \
	  $(SI_DELAY_KEPT_CAPACITANCE_DIR)/si_delay.log; then \
	  echo "SI DELAY BROKEN: fails as expected, on $$net with $(SI_DELAY_KEPT_CAPACITANCE_FACTOR) times its capacitance"; \
	else \
	  echo "SI DELAY BROKEN FAIL: the check did not fail on the capacitance of $$net (exit $$status)"; exit 1; \
	fi

# Re-extraction, missing input: the slow corner's copy is taken from an empty folder, and the check must stop
# before any timer session.
SI_DELAY_KEPT_INPUT_DIR = $(CHECKS_DIR)/si_delay_kept_input_broken
SI_DELAY_KEPT_INPUT_SPEF = $(SI_DELAY_KEPT_INPUT_DIR)/missing/slow_1p08V_125C.spef

si-delay-kept-input-broken:
	$(call checks_need_kit,$(CHECKS_KIT),SI DELAY)
	rm -rf $(SI_DELAY_KEPT_INPUT_DIR)
	mkdir -p $(SI_DELAY_KEPT_INPUT_DIR)/missing
	@status=0; $(PYTHON) scripts/si_delay.py $(SI_DELAY_KEPT_OPTIONS) --spef-slow $(SI_DELAY_KEPT_INPUT_SPEF) \
	  --work $(SI_DELAY_KEPT_INPUT_DIR)/work --out $(SI_DELAY_KEPT_INPUT_DIR)/si_delay.txt \
	  > $(SI_DELAY_KEPT_INPUT_DIR)/si_delay.log 2>&1 || status=$$?; \
	grep -E '^SI DELAY' $(SI_DELAY_KEPT_INPUT_DIR)/si_delay.log; \
	expected="SI DELAY FAIL: missing or empty $$(cd $(SI_DELAY_KEPT_INPUT_DIR)/missing && pwd -P)/$(notdir $(SI_DELAY_KEPT_INPUT_SPEF))"; \
	if [ $$status = 1 ] && grep -qxF "$$expected" $(SI_DELAY_KEPT_INPUT_DIR)/si_delay.log \
	  && [ ! -e $(SI_DELAY_KEPT_INPUT_DIR)/work ]; then \
	  echo "SI DELAY BROKEN: fails as expected, on the missing slow parasitics of the re-extraction"; \
	else \
	  echo "SI DELAY BROKEN FAIL: the check did not stop on the missing slow parasitics (exit $$status)"; exit 1; \
	fi

# CROSSTALK DELAY PROBE
# The coupling-kept re-extraction above is judged by the check. The probe extracts the routed database again with
# further options, each variant in SI_PROBE_VARIANTS with those of SI_PROBE_OPTIONS_<variant>, and times it in the
# same way. The pairs variant adds the couplings between layers. Besides the slack, the report gives the share of
# the clock networks: the failing endpoints timed with the factors on the clock couplings only and on the others
# only, and the change of clock arrival at every register from factor 1 to the factors. The result is a report:
# the target fails only when a step cannot run or its output cannot be read, never on a negative slack.
SI_PROBE_DIR = $(CHECKS_DIR)/si_probe
SI_PROBE_VARIANTS ?= pairs
SI_PROBE_OPTIONS_pairs ?=
# The glitch analysis runs on the variants and with the options that the glitch check sets. It takes the margins of
# the glitch check when that has run, since the receivers are the same.
SI_PROBE_GLITCH_MARGINS = $(if $(wildcard $(CHECKS_DIR)/si_glitch/margins/margins.tsv),--margins $(CHECKS_DIR)/si_glitch/margins/margins.tsv)
SI_PROBE_FIRST_LINE := \# SI PROBE: a report, not a check. It fails only when a step cannot run (a missing input, a \
  crash, an unread output), never on a negative slack.

# One variant: extraction, coupling table with the copies for each corner, then timing at both factors with the
# breakdown of the failing endpoints. Every step records its seconds.
define si_probe_variant
	@if [ -z '$(strip $(SI_PROBE_OPTIONS_$(1)))' ]; then \
	  echo "SI PROBE FAIL: SI_PROBE_OPTIONS_$(1) is empty, so variant $(1) would repeat the coupling-kept extraction"; \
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
	  --figure-prefix si_probe_$(1)_coupling --jobs $(SI_COUPLING_JOBS) \
	  --work $(SI_PROBE_DIR)/$(1)/coupling --out $(SI_PROBE_DIR)/$(1)/si_coupling.txt \
	  > $(SI_PROBE_DIR)/$(1)/si_coupling.log 2>&1 || \
	  { tail -n 20 $(SI_PROBE_DIR)/$(1)/si_coupling.log; \
	    echo "SI PROBE FAIL: the $(1) coupling table did not finish ($(SI_PROBE_DIR)/$(1)/si_coupling.log)"; exit 1; }; \
	tail -n 1 $(SI_PROBE_DIR)/$(1)/si_coupling.log; \
	echo "coupling table $$(( $$(date +%s) - start ))" >> $(SI_PROBE_DIR)/$(1)/seconds.txt
	@start=$$(date +%s); \
	$(PYTHON) scripts/si_delay.py $(SI_DELAY_DESIGN) $(call si_delay_spefs,$(SI_PROBE_DIR)/$(1)/parasitics) \
	  $(SI_DELAY_MODES) --jobs $(CHECKS_THREADS) --signoff-dir $(SIGNOFF_DIR) --report \
	  --clock-nets $(SI_PROBE_DIR)/$(1)/clock_nets.txt --clock-arrivals --label 'the $(1) re-extraction' \
	  --check-name 'SI PROBE' \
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
	$(PYTHON) scripts/si_glitch.py $(SI_GLITCH_OPTIONS) $(SI_PROBE_GLITCH_MARGINS) $(SI_PROBE_GLITCH_OPTIONS_$(1)) \
	  --spef-slow $(SI_PROBE_DIR)/$(1)/parasitics/slow_1p08V_125C.spef \
	  --spef-fast $(SI_PROBE_DIR)/$(1)/parasitics/fast_1p32V_m40C.spef \
	  --layout-tool '$(PNR) -exit -no_splash -threads 1' --work $(SI_PROBE_DIR)/$(1)/glitch \
	  --out $(SI_PROBE_DIR)/$(1)/si_glitch.txt > $(SI_PROBE_DIR)/$(1)/si_glitch.log 2>&1 || status=$$?; \
	[ $$status = 0 ] && grep -qE '^SI GLITCH REPORT: [0-9]+ nets' $(SI_PROBE_DIR)/$(1)/si_glitch.log || \
	  { tail -n 20 $(SI_PROBE_DIR)/$(1)/si_glitch.log; \
	  echo "SI PROBE FAIL: the $(1) glitch analysis did not finish ($(SI_PROBE_DIR)/$(1)/si_glitch.log)"; exit 1; }; \
	grep -E '^SI GLITCH REPORT' $(SI_PROBE_DIR)/$(1)/si_glitch.log; \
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

# Broken: the rules file is missing, and the probe must stop at the extraction of the pairs variant.
SI_PROBE_BROKEN_DIR = $(CHECKS_DIR)/si_probe_broken
SI_PROBE_BROKEN_RULES = $(SI_PROBE_BROKEN_DIR)/missing.rules

si-probe-broken:
	$(call checks_need_kit,$(CHECKS_KIT),SI PROBE)
	rm -rf $(SI_PROBE_BROKEN_DIR)
	mkdir -p $(SI_PROBE_BROKEN_DIR)
	@status=0; $(MAKE) --no-print-directory si-probe SI_PROBE_VARIANTS=pairs SI_PROBE_RULES=$(SI_PROBE_BROKEN_RULES) \
	  CHECKS_DIR=$(SI_PROBE_BROKEN_DIR)/checks > $(SI_PROBE_BROKEN_DIR)/si_probe.log 2>&1 || status=$$?; \
	grep -E '^(SI PROBE|\[ERROR)' $(SI_PROBE_BROKEN_DIR)/si_probe.log; \
	if [ $$status != 0 ] && grep -q '^SI PROBE FAIL: the pairs extraction ended' $(SI_PROBE_BROKEN_DIR)/si_probe.log \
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
