# Release 1.4 gives the top the reach of a 12 um grid. The stage adds groups
# only where the spares of its start leave logic beyond that reach, so the
# 1.3 spares keep their places, ties and names, and the numbering goes on.
# The start is the 1.3 top, and later the 1.4 top after its speed ECO.

SPARE14 = $(BUILD)/spare14
SPARE14_TOP = $(SPARE14)/top
SPARE14_TOP_START ?= build/metal/top/final.odb
SPARE14_TOP_START_DEF = $(SPARE14_TOP_START:.odb=.def)
SPARE14_START_MD5 ?= eco/release4.md5
# tile views for the top's timing, and the tile layout for its GDS
SPARE14_TILE_VIEWS ?= $(RECOVERY_TILE)
SPARE14_TILE ?= $(SPARE_TILE)
# The 1.25 GHz grade's variables (CORE_PERIOD_PS, LINK_IN_PS, LINK_OUT_PS)
# go here when the start is timed at that grade.
SPARE14_GRADE ?=
SPARE14_VT ?= $(TOP_VT)

.PHONY: check-start-spare14-top spare14-top check-spare14-reach-top check-spare14-reach-wrong \
  check-spare14-kept check-spare14-kept-wrong spare14-report-top spare14-figures-top spare14-eco-room \
  spare14-full-grid spare14-fill-squares

# A released start must be the layout whose DEF is listed, byte for byte. A
# start that this flow builds on the way, such as the trimmed 1.4 top, has no
# list.
check-start-spare14-top: $(SPARE14_TOP_START_DEF)
	$(if $(SPARE14_START_MD5),grep ' $(SPARE14_TOP_START_DEF)$$' $(SPARE14_START_MD5) | md5sum -c -,@echo "start $(SPARE14_TOP_START_DEF) is built by this flow")

spare14_env = SPARE_KINDS=$(CURDIR)/$(SPARE_KINDS) SPARE_PITCH=$(TOP_SPARE14_PITCH) SPARE_REACH=$(TOP_SPARE14_REACH) \
  FILL_CELLS='$(TOP_FILL_CELLS)' PHYSICAL_CELLS='$(TOP_FILL_CELLS) TAPCELL_ASAP7_75t_R' \
  CLOCK_LAYERS=$(TOP_CLOCK_LAYERS) RCX_RULES=$(PLATFORM)/rcx_patterns.rules $(SPARE14_GRADE)

SPARE14_TOP_ENV = $(TOP_ENV) FAST_LIB_FILES='$(call vt_libs,FF,$(SPARE14_VT))' \
  CELL_LEFS='$(call vt_lefs,$(SPARE14_VT))' LIB_FILES='$(call vt_libs,SS,$(SPARE14_VT))' \
  MACRO_LEFS='$(abspath $(SPARE14_TILE_VIEWS))/hxe_tile.lef $(SRAM_LEF)' \
  MACRO_LIBS='$(abspath $(SPARE14_TILE_VIEWS))/hxe_tile_ss.lib $(CURDIR)/$(SRAM_LIB)' \
  FAST_MACRO_LIBS='$(abspath $(SPARE14_TILE_VIEWS))/hxe_tile_ff.lib $(CURDIR)/$(SRAM_LIB)' \
  SDC_FILE=$(CURDIR)/$(TOP_POWER_SDC) CHECKS_SCRIPT=$(CURDIR)/flow/top/checks.tcl \
  UNTIMED_PORTS='$(TOP_UNTIMED_PORTS) spare_*'

$(SPARE14)/.stamp/top: | check-start-spare14-top

$(SPARE14)/.stamp/top: $(SPARE14_TOP_START) $(SPARE_KINDS) $(TOP_POWER_SDC) flow/common/spares_add.tcl \
    $(SPARE14_TILE_VIEWS)/hxe_tile.lef $(SPARE14_TILE_VIEWS)/hxe_tile_ss.lib $(SPARE14_TILE_VIEWS)/hxe_tile_ff.lib \
    flow/common/corners.tcl flow/common/design.tcl flow/common/report_corners.tcl flow/top/checks.tcl FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) -- $(spare14_env) $(TOP_UNTIMED_PORTS)

$(SPARE14_TOP)/final.odb $(SPARE14_TOP)/final.def $(SPARE14_TOP)/final.v &: $(SPARE14)/.stamp/top
	mkdir -p $(SPARE14_TOP)/reports
	@echo $(notdir $@); env $(SPARE14_TOP_ENV) $(spare14_env) START_DB=$(abspath $(SPARE14_TOP_START)) \
	  OUT_DIR=$(CURDIR)/$(SPARE14_TOP) $(call run_layout,flow/common/spares_add.tcl,$(SPARE14_TOP)/spares.log)
	@grep -E '^spares: ' $(SPARE14_TOP)/spares.log | grep -v '^spares: spare_g'

$(SPARE14_TOP)/reports/3_scan_chains.rpt: $(dir $(SPARE14_TOP_START))reports/3_scan_chains.rpt
	mkdir -p $(@D) && cp $< $@

$(SPARE14_TOP)/final.gds: $(SPARE14_TOP)/final.def $(SPARE14_TILE)/final.gds $(SPARE14_TILE)/hxe_tile.lef flow/common/gds.py
	klayout -zz -r flow/common/gds.py -rd tech_file=$(PLATFORM)/KLayout/asap7.lyt \
	  -rd lef_files='$(PLATFORM)/lef/asap7_tech_1x_201209.lef $(call vt_lefs,$(SPARE14_VT)) $(abspath $(SPARE14_TILE))/hxe_tile.lef $(SRAM_LEF)' \
	  -rd gds_files='$(foreach vt,$(SPARE14_VT),$(PLATFORM)/gds/asap7sc7p5t_28_$(subst RVT,R,$(subst LVT,L,$(vt)))_220121a.gds)' \
	  -rd block_files=$(SPARE14_TILE)/final.gds -rd allow_empty='$(TOP_GDS_ALLOW_EMPTY)' \
	  -rd def_file=$(SPARE14_TOP)/final.def -rd design=$(TOP_DESIGN) -rd out_file=$(SPARE14_TOP)/final.tmp.gds \
	  > $(SPARE14_TOP)/7_gds.log 2>&1 || { tail -n 20 $(SPARE14_TOP)/7_gds.log; exit 1; }
	mv $(SPARE14_TOP)/final.tmp.gds $@

spare14-top: $(SPARE14_TOP)/final.gds $(SPARE14_TOP)/reports/3_scan_chains.rpt

# checks

SPARE14_LEFS = $(call vt_lefs,$(SPARE14_VT)) $(SRAM_LEF) $(SPARE14_TILE_VIEWS)/hxe_tile.lef

check-spare14-reach-top: $(SPARE14_TOP)/final.def
	python3 scripts/spare_reach.py $< --lef $(SPARE14_LEFS) --kinds $(SPARE_KINDS) --reach $(TOP_SPARE14_REACH)

# The start's own spares leave logic beyond the new reach, so the check must
# fail there.
check-spare14-reach-wrong: $(SPARE14_TOP_START_DEF)
	mkdir -p $(SPARE14)
	! python3 scripts/spare_reach.py $< --lef $(SPARE14_LEFS) --kinds $(SPARE_KINDS) \
	  --reach $(TOP_SPARE14_REACH) > $(SPARE14)/reach_wrong.txt
	grep -E '^FAIL spare reach: kind [a-z0-9_]+: [0-9]+ logic cells beyond $(TOP_SPARE14_REACH) um' $(SPARE14)/reach_wrong.txt
	grep -x 'SPARE-REACH FAIL' $(SPARE14)/reach_wrong.txt

check-spare14-kept: $(SPARE14_TOP_START_DEF) $(SPARE14_TOP)/final.def
	python3 scripts/spare_kept.py $^ --lef $(SPARE14_LEFS)

# Read the other way round, the new groups are cells of the start that are
# gone, so the check must fail.
check-spare14-kept-wrong: $(SPARE14_TOP_START_DEF) $(SPARE14_TOP)/final.def
	mkdir -p $(SPARE14)
	! python3 scripts/spare_kept.py $(SPARE14_TOP)/final.def $(SPARE14_TOP_START_DEF) --lef $(SPARE14_LEFS) \
	  > $(SPARE14)/kept_wrong.txt
	grep -E '^FAIL spare kept: spare_g[0-9]+_sdff_0 \(SDFHx1_ASAP7_75t_R\) is gone' $(SPARE14)/kept_wrong.txt
	grep -x 'SPARE-KEPT FAIL' $(SPARE14)/kept_wrong.txt

$(SPARE14_TOP)/spare_cells.tsv: $(SPARE14_TOP)/final.def $(SPARE_KINDS) scripts/spare_report.py scripts/spare_layout.py
	python3 scripts/spare_report.py $< --lef $(SPARE14_LEFS) --kinds $(SPARE_KINDS) --out $@.tmp
	mv $@.tmp $@

spare14-report-top: $(SPARE14_TOP)/spare_cells.tsv

# figures, with the leakage at TT and at SS

SPARE14_SS_LEAKAGE_LIBS = $(call vt_libs,SS,RVT)
SPARE14_SS_TWIN_LIBS = $(call vt_libs,SS,LVT)

spare14-figures-top: $(SPARE14_TOP_START_DEF) $(SPARE14_TOP)/final.def $(SPARE_TILE_DEF)
	for layout in $(SPARE14_TOP_START_DEF) $(SPARE14_TOP)/final.def; do \
	  python3 scripts/spare_figures.py $$layout --lef $(SPARE14_LEFS) --kinds $(SPARE_KINDS) \
	    --lib $(SPARE_LIBS) --leakage-lib $(SPARE_LEAKAGE_LIBS) --twin-leakage-lib $(SPARE_TWIN_LIBS) \
	    --block $(TILE_DESIGN) $(SPARE_TILE_DEF) --macro $(SRAM_CELL) || exit 1; \
	  python3 scripts/spare_figures.py $$layout --lef $(SPARE14_LEFS) --kinds $(SPARE_KINDS) \
	    --lib $(SPARE_LIBS) --leakage-lib $(SPARE14_SS_LEAKAGE_LIBS) --twin-leakage-lib $(SPARE14_SS_TWIN_LIBS) \
	    --leakage-corner 'SS 0.63 V 100 C' --block $(TILE_DESIGN) $(SPARE_TILE_DEF) --macro $(SRAM_CELL) \
	    | grep -E '^(FAIL|spares:|a group)' || exit 1; \
	done

# fill for the speed ECO
# The start is timed in func at the 1.25 GHz grade of sign-off's modes file,
# and the cells of every path under the limit are upsized one drive in the
# fill that touches them, on the start and on the stage's layout.
SPARE14_ECO_MODES = signoff/hxe_top.grade125.modes.toml
SPARE14_ECO_GRADE := $(shell python3 -c 'import sys, tomllib; \
  modes = {mode["name"]: mode for mode in tomllib.load(open(sys.argv[1], "rb"))["mode"]}; \
  print(" ".join(f"{name}={value}" for name, value in modes["func"]["vars"].items()))' $(SPARE14_ECO_MODES))
SPARE14_ECO_SLACK_PS = 0
SPARE14_ECO_BUFFER = BUFx4f_ASAP7_75t_R
SPARE14_ECO_BUFFER_DISTANCE = 2

$(SPARE14)/eco/setup_paths.tsv: $(SPARE14_TOP_START) scripts/setup_paths.tcl $(TOP_POWER_SDC) $(SPARE14_ECO_MODES)
	mkdir -p $(@D)
	test -n '$(SPARE14_ECO_GRADE)'
	env $(SPARE14_TOP_ENV) $(SPARE14_ECO_GRADE) START_DB=$(abspath $(SPARE14_TOP_START)) OUT_DIR=$(CURDIR)/$(@D) \
	  RCX_RULES=$(PLATFORM)/rcx_patterns.rules SLACK_LIMIT_PS=$(SPARE14_ECO_SLACK_PS) PATHS_FILE=$(CURDIR)/$@.tmp \
	  $(call run_layout,scripts/setup_paths.tcl,$(@D)/setup_paths.log)
	@grep -E '^setup paths: ' $(@D)/setup_paths.log
	mv $@.tmp $@

spare14-eco-room: $(SPARE14)/eco/setup_paths.tsv $(SPARE14_TOP_START_DEF) $(SPARE14_TOP)/final.def
	for layout in $(SPARE14_TOP_START_DEF) $(SPARE14_TOP)/final.def; do \
	  python3 scripts/eco_room.py $$layout --lef $(SPARE14_LEFS) --paths $< --dont-use $(foreach pattern,$(PNR_DONT_USE),'$(pattern)') \
	    --buffer $(SPARE14_ECO_BUFFER) --buffer-distance $(SPARE14_ECO_BUFFER_DISTANCE) || exit 1; \
	done

# The 1.3 stage at the new pitch on the 1.2 top, for the reach that a whole
# grid would give. It is a measure only and feeds no release.
SPARE14_FULL = $(SPARE14)/full_grid

$(SPARE14_FULL)/final.def: $(RECOVERY_TOP)/final.odb flow/common/spares.tcl $(SPARE_KINDS) | check-start-recovery-top
	mkdir -p $(SPARE14_FULL)/reports
	env $(SPARE_TOP_ENV) SDC_FILE=$(CURDIR)/$(TOP_POWER_SDC) $(call spare_env,TOP) SPARE_PITCH=$(TOP_SPARE14_PITCH) \
	  OUT_DIR=$(CURDIR)/$(SPARE14_FULL) CHECKS_SCRIPT=$(CURDIR)/flow/top/checks.tcl UNTIMED_PORTS='$(TOP_UNTIMED_PORTS) spare_*' \
	  $(call run_layout,flow/common/spares.tcl,$(SPARE14_FULL)/spares.log)
	@grep -E '^spares: ' $(SPARE14_FULL)/spares.log

spare14-full-grid: $(SPARE14_FULL)/final.def $(SPARE_TILE_DEF)
	python3 scripts/spare_reach.py $< --lef $(SPARE14_LEFS) --kinds $(SPARE_KINDS) --reach $(TOP_SPARE14_REACH)
	python3 scripts/spare_figures.py $< --lef $(SPARE14_LEFS) --kinds $(SPARE_KINDS) \
	  --lib $(SPARE_LIBS) --leakage-lib $(SPARE_LEAKAGE_LIBS) --block $(TILE_DESIGN) $(SPARE_TILE_DEF) --macro $(SRAM_CELL)
	python3 scripts/fill_squares.py $< --lef $(SPARE14_LEFS) --kinds $(SPARE_KINDS) --pitch $(TOP_SPARE14_PITCH)

# free fill of each square of the new grid, before and after
spare14-fill-squares: $(SPARE14_TOP_START_DEF) $(SPARE14_TOP)/final.def
	for layout in $^; do \
	  python3 scripts/fill_squares.py $$layout --lef $(SPARE14_LEFS) --kinds $(SPARE_KINDS) --pitch $(TOP_SPARE14_PITCH) || exit 1; \
	done
