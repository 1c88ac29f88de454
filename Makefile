FLOW_HOME ?= /opt/orfs/flow
PLATFORM = $(FLOW_HOME)/platforms/asap7
NLDM = $(PLATFORM)/lib/NLDM
THREADS = 8

BUILD = build
TILE = $(BUILD)/tile
TOP = $(BUILD)/top
STAMP = scripts/stamp.py

.DELETE_ON_ERROR:
.PHONY: all synth-tile floorplan-tile place-tile views-tile eq-tile eq-tile-scan eq-tile-place \
  synth-top floorplan-top place-top pictures ci ci-flow model FORCE

all: place-top

include tools/tools.mk
include tools/checks.mk
include flow/tile/config.mk
include flow/top/config.mk
-include mk/ci.mk
-include model/murphi/model.mk

# libraries by corner
vt_libs = $(foreach vt,$(2),$(wildcard \
  $(NLDM)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(NLDM)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(NLDM)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(NLDM)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(NLDM)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib))
vt_lefs = $(foreach vt,$(1),$(PLATFORM)/lef/asap7sc7p5t_28_$(subst SLVT,SL,$(subst LVT,L,$(subst RVT,R,$(vt))))_1x_220121a.lef)

# Flops without a scan twin, latches and the smallest drive strengths are
# kept out. Scan flops come only from the swap after the floorplan. The flop
# with asynchronous clear stays for the reset synchronizers, which are not
# scanned.
SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* DFFLQN* DHL* DLL* ICG*
PNR_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFLQN* DHL* DLL* ICG*

common_env = FLOW_DIR=$(CURDIR)/flow PLATFORM_DIR=$(PLATFORM) THREADS=$(THREADS) \
  TECH_LEF=$(PLATFORM)/lef/asap7_tech_1x_201209.lef PLACE_SITE=asap7sc7p5t \
  PNR_DONT_USE='$(PNR_DONT_USE)' SDC_READ_DIR=/opt/signoff

# tile

TILE_LIBS = $(call vt_libs,SS,$(TILE_VT))
TILE_ENV = $(common_env) DESIGN=$(TILE_DESIGN) OUT_DIR=$(CURDIR)/$(TILE) \
  CELL_LEFS='$(call vt_lefs,$(TILE_VT))' LIB_FILES='$(TILE_LIBS)' \
  SDC_FILE=$(CURDIR)/$(TILE_SDC) NETLIST=$(CURDIR)/$(TILE)/1_synth.v \
  SIGNAL_LAYERS=$(TILE_SIGNAL_LAYERS)

synth-tile: $(TILE)/1_synth.v
floorplan-tile: $(TILE)/2_pdn.odb
place-tile: $(TILE)/3_place.odb
views-tile: $(TILE)/hxe_tile.lef $(TILE)/hxe_tile_ss.lib $(TILE)/hxe_tile_tt.lib $(TILE)/hxe_tile_ff.lib
eq-tile: $(TILE)/eq_synth/pass
eq-tile-scan: $(TILE)/eq_scan/pass
eq-tile-place: $(TILE)/eq_place/pass

$(TILE)/.stamp/synth: $(TILE_RTL) $(TILE_SDC) tools/synth.tcl FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) -- $(TILE_LIBS) $(SYNTH_DONT_USE) $(TILE_SYNTH_EFFORT)

$(TILE)/1_synth.v: $(TILE)/.stamp/synth
	mkdir -p $(TILE)/reports
	@echo $(notdir $@); env $(TILE_ENV) OUT_DIR=$(CURDIR)/$(TILE)/reports NETLIST=$(CURDIR)/$@.tmp \
	  RTL_FILES='$(TILE_RTL)' RTL_INCLUDE=rtl DONT_USE='$(SYNTH_DONT_USE)' \
	  SYNTH_EFFORT=$(TILE_SYNTH_EFFORT) MEMORY_LIMIT_BITS=4096 \
	  $(call run_synth,$(TILE)/1_synth.log)
	rm -rf $(TILE)/1_synth.stages && mv $(TILE)/reports/stages $(TILE)/1_synth.stages
	@python3 scripts/cell_report.py $@.tmp $(TILE_LIBS) > $(TILE)/reports/1_synth_cells.txt
	mv $@.tmp $@
	cp $@ $(TILE)/synth.v

$(TILE)/.stamp/floorplan: $(TILE)/1_synth.v $(TILE_SDC) flow/tile/setup.tcl flow/tile/floorplan.tcl \
    flow/common/platform.tcl flow/common/design.tcl flow/common/scan_swap.tcl flow/common/pins.tcl \
    flow/common/regions.tcl FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) -- $(TILE_UTILIZATION) $(TILE_ASPECT) $(TILE_MARGIN) \
	  $(TILE_PIN_LAYER) $(TILE_TAP_DISTANCE) $(TILE_SCAN_ENABLE) $(TILE_SCAN_EXCLUDE) $(TILE_SIGNAL_LAYERS) \
	  $(TILE_COEF_DENSITY) $(TILE_COEF_INSTANCES)

$(TILE)/2_floorplan.odb: $(TILE)/.stamp/floorplan
	@echo $(notdir $@); env $(TILE_ENV) CORE_UTILIZATION=$(TILE_UTILIZATION) DIE_ASPECT=$(TILE_ASPECT) \
	  CORE_MARGIN=$(TILE_MARGIN) PIN_LAYER=$(TILE_PIN_LAYER) TAP_DISTANCE=$(TILE_TAP_DISTANCE) \
	  TAP_CELL=TAPCELL_ASAP7_75t_R SCAN_ENABLE_NET=$(TILE_SCAN_ENABLE) \
	  SCAN_EXCLUDE='$(TILE_SCAN_EXCLUDE)' SCAN_TIE_CELL=TIELOx1_ASAP7_75t_R SCAN_TIE_GROUP=16 \
	  COEF_DENSITY=$(TILE_COEF_DENSITY) COEF_INSTANCES='$(TILE_COEF_INSTANCES)' \
	  $(call run_layout,flow/tile/floorplan.tcl,$(TILE)/2_floorplan.log)

$(TILE)/.stamp/pdn: $(TILE)/2_floorplan.odb flow/tile/pdn.tcl flow/common/platform.tcl FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) -- $(TILE_STRAP_PITCH)

$(TILE)/2_pdn.odb: $(TILE)/.stamp/pdn
	@echo $(notdir $@); env $(TILE_ENV) STRAP_PITCH=$(TILE_STRAP_PITCH) \
	  $(call run_layout,flow/tile/pdn.tcl,$(TILE)/2_pdn.log)

$(TILE)/.stamp/place: $(TILE)/2_pdn.odb $(TILE_SDC) flow/tile/place.tcl flow/common/platform.tcl \
    flow/common/design.tcl flow/common/report.tcl flow/common/checks.tcl FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) -- $(TILE_PLACE_DENSITY) $(TILE_PLACE_SEED)

$(TILE)/3_place.odb: $(TILE)/.stamp/place
	@echo $(notdir $@); env $(TILE_ENV) PLACE_DENSITY=$(TILE_PLACE_DENSITY) PLACE_SEED=$(TILE_PLACE_SEED) \
	  $(call run_layout,flow/tile/place.tcl,$(TILE)/3_place.log)
	@grep -A4 '^3_place:' $(TILE)/3_place.log

TILE_VIEW_ENV = $(TILE_ENV) SDC_NO_DRIVING_CELL=1 VIEW_SDC_FILE=$(CURDIR)/$(TILE_SDC)

$(TILE)/.stamp/views: $(TILE)/3_place.odb $(TILE_SDC) flow/tile/views.tcl flow/common/platform.tcl FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)

# Each corner is written in a session of its own, because with several corners
# loaded the fast view gets the slow clock-to-output, which hides hold misses
# at the top.
$(TILE)/hxe_tile_ss.lib $(TILE)/hxe_tile.lef &: $(TILE)/.stamp/views
	@echo $(notdir $@); env $(TILE_VIEW_ENV) VIEW_CORNER=ss \
	  $(call run_layout,flow/tile/views.tcl,$(TILE)/4_views_ss.log)

$(TILE)/hxe_tile_tt.lib: $(TILE)/.stamp/views
	@echo $(notdir $@); env $(TILE_VIEW_ENV) VIEW_CORNER=tt LIB_FILES='$(call vt_libs,TT,$(TILE_VT))' \
	  $(call run_layout,flow/tile/views.tcl,$(TILE)/4_views_tt.log)

$(TILE)/hxe_tile_ff.lib: $(TILE)/.stamp/views
	@echo $(notdir $@); env $(TILE_VIEW_ENV) VIEW_CORNER=ff LIB_FILES='$(call vt_libs,FF,$(TILE_VT))' \
	  $(call run_layout,flow/tile/views.tcl,$(TILE)/4_views_ff.log)

$(TILE)/eq_synth/pass: $(TILE)/1_synth.v
	$(call run_equivalence,$(TILE)/eq_synth,$(TILE_DESIGN),$(TILE)/1_synth.v,$(TILE_RTL),$(TILE)/1_synth.stages,$(TILE_CLOCKS),,$(TILE_LIBS))

# The netlists after the scan swap hold scan flops, so the enable is held off.
$(TILE)/eq_scan/pass: $(TILE)/2_floorplan.odb
	$(call run_equivalence,$(TILE)/eq_scan,$(TILE_DESIGN),$(TILE)/2_scan.v,$(TILE_RTL),$(TILE)/1_synth.stages,$(TILE_CLOCKS),$(TILE_SCAN_ENABLE): 0,$(TILE_LIBS))

$(TILE)/eq_place/pass: $(TILE)/3_place.odb
	$(call run_equivalence,$(TILE)/eq_place,$(TILE_DESIGN),$(TILE)/3_place.v,$(TILE_RTL),$(TILE)/1_synth.stages,$(TILE_CLOCKS),$(TILE_SCAN_ENABLE): 0,$(TILE_LIBS))

# top

TOP_LIBS = $(call vt_libs,SS,$(TOP_VT))
TOP_MACRO_LIBS = $(CURDIR)/$(TILE)/hxe_tile_ss.lib $(CURDIR)/$(SRAM_LIB)
TOP_ENV = $(common_env) DESIGN=$(TOP_DESIGN) OUT_DIR=$(CURDIR)/$(TOP) \
  CELL_LEFS='$(call vt_lefs,$(TOP_VT))' LIB_FILES='$(TOP_LIBS)' \
  MACRO_LEFS='$(CURDIR)/$(TILE)/hxe_tile.lef $(SRAM_LEF)' MACRO_LIBS='$(TOP_MACRO_LIBS)' \
  SDC_FILE=$(CURDIR)/$(TOP_SDC) NETLIST=$(CURDIR)/$(TOP)/1_synth.v \
  SIGNAL_LAYERS=$(TOP_SIGNAL_LAYERS)

synth-top: $(TOP)/1_synth.v
floorplan-top: $(TOP)/2_pdn.odb
place-top: $(TOP)/3_place.odb

$(SRAM_LIB): $(PLATFORM)/lib/NLDM/fakeregfile_128x64.lib
	python3 scripts/strip_power.py

$(TOP)/.stamp/synth: $(TOP_RTL) $(TOP_SDC) $(TILE)/hxe_tile_ss.lib $(SRAM_LIB) tools/synth.tcl FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) -- $(TOP_LIBS) $(SYNTH_DONT_USE) $(TOP_SYNTH_EFFORT) $(TOP_MEMORY_LIMIT_BITS)

$(TOP)/1_synth.v: $(TOP)/.stamp/synth
	mkdir -p $(TOP)/reports
	@echo $(notdir $@); env $(TOP_ENV) OUT_DIR=$(CURDIR)/$(TOP)/reports NETLIST=$(CURDIR)/$@.tmp \
	  RTL_FILES='$(TOP_RTL)' RTL_INCLUDE=rtl DONT_USE='$(SYNTH_DONT_USE)' \
	  SYNTH_EFFORT=$(TOP_SYNTH_EFFORT) MEMORY_LIMIT_BITS=$(TOP_MEMORY_LIMIT_BITS) \
	  $(call run_synth,$(TOP)/1_synth.log)
	rm -rf $(TOP)/1_synth.stages && mv $(TOP)/reports/stages $(TOP)/1_synth.stages
	@python3 scripts/cell_report.py $@.tmp $(TOP_LIBS) > $(TOP)/reports/1_synth_cells.txt
	mv $@.tmp $@
	cp $@ $(TOP)/synth.v

$(TOP)/.stamp/floorplan: $(TOP)/1_synth.v $(TOP_SDC) $(TILE)/hxe_tile.lef $(TILE)/hxe_tile_ss.lib \
    $(SRAM_LIB) flow/top/setup.tcl \
    flow/top/floorplan.tcl flow/common/platform.tcl flow/common/design.tcl flow/common/scan_swap.tcl \
    flow/common/pins.tcl flow/common/regions.tcl FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) -- $(TOP_MARGIN) $(TOP_TILE_GAP) $(TOP_MIDDLE_GAP) \
	  $(TOP_SPINE_CHANNEL) $(TOP_SRAM_CHANNEL) $(TOP_PIN_LAYER_ACROSS) $(TOP_PIN_LAYER_ALONG) \
	  $(TOP_TAP_DISTANCE) $(TOP_SCAN_ENABLE) $(TOP_SCAN_EXCLUDE) $(TOP_REGION_DENSITY)

$(TOP)/2_floorplan.odb: $(TOP)/.stamp/floorplan
	@echo $(notdir $@); env $(TOP_ENV) CORE_MARGIN=$(TOP_MARGIN) TILE_GAP=$(TOP_TILE_GAP) \
	  MIDDLE_GAP=$(TOP_MIDDLE_GAP) SPINE_CHANNEL=$(TOP_SPINE_CHANNEL) SRAM_CHANNEL=$(TOP_SRAM_CHANNEL) \
	  PIN_LAYER_ACROSS=$(TOP_PIN_LAYER_ACROSS) PIN_LAYER_ALONG=$(TOP_PIN_LAYER_ALONG) \
	  TAP_DISTANCE=$(TOP_TAP_DISTANCE) TAP_CELL=TAPCELL_ASAP7_75t_R \
	  REGION_DENSITY=$(TOP_REGION_DENSITY) \
	  SCAN_ENABLE_REGISTER='$(TOP_SCAN_ENABLE)' SCAN_ENABLE_DRIVER=INVx4_ASAP7_75t_R \
	  SCAN_EXCLUDE='$(TOP_SCAN_EXCLUDE)' SCAN_TIE_CELL=TIELOx1_ASAP7_75t_R SCAN_TIE_GROUP=16 \
	  $(call run_layout,flow/top/floorplan.tcl,$(TOP)/2_floorplan.log)

$(TOP)/.stamp/pdn: $(TOP)/2_floorplan.odb flow/top/pdn.tcl flow/common/platform.tcl FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) -- $(TOP_STRAP_PITCH) $(TOP_BUMP_PITCH)

$(TOP)/2_pdn.odb: $(TOP)/.stamp/pdn
	@echo $(notdir $@); env $(TOP_ENV) STRAP_PITCH=$(TOP_STRAP_PITCH) BUMP_PITCH=$(TOP_BUMP_PITCH) \
	  $(call run_layout,flow/top/pdn.tcl,$(TOP)/2_pdn.log)

$(TOP)/.stamp/place: $(TOP)/2_pdn.odb $(TOP_SDC) $(TILE)/hxe_tile_ss.lib $(SRAM_LIB) flow/top/place.tcl \
    flow/common/platform.tcl \
    flow/common/design.tcl flow/common/report.tcl flow/common/checks.tcl FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) -- $(TOP_PLACE_DENSITY) $(TOP_PLACE_SEED) $(TOP_UNTIMED_PORTS)

$(TOP)/3_place.odb: $(TOP)/.stamp/place
	@echo $(notdir $@); env $(TOP_ENV) PLACE_DENSITY=$(TOP_PLACE_DENSITY) PLACE_SEED=$(TOP_PLACE_SEED) \
	  UNTIMED_PORTS='$(TOP_UNTIMED_PORTS)' \
	  $(call run_layout,flow/top/place.tcl,$(TOP)/3_place.log)
	@grep -A4 '^3_place:' $(TOP)/3_place.log

# pictures

pictures: $(TILE)/tile.png $(TOP)/top.png

picture_env = QT_QPA_PLATFORM=offscreen TECH_LEF=$(PLATFORM)/lef/asap7_tech_1x_201209.lef

$(TILE)/tile.png: $(TILE)/3_place.odb flow/common/picture.tcl
	$(picture_env) CELL_LEFS='$(call vt_lefs,$(TILE_VT))' DEF_FILE=$(TILE)/3_place.def \
	  HIGHLIGHT='u_lane0.* u_lane1.* u_coef.* u_ctrl.* scan_tie_*' \
	  RESOLUTION=0.05 PICTURE=$@ CONGESTION_PICTURE=$(TILE)/tile_congestion.png \
	  openroad -exit flow/common/picture.tcl > $(TILE)/picture.log 2>&1

$(TOP)/top.png: $(TOP)/3_place.odb flow/common/picture.tcl
	$(picture_env) CELL_LEFS='$(call vt_lefs,$(TOP_VT))' DEF_FILE=$(TOP)/3_place.def \
	  MACRO_LEFS='$(TILE)/hxe_tile.lef $(SRAM_LEF)' \
	  HIGHLIGHT='u_coll.* u_bank* u_dist.* u_seq.* u_seq_shadow.* u_regs.* u_test_clock.* scan_tie_*' \
	  RESOLUTION=0.2 PICTURE=$@ CONGESTION_PICTURE=$(TOP)/top_congestion.png \
	  openroad -exit flow/common/picture.tcl > $(TOP)/picture.log 2>&1

# continuous integration

ci-flow: eq-tile eq-tile-place

ci: ci-flow ci-signoff ci-early ci-check

FORCE:
