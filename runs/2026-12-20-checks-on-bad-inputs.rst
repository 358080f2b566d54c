Flow checks on bad inputs
=========================

Each check of the flow was run once on an input spoiled by hand, to see
it fail. The inputs were made from the placed design of the first
placement run and kept in ``build/flow/bad``.

Floorplan check
---------------

A copy of the placed DEF had bank 0's SRAM turned to FS and
``row_data[0]`` moved to the south edge, and a copy of the chain table
had the first flop of chain 0 on apb_clk::

  python3 scripts/check_floorplan.py --placed build/flow/bad/placed_bad.def \
      --chains build/flow/bad/chains_bad.tsv

  FAIL bank 0 orientation FS, FIXED
  FAIL 648 row_data pins on the north/south edge
  FAIL chain 0: 340 flops on apb_clk/core_clk
  3 floorplan checks failed

It exited with 1. Once the check also held the SLVT share to 28% of
cells, a copy of the placed DEF with every cell renamed to its SLVT twin
failed it::

  FAIL SLVT 22535 of 22535 cells, 100.0% (limit 28%)
  1 floorplan checks failed

Bit-slice check
---------------

A copy of the placed DEF had ``g_lane[3].u_lane.row_q[7]`` moved by
0.54 um::

  python3 scripts/check_slots.py build/flow/bitslice_slots.tsv build/flow/bad/slot_moved.def

  moved    g_lane\[3\].u_lane.row_q\[7\]$_DFF_P_ from (76842, 48870, 'FS') to (77382, 48870, 'FS')
  1 of 1896 registers away from their slots

It exited with 1.

CI flow checks
--------------

A database of the stitched design had bank 1's SRAM moved onto bank 0's
and unfixed, and one flop's VDD pin cut off. The constraints read with it
added a false path from a port that does not exist::

  FLOW_SDC=build/flow/bad/bad.sdc CHECK_STAGE=bad_stage \
      CHECKS="constraints macros supplies" $(PNR) flow/ci_checks.tcl

  FAIL 2 constraint lines match nothing
  FAIL g_bank\[0\].u_bank.u_sram.u_macro overlaps g_bank\[1\].u_bank.u_sram.u_macro
  FAIL g_bank\[1\].u_bank.u_sram.u_macro is not fixed (PLACED)
  FAIL 33 supply pins off their nets
  5 flow checks failed on bad_stage

It exited with 1. Of the 33 supply pins, 32 were a real fault: the stitch
had left the scan input buffers that it makes off the supplies. The
stitch now connects them, and the same check on the stitched design
passes. With constraints that only create core_clk, the same script
reported 91 unclocked register pins and failed.

The grid check failed once on a real input: run after global placement,
it found VDD and VSS cut into over 300 parts, because port buffers stood
at their pins, off the rows. It now runs on the grid stage, where every
placed cell is legal, and again on the placed design.

Release 2.0 checks
------------------

The flow's static IR estimate at placement (``CHECKS=ir``) was run on
the derivative's placed design with a copy of its limits that allowed
1.0% instead of 2.5%::

  FAIL VDD drops 1.59%, over 1.0%
  FAIL VSS drops 1.16%, over 1.0%
  2 flow checks failed on 3_4_place

It exited with 1. The scan shift check was run on the derivative's
final netlist without the bench define that picks its top, so that the
testbench instantiated ``falakro_agg``::

  tb/scan_shift_tb.sv:40: error: no module, interface, program or primitive is named falakro_agg
  scan shift: 0 of 16 chains reported, 0 broken [], 7155 flops, 0.2 s
  scan shift check failed

It exited with 1. The derivative's floorplan check failed on a copy of
its placed DEF with bank 3 turned to N, on the orientation and on the
pin-to-track offset, and exited with 1. The bench's new checks were
each seen failing on a broken copy of the RTL (record "Model and bench
of release 2.0").
