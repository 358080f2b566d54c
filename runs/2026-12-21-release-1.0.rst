Release 1.0
===========

Release 1.0 is commit 97dbd38 (RTL c8c259b). The commit
was cloned afresh into a new checkout with ``build/`` linked to a new,
empty folder, and ``make signoff THREADS=8`` built the design from
synthesis through every layout stage, the GDS and the views, then ran
the sign-off command and the project's own checks. ``make handoff`` was
then run in the same checkout. The run is named release-1.0. Its final
DEF is identical, byte for byte, to that of the run hold-cells (commit
aee8ecf), because no input of the layout changed between the two and
the thread count is pinned. The sha256 of that final DEF, read from the
run's build folder, is
``48c640ae418d6e792abe31965da0263a843ae0a2582e836bc66abbf9a68517d5``,
which ``check-release-layout`` compares with.

Times
-----

The whole ``make signoff`` took 23.3 min: 3.3 min for synthesis and the
layout to the final DEF (detailed routing, 68 s, is the longest stage),
47 s for the GDS and the views, 17.4 min for the sign-off command (most
of it in the clocks check) and about 2 min for the pin order, the skew
report and the own checks. ``make handoff`` took 10.1 min on 4 threads, most of it in the
checks of the timing models.

Sign-off report
---------------

::

  PASS  bench        14 of 14 items passed, 130 s
  PASS  coverage     5 of 5 items passed, 196 s
  PASS  slack        42 of 42 items passed, 211 s
  PASS  lvs          7 of 7 items passed, 270 s
  PASS  routing      6 of 6 items passed, 308 s
  PASS  drc          3 of 3 items passed, 554 s
  PASS  mutants      2 of 2 items passed, 578 s
  PASS  ir           2 of 2 items passed, 659 s
  PASS  clocks       16 of 16 items passed, 1042 s
  PASS  goals        3 of 3 items passed, 0 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS falakro_agg: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Own checks::

  PASS core_clk skew 28.5 ps at slow, limit 80.0 ps
  PASS core_clk skew 17.4 ps at fast, limit 80.0 ps
  scan shift: 16 of 16 chains reported, 0 broken [], 5174 flops, 0.8 s
  reset check passed on 2 designs
  SLVT 680 of 24777 standard cells, 2.74% (limit 28%)
  ok   starting utilization 54.1% of a 9818 um2 core (target 54%)
  no path from a reset port to a handshake output
  5 passed, 0 failed

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - release-1.0
   * - Setup slack, func at SS, TT, FF (ps)
     - 25.0, 189.5, 253.1
   * - Hold slack, func at SS, TT, FF (ps)
     - 30.8, 20.0, 10.6
   * - Skew at SS and FF, own check (ps)
     - 28.5 and 17.4
   * - Insertion at SS, mean (ps)
     - 277.3
   * - Cells, synthesized and placed
     - 20,599 and 24,777
   * - Cell area without SRAMs
     - 3,802.7 um2
   * - Die area
     - 10,088.2 um2
   * - Utilization after routing
     - 62.3%
   * - SLVT share
     - 2.74%
   * - IR drop
     - 1.22% (8.5 mV)
   * - Power on the workload (estimate, 54.8 mW of it the SRAMs)
     - 64.9 mW
   * - Router and DRC violations
     - 0 and 0
   * - Coverage, lines and branches
     - 100% and 100%
   * - Mutants caught, all and control
     - 28 of 30 and 19 of 20
   * - Uniform and hot-group throughput (bench)
     - 0.5525 rows a lane a cycle and 1.0 row a cycle

Hand-off
--------

``make handoff`` wrote ``build/handoff`` and its six checks passed::

  pin check: 0 failed
  constraint check: 0 failed, tolerance 3.0 ps
  timing model at slow: 0 failed; the model may give 3.0 ps more slack and 20.0 ps less than the flat design
  provenance check: 0 failed
  6 passed, 0 failed

The manifest it printed::

  layout commit: 97dbd387c2d26a13c1d3d03f4b86cce4aa004f4c (every source file of the layout's stages as in this commit)
  hand-off commit: 97dbd387c2d26a13c1d3d03f4b86cce4aa004f4c
  sign-off run: falakro_agg, verdict PASS, signoff 1.6d, setup slack 25.0 ps, hold slack 10.6 ps
  size_bytes  sha256  file
  5078  6c59a042f0ef5663a392f4c2d8db7c6a3c9f453f3fe9fa839efa4bdeb5918f03  README.txt
  46053784  b7ba41fc78850b03d6ab89fbfadb5e82b65a30fdd4d04a2ac6d56597fd87e531  falakro_agg.gds
  136586  b566f0c02d89fc016a5c210af324d101f240a5b13fe1e5cbd28ea0cee8f327dd  falakro_agg.lef
  4825936  a4574af8f32dfd6697f7f50fc521b30b934903176826adb5a2c7287a1cd4a9e0  falakro_agg.v
  2223718  5312ca30f0eb048761316c7b99df5fade26f8090764cfa5fcee0deff98be89ce  falakro_agg_fast.lib
  32159275  830023baddbab519a85d7a7d92f9c53be09ec9a08fcc16c431ee51e0a7aeb25b  falakro_agg_fast.spef
  405729  2257ac8717331b3d7c1080113ffc070070791311c834eafb5dd5cb958d62a34a  falakro_agg_func.sdc
  36617  ac015c31193f96bfe63bc7a1199756f433b3c5de3e7824eca888f849719bf528  falakro_agg_pins_column_scan.csv
  6762  3f39d5bc8b07096e94c62da54c25051c1dd5504234ff1e49ac4440a5b59078ed  falakro_agg_pins_result_merger.csv
  7270  8aee23ddc7d9969bfa60100049f30a1b3e1ee329132e8ce019ed96ca5bc927a9  falakro_agg_pins_west.csv
  406478  10e288024345cc3e06321b86153562e5bd9ad4ffe9ba2a06a56cc52b3d9fb298  falakro_agg_shift.sdc
  2248794  10088acb6670aa5db7aec951d8d961aeb68ee904078476e7c9ecc3cad607b50c  falakro_agg_slow.lib
  32159281  202bb1cc4b58326683c1e8863bfef45bac2ad15243f168e28a83c0f1e8645b64  falakro_agg_slow.spef
  2245023  72b8fe689d60e8d6222158f7fd29ec3f9d522ba0f705e89f254af95118cd97ea  falakro_agg_typical.lib
  32159279  db62293e23f60b7ec321fff00217d53a559200b82a32586997fb5f5fa1543323  falakro_agg_typical.spef

The views are not committed. The GDS holds the SRAMs as empty cells of
``fakeregfile_128x64``, which the chip's merge must fill, and the
folder's README.txt says so.

Known limits
------------

- The SRAMs have typical-only timing and power views and no layout, so
  paths through them, the power and the IR drop are estimates, and DRC
  and LVS take them as their LEF pins.
- DRC ran on 36 of the die's 126 windows. The RTL check rests 339 of
  16,855 compare points on 20,000 random cycles rather than a proof.
- The equivalence and RTL checks compare with ``scan_en`` at 0, and the
  scan outputs are checked only by the own scan shift check.
- The three SPEF files come from one set of extraction rules.
- The timing models carry the 5% derate in their setup and hold checks,
  not in their clock-to-output delays, and their hold at the APB inputs
  and ``drain_tready`` reads up to 15.7 ps less slack than the flat
  design, which the check allows (up to 20 ps) because it is the safe
  direction.
- Mutants 8, 12 and 100 of sign-off's draw survive its bench. The
  project's bound assertions catch them in its own runs.
