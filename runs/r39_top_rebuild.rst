R37 to R40: the top rebuilt from committed files
=================================================

R33 to R36 were built on R33's clock tree, which was synthesized before the
functional constraints' scan multicycle and the resistance-aware global
route. R37 to R40 rebuild the top from synthesis on R29's slice views, at 8
threads, each from the commit named below, and the repair rounds estimate
their own nets as R36b found the router routes them.

Two causes found at global route
--------------------------------

R37 (commit 984c681) reached global route at -139 ps, from the core reset
synchronizer to the violation log's copy of the result links
(``u_violation_log.status_code[44]``). Synthesis had made the copy's
synchronous reset a gate on each copy register's data input, and the placer
put those gates beside the links' sources in the east strip, so the reset
ran from the hub about 240 um out to the east strip and 90 um back (about
20 repeaters, 1,067 ps from the synchronizer's clock). The copy needs no
reset: the output stage clears ``vec_valid`` in the first cycle of reset,
and ``rst_n`` stays low for at least 64 cycles. R37 was stopped there and
the copy's reset removed (commit bc0206d).

R38 (commit bc0206d) reached global route at -50 ps and -6,757 ps of total negative slack:
432 bits of the log's entries failed, from ``violation[6]`` through 170 ps
of wire before the log's logic. Without its reset gates, the free copy had
been placed out along the wire from the east strip, so the log's own cycle
took part of the wire that the copy exists to keep out of it. The hub box
had left the copy free because a box that took it pulled the output
registers off their pins (R19), but the output registers have stood fixed at
their pins through global placement since R21. R38 was stopped there and
the box takes the copy again (commit 373d42a).

R39
---

R39 (commit 373d42a; its repair rounds from 2857c8c, which changed only how
rounds are kept) ran through the route and the repair rounds.

.. list-table::
   :header-rows: 1

   * - Stage (flow's timing at SS)
     - Setup WNS
     - Setup TNS
     - Hold WNS
     - Notes
   * - Placement
     - +7 ps
     - 0
     - -3 ps
     - top's own paths +29 ps
   * - Clock tree
     - -2 ps
     - -2 ps
     - +14 ps
     - 
   * - Global route (estimate)
     - -55 ps
     - -211 ps
     - +10 ps
     - overflow 40 (R36: 4), 799,230 um; worst ``hdr_ready[5]``
   * - Routed base
     - -52.1 ps
     - -299.7 ps
     - +3.2 ps
     - 826 pins over 100 ps; 18 router violations after 64 passes (75 min)

The routed base is 30 ps better than R36's (-81.7 ps) and its total
negative slack half. Its worst paths are the results into the east strip
(``vec_ports[352]`` -52.2 ps), then ``hdr_ready[5]`` (-25.1 ps) and
``hdr_ready[4]``/``[7]``.

``hdr_ready[5]`` starts at ``u_output_stage.vec_link_up`` in the east strip
and ends at a pin on the west edge: ``hdr_ready`` is the slice's ready gated
by the link state, and the link state's register stands at its own pin in
the east strip, about 440 um from the header links' gates (572 ps from the
register's clock to the port, through eleven repeaters). The first repair
round's own slew repair took the path to -164 ps on its estimate and its
setup repair left it at -94.9 ps (RSZ-0062, "unable to repair all setup
violations"): the round estimates every net that it makes at the short
nets' 34.2 ohm/um, and the pieces of this cross-die net are long ones,
which the router puts on the upper layers at about 19 to 21 ohm/um. So a
single estimate overstates the long nets that a round splits, as the M4/M5
one understated the short nets.

The first round changed 3,291 cells and removed the wires of 2,947 nets;
its route took 70 min beside R40's and left 4 violations:

.. list-table::
   :header-rows: 1

   * - After round 1 (flow's timing at SS)
     - R36 (from R33's tree)
     - R36b (R36's base, calibrated)
     - R39
   * - Setup WNS
     - -68.4 ps
     - -43.3 ps
     - -40.8 ps
   * - Setup TNS
     - -1,183.6 ps
     - -422.9 ps
     - -379.3 ps
   * - Endpoints failing setup
     - not recorded
     - 37
     - 24
   * - Hold WNS
     - met
     - +20.1 ps
     - +18.3 ps
   * - Pins over 100 ps
     - 348
     - 298
     - 316

The worst path after the round is again a result of ``u_slice5`` into the
east strip (``vec_ports[367]``); the slowest pins (``wire56641/A`` at
303 ps, the configuration pins ``cfg_wdata[25]`` of ``u_slice6`` and
``u_slice7`` at 219 ps) are on nets that the round estimated across a
slice. The second round was stopped when R40's RTL made R39 a design of
the past, to give R40's route the threads.

.. image:: images/r39_top_round1.png
   :width: 600

R39 after its first repair round: routed, filled (``build/top``).

R40: a copy of the link state at each header link
-------------------------------------------------

Each header link now has its own copy of the link state (``hdr_link_up``),
set by ``slices_ready`` in the same cycle as ``vec_link_up`` and cleared by
the same reset, so that it equals ``vec_link_up`` in every cycle; a
simulation assertion checks the equality, and ``tb/bench_bad_link.sh`` sees
it fail on copies set a cycle late. Bench, coverage and mutants pass with
the change. R40 (commit 7834d04) is R39 with that change, built in
``build/top_hdr``:

.. list-table::
   :header-rows: 1

   * - Stage (flow's timing at SS)
     - Setup WNS
     - Setup TNS
     - Hold WNS
     - Notes
   * - Placement
     - +4 ps
     - 0
     - -5 ps
     - top's own paths +80 ps (R39: +29 ps)
   * - Clock tree
     - -14 ps
     - -14 ps
     - -12 ps
     - top's own paths +26 ps
   * - Global route (estimate)
     - -185 ps
     - -659 ps
     - -7 ps
     - overflow 103; top's own paths +10 ps (R39: -55 ps at ``hdr_ready[5]``)

The header links' paths left the top's own worst list. R40's global route
has one outlier, the configuration bus bit 35 to ``u_slice5`` and
``u_slice4`` (-185 ps; bit 36 is next at -43 ps), whose path takes 160 and
142 ps in two repeaters that drive 27 fF, a net that global route sent a
long way round; the rounds repair such nets from their extracted
parasitics.

Not signed off
--------------

R40's routed base (the flow's final report at SS, extracted parasitics):
setup -173.5 ps and -962.6 ps total on 24 endpoints, hold +5.4 ps, 807 pins
over 100 ps, 4 router violations after 79 min, 39,429 instances. Its worst
path is the global route's outlier, configuration bit 35
(``u_register_file.u_cfg_data.q[35]`` to ``u_slice5``); the rest stands
where R39's base stood.

.. image:: images/r40_top_routed.png
   :width: 600

R40 routed and filled, before its repair rounds (``build/top_hdr``).

R40's first repair round
------------------------

``make top-repair`` (commits 40596de and before, 8 threads) on R40's routed
base. The round's own estimate after its repairs read setup +5.2 ps, hold
+18.5 ps and no slow pin; it changed 3,145 cells and removed the wires of
2,770 nets, keeping 30,073.

The round's detailed route stopped three times on DRT-1231, each time about
40 minutes in (at the start of the router's third pass), on scan pins that
the round had not touched: ``u_violation_log.g_entry[10].u_entry.q[26]/SI``,
``u_violation_log.g_entry[14].u_entry.q[6]/SE`` and
``u_register_file.g_port[7].u_port_b.q[14]/SE``. The third stop ended the
round at the stage's limit of three attempts. Two flow changes came of it:
a round now gives up only after five attempts, and the top's rounds keep
the pins of every stop beside the round under the round's checksum
(``6_1_fill_roundN.clear``), so that a rerun of the same round clears
around them before its first attempt instead of meeting them again 40
minutes in each. The rerun cleared around the three pins (183, 142 and 102
nets lost their wires), passed the third pass without a stop, and routed in
113 minutes to 7 violations.

.. list-table::
   :header-rows: 1

   * - R40 (flow's final report, SS and FF, extracted)
     - Routed base
     - After round 1
   * - Setup WNS at SS
     - -173.5 ps
     - -88.9 ps
   * - Setup TNS
     - -962.6 ps
     - -692.8 ps
   * - Failing endpoints
     - 24
     - 34
   * - Hold WNS
     - +5.4 ps
     - +17.5 ps
   * - Pins over 100 ps
     - 807
     - 317
   * - Router violations
     - 4
     - 7
   * - Instances
     - 39,429
     - 42,162

The round's estimate (+5.2 ps) and its result (-88.9 ps) are 94 ps apart,
where R39's first round was 54 ps apart the other way (-94.9 ps estimated,
-40.8 ps routed). The worst path after the round is the configuration bus
into ``u_slice5`` (``u_register_file.u_cfg_data.q[24]`` through 18 buffers
and an inverter to the slice's pin, 885 ps from the register's output): two of its repeaters now drive long nets, one of 20 fF
whose far end sees a 133 ps edge and one of 23 fF at 81 ps, nets that the
round timed at the calibrated resistance of nets of 20 to 50 um and that
the router took the long way round, as it took bit 35 in the routed base.
The configuration bus's long nets, not the slices' results, now lead; the
estimate that serves the short nets of a round does not serve them.

.. image:: images/r40_top_round1.png
   :width: 600

R40 after its first repair round (``6_1_fill_round1.odb``).

Not yet signed off. The second round was running when the session's runs
ended; ``make top-repair`` keeps round 1 by its checksum and goes on from
round 2.

Clean rebuild
-------------

A ``make signoff`` from a fresh clone on an empty build folder stopped at the
top's synthesis: the make that runs the whole chain had read the file that
names the slice's views before ``slice-abstract`` wrote it, so the top's
stages got no slice views. The top's stages now run in a make of their own
(``top-final-stages``). With that change the clean rebuild reproduced the
signed-off slice exactly (``SIGNOFF PASS irt_slice``, setup +8.3 ps, hold
+1.0 ps, as R29) and went through the top's synthesis and into its
placement before the session's runs were stopped; it is not a release run.
