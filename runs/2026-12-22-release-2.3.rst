Release 2.3
===========

Release 2.3 keeps the four layouts of release 2.2 and changes what the
hand-off checks and what the project proves. The hand-off compares each
timing model with the flat design across the index points of its tables,
and each model's input tables now carry the change of the port wire's
delay with the input transition, which the model writer leaves out. The
arbiters' fairness proof runs in the project, and the model replay runs
the derivative's traced bench runs as well as the block's (record
"Fairness proof and derivative replay"). The RTL is the frozen 518103a
and REVISION stays 0x0200.

Release 2.3 is commit 1292a40. The commits after it hold only run
records, the README, a fix to the clock column of the worst-path
report, and one figure in the hand-off README's text (see Known limits).

The run
-------

The run is named release-2.3. Commit 1292a40 was cloned afresh into a
new checkout with ``build/`` linked to a new, empty folder, and run with
an empty home folder and only the tool paths in its environment, at 8
threads, one step after the other, for each design in turn
(``GRADE=1062``, ``GRADE=1200``, ``BLOCK=falakro_agg_2k`` and
``BLOCK=falakro_agg_2k GRADE=1200``):

1. ``make signoff``: the flow from synthesis to GDS, the views, the
   sign-off command with every check and the record, the power report,
   the skew report and every own check;
2. ``make handoff``, with the model comparison across the tables;
3. ``make port-report``;
4. ``make worst-paths``;
5. ``make check-handoff-liberty-bad``.

``scripts/model_points.py`` then gathered the four hand-offs' model
tables into ``runs/2026-12-22-release-2.3-models.tsv``. CI ran on a
second fresh clone of 1292a40 after the sign-off runs.

.. list-table::
   :header-rows: 1

   * - Item
     - ``falakro_agg``
     - ``falakro_agg_1200``
     - ``falakro_agg_2k``
     - ``falakro_agg_2k_1200``
   * - ``make signoff`` from an empty folder
     - 17.2 min
     - 15.9 min
     - 19.3 min
     - 19.4 min
   * - Sign-off
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 29 checks
   * - Final DEF, sha256, equal to the release 2.2 checksum
     - 92e26731c120
     - ad836f81f107
     - 00e7b385a16a
     - 7749254ef6ea
   * - Own checks
     - 7 of 7
     - 7 of 7
     - 7 of 7
     - 7 of 7
   * - ``make handoff``, checks and time
     - 9 of 9, 66 s
     - 9 of 9, 43 s
     - 9 of 9, 55 s
     - 9 of 9, 42 s
   * - Model check, each corner
     - 4 to 5 s
     - 3 to 4 s
     - 4 s
     - 3 to 4 s

Every figure of sign-off's report equals release 2.2's, the RTL
simulation time aside: setup at SS +23.1, +16.0, +19.8 and +18.5 ps,
hold at FF +11.3, +11.7, +10.6 and +11.0 ps, power 51.84, 57.80, 78.45
and 87.88 mW, and 28 of 30 mutants caught with 19 of 20 in control. The
skew report gave 16.5, 15.9, 37.1 and 40.4 ps at SS, as before. The
hand-off's LEF pins and pin-order files again equal release 1.0's
(block) and release 2.0's (derivative).

In release 2.2 the whole hand-off took 33 to 41 s, and each model check
1 to 2 s at one point. Each model check now times 21 or 25 points in one
session of each design, in 3 to 5 s a corner, and the views take longer
by the port wire measurement in each corner's session.

Models across their tables
--------------------------

Each corner's check reads the index points from the model's own tables.
A port takes the first, middle and last index point of each of its axes,
and an output whose tables differ in their middle point takes each of
them, which gives 21 or 25 points a corner with the constraints' own
point (no transition, 4 fF). The clock transitions at ``core_clk`` and
``apb_clk`` change together. The same 830 port bits as before are
compared, of which 5 or 6 have no table in either design (the unused
``apb_paddr[1:0]`` and the tied drain bits).

.. list-table:: Points taken, over the four designs and three corners
   :header-rows: 1

   * - Axis
     - Points
   * - ``core_clk`` transition
     - 0, 40, 80 ps, last 319.53 to 319.65 ps
   * - ``apb_clk`` transition
     - 0, 40 ps, 80 ps where a table has it, last 313.17 to 317.80 ps
   * - Data input transition
     - 0, 40 ps, last 311.25 to 319.94 ps
   * - Output load
     - first 0.08 to 12.63 fF, middles 5.76 to 46.08 fF, last 92.16 fF

.. list-table:: Model minus flat design, worst setup and hold slack over all points and port bits (ps)
   :header-rows: 1

   * - Design
     - Corner
     - Points
     - Setup
     - Hold
   * - ``falakro_agg``
     - SS
     - 25
     - -0.68 to +0.27
     - -0.55 to +0.01
   * - ``falakro_agg``
     - TT
     - 21
     - -0.41 to +0.42
     - -0.37 to +0.07
   * - ``falakro_agg``
     - FF
     - 25
     - -0.43 to +0.16
     - -0.25 to +0.08
   * - ``falakro_agg_1200``
     - SS
     - 25
     - -0.60 to +0.01
     - -0.59 to +0.01
   * - ``falakro_agg_1200``
     - TT
     - 21
     - -0.39 to +0.21
     - -0.32 to +0.03
   * - ``falakro_agg_1200``
     - FF
     - 25
     - -0.40 to +0.04
     - -0.29 to +0.05
   * - ``falakro_agg_2k``
     - SS
     - 21
     - -0.68 to +0.60
     - -0.90 to +0.06
   * - ``falakro_agg_2k``
     - TT
     - 21
     - -0.47 to +0.41
     - -0.47 to +0.17
   * - ``falakro_agg_2k``
     - FF
     - 25
     - -0.46 to +0.16
     - -0.31 to +0.11
   * - ``falakro_agg_2k_1200``
     - SS
     - 25
     - -0.67 to +0.44
     - -0.87 to +0.06
   * - ``falakro_agg_2k_1200``
     - TT
     - 25
     - -0.49 to +0.47
     - -0.50 to +0.24
   * - ``falakro_agg_2k_1200``
     - FF
     - 25
     - -0.53 to +0.20
     - -0.33 to +0.12

No point of any design or corner lies outside the 1 ps bound, and no
point is excepted. The inputs read within 0.03 ps of the flat design at
every point. The outputs carry every difference over 0.5 ps, nearly all
with less slack in the model, up to 0.90 ps of hold at the drain outputs
of ``falakro_agg_2k`` at SS at the constraints' 4 fF, which lies between
two load points of those outputs' tables. The most slack that a model
adds is 0.60 ps, at the same outputs and point. Every design, corner,
point and port group is in ``runs/2026-12-22-release-2.3-models.tsv``,
written by ``scripts/model_points.py`` from the four hand-offs' check
tables: the difference of largest size in each group, setup and hold.
The release run's tables equal, value for value, those of the trial
below once its models had the port wire step.

The port wire's change
~~~~~~~~~~~~~~~~~~~~~~

The sweep was first run on the hand-off views of the run release-2.2,
whose layouts are these. The block's two grades and the derivative's
1.2 GHz grade stayed within the bound at every point. The derivative at
1.0625 GHz failed 16 points at SS and TT and 20 at FF, all at
``drain_tready`` setup, where the model read 1.24 to 1.29 ps more slack
than the flat design at every data transition above zero, whatever the
clock transition and corner. Timing the port alone at 0, 5, 40 and
320 ps showed the cause::

  transition at the port          0 ps     5 ps    40 ps   320 ps
  wire to input48/A, flat          2.82     3.25     4.07     4.08
  input48, flat                   19.42    20.75    28.42    59.86
  arrival change, flat                -     1.82    11.09    47.53
  setup change, model                 -     1.39     9.85    46.28

``drain_tready`` drives a 9.5 fF net to its input buffer. Late analysis
lengthens that wire's delay as the transition at the port grows, by
1.25 ps from 40 ps on, while early analysis keeps it at 2.46 ps. The
flat design's change less the wire's, 9.84 ps at 40 ps and 46.27 ps at
320 ps, equals the model's within 0.01 ps, so the model holds the buffer
and the cells after it but takes the wire at a step input. The hand-off's
view session now sets each transition of 0 to 320 ps on every data
input in turn after writing the model, reads the late and early arrival
at each port's first cells, and ``scripts/port_wires.py`` adds the late
change to each setup table and takes the early change off each hold
table at the table's own transitions, rounded up. The largest change
added was 1.25 ps at ``drain_tready`` and 1.41 ps at ``scan_in[12]`` of
``falakro_agg_2k_1200``; the hold tables took none. With the step the
derivative's ``drain_tready`` stays within 0.01 ps at every point, and
the row inputs, which read up to 0.23 ps more setup slack in the
model before, within 0.01 ps. No second cause was needed.

The check on a bad input
~~~~~~~~~~~~~~~~~~~~~~~~

``make check-handoff-liberty-bad`` moves one entry of each design's SS
model, the last clock and data transition of ``row_data[0]``'s setup
table on its worse edge, by 3 ps, and passes only when the model check
fails at that point alone. It did in every design::

  falakro_agg          FAIL c3p5 row inputs setup: model minus flat -3.01 ps (row_data[0]) to +0.00 ps (row_valid)
  falakro_agg_1200     FAIL c3p5 row inputs setup: model minus flat -3.00 ps (row_data[0]) to +0.00 ps (row_data[99])
  falakro_agg_2k       FAIL c3p4 row inputs setup: model minus flat -3.00 ps (row_data[0]) to +0.00 ps (row_data[9])
  falakro_agg_2k_1200  FAIL c3p5 row inputs setup: model minus flat -3.01 ps (row_data[0]) to +0.00 ps (row_valid)

The constraints' own point of the same check passed, so the entry was
away from today's point.

Fairness proof and replay
-------------------------

The fairness proof and the derivative's replay were added and first run
before the release (record "Fairness proof and derivative replay"). In
the release's CI both ran from the fresh clone:


.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - ``make fairness-proof``
     - 8 banks proved by abc pdr in 9.2 s, 16 banks in 46.3 s, side by
       side
   * - ``make replay``
     - 20 of 20 traced runs of ``falakro_agg`` passed and matched the
       model
   * - ``make replay BLOCK=falakro_agg_2k``
     - 20 of 20 traced runs of ``falakro_agg_2k`` passed and matched the
       model

The broken copy, whose pointer steps by one lane a grant, fails at both
sizes with a counterexample (bank 0, lane 1 granted twice while lane 2
waits). Its run and its steps are in the record "Fairness proof and
derivative replay"; ``make fairness-proof-broken`` was not run again for
the release. The replay of the derivative's 1.2 GHz grade
(``GRADE=2k_1200``) was not run.

Worst paths
-----------

``make worst-paths`` reads the sign-off run's own endpoint table of the
functional mode, at SS for setup and at FF for hold, lists the ten worst
endpoints, groups them by start and end unit with
``scripts/paths_by_unit.py``, and cuts the worst path from the run's
path report, whose slack it must match. The run made them at 1292a40.
The tables below were made again at 3158daa from the same sign-off
folders, after a clock gate's enable check had read clock ``none``
(``row_valid`` to lane 1's gate in ``falakro_agg_1200``); the endpoints,
slacks and paths are unchanged.

At SS the SRAM read path into the bank's write-back adder
(``rdata_out`` to ``w_sum_q`` and ``w_count_q``) holds eight to ten of
the ten worst endpoints in every design, as in every release since 1.0.
The 1.2 GHz block also has ``row_valid`` to the ``row_ready`` register
and to lane 1's clock gate among them, at 29.9 and 31.5 ps. At FF the
worst hold endpoints are nearly all scan inputs (SI) of flops whose
neighbour in the chain drives them directly, which functional timing
still checks, and one APB input (``apb_pwdata[0]``) or row input. No
layout changed for these lists.

``falakro_agg``
~~~~~~~~~~~~~~~

::

  == 10 worst setup endpoints at SS, func mode, of 11311
      23.1  setup         g_bank[2].u_bank.u_sram.u_macro/rdata_out[16] -> g_bank[2].u_bank.w_sum_q[17]$_DFF_P_/D
      23.3  setup         g_bank[2].u_bank.u_sram.u_macro/rdata_out[16] -> g_bank[2].u_bank.w_sum_q[16]$_DFF_P_/D
      26.2  setup         g_bank[1].u_bank.u_sram.u_macro/rdata_out[16] -> g_bank[1].u_bank.w_sum_q[17]$_DFF_P_/D
      29.3  setup         g_bank[4].u_bank.u_sram.u_macro/rdata_out[16] -> g_bank[4].u_bank.w_sum_q[16]$_DFF_P_/D
      31.9  setup         g_bank[3].u_bank.u_sram.u_macro/rdata_out[16] -> g_bank[3].u_bank.w_sum_q[16]$_DFF_P_/D
      32.3  setup         g_bank[3].u_bank.u_sram.u_macro/rdata_out[16] -> g_bank[3].u_bank.w_sum_q[17]$_DFF_P_/D
      32.9  setup         g_bank[4].u_bank.u_sram.u_macro/rdata_out[16] -> g_bank[4].u_bank.w_sum_q[17]$_DFF_P_/D
      34.1  setup         g_bank[5].u_bank.u_sram.u_macro/rdata_out[22] -> g_bank[5].u_bank.w_sum_q[17]$_DFF_P_/D
      34.7  setup         g_bank[1].u_bank.u_sram.u_macro/rdata_out[16] -> g_bank[1].u_bank.w_sum_q[16]$_DFF_P_/D
      35.5  setup         g_lane[5].u_lane.row_q[17]$_DFF_P_/QN -> g_lane[5].u_lane.queue_entry_q[6]$_DFFE_PP_/D

  == by unit
  start unit       end unit         clock      ends under    worst  worst path
  sram             bank             core_clk      9     0     23.1  g_bank[2].u_bank.u_sram.u_macro/rdata_out[16] -> g_bank[2].u_bank.w_sum_q[17]$_DFF_P_/D
  lane             lane             core_clk      1     0     35.5  g_lane[5].u_lane.row_q[17]$_DFF_P_/QN -> g_lane[5].u_lane.queue_entry_q[6]$_DFFE_PP_/D

  == worst setup path at SS, from timing/func/SS/setup.rpt (15 paths)
  Startpoint: g_bank[2].u_bank.u_sram.u_macro
              (rising edge-triggered flip-flop clocked by core_clk)
  Endpoint: g_bank[2].u_bank.w_sum_q[17]$_DFF_P_
            (rising edge-triggered flip-flop clocked by core_clk)
  Path Group: core_clk
  Path Type: max
      (7 clock tree stages before the startpoint)
                      0.0656    0.0043    0.3000 ^ g_bank[2].u_bank.u_sram.u_macro/rclk (fakeregfile_128x64)
       2    6.5464    0.0097    0.2398    0.5398 v g_bank[2].u_bank.u_sram.u_macro/rdata_out[16] (fakeregfile_128x64)
       1    0.6541    0.0141    0.0132    0.5530 ^ g_bank[2].u_bank._0923_/Y (INVx1_ASAP7_75t_R)
      ... 14 more stages
       1    0.9058    0.0486    0.0318    1.1085 v g_bank[2].u_bank._1003_/CON (FAx1_ASAP7_75t_L)
       1    1.1166    0.0155    0.0346    1.1431 ^ g_bank[2].u_bank._1008_/Y (XNOR2x2_ASAP7_75t_SL)
                      0.0155    0.0002    1.1433 ^ g_bank[2].u_bank.w_sum_q[17]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
                                          1.1433   data arrival time
                               -0.0282    1.1672   clock uncertainty
                               -0.0318    1.1664   library setup time
                                          1.1664   data required time
                                         -1.1433   data arrival time
                                          0.0231   slack (MET)

  == 10 worst hold endpoints at FF, func mode, of 11161
      11.3  hold          g_lane[1].u_lane.product01_q[3]$_DFF_P_/QN -> g_lane[1].u_lane.queue_measure_q[0]$_DFFE_PP_/SI
      11.7  hold          g_lane[6].u_lane.radix0_q[0]$_DFF_P_/QN -> g_lane[6].u_lane.queue_measure_q[66]$_DFFE_PP_/SI
      12.7  hold          apb_pwdata[0] -> u_apb.write_data_q[0]$_DFFE_PP_/D
      12.8  hold          g_lane[6].u_lane.queue_entry_q[21]$_DFFE_PP_/QN -> g_bank[6].u_bank.b_update_q$_DFF_P_/SI
      12.9  hold          g_lane[6].u_lane.queue_entry_q[10]$_DFFE_PP_/QN -> g_bank[6].u_bank.b_valid_q$_SDFF_PP0_/SI
      13.0  hold          u_drain.out_count_q[12]$_DFFE_PP_/QN -> g_bank[3].u_bank.a_measure_q[2]$_DFF_P_/SI
      13.2  hold          u_drain.out_sum_q[27]$_DFFE_PP_/QN -> u_drain.out_sum_q[30]$_DFFE_PP_/SI
      13.4  hold          g_lane[4].u_lane.radix1_q[0]$_DFF_P_/QN -> g_lane[4].u_lane.radix0_q[8]$_DFF_P_/SI
      13.5  hold          g_lane[5].u_lane.product01_q[1]$_DFF_P_/QN -> g_lane[5].u_lane.product01_q[8]$_DFF_P_/SI
      13.6  hold          g_lane[4].u_lane.radix0_q[2]$_DFF_P_/QN -> g_lane[4].u_lane.wide0_q$_DFF_P_/SI

  == by unit
  start unit       end unit         clock      ends under    worst  worst path
  lane             lane             core_clk      5     0     11.3  g_lane[1].u_lane.product01_q[3]$_DFF_P_/QN -> g_lane[1].u_lane.queue_measure_q[0]$_DFFE_PP_/SI
  port apb_        apb              apb_clk       1     0     12.7  apb_pwdata[0] -> u_apb.write_data_q[0]$_DFFE_PP_/D
  lane             bank             core_clk      2     0     12.8  g_lane[6].u_lane.queue_entry_q[21]$_DFFE_PP_/QN -> g_bank[6].u_bank.b_update_q$_DFF_P_/SI
  drain            bank             core_clk      1     0     13.0  u_drain.out_count_q[12]$_DFFE_PP_/QN -> g_bank[3].u_bank.a_measure_q[2]$_DFF_P_/SI
  drain            drain            core_clk      1     0     13.2  u_drain.out_sum_q[27]$_DFFE_PP_/QN -> u_drain.out_sum_q[30]$_DFFE_PP_/SI

  == worst hold path at FF, from timing/func/FF/hold.rpt (10 paths)
  Startpoint: g_lane[1].u_lane.product01_q[3]$_DFF_P_
              (rising edge-triggered flip-flop clocked by core_clk)
  Endpoint: g_lane[1].u_lane.queue_measure_q[0]$_DFFE_PP_
            (rising edge-triggered flip-flop clocked by core_clk)
  Path Group: core_clk
  Path Type: min
      (7 clock tree stages before the startpoint)
                      0.0149    0.0007    0.1445 ^ g_lane[1].u_lane.product01_q[3]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
       2    2.0149    0.0181    0.0318    0.1764 v g_lane[1].u_lane.product01_q[3]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
                      0.0181    0.0002    0.1766 v g_lane[1].u_lane.queue_measure_q[0]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_R)
                                          0.1766   data arrival time
                                0.0080    0.1790   clock uncertainty
                                0.0068    0.1653   library hold time
                                          0.1653   data required time
                                         -0.1766   data arrival time
                                          0.0113   slack (MET)

``falakro_agg_1200``
~~~~~~~~~~~~~~~~~~~~

::

  == 10 worst setup endpoints at SS, func mode, of 11311
      16.0  setup         g_bank[3].u_bank.u_sram.u_macro/rdata_out[16] -> g_bank[3].u_bank.w_sum_q[39]$_DFF_P_/D
      21.1  setup         g_bank[0].u_bank.u_sram.u_macro/rdata_out[0] -> g_bank[0].u_bank.w_count_q[15]$_DFF_P_/D
      21.6  setup         g_bank[3].u_bank.u_sram.u_macro/rdata_out[16] -> g_bank[3].u_bank.w_sum_q[31]$_DFF_P_/D
      24.9  setup         g_bank[2].u_bank.u_sram.u_macro/rdata_out[0] -> g_bank[2].u_bank.w_count_q[15]$_DFF_P_/D
      26.1  setup         g_bank[5].u_bank.u_sram.u_macro/rdata_out[0] -> g_bank[5].u_bank.w_count_q[15]$_DFF_P_/D
      27.3  setup         g_bank[3].u_bank.u_sram.u_macro/rdata_out[16] -> g_bank[3].u_bank.w_sum_q[38]$_DFF_P_/D
      29.9  setup         row_valid -> u_ctrl.row_ready_q$_SDFF_PP0_/D
      31.5  setup         row_valid -> g_lane[1].u_lane.u_gate.u_icg/ENA
      31.8  setup         g_bank[3].u_bank.u_sram.u_macro/rdata_out[16] -> g_bank[3].u_bank.w_sum_q[15]$_DFF_P_/D
      32.6  setup         g_bank[6].u_bank.u_sram.u_macro/rdata_out[0] -> g_bank[6].u_bank.w_count_q[15]$_DFF_P_/D

  == by unit
  start unit       end unit         clock      ends under    worst  worst path
  sram             bank             core_clk      8     0     16.0  g_bank[3].u_bank.u_sram.u_macro/rdata_out[16] -> g_bank[3].u_bank.w_sum_q[39]$_DFF_P_/D
  port row_        ctrl             core_clk      1     0     29.9  row_valid -> u_ctrl.row_ready_q$_SDFF_PP0_/D
  port row_        wrappers         core_clk      1     0     31.5  row_valid -> g_lane[1].u_lane.u_gate.u_icg/ENA

  == worst setup path at SS, from timing/func/SS/setup.rpt (15 paths)
  Startpoint: g_bank[3].u_bank.u_sram.u_macro
              (rising edge-triggered flip-flop clocked by core_clk)
  Endpoint: g_bank[3].u_bank.w_sum_q[39]$_DFF_P_
            (rising edge-triggered flip-flop clocked by core_clk)
  Path Group: core_clk
  Path Type: max
      (7 clock tree stages before the startpoint)
                      0.0713    0.0038    0.2972 ^ g_bank[3].u_bank.u_sram.u_macro/rclk (fakeregfile_128x64)
       2    4.3120    0.0087    0.2398    0.5370 v g_bank[3].u_bank.u_sram.u_macro/rdata_out[16] (fakeregfile_128x64)
       1    0.5179    0.0105    0.0101    0.5471 ^ g_bank[3].u_bank._0915_/Y (INVx1_ASAP7_75t_L)
      ... 13 more stages
       1    0.9302    0.0214    0.0679    0.9865 v g_bank[3].u_bank._1143_/Y (AO32x1_ASAP7_75t_R)
       1    1.0871    0.0173    0.0549    1.0415 ^ g_bank[3].u_bank._1144_/Y (XOR2x2_ASAP7_75t_R)
                      0.0173    0.0002    1.0417 ^ g_bank[3].u_bank.w_sum_q[39]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
                                          1.0417   data arrival time
                               -0.0250    1.0597   clock uncertainty
                               -0.0328    1.0576   library setup time
                                          1.0576   data required time
                                         -1.0417   data arrival time
                                          0.0160   slack (MET)

  == 10 worst hold endpoints at FF, func mode, of 11161
      11.7  hold          g_lane[2].u_lane.row_q[41]$_DFF_P_/QN -> g_lane[2].u_lane.queue_measure_q[38]$_DFFE_PP_/SI
      12.2  hold          g_lane[0].u_lane.radix0_q[3]$_DFF_P_/QN -> g_lane[0].u_lane.radix0_q[4]$_DFF_P_/SI
      12.5  hold          scan_in[6] -> u_sync_to_core.stage1_q$_DFF_P_/SI
      12.6  hold          scan_in[15] -> u_apb.prdata_q[31]$_DFFE_PP_/SI
      12.8  hold          g_lane[5].u_lane.row_q[18]$_DFF_P_/QN -> g_lane[5].u_lane.row_q[13]$_DFF_P_/SI
      13.0  hold          u_drain.out_count_q[6]$_DFFE_PP_/QN -> g_bank[3].u_bank.b_measure_q[0]$_DFF_P_/SI
      13.1  hold          g_lane[2].u_lane.request_q[5]$_SDFFE_PP0P_/QN -> u_ctrl.rows_q[1]$_SDFF_PP0_/SI
      13.2  hold          u_regs.radix1_q[2]$_SDFFE_PP0P_/QN -> u_regs.radix1_q[1]$_SDFFE_PP0P_/SI
      13.4  hold          row_data[31] -> g_lane[0].u_lane.row_q[31]$_DFF_P_/D
      13.5  hold          g_lane[7].u_lane.product01_q[3]$_DFF_P_/QN -> g_lane[7].u_lane.radix0_q[10]$_DFF_P_/SI

  == by unit
  start unit       end unit         clock      ends under    worst  worst path
  lane             lane             core_clk      4     0     11.7  g_lane[2].u_lane.row_q[41]$_DFF_P_/QN -> g_lane[2].u_lane.queue_measure_q[38]$_DFFE_PP_/SI
  port scan_       wrappers         core_clk      1     0     12.5  scan_in[6] -> u_sync_to_core.stage1_q$_DFF_P_/SI
  port scan_       apb              apb_clk       1     0     12.6  scan_in[15] -> u_apb.prdata_q[31]$_DFFE_PP_/SI
  drain            bank             core_clk      1     0     13.0  u_drain.out_count_q[6]$_DFFE_PP_/QN -> g_bank[3].u_bank.b_measure_q[0]$_DFF_P_/SI
  lane             ctrl             core_clk      1     0     13.1  g_lane[2].u_lane.request_q[5]$_SDFFE_PP0P_/QN -> u_ctrl.rows_q[1]$_SDFF_PP0_/SI
  regs             regs             core_clk      1     0     13.2  u_regs.radix1_q[2]$_SDFFE_PP0P_/QN -> u_regs.radix1_q[1]$_SDFFE_PP0P_/SI
  port row_        lane             core_clk      1     0     13.4  row_data[31] -> g_lane[0].u_lane.row_q[31]$_DFF_P_/D

  == worst hold path at FF, from timing/func/FF/hold.rpt (10 paths)
  Startpoint: g_lane[2].u_lane.row_q[41]$_DFF_P_
              (rising edge-triggered flip-flop clocked by core_clk)
  Endpoint: g_lane[2].u_lane.queue_measure_q[38]$_DFFE_PP_
            (rising edge-triggered flip-flop clocked by core_clk)
  Path Group: core_clk
  Path Type: min
      (7 clock tree stages before the startpoint)
                      0.0148    0.0004    0.1431 ^ g_lane[2].u_lane.row_q[41]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
       4    2.6582    0.0211    0.0338    0.1769 v g_lane[2].u_lane.row_q[41]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
                      0.0211    0.0002    0.1771 v g_lane[2].u_lane.queue_measure_q[38]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_R)
                                          0.1771   data arrival time
                                0.0080    0.1792   clock uncertainty
                                0.0067    0.1654   library hold time
                                          0.1654   data required time
                                         -0.1771   data arrival time
                                          0.0117   slack (MET)

``falakro_agg_2k``
~~~~~~~~~~~~~~~~~~

::

  == 10 worst setup endpoints at SS, func mode, of 15931
      19.8  setup         g_bank[10].u_bank.u_sram.u_macro/rdata_out[24] -> g_bank[10].u_bank.w_sum_q[27]$_DFF_P_/D
      26.1  setup         g_bank[10].u_bank.u_sram.u_macro/rdata_out[24] -> g_bank[10].u_bank.w_sum_q[26]$_DFF_P_/D
      28.8  setup         g_bank[1].u_bank.u_sram.u_macro/rdata_out[16] -> g_bank[1].u_bank.w_sum_q[17]$_DFF_P_/D
      33.1  setup         g_bank[10].u_bank.u_sram.u_macro/rdata_out[21] -> g_bank[10].u_bank.w_sum_q[17]$_DFF_P_/D
      35.4  setup         g_bank[1].u_bank.u_sram.u_macro/rdata_out[16] -> g_bank[1].u_bank.w_sum_q[16]$_DFF_P_/D
      36.2  setup         g_bank[8].u_bank.u_sram.u_macro/rdata_out[25] -> g_bank[8].u_bank.w_sum_q[27]$_DFF_P_/D
      39.1  setup         g_bank[10].u_bank.u_sram.u_macro/rdata_out[34] -> g_bank[10].u_bank.w_sum_q[37]$_DFF_P_/D
      40.5  setup         g_bank[14].u_bank.u_sram.u_macro/rdata_out[37] -> g_bank[14].u_bank.w_sum_q[37]$_DFF_P_/D
      42.1  setup         g_bank[5].u_bank.u_sram.u_macro/rdata_out[20] -> g_bank[5].u_bank.w_sum_q[17]$_DFF_P_/D
      43.6  setup         g_bank[8].u_bank.u_sram.u_macro/rdata_out[25] -> g_bank[8].u_bank.w_sum_q[26]$_DFF_P_/D

  == by unit
  start unit       end unit         clock      ends under    worst  worst path
  sram             bank             core_clk     10     0     19.8  g_bank[10].u_bank.u_sram.u_macro/rdata_out[24] -> g_bank[10].u_bank.w_sum_q[27]$_DFF_P_/D

  == worst setup path at SS, from timing/func/SS/setup.rpt (15 paths)
  Startpoint: g_bank[10].u_bank.u_sram.u_macro
              (rising edge-triggered flip-flop clocked by core_clk)
  Endpoint: g_bank[10].u_bank.w_sum_q[27]$_DFF_P_
            (rising edge-triggered flip-flop clocked by core_clk)
  Path Group: core_clk
  Path Type: max
      (8 clock tree stages before the startpoint)
                      0.0673    0.0126    0.3700 ^ g_bank[10].u_bank.u_sram.u_macro/rclk (fakeregfile_128x64)
       2   10.5730    0.0115    0.2398    0.6098 v g_bank[10].u_bank.u_sram.u_macro/rdata_out[24] (fakeregfile_128x64)
       1    0.5501    0.0113    0.0108    0.6206 ^ g_bank[10].u_bank._0948_/Y (INVx1_ASAP7_75t_SL)
      ... 21 more stages
       1    0.9286    0.0491    0.0241    1.1673 v g_bank[10].u_bank._1044_/CON (FAx1_ASAP7_75t_L)
       1    0.6963    0.0132    0.0458    1.2131 ^ g_bank[10].u_bank._1049_/Y (XOR2x2_ASAP7_75t_L)
                      0.0132    0.0001    1.2131 ^ g_bank[10].u_bank.w_sum_q[27]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
                                          1.2131   data arrival time
                               -0.0282    1.2239   clock uncertainty
                               -0.0290    1.2329   library setup time
                                          1.2329   data required time
                                         -1.2131   data arrival time
                                          0.0198   slack (MET)

  == 10 worst hold endpoints at FF, func mode, of 15778
      10.6  hold          g_lane[7].u_lane.radix0_q[5]$_DFF_P_/QN -> g_lane[7].u_lane.radix0_q[0]$_DFF_P_/SI
      10.8  hold          g_lane[5].u_lane.wide0_q$_DFF_P_/QN -> g_lane[5].u_lane.radix0_q[5]$_DFF_P_/SI
      11.2  hold          u_regs.radix0_q[8]$_SDFFE_PP0P_/QN -> u_regs.radix0_q[7]$_SDFFE_PP0P_/SI
      11.8  hold          u_apb.write_data_q[13]$_DFFE_PP_/QN -> u_apb.write_data_q[15]$_DFFE_PP_/SI
      11.9  hold          g_lane[5].u_lane.bus_measure_q[17]$_DFF_P_/QN -> g_lane[5].u_lane.bus_measure_q[19]$_DFF_P_/SI
      12.0  hold          u_apb.write_data_q[14]$_DFFE_PP_/QN -> u_apb.write_data_q[12]$_DFFE_PP_/SI
      12.0  hold          g_lane[6].u_lane.product01_q[2]$_DFF_P_/QN -> g_lane[6].u_lane.wide01_q$_DFF_P_/SI
      12.4  hold          g_lane[3].u_lane.wide01_q$_DFF_P_/QN -> g_lane[3].u_lane.row_q[24]$_DFF_P_/SI
      12.4  hold          g_lane[7].u_lane.radix2_q[3]$_DFF_P_/QN -> g_lane[7].u_lane.radix2_q[0]$_DFF_P_/SI
      12.6  hold          u_regs.radix1_q[4]$_SDFFE_PP0P_/QN -> u_regs.radix1_q[5]$_SDFFE_PP0P_/SI

  == by unit
  start unit       end unit         clock      ends under    worst  worst path
  lane             lane             core_clk      6     0     10.6  g_lane[7].u_lane.radix0_q[5]$_DFF_P_/QN -> g_lane[7].u_lane.radix0_q[0]$_DFF_P_/SI
  regs             regs             core_clk      2     0     11.2  u_regs.radix0_q[8]$_SDFFE_PP0P_/QN -> u_regs.radix0_q[7]$_SDFFE_PP0P_/SI
  apb              apb              apb_clk       2     0     11.8  u_apb.write_data_q[13]$_DFFE_PP_/QN -> u_apb.write_data_q[15]$_DFFE_PP_/SI

  == worst hold path at FF, from timing/func/FF/hold.rpt (10 paths)
  Startpoint: g_lane[7].u_lane.radix0_q[5]$_DFF_P_
              (rising edge-triggered flip-flop clocked by core_clk)
  Endpoint: g_lane[7].u_lane.radix0_q[0]$_DFF_P_
            (rising edge-triggered flip-flop clocked by core_clk)
  Path Group: core_clk
  Path Type: min
      (9 clock tree stages before the startpoint)
                      0.0156    0.0010    0.1719 ^ g_lane[7].u_lane.radix0_q[5]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_SL)
       2    1.5590    0.0145    0.0258    0.1977 v g_lane[7].u_lane.radix0_q[5]$_DFF_P_/QN (SDFHx1_ASAP7_75t_SL)
                      0.0145    0.0001    0.1979 v g_lane[7].u_lane.radix0_q[0]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)
                                          0.1979   data arrival time
                                0.0080    0.2081   clock uncertainty
                                0.0073    0.1872   library hold time
                                          0.1872   data required time
                                         -0.1979   data arrival time
                                          0.0106   slack (MET)

``falakro_agg_2k_1200``
~~~~~~~~~~~~~~~~~~~~~~~

::

  == 10 worst setup endpoints at SS, func mode, of 15931
      18.5  setup         g_bank[6].u_bank.u_sram.u_macro/rdata_out[16] -> g_bank[6].u_bank.w_sum_q[31]$_DFF_P_/D
      23.5  setup         g_bank[6].u_bank.u_sram.u_macro/rdata_out[16] -> g_bank[6].u_bank.w_sum_q[15]$_DFF_P_/D
      24.1  setup         g_bank[6].u_bank.u_sram.u_macro/rdata_out[16] -> g_bank[6].u_bank.w_sum_q[23]$_DFF_P_/D
      29.0  setup         g_bank[15].u_bank.u_sram.u_macro/rdata_out[22] -> g_bank[15].u_bank.w_sum_q[23]$_DFF_P_/D
      29.2  setup         g_bank[15].u_bank.u_sram.u_macro/rdata_out[22] -> g_bank[15].u_bank.w_sum_q[22]$_DFF_P_/D
      29.2  setup         g_bank[6].u_bank.u_sram.u_macro/rdata_out[16] -> g_bank[6].u_bank.w_sum_q[22]$_DFF_P_/D
      29.6  setup         g_bank[10].u_bank.u_sram.u_macro/rdata_out[16] -> g_bank[10].u_bank.w_sum_q[15]$_DFF_P_/D
      29.8  setup         g_bank[5].u_bank.u_sram.u_macro/rdata_out[16] -> g_bank[5].u_bank.w_sum_q[23]$_DFF_P_/D
      30.5  setup         g_bank[6].u_bank.u_sram.u_macro/rdata_out[16] -> g_bank[6].u_bank.w_sum_q[39]$_DFF_P_/D
      31.1  setup         g_bank[6].u_bank.u_sram.u_macro/rdata_out[16] -> g_bank[6].u_bank.w_sum_q[38]$_DFF_P_/D

  == by unit
  start unit       end unit         clock      ends under    worst  worst path
  sram             bank             core_clk     10     0     18.5  g_bank[6].u_bank.u_sram.u_macro/rdata_out[16] -> g_bank[6].u_bank.w_sum_q[31]$_DFF_P_/D

  == worst setup path at SS, from timing/func/SS/setup.rpt (15 paths)
  Startpoint: g_bank[6].u_bank.u_sram.u_macro
              (rising edge-triggered flip-flop clocked by core_clk)
  Endpoint: g_bank[6].u_bank.w_sum_q[31]$_DFF_P_
            (rising edge-triggered flip-flop clocked by core_clk)
  Path Group: core_clk
  Path Type: max
      (9 clock tree stages before the startpoint)
                      0.0419    0.0112    0.3877 ^ g_bank[6].u_bank.u_sram.u_macro/rclk (fakeregfile_128x64)
       2    3.3327    0.0083    0.2398    0.6275 ^ g_bank[6].u_bank.u_sram.u_macro/rdata_out[16] (fakeregfile_128x64)
       1    0.5873    0.0084    0.0089    0.6364 v g_bank[6].u_bank._0929_/Y (INVx1_ASAP7_75t_L)
      ... 16 more stages
       1    1.5400    0.0679    0.0304    1.0976 ^ g_bank[6].u_bank._1103_/CON (FAx1_ASAP7_75t_SL)
       1    0.9187    0.0282    0.0329    1.1304 ^ g_bank[6].u_bank._1109_/Y (XOR2x1_ASAP7_75t_L)
                      0.0282    0.0001    1.1305 ^ g_bank[6].u_bank.w_sum_q[31]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
                                          1.1305   data arrival time
                               -0.0250    1.1345   clock uncertainty
                               -0.0327    1.1491   library setup time
                                          1.1491   data required time
                                         -1.1305   data arrival time
                                          0.0185   slack (MET)

  == 10 worst hold endpoints at FF, func mode, of 15778
      11.0  hold          g_lane[0].u_lane.radix1_q[8]$_DFF_P_/QN -> g_lane[0].u_lane.radix2_q[0]$_DFF_P_/SI
      12.1  hold          g_lane[7].u_lane.radix0_q[3]$_DFF_P_/QN -> g_lane[7].u_lane.wide0_q$_DFF_P_/SI
      12.3  hold          g_lane[0].u_lane.radix0_q[4]$_DFF_P_/QN -> g_lane[0].u_lane.queue_bank_q[3]$_DFFE_PP_/SI
      12.4  hold          u_ctrl.rows_q[7]$_SDFF_PP0_/QN -> u_ctrl.errors_q[8]$_SDFF_PP0_/SI
      12.7  hold          g_bank[12].u_bank.a_from_w_q$_SDFF_PP0_/QN -> g_bank[12].u_bank.a_increment_q$_DFF_P_/SI
      12.7  hold          g_lane[0].u_lane.radix0_q[3]$_DFF_P_/QN -> g_lane[0].u_lane.queue_entry_q[20]$_DFFE_PP_/SI
      12.9  hold          g_lane[7].u_lane.product01_q[4]$_DFF_P_/QN -> g_lane[7].u_lane.product01_q[5]$_DFF_P_/SI
      13.2  hold          g_lane[4].u_lane.row_q[44]$_DFF_P_/QN -> u_xbar.g_bank[8].priority_q[4]$_SDFFE_PP0P_/SI
      13.3  hold          g_lane[3].u_lane.queue_entry_q[6]$_DFFE_PP_/QN -> g_lane[3].u_lane.queue_entry_q[27]$_DFFE_PP_/SI
      13.4  hold          g_lane[5].u_lane.product01_q[2]$_DFF_P_/QN -> g_lane[5].u_lane.product01_q[4]$_DFF_P_/SI

  == by unit
  start unit       end unit         clock      ends under    worst  worst path
  lane             lane             core_clk      7     0     11.0  g_lane[0].u_lane.radix1_q[8]$_DFF_P_/QN -> g_lane[0].u_lane.radix2_q[0]$_DFF_P_/SI
  ctrl             ctrl             core_clk      1     0     12.4  u_ctrl.rows_q[7]$_SDFF_PP0_/QN -> u_ctrl.errors_q[8]$_SDFF_PP0_/SI
  bank             bank             core_clk      1     0     12.7  g_bank[12].u_bank.a_from_w_q$_SDFF_PP0_/QN -> g_bank[12].u_bank.a_increment_q$_DFF_P_/SI
  lane             crossbar         core_clk      1     0     13.2  g_lane[4].u_lane.row_q[44]$_DFF_P_/QN -> u_xbar.g_bank[8].priority_q[4]$_SDFFE_PP0P_/SI

  == worst hold path at FF, from timing/func/FF/hold.rpt (10 paths)
  Startpoint: g_lane[0].u_lane.radix1_q[8]$_DFF_P_
              (rising edge-triggered flip-flop clocked by core_clk)
  Endpoint: g_lane[0].u_lane.radix2_q[0]$_DFF_P_
            (rising edge-triggered flip-flop clocked by core_clk)
  Path Group: core_clk
  Path Type: min
      (9 clock tree stages before the startpoint)
                      0.0152    0.0015    0.1739 ^ g_lane[0].u_lane.radix1_q[8]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
       2    1.3530    0.0146    0.0298    0.2037 v g_lane[0].u_lane.radix1_q[8]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
                      0.0146    0.0001    0.2038 v g_lane[0].u_lane.radix2_q[0]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)
                                          0.2038   data arrival time
                                0.0080    0.2109   clock uncertainty
                                0.0071    0.1929   library hold time
                                          0.1929   data required time
                                         -0.2038   data arrival time
                                          0.0110   slack (MET)

CI
--

``.ci/run`` ran with an empty home folder on a fresh clone of 1292a40,
after the sign-off runs, and passed 25 of 25 steps in 983 s: the model
tests, the replay of both sizes, the assertions of both sizes, the
fairness proof, and the bench, flow to placement, equivalence, floorplan
check and early sign-off of each of the four designs. A first CI run on
another fresh clone of 1292a40, at 4 threads and beside the first two
sign-off runs, also passed 25 of 25, in 1574 s.

Known limits
------------

- The models were compared at the index points of their tables and at
  the constraints' own point, not between points, where a chip's timer
  interpolates, nor beyond the last transition (311 to 320 ps) or load
  (92.16 fF). The scan ports, the resets and ``test_mode`` are not among
  the compared ports, though their tables carry the port wire change.
- The clock ports' own wires are not corrected. At every clock
  transition the models stayed within the bound, so no step was added
  for them.
- The outputs read up to 0.90 ps less hold slack and 0.60 ps more
  setup slack in the model than in the flat design, close to the 1 ps
  bound. The step that derates their clock-to-output arcs rounds each
  entry away from the optimistic side, but the remaining differences
  were not traced further.
- The hand-off README of this run says that the port wire change
  reaches 1.3 ps. It reaches 1.41 ps at ``scan_in[12]`` of
  ``falakro_agg_2k_1200`` and 1.25 ps at the derivative's
  ``drain_tready``. Commit 963992e corrects the text; the views and
  checks are unchanged by it.
- The fairness proof rests on its harness's assumptions, one bank a
  head and a head that stays until it is granted, which no proof or
  assertion on ``agg_lane`` covers.
- Sign-off's mutant draw still leaves three survivors in each design
  (record "Round-robin and clock-gate rules in the bench"), and the
  limits of release 2.2 that this release did not touch stand (record
  "Release 2.2").
