R28: top with the new grid, port-leaf balance and FastRoute, judged at global route
==================================================================================

R28 places and clocks the top on the abstract of R26's routed slice, with
every top change of this round: the slice instances at the 5% derate, one
VDD and VSS M7 pair over each slice column, the port registers' leaves
balanced after the tree, and FastRoute with an empty layer above M7 in place
of CUGR. It is a run to judge ideas at placement, tree and global route; it
was not routed in detail, because the slice it stands on is not the one that
signs off (R27 follows it). Four threads to the tree, eight for the global
route.

Placement
---------

R22's flow stopped twice in its second global placement (the pass around the
fixed hub box and east strip), with an invalid step (GPL-0305). The pass
cannot bring the cells tied to the fixed box and strip below about 19%
overflow, and its density penalty grows until it breaks; R22 had ended the
same pass on a divergence and gone back to its snapshot at 19.5%. The pass
now stops at 20%. Kept, the buffers of its first timing round (taken at 63%
overflow) no longer fitted the spread cells, and the resize step found 7,609
slow nets and added 14,800 buffers (setup -1,830 ps before the placement
repair), so its timing repairs stay virtual. Two other tries were dropped: a
pass without timing weights (-583 ps before the placement repair) and a
second timing round at 25% overflow (19,581 buffers, detailed placement
failed on four of them).

::

  placement repair, start:  WNS -623.8 ps, 1,097 endpoints (R22: -206.2 ps, 58)
  placement repair, final:  WNS -110.9 ps, 285 endpoints  (R22: -64.3 ps, 4)
                            worst u_slice5/cfg_wdata[135], a slice budget

The placement is worse than R22's: the resize step still adds about 12,000
buffers against R22's 480, because the first pass's kept buffers no longer
match the second pass's cells. What the second pass should keep is the open
question of this stage.

Clock tree
----------

::

  [INFO FLW-7167] Port leaves within 89 ps, 38 delayed.
  [INFO FLW-7167] Port leaves within 61 ps, 14 delayed.
  [INFO FLW-7167] Port leaves within 44 ps, 11 delayed.
  [INFO FLW-7167] Port leaves within 35 ps, 0 delayed.
  [INFO FLW-7162] Slice registers 0 ps after the top's registers.

After the tree and its repair the estimate reads setup +0.1 ps and hold
+15.0 ps (1,553 hold buffers).

.. image:: images/r28_top_cts.png
   :width: 500

Global route
------------

FastRoute with the empty ceiling routed R22's placement with no overflow. On
R28's placement it ends at 245 after 30 congestion iterations (M6 162, M7 28,
M5 27, M3 23, M4 5), and the flow stops there (GRT-0116). Every overflowing
gcell lies between x 200 and 240 um and y 100 and 140 um: the central channel
between ``u_slice1``'s east edge and ``u_slice7``'s west edge, below the hub.
171 of them have no capacity at all on their layer, which is where routes
reach pins inside a slice's obstructed edge. A run with congestion allowed
was used only to read the repair on the global routes.

Not done
--------

No detailed route and no sign-off. The next top run starts from the final
slice's views and has to clear the central channel at ``u_slice7``'s west
edge first.
