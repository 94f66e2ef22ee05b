R01: slice, first synthesis and placement
==========================================

The first full-size synthesis of ``irt_slice`` (``SKID_DEPTH`` 12) gave
13,187 cells and 4,282 um2 of standard cells, about half of the 24,000 cells
that the plan expected. The core was sized from it at 52% utilization with the
SRAMs included, 165.996 by 57.24 um, with the five SRAMs upright in facing
pairs along the north edge.

Placed timing at SS met setup with 67 ps to spare. Hold missed by 5.8 ps at the
window SRAM's data inputs, as expected before the clock tree and hold repair.

::

    tns max 0.00
    wns max 0.00
    worst slack max 67.40
    worst slack min -5.80   u_config/write_data[117] -> u_window/u_macro/wd_in[117]

Outcome: the floorplan and the pipeline hold at placement. Because the slice is
far below 24,000 cells with ``SKID_DEPTH`` at 12, the parameter was set to its
upper limit of 16, which gave 14,024 cells (R03). The slice stays below the
plan's estimate with the parameter at its limit, and nothing was added to make
up the difference.
