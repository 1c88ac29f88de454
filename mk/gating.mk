
# The table is of release 1.5, which the gates of 2.0 are chosen from.
GATING_SRC = $(REL15_SRC)
GATING_TILE = $(RECOVER15_TILE)
GATING_TOP = $(METAL15_TOP)
GATING_RUNS = $(BUILD)/signoff/rel15
gating_signoff = $(GATING_RUNS)/$(1)$(GRADE_SUFFIX.$(2))
GATING = $(BUILD)/gating
GATING_RUN = gating-1
GATING_TABLE = runs/clock_gating_table.rst
GATING_PLUSARGS = +test=workload +seed=1

GATING_RTL = $(GATING_SRC)/rtl/hxe_pkg.sv $(filter-out $(GATING_SRC)/rtl/hxe_pkg.sv,$(sort $(wildcard $(GATING_SRC)/rtl/*.sv)))
GATING_BENCH = $(GATING_RTL) $(CHECK_MODELS) $(GATING_SRC)/tb/hxe_tb.sv
GATING_GATE_LIB = $(NLDM)/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib
GATING_FLOP_LIBS = $(foreach vt,RVT LVT SLVT,$(NLDM)/asap7sc7p5t_SEQ_$(vt)_TT_nldm_220123.lib)
GATING_SIGNOFF = $(foreach grade,$(GRADES),$(call gating_signoff,$(TILE_DESIGN),$(grade)) $(call gating_signoff,$(TOP_DESIGN),$(grade)))
GATING_GRADES = $(foreach grade,$(GRADES),--grade $(grade)=tile=$(call gating_signoff,$(TILE_DESIGN),$(grade)) \
  --grade $(grade)=top=$(call gating_signoff,$(TOP_DESIGN),$(grade)))
GATING_POWER = $(foreach run,$(GATING_SIGNOFF),$(run)/report.json $(run)/power/instances.tsv)

.PHONY: gating-table gating-table-wrong

gating-table: $(GATING)/gating_table.rst
	cmp -s $< $(GATING_TABLE) || { echo "$(GATING_TABLE) differs from $<"; exit 1; }

# groups and probe
$(GATING)/groups.json $(GATING)/gating_probe.sv &: $(GATING_TILE)/final.v $(GATING_TOP)/final.v $(GATING_RTL) \
    scripts/gating_table.py
	mkdir -p $(GATING)
	python3 scripts/gating_table.py map --rtl $(GATING_RTL) --tile-netlist $(GATING_TILE)/final.v \
	  --top-netlist $(GATING_TOP)/final.v --out $(GATING)

# workload counts
$(GATING)/counts.txt: $(GATING)/gating_probe.sv $(GATING_BENCH)
	rm -f $@
	$(call check_sim,hxe_tb,$(GATING_BENCH) $(GATING)/gating_probe.sv,$(GATING)/workload.log,\
	  $(GATING_PLUSARGS) +gating_counts=$@.tmp) || { tail -n 20 $(GATING)/workload.log; exit 1; }
	grep -E '^(case|workload:|BENCH) ' $(GATING)/workload.log
	grep -qx 'BENCH PASS' $(GATING)/workload.log
	mv $@.tmp $@

$(GATING)/gating_table.rst $(GATING)/groups.tsv &: $(GATING)/groups.json $(GATING)/counts.txt $(GATING_POWER) \
    $(GATING_GATE_LIB) $(GATING_FLOP_LIBS) scripts/gating_table.py
	python3 scripts/gating_table.py table --groups $(GATING)/groups.json --counts $(GATING)/counts.txt \
	  $(GATING_GRADES) --gate-lib $(GATING_GATE_LIB) --flop-lib $(GATING_FLOP_LIBS) \
	  --out $(GATING)/gating_table.rst --tsv $(GATING)/groups.tsv

# failing inputs
# A tile netlist with one register renamed to one that the RTL lacks, a
# missing power table and a counts file without one group must each fail.
GATING_WRONG = $(GATING)/wrong

gating-table-wrong: $(GATING)/groups.json $(GATING)/counts.txt $(GATING_TILE)/final.v
	rm -rf $(GATING_WRONG) && mkdir -p $(GATING_WRONG)
	sed 's/u_coef\.cfg_data_q\[0\]/u_coef.cfg_spare_q[0]/' $(GATING_TILE)/final.v > $(GATING_WRONG)/tile.v
	! cmp -s $(GATING_TILE)/final.v $(GATING_WRONG)/tile.v
	! python3 scripts/gating_table.py map --rtl $(GATING_RTL) --tile-netlist $(GATING_WRONG)/tile.v \
	  --top-netlist $(GATING_TOP)/final.v --out $(GATING_WRONG) 2> $(GATING_WRONG)/map.log
	grep '^FAIL gating table: .*tile.v: flop u_coef.cfg_spare_q\[0\]$$_DFF_P_ maps to no register of the RTL' $(GATING_WRONG)/map.log
	! python3 scripts/gating_table.py table --groups $(GATING)/groups.json --counts $(GATING)/counts.txt \
	  $(subst $(call gating_signoff,$(TOP_DESIGN),$(GRADE_DEFAULT)),$(GATING_WRONG)/absent,$(GATING_GRADES)) \
	  --gate-lib $(GATING_GATE_LIB) --flop-lib $(GATING_FLOP_LIBS) \
	  --out $(GATING_WRONG)/table.rst --tsv $(GATING_WRONG)/groups.tsv 2> $(GATING_WRONG)/missing.log
	grep '^FAIL gating table: missing input .*/absent/report.json$$' $(GATING_WRONG)/missing.log
	grep -v ' u_coll.store\[3\] ' $(GATING)/counts.txt > $(GATING_WRONG)/counts.txt
	! python3 scripts/gating_table.py table --groups $(GATING)/groups.json --counts $(GATING_WRONG)/counts.txt \
	  $(GATING_GRADES) --gate-lib $(GATING_GATE_LIB) --flop-lib $(GATING_FLOP_LIBS) \
	  --out $(GATING_WRONG)/table.rst --tsv $(GATING_WRONG)/groups.tsv 2> $(GATING_WRONG)/counts.log
	grep '^FAIL gating table: .*counts.txt: no count for top - u_coll.store\[3\]$$' $(GATING_WRONG)/counts.log
