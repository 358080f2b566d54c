Hand-off views of the signed-off layout
=======================================

``make handoff LAYOUT_COMMIT=12c22e1 SIGNOFF_RUN=falakro_agg`` was run
on commit aee8ecf against the final layout of commit 12c22e1, which the
whole sign-off run of that commit passed (record "Whole sign-off after
the scan output gates"). No layout stage was run. The target copied the
GDS, the final netlist and the two mode SDCs, wrote the timing model and
SPEF at SS, TT and FF in one session each, the abstract in the SS
session and the three pin-order files, ran the six hand-off checks and
then wrote the manifest. Every check passed. The run took 9.0 min on
4 threads: 24 s for the views, 1 s for the pin check, 88 s for the
constraint check, 130 to 160 s for each corner's model check and 1 s
for the provenance check.

Manifest
--------

::

  layout commit: 12c22e1da38f08338052f393c126a3111060acb0 (every source file of the layout's stages as in this commit)
  hand-off commit: aee8ecfb8c1ee6adb4b705eba3a0b74b658cb47c
  sign-off run: falakro_agg, verdict PASS, signoff 1.6d, setup slack 26.5 ps, hold slack 10.1 ps
  size_bytes  sha256  file
  5078  6c59a042f0ef5663a392f4c2d8db7c6a3c9f453f3fe9fa839efa4bdeb5918f03  README.txt
  46405720  768f9866b2780f9563e57c49e00b97fc40faf760f2241c54a24419a3fef9495f  falakro_agg.gds
  136586  b566f0c02d89fc016a5c210af324d101f240a5b13fe1e5cbd28ea0cee8f327dd  falakro_agg.lef
  4936327  173daa6d08b5109666d05ad1cecc12b91bae98c512a165e4f6d9030925d0f285  falakro_agg.v
  2232919  6c14eb09ada5919b5f62f788f0e065ec67268df3fdf4bb5c355827ed41ea2894  falakro_agg_fast.lib
  32778730  a63527651d0c6658c4e2d91d3993272069eee425245e65e20b5cccd3628bdd2c  falakro_agg_fast.spef
  405729  2257ac8717331b3d7c1080113ffc070070791311c834eafb5dd5cb958d62a34a  falakro_agg_func.sdc
  36617  ac015c31193f96bfe63bc7a1199756f433b3c5de3e7824eca888f849719bf528  falakro_agg_pins_column_scan.csv
  6762  3f39d5bc8b07096e94c62da54c25051c1dd5504234ff1e49ac4440a5b59078ed  falakro_agg_pins_result_merger.csv
  7270  8aee23ddc7d9969bfa60100049f30a1b3e1ee329132e8ce019ed96ca5bc927a9  falakro_agg_pins_west.csv
  406478  10e288024345cc3e06321b86153562e5bd9ad4ffe9ba2a06a56cc52b3d9fb298  falakro_agg_shift.sdc
  2265708  1920cb641d5097586483240c8a653af0b94d3c652aeff9feec8815b8da44859f  falakro_agg_slow.lib
  32778738  e6511fcc6c9730e9e2dc8b08d63e2bf639ef4b11dce3561ff70aacc5a5f132c1  falakro_agg_slow.spef
  2258858  98d39d7853d639b5286bdf5687e5eda67b5928d31ac9b56b5852d0b07f1fe93e  falakro_agg_typical.lib
  32778724  90cfb988b3179e38a7f876cf26a8417ff77bb66938231e08c2225c05d23ea247  falakro_agg_typical.spef

A first run, before the scripts were committed, gave the same sha256
for every view.

Checks
------

The pin check found all 868 signal pins of the abstract and of the
three pin-order files at the final DEF's places, layers and edges, each
on a track of its layer, M1 to M7 blocked over the whole block, and VDD
and VSS as nine M9 shapes each, equal to the DEF's. The provenance check
found the final DEF and the handed-off GDS equal to what the sign-off
run judged, and the 44 source files named in the stages' stamps equal
to commit 12c22e1.

The constraint check read each handed-off SDC into OpenROAD with the
handed-off netlist and SPEF, one session per scene of the flow. Each
read one file, the SDC itself. The flow's figures are the last report of
the ECO stage.

.. list-table::
   :header-rows: 1

   * - Scene
     - Flow, setup and hold (ps)
     - Hand-off SDC in OpenROAD (ps)
   * - func at SS
     - 18.40 and 31.60
     - 18.92 and 31.64
   * - func at FF
     - 248.30 and 10.40
     - 248.19 and 10.46
   * - shift at FF
     - 4440.70 and 10.40
     - 4440.92 and 10.46

The model check timed 830 port bits in OpenROAD, once on the flat
netlist with its SPEF and once on the model inside a frame of the same
ports, both with the functional SDC less its driving cells and
reference pins. The table gives the model's slack minus the flat
design's, over every checked port.

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup (ps)
     - Hold, row inputs and outputs (ps)
     - Hold, ``drain_tready`` (ps)
     - Hold, APB inputs (ps)
   * - SS
     - -0.75 to +0.21
     - -0.57 to +0.06
     - -8.96
     - -14.61 to 0.00
   * - TT
     - -1.08 to +0.30
     - -0.49 to +0.13
     - -6.34
     - -10.23 to -0.02
   * - FF
     - -1.75 to +0.10
     - -0.26 to +0.09
     - -4.60
     - -7.31 to -0.04

Causes and fixes
----------------

The abstract that the ``views`` target wrote before kept the shapes of
every layer, merged into 15,157 blockage rectangles (implants included),
and gave the M9 straps as blockages on top of the supply pins. The
abstract is now written with ``-bloat_occupied_layers`` in a session
whose copy of the layout has lost its M9 straps and their vias. Each of
M1 to M8 is then one rectangle over the die, and M9 holds the supply
pins alone. M8 is blocked because it carries the block's own grid.

.. list-table::
   :header-rows: 1

   * - Abstract
     - Before
     - After
   * - Size
     - 746,206 bytes
     - 136,586 bytes
   * - Blockage on M1 to M7
     - 4,204 merged shapes
     - The whole die on each layer
   * - M9
     - 18 blockages over the 18 supply shapes
     - Supply pins only

The final SDCs that the flow writes hold plain numbers and reference
pins and read no other file, but their driving cells name the SS
library, which a session with the FF or TT libraries alone does not
have. The hand-off drops that library name, so each corner's own
BUFx4_ASAP7_75t_R drives.

The models hold the 5% derate in their setup and hold checks but not in
their clock-to-output arcs. The first comparison left the derates out
of the model's session and read the outputs 21 to 29 ps optimistic.
With the derate applied to the model as to any cell, which the check
now does and README.txt asks of the chip, they agree within 0.75 ps.

.. list-table::
   :header-rows: 1

   * - Port at SS, setup and hold (ps)
     - Flat netlist
     - Model, no derate
     - Model, derated
   * - ``row_ready``
     - -141.95 and 525.81
     - -112.68 and 553.66
     - -142.70 and 525.58
   * - ``drain_tvalid``
     - 9.98 and 418.46
     - 34.82 and 440.89
     - 9.67 and 418.45
   * - ``drain_tdata[0]``
     - 62.56 and 388.35
     - 84.79 and 409.18
     - 62.15 and 388.32

At ``drain_tready`` and the APB inputs the models read 4.6 to 14.6 ps
less hold slack than OpenROAD does on the netlist. The layout tool's
own timing of the flat netlist at SS, run by hand, gave the model's
figures exactly (falling ``apb_paddr[5]``: 14.96 ps against
OpenROAD's 28.84 ps, falling ``drain_tready``: -174.78 ps against
-165.82 ps). On ``apb_paddr[5]`` the whole difference is one arc,
``u_apb._376_`` (AO32x1, A2 to Y falling), at 19.37 ps in the layout
tool and 32.60 ps in OpenROAD. The model is pessimistic there, so the
check lets a model read up to 20 ps less slack than the flat design and
at most 3 ps more.

Bad inputs
----------

Each check was run on a spoiled input and exited with 1 (the make
targets with 2). The inputs are kept in ``build/handoff/work/bad``.

The abstract that the ``views`` target wrote before, with a copy of the
north pin-order file in which ``row_data[0]`` and ``row_data[1]`` swap
names::

  python3 scripts/check_pins.py --def build/flow/final/falakro_agg.def \
      --lef build/handoff/work/bad/falakro_agg_old.lef \
      --pin-order build/handoff/work/bad/falakro_agg_pins_column_scan.csv \
      build/handoff/falakro_agg_pins_result_merger.csv build/handoff/falakro_agg_pins_west.csv

  FAIL M1 blocked over the whole block
  FAIL M9 free of blockages, for the chip's grid
  FAIL build/handoff/work/bad/falakro_agg_pins_column_scan.csv: 650 pins on the north edge, 650 in the layout; 2 wrong ['row_data[1] at (684, 50178) on M5, in the layout (1020, 50178) on M5', ...]
  pin check: 9 failed

A copy of the abstract with ``apb_clk`` moved up by one M4 track::

  FAIL 867 signal pins with the layout's direction, layer and shape; 1 differ ["apb_clk (INPUT [('M4', 0, 15228, 84, 15252)] against INPUT ('M4', 0, 15180, 84, 15204))"]

The source constraints in place of the handed-off functional SDC, and a
copy of the handed-off one with a 931 ps period::

  python3 scripts/check_sdc.py --folder build/handoff --reference build/flow/logs/6_1_eco.log \
      --sdc func=constraints/func.sdc --work build/handoff/work/bad/sdc_source

  FAIL func: constraints/func.sdc holds 31 other commands, ['line 3: set', 'line 3: [file', 'line 3: [info', 'line 6: set']
  FAIL func at fast: reads 11 files, 11 outside build/handoff ['/opt/signoff/sdc.tcl', 'constraints/apb.sdc', ...]
  FAIL func at slow: setup    29.34 ps, flow    18.40 ps, difference +10.94 ps
  constraint check: 7 failed, tolerance 3.0 ps

  python3 scripts/check_sdc.py --folder build/handoff --reference build/flow/logs/6_1_eco.log \
      --sdc func=build/handoff/work/bad/falakro_agg_func.sdc --work build/handoff/work/bad/sdc_period

  FAIL func at fast: setup   238.19 ps, flow   248.30 ps, difference -10.11 ps
  FAIL func at slow: setup     8.92 ps, flow    18.40 ps, difference -9.48 ps
  constraint check: 2 failed, tolerance 3.0 ps

Read alone, the source constraints also time other slack, because only
the flow tells them that the clock tree is built, so their clocks stay
ideal and their port delays get no reference pin.

The FF model checked against the flat design at SS::

  python3 scripts/check_liberty.py --corner slow --lib build/handoff/falakro_agg_fast.lib \
      --lef build/handoff/falakro_agg.lef --netlist build/handoff/falakro_agg.v \
      --spef build/handoff/falakro_agg_slow.spef --sdc build/handoff/falakro_agg_func.sdc \
      --pessimism 20 --work build/handoff/work/bad/liberty_swap

  FAIL row_ready     setup model minus flat +316.87 ps (row_ready) to +316.87 ps (row_ready)
  FAIL APB inputs    hold  model minus flat  -39.16 ps (apb_paddr[3]) to  -14.74 ps (apb_pwdata[0])
  timing model at slow: 12 failed; the model may give 3.0 ps more slack and 20.0 ps less than the flat design

The provenance check at the current commit, and with another sign-off
run::

  make check-handoff-provenance

  FAIL the layout's 44 source files as in commit aee8ecfb8c1e; 6 differ ['flow/cts_repair.tcl', 'flow/eco.tcl', 'flow/global_route.tcl', 'flow/lib.tcl']

  make check-handoff-provenance SIGNOFF_RUN=be LAYOUT_COMMIT=12c22e1

  FAIL sign-off run be: verdict FAIL, not run ['lock', 'design', ...]
  FAIL final DEF build/flow/final/falakro_agg.def sha256 4c88f24ac230, judged by be 22553275c22f
  FAIL hand-off GDS build/handoff/falakro_agg.gds sha256 768f9866b278, judged by be nothing

The flow has changed since 12c22e1, so ``make handoff`` without
``LAYOUT_COMMIT`` now fails on the first of these, as it should.

Not checked
-----------

- The GDS is checked only by its sha256 against the sign-off run. Its
  SRAM cells are empty, and no DRC or LVS was run on it here.
- The abstract was not read into a router or placed in a chip.
- The models were compared at zero input slew, zero clock slew and the
  SDC's 4 fF output load only. Other points of their tables, their pin
  capacitances and their limits were not compared, nor the clock,
  reset, scan and test ports. Scan shift has no model. The models leave
  out exceptions with ``-to``, which the layout tool warns of.
- The cross-check of the hold difference in the layout tool was run by
  hand at SS on two ports.
- The constraints were timed only in the flow's scenes (func at SS and
  FF, shift at FF). TT and shift at SS have no flow figure.
- The three SPEF files come from the platform's one set of extraction
  rules. They were judged only through the slack, not against sign-off's
  own parasitics.
- The netlist is the final layout's copy, judged only through the slack
  and its sha256.
- The mapping of pin places into the chip for N and FN copies was not
  tried in a chip layout.
- The layout commit rests on the stamped source files matching it. The
  commit at which make built the layout is not recorded anywhere.
