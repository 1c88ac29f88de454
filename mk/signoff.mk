SIGNOFF_RUN_CORES = 8

# The release bars apply: nothing may stand open, and the main figures must
# lie within 2% of runs/signoff.csv.
SIGNOFF_RUN_OPTIONS = --release

.PHONY: signoff signoff-tile signoff-top signoff-scripts signoff-1.0 signoff-tile-1.0 signoff-top-1.0

# Release 1.1: the flow rebuilds both 1.0 layouts from rtl/ and checks them
# against the 1.0 DEFs, the ECO stages build the release on them, and each
# level is judged by its ECO configuration, the tile first because the top's
# levels check reads the tile's report. The project's own checks run after
# both, with -k so that one miss does not hide the others.
signoff: signoff-top
	$(MAKE) -k signoff-scripts

signoff-tile: eco-src eco-tile
	$(SIGNOFF) run signoff/eco/hxe_tile.toml $(SIGNOFF_RUN_OPTIONS) -j $(SIGNOFF_RUN_CORES) --out $(RELEASE_SIGNOFF)/hxe_tile

signoff-top: signoff-tile eco-top
	$(SIGNOFF) run signoff/eco/hxe_top.toml $(SIGNOFF_RUN_OPTIONS) -j $(SIGNOFF_RUN_CORES) --out $(RELEASE_SIGNOFF)/hxe_top

signoff-scripts: checks project-final-checks check-shift-tile check-shift-tile-flip check-shift-top \
  check-capture check-capture-three shift-power check-combined-ir check-combined-ir-tight check-final-floorplan \
  check-coef-reset check-coef-reset-tile check-coef-reset-top eq-eco-tile

# Release 1.0 as it was signed off, from rtl/ alone.
signoff-1.0: signoff-top-1.0

signoff-tile-1.0: final-tile views-tile
	$(SIGNOFF) run signoff/hxe_tile.toml $(SIGNOFF_RUN_OPTIONS) -j $(SIGNOFF_RUN_CORES) --out $(BUILD)/signoff/hxe_tile

signoff-top-1.0: signoff-tile-1.0 final-top
	$(SIGNOFF) run signoff/hxe_top.toml $(SIGNOFF_RUN_OPTIONS) -j $(SIGNOFF_RUN_CORES) --out $(BUILD)/signoff/hxe_top

.PHONY: check-final-floorplan
check-final-floorplan: eco-tile check-top
	python3 scripts/check_floorplan.py $(RELEASE_TILE)/final.def --settings flow/tile/config.mk
