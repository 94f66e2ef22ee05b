R36: the top's long nets on the upper layers
============================================

R34 missed setup by 33.9 ps on the results of ``u_slice5`` and ``u_slice4``
into the east strip's output registers, and a fourth repair round (R35)
gained only 4.8 ps more. R36 looks for the cause in the routed wires rather
than in the repair.

Cause
-----

The worst path of R34 (``u_slice5/res_ports[44]`` to
``u_output_stage.vec_ports[364]``) takes 721 ps from the slice pin to the
register, through 18 buffers spaced 5 to 30 um apart, over about 400 um. The
layers of its routed nets (R34's final database, length in um):

.. list-table::
   :header-rows: 1

   * - Net driven by
     - M2
     - M3
     - M4
     - M5
     - M6
     - M7
   * - ``wire60074`` (123 um)
     - 15.0
     - 28.3
     - 43.2
     - 26.2
     - 4.1
     - 6.6
   * - ``wire53108`` (57 um)
     - 34.5
     - 22.5
     - 0.3
     - 
     - 
     - 
   * - ``place42921`` (34 um)
     - 30.0
     - 3.6
     - 
     - 
     - 
     - 
   * - ``wire58088`` (30 um)
     - 4.9
     - 24.9
     - 
     - 
     - 
     - 

The platform's resistances are 46 and 36 ohm/um on M2 and M3, 20 on M4 and
M5, and 12 on M6 and M7. R33's global route left M5 to M7 at 7 to 11% of
their tracks while M2 held 40%: FastRoute's layer assignment prefers the low
layers whatever the net's length.

The same path had +41.2 ps on R33's routed base, before any repair round. Its
misses came from the rounds themselves: each round times the nets that it
makes from placement on M4 and M5 resistance, and their route then put them
in part on M2 and M3, so the buffers that a round added to the path
(``wire58088``, ``wire59683``, ``wire60074``, ``wire58087``) made it slower
than the round expected. Each round moved the misses instead of ending them,
which is why they converged at about -30 ps.

Fix
---

The global route runs in its resistance-aware mode (``-resistance_aware
-critical_nets_percentage 30``): the 30% of nets with the least slack, and
the clock nets, are routed with the layers' resistance in their cost, which
takes long nets to the upper layers. The post-route repair's global route of
its new nets uses the same arguments, so the nets that a round adds are
routed the same way.

R36 starts from R33's clock tree database, which was synthesized before the
functional constraints gave the scan inputs two cycles; a build from the
committed files redoes the top from synthesis. At global route, on that
database:

.. list-table::
   :header-rows: 1

   * - Figure (SS, global-route parasitics)
     - R33
     - R36
   * - Setup WNS
     - -73.7 ps
     - -62.9 ps
   * - Setup TNS
     - -540.6 ps
     - -330.7 ps
   * - ``u_slice5/res_ports[44]`` to ``vec_ports[364]``
     - +71.0 ps
     - +82.8 ps
   * - Overflow
     - 3
     - 4
   * - M2 / M3 / M4 / M5 / M6 / M7 use
     - 40.2 / 15.8 / 24.6 / 7.0 / 9.4 / 10.6%
     - 40.2 / 15.6 / 24.1 / 6.3 / 10.1 / 11.3%

The clock nets move up too, which takes about 40 ps off every insertion
delay; the worst paths at global route are now ``hdr_ready[5]`` and
``hdr_ready[4]``, from the east strip to the output ports, which R33's repair
rounds closed.

Route and first repair round
----------------------------

R36's detailed route (eight threads, beside a trial of the top's ECO)
ended after 81 min with two violations, both on the line x = 219.9 um where
the central channel meets the southeast column and the notch: a short of
``net50717`` against ``u_slice7``'s M6 obstruction and an M2 spacing beside
the notch. The routed layers moved little: M6 and M7 carry 44,066 and
96,316 um against R33's 41,998 and 90,613 um, M2 to M5 slightly less.

Each round's reading of the routed result before it repairs (the flow's own
timing at SS on extracted parasitics; slew counted against 100 ps):

.. list-table::
   :header-rows: 1

   * - Routed result
     - R33/R34 setup WNS, TNS
     - R33/R34 slew
     - R36 setup WNS, TNS
     - R36 slew
   * - Routed base
     - -91.6 ps, -655.0 ps
     - 799
     - -81.7 ps, -565.9 ps
     - 781
   * - After round 1
     - -72.2 ps, -1,191.3 ps
     - 331
     - -68.4 ps, -1,183.6 ps
     - 348
   * - After round 2
     - -52.9 ps, -465.1 ps
     - 85
     - -33.8 ps, -359.1 ps
     - 70

The first round changed 2,732 cells (R33: 2,593), the second 719 (R33:
756), and each again ended at +20.2 ps on its own estimate. The routed base
gains 10 ps and the first round's result 4 ps, but the second round's 19 ps:
after two rounds R36 stands where R34 stood after three (-33.9 ps). The
second round's route again ended with two violations beside the notch (M2
and M4 spacings at x = 219.83 to 219.89 um). A third round was running when
the session ended, and the base was not signed off.

The gain is small where the rounds begin: the resistance-aware route does not
reach most of the nets that a round makes. The worst path after round 1 (``u_slice5/res_ports[33]`` to
``vec_ports[353]``, -68.4 ps) has two stages of 103.5 and 82.9 ps on the
round's new nets; the first, ``net58149`` from the central channel at
(216.8, 258.1) to the hub at (251.5, 196.0), is 100.9 um long, all of it on
M2 (37.9 um) and M3 (63.0 um). FastRoute's resistance-aware mode takes as
critical only nets with negative slack, and after a round every net has
+20 ps on the round's own estimate, so none of its new nets are taken up.

On average the rounds' new nets are routed higher than that net: of the
2,677 nets that R36's first round made (94.5 mm), 13% of the length is on M2
and 17% on M3, and the rest on M4 to M7, for 23.7 ohm/um and 0.169 fF/um
(R34's third round: 167 nets, 19.8 ohm/um), against the 19.8 ohm/um and
0.180 fF/um of the M4/M5 estimate. The misses come from single long nets of
a path that are routed low and that the round cannot foresee, such as
``net58149`` (about 41 ohm/um and, extracted, 0.23 fF/um, near three times
the estimate's product). What is left is why FastRoute gives those nets M2
and M3 in the central channel and along the hub's north edge, where M4 to
M7 have tracks free; that is to be judged at global route before the next
detailed route.

.. figure:: images/r36_top_round1.png
   :width: 600

   R36 after its first post-route repair round, supply straps left out.

The last violations
-------------------

``make top-clean`` (``flow/route_clean.tcl``) was tried on R36's routed base
with its two violations: it removed the wires of the two named nets and of
the 74 others on cells within 2 um of them, and routed them again; the
route ended with no violation. Its detailed route still passes over the
whole top, from 1,031 violations after its first pass to none, and took
88 min at four threads beside two other routes.

The top's ECO on R34, a trial
-----------------------------

``make top-eco`` was run once on R34, which does not sign off, to try the
stage and its sign-off configuration at the top (six threads, beside R36's
route). The repair changed 245 cells and ended at +5.5 ps on its estimate;
its route took 75 min and ended with three M4 spacings beside the notch.
``signoff run signoff/irt_top_eco.toml`` on it (``build/signoff/
irt_top_eco_trial34``):

::

  FAIL  electrical   7 of 13 items passed
          fail slew/func/SS: 35 pins over; worst wire54555/A 0.167 ns (at most 0.075)
  FAIL  slack        29 of 30 items passed
          fail setup/func/SS: -0.03157 ns (at least 0), u_slice5/res_ports[55] to u_output_stage.vec_ports[375]$_DFF_P_/D
  FAIL  routing      4 of 6 items passed
          fail rules/Metal_Spacing/M4: 3
          fail top_layer: 31 nets above M7
  FAIL  goals        5 of 6 items passed
          fail setup_slack_ns: -0.03157 (at least 0)

The frozen check, the change count against its ceiling, levels, macros,
LVS, DRC, IR drop and the rest pass. Two faults of the stage were found and
fixed: its reroute did not keep to M2-M7 (``REPAIR_ROUTE_LAYERS`` is now
set for the top's revision, as for the base's repair), and it had no step
for the router's last violations (``make top-eco`` now ends with the same
clean-up as the base). The miss in setup and slew is R34's own.

Fewer tracks on M2 and M3, judged at global route
-------------------------------------------------

Since the rounds' nets take M2 and M3 in the central channel and along the
hub's north edge, one global route of R36's tree was tried with those layers
given less of their capacity (adjustment 0.7 on M2 and 0.5 on M3, against
0.2 and 0.1), to push the long runs up:

.. list-table::
   :header-rows: 1

   * - Figure (SS, global-route parasitics)
     - R36
     - M2 0.7, M3 0.5
   * - Setup WNS (``hdr_ready[5]``)
     - -62.9 ps
     - -183.3 ps
   * - Setup TNS
     - -330.7 ps
     - -3,973.2 ps
   * - Overflow
     - 4
     - 1,926 (1,245 on M6, 358 on M2, 312 on M4)
   * - Wire length
     - 782,395 um
     - 881,807 um

The horizontal layers at the hub's north edge and in the channels have no
room for the nets that M2 would give up, so they detour; the idea was not
taken further. The rounds' repeaters stand about 25 um apart on the failing
paths (18 buffers over 400 um on R34's), closer than the optimum spacing even
on M4 and M5, since each step adds buffers to a chain and none removes them;
a chain rebuffered for the upper layers is the next idea to judge at
placement and global route.

Estimate against extraction
---------------------------

The top times every net that it has not routed on M4 and M5 (19.8 ohm/um,
0.180 fF/um). Against R36's extracted parasitics after the first round
(13,355 signal nets of 20 um or more, each net's length per layer from the
database and its total resistance and capacitance from the SPEF):

.. list-table::
   :header-rows: 1

   * - Net length
     - Nets
     - Extracted R / estimate (median)
     - Extracted C / estimate (median)
     - Resistance per um (median)
   * - 20 to 50 um
     - 9,770
     - 1.73
     - 1.03
     - 34.2 ohm/um
   * - 50 to 100 um
     - 3,265
     - 1.06
     - 0.88
     - 21.0 ohm/um
   * - over 100 um
     - 320
     - 0.96
     - 1.00
     - 18.9 ohm/um

Fitted per layer, the platform's values hold within about 15% on M2 to M5
(M2 35 ohm/um against 46, M3 39 against 36); capacitance matches. So the
layers' values are right, and what the estimate misses is which layers a
net gets: the short nets, which are most of a repaired chain (buffers 20 to
30 um apart on the failing paths), are routed on M2 and M3 at 1.7 times the
resistance that the repair assumed for them, and only the nets over 50 um
match the M4/M5 estimate. This is the gap between a round's own figure
(+20 ps) and its routed result. The estimate of the post-route repair's new
nets, and of the top's repairs before the route, is to be set from these
figures (the platform's average, 32.3 ohm/um, is near the short nets'),
which is the next run's change, judged first on the rounds.
