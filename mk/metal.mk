# Release 1.3 adds spare cells to the routed 1.2 layouts, and the top's
# revision field as tie pairs, without moving a 1.2 cell. Later changes are
# made in metal only, on the spare cells and the pairs.

SPARE = $(BUILD)/spare
SPARE_TILE = $(SPARE)/tile
SPARE_TOP = $(SPARE)/top
SPARE_KINDS = flow/common/spare_kinds.tsv

.PHONY: check-start-recovery-tile check-start-recovery-top spare-tile spare-top spare

# The stage starts from the 1.2 layouts, rebuilt by the power recovery. Each
# must equal the DEF of release 1.2 (eco/release3.md5) byte for byte.
check-start-recovery-tile: $(RECOVERY_TILE)/final.def
	grep ' $(RECOVERY_TILE)/final.def$$' eco/release3.md5 | md5sum -c -

check-start-recovery-top: $(RECOVERY_TOP)/final.def
	grep ' $(RECOVERY_TOP)/final.def$$' eco/release3.md5 | md5sum -c -

spare_env = SPARE_KINDS=$(CURDIR)/$(SPARE_KINDS) SPARE_PITCH=$($(1)_SPARE_PITCH) \
  FILL_CELLS='$($(1)_FILL_CELLS)' PHYSICAL_CELLS='$($(1)_FILL_CELLS) TAPCELL_ASAP7_75t_R' \
  CLOCK_LAYERS=$($(1)_CLOCK_LAYERS) RCX_RULES=$(PLATFORM)/rcx_patterns.rules

# tile

SPARE_TILE_ENV = $(TILE_ENV) FAST_LIB_FILES='$(call vt_libs,FF,$(TILE_VT))' \
  START_DB=$(CURDIR)/$(RECOVERY_TILE)/final.odb OUT_DIR=$(CURDIR)/$(SPARE_TILE)

$(SPARE)/.stamp/tile: | check-start-recovery-tile

$(SPARE)/.stamp/tile: $(RECOVERY_TILE)/final.odb $(SPARE_KINDS) $(TILE_POWER_SDC) flow/common/spares.tcl \
    flow/common/corners.tcl flow/common/design.tcl flow/common/report_corners.tcl flow/common/checks.tcl FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) -- $(call spare_env,TILE)

$(SPARE_TILE)/final.odb $(SPARE_TILE)/final.def $(SPARE_TILE)/final.v &: $(SPARE)/.stamp/tile
	mkdir -p $(SPARE_TILE)/reports
	@echo $(notdir $@); env $(SPARE_TILE_ENV) SDC_FILE=$(CURDIR)/$(TILE_POWER_SDC) $(call spare_env,TILE) \
	  CHECKS_SCRIPT=$(CURDIR)/flow/common/checks.tcl UNTIMED_PORTS='spare_*' \
	  $(call run_layout,flow/common/spares.tcl,$(SPARE_TILE)/spares.log)
	@grep -E '^spares: ' $(SPARE_TILE)/spares.log

$(SPARE_TILE)/final.gds: $(SPARE_TILE)/final.def flow/common/gds.py
	klayout -zz -r flow/common/gds.py -rd tech_file=$(PLATFORM)/KLayout/asap7.lyt \
	  -rd lef_files='$(PLATFORM)/lef/asap7_tech_1x_201209.lef $(call vt_lefs,$(TILE_VT))' \
	  -rd gds_files='$(foreach vt,$(TILE_VT),$(PLATFORM)/gds/asap7sc7p5t_28_$(subst RVT,R,$(subst LVT,L,$(vt)))_220121a.gds)' \
	  -rd def_file=$(SPARE_TILE)/final.def -rd design=$(TILE_DESIGN) -rd out_file=$(SPARE_TILE)/final.tmp.gds \
	  > $(SPARE_TILE)/6_gds.log 2>&1 || { tail -n 20 $(SPARE_TILE)/6_gds.log; exit 1; }
	mv $(SPARE_TILE)/final.tmp.gds $@

# one corner a session, as for the earlier views
SPARE_TILE_VIEW_ENV = $(TILE_VIEW_ENV) OUT_DIR=$(CURDIR)/$(SPARE_TILE)

$(SPARE)/.stamp/tile_views: $(SPARE_TILE)/final.odb $(TILE_SDC) flow/tile/views.tcl flow/common/platform.tcl FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)

$(SPARE_TILE)/hxe_tile_ss.lib $(SPARE_TILE)/hxe_tile.lef &: $(SPARE)/.stamp/tile_views
	@echo $(notdir $@); env $(SPARE_TILE_VIEW_ENV) VIEW_CORNER=ss \
	  $(call run_layout,flow/tile/views.tcl,$(SPARE_TILE)/4_views_ss.log)

$(SPARE_TILE)/hxe_tile_tt.lib: $(SPARE)/.stamp/tile_views
	@echo $(notdir $@); env $(SPARE_TILE_VIEW_ENV) VIEW_CORNER=tt LIB_FILES='$(call vt_libs,TT,$(TILE_VT))' \
	  $(call run_layout,flow/tile/views.tcl,$(SPARE_TILE)/4_views_tt.log)

$(SPARE_TILE)/hxe_tile_ff.lib: $(SPARE)/.stamp/tile_views
	@echo $(notdir $@); env $(SPARE_TILE_VIEW_ENV) VIEW_CORNER=ff LIB_FILES='$(call vt_libs,FF,$(TILE_VT))' \
	  $(call run_layout,flow/tile/views.tcl,$(SPARE_TILE)/4_views_ff.log)

SPARE_TILE_VIEWS = $(SPARE_TILE)/hxe_tile.lef $(SPARE_TILE)/hxe_tile_ss.lib $(SPARE_TILE)/hxe_tile_tt.lib \
  $(SPARE_TILE)/hxe_tile_ff.lib

# The spares take no chain position.
$(SPARE_TILE)/reports/3_scan_chains.rpt: $(RECOVERY_TILE)/reports/3_scan_chains.rpt
	mkdir -p $(@D) && cp $< $@

# top: the spine's spares and the revision pairs, on the 1.2 tile's views,
# which the spares leave as they are

SPARE_TOP_ENV = $(TOP_ENV) FAST_LIB_FILES='$(TOP_FAST_LIBS)' \
  MACRO_LEFS='$(CURDIR)/$(RECOVERY_TILE)/hxe_tile.lef $(SRAM_LEF)' \
  MACRO_LIBS='$(CURDIR)/$(RECOVERY_TILE)/hxe_tile_ss.lib $(CURDIR)/$(SRAM_LIB)' \
  FAST_MACRO_LIBS='$(CURDIR)/$(RECOVERY_TILE)/hxe_tile_ff.lib $(CURDIR)/$(SRAM_LIB)' \
  START_DB=$(CURDIR)/$(RECOVERY_TOP)/final.odb OUT_DIR=$(CURDIR)/$(SPARE_TOP)

$(SPARE)/.stamp/top: | check-start-recovery-top

$(SPARE)/.stamp/top: $(RECOVERY_TOP)/final.odb $(SPARE_KINDS) $(TOP_POWER_SDC) flow/common/spares.tcl flow/top/revision.tcl \
    $(RECOVERY_TILE)/hxe_tile.lef $(RECOVERY_TILE)/hxe_tile_ss.lib $(RECOVERY_TILE)/hxe_tile_ff.lib \
    flow/common/corners.tcl flow/common/design.tcl flow/common/report_corners.tcl flow/top/checks.tcl FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) -- $(call spare_env,TOP) $(TOP_UNTIMED_PORTS) $(TOP_REVISION_START) $(TOP_REVISION_BITS)

$(SPARE_TOP)/final.odb $(SPARE_TOP)/final.def $(SPARE_TOP)/final.v &: $(SPARE)/.stamp/top
	mkdir -p $(SPARE_TOP)/reports
	@echo $(notdir $@); env $(SPARE_TOP_ENV) SDC_FILE=$(CURDIR)/$(TOP_POWER_SDC) $(call spare_env,TOP) \
	  SPARE_EXTRA_SCRIPT=$(CURDIR)/flow/top/revision.tcl REVISION_START=$(TOP_REVISION_START) REVISION_BITS=$(TOP_REVISION_BITS) \
	  CHECKS_SCRIPT=$(CURDIR)/flow/top/checks.tcl UNTIMED_PORTS='$(TOP_UNTIMED_PORTS) spare_*' \
	  $(call run_layout,flow/common/spares.tcl,$(SPARE_TOP)/spares.log)
	@grep -E '^(spares|revision): ' $(SPARE_TOP)/spares.log

$(SPARE_TOP)/reports/3_scan_chains.rpt: $(RECOVERY_TOP)/reports/3_scan_chains.rpt
	mkdir -p $(@D) && cp $< $@

$(SPARE_TOP)/final.gds: $(SPARE_TOP)/final.def $(SPARE_TILE)/final.gds $(SPARE_TILE)/hxe_tile.lef flow/common/gds.py
	klayout -zz -r flow/common/gds.py -rd tech_file=$(PLATFORM)/KLayout/asap7.lyt \
	  -rd lef_files='$(PLATFORM)/lef/asap7_tech_1x_201209.lef $(call vt_lefs,$(TOP_VT)) $(CURDIR)/$(SPARE_TILE)/hxe_tile.lef $(SRAM_LEF)' \
	  -rd gds_files='$(foreach vt,$(TOP_VT),$(PLATFORM)/gds/asap7sc7p5t_28_$(subst RVT,R,$(subst LVT,L,$(vt)))_220121a.gds)' \
	  -rd block_files=$(SPARE_TILE)/final.gds -rd allow_empty='$(TOP_GDS_ALLOW_EMPTY)' \
	  -rd def_file=$(SPARE_TOP)/final.def -rd design=$(TOP_DESIGN) -rd out_file=$(SPARE_TOP)/final.tmp.gds \
	  > $(SPARE_TOP)/6_gds.log 2>&1 || { tail -n 20 $(SPARE_TOP)/6_gds.log; exit 1; }
	mv $(SPARE_TOP)/final.tmp.gds $@

spare-tile: $(SPARE_TILE)/final.gds $(SPARE_TILE_VIEWS) $(SPARE_TILE)/reports/3_scan_chains.rpt
spare-top: $(SPARE_TOP)/final.gds $(SPARE_TOP)/reports/3_scan_chains.rpt
spare: spare-tile spare-top

# metal-only changes on the top's spare-cell layout
# The change list maps each new gate to the nearest free spare of its kind,
# moves pins between nets, and routes the touched nets again. The revision
# of release 1.3 is the first such change.

METAL = $(BUILD)/metal
METAL_TOP = $(METAL)/top
METAL_TOP_CHANGES = eco/revision/revision_top.changes

.PHONY: metal-top check-metal-eco-wrong

metal_env = SPARE_KINDS=$(CURDIR)/$(SPARE_KINDS) SPARE_REACH=$(TOP_SPARE_REACH) \
  PHYSICAL_CELLS='$(TOP_FILL_CELLS) TAPCELL_ASAP7_75t_R' CLOCK_LAYERS=$(TOP_CLOCK_LAYERS) \
  RCX_RULES=$(PLATFORM)/rcx_patterns.rules CHECKS_SCRIPT=$(CURDIR)/flow/top/checks.tcl \
  UNTIMED_PORTS='$(TOP_UNTIMED_PORTS) spare_*'

METAL_TOP_ENV = $(SPARE_TOP_ENV) SDC_FILE=$(CURDIR)/$(TOP_POWER_SDC) START_DB=$(CURDIR)/$(SPARE_TOP)/final.odb \
  OUT_DIR=$(CURDIR)/$(METAL_TOP)

$(METAL)/.stamp/top: $(SPARE_TOP)/final.odb $(METAL_TOP_CHANGES) $(SPARE_KINDS) $(TOP_POWER_SDC) flow/common/metal_eco.tcl \
    flow/common/corners.tcl flow/common/design.tcl flow/common/report_corners.tcl flow/top/checks.tcl FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) -- $(metal_env)

$(METAL_TOP)/final.odb $(METAL_TOP)/final.def $(METAL_TOP)/final.v &: $(METAL)/.stamp/top
	mkdir -p $(METAL_TOP)/reports
	@echo $(notdir $@); env $(METAL_TOP_ENV) $(metal_env) ECO_CHANGES=$(CURDIR)/$(METAL_TOP_CHANGES) \
	  $(call run_layout,flow/common/metal_eco.tcl,$(METAL_TOP)/metal_eco.log)
	@grep -E '^metal_eco: ' $(METAL_TOP)/metal_eco.log

$(METAL_TOP)/reports/3_scan_chains.rpt: $(SPARE_TOP)/reports/3_scan_chains.rpt
	mkdir -p $(@D) && cp $< $@

$(METAL_TOP)/final.gds: $(METAL_TOP)/final.def $(SPARE_TILE)/final.gds $(SPARE_TILE)/hxe_tile.lef flow/common/gds.py
	klayout -zz -r flow/common/gds.py -rd tech_file=$(PLATFORM)/KLayout/asap7.lyt \
	  -rd lef_files='$(PLATFORM)/lef/asap7_tech_1x_201209.lef $(call vt_lefs,$(TOP_VT)) $(CURDIR)/$(SPARE_TILE)/hxe_tile.lef $(SRAM_LEF)' \
	  -rd gds_files='$(foreach vt,$(TOP_VT),$(PLATFORM)/gds/asap7sc7p5t_28_$(subst RVT,R,$(subst LVT,L,$(vt)))_220121a.gds)' \
	  -rd block_files=$(SPARE_TILE)/final.gds -rd allow_empty='$(TOP_GDS_ALLOW_EMPTY)' \
	  -rd def_file=$(METAL_TOP)/final.def -rd design=$(TOP_DESIGN) -rd out_file=$(METAL_TOP)/final.tmp.gds \
	  > $(METAL_TOP)/6_gds.log 2>&1 || { tail -n 20 $(METAL_TOP)/6_gds.log; exit 1; }
	mv $(METAL_TOP)/final.tmp.gds $@

metal-top: $(METAL_TOP)/final.gds $(METAL_TOP)/reports/3_scan_chains.rpt

# A gate of a function that no spare provides, and more gates of one kind at
# one place than the groups within reach hold, must each stop the stage
# before it changes anything, naming the gate.
check-metal-eco-wrong: $(SPARE_TOP)/final.odb
	mkdir -p $(METAL)/wrong_function/reports $(METAL)/wrong_reach/reports
	! ( env $(METAL_TOP_ENV) $(metal_env) OUT_DIR=$(CURDIR)/$(METAL)/wrong_function \
	  ECO_CHANGES=$(CURDIR)/tests/metal/missing_function.changes \
	  $(call run_layout,flow/common/metal_eco.tcl,$(METAL)/wrong_function.log) ) > /dev/null
	grep 'metal_eco: gate fix_majority needs maj3, which no spare provides' $(METAL)/wrong_function.log
	! ( env $(METAL_TOP_ENV) $(metal_env) OUT_DIR=$(CURDIR)/$(METAL)/wrong_reach \
	  ECO_CHANGES=$(CURDIR)/tests/metal/out_of_reach.changes \
	  $(call run_layout,flow/common/metal_eco.tcl,$(METAL)/wrong_reach.log) ) > /dev/null
	grep -E 'metal_eco: gate fix_xor_[0-9] needs xor2, and no free spare lies within' $(METAL)/wrong_reach.log
	test ! -f $(METAL)/wrong_function/final.odb -a ! -f $(METAL)/wrong_reach/final.odb
	@echo 'check-metal-eco-wrong PASS'

# pictures of the spares: groups in the first colour, the top's revision
# pairs and their read logic in the second
$(SPARE_TILE)/tile_spares.png: $(SPARE_TILE)/final.def flow/common/picture.tcl
	$(picture_env) CELL_LEFS='$(call vt_lefs,$(TILE_VT))' DEF_FILE=$(SPARE_TILE)/final.def \
	  HIGHLIGHT='spare_g*' RESOLUTION=0.05 PICTURE=$@ CONGESTION_PICTURE=$(SPARE_TILE)/tile_spares_congestion.png \
	  openroad -exit flow/common/picture.tcl > $(SPARE_TILE)/picture.log 2>&1

$(METAL_TOP)/top_spares.png: $(METAL_TOP)/final.def $(SPARE_TILE)/hxe_tile.lef flow/common/picture.tcl
	$(picture_env) CELL_LEFS='$(call vt_lefs,$(TOP_VT))' DEF_FILE=$(METAL_TOP)/final.def \
	  MACRO_LEFS='$(SPARE_TILE)/hxe_tile.lef $(SRAM_LEF)' \
	  HIGHLIGHT='spare_g* u_regs.u_core.g_rev* u_regs.u_core.rev_*' RESOLUTION=0.2 PICTURE=$@ \
	  CONGESTION_PICTURE=$(METAL_TOP)/top_spares_congestion.png \
	  openroad -exit flow/common/picture.tcl > $(METAL_TOP)/picture.log 2>&1
