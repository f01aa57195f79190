ifndef PNR
include tools/tools.mk
endif
include flow/views_shift.mk

# COMMITTED VIEWS
# handoff/ holds the views of the current release, ECO 1, and
# handoff/release_1.1/ those that release 1.1 handed off. Sign-off checks
# that a fresh build of each layout still equals its own set.
HANDOFF_DIR := handoff
HANDOFF_RELEASE11_DIR := $(HANDOFF_DIR)/release_1.1
HANDOFF_RELEASE11_FILES := bicske_sync.lef $(notdir $(VIEW_LIBS))

ECO1_HANDOFF_LAYOUT := build/eco1/pnr
ECO1_HANDOFF_VIEWS := $(addprefix $(ECO1_HANDOFF_LAYOUT)/views/,bicske_sync.lef $(notdir $(VIEW_LIBS))) \
  $(ECO1_SHIFT_VIEWS)

.PHONY: handoff-update eco1-handoff-update intake-check intake-check-release11 intake-check-broken-pin \
  intake-check-broken-liberty intake-check-broken-shift-liberty intake-check-broken-feeds ir-sources

handoff-update: pnr-views
	mkdir -p $(HANDOFF_RELEASE11_DIR)
	cp $(addprefix $(VIEWS_DIR)/,$(HANDOFF_RELEASE11_FILES)) $(HANDOFF_RELEASE11_DIR)/

# The ECO's views come from its own layout folder: the LEF, the func models
# and the shift models of every corner.
eco1-handoff-update: $(ECO1_HANDOFF_VIEWS)
	mkdir -p $(HANDOFF_DIR)
	cp $^ $(HANDOFF_DIR)/

# INTAKE CHECK
# The committed LEF and Liberty views, with the GDS and netlist of their
# layout, are taken in as the chip takes them: the block is placed in a
# larger die, joined to a TopMetal2 grid and routed to, and its models are
# timed against the routed block in each mode at each corner. By default
# the ECO layout is checked with the views in handoff/. Func is always
# compared, and shift where INTAKE_MODES names it.
INTAKE_LAYOUT ?= $(ECO1_HANDOFF_LAYOUT)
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

# Release 1.1 handed off func models alone, and is checked on its own layout.
intake-check-release11:
	$(MAKE) --no-print-directory intake-check INTAKE_LAYOUT=$(PNR_DIR) INTAKE_VIEWS=$(HANDOFF_RELEASE11_DIR) INTAKE_MODES=func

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
