M4 markers at the derivative's SRAM pins
========================================

The derivative's first detailed route ended with 30 M4 markers at SRAM
pins, and they went away when the floorplan moved the mirrored banks of
pairs 4/5 and 14/15 one M5 pitch east, with no cause found. These runs
put those two pairs back 8 nm from their partners, found the cause and
fixed it in the route stage. Every run used the derivative's netlist of
release 2.0 and a copy of its build, at 4 threads.

Cause
-----

Each ``fakeregfile_128x64`` has its signal pins on M4 at the macro edge,
24 by 24 nm, every 144 nm. Its VDD and VSS pins are M4 stripes 96 nm
tall, every 384 nm, which start 48 nm inside the edge, and its M4
obstruction starts at 100 nm. The floorplan puts every pin edge 12 nm
from an M5 track on the macro's side, so M5 tracks run 12 nm outside and
36 nm inside the pin edge. A V4 on the inside track has M4 enclosure
from 13 to 59 nm, which overlaps the stripe wherever the pin is level
with one. Of the 210 signal pins of a macro, 52 are level with a stripe
and 26 more touch one.

The 8 nm floorplan reproduced the fault: 27 markers, 21 of them on M4 in
sets of three at seven pins, all level with a stripe (rdata_out[32] and
wdata_in[35] of bank 2, rdata_out[16], [40] and [56] of bank 11,
rdata_out[16] of bank 13 and rdata_out[48] of bank 15). At each the
router had put a V4 on the inside track and extended its M4 to 84 nm to
meet the minimum area. The via shorts to the stripe, and the extension
ends 16 nm from the obstruction, which gives the spacing and end-of-line
markers::

  violation type: Short
      srcs: net:_0611_ net:VSS
      bbox = (40.5840, 5.1960) - (40.6200, 5.2200) on Layer M4
  violation type: Metal Spacing
      srcs: net:_0611_ inst:g_bank\[2\].u_bank.u_sram.u_macro
      bbox = (40.6200, 5.1960) - (40.6360, 5.2200) on Layer M4

The outside track is the only M5 track that reaches the pins from the
channel, and it carries the access vias of the neighbouring pins. At
bank 2 it held 120 wires and vias of other nets between rdata_out[32]
and the M6 turn of that net 9.7 um higher. The inside track is open over
the whole macro, since the macro obstructs M1 to M4 only, so the router
took it for the climb.

The move of the pairs did not remove the cause. Only banks 5 and 15
moved, by exactly one M5 pitch, so their pins kept the same place
against the M5 tracks, and the macro grid's M5 straps moved with them
(the nearest stays 0.74 um from the pin edge). Banks 2, 11 and 13 stand
at the same place in both floorplans. The markers went away because the
routes around them changed. The released layout has the same geometry
at every macro. Its router reached 466 of the 832 level pins and 235 of
the 416 touching pins by V4 on the outside track, none on the inside
track, and nothing in the flow kept it from the inside track.

Fix
---

The route stage now adds V4 blockages to each SRAM before the detailed
route, between the pin column and the M4 obstruction, over each supply
stripe's rows widened by the M4 spacing. The rows, the gap and the
orientation are read from the macro's LEF shapes, which gives 83
blockages on each macro. The blockages are set by
``sram_stripe_via_blockage``, which is on for the derivative's 1.2 GHz
grade and off for the released designs, the block in both grades and
the derivative at 1.0625 GHz, whose layouts routed clean without them
and would move (see Results). The merged GDS carries none of them, and
no V4 shape of the final layout touches one.

Note that the router changes how it reaches every SRAM pin once any V4
blockage exists. One 0.1 um blockage at the die corner, far from any
macro, cleared the 8 nm route's M4 markers too, and with it all but one of
the level and touching pins were reached on M4 instead of by V4. To separate
the two effects, M5 blockages over the inside track in the same rows
were tried on the 8 nm route: the pins were reached as before (416 level
pins by V4 on the outside track), and no M4 marker was left at them, so
blocking the via sites alone removes the fault. That trial left four M5
markers against the blockages, which is why V4 is blocked instead.

Results
-------

.. list-table::
   :header-rows: 1

   * - Route
     - Markers at SRAM pins (M4)
     - Markers between pair backs (M1 to M3)
     - V4 at SRAM pins, outside / inside track
   * - 8 nm, no blockage
     - 21
     - 6
     - 761 / 7
   * - 8 nm, V4 blockages
     - 0
     - 6
     - 91 / 0
   * - 8 nm, one V4 blockage at the die corner
     - 0
     - 6
     - 94 / 0
   * - 8 nm, M5 blockages over the inside track
     - 0 (and 4 on M5 at the blockages)
     - 6
     - 758 / 0
   * - Release 2.0 floorplan, no blockage (release layout)
     - 0
     - 0
     - 858 / 0
   * - Release 2.0 floorplan, V4 blockages, to final
     - 0
     - 0
     - 99 / 0

The markers between the pair backs are the obstruction spacing that the
one-pitch move fixes, which stays. With the blockages the release
floorplan routed, went through the ECO and reached the final stage with
no router marker, and the final check found 0 routing and 0 antenna
violations. The flow's ECO figures were +18.5 ps of setup at SS and
+11.2 ps of hold at FF (release 2.0: +17.9 and +11.2). Sign-off's
routing, DRC, LVS and slack checks passed on the new layout, with
+21.2 ps of setup and +11.3 ps of hold (release 2.0: +20.7 and +11.3)
and 353,560 um of wire (353,785).

With the blockages the derivative's final DEF moves: its sha256 is
2121102590bd... against release 2.0's 8f6501867f88.... Every stage up
to global routing and the hand-off LEF abstract are equal to release
2.0's byte for byte. Since that layout is signed off and holds no
marker, the derivative's first grade keeps release 2.0's layout and
routes without the blockages, and the block's final DEFs of both grades
stay equal to their releases (ee228ddcf81a... and 05dec922bd2d...).
The 1.2 GHz grade of the derivative routes with them from its first
build. Its detailed route ended with no marker (314 in the first pass,
2 in the third), and its ECO and final layout with none (record
"Closure of the derivative's 1.2 GHz grade").

Not checked
-----------

The three M6 shorts of the first route did not come back in the 8 nm
run and were not looked into. The block and the derivative's first
grade have the same macro geometry and keep their released layouts
without the blockages, so the hazard stays latent in them until their
next full build, which should turn the setting on. The router's own
reason for the inside track is inferred from the layout only. On the
release 2.0 floorplan with the blockages, sign-off ran only the
routing, DRC, LVS and slack checks.
