POWER = $(BUILD)/power
POWER_THREADS = 1
POWER_CORNERS = SS TT FF
POWER_TYPICAL = TT
POWER_MIN_ANNOTATED = 95

.PHONY: power-report power-report-missing

# releases
# Release 2.1 is reported at both grades and compared at each with the
# report of release 1.5, which make power-report wrote in run release-7 on
# cbfbb0d (runs/power/release15*.json, copied from that run with its
# header). The layouts of 2.1 are those of 2.0 but for the top's M9, so no
# session of 1.5 reads them, and the shift simulation of build/shift is that
# of the 2.1 netlists. Release 2.1 takes the workload activity of its
# sign-off at 1.188 GHz. Earlier pairs can still be reported, with
# POWER_RELEASES set to 1.4 1.5, say, on the builds of make signoff-1.5, and
# 2.0 on those of make signoff-2.0.
POWER_RELEASES = 2.1
POWER_GRADES = $(GRADES)
POWER_RECORD.1.5 = runs/power/release15

POWER_TILE.1.2 = $(RECOVERY_TILE)
POWER_TOP.1.2 = $(RECOVERY_TOP)
POWER_SIGNOFF.1.2 =
POWER_SIGNOFF_GRADES.1.2 =
POWER_ACTIVITY_SIGNOFF.1.2 = $(BUILD)/signoff/spare

POWER_TILE.1.3 = $(SPARE_TILE)
POWER_TOP.1.3 = $(METAL_TOP)
POWER_SIGNOFF.1.3 =
POWER_SIGNOFF_GRADES.1.3 =
POWER_ACTIVITY_SIGNOFF.1.3 = $(BUILD)/signoff/rel15

POWER_TILE.1.4 = $(TRIM_TILE)
POWER_TOP.1.4 = $(METAL14_TOP)
POWER_SIGNOFF.1.4 =
POWER_SIGNOFF_GRADES.1.4 =
POWER_ACTIVITY_SIGNOFF.1.4 = $(BUILD)/signoff/rel15

POWER_TILE.1.5 = $(RECOVER15_TILE)
POWER_TOP.1.5 = $(METAL15_TOP)
POWER_SIGNOFF.1.5 = $(BUILD)/signoff/rel15
POWER_SIGNOFF_GRADES.1.5 = $(GRADES)
POWER_ACTIVITY_SIGNOFF.1.5 = $(BUILD)/signoff/rel15

POWER_TILE.2.0 = $(RECOVER20_TILE)
POWER_TOP.2.0 = $(RECOVER20_TOP)
POWER_SIGNOFF.2.0 = $(REL20_SIGNOFF)
POWER_SIGNOFF_GRADES.2.0 = $(GRADES)
POWER_ACTIVITY_SIGNOFF.2.0 = $(REL20_SIGNOFF)

POWER_TILE.2.1 = $(RELEASE_TILE)
POWER_TOP.2.1 = $(RELEASE_TOP)
POWER_SIGNOFF.2.1 = $(RELEASE_SIGNOFF)
POWER_SIGNOFF_GRADES.2.1 = $(GRADES)
POWER_ACTIVITY_SIGNOFF.2.1 = $(RELEASE_SIGNOFF)

# sign-off runs whose parasitics a release reads; none, as said above
POWER_SPEF_SIGNOFF.1.2 =
POWER_SPEF_SIGNOFF.1.3 =
POWER_SPEF_SIGNOFF.1.4 =
POWER_SPEF_SIGNOFF.1.5 =
POWER_SPEF_SIGNOFF.2.0 =
POWER_SPEF_SIGNOFF.2.1 =

POWER_BEFORE = $(if $(filter 2.0 2.1,$(POWER_RELEASES)),1.5,$(firstword $(POWER_RELEASES)))
POWER_AFTER = $(lastword $(POWER_RELEASES))

# folder of a release at a grade: $(1) release, $(2) grade
power_dir = $(POWER)/$(1)$(GRADE_SUFFIX.$(2))
power_compare = $(if $(filter-out $(POWER_BEFORE),$(POWER_AFTER)),$(POWER)/power_compare$(GRADE_SUFFIX.$(1)).rpt)
# the report of a release at a grade, made here or kept in runs/
power_json = $(if $(filter $(1),$(POWER_RELEASES)),$(call power_dir,$(1),$(2))/power_report.json,$(POWER_RECORD.$(1))$(GRADE_SUFFIX.$(2)).json)
power_signoff_dir = $(if $(filter $(2),$(POWER_SIGNOFF_GRADES.$(1))),$(POWER_SIGNOFF.$(1)))
power_func_activity = $(POWER_ACTIVITY_SIGNOFF.$(1))/$(2)/activity/activity.tcl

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
# activity at twice its rate. At a grade other than 1.188 GHz the
# constraints take the grade's values, the func activity of sign-off is
# scaled by the ratio of the periods, and shift and capture read the shift
# simulation at the grade's core period.
# $(1) release, $(2) corner, $(3) grade
power_env = $(GRADE_ENV.$(3)) POWER_CORNER=$(2) POWER_MODES='$(call power_modes,$(2))' THREADS=$(POWER_THREADS) \
  POWER_RCX_RULES=$(PLATFORM)/rcx_patterns.rules POWER_RATE_capture=$(IR_RATE.capture) POWER_SCALE_func=$(GRADE_SCALE.$(3))

power_env.tile = $(call power_env,$(1),$(2),$(3)) POWER_LEVEL=tile POWER_DB=$(POWER_TILE.$(1))/final.odb \
  POWER_LIBS='$(call power_cell_libs,$(2),$(SPEED_VT))' POWER_PHYSICAL='$(TILE_FILL_CELLS) TAPCELL_ASAP7_75t_R' \
  POWER_SPEF=$(call power_spef,$(1),$(TILE_DESIGN)) \
  POWER_SDC_func=constraints/$(TILE_DESIGN)_func.sdc POWER_SDC_shift=constraints/$(TILE_DESIGN)_shift.sdc \
  POWER_SDC_capture=constraints/$(TILE_DESIGN)_shift.sdc POWER_ACTIVITY_func=$(call power_func_activity,$(1),$(TILE_DESIGN)) \
  POWER_ACTIVITY_shift='$(foreach tile,$(POWER_TILES),$(GRADE_SHIFT.$(3))/activity_tile$(tile).tcl)' \
  POWER_ACTIVITY_capture='$(foreach tile,$(POWER_TILES),$(GRADE_SHIFT.$(3))/activity_tile$(tile).tcl)' \
  POWER_SCALED_CLOCKS_capture=clk

power_env.top = $(call power_env,$(1),$(2),$(3)) POWER_LEVEL=top POWER_DB=$(POWER_TOP.$(1))/final.odb \
  POWER_LIBS='$(call power_cell_libs,$(2),$(SPEED_VT))' POWER_PHYSICAL='$(TOP_FILL_CELLS) TAPCELL_ASAP7_75t_R' \
  POWER_MACROS='$(TILE_DESIGN) $(SRAM_CELL)' \
  POWER_MACRO_LIBS='$(POWER_TILE.$(1))/$(TILE_DESIGN)_$(call power_view,$(2)).lib $(SRAM_LIB)' \
  POWER_SPEF=$(call power_spef,$(1),$(TOP_DESIGN)) \
  POWER_SDC_func=constraints/$(TOP_DESIGN)_func.sdc POWER_SDC_shift=constraints/$(TOP_DESIGN)_shift.sdc \
  POWER_SDC_capture=constraints/$(TOP_DESIGN)_shift.sdc POWER_ACTIVITY_func=$(call power_func_activity,$(1),$(TOP_DESIGN)) \
  POWER_ACTIVITY_shift=$(GRADE_SHIFT.$(3))/activity_top.tcl POWER_ACTIVITY_capture=$(GRADE_SHIFT.$(3))/activity_top.tcl \
  POWER_DROPPED_CLOCKS_shift='$(IR_TOP_SHIFT_CLOCKS)' POWER_DROPPED_CLOCKS_capture='$(IR_TOP_SHIFT_CLOCKS)'

# Each session depends on a stamp of its inputs, because the layouts have
# rules of the flow that a power run must never start. A file that is
# missing drops out of the stamp and is named by the session.
power_inputs.tile = $(POWER_TILE.$(1))/final.odb $(call power_cell_libs,$(2),$(SPEED_VT)) \
  $(call power_spef,$(1),$(TILE_DESIGN)) $(call power_func_activity,$(1),$(TILE_DESIGN)) $(GRADE_SHIFT.$(3))/activity_tile*.tcl \
  constraints/$(TILE_DESIGN)_*.sdc constraints/$(TILE_DESIGN)_ports.tcl constraints/hxe_grade.tcl
power_inputs.top = $(POWER_TOP.$(1))/final.odb $(call power_cell_libs,$(2),$(SPEED_VT)) \
  $(POWER_TILE.$(1))/$(TILE_DESIGN)_$(call power_view,$(2)).lib $(SRAM_LIB) \
  $(call power_spef,$(1),$(TOP_DESIGN)) $(call power_func_activity,$(1),$(TOP_DESIGN)) $(GRADE_SHIFT.$(3))/activity_top.tcl \
  constraints/$(TOP_DESIGN)_*.sdc constraints/$(TOP_DESIGN)_clocks.tcl constraints/$(TOP_DESIGN)_ports.tcl \
  constraints/hxe_grade.tcl

# The shift activity, and at the top the tile's view of the corner, are
# made before the stamp is taken, because other targets of make signoff
# write them while the sessions run (the tiles' views under power-report).
power_made.tile = $(GRADE_SHIFT.$(3))/activity.done
power_made.top = $(GRADE_SHIFT.$(3))/activity.done $(POWER_TILE.$(1))/$(TILE_DESIGN)_$(call power_view,$(2)).lib

# $(1) release, $(2) level, $(3) corner, $(4) grade
define power_session
$(call power_dir,$(1),$(4))/.stamp/$(2)_$(3): scripts/power_report.tcl $(call power_made.$(2),$(1),$(3),$(4)) FORCE
	@$$(STAMP) $$@ $$(wildcard $$(call power_inputs.$(2),$(1),$(3),$(4))) scripts/power_report.tcl -- \
	  $$(call power_env.$(2),$(1),$(3),$(4))

$(call power_dir,$(1),$(4))/$(2)_$(3).txt: $(call power_dir,$(1),$(4))/.stamp/$(2)_$(3)
	mkdir -p $$(@D)
	@echo $$(notdir $$@); env $$(call power_env.$(2),$(1),$(3),$(4)) POWER_OUT=$$(CURDIR)/$$@ \
	  $$(call run_layout,scripts/power_report.tcl,$(call power_dir,$(1),$(4))/$(2)_$(3).log)
endef

$(foreach release,$(POWER_RELEASES),$(foreach grade,$(POWER_GRADES),$(foreach level,tile top,$(foreach corner,$(POWER_CORNERS),\
  $(eval $(call power_session,$(release),$(level),$(corner),$(grade)))))))

power_sessions = $(foreach level,tile top,$(foreach corner,$(POWER_CORNERS),$(call power_dir,$(1),$(2))/$(level)_$(corner).txt))
power_layouts = --layout $(POWER_TILE.$(1))/final.def --layout $(POWER_TOP.$(1))/final.def
power_signoff = $(if $(call power_signoff_dir,$(1),$(2)),\
  --signoff $(call power_signoff_dir,$(1),$(2))/$(TILE_DESIGN)$(GRADE_SUFFIX.$(2))=$(POWER_TILE.$(1))/final.def \
  --signoff $(call power_signoff_dir,$(1),$(2))/$(TOP_DESIGN)$(GRADE_SUFFIX.$(2))=$(POWER_TOP.$(1))/final.def)

# $(1) release, $(2) sessions, $(3) more options, $(4) folder of the header and the report, $(5) grade
power_collect = python3 scripts/power_report.py report --release $(1) $(addprefix --session ,$(2)) \
  --corners $(POWER_CORNERS) --typical $(POWER_TYPICAL) --limits $(GRADE_LIMITS.$(TOP_DESIGN).$(5)) \
  --signoff '$(call power_signoff_dir,$(1),$(5))' --signoff-suffix '$(GRADE_SUFFIX.$(5))' \
  --clock '$(GRADE_LABEL.$(5))' --period-ps $(GRADE_PERIOD_PS.$(5)) --shift-clock '$(GRADE_SHIFT_MHZ.$(5)) MHz' \
  --tile-cell $(TILE_DESIGN) --sram-cell $(SRAM_CELL) --min-annotated $(POWER_MIN_ANNOTATED) \
  --header $(4)/header.txt --out $(4)/power_report.rpt --json $(4)/power_report.json $(3)

# $(1) release, $(2) grade
define power_release
$(call power_dir,$(1),$(2))/power_report.rpt $(call power_dir,$(1),$(2))/power_report.json &: $(call power_sessions,$(1),$(2)) \
    scripts/power_report.py flow/handoff/provenance.py $(GRADE_LIMITS.$(TOP_DESIGN).$(2))
	$$(PROVENANCE) --run "make power-report (scripts/power_report.tcl, scripts/power_report.py), release $(1) at $(GRADE_LABEL.$(2))" \
	  $(call power_layouts,$(1)) $(call power_signoff,$(1),$(2)) --out $(call power_dir,$(1),$(2))/header.txt
	$$(call power_collect,$(1),$(call power_sessions,$(1),$(2)),,$(call power_dir,$(1),$(2)),$(2))
endef

$(foreach release,$(POWER_RELEASES),$(foreach grade,$(POWER_GRADES),$(eval $(call power_release,$(release),$(grade)))))

# $(1) grade
define power_comparison
$(POWER)/power_compare$(GRADE_SUFFIX.$(1)).rpt: $(call power_json,$(POWER_BEFORE),$(1)) \
    $(call power_json,$(POWER_AFTER),$(1)) scripts/power_report.py
	$$(PROVENANCE) --run "make power-report (scripts/power_report.py compare), releases $(POWER_BEFORE) and $(POWER_AFTER) at $(GRADE_LABEL.$(1))" \
	  $$(addprefix --layout ,$$(sort $$(foreach release,$$(filter $(POWER_BEFORE) $(POWER_AFTER),$(POWER_RELEASES)),\
	  $$(POWER_TILE.$$(release))/final.def $$(POWER_TOP.$$(release))/final.def))) --out $(POWER)/compare_header$(GRADE_SUFFIX.$(1)).txt
	python3 scripts/power_report.py compare --before $(call power_json,$(POWER_BEFORE),$(1)) \
	  --after $(call power_json,$(POWER_AFTER),$(1)) --header $(POWER)/compare_header$(GRADE_SUFFIX.$(1)).txt --out $$@
endef

$(foreach grade,$(POWER_GRADES),$(eval $(call power_comparison,$(grade))))

power-report: $(foreach release,$(POWER_RELEASES),$(foreach grade,$(POWER_GRADES),$(call power_dir,$(release),$(grade))/power_report.rpt)) \
  $(foreach grade,$(POWER_GRADES),$(call power_compare,$(grade)))

# failing inputs
# Each case must fail with its own message: an activity file that does not
# exist, a corner without libraries, a line of a session result that the
# collector does not know, an activity share under a raised limit, sessions
# of one grade collected as another, and a comparison across grades.
POWER_MISSING = $(POWER)/missing
POWER_OTHER_GRADE = $(lastword $(POWER_GRADES))
power_after = $(call power_dir,$(POWER_AFTER),$(GRADE_DEFAULT))
power_missing_after = $(POWER_MISSING)/$(POWER_AFTER)

power-report-missing: $(call power_sessions,$(POWER_AFTER),$(GRADE_DEFAULT)) \
    $(call power_sessions,$(POWER_AFTER),$(POWER_OTHER_GRADE)) $(call power_dir,$(POWER_AFTER),$(POWER_OTHER_GRADE))/power_report.json \
    $(power_after)/power_report.json
	rm -rf $(POWER_MISSING) && mkdir -p $(POWER_MISSING)
	! ( env $(call power_env.tile,$(POWER_AFTER),$(POWER_TYPICAL),$(GRADE_DEFAULT)) POWER_MODES=func \
	  POWER_ACTIVITY_func=$(POWER_MISSING)/absent.tcl POWER_OUT=$(CURDIR)/$(POWER_MISSING)/activity.txt \
	  $(call run_layout,scripts/power_report.tcl,$(POWER_MISSING)/activity.log) ) > /dev/null
	grep '^FAIL power tile TT: missing activity .*/absent.tcl$$' $(POWER_MISSING)/activity.log
	! ( env $(call power_env.tile,$(POWER_AFTER),XX,$(GRADE_DEFAULT)) POWER_OUT=$(CURDIR)/$(POWER_MISSING)/corner.txt \
	  $(call run_layout,scripts/power_report.tcl,$(POWER_MISSING)/corner.log) ) > /dev/null
	grep '^FAIL power tile XX: missing library .*_XX_nldm_.*' $(POWER_MISSING)/corner.log
	mkdir -p $(power_missing_after)
	cp $(power_after)/header.txt $(power_missing_after)/header.txt
	for file in $(call power_sessions,$(POWER_AFTER),$(GRADE_DEFAULT)); do cp $$file $(power_missing_after)/; done
	echo 'Total leakage 1.0e-03' >> $(power_missing_after)/tile_$(POWER_TYPICAL).txt
	! $(call power_collect,$(POWER_AFTER),$(addprefix $(power_missing_after)/,$(notdir $(call power_sessions,$(POWER_AFTER),$(GRADE_DEFAULT)))),,\
	  $(power_missing_after),$(GRADE_DEFAULT)) 2> $(POWER_MISSING)/parse.log
	grep "^FAIL power report: .*tile_$(POWER_TYPICAL).txt:[0-9]*: line not understood: 'Total leakage 1.0e-03'$$" $(POWER_MISSING)/parse.log
	! $(call power_collect,$(POWER_AFTER),$(call power_sessions,$(POWER_AFTER),$(GRADE_DEFAULT)),--min-annotated 99,\
	  $(power_missing_after),$(GRADE_DEFAULT)) 2> $(POWER_MISSING)/share.log
	grep '^FAIL power report: .*top_$(POWER_TYPICAL).txt: activity of mode shift copy 0 .* reaches 9[0-9.]*% of [0-9]* pins (at least 99%)$$' \
	  $(POWER_MISSING)/share.log
	! $(call power_collect,$(POWER_AFTER),$(call power_sessions,$(POWER_AFTER),$(POWER_OTHER_GRADE)),,\
	  $(power_missing_after),$(GRADE_DEFAULT)) 2> $(POWER_MISSING)/grade.log
	grep '^FAIL power report: .*_[A-Z]*.txt: the fastest func clock has a period of $(GRADE_PERIOD_PS.$(POWER_OTHER_GRADE))[0-9.]* ps, not the $(GRADE_PERIOD_PS.$(GRADE_DEFAULT)) ps of $(GRADE_LABEL.$(GRADE_DEFAULT))$$' \
	  $(POWER_MISSING)/grade.log
	! python3 scripts/power_report.py compare --before $(power_after)/power_report.json \
	  --after $(call power_dir,$(POWER_AFTER),$(POWER_OTHER_GRADE))/power_report.json --header $(power_after)/header.txt \
	  --out $(POWER_MISSING)/compare.rpt 2> $(POWER_MISSING)/compare.log
	grep '^FAIL power report: .* is at $(GRADE_LABEL.$(GRADE_DEFAULT)) and .* at $(GRADE_LABEL.$(POWER_OTHER_GRADE))$$' $(POWER_MISSING)/compare.log
