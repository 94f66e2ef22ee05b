R34: a third round of the top's post-route repair
=================================================

R33's two rounds took setup from -91.6 ps on the routed top to -72.2 and then
-49.7 ps at SS, and its slow pins from 331 to 85; each round repairs on the
extracted parasitics of the round before and times only the nets that it
makes from placement. R34 is R33 with one round more
(``TOP_REPAIR_ROUNDS`` = 3), on the same routed database at eight threads:

::

  Repair before: setup WNS -52.9 ps, TNS -465.1 ps, hold WNS 23.1 ps, slew violations 85, capacitance violations 0
  Repair after setup repair: setup WNS 20.7 ps, TNS 0.0 ps, hold WNS 22.7 ps, slew violations 20, capacitance violations 0
  [INFO RSZ-0032] Inserted 11 hold buffers.
  Repair after the port buffers: setup WNS 0.7 ps, TNS 0.0 ps, hold WNS 25.0 ps, slew violations 20, capacitance violations 0
  [INFO FLW-7170] Repair: 346 cells new, resized or moved, 0 removed, 631 nets changed, 40 with a pin whose access point moved; wires removed from 504 nets, kept on 34043.

Its detailed route ended with no violations after 21 passes in 52 min.

Sign-off (``signoff run signoff/irt_top.toml``, with the functional
multicycle on the scan inputs):

.. list-table::
   :header-rows: 1

   * - Figure
     - R33 (two rounds)
     - R34 (three rounds)
   * - Setup, SS (func)
     - -49.7 ps, 37 endpoints; -46.5 ps, 36, with the scan multicycle
     - -33.9 ps, 27 endpoints
   * - Hold
     - met
     - met
   * - Pins over 100 ps, SS
     - 85
     - 27
   * - Cells changed by the round
     - 756
     - 346

::

  OPEN  electrical   7 of 13 items passed
          fail slew/func/SS: 27 pins over; worst wire54555/A 0.1687 ns (at most 0.1), wire54551/A 0.1651 ns (at most 0.1)
  OPEN  slack        29 of 30 items passed
          fail setup/func/SS: -0.033871 ns (at least 0), u_slice5/res_ports[44] to u_output_stage.vec_ports[364]$_DFF_P_/D; 27 of 8002 endpoints miss, by 0.3975 ns in all

The verdict is ``SIGNOFF OPEN irt_top (not signed off): 27 passed; open:
slack, electrical, record``: DRC, LVS, clocks, routing, IR drop, macros,
levels, bench, gate simulation and mutants pass.

Every setup miss left is a result of ``u_slice5`` (and a few of
``u_slice4``) into the east strip's output registers. Of the 27 slow pins, 24
are inputs and outputs of the repair's own wire buffers, 2 are configuration
pins of the slices and one is the ``pclk`` chain's last link (105 ps). The
repair reads 20 slow pins on its own estimate that it cannot mend by
buffering.

The rounds still converge, by about 20 ps of setup a round: each round's
own reading of the routed result before it repairs went -91.6, -72.2, -52.9
and then -33.9 ps (the fourth round's), against the repair's own estimate of
+0.7 to +20 ps at the end of every round.

.. figure:: images/r34_top_routed.png
   :width: 600

   R34 after its three-round post-route repair, supply straps left out.

A fourth round (R35)
--------------------

R35 is R34 with one round more, from R34's routed result, to read whether
the rounds still pay:

::

  Repair before: setup WNS -33.9 ps, TNS -397.5 ps, hold WNS 24.9 ps, slew violations 27, capacitance violations 0
  Repair after the port buffers: setup WNS 20.0 ps, TNS 0.0 ps, hold WNS 25.0 ps, slew violations 17, capacitance violations 0
  [INFO FLW-7170] Repair: 188 cells new, resized or moved, 0 removed, 351 nets changed, 14 with a pin whose access point moved; wires removed from 316 nets, kept on 34398.

Its reroute took 48 min. Sign-off (``build/signoff/irt_top_r35``):

::

  OPEN  electrical   7 of 13 items passed
          fail slew/func/SS: 19 pins over; worst wire54555/A 0.1687 ns (at most 0.1), wire54551/A 0.1651 ns (at most 0.1)
  OPEN  slack        29 of 30 items passed
          fail setup/func/SS: -0.029083 ns (at least 0), u_slice5/res_ports[44] to u_output_stage.vec_ports[364]$_DFF_P_/D; 28 of 8002 endpoints miss, by 0.4146 ns in all

The fourth round gains 4.8 ps of setup where each earlier one gained about
20 ps, its total negative slack is worse (-414.6 ps against -397.5 ps in
the flow's report), and the two slowest pins are the same buffers at the
same edges as in R34. The rounds have converged: what is left is the wire
of ``u_slice5``'s and ``u_slice4``'s results into the east strip, which the
repair cannot shorten, and buffers whose input wire it cannot split. The
flow keeps three rounds.
