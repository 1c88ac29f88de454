Sizing
======

The tile was synthesized at ``TAPS = 5`` to set the filter size, which may
lie between 3 and 5. The requirements estimate the tile at about 24,000
cells, the spine at about 17,000 and the engine at about 209,000.

.. list-table::
   :header-rows: 1

   * - level
     - run
     - cells
     - flops
     - area (um2)
   * - tile, ``TAPS = 5``
     - tile-place-1 (synthesis stage)
     - 14,415
     - 2,495
     - 2,049
   * - spine (top without tiles and SRAMs)
     - top-place-1 (synthesis stage)
     - 41,446
     - 12,960
     - 6,723

The tile comes out at 60% of its estimate at the largest allowed filter,
and a smaller filter only shrinks it further, so ``TAPS`` stays at 5. No
logic was added to reach the estimate. The engine totals about
156,700 cells (8 x 14,415 + 41,446).

The spine is 2.4 times its estimate and 1.2 times the locked planned size
of 34,000. Sign-off allows 1.5 times, so the size check holds, but the
cells sit mostly in the output buffer (24 entries of 192 bits, 5,014
flops) and the 16 banks (319 flops each). The buffer depth follows from
the result latency, which the next RTL round reviews.

Planned sizes
-------------

The spine's re-pipelining (``runs/spine_timing.rst``) cut the output buffer
to 19 entries, and the spine then synthesized to 34,397 cells (``size``
check of run release-1, as recorded in ``runs/signoff.csv``). The planned
sizes of the design are therefore the built ones: tile about 14,400 cells
at ``TAPS = 5``, spine about 34,400 and engine about 150,000
(8 x 14,415 + 34,397 = 149,717). The estimates of the requirements were
not reached, and no logic was added to reach them.
