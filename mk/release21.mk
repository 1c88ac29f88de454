# Release 2.1 keeps the 2.0 layouts. Its RTL and tests are the 2.0 copy with
# the patches in eco/release21/ applied in order, which change assertions
# and the testbench only, and its top is the 2.0 top with the bump grid
# drawn anew in M9 (mk/bumps21.mk).

REL21 = $(BUILD)/rel21
REL21_SRC = $(REL21)/src
REL21_PATCHES = $(sort $(wildcard eco/release21/*.patch))
REL21_DESIGNS = $(REL21)/designs/hxe_top.json $(REL21)/designs/hxe_tile.json
REL21_CHECKS = $(REL21)/checks

REL21_RTL = $(REL21_SRC)/rtl/hxe_pkg.sv $(filter-out $(REL21_SRC)/rtl/hxe_pkg.sv,$(sort $(wildcard $(REL21_SRC)/rtl/*.sv)))
REL21_TIE_MODELS = $(REL21_SRC)/tests/sim/models/hxe_tie_cells.sv
REL21_MODELS = $(filter-out %/hxe_tie_cells.sv,$(CHECK_MODELS)) $(REL21_TIE_MODELS)

.PHONY: rel21-src

rel21-src: $(REL21_SRC)/.done $(REL21_DESIGNS)

$(REL21)/.stamp/src: $(ECO_SOURCES) $(ECO_PATCHES) $(REV_PATCHES) $(REL14_PATCHES) $(REL15_PATCHES) $(REL20_PATCHES) \
    $(REL21_PATCHES) FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)

$(REL21_SRC)/.done: $(REL21)/.stamp/src | $(REL20_SRC)/.done
	test -n '$(REL21_PATCHES)'
	rm -rf $(REL21_SRC) && mkdir -p $(REL21_SRC)
	cp -r $(REL20_SRC)/rtl $(REL20_SRC)/tb $(REL20_SRC)/tests $(REL21_SRC)/
	for patch in $(REL21_PATCHES); do \
	  patch -p1 -s --no-backup-if-mismatch -d $(REL21_SRC) < $$patch || exit 1; \
	done
	touch $@

$(REL21)/designs/%.json: $(REL20)/designs/%.json $(REL21_SRC)/.done scripts/rel21_design.py
	mkdir -p $(dir $@)
	python3 scripts/rel21_design.py $< $(REL20_SRC) $(REL21_SRC) $@

# The case that starts a test from a running frame, shifts and captures
# runs beside the bench, which holds twelve runs. It must pass on the 2.1
# copy, and fail on the RTL of 2.0, whose functional assertions judge the
# state that the test leaves. A failed assertion ends the simulator with a
# non-zero status while the bench may still print its verdict.

REL21_FRAME_CASE = +test=test_from_frame +seed=13

.PHONY: check-rel21-frame check-rel21-frame-wrong

check-rel21-frame: rel21-src
	mkdir -p $(REL21_CHECKS)
	$(call check_sim,hxe_tb,$(REL21_RTL) $(REL21_MODELS) $(REL21_SRC)/tb/hxe_tb.sv,$(REL21_CHECKS)/test_from_frame.log,$(REL21_FRAME_CASE)) \
	  || { tail -n 20 $(REL21_CHECKS)/test_from_frame.log; exit 1; }
	test "$$(grep -E '^BENCH (PASS|FAIL)' $(REL21_CHECKS)/test_from_frame.log)" = 'BENCH PASS'

check-rel21-frame-wrong: rel21-src rel20-src
	mkdir -p $(REL21_CHECKS)
	! $(call check_sim,hxe_tb,$(REL20_RTL) $(REL20_MODELS) $(REL21_SRC)/tb/hxe_tb.sv,$(REL21_CHECKS)/test_from_frame_2.0.log,$(REL21_FRAME_CASE))
	grep -m 1 'concurrent assertion failed' $(REL21_CHECKS)/test_from_frame_2.0.log
