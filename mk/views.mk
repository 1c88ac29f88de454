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

# The top's sign-off times the tile in shift and capture as well, where the
# functional SDC's case analysis would leave scan_en without arcs. A second
# set is therefore written on the tile's sign-off extraction after a view
# SDC that leaves scan_en free, and the top's sign-off reads it in every
# mode. The top's layout stages keep the functional set.
RELEASE_TILE_VIEW_SDC = constraints/$(TILE_DESIGN)_views.sdc
RELEASE_TILE_SCAN_VIEWS_DIR = $(RELEASE_TILE)/signoff_views_scan
RELEASE_TILE_SCAN_VIEWS = $(addprefix $(RELEASE_TILE_SCAN_VIEWS_DIR)/,$(TILE_DESIGN).lef \
  $(TILE_DESIGN)_ss.lib $(TILE_DESIGN)_tt.lib $(TILE_DESIGN)_ff.lib)

# the 1.5 tile's views, which the 1.5 top was laid out and signed off on
REL15_TILE_VIEWS_DIR = $(BUILD)/recover15/tile/signoff_views
REL15_TILE_VIEWS = $(addprefix $(REL15_TILE_VIEWS_DIR)/,$(TILE_DESIGN).lef \
  $(TILE_DESIGN)_ss.lib $(TILE_DESIGN)_tt.lib $(TILE_DESIGN)_ff.lib)

RELEASE_TILE_VIEW_THREADS = 4
# $(1) tile folder, $(2) views folder, $(3) view SDC
tile_view_env = $(TILE_VIEW_ENV) THREADS=$(RELEASE_TILE_VIEW_THREADS) CELL_LEFS='$(call vt_lefs,$(SPEED_VT))' OUT_DIR=$(CURDIR)/$(1) \
  VIEW_DIR=$(CURDIR)/$(2) TIMER_SETTINGS=$(TIMER_SETTINGS) VIEW_SDC_FILE=$(CURDIR)/$(3)

.PHONY: release-tile-views release-tile-scan-views

release-tile-views: $(RELEASE_TILE_VIEWS)

release-tile-scan-views: $(RELEASE_TILE_SCAN_VIEWS)

# $(1) tile folder, $(2) views folder, $(3) sign-off run of the tile, $(4) view SDC
define tile_view_rules
$(2)/.stamp: $(1)/final.odb $(3)/report.json $(foreach corner,SS TT FF,$(3)/parasitics/$(corner).spef) \
    $(4) flow/tile/views.tcl flow/common/platform.tcl $(TIMER_SETTINGS) FORCE
	@for spef in $(foreach corner,SS TT FF,$(3)/parasitics/$(corner).spef); do test $$$$spef -nt $(1)/final.def \
	  || { echo "$$$$spef is older than $(1)/final.def, so sign-off must run again"; exit 1; }; done
	@mkdir -p $$(@D) && $$(STAMP) $$@ $$(filter-out FORCE,$$^) -- $$(SPEED_VT)

# one corner a session, as for the earlier views
# The abstract is written again in the slow session and must equal the one
# of the release tile, which the top's layout read.
$(2)/$(TILE_DESIGN)_ss.lib $(2)/$(TILE_DESIGN).lef &: $(2)/.stamp $(1)/$(TILE_DESIGN).lef
	@echo $$(notdir $$@); env $$(call tile_view_env,$(1),$(2),$(4)) VIEW_CORNER=ss LIB_FILES='$$(call vt_libs,SS,$$(SPEED_VT))' \
	  VIEW_SPEF=$$(CURDIR)/$(3)/parasitics/SS.spef \
	  $$(call run_layout,flow/tile/views.tcl,$(2)/views_ss.log)
	cmp $(2)/$(TILE_DESIGN).lef $(1)/$(TILE_DESIGN).lef

$(2)/$(TILE_DESIGN)_tt.lib: $(2)/.stamp
	@echo $$(notdir $$@); env $$(call tile_view_env,$(1),$(2),$(4)) VIEW_CORNER=tt LIB_FILES='$$(call vt_libs,TT,$$(SPEED_VT))' \
	  VIEW_SPEF=$$(CURDIR)/$(3)/parasitics/TT.spef \
	  $$(call run_layout,flow/tile/views.tcl,$(2)/views_tt.log)

$(2)/$(TILE_DESIGN)_ff.lib: $(2)/.stamp
	@echo $$(notdir $$@); env $$(call tile_view_env,$(1),$(2),$(4)) VIEW_CORNER=ff LIB_FILES='$$(call vt_libs,FF,$$(SPEED_VT))' \
	  VIEW_SPEF=$$(CURDIR)/$(3)/parasitics/FF.spef \
	  $$(call run_layout,flow/tile/views.tcl,$(2)/views_ff.log)
endef
# the views that the 2.0 top's stages read, on the 2.0 tile's sign-off at 1.188 GHz
$(eval $(call tile_view_rules,$(RELEASE_TILE),$(RELEASE_TILE_VIEWS_DIR),$(REL20_TILE_SIGNOFF),$(TILE_SDC)))

# the views that the top's sign-off reads in every mode
$(eval $(call tile_view_rules,$(RELEASE_TILE),$(RELEASE_TILE_SCAN_VIEWS_DIR),$(TILE_SIGNOFF),$(RELEASE_TILE_VIEW_SDC)))

# The func views are made as inputs of the 2.0 top's recovery and take its
# timer settings, the joint reading of a gate's inputs, as the released 2.0
# views did. Against sign-off's settings this moves the slow view's minimum
# period by 0.27 ps, so the scan views are written with the same settings to
# keep every arc off the scan pins equal to that of the func views.
$(RELEASE_TILE_SCAN_VIEWS_DIR)/.stamp: $(TIMER_LAYOUT_SETTINGS)
$(RELEASE_TILE_SCAN_VIEWS): private TIMER_SETTINGS = $(TIMER_LAYOUT_SETTINGS)

# mk/recover15.mk comes later, so the 1.5 tile's folder is named here
$(if $(filter $(RELEASE_TILE),$(BUILD)/recover15/tile),,$(eval $(call tile_view_rules,$(BUILD)/recover15/tile,$(REL15_TILE_VIEWS_DIR),$(BUILD)/signoff/rel15/$(TILE_DESIGN),$(TILE_SDC))))
