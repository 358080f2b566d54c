Clock tree, routing and closure of the 2,048-group derivative
=============================================================

The derivative went from its first placement (record "Floorplan and
first placement of the 2,048-group derivative") through the clock tree,
global and detailed routing, the routed-layout ECO and the final stage
with ``make final BLOCK=falakro_agg_2k`` at 4 threads. Sign-off's timing
and layout groups judged each routed layout (runs close-2k-1 and
close-2k-2), then its logic and deck groups. Three faults were found
and fixed at their causes. Each change to a shared script was checked
to leave the block's final DEFs equal byte for byte in both grades.

SRAM clock pins counted by query
--------------------------------

The clock tree stage, the flow library and the SRAM clock trims
expected two clock pins for each of eight SRAMs (``2 * lane_count``),
and stopped on the derivative's 32. They now count two for each SRAM
found, and the clock tree stage stops if the port gates found are not
exactly that many.

Macro pairs 8 nm apart
----------------------

The first detailed route ended with 39 markers: 6 between the backs of
bank pairs 4/5 and 14/15 on M1 to M3, 30 on M4 at SRAM pins, and 3 M6
shorts, and the ECO stage then stopped, since extraction failed on 15
shorted nets. The macro is 8 nm over a whole number of M5 pitches, so a
mirrored pair that keeps both pin edges at the set offset from an M5
track stands 8 nm or 56 nm apart, and at 8 nm the macros' obstructions
break their 18 nm spacing. The floorplan now moves a mirrored bank one
more pitch east where the gap would be under the obstructions' spacing
(read from the technology), so every pair is 56 nm apart, and the
floorplan check holds each pair gap to at least 20 nm. The routed trial
that the review asked for (row G1) was this one. The next route had no
marker. The 30 M4 markers at the SRAM pins went away with the moved
floorplan, and their cause was not found. The router had put V4 vias on
the M5 track 36 nm inside the pin edge, whose M4 enclosure reaches a
macro supply stripe at 48 nm where a pin is level with one. This could
come back on another placement.

SRAM port gates beside their bank gates
---------------------------------------

With the port gates on their column's tap, as in the block, the skew
report found four SRAM clock pins of banks 3 and 15 leading their
bank's registers by 1.4 to 2.3 ps at FF, against 1 ps allowed, with
every size and flavor of gate and buffer tried. The derivative's taps
carry up to 294 sinks, so the tree builder put most bank gates behind a
leaf buffer, and the SRAM branch was one buffer level shorter than the
register branch, with another ratio of SS to FF delay. A gate left
where placement had put it, 11 um from its pin, made the pin trail its
registers instead.

The derivative now moves each SRAM port gate beside its bank's gate and
hangs it on the net that drives that gate (``sram_port_gate_parent
bank``). The ECO repairs then pushed bank 5's gate 4.7 um aside when a
port gate grew, which made bank 5's registers 2 to 3.6 ps later than
the trims had sized the SRAM clocks for, so with this setting the ECO
stage holds the clock cells and port gates in place through its
repairs. The block keeps its gates on the taps, since the hold on every
build moved one hold buffer of the 1.2 GHz grade.

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage (flow log)
     - Setup at SS
     - Hold at FF
   * - Clock tree
     - -11.3 ps
     - -35.1 ps (-50.9 at SS)
   * - Clock-tree repair
     - +24.2 ps
     - +10.1 ps
   * - Global route, before repair
     - -22.5 ps
     - +1.3 ps
   * - Global route, after repair
     - +18.0 ps
     - +10.1 ps
   * - ECO, after repair
     - +17.9 ps
     - +11.2 ps
   * - Final
     - +17.9 ps
     - +11.2 ps

The worst path after the clock tree was ``g_bank[2].u_bank.u_gate.u_icg``
ENA at -11.3 ps, since the bank gate's clock arrives early. Before the
repair at global route it was ``u_drain.out_sum_q[36]`` at -22.5 ps, on
the long read-data wires through the 16:1 select, which sizing fixed.
Hold repair added 2,702 buffers after the clock tree and 778 at global
route, most at the scan inputs. Global routing had no overflow.

.. list-table::
   :header-rows: 1

   * - Figure
     - First route
     - Gap fixed, gates on taps
     - Final
   * - Router markers
     - 39
     - 0
     - 0
   * - Sign-off setup at SS, hold at FF
     - not reached (ECO stopped)
     - +32.7, +11.1 ps
     - +20.7, +11.3 ps
   * - SRAM clock pins off their bank's registers
     - not reached
     - 4 (1.4 to 2.3 ps early at FF)
     - 0 (largest lead 0.76 ps)
   * - Sign-off clock skew
     - not reached
     - 39.3 ps
     - 35.2 ps

The accumulate loop fell from +32.7 to +20.7 ps when the SRAM pins
stopped leading their banks, about the 23 ps of the plan. The final
sign-off of the timing and layout groups passed 14 checks:

.. code-block:: text

   die_area_um2=16796 core_area_um2=16447 cell_area_um2=5668.8 wire_length_um=3.5379e+05 power_mw=78.418
   period_ns=0.941 setup_slack_ns=0.020666 hold_slack_ns=0.011328 timed_endpoints=31598 exceptions=12

Its worst setup path is bank 13's accumulate loop (SRAM to
``w_sum_q[16]``) and its worst hold path ``u_regs.radix0_q[5]`` to
``radix2_q[11]``. IR drop was 1.11% on VDD and 0.67% on VSS. The layout
has 38,097 placed cells (36,942 design cells and 1,155 spare cells),
SLVT is 5.66% of the design cells, no bit-slice register moved and the
farthest cell lies 24.3 um from a complete cluster. The logic and deck
groups (size, structure, equivalence, crossings, LVS, DRC and the RTL
check) passed. The RTL check rests 438 of 23,990 compare points on
random cycles, the DRC deck ran on 37 of 182 windows, and LVS traces
metal to the cell pins, with no device extraction for ASAP7.

The first two runs of the power and IR checks failed, because the
closure's checkout still held release 1.3's bench, which expects bits
15:10 at zero. With the 2.0 bench they passed. The derivative's full
sign-off from the main line is in the release record.
