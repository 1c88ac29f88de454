# Release 2.0 gates the clocks of register groups that hold their value. The
# checks below hold the gated RTL to the function of 1.5 and the gates to the
# loads of their groups.

GATING = $(BUILD)/gating
GATING_REFERENCE_SRC = $(BUILD)/rel15/src
GATING_SRC ?= $(BUILD)/rel20/src
GATING_PROBE = tests/gating/hxe_port_probe.sv

# RTL, models and bench of a source copy: $(1) copy
gating_rtl = $(1)/rtl/hxe_pkg.sv $(filter-out $(1)/rtl/hxe_pkg.sv,$(sort $(wildcard $(1)/rtl/*.sv)))
gating_bench = $(gating_rtl) tb/models/fakeregfile_128x64.sv \
  $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
  $(wildcard $(1)/tests/sim/models/hxe_tie_cells.sv) $(1)/tb/hxe_latency_check.sv $(1)/tb/hxe_tb.sv

# bench cases, one word each: +test=workload,+seed=1
GATING_CASES := $(shell python3 -c "import json; \
  print(' '.join(case.replace(' ', ',') for case in json.load(open('designs/hxe_top.json'))['bench']['plusargs']))")

# port comparison

# Every case runs on both copies, side by side, and the dumps are kept only
# where they differ. The bench must give both runs the same verdict. The
# reg_reset case fails its band-start rule in this simulator on 1.5 as well,
# so its ports are compared up to that failure.
# $(1) copy under test, $(2) output folder, $(3) cases
define gating_ports
	test -n '$(3)'
	rm -rf $(2) && mkdir -p $(2)
	@failed=0; cycles=0; for case in $(3); do \
	  plusargs=$$(echo $$case | tr , ' '); name=$$(echo $$case | sed 's/^+test=\([a-z_]*\),.*/\1/'); \
	  reference=$(2)/$$name.1.5; candidate=$(2)/$$name.2.0; \
	  $(call check_sim,hxe_tb,$(call gating_bench,$(GATING_REFERENCE_SRC)) $(GATING_PROBE),$$reference.log,$$plusargs +port_dump=$$reference.ports) & \
	  $(call check_sim,hxe_tb,$(call gating_bench,$(1)) $(GATING_PROBE),$$candidate.log,$$plusargs +port_dump=$$candidate.ports) & \
	  wait; \
	  if python3 scripts/compare_ports.py --case $$name --rtl $(GATING_REFERENCE_SRC)/rtl/hxe_top.sv $(1)/rtl/hxe_top.sv \
	    --logs $$reference.log $$candidate.log $$reference.ports $$candidate.ports > $(2)/$$name.txt; \
	  then rm -f $$reference.ports $$candidate.ports; else failed=$$((failed + 1)); fi; \
	  cat $(2)/$$name.txt; \
	  cycles=$$((cycles + $$(sed -n 's/^PASS .* equal in \([0-9]*\) core_clk .*/\1/p' $(2)/$$name.txt | grep . || echo 0))); \
	done; \
	echo "ports: $(words $(3)) cases, $$failed differ, $$cycles core_clk cycles equal"; \
	test $$failed = 0
endef

.PHONY: check-gating-ports check-gating-ports-wrong

check-gating-ports: $(GATING_REFERENCE_SRC)/.done $(GATING_SRC)/.done $(GATING_PROBE) scripts/compare_ports.py
	$(call gating_ports,$(GATING_SRC),$(GATING)/ports,$(GATING_CASES))
