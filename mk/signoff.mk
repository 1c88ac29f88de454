SIGNOFF_RUN_CORES = 8

# The release bars apply: nothing may stand open, and the main figures must
# lie within 2% of runs/signoff.csv.
SIGNOFF_RUN_OPTIONS = --release

.PHONY: signoff signoff-tile signoff-top signoff-scripts

# Every level is built to GDS and judged whole, the tile first because the
# top's levels check reads the tile's report. The project's own checks run
# after both, with -k so that one miss does not hide the others.
signoff: signoff-top
	$(MAKE) -k signoff-scripts

signoff-tile: final-tile views-tile
	$(SIGNOFF) run signoff/hxe_tile.toml $(SIGNOFF_RUN_OPTIONS) -j $(SIGNOFF_RUN_CORES) --out $(BUILD)/signoff/hxe_tile

signoff-top: signoff-tile final-top
	$(SIGNOFF) run signoff/hxe_top.toml $(SIGNOFF_RUN_OPTIONS) -j $(SIGNOFF_RUN_CORES) --out $(BUILD)/signoff/hxe_top

signoff-scripts: checks project-final-checks check-shift-tile check-shift-tile-flip check-shift-top \
  check-capture check-capture-three shift-power check-combined-ir check-combined-ir-tight check-final-floorplan

.PHONY: check-final-floorplan
check-final-floorplan: $(TILE)/final.gds check-top
	python3 scripts/check_floorplan.py $(TILE)/final.def --settings flow/tile/config.mk
