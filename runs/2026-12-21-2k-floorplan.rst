Floorplan and first placement of the 2,048-group derivative
===========================================================

The derivative's floorplan was written from its data flow on the block's
scripts, which now read the number of SRAMs and each macro's
orientation by query, and placed with ``make place
BLOCK=falakro_agg_2k`` (RTL 518103a, 4 threads). The block's placed
layouts stayed byte for byte the same in both grades with the changed
scripts.

Outline
-------

The floorplan stage sizes the strip from the synthesized netlist:

.. code-block:: text

   die height 64.907 um for 54.0% utilization
   cell area 4417.1 um2, macro area 4494.3 um2
   die 259.200 x 64.800 um, core 258.120 x 63.720 um, 236 rows
   utilization 54.2%

The cells and the sixteen macros take 8,911.4 um2, so a 54% core needs
16,503 um2. A 4:1 die with a 0.54 um margin is then 64.91 um high, which
rounds to 236 rows of 0.27 um. This outline was fixed at the RTL freeze.

Macros and channels
-------------------

Each lane column is 32.27 um wide. Its two macros stand back to back at
its middle, the even bank in R0 with its pins facing west and the odd
bank in MY facing east, each flush with the south core edge and moved by
less than one M5 pitch so that its pin edge keeps the block's offset
from an M5 track. Bank 0 stands at x = 8.280 um and bank 1 at 16.696 um,
bank 14 at 234.168 um and bank 15 at 242.536 um. The rows between the
pairs are 15.48 um wide, 13.2 to 13.3 um beside the 1.08 um halos, and
the end channels 7.74 um, 6.6 um beside the halo. A row piece under
14 um gets taps only at its two end caps, which are tap cells, so the
farthest site is 6.6 um from a tap, and early sign-off's tap check
passed.

The drain's 99 pins centre on the middle row, between banks 7 and 8.
The W and B bit slices stand on each macro's pin side, 2,808 registers
in all, and none moved at placement.

The block's rule of one spare cluster a lane column, 3 um above the bus
registers, failed the reach check on the first trial:

.. code-block:: text

   FAIL farthest standard cell lies 41.7 um from a complete cluster (reach 25 um), 5,665 cells beyond

The strip is 15 um taller than the block's, so the lane input registers
under the row pins lay out of reach. Two clusters a lane column, side by
side 12 um above the bus registers, six rows tall to fit beside the W
registers of the end channels, and the bank clusters at half the SRAM
height gave 35 clusters, a farthest cell at 24.3 um and a share of 2.48%
of the standard-cell area.

Results at placement
--------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Instances (cells, taps, spares and macros)
     - 37,242
   * - Worst setup slack at SS, ideal clocks
     - +39.6 ps, TNS 0
   * - Worst hold slack
     - +16.7 ps
   * - Channel fill
     - 59 to 69%, the middle row 68.6%
   * - Static IR drop, 3 mW a macro (flow estimate)
     - VDD 1.60%, VSS 0.74%
   * - Spare reach, share
     - 24.3 um, 2.48%
   * - Bit-slice registers moved
     - 0 of 2,808

The worst paths by unit, read from the placed timing report:

.. code-block:: text

   sram   bank      39.6  g_bank[13].u_bank.u_sram.u_macro/rdata_out[33] -> g_bank[13].u_bank.w_sum_q[34]
   lane   lane      41.9  g_lane[4].u_lane.row_q[16] -> g_lane[4].u_lane.queue_entry_q[27]
   regs   regs      45.4  u_regs.product01_q[3] -> u_regs.start_allowed_q
   lane   ctrl      59.3  g_lane[0].u_lane.row_q[20] -> u_ctrl.errors_q[14]
   lane   bank      87.4  g_lane[0].u_lane.bus_bank_q[1] -> g_bank[13].u_bank.b_entry_q[6]

The first four are set by logic depth on short wires. The accumulate
loop keeps 39.6 to 61.1 ps over the sixteen banks, with no difference
between mirrored and unmirrored banks. The lane bus from lane 0 to bank
13 crosses about 200 um and keeps 87 ps. Nothing called for an RTL
change before the freeze.

The IR figure is the flow's own estimate on placement wires, fed over
every M9 pin shape. Sign-off's drop check needs a routed layout and was
not run here.

.. image:: ../doc/placed_2k.png

The picture shows the lane input registers under the row pins, the bus
band above the macros, the W and B columns on the pin sides and the two
clusters in each lane column. The channels are full up to the macro
tops, while the lane area between 40 and 55 um is sparse.
