R20: top placed on the slice of R18, at the outline of RTL freeze
=================================================================

R20 synthesizes the top with the log's input register, reads the views of
R18 (written one corner per session), and places the top at six threads. The
floorplan follows the slice's size, so the die is the one that the
specification derived at RTL freeze::

  [INFO FLW-7102] Slice 204.768 x 57.240 um, die 439.776 x 400.140 um with the northeast quarter cut out.
  setup WNS -168 ps, TNS -52357 ps
  setup WNS of the top's own paths -111 ps, at vec_ports[352]
  slice budgets missed: 9 u_slice4 config 804, u_slice4 cfg_ready 297, u_slice5 config 804, u_slice6 header 709,
    u_slice6 cfg_ready 277, u_slice6 hdr_ready 230, u_slice7 header 703, u_slice7 cfg_ready 280, u_slice7 hdr_ready 218

.. image:: images/r20_top_freeze_outline.png
   :width: 400

The top floorplan check passes all 73 items, once it leaves the log's input
registers out of the hub's registers as the box script does.

.. list-table::
   :header-rows: 1

   * - Figure (slow corner, placed)
     - R19c, slice of R14
     - R20, slice of R18
   * - The top's own paths
     - -75 ps
     - -111 ps
   * - Configuration data, worst (750 ps)
     - 777 ps
     - 804 ps
   * - Southeast headers (700 ps)
     - 689 ps
     - 709 ps
   * - ``cfg_ready`` needed by, worst (320 ps)
     - met
     - 277 ps

Every slice is 26.7 um wider, so each route from the hub to a west slice's
far end and from the west edge to the southeast slices grows by as much, and
the budgets that were nearly met at 178 um are now missed. Only placement ran;
the next pass takes it from here, with the reset and budget work that R19
lists.
