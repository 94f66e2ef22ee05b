R33: the top's clock wires kept short, and the configuration data launched early
==================================================================================

R32's routed clock nets were slow at global route already (``make
top-clock-slews TOP_STAGE=5_1_grt`` on R32's database):

::

  pclk                                                 1 loads   442.7
  clknet_3_5_0_clk_hub52446_regs                      11 loads   233.8
  clknet_3_6_0_clk_hub52446_regs                      18 loads   211.3
  clk_pair0_east52443                                  2 loads   173.3
  clk_delay_hub_052509                                 1 loads   162.8
  clk_delay_branch_2_152514                            1 loads   116.7

A probe of the tree's database gave the cause of each. ASAP7's M4 and M5
have about 20 ohm/um, so a clock wire of 150 um edges at about 240 ps at SS
whatever drives it.

- ``pclk``: the port, driven by a BUFx4 in the constraints, at (314, 0) um,
  the tree's root at (251, 146) um, one wire of about 275 um.
- ``clk_pair0_east``: the branch buffer stood halfway between the trunk and
  the slice pins, and its net into the two slice pins had 55 um on M2. The
  global router keeps clock nets to M4 and up only where they drive buffers;
  a net into the slices' clock pins is a leaf, routed on the signal layers,
  and the channel's M4 and M6 were full of buses.
- ``clk_delay_hub_0`` and ``clk_delay_branch_2_*``: ``clock_balance.tcl`` put
  its BUFx4f delay cells at their drivers, so each drove the whole wire to its
  load (180 um to the hub tap).
- ``clknet_3_5_0`` and ``clknet_3_6_0``: the hub's register tree spanned the
  hub and the east strip, and its lowest branch points stood at the hub's
  south edge and drove leaf buffers up to 130 um down the strip. The tree
  builder's H-tree stops once a branch point has 15 leaf buffers or fewer,
  however far apart they stand.

Fixes
-----

In ``flow/top/clock.tcl`` and ``flow/top/clock_balance.tcl``:

- No clock wire is meant to pass about 60 um. ``pclk`` gets a chain of
  BUFx12f from its port, west along the south strip and north across
  ``u_slice6`` and ``u_slice7``, each link moved ahead to the next channel
  where it would stand over a slice.
- Each pair's channel has a split buffer on the trunk, a branch buffer halfway
  to each side's pins and a leaf buffer beside the pins, so that the net into
  the slice pins is the channel's width and the branch nets drive buffers.
- The east strip's registers get a tree of their own, fed by a chain down the
  central channel, east along the channel below the hub slot and down the
  strip. The hub tap stands amid its registers, one repeater from the trunk.
- Delay cells stand amid their loads, each slice branch buffer is delayed on
  its own, and the hub side's delays go ahead of its one trunk buffer.
- After the tree, every clock net with four loads or more whose slowest load
  passes 60 ps at SS on placement parasitics is cut in two along the longer
  side of its loads' box, at their median, with a buffer of the driver's kind
  amid each half (``TOP_CLOCK_SPLIT_SLEW``).
- The configuration data registers (``u_register_file.u_cfg_data``) have a
  tap of their own, one level earlier on the trunk, delayed until they launch
  ``TOP_CFG_CLOCK_LEAD`` = 65 ps at SS before the mean of the top's other
  registers, and each one's scan branch is buffered apart so that the hold
  repair toward the next register of its chain delays that branch alone.
- The post-route repair's detailed route keeps to the flow's layers
  (``REPAIR_ROUTE_LAYERS``, the top only), since R32's repair left 54 nets on
  M8.

Trials at global route
----------------------

Each trial starts from R32's placement (``3_place``) and runs the tree and
the global route at four threads; the figures are the project's report and
``make top-clock-slews`` on the global route.

.. list-table::
   :header-rows: 1

   * - Trial
     - Slowest clock net (SS)
     - Setup WNS
     - Worst ``cfg_wdata``
     - Overflow
   * - R32
     - 442.7 ps (``pclk``)
     - -84 ps
     - -66 ps (routed)
     - 0
   * - Chains and leaf buffers, delay cells at loads, lead 90 ps (86 reached)
     - 249.0 ps (hub tree)
     - -60 ps
     - -7 ps
     - 103
   * - and the tree builder's ``-distance_between_buffers 50``
     - 280.6 ps (hub tree), port leaves left 57 ps apart
     - not read
     - not read
     - 0
   * - and the east strip's own tree, lead 90 ps (79 reached)
     - 228.9 ps (hub tree)
     - -74 ps
     - -74 ps
     - 4
   * - and slow tree nets cut in two, lead 90 ps
     - 82.1 ps (``pclk`` chain)
     - -84 ps
     - -84 ps
     - 3
   * - and scan branches apart, lead 90 ps
     - 90.8 ps (``pclk`` chain)
     - -88 ps
     - -81 ps
     - 3
   * - lead 65 ps (R33)
     - 94.8 ps (``pclk`` chain), then 68.7 ps
     - -74 ps
     - -43 ps
     - 3
   * - lead 45 ps
     - 110.3 ps (``pclk`` chain)
     - -68 ps
     - -54 ps
     - 4

The worst ``cfg_wdata`` path varies by tens of picoseconds between trials
whose clock differs only in a few buffers, with where the placement repair
and the hold repair put their cells: the first trial read -7 ps at a lead of
86 ps, with no delay cell on the configuration registers' outputs, but its
hub tree edged at 249 ps and its global route overflowed by 103. The first trial with the east strip's own tree read its slews before the
timer had caught up with the new buffers and cut more nets than it needed
to; the version above updates the timer before each round. At a lead of 90
ps the hold repair put 170 ps (SS) of delay cells on the configuration
registers' shared output, ahead of the fork to the far slices, because the
near slices hold ``cfg_wdata`` for about 190 ps after their clock pin (their
capture registers sit behind the capture clock gate); the far path then came
out no better. 65 ps is the lead whose near-slice hold stayed clear of the
repair's margin.

Route
-----

R33 is the lead-65 trial's tree and global route, routed at eight threads:
no violations after 42 passes in 57 min (R32: 6 passes, 61 min):

::

  [INFO DRT-0195] Start 0th optimization iteration.  ... Number of violations = 7353.
  [INFO DRT-0195] Start 1st optimization iteration.  ... Number of violations = 1568.
  [INFO DRT-0195] Start 2nd optimization iteration.  ... Number of violations = 878.
  [INFO DRT-0195] Start 3rd optimization iteration.  ... Number of violations = 61.
  ...                                                    Number of violations = 0.

The final report before any repair reads setup -91.6 ps at SS
(``u_output_stage.vec_ports[367]``, results of ``u_slice4``; R32: -116.1
ps), the top's own worst path -63 ps in the violation log, hold +8 ps at FF
(R32: +0.4 ps), and the configuration data -51 ps into ``u_slice0`` and
``u_slice1``.

Post-route repair, first round
------------------------------

The first attempt stopped at its detailed route: the router's own
``-top_routing_layer`` is deprecated and ends the session (DRT-0509). The
repair's router session now sets the flow's layers with
``set_routing_layers`` instead. On the routed database, at eight threads:

::

  Repair before: setup WNS -91.6 ps, TNS -655.0 ps, hold WNS 10.5 ps, slew violations 799, capacitance violations 0
  [INFO FLW-7172] Repair: 0 clock nets split at 80 ps.
  [INFO RSZ-0034] Found 1249 slew violations.
  Repair after setup repair: setup WNS 20.3 ps, TNS 0.0 ps, hold WNS 9.6 ps, slew violations 1, capacitance violations 0
  [INFO RSZ-0032] Inserted 515 hold buffers.
  Repair after the port buffers: setup WNS 20.3 ps, TNS 0.0 ps, hold WNS 25.0 ps, slew violations 1, capacitance violations 0
  [INFO FLW-7170] Repair: 2593 cells new, resized or moved, 0 removed, 4524 nets changed, 68 with a pin whose access point moved; wires removed from 2478 nets, kept on 29440.

No clock net needed a split (R32: 6), the hold repair took 515 buffers
(R32: 1,032) and the reroute removed the wires of 2,478 nets (R32: 3,912).
Its detailed route went 17,176, 1,159, 932, 26 and then 1 to 0 violations
in 52 min, with no third-pass blow-up (R32: 17,750 in its third pass).

Sign-off of the first round (``build/signoff/irt_top_r33``, not recorded):
clocks and routing now pass (the pending rows ``irt_top:clocks`` and
``irt_top:routing`` have nothing left under them), hold passes at FF in both
modes, and LVS, IR drop, macros, mutants, bench and gate simulation pass
again. Two classes stay open:

::

  OPEN  electrical   7 of 13 items passed
          fail slew/func/SS: 331 pins over; worst place40032/A 0.2674 ns (at most 0.1), u_slice2/cfg_wdata[205] 0.2666 ns (at most 0.1)
  OPEN  slack        29 of 30 items passed
          fail setup/func/SS: -0.072171 ns (at least 0), u_core_reset_sync.stage[2]$_DFF_P_/QN to u_violation_log.violation[6]$_SDFF_PN0_/D; 48 of 8002 endpoints miss, by 1.176 ns in all

Of the 331 slow pins, 179 are the inputs and outputs of the repair's own
``wire`` buffers and 28 of its ``place`` buffers, and 82 are configuration
pins of the slices: nets that the repair made and timed on placement
estimates, whose routes came out longer. One of them, toward
``u_slice2/cfg_wdata[205]``, is driven from the channel below ``u_slice2``
and crosses the slice on M7 to its service edge and on to a buffer in the
channel above. The final report read setup -78 ps where the repair expected
+20 ps, for the same reason.

Post-route repair, second round
-------------------------------

``make top-repair`` now runs ``TOP_REPAIR_ROUNDS`` rounds (2), each later
one on the round before's routed result and its extracted parasitics, so
that the nets that one round made are timed on their routes by the next:

::

  Repair before: setup WNS -72.2 ps, TNS -1191.3 ps, hold WNS 23.8 ps, slew violations 331, capacitance violations 0
  [INFO RSZ-0034] Found 505 slew violations.
  Repair after setup repair: setup WNS 20.1 ps, TNS 0.0 ps, hold WNS 22.1 ps, slew violations 24, capacitance violations 0
  [INFO RSZ-0032] Inserted 20 hold buffers.
  Repair after the port buffers: setup WNS 17.5 ps, TNS 0.0 ps, hold WNS 25.0 ps, slew violations 24, capacitance violations 0
  [INFO FLW-7170] Repair: 756 cells new, resized or moved, 0 removed, 1381 nets changed, 37 with a pin whose access point moved; wires removed from 903 nets, kept on 33129.

Its detailed route went 7,455, 550, 456, 23 and then 6 and 2 to 0
violations in 51 min.

Sign-off of R33 (``signoff run signoff/irt_top.toml``, the two-round
repair):

.. list-table::
   :header-rows: 1

   * - Figure
     - R32
     - R33, first round
     - R33, two rounds
   * - Setup, SS (func)
     - -86.5 ps, 39 endpoints
     - -72.2 ps, 48 endpoints
     - -49.7 ps, 37 endpoints
   * - Hold, FF
     - -19.9 ps
     - +23.8 ps
     - passes
   * - Pins over 100 ps, SS
     - 322
     - 331
     - 85
   * - Clocks (tree, port skew, clock pin slew)
     - port skew 56.3 ps, clock pin 66.2 ps at TT
     - pass
     - pass
   * - Wires above M7, DRC
     - 54 nets, one M8.S.5
     - none, clean
     - none
   * - IR drop, LVS, macros, levels, bench, gate simulation, mutants
     - pass
     - pass
     - pass

::

  OPEN  electrical   7 of 13 items passed
          fail slew/func/SS: 85 pins over; worst wire54297/A 0.1892 ns (at most 0.1), u_slice6/cfg_wdata[17] 0.1774 ns (at most 0.1)
  OPEN  slack        29 of 30 items passed
          fail setup/func/SS: -0.049675 ns (at least 0), scan_in[20] to u_slice5/scan_in[0]; 37 of 8002 endpoints miss, by 0.4601 ns in all
  PASS  clocks       16 of 16 items passed
  PASS  routing      6 of 6 items passed
  PASS  lvs          7 of 7 items passed

The setup misses left are of two kinds. In functional mode the scan ports
keep a nominal 50 ps budget, and ``scan_in[20]``, at the south edge under
the southeast column, reaches ``u_slice5``'s scan input in row 5 through
about 640 um and 21 buffers (0.69 ns); ``scan_in[16]`` into ``u_slice4`` is
the same. The other is ``u_slice5``'s results into the east strip's output
registers (``vec_ports[372]`` -46.5 ps), about 460 um from the slice's east
edge down the central channel and east through the hub row. Of the 85 slow
pins, 34 are configuration pins of the slices, among them the southeast copy
into ``u_slice6`` and ``u_slice7``, whose driver stands in the channel below
the hub and crosses ``u_slice7`` on M7, and 39 are the repair's own wire
buffers; the repair's last slew repair already leaves 24 of them, which it
cannot mend by buffering.

Flat timing (``make flat-timing``) on R33, both levels' final netlists and
parasitics:

::

  FLAT slow func setup_wns_ps -78.8 hold_wns_ps 24.9 tns_ps -219.1
  FLAT FAIL
  FLAT slow shift setup_wns_ps 555.5 hold_wns_ps 24.9 tns_ps 0.0
  FLAT PASS
  FLAT fast func setup_wns_ps 253.1 hold_wns_ps -0.7 tns_ps 0.0
  FLAT FAIL
  FLAT fast shift setup_wns_ps 762.0 hold_wns_ps 4.0 tns_ps 0.0
  FLAT PASS

Flat, the slow functional miss is the same two kinds, timed to the flops
inside the slices (``scan_in[20]`` to ``u_slice5/u_input/port_class[2]``,
``u_slice5``'s result registers to ``vec_ports[372]``), and the fast
functional hold miss of 0.7 ps runs from ``hdr_valid[7]`` into
``u_slice7/u_queue/reserved[2]``, inside the slice, where the slice alone
had 1.0 ps (R29): the margin that the slice keeps inside itself at FF is
thinner than the 4 to 6 ps that flat timing can take from it.

.. figure:: images/r33_top_routed.png
   :width: 600

   R33 after its two-round post-route repair, supply straps left out.

Scan inputs in functional mode
------------------------------

The functional-mode scan inputs carry no data: ``scan_en`` is held low, so
every scan flop takes its functional input. ``make own-scan-ports``
(``scripts/own/scan_ports_func.py``) proves it on both levels' final
netlists, and ``make own-scan-ports-bad`` is its failing run on a copy of
the top's netlist whose first flop of chain 35 takes ``scan_in[35]`` on D:

::

  SCANPORTS PASS 36 scan ports reach 36 scan inputs and nothing else; every one of those flops and slices takes its scan enable from scan_en
  swapped D and SI of \u_apb_slave.request_address[7]$_SDFFE_PN0P_, the first scan flop on scan_in[35]
  SCANPORTS FAIL 1 loads of the scan ports that functional mode could sample, first \u_apb_slave.request_address[7]$_SDFFE_PN0P_/D (SDFHx1_ASAP7_75t_L) is not a scan input
  the scan port proof failed a scan port on a functional input, as it must

The functional constraints therefore give the paths from ``scan_in[0]`` to
``scan_in[34]`` two cycles. On R33's layout, the timing groups of sign-off
alone (``--only slack,exceptions,sdc,constrained``, no sign-off) then read:

::

  OPEN  slack        29 of 30 items passed
          fail setup/func/SS: -0.046502 ns (at least 0), u_slice5/res_ports[52] to u_output_stage.vec_ports[372]$_DFF_P_/D; 36 of 8002 endpoints miss, by 0.4105 ns in all
  PASS  exceptions   3 of 3 items passed
  PASS  constrained  19 of 19 items passed
  PASS  sdc          23 of 23 items passed

Project checks
--------------

``make own-checks`` on R33 and the slice's R29:

::

  own-scan-flush-top     PASS  trace 36 of 36 chains right, 2507 of 2507 scan flops in irt_top on a chain; simulation 36 of 36 chains right, 1978 shift cycles; expected lengths 87 to 807
  own-reset-sim          PASS  1480 samples, no unknown output bit
  own-channels           PASS  widest 9.74 um of 8 channels, limit 10 um
  own-slvt-top           PASS  0.0% (0 of 32603 cells) against 25% in 6_final.odb
  own-hold-top           PASS  4.6% (2046 buffers, 190.4 of 4106.7 um2), limit under 10% in 6_final.odb
  0 failed

Next
----

- ``u_slice5``'s results into the east strip and the configuration pins
  across ``u_slice7`` are wire-bound; a third repair round (R34's trial)
  reads how far the rounds still converge. The results of ``u_slice4`` and
  ``u_slice5`` cross about 460 um in the cycle after the slice's 320 ps;
  output registers for those two links at the inner corner would split that
  wire with the 500 ps that the output ports leave, but the plan puts every
  output register in the east strip, so that is a change of plan, not of
  flow.
- Flat timing's hold miss inside ``u_slice7`` (-0.7 ps at FF) asks the slice
  for more than its 1.0 ps of hold margin at FF.
