FLOW_HOME ?= /opt/orfs/flow
PLATFORM = $(FLOW_HOME)/platforms/asap7
NLDM = $(PLATFORM)/lib/NLDM
THREADS = 8

BUILD = build
TILE = $(BUILD)/tile
TOP = $(BUILD)/top

# Release 2.1 keeps the 2.0 tile and draws the 2.0 top's bump grid anew, on
# the 2.0 RTL with the 2.1 patches. The checks and the hand-off read its
# tile, top and sign-off runs and its sources. The 2.0 top was laid out on
# the views of the 2.0 tile's sign-off at 1.188 GHz, which a build makes again.
RELEASE_TILE = $(BUILD)/recover20/tile
RELEASE_TOP = $(BUILD)/bumps21/top
RELEASE_SIGNOFF = $(BUILD)/signoff/rel21
RELEASE_SRC = $(BUILD)/rel21/src
RELEASE_CONFIGS = signoff/rel21
REL20_SIGNOFF = $(BUILD)/signoff/rel20
REL20_TILE_SIGNOFF = $(REL20_SIGNOFF)/$(TILE_DESIGN)
STAMP = scripts/stamp.py

.DELETE_ON_ERROR:
.PHONY: all synth-tile floorplan-tile place-tile scan-tile cts-tile route-tile final-tile views-tile \
  eq-tile eq-tile-scan eq-tile-place eq-tile-final \
  synth-top floorplan-top place-top scan-top cts-top route-top final-top check-top pictures ci ci-flow model FORCE

all: place-top

include mk/grade.mk
include tools/tools.mk
include tools/checks.mk
include tools/shift.mk
include flow/tile/config.mk
include flow/top/config.mk
-include mk/ci.mk
include mk/checks.mk
include mk/views.mk
include mk/models.mk
include mk/gap.mk
include mk/clock_gates.mk
include mk/eco.mk
include mk/revision.mk
include mk/release14.mk
include mk/release15.mk
include mk/release20.mk
include mk/release21.mk
include mk/flow20.mk
include mk/stages20.mk
include mk/bumps21.mk
include mk/checks21.mk
include mk/recovery.mk
include mk/metal.mk
include mk/speed.mk
include mk/recover15.mk
include mk/rehearsal.mk
include mk/signoff.mk
include mk/power.mk
include mk/handoff.mk
include mk/spare.mk
include mk/spare14.mk
include mk/gating.mk
include mk/gating_checks.mk
include mk/pictures20.mk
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

# The top may bar a list of its own; its stages' stamps name the list where
# it differs from the common one, so that the layouts that take the common
# one keep their stamps.
TOP_PNR_DONT_USE ?= $(PNR_DONT_USE)
top_dont_use_stamp = $(if $(filter-out $(PNR_DONT_USE),$(TOP_PNR_DONT_USE))$(filter-out $(TOP_PNR_DONT_USE),$(PNR_DONT_USE)),\
  top_dont_use='$(TOP_PNR_DONT_USE)')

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
scan-tile: $(TILE)/3_scan.odb
cts-tile: $(TILE)/4_cts.odb
route-tile: $(TILE)/5_route.odb
final-tile: $(TILE)/final.gds
views-tile: $(TILE)/hxe_tile.lef $(TILE)/hxe_tile_ss.lib $(TILE)/hxe_tile_tt.lib $(TILE)/hxe_tile_ff.lib
eq-tile: $(TILE)/eq_synth/pass
eq-tile-scan: $(TILE)/eq_scan/pass
eq-tile-place: $(TILE)/eq_place/pass
eq-tile-final: $(TILE)/eq_final/pass

$(TILE)/.stamp/synth: $(TILE_RTL) $(TILE_SDC) tools/synth.tcl FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) -- $(TILE_LIBS) $(SYNTH_DONT_USE) $(TILE_SYNTH_EFFORT)

$(TILE)/1_synth.v: $(TILE)/.stamp/synth
	mkdir -p $(TILE)/reports
	@echo $(notdir $@); env $(TILE_ENV) OUT_DIR=$(CURDIR)/$(TILE)/reports NETLIST=$(CURDIR)/$@.tmp \
	  RTL_FILES='$(TILE_RTL)' RTL_INCLUDE=$(RTL_DIR) DONT_USE='$(SYNTH_DONT_USE)' \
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
	  $(TILE_COEF_DENSITY) $(TILE_COEF_INSTANCES)$(if $(TILE_CORE_ROWS), $(TILE_CORE_ROWS) $(TILE_CORE_SITES))

$(TILE)/2_floorplan.odb: $(TILE)/.stamp/floorplan
	@echo $(notdir $@); env $(TILE_ENV) CORE_UTILIZATION=$(TILE_UTILIZATION) DIE_ASPECT=$(TILE_ASPECT) \
	  CORE_MARGIN=$(TILE_MARGIN) PIN_LAYER=$(TILE_PIN_LAYER) TAP_DISTANCE=$(TILE_TAP_DISTANCE) \
	  TAP_CELL=TAPCELL_ASAP7_75t_R SCAN_ENABLE_NET=$(TILE_SCAN_ENABLE) \
	  SCAN_EXCLUDE='$(TILE_SCAN_EXCLUDE)' SCAN_TIE_CELL=TIELOx1_ASAP7_75t_R SCAN_TIE_GROUP=16 \
	  COEF_DENSITY=$(TILE_COEF_DENSITY) COEF_INSTANCES='$(TILE_COEF_INSTANCES)'$(if $(TILE_CORE_ROWS), CORE_ROWS=$(TILE_CORE_ROWS) CORE_SITES=$(TILE_CORE_SITES)) \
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

TILE_SCAN_ENV = $(TILE_ENV) SDC_FILE=$(CURDIR)/$(TILE_SCAN_SDC)
TILE_LATE_ENV = $(TILE_SCAN_ENV) FAST_LIB_FILES='$(call vt_libs,FF,$(TILE_VT))'

$(TILE)/.stamp/scan: $(TILE)/3_place.odb $(TILE_SCAN_SDC) flow/tile/scan.tcl flow/common/scan_stitch.tcl \
    flow/common/region_buffers.tcl flow/common/platform.tcl flow/common/design.tcl flow/common/report.tcl flow/common/checks.tcl FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) -- $(TILE_SCAN_CHAIN_LIMIT) $(TILE_SCAN_PORT_BUFFER)

$(TILE)/3_scan.odb: $(TILE)/.stamp/scan
	@echo $(notdir $@); env $(TILE_SCAN_ENV) \
	  SCAN_CHAIN_LIMIT=$(TILE_SCAN_CHAIN_LIMIT) SCAN_PORT_BUFFER=$(TILE_SCAN_PORT_BUFFER) \
	  SCAN_IN_PORT=scan_in SCAN_OUT_PORT=scan_out SCAN_WIRE_FROM=buffer SCAN_REPORT=$(CURDIR)/$(TILE)/reports/3_scan_chains.rpt \
	  $(call run_layout,flow/tile/scan.tcl,$(TILE)/3_scan.log)
	@grep -E '^scan (chain|stitch)' $(TILE)/3_scan.log
	python3 scripts/check_floorplan.py $(TILE)/3_scan.def --settings flow/tile/config.mk > $(TILE)/reports/3_scan_check.txt \
	  || { cat $(TILE)/reports/3_scan_check.txt; rm -f $@; exit 1; }
	@grep -E '^(PASS|FAIL)  scan' $(TILE)/reports/3_scan_check.txt

$(TILE)/.stamp/cts: $(TILE)/3_scan.odb $(TILE_SCAN_SDC) flow/tile/cts.tcl flow/common/corners.tcl \
    flow/common/region_buffers.tcl flow/common/design.tcl flow/common/report_corners.tcl flow/common/checks.tcl FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) -- $(TILE_CTS_BUFFERS) $(TILE_CTS_ROOT_BUFFER) $(TILE_CTS_MAX_SKEW) \
	  $(TILE_CLOCK_WIRE_LAYER) $(TILE_CLOCK_LAYERS) $(TILE_SETUP_MARGIN) $(TILE_HOLD_MARGIN)

$(TILE)/4_cts.odb: $(TILE)/.stamp/cts
	@echo $(notdir $@); env $(TILE_LATE_ENV) CTS_BUFFERS='$(TILE_CTS_BUFFERS)' \
	  CTS_ROOT_BUFFER=$(TILE_CTS_ROOT_BUFFER) CTS_MAX_SKEW=$(TILE_CTS_MAX_SKEW) \
	  CLOCK_WIRE_LAYER=$(TILE_CLOCK_WIRE_LAYER) CLOCK_LAYERS=$(TILE_CLOCK_LAYERS) \
	  SETUP_MARGIN=$(TILE_SETUP_MARGIN) HOLD_MARGIN=$(TILE_HOLD_MARGIN) \
	  $(call run_layout,flow/tile/cts.tcl,$(TILE)/4_cts.log)
	@grep -A9 '^4_cts:' $(TILE)/4_cts.log

$(TILE)/.stamp/route: $(TILE)/4_cts.odb $(TILE_SCAN_SDC) flow/tile/route.tcl flow/common/corners.tcl \
    flow/common/design.tcl flow/common/report_corners.tcl FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) -- $(TILE_CLOCK_WIRE_LAYER) $(TILE_CLOCK_LAYERS) $(TILE_SETUP_MARGIN) \
	  $(TILE_HOLD_MARGIN) $(TILE_FILL_CELLS)

$(TILE)/5_route.odb: $(TILE)/.stamp/route
	@echo $(notdir $@); env $(TILE_LATE_ENV) CLOCK_WIRE_LAYER=$(TILE_CLOCK_WIRE_LAYER) \
	  CLOCK_LAYERS=$(TILE_CLOCK_LAYERS) SETUP_MARGIN=$(TILE_SETUP_MARGIN) HOLD_MARGIN=$(TILE_HOLD_MARGIN) \
	  FILL_CELLS='$(TILE_FILL_CELLS)' RCX_RULES=$(PLATFORM)/rcx_patterns.rules \
	  $(call run_layout,flow/tile/route.tcl,$(TILE)/5_route.log)
	@grep -A9 '^5_route:' $(TILE)/5_route.log

$(TILE)/.stamp/final: $(TILE)/5_route.odb $(TILE_SCAN_SDC) flow/tile/finish.tcl flow/common/corners.tcl \
    flow/common/design.tcl flow/common/report_corners.tcl flow/common/checks.tcl FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) -- $(TILE_FILL_CELLS)

$(TILE)/final.odb $(TILE)/final.def $(TILE)/final.v &: $(TILE)/.stamp/final
	@echo $(notdir $@); env $(TILE_LATE_ENV) RCX_RULES=$(PLATFORM)/rcx_patterns.rules \
	  PHYSICAL_CELLS='$(TILE_FILL_CELLS) TAPCELL_ASAP7_75t_R' \
	  $(call run_layout,flow/tile/finish.tcl,$(TILE)/6_final.log)
	@grep -A9 '^6_final:' $(TILE)/6_final.log

$(TILE)/final.gds: $(TILE)/final.def flow/common/gds.py
	klayout -zz -r flow/common/gds.py -rd tech_file=$(PLATFORM)/KLayout/asap7.lyt \
	  -rd lef_files='$(PLATFORM)/lef/asap7_tech_1x_201209.lef $(call vt_lefs,$(TILE_VT))' \
	  -rd gds_files='$(foreach vt,$(TILE_VT),$(PLATFORM)/gds/asap7sc7p5t_28_$(subst RVT,R,$(subst LVT,L,$(vt)))_220121a.gds)' \
	  -rd def_file=$(TILE)/final.def -rd design=$(TILE_DESIGN) -rd out_file=$(TILE)/final.tmp.gds > $(TILE)/6_gds.log 2>&1 \
	  || { tail -n 20 $(TILE)/6_gds.log; exit 1; }
	mv $(TILE)/final.tmp.gds $@

TILE_VIEW_ENV = $(TILE_ENV) SDC_NO_DRIVING_CELL=1 VIEW_SDC_FILE=$(CURDIR)/$(TILE_SDC) \
  RCX_RULES=$(PLATFORM)/rcx_patterns.rules

$(TILE)/.stamp/views: $(TILE)/final.odb $(TILE_SDC) flow/tile/views.tcl flow/common/platform.tcl FORCE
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

# The stitched chains drive scan_out, which the RTL ties low, so those ports
# are left out of both sides.
$(TILE)/eq_final/pass: $(TILE)/final.v
	$(call run_equivalence,$(TILE)/eq_final,$(TILE_DESIGN),$(TILE)/final.v,$(TILE_RTL),$(TILE)/1_synth.stages,$(TILE_CLOCKS),$(TILE_SCAN_ENABLE): 0,$(TILE_LIBS),scan_out)

# top

TOP_LIBS = $(call vt_libs,SS,$(TOP_VT))
TOP_MACRO_LIBS = $(CURDIR)/$(TILE)/hxe_tile_ss.lib $(CURDIR)/$(SRAM_LIB)
TOP_ENV = $(common_env) DESIGN=$(TOP_DESIGN) OUT_DIR=$(CURDIR)/$(TOP) \
  CELL_LEFS='$(call vt_lefs,$(TOP_VT))' LIB_FILES='$(TOP_LIBS)' \
  MACRO_LEFS='$(CURDIR)/$(TILE)/hxe_tile.lef $(SRAM_LEF)' MACRO_LIBS='$(TOP_MACRO_LIBS)' \
  SDC_FILE=$(CURDIR)/$(TOP_SDC) NETLIST=$(CURDIR)/$(TOP)/1_synth.v \
  SIGNAL_LAYERS=$(TOP_SIGNAL_LAYERS) PNR_DONT_USE='$(TOP_PNR_DONT_USE)'

synth-top: $(TOP)/1_synth.v
floorplan-top: $(TOP)/2_pdn.odb
place-top: $(TOP)/3_place.odb
scan-top: $(TOP)/3_scan.odb
cts-top: $(TOP)/4_cts.odb
route-top: $(TOP)/5_route.odb
final-top: $(TOP)/final.gds
check-top: $(TOP)/reports/6_check.txt

$(SRAM_LIB): $(PLATFORM)/lib/NLDM/fakeregfile_128x64.lib
	python3 scripts/strip_power.py

$(TOP)/.stamp/synth: $(TOP_RTL) $(TOP_SDC) $(TILE)/hxe_tile_ss.lib $(SRAM_LIB) tools/synth.tcl FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) -- $(TOP_LIBS) $(SYNTH_DONT_USE) $(TOP_SYNTH_EFFORT) $(TOP_MEMORY_LIMIT_BITS)

$(TOP)/1_synth.v: $(TOP)/.stamp/synth
	mkdir -p $(TOP)/reports
	@echo $(notdir $@); env $(TOP_ENV) OUT_DIR=$(CURDIR)/$(TOP)/reports NETLIST=$(CURDIR)/$@.tmp \
	  RTL_FILES='$(TOP_RTL)' RTL_INCLUDE=$(RTL_DIR) DONT_USE='$(SYNTH_DONT_USE)' \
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
	  $(TOP_SPINE_CHANNEL) $(TOP_SRAM_CHANNEL) $(TOP_PIN_LAYER_ACROSS) $(TOP_PIN_LAYER_ALONG) $(TOP_PIN_LAYER_TEST) \
	  $(TOP_TAP_DISTANCE) $(TOP_SCAN_ENABLE) $(TOP_SCAN_EXCLUDE) $(TOP_REGION_DENSITY) $(TOP_SRAM_PIN_STRIP)

$(TOP)/2_floorplan.odb: $(TOP)/.stamp/floorplan
	@echo $(notdir $@); env $(TOP_ENV) CORE_MARGIN=$(TOP_MARGIN) TILE_GAP=$(TOP_TILE_GAP) \
	  MIDDLE_GAP=$(TOP_MIDDLE_GAP) SPINE_CHANNEL=$(TOP_SPINE_CHANNEL) SRAM_CHANNEL=$(TOP_SRAM_CHANNEL) \
	  SRAM_PIN_STRIP=$(TOP_SRAM_PIN_STRIP) \
	  PIN_LAYER_ACROSS=$(TOP_PIN_LAYER_ACROSS) PIN_LAYER_ALONG=$(TOP_PIN_LAYER_ALONG) PIN_LAYER_TEST=$(TOP_PIN_LAYER_TEST) \
	  TAP_DISTANCE=$(TOP_TAP_DISTANCE) TAP_CELL=TAPCELL_ASAP7_75t_R \
	  REGION_DENSITY=$(TOP_REGION_DENSITY) \
	  SCAN_ENABLE_REGISTER='$(TOP_SCAN_ENABLE)' SCAN_ENABLE_DRIVER=INVx4_ASAP7_75t_R \
	  SCAN_EXCLUDE='$(TOP_SCAN_EXCLUDE)' SCAN_TIE_CELL=TIELOx1_ASAP7_75t_R SCAN_TIE_GROUP=16 \
	  $(call run_layout,flow/top/floorplan.tcl,$(TOP)/2_floorplan.log)

$(TOP)/.stamp/pdn: $(TOP)/2_floorplan.odb flow/top/pdn.tcl flow/common/platform.tcl FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) -- $(TOP_STRAP_PITCH) $(TOP_RAIL_TAP_PITCH) $(TOP_BUMP_PITCH) $(TOP_BUMP_STRAPS)

$(TOP)/2_pdn.odb: $(TOP)/.stamp/pdn
	@echo $(notdir $@); env $(TOP_ENV) STRAP_PITCH=$(TOP_STRAP_PITCH) BUMP_PITCH=$(TOP_BUMP_PITCH) \
	  BUMP_STRAPS=$(TOP_BUMP_STRAPS) RAIL_TAP_PITCH=$(TOP_RAIL_TAP_PITCH) \
	  $(call run_layout,flow/top/pdn.tcl,$(TOP)/2_pdn.log)

$(TOP)/.stamp/place: $(TOP)/2_pdn.odb $(TOP_SDC) $(TILE)/hxe_tile_ss.lib $(SRAM_LIB) flow/top/place.tcl \
    flow/common/platform.tcl \
    flow/common/design.tcl flow/common/report.tcl flow/common/checks.tcl FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) -- $(TOP_PLACE_DENSITY) $(TOP_PLACE_SEED) $(TOP_UNTIMED_PORTS) $(top_dont_use_stamp)

$(TOP)/3_place.odb: $(TOP)/.stamp/place
	@echo $(notdir $@); env $(TOP_ENV) PLACE_DENSITY=$(TOP_PLACE_DENSITY) PLACE_SEED=$(TOP_PLACE_SEED) \
	  UNTIMED_PORTS='$(TOP_UNTIMED_PORTS)' \
	  $(call run_layout,flow/top/place.tcl,$(TOP)/3_place.log)
	@grep -A4 '^3_place:' $(TOP)/3_place.log

TOP_FAST_LIBS = $(call vt_libs,FF,$(TOP_VT))
# The SRAM has a typical view alone, which serves both corners.
TOP_LATE_ENV = $(TOP_ENV) FAST_LIB_FILES='$(TOP_FAST_LIBS)' \
  FAST_MACRO_LIBS='$(CURDIR)/$(TILE)/hxe_tile_ff.lib $(CURDIR)/$(SRAM_LIB)'

$(TOP)/.stamp/scan: $(TOP)/3_place.odb $(TOP_SDC) flow/top/scan.tcl flow/common/scan_stitch.tcl \
    flow/common/platform.tcl flow/common/design.tcl flow/common/report.tcl flow/common/checks.tcl FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) -- $(TOP_SCAN_FIRST_CHAIN) $(TOP_SCAN_CHAIN_LIMIT) \
	  $(TOP_SCAN_PORT_BUFFER) $(TOP_SCAN_SPINE_CLOCK) $(TOP_SCAN_REGISTER_CLOCK) '$(TOP_SCAN_SYNC_FIRST)' \
	  '$(TOP_SCAN_EXCLUDE)' $(top_dont_use_stamp)

$(TOP)/3_scan.odb: $(TOP)/.stamp/scan
	@echo $(notdir $@); env $(TOP_ENV) SCAN_FIRST_CHAIN=$(TOP_SCAN_FIRST_CHAIN) \
	  SCAN_CHAIN_LIMIT=$(TOP_SCAN_CHAIN_LIMIT) SCAN_PORT_BUFFER=$(TOP_SCAN_PORT_BUFFER) \
	  SCAN_SPINE_CLOCK=$(TOP_SCAN_SPINE_CLOCK) SCAN_REGISTER_CLOCK=$(TOP_SCAN_REGISTER_CLOCK) \
	  SCAN_SYNC_FIRST='$(TOP_SCAN_SYNC_FIRST)' SCAN_RESET_SYNC='u_*_reset_sync.*' SCAN_TEST_CLOCK='u_test_clock.*' \
	  SCAN_IN_PORT=scan_in SCAN_OUT_PORT=scan_out SCAN_REPORT=$(CURDIR)/$(TOP)/reports/3_scan_chains.rpt \
	  UNTIMED_PORTS='$(TOP_UNTIMED_PORTS)' \
	  $(call run_layout,flow/top/scan.tcl,$(TOP)/3_scan.log)
	@grep -E '^scan (chain|stitch)' $(TOP)/3_scan.log

$(TOP)/.stamp/cts: $(TOP)/3_scan.odb $(TOP_SDC) $(TOP_SHIFT_SDC) $(TILE)/hxe_tile_ff.lib flow/top/cts.tcl flow/common/corners.tcl \
    flow/common/design.tcl flow/common/report_corners.tcl flow/top/checks.tcl flow/common/checks.tcl FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) -- $(TOP_CTS_BUFFERS) $(TOP_CTS_ROOT_BUFFER) $(TOP_CTS_MAX_SKEW) $(TOP_SCAN_CLOCK_GATE) \
	  $(TOP_CLOCK_WIRE_LAYER) $(TOP_CLOCK_LAYERS) $(TOP_SRAM_CLOCK_PINS) $(TOP_SETUP_MARGIN) $(TOP_HOLD_MARGIN) \
	  $(top_dont_use_stamp)

$(TOP)/4_cts.odb: $(TOP)/.stamp/cts
	@echo $(notdir $@); env $(TOP_LATE_ENV) CTS_BUFFERS='$(TOP_CTS_BUFFERS)' \
	  CTS_ROOT_BUFFER=$(TOP_CTS_ROOT_BUFFER) CTS_MAX_SKEW=$(TOP_CTS_MAX_SKEW) \
	  CLOCK_WIRE_LAYER=$(TOP_CLOCK_WIRE_LAYER) CLOCK_LAYERS=$(TOP_CLOCK_LAYERS) \
	  SRAM_CLOCK_PINS='$(TOP_SRAM_CLOCK_PINS)' SPINE_CLOCK=$(TOP_SCAN_SPINE_CLOCK) \
	  SCAN_CLOCK_GATE=$(TOP_SCAN_CLOCK_GATE) SCAN_CLOCK_PORT=scan_clk \
	  SHIFT_SDC_FILE=$(CURDIR)/$(TOP_SHIFT_SDC) \
	  SETUP_MARGIN=$(TOP_SETUP_MARGIN) HOLD_MARGIN=$(TOP_HOLD_MARGIN) UNTIMED_PORTS='$(TOP_UNTIMED_PORTS)' \
	  $(call run_layout,flow/top/cts.tcl,$(TOP)/4_cts.log)
	@grep -A9 '^4_cts:' $(TOP)/4_cts.log

$(TOP)/.stamp/route: $(TOP)/4_cts.odb $(TOP_SDC) flow/top/route.tcl flow/top/port_buffers.tcl flow/common/corners.tcl \
    flow/common/design.tcl flow/common/report_corners.tcl FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) -- $(TOP_CLOCK_WIRE_LAYER) $(TOP_CLOCK_LAYERS) $(TOP_SETUP_MARGIN) \
	  $(TOP_HOLD_MARGIN) $(TOP_FILL_CELLS) $(TOP_PORT_BUFFER) $(top_dont_use_stamp)

$(TOP)/5_route.odb: $(TOP)/.stamp/route
	@echo $(notdir $@); env $(TOP_LATE_ENV) CLOCK_WIRE_LAYER=$(TOP_CLOCK_WIRE_LAYER) \
	  CLOCK_LAYERS=$(TOP_CLOCK_LAYERS) SETUP_MARGIN=$(TOP_SETUP_MARGIN) HOLD_MARGIN=$(TOP_HOLD_MARGIN) \
	  FILL_CELLS='$(TOP_FILL_CELLS)' RCX_RULES=$(PLATFORM)/rcx_patterns.rules PORT_BUFFER=$(TOP_PORT_BUFFER) \
	  $(call run_layout,flow/top/route.tcl,$(TOP)/5_route.log)
	@grep -A9 '^5_route:' $(TOP)/5_route.log

$(TOP)/.stamp/final: $(TOP)/5_route.odb $(TOP_SDC) $(TOP_SHIFT_SDC) flow/top/finish.tcl flow/common/corners.tcl \
    flow/common/design.tcl flow/common/report_corners.tcl flow/top/checks.tcl flow/common/checks.tcl FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) -- $(TOP_FILL_CELLS) $(top_dont_use_stamp)

$(TOP)/final.odb $(TOP)/final.def $(TOP)/final.v &: $(TOP)/.stamp/final
	@echo $(notdir $@); env $(TOP_LATE_ENV) RCX_RULES=$(PLATFORM)/rcx_patterns.rules \
	  SHIFT_SDC_FILE=$(CURDIR)/$(TOP_SHIFT_SDC) PHYSICAL_CELLS='$(TOP_FILL_CELLS) TAPCELL_ASAP7_75t_R' UNTIMED_PORTS='$(TOP_UNTIMED_PORTS)' \
	  $(call run_layout,flow/top/finish.tcl,$(TOP)/6_final.log)
	@grep -A9 -E '^6_(final|shift):' $(TOP)/6_final.log

# The tile comes from its own GDS, and the SRAM has no layout.
$(TOP)/final.gds: $(TOP)/final.def $(TILE)/final.gds flow/common/gds.py
	klayout -zz -r flow/common/gds.py -rd tech_file=$(PLATFORM)/KLayout/asap7.lyt \
	  -rd lef_files='$(PLATFORM)/lef/asap7_tech_1x_201209.lef $(call vt_lefs,$(TOP_VT)) $(CURDIR)/$(TILE)/hxe_tile.lef $(SRAM_LEF)' \
	  -rd gds_files='$(foreach vt,$(TOP_VT),$(PLATFORM)/gds/asap7sc7p5t_28_$(subst RVT,R,$(subst LVT,L,$(vt)))_220121a.gds)' \
	  -rd block_files=$(TILE)/final.gds -rd allow_empty='$(TOP_GDS_ALLOW_EMPTY)' \
	  -rd def_file=$(TOP)/final.def -rd design=$(TOP_DESIGN) -rd out_file=$(TOP)/final.tmp.gds > $(TOP)/6_gds.log 2>&1 \
	  || { tail -n 20 $(TOP)/6_gds.log; exit 1; }
	mv $(TOP)/final.tmp.gds $@

# floorplan and scan targets on the routed top
$(TOP)/reports/6_check.txt: $(TOP)/final.def $(TILE)/hxe_tile.lef scripts/check_floorplan.py flow/top/config.mk
	python3 scripts/check_floorplan.py $(TOP)/final.def --level top --settings flow/top/config.mk \
	  --lef $(TILE)/hxe_tile.lef > $@.tmp || { cat $@.tmp; rm -f $@.tmp; exit 1; }
	mv $@.tmp $@

# pictures

pictures: $(TILE)/tile.png $(TOP)/top.png

picture_env = QT_QPA_PLATFORM=offscreen TECH_LEF=$(PLATFORM)/lef/asap7_tech_1x_201209.lef

$(TILE)/tile.png: $(TILE)/3_place.odb flow/common/picture.tcl
	$(picture_env) CELL_LEFS='$(call vt_lefs,$(TILE_VT))' DEF_FILE=$(TILE)/3_place.def \
	  HIGHLIGHT='u_lane0.* u_lane1.* u_coef.* u_ctrl.* scan_tie_*' \
	  RESOLUTION=0.05 PICTURE=$@ CONGESTION_PICTURE=$(TILE)/tile_congestion.png \
	  openroad -exit flow/common/picture.tcl > $(TILE)/picture.log 2>&1

$(TILE)/tile_final.png: $(TILE)/final.def flow/common/picture.tcl
	$(picture_env) CELL_LEFS='$(call vt_lefs,$(TILE_VT))' DEF_FILE=$(TILE)/final.def \
	  HIGHLIGHT='u_lane0.* u_lane1.* u_coef.* u_ctrl.* scan_in_buffer_*' \
	  RESOLUTION=0.05 PICTURE=$@ CONGESTION_PICTURE=$(TILE)/tile_final_congestion.png \
	  openroad -exit flow/common/picture.tcl > $(TILE)/picture_final.log 2>&1

$(TOP)/top.png: $(TOP)/3_place.odb flow/common/picture.tcl
	$(picture_env) CELL_LEFS='$(call vt_lefs,$(TOP_VT))' DEF_FILE=$(TOP)/3_place.def \
	  MACRO_LEFS='$(TILE)/hxe_tile.lef $(SRAM_LEF)' \
	  HIGHLIGHT='u_coll.* u_bank* u_dist.* u_seq.* u_seq_shadow.* u_regs.* u_test_clock.* scan_tie_*' \
	  RESOLUTION=0.2 PICTURE=$@ CONGESTION_PICTURE=$(TOP)/top_congestion.png \
	  openroad -exit flow/common/picture.tcl > $(TOP)/picture.log 2>&1

$(TOP)/top_final.png: $(TOP)/final.def flow/common/picture.tcl
	$(picture_env) CELL_LEFS='$(call vt_lefs,$(TOP_VT))' DEF_FILE=$(TOP)/final.def \
	  MACRO_LEFS='$(TILE)/hxe_tile.lef $(SRAM_LEF)' \
	  HIGHLIGHT='u_coll.* u_bank* u_dist.* u_seq.* u_seq_shadow.* u_regs.* u_test_clock.* scan_in_buffer_* sram_clock_buffer_*' \
	  RESOLUTION=0.2 PICTURE=$@ CONGESTION_PICTURE=$(TOP)/top_final_congestion.png \
	  openroad -exit flow/common/picture.tcl > $(TOP)/picture_final.log 2>&1

# continuous integration

ci-flow: eq-tile eq-tile-place

ci: ci-signoff ci-early ci-check

FORCE:
