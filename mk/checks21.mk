CHECKS21 = $(BUILD)/checks21
CHECKS21_CONFIG ?= signoff/rel21/$(TOP_DESIGN).toml
CHECKS21_WRONG_CONFIG = signoff/rel20/$(TOP_DESIGN).toml

.PHONY: check-scan-arcs check-scan-arcs-wrong check-scan-views check-scan-views-wrong \
  check-bump-grid check-bump-grid-wrong

# scan enable arcs
# The top's sign-off times the tiles through the views that its
# configuration names, in every mode, so each corner's view must hold setup
# and hold on scan_en against clk. The 2.0 configuration names the views
# written after the functional SDC, which have neither.
check-scan-arcs: $(RELEASE_TILE_SCAN_VIEWS) scripts/check_scan_arcs.py scripts/model_ports.py
	python3 scripts/check_scan_arcs.py arcs $(CHECKS21_CONFIG)

check-scan-arcs-wrong: $(RELEASE_TILE_VIEWS) scripts/check_scan_arcs.py scripts/model_ports.py
	mkdir -p $(CHECKS21)
	! python3 scripts/check_scan_arcs.py arcs $(CHECKS21_WRONG_CONFIG) > $(CHECKS21)/scan_arcs_wrong.txt
	cat $(CHECKS21)/scan_arcs_wrong.txt
	grep -q '^FAIL scan arcs: scan_en of $(TILE_DESIGN) against clk in 0 of 3 views of $(CHECKS21_WRONG_CONFIG) ' \
	  $(CHECKS21)/scan_arcs_wrong.txt

# functional arcs of the scan views
# Every arc that neither starts nor ends on scan_en, scan_in or scan_out
# must equal that of the func view of the same corner, because the top's
# layout was timed on the func views. The wrong case moves the first value
# of res_valid's clock-to-output by 1 ps in a copy of the slow scan view,
# and the check must fail on it.
scan_view_pairs = $(foreach corner,ss tt ff,$(RELEASE_TILE_VIEWS_DIR)/$(TILE_DESIGN)_$(corner).lib \
  $(RELEASE_TILE_SCAN_VIEWS_DIR)/$(TILE_DESIGN)_$(corner).lib)

check-scan-views: $(RELEASE_TILE_VIEWS) $(RELEASE_TILE_SCAN_VIEWS) scripts/check_scan_arcs.py scripts/model_ports.py
	python3 scripts/check_scan_arcs.py compare $(scan_view_pairs)

check-scan-views-wrong: $(RELEASE_TILE_VIEWS) $(RELEASE_TILE_SCAN_VIEWS) scripts/check_scan_arcs.py scripts/model_ports.py
	mkdir -p $(CHECKS21)/moved
	awk '/pin\("res_valid"\)/ { found = 1 } found && !done && /values\("/ { match($$0, /values\("-?[0-9.]+/); \
	  value = substr($$0, RSTART + 8, RLENGTH - 8); $$0 = substr($$0, 1, RSTART + 7) (value + 1) substr($$0, RSTART + RLENGTH); \
	  done = 1 } { print }' $(RELEASE_TILE_SCAN_VIEWS_DIR)/$(TILE_DESIGN)_ss.lib > $(CHECKS21)/moved/$(TILE_DESIGN)_ss.lib
	! cmp -s $(RELEASE_TILE_SCAN_VIEWS_DIR)/$(TILE_DESIGN)_ss.lib $(CHECKS21)/moved/$(TILE_DESIGN)_ss.lib
	! python3 scripts/check_scan_arcs.py compare $(RELEASE_TILE_VIEWS_DIR)/$(TILE_DESIGN)_ss.lib \
	  $(CHECKS21)/moved/$(TILE_DESIGN)_ss.lib > $(CHECKS21)/scan_views_wrong.txt
	tail -n 1 $(CHECKS21)/scan_views_wrong.txt
	grep -q '^FAIL functional arcs: 1 fault, .* largest difference +1.00 ps at res_valid clk rising_edge ' \
	  $(CHECKS21)/scan_views_wrong.txt

# bump grid
# The bumps must alternate VDD and VSS at a 45 um pitch along both axes. The
# 2.0 grid sets the VDD bumps half a pitch off in both axes, 31.8 um from
# their VSS neighbours.
check-bump-grid: scripts/check_bump_grid.py
	python3 scripts/check_bump_grid.py $(CHECKS21_CONFIG)

check-bump-grid-wrong: scripts/check_bump_grid.py
	mkdir -p $(CHECKS21)
	! python3 scripts/check_bump_grid.py $(CHECKS21_WRONG_CONFIG) > $(CHECKS21)/bump_grid_wrong.txt
	tail -n 1 $(CHECKS21)/bump_grid_wrong.txt
	grep -q '^FAIL bump grid: .*, closest VSS (283.46, 16.86) and VDD (303.71, 39.36) 30.27 um apart$$' $(CHECKS21)/bump_grid_wrong.txt
