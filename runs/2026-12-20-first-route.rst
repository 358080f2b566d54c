First route to GDS
==================

The placed design of RTL 5f592bf was taken through the clock tree,
timing repair, global and detailed routing, the ECO stage and the final
views (``make final gds views routed-image skew``). The whole chain
from synthesis to the GDS, the timing views and the skew report took
6 min 9 s on 8 threads. Detailed routing is the longest step at 90 to
105 s. Two faults stopped the first runs, and the sign-off run between
layouts found a third.

Detailed routing at the SRAM pins
---------------------------------

The first detailed route left 575 violations after seven rounds, with
the count no longer falling. Of the last round's markers, 345 were M4
spacing, short and end-of-line faults at the west edge of bank 3's SRAM
(x = 92.0 um), and 74 more at bank 5's (x = 142.0 um)::

  Corner Spacing net:g_bank[3].u_bank._0295_ (92.0170, 18.2280) - (92.0530, 18.2520) on Layer M4
  575 violations are left after 7 rounds; this layout does not close.

The SRAM's pins are 24 nm wide on M4 at the macro edge, and the eight
SRAMs stood at different offsets to the M5 tracks. At banks 3 and 5 an
M5 track ran through the pins, 6 nm and 24 nm east of the edge, and the
layout picture showed the router reaching the pins by M5 wires and V4
vias stacked along the edge, whose spacing it could not meet. At banks
0, 1, 6 and 7 the nearest M5 track lay west of the edge and the wires
came in on M4, without faults. Banks 2 and 4 also had a track on their
pins and showed no fault, which was not explained.

The floorplan now steps each SRAM west by whole sites until its west
edge lies 12 nm east of an M5 track, as at banks 1 and 6 (a step of at
most 0.43 um). With all eight alike the route closed::

  Number of violations = 0.

Global routing overflow
-----------------------

With a quarter of every layer kept back for the detailed router,
global routing ended with 1,111 tracks over the kept share on 1,100
gcell edges, though no edge was over its tracks. The congestion report
placed them over the SRAMs of banks 2, 3 and 4, where M1 to M4 are
blocked and M6 is the only horizontal layer, and along the bottom row
under them, where the drain's wires run.

.. list-table::
   :header-rows: 1

   * - Share kept back
     - M2
     - M4
     - M6
     - Total over the kept share
   * - 0.25 on M2 to M7
     - 60
     - 154
     - 897
     - 1,111
   * - 0.25, and 0.10 on M6
     - 3
     - 4
     - 4
     - 11

M6 carries long straight runs over the SRAMs with no pins to reach, so
it keeps 0.10, and the other layers keep 0.25. The 11 tracks left lie on
11 edges at the SRAM corners and in the bottom row, one track each, and
the detailed router closed with no violation.

Slew on the scan enable tree
----------------------------

The sign-off run between layouts (``--only slack,electrical,clocks``)
passed slack and clocks but failed electrical::

  fail slew/func/SS: 29 pins over; worst load_slew2807/A 0.334 ns (at most 0.32)

Every pin over the limit was on the ``scan_en`` buffer tree, 17 of them
on the one net of a ``BUFx2`` that drives 45 fF over 100 um. The flow's timer holds
``scan_en`` and ``test_mode`` constant by case analysis and gives their
nets no slew (56 ps on that pin), while sign-off times their slew. With
the case analysis lifted, the flow's timer read 338 ps on the same pin.
The ECO stage now lifts it while limits are repaired and reads the
constraints again before timing repair. The repair then buffered two
nets, and the next sign-off run passed electrical, 13 of 13 items.

Results
-------

Timing in the flow is the worst over the functional mode at SS and FF
and the shift mode at FF. Sign-off's figures are its own extraction at
SS, TT and FF in both modes.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS (ps)
     - Hold WNS at FF (ps)
     - Hold buffers added
   * - Tree built, before repair
     - 26.7
     - -32.5 (-43.1 at SS)
     - 
   * - After repair at the tree
     - 18.9
     - 10.0
     - 3,247
   * - Global route, before repair
     - -25.2
     - 2.4
     - 
   * - Global route, after repair
     - 16.6
     - 9.5
     - 357
   * - Routed and extracted, before the ECO
     - 20.0
     - 9.8
     - 
   * - After the ECO
     - 19.9
     - 10.0
     - 133
   * - Sign-off
     - 24.1
     - 11.5
     - 

Of the hold buffers, most sit on the 648 ``row_data`` inputs, which
missed hold by up to 55 ps at SS before repair. Their input delay counts
from the clock arrival at a register near the mean, taken early, while
the lane input register's clock is taken late. On the extracted tree
that gap is about 45 ps at SS, with 8 ps of uncertainty and 9 ps of hold
time on top, against 27 ps through the input buffer. The SRAM data and address
inputs took the rest with the shift mode's scan inputs.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells, without taps, fillers and SRAMs
     - 26,667 (3,737 hold buffers, 363 clock buffers)
   * - Design area and utilization
     - 6,322 um2, 64%
   * - SLVT share
     - 3.8% of cells
   * - Global routing
     - no edge over its tracks, 11 tracks over the kept share
   * - Detailed routing and final check
     - 0 violations, 0 antenna violations
   * - Wire length
     - 204,306 um, no signal wire on M8 or M9
   * - Bit-slice registers
     - 0 of 1,896 away from their slots after every stage

Unchecked
---------

The whole sign-off run (DRC, LVS, power, IR drop, gate simulation and
equivalence of the routed netlist) was not run here. The GDS was merged
but not checked by a deck. ASAP7 has no antenna rules, so the antenna
checks pass by having none to apply. The SRAMs have no layout in the
platform and are empty cells in the GDS.
