Falakro-AGG design review
=========================

The plan was reviewed for faults in normal operation, at its limits, on
errors and resets, and against its timing, area and clock budgets. Each
row gives a case that fails on the unfixed plan, how serious it is, what
was changed, and the test or run that shows the fix. R12 to R15 came
from a second reading of the plan against the requirements. D1 and D2
are faults of the interface document, found by reading the released
design against it. P1 to P10 concern the SRAM port clock gates of
release 1.2. P1 and P2 were found in the plan of that change, and P3 to
P10 in an independent review of the gates as built against the
requirements and the plan's power section. S1 to S4 were found in the
plan of the spare cells, the REVISION register and the metal-only ECO
stage of release 1.3, and the rows after them in an independent review
of that design as built. E1 to E6 were found in the plan of release
1.4, the drain flags made in metal, and E7 to E13 in two independent
reviews of the change's design before its trial. F1 to F4 were found in
the plan of release 2.0, the drain flags in RTL and the 2,048-group
derivative, and G1 to G8 in an independent review of the team's design
of that change (its RTL parameter, the derivative's floorplan, the
crossbar, the drain and GROUPS) before the derivative's first placement. H1 to H4 were found in
the plan of release 2.2, which rebuilds all four designs on one flow
and adds the bench's fairness and clock-gate rules. J1 was found in the
fairness proof's harness by reading it against the lane's RTL for
release 2.4. K1 and K2 were found by reading the released designs of
release 2.4 against the requirements, and are fixed in release 2.5.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With ``row_ready`` dropped when fewer than eight rows of the cap
       remain, a batch of 8,191 full beats (65,528 rows) can never send
       its last beat of seven selected rows, and the column-scan block
       waits for good.
     - Serious
     - Every beat is taken. Selected rows are counted in row order, and
       each one past the 65,535th is dropped, counted in DROPPED and
       flags CAPPED.
     - Bench run of the row cap, which fills a batch to exactly 65,535
       selected rows with a partly unselected last beat, then offers
       more
   * - R2
     - START is acknowledged by the core and the core reset falls before
       ``apb_clk`` samples the acknowledge. The access stalls through the
       reset and then replays, opening a batch with reset radixes.
     - Serious
     - The core reset state is carried into ``apb_clk``, a waiting access
       ends with ``apb_pslverr``, and ``agg_regs`` takes a request only
       after seeing it low.
     - Bench run of the core reset, with a reset during an APB write and
       an APB read, and an access in the first cycle after the reset
   * - R3
     - An idle lane's clock gate is closed during reset, so its queue
       pointers keep their power-up values and the first row pops a
       random entry.
     - Serious
     - Every gate enable includes the active reset of its domain.
     - Gate-level simulation from random starts, and the bench run of one
       row into an idle slice
   * - R4
     - START is taken while the last batch's drain is stalled, and a new
       row adds into a group that has not been drained yet.
     - Serious
     - Radix writes and START are taken only in IDLE, CLOSE only in OPEN.
       Everything else is refused and changes nothing.
     - Bench run of the commands in every batch state, with the drain
       stalled
   * - R5
     - A lane pops its last row and its gate closes while the lane bus
       still holds valid, so the bank takes the same update on every idle
       cycle.
     - Serious
     - The lane bus valid lasts one cycle, and the lane's gate stays open
       while it is set.
     - Bench run of one row into an idle slice, followed by idle cycles
   * - R6
     - Below eight lanes, lanes 0 and 1 take two rows of each beat, and
       one credit cannot cover them. A fixed row-to-lane map also gives
       0.490 rows a lane a cycle at six lanes and 0.444 at seven in the
       reference model (0.428 and 0.385 with the register-based ready).
     - Serious
     - Below eight lanes a rotating two-beat row buffer is needed. The
       slice stays at eight lanes, where row r goes to lane r.
     - The model's throughput run for six, seven and eight lanes, and the
       bench's two throughput runs at eight
   * - R7
     - A clock trunk from the west pin puts the east end about 150 ps
       late, so with the SRAMs clocked 50 ps early only 30 ps are left
       for all flops.
     - Serious
     - The clock is carried unloaded to the middle of the strip and a
       balanced tree drives the columns from there. Macro hold is met by
       delay cells on the inputs.
     - The project's skew script at both corners, and the sign-off clock
       check
   * - R8
     - Computing ``row_ready`` from the credit register gives 0.531 rows
       a lane a cycle in the reference model, and 0.478 where the
       register must also hold a spare beat's credits, against 0.550 from
       the next credit values.
     - Serious
     - The ``row_ready`` register is loaded from the next credit values.
     - The model's comparison of both forms, and the bench's uniform
       throughput run
   * - R9
     - With mirrored macro pairs, banks 3 and 4 cover the middle of the
       south edge, where the drain pins must go.
     - Minor
     - All macros face west at the east side of their columns. The drain
       pins sit over bank 4's logic channel.
     - The floorplan check script (pin sides and macro orientation)
   * - R10
     - A reset asserted 20 ps before an edge makes ``row_ready`` fall in
       the neighbour's capture window.
     - Minor
     - Each reset is asserted on its clock's edge or with the
       neighbours' resets, and the handshake outputs come from
       registers (R15).
     - The integration rules in the plan, and the reset bound in the
       constraints
   * - R11
     - The plan quoted 250 um of ``row_ready`` fan-out and the wrong
       macro outline.
     - Minor
     - The fan-out is about 128 um each way from the middle, and the
       path that binds is ``row_valid`` into the valid bits. The macro is
       8.36 um by 33.6 um.
     - Placed timing of the row input paths
   * - R12
     - A core reset of 2 ns during an APB read is never sampled by the
       two-flop synchronizer in ``apb_clk``, and it clears the
       acknowledge. The APB side keeps its request up, the core waits to
       see it low, and ``apb_pready`` never rises.
     - Serious
     - The core reset clears two reset synchronizers in the
       ``apb_clk`` domain asynchronously, so any pulse is seen there, and
       an access already issued ends with ``apb_pslverr``. Their outputs
       reach the APB slave through a two-flop synchronizer (K1). A flag held
       until acknowledged was tried first, and the bench showed a reset
       up to about 32 ns before ``apb_pready`` still answered OKAY.
     - Bench run of the core reset, with a one-cycle reset pulse during
       an APB read
   * - R13
     - The APB reset falls after the core took a CLOSE but before the
       acknowledge returned. The master holds ``apb_psel`` and
       ``apb_penable`` high through the reset, and a slave that waits for
       a setup phase hangs, while one that restarts repeats the command.
     - Serious
     - An access phase open when the APB reset ends is ended with
       ``apb_pslverr`` on the third ``apb_clk`` edge after the release
       and not issued, and the interrupted write may have
       taken effect, so you read STATUS.
     - Bench run of the APB reset, with the master holding its access
       through the reset
   * - R14
     - A core reset stops a drain after 500 beats, and the next batch's
       1,024 beats end with ``drain_tlast``. A merger that frames by
       ``drain_tlast`` alone merges the lost groups into the new result.
     - Serious
     - A beat with index 0 always starts a new result, and the merger
       discards any result not ended by ``drain_tlast``. Stated in the
       interface document.
     - Bench run of the core reset during a drain, which checks that the
       next drain starts at index 0
   * - R15
     - With the handshakes gated by the reset synchronizer directly,
       ``row_ready`` has 18 ps after the 470 ps arrival of the reset, and
       ``apb_pready`` misses its budget by 0.3 ns, so the neighbour can
       sample a changing handshake.
     - Serious
     - The handshake outputs come from registers reset by the
       synchronizer, and the logic behind them is reset one cycle later,
       so no reset reaches a port without a register.
     - The own check of reset paths to the port handshakes (none found),
       placed timing of the port paths, and the bench runs of each reset
       alone in mid-traffic
   * - D1
     - The interface document promised 4 rows a cycle whenever the
       groups are uniformly random over the configured groups. With
       RADIX0 at 2, the other radixes at 1 and every row selected, the
       two groups use only banks 0 and 1, which take one update a cycle
       each, and the reference model measures 1.82 rows a cycle.
     - Serious
     - No RTL change. The document gives the bank limit of
       ``P / ceil(P/8)`` rows a cycle for ``P`` configured groups, the
       lane limit, and the products for which 4 rows a cycle holds (7, 8,
       and 12 and above), with the measured rates.
     - The model's tests of two groups, and of products from 1 to 17,
       25, 33 and 1,024 against the bank limit and the promise
   * - D2
     - The interface document refused an APB access "already issued" at
       a core reset without saying when an access is issued. An access
       whose setup phase directly follows the previous access waits a
       cycle while the core drops its answer. A core reset of one cycle
       in that wait comes before the issue, so a read of RADIX0 reaches
       the core after the reset and returns 1 with OKAY.
     - Minor
     - No RTL change. The document defines the issue edge at the port and
       gives each outcome by when ``core_rst_n`` falls: refused after the
       issue edge, served in CLEAR before it if the reset has ended by
       the third ``apb_clk`` edge after the setup edge, and otherwise
       refused on the fifth.
     - Not covered. The bench's APB master always leaves an idle cycle
       between accesses, so no run reaches the wait. The outcomes were
       read from the RTL and seen in a short simulation that is not kept
       in the project.
   * - P1
     - A port gate on the column's tap driving its SRAM pin directly
       makes the SRAM lead its bank's registers (51 ps at SS in an
       earlier trial, 91.7 ps of skew against 80). A port gate cascaded
       behind the bank gate makes the read clock trail by a gate delay,
       about 50 ps at SS, against about 25 ps of setup slack on the
       accumulate loop.
     - Serious
     - The port gates hang on the column's tap, as the bank gates do,
       and each drives its SRAM pin through one buffer. The gate and
       buffer sizes and flavors are picked by measured arrival against
       the bank's registers at SS and FF: at the clock tree on estimated
       wires, again by the skew report's timer on the routed wires, and
       the flavors once more before the final views. The skew report
       fails a pin that arrives after its bank's latest register, or
       more than 1 ps before its earliest.
     - The skew report on both grades' final layouts, and sign-off
       setup at SS in both grades
   * - P2
     - The bound assertion that the SRAM's read and write clocks are
       equal at every edge of either stops every run from the first edge
       once the ports have their own gates. It was the check that caught
       an inverted SRAM write clock.
     - Serious
     - The in-phase check is replaced by checks that each port clock
       rises on exactly the core edges where its enable is set, and at
       no other time, so an inverted, stuck or free-running SRAM clock
       fails.
     - ``make replay`` with the bound assertions, and the mutant record
       of release 1.2
   * - P3
     - The 1.0625 GHz grade's own checks compare its final DEF with
       release 1.0's, which no layout of the new RTL can match, so
       ``make signoff`` for that grade fails.
     - Serious
     - The grade names no released DEF while the change is built. At
       the release, both grades name release 1.2's final DEFs. The
       README no longer says that the grade rebuilds release 1.0.
     - ``check-release-layout`` in ``make signoff`` of both grades from
       a clean checkout
   * - P4
     - Nothing judges the power target. A port gate whose enable is
       stuck at 1 passes every check that sign-off runs, since no output
       changes.
     - Minor
     - ``make signoff`` runs the power report, which fails above the
       grade's target (55.1 and 61.3 mW). It was seen failing with a
       target of 50 mW. A stuck enable fails the new bound assertions
       (P2). The target is not a sign-off goal, because the bench run of
       CI judges the goals before any layout exists.
     - The power report in ``make signoff`` of both grades
   * - P5
     - The first SRAM pin rule of the skew report allowed no lead and
       no lag. Bank register spreads are 2 to 6 ps wide, and no size or
       flavor of gate and buffer put bank 0 inside at both SS and FF:
       the branch of gate and buffer runs 0.5 to 1 ps faster at FF than
       the branch of gate and leaf tree. The trim also scored early and
       late alike.
     - Minor
     - A pin may lead its bank's earliest register by up to 1 ps, and
       may never trail its latest, since a lead helps the loop's setup
       and the SRAM inputs' hold while a lag costs the loop. The trim
       scores the same window. The clock tree stage aims at 0.3 of the
       spread on estimated wires, because routing made the pins later,
       and the trims at its middle. From release 1.3 the trims run in the
       layout tool's timer and aim at 0.3 as well. The report let a pin
       trail by up to 2.6 ps, the largest measured shift between the two
       timers' extractions, until release 1.4 moved it into the layout
       tool's timer, where it allows none.
     - The skew report on both grades, and its run on a table with one
       pin moved 10 ps late, which failed
   * - P6
     - The last flavor trim came after the flow's last timing report, so
       only sign-off would see a hold miss that it caused.
     - Minor
     - The final stage times the trimmed layout on the ECO's extracted
       wires and stops on a hold miss.
     - The final stage's log, and sign-off hold at FF in both grades
   * - P7
     - The power report counted the SRAM clock buffers as combinational
       cells of no unit, so the gates' cost did not show.
     - Minor
     - The buffers count as clock tree. The port gates show as clock
       gates of the SRAM unit.
     - The power report of both grades
   * - P8
     - The plan still said that both SRAM clock pins take the bank's
       gated clock and that every gate is open during reset.
     - Minor
     - The plan's Scan and clock gating, Memories, Speed grades and
       Power sections describe the port gates.
     - Reading
   * - P9
     - The port gates and their buffers drive only the black-boxed
       macros, so scan cannot observe a port clock that is stuck closed.
       Before, the SRAM clock was the bank clock, which scan flops see.
     - Note
     - Not fixed in the block. A memory test of the SRAMs would cover
       it, and none is planned in this block. The README lists it.
     - None
   * - P10
     - The 1.0625 GHz grade had not been built with the gates when the
       review was made.
     - Note
     - The grade was built and signed off with the gates.
     - The release record of release 1.2
   * - S1
     - A spare flop with clock and data on the cluster's TIELO is either
       a scan cell, which the scan stitch takes and stops on, or a plain
       flop whose clock pin is unclocked in the constraints check, early
       sign-off and sign-off's constrained check. The floorplan check
       rejects a plain flop outside the reset synchronizers, and the
       equivalence checker refuses registers that nothing reads.
     - Serious
     - Spare flops are the plain DFFHQNx1, added after the scan swap,
       with D tied low and CLK joined to ``core_clk`` before the clock
       tree, which hangs them on the column taps. Their names start with
       ``spare_``, which the floorplan check exempts. The equivalence
       checker accepts unread registers only under a reset claim, so the
       equivalence run takes every ``spare_`` cell out of its copy of the
       netlist, and stops if anything else reads one.
     - Sign-off's equiv, rtl and structure checks on the first placed
       layout with spares, constrained and the rest on the final layout,
       and CI's constraints check, equivalence run and early sign-off
   * - S2
     - Synthesis drops the idle tie cell of each REVISION pair, and the
       tie repair of placement replaces every tie cell by one beside each
       load, so no bit keeps its partner and each cluster's TIELO breaks
       into many.
     - Serious
     - The wrapper marks its 32 tie cells do-not-touch. The floorplan
       script places and fixes the pairs and every spare cell, and marks
       them and their nets do-not-touch, which the tie repair honours.
     - ``scripts/check_spares.py`` after placement and on the final
       layout (places, masters, ties and open outputs), and the REVISION
       trial
   * - S3
     - The equivalence reference is built from the register and SRAM
       libraries alone, and the traced bench models only the clock gate,
       so neither builds once the RTL instantiates tie cells.
     - Serious for CI
     - The reference reads the library that holds the tie cells, and the
       traced bench has models of both.
     - ``make equivalence`` and ``make replay`` in CI
   * - S4
     - A project comparison of component places and GDS base layers
       would copy sign-off's frozen check.
     - Minor
     - The sign-off configuration of a metal-only change adds the frozen
       check (start: the grade's released final layout; keep: base
       layers, pins, pin order, outline). No comparison of its own.
     - The frozen check of the REVISION trial
   * - S5
     - Every metal-only change stops at its first reconnection: the
       spare and tie cells and their nets are do-not-touch, and the
       layout database refuses to connect or disconnect a pin on them.
       The REVISION trial stopped so on its first run.
     - Serious
     - The change helpers lift do-not-touch on the cells and nets that
       they reconnect, and set it again after.
     - The REVISION trial's metal-eco run
   * - S6
     - The spare check of a changed layout counted a spare that the
       change took as missing, so its cluster failed as incomplete and
       the make rule deleted the changed layout.
     - Serious
     - With the change's list of taken spares, completeness and reach
       are judged on the base, taken cells for place alone, and the free
       spares left in each touched cluster are printed.
     - ``scripts/check_spares.py`` in the metal-eco rule
   * - S7
     - ``make eco-signoff`` ran only the frozen, equivalence, RTL, timing
       and routing checks, so a real change would skip DRC, LVS, the
       bench and the rest.
     - Serious
     - ``make eco-signoff`` runs every check of the change's
       configuration unless ``ECO_CHECKS`` names some; the trial names
       the five that the release plan asks for. The project's own checks
       are not run on a changed layout.
     - The Makefile; the trial's record
   * - S8
     - The trial's patch changed the RTL's value alone, so the bench of
       the patched copy still expected 0x0103 and would fail.
     - Moderate
     - ``design.patch`` changes the RTL and the bench's expected value.
     - The patch
   * - S9
     - The 1.2 GHz grade's change configuration read a design
       description that the make rule never wrote.
     - Moderate
     - Both configurations read ``src/design.json``, which the rule
       writes from the grade's description.
     - ``signoff validate`` of both configurations; the 1.2 GHz
       configuration has not been run on a change
   * - S10
     - The stage built on whatever final layout the work tree held, and
       the frozen check started from that same file, so a base that had
       drifted from the mask set would pass.
     - Moderate
     - The metal-eco rule first checks the base's sha256 against the
       grade's released layout and stops otherwise.
     - The Makefile
   * - S11
     - The spare check passed a floating spare input (it read only the
       pins that the DEF lists), a spare flop clock on a data net, and a
       REVISION bit whose gate read neither tie cell.
     - Moderate
     - Every input pin of a spare master, from the kit's LEF, must sit
       on the cluster's TIELO; a spare flop's clock must be on a net
       that the DEF marks as a clock; with the RTL's value, each
       REVISION bit's gate must read the cell of its pair that the value
       names, and the partner nothing.
     - The check on a DEF with one spare input cut, which failed, and on
       the trial's layout against 0x0103, which failed on bit 2
   * - S12
     - A change script names synthesized gates, whose names differ by
       grade; a patch that adds an RTL file was not synthesized; the
       patched copy was not renewed when the bench changed.
     - Minor
     - A grade's own ``change_1200.tcl`` stands in for ``change.tcl``
       where present, and the script sees the grade. The copy's design
       description lists what synthesis reads. The copy follows the
       bench and models.
     - The Makefile
   * - S13
     - A second metal spin cannot start from the first: the stage
       always starts from the grade's released layout.
     - Minor
     - Not fixed. A changed layout that is released becomes the grade's
       released layout, and the next change starts from it.
     - None
   * - S14
     - Every spare flop runs on ``core_clk``, so a fix of APB-side
       state has no spare flop on ``apb_clk``.
     - Minor
     - Not fixed. The APB side is 282 cells; a fix there would need a
       spare flop's clock moved to the ``apb_clk`` tree, which is a
       metal change too.
     - None
   * - S15
     - The reach margin is thin: the farthest cell lies 24.0 um
       (1.0625 GHz) and 24.1 um (1.2 GHz) from a complete cluster in the
       final layouts, against 25 um.
     - Minor
     - Not changed. The check judges every placed and final layout.
     - ``scripts/check_spares.py`` in the place and final rules
   * - E1
     - The drain outputs had 144 ps of setup slack at SS at 1.2 GHz in
       release 1.3. A zero test of four levels of x1 spare gates with
       their wires and 5% OCV takes 126 to 210 ps, and a metal-only change
       cannot upsize a gate or add a buffer afterwards.
     - Serious
     - The form of each flag was settled by a trial routed on both
       grades' release 1.3 layouts before the change was written down.
       The combinational form met both grades (EMPTY +46.3 ps, CAPPED
       +70.9 ps at SS at 1.2 GHz in the trial), so no flag is
       registered.
     - The trial record of the drain flags, and sign-off's slack check
       of each changed layout
   * - E2
     - Once the change takes gates from the drain's and bank 4's
       clusters, cells of the drain band lie more than 25 um from a
       complete cluster, and the spare check fails, or, if not run,
       nothing records that the drain area has no spare left.
     - Medium
     - On a changed layout the spare check still fails on any spare or
       tie cell that the change did not take and that moved, was resized
       or rewired, and reports the clusters used, what each has left by
       kind, and the cells beyond 25 um of a complete cluster.
     - The spare check on each changed layout, and the change's record
   * - E3
     - A zero test that ignores count bit 15 differs from the right one
       only on a group of exactly 32,768 rows, and bits 8 to 14 need
       counts of 256 to 16,384. No listed case makes such counts.
     - Medium
     - A directed batch gives group k exactly 2^k rows for k from 0 to
       15 (65,535 rows, the cap), and the same batch with one more
       selected row gives CAPPED on every beat.
     - The patched bench, and sign-off's mutant check on the patched RTL
   * - E4
     - The change would start from a rebuild of release 1.3. Another
       tool version or thread count moves unfixed cells, the frozen
       check compares the change with that same rebuild and passes, and
       the metal masks are drawn for a base that was never handed off.
     - Serious
     - The metal-only stage stops unless the rebuilt base's final DEF
       equals release 1.3's by checksum, and the release-layout check
       holds it again among the own checks.
     - The stage's base check and the release-layout check of each
       change's run
   * - E5
     - With radixes 10, 10 and 10, groups 1,000 to 1,023 are never hit,
       so the last beat carries EMPTY and ``drain_tlast`` together. A
       merger that drops EMPTY beats before its end-of-result logic never
       sees the end.
     - Minor
     - The interface document states that EMPTY removes no beat, that
       all 1,024 beats are handshaken and that ``drain_tlast`` is valid
       on an EMPTY beat.
     - The patched bench's all-empty batch and its batch with a radix
       product below 1,024
   * - E6
     - In the combinational form the capped register drives a drain pin
       and becomes a port register, which sign-off holds near the mean
       clock arrival. It was never placed or clocked as one, and no
       metal change can move its clock.
     - Minor
     - The trial read its clock arrival against the mean of the
       registers: +5.9 ps (1.0625 GHz) and +2.7 ps (1.2 GHz) at SS, and
       under 1 ps at FF, well inside the window, so CAPPED stays
       combinational.
     - The trial record, and sign-off's clock check of each changed
       layout
   * - E7
     - The registered form of EMPTY cannot be built. No net carries the
       count about to load: each count register's D comes from one AO332
       that merges the buffer, the SRAM data and the hold term. A zero
       test of those D nets settles about 630 ps into the 833 ps cycle
       and misses the spare flop's setup by about 94 ps at 1.2 GHz, so
       the fallback of E1 leaves no way forward.
     - Serious
     - The registered fallback of EMPTY is dropped. The fastest
       combinational tree (the inverted register outputs, inverting
       stages, the last stages nearest the pin) was timed first and met
       both grades. Had it missed at 1.2 GHz, EMPTY would have left the
       change and CAPPED and REVISION gone ahead.
     - The trial record of the drain flags, and sign-off's slack check
       of each changed layout
   * - E8
     - The count and capped registers are scan cells with only an
       inverted output. A NOR2 and OR2 tree on those nets tests for a
       count of 0xFFFF, and CAPPED through spare buffers reads 1 on every
       beat of an uncapped batch.
     - Medium
     - EMPTY is an AND of the sixteen inverted bits (NAND2, AND2 and
       NOR2 stages), and CAPPED passes through one spare inverter.
     - Sign-off's equivalence check of each changed layout, and the
       patched bench on the changed netlist
   * - E9
     - Taking the nearest spares level by level from the first puts the
       middle stages in bank 4's cluster, so the path crosses between
       the two clusters twice (about 25 ps short at 1.2 GHz). The wire
       from the farthest count register is 33 to 35 um, not 25, and the
       count bits 31:16 lose 60 to 85 ps, not "a little".
     - Medium
     - The stages are taken from the last back, so the stages that drive
       the pin lie nearest to it. The trial record gives the count bits'
       loss as routed: 76 ps (1.0625 GHz) and 88 ps (1.2 GHz) at SS,
       with +60.9 ps left at 1.2 GHz.
     - The trial record, and sign-off's slack check
   * - E10
     - CAPPED's inverter midway along its wire lies in bank 3's cluster,
       a third cluster, which then no longer counts toward the reach: the
       cells beyond 25 um of a complete cluster go from about 820 to
       about 2,100.
     - Minor
     - The inverter is taken at the corner of the wire's L, level with
       the register above the pin, in the crossbar band's cluster, which
       costs the reach about 50 to 90 cells. At the pin buffer it left
       the x1 capped register of the 1.2 GHz grade driving 95 um with
       366 ps of slew, over the 320 ps limit. CAPPED keeps +27.3 ps at
       SS at 1.2 GHz.
     - The trial record, and the spare check's report of each changed
       layout
   * - E11
     - The stage copied only the RTL, the bench and the SRAM model, so a
       patch of the reference model stopped it, and CI never applied the
       patch. The interface document still gave bits 15:10 as zero.
     - Medium
     - The copy takes the reference model and both design descriptions,
       ``make eco-bench`` runs the patched model tests and bench and CI
       runs it, and the interface document gives the flags.
     - CI's patched model tests and bench runs
   * - E12
     - The change's configuration included the shared file that allows
       ``drain_tdata[10]`` and ``[11]`` as constant outputs, whose reason
       is then false, and which would hide a flag pin left on its tie.
     - Minor
     - The constant drain bits stand in a file per interface, bits 15:10
       for releases 1.0 to 1.3 and bits 15:12 for release 1.4.
     - Sign-off's structure check of each changed layout
   * - E13
     - The change had no targets of its own, the hand-off did not ask for
       timing arcs at bits 10 and 11, and the own checks were not run on
       a changed layout.
     - Minor
     - The change's configuration adds goals of no cell added, removed,
       resized or moved. The hand-off of a changed layout checks every
       model for clock arcs at the new pins. ``make eco-check-own`` runs
       every own check on the changed layout.
     - The change's sign-off, ``make eco-handoff`` and ``make
       eco-check-own`` of each grade
   * - F1
     - With CAPPED a bit of the drain output register loaded with the
       beat and without a reset, a core reset at beat 500 of a capped
       drain leaves ``drain_tdata[11]`` at 1 through the SRAM clear, the
       idle state and the next batch, where release 1.4 reads 0, and the
       four-state check sees an unknown bit after power-up.
     - Medium
     - The flag bits take the core logic reset synchronously. The count
       bits keep no reset.
     - The bench's check of CAPPED in every cycle after a core reset in a
       capped drain, on both sizes, and the four-state reset check with
       ``drain_tdata[11]`` among its outputs
   * - F2
     - CI applied release 1.4's patch to a copy of the main line, whose
       REVISION hunk expects 0x0103 and whose flag logic is already in
       the 2.0 RTL, and ``make release-1.4`` holds a rebuild of release
       1.3 to its checksum, which the 2.0 RTL no longer gives.
     - Medium
     - Release 1.4's patch, change script, sign-off configurations, make
       target and CI step leave the main line and stay buildable at
       d937031. The metal-only stage stays for a later change.
     - CI on a clean checkout of release 2.0, and the README's table of
       releases
   * - F3
     - At a pitch of 16.3 um, sixteen macros facing west leave rows of
       7.95 um, and facing pairs put banks 7 and 8 back to back at the
       middle of the south edge, where the drain's output register and
       its 99 pins stand.
     - Minor
     - In each lane column bank 2r faces west (N) and bank 2r+1 east
       (FN), back to back at the column's middle, so that neighbouring
       columns' channels merge into rows of about 15.8 um, the middle
       one holding the drain's output register.
     - The derivative's floorplan check and first placement
   * - F4
     - The plan kept every port as in release 1.4 while REVISION reads
       0x0200 and GROUPS at 0x028 reads 1,024, where release 1.4 refuses
       the address, so a bench written from "the ports stay as in
       release 1.4" expects wrong values.
     - Minor
     - Only the drain stream stays as in release 1.4. REVISION 0x0200 and
       GROUPS at 0x028 are the port changes in the interface document.
     - The bench's register runs on both sizes
   * - G1
     - The floorplan check holds every row piece beside a macro to 14 um
       after the 1.08 um halos. In the derivative the merged channels
       leave 13.2 to 13.3 um and the two end channels 6.6 um, and no
       arrangement of sixteen macros meets 14 um at 54% utilization.
     - Serious
     - The plan's back-to-back pairs stay, because facing pairs put two
       macros under the drain's pins (F3). A row piece under 14 um gets
       taps only as its end caps, which are the kit's tap cells, so no
       site is more than 6.6 um from a tap. The derivative's floorplan
       check takes 6 um as its least row piece, with that reason in its
       settings, and checks that every short piece has its taps. The
       routed trial found the mirrored pairs 8 nm apart, under the
       macros' obstruction spacing, and they now stand 56 nm apart.
     - The derivative's floorplan check, early sign-off's tap check, and
       the routed derivative's router and sign-off DRC (0 markers)
   * - G2
     - One spare cluster a lane column, 3 um above the bus registers,
       leaves the top of the derivative's 65 um strip out of reach: the
       lane input registers lie up to 41.7 um from a complete cluster,
       and 5,665 cells are beyond 25 um.
     - Serious
     - Two clusters a lane column, side by side, 12 um above the bus
       registers, six rows tall so that they fit the narrow channels,
       and the bank clusters at half the SRAM height. The farthest cell
       is 24.3 um from a complete cluster at placement, and the spares
       take 2.48% of the standard-cell area.
     - The spare check at placement and on the final layout of the
       derivative
   * - G3
     - Each derivative bank has about 229 um2 of channel against 490 um2
       in the block, so the channels run 59 to 79% full and the middle
       one 65 to 85%, against the placer's 66% and the 59% the design
       gave, which puts the accumulate loop (about 23 ps of slack) at
       risk.
     - Medium
     - No change of floorplan. At the first placement the channels are
       59 to 69% full and the middle row 68.6%, and the accumulate loop
       keeps 39.6 to 61.1 ps in every bank at SS.
     - The derivative's placed and routed timing at SS
   * - G4
     - Registered EMPTY put a 16-bit zero test behind the drain's bank
       select, whose select path read -17.8 ps before repair at 1.2 GHz
       in release 1.2. Two to four more levels (55 to 110 ps at SS) have
       no budget, and the derivative's 16:1 select adds a level.
     - Medium
     - Each bank's count is tested for zero ahead of the select, and the
       result travels with the word through the buffer as a 65th bit, so
       EMPTY has the data bits' select path.
     - The port report's slack of ``u_drain.out_empty_q`` and the drain
       outputs at SS in each design, and the bench's flag runs
   * - G5
     - On the derivative a result merger that reads only bits 9:0, as
       release 1.4's interface allowed, sees index 0 again at beat 1,025
       and by the restart rule discards groups 0 to 1,023.
     - Medium
     - The interface document gives the derivative's index as bit 12
       joined to bits 9:0, and the restart rule on all 11 bits. The
       integration notes repeat it.
     - The bench's drain runs of the derivative, which check all 11 index
       bits on every beat
   * - G6
     - Flags loaded whenever the output register is free reload from
       ``capped_q`` within the reset window, so their reset changes
       nothing that can be seen after it, serves no function and leaves
       a lost-reset mutant that no test can catch.
     - Minor
     - The flags load only with a beat. The reset is then what clears
       CAPPED after a core reset until the next drain's first beat.
     - The bench's check of CAPPED in every cycle after a core reset in a
       capped drain
   * - G7
     - Equal instance names do not make the scripts serve both tops: the
       floorplan stage stops on sixteen macros, the bit slices of a
       mirrored bank land in its neighbour, the bank clusters and drain
       pins assume eight banks, and the own benches instantiate
       ``falakro_agg`` whatever is built.
     - Minor
     - Macro count, pin side and orientation are read by query from the
       SRAMs found, the clock tree stage counts their clock pins, and
       the scan and four-state benches pick their top by the design's
       bench define.
     - The derivative's floorplan check, seen failing on a bank turned
       to the wrong orientation, and the own checks of both designs
   * - G8
     - The bench already had twelve runs with release 1.4's two flag
       runs, sign-off's limit, and the derivative adds about seven
       checks.
     - Minor
     - The new checks join existing runs, and each design description
       keeps at most twelve runs.
     - Sign-off's design and bench checks of both designs
   * - H1
     - The plan took the M5 track 36 nm inside every SRAM pin edge as
       common to all designs. Where a macro stands at another offset
       (the block's columns are 523.125 M5 pitches, and a mirrored macro
       differs from its partner), the first inside track lies 0 to 47 nm
       in, and blockages written for 36 nm leave a via at 6 to 24 nm
       open, whose M4 enclosure comes within spacing of the stripe.
     - Medium
     - The route stage reads the V4 enclosure, the M4 spacing and each
       macro's stripes and obstruction, and blocks every V4 cut centre
       from 1 nm to 123 nm inside the pin edge over each stripe's rows
       widened by the spacing, wherever a pin lies level with or within
       spacing of the stripe, on every macro in its own orientation and
       in every design. It prints each macro's first track offset and
       blocked sites. The floorplan places every pin edge 12 nm from an
       M5 track, so all 48 macros of the four designs show 36 nm.
     - Each design's route log and the V4 count at the SRAM pins (record
       "SRAM pin via blockages in every design"), and sign-off DRC and
       LVS of all four designs in the release 2.2 run
   * - H2
     - Room for the SRAM clock cells from placement on moves every later
       stage, so a plan that keeps each stage to global routing as
       released, and a keep-out that the floorplan check does not know,
       are both wrong.
     - Minor
     - The room is a placement padding on the right of each port gate
       and clock buffer, set from the first legalizing of placement, so
       floorplan, pins, power grid, spare clusters, bit slices, global
       placement and the scan chains, stitched before it, stay as
       released, and every stage from the placement's legalizing on is
       new. No keep-out is added. The floorplan check holds the room
       beside each port gate of the placed design.
     - The floorplan check of each design, seen failing on release 2.1's
       placement, the scan shift check, and the hand-off's chain order,
       equal to the release's
   * - H3
     - A lane gate whose enable opens on the row handshake term, held to
       a rule written on accepted beats, runs on every edge of a batch
       whose queues are empty while ``row_valid`` is low and
       ``row_ready`` high, and the rule flags a correct lane.
     - Medium
     - The rule is written from each gate's design (for a lane its reset,
       the handshake term as the enable takes it, a held or queued row
       and a lane bus update, for a bank its reset, an update or sweep
       step and its pipeline stages), in functional mode, outside the
       SRAM clear and not for the banks through a drain.
     - The bench's gate rule in every run of both sizes, and its failing
       runs on copies with a gate enable or test enable stuck at 1
       (record "Round-robin and clock-gate rules in the bench")
   * - H4
     - The interface document gave REVISION as the number of the release,
       while release 2.1's grade and every release 2.2 layout read
       0x0200, as release 2.0 does.
     - Minor
     - REVISION is the revision of the block's function, which a change of
       RTL or a metal-only change of function sets. A release that
       changes only the layout keeps it, so releases 2.1 to 2.4 read
       0x0200.
     - The bench's REVISION check and the equivalence proof of each
       design
   * - J1
     - The fairness harness assumed that a lane asks for no bank while
       ``reset`` is high. A lane's request is a register that the reset
       edge clears, so in the cycle in which ``reset`` rises a lane can
       still ask for a bank, and the proof did not cover that cycle.
     - Minor
     - The harness assumes of each lane exactly what the lane proof
       shows: the request is 0 on the edge after a reset edge, so in the
       cycle in which ``reset`` rises it may name any one bank. The RTL
       is unchanged.
     - The fairness proof at 8 and 16 banks with the changed harness,
       the lane proof of the request rules and the bench's lane
       assertions (record "Release 2.4", run release-2.4)
   * - K1
     - A core reset falls tens of picoseconds before the ``apb_clk`` edge
       that completes a read of RADIX0 (5). The asynchronous fall of the
       APB side's view of the core (``core_ready``) reaches the 32
       enables of ``prdata_q`` before that edge and ``pslverr_q`` after
       it, so ``apb_pready`` rises with OKAY and a word that mixes 5 with
       the previous read. The same fall can make ``apb_pready`` miss the
       edge while ``busy_q`` clears.
     - Serious
     - Both views of the core reset pass a two-flop synchronizer in the
       ``apb_clk`` domain before the APB slave reads them, so every flop
       of the slave sees them change on the same edge. The slave answers
       a core reset two edges later, and the interface document gives
       the new edges. REVISION is 0x0205.
     - The bench's reset-domain assertion on the APB slave, its directed
       read with the reset just before the completing edge, and the
       bench run on a copy without the synchronizer, which fails
   * - K2
     - The SRAM's only Liberty view is typical, and timing derated it by
       1.10 late and 0.90 early. The kit's own flop slows by up to 1.59
       times from TT to SS, so the read into the accumulate loop could
       take 347 ps at SS against the 240 ps timed, more than the slack of
       16 to 23 ps that every design had.
     - Serious
     - The SRAM's late delays are derated by 1.59, its setup checks by
       2.01 and its early delays by 0.67, the largest SS/TT and smallest
       FF/TT ratios of DFFHQNx1_ASAP7_75t_R's tables. Every design is
       synthesized and laid out again with these derates, and the
       accumulate loop stays one cycle.
     - Sign-off of all four designs in release 2.5
