SIGNOFF_RUN_CORES = 8

# The release bars apply: nothing may stand open, and the main figures must
# lie within 2% of runs/signoff.csv.
SIGNOFF_RUN_OPTIONS = --release

.PHONY: signoff signoff-tile signoff-top signoff-scripts signoff-1.0 signoff-tile-1.0 signoff-top-1.0 \
  signoff-1.1 signoff-tile-1.1 signoff-top-1.1

# Release 1.2: the flow rebuilds the 1.0 layouts from rtl/ and checks them
# against the 1.0 DEFs, the 1.1 ECO builds on them and is checked against the
# 1.1 DEFs, and the power-recovery stage builds the release. Each level is
# judged by its 1.2 configuration, the tile first because the top's levels
# check reads the tile's report. The project's own checks run after both,
# with -k so that one miss does not hide the others.
signoff: signoff-top
	$(MAKE) -k signoff-scripts

signoff-tile: eco-src recovery-tile
	$(SIGNOFF) run signoff/recovery/hxe_tile.toml $(SIGNOFF_RUN_OPTIONS) -j $(SIGNOFF_RUN_CORES) --out $(RELEASE_SIGNOFF)/hxe_tile

signoff-top: signoff-tile recovery-top
	$(SIGNOFF) run signoff/recovery/hxe_top.toml $(SIGNOFF_RUN_OPTIONS) -j $(SIGNOFF_RUN_CORES) --out $(RELEASE_SIGNOFF)/hxe_top

signoff-scripts: checks project-final-checks check-shift-tile check-shift-tile-flip check-shift-top \
  check-capture check-capture-three shift-power shift-power-wrong check-combined-ir check-combined-ir-tight \
  check-final-floorplan \
  check-coef-reset check-coef-reset-tile check-coef-reset-top eq-recovery-tile check-vt-pairs-wrong \
  eco-tile power-report power-report-missing

# Release 1.1 as it was signed off, on the 1.0 layouts rebuilt from rtl/.
signoff-1.1: signoff-top-1.1

signoff-tile-1.1: eco-src eco-tile
	$(SIGNOFF) run signoff/eco/hxe_tile.toml $(SIGNOFF_RUN_OPTIONS) -j $(SIGNOFF_RUN_CORES) --out $(BUILD)/signoff/eco/hxe_tile

signoff-top-1.1: signoff-tile-1.1 eco-top
	$(SIGNOFF) run signoff/eco/hxe_top.toml $(SIGNOFF_RUN_OPTIONS) -j $(SIGNOFF_RUN_CORES) --out $(BUILD)/signoff/eco/hxe_top

# Release 1.0 as it was signed off, from rtl/ alone.
signoff-1.0: signoff-top-1.0

signoff-tile-1.0: final-tile views-tile
	$(SIGNOFF) run signoff/hxe_tile.toml $(SIGNOFF_RUN_OPTIONS) -j $(SIGNOFF_RUN_CORES) --out $(BUILD)/signoff/hxe_tile

signoff-top-1.0: signoff-tile-1.0 final-top
	$(SIGNOFF) run signoff/hxe_top.toml $(SIGNOFF_RUN_OPTIONS) -j $(SIGNOFF_RUN_CORES) --out $(BUILD)/signoff/hxe_top

.PHONY: check-final-floorplan
check-final-floorplan: recovery-tile check-top
	python3 scripts/check_floorplan.py $(RELEASE_TILE)/final.def --settings flow/tile/config.mk
