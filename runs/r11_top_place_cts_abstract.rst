R11: top placement on the abstract of the slice with its tree
==============================================================

The slice's abstract written after its clock tree (178.038 by 57.24 um) moved
the floorplan: the die is now 386.3 by 400.14 um, and the southeast column
starts at x = 193.152 um. This abstract gives the slice's insertion delay as
232 to 323 ps at the slow corner (mean 278 ps) and 147 to 218 ps at the fast
corner. Every slice figure below rests on it, so all are estimates.

Cause
-----

With an ideal clock, every slice output looked late by the slice's own
insertion delay and every slice input early by as much, because the
abstract's arcs start at its clock pin. On the first try the placement's
setup repair spent its effort on slice outputs that were in fact met, and
left the configuration bus and the southeast headers slow.

Fix
---

Before the tree, the slices' clock pins now get the clock early by the mean
insertion delay (``slice_early_clock`` in ``flow/top/slice_clock.tcl``), as
the trunk will give it to them, in the timing-driven global placement, in
the setup repair that now ends placement (``flow/top/place_repair.tcl``) and
in the report. Slice budgets are measured from the clock at the slice's
registers. The violation log's saturating drop counter now decides
saturation from the count's top bits and a 4-bit sum instead of the adder's
carry out, the same function by exhaustive comparison, and the top's bench
still passes all sixteen items.

.. image:: images/r11_top_placed.png
   :width: 400

Results
-------

From ``make top-place`` (``3_place_top_timing.rpt``)::

  setup WNS -101 ps, TNS -29534 ps
  setup WNS of the top's own paths -61 ps, at u_violation_log.g_entry[4].u_entry.q[7]/D
  slice budgets missed: 1 u_slice4 cfg_ready 297

.. list-table::
   :header-rows: 1

   * - Figure (slow corner, placed)
     - Before repair, placed-slice abstract
     - R11
   * - Worst slack, the top's own paths
     - -195 ps
     - -61 ps
   * - Worst slack through slice arcs
     - not judged
     - -101 ps
   * - Header arrival, southeast slices (budget 700 ps)
     - 666 to 709 ps
     - 652 to 658 ps
   * - Configuration data, r4 and r5 (750 ps)
     - 776 to 778 ps
     - 712 ps
   * - Command strobes, worst slice (450 ps)
     - not measured
     - 432 ps
   * - ``hdr_ready`` leaves by, southeast (270 ps)
     - 209 to 225 ps
     - 341 to 366 ps
   * - ``cfg_ready`` leaves by, worst slice (320 ps)
     - 179 ps
     - 297 ps (``u_slice4``)
   * - Cells (taps excluded)
     - 23,383
     - 23,704

What limits it
--------------

The top's own worst paths run from the output registers in the east strip
to the violation log at the west end of the hub slot: about 330 ps of wire,
then the rotating priority and the entry mux. R13 tried a box of its own for
the log at the east end of the slot, and lost.

The slice arcs ask for inputs well ahead of the budgets that the slice was
closed against: 605 to 611 ps for configuration data (budget 750), 555 to
576 ps for southeast headers (700) and 345 ps for the command strobes (450),
all counted from the slice registers' mean clock. So the worst slack through
the slice arcs is -101 ps while every input budget is met. Either the slice
misses its own input budgets by 100 to 140 ps at this stage, or the abstract
counts the clock tree path against the capture (the timer subtracts the
shortest tree path, 232 ps, as "macro clock tree delay" on every capture).
This was not settled here.

The only budget missed is ``u_slice4``'s ``cfg_ready``, which the register
gathering all eight reaches 23 ps late.
