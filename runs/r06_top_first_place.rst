R06: top, first placement on the slice abstract
================================================

The L outline was built from the slice LEF of R01 (165.996 by 57.24 um):
a 362.232 by 400.14 um bounding box with the northeast quarter cut out, a
5.4 um west strip, a 9.7 um central channel and row channels of 9.4 to 9.5 um.
Six slices stand in the west column and two in the southeast, with r0, r2 and
r4 mirrored. Synthesis gave 9,003 top cells, and placement 19,904, of which
about 11,560 are repeaters and port buffers on the long buses.

.. image:: images/r06_top_placed.png
   :width: 400

Timing is not judged on this run. The abstract was written from the placed
slice with an ideal clock, so every capture inside a slice sees 0.5 to 1.8 ns
of clock-pin delay in its arcs (setup WNS -851 ps overall). On the top's own
paths the worst slack is -185 ps, the APB read mux in the register file, whose
registers are spread over the hub slot with about 500 ps of repeated wire.

Port budgets seen from the top:

.. list-table::
   :header-rows: 1

   * - Interface
     - Slice budget (ps)
     - West slices
     - Southeast slices
   * - Header data arrival
     - 550
     - 386 to 401
     - 652 to 704
   * - ``hdr_valid`` arrival
     - 550
     - 406 to 524
     - 685 to 713
   * - Configuration arrival
     - 500
     - 336 to 782
     - 437 to 438
   * - Credit arrival
     - 600
     - 104 to 361
     - 83 to 84
   * - Results leave by
     - 350
     - met, 98 ps spare or more
     - met

Next: the header and configuration budgets of the far slices need either a
register stage in the top's routes or budgets of about 750 and 800 ps, which
the slice can take; the hub registers need a placement region; and the top
needs an abstract written after the slice's clock tree.
