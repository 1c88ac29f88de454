# clock gates of the release
# Each gate's enable is timed on sign-off's extraction of the release, in
# func at SS and FF and at both grades, and the insertion delay is taken at
# every register clock pin, split into the sinks behind a functional gate and
# the rest. The top is timed alone, on the tile's views.

CLOCK_GATES = $(BUILD)/clock_gates
CLOCK_GATES_CORNERS = SS FF
CLOCK_GATES_TEST.hxe_tile = none
CLOCK_GATES_TEST.hxe_top = u_test_clock.*

# $(1) design, $(2) corner, $(3) grade
clock_gates_env = DESIGN=$(1) MODE=func CORNER=$(2) THREADS=4 TIMER_SETTINGS=$(TIMER_SETTINGS) $(GRADE_ENV.$(3)) \
  LIB_FILES='$(call vt_libs,$(2),RVT LVT SLVT)$(if $(filter $(TOP_DESIGN),$(1)), $(CURDIR)/$(SRAM_LIB) $(CURDIR)/$(RELEASE_TILE_VIEWS_DIR)/$(TILE_DESIGN)_$(call corner_lower,$(2)).lib)' \
  NETLIST=$(call grade_signoff,$(1),$(3))/layout/final.v SPEF=$(call grade_signoff,$(1),$(3))/parasitics/$(2).spef \
  SDC_FILE=$(CURDIR)/constraints/$(1)_func.sdc TEST_GATES='$(CLOCK_GATES_TEST.$(1))'

clock_gates_file = $(CLOCK_GATES)/$(3)/$(1)-$(2).tsv

define clock_gates_rule
$(call clock_gates_file,$(1),$(2),$(3)): scripts/clock_gates.tcl $(wildcard constraints/$(1)_*) constraints/hxe_grade.tcl \
    $(TIMER_SETTINGS) $(call grade_signoff,$(1),$(3))/report.json
	mkdir -p $$(@D)
	@echo clock gates $(1) $(2) $(3); env $$(call clock_gates_env,$(1),$(2),$(3)) OUT_FILE=$$(CURDIR)/$$@ \
	  $$(call run_layout,scripts/clock_gates.tcl,$$@.log)
endef
$(foreach grade,$(GRADES),$(foreach corner,$(CLOCK_GATES_CORNERS),$(foreach design,$(TILE_DESIGN) $(TOP_DESIGN),\
  $(eval $(call clock_gates_rule,$(design),$(corner),$(grade))))))

clock_gates_runs = $(foreach grade,$(GRADES),$(foreach corner,$(CLOCK_GATES_CORNERS),$(foreach design,$(TILE_DESIGN) $(TOP_DESIGN),\
  --run $(design)-$(corner)-$(grade) $(call clock_gates_file,$(design),$(corner),$(grade)))))

.PHONY: check-clock-gates check-clock-gates-wrong

check-clock-gates: $(foreach grade,$(GRADES),$(foreach corner,$(CLOCK_GATES_CORNERS),$(foreach design,$(TILE_DESIGN) $(TOP_DESIGN),\
    $(call clock_gates_file,$(design),$(corner),$(grade))))) scripts/clock_gates.py
	python3 scripts/clock_gates.py $(clock_gates_runs) --report $(CLOCK_GATES)/clock_gates.txt

# A gate whose enable is read as untimed must fail the check.
check-clock-gates-wrong: $(call clock_gates_file,$(TILE_DESIGN),SS,$(GRADE_DEFAULT)) scripts/clock_gates.py
	awk -F'\t' -v OFS='\t' '!done && $$1 == "gate" && $$3 == "functional" { $$6 = "NA"; done = 1 } { print }' $< \
	  > $(CLOCK_GATES)/untimed.tsv
	! python3 scripts/clock_gates.py --run untimed $(CLOCK_GATES)/untimed.tsv --report $(CLOCK_GATES)/wrong.txt \
	  > $(CLOCK_GATES)/wrong.log
	grep -q '^FAIL clock gates: untimed: enable of .* is untimed for setup$$' $(CLOCK_GATES)/wrong.log
