Lane queue clock gates, a trial not taken
=========================================

After the SRAM port gates, the largest share of register power on the
workload at 1.2 GHz was the lane queue (``queue_entry_q``,
``queue_bank_q`` and ``queue_measure_q``, 4 entries of 42 bits in each
of 8 lanes), about 1.15 mW. The entries run on the lane clock, which the
workload opens in most cycles, while each entry loads in about 14% of
them. The trial gave each entry its own gate, fed by the core clock,
with the registered part of the entry's push as enable
(``row_valid_q & row_q[80] & (write_pointer_q == k)``). That enable lies
within the lane gate's, and the data condition stayed as it was. The
trial was built in a scratch checkout of commit bfcf5de with its own
build folder, at 4 threads.

.. list-table::
   :header-rows: 1

   * - Figure, 1.2 GHz
     - Without the gates (run of commit bfcf5de)
     - With the gates (trial)
   * - Workload power
     - 57.78 mW
     - 56.71 mW
   * - Lane registers
     - 2.76 mW
     - 1.86 mW
   * - Clock gates
     - 0.24 mW
     - 0.28 mW
   * - Setup at SS, hold at FF (flow, after the ECO)
     - +26.9 ps, +10.1 ps
     - +26.4 ps, +10.9 ps
   * - Hold cells
     - 1,815
     - 2,343
   * - Skew at SS and FF
     - 20.1 and 13.4 ps
     - 27.9 and 20.2 ps
   * - SRAM clock pins off their bank's registers
     - 0
     - 2 (bank 5 at FF, 1.6 and 1.8 ps early)
   * - Mutants caught, all and control
     - 29 of 30, 19 of 20
     - 28 of 30, 18 of 20

The bench, ``make replay`` (with the bound assertions of that commit
left out, since they predate the port gates), the equivalence proof and
the scan, reset and SLVT checks passed. The saving matched the estimate
of 0.9 mW for the registers.

The trial was not taken. The tree builder put 28 of the 32 entry gates
behind leaf buffers of their own, and two lanes' gates on the next
column's tap, so the queue registers arrived 2 to 10 ps after the rest
of their lane at SS and hold repair added 528 cells. It also put a leaf
buffer ahead of bank 5's gate, which moved that bank's registers 17 ps
later, and the trim could not bring bank 5's SRAM pins after them at FF.
Hanging the entry gates on their lane's tap would need the clock tree
stage to treat them as it treats the SRAM port gates. Two new survivors
come from the overlap of the gate's enable and the data condition. For
1.9% of the block's power, and with both grades' targets met without
it, that change was left for a later release.

Not checked
-----------

- The trial was not signed off as a whole, and the 1.0625 GHz grade was
  not built with it.
- No control build of the trial's scripts without the RTL change was
  made to prove that the entry gates moved bank 5's tree.
