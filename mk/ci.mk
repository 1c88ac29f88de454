SIGNOFF ?= signoff
SIGNOFF_CORES = 4
CI_OUT = $(BUILD)/ci
CI_SIGNOFF_CHECKS = lock,design,bench,coverage,mutants

.PHONY: ci ci-model ci-signoff ci-flow20 ci-early ci-check ci-gating

ci: ci-model ci-signoff ci-flow20 ci-early ci-check ci-gating

ci-model:
	python3 model/secded.py
	python3 -m pytest -q tests/test_model.py

# the bench, coverage and mutants of the release, on the patched sources of 2.1
ci-signoff: rel21-src
	$(SIGNOFF) run $(RELEASE_CONFIGS)/hxe_top.toml -j $(SIGNOFF_CORES) --only $(CI_SIGNOFF_CHECKS) --out $(CI_OUT)/signoff_top

# the flow through placement of the release's layouts, which are those of
# 2.0, and its equivalence, in the make of its own
ci-flow20: rel20-src
	$(call rel20_flow,$(REL20),$(REL20_SRC)/rtl,eq-tile eq-tile-place)

# one early run at a time; the top reads the tile's views at every corner
ci-early: rel20-src rel21-src
	$(call rel20_flow,$(REL20),$(REL20_SRC)/rtl,scan-tile views-tile synth-top)
	$(SIGNOFF) run $(RELEASE_CONFIGS)/hxe_tile.toml -j $(SIGNOFF_CORES) --early $(REL20_TILE)/3_scan.def --out $(CI_OUT)/early_tile
	$(SIGNOFF) run $(RELEASE_CONFIGS)/hxe_top.toml -j $(SIGNOFF_CORES) --early $(REL20_TOP)/synth.v --out $(CI_OUT)/early_top

# the bad case must fail on exactly the faults that its generator plants
floorplan_faults = FLOORPLAN FAIL: set:util, set:layers, aspect, utilization, pins:layers, pins:south, scan:length

ci-check: ci-early
	mkdir -p $(CI_OUT)
	python3 tests/cases/make_floorplan_cases.py
	python3 scripts/check_floorplan.py tests/cases/floorplan_good.def --settings tests/cases/floorplan_good.mk
	python3 scripts/check_floorplan.py tests/cases/floorplan_bad.def --settings tests/cases/floorplan_bad.mk \
	  > $(CI_OUT)/floorplan_bad.txt || true
	grep -qx '$(floorplan_faults)' $(CI_OUT)/floorplan_bad.txt
	python3 scripts/check_floorplan.py $(REL20_TILE)/3_scan.def --settings flow/tile/config.mk

# the register port test and the enable mutants of release 2.0
ci-gating: check-reg-port check-reg-port-wrong gating-mutants
