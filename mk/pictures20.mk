# Pictures of the 2.0 layouts with the functional clock gates and their
# flops marked: the gates in the first highlight colour, and the flops of
# each gate in one of seven others, dealt out in the gates' name order
# (scripts/gate_groups.py writes the lists and a table of gate, colour and
# flop count beside each picture). The top shows the spine's gates; the
# tiles are its blocks.

PICTURES20 = $(BUILD)/pictures20

.PHONY: pictures20

# $(1) level name, $(2) final folder, $(3) module
define gate_groups_rule
$(PICTURES20)/$(1)/gates.tsv: $(2)/final.v scripts/gate_groups.py scripts/gated_clock.py
	python3 scripts/gate_groups.py --netlist $(2)/final.v --module $(3) --lib $$(GATED_CLOCK_LIBS) \
	  --exclude '$$(GATED_CLOCK_EXCLUDE)' --out $(PICTURES20)/$(1)
endef
$(eval $(call gate_groups_rule,tile,$(RELEASE_TILE),$(TILE_DESIGN)))
$(eval $(call gate_groups_rule,top,$(RELEASE_TOP),$(TOP_DESIGN)))

gate_group_files = $(PICTURES20)/$(1)/gates.txt $(foreach colour,1 2 3 4 5 6 7,$(PICTURES20)/$(1)/groups_$(colour).txt)

$(PICTURES20)/tile/tile_gates.png: $(RELEASE_TILE)/final.def $(PICTURES20)/tile/gates.tsv flow/common/picture.tcl
	$(picture_env) CELL_LEFS='$(call vt_lefs,$(SPEED_VT))' DEF_FILE=$(RELEASE_TILE)/final.def HIGHLIGHT='' \
	  HIGHLIGHT_FILES='$(call gate_group_files,tile)' \
	  RESOLUTION=0.05 PICTURE=$@ CONGESTION_PICTURE=$(PICTURES20)/tile/tile_congestion.png \
	  openroad -exit flow/common/picture.tcl > $(PICTURES20)/tile/picture.log 2>&1

$(PICTURES20)/top/top_gates.png: $(RELEASE_TOP)/final.def $(PICTURES20)/top/gates.tsv $(RELEASE_TILE)/hxe_tile.lef \
    flow/common/picture.tcl
	$(picture_env) CELL_LEFS='$(call vt_lefs,$(SPEED_VT))' DEF_FILE=$(RELEASE_TOP)/final.def \
	  MACRO_LEFS='$(RELEASE_TILE)/hxe_tile.lef $(SRAM_LEF)' HIGHLIGHT='' \
	  HIGHLIGHT_FILES='$(call gate_group_files,top)' \
	  RESOLUTION=0.2 PICTURE=$@ CONGESTION_PICTURE=$(PICTURES20)/top/top_congestion.png \
	  openroad -exit flow/common/picture.tcl > $(PICTURES20)/top/picture.log 2>&1

pictures20: $(PICTURES20)/tile/tile_gates.png $(PICTURES20)/top/top_gates.png
