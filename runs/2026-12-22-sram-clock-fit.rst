SRAM clock fit in one pass
==========================

The skew report holds each SRAM clock pin between 1 ps before its bank's
earliest register and its bank's latest register, at SS and FF (review
row P1). In release 2.1 the ECO stage sized each SRAM port gate and its
buffer on the routed wires, and then needed up to three rounds (7, 1 and
0 pins outside on ``falakro_agg_2k_1200``) because a larger cell that did
not fit in place was moved by the legalizer, with its neighbours, and
routed again. These trials build the fit so that one pass reaches it.
All ran at 8 threads on the release 2.0 synthesis with the route stage's
new V4 blockages (record "SRAM pin via blockages in every design").

Trial 1: room for the widest cell
---------------------------------

Each port gate and clock buffer now keeps free sites on its right, up to
the width of the widest master that its trims may choose, by placement
padding set in every session that legalizes, from the placement stage
on (commit 787a348). The ECO resizes the cells into that room, holds
every cell that keeps its master through the legalizing, and the retry
rounds are gone. The room takes 64 to 960 sites at placement and 70 to
1,458 after the tree, the most on the 1.2 GHz derivative, whose gate
list includes the 48-site ``ICGx*DC`` cells.

No SRAM clock cell moved in any design. On the block the pins came out
within 0.18 ps of the prediction. On ``falakro_agg_2k_1200`` they did
not::

  largest difference SS 5.89 ps, FF 3.30 ps over 32 SRAM clock pins, 7 outside their bank's window with the ECO's cells

The registers of six banks had moved as a whole against the prediction,
by +2.5 to +4.8 ps at SS. Four of them:

.. list-table::
   :header-rows: 1

   * - Bank
     - Predicted registers at SS (ps)
     - After the ECO (ps)
     - Port gate sizes, before and after the trim
   * - 3
     - 337.0 to 340.1
     - 341.1 to 344.2
     - write ``ICGx2`` to ``ICGx2p67DC``
   * - 9
     - 344.4 to 347.0
     - 349.0 to 351.5
     - read ``ICGx2`` to ``ICGx5p33DC``
   * - 14
     - 334.1 to 339.9
     - 336.6 to 342.3
     - read ``ICGx2`` to ``ICGx4DC``
   * - 15
     - 338.2 to 340.3
     - 341.1 to 343.2
     - none; its gates share bank 14's clock net

The derivative hangs each port gate on its bank gate's clock net, which
one leaf buffer drives for two banks. The ``ICGx*DC`` gates have another
clock pin than the plain ones, so resizing a gate across the two families
tore out that net and routed it again, and its larger pin loaded it. The
trim had timed the registers once, with the cells as placed, so neither
effect was in its prediction.

Trial 2: gate sizes within the clock pin's shapes
-------------------------------------------------

The size trim now gives a port gate only the sizes whose clock pin has
the shapes of its own, so the bank's clock net keeps its wires; the
clock tree stage still picks the family on estimated wires. The kit's
plain gates share one clock pin and its ``ICGx*DC`` gates another, so
each gate keeps four or five sizes in three flavors. On
``falakro_agg_2k_1200`` the largest difference fell to 1.29 ps at SS
and 0.70 ps at FF, with no pin outside, and on ``falakro_agg_2k`` to
0.84 and 0.56 ps.

The skew report on the final layout of ``falakro_agg_1200`` then failed
one pin::

  bank 6 wclk   273.7 ps, its 221 flops 270.9 to 273.7 (mean 272.3): FAIL late by 0.00 ps

The final stage's flavor trim had put that pin 0.3 ps inside its bank's
latest register, and changed both of the bank's gates from SL to R. The
lower clock pin load of the R gates moved the bank's registers 0.3 ps
earlier, which the trim, timing the registers once, did not see.

Trial 3: the choice timed as a whole
------------------------------------

Both trims now time their whole choice once more, with every chosen cell
in place, and choose again for any pin that this leaves outside, against
the registers so timed, up to three times (commit ad9e4b0). This is
timing only, before the ECO or the final stage changes anything. On
``falakro_agg_1200`` the flavor trim's first choice left bank 6's pin
outside and its second none, and the skew report passed on all four
designs.

Results
-------

Each figure is from the build of commit ad9e4b0. The predicted arrival
is the size trim's timing of its whole choice on the detailed route, and
the routed arrival the timing of the ECO's layout with its own cells
(``build/flow*/reports/sram_clock_fit.tsv``).

.. list-table::
   :header-rows: 1

   * - Design
     - SRAM clock pins
     - Largest difference, SS / FF (ps)
     - Pins outside with the ECO's cells
     - Pins outside after the ECO's flavor trim
     - ECO: cells held, nets routed again
   * - ``falakro_agg``
     - 16
     - 0.13 / 0.09
     - 0
     - 0
     - 22,808, 253
   * - ``falakro_agg_1200``
     - 16
     - 0.18 / 0.10
     - 0
     - 0
     - 22,890, 38
   * - ``falakro_agg_2k``
     - 32
     - 0.84 / 0.56
     - 0
     - 0
     - 33,969, 25
   * - ``falakro_agg_2k_1200``
     - 32
     - 1.29 / 0.70
     - 0
     - 0
     - 34,540, 53

The same comparison on release 2.0's layout of the 1.0625 GHz
derivative gave 3.13 ps at SS and 1.42 ps at FF. The largest remaining difference, bank
5's write clock on ``falakro_agg_2k_1200``, comes from its own buffer's
nets, which are routed again when the buffer's pins move with its size.

The room leaves the other targets of the placement as they were. Bit
slices: 0 of 1,896 and 0 of 2,808 registers away from their slots.
Spare reach: 23.8, 24.0, 24.3 and 24.3 um against 25 um. The floorplan
and its starting utilization are those of release 2.0, since the stages
up to global placement and scan stitching are byte for byte unchanged,
and so are the scan chains. The floorplan check now holds the room
beside each port gate of the placed design. It failed on release 2.1's
placement of ``falakro_agg``::

  FAIL 16 SRAM port gates, 15 without 1.188 um of room from their left edge

Not checked
-----------

The window itself was not derived again, since one pass met it on all
four designs. A layout whose clock tree picks a gate family that cannot
reach the window would still end with a pin outside, which the skew
report fails. The trims and the skew report use the same timer and
extraction. Which extraction is nearer silicon was not checked.
