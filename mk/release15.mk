# Release 1.5 reads revision 0x04. Its RTL and tests are the 1.4 copy with
# the patches in eco/release15/ applied in order.

REL15 = $(BUILD)/rel15
REL15_SRC = $(REL15)/src
REL15_PATCHES = $(sort $(wildcard eco/release15/*.patch))
REL15_DESIGNS = $(REL15)/designs/hxe_top.json $(REL15)/designs/hxe_tile.json
REL15_CHECKS = $(REL15)/checks

# RTL of the copy, read when a recipe runs
REL15_RTL = $(REL15_SRC)/rtl/hxe_pkg.sv $(filter-out $(REL15_SRC)/rtl/hxe_pkg.sv,$(sort $(wildcard $(REL15_SRC)/rtl/*.sv)))
REL15_TIE_MODELS = $(REL15_SRC)/tests/sim/models/hxe_tie_cells.sv
REL15_TB = $(REL15_SRC)/tests/sim/hxe_revision_tb.sv

.PHONY: rel15-src

rel15-src: $(REL15_SRC)/.done $(REL15_DESIGNS)

$(REL15)/.stamp/src: $(ECO_SOURCES) $(ECO_PATCHES) $(REV_PATCHES) $(REL14_PATCHES) $(REL15_PATCHES) FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)

$(REL15_SRC)/.done: $(REL15)/.stamp/src | $(REL14_SRC)/.done
	test -n '$(REL15_PATCHES)'
	rm -rf $(REL15_SRC) && mkdir -p $(REL15_SRC)
	cp -r $(REL14_SRC)/rtl $(REL14_SRC)/tb $(REL14_SRC)/tests $(REL15_SRC)/
	for patch in $(REL15_PATCHES); do \
	  patch -p1 -s --no-backup-if-mismatch -d $(REL15_SRC) < $$patch || exit 1; \
	done
	touch $@

$(REL15)/designs/%.json: designs/%.json $(REL15_SRC)/.done scripts/eco_design.py scripts/rev_design.py
	mkdir -p $(dir $@)
	python3 scripts/rev_design.py $< $(REL15_SRC) $@ --before rtl/hxe_regs_core.sv rtl/hxe_rev_bit.sv \
	  --bench tests/sim/models/hxe_tie_cells.sv
