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
