R10: top, scan flops, hub box and the APB read mux
===================================================

This run put scan into the top and drew the hub's cells together, still on
the abstract of the placed slice (165.996 by 57.24 um, ideal clock). Its
figures on the top's own paths stand, because no slice pin lies on them. The
slice boundary was judged again in R11 on the new abstract.

Scan
----

After the floorplan, ``flow/top/scan_swap.tcl`` turned 2,315 of the top's
2,321 DFFHQN into SDFH and kept the six synchronizer first stages plain. After
global placement ``flow/top/scan_stitch.tcl`` built chains 32 to 34 from the
``clk`` flops and chain 35 from the ``pclk`` flops::

  [INFO FLW-7123] Swapped 2315 flops to SDFH, kept 6 first stages: ...
  [INFO FLW-7141] Scan chain 32: 742 flops
  [INFO FLW-7141] Scan chain 33: 743 flops
  [INFO FLW-7141] Scan chain 34: 743 flops
  [INFO FLW-7141] Scan chain 35: 87 flops

A first try ran the flow with ``scan_en`` left free, as the slice does, at
the scan ports' nominal 50 ps. Its tree to 2,315 SE pins across the L took
1.1 ns, and the flow then chased shift paths at 1 GHz (worst -199 ps at the
log's SE pins) that the shift mode times at 10 ns. The flow now reads the
functional constraints, with ``scan_en`` held at 0.

Hub
---

On R06 the register file's registers lay from the south strip (y = 1.6 um)
to the hub (y = 152 um) and from the central channel to the east strip. The
read mux path crossed the L twice::

  u_register_file.command_address[3] ... wire34793 ... wire33031 ...
    u_register_file.response_rdata[6]/D     slack -185 ps (R06)

The first fix was a fence region for the hub's modules. The global placer
failed on it: in the L-shaped core it counts the notch as fixed area inside
the region and sets the region's density below zero, and the region never
converged::

  [INFO GPL-0015] Region area:                  3103.152 um^2
  [INFO GPL-0017] Fixed instances area:        36030.329 um^2
  [INFO GPL-0019] Utilization:                    -3.320 %
  [WARNING GPL-0302] Target density 0.5500 is too low for the available free area.
         390 |   1.0851 |  4.883485e+05 |   +0.10% |  1.78e-03 |  (hub)

We stopped that run and moved the hub's cells ourselves after global
placement (``flow/top/hub.tcl``), into a box at the west end of the hub slot,
each keeping its rank in x and y. The first version took only cells named
after the hub's modules and the gates whose loads were all hub cells. The
register file's state flops, which synthesis renames, and the decode gates
that they feed stayed where global placement had put them, in the channel
between ``u_slice6`` and ``u_slice7``, and the read mux got worse (-331 ps).
With those flops joining by connection, and a flop's own looped scan input
not counted as a load, the box holds 1,649 registers and clock gates and
5,515 to 5,718 gates, and every path inside the hub is met.

.. image:: images/r10_top_hub_box.png
   :width: 400

The picture is the resized placement before legalization: the hub box is the
dense block at the west end of the hub slot, and the scattered repeaters over
the notch are legalized into the core by the next step.

.. list-table::
   :header-rows: 1

   * - Figure (slow corner, placed, ideal clocks)
     - R06
     - R10
   * - Worst slack, APB read mux (``response_rdata``)
     - -185 ps
     - +178 ps
   * - Worst slack of the top's own paths
     - -185 ps
     - -195 ps, core reset to the east output registers
   * - Violation log entries
     - met
     - met
   * - ``vec_link_up`` to its port
     - -72 ps
     - -61 ps
   * - Register file's registers, extent
     - 200 by 150 um
     - 61 by 57 um

Left open
---------

Two kinds of top paths still missed before setup repair: the core reset from
its synchronizer in the hub to the output registers in the east strip
(-195 ps, a fanout of 2,300 buffered for slew alone) and ``vec_link_up`` to
its port (-61 ps). Both are repaired at placement from R11 on. The slice
boundary was not judged on this abstract.
