Core reset view and SRAM derate
===============================

Two faults of the released designs were mended together, because both
change what is laid out. All four designs share the RTL and the
constraints, so each was synthesized and laid out again.

Core reset view in the APB slave
--------------------------------

Cause. The core reset cleared two reset synchronizers in the ``apb_clk``
domain asynchronously (``u_core_held_reset``, ``u_core_ready_reset``),
and their outputs went straight into ``may_issue``, ``refuse`` and
``complete`` of ``agg_apb``. These drive about 40 ``apb_clk`` flops in
the same cycle: ``busy_q``, ``request_q``, ``wait_q``, the address and
write data enables, ``pready_q``, ``pslverr_q`` and the 32 enables of
``prdata_q``. A fall of ``core_rst_n`` tens of picoseconds before the
edge that completes a read reaches each of them at its own wire delay,
so ``apb_pready`` could rise with OKAY and a word that mixes the new
read with the old one. The reset crossing entry of the sign-off
configuration passed, because sign-off's crossing check does not judge
reset-domain crossings.

Fix (a36ce33). Both outputs pass a two-flop synchronizer,
``u_core_state_sync``, before the slave reads them. Each stays low
across at least one ``apb_clk`` edge after its own release, so even a
reset of one ``core_clk`` cycle reaches the slave, two edges later than
before. A request that the slave raises in those two edges reaches the
core in reset or in CLEAR, which lasts 135 ``core_clk`` edges after the
release and takes no write. The interface document's table "APB
accesses at a core reset" gives the new edges. REVISION is 0x0205,
because the change of RTL changes what the APB port shows.

A zero-delay simulation orders every flop alike, so no simulation of
the RTL shows the torn word. The bench (8497ccf) checks the cause with
an assertion bound to ``agg_apb``: its views of the core reset change
only on a rising edge of its clock. On a copy of the RTL without the
synchronizer (``make reset-view-broken``, one line changed) the core
reset run stops at the first reset::

  %Fatal: assertions.sv:319: ... u_apb.u_assertions.changes_on_clock_edge: core_held and core_ready moved from 01 to 00 at 1062.9 ns, between clk edges (last at 1053.2 ns)

With the assertion left out, the same copy gives 25 errors against the
new table, among them for the read of 5 with the reset just before the
completing edge: "refused on edge 3, expected OKAY with 5 on edge 3".
On the fixed RTL every run of both sizes passes, and the assertion
judged 112 changes of the views with 47 falls of ``core_ready`` at 8
banks, and 113 and 48 at 16 banks.

Two cases were checked against the paragraph on several core resets:
an access served in CLEAR after a first pulse and then refused on the
third edge after a second fall, and a held reset joined to the first.
Both followed it. An access that waits after one reset and meets a
second, separate held reset in the one ``apb_clk`` edge that the gap can
take was not run.

SRAM derate
-----------

Cause. ``fakeregfile_128x64`` has only a TT view (0.7 V, 25 C, a flat
218 ps clock-to-output and 50 ps setup and hold), and timing derated it
by 1.10 late and 0.90 early. The kit's own flop moves far more between
the corners. Over the 7x7 tables of DFFHQNx1_ASAP7_75t_R in the RVT
sequential Liberty:

.. list-table::
   :header-rows: 1

   * - Table
     - SS/TT
     - FF/TT
   * - CLK to QN, rise
     - 1.414 to 1.585 (1.469 at the first entry)
     - 0.673 to 0.731
   * - CLK to QN, fall
     - 1.438 to 1.532
     - 0.687 to 0.723
   * - D setup, rise, entries of 10 ps and more
     - 1.273 to 2.008
     - 0.521 to 0.999
   * - D hold, rise
     - -2.10 ps at TT, +0.28 ps at FF at the first entry: no ratio
     - 

Fix (a36ce33). The SRAM's late delays are derated by 1.59 and its
setup checks by 2.01, and its early delays by 0.67. The hold check keeps
the view's 50 ps, since a smaller one would be optimistic. The read now
takes 347 ps at SS against 240 ps before, and synthesis builds the
48-bit accumulate add for speed, so the loop stays one cycle. The
synthesis estimate of the slack is 2 ps at 941 ps and 1 ps at 833 ps,
with the SRAM read into ``w_sum_q`` as the latest path in both.

Layout trials
-------------

Every trial ran the whole flow, synthesis to the final layout, in the
working tree. The slacks are the final stage's own timing on its
extraction, not sign-off's. Release 2.4's figures are sign-off's.

.. list-table::
   :header-rows: 1

   * - Run
     - ``falakro_agg``
     - ``falakro_agg_1200``
     - ``falakro_agg_2k``
     - ``falakro_agg_2k_1200``
   * - Release 2.4, SRAM at 1.10, sign-off setup at SS
     - +23.1 ps
     - +16.0 ps
     - +19.8 ps
     - +18.5 ps
   * - derate-2.5-trial: 7 threads, REVISION still 0x0200, setup at SS,
       SRAM pins outside their window
     - +47.9 ps, 0
     - +16.1 ps, 0
     - +14.4 ps, 0
     - +13.5 ps, 3
   * - fit-2.5-plain: 8 threads, REVISION 0x0205, plain SRAM clock sizes
       (the derivative's 1.2 GHz grade its full range, as before)
     - +24.4 ps, 1
     - +15.0 ps, 0
     - +23.5 ps, 2
     - +8.6 ps, 0
   * - fit-2.5-full: the full range of sizes everywhere
     - +14.1 ps, 0
     - +5.1 ps, 3
     - +18.0 ps, 0
     - +8.6 ps, 0

Hold at FF stayed positive in the final stage's view in every trial,
and no trial left a routing or antenna violation.

The SRAM clock fit decided the sizes. With the plain sizes, bank 4's
write clock on ``falakro_agg`` had no candidate inside its window: the
two best of the 180 (size and flavor pairs) were 0.14 ps outside, and
the skew report failed it::

  bank 4 wclk   165.2 ps, its 221 flops 166.3 to 168.4 (mean 167.4): FAIL early by 1.14 ps

Adding BUFx4f, BUFx8 to BUFx12 and the hold buffers HB1xp67 to HB4xp67
to the plain gates, tried on the saved route, gave no better candidate.
The DC gates did: with the full range the clock tree stage picked
another gate family for some banks and every pin of ``falakro_agg`` and
``falakro_agg_2k`` came inside. On ``falakro_agg_1200`` the same range
made the clock tree stage give banks 6 and 7 ``ICGx5p33DC``, whose
sizes left three pins up to 1.09 ps late at SS on the routed wires, so
that grade keeps the plain sizes (f76d412).

Not settled: the fit moved from 0 to 1 pin outside on ``falakro_agg``
between the first two trials, whose only differences were the REVISION
tie cells and the thread count. A later change of synthesis can leave a
pin outside again with either range.
