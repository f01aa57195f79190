# SUPPLY GRID CURRENT DENSITY
# Every resistor of the solved supply grid against the technology LEF's DC current density: the sign-off command's
# currents with the workload activity, and the shift drop check's currents scaled to the sign-off power engine.
# Both are scaled to the corner of most supply current. It also gives the current at each feed point.
SIGNOFF_DIR ?= build/signoff/bicske_sync
EM_GRID_DIR = $(CHECKS_DIR)/em_grid
EM_GRID_OPTIONS = --signoff-dir $(SIGNOFF_DIR) --shift-currents $(IR_SHIFT_DIR)/run/shift \
  --shift-drop-report $(CHECKS_DIR)/ir_shift.txt --shift-power-report $(CHECKS_DIR)/shift_power.txt \
  --database $(CHECKS_PNR_DIR)/9_final.odb --tech-lef $(KIT_TECH_LEF) --feeds $(IR_SHIFT_FEEDS) \
  --workload-saif $(IR_SHIFT_DIR)/sim/workload/workload.saif --shift-saif $(IR_SHIFT_DIR)/sim/shift/shift.saif \
  --slow-liberty $(KIT_LIB_SLOW) $(KIT_MACRO_LIB_SLOW) --typical-liberty $(KIT_LIB_TYPICAL) $(KIT_MACRO_LIB_TYPICAL) \
  --fast-liberty $(KIT_LIB_FAST) $(KIT_MACRO_LIB_FAST) --layout-tool '$(PNR) -exit -no_splash -threads $(CHECKS_THREADS)'

.PHONY: em-grid-check em-grid-check-broken
em-grid-check:
	$(call checks_need_kit,$(CHECKS_KIT),EM GRID)
	$(PYTHON) scripts/em_grid.py $(EM_GRID_OPTIONS) --work $(EM_GRID_DIR)/run --out $(CHECKS_DIR)/em_grid.txt 2>&1 \
	  | tee $(CHECKS_DIR)/em_grid.log; exit $${PIPESTATUS[0]}

# Broken: a copy of the workload current files in milliamperes, read as amperes. The check must fail on rails and
# vias over their limit, and this target passes only when it does.
EM_GRID_BROKEN_LOG = $(CHECKS_DIR)/em_grid_broken.log

em-grid-check-broken:
	$(call checks_need_kit,$(CHECKS_KIT),EM GRID)
	@mkdir -p $(EM_GRID_DIR)/broken_currents
	for rail in VDD VSS; do \
	  test -s $(SIGNOFF_DIR)/ir/$$rail.current.csv || { echo "EM GRID BROKEN FAIL: no $(SIGNOFF_DIR)/ir/$$rail.current.csv"; exit 1; }; \
	  awk -F, -v OFS=, 'NR == 1 { print; next } { $$7 = sprintf("%.4e", $$7 * 1000); print }' \
	    $(SIGNOFF_DIR)/ir/$$rail.current.csv > $(EM_GRID_DIR)/broken_currents/$$rail.current.csv; \
	done
	@status=0; $(PYTHON) scripts/em_grid.py $(EM_GRID_OPTIONS) --workload-currents $(EM_GRID_DIR)/broken_currents \
	  --work $(EM_GRID_DIR)/broken --out $(CHECKS_DIR)/em_grid_broken.txt > $(EM_GRID_BROKEN_LOG) 2>&1 || status=$$?; \
	grep -E '^(FIGURE em_grid_worst|EM GRID)' $(EM_GRID_BROKEN_LOG); \
	if [ $$status = 1 ] && grep -q '^EM GRID FAIL: .* workload VDD items of class Metal1 rail over their limit' $(EM_GRID_BROKEN_LOG) && \
	  grep -q '^EM GRID FAIL: .* workload VSS items of class Via1 rail stack over their limit' $(EM_GRID_BROKEN_LOG); then \
	  echo "EM GRID BROKEN: fails as expected, on rails and vias over their limit"; \
	else \
	  echo "EM GRID BROKEN FAIL: the check did not fail on rails and vias over their limit (exit $$status)"; exit 1; \
	fi
