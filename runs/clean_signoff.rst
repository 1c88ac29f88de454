Sign-off from a clean checkout
==============================

Run clean-1 ran ``make signoff`` in a fresh clone of commit e652962 with
an empty build folder. It built both levels from the RTL to GDS, ran the
whole sign-off of the tile and then of the top, and then every check of
the project's own. It took 35 minutes on 8 threads while other runs
shared the machine.

Both levels gave ``SIGNOFF PASS`` (tile 27 checks, top 30, the record
check included), and every project check passed: flat timing in all three
modes at SS and FF (worst setup +23.3 ps, worst hold +10.1 ps), the Vt and
hold-buffer shares, the chains and the stagger, the shift and capture
simulation of every chain on the final netlists, shift power and the
combined drop (2.42% on VDD, an estimate).

One step failed: ``make signoff`` held the top's final DEF to the tile's
floorplan settings, a fault of that rule and not of the layout. The rule
now runs the top's own check, which passes on the same layout (50 chains,
longest 706 flops).

Run clean-2 repeated ``make signoff`` in a fresh clone of commit 51c7f4c,
with the corrected rule. It ended with exit code 0: both levels gave
``SIGNOFF PASS``, and every project check passed with the same figures
as clean-1 (``runs/excerpts/clean2_signoff.txt``). The design is signed
off by this run.
