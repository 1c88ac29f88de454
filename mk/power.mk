POWER = $(BUILD)/power
POWER_THREADS = 1
POWER_CORNERS = SS TT FF
POWER_TYPICAL = TT
POWER_MIN_ANNOTATED = 95
POWER_LIMITS = signoff/$(TOP_DESIGN).limits.toml

.PHONY: power-report power-report-missing

# releases
# Release 1.2 is the layout before the spare cells. It has no sign-off run in
# the release build, so it takes the workload activity of 1.3's sign-off,
# whose instance and net names it shares; the spares' own nets and the
# revision nets have no match there. Both releases extract their parasitics
# in the session, so that the comparison rests on one extraction, and
# sign-off's own figures stand beside them.
POWER_RELEASES = 1.2 1.3

POWER_TILE.1.2 = $(RECOVERY_TILE)
POWER_TOP.1.2 = $(RECOVERY_TOP)
POWER_SIGNOFF.1.2 =
POWER_FUNC_TILE.1.2 = $(RELEASE_SIGNOFF)/$(TILE_DESIGN)/activity/activity.tcl
POWER_FUNC_TOP.1.2 = $(RELEASE_SIGNOFF)/$(TOP_DESIGN)/activity/activity.tcl
POWER_SHIFT.1.2 = $(SHIFT)

POWER_TILE.1.3 = $(RELEASE_TILE)
POWER_TOP.1.3 = $(RELEASE_TOP)
POWER_SIGNOFF.1.3 = $(RELEASE_SIGNOFF)
POWER_FUNC_TILE.1.3 = $(RELEASE_SIGNOFF)/$(TILE_DESIGN)/activity/activity.tcl
POWER_FUNC_TOP.1.3 = $(RELEASE_SIGNOFF)/$(TOP_DESIGN)/activity/activity.tcl
POWER_SHIFT.1.3 = $(SHIFT)

# sign-off runs whose parasitics a release reads; none, as said above
POWER_SPEF_SIGNOFF.1.2 =
POWER_SPEF_SIGNOFF.1.3 =

POWER_BEFORE = $(firstword $(POWER_RELEASES))
POWER_AFTER = $(lastword $(POWER_RELEASES))
POWER_COMPARE = $(if $(filter-out $(POWER_BEFORE),$(POWER_AFTER)),$(POWER)/power_compare.rpt)

# libraries by corner
# The names are spelt out, so that a corner without a library fails in the
# session instead of dropping out of the list.
power_cell_libs = $(foreach vt,$(2),$(NLDM)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(NLDM)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz $(NLDM)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(NLDM)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib $(NLDM)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)
power_view = $(subst SS,ss,$(subst TT,tt,$(subst FF,ff,$(1))))
power_modes = $(if $(filter $(POWER_TYPICAL),$(1)),func shift capture,func)
power_spef = $(if $(POWER_SPEF_SIGNOFF.$(1)),$(POWER_SPEF_SIGNOFF.$(1))/$(2)/parasitics/TT.spef)

# sessions
# Capture follows the hand-off IR: the shift constraints, and the shift
# activity at twice its rate.
# $(1) release, $(2) corner
power_env = POWER_CORNER=$(2) POWER_MODES='$(call power_modes,$(2))' THREADS=$(POWER_THREADS) \
  POWER_RCX_RULES=$(PLATFORM)/rcx_patterns.rules POWER_RATE_capture=$(IR_RATE.capture)

power_env.tile = $(call power_env,$(1),$(2)) POWER_LEVEL=tile POWER_DB=$(POWER_TILE.$(1))/final.odb \
  POWER_LIBS='$(call power_cell_libs,$(2),$(TILE_VT))' POWER_PHYSICAL='$(TILE_FILL_CELLS) TAPCELL_ASAP7_75t_R' \
  POWER_SPEF=$(call power_spef,$(1),$(TILE_DESIGN)) \
  POWER_SDC_func=constraints/$(TILE_DESIGN)_func.sdc POWER_SDC_shift=constraints/$(TILE_DESIGN)_shift.sdc \
  POWER_SDC_capture=constraints/$(TILE_DESIGN)_shift.sdc POWER_ACTIVITY_func=$(POWER_FUNC_TILE.$(1)) \
  POWER_ACTIVITY_shift='$(foreach tile,$(POWER_TILES),$(POWER_SHIFT.$(1))/activity_tile$(tile).tcl)' \
  POWER_ACTIVITY_capture='$(foreach tile,$(POWER_TILES),$(POWER_SHIFT.$(1))/activity_tile$(tile).tcl)' \
  POWER_SCALED_CLOCKS_capture=clk

power_env.top = $(call power_env,$(1),$(2)) POWER_LEVEL=top POWER_DB=$(POWER_TOP.$(1))/final.odb \
  POWER_LIBS='$(call power_cell_libs,$(2),$(TOP_VT))' POWER_PHYSICAL='$(TOP_FILL_CELLS) TAPCELL_ASAP7_75t_R' \
  POWER_MACROS='$(TILE_DESIGN) $(SRAM_CELL)' \
  POWER_MACRO_LIBS='$(POWER_TILE.$(1))/$(TILE_DESIGN)_$(call power_view,$(2)).lib $(SRAM_LIB)' \
  POWER_SPEF=$(call power_spef,$(1),$(TOP_DESIGN)) \
  POWER_SDC_func=constraints/$(TOP_DESIGN)_func.sdc POWER_SDC_shift=constraints/$(TOP_DESIGN)_shift.sdc \
  POWER_SDC_capture=constraints/$(TOP_DESIGN)_shift.sdc POWER_ACTIVITY_func=$(POWER_FUNC_TOP.$(1)) \
  POWER_ACTIVITY_shift=$(POWER_SHIFT.$(1))/activity_top.tcl POWER_ACTIVITY_capture=$(POWER_SHIFT.$(1))/activity_top.tcl \
  POWER_DROPPED_CLOCKS_shift='$(IR_TOP_SHIFT_CLOCKS)' POWER_DROPPED_CLOCKS_capture='$(IR_TOP_SHIFT_CLOCKS)'

# Each session depends on a stamp of its inputs, because the layouts and
# views have rules of the flow that a power run must never start. A file
# that is missing drops out of the stamp and is named by the session.
power_inputs.tile = $(POWER_TILE.$(1))/final.odb $(call power_cell_libs,$(2),$(TILE_VT)) \
  $(call power_spef,$(1),$(TILE_DESIGN)) $(POWER_FUNC_TILE.$(1)) $(POWER_SHIFT.$(1))/activity_tile*.tcl \
  constraints/$(TILE_DESIGN)_*.sdc constraints/$(TILE_DESIGN)_ports.tcl
power_inputs.top = $(POWER_TOP.$(1))/final.odb $(call power_cell_libs,$(2),$(TOP_VT)) \
  $(POWER_TILE.$(1))/$(TILE_DESIGN)_$(call power_view,$(2)).lib $(SRAM_LIB) \
  $(call power_spef,$(1),$(TOP_DESIGN)) $(POWER_FUNC_TOP.$(1)) $(POWER_SHIFT.$(1))/activity_top.tcl \
  constraints/$(TOP_DESIGN)_*.sdc constraints/$(TOP_DESIGN)_clocks.tcl constraints/$(TOP_DESIGN)_ports.tcl

# $(1) release, $(2) level, $(3) corner
define power_session
$(POWER)/$(1)/.stamp/$(2)_$(3): scripts/power_report.tcl FORCE
	@$$(STAMP) $$@ $$(wildcard $$(call power_inputs.$(2),$(1),$(3))) scripts/power_report.tcl -- \
	  $$(call power_env.$(2),$(1),$(3))

$(POWER)/$(1)/$(2)_$(3).txt: $(POWER)/$(1)/.stamp/$(2)_$(3)
	mkdir -p $$(@D)
	@echo $$(notdir $$@); env $$(call power_env.$(2),$(1),$(3)) POWER_OUT=$$(CURDIR)/$$@ \
	  $$(call run_layout,scripts/power_report.tcl,$(POWER)/$(1)/$(2)_$(3).log)
endef

$(foreach release,$(POWER_RELEASES),$(foreach level,tile top,$(foreach corner,$(POWER_CORNERS),\
  $(eval $(call power_session,$(release),$(level),$(corner))))))

power_sessions = $(foreach level,tile top,$(foreach corner,$(POWER_CORNERS),$(POWER)/$(1)/$(level)_$(corner).txt))
power_layouts = --layout $(POWER_TILE.$(1))/final.def --layout $(POWER_TOP.$(1))/final.def
power_signoff = $(if $(POWER_SIGNOFF.$(1)),--signoff $(POWER_SIGNOFF.$(1))/$(TILE_DESIGN)=$(POWER_TILE.$(1))/final.def \
  --signoff $(POWER_SIGNOFF.$(1))/$(TOP_DESIGN)=$(POWER_TOP.$(1))/final.def)

# $(1) release, $(2) sessions, $(3) more options, $(4) folder of the header and the report
power_collect = python3 scripts/power_report.py report --release $(1) $(addprefix --session ,$(2)) \
  --corners $(POWER_CORNERS) --typical $(POWER_TYPICAL) --signoff '$(POWER_SIGNOFF.$(1))' --limits $(POWER_LIMITS) \
  --tile-cell $(TILE_DESIGN) --sram-cell $(SRAM_CELL) --min-annotated $(POWER_MIN_ANNOTATED) \
  --header $(4)/header.txt --out $(4)/power_report.rpt --json $(4)/power_report.json $(3)

# $(1) release
define power_release
$(POWER)/$(1)/power_report.rpt $(POWER)/$(1)/power_report.json &: $(call power_sessions,$(1)) \
    scripts/power_report.py flow/handoff/provenance.py $(POWER_LIMITS)
	$$(PROVENANCE) --run "make power-report (scripts/power_report.tcl, scripts/power_report.py), release $(1)" \
	  $(call power_layouts,$(1)) $(call power_signoff,$(1)) --out $(POWER)/$(1)/header.txt
	$$(call power_collect,$(1),$(call power_sessions,$(1)),,$(POWER)/$(1))
endef

$(foreach release,$(POWER_RELEASES),$(eval $(call power_release,$(release))))

$(POWER)/power_compare.rpt: $(POWER)/$(POWER_BEFORE)/power_report.json $(POWER)/$(POWER_AFTER)/power_report.json \
    scripts/power_report.py
	$(PROVENANCE) --run "make power-report (scripts/power_report.py compare), releases $(POWER_BEFORE) and $(POWER_AFTER)" \
	  $(addprefix --layout ,$(sort $(foreach release,$(POWER_BEFORE) $(POWER_AFTER),$(POWER_TILE.$(release))/final.def \
	  $(POWER_TOP.$(release))/final.def))) --out $(POWER)/compare_header.txt
	python3 scripts/power_report.py compare --before $(POWER)/$(POWER_BEFORE)/power_report.json \
	  --after $(POWER)/$(POWER_AFTER)/power_report.json --header $(POWER)/compare_header.txt --out $@

power-report: $(foreach release,$(POWER_RELEASES),$(POWER)/$(release)/power_report.rpt) $(POWER_COMPARE)

# failing inputs
# Each case must fail with its own message: an activity file that does not
# exist, a corner without libraries, a line of a session result that the
# collector does not know, and an activity share under a raised limit.
POWER_MISSING = $(POWER)/missing

power-report-missing: $(call power_sessions,$(POWER_AFTER))
	rm -rf $(POWER_MISSING) && mkdir -p $(POWER_MISSING)
	! ( env $(call power_env.tile,$(POWER_AFTER),$(POWER_TYPICAL)) POWER_MODES=func \
	  POWER_ACTIVITY_func=$(POWER_MISSING)/absent.tcl POWER_OUT=$(CURDIR)/$(POWER_MISSING)/activity.txt \
	  $(call run_layout,scripts/power_report.tcl,$(POWER_MISSING)/activity.log) ) > /dev/null
	grep '^FAIL power tile TT: missing activity .*/absent.tcl$$' $(POWER_MISSING)/activity.log
	! ( env $(call power_env.tile,$(POWER_AFTER),XX) POWER_OUT=$(CURDIR)/$(POWER_MISSING)/corner.txt \
	  $(call run_layout,scripts/power_report.tcl,$(POWER_MISSING)/corner.log) ) > /dev/null
	grep '^FAIL power tile XX: missing library .*_XX_nldm_.*' $(POWER_MISSING)/corner.log
	mkdir -p $(POWER_MISSING)/$(POWER_AFTER)
	cp $(POWER)/$(POWER_AFTER)/header.txt $(POWER_MISSING)/$(POWER_AFTER)/header.txt
	for file in $(call power_sessions,$(POWER_AFTER)); do cp $$file $(POWER_MISSING)/$(POWER_AFTER)/; done
	echo 'Total leakage 1.0e-03' >> $(POWER_MISSING)/$(POWER_AFTER)/tile_$(POWER_TYPICAL).txt
	! $(call power_collect,$(POWER_AFTER),$(subst $(POWER)/,$(POWER_MISSING)/,$(call power_sessions,$(POWER_AFTER))),,\
	  $(POWER_MISSING)/$(POWER_AFTER)) 2> $(POWER_MISSING)/parse.log
	grep "^FAIL power report: .*tile_$(POWER_TYPICAL).txt:[0-9]*: line not understood: 'Total leakage 1.0e-03'$$" $(POWER_MISSING)/parse.log
	! $(call power_collect,$(POWER_AFTER),$(call power_sessions,$(POWER_AFTER)),--min-annotated 99,\
	  $(POWER_MISSING)/$(POWER_AFTER)) 2> $(POWER_MISSING)/share.log
	grep '^FAIL power report: .*top_$(POWER_TYPICAL).txt: activity of mode shift copy 0 .* reaches 9[0-9.]*% of [0-9]* pins (at least 99%)$$' \
	  $(POWER_MISSING)/share.log
