empty :=
space := $(empty) $(empty)
comma := ,
quoted_list = $(subst $(space),$(comma) ,$(foreach item,$(1),'$(item)'))

GATESYN ?= gatesyn
LAYPNR ?= laypnr
EQCHECK ?= eqcheck
POPPY ?= poppy

# settings that make the layout tool's timer read delays as sign-off's does,
# sourced by the project's timing sessions
TIMER_SETTINGS = $(CURDIR)/tools/timer.tcl

# the layout tool's own reading, which the layout stages of release 2.0 take
TIMER_LAYOUT_SETTINGS = $(CURDIR)/tools/timer_layout.tcl

# synthesis: $(1) log
run_synth = $(GATESYN) $(CURDIR)/tools/synth.tcl > $(1) 2>&1 \
  || { tail -n 40 $(1); exit 1; }

# layout step: $(1) script, $(2) log
# A constraint that names no object is only a warning of the timer, so the log
# is searched for it.
run_layout = $(LAYPNR) -exit $(1) > $(2) 2>&1 \
  || { tail -n 40 $(2); exit 1; }; \
  ! grep -E '^\[WARNING STA-[0-9]+\].*not found' $(2)

# Equivalence of a netlist with the RTL.
# $(1) folder, $(2) top, $(3) netlist, $(4) RTL files, $(5) stages folder,
# $(6) clocks, $(7) inputs held as "name: value, ..", $(8) libraries,
# $(9) output ports left out of both sides.
# The checker refuses symbolic links and inputs in its working folder, so it
# runs in the resolved build folder with its inputs copied one level below.
# An x of the RTL may take any value where the reference reports one.
define run_equivalence
	rm -rf $(1) && mkdir -p $(1)/in
	$(GATESYN) ref --top $(2) $(addprefix --lib ,$(8)) --findings $(1)/in/ref.findings \
	  $(addprefix --remove-port ,$(9)) -o $(1)/in/ref.v $(4) > $(1)/ref.log 2>&1 || { tail -n 20 $(1)/ref.log; exit 1; }
	python3 scripts/remove_ports.py $(3) $(2) $(9) > $(1)/in/net.v
	cp -r $(5) $(1)/in/stages
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: $(2)"; \
	  echo "verilog_design2_top: $(2)"; \
	  echo "liberty_files: [$(call quoted_list,$(8))]"; \
	  echo "mode: replace"; \
	  if grep -qE '^(x|undriven|full_case|parallel_case)\b' $(1)/in/ref.findings; \
	  then echo "golden_x: dont_care"; else echo "golden_x: free"; fi; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$(call quoted_list,$(6))]"; \
	  $(if $(7),echo "constants: {$(7)}";) \
	  echo "ignored_cells: [$(call quoted_list,$(EQUIVALENCE_IGNORED))]"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: $(EQUIVALENCE_WALL)"; \
	  echo "report_json: report.json"; } > $(1)/job.yaml
	cd "$$(realpath $(1))" && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; \
	  status=$$?; tail -n 5 eqcheck.log; exit $$status
	touch $(1)/pass
endef

EQUIVALENCE_IGNORED = TAPCELL_ASAP7_75t_R
EQUIVALENCE_WALL = 3600
