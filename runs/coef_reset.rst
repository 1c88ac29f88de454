COEF write at a core reset
==========================

The tile's mutant runs (``runs/tile_mutants.rst``) left two survivors that
hold ``cfg_valid_q`` of the coefficient store at 1. Reading the RTL showed
that they differ from the design only when a core reset begins in the core
cycle in which the core performs a ``COEF`` write. The design then clears
``cfg_valid_q`` while the address and data flops take the write, so the
write is lost although the core acknowledges it. The interface document
keeps every acknowledged write.

Run coef-reset-1 ran ``make check-coef-reset`` on the frozen RTL. The
testbench (``tests/sim/hxe_coef_reset_tb.sv``) writes a known value to the
first coefficient of pass 0, then posts a second write and asserts the core
reset for 30 ns, 0.1 ns later at each of 300 steps, and reads the store of
tile 0 after the acknowledge.

::

   step 112: reset 11.2 ns after the request, stored 000, written 031
   step 113: reset 11.3 ns after the request, stored 000, written 055
   ...
   FIGURE coef_writes_lost 7 of 300
   COEF-RESET FAIL: 7 acknowledged writes lost, reset 11.2 to 12.2 ns after the request

The check fails and stands in ``signoff/pending``. The RTL is frozen for
release 1.0, so the loss is given as an erratum in the interface document
with its workaround (write the coefficients again after such a reset). The
correction, which keeps a write that the core has performed in the reset
cycle, belongs to the next RTL round.
