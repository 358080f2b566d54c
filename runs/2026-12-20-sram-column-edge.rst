SRAMs back at the column edge
=============================

The CI floorplan check, run after the first whole sign-off, failed on
six of the eight banks::

  FAIL bank 3 at the east side of column 3 (east edge 100.160, column ends 100.440)
  6 floorplan checks failed

The check allows an SRAM's east edge up to 60 nm west of its column's
end. The floorplan had stepped each SRAM west by whole sites (54 nm)
until its pins lay 12 nm east of an M5 track, and six banks ended
between 91 and 388 nm from their column's end. The site grid and the M5
pitch only meet every 432 nm, so no whole-site step within 60 nm serves
every bank.

The floorplan now starts from the column's end and moves the SRAM west
on the 1 nm grid by less than one M5 pitch (48 nm), which gives the same
place against the M5 tracks. Nothing in the flow needs an SRAM on the
site grid, since the rows are cut around the macro and its halo. The
RTL was that of commit c8c259b in both runs.

.. list-table::
   :header-rows: 1

   * - Figure
     - Whole-site steps
     - Steps under one M5 pitch
   * - Largest SRAM move from its column's end (nm)
     - 388
     - 43
   * - Floorplan check
     - 6 failed
     - passed
   * - Excess over the kept share at global routing, before and after repair (tracks)
     - 41, 193
     - 21, 9
   * - Detailed route, ECO route (s)
     - 227, 214
     - 50, 2
   * - Setup WNS at SS after the ECO, flow (ps)
     - 11.6
     - 26.3
   * - Hold WNS at FF after the ECO, flow (ps)
     - 10.0
     - 9.6
   * - Hold buffers
     - 3,888
     - 3,437
   * - Cells, without taps, fillers and SRAMs
     - 26,693
     - 26,136
   * - Skew at SS and FF (ps)
     - 22.3, 17.2
     - 21.2, 14.5

The layout from synthesis to the GDS, the views, the skew report and the
picture took 5 min 8 s. The CI steps of the flow (``ci-flow``,
``equivalence``, ``early``, ``check-floorplan``) passed on it.

Sign-off
--------

A whole sign-off run with ``--record`` on this layout took 18 min,
renewed ``runs/signoff.csv`` and passed every check that applies,
crossings included, whose entries had been added to the configuration
in the meantime::

  PASS  clocks       16 of 16 items passed, 1071 s
  SIGNOFF PASS falakro_agg: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table:: Sign-off figures
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - Setup slack, functional mode (ps)
     - 30.0
     - 195.7
     - 256.9
   * - Hold slack, both modes (ps)
     - 33.3
     - 19.4
     - 10.7
   * - Mean core_clk arrival (ps)
     - 276.6
     - 201.4
     - 158.4

Sign-off also read a clock skew of 19.3 ps, a port skew of 7.9 ps, a
clock slew of 30.1 ps, 26,136 placed cells at 63.8% utilization, no
router violation, 65.2 mW of power (54.8 of it the SRAMs' estimate) and
a static IR drop of 1.22%. The own checks were not run on this layout;
the reset check failed on the routed netlist's ``scan_out`` bits in the
run before, and nothing in this change touches them.
