# Release 2.0 gates the clocks of register groups that hold their value. The
# checks below hold the gated RTL to the function of 1.5 and the gates to the
# loads of their groups.

GATED = $(BUILD)/gated
GATED_REFERENCE_SRC = $(BUILD)/rel15/src
GATED_SRC ?= $(BUILD)/rel20/src
GATED_PORT_PROBE = tests/gating/hxe_port_probe.sv
GATED_NAMES = 1.5 2.0

# RTL, models and bench of a source copy: $(1) copy
gated_rtl = $(1)/rtl/hxe_pkg.sv $(filter-out $(1)/rtl/hxe_pkg.sv,$(sort $(wildcard $(1)/rtl/*.sv)))
gated_models = $(gated_rtl) tb/models/fakeregfile_128x64.sv \
  $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
  $(wildcard $(1)/tests/sim/models/hxe_tie_cells.sv)
gated_bench = $(gated_models) $(1)/tb/hxe_latency_check.sv $(1)/tb/hxe_tb.sv

# bench cases, one word each: +test=workload,+seed=1
GATED_CASES := $(shell python3 -c "import json; \
  print(' '.join(case.replace(' ', ',') for case in json.load(open('designs/hxe_top.json'))['bench']['plusargs']))")

# port comparison

# Every case runs on both copies, side by side, and the dumps are kept only
# where they differ. The bench must give both runs the same verdict. The
# revision differs by design, so reg_rdata may show the ID of each release
# where the other shows its own.
# $(1) copy under test, $(2) output folder, $(3) cases
define gated_ports
	test -n '$(3)'
	rm -rf $(2) && mkdir -p $(2)
	@failed=0; cycles=0; for case in $(3); do \
	  plusargs=$$(echo $$case | tr , ' '); name=$$(echo $$case | sed 's/^+test=\([a-z_]*\),.*/\1/'); \
	  reference=$(2)/$$name.1.5; candidate=$(2)/$$name.2.0; \
	  $(call check_sim,hxe_tb,$(call gated_bench,$(GATED_REFERENCE_SRC)) $(GATED_PORT_PROBE),$$reference.log,$$plusargs +port_dump=$$reference.ports) & \
	  $(call check_sim,hxe_tb,$(call gated_bench,$(1)) $(GATED_PORT_PROBE),$$candidate.log,$$plusargs +port_dump=$$candidate.ports) & \
	  wait; \
	  if python3 scripts/compare_ports.py --case $$name --rtl $(GATED_REFERENCE_SRC)/rtl/hxe_top.sv $(1)/rtl/hxe_top.sv \
	    --regs $(GATED_REFERENCE_SRC)/rtl/hxe_regs_core.sv $(1)/rtl/hxe_regs_core.sv --names $(GATED_NAMES) \
	    --logs $$reference.log $$candidate.log $$reference.ports $$candidate.ports > $(2)/$$name.txt; \
	  then rm -f $$reference.ports $$candidate.ports; else failed=$$((failed + 1)); fi; \
	  cat $(2)/$$name.txt; \
	  cycles=$$((cycles + $$(sed -n 's/^[A-Z]* ports .* in \([0-9]*\) core_clk .*/\1/p' $(2)/$$name.txt | grep . || echo 0))); \
	done; \
	echo "ports: $(words $(3)) cases, $$failed failed, $$cycles core_clk cycles compared"; \
	test $$failed = 0
endef

.PHONY: check-gating-ports check-gating-ports-wrong

check-gating-ports: $(GATED_REFERENCE_SRC)/.done $(GATED_SRC)/.done $(GATED_PORT_PROBE) scripts/compare_ports.py
	$(call gated_ports,$(GATED_SRC),$(GATED)/ports,$(GATED_CASES))

# The patch delays the left halo hold's enable by a cycle in a copy of the
# 2.0 RTL, so the hold takes the beat after the halo write and the edge
# outputs go wrong. Every failure of the check must then be a port
# difference or a bench verdict of its own, and out_data or the 2.0 bench
# must fail in at least one case.
GATED_PORTS_WRONG = $(GATED)/ports_wrong
GATED_PORTS_WRONG_PATCH = tests/gating/delay_enable.patch

check-gating-ports-wrong: $(GATED_REFERENCE_SRC)/.done $(GATED_SRC)/.done $(GATED_PORT_PROBE) scripts/compare_ports.py \
    $(GATED_PORTS_WRONG_PATCH)
	rm -rf $(GATED_PORTS_WRONG) && mkdir -p $(GATED_PORTS_WRONG)/src
	cp -r $(GATED_SRC)/rtl $(GATED_SRC)/tb $(GATED_SRC)/tests $(GATED_PORTS_WRONG)/src/
	patch -p1 -s --no-backup-if-mismatch -d $(GATED_PORTS_WRONG)/src < $(GATED_PORTS_WRONG_PATCH)
	! diff -rq $(GATED_SRC)/rtl $(GATED_PORTS_WRONG)/src/rtl > /dev/null
	touch $(GATED_PORTS_WRONG)/src/.done
	$(MAKE) --no-print-directory check-gating-ports GATED_SRC=$(GATED_PORTS_WRONG)/src GATED=$(GATED_PORTS_WRONG) \
	  > $(GATED_PORTS_WRONG)/check.log 2>&1; test $$? != 0
	grep -E '^(FAIL|PASS) ports |^ports: ' $(GATED_PORTS_WRONG)/check.log
	grep -Eq '^FAIL ports [a-z_]+: .* (differ at .*out_data|against FAIL)' $(GATED_PORTS_WRONG)/check.log
	! grep -E '^FAIL ports ' $(GATED_PORTS_WRONG)/check.log | grep -Ev '^FAIL ports [a-z_]+: .* (differ at|against)'

# gated clock
# The groups are found on the elaborated RTL, or on the final netlists once
# both exist, and the workload counts each group's edges and held cycles.

GATED_CLOCK = $(GATED)/clock
GATED_CLOCK_PLUSARGS = +test=workload +seed=1
GATED_CLOCK_STUBS = tests/gating/cell_stubs.sv
GATED_CLOCK_LIBS = $(call vt_libs,SS,RVT LVT SLVT)
GATED_CLOCK_TOP_NETLIST ?= $(RELEASE_TOP)/final.v
GATED_CLOCK_TILE_NETLIST ?= $(RELEASE_TILE)/final.v

# An ICG whose enable equals its group's load condition clocks the group in
# a held cycle only when a load writes the value already held. The workload
# loads no group more than twice in a 136-cycle phase, 1.5% of its cycles,
# so a group may be clocked in at most 2% of the cycles in which it holds.
GATED_CLOCK_SHARE = 0.02

# the test clock's gates pass core_clk unchanged in functional mode
GATED_CLOCK_EXCLUDE = ^\\?u_test_clock\.

# $(1) copy, $(2) output folder
define gated_clock_rtl
	rm -rf $(2) && mkdir -p $(2)
	yosys -q -l $(2)/elaborate.log -p "read_slang --ignore-assertions $(call gated_rtl,$(1)) \
	  $(wildcard $(1)/tests/sim/models/hxe_tie_cells.sv) $(GATED_CLOCK_STUBS) --top hxe_top; \
	  proc; flatten; memory_map; opt_clean; write_json $(2)/rtl.json" > /dev/null || { tail -n 20 $(2)/elaborate.log; exit 1; }
	python3 scripts/gated_clock.py probe --rtl-json $(2)/rtl.json --exclude '$(GATED_CLOCK_EXCLUDE)' -o $(2)/probe.sv > $(2)/gates.txt \
	  || { cat $(2)/gates.txt; exit 1; }
	$(call check_sim,hxe_tb,$(call gated_bench,$(1)) $(2)/probe.sv,$(2)/workload.log,$(GATED_CLOCK_PLUSARGS)) \
	  || { tail -n 20 $(2)/workload.log; exit 1; }
	grep -qx 'BENCH PASS' $(2)/workload.log || { grep '^BENCH' $(2)/workload.log; exit 1; }
	python3 scripts/gated_clock.py report --log $(2)/workload.log --share $(GATED_CLOCK_SHARE) \
	  --gates $$(grep -c '^gate ' $(2)/gates.txt) > $(2)/report.txt; status=$$?; cat $(2)/report.txt; exit $$status
endef

# $(1) top netlist, $(2) tile netlist, $(3) output folder
define gated_clock_netlist
	rm -rf $(3) && mkdir -p $(3)
	python3 scripts/gated_clock.py probe --netlist $(1) --block-netlist $(2) --lib $(GATED_CLOCK_LIBS) --exclude '$(GATED_CLOCK_EXCLUDE)' \
	  -o $(3)/probe.sv > $(3)/gates.txt || { cat $(3)/gates.txt; exit 1; }
	$(call check_gate_sim,hxe_tb,$(GATED_SRC)/rtl/hxe_pkg.sv $(SHIFT_MODELS) $(2) $(1) $(GATED_SRC)/tb/hxe_tb.sv \
	  $(3)/probe.sv,$(3)/workload.log,$(GATED_CLOCK_PLUSARGS)) || { tail -n 20 $(3)/workload.log; exit 1; }
	grep -qx 'BENCH PASS' $(3)/workload.log || { grep '^BENCH' $(3)/workload.log; exit 1; }
	python3 scripts/gated_clock.py report --log $(3)/workload.log --share $(GATED_CLOCK_SHARE) \
	  --gates $$(grep -c '^gate ' $(3)/gates.txt) > $(3)/report.txt; status=$$?; cat $(3)/report.txt; exit $$status
endef

.PHONY: check-gated-clock check-gated-clock-rtl check-gated-clock-wrong

# on the release's final netlists, as make signoff runs it
check-gated-clock: $(GATED_SRC)/.done $(SHIFT)/models/vt.done scripts/gated_clock.py $(GATED_CLOCK_TOP_NETLIST) $(GATED_CLOCK_TILE_NETLIST)
	@echo "gated clock on $(GATED_CLOCK_TOP_NETLIST) and $(GATED_CLOCK_TILE_NETLIST)"
	$(call gated_clock_netlist,$(GATED_CLOCK_TOP_NETLIST),$(GATED_CLOCK_TILE_NETLIST),$(GATED_CLOCK)/netlist)

# on the RTL, which needs no layout
check-gated-clock-rtl: $(GATED_SRC)/.done scripts/gated_clock.py $(GATED_CLOCK_STUBS)
	@echo "gated clock on the RTL of $(GATED_SRC)"
	$(call gated_clock_rtl,$(GATED_SRC),$(GATED_CLOCK)/rtl)

# The first gate of the 2.0 RTL, in file order, has its enable tied high in
# a copy, and the check must fail on its groups alone.
GATED_CLOCK_WRONG = $(GATED_CLOCK)/wrong

check-gated-clock-wrong: $(GATED_SRC)/.done scripts/gated_clock.py scripts/gate_mutants.py $(GATED_CLOCK_STUBS)
	rm -rf $(GATED_CLOCK_WRONG) && mkdir -p $(GATED_CLOCK_WRONG)/src
	cp -r $(GATED_SRC)/rtl $(GATED_SRC)/tb $(GATED_SRC)/tests $(GATED_CLOCK_WRONG)/src/
	mutant=$$(python3 scripts/gate_mutants.py list $(GATED_SRC) | grep -m1 ':high$$') && \
	  python3 scripts/gate_mutants.py apply $(GATED_CLOCK_WRONG)/src $$mutant && \
	  echo $$mutant | cut -d: -f2 > $(GATED_CLOCK_WRONG)/gate.txt
	$(MAKE) --no-print-directory gated-clock-rtl GATED_COPY=$(GATED_CLOCK_WRONG)/src GATED_COPY_OUT=$(GATED_CLOCK_WRONG)/check \
	  > $(GATED_CLOCK_WRONG)/check.log 2>&1; test $$? != 0
	grep -E 'FAIL' $(GATED_CLOCK_WRONG)/check.log
	gate=$$(cat $(GATED_CLOCK_WRONG)/gate.txt); \
	  grep -Eq '^FAIL gated clock: [0-9]+ of [0-9]+ groups' $(GATED_CLOCK_WRONG)/check.log && \
	  grep -E ' FAIL$$' $(GATED_CLOCK_WRONG)/check/report.txt | grep -q "\.$$gate\.u_icg " && \
	  ! grep -E ' FAIL$$' $(GATED_CLOCK_WRONG)/check/report.txt | grep -v "\.$$gate\.u_icg "

# the RTL check on another copy, for the self-test
.PHONY: gated-clock-rtl
gated-clock-rtl:
	test -d '$(GATED_COPY)/rtl' && test -n '$(GATED_COPY_OUT)'
	$(call gated_clock_rtl,$(GATED_COPY),$(GATED_COPY_OUT))

# register port
# The test pairs every delay of its master, from a reg_req that moves just
# after the edge that changed reg_ack, and checks each transfer against a
# model of the register map. The clocks may come from unrelated sources, so
# the core clock runs at both grades and then slower than reg_clk. Only a
# slow core clock keeps the core's acknowledge of one transfer crossing back
# while the port could already issue the next.

REG_PORT = $(GATED)/reg_port
REG_PORT_TB = tests/sim/hxe_reg_port_tb.sv
REG_PORT_PLUSARGS = +seed=1 +core_periods=0.84175,0.8,5.0,7.5,20.0
REG_PORT_ID_1.5 = 48584504
REG_PORT_ID_2.0 = 48584505

# $(1) copy, $(2) log, $(3) ID of the copy's release
# The test's first failure, or a failed run after its pass, gives one FAIL
# line. A run without a verdict fails without one.
define reg_port_run
	$(call check_sim,hxe_reg_port_tb,$(call gated_models,$(1)) $(REG_PORT_TB),$(2),$(REG_PORT_PLUSARGS) +id=$(3)); status=$$?; \
	  if grep -q '^REG-PORT FAIL' $(2); then \
	    echo "FAIL register port: $$(grep -m1 '^REG-PORT FAIL' $(2) | sed 's/^REG-PORT FAIL at [0-9.]* ns: //')"; exit 1; fi; \
	  grep -qx 'REG-PORT PASS' $(2) || { tail -n 20 $(2); echo "register port: no verdict in $(2)"; exit 1; }; \
	  test $$status = 0 || { echo "FAIL register port: the simulator exited $$status after the test passed"; exit 1; }
endef

.PHONY: check-reg-port check-reg-port-wrong

check-reg-port: $(GATED_REFERENCE_SRC)/.done $(GATED_SRC)/.done $(REG_PORT_TB)
	rm -rf $(REG_PORT) && mkdir -p $(REG_PORT)
	@$(call reg_port_run,$(GATED_REFERENCE_SRC),$(REG_PORT)/1.5.log,$(REG_PORT_ID_1.5))
	@$(call reg_port_run,$(GATED_SRC),$(REG_PORT)/2.0.log,$(REG_PORT_ID_2.0))
	@for name in $(GATED_NAMES); do grep -E '^(sweep|FIGURE) ' $(REG_PORT)/$$name.log | sed "s/^/$$name /"; done

# The port's issue loses its !ack_q term in a copy of the 2.0 RTL, so a
# request that the master holds past reg_ack is issued a second time. The
# test must fail on it by a check of its own.
REG_PORT_WRONG = $(GATED)/reg_port_wrong
REG_PORT_WRONG_MUTANT = hxe_regs_port.sv:u_gate_hold:drop3

check-reg-port-wrong: $(GATED_SRC)/.done $(REG_PORT_TB) scripts/gate_mutants.py
	rm -rf $(REG_PORT_WRONG) && mkdir -p $(REG_PORT_WRONG)/src
	cp -r $(GATED_SRC)/rtl $(GATED_SRC)/tests $(REG_PORT_WRONG)/src/
	python3 scripts/gate_mutants.py apply $(REG_PORT_WRONG)/src $(REG_PORT_WRONG_MUTANT)
	sed -n 's/^ *assign issue = //p' $(REG_PORT_WRONG)/src/rtl/hxe_regs_port.sv | grep -v '!ack_q' | grep -q '!ack_sync'
	$(MAKE) --no-print-directory reg-port-copy REG_PORT_COPY=$(REG_PORT_WRONG)/src REG_PORT_LOG=$(REG_PORT_WRONG)/test.log \
	  REG_PORT_ID=$(REG_PORT_ID_2.0) > $(REG_PORT_WRONG)/check.log 2>&1; test $$? != 0
	grep '^FAIL register port: ' $(REG_PORT_WRONG)/check.log
	grep -q '^REG-PORT FAIL at ' $(REG_PORT_WRONG)/test.log

# the test on another copy, whose RTL is listed only once it exists
.PHONY: reg-port-copy
reg-port-copy:
	test -d '$(REG_PORT_COPY)/rtl' && test -n '$(REG_PORT_LOG)' && test -n '$(REG_PORT_ID)'
	@$(call reg_port_run,$(REG_PORT_COPY),$(REG_PORT_LOG),$(REG_PORT_ID))

# enable mutants
# Each mutant is a copy of the 2.0 RTL with one gate's enable tied high or
# low, delayed by a cycle or short of one term. The register port test runs
# first, because it takes a few seconds. Then the ports are compared with
# those of the unchanged 2.0 RTL on the short cases, so that only the
# mutant's own differences count, and the gated-clock check and the group
# states follow on a mutant that passes. A mutant that passes all survives.

GATED_MUTANTS = $(GATED)/mutants
GATED_MUTANT_CASES = +test=two_pass,+seed=2 +test=reg_timing,+seed=8 +test=lockstep,+seed=10 +test=model_cex,+seed=12

.PHONY: gating-mutants gating-mutant

# Mutants run four at a time, each with one simulator thread. The
# copy is made before the make of its checks starts, which lists its RTL
# when it reads this file. A mutant is killed only by a port difference, a
# bench verdict of its own, a group beyond the bound, a group state or the
# register port test. Any other failure stops the run, because then the
# mutant was not judged.
GATED_MUTANT_JOBS = 4
GATED_MUTANT_NAMES = $(if $(wildcard $(GATED_MUTANTS)/list.txt),$(shell tr : + < $(GATED_MUTANTS)/list.txt))

gating-mutants: $(GATED_REFERENCE_SRC)/.done $(GATED_SRC)/.done scripts/gate_mutants.py scripts/gated_clock.py \
    scripts/compare_ports.py $(GATED_PORT_PROBE) $(GATED_CLOCK_STUBS) $(REG_PORT_TB)
	rm -rf $(GATED_MUTANTS) && mkdir -p $(GATED_MUTANTS)
	python3 scripts/gate_mutants.py list $(GATED_SRC) > $(GATED_MUTANTS)/list.txt
	@echo "mutants: $$(wc -l < $(GATED_MUTANTS)/list.txt) on the register port test, the cases $(GATED_MUTANT_CASES), then the workload"
	$(MAKE) --no-print-directory $(GATED_MUTANT_REFERENCE)/.done CHECK_THREADS=1
	$(MAKE) --no-print-directory -j $(GATED_MUTANT_JOBS) gating-mutant-verdicts CHECK_THREADS=1
	@killed=0; survived=0; for mutant in $$(tr : + < $(GATED_MUTANTS)/list.txt); do \
	  cat $(GATED_MUTANTS)/$$mutant.verdict; \
	  if grep -q ': survived$$' $(GATED_MUTANTS)/$$mutant.verdict; then survived=$$((survived + 1)); \
	  else killed=$$((killed + 1)); fi; \
	done; \
	echo "mutants: $$((killed + survived)) of the gate enables, $$killed killed, $$survived survived"; \
	test $$killed -gt 0 && test $$survived = 0

.PHONY: gating-mutant-verdicts
gating-mutant-verdicts: $(patsubst %,$(GATED_MUTANTS)/%.verdict,$(GATED_MUTANT_NAMES))

$(GATED_MUTANTS)/%.verdict:
	@mutant=$$(echo '$*' | tr + :); folder=$(GATED_MUTANTS)/$*; log=$$folder.log; \
	  rm -rf $$folder && mkdir -p $$folder/src; \
	  cp -r $(GATED_SRC)/rtl $(GATED_SRC)/tb $(GATED_SRC)/tests $$folder/src/; \
	  python3 scripts/gate_mutants.py apply $$folder/src $$mutant > $$log || exit 1; \
	  ! diff -rq $(GATED_SRC)/rtl $$folder/src/rtl > /dev/null || { echo "mutant $$mutant changed nothing"; exit 1; }; \
	  if $(MAKE) --no-print-directory gating-mutant MUTANT_FOLDER=$$folder >> $$log 2>&1; then \
	    verdict="survived"; \
	  elif grep -q '^FAIL register port: ' $$log; then \
	    verdict="killed by the register port test, $$(grep -m1 '^FAIL register port: ' $$log | sed 's/^FAIL register port: //')"; \
	  elif grep -Eq '^FAIL ports [a-z_]+: .* (differ at|against)' $$log; then \
	    verdict="killed by $$(grep -Ec '^FAIL ports ' $$log) of $(words $(GATED_MUTANT_CASES)) port comparisons"; \
	  elif grep -Eq '^FAIL gated clock: [0-9]+ of [0-9]+ groups' $$log; then \
	    verdict="killed by the gated clock, $$(grep -o '^FAIL gated clock: [0-9]* of [0-9]* groups' $$log | cut -d' ' -f4-7)"; \
	  elif grep -Eq '^FAIL group states [a-z_]+: (line|one dump ends)' $$log; then \
	    verdict="killed by the group states, $$(grep -m1 '^FAIL group states' $$log | sed 's/^FAIL group states //')"; \
	  else tail -n 20 $$log; echo "mutant $$mutant: not judged"; exit 1; fi; \
	  echo "mutant $$mutant: $$verdict" > $@

# The first mutants run showed that the ports leave a late or missing load
# unseen where the value it would bring is already held or is read only
# later. Such a mutant must then differ from 2.0 in the state of a group,
# which the probe of the gated-clock check writes on these cases.
GATED_STATE_CASES = +test=workload,+seed=1 +test=ecc,+seed=9 +test=core_reset,+seed=5 +test=both_resets,+seed=7 \
  +test=reg_reset,+seed=6

# The runs of the unchanged 2.0 RTL are made once, the state dumps with the
# probe of its own groups, which every mutant shares. They run as many at a
# time as the mutants do.
GATED_MUTANT_REFERENCE = $(GATED_MUTANTS)/reference

$(GATED_MUTANT_REFERENCE)/.done: $(GATED_SRC)/.done
	rm -rf $(GATED_MUTANT_REFERENCE) && mkdir -p $(GATED_MUTANT_REFERENCE)
	$(MAKE) --no-print-directory gated-clock-rtl GATED_COPY=$(GATED_SRC) GATED_COPY_OUT=$(GATED_MUTANT_REFERENCE)/clock \
	  > $(GATED_MUTANTS)/reference_clock.log 2>&1 || { tail -n 20 $(GATED_MUTANTS)/reference_clock.log; exit 1; }
	@for case in $(GATED_MUTANT_CASES); do \
	  name=$$(echo $$case | sed 's/^+test=\([a-z_]*\),.*/\1/'); \
	  $(call check_sim,hxe_tb,$(call gated_bench,$(GATED_SRC)) $(GATED_PORT_PROBE),$(GATED_MUTANT_REFERENCE)/$$name.log,$$(echo $$case | tr , ' ') +port_dump=$(GATED_MUTANT_REFERENCE)/$$name.ports) & \
	done; wait
	@count=0; for case in $(GATED_STATE_CASES); do \
	  name=$$(echo $$case | sed 's/^+test=\([a-z_]*\),.*/\1/'); \
	  $(call check_sim,hxe_tb,$(call gated_bench,$(GATED_SRC)) $(GATED_MUTANT_REFERENCE)/clock/probe.sv,$(GATED_MUTANT_REFERENCE)/$$name.states.log,$$(echo $$case | tr , ' ') +gated_dump=$(GATED_MUTANT_REFERENCE)/$$name.states) & \
	  count=$$((count + 1)); if [ $$((count % $(GATED_MUTANT_JOBS))) = 0 ]; then wait; fi; \
	done; wait
	grep -c '^BENCH ' $(GATED_MUTANT_REFERENCE)/*.log | grep -v ':1$$' && exit 1 || true
	touch $@

# register port test, then ports and group states of a mutant against the runs above: $(1) copy, $(2) output folder
define gated_mutant_runs
	rm -rf $(2) && mkdir -p $(2)
	@$(call reg_port_run,$(1),$(2)/reg_port.log,$(REG_PORT_ID_2.0))
	@failed=0; for case in $(GATED_MUTANT_CASES); do \
	  name=$$(echo $$case | sed 's/^+test=\([a-z_]*\),.*/\1/'); \
	  $(call check_sim,hxe_tb,$(call gated_bench,$(1)) $(GATED_PORT_PROBE),$(2)/$$name.log,$$(echo $$case | tr , ' ') +port_dump=$(2)/$$name.ports); \
	  python3 scripts/compare_ports.py --case $$name --rtl $(GATED_SRC)/rtl/hxe_top.sv $(1)/rtl/hxe_top.sv --names 2.0 mutant \
	    --logs $(GATED_MUTANT_REFERENCE)/$$name.log $(2)/$$name.log $(GATED_MUTANT_REFERENCE)/$$name.ports $(2)/$$name.ports \
	    || failed=1; rm -f $(2)/$$name.ports; \
	done; test $$failed = 0
	$(call gated_clock_rtl,$(1),$(2)/clock)
	@for case in $(GATED_STATE_CASES); do \
	  name=$$(echo $$case | sed 's/^+test=\([a-z_]*\),.*/\1/'); \
	  $(call check_sim,hxe_tb,$(call gated_bench,$(1)) $(GATED_MUTANT_REFERENCE)/clock/probe.sv,$(2)/$$name.states.log,$$(echo $$case | tr , ' ') +gated_dump=$(2)/$$name.states); \
	  python3 scripts/gated_clock.py states --case $$name $(GATED_MUTANT_REFERENCE)/$$name.states $(2)/$$name.states || exit 1; \
	done
endef

# the checks of one mutant's copy, passing only when every check passes on it
gating-mutant: $(GATED_MUTANT_REFERENCE)/.done
	test -d '$(MUTANT_FOLDER)/src/rtl'
	$(call gated_mutant_runs,$(MUTANT_FOLDER)/src,$(MUTANT_FOLDER)/runs)
