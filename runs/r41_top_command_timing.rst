R41: configuration fields a cycle ahead of the command, and R41b: no weak buffers in the top's repairs
======================================================================================================

R40's first repair round left two classes of setup misses at SS
(``build/me`` analysis of its round-1 database, flow's parasitics):

.. list-table::
   :header-rows: 1

   * - Class
     - Endpoints
     - Worst
     - Path
   * - Configuration data and select into ``u_slice4`` and ``u_slice5``
     - 23
     - -88.9 ps
     - ``u_register_file.u_cfg_data.q[24]`` to ``u_slice5/cfg_wdata[24]``:
       launched at 457 ps (the configuration tap's delay chain), 885 ps from
       the register through 18 buffers and an inverter; ``cfg_select`` into
       ``u_slice4`` at -18.2 ps
   * - Results of ``u_slice5`` into the east strip's output registers
     - 11
     - -33.8 ps
     - ``u_slice5/res_ports[15]`` to ``vec_ports[335]``: 698 ps from the slice
       pin to the register through 16 buffers

R41: the configuration fields
-----------------------------

Cause. The register file loaded ``cfg_data`` and pulsed ``cfg_write`` on the
same edge, so the 256-bit bus from the hub to the far slices, about 380 um,
had one cycle, and its registers were clocked 65 ps early to help it, which
the hold at the near slices bounded (Specification, Configuration command
timing).

Change (commit b6a2bc1). The register file pulses ``cfg_write`` or
``cfg_read`` from a second register one cycle after it loads
``cfg_select``, ``cfg_table``, ``cfg_index``, ``cfg_word`` and ``cfg_data``,
and spaces commands by five cycles. The top's functional constraints give
those fields two cycles into the slices, with the hold check on the
launching edge. A simulation assertion in the top checks in every cycle of a
pulse that none of the fields changed on the edge before, and
``tb/bench_bad_command.sh`` sees it stop the ``routes`` run at 739 ns with
the pulse one cycle earlier. Bench (16 of 16), coverage and mutants pass
(``signoff run signoff/irt_top.toml --only lock,design,bench,coverage,mutants``).
The configuration clock lead goes to 0. On R40's round-1 database the
multicycle takes ``cfg_wdata[24]`` into ``u_slice5`` from -88.9 ps to
+911.2 ps, with hold into ``u_slice0`` at +241.8 ps, and leaves the results
of ``u_slice5`` as the worst class.

R41 is R40 with that change, built from committed files in
``build/top41`` (8 threads):

.. list-table::
   :header-rows: 1

   * - Stage (flow's timing at SS)
     - Setup WNS
     - Setup TNS
     - Hold WNS
     - Notes
   * - Placement
     - +9 ps
     - 0
     - -5 ps
     - top's own paths +66 ps; results of ``u_slice5`` needed by 351 ps
       (budget 320)
   * - Clock tree
     - -25 ps
     - -37 ps
     - -16 ps
     - top's own paths +1 ps
   * - Global route (estimate)
     - -33 ps
     - -1,215 ps
     - -8 ps
     - overflow 95; the worst is the violation log's own cycle
       (``violation[2]`` launched at 531 ps into the entries clocked at
       429 ps); results of ``u_slice5`` needed by 293 ps
   * - Routed base
     - -27.4 ps
     - -694.0 ps
     - +9.7 ps
     - 811 pins over 100 ps (the worst, 314 ps, on ``cfg_wdata`` nets into
       ``u_slice6`` and ``u_slice7``); 1 router violation (an M6 short at
       ``u_slice1``), routed in 87 min

The configuration bus left the worst list: R40's base read -173.5 ps routed,
R41's -27.4 ps.

.. image:: images/r41_top_routed.png
   :width: 600

R41 routed and filled, before its repair rounds (``build/top41``).

R41b: the weakest buffers barred from the top's repairs
-------------------------------------------------------

Cause. The results path of ``u_slice5`` above spends about 590 of its 698 ps
in the intrinsic delay of 16 buffers, most of them BUFx3 driving 1 to 5 fF,
on nets of 4 to 40 um (their routed wire adds about 105 ps in all, 40 ps of
it on one 100 um net). The chain grows at every stage that repairs it: on
R41 the same path has 7 stages after global placement, 11 after the
placement's repair, 14 after the clock tree's and 17 after the first
repair round on R40, and no stage removes a buffer that an earlier one put
in (the post-route rounds skip buffer removal). A trial on R41's placement
that took every buffer out and ran the slew repair again built the path
with 20 stages and left it at -120 ps, on the same estimate where the
unbuffered wire read +129 ps. Most buffers of the chains are the two
weakest that the top allowed, BUFx2 and BUFx3, a few microns apart.

Change. The top bars BUFx2, BUFx3 and BUFx4 from every repair
(``TOP_DONT_USE``), so its long wires are buffered with BUFx4f and up; the
flow's own insertions that name a cell keep theirs. R41b is R41 with that
change, in ``build/top41b``:

.. list-table::
   :header-rows: 1

   * - Stage (flow's timing at SS)
     - R41
     - R41b
   * - Placement
     - +9 ps, own paths +66 ps, 24,941 cells; ``u_slice5`` results needed
       by 351 ps, 11 stages to ``vec_ports[335]`` (+146 ps, ideal clocks)
     - +35 ps, own paths +111 ps, 22,203 cells; needed by 513 ps, 8 stages
       (+306 ps)
   * - Clock tree
     - -25 ps, TNS -37 ps, hold -16 ps
     - -15 ps, TNS -24 ps, hold +13 ps
   * - Global route
     - -33 ps, TNS -1,215 ps, hold -8 ps, overflow 95; ``u_slice5``
       results needed by 293 ps
     - -19 ps, TNS -48 ps on 4 endpoints (``vec_credit`` into the credit
       registers), hold +4 ps, overflow 2; needed by 414 ps

Every figure improves, and the cells fall by 11% at placement. R41b was
routed behind R41's first repair round, at the lower priority (1 h 43 min at
8 threads):

.. list-table::
   :header-rows: 1

   * - Routed base (flow's final report at SS)
     - R41
     - R41b
   * - Setup WNS
     - -27.4 ps
     - -9.4 ps
   * - Setup TNS
     - -694.0 ps
     - -10.8 ps
   * - Hold WNS (repair's view)
     - +9.7 ps
     - +4.4 ps
   * - Pins over 100 ps
     - 811
     - 884
   * - Router violations
     - 1 (M6 short at ``u_slice1``)
     - 1 (M6 short at ``u_slice7``)
   * - Instances
     - not recorded
     - 36,425

R41's first repair round estimated +9.2 ps setup and +25 ps hold after its
repairs, routed with no violation, and came back at -30.6 ps (TNS
-145.3 ps on 14 endpoints), hold -32.2 ps on 2 endpoints and 346 pins over
100 ps, with 42,033 instances: no better than its routed base. Its second
round was stopped, and R41b's first round took the threads. The change goes
into the committed flow (``TOP_DONT_USE`` in ``flow/top/top.mk``), so that
R41b is what ``make signoff`` builds.

.. image:: images/r41b_top_routed.png
   :width: 600

R41b routed and filled, before its repair rounds (``build/top41b``).

R41b's first repair round
-------------------------

``make top-repair`` on R41b's routed base (8 threads, with ``TOP_DONT_USE``
as committed). The round's own estimate read setup +4.8 ps (the credit
inputs ``vec_credit`` into their registers stopped at +4.6 ps after VT
swaps, RSZ-0062), hold +24.2 ps and no slow pin; it changed 2,502 cells and
removed the wires of 2,175 nets, keeping 27,647. Its detailed route took
78 min and left one violation (an M2 spacing to an obstruction at
x = 219.88 um, beside the notch). The flow's final report at the round's
end:

.. list-table::
   :header-rows: 1

   * - Flow's final report
     - R41b routed
     - R41b after round 1
     - R41 after round 1
   * - Setup WNS (SS)
     - -9.4 ps
     - +4.1 ps
     - -30.6 ps
   * - Setup TNS
     - -10.8 ps
     - 0
     - -145.3 ps
   * - Hold WNS (FF)
     - +1.8 ps
     - -7.7 ps on 3 endpoints (TNS -16.4 ps)
     - -32.2 ps on 2 endpoints
   * - Pins over 100 ps
     - 884
     - 527
     - 346
   * - Instances
     - 36,425
     - 38,713
     - 42,033

Setup is met after one round, for the first time on the top since the
configuration bus and the results of ``u_slice5`` led the misses. The worst
hold path runs between two output registers in the east strip
(``vec_ports[192]`` to ``vec_status[23]``) whose leaf the round's clock-net
split had moved. The second round started at once for the hold misses and
the slow pins; it was stopped when the session ended, so it was run again
from round 1's kept result (``6_1_fill_round1.*`` with its stamp), which the
repair took up unchanged.

.. image:: images/r41b_top_round1.png
   :width: 600

R41b after its first repair round (``build/top41b``).


R41b's second repair round
--------------------------

The round split three clock nets whose slowest load edged over 80 ps,
among them the feed of the leaf that the first round had moved
(``repair_clock_feed_clk_split_0_3_147796``, 151.4 ps). Its estimate read
setup +1.1 ps and hold +25.0 ps after repair and no slow pin. It changed
877 cells and removed the wires of 809 nets, keeping 31,300, and its
detailed route took 91 min beside the release run's slice (three
violations left, each a spacing to the notch's obstruction at
x = 219.888 um on M2, M4 and M6).

.. list-table::
   :header-rows: 1

   * - Flow's final report
     - After round 1
     - After round 2
   * - Setup WNS (SS)
     - +4.1 ps
     - +5.7 ps
   * - Setup TNS
     - 0
     - 0
   * - Hold WNS (FF)
     - -7.7 ps on 3 endpoints
     - -3.7 ps on 2 endpoints (TNS -6.5 ps)
   * - Pins over 100 ps
     - 527
     - 52
   * - Instances
     - 38,713
     - 39,433

The hold path is still the scan hop from ``vec_ports[192]`` (east strip's
tree, clock at 286 ps at FF) to ``vec_status[23]`` (hub tree, 352 ps). The
capture side runs through two of the rounds' clock twins, and the first
of them hangs on a routed net that edges at 65 ps at FF and adds 21 ps of
wire. The round timed that net from its own estimate, because the split had
replaced it, which is where its +25 ps went. The third round splits no
clock net, so it sees the routed clock as it is.

R41b's third repair round
-------------------------

The round saw hold 1.1 ps short (the final report had read 3.7 ps) and 52
slow pins, repaired them to hold +25.1 ps and setup +2.7 ps on its own
estimate, changed 217 cells and removed the wires of 204 nets, keeping
32,631. Its detailed route took 56 min and left one violation, again a
spacing to the notch's obstruction (M4, x = 219.888 um).

.. list-table::
   :header-rows: 1

   * - Flow's final report
     - Routed
     - Round 1
     - Round 2
     - Round 3
   * - Setup WNS (SS)
     - -9.4 ps
     - +4.1 ps
     - +5.7 ps
     - +3.7 ps
   * - Setup TNS
     - -10.8 ps
     - 0
     - 0
     - 0
   * - Hold WNS (FF)
     - +1.8 ps
     - -7.7 ps
     - -3.7 ps
     - +20.6 ps
   * - Pins over 100 ps
     - 884
     - 527
     - 52
     - 0
   * - Router violations
     - 1
     - 1
     - 3
     - 1
   * - Instances
     - 36,425
     - 38,713
     - 39,433
     - 39,617

Nothing is left to repair after the third round (``scripts/repair_met.py``),
so the rounds end there and the clean-up routes the nets at the last
violation again.

::

  Startpoint: u_output_stage.vec_ports[192]$_DFF_P_
  Endpoint: u_output_stage.vec_status[23]$_DFF_P_
    286.23 ^ u_output_stage.vec_ports[192]$_DFF_P_/CLK (SDFHx2_ASAP7_75t_R)
    339.70 v u_output_stage.vec_status[23]$_DFF_P_/SI (SDFHx4_ASAP7_75t_L)
    352.04 ^ u_output_stage.vec_status[23]$_DFF_P_/CLK (SDFHx4_ASAP7_75t_L)
    -3.75   slack (VIOLATED)

R41b's sign-off
---------------

The clean-up's reroute of the 118 nets around the third round's violation
ended with four violations of the same kind (below), so the flow stopped
there (FLW-7186), and R41b was reported, streamed and signed off on its
third round's route (``build/top``; 8 threads, 58 min).

::

  SIGNOFF FAIL irt_top (not signed off): 24 passed; failed: routing, slack, clocks, electrical, levels; open: record
  fail pending/*: nothing fails under the pending row irt_top:slack: remove the row
  fail pending/*: nothing fails under the pending row irt_top:electrical: remove the row
  fail port_skew/func/SS/clk: 0.083657 ns (at most 0.05), hdr_link_up[0]$_SDFF_PN0_/CLK at 0.5424, mean 0.4587; 182 of 733 port registers over
  fail port_skew/func/FF/clk: 0.066067 ns (at most 0.05), hdr_link_up[0]$_SDFF_PN0_/CLK at 0.3502, mean 0.2841; 3 of 733 port registers over
  fail rules/Metal_Spacing/M4: 1 in .../routing/violations.txt: net55757 and obstruction
  fail irt_slice: build/signoff/irt_slice/report.json says PASS, but changed since: rtl/irt_register_file.sv, rtl/irt_violation_log.sv, rtl/irt_top.sv

Setup and hold are met at every corner in both modes for the first time on
the top, and every pin is under its transition limit, so the two pending
rows on slack and slew go. The levels item asks for a sign-off of the slice
newer than the top's last RTL change; the slice itself is unchanged (the
release run rebuilt it identical to R29 and signed it off).

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - R34 (older RTL)
     - R41b
   * - Setup WNS, SS (func)
     - -33.9 ps
     - +23.7 ps
   * - Hold WNS, FF (func)
     - met
     - +21.2 ps
   * - Pins over their limit
     - 27
     - 0
   * - Port skew, SS / TT / FF
     - 25.2 ps
     - 83.7 / 73.4 / 66.1 ps
   * - Mean clock arrival of the top's registers, SS / TT / FF
     - 502 / 389 / 325 ps
     - 459 / 347 / 284 ps
   * - Static IR drop
     - 0.44%
     - 0.42%
   * - Router violations
     - 0
     - 1
   * - Power (typical, workload)
     - 281 mW
     - 283 mW

Port skew. Sign-off holds every register on a port path within 50 ps of
the mean clock arrival of the top's registers, the reference that the port
budgets count from. The tree's balance (``flow/top/clock_balance.tcl``)
instead delays each port leaf to the latest port leaf, and on R41b the
latest were the new link-state copies at the header links (R40), which the
tree hangs on the hub tree's farthest leaves (``hdr_link_up[0]`` at
x = 59 um, ``hdr_link_up[4]`` at x = 48 um), and a few output registers of
the east strip that hang on hub leaves. Four rounds gave 35 leaves up to
three delay stages (the east strip's ``vec_ports`` and ``res_credit``
registers reach the pin through ``clk_port_0``, ``_1`` and ``_2``), which
put the output stage 40 to 60 ps after the mean at SS. A trial of the
balance with the mean as its target (at the tree, placement parasitics, on a
copy of R41b's placement) leaves the port leaves from -13 to
+107 ps around the mean: the east strip's own leaves sit 27 to 36 ps after
it without any delay stage, the output registers on hub leaves 48 to 54 ps,
and the two link-state copies 79 and 123 ps. So the late leaves need an
earlier tap, not only the target changed, and the rework goes into R42 at
the clock tree (below).

Notch spacing. Every route of R41b left one to three spacings of 13 nm to
the notch's obstruction on its west edge (x = 219.888 um, y = 217 to
237 um), on M2, M4 and M6, as R36's route and R34's ECO trial did. The last
vertical tracks before the notch are M3 at x = 219.861 um and M5 at
219.852 um, and a via on them lands its M2 or M4 enclosure at 219.875 um.
The router does not clear these by itself, and the clean-up's reroute made
new ones nearby. A keep-off strip of 28 nm on every routing layer along the
notch's west edge takes those two tracks out. On a copy of R41b's third
round the clean-up with the strip rerouted the same 118 nets in 40 min and
left no violation (FLW-7187), and sign-off's routing and DRC checks pass
on it (``--only routing,drc``; the routing item that fails is the pending
row, which names nothing left to fail there).

Flat timing and the project checks ran on R41b. Flat timing fails at slow
in functional mode by 14.5 ps (TNS -25.1 ps) on ``vec_credit[0]`` into
``res_credit[0]``, whose path carries three hold cells (HB4xp67, 110 ps
each at SS) in front of a register clocked through the three port delay
stages, and passes hold at both corners (+34.4 ps) and shift mode. The
project checks all pass, each also failing on its spoiled input: scan flush
through 36 of 36 chains (2,517 scan flops, 87 to 810 a chain, 1,984 shift
cycles), the four-state reset simulation on the current RTL (1,480
samples), the scan port proof, utilization, channels (9.74 um), SLVT 0.0%
at the top and hold buffers 5.1% of cell area (2,500 buffers). On the
second round's database the ECO revision's targets would need about 196
changes (153 nets over 75 ps at SS, 2 hold endpoints at FF with 10 ps of
uncertainty) against a ceiling of 927 (``make top-eco-count``).

.. image:: images/r41b_top_final.png
   :width: 600

R41b as signed off, after its third repair round (``build/top``).

Fixes for R42
-------------

Three changes to the top's tree and one to the clean-up follow from the
above, and each was judged on a copy of R41b's placement or route:

- The port leaves are balanced against the mean of the top's registers,
  after the slices are balanced against the top, since that step moves the
  mean (``flow/top/clock_balance.tcl``).
- Each link-state copy at a header link gets a chain of its own from the
  nearest slice leaf buffer, which the balance then delays to the mean,
  instead of a far leaf of the hub tree (``flow/top/clock.tcl``).
- A register that reaches into the east strip goes on the strip's tree.
- The clean-up lays the keep-off strip along the notch before its reroute
  (``flow/route_clean.tcl``).

.. list-table::
   :header-rows: 1

   * - At the tree and global route (flow, SS)
     - R41b
     - Trial with the tree changes
   * - Gated against ungated registers, before balance
     - -68 ps (-29 ps after six rounds)
     - +1 ps
   * - Port leaves around the mean of the top's registers
     - 134 ps apart before balance, 78 ps apart after it (all toward the
       latest)
     - -217 to +35 ps before balance, -10 to +34 ps after it
   * - Hold buffers at the tree
     - about 1,733
     - 1,413
   * - Global route setup WNS / TNS
     - -19 ps / -48 ps
     - +41 ps / 0
   * - Global route hold WNS
     - +4 ps
     - +4 ps
   * - Cells at global route
     - 27,896
     - 26,572

R42 runs the top from the tree on with these changes, and the release run
starts again on its commit.
