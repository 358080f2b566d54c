Falakro-AGG integration
=======================

``falakro_agg`` is a flat ASAP7 hard macro of 200.88 um by 50.22 um.
The chip carries 16 copies, one for each query pipe. Each copy lies
between its column-scan block, which abuts the north edge and sends the
row stream, and its result merger, which abuts the south edge and takes
the drain stream. APB, both clocks, both resets and scan come from the
chip on the west edge. What the block does at its ports is specified in
the interface document, and its floorplan and clocking in the plan.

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
     - Run
   * - 1.0625 GHz, released
     - 941 ps
     - ``falakro_agg``
     - ``make``, ``make handoff`` (``build/handoff``)
     - release-1.0
   * - 1.2 GHz
     - 833 ps
     - ``falakro_agg_1200``
     - ``make GRADE=1200``, ``make handoff GRADE=1200``
       (``build/handoff_1200``)
     - release-1.1

The figures of the 1.0625 GHz grade come from the run release-1.0,
unless a row names another source. That run is a ``make signoff`` from
a clean checkout of commit 97dbd38 (RTL c8c259b) into an empty build
folder, followed by ``make handoff`` in the same checkout, and its
record is "Release 1.0". It gave SIGNOFF PASS, and every check of the
hand-off passed.

The figures of the 1.2 GHz grade come from the run release-1.1. That
run is a ``make signoff GRADE=1200`` from a clean checkout of commit
e7b422e into an empty build folder, followed by ``make handoff
GRADE=1200`` in the same checkout, and its record is "Release 1.1". It
gave SIGNOFF PASS, and every check of the hand-off passed. The same
checkout rebuilt the 1.0625 GHz grade's final DEF byte for byte as
release 1.0's, so the figures of release-1.0 still hold for that
grade.

Figures that no record quotes were read from the reports of each run or
measured on its final layout, as the last section describes. Figures
that rest on the SRAMs' typical-only views are estimates and are marked
so. A figure given once, without a grade, holds for both.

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
or shape, or in any line of a pin-order file. In the run release-1.1
the 1.2 GHz grade's abstract and pin-order files were byte for byte
those of release 1.0 (the same sha256 in both manifests), so the table
above holds for both grades.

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
eight lane columns, and the leaf trees, the lane and bank clock gates and
the SRAM clock pins hang below the taps. ``apb_clk`` has a small tree of
its own at the west end. Both grades have this structure, each built
for its own layout. The timing assumes that each clock pin, like the
other inputs, is driven by a ``BUFx4_ASAP7_75t_R``.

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
     - 261.7 / 277.3 / 290.2
     - 258.8 / 272.3 / 288.2
     - 277.2
     - 272.3
     - Skew report and sign-off report of each run
   * - core_clk
     - TT
     - 191.5 / 201.6 / 212.6
     - 187.4 / 197.2 / 210.8
     - 201.6
     - 198.0
     - Measured for this guide, and sign-off report of each run
   * - core_clk
     - FF
     - 151.2 / 158.4 / 168.6
     - 148.6 / 155.5 / 169.3
     - 158.4
     - 155.5
     - Skew report and sign-off report of each run
   * - apb_clk
     - SS
     - not measured
     - not measured
     - 65.5
     - 71.1
     - Sign-off report of each run
   * - apb_clk
     - TT
     - not measured
     - not measured
     - 44.5
     - 49.3
     - Sign-off report of each run
   * - apb_clk
     - FF
     - not measured
     - not measured
     - 33.2
     - 37.4
     - Sign-off report of each run

.. list-table:: Skew and slew of core_clk (ps)
   :header-rows: 1

   * - Figure
     - 1.0625 GHz, SS / TT / FF
     - 1.2 GHz, SS / TT / FF
     - Limit
     - Source
   * - Skew over 5,104 sinks, SRAM clock pins included
     - 28.5 / 21.0 / 17.4
     - 29.4 / 23.4 / 20.7
     - 80
     - Skew report of each run (SS, FF), measured for this guide (TT)
   * - Spread of the 754 port registers about their mean
     - 15.3 / 9.8 / 6.7
     - 15.9 / 14.6 / 13.8
     - 5% of the period, 47.05 at 1.0625 GHz and 41.65 at 1.2 GHz
     - Sign-off report of each run
   * - Clock slew at the register pins, TT
     - 30.2
     - 30.6
     - 60
     - Sign-off report of each run

The port budgets below count from the mean clock arrival at the block's
port registers, not from the clock pin. Your clock tree must therefore
bring ``core_clk`` to each neighbour's port registers at the time it
reaches this block's ``core_clk`` pin plus the mean in the table, at
each corner and for the grade that you place, and bring ``apb_clk`` to
the APB master in the same way. The two grades' means differ by up to
4.9 ps on ``core_clk`` and 5.6 ps on ``apb_clk``, so balance your tree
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
     - 59.2
     - 16.8
     - ``row_valid`` to lane 7's clock gate enable (setup),
       ``row_data[544]`` to lane 6's input register (hold)
   * - ``row_ready``
     - 238.3
     - 85.9
     - ``u_ctrl.row_ready_q`` to the pin
   * - ``drain_tready``
     - 88.2
     - 35.7
     - The pin to the drain's skid buffer and output registers
   * - Drain outputs
     - 287.4
     - 52.8
     - The drain's output registers to the pins
   * - APB inputs
     - 4,165.5
     - 15.5
     - ``apb_penable`` (setup), ``apb_psel`` (hold) into ``u_apb``
   * - APB outputs
     - 4,490.4
     - 57.6
     - ``u_apb.prdata_q`` to the pins

.. list-table:: Worst slack at the ports, 1.2 GHz (ps)
   :header-rows: 1

   * - Ports
     - Setup at SS
     - Hold at FF
     - Worst path
   * - Row inputs
     - 38.6
     - 15.4
     - ``row_valid`` to lane 2's clock gate enable (setup),
       ``row_data[245]`` to lane 3's input register (hold)
   * - ``row_ready``
     - 130.0
     - 93.9
     - ``u_ctrl.row_ready_q`` to the pin
   * - ``drain_tready``
     - 48.0
     - 28.1
     - The pin to the drain's output registers
   * - Drain outputs
     - 155.6
     - 54.7
     - The drain's output registers to the pins
   * - APB inputs
     - 4,193.3
     - 18.5
     - ``apb_penable`` (setup), ``apb_paddr[2]`` (hold) into ``u_apb``
   * - APB outputs
     - 4,500.0
     - 56.5
     - ``u_apb.prdata_q`` to the pins

Both tables were measured for this guide, on the final layout of
release-1.0 and of release-1.1. That timing differs from sign-off's by
up to 9 ps. At 1.0625 GHz sign-off gave 242.0 ps of setup at
``row_ready`` at SS, where the table has 238.3 ps, and 50.9 ps of hold
at the drain outputs at FF, where it has 52.8 ps. At 1.2 GHz sign-off
gave 138.8 ps at ``row_ready``, where the table has 130.0 ps, and the
same 54.7 ps at the drain outputs.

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
shown by the check of reset paths to the port handshakes in each run).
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
       128-cycle SRAM clear and IDLE, until the next START.
     - ``drain_tvalid`` falls at the same edge. A drain in progress stops
       without ``drain_tlast`` (R14).
     - An access already issued ends with ``apb_pslverr``, even for a
       pulse too short for ``apb_clk`` to sample (R12). One that starts
       during the reset is refused after five ``apb_clk`` cycles. One
       that starts while the core leaves reset waits and is served. In
       CLEAR only reads are taken.
   * - ``apb_rst_n`` alone
     - No change
     - No change
     - ``apb_pready`` falls at the first ``apb_clk`` edge at which the
       reset is seen. An access cut by it may or may not have taken
       effect. An access phase still open when the reset ends is refused
       at once with ``apb_pslverr`` and not issued (R13).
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

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0625 GHz
     - 1.2 GHz
     - Source
   * - Static drop, VDD
     - 1.03% (7.2 mV at 0.70 V), worst at bank 0's SRAM
     - 1.14% (8.0 mV), worst at bank 0's SRAM
     - Sign-off report of each run
   * - Static drop, VSS
     - 1.22% (8.5 mV), worst at bank 7's SRAM
     - 1.36% (9.5 mV), worst at bank 7's SRAM
     - Record of each run
   * - Power on the workload, TT, functional mode
     - 64.9 mW (estimate)
     - 72.1 mW (estimate)
     - Record of each run
   * - Of it, SRAMs
     - 54.8 mW (estimate)
     - 61.0 mW (estimate)
     - Record of each run
   * - Of it, sequential, combinational and clock tree
     - 5.4, 2.5 and 2.1 mW
     - 5.9, 2.8 and 2.4 mW
     - Sign-off report of each run
   * - 16 copies on the same workload
     - 1,038 mW (estimate)
     - 1,153 mW (estimate)
     - 16 times the block's figure

The workload is the bench's uniform run (``+test=workload``), with
uniformly spread groups and ``row_valid`` held high at the grade's
period. It was simulated without cell delays, so glitch power is left
out.

Scan
----

Full scan covers all flops but the eight reset synchronizer flops. The
16 chains run from ``scan_in[n]`` to ``scan_out[n]``. Both grades have
the same chains, as the chain table of each run and its scan shift check
on the final netlist show.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops in each
     - ``scan_out`` against ``scan_in``
   * - 0 to 13
     - core_clk
     - 339
     - inverted
   * - 14
     - core_clk
     - 340
     - same polarity
   * - 15
     - apb_clk
     - 88
     - same polarity

The 16 chains hold 5,174 flops. No chain mixes the two clocks. For
shifting, hold ``scan_en`` and ``test_mode`` at 1 and run both clocks at
10 ns, as the shift mode's constraints time them. ``scan_en`` also opens
the lane and bank clock gates and is distributed by a buffer tree.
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
alike.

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
and LVS took each macro as its LEF pins alone. Timing derates the macro
by 10% for want of slow and fast views, so each path through an SRAM
(the accumulate loop from the read data, and the 50 ps hold on its
inputs, met by delay cells) is an estimate. In both grades sign-off's
worst setup path at SS starts at an SRAM's read data, with 25.0 ps of
slack at 1.0625 GHz and 33.3 ps at 1.2 GHz.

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
``build/handoff`` for the released grade and ``build/handoff_1200`` for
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

Each Liberty model was written in a session of its own corner from the
functional constraints, with the clock tree built. It gives the setup
and hold of each input and the delay of each output against
``core_clk`` or ``apb_clk`` at the block's pin, with the block's clock
insertion inside. Because the models leave out the port driving cells,
the chip's constraints must give the real drivers and loads at the
block's pins. Scan shift has no model. The models also leave out the
path exceptions given with ``-through`` or ``-to``, so they can be
tighter than the block on such a path.

The block's 5% on-chip variation is held in the setup and hold checks
of every model. The models of a hand-off built from the current
repository, those of release-1.1 included, also hold it in their
clock-to-output arcs. The model writer leaves those arcs without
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
the supply pins alone on M9. Each handed-off SDC, read into OpenROAD
with the netlist and SPEF, must give the flow's worst setup and hold
slack within 3 ps. Each model is timed against the flat netlist with its
SPEF over 830 port bits, and may read at most 3 ps more slack and at
most 20 ps less. The provenance check ties the views to a passing
sign-off run and to the commit of the layout. A hand-off from the
current repository also compares the abstract and the pin-order files
with release 1.0's reference (see Pins), and times each model without
derate against the flat design with the block's derates.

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

Known limits
------------

- The SRAMs have no layout and only typical views. Paths through them,
  the power and the IR drop are estimates, and the SRAM area has not
  been through DRC or LVS.
- The DRC deck of sign-off ran on 36 of the die's 126 windows in each
  run. ASAP7 has no antenna rules and no LVS deck, so LVS traced the
  metal to the cell pins and extracted no device.
- Sign-off's equivalence of the routed netlist with the RTL rests 339 of
  16,855 compare points on 20,000 random cycles instead of a proof, in
  both grades.
- The block was timed alone. Flat timing with its neighbours and the
  chip's clock tree, and DRC across the shared edges, are for the chip
  to run.
- The power comes from a simulation without cell delays and leaves out
  glitch power. Only the TT corner was analysed.
- No test patterns were made for the chains. The scan check shifts
  through every chain on the final netlist, but capture was not
  simulated.
- Three mutants of the RTL (8, 12 and 100 of sign-off's draw) survive
  sign-off's bench, which caught 28 of 30 and 19 of 20 in each run. The
  assertions bound into the design's modules catch each of them in the
  project's own runs, which sign-off does not take (record "Mutants on
  the RTL, second run").
- The SPEF at SS, TT and FF come from the platform's one set of
  extraction rules and were judged only through the slack.
- The models of release 1.0 carry no derate on their clock-to-output
  arcs, so the chip must derate them (see Views). The derated models
  were compared with the flat design only at zero input slew, zero
  clock slew and the SDC's 4 fF output load. Other points of their
  tables were not compared.
- Both grades' views name the cell ``falakro_agg``, so a chip can load
  only one grade at a time.
- The release check compares only the abstract pins and the pin-order
  files with release 1.0's. The GDS, the SRAM places and the grid below
  M9 come from each grade's own layout. The SRAM origins of release-1.1
  were compared with the table above for this guide.

Where the figures come from
---------------------------

.. list-table::
   :header-rows: 1

   * - Source
     - What was read, and how
   * - Record of each run
     - The records "Release 1.0" and "Release 1.1" of the runs
       release-1.0 (commit 97dbd38) and release-1.1 (commit e7b422e):
       skew at SS and FF, the mean insertion at SS, the power and its
       SRAM share, the worst IR drop, the scan flop count, the mutants
       caught and the results of the hand-off's checks.
   * - Sign-off report
     - The report that the sign-off command wrote in each run
       (``falakro_agg`` in release-1.0, ``falakro_agg_1200`` in
       release-1.1): the drop on each rail, the power by group, the
       mean arrival at the port registers at each corner and for
       ``apb_clk``, the port register spread, the clock slew, the DRC
       windows, the compare points and sign-off's own port slack.
   * - Skew report
     - The project's clock skew report of each run, for the minimum,
       mean and maximum insertion and the skew at SS and FF.
   * - Stitch table and scan shift check
     - The chain table that the stitch wrote in each run, and the scan
       check's lines on the final netlist, for each chain's length and
       polarity.
   * - Hand-off
     - The log of ``make handoff`` in each checkout, as far as the
       record quotes it, the logs of its view sessions and checks, the
       manifest and the hand-off's README.txt, for the views and the
       results of their checks. For release-1.1 the model figures were
       worked out from the per-port slack that the model check wrote
       for the flat netlist and the model at each corner, the SDC
       figures from the constraint check's timer logs against the
       flow's ECO log, and the pin results from the sha256 in the two
       manifests.
   * - Measured for this guide, release-1.0
     - The insertion and skew at TT came from the skew report's timer
       script, run once in OpenROAD with the platform's TT libraries on
       the final DEF of release-1.0 with extracted wires. The script
       offers only SS and FF, so a copy with the TT library list was
       run outside the repository. Its mean, 201.6 ps, equals
       sign-off's mean at the port registers. The port slack came from
       OpenROAD on the same DEF with the functional constraints, the
       tree built and the final SPEF at SS and at FF, taking the worst
       path from or to each group of pins.
   * - Measured for this guide, release-1.1
     - The insertion and skew at TT came from a script kept outside
       the repository that repeats the skew report's timer commands with
       the platform's TT libraries. It was run once in OpenROAD on
       4 threads, on the final DEF of release-1.1 with its final SS
       SPEF and the functional constraints at 833 ps. The platform's one
       set of extraction rules gives the same wires at every corner. The
       skew report extracts the wires again instead, and the same
       script at SS and FF read 0.6 to 1.8 ps less insertion and 0.4 to
       0.6 ps less skew than the report, so the TT figures may be low
       by as much. Its mean at TT, 197.2 ps, is 0.8 ps below sign-off's
       mean at the port registers. The port slack came from a second
       such script, also in OpenROAD on 4 threads, on the same DEF with
       the functional constraints at 833 ps, the tree built and the
       final SPEF at SS and at FF, taking the worst path from or to each
       group of pins. The SRAM origins were read from the same DEF.
   * - Not given
     - The insertion of ``apb_clk`` over all its sinks, the port slack
       at TT (not measured for this guide, though the hand-off's TT
       model and SPEF can give it), and power at SS and FF, in either
       grade.

The reports of a run stay in the build folder and are not committed, so
the next run overwrites them.
