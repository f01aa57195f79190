# GLITCH ON CRITICAL NETS
# Crosstalk glitches on the nets where one is a functional fault: both clock networks, the synchronized resets,
# the scan enable and test mode trees, and the enable pins of the SRAMs. Each net is first held to a charge-sharing
# bound, and only those over the smallest noise margin of their receivers are simulated with their driver. The
# parasitics are those of the sign-off run, at the slow and fast corners at which the margins are found.
SIGNOFF_DIR ?= build/signoff/bicske_sync
SI_GLITCH_DIR = $(CHECKS_DIR)/si_glitch
SI_GLITCH_PARASITICS = $(SIGNOFF_DIR)/parasitics
SI_GLITCH_SDC_HELPER := /opt/signoff/sdc.tcl
SI_GLITCH_SYNCHRONIZERS := u_core_rst.stage[1] u_ring_if.ring_reset.stage[1]
SI_GLITCH_OPTIONS = --database $(CHECKS_PNR_DIR)/9_final.odb \
  --libs-slow $(CHECKS_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(KIT_MACRO_LIB_SLOW) \
  --libs-fast $(CHECKS_PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(KIT_MACRO_LIB_FAST) \
  --spef-slow $(SI_GLITCH_PARASITICS)/slow_1p08V_125C.spef \
  --modes func=constraints/func.sdc shift=constraints/shift.sdc --sdc-helper $(SI_GLITCH_SDC_HELPER) \
  --reset-synchronizers $(foreach register,$(SI_GLITCH_SYNCHRONIZERS),'$(register)') \
  --macros $(KIT_MACROS) --macro-count $(CHECKS_MACROS) --buffer-pattern '$(KIT_BUFFER_PATTERN)' \
  --port-driver $(KIT_PORT_DRIVER):X --jobs $(CHECKS_THREADS)

.PHONY: si-glitch-check si-glitch-check-broken
si-glitch-check:
	$(call checks_need_kit,$(CHECKS_KIT),SI GLITCH)
	$(PYTHON) scripts/si_glitch.py $(SI_GLITCH_OPTIONS) --spef-fast $(SI_GLITCH_PARASITICS)/fast_1p32V_m40C.spef \
	  --layout-tool '$(PNR) -exit -no_splash -threads 1' --work $(SI_GLITCH_DIR) --out $(CHECKS_DIR)/si_glitch.txt \
	  2>&1 | tee $(CHECKS_DIR)/si_glitch.log; exit $${PIPESTATUS[0]}

# Broken: in a copy of the fast parasitics, every coupling capacitance of the clock branch that reaches the first
# capture window's SRAM is 1000 times its value, on both nets of each pair. The D_NET totals are left as they were,
# since the check sums the capacitances itself. The run takes the saved timer tables and margins, and the
# simulation of every victim whose input did not change, so that only the changed ones are simulated again. The
# check must fail on that branch over its margin, and this target passes only when it does.
SI_GLITCH_BROKEN_DIR = $(CHECKS_DIR)/si_glitch_broken
SI_GLITCH_BROKEN_LOG = $(SI_GLITCH_BROKEN_DIR)/si_glitch.log
SI_GLITCH_BROKEN_PIN := g_cap[0].u_mem.macro/A_CLK
SI_GLITCH_BROKEN_FACTOR := 1000
SI_GLITCH_BROKEN_SPEF = $(SI_GLITCH_BROKEN_DIR)/fast_1p32V_m40C.spef

si-glitch-check-broken:
	$(call checks_need_kit,$(CHECKS_KIT),SI GLITCH)
	@test -f $(SI_GLITCH_DIR)/tables/tables.json -a -s $(SI_GLITCH_DIR)/margins/margins.tsv || \
	  { echo "SI GLITCH BROKEN FAIL: no saved tables or margins in $(SI_GLITCH_DIR) (make si-glitch-check)"; exit 1; }
	rm -rf $(SI_GLITCH_BROKEN_DIR)
	mkdir -p $(SI_GLITCH_BROKEN_DIR)
	@awk -F'\t' -v pin='$(SI_GLITCH_BROKEN_PIN)' '$$2 == pin { gsub(/\\/, "", $$1); print $$1 }' \
	  $(SI_GLITCH_DIR)/tables/pins_func_fast.tsv > $(SI_GLITCH_BROKEN_DIR)/net.txt
	@test -s $(SI_GLITCH_BROKEN_DIR)/net.txt || \
	  { echo "SI GLITCH BROKEN FAIL: no net on $(SI_GLITCH_BROKEN_PIN) in the saved tables"; exit 1; }
	awk -v net="$$(cat $(SI_GLITCH_BROKEN_DIR)/net.txt)" -v factor=$(SI_GLITCH_BROKEN_FACTOR) \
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
	  END { exit id == "" || scaled == 0 }' \
	  $(SI_GLITCH_PARASITICS)/fast_1p32V_m40C.spef $(SI_GLITCH_PARASITICS)/fast_1p32V_m40C.spef \
	  > $(SI_GLITCH_BROKEN_SPEF) || \
	  { echo "SI GLITCH BROKEN FAIL: no coupling of the net on $(SI_GLITCH_BROKEN_PIN) in the fast parasitics"; exit 1; }
	@net=$$(cat $(SI_GLITCH_BROKEN_DIR)/net.txt); status=0; \
	$(PYTHON) scripts/si_glitch.py $(SI_GLITCH_OPTIONS) --spef-fast $(SI_GLITCH_BROKEN_SPEF) \
	  --tables $(SI_GLITCH_DIR)/tables --margins $(SI_GLITCH_DIR)/margins/margins.tsv \
	  --reuse-simulations $(SI_GLITCH_DIR)/simulations --work $(SI_GLITCH_BROKEN_DIR) \
	  --out $(SI_GLITCH_BROKEN_DIR)/si_glitch.txt > $(SI_GLITCH_BROKEN_LOG) 2>&1 || status=$$?; \
	grep -E '^(FIGURE si_glitch_(over|worst_peak_fast)|SI GLITCH)' $(SI_GLITCH_BROKEN_LOG); \
	if [ $$status = 1 ] && awk -v line="SI GLITCH FAIL: $$net over its margin at the fast corner" \
	  'index($$0, line) == 1 { found = 1 } END { exit !found }' $(SI_GLITCH_BROKEN_LOG); then \
	  echo "SI GLITCH BROKEN: fails as expected, on $$net ($(SI_GLITCH_BROKEN_PIN)) with $(SI_GLITCH_BROKEN_FACTOR) times its coupling"; \
	else \
	  echo "SI GLITCH BROKEN FAIL: the check did not fail on $$net ($(SI_GLITCH_BROKEN_PIN)) over its margin (exit $$status)"; exit 1; \
	fi
