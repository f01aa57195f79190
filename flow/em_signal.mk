# ELECTROMIGRATION ON SIGNAL NETS
# The average current of every routed signal net against the DC current density limits of the kit's technology
# LEF, with the parasitics of each corner from the sign-off run and the activity of the workload run that the IR
# shift check leaves. The three corner sessions run side by side with one thread each, within CHECKS_THREADS.
SIGNOFF_DIR ?= build/signoff/bicske_sync
EM_SIGNAL_SAIF ?= $(CHECKS_DIR)/ir_shift/sim/workload/workload.saif
EM_SIGNAL_DIR = $(CHECKS_DIR)/em_signal
EM_SIGNAL_OPTIONS = --tech-lef $(KIT_TECH_LEF) --libs-slow $(KIT_LIB_SLOW) $(KIT_MACRO_LIB_SLOW) \
  --libs-typical $(KIT_LIB_TYPICAL) $(KIT_MACRO_LIB_TYPICAL) --libs-fast $(KIT_LIB_FAST) $(KIT_MACRO_LIB_FAST) \
  --spef-slow $(SIGNOFF_DIR)/parasitics/slow_1p08V_125C.spef --spef-typical $(SIGNOFF_DIR)/parasitics/typ_1p20V_25C.spef \
  --spef-fast $(SIGNOFF_DIR)/parasitics/fast_1p32V_m40C.spef --database $(CHECKS_PNR_DIR)/9_final.odb \
  --sdc constraints/func.sdc --saif $(EM_SIGNAL_SAIF) --scope power_replay/dut \
  --macros $(KIT_MACROS) --macro-count $(CHECKS_MACROS) --buffer-pattern '$(KIT_BUFFER_PATTERN)'

.PHONY: em-signal-check em-signal-check-broken
em-signal-check:
	$(call checks_need_kit,$(CHECKS_KIT),EM SIGNAL)
	@test -s $(EM_SIGNAL_SAIF) || { echo "EM SIGNAL FAIL: missing $(EM_SIGNAL_SAIF), the workload activity (make ir-shift-check)"; exit 1; }
	$(PYTHON) scripts/em_signal.py $(EM_SIGNAL_OPTIONS) --layout-tool '$(PNR) -exit -no_splash -threads 1' \
	  --jobs $(CHECKS_THREADS) --work $(EM_SIGNAL_DIR) --out $(CHECKS_DIR)/em_signal.txt 2>&1 \
	  | tee $(CHECKS_DIR)/em_signal.log; exit $${PIPESTATUS[0]}

# Broken: in a copy of the saved tables, the net that the first buffer of the clk tree drives has 100 times its
# capacitance at every corner, as if it drove 100 times its load. The port net clk itself loads only that buffer's
# input and would still pass at 100 times. The check must fail on that net over its limit, and this target passes
# only when it does.
EM_SIGNAL_BROKEN_DIR = $(CHECKS_DIR)/em_signal_broken
EM_SIGNAL_BROKEN_LOG = $(EM_SIGNAL_BROKEN_DIR)/em_signal.log
EM_SIGNAL_BROKEN_NET := clknet_0_clk

em-signal-check-broken:
	$(call checks_need_kit,$(CHECKS_KIT),EM SIGNAL)
	@test -f $(EM_SIGNAL_DIR)/tables.json || \
	  { echo "EM SIGNAL BROKEN FAIL: no saved tables in $(EM_SIGNAL_DIR) (make em-signal-check)"; exit 1; }
	rm -rf $(EM_SIGNAL_BROKEN_DIR)
	mkdir -p $(EM_SIGNAL_BROKEN_DIR)
	cp $(EM_SIGNAL_DIR)/tables.json $(EM_SIGNAL_DIR)/shapes.tsv $(EM_SIGNAL_BROKEN_DIR)/
	for corner in slow typical fast; do \
	  awk -F'\t' -v OFS='\t' -v net='$(EM_SIGNAL_BROKEN_NET)' \
	    'NR == 1 { for (i = 1; i <= NF; i++) if ($$i ~ /^c_(total|pin|wire)_f$$/) scaled[i]; print; next } \
	    $$1 == net { for (i in scaled) $$i = sprintf("%.6e", $$i * 100); found++ } { print } END { exit found != 1 }' \
	    $(EM_SIGNAL_DIR)/nets_$$corner.tsv > $(EM_SIGNAL_BROKEN_DIR)/nets_$$corner.tsv || \
	  { echo "EM SIGNAL BROKEN FAIL: $(EM_SIGNAL_BROKEN_NET) is not once in the $$corner table"; exit 1; }; done
	@status=0; $(PYTHON) scripts/em_signal.py $(EM_SIGNAL_OPTIONS) --tables $(EM_SIGNAL_BROKEN_DIR) \
	  --out $(EM_SIGNAL_BROKEN_DIR)/em_signal.txt > $(EM_SIGNAL_BROKEN_LOG) 2>&1 || status=$$?; \
	grep -E '^(FIGURE em_signal_(worst|nets)|EM SIGNAL)' $(EM_SIGNAL_BROKEN_LOG); \
	if [ $$status = 1 ] && grep -q '^EM SIGNAL FAIL: $(EM_SIGNAL_BROKEN_NET) over its limit' $(EM_SIGNAL_BROKEN_LOG); then \
	  echo "EM SIGNAL BROKEN: fails as expected, on $(EM_SIGNAL_BROKEN_NET) at 100 times its capacitance"; \
	else \
	  echo "EM SIGNAL BROKEN FAIL: the check did not fail on $(EM_SIGNAL_BROKEN_NET) over its limit (exit $$status)"; exit 1; \
	fi
