# A rehearsal of a metal-only fix that no release carries. The RTL patch
# holds one fix of each kind, the metal-only stage maps it onto the spare
# cells of copies of the release's routed layouts, and sign-off judges each
# level against the patched RTL, synthesized again. The starts and sources
# follow the release.

REHEARSAL = $(BUILD)/rehearsal
REHEARSAL_SRC = $(REHEARSAL)/src
REHEARSAL_TILE = $(REHEARSAL)/tile
REHEARSAL_TOP = $(REHEARSAL)/top
REHEARSAL_SIGNOFF = $(BUILD)/signoff/rehearsal

# The patch and change lists name the nets of one release's netlists, so
# each release has its own (REHEARSAL_CASE). REHEARSAL_RELEASE=1.5 repeats
# the 1.5 rehearsal on the 1.5 layouts, sources and designs. The tile's RTL
# list of 2.0 holds the clock gate, which the spine shares. Release 2.1 has
# the netlists of 2.0, so it takes the 2.0 case.
REHEARSAL_RELEASE ?= 2.1
ifeq ($(REHEARSAL_RELEASE),2.1)
REHEARSAL_TILE_START ?= $(RELEASE_TILE)
REHEARSAL_TOP_START ?= $(RELEASE_TOP)
REHEARSAL_SRC_BASE ?= $(RELEASE_SRC)
REHEARSAL_DESIGN_BASE ?= $(REL21)/designs
REHEARSAL_CASE ?= rehearsal20
REHEARSAL_TILE_SHARED_RTL ?= hxe_clock_gate.sv
else ifeq ($(REHEARSAL_RELEASE),2.0)
REHEARSAL_TILE_START ?= $(RECOVER20_TILE)
REHEARSAL_TOP_START ?= $(RECOVER20_TOP)
REHEARSAL_SRC_BASE ?= $(REL20_SRC)
REHEARSAL_DESIGN_BASE ?= $(REL20)/designs
REHEARSAL_CASE ?= rehearsal20
REHEARSAL_TILE_SHARED_RTL ?= hxe_clock_gate.sv
else ifeq ($(REHEARSAL_RELEASE),1.5)
REHEARSAL_TILE_START ?= $(RECOVER15_TILE)
REHEARSAL_TOP_START ?= $(METAL15_TOP)
REHEARSAL_SRC_BASE ?= $(REL15_SRC)
REHEARSAL_DESIGN_BASE ?= $(REL15)/designs
REHEARSAL_CASE ?= rehearsal
REHEARSAL_TILE_SHARED_RTL ?=
else
$(error REHEARSAL_RELEASE must be 2.1, 2.0 or 1.5, not $(REHEARSAL_RELEASE))
endif
# the threshold classes of the starts' cells
REHEARSAL_VT ?= $(SPEED_VT)

REHEARSAL_PATCH = tests/cases/$(REHEARSAL_CASE)_rtl.patch
REHEARSAL_TILE_CHANGES = tests/cases/$(REHEARSAL_CASE)_tile.changes
REHEARSAL_TOP_CHANGES = tests/cases/$(REHEARSAL_CASE)_top.changes
REHEARSAL_SIGNOFF_CORES = 4

.PHONY: rehearsal-src rehearsal-tile rehearsal-top rehearsal check-rehearsal check-rehearsal-wrong \
  rehearsal-signoff-tile rehearsal-signoff-top

# sources

$(REHEARSAL)/.stamp/src: $(REHEARSAL_PATCH) FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) -- $(REHEARSAL_SRC_BASE)

$(REHEARSAL_SRC)/.done: $(REHEARSAL)/.stamp/src $(REHEARSAL_SRC_BASE)/.done
	rm -rf $(REHEARSAL_SRC) && mkdir -p $(REHEARSAL_SRC)
	cp -r $(REHEARSAL_SRC_BASE)/rtl $(REHEARSAL_SRC_BASE)/tb $(REHEARSAL_SRC_BASE)/tests $(REHEARSAL_SRC)/
	patch -p1 -s --no-backup-if-mismatch -d $(REHEARSAL_SRC) < $(REHEARSAL_PATCH)
	touch $@

# The design descriptions are the release's, with its sources replaced by
# the patched copy.
$(REHEARSAL)/designs/%.json: $(REHEARSAL_DESIGN_BASE)/%.json $(REHEARSAL_SRC)/.done
	mkdir -p $(@D)
	sed 's|"$(REHEARSAL_SRC_BASE)/|"$(REHEARSAL_SRC)/|' $< > $@.tmp
	grep -q '"$(REHEARSAL_SRC)/rtl/' $@.tmp
	mv $@.tmp $@

REHEARSAL_DESIGNS = $(REHEARSAL)/designs/hxe_tile.json $(REHEARSAL)/designs/hxe_top.json

rehearsal-src: $(REHEARSAL_SRC)/.done $(REHEARSAL_DESIGNS)

# references for equivalence: the patched RTL synthesized as for the release

REHEARSAL_TILE_OWN_RTL = $(addprefix $(REHEARSAL_SRC)/rtl/,$(notdir $(TILE_OWN_RTL)))
REHEARSAL_TILE_RTL = $(addprefix $(REHEARSAL_SRC)/rtl/,hxe_pkg.sv $(REHEARSAL_TILE_SHARED_RTL)) $(REHEARSAL_TILE_OWN_RTL)
REHEARSAL_TOP_RTL = $(REHEARSAL_SRC)/rtl/hxe_pkg.sv \
  $(filter-out $(REHEARSAL_SRC)/rtl/hxe_pkg.sv $(REHEARSAL_TILE_OWN_RTL),$(sort $(wildcard $(REHEARSAL_SRC)/rtl/*.sv)))

$(REHEARSAL)/.stamp/tile_synth: $(REHEARSAL_SRC)/.done $(TILE_SDC) tools/synth.tcl FORCE
	@$(STAMP) $@ $(REHEARSAL_TILE_RTL) $(TILE_SDC) tools/synth.tcl -- $(TILE_LIBS) $(SYNTH_DONT_USE) $(TILE_SYNTH_EFFORT)

$(REHEARSAL_TILE)/1_synth.v: $(REHEARSAL)/.stamp/tile_synth
	mkdir -p $(REHEARSAL_TILE)/reports
	@echo $(notdir $@); env $(TILE_ENV) OUT_DIR=$(CURDIR)/$(REHEARSAL_TILE)/reports NETLIST=$(CURDIR)/$@.tmp \
	  RTL_FILES='$(REHEARSAL_TILE_RTL)' RTL_INCLUDE=$(REHEARSAL_SRC)/rtl DONT_USE='$(SYNTH_DONT_USE)' \
	  SYNTH_EFFORT=$(TILE_SYNTH_EFFORT) MEMORY_LIMIT_BITS=4096 \
	  $(call run_synth,$(REHEARSAL_TILE)/1_synth.log)
	rm -rf $(REHEARSAL_TILE)/1_synth.stages && mv $(REHEARSAL_TILE)/reports/stages $(REHEARSAL_TILE)/1_synth.stages
	mv $@.tmp $@
	cp $@ $(REHEARSAL_TILE)/synth.v

# The tile is a cell of the start tile's slow view.
REHEARSAL_TOP_MACRO_LIBS = $(REHEARSAL_TILE_START)/hxe_tile_ss.lib $(SRAM_LIB)

$(REHEARSAL)/.stamp/top_synth: $(REHEARSAL_SRC)/.done $(TOP_SDC) $(REHEARSAL_TOP_MACRO_LIBS) tools/synth.tcl FORCE
	@$(STAMP) $@ $(REHEARSAL_TOP_RTL) $(TOP_SDC) $(REHEARSAL_TOP_MACRO_LIBS) tools/synth.tcl -- \
	  $(TOP_LIBS) $(SYNTH_DONT_USE) $(TOP_SYNTH_EFFORT) $(TOP_MEMORY_LIMIT_BITS)

$(REHEARSAL_TOP)/1_synth.v: $(REHEARSAL)/.stamp/top_synth
	mkdir -p $(REHEARSAL_TOP)/reports
	@echo $(notdir $@); env $(TOP_ENV) OUT_DIR=$(CURDIR)/$(REHEARSAL_TOP)/reports NETLIST=$(CURDIR)/$@.tmp \
	  MACRO_LIBS='$(addprefix $(CURDIR)/,$(REHEARSAL_TOP_MACRO_LIBS))' \
	  RTL_FILES='$(REHEARSAL_TOP_RTL)' RTL_INCLUDE=$(REHEARSAL_SRC)/rtl DONT_USE='$(SYNTH_DONT_USE)' \
	  SYNTH_EFFORT=$(TOP_SYNTH_EFFORT) MEMORY_LIMIT_BITS=$(TOP_MEMORY_LIMIT_BITS) \
	  $(call run_synth,$(REHEARSAL_TOP)/1_synth.log)
	rm -rf $(REHEARSAL_TOP)/1_synth.stages && mv $(REHEARSAL_TOP)/reports/stages $(REHEARSAL_TOP)/1_synth.stages
	mv $@.tmp $@
	cp $@ $(REHEARSAL_TOP)/synth.v

# starts
# The stage and the frozen check read copies, so that a start rebuilt while
# the rehearsal runs cannot change under it.

$(REHEARSAL)/.stamp/tile_start: $(REHEARSAL_TILE_START)/final.odb $(REHEARSAL_TILE_START)/final.def FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)

$(REHEARSAL_TILE)/start/final.odb $(REHEARSAL_TILE)/start/final.def &: $(REHEARSAL)/.stamp/tile_start
	mkdir -p $(REHEARSAL_TILE)/start $(REHEARSAL_TILE)/reports
	cp $(REHEARSAL_TILE_START)/final.odb $(REHEARSAL_TILE_START)/final.def $(REHEARSAL_TILE)/start/

$(REHEARSAL)/.stamp/top_start: $(REHEARSAL_TOP_START)/final.odb $(REHEARSAL_TOP_START)/final.def FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)

$(REHEARSAL_TOP)/start/final.odb $(REHEARSAL_TOP)/start/final.def &: $(REHEARSAL)/.stamp/top_start
	mkdir -p $(REHEARSAL_TOP)/start $(REHEARSAL_TOP)/reports
	cp $(REHEARSAL_TOP_START)/final.odb $(REHEARSAL_TOP_START)/final.def $(REHEARSAL_TOP)/start/

# tile: the metal-only stage, GDS and the views that the top reads

rehearsal_tile_env = $(TILE_ENV) CELL_LEFS='$(call vt_lefs,$(REHEARSAL_VT))' LIB_FILES='$(call vt_libs,SS,$(REHEARSAL_VT))' FAST_LIB_FILES='$(call vt_libs,FF,$(REHEARSAL_VT))' SDC_FILE=$(CURDIR)/$(TILE_POWER_SDC) \
  START_DB=$(CURDIR)/$(REHEARSAL_TILE)/start/final.odb SPARE_KINDS=$(CURDIR)/$(SPARE_KINDS) SPARE_REACH=$(TILE_SPARE_REACH) \
  PHYSICAL_CELLS='$(TILE_FILL_CELLS) TAPCELL_ASAP7_75t_R' CLOCK_LAYERS=$(TILE_CLOCK_LAYERS) \
  RCX_RULES=$(PLATFORM)/rcx_patterns.rules CHECKS_SCRIPT=$(CURDIR)/flow/common/checks.tcl UNTIMED_PORTS='spare_*'

$(REHEARSAL)/.stamp/tile: $(REHEARSAL_TILE)/start/final.odb $(REHEARSAL_TILE_CHANGES) $(SPARE_KINDS) $(TILE_POWER_SDC) \
    flow/common/metal_eco.tcl flow/common/corners.tcl flow/common/design.tcl flow/common/report_corners.tcl \
    flow/common/checks.tcl FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) -- $(rehearsal_tile_env)

$(REHEARSAL_TILE)/final.odb $(REHEARSAL_TILE)/final.def $(REHEARSAL_TILE)/final.v &: $(REHEARSAL)/.stamp/tile
	@echo $(notdir $@); env $(rehearsal_tile_env) OUT_DIR=$(CURDIR)/$(REHEARSAL_TILE) \
	  ECO_CHANGES=$(CURDIR)/$(REHEARSAL_TILE_CHANGES) \
	  $(call run_layout,flow/common/metal_eco.tcl,$(REHEARSAL_TILE)/metal_eco.log)
	@grep -E '^metal_eco: ' $(REHEARSAL_TILE)/metal_eco.log

$(REHEARSAL_TILE)/final.gds: $(REHEARSAL_TILE)/final.def flow/common/gds.py
	klayout -zz -r flow/common/gds.py -rd tech_file=$(PLATFORM)/KLayout/asap7.lyt \
	  -rd lef_files='$(PLATFORM)/lef/asap7_tech_1x_201209.lef $(call vt_lefs,$(REHEARSAL_VT))' \
	  -rd gds_files='$(foreach vt,$(REHEARSAL_VT),$(PLATFORM)/gds/asap7sc7p5t_28_$(subst RVT,R,$(subst LVT,L,$(vt)))_220121a.gds)' \
	  -rd def_file=$(REHEARSAL_TILE)/final.def -rd design=$(TILE_DESIGN) -rd out_file=$(REHEARSAL_TILE)/final.tmp.gds \
	  > $(REHEARSAL_TILE)/6_gds.log 2>&1 || { tail -n 20 $(REHEARSAL_TILE)/6_gds.log; exit 1; }
	mv $(REHEARSAL_TILE)/final.tmp.gds $@

# one corner a session, as for the release's views, on the extraction of the
# rehearsal tile's own timing run, which sign-off's top run reads them beside
REHEARSAL_TILE_VIEW_ENV = $(TILE_VIEW_ENV) CELL_LEFS='$(call vt_lefs,$(REHEARSAL_VT))' OUT_DIR=$(CURDIR)/$(REHEARSAL_TILE) \
  TIMER_SETTINGS=$(TIMER_SETTINGS)
REHEARSAL_TILE_SPEF = $(REHEARSAL_SIGNOFF)/tile_timing/parasitics

# The timing run's report stands for its parasitics, and the stamp takes the
# parasitics themselves.
$(REHEARSAL)/.stamp/tile_views: $(REHEARSAL_TILE)/final.odb $(TILE_SDC) flow/tile/views.tcl flow/common/platform.tcl \
    $(TIMER_SETTINGS) $(REHEARSAL_SIGNOFF)/tile_timing/report.json FORCE
	@$(STAMP) $@ $(filter-out FORCE %/report.json,$^) $(foreach corner,SS TT FF,$(REHEARSAL_TILE_SPEF)/$(corner).spef)

$(REHEARSAL_TILE)/hxe_tile_ss.lib $(REHEARSAL_TILE)/hxe_tile.lef &: $(REHEARSAL)/.stamp/tile_views
	@echo $(notdir $@); env $(REHEARSAL_TILE_VIEW_ENV) VIEW_CORNER=ss LIB_FILES='$(call vt_libs,SS,$(REHEARSAL_VT))' \
	  VIEW_SPEF=$(CURDIR)/$(REHEARSAL_TILE_SPEF)/SS.spef \
	  $(call run_layout,flow/tile/views.tcl,$(REHEARSAL_TILE)/4_views_ss.log)

$(REHEARSAL_TILE)/hxe_tile_tt.lib: $(REHEARSAL)/.stamp/tile_views
	@echo $(notdir $@); env $(REHEARSAL_TILE_VIEW_ENV) VIEW_CORNER=tt LIB_FILES='$(call vt_libs,TT,$(REHEARSAL_VT))' \
	  VIEW_SPEF=$(CURDIR)/$(REHEARSAL_TILE_SPEF)/TT.spef \
	  $(call run_layout,flow/tile/views.tcl,$(REHEARSAL_TILE)/4_views_tt.log)

$(REHEARSAL_TILE)/hxe_tile_ff.lib: $(REHEARSAL)/.stamp/tile_views
	@echo $(notdir $@); env $(REHEARSAL_TILE_VIEW_ENV) VIEW_CORNER=ff LIB_FILES='$(call vt_libs,FF,$(REHEARSAL_VT))' \
	  VIEW_SPEF=$(CURDIR)/$(REHEARSAL_TILE_SPEF)/FF.spef \
	  $(call run_layout,flow/tile/views.tcl,$(REHEARSAL_TILE)/4_views_ff.log)

REHEARSAL_TILE_VIEWS = $(REHEARSAL_TILE)/hxe_tile.lef $(REHEARSAL_TILE)/hxe_tile_ss.lib $(REHEARSAL_TILE)/hxe_tile_tt.lib \
  $(REHEARSAL_TILE)/hxe_tile_ff.lib

rehearsal-tile: rehearsal-src $(REHEARSAL_TILE)/synth.v $(REHEARSAL_TILE)/final.gds

$(REHEARSAL_TILE)/synth.v: $(REHEARSAL_TILE)/1_synth.v

# top: the metal-only stage on the rehearsal tile's views

rehearsal_top_env = $(TOP_ENV) CELL_LEFS='$(call vt_lefs,$(REHEARSAL_VT))' LIB_FILES='$(call vt_libs,SS,$(REHEARSAL_VT))' \
  FAST_LIB_FILES='$(call vt_libs,FF,$(REHEARSAL_VT))' SDC_FILE=$(CURDIR)/$(TOP_POWER_SDC) \
  MACRO_LEFS='$(CURDIR)/$(REHEARSAL_TILE)/hxe_tile.lef $(SRAM_LEF)' \
  MACRO_LIBS='$(CURDIR)/$(REHEARSAL_TILE)/hxe_tile_ss.lib $(CURDIR)/$(SRAM_LIB)' \
  FAST_MACRO_LIBS='$(CURDIR)/$(REHEARSAL_TILE)/hxe_tile_ff.lib $(CURDIR)/$(SRAM_LIB)' \
  START_DB=$(CURDIR)/$(REHEARSAL_TOP)/start/final.odb $(metal_env) SPARE_REACH=$(TOP_SPARE14_REACH)

$(REHEARSAL)/.stamp/top: $(REHEARSAL_TOP)/start/final.odb $(REHEARSAL_TOP_CHANGES) $(REHEARSAL_TILE)/hxe_tile.lef \
    $(REHEARSAL_TILE)/hxe_tile_ss.lib $(REHEARSAL_TILE)/hxe_tile_ff.lib $(SPARE_KINDS) $(TOP_POWER_SDC) \
    flow/common/metal_eco.tcl flow/common/corners.tcl flow/common/design.tcl flow/common/report_corners.tcl \
    flow/top/checks.tcl FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) -- $(rehearsal_top_env)

$(REHEARSAL_TOP)/final.odb $(REHEARSAL_TOP)/final.def $(REHEARSAL_TOP)/final.v &: $(REHEARSAL)/.stamp/top
	@echo $(notdir $@); env $(rehearsal_top_env) OUT_DIR=$(CURDIR)/$(REHEARSAL_TOP) \
	  ECO_CHANGES=$(CURDIR)/$(REHEARSAL_TOP_CHANGES) \
	  $(call run_layout,flow/common/metal_eco.tcl,$(REHEARSAL_TOP)/metal_eco.log)
	@grep -E '^metal_eco: ' $(REHEARSAL_TOP)/metal_eco.log

$(REHEARSAL_TOP)/final.gds: $(REHEARSAL_TOP)/final.def $(REHEARSAL_TILE)/final.gds $(REHEARSAL_TILE)/hxe_tile.lef flow/common/gds.py
	klayout -zz -r flow/common/gds.py -rd tech_file=$(PLATFORM)/KLayout/asap7.lyt \
	  -rd lef_files='$(PLATFORM)/lef/asap7_tech_1x_201209.lef $(call vt_lefs,$(REHEARSAL_VT)) $(CURDIR)/$(REHEARSAL_TILE)/hxe_tile.lef $(SRAM_LEF)' \
	  -rd gds_files='$(foreach vt,$(REHEARSAL_VT),$(PLATFORM)/gds/asap7sc7p5t_28_$(subst RVT,R,$(subst LVT,L,$(vt)))_220121a.gds)' \
	  -rd block_files=$(REHEARSAL_TILE)/final.gds -rd allow_empty='$(TOP_GDS_ALLOW_EMPTY)' \
	  -rd def_file=$(REHEARSAL_TOP)/final.def -rd design=$(TOP_DESIGN) -rd out_file=$(REHEARSAL_TOP)/final.tmp.gds \
	  > $(REHEARSAL_TOP)/6_gds.log 2>&1 || { tail -n 20 $(REHEARSAL_TOP)/6_gds.log; exit 1; }
	mv $(REHEARSAL_TOP)/final.tmp.gds $@

$(REHEARSAL_TOP)/synth.v: $(REHEARSAL_TOP)/1_synth.v

rehearsal-top: rehearsal-tile $(REHEARSAL_TILE_VIEWS) $(REHEARSAL_TOP)/synth.v $(REHEARSAL_TOP)/final.gds

rehearsal: rehearsal-tile rehearsal-top

# sign-off
# Each level is judged on its frozen layers, its equivalence with the
# patched RTL and its timing at both grades, each run in a folder of its own.
# A run is made again only when a file that it reads is newer than its
# report. A run that fails keeps its report, and the verdicts are read
# afterwards, so that one failure does not hide the others.

# $(1) level, $(2) configuration suffix
rehearsal_signoff_inputs = signoff/rehearsal/hxe_$(1)$(2).toml signoff/hxe_$(1)$(2).limits.toml \
  signoff/hxe_$(1)$(2).modes.toml signoff/hxe_$(1).common.toml \
  $(REHEARSAL)/designs/hxe_$(1).json $(REHEARSAL_SRC)/.done $(REHEARSAL)/$(1)/synth.v \
  $(REHEARSAL)/$(1)/final.def $(REHEARSAL)/$(1)/final.gds $(REHEARSAL)/$(1)/start/final.def \
  $(wildcard constraints/hxe_$(1)_*.sdc constraints/hxe_$(1)_*.tcl) constraints/hxe_grade.tcl \
  $(rehearsal_signoff_macros.$(1))
rehearsal_signoff_macros.tile =
rehearsal_signoff_macros.top = $(REHEARSAL_TILE_VIEWS) $(REHEARSAL_TILE)/final.gds $(SRAM_LIB) $(SRAM_LEF) \
  tb/models/fakeregfile_128x64.sv

# The folder is cleared first, so that a run that stops early leaves no
# report of an earlier run behind.
# $(1) level, $(2) run, $(3) configuration suffix, $(4) check
define rehearsal_signoff_run
$(REHEARSAL_SIGNOFF)/$(1)_$(2)/report.json: $(call rehearsal_signoff_inputs,$(1),$(3))
	rm -rf $(REHEARSAL_SIGNOFF)/$(1)_$(2) && mkdir -p $(REHEARSAL_SIGNOFF)
	-$(SIGNOFF) run signoff/rehearsal/hxe_$(1)$(3).toml --only $(4) -j $(REHEARSAL_SIGNOFF_CORES) \
	  --out $(REHEARSAL_SIGNOFF)/$(1)_$(2) > $(REHEARSAL_SIGNOFF)/$(1)_$(2).log 2>&1
	tail -n 1 $(REHEARSAL_SIGNOFF)/$(1)_$(2).log
	test -f $$@
endef

REHEARSAL_RUNS = frozen equiv timing timing125

rehearsal_suffix.frozen =
rehearsal_suffix.equiv =
rehearsal_suffix.timing =
rehearsal_suffix.timing125 = .grade125
rehearsal_check.frozen = frozen
rehearsal_check.equiv = equiv
rehearsal_check.timing = timing
rehearsal_check.timing125 = timing

$(foreach level,tile top,$(foreach run,$(REHEARSAL_RUNS),\
  $(eval $(call rehearsal_signoff_run,$(level),$(run),$(rehearsal_suffix.$(run)),$(rehearsal_check.$(run))))))

REHEARSAL_TILE_REPORTS = $(foreach run,$(REHEARSAL_RUNS),$(REHEARSAL_SIGNOFF)/tile_$(run)/report.json)
REHEARSAL_TOP_REPORTS = $(foreach run,$(REHEARSAL_RUNS),$(REHEARSAL_SIGNOFF)/top_$(run)/report.json)

# The four runs of a level go side by side under make -j 4.
rehearsal-signoff-tile: $(REHEARSAL_TILE_REPORTS)

rehearsal-signoff-top: $(REHEARSAL_TOP_REPORTS)

check-rehearsal: $(REHEARSAL_TILE_REPORTS) $(REHEARSAL_TOP_REPORTS) scripts/signoff_verdicts.py
	python3 scripts/signoff_verdicts.py $(foreach level,tile top,$(foreach run,$(REHEARSAL_RUNS),$(REHEARSAL_SIGNOFF)/$(level)_$(run)))

# The touched paths and the spare flop's clock leaf, before and after the
# change: the starts are timed at 1.188 GHz on the rehearsal's terms, and
# the figures come from these runs and those of check-rehearsal.
.PHONY: rehearsal-start-timing rehearsal-paths

rehearsal-start-timing: $(REHEARSAL_TILE)/start/final.def $(REHEARSAL_TOP)/start/final.def rehearsal-src \
    $(REHEARSAL_TILE)/synth.v $(REHEARSAL_TOP)/synth.v $(REHEARSAL_TILE_VIEWS) $(REHEARSAL_TILE)/final.gds
	mkdir -p $(REHEARSAL_SIGNOFF)
	$(foreach level,tile top,$(SIGNOFF) run signoff/rehearsal/hxe_$(level).toml -D layout=$(REHEARSAL)/$(level)/start \
	  --only timing -j $(REHEARSAL_SIGNOFF_CORES) --out $(REHEARSAL_SIGNOFF)/$(level)_start_timing \
	  > $(REHEARSAL_SIGNOFF)/$(level)_start_timing.log 2>&1 || { tail -n 20 $(REHEARSAL_SIGNOFF)/$(level)_start_timing.log; exit 1; };)

rehearsal_paths = python3 scripts/rehearsal_paths.py $(REHEARSAL)/$(1)/final.v $(REHEARSAL)/$(1)/reports/metal_eco.tsv \
  $(REHEARSAL_$(2)_CHANGES) $(REHEARSAL_SIGNOFF)/$(1)_timing $(REHEARSAL_SIGNOFF)/$(1)_timing125 \
  --start $(REHEARSAL_SIGNOFF)/$(1)_start_timing > $(REHEARSAL)/$(1)/paths.tsv || { cat $(REHEARSAL)/$(1)/paths.tsv; exit 1; }; \
  cat $(REHEARSAL)/$(1)/paths.tsv

rehearsal-paths:
	$(call rehearsal_paths,tile,TILE)
	$(call rehearsal_paths,top,TOP)

# A wrong change list must fail. The decode's NOR2 (centre_load) mapped to a
# NAND2 leaves the layout unequal to the patched RTL, and a state bit clocked
# from the reset net or an input named to a net that the layout lacks stops
# the stage before it changes anything.
REHEARSAL_WRONG = $(REHEARSAL)/wrong

$(REHEARSAL_WRONG)/function.changes: $(REHEARSAL_TILE_CHANGES)
	mkdir -p $(@D)
	sed 's/^gate centre_load nor2 /gate centre_load nand2 /' $< > $@.tmp
	! cmp -s $< $@.tmp
	mv $@.tmp $@

$(REHEARSAL_WRONG)/clock.changes: $(REHEARSAL_TILE_CHANGES)
	mkdir -p $(@D)
	sed 's/ CLK=leaf:clk / CLK=leaf:rst_n /' $< > $@.tmp
	! cmp -s $< $@.tmp
	mv $@.tmp $@

$(REHEARSAL_WRONG)/net.changes: $(REHEARSAL_TILE_CHANGES)
	mkdir -p $(@D)
	sed 's/^\(gate res_last inv A=[^ ]*\) /\1old /' $< > $@.tmp
	! cmp -s $< $@.tmp
	mv $@.tmp $@

check-rehearsal-wrong: rehearsal-src $(REHEARSAL_TILE)/synth.v $(REHEARSAL_TILE)/start/final.odb \
    $(REHEARSAL_WRONG)/function.changes $(REHEARSAL_WRONG)/clock.changes $(REHEARSAL_WRONG)/net.changes
	rm -rf $(REHEARSAL_WRONG)/clock $(REHEARSAL_WRONG)/net $(REHEARSAL_WRONG)/tile
	mkdir -p $(REHEARSAL_WRONG)/clock/reports $(REHEARSAL_WRONG)/net/reports $(REHEARSAL_WRONG)/tile/reports
	! ( env $(rehearsal_tile_env) OUT_DIR=$(CURDIR)/$(REHEARSAL_WRONG)/clock \
	  ECO_CHANGES=$(CURDIR)/$(REHEARSAL_WRONG)/clock.changes \
	  $(call run_layout,flow/common/metal_eco.tcl,$(REHEARSAL_WRONG)/clock.log) ) > /dev/null
	grep 'metal_eco: gate res_last_delay: clock root rst_n reaches no register' $(REHEARSAL_WRONG)/clock.log
	! ( env $(rehearsal_tile_env) OUT_DIR=$(CURDIR)/$(REHEARSAL_WRONG)/net \
	  ECO_CHANGES=$(CURDIR)/$(REHEARSAL_WRONG)/net.changes \
	  $(call run_layout,flow/common/metal_eco.tcl,$(REHEARSAL_WRONG)/net.log) ) > /dev/null
	grep 'metal_eco: spare_g[0-9]*_inv_[0-9]*/A is an input, and no net _[0-9]*_old exists' $(REHEARSAL_WRONG)/net.log
	test ! -f $(REHEARSAL_WRONG)/clock/final.odb -a ! -f $(REHEARSAL_WRONG)/net/final.odb
	env $(rehearsal_tile_env) OUT_DIR=$(CURDIR)/$(REHEARSAL_WRONG)/tile \
	  ECO_CHANGES=$(CURDIR)/$(REHEARSAL_WRONG)/function.changes \
	  $(call run_layout,flow/common/metal_eco.tcl,$(REHEARSAL_WRONG)/tile.log)
	grep -x 'metal_eco: gate centre_load on spare_g[0-9]*_nand2_[0-9]*, .*' $(REHEARSAL_WRONG)/tile.log
	mkdir -p $(REHEARSAL_SIGNOFF)
	! $(SIGNOFF) run signoff/rehearsal/hxe_tile.toml -D layout=$(REHEARSAL_WRONG)/tile --only equiv \
	  -j $(REHEARSAL_SIGNOFF_CORES) --out $(REHEARSAL_SIGNOFF)/tile_wrong_equiv > $(REHEARSAL_SIGNOFF)/tile_wrong_equiv.log 2>&1
	tail -n 1 $(REHEARSAL_SIGNOFF)/tile_wrong_equiv.log
	! python3 scripts/signoff_verdicts.py $(REHEARSAL_SIGNOFF)/tile_wrong_equiv > $(REHEARSAL_SIGNOFF)/tile_wrong_equiv.txt
	cat $(REHEARSAL_SIGNOFF)/tile_wrong_equiv.txt
	grep -E '^  fail registers: 1 of [0-9]+ registers.* differ .*: u_ctrl.tap_valid_q$$' $(REHEARSAL_SIGNOFF)/tile_wrong_equiv.txt
	! python3 scripts/rehearsal_paths.py $(REHEARSAL_WRONG)/tile/final.v $(REHEARSAL_WRONG)/tile/reports/metal_eco.tsv \
	  $(REHEARSAL_WRONG)/function.changes $(REHEARSAL_SIGNOFF)/tile_wrong_equiv 2> $(REHEARSAL_WRONG)/paths.txt
	grep -x 'rehearsal_paths: $(REHEARSAL_SIGNOFF)/tile_wrong_equiv holds no timing' $(REHEARSAL_WRONG)/paths.txt
	@echo 'check-rehearsal-wrong PASS'
