R31: ECO revision of the slice
==============================

R31 is the ECO revision of R29's signed-off slice (``make slice-eco``): the
post-route repair on the base's final database as the flow variant ``eco``,
with the revision's constraints (hold uncertainty 10 ps, transition 75 ps),
the clock nets left alone, every base cell kept in its place and only the
changed nets rerouted. Four threads.

The base under the revision's constraints
-----------------------------------------

::

  Repair before: setup WNS 8.4 ps, TNS 0.0 ps, hold WNS -4.0 ps, slew violations 11

The repair's own estimate reads hold 4 ps short and 11 slew misses under the
new limit. Many more pins are just under it: on R27's route 153 were over
72 ps and 283 over 70 ps at SS.

First try
---------

The first ECO passed every check but one pin. The input buffer of
``cfg_wdata[94]`` stands 16.9 um from its pin, and the port's driver, a
BUFx2 by the constraints, brought its edge to 75.2 ps:

::

  fail slew/func/SS: 1 pins over; worst input337/A 0.07519 ns (at most 0.075)

No cell inside the slice can make that edge faster, so the stage now buffers
an input port beside its pin when one of its loads reads over the slew
target (``REPAIR_INPUT_SLEW``, 73.5 ps in the revision; the base's repair
does not set it):

::

  [INFO FLW-7180] Repair: 1 input ports with a load over 73.5 ps buffered at their pins.
  [INFO FLW-7179] Repair: 0 resized cells did not fit in place and took their old size back.
  [INFO FLW-7170] Repair: 132 cells new, resized or moved, 0 removed, 251 nets changed,
                  2 with a pin whose access point moved; wires removed from 122 nets, kept on 21337.

Sign-off
--------

``SIGNOFF PASS irt_slice_eco``: every check passes, the frozen table among
them (ports, clock tree, logic, placement, pins, pin order and outline as in
R29's database), and the goals. The figures are recorded in
``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure, revision constraints
     - R29 base
     - R31 ECO
   * - Setup WNS, SS
     - +8.4 ps (repair's estimate)
     - +8.0 ps (sign-off)
   * - Hold WNS, FF
     - -4.0 ps (repair's estimate)
     - +15.2 ps (sign-off)
   * - Hold WNS, SS
     -
     - +33.3 ps (sign-off)
   * - Pins over 75 ps
     - 11 (repair's estimate)
     - 0 (sign-off)
   * - Instances added, resized, removed, moved
     -
     - 131, 1, 0, 0 (0.63% of about 20,810; ceiling 623)
   * - Hold buffers (share of cell area)
     - 3,097 (8.0%)
     - 3,168 (8.2%)
   * - SLVT share
     - 1.4%
     - 1.4%
   * - Utilization
     - 52.6%
     - 52.7%
   * - Scan flush
     - 4 of 4 chains
     - 4 of 4 chains

The change ceiling of the sign-off configuration is 3% of R27's 20,776
instances; R29 added its 36 port buffers, so its own ceiling would be 624.
Hold-buffer, SLVT, utilization and scan-flush figures are from the project
checks (``scripts/own``, ``make own-scan-flush-slice OWN_SLICE_BASE=...``) run
on the revision's database and netlist.

.. image:: images/r31_slice_eco.png
   :width: 900

Not done
--------

The top's revision needs a routed top base and the revised slice's views
(``make top-eco``), and has not been run.
