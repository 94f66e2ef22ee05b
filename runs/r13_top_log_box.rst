R13: a box of its own for the violation log (rejected)
=======================================================

R11's worst top paths ran from the output registers in the east strip across
the hub slot to the violation log, about 330 ps of wire. R13 split the hub
into two boxes: the register file, APB bridge and reset synchronizers at the
west end of the slot, with the register that gathers the slices'
``cfg_ready``, and the log (1,260 cells, 257 um2) at the east end beside the
output registers. Everything else was as in R11, on the same abstract of the
slice with its tree::

  [INFO FLW-7130] Hub west box 194.158, 143.100, 242.743, 199.800 um: 6074 cells, 918 um2.
  [INFO FLW-7130] Hub east box 356.580, 143.100, 370.196, 199.800 um: 1260 cells, 257 um2.
  setup WNS -115 ps, TNS -14974 ps
  setup WNS of the top's own paths -79 ps, at u_violation_log.g_entry[7].u_entry.q[3]/D
  slice budgets missed: 2 u_slice6 cfg_ready 167, u_slice7 cfg_ready 174

.. list-table::
   :header-rows: 1

   * - Figure (slow corner, placed)
     - R11, one box
     - R13, two boxes
   * - Worst slack, the top's own paths
     - -61 ps
     - -79 ps
   * - Worst slack through slice arcs
     - -101 ps
     - -115 ps
   * - TNS
     - -29.5 ns
     - -15.0 ns
   * - Slice budgets missed
     - 1 (``u_slice4`` ``cfg_ready``, 297 ps)
     - 2 (southeast ``cfg_ready``, 167 and 174 ps)

The worst top path still ended in the log, and the southeast slices'
``cfg_ready`` now reached the gathering register, placed in the west box,
150 ps late. Neither path was traced further. The flow went back to one box.
No picture was kept, and the run went no further than placement.
