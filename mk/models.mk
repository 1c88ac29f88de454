# hand-off models against flat timing
# Each Liberty model of the tile and the top is read in a wrapper of its own
# cell, and the level's netlist with sign-off's extraction is timed beside it
# under the same port constraints in function. Every arc of the model must
# come within the limit of the flat figure at the same port and edge, except
# the arcs of the top's resets, which are listed. The top is timed flat with
# the tile's netlist under every instance, as in the flat timing checks.
MODELS = $(BUILD)/models
MODEL_THREADS = 4
MODEL_LIMIT_PS = 5
MODEL_CORNERS = ss tt ff
# an index point of every table of both levels' models
MODEL_TRANSITION_PS = 40
MODEL_SCRIPTS = scripts/model_ports.py scripts/model_timing.tcl scripts/model_ports.sdc

# The top's models are written into the hand-off, whose folder is defined
# later, so its default is spelled out here.
TOP_MODEL_DIR = $(or $(HANDOFF),$(BUILD)/handoff)/$(TOP_DESIGN)
TILE_MODEL_DIR = $(RELEASE_TILE_VIEWS_DIR)

model_corner.ss = SS
model_corner.tt = TT
model_corner.ff = FF

# flat sessions: $(1) corner
model_flat_env.$(TOP_DESIGN) = $(call flat_env,func,$(model_corner.$(1)))
model_flat_env.$(TILE_DESIGN) = DESIGN=$(TILE_DESIGN) TIMER_SETTINGS=$(TIMER_SETTINGS) \
  LIB_FILES='$(call vt_libs,$(model_corner.$(1)),$(SPEED_VT))' NETLIST=$(TILE_SIGNOFF)/layout/final.v \
  SPEF=$(TILE_SIGNOFF)/parasitics/$(model_corner.$(1)).spef

model_layout.$(TOP_DESIGN) = --layout $(RELEASE_TILE)/final.def --layout $(RELEASE_TOP)/final.def \
  --signoff $(TILE_SIGNOFF)=$(RELEASE_TILE)/final.def --signoff $(TOP_SIGNOFF)=$(RELEASE_TOP)/final.def
model_layout.$(TILE_DESIGN) = --layout $(RELEASE_TILE)/final.def --signoff $(TILE_SIGNOFF)=$(RELEASE_TILE)/final.def
model_def.$(TOP_DESIGN) = $(RELEASE_TOP)/final.def
model_def.$(TILE_DESIGN) = $(RELEASE_TILE)/final.def

# The top's resets are bounded from the pin by set_max_delay
# -ignore_clock_latency in every mode, which a setup arc against the clock
# cannot carry, so their arcs are listed in the report and not judged. The
# hand-off's mode files carry the bound to the integrator.
MODEL_UNREPRESENTED.$(TOP_DESIGN) = core_rst_n reg_rst_n
MODEL_UNREPRESENTED.$(TILE_DESIGN) =
MODEL_UNREPRESENTED_REASON = --reason 'The mode bounds these ports with set_max_delay -ignore_clock_latency from the pin,' \
  --reason 'which a setup arc against the clock cannot carry. The hand-off SDC carries the bound.'
model_unrepresented = $(addprefix --unrepresented ,$(MODEL_UNREPRESENTED.$(1))) \
  $(if $(MODEL_UNREPRESENTED.$(1)),$(MODEL_UNREPRESENTED_REASON))

# $(1) design, $(2) corner, $(3) model
model_session_env = DESIGN=model_wrapper SIDE=model THREADS=$(MODEL_THREADS) TIMER_SETTINGS=$(TIMER_SETTINGS) \
  LIB_FILES=$(abspath $(3)) NETLIST=$(CURDIR)/$(MODELS)/$(1)_$(2)/wrapper.v \
  SDC_FILE='$(CURDIR)/scripts/model_ports.sdc $(CURDIR)/$(MODELS)/$(1)_$(2)/conditions.sdc'

# The comparison writes its report when arcs differ too, so that the hand-off
# carries it; a session or a comparison that cannot finish fails at once.
# $(1) design, $(2) corner, $(3) model
define model_check
	rm -rf $(MODELS)/$(1)_$(2) && mkdir -p $(MODELS)/$(1)_$(2)
	python3 scripts/model_ports.py setup --lib $(3) --cell $(1) --transition $(MODEL_TRANSITION_PS) \
	  --sdc constraints/$(1)_ports.tcl --out $(MODELS)/$(1)_$(2)
	@echo model timing $(1) $(2); env $(call model_session_env,$(1),$(2),$(3)) \
	  OUT_FILE=$(CURDIR)/$(MODELS)/$(1)_$(2)/model.txt \
	  $(call run_layout,scripts/model_timing.tcl,$(MODELS)/$(1)_$(2)/model.log)
	@echo flat timing $(1) $(2); env $(call model_flat_env.$(1),$(2)) THREADS=$(MODEL_THREADS) SIDE=flat \
	  SDC_FILE='$(CURDIR)/scripts/model_ports.sdc $(CURDIR)/$(MODELS)/$(1)_$(2)/conditions.sdc' \
	  OUT_FILE=$(CURDIR)/$(MODELS)/$(1)_$(2)/flat.txt \
	  $(call run_layout,scripts/model_timing.tcl,$(MODELS)/$(1)_$(2)/flat.log)
	$(PROVENANCE) --run "make check-models (scripts/model_timing.tcl, scripts/model_ports.py), $(1) model at $(2), func mode" \
	  $(model_layout.$(1)) --input $(3)=$(model_def.$(1)) --out $(MODELS)/$(1)_$(2)/header
	python3 scripts/model_ports.py compare --label "$(1) $(2)" --lib $(3) --arcs $(MODELS)/$(1)_$(2)/arcs.tsv \
	  --model $(MODELS)/$(1)_$(2)/model.txt --flat $(MODELS)/$(1)_$(2)/flat.txt --limit $(MODEL_LIMIT_PS) \
	  $(call model_unrepresented,$(1)) --header $(MODELS)/$(1)_$(2)/header --report $@ > $(MODELS)/$(1)_$(2)/verdict.txt; \
	  grep -Eq '^(PASS|FAIL) models $(1) $(2): worst difference' $(MODELS)/$(1)_$(2)/verdict.txt \
	  || { cat $(MODELS)/$(1)_$(2)/verdict.txt; exit 1; }
endef

TOP_MODEL_REPORTS = $(foreach corner,$(MODEL_CORNERS),$(MODELS)/$(TOP_DESIGN)_$(corner).rpt)
TILE_MODEL_REPORTS = $(foreach corner,$(MODEL_CORNERS),$(MODELS)/$(TILE_DESIGN)_$(corner).rpt)
MODEL_REPORTS = $(TILE_MODEL_REPORTS) $(TOP_MODEL_REPORTS)

$(TOP_MODEL_REPORTS): $(MODELS)/$(TOP_DESIGN)_%.rpt: $(TOP_MODEL_DIR)/$(TOP_DESIGN)_%.lib $(MODEL_SCRIPTS)
	$(call model_check,$(TOP_DESIGN),$*,$<)

$(TILE_MODEL_REPORTS): $(MODELS)/$(TILE_DESIGN)_%.rpt: $(TILE_MODEL_DIR)/$(TILE_DESIGN)_%.lib $(MODEL_SCRIPTS)
	$(call model_check,$(TILE_DESIGN),$*,$<)

.PHONY: check-models check-models-wrong check-models-listed

check-models: $(MODEL_REPORTS)
	@for report in $(basename $(MODEL_REPORTS)); do \
	  grep -E '^(PASS|FAIL) models [^:]*: worst difference' $$report/verdict.txt; \
	  grep -E '^FAIL models [^:]*: [^w]' $$report/verdict.txt | head -n 5; \
	done
	@! grep -q '^FAIL' $(addsuffix /verdict.txt,$(basename $(MODEL_REPORTS)))

# The top's resets are listed by their exact names only. Without the list
# the slow comparison must fail on core_rst_n, and a name that is no port
# of the model must fail too.
model_top_compare = python3 scripts/model_ports.py compare --lib $(TOP_MODEL_DIR)/$(TOP_DESIGN)_ss.lib \
  --arcs $(MODELS)/$(TOP_DESIGN)_ss/arcs.tsv --model $(MODELS)/$(TOP_DESIGN)_ss/model.txt \
  --flat $(MODELS)/$(TOP_DESIGN)_ss/flat.txt --limit $(MODEL_LIMIT_PS)

MODEL_LISTED = $(MODELS)/listed

check-models-listed: $(MODELS)/$(TOP_DESIGN)_ss.rpt
	rm -rf $(MODEL_LISTED) && mkdir -p $(MODEL_LISTED)
	! $(model_top_compare) --label "$(TOP_DESIGN) ss unlisted" --report $(MODEL_LISTED)/unlisted.txt > $(MODEL_LISTED)/unlisted_verdict.txt
	grep -E '^FAIL models $(TOP_DESIGN) ss unlisted: core_rst_n setup (rise|fall): ' $(MODEL_LISTED)/unlisted_verdict.txt
	! $(model_top_compare) --label "$(TOP_DESIGN) ss misnamed" --unrepresented core_rst $(MODEL_UNREPRESENTED_REASON) \
	  --report $(MODEL_LISTED)/misnamed.txt > $(MODEL_LISTED)/misnamed_verdict.txt
	grep -x 'FAIL models $(TOP_DESIGN) ss misnamed: port core_rst, listed as not represented by the model, is not a port of the model' \
	  $(MODEL_LISTED)/misnamed_verdict.txt

# A copy of the tile's slow model has the late rise of one output 20 ps later.
# Against the same flat figures the check must then fail on that arc, which
# moves by 20 ps at the session's late derate, and every other figure of the
# model session must stay as it was.
MODEL_WRONG = $(MODELS)/wrong
MODEL_WRONG_PIN = res_valid
MODEL_WRONG_PS = 20

check-models-wrong: $(MODELS)/$(TILE_DESIGN)_ss.rpt check-models-listed
	rm -rf $(MODEL_WRONG) && mkdir -p $(MODEL_WRONG)
	python3 scripts/model_ports.py shift --lib $(TILE_MODEL_DIR)/$(TILE_DESIGN)_ss.lib --pin $(MODEL_WRONG_PIN) \
	  --table cell_rise --add $(MODEL_WRONG_PS) --out $(MODEL_WRONG)/$(TILE_DESIGN)_ss.lib
	cp $(MODELS)/$(TILE_DESIGN)_ss/wrapper.v $(MODELS)/$(TILE_DESIGN)_ss/conditions.sdc $(MODEL_WRONG)
	env $(call model_session_env,$(TILE_DESIGN),ss,$(MODEL_WRONG)/$(TILE_DESIGN)_ss.lib) \
	  NETLIST=$(CURDIR)/$(MODEL_WRONG)/wrapper.v \
	  SDC_FILE='$(CURDIR)/scripts/model_ports.sdc $(CURDIR)/$(MODEL_WRONG)/conditions.sdc' \
	  OUT_FILE=$(CURDIR)/$(MODEL_WRONG)/model.txt \
	  $(call run_layout,scripts/model_timing.tcl,$(MODEL_WRONG)/model.log)
	! python3 scripts/model_ports.py compare --label "$(TILE_DESIGN) ss moved" --lib $(MODEL_WRONG)/$(TILE_DESIGN)_ss.lib \
	  --arcs $(MODELS)/$(TILE_DESIGN)_ss/arcs.tsv --model $(MODEL_WRONG)/model.txt --flat $(MODELS)/$(TILE_DESIGN)_ss/flat.txt \
	  --limit $(MODEL_LIMIT_PS) --faults 100000 --report $(MODEL_WRONG)/report.txt > $(MODEL_WRONG)/verdict.txt
	diff $(MODELS)/$(TILE_DESIGN)_ss/model.txt $(MODEL_WRONG)/model.txt | grep -c '^>' | grep -qx 1
	diff $(MODELS)/$(TILE_DESIGN)_ss/model.txt $(MODEL_WRONG)/model.txt | grep -q '^> $(MODEL_WRONG_PIN) max rise '
	python3 scripts/model_ports.py moved --before $(MODELS)/$(TILE_DESIGN)_ss.rpt --after $(MODEL_WRONG)/report.txt \
	  --arc '$(MODEL_WRONG_PIN) max rise' --add $(MODEL_WRONG_PS) --limit $(MODEL_LIMIT_PS) \
	  --conditions $(MODEL_WRONG)/conditions.sdc
	grep -E '^FAIL models $(TILE_DESIGN) ss moved: $(MODEL_WRONG_PIN) max rise: .*difference \+' $(MODEL_WRONG)/verdict.txt

