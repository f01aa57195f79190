# NOISE MARGINS AND GLITCH SIMULATION
NOISE_MARGIN_DIR = $(CHECKS_DIR)/noise_margin
NOISE_MARGIN_CORNERS ?= slow fast
NOISE_MARGIN_OPTIONS = --liberty $(KIT_LIB_TYPICAL) --corners $(NOISE_MARGIN_CORNERS) --jobs $(CHECKS_THREADS)
GLITCH_SIM_DIR = $(CHECKS_DIR)/glitch_sim

.PHONY: noise-margin noise-margin-broken glitch-sim-test glitch-sim-test-broken
noise-margin:
	$(call checks_need_kit,$(CHECKS_KIT),NOISE MARGIN)
	$(PYTHON) scripts/noise_margin.py $(NOISE_MARGIN_OPTIONS) --cells-from $(CHECKS_NETLIST) \
	  --work $(NOISE_MARGIN_DIR) --out $(CHECKS_DIR)/noise_margin.tsv 2>&1 | tee $(CHECKS_DIR)/noise_margin.log; \
	  exit $${PIPESTATUS[0]}

# Broken: in a copy of the cell netlist, input A of sg13g2_buf_1 gates one dummy transistor and nothing else, so
# no node follows it. The sweep must find no unity-gain point, and this target passes only when it fails so.
NOISE_MARGIN_BROKEN_DIR = $(CHECKS_DIR)/noise_margin_broken
NOISE_MARGIN_BROKEN_LOG = $(NOISE_MARGIN_BROKEN_DIR)/noise_margin.log

noise-margin-broken:
	$(call checks_need_kit,$(CHECKS_KIT),NOISE MARGIN)
	rm -rf $(NOISE_MARGIN_BROKEN_DIR)
	mkdir -p $(NOISE_MARGIN_BROKEN_DIR)
	@status=0; $(PYTHON) scripts/noise_margin.py $(NOISE_MARGIN_OPTIONS) --pin sg13g2_buf_1:A \
	  --break-pin sg13g2_buf_1:A --work $(NOISE_MARGIN_BROKEN_DIR) --out $(NOISE_MARGIN_BROKEN_DIR)/noise_margin.tsv \
	  > $(NOISE_MARGIN_BROKEN_LOG) 2>&1 || status=$$?; \
	cat $(NOISE_MARGIN_BROKEN_LOG); \
	if [ $$status = 1 ] && grep -q '^NOISE MARGIN FAIL: sg13g2_buf_1 pin A at .*: no node reaches unity gain' \
	  $(NOISE_MARGIN_BROKEN_LOG); then \
	  echo "NOISE MARGIN BROKEN: fails as expected, on sg13g2_buf_1 A with no transistor behind it"; \
	else \
	  echo "NOISE MARGIN BROKEN FAIL: the sweep did not fail on sg13g2_buf_1 A (exit $$status)"; exit 1; \
	fi

glitch-sim-test:
	$(call checks_need_kit,$(CHECKS_KIT),GLITCH SIM)
	$(PYTHON) scripts/glitch_sim.py --self-test $(NOISE_MARGIN_CORNERS) --work $(GLITCH_SIM_DIR) 2>&1 \
	  | tee $(CHECKS_DIR)/glitch_sim.log; exit $${PIPESTATUS[0]}

# Broken: the same lines against half the charge-sharing bound, which every peak must then exceed.
GLITCH_SIM_BROKEN_LOG = $(CHECKS_DIR)/glitch_sim_broken.log

glitch-sim-test-broken:
	$(call checks_need_kit,$(CHECKS_KIT),GLITCH SIM)
	@status=0; $(PYTHON) scripts/glitch_sim.py --self-test $(NOISE_MARGIN_CORNERS) --break-bound \
	  --work $(GLITCH_SIM_DIR) > $(GLITCH_SIM_BROKEN_LOG) 2>&1 || status=$$?; \
	cat $(GLITCH_SIM_BROKEN_LOG); \
	if [ $$status = 1 ] && grep -q '^GLITCH SIM FAIL: line_hold_0 at .*over the bound' $(GLITCH_SIM_BROKEN_LOG); then \
	  echo "GLITCH SIM BROKEN: fails as expected, on the weak hold over half the bound"; \
	else \
	  echo "GLITCH SIM BROKEN FAIL: the self-test did not fail against half the bound (exit $$status)"; exit 1; \
	fi
