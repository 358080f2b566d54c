Spare cells and REVISION in the layout
======================================

Release 1.3 adds 19 clusters of spare cells and the REVISION register's
16 tie pairs to both grades (plan, "Spare cells and metal-only
changes"). RTL commit a304091 adds REVISION; the spare stage
(``2_6_spares``) and its check came in ae1b348. These runs placed the
clusters, judged the first layout with them in sign-off, and built both
grades to their final layouts. All ran in the working tree at 8 threads
unless a row says otherwise.

Synthesis
---------

REVISION adds 96 cells at 1.0625 GHz (20,583 to 20,679, as sign-off
counts them) and 126 at 1.2 GHz (20,665 to 20,791): the 32 tie cells,
the read gating and the decode. The synthesized netlist holds 47 tie cells, 32 of them the
REVISION pairs, each bit's used cell driving one gate of the read
mux and its partner driving nothing. Starting utilization, measured on
the floorplan before any spare exists, is 54.2% (54.1% in release 1.2).

Cluster places
--------------

The stage finds each place from the pins, the SRAMs and the bit-slice
registers. The reach is measured from each standard cell's centre to the
farthest cell of its nearest complete cluster.

.. list-table::
   :header-rows: 1

   * - Trial (1.0625 GHz, placed)
     - Bank cluster
     - Farthest cell
     - Where
   * - 1
     - midway across the channel, 30% up the SRAM
     - 24.5 um
     - the channels' north-west corners, beside the SRAM to the west
   * - 2
     - midway, 36% up
     - 24.2 um
     - bank 0's channel, south-east corner by its SRAM
   * - 3 (taken)
     - 60% of the way east, 36% up
     - 24.0 um
     - a bank 5 cell at the channel's top, from lane 5's cluster

The limit is the gap between the lane clusters, 3 um above the lane bus
registers, and the bank clusters: a cell at a channel's top west corner
lies about 11 um across and 11 um down from the lane's cluster. A lane
cluster lower by 1 um would move the limit to the columns' north
corners.

First layout with spares
------------------------

Sign-off's equivalence, RTL, structure and constraint checks on the
first placed layout with spares (``--only equiv,rtl,structure,constrained``
with the layout set to the placed DEF, in its own folder):

- equiv passed (6 of 6, 52 s), rtl passed (7 of 7, 301 s; 341 of 16,863
  compare points rest on random cycles, as in release 1.2), structure
  passed (7 of 7). Sign-off takes the 38 clocked spare flops in both
  proofs, so the clusters keep their flops.
- constrained could not run on a placed DEF ("extraction found no
  routed net") and ran in the whole sign-off of the final layout, where
  it passed.

The equivalence checker of the project's own run accepts registers that
nothing reads only together with a reset claim (exit 4, "bad
configuration: unread: spare wants resets ..."), which would weaken the
power-up claim that the run makes. The run therefore takes the 627
``spare_`` cells out of its copy of the netlist. It stops if anything
else reads a spare's output: seen on a copy with a design inverter
renamed ``spare_bad`` ("error: spare cell spare_bad drives _1305_,
which ... read"). With that, the run was EQUIVALENT.

The spare check
---------------

``scripts/check_spares.py`` was seen failing on:

- a DEF with one spare moved by 0.54 um ("1 not: spare_lane3_nand2_0
  ... at 88.29 40.77 FS FIXED, placed as ... at 87.750 40.770");
- a DEF with one spare input cut from its TIELO
  ("spare_lane3_nand2_0/A on None, not on spare_lane3_tie_out");
- the REVISION trial's layout judged against 0x0103 ("bit 2: 0 loads on
  its low cell, 1 on its high cell").

Both grades, final
------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0625 GHz, release 1.2
     - 1.0625 GHz, spares-1062
     - 1.2 GHz, release 1.2
     - 1.2 GHz, spares-1200
   * - Design cells, placed
     - 24,800
     - 25,187
     - 24,881
     - 25,268
   * - Spare cells
     - none
     - 627 (71.7 um2, 1.84%)
     - none
     - 627 (71.7 um2, 1.83%)
   * - Farthest cell from a complete cluster
     -
     - 24.0 um
     -
     - 24.1 um
   * - Spare and tie cells moved
     -
     - 0 of 659
     -
     - 0 of 659
   * - Setup at SS, hold at FF (sign-off)
     - +26.3, +10.1 ps
     - +23.0, +9.4 ps
     - +28.2, +10.0 ps
     - +16.4, +9.9 ps
   * - Skew at SS and FF (skew report)
     - 25.6, 16.3 ps
     - 15.3, 11.4 ps
     - 20.1, 13.4 ps
     - 14.6, 11.4 ps
   * - SLVT share of design cells
     - 6.03%
     - 7.64%
     - 10.86%
     - 5.92%
   * - Workload power
     - 51.66 mW
     - 51.88 mW
     - 57.78 mW
     - 57.83 mW

The spare flops take 0.05 mW of clock at 1.0625 GHz. At 1.2 GHz the
worst setup path at SS is now an SRAM read path, at +16.4 ps, where
release 1.2's worst such path had +39.4 ps and its worst path was
``row_valid`` at +28.2 ps; the cause was not traced beyond the path. Both final layouts
pass the spare check; the final DEFs are the release 1.3 DEFs held by
``check-release-layout`` (409dce6a9607 and 9379c9578cb3). The SLVT
shares moved as the SLVT trace predicts (record "Rise of the SLVT share
in release 1.2"): up at 1.0625 GHz and down at 1.2 GHz, with every
netlist new.
