# Release 2.1 draws the top's bump grid anew in M9 on the routed 2.0 top:
# each rail's bumps alternate with the other's at the bump pitch along both
# axes. M8, the cuts below it, every cell and every signal wire stay as
# they are.

BUMPS21 = $(BUILD)/bumps21
BUMPS21_TOP = $(BUMPS21)/top
# Each M9 pad reaches 1 um past its 16 um bump, so that the sources on the
# bump's edge lie inside it.
TOP_BUMP_LANDING = 18.0

.PHONY: check-start-bumps21 bumps21-top

# The stage starts from the 2.0 top, which must equal the DEF of release 2.0
# (eco/release7.md5) byte for byte.
check-start-bumps21: $(RECOVER20_TOP)/final.def
	grep ' $(RECOVER20_TOP)/final.def$$' eco/release7.md5 | md5sum -c -

$(BUMPS21)/.stamp/top: $(RECOVER20_TOP)/final.def flow/top/bumps.tcl FORCE | check-start-bumps21
	@$(STAMP) $@ $(filter-out FORCE,$^) -- $(TOP_BUMP_PITCH) $(TOP_BUMP_LANDING)

$(BUMPS21_TOP)/final.odb $(BUMPS21_TOP)/final.def &: $(BUMPS21)/.stamp/top $(RECOVER20_TOP)/final.odb
	mkdir -p $(BUMPS21_TOP)
	@echo final.def; env START_DB=$(CURDIR)/$(RECOVER20_TOP)/final.odb OUT_DIR=$(CURDIR)/$(BUMPS21_TOP) \
	  BUMP_PITCH=$(TOP_BUMP_PITCH) BUMP_LANDING=$(TOP_BUMP_LANDING) \
	  $(call run_layout,flow/top/bumps.tcl,$(BUMPS21_TOP)/bumps.log)
	grep -E '^bumps: ' $(BUMPS21_TOP)/bumps.log

$(BUMPS21_TOP)/final.v: $(RECOVER20_TOP)/final.v
	mkdir -p $(@D) && cp $< $@

$(BUMPS21_TOP)/reports/3_scan_chains.rpt: $(RECOVER20_TOP)/reports/3_scan_chains.rpt
	mkdir -p $(@D) && cp $< $@

$(BUMPS21_TOP)/final.gds: $(BUMPS21_TOP)/final.def $(RECOVER20_TILE)/final.gds $(RECOVER20_TILE)/hxe_tile.lef flow/common/gds.py
	klayout -zz -r flow/common/gds.py -rd tech_file=$(PLATFORM)/KLayout/asap7.lyt \
	  -rd lef_files='$(PLATFORM)/lef/asap7_tech_1x_201209.lef $(call vt_lefs,$(SPEED_VT)) $(CURDIR)/$(RECOVER20_TILE)/hxe_tile.lef $(SRAM_LEF)' \
	  -rd gds_files='$(foreach vt,$(SPEED_VT),$(PLATFORM)/gds/asap7sc7p5t_28_$(subst RVT,R,$(subst LVT,L,$(vt)))_220121a.gds)' \
	  -rd block_files=$(RECOVER20_TILE)/final.gds -rd allow_empty='$(TOP_GDS_ALLOW_EMPTY)' \
	  -rd def_file=$(BUMPS21_TOP)/final.def -rd design=$(TOP_DESIGN) -rd out_file=$(BUMPS21_TOP)/final.tmp.gds \
	  > $(BUMPS21_TOP)/6_gds.log 2>&1 || { tail -n 20 $(BUMPS21_TOP)/6_gds.log; exit 1; }
	mv $(BUMPS21_TOP)/final.tmp.gds $@

bumps21-top: $(BUMPS21_TOP)/final.gds $(BUMPS21_TOP)/final.v $(BUMPS21_TOP)/reports/3_scan_chains.rpt

# The top's sign-off reads the bumps' sources from a committed file, which
# must be the one that the bump table of the built layout gives.
TOP_POWER_SOURCES = signoff/hxe_top.power21.toml

.PHONY: bump-sources check-bump-sources check-bump-sources-wrong

bump-sources: $(BUMPS21_TOP)/final.def scripts/bump_sources.py
	python3 scripts/bump_sources.py $(BUMPS21_TOP)/bumps.tsv $(TOP_POWER_SOURCES)

check-bump-sources: $(BUMPS21_TOP)/final.def scripts/bump_sources.py
	python3 scripts/bump_sources.py $(BUMPS21_TOP)/bumps.tsv $(BUMPS21)/power_sources.toml
	cmp $(BUMPS21)/power_sources.toml $(TOP_POWER_SOURCES)
	@echo "PASS bump sources: $(TOP_POWER_SOURCES) is that of $(BUMPS21_TOP)/bumps.tsv"

# the 2.0 sources must not pass for those of the layout
check-bump-sources-wrong: $(BUMPS21_TOP)/final.def
	! $(MAKE) --no-print-directory check-bump-sources TOP_POWER_SOURCES=signoff/hxe_top.power20.toml \
	  > $(BUMPS21)/wrong.log 2>&1
	grep -q 'differ' $(BUMPS21)/wrong.log

# picture of the bumps and the M8 and M9 straps, kept as runs/img/top21_bumps.png
.PHONY: bumps21-picture

$(BUMPS21)/top21_bumps.png: $(BUMPS21_TOP)/final.def flow/top/bumps_picture.py
	klayout -zz -r flow/top/bumps_picture.py -rd def_file=$(BUMPS21_TOP)/final.def \
	  -rd bumps=$(BUMPS21_TOP)/bumps.tsv -rd out_file=$@ > $(BUMPS21)/picture.log 2>&1 \
	  || { tail -n 20 $(BUMPS21)/picture.log; exit 1; }
	test -s $@

bumps21-picture: $(BUMPS21)/top21_bumps.png

# Only M9, the cuts onto M8 and the supply pins may differ from the 2.0 top.
# Sign-off's frozen table holds the layers below M8, since it counts the cuts
# onto M8 as M8. The wrong case moves one M8 strap by 10 nm in a copy.
.PHONY: check-bump-change check-bump-change-wrong

check-bump-change: $(RECOVER20_TOP)/final.def $(BUMPS21_TOP)/final.def scripts/check_bump_eco.py
	python3 scripts/check_bump_eco.py $(RECOVER20_TOP)/final.def $(BUMPS21_TOP)/final.def

check-bump-change-wrong: $(RECOVER20_TOP)/final.def $(BUMPS21_TOP)/final.def scripts/check_bump_eco.py
	mkdir -p $(BUMPS21)/wrong
	awk '!moved && / NEW M8 2000 \+ SHAPE STRIPE / { $$(NF - 1) = $$(NF - 1) + 10; moved = 1 } { print }' \
	  $(BUMPS21_TOP)/final.def > $(BUMPS21)/wrong/final.def
	! python3 scripts/check_bump_eco.py $(RECOVER20_TOP)/final.def $(BUMPS21)/wrong/final.def > $(BUMPS21)/wrong/check.txt
	tail -n 1 $(BUMPS21)/wrong/check.txt
	grep -q '^FAIL bump change: .*' $(BUMPS21)/wrong/check.txt
	grep -q 'lost .NEW M8 2000' $(BUMPS21)/wrong/check.txt
