Second placement
================

The RTL of commit 9399a1d shortens the index, grant and credit paths and
keeps a copy of the radixes in each lane. It was taken through placement
with repair by the flow of commit f65b1f4 (``make place report-paths``),
and the placed DEF was given to the early sign-off run (``make early``).

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - First placement (RTL 62c0dc2)
     - Second placement (RTL 9399a1d)
   * - Cells after synthesis
     - 19,747
     - 20,545
   * - Registers
     - 4,782
     - 5,182
   * - Die (um)
     - 198.72 x 49.68
     - 200.88 x 50.22
   * - Placed cells, without taps
     - 21,570
     - 22,343
   * - Utilization after repair
     - 60.2%
     - 60.3%
   * - SLVT share after repair
     - 7.2%
     - 8.9%
   * - Setup WNS (ps)
     - 39.8
     - 35.7
   * - Hold WNS (ps)
     - 18.9
     - 18.4

The radix paths from ``u_regs`` to the lanes, which led the first
placement, no longer appear among the endpoints within 150 ps. The worst
paths now stay inside a unit:

::

  start unit  end unit  ends  worst  worst path
  lane        lane       132   35.7  g_lane[4].u_lane.row_q[33] -> g_lane[4].u_lane.queue_entry_q[6]
  regs        regs         2   36.3  u_regs.radix1_q[1] -> u_regs.product01_large_q
  sram        bank       142   40.3  g_bank[0] read data -> g_bank[0].u_bank.w_sum_q[47]
  lane        ctrl        31   84.7  g_lane[5].u_lane.row_q[1] -> u_ctrl.errors_q[9]

Early sign-off
--------------

The early run took 2 minutes::

  PASS  lock         2 of 2 items passed
  PASS  placement    2 of 2 items passed
        note: only taps were judged, by the rows and by the 22335 of 22335 cells that lie on one
  PASS  exceptions   3 of 3 items passed
  PASS  constrained  19 of 19 items passed
        note: timed by set_max_delay alone, with no port budget: apb_rst_n, core_rst_n
  PASS  sdc          21 of 21 items passed
  SIGNOFF PARTIAL falakro_agg (not signed off): 5 passed

Fault found in a fresh checkout
-------------------------------

In a fresh clone the floorplan check failed on chain 7, which ended on
``u_sync_to_core.stage1_q[0]``. Two first-stage flops of the two-bit
synchronizer had landed at the end of the chain, and the stitch only
swapped the last two flops, so one of them stayed last. The stitch now
moves the last flop that is no first stage to the end. The same run
showed 19 links that the check could not follow, where timing repair had
put a pair of inverters between a QN and the next SI; the check now
follows inverter pairs and checks their parity. After both fixes the
check passed in the clone.

Unchecked
---------

As in the first placement, there is no clock tree and no routing, so
skew, clock slew, hold with a real tree and the FF corner are not judged.
