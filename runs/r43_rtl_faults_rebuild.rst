R43: both levels and revisions rebuilt on the mended station reset and APB response
===================================================================================

R43 rebuilds every level and revision on the RTL of commit fe02ecb, in which
the slice's decoded station settings reset to the decode of their registers'
zero values (``STATION_RESET``: one-hot 1 for ``MC_SHIFT``, ``GRAN_LO`` and
``GRAN_HI``) and the register file's ``response_rdata`` and
``response_error`` take no core reset and load only in the decode cycle.
``scan_en`` is timed in shift mode at both levels (no case analysis there).
The build folder was empty, so everything was built from committed files,
at 8 threads for the slice and the top and 4 for the slice's revision.

Slice
-----

Synthesis gave 13,976 cells. The slice was placed, given its tree, routed
and repaired from commit 18da9d0's flow (about 50 minutes to the route and
45 for the first repair round at 8 threads).

.. list-table::
   :header-rows: 1

   * - Flow final report
     - Routed
     - Repair round 1
     - Repair round 2
   * - Setup WNS at SS
     - -12.9 ps (TNS -15.0 ps)
     - -0.4 ps (``rst_n`` to ``u_config`` ``station[166]``)
     - +16.2 ps
   * - Hold WNS at FF
     - +12.7 ps
     - -2.9 ps (21 endpoints; the header inputs' first registers)
     - +19.2 ps
   * - Buffers and resized cells
     -
     - 61 buffers, 9 resized
     - 7 buffers, 2 resized
   * - Hold buffers
     -
     - 2,294
     - 246

The first round timed its own new nets from placement, and its reroute
took back up to 30 ps of the 25 ps hold margin on the header inputs, whose
first registers sit on the late branch of the slice's tree. The second
round (``make slice-repair-round2``, run when ``scripts/repair_met.py``
finds anything left) repairs on the first round's extracted parasitics and
splits no clock net.

Sign-off (``signoff run signoff/irt_slice.toml``, recorded with
``--record``): ``SIGNOFF PASS``. Setup +19.1 ps at SS, hold +18.3 ps at FF,
shift mode setup +4,357.8 ps and hold +18.3 ps, port skew 36.4 ps at SS
against 50 ps, clock pin slew 49.6 ps, static IR drop 1.15%, 16,008 timed
endpoints.

.. image:: images/r43_slice_final.png
   :width: 480
   :alt: R43's routed slice

Slice revision
--------------

The revision's first round changed 22 instances (15 buffers for slew, 3
resized, 4 hold buffers). The legalizer moved its new cells up to 16.6 um,
and the route of the new nets left three pins over the revision's 75 ps at
SS in ``u_match`` (``_3448_/A`` and ``match[89]`` SI at 79.0 ps). The ECO
stage now runs a second round on the first one's routed database and
parasitics when its final report leaves anything (commit 50f8301). The
second round resized one cell and added one buffer and one hold buffer, 24
instances changed in all (ceiling 623). Sign-off of the revision
(``signoff run signoff/irt_slice_eco.toml -D work=build/slice``): every
check passes, setup +19.1 ps at SS, hold +13.3 ps at FF with the revision's
10 ps hold uncertainty, no pin over 75 ps. Its record was written with
``--record`` (the shift mode's free ``scan_en`` changed the exceptions from
2 to 1 and the timed endpoints from 13,026 to 16,008 since R31).

Project checks on the revision (``make own-checks-eco``, slice parts): scan
flush through 4 of 4 chains (2,940 scan flops, 1,738 shift cycles),
utilization 52.9%, SLVT 4.0% (840 of 21,113 cells), hold buffers 8.8% of
cell area (3,392 buffers). The top's parts fail until the top's revision
exists.

Top
---

The top was placed and routed on R43's slice views (``6_final``). Global
route: no overflow, 759,373 um. The detailed route took 144 minutes on a
loaded machine and left one violation. Each repair round is timed by the
flow's final report on its own route and extracted parasitics:

.. list-table::
   :header-rows: 1

   * - Flow final report
     - Round 1
     - Round 2
     - Round 3
     - Round 4
   * - Setup WNS at SS
     - -8.0 ps (``command_address`` to ``response_rdata``)
     - +11.0 ps
     - +1.8 ps
     - +0.6 ps (+1.0 ps after the clean-up)
   * - Hold WNS at FF
     - +19.3 ps
     - +19.1 ps
     - +21.0 ps
     - +21.7 ps
   * - Pins over 100 ps at SS
     - 185
     - 78
     - 15 (up to 163.8 ps)
     - 9 (up to 186.0 ps)

Round 1 took 68 minutes at 8 threads (R42: about 130), with the notch
keep-off laid before the first global route and a round's detailed route
stopped after 24 passes. Rounds 2 and 3 took about 35 minutes each. The 15
pins after round 3 are the inputs of placement buffers at the north edge of
the east column's first slice row (y = 135 um), each fed by a BUFx4f that
round 3 placed about 61 um south of it (y = 74 um): the same nets across a
slice row that R42's first round left, which the router takes through the
channels at about 52 ohm/um against the round's estimate of 34.2. A fourth
round (``TOP_REPAIR_ROUNDS`` 4) repaired them on round 3's parasitics, but
it rebuffered the same nets the same way: it removed round 3's buffers and
put new ones (BUFx4f and BUFx6f) at the same places south of the row, and
its route left 9 of the same pins over 100 ps, up to 186.0 ps at
``place41642/A``. Round 4's parasitics give ``net56116``, 62 um between its
pins, 3.8 kOhm and 30 fF. Another round would do the same: the rounds
estimate a new net from placement, and a net across a slice row is routed
far longer than that. The clean-up then routed round 4's one spacing to the
notch's obstruction (M6, x = 219.8 um) again, in 52 minutes, and left no
violation. The final database has 39,714 instances.

.. image:: images/r43_top_final.png
   :width: 480
   :alt: R43's routed top after four repair rounds and the clean-up

Sign-off (``signoff run signoff/irt_top.toml -j 8``, 41 minutes while
flat timing and the project checks ran beside it): ``SIGNOFF FAIL``, on
transition alone among the design's checks.

.. list-table::
   :header-rows: 1

   * - Check
     - R43
   * - Setup, SS / TT / FF
     - +1.0 ps (``command_address[3]`` to ``response_rdata[9]``) / +201.2 ps
       / +277.8 ps
   * - Hold, SS / TT / FF
     - +48.9 / +34.0 / +21.2 ps (``hdr_valid[5]`` into ``u_slice5``)
   * - Shift mode, SS
     - setup +529.5 ps, hold +48.9 ps
   * - Port skew, ``clk``, functional
     - 27.1 ps at SS, 24.1 ps at TT, 22.3 ps at FF (0 of 733 over 50 ps);
       R42 read 230.6 ps early
   * - Clock pin slew at TT
     - 56.8 ps (at most 60)
   * - Transition
     - 9 pins over 100 ps at SS, 3 at TT and FF, up to 186.0 ps at
       ``place41642/A`` (fail)
   * - Static IR drop
     - 0.32%
   * - DRC, LVS, routing
     - clean, 0 router violations
   * - Crossings
     - 10 of 10, once the reset entries apply in shift mode too (commit
       9e32323; the run itself read the three reset crossings as unlisted
       in shift mode, and ``--only crossings`` passed after the change)
   * - Exceptions, constrained
     - open, as ``tool:`` rows (Shift mode at the top, below)
   * - Bench, coverage, mutants, gatesim, equiv, rtl
     - pass; 30 of 30 and 20 of 20 mutants caught
   * - Figures
     - 8,126 cells from synthesis, 31,185 placed cells, 5,235.9 um2 of
       cells, 716,194 um of wire, 285.0 mW (275.9 mW of it in the SRAMs),
       20,215 timed endpoints

The figures are not recorded, since the top does not sign off.

Flat timing (``make flat-timing``, the top's and every slice's final
netlist and parasitics in one session): slow functional setup +1.0 ps, fast
functional hold +5.6 ps, shift setup +529.5 ps at slow; every corner and
mode passes, and ``make flat-timing-bad`` fails its spoiled session, as it
must.

Project checks (``make own-checks``): every check passes but the four-state
reset simulation. Scan flush through 36 of 36 top chains (2,517 scan flops,
1,984 shift cycles) and 4 of 4 slice chains, the scan port proof, the scan
enable trace (2,430 scan flops on ``clk``, 87 on ``pclk``, 62 clock gates,
8 slices), channels 9.74 um, SLVT 0.0% at the top and 4.0% in the slice,
hold buffers 5.1% at the top (2,489 buffers) and 8.8% in the slice. The
reset simulation does not compile: Icarus cannot read the assignment
pattern with member names that gives ``STATION_RESET``. Every must-fail run
fails on its spoiled input, but the reset simulation's fails on the same
compile error, so it shows nothing.

Shift mode at the top
---------------------

With ``scan_en`` timed on ``clk`` alone, sign-off's slack check on a copy
of round 1 read setup -5,566 ps at SS in shift mode on the 87 SE pins of
the APB chain: the budget of 4,000 ps on ``clk`` meets the 1 ns bound of
the crossing to ``pclk``. Two other constraints were tried on the same
copy:

.. list-table::
   :header-rows: 1

   * - Shift-mode constraints
     - Sign-off on round 1's copy
   * - ``scan_en`` on ``clk`` only (commit 3e7cb7c)
     - shift setup -5,566 ps at SS (87 SE pins of the APB chain)
   * - One clock on both ``clk`` and ``pclk``, without crossing bounds
     - shift hold -277 ps at SS, 48 endpoints (``request_wdata`` to
       ``command_wdata`` and the other paths from ``pclk`` to ``clk``
       registers), ``scan_out[35]`` hold -64 ps, and the reset crossings
       unlisted in that mode; not taken
   * - ``scan_en`` on both clocks, setup false paths through its loads
       from each clock to the other (commit 5ec52dd)
     - shift setup and hold pass at every corner; the exceptions check says
       that the two false paths match no path and the constrained check
       takes the paths that they cut for unbounded crossings (open as
       ``tool:`` rows); ``make own-scan-enable`` passes (2,430 scan flops
       on ``clk``, 87 on ``pclk``, 62 clock gates, 8 slices)

Top revision
------------

The top's revision was not run on R43: the base's four repair rounds and
its sign-off took the time. It runs next with ``make top-eco`` on this base
and the slice revision's views (written with ``make slice-eco-views``),
then ``make top-eco-signoff``, flat timing and the project checks on it.
