# CROSSTALK CAUSES
# A report beside the crosstalk delay check: every endpoint that fails at the factors on the coupling-kept
# re-extraction, with the nets that take its loss, their drivers, wires and aggressors. It reads the re-extraction
# that the crosstalk delay check leaves (make si-kept), and fails only when a step cannot run, never on a slack.
SI_CAUSES_DIR = $(CHECKS_DIR)/si_causes

.PHONY: si-causes
si-causes:
	$(call checks_need_kit,$(CHECKS_KIT),SI CAUSES)
	rm -rf $(SI_CAUSES_DIR)
	$(PYTHON) scripts/si_causes.py --database $(CHECKS_PNR_DIR)/9_final.odb --def $(CHECKS_PNR_DIR)/final.def \
	  --libs-slow $(CHECKS_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(KIT_MACRO_LIB_SLOW) \
	  --libs-typical $(CHECKS_PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(KIT_MACRO_LIB_TYPICAL) \
	  --libs-fast $(CHECKS_PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(KIT_MACRO_LIB_FAST) \
	  $(call si_delay_spefs,$(SI_KEPT_DIR)/parasitics) \
	  --mode func=constraints/func.sdc --mode shift=constraints/shift.sdc --helper /opt/signoff/sdc.tcl \
	  --clock-nets $(SI_KEPT_DIR)/clock_nets.txt --nets-table $(SI_KEPT_DIR)/coupling/nets_func_slow.tsv \
	  --layout-tool '$(PNR) -exit -no_splash -threads 1' --jobs $(CHECKS_THREADS) \
	  --work $(SI_CAUSES_DIR) --out $(CHECKS_DIR)/si_causes.txt 2>&1 | tee $(CHECKS_DIR)/si_causes.log; \
	  exit $${PIPESTATUS[0]}

# Broken: the re-extraction is missing, and the report must stop before any session.
SI_CAUSES_BROKEN_DIR = $(CHECKS_DIR)/si_causes_broken

.PHONY: si-causes-broken
si-causes-broken:
	$(call checks_need_kit,$(CHECKS_KIT),SI CAUSES)
	rm -rf $(SI_CAUSES_BROKEN_DIR)
	mkdir -p $(SI_CAUSES_BROKEN_DIR)
	@status=0; $(MAKE) --no-print-directory si-causes SI_KEPT_DIR=$(SI_CAUSES_BROKEN_DIR)/kept \
	  CHECKS_DIR=$(SI_CAUSES_BROKEN_DIR)/checks > $(SI_CAUSES_BROKEN_DIR)/si_causes.log 2>&1 || status=$$?; \
	grep -E '^SI CAUSES' $(SI_CAUSES_BROKEN_DIR)/si_causes.log; \
	if [ $$status != 0 ] && grep -q '^SI CAUSES FAIL: missing or empty' $(SI_CAUSES_BROKEN_DIR)/si_causes.log; then \
	  echo "SI CAUSES BROKEN: fails as expected, without the re-extraction's parasitics"; \
	else \
	  echo "SI CAUSES BROKEN FAIL: the report did not stop without its parasitics (exit $$status)"; exit 1; \
	fi
