R32: the southeast copy of the configuration bus over u_slice7
==============================================================

R30's route stalled in the central channel beside ``u_slice1`` and
``u_slice7``. Every configuration bit there is one net from its staging
register to all eight slices, and the resize step split each tree wherever
its Steiner points fell, so the copy for ``u_slice6`` and ``u_slice7`` came
down the central channel together with the west column's, beside the headers
of link 7 and the results of ``u_slice1``. That is about 620 wires for about
620 vertical tracks.

Fix
---

Before global placement, every net that reaches the configuration pins of
both southeast slices and of at least one other gets a BUFx4 for the two
southeast slices, placed in the two rows at the hub slot's south edge just
above their pins (``flow/top/southeast_buffers.tcl``). From there the wire
crosses ``u_slice7`` on M7 straight to the r0/r1 channel. The buffers stay
where they are through global placement and are legalized with the rest.

::

  [INFO FLW-7191] 271 configuration nets with a southeast buffer at the hub slot's south edge.

Judged at global route, on the tree of a trial with R29's views and the flow
otherwise as in R30 (four threads to the tree, the project's global-route
probe with ten congestion iterations):

.. list-table::
   :header-rows: 1

   * - Figure
     - R30
     - Trial
   * - Resize step
     - 3,864 buffers, 2,245 slow nets
     - 3,033 buffers, 1,591 slow nets
   * - Placement repair, setup WNS
     - -260 ps, 8 endpoints
     - +0.1 ps, 0 endpoints
   * - After the tree, setup / hold (estimate)
     - +0.9 ps / +15.1 ps, 1,464 hold buffers
     - +0.8 ps / +15.0 ps, 1,402 hold buffers
   * - Cells in the central channel south of the hub
     - 855 (R30's trial on R27's views)
     - 403
   * - Cells at the mouth of the r0/r1 channel (x 220 to 240, y 66 to 77)
     - 214
     - 70
   * - Global-route overflow
     - 270 to 283
     - 0

The flow now carries the buffers (``flow/top/global_place_pre.tcl``), and
R32 is the top built with them from synthesis on the committed flow at eight
threads. It reproduces the trial exactly through the tree (placement repair
+0.128 ps, tree +0.846 ps and 1,402 hold buffers at four and at eight
threads), and its global route, with the flow's own settings, ends with no
overflow:

::

  Total          7150881       1263651           17.67%             0 /  0 /  0

On the global routes, before any repair, the project's report reads setup
-84 ps (R30: -197 ps) and hold -4 ps at SS; the top's own worst path is in
the violation log (``u_violation_log.tag[96]``, -47 ps). The detailed route
had just started when the session's work was landed, so R32's route,
post-route repair and sign-off are still to come.
