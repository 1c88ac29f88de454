POPPY ?= poppy
FLOW_HOME ?= /opt/orfs/flow
BUILD ?= build

CHECKS = $(BUILD)/checks
CHECK_THREADS = 2
# the sources of the release: 1.0 with the ECO patches
CHECK_SRC = $(RELEASE_SRC)
CHECK_RTL = $(CHECK_SRC)/rtl/hxe_pkg.sv $(filter-out $(CHECK_SRC)/rtl/hxe_pkg.sv,$(sort $(wildcard $(CHECK_SRC)/rtl/*.sv)))
# The revision's tie cells take the models of the 1.3 sources in RTL runs.
CHECK_MODELS = tb/models/fakeregfile_128x64.sv \
  $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
  $(CHECK_SRC)/tests/sim/models/hxe_tie_cells.sv

.PHONY: checks check-reset-x check-reset-x-broken check-budgets check-budgets-tight

checks: check-reset-x check-reset-x-broken check-budgets check-budgets-tight

# four-state simulation: $(1) top, $(2) files, $(3) log, $(4) plusargs
check_sim = $(POPPY) sim $(2) --top $(1) --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) $(4) > $(3) 2>&1

# netlists in four states without cell delays: $(1) top, $(2) files, $(3) log, $(4) plusargs, $(5) defines
check_gate_sim = $(POPPY) sim -nospecify $(addprefix -D,$(5)) $(2) --top $(1) --threads $(CHECK_THREADS) \
  --build-threads $(CHECK_THREADS) $(4) > $(3) 2>&1

check-reset-x: $(CHECK_SRC)/.done
	mkdir -p $(CHECKS)
	$(call check_sim,hxe_reset_x_tb,$(CHECK_RTL) $(CHECK_MODELS) $(CHECK_SRC)/tests/sim/hxe_reset_x_tb.sv,$(CHECKS)/reset_x.log) \
	  || { tail -n 20 $(CHECKS)/reset_x.log; exit 1; }
	grep -E '^(reset|fill|frame|checks): ' $(CHECKS)/reset_x.log
	grep -qx 'RESET-X PASS' $(CHECKS)/reset_x.log

# The output buffer's valid flop loses its reset in a copy of hxe_coll.sv,
# and the check must then fail on out_valid.
check-reset-x-broken: $(CHECK_SRC)/.done
	mkdir -p $(CHECKS)/broken
	sed "/out_valid_q <= 1'b0;/d" $(CHECK_SRC)/rtl/hxe_coll.sv > $(CHECKS)/broken/hxe_coll.sv
	! cmp -s $(CHECK_SRC)/rtl/hxe_coll.sv $(CHECKS)/broken/hxe_coll.sv
	! $(call check_sim,hxe_reset_x_tb,$(filter-out $(CHECK_SRC)/rtl/hxe_coll.sv,$(CHECK_RTL)) $(CHECKS)/broken/hxe_coll.sv \
	  $(CHECK_MODELS) $(CHECK_SRC)/tests/sim/hxe_reset_x_tb.sv,$(CHECKS)/reset_x_broken.log)
	grep 'RESET-X FAIL.*out_valid is unknown' $(CHECKS)/reset_x_broken.log

BUDGET_PLUSARGS = +seed=1

check-budgets: $(CHECK_SRC)/.done
	mkdir -p $(CHECKS)
	$(call check_sim,hxe_budget_tb,$(CHECK_RTL) $(CHECK_MODELS) $(CHECK_SRC)/tests/sim/hxe_budget_tb.sv,$(CHECKS)/budgets.log,$(BUDGET_PLUSARGS)) \
	  || { tail -n 20 $(CHECKS)/budgets.log; exit 1; }
	grep -E '^(case|FIGURE) ' $(CHECKS)/budgets.log
	grep -qx 'BUDGET PASS' $(CHECKS)/budgets.log

# Each budget is set one below the figure just measured, and the check must fail on it.
check-budgets-tight: check-budgets $(CHECK_SRC)/.done
	@for figure in read_window barrier; do \
	  measured=$$(sed -n "s/^FIGURE $${figure}_cycles //p" $(CHECKS)/budgets.log); \
	  [ -n "$$measured" ] || exit 1; \
	  tight=$$((measured - 1)); \
	  log=$(CHECKS)/budgets_tight_$$figure.log; \
	  if $(call check_sim,hxe_budget_tb,$(CHECK_RTL) $(CHECK_MODELS) $(CHECK_SRC)/tests/sim/hxe_budget_tb.sv,$$log,$(BUDGET_PLUSARGS) +$${figure}_budget=$$tight); \
	  then echo "$$figure budget $$tight: check passed"; exit 1; fi; \
	  grep "BUDGET FAIL.*budget $$tight\$$" $$log || exit 1; \
	done
