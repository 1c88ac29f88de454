# Release 1.5 reads revision 0x04. Its RTL and tests are the 1.4 copy with
# the patches in eco/release15/ applied in order, and its top takes the
# revision in metal on the recovered 1.5 layouts.

REL15 = $(BUILD)/rel15
REL15_SRC = $(REL15)/src
REL15_PATCHES = $(sort $(wildcard eco/release15/*.patch))
REL15_DESIGNS = $(REL15)/designs/hxe_top.json $(REL15)/designs/hxe_tile.json
REL15_CHECKS = $(REL15)/checks

# RTL of the copy, read when a recipe runs
REL15_RTL = $(REL15_SRC)/rtl/hxe_pkg.sv $(filter-out $(REL15_SRC)/rtl/hxe_pkg.sv,$(sort $(wildcard $(REL15_SRC)/rtl/*.sv)))
REL15_TIE_MODELS = $(REL15_SRC)/tests/sim/models/hxe_tie_cells.sv
REL15_TB = $(REL15_SRC)/tests/sim/hxe_revision_tb.sv

.PHONY: rel15-src

rel15-src: $(REL15_SRC)/.done $(REL15_DESIGNS)

$(REL15)/.stamp/src: $(ECO_SOURCES) $(ECO_PATCHES) $(REV_PATCHES) $(REL14_PATCHES) $(REL15_PATCHES) FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)

$(REL15_SRC)/.done: $(REL15)/.stamp/src | $(REL14_SRC)/.done
	test -n '$(REL15_PATCHES)'
	rm -rf $(REL15_SRC) && mkdir -p $(REL15_SRC)
	cp -r $(REL14_SRC)/rtl $(REL14_SRC)/tb $(REL14_SRC)/tests $(REL15_SRC)/
	for patch in $(REL15_PATCHES); do \
	  patch -p1 -s --no-backup-if-mismatch -d $(REL15_SRC) < $$patch || exit 1; \
	done
	touch $@

$(REL15)/designs/%.json: designs/%.json $(REL15_SRC)/.done scripts/eco_design.py scripts/rev_design.py
	mkdir -p $(dir $@)
	python3 scripts/rev_design.py $< $(REL15_SRC) $@ --before rtl/hxe_regs_core.sv rtl/hxe_rev_bit.sv \
	  --bench tests/sim/models/hxe_tie_cells.sv

# top: reference synthesis of the patched RTL, without late copies as for 1.4

REL15_TOP = $(REL15)/top
REL15_TOP_RTL = $(REL15_SRC)/rtl/hxe_pkg.sv \
  $(filter-out $(REL15_SRC)/rtl/hxe_pkg.sv $(addprefix $(REL15_SRC)/,$(TILE_RTL)),$(sort $(wildcard $(REL15_SRC)/rtl/*.sv)))
REL15_SYNTH_LATE_COPIES = 0

$(REL15)/.stamp/top_synth: $(REL15_SRC)/.done $(TOP_SDC) $(TILE)/hxe_tile_ss.lib $(SRAM_LIB) tools/synth.tcl FORCE
	@$(STAMP) $@ $(REL15_TOP_RTL) $(TOP_SDC) $(TILE)/hxe_tile_ss.lib $(SRAM_LIB) tools/synth.tcl -- \
	  $(TOP_LIBS) $(SYNTH_DONT_USE) $(TOP_SYNTH_EFFORT) $(TOP_MEMORY_LIMIT_BITS) late_copies=$(REL15_SYNTH_LATE_COPIES)

$(REL15_TOP)/1_synth.v: $(REL15)/.stamp/top_synth
	mkdir -p $(REL15_TOP)/reports
	@echo $(notdir $@); env $(TOP_ENV) OUT_DIR=$(CURDIR)/$(REL15_TOP)/reports NETLIST=$(CURDIR)/$@.tmp \
	  RTL_FILES='$(REL15_TOP_RTL)' RTL_INCLUDE=$(REL15_SRC)/rtl DONT_USE='$(SYNTH_DONT_USE)' \
	  SYNTH_EFFORT=$(TOP_SYNTH_EFFORT) MEMORY_LIMIT_BITS=$(TOP_MEMORY_LIMIT_BITS) \
	  SYNTH_LATE_COPIES=$(REL15_SYNTH_LATE_COPIES) \
	  $(call run_synth,$(REL15_TOP)/1_synth.log)
	rm -rf $(REL15_TOP)/1_synth.stages && mv $(REL15_TOP)/reports/stages $(REL15_TOP)/1_synth.stages
	@python3 scripts/cell_report.py $@.tmp $(TOP_LIBS) > $(REL15_TOP)/reports/1_synth_cells.txt
	mv $@.tmp $@
	cp $@ $(REL15_TOP)/synth.v

# tie pairs of the revision field in the synthesized top

check_rel15_revision = python3 scripts/check_revision.py --rtl $(REL15_SRC)/rtl/hxe_regs_core.sv --netlist

.PHONY: synth-rel15-top check-rel15-synth check-rel15-synth-wrong

synth-rel15-top: $(REL15_TOP)/1_synth.v

check-rel15-synth: $(REL15_TOP)/1_synth.v
	mkdir -p $(REL15_CHECKS)
	$(check_rel15_revision) $(REL15_TOP)/synth.v > $(REL15_CHECKS)/rel15_synth.txt \
	  || { cat $(REL15_CHECKS)/rel15_synth.txt; exit 1; }
	cat $(REL15_CHECKS)/rel15_synth.txt
	grep -qx 'PASS revision 04 in $(REL15_TOP)/synth.v: 16 tie cells, every bit from the cell it selects' \
	  $(REL15_CHECKS)/rel15_synth.txt

# Revisions 03 and 04 differ in bits 0 to 2, so the 1.4 netlist held against
# 04, and the 1.5 netlist held against 03, each have those three bits and no
# other on the other cell of their pairs.
rel15_synth_faults = test "$$(grep -c '^FAIL bit ' $(2))" = 3 && \
  grep -x 'FAIL bit 0: u_regs.u_core.revision\[0\] is not driven by u_regs.u_core.g_rev\[0\].u_bit.u_$(1) (its output is on .*)' $(2) && \
  grep -x 'FAIL bit 1: u_regs.u_core.revision\[1\] is not driven by u_regs.u_core.g_rev\[1\].u_bit.u_$(1) (its output is on .*)' $(2) && \
  grep -x 'FAIL bit 2: u_regs.u_core.revision\[2\] is not driven by u_regs.u_core.g_rev\[2\].u_bit.u_$(if $(filter lo,$(1)),hi,lo) (its output is on .*)' $(2)

check-rel15-synth-wrong: $(REL15_TOP)/1_synth.v $(REL14_TOP)/1_synth.v
	mkdir -p $(REL15_CHECKS)
	! $(check_rel15_revision) $(REL14_TOP)/synth.v > $(REL15_CHECKS)/rel15_synth_1.4.txt
	$(call rel15_synth_faults,lo,$(REL15_CHECKS)/rel15_synth_1.4.txt)
	grep -x 'FAIL revision 04 in $(REL14_TOP)/synth.v: 3 faults, 16 of 16 tie cells' $(REL15_CHECKS)/rel15_synth_1.4.txt
	! $(check_rel15_revision) $(REL15_TOP)/synth.v --revision 03 > $(REL15_CHECKS)/rel15_synth_03.txt
	$(call rel15_synth_faults,hi,$(REL15_CHECKS)/rel15_synth_03.txt)
	grep -x 'FAIL revision 03 in $(REL15_TOP)/synth.v: 3 faults, 16 of 16 tie cells' $(REL15_CHECKS)/rel15_synth_03.txt

# ID read through the register port, on the RTL of the copy with its tie cell
# models

.PHONY: check-rel15-revision check-rel15-revision-wrong

check-rel15-revision: rel15-src
	mkdir -p $(REL15_CHECKS)
	$(call check_sim,hxe_revision_tb,$(REL15_RTL) $(REL15_TIE_MODELS) $(CHECK_MODELS) $(REL15_TB),$(REL15_CHECKS)/revision.log) \
	  || { tail -n 20 $(REL15_CHECKS)/revision.log; exit 1; }
	grep -qx 'expected: engine identifier 485845, revision 04' $(REL15_CHECKS)/revision.log
	$(call revision_verdict,$(REL15_CHECKS)/revision.log)

# The RTL run expects the revision of 1.4 and must fail on every read.
check-rel15-revision-wrong: rel15-src
	mkdir -p $(REL15_CHECKS)
	$(call check_sim,hxe_revision_tb,$(REL15_RTL) $(REL15_TIE_MODELS) $(CHECK_MODELS) $(REL15_TB),$(REL15_CHECKS)/revision_wrong.log,+revision=03) \
	  || { tail -n 20 $(REL15_CHECKS)/revision_wrong.log; exit 1; }
	! grep -q '^REVISION PASS' $(REL15_CHECKS)/revision_wrong.log
	test "$$(grep -c '^REVISION FAIL .*: revision 04, expected 03$$' $(REL15_CHECKS)/revision_wrong.log)" = 3
	grep -x 'REVISION FAIL: 3 errors in 3 reads' $(REL15_CHECKS)/revision_wrong.log

# layouts of 1.5
# The recovery's stages may define these names too, so they are defaults
# here.

RECOVER15 ?= $(BUILD)/recover15
RECOVER15_TOP ?= $(RECOVER15)/top
RECOVER15_TILE ?= $(RECOVER15)/tile
METAL15 = $(BUILD)/metal15
METAL15_TOP = $(METAL15)/top

# metal-only change of the revision on the recovered top

METAL15_START = $(RECOVER15_TOP)
METAL15_TOP_CHANGES = eco/release15/revision_top.changes
METAL15_TILE_VIEWS = $(REL15_TILE_VIEWS_DIR)/hxe_tile.lef $(REL15_TILE_VIEWS_DIR)/hxe_tile_ss.lib \
  $(REL15_TILE_VIEWS_DIR)/hxe_tile_ff.lib

METAL15_TOP_ENV = $(SPEED_TOP_BASE_ENV) SDC_FILE=$(CURDIR)/$(TOP_POWER_SDC) \
  MACRO_LEFS='$(CURDIR)/$(REL15_TILE_VIEWS_DIR)/hxe_tile.lef $(SRAM_LEF)' \
  MACRO_LIBS='$(CURDIR)/$(REL15_TILE_VIEWS_DIR)/hxe_tile_ss.lib $(CURDIR)/$(SRAM_LIB)' \
  FAST_MACRO_LIBS='$(CURDIR)/$(REL15_TILE_VIEWS_DIR)/hxe_tile_ff.lib $(CURDIR)/$(SRAM_LIB)' \
  START_DB=$(CURDIR)/$(METAL15_START)/final.odb OUT_DIR=$(CURDIR)/$(METAL15_TOP)

.PHONY: metal15-top

# The spare kinds are named in the recipe, because mk/metal.mk, which
# defines them, is read after this file.
$(METAL15)/.stamp/top: $(METAL15_START)/final.odb $(METAL15_TOP_CHANGES) $(TOP_POWER_SDC) \
    $(METAL15_TILE_VIEWS) flow/common/metal_eco.tcl flow/common/corners.tcl flow/common/design.tcl \
    flow/common/report_corners.tcl flow/top/checks.tcl FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) $(SPARE_KINDS) -- $(metal_env) $(TOP_SPARE14_REACH) $(GRADE_ENV) $(SPEED_VT)

$(METAL15_TOP)/final.odb $(METAL15_TOP)/final.def $(METAL15_TOP)/final.v &: $(METAL15)/.stamp/top
	mkdir -p $(METAL15_TOP)/reports
	@echo $(notdir $@); env $(METAL15_TOP_ENV) $(metal_env) SPARE_REACH=$(TOP_SPARE14_REACH) ECO_CHANGES=$(CURDIR)/$(METAL15_TOP_CHANGES) \
	  $(call run_layout,flow/common/metal_eco.tcl,$(METAL15_TOP)/metal_eco.log)
	@grep -E '^metal_eco: ' $(METAL15_TOP)/metal_eco.log | grep -v 'free spares'

$(METAL15_TOP)/reports/3_scan_chains.rpt: $(METAL15_START)/reports/3_scan_chains.rpt
	mkdir -p $(@D) && cp $< $@

$(METAL15_TOP)/final.gds: $(METAL15_TOP)/final.def $(RECOVER15_TILE)/final.gds $(RECOVER15_TILE)/hxe_tile.lef flow/common/gds.py
	klayout -zz -r flow/common/gds.py -rd tech_file=$(PLATFORM)/KLayout/asap7.lyt \
	  -rd lef_files='$(PLATFORM)/lef/asap7_tech_1x_201209.lef $(call vt_lefs,$(SPEED_VT)) $(CURDIR)/$(RECOVER15_TILE)/hxe_tile.lef $(SRAM_LEF)' \
	  -rd gds_files='$(foreach vt,$(SPEED_VT),$(PLATFORM)/gds/asap7sc7p5t_28_$(subst RVT,R,$(subst LVT,L,$(vt)))_220121a.gds)' \
	  -rd block_files=$(RECOVER15_TILE)/final.gds -rd allow_empty='$(TOP_GDS_ALLOW_EMPTY)' \
	  -rd def_file=$(METAL15_TOP)/final.def -rd design=$(TOP_DESIGN) -rd out_file=$(METAL15_TOP)/final.tmp.gds \
	  > $(METAL15_TOP)/6_gds.log 2>&1 || { tail -n 20 $(METAL15_TOP)/6_gds.log; exit 1; }
	mv $(METAL15_TOP)/final.tmp.gds $@

metal15-top: $(METAL15_TOP)/final.gds $(METAL15_TOP)/reports/3_scan_chains.rpt

# ID read on the final netlists of 1.5, set to 04 by the metal-only change

REL15_TOP_NETLIST ?= $(METAL15_TOP)/final.v
REL15_TILE_NETLIST ?= $(RECOVER15_TILE)/final.v

rel15_gate_sim = $(call check_gate_sim,hxe_revision_tb,$(REL15_SRC)/rtl/hxe_pkg.sv $(SHIFT_MODELS) $(2) $(1) $(REL15_TB),$(3))

.PHONY: check-rel15-revision-top check-rel15-revision-top-wrong

check-rel15-revision-top: rel15-src $(SHIFT)/models/vt.done
	mkdir -p $(REL15_CHECKS)
	@echo "top netlist $(REL15_TOP_NETLIST), tile netlist $(REL15_TILE_NETLIST)"
	test -f $(REL15_TOP_NETLIST) && test -f $(REL15_TILE_NETLIST)
	$(call rel15_gate_sim,$(REL15_TOP_NETLIST),$(REL15_TILE_NETLIST),$(REL15_CHECKS)/revision_top.log) \
	  || { tail -n 20 $(REL15_CHECKS)/revision_top.log; exit 1; }
	grep -qx 'expected: engine identifier 485845, revision 04' $(REL15_CHECKS)/revision_top.log
	$(call revision_verdict,$(REL15_CHECKS)/revision_top.log)

# The layouts of release 1.4 read revision 03 and must fail on every read,
# with the engine identifier intact.
check-rel15-revision-top-wrong: rel15-src $(SHIFT)/models/vt.done
	mkdir -p $(REL15_CHECKS)
	@echo "top netlist $(METAL14_TOP)/final.v, tile netlist $(TRIM_TILE)/final.v"
	test -f $(METAL14_TOP)/final.v && test -f $(TRIM_TILE)/final.v
	$(call rel15_gate_sim,$(METAL14_TOP)/final.v,$(TRIM_TILE)/final.v,$(REL15_CHECKS)/revision_top_wrong.log) \
	  || { tail -n 20 $(REL15_CHECKS)/revision_top_wrong.log; exit 1; }
	! grep -q -e '^REVISION PASS' -e '^REVISION FAIL .*engine identifier' $(REL15_CHECKS)/revision_top_wrong.log
	test "$$(grep -c '^REVISION FAIL .*: revision 03, expected 04$$' $(REL15_CHECKS)/revision_top_wrong.log)" = 3
	grep -x 'REVISION FAIL: 3 errors in 3 reads' $(REL15_CHECKS)/revision_top_wrong.log
