HANDOFF = $(BUILD)/handoff
HANDOFF_THREADS = 2
HANDOFF_CORNERS = ss tt ff

.PHONY: handoff

handoff: $(HANDOFF)/MANIFEST.txt

copy = mkdir -p $(@D) && cp $< $@

# layout and netlist
$(HANDOFF)/$(TILE_DESIGN)/$(TILE_DESIGN).gds: $(RELEASE_TILE)/final.gds
	$(copy)

$(HANDOFF)/$(TILE_DESIGN)/$(TILE_DESIGN).v: $(RELEASE_TILE)/final.v
	$(copy)

$(HANDOFF)/$(TOP_DESIGN)/$(TOP_DESIGN).gds: $(RELEASE_TOP)/final.gds
	$(copy)

$(HANDOFF)/$(TOP_DESIGN)/$(TOP_DESIGN).v: $(RELEASE_TOP)/final.v
	$(copy)

# chain order for the test program
$(HANDOFF)/$(TILE_DESIGN)/$(TILE_DESIGN)_scan_chains.rpt: $(RELEASE_TILE)/reports/3_scan_chains.rpt
	$(copy)

$(HANDOFF)/$(TOP_DESIGN)/$(TOP_DESIGN)_scan_chains.rpt: $(RELEASE_TOP)/reports/3_scan_chains.rpt
	$(copy)

# tile views, written on sign-off's extraction
TILE_HANDOFF_VIEWS = $(addprefix $(HANDOFF)/$(TILE_DESIGN)/,$(TILE_DESIGN).lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(TILE_DESIGN)_$(corner).lib))

$(TILE_HANDOFF_VIEWS): $(HANDOFF)/$(TILE_DESIGN)/%: $(RELEASE_TILE_VIEWS_DIR)/%
	$(copy)

# the tile views with scan_en free, which the top's sign-off reads in every
# mode and the top's shift and capture views take in
TILE_HANDOFF_SCAN_VIEWS = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(TILE_DESIGN)/$(TILE_DESIGN)_scan_$(corner).lib)

$(TILE_HANDOFF_SCAN_VIEWS): $(HANDOFF)/$(TILE_DESIGN)/$(TILE_DESIGN)_scan_%.lib: $(RELEASE_TILE_SCAN_VIEWS_DIR)/$(TILE_DESIGN)_%.lib
	$(copy)

# top views
# The release top is read with the release's cells, the tile's views of the
# same corner and sign-off's extraction of the top. Sign-off's output must
# be newer than the top's DEF, as for the parasitics handed off.
TOP_VIEW_DIR = $(HANDOFF)/$(TOP_DESIGN)
TOP_VIEW_SPEF = $(foreach corner,SS TT FF,$(TOP_SIGNOFF)/parasitics/$(corner).spef)
TOP_VIEW_ENV = $(TOP_ENV) OUT_DIR=$(CURDIR)/$(RELEASE_TOP) THREADS=$(HANDOFF_THREADS) SDC_NO_DRIVING_CELL=1 \
  CELL_LEFS='$(call vt_lefs,$(SPEED_VT))' MACRO_LEFS='$(CURDIR)/$(RELEASE_TILE_VIEWS_DIR)/$(TILE_DESIGN).lef $(SRAM_LEF)' \
  VIEW_SDC_FILE=$(CURDIR)/$(TOP_SDC) VIEW_DIR=$(CURDIR)/$(TOP_VIEW_DIR) TIMER_SETTINGS=$(TIMER_SETTINGS)

# $(1) corner, $(2) the tile's views folder
top_view_corner_env = VIEW_CORNER=$(1) LIB_FILES='$(call vt_libs,$(signoff_corner.$(1)),$(SPEED_VT))' \
  MACRO_LIBS='$(CURDIR)/$(2)/$(TILE_DESIGN)_$(1).lib $(CURDIR)/$(SRAM_LIB)' \
  VIEW_SPEF=$(CURDIR)/$(TOP_SIGNOFF)/parasitics/$(signoff_corner.$(1)).spef

$(HANDOFF)/.stamp/top_views: $(RELEASE_TOP)/final.odb $(TOP_SIGNOFF)/report.json $(TOP_VIEW_SPEF) $(TOP_SDC) \
    constraints/hxe_top_clocks.tcl constraints/hxe_top_ports.tcl $(SRAM_LIB) flow/handoff/top_views.tcl \
    flow/common/platform.tcl $(TIMER_SETTINGS) FORCE
	@for spef in $(TOP_VIEW_SPEF); do test $$spef -nt $(RELEASE_TOP)/final.def \
	  || { echo "$$spef is older than $(RELEASE_TOP)/final.def, so sign-off must run again"; exit 1; }; done
	@mkdir -p $(@D) && $(STAMP) $@ $(filter-out FORCE,$^) -- $(SPEED_VT)

# One session for each corner, as for the tile. The SRAM's typical view
# stands in at every corner.
$(TOP_VIEW_DIR)/$(TOP_DESIGN)_ss.lib $(TOP_VIEW_DIR)/$(TOP_DESIGN).lef &: $(HANDOFF)/.stamp/top_views \
    $(RELEASE_TILE_VIEWS_DIR)/$(TILE_DESIGN)_ss.lib $(RELEASE_TILE_VIEWS_DIR)/$(TILE_DESIGN).lef
	mkdir -p $(TOP_VIEW_DIR) $(HANDOFF)/logs
	@echo $(notdir $@); env $(TOP_VIEW_ENV) $(call top_view_corner_env,ss,$(RELEASE_TILE_VIEWS_DIR)) \
	  $(call run_layout,flow/handoff/top_views.tcl,$(HANDOFF)/logs/$(TOP_DESIGN)_views_ss.log)

$(TOP_VIEW_DIR)/$(TOP_DESIGN)_tt.lib: $(HANDOFF)/.stamp/top_views $(RELEASE_TILE_VIEWS_DIR)/$(TILE_DESIGN)_tt.lib \
    $(RELEASE_TILE_VIEWS_DIR)/$(TILE_DESIGN).lef
	mkdir -p $(TOP_VIEW_DIR) $(HANDOFF)/logs
	@echo $(notdir $@); env $(TOP_VIEW_ENV) $(call top_view_corner_env,tt,$(RELEASE_TILE_VIEWS_DIR)) \
	  $(call run_layout,flow/handoff/top_views.tcl,$(HANDOFF)/logs/$(TOP_DESIGN)_views_tt.log)

$(TOP_VIEW_DIR)/$(TOP_DESIGN)_ff.lib: $(HANDOFF)/.stamp/top_views $(RELEASE_TILE_VIEWS_DIR)/$(TILE_DESIGN)_ff.lib \
    $(RELEASE_TILE_VIEWS_DIR)/$(TILE_DESIGN).lef
	mkdir -p $(TOP_VIEW_DIR) $(HANDOFF)/logs
	@echo $(notdir $@); env $(TOP_VIEW_ENV) $(call top_view_corner_env,ff,$(RELEASE_TILE_VIEWS_DIR)) \
	  $(call run_layout,flow/handoff/top_views.tcl,$(HANDOFF)/logs/$(TOP_DESIGN)_views_ff.log)

# top views for shift and capture
# Each is written after the mode's own SDC and read with the tile's views
# that keep scan_en free, so that a chip can time the block's scan ports,
# scan_clk and the scan enable in that mode.
TOP_MODE_VIEW_MODES = shift capture
top_mode_view = $(TOP_VIEW_DIR)/$(TOP_DESIGN)_$(1)_$(2).lib
TOP_MODE_VIEWS = $(foreach mode,$(TOP_MODE_VIEW_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(call top_mode_view,$(mode),$(corner))))

# $(1) mode
define top_mode_view_stamp
$(HANDOFF)/.stamp/top_views_$(1): $(RELEASE_TOP)/final.odb $(TOP_SIGNOFF)/report.json $(TOP_VIEW_SPEF) \
    constraints/$(TOP_DESIGN)_$(1).sdc constraints/hxe_top_clocks.tcl constraints/hxe_top_ports.tcl $(SRAM_LIB) \
    flow/handoff/top_views.tcl flow/common/platform.tcl $(TIMER_SETTINGS) FORCE
	@for spef in $(TOP_VIEW_SPEF); do test $$$$spef -nt $(RELEASE_TOP)/final.def \
	  || { echo "$$$$spef is older than $(RELEASE_TOP)/final.def, so sign-off must run again"; exit 1; }; done
	@mkdir -p $$(@D) && $$(STAMP) $$@ $$(filter-out FORCE,$$^) -- $$(SPEED_VT)
endef

# $(1) mode, $(2) corner
define top_mode_view_rule
$(call top_mode_view,$(1),$(2)): $(HANDOFF)/.stamp/top_views_$(1) $(RELEASE_TILE_SCAN_VIEWS_DIR)/$(TILE_DESIGN)_$(2).lib \
    $(RELEASE_TILE_VIEWS_DIR)/$(TILE_DESIGN).lef
	mkdir -p $(TOP_VIEW_DIR) $(HANDOFF)/logs
	@echo $$(notdir $$@); env $$(TOP_VIEW_ENV) $$(call top_view_corner_env,$(2),$(RELEASE_TILE_SCAN_VIEWS_DIR)) \
	  VIEW_MODE=$(1) VIEW_SDC_FILE=$$(CURDIR)/constraints/$(TOP_DESIGN)_$(1).sdc \
	  $$(call run_layout,flow/handoff/top_views.tcl,$(HANDOFF)/logs/$(TOP_DESIGN)_$(1)_views_$(2).log)
endef

$(foreach mode,$(TOP_MODE_VIEW_MODES),$(eval $(call top_mode_view_stamp,$(mode))))
$(foreach mode,$(TOP_MODE_VIEW_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call top_mode_view_rule,$(mode),$(corner)))))

# parasitics
# Only sign-off's extraction is handed off. Sign-off reads the level's DEF,
# so its output must be newer than that DEF, or it belongs to an older layout.
signoff_corner.ss = SS
signoff_corner.tt = TT
signoff_corner.ff = FF

# $(1) design, $(2) build folder, $(3) corner
define handoff_spef
$(HANDOFF)/$(1)/$(1)_$(3).spef: $(RELEASE_SIGNOFF)/$(1)/parasitics/$(signoff_corner.$(3)).spef $(2)/final.def
	@test $$< -nt $(2)/final.def || { echo "$$< is older than $(2)/final.def, so sign-off must run again"; exit 1; }
	$$(copy)
endef

$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_spef,$(TILE_DESIGN),$(TILE),$(corner))))
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_spef,$(TOP_DESIGN),$(TOP),$(corner))))

# constraints
# The mode files source the level's shared clock, port and grade files, which
# come along, and the port files read at_mean_arrival from the sign-off setup.
TILE_HANDOFF_SDC = $(patsubst constraints/%,$(HANDOFF)/$(TILE_DESIGN)/sdc/%,$(wildcard constraints/$(TILE_DESIGN)_*) constraints/hxe_grade.tcl)
TOP_HANDOFF_SDC = $(patsubst constraints/%,$(HANDOFF)/$(TOP_DESIGN)/sdc/%,$(wildcard constraints/$(TOP_DESIGN)_*) constraints/hxe_grade.tcl)
handoff_sdc_sources = $(if $(filter $(TILE_DESIGN),$(1)),$(TILE_HANDOFF_SDC),$(TOP_HANDOFF_SDC))

$(TILE_HANDOFF_SDC): $(HANDOFF)/$(TILE_DESIGN)/sdc/%: constraints/%
	$(copy)

$(TOP_HANDOFF_SDC): $(HANDOFF)/$(TOP_DESIGN)/sdc/%: constraints/%
	$(copy)

# The mode files take the speed grade from the environment. A wrapper for
# each mode and grade, written from the grade's sign-off modes, sets the
# grade's values while it sources the mode file beside it, so that the
# integrator reads the grade without setting any.
HANDOFF_MODES = func shift capture
handoff_grade_sdc = $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(1)/sdc/$(1)_$(mode)_$(2).sdc)

# $(1) design, $(2) grade
define handoff_grade_wrappers
$(call handoff_grade_sdc,$(1),$(2)) &: $(GRADE_MODES.$(1).$(2)) constraints/hxe_grade.tcl scripts/grade_sdc.py
	python3 scripts/grade_sdc.py wrappers --modes $(GRADE_MODES.$(1).$(2)) --grade $(2) --label '$(GRADE_LABEL.$(2))' \
	  --out $(HANDOFF)/$(1)/sdc
endef

$(foreach design,$(TILE_DESIGN) $(TOP_DESIGN),$(foreach grade,$(GRADES),$(eval $(call handoff_grade_wrappers,$(design),$(grade)))))

HANDOFF_GRADE_SDC = $(foreach design,$(TILE_DESIGN) $(TOP_DESIGN),$(foreach grade,$(GRADES),$(call handoff_grade_sdc,$(design),$(grade))))

# final databases
$(HANDOFF)/$(TILE_DESIGN)/$(TILE_DESIGN).odb: $(RELEASE_TILE)/final.odb
	$(copy)

$(HANDOFF)/$(TOP_DESIGN)/$(TOP_DESIGN).odb: $(RELEASE_TOP)/final.odb
	$(copy)

# report sources
# Every report starts with the command, commit and layout that made it, and
# its making fails when an input is older than the layout it describes.
PROVENANCE = python3 flow/handoff/provenance.py
TILE_LAYOUT = --layout $(RELEASE_TILE)/final.def
TOP_LAYOUT = --layout $(RELEASE_TILE)/final.def --layout $(RELEASE_TOP)/final.def

# timing reports
# Setup is reported at SS, hold at SS and FF, from sign-off's extraction. The
# tile is timed alone, the top with the tile's views, and the top flat with
# the tile's netlist and extraction under every instance. The slack limit is
# left open because the reports describe the layout, and flat timing in the
# project's checks is what judges it.
HANDOFF_TIMING_CORNERS = SS FF
HANDOFF_TIMING_THREADS = 2
view_corner.SS = ss
view_corner.FF = ff

timing_env = MODE=$(2) CORNER=$(3) CHECKS='$(if $(filter SS,$(3)),setup hold,hold)' \
  THREADS=$(HANDOFF_TIMING_THREADS) SLACK_LIMIT=-1e9
timing_env.tile = DESIGN=$(TILE_DESIGN) $(call timing_env,,$(1),$(2)) \
  LIB_FILES='$(call vt_libs,$(2),$(SPEED_VT))' NETLIST=$(TILE_SIGNOFF)/layout/final.v \
  SPEF=$(TILE_SIGNOFF)/parasitics/$(2).spef SDC_FILE=$(CURDIR)/constraints/$(TILE_DESIGN)_$(1).sdc
timing_env.top = DESIGN=$(TOP_DESIGN) $(call timing_env,,$(1),$(2)) \
  LIB_FILES='$(call vt_libs,$(2),$(SPEED_VT)) $(CURDIR)/$(RELEASE_TILE_SCAN_VIEWS_DIR)/$(TILE_DESIGN)_$(view_corner.$(2)).lib $(CURDIR)/$(SRAM_LIB)' \
  NETLIST=$(TOP_SIGNOFF)/layout/final.v SPEF=$(TOP_SIGNOFF)/parasitics/$(2).spef \
  SDC_FILE=$(CURDIR)/constraints/$(TOP_DESIGN)_$(1).sdc
timing_env.flat = $(call flat_env,$(1),$(2)) $(call timing_env,,$(1),$(2))

timing_layout.tile = $(TILE_LAYOUT) --signoff $(TILE_SIGNOFF)=$(RELEASE_TILE)/final.def
timing_layout.top = $(TOP_LAYOUT) --signoff $(TILE_SIGNOFF)=$(RELEASE_TILE)/final.def --signoff $(TOP_SIGNOFF)=$(RELEASE_TOP)/final.def
timing_layout.flat = $(timing_layout.top)
timing_design.tile = $(TILE_DESIGN)
timing_design.top = $(TOP_DESIGN)
timing_design.flat = $(TOP_DESIGN)
timing_name.tile = $(TILE_DESIGN)
timing_name.top = $(TOP_DESIGN)
timing_name.flat = $(TOP_DESIGN)_flat
timing_inputs.tile =
# The top alone is timed in every mode on the tile's views with scan_en
# free, as its sign-off times it.
timing_inputs.top = --input $(RELEASE_TILE_SCAN_VIEWS_DIR)/$(TILE_DESIGN)_ss.lib=$(RELEASE_TILE)/final.def \
  --input $(RELEASE_TILE_SCAN_VIEWS_DIR)/$(TILE_DESIGN)_ff.lib=$(RELEASE_TILE)/final.def
timing_inputs.flat =

# Each grade is timed from its wrappers in the hand-off, with the same
# extraction, since one layout signs off at both grades.
# $(1) level, $(2) mode, $(3) corner, $(4) grade
timing_file = $(HANDOFF)/$(timing_design.$(1))/timing/$(timing_name.$(1))_$(2)_$(3)$(GRADE_SUFFIX.$(4)).rpt
timing_log = $(HANDOFF)/logs/timing_$(1)_$(2)_$(3)$(GRADE_SUFFIX.$(4)).log
timing_sdc = $(HANDOFF)/$(timing_design.$(1))/sdc/$(timing_design.$(1))_$(2)_$(3).sdc

define handoff_timing
$(call timing_file,$(1),$(2),$(3),$(4)): scripts/flat_timing.tcl flow/handoff/provenance.py \
    $(RELEASE_TILE)/final.def $(RELEASE_TOP)/final.def $(call timing_sdc,$(1),$(2),$(4)) \
    $(call handoff_sdc_sources,$(timing_design.$(1)))
	mkdir -p $$(@D) $(HANDOFF)/logs
	$(PROVENANCE) --run "make handoff (scripts/flat_timing.tcl, $(1) level, $(2) mode, $(3), $(GRADE_LABEL.$(4)))" \
	  $(timing_layout.$(1)) $(timing_inputs.$(1)) --out $$@.header
	@echo $$(notdir $$@); env $$(call timing_env.$(1),$(2),$(3)) SDC_FILE=$$(CURDIR)/$(call timing_sdc,$(1),$(2),$(4)) \
	  REPORT_FILE=$$(CURDIR)/$$@.tmp REPORT_HEADER="$$$$(cat $$@.header)" \
	  $$(call run_layout,scripts/flat_timing.tcl,$(call timing_log,$(1),$(2),$(3),$(4)))
	@grep -E '^(PASS|FAIL) ' $(call timing_log,$(1),$(2),$(3),$(4))
	rm $$@.header && mv $$@.tmp $$@
endef

HANDOFF_TIMING_LEVELS = tile top flat
$(foreach level,$(HANDOFF_TIMING_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_TIMING_CORNERS),\
  $(foreach grade,$(GRADES),$(eval $(call handoff_timing,$(level),$(mode),$(corner),$(grade)))))))

handoff_timing_files = $(foreach level,$(HANDOFF_TIMING_LEVELS),$(foreach mode,$(HANDOFF_MODES),\
  $(foreach corner,$(HANDOFF_TIMING_CORNERS),$(call timing_file,$(level),$(mode),$(corner),$(1)))))
HANDOFF_TIMING_FILES = $(foreach grade,$(GRADES),$(call handoff_timing_files,$(grade)))

# model checks
# The comparison of each model with flat timing goes with the level's timing
# reports, passed or not, as the check wrote it.
model_file = $(HANDOFF)/$(1)/timing/$(1)_models_$(2).rpt
HANDOFF_MODEL_FILES = $(foreach design,$(TILE_DESIGN) $(TOP_DESIGN),$(foreach corner,$(MODEL_CORNERS),$(call model_file,$(design),$(corner))))

# $(1) design, $(2) corner
define handoff_model
$(call model_file,$(1),$(2)): $(MODELS)/$(1)_$(2).rpt
	$$(copy)
endef

$(foreach design,$(TILE_DESIGN) $(TOP_DESIGN),$(foreach corner,$(MODEL_CORNERS),$(eval $(call handoff_model,$(design),$(corner)))))

# grade clocks
# Every timing report of a grade must hold exactly the clocks of the grade's
# limits at their periods. The wrong case checks the reports of the default
# grade against the other grade's limits, and must fail on the core clock.
.PHONY: check-grade-timing check-grade-timing-wrong
grade_timing_limits = $(GRADE_LIMITS.$(1).$(2)) $(GRADE_MODES.$(1).$(2))
grade_timing_reports = $(foreach level,$(HANDOFF_TIMING_LEVELS),$(if $(filter $(1),$(timing_design.$(level))),\
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_TIMING_CORNERS),$(call timing_file,$(level),$(mode),$(corner),$(2))))))
GRADE_OTHER = $(lastword $(GRADES))

GRADE_CHECKS = $(BUILD)/grade_checks

check-grade-timing: $(HANDOFF_TIMING_FILES) scripts/grade_sdc.py
	mkdir -p $(GRADE_CHECKS)
	@$(foreach design,$(TILE_DESIGN) $(TOP_DESIGN),$(foreach grade,$(GRADES),\
	  python3 scripts/grade_sdc.py check $(call grade_timing_reports,$(design),$(grade)) \
	    --limits $(call grade_timing_limits,$(design),$(grade)) > $(GRADE_CHECKS)/timing_$(design)_$(grade).txt \
	    || { grep '^FAIL' $(GRADE_CHECKS)/timing_$(design)_$(grade).txt; exit 1; }; \
	  grep '^PASS' $(GRADE_CHECKS)/timing_$(design)_$(grade).txt;))

check-grade-timing-wrong: $(call handoff_timing_files,$(GRADE_DEFAULT)) scripts/grade_sdc.py
	mkdir -p $(GRADE_CHECKS)
	! python3 scripts/grade_sdc.py check $(call grade_timing_reports,$(TOP_DESIGN),$(GRADE_DEFAULT)) \
	  --limits $(call grade_timing_limits,$(TOP_DESIGN),$(GRADE_OTHER)) > $(GRADE_CHECKS)/timing_wrong.txt
	grep '^FAIL .*_func_SS.rpt: func clock core_clk at $(GRADE_PERIOD_PS.$(GRADE_DEFAULT)) ps, the limits give $(GRADE_PERIOD_PS.$(GRADE_OTHER)).00 ps$$' \
	  $(GRADE_CHECKS)/timing_wrong.txt

# IR reports
# Function is the drop that sign-off solves on the sustained run. Shift and
# capture are solved here on the same layouts and extraction with the
# random-fill activity of the shift simulation. A static solve averages over
# a window, here one shift round of six core cycles. Shift pulses every flop
# once in a round, and the worst round of capture holds both capture pulses,
# so capture takes the shift activity at twice its rate, and both modes read
# the shift constraints that the simulation ran with. The top's generated
# shift clocks are deleted in both modes, as in the shift power and the power
# report, so that the gated trees keep the simulated rate. The SRAM counts at
# its functional power in every mode, and each tile at the power of the
# busiest tile in that mode. Each grade reads its own sign-off runs, its own
# shift simulation and its own SRAM power, and the constraints take the
# grade's values.
HANDOFF_IR = $(BUILD)/handoff_ir
HANDOFF_IR_THREADS = 4
IR_VOLTS = 0.7
IR_RATE.shift = 1
IR_RATE.capture = 2
IR_SOLVED_MODES = shift capture
IR_TOP_SHIFT_CLOCKS = shift_clk_spine shift_clk_p0 shift_clk_p1 shift_clk_p2 shift_clk_p3 scan_clk
IR_LIBS = $(POWER_CELL_LIBS)
$(foreach grade,$(GRADES),$(eval IR_SRAM_W.$(grade) := $(shell python3 -c "import tomllib; \
  print(tomllib.load(open('$(GRADE_LIMITS.hxe_top.$(grade))', 'rb'))['power']['macro_mw']['$(SRAM_CELL)'] / 1000)")))

# folder of a grade's solves and summaries
ir_dir = $(HANDOFF_IR)$(if $(GRADE_SUFFIX.$(1)),/$(1))

$(HANDOFF_IR)/sources/VDD.vsrc: $(TOP_POWER_SOURCES) scripts/ir_report.py
	python3 scripts/ir_report.py sources --config $< --volts $(IR_VOLTS) --out $(@D)

ir_env = $(GRADE_ENV.$(3)) THREADS=$(HANDOFF_IR_THREADS) IR_VOLTS=$(IR_VOLTS) IR_RATE=$(IR_RATE.$(1)) \
  IR_OUT=$(CURDIR)/$(call ir_dir,$(3))/$(2)_$(1)

# $(1) mode, $(2) grade
define handoff_ir_solve
$(call ir_dir,$(2))/tile_$(1)/solve.log: $(GRADE_SHIFT.$(2))/shift_power.json $(GRADE_SHIFT.$(2))/activity.done \
    $(RELEASE_TILE)/final.odb scripts/ir_solve.tcl \
    constraints/$(TILE_DESIGN)_shift.sdc constraints/hxe_grade.tcl
	mkdir -p $$(@D)
	$(PROVENANCE) --run check $(TILE_LAYOUT) --signoff $(TILE_SIGNOFF)=$(RELEASE_TILE)/final.def \
	  --input $(GRADE_SHIFT.$(2))/shift_power.json=$(RELEASE_TILE)/final.def --out $$(@D)/inputs
	tile=$$$$(python3 scripts/ir_report.py worst-tile --shift-power $(GRADE_SHIFT.$(2))/shift_power.json) && \
	env $(call ir_env,$(1),tile,$(2)) IR_DB=$(RELEASE_TILE)/final.odb IR_LIBS='$(IR_LIBS)' \
	  IR_SPEF=$(TILE_SIGNOFF)/parasitics/TT.spef IR_SDC=constraints/$(TILE_DESIGN)_shift.sdc \
	  IR_ACTIVITY=$(GRADE_SHIFT.$(2))/activity_tile$$$$tile.tcl IR_MACRO_POWER= IR_SOURCES= IR_DROPPED_CLOCKS= \
	  IR_SCALED_CLOCKS=clk $$(call run_layout,scripts/ir_solve.tcl,$$@.tmp)
	mv $$@.tmp $$@

$(call ir_dir,$(2))/top_$(1)/solve.log: $(call ir_dir,$(2))/tile_$(1)/solve.log $(HANDOFF_IR)/sources/VDD.vsrc \
    $(GRADE_SHIFT.$(2))/activity.done $(RELEASE_TOP)/final.odb $(RELEASE_TILE)/$(TILE_DESIGN)_tt.lib $(SRAM_LIB) \
    scripts/ir_solve.tcl constraints/$(TOP_DESIGN)_shift.sdc constraints/hxe_grade.tcl
	mkdir -p $$(@D)
	$(PROVENANCE) --run check $(TOP_LAYOUT) --signoff $(TOP_SIGNOFF)=$(RELEASE_TOP)/final.def \
	  --input $(GRADE_SHIFT.$(2))/shift_power.json=$(RELEASE_TOP)/final.def --out $$(@D)/inputs
	tile_w=$$$$(python3 scripts/ir_report.py power --log $$<) && \
	env $(call ir_env,$(1),top,$(2)) IR_DB=$(RELEASE_TOP)/final.odb \
	  IR_LIBS='$(IR_LIBS) $(CURDIR)/$(RELEASE_TILE)/$(TILE_DESIGN)_tt.lib $(CURDIR)/$(SRAM_LIB)' \
	  IR_SPEF=$(TOP_SIGNOFF)/parasitics/TT.spef IR_SDC=constraints/$(TOP_DESIGN)_shift.sdc \
	  IR_ACTIVITY=$(GRADE_SHIFT.$(2))/activity_top.tcl IR_SOURCES=$(CURDIR)/$(HANDOFF_IR)/sources \
	  IR_DROPPED_CLOCKS='$(IR_TOP_SHIFT_CLOCKS)' IR_SCALED_CLOCKS= \
	  IR_MACRO_POWER="$(TILE_DESIGN) $$$$tile_w $(SRAM_CELL) $(IR_SRAM_W.$(2))" \
	  $$(call run_layout,scripts/ir_solve.tcl,$$@.tmp)
	mv $$@.tmp $$@
endef

$(foreach grade,$(GRADES),$(foreach mode,$(IR_SOLVED_MODES),$(eval $(call handoff_ir_solve,$(mode),$(grade)))))

# $(1) grade
ir_workload.func = the power check of sign-off at $(GRADE_LABEL.$(1)), activity of the sustained run at the core clock
ir_workload.shift = shift at $(GRADE_SHIFT_MHZ.$(1)) MHz, random fill, activity of the final-netlist shift simulation \
  at a core period of $(GRADE_PERIOD_PS.$(1)) ps
ir_workload.capture = both capture pulses in one shift round at $(GRADE_LABEL.$(1)), activity of the shift simulation \
  at twice the shift rate of $(GRADE_SHIFT_MHZ.$(1)) MHz

ir_design.tile = $(TILE_DESIGN)
ir_design.top = $(TOP_DESIGN)
ir_layout.tile = $(TILE_LAYOUT)
ir_layout.top = $(TOP_LAYOUT)
ir_def.tile = $(RELEASE_TILE)/final.def
ir_def.top = $(RELEASE_TOP)/final.def
ir_source.func = the ir check of sign-off
ir_source.shift = make handoff (scripts/ir_solve.tcl)
ir_source.capture = make handoff (scripts/ir_solve.tcl)

# $(1) level, $(2) mode, $(3) grade
ir_signoff = $(call grade_signoff,$(ir_design.$(1)),$(3))
ir_folder = $(if $(filter func,$(2)),$(call ir_signoff,$(1),,$(3))/ir,$(call ir_dir,$(3))/$(1)_$(2))
ir_file = $(HANDOFF)/$(ir_design.$(1))/ir/$(ir_design.$(1))_$(2)_ir$(GRADE_SUFFIX.$(3))
ir_summary = $(call ir_dir,$(3))/$(1)_$(2).json

define handoff_ir_level
$(call ir_file,$(1),$(2),$(3)).rpt $(call ir_file,$(1),$(2),$(3)).png $(call ir_summary,$(1),$(2),$(3)) &: \
    $(if $(filter func,$(2)),$(call ir_signoff,$(1),,$(3))/report.json,$(call ir_folder,$(1),$(2),$(3))/solve.log) \
    $(RELEASE_TILE)/final.def $(ir_def.$(1)) scripts/ir_report.py flow/handoff/provenance.py
	mkdir -p $(HANDOFF)/$(ir_design.$(1))/ir $(call ir_dir,$(3))
	$(PROVENANCE) --run "$(ir_source.$(2)), reported by make handoff (scripts/ir_report.py)" $(ir_layout.$(1)) \
	  --signoff $(call ir_signoff,$(1),,$(3))=$(ir_def.$(1)) \
	  $(if $(filter func,$(2)),--input $(call ir_folder,$(1),$(2),$(3))/VDD.voltage.csv=$(ir_def.$(1)) \
	    --input $(call ir_folder,$(1),$(2),$(3))/VSS.voltage.csv=$(ir_def.$(1))) \
	  --out $(call ir_dir,$(3))/$(1)_$(2).header
	python3 scripts/ir_report.py level --design $(ir_design.$(1)) --mode $(2) --workload "$(call ir_workload.$(2),$(3))" \
	  --log $(if $(filter func,$(2)),$(call ir_folder,$(1),$(2),$(3))/VDD.log $(call ir_folder,$(1),$(2),$(3))/VSS.log,\
	    $(call ir_folder,$(1),$(2),$(3))/solve.log $(call ir_folder,$(1),$(2),$(3))/solve.log) \
	  --voltages $(call ir_folder,$(1),$(2),$(3)) --volts $(IR_VOLTS) --header $(call ir_dir,$(3))/$(1)_$(2).header \
	  --out $(call ir_file,$(1),$(2),$(3)).rpt --map $(call ir_file,$(1),$(2),$(3)).png --summary $(call ir_summary,$(1),$(2),$(3))
endef

$(foreach grade,$(GRADES),$(foreach level,tile top,$(foreach mode,func $(IR_SOLVED_MODES),\
  $(eval $(call handoff_ir_level,$(level),$(mode),$(grade))))))

# combined drop
# Each grade has its own check. The limit of the tight case is set 0.01%
# below the VDD figure just measured, and the check must fail on it.
IR_MARGIN = 1.25
IR_LIMIT = 3.0
IR_JUDGED_MODES = func shift capture

combined_check = check-combined-ir$(if $(GRADE_SUFFIX.$(1)),-$(1))
combined_file = $(HANDOFF)/$(TOP_DESIGN)/ir/combined_ir$(GRADE_SUFFIX.$(1)).rpt
combined_levels = $(foreach level,tile top,$(foreach mode,func $(IR_SOLVED_MODES),--level $(level):$(mode):$(call ir_summary,$(level),$(mode),$(1))))

# $(1) grade
define handoff_combined_ir
$(call combined_file,$(1)): $(foreach level,tile top,$(foreach mode,func $(IR_SOLVED_MODES),$(call ir_summary,$(level),$(mode),$(1)))) \
    flow/handoff/capture_ir.txt
	$(PROVENANCE) --run "make handoff (scripts/ir_report.py combined), $(GRADE_LABEL.$(1))" $(TOP_LAYOUT) \
	  --signoff $(call grade_signoff,$(TILE_DESIGN),$(1))=$(RELEASE_TILE)/final.def \
	  --signoff $(call grade_signoff,$(TOP_DESIGN),$(1))=$(RELEASE_TOP)/final.def --out $(call ir_dir,$(1))/combined.header
	python3 scripts/ir_report.py combined $(call combined_levels,$(1)) \
	  --judged $(IR_JUDGED_MODES) --margin $(IR_MARGIN) --limit $(IR_LIMIT) --header $(call ir_dir,$(1))/combined.header \
	  --note flow/handoff/capture_ir.txt --out $$@ --summary $(call ir_dir,$(1))/combined.json

.PHONY: $(call combined_check,$(1)) $(call combined_check,$(1))-tight

$(call combined_check,$(1)): $(call combined_file,$(1))
	@grep -E '^(PASS|FAIL) ' $$<

$(call combined_check,$(1))-tight: $(call combined_check,$(1))
	@measured=$$$$(python3 -c "import json; print(json.load(open('$(call ir_dir,$(1))/combined.json'))['rails']['VDD']['combined_pct'])") && \
	  tight=$$$$(python3 -c "print(round($$$$measured - 0.01, 3))") && \
	  if python3 scripts/ir_report.py combined $(call combined_levels,$(1)) \
	    --judged $(IR_JUDGED_MODES) --margin $(IR_MARGIN) --limit $$$$tight \
	    --out $(call ir_dir,$(1))/combined_tight.rpt --summary $(call ir_dir,$(1))/combined_tight.json; \
	  then echo "limit $$$$tight%: check passed"; exit 1; fi; \
	  grep "^FAIL VDD: .* (limit $$$$tight%)" $(call ir_dir,$(1))/combined_tight.rpt
endef

$(foreach grade,$(GRADES),$(eval $(call handoff_combined_ir,$(grade))))

HANDOFF_IR_FILES = $(foreach grade,$(GRADES),$(foreach level,tile top,$(foreach mode,func $(IR_SOLVED_MODES),\
  $(call ir_file,$(level),$(mode),$(grade)).rpt $(call ir_file,$(level),$(mode),$(grade)).png)) $(call combined_file,$(grade)))

# scan simulation of the final netlists
# The logs come from make signoff, and must be newer than both netlists.
HANDOFF_SCAN = $(HANDOFF)/$(TOP_DESIGN)/scan
SCAN_LOGS = tile top capture

scan_netlist.tile = $(RELEASE_TILE)/final.v
scan_netlist.top = $(RELEASE_TOP)/final.v
scan_netlist.capture = $(RELEASE_TOP)/final.v

$(addprefix $(HANDOFF_SCAN)/shift_,$(addsuffix .log,$(SCAN_LOGS))): $(HANDOFF_SCAN)/shift_%.log: $(SHIFT)/%.log
	$(PROVENANCE) --run check --input $<=$(RELEASE_TILE)/final.v --input $<=$(scan_netlist.$*) --out /dev/null
	$(copy)

$(HANDOFF_SCAN)/shift_summary.rpt: $(addprefix $(HANDOFF_SCAN)/shift_,$(addsuffix .log,$(SCAN_LOGS))) \
    scripts/shift_summary.py $(RELEASE_TOP)/reports/3_scan_chains.rpt
	$(PROVENANCE) --run "make signoff (check-shift-tile, check-shift-top), summed up by make handoff (scripts/shift_summary.py)" \
	  --layout $(RELEASE_TILE)/final.v --layout $(RELEASE_TOP)/final.v --input $(SHIFT)/tile.log=$(RELEASE_TILE)/final.v \
	  --input $(SHIFT)/top.log=$(RELEASE_TILE)/final.v --input $(SHIFT)/top.log=$(RELEASE_TOP)/final.v --out $@.header
	python3 scripts/shift_summary.py --tile-log $(SHIFT)/tile.log --top-log $(SHIFT)/top.log \
	  --top-chains $(RELEASE_TOP)/reports/3_scan_chains.rpt --header $@.header --out $@
	rm $@.header

HANDOFF_SCAN_FILES = $(addprefix $(HANDOFF_SCAN)/shift_,$(addsuffix .log,$(SCAN_LOGS))) $(HANDOFF_SCAN)/shift_summary.rpt

# power report
# The report of the released layouts covers the tile, the spine and the
# engine, so it goes with the top, and so does the comparison with the
# release before. Each grade has a report and a comparison of its own.
HANDOFF_POWER = $(HANDOFF)/$(TOP_DESIGN)/power
handoff_power_files = $(HANDOFF_POWER)/power_report$(GRADE_SUFFIX.$(1)).rpt $(HANDOFF_POWER)/power_report$(GRADE_SUFFIX.$(1)).json \
  $(if $(call power_compare,$(1)),$(HANDOFF_POWER)/power_compare$(GRADE_SUFFIX.$(1)).rpt)
HANDOFF_POWER_FILES = $(foreach grade,$(GRADES),$(call handoff_power_files,$(grade)))

# $(1) grade
define handoff_power
$(HANDOFF_POWER)/power_report$(GRADE_SUFFIX.$(1)).rpt: $(call power_dir,$(POWER_AFTER),$(1))/power_report.rpt
	$$(copy)

$(HANDOFF_POWER)/power_report$(GRADE_SUFFIX.$(1)).json: $(call power_dir,$(POWER_AFTER),$(1))/power_report.json
	$$(copy)

$(HANDOFF_POWER)/power_compare$(GRADE_SUFFIX.$(1)).rpt: $(POWER)/power_compare$(GRADE_SUFFIX.$(1)).rpt
	$$(copy)
endef

$(foreach grade,$(GRADES),$(eval $(call handoff_power,$(grade))))

# manifest
# Each entry is the file, then the command that made it.
# $(1) design, $(2) build folder, $(3) layout command, $(4) view command, $(5) sign-off configuration
handoff_entries = \
  '$(1)/$(1).odb|$(3), copied from $(2)/final.odb' \
  '$(1)/$(1).gds|$(3) and the GDS merge (flow/common/gds.py), copied from $(2)/final.gds' \
  '$(1)/$(1).v|$(3), copied from $(2)/final.v' \
  '$(1)/$(1)_scan_chains.rpt|scan stitch of the layout of the level (flow/common/scan_stitch.tcl), kept by every later stage, copied from $(2)/reports/3_scan_chains.rpt' \
  '$(1)/$(1).lef|$(4) VIEW_CORNER=ss' \
  $(foreach corner,$(HANDOFF_CORNERS),'$(1)/$(1)_$(corner).lib|$(4) VIEW_CORNER=$(corner)' \
    '$(1)/$(1)_$(corner).spef|make signoff (signoff run $(5)), copied from $(RELEASE_SIGNOFF)/$(1)/parasitics/$(signoff_corner.$(corner)).spef') \
  $(foreach file,$(notdir $(wildcard constraints/$(1)_*) constraints/hxe_grade.tcl),'$(1)/sdc/$(file)|copied from constraints/$(file)') \
  $(foreach grade,$(GRADES),$(foreach mode,$(HANDOFF_MODES),'$(1)/sdc/$(1)_$(mode)_$(grade).sdc|make handoff \
    (scripts/grade_sdc.py wrappers) from $(GRADE_MODES.$(1).$(grade))')) \
  $(foreach grade,$(GRADES),$(foreach mode,func $(IR_SOLVED_MODES),\
    '$(1)/ir/$(1)_$(mode)_ir$(GRADE_SUFFIX.$(grade)).rpt|$(ir_source.$(mode)) at $(GRADE_LABEL.$(grade)), reported by make handoff (scripts/ir_report.py level)' \
    '$(1)/ir/$(1)_$(mode)_ir$(GRADE_SUFFIX.$(grade)).png|$(ir_source.$(mode)) at $(GRADE_LABEL.$(grade)), drawn by make handoff (scripts/ir_report.py level)'))

timing_entries = $(foreach grade,$(GRADES),$(foreach level,$(HANDOFF_TIMING_LEVELS),$(foreach mode,$(HANDOFF_MODES),\
  $(foreach corner,$(HANDOFF_TIMING_CORNERS),'$(patsubst $(HANDOFF)/%,%,$(call timing_file,$(level),$(mode),$(corner),$(grade)))|make handoff \
  (scripts/flat_timing.tcl, $(level) level) on sign-off extraction with $(patsubst $(HANDOFF)/%,%,$(call timing_sdc,$(level),$(mode),$(grade)))'))))

model_entries = $(foreach design,$(TILE_DESIGN) $(TOP_DESIGN),$(foreach corner,$(MODEL_CORNERS),\
  '$(patsubst $(HANDOFF)/%,%,$(call model_file,$(design),$(corner)))|make check-models (scripts/model_timing.tcl, \
  scripts/model_ports.py) of $(design)/$(design)_$(corner).lib against flat timing on sign-off extraction, copied from \
  $(MODELS)/$(design)_$(corner).rpt'))

power_entries = $(foreach grade,$(GRADES),$(foreach file,power_report.rpt power_report.json,\
  '$(TOP_DESIGN)/power/$(basename $(file))$(GRADE_SUFFIX.$(grade))$(suffix $(file))|make power-report \
  (scripts/power_report.tcl, scripts/power_report.py) of release $(POWER_AFTER) at $(GRADE_LABEL.$(grade)), copied from \
  $(call power_dir,$(POWER_AFTER),$(grade))/$(file)') \
  $(if $(call power_compare,$(grade)),'$(TOP_DESIGN)/power/power_compare$(GRADE_SUFFIX.$(grade)).rpt|make power-report \
  (scripts/power_report.py compare) of releases $(POWER_BEFORE) and $(POWER_AFTER) at $(GRADE_LABEL.$(grade))$(comma) copied from \
  $(call power_compare,$(grade))'))

combined_entries = $(foreach grade,$(GRADES),'$(patsubst $(HANDOFF)/%,%,$(call combined_file,$(grade)))|make handoff \
  (scripts/ir_report.py combined) at $(GRADE_LABEL.$(grade))')

top_mode_view_entries = $(foreach mode,$(TOP_MODE_VIEW_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  '$(TOP_DESIGN)/$(TOP_DESIGN)_$(mode)_$(corner).lib|make handoff (flow/handoff/top_views.tcl on the sign-off extraction \
  after constraints/$(TOP_DESIGN)_$(mode).sdc, with the tile scan views of make release-tile-scan-views) VIEW_MODE=$(mode) VIEW_CORNER=$(corner)'))

tile_scan_view_entries = $(foreach corner,$(HANDOFF_CORNERS),\
  '$(TILE_DESIGN)/$(TILE_DESIGN)_scan_$(corner).lib|make release-tile-scan-views (flow/tile/views.tcl on the sign-off extraction \
  after constraints/$(TILE_DESIGN)_views.sdc), copied from $(RELEASE_TILE_SCAN_VIEWS_DIR)/$(TILE_DESIGN)_$(corner).lib')

scan_entries = $(foreach log,$(SCAN_LOGS),'$(TOP_DESIGN)/scan/shift_$(log).log|make signoff (check-shift-tile, check-shift-top, check-capture), copied from $(SHIFT)/$(log).log') \
  '$(TOP_DESIGN)/scan/shift_summary.rpt|make handoff (scripts/shift_summary.py) from the shift logs'

# spare cells, for the next metal-only fix
HANDOFF_SPARE_FILES = $(HANDOFF)/$(TILE_DESIGN)/$(TILE_DESIGN)_spare_cells.tsv $(HANDOFF)/$(TOP_DESIGN)/$(TOP_DESIGN)_spare_cells.tsv

$(HANDOFF)/$(TILE_DESIGN)/$(TILE_DESIGN)_spare_cells.tsv: $(SPARE)/tile/spare_cells.tsv
	mkdir -p $(@D) && cp $< $@

$(HANDOFF)/$(TOP_DESIGN)/$(TOP_DESIGN)_spare_cells.tsv: $(SPARE)/top/spare_cells.tsv
	mkdir -p $(@D) && cp $< $@

spare_entries = '$(TILE_DESIGN)/$(TILE_DESIGN)_spare_cells.tsv|make handoff (scripts/spare_report.py) on $(SPARE_TILE_DEF)' \
  '$(TOP_DESIGN)/$(TOP_DESIGN)_spare_cells.tsv|make handoff (scripts/spare_report.py) on $(SPARE_TOP_DEF)'

HANDOFF_FILES = $(HANDOFF_SPARE_FILES) $(TILE_HANDOFF_VIEWS) $(TILE_HANDOFF_SCAN_VIEWS) $(TOP_MODE_VIEWS) $(TILE_HANDOFF_SDC) $(TOP_HANDOFF_SDC) $(HANDOFF_GRADE_SDC) \
  $(HANDOFF_TIMING_FILES) $(HANDOFF_MODEL_FILES) $(HANDOFF_IR_FILES) \
  $(HANDOFF_SCAN_FILES) $(HANDOFF_POWER_FILES) \
  $(foreach design,$(TILE_DESIGN) $(TOP_DESIGN),$(addprefix $(HANDOFF)/$(design)/$(design),.odb .gds .v .lef _scan_chains.rpt \
    $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef)))

# The manifest is written last, so that it is older than no file it names.
$(HANDOFF)/MANIFEST.txt: $(HANDOFF_FILES) flow/handoff/manifest.py
	python3 flow/handoff/manifest.py $(HANDOFF) \
	  $(call handoff_entries,$(TILE_DESIGN),$(RELEASE_TILE),make recover20-tile (the 1.0 stages on the 2.0 RTL in mk/flow20.mk; then flow/common/spares.tcl; flow/common/speed_eco.tcl; and flow/common/power_eco.tcl with flow/common/power_verify.tcl),make release-tile-views (flow/tile/views.tcl on the sign-off extraction),$(RELEASE_CONFIGS)/$(TILE_DESIGN).toml) \
	  $(call handoff_entries,$(TOP_DESIGN),$(RELEASE_TOP),make bumps21-top (the 2.0 top of make recover20-top: the 1.0 stages on the 2.0 RTL in mk/flow20.mk; then flow/common/spares.tcl; flow/common/spares_add.tcl; flow/common/speed_eco.tcl; and flow/common/power_eco.tcl with flow/common/power_verify.tcl; with its M9 drawn anew by flow/top/bumps.tcl),make handoff (flow/handoff/top_views.tcl on the sign-off extraction),$(RELEASE_CONFIGS)/$(TOP_DESIGN).toml) \
	  $(top_mode_view_entries) $(tile_scan_view_entries) $(timing_entries) $(model_entries) $(scan_entries) $(power_entries) $(spare_entries) $(combined_entries) \
	  > $@.tmp
	mv $@.tmp $@

# changes against the release before
# The table gives every file of the hand-off as replaced, new or unchanged
# against the manifest of the release before. The wrong case drops the top's
# LEF from a copy of the manifest, and the table must then stop on it.
HANDOFF_BEFORE = runs/excerpts/release8_manifest.txt
HANDOFF_RELEASE = 2.1
HANDOFF_CHANGES = $(BUILD)/handoff_changes

.PHONY: handoff-changes handoff-changes-wrong

handoff-changes: $(HANDOFF)/MANIFEST.txt scripts/handoff_changes.py
	mkdir -p $(HANDOFF_CHANGES)
	python3 scripts/handoff_changes.py $(HANDOFF_BEFORE) $< $(HANDOFF_RELEASE) > $(HANDOFF_CHANGES)/changes.rst
	tail -n 1 $(HANDOFF_CHANGES)/changes.rst

handoff-changes-wrong: $(HANDOFF)/MANIFEST.txt scripts/handoff_changes.py
	mkdir -p $(HANDOFF_CHANGES)
	grep -v '^$(TOP_DESIGN)/$(TOP_DESIGN).lef ' $< > $(HANDOFF_CHANGES)/without_lef.txt
	! python3 scripts/handoff_changes.py $(HANDOFF_BEFORE) $(HANDOFF_CHANGES)/without_lef.txt $(HANDOFF_RELEASE) \
	  > /dev/null 2> $(HANDOFF_CHANGES)/without_lef.log
	grep -x 'handoff_changes: no longer handed off: $(TOP_DESIGN)/$(TOP_DESIGN).lef' $(HANDOFF_CHANGES)/without_lef.log

# The shift and capture solver run on the functional powers of sign-off, for
# comparison with the drop that sign-off solves. Sign-off adds 2.5 mW to the
# SRAM's own 0.14 to 0.16 mW, taken here as 2.65 mW.
.PHONY: ir-calibration

ir-calibration: $(HANDOFF_IR)/sources/VDD.vsrc
	mkdir -p $(HANDOFF_IR)/calibration_tile $(HANDOFF_IR)/calibration_top
	env THREADS=$(HANDOFF_IR_THREADS) IR_VOLTS=$(IR_VOLTS) IR_RATE=1 IR_OUT=$(CURDIR)/$(HANDOFF_IR)/calibration_tile \
	  IR_DB=$(RELEASE_TILE)/final.odb IR_LIBS='$(IR_LIBS)' IR_SPEF=$(TILE_SIGNOFF)/parasitics/TT.spef \
	  IR_SDC=constraints/$(TILE_DESIGN)_func.sdc IR_POWER_TABLE=$(TILE_SIGNOFF)/power/instances.tsv \
	  IR_MACRO_POWER= IR_SOURCES= IR_DROPPED_CLOCKS= \
	  $(call run_layout,scripts/ir_solve.tcl,$(HANDOFF_IR)/calibration_tile/solve.log)
	tile_w=$$(python3 -c "import json; print(json.load(open('$(TILE_SIGNOFF)/report.json'))['figures']['power_mw'] / 1000)") && \
	env THREADS=$(HANDOFF_IR_THREADS) IR_VOLTS=$(IR_VOLTS) IR_RATE=1 IR_OUT=$(CURDIR)/$(HANDOFF_IR)/calibration_top \
	  IR_DB=$(RELEASE_TOP)/final.odb IR_LIBS='$(IR_LIBS) $(CURDIR)/$(RELEASE_TILE)/$(TILE_DESIGN)_tt.lib $(CURDIR)/$(SRAM_LIB)' \
	  IR_SPEF=$(TOP_SIGNOFF)/parasitics/TT.spef IR_SDC=constraints/$(TOP_DESIGN)_func.sdc \
	  IR_POWER_TABLE=$(TOP_SIGNOFF)/power/instances.tsv IR_SOURCES=$(CURDIR)/$(HANDOFF_IR)/sources IR_DROPPED_CLOCKS= \
	  IR_MACRO_POWER="$(TILE_DESIGN) $$tile_w $(SRAM_CELL) 0.00265" \
	  $(call run_layout,scripts/ir_solve.tcl,$(HANDOFF_IR)/calibration_top/solve.log)
	@for level in tile top; do \
	  grep -E '^(Net|Total power|Percentage drop)' $(HANDOFF_IR)/calibration_$$level/solve.log | sed "s/^/$$level: /"; \
	  python3 -c "import json; r = json.load(open('$(RELEASE_SIGNOFF)/hxe_$$level/report.json')); \
	    print('$$level: sign-off', [(i['name'], i['text']) for i in r['checks']['ir']['items']])"; \
	done
