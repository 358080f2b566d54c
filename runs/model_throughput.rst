Model throughput
================

The cycle model in ``model/cycle_model.py`` runs the lanes, the credits,
the round-robin bank arbiters (8 in ``falakro_agg``, 16 in
``falakro_agg_2k``) and the bank pipelines one core_clk cycle at a time, with ``row_valid`` held high and the drain idle. A lane
holds at most four rows (its input register and its queue), and the
index stage takes one cycle. Each run skips 2,000 cycles of fill and
then counts the rows taken at the row port over 100,000 cycles, in 20
batches. The standard error from the batch means is at most 0.0007 rows
a lane a cycle, so the figures below hold to about 0.002. After each run
the model empties the pipeline and compares every group in the banks
with the sums formed at the row port. Every run matched.

You can repeat the whole comparison with::

  python3 model/falakro_model.py check --cycles 100000 --seed 1 --banks 8
  python3 model/falakro_model.py check --cycles 100000 --seed 1 --banks 16

The first took 54 s on one core when it was first run, and 29 s with
the release 2.0 model. The second took 34 s. Both exited with 0. One
lane count alone runs with ``python3 model/falakro_model.py throughput
--lanes 8 --banks 16 --cycles 100000 --seed 1``. The 1,024-group figures
below were repeated exactly by the release 2.0 model.

Results
-------

"Uniform" draws every row's group at random from all groups, and
"hot" sends every row to one group. The ``row_ready`` column names the
value that the ``row_ready`` register is loaded from:

- next: the next credit values, after this cycle's accepts, drops and pops
- register: the credit register less this cycle's accepts, so that a
  credit returned in this cycle is seen one cycle late
- spare: the credit register alone, which must then hold a spare beat's
  credits because the accept of this cycle is not looked at

.. list-table::
   :header-rows: 1

   * - Lanes
     - Groups
     - Row map
     - ``row_ready``
     - Rows a lane a cycle
     - Rows a cycle
   * - 8
     - uniform
     - row r to lane r
     - next
     - 0.550
     - 4.397
   * - 8
     - uniform
     - row r to lane r
     - register
     - 0.531
     - 4.245
   * - 8
     - uniform
     - row r to lane r
     - spare
     - 0.478
     - 3.820
   * - 8
     - hot
     - row r to lane r
     - next
     - 0.125
     - 1.000
   * - 7
     - uniform
     - rotating
     - next
     - 0.526
     - 3.683
   * - 7
     - uniform
     - fixed
     - next
     - 0.444
     - 3.111
   * - 7
     - uniform
     - fixed
     - register
     - 0.385
     - 2.694
   * - 7
     - hot
     - rotating
     - next
     - 0.143
     - 1.000
   * - 6
     - uniform
     - rotating
     - next
     - 0.579
     - 3.471
   * - 6
     - uniform
     - fixed
     - next
     - 0.490
     - 2.942
   * - 6
     - uniform
     - fixed
     - register
     - 0.428
     - 2.567
   * - 6
     - hot
     - rotating
     - next
     - 0.167
     - 1.000

The check also ran the rotating map at six and seven lanes with the two
register-based forms (0.503 and 0.336 at six lanes, 0.457 and 0.295 at
seven). A second seed at eight lanes (``--seed 2``) gave 0.549, 0.530
and 0.477.

Eight lanes
-----------

At eight lanes the slice takes 0.550 rows a lane a cycle on uniform
groups, which matches the 0.55 of the plan and leaves 10% over the
requirement of 0.5. With every row in one group the bank takes one row a
cycle and never idles. The check's lines were::

  PASS  8 lanes, uniform groups: 0.550 rows/lane/cycle, at least 0.5
  PASS  8 lanes, row_ready from the credit register (register): 0.531, below 0.550
  PASS  8 lanes, row_ready from the credit register (spare): 0.478, below 0.550
  PASS  8 lanes, one group: 1.000 rows/cycle, 1.0 expected

Loading ``row_ready`` from the credit register costs 0.019 rows a lane a
cycle when the register is corrected by this cycle's accepts, and 0.072
when it is not. The plan's 0.51 (a loss of 0.04) lies between the two
and was not reproduced by either. Both forms are slower than the next
credit values, so the choice in the plan stands.

Fewer lanes
-----------

Below eight lanes the two-beat row buffer takes the place of the lane
input register, and each lane's index stage takes its oldest buffered row
once a cycle. With the rotating map every lane must hold two credits
before a beat is taken. With the fixed map each lane needs only its own
share of the beat (two rows for lanes 0 and 1 at six lanes, and for lane
0 at seven), which is the most a fixed map can be given. The model
asserts every cycle that no lane holds more rows than its credits allow
and that the buffer never holds more than two beats. Neither assertion
fired.

The rotating map meets the requirement at both counts (0.526 at seven
lanes, 0.579 at six), and the fixed map misses it at both. Six lanes come
out faster than seven or eight because fewer lanes contend for each of
the eight banks. The review's figures for the fixed map, 0.43 at six
lanes and 0.38 at seven, are reproduced (0.428 and 0.385) only with
``row_ready`` taken from the credit register. With the next credit
values the fixed map gives 0.490 and 0.444.

A lane that takes two rows of a beat with one credit overflows. The
model's test of that case, six lanes on one group with one credit a
lane, stops with ``cycle 4: lane 0 credits do not match its rows``.

Sixteen banks
-------------

``falakro_agg_2k`` has the same eight lanes and sixteen banks, with group
``g`` in bank ``g mod 16``. With uniform groups over all 2,048 groups it
takes 0.702 rows a lane a cycle, 28% more than the 1,024-group block,
because a lane's head row finds its bank busy less often. Every row in
one group still gives 1 row a cycle, the one bank's rate.

.. list-table::
   :header-rows: 1

   * - Lanes
     - Groups
     - ``row_ready``
     - Rows a lane a cycle
     - Rows a cycle
   * - 8
     - uniform
     - next
     - 0.702
     - 5.620
   * - 8
     - uniform
     - register
     - 0.661
     - 5.290
   * - 8
     - uniform
     - spare
     - 0.580
     - 4.642
   * - 8
     - hot
     - next
     - 0.125
     - 1.000

The standard error of each uniform figure is at most 0.0007 rows a lane a
cycle. At six and seven lanes the rotating map gave 0.677 and 0.621, and
the fixed map 0.563 and 0.507.

The bench later measured the RTL of release 2.0 in its workload and hot
runs (seed 1, beats 200 to 2,200 of the uniform batch):

.. list-table::
   :header-rows: 1

   * - Design
     - Model, uniform
     - Bench, uniform
     - Model, hot
     - Bench, hot
   * - ``falakro_agg``
     - 0.550
     - 0.5525
     - 1.000
     - 1.0000
   * - ``falakro_agg_2k``
     - 0.702
     - 0.6988
     - 1.000
     - 1.0000

The bench counts over about 3,000 cycles against the model's 100,000,
so the two agree within the bench's own spread.

Not covered
-----------

The model does not time the SRAM clear, the drain or the APB crossing.
Apart from the figures of the bench above, it was not compared with the
RTL. The cost of a second index stage, which the plan puts at about 0.02
rows a lane a cycle, was not modelled.
