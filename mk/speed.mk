# Release 1.4 closes the routed 1.3 layouts at the 1.25 GHz grade. The speed
# ECO swaps cells on the failing paths to faster twins of the same
# footprint, and the power recovery of 1.2 then runs again with the grade's
# floors, so that no cell is faster than its paths need at 0.800 ns.

SPEED = $(BUILD)/speed
SPEED_TILE = $(SPEED)/tile
SPEED_TOP = $(SPEED)/top
TRIM = $(BUILD)/trim
TRIM_TILE = $(TRIM)/tile
TRIM_TOP = $(TRIM)/top
SPEED_VT = RVT LVT SLVT
GRADE_ENV = CORE_PERIOD_PS=800 LINK_IN_PS=379 LINK_OUT_PS=337

.PHONY: check-start-spare-tile check-start-metal-top speed-tile speed-top trim-tile trim-top

# The stages start from the 1.3 layouts, which must equal the DEFs of
# release 1.3 (eco/release4.md5) byte for byte.
check-start-spare-tile: $(SPARE_TILE)/final.def
	grep ' $(SPARE_TILE)/final.def$$' eco/release4.md5 | md5sum -c -

check-start-metal-top: $(METAL)/top/final.def
	grep ' $(METAL)/top/final.def$$' eco/release4.md5 | md5sum -c -

# the whole Vt ladder of each netlist, checked against the kit's LEFs
vt_ladder = python3 scripts/vt_pairs.py --rvt-lef $(call vt_lefs,RVT) --lvt-lef $(call vt_lefs,LVT) \
  --slvt-lef $(call vt_lefs,SLVT) --netlist $(1) --out $(2)

$(SPEED_TILE)/vt_pairs.tcl: $(SPARE_TILE)/final.v scripts/vt_pairs.py
	mkdir -p $(@D)
	$(call vt_ladder,$<,$@.tmp)
	mv $@.tmp $@

$(SPEED_TOP)/vt_pairs.tcl: $(METAL)/top/final.v scripts/vt_pairs.py
	mkdir -p $(@D)
	$(call vt_ladder,$<,$@.tmp)
	mv $@.tmp $@

speed_env = SPEED_SETUP_FLOOR=$($(1)_SPEED_SETUP_FLOOR) SPEED_OUTPUT_MARGIN=$($(1)_SPEED_OUTPUT_MARGIN) \
  SPEED_HOLD_FLOOR=$($(1)_SPEED_HOLD_FLOOR) SPEED_PATHS=$(SPEED_PATHS) SPEED_ROUNDS=$(SPEED_ROUNDS) \
  SPEED_ALLOW_OPEN=$(SPEED_ALLOW_OPEN) RCX_RULES=$(PLATFORM)/rcx_patterns.rules
SPEED_PATHS = 5000
SPEED_ROUNDS = 30
SPEED_ALLOW_OPEN = 0

# grade recovery: the 1.2 stage's settings for one level, with the grade's floors
trim_env = POWER_SETUP_FLOOR=$($(1)_TRIM_SETUP_FLOOR) POWER_RESIZE_FLOOR=$($(1)_TRIM_RESIZE_FLOOR) \
  POWER_ROUTED_SETUP_FLOOR=$($(1)_TRIM_ROUTED_SETUP_FLOOR) POWER_HOLD_FLOOR=$($(1)_TRIM_HOLD_FLOOR) \
  POWER_MODE_GUARD=$($(1)_TRIM_MODE_GUARD) POWER_MODE_HOLD_GUARD=$($(1)_TRIM_MODE_HOLD_GUARD) \
  POWER_RESIZE=$($(1)_TRIM_RESIZE) POWER_OUTPUT_MARGIN=$($(1)_TRIM_OUTPUT_MARGIN) POWER_NAME_LOOKUP=1 \
  RCX_RULES=$(PLATFORM)/rcx_patterns.rules

# tile

SPEED_TILE_LIBS = $(call vt_libs,SS,$(SPEED_VT))
SPEED_TILE_BASE_ENV = $(TILE_ENV) $(GRADE_ENV) CELL_LEFS='$(call vt_lefs,$(SPEED_VT))' LIB_FILES='$(SPEED_TILE_LIBS)' \
  FAST_LIB_FILES='$(call vt_libs,FF,$(SPEED_VT))' \
  FILL_CELLS='$(TILE_FILL_CELLS)' PHYSICAL_CELLS='$(TILE_FILL_CELLS) TAPCELL_ASAP7_75t_R' \
  CLOCK_LAYERS=$(TILE_CLOCK_LAYERS) CHECKS_SCRIPT=$(CURDIR)/flow/common/checks.tcl UNTIMED_PORTS='spare_*'
SPEED_TILE_ENV = $(SPEED_TILE_BASE_ENV) START_DB=$(CURDIR)/$(SPARE_TILE)/final.odb OUT_DIR=$(CURDIR)/$(SPEED_TILE)

$(SPEED)/.stamp/tile: | check-start-spare-tile

$(SPEED)/.stamp/tile: $(SPARE_TILE)/final.odb $(SPEED_TILE)/vt_pairs.tcl $(TILE_POWER_SDC) flow/common/speed_eco.tcl \
    flow/common/corners.tcl flow/common/design.tcl flow/common/report_corners.tcl flow/common/checks.tcl FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) -- $(call speed_env,TILE) $(GRADE_ENV) $(SPEED_VT)

$(SPEED_TILE)/final.odb $(SPEED_TILE)/final.def $(SPEED_TILE)/final.v &: $(SPEED)/.stamp/tile
	mkdir -p $(SPEED_TILE)/reports
	@echo $(notdir $@); env $(SPEED_TILE_ENV) SDC_FILE=$(CURDIR)/$(TILE_POWER_SDC) $(call speed_env,TILE) \
	  VT_PAIRS=$(CURDIR)/$(SPEED_TILE)/vt_pairs.tcl \
	  $(call run_layout,flow/common/speed_eco.tcl,$(SPEED_TILE)/speed_eco.log)
	@grep -E '^speed_eco: ' $(SPEED_TILE)/speed_eco.log | grep -v ' back to '

# slack of the other modes at the grade, for the recovery's guards
TRIM_TILE_ENV = $(SPEED_TILE_BASE_ENV) START_DB=$(CURDIR)/$(SPEED_TILE)/final.odb OUT_DIR=$(CURDIR)/$(TRIM_TILE)

$(TRIM_TILE)/slack_%.tsv: $(SPEED_TILE)/final.odb constraints/hxe_tile_%.sdc flow/common/power_slack.tcl
	mkdir -p $(@D)/reports
	@echo $(notdir $@); env $(TRIM_TILE_ENV) SDC_FILE=$(CURDIR)/constraints/hxe_tile_$*.sdc SLACK_FILE=$(CURDIR)/$@ \
	  RCX_RULES=$(PLATFORM)/rcx_patterns.rules $(call run_layout,flow/common/power_slack.tcl,$(TRIM_TILE)/slack_$*.log)
	@grep '^power_slack:' $(TRIM_TILE)/slack_$*.log

$(TRIM_TILE)/vt_pairs.tcl: $(SPEED_TILE)/final.v scripts/vt_pairs.py
	mkdir -p $(@D)
	$(call vt_ladder,$<,$@.tmp)
	mv $@.tmp $@

$(TRIM)/.stamp/tile: $(SPEED_TILE)/final.odb $(TRIM_TILE)/vt_pairs.tcl $(TILE_POWER_SDC) \
    $(foreach mode,$(TILE_POWER_OTHER_MODES),$(TRIM_TILE)/slack_$(mode).tsv) flow/common/power_eco.tcl \
    flow/common/corners.tcl flow/common/design.tcl flow/common/report_corners.tcl flow/common/checks.tcl FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) -- $(call trim_env,TILE) $(GRADE_ENV) $(SPEED_VT)

$(TRIM_TILE)/final.odb $(TRIM_TILE)/final.def $(TRIM_TILE)/final.v &: $(TRIM)/.stamp/tile
	@echo $(notdir $@); env $(TRIM_TILE_ENV) SDC_FILE=$(CURDIR)/$(TILE_POWER_SDC) $(call trim_env,TILE) \
	  VT_PAIRS=$(CURDIR)/$(TRIM_TILE)/vt_pairs.tcl \
	  OTHER_MODE_SLACK='$(foreach mode,$(TILE_POWER_OTHER_MODES),$(CURDIR)/$(TRIM_TILE)/slack_$(mode).tsv)' \
	  $(call run_layout,flow/common/power_eco.tcl,$(TRIM_TILE)/power_eco.log)
	@grep -E '^power_eco: [^ ]+ (cells|LVT|leakage|start|end|routed|rerouted|kept)' $(TRIM_TILE)/power_eco.log

$(TRIM_TILE)/final.gds: $(TRIM_TILE)/final.def flow/common/gds.py
	klayout -zz -r flow/common/gds.py -rd tech_file=$(PLATFORM)/KLayout/asap7.lyt \
	  -rd lef_files='$(PLATFORM)/lef/asap7_tech_1x_201209.lef $(call vt_lefs,$(SPEED_VT))' \
	  -rd gds_files='$(foreach vt,$(SPEED_VT),$(PLATFORM)/gds/asap7sc7p5t_28_$(subst RVT,R,$(subst LVT,L,$(vt)))_220121a.gds)' \
	  -rd def_file=$(TRIM_TILE)/final.def -rd design=$(TILE_DESIGN) -rd out_file=$(TRIM_TILE)/final.tmp.gds \
	  > $(TRIM_TILE)/6_gds.log 2>&1 || { tail -n 20 $(TRIM_TILE)/6_gds.log; exit 1; }
	mv $(TRIM_TILE)/final.tmp.gds $@

# one corner a session, as for the earlier views
TRIM_TILE_VIEW_ENV = $(TILE_VIEW_ENV) CELL_LEFS='$(call vt_lefs,$(SPEED_VT))' OUT_DIR=$(CURDIR)/$(TRIM_TILE)

$(TRIM)/.stamp/tile_views: $(TRIM_TILE)/final.odb $(TILE_SDC) flow/tile/views.tcl flow/common/platform.tcl FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) -- $(SPEED_VT)

$(TRIM_TILE)/hxe_tile_ss.lib $(TRIM_TILE)/hxe_tile.lef &: $(TRIM)/.stamp/tile_views
	@echo $(notdir $@); env $(TRIM_TILE_VIEW_ENV) VIEW_CORNER=ss LIB_FILES='$(call vt_libs,SS,$(SPEED_VT))' \
	  $(call run_layout,flow/tile/views.tcl,$(TRIM_TILE)/4_views_ss.log)

$(TRIM_TILE)/hxe_tile_tt.lib: $(TRIM)/.stamp/tile_views
	@echo $(notdir $@); env $(TRIM_TILE_VIEW_ENV) VIEW_CORNER=tt LIB_FILES='$(call vt_libs,TT,$(SPEED_VT))' \
	  $(call run_layout,flow/tile/views.tcl,$(TRIM_TILE)/4_views_tt.log)

$(TRIM_TILE)/hxe_tile_ff.lib: $(TRIM)/.stamp/tile_views
	@echo $(notdir $@); env $(TRIM_TILE_VIEW_ENV) VIEW_CORNER=ff LIB_FILES='$(call vt_libs,FF,$(SPEED_VT))' \
	  $(call run_layout,flow/tile/views.tcl,$(TRIM_TILE)/4_views_ff.log)

TRIM_TILE_VIEWS = $(TRIM_TILE)/hxe_tile.lef $(TRIM_TILE)/hxe_tile_ss.lib $(TRIM_TILE)/hxe_tile_tt.lib \
  $(TRIM_TILE)/hxe_tile_ff.lib

$(SPEED_TILE)/reports/3_scan_chains.rpt: $(SPARE_TILE)/reports/3_scan_chains.rpt
	mkdir -p $(@D) && cp $< $@

$(TRIM_TILE)/reports/3_scan_chains.rpt: $(SPEED_TILE)/reports/3_scan_chains.rpt
	mkdir -p $(@D) && cp $< $@

speed-tile: $(SPEED_TILE)/final.odb
trim-tile: $(TRIM_TILE)/final.gds $(TRIM_TILE_VIEWS) $(TRIM_TILE)/reports/3_scan_chains.rpt

# top: the spine's own cells, on the 1.4 tile's views

SPEED_TOP_BASE_ENV = $(TOP_ENV) $(GRADE_ENV) CELL_LEFS='$(call vt_lefs,$(SPEED_VT))' \
  LIB_FILES='$(call vt_libs,SS,$(SPEED_VT))' FAST_LIB_FILES='$(call vt_libs,FF,$(SPEED_VT))' \
  MACRO_LEFS='$(CURDIR)/$(TRIM_TILE)/hxe_tile.lef $(SRAM_LEF)' \
  MACRO_LIBS='$(CURDIR)/$(TRIM_TILE)/hxe_tile_ss.lib $(CURDIR)/$(SRAM_LIB)' \
  FAST_MACRO_LIBS='$(CURDIR)/$(TRIM_TILE)/hxe_tile_ff.lib $(CURDIR)/$(SRAM_LIB)' \
  FILL_CELLS='$(TOP_FILL_CELLS)' PHYSICAL_CELLS='$(TOP_FILL_CELLS) TAPCELL_ASAP7_75t_R' \
  CLOCK_LAYERS=$(TOP_CLOCK_LAYERS) CHECKS_SCRIPT=$(CURDIR)/flow/top/checks.tcl \
  UNTIMED_PORTS='$(TOP_UNTIMED_PORTS) spare_*'
SPEED_TILE_VIEWS = $(TRIM_TILE)/hxe_tile.lef $(TRIM_TILE)/hxe_tile_ss.lib $(TRIM_TILE)/hxe_tile_ff.lib

# One pass a mode, each on the last one's database: the capture mode times
# the banks' test-mode paths and the shift mode the links into shift-clocked
# flops, which the functional mode does not see. The passes run again after
# the trim, whose guards hold each cell against the other modes' slack of
# before the trim, so that many cells of one capture path can each pass the
# guard and together break it.
SPEED_TOP_MODES = func capture shift
speed_top_start.func = $(METAL_TOP)
speed_top_start.capture = $(SPEED)/top_func
speed_top_start.shift = $(SPEED)/top_capture
speed_top_start.fix_func = $(TRIM_TOP)
speed_top_start.fix_capture = $(SPEED)/top_fix_func
speed_top_start.fix_shift = $(SPEED)/top_fix_capture

$(SPEED)/.stamp/top_func: | check-start-metal-top

# margins of the passes after the trim for endpoints that the flat timing
# reads tighter than the top alone
speed_extra.fix_func = $(TOP_SPEED_FLAT_MARGINS)
speed_extra.fix_capture = $(TOP_SPEED_FLAT_MARGINS)
speed_extra.fix_shift = $(TOP_SPEED_FLAT_MARGINS)

# $(1) pass, $(2) mode
define speed_top_pass
$(SPEED)/.stamp/top_$(1): $(speed_top_start.$(1))/final.odb $(SPEED_TOP)/vt_pairs.tcl constraints/hxe_top_$(2).sdc \
    $(SPEED_TILE_VIEWS) flow/common/speed_eco.tcl flow/common/corners.tcl flow/common/design.tcl \
    flow/common/report_corners.tcl flow/top/checks.tcl FORCE
	@$$(STAMP) $$@ $$(filter-out FORCE,$$^) -- $$(call speed_env,TOP) $$(GRADE_ENV) $$(SPEED_VT) $$(TOP_UNTIMED_PORTS) $(speed_extra.$(1))

$(SPEED)/top_$(1)/final.odb $(SPEED)/top_$(1)/final.def $(SPEED)/top_$(1)/final.v &: $(SPEED)/.stamp/top_$(1)
	mkdir -p $(SPEED)/top_$(1)/reports
	@echo top_$(1)/$$(notdir $$@); env $$(SPEED_TOP_BASE_ENV) START_DB=$$(CURDIR)/$(speed_top_start.$(1))/final.odb \
	  OUT_DIR=$$(CURDIR)/$(SPEED)/top_$(1) SDC_FILE=$$(CURDIR)/constraints/hxe_top_$(2).sdc $$(call speed_env,TOP) \
	  VT_PAIRS=$$(CURDIR)/$(SPEED_TOP)/vt_pairs.tcl SPEED_EXTRA_MARGINS='$(speed_extra.$(1))' \
	  $$(call run_layout,flow/common/speed_eco.tcl,$(SPEED)/top_$(1)/speed_eco.log)
	@grep -E '^speed_eco: ' $(SPEED)/top_$(1)/speed_eco.log | grep -v ' back to '
endef
$(foreach mode,$(SPEED_TOP_MODES),$(eval $(call speed_top_pass,$(mode),$(mode))))
$(foreach mode,$(SPEED_TOP_MODES),$(eval $(call speed_top_pass,fix_$(mode),$(mode))))

SPEED_TOP_LAST = $(SPEED)/top_$(lastword $(SPEED_TOP_MODES))
SPEED_TOP_FIXED = $(SPEED)/top_fix_$(lastword $(SPEED_TOP_MODES))

TRIM_TOP_ENV = $(SPEED_TOP_BASE_ENV) START_DB=$(CURDIR)/$(SPEED_TOP_LAST)/final.odb OUT_DIR=$(CURDIR)/$(TRIM_TOP)

$(TRIM_TOP)/slack_%.tsv: $(SPEED_TOP_LAST)/final.odb $(SPEED_TILE_VIEWS) constraints/hxe_top_%.sdc flow/common/power_slack.tcl
	mkdir -p $(@D)/reports
	@echo $(notdir $@); env $(TRIM_TOP_ENV) SDC_FILE=$(CURDIR)/constraints/hxe_top_$*.sdc SLACK_FILE=$(CURDIR)/$@ \
	  RCX_RULES=$(PLATFORM)/rcx_patterns.rules $(call run_layout,flow/common/power_slack.tcl,$(TRIM_TOP)/slack_$*.log)
	@grep '^power_slack:' $(TRIM_TOP)/slack_$*.log

$(TRIM_TOP)/vt_pairs.tcl: $(SPEED_TOP_LAST)/final.v scripts/vt_pairs.py
	mkdir -p $(@D)
	$(call vt_ladder,$<,$@.tmp)
	mv $@.tmp $@

$(TRIM)/.stamp/top: $(SPEED_TOP_LAST)/final.odb $(TRIM_TOP)/vt_pairs.tcl $(TOP_POWER_SDC) $(SPEED_TILE_VIEWS) \
    $(foreach mode,$(TOP_POWER_OTHER_MODES),$(TRIM_TOP)/slack_$(mode).tsv) flow/common/power_eco.tcl \
    flow/common/corners.tcl flow/common/design.tcl flow/common/report_corners.tcl flow/top/checks.tcl FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) -- $(call trim_env,TOP) $(GRADE_ENV) $(SPEED_VT) $(TOP_UNTIMED_PORTS)

$(TRIM_TOP)/final.odb $(TRIM_TOP)/final.def $(TRIM_TOP)/final.v &: $(TRIM)/.stamp/top
	@echo $(notdir $@); env $(TRIM_TOP_ENV) SDC_FILE=$(CURDIR)/$(TOP_POWER_SDC) $(call trim_env,TOP) \
	  VT_PAIRS=$(CURDIR)/$(TRIM_TOP)/vt_pairs.tcl \
	  OTHER_MODE_SLACK='$(foreach mode,$(TOP_POWER_OTHER_MODES),$(CURDIR)/$(TRIM_TOP)/slack_$(mode).tsv)' \
	  $(call run_layout,flow/common/power_eco.tcl,$(TRIM_TOP)/power_eco.log)
	@grep -E '^power_eco: [^ ]+ (cells|LVT|leakage|start|end|routed|rerouted|kept)' $(TRIM_TOP)/power_eco.log

speed-top: $(SPEED_TOP_LAST)/final.odb
# The speed passes and the trim keep every scan chain.
$(SPEED_TOP_FIXED)/reports/3_scan_chains.rpt: $(METAL_TOP)/reports/3_scan_chains.rpt
	mkdir -p $(@D) && cp $< $@

trim-top: $(TRIM_TOP)/final.odb

# the revision field of 1.4, set in metal on the closed top
METAL14 = $(BUILD)/metal14
METAL14_TOP = $(METAL14)/top
METAL14_START ?= $(BUILD)/spare14/top

# the groups of the 12 um grid's reach, added to the trimmed top
SPARE14_TOP_START = $(SPEED_TOP_FIXED)/final.odb
SPARE14_START_MD5 =
SPARE14_TILE_VIEWS = $(TRIM_TILE)
SPARE14_TILE = $(TRIM_TILE)
SPARE14_GRADE = $(GRADE_ENV)
SPARE14_VT = $(SPEED_VT)
METAL14_TOP_CHANGES = eco/release14/revision_top.changes

METAL14_TOP_ENV = $(SPEED_TOP_BASE_ENV) SDC_FILE=$(CURDIR)/$(TOP_POWER_SDC) \
  START_DB=$(CURDIR)/$(METAL14_START)/final.odb OUT_DIR=$(CURDIR)/$(METAL14_TOP)

.PHONY: metal14-top

$(METAL14)/.stamp/top: $(METAL14_START)/final.odb $(METAL14_TOP_CHANGES) $(SPARE_KINDS) $(TOP_POWER_SDC) \
    $(SPEED_TILE_VIEWS) flow/common/metal_eco.tcl flow/common/corners.tcl flow/common/design.tcl \
    flow/common/report_corners.tcl flow/top/checks.tcl FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) -- $(metal_env) $(TOP_SPARE14_REACH) $(GRADE_ENV) $(SPEED_VT)

$(METAL14_TOP)/final.odb $(METAL14_TOP)/final.def $(METAL14_TOP)/final.v &: $(METAL14)/.stamp/top
	mkdir -p $(METAL14_TOP)/reports
	@echo $(notdir $@); env $(METAL14_TOP_ENV) $(metal_env) SPARE_REACH=$(TOP_SPARE14_REACH) ECO_CHANGES=$(CURDIR)/$(METAL14_TOP_CHANGES) \
	  $(call run_layout,flow/common/metal_eco.tcl,$(METAL14_TOP)/metal_eco.log)
	@grep -E '^metal_eco: ' $(METAL14_TOP)/metal_eco.log | grep -v 'free spares'

$(METAL14_TOP)/reports/3_scan_chains.rpt: $(METAL14_START)/reports/3_scan_chains.rpt
	mkdir -p $(@D) && cp $< $@

$(METAL14_TOP)/final.gds: $(METAL14_TOP)/final.def $(TRIM_TILE)/final.gds $(TRIM_TILE)/hxe_tile.lef flow/common/gds.py
	klayout -zz -r flow/common/gds.py -rd tech_file=$(PLATFORM)/KLayout/asap7.lyt \
	  -rd lef_files='$(PLATFORM)/lef/asap7_tech_1x_201209.lef $(call vt_lefs,$(SPEED_VT)) $(CURDIR)/$(TRIM_TILE)/hxe_tile.lef $(SRAM_LEF)' \
	  -rd gds_files='$(foreach vt,$(SPEED_VT),$(PLATFORM)/gds/asap7sc7p5t_28_$(subst RVT,R,$(subst LVT,L,$(vt)))_220121a.gds)' \
	  -rd block_files=$(TRIM_TILE)/final.gds -rd allow_empty='$(TOP_GDS_ALLOW_EMPTY)' \
	  -rd def_file=$(METAL14_TOP)/final.def -rd design=$(TOP_DESIGN) -rd out_file=$(METAL14_TOP)/final.tmp.gds \
	  > $(METAL14_TOP)/6_gds.log 2>&1 || { tail -n 20 $(METAL14_TOP)/6_gds.log; exit 1; }
	mv $(METAL14_TOP)/final.tmp.gds $@

metal14-top: $(METAL14_TOP)/final.gds $(METAL14_TOP)/reports/3_scan_chains.rpt

# pictures of 1.4: the cells whose threshold class changed from 1.3, by the
# class they took (RVT, LVT, SLVT), and at the top the added spare groups
SPEED_FILL_NAMES = 'FILLER*' '*FILL_*'

$(TRIM_TILE)/changed_RVT.txt $(TRIM_TILE)/changed_LVT.txt $(TRIM_TILE)/changed_SLVT.txt &: \
    $(SPARE_TILE)/final.def $(TRIM_TILE)/final.def scripts/changed_cells.py
	python3 scripts/changed_cells.py $(SPARE_TILE)/final.def $(TRIM_TILE)/final.def --prefix $(TRIM_TILE)/changed \
	  --ignore $(SPEED_FILL_NAMES)

$(METAL14_TOP)/changed_RVT.txt $(METAL14_TOP)/changed_LVT.txt $(METAL14_TOP)/changed_SLVT.txt $(METAL14_TOP)/changed_added.txt &: \
    $(METAL_TOP)/final.def $(METAL14_TOP)/final.def scripts/changed_cells.py
	python3 scripts/changed_cells.py $(METAL_TOP)/final.def $(METAL14_TOP)/final.def --prefix $(METAL14_TOP)/changed \
	  --ignore $(SPEED_FILL_NAMES) --added

$(TRIM_TILE)/tile_speed.png: $(TRIM_TILE)/final.def $(TRIM_TILE)/changed_SLVT.txt flow/common/picture.tcl
	$(picture_env) CELL_LEFS='$(call vt_lefs,$(SPEED_VT))' DEF_FILE=$(TRIM_TILE)/final.def HIGHLIGHT='' \
	  HIGHLIGHT_FILES='$(TRIM_TILE)/changed_RVT.txt $(TRIM_TILE)/changed_LVT.txt $(TRIM_TILE)/changed_SLVT.txt' \
	  RESOLUTION=0.05 PICTURE=$@ CONGESTION_PICTURE=$(TRIM_TILE)/tile_speed_congestion.png \
	  openroad -exit flow/common/picture.tcl > $(TRIM_TILE)/picture.log 2>&1

$(METAL14_TOP)/top_speed.png: $(METAL14_TOP)/final.def $(METAL14_TOP)/changed_added.txt $(TRIM_TILE)/hxe_tile.lef flow/common/picture.tcl
	$(picture_env) CELL_LEFS='$(call vt_lefs,$(SPEED_VT))' DEF_FILE=$(METAL14_TOP)/final.def \
	  MACRO_LEFS='$(TRIM_TILE)/hxe_tile.lef $(SRAM_LEF)' HIGHLIGHT='' \
	  HIGHLIGHT_FILES='$(METAL14_TOP)/changed_RVT.txt $(METAL14_TOP)/changed_LVT.txt $(METAL14_TOP)/changed_SLVT.txt $(METAL14_TOP)/changed_added.txt' \
	  RESOLUTION=0.2 PICTURE=$@ CONGESTION_PICTURE=$(METAL14_TOP)/top_speed_congestion.png \
	  openroad -exit flow/common/picture.tcl > $(METAL14_TOP)/picture.log 2>&1

.PHONY: speed-pictures
speed-pictures: $(TRIM_TILE)/tile_speed.png $(METAL14_TOP)/top_speed.png
