Falakro-AGG plan
================

Falakro-AGG is the group-by aggregation slice of the columnar analytics
accelerator. It takes a beat of eight rows from the column-scan block,
turns each selected row's three dictionary codes into a group index, and
adds the row's measure and a count into one of 1,024 groups held in eight
SRAM banks. When the batch is closed, the drain streams every group to
the result merger and clears it. The slice is a flat ASAP7 hard macro,
``falakro_agg``, clocked at 1.0625 GHz (941 ps), with a second speed
grade at 1.2 GHz (833 ps) of the same design. The chip carries 16
copies, one for each query pipe, and groups beyond this slice's 1,024 go
to the chip's hash-aggregation path. From release 2.0 the same RTL also
builds ``falakro_agg_2k``, a derivative with 2,048 groups in sixteen
banks on an outline of its own (The 2,048-group derivative).

This document is the specification of the block. What you see at the
ports and registers, including every ordering rule that a testbench
needs, is in the interface document. The reference model in ``model/``
follows both.

Function
--------

A beat carries eight rows of 81 bits. A row holds three 16-bit codes
(``c0``, ``c1``, ``c2``), a 32-bit signed measure and a selection bit.
An unselected row has no effect. A selected row whose code ``cn`` is not
below the radix ``rn`` is counted as an error and is not aggregated.
Every other row adds its measure to the 48-bit sum and 1 to the 16-bit
count of group

.. math::

   g = c_0 + r_0 (c_1 + r_1 c_2)

Group ``g`` lives in bank ``g[2:0]`` at entry ``g[9:3]``. Each bank is
one 1R1W 128x64 SRAM whose word holds the sum in bits 47:0 and the count
in bits 63:48. A batch takes at most 65,535 selected rows, so neither
field can wrap. Selected rows are counted in row order, and a selected
row past the 65,535th is dropped, counted and flagged. Every beat offered
while ``row_ready`` is high is taken, because a registered ready cannot
see the beat on offer and holding the last beat back would stall a legal
batch of 65,529 to 65,535 rows.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Copies
     - Function
   * - Lane
     - ``agg_lane``
     - ``LANES`` (8)
     - Input row register, index unit, four-entry queue, lane bus
       register
   * - Index unit
     - ``agg_index``
     - one a lane
     - Range checks and the mixed-radix index in one cycle
   * - Crossbar
     - ``agg_xbar``
     - 1
     - Bank requests, one round-robin arbiter a bank, grants to lanes
   * - Bank
     - ``agg_bank``
     - 8
     - Read-modify-write pipeline with forwarding, drain and clear
       access, one SRAM
   * - Drain
     - ``agg_drain``
     - 1
     - Read-and-clear sweep, output skid buffer, AXI4-Stream port
   * - Control
     - ``agg_ctrl``
     - 1
     - Batch state, credits and ``row_ready``, row cap, counters
   * - Register block
     - ``agg_regs``
     - 1
     - Configuration and status registers, core half of the APB
       handshake
   * - APB slave
     - ``agg_apb``
     - 1
     - APB3 protocol in the ``apb_clk`` domain
   * - Wrappers
     - ``agg_sram_1r1w``, ``agg_clock_gate``, ``agg_sync``,
       ``agg_reset_sync``
     - as used
     - SRAM macro, ICG cell, two-flop synchronizer, reset synchronizer

Row r of a beat always goes to lane r. ``LANES`` stays at 8, the value
that the first synthesis gives (see Size). The lane count can only be
lowered together with a rotating two-beat row buffer, because a fixed
row-to-lane map below eight lanes gives 0.490 rows a lane a cycle at six
lanes and 0.444 at seven in the reference model, under the requirement.

Pipeline and latencies
----------------------

Cycles count ``core_clk`` edges from the edge that takes the beat.

.. list-table::
   :header-rows: 1

   * - Edge
     - Stage
     - Register
   * - 0
     - Beat taken
     - Lane input row register
   * - 1
     - Index formed, range checked
     - Lane queue entry (7-bit entry, 3-bit bank, 32-bit measure)
   * - g (2 or later)
     - Bank grant, head popped
     - Lane bus register (valid, entry, measure, bank)
   * - g+1
     - Crossbar transport
     - Bank input register B
   * - g+2
     - SRAM read issued from B
     - Stage A, with the registered forward selects
   * - g+3
     - Accumulate
     - Stage W (entry, 48-bit sum, 16-bit count)
   * - g+4
     - Write-back from W
     - Stage W2 holds the written word one more cycle

Bank grant to write-back takes four cycles, within the limit of five.
The fifth is held in reserve for a second transport register.

The index unit computes ``c0 + r0*c1 + r01*c2`` in its expanded form,
where ``r01 = r0*r1`` is formed in the register block while the slice is
idle. Only the low 10 bits are formed, which is exact because a valid
index is below ``r0*r1*r2``, at most 1,024. This keeps the index to one
stage. A second stage ahead of the queue would cost about 0.02 rows a
lane a cycle, and two would leave no margin.

The accumulate loop is one cycle. Its operand is the SRAM read data, the
sum in W when the update one ahead hit the same entry, or the sum in W2
when the update two ahead did. W2 is needed because a read and a write
of one entry on the same edge return the old data. The selects are
compared while the update moves from B to A, so only a registered
select, a three-input mux, the 48-bit add and the 16-bit increment lie
in the loop. A run of updates to one group retires one a cycle.

The lane queue is a FIFO whose head requests its bank. Each bank's
arbiter grants one requesting lane a cycle by round robin, and the
granted lane pops its head in the same cycle. The lane bus valid lasts
one cycle. The request, grant and pop loop is one cycle, so the arbiters
sit at the middle of the strip. Updates to different groups commute, so
the order in which lanes win a bank changes no result.

``row_ready`` is a register. The control unit keeps four credits a lane,
takes one for each row taken and returns it when the row leaves the
queue or is dropped. The ``row_ready`` register is loaded from the next
credit values, after this cycle's accepts, drops and pops, and is high
only if every lane will hold a credit. Computing it from the credit
register instead loses 0.019 rows a lane a cycle, and 0.072 if the
register must also hold a spare beat's credits. The reference model
gives 0.550 rows a lane a cycle for uniformly spread groups and 1 row a
cycle for one hot group, against 0.5 and 1 required (run record of the
model's throughput).

Batch control
-------------

After reset and the SRAM clear the slice is idle. You write the three
radixes, each from 1 to 1,024, and then START. Radix writes and START
are taken only while idle, which is after the drain's last beat has been
handed off and after the SRAM clear. CLOSE is taken only while a batch
is open. A START whose radix product exceeds 1,024, and every command or
radix write in the wrong state, is refused with ``apb_pslverr`` and
changes nothing.

.. list-table::
   :header-rows: 1

   * - State
     - Entered
     - Left
   * - CLEAR
     - On each core reset. Every bank writes zeros to its 128 entries.
     - On the 135th ``core_clk`` edge after the release, to IDLE
   * - IDLE
     - After CLEAR or a drain
     - On START, to OPEN
   * - OPEN
     - On START. Beats are taken.
     - On CLOSE, to FLUSH
   * - FLUSH
     - On CLOSE. No beat is taken.
     - When every lane, the crossbar and every bank pipeline are empty,
       to DRAIN
   * - DRAIN
     - The drain reads and clears one group a cycle in index order
     - When the beat of group 1,023 is handed off, to IDLE

The drain sends 1,024 beats, counts of zero included, and stalls with
``drain_tready``. Its read pipeline issues a read only when the output
skid buffer has room for every read in flight, so a stall never loses a
read. The drain writes zero into each entry as it reads it, so the next
batch starts from zero without a separate clear.

Registers
---------

The register block sits in the ``core_clk`` domain. The interface
document gives every field.

.. list-table::
   :header-rows: 1

   * - Address
     - Register
     - Purpose
   * - 0x000
     - COMMAND
     - START (1) and CLOSE (2)
   * - 0x004
     - STATUS
     - Batch state and the cap flag
   * - 0x008 to 0x010
     - RADIX0 to RADIX2
     - Radixes of the three codes
   * - 0x014
     - ROWS
     - Selected rows of the batch
   * - 0x018
     - ERRORS
     - Rows with an out-of-range code
   * - 0x01C
     - DROPPED
     - Rows dropped at the cap
   * - 0x024
     - REVISION
     - Revision of the block's function, set by metal

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Functional
     - Scan shift
     - Domain
   * - core_clk
     - ``core_clk``
     - 941 ps
     - 10 ns
     - Everything but the APB slave
   * - apb_clk
     - ``apb_clk``
     - 10 ns
     - 10 ns
     - ``agg_apb`` and its half of the handshake

The two clocks are asynchronous. Setup uncertainty is 3% of each period
(28 ps and 300 ps) and hold uncertainty 8 ps. The modes are ``func``,
with ``scan_en`` and ``test_mode`` held at 0, and ``shift``, with both
held at 1 and every clock at 10 ns.

Each domain has its own active-low reset, ``core_rst_n`` and
``apb_rst_n``. Each is asserted asynchronously and released through a
reset synchronizer of its own domain. Only the synchronizer flops have
an asynchronous clear, because ASAP7's scan flop has none. In
``test_mode`` the synchronizer is bypassed, so the reset follows its
port.

The handshake outputs ``row_ready``, ``drain_tvalid`` and ``apb_pready``
come straight from registers. Each of these registers takes its
synchronous reset from the synchronizer output, and the rest of the
domain takes its reset from one more register stage, one cycle later. A
handshake therefore falls at the first edge at which the reset is seen,
and a transfer completed on that edge lands in logic that is reset on
the next edge and drops it with everything else. No port takes a
transfer while the logic behind it is in reset, and no reset reaches a
port without passing a register. You must assert each reset on an edge
of its own clock or together with the neighbours' resets, because the
synchronizer's output changes asynchronously at assertion.

A ``core_clk`` reset alone ends the batch, drops every row and group
sum, returns the radixes to 1 and the counters to 0, stops a drain
without ``drain_tlast``, and starts the SRAM clear. A beat with group
index 0 always starts a new result, and the result merger discards a
result not ended by ``drain_tlast``.

The registers live in the ``core_clk`` domain. Each APB access crosses
by a four-phase request and acknowledge handshake through two-flop
synchronizers. Address, write data and read data are held while their
request or acknowledge is up, so they cross as qualified data. The core
reset also clears two reset synchronizers in the ``apb_clk`` domain
asynchronously, so even a pulse too short for ``apb_clk`` to sample is
seen there. The first follows the reset port, and the second is released
only once the core logic has left reset. Both outputs pass a two-flop
synchronizer (``u_core_state_sync``) before the APB slave reads them,
because their fall is asynchronous and would otherwise reach some forty
``apb_clk`` flops of the slave, its response and read data among them,
each at its own delay. Each output stays low across at least one
``apb_clk`` edge after its own release, so every core reset still
reaches the slave, two edges after the first synchronizer sees it. An
access already issued when the slave sees the second fall ends with
``apb_pslverr``, even if the core had acted on it. An access raised in
those two edges reaches the core in reset or in CLEAR, which lasts far
longer and takes no write. An access that starts while the slave sees
the first view low waits five ``apb_clk`` cycles and is then refused,
and one that starts while the core is leaving reset waits for the second
and is served. After its reset, ``agg_regs`` takes a request only after
it has seen the request low, so a request from before the reset never
runs after it. The read data and response registers of the APB side are
not cleared by the core reset.

An ``apb_clk`` reset alone leaves the batch running. An access cut by it
may or may not have taken effect. If ``apb_psel`` and ``apb_penable``
are both high when the reset ends, the slave ends that access with
``apb_pslverr`` on the third ``apb_clk`` edge after the release and
issues nothing, and it never raises a new
request while the acknowledge of the last one is still up.

Scan and clock gating
---------------------

Full scan covers every flop but the reset synchronizers. The scan ports
``scan_en``, ``test_mode``, ``scan_in[15:0]`` and ``scan_out[15:0]``
stand in the RTL, with ``scan_out`` tied low. The flow swaps each flop
for its scan twin after the floorplan and stitches 16 chains by location
after the first global placement, ahead of the room that placement
keeps for the SRAM clock cells (see Power), so the chain order of
release 2.2 is that of release 2.0. Chains 0 to 14 are clocked by
``core_clk`` and chain 15 by ``apb_clk``, so no chain mixes the clocks,
and no chain ends on a synchronizer's first stage. ``scan_en`` gets a
buffer tree.

Every lane and every bank has a clock gate, ``ICGx1_ASAP7_75t_R`` behind
``agg_clock_gate``. A lane's gate is open while the lane holds or is
taking rows or its lane bus holds a valid update. A bank's gate is open
while it has an update in flight or a clear or drain is running. These
gates are also open while their domain is in reset, because the logic
flops are reset synchronously. Each SRAM port has a gate of its own,
described under Memories, which is open only while its port reads or
writes. Every gate's test enable is ``scan_en``.

When a gated clock may run
~~~~~~~~~~~~~~~~~~~~~~~~~~

In functional mode, with ``scan_en`` low, a lane or bank clock may rise
at a ``core_clk`` edge only if one of the conditions in its row below
held just before that edge. The conditions are those that the gate's
enable is made of, stated as the unit's function. Reset here is the
core logic reset, one register behind the synchronizer.

.. list-table::
   :header-rows: 1

   * - Gated clock
     - May rise at an edge when, just before it
   * - Lane
     - The lane is in reset, a beat is taken on that edge (``row_valid``
       and ``row_ready`` both high), the input row register holds a row,
       the queue holds a row, or the lane bus holds an update.
   * - Bank
     - The bank is in reset, an update from the crossbar or a clear or
       drain step is on its way into stage B, or stage B, A or W holds a
       valid entry.

The lane's enable takes the row handshake as the beat taken, not
``row_ready`` alone, so a lane gets no edge while ``row_ready`` is high
and no beat is offered. A gate that opened on ``row_ready`` would need
that term in its row of the table.

The rule does not apply in scan shift, where ``scan_en`` opens every
gate, nor in CLEAR after a core reset, nor to the banks in DRAIN. A
correct bank gate may stay open for the whole of a clear or a drain.
Everywhere else a lane or bank without work gets no edge, so an enable
or a test enable stuck at 1 breaks the rule in IDLE before START and in
any idle lane or bank during a batch. The bound assertions of the
testbench hold every lane and bank clock to the rule.

Memories
--------

Each bank is one ``fakeregfile_128x64``, the platform's 1R1W 128x64
register file (8.36 um by 33.6 um, 280.9 um2; its Liberty gives 275.2).
All its pins are on the west edge on M4. It has only a typical timing
view (0.7 V, 25 C), with a clock-to-output of 218 ps and a setup and
hold of 50 ps. Timing scales it to the slow and fast corners by the
kit's own flop, DFFHQNx1_ASAP7_75t_R in the RVT sequential library,
over its whole tables. Its clock-to-output grows from TT to SS by up to
1.59 times (1.47 at the first table entry) and shrinks to FF by down to
0.67 times, and its setup at SS grows by up to 2.01 times over the
entries of 10 ps and more. The late delays are derated by 1.59 and the
setup checks by 2.01, so the read takes 347 ps at SS and the setup is
100.5 ps. The early delays are derated by 0.67, so the read takes 146 ps
at FF. The hold check keeps its 50 ps, because the flop's hold at FF is
not a fixed share of its hold at TT and a smaller check would be
optimistic. Each clock pin has its
own gate in ``agg_sram_1r1w``, fed by the core clock beside the bank
gate. ``rclk`` runs only on edges where stage B's valid is set, which is
the read enable, and ``wclk`` only on edges where stage W's valid is set,
which is the write enable. The macro holds its read data while ``rclk``
is stopped. The write mask is tied high. The platform ships
no usable model for it, so the project's own model in ``models/`` has
the LEF's pins and returns the old data when one entry is read and
written on the same edge. Figures that rest on this macro's typical view
are estimates.

Floorplan
---------

The outline is a 4:1 strip between the column-scan block on the north
long edge and the result merger on the south long edge. It is sized at
the first synthesis so that standard cells plus the eight macros fill
54% of the core.

- The row pins run along the north edge in bit order, row 0 at the west
  end. Lane r is a column under the pins of row r, with its input
  register under the pins, then the index unit and the queue. Each
  column is one eighth of the strip.
- The crossbar is a horizontal band under the lanes. The arbiters and
  the credit logic sit at the middle of the strip, next to
  ``row_valid`` and ``row_ready``, which are placed at the middle of the
  north edge.
- The eight SRAMs stand flush with the south core edge, one at the east
  side of each lane's column, all in orientation N with their pins
  facing west, so that each bank's logic lies west of its macro under
  its lane. No row narrower than 14 um is left between macros.
- The drain runs along the south band. Its output register and pins sit
  at the middle of the south edge, over bank 4's logic channel.
- APB, clocks, resets and scan sit on the west edge, with ``agg_apb``,
  ``agg_regs`` and the reset synchronizers at the west end.

The lane input registers, the lane bus registers and the bank B and W
registers are placed by script in bit-ordered columns aligned to their
pins, and fixed before detailed placement. A second script compares
their final places with their slots.

The power grid uses M1 and M2 rails, M5, M6 and M7 straps, and M8 and
M9 as the main grid, with the block's supply pins on M9. M5 straps cross
the SRAMs to reach their M4 supply pins. Signals route on M1 to M7 only.

Each SRAM has its signal pins on M4 at its pin edge and M4 supply stripes
from 48 nm inside it, so a V4 whose cut centre lies more than 1 nm inside
the edge puts its M4 enclosure within spacing of a stripe, and shorts the
pin to it where the two are level. The route stage therefore blocks V4
from 1 nm to 123 nm inside the pin edge, over the rows of every stripe
that a pin lies level with or within spacing of, on each macro in its own
orientation. It reads the via, the spacing and the shapes from the
technology and the macro, so the blockages cover every M5 track offset,
and it prints the blocked sites of each macro. Every design routes with
them from release 2.2 on.

The ``core_clk`` pin is on the west edge, but the clock is carried
unloaded to the middle of the strip and a balanced tree drives the lane
and bank columns from there. A tree rooted at the west end would put the
east end about 150 ps late. Skew among all ``core_clk`` sinks, SRAM
clock pins included, stays within 80 ps at each corner. The SRAMs may be
clocked ahead of their bank's flops only by what the measured flop skew
leaves inside 80 ps, and the rest of the macro's 50 ps hold is met by
delay cells on its inputs.

Sizes and margins
-----------------

.. list-table::
   :header-rows: 1

   * - Path or quantity
     - Derivation
     - Budget
   * - Row input port to lane input register
     - 941 - 425 (outside) - 28 (uncertainty)
     - 488 ps
   * - ``row_valid`` to the eight input valid bits
     - The data registers load whenever ``row_ready`` is high, so only
       the valid bits see ``row_valid``
     - 488 ps
   * - Drain output register to port
     - 941 - 375 - 28
     - 538 ps
   * - Accumulate loop
     - 941 - 28, of which the SRAM's clock-to-output takes
       218 x 1.59 = 347 at SS
     - 566 ps for mux, add and setup
   * - ``row_ready`` fan-out
     - About 128 um each way from the middle of the strip
     - One cycle
   * - Lane bus to bank B
     - Up to 7/8 of the strip
     - One cycle
   * - Skew within ``core_clk``
     - Port registers within 5% of the period of their mean at sign-off
     - 80 ps
   * - Static IR drop
     - 2.5% of the supply, with 3 mW for each SRAM
     - 2.5% per rail
   * - SLVT share
     - The product's leakage budget
     - 28% of cells

The plan's first estimate by unit was about 36,000 cells before scan,
hold repair and the clock tree, which usually add 20 to 30%, against the
requirement of about 50,000 placed cells. Synthesis at the SS corner
gives far fewer. The table shows the first synthesis (RTL 62c0dc2, run
record of the first synthesis) and the synthesis of the RTL as it now
stands (c8c259b).

.. list-table::
   :header-rows: 1

   * - Unit
     - Estimate
     - First synthesis
     - RTL c8c259b
   * - Lanes (8)
     - 12,000
     - 8,726
     - 9,679
   * - Crossbar
     - 6,000
     - 2,068
     - 1,994
   * - Banks (8)
     - 14,400
     - 5,780
     - 5,846
   * - Drain
     - 1,500
     - 1,373
     - 1,386
   * - Control, registers, APB, wrappers and top
     - 2,000
     - 1,800
     - 1,702
   * - Total
     - 36,000
     - 19,747
     - 20,607

``LANES`` can be set from 6 to 8. Eight lanes give the count nearest to
50,000, and the reference model gives 0.550 rows a lane a cycle at that
value, so ``LANES`` is 8. Scan, hold repair and the clock tree took the
routed design to about 26,300 cells. Since hold repair uses the kit's
hold cells, release 1.0 has 24,777 placed cells.

The requirement's 50,000 cells is an estimate made before the units
were written. The count by unit at synthesis corrected it, and the
planned size of the block is therefore about 26,300 placed cells.
Nothing was added or removed to move the count toward either figure.
The limits of the specification cap the block at twice the planned
size, 52,600 cells.

The outline follows from the synthesized area at 54% starting
utilization. At RTL c8c259b the synthesized cells and the eight SRAMs
take 5,266 um2, which gives a core of about 9,750 um2 and a 4:1 die of
about 200 um by 50 um, against the 255 um by 64 um estimated from the
first count.

Speed grades
------------

The block comes in two speed grades of one design. Both have the same
RTL, outline, pin places and power grid, so either drops into the same
place in the chip. Only the ``core_clk`` period and the build differ.

.. list-table::
   :header-rows: 1

   * - Grade
     - Sign-off configuration
     - ``core_clk``
     - Build
   * - 1.0625 GHz (releases 1.0 and 1.2)
     - ``falakro_agg``
     - 941 ps
     - ``make``
   * - 1.2 GHz (releases 1.1 and 1.2)
     - ``falakro_agg_1200``
     - 833 ps
     - ``make GRADE=1200``

The port budgets outside the block are the neighbours' and keep their
absolute values in both grades, and the setup uncertainty stays 3% of
the period. The 108 ps that the faster grade takes away therefore come
out of the inside budgets in full.

.. list-table::
   :header-rows: 1

   * - Path
     - 1.0625 GHz
     - 1.2 GHz
   * - Row input port to lane input register
     - 941 - 425 - 28 = 488 ps
     - 833 - 425 - 25 = 383 ps
   * - Drain output register to port
     - 941 - 375 - 28 = 538 ps
     - 833 - 375 - 25 = 433 ps
   * - Accumulate loop, after the SRAM's 347 ps
     - 941 - 28 - 347 = 566 ps
     - 833 - 25 - 347 = 461 ps
   * - Skew within ``core_clk``
     - 80 ps
     - 80 ps
   * - Port registers about their mean
     - 47.05 ps (5%)
     - 41.65 ps (5%)

Synthesis sizes the sums and products for the clock that it is given,
so the faster grade is synthesized at its own period and needs no
change of RTL. In the synthesis of release 2.5 the 48-bit accumulate add
then ends 57 ps earlier than in the 1.0625 GHz grade, and the index
unit's sums 74 ps earlier. Every
other figure of this document holds for both grades, the accumulate
loop of one cycle, the grant to write-back of at most five cycles and
the throughput in rows a lane a cycle included. In rows a second the
faster grade gives 13% more.

The 2,048-group derivative
--------------------------

``falakro_agg_2k`` holds 2,048 groups, so that a query pipe whose
group-by has up to 2,048 groups keeps them out of the chip's
hash-aggregation path. It is the same RTL with sixteen banks instead of
eight (``BANKS``), at 1.0625 GHz (941 ps), with the block's lanes,
ports, clocks, modes, port budgets and targets. Both top modules include
one body, so the two designs have the same instance names and the flow
finds their objects with the same queries.

Function
~~~~~~~~

The group index has 11 bits. Group ``g`` lives in bank ``g[3:0]`` at
entry ``g[10:4]``. Each radix runs from 1 to 2,048 and START is refused
if ``r0*r1*r2`` exceeds 2,048. The index unit multiplies by the shorter
operand as in the block, with a 6-bit multiplier from a radix of 64 up,
which is exact because an in-range row with ``r0`` of 64 or more has
``c1`` below 32. A queue entry carries the 4-bit bank. The crossbar has
sixteen round-robin arbiters, each over the eight lane heads, and each
bank takes the lane bus it granted through an 8:1 select, so every bank
pipeline, its forwarding and the accumulate loop are the block's. A bank
of two macros was not taken, because its read-data select would sit in
the accumulate loop.

The drain sends 2,048 beats in index order, group ``g`` from bank
``g[3:0]`` through a 16:1 select, with ``drain_tlast`` on group 2,047
and index bit 10 in ``drain_tdata[12]``. The SRAM clear after a core
reset still writes the 128 entries of every bank in parallel, and the
slice enters IDLE on the 135th ``core_clk`` edge after the release, as
the block does. GROUPS reads 2,048 and REVISION 0x0205.

Size
~~~~

The derivative doubles the banks and the crossbar's selects and
arbiters and widens the index by a bit. Its first synthesis (RTL
518103a, run record of the derivative's first synthesis) gives the
count below, beside the block's synthesis of the same RTL.

.. list-table::
   :header-rows: 1

   * - Unit
     - ``falakro_agg``
     - ``falakro_agg_2k``
   * - Lanes (8)
     - 9,617
     - 10,652
   * - Crossbar
     - 1,946
     - 3,944
   * - Banks
     - 5,862 (8)
     - 11,424 (16)
   * - Drain
     - 1,454
     - 1,756
   * - Control, registers, APB, wrappers and top
     - 1,776
     - 1,970
   * - Total
     - 20,655
     - 29,746

The plan gave about 29,500 cells at synthesis and about 37,000 placed.
The specification's limits cap the derivative at 74,000 cells.

Outline and floorplan
~~~~~~~~~~~~~~~~~~~~~

The outline is a 4:1 strip sized at the first synthesis so that the
cells (4,417.1 um2) and the sixteen macros (4,494.3 um2) fill 54% of
the core. That asks for a die 64.91 um high, which rounds to 236 rows:
a die of 259.20 um by 64.80 um with a core of 258.12 um by 63.72 um, at
54.2% starting utilization. The outline was fixed at the RTL freeze
(518103a) and is held by the derivative's die-area goal, at most
16,796.2 um2.

- The edges keep the block's interfaces: the row pins on the north edge
  in bit order, lane r a column of one eighth of the strip (32.27 um)
  under row r's pins, ``row_valid`` and ``row_ready`` at the middle of
  the north edge, APB, clocks, resets and scan on the west edge.
- The sixteen SRAMs stand flush with the south core edge, two under each
  lane column, back to back at the column's middle: bank 2r in N with
  its pins facing west and bank 2r+1 in FN with its pins facing east.
  Each bank's logic lies beside its pins, and the channels of
  neighbouring columns merge into rows of 15.48 um, which leave 13.2 to
  13.3 um of row beside the 1.08 um halos. The two end channels are
  7.74 um wide, with 6.6 um of row.
- A row piece under 14 um gets no inner tap, only its two end caps,
  which are the kit's tap cells, so no site is more than 6.6 um from a
  tap. The floorplan check takes 6 um as the derivative's least row
  piece and checks that every short piece has its taps.
- The crossbar band lies under the lanes and above the macros, with the
  arbiters at the middle of the strip. The drain's output register and
  its pins stand over the middle row, between banks 7 and 8.
- The bank W and B registers stand in bit-ordered columns on each
  macro's pin side, west of an even bank and east of an odd one.
- Spare clusters follow the block's rule, with two clusters in each lane
  column, side by side 12 um above the bus registers, because the strip
  is 15 um taller and one cluster 3 um above the bus registers left the
  lane input registers up to 41.7 um away. The clusters are six rows
  tall to fit the narrow channels, and the bank clusters stand at half
  the SRAM height. That is 35 clusters, and the farthest cell lies
  24.3 um from a complete one at the first placement.
- The power grid is the block's, at the same pitches, over the longer
  strip. With 3 mW for each macro (48 mW in all) the flow's static
  estimate at the first placement gave 1.60% on VDD and 0.74% on VSS.
- The macro is 8 nm over a whole number of M5 pitches, so a pair that
  keeps both pin edges at the block's offset from an M5 track stands
  8 nm or 56 nm apart. At 8 nm the macros' obstructions break their
  spacing, so a mirrored bank moves one more pitch east and every pair
  stands 56 nm apart.
- The clock runs unloaded from the west pin to the middle of the strip
  and is balanced from there, as in the block. The column taps carry up
  to 294 sinks, so the tree builder puts most bank gates behind a leaf
  buffer, and an SRAM port gate on the tap would lead its bank's
  registers by up to 2.3 ps at FF. Each port gate therefore stands
  beside its bank's gate, on the net that drives it, with one buffer to
  its SRAM clock pin.

At the first placement the channels are 59 to 69% full and the middle
row, which also holds the drain's output register, 68.6%.

Timing budgets
~~~~~~~~~~~~~~

The port budgets and uncertainties are the block's (Sizes and margins).
The longer strip stretches the wires that must cross it in one cycle.

.. list-table::
   :header-rows: 1

   * - Path
     - Length
     - First placement, SS, SRAM read at 240 ps
     - Placement of release 2.5, SS, SRAM read at 347 ps
   * - Accumulate loop
     - Within a bank's channel
     - +39.6 to +61.1 ps over the sixteen banks
     - +49.6 to +58.8 ps over the sixteen banks
   * - Lane bus to bank B
     - Up to about 230 um (lane 0 to bank 15)
     - +87.4 ps
     - Above +150 ps
   * - Request, grant and pop
     - About 130 um each way between an outer lane and the arbiters
     - Not among the worst paths
     - Not among the worst paths
   * - Index unit, row register to queue entry
     - Within a lane column
     - +41.9 ps
     - +52.5 ps

The table gives the derivative's sizes and margins in both its grades.
The 1.2 GHz grade keeps the neighbours' port budgets in absolute time
and 3% of its period as setup uncertainty, so the 108 ps that it takes
away come out of the inside budgets in full, as in the block's 1.2 GHz
grade.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Derivation
     - ``falakro_agg_2k`` (941 ps)
     - ``falakro_agg_2k_1200`` (833 ps)
   * - Row input port to lane input register
     - Period - 425 - uncertainty
     - 941 - 425 - 28 = 488 ps
     - 833 - 425 - 25 = 383 ps
   * - Drain output register to port
     - Period - 375 - uncertainty
     - 941 - 375 - 28 = 538 ps
     - 833 - 375 - 25 = 433 ps
   * - Accumulate loop
     - Period - uncertainty - 347 (SRAM clock-to-output at SS)
     - 566 ps for mux, add and setup
     - 461 ps for mux, add and setup
   * - Lane bus to bank B, one cycle
     - Lane 0 to bank 15, 7/8 of 258 um
     - about 230 um (block 175 um)
     - about 230 um
   * - Request, grant and pop, one cycle
     - An outer lane to the middle arbiters and back
     - about 130 um each way (block 100 um)
     - about 130 um each way
   * - Drain read select
     - Sixteen banks over 258 um into the middle row
     - 16:1 (block 8:1)
     - 16:1
   * - Skew within ``core_clk``
     - SRAM clock pins counted
     - 80 ps
     - 80 ps
   * - Port registers about their mean
     - 5% of the period
     - 47.05 ps
     - 41.65 ps
   * - Static IR drop
     - 2.5% of the supply, with the SRAM estimate for each of 16 macros
     - 3 mW each (48 mW), 2.5% per rail
     - 3.4 mW each (54.4 mW), 2.5% per rail
   * - Starting utilization
     - Cells and macros over the core of 259.20 by 64.80 um
     - 54% (54.2% at its synthesis)
     - 54% (54.4% at its synthesis)
   * - Cells
     - Twice the planned 37,000 placed
     - at most 74,000
     - at most 74,000
   * - SLVT share
     - The product's leakage budget
     - 28% of cells
     - 28% of cells

Bank grant to write-back takes four cycles, as in the block, and the
fifth stays in reserve for a transport register on the lane bus. At the
first placement, with scan flops, clock gates, derates and uncertainty,
the worst path at SS had +39.6 ps, so the RTL was frozen with no change
for timing.

The derivative's 1.2 GHz grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``falakro_agg_2k_1200`` runs the derivative with ``core_clk`` at 833 ps
(``make BLOCK=falakro_agg_2k GRADE=1200``, built in
``build/flow_2k_1200``). It has the derivative's RTL, outline, pin
places, pin order, power grid and spare clusters, so either grade drops
into the same place in the chip, and its hand-off views name the cell
``falakro_agg_2k``. Only the period, the synthesis, a few layout
settings and the build differ.

On release 2.0's layout at 833 ps, the paths that failed were those
inside a lane column or a bank channel: the accumulate loop (-86.9 ps)
and the index unit (-78.3 ps), whose sums synthesis had sized for
941 ps. The lane bus, the request, grant and pop loop and the drain's
16:1 select kept +10.7, +124.8 and +76.9 ps. Synthesis at the grade's
period sizes the sums for 833 ps (SLVT 10.8% of cells at synthesis,
against 6.2%), and that closed the grade without a change of RTL.

The SRAM port gates and clock buffers take the kit's full range of
sizes, ICGx2 to ICGx8DC and BUFx2 to BUFx24, which this grade had
first. Each SRAM clock branch drives 20 to 30 um of wire from its bank's
gate to the pin, which scales less from SS to FF than the bank's
registers do, and the stronger buffers and the gate sizes between the
plain ones let every pin lie inside its bank's register spread at both
corners. From release 2.5 ``falakro_agg`` and ``falakro_agg_2k`` take
the same range, because the plain sizes left one or two of their pins
just outside at one corner. ``falakro_agg_1200`` keeps the plain sizes
(``flow/settings_1200.tcl``), because with the DC gates the clock tree
stage gave two of its banks a gate family that could not reach their
window on the routed wires. The V4 blockages at the
SRAM pins, which this grade had first, are common to every design from
release 2.2 (see Floorplan).

Power
-----

The block's power is judged on the workload, the bench's uniform run
simulated on the final netlist at the grade's period and analysed at TT
with extracted wires. Sign-off adds an estimate for each SRAM (3.0 mW at
1.0625 GHz, 3.4 mW at 1.2 GHz), which the design cannot change. The
target of release 1.2 is at least 15% below the last release of each
grade: at most 55.1 mW at 1.0625 GHz (64.9 mW in release 1.0) and at most
61.3 mW at 1.2 GHz (72.1 mW in release 1.1). ``make power-report`` sums
sign-off's instance table by group and unit and fails above the target.

In releases 1.0 and 1.1 the SRAMs' Liberty power was almost all internal
power on ``rclk`` and ``wclk``, which the kit's view charges at 1.345 pJ a
transition whatever the enables, or 2.69 pJ for each cycle that a pin
runs. Both pins ran with the bank gate, which the workload opens in 0.645
of its cycles at 1.0625 GHz and 0.628 at 1.2 GHz, while each port reads
or writes in about 0.35 of them. With a gate for each port the pins run
only in those cycles, which gives

- 16 pins x 2.69 pJ x 1.2 GHz x (0.628 - 0.348) = 14.5 mW saved at
  1.2 GHz,
- 16 pins x 2.69 pJ x 1.0625 GHz x (0.645 - 0.358) = 13.1 mW saved at
  1.0625 GHz,

for about 0.13 mW of gates and buffers. Registers, clock buffers and
combinational cells take 11 to 12 mW in all, and leakage 1 mW, of which
the SRAMs take nearly all.

.. list-table:: Workload power by group (mW)
   :header-rows: 1

   * - Group
     - 1.0625 GHz, release 1.0
     - 1.0625 GHz, release 1.2
     - 1.2 GHz, release 1.1
     - 1.2 GHz, release 1.2
   * - SRAMs, Liberty
     - 29.79
     - 16.64
     - 32.73
     - 18.29
   * - SRAMs, estimate
     - 24.00
     - 24.00
     - 27.20
     - 27.20
   * - Registers
     - 5.38
     - 5.37
     - 5.95
     - 5.97
   * - Clock gates and clock tree
     - 2.11
     - 2.07
     - 2.35
     - 2.42
   * - Combinational and hold cells
     - 2.53
     - 2.53
     - 2.81
     - 2.83
   * - Leakage
     - 1.04
     - 1.05
     - 1.05
     - 1.06
   * - Total
     - 64.85
     - 51.66
     - 72.09
     - 57.78

The SRAM port gates hang on the column's tap, as the bank gates do. A
gate there driving its pin directly would lead the bank's registers by
about a gate delay, and a gate behind the bank gate would trail them by
one, which the accumulate loop cannot afford. Each gate therefore drives
its pin through one buffer, which stands for the bank's leaf buffer, and
the sizes and flavors of both are picked by measured arrival. A pin may
lead its bank's earliest register by at most 1 ps at SS and FF. The
spread of a bank's registers is only 2 to 6 ps, and the gate-and-buffer
branch runs 0.5 to 1 ps faster at FF than the gate-and-leaf-tree branch,
so no choice of cells puts every pin strictly inside at both corners.

From release 1.3 the trims time the routed layout in the layout tool's
own timer, and the skew report times it apart, in the open timer, on its
own extraction. The two timers' delay calculations agree within 0.05 ps
on the same parasitics, but their extractions differ. Over 12,160
cases (each SRAM pin, each candidate pair of cells and each corner, in
both grades at SS and FF) the layout tool's extraction put a pin
earlier against its bank's registers than the open timer's, by 0.05 to
2.53 ps, and never later. The trims therefore aim at 0.3 of the bank's
spread, as the clock tree stage does. Up to release 1.3 the skew report
ran in the open timer and let a pin trail its bank's latest register by
up to 2.6 ps, the largest measured shift rounded up. From release 1.4
it runs in the layout tool as the trims do, and lets no pin trail; a
lead stays at most 1 ps (record "SRAM clock trims in the layout
tool").

The fit is reached in one pass of the ECO, from release 2.2. Each port
gate and clock buffer keeps free sites on its right, from the placement
stage on, up to the width of the widest master that its trims may
choose, so a resize on the routed design fits in place and moves no
other cell. The ECO holds every cell that keeps its master through its
legalizing, so only new cells and cells that its repairs resize move. A
port gate is resized only among the sizes whose clock pin has its own
shapes (the kit's plain ICG cells share one, its DC cells another),
because that pin is on the bank's clock net, which would otherwise be
routed again and move the bank's registers. Each trim times its whole
choice once more before anything changes, and chooses again for a pin
that this leaves outside, since a gate's clock pin load moves its
bank's registers by a few tenths of a ps. The ECO stage then times its
layout against the prediction pin by pin (record "SRAM clock fit in one
pass").

Clock gates for registers that load seldom were weighed on the
workload's instance power at 1.2 GHz. The lanes already run on their own
gates. Within them the queue entries take about 1.15 mW and load in
about 14% of cycles. The drain's registers take 0.45 mW on the running
clock and the crossbar's 0.10 mW. Gates on all of these would save about
1.5 mW, 2.5% of the block. A trial of gates on the queue entries saved
1.07 mW, but the tree builder hung most of them behind leaf buffers of
their own, which moved the queue and one bank's registers later and put
that bank's SRAM pins early by up to 1.8 ps. The release meets its
targets without them, and no register gate was added (record "Lane
queue clock gates, a trial not taken").

The kit's SRAM view charges each clock edge in full. A compiled SRAM
gates most of its internal clock with its enables, so the saving in
silicon would be smaller than these figures show.

Spare cells and metal-only changes
----------------------------------

From release 1.3 the block can take a change of function in metal
alone, once its base layers are in a mask set. It carries clusters of
spare cells, a REVISION register that metal sets, and a make target that
applies a metal-only change to a grade's released routed layout.

Spare cells
~~~~~~~~~~~

``flow/spares.tcl`` places the clusters after the bit slices and before
global placement (stage ``2_6_spares``). Each cluster has 33 RVT cells,
set in ``spare_cluster_cells`` in the flow settings:

.. list-table::
   :header-rows: 1

   * - Cells
     - Count
     - For
   * - INVx2, BUFx2
     - 4 each
     - Inversions and buffers
   * - NAND2x1, NOR2x1, AND2x2, OR2x2
     - 3 each
     - Gating and decode
   * - AOI22x1, OAI22x1
     - 3 each
     - Two-way selects
   * - XOR2x1, XNOR2x1
     - 2 each
     - Compares
   * - DFFHQNx1
     - 2
     - A new state bit (plain register cell, no scan)
   * - TIELOx1
     - 1
     - Ties every spare input

Every spare logic input and each flop's D pin sits on the cluster's
TIELO; every output is open. Each flop's CLK is joined to ``core_clk``
before the clock tree, so the tree hangs it on its column's tap like any
register. A flop with a tied clock would be unclocked in every timing
check. The spare flops are added after the scan swap and are not in a
chain. Their names start with ``spare_``, which the floorplan check
reads, and the equivalence run takes every ``spare_`` cell out of its
copy of the netlist after checking that nothing else reads its outputs.
The equivalence checker accepts unread registers only under a reset
claim, which is weaker than the power-up claim the run makes.

The clusters follow the data flow, each place found by query:

- one in each lane column, 3 um above the lane's bus registers (under
  the queue), centred on the lane's row pins;
- one in each bank's logic channel, 60% of the way from the macro to its
  west (or the core edge) to the bank's bit-slice columns, at 36% of the
  macro's height;
- one at the middle of the crossbar band, 1 um above the bus registers,
  level with ``row_valid`` and ``row_ready``, beside the arbiters;
- one on the south row, centred on the drain pins, at the drain's output
  register;
- one at the west end, level with the APB pins.

That is 19 clusters. A cluster fills four rows, and keeps 0.5 um from
each bit-slice group and out of the rows of the clock spine. Every cell
placed here is fixed and do-not-touch, so the tie repair, resizing and
timing repair leave it alone. The flops get do-not-touch once the tree
is built, since the tree builder must reconnect their clock pins.

``scripts/check_spares.py`` runs after placement and on the final
layout. It fails if any spare or REVISION tie cell is missing, moved,
resized or freed, if a spare input has left its TIELO or a spare output
drives anything, if a cluster is incomplete, if any standard cell lies
more than 25 um (Manhattan) from the farthest cell of its nearest
complete cluster, or if the spares' share of the standard-cell area is
off 2% by more than half a point. Starting utilization is still measured
on the floorplan, before any spare exists.

REVISION
~~~~~~~~

REVISION at 0x024 reads the revision of the block's function, which a
change of RTL or a metal-only change of function sets: 0x0103 in release
1.3, 0x0104 in release 1.4, 0x0200 in releases 2.0 to 2.4 and 0x0205
in release 2.5, in every design. A release that changes only the
layout, such as 2.1 to 2.4, keeps it.
REVISION refuses every write. ``agg_revision`` holds sixteen pairs of kit tie
cells, a TIEHI and a TIELO for each bit, marked do-not-touch so that
synthesis keeps both cells of every pair and the read-data gating
behind them. Each bit is wired to one cell of its pair. The value is the
package constant ``REVISION``, so the RTL always states what the metal
sets. The floorplan places the pairs side by side, four pairs a row, in
a block 6 um east of the west cluster, fixed and do-not-touch, with
their nets do-not-touch as well. Every design and grade reads the same value.

A metal change of one bit moves the input of that bit's gate from one
cell of its pair to the other, and changes ``REVISION`` to match.
The traced bench has models of both tie cells, and the equivalence
reference reads the library that holds them.

Metal-only changes
~~~~~~~~~~~~~~~~~~

A change lives in ``eco/NAME/``:

- ``change.tcl``, which reconnects pins and takes spare cells. Helpers
  of ``flow/metal_eco.tcl`` find an instance, a register or a pin by
  name, the driver and loads of a net, and the nearest free spare of a
  kind to a pin or a point, and wire a taken gate's inputs in pin
  order.
- ``design.patch``, which makes the RTL state the changed function, and
  the reference model and the bench expect it.

``make metal-eco ECO=NAME [GRADE=...]`` then:

1. copies the RTL, bench, reference model, models and design
   descriptions into ``build/eco/NAME/src``, applies the patch there and
   writes a design description that points at the copy;
2. synthesizes the patched RTL, for the equivalence check;
3. stops unless the grade's final DEF is its released layout by
   checksum, loads that database, runs the change, and stops if any
   cell was added, removed, resized or moved;
4. tears out the wires of the nets whose connections changed, routes
   them with every other wire left in place, and stops on a routing or
   antenna violation;
5. extracts, times at SS and FF, reports the worst paths to every port
   whose driver the change reconnected, and stops on a setup or hold
   miss;
6. writes the final DEF, database, netlist and constraints, checks the
   bit slices and the spare cells (the taken ones for place alone, with
   the clusters used, what they have left and the cells now out of
   reach), and builds the GDS and the timing views.

Each step is redone when the content of its inputs changes. ``make
eco-signoff ECO=NAME`` runs the change's own sign-off configuration,
``signoff/CONFIG_NAME.toml`` for each design it changes (for example
``falakro_agg_NAME.toml``). It includes the
grade's limits and adds the frozen check, with the released final layout
as its start and base layers, pins, pin order and outline kept, and
goals of no cell added, removed, resized or moved. Its equivalence check
compares the changed layout with the resynthesized patched RTL, and its
RTL check with the patched RTL. The project writes no comparison of
layers or places of its own. ``make eco-check-own`` runs every own
check of ``make signoff`` on the changed layout, ``make eco-handoff``
builds and checks the hand-off views from it, and ``make eco-bench``
runs the patched model tests and bench, which CI runs while the change is on the main line.

A spare flop that a change takes stays out of the scan chains. The
change's record gives the coverage it loses.

Making and judging a change of function
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.4 adds two flags to the drain stream in metal alone (the
interface document, "Drain stream"), and it sets the pattern for the
next change:

- The function is reviewed like any change of the architecture, and the
  interface document states it before the change is written.
- The form of each new signal is settled by a trial on both grades'
  released layouts before the RTL patch is written. The trial routes the
  cheapest form, times it at SS with OCV and at FF, and reads every
  register that becomes a port register against sign-off's window on
  the mean clock arrival. A form that misses in either grade is
  registered in a spare flop instead. One RTL patch then serves both
  grades, since equivalence compares each layout with it.
- The change script finds every object by query. For the drain flags it
  takes each flag pin's existing output buffer, moves the buffer's input
  off its tie cell, and takes the zero test's gates nearest the pin
  buffer, the last stages first, so that the stages that drive the pin
  lie nearest to it. Spares are taken from as few clusters as the
  timing allows, since a cluster that gives up any cell no longer counts
  toward the reach of the next change. CAPPED's inverter sits at the
  corner of its 80 to 95 um wire, in the crossbar band's cluster, since
  the x1 capped register of the 1.2 GHz grade cannot drive the whole
  wire within the slew limit, and a cluster in the drain band would cost
  the reach more.
- The change is judged by everything a release runs: its sign-off
  configuration with every check, the power report, every own check,
  and the hand-off with the new pins' arcs in every timing model.
- The record lists the spares left by cluster and kind and the cells
  now out of reach of a complete cluster, which is the budget of the
  next change.

Release 1.4 is built from its own commit, d937031, by ``make
release-1.4 [GRADE=1200]``. Its patch and change script apply only to
release 1.3's RTL, so they are not on the main line from release 2.0,
which carries the flags in RTL. A metal-only change of release 2.0
starts from release 2.0's final layouts.

RTL freeze
----------

The RTL is frozen at commit c8c259b. From that commit on, an RTL change
needs a reason from a report, a review or a failing test, named in its
commit message. Release 1.2 changes it once, at commit 20f5ce8, for the
SRAM port gates, whose reason is the power report of release 1.1.
Release 1.3 changes it at commit a304091 for REVISION, whose reason is
the need for a revision that metal can change (this plan, "Spare cells
and metal-only changes"); the outline held, at 54.2% starting
utilization. The outline is fixed with it: a die of 200.88 um by
50.22 um (10,088 um2) with a core of 199.80 um by 49.14 um, which the
synthesized area of that commit gives at 54% starting utilization.
The specification's limits hold the die to that outline, at most
10,088.2 um2.

Release 2.0 changes the RTL for the drain flags, GROUPS, REVISION 0x0200
and the bank count as a parameter (commit cba404c, whose reason is the
reviewed plan of release 2.0), and once more at 518103a for EMPTY's path
and the flags' load (review rows G4 and G6). It is frozen again at
518103a for all three designs. The block keeps its outline, at 54.2%
starting utilization, and the derivative's outline is fixed there
(The 2,048-group derivative). Every RTL change after this freeze needs a
reason from a report, a review or a failing test, and means that all
three designs are signed off again. Release 2.1 adds the derivative's
1.2 GHz grade on the same RTL, with no change. Release 2.5 changes the
RTL for the synchronized core reset view and REVISION 0x0205 (review
row K1), and all four designs are signed off again.
