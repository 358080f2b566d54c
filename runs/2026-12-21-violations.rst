Violations on the way to sign-off
=================================

This record gathers, by class, the violations that the runs met between
the first placement and SIGNOFF PASS on commit 12c22e1 (run
signoff-pass), with the cause, the fix, the commit of the fix and the
check that now shows it clean. It is drawn from the run records, the
design review and the commit messages, and nothing was run for it.
Faults that the design review found in the plan before any run are not
repeated here, except R12, whose first fix failed in the bench.

Routing
-------

.. list-table::
   :header-rows: 1
   :widths: 22 28 28 22

   * - Violation, where seen
     - Cause
     - Fix, commit
     - Shown now by
   * - Router violations at the SRAM pins. First route: 575 left after
       seven rounds, 345 of them M4 spacing, short and end-of-line
       faults at the west edge of bank 3's SRAM and 74 at bank 5's.
     - The SRAMs stood at different offsets to the M5 tracks. Where a
       track ran through the 24 nm M4 pins, the router reached them by
       M5 wires and V4 vias stacked along the macro edge, whose spacing
       it could not meet.
     - Each SRAM stands with its west edge 12 nm east of an M5 track,
       first by whole-site steps (0c6965b), now by a move of under one
       M5 pitch from its column's end (db13527).
     - The count of the detailed route and of the final check (0), and
       sign-off's routing check (6 of 6 items in signoff-pass).
   * - SRAMs away from their column's east side. SRAMs back at the
       column edge: the floorplan check failed on 6 of 8 banks, up to
       388 nm from the column's end against 60 nm allowed.
     - The whole-site steps of the fix above moved an SRAM by up to
       0.43 um, because the site grid and the M5 pitch meet only every
       432 nm.
     - The move starts at the column's end and runs on the 1 nm grid,
       under 48 nm (db13527). The largest move is 43 nm.
     - The floorplan check in CI.
   * - Global routing over the share kept for the detailed router.
       First route: 1,111 tracks over it on 1,100 gcell edges, with a
       quarter of every layer kept, over the SRAMs of banks 2 to 4 and
       in the bottom row. No edge was over its tracks.
     - M1 to M4 are blocked over the SRAMs, so M6 is the only
       horizontal layer there, and it carries long straight runs.
     - M6 keeps 0.10 and the other layers 0.25 (0c6965b), which left 11
       tracks. The first whole sign-off met 41 again (193 after repair)
       above bank 4, and 21 and 9 after db13527, with no change aimed
       at them.
     - The congestion report of global routing (no edge over its
       tracks) and sign-off's routing check. In signoff-pass 11 edges
       stay over the share by one track each.
   * - Router markers at the start of the ECO. First whole sign-off:
       18 markers before the ECO had routed anything, which took 214 s
       to clear.
     - Spacing markers to the pins of bank 4's SRAM, left where the
       detailed route had led its last wires into them after its own
       count.
     - No change aimed at it. The ECO route clears them, and after
       db13527 it took 2 s.
     - The count at the end of the ECO route, and sign-off's routing
       check.

Timing and electrical
---------------------

.. list-table::
   :header-rows: 1
   :widths: 22 28 28 22

   * - Violation, where seen
     - Cause
     - Fix, commit
     - Shown now by
   * - Slew on the ``scan_en`` tree. First route, sign-off run between
       layouts: 29 pins over the 0.32 ns limit, worst 0.334 ns, 17 of
       them on one ``BUFx2`` net of 45 fF over 100 um.
     - The flow's timer held ``scan_en`` and ``test_mode`` constant by
       case analysis and gave their nets no slew (56 ps on the worst
       pin, 338 ps with the case analysis lifted). Sign-off times it.
     - The ECO stage lifts the case analysis while it repairs limits and
       reads the constraints again before timing repair (0c6965b).
     - Sign-off's electrical check, 13 of 13 items. Worst slew at SS in
       signoff-pass 0.260 ns.
   * - Hold on the row inputs. First route: with the tree built, the
       648 ``row_data`` inputs missed hold by up to 55 ps at SS. Hold
       WNS -32.5 ps at FF (-43.1 ps at SS), and -35.8 ps (-49.1 ps) in
       the first whole sign-off.
     - The input delay counts from the clock arrival at a register near
       the mean, taken early, while the lane input register's clock is
       taken late. On the extracted tree that gap is about 45 ps at SS,
       with 8 ps of uncertainty and 9 ps of hold time on top, against
       27 ps through the input buffer.
     - Hold repair after the tree in the functional mode at SS and FF
       and the shift mode at FF (0c6965b). Most of the 3,737 hold
       buffers of that layout went on these inputs.
     - Sign-off's slack check. Worst hold in signoff-pass 10.1 ps at
       FF, on ``scan_in[15]``.
   * - Setup before the repair steps. Setup WNS -16.7 ps with the tree
       built (first whole sign-off), and -25.2 and -34.5 ps at global
       routing before repair (first route, first whole sign-off).
     - The records do not analyse these paths.
     - Timing repair after the tree and at global routing (0c6965b),
       which gave 16.6 and 11.4 ps.
     - Sign-off's slack check. Worst setup in signoff-pass 26.5 ps at
       SS.
   * - Clock spread in a tree trial. Clock tree, second trial: the
       registers of ``core_clk`` 257.1 ps apart, with up to 502 ps of
       insertion.
     - With the tree builder limited to the nets below the taps and the
       gates, each clock gate stayed where placement had put it. Lane
       0's clock ran from its tap to a gate at x = 88 um and back to
       registers from x = 0.6 um.
     - A drawn and held trunk and spine, each gate by the middle of its
       registers, and the tree builder balancing below the taps
       (0c6965b).
     - The skew report (28.3 ps at SS and 18.1 ps at FF in
       signoff-pass) and sign-off's clocks check, 16 of 16 items.
   * - Unbuffered row inputs. First placement: the 648 ``row_data``
       inputs had no port buffer.
     - The bit-slice registers were held before the ports were
       buffered, and a held register takes no buffer.
     - The port buffers go in before the registers are held, 697 of
       them (8134343).
     - Sign-off's electrical check, item of port buffers (no port meets
       logic without one).
   * - Buffers behind tie cells. First placement: the SRAM write masks
       hung on a few tie cells, behind 506 buffers.
     - The record gives no more than this.
     - Each tied pin gets a tie cell beside it, 524 in all, with no
       buffer (8134343).
     - No check judges it.

Scan and reset
--------------

.. list-table::
   :header-rows: 1
   :widths: 22 28 28 22

   * - Violation, where seen
     - Cause
     - Fix, commit
     - Shown now by
   * - Unknown ``scan_out`` after reset. Own checks on the placed
       design, and again in the first whole sign-off: the four-state
       reset check failed on the netlist, with seven ``scan_out`` bits
       unknown in 451 of 493 samples.
     - Each ``scan_out`` bit followed the last flop of its chain, and
       seven chains ended on data registers that no reset clears. The
       RTL ties ``scan_out`` low.
     - Each chain's output passes an AND gate with ``scan_en``, added by
       the stitch (2b9077f).
     - The own reset check, which passed on the RTL and the netlist in
       signoff-pass. The scan shift check and equivalence still pass.
   * - A chain ending on a synchronizer's first stage. Second
       placement, in a fresh clone: the floorplan check failed on chain
       7, which ended on ``u_sync_to_core.stage1_q[0]``.
     - Two first-stage flops met at the end of the chain, and the
       stitch only swapped the last two flops.
     - The stitch moves the last flop that is no first stage to the end
       (f65b1f4).
     - The chain items of the floorplan check in CI.
   * - An APB access answered OKAY across a short core reset. Design
       review R12: with a reset flag held until acknowledged, the bench
       showed a core reset up to about 32 ns before ``apb_pready`` that
       still answered OKAY.
     - The core reset reached the APB side only through the flag and
       its four-phase acknowledge.
     - The core reset clears two reset synchronizers of the APB side
       asynchronously, and an access already issued ends with
       ``apb_pslverr`` (c8c259b).
     - The bench's core reset run, with a one-cycle reset during an APB
       read, on the RTL and the netlists in sign-off.

Supplies, configuration and checks
----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 22 28 28 22

   * - Violation, where seen
     - Cause
     - Fix, commit
     - Shown now by
   * - Supply pins off their nets. Checks on bad inputs: 32 supply pins
       on no net.
     - The stitch made the scan input buffers without their supplies.
     - The stitch connects them (8134343).
     - The supplies check of the CI flow, and sign-off's grid check.
   * - Crossings without entries. First whole sign-off: 3,918 crossings
       with no entry.
     - The configuration listed neither the reset synchronizers nor the
       APB handshake.
     - Entries for the request and acknowledge, the core reset's
       release, the held address, write data, read data and response,
       and both resets (2edf61c).
     - Sign-off's crossings check, 7 of 7 items.
   * - Unlisted constant outputs and unread inputs. First whole
       sign-off: ``drain_tdata[15:10]`` constant and ``apb_paddr[1:0]``
       unread.
     - Both are what the interface document specifies.
     - Listed as allowed, with their reasons (71e0940).
     - Sign-off's structure check, 7 of 7 items.
   * - No recorded figures. First whole sign-off: the record check
       ended in an error, with no row for the block.
     - No run had been recorded yet.
     - A whole run with ``--record`` wrote them (a7f063e), and the run
       after the SRAM move renewed them (9a2121b).
     - Sign-off's record check, 20 of 20 items.
   * - Early sign-off unable to run. First placement: the configuration
       named a design description that did not exist.
     - The description had not been written.
     - The design description and the sign-off configuration
       (1c7737d).
     - ``make early`` in CI.
   * - Skew report without wires. Clock tree: 191 ps of mean insertion
       at SS, where sign-off read 290 ps.
     - The timer takes extracted wires only from a SPEF file.
     - The report writes the SPEF, reads it back and stops when it is
       missing (324b77d).
     - The skew report, whose mean insertion equals sign-off's (278.7
       ps at SS in signoff-pass).
   * - Grid check on unlegal cells. Checks on bad inputs: VDD and VSS
       each cut into over 300 parts after global placement.
     - Port buffers stood at their pins, off the rows.
     - The check runs on the grid stage and on the placed design
       (8134343).
     - The grid checks of the CI flow and of placement.
   * - Chain links the floorplan check could not follow. Second
       placement: 19 links.
     - Timing repair had put a pair of inverters between a QN and the
       next SI.
     - The check follows inverter pairs and checks their parity
       (f65b1f4).
     - The floorplan check in CI.
   * - Bench hung in the core reset sweep. Bench runs with unknown
       values randomized, as sign-off builds them.
     - Two read cases indexed past the end of the table of delays, so
       the delay became random.
     - The sweep stays inside its table (003a1c9).
     - Sign-off's bench check, 10 runs passing.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - First seen
     - signoff-pass
   * - Router violations at the SRAM pins
     - 575
     - 0
   * - Tracks over the kept share at global routing
     - 1,111
     - 11 edges, one track each
   * - Pins over the slew limit
     - 29
     - 0
   * - Hold WNS at FF with the tree built, before and after repair (ps)
     - -32.5
     - 10.1 (sign-off)
   * - Unknown samples of ``scan_out`` after reset
     - 451 of 493
     - 0
   * - Crossings without an entry
     - 3,918
     - 0
   * - SRAMs off their column's east side
     - 6 of 8
     - 0

Lines from the sign-off reports and the own checks as first seen::

  fail slew/func/SS: 29 pins over; worst load_slew2807/A 0.334 ns (at most 0.32)
  fail unlisted/func: 3918 crossings with no [[crossing]] entry
  fail unread_input: 2 unread inputs not listed under [[allow]] what = "unread_input": apb_paddr[0], apb_paddr[1]
  RESET output scan_out unknown 451 bits 1000011111110000
  FAIL bank 3 at the east side of column 3 (east edge 100.160, column ends 100.440)

and in signoff-pass::

  PASS  crossings    7 of 7 items passed, 190 s
  PASS  routing      6 of 6 items passed, 301 s
  reset check passed on 2 designs
  SIGNOFF PASS falakro_agg: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Open
----

Why banks 2 and 4 showed no router fault with an M5 track on their pins
was not explained. The 11 gcell edges over the kept share and the
router markers at the start of the ECO had no change aimed at them. The
buffers behind tie cells are judged by no check. Hold repair changed
after signoff-pass (commit 7441d6f frees the kit's hold cells for it).
That flow passed a whole sign-off from a clean checkout in the run
release-1.0 (its own record), with 8 gcell edges over the kept share.
