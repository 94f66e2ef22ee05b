R09: slice with corrected budgets and a 50 um tree spacing
==========================================================

R09 took R08's fixes together: the functional ``scan_in`` budget at 300 ps,
the configuration data's earliest arrival at 30 ps, the group table's read
clock taken from its leaf net, and a tree buffer every 50 um
(``CTS_BUF_DISTANCE``). It was built in a separate work folder while R08's
sign-off ran, routed with no violation, and ran through sign-off with
``-D work=build/slice2``. Twenty-four checks passed, gate-level simulation and
mutants among them.

.. image:: images/r09_slice_routed.png
   :width: 600

The budget fixes held: no ``scan_in`` or configuration path failed. The tree
spacing did the opposite of what it was for. The level above the leaves still
fanned out to six leaf buffers at the west end, now over longer wires, and
their inputs reached 176 to 193 ps of slew at SS (208 ps at FF). The header
registers behind them saw the clock 72 ps after the mean, so port skew failed
(83 of 466 port registers over 50 ps), the header inputs missed hold at FF by
26 ps, and the group table's address path, launched from those registers,
got worse despite its later read clock.

.. list-table::
   :header-rows: 1

   * - Figure
     - R08
     - R09
   * - Setup, SS
     - -137 ps (``scan_in``)
     - -122 ps (group address), 19 endpoints
   * - Hold, FF
     - -22 ps (configuration data)
     - -26 ps (header data), 83 endpoints
   * - Clock slew, worst pin
     - 131 ps
     - 208 ps
   * - Clock skew, port skew
     - 95 ps, passes
     - 121 ps, 72 ps against 50
   * - Utilization, cells
     - 60.5%, 20,133
     - 60.4%, 20,065

The next run (R10) goes back to the builder's own spacing and keeps the
other fixes.
