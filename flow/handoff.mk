ifndef PNR
include tools/tools.mk
endif
include flow/views_shift.mk

# COMMITTED VIEWS
# handoff/ holds the LEF and the func and shift models of every corner of
# the current release. Sign-off checks that a fresh build of the layout
# still equals them.
HANDOFF_DIR := handoff
HANDOFF_VIEWS = $(VIEWS_DIR)/bicske_sync.lef $(VIEW_LIBS) $(call shift_view_libs,$(PNR_DIR))

.PHONY: handoff-update intake-check intake-check-broken-pin intake-check-broken-liberty \
  intake-check-broken-shift-liberty intake-check-broken-feeds ir-sources lef-pin-check lef-pin-check-broken

handoff-update: $(HANDOFF_VIEWS)
	mkdir -p $(HANDOFF_DIR)
	cp $^ $(HANDOFF_DIR)/

# PINS AGAINST RELEASE 1.2
# The chip floorplan is built on release 1.2's LEF, so the built LEF must have its outline, obstructions and pins
# exactly: name, direction, use, layer and rectangle of every signal pin, and every supply strap.
LEF_REFERENCE_COMMIT := 55df067
LEF_PIN_CHECK = $(PYTHON) scripts/lef_pin_check.py --commit $(LEF_REFERENCE_COMMIT) --reference handoff/bicske_sync.lef
LEF_PIN_DIR = $(CHECKS_DIR)/lef_pins

lef-pin-check: $(VIEWS_DIR)/bicske_sync.lef
	$(LEF_PIN_CHECK) --lef $<

# Broken: a copy of the built LEF with clk moved one Metal4 track (0.48 um) east must fail.
lef-pin-check-broken: $(VIEWS_DIR)/bicske_sync.lef
	mkdir -p $(LEF_PIN_DIR)
	sed '/^  PIN clk$$/,/^  END clk$$/s/RECT  844.7 0 844.9 0.72 ;/RECT  845.18 0 845.38 0.72 ;/' $< \
	  > $(LEF_PIN_DIR)/clk_moved.lef
	! cmp -s $< $(LEF_PIN_DIR)/clk_moved.lef || { echo "broken copy: clk not moved"; exit 1; }
	if $(LEF_PIN_CHECK) --lef $(LEF_PIN_DIR)/clk_moved.lef; then \
	  echo "BROKEN CHECK PASSED: the LEF pin check missed a pin moved by one track"; exit 1; fi
	@echo "lef-pin-check-broken: the LEF pin check fails on a pin moved by one track, as it must"

# INTAKE CHECK
# The committed LEF and Liberty views, with the GDS and netlist of their
# layout, are taken in as the chip takes them: the block is placed in a
# larger die, joined to a TopMetal2 grid and routed to, and its models are
# timed against the routed block in each mode at each corner. By default
# the main layout is checked with the views in handoff/. Func is always
# compared, and shift where INTAKE_MODES names it.
INTAKE_LAYOUT ?= $(PNR_DIR)
INTAKE_VIEWS ?= $(HANDOFF_DIR)
INTAKE_MODES ?= func shift
INTAKE_DIR ?= $(INTAKE_LAYOUT)/intake
INTAKE_BROKEN_PIN := w_smp_tvalid
SUPPLY_FEEDS := signoff/bicske_sync.feeds.toml

INTAKE_RUN = $(PYTHON) scripts/intake_check.py --top bicske_sync --lef $(INTAKE_VIEWS)/bicske_sync.lef \
  $(foreach corner,$(VIEW_CORNERS),--model $(corner) $(INTAKE_VIEWS)/bicske_sync_$(corner).lib) \
  $(if $(filter shift,$(INTAKE_MODES)),$(foreach corner,$(VIEW_CORNERS),--shift-model $(corner) $(INTAKE_VIEWS)/bicske_sync_shift_$(corner).lib)) \
  --netlist $(INTAKE_LAYOUT)/views/bicske_sync.v --chains $(INTAKE_LAYOUT)/views/scan_chains.txt \
  --gds $(INTAKE_LAYOUT)/final.gds --spef '$(INTAKE_LAYOUT)/views/bicske_sync_{corner}.spef' \
  --block-db $(INTAKE_LAYOUT)/9_final.odb --sdc $(VIEW_SDC_DIR)/func.sdc --shift-sdc $(VIEW_SDC_DIR)/shift.sdc \
  --kit-liberty slow $(KIT_LIB_SLOW) $(KIT_MACRO_LIB_SLOW) \
  --kit-liberty typical $(KIT_LIB_TYPICAL) $(KIT_MACRO_LIB_TYPICAL) \
  --kit-liberty fast $(KIT_LIB_FAST) $(KIT_MACRO_LIB_FAST) \
  --tech-lef $(PNR_TECH_LEF) --cell-lef $(PNR_CELL_LEF) $(KIT_MACRO_LEF) --layer-map $(PNR_PLATFORM)/sg13g2.map \
  --site $(KIT_SITE) --signal-layers $(firstword $(KIT_ROUTING_LAYERS)) $(KIT_MAX_ROUTING_LAYER) \
  --route-layers $(KIT_MIN_ROUTING_LAYER) $(KIT_MAX_ROUTING_LAYER) \
  --supply-layer $(KIT_SUPPLY_LAYER) --chip-layer $(lastword $(KIT_ROUTING_LAYERS)) \
  --router '$(PNR_CMD)' --threads $(THREADS) --feed-points $(SUPPLY_FEEDS)

define intake_need_kit
	@test -f $(PNR_KIT) || { echo "INTAKE CHECK FAIL: missing $(PNR_KIT) (make kit-setup)"; exit 1; }
	@mkdir -p $(INTAKE_DIR)
endef

intake-check:
	$(call intake_need_kit)
	$(INTAKE_RUN) --work $(INTAKE_DIR)/check 2>&1 | tee $(INTAKE_DIR)/check.log; exit $${PIPESTATUS[0]}

# The sign-off command feeds the static drop at the vias of the intake check's
# chip grid. This writes them from a fresh chip session into the committed file,
# which the intake check then compares with the grid on every run.
ir-sources:
	$(call intake_need_kit)
	$(INTAKE_RUN) --write-feed-points $(SUPPLY_FEEDS) --work $(INTAKE_DIR)/feeds 2>&1 \
	  | tee $(INTAKE_DIR)/feeds.log; exit $${PIPESTATUS[0]}

# One feed point is left out of a copy of the feed file, and the check must fail on it.
intake-check-broken-feeds:
	$(call intake_need_kit)
	sed '0,/^  \[/{/^  \[/d}' $(SUPPLY_FEEDS) > $(INTAKE_DIR)/broken_feeds.toml
	$(INTAKE_RUN) --feed-points $(INTAKE_DIR)/broken_feeds.toml --work $(INTAKE_DIR)/broken_feeds 2>&1 \
	  | tee $(INTAKE_DIR)/broken_feeds.log; exit $${PIPESTATUS[0]}

# One pin of a copy of the LEF is moved along its edge, and the check must fail on it.
intake-check-broken-pin:
	$(call intake_need_kit)
	$(INTAKE_RUN) --break-pin $(INTAKE_BROKEN_PIN) --work $(INTAKE_DIR)/broken_pin 2>&1 \
	  | tee $(INTAKE_DIR)/broken_pin.log; exit $${PIPESTATUS[0]}

# The slow model is written with the port driver in front of every input, so that
# its delay is counted into every arc, and the check must fail on it.
intake-check-broken-liberty:
	$(call intake_need_kit)
	$(INTAKE_RUN) --break-driver $(KIT_PORT_DRIVER) --work $(INTAKE_DIR)/broken_liberty 2>&1 \
	  | tee $(INTAKE_DIR)/broken_liberty.log; exit $${PIPESTATUS[0]}

# Likewise for the slow shift model, and the check must fail on it.
intake-check-broken-shift-liberty:
	$(call intake_need_kit)
	$(INTAKE_RUN) --break-shift-driver $(KIT_PORT_DRIVER) --work $(INTAKE_DIR)/broken_shift_liberty 2>&1 \
	  | tee $(INTAKE_DIR)/broken_shift_liberty.log; exit $${PIPESTATUS[0]}
