HANDOFF = $(BUILD)/handoff
HANDOFF_THREADS = 2
HANDOFF_CORNERS = ss tt ff

.PHONY: handoff

handoff: $(HANDOFF)/MANIFEST.txt

copy = mkdir -p $(@D) && cp $< $@

# layout and netlist
$(HANDOFF)/$(TILE_DESIGN)/$(TILE_DESIGN).gds: $(TILE)/final.gds
	$(copy)

$(HANDOFF)/$(TILE_DESIGN)/$(TILE_DESIGN).v: $(TILE)/final.v
	$(copy)

$(HANDOFF)/$(TOP_DESIGN)/$(TOP_DESIGN).gds: $(TOP)/final.gds
	$(copy)

$(HANDOFF)/$(TOP_DESIGN)/$(TOP_DESIGN).v: $(TOP)/final.v
	$(copy)

# chain order for the test program
$(HANDOFF)/$(TILE_DESIGN)/$(TILE_DESIGN)_scan_chains.rpt: $(TILE)/reports/3_scan_chains.rpt
	$(copy)

$(HANDOFF)/$(TOP_DESIGN)/$(TOP_DESIGN)_scan_chains.rpt: $(TOP)/reports/3_scan_chains.rpt
	$(copy)

# tile views
TILE_HANDOFF_VIEWS = $(addprefix $(HANDOFF)/$(TILE_DESIGN)/,$(TILE_DESIGN).lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(TILE_DESIGN)_$(corner).lib))

$(TILE_HANDOFF_VIEWS): $(HANDOFF)/$(TILE_DESIGN)/%: $(TILE)/%
	$(copy)

# top views
TOP_VIEW_DIR = $(HANDOFF)/$(TOP_DESIGN)
TOP_VIEW_ENV = $(TOP_ENV) THREADS=$(HANDOFF_THREADS) SDC_NO_DRIVING_CELL=1 \
  VIEW_SDC_FILE=$(CURDIR)/$(TOP_SDC) VIEW_DIR=$(CURDIR)/$(TOP_VIEW_DIR) \
  RCX_RULES=$(PLATFORM)/rcx_patterns.rules

$(HANDOFF)/.stamp/top_views: $(TOP)/final.odb $(TOP_SDC) constraints/hxe_top_clocks.tcl \
    constraints/hxe_top_ports.tcl $(SRAM_LIB) flow/handoff/top_views.tcl flow/common/platform.tcl FORCE
	@mkdir -p $(@D) && $(STAMP) $@ $(filter-out FORCE,$^) -- $(TOP_VT)

# One session for each corner, as for the tile. The SRAM's typical view
# stands in at every corner.
$(TOP_VIEW_DIR)/$(TOP_DESIGN)_ss.lib $(TOP_VIEW_DIR)/$(TOP_DESIGN).lef &: $(HANDOFF)/.stamp/top_views \
    $(TILE)/$(TILE_DESIGN)_ss.lib
	mkdir -p $(TOP_VIEW_DIR) $(HANDOFF)/logs
	@echo $(notdir $@); env $(TOP_VIEW_ENV) VIEW_CORNER=ss \
	  $(call run_layout,flow/handoff/top_views.tcl,$(HANDOFF)/logs/$(TOP_DESIGN)_views_ss.log)

$(TOP_VIEW_DIR)/$(TOP_DESIGN)_tt.lib: $(HANDOFF)/.stamp/top_views $(TILE)/$(TILE_DESIGN)_tt.lib
	mkdir -p $(TOP_VIEW_DIR) $(HANDOFF)/logs
	@echo $(notdir $@); env $(TOP_VIEW_ENV) VIEW_CORNER=tt LIB_FILES='$(call vt_libs,TT,$(TOP_VT))' \
	  MACRO_LIBS='$(CURDIR)/$(TILE)/$(TILE_DESIGN)_tt.lib $(CURDIR)/$(SRAM_LIB)' \
	  $(call run_layout,flow/handoff/top_views.tcl,$(HANDOFF)/logs/$(TOP_DESIGN)_views_tt.log)

$(TOP_VIEW_DIR)/$(TOP_DESIGN)_ff.lib: $(HANDOFF)/.stamp/top_views $(TILE)/$(TILE_DESIGN)_ff.lib
	mkdir -p $(TOP_VIEW_DIR) $(HANDOFF)/logs
	@echo $(notdir $@); env $(TOP_VIEW_ENV) VIEW_CORNER=ff LIB_FILES='$(call vt_libs,FF,$(TOP_VT))' \
	  MACRO_LIBS='$(CURDIR)/$(TILE)/$(TILE_DESIGN)_ff.lib $(CURDIR)/$(SRAM_LIB)' \
	  $(call run_layout,flow/handoff/top_views.tcl,$(HANDOFF)/logs/$(TOP_DESIGN)_views_ff.log)

# parasitics
# Only sign-off's extraction is handed off. Sign-off reads the level's DEF,
# so its output must be newer than that DEF, or it belongs to an older layout.
signoff_corner.ss = SS
signoff_corner.tt = TT
signoff_corner.ff = FF

# $(1) design, $(2) build folder, $(3) corner
define handoff_spef
$(HANDOFF)/$(1)/$(1)_$(3).spef: $(BUILD)/signoff/$(1)/parasitics/$(signoff_corner.$(3)).spef $(2)/final.def
	@test $$< -nt $(2)/final.def || { echo "$$< is older than $(2)/final.def, so sign-off must run again"; exit 1; }
	$$(copy)
endef

$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_spef,$(TILE_DESIGN),$(TILE),$(corner))))
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_spef,$(TOP_DESIGN),$(TOP),$(corner))))

# constraints
# The mode files source the level's shared clock and port files, which come
# along, and the port files read at_mean_arrival from the sign-off setup.
TILE_HANDOFF_SDC = $(patsubst constraints/%,$(HANDOFF)/$(TILE_DESIGN)/sdc/%,$(wildcard constraints/$(TILE_DESIGN)_*))
TOP_HANDOFF_SDC = $(patsubst constraints/%,$(HANDOFF)/$(TOP_DESIGN)/sdc/%,$(wildcard constraints/$(TOP_DESIGN)_*))

$(TILE_HANDOFF_SDC): $(HANDOFF)/$(TILE_DESIGN)/sdc/%: constraints/%
	$(copy)

$(TOP_HANDOFF_SDC): $(HANDOFF)/$(TOP_DESIGN)/sdc/%: constraints/%
	$(copy)

# manifest
# Each entry is the file, then the command that made it.
# $(1) design, $(2) build folder, $(3) level in target names, $(4) GDS script, $(5) view command
handoff_entries = \
  '$(1)/$(1).gds|make final-$(3) (GDS merge, $(4)), copied from $(2)/final.gds' \
  '$(1)/$(1).v|make final-$(3) (flow/$(3)/finish.tcl), copied from $(2)/final.v' \
  '$(1)/$(1)_scan_chains.rpt|make scan-$(3) (flow/$(3)/scan.tcl), copied from $(2)/reports/3_scan_chains.rpt' \
  '$(1)/$(1).lef|$(5) VIEW_CORNER=ss' \
  $(foreach corner,$(HANDOFF_CORNERS),'$(1)/$(1)_$(corner).lib|$(5) VIEW_CORNER=$(corner)' \
    '$(1)/$(1)_$(corner).spef|make signoff-$(3) (signoff run signoff/$(1).toml), copied from $(BUILD)/signoff/$(1)/parasitics/$(signoff_corner.$(corner)).spef') \
  $(foreach file,$(notdir $(wildcard constraints/$(1)_*)),'$(1)/sdc/$(file)|copied from constraints/$(file)')

HANDOFF_FILES = $(TILE_HANDOFF_VIEWS) $(TILE_HANDOFF_SDC) $(TOP_HANDOFF_SDC) \
  $(foreach design,$(TILE_DESIGN) $(TOP_DESIGN),$(addprefix $(HANDOFF)/$(design)/$(design),.gds .v .lef _scan_chains.rpt \
    $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef)))

$(HANDOFF)/MANIFEST.txt: $(HANDOFF_FILES) flow/handoff/manifest.py
	python3 flow/handoff/manifest.py $(HANDOFF) \
	  $(call handoff_entries,$(TILE_DESIGN),$(TILE),tile,flow/common/gds.py,make views-tile (flow/tile/views.tcl)) \
	  $(call handoff_entries,$(TOP_DESIGN),$(TOP),top,flow/top/gds.py,make handoff (flow/handoff/top_views.tcl)) \
	  > $@.tmp
	mv $@.tmp $@
