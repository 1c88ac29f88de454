# Release 1.4 is the 1.25 GHz grade of 1.3, made by ECO, and reads revision
# 0x03. Its RTL and tests are the 1.3 copy with the patches in eco/release14/
# applied in order, so that the 1.3 copy and its records stay as they are.

REL14 = $(BUILD)/rel14
REL14_SRC = $(REL14)/src
REL14_PATCHES = $(sort $(wildcard eco/release14/*.patch))
REL14_DESIGNS = $(REL14)/designs/hxe_top.json $(REL14)/designs/hxe_tile.json
REL14_CHECKS = $(REL14)/checks

# RTL of the copy, read when a recipe runs
REL14_RTL = $(REL14_SRC)/rtl/hxe_pkg.sv $(filter-out $(REL14_SRC)/rtl/hxe_pkg.sv,$(sort $(wildcard $(REL14_SRC)/rtl/*.sv)))
REL14_TIE_MODELS = $(REL14_SRC)/tests/sim/models/hxe_tie_cells.sv
REL14_TB = $(REL14_SRC)/tests/sim/hxe_revision_tb.sv

.PHONY: rel14-src

rel14-src: $(REL14_SRC)/.done $(REL14_DESIGNS)

$(REL14)/.stamp/src: $(ECO_SOURCES) $(ECO_PATCHES) $(REV_PATCHES) $(REL14_PATCHES) FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)

$(REL14_SRC)/.done: $(REL14)/.stamp/src | $(REV_SRC)/.done
	test -n '$(REL14_PATCHES)'
	rm -rf $(REL14_SRC) && mkdir -p $(REL14_SRC)
	cp -r $(REV_SRC)/rtl $(REV_SRC)/tb $(REV_SRC)/tests $(REL14_SRC)/
	for patch in $(REL14_PATCHES); do \
	  patch -p1 -s --no-backup-if-mismatch -d $(REL14_SRC) < $$patch || exit 1; \
	done
	touch $@

$(REL14)/designs/%.json: designs/%.json $(REL14_SRC)/.done scripts/eco_design.py scripts/rev_design.py
	mkdir -p $(dir $@)
	python3 scripts/rev_design.py $< $(REL14_SRC) $@ --before rtl/hxe_regs_core.sv rtl/hxe_rev_bit.sv \
	  --bench tests/sim/models/hxe_tie_cells.sv

# top: reference synthesis of the patched RTL, as for 1.3
# The copies of late cones are left out (runs/spare_metal.rst), because their
# number swings by thousands of cells between builds of nearly the same source
# and the netlist serves equivalence and the recorded cell count alone.

REL14_TOP = $(REL14)/top
REL14_TOP_RTL = $(REL14_SRC)/rtl/hxe_pkg.sv \
  $(filter-out $(REL14_SRC)/rtl/hxe_pkg.sv $(addprefix $(REL14_SRC)/,$(TILE_RTL)),$(sort $(wildcard $(REL14_SRC)/rtl/*.sv)))
REL14_SYNTH_LATE_COPIES = 0

$(REL14)/.stamp/top_synth: $(REL14_SRC)/.done $(TOP_SDC) $(TILE)/hxe_tile_ss.lib $(SRAM_LIB) tools/synth.tcl FORCE
	@$(STAMP) $@ $(REL14_TOP_RTL) $(TOP_SDC) $(TILE)/hxe_tile_ss.lib $(SRAM_LIB) tools/synth.tcl -- \
	  $(TOP_LIBS) $(SYNTH_DONT_USE) $(TOP_SYNTH_EFFORT) $(TOP_MEMORY_LIMIT_BITS) late_copies=$(REL14_SYNTH_LATE_COPIES)

$(REL14_TOP)/1_synth.v: $(REL14)/.stamp/top_synth
	mkdir -p $(REL14_TOP)/reports
	@echo $(notdir $@); env $(TOP_ENV) OUT_DIR=$(CURDIR)/$(REL14_TOP)/reports NETLIST=$(CURDIR)/$@.tmp \
	  RTL_FILES='$(REL14_TOP_RTL)' RTL_INCLUDE=$(REL14_SRC)/rtl DONT_USE='$(SYNTH_DONT_USE)' \
	  SYNTH_EFFORT=$(TOP_SYNTH_EFFORT) MEMORY_LIMIT_BITS=$(TOP_MEMORY_LIMIT_BITS) \
	  SYNTH_LATE_COPIES=$(REL14_SYNTH_LATE_COPIES) \
	  $(call run_synth,$(REL14_TOP)/1_synth.log)
	rm -rf $(REL14_TOP)/1_synth.stages && mv $(REL14_TOP)/reports/stages $(REL14_TOP)/1_synth.stages
	@python3 scripts/cell_report.py $@.tmp $(TOP_LIBS) > $(REL14_TOP)/reports/1_synth_cells.txt
	mv $@.tmp $@
	cp $@ $(REL14_TOP)/synth.v

# tie pairs of the revision field in the synthesized top

check_rel14_revision = python3 scripts/check_revision.py --rtl $(REL14_SRC)/rtl/hxe_regs_core.sv --netlist

.PHONY: synth-rel14-top check-rel14-synth check-rel14-synth-wrong

synth-rel14-top: $(REL14_TOP)/1_synth.v

check-rel14-synth: $(REL14_TOP)/1_synth.v
	mkdir -p $(REL14_CHECKS)
	$(check_rel14_revision) $(REL14_TOP)/synth.v > $(REL14_CHECKS)/rel14_synth.txt \
	  || { cat $(REL14_CHECKS)/rel14_synth.txt; exit 1; }
	cat $(REL14_CHECKS)/rel14_synth.txt
	grep -qx 'PASS revision 03 in $(REL14_TOP)/synth.v: 16 tie cells, every bit from the cell it selects' \
	  $(REL14_CHECKS)/rel14_synth.txt

# Revisions 02 and 03 differ in bit 0 alone, so the 1.3 netlist held against
# 03, and the 1.4 netlist held against 02, each have that bit on the other
# cell of its pair.
check-rel14-synth-wrong: $(REL14_TOP)/1_synth.v $(REV_TOP)/1_synth.v
	mkdir -p $(REL14_CHECKS)
	! $(check_rel14_revision) $(REV_TOP)/synth.v > $(REL14_CHECKS)/rel14_synth_1.3.txt
	grep -x 'FAIL bit 0: u_regs.u_core.revision\[0\] is not driven by u_regs.u_core.g_rev\[0\].u_bit.u_hi (its output is on .*)' \
	  $(REL14_CHECKS)/rel14_synth_1.3.txt
	grep -x 'FAIL revision 03 in $(REV_TOP)/synth.v: 1 faults, 16 of 16 tie cells' $(REL14_CHECKS)/rel14_synth_1.3.txt
	! $(check_rel14_revision) $(REL14_TOP)/synth.v --revision 02 > $(REL14_CHECKS)/rel14_synth_02.txt
	grep -x 'FAIL bit 0: u_regs.u_core.revision\[0\] is not driven by u_regs.u_core.g_rev\[0\].u_bit.u_lo (its output is on .*)' \
	  $(REL14_CHECKS)/rel14_synth_02.txt
	grep -x 'FAIL revision 02 in $(REL14_TOP)/synth.v: 1 faults, 16 of 16 tie cells' $(REL14_CHECKS)/rel14_synth_02.txt

# ID read through the register port, on the RTL of the copy with its tie cell
# models, as check-revision does for 1.3

.PHONY: check-rel14-revision check-rel14-revision-wrong

check-rel14-revision: rel14-src
	mkdir -p $(REL14_CHECKS)
	$(call check_sim,hxe_revision_tb,$(REL14_RTL) $(REL14_TIE_MODELS) $(CHECK_MODELS) $(REL14_TB),$(REL14_CHECKS)/revision.log) \
	  || { tail -n 20 $(REL14_CHECKS)/revision.log; exit 1; }
	grep -qx 'expected: engine identifier 485845, revision 03' $(REL14_CHECKS)/revision.log
	$(call revision_verdict,$(REL14_CHECKS)/revision.log)

# The RTL run expects the revision of 1.3 and must fail on every read.
check-rel14-revision-wrong: rel14-src
	mkdir -p $(REL14_CHECKS)
	$(call check_sim,hxe_revision_tb,$(REL14_RTL) $(REL14_TIE_MODELS) $(CHECK_MODELS) $(REL14_TB),$(REL14_CHECKS)/revision_wrong.log,+revision=02) \
	  || { tail -n 20 $(REL14_CHECKS)/revision_wrong.log; exit 1; }
	! grep -q '^REVISION PASS' $(REL14_CHECKS)/revision_wrong.log
	test "$$(grep -c '^REVISION FAIL .*: revision 03, expected 02$$' $(REL14_CHECKS)/revision_wrong.log)" = 3
	grep -x 'REVISION FAIL: 3 errors in 3 reads' $(REL14_CHECKS)/revision_wrong.log

# ID read on the final netlists of 1.4, set to 03 by the metal-only change
rel14_gate_sim = $(call check_gate_sim,hxe_revision_tb,$(REL14_SRC)/rtl/hxe_pkg.sv $(SHIFT_MODELS) $(2) $(1) $(REL14_TB),$(3))

.PHONY: check-rel14-revision-top check-rel14-revision-top-wrong

# The netlists are those of the 1.4 stages, which stay 1.4's when a later
# release becomes the release.
REL14_TOP_NETLIST = $(BUILD)/metal14/top/final.v
REL14_TILE_NETLIST = $(BUILD)/trim/tile/final.v

check-rel14-revision-top: rel14-src $(SHIFT)/models/vt.done $(REL14_TOP_NETLIST) $(REL14_TILE_NETLIST)
	mkdir -p $(REL14_CHECKS)
	@echo "top netlist $(REL14_TOP_NETLIST), tile netlist $(REL14_TILE_NETLIST)"
	test -f $(REL14_TOP_NETLIST) && test -f $(REL14_TILE_NETLIST)
	$(call rel14_gate_sim,$(REL14_TOP_NETLIST),$(REL14_TILE_NETLIST),$(REL14_CHECKS)/revision_top.log) \
	  || { tail -n 20 $(REL14_CHECKS)/revision_top.log; exit 1; }
	$(call revision_verdict,$(REL14_CHECKS)/revision_top.log)

# The layouts of release 1.3 read revision 02 and must fail on every read,
# with the engine identifier intact.
check-rel14-revision-top-wrong: rel14-src $(SHIFT)/models/vt.done
	mkdir -p $(REL14_CHECKS)
	$(call rel14_gate_sim,$(METAL_TOP)/final.v,$(SPARE_TILE)/final.v,$(REL14_CHECKS)/revision_top_wrong.log) \
	  || { tail -n 20 $(REL14_CHECKS)/revision_top_wrong.log; exit 1; }
	! grep -q -e '^REVISION PASS' -e '^REVISION FAIL .*engine identifier' $(REL14_CHECKS)/revision_top_wrong.log
	test "$$(grep -c '^REVISION FAIL .*: revision 02, expected 03$$' $(REL14_CHECKS)/revision_top_wrong.log)" = 3
	grep -x 'REVISION FAIL: 3 errors in 3 reads' $(REL14_CHECKS)/revision_top_wrong.log
