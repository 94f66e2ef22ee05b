Integration
===========

``irt_top`` is the route and ACS lookup of one 16-lane station, and the switch
carries eight of them, one per station. Headers come in on the west edge from
the station's transaction layer, which sits beside the block. Vectors leave on
the east edge, below the notch, toward the crossbar scheduler in the middle of
the die. APB, scan, clocks and resets use the south edge. What the ports do
is specified in the interface document, and how the block is built in the
specification.

Outline and notch
-----------------

The block is an L. Its bounding box is 439.776 by 400.14 um with the origin at
the south-west corner, and the north-east quarter, 219.888 by 200.07 um from
(219.888, 200.07) to the box's corner, is the notch. The notch holds the
station's replay buffer. Nothing of the block lies in it on any layer (R25
has no cell, supply strap or wire there), and neither of its two edges carries
a pin. The block routes on M1 to M7 and leaves M8 and above free over the
whole L.

The database marks the notch as obstructed on every layer, because OpenROAD
reserves the area outside an L-shaped die that way. The LEF that the station
places from must give the L itself, so that the replay buffer can sit in the
notch. The delivered LEF draws the L with its obstructions (see Hand-off views).

Pins
----

Every pin is placed by the floorplan and does not move in any later stage or
in the ECO revision. ``doc/irt_top_pins.csv`` lists each pin with its edge,
its order along the edge, its layer, its offset and its box, and
``scripts/pin_order.py`` writes it from a database. The table was generated
from the floorplan of the top on R27's slice views. Signal pins are 192 nm
deep and as wide as a wire of their layer (24 nm on M4 and M5, 32 nm on M6).

We count along each edge from the end nearer the south-west corner, so the
west and east edges count from south to north and the south edge from west to
east. The order starts at 1 on each edge, and the offset is the pin centre's
coordinate from the die origin in um. Each side of the outline is named by
the way it faces, so a pin on the notch's floor would be on the north edge
and one on its west side on the east edge (there are none).

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Offset (um)
     - Layer
   * - West
     - Headers of link 6, at the mouth of the south strip
     - 0.204 to 9.324
     - M4 and M6
   * - West
     - Headers of links 0 and 1, level with their slices
     - 11.676 to 131.100
     - M4
   * - West
     - Headers of link 7, at the mouth of the channel between r1 and r2
     - 133.392 to 142.736
     - M4 and M6
   * - West
     - Headers of links 2 to 5, level with their slices
     - 145.068 to 397.836
     - M4
   * - East
     - Results and credit of links 6 and 7, level with their slices
     - 11.820 to 130.956
     - M4
   * - East
     - Results and credit of links 0 to 5, one group a link
     - 133.404 to 197.772
     - M4
   * - East
     - ``vec_link_up``
     - 198.588
     - M4
   * - South
     - ``clk``
     - 215.004
     - M5
   * - South
     - ``rst_n``, ``scan_en``, then ``scan_in[c]`` and ``scan_out[c]``
       chain by chain
     - 221.484 to 312.876
     - M5
   * - South
     - ``pclk``, ``presetn``, APB inputs, APB outputs
     - 314.124 to 422.988
     - M5

A header link holds 154 pins (``hdr_valid``, ``hdr_header``, ``hdr_tag``,
``hdr_port_class`` and ``hdr_ready``) and a result link 90 (``vec_valid``,
``vec_ports``, ``vec_tag``, ``vec_status`` and ``vec_credit``). Within a link
the bits follow the slice's own pins, so they are not in bit order. For
example, ``hdr_tag[1]`` of link 0 lies 0.336 um south of ``hdr_tag[0]``,
because the slice in r0 is mirrored. Take every position from the table.

``make pin-order`` writes the table from ``PINS_ODB`` and ``make
pin-order-check`` compares a database with the committed table. The check
fails when any pin is missing or added, or differs in edge, order, layer,
offset or box. ``PINS_ODB`` defaults to the final database of the top.
``make pin-order-check-bad`` swaps ``hdr_tag[0]`` and ``hdr_tag[1]`` in a
copy of the table and passes only when the check fails on exactly those two
pins.

Supply
------

The supply pins are the top's M7 straps, 0.544 um wide and running north to
south. VSS and VDD alternate every 5.4 um from x = 2.54 um, with one more VDD
strap at the west edge (x = 1.488 um, in three pieces), and each slice
column has one more VDD and VSS pair over its centre line (x = 107.44 and
108.08 um, and 321.952 and 322.592 um). Straps in the west column run from
y = 0.531 to 399.609 um and those east of x = 219.888 um stop at 199.998 um,
below the notch. The pin table lists all 88 strap shapes (45 VDD, 43 VSS) as
area pins, ordered from west to east. The station connects to them from M8
or above.

The requirements allow 3% of static IR drop per rail. Because the drops of
the two levels add, the block shares it out as 2% inside a slice and 1% in
the top, which covers the M7 straps and their vias down to the slices' M6
supply pins. Sign-off takes the supply as ideal at every M7 pin shape, so the
drop in the station's own grid comes on top of the block's 3%. The analysis
draws 5 mW for each 64x256 SRAM and 2 mW for every other SRAM.

.. list-table::
   :header-rows: 1

   * - Level
     - Limit
     - Measured
     - Run
   * - Slice
     - 2%
     - 1.15%
     - R29
   * - Top, routed on the present grid
     - 1%
     - 0.42% (R41b); 0.46% on VDD and on VSS (R32)
     - R41b, R32
   * - Top, R25's route on the old grid
     - 1%
     - 1.78% on VDD, 2.26% on VSS
     - R25

R32 is the first top routed on the grid with an M7 pair over each slice
column, and every top since passes on it. Sign-off's power on the sustained
workload at the typical corner is 283 mW (R41b), of which the SRAM models
take about 274 mW.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Pin
     - Edge, offset, layer
     - Period (func, shift)
     - Mean arrival at the top's registers, SS / TT / FF (ps)
   * - ``clk``
     - South, 215.004 um, M5
     - 1,000 ps, 10,000 ps
     - 459 / 347 / 284
   * - ``pclk``
     - South, 314.124 um, M5
     - 10,000 ps, 10,000 ps
     - 188 / 148 / 125

The arrivals are the insertion delay from the pin to the top's registers,
read by sign-off on R41b, and are the same in both modes. The constraints
set no source latency. Every port budget counts from this mean, so the
budgets hold as written only when the neighbour's registers see the same
edge. The station's tree must therefore reach ``clk`` earlier than its own
registers by the insertion delay at each corner (459 ps at SS, 284 ps at
FF), or take the difference out of the budgets. Sign-off holds every
register on a port path within 50 ps of the mean at each corner. R34 met it
(25.2 ps), and R41b does not (83.7 ps at SS, 66.1 ps at FF), because its
tree's balance delayed the port leaves to the latest of them. The top's
tree balances the slices' registers against its own at SS (R41b: 9 ps apart
at the tree).

``clk`` and ``pclk`` are asynchronous to each other and are expected from a
BUFx4. Both must run whenever a reset is asserted. Outside a reset either
clock may stop while its own ports are idle, and an APB access waits while
``clk`` is stopped.

Port budgets
------------

The budgets are the ``set_input_delay`` and ``set_output_delay`` of
``constraints/irt_top_func.sdc`` and ``constraints/irt_top_shift.sdc``, in ps
from the mean clock arrival. An input budget is the latest time at which the
neighbour's data may reach the pin, and an output budget is the latest time at
which the block presents its data there.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget (ps)
     - What it assumes of the neighbour
   * - ``hdr_valid``, ``hdr_header``, ``hdr_tag``, ``hdr_port_class``
     - ``clk``
     - in 350
     - The transaction layer, beside the west edge, gets each header to
       the pin within 350 ps of the clock
   * - ``hdr_ready``
     - ``clk``
     - out 350
     - The transaction layer captures it with 650 ps less its own
       setup and uncertainty
   * - ``vec_valid``, ``vec_ports``, ``vec_tag``, ``vec_status``,
       ``vec_link_up``
     - ``clk``
     - out 500
     - The scheduler, mid-die, has the other 500 ps for the route and
       its setup
   * - ``vec_credit``
     - ``clk``
     - in 500
     - The scheduler's pulse crosses from mid-die to the pin within
       500 ps
   * - APB
     - ``pclk``
     - in 4,000, out 4,000
     - The APB master and its wiring take the other 6 ns
   * - ``scan_in``, ``scan_out``, ``scan_en``, shift mode
     - ``clk``, chain 35 on ``pclk``
     - in 4,000, out 4,000
     - The scan source and sink outside the block take the other 6 ns
   * - ``scan_in``, ``scan_out``, functional mode
     - ``clk``, chain 35 on ``pclk``
     - in 50, out 50
     - None, since the chains carry no data

Every minimum delay is 0. The block meets hold for an input that changes at
the clock edge, and a neighbour register that needs hold time beyond that must
get it from its own wire. In shift mode the functional ports keep their
functional budgets. Inputs are taken as driven by a BUFx2 and every output
as loaded with 4 fF. ``scan_en`` is held low by case analysis in functional
mode. In shift mode it is timed on both clocks, setup and hold to every SE
pin and clock gate, because it falls before each capture edge and rises
after it.

Resets
------

``rst_n`` and ``presetn`` are active low, asserted asynchronously and
released through two-flop synchronizers, so the station can drive them from
any clock. Only the wire to the first synchronizer stage is bounded (1 ns,
without a hold check). The rules below are given in the interface document
(Resets).

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - What the station sees
   * - ``rst_n``
     - 64 ``clk`` cycles and four ``pclk`` cycles, whichever is longer
     - ``hdr_ready``, ``vec_valid`` and ``vec_link_up`` low from the fourth
       ``clk`` edge after it falls, and ``vec_link_up`` high within 270
       cycles after it rises
   * - ``presetn``
     - Four ``pclk`` cycles
     - The APB side and ``apb_irq`` reset, the core domain keeps running

At the nominal clocks the core reset's minimum is 64 ns, since four
``pclk`` cycles take only 40 ns. APB accesses during a core reset complete
with ``apb_pslverr``, and so may those just after ``rst_n`` rises, within the
limit that the interface document gives (Resets). A table command issued
after that limit waits for the clear and is then done.

Scan
----

The block has 36 chains, each from ``scan_in[c]`` to ``scan_out[c]``. In
shift mode ``clk`` and ``pclk`` both run at 100 MHz, and ``scan_en`` is high
while the chains shift and low at each capture edge.
SDFH has only a QN output, so the data inverts at every flop, and a chain of
odd length inverts from end to end. No chain crosses between the clocks.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Path
     - Flops
   * - 0 to 31
     - ``clk``
     - Chain ``c = 4i + j`` is chain ``j`` of ``u_slice``\ *i*
     - 735 each (R29's slice)
   * - 32, 33, 34
     - ``clk``
     - The top's ``clk`` flops, west to east
     - 810 each (R41b)
   * - 35
     - ``pclk``
     - The APB bridge and the last stages of its synchronizers
     - 87

Loading every chain therefore takes at least 810 shift cycles. The scan flush
passed all 36 chains on R33's top (87 to 807 flops a chain, before the link
state copies of R40 added 10 flops to the top) and all four chains on R29's
slice and its revision R31.

Ordering and link start
-----------------------

The vectors of one link leave in the order in which their headers were
accepted, and there is no order between links. A port wider than two lanes
spreads its headers over several links, so two of its headers can overtake
each other. The transaction layer must give each port's headers tags that
show their acceptance order, and the scheduler must restore that order before
it dispatches TLPs that PCIe ordering keeps in order. The block does not check
this rule.

After ``vec_link_up`` rises the scheduler advertises its free entries by
``vec_credit`` pulses, at most one a cycle and 31 outstanding on each link,
and when it falls the scheduler forgets the credits that it had granted
(interface document, Result link and credits).

Revisions
---------

We ship two revisions. The ECO revision starts from each level's routed base
database and adds or resizes buffers and gates only, with the clock tree,
macros and flops frozen and the RTL unchanged, so the pins, outline, supply
straps and budgets above serve both. The same pin check runs on either.

.. list-table::
   :header-rows: 1

   * - Item
     - Base
     - ECO revision
   * - Hold uncertainty, SS and FF
     - 5 ps
     - 10 ps
   * - Transition on signal nets
     - 100 ps
     - 75 ps
   * - Instances changed
     -
     - At most 3% of the base's instances that have a signal pin (fill,
       taps and other physical cells are not counted), with setup slack
       kept nonnegative
   * - Netlist, GDS, SPEF and Liberty
     - Views of the base
     - New views from the ECO database
   * - Clock insertion
     - As above
     - Tree frozen, figures from the ECO's own sign-off

The base flow already repairs signal nets toward 75 ps and hold with a
margin, so that the ECO fits within its 3%. The slice's revision (R43)
signs off with 24 instances changed, setup +19.1 ps at SS and hold +13.3 ps
at FF with the 10 ps uncertainty. The top's revision is built on the
slice's revision and R44's base; it is not finished (Open items).

Hand-off views
--------------

``make views`` writes the views of both levels in both revisions from the
routed databases that ``make signoff`` leaves behind, and then checks them.
``make views-base`` and ``make views-eco`` write one revision each. The
target starts no flow of its own and stops, naming the file, when a routed
database is missing. Each level and revision gets its own folder,
``build/handoff_views/<revision>/<level>/`` (``VIEWS_HOME`` moves the root),
and none of it is committed.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Written by
   * - ``<level>.odb``
     - Routed database of the final stage
     - Copied from the flow
   * - ``<level>.gds``
     - Layout. The top's contains the slice's.
     - Copied from the flow
   * - ``<level>.v``
     - Netlist, without fill, tap and other physical cells
     - Copied from the flow
   * - ``<level>.lef``
     - Abstract with pins as placed
     - ``write_abstract_lef``, obstructions redrawn (below)
   * - ``<level>_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - Timing model at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and
       FF (0.77 V, 0 C)
     - ``write_timing_model``, one corner per session
   * - ``<level>_slow.spef``, ``_typical.spef``, ``_fast.spef``
     - Parasitics of the routed layout
     - ``extract_parasitics`` with the kit's RCX rules
   * - ``<level>_func.sdc``, ``<level>_shift.sdc``
     - Constraints by mode. The slice's files source
       ``irt_slice_ports.sdc``, which is delivered beside them.
     - Copied from the project
   * - ``irt_eco.sdc``, ECO revision only
     - The revision's hold uncertainty and transition limit, read after a
       mode's file
     - Copied from the project

Each Liberty view is written in an OpenROAD session that loads only its own
corner's libraries, with clocks propagated and the parasitics of that
corner. With several corners loaded, the fast view took the slow
clock-to-output, which hides hold at the level above. The constraints are
read without ``set_driving_cell``, because ``write_timing_model`` counts the
clock port's driving cell into every arc (25 ps on ASAP7). The slice's views
come from the slice's own abstract script on its final stage. That script
also writes the views that the top is built on, so the two sets are equal.
The top's views are written from the functional mode with the slice's
Liberty of the same corner loaded for its eight instances. The base uses the
slice views in ``build/slice_views/6_final``, and the ECO revision uses the
revised slice's views written by ``make slice-eco-views``. The revision's
views are written from the same mode files as the base's, and
``irt_eco.sdc`` is delivered for the station's own timing. Note that the
timing models list ``VDD`` and ``VSS`` as plain input pins with no arcs.

ASAP7's extraction rules hold a single model, so the slow, typical and fast
SPEF files carry the same RC, and the corners differ only in their cell
libraries. Sign-off extracts in the same way.

The top's LEF keeps the notch free. OpenROAD stores the notch in the database
as reserved obstructions on every layer, so ``write_abstract_lef`` on its own
obstructs the whole 439.776 by 400.14 um box from the implant layers up to
Pad. LEF gives a macro a single rectangle as its size, and the kit's
technology LEF has no overlap layer, so the L can only be drawn by the
obstructions. We rewrite them as two rectangles on the implant layers and on
M1 to M7, from (0, 0) to (439.776, 200.07) and from (0, 200.07) to
(219.888, 400.14). The notch and every layer above M7 stay free, and
``SIZE`` remains the bounding box. A placer that reserves a block's whole
bounding box must be told separately that the notch is free.

``make views-check`` runs one session per folder. It checks that:

- every file is present and not empty
- each Liberty file parses, holds the level's cell with the database's signal
  pins and their directions, and carries its corner's nominal voltage
- the LEF's ``SIZE`` equals the die and its signal pins are the database's
- no LEF shape lies outside the die's outline, and the obstructions cover
  the outline on every routing layer from M1 to the level's highest (M6 for
  the slice, M7 for the top)
- each SPEF names the level and is complete to its last net
- the netlist defines the level's module, and the GDS runs from its header
  to its end record
- the SDC files equal the project's

A folder passes only when its session prints its closing line.
``make views-check-bad`` damages copies of the base folders in four ways: the
fast SPEF is removed, ``res_credit`` is dropped from the typical Liberty, the
slice's LEF is made 1 nm too tall, and the top's notch is obstructed on M4.
It passes only when the check fails on all four.

Open items
----------

The slice is signed off in both revisions (R43, signed off again on the
current RTL at R44). The top's base passes every design check of its
sign-off and is open only on two ``tool:`` rows. The top's ECO revision is
not finished. The rows below are the sign-off pending list and the items
that lie outside sign-off.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Run
   * - ECO revision of the top
     - Not finished. The first round changed 101 instances; its route read
       setup -30.0 ps at SS in the flow's final report, on the register
       file's address fanout (``command_address[3]`` to
       ``response_rdata[11]``), whose slew buffers were routed longer than
       the round's estimate. The second round, on the first one's
       parasitics, stopped in its clean-up on an M6 line end 69 nm from the
       notch. The clean-up now lays a narrow strip set back from the notch;
       ``make top-eco-finish`` resumes after the first round, then the
       revision's sign-off, flat timing and project checks
     - R44
   * - Transition of the top's revision at sign-off
     - The revision's constraints hold the data paths to 75 ps and leave the
       frozen clock tree at 100 ps. The sign-off command's timer holds the
       propagated clock tree to the data paths' limit: on R44's base its
       transition item lists 157 pins over 75 ps at SS, 120 of them clock
       pins between 75 and 79.4 ps (``tool:`` row). ``make top-eco-slew``
       stands in; on the base it fails, as it must, on 37 signal pins
     - R44
   * - Top base
     - Every design check passes: setup +1.0 ps at SS, hold +21.2 ps at FF,
       no pin over 100 ps (worst 87.0 ps), port skew 27.4 ps at SS, clock
       pin slew 56.8 ps, IR drop 0.32%, DRC, LVS and routing clean;
       figures recorded
     - R44
   * - Shift-mode exceptions at the top
     - ``scan_en`` is timed on both clocks with two setup false paths
       through its loads; shift setup and hold pass at every corner. The
       sign-off command's exceptions and constrained checks cannot judge
       those false paths (``tool:`` rows); ``make own-scan-enable`` shows
       that they cut only paths to scan enables
     - R44
   * - Flat timing
     - Passes at both corners in both modes on the base: slow functional
       setup +1.0 ps, fast functional hold +5.6 ps; on the ECO revision it
       waits for the top's revision
     - R44
   * - Project checks
     - All pass on R44's base, the four-state reset simulation among them,
       and each fails on its spoiled input; on the ECO revision the top's
       parts wait for the top's revision
     - R44
   * - Hand-off views
     - Written and checked for both levels of the base (``make
       views-base``, ``make views-check``); the ECO revision's wait for the
       top's revision
     - R44
   * - Release run
     - Not run on R44's commits; it last reproduced R29's slice and R42's
       placed top
     - release run, part 1
