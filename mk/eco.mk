# Release 1.1 is an ECO on the 1.0 layouts. The RTL and tests of 1.0 stay in
# rtl/, tb/ and tests/ and rebuild the 1.0 databases; the changes of 1.1 are
# patches in eco/, applied in order to a copy of those folders.

ECO = $(BUILD)/eco
ECO_SRC = $(ECO)/src
ECO_PATCHES = $(sort $(wildcard eco/*.patch))
ECO_DESIGNS = $(ECO)/designs/hxe_tile.json $(ECO)/designs/hxe_top.json
ECO_SOURCES = $(sort $(wildcard rtl/*.sv tb/*.sv tb/models/*.sv tests/sim/*.sv))

.PHONY: eco-src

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
