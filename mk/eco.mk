# Release 1.1 is an ECO on the 1.0 layouts. The RTL and tests of 1.0 stay in
# rtl/, tb/ and tests/ and rebuild the 1.0 databases; the changes of 1.1 are
# patches in eco/, applied in order to a copy of those folders.

ECO = $(BUILD)/eco
ECO_SRC = $(ECO)/src
ECO_PATCHES = $(sort $(wildcard eco/*.patch))
ECO_DESIGNS = $(ECO)/designs/hxe_tile.json $(ECO)/designs/hxe_top.json
ECO_SOURCES = $(sort $(wildcard rtl/*.sv tb/*.sv tb/models/*.sv tests/sim/*.sv))

.PHONY: eco-src check-start-tile check-start-top

# The ECO starts from the 1.0 layouts, rebuilt from rtl/ by the flow. Each
# must equal the DEF of release 1.0 (eco/start.md5) byte for byte.
check-start-tile: $(TILE)/final.def
	grep ' $(TILE)/final.def$$' eco/start.md5 | md5sum -c -

check-start-top: $(TOP)/final.def
	grep ' $(TOP)/final.def$$' eco/start.md5 | md5sum -c -

eco-src: $(ECO_SRC)/.done $(ECO_DESIGNS)

$(ECO)/.stamp/src: $(ECO_SOURCES) $(ECO_PATCHES) FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)

$(ECO_SRC)/.done: $(ECO)/.stamp/src
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)/tests
	cp -r rtl tb $(ECO_SRC)/
	cp -r tests/sim $(ECO_SRC)/tests/
	for patch in $(ECO_PATCHES); do \
	  patch -p1 -s --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || exit 1; \
	done
	touch $@


$(ECO)/designs/%.json: designs/%.json $(ECO_SRC)/.done scripts/eco_design.py
	mkdir -p $(dir $@)
	python3 scripts/eco_design.py $< $(ECO_SRC) $@

# tile: synthesis of the patched RTL

ECO_TILE = $(ECO)/tile
ECO_TILE_RTL = $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(TILE_RTL))

$(ECO)/.stamp/tile_synth: $(ECO_SRC)/.done $(TILE_SDC) tools/synth.tcl FORCE
	@$(STAMP) $@ $(ECO_TILE_RTL) $(TILE_SDC) tools/synth.tcl -- $(TILE_LIBS) $(SYNTH_DONT_USE) $(TILE_SYNTH_EFFORT)

$(ECO_TILE)/1_synth.v: $(ECO)/.stamp/tile_synth
	mkdir -p $(ECO_TILE)/reports
	@echo $(notdir $@); env $(TILE_ENV) OUT_DIR=$(CURDIR)/$(ECO_TILE)/reports NETLIST=$(CURDIR)/$@.tmp \
	  RTL_FILES='$(ECO_TILE_RTL)' RTL_INCLUDE=$(ECO_SRC)/rtl DONT_USE='$(SYNTH_DONT_USE)' \
	  SYNTH_EFFORT=$(TILE_SYNTH_EFFORT) MEMORY_LIMIT_BITS=4096 \
	  $(call run_synth,$(ECO_TILE)/1_synth.log)
	rm -rf $(ECO_TILE)/1_synth.stages && mv $(ECO_TILE)/reports/stages $(ECO_TILE)/1_synth.stages
	mv $@.tmp $@
	cp $@ $(ECO_TILE)/synth.v

# tile: the changed registers' cones, placed and routed on the 1.0 database

ECO_CELL_LEFS = $(call vt_lefs,$(TILE_VT))

$(ECO_TILE)/patch.tcl: $(ECO_TILE)/1_synth.v scripts/eco_cone.py flow/tile/config.mk
	python3 scripts/eco_cone.py $< $(TILE_DESIGN) $@.tmp $(TILE_ECO_REGISTERS) -- $(ECO_CELL_LEFS)
	mv $@.tmp $@

$(ECO)/.stamp/tile_eco: | check-start-tile

$(ECO)/.stamp/tile_eco: $(TILE)/final.odb $(ECO_TILE)/patch.tcl $(TILE_SCAN_SDC) flow/common/eco.tcl \
    flow/common/corners.tcl flow/common/design.tcl flow/common/report_corners.tcl flow/common/checks.tcl FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) -- $(TILE_FILL_CELLS) $(TILE_HOLD_MARGIN) $(TILE_ECO_HOLD_BUFFER) \
	  $(TILE_ECO_HOLD_BUFFERS_MAX) $(TILE_ECO_HOLD_MARGIN) $(TILE_ECO_FILL_WINDOW) $(TILE_CLOCK_LAYERS)

$(ECO_TILE)/final.odb $(ECO_TILE)/final.def $(ECO_TILE)/final.v &: $(ECO)/.stamp/tile_eco
	@echo $(notdir $@); env $(TILE_LATE_ENV) OUT_DIR=$(CURDIR)/$(ECO_TILE) START_DB=$(CURDIR)/$(TILE)/final.odb \
	  ECO_PATCH=$(CURDIR)/$(ECO_TILE)/patch.tcl ECO_HOLD_BUFFER=$(TILE_ECO_HOLD_BUFFER) ECO_HOLD_MARGIN=$(TILE_ECO_HOLD_MARGIN) \
	  ECO_HOLD_BUFFERS_MAX=$(TILE_ECO_HOLD_BUFFERS_MAX) HOLD_MARGIN=$(TILE_HOLD_MARGIN) \
	  FILL_CELLS='$(TILE_FILL_CELLS)' PHYSICAL_CELLS='$(TILE_FILL_CELLS) TAPCELL_ASAP7_75t_R' \
	  CLOCK_LAYERS=$(TILE_CLOCK_LAYERS) ECO_FILL_WINDOW=$(TILE_ECO_FILL_WINDOW) RCX_RULES=$(PLATFORM)/rcx_patterns.rules \
	  $(call run_layout,flow/common/eco.tcl,$(ECO_TILE)/eco.log)
	@grep -E '^(eco|6_eco):' -A9 $(ECO_TILE)/eco.log

$(ECO_TILE)/final.gds: $(ECO_TILE)/final.def flow/common/gds.py
	klayout -zz -r flow/common/gds.py -rd tech_file=$(PLATFORM)/KLayout/asap7.lyt \
	  -rd lef_files='$(PLATFORM)/lef/asap7_tech_1x_201209.lef $(call vt_lefs,$(TILE_VT))' \
	  -rd gds_files='$(foreach vt,$(TILE_VT),$(PLATFORM)/gds/asap7sc7p5t_28_$(subst RVT,R,$(subst LVT,L,$(vt)))_220121a.gds)' \
	  -rd def_file=$(ECO_TILE)/final.def -rd design=$(TILE_DESIGN) -rd out_file=$(ECO_TILE)/final.tmp.gds > $(ECO_TILE)/6_gds.log 2>&1 \
	  || { tail -n 20 $(ECO_TILE)/6_gds.log; exit 1; }
	mv $(ECO_TILE)/final.tmp.gds $@

# one corner a session, as for the 1.0 views
ECO_TILE_VIEW_ENV = $(TILE_VIEW_ENV) OUT_DIR=$(CURDIR)/$(ECO_TILE)

$(ECO)/.stamp/tile_views: $(ECO_TILE)/final.odb $(TILE_SDC) flow/tile/views.tcl flow/common/platform.tcl FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)

$(ECO_TILE)/hxe_tile_ss.lib $(ECO_TILE)/hxe_tile.lef &: $(ECO)/.stamp/tile_views
	@echo $(notdir $@); env $(ECO_TILE_VIEW_ENV) VIEW_CORNER=ss \
	  $(call run_layout,flow/tile/views.tcl,$(ECO_TILE)/4_views_ss.log)

$(ECO_TILE)/hxe_tile_tt.lib: $(ECO)/.stamp/tile_views
	@echo $(notdir $@); env $(ECO_TILE_VIEW_ENV) VIEW_CORNER=tt LIB_FILES='$(call vt_libs,TT,$(TILE_VT))' \
	  $(call run_layout,flow/tile/views.tcl,$(ECO_TILE)/4_views_tt.log)

$(ECO_TILE)/hxe_tile_ff.lib: $(ECO)/.stamp/tile_views
	@echo $(notdir $@); env $(ECO_TILE_VIEW_ENV) VIEW_CORNER=ff LIB_FILES='$(call vt_libs,FF,$(TILE_VT))' \
	  $(call run_layout,flow/tile/views.tcl,$(ECO_TILE)/4_views_ff.log)

ECO_TILE_VIEWS = $(ECO_TILE)/hxe_tile.lef $(ECO_TILE)/hxe_tile_ss.lib $(ECO_TILE)/hxe_tile_tt.lib $(ECO_TILE)/hxe_tile_ff.lib

# top: the 1.0 layout with the ECO tile's timing views and GDS

ECO_TOP = $(ECO)/top
ECO_TOP_ENV = $(TOP_ENV) OUT_DIR=$(CURDIR)/$(ECO_TOP) MACRO_LEFS='$(CURDIR)/$(ECO_TILE)/hxe_tile.lef $(SRAM_LEF)' \
  MACRO_LIBS='$(CURDIR)/$(ECO_TILE)/hxe_tile_ss.lib $(CURDIR)/$(SRAM_LIB)' \
  START_DEF=$(CURDIR)/$(TOP)/final.def PHYSICAL_CELLS='$(TOP_FILL_CELLS) TAPCELL_ASAP7_75t_R'

$(ECO)/.stamp/top: | check-start-top

$(ECO)/.stamp/top: $(TOP)/final.def $(ECO_TILE)/hxe_tile.lef $(ECO_TILE)/hxe_tile_ss.lib flow/top/eco.tcl flow/common/platform.tcl FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)

$(ECO_TOP)/final.odb $(ECO_TOP)/final.def $(ECO_TOP)/final.v &: $(ECO)/.stamp/top
	mkdir -p $(ECO_TOP)
	@echo $(notdir $@); env $(ECO_TOP_ENV) $(call run_layout,flow/top/eco.tcl,$(ECO_TOP)/eco.log)

$(ECO_TOP)/final.gds: $(ECO_TOP)/final.def $(ECO_TILE)/final.gds $(ECO_TILE)/hxe_tile.lef flow/common/gds.py
	klayout -zz -r flow/common/gds.py -rd tech_file=$(PLATFORM)/KLayout/asap7.lyt \
	  -rd lef_files='$(PLATFORM)/lef/asap7_tech_1x_201209.lef $(call vt_lefs,$(TOP_VT)) $(CURDIR)/$(ECO_TILE)/hxe_tile.lef $(SRAM_LEF)' \
	  -rd gds_files='$(foreach vt,$(TOP_VT),$(PLATFORM)/gds/asap7sc7p5t_28_$(subst RVT,R,$(subst LVT,L,$(vt)))_220121a.gds)' \
	  -rd block_files=$(ECO_TILE)/final.gds -rd allow_empty='$(TOP_GDS_ALLOW_EMPTY)' \
	  -rd def_file=$(ECO_TOP)/final.def -rd design=$(TOP_DESIGN) -rd out_file=$(ECO_TOP)/final.tmp.gds > $(ECO_TOP)/6_gds.log 2>&1 \
	  || { tail -n 20 $(ECO_TOP)/6_gds.log; exit 1; }
	mv $(ECO_TOP)/final.tmp.gds $@

.PHONY: eco-tile eco-top eco
eco-tile: $(ECO_TILE)/final.gds $(ECO_TILE_VIEWS) $(ECO_TILE)/reports/3_scan_chains.rpt
eco-top: $(ECO_TOP)/final.gds $(ECO_TOP)/reports/3_scan_chains.rpt
eco: eco-tile eco-top

# The ECO keeps every scan chain of the 1.0 layouts.
$(ECO_TILE)/reports/3_scan_chains.rpt: $(TILE)/reports/3_scan_chains.rpt
	mkdir -p $(@D) && cp $< $@

$(ECO_TOP)/reports/3_scan_chains.rpt: $(TOP)/reports/3_scan_chains.rpt
	mkdir -p $(@D) && cp $< $@

# picture of the ECO tile, the new cells and the coefficient store marked
$(ECO_TILE)/tile_eco.png: $(ECO_TILE)/final.def flow/common/picture.tcl
	$(picture_env) CELL_LEFS='$(call vt_lefs,$(TILE_VT))' DEF_FILE=$(ECO_TILE)/final.def \
	  HIGHLIGHT='eco_* u_coef.* input643' \
	  RESOLUTION=0.05 PICTURE=$@ CONGESTION_PICTURE=$(ECO_TILE)/tile_eco_congestion.png \
	  openroad -exit flow/common/picture.tcl > $(ECO_TILE)/picture.log 2>&1

# equivalence of the ECO tile's netlist with the patched RTL
.PHONY: eq-eco-tile
eq-eco-tile: $(ECO_TILE)/eq_final/pass

$(ECO_TILE)/eq_final/pass: $(ECO_TILE)/final.v $(ECO_TILE)/1_synth.v
	$(call run_equivalence,$(ECO_TILE)/eq_final,$(TILE_DESIGN),$(ECO_TILE)/final.v,$(ECO_TILE_RTL),$(ECO_TILE)/1_synth.stages,$(TILE_CLOCKS),$(TILE_SCAN_ENABLE): 0,$(TILE_LIBS),scan_out)
