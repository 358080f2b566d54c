Falakro-AGG interface
=====================

This document specifies what you see at the ports and registers of
``falakro_agg`` and of its 2,048-group derivative ``falakro_agg_2k``. It
is written so that a testbench can be built from it alone. The
pipeline, floorplan and clocking behind it are in the plan.

The two designs have the same ports, clocks, stream formats and
registers. They differ only in the number of groups, which sets the
figures below. In the rest of this document, ``N`` is the number of
groups and ``B`` the number of banks.

.. list-table::
   :header-rows: 1

   * - Design
     - Groups (``N``)
     - Banks (``B``)
     - Group index
     - Radix values
   * - ``falakro_agg``
     - 1,024
     - 8
     - 10 bits
     - 1 to 1,024
   * - ``falakro_agg_2k``
     - 2,048
     - 16
     - 11 bits
     - 1 to 2,048

A driver can read ``N`` from the GROUPS register, so that one driver
serves either slice.

Ports
-----

Every port is synchronous to the clock in the table, except the resets,
which are asserted asynchronously and released through a synchronizer.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Function
   * - ``core_clk``
     - in
     - 1
     -
     - Core clock, 941 ps
   * - ``core_rst_n``
     - in
     - 1
     -
     - Core reset, active low
   * - ``apb_clk``
     - in
     - 1
     -
     - APB clock, 10 ns, asynchronous to ``core_clk``
   * - ``apb_rst_n``
     - in
     - 1
     -
     - APB reset, active low
   * - ``row_valid``
     - in
     - 1
     - core_clk
     - A beat of eight rows is offered
   * - ``row_ready``
     - out
     - 1
     - core_clk
     - The slice takes the beat on offer
   * - ``row_data``
     - in
     - 648
     - core_clk
     - Eight rows of 81 bits
   * - ``drain_tvalid``
     - out
     - 1
     - core_clk
     - A result beat is offered
   * - ``drain_tready``
     - in
     - 1
     - core_clk
     - The result merger takes the beat
   * - ``drain_tdata``
     - out
     - 96
     - core_clk
     - Group index, count and sum
   * - ``drain_tlast``
     - out
     - 1
     - core_clk
     - Last group of the batch (index ``N - 1``)
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - apb_clk
     - APB control
   * - ``apb_paddr``
     - in
     - 12
     - apb_clk
     - Byte address; bits 1:0 are ignored
   * - ``apb_pwdata``
     - in
     - 32
     - apb_clk
     - Write data
   * - ``apb_prdata``
     - out
     - 32
     - apb_clk
     - Read data, valid while ``apb_pready`` is high
   * - ``apb_pready``
     - out
     - 1
     - apb_clk
     - Ends the access
   * - ``apb_pslverr``
     - out
     - 1
     - apb_clk
     - Refused access, valid while ``apb_pready`` is high
   * - ``scan_en``
     - in
     - 1
     - both
     - Scan shift enable, 0 in functional mode
   * - ``test_mode``
     - in
     - 1
     -
     - Test mode, 0 in functional mode
   * - ``scan_in``
     - in
     - 16
     - both
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - both
     - Scan chain outputs, 0 in the RTL

The scan chains are inserted after synthesis. Chains 0 to 14 are clocked
by ``core_clk`` and chain 15 by ``apb_clk``. In the RTL, ``scan_out`` is
tied to 0 and ``scan_in`` drives nothing. Hold ``scan_en`` and
``test_mode`` at 0 for every functional test.

Row stream
----------

A beat is transferred on a rising edge of ``core_clk`` at which both
``row_valid`` and ``row_ready`` are high. ``row_data`` is sampled only
then. ``row_ready`` comes from a register and never depends
combinationally on ``row_valid``, so you can offer a beat and wait for
``row_ready``, or wait for ``row_ready`` and then offer a beat.

Row r of a beat occupies ``row_data[81*r+80 : 81*r]``:

.. list-table::
   :header-rows: 1

   * - Bits within the row
     - Field
   * - 15:0
     - Code 0 (``c0``), unsigned
   * - 31:16
     - Code 1 (``c1``), unsigned
   * - 47:32
     - Code 2 (``c2``), unsigned
   * - 79:48
     - Measure, 32-bit two's complement
   * - 80
     - Selection bit

``row_ready`` is high only while a batch is open and every lane has room
for one more row. It falls while the lanes are full, for example when
every row of several beats maps to one bank, and you must then hold the
beat. Every beat offered while ``row_ready`` is high is taken whole. No
row is ever refused or lost once its beat is taken, except by the row
cap or a core reset.

Row outcome
~~~~~~~~~~~

The radixes ``r0``, ``r1`` and ``r2`` are the values of RADIX0 to RADIX2
when the batch was started. Each row of a taken beat has exactly one of
these outcomes, decided in row order (row 0 of a beat first, then the
rows of later beats):

.. list-table::
   :header-rows: 1

   * - Condition
     - Outcome
   * - Selection bit is 0
     - Dropped silently. No counter changes.
   * - Selected, and ROWS already holds 65,535
     - Dropped at the cap. DROPPED counts it (saturating at 65,535) and
       STATUS.CAPPED is set. Its codes are not checked.
   * - Selected, and some code ``cn`` is not below ``rn``
     - ROWS and ERRORS count it. No group changes.
   * - Otherwise
     - ROWS counts it, and group ``g = c0 + r0*(c1 + r1*c2)`` adds the
       measure, sign-extended to 48 bits, to its sum and 1 to its count.

Sums are 48-bit two's complement and counts 16 bits. Because a batch
aggregates at most 65,535 rows of 32-bit measures, neither can wrap.

Drain stream
------------

The drain stream is AXI4-Stream. A beat is transferred on a rising edge
of ``core_clk`` at which both ``drain_tvalid`` and ``drain_tready`` are
high. Once ``drain_tvalid`` is high, it stays high, and ``drain_tdata``
and ``drain_tlast`` stay unchanged, until the beat is transferred (a
core reset aside). ``drain_tready`` may be held low for any time.

.. list-table::
   :header-rows: 1

   * - ``drain_tdata`` bits
     - Field
   * - 9:0
     - Group index, bits 9:0
   * - 10
     - EMPTY: high when the count (bits 31:16) is zero. Release 1.4
       and later; zero in releases 1.0 to 1.3
   * - 11
     - CAPPED: high on every beat of a drain whose batch dropped a row
       at the row cap, as STATUS.CAPPED. Release 1.4 and later; zero in
       releases 1.0 to 1.3
   * - 12
     - Group index, bit 10. Always 0 on ``falakro_agg``
   * - 15:13
     - Zero
   * - 31:16
     - Count of rows aggregated into the group
   * - 95:32
     - Sum, sign-extended from 48 to 64 bits

After CLOSE, the drain sends exactly ``N`` beats, one for each group, in
index order from 0 to ``N - 1``, including groups that are outside the
configured range or have a count of zero. ``drain_tlast`` is high on
the beat of group ``N - 1`` only (1,023 or 2,047). With
``drain_tready`` held high, the drain sends one beat every cycle after
its pipeline has filled.

EMPTY and CAPPED let the result merger skip an empty group and mark a
truncated result without a compare or a register read of its own. They
follow the stream's hold rule like the rest of ``drain_tdata``: while
``drain_tvalid`` is high and ``drain_tready`` is low, neither changes.
CAPPED is the same on all ``N`` beats of a drain, because STATUS.CAPPED
changes only while rows are taken and at START. EMPTY removes no beat.
Every group is still sent and must be handshaken, and ``drain_tlast``
is valid on an EMPTY beat. The last beat is EMPTY whenever no row hit
group ``N - 1``, which is the usual case when the radix product is below
``N``, so a merger that drops EMPTY beats must still act on
``drain_tlast``. CAPPED reads 0 from the second ``core_clk`` edge after
``core_rst_n`` falls. EMPTY, like the rest of ``drain_tdata``, has no meaning
until ``drain_tvalid`` rises. On ``falakro_agg`` a merger that ignores
bits 15:10 sees no difference between releases. On ``falakro_agg_2k``
the group index is bit 12 joined to bits 9:0, and a merger must read
it whole. One that reads only bits 9:0 sees index 0 again at the
1,025th beat and, by the rule below, would discard groups 0 to 1,023.
A merger that reads the 11-bit index serves both slices alike.

A beat with group index 0 (all 11 bits zero on ``falakro_agg_2k``)
always starts a new result. A core reset can
stop a drain before its last beat, and the next batch's drain then
starts again at index 0. The result merger must discard a result that
was not ended by ``drain_tlast``.

Registers
---------

The registers are 32 bits wide and sit on the APB port. ``apb_paddr``
is a byte address, and bits 1:0 are ignored. Bits not listed read as 0.
Every address not in the table, 0x020 among them, is unmapped.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - COMMAND
     - W
     - 0
     - Write 1 for START or 2 for CLOSE. Any other value is refused.
       Reads return 0.
   * - 0x004
     - STATUS
     - R
     - 0
     - Bits 2:0, STATE (0 CLEAR, 1 IDLE, 2 OPEN, 3 FLUSH, 4 DRAIN).
       Bit 8, CAPPED: a row of this batch was dropped at the cap.
   * - 0x008
     - RADIX0
     - RW
     - 1
     - Bits 10:0 (``falakro_agg``) or 11:0 (``falakro_agg_2k``), radix
       of code 0, from 1 to ``N``
   * - 0x00C
     - RADIX1
     - RW
     - 1
     - Bits 10:0 (``falakro_agg``) or 11:0 (``falakro_agg_2k``), radix
       of code 1, from 1 to ``N``
   * - 0x010
     - RADIX2
     - RW
     - 1
     - Bits 10:0 (``falakro_agg``) or 11:0 (``falakro_agg_2k``), radix
       of code 2, from 1 to ``N``
   * - 0x014
     - ROWS
     - R
     - 0
     - Bits 15:0, selected rows taken into the batch, out-of-range rows
       included
   * - 0x018
     - ERRORS
     - R
     - 0
     - Bits 15:0, selected rows with an out-of-range code
   * - 0x01C
     - DROPPED
     - R
     - 0
     - Bits 15:0, selected rows dropped at the cap, saturating at 65,535
   * - 0x024
     - REVISION
     - R
     - 0x0205
     - Bits 15:8, major and bits 7:0, minor number of the revision of
       the block's function. A change of the RTL or a metal-only change
       of function sets a new value, and a release that changes only
       the layout keeps it. It reads 0x0103 in release 1.3 and 0x0104
       in release 1.4. Release 2.0 set 0x0200, which releases 2.1 to
       2.4 keep on every design, and release 2.5 sets 0x0205. The value
       is set by metal. Every write is refused.
   * - 0x028
     - GROUPS
     - R
     - ``N``
     - Bits 15:0, the number of groups: 1,024 on ``falakro_agg``, 2,048
       on ``falakro_agg_2k``. Release 2.0 and later; unmapped before.
       Every write is refused.

A radix write is taken only if the whole 32-bit write value lies from 1
to ``N``, so a value of ``N + 1`` or with any bit set above bit 10
(``falakro_agg``) or bit 11 (``falakro_agg_2k``) is refused. COMMAND
takes exactly the values 1 and 2.

ROWS, ERRORS and DROPPED count the rows of the current batch, or of the
last one until the next START, and follow the rows as they are taken.
The core acts on an access, and a read samples its register, at one
``core_clk`` edge between the issue edge and the ``apb_clk`` edge that
raises ``apb_pready`` (APB port).

Batch states
------------

.. list-table::
   :header-rows: 1

   * - STATE
     - Name
     - Meaning
     - Leaves for
   * - 0
     - CLEAR
     - The banks write zeros to all 128 entries after each core reset.
       The slice enters IDLE on the 135th ``core_clk`` edge after the
       release.
     - IDLE
   * - 1
     - IDLE
     - No batch. Radixes can be written.
     - OPEN on START
   * - 2
     - OPEN
     - Beats are taken
     - FLUSH on CLOSE
   * - 3
     - FLUSH
     - No beat is taken. The lanes, the crossbar and the bank pipelines
       finish the rows already taken.
     - DRAIN once they are empty
   * - 4
     - DRAIN
     - The drain reads and clears every group
     - IDLE once the beat of group ``N - 1`` is transferred

Commands in each state
~~~~~~~~~~~~~~~~~~~~~~

A refused access ends with ``apb_pslverr`` high and changes nothing.

.. list-table::
   :header-rows: 1

   * - Access
     - CLEAR
     - IDLE
     - OPEN
     - FLUSH
     - DRAIN
   * - Write RADIXn, value 1 to ``N``
     - refused
     - taken
     - refused
     - refused
     - refused
   * - Write RADIXn, value 0 or above ``N``
     - refused
     - refused
     - refused
     - refused
     - refused
   * - START
     - refused
     - taken if ``r0*r1*r2`` is at most ``N``, else refused
     - refused
     - refused
     - refused
   * - CLOSE
     - refused
     - refused
     - taken
     - refused
     - refused
   * - Write COMMAND, other value
     - refused
     - refused
     - refused
     - refused
     - refused
   * - Read any register
     - taken
     - taken
     - taken
     - taken
     - taken
   * - Write STATUS, ROWS, ERRORS, DROPPED, REVISION or GROUPS
     - refused
     - refused
     - refused
     - refused
     - refused
   * - Read or write an unmapped address
     - refused, reads 0
     - refused, reads 0
     - refused, reads 0
     - refused, reads 0
     - refused, reads 0

START clears ROWS, ERRORS, DROPPED and CAPPED, and opens the batch. An
access that meets a core reset is refused or served as the section on
resets below gives. An access never waits for the batch: it ends within
a fixed number of cycles of both clocks.

APB port
--------

The APB port follows the APB3 protocol, with wait states. Every access
crosses into the core clock domain and back. Start an access
only with ``apb_psel`` high and ``apb_penable`` low for one cycle (the
setup phase), then raise ``apb_penable`` and hold every APB input until
``apb_pready`` is high.

The slice issues an access to the core on the ``apb_clk`` edge that
samples its setup phase (the setup edge). When the setup edge comes
directly after the edge that ended the previous access, with no idle
cycle between them, the access is issued one edge later, because the
core must first drop its answer to the previous access. After an
access refused for a reset, the next access is issued on its setup edge
or on the edge after it. ``apb_pready`` rises on the third ``apb_clk``
edge after the issue edge. No access is issued while the APB side sees
the core in reset or leaving it (APB accesses at a core reset).

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Rows of one beat, or of nearby beats, map to one bank
     - The bank takes one update a cycle. The results do not depend on
       the order in which lanes win the bank. That order is free within
       the fairness rule below.
   * - Several updates to one group in flight at once
     - Each is added exactly once. A run of updates to one group is
       taken one a cycle.
   * - The drain and the entry it clears
     - Each group is read once and left at zero, so the next batch
       starts from zero in every group.
   * - CLOSE while rows are still in the lanes
     - Every row taken before CLOSE is aggregated before the drain starts.
   * - APB access against a batch state
     - As in the table of commands above
   * - Rows beyond the cap
     - As in the table of row outcomes above

Each bank has its own round-robin arbiter, which grants one requesting
lane a cycle. The head of a lane's queue requests the bank of its row
until it is granted. The arbiters must keep this rule: while a lane's
head requests a bank and is not granted, no other lane is granted that
bank twice. Because the bank grants some lane in every cycle with a
request, a waiting head is granted by the eighth cycle of its request.
For example, with lanes 1 and 7 requesting one bank, lane 1 may win
first, but it must not win again before lane 7. An arbiter whose
pointer steps by one lane a grant breaks the rule there: from a pointer
at lane 0, lane 1 wins at pointers 0 and 1 while lane 7 waits. The
rule cannot be seen at the ports, so the testbench checks it at the
arbiters.

The rule rests on the lanes' side of it, which each lane keeps. From the
first reset edge on, a lane's request names at most one bank. A head
that asked outside reset and was not granted asks for the same bank on
the next cycle, and a granted head is on the lane bus, bound for the
bank that it asked for, on the cycle after its grant. On the edge after
an edge with the core reset asserted the request is 0, so in the cycle
in which the reset is first seen a lane may still ask for a bank. The
arbiter grants a lane only while it asks.

Resets
------

Each reset can be asserted alone. Assert it on a rising edge of its own
clock, or together with the resets of the neighbouring blocks. It can be
as short as one cycle of its clock.

.. list-table::
   :header-rows: 1

   * - Event
     - Outcome
   * - ``core_rst_n`` asserted alone
     - At the first ``core_clk`` edge at which the reset is seen,
       ``row_ready`` and ``drain_tvalid`` fall. A transfer completed on
       that edge is the last one, and its rows are dropped with the rest.
       The batch ends, and every row in flight and every group sum is
       lost. The radixes return to 1 and every counter to 0. A drain in
       progress stops without ``drain_tlast``. The slice enters IDLE on
       the 135th ``core_clk`` edge after the release, having written
       zeros to all 128 entries in CLEAR.
   * - APB access when ``core_rst_n`` asserts
     - As in the table of APB accesses at a core reset below
   * - ``apb_rst_n`` asserted alone
     - ``apb_pready`` falls at the first ``apb_clk`` edge at which the
       reset is seen. The batch, the registers and the drain carry on.
       An access cut by the reset may or may not have taken effect, so
       read STATUS before you repeat it.
   * - Access phase open when ``apb_rst_n`` is released
     - If ``apb_psel`` and ``apb_penable`` are both high when the APB
       reset ends, the slave ends that access with ``apb_pslverr`` on the
       third ``apb_clk`` edge after the release and does not issue it.
   * - First access after a reset ends
     - Served, from the first ``apb_clk`` cycle after the release. After
       a core reset, an access whose issue edge is the first or second
       edge after ``core_rst_n`` falls is refused, as the table of APB
       accesses at a core reset gives. After an APB reset, an access set
       up on one of the first three ``apb_clk`` edges after the release
       begins on the fourth, which that table takes as its setup edge,
       so ``apb_pready`` rises up to three edges later than usual. In
       CLEAR, only reads are taken.

APB accesses at a core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The APB side sees a core reset through a two-flop synchronizer in the
``apb_clk`` domain. It sees the core held in reset from the second
rising edge of ``apb_clk`` after ``core_rst_n`` falls to the fourth edge
after it rises. It sees the core not ready from that same second edge
to the fourth edge after the core logic has left reset, which happens
on the third ``core_clk`` edge after ``core_rst_n`` rises, and issues a
waiting access on the fifth. A reset as short as one ``core_clk`` cycle
is still seen. Edges in the table are rising edges of ``apb_clk``. The
issue edge is the edge on which the access is issued when it meets no
reset: its setup edge, or the edge after it when it follows the
previous access with no idle cycle. In the last two rows, X is the later
of the setup edge and the second edge after ``core_rst_n`` falls, which
for a single reset is the setup edge.

.. list-table::
   :header-rows: 1

   * - When ``core_rst_n`` falls
     - Outcome
   * - On or after the edge after the issue edge
     - The access ends as the core answered it before the reset, with
       the read data from before the reset, and ``apb_pready`` rises on
       the third edge after the issue edge.
   * - After the second edge before the issue edge, and before the edge
       after the issue edge
     - Refused. ``apb_pready`` rises with ``apb_pslverr`` on the third
       edge after ``core_rst_n`` falls. Where the core acted on the
       access before the reset, the reset undoes what it did. Where the
       access reaches the core after the reset, the core is in reset or
       in CLEAR and a write changes nothing.
   * - Before the second edge before the issue edge, and ``core_rst_n``
       is high again at the edge after X
     - The access waits for the APB side to see the core ready and is
       served in CLEAR. A read ends with OKAY and the values after the
       reset (RADIXn reads 1, STATUS reads CLEAR, the counters read 0).
       A write is refused, as every write is in CLEAR, and changes
       nothing.
   * - Before the second edge before the issue edge, and ``core_rst_n``
       is still low at the edge after X
     - Refused. ``apb_pready`` rises with ``apb_pslverr`` on the fifth
       edge after X.

An access that meets several core resets ends as the table gives for
the last of them, with the issue edge taken as the edge on which the
access would be issued after the resets before it. Resets that the APB
side sees as held without a break between them act as one reset, from
the first fall to the last rise.

For example, you write RADIX0 and read it back in the next access with
no idle cycle between them, so the read is issued one edge after its
setup edge. A core reset of one ``core_clk`` cycle that falls between
the edge that raises ``apb_pready`` for the write and the next edge
comes before the read is issued, so the write ends with OKAY and the
read returns 1 with OKAY. The same reset one edge later refuses the
read. Where ``core_rst_n`` changes, or the core logic leaves reset,
within one ``core_clk`` period of one of the edges above, either
neighbouring outcome can occur.

Throughput
----------

The rates below hold with the drain idle, a beat offered every cycle,
and every row selected and in range. Each bank takes one update a cycle,
and group ``g`` is held in bank ``g mod B`` (the three or four low index
bits). The configured groups are 0 to ``P - 1``, where ``P = r0*r1*r2``.
When every code is uniformly random below its radix, so is the group,
and the busiest bank receives ``ceil(P/B)`` of every ``P`` rows. The
banks can then take at most ``P / ceil(P/B)`` rows a cycle. For ``P`` up
to ``B`` this is ``P`` itself, the number of banks that the groups
reach. The lanes set a second limit of eight rows a cycle, one beat. In
practice they take about 4.4 rows a cycle even with all eight banks of
``falakro_agg`` evenly loaded, because a lane whose head row waits for a
busy bank holds back the rows behind it. Sixteen banks spread the same
rows thinner, so ``falakro_agg_2k`` takes more: 5.62 rows a cycle (0.702
rows a lane a cycle) with every group of the 2,048 equally likely, in
the reference model's run of 100,000 cycles with seed 1.
``falakro_agg_2k`` takes at least 4 rows a cycle when ``P`` is 7 or
more. When every row hits one group, either slice takes 1 row a cycle.

The figures in the rest of this section are those of ``falakro_agg``.
It aggregates at least half a row a lane a cycle (4 rows a cycle
at eight lanes) when ``P`` is 7, 8, or 12 and above. Below 7 the groups
reach too few banks. From 9 to 11, one to three banks hold two groups
each and hold back the lanes. With RADIX0 at 2 and the other radixes at
1, for example, the two groups use banks 0 and 1, and the slice takes
1.82 rows a cycle. When every row hits one group, the slice takes 1 row
a cycle, whatever the radixes.

The measured rates come from the reference model's throughput tests
(``make model-test``), with seed 1, eight lanes, and 20,000 cycles counted
after 1,000 cycles of fill. Above 17, only the products in the table were
run.

.. list-table::
   :header-rows: 1

   * - ``P``
     - Radixes run
     - Banks reached
     - Bank limit (rows a cycle)
     - Measured (rows a cycle)
   * - 1
     - 1 x 1 x 1
     - 1
     - 1.00
     - 1.000
   * - 2
     - 2 x 1 x 1
     - 2
     - 2.00
     - 1.821
   * - 3
     - 1 x 1 x 3
     - 3
     - 3.00
     - 2.498
   * - 4
     - 2 x 2 x 1
     - 4
     - 4.00
     - 3.019
   * - 5
     - 5 x 1 x 1
     - 5
     - 5.00
     - 3.470
   * - 6
     - 3 x 2 x 1
     - 6
     - 6.00
     - 3.838
   * - 7
     - 1 x 7 x 1
     - 7
     - 7.00
     - 4.157
   * - 8
     - 2 x 2 x 2
     - 8
     - 8.00
     - 4.386
   * - 9
     - 3 x 3 x 1
     - 8
     - 4.50
     - 3.921
   * - 10
     - 5 x 1 x 2
     - 8
     - 5.00
     - 3.912
   * - 11
     - 11 x 1 x 1
     - 8
     - 5.50
     - 3.952
   * - 12
     - 2 x 3 x 2
     - 8
     - 6.00
     - 4.040
   * - 13
     - 1 x 13 x 1
     - 8
     - 6.50
     - 4.149
   * - 14
     - 7 x 2 x 1
     - 8
     - 7.00
     - 4.227
   * - 15
     - 5 x 3 x 1
     - 8
     - 7.50
     - 4.325
   * - 16
     - 4 x 2 x 2
     - 8
     - 8.00
     - 4.399
   * - 17
     - 17 x 1 x 1
     - 8
     - 5.67
     - 4.278
   * - 25
     - 5 x 5 x 1
     - 8
     - 6.25
     - 4.347
   * - 33
     - 11 x 3 x 1
     - 8
     - 6.60
     - 4.353
   * - 1,024
     - 16 x 8 x 8
     - 8
     - 8.00
     - 4.381
