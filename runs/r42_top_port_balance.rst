R42: port leaves balanced to the mean, link-state chains and the notch keep-off
==============================================================================

R42 is the top built with the fixes that R41b's sign-off called for (run
R41b, Fixes for R42): the tree's balance aims the port leaves at the mean
of the top's registers after the slices are balanced against the top, each
link-state copy at a header link gets a chain of its own from the nearest
slice leaf buffer, a register that reaches into the east strip goes on the
strip's tree, and the clean-up lays a keep-off strip along the notch's west
edge before its reroute. The RTL, the slice (R29) and the placement are
R41b's.

Built from commit 585a974 at 8 threads, from the clock tree on, in the
working build folder. The release run, started from a fresh clone of the
same commit on an empty build folder, placed the top to the same database
(3_place.odb, MD5 07c06d21...), so the two builds share every input from the
tree on.

Clock tree and global route
---------------------------

.. list-table::
   :header-rows: 1

   * - Flow, SS
     - R41b
     - R42
   * - Link-state registers on chains of their own (FLW-7206)
     - none
     - 8
   * - Port leaves around the mean of the top's registers after balance
       (FLW-7167)
     - 78 ps apart, all toward the latest
     - -10 to +34 ps
   * - Global route setup WNS / TNS
     - -19 ps / -48 ps
     - +41 ps / 0
   * - Global route hold WNS
     - +4 ps
     - +4 ps
   * - Cells at global route
     - 27,896
     - 26,572
   * - Slice budgets missed at global route
     - 5
     - 5 (``u_slice4`` and ``u_slice5`` command, configuration and
       ``cfg_ready``, which take two cycles)

Detailed route
--------------

The detailed route took 50 minutes at 8 threads (R41b: 87 minutes) and
ended with no violation after 32 iterations. The routed base's final
report (flow, SS/FF): setup +51.6 ps, hold -1.3 ps (one endpoint), 873 pins
over the repair's slew target, 35,101 instances.

Post-route repair
-----------------

Each round is timed by the flow's final report on its own route and
extracted parasitics:

.. list-table::
   :header-rows: 1

   * - Flow final report
     - Routed base
     - Round 1
     - Round 2
   * - Setup WNS at SS
     - +51.6 ps
     - +27.2 ps
     - +29.2 ps
   * - Hold WNS at FF
     - -1.3 ps (1 endpoint)
     - +21.2 ps
     - +21.2 ps
   * - Pins over 100 ps
     - 873 over the repair's 75 ps target
     - 222
     - 3 (109.3, 104.0 and 102.5 ps)
   * - Instances
     - 35,101
     - 37,686
     - 38,193
   * - Cells new, resized or moved by the round
     -
     - 2,788
     - 578
   * - Router violations left
     - 0
     - 3 (M2 and M4 spacings to the notch's obstruction at
       x = 219.888 um, one M6 short at ``u_slice7``'s east edge,
       x = 424.656 um)
     - 3 of the same three kinds

The round found 1,167 nets over its slew target, inserted 1,577 buffers and
resized 203 cells, and 249 hold buffers. Its detailed route stopped once on
a pin without an access point (DRT-1231, a scan-enable pin in the violation
log); the flow cleared the wires of 178 nets around it and routed again.

Cause of the 222 slow pins. 219 of them are buffer pins (139 of the
round's own ``wire*`` buffers and 80 of the placement's ``place*``
buffers), and in the 40 worst every driver is a buffer that the round
inserted on the other side of a slice row: drivers near y = 74 um and loads
near y = 135 um in the east column, y = 141 and 201 um in the west. The round timed those nets at the
resistance that the router gives nets of 20 to 50 um (34.2 ohm/um). Routed,
they cross the slice's row through the channels instead of straight over it:
``net52843``, 85 um between its pins, runs about 170 um, 55 um of it on M2
and 12 um on M3, with 46 vias, and its parasitics sum to 4.45 kOhm and
31.3 fF, about 52 ohm/um. The next round reads those parasitics and repairs
the nets on them, which is what the rounds are for.

Round 2 repaired 360 nets over the slew target on the first round's
parasitics (488 buffers, 71 resized) and 20 hold endpoints (19 buffers),
and left 3 pins just over 100 ps, so a third round follows. The route of
each round stopped once on the same pin,
``u_violation_log.g_entry[6].u_entry.q[26]`` (SE), and ran again after
clearing about 180 nets around it; and each ran out its iterations with the
same three violations, which the rounds leave to the clean-up. Both cost
time in every round (about 130 minutes for round 1, 110 for round 2 at 8
threads), not results.

Sign-off's clock check on round 2
---------------------------------

Sign-off's clock group alone (``signoff run signoff/irt_top.toml --only
clocks`` on a copy of round 2's final database) moved the port skew from
late to early:

.. list-table::
   :header-rows: 1

   * - Port skew, functional mode, ``clk``
     - R41b (sign-off)
     - R42, round 2 (clock group only)
   * - SS
     - 83.7 ps late, 182 of 733 over 50 ps
     - 230.6 ps early, 7 of 733 over
   * - TT
     - 73.4 ps late, 17 over
     - 176.2 ps early, 7 over
   * - FF
     - 66.1 ps late, 3 over
     - 145.1 ps early, 7 over

The worst register is ``hdr_link_up[3]``, clocked at 222 ps against a mean
of 453 ps at SS, and the seven are link-state copies. Each is clocked by
its own chain from the nearest slice leaf buffer (one BUFx12f,
``clk_link_*``), as the tree now builds it, but the balance that delays
port leaves to the mean never saw them: it took its port registers from
the worst timing path to or from each port, and the copies' paths to
``hdr_ready`` through the slices are not the worst to any port. Only
``hdr_link_up[0]``, which is, got its 12 delay stages. The same group also
reads one clock pin at 62.2 ps against 60 ps at TT
(``u_output_stage.readback_link[6]``).

R42 was stopped in its third round, and so was the release run's top, which
builds the same tree. The balance now takes every register in the fan-out
of an input or the fan-in of an output, through the slices' timing arcs, as
a port register (``flow/top/clock_balance.tcl``); R43 rebuilds the top
from the tree on with it.

A trial of the fixed balance at the tree, on a copy of R42's placement,
counts 819 port registers in 40 leaves of ungated registers (812 in 33
before) and delays the 11 early leaves in 15 rounds from -260 to +35 ps
around the mean to -18 to +34 ps. The global route of that trial reads
setup +47 ps (TNS 0; the top's own paths +56 ps) and hold +4 ps at SS, with
26,636 cells (R42: +41 ps, 26,572).
