R30: the top on the signed-off slice
====================================

R30 builds the top from synthesis on R29's slice views (LEF and the slow,
typical and fast Liberty, each written in a session of its own) and GDS, so
that sign-off's ``macros`` and ``levels`` checks judge the slice that signs
off. Placement and the tree ran at four threads, the global and detailed
route at ten.

Placement
---------

R28's second global placement stopped at 20% overflow, and its placement
repair ended at -111 ps on 285 endpoints. Three tries on R27's views, with
the rest of the flow unchanged, found the cause in how far that pass
spreads the cells:

.. list-table::
   :header-rows: 1

   * - Second pass
     - Wire length at its end (dbu)
     - Resize step
     - Placement repair
   * - to 20%, timing round at 21% kept
     - 1.12e9
     - 16,035 buffers, 6,288 slow nets
     - not read
   * - to 20%, first timing round virtual
     - 0.89e9
     - 18,280 buffers
     - not read
   * - to 40%, timing round at 45%
     - not read
     - 14,657 buffers, 5,860 slow nets
     - not read
   * - to 60%, one timing round at 64%
     - 0.68e9
     - 3,864 buffers, 2,245 slow nets
     - -185 ps, 6 endpoints; -11.2 ps after the tree

The pass starts from the first placement with the hub drawn into its box
(0.68e9 dbu), and spreading the cells that are tied to the fixed box and
strip lengthens the wires by up to 65%, which the resize step then fills
with repeaters. R22's good placement had come from the same pass diverging
and going back to its snapshot of least wire length. The pass now stops at
60% overflow, just after its one timing round, and the detailed placer
legalizes from there (``flow/top/global_place_post.tcl``).

On R29's views the placement repair ends at -260 ps on 8 endpoints (the
configuration strobe ``u_slice5/cfg_read``, the northwest slice), and the
tree's repair at +0.9 ps with 1,464 hold buffers (hold +15.1 ps):

::

  [INFO FLW-7167] Port leaves within 35 ps, 0 delayed.
  [INFO FLW-7162] Slice registers 9 ps after the top's registers.
  boundary skew at WC, top registers less slice registers: -10 ps, limit 30
  boundary skew at BC, top registers less slice registers: -8 ps, limit 30

Global route
------------

FastRoute ends at 270 overflow after ten congestion iterations (M6 158, M4
55, M2 22, M5 16, M3 12, M7 7), and no more iterations clear it (the trial
on R27's views ran 30, then 30 more with the clock's rule off). The
overflow lies in three places:

* the mouth of the channel between rows r0 and r1 east of the central
  channel (x 215 to 230 um, y 55 to 80 um), on M2, M4 and M6;
* the gcells inside the west edges of ``u_slice6`` and ``u_slice7`` and the
  east edge of ``u_slice1``, which have no capacity, on M6;
* the central channel beside ``u_slice7`` (y 100 to 135 um).

The nets are the configuration bus's trees from the register file's last
stage to the slices (about 330 of the 648 overflowing nets), the headers of
link 7 into ``u_slice7``'s west edge (52) and the results of ``u_slice0``
and ``u_slice1`` on their way to the east strip (about 120). Against R22's
placement, which routes with no overflow, the channel mouth holds 214 cells
against 74 and the central channel beside ``u_slice7`` 419 against 245,
mostly BUFx3 repeaters of the resize step: they stand where the trees
branch, and their pins take the M2 and M4 that the turning wires need.
Lowering the layer adjustments (M2 0.15, M3 to M6 0.05) left 174.

The flow's repair after the global route stopped on the congested routes
(GRT-0232, after 45 minutes), so R30 routes without it
(``SKIP_INCREMENTAL_REPAIR``), with the congestion allowed, and leaves the
repairs to the post-route repair on extracted parasitics.

.. image:: images/r30_top_cts.png
   :width: 500

Detailed route
--------------

The detailed route (ten threads) falls quickly and then stalls:

::

  violations after each pass: 9,871  2,565  1,983  427  324  288  283  281  273  266
                              253  231  211  191  191  184  170  189  186  166  139  137

After 20 passes 124 of the 139 lie between x 200 and 230 um and y 100 and
135 um, the central channel where it passes ``u_slice1``'s result pins on the
west and ``u_slice7``'s header pins on the east, and 127 are shorts against
the slices' obstructions (``inst:u_slice7 net:cfg_wdata[230]`` and the
like): the router has no room left in the 9.7 um channel and pushes wires
into the slice edges, where the global route had already put its overflow.
The route ended after its 64 passes with 29 violations (two hours and
25 minutes). The final report of that route reads setup -164 ps and 566 pins
over the slew limit at SS before any repair; the post-route repair was
stopped once R32's trial had shown the cause, so R30 has no sign-off.

A try to free the channel
-------------------------

A hard placement blockage over the central channel beside rows r0 and r1
(x 210.144 to 219.888 um, y 9.408 to 142.8 um), so that the channel carries
only wires, failed at detailed placement (DPL-0036): the resize step added
6,453 buffers against 3,864, placed many of them on their nets inside the
blocked channel, and the legalizer could not move them out. The blockage is
not kept.

What comes next
---------------

The channel's demand has to fall rather than its cells move. Beside
``u_slice1`` and ``u_slice7`` the 9.7 um channel offers about 620 vertical
tracks (M3, M5 and M7), and it carries the headers of link 7 (154 wires, from
the r1/r2 channel down to ``u_slice7``'s west edge), the results of
``u_slice1`` (about 90, down to the r0/r1 channel and east) and the
configuration bus to rows r0 and r1, west and east. ``cfg_wdata`` is one
256-bit bus from one staging register a bit to all eight slices, so each
bit's tree splits wherever the resize step puts its Steiner points, and the
southeast copy comes down the channel with the west one instead of crossing
``u_slice7`` on M7 from the hub above it. R32 gives that copy its own buffer
at the hub's edge, and the global route then ends with no overflow.
