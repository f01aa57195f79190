# GLITCH ON CRITICAL NETS
# Crosstalk glitches on the nets where one is a functional fault: both clock networks, the synchronized resets,
# the scan enable and test mode trees, and the enable pins of the SRAMs. Each net is first held to a charge-sharing
# bound, and only those over the smallest noise margin of their receivers are simulated with their driver. The
# check judges two parasitics sets at the slow and fast corners, at which the margins are found: those of the
# sign-off run, and the layout tool's own re-extraction that keeps couplings at every spacing (SI_KEPT_DIR). The
# check makes that re-extraction where it is missing or out of date, and a failed one leaves the kept copies
# missing, on which the check fails. Both sets have the same receivers, so the second takes the margins of the
# first.
SIGNOFF_DIR ?= build/signoff/bicske_sync
SI_KEPT_DIR ?= $(CHECKS_DIR)/si_kept
SI_GLITCH_DIR = $(CHECKS_DIR)/si_glitch
SI_GLITCH_KEPT_DIR = $(CHECKS_DIR)/si_glitch_kept
SI_GLITCH_PARASITICS = $(SIGNOFF_DIR)/parasitics
SI_GLITCH_KEPT_PARASITICS = $(SI_KEPT_DIR)/parasitics
SI_GLITCH_SDC_HELPER := /opt/signoff/sdc.tcl
SI_GLITCH_SYNCHRONIZERS := u_core_rst.stage[1] u_ring_if.ring_reset.stage[1]
SI_GLITCH_LAYOUT_TOOL = --layout-tool '$(PNR) -exit -no_splash -threads 1'
# The trees are followed through buffers, inverters and the hold delay cells that the layout's repair puts on
# them (the crosstalk stage puts one between a reset synchronizer and its tree).
SI_GLITCH_TREE_CELLS = ($(KIT_BUFFER_PATTERN))|sg13g2_dlygate4sd\d_1
SI_GLITCH_OPTIONS = --database $(CHECKS_PNR_DIR)/9_final.odb \
  --libs-slow $(CHECKS_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(KIT_MACRO_LIB_SLOW) \
  --libs-fast $(CHECKS_PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(KIT_MACRO_LIB_FAST) \
  --modes func=constraints/func.sdc shift=constraints/shift.sdc --sdc-helper $(SI_GLITCH_SDC_HELPER) \
  --reset-synchronizers $(foreach register,$(SI_GLITCH_SYNCHRONIZERS),'$(register)') \
  --macros $(KIT_MACROS) --macro-count $(CHECKS_MACROS) --buffer-pattern '$(SI_GLITCH_TREE_CELLS)' \
  --port-driver $(KIT_PORT_DRIVER):X --jobs $(CHECKS_THREADS)
si_glitch_spefs = --spef-slow $(1)/slow_1p08V_125C.spef --spef-fast $(1)/fast_1p32V_m40C.spef

# The re-extraction puts about five times as many victims over the bound, so the simulations of each set get a
# wall time and a disk limit. On this check every victim over the bound must be simulated, so a limit reached
# fails it.
SI_GLITCH_LIMITS := --simulation-budget 600 --simulation-disk-mb 3000

# $(1): folder of the coupling-kept copies, $(2): work folder, $(3): further options
define si_glitch_kept
	margins=$(SI_GLITCH_DIR)/margins/margins.tsv; \
	  $(PYTHON) scripts/si_glitch.py $(SI_GLITCH_OPTIONS) $(call si_glitch_spefs,$(1)) $(SI_GLITCH_LIMITS) \
	  --name kept --figure-prefix si_glitch_kept $$(test -s $$margins && echo --margins $$margins) $(3) \
	  --work $(2) --out $(2).txt
endef

.PHONY: si-glitch-check si-glitch-check-broken si-glitch-check-kept-broken si-glitch-check-unannotated-broken \
  si-glitch-check-missing-broken
si-glitch-check:
	$(call checks_need_kit,$(CHECKS_KIT),SI GLITCH)
	-$(MAKE) --no-print-directory si-kept
	@signoff=0; kept=0; \
	$(PYTHON) scripts/si_glitch.py $(SI_GLITCH_OPTIONS) $(call si_glitch_spefs,$(SI_GLITCH_PARASITICS)) \
	  $(SI_GLITCH_LIMITS) $(SI_GLITCH_LAYOUT_TOOL) --work $(SI_GLITCH_DIR) --out $(CHECKS_DIR)/si_glitch.txt \
	  2>&1 | tee $(CHECKS_DIR)/si_glitch.log; signoff=$${PIPESTATUS[0]}; \
	$(call si_glitch_kept,$(SI_GLITCH_KEPT_PARASITICS),$(SI_GLITCH_KEPT_DIR),$(SI_GLITCH_LAYOUT_TOOL)) \
	  2>&1 | tee $(CHECKS_DIR)/si_glitch_kept.log; kept=$${PIPESTATUS[0]}; \
	if [ $$signoff != 0 ] || [ $$kept != 0 ]; then \
	  echo "SI GLITCH FAIL: sign-off parasitics exit $$signoff, coupling-kept re-extraction exit $$kept ($(CHECKS_DIR)/si_glitch.log, $(CHECKS_DIR)/si_glitch_kept.log)"; \
	  exit 1; \
	fi

# BROKEN TWINS
# Each twin breaks a copy of one input and passes only when the check fails on that input with its own message.
# Those that reach the parasitics take the saved timer tables and margins, and the simulation of every victim
# whose input did not change, so that only the changed ones are simulated again. The critical net is the memory
# enable of the first capture window's SRAM, found by its pin in the tables of the layout at hand. The SRAM clock
# branches are routed at a wide spacing, so the sign-off parasitics give them no coupling to scale.
SI_GLITCH_BROKEN_PIN := g_cap[0].u_mem.macro/A_MEN
SI_GLITCH_BROKEN_FACTOR := 1000

# $(1): saved tables, $(2): twin folder. Writes the net's name to $(2)/net.txt, or stops when no net is on the pin.
define si_glitch_broken_net
	@test -f $(1)/tables.json -a -s $(SI_GLITCH_DIR)/margins/margins.tsv || \
	  { echo "SI GLITCH BROKEN FAIL: no saved tables in $(1) or margins in $(SI_GLITCH_DIR) (make si-glitch-check)"; exit 1; }
	rm -rf $(2)
	mkdir -p $(2)
	@awk -F'\t' -v pin='$(SI_GLITCH_BROKEN_PIN)' '$$2 == pin { gsub(/\\/, "", $$1); print $$1 }' \
	  $(1)/pins_func_fast.tsv > $(2)/net.txt
	@test -s $(2)/net.txt || { echo "SI GLITCH BROKEN FAIL: no net on $(SI_GLITCH_BROKEN_PIN) in $(1)"; exit 1; }
endef

# $(1): parasitics, $(2): copy, $(3): net file. Every coupling capacitance of the net is $(SI_GLITCH_BROKEN_FACTOR)
# times its value, on both nets of each pair. The D_NET totals are left as they were, since the check sums the
# capacitances itself.
define si_glitch_scale
	awk -v net="$$(cat $(3))" -v factor=$(SI_GLITCH_BROKEN_FACTOR) \
	  'FNR == 1 { pass++ } \
	  pass == 1 && /^\*NAME_MAP/ { map = 1; next } \
	  pass == 1 && map && !/^\*[0-9]/ { map = 0 } \
	  pass == 1 && map { name = $$2; gsub(/\\/, "", name); if (name == net) id = $$1 } \
	  pass == 1 && /^\*D_NET/ { inside = ($$2 == id) } \
	  pass == 1 && inside && /^\*[IP] / { own[$$2] } \
	  pass == 1 && inside && /^[0-9]/ { for (i = 2; i < NF; i++) if (NF == 3 || $$i ~ "^\\" id ":") own[$$i] } \
	  pass == 1 { next } \
	  /^\*CAP/ { cap = 1 } /^\*(RES|END|CONN|D_NET)/ { cap = 0 } \
	  cap && NF == 4 && ($$2 in own || $$3 in own) { $$4 = sprintf("%g", $$4 * factor); scaled++ } \
	  { print } \
	  END { exit id == "" || scaled == 0 }' $(1) $(1) > $(2) || \
	  { echo "SI GLITCH BROKEN FAIL: no coupling of $$(cat $(3)) in $(1)"; exit 1; }
endef

# $(1): log, $(2): exit status, $(3): expected line start, $(4): what was broken
define si_glitch_expect
	grep -E '^(FIGURE si_glitch_(kept_)?(over|worst_peak_fast)|SI GLITCH)' $(1); \
	if [ $(2) = 1 ] && awk -v line="$(3)" 'index($$0, line) == 1 { found = 1 } END { exit !found }' $(1); then \
	  echo "SI GLITCH BROKEN: fails as expected, on $(4)"; \
	else \
	  echo "SI GLITCH BROKEN FAIL: the check did not fail on $(4) (exit $(2))"; exit 1; \
	fi
endef

# Broken: the sign-off fast parasitics with the critical net's coupling scaled up. The check must fail on that net
# over its margin.
SI_GLITCH_BROKEN_DIR = $(CHECKS_DIR)/si_glitch_broken
SI_GLITCH_BROKEN_LOG = $(SI_GLITCH_BROKEN_DIR)/si_glitch.log
SI_GLITCH_BROKEN_LINE = SI GLITCH FAIL: $$net over its margin at the fast corner
SI_GLITCH_BROKEN_CASE = $$net ($(SI_GLITCH_BROKEN_PIN)) with $(SI_GLITCH_BROKEN_FACTOR) times its coupling

si-glitch-check-broken:
	$(call checks_need_kit,$(CHECKS_KIT),SI GLITCH)
	$(call si_glitch_broken_net,$(SI_GLITCH_DIR)/tables,$(SI_GLITCH_BROKEN_DIR))
	$(call si_glitch_scale,$(SI_GLITCH_PARASITICS)/fast_1p32V_m40C.spef,$(SI_GLITCH_BROKEN_DIR)/fast_1p32V_m40C.spef,$(SI_GLITCH_BROKEN_DIR)/net.txt)
	@net=$$(cat $(SI_GLITCH_BROKEN_DIR)/net.txt); status=0; \
	$(PYTHON) scripts/si_glitch.py $(SI_GLITCH_OPTIONS) --spef-slow $(SI_GLITCH_PARASITICS)/slow_1p08V_125C.spef \
	  --spef-fast $(SI_GLITCH_BROKEN_DIR)/fast_1p32V_m40C.spef $(SI_GLITCH_LIMITS) \
	  --tables $(SI_GLITCH_DIR)/tables --margins $(SI_GLITCH_DIR)/margins/margins.tsv \
	  --reuse-simulations $(SI_GLITCH_DIR)/simulations --work $(SI_GLITCH_BROKEN_DIR) \
	  --out $(SI_GLITCH_BROKEN_DIR)/si_glitch.txt > $(SI_GLITCH_BROKEN_LOG) 2>&1 || status=$$?; \
	$(call si_glitch_expect,$(SI_GLITCH_BROKEN_LOG),$$status,$(SI_GLITCH_BROKEN_LINE),$(SI_GLITCH_BROKEN_CASE))

# Broken: the same on the kept fast copy, with the tables, margins and simulations of the kept run.
SI_GLITCH_KEPT_BROKEN_DIR = $(CHECKS_DIR)/si_glitch_kept_broken
SI_GLITCH_KEPT_SAVED = --tables $(SI_GLITCH_KEPT_DIR)/tables --reuse-simulations $(SI_GLITCH_KEPT_DIR)/simulations

si-glitch-check-kept-broken:
	$(call checks_need_kit,$(CHECKS_KIT),SI GLITCH)
	$(call si_glitch_broken_net,$(SI_GLITCH_KEPT_DIR)/tables,$(SI_GLITCH_KEPT_BROKEN_DIR))
	mkdir -p $(SI_GLITCH_KEPT_BROKEN_DIR)/parasitics
	ln -sf $(abspath $(SI_GLITCH_KEPT_PARASITICS)/slow_1p08V_125C.spef) $(SI_GLITCH_KEPT_BROKEN_DIR)/parasitics/
	$(call si_glitch_scale,$(SI_GLITCH_KEPT_PARASITICS)/fast_1p32V_m40C.spef,$(SI_GLITCH_KEPT_BROKEN_DIR)/parasitics/fast_1p32V_m40C.spef,$(SI_GLITCH_KEPT_BROKEN_DIR)/net.txt)
	@net=$$(cat $(SI_GLITCH_KEPT_BROKEN_DIR)/net.txt); status=0; \
	$(call si_glitch_kept,$(SI_GLITCH_KEPT_BROKEN_DIR)/parasitics,$(SI_GLITCH_KEPT_BROKEN_DIR)/si_glitch_kept,$(SI_GLITCH_KEPT_SAVED)) \
	  > $(SI_GLITCH_KEPT_BROKEN_DIR)/si_glitch_kept.log 2>&1 || status=$$?; \
	$(call si_glitch_expect,$(SI_GLITCH_KEPT_BROKEN_DIR)/si_glitch_kept.log,$$status,SI GLITCH FAIL: kept: $$net over its margin at the fast corner,$(SI_GLITCH_BROKEN_CASE) in the kept re-extraction)

# Broken: the kept fast copy without the D_NET of the critical net. The check must fail on that net unannotated.
SI_GLITCH_UNANNOTATED_DIR = $(CHECKS_DIR)/si_glitch_unannotated_broken

si-glitch-check-unannotated-broken:
	$(call checks_need_kit,$(CHECKS_KIT),SI GLITCH)
	$(call si_glitch_broken_net,$(SI_GLITCH_KEPT_DIR)/tables,$(SI_GLITCH_UNANNOTATED_DIR))
	mkdir -p $(SI_GLITCH_UNANNOTATED_DIR)/parasitics
	ln -sf $(abspath $(SI_GLITCH_KEPT_PARASITICS)/slow_1p08V_125C.spef) $(SI_GLITCH_UNANNOTATED_DIR)/parasitics/
	awk -v net="$$(cat $(SI_GLITCH_UNANNOTATED_DIR)/net.txt)" \
	  'FNR == 1 { pass++ } \
	  pass == 1 && /^\*NAME_MAP/ { map = 1; next } \
	  pass == 1 && map && !/^\*[0-9]/ { map = 0 } \
	  pass == 1 && map { name = $$2; gsub(/\\/, "", name); if (name == net) id = $$1 } \
	  pass == 1 { next } \
	  /^\*D_NET/ && $$2 == id { skip = 1; removed++ } \
	  !skip { print } \
	  /^\*END/ { skip = 0 } \
	  END { exit id == "" || removed != 1 }' \
	  $(SI_GLITCH_KEPT_PARASITICS)/fast_1p32V_m40C.spef $(SI_GLITCH_KEPT_PARASITICS)/fast_1p32V_m40C.spef \
	  > $(SI_GLITCH_UNANNOTATED_DIR)/parasitics/fast_1p32V_m40C.spef || \
	  { echo "SI GLITCH BROKEN FAIL: no D_NET of $$(cat $(SI_GLITCH_UNANNOTATED_DIR)/net.txt) in $(SI_GLITCH_KEPT_PARASITICS)/fast_1p32V_m40C.spef"; exit 1; }
	@net=$$(cat $(SI_GLITCH_UNANNOTATED_DIR)/net.txt); status=0; \
	$(call si_glitch_kept,$(SI_GLITCH_UNANNOTATED_DIR)/parasitics,$(SI_GLITCH_UNANNOTATED_DIR)/si_glitch_kept,$(SI_GLITCH_KEPT_SAVED)) \
	  > $(SI_GLITCH_UNANNOTATED_DIR)/si_glitch_kept.log 2>&1 || status=$$?; \
	$(call si_glitch_expect,$(SI_GLITCH_UNANNOTATED_DIR)/si_glitch_kept.log,$$status,SI GLITCH FAIL: kept: $$net is not annotated in $(SI_GLITCH_UNANNOTATED_DIR)/parasitics/fast_1p32V_m40C.spef,$$net left out of the kept re-extraction)

# Broken: a kept folder that holds the slow copy and no fast one. The check must stop on the missing file.
SI_GLITCH_MISSING_DIR = $(CHECKS_DIR)/si_glitch_missing_broken

si-glitch-check-missing-broken:
	$(call checks_need_kit,$(CHECKS_KIT),SI GLITCH)
	rm -rf $(SI_GLITCH_MISSING_DIR)
	mkdir -p $(SI_GLITCH_MISSING_DIR)/parasitics
	ln -sf $(abspath $(SI_GLITCH_KEPT_PARASITICS)/slow_1p08V_125C.spef) $(SI_GLITCH_MISSING_DIR)/parasitics/
	@status=0; \
	$(call si_glitch_kept,$(SI_GLITCH_MISSING_DIR)/parasitics,$(SI_GLITCH_MISSING_DIR)/si_glitch_kept,$(SI_GLITCH_LAYOUT_TOOL)) \
	  > $(SI_GLITCH_MISSING_DIR)/si_glitch_kept.log 2>&1 || status=$$?; \
	$(call si_glitch_expect,$(SI_GLITCH_MISSING_DIR)/si_glitch_kept.log,$$status,SI GLITCH FAIL: kept: missing or empty $(SI_GLITCH_MISSING_DIR)/parasitics/fast_1p32V_m40C.spef,the missing kept fast parasitics)

# PROBE VARIANT WITH COUPLINGS BETWEEN LAYERS
# The probe's second variant stays a report. Every victim gets its bound, and those over it are simulated, worst
# bound against margin first, until the wall-time budget is spent. The rest are listed as not simulated. The
# report fails only when a step cannot run or its output cannot be read, a failed simulation included, and it is
# written in full before it fails. A victim there has hundreds of aggressors, and a run takes about 0.5 s of wall
# time on four threads, against 0.3 s on the coupling-kept set, so release 2.1's 2,436 runs fit in the budget.
SI_PROBE_GLITCH_VARIANTS := pairs
SI_PROBE_GLITCH_OPTIONS_pairs := --name pairs --figure-prefix si_probe_pairs_glitch --report-only \
  --simulation-budget 1200 --simulation-disk-mb 6000
