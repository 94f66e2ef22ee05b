R17: top routed to GDS, with CUGR for global routing
====================================================

R17 takes R15's tree (R11's placement on the routed slice's views of R14)
through global and detailed routing to a GDS, and runs ``signoff`` on it.

Global routing
--------------

Only M7 can cross a slice, since the slices block M1 to M6 and the top stops
at M7. The configuration bus reaches each pair channel by M7 spines over the
rows, and the APB and the southeast configuration copy cross the southeast
slices the same way. FastRoute's layer assignment put these crossings on M3
instead. A global route of R15's tree with three overflow iterations and the
layer adjustments of R15, measured with ``scripts/guide_layers.py``, left
39,253 um2 of M3 guides over the slices and 62 um2 of M7, and 121,028 of its
136,386 overflow on M3. The same database routed with CUGR
(``global_route -use_cugr``) puts 54,926 um2 of M7 and 119 um2 of M3 over
the slices::

  FastRoute, 3 iterations           CUGR
  guide area over the slices (um2): guide area over the slices (um2):
    M3       39253                    M3         119
    M5        3949                    M5          29
    M7          62                    M7       54926

CUGR finished in 15 s with 8,563 of its own overflow units, most of it at
the hub's west end and along the channels that carry the southeast headers.
The resizer cannot build its trees from CUGR's routes (``RSZ-0074 ... found
route to 11 pins, expected 13``), so the repairs at global routing are
skipped (``SKIP_INCREMENTAL_REPAIR``) and the flow settings now name CUGR.

Detailed routing
----------------

The detailed router brought 11,719 violations after its first pass down to
16 after 64 passes, in 2 h 34 min at eight threads and 19 GB. The 16 left
are M4 to M6 shorts between top wires and the slices' obstructions, within
0.3 um of a slice edge where the top reaches a slice pin. The fill, the final
report (static IR drop 0.87% on VDD and 1.69% on VSS in the flow's own
analysis) and the GDS merge
with the slice's layout followed. The final report stopped once on the
notch's obstructions, which the database reserves for the L-shaped die, and
``flow/top/final_pre.tcl`` now keeps those.

.. image:: images/r17_top_routed.png
   :width: 500

Timing
------

From ``make top-report TOP_STAGE=6_final``, slow corner, extracted::

  setup WNS -1155 ps, TNS -498406 ps
  setup WNS of the top's own paths -1155 ps, at u_output_stage.vec_ports[380]$_SDFF_PN0_/D
  hold WNS -42 ps, TNS -1358 ps
  slice budgets missed: 29 ... u_slice4 config 1601 ... u_slice7 header 1022 ...

Without repair after the tree, every long net is as the placement left it,
and CUGR's detours made many of them far longer. The worst path ends on a
net from an AND gate in the central channel at (186.7, 338.7) um, where the
placer left it beside ``u_slice5``'s result pins, to its output register at
the east edge (369.8, 199.4) um: 322 um apart, 739 um routed, with no
repeater. The configuration bus arrives 1.1 to 1.6 ns after the clock
against its 750 ps budget.

.. list-table::
   :header-rows: 1

   * - Figure (slow corner)
     - R12, after the tree
     - R17, routed
   * - Setup WNS, the top's own paths
     - -24 ps
     - -1,155 ps
   * - Hold WNS
     - +8 ps
     - -42 ps
   * - Global route overflow
     - 28,007 (FastRoute)
     - 8,563 (CUGR units)
   * - Router violations
     - not run
     - 16

Sign-off
--------

``signoff run signoff/irt_top.toml -j 8 --record``, with the pending list::

  SIGNOFF OPEN irt_top (not signed off): 18 passed; open: gatesim, rtl, macros, routing, ir, drc, lvs,
    slack, clocks, electrical, levels; not applicable: frozen, antenna, rebuilt, faults, record

The structure and crossing checks passed once the APB's unread inputs and
the crossings between ``pclk`` and ``clk`` were listed with their reasons;
the first run had failed both. Equivalence, the bench, coverage, mutants (30
of 30), power (280 mW), corners, SDC and constraints pass. The open items,
each a row of the pending list:

* slack, electrical and clocks: the missing repair above, ``pclk`` with no
  tree at its 91 registers, and 101 ps of port skew;
* lvs, 5 shorts between top nets, and macros, 12 differences between the
  slice LEF of the layout and the routed slice's: the top was placed on the
  abstract written after the slice's tree, whose obstructions end 0.8 um
  lower, so top wires may reach into the slice's top rows;
* routing, the router's last markers at slice edges, and drc, one M6 bend at
  (297.90, 132.42) um on the 320 windows that the deck ran on;
* ir, 2.24% on VDD and 2.34% on VSS against 1%;
* gatesim (``test=log``) and rtl: the layout predates the violation log's
  input register, which the bench now checks edge by edge;
* levels: the slice's own run is not a pass.

Not done
--------

No timing repair ran after global routing, so this layout is a base for an
ECO round, not for sign-off. The next pass needs the
congestion at the hub's west end and in the header channels relieved before
global routing, so that CUGR does not detour, and a repair with extracted
parasitics on the routed database.
