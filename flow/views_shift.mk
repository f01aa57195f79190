# SHIFT-MODE TIMING MODELS
# One Liberty model a corner of a routed layout in mode shift, written into
# that layout's views folder beside the func models. The main layout's
# database rule runs first, so that a parallel build waits for it. Any
# other layout (SHIFT_VIEWS_LAYOUT=DIR) is only read, by content.
SHIFT_VIEWS_LAYOUT ?= $(PNR_DIR)
SHIFT_VIEW_CORNERS := slow typical fast
SHIFT_VIEW_THREADS := 4
SHIFT_VIEW_INPUTS = flow/views_shift.tcl $(ROUTE_SETTINGS) $(VIEW_CONSTRAINTS)

shift_view_libs = $(foreach corner,$(SHIFT_VIEW_CORNERS),$(1)/views/bicske_sync_shift_$(corner).lib)
SHIFT_VIEW_LIBS := $(call shift_view_libs,$(SHIFT_VIEWS_LAYOUT))

.PHONY: shift-views
shift-views: $(SHIFT_VIEW_LIBS)

# The layout folder stands in for the flow's results folder in the session.
# The rules are static, so that the func models' pattern rule never takes
# bicske_sync_shift_slow.lib for a func model of corner shift_slow.
define shift_view_rules
$(1)/views/shift.sha: FORCE $(if $(filter $(PNR_DIR),$(1)),| $(1)/9_final.odb)
	@test -f $(1)/9_final.odb || { echo "shift views: no routed database $(1)/9_final.odb"; exit 1; }
	$$(call content_stamp,$(1)/9_final.odb $$(SHIFT_VIEW_INPUTS),$$(PNR) $(SHIFT_VIEW_THREADS))

$(call shift_view_libs,$(1)): $(1)/views/bicske_sync_shift_%.lib: $(1)/views/shift.sha
	mkdir -p $(1)/logs
	env $$(ROUTE_ENV) RESULTS_DIR=$(1) REPORTS_DIR=$(1)/reports VIEWS_DIR=$(1)/views \
	  NUM_CORES=$(SHIFT_VIEW_THREADS) VIEW_CORNER=$$* VIEW_SDC_DIR=$$(VIEW_SDC_DIR) \
	  $$(PNR) -exit -no_splash -threads $(SHIFT_VIEW_THREADS) -log $(1)/logs/views_shift_$$*.log flow/views_shift.tcl
	test -s $$@
endef
$(foreach layout,$(sort $(PNR_DIR) $(SHIFT_VIEWS_LAYOUT)),$(eval $(call shift_view_rules,$(layout))))
