# Release 2.0 reads revision 0x05. Its RTL and tests are the 1.5 copy with
# the patches in eco/release20/ applied in order: the functional clock gates,
# then the revision. The tile's design takes the clock gate module, which its
# bench listed before.

REL20 = $(BUILD)/rel20
REL20_SRC = $(REL20)/src
REL20_PATCHES = $(sort $(wildcard eco/release20/*.patch))
REL20_DESIGNS = $(REL20)/designs/hxe_top.json $(REL20)/designs/hxe_tile.json
REL20_CHECKS = $(REL20)/checks

# RTL of the copy, read when a recipe runs
REL20_RTL = $(REL20_SRC)/rtl/hxe_pkg.sv $(filter-out $(REL20_SRC)/rtl/hxe_pkg.sv,$(sort $(wildcard $(REL20_SRC)/rtl/*.sv)))
REL20_TILE_RTL = $(addprefix $(REL20_SRC)/rtl/,hxe_pkg.sv hxe_clock_gate.sv hxe_coef.sv hxe_lane.sv \
  hxe_tile_ctrl.sv hxe_tile.sv)
REL20_TIE_MODELS = $(REL20_SRC)/tests/sim/models/hxe_tie_cells.sv
REL20_MODELS = $(filter-out %/hxe_tie_cells.sv,$(CHECK_MODELS)) $(REL20_TIE_MODELS)
REL20_TB = $(REL20_SRC)/tests/sim/hxe_revision_tb.sv

.PHONY: rel20-src

rel20-src: $(REL20_SRC)/.done $(REL20_DESIGNS)

$(REL20)/.stamp/src: $(ECO_SOURCES) $(ECO_PATCHES) $(REV_PATCHES) $(REL14_PATCHES) $(REL15_PATCHES) $(REL20_PATCHES) FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)

$(REL20_SRC)/.done: $(REL20)/.stamp/src | $(REL15_SRC)/.done
	test -n '$(REL20_PATCHES)'
	rm -rf $(REL20_SRC) && mkdir -p $(REL20_SRC)
	cp -r $(REL15_SRC)/rtl $(REL15_SRC)/tb $(REL15_SRC)/tests $(REL20_SRC)/
	for patch in $(REL20_PATCHES); do \
	  patch -p1 -s --no-backup-if-mismatch -d $(REL20_SRC) < $$patch || exit 1; \
	done
	touch $@

rel20_design_moves = $(if $(filter hxe_tile,$(1)),--design rtl/hxe_coef.sv rtl/hxe_clock_gate.sv)

$(REL20)/designs/%.json: designs/%.json $(REL20_SRC)/.done scripts/eco_design.py scripts/rev_design.py
	mkdir -p $(dir $@)
	python3 scripts/rev_design.py $< $(REL20_SRC) $@ --before rtl/hxe_regs_core.sv rtl/hxe_rev_bit.sv \
	  --bench tests/sim/models/hxe_tie_cells.sv $(call rel20_design_moves,$*)

# bench cases of the top's design, on the RTL of the copy and on that of 1.5
# Each case must end as it does on 1.5. reg_reset with seed 6 fails in the
# simulator on 1.5 as well (band 5 starting before the drain), where sign-off's
# Verilator run passes, so a pass alone is not required.

REL20_BENCH = $(REL20_CHECKS)/bench
rel20_bench_cases = python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' designs/hxe_top.json
rel20_bench_sim = $(call check_sim,hxe_tb,$(REL20_RTL) $(REL20_MODELS) $(1),$(2),$(3))
REL15_BENCH_RTL = $(REL15_SRC)/rtl/hxe_pkg.sv $(filter-out $(REL15_SRC)/rtl/hxe_pkg.sv,$(sort $(wildcard $(REL15_SRC)/rtl/*.sv)))
rel15_bench_sim = $(call check_sim,hxe_tb,$(REL15_BENCH_RTL) $(filter-out %/hxe_tie_cells.sv,$(CHECK_MODELS)) \
  $(REL15_SRC)/tests/sim/models/hxe_tie_cells.sv $(REL15_SRC)/tb/hxe_tb.sv,$(1),$(2))
bench_verdict = grep -E '^BENCH (PASS|FAIL)' $(1) | sed 's/ at [0-9.]* ns:/:/'

.PHONY: check-rel20-bench check-rel20-bench-wrong

check-rel20-bench: rel20-src
	mkdir -p $(REL20_BENCH)
	$(rel20_bench_cases) > $(REL20_BENCH)/cases.txt
	test -s $(REL20_BENCH)/cases.txt
	@failed=0; \
	  while read -r plusargs; do \
	    name=$$(echo "$$plusargs" | sed -n 's/^+test=\([a-z_]*\) .*/\1/p'); \
	    [ -n "$$name" ] || { echo "no case name in $$plusargs"; exit 1; }; \
	    log=$(REL20_BENCH)/$$name.log; \
	    $(call rel20_bench_sim,$(REL20_SRC)/tb/hxe_tb.sv,$$log,$$plusargs); \
	    $(call rel15_bench_sim,$(REL20_BENCH)/$$name.1.5.log,$$plusargs); \
	    new=$$($(call bench_verdict,$$log)); \
	    old=$$($(call bench_verdict,$(REL20_BENCH)/$$name.1.5.log)); \
	    [ -n "$$new" ] && [ -n "$$old" ] || { echo "$$name: no verdict"; tail -n 5 $$log; failed=1; continue; }; \
	    if [ "$$new" = "$$old" ]; then echo "$$name: $$new (1.5 the same)"; \
	    else echo "$$name: $$new, 1.5: $$old"; failed=1; fi; \
	  done < $(REL20_BENCH)/cases.txt; \
	  exit $$failed

# The 1.5 bench expects revision 04, so its first ID read must fail and end
# the run.
check-rel20-bench-wrong: rel20-src
	mkdir -p $(REL20_BENCH)
	-$(call rel20_bench_sim,$(REL15_SRC)/tb/hxe_tb.sv,$(REL20_BENCH)/workload_1.5.log,+test=workload +seed=1)
	! grep -q '^BENCH PASS' $(REL20_BENCH)/workload_1.5.log
	grep '^BENCH FAIL workload .*: ID reads 48584505, expected 48584504 ' $(REL20_BENCH)/workload_1.5.log

# ID read through the register port, on the RTL of the copy with its tie cell
# models

.PHONY: check-rel20-revision check-rel20-revision-wrong

check-rel20-revision: rel20-src
	mkdir -p $(REL20_CHECKS)
	$(call check_sim,hxe_revision_tb,$(REL20_RTL) $(REL20_MODELS) $(REL20_TB),$(REL20_CHECKS)/revision.log) \
	  || { tail -n 20 $(REL20_CHECKS)/revision.log; exit 1; }
	grep -qx 'expected: engine identifier 485845, revision 05' $(REL20_CHECKS)/revision.log
	$(call revision_verdict,$(REL20_CHECKS)/revision.log)

# The RTL run expects the revision of 1.5 and must fail on every read.
check-rel20-revision-wrong: rel20-src
	mkdir -p $(REL20_CHECKS)
	$(call check_sim,hxe_revision_tb,$(REL20_RTL) $(REL20_MODELS) $(REL20_TB),$(REL20_CHECKS)/revision_wrong.log,+revision=04) \
	  || { tail -n 20 $(REL20_CHECKS)/revision_wrong.log; exit 1; }
	! grep -q '^REVISION PASS' $(REL20_CHECKS)/revision_wrong.log
	test "$$(grep -c '^REVISION FAIL .*: revision 05, expected 04$$' $(REL20_CHECKS)/revision_wrong.log)" = 3
	grep -x 'REVISION FAIL: 3 errors in 3 reads' $(REL20_CHECKS)/revision_wrong.log
