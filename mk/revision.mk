# Release 1.3 adds spare cells and a revision field to the routed 1.2
# layouts. Its RTL and tests are patches in eco/revision/, applied in order to
# a copy of the 1.1 sources, so that 1.0 and 1.1 rebuild as before.

REV = $(BUILD)/rev
REV_SRC = $(REV)/src
REV_PATCHES = $(sort $(wildcard eco/revision/*.patch))
REV_DESIGNS = $(REV)/designs/hxe_top.json $(REV)/designs/hxe_tile.json
REV_CHECKS = $(REV)/checks

# RTL of the copy, read when a recipe runs
REV_RTL = $(REV_SRC)/rtl/hxe_pkg.sv $(filter-out $(REV_SRC)/rtl/hxe_pkg.sv,$(sort $(wildcard $(REV_SRC)/rtl/*.sv)))
REV_TIE_MODELS = $(REV_SRC)/tests/sim/models/hxe_tie_cells.sv
REV_TB = $(REV_SRC)/tests/sim/hxe_revision_tb.sv

.PHONY: rev-src

rev-src: $(REV_SRC)/.done $(REV_DESIGNS)

$(REV)/.stamp/src: $(ECO_SOURCES) $(ECO_PATCHES) $(REV_PATCHES) FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)

$(REV_SRC)/.done: $(REV)/.stamp/src | $(ECO_SRC)/.done
	test -n '$(REV_PATCHES)'
	rm -rf $(REV_SRC) && mkdir -p $(REV_SRC)
	cp -r $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/tests $(REV_SRC)/
	for patch in $(REV_PATCHES); do \
	  patch -p1 -s --no-backup-if-mismatch -d $(REV_SRC) < $$patch || exit 1; \
	done
	touch $@

# The new module goes in front of its parent in every list that names the
# RTL, and the tie cell models go to each bench.
$(REV)/designs/%.json: designs/%.json $(REV_SRC)/.done scripts/eco_design.py scripts/rev_design.py
	mkdir -p $(dir $@)
	python3 scripts/rev_design.py $< $(REV_SRC) $@ --before rtl/hxe_regs_core.sv rtl/hxe_rev_bit.sv \
	  --bench tests/sim/models/hxe_tie_cells.sv

# top: synthesis of the patched RTL, as for 1.0, with the 1.0 tile's view and the SRAM

REV_TOP = $(REV)/top
REV_TOP_RTL = $(REV_SRC)/rtl/hxe_pkg.sv \
  $(filter-out $(REV_SRC)/rtl/hxe_pkg.sv $(addprefix $(REV_SRC)/,$(TILE_RTL)),$(sort $(wildcard $(REV_SRC)/rtl/*.sv)))

$(REV)/.stamp/top_synth: $(REV_SRC)/.done $(TOP_SDC) $(TILE)/hxe_tile_ss.lib $(SRAM_LIB) tools/synth.tcl FORCE
	@$(STAMP) $@ $(REV_TOP_RTL) $(TOP_SDC) $(TILE)/hxe_tile_ss.lib $(SRAM_LIB) tools/synth.tcl -- \
	  $(TOP_LIBS) $(SYNTH_DONT_USE) $(TOP_SYNTH_EFFORT) $(TOP_MEMORY_LIMIT_BITS)

$(REV_TOP)/1_synth.v: $(REV)/.stamp/top_synth
	mkdir -p $(REV_TOP)/reports
	@echo $(notdir $@); env $(TOP_ENV) OUT_DIR=$(CURDIR)/$(REV_TOP)/reports NETLIST=$(CURDIR)/$@.tmp \
	  RTL_FILES='$(REV_TOP_RTL)' RTL_INCLUDE=$(REV_SRC)/rtl DONT_USE='$(SYNTH_DONT_USE)' \
	  SYNTH_EFFORT=$(TOP_SYNTH_EFFORT) MEMORY_LIMIT_BITS=$(TOP_MEMORY_LIMIT_BITS) \
	  $(call run_synth,$(REV_TOP)/1_synth.log)
	rm -rf $(REV_TOP)/1_synth.stages && mv $(REV_TOP)/reports/stages $(REV_TOP)/1_synth.stages
	@python3 scripts/cell_report.py $@.tmp $(TOP_LIBS) > $(REV_TOP)/reports/1_synth_cells.txt
	mv $@.tmp $@
	cp $@ $(REV_TOP)/synth.v

# tie pairs of the revision field in the synthesized top

check_revision = python3 scripts/check_revision.py --rtl $(REV_SRC)/rtl/hxe_regs_core.sv --netlist

.PHONY: synth-rev-top check-rev-synth check-rev-synth-wrong

synth-rev-top: $(REV_TOP)/1_synth.v

check-rev-synth: $(REV_TOP)/1_synth.v
	$(check_revision) $(REV_TOP)/synth.v

# The top of 1.0 and 1.1 has no tie pairs, and the 1.3 netlist held against
# revision 01 has bits 0 and 1 on the other cell of their pairs.
check-rev-synth-wrong: $(REV_TOP)/1_synth.v $(TOP)/1_synth.v
	mkdir -p $(REV_CHECKS)
	! $(check_revision) $(TOP)/synth.v > $(REV_CHECKS)/rev_synth_1.1.txt
	grep -x 'FAIL bit 0: u_regs.u_core.g_rev\[0\].u_bit.u_hi is missing' $(REV_CHECKS)/rev_synth_1.1.txt
	grep -x 'FAIL revision 02 in $(TOP)/synth.v: 16 faults, 0 of 16 tie cells' $(REV_CHECKS)/rev_synth_1.1.txt
	! $(check_revision) $(REV_TOP)/synth.v --revision 01 > $(REV_CHECKS)/rev_synth_01.txt
	grep -E '^FAIL bit [01]: ' $(REV_CHECKS)/rev_synth_01.txt
	grep -x 'FAIL revision 01 in $(REV_TOP)/synth.v: 2 faults, 16 of 16 tie cells' $(REV_CHECKS)/rev_synth_01.txt

# ID read through the register port
# The testbench reads ID after the resets, after a core reset alone and after
# a register reset alone. The RTL run takes the tie cell models of the copy;
# the netlist runs take the kit's cell models, which hold the tie cells.
# The netlists of release 1.3 come from the layout stages.

REV_TOP_NETLIST ?= $(METAL_TOP)/final.v
REV_TILE_NETLIST ?= $(SPARE_TILE)/final.v
REV_OLD_TOP_NETLIST = $(RECOVERY_TOP)/final.v
REV_OLD_TILE_NETLIST = $(RECOVERY_TILE)/final.v

# $(1) log
revision_verdict = grep -E '^(expected:|read|REVISION) ' $(1); grep -qx 'REVISION PASS' $(1)

# $(1) top netlist, $(2) tile netlist, $(3) log
revision_gate_sim = $(call check_gate_sim,hxe_revision_tb,$(REV_SRC)/rtl/hxe_pkg.sv $(SHIFT_MODELS) $(2) $(1) $(REV_TB),$(3))

.PHONY: check-revision check-revision-wrong check-revision-top check-revision-top-wrong

check-revision: rev-src
	mkdir -p $(REV_CHECKS)
	$(call check_sim,hxe_revision_tb,$(REV_RTL) $(REV_TIE_MODELS) $(CHECK_MODELS) $(REV_TB),$(REV_CHECKS)/revision.log) \
	  || { tail -n 20 $(REV_CHECKS)/revision.log; exit 1; }
	$(call revision_verdict,$(REV_CHECKS)/revision.log)

# The RTL run expects the revision of 1.2 and must fail on every read.
check-revision-wrong: rev-src
	mkdir -p $(REV_CHECKS)
	$(call check_sim,hxe_revision_tb,$(REV_RTL) $(REV_TIE_MODELS) $(CHECK_MODELS) $(REV_TB),$(REV_CHECKS)/revision_wrong.log,+revision=01) \
	  || { tail -n 20 $(REV_CHECKS)/revision_wrong.log; exit 1; }
	! grep -q '^REVISION PASS' $(REV_CHECKS)/revision_wrong.log
	test "$$(grep -c '^REVISION FAIL .*: revision 02, expected 01$$' $(REV_CHECKS)/revision_wrong.log)" = 3
	grep -x 'REVISION FAIL: 3 errors in 3 reads' $(REV_CHECKS)/revision_wrong.log

check-revision-top: rev-src $(SHIFT)/models/vt.done
	mkdir -p $(REV_CHECKS)
	@echo "top netlist $(REV_TOP_NETLIST), tile netlist $(REV_TILE_NETLIST)"
	test -f $(REV_TOP_NETLIST) && test -f $(REV_TILE_NETLIST)
	$(call revision_gate_sim,$(REV_TOP_NETLIST),$(REV_TILE_NETLIST),$(REV_CHECKS)/revision_top.log) \
	  || { tail -n 20 $(REV_CHECKS)/revision_top.log; exit 1; }
	$(call revision_verdict,$(REV_CHECKS)/revision_top.log)

# The layouts of release 1.2 read revision 01 and must fail on every read,
# with the engine identifier intact.
check-revision-top-wrong: rev-src $(SHIFT)/models/vt.done
	mkdir -p $(REV_CHECKS)
	@echo "top netlist $(REV_OLD_TOP_NETLIST), tile netlist $(REV_OLD_TILE_NETLIST)"
	$(call revision_gate_sim,$(REV_OLD_TOP_NETLIST),$(REV_OLD_TILE_NETLIST),$(REV_CHECKS)/revision_top_wrong.log) \
	  || { tail -n 20 $(REV_CHECKS)/revision_top_wrong.log; exit 1; }
	grep -E '^(expected:|read|REVISION) ' $(REV_CHECKS)/revision_top_wrong.log
	! grep -q -e '^REVISION PASS' -e '^REVISION FAIL .*engine identifier' $(REV_CHECKS)/revision_top_wrong.log
	test "$$(grep -c '^REVISION FAIL .*: revision 01, expected 02$$' $(REV_CHECKS)/revision_top_wrong.log)" = 3
	grep -x 'REVISION FAIL: 3 errors in 3 reads' $(REV_CHECKS)/revision_top_wrong.log
