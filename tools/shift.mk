POPPY ?= poppy
LAYPNR ?= laypnr
FLOW_HOME ?= /opt/orfs/flow
BUILD ?= build

.DELETE_ON_ERROR:

SHIFT = $(BUILD)/shift
SHIFT_THREADS = 4
SHIFT_SEED = 1
SHIFT_VCD_ROUNDS = 100
SHIFT_TILE_NETLIST = $(RELEASE_TILE)/final.v
SHIFT_TOP_NETLIST = $(RELEASE_TOP)/final.v
SHIFT_TILE_CHAINS = $(RELEASE_TILE)/reports/3_scan_chains.rpt
SHIFT_TOP_CHAINS = $(RELEASE_TOP)/reports/3_scan_chains.rpt
SHIFT_KIT_MODELS = $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_*.v))
SHIFT_MODELS = $(SHIFT_KIT_MODELS) $(patsubst %,$(SHIFT)/models/%,$(subst _RVT_,_LVT_,$(notdir $(SHIFT_KIT_MODELS)))) \
  $(patsubst %,$(SHIFT)/models/%,$(subst _RVT_,_SLVT_,$(notdir $(SHIFT_KIT_MODELS)))) tb/models/fakeregfile_128x64.sv

.PHONY: check-shift-tile check-shift-tile-flip check-shift-top check-capture check-capture-three shift-power \
  shift-power-wrong

# netlist simulation in four states without cell delays: $(1) files, $(2) log, $(3) options
shift_sim = $(POPPY) sim -nospecify --top hxe_shift_tb --threads $(SHIFT_THREADS) --build-threads $(SHIFT_THREADS) \
  $(1) $(3) > $(2) 2>&1

# The kit models only the RVT cells. The LVT and SLVT copies are renamed at
# run time, and the primitives they share stay defined once by their include
# guards.
$(SHIFT)/models/vt.done: $(SHIFT_KIT_MODELS)
	mkdir -p $(@D)
	for model in $^; do \
	  sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $$model > $(@D)/$$(basename $$model | sed 's/_RVT_/_LVT_/'); \
	  sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $$model > $(@D)/$$(basename $$model | sed 's/_RVT_/_SLVT_/'); \
	done
	touch $@

# chain lengths, tile chains first
$(SHIFT)/tile_chains.hex: $(SHIFT_TILE_CHAINS)
	mkdir -p $(@D)
	awk '$$2 ~ /^scan_in\[/ { printf "%x\n", $$4 }' $< > $@
	test -s $@

$(SHIFT)/top_chains.hex: $(SHIFT_TILE_CHAINS) $(SHIFT_TOP_CHAINS)
	mkdir -p $(@D)
	awk 'FNR == 1 { file++ } \
	  file == 1 && $$2 ~ /^scan_in\[/ { tile[$$1] = $$4; tiles++ } \
	  file == 2 && $$2 ~ /^scan_in\[/ { top[$$1] = $$5; if (first == "" || $$1 < first) first = $$1; if ($$1 > last) last = $$1 } \
	  END { for (c = 0; c < first; c++) printf "%x\n", tile[c % tiles]; for (c = first; c <= last; c++) printf "%x\n", top[c] }' \
	  $(SHIFT_TILE_CHAINS) $(SHIFT_TOP_CHAINS) > $@
	test -s $@

SHIFT_TILE_FILES = -DSHIFT_TILE rtl/hxe_pkg.sv $(SHIFT_MODELS) $(SHIFT_TILE_NETLIST) tests/sim/hxe_shift_tb.sv
SHIFT_TOP_FILES = rtl/hxe_pkg.sv $(SHIFT_MODELS) $(SHIFT_TILE_NETLIST) $(SHIFT_TOP_NETLIST) tests/sim/hxe_shift_tb.sv

check-shift-tile: $(SHIFT)/tile_chains.hex $(SHIFT)/models/vt.done $(SHIFT_TILE_NETLIST)
	$(call shift_sim,$(SHIFT_TILE_FILES),$(SHIFT)/tile.log,+chains=$< +seed=$(SHIFT_SEED)) \
	  || { tail -n 20 $(SHIFT)/tile.log; exit 1; }
	grep -E '^(chain|shift)' $(SHIFT)/tile.log
	grep -qx 'SHIFT PASS' $(SHIFT)/tile.log && echo 'check-shift-tile PASS'

# One expected bit of chain 1 is flipped, and the testbench must fail on it.
check-shift-tile-flip: $(SHIFT)/tile_chains.hex $(SHIFT)/models/vt.done $(SHIFT_TILE_NETLIST)
	! $(call shift_sim,$(SHIFT_TILE_FILES),$(SHIFT)/tile_flip.log,+chains=$< +seed=$(SHIFT_SEED) +flip_chain=1)
	grep -m1 'chain 1 round' $(SHIFT)/tile_flip.log
	grep -x 'SHIFT FAIL: 1 errors' $(SHIFT)/tile_flip.log

# The activity of the power reports and the IR solves comes from this run,
# so the dump is a file of its own rule, as at the other grades.
check-shift-top: $(SHIFT)/top_shift.vcd

$(SHIFT)/top_shift.vcd: $(SHIFT)/top_chains.hex $(SHIFT)/models/vt.done $(SHIFT_TILE_NETLIST) $(SHIFT_TOP_NETLIST) \
    tests/sim/hxe_shift_tb.sv
	$(call shift_sim,$(SHIFT_TOP_FILES),$(SHIFT)/top.log,+chains=$< +seed=$(SHIFT_SEED) \
	  +vcd=$@.tmp +vcd_rounds=$(SHIFT_VCD_ROUNDS)) \
	  || { tail -n 20 $(SHIFT)/top.log; exit 1; }
	grep -E '^(chain|shift|activity)' $(SHIFT)/top.log
	grep -qx 'SHIFT PASS' $(SHIFT)/top.log && echo 'check-shift-top PASS'
	mv $@.tmp $@

check-capture: $(SHIFT)/top_chains.hex $(SHIFT)/models/vt.done $(SHIFT_TILE_NETLIST) $(SHIFT_TOP_NETLIST)
	$(call shift_sim,$(SHIFT_TOP_FILES),$(SHIFT)/capture.log,+chains=$< +seed=$(SHIFT_SEED) +rounds=12 +capture) \
	  || { tail -n 20 $(SHIFT)/capture.log; exit 1; }
	grep -E '^capture' $(SHIFT)/capture.log
	grep -qx 'CAPTURE PASS' $(SHIFT)/capture.log && echo 'check-capture PASS'

# The testbench is told to expect three capture pulses, and must fail at every gate.
check-capture-three: $(SHIFT)/top_chains.hex $(SHIFT)/models/vt.done $(SHIFT_TILE_NETLIST) $(SHIFT_TOP_NETLIST)
	! $(call shift_sim,$(SHIFT_TOP_FILES),$(SHIFT)/capture_three.log,+chains=$< +seed=$(SHIFT_SEED) +rounds=12 +capture +capture_pulses=3)
	grep 'passed 2 capture pulses, expected 3' $(SHIFT)/capture_three.log
	grep -x 'CAPTURE FAIL: 5 errors' $(SHIFT)/capture_three.log

# shift power from the activity of check-shift-top, on the sign-off layouts and parasitics
SIGNOFF_DIR = $(RELEASE_SIGNOFF)
POWER_PLATFORM = $(FLOW_HOME)/platforms/asap7
POWER_CELL_LEFS = $(POWER_PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(POWER_PLATFORM)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(POWER_PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(POWER_PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
POWER_CELL_LIBS = $(foreach vt,RVT LVT SLVT,$(wildcard \
  $(POWER_PLATFORM)/lib/NLDM/asap7sc7p5t_AO_$(vt)_TT_nldm_211120.lib.gz \
  $(POWER_PLATFORM)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_TT_nldm_220122.lib.gz \
  $(POWER_PLATFORM)/lib/NLDM/asap7sc7p5t_OA_$(vt)_TT_nldm_211120.lib.gz \
  $(POWER_PLATFORM)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_TT_nldm_220123.lib \
  $(POWER_PLATFORM)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_TT_nldm_211120.lib.gz))
POWER_TILES = 0 1 2 3 4 5 6 7

POWER_SCOPE = hxe_shift_tb/dut
POWER_ACTIVITY = $(SHIFT)/activity_top.tcl $(foreach tile,$(POWER_TILES),$(SHIFT)/activity_tile$(tile).tcl)

$(SHIFT)/activity.done: $(SHIFT)/top_shift.vcd scripts/shift_power.py
	python3 scripts/shift_power.py activity --vcd $< --scope $(POWER_SCOPE) --out $(SHIFT)/activity_top.tcl \
	  $(foreach tile,$(POWER_TILES),--scope $(POWER_SCOPE)/u_tile$(tile) --out $(SHIFT)/activity_tile$(tile).tcl)
	touch $@

# power of one level: $(1) level, $(2) LEFs, $(3) libraries, $(4) SDC, $(5) scopes, $(6) activity files,
# $(7) generated clocks to delete, $(8) log, $(9) values of the speed grade
define run_power
	test -f $(SIGNOFF_DIR)/hxe_$(1)/layout/final.def && test -f $(SIGNOFF_DIR)/hxe_$(1)/parasitics/TT.spef
	env $(9) POWER_LEFS='$(strip $(2))' POWER_LIBS='$(strip $(3))' POWER_SDC=$(strip $(4)) POWER_SCOPES='$(strip $(5))' POWER_ACTIVITY='$(strip $(6))' \
	  POWER_DROPPED_CLOCKS='$(strip $(7))' \
	  POWER_DEF=$(SIGNOFF_DIR)/hxe_$(1)/layout/final.def POWER_SPEF=$(SIGNOFF_DIR)/hxe_$(1)/parasitics/TT.spef \
	  $(LAYPNR) -threads $(SHIFT_THREADS) -exit scripts/shift_power.tcl > $(8) 2>&1 \
	  || { tail -n 20 $(8); exit 1; }
endef

$(SHIFT)/power_tile.log: $(SHIFT)/activity.done scripts/shift_power.tcl
	$(call run_power,tile,$(POWER_CELL_LEFS),$(POWER_CELL_LIBS),constraints/hxe_tile_shift.sdc,\
	  $(foreach tile,$(POWER_TILES),$(POWER_SCOPE)/u_tile$(tile)),$(filter-out %_top.tcl,$(POWER_ACTIVITY)),,$@)

POWER_TOP_LEFS = $(POWER_CELL_LEFS) $(POWER_PLATFORM)/lef/fakeregfile_128x64.lef $(RELEASE_TILE)/hxe_tile.lef
POWER_TOP_LIBS = $(POWER_CELL_LIBS) $(BUILD)/platform/fakeregfile_128x64_nopower.lib $(RELEASE_TILE)/hxe_tile_tt.lib
POWER_TOP_MADE = $(RELEASE_TILE)/hxe_tile.lef $(RELEASE_TILE)/hxe_tile_tt.lib $(BUILD)/platform/fakeregfile_128x64_nopower.lib

$(SHIFT)/power_top.log: $(SHIFT)/activity.done scripts/shift_power.tcl $(POWER_TOP_MADE)
	$(call run_power,top,$(POWER_TOP_LEFS),$(POWER_TOP_LIBS),constraints/hxe_top_shift.sdc,$(POWER_SCOPE),\
	  $(SHIFT)/activity_top.tcl,$(IR_TOP_SHIFT_CLOCKS),$@)

# $(1) top log, $(2) result, $(3) folder of the tile log, $(4) speed grade
shift_power_report = python3 scripts/shift_power.py report --tile-log $(3)/power_tile.log --top-log $(1) \
  --tile-report $(SIGNOFF_DIR)/hxe_tile$(GRADE_SUFFIX.$(4))/report.json \
  --top-report $(SIGNOFF_DIR)/hxe_top$(GRADE_SUFFIX.$(4))/report.json \
  --top-limits $(GRADE_LIMITS.hxe_top.$(4)) --top-netlist $(SHIFT_TOP_NETLIST) --out $(2)
# $(1) speed grade, $(2) shift folder
shift_power_inputs = $(2)/power_tile.log $(2)/power_top.log scripts/shift_power.py $(GRADE_LIMITS.hxe_top.$(1)) \
  $(SHIFT_TOP_NETLIST) $(SIGNOFF_DIR)/hxe_tile$(GRADE_SUFFIX.$(1))/report.json \
  $(SIGNOFF_DIR)/hxe_top$(GRADE_SUFFIX.$(1))/report.json

# The IR solves read the result, so its rule is the only one that writes it.
# A failing report still leaves its result for the solves, and the verdict
# is taken from the report's lines.
# $(1) result, $(2) speed grade, $(3) shift folder
define shift_power_result
	$(call shift_power_report,$(3)/power_top.log,$(1).tmp,$(3),$(2)) > $(3)/shift_power.txt \
	  || grep -q '^shift-power FAIL: ' $(3)/shift_power.txt || { cat $(3)/shift_power.txt; exit 1; }
	mv $(1).tmp $(1)
endef

$(SHIFT)/shift_power.json $(SHIFT)/shift_power.txt &: $(call shift_power_inputs,$(GRADE_DEFAULT),$(SHIFT))
	$(call shift_power_result,$(SHIFT)/shift_power.json,$(GRADE_DEFAULT),$(SHIFT))

shift-power: $(SHIFT)/shift_power.txt
	cat $(SHIFT)/shift_power.txt
	grep -q '^shift-power PASS: ' $(SHIFT)/shift_power.txt

# The top keeps its generated shift clocks, and the report must fail on the
# gated trees, whose activity the timer then derives at the clock gates.
shift-power-wrong: $(SHIFT)/power_tile.log $(SHIFT)/activity.done scripts/shift_power.tcl $(POWER_TOP_MADE)
	$(call run_power,top,$(POWER_TOP_LEFS),$(POWER_TOP_LIBS),constraints/hxe_top_shift.sdc,$(POWER_SCOPE),\
	  $(SHIFT)/activity_top.tcl,,$(SHIFT)/power_top_kept.log)
	! $(call shift_power_report,$(SHIFT)/power_top_kept.log,$(SHIFT)/shift_power_kept.json,$(SHIFT),$(GRADE_DEFAULT)) \
	  > $(SHIFT)/shift_power_kept.txt
	grep '^shift-power FAIL: .* simulated activity replaced on $(POWER_SCOPE) ([0-9]* pins)$$' $(SHIFT)/shift_power_kept.txt

# other speed grades
# The top is simulated again at the grade's core period, so that the nets of
# the core clock toggle at the grade's rate while reg_clk keeps its own. The
# power is reported with the grade's values in the constraints and compared
# with the grade's sign-off runs, on the same layout and parasitics.
GRADE_SHIFT.$(GRADE_DEFAULT) = $(SHIFT)

# $(1) grade
define shift_grade
GRADE_SHIFT.$(1) = $(SHIFT)/$(1)

.PHONY: check-shift-top-$(1) shift-power-$(1) shift-power-$(1)-wrong

check-shift-top-$(1): $(SHIFT)/$(1)/top_shift.vcd

$(SHIFT)/$(1)/top_shift.vcd: $(SHIFT)/top_chains.hex $(SHIFT)/models/vt.done $(SHIFT_TILE_NETLIST) $(SHIFT_TOP_NETLIST) \
    tests/sim/hxe_shift_tb.sv
	mkdir -p $$(@D)
	$$(call shift_sim,$$(SHIFT_TOP_FILES),$(SHIFT)/$(1)/top.log,+chains=$$< +seed=$$(SHIFT_SEED) \
	  +core_period=$$(GRADE_PERIOD_NS.$(1)) +vcd=$$@.tmp +vcd_rounds=$$(SHIFT_VCD_ROUNDS)) \
	  || { tail -n 20 $(SHIFT)/$(1)/top.log; exit 1; }
	grep -E '^(shift|activity)' $(SHIFT)/$(1)/top.log
	grep -qx 'SHIFT PASS' $(SHIFT)/$(1)/top.log && echo 'check-shift-top-$(1) PASS'
	mv $$@.tmp $$@

$(SHIFT)/$(1)/activity.done: $(SHIFT)/$(1)/top_shift.vcd scripts/shift_power.py
	python3 scripts/shift_power.py activity --vcd $$< --scope $$(POWER_SCOPE) --out $(SHIFT)/$(1)/activity_top.tcl \
	  $$(foreach tile,$$(POWER_TILES),--scope $$(POWER_SCOPE)/u_tile$$(tile) --out $(SHIFT)/$(1)/activity_tile$$(tile).tcl)
	touch $$@

$(SHIFT)/$(1)/power_tile.log: $(SHIFT)/$(1)/activity.done scripts/shift_power.tcl
	$$(call run_power,tile,$$(POWER_CELL_LEFS),$$(POWER_CELL_LIBS),constraints/hxe_tile_shift.sdc,\
	  $$(foreach tile,$$(POWER_TILES),$$(POWER_SCOPE)/u_tile$$(tile)),\
	  $$(foreach tile,$$(POWER_TILES),$(SHIFT)/$(1)/activity_tile$$(tile).tcl),,$$@,$$(GRADE_ENV.$(1)))

$(SHIFT)/$(1)/power_top.log: $(SHIFT)/$(1)/activity.done scripts/shift_power.tcl $$(POWER_TOP_MADE)
	$$(call run_power,top,$$(POWER_TOP_LEFS),$$(POWER_TOP_LIBS),constraints/hxe_top_shift.sdc,$$(POWER_SCOPE),\
	  $(SHIFT)/$(1)/activity_top.tcl,$$(IR_TOP_SHIFT_CLOCKS),$$@,$$(GRADE_ENV.$(1)))

$(SHIFT)/$(1)/shift_power.json $(SHIFT)/$(1)/shift_power.txt &: $$(call shift_power_inputs,$(1),$(SHIFT)/$(1))
	$$(call shift_power_result,$(SHIFT)/$(1)/shift_power.json,$(1),$(SHIFT)/$(1))

shift-power-$(1): $(SHIFT)/$(1)/shift_power.txt
	cat $(SHIFT)/$(1)/shift_power.txt
	grep -q '^shift-power PASS: ' $(SHIFT)/$(1)/shift_power.txt

shift-power-$(1)-wrong: $(SHIFT)/$(1)/power_tile.log $(SHIFT)/$(1)/activity.done scripts/shift_power.tcl $$(POWER_TOP_MADE)
	$$(call run_power,top,$$(POWER_TOP_LEFS),$$(POWER_TOP_LIBS),constraints/hxe_top_shift.sdc,$$(POWER_SCOPE),\
	  $(SHIFT)/$(1)/activity_top.tcl,,$(SHIFT)/$(1)/power_top_kept.log,$$(GRADE_ENV.$(1)))
	! $$(call shift_power_report,$(SHIFT)/$(1)/power_top_kept.log,$(SHIFT)/$(1)/shift_power_kept.json,$(SHIFT)/$(1),$(1)) \
	  > $(SHIFT)/$(1)/shift_power_kept.txt
	grep '^shift-power FAIL: .* simulated activity replaced on $$(POWER_SCOPE) ([0-9]* pins)$$$$' $(SHIFT)/$(1)/shift_power_kept.txt
endef

$(foreach grade,$(filter-out $(GRADE_DEFAULT),$(GRADES)),$(eval $(call shift_grade,$(grade))))
