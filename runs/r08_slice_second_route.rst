R08: slice routed with the new budgets, and its sign-off
========================================================

The second routed slice, on the RTL with the one-hot port select (R07), the
new port budgets (headers 700 ps, command strobes 450 ps, configuration data
750 ps), each SRAM clock pin on a buffer of its own, and a last slew repair
after the flow's hold repair at global route. ``make slice-final`` took 54
minutes on eight threads, and detailed routing ended with no violation.
``signoff run signoff/irt_slice.toml -j 8`` then passed 23 checks, among them
placement, grid, routing, DRC, LVS, static IR drop (1.15%), power (34.0 mW),
equivalence, RTL, crossings, clocks, coverage, the bench through the top,
mutants (28 of 30 at slice level), and the gate-level simulation that R04
failed.

.. image:: images/r08_slice_routed.png
   :width: 600

Three misses remain, and each has its fix in the next run (R09):

* Setup at SS, -137 ps from ``scan_in[0]`` to its first flop's SI, and -91 ps
  on the group table's read address. The flow had given ``scan_in`` no setup
  budget, so its hold repair filled the path, while sign-off's functional
  mode still times it at the configuration bus's 750 ps. The functional
  budget is now 300 ps in both. The group address comes out of the
  multicast range and group arithmetic of cycle 1, and the SRAM's clock
  buffer, hung one level above the leaves, clocked the table 58 ps before the
  launching flop. Its read clock now comes from the leaf net itself.
* Hold at FF, -22 ps on 95 configuration inputs. The capture registers sit
  behind their clock gate and see the clock up to 60 ps after the mean that
  the budgets count from, while the setup budget of 750 ps left the flow no
  room for hold buffers. The configuration data's earliest arrival is now
  30 ps, which the hub's registers give with margin.
* Slew, 7 clock-tree pins over 100 ps (worst 131 ps at FF), the inputs of two
  leaf buffers at the end of long trunk wires. The tree now takes a buffer
  every 50 um.

::

    setup_slack_func_SS_ns  -0.137    hold_slack_func_FF_ns   -0.022
    setup_slack_func_FF_ns   0.069    hold_slack_func_SS_ns    0.011
    clock_latency_ns         0.307    clock_skew_ns            0.095
    utilisation_pct         60.5      placed_cells            20,133
    ir_drop_pct              1.15     drc_violations               0
    power_mw                34.0      mutants_percent          93.3

ECO preparation
---------------

``make slice-eco-count`` times the same database with the ECO revision's
targets, one corner per session: hold with 10 ps of uncertainty and 75 ps of
transition.

.. list-table::
   :header-rows: 1

   * - Corner
     - Nets over 75 ps
     - Hold endpoints
     - Changes
     - Share of 20,138 instances
   * - SS
     - 54 (126 pins)
     - 0
     - 54
     - 0.27%
   * - FF
     - 3 (12 pins)
     - 29 (worst -10.2 ps)
     - 32
     - 0.16%

Both stay far under the 3% ceiling (604 instances). The setup paths above
are not counted, since the base itself has to close them first.
