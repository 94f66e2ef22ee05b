R27: slice with scan_en at its shift period, and the post-route repair
======================================================================

R27 runs the slice again from synthesis with R26's changes and one more:
the flow's SDC gives ``scan_en`` the 10 ns of the shift mode, so that no
repair chases the SE tree at 1 ns. The routed base then goes through the
post-route repair (``make slice-repair``), which keeps the wires of every
net whose pins did not change. Eight threads.

Base and repair
---------------

The routed base misses setup by 45.1 ps on 15 endpoints (project timing
session, functional constraints, SS), every one an input held to its budget
or a configuration register (``u_config/station[103]``); hold and slew are
clean but for one pin. The flow's own report now reads the same -45.1 ps,
where R26's read -95.8 ps on the SE pins.

::

  Repair before: setup WNS -45.1 ps, TNS -160.0 ps, hold WNS 10.8 ps, slew violations 1
  [INFO FLW-7172] Repair: 6 clock nets split at 55 ps.
  Repair after setup repair: setup WNS -9.5 ps, TNS -16.0 ps
  Repair after hold repair: hold WNS 24.5 ps
  [INFO FLW-7173] Repair: 9 output port buffers upsized for slew.
  [INFO FLW-7170] Repair: 383 cells new, resized or moved, 0 removed, 684 nets changed,
                  4 with a pin whose access point moved; wires removed from 530 nets, kept on 18354.

The repair's own figures are on placement estimates for the nets that it
makes; after the route the setup slack is better than its estimate.

What the first repairs showed
-----------------------------

*Scan relink.* The first repair's layout failed sign-off's RTL match and
gate-level simulation (``u_window.u_macro/wd_in[174]`` differed from the
RTL, and every bench test failed on the final netlist). The relink after the
tree had walked back from ``scan_out`` through a buffer that also fed logic,
taken that buffer's input for the chain's tail, and fed its functional loads
from the new last flop. The walk now stops at such a buffer. The rerun of
the tree, route and repair passes the RTL match, equivalence and gate-level
simulation.

*Hold margin.* With the repair's hold margin at the flow's 15 ps, the
project's timing session read one SRAM write-data input (``wd_in[52]``)
2.8 ps short of hold at FF, where the repair had seen it at +15 ps; sign-off
passed it. At 25 ps the session reads the same pin 3.5 ps short, so the
difference is in how the two sessions see the SRAM's clock, not in the
margin. The margin stays at 25 ps.

*Port slew.* Both repairs left ``res_ports[36]`` at 101 ps against 100 ps:
its output buffer (BUFx4) drove 11 fF of wire to the pin, and the resizer
leaves port buffers alone. The repair now gives every output port over the
75 ps target a buffer two sizes up (nine ports).

Sign-off
--------

``SIGNOFF OPEN irt_slice`` once its pending rows are brought up to date:
26 checks pass, DRC, LVS, equivalence, the RTL match, gate-level simulation,
IR drop, clocks and mutants among them, and ``slack`` passes with setup
+8.4 ps at SS and hold +1.0 ps. ``electrical`` stays open on one pin:

::

  fail slew/func/SS: 1 pins over; worst res_valid 0.1038 ns (at most 0.1)

The nine larger port buffers cleared ``res_ports[36]`` (54.5 ps), but
``res_valid``, which the repair saw under its 75 ps target, came back at
103.8 ps from the route. The figures are recorded in ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - R24
     - R27
   * - Setup WNS, SS (sign-off)
     - -14.6 ps, 5 endpoints
     - +8.4 ps
   * - Hold WNS, FF (sign-off)
     - -6.4 ps, 2 endpoints
     - +1.0 ps
   * - Pins over 100 ps of slew, SS
     - 72
     - 1
   * - Hold-buffer share (project check)
     - 9.4%
     - 8.0% (3,097 buffers)
   * - SLVT share (project check)
     - 0.4%
     - 1.4% (294 cells)
   * - Utilization (project check)
     - 53.0%
     - 52.6%

The hold-buffer share rose from R26's 1.8% because the repair works to
25 ps of hold: it buffered again many of the scan inputs that the leaf
order had left at 12 to 19 ps. A hold margin by endpoint class, or a route
estimate that matches the SRAM's clock, is the next step there.

.. image:: images/r27_slice_repaired.png
   :width: 600
