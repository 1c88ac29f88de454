# Release 1.3 places spare-cell groups in the fill of the routed 1.2 layouts
# (flow/common/spare_kinds.tsv). These targets read the layouts that hold
# them: the reach of every kind, the hand-off table and the figures, and the
# plan's derivation on the 1.2 layouts. They read the release's layouts,
# whose top has the 12 um grid's reach of 1.4.

SPARE_TILE_DEF = $(RELEASE_TILE)/final.def
SPARE_TOP_DEF = $(RELEASE_TOP)/final.def
SPARE_WRONG_DEF = $(RECOVERY_TILE)/final.def
SPARE_BLOCK_LEF = $(RELEASE_TILE)/hxe_tile.lef
SPARE_TILE_LEFS = $(call vt_lefs,RVT LVT SLVT)
SPARE_TOP_LEFS = $(call vt_lefs,RVT LVT SLVT) $(SRAM_LEF) $(SPARE_BLOCK_LEF)
SPARE_LIBS = $(call vt_libs,SS,RVT LVT SLVT)
SPARE_LEAKAGE_LIBS = $(call vt_libs,TT,RVT)
SPARE_TWIN_LIBS = $(call vt_libs,TT,LVT)

.PHONY: check-spare-reach-tile check-spare-reach-top check-spare-reach-wrong spare-report-tile spare-report-top \
  spare-figures-tile spare-figures-top spare-plan-tile spare-plan-top function-mix

# reach of every kind

check-spare-reach-tile: $(SPARE_TILE_DEF)
	python3 scripts/spare_reach.py $(SPARE_TILE_DEF) --lef $(SPARE_TILE_LEFS) --kinds $(SPARE_KINDS) --reach $(TILE_SPARE_REACH)

check-spare-reach-top: $(SPARE_TOP_DEF)
	python3 scripts/spare_reach.py $(SPARE_TOP_DEF) --lef $(SPARE_TOP_LEFS) --kinds $(SPARE_KINDS) --reach $(TOP_SPARE14_REACH)

# The 1.2 tile holds no spare, so the check must fail there on the first
# kind of the table.
check-spare-reach-wrong: $(SPARE_WRONG_DEF)
	mkdir -p $(SPARE)
	! python3 scripts/spare_reach.py $(SPARE_WRONG_DEF) --lef $(SPARE_TILE_LEFS) --kinds $(SPARE_KINDS) \
	  --reach $(TILE_SPARE_REACH) > $(SPARE)/reach_wrong.txt
	grep -x 'FAIL spare reach: kind sdff has no spare cells' $(SPARE)/reach_wrong.txt
	grep -x 'SPARE-REACH FAIL' $(SPARE)/reach_wrong.txt

# hand-off table

$(SPARE)/tile/spare_cells.tsv: $(SPARE_TILE_DEF) $(SPARE_KINDS) scripts/spare_report.py scripts/spare_layout.py
	mkdir -p $(@D)
	python3 scripts/spare_report.py $< --lef $(SPARE_TILE_LEFS) --kinds $(SPARE_KINDS) --out $@.tmp
	mv $@.tmp $@

$(SPARE)/top/spare_cells.tsv: $(SPARE_TOP_DEF) $(SPARE_KINDS) scripts/spare_report.py scripts/spare_layout.py
	mkdir -p $(@D)
	python3 scripts/spare_report.py $< --lef $(SPARE_TOP_LEFS) --kinds $(SPARE_KINDS) --out $@.tmp
	mv $@.tmp $@

spare-report-tile: $(SPARE)/tile/spare_cells.tsv

spare-report-top: $(SPARE)/top/spare_cells.tsv

# utilization, leakage and shares with and without the spares

spare-figures-tile: $(SPARE_TILE_DEF)
	python3 scripts/spare_figures.py $(SPARE_TILE_DEF) --lef $(SPARE_TILE_LEFS) --kinds $(SPARE_KINDS) \
	  --lib $(SPARE_LIBS) --leakage-lib $(SPARE_LEAKAGE_LIBS) --twin-leakage-lib $(SPARE_TWIN_LIBS)

spare-figures-top: $(SPARE_TOP_DEF) $(SPARE_TILE_DEF)
	python3 scripts/spare_figures.py $(SPARE_TOP_DEF) --lef $(SPARE_TOP_LEFS) --kinds $(SPARE_KINDS) \
	  --lib $(SPARE_LIBS) --leakage-lib $(SPARE_LEAKAGE_LIBS) --twin-leakage-lib $(SPARE_TWIN_LIBS) --block $(TILE_DESIGN) $(SPARE_TILE_DEF) --macro $(SRAM_CELL)

# plan on the 1.2 layouts and their sign-off runs (make signoff-1.2)
# Three quarters of the worst setup slack go to the detour to a spare, and
# the table gives the reach that each pitch keeps against the endpoints'
# own slack.

SPARE_SHARE = 0.75
SPARE_PLAN_PITCHES = 6 8 10 12 14 16 20
SPARE_PLAN_PITCH = 12

spare-plan-tile:
	mkdir -p $(SPARE)/plan
	python3 scripts/spare_plan.py --def $(RECOVERY_TILE)/final.def --report $(RECOVERY_SIGNOFF)/$(TILE_DESIGN)/report.json \
	  --derates constraints/$(TILE_DESIGN)_ports.tcl --kinds $(SPARE_KINDS) --share $(SPARE_SHARE) \
	  --timing $(foreach mode,func shift capture,$(RECOVERY_SIGNOFF)/$(TILE_DESIGN)/timing/$(mode)/SS/sta.tsv) \
	  --pitch $(SPARE_PLAN_PITCHES) --layout $(SPARE_PLAN_PITCH) $(SPARE)/plan/tile.def > $(SPARE)/plan/tile.txt \
	  || { cat $(SPARE)/plan/tile.txt; exit 1; }
	cat $(SPARE)/plan/tile.txt

spare-plan-top:
	mkdir -p $(SPARE)/plan
	python3 scripts/spare_plan.py --def $(RECOVERY_TOP)/final.def --report $(RECOVERY_SIGNOFF)/$(TOP_DESIGN)/report.json \
	  --derates constraints/$(TOP_DESIGN)_ports.tcl --lef $(SPARE_BLOCK_LEF) --kinds $(SPARE_KINDS) --share $(SPARE_SHARE) \
	  --timing $(foreach mode,func shift capture,$(RECOVERY_SIGNOFF)/$(TOP_DESIGN)/timing/$(mode)/SS/sta.tsv) \
	  --pitch $(SPARE_PLAN_PITCHES) --layout $(SPARE_PLAN_PITCH) $(SPARE)/plan/top.def > $(SPARE)/plan/top.txt \
	  || { cat $(SPARE)/plan/top.txt; exit 1; }
	cat $(SPARE)/plan/top.txt

function-mix:
	python3 scripts/function_mix.py --level tile $(RECOVERY_TILE)/final.v --level spine $(RECOVERY_TOP)/final.v \
	  --macro $(TILE_DESIGN) $(SRAM_CELL)
