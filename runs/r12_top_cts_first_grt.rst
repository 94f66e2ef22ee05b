R12: top clock tree and a first global route
=============================================

The placement of R11 went through the clock tree and global routing. The
tree uses the trunk of ``flow/top/clock.tcl`` and the tree builder below the
hub tap and the clock gates, and ``flow/top/clock_balance.tcl`` then
measures and balances it at the slow corner.

Clock tree
----------

Balance, from the tree step's log::

  [INFO FLW-7160] Gated registers -37 ps after the ungated ones.
  [INFO FLW-7162] Slice registers 63 ps after the top's registers.
  [INFO FLW-7162] Slice registers 23 ps after the top's registers.
  [INFO FLW-7162] Slice registers 6 ps after the top's registers.

With the trunk alone, the slices' registers (clock pin plus the abstract's
mean insertion of 278 ps) came 63 ps after the top's registers. Two
BUFx4f stages ahead of the hub tap brought that to 6 ps. The gated
registers came 37 ps before the ungated ones, which this run's balance
script could only correct the other way; it now delays whichever kind is
earlier (from R13).

``make top-clock-report`` on the repaired tree, one corner a session (ps)::

  level                corner      min     mean      max   spread  count
  slice clock pins         WC      238      274      291       53      8
  ungated registers        WC      543      560      596       52    894
  gated registers          WC      505      522      542       37   1336
  top registers            WC      505      537      596       91   2230
  pclk registers           WC      305      316      320       15     91
  boundary skew at WC, top registers less slice registers: -14 ps, limit 30
  slice clock pins         BC      163      193      208       45      8
  top registers            BC      315      341      391       77   2230
  boundary skew at BC, top registers less slice registers: -35 ps, limit 30
  [ERROR FLW-7152] Boundary skew at BC -35 ps, over 30 ps.

The fast corner misses by 5 ps, because the balance is struck at the slow
corner and the top's subtree below the slice pins' level shrinks more from
slow to fast (263 to 148 ps) than the slice's insertion delay (278 to
183 ps). ``make top-clock-report-wrong`` runs the same report with
the slice's clock tree paths set to zero and fails, as it must
(``Boundary skew at WC 264 ps``).

After the tree the constraints were read again and setup and hold repaired
at both corners::

  setup WNS -24 ps, TNS -212 ps
  setup WNS of the top's own paths -24 ps, at vec_ports[339]
  hold WNS 8 ps, TNS 0 ps
  [INFO RSZ-0046] Found 1797 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 2072 hold buffers.

Global route
------------

Global routing failed on congestion after 30 extra iterations and
50 minutes::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M2              991649        618009           62.32%             3 /  1 / 2793
  M3             1232867        459313           37.26%             2 /  2 / 20545
  M4              933207        433362           46.44%             3 /  1 / 823
  M5              902720        197259           21.85%             1 /  2 / 3369
  M6              575798        112560           19.55%             4 /  0 / 438
  M7              579304         47229            8.15%             1 /  1 / 39
  Total          5215545       1867732           35.81%            14 /  7 / 28007
  [ERROR GRT-0116] Global routing finished with congestion.

Three quarters of the overflow is vertical on M3, in the central channel and
the east strip, where the results of the six west slices (534 wires) and the
configuration bus (about 280) run side by side in 9.7 to 15 um. M7, which
crosses the slices vertically, was 8% used, and M5 22%. The flow's default
layer adjustment of 0.5 halves every layer's capacity, which the channels
cannot afford.

.. list-table::
   :header-rows: 1

   * - Figure
     - Placed (R11)
     - After the tree (R12)
   * - Setup WNS, slow corner
     - -101 ps (ideal clocks)
     - -24 ps
   * - Hold WNS
     - not judged
     - +8 ps
   * - Slice registers after the top's, slow corner
     - 0 (planned)
     - 6 ps
   * - Hold buffers
     - 0
     - 2,072
   * - Global route overflow
     - not run
     - 28,007

Not checked
-----------

The hold buffers' share of cell area was not measured, and no detailed
route was tried. The balance toward the gated registers and the fast
corner's boundary skew wait for the next tree.
The next global route needs a lower layer adjustment on M3 to M7, so that
the vertical buses use M5 and M7, before any timing at global route can be
judged.
