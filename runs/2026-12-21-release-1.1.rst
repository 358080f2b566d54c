Release 1.1
===========

Release 1.1 is commit e7b422e (RTL c8c259b). It adds the 1.2 GHz grade
``falakro_agg_1200``, with ``core_clk`` at 833 ps, and keeps the
1.0625 GHz grade as release 1.0 left it. The commit was cloned afresh
into a new checkout with ``build/`` linked to a new, empty folder, and
``make signoff GRADE=1200 THREADS=8`` built the grade from synthesis
through every layout stage, the GDS and the views, then ran the
sign-off command and the project's own checks. ``make handoff
GRADE=1200`` was then run in the same checkout, and ``make final
check-release-layout THREADS=8`` built the 1.0625 GHz grade there and
compared its final DEF with release 1.0's. The run is named
release-1.1. Its final DEF is identical, byte for byte, to that of the
run grade-1200 in the working tree (sha256 ``50243a06b806``).

Times
-----

The whole ``make signoff GRADE=1200`` took 19.3 min: 2.7 min for
synthesis and the layout to the final DEF (detailed routing, 40 s, is
the longest stage), 44 s for the GDS and the views, 14.6 min for the
sign-off command (most of it in the clocks check) and under a minute
for the pin order, the skew report and the own checks.

Sign-off report
---------------

::

  PASS  crossings    7 of 7 items passed, 116 s
  PASS  equiv        6 of 6 items passed, 135 s
  PASS  bench        14 of 14 items passed, 138 s
  PASS  coverage     5 of 5 items passed, 141 s
  PASS  slack        42 of 42 items passed, 168 s
  PASS  lvs          7 of 7 items passed, 206 s
  PASS  routing      6 of 6 items passed, 222 s
  PASS  power        4 of 4 items passed, 385 s
  PASS  mutants      2 of 2 items passed, 417 s
  PASS  drc          3 of 3 items passed, 424 s
  PASS  ir           2 of 2 items passed, 435 s
  PASS  clocks       16 of 16 items passed, 874 s
  PASS  goals        3 of 3 items passed, 0 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS falakro_agg_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Own checks::

  PASS core_clk skew 29.4 ps at slow, limit 80.0 ps
  PASS core_clk skew 20.7 ps at fast, limit 80.0 ps
  scan shift: 16 of 16 chains reported, 0 broken [], 5174 flops, 0.9 s
  reset check passed on 2 designs
  SLVT 1564 of 25204 standard cells, 6.21% (limit 28%)
  ok   starting utilization 54.3% of a 9818 um2 core (target 54%)
  no path from a reset port to a handshake output
  5 passed, 0 failed

The flow's bit-slice check found 0 of 1,896 registers away from their
slots at every stage from placement to the final DEF.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - release-1.0 (941 ps)
     - release-1.1 (833 ps)
   * - Setup slack, func at SS, TT, FF (ps)
     - 25.0, 189.5, 253.1
     - 33.3, 143.7, 198.1
   * - Hold slack, func at SS, TT, FF (ps)
     - 30.8, 20.0, 10.6
     - 26.8, 18.7, 10.9
   * - Skew at SS and FF, own check (ps)
     - 28.5 and 17.4
     - 29.4 and 20.7
   * - Insertion at SS, mean at the port registers (ps)
     - 277.2
     - 272.3
   * - Cells, synthesized and placed
     - 20,599 and 24,777
     - 20,694 and 25,204
   * - Cell area without SRAMs
     - 3,802.7 um2
     - 3,840.2 um2
   * - Die area
     - 10,088.2 um2
     - 10,088.2 um2
   * - Utilization after routing
     - 62.3%
     - 62.7%
   * - SLVT share
     - 2.74%
     - 6.21%
   * - IR drop
     - 1.22% (8.5 mV)
     - 1.36% (9.5 mV)
   * - Power on the workload (estimate)
     - 64.9 mW, 54.8 mW of it the SRAMs
     - 72.1 mW, 61.0 mW of it the SRAMs
   * - Router and DRC violations
     - 0 and 0
     - 0 and 0
   * - Coverage, lines and branches
     - 100% and 100%
     - 100% and 100%
   * - Mutants caught, all and control
     - 28 of 30 and 19 of 20
     - 28 of 30 and 19 of 20
   * - Uniform and hot-group throughput (bench)
     - 0.5525 rows a lane a cycle and 1.0 row a cycle
     - 0.5525 rows a lane a cycle and 1.0 row a cycle

The sign-off figures of this run equal those recorded from the working
tree in ``runs/signoff.csv`` but for the RTL simulation's time.

Hand-off
--------

``make handoff GRADE=1200`` wrote ``build/handoff_1200`` in 8.9 min on
4 threads, and its seven checks passed::

  pin check: 0 failed
  release pin check: 0 failed
  constraint check: 0 failed, tolerance 3.0 ps
  timing model at slow: 0 failed; the model may give 3.0 ps more slack and 20.0 ps less than the flat design
  timing model at typical: 0 failed; the model may give 3.0 ps more slack and 20.0 ps less than the flat design
  timing model at fast: 0 failed; the model may give 3.0 ps more slack and 20.0 ps less than the flat design
  provenance check: 0 failed
  7 passed, 0 failed

The release pin check compares the abstract's pins (name, direction,
use, layer and every shape) and the three pin-order files with release
1.0's, kept in ``handoff/release-1.0/``. The grade's LEF and pin-order
files are also byte-identical to release 1.0's, as the sha256 below
shows against the release 1.0 record.

The timing models of this hand-off carry the block's 5% derate on their
clock-to-output arcs, 1.05 on the late arc and 0.95 on the early arc of
each output (``scripts/derate_model.py``), since the model writer leaves
the derate out of those arcs. The model checks now time each model
without a derate against the flat design with the derates, so a model
that reads more than 3 ps of slack above the flat design at SS, TT or
FF fails, for setup and for hold. On the same layout in the working
tree, before the derate step, the outputs read 10.6 to 26.3 ps
optimistic for setup at SS and 4.9 to 12.7 ps for hold at FF, and after
it within 0.1 ps or on the safe side. The chip can therefore use them as they stand, with a cell
derate of 1.0 on the block so that its own global derates don't count
twice.

The manifest it printed::

  layout commit: e7b422ecf4baacce3e2ab066bdbc5aae3275832c (every source file of the layout's stages as in this commit)
  hand-off commit: e7b422ecf4baacce3e2ab066bdbc5aae3275832c
  sign-off run: falakro_agg_1200, verdict PASS, signoff 1.6d, setup slack 33.3 ps, hold slack 10.9 ps
  size_bytes  sha256  file
  6153  8896d52fab73f7797d69c409cad3f032a3727256ac2d50d4f900932bcf73f625  README.txt
  45841614  73aa817b406bb99401ac03ca1faed3671b99896f8bedebdbadcea452eb4a249d  falakro_agg.gds
  136586  b566f0c02d89fc016a5c210af324d101f240a5b13fe1e5cbd28ea0cee8f327dd  falakro_agg.lef
  4874556  48817745005cb4598c88f16c6919033967a4c9db8ba51bfe4e82e3ce0a3d771e  falakro_agg.v
  2244745  1e3fbc737e9a6a27a0d257e3a8f7aeb1c86dc57c99f26414a245d350384a02a1  falakro_agg_fast.lib
  31562820  c50c3b3d5232b43f924f6bc8a55e656e06223fa9dd57ea26ad7b38de8d9df4e6  falakro_agg_fast.spef
  402869  be7aba071a1a860d8abccf971cc572ceba43bbcd9e8ea3b0bb90bc571166d47f  falakro_agg_func.sdc
  36617  ac015c31193f96bfe63bc7a1199756f433b3c5de3e7824eca888f849719bf528  falakro_agg_pins_column_scan.csv
  6762  3f39d5bc8b07096e94c62da54c25051c1dd5504234ff1e49ac4440a5b59078ed  falakro_agg_pins_result_merger.csv
  7270  8aee23ddc7d9969bfa60100049f30a1b3e1ee329132e8ce019ed96ca5bc927a9  falakro_agg_pins_west.csv
  403618  1fe03b75122506c0edf58ad006b4c489aa0104bdcf06842533e925ea1a02b99b  falakro_agg_shift.sdc
  2262520  97fe21d3dd8ee6a6ff39f68e2a52be5bc698b17546dba043f26050b8896acb03  falakro_agg_slow.lib
  31562727  ff5ae8d0b77a951881efbbafc6f68d4fa9c2d8c08d1f6a9b711c6eab21ef8d05  falakro_agg_slow.spef
  2262041  f93ee40cdba98151212e3ad830a63647a5e344892d2e699207fcded84392e42b  falakro_agg_typical.lib
  31562723  11880a928961b801f8d77eba37515086a66c3c2aab9da737f8f19c756655f0bd  falakro_agg_typical.spef

The released grade
------------------

``make final check-release-layout THREADS=8`` in the same checkout
built the 1.0625 GHz grade from synthesis to the final DEF in 2.6 min,
and its final DEF equalled release 1.0's::

  build/flow/final/falakro_agg.def: OK

The sha256 that the check compares with is that of release 1.0's final
DEF, ``48c640ae418d``, read from the build folder of the run release-1.0
(``grades/1062.mk``). The constraints and the flow library that both
grades share changed in this release (the period from ``CORE_PERIOD``,
the grade's own settings file, the routed path report), and none of
these changes moved that DEF. Since the sign-off configuration of that
grade was split into its own file and one shared with the 1.2 GHz
grade, ``make signoff THREADS=8`` was then also run for it in the same
checkout. It took 17.6 min and gave the same figures as release-1.0::

  SIGNOFF PASS falakro_agg: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  PASS core_clk skew 28.5 ps at slow, limit 80.0 ps
  PASS core_clk skew 17.4 ps at fast, limit 80.0 ps
  SLVT 680 of 24777 standard cells, 2.74% (limit 28%)
  build/flow/final/falakro_agg.def: OK
  6 passed, 0 failed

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
- The models' clock-to-output arcs are derated by a script after the
  model writer, which leaves the derate out. The models were compared
  with the flat design at one input slew and output load only.
- Both grades' views name the cell ``falakro_agg``, so a chip can't
  load both at once.
- Mutants 8, 12 and 100 of sign-off's draw survive its bench. The
  project's bound assertions catch them in its own runs.
