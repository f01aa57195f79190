# ECO 1: memories held off in scan test, on the routed release 1.1 database
ECO1_DIR := build/eco1
ECO1_PATCH := eco/bicske_sync_eco1.patch
ECO1_RTL_DIR := $(ECO1_DIR)/rtl
ECO1_SYNTH_DIR := $(ECO1_DIR)/synth
ECO1_SYNTH_SKY130_DIR := $(ECO1_DIR)/synth_sky130

.PHONY: eco1-rtl eco1-synth eco1-synth-sky130 eco1-synth-compare

# PATCHED RTL
# A copy of rtl/ with the patch applied. The locked rtl/ is never touched.
eco1-rtl: $(ECO1_RTL_DIR)/patched.done

$(ECO1_DIR)/rtl.sha: FORCE
	$(call content_stamp,$(RTL_SHARED) $(wildcard rtl/ihp/*.sv rtl/sky130/*.sv) $(ECO1_PATCH),patch)

$(ECO1_RTL_DIR)/patched.done: $(ECO1_DIR)/rtl.sha
	rm -rf $(ECO1_RTL_DIR) $(ECO1_DIR)/patch_work
	mkdir -p $(ECO1_DIR)/patch_work
	cp -r rtl $(ECO1_DIR)/patch_work/
	cd $(ECO1_DIR)/patch_work && patch -p1 --no-backup-if-mismatch < $(ROOT)/$(ECO1_PATCH)
	mv $(ECO1_DIR)/patch_work/rtl $(ECO1_RTL_DIR)
	rmdir $(ECO1_DIR)/patch_work
	@touch $@

ECO1_RTL_SHARED = $(sort $(wildcard rtl/*.sv))
ECO1_RTL_IHP = $(patsubst rtl/%,$(ECO1_RTL_DIR)/%,$(ECO1_RTL_SHARED) $(sort $(wildcard rtl/ihp/*.sv)))
ECO1_RTL_SKY130 = $(patsubst rtl/%,$(ECO1_RTL_DIR)/%,$(ECO1_RTL_SHARED) $(sort $(wildcard rtl/sky130/*.sv)))

# SYNTHESIS OF THE PATCHED RTL
# The same script and kit set-up as release 1.1. This netlist is what the ECO layout is proved against.
eco1-synth: $(ECO1_SYNTH_DIR)/synth.done

$(ECO1_SYNTH_DIR)/inputs.sha: $(ECO1_RTL_DIR)/patched.done $(SYNTH_DIR)/kit/kit.mk FORCE
	$(call content_stamp,$(ECO1_RTL_IHP) $(SDC_FILES) tools/synth.tcl $(SYNTH_DIR)/kit/kit.tcl,$(SYNTH))

$(ECO1_SYNTH_DIR)/synth.done: $(ECO1_SYNTH_DIR)/inputs.sha
	@rm -f $@
	$(SYNTH_CMD) $(SYNTH_DIR)/kit/kit.tcl constraints/func.sdc $(ECO1_SYNTH_DIR) $(ECO1_RTL_IHP) \
	  > $(ECO1_SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(ECO1_SYNTH_DIR)/synth.log; exit 1; }
	@cat $(ECO1_SYNTH_DIR)/summary.txt
	@touch $@

eco1-synth-sky130: $(ECO1_SYNTH_SKY130_DIR)/synth.done

$(ECO1_SYNTH_SKY130_DIR)/inputs.sha: $(ECO1_RTL_DIR)/patched.done $(SYNTH_SKY130_DIR)/kit/kit.mk FORCE
	$(call content_stamp,$(ECO1_RTL_SKY130) $(SDC_FILES) tools/synth.tcl $(SYNTH_SKY130_DIR)/kit/kit.tcl,$(SYNTH))

$(ECO1_SYNTH_SKY130_DIR)/synth.done: $(ECO1_SYNTH_SKY130_DIR)/inputs.sha
	@rm -f $@
	$(SYNTH_CMD) $(SYNTH_SKY130_DIR)/kit/kit.tcl constraints/func.sdc $(ECO1_SYNTH_SKY130_DIR) $(ECO1_RTL_SKY130) \
	  > $(ECO1_SYNTH_SKY130_DIR)/synth.log 2>&1 || { tail -20 $(ECO1_SYNTH_SKY130_DIR)/synth.log; exit 1; }
	@cat $(ECO1_SYNTH_SKY130_DIR)/summary.txt
	@touch $@

eco1-synth-compare: $(ECO1_SYNTH_DIR)/synth.done $(ECO1_SYNTH_SKY130_DIR)/synth.done
	python3 flow/synth_compare.py $(ECO1_SYNTH_DIR) $(ECO1_SYNTH_SKY130_DIR)

# PATCHED RTL AGAINST RELEASE 1.1
# With test_mode at 0 the patched RTL must equal release 1.1, whatever scan_en does. The release 1.1 netlist is proved
# equal to its own RTL by make equiv, and here to the patched RTL with test_mode held at 0.
.PHONY: eco1-equiv-release11
eco1-equiv-release11: $(ECO1_DIR)/equiv_release11.done

$(ECO1_DIR)/equiv_release11.sha: $(ECO1_RTL_DIR)/patched.done $(SYNTH_DIR)/synth.done FORCE
	$(call content_stamp,$(SYNTH_DIR)/bicske_sync.v $(ECO1_RTL_IHP) tools/equiv.sh,$(EQUIV) test_mode=0)

$(ECO1_DIR)/equiv_release11.done: $(ECO1_DIR)/equiv_release11.sha
	@rm -f $@
	EQUIV_CONSTANTS="test_mode: 0" $(EQUIV_CMD) $(SYNTH_DIR)/kit/kit.mk $(SYNTH_DIR)/bicske_sync.v \
	  $(SYNTH_DIR)/hints $(ECO1_DIR)/equiv_release11 $(ECO1_RTL_IHP)
	@touch $@

# BENCH ON THE PATCHED RTL
.PHONY: eco1-bench
eco1-bench: eco1-rtl
	signoff run signoff/bicske_sync_eco1.toml --only lock,design,bench -j 8 --out $(BUILD)/signoff/eco1_bench

# Broken: test_mode is left free too, so the held-off enables differ from release 1.1, and the proof must fail.
.PHONY: eco1-equiv-release11-broken
eco1-equiv-release11-broken: $(ECO1_RTL_DIR)/patched.done $(SYNTH_DIR)/synth.done
	EQUIV_CONSTANTS= $(EQUIV_CMD) $(SYNTH_DIR)/kit/kit.mk $(SYNTH_DIR)/bicske_sync.v \
	  $(SYNTH_DIR)/hints $(ECO1_DIR)/equiv_release11_broken $(ECO1_RTL_IHP)

# ECO LAYOUT AGAINST RELEASE 1.1
# The routed ECO netlist, scan chains stitched, against the release 1.1 RTL with test_mode held at 0: the ECO
# must leave the functional mode of release 1.1 as it was.
.PHONY: eco1-equiv-layout-release11
eco1-equiv-layout-release11: $(ECO1_DIR)/equiv_layout_release11.done

$(ECO1_DIR)/equiv_layout_release11.sha: FORCE
	@test -f $(ECO1_DIR)/pnr/final.v || { echo "eco1: no ECO layout netlist (make eco1-layout)"; exit 1; }
	$(call content_stamp,$(ECO1_DIR)/pnr/final.v $(RTL_IHP) tools/equiv.sh,$(EQUIV) scan test_mode=0)

$(ECO1_DIR)/equiv_layout_release11.done: $(ECO1_DIR)/equiv_layout_release11.sha $(SYNTH_DIR)/synth.done
	@rm -f $@
	EQUIV_SCAN=1 EQUIV_CONSTANTS="test_mode: 0" $(EQUIV_CMD) $(SYNTH_DIR)/kit/kit.mk $(ECO1_DIR)/pnr/final.v \
	  $(SYNTH_DIR)/hints $(ECO1_DIR)/equiv_layout_release11 $(RTL_IHP)
	@touch $@

# Broken: test_mode is left free, so the held-off enables differ from release 1.1, and the proof must fail.
.PHONY: eco1-equiv-layout-release11-broken
eco1-equiv-layout-release11-broken: $(SYNTH_DIR)/synth.done
	EQUIV_SCAN=1 EQUIV_CONSTANTS= $(EQUIV_CMD) $(SYNTH_DIR)/kit/kit.mk $(ECO1_DIR)/pnr/final.v \
	  $(SYNTH_DIR)/hints $(ECO1_DIR)/equiv_layout_release11_broken $(RTL_IHP)
