First placement of both levels
==============================

Runs tile-place-1 and top-place-1 took both levels from the first full
RTL through synthesis, the scan flop swap, the floorplan, the power grid
and global and detailed placement, at 841.75 ps from the start.

Tile
----

The tile is 73.66 x 52.65 um (1.399:1) at 62.0% utilization after the
scan swap, with every pin on the south edge. The coefficient store sits
in a band along the north edge, lane 0 in the west half and lane 1 in the
east half. Holding the store in its band moved the worst slack from
+23.6 to +28.2 ps. Repair then gave every scan-in pin its own tie cell
(2,339 cells), so the ties were grouped and protected, which left the
final +17.6 ps.

::

   worst slack max 17.6     (u_coef.coef_h -> u_lane1.h_product_q)
   tns max 0.0
   worst slack min -7.4
   Design area 2310 um^2 64% utilization.

The synthesized, swapped and placed netlists all prove equivalent to the
RTL with ``scan_en`` held at 0.

Top
---

The top is 313.31 x 162.81 um with tiles 0 to 3 mirrored in the lower row
and tiles 4 to 7 in the upper row, and the 16 SRAMs upright in one row
along the spine. Setup misses by far:

::

   worst slack max -343.6
   tns max -203942.6
   Design area 44592 um^2 91% utilization.

.. list-table::
   :header-rows: 1

   * - path group
     - slack (ps)
     - cause
   * - ``out_ready`` to the output buffer
     - -260 to -344
     - the pop logic and a 23-entry read mux follow a 40% input delay
   * - bank write data
     - -90 to -344
     - one slot register fans out to all 16 banks and feeds the encoder
       in the same cycle
   * - ``in_ready`` and ``out_valid`` reset gating
     - -23 to -80
     - the reset synchronizer sits mid-spine, the ports at its ends

Each cause lies in the RTL, so the next round re-pipelines the output
buffer with a registered output stage, gives every bank its own copy of
the slot control, and gates each port with a local copy of the reset.
The 10,863 buffers that placement added should fall with the miss.

Not run: clock tree, routing, scan stitching and every sign-off check
beyond the early checks.
