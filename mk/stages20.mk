# Release 2.0's stages after the layout, each on the routed database of the
# stage before: the spare groups of the 1.3 plan, and the power recovery of
# 1.5 at the 1.25 GHz grade's floors, every swap timed in every mode. The
# revision field comes from the RTL's tie pairs, which synthesis keeps.

SPARE20 = $(BUILD)/spare20
SPARE20_TILE = $(SPARE20)/tile
SPARE20_TOP = $(SPARE20)/top
RECOVER20 = $(BUILD)/recover20
RECOVER20_TILE = $(RECOVER20)/tile
RECOVER20_TOP = $(RECOVER20)/top
REL20_GRADE_ENV = $(GRADE_ENV.$(REL20_GRADE))

.PHONY: spare20-tile spare20-top recover20-tile recover20-top

# The layout's files come from the make of its own, which knows them as its
# tile and top.
ifneq ($(TILE),$(REL20_TILE))
$(REL20_TILE)/final.odb $(REL20_TILE)/final.def $(REL20_TILE)/final.v $(REL20_TILE)/hxe_tile.lef \
  $(REL20_TILE)/hxe_tile_ss.lib $(REL20_TILE)/hxe_tile_ff.lib $(REL20_TILE)/reports/3_scan_chains.rpt: tile20 ;
$(REL20_TOP)/final.odb $(REL20_TOP)/final.def $(REL20_TOP)/final.v $(REL20_TOP)/reports/3_scan_chains.rpt: top20 ;
endif

# spare groups of the tile

SPARE20_TILE_ENV = $(TILE_ENV) $(REL20_GRADE_ENV) FAST_LIB_FILES='$(call vt_libs,FF,$(TILE_VT))' \
  START_DB=$(CURDIR)/$(REL20_TILE)/final.odb OUT_DIR=$(CURDIR)/$(SPARE20_TILE) PNR_DONT_USE='$(REL20_PNR_DONT_USE)'

$(SPARE20)/.stamp/tile: $(REL20_TILE)/final.odb $(SPARE_KINDS) $(TILE_POWER_SDC) flow/common/spares.tcl \
    flow/common/corners.tcl flow/common/design.tcl flow/common/report_corners.tcl flow/common/checks.tcl FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) -- $(call spare_env,TILE) $(REL20_GRADE_ENV)

$(SPARE20_TILE)/final.odb $(SPARE20_TILE)/final.def $(SPARE20_TILE)/final.v &: $(SPARE20)/.stamp/tile
	mkdir -p $(SPARE20_TILE)/reports
	@echo $(notdir $@); env $(SPARE20_TILE_ENV) SDC_FILE=$(CURDIR)/$(TILE_POWER_SDC) $(call spare_env,TILE) \
	  CHECKS_SCRIPT=$(CURDIR)/flow/common/checks.tcl UNTIMED_PORTS='spare_*' \
	  $(call run_layout,flow/common/spares.tcl,$(SPARE20_TILE)/spares.log)
	@grep -E '^spares: ' $(SPARE20_TILE)/spares.log

$(SPARE20_TILE)/reports/3_scan_chains.rpt: $(REL20_TILE)/reports/3_scan_chains.rpt
	mkdir -p $(@D) && cp $< $@

spare20-tile: $(SPARE20_TILE)/final.odb $(SPARE20_TILE)/reports/3_scan_chains.rpt

# spare groups of the spine, on the tile's views of the 2.0 layout

SPARE20_TOP_ENV = $(TOP_ENV) $(REL20_GRADE_ENV) FAST_LIB_FILES='$(TOP_FAST_LIBS)' \
  MACRO_LEFS='$(CURDIR)/$(REL20_TILE)/hxe_tile.lef $(SRAM_LEF)' \
  MACRO_LIBS='$(CURDIR)/$(REL20_TILE)/hxe_tile_ss.lib $(CURDIR)/$(SRAM_LIB)' \
  FAST_MACRO_LIBS='$(CURDIR)/$(REL20_TILE)/hxe_tile_ff.lib $(CURDIR)/$(SRAM_LIB)' \
  START_DB=$(CURDIR)/$(REL20_TOP)/final.odb OUT_DIR=$(CURDIR)/$(SPARE20_TOP) PNR_DONT_USE='$(REL20_TOP_PNR_DONT_USE)'

# The top takes the plan's 12 um grid, which release 1.4 completed on the
# 1.3 top's 14 um one.
$(SPARE20)/.stamp/top $(addprefix $(SPARE20_TOP)/,final.odb final.def final.v): TOP_SPARE_PITCH = $(TOP_SPARE14_PITCH)

$(SPARE20)/.stamp/top: $(REL20_TOP)/final.odb $(SPARE_KINDS) $(TOP_POWER_SDC) flow/common/spares.tcl \
    $(REL20_TILE)/hxe_tile.lef $(REL20_TILE)/hxe_tile_ss.lib $(REL20_TILE)/hxe_tile_ff.lib \
    flow/common/corners.tcl flow/common/design.tcl flow/common/report_corners.tcl flow/top/checks.tcl FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) -- $(call spare_env,TOP) $(TOP_UNTIMED_PORTS) $(REL20_GRADE_ENV) '$(REL20_TOP_PNR_DONT_USE)'

$(SPARE20_TOP)/final.odb $(SPARE20_TOP)/final.def $(SPARE20_TOP)/final.v &: $(SPARE20)/.stamp/top
	mkdir -p $(SPARE20_TOP)/reports
	@echo $(notdir $@); env $(SPARE20_TOP_ENV) SDC_FILE=$(CURDIR)/$(TOP_POWER_SDC) $(call spare_env,TOP) \
	  CHECKS_SCRIPT=$(CURDIR)/flow/top/checks.tcl UNTIMED_PORTS='$(TOP_UNTIMED_PORTS) spare_*' \
	  $(call run_layout,flow/common/spares.tcl,$(SPARE20_TOP)/spares.log)
	@grep -E '^spares: ' $(SPARE20_TOP)/spares.log

$(SPARE20_TOP)/reports/3_scan_chains.rpt: $(REL20_TOP)/reports/3_scan_chains.rpt
	mkdir -p $(@D) && cp $< $@

spare20-top: $(SPARE20_TOP)/final.odb $(SPARE20_TOP)/reports/3_scan_chains.rpt

# The 12 um grid places a group in every square that holds logic, but in the
# spine at 90% utilization a square's flop finds its free run far from the
# square's centre, and 760 cells lay beyond the reach. Release 1.4's stage
# then adds groups only where the spares leave logic beyond the reach, on
# the routed database, keeping the groups that are placed.
SPARE20_ADD_TOP = $(SPARE20)/top_add

$(SPARE20)/.stamp/top_add: $(SPARE20_TOP)/final.odb $(SPARE_KINDS) $(TOP_POWER_SDC) flow/common/spares_add.tcl \
    $(REL20_TILE)/hxe_tile.lef $(REL20_TILE)/hxe_tile_ss.lib $(REL20_TILE)/hxe_tile_ff.lib \
    flow/common/corners.tcl flow/common/design.tcl flow/common/report_corners.tcl flow/top/checks.tcl FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) -- $(spare14_env) $(TOP_UNTIMED_PORTS) $(REL20_GRADE_ENV) '$(REL20_TOP_PNR_DONT_USE)'

$(SPARE20_ADD_TOP)/final.odb $(SPARE20_ADD_TOP)/final.def $(SPARE20_ADD_TOP)/final.v &: $(SPARE20)/.stamp/top_add
	mkdir -p $(SPARE20_ADD_TOP)/reports
	@echo top_add/$(notdir $@); env $(SPARE20_TOP_ENV) SDC_FILE=$(CURDIR)/$(TOP_POWER_SDC) $(spare14_env) \
	  START_DB=$(CURDIR)/$(SPARE20_TOP)/final.odb OUT_DIR=$(CURDIR)/$(SPARE20_ADD_TOP) \
	  CHECKS_SCRIPT=$(CURDIR)/flow/top/checks.tcl UNTIMED_PORTS='$(TOP_UNTIMED_PORTS) spare_*' \
	  $(call run_layout,flow/common/spares_add.tcl,$(SPARE20_ADD_TOP)/spares.log)
	@grep -E '^spares: ' $(SPARE20_ADD_TOP)/spares.log | grep -v '^spares: spare_g'

.PHONY: spare20-add-top
spare20-add-top: $(SPARE20_ADD_TOP)/final.odb

# speed passes at the grade
# Cells on the paths that miss the grade's floors take faster twins of the
# same footprint, one pass a mode, each on the last one's database. The
# outputs keep no margin, because the top's budgets count from the spine's
# own registers since 1.5.

SPEED20 = $(BUILD)/speed20
SPEED20_TILE = $(SPEED20)/tile
SPEED20_TOP_MODES = func capture shift
REL20_TILE_SPEED_OUTPUT_MARGIN = 0
REL20_TOP_SPEED_OUTPUT_MARGIN = 0
speed20_env = $(call speed_env,$(1)) SPEED_OUTPUT_MARGIN=$(REL20_$(1)_SPEED_OUTPUT_MARGIN)

$(SPEED20_TILE)/vt_pairs.tcl: $(SPARE20_TILE)/final.v scripts/vt_pairs.py
	mkdir -p $(@D)
	$(call vt_ladder,$<,$@.tmp)
	mv $@.tmp $@

SPEED20_TILE_ENV = $(RECOVER20_TILE_ENV) START_DB=$(CURDIR)/$(SPARE20_TILE)/final.odb OUT_DIR=$(CURDIR)/$(SPEED20_TILE)

$(SPEED20)/.stamp/tile: $(SPARE20_TILE)/final.odb $(SPEED20_TILE)/vt_pairs.tcl $(TILE_POWER_SDC) flow/common/speed_eco.tcl \
    flow/common/corners.tcl flow/common/design.tcl flow/common/report_corners.tcl flow/common/checks.tcl FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) -- $(call speed20_env,TILE) $(REL20_GRADE_ENV) $(SPEED_VT)

$(SPEED20_TILE)/final.odb $(SPEED20_TILE)/final.def $(SPEED20_TILE)/final.v &: $(SPEED20)/.stamp/tile
	mkdir -p $(SPEED20_TILE)/reports
	@echo $(notdir $@); env $(SPEED20_TILE_ENV) SDC_FILE=$(CURDIR)/$(TILE_POWER_SDC) $(call speed20_env,TILE) \
	  VT_PAIRS=$(CURDIR)/$(SPEED20_TILE)/vt_pairs.tcl \
	  $(call run_layout,flow/common/speed_eco.tcl,$(SPEED20_TILE)/speed_eco.log)
	@grep -E '^speed_eco: ' $(SPEED20_TILE)/speed_eco.log | grep -v ' back to '

$(SPEED20_TILE)/reports/3_scan_chains.rpt: $(SPARE20_TILE)/reports/3_scan_chains.rpt
	mkdir -p $(@D) && cp $< $@

$(SPEED20)/top/vt_pairs.tcl: $(SPARE20_ADD_TOP)/final.v scripts/vt_pairs.py
	mkdir -p $(@D)
	$(call vt_ladder,$<,$@.tmp)
	mv $@.tmp $@

speed20_top_start.func = $(SPARE20_ADD_TOP)
speed20_top_start.capture = $(SPEED20)/top_func
speed20_top_start.shift = $(SPEED20)/top_capture

# $(1) mode
define speed20_top_pass
$(SPEED20)/.stamp/top_$(1): $(speed20_top_start.$(1))/final.odb $(SPEED20)/top/vt_pairs.tcl constraints/hxe_top_$(1).sdc \
    $(RELEASE_TILE_VIEWS) flow/common/speed_eco.tcl flow/common/corners.tcl flow/common/design.tcl \
    flow/common/report_corners.tcl flow/top/checks.tcl FORCE
	@$$(STAMP) $$@ $$(filter-out FORCE,$$^) -- $$(call speed20_env,TOP) $$(REL20_GRADE_ENV) $$(SPEED_VT) $$(TOP_UNTIMED_PORTS) '$$(REL20_TOP_PNR_DONT_USE)'

$(SPEED20)/top_$(1)/final.odb $(SPEED20)/top_$(1)/final.def $(SPEED20)/top_$(1)/final.v &: $(SPEED20)/.stamp/top_$(1)
	mkdir -p $(SPEED20)/top_$(1)/reports
	@echo top_$(1)/$$(notdir $$@); env $$(RECOVER20_TOP_ENV) START_DB=$$(CURDIR)/$(speed20_top_start.$(1))/final.odb \
	  OUT_DIR=$$(CURDIR)/$(SPEED20)/top_$(1) SDC_FILE=$$(CURDIR)/constraints/hxe_top_$(1).sdc $$(call speed20_env,TOP) \
	  VT_PAIRS=$$(CURDIR)/$(SPEED20)/top/vt_pairs.tcl SPEED_EXTRA_MARGINS= \
	  $$(call run_layout,flow/common/speed_eco.tcl,$(SPEED20)/top_$(1)/speed_eco.log)
	@grep -E '^speed_eco: ' $(SPEED20)/top_$(1)/speed_eco.log | grep -v ' back to '
endef
$(foreach mode,$(SPEED20_TOP_MODES),$(eval $(call speed20_top_pass,$(mode))))

SPEED20_TOP = $(SPEED20)/top_$(lastword $(SPEED20_TOP_MODES))

$(SPEED20_TOP)/reports/3_scan_chains.rpt: $(SPARE20_TOP)/reports/3_scan_chains.rpt
	mkdir -p $(@D) && cp $< $@

.PHONY: speed20-tile speed20-top
speed20-tile: $(SPEED20_TILE)/final.odb $(SPEED20_TILE)/reports/3_scan_chains.rpt
speed20-top: $(SPEED20_TOP)/final.odb $(SPEED20_TOP)/reports/3_scan_chains.rpt

# power recovery of the tile
# The layout stages of 2.0 time the inputs of a gate that carry one signal
# as switching together, as the silicon does.
$(RECOVER20)/.stamp/tile $(RECOVER20)/.stamp/top $(foreach level,$(RECOVER20_TILE) $(RECOVER20_TOP),\
  $(addprefix $(level)/,final.odb final.def final.v)): TIMER_SETTINGS = $(TIMER_LAYOUT_SETTINGS)

# Each round keeps the cells of the paths that the last one put under a
# floor. On the top with the hold buffers freed, round 8 still changed one
# cell on three shift paths, after 10, 1 and 2 in the rounds before, so the
# top's recovery may take 12 rounds (run layout20-4). The value is private, so
# that the tile, which the top's stamp reads, keeps its own.
$(RECOVER20)/.stamp/top $(addprefix $(RECOVER20_TOP)/,final.odb final.def final.v): private RECOVER15_ROUNDS = 12

# The top's sessions that time each round read the 2.0 tile's views.
$(RECOVER20)/.stamp/top $(addprefix $(RECOVER20_TOP)/,final.odb final.def final.v): \
  RECOVER_TILE_VIEWS_DIR = $(RELEASE_TILE_VIEWS_DIR)

RECOVER20_TILE_ENV = $(TILE_ENV) $(REL20_GRADE_ENV) CELL_LEFS='$(call vt_lefs,$(SPEED_VT))' \
  LIB_FILES='$(SPEED_TILE_LIBS)' FAST_LIB_FILES='$(call vt_libs,FF,$(SPEED_VT))' \
  FILL_CELLS='$(TILE_FILL_CELLS)' PHYSICAL_CELLS='$(TILE_FILL_CELLS) TAPCELL_ASAP7_75t_R' \
  CLOCK_LAYERS=$(TILE_CLOCK_LAYERS) CHECKS_SCRIPT=$(CURDIR)/flow/common/checks.tcl UNTIMED_PORTS='spare_*' \
  THREADS=$(RECOVER15_THREADS) MACRO_LEFS= PNR_DONT_USE='$(REL20_PNR_DONT_USE)'

$(RECOVER20_TILE)/vt_pairs.tcl: $(SPEED20_TILE)/final.v scripts/vt_pairs.py
	mkdir -p $(@D)
	$(call vt_ladder,$<,$@.tmp)
	mv $@.tmp $@

$(RECOVER20)/.stamp/tile: $(SPEED20_TILE)/final.odb $(RECOVER20_TILE)/vt_pairs.tcl \
    $(foreach mode,$(RECOVER15_MODES),constraints/hxe_tile_$(mode).sdc) constraints/hxe_tile_ports.tcl constraints/hxe_grade.tcl \
    flow/common/power_eco.tcl flow/common/power_verify.tcl scripts/recovery_limits.py $(TIMER_LAYOUT_SETTINGS) \
    flow/common/corners.tcl flow/common/design.tcl flow/common/report_corners.tcl flow/common/checks.tcl FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) -- $(call recover15_env,TILE) $(REL20_GRADE_ENV) $(SPEED_VT) $(RECOVER15_MODES) \
	  $(RECOVER15_ROUNDS)

$(RECOVER20_TILE)/final.odb $(RECOVER20_TILE)/final.def $(RECOVER20_TILE)/final.v &: $(RECOVER20)/.stamp/tile
	$(call recover15_rounds,TILE,$(RECOVER20_TILE),$(SPEED20_TILE)/final.odb,$(TILE_DESIGN),$(RECOVER20_TILE_ENV))

$(RECOVER20_TILE)/reports/3_scan_chains.rpt: $(SPEED20_TILE)/reports/3_scan_chains.rpt
	mkdir -p $(@D) && cp $< $@

$(RECOVER20_TILE)/final.gds: $(RECOVER20_TILE)/final.def flow/common/gds.py
	klayout -zz -r flow/common/gds.py -rd tech_file=$(PLATFORM)/KLayout/asap7.lyt \
	  -rd lef_files='$(PLATFORM)/lef/asap7_tech_1x_201209.lef $(call vt_lefs,$(SPEED_VT))' \
	  -rd gds_files='$(foreach vt,$(SPEED_VT),$(PLATFORM)/gds/asap7sc7p5t_28_$(subst RVT,R,$(subst LVT,L,$(vt)))_220121a.gds)' \
	  -rd def_file=$(RECOVER20_TILE)/final.def -rd design=$(TILE_DESIGN) -rd out_file=$(RECOVER20_TILE)/final.tmp.gds \
	  > $(RECOVER20_TILE)/6_gds.log 2>&1 || { tail -n 20 $(RECOVER20_TILE)/6_gds.log; exit 1; }
	mv $(RECOVER20_TILE)/final.tmp.gds $@

# one corner a session
RECOVER20_TILE_VIEW_ENV = $(TILE_VIEW_ENV) CELL_LEFS='$(call vt_lefs,$(SPEED_VT))' OUT_DIR=$(CURDIR)/$(RECOVER20_TILE)

$(RECOVER20)/.stamp/tile_views: $(RECOVER20_TILE)/final.odb $(TILE_SDC) flow/tile/views.tcl flow/common/platform.tcl FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) -- $(SPEED_VT)

$(RECOVER20_TILE)/hxe_tile_ss.lib $(RECOVER20_TILE)/hxe_tile.lef &: $(RECOVER20)/.stamp/tile_views
	@echo $(notdir $@); env $(RECOVER20_TILE_VIEW_ENV) VIEW_CORNER=ss LIB_FILES='$(call vt_libs,SS,$(SPEED_VT))' \
	  $(call run_layout,flow/tile/views.tcl,$(RECOVER20_TILE)/4_views_ss.log)

$(RECOVER20_TILE)/hxe_tile_tt.lib: $(RECOVER20)/.stamp/tile_views
	@echo $(notdir $@); env $(RECOVER20_TILE_VIEW_ENV) VIEW_CORNER=tt LIB_FILES='$(call vt_libs,TT,$(SPEED_VT))' \
	  $(call run_layout,flow/tile/views.tcl,$(RECOVER20_TILE)/4_views_tt.log)

$(RECOVER20_TILE)/hxe_tile_ff.lib: $(RECOVER20)/.stamp/tile_views
	@echo $(notdir $@); env $(RECOVER20_TILE_VIEW_ENV) VIEW_CORNER=ff LIB_FILES='$(call vt_libs,FF,$(SPEED_VT))' \
	  $(call run_layout,flow/tile/views.tcl,$(RECOVER20_TILE)/4_views_ff.log)

RECOVER20_TILE_VIEWS = $(RECOVER20_TILE)/hxe_tile.lef $(RECOVER20_TILE)/hxe_tile_ss.lib \
  $(RECOVER20_TILE)/hxe_tile_tt.lib $(RECOVER20_TILE)/hxe_tile_ff.lib

recover20-tile: $(RECOVER20_TILE)/final.gds $(RECOVER20_TILE_VIEWS) $(RECOVER20_TILE)/reports/3_scan_chains.rpt

# power recovery of the top, on the release tile's views written on the
# tile's sign-off extraction

RECOVER20_TOP_ENV = $(TOP_ENV) $(REL20_GRADE_ENV) CELL_LEFS='$(call vt_lefs,$(SPEED_VT))' \
  LIB_FILES='$(call vt_libs,SS,$(SPEED_VT))' FAST_LIB_FILES='$(call vt_libs,FF,$(SPEED_VT))' \
  FILL_CELLS='$(TOP_FILL_CELLS)' PHYSICAL_CELLS='$(TOP_FILL_CELLS) TAPCELL_ASAP7_75t_R' \
  CLOCK_LAYERS=$(TOP_CLOCK_LAYERS) CHECKS_SCRIPT=$(CURDIR)/flow/top/checks.tcl \
  UNTIMED_PORTS='$(TOP_UNTIMED_PORTS) spare_*' THREADS=$(RECOVER15_THREADS) PNR_DONT_USE='$(REL20_TOP_PNR_DONT_USE)' \
  MACRO_LEFS='$(CURDIR)/$(RELEASE_TILE_VIEWS_DIR)/hxe_tile.lef $(SRAM_LEF)' \
  MACRO_LIBS='$(CURDIR)/$(RELEASE_TILE_VIEWS_DIR)/hxe_tile_ss.lib $(CURDIR)/$(SRAM_LIB)' \
  FAST_MACRO_LIBS='$(CURDIR)/$(RELEASE_TILE_VIEWS_DIR)/hxe_tile_ff.lib $(CURDIR)/$(SRAM_LIB)'

$(RECOVER20_TOP)/vt_pairs.tcl: $(SPEED20_TOP)/final.v scripts/vt_pairs.py
	mkdir -p $(@D)
	$(call vt_ladder,$<,$@.tmp)
	mv $@.tmp $@

$(RECOVER20)/.stamp/top: $(SPEED20_TOP)/final.odb $(RECOVER20_TOP)/vt_pairs.tcl $(RELEASE_TILE_VIEWS) \
    $(foreach mode,$(RECOVER15_MODES),constraints/hxe_top_$(mode).sdc) constraints/hxe_top_ports.tcl \
    constraints/hxe_top_clocks.tcl constraints/hxe_grade.tcl \
    flow/common/power_eco.tcl flow/common/power_verify.tcl scripts/recovery_limits.py $(TIMER_LAYOUT_SETTINGS) \
    flow/common/corners.tcl flow/common/design.tcl flow/common/report_corners.tcl flow/top/checks.tcl FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) -- $(call recover15_env,TOP) $(REL20_GRADE_ENV) $(SPEED_VT) $(TOP_UNTIMED_PORTS) \
	  $(RECOVER15_MODES) $(RECOVER15_ROUNDS) $(call recover15_macro_libs.TOP.ss) $(call recover15_macro_libs.TOP.ff) \
	  '$(REL20_TOP_PNR_DONT_USE)'

$(RECOVER20_TOP)/final.odb $(RECOVER20_TOP)/final.def $(RECOVER20_TOP)/final.v &: $(RECOVER20)/.stamp/top
	$(call recover15_rounds,TOP,$(RECOVER20_TOP),$(SPEED20_TOP)/final.odb,$(TOP_DESIGN),$(RECOVER20_TOP_ENV))

$(RECOVER20_TOP)/reports/3_scan_chains.rpt: $(SPEED20_TOP)/reports/3_scan_chains.rpt
	mkdir -p $(@D) && cp $< $@

$(RECOVER20_TOP)/final.gds: $(RECOVER20_TOP)/final.def $(RECOVER20_TILE)/final.gds $(RECOVER20_TILE)/hxe_tile.lef flow/common/gds.py
	klayout -zz -r flow/common/gds.py -rd tech_file=$(PLATFORM)/KLayout/asap7.lyt \
	  -rd lef_files='$(PLATFORM)/lef/asap7_tech_1x_201209.lef $(call vt_lefs,$(SPEED_VT)) $(CURDIR)/$(RECOVER20_TILE)/hxe_tile.lef $(SRAM_LEF)' \
	  -rd gds_files='$(foreach vt,$(SPEED_VT),$(PLATFORM)/gds/asap7sc7p5t_28_$(subst RVT,R,$(subst LVT,L,$(vt)))_220121a.gds)' \
	  -rd block_files=$(RECOVER20_TILE)/final.gds -rd allow_empty='$(TOP_GDS_ALLOW_EMPTY)' \
	  -rd def_file=$(RECOVER20_TOP)/final.def -rd design=$(TOP_DESIGN) -rd out_file=$(RECOVER20_TOP)/final.tmp.gds \
	  > $(RECOVER20_TOP)/6_gds.log 2>&1 || { tail -n 20 $(RECOVER20_TOP)/6_gds.log; exit 1; }
	mv $(RECOVER20_TOP)/final.tmp.gds $@

recover20-top: $(RECOVER20_TOP)/final.gds $(RECOVER20_TOP)/reports/3_scan_chains.rpt
