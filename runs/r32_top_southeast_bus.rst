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
the violation log (``u_violation_log.tag[96]``, -47 ps).

Detailed route
--------------

Restarted from the global route at eight threads, the detailed route ends
with no violations after six passes in 1 h 01 min (R30: 29 violations after
64 passes, 2 h 25 min):

::

  [INFO DRT-0195] Start 0th optimization iteration.  ... Number of violations = 7683.
  [INFO DRT-0195] Start 1st optimization iteration.  ... Number of violations = 1548.
  [INFO DRT-0195] Start 2nd optimization iteration.  ... Number of violations = 1155.
  [INFO DRT-0195] Start 3rd optimization iteration.  ... Number of violations = 100.
  ...                                                    Number of violations = 0.

The final report before any repair reads setup -116.1 ps at SS (the results
of ``u_slice5`` into ``u_output_stage.vec_ports[367]``, over a BUFx10 that
drives 42 fF at a 311 ps edge), hold +0.4 ps at FF and 567 pins over 100 ps.

Net names that SPEF cannot tell apart
-------------------------------------

The first post-route repair read the routed parasitics with 2,002 warnings
of the kind

::

  [WARNING STA-1652] .../6_final_routed.spef line 202076, pin southeast66:28 not found.

``insert_buffer`` numbers buffers and nets from one counter, and the
southeast buffers gave both the prefix ``southeast``, so 270 of their nets
carry the name of another southeast buffer. SPEF names a net's inner nodes
``NET:INDEX``, and OpenSTA's reader, finding an instance of that name, looks
for a pin called ``28`` on it and drops the node: each of those nets was
timed on a broken network, in the repair and in the report alike. The final
report now renames each net that shares its name with an instance before it
writes the database and parasitics (``flow/unique_names.tcl``, FLW-7192), the
post-route repair renames its routed copy the same way before it reads them,
and ``make check-net-names`` checks the final database (FLW-7193). Its
failing run is ``make check-net-names-bad``, on the routed copy from before
the renaming:

::

  [ERROR FLW-7193] 270 nets share their name with an instance, such as southeast5 southeast6 southeast7.
  the net name check failed the routed copy, as it must

With the names apart, the same routed database reads 764 slow pins where it
read 572: the configuration nets' own wires now count.

The clock split's missing wire
------------------------------

The repair splits each clock net whose slowest load passes 55 ps at SS into
two halves, each driven from the centre of its half by the old driver or a
twin of it. On R32's top that made hold at FF go from +0.4 ps to -97 ps, at
the slices' header inputs, before any other repair. A probe session on the
routed copy showed why: the twin joins the driver's input net, whose
extracted parasitics have no node for it, so OpenSTA gives the twin no wire
at all. The register tree's twin stood beside its registers, 180 um from the
trunk, and the top's registers were clocked 118 ps early (``u_violation_log``
at 185 ps against 303 ps). With ``REPAIR_CLOCK_FEED`` (the top's repair
only), each split driver's input net goes onto a new net as well, which is
estimated from placement like the halves, and every clock net is judged
before the first split, since a net put on a new net has no parasitics until
the estimate. The slice's clock nets are a few tens of microns long, and its
repair (R29) is left as it was.

Post-route repair
-----------------

Each try below starts from the same routed database, at eight threads, and
ends with the repair's incremental reroute and the final report on its
extracted parasitics. The repair's own figures are on its estimates: the
nets that it makes are timed from placement until they are routed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Split at 55 ps
     - Split at 80 ps
   * - Clock nets split
     - 16, the trunk's among them
     - 6: ``clk_pair0_east`` and five of the register tree's
   * - Hold after the split (FF, estimate)
     - -59.9 ps
     - -29.0 ps
   * - Hold buffers
     - 1,170
     - 1,032
   * - Setup at the repair's end (SS, estimate)
     - -35.4 ps
     - -5.3 ps
   * - Reroute: violations after passes 1 to 3
     - 17,503, 1,148, 17,866
     - 17,328, 1,202, 17,750
   * - Final report: setup (SS)
     - -174.9 ps at ``hdr_ready[6]``
     - -86.5 ps at ``u_slice5`` (configuration data)
   * - Final report: hold
     - -118.3 ps at ``u_slice6`` (FF)
     - -38.3 ps at ``u_slice6`` (FF, ``scan_in[26]``)
   * - Final report: pins over 100 ps
     - 299
     - 324

At 55 ps the split reached the trunk, the delay chains and the branch
buffers, whose balance the tree's own script had set; each split driver's
input net went onto a new net, and the reroute laid them anew. After the
reroute ``u_slice6``'s clock pin was reached at 476 ps where the routed base
had 320 ps, through a delay buffer that now drove 33 fF at a 112 ps edge,
so the final report missed setup by 175 ps where the repair had expected
35 ps. The reroute itself was no small change: it ripped up most of the
central region in its third pass (17,866 violations), and the final report
counts 299 slow pins, among them ``clkbuf_0_pclk/A`` at 294 ps and the
southeast configuration wires into ``u_slice6`` and ``u_slice7`` at 228 ps.

At 80 ps the trunk stays as built, and only the branch to ``u_slice6`` and
``u_slice7`` (130 ps, 55 um of it on M2) and five leaf nets of the
register tree (101 to 211 ps) are split. The hub's delay buffer, a BUFx4f
that drives 180 um of M6 and M7 to the hub at 149.8 ps, has one load and is
not split. After the reroute the final report misses setup by 86.5 ps on
the configuration data into ``u_slice5`` and hold by 38.3 ps at FF on a scan
input of ``u_slice6``, and 324 pins are over 100 ps: the pclk root's input
at 290 ps, the split branch's new feed to ``u_slice6`` and ``u_slice7`` at
257 ps, and the southeast configuration wires into those slices at up to
241 ps. The repair's session stopped with a Tcl error after it had written
its database and constraints, because its script was edited while it ran;
the final report and GDS were then made from that database by the flow's
own targets (``do-6_report do-gds``), as ``make top-repair`` does next. This
is the database that sign-off judged below. A third try gave such nets a BUFx12f halfway
(``REPAIR_CLOCK_REPEAT``): the repair's setup began at -239 ps and its hold
at -70 ps, and the try was stopped in its reroute.

What these tries show is that the top's clock nets are slower after routing
than the tree's estimate (M5 wires) says, and that changing them after the
route moves the slices' clocks against the port registers, which then costs
a thousand hold buffers and a reroute that rips up most of the die. The
cause belongs before the route: the delay buffers that the top's clock
script places at their drivers (``flow/top/clock_balance.tcl``) drive the
whole wire to their loads, the register tree's leaf nets span up to 150 um,
and the branch to the southeast slices runs on M2.

Sign-off
--------

.. image:: images/r32_top_routed.png
   :width: 600
   :alt: R32's top after the post-route repair at 80 ps, eight slices in the L


``signoff run signoff/irt_top.toml -D work=build/top_c`` on the top repaired
at 80 ps (the folder holds the same routed base and the repair run by
``make top-repair``). It does not sign off. Excerpt:

::

  OPEN  electrical   7 of 13 items passed
          fail slew/func/SS: 322 pins over; worst clkbuf_0_pclk/A 0.2899 ns (at most 0.1), clk_pair0_east52444/A 0.2566 ns (at most 0.1)
  OPEN  slack        26 of 30 items passed
          fail setup/func/SS: -0.086533 ns (at least 0), u_register_file.u_cfg_data.q[22]$_SDFF_PN0_/QN to u_slice5/cfg_wdata[22]; 39 of 8002 endpoints miss
          fail output_setup/func/SS: -0.025969 ns (at least 0), u_slice6/hdr_ready to hdr_ready[6]; 2 of 792 endpoints miss
          fail hold/func/FF: -0.019947 ns (at least 0), scan_in[26] to u_slice6/scan_in[2]; 1 of 8000 endpoints miss
  OPEN  clocks       13 of 16 items passed
          fail port_skew/func/SS/clk: 0.056336 ns (at most 0.05), u_output_stage.vec_ports[432]$_DFF_P_/CLK at 0.5376, mean 0.4813; 1 of 726 port registers over
          fail slew/func/TT: 66.248 ps (at most 60), u_output_stage.vec_ports[432]$_DFF_P_/CLK; 1 of 2513 pins over
  OPEN  routing      5 of 6 items passed
          fail top_layer: 54 nets above M7: _04685_ on M8 at 278.864 196.356 um, cfg_wdata[20] on M8 at 210.512 140.116 um, ...
  FAIL  ir           2 of 3 items passed
          fail pending/*: nothing fails under the pending row irt_top:ir: remove the row
  FAIL  macros       7 of 8 items passed
          fail pending/*: nothing fails under the pending row irt_top:macros: remove the row
  PASS  lvs          7 of 7 items passed
  FAIL  drc          3 of 4 items passed
          fail rule/M8.S.5: 1 of 'Min. spacing between two M8' edges, ... at (427.92, 112.96) in irt_top
  FAIL  levels       1 of 2 items passed
          fail pending/*: nothing fails under the pending row irt_top:levels: remove the row
  SIGNOFF FAIL irt_top (not signed off): 21 passed; failed: macros, ir, drc, levels; open: routing, slack, clocks, electrical, record

Static IR drop is 0.46% on VDD and 0.46% on VSS against 1% (R25: 1.78% and
2.26%), the slice's views and GDS pass the macros check, and the levels
check passes, so those three pending rows are gone. The one DRC miss is on
M8. The routed base before the repair had no wire on M8; the
repair's reroute puts 224 segments of 54 nets there, because its session
does not set the routing range back to M2-M7 as the base's global route does.

Where the top goes next
-----------------------

The routed clock nets' misses already show on R32's global route, where
``make top-clock-slews TOP_STAGE=5_1_grt`` reads them on global-route
parasitics:

::

  Clock nets of 5_1_grt, slowest load edge at SS (ps)
  pclk                                                 1 loads   442.7
  clknet_3_5_0_clk_hub52446_regs                      11 loads   233.8
  clknet_3_6_0_clk_hub52446_regs                      18 loads   211.3
  clk_pair0_east52443                                  2 loads   173.3
  clk_delay_hub_052509                                 1 loads   162.8
  clk_delay_branch_2_152514                            1 loads   116.7
  clknet_3_0_0_clk_hub52446_regs                      10 loads   116.1
  clk_delay_branch_2_052513                            1 loads   115.1
  clknet_3_7_0_clk_hub52446_regs                      12 loads   112.8

So the clock can be judged there, in about ten minutes from the placed
database, before any detailed route: the pclk port's wire to its root buffer,
the delay buffers placed at their drivers, the register tree's leaf nets and
the southeast branch on M2 are each to be fixed in the top's clock scripts
until this list is under the limits, so that the post-route repair has only
signal nets to mend. The repair's reroute must also keep the M7 ceiling.
