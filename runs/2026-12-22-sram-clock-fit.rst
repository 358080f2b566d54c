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

Each SRAM clock pin
-------------------

The tables below are ``build/flow*/reports/sram_clock_fit.tsv`` of the
run release-2.2, shortened: each pin's arrival as the size trim
predicted it, as the ECO's layout gave it, and the difference, in ps,
at SS and FF, with its bank's earliest and latest register on the
ECO's layout. A pin may lead the earliest by up to 1 ps.

``falakro_agg``::

  pin                SS predicted  routed  diff  window            FF predicted  routed  diff  window
  g_bank[0].rclk       283.91      284.04 +0.13  283.35 to 285.22    161.15      161.23 +0.08  161.87 to 163.88
  g_bank[0].wclk       285.04      285.16 +0.12  283.35 to 285.22    162.00      162.07 +0.08  161.87 to 163.88
  g_bank[1].rclk       273.96      274.09 +0.13  273.70 to 275.48    156.37      156.44 +0.08  155.11 to 157.55
  g_bank[1].wclk       274.02      274.08 +0.06  273.70 to 275.48    156.21      156.26 +0.05  155.11 to 157.55
  g_bank[2].rclk       277.44      277.50 +0.05  277.19 to 278.94    158.42      158.47 +0.05  157.25 to 159.56
  g_bank[2].wclk       277.26      277.39 +0.13  277.19 to 278.94    158.38      158.47 +0.09  157.25 to 159.56
  g_bank[3].rclk       277.84      277.77 -0.06  277.17 to 279.30    157.95      157.94 -0.02  157.59 to 160.22
  g_bank[3].wclk       277.80      277.79 -0.01  277.17 to 279.30    157.84      157.86 +0.02  157.59 to 160.22
  g_bank[4].rclk       276.10      276.16 +0.06  275.71 to 278.56    156.78      156.80 +0.02  155.55 to 159.36
  g_bank[4].wclk       276.43      276.50 +0.07  275.71 to 278.56    157.02      157.05 +0.03  155.55 to 159.36
  g_bank[5].rclk       274.69      274.64 -0.04  274.53 to 276.65    156.42      156.40 -0.03  155.67 to 158.31
  g_bank[5].wclk       274.77      274.82 +0.05  274.53 to 276.65    156.36      156.38 +0.02  155.67 to 158.31
  g_bank[6].rclk       275.17      275.26 +0.10  273.96 to 276.70    154.69      154.74 +0.06  154.13 to 157.07
  g_bank[6].wclk       274.87      274.99 +0.12  273.96 to 276.70    154.42      154.49 +0.07  154.13 to 157.07
  g_bank[7].rclk       272.66      272.72 +0.06  271.79 to 274.68    154.50      154.52 +0.02  152.93 to 156.14
  g_bank[7].wclk       272.54      272.51 -0.03  271.79 to 274.68    154.31      154.29 -0.02  152.93 to 156.14

``falakro_agg_1200``::

  pin                SS predicted  routed  diff  window            FF predicted  routed  diff  window
  g_bank[0].rclk       270.23      270.27 +0.04  270.00 to 272.26    153.47      153.50 +0.03  152.82 to 155.03
  g_bank[0].wclk       270.95      271.03 +0.08  270.00 to 272.26    153.74      153.84 +0.10  152.82 to 155.03
  g_bank[1].rclk       271.46      271.47 +0.01  270.67 to 273.57    153.83      153.85 +0.02  153.00 to 156.28
  g_bank[1].wclk       271.45      271.54 +0.09  270.67 to 273.57    153.93      153.99 +0.06  153.00 to 156.28
  g_bank[2].rclk       272.43      272.52 +0.09  272.17 to 274.71    154.55      154.61 +0.06  153.55 to 156.01
  g_bank[2].wclk       272.30      272.15 -0.15  272.17 to 274.71    154.41      154.34 -0.07  153.55 to 156.01
  g_bank[3].rclk       274.03      274.03 +0.00  272.95 to 275.44    154.60      154.61 +0.01  154.15 to 157.36
  g_bank[3].wclk       273.94      273.99 +0.05  272.95 to 275.44    154.58      154.60 +0.03  154.15 to 157.36
  g_bank[4].rclk       275.06      274.88 -0.18  274.17 to 276.80    156.02      156.02 +0.00  155.02 to 157.59
  g_bank[4].wclk       275.21      275.25 +0.04  274.17 to 276.80    156.26      156.29 +0.02  155.02 to 157.59
  g_bank[5].rclk       274.25      274.20 -0.05  273.48 to 276.10    155.86      155.83 -0.03  155.39 to 158.09
  g_bank[5].wclk       274.46      274.41 -0.06  273.48 to 276.10    155.84      155.81 -0.03  155.39 to 158.09
  g_bank[6].rclk       271.03      271.02 -0.01  271.15 to 273.96    154.01      154.02 +0.01  153.05 to 156.24
  g_bank[6].wclk       271.10      271.02 -0.08  271.15 to 273.96    153.96      153.93 -0.03  153.05 to 156.24
  g_bank[7].rclk       284.57      284.61 +0.03  282.45 to 285.66    161.28      161.30 +0.02  160.90 to 164.21
  g_bank[7].wclk       285.43      285.50 +0.06  282.45 to 285.66    162.03      162.07 +0.04  160.90 to 164.21

``falakro_agg_2k``::

  pin                SS predicted  routed  diff  window            FF predicted  routed  diff  window
  g_bank[0].rclk       333.13      333.14 +0.00  332.22 to 336.22    187.27      187.27 +0.00  186.73 to 190.21
  g_bank[0].wclk       334.13      334.13 +0.00  332.22 to 336.22    187.70      187.70 +0.00  186.73 to 190.21
  g_bank[10].rclk      340.20      340.22 +0.02  338.87 to 343.09    195.85      195.86 +0.01  194.42 to 197.61
  g_bank[10].wclk      339.72      339.72 -0.00  338.87 to 343.09    195.71      195.76 +0.05  194.42 to 197.61
  g_bank[11].rclk      336.71      336.69 -0.02  335.07 to 341.76    193.27      193.26 -0.01  192.92 to 196.86
  g_bank[11].wclk      337.54      337.50 -0.04  335.07 to 341.76    194.84      194.82 -0.02  192.92 to 196.86
  g_bank[12].rclk      335.27      335.23 -0.04  332.78 to 339.76    186.68      186.67 -0.02  184.67 to 190.24
  g_bank[12].wclk      335.37      335.37 +0.01  332.78 to 339.76    186.75      186.75 +0.00  184.67 to 190.24
  g_bank[13].rclk      333.57      333.58 +0.01  330.96 to 338.05    184.98      184.98 +0.00  183.43 to 188.26
  g_bank[13].wclk      334.83      334.83 +0.01  330.96 to 338.05    185.43      185.43 +0.00  183.43 to 188.26
  g_bank[14].rclk      336.78      336.79 +0.01  335.32 to 338.04    191.26      191.33 +0.07  189.66 to 192.44
  g_bank[14].wclk      335.79      335.78 -0.01  335.32 to 338.04    190.60      190.60 -0.01  189.66 to 192.44
  g_bank[15].rclk      335.07      335.30 +0.23  333.77 to 339.52    192.60      192.73 +0.13  190.61 to 194.82
  g_bank[15].wclk      334.45      334.64 +0.20  333.77 to 339.52    192.19      192.33 +0.13  190.61 to 194.82
  g_bank[1].rclk       336.97      336.97 +0.00  335.23 to 339.21    190.25      190.25 +0.00  189.64 to 192.06
  g_bank[1].wclk       336.75      336.76 +0.00  335.23 to 339.21    190.30      190.30 +0.00  189.64 to 192.06
  g_bank[2].rclk       336.43      336.33 -0.10  333.06 to 336.92    190.28      190.23 -0.05  187.06 to 190.38
  g_bank[2].wclk       335.75      335.75 +0.00  333.06 to 336.92    190.07      190.07 +0.00  187.06 to 190.38
  g_bank[3].rclk       336.42      337.27 +0.84  335.86 to 338.60    189.92      190.48 +0.56  189.34 to 191.98
  g_bank[3].wclk       336.63      336.59 -0.04  335.86 to 338.60    189.88      189.86 -0.02  189.34 to 191.98
  g_bank[4].rclk       346.59      346.62 +0.03  344.02 to 350.30    195.62      195.64 +0.02  194.42 to 198.77
  g_bank[4].wclk       345.19      345.22 +0.02  344.02 to 350.30    196.29      196.30 +0.01  194.42 to 198.77
  g_bank[5].rclk       348.84      348.94 +0.10  347.86 to 349.96    196.47      196.54 +0.07  195.43 to 197.83
  g_bank[5].wclk       348.76      348.76 -0.00  347.86 to 349.96    196.21      196.21 -0.00  195.43 to 197.83
  g_bank[6].rclk       345.79      345.73 -0.06  344.23 to 352.33    195.33      195.30 -0.03  193.46 to 198.11
  g_bank[6].wclk       345.87      345.90 +0.03  344.23 to 352.33    195.54      195.55 +0.01  193.46 to 198.11
  g_bank[7].rclk       344.88      344.88 -0.00  344.66 to 347.62    195.65      195.65 -0.00  194.31 to 197.56
  g_bank[7].wclk       344.94      344.95 +0.00  344.66 to 347.62    195.63      195.63 +0.00  194.31 to 197.56
  g_bank[8].rclk       345.95      345.85 -0.10  343.57 to 350.17    195.18      195.13 -0.05  194.12 to 197.53
  g_bank[8].wclk       344.75      344.83 +0.07  343.57 to 350.17    195.67      195.71 +0.04  194.12 to 197.53
  g_bank[9].rclk       347.98      347.84 -0.15  347.81 to 350.75    195.85      195.79 -0.07  194.97 to 197.83
  g_bank[9].wclk       348.46      348.40 -0.06  347.81 to 350.75    196.00      195.98 -0.03  194.97 to 197.83

``falakro_agg_2k_1200``::

  pin                SS predicted  routed  diff  window            FF predicted  routed  diff  window
  g_bank[0].rclk       341.37      341.16 -0.21  339.53 to 344.48    194.25      194.11 -0.14  193.22 to 197.13
  g_bank[0].wclk       340.62      340.84 +0.22  339.53 to 344.48    194.57      194.91 +0.34  193.22 to 197.13
  g_bank[10].rclk      334.01      334.08 +0.06  332.50 to 339.14    188.35      188.35 +0.00  186.94 to 191.43
  g_bank[10].wclk      334.35      334.55 +0.20  332.50 to 339.14    188.02      188.28 +0.26  186.94 to 191.43
  g_bank[11].rclk      339.97      340.00 +0.02  338.32 to 341.05    187.83      187.83 -0.00  186.48 to 189.60
  g_bank[11].wclk      339.66      339.73 +0.06  338.32 to 341.05    187.47      187.50 +0.03  186.48 to 189.60
  g_bank[12].rclk      332.40      332.40 +0.00  330.46 to 336.06    187.87      187.87 +0.00  185.66 to 189.46
  g_bank[12].wclk      331.87      331.87 +0.00  330.46 to 336.06    187.52      187.52 +0.00  185.66 to 189.46
  g_bank[13].rclk      336.41      336.69 +0.28  335.00 to 337.65    191.28      191.43 +0.15  190.02 to 193.28
  g_bank[13].wclk      335.57      335.57 +0.00  335.00 to 337.65    190.64      190.64 -0.00  190.02 to 193.28
  g_bank[14].rclk      334.21      334.23 +0.02  334.12 to 339.91    189.64      189.65 +0.01  188.03 to 191.56
  g_bank[14].wclk      336.26      336.26 +0.00  334.12 to 339.91    189.47      189.47 +0.00  188.03 to 191.56
  g_bank[15].rclk      338.83      339.01 +0.18  338.21 to 340.28    193.57      193.74 +0.16  191.95 to 194.58
  g_bank[15].wclk      338.91      338.91 -0.00  338.21 to 340.28    191.95      191.95 -0.00  191.95 to 194.58
  g_bank[1].rclk       342.23      342.45 +0.23  341.59 to 346.66    197.16      197.29 +0.13  196.11 to 199.51
  g_bank[1].wclk       342.34      342.41 +0.07  341.59 to 346.66    197.39      197.43 +0.04  196.11 to 199.51
  g_bank[2].rclk       342.28      342.59 +0.30  342.55 to 346.08    193.58      193.95 +0.37  191.28 to 194.57
  g_bank[2].wclk       342.29      342.34 +0.05  342.55 to 346.08    193.41      193.43 +0.02  191.28 to 194.57
  g_bank[3].rclk       337.60      337.59 -0.02  337.07 to 340.18    190.89      190.99 +0.11  190.18 to 193.11
  g_bank[3].wclk       337.04      337.21 +0.17  337.07 to 340.18    192.27      192.36 +0.09  190.18 to 193.11
  g_bank[4].rclk       342.69      343.07 +0.37  342.06 to 347.25    194.36      194.73 +0.37  192.26 to 196.04
  g_bank[4].wclk       342.82      343.32 +0.50  342.06 to 347.25    194.47      195.17 +0.70  192.26 to 196.04
  g_bank[5].rclk       346.33      346.34 +0.02  344.06 to 351.18    194.63      194.70 +0.07  192.84 to 197.73
  g_bank[5].wclk       346.72      348.01 +1.29  344.06 to 351.18    194.22      194.84 +0.61  192.84 to 197.73
  g_bank[6].rclk       356.62      356.84 +0.22  355.65 to 357.58    200.69      201.01 +0.32  199.93 to 201.62
  g_bank[6].wclk       356.52      356.50 -0.03  355.65 to 357.58    200.55      200.53 -0.01  199.93 to 201.62
  g_bank[7].rclk       346.70      346.74 +0.04  345.10 to 349.67    196.18      196.20 +0.02  195.35 to 198.62
  g_bank[7].wclk       346.58      346.62 +0.05  345.10 to 349.67    196.64      196.66 +0.02  195.35 to 198.62
  g_bank[8].rclk       346.50      346.59 +0.09  346.06 to 349.42    194.52      194.60 +0.08  193.48 to 196.85
  g_bank[8].wclk       347.43      347.43 +0.00  346.06 to 349.42    195.25      195.25 +0.00  193.48 to 196.85
  g_bank[9].rclk       346.60      346.85 +0.25  344.63 to 347.15    194.33      194.52 +0.19  193.13 to 195.10
  g_bank[9].wclk       345.13      345.23 +0.09  344.63 to 347.15    194.51      194.55 +0.04  193.13 to 195.10
