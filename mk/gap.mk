# top alone against the flat engine
# Every endpoint is timed twice on sign-off's extraction of the release: in
# the session that sign-off's top run uses, with the tile's views written on
# the tile's sign-off extraction, and flat,
# with the tile's netlist and extraction under every tile instance. The
# tiles' interface registers are compared through their pins.

GAP = $(BUILD)/gap
GAP_THREADS = 4
GAP_MODES = func capture shift
GAP_CORNERS = SS FF
GAP_LIMIT = 5
GAP_LISTED = tests/timing_gap_listed.tsv
corner_lower = $(if $(filter SS,$(1)),ss,$(if $(filter FF,$(1)),ff,tt))

# $(1) session, $(2) mode, $(3) corner, $(4) grade
gap_env = DESIGN=$(TOP_DESIGN) SESSION=$(1) MODE=$(2) CORNER=$(3) THREADS=$(GAP_THREADS) \
  CHECKS='$(if $(filter SS,$(3)),setup hold,hold)' TIMER_SETTINGS=$(TIMER_SETTINGS) $(GRADE_ENV.$(4)) \
  LIB_FILES='$(call vt_libs,$(3),RVT LVT SLVT) $(CURDIR)/$(SRAM_LIB)$(if $(filter top,$(1)), $(CURDIR)/$(RELEASE_TILE_VIEWS_DIR)/$(TILE_DESIGN)_$(call corner_lower,$(3)).lib)' \
  NETLIST=$(call grade_signoff,$(TOP_DESIGN),$(4))/layout/final.v \
  SPEF=$(call grade_signoff,$(TOP_DESIGN),$(4))/parasitics/$(3).spef \
  BLOCK_NETLIST=$(call grade_signoff,$(TILE_DESIGN),$(4))/layout/final.v \
  BLOCK_SPEF=$(call grade_signoff,$(TILE_DESIGN),$(4))/parasitics/$(3).spef \
  BLOCK_INSTANCES='$(TILE_INSTANCES)' SDC_FILE=$(CURDIR)/constraints/$(TOP_DESIGN)_$(2).sdc

gap_file = $(GAP)/$(4)/$(1)_$(2)-$(3).tsv

define gap_rule
$(call gap_file,$(1),$(2),$(3),$(4)): scripts/timing_gap.tcl $(wildcard constraints/$(TOP_DESIGN)_*) constraints/hxe_grade.tcl \
    $(TIMER_SETTINGS) $(if $(filter top,$(1)),$(RELEASE_TILE_VIEWS_DIR)/$(TILE_DESIGN)_$(call corner_lower,$(3)).lib) \
    $(call grade_signoff,$(TOP_DESIGN),$(4))/layout/final.v $(call grade_signoff,$(TOP_DESIGN),$(4))/parasitics/$(3).spef \
    $(if $(filter flat,$(1)),$(call grade_signoff,$(TILE_DESIGN),$(4))/layout/final.v \
      $(call grade_signoff,$(TILE_DESIGN),$(4))/parasitics/$(3).spef)
	mkdir -p $$(@D)
	@echo timing gap $(1) $(2) $(3) $(4); env $$(call gap_env,$(1),$(2),$(3),$(4)) OUT_FILE=$$(CURDIR)/$$@ \
	  REPORT_ENDPOINTS='$$(GAP_REPORT_ENDPOINTS)' $$(call run_layout,scripts/timing_gap.tcl,$$@.log)
endef
$(foreach grade,$(GRADES),$(foreach mode,$(GAP_MODES),$(foreach corner,$(GAP_CORNERS),\
  $(foreach session,top flat,$(eval $(call gap_rule,$(session),$(mode),$(corner),$(grade)))))))

GAP_FILES = $(foreach grade,$(GRADES),$(foreach mode,$(GAP_MODES),$(foreach corner,$(GAP_CORNERS),\
  $(call gap_file,top,$(mode),$(corner),$(grade)) $(call gap_file,flat,$(mode),$(corner),$(grade)))))
gap_pairs = $(foreach grade,$(GRADES),$(foreach mode,$(GAP_MODES),$(foreach corner,$(GAP_CORNERS),\
  --pair $(mode)-$(corner)-$(grade) $(call gap_file,top,$(mode),$(corner),$(grade)) $(call gap_file,flat,$(mode),$(corner),$(grade)))))

.PHONY: check-timing-gap check-timing-gap-wrong

check-timing-gap: $(GAP_FILES) scripts/timing_gap.py $(GAP_LISTED)
	python3 scripts/timing_gap.py $(gap_pairs) --limit $(GAP_LIMIT) --listed $(GAP_LISTED) --report $(GAP)/timing_gap.txt

# A flat session read with one endpoint's slack moved must fail the check.
check-timing-gap-wrong: $(call gap_file,top,func,SS,$(GRADE_DEFAULT)) $(call gap_file,flat,func,SS,$(GRADE_DEFAULT)) scripts/timing_gap.py
	awk -F'\t' -v OFS='\t' '!moved && $$1 == "end" && $$3 ~ /^u_seq\// { $$4 = $$4 - 20; moved = 1 } { print }' \
	  $(call gap_file,flat,func,SS,$(GRADE_DEFAULT)) > $(GAP)/moved.tsv
	! python3 scripts/timing_gap.py --pair moved $(call gap_file,top,func,SS,$(GRADE_DEFAULT)) $(GAP)/moved.tsv \
	  --limit $(GAP_LIMIT) --listed $(GAP_LISTED) --report $(GAP)/timing_gap_wrong.txt > $(GAP)/timing_gap_wrong.log
	grep '^FAIL timing gap: 1 register endpoints differ by more than $(GAP_LIMIT) ps and are not listed' $(GAP)/timing_gap_wrong.log
