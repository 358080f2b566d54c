First placement
===============

The flow was run from synthesis to placement with repair
(``make place report-paths``) on the RTL of commit 62c0dc2 and the
constraints of commit f9518df, with the flow of commit 9fbd5d8. All
stages took 52 s on 8 threads, of which global placement took 18 s and
placement with repair 18 s.

Floorplan and scan
------------------

The die is 198.72 by 49.68 um and the core 197.64 by 48.60 um (180 rows),
filled to 54.1% by the synthesized cells and the eight SRAMs. Each SRAM
stands at the south core edge at the east side of its lane column,
facing west. Tapping put 2,166 end caps and 239 taps in the rows.

The north edge carries 650 pins 0.304 um apart, the south edge the 99
drain pins over bank 4's channel, and the west edge the other 119 pins.
The scan swap replaced 4,778 flops by their scan twins and kept only the
four reset synchronizer flops plain. Stitching gave 15 chains of 312 or
313 flops on core_clk and one of 89 flops on apb_clk. The bit-slice
script fixed 1,896 registers (648 lane input, 344 lane bus, 576 bank W
and 328 bank B), and none had moved after detailed placement.

Timing
------

Timing is at the SS corner with the SDC's 5% derates, 10% on the SRAMs,
3% setup uncertainty, ideal clocks and the placement's wire estimate.

::

  worst slack max 39.78
  tns max 0.00
  worst slack min 18.87

.. list-table:: Worst endpoints within 150 ps, by start and end unit
   :header-rows: 1

   * - Start
     - End
     - Endpoints
     - Worst slack (ps)
     - Worst path
   * - regs
     - lane
     - 82
     - 39.8
     - ``u_regs.radix0_q[4]`` to ``g_lane[1].u_lane.queue_entry_q[5]``
   * - regs
     - regs
     - 1
     - 45.2
     - ``u_regs.radix1_q[3]`` to ``u_regs.product01_large_q``
   * - SRAM
     - bank
     - 134
     - 46.7
     - ``g_bank[0]`` read data to ``w_sum_q[17]``
   * - lane
     - ctrl
     - 57
     - 48.4
     - ``g_lane[1].u_lane.read_pointer_q[1]`` to ``u_ctrl.row_ready_q``
   * - lane
     - lane
     - 141
     - 56.3
     - ``g_lane[4].u_lane.row_q[32]`` to ``queue_entry_q[13]``
   * - row port
     - ctrl
     - 2
     - 142.9
     - ``row_valid`` to ``u_ctrl.occupancy_q[4]``

The accumulate loop of bank 3 takes 240 ps in the SRAM (218 ps derated by
10%), 564 ps of operand select and 48-bit add, and 40 ps of scan flop
setup, leaving 68 ps. The radix registers reach every lane's index
multiply-add, so their paths are the longest across the strip.

Cause and fix
-------------

Four faults were found on the way and fixed in the flow.

.. list-table::
   :header-rows: 1

   * - Fault
     - Before
     - After
   * - Held bit-slice registers take no port buffer
     - 648 ``row_data`` inputs unbuffered
     - 697 input buffers, placed before the registers are held
   * - Scan input buffers made by the stitch had no supplies
     - 32 supply pins off their nets
     - none, the stitch connects supplies
   * - Grid check after global placement saw unlegalized cells
     - VDD and VSS each cut into over 300 parts
     - the check runs on the grid stage and on the placed design, clean
   * - The SRAM write masks hung on a few tie cells
     - 506 buffers behind tie cells
     - 524 tie cells beside their pins, no buffers

Unchecked
---------

No clock tree was built and nothing was routed, so skew, clock slew,
hold with a real tree and the FF corner are not judged yet. Global
placement overflow and router DRC do not apply at this stage. The early
sign-off run (``make early``) could not run, since the sign-off
configuration names a ``design.json`` that does not exist yet.
