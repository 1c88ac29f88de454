# Release 1.5 runs the power recovery again on the routed 1.4 layouts, at
# the 1.25 GHz grade's floors and without the margins that stood in for the
# gap between the top alone and the flat engine. Each round starts from the
# 1.4 layout, swaps cells in the level's main mode, and then times the result
# in every mode, setup at SS and hold at SS and FF, one corner a session. A
# swapped cell on a path under its limit in any of them is kept in the next
# round, until a round finds none. No pass runs after it.

RECOVER15 = $(BUILD)/recover15
RECOVER15_TILE = $(RECOVER15)/tile
RECOVER15_TOP = $(RECOVER15)/top
RECOVER15_TOP_START = $(METAL14_TOP)
RECOVER15_MODES = func capture shift
RECOVER15_ROUNDS = 8
RECOVER15_THREADS = 4

.PHONY: recover15-tile recover15-top

# settings of one level: $(1) level prefix (TILE or TOP)
recover15_env = POWER_SETUP_FLOOR=$($(1)_TRIM_SETUP_FLOOR) POWER_RESIZE_FLOOR=$($(1)_TRIM_RESIZE_FLOOR) \
  POWER_ROUTED_SETUP_FLOOR=$($(1)_TRIM_ROUTED_SETUP_FLOOR) POWER_HOLD_FLOOR=$($(1)_TRIM_HOLD_FLOOR) \
  POWER_MODE_GUARD=-1e9 POWER_MODE_HOLD_GUARD=-1e9 OTHER_MODE_SLACK= \
  POWER_RESIZE=0 POWER_OUTPUT_MARGIN=0 POWER_NAME_LOOKUP=1 POWER_TWO_STEPS=1 \
  TIMER_SETTINGS=$(TIMER_SETTINGS) RCX_RULES=$(PLATFORM)/rcx_patterns.rules

# one corner of one mode: $(1) level prefix, $(2) corner (ss or ff)
recover15_verify_env = TIMER_SETTINGS=$(TIMER_SETTINGS) RCX_RULES=$(PLATFORM)/rcx_patterns.rules \
  THREADS=$(RECOVER15_THREADS) VERIFY_CORNER=$(2) \
  LIB_FILES='$(call vt_libs,$(if $(filter ss,$(2)),SS,FF),$(SPEED_VT))' \
  MACRO_LIBS='$(recover15_macro_libs.$(1).$(2))'

recover15_macro_libs.TILE.ss =
recover15_macro_libs.TILE.ff =
recover15_macro_libs.TOP.ss = $(CURDIR)/$(RECOVER_TILE_VIEWS_DIR)/hxe_tile_ss.lib $(CURDIR)/$(SRAM_LIB)
recover15_macro_libs.TOP.ff = $(CURDIR)/$(RECOVER_TILE_VIEWS_DIR)/hxe_tile_ff.lib $(CURDIR)/$(SRAM_LIB)
# the tile's views that a top's verifying sessions read, the 1.5 tile's here
RECOVER_TILE_VIEWS_DIR = $(REL15_TILE_VIEWS_DIR)

# The start timed in one mode at one corner: $(1) level prefix, $(2) corner,
# $(3) folder, $(4) start database, $(5) design, $(6) environment
recover15_start = env $(6) $(call recover15_verify_env,$(1),$(2)) SDC_FILE=$(CURDIR)/constraints/$(5)_$$mode.sdc \
  VERIFY_DB=$(CURDIR)/$(4) VERIFY_MODE=$$mode VERIFY_CHANGES= \
  $(call run_layout,flow/common/power_verify.tcl,$(3)/rounds/round_0/verify_$$mode-$(2).log) || exit 1;

# A round's layout timed in one mode at one corner, which lists the changed
# cells on its paths under the limit: $(1) level prefix, $(2) corner,
# $(3) folder, $(4) design, $(5) environment
recover15_check = limits=$$(python3 scripts/recovery_limits.py $(3)/rounds/round_0/verify_$$mode-$(2).log \
    --setup $($(1)_TRIM_ROUTED_SETUP_FLOOR) --hold $($(1)_TRIM_HOLD_FLOOR)) || exit 1; \
  env $(5) $(call recover15_verify_env,$(1),$(2)) SDC_FILE=$(CURDIR)/constraints/$(4)_$$mode.sdc \
    VERIFY_DB=$(CURDIR)/$$dir/final.odb VERIFY_MODE=$$mode VERIFY_CHANGES=$(CURDIR)/$$dir/reports/power_eco.tsv \
    VERIFY_KEEP=$(CURDIR)/$$dir/keep_$$mode-$(2).tsv VERIFY_LIMITS="$$limits" \
    $(call run_layout,flow/common/power_verify.tcl,$$dir/verify_$$mode-$(2).log) || exit 1; \
  grep '^power_verify: ' $$dir/verify_$$mode-$(2).log; \
  cat $$dir/keep_$$mode-$(2).tsv >> $$dir/keep.tsv;

# The rounds of one level: $(1) level prefix, $(2) folder, $(3) start
# database, $(4) design, $(5) environment of the level's sessions.
# round_0 times the start, whose worst slack lowers a limit that lies
# under its floor.
define recover15_rounds
	rm -rf $(2)/rounds && mkdir -p $(2)/rounds/round_0 $(2)/reports
	: > $(2)/rounds/keep.tsv
	for mode in $(RECOVER15_MODES); do \
	  $(call recover15_start,$(1),ss,$(2),$(3),$(4),$(5)) \
	  $(call recover15_start,$(1),ff,$(2),$(3),$(4),$(5)) \
	done
	set -e; round=1; while :; do \
	  dir=$(2)/rounds/round_$$round; mkdir -p $$dir/reports; \
	  echo "$(4) recovery round $$round: $$(wc -l < $(2)/rounds/keep.tsv) cells kept by other modes"; \
	  env $(5) START_DB=$(CURDIR)/$(3) OUT_DIR=$(CURDIR)/$$dir SDC_FILE=$(CURDIR)/$($(1)_POWER_SDC) \
	    $(call recover15_env,$(1)) VT_PAIRS=$(CURDIR)/$(2)/vt_pairs.tcl POWER_KEEP=$(CURDIR)/$(2)/rounds/keep.tsv \
	    $(call run_layout,flow/common/power_eco.tcl,$$dir/power_eco.log) || exit 1; \
	  grep -E '^power_eco: [^ ]+ (cells|LVT|leakage|start|end|routed|kept)' $$dir/power_eco.log; \
	  : > $$dir/keep.tsv; \
	  for mode in $(RECOVER15_MODES); do \
	    $(call recover15_check,$(1),ss,$(2),$(4),$(5)) \
	    $(call recover15_check,$(1),ff,$(2),$(4),$(5)) \
	  done; \
	  if [ ! -s $$dir/keep.tsv ]; then break; fi; \
	  cat $$dir/keep.tsv >> $(2)/rounds/keep.tsv; \
	  round=$$((round + 1)); \
	  if [ $$round -gt $(RECOVER15_ROUNDS) ]; then echo "$(4) recovery: no round without a miss in $(RECOVER15_ROUNDS)"; exit 1; fi; \
	done; \
	cp $$dir/final.odb $$dir/final.def $$dir/final.v $(2)/; \
	cp $$dir/reports/power_eco.tsv $$dir/reports/6_power_eco.rpt $$dir/reports/6_drc.rpt $$dir/reports/6_antenna.rpt $(2)/reports/; \
	cp $$dir/power_eco.log $(2)/power_eco.log; \
	echo "$(4) recovery: round $$round has no changed cell on a path under its limit in any mode"
endef

# tile

RECOVER15_TILE_ENV = $(SPEED_TILE_BASE_ENV) THREADS=$(RECOVER15_THREADS) MACRO_LEFS=

$(RECOVER15_TILE)/vt_pairs.tcl: $(TRIM_TILE)/final.v scripts/vt_pairs.py
	mkdir -p $(@D)
	$(call vt_ladder,$<,$@.tmp)
	mv $@.tmp $@

$(RECOVER15)/.stamp/tile: $(TRIM_TILE)/final.odb $(RECOVER15_TILE)/vt_pairs.tcl \
    $(foreach mode,$(RECOVER15_MODES),constraints/hxe_tile_$(mode).sdc) constraints/hxe_tile_ports.tcl constraints/hxe_grade.tcl \
    flow/common/power_eco.tcl flow/common/power_verify.tcl scripts/recovery_limits.py $(TIMER_SETTINGS) \
    flow/common/corners.tcl flow/common/design.tcl flow/common/report_corners.tcl flow/common/checks.tcl FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) -- $(call recover15_env,TILE) $(GRADE_ENV) $(SPEED_VT) $(RECOVER15_MODES) $(RECOVER15_ROUNDS)

$(RECOVER15_TILE)/final.odb $(RECOVER15_TILE)/final.def $(RECOVER15_TILE)/final.v &: $(RECOVER15)/.stamp/tile
	$(call recover15_rounds,TILE,$(RECOVER15_TILE),$(TRIM_TILE)/final.odb,$(TILE_DESIGN),$(RECOVER15_TILE_ENV))

$(RECOVER15_TILE)/reports/3_scan_chains.rpt: $(TRIM_TILE)/reports/3_scan_chains.rpt
	mkdir -p $(@D) && cp $< $@

$(RECOVER15_TILE)/final.gds: $(RECOVER15_TILE)/final.def flow/common/gds.py
	klayout -zz -r flow/common/gds.py -rd tech_file=$(PLATFORM)/KLayout/asap7.lyt \
	  -rd lef_files='$(PLATFORM)/lef/asap7_tech_1x_201209.lef $(call vt_lefs,$(SPEED_VT))' \
	  -rd gds_files='$(foreach vt,$(SPEED_VT),$(PLATFORM)/gds/asap7sc7p5t_28_$(subst RVT,R,$(subst LVT,L,$(vt)))_220121a.gds)' \
	  -rd def_file=$(RECOVER15_TILE)/final.def -rd design=$(TILE_DESIGN) -rd out_file=$(RECOVER15_TILE)/final.tmp.gds \
	  > $(RECOVER15_TILE)/6_gds.log 2>&1 || { tail -n 20 $(RECOVER15_TILE)/6_gds.log; exit 1; }
	mv $(RECOVER15_TILE)/final.tmp.gds $@

# one corner a session, as for the earlier views
RECOVER15_TILE_VIEW_ENV = $(TILE_VIEW_ENV) CELL_LEFS='$(call vt_lefs,$(SPEED_VT))' OUT_DIR=$(CURDIR)/$(RECOVER15_TILE)

$(RECOVER15)/.stamp/tile_views: $(RECOVER15_TILE)/final.odb $(TILE_SDC) flow/tile/views.tcl flow/common/platform.tcl FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) -- $(SPEED_VT)

$(RECOVER15_TILE)/hxe_tile_ss.lib $(RECOVER15_TILE)/hxe_tile.lef &: $(RECOVER15)/.stamp/tile_views
	@echo $(notdir $@); env $(RECOVER15_TILE_VIEW_ENV) VIEW_CORNER=ss LIB_FILES='$(call vt_libs,SS,$(SPEED_VT))' \
	  $(call run_layout,flow/tile/views.tcl,$(RECOVER15_TILE)/4_views_ss.log)

$(RECOVER15_TILE)/hxe_tile_tt.lib: $(RECOVER15)/.stamp/tile_views
	@echo $(notdir $@); env $(RECOVER15_TILE_VIEW_ENV) VIEW_CORNER=tt LIB_FILES='$(call vt_libs,TT,$(SPEED_VT))' \
	  $(call run_layout,flow/tile/views.tcl,$(RECOVER15_TILE)/4_views_tt.log)

$(RECOVER15_TILE)/hxe_tile_ff.lib: $(RECOVER15)/.stamp/tile_views
	@echo $(notdir $@); env $(RECOVER15_TILE_VIEW_ENV) VIEW_CORNER=ff LIB_FILES='$(call vt_libs,FF,$(SPEED_VT))' \
	  $(call run_layout,flow/tile/views.tcl,$(RECOVER15_TILE)/4_views_ff.log)

RECOVER15_TILE_VIEWS = $(RECOVER15_TILE)/hxe_tile.lef $(RECOVER15_TILE)/hxe_tile_ss.lib \
  $(RECOVER15_TILE)/hxe_tile_tt.lib $(RECOVER15_TILE)/hxe_tile_ff.lib

recover15-tile: $(RECOVER15_TILE)/final.gds $(RECOVER15_TILE_VIEWS) $(RECOVER15_TILE)/reports/3_scan_chains.rpt

# top, on the 1.5 tile's views written on the tile's sign-off extraction,
# which sign-off's top run reads too, so the tile is signed off first

RECOVER15_TOP_ENV = $(SPEED_TOP_BASE_ENV) THREADS=$(RECOVER15_THREADS) \
  MACRO_LEFS='$(CURDIR)/$(REL15_TILE_VIEWS_DIR)/hxe_tile.lef $(SRAM_LEF)' \
  MACRO_LIBS='$(CURDIR)/$(REL15_TILE_VIEWS_DIR)/hxe_tile_ss.lib $(CURDIR)/$(SRAM_LIB)' \
  FAST_MACRO_LIBS='$(CURDIR)/$(REL15_TILE_VIEWS_DIR)/hxe_tile_ff.lib $(CURDIR)/$(SRAM_LIB)'

$(RECOVER15_TOP)/vt_pairs.tcl: $(RECOVER15_TOP_START)/final.v scripts/vt_pairs.py
	mkdir -p $(@D)
	$(call vt_ladder,$<,$@.tmp)
	mv $@.tmp $@

$(RECOVER15)/.stamp/top: $(RECOVER15_TOP_START)/final.odb $(RECOVER15_TOP)/vt_pairs.tcl $(REL15_TILE_VIEWS) \
    $(foreach mode,$(RECOVER15_MODES),constraints/hxe_top_$(mode).sdc) constraints/hxe_top_ports.tcl \
    constraints/hxe_top_clocks.tcl constraints/hxe_grade.tcl \
    flow/common/power_eco.tcl flow/common/power_verify.tcl scripts/recovery_limits.py $(TIMER_SETTINGS) \
    flow/common/corners.tcl flow/common/design.tcl flow/common/report_corners.tcl flow/top/checks.tcl FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) -- $(call recover15_env,TOP) $(GRADE_ENV) $(SPEED_VT) $(TOP_UNTIMED_PORTS) \
	  $(RECOVER15_MODES) $(RECOVER15_ROUNDS)

$(RECOVER15_TOP)/final.odb $(RECOVER15_TOP)/final.def $(RECOVER15_TOP)/final.v &: $(RECOVER15)/.stamp/top
	$(call recover15_rounds,TOP,$(RECOVER15_TOP),$(RECOVER15_TOP_START)/final.odb,$(TOP_DESIGN),$(RECOVER15_TOP_ENV))

$(RECOVER15_TOP)/reports/3_scan_chains.rpt: $(RECOVER15_TOP_START)/reports/3_scan_chains.rpt
	mkdir -p $(@D) && cp $< $@

recover15-top: $(RECOVER15_TOP)/final.odb $(RECOVER15_TOP)/reports/3_scan_chains.rpt

# pictures of 1.5: the cells whose threshold class changed from 1.4, by the
# class they took (RVT, LVT, SLVT)
$(RECOVER15_TILE)/changed_RVT.txt $(RECOVER15_TILE)/changed_LVT.txt $(RECOVER15_TILE)/changed_SLVT.txt &: \
    $(TRIM_TILE)/final.def $(RECOVER15_TILE)/final.def scripts/changed_cells.py
	python3 scripts/changed_cells.py $(TRIM_TILE)/final.def $(RECOVER15_TILE)/final.def --prefix $(RECOVER15_TILE)/changed \
	  --ignore $(SPEED_FILL_NAMES)

$(METAL15_TOP)/changed_RVT.txt $(METAL15_TOP)/changed_LVT.txt $(METAL15_TOP)/changed_SLVT.txt &: \
    $(METAL14_TOP)/final.def $(METAL15_TOP)/final.def scripts/changed_cells.py
	python3 scripts/changed_cells.py $(METAL14_TOP)/final.def $(METAL15_TOP)/final.def --prefix $(METAL15_TOP)/changed \
	  --ignore $(SPEED_FILL_NAMES)

$(RECOVER15_TILE)/tile_recovery.png: $(RECOVER15_TILE)/final.def $(RECOVER15_TILE)/changed_SLVT.txt flow/common/picture.tcl
	$(picture_env) CELL_LEFS='$(call vt_lefs,$(SPEED_VT))' DEF_FILE=$(RECOVER15_TILE)/final.def HIGHLIGHT='' \
	  HIGHLIGHT_FILES='$(RECOVER15_TILE)/changed_RVT.txt $(RECOVER15_TILE)/changed_LVT.txt $(RECOVER15_TILE)/changed_SLVT.txt' \
	  RESOLUTION=0.05 PICTURE=$@ CONGESTION_PICTURE=$(RECOVER15_TILE)/tile_recovery_congestion.png \
	  openroad -exit flow/common/picture.tcl > $(RECOVER15_TILE)/picture.log 2>&1

$(METAL15_TOP)/top_recovery.png: $(METAL15_TOP)/final.def $(METAL15_TOP)/changed_SLVT.txt $(RECOVER15_TILE)/hxe_tile.lef flow/common/picture.tcl
	$(picture_env) CELL_LEFS='$(call vt_lefs,$(SPEED_VT))' DEF_FILE=$(METAL15_TOP)/final.def \
	  MACRO_LEFS='$(RECOVER15_TILE)/hxe_tile.lef $(SRAM_LEF)' HIGHLIGHT='' \
	  HIGHLIGHT_FILES='$(METAL15_TOP)/changed_RVT.txt $(METAL15_TOP)/changed_LVT.txt $(METAL15_TOP)/changed_SLVT.txt' \
	  RESOLUTION=0.2 PICTURE=$@ CONGESTION_PICTURE=$(METAL15_TOP)/top_recovery_congestion.png \
	  openroad -exit flow/common/picture.tcl > $(METAL15_TOP)/picture.log 2>&1

.PHONY: recover15-pictures
recover15-pictures: $(RECOVER15_TILE)/tile_recovery.png $(METAL15_TOP)/top_recovery.png
