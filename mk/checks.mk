FINAL_CHECKS = $(BUILD)/final_checks
FINAL_CHECK_THREADS = 2
TILE_SIGNOFF = $(RELEASE_SIGNOFF)/$(TILE_DESIGN)
TOP_SIGNOFF = $(RELEASE_SIGNOFF)/$(TOP_DESIGN)
TILE_INSTANCES = $(foreach tile,0 1 2 3 4 5 6 7,u_tile$(tile))
SHARE_LIBS = $(call vt_libs,SS,RVT LVT SLVT)
SRAM_CELL = fakeregfile_128x64

FLAT_RUNS = $(foreach mode,func shift capture,$(mode)-SS $(mode)-FF)
FLAT_TARGETS = $(addprefix check-flat-,$(FLAT_RUNS))
FLAT_GRADE_TARGETS = $(addprefix check-flat-1.25ghz-,$(FLAT_RUNS))
FLAT_JOINT_TARGETS = $(addprefix flat-joint-,$(FLAT_RUNS)) $(addprefix flat-joint-1.25ghz-,$(FLAT_RUNS))
TILE_GRADE_SIGNOFF = $(RELEASE_SIGNOFF)/$(TILE_DESIGN)_1.25ghz
TOP_GRADE_SIGNOFF = $(RELEASE_SIGNOFF)/$(TOP_DESIGN)_1.25ghz

.PHONY: project-final-checks final-checks final-checks-selftest check-flat-timing check-flat-timing-1.25ghz $(FLAT_TARGETS) $(FLAT_GRADE_TARGETS) \
  check-flat-timing-tight check-flat-timing-missing check-vt-hold check-stagger check-final-cases \
  flat-timing-joint $(FLAT_JOINT_TARGETS)

project-final-checks: final-checks final-checks-selftest

final-checks: check-flat-timing check-flat-timing-1.25ghz check-vt-hold check-stagger

final-checks-selftest: check-final-cases check-flat-timing-tight check-flat-timing-missing

# flat timing
# The top's netlist is linked with the tile's netlist under every tile
# instance, and each instance reads the tile's own extraction. Setup is timed
# at the slow corner and hold at both.

# $(1) mode, $(2) corner
flat_env = DESIGN=$(TOP_DESIGN) MODE=$(1) CORNER=$(2) CHECKS='$(if $(filter SS,$(2)),setup hold,hold)' \
  THREADS=$(FINAL_CHECK_THREADS) \
  TIMER_SETTINGS=$(TIMER_SETTINGS) \
  LIB_FILES='$(call vt_libs,$(2),RVT LVT SLVT) $(CURDIR)/$(SRAM_LIB)' \
  NETLIST=$(TOP_SIGNOFF)/layout/final.v SPEF=$(TOP_SIGNOFF)/parasitics/$(2).spef \
  BLOCK_NETLIST=$(TILE_SIGNOFF)/layout/final.v BLOCK_SPEF=$(TILE_SIGNOFF)/parasitics/$(2).spef \
  BLOCK_INSTANCES='$(TILE_INSTANCES)' SDC_FILE=$(CURDIR)/constraints/$(TOP_DESIGN)_$(1).sdc

check-flat-timing: $(FLAT_TARGETS)

# the 1.25 GHz grade, on its own sign-off runs of the same layouts
flat_grade_env = $(call flat_env,$(1),$(2)) $(GRADE_ENV) \
  NETLIST=$(TOP_GRADE_SIGNOFF)/layout/final.v SPEF=$(TOP_GRADE_SIGNOFF)/parasitics/$(2).spef \
  BLOCK_NETLIST=$(TILE_GRADE_SIGNOFF)/layout/final.v BLOCK_SPEF=$(TILE_GRADE_SIGNOFF)/parasitics/$(2).spef

check-flat-timing-1.25ghz: $(FLAT_GRADE_TARGETS)

# Both grades again with the layout tool's joint reading of the inputs of a
# gate that carry one signal, which the 2.0 layout stages time with and
# sign-off leaves out. It is a record, not a check: its limit lies far below
# any slack, and the paths that miss 0 are listed in the release record. A
# run that cannot read its inputs still fails.
FLAT_JOINT_LIMIT = -1000

flat-timing-joint: $(FLAT_JOINT_TARGETS)

$(filter-out flat-joint-1.25ghz-%,$(FLAT_JOINT_TARGETS)): flat-joint-%: $(SRAM_LIB)
	mkdir -p $(FINAL_CHECKS)
	@echo flat timing joint $*; env $(call flat_env,$(word 1,$(subst -, ,$*)),$(word 2,$(subst -, ,$*))) \
	  TIMER_SETTINGS=$(TIMER_LAYOUT_SETTINGS) SLACK_LIMIT=$(FLAT_JOINT_LIMIT) REPORT_FILE=$(FINAL_CHECKS)/flat_joint_$*.rpt \
	  $(call run_layout,scripts/flat_timing.tcl,$(FINAL_CHECKS)/flat_joint_$*.log)
	@grep -E '^(PASS|FAIL) ' $(FINAL_CHECKS)/flat_joint_$*.log

$(filter flat-joint-1.25ghz-%,$(FLAT_JOINT_TARGETS)): flat-joint-1.25ghz-%: $(SRAM_LIB)
	mkdir -p $(FINAL_CHECKS)
	@echo flat timing joint 1.25 GHz $*; env $(call flat_grade_env,$(word 1,$(subst -, ,$*)),$(word 2,$(subst -, ,$*))) \
	  TIMER_SETTINGS=$(TIMER_LAYOUT_SETTINGS) SLACK_LIMIT=$(FLAT_JOINT_LIMIT) REPORT_FILE=$(FINAL_CHECKS)/flat_joint_1.25ghz_$*.rpt \
	  $(call run_layout,scripts/flat_timing.tcl,$(FINAL_CHECKS)/flat_joint_1.25ghz_$*.log)
	@grep -E '^(PASS|FAIL) ' $(FINAL_CHECKS)/flat_joint_1.25ghz_$*.log

$(FLAT_TARGETS): check-flat-%: $(SRAM_LIB)
	mkdir -p $(FINAL_CHECKS)
	@echo flat timing $*; env $(call flat_env,$(word 1,$(subst -, ,$*)),$(word 2,$(subst -, ,$*))) \
	  REPORT_FILE=$(FINAL_CHECKS)/flat_$*.rpt \
	  $(call run_layout,scripts/flat_timing.tcl,$(FINAL_CHECKS)/flat_$*.log)
	@grep -E '^(PASS|FAIL) ' $(FINAL_CHECKS)/flat_$*.log

$(FLAT_GRADE_TARGETS): check-flat-1.25ghz-%: $(SRAM_LIB)
	mkdir -p $(FINAL_CHECKS)
	@echo flat timing 1.25 GHz $*; env $(call flat_grade_env,$(word 1,$(subst -, ,$*)),$(word 2,$(subst -, ,$*))) \
	  REPORT_FILE=$(FINAL_CHECKS)/flat_1.25ghz_$*.rpt \
	  $(call run_layout,scripts/flat_timing.tcl,$(FINAL_CHECKS)/flat_1.25ghz_$*.log)
	@grep -E '^(PASS|FAIL) ' $(FINAL_CHECKS)/flat_1.25ghz_$*.log

# The limit is set 1 ps above the setup slack just measured, and the check
# must fail on it.
check-flat-timing-tight: check-flat-func-SS
	@measured=$$(sed -n 's/^PASS flat timing .* setup: WNS \([-0-9.]*\) ps.*/\1/p' $(FINAL_CHECKS)/flat_func-SS.log); \
	  [ -n "$$measured" ] || exit 1; \
	  tight=$$(python3 -c "print(round($$measured + 1, 1))"); \
	  log=$(FINAL_CHECKS)/flat_tight.log; \
	  if ( env $(call flat_env,func,SS) SLACK_LIMIT=$$tight $(call run_layout,scripts/flat_timing.tcl,$$log) ); \
	  then echo "limit $$tight ps: check passed"; exit 1; fi; \
	  grep "^FAIL flat timing .* setup: WNS $$measured ps.*limit $$tight ps" $$log

check-flat-timing-missing: $(SRAM_LIB)
	mkdir -p $(FINAL_CHECKS)
	! ( env $(call flat_env,func,SS) NETLIST=$(FINAL_CHECKS)/absent.v \
	  $(call run_layout,scripts/flat_timing.tcl,$(FINAL_CHECKS)/flat_missing.log) ) > /dev/null
	grep '^FAIL flat timing .*: missing .*absent.v$$' $(FINAL_CHECKS)/flat_missing.log

# SLVT and hold buffer shares

# The release's hold buffers are those that the 2.0 layout's repairs name in
# their logs; the later stages of 2.0 add none.
check-vt-hold: $(RELEASE_TOP)/final.v $(RELEASE_TILE)/final.v top20
	python3 scripts/vt_hold_share.py --lib $(SHARE_LIBS) --top $(RELEASE_TOP)/final.v \
	  --block $(TILE_DESIGN) $(RELEASE_TILE)/final.v --macro $(SRAM_CELL) \
	  --repair-log $(REL20_TOP)/4_cts.log $(REL20_TOP)/5_route.log \
	  --block-repair-log $(REL20_TILE)/4_cts.log $(REL20_TILE)/5_route.log

# stagger and chains

check-stagger: $(RELEASE_TOP)/final.v $(RELEASE_SRC)/.done $(RELEASE_TILE)/reports/3_scan_chains.rpt \
    $(RELEASE_TOP)/reports/3_scan_chains.rpt
	python3 scripts/check_stagger.py --netlist $(RELEASE_TOP)/final.v --lib $(SHARE_LIBS) \
	  --rtl $(RELEASE_SRC)/rtl/hxe_test_clock.sv \
	  --chains $(RELEASE_TILE)/reports/3_scan_chains.rpt $(RELEASE_TOP)/reports/3_scan_chains.rpt

# The bad cases must fail on exactly the faults that the generator plants.
share_faults = FAIL SLVT share hxe_top spine: 33.00% of cells (limit 32%)
hold_faults = FAIL hold buffer share hxe_top spine: 8.06% of cell area (limit under 8%)
named_faults = FAIL hold buffer share hxe_top spine: 4 cells named hold<N> are not buffers, first hold1 (INVx1_ASAP7_75t_R)
stagger_faults = FAIL stagger: at most 3 tiles shift on one core edge, at count 0 of 6 (limit 2)
chain_faults = FAIL chains tests/cases/final_chains_bad.rpt: 4 chains, longest 801 flops (chain 1) (limit 800), over the limit: 1

check-final-cases:
	mkdir -p $(FINAL_CHECKS)
	python3 tests/cases/make_final_cases.py
	python3 scripts/vt_hold_share.py --lib $(SHARE_LIBS) --top tests/cases/final_share_good.v
	! python3 scripts/vt_hold_share.py --lib $(SHARE_LIBS) --top tests/cases/final_share_bad.v \
	  > $(FINAL_CHECKS)/share_bad.txt
	grep -qxF '$(share_faults)' $(FINAL_CHECKS)/share_bad.txt
	grep -qxF '$(hold_faults)' $(FINAL_CHECKS)/share_bad.txt
	! python3 scripts/vt_hold_share.py --lib $(SHARE_LIBS) --top tests/cases/final_share_named.v \
	  > $(FINAL_CHECKS)/share_named.txt
	grep -qxF '$(named_faults)' $(FINAL_CHECKS)/share_named.txt
	python3 scripts/check_stagger.py --netlist tests/cases/final_stagger_good.v --lib $(SHARE_LIBS) \
	  --rtl rtl/hxe_test_clock.sv --chains tests/cases/final_chains_good.rpt
	! python3 scripts/check_stagger.py --netlist tests/cases/final_stagger_bad.v --lib $(SHARE_LIBS) \
	  --rtl rtl/hxe_test_clock.sv --chains tests/cases/final_chains_bad.rpt > $(FINAL_CHECKS)/stagger_bad.txt
	grep -qxF '$(stagger_faults)' $(FINAL_CHECKS)/stagger_bad.txt
	grep -qxF '$(chain_faults)' $(FINAL_CHECKS)/stagger_bad.txt
	@grep -E '^FAIL' $(FINAL_CHECKS)/share_bad.txt $(FINAL_CHECKS)/share_named.txt $(FINAL_CHECKS)/stagger_bad.txt

# output buffer depth
# Each depth is written into a copy of hxe_top.sv and the bench's workload run
# prints the phase length. A phase over the frame budget ends the bench with
# its budget failure, which is the only failure taken as a result here.

BUFFER_DEPTHS = 18 17
BUFFER_RUNS = $(BUILD)/output_buffer

.PHONY: output-buffer-depth

output-buffer-depth: $(CHECK_SRC)/.done
	mkdir -p $(BUFFER_RUNS)
	@for depth in $(BUFFER_DEPTHS); do \
	  copy=$(BUFFER_RUNS)/hxe_top_$$depth.sv; \
	  log=$(BUFFER_RUNS)/workload_$$depth.log; \
	  sed "s/localparam int OUT_DEPTH = TILE_LATENCY + 11;/localparam int OUT_DEPTH = $$depth;/" $(CHECK_SRC)/rtl/hxe_top.sv > $$copy; \
	  grep -q "localparam int OUT_DEPTH = $$depth;" $$copy || exit 1; \
	  $(call check_sim,hxe_tb,$(filter-out $(CHECK_SRC)/rtl/hxe_top.sv,$(CHECK_RTL)) $$copy $(CHECK_MODELS) $(CHECK_SRC)/tb/hxe_tb.sv,$$log,+test=workload +seed=1) \
	    || { tail -n 20 $$log; exit 1; }; \
	  phase=$$(sed -n 's/^FIGURE phase_cycles //p' $$log); \
	  [ -n "$$phase" ] || { tail -n 20 $$log; exit 1; }; \
	  if grep -qx 'BENCH PASS' $$log; then verdict="within the budget"; \
	  elif [ "$$(grep -c '^BENCH FAIL' $$log)" = 1 ] && grep -q '^BENCH FAIL workload .*: mean phase .* over the budget' $$log; \
	  then verdict="over the budget"; \
	  else tail -n 20 $$log; exit 1; fi; \
	  grep -E '^workload: |^case ' $$log; \
	  echo "output buffer depth $$depth: phase_cycles $$phase, $$verdict"; \
	done

# COEF write at a core reset
# The check runs on the ECO copy of the RTL, on that copy with every tile
# replaced by the tile's netlist, and on the top's netlist with the tile's
# netlist and the SRAM model. The netlists read the store through its flops.
ECO_TILE_NETLIST = $(RELEASE_TILE)/final.v
ECO_TOP_NETLIST = $(RELEASE_TOP)/final.v
COEF_RESET_TB = $(CHECK_SRC)/tests/sim/hxe_coef_reset_tb.sv
COEF_RESET_RTL = $(CHECK_RTL)
COEF_RESET_SPINE = $(filter-out $(addprefix $(CHECK_SRC)/,$(filter-out rtl/hxe_pkg.sv,$(TILE_RTL))),$(CHECK_RTL))
COEF_RESET_DEFINES = COEF_RESET_NETLIST

# $(1) log
coef_reset_verdict = grep -E '^(step|sweep|FIGURE|COEF-RESET) ' $(1); grep -qx 'COEF-RESET PASS' $(1)

.PHONY: check-coef-reset check-coef-reset-tile check-coef-reset-top

check-coef-reset: eco-src $(CHECK_SRC)/.done
	mkdir -p $(CHECKS)
	$(call check_sim,hxe_coef_reset_tb,$(COEF_RESET_RTL) $(CHECK_MODELS) $(COEF_RESET_TB),$(CHECKS)/coef_reset.log) \
	  || { tail -n 20 $(CHECKS)/coef_reset.log; exit 1; }
	$(call coef_reset_verdict,$(CHECKS)/coef_reset.log)

check-coef-reset-tile: eco-src $(CHECK_SRC)/.done $(SHIFT)/models/vt.done $(ECO_TILE_NETLIST)
	mkdir -p $(CHECKS)
	@echo "tile netlist $(ECO_TILE_NETLIST)"
	$(call check_gate_sim,hxe_coef_reset_tb,$(COEF_RESET_SPINE) $(SHIFT_MODELS) $(ECO_TILE_NETLIST) $(COEF_RESET_TB),\
	  $(CHECKS)/coef_reset_tile.log,,$(COEF_RESET_DEFINES)) || { tail -n 20 $(CHECKS)/coef_reset_tile.log; exit 1; }
	$(call coef_reset_verdict,$(CHECKS)/coef_reset_tile.log)

check-coef-reset-top: eco-src $(CHECK_SRC)/.done $(SHIFT)/models/vt.done $(ECO_TILE_NETLIST) $(ECO_TOP_NETLIST)
	mkdir -p $(CHECKS)
	@echo "top netlist $(ECO_TOP_NETLIST), tile netlist $(ECO_TILE_NETLIST)"
	$(call check_gate_sim,hxe_coef_reset_tb,$(CHECK_SRC)/rtl/hxe_pkg.sv $(SHIFT_MODELS) $(ECO_TILE_NETLIST) $(ECO_TOP_NETLIST) \
	  $(COEF_RESET_TB),$(CHECKS)/coef_reset_top.log,,$(COEF_RESET_DEFINES)) || { tail -n 20 $(CHECKS)/coef_reset_top.log; exit 1; }
	$(call coef_reset_verdict,$(CHECKS)/coef_reset_top.log)

# tile latency
# The bench is built with tb/hxe_latency_check.sv, which times every own
# window at the tile ports against TILE_LATENCY. In the wrong run TILE_LATENCY
# is one higher in a copy of hxe_top.sv, and only the check's failure is
# taken as a result there.

LATENCY_CHECK = $(CHECK_SRC)/tb/hxe_latency_check.sv
LATENCY_RUNS = $(CHECKS)/tile_latency
LATENCY_PLUSARGS = +test=workload +seed=1

.PHONY: check-tile-latency check-tile-latency-wrong

checks: check-tile-latency check-tile-latency-wrong

check-tile-latency: $(CHECK_SRC)/.done
	mkdir -p $(LATENCY_RUNS)
	$(call check_sim,hxe_tb,$(CHECK_RTL) $(CHECK_MODELS) $(LATENCY_CHECK) $(CHECK_SRC)/tb/hxe_tb.sv,$(LATENCY_RUNS)/workload.log,$(LATENCY_PLUSARGS)) \
	  || { tail -n 20 $(LATENCY_RUNS)/workload.log; exit 1; }
	grep -qx 'BENCH PASS' $(LATENCY_RUNS)/workload.log
	grep -E '^FIGURE tile_' $(LATENCY_RUNS)/workload.log
	grep -Eq '^FIGURE tile_windows_measured [1-9][0-9]*$$' $(LATENCY_RUNS)/workload.log
	grep -Eq '^FIGURE tile_latency_cycles [0-9]+$$' $(LATENCY_RUNS)/workload.log

check-tile-latency-wrong: $(CHECK_SRC)/.done
	mkdir -p $(LATENCY_RUNS)
	@latency=$$(sed -n 's/^ *parameter int TILE_LATENCY = \([0-9][0-9]*\)$$/\1/p' $(CHECK_SRC)/rtl/hxe_top.sv); \
	  [ -n "$$latency" ] || exit 1; \
	  wrong=$$((latency + 1)); \
	  copy=$(LATENCY_RUNS)/hxe_top_$$wrong.sv; \
	  log=$(LATENCY_RUNS)/workload_$$wrong.log; \
	  sed "s/parameter int TILE_LATENCY = $$latency\$$/parameter int TILE_LATENCY = $$wrong/" $(CHECK_SRC)/rtl/hxe_top.sv > $$copy; \
	  grep -q "parameter int TILE_LATENCY = $$wrong\$$" $$copy || exit 1; \
	  if $(call check_sim,hxe_tb,$(filter-out $(CHECK_SRC)/rtl/hxe_top.sv,$(CHECK_RTL)) $$copy $(CHECK_MODELS) $(LATENCY_CHECK) $(CHECK_SRC)/tb/hxe_tb.sv,$$log,$(LATENCY_PLUSARGS)); \
	  then echo "TILE_LATENCY $$wrong: the run passed"; exit 1; fi; \
	  if grep -q '^BENCH ' $$log; then tail -n 20 $$log; exit 1; fi; \
	  grep "TILE-LATENCY FAIL u_tile[0-7]: a window takes [0-9]* cycles to its result, so TILE_LATENCY must be $$latency, not $$wrong\$$" $$log
