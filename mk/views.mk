# release tile views on sign-off's extraction
# The router's own extraction leaves out coupling and the cut resistances
# that sign-off sets, so the views handed off are written again from the
# release tile's database with sign-off's parasitics at each corner. Sign-off
# is never started from here: its report and parasitics are plain
# prerequisites, and they must be newer than the tile's DEF, which sign-off
# reads, or they belong to an older layout.
RELEASE_TILE_VIEWS_DIR = $(RELEASE_TILE)/signoff_views
RELEASE_TILE_VIEWS = $(addprefix $(RELEASE_TILE_VIEWS_DIR)/,$(TILE_DESIGN).lef \
  $(TILE_DESIGN)_ss.lib $(TILE_DESIGN)_tt.lib $(TILE_DESIGN)_ff.lib)
RELEASE_TILE_VIEW_SPEF = $(foreach corner,SS TT FF,$(TILE_SIGNOFF)/parasitics/$(corner).spef)

RELEASE_TILE_VIEW_THREADS = 4
RELEASE_TILE_VIEW_ENV = $(TILE_VIEW_ENV) THREADS=$(RELEASE_TILE_VIEW_THREADS) CELL_LEFS='$(call vt_lefs,$(SPEED_VT))' OUT_DIR=$(CURDIR)/$(RELEASE_TILE) \
  VIEW_DIR=$(CURDIR)/$(RELEASE_TILE_VIEWS_DIR) TIMER_SETTINGS=$(TIMER_SETTINGS)

.PHONY: release-tile-views

release-tile-views: $(RELEASE_TILE_VIEWS)

$(RELEASE_TILE_VIEWS_DIR)/.stamp: $(RELEASE_TILE)/final.odb $(TILE_SIGNOFF)/report.json $(RELEASE_TILE_VIEW_SPEF) \
    $(TILE_SDC) flow/tile/views.tcl flow/common/platform.tcl $(TIMER_SETTINGS) FORCE
	@for spef in $(RELEASE_TILE_VIEW_SPEF); do test $$spef -nt $(RELEASE_TILE)/final.def \
	  || { echo "$$spef is older than $(RELEASE_TILE)/final.def, so sign-off must run again"; exit 1; }; done
	@mkdir -p $(@D) && $(STAMP) $@ $(filter-out FORCE,$^) -- $(SPEED_VT)

# one corner a session, as for the earlier views
# The abstract is written again in the slow session and must equal the one
# of the release tile, which the top's layout read.
$(RELEASE_TILE_VIEWS_DIR)/$(TILE_DESIGN)_ss.lib $(RELEASE_TILE_VIEWS_DIR)/$(TILE_DESIGN).lef &: \
    $(RELEASE_TILE_VIEWS_DIR)/.stamp $(RELEASE_TILE)/$(TILE_DESIGN).lef
	@echo $(notdir $@); env $(RELEASE_TILE_VIEW_ENV) VIEW_CORNER=ss LIB_FILES='$(call vt_libs,SS,$(SPEED_VT))' \
	  VIEW_SPEF=$(CURDIR)/$(TILE_SIGNOFF)/parasitics/SS.spef \
	  $(call run_layout,flow/tile/views.tcl,$(RELEASE_TILE_VIEWS_DIR)/views_ss.log)
	cmp $(RELEASE_TILE_VIEWS_DIR)/$(TILE_DESIGN).lef $(RELEASE_TILE)/$(TILE_DESIGN).lef

$(RELEASE_TILE_VIEWS_DIR)/$(TILE_DESIGN)_tt.lib: $(RELEASE_TILE_VIEWS_DIR)/.stamp
	@echo $(notdir $@); env $(RELEASE_TILE_VIEW_ENV) VIEW_CORNER=tt LIB_FILES='$(call vt_libs,TT,$(SPEED_VT))' \
	  VIEW_SPEF=$(CURDIR)/$(TILE_SIGNOFF)/parasitics/TT.spef \
	  $(call run_layout,flow/tile/views.tcl,$(RELEASE_TILE_VIEWS_DIR)/views_tt.log)

$(RELEASE_TILE_VIEWS_DIR)/$(TILE_DESIGN)_ff.lib: $(RELEASE_TILE_VIEWS_DIR)/.stamp
	@echo $(notdir $@); env $(RELEASE_TILE_VIEW_ENV) VIEW_CORNER=ff LIB_FILES='$(call vt_libs,FF,$(SPEED_VT))' \
	  VIEW_SPEF=$(CURDIR)/$(TILE_SIGNOFF)/parasitics/FF.spef \
	  $(call run_layout,flow/tile/views.tcl,$(RELEASE_TILE_VIEWS_DIR)/views_ff.log)
