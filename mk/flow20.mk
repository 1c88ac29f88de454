# Release 2.0 is laid out anew from its RTL through the stages of release
# 1.0, at the 1.25 GHz grade's constraints and in the tile outline that the
# chip holds since 1.0 (187 rows of 1,324 sites), so that its pins stay.
# The stages run in a make of their own on the 2.0 copy of the RTL.

REL20_TILE = $(REL20)/tile
REL20_TOP = $(REL20)/top
REL20_TILE_CORE_ROWS = 187
REL20_TILE_CORE_SITES = 1324
REL20_GRADE = 1.25ghz
REL20_FLOW_THREADS = 8

# Synthesis builds small and-or terms from the larger and-or cells by putting
# one signal on two of their inputs (AO32 with A2 and A3 joined, 2,585 such
# cells in the 1.5 tile's netlist). Timing reads those inputs one at a time,
# while both switch in the silicon. Barring the cells leaves 62 such cells
# for 1% more area (run joint-1).
REL20_JOINED_CELLS = AO32* AO33* AO331* AO332* AO333* OA33* OA331* OA332* OA333*
REL20_SYNTH_DONT_USE = $(SYNTH_DONT_USE) $(REL20_JOINED_CELLS)
REL20_PNR_DONT_USE = $(PNR_DONT_USE) $(REL20_JOINED_CELLS)

# The gates took the hold selects off the output buffer's entries, so each
# entry's D pin is one wire from the beat register, and the spine's hold
# repair put 4,856 buffers there, 9.3% of its cell area with the 2x drive
# buffers alone. The top's stages free the kit's hold buffers (HB1xp67 to
# HB4xp67), which the bar on the small drives (*xp*) held out: every other
# small drive stays barred (run layout20-3).
REL20_TOP_PNR_DONT_USE = $(filter-out *xp*_ASAP7*,$(REL20_PNR_DONT_USE)) \
  $(addsuffix xp*_ASAP7*,A* HA* I* M* N* O* X*)

# $(1) build folder, $(2) RTL folder, $(3) targets
rel20_flow = env $(GRADE_ENV.$(REL20_GRADE)) $(MAKE) --no-print-directory THREADS=$(REL20_FLOW_THREADS) \
  TILE=$(1)/tile TOP=$(1)/top RTL_DIR=$(2) TILE_SHARED_RTL=hxe_clock_gate.sv \
  TILE_CORE_ROWS=$(REL20_TILE_CORE_ROWS) TILE_CORE_SITES=$(REL20_TILE_CORE_SITES) \
  SYNTH_DONT_USE='$(REL20_SYNTH_DONT_USE)' PNR_DONT_USE='$(REL20_PNR_DONT_USE)' \
  TOP_PNR_DONT_USE='$(REL20_TOP_PNR_DONT_USE)' $(3)

.PHONY: tile20 top20 flow20-base-tile flow20-base-top

tile20: $(REL20_SRC)/.done $(REL20_DESIGNS)
	$(call rel20_flow,$(REL20),$(REL20_SRC)/rtl,final-tile views-tile eq-tile)

top20: tile20
	$(call rel20_flow,$(REL20),$(REL20_SRC)/rtl,final-top check-top)

# the 1.5 RTL through the same stages, as the ungated reference
flow20-base-tile: $(REL15_SRC)/.done
	$(call rel20_flow,$(BUILD)/rel20_base,$(REL15_SRC)/rtl,final-tile views-tile)

flow20-base-top: flow20-base-tile
	$(call rel20_flow,$(BUILD)/rel20_base,$(REL15_SRC)/rtl,final-top check-top)
