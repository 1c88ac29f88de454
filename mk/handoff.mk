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

# tile views
TILE_HANDOFF_VIEWS = $(addprefix $(HANDOFF)/$(TILE_DESIGN)/,$(TILE_DESIGN).lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(TILE_DESIGN)_$(corner).lib))

$(TILE_HANDOFF_VIEWS): $(HANDOFF)/$(TILE_DESIGN)/%: $(RELEASE_TILE)/%
	$(copy)

# top views
TOP_VIEW_DIR = $(HANDOFF)/$(TOP_DESIGN)
TOP_VIEW_ENV = $(TOP_ENV) THREADS=$(HANDOFF_THREADS) SDC_NO_DRIVING_CELL=1 \
  VIEW_SDC_FILE=$(CURDIR)/$(TOP_SDC) VIEW_DIR=$(CURDIR)/$(TOP_VIEW_DIR) \
  RCX_RULES=$(PLATFORM)/rcx_patterns.rules

$(HANDOFF)/.stamp/top_views: $(RELEASE_TOP)/final.odb $(TOP_SDC) constraints/hxe_top_clocks.tcl \
    constraints/hxe_top_ports.tcl $(SRAM_LIB) flow/handoff/top_views.tcl flow/common/platform.tcl FORCE
	@mkdir -p $(@D) && $(STAMP) $@ $(filter-out FORCE,$^) -- $(TOP_VT)

# One session for each corner, as for the tile. The SRAM's typical view
# stands in at every corner.
$(TOP_VIEW_DIR)/$(TOP_DESIGN)_ss.lib $(TOP_VIEW_DIR)/$(TOP_DESIGN).lef &: $(HANDOFF)/.stamp/top_views \
    $(RELEASE_TILE)/$(TILE_DESIGN)_ss.lib
	mkdir -p $(TOP_VIEW_DIR) $(HANDOFF)/logs
	@echo $(notdir $@); env $(TOP_VIEW_ENV) VIEW_CORNER=ss \
	  $(call run_layout,flow/handoff/top_views.tcl,$(HANDOFF)/logs/$(TOP_DESIGN)_views_ss.log)

$(TOP_VIEW_DIR)/$(TOP_DESIGN)_tt.lib: $(HANDOFF)/.stamp/top_views $(RELEASE_TILE)/$(TILE_DESIGN)_tt.lib
	mkdir -p $(TOP_VIEW_DIR) $(HANDOFF)/logs
	@echo $(notdir $@); env $(TOP_VIEW_ENV) VIEW_CORNER=tt LIB_FILES='$(call vt_libs,TT,$(TOP_VT))' \
	  MACRO_LIBS='$(CURDIR)/$(RELEASE_TILE)/$(TILE_DESIGN)_tt.lib $(CURDIR)/$(SRAM_LIB)' \
	  $(call run_layout,flow/handoff/top_views.tcl,$(HANDOFF)/logs/$(TOP_DESIGN)_views_tt.log)

$(TOP_VIEW_DIR)/$(TOP_DESIGN)_ff.lib: $(HANDOFF)/.stamp/top_views $(RELEASE_TILE)/$(TILE_DESIGN)_ff.lib
	mkdir -p $(TOP_VIEW_DIR) $(HANDOFF)/logs
	@echo $(notdir $@); env $(TOP_VIEW_ENV) VIEW_CORNER=ff LIB_FILES='$(call vt_libs,FF,$(TOP_VT))' \
	  MACRO_LIBS='$(CURDIR)/$(RELEASE_TILE)/$(TILE_DESIGN)_ff.lib $(CURDIR)/$(SRAM_LIB)' \
	  $(call run_layout,flow/handoff/top_views.tcl,$(HANDOFF)/logs/$(TOP_DESIGN)_views_ff.log)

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

$(TILE_HANDOFF_SDC): $(HANDOFF)/$(TILE_DESIGN)/sdc/%: constraints/%
	$(copy)

$(TOP_HANDOFF_SDC): $(HANDOFF)/$(TOP_DESIGN)/sdc/%: constraints/%
	$(copy)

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
HANDOFF_MODES = func shift capture
HANDOFF_TIMING_CORNERS = SS FF
HANDOFF_TIMING_THREADS = 2
view_corner.SS = ss
view_corner.FF = ff

timing_env = MODE=$(2) CORNER=$(3) CHECKS='$(if $(filter SS,$(3)),setup hold,hold)' \
  THREADS=$(HANDOFF_TIMING_THREADS) SLACK_LIMIT=-1e9
timing_env.tile = DESIGN=$(TILE_DESIGN) $(call timing_env,,$(1),$(2)) \
  LIB_FILES='$(call vt_libs,$(2),$(TILE_VT))' NETLIST=$(TILE_SIGNOFF)/layout/final.v \
  SPEF=$(TILE_SIGNOFF)/parasitics/$(2).spef SDC_FILE=$(CURDIR)/constraints/$(TILE_DESIGN)_$(1).sdc
timing_env.top = DESIGN=$(TOP_DESIGN) $(call timing_env,,$(1),$(2)) \
  LIB_FILES='$(call vt_libs,$(2),$(TOP_VT)) $(CURDIR)/$(RELEASE_TILE)/$(TILE_DESIGN)_$(view_corner.$(2)).lib $(CURDIR)/$(SRAM_LIB)' \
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
timing_inputs.top = --input $(RELEASE_TILE)/$(TILE_DESIGN)_ss.lib=$(RELEASE_TILE)/final.def --input $(RELEASE_TILE)/$(TILE_DESIGN)_ff.lib=$(RELEASE_TILE)/final.def
timing_inputs.flat =

# $(1) level, $(2) mode, $(3) corner
define handoff_timing
$(HANDOFF)/$(timing_design.$(1))/timing/$(timing_name.$(1))_$(2)_$(3).rpt: scripts/flat_timing.tcl flow/handoff/provenance.py \
    $(RELEASE_TILE)/final.def $(RELEASE_TOP)/final.def constraints/$(timing_design.$(1))_$(2).sdc
	mkdir -p $$(@D) $(HANDOFF)/logs
	$(PROVENANCE) --run "make handoff (scripts/flat_timing.tcl, $(1) level, $(2) mode, $(3))" \
	  $(timing_layout.$(1)) $(timing_inputs.$(1)) --out $$@.header
	@echo $$(notdir $$@); env $$(call timing_env.$(1),$(2),$(3)) REPORT_FILE=$$(CURDIR)/$$@.tmp \
	  REPORT_HEADER="$$$$(cat $$@.header)" \
	  $$(call run_layout,scripts/flat_timing.tcl,$(HANDOFF)/logs/timing_$(1)_$(2)_$(3).log)
	@grep -E '^(PASS|FAIL) ' $(HANDOFF)/logs/timing_$(1)_$(2)_$(3).log
	rm $$@.header && mv $$@.tmp $$@
endef

HANDOFF_TIMING_LEVELS = tile top flat
$(foreach level,$(HANDOFF_TIMING_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_TIMING_CORNERS),\
  $(eval $(call handoff_timing,$(level),$(mode),$(corner))))))

HANDOFF_TIMING_FILES = $(foreach level,$(HANDOFF_TIMING_LEVELS),$(foreach mode,$(HANDOFF_MODES),\
  $(foreach corner,$(HANDOFF_TIMING_CORNERS),$(HANDOFF)/$(timing_design.$(level))/timing/$(timing_name.$(level))_$(mode)_$(corner).rpt)))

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
# busiest tile in that mode.
HANDOFF_IR = $(BUILD)/handoff_ir
HANDOFF_IR_THREADS = 4
IR_VOLTS = 0.7
IR_SRAM_W = 0.0025
IR_RATE.shift = 1
IR_RATE.capture = 2
IR_SOLVED_MODES = shift capture
IR_TOP_SHIFT_CLOCKS = shift_clk_spine shift_clk_p0 shift_clk_p1 shift_clk_p2 shift_clk_p3 scan_clk
IR_LIBS = $(POWER_CELL_LIBS)

$(HANDOFF_IR)/sources/VDD.vsrc: signoff/$(TOP_DESIGN).common.toml scripts/ir_report.py
	python3 scripts/ir_report.py sources --config $< --volts $(IR_VOLTS) --out $(@D)

ir_env = THREADS=$(HANDOFF_IR_THREADS) IR_VOLTS=$(IR_VOLTS) IR_RATE=$(IR_RATE.$(1)) IR_OUT=$(CURDIR)/$(HANDOFF_IR)/$(2)_$(1)

# $(1) mode
define handoff_ir_solve
$(HANDOFF_IR)/tile_$(1)/solve.log: $(SHIFT)/shift_power.json $(RELEASE_TILE)/final.odb scripts/ir_solve.tcl \
    constraints/$(TILE_DESIGN)_shift.sdc
	mkdir -p $$(@D)
	$(PROVENANCE) --run check $(TILE_LAYOUT) --signoff $(TILE_SIGNOFF)=$(RELEASE_TILE)/final.def \
	  --input $(SHIFT)/shift_power.json=$(RELEASE_TILE)/final.def --out $$(@D)/inputs
	tile=$$$$(python3 scripts/ir_report.py worst-tile --shift-power $(SHIFT)/shift_power.json) && \
	env $(call ir_env,$(1),tile) IR_DB=$(RELEASE_TILE)/final.odb IR_LIBS='$(IR_LIBS)' \
	  IR_SPEF=$(TILE_SIGNOFF)/parasitics/TT.spef IR_SDC=constraints/$(TILE_DESIGN)_shift.sdc \
	  IR_ACTIVITY=$(SHIFT)/activity_tile$$$$tile.tcl IR_MACRO_POWER= IR_SOURCES= IR_DROPPED_CLOCKS= IR_SCALED_CLOCKS=clk \
	  $$(call run_layout,scripts/ir_solve.tcl,$$@.tmp)
	mv $$@.tmp $$@

$(HANDOFF_IR)/top_$(1)/solve.log: $(HANDOFF_IR)/tile_$(1)/solve.log $(HANDOFF_IR)/sources/VDD.vsrc $(RELEASE_TOP)/final.odb \
    scripts/ir_solve.tcl constraints/$(TOP_DESIGN)_shift.sdc
	mkdir -p $$(@D)
	$(PROVENANCE) --run check $(TOP_LAYOUT) --signoff $(TOP_SIGNOFF)=$(RELEASE_TOP)/final.def \
	  --input $(SHIFT)/shift_power.json=$(RELEASE_TOP)/final.def --out $$(@D)/inputs
	tile_w=$$$$(python3 scripts/ir_report.py power --log $$<) && \
	env $(call ir_env,$(1),top) IR_DB=$(RELEASE_TOP)/final.odb \
	  IR_LIBS='$(IR_LIBS) $(CURDIR)/$(RELEASE_TILE)/$(TILE_DESIGN)_tt.lib $(CURDIR)/$(SRAM_LIB)' \
	  IR_SPEF=$(TOP_SIGNOFF)/parasitics/TT.spef IR_SDC=constraints/$(TOP_DESIGN)_shift.sdc \
	  IR_ACTIVITY=$(SHIFT)/activity_top.tcl IR_SOURCES=$(CURDIR)/$(HANDOFF_IR)/sources \
	  IR_DROPPED_CLOCKS='$(IR_TOP_SHIFT_CLOCKS)' IR_SCALED_CLOCKS= \
	  IR_MACRO_POWER="$(TILE_DESIGN) $$$$tile_w $(SRAM_CELL) $(IR_SRAM_W)" \
	  $$(call run_layout,scripts/ir_solve.tcl,$$@.tmp)
	mv $$@.tmp $$@
endef

$(foreach mode,$(IR_SOLVED_MODES),$(eval $(call handoff_ir_solve,$(mode))))

ir_workload.func = the power check of sign-off, activity of the sustained run at the core clock
ir_workload.shift = shift at 198 MHz, random fill, activity of the final-netlist shift simulation
ir_workload.capture = both capture pulses in one shift round, activity of the shift simulation at twice the shift rate

ir_design.tile = $(TILE_DESIGN)
ir_design.top = $(TOP_DESIGN)
ir_signoff.tile = $(TILE_SIGNOFF)
ir_signoff.top = $(TOP_SIGNOFF)
ir_layout.tile = $(TILE_LAYOUT)
ir_layout.top = $(TOP_LAYOUT)
ir_def.tile = $(RELEASE_TILE)/final.def
ir_def.top = $(RELEASE_TOP)/final.def
ir_source.func = the ir check of sign-off
ir_source.shift = make handoff (scripts/ir_solve.tcl)
ir_source.capture = make handoff (scripts/ir_solve.tcl)

# $(1) level, $(2) mode, $(3) folder of the solve
define handoff_ir_level
$(HANDOFF)/$(ir_design.$(1))/ir/$(ir_design.$(1))_$(2)_ir.rpt $(HANDOFF)/$(ir_design.$(1))/ir/$(ir_design.$(1))_$(2)_ir.png \
    $(HANDOFF_IR)/$(1)_$(2).json &: $(if $(filter func,$(2)),$(ir_signoff.$(1))/report.json,$(3)/solve.log) \
    scripts/ir_report.py flow/handoff/provenance.py
	mkdir -p $(HANDOFF)/$(ir_design.$(1))/ir $(HANDOFF_IR)
	$(PROVENANCE) --run "$(ir_source.$(2)), reported by make handoff (scripts/ir_report.py)" $(ir_layout.$(1)) \
	  --signoff $(ir_signoff.$(1))=$(ir_def.$(1)) \
	  $(if $(filter func,$(2)),--input $(3)/VDD.voltage.csv=$(ir_def.$(1)) --input $(3)/VSS.voltage.csv=$(ir_def.$(1))) \
	  --out $(HANDOFF_IR)/$(1)_$(2).header
	python3 scripts/ir_report.py level --design $(ir_design.$(1)) --mode $(2) --workload "$(ir_workload.$(2))" \
	  --log $(if $(filter func,$(2)),$(3)/VDD.log $(3)/VSS.log,$(3)/solve.log $(3)/solve.log) \
	  --voltages $(3) --volts $(IR_VOLTS) --header $(HANDOFF_IR)/$(1)_$(2).header \
	  --out $(HANDOFF)/$(ir_design.$(1))/ir/$(ir_design.$(1))_$(2)_ir.rpt \
	  --map $(HANDOFF)/$(ir_design.$(1))/ir/$(ir_design.$(1))_$(2)_ir.png --summary $(HANDOFF_IR)/$(1)_$(2).json
endef

$(eval $(call handoff_ir_level,tile,func,$(TILE_SIGNOFF)/ir))
$(eval $(call handoff_ir_level,top,func,$(TOP_SIGNOFF)/ir))
$(foreach level,tile top,$(foreach mode,$(IR_SOLVED_MODES),\
  $(eval $(call handoff_ir_level,$(level),$(mode),$(HANDOFF_IR)/$(level)_$(mode)))))

IR_MARGIN = 1.25
IR_LIMIT = 3.0
IR_JUDGED_MODES = func shift capture

$(HANDOFF)/$(TOP_DESIGN)/ir/combined_ir.rpt: $(foreach level,tile top,$(foreach mode,func $(IR_SOLVED_MODES),$(HANDOFF_IR)/$(level)_$(mode).json)) \
    flow/handoff/capture_ir.txt
	$(PROVENANCE) --run "make handoff (scripts/ir_report.py combined)" $(TOP_LAYOUT) \
	  --signoff $(TILE_SIGNOFF)=$(RELEASE_TILE)/final.def --signoff $(TOP_SIGNOFF)=$(RELEASE_TOP)/final.def --out $(HANDOFF_IR)/combined.header
	python3 scripts/ir_report.py combined \
	  $(foreach level,tile top,$(foreach mode,func $(IR_SOLVED_MODES),--level $(level):$(mode):$(HANDOFF_IR)/$(level)_$(mode).json)) \
	  --judged $(IR_JUDGED_MODES) --margin $(IR_MARGIN) --limit $(IR_LIMIT) --header $(HANDOFF_IR)/combined.header \
	  --note flow/handoff/capture_ir.txt --out $@ --summary $(HANDOFF_IR)/combined.json

.PHONY: check-combined-ir check-combined-ir-tight

check-combined-ir: $(HANDOFF)/$(TOP_DESIGN)/ir/combined_ir.rpt
	@grep -E '^(PASS|FAIL) ' $<

# The limit is set 0.01% below the VDD figure just measured, and the check
# must fail on it.
check-combined-ir-tight: check-combined-ir
	@measured=$$(python3 -c "import json; print(json.load(open('$(HANDOFF_IR)/combined.json'))['rails']['VDD']['combined_pct'])") && \
	  tight=$$(python3 -c "print(round($$measured - 0.01, 3))") && \
	  if python3 scripts/ir_report.py combined \
	    $(foreach level,tile top,$(foreach mode,func $(IR_SOLVED_MODES),--level $(level):$(mode):$(HANDOFF_IR)/$(level)_$(mode).json)) \
	    --judged $(IR_JUDGED_MODES) --margin $(IR_MARGIN) --limit $$tight \
	    --out $(HANDOFF_IR)/combined_tight.rpt --summary $(HANDOFF_IR)/combined_tight.json; \
	  then echo "limit $$tight%: check passed"; exit 1; fi; \
	  grep "^FAIL VDD: .* (limit $$tight%)" $(HANDOFF_IR)/combined_tight.rpt

HANDOFF_IR_FILES = $(foreach design,$(TILE_DESIGN) $(TOP_DESIGN),$(foreach mode,func $(IR_SOLVED_MODES),\
  $(addprefix $(HANDOFF)/$(design)/ir/$(design)_$(mode)_ir,.rpt .png))) $(HANDOFF)/$(TOP_DESIGN)/ir/combined_ir.rpt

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
# release before.
HANDOFF_POWER = $(HANDOFF)/$(TOP_DESIGN)/power
HANDOFF_POWER_FILES = $(HANDOFF_POWER)/power_report.rpt $(HANDOFF_POWER)/power_report.json \
  $(if $(POWER_COMPARE),$(HANDOFF_POWER)/power_compare.rpt)

$(HANDOFF_POWER)/power_report.rpt $(HANDOFF_POWER)/power_report.json: $(HANDOFF_POWER)/%: $(POWER)/$(POWER_AFTER)/%
	$(copy)

$(HANDOFF_POWER)/power_compare.rpt: $(POWER)/power_compare.rpt
	$(copy)

# manifest
# Each entry is the file, then the command that made it.
# $(1) design, $(2) build folder, $(3) layout command, $(4) view command, $(5) sign-off configuration
handoff_entries = \
  '$(1)/$(1).odb|$(3), copied from $(2)/final.odb' \
  '$(1)/$(1).gds|$(3) and the GDS merge (flow/common/gds.py), copied from $(2)/final.gds' \
  '$(1)/$(1).v|$(3), copied from $(2)/final.v' \
  '$(1)/$(1)_scan_chains.rpt|scan stitch of the 1.0 layout (flow/common/scan_stitch.tcl), kept by every later ECO, copied from $(2)/reports/3_scan_chains.rpt' \
  '$(1)/$(1).lef|$(4) VIEW_CORNER=ss' \
  $(foreach corner,$(HANDOFF_CORNERS),'$(1)/$(1)_$(corner).lib|$(4) VIEW_CORNER=$(corner)' \
    '$(1)/$(1)_$(corner).spef|make signoff (signoff run $(5)), copied from $(RELEASE_SIGNOFF)/$(1)/parasitics/$(signoff_corner.$(corner)).spef') \
  $(foreach file,$(notdir $(wildcard constraints/$(1)_*)),'$(1)/sdc/$(file)|copied from constraints/$(file)') \
  $(foreach mode,func $(IR_SOLVED_MODES),'$(1)/ir/$(1)_$(mode)_ir.rpt|$(ir_source.$(mode)), reported by make handoff (scripts/ir_report.py level)' \
    '$(1)/ir/$(1)_$(mode)_ir.png|$(ir_source.$(mode)), drawn by make handoff (scripts/ir_report.py level)')

timing_entries = $(foreach level,$(HANDOFF_TIMING_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_TIMING_CORNERS),\
  '$(timing_design.$(level))/timing/$(timing_name.$(level))_$(mode)_$(corner).rpt|make handoff (scripts/flat_timing.tcl, $(level) level) on sign-off extraction')))

power_entries = $(foreach file,power_report.rpt power_report.json,'$(TOP_DESIGN)/power/$(file)|make power-report \
  (scripts/power_report.tcl, scripts/power_report.py) of release $(POWER_AFTER), copied from $(POWER)/$(POWER_AFTER)/$(file)') \
  $(if $(POWER_COMPARE),'$(TOP_DESIGN)/power/power_compare.rpt|make power-report (scripts/power_report.py compare) of \
  releases $(POWER_BEFORE) and $(POWER_AFTER)$(comma) copied from $(POWER)/power_compare.rpt')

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

HANDOFF_FILES = $(HANDOFF_SPARE_FILES) $(TILE_HANDOFF_VIEWS) $(TILE_HANDOFF_SDC) $(TOP_HANDOFF_SDC) $(HANDOFF_TIMING_FILES) $(HANDOFF_IR_FILES) \
  $(HANDOFF_SCAN_FILES) $(HANDOFF_POWER_FILES) \
  $(foreach design,$(TILE_DESIGN) $(TOP_DESIGN),$(addprefix $(HANDOFF)/$(design)/$(design),.odb .gds .v .lef _scan_chains.rpt \
    $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef)))

# The manifest is written last, so that it is older than no file it names.
$(HANDOFF)/MANIFEST.txt: $(HANDOFF_FILES) flow/handoff/manifest.py
	python3 flow/handoff/manifest.py $(HANDOFF) \
	  $(call handoff_entries,$(TILE_DESIGN),$(RELEASE_TILE),make spare-tile (flow/common/spares.tcl on the 1.2 tile),make spare-tile (flow/tile/views.tcl),signoff/spare/$(TILE_DESIGN).toml) \
	  $(call handoff_entries,$(TOP_DESIGN),$(RELEASE_TOP),make metal-top (flow/common/metal_eco.tcl on the top after flow/common/spares.tcl on the 1.2 top),make handoff (flow/handoff/top_views.tcl),signoff/metal/$(TOP_DESIGN).toml) \
	  $(timing_entries) $(scan_entries) $(power_entries) $(spare_entries) \
	  '$(TOP_DESIGN)/ir/combined_ir.rpt|make handoff (scripts/ir_report.py combined)' \
	  > $@.tmp
	mv $@.tmp $@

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
