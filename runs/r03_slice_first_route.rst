R03: slice, first route to GDS
===============================

The slice with ``SKID_DEPTH`` 16 (14,024 cells at synthesis) on a 172.044 by
57.24 um die went through the whole flow at eight threads: synthesis, floorplan,
placement with scan, the clock tree with the SRAM clock pins joined after it,
global and detailed routing, and GDS.

.. image:: images/r03_slice_routed.png
   :width: 600

::

    global route:  Total overflow 0, 25.23% of resources used, 175,014 um
    global route:  wns max -13.26, tns max -135.45
    finish:        wns max -19.96, tns max -54.05
    detailed route: 0 violations, 0 antenna violations
    Design area 5887 um^2 63% utilization.

Global routing had no overflow on M2 to M6, and detailed routing ended
clean. Utilization rose from 51% at the floorplan to 63% after routing, mostly
from repair buffers (58% after placement repair, 59% after the tree).

What failed: setup at SS misses by 20 ps on four endpoints, the paths from the
port and class register in R1 to the lookup registers of cycle 1. Hold was not
judged by the flow; sign-off (R04) measured it.
