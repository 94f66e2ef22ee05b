R16: top placement with the hub box moved east, rejected
========================================================

A first global route of R15's placement with CUGR (see R17) showed the worst
overflow at the west end of the hub slot, where every west result, the
configuration bus and the APB turn from the central channel into the hub,
and where the hub box also sat. R16 moved the box 36 um east and gave its
cells a quarter of its area instead of a third, then placed the top again on
the routed slice's views (R14), at six threads.

.. image:: images/r16_top_box_east.png
   :width: 400

The violation log got closer to the output registers that feed it, but the
configuration bus and the command strobes got 30 to 50 ps longer, and the
budgets that R11 had met were missed::

  [INFO FLW-7130] Hub box 229.158, 143.100, 312.132, 199.800 um: 1650 registers and clock gates by name, 5686 cells by connection, 1176 um2.
  setup WNS -138 ps, TNS -29712 ps
  setup WNS of the top's own paths -51 ps, at hdr_ready[6]
  slice budgets missed: 8 u_slice1 command 473, u_slice3 command 463, u_slice4 command 481,
    u_slice4 config 752, u_slice4 cfg_ready 248, u_slice5 command 482, u_slice5 config 752, u_slice6 hdr_ready 239

.. list-table::
   :header-rows: 1

   * - Figure (slow corner, placed)
     - R11, box at the west end
     - R16, box 36 um east
   * - The top's own paths
     - -61 ps (violation log)
     - -51 ps (``hdr_ready[6]``)
   * - Slice arcs
     - -101 ps
     - -138 ps
   * - Command strobes, worst (budget 450 ps)
     - 432 ps
     - 482 ps
   * - Configuration data, worst (750 ps)
     - 712 ps
     - 752 ps
   * - ``cfg_ready`` leaves by, worst (320 ps)
     - 297 ps
     - 248 ps

The box went back to the west end. The routed top (R17) keeps R11's
placement, and the log's own path is shortened in the RTL instead, by a
register on the log's inputs. The detailed router later routed R11's
placement down to 16 violations (R17), though CUGR's detours around the
hub's west end cost that layout its timing.
