SIGNOFF_RUN_CORES = 8

# The release bars apply: nothing may stand open, and the main figures must
# lie within 2% of runs/signoff.csv.
SIGNOFF_RUN_OPTIONS = --release

SIGNOFF_1.3 = $(BUILD)/signoff/spare

.PHONY: signoff signoff-tile signoff-top signoff-scripts signoff-scripts-1.x signoff-1.5 signoff-tile-1.5 signoff-top-1.5 \
  signoff-1.4 signoff-tile-1.4 signoff-top-1.4 \
  signoff-1.3 signoff-tile-1.3 signoff-spare-top-1.3 \
  signoff-top-1.3 signoff-1.0 signoff-tile-1.0 signoff-top-1.0 \
  signoff-1.1 signoff-tile-1.1 signoff-top-1.1 signoff-1.2 signoff-tile-1.2 signoff-top-1.2

# Release 2.1 keeps the 2.0 layouts, which the 1.0 flow lays out from the
# 2.0 RTL at the 1.25 GHz grade in the 1.5 outline, with the spare groups of
# the 1.3 plan, the speed passes and the 1.5 recovery, and draws the top's
# bump grid anew. Each level is judged at both grades on the 2.1 RTL, the
# tile first, because the top's levels check reads its report and the top's
# timing reads the tile's views on its sign-off extraction. The project's own
# checks run after all, with -k so that one miss does not hide the others.
signoff:
	$(MAKE) signoff-frozen-starts
	$(MAKE) signoff-top
	$(MAKE) -k -j $(SIGNOFF_SCRIPT_JOBS) signoff-scripts
	$(MAKE) signoff-pending

# The DEFs that the [frozen] tables read, each step in a make of its own and
# checked at the end, before any 2.1 stage: the 1.5 tile, its sign-off at
# 1.188 GHz, and the 1.5 top on that tile's views, which the 2.0 layouts
# keep their pins against, then the 2.0 tile, its sign-off at 1.188 GHz, and
# the 2.0 top on that tile's views.
.PHONY: signoff-frozen-starts
signoff-frozen-starts:
	$(MAKE) eco-src recover15-tile
	$(MAKE) $(REL15_TILE_SIGNOFF)/report.json
	$(MAKE) rel15-src metal15-top
	$(MAKE) rel20-src tile20 recover20-tile
	$(MAKE) $(REL20_TILE_SIGNOFF)/report.json
	$(MAKE) top20 recover20-top
	test -f $(RECOVER15_TILE)/final.def && test -f $(METAL15_TOP)/final.def
	grep -E ' $(RECOVER20_TILE)/final.def$$| $(RECOVER20_TOP)/final.def$$' eco/release7.md5 | md5sum -c -

# both grades of a level side by side, each with its own log, shown after
# $(1) level, $(2) folder of the configurations, $(3) folder of the runs
define signoff_grades
	mkdir -p $(3)
	$(SIGNOFF) run $(2)/hxe_$(1).toml $(SIGNOFF_RUN_OPTIONS) -j $(SIGNOFF_GRADE_CORES) \
	  --out $(3)/hxe_$(1) > $(3)/hxe_$(1).log 2>&1 & first=$$!; \
	$(SIGNOFF) run $(2)/hxe_$(1).grade125.toml $(SIGNOFF_RUN_OPTIONS) -j $(SIGNOFF_GRADE_CORES) \
	  --out $(3)/hxe_$(1)_1.25ghz > $(3)/hxe_$(1)_1.25ghz.log 2>&1; second=$$?; \
	wait $$first; first=$$?; \
	cat $(3)/hxe_$(1).log $(3)/hxe_$(1)_1.25ghz.log; \
	test $$first = 0 && test $$second = 0
endef
SIGNOFF_GRADE_CORES = 6
# Each check names as prerequisites the files that other targets write, so
# three run at a time (runs/check_order.rst).
SIGNOFF_SCRIPT_JOBS = 3

signoff-tile: rel21-src recover20-tile
	$(call signoff_grades,tile,$(RELEASE_CONFIGS),$(RELEASE_SIGNOFF))

signoff-top: signoff-tile rel21-src bumps21-top release-tile-scan-views
	$(call signoff_grades,top,$(RELEASE_CONFIGS),$(RELEASE_SIGNOFF))

# Release 2.0 as it was signed off, on the 2.0 layouts, whose [frozen] tables
# compare with the 1.5 DEFs.

.PHONY: signoff-2.0 signoff-tile-2.0 signoff-top-2.0
signoff-2.0: signoff-top-2.0

signoff-tile-2.0: rel20-src tile20 recover20-tile eco-src recover15-tile
	$(call signoff_grades,tile,signoff/rel20,$(REL20_SIGNOFF))

signoff-top-2.0: signoff-tile-2.0 top20 recover20-top rel15-src metal15-top
	$(call signoff_grades,top,signoff/rel20,$(REL20_SIGNOFF))

# The 1.5 top is built on the 1.5 tile's views of that tile's sign-off
# extraction, so a clean build signs off the 1.5 tile at 1.188 GHz before
# it can rebuild the 1.5 top that the 2.0 top's [frozen] table reads. The
# run must pass, as it did at 1.5's release.
REL15_TILE_SIGNOFF = $(BUILD)/signoff/rel15/$(TILE_DESIGN)

$(addprefix $(REL15_TILE_SIGNOFF)/,report.json parasitics/SS.spef parasitics/TT.spef parasitics/FF.spef) &: \
    | eco-src recover15-tile
	mkdir -p $(dir $(REL15_TILE_SIGNOFF))
	$(SIGNOFF) run signoff/rel15/$(TILE_DESIGN).toml $(SIGNOFF_RUN_OPTIONS) -j $(SIGNOFF_GRADE_CORES) \
	  --out $(REL15_TILE_SIGNOFF) > $(REL15_TILE_SIGNOFF).log 2>&1 || { tail -n 5 $(REL15_TILE_SIGNOFF).log; exit 1; }
	tail -n 1 $(REL15_TILE_SIGNOFF).log

# The 2.0 top is built on the 2.0 tile's views of that tile's sign-off
# extraction at 1.188 GHz, as at 2.0's release, so a clean build signs off
# the 2.0 tile at that grade before it rebuilds the 2.0 top. The run must
# pass, as it did then. The rule names no prerequisite: the 2.0 top's
# recovery reaches it through the views with its own timer settings and
# grade, which the 1.5 tile's stages would take in and be built again with.
# signoff-frozen-starts builds both tiles first.

$(addprefix $(REL20_TILE_SIGNOFF)/,report.json parasitics/SS.spef parasitics/TT.spef parasitics/FF.spef) &:
	mkdir -p $(dir $(REL20_TILE_SIGNOFF))
	$(SIGNOFF) run signoff/rel20/$(TILE_DESIGN).toml $(SIGNOFF_RUN_OPTIONS) -j $(SIGNOFF_GRADE_CORES) \
	  --out $(REL20_TILE_SIGNOFF) > $(REL20_TILE_SIGNOFF).log 2>&1 || { tail -n 5 $(REL20_TILE_SIGNOFF).log; exit 1; }
	tail -n 1 $(REL20_TILE_SIGNOFF).log

# Release 1.5 as it was signed off, by name, with the checks of the ECO
# releases and the 1.5 gating table. The project's other checks read the
# current release and stay with make signoff.
signoff-1.5: signoff-top-1.5
	$(MAKE) -k -j $(SIGNOFF_SCRIPT_JOBS) signoff-scripts-1.x

signoff-tile-1.5: eco-src recover15-tile
	$(call signoff_grades,tile,signoff/rel15,$(BUILD)/signoff/rel15)

signoff-top-1.5: signoff-tile-1.5 rel15-src $(REL15_TOP)/1_synth.v metal15-top
	$(call signoff_grades,top,signoff/rel15,$(BUILD)/signoff/rel15)

# Release 1.4 as it was signed off, on the 1.3 layouts rebuilt as above.
signoff-1.4: signoff-top-1.4

signoff-tile-1.4: eco-src trim-tile
	$(call signoff_grades,tile,signoff/speed,$(BUILD)/signoff/speed)

signoff-top-1.4: signoff-tile-1.4 rel14-src $(REL14_TOP)/1_synth.v metal14-top
	$(call signoff_grades,top,signoff/speed,$(BUILD)/signoff/speed)

SIGNOFF_SCRIPTS = checks project-final-checks check-shift-tile check-shift-tile-flip check-shift-top \
  check-capture check-capture-three shift-power shift-power-wrong check-combined-ir check-combined-ir-tight \
  check-shift-top-1.25ghz shift-power-1.25ghz shift-power-1.25ghz-wrong check-combined-ir-1.25ghz check-combined-ir-1.25ghz-tight \
  check-final-floorplan power-report power-report-missing \
  check-spare-reach-tile check-spare-reach-top check-spare-reach-wrong check-metal-eco-wrong spare-figures-tile spare-figures-top \
  check-rel20-bench check-rel20-bench-wrong check-rel20-revision check-rel20-revision-wrong \
  check-rehearsal check-rehearsal-wrong check-timing-gap check-timing-gap-wrong check-models check-models-wrong \
  check-clock-gates check-clock-gates-wrong \
  check-gating-ports check-gating-ports-wrong check-gated-clock check-gated-clock-wrong gating-mutants \
  check-reg-port check-reg-port-wrong flat-timing-joint signoff-pending-wrong \
  check-rel21-frame check-rel21-frame-wrong check-bump-sources check-bump-sources-wrong check-bump-change check-bump-change-wrong \
  check-bump-grid check-bump-grid-wrong check-scan-arcs check-scan-arcs-wrong check-scan-views check-scan-views-wrong

# A target that signoff/pending lists as missed stays in make signoff, but
# runs on its own after the others: its FAIL lines are printed under the
# list's name, and it stops make signoff if it passes (the list is then
# wrong) or ends without a FAIL line of its own (it did not run to its
# verdict).
PENDING_CHECKS := $(shell awk '/^check-/ {print $$1}' signoff/pending)
PENDING_OUT = $(BUILD)/pending

.PHONY: signoff-pending
signoff-scripts: $(filter-out $(PENDING_CHECKS),$(SIGNOFF_SCRIPTS))

signoff-pending:
	mkdir -p $(PENDING_OUT)
	@for check in $(PENDING_CHECKS); do \
	  if $(MAKE) --no-print-directory $$check > $(PENDING_OUT)/$$check.txt 2>&1; then \
	    echo "FAIL pending: $$check passes, so signoff/pending must not list it"; exit 1; fi; \
	  grep -E '^FAIL' $(PENDING_OUT)/$$check.txt > $(PENDING_OUT)/$$check.fail \
	    || { tail -n 20 $(PENDING_OUT)/$$check.txt; echo "FAIL pending: $$check ended without a verdict of its own"; exit 1; }; \
	  sed "s/^/PENDING $$check (signoff\/pending): /" $(PENDING_OUT)/$$check.fail; \
	done

# A listed check that passes, and one that cannot run, must stop it.
.PHONY: signoff-pending-wrong
signoff-pending-wrong:
	mkdir -p $(PENDING_OUT)
	! $(MAKE) --no-print-directory signoff-pending PENDING_CHECKS=check-final-cases > $(PENDING_OUT)/wrong_passes.txt 2>&1
	grep -x 'FAIL pending: check-final-cases passes, so signoff/pending must not list it' $(PENDING_OUT)/wrong_passes.txt
	! $(MAKE) --no-print-directory signoff-pending PENDING_CHECKS=check-absent > $(PENDING_OUT)/wrong_absent.txt 2>&1
	grep -x 'FAIL pending: check-absent ended without a verdict of its own' $(PENDING_OUT)/wrong_absent.txt

# the checks of the ECO releases on their own builds, which make signoff-1.5
# runs after its sign-off, and the table of 1.5's register groups from which
# the 2.0 gates were chosen (runs/clock_gating_table.rst), which reads the
# 1.5 sign-off runs of both levels at both grades that signoff-top-1.5 makes
signoff-scripts-1.x: gating-table gating-table-wrong check-coef-reset check-coef-reset-tile check-coef-reset-top eq-recovery-tile check-vt-pairs-wrong \
  eco-tile check-rev-synth check-rev-synth-wrong check-revision check-revision-top check-revision-top-wrong \
  check-rel14-synth check-rel14-synth-wrong check-rel14-revision check-rel14-revision-wrong \
  check-rel14-revision-top check-rel14-revision-top-wrong \
  check-rel15-synth check-rel15-synth-wrong check-rel15-revision check-rel15-revision-wrong \
  check-rel15-revision-top check-rel15-revision-top-wrong

# netlists and logs of the flow that checks read, named here because the
# checks' own files come before those that set these folders
check-vt-hold: $(ECO_TILE)/final.odb
check-revision-top: $(REV_TOP_NETLIST) $(REV_TILE_NETLIST)
check-revision-top-wrong: $(REV_OLD_TOP_NETLIST) $(REV_OLD_TILE_NETLIST)
check-rel14-revision-top-wrong: $(METAL_TOP)/final.v $(SPARE_TILE)/final.v

# Release 1.3 as it was signed off, on the 1.2 layouts rebuilt as above. The
# top's spare-cell layout is judged against 1.2 by the frozen and equivalence
# checks alone (--release admits no --only), and the top after the metal
# change against that layout.
signoff-1.3: signoff-top-1.3

signoff-tile-1.3: eco-src spare-tile
	$(SIGNOFF) run signoff/spare/hxe_tile.toml $(SIGNOFF_RUN_OPTIONS) -j $(SIGNOFF_RUN_CORES) --out $(SIGNOFF_1.3)/hxe_tile

signoff-spare-top-1.3: signoff-tile-1.3 spare-top
	$(SIGNOFF) run signoff/spare/hxe_top.toml --only frozen -j $(SIGNOFF_RUN_CORES) --out $(SIGNOFF_1.3)/hxe_top_spare_frozen
	$(SIGNOFF) run signoff/spare/hxe_top.toml --only equiv -j $(SIGNOFF_RUN_CORES) --out $(SIGNOFF_1.3)/hxe_top_spare_equiv

signoff-top-1.3: signoff-spare-top-1.3 rev-src $(REV_TOP)/1_synth.v metal-top
	$(SIGNOFF) run signoff/metal/hxe_top.toml $(SIGNOFF_RUN_OPTIONS) -j $(SIGNOFF_RUN_CORES) --out $(SIGNOFF_1.3)/hxe_top

# Release 1.2 as it was signed off, on the 1.1 layouts rebuilt as above.
signoff-1.2: signoff-top-1.2

signoff-tile-1.2: eco-src recovery-tile
	$(SIGNOFF) run signoff/recovery/hxe_tile.toml $(SIGNOFF_RUN_OPTIONS) -j $(SIGNOFF_RUN_CORES) --out $(BUILD)/signoff/recovery/hxe_tile

signoff-top-1.2: signoff-tile-1.2 recovery-top
	$(SIGNOFF) run signoff/recovery/hxe_top.toml $(SIGNOFF_RUN_OPTIONS) -j $(SIGNOFF_RUN_CORES) --out $(BUILD)/signoff/recovery/hxe_top

# Release 1.1 as it was signed off, on the 1.0 layouts rebuilt from rtl/.
signoff-1.1: signoff-top-1.1

signoff-tile-1.1: eco-src eco-tile
	$(SIGNOFF) run signoff/eco/hxe_tile.toml $(SIGNOFF_RUN_OPTIONS) -j $(SIGNOFF_RUN_CORES) --out $(BUILD)/signoff/eco/hxe_tile

signoff-top-1.1: signoff-tile-1.1 eco-top
	$(SIGNOFF) run signoff/eco/hxe_top.toml $(SIGNOFF_RUN_OPTIONS) -j $(SIGNOFF_RUN_CORES) --out $(BUILD)/signoff/eco/hxe_top

# Release 1.0 as it was signed off, from rtl/ alone.
signoff-1.0: signoff-top-1.0

signoff-tile-1.0: final-tile views-tile
	$(SIGNOFF) run signoff/hxe_tile.toml $(SIGNOFF_RUN_OPTIONS) -j $(SIGNOFF_RUN_CORES) --out $(BUILD)/signoff/hxe_tile

signoff-top-1.0: signoff-tile-1.0 final-top
	$(SIGNOFF) run signoff/hxe_top.toml $(SIGNOFF_RUN_OPTIONS) -j $(SIGNOFF_RUN_CORES) --out $(BUILD)/signoff/hxe_top

.PHONY: check-final-floorplan
check-final-floorplan: top20 $(RELEASE_TILE)/final.def
	python3 scripts/check_floorplan.py $(RELEASE_TILE)/final.def --settings flow/tile/config.mk

# files read by each release's sign-off, against the commit where it last passed
RELEASE_INPUTS = python3 scripts/release_inputs.py
RELEASE_INPUTS_HEAD = HEAD
RELEASE_INPUTS_BASE.1.0 = 3248680
RELEASE_INPUTS_BASE.1.1 = 3248680
RELEASE_INPUTS_BASE.1.2 = 3248680
RELEASE_INPUTS_BASE.1.3 = 3248680
RELEASE_INPUTS_BASE.1.4 = b4cac4a
RELEASE_INPUTS_BASE.1.5 = cbfbb0d
RELEASE_INPUTS_TARGETS.1.0 = signoff-1.0
RELEASE_INPUTS_TARGETS.1.1 = signoff-1.1
RELEASE_INPUTS_TARGETS.1.2 = signoff-1.2
RELEASE_INPUTS_TARGETS.1.3 = signoff-1.3
RELEASE_INPUTS_TARGETS.1.4 = signoff-1.4
RELEASE_INPUTS_TARGETS.1.5 = signoff-tile-1.5 signoff-top-1.5
# 1.4 and 1.5 were signed off by make signoff-tile signoff-top
RELEASE_INPUTS_BASE_TARGETS.1.4 = signoff-tile signoff-top
RELEASE_INPUTS_BASE_TARGETS.1.5 = signoff-tile signoff-top
RELEASE_INPUTS_OUT = $(BUILD)/release_inputs

.PHONY: release-inputs check-release-inputs-wrong

release-inputs:
	mkdir -p $(RELEASE_INPUTS_OUT)
	$(foreach release,1.0 1.1 1.2 1.3 1.4 1.5,$(RELEASE_INPUTS) --base $(RELEASE_INPUTS_BASE.$(release)) \
	  --head $(RELEASE_INPUTS_HEAD) $(addprefix --base-target ,$(RELEASE_INPUTS_BASE_TARGETS.$(release))) \
	  $(RELEASE_INPUTS_TARGETS.$(release)) > $(RELEASE_INPUTS_OUT)/$(release).txt \
	  || { cat $(RELEASE_INPUTS_OUT)/$(release).txt; exit 1; }; cat $(RELEASE_INPUTS_OUT)/$(release).txt;)

# Commit 1cf23ea changed the top's port constraints, which the 1.0 top reads,
# so the comparison with 3248680 must name them, and a file that is not in
# the repository must stop it.
check-release-inputs-wrong:
	mkdir -p $(RELEASE_INPUTS_OUT)
	$(RELEASE_INPUTS) --base 3248680 --head 1cf23ea signoff-1.0 > $(RELEASE_INPUTS_OUT)/wrong_changed.txt
	grep -x 'changed constraints/hxe_top_ports.tcl (sourced by constraints/hxe_top_func.sdc)' \
	  $(RELEASE_INPUTS_OUT)/wrong_changed.txt
	! $(RELEASE_INPUTS) --base 3248680 --head 1cf23ea --also signoff/absent.toml signoff-1.0 \
	  > $(RELEASE_INPUTS_OUT)/wrong_missing.txt
	grep -x 'release_inputs FAIL: signoff/absent.toml (named on the command line) is not in 3248680' \
	  $(RELEASE_INPUTS_OUT)/wrong_missing.txt
