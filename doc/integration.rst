Falakro-AGG integration
=======================

``falakro_agg`` is a flat ASAP7 hard macro of 200.88 um by 50.22 um
with 1,024 groups. The chip carries 16 copies, one for each query pipe. Each copy lies
between its column-scan block, which abuts the north edge and sends the
row stream, and its result merger, which abuts the south edge and takes
the drain stream. APB, both clocks, both resets and scan come from the
chip on the west edge. What the block does at its ports is specified in
the interface document, and its floorplan and clocking in the plan.
From release 2.0 the same RTL also gives ``falakro_agg_2k``, a macro of
its own with 2,048 groups, which the last sections of this guide
describe.

The block comes in two speed grades of one design. They have the same
RTL, outline, pins, power grid and cell name, so the views of either
grade drop into the same place in the chip. Each grade is synthesized
and laid out at its own ``core_clk`` period, so the netlists, the clock
trees and the timing differ, while the pins, the SRAM places and the
supply straps do not.

.. list-table::
   :header-rows: 1

   * - Grade
     - ``core_clk``
     - Sign-off configuration
     - Build and views
     - Final DEF of release 2.5, sha256
   * - 1.0625 GHz
     - 941 ps
     - ``falakro_agg``
     - ``make``, ``make handoff`` (``build/handoff``)
     - ``716851865d8af8ebf05e28ea053f683cf3a7119614f73304b626bc35f975524c``
   * - 1.2 GHz
     - 833 ps
     - ``falakro_agg_1200``
     - ``make GRADE=1200``, ``make handoff GRADE=1200``
       (``build/handoff_1200``)
     - ``01f8487e63ce6f2c08148a7af852856dac9f095830eaabe4e708e4b67361e41a``

Release 2.5 changes the RTL of release 2.0 in two places, so every
design is synthesized and laid out again. The APB slave reads the core
reset's view through a two-flop synchronizer, which moves its answer to
a core reset by two ``apb_clk`` edges (interface document, APB accesses
at a core reset), and REVISION reads 0x0205. The SRAMs are timed with
the kit's own ratios between the corners in place of a 10% derate (see
SRAM macros), so the SRAM read into the accumulate loop takes 347 ps at
SS. The outline, pins, pin order, power grid, spare clusters, scan
chains and port budgets are those of release 2.0, so the LEF and the
pin-order files do not change, while the GDS, netlist, models and SPEF
do.

Release 2.2 rebuilds both grades, and both grades of the derivative, on
one flow from release 2.0's RTL. The route stage blocks V4 beside every
SRAM pin that lies level with a supply stripe, and placement keeps room
beside each SRAM clock cell so that the ECO meets the SRAM clock window
in one pass (see SRAM clocks). Every stage from the placement's
legalizing on is new. The floorplan, pins, pin order, power grid,
spare clusters, bit slices, scan chains, REVISION (0x0200) and port
budgets are those of release 2.0, so the LEF and the pin-order files do
not change, while the GDS, netlist, models and SPEF do. The commits of
releases 2.0 (5518c37) and 2.1 (f86b4b6) still build their own layouts,
which are held to the checksums of those releases.

Release 2.0 is a full build of both grades from new RTL, with the drain
flags in the RTL (see Drain flags), GROUPS at 0x028 and REVISION 0x0200.
It keeps the outline, pins, pin order, power grid, spare clusters and
port budgets of release 1.3. Release 1.4, the same flags made in metal
on release 1.3, is built from its own commit (d937031) by ``make
release-1.4``, whose views go to ``build/handoff_drain_flags`` or
``build/handoff_1200_drain_flags``.

Release 1.3 adds clusters of spare cells and the tie cells that set the
REVISION register (see REVISION, spare cells and metal-only changes),
and its SRAM clock trims time the layout in the layout tool (see SRAM
clocks), so both grades have new layouts. Release 1.2 gave each SRAM
port a clock gate of its own (see SRAM macros). The outline, pins, power
grid, port budgets and cell name are those of release 1.0. Neither grade
rebuilds the layout of an earlier release. Each grade is held to its
own final DEF of release 2.5, and a ``make signoff`` of either grade
from a clean checkout of the release commit must give that DEF byte for
byte (the release layout check compares the sha256 in the table).

The outline, pins, pin order, SRAM places, power grid, spare clusters
and budgets below hold for releases 2.0 to 2.5 as for release 1.3.
Release 2.5's own sign-off figures (slack, skew, power, cells) are in
the record "Release 2.5" and in the README. The other figures of the block's sections come from the runs
spares-1062 (1.0625 GHz) and spares-1200 (1.2 GHz) of release 1.3,
unless a row names another source. They were read from the sign-off report, the skew
report and the power report of each grade on those DEFs, or measured on
the DEFs as the last section describes. Both sign-off reports give
SIGNOFF PASS. The release layout check holds the release checkout to
the same DEFs byte for byte, so the figures hold for its sign-off as
well. Where a table compares releases, release-1.0 is the
1.0625 GHz grade's run of release 1.0 (commit 97dbd38, record
"Release 1.0") and release-1.1 the 1.2 GHz grade's run of release 1.1
(commit e7b422e, record "Release 1.1").

Figures that rest on the SRAMs' typical-only views are estimates and
are marked so. A figure given once, without a grade, holds for both.

Placement
---------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Outline
     - 200.88 um by 50.22 um (3,720 sites by 186 rows), origin at the
       lower-left corner
   * - Core
     - 199.80 um by 49.14 um, 0.54 um inside the die on each side
   * - North edge
     - Abuts the column-scan block
   * - South edge
     - Abuts the result merger
   * - West edge
     - APB, clocks, resets and scan from the chip
   * - East edge
     - No pins
   * - Orientation
     - N, or FN (mirrored about the vertical axis)
   * - Copies
     - 16 instances of the same cell, ``falakro_agg``

Place each copy with its north edge against its column-scan block and
its south edge against its result merger. In orientation N the APB,
clock, reset and scan pins face west. FN keeps the row pins on the
north edge and the drain pins on the south edge, but it reverses the
order along both long edges and moves the APB, clock, reset and scan
pins to the east edge. S and FS would put the row pins on the south
edge, so they do not fit between the two neighbours. Note that a
mirrored copy also moves the supply straps (see Power), so its x must
suit your grid as well as your tracks.

Route no chip wire across the block. It uses M1 to M7 for its signals
and M8 and M9 for its power grid.

Pins
----

The block has 868 signal pins and a VDD and a VSS pin. Places are pin
centres in the block's frame.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
     - Span and spacing
     - Order
   * - North
     - M5
     - 650
     - x from 0.684 to 200.172 um, 0.288 to 0.336 um apart
     - From the west, ``row_data[0]`` to ``row_data[323]`` (rows 0 to
       3 in bit order), ``row_valid`` at x = 100.284 um, ``row_ready``
       at x = 100.572 um, then ``row_data[324]`` to ``row_data[647]``
   * - South
     - M5
     - 99
     - x from 100.524 to 115.884 um, over bank 4's logic, 0.144 to
       0.192 um apart
     - From the west, ``drain_tdata[0]`` to ``drain_tdata[47]``,
       ``drain_tvalid``, ``drain_tready``, ``drain_tlast``, then
       ``drain_tdata[48]`` to ``drain_tdata[95]``
   * - West
     - M4
     - 119
     - y from 0.744 to 49.464 um, 0.384 to 0.432 um apart
     - From the south, ``scan_out[15]`` to ``scan_out[0]``,
       ``scan_in[15]`` to ``scan_in[0]``, ``test_mode``, ``scan_en``,
       ``apb_rst_n``, ``apb_clk``, ``core_rst_n``, ``core_clk``,
       ``apb_pslverr``, ``apb_pready``, ``apb_prdata[31:0]``,
       ``apb_pwdata[31:0]``, ``apb_paddr[11:0]`` (each from bit 31 or
       11 down), ``apb_pwrite``, ``apb_penable``, ``apb_psel``
   * - Top
     - M9
     - VDD, VSS
     - Nine straps each, see Power
     -

``make handoff`` writes the pin order as three files. The north file
is for the column-scan block, the south file for the result merger and
the west file for the chip's nets. Each lists the pins of its edge in
order, with name, direction, layer, centre, offset along the edge and
pitch from the pin before. Its header gives the size of the pin shapes,
the block's track grid on that layer, and where a pin lands in the chip
for a copy placed in N or in FN. A copy at (X, Y) in N has a pin at
(X + x, Y + y), and in FN at (X + 200.88 - x, Y + y). The neighbours'
pins must meet these shapes at the shared edge, on the same layer.

The repository keeps release 1.0's abstract pins and its three
pin-order files as a reference, and ``make handoff`` fails when a
grade's views differ from it in any pin's name, direction, use, layer
or shape, or in any line of a pin-order file. In both grades the final
DEF of release 1.3 has the same pin section, die area and M9 supply
straps as release 1.0's final DEF, line for line, so the table above
holds for both grades. The views of release 1.3 are compared with the
reference when ``make handoff`` runs in the release checkout.

The north and south pins lie on the block's M5 tracks, which have the
kit's offset and pitch (x = 0.012 + 0.048n um in the block's frame).
They stay on the kit's tracks in the chip when X is a multiple of
0.048 um in N, or 0.024 um more than such a multiple in FN. The block's
M4 tracks are shifted by 12 nm from the kit's so that they meet the SRAM
pins, and the west pins lie on them (y = 0.024 + 0.048n um). A copy
whose Y is 0.036 um above a multiple of 0.048 um puts the west pins on
the kit's M4 tracks.

Clocks
------

``core_clk`` enters on the west edge at y = 16.008 um and ``apb_clk``
at y = 15.192 um, both on M4. Inside the block, one buffer at the
``core_clk`` pin drives an unloaded trunk to the root at the middle of
the strip. From there a balanced spine feeds one tap in each of the
eight lane columns, and the leaf trees and the lane and bank clock gates
hang below the taps. Each SRAM port's clock gate hangs on its column's
tap as well and drives its SRAM clock pin through one buffer
(``sram_clock_BANK_PORT``, for example ``sram_clock_6_read``).
``apb_clk`` has a small tree of its own at the west end. Both grades
have this structure, each built for its own layout. The timing assumes
that each clock pin, like the other inputs, is driven by a
``BUFx4_ASAP7_75t_R``.

.. list-table:: Clock insertion from the pin (ps)
   :header-rows: 1

   * - Clock
     - Corner
     - Sinks, min / mean / max, 1.0625 GHz
     - Sinks, min / mean / max, 1.2 GHz
     - Mean at the port registers, 1.0625 GHz
     - Mean at the port registers, 1.2 GHz
     - Source
   * - core_clk
     - SS
     - 270.7 / 276.5 / 286.0
     - 272.6 / 278.7 / 287.2
     - 276.5
     - 278.7
     - Skew report and sign-off report of each grade
   * - core_clk
     - TT
     - 196.0 / 200.8 / 208.7
     - 197.4 / 202.6 / 209.5
     - 200.8
     - 202.6
     - Measured for this guide, and sign-off report of each grade
   * - core_clk
     - FF
     - 153.3 / 157.7 / 164.8
     - 154.6 / 159.2 / 166.0
     - 157.7
     - 159.2
     - Skew report and sign-off report of each grade
   * - apb_clk
     - SS
     - not measured
     - not measured
     - 81.3
     - 79.3
     - Sign-off report of each grade
   * - apb_clk
     - TT
     - not measured
     - not measured
     - 57.4
     - 56.2
     - Sign-off report of each grade
   * - apb_clk
     - FF
     - not measured
     - not measured
     - 44.2
     - 43.4
     - Sign-off report of each grade

.. list-table:: Skew and slew of core_clk (ps)
   :header-rows: 1

   * - Figure
     - 1.0625 GHz, SS / TT / FF
     - 1.2 GHz, SS / TT / FF
     - Limit
     - Source
   * - Skew over 5,142 sinks, SRAM clock pins and spare flops included
     - 15.3 / 12.7 / 11.4
     - 14.6 / 12.1 / 11.4
     - 80
     - Skew report of each grade (SS, FF), measured for this guide (TT)
   * - Spread of the 754 port registers about their mean
     - 9.6 / 7.9 / 7.1
     - 8.1 / 6.1 / 5.4
     - 5% of the period, 47.05 at 1.0625 GHz and 41.65 at 1.2 GHz
     - Sign-off report of each grade
   * - Clock slew at the register pins, TT
     - 25.2
     - 25.3
     - 60
     - Sign-off report of each grade

The port budgets below count from the mean clock arrival at the block's
port registers, not from the clock pin. Your clock tree must therefore
bring ``core_clk`` to each neighbour's port registers at the time it
reaches this block's ``core_clk`` pin plus the mean in the table, at
each corner and for the grade that you place, and bring ``apb_clk`` to
the APB master in the same way. The two grades' means differ by up to
2.2 ps on ``core_clk`` and 2.0 ps on ``apb_clk``, so balance your tree
for the grade that is in place. Any imbalance comes out of the port
slack given below. A neighbour that is
clocked early by some amount loses that much of the hold slack on the
block's inputs from it and of the setup slack on the block's outputs to
it. A neighbour clocked late loses the same amount of input setup slack
and output hold slack.

Port budgets
------------

The outside budget is the time, counted from the reference arrival,
that the neighbour may use. For a block input this is the neighbour's
clock-to-output and wire, and for a block output its wire and setup.
The outside budgets are the neighbours' and are the same in both
grades. The inside budget is the period less the outside budget and
the setup uncertainty, which is 3% of the period: 28 ps on ``core_clk``
at 941 ps, 25 ps at 833 ps and 300 ps on ``apb_clk``.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Outside, max
     - Outside, min
     - Inside, 1.0625 GHz
     - Inside, 1.2 GHz
   * - ``row_data``, ``row_valid`` (in)
     - core_clk
     - 425 ps
     - 0
     - 488 ps
     - 383 ps
   * - ``row_ready`` (out)
     - core_clk
     - 425 ps
     - 0
     - 488 ps
     - 383 ps
   * - ``drain_tready`` (in)
     - core_clk
     - 375 ps
     - 0
     - 538 ps
     - 433 ps
   * - ``drain_tvalid``, ``drain_tdata``, ``drain_tlast`` (out)
     - core_clk
     - 375 ps
     - 0
     - 538 ps
     - 433 ps
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr``,
       ``apb_pwdata`` (in)
     - apb_clk
     - 5 ns
     - 0
     - 4.7 ns
     - 4.7 ns
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr`` (out)
     - apb_clk
     - 5 ns
     - 0
     - 4.7 ns
     - 4.7 ns
   * - ``scan_en``, ``test_mode``, ``scan_in[14:0]``,
       ``scan_out[14:0]``
     - core_clk
     - Half the period, 470.5 ps at 1.0625 GHz and 416.5 ps at
       1.2 GHz
     - 0
     - 442 ps
     - 391.5 ps
   * - ``scan_in[15]``, ``scan_out[15]``
     - apb_clk
     - 5 ns
     - 0
     - 4.7 ns
     - 4.7 ns
   * - ``core_rst_n``, ``apb_rst_n``
     - none
     - see Resets
     -
     -
     -

In the scan shift mode both clocks run at 10 ns in either grade, and
each port has an outside budget of 5 ns. The minimum outside delay is 0
at all ports. The block assumes that a neighbour's output may change as
soon as the reference clock edge, with no credit for its
clock-to-output, and it asks no hold time of a neighbour's input beyond
that edge. The inputs are assumed to be driven by a
``BUFx4_ASAP7_75t_R`` and the outputs to carry 4 fF each.

.. list-table:: Worst slack at the ports, 1.0625 GHz (ps)
   :header-rows: 1

   * - Ports
     - Setup at SS
     - Hold at FF
     - Worst path
   * - Row inputs
     - 92.0
     - 16.9
     - ``row_valid`` to lane 0's clock gate enable (setup),
       ``row_data[471]`` to lane 5's input register (hold)
   * - ``row_ready``
     - 125.4
     - 131.1
     - ``u_ctrl.row_ready_q`` to the pin
   * - ``drain_tready``
     - 133.7
     - 31.8
     - The pin to ``u_ctrl.row_ready_q`` (setup) and the drain's output
       registers (hold)
   * - Drain outputs
     - 195.3
     - 56.9
     - The drain's output registers to the pins
   * - APB inputs
     - 4,165.0
     - 9.7
     - ``apb_penable`` (setup), ``apb_pwdata[0]`` (hold) into ``u_apb``
   * - APB outputs
     - 4,507.6
     - 58.0
     - ``u_apb.prdata_q`` to the pins

.. list-table:: Worst slack at the ports, 1.2 GHz (ps)
   :header-rows: 1

   * - Ports
     - Setup at SS
     - Hold at FF
     - Worst path
   * - Row inputs
     - 32.2
     - 21.7
     - ``row_valid`` to ``u_ctrl.row_ready_q`` (setup),
       ``row_data[79]`` to lane 0's input register (hold)
   * - ``row_ready``
     - 139.3
     - 82.3
     - ``u_ctrl.row_ready_q`` to the pin
   * - ``drain_tready``
     - 48.0
     - 33.9
     - The pin to the drain's skid buffer (setup) and output registers
       (hold)
   * - Drain outputs
     - 144.3
     - 57.6
     - The drain's output registers to the pins
   * - APB inputs
     - 4,156.8
     - 10.1
     - ``apb_penable`` (setup), ``apb_pwdata[0]`` (hold) into ``u_apb``
   * - APB outputs
     - 4,510.4
     - 57.3
     - ``u_apb.prdata_q`` to the pins

Both tables were measured for this guide, on the final layouts of
release 1.3. That timing differs from sign-off's by up to 8.5 ps. At
1.0625 GHz sign-off gave 133.9 ps of setup at ``row_ready`` at SS, where
the table has 125.4 ps, 56.0 ps of hold at the drain outputs at FF,
where it has 56.9 ps, and 9.4 ps of hold at the APB inputs at FF, where
it has 9.7 ps. At 1.2 GHz sign-off gave 145.8 ps of setup at
``row_ready`` at SS, where the table has 139.3 ps, 56.4 ps of hold at
the APB outputs at FF, where it has 57.3 ps, and 9.9 ps of hold at the
APB inputs at FF, where it has 10.1 ps.

At 1.2 GHz the path from ``row_valid`` to the ``row_ready`` register has
the least setup slack of any port at SS, and it is the block's worst
setup path at TT and FF in sign-off. A ``row_valid`` that arrives later
than the 425 ps outside budget allows is therefore the first port
timing to fail in that grade.

Resets
------

Each domain has an active-low reset, ``core_rst_n`` and ``apb_rst_n``.
Each is asserted asynchronously and released through a reset
synchronizer of its own clock. A reset can be as short as one cycle of
its clock. You must assert each reset either on a rising edge of its own
clock or together with the resets of the neighbouring blocks (review
finding R10). The synchronizer output changes asynchronously at
assertion, and a reset asserted just before an edge would make
``row_ready`` fall inside the column-scan block's capture window. The
block bounds the path from each reset pin to its synchronizers (and in
``test_mode`` to the flops) to one period of its clock, with hold and
removal cut. That is 941 ps or 833 ps for ``core_rst_n``, by grade, and
10 ns for ``apb_rst_n``.

The handshake outputs ``row_ready``, ``drain_tvalid`` and ``apb_pready``
come straight from registers, which take their reset from the
synchronizer. The logic behind them is reset one cycle later. A
handshake therefore falls at the first edge at which the reset is seen,
and no reset reaches a pin without passing a register (finding R15,
which the check of reset paths to the port handshakes covers in
``make signoff``).
In ``test_mode`` the synchronizers are bypassed and each reset follows
its pin.

.. list-table::
   :header-rows: 1

   * - Event
     - Row stream
     - Drain stream
     - APB
   * - ``core_rst_n`` alone
     - ``row_ready`` falls at the first ``core_clk`` edge at which the
       reset is seen. A beat taken on that edge is lost with the rest of
       the batch. ``row_ready`` stays low through the reset, the
       SRAM clear and IDLE, until the next START. The slice enters IDLE
       on the 135th ``core_clk`` edge after the release.
     - ``drain_tvalid`` falls at the same edge. A drain in progress stops
       without ``drain_tlast`` (R14).
     - The APB side sees the reset through a synchronizer, from the
       second ``apb_clk`` edge after ``core_rst_n`` falls, even for a
       pulse too short for ``apb_clk`` to sample (R12). An access that
       meets the reset ends as the interface document's table of APB
       accesses at a core reset gives. In CLEAR only reads are taken.
   * - ``apb_rst_n`` alone
     - No change
     - No change
     - ``apb_pready`` falls at the first ``apb_clk`` edge at which the
       reset is seen. An access cut by it may or may not have taken
       effect. An access phase still open when the reset ends is refused
       with ``apb_pslverr`` on the third ``apb_clk`` edge after the
       release and not issued (R13).
   * - Both, or with the neighbours
     - As for ``core_rst_n``
     - As for ``core_rst_n``
     - Both rows above apply

A core reset alone ends the batch, so the rows in flight and the group
sums of the slice are lost, and the column-scan block must treat
the batch as gone. The result merger must start a new result at each
beat with group index 0 and discard any result that ``drain_tlast`` did
not end (R14). After an APB reset alone, software must read STATUS
before it repeats an access that the reset cut (R13).

Power
-----

The block has one supply, VDD, and one ground, VSS. Its pins are
vertical M9 straps, 1.6 um wide, that run over the full height of the
core.

.. list-table::
   :header-rows: 1

   * - Net
     - Strap centres in the block's frame, N
     - Strap centres in the block's frame, FN
   * - VDD
     - x = 22.14 + 21.6k um, k = 0 to 8
     - x = 5.94 + 21.6k um, k = 0 to 8
   * - VSS
     - x = 11.34 + 21.6k um, k = 0 to 8
     - x = 16.74 + 21.6k um, k = 0 to 8

Each net repeats every 21.6 um, and VDD and VSS alternate every
10.8 um. Inside, the M9 straps feed M8 straps of the same width every
10.8 um for each net, then M7, M6 and M5 straps and the M1 and M2
rails. Your grid must feed all nine straps of each net on that 21.6 um
pitch, because the block's drop was analysed with an ideal supply at
each strap.

The static IR-drop limit of the specification is 2.5% of the supply for
each rail. That is the block's share, counted from its M9 straps inward.
Your grid's drop up to the straps adds to it, so the drop at a cell of
the block is the drop of your grid at the strap plus the block's own.
The analysis takes the SRAMs' typical Liberty power plus an estimate
for each SRAM, the specification's 3 mW at 1.0625 GHz and that figure
scaled with the clock, 3.4 mW, at 1.2 GHz. The drop and the power below
are therefore estimates.

.. list-table:: Static drop and workload power, before the port gates and in release 1.3
   :header-rows: 1

   * - Figure
     - 1.0625 GHz, release-1.0
     - 1.0625 GHz, spares-1062
     - 1.2 GHz, release-1.1
     - 1.2 GHz, spares-1200
   * - Static drop, VDD, worst at bank 0's SRAM
     - 1.03% (7.2 mV at 0.70 V)
     - 0.80% (5.6 mV)
     - 1.14% (8.0 mV)
     - 0.89% (6.2 mV)
   * - Static drop, VSS, worst at bank 7's SRAM
     - 1.22% (8.5 mV)
     - 0.94% (6.6 mV)
     - 1.36% (9.5 mV)
     - 1.05% (7.3 mV)
   * - Power on the workload, TT, functional mode (estimate)
     - 64.9 mW
     - 51.9 mW
     - 72.1 mW
     - 57.8 mW
   * - Of it, SRAMs (estimate)
     - 54.8 mW
     - 41.7 mW
     - 61.0 mW
     - 46.5 mW
   * - Of the SRAMs, the kit's Liberty view
     - 29.8 mW
     - 16.6 mW
     - 32.7 mW
     - 18.3 mW
   * - Of it, sequential, combinational and clock tree
     - 5.4, 2.5 and 2.1 mW
     - 5.4, 2.6 and 2.2 mW
     - 5.9, 2.8 and 2.4 mW
     - 6.0, 2.8 and 2.5 mW
   * - 16 copies on the same workload (estimate)
     - 1,038 mW
     - 830 mW
     - 1,153 mW
     - 925 mW

The figures of spares-1062 and spares-1200 come from each grade's
sign-off report, and the SRAMs' Liberty share from the power report by
group. Those of
release-1.0 and release-1.1 come from the records and sign-off reports
of those runs and from the record "Workload power of releases 1.0 and
1.1". The SRAMs' share holds their Liberty power, the estimate that
sign-off adds (24.0 mW for eight SRAMs at 1.0625 GHz and 27.2 mW at
1.2 GHz) and their leakage.

Release 1.3 takes 20% less power on the workload than release-1.0 and
release-1.1, and the drop on each rail is 22 to 23% lower. Nearly all
of the saving came with the SRAM port gates of release 1.2. The SRAM
clock pins now run only in the cycles in which their port reads or
writes (see SRAM macros). The kit's view charges every edge of those
pins in full, so the saving in silicon would be smaller. Every other
group moved by 0.12 mW or less. Against release 1.2 (51.66 and
57.78 mW) the workload power rose by 0.22 mW at 1.0625 GHz and 0.05 mW
at 1.2 GHz, and the clock pins of the 38 spare flops take 0.05 mW of it
in each grade.

The workload is the bench's uniform run (``+test=workload``), with
uniformly spread groups and ``row_valid`` held high at the grade's
period. It was simulated without cell delays, so glitch power is left
out.

Scan
----

Full scan covers all flops but the eight reset synchronizer flops. The
16 chains run from ``scan_in[n]`` to ``scan_out[n]``. Both grades have
the same chains, as the chain table of each grade and the scan shift
check on each final netlist of release 1.3 show. The spare flops are in
no chain. From release 2.2 the hand-off gives the order of every chain,
flop by flop, in ``falakro_agg_scan_chains.csv`` (or
``falakro_agg_2k_scan_chains.csv``), traced in the final layout. The chains are stitched before placement keeps its room beside
the SRAM clock cells, so release 2.2 has release 2.0's chain order in
every design.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops in each, block
     - Flops in each, derivative
   * - 0 to 14
     - core_clk
     - 339, or 340 in chains 2, 4, 7, 9, 12 and 14
     - 471, or 472 in chains 7 and 14
   * - 15
     - apb_clk
     - 88
     - 88

The 16 chains hold 5,179 flops in the block and 7,155 in the
derivative. Each scan flop feeds the next from its inverted output, so
``scan_out`` gives ``scan_in`` inverted on a chain with an odd number of
flops and with the same polarity on an even one. No chain mixes the two
clocks. For shifting, hold ``scan_en`` and ``test_mode`` at 1 and run
both clocks at 10 ns, as the shift mode's constraints time them. ``scan_en`` also opens
every clock gate, the SRAM port gates included, and is distributed by a
buffer tree.
``test_mode`` bypasses the reset synchronizers, so each reset follows its
pin and the tester controls it. Each ``scan_out`` bit is its chain's
last flop gated by ``scan_en``, so ``scan_out`` is 0 whenever ``scan_en``
is 0, as in the RTL. In functional mode hold both ``scan_en`` and
``test_mode`` at 0.

SRAM macros
-----------

Each bank is one ``fakeregfile_128x64``, the platform's 1R1W 128x64
register file of 8.36 um by 33.6 um. All eight stand in orientation N
flush with the south core edge, at the east side of their lane columns,
with their pins on M4 at their west edge. Their supply pins on M4 are
reached by M5 straps that cross each macro. Both grades place them
alike, at the origins of release 1.0, which the final DEFs of release
1.3 give unchanged.

.. list-table::
   :header-rows: 1

   * - Bank
     - Instance
     - Origin in the block's frame (um)
   * - 0
     - ``g_bank[0].u_bank.u_sram.u_macro``
     - (17.112, 0.540)
   * - 1
     - ``g_bank[1].u_bank.u_sram.u_macro``
     - (42.120, 0.540)
   * - 2
     - ``g_bank[2].u_bank.u_sram.u_macro``
     - (67.080, 0.540)
   * - 3
     - ``g_bank[3].u_bank.u_sram.u_macro``
     - (92.040, 0.540)
   * - 4
     - ``g_bank[4].u_bank.u_sram.u_macro``
     - (117.048, 0.540)
   * - 5
     - ``g_bank[5].u_bank.u_sram.u_macro``
     - (142.008, 0.540)
   * - 6
     - ``g_bank[6].u_bank.u_sram.u_macro``
     - (166.968, 0.540)
   * - 7
     - ``g_bank[7].u_bank.u_sram.u_macro``
     - (191.976, 0.540)

The platform ships the macro without a layout, and its timing and power
views are typical only. The block's GDS therefore holds an empty cell
named ``fakeregfile_128x64``, placed eight times, and the block's DRC
and LVS took each macro as its LEF pins alone. For want of slow and
fast views, timing scales the macro by the kit's own flop
(DFFHQNx1_ASAP7_75t_R): its delays by 1.59 late and 0.67 early and its
setup checks by 2.01, the largest SS/TT and smallest FF/TT ratios of
that flop's tables. The read then takes 347 ps at SS and 146 ps at FF,
and the setup is 100.5 ps. The hold check keeps the view's 50 ps. Each
path through an SRAM (the accumulate loop from the read data, and the
hold on its inputs, met by delay cells) is an estimate.

SRAM clocks
~~~~~~~~~~~

Each SRAM port has a clock gate of its own in the SRAM wrapper. The read
clock ``rclk`` runs only on the ``core_clk`` edges at which the bank's
stage B holds a valid update, which is the read enable, and the write
clock ``wclk`` only on those at which stage W holds one, which is the
write enable. Both gates take ``core_clk`` at their column's tap, beside
the bank's gate, and each drives its pin through one buffer
(``sram_clock_BANK_read`` or ``sram_clock_BANK_write``). Their sizes and
threshold flavors are chosen by arrival measured in the layout tool's
timer, so that each SRAM clock pin arrives within its bank's registers
at SS and FF, or leads the earliest by at most 1 ps. From release 1.3
the trims aim at 0.3 of the bank's spread. The skew report of each
grade checks the pins again in the same timer and extraction, and lets
no pin trail its bank's latest register or lead the earliest by more
than 1 ps (plan, section Power). On the release 1.3 layouts no pin
trails at SS or FF in either grade, the closest by 0.37 ps (1.0625 GHz)
and 0.25 ps (1.2 GHz), and two pins of the 1.2 GHz grade lead by
0.04 and 0.02 ps at SS. The open timer, which ran the report up to
release 1.3, reads every pin 0.31 to 1.93 ps later against its bank
and put up to six pins of a grade behind their bank by up to 1.1 ps.
From release 2.2 each port gate and buffer keeps room on its right for
the widest cell that its trims may choose, a gate is resized only among
the sizes with its own clock pin, and each trim times its whole choice
before it is applied, so the ECO meets the window in one pass. The
largest difference between the trim's prediction and the ECO's layout is
0.13 to 1.29 ps at SS and 0.09 to 0.70 ps at FF over the four designs,
and no pin is left outside (record "SRAM clock fit in one pass").
``scan_en`` opens the port gates as it opens every other clock gate. The record "SRAM port clock gates" describes the
trials that led to this branch.

Because each SRAM read clock leaves its bank's clock at the column's
tap, the accumulate loop keeps less common-path credit than it did
before release 1.2. On the worst loop path at 1.0625 GHz the credit is
31.1 ps, against 36.8 ps in release-1.0.

Nothing changes at the block's ports. The pins, the port budgets and
the handshakes are as before, and the gates lie inside the block's own
timing and its hand-off models. The clock insertion that you balance
against is that of each grade's new layout (see Clocks). For the chip
the change means two things:

- The memory that you supply for ``fakeregfile_128x64`` must take
  ``rclk`` and ``wclk`` as separately gated copies of ``core_clk``, each
  stopped for whole cycles, and must hold its read data while ``rclk``
  is stopped, as the platform's macro does. A memory that needs one
  clock for both ports, or a clock that never stops, needs a new layout
  of the block.
- The power saving of the port gates (13.0 mW a block at 1.0625 GHz
  against release-1.0, and 14.3 mW at 1.2 GHz against release-1.1, see
  Power) rests on the kit's SRAM view, which charges every edge on
  ``rclk`` and ``wclk`` in full, whatever the enables. A compiled SRAM gates most of its internal clock with its
  enables, so the saving in silicon would be smaller than the kit's view
  shows. Do not count on the full saving when you budget the chip's
  power.

Your GDS merge must supply a layout for the cell ``fakeregfile_128x64``
with the outline and pins of the platform's LEF, its origin at the
LEF's origin. One definition serves all 128 instances in the 16 copies.
The chip's DRC and LVS are then the first check of the SRAM area and of
the wiring into its pins. A memory with another outline or other pins
needs a new layout of the block. Once slow and fast views of the real
memory exist, the block must be timed again with them in both grades.

Views
-----

``make handoff`` collects the views of the final layout in one folder,
``build/handoff`` for the 1.0625 GHz grade and ``build/handoff_1200`` for
the 1.2 GHz grade, with a manifest. None of them is committed. The
views of both grades have the same file names and the same cell name,
so one grade's folder replaces the other's.

.. list-table::
   :header-rows: 1

   * - View
     - Corners or modes
     - Content
   * - GDS
     -
     - Routed layout with the standard cells merged, SRAM cells empty
   * - LEF
     -
     - Abstract with the outline, the 868 signal pins as placed and the
       supply straps on M9
   * - Liberty
     - SS (0.63 V, 100 C), TT (0.70 V, 25 C), FF (0.77 V, 0 C)
     - Timing model of the ports, one corner per file, written without
       the port driving cells
   * - Liberty, shift
     - SS, TT, FF
     - Timing model of the scan shift mode, one corner per file
   * - Netlist
     -
     - Final Verilog netlist, without taps and fillers
   * - SPEF
     - SS, TT, FF
     - Parasitics extracted from the final layout
   * - SDC
     - func, shift
     - The block's constraints in each mode, at the grade's period
   * - Pin order
     - north, south, west
     - The three files described under Pins
   * - Manifest
     -
     - Size and sha256 of each file, the git commit and the sign-off run
       that the views come from

Each Liberty model was written in a session of its own corner, with the
clock tree built. It gives the setup and hold of each input and the
delay of each output against ``core_clk`` or ``apb_clk`` at the block's
pin, with the block's clock insertion inside. The functional models
come from the functional constraints and, from release 2.4, the shift
models (``falakro_agg_shift_slow.lib`` and so on) from the shift
constraints, with both clocks at 10 ns. Use each set only with its own
mode's constraints. Because the models leave out the port driving cells,
the chip's constraints must give the real drivers and loads at the
block's pins. The models also leave out the path exceptions given with
``-through`` or ``-to``, so they can be tighter than the block on such a
path.

The block's 5% on-chip variation is held in the setup and hold checks
of every model. The models of a hand-off built from the current
repository, those of releases 1.1 and 1.2 included, also hold it in
their clock-to-output arcs. The model writer leaves those arcs without
derate, so ``make handoff`` scales the delay tables of each output's
late arc by 1.05 and of its early arc by 0.95 after the model is
written. Such a model is safe for setup and hold at its own corner as
it stands. Put no derate on it. If your constraints derate every cell,
give the cell ``falakro_agg`` an early and a late cell delay derate of
1.0, or the block's variation counts twice. Your derates of your own
cells and of the wires up to the block's pins apply as usual. The clock
tree path arcs give the block's insertion without derate, for balancing
your tree.

The models delivered with release 1.0 were written before that step,
and their clock-to-output arcs carry no derate. If you use them, you
must derate their delays by your 5% as for any other cell, and put no
derate on their checks. A comparison without that derate, on the
hand-off of the layout of commit 12c22e1 (record "Hand-off views of the
signed-off layout"), read the outputs 21 to 29 ps optimistic.

``make handoff`` checks the views and writes the manifest only when
every check passes. The abstract and the three pin-order files must
match the final DEF in all 868 signal pins, with M1 to M8 blocked and
the supply pins alone on M9. Each handed-off SDC, timed with the
netlist and SPEF in the layout tool, must give the slack of the flow's
own constraints in the same session within 1 ps. Each model is timed
against the flat netlist with its SPEF over 866 port bits, every port
but the two clocks, both in the layout tool and in the model's own
mode, and may read at most 1 ps more or less slack at every point of
its tables that the check takes (see Timing models across their tables,
and Scan, test and reset ports). Before release 2.4 the check took 830
port bits, the functional models only and no scan, test or reset port.
Timed in
the open timer, the netlist reads up to 16 ps more hold slack and 7 ps
more setup slack than the models at ``drain_tready`` and the APB inputs,
because the two timers take different delays for some conditional arcs
of complex cells. The provenance check ties the views to a passing
sign-off run and to the commit of the layout. A hand-off from the
current repository also compares the abstract and the pin-order files
with release 1.0's reference (see Pins), and times each model without
derate against the flat design with the block's derates.

The hand-off of release 1.3 (run release-1.3, record "Release 1.3")
passed its seven checks in both grades. From release 1.3 the constraint
check times each hand-off SDC and the flow's own constraints in the
layout tool, one corner a session, and judges the two against each
other: they gave the same worst slack to 0.00 ps in every mode and
corner of both grades. The flow stage's own figures, timed with every
corner in one session, differ from both by up to 3.9 ps at FF, and the
open timer read the 1.0625 GHz grade's worst SRAM read path 5.4 ps
better than the layout tool, which is why the check no longer takes
either as its reference. The models stayed within the check's bounds at
SS, TT and FF; the largest difference is again at the APB inputs' hold,
where the models are 15.4 ps (1.0625 GHz) and 15.7 ps (1.2 GHz) more
pessimistic than the flat design at SS, inside the 20 ps allowed. The hand-off of release 1.2 passed its seven checks in
both grades (record "Release 1.2"), but its figures are not given here.
The figures below are those of the hand-offs of releases 1.0 and 1.1,
on their own layouts.

In the run release-1.0 the six checks of that time passed. Its SDCs
gave the flow's slack within 0.55 ps, except the hold of the shift mode
at FF, which read 2.4 ps more than the flow's. Its models have no
derate of their own, so they were compared with the derate applied to
the model and to the flat design alike. In the run release-1.1 all
seven checks passed. Its abstract and its pin-order files have the same
sha256 in its manifest as in release 1.0's, and its SDCs gave the
flow's slack within 0.73 ps. Its models were compared as you will use
them, without derate, against the flat design with the block's
derates. The table gives the model's slack minus the flat design's,
over every checked port.

.. list-table:: Timing models against the flat netlist (ps)
   :header-rows: 1

   * - Corner
     - Setup, release-1.0
     - Hold, release-1.0
     - Setup, release-1.1
     - Hold, release-1.1
   * - SS
     - -6.38 to +0.10
     - -15.65 to +0.03
     - -5.72 to +0.09
     - -15.38 to +0.05
   * - TT
     - -4.09 to +0.40
     - -11.09 to +0.14
     - -3.69 to +0.04
     - -10.85 to +0.09
   * - FF
     - -2.95 to +0.03
     - -7.75 to +0.05
     - -2.70 to +0.00
     - -7.56 to +0.10

The models read at most 0.40 ps more slack than the flat design in
release-1.0 and 0.10 ps in release-1.1. Every shortfall over 1 ps is at
``drain_tready`` or the APB inputs, or in release-1.0 at ``row_valid``.
The largest at each corner is the hold of an APB input, 15.65 ps and
15.38 ps at SS. The hand-off's README.txt puts the shortfall at
``drain_tready`` and the APB inputs down to a faster delay that the
layout tool writing the models takes for some conditional arcs of
complex cells. The shortfall at ``row_valid`` in release-1.0 was not
traced. In every case the model is
pessimistic, which is the safe direction.

Timing models across their tables
---------------------------------

The models are tables of the transition at ``core_clk`` or ``apb_clk``
against the transition at a data input (setup and hold) or the load at
an output (clock to output). From release 2.3 the hand-off's model check
times each model and the flat netlist at the first, a middle and the
last index point of each axis, in combination, as well as at the
constraints' own point (no transition at any input or clock, 4 fF at
each output). Each port takes the index points of its own tables, and an
output whose tables have several middle points takes each of them. All
points of a corner are timed in one session of each design, so the check
takes about as long as the single point did before (record "Release
2.3").

.. list-table:: Range over which the models were compared
   :header-rows: 1

   * - Axis
     - Points
   * - Transition at ``core_clk``
     - 0, 40, 80 ps and the last index, 319.5 to 319.7 ps
   * - Transition at ``apb_clk``
     - 0, 40, 80 ps (where a table has it) and the last index, 313.2 to
       317.8 ps
   * - Transition at each data input
     - 0, 40 ps and the last index of the port's table, 311.2 to
       319.9 ps
   * - Load at each output
     - The first index of the port's tables (0.08 to 12.6 fF), each
       middle index (5.76 to 46.08 fF) and 92.16 fF

The table gives the model's slack minus the flat design's over all
points and port bits of the run release-2.3, with setup and hold apart.
The bound is 1 ps either way at every point, and no point is excepted.

.. list-table:: Models against the flat netlist across their tables (ps)
   :header-rows: 1

   * - Design
     - Corner
     - Points
     - Setup
     - Hold
   * - ``falakro_agg``
     - SS
     - 25
     - -0.68 to +0.27
     - -0.55 to +0.01
   * - ``falakro_agg``
     - TT
     - 21
     - -0.41 to +0.42
     - -0.37 to +0.07
   * - ``falakro_agg``
     - FF
     - 25
     - -0.43 to +0.16
     - -0.25 to +0.08
   * - ``falakro_agg_1200``
     - SS
     - 25
     - -0.60 to +0.01
     - -0.59 to +0.01
   * - ``falakro_agg_1200``
     - TT
     - 21
     - -0.39 to +0.21
     - -0.32 to +0.03
   * - ``falakro_agg_1200``
     - FF
     - 25
     - -0.40 to +0.04
     - -0.29 to +0.05
   * - ``falakro_agg_2k``
     - SS
     - 21
     - -0.68 to +0.60
     - -0.90 to +0.06
   * - ``falakro_agg_2k``
     - TT
     - 21
     - -0.47 to +0.41
     - -0.47 to +0.17
   * - ``falakro_agg_2k``
     - FF
     - 25
     - -0.46 to +0.16
     - -0.31 to +0.11
   * - ``falakro_agg_2k_1200``
     - SS
     - 25
     - -0.67 to +0.44
     - -0.87 to +0.06
   * - ``falakro_agg_2k_1200``
     - TT
     - 25
     - -0.49 to +0.47
     - -0.50 to +0.24
   * - ``falakro_agg_2k_1200``
     - FF
     - 25
     - -0.53 to +0.20
     - -0.33 to +0.12

The inputs read within 0.03 ps of the flat design at every point. The
outputs carry every difference over 0.5 ps, nearly all of them with less
slack in the model than in the flat design, up to 0.90 ps of hold at the
drain outputs of ``falakro_agg_2k`` at SS, at the constraints' 4 fF. The
most slack that a model adds is 0.60 ps, at the same outputs and
point. The model writer takes the delay of an input port's wire to
its first cell at a step input, while late analysis lengthens that wire
as the input transition grows. At the derivative's ``drain_tready``, a
long net of 9.5 fF, the model read 1.25 to 1.29 ps more setup slack than
the flat design at every transition above zero, at every corner. The
hand-off therefore measures each input wire's arrival at every
transition in the model's own session and adds the change to the port's
setup and hold tables, which brought every input within 0.03 ps at that
port.

Scan, test and reset ports
~~~~~~~~~~~~~~~~~~~~~~~~~~

From release 2.4 the check compares every port but the clocks, in both
modes. Each mode holds ``scan_en`` and ``test_mode`` constant, so a
port that a mode holds, or holds at a constant level, must have no
timed path in either design, and the check fails if one design times
it.

.. list-table:: Ports compared in each mode
   :header-rows: 1

   * - Ports
     - Functional models
     - Shift models
   * - Data and APB ports
     - Setup and hold
     - Setup and hold
   * - ``scan_in[15:0]``
     - Setup and hold of the first flop of each chain, whose scan input
       keeps its check with ``scan_en`` at 0
     - Setup and hold
   * - ``scan_out[15:0]``
     - Untimed in both, held at 0 by ``scan_en``
     - Clock to output
   * - ``scan_en``, ``test_mode``
     - Untimed in both, held at 0
     - Untimed in both, held at 1
   * - ``core_rst_n``, ``apb_rst_n``
     - Setup (recovery) against each clock, no hold
     - Setup against each clock, through the synchronizer bypass to the
       flops as well, no hold

The resets are bounded from the pin by a max delay that ignores clock
latency (see Resets), with their hold and removal checks cut. The model
writer counts the capture clock's latency into their setup arcs all the
same, which made them optimistic by up to the clock insertion. On the
1.0625 GHz grade at SS, before the fix (run models-2.4-trial), the models read ``core_rst_n``
59 ps to 115 ps and ``apb_rst_n`` 60 ps to 116 ps more slack than the
flat design, growing with the clock transition. The hand-off therefore
writes the setup tables of both reset pins again from the routed
netlist's own paths, in the model's session: each entry is the worst
path's delay from the pin less its required time without the bound,
over the clock transition and the pin's transition. In the run
release-2.4 every model then read the reset pins within -0.36 to
+0.41 ps of the flat design, over all four designs, both modes and the
three corners. Time the reset
pins with the block's max delays, from the pin and without clock
latency, as the hand-off SDC files give them: 941 ps or 833 ps for
``core_rst_n`` by grade in the functional mode, 10 ns for ``apb_rst_n``
and for both in the shift mode. The models carry no hold arc at either
reset pin.

No model times ``scan_en`` or ``test_mode`` as data, because neither
mode of the block does, so the budgets of half the clock period in the
table above are not timed by the block or its models. A trial with
both ports left free at the shift mode's clocks timed them in the flat
design, and the block does not meet those budgets (record "Release
2.4"). The path from ``scan_en`` through each chain's output gate to
``scan_out`` is short by about 1 ns, since the two budgets add up to the
whole period, and the hold from ``scan_en`` to the scan enables of
some flops is short by up to 12 ps at SS with a minimum outside delay
of 0. Hold ``scan_en`` steady around each capture edge and set
``test_mode`` before a test starts, as a tester does.

The models leave the chip's side of each port out. Give your own driver
or transition at every input and clock pin, your own load at every
output, and your own arrival and required times. The block's
constraints assume the following.

.. list-table:: The chip's side of each port in the block's constraints
   :header-rows: 1

   * - Ports
     - Driver or load
     - Max delay outside
     - Min delay outside
   * - ``row_data``, ``row_valid``
     - ``BUFx4_ASAP7_75t_R``
     - 425 ps
     - 0
   * - ``drain_tready``
     - ``BUFx4_ASAP7_75t_R``
     - 375 ps
     - 0
   * - APB inputs
     - ``BUFx4_ASAP7_75t_R``
     - 5 ns
     - 0
   * - ``core_clk``, ``apb_clk``, ``core_rst_n``, ``apb_rst_n``
     - ``BUFx4_ASAP7_75t_R``
     - no input delay (resets: see Resets)
     -
   * - ``scan_in[14:0]``, and ``scan_en`` and ``test_mode`` where a
       mode does not hold them
     - ``BUFx4_ASAP7_75t_R``
     - half the ``core_clk`` period
     - 0
   * - ``scan_in[15]``
     - ``BUFx4_ASAP7_75t_R``
     - half the ``apb_clk`` period
     - 0
   * - ``scan_out[14:0]``, ``scan_out[15]``
     - 4 fF
     - half the period of ``core_clk`` or ``apb_clk``
     - 0
   * - ``row_ready``
     - 4 fF
     - 425 ps
     - 0
   * - Drain outputs
     - 4 fF
     - 375 ps
     - 0
   * - APB outputs
     - 4 fF
     - 5 ns
     - 0

All delays count from the reference register's clock pin (see Port
budgets). An input transition or output load beyond the last index
point, 311 to 320 ps or 92.16 fF, is extrapolated by your timer and was
not compared.

REVISION, spare cells and metal-only changes
--------------------------------------------

From release 1.3 the block reports the revision of its function at
APB address 0x024 (REVISION, read-only): 0x0103 in release 1.3, 0x0104
in release 1.4, 0x0200 in releases 2.0 to 2.4 and 0x0205 in release
2.5, in every design. Bits 15:8 are the major and bits 7:0 the minor
number. A change of RTL or a metal-only change of function sets it, and
a release that changes only the layout keeps it. Read it once at
bring-up to tell which function a chip carries. To tell the layouts of releases 2.0 and 2.2 apart, compare the GDS or
the netlist with the hand-off's manifest. Every write to it is refused
with ``apb_pslverr``, and 0x020 stays unmapped.

The value is set by metal: each bit's read gate takes one cell of a
pair of tie cells placed side by side at the west end, so a metal-only
change of the block also moves the bits that number it. A change that
is released this way keeps the outline, pins, pin order, power grid and
every cell's place, so the chip's floorplan, power grid and LEF do not
change. Its timing views, SPEF, netlist and GDS do, and come with the
change as with any release.

Each grade carries 19 clusters of spare cells, 627 cells in all (1.8%
of the standard-cell area), fixed in the layout:

- one in each lane column, just above the lane's bus registers;
- one in each bank's logic channel, west of its bit-slice columns;
- one at the middle of the crossbar band, beside the arbiters;
- one on the south row at the drain's output register;
- one at the west end, beside the APB and register logic.

Each cluster holds 4 INVx2, 4 BUFx2, 3 each of NAND2, NOR2, AND2, OR2,
AOI22 and OAI22, 2 XOR2, 2 XNOR2 and 2 plain flip-flops (DFFHQNx1),
all RVT, with their inputs on the cluster's own TIELO and their outputs
open. The flops are clocked by ``core_clk`` from their column's clock
tap, and are in no scan chain. Every standard cell of the block lies
within 25 um of a complete cluster. The spare cells are counted apart
from the design's own cells in the cell counts and the SLVT share, and
their power is in the power figures (the 38 clocked spare flops take
their clock pins' share).

Which later changes can be metal-only:

- Logic fixes that need a few gates of the kinds above near where they
  act: a missed or extra term in a decode, an inverted enable or
  select, a missed qualifier on a valid, a compare of a few bits. The
  cluster's TIELO gives constant 0 and an inverter constant 1.
- A new state bit or two in ``core_clk`` logic, with the spare flops of
  the nearest cluster. They have no reset pin and no scan, so a new bit
  must be cleared by logic, and the scan coverage of the change is lost
  and recorded with it.
- A change of REVISION, which every metal-only change makes.

What cannot be metal-only: a change that needs more cells than the
nearest clusters hold, a wide datapath change (an adder, a wider
compare, a change of the SRAM words), a new port, a change of timing
that needs resizing or new buffers, any change on ``apb_clk`` state
(the spare flops run on ``core_clk``), and anything that needs a new
scan chain. Such changes need a new base layout.

Drain flags
-----------

From release 1.4 two bits of the drain stream have a meaning for the
result merger (interface document, "Drain stream"). Release 1.4 made
them in metal on release 1.3, and release 2.0 has them in the RTL:

.. list-table::
   :header-rows: 1

   * - ``drain_tdata``
     - Releases 1.4 and 2.0
     - Releases 1.0 to 1.3
   * - Bit 10, EMPTY
     - High when the beat's count is zero
     - 0
   * - Bit 11, CAPPED
     - High on every beat of a drain whose batch dropped a row at the
       row cap (STATUS.CAPPED)
     - 0
   * - Bit 12
     - Index bit 10 from release 2.0, 0 on ``falakro_agg``
     - 0
   * - Bits 15:13
     - 0
     - 0

REVISION reads 0x0104 in release 1.4 and 0x0200 in release 2.0, and
GROUPS at 0x028 reads 1,024 from release 2.0. A merger that ignores
bits 15:10 sees no change on ``falakro_agg``, so the chip can mix its
releases in one design. A merger that uses the flags can skip the add
of an EMPTY beat without a compare of its own, and mark a truncated
result from CAPPED without an APB read of every slice. It must still
take every beat: EMPTY removes none, and ``drain_tlast`` comes on the
beat of group 1,023, which is EMPTY whenever no row hit that group.
Both flags hold while ``drain_tready`` is low, as the rest of
``drain_tdata`` does. CAPPED reads 0 from the second ``core_clk`` edge
after ``core_rst_n`` falls, and EMPTY has no meaning until ``drain_tvalid`` rises.

In release 2.0 both flags are bits of the drain's output register under
the pins, loaded with each beat, so every drain pin is driven from a
register and the LEF and pin-order files are release 1.0's. Each timing
model has clock arcs at bits 10 and 11. Their output slack at SS in
release 2.0 is +285.5 ps (EMPTY) and +285.3 ps (CAPPED) at 1.0625 GHz
and +167.4 ps and +161.4 ps at 1.2 GHz, against +46.0 ps and +29.3 ps
of the metal form at 1.2 GHz (record "Release 2.0 of the 1,024-group
block, both grades").

Release 2.0 places every spare cluster whole again, so the budget for a
metal-only change of release 2.0 is the full one (see REVISION, spare
cells and metal-only changes). The farthest design cell lies 23.9 um
(1.0625 GHz) and 24.0 um (1.2 GHz) from a complete cluster.

The 2,048-group derivative
--------------------------

``falakro_agg_2k`` is a macro of its own, built from the same RTL with
sixteen banks. It has the block's ports, clocks, modes, port budgets
and pin order on each edge, on a longer strip, so it takes the place of
a 1,024-group slice in a query pipe whose group-by has up to 2,048
groups. Its views name the cell ``falakro_agg_2k``, so a chip can hold
both slices.

The derivative comes in two speed grades of one macro: 1.0625 GHz
(``make BLOCK=falakro_agg_2k``, views by ``make handoff
BLOCK=falakro_agg_2k`` in ``build/handoff_2k``) and 1.2 GHz (``GRADE=1200``
beside it, views in ``build/handoff_2k_1200``). Both grades have the same
outline, SRAM places, power grid, spare clusters, LEF pins and pin-order
files, and their views name the same cell, so you place either grade in
the same spot and swap one grade's views for the other's. The hand-off
of each grade checks its LEF pins and pin-order files against those of
release 2.0's ``falakro_agg_2k``, whose reference the repository keeps.
The two grades differ in their timing models, their netlist and their
layout below M9.

.. list-table::
   :header-rows: 1

   * - Item
     - ``falakro_agg_2k`` (release 2.5)
     - ``falakro_agg_2k_1200`` (release 2.5)
   * - Outline
     - 259.20 um by 64.80 um (16,796.2 um2), core 258.12 um by
       63.72 um
     - the same
   * - SRAMs
     - sixteen ``fakeregfile_128x64`` on the south edge, two back to
       back under each lane column, the even bank in N and the odd one
       in FN
     - the same places
   * - Final DEF, sha256
     - ``891d5e4711f2fd7b53279a770f49479db7c560f830912a7d8b44a3b81f009ea7``
     - ``0fdd07fe789b8dabbfce319478444d71e4de2146ddde990379487ff5ed62a603``
   * - Cells
     - 37,056 design cells and 1,155 spare cells
     - 38,004 design cells and 1,155 spare cells
   * - ``core_clk``, ``apb_clk``
     - 941 ps and 10 ns
     - 833 ps and 10 ns
   * - Setup at SS, hold at FF (sign-off)
     - +23.4 ps, +11.2 ps
     - +12.2 ps, +10.4 ps
   * - Drain flags and index bit 10, output slack at SS
     - EMPTY +302.8 ps, CAPPED +282.9 ps, bit 12 +245.9 ps
     - EMPTY +180.9 ps, CAPPED +170.9 ps, bit 12 +163.5 ps
   * - Clock skew, SRAM pins counted
     - 36.2 ps at SS, 20.4 ps at FF (80 ps allowed)
     - 39.8 ps at SS, 27.5 ps at FF (80 ps allowed)
   * - Workload power (estimate)
     - 78.3 mW, of which the SRAMs take 67.1 mW
     - 88.0 mW, of which the SRAMs take 75.3 mW
   * - Static IR drop (estimate)
     - 1.11% on VDD and 0.67% on VSS, 3 mW a macro
     - 1.25% on VDD and 0.75% on VSS, 3.4 mW a macro
   * - SLVT share of the design cells
     - 5.80%
     - 12.28%

The figures are those of the run release-2.5. The derivative's release
2.0, 2.1 and 2.2 layouts are built by their own commits (5518c37,
f86b4b6 and 7b97231).

Pins
~~~~

The derivative has the block's 868 signal pins in the block's order on
each edge, and a VDD and a VSS pin on M9. Only the places differ.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
     - Span and spacing
   * - North
     - M5
     - 650
     - x from 0.732 to 258.444 um, 0.384 to 0.432 um apart,
       ``row_valid`` at x = 129.420 um and ``row_ready`` at 129.804 um
   * - South
     - M5
     - 99
     - x from 123.036 to 136.188 um, 0.096 to 0.144 um apart, over the
       middle row between banks 7 and 8, ``drain_tvalid``,
       ``drain_tready`` and ``drain_tlast`` at 129.468, 129.612 and
       129.756 um
   * - West
     - M4
     - 119
     - y from 0.792 to 64.008 um, 0.528 to 0.576 um apart,
       ``core_clk`` at y = 20.616 um

The pin-order files of the hand-off give every place. A column-scan
block or result merger built for the 1,024-group slice's pitch does
not abut the derivative, so each neighbour needs its own edge for it.

Drain stream, GROUPS and REVISION
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The drain sends 2,048 beats, ``drain_tlast`` on group 2,047. The group
index is ``drain_tdata[12]`` joined to ``drain_tdata[9:0]``, and EMPTY
and CAPPED stay in bits 10 and 11, so a result merger that reads the
11-bit index reads both slices alike. A merger that reads only bits 9:0
sees index 0 again at the 1,025th beat and, by the restart rule, would
discard groups 0 to 1,023 (interface document, "Drain stream"). GROUPS
at 0x028 reads 2,048 and REVISION 0x0205 in release 2.5. The radixes
run from 1 to 2,048, and START is refused above a product of 2,048. Each timing model
has clock arcs at ``drain_tdata[10]``, ``[11]`` and ``[12]``, in both
grades.

Clocks and power
~~~~~~~~~~~~~~~~

The clock enters on the west edge, runs unloaded to the middle of the
strip and is balanced from there, as in the block. Each SRAM port gate
hangs beside its bank's register clock gate, on the net that drives it,
since the derivative's column taps carry up to 294 sinks (record "Clock
tree, routing and closure of the 2,048-group derivative"). In the
1.2 GHz grade the port gates and SRAM clock buffers come from the kit's
full range of sizes (ICGx2 to ICGx8DC, BUFx2 to BUFx24), so that every
SRAM clock pin lies inside its bank's register spread at SS and FF
(record "Closure of the derivative's 1.2 GHz grade"). The supply
straps on M8 and M9 keep the block's pitches over the longer strip. The
sixteen macros take 48 mW of the IR estimate at 1.0625 GHz and
54.4 mW at 1.2 GHz, 1.5 times the block's macro current per um of
strip.

Spare budget
~~~~~~~~~~~~

The derivative carries 35 clusters of 33 spare cells (1,155 in all):
two in each lane column, side by side 12 um above the bus registers, one
in each bank's channel at half the SRAM height, one at the crossbar's
middle, one at the drain and one at the west end, with the REVISION tie
pairs at the west end. The clusters are six rows tall. In both grades
every design cell lies within 24.3 um of a complete cluster and no spare
is taken, so a metal-only change of either grade starts with the whole
budget. The spares take 2.33% of the standard-cell area at 1.0625 GHz
and 2.32% at 1.2 GHz, against the plan's 2% within half a point, which
leaves little room for a larger design on the same clusters.

Known limits
------------

- The SRAMs have no layout and only typical views. Paths through them,
  the power and the IR drop are estimates, and the SRAM area has not
  been through DRC or LVS.
- The DRC deck of sign-off ran on 36 of the die's 126 windows in each
  grade. ASAP7 has no antenna rules and no LVS deck, so LVS traced the
  metal to the cell pins and extracted no device.
- Sign-off's equivalence of the routed netlist with the RTL rests 341
  of 16,863 compare points at 1.0625 GHz, and 333 at 1.2 GHz, on 20,000
  random cycles instead of a proof.
- The block was timed alone. Flat timing with its neighbours and the
  chip's clock tree, and DRC across the shared edges, are for the chip
  to run.
- The power comes from a simulation without cell delays and leaves out
  glitch power. Only the TT corner was analysed. The kit's SRAM view
  charges every clock edge in full, so the saving of the SRAM port gates
  is smaller in silicon than it is here.
- No test patterns were made for the chains. The scan check shifts
  through every chain on the final netlist, but capture was not
  simulated.
- The SRAM port gates and their buffers drive only the macros, which
  scan treats as black boxes, so scan cannot observe a port clock that
  is stuck closed. Before release 1.2 the SRAM clock was the bank's
  clock, which scan flops see. A memory test of the SRAMs would cover
  it, and the block has none.
- Two mutants of sign-off's draw survive its bench, 9 (bank 2's clock
  gate test enable stuck at 1) and 100 (bank 7's stage A valid not
  reset). The bench caught 29 of 30 and 19 of 20 in each grade. The
  assertions bound into the design's modules catch both in the
  project's own runs, which sign-off does not take (record "SRAM port
  clock assertions").
- SLVT cells are 7.64% of the design's cells at 1.0625 GHz and 5.92%
  at 1.2 GHz, within the specification's 28% (2.74% in release-1.0,
  6.21% in release-1.1, and 6.03% and 10.86% in release 1.2). The spare
  cells are all RVT and are counted apart. The share is set by the last
  setup repair of the flow over the whole design, which resizes and
  swaps the flavors of thousands of cells in reaction to the few
  endpoints that miss on that stage's estimate, so it can move by
  several points in either direction from one layout to the next
  (record "Rise of the SLVT share in release 1.2"). Leakage on the
  workload is 1.06 mW at 1.0625 GHz and 1.05 mW at 1.2 GHz, nearly all
  of it in the SRAMs.
- The SRAM clock trims and the skew report time the layout in the
  layout tool. The open timer's extraction places an SRAM clock pin up
  to 1.93 ps later against its bank's registers (see SRAM clocks).
  Which extraction is nearer silicon was not checked.
- The SPEF at SS, TT and FF come from the platform's one set of
  extraction rules and were judged only through the slack.
- The models of release 1.0 carry no derate on their clock-to-output
  arcs, so the chip must derate them (see Views). From release 2.3 the
  models are compared with the flat design at the first, middle and
  last index points of their tables and at the constraints' own point
  (see Timing models across their tables). Between those points your
  timer interpolates, and beyond the last one it extrapolates; neither
  was compared. The scan ports, the resets and ``test_mode`` are not
  among the compared ports, although their tables carry the port wire
  change too.
- Both grades' views name the cell ``falakro_agg``, so a chip can load
  only one grade at a time. The same holds for the derivative's two
  grades, whose views name ``falakro_agg_2k``.
- The route stage's V4 blockages at the SRAM pins were routed at one M5
  track offset only, the one that the floorplan gives every macro. The
  other offsets are covered by the blocked range but were not routed
  (record "SRAM pin via blockages in every design").
- The SRAM clock fit holds in one pass only while the clock tree stage
  picks a gate family whose sizes can reach the window. A build whose
  tree picks otherwise would end with a pin outside its bank's
  registers, which the skew report fails. A buffer's own nets are still
  routed again when it is resized, which moved one pin 1.29 ps from its
  prediction.
- The release check compares only the abstract pins and the pin-order
  files with release 1.0's. The GDS, the SRAM places and the grid below
  M9 come from each grade's own layout. The SRAM origins of both final
  DEFs of release 1.3 were compared with the table above for this
  guide, and their M9 straps with release 1.0's.

Where the figures come from
---------------------------

.. list-table::
   :header-rows: 1

   * - Source
     - What was read, and how
   * - Sign-off report
     - The report that the sign-off command wrote for each grade on its
       final DEF of release 1.3 (``falakro_agg`` in spares-1062 and
       ``falakro_agg_1200`` in spares-1200, both SIGNOFF PASS): the drop
       on each rail, the power, its SRAM share and the sequential,
       combinational and clock tree power, the mean arrival at the port registers at each
       corner and for ``apb_clk``, the port register spread, the clock
       slew, sign-off's worst paths and port slack, the DRC windows, the
       compare points and the mutants caught.
   * - Skew report
     - The project's clock skew report of each grade on its final DEF,
       with wires extracted from the DEF: the minimum, mean and maximum
       insertion, the skew at SS and FF, and each SRAM clock pin against
       its bank's registers (plan, section Power). Up to release 1.3 the
       report ran in the open timer and allowed a pin 2.6 ps of lag for
       the difference between its extraction and the layout tool's. From
       release 1.4 it runs in the layout tool, as the trims do, and
       allows none. The report of each grade was run again for this guide on
       the same DEF and gave the same figures.
   * - Power report by group
     - The project's power report by group and unit of each grade's
       sign-off run, for the SRAMs' Liberty power. It reads 51.88 mW at
       1.0625 GHz and 57.83 mW at 1.2 GHz, the sign-off figures, and
       passes both grades' targets (55.1 and 61.3 mW).
   * - Chain table and scan shift check
     - The chain table that the stitch wrote for each grade, and the
       project's scan shift check, run for this guide on each final
       netlist of release 1.3, for each chain's length and polarity.
       All 16 chains passed in both grades.
   * - Records
     - "Release 1.0", "Release 1.1" and "Workload power of releases 1.0
       and 1.1" for the figures of release-1.0 and release-1.1 in the
       Power table and in the table of timing models, "Release 1.2" for
       the figures of release 1.2 that the text quotes, "SRAM port clock
       gates" for the design of the port gates, "SRAM clock trims in the
       layout tool" for the two timers' extractions, "Rise of the SLVT
       share in release 1.2" for the cause of the SLVT share, and "Spare
       cells and REVISION in the layout" for the spare clusters.
   * - Hand-off
     - For release-1.0 and release-1.1, the log of ``make handoff`` in
       each checkout, as far as the record quotes it, the logs of its
       view sessions and checks, the manifest and the hand-off's
       README.txt. For release-1.1 the model figures were worked out
       from the per-port slack that the model check wrote for the flat
       netlist and the model at each corner, and the SDC figures from
       the constraint check's timer logs against the flow's ECO log.
   * - Measured for this guide, release 1.3
     - The insertion and skew at TT came from a copy of the skew
       report's timer script with the platform's TT library list in
       place of the SS or FF list, kept out of the repository and run in
       OpenROAD (``openroad -no_splash -exit``, 2 threads) once on each
       grade's final DEF, with the functional constraints at the grade's
       period and wires extracted from the DEF as the skew report
       extracts them. The skew report's own script then judged the
       arrivals. The means at TT, 200.8 and 202.6 ps, equal sign-off's
       means at the port registers. The port slack came from OpenROAD on
       the same DEFs with the SS or FF libraries, the ECO's extracted
       SPEF and the functional constraints at 941 or 833 ps, read after
       the tree was marked as built, taking the worst path from or to
       each group of pins. The same script on release 1.0's final DEF
       gave release-1.0's port slack, as measured then, within 0.6 ps at
       SS and 1.6 ps at FF. It also gave the accumulate loop's
       common-path credit in release 1.3, and in release-1.0 when it ran
       on that DEF. The SLVT
       shares came from the project's SLVT check on each final netlist,
       which counts the spare cells apart. The SRAM origins, the pin
       section, the die area and the M9 straps were read from the DEFs.
   * - Not given
     - The insertion of ``apb_clk`` over all its sinks, the port slack
       at TT (not measured for this guide, though the hand-off's TT
       model and SPEF can give it), power at SS and FF, and the check
       figures of the hand-off of release 1.2, and of release 1.3 beyond
       those in Views, in either grade.

The reports of a run stay in the build folder and are not committed, so
the next run overwrites them.
