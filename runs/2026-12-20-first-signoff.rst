First whole sign-off run
========================

The RTL of commit c8c259b, which adds the reset synchronizers that carry
the core reset to the APB side, was built from synthesis to GDS by the
flow of commit 324b77d and signed off with ``make signoff``. The target
took 33 min: 11 min for the layout, the GDS and the views, 20 min for
the sign-off command and 2 min for the skew report and the own checks.
The machine was shared with other jobs during the run.

Layout
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Setup WNS at SS (ps)
     - Hold WNS at FF (ps)
     - Hold buffers added
   * - Clock tree, before repair
     - 25
     - -16.7
     - -35.8 (-49.1 at SS)
     - 
   * - Repair after the tree
     - 30
     - 19.4
     - 9.6
     - 3,101
   * - Global route, before repair
     - 47
     - -34.5
     - -4.6
     - 
   * - Global route, after repair
     - 
     - 11.4
     - 9.4
     - 739
   * - Detailed route
     - 227
     - 
     - 
     - 
   * - ECO, extracted
     - 235
     - 11.6
     - 10.0
     - 48
   * - Final views, GDS
     - 50
     - 
     - 
     - 

Global routing ended with no edge over its tracks, and with 41 tracks
over the share kept for the detailed router, 193 once the repair had
added its buffers. They lie at the middle of the strip above bank 4's
SRAM (x = 115 to 125 um, y = 35 to 48 um), where the arbiters, the
credit logic and the lane buses meet. Detailed routing closed with no
violation. In the ECO the router found 18 markers before it had routed
anything and spent 214 s clearing them. In a second build of the same
inputs they were spacing markers to the pins of bank 4's SRAM, left
where the detailed route had led its last wires into those pins after
its own count.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells, without taps, fillers and SRAMs
     - 26,693 (3,888 hold buffers, 325 clock buffers)
   * - Design area and utilization
     - 6,303 um2, 64%
   * - SLVT share
     - 2.6% of cells
   * - Router and antenna violations
     - 0 and 0
   * - Wire length
     - 203,228 um
   * - Skew at SS, insertion min / mean / max
     - 22.3 ps, 270.6 / 282.1 / 293.0 ps
   * - Skew at FF, insertion min / mean / max
     - 17.2 ps, 152.0 / 161.9 / 169.2 ps
   * - Bit-slice registers away from their slots
     - 0 of 1,896 after every stage

Sign-off
--------

The command passed 26 checks, among them slack, clocks, electrical,
routing, drc, lvs, equiv, gatesim, power and ir, and failed three::

  FAIL  structure    4 of 6 items passed
        fail constant_output: 6 constant outputs not listed under [[allow]] what = "constant_output": drain_tdata[10], ...
        fail unread_input: 2 unread inputs not listed under [[allow]] what = "unread_input": apb_paddr[0], apb_paddr[1]
  FAIL  crossings    1 of 2 items passed
        fail unlisted/func: 3918 crossings with no [[crossing]] entry
  ERROR record       0 of 1 items passed
        error run: runs/signoff.csv has no row for falakro_agg
  figures: setup_slack_ns=0.020794 hold_slack_ns=0.012336 power_mw=65.147 wire_length_um=2.0323e+05

The interface document fixes both structure findings: bits 15:10 of a
drain beat are zero, and bits 1:0 of ``apb_paddr`` are ignored. They are
now listed under ``[[allow]]`` with those reasons, and the structure
check alone passed 7 of 7 items. The crossings, the reset synchronizers
and the APB handshake, have no ``[[crossing]]`` entries in the sign-off
configuration yet.

A second whole run on the same layout, with ``--record``, took 19 min
and wrote the 18 main figures to ``runs/signoff.csv``. It passed 27
checks and failed only crossings::

  N/A   record       18 figures were written to runs/signoff.csv, not compared
  SIGNOFF FAIL falakro_agg (not signed off): 27 passed; failed: crossings

.. list-table:: Sign-off figures
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - Setup slack, functional mode (ps)
     - 20.8
     - 167.5
     - 233.6
   * - Hold slack, both modes (ps)
     - 33.4
     - 20.1
     - 12.3
   * - Mean core_clk arrival (ps)
     - 282.0
     - 205.6
     - 161.9

Sign-off also read a clock skew of 21.9 ps, a port skew of 11.4 ps, a
clock slew of 30.3 ps, a utilization of 64.2%, 65.1 mW of power (54.8
of it the SRAMs' estimate) and a static IR drop of 1.20%.

The skew report passed at both corners. Of the own checks, the scan
shift, SLVT share and starting utilization checks passed, and the reset
check failed on the routed netlist::

  RESET output scan_out unknown 451 bits 1000011111110000
  ERROR: tb/reset_check_tb.sv:129: 451 unknown control outputs after reset

In the RTL ``scan_out`` is tied low. In the netlist each ``scan_out``
bit is the output of the last flop of its chain, and flops without a
reset hold an unknown value until they are loaded. The RTL passed the
same check.

Unchecked
---------

The SRAMs have no layout and are black boxes in DRC and LVS, and their
timing views are typical only, so their paths, power and IR drop are
estimates. The DRC deck ran on 36 of the die's 126 windows.
