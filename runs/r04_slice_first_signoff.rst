R04: first sign-off of the routed slice
========================================

``signoff run signoff/irt_slice.toml -D work=build/slice_full`` on R03.
Twenty checks passed, among them placement, grid, routing, DRC, LVS, static
IR drop (1.15% against 2%), power (34.0 mW, 29.8 mW of it in the SRAMs'
stated figures), equivalence with the synthesized netlist and with the RTL,
crossings, coverage (100% of lines and branches) and the bench through the top.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Cause and next step
   * - slack
     - setup -20 ps at SS on 4 endpoints, hold +11 ps at FF
     - cycle 1 lookup decode; to be moved earlier in the RTL or repaired
   * - electrical
     - 267 pins over 100 ps at SS, worst 199 ps on a scan input and a hold
       buffer
     - the flow's slew target does not cover the scan and hold buffers added
       after its last slew repair; ``scan_out[2]`` has no port buffer
   * - clocks
     - 155 ps clock-pin slew at TT on 13 pins (limit 60)
     - registers hung off the tree after CTS; needs a leaf buffer per cluster
   * - structure
     - 66 header bits unread
     - the lookup does not use those fields; listed under ``[[allow]]``
       since this run
   * - sdc
     - slice port budgets not stated in the configuration
     - ``[[timing.port]]`` entries added since this run
   * - gatesim
     - every run stopped at 1 ns from random start states
     - the group register file model asserted on a read and a write of one
       row before reset had acted; the check moved into the slice, qualified
       by its reset, since this run
   * - mutants
     - 24 of 30 caught (80%, bar 85%) at slice level
     - survivors to get better tests
   * - record
     - no ``runs/signoff.csv`` yet
     - to be recorded once the figures settle

::

    setup_slack_func_SS_ns -0.019956   hold_slack_func_FF_ns 0.011451
    clock_latency_ns 0.300             clock_skew_ns 0.067
    ir_drop_pct 1.15                   drc_violations 0
    utilisation_pct 62.9               placed_cells 20,261
