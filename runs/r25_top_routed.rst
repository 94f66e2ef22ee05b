R25: R22's top routed to GDS and signed off
===========================================

R25 takes R22's placement on through the tree, CUGR's global route, the
detailed route, fill, the final report and the GDS, at eight threads, on
R18's slice views, and merges the layout of R24's slice (after its closing
ECO). Sign-off reads R24's views one corner a session
(``build/slice_views_r24``) with ``-D work``, ``-D slice_work`` and
``-D slice_views``.

Route
-----

After the tree (R22 record): setup -2 ps, hold +7 ps. CUGR left 5,540 units
of overflow (R17: 8,563). The detailed router went from 7,110 violations
after its first pass to 11 after 64 passes, in 2 h 6 min at eight threads
and 17.7 GB (R17: 11,719 to 16 in 2 h 34 min): seven shorts, three metal
spacing and one end-of-line spacing, all at ``u_slice5``'s west edge where
top wires reach its pins.

.. image:: images/r25_top_routed.png
   :width: 400

Timing
------

``make top-report TOP_STAGE=6_final``, slow corner, extracted::

  setup WNS -204 ps, TNS -1366 ps
  setup WNS of the top's own paths -38 ps, at u_violation_log.tag[99]$_SDFF_PN0_/D
  hold WNS -76 ps, TNS -1104 ps

The worst path runs from ``u_slice0/res_ports[22]`` to its register in the
east strip; two of its stages drive 76 fF and 48 fF, 420 ps and 194 ps, on
routes that CUGR sent the long way round. No repair runs after the global
route, since the resizer cannot read CUGR's routes (R17), so these nets
keep their placement-time buffering; the top's closing ECO is the stage
that repairs them.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Check
     - R17 (R11's placement, R14's slice)
     - R25
   * - Setup, SS
     - -1,155 ps, 1,522 endpoints
     - -194 ps, 21 endpoints; ``hdr_ready[7]`` -92 ps
   * - Hold
     - -42 ps
     - -78 ps at FF, 90 endpoints, the scan inputs into ``u_slice7``
   * - Pins over 100 ps of slew, SS
     - 4,507
     - 1,256, worst 1,054 ps
   * - ``pclk`` tree, port skew
     - no tree; 101 ps
     - built; 50.5 ps at FF on 21 of 726 port registers (50 ps)
   * - LVS
     - 5 shorts
     - passes
   * - RTL match, gate-level simulation
     - fail (layout before the log's input register)
     - pass
   * - IR drop, VDD and VSS
     - 2.24%, 2.34%
     - 1.78%, 2.26%
   * - Router violations
     - 16
     - 11
   * - Slice LEF against the layout's
     - 12 differences
     - 12 differences: R18's abstract ends its obstructions at 56.939 um,
       R24's at 57.029 um
   * - DRC (361 of 1,804 windows)
     - 1 marker
     - passes

::

  SIGNOFF FAIL irt_top (not signed off): 18 passed; failed: gatesim, rtl, drc, lvs, record;
    open: macros, routing, ir, slack, clocks, electrical, levels

``gatesim``, ``rtl``, ``drc`` and ``lvs`` fail only on their pending rows,
which R25 clears and which are now removed; ``record`` fails because the
recorded figures are still R17's, and is listed as pending. ``levels`` is
open because the slice's own run (R24) is not a pass. The project's checks
on R25 pass: SLVT 0.0%, hold buffers 3.5% (1,324), widest channel 9.74 um.

What limits the top now is the missing repair after the global route: the
nets that CUGR lengthened keep the buffering of the placement, and the
hold misses on the scan inputs into ``u_slice7`` were never repaired
against extracted parasitics. The next pass runs the top's closing ECO
(``make top-eco``) on this database, and builds the top on the views of the
slice that it signs off with.
