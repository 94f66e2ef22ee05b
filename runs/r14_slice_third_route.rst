R14: slice routed with the builder's tree and the corrected budgets
===================================================================

R14 is R09 with the tree builder's own buffer spacing again, so it keeps the
functional ``scan_in`` budget of 300 ps, the configuration data's earliest
arrival of 30 ps and the group table's read clock from its leaf net. It is
the routed base of this pass, and its views are the ones the top reads.
``make slice-final`` and ``signoff run signoff/irt_slice.toml -j 8``; the
recorded run (``--record``) repeats the same database.

.. image:: images/r14_slice_routed.png
   :width: 600

Twenty-five checks pass, among them clocks (skew 85 ps, port skew 40 ps),
hold at every corner, DRC, LVS, IR drop, equivalence, gate-level simulation
and mutants. Two stay open.

* Setup at SS, -96 ps on 13 endpoints, all on the group table's read
  address. The path is about 1,010 ps of logic and wire from the header
  registers: the multicast range compare, the borrow and the 6-bit
  subtraction for both header sizes, then the table's address select in the
  configuration unit at the far end of the slice. The later read clock gained
  only 15 ps, because the header registers sit on a slow leaf. This path
  needs an RTL change rather than flow settings: register the group address
  in R2 and read the table a cycle later, which its data can afford, since
  the row has about 500 ps to spare into R3. That change is for the next
  pass.
* Slew, 7 clock-tree pins at 128 to 135 ps, the inputs of two leaf buffers at
  the end of the longest trunk wires, as in R08. The builder's 50 um spacing
  made it worse (R09), so this is left to a scripted repair on the routed
  database.

.. list-table::
   :header-rows: 1

   * - Figure
     - R08
     - R09
     - R14
   * - Setup, SS
     - -137 ps
     - -122 ps
     - -96 ps, 13 endpoints
   * - Hold, worst corner
     - -22 ps
     - -26 ps
     - +5.7 ps (FF)
   * - Clock skew, port skew
     - 95 ps, passes
     - 121 ps, 72 ps
     - 85 ps, 40 ps
   * - Clock pins over 100 ps
     - 7
     - 9
     - 7
   * - Utilization, placed cells
     - 60.5%, 20,133
     - 60.4%, 20,065
     - 60.2%, 19,813

The project checks on this database: every scan chain flushes (4 of 4,
732 and 733 flops), SLVT is 0.1% of cells, hold buffers are 8.4% of cell
area, and utilization is 60.2%, over the check's 60% bar. The plan's 52%
holds for the next pass's outline, derived in the specification.
