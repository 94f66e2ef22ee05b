R29: slice with its output port buffers beside their pins
==========================================================

R29 is R27's routed slice through the post-route repair once more, with one
new step: an output port whose buffer stands more than 40 um from the pin
gets a BUFx4 beside the pin. Nothing before the repair changed, so the
repair started from R27's routed and filled database. Eight threads.

Cause
-----

R27 passed every sign-off check but one pin. ``res_valid`` read 103.8 ps at
SS, and its buffer (BUFx10, after the repair's upsize) stood at x = 73.5 um,
131 um of wire from its pin on the east edge. The placer puts a port buffer
anywhere on the line between its driver and its pin, since both of its nets
have two pins, and 36 of the 96 output port buffers stood more than 40 um
from their pins (the worst 24 between 60 and 80 um). A larger buffer only
bought a few ps, and the route after the repair made the wire longer than
the repair's estimate.

Fix
---

The repair buffers those 36 ports at their pins before its slew repair, so
the long half of each net is repaired like any other net:

::

  Repair with the clock nets split: setup WNS -39.6 ps, hold WNS -4.4 ps, slew violations 1
  [INFO FLW-7178] Repair: 36 output ports further than 40 um from their drivers buffered at their pins.
  Repair after hold repair: setup WNS -9.5 ps, TNS -16.0 ps, hold WNS 24.5 ps, slew violations 0
  [INFO FLW-7173] Repair: 1 output port buffers upsized for slew.

Sign-off
--------

``SIGNOFF PASS irt_slice``: every check passes, and the figures are
recorded in ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - R27
     - R29
   * - Setup WNS, SS (sign-off)
     - +8.4 ps
     - +8.3 ps
   * - Hold WNS, FF (sign-off)
     - +1.0 ps
     - +1.0 ps
   * - Slowest output port, SS
     - 103.8 ps (``res_valid``)
     - 71.9 ps (``res_ports[37]``)
   * - ``res_valid``, SS
     - 103.8 ps
     - 25.2 ps
   * - Port buffers more than 40 um from their pins
     - 36
     - 0
   * - Hold buffers (share of cell area)
     - 3,097 (8.0%)
     - 3,097 (8.0%)
   * - SLVT share
     - 1.4%
     - 1.4%
   * - Utilization
     - 52.6%
     - 52.6%
   * - Scan flush
     - 4 of 4 chains
     - 4 of 4 chains

The port slews come from the project's timing session on the final
database (SS, extracted parasitics); the hold-buffer, SLVT, utilization and
scan figures from ``make own-scan-flush-slice own-slvt-slice own-hold-slice
own-utilization``.

.. image:: images/r29_slice_port_buffers.png
   :width: 900

Open
----

The base flow still leaves its port buffers far from the pins, and only the
repair corrects it. The fix belongs in placement (the port buffers drawn to
their pins after global placement), and it waits for the next full run of
the slice. The project's timing session still reads ``wd_in[52]`` 3.5 ps
short of hold at FF where sign-off passes it (R27).
