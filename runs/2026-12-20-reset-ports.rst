Reset paths to the port handshakes
==================================

The port handshakes ``row_ready``, ``drain_tvalid`` and ``apb_pready``
must come straight from registers, so that no reset reaches a
neighbour's capture window without a register on the way (review
finding R15). ``make check-reset-ports`` counts every path, timed or
not, from ``core_rst_n`` and ``apb_rst_n`` to these outputs in the
latest placed or routed database, with the functional constraints, and
fails on any.

On the placed design of commit 2b9077f (RTL c8c259b)::

  core_rst_n   to row_ready      0 paths
  core_rst_n   to drain_tvalid   0 paths
  core_rst_n   to apb_pready     0 paths
  apb_rst_n    to row_ready      0 paths
  apb_rst_n    to drain_tvalid   0 paths
  apb_rst_n    to apb_pready     0 paths
  no path from a reset port to a handshake output

The same count with constraints that create only ``core_clk``, and so
hold no input at a constant, also found no path.

Seen to fail
------------

The scan outputs are gated by ``scan_en`` (commit 2b9077f), which is a
real path from an input to an output. With constraints that create only
``core_clk``, the script was pointed at that pair and exited with 1::

  scan_en      to scan_out[0]    1 paths
  FAIL 1 paths from a reset port to a handshake output

Unchecked
---------

The count runs on one database with the functional constraints. It says
nothing of the delay from a reset's assertion to the handshake
register, which the reset bounds in the constraints cover.
