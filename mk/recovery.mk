# Release 1.2 recovers power on the routed 1.1 layouts: LVT cells go to their
# RVT twins and cells with slack to spare take a smaller drive. The netlist's
# connections, the floorplan, the placement and the clock tree stay.

RECOVERY = $(BUILD)/recovery
RECOVERY_TILE = $(RECOVERY)/tile
RECOVERY_TOP = $(RECOVERY)/top
RECOVERY_SIGNOFF = $(BUILD)/signoff/recovery

.PHONY: check-start-eco-tile check-start-eco-top recovery-tile recovery-top recovery check-vt-pairs-wrong

# The stage starts from the 1.1 layouts, rebuilt by the 1.1 ECO. Each must
# equal the DEF of release 1.1 (eco/release2.md5) byte for byte.
check-start-eco-tile: $(ECO_TILE)/final.def
	grep ' $(ECO_TILE)/final.def$$' eco/release2.md5 | md5sum -c -

check-start-eco-top: $(ECO_TOP)/final.def
	grep ' $(ECO_TOP)/final.def$$' eco/release2.md5 | md5sum -c -

# Vt twins, checked against the kit's LEFs: $(1) start netlist, $(2) output
vt_pairs = python3 scripts/vt_pairs.py --lvt-lef $(call vt_lefs,LVT) --rvt-lef $(call vt_lefs,RVT) \
  --netlist $(1) --out $(2)

$(RECOVERY_TILE)/vt_pairs.tcl: $(ECO_TILE)/final.v scripts/vt_pairs.py
	mkdir -p $(@D)
	$(call vt_pairs,$<,$@.tmp)
	mv $@.tmp $@

$(RECOVERY_TOP)/vt_pairs.tcl: $(ECO_TOP)/final.v scripts/vt_pairs.py
	mkdir -p $(@D)
	$(call vt_pairs,$<,$@.tmp)
	mv $@.tmp $@

# A pair of different footprints must stop the stage.
check-vt-pairs-wrong: $(ECO_TILE)/final.v
	! $(call vt_pairs,$<,$(RECOVERY)/vt_pairs_wrong.tcl) --pair BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_R \
	  > $(RECOVERY)/vt_pairs_wrong.log 2>&1
	grep 'FAIL BUFx2_ASAP7_75t_L -> BUFx3_ASAP7_75t_R: pin Y shapes differ' $(RECOVERY)/vt_pairs_wrong.log
	test ! -f $(RECOVERY)/vt_pairs_wrong.tcl && echo 'check-vt-pairs-wrong PASS'

# settings of the stage for one level: $(1) level prefix (TILE or TOP)
recovery_env = POWER_SETUP_FLOOR=$($(1)_POWER_SETUP_FLOOR) POWER_RESIZE_FLOOR=$($(1)_POWER_RESIZE_FLOOR) \
  POWER_ROUTED_SETUP_FLOOR=$($(1)_POWER_ROUTED_SETUP_FLOOR) POWER_HOLD_FLOOR=$($(1)_POWER_HOLD_FLOOR) \
  POWER_MODE_GUARD=$($(1)_POWER_MODE_GUARD) POWER_MODE_HOLD_GUARD=$($(1)_POWER_MODE_HOLD_GUARD) \
  POWER_RESIZE=$($(1)_POWER_RESIZE) POWER_OUTPUT_MARGIN=$($(1)_POWER_OUTPUT_MARGIN) POWER_NAME_LOOKUP=0 \
  RCX_RULES=$(PLATFORM)/rcx_patterns.rules

# tile: slack in the modes that the stage does not load, then the stage

RECOVERY_TILE_ENV = $(TILE_ENV) FAST_LIB_FILES='$(call vt_libs,FF,$(TILE_VT))' \
  START_DB=$(CURDIR)/$(ECO_TILE)/final.odb OUT_DIR=$(CURDIR)/$(RECOVERY_TILE)

$(RECOVERY_TILE)/slack_%.tsv: $(ECO_TILE)/final.odb constraints/hxe_tile_%.sdc flow/common/power_slack.tcl
	mkdir -p $(@D)/reports
	@echo $(notdir $@); env $(RECOVERY_TILE_ENV) SDC_FILE=$(CURDIR)/constraints/hxe_tile_$*.sdc SLACK_FILE=$(CURDIR)/$@ \
	  RCX_RULES=$(PLATFORM)/rcx_patterns.rules $(call run_layout,flow/common/power_slack.tcl,$(RECOVERY_TILE)/slack_$*.log)
	@grep '^power_slack:' $(RECOVERY_TILE)/slack_$*.log

$(RECOVERY)/.stamp/tile: | check-start-eco-tile

$(RECOVERY)/.stamp/tile: $(ECO_TILE)/final.odb $(RECOVERY_TILE)/vt_pairs.tcl $(TILE_POWER_SDC) \
    $(foreach mode,$(TILE_POWER_OTHER_MODES),$(RECOVERY_TILE)/slack_$(mode).tsv) flow/common/power_eco.tcl \
    flow/common/corners.tcl flow/common/design.tcl flow/common/report_corners.tcl flow/common/checks.tcl FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) -- $(call recovery_env,TILE) $(TILE_FILL_CELLS) $(TILE_CLOCK_LAYERS)

$(RECOVERY_TILE)/final.odb $(RECOVERY_TILE)/final.def $(RECOVERY_TILE)/final.v &: $(RECOVERY)/.stamp/tile
	@echo $(notdir $@); env $(RECOVERY_TILE_ENV) SDC_FILE=$(CURDIR)/$(TILE_POWER_SDC) $(call recovery_env,TILE) \
	  VT_PAIRS=$(CURDIR)/$(RECOVERY_TILE)/vt_pairs.tcl \
	  OTHER_MODE_SLACK='$(foreach mode,$(TILE_POWER_OTHER_MODES),$(CURDIR)/$(RECOVERY_TILE)/slack_$(mode).tsv)' \
	  FILL_CELLS='$(TILE_FILL_CELLS)' PHYSICAL_CELLS='$(TILE_FILL_CELLS) TAPCELL_ASAP7_75t_R' \
	  CLOCK_LAYERS=$(TILE_CLOCK_LAYERS) CHECKS_SCRIPT=$(CURDIR)/flow/common/checks.tcl \
	  $(call run_layout,flow/common/power_eco.tcl,$(RECOVERY_TILE)/power_eco.log)
	@grep -E '^power_eco: [^ ]+ (cells|LVT|leakage|start|end|routed|rerouted|kept)' $(RECOVERY_TILE)/power_eco.log

$(RECOVERY_TILE)/final.gds: $(RECOVERY_TILE)/final.def flow/common/gds.py
	klayout -zz -r flow/common/gds.py -rd tech_file=$(PLATFORM)/KLayout/asap7.lyt \
	  -rd lef_files='$(PLATFORM)/lef/asap7_tech_1x_201209.lef $(call vt_lefs,$(TILE_VT))' \
	  -rd gds_files='$(foreach vt,$(TILE_VT),$(PLATFORM)/gds/asap7sc7p5t_28_$(subst RVT,R,$(subst LVT,L,$(vt)))_220121a.gds)' \
	  -rd def_file=$(RECOVERY_TILE)/final.def -rd design=$(TILE_DESIGN) -rd out_file=$(RECOVERY_TILE)/final.tmp.gds \
	  > $(RECOVERY_TILE)/6_gds.log 2>&1 || { tail -n 20 $(RECOVERY_TILE)/6_gds.log; exit 1; }
	mv $(RECOVERY_TILE)/final.tmp.gds $@

# one corner a session, as for the earlier views
RECOVERY_TILE_VIEW_ENV = $(TILE_VIEW_ENV) OUT_DIR=$(CURDIR)/$(RECOVERY_TILE)

$(RECOVERY)/.stamp/tile_views: $(RECOVERY_TILE)/final.odb $(TILE_SDC) flow/tile/views.tcl flow/common/platform.tcl FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)

$(RECOVERY_TILE)/hxe_tile_ss.lib $(RECOVERY_TILE)/hxe_tile.lef &: $(RECOVERY)/.stamp/tile_views
	@echo $(notdir $@); env $(RECOVERY_TILE_VIEW_ENV) VIEW_CORNER=ss \
	  $(call run_layout,flow/tile/views.tcl,$(RECOVERY_TILE)/4_views_ss.log)

$(RECOVERY_TILE)/hxe_tile_tt.lib: $(RECOVERY)/.stamp/tile_views
	@echo $(notdir $@); env $(RECOVERY_TILE_VIEW_ENV) VIEW_CORNER=tt LIB_FILES='$(call vt_libs,TT,$(TILE_VT))' \
	  $(call run_layout,flow/tile/views.tcl,$(RECOVERY_TILE)/4_views_tt.log)

$(RECOVERY_TILE)/hxe_tile_ff.lib: $(RECOVERY)/.stamp/tile_views
	@echo $(notdir $@); env $(RECOVERY_TILE_VIEW_ENV) VIEW_CORNER=ff LIB_FILES='$(call vt_libs,FF,$(TILE_VT))' \
	  $(call run_layout,flow/tile/views.tcl,$(RECOVERY_TILE)/4_views_ff.log)

RECOVERY_TILE_VIEWS = $(RECOVERY_TILE)/hxe_tile.lef $(RECOVERY_TILE)/hxe_tile_ss.lib $(RECOVERY_TILE)/hxe_tile_tt.lib \
  $(RECOVERY_TILE)/hxe_tile_ff.lib

# The stage keeps every scan chain.
$(RECOVERY_TILE)/reports/3_scan_chains.rpt: $(ECO_TILE)/reports/3_scan_chains.rpt
	mkdir -p $(@D) && cp $< $@

$(RECOVERY_TOP)/reports/3_scan_chains.rpt: $(ECO_TOP)/reports/3_scan_chains.rpt
	mkdir -p $(@D) && cp $< $@

# top: the spine's own cells, on the recovered tile's views

RECOVERY_TOP_ENV = $(TOP_ENV) FAST_LIB_FILES='$(TOP_FAST_LIBS)' \
  MACRO_LEFS='$(CURDIR)/$(RECOVERY_TILE)/hxe_tile.lef $(SRAM_LEF)' \
  MACRO_LIBS='$(CURDIR)/$(RECOVERY_TILE)/hxe_tile_ss.lib $(CURDIR)/$(SRAM_LIB)' \
  FAST_MACRO_LIBS='$(CURDIR)/$(RECOVERY_TILE)/hxe_tile_ff.lib $(CURDIR)/$(SRAM_LIB)' \
  START_DB=$(CURDIR)/$(ECO_TOP)/final.odb OUT_DIR=$(CURDIR)/$(RECOVERY_TOP)

$(RECOVERY_TOP)/slack_%.tsv: $(ECO_TOP)/final.odb $(RECOVERY_TILE)/hxe_tile_ss.lib $(RECOVERY_TILE)/hxe_tile_ff.lib \
    constraints/hxe_top_%.sdc flow/common/power_slack.tcl
	mkdir -p $(@D)/reports
	@echo $(notdir $@); env $(RECOVERY_TOP_ENV) SDC_FILE=$(CURDIR)/constraints/hxe_top_$*.sdc SLACK_FILE=$(CURDIR)/$@ \
	  RCX_RULES=$(PLATFORM)/rcx_patterns.rules $(call run_layout,flow/common/power_slack.tcl,$(RECOVERY_TOP)/slack_$*.log)
	@grep '^power_slack:' $(RECOVERY_TOP)/slack_$*.log

$(RECOVERY)/.stamp/top: | check-start-eco-top

$(RECOVERY)/.stamp/top: $(ECO_TOP)/final.odb $(RECOVERY_TOP)/vt_pairs.tcl $(TOP_POWER_SDC) \
    $(RECOVERY_TILE)/hxe_tile.lef $(RECOVERY_TILE)/hxe_tile_ss.lib $(RECOVERY_TILE)/hxe_tile_ff.lib \
    $(foreach mode,$(TOP_POWER_OTHER_MODES),$(RECOVERY_TOP)/slack_$(mode).tsv) flow/common/power_eco.tcl \
    flow/common/corners.tcl flow/common/design.tcl flow/common/report_corners.tcl flow/common/checks.tcl flow/top/checks.tcl FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) -- $(call recovery_env,TOP) $(TOP_UNTIMED_PORTS) $(TOP_FILL_CELLS) $(TOP_CLOCK_LAYERS)

$(RECOVERY_TOP)/final.odb $(RECOVERY_TOP)/final.def $(RECOVERY_TOP)/final.v &: $(RECOVERY)/.stamp/top
	@echo $(notdir $@); env $(RECOVERY_TOP_ENV) SDC_FILE=$(CURDIR)/$(TOP_POWER_SDC) $(call recovery_env,TOP) \
	  VT_PAIRS=$(CURDIR)/$(RECOVERY_TOP)/vt_pairs.tcl \
	  OTHER_MODE_SLACK='$(foreach mode,$(TOP_POWER_OTHER_MODES),$(CURDIR)/$(RECOVERY_TOP)/slack_$(mode).tsv)' \
	  FILL_CELLS='$(TOP_FILL_CELLS)' PHYSICAL_CELLS='$(TOP_FILL_CELLS) TAPCELL_ASAP7_75t_R' \
	  CLOCK_LAYERS=$(TOP_CLOCK_LAYERS) CHECKS_SCRIPT=$(CURDIR)/flow/top/checks.tcl UNTIMED_PORTS='$(TOP_UNTIMED_PORTS)' \
	  $(call run_layout,flow/common/power_eco.tcl,$(RECOVERY_TOP)/power_eco.log)
	@grep -E '^power_eco: [^ ]+ (cells|LVT|leakage|start|end|routed|rerouted|kept)' $(RECOVERY_TOP)/power_eco.log

$(RECOVERY_TOP)/final.gds: $(RECOVERY_TOP)/final.def $(RECOVERY_TILE)/final.gds $(RECOVERY_TILE)/hxe_tile.lef flow/common/gds.py
	klayout -zz -r flow/common/gds.py -rd tech_file=$(PLATFORM)/KLayout/asap7.lyt \
	  -rd lef_files='$(PLATFORM)/lef/asap7_tech_1x_201209.lef $(call vt_lefs,$(TOP_VT)) $(CURDIR)/$(RECOVERY_TILE)/hxe_tile.lef $(SRAM_LEF)' \
	  -rd gds_files='$(foreach vt,$(TOP_VT),$(PLATFORM)/gds/asap7sc7p5t_28_$(subst RVT,R,$(subst LVT,L,$(vt)))_220121a.gds)' \
	  -rd block_files=$(RECOVERY_TILE)/final.gds -rd allow_empty='$(TOP_GDS_ALLOW_EMPTY)' \
	  -rd def_file=$(RECOVERY_TOP)/final.def -rd design=$(TOP_DESIGN) -rd out_file=$(RECOVERY_TOP)/final.tmp.gds \
	  > $(RECOVERY_TOP)/6_gds.log 2>&1 || { tail -n 20 $(RECOVERY_TOP)/6_gds.log; exit 1; }
	mv $(RECOVERY_TOP)/final.tmp.gds $@

recovery-tile: $(RECOVERY_TILE)/final.gds $(RECOVERY_TILE_VIEWS) $(RECOVERY_TILE)/reports/3_scan_chains.rpt
recovery-top: $(RECOVERY_TOP)/final.gds $(RECOVERY_TOP)/reports/3_scan_chains.rpt
recovery: recovery-tile recovery-top

# picture of the recovered tile
$(RECOVERY_TILE)/tile_power.png: $(RECOVERY_TILE)/final.def flow/common/picture.tcl
	$(picture_env) CELL_LEFS='$(call vt_lefs,$(TILE_VT))' DEF_FILE=$(RECOVERY_TILE)/final.def \
	  HIGHLIGHT='' RESOLUTION=0.05 PICTURE=$@ \
	  CONGESTION_PICTURE=$(RECOVERY_TILE)/tile_power_congestion.png \
	  openroad -exit flow/common/picture.tcl > $(RECOVERY_TILE)/picture.log 2>&1

# equivalence of the recovered tile's netlist with the patched RTL
.PHONY: eq-recovery-tile
eq-recovery-tile: $(RECOVERY_TILE)/eq_final/pass

$(RECOVERY_TILE)/eq_final/pass: $(RECOVERY_TILE)/final.v $(ECO_TILE)/1_synth.v
	$(call run_equivalence,$(RECOVERY_TILE)/eq_final,$(TILE_DESIGN),$(RECOVERY_TILE)/final.v,$(ECO_TILE_RTL),$(ECO_TILE)/1_synth.stages,$(TILE_CLOCKS),$(TILE_SCAN_ENABLE): 0,$(TILE_LIBS),scan_out)
