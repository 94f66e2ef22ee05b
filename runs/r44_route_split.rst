R44: the top's long routes split, both revisions signed off on the current RTL
==============================================================================

R44 is R43's top with one more stage on its finished route, the split of
long detoured routes (``make top-split``, commit 78b6d71), and the first
run of the top's ECO revision. The RTL is that of commit 7755d33, in which
``STATION_RESET`` is written as a concatenation of the record's fields.
Runs were made at 8 threads for the top and its revision, 3 to 6 for the
sign-off runs.

RTL
---

Commit 7755d33 writes ``STATION_RESET`` in ``irt_slice_pkg`` as a
concatenation of the station record's fields in declaration order, in place
of an assignment pattern with member names, which Icarus 13 does not parse.
The constant reads the same in Verilator in both forms, and the slice's
synthesis from the new RTL gives a netlist (``1_2_yosys.v``) and a
canonical RTLIL file byte for byte the same as R43's, so R43's slice and
R44's top stand on this RTL. The top's own synthesis does not read the
package. No other assignment pattern is left in the RTL.

The four-state reset simulation runs on the RTL again: ``make
own-reset-sim`` passes (1,480 samples, no unknown output bit), and ``make
own-reset-sim-bad`` fails on its spoiled reset, with ``vec_link_up``
reported unknown (262 unknown bits).

Both slice revisions were signed off again on this RTL
(``signoff run signoff/irt_slice.toml`` and ``signoff/irt_slice_eco.toml``,
with ``--record``): ``SIGNOFF PASS`` for both, with R43's figures: setup
+19.1 ps at SS, hold +18.3 ps at FF (revision +13.3 ps), 24 instances
changed in the revision.

Top base: the split stage
-------------------------

After R43's four repair rounds and clean-up, nine pins read 104.9 to
186.0 ps at SS against the 100 ps limit. Each is the input of a placement
buffer at the north edge of ``u_slice7``, fed by a buffer in the channel
between ``u_slice6`` and ``u_slice7`` about 62 um away across the slice. The
repair rounds time a new net from placement, but with no track free over
the slice the router took each net round the slice's east edge, 118 to
156 um. Another repair round rebuffered the same nets the same way.

The split stage reads the finished route and its extracted parasitics, and
gives each signal net with a load over ``TOP_SPLIT_SLEW`` (95 ps at SS) a
buffer (BUFx6f) at the halfway point of its routed path
(``flow/route_split.tcl``). A point that falls inside a slice is moved out
across the nearest slice edge. No other cell moves or changes size. The
changed nets are routed again, and the clean-up runs after the route as it
does after each round. On R43's top it split nine nets:

.. list-table::
   :header-rows: 1

   * - Net
     - Load at SS
     - Route
     - Split point (um)
   * - ``net56126``
     - 186.0 ps at ``place41642/A``
     - 155.6 um
     - (425.3, 92.9)
   * - ``net56116``
     - 170.1 ps
     - 143.8 um
     - (426.4, 105.2)
   * - ``net56117``
     - 128.2 ps
     - 141.3 um
     - (425.0, 105.3)
   * - ``net56112``, ``net56096``, ``net56098``, ``net56091``, ``net56097``
     - 115.5 to 120.5 ps
     - 117.7 to 125.9 um
     - x 424.7 to 426.4, y 100.4 to 103.8
   * - ``net56078``
     - 104.9 ps
     - 117.8 um
     - (194.4, 142.8)

Nine cells were added and 18 nets changed. The detailed route left no
violation, and the clean-up had nothing to do. The stage took 51 minutes.

.. list-table::
   :header-rows: 1

   * - Flow final report
     - R43 (four rounds, clean-up)
     - R44 (and the split)
   * - Setup WNS at SS
     - +1.0 ps
     - +1.0 ps
   * - Hold WNS at FF
     - +21.7 ps
     - +21.7 ps
   * - Pins over 100 ps at SS
     - 9, up to 186.0 ps
     - 0

.. image:: images/r44_top_final.png
   :width: 480
   :alt: R44's routed top, R43 with nine long routes split

Sign-off of the base (``signoff run signoff/irt_top.toml -j 6 --record``,
53 minutes on the current RTL): ``SIGNOFF OPEN``. Every design check
passes; the exceptions and constrained checks are open on their ``tool:``
rows (Shift mode at the top in the R43 record).

.. list-table::
   :header-rows: 1

   * - Check
     - R44 base
   * - Setup, SS / TT / FF
     - +1.0 ps (``command_address[3]`` to ``response_rdata[9]``) / +201.3 ps
       / +277.9 ps
   * - Hold, SS / TT / FF
     - +49.0 / +34.0 / +21.2 ps (``hdr_valid[5]`` into ``u_slice5``)
   * - Shift mode, SS
     - setup +529.5 ps, hold +49.0 ps
   * - Port skew, ``clk``, functional
     - 27.4 ps at SS, 24.4 ps at TT, 22.6 ps at FF (0 of 733 over 50 ps)
   * - Clock pin slew at TT
     - 56.8 ps (at most 60)
   * - Transition
     - 0 pins over 100 ps; worst 87.0 ps at SS (``wire55758/A``), 76.0 ps
       at TT and 78.0 ps at FF (``_11906_/A2``)
   * - Static IR drop
     - 0.28% VDD, 0.32% VSS
   * - DRC, LVS, routing
     - clean
   * - Crossings
     - 10 of 10
   * - Bench, coverage, mutants, gatesim, equiv, rtl
     - pass
   * - Figures
     - 8,126 cells from synthesis, 5,237.2 um2 of cells, 716,180 um of
       wire, 285.0 mW, 20,215 timed endpoints

The figures were recorded (``runs/signoff.csv``).

Flat timing on the base (``make flat-timing``): slow functional setup
+1.0 ps, fast functional hold +5.6 ps, slow shift setup +529.5 ps; every
corner and mode passes, and ``make flat-timing-bad`` fails its spoiled
sessions, as it must.

Project checks on the base (``make own-checks``, ``make own-checks-bad``):
every check passes and every must-fail run fails. Scan flush through 36 of
36 top chains (2,517 scan flops, 1,984 shift cycles) and 4 of 4 slice
chains (2,940 scan flops), the scan port proof, the four-state reset
simulation (1,480 samples), utilization 52.9%, channels 9.74 um, SLVT 4.0%
in the slice and 0.0% at the top, hold buffers 8.8% in the slice (3,391
buffers) and 5.1% at the top (2,489 buffers), the scan enable trace.

Top revision: transition on signal nets
---------------------------------------

The requirements hold signal nets to 75 ps after the ECO, and the clock
tree stays frozen with the base. On R44's base, 157 pins read over 75 ps
at SS: 37 signal pins, up to 87.0 ps, which the revision must repair, and
120 clock pins of the frozen tree, up to 79.4 ps at
``u_output_stage.vec_ports[440]``, which no ECO may touch. The revision's
constraints therefore give the 75 ps to the data paths alone
(``set_max_transition -data_path``) and leave the base's 100 ps on the
clock tree.

Two tools do not read that limit as written:

- The resizer repairs only to limits on the design, its ports, pins and
  cells. A first start of the top's revision with the new constraints
  repaired no transition (145 pins stayed over 75 ps after its slew
  repair), and was stopped. The repair now works to 75 ps on the whole
  design while it runs, which changes nothing on the clock nets that it
  leaves alone, and sets the 100 ps again before it writes the constraints
  (``REPAIR_DESIGN_SLEW``, commit 5cb912f).
- The sign-off command's timer applies a limit that names clocks to a pin as
  a clock pin only while the clock is ideal. On a routed level the clock is
  propagated, so it holds every clock pin to the data paths' 75 ps: its
  transition item alone (``--only electrical``) on R44's base with these
  constraints listed the same 157 pins. This is open as a ``tool:``
  row for the top's revision, and ``make top-eco-slew`` stands in: it reads
  the routed top with the flow's extracted parasitics at SS, TT and FF in
  both modes, holds every pin on the clock network to 100 ps and every
  other pin to 75 ps, and fails otherwise. On R44's base it fails, as it
  must (``make top-eco-slew-bad``): 37 signal pins over 75 ps at SS (worst
  87.0 ps), 6 at TT, 8 at FF, and 120 clock pins between 75 and 79.4 ps,
  none over 100 ps.

Top revision: runs
------------------

The first run (``make top-eco`` with the design-wide 75 ps in the
revision's constraints) changed 101 instances in its first round. Its final
report read setup -30.0 ps at SS (``command_address[3]`` to
``response_rdata[11]``) and hold +16.7 ps. The path runs from the register
file's address register through a chain of buffers on its fanout to the
read data mux. The base meets it by +1.0 ps; after the round's slew and
setup repair, which time the nets that they make from placement, the
round estimated +10.9 ps, and the route came back 41 ps slower. The second round, on the first one's
extracted parasitics, changed 24 more instances and estimated +13.3 ps.
Its clean-up stopped: the route had left one M6 line end 69 nm from the
notch's obstruction, where the rule for that wide metal is 72 nm, and the
clean-up's reroute put it back in the same place. Each round's route had
left one such spacing (at y = 218.9 um after round 1, 215.8 um after
round 2).

The second run, with the transition limit on data paths and the repair
working to it as above, gave the same first round: 101 instances, +10.9 ps
estimated. Its clean-up first laid a 40 nm strip along the notch, which is
wide metal to the router: the M6 line end moved, but an M4 line end came to
69 nm from the strip, and the clean-up stopped again. The router keeps a
line end 69 nm from wide metal where the rule wants 72 nm, so a wider strip
only moves the fault. From a strip narrower than the wide-metal width it
keeps the narrow spacing (24 nm on M4 and M5, 32 nm on M6 and M7), which
the checker agrees with. The clean-up now adds a strip of 20 nm set 80 nm
back from the notch (``CLEAN_NOTCH_SETBACK``), so that a line end stays
over 100 nm from the notch, and the 52 nm between the two strips holds no
track. ``make top-eco-finish`` resumes the run from the first round's
route with it.

The revision is not finished: the resumed clean-up, the second round, its
clean-up and the revision's sign-off, flat timing and project checks
remain.
