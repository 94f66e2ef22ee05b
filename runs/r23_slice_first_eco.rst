R23: first closing ECO on the routed slice of R18
=================================================

R23 is the first run of the closing ECO stage (``flow/eco.tcl``,
``make slice-eco``) on R18's routed and filled database, with R18's
extracted parasitics, at six threads. The stage splits clock nets whose
loads see a slow edge, repairs slew, setup and hold with propagated clocks,
legalizes only the new, resized and moved cells, and routes the layout again
from a fresh global route. The final report and the GDS follow. Sign-off ran
on the result with ``-D work`` pointing at a folder that holds R18's
synthesized netlist and R23's layout.

Three earlier tries stopped and shaped the stage:

* a reroute of only the changed nets left the detailed router at 385
  violations after three passes and then stopped it on a pin of an
  untouched net without an access point (DRT-1231), so every signal wire is
  now routed again;
* a clock driver moved under the incremental global router left its input
  net's route without a segment at the pin, and the next repair stopped
  (GRT-0703), so the repairs estimate the nets that they make from
  placement instead, and the global route runs once all edits are done;
* the first split left the moved drivers locked at off-site positions, so
  only cells whose master, place and orientation are all unchanged are
  locked during legalization.

The clock split
---------------

Seven clock nets passed 55 ps at their slowest load at the slow corner and
were each split between their driver and a twin fed from the same inputs,
each taking the loads of one half of the net's span::

  [INFO FLW-7171] ECO: clock net clknet_2_1__leaf_clk_regs, slowest load 120.5 ps, split between
                  clkbuf_2_1__f_clk_regs and eco_clock_twin_clkbuf_2_1__f_clk_regs.
  [INFO FLW-7171] ECO: clock net clknet_leaf_2_u_config\/capture_clk, slowest load 83.2 ps, ...
  [INFO FLW-7172] ECO: 7 clock nets split at 55 ps.

R18's clock slew at the registers (79.9 ps at TT on 16 pins against 60 ps)
is gone: sign-off's ``clocks`` check passes all its own items and fails only
because the pending row for it is still listed.

The repairs
-----------

::

  ECO before: setup WNS -108.3 ps, TNS -1309.3 ps, hold WNS 12.5 ps, slew violations 7
  ECO with the clock nets split: setup WNS -79.0 ps, hold WNS -16.2 ps
  ECO after setup repair: setup WNS -13.2 ps, TNS -17.4 ps  (129 buffers removed, 81 cells resized)
  ECO after hold repair: hold WNS 15.1 ps
  [INFO FLW-7170] ECO: 289 cells new, resized or moved, 129 removed, 470 nets new or with
                  other pins; 20031 nets routed again.

The detailed router finished with no violation.

.. image:: images/r23_slice_eco.png
   :width: 600

Sign-off
--------

``SIGNOFF FAIL irt_slice``: 24 checks pass, LVS, DRC, equivalence, gate-level
simulation and IR drop among them. Against R18::

  OPEN  slack        setup/func/SS -20.5 ps, 3 of 6417 endpoints (R18: -108 ps, 20)
                     hold/func/FF -9.4 ps, 42 endpoints, header inputs to their input registers (R18: +12.5 ps)
  OPEN  electrical   slew/func/SS 136 pins over 100 ps, worst 187 ps in u_match (R18: 7 pins)
  FAIL  clocks       every item passes; the pending row irt_slice:clocks is to be removed

Setup improved by 88 ps, but the setup repair removed 129 buffers, judging
the nets that it made by placement estimates, and slew and hold came back
worse from extraction: most of the 136 slow pins stand where those buffers
had been, and the header inputs lost hold once the leaf clocks were split.
Decided: the repair keeps every buffer (``-skip_buffer_removal``), repairs
slew once more after hold, and works to margins that cover the route that
follows (20 ps setup, 25 ps hold). R24 repeats the ECO with these.
