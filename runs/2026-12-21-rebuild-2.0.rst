Release 2.0 of the 1,024-group block, both grades
=================================================

Release 2.0 rebuilds ``falakro_agg`` in both grades from the 2.0 RTL
(frozen at 518103a), with the drain flags registered in the drain's
output register, GROUPS at 0x028 and REVISION 0x0200. The flow is
release 1.3's, generalized for the derivative, with the outline, pins,
pin order, power grid and spare clusters of release 1.3. The runs are
named rebuild-1062 and rebuild-1200: ``make signoff`` and ``make
handoff`` of each grade in the working tree at 4 threads, on the
checked-in state of commit c14dd61, which gave the final DEFs
ee228ddcf81a (1.0625 GHz) and 05dec922bd2d (1.2 GHz). Those are the
checksums that the release layout check now holds.

The flow scripts were changed for the derivative while the first
rebuild ran. Each change was checked to leave the block's placed
layouts equal byte for byte, with the 1.3 RTL, and ``make signoff``
then rebuilt every stage with the merged scripts and gave the same
final DEFs.

Results against release 1.4
---------------------------

Release 1.4 is release 1.3 with the flags made in metal (record "Drain
flags in metal, both grades"). Its figures are those of the runs
drain-flags-1062 and drain-flags-1200.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0625 GHz, 1.4
     - 1.0625 GHz, 2.0
     - 1.2 GHz, 1.4
     - 1.2 GHz, 2.0
   * - Sign-off
     - PASS, 30 checks
     - PASS, 29 checks
     - PASS, 30 checks
     - PASS, 29 checks
   * - Setup at SS, hold at FF
     - +22.9 ps, +9.4 ps
     - +15.6 ps, +9.8 ps
     - +16.7 ps, +9.9 ps
     - +16.7 ps, +10.4 ps
   * - Workload power (target)
     - 51.88 mW (55.1)
     - 51.86 mW (55.1)
     - 57.83 mW (61.3)
     - 57.82 mW (61.3)
   * - Skew at SS and FF, SRAM pins counted
     - 15.9, 11.8 ps
     - 19.8, 13.4 ps
     - 14.4, 10.1 ps
     - 20.5, 15.6 ps
   * - Static IR drop, worst rail
     - 0.94%
     - 0.94%
     - 1.05%
     - 1.05%
   * - SLVT share of design cells
     - 7.64%
     - 5.15%
     - 5.92%
     - 8.87%
   * - Design cells, spare cells
     - 25,187, 627
     - 25,128, 627
     - 25,268, 627
     - 24,805, 627
   * - Spare reach: farthest cell, cells beyond 25 um
     - 38.4 um, 920
     - 23.9 um, 0
     - 38.4 um, 972
     - 24.0 um, 0
   * - Complete spare clusters
     - 16 of 19
     - 19 of 19
     - 16 of 19
     - 19 of 19
   * - Own checks
     - 9 of 9
     - 7 of 7
     - 9 of 9
     - 7 of 7
   * - Hand-off checks
     - 8 of 8
     - 8 of 8
     - 8 of 8
     - 8 of 8

The 1.4 sign-off had 30 checks because its configuration added the
frozen check. Its own checks added the changed-layout checksum and the
bit slices of the changed layout. The 2.0 hand-off's checks include the
LEF pins and pin-order files against release 1.0's and clock arcs at
``drain_tdata[10]`` and ``[11]`` in every model.

Drain flags at the ports
------------------------

In release 1.4 the flags were gates after the output register, EMPTY a
15-gate zero test of the count and CAPPED the capped register through a
spare inverter 60 um away. In 2.0 both are bits of the output register
under the pins, as the other drain bits are, and EMPTY's zero test sits
ahead of the bank select (review G4). Worst output slack at SS, from
``make port-report`` on each final layout (one corner a session):

.. list-table::
   :header-rows: 1

   * - Bits
     - 1.0625 GHz, 1.4
     - 1.0625 GHz, 2.0
     - 1.2 GHz, 1.4
     - 1.2 GHz, 2.0
   * - EMPTY (10)
     - +141.5 ps
     - +285.5 ps
     - +46.0 ps
     - +167.4 ps
   * - CAPPED (11)
     - +209.5 ps
     - +285.3 ps
     - +29.3 ps
     - +161.4 ps
   * - Count (31:16)
     - +214.0 ps
     - +274.8 ps
     - +63.0 ps
     - +127.6 ps
   * - Sum (79:32)
     -
     - +170.7 ps
     -
     - +72.7 ps

The flag registers' clocks arrive 1.7 ps before the mean at SS in the
1.0625 GHz grade, and 0.8 and 6.3 ps after it in the 1.2 GHz grade,
inside sign-off's window of 30 ps. In 1.4 the capped register of the
1.2 GHz grade drove its 60 um wire with 309 ps of slew against 320 ps.
In 2.0 it drives the pin buffer beside it, and sign-off's electrical
check passed with every slew inside its limit. Bit 12, index bit 10,
is constant 0 in this design and has no path.

Spare reach
-----------

Release 1.4 used spare cells of the drain's, bank 4's and the crossbar's
clusters, which left 920 and 972 cells beyond 25 um of a complete
cluster. The rebuild places all 19 clusters whole again. The farthest
cell lies 23.9 um (1.0625 GHz) and 24.0 um (1.2 GHz) from a complete
cluster, and the spares take 1.84% of the standard-cell area.

What was not checked
--------------------

The figures rest on the SRAMs' typical-only views where paths, power
and IR drop pass through them. The sign-off DRC ran its 258 rules over
the windows that it chooses, as in release 1.3. A clean checkout of the
release commit rebuilding both grades is recorded in the release record.
