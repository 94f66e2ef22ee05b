Runs
====

One row per run that decided something. Slack is at the slow corner (SS,
0.63 V, 100 C) at 1.0 GHz with 30 ps setup uncertainty and 5% derates. Figures
from placed databases use estimated wires, and every figure that passes
through an SRAM rests on its typical-only view, so it is an estimate.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - GRT overflow
     - DRC
     - Area
     - Record
   * - R01
     - slice
     - detailed placement
     - +67
     - 0
     - -5.8 (before the tree)
     - not run
     - not run
     - 4,282 um2 of cells, 13,187 cells
     - `R01 <r01_slice_first_place.rst>`_
   * - R02
     - slice
     - detailed placement
     - -307
     - -5,620
     - -11.8 (before the tree)
     - not run
     - not run
     - 5,326 um2 design, 57%
     - `R02 <r02_slice_reset_chain.rst>`_
   * - R03
     - slice
     - GDS
     - -20 (flow), -20 (sign-off)
     - -54
     - +11 (FF, sign-off)
     - 0
     - 0 router, drc PASS
     - 2,980 um2 cells, 20,261 placed, 63%
     - `R03 <r03_slice_first_route.rst>`_
   * - R04
     - slice
     - sign-off on R03
     - -20
     - -54
     - +11
     - 0
     - 0
     - 9,848 um2 die
     - `R04 <r04_slice_first_signoff.rst>`_
   * - R05
     - top
     - RTL bench, coverage, mutants
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `R05 <r05_top_function.rst>`_
   * - R06
     - top
     - detailed placement
     - -185 (own paths), -851 (with abstract)
     - -465,158
     - -625
     - not run
     - not run
     - 19,904 cells, 2,581 um2
     - `R06 <r06_top_first_place.rst>`_
   * - R07
     - slice
     - detailed placement, stopped
     - -238 (header pin to R1)
     - not read
     - not read
     - not run
     - not run
     - not read
     - `R07 <r07_slice_settings_select.rst>`_
   * - R08
     - slice
     - GDS and sign-off
     - -137 (sign-off, scan_in), -91 (group address)
     - -610 (9 endpoints)
     - -22 (FF, sign-off)
     - 0
     - 0 router, drc PASS
     - 2,949 um2 cells, 20,133 placed, 60.5%
     - `R08 <r08_slice_second_route.rst>`_
   * - R09
     - slice
     - GDS and sign-off
     - -122 (sign-off, group address)
     - -703 (19 endpoints)
     - -26 (FF, sign-off)
     - 0
     - 0 router, drc PASS
     - 2,947 um2 cells, 20,065 placed, 60.4%
     - `R09 <r09_slice_budgets_and_tree.rst>`_
   * - R10
     - top
     - detailed placement
     - -61 (own paths)
     - not read
     - not read
     - not run
     - not run
     - hub box, 2,315 scan flops
     - `R10 <r10_top_hub_scan.rst>`_
   * - R11
     - top
     - detailed placement
     - -61 (own paths), -101 (slice arcs, 4_cts views)
     - -29,534
     - not read
     - not run
     - not run
     - 386.316 by 400.14 um die
     - `R11 <r11_top_place_cts_abstract.rst>`_
   * - R12
     - top
     - clock tree, global route failed
     - -24
     - -212
     - +8
     - 28,007 (20,545 vertical on M3)
     - not run
     - 2,072 hold buffers
     - `R12 <r12_top_cts_first_grt.rst>`_
   * - R13
     - top
     - detailed placement, rejected
     - -79 (own paths), -115
     - -14,974
     - not read
     - not run
     - not run
     - log in a box of its own
     - `R13 <r13_top_log_box.rst>`_
   * - R14
     - slice
     - GDS and sign-off (recorded)
     - -96 (sign-off, group address)
     - -374 (13 endpoints)
     - +5.7 (FF, sign-off)
     - 0
     - 0 router, drc PASS
     - 2,925 um2 cells, 19,813 placed, 60.2%
     - `R14 <r14_slice_third_route.rst>`_
   * - R15
     - top
     - global route, stopped
     - not read
     - not read
     - not read
     - not reached 0 after 25 minutes
     - not run
     - 1,926 hold buffers
     - `R15 <r15_top_grt_layers.rst>`_
   * - R16
     - top
     - detailed placement, rejected
     - -51 (own paths), -138
     - -29,712
     - not read
     - not run
     - not run
     - hub box 36 um east
     - `R16 <r16_top_box_east.rst>`_
   * - R17
     - top
     - GDS and sign-off
     - -1,155 (extracted, no repair after the tree)
     - -498,406
     - -42
     - 8,563 (CUGR)
     - 16 router, LVS 5 shorts
     - 386.316 by 400.14 um die
     - `R17 <r17_top_first_route.rst>`_
   * - R18
     - slice
     - GDS and sign-off
     - -108 (sign-off, header decode)
     - -406 (20 endpoints)
     - +12.5 (FF, sign-off)
     - 0
     - 0 router, drc PASS
     - 2,908 um2 cells, 19,529 placed, 52.1%
     - `R18 <r18_slice_freeze_outline.rst>`_
   * - R19
     - top
     - detailed placement (R19c)
     - -75 (own paths), -162
     - -42,343
     - not read
     - not run
     - not run
     - log input register, 1,650 registers in the hub box
     - `R19 <r19_top_log_register.rst>`_
   * - R20
     - top
     - detailed placement
     - -111 (own paths), -168
     - -52,357
     - not read
     - not run
     - not run
     - 439.776 by 400.14 um die, slice of R18
     - `R20 <r20_top_freeze_outline.rst>`_
   * - R21
     - top
     - detailed placement
     - -142 (own paths, result ports)
     - -17,223
     - -17 (ideal clocks)
     - not run
     - not run
     - result registers moved into the east strip after global placement; rejected
     - `R21 <r21_top_strip_after_gpl.rst>`_
   * - R22
     - top
     - detailed placement
     - +3 (slice inputs held to their budgets), +52 own paths
     - 0
     - -16 (ideal clocks)
     - not run
     - not run
     - 23,171 cells; every slice budget met; output registers fixed in the east strip
     - `R22 <r22_top_placed_closed.rst>`_
   * - R23
     - slice
     - closing ECO on R18, GDS and sign-off
     - -20.5 (sign-off, 3 endpoints)
     - -28
     - -9.4 (FF, 42 header inputs)
     - 0
     - 0 router, drc PASS
     - 7 clock nets split; 136 pins over the slew limit
     - `R23 <r23_slice_first_eco.rst>`_
   * - R24
     - slice
     - closing ECO on R18 with margins, GDS and sign-off
     - -14.6 (sign-off, 5 endpoints)
     - -52
     - -6.4 (FF, 2 endpoints)
     - 0
     - 0 router, drc PASS
     - 324 hold buffers, 281 cells to LVT; 72 pins over the slew limit
     - `R24 <r24_slice_second_eco.rst>`_
   * - R25
     - top
     - GDS and sign-off (R22's placement)
     - -194 (sign-off, 21 endpoints)
     - -1,366
     - -78 (FF, scan inputs into u_slice7)
     - 5,540 (CUGR)
     - 11 router, drc PASS, LVS PASS
     - 8 slices of R24; 1,256 pins over the slew limit
     - `R25 <r25_top_routed.rst>`_
   * - R26
     - slice
     - routed base (not kept)
     - -27.8 (own timing, 59 endpoints)
     - not read
     - +2.9 (FF)
     - 0
     - 0 router
     - 801 hold buffers (R24 3,462), SLVT 0.6%, 0 pins over the slew limit
     - `R26 <r26_slice_decode_scan_vt.rst>`_
   * - R27
     - slice
     - post-route repair, GDS and sign-off
     - +8.4 (sign-off)
     - 0
     - +1.0 (FF)
     - 0
     - 0 router, drc PASS, LVS PASS
     - 26 checks pass; 1 pin over the slew limit (res_valid 103.8 ps); hold buffers 8.0%
     - `R27 <r27_slice_repaired.rst>`_
   * - R28
     - top
     - tree and global route (R26's slice)
     - -111 placed, +0.1 after the tree (estimate)
     - not read
     - +15.0 after the tree (estimate)
     - 245 (FastRoute)
     - not run
     - port leaves within 35 ps; 245 overflow at u_slice7's west edge
     - `R28 <r28_top_fastroute_ports.rst>`_
   * - R29
     - slice
     - post-route repair of R27's route, GDS and sign-off
     - +8.3 (sign-off)
     - 0
     - +1.0 (FF)
     - 0
     - 0 router, drc PASS, LVS PASS
     - SIGNOFF PASS; 36 output ports buffered at their pins, slowest port 71.9 ps; hold buffers 8.0%
     - `R29 <r29_slice_port_buffers.rst>`_
   * - R30
     - top
     - placement trials, tree and global route on R29's slice; detailed route
     - -260 placed, +0.9 after the tree (estimate), -197 at global route
     - not read
     - +15.1 after the tree (estimate)
     - 270 (FastRoute, allowed)
     - 29 router violations after 64 passes
     - second placement pass stopped at 60% (3,864 resize buffers against 16,035)
     - `R30 <r30_top_final_slice.rst>`_
   * - R31
     - slice
     - ECO revision of R29 (10 ps hold uncertainty, 75 ps transition)
     - +8.0 (sign-off)
     - 0
     - +15.2 (FF)
     - 0
     - 0 router, drc PASS, LVS PASS
     - SIGNOFF PASS irt_slice_eco; 132 instances changed (0.63%, ceiling 623)
     - `R31 <r31_slice_eco.rst>`_
   * - R32
     - top
     - southeast configuration buffers: synthesis to GDS, post-route repair, sign-off
     - +0.1 placed, -84 at global route (estimate), -116.1 routed, -86.5 repaired
     - -893 repaired
     - +0.4 routed, -38.3 repaired (FF)
     - 0 (FastRoute)
     - 0 router violations after 6 passes (1 h 01 min)
     - 271 southeast buffers; 270 nets renamed apart from instances; repair with clock nets split at 80 ps, 324 slow pins; SIGNOFF FAIL (slack, electrical, clocks, routing, drc open; IR 0.46%, LVS pass)
     - `R32 <r32_top_southeast_bus.rst>`_
   * - R33
     - top
     - clock wires kept to about 60 um and the configuration data launched 65 ps early: tree to GDS from R32's placement, two-round post-route repair, sign-off, flat timing
     - -74 at global route (estimate), -91.6 routed, -72.2 after one repair round, -49.7 after two
     - -460 after two rounds
     - +8 routed, met after the repair (FF)
     - 3 (FastRoute)
     - 0 router violations after 42 passes (57 min); repair reroutes 0 after 8 and 27 passes
     - slowest clock net 94.8 ps at global route (R32: 442.7); 85 slow pins; clocks, routing, DRC (first round), LVS pass; SIGNOFF OPEN on slack, electrical and record; flat timing -78.8 ps setup (slow func), -0.7 ps hold (fast func)
     - `R33 <r33_top_clock_wires.rst>`_
   * - R34
     - top
     - R33 with a third post-route repair round: sign-off
     - -33.9 after three rounds
     - -398 after three rounds
     - met (FF)
     - 3 (FastRoute)
     - the round's reroute 0 after 21 passes (52 min)
     - 346 cells changed by the third round; 27 slow pins; SIGNOFF OPEN on slack and electrical (and record)
     - `R34 <r34_top_third_repair.rst>`_
   * - R35
     - top
     - R34 with a fourth post-route repair round: sign-off
     - -29.1 after four rounds
     - -415 after four rounds (flow's report)
     - met (FF)
     - 3 (FastRoute)
     - the round's reroute 0 after 25 passes (48 min)
     - 188 cells changed by the fourth round; 19 slow pins; the rounds have converged, the flow keeps three; SIGNOFF OPEN on slack and electrical (and record)
     - `R34 <r34_top_third_repair.rst>`_
   * - R36
     - top
     - resistance-aware global route (30% of nets by slack, and the clocks) for the top and the repair's new nets, on R33's tree: route, repair rounds
     - -62.9 at global route (estimate; R33 -73.7), -81.7 routed (R33 -91.6), -68.4 after one repair round (R33 -72.2), -33.8 after two (R33 -52.9)
     - -331 at global route (R33 -541), -1,184 after one round, -359 after two
     - +12 routed, met after the first round
     - 4 (FastRoute)
     - 2 router violations after 81 min (a short against u_slice7's M6 obstruction, an M2 spacing), cleared by the new clean-up stage's reroute; the second round's route left 2 (beside the notch)
     - the mode takes only nets with negative slack, and a round's nets have +20 ps on its own estimate, so they are routed as before; after two rounds R36 equals R34 after three; fewer M2/M3 tracks judged at global route and rejected (overflow 1,926); not signed off
     - `R36 <r36_top_resistance_aware.rst>`_
   * - R36b
     - top
     - one post-route repair round on R36's routed base, its own nets estimated at 34.2 ohm/um and 0.185 fF/um (the router's median for nets of 20 to 50 um), 4 threads
     - -43.3 after the round (R36's round: -68.4)
     - -423 after the round (R36's round: -1,184)
     - +20.1
     - (R36's)
     - the round's reroute 0 after 101 min
     - 2,989 cells changed; 298 pins over 100 ps (R36's round: 348), the worst on nets estimated straight across a slice and routed around it; trial, not signed off
     - `R36b <r36b_top_calibrated_estimate.rst>`_
   * - R37
     - top
     - rebuilt from committed files (from synthesis), calibrated repair estimate: global route, stopped there
     - -139 at global route, core reset synchronizer to the violation log's link copy (``status_code[44]``)
     - -725 at global route
     - +7 at global route
     - 1 (FastRoute)
     - not routed
     - the copy's reset gates stood beside the links' sources in the east strip, so the reset ran out to the east strip and back; the copy's reset removed (RTL)
     - `R39 <r39_top_rebuild.rst>`_
   * - R38
     - top
     - R37 with the link copy unreset: global route, stopped there
     - -50 at global route, the copy's ``violation[6]`` to the log's entries
     - -6,757 at global route (432 entry bits)
     - -2 at global route
     - not recorded
     - not routed
     - left free, the unreset copy was placed out along the wire and the log's own cycle took 170 ps of it; the copy joins the hub box
     - `R39 <r39_top_rebuild.rst>`_
   * - R39
     - top
     - rebuilt from committed files with the log's copy unreset and in the hub box: route, first repair round (the second stopped for R40)
     - +7 placed, -55 at global route (``hdr_ready[5]``), -52.1 routed (R36: -81.7), -40.8 after one round (R36: -68.4)
     - -211 at global route, -300 routed, -379 after one round
     - +3.2 routed, +18.3 after one round
     - 40 (FastRoute)
     - 18 router violations after 64 passes (75 min), 4 after the first round's route
     - 826 pins over 100 ps routed, 316 after one round; ``vec_link_up`` to ``hdr_ready[5]`` left at -94.9 ps on the round's own estimate, which overstates the long nets that it splits; superseded by R40's RTL, not signed off
     - `R39 <r39_top_rebuild.rst>`_
   * - R40
     - top
     - R39 with a copy of the link state at each header link (current RTL): route
     - +4 placed, -185 at global route (configuration bit 35 into ``u_slice5``/``u_slice4``; top's own paths +10), -173.5 routed, -88.9 after one round (configuration bit 24 into ``u_slice5``)
     - -659 at global route, -963 routed, -693 after one round
     - -7 at global route, +5.4 routed, +17.5 after one round
     - 103 (FastRoute)
     - 4 router violations after 79 min; 7 after the first round's route (113 min, after three DRT-1231 stops in an earlier run of the round)
     - the header links' paths left the worst list; 807 pins over 100 ps routed, 317 after one round; the round estimated +5.2 ps, so its estimate misses the configuration bus's long nets; second round, clean-up and sign-off to follow
     - `R39 <r39_top_rebuild.rst>`_
   * - R41
     - top
     - R40 with the configuration fields loaded a cycle ahead of the command (two-cycle paths into the slices) and no configuration clock lead: route, first repair round
     - +9 placed, -33 at global route (the violation log's own cycle), -27.4 routed (R40: -173.5)
     - -1,215 at global route, -694 routed
     - -8 at global route, +9.7 routed, -32.2 after one round
     - 95 (FastRoute)
     - 1 router violation after 87 min, none after the first round
     - the configuration bus left the worst list; 811 pins over 100 ps routed, 346 after one round (-30.6 ps, TNS -145.3 ps: no better than routed); second round stopped for R41b
     - `R41 <r41_top_command_timing.rst>`_
   * - R41b
     - top
     - R41 with BUFx2, BUFx3 and BUFx4 barred from the top's repairs (current flow): route, three repair rounds, sign-off
     - +35 placed (own paths +111), -19 at global route (``vec_credit`` into the credit registers), -9.4 routed, +4.1, +5.7 and +3.7 after the rounds (flow), +23.7 at sign-off
     - 0 placed, -48 at global route, -10.8 routed, 0 after each round
     - +13 at the tree, +1.8 routed (FF), -7.7, -3.7 and +20.6 after the rounds, +21.2 at sign-off
     - 2 (FastRoute)
     - 1 router violation routed, 1, 3 and 1 after the rounds (each a spacing to the notch's obstruction); the clean-up's reroute left 4, so sign-off ran on the third round's route; 884 pins over 100 ps routed, 527, 52 and 0 after the rounds; 39,617 instances
     - SIGNOFF FAIL on port skew (83.7 ps at SS, 182 of 733 port registers) and the notch spacing; slack and slew pass; flat timing -14.5 ps (``vec_credit``, port budgets from the mean of all registers; +8.7 ps once they count from the sign-off's reference register), every project check passes
     - `R41 <r41_top_command_timing.rst>`_
   * - R42
     - top
     - R41b's placement with the port leaves balanced to the mean of the top's registers, link-state chains from the slice leaf buffers, straddling registers on the east strip's tree and the clean-up's notch keep-off (commit 585a974): tree, global route, route, two repair rounds
     - +41 at global route, +51.6 routed, +27.2 and +29.2 after the rounds (flow)
     - 0 at global route, 0 routed, 0 after each round
     - +4 at global route, -1.3 routed (FF, one endpoint), +21.2 after each round
     - 1 (FastRoute)
     - no router violation after 50 min; each round's route left 3 (two spacings to the notch, one M6 short at ``u_slice7``); 873 pins over 75 ps routed, 222 over 100 ps after the first round (nets across a slice row routed through the channels, about 52 ohm/um against the round's 34.2), 3 after the second (+29.2 ps setup, +21.2 ps hold)
     - sign-off's clock group on round 2: port skew 230.6 ps early at SS (``hdr_link_up[3]``, 7 of 733 port registers), because the balance took its port registers from the worst path to each port and missed seven link-state copies; stopped in round 3, the balance fixed (R43)
     - `R42 <r42_top_port_balance.rst>`_
   * - R43
     - slice
     - station settings reset to their decode, APB response out of the core reset, ``scan_en`` timed in shift mode: route, two repair rounds, sign-off; revision in two ECO rounds, sign-off
     - -12.9 routed, -0.4 after round 1, +16.2 after round 2 (flow), +19.1 at sign-off; revision +19.1
     - -15.0 routed, 0 after round 2
     - +12.7 routed, -2.9 after round 1, +19.2 after round 2 (flow), +18.3 at sign-off (FF); revision +13.3
     - 0
     - 0, drc PASS
     - 13,976 cells from synthesis, 52.9%
     - `R43 <r43_rtl_faults_rebuild.rst>`_; SIGNOFF PASS, recorded; revision SIGNOFF PASS with 24 instances changed, recorded
   * - R43
     - top
     - R43's slice and RTL, the port balance of R42's record: route, four repair rounds, clean-up, sign-off
     - -8.0, +11.0, +1.8 and +0.6 after the rounds (flow), +1.0 at sign-off
     - 0 after rounds 2 to 4
     - +19.3, +19.1, +21.0 and +21.7 after the rounds, +21.2 at sign-off (FF)
     - 0 (FastRoute)
     - 1 router violation routed and after rounds 1, 3 and 4 (a spacing to the notch's obstruction), none after the clean-up; 185, 78, 15 and 9 pins over 100 ps after the rounds
     - 39,714 instances; SIGNOFF FAIL on transition alone (9 pins up to 186.0 ps on nets across ``u_slice7``); port skew 27.1 ps, DRC, LVS and routing clean; flat timing passes; the revision not run
     - `R43 <r43_rtl_faults_rebuild.rst>`_
   * - R44
     - top
     - R43's top with its long detoured routes split on the finished route (``make top-split``), on the current RTL: split stage, sign-off
     - +1.0 after the split (flow), +1.0 at sign-off
     - 0
     - +21.7 after the split (flow), +21.2 at sign-off (FF)
     - not rerun
     - 9 nets split, 9 cells added; no router violation; 0 pins over 100 ps (worst 87.0 ps at SS)
     - 39,723 instances; SIGNOFF OPEN on the two ``tool:`` rows alone, recorded; flat timing and every project check pass; hand-off views written and checked
     - `R44 <r44_route_split.rst>`_
   * - R44
     - top, ECO revision
     - R44's base and R43's slice revision: ECO round 1, clean-up, round 2 (first run); round 1 and its clean-up again with the revision's transition on data paths only (second run)
     - +10.9 estimated and -30.0 routed after round 1 (flow), +13.3 estimated after round 2
     - -60.8 after round 1
     - +16.7 after round 1 (flow)
     - not rerun
     - 1 router violation after each round (an M6 line end 69 nm from the notch); the first run's round 2 clean-up left it, and a 40 nm strip drew an M4 one; a narrow set-back strip follows
     - 101 instances changed in round 1 and 24 in round 2 of the first run; not finished
     - `R44 <r44_route_split.rst>`_
