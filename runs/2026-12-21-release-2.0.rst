Release 2.0
===========

Release 2.0 is commit 5518c37. It builds three designs from one RTL,
frozen at 518103a: ``falakro_agg`` in both grades, with the drain flags
in the RTL, GROUPS at 0x028 and REVISION 0x0200, and the 2,048-group
derivative ``falakro_agg_2k`` (records "Release 2.0 of the 1,024-group
block, both grades", "First synthesis of the 2,048-group derivative",
"Floorplan and first placement of the 2,048-group derivative" and
"Clock tree, routing and closure of the 2,048-group derivative"). The
commits after it change only documents and run records.

The run is named release-2.0 (release-2.0-1200 and release-2.0-2k for
the other designs). Commit 5518c37 was cloned afresh into a new
checkout with ``build/`` linked to a new, empty folder, and each design
was built in turn at 8 threads by ``make signoff`` and then ``make
handoff``: the flow from synthesis to GDS, the views, the sign-off
command with every check, the power report, the skew report and every
own check, then the hand-off views and their checks.

.. list-table::
   :header-rows: 1

   * - Step, at 8 threads from an empty folder
     - ``falakro_agg``
     - ``falakro_agg_1200``
     - ``falakro_agg_2k``
   * - ``make signoff``
     - 12.0 min
     - 11.3 min
     - 16.1 min
   * - Sign-off
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 29 checks
   * - Final DEF equal to the release checksum
     - ee228ddcf81a
     - 05dec922bd2d
     - 8f6501867f88
   * - Power report
     - 51.86 mW, target 55.1 mW
     - 57.82 mW, target 61.3 mW
     - 78.42 mW, reported (SRAMs 67.23 mW)
   * - Skew at SS and FF, SRAM clock pins within their banks
     - 19.8 and 13.4 ps
     - 20.5 and 15.6 ps
     - 34.4 and 23.5 ps
   * - Own checks
     - 7 of 7
     - 7 of 7
     - 7 of 7
   * - ``make handoff``
     - 8 of 8 checks, 21 s
     - 8 of 8 checks, 20 s
     - 7 of 7 checks, 26 s

Every figure equals the working-tree runs rebuild-1062, rebuild-1200
and signoff-2k, whose final DEFs the clean checkout rebuilt byte for
byte. The derivative's sign-off included the record check against the
figures that signoff-2k recorded, and its setup slack at SS is +20.7 ps
and hold at FF +11.3 ps.

``make port-report BLOCK=falakro_agg_2k`` in the same checkout gave the
derivative's drain outputs at SS: EMPTY +311.9 ps, CAPPED +305.9 ps,
index bit 10 +261.2 ps, count +263.0 ps and sum +231.3 ps, with the flag
registers' clocks 0.2 ps and 0.0 ps from the mean arrival.

The own checks are the scan shift through every chain, the four-state
reset simulation with CAPPED counted, the SLVT share, the starting
utilization, the spare cells with the REVISION wiring against 0x0200,
the reset paths to the port handshakes, and the release layout. The
hand-off checks are the pins, the release 1.0 pins (``falakro_agg``
only), the constraints, the models at SS, TT and FF, the clock arcs of
the flag pins (and of bit 12 on the derivative) and the provenance.

CI ran on a clean checkout of the same commit with an empty home folder
beside the release run: 17 steps of 17 passed in 11.4 min, with the
bench, flow to placement, equivalence, floorplan check and early
sign-off of all three designs. A first CI run of the commit before
found the equivalence job naming ``falakro_agg`` as its top on the
derivative (7b34038 fixed it).

In the working tree the derivative's hand-off failed only its
provenance check, because its layout had been built before the
equivalence job changed ``tools/tools.mk``. The clean checkout built the
layout from the release commit.
