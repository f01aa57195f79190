# bicske_sync build: model cases, bench, synthesis, layout and sign-off
SHELL := /bin/bash
ROOT  := $(CURDIR)
BUILD := build
THREADS ?= 4

include tools/tools.mk

include flow/synth.mk
include flow/pnr.mk
-include flow/route.mk
-include flow/checks.mk
-include flow/handoff.mk
include flow/eco1.mk
include flow/eco1_layout.mk

# TOOLS
.PHONY: tools-check
tools-check:
	@for tool in $(SYNTH) $(PNR) $(SIM) $(EQUIV); do command -v $$tool >/dev/null || { echo "missing tool: $$tool"; exit 1; }; done

# MODEL AND CASES
.PHONY: cases
cases:
	python3 model/make_cases.py

# BENCH
.PHONY: bench test
bench:
	signoff run signoff/bicske_sync.toml --only lock,design,bench --out $(BUILD)/signoff/bench

# The README's test command: the bench on the RTL through sign-off, with coverage (from RTL freeze on) and mutants.
test:
	signoff run signoff/bicske_sync.toml --only lock,design,bench,coverage,mutants -j 8 --out $(BUILD)/signoff/test

# SIGN-OFF
.PHONY: early signoff
early: $(PLACED_DEF)
	signoff run signoff/bicske_sync.toml --early $(PLACED_DEF) --out $(BUILD)/signoff/early

# Every result from a clean checkout: release 1.1 to GDS and its hand-off views, then ECO 1 on its routed
# database, then the sign-off command on both configurations, recorded, beside the project's own checks on the ECO
# layout. Thread counts are pinned so that a rebuild repeats. Each own check is reported by name and any failure
# fails the target. The exceptions report judges nothing, so it is listed as written, and it fails the target only
# when it can't be made.
SIGNOFF_THREADS := 5
ECO1_SIGNOFF_THREADS := 6
SIGNOFF_CHECKS := lanes-check cases-check check-cells check-clocks check-xreset check-scan check-scan-release11 \
  check-idle-power check-port shift-power intake-check eco1-equiv-release11 eco1-equiv-layout-release11 eco1-paths
SIGNOFF_REPORTS := exceptions-report
SIGNOFF_CHECKS_VARS := CHECKS_PNR_DIR=$(ECO1_DIR)/pnr CHECKS_DIR=$(BUILD)/checks_eco1
SIGNOFF_LOGS := $(BUILD)/checks_eco1/logs

.PHONY: signoff signoff-command eco1-signoff-command signoff-checks
signoff:
	$(MAKE) synth synth-sky130 pnr-final pnr-gds handoff
	$(MAKE) eco1-rtl eco1-synth eco1-synth-sky130 eco1-layout eco1-views
	$(MAKE) -j 3 signoff-command eco1-signoff-command signoff-checks

signoff-command:
	signoff run signoff/bicske_sync.toml -j $(SIGNOFF_THREADS) --record --out $(BUILD)/signoff/bicske_sync 2>&1 \
	  | tee $(BUILD)/signoff.log > /dev/null; status=$${PIPESTATUS[0]}; tail -3 $(BUILD)/signoff.log; exit $$status

eco1-signoff-command:
	signoff run signoff/bicske_sync_eco1.toml -j $(ECO1_SIGNOFF_THREADS) --record --out $(BUILD)/signoff/bicske_sync_eco1 \
	  2>&1 | tee $(BUILD)/signoff_eco1.log > /dev/null; status=$${PIPESTATUS[0]}; tail -3 $(BUILD)/signoff_eco1.log; \
	  exit $$status

signoff-checks:
	@mkdir -p $(SIGNOFF_LOGS); status=0; failed=; \
	for check in $(SIGNOFF_CHECKS); do \
	  $(MAKE) $$check $(SIGNOFF_CHECKS_VARS) > $(SIGNOFF_LOGS)/$$check.log 2>&1 && echo "own check $$check: PASS" \
	    || { echo "own check $$check: FAIL"; failed="$$failed $$check"; status=1; }; \
	done; \
	for report in $(SIGNOFF_REPORTS); do \
	  $(MAKE) $$report $(SIGNOFF_CHECKS_VARS) > $(SIGNOFF_LOGS)/$$report.log 2>&1 && echo "report $$report: written" \
	    || { echo "report $$report: FAIL"; failed="$$failed $$report"; status=1; }; \
	done; \
	[ $$status = 0 ] || { echo "failed:$$failed (logs in $(SIGNOFF_LOGS))"; }; exit $$status

# EQUIVALENCE OF THE PLACED NETLIST AND THE RTL
# The last netlist of the placement flow, scan chains stitched, against the RTL in functional mode.
equiv-placed: $(PNR_DIR)/equiv.done

$(PNR_DIR)/equiv.sha: $(PNR_DIR)/5_place.odb FORCE
	$(call content_stamp,$(PNR_DIR)/5_place.v $(RTL_IHP) tools/equiv.sh,$(EQUIV_CMD))

$(PNR_DIR)/equiv.done: $(PNR_DIR)/equiv.sha
	@rm -f $@
	EQUIV_SCAN=1 $(EQUIV_CMD) $(SYNTH_DIR)/kit/kit.mk $(PNR_DIR)/5_place.v $(SYNTH_DIR)/hints $(PNR_DIR)/equiv $(RTL_IHP)
	@touch $@

# CONTINUOUS INTEGRATION FLOW
# Synthesis to a placed design, held to the floorplan and scan targets, the constraints checked early in every
# mode, and the placed netlist proved equal to the RTL.
.PHONY: ci-flow cases-check log-check
ci-flow: synth pnr-place log-check pnr-check pnr-picture early equiv-placed

log-check: $(PNR_DIR)/5_place.odb
	$(LOG_CHECK) $(PNR_DIR)/logs/*.log

# The committed cases must be what their generator writes. The generator writes into a copy that holds no cases,
# so a case that it no longer writes shows up in the comparison too.
CASES_COMMITTED ?= tests/cases
CASES_WORK ?= $(BUILD)/cases-check

.PHONY: cases-check-broken
cases-check:
	rm -rf $(CASES_WORK)
	mkdir -p $(CASES_WORK)
	cp -r model rtl $(CASES_WORK)/
	cd $(CASES_WORK) && python3 model/make_cases.py > make_cases.log
	diff -r $(CASES_COMMITTED) $(CASES_WORK)/tests/cases || \
	  { echo "CASES FAIL: $(CASES_COMMITTED) differs from what the model writes"; exit 1; }
	@echo "CASES PASS: $(CASES_COMMITTED) is what the model writes"
	python3 model/check_loops.py --bit-accurate

# Broken: one expected output word of the workload case is changed in a copy of the committed cases.
cases-check-broken:
	rm -rf $(BUILD)/cases-check-broken
	mkdir -p $(BUILD)/cases-check-broken
	cp -r tests/cases $(BUILD)/cases-check-broken/committed
	sed -i '10y/0123456789abcdef/123456789abcdef0/' $(BUILD)/cases-check-broken/committed/workload/expect_out.hex
	$(MAKE) --no-print-directory cases-check CASES_COMMITTED=$(BUILD)/cases-check-broken/committed \
	  CASES_WORK=$(BUILD)/cases-check-broken/work

# ELABORATION GUARD
# LANES outside 16 to 25 must stop elaboration. Kit cells and macros have no model here, so errors on them are
# set aside and only the guard's own module is looked for.
LINT = verilator --lint-only -Wno-fatal -Wno-lint -Wno-style --top-module bicske_sync

.PHONY: lanes-check
lanes-check:
	@mkdir -p $(BUILD)/lanes
	@for lanes in 16 25 26; do $(LINT) -GLANES=$$lanes $(RTL_IHP) > $(BUILD)/lanes/$$lanes.log 2>&1 || true; done
	@for lanes in 16 25; do \
	  if grep -v -E "sg13g2_|RM_IHPSG13|Exiting due to" $(BUILD)/lanes/$$lanes.log | grep -q "%Error"; then \
	    echo "LANES=$$lanes does not elaborate"; exit 1; fi; \
	  if grep -q lanes_out_of_range $(BUILD)/lanes/$$lanes.log; then echo "LANES=$$lanes stopped by the guard"; exit 1; fi; \
	done
	@grep -q lanes_out_of_range_16_to_25 $(BUILD)/lanes/26.log || { echo "LANES=26 was not stopped"; exit 1; }
	@echo "lanes-check: 16 and 25 elaborate, 26 stops"
