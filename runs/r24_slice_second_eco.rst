R24: closing ECO on the routed slice of R18, with margins and no buffer removal
==============================================================================

R24 repeats R23's closing ECO on R18's routed database with what R23
decided: the repair removes no buffer, repairs slew once more after hold,
and works to a setup margin of 20 ps and a hold margin of 25 ps, so that the
route that follows has room. Six threads; sign-off with ``-D work`` on a
folder that holds R18's synthesized netlist and R24's layout.

::

  ECO before: setup WNS -108.3 ps, TNS -1309.3 ps, hold WNS 12.5 ps, slew violations 7
  [INFO FLW-7172] ECO: 7 clock nets split at 55 ps.
  ECO with the clock nets split: setup WNS -79.0 ps, hold WNS -16.2 ps
  ECO after setup repair: setup WNS -23.5 ps, TNS -44.6 ps  (326 cells resized, 281 of them to LVT)
  ECO after hold repair: hold WNS 25.0 ps  (324 hold buffers)
  [INFO FLW-7170] ECO: 1571 cells new, resized or moved, 0 removed, 2514 nets new or with
                  other pins; 20164 nets routed again.

The detailed router finished with no violation; the flow's final report
reads -14.6 ps of setup.

.. image:: images/r24_slice_eco.png
   :width: 600

Sign-off (``SIGNOFF FAIL irt_slice``, 24 checks pass, DRC, LVS, equivalence,
gate-level simulation, IR drop and mutants among them):

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - R18
     - R23 (first ECO)
     - R24
   * - Setup WNS, SS
     - -108 ps, 20 endpoints
     - -20.5 ps, 3 endpoints
     - -14.6 ps, 5 endpoints
   * - Hold WNS
     - +12.5 ps (FF)
     - -9.4 ps (FF), 42 endpoints
     - -6.4 ps (FF), 2 endpoints from ``cfg_read``
   * - Pins over 100 ps of slew, SS
     - 7
     - 136
     - 72 (worst 181 ps in ``u_match``)
   * - Clock slew at the registers (60 ps at TT)
     - 16 pins over, 79.9 ps
     - passes
     - passes

``clocks`` passes all its own items; it fails only on the pending row
``irt_slice:clocks``, which is now removed. What limits the ECO is the
reroute: the stage routes the whole slice again, and the new routes differ
from the ones whose parasitics the repair read. The setup path left is
R18's header decode into R2 (``u_input/header[106]`` to
``u_input/lookup[56]``), about 400 ps of logic and 500 ps of wire at R18,
which the repair shortened by upsizing and LVT alone; the slow pins stand
on nets that the new routes made longer. A second round on R24's own database and
parasitics (same settings) repaired to -13.2 ps before its reroute and came
back at -35.7 ps in the flow's final report: the full reroute moves the
slack by 20 ps or more each time, so rounds of this kind do not converge,
and that round is not kept. The next step is a reroute that keeps the
untouched nets' wires, once the router's stop on pins without access
(DRT-1231) is handled by clearing those nets too.
