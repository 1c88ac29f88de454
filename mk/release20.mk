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

# bench cases of the top's design
# Every case must pass on the RTL of the copy. A design assertion that fails
# lets the bench run on to its verdict, so the simulator must also exit with
# status 0. The same case on the RTL and bench of 1.5 must end with the same
# verdict.

REL20_BENCH = $(REL20_CHECKS)/bench
rel20_bench_cases = python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' designs/hxe_top.json
REL15_BENCH_RTL = $(REL15_SRC)/rtl/hxe_pkg.sv $(filter-out $(REL15_SRC)/rtl/hxe_pkg.sv,$(sort $(wildcard $(REL15_SRC)/rtl/*.sv)))
rel15_bench_sim = $(call check_sim,hxe_tb,$(REL15_BENCH_RTL) $(filter-out %/hxe_tie_cells.sv,$(CHECK_MODELS)) \
  $(REL15_SRC)/tests/sim/models/hxe_tie_cells.sv $(REL15_SRC)/tb/hxe_tb.sv,$(1),$(2))
bench_verdict = grep -E '^BENCH (PASS|FAIL)' $(1) | sed 's/ at [0-9.]* ns:/:/'

# RTL and models of a copy that holds the files of the 2.0 copy: $(1) copy
rel20_copy_files = $(patsubst $(REL20_SRC)/%,$(1)/%,$(REL20_RTL) $(REL20_MODELS))

# $(1) copy under test, $(2) bench, $(3) output folder, $(4) file of cases
define rel20_bench_runs
	@failed=0; \
	  while read -r plusargs; do \
	    name=$$(echo "$$plusargs" | sed -n 's/^+test=\([a-z_]*\) .*/\1/p'); \
	    [ -n "$$name" ] || { echo "no case name in $$plusargs"; exit 1; }; \
	    log=$(3)/$$name.log; \
	    $(call check_sim,hxe_tb,$(call rel20_copy_files,$(1)) $(2),$$log,$$plusargs); status=$$?; \
	    $(call rel15_bench_sim,$(3)/$$name.1.5.log,$$plusargs); \
	    new=$$($(call bench_verdict,$$log)); \
	    old=$$($(call bench_verdict,$(3)/$$name.1.5.log)); \
	    if [ -z "$$new" ] || [ -z "$$old" ]; then echo "$$name: no verdict"; tail -n 5 $$log; failed=1; \
	    elif [ "$$new" != "BENCH PASS" ]; then echo "$$name: $$new, 1.5: $$old"; failed=1; \
	    elif [ $$status != 0 ]; then echo "$$name: $$new, but the simulator exited $$status"; failed=1; \
	    elif [ "$$new" != "$$old" ]; then echo "$$name: $$new, 1.5: $$old"; failed=1; \
	    else echo "$$name: $$new (1.5 the same)"; fi; \
	  done < $(4); \
	  exit $$failed
endef

.PHONY: check-rel20-bench check-rel20-bench-wrong rel20-bench-copy

check-rel20-bench: rel20-src
	mkdir -p $(REL20_BENCH)
	$(rel20_bench_cases) > $(REL20_BENCH)/cases.txt
	test -s $(REL20_BENCH)/cases.txt
	$(call rel20_bench_runs,$(REL20_SRC),$(REL20_SRC)/tb/hxe_tb.sv,$(REL20_BENCH),$(REL20_BENCH)/cases.txt)

# The check must fail twice: with the 1.5 bench on the RTL of the copy,
# whose first ID read fails because it expects revision 04, and with the
# bench of the copy on a copy of its RTL in which the output buffer's
# assertion spare_behind_output is inverted. That assertion then fails while
# the bench still passes, because assertions change no port.
REL20_BENCH_WRONG = $(REL20_BENCH)/wrong

check-rel20-bench-wrong: rel20-src
	rm -rf $(REL20_BENCH_WRONG) && mkdir -p $(REL20_BENCH_WRONG)/revision $(REL20_BENCH_WRONG)/assertion/src
	echo '+test=workload +seed=1' > $(REL20_BENCH_WRONG)/revision/cases.txt
	$(MAKE) --no-print-directory rel20-bench-copy REL20_BENCH_COPY=$(REL20_SRC) REL20_BENCH_TB=$(REL15_SRC)/tb/hxe_tb.sv \
	  REL20_BENCH_OUT=$(REL20_BENCH_WRONG)/revision > $(REL20_BENCH_WRONG)/revision/check.log 2>&1; test $$? != 0
	grep '^workload: BENCH FAIL workload: ID reads 48584505, expected 48584504 ' $(REL20_BENCH_WRONG)/revision/check.log
	cp -r $(REL20_SRC)/rtl $(REL20_SRC)/tb $(REL20_SRC)/tests $(REL20_BENCH_WRONG)/assertion/src/
	sed -i 's/(spare_valid || stored) && !out_valid_q/(spare_valid || stored) \&\& out_valid_q/' \
	  $(REL20_BENCH_WRONG)/assertion/src/rtl/hxe_coll.sv
	! cmp -s $(REL20_SRC)/rtl/hxe_coll.sv $(REL20_BENCH_WRONG)/assertion/src/rtl/hxe_coll.sv
	echo '+test=two_pass +seed=2' > $(REL20_BENCH_WRONG)/assertion/cases.txt
	$(MAKE) --no-print-directory rel20-bench-copy REL20_BENCH_COPY=$(REL20_BENCH_WRONG)/assertion/src \
	  REL20_BENCH_TB=$(REL20_BENCH_WRONG)/assertion/src/tb/hxe_tb.sv REL20_BENCH_OUT=$(REL20_BENCH_WRONG)/assertion \
	  > $(REL20_BENCH_WRONG)/assertion/check.log 2>&1; test $$? != 0
	grep -x 'two_pass: BENCH PASS, but the simulator exited [1-9][0-9]*' $(REL20_BENCH_WRONG)/assertion/check.log

# the check on another copy or bench, for the self-test
rel20-bench-copy:
	test -d '$(REL20_BENCH_COPY)/rtl' && test -f '$(REL20_BENCH_TB)' && test -s '$(REL20_BENCH_OUT)/cases.txt'
	$(call rel20_bench_runs,$(REL20_BENCH_COPY),$(REL20_BENCH_TB),$(REL20_BENCH_OUT),$(REL20_BENCH_OUT)/cases.txt)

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
