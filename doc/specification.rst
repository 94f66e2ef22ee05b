Specification
=============

Oswego-IRT looks up the route and the ACS verdict of every TLP header that
enters one 16-lane station of the fabric switch. It is one hardened lookup
slice, ``irt_slice``, placed eight times, under a top level, ``irt_top``, that
holds the APB register file, the per-port and station settings, the table-write
broadcast with read-back, the violation log and the output register stage.
Every slice takes one header per cycle at 1.0 GHz, so the block sustains
8 G headers/s. What is seen at the ports and registers is given in the
interface document, and this document describes how the block is built.

Levels and clocks
-----------------

.. list-table::
   :header-rows: 1

   * - Item
     - Name
     - Notes
   * - Top level
     - ``irt_top``
     - L-shaped outline, routed on M1 to M7
   * - Hardened slice
     - ``irt_slice``
     - One macro, eight instances, routed on M1 to M6
   * - Core clock
     - ``clk``
     - 1.0 GHz
   * - APB clock
     - ``pclk``
     - 100 MHz, asynchronous to ``clk``, top only
   * - Core reset
     - ``rst_n``
     - Active low, synchronized at the top
   * - APB reset
     - ``presetn``
     - Active low, synchronized at the top
   * - Modes
     - ``func``, ``shift``
     - ``shift`` runs ``clk`` and ``pclk`` at 100 MHz, with ``scan_en``
       high while the chains shift and low at each capture edge

Every control register in the core domain has a synchronous reset, because no
ASAP7 scan flop has an asynchronous one. The top's 704 result field registers
(``vec_ports``, ``vec_tag``, ``vec_status``) take none: the fields are don't
care while ``vec_valid`` is low, and a read-back word is taken only with its
link's read-back bit, which is reset. They sit in the east strip beside their
pins, where a reset from the hub would have to reach them all in one cycle
(R19c: 670 ps of reset buffering, then 300 ps of wire to the register). The
register file's response (``response_rdata``, ``response_error``) takes none
either. The APB side takes it up to two ``pclk`` edges after the acknowledge
rose, and a core reset in that time would change it under the crossing and
turn a completed read into zeros. It is loaded only in the decode cycle, so
it holds from before the acknowledge until the next access. SRAMs,
clock gates and synchronizers sit behind wrappers (``irt_sram_*``,
``irt_clock_gate``, ``irt_sync``).

Slice ports
-----------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Description
   * - ``clk``
     - in
     - 1
     - south
     - Core clock
   * - ``rst_n``
     - in
     - 1
     - south
     - Synchronous reset from the top, active low
   * - ``hdr_valid``, ``hdr_header``, ``hdr_tag``, ``hdr_port_class``
     - in
     - 1, 128, 16, 8
     - west
     - Header link
   * - ``hdr_ready``
     - out
     - 1
     - west
     - From a register
   * - ``res_valid``, ``res_ports``, ``res_tag``, ``res_status``
     - out
     - 1, 64, 16, 8
     - east
     - Result, from the R5 registers
   * - ``res_readback``
     - out
     - 1
     - east
     - ``res_ports`` carries a read-back word, with ``res_valid`` low
   * - ``res_credit``
     - in
     - 1
     - east
     - Credit pulse, registered at the top first
   * - ``cfg_write``, ``cfg_read``, ``cfg_select``
     - in
     - 1 each
     - south
     - Table or settings command, one-cycle pulse
   * - ``cfg_table``, ``cfg_index``, ``cfg_word``
     - in
     - 3, 8, 2
     - south
     - Table code, row and 64-bit word
   * - ``cfg_wdata``
     - in
     - 256
     - south
     - Row or settings data
   * - ``cfg_ready``
     - out
     - 1
     - south
     - Clear done and no command in progress
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 4, 4
     - south
     - Scan

In the slice's own frame the service edge is the south edge. Slices in rows r0,
r2 and r4 are mirrored about the x axis, so their service edge faces north
toward the channel that they share with the row above.

Configuration commands
~~~~~~~~~~~~~~~~~~~~~~

The top drives the ``cfg_*`` inputs from registers. A command is a one-cycle
pulse of ``cfg_write`` or ``cfg_read`` with ``cfg_select`` high. A slice with
``cfg_select`` low ignores it. Writes are broadcast with ``cfg_select`` high on
every slice, and a read-back selects one slice. The slice registers every
``cfg_*`` input at its edge.

.. list-table::
   :header-rows: 1

   * - ``cfg_table``
     - Target
     - ``cfg_index``
     - ``cfg_wdata``
   * - 0
     - Window table
     - 0 to 63
     - 256-bit row
   * - 1, 2
     - Bus table, domain 0 or 1
     - 0 to 255
     - bits 31:0
   * - 3
     - Permission table
     - 0 to 127
     - bits 63:0
   * - 4
     - Multicast group table
     - 0 to 63
     - bits 63:0
   * - 5
     - Port settings
     - 0 to 7
     - ``PORT_A`` in bits 31:0, ``PORT_B`` in 63:32
   * - 6
     - Partition settings
     - 0 to 15
     - ``PART`` in bits 31:0
   * - 7
     - Station settings
     - 0
     - ``MC_BASE``, ``MC_CTRL``, ``WIN_BOUNDARY`` and ``WIN_GRANULE`` in
       32-bit words 0 to 3

``cfg_read`` is used with tables 0 to 4 only. The top issues a command only
when every selected slice has ``cfg_ready`` high. It loads ``cfg_select``,
``cfg_table``, ``cfg_index``, ``cfg_word`` and ``cfg_wdata`` at the issue and
pulses ``cfg_write`` or ``cfg_read`` one cycle later, so that every field is
stable for a cycle before the pulse and through it (see Configuration
command timing). After issuing a command it waits five cycles before it
looks at its ``slices_ready`` register again: the pulse follows the issue by
a cycle, the slice's ``cfg_ready`` falls two cycles after the pulse, and
``slices_ready`` follows ``cfg_ready`` by a cycle.

Each command takes one cycle in which the slice accepts no header. The slice
drops ``hdr_ready`` in the cycle after it samples the command, so no header is
in the address stage when the command reaches the SRAMs, and the command uses
that free SRAM cycle. Settings writes take the same bubble, so that every
header is captured with a consistent set of settings. A read-back word then
follows the free slot down the pipeline and takes R5 ahead of the queue head
for one cycle, with no credit.

The slice keeps the station settings decoded as they are written, so that
cycle 1 needs no shifter. ``MC_SHIFT``, ``GRAN_LO`` and ``GRAN_HI`` are held
one-hot, with the multicast limit, masks and base group worked out from
them. A core reset loads the decode of the registers' reset values, not
zero: a zero shift is one-hot 1, so that until the first station write every
lookup uses one-megabyte granules as the interface requires
(``STATION_RESET``). Every other setting and table field is held as written.

Slice pipeline
--------------

A header accepted at edge 0 is in R1 during cycle 1. Its vector is valid at the
top's output at edge 6.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Register at its end
     - Work
   * - 0
     - R1 input register
     - Accept on ``hdr_valid`` and ``hdr_ready``. Decode the ingress port
       to a one-hot select.
   * - 1
     - SRAM address (inside the macros) and R2
     - Decode Fmt and Type. Pick the granule and hash the address to a set,
       select the bus table, check the multicast range, shift the address
       down to the group bits and compare the bits shifted out with those of
       MC_BASE for the borrow, form the permission row from the partition
       and class, and drive the window, bus and permission addresses. Capture the shifted
       group, the borrow and the group read request in R2, with the ingress
       port's settings. R2 holds the route bits as decoded, beside the
       violation, and they are masked by the violation as they leave R2.
   * - 2
     - R3 match, and the group address (inside the macro)
     - SRAM read. Four range compares with their domain checks on the
       256-bit row. Capture the bus and permission rows and the multicast
       mask, which is the permission row under egress control without the
       ingress port. Subtract the base group and the borrow from the
       shifted group in R2 and drive the result as the group table's
       address.
   * - 3
     - R4 route
     - Group table read. Way select and multi-hit. Destination picks the
       permission bit and any redirect. ACS checks, upstream forwarding and
       the merge with ID routing and multicast, whose vector is the group
       row under the mask from R3. Status.
   * - 4
     - R5 output
     - Skid queue head, sent when a credit is held
   * - 5
     - Top output register
     - At the east edge of the top

The skid queue holds ``SKID_DEPTH`` entries, R5 included. ``hdr_ready`` comes
from a register and counts reservations. A header reserves an entry when it is
accepted and frees it when its vector leaves R5, so a header in flight always
has an entry to go to, and the pipeline never stalls and never drops.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Table
     - Macro
     - Per slice
     - Wrapper
   * - Window
     - ``fakeram7_64x256``
     - 1
     - ``irt_sram_window``
   * - Bus, domain 0 and 1
     - ``fakeram7_256x32``
     - 2
     - ``irt_sram_bus``
   * - Permission
     - ``fakeram7_128x64``
     - 1
     - ``irt_sram_permission``
   * - Multicast groups
     - ``fakeregfile_64x64``
     - 1
     - ``irt_sram_group``

The single-port macros take ``ce_in``, ``we_in``, ``addr_in`` and ``wd_in`` at
the rising edge, and give ``rd_out`` after it. A read is valid for one cycle
after the edge, and a cycle with ``ce_in`` low leaves ``rd_out`` unknown. The
two-port register file has a read port (``rclk``, ``ren_in``, ``raddr_in``,
``rdata_out``) and a write port (``wclk``, ``wen_in``, ``waddr_in``,
``wdata_in``, ``wmask_in``), both on ``clk``. Its read data is unknown when a
read and a write of the same row share an edge, which the command bubble
prevents. The kit has no usable model for ``fakeram7_64x256``,
``fakeram7_128x64`` and ``fakeregfile_64x64``, so the project keeps
behavioral models with the LEF's pins in ``models/``.

After a core reset each slice writes zero to every row of its tables, one row
per cycle in all tables at once, for 256 cycles. ``hdr_ready`` and
``cfg_ready`` stay low until the clear is done.

Resets
------

``rst_n`` passes a two-flop synchronizer at the top, then one register that
feeds the slices and the top's core logic, and each slice registers it once
more. ``presetn`` passes a two-flop synchronizer on ``pclk``. Both
synchronizers use plain flops, so that every register is a scan flop with a
synchronous reset. Each clock gate's enable includes the reset, so that the
gated registers see a clock edge while they are held in reset.

Slice floorplan and constraints
-------------------------------

The slice is a rectangle of 204.768 by 57.24 um, routed on M2 to M6, with its
supply pins on M6. Its five SRAMs stand upright along the north edge of the
core, and the logic fills the channels between their pin edges and a strip
along the south edge. Headers enter on the west edge, results and the credit
use the east edge, and everything that the top broadcasts to all slices
(configuration bus, scan, clock and reset) enters on the south service edge.

Size
~~~~

We size the core for 52% utilization, counting standard cells, taps and SRAMs
over the core area. The first synthesis of the slice (``SKID_DEPTH`` 12) gave
12,508 standard cells, and the queue was then set to 16 entries. The planned
size is about 14,000 cells a slice and about 9,000 at the top, and sign-off
allows twice that (28,000 and 18,000). The first outline was sized from a
synthesis of the RTL before freeze, with 16 entries and whole-drive LVT and
RVT cells (see Synthesis and repair below), which gave 14,019 cells of
1,916 um2 with 2,925 flops. The table below is that derivation. The current
RTL synthesizes to 14,022 cells of 1,926 um2 with 2,940 flops (R29), and the
outline at RTL freeze is sized from a routed slice instead (see below).

.. list-table::
   :header-rows: 1

   * - Part
     - Area (um2)
     - Basis
   * - Logic from synthesis
     - 1,916
     - 14,019 cells
   * - Scan flops
     - 213
     - 2,925 flops, SDFHx1 is 0.073 um2 larger than DFFHQNx1
   * - Taps and end caps
     - 53
     - 1,832 cells of 0.029 um2
   * - SRAMs
     - 2,854
     - LEF sizes: 1,556 + 2 x 351 + 361 + 234
   * - Total
     - 5,036
     -
   * - Core at 52%
     - 9,685
     -

The height follows from the window table. The 64x256 macro is 46.8 um tall,
and below it we keep a 2 um keep-out and a strip of about 6 um of rows for the
configuration bus that comes up from the south edge. That gives a core height
of 55.08 um (204 rows of 0.27 um). The core width is then 175.8 um, which is
175.878 um in whole sites (3,257). The die adds 1.08 um on every side for pin
access, so the slice is 178.038 by 57.24 um, close to the plan's first guess
of 180 by 60 um. The placed slice measured 55%, with the port buffers and
the repair buffers in. That first outline served until RTL freeze, and the
wider one below replaced it.

Outline at RTL freeze
~~~~~~~~~~~~~~~~~~~~~

The RTL is frozen as of the routed slice R14. Any later change needs a
reason from a timing or layout report, the design review or a failing test.
Eight changes have been made since, each for the reason below.

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
     - Described in
   * - The violation log registers the result links on entry
     - The top's worst placed path, -61 ps at the log's entries (R11)
     - Hub
   * - The slice reads the group table a cycle later
     - The group table's read address, -96 ps (R14)
     - This section
   * - The slice's group table collision assertion waits for a first reset
     - The gate-level simulation, which starts every register at random,
       stopped on it at 1 ns (simulation only)
     - Design review, M2
   * - R2 holds the route bits as decoded and masks them by the violation
       as they leave
     - R18's worst path, the header decode into R2 (``u_input/header[106]``
       to ``u_input/lookup[56]``) with about 500 ps of wire
     - Slice pipeline
   * - The violation log's copy of the result links has no reset
     - The copy's reset gates, placed in the east strip, -139 ps at global
       route (R37)
     - Hub
   * - Each header link has its own copy of the link state
     - ``vec_link_up`` to ``hdr_ready[5]``, -25.1 ps routed (R39)
     - Slice floorplan and constraints, Port budgets
   * - The configuration fields are loaded a cycle before the command pulse
     - ``cfg_wdata[24]`` into ``u_slice5``, -89 ps after the first repair
       round (R40)
     - Configuration command timing
   * - The slice's decoded station settings reset to the decode of their
       zero values, and the register file's APB response takes no core
       reset
     - Two failing tests: after a core reset every window lookup read set 0
       until a station setting was written, and an APB read cut by a core
       reset just after the core answered completed without
       ``apb_pslverr`` and returned zero (``reset_core`` and ``reset_apb``)
     - Interface, Settings and Resets

In R14 the group table's read address missed setup by 96 ps at the slow
corner on 13 endpoints, at the end of about 1,010 ps of multicast range
check, group subtraction and wire in cycle 1. The table now samples the address at the end of cycle 2, and the multicast vector
is formed from its row in cycle 3 (see Slice pipeline). Group table writes and
read-backs use the table a cycle later as well, so the write boundary and the
timing at every port are unchanged.

Registering the finished group in R2 was not enough. The placer put those
flops beside the group table, about 62 um east of the group logic, and the
wire with its buffers stayed in cycle 1 (8.5 ps short at placement). Cycle 1
therefore stops at the shifted group and the borrow compare, and R2 holds
those seven bits. The 6-bit subtraction of the base group and the borrow is
made in cycle 2, where the path to the table had 583 ps of slack. A
multicast header thus reads the station settings in two cycles, which is safe
because a station write lands at the edge that ends the command's empty R1
slot. Placed on the new outline, the group paths keep 119 ps of slack in
cycle 1 (the borrow compare) and 250 ps in cycle 2.

The outline above came from synthesis. Routing adds the port buffers, the
repair and hold buffers and the clock tree, and the routed slice of R08
holds 2,949 um2 of standard cells with the SRAMs' 2,854 um2, 60% of the core.
At RTL freeze we size the next pass from that placed area, at the plan's 52%.
The height stays at 55.08 um of core, since it follows from the window
table, so only the width grows.

.. list-table::
   :header-rows: 1

   * - Size
     - Rule
     - Value (um)
   * - Placed area
     - Cells, taps and SRAMs of R08
     - 5,803 um2
   * - Core at 52%
     - Placed area / 0.52
     - 11,159 um2
   * - Core width
     - 11,159 / 55.08, rounded up to whole sites of 0.054 um
     - 202.608
   * - Slice die
     - Core and 1.08 um on each side
     - 204.768 by 57.24
   * - Top half width, W/2
     - m + w + 9.72 with m = 5.376, rounded up to the site grid
     - 219.888
   * - Top bounding box
     - 2 (W/2) by 6P, with P = 66.69
     - 439.776 by 400.14
   * - Notch
     - Northeast quarter, W/2 by H/2
     - 219.888 by 200.07

The slice flow has used this outline since R18, whose routed slice measured
52.1%. The top took the outline in this table in R20, on R18's views, and
has been built on the signed-off slice of R29 since R30.

SRAM arrangement
~~~~~~~~~~~~~~~~

Every signal pin of a fakeram lies on its west edge, on M4, so the macros stay
upright and face each other in pairs across a channel of logic. The window
table (MY, pins east) faces the permission and group tables (R0, pins west)
across the match channel, which holds the four range compares, the match
registers and the route logic. The permission table sits at the north edge and
the group table at the south edge of the same column, so that both pin edges
line up. The two bus tables face each other across the bus channel. The macro
placement script finds the macros by master name and places them from the
widths below. It aligns each macro to the M4 track step, so that its pins sit
on tracks.

.. list-table::
   :header-rows: 1

   * - Table
     - Instance
     - Orientation
     - Lower left (um)
   * - Window
     - ``u_window/u_macro``
     - MY
     - 23.08, 9.36
   * - Permission
     - ``u_permission/u_macro``
     - R0
     - 80.33, 34.56
   * - Multicast groups
     - ``u_group/u_macro``
     - R0
     - 80.33, 1.15
   * - Bus, domain 0
     - ``u_bus0/u_macro``
     - MY
     - 101.05, 14.16
   * - Bus, domain 1
     - ``u_bus1/u_macro``
     - R0
     - 121.41, 14.16

.. list-table::
   :header-rows: 1

   * - Region
     - Width (um)
     - Contents
   * - West band
     - 22
     - Header input register, decode, hash and settings capture
   * - Match channel
     - 24
     - Range compares, match registers, way select and route
   * - Between the column and the first bus table
     - 4
     - No rows (non-pin edges back to back)
   * - Bus channel
     - 12
     - Bus row registers
   * - East band
     - 47
     - Skid queue, output registers and credit counter

Every macro has a 2 um keep-out on all sides, in which the rows are cut, so
that the router can escape the pin edges and no cell abuts a macro. Global
placement still puts cells there, and legalization moves them out.

Pins
~~~~

The pin script places every pin in a fixed order on the track grid, after the
power grid so that the south pins can keep off the M5 straps. Every copy of
the slice has the same pins, and the top mirrors rows r0, r2 and r4 about the x
axis.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports, in order
     - Pins
     - Layer
   * - West, from south to north
     - ``hdr_valid``, ``hdr_ready``, ``hdr_port_class``, ``hdr_tag``,
       ``hdr_header``
     - 154
     - M4
   * - East, from south to north
     - ``res_credit``, ``res_valid``, ``res_readback``, ``res_status``,
       ``res_tag``, ``res_ports``
     - 91
     - M4
   * - South, from west to east
     - ``cfg_write``, ``cfg_read``, ``cfg_select``, ``cfg_table``,
       ``cfg_index``, ``cfg_word``, ``cfg_wdata``, ``cfg_ready``
     - 273
     - M5
   * - South, at fixed places
     - ``clk`` at the middle, ``rst_n`` 1 um east of it, ``scan_en`` 1 um
       west of it, ``scan_in[j]`` and ``scan_out[j]`` at the west and east
       ends of quarter ``j`` of the core width
     - 11
     - M5

Bits go in ascending order, and the pins of each group are spread evenly over
the free tracks of their edge, between 1 um inside the core's corners.

Power grid
~~~~~~~~~~

The rails run on M1 and are doubled on M2, at the 0.54 um row pitch. Straps
run vertically on M5 (0.12 um wide) and horizontally on M6 (0.288 um wide),
both at a 5.4 um pitch, and the M6 straps are the slice's supply pins. The top
joins them from its M7 straps. The SRAMs' M4 supply bars connect to the M5
straps that cross them.

Scan
~~~~

After floorplanning, every DFFHQN becomes the SDFH of the same drive and Vt,
with SE on ``scan_en``. The clock gates keep their test enable on ``scan_en``
from the RTL. After global placement the scan flops are cut by x into four
groups of equal length, one for each quarter of the slice, and chain ``j``
runs from ``scan_in[j]`` to ``scan_out[j]`` through group ``j``. Inside a
group the chain climbs and descends vertical stripes of about 6 um in turn, so
it starts and ends near the south edge. SDFH has only a QN output, so the
data inverts at every flop of a chain. With 2,940 flops a chain holds 735
flops.

After the clock tree each chain is linked again, keeping its flops and its
ports, in clock-leaf order: the leaves in a nearest-neighbour tour from
``scan_in[j]`` and the flops of each leaf in a tour of their own. A link
between two leaves sees their skew against a clock-to-QN of about 30 ps at
FF, and stitched by place alone nearly every link crossed leaves, so hold
repair buffered 2,822 of the 2,940 scan inputs (R24). In leaf order the
chains cross leaves 355 times, and 287 scan inputs take a hold buffer (R26).

Port budgets
~~~~~~~~~~~~

Port delays count from the mean clock arrival at the slice's registers, as the
top's tree reaches each slice pin early by the slice's insertion delay. Every
minimum delay is 0, so hold at the ports holds for any launch at the top,
except on the configuration data and ``rst_n``, whose earliest arrival is
30 ps. They come from hub registers at least a clock-to-output and a channel
away, while the capture registers' gated branch sees the clock up to 60 ps
after the mean at FF (R08), which a 0 ps bound turns into hold buffers on 270
inputs.
Inputs are driven by a BUFx2 (``clk`` by a BUFx4), and every output drives
4 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Input delay (ps)
     - Output delay (ps)
     - Left to the slice (ps)
   * - ``hdr_valid``, ``hdr_header``, ``hdr_tag``, ``hdr_port_class``
     - 700
     -
     - 270 to the input register
   * - ``hdr_ready``
     -
     - 700
     - 270 from its register
   * - ``res_*`` outputs
     -
     - 650
     - 320 from R5
   * - ``res_credit``
     - 600
     -
     - 370 to the credit counter
   * - ``cfg_write``, ``cfg_read``, ``cfg_select``
     - 450
     -
     - 330 to the capture clock gate
   * - Other ``cfg_*`` inputs, ``rst_n``
     - 750
     -
     - 220 to the edge registers
   * - ``cfg_ready``
     -
     - 650
     - 320 from its register
   * - ``scan_in``, ``scan_out``, functional mode
     - 300
     - 650
     -
   * - ``scan_in``, ``scan_out``, ``scan_en``, shift mode
     - 4,000
     - 4,000
     -

The figures come from the top's routes. A header reaches the top's pin 350 ps
after the clock. For a west slice it then passes one port buffer in the 5 um
west strip, but the headers of the two southeast slices cross the west column
along the south strip or a row channel, about 200 to 250 um of repeated wire,
to the slice's west edge. The first budget of 550 ps, from the review's 540 to
560 ps, did not hold at the top's first placement (R06): the southeast
headers arrived at 652 to 713 ps. The header budget is therefore 700 ps for
every slice, since one hardened slice serves all eight slots. It leaves the
slice 270 ps before the 30 ps uncertainty, for an input buffer and a
3-to-8 decode in front of R1, and for ``hdr_valid`` the
reservation count, which the placer keeps at the west edge. The port code
goes into R1 one-hot as well, because the eight-way settings select fans out
to every settings bit and takes about 300 ps from a pin at the west edge. ``hdr_ready``
comes from that count's register and leaves by 300 ps, so that it reaches a
west pin from a southeast slice within the top's 350 ps output budget.

At the top, ``hdr_ready`` and the slice's ``hdr_valid`` are gated by the
link state, so that no header passes while the link is down. The link
state's register, ``vec_link_up``, stands in the east strip at its own pin,
about 440 um from the header links, and the gates at the west edge: from
it to ``hdr_ready[5]`` the routed top of R39 missed by 25.1 ps, and to
``u_slice6/hdr_valid`` by 27.6 ps at global route. Since R40 each link has
its own copy of the link state (``hdr_link_up``), set by ``slices_ready``
in the same cycle as ``vec_link_up`` and cleared by the same reset, so that
it equals ``vec_link_up`` in every cycle and its register can stand beside
the link's gates; a simulation assertion in the top checks the equality
once a reset has been seen. The path from ``slices_ready`` to the copies
crosses the die in a cycle of its own.

Results leave R5 at about 90 ps and must be at the east pin by 350 ps. That
leaves the top 620 ps for its longest route, from a northwest slice down the
central channel and around the inner corner to the output register in the east
strip. ``cfg_ready`` comes from a register too and takes the same budget. The
credit is registered at the top in the east strip and sent back to the slice,
a route like the results' but without the corner, so it arrives at 600 ps. The
configuration bus and ``rst_n`` come from registers in the hub and travel the
central channel and the paired row channels to the service edges, about
330 um to the r4 and r5 channel, so they arrive at 750 ps (R06 measured up
to 782 ps with the hub's registers spread over its slot). The slice registers
every one of them at its edge. The three command strobes are the exception.
They open the capture registers' clock gate, which sits near the root of the
slice's tree and so sees the clock about 190 ps before the registers, and asks
66 ps of setup. At 750 ps they missed by 154 ps after the slice's clock tree,
so they have a budget of 450 ps. They are ten wires, which the top drives from
registers at the hub's edge on fast repeaters, while the 269 data wires keep
the late budget.

In shift mode both clocks run at 100 MHz, and the scan ports take the top's
scan budget of 4 ns. In functional mode the chains carry no data, but the
scan data input still reaches each chain's first flop, so ``scan_in`` takes
300 ps, which the top meets from its pins or the previous slice's chain. At
the configuration bus's 750 ps it left no room for that flop's hold
buffers (R08).

Constraint files
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - File
     - Use
     - Clock
     - ``scan_en``
   * - ``constraints/irt_slice_func.sdc``
     - Sign-off, functional mode
     - 1,000 ps
     - 0 by case analysis
   * - ``constraints/irt_slice_shift.sdc``
     - Sign-off, shift mode
     - 10,000 ps
     - Free, input delay 4,000 ps
   * - ``flow/slice/irt_slice_flow.sdc``
     - Synthesis, placement and repair
     - 1,000 ps
     - Free, input delay -9,000 ps

All three source ``constraints/irt_slice_ports.sdc`` for the limits, derates,
drivers and port budgets. The flow leaves ``scan_en`` free, so that the shift
paths from each QN to the next SI get their hold repair at both corners. Its
input delay of -9,000 ps gives the ``scan_en`` tree the 10 ns that it has in
shift mode, since it changes only with the shift clock, while its hold is
still repaired at 1 ns. With a 1 ns target the repair strung 20 buffers along
the SE pins, and the routed slice read -96 ps on them (R26). Setup
uncertainty is 30 ps and hold uncertainty 5 ps. Cells and nets take a 5%
derate early and late, and the SRAMs, which have only a typical view, take
10%. The limit on transition is 100 ps.

Synthesis and repair
~~~~~~~~~~~~~~~~~~~~

Synthesis and the repair before the clock tree use whole-drive LVT and RVT
cells, with flops and clock cells in LVT. With all three Vt flavours, ABC's
delay mapping put 29% of the cells in SLVT, over the quarter that the
requirements allow. With the fractional drives, repair after global placement
found 1,656 nets above 75 ps of slew at the slow corner, against 1,074 with
whole drives. The repair after the clock tree frees the delay cells (HB) for
hold.

Threshold voltages follow a plan by stage and cell kind:

.. list-table::
   :header-rows: 1

   * - Cells
     - Synthesis and placement
     - Repair after the clock tree
     - Global route, post-route repair and ECO
   * - Flops, latches, clock gates and clock inverters
     - LVT (RVT where synthesis picks it)
     - unchanged, SLVT barred
     - unchanged, SLVT barred
   * - Clock buffers
     - none
     - built by the tree builder with SLVT barred
     - not resized
   * - Logic and buffers
     - LVT and RVT
     - LVT and RVT, and SLVT where setup repair needs it
     - as after the tree
   * - Delay cells (HB)
     - barred
     - every Vt, for hold
     - barred

The SLVT keep-out (``SLICE_SLVT_KEEP_OUT`` in ``flow/slice/slice.mk``) names
the flops, latches, clock gates and clock inverters. It does not name the
clock buffers, which stay out of SLVT because the tree is built while every
SLVT cell is barred, the SRAM clock pins and the post-route repair's clock
splits get twins of existing tree buffers, and the resizer leaves clock nets
alone. The repair after the tree frees the HB cells in L, R and SL
(``flow/slice/cts_post.tcl``). The routed stages run with
``SLICE_DONT_USE_ROUTED``, which bars every fractional drive (``*xp*``) again
and the HB cells with them, so their hold repair uses buffers.

SLVT leaks about ten times as much as LVT, so it is kept to the cones that
miss setup, and the project's SLVT check holds the share under 25% of the
cells. With SLVT open to every repair from the tree on, the routed slice has
115 SLVT cells (0.6%, R26 before its post-route repair) and 294 (1.4%) after
it (R27), against 82 when only the repair right after the tree could use it
(R24). The standard cells leak 173 uW at SS in R26 and 174 uW in R24.

Slew repair inserts buffers along the Steiner tree of a net, so a row of loads
gets a chain of buffers rather than a tree. On the select of the queue's
output register that made 30 stages and 1.2 ns, so a setup repair follows the
slew repair at placement and rebuilds such nets.

The flow repairs toward the ECO revision from the start. Repair of slew uses a
25% margin, so signal nets are repaired to 75 ps. Hold is repaired with a
15 ps margin, which covers the 5 ps step to a 10 ps uncertainty and the 4 to
6 ps by which hold inside a block read worse in flat timing. That figure came
from flat sessions that left the nets across the slices' boundaries in
pieces; with them joined (see Verification, Flat timing and the ECO
count) hold inside a slice reads 1 ps better flat than alone on R34.

Post-route repair
~~~~~~~~~~~~~~~~~

Each level's routed run ends with a post-route repair (``make slice-repair``,
``make top-repair``, one script for both, ``flow/post_route_repair.tcl``).
"ECO" is kept for the later revision with 10 ps of hold uncertainty and
75 ps of transition. The stage reads the routed and filled database with
its extracted parasitics and the flow's constraints, with propagated
clocks, and:

* renames every net that shares its name with an instance, as the final
  report does before it writes the parasitics, since SPEF cannot tell a
  net's inner node ``NET:INDEX`` from the pin of an instance of that name
  (R32's 270 southeast configuration nets);
* splits every clock net whose slowest load sees more than 55 ps at the slow
  corner (80 ps at the top) between its driver and a twin fed from the same
  inputs, each driving the loads of one half of the net's span, so that the
  clock keeps its number of stages. At the top each split driver's input
  net goes onto a new net too, so that the twin's wire is estimated rather
  than missing from the extracted net, and every clock net is judged before
  the first split. At 55 ps the top's trunk was split as well, and after the
  reroute ``u_slice6``'s clock came 156 ps late (R32). Since R33 the top's
  clock wires are short before the route, and no top clock net reaches
  80 ps;
* buffers every output port whose driver stands more than 40 um from the
  pin with a BUFx4 beside the pin. The placer leaves a port buffer anywhere
  on the line from its driver to its pin, and on R27's slice 36 of the 96
  output port buffers stood further than that (``res_valid`` drove 131 um of
  wire at 103.8 ps). The long half of the split net is then repaired like
  any other;
* repairs slew, setup (to a 20 ps margin) and hold (to a 25 ps margin),
  without removing any buffer, and slew once more, estimating the nets that
  it makes from placement. The route that follows took up to 18 ps of hold
  slack back, and at the flow's 15 ps an SRAM write-data input came back
  2.8 ps short at FF (R27);
* gives an output port still over 75 ps a buffer two sizes larger, since
  the resizer leaves port buffers alone;
* legalizes only the new, resized and moved cells, with every other cell
  locked;
* removes the wires of the nets that are new, changed their pins, reach a
  new, resized or moved cell, or have a pin whose access point moved, keeps
  all the others, and routes the level again from there. The global router
  routes only the nets without wires and counts the kept ones against its
  capacity, and the detailed router leaves routed nets alone in its first
  passes;
* places fill, and redoes the final report and the GDS.

The detailed route runs in a session of its own. When it stops on a pin
that has no access point in its window (DRT-1231), the wires on the cells
within 2 um of that pin are removed and the route starts again, at most
five times: R40's first round stopped so three times, each 40 minutes in,
on scan pins of the violation log and the register file. At a fixed thread
count the router stops on the same pins when the same round runs again, so
the top's rounds keep the pins of every stop beside the round
(``6_1_fill_roundN.clear``, under the round's checksum), and a rerun of an
unfinished round clears around them before its first attempt. The routed database, its constraints and parasitics are kept
beside the stage's results, so a rerun starts from the route again.

Routing the whole level again, as the stage did first, moved the slack by
20 ps or more, so a second round did not converge: from R24's database a
round that repaired to -13.2 ps came back at -35.7 ps. The same round with
the kept wires comes back at -13.19 ps, with two slow pins against 25
(records of R24 and R27).

At the top a round's reroute is far larger (R33's first round removed the
wires of 2,478 nets), and its own estimate of the nets that it makes is far
from their routes: each round ended at +0.7 to +20 ps on its estimate and
came back 50 to 90 ps worse. So ``make top-repair`` runs
``TOP_REPAIR_ROUNDS`` rounds (3), each later one on the round before's routed
result and extracted parasitics, with fewer changes each time (2,593, 756
and 346 cells): setup went -91.6 ps on the routed top and -72.2, -52.9
and -33.9 ps after each round, and the pins over 100 ps at sign-off 331, 85
and 27 after each round (R33, R34). The top's router session keeps to M2 to
M7 (``REPAIR_ROUTE_LAYERS``), since R32's repair left 54 nets on M8.

The rounds converged at about -30 ps (R35) because of where their new nets
were routed, not because of the repair. FastRoute's layer assignment prefers
the low layers: R33's global route left M5 to M7 at 7 to 11% of their tracks
while M2 held 40%, and a round's buffers, timed on M4 and M5, were routed in
part on M2 and M3 (46 and 36 ohm/um against 20 on M4 and M5 and 12 on M6 and
M7). On R34 the path that failed worst had +41.2 ps on the routed base and
lost it to the buffers that the rounds added to it. Since R36 the top's
global route, and the repair's route of its new nets, run in FastRoute's
resistance-aware mode (``-resistance_aware -critical_nets_percentage 30``),
which routes the 30% of nets with the least slack, and the clock nets, with
the layers' resistance in their cost.

That mode takes only nets whose slack is negative, and a round leaves none
on its own estimate, so most of a round's nets are still routed on the lower
layers. On R36 after its first round, the 9,770 signal nets of 20 to 50 um
(most of a repaired chain, with buffers 20 to 30 um apart) had a median
extracted resistance of 34.2 ohm/um, 1.73 times the M4/M5 estimate, while
nets over 50 um matched it and capacitance matched throughout. Since R37 a
round estimates the nets that it makes or changes at those figures
(``REPAIR_SIGNAL_RC``, 34.2 ohm/um and 0.185 fF/um); the nets that it keeps
have their extracted parasitics. Each round is kept with a checksum of its
inputs (the database, constraints and parasitics that it starts from, the
repair's scripts and its settings), so a rerun of ``make top-repair`` keeps
the rounds whose inputs are unchanged and goes on from the first that
changed; a new route starts the rounds again. The rounds stop early when a
round's final report leaves nothing to repair: setup and hold met and no pin over a slew,
capacitance or fanout limit (``scripts/repair_met.py``, which stops the
stage on a missing or unreadable figure). The top's ECO revision uses the
same estimate.

Last violations
~~~~~~~~~~~~~~~

The detailed router can end with a few violations that its later passes do
not clear, all so far on the line x = 219.9 um, the central channel's east
side, where the southeast column's slices and the notch begin: R36's route
ended with a short against ``u_slice7``'s M6 obstruction and a spacing on M2
beside the notch, and a trial of the top's ECO on R34 with three spacings on
M4 beside the notch. After the
top's last repair round, ``make top-clean`` (``flow/route_clean.tcl``) reads
the router's report, removes the wires of every net that it names and of
every net on a cell within 2 um of a violation, routes them again from a
global route of their own and writes the database back. It does nothing on a
route without violations and fails if its own route leaves any.

Top floorplan and constraints
-----------------------------

The top is an L. Its bounding box is W by H, and the northeast quarter (W/2 by
H/2) is left to the station's replay buffer. Nine slots of one slice's size
(w by h) fill the L in two columns: six slices in the west column, and two
slices and the hub in the southeast column. The top's own cells sit in the
strips along the die edges, in the channels between the slots and in the hub
slot. Every size below follows from w and h, which the flow reads from the
slice's LEF, so a new slice abstract moves the whole floorplan with it.

Slots
~~~~~

Rows are counted from the south, r0 to r5. Each pair of rows faces one
channel with its service edges, so that one copy of the configuration bus,
clock branch and scan wiring serves both rows.

.. list-table::
   :header-rows: 1

   * - Slot
     - Instance
     - Orientation
     - Service edge faces
   * - West r0, r2, r4
     - ``u_slice0``, ``u_slice2``, ``u_slice4``
     - MX
     - North, the channel above
   * - West r1, r3, r5
     - ``u_slice1``, ``u_slice3``, ``u_slice5``
     - R0
     - South, the channel below
   * - Southeast r0
     - ``u_slice6``
     - MX
     - North
   * - Southeast r1
     - ``u_slice7``
     - R0
     - South
   * - Southeast r2
     - Hub
     -
     -

Links 0 to 5 take the west column in row order, so that the header pins of
link i lie level with slice i and every west header route is a few microns
long. Links 6 and 7 take the southeast column, next to the east edge, so that
their results reach the east strip directly. The links are alike at the
interface, so this choice changes only the routes.

Sizes
~~~~~

The west strip (m) holds the port buffers of the west headers. The central
channel (c) separates the columns, and the notch's west edge lies on its east
side, at W/2 = m + w + c. The east strip is therefore m + c wide and holds the
output and credit registers.

Rows have a pitch P of one slice height and one row channel. The hub's north
edge lies on the notch's south edge and nothing lies north of r5, so
H/2 = s + 3h + 2(P - h) and H = s + 6h + 5(P - h), where s is the south strip.
Both hold only when s = P - h, so the south strip is as wide as a row channel,
H = 6P and the notch starts at 3P.

.. list-table::
   :header-rows: 1

   * - Size
     - Rule
     - Value for the current slice (um)
   * - Slice, w by h
     - From the slice's LEF
     - 204.768 by 57.24
   * - West strip, m
     - 5.4, at least 5
     - 5.376
   * - Central channel, c
     - W/2 - m - w, with W/2 rounded up to the 0.054 um site grid from
       m + w + 9.72
     - 9.744
   * - East strip
     - m + c
     - 15.12
   * - Row pitch, P
     - h + 9.45, rounded up to whole rows of 0.27 um
     - 66.69
   * - Row channels and south strip
     - P - h
     - 9.408 to 9.48
   * - Die, W by H
     - 2 (m + w + c) by 6P
     - 439.776 by 400.14
   * - Core
     - The die's outline, 0.54 um inside each edge
     - about 131,000 um2, slices included

The row channel starts from 9.45 um rather than 10, because rounding the pitch
to whole rows can add up to 0.27 um. Each slice then moves down and to the
left by less than one 48 nm track, so that its M4 and M5 pins lie on the
top's tracks in either orientation, and the placed values in the table are
measured after that move. The slices in r5 reach the die's north edge, outside
the core, so the script sets their places directly rather than through
``place_macro``. Rows under the slices are cut with a 1.08 um margin.

The L covers 131,979 um2, of which the slices take 93,767. The rows outside
the slices cover 32,666 um2 and hold the top's 22,203 cells after placement,
repeaters included, and 8,521 taps and end caps (R41b). The placed design
area is 98,040 um2, so the top's cells and taps take about 4,270 um2, 13% of
their rows, and the channels are sized by routing, not by area. The hub slot
alone is 11,721 um2.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Placement
   * - West
     - Headers of ``u_slice0`` to ``u_slice5``
     - Level with each slice's own header pins, on M4, so that the route is
       straight
   * - West
     - Headers of ``u_slice6``
     - Beside the south strip, which leads along r0 to the slice, on M4 and
       M6
   * - West
     - Headers of ``u_slice7``
     - Beside the channel between r1 and r2, on M4 and M6
   * - East, below the notch
     - Results and credit of ``u_slice6`` and ``u_slice7``
     - Level with each slice's result pins, on M4
   * - East, below the notch
     - Results and credit of ``u_slice0`` to ``u_slice5``, then
       ``vec_link_up``
     - Six groups in link order, from the top of r1 to 2 um below the notch,
       on M4
   * - South
     - ``clk``
     - Below the middle of the central channel, on M5
   * - South
     - ``rst_n``, ``scan_en``, ``scan_in`` and ``scan_out`` by chain,
       ``pclk``, ``presetn``, APB inputs, APB outputs
     - In that order under the southeast column, on M5
   * - North edge and notch edges
     - None
     -

The headers of a southeast slice (154 pins) do not fit on one layer in the
mouth of a 9.4 um channel at two tracks a pin, so they alternate between M4
and M6. The south strip leads ``u_slice6``'s headers along r0 rather than a
row channel, because it is free west of the southeast column and 70 um
shorter than the way through the channel between r1 and r2.

Hub
~~~

The hub slot holds the register file, the APB bridge, the violation log and
both reset synchronizers. Left to the global placer, these cells spread over
the channels between the southeast slices, the south strip and the hub slot,
because the configuration bus pulls the staging and settings registers toward
the slices and the APB pins pull the bridge south. On the first placement the
APB read mux then crossed about 200 um of the L twice and missed setup by
185 ps.

We therefore draw the hub together after global placement, into one box at
the west end of the hub slot, next to the central channel. The box takes the
registers and clock gates of the five modules, and every cell whose loads
all lie in the box, which takes in the gates that synthesis names by number
and the register file's state flops, which it recodes. The cells move into
the box keeping their rank in x and in y from global placement, so they
spread evenly and keep their order. The box spans the slot's height less one
row at each end, and its width gives its cells a third of its area, so that
the repeaters, clock buffers and hold buffers that come later still fit. On
R41b the box is about 65 by 56.7 um and takes 1,844 registers and clock gates
by name and 5,070 more cells by their loads, 1,231 um2 in all.
A second box for the violation log, at the east end of the slot beside the
output registers that feed it, was tried and left the log's worst path
18 ps worse. Moving the one box 36 um east, to clear the corner where the
west results and the configuration bus turn into the hub, lengthened the
configuration bus and the command strobes by 30 to 50 ps (R16), so the box
stays at the west end.

The global placer's own fence regions cannot do this in an L-shaped core. It
counts the notch as blocked area inside every region, which drives the
region's target density below zero, and the region never converges.

With one box, the top's own worst setup path at placement (R11) missed by
61 ps at the log's entries (``u_violation_log.g_entry[4].u_entry.q[7]``). It
started at the output registers in the east strip, crossed about 330 ps of
wire to the box, and then ran through the log's violation detection, rotating
priority, entry mux and write select in the same cycle. The log therefore
registers the result links on entry, and the rest of the log works from that
copy a cycle later. The copy holds the eight violation bits, the tags and
status bits 6:0 (192 flops), since bit 7 is set in every logged status. Its
registers are named under ``u_violation_log``, so the box takes them in and
the long wire has a cycle of its own. A violation now enters the log one cycle
after its vector leaves the top, at edge 7 for a header accepted at edge 0.
Drawn into the box, the copy pulled the output registers off their pins
(R19), so the box left it free and the placer put it along the wire from
the output registers. Since R21 the output registers stand fixed at their
pins through global placement, and since R39 the box takes the copy in
again: left free, and without the reset below, the placer put it out along
the wire, and ``violation[6]`` reached the log's entries through 170 ps of
it, -50 ps at global route with 432 entry bits failing (R38, stopped there).

The copy has no reset. With one, synthesis made the reset a gate on each
copy register's data input, and the placer put those gates beside the links'
sources in the east strip, so the reset reached the copy only after the
link wire: from the core reset synchronizer to ``status_code[44]`` the path
ran about 240 um out to the east strip and 90 um back, -139 ps at global
route (R37, stopped there). The output stage clears
``vec_valid`` in the first cycle of reset, and ``rst_n`` stays low for at
least 64 cycles (interface, "Resets"), so the copy's violation bits are
clear from the second cycle of reset on; its tags and status bits are read
only with a violation bit.

The box also leaves free the configuration bus's last registers: the
staging words, the low half of the row (``u_cfg_data``) and the command
strobes and fields (``cfg_*``). They feed all eight slices, and from the box
the bus reached the northwest slices' far pins at 955 ps against their
750 ps budget; free, the placer puts them between the hub and the slices.

After the box is drawn, a second global placement starts from where the
cells stand, so that the free cells follow the box, and stops at 60%
overflow, just after its one timing round. The detailed placer legalizes
from there. The cells tied to the fixed box and the east strip cannot spread
below about 19% overflow, and spread that far the pass took the wire length
from 0.68e9 to 1.12e9 dbu; the resize step then found 6,288 slow nets and
added 16,035 buffers, and the global route overflowed in the central channel
(R28, R30's first tries). Stopped at 60% the resize step adds 3,864 buffers
for 2,245 nets, and the tree's repair ends with setup met (R30).

The configuration bus is one net a bit from its staging register to all
eight slices. Before global placement every such net that reaches both
southeast slices gets a BUFx4 for them in the two rows at the hub slot's
south edge, just above their pins, so that their copy crosses ``u_slice7``
on M7 to the r0/r1 channel. Left to the resize step, the copy came down the
central channel with the west column's, and the channel beside ``u_slice1``
and ``u_slice7`` then carried about as many wires as it has tracks: global
route ended at 270 overflow and the detailed route at 29 violations there
(R30). With the 271 buffers the global route has no overflow (R32).

Power grid
~~~~~~~~~~

The top's cells have M1 and M2 rails, M5 straps (0.12 um, pairs every
4.32 um) and M6 straps (0.288 um, pairs every 4.32 um), all cut around the
slices. M7 straps, 0.544 um wide with VDD and VSS alternating every 5.4 um,
run over the whole L and are the top's supply pins. They meet the slices' M6
supply pins, which run every 5.4 um, through via arrays, so the IR drop
budget of 1% at the top covers only the M7 straps and those vias. The M6 to
M7 arrays use a 78 nm cut pitch, because V6 cuts at the default pitch stand
34 nm apart and the layout deck asks for 45 nm.

Sign-off draws each slice's current at the midpoint of each of its eleven
M6 supply pins (about 4.5 mA a pin). The 5.4 um pattern, laid from the core
origin, leaves that point 1.1 to 8.2 um of M6 from the nearest M7 strap of
the same net, and the pin's whole current then ran along 0.288 um of M6
(R25: 1.78% on VDD, 2.26% on VSS, worst on VSS over the east column, whose
pattern lands 1.5 um further off). So each slice column has one more VDD and
VSS pair, straddling its centre line, which puts a via array 0.32 um from
every pin midpoint. A trial on R25's routed top with its grid rebuilt this
way read 0.31% on VDD and 0.50% on VSS, worst at the hub's clock buffers, and
chose the grid. R32 is the first top routed on it, and its sign-off measures
0.46% on VDD and 0.46% on VSS. The check passes again on R33 and R34, and has
not yet run on a top of the current RTL.

Signals route on M2 to M7, with M1 for cell pins only. Only M7 crosses the
slices, and it runs vertically, so every horizontal route between the columns
uses a channel, a strip or the hub slot.

Scan
~~~~

After floorplanning, every DFFHQN of the top becomes the SDFH of the same
drive and Vt, with SE on ``scan_en``, except the first stage of each
synchronizer. Those are the four one-bit synchronizers (``irt_sync``) and
stage 0 of both reset synchronizers, and they stay plain flops, so that no
chain passes through a flop that samples a foreign signal. The top's 62 clock
gates have their test enable on ``scan_en`` from the RTL. After global
placement the top's scan flops are split by clock. The ``clk`` flops are cut
by x into three groups of equal length, and the ``pclk`` flops form a fourth
chain, so that no chain crosses between the clocks. Inside a group the chain
climbs and descends vertical stripes of about 6 um in turn, as in the slice.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Path
     - Flops
   * - 0 to 31
     - ``clk``
     - ``scan_in[4i+j]`` to chain ``j`` of ``u_slice``\ *i* to
       ``scan_out[4i+j]``
     - 735 each (R29)
   * - 32, 33, 34
     - ``clk``
     - ``scan_in[k]`` through the top's ``clk`` flops, west to east, to
       ``scan_out[k]``
     - 810 each (R41b)
   * - 35
     - ``pclk``
     - ``scan_in[35]`` through the APB bridge's registers and the last
       stages of its synchronizers to ``scan_out[35]``
     - 87

In R41b's synthesis the top has 2,523 flops, of which 2,517 are scan flops,
and the six first stages stay plain. Every chain inverts at each flop,
because SDFH has only a QN output.

Clock tree
~~~~~~~~~~

The ``clk`` pin enters the south edge below the central channel. A trunk of
BUFx12f buffers runs up the channel to the inner corner, where it splits up,
down, along the middle pair's channel and toward the hub. In each paired
channel a split buffer on the trunk feeds a branch buffer halfway to each
side's slice pins, and that one a leaf buffer beside the pins, which sit at
the middle of the service edges. The hub side has one trunk buffer that feeds
three taps: the hub tap, amid the hub's registers and one repeater away; a
chain of repeaters to the east strip, down the central channel, east along
the channel below the hub slot and down the strip, whose registers get a tree
of their own; and the configuration data's tap (below). ``pclk`` has a chain
of repeaters from its port, west along the south strip and north across
``u_slice6`` and ``u_slice7``, to the middle of the APB registers. The tree
builder makes only the trees below the hub tap, the east strip's chain, the
``pclk`` chain and the top's clock gates, and the trunk's buffers are marked
as netlist cells so that it does not take them for its own and skip those
nets. After the tree, the constraints are read again, because the port
delays count from the registers' mean clock arrival, and setup and then hold
are repaired.

Every clock wire is meant to stay under about 60 um. ASAP7's M4 and M5 have
about 20 ohm/um, so at the slow corner a clock wire of 150 um edges at about
240 ps whatever drives it, and one of 70 um at about 40 ps. R32's global route
had its slowest clock nets where that was broken: ``pclk``'s port wire (443 ps,
about 275 um from a BUFx2-driven port to the tree's root), the southeast
branch (173 ps, a 55 um net that the router put on M2, because the clock
layers M4 and up serve only clock nets that drive buffers, and a net into the
slice pins is a leaf), delay cells that stood at their drivers and drove the
whole wire (163 ps), and the hub tree's lowest level, whose branch points
stood at the hub's south edge and drove leaf buffers 130 um down the east
strip (234 ps). The tree builder's H-tree stops once a branch point has 15
leaf buffers or fewer, however far apart they stand, so after the tree
``clock_balance.tcl`` cuts in two every clock net with four loads or more
whose slowest load edge passes 60 ps at the slow corner on placement
parasitics, along the longer side of its loads' box at their median, with a
buffer of the driver's kind amid each half. The tree builder's own spacing of
buffers (``-distance_between_buffers 50``) made those nets slower (281 ps) in
a trial and left the port leaves 57 ps apart. On R33's global route the
slowest clock net edges at 82 ps at the slow corner (the last link of the
``pclk`` chain), and every other at 62 ps or less.

Configuration command timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``cfg_wdata`` runs from the 128 configuration data registers and the four
upper staging words in the hub to all eight slices, about 380 um to the far
pins of ``u_slice4`` and ``u_slice5``. Loaded on the same edge as the
``cfg_write`` pulse, it missed setup there by 66 ps in R32's routed base and
by 87 ps after its repair, and in R40 it led the top's misses after the
first repair round: ``cfg_wdata[24]`` into ``u_slice5`` by 89 ps, 885 ps
from the register through 18 buffers and an inverter, with ``cfg_select``
into ``u_slice4`` at -18 ps. Until R40 the registers' clock gate had a tap
delayed to launch them 65 ps ahead of the top's other registers
(``TOP_CFG_CLOCK_LEAD``), bounded by hold at the near slices, which gave
-43 ps at global route against -84 ps with a lead of 90 ps.

Since R41 the register file loads ``cfg_select``, ``cfg_table``,
``cfg_index``, ``cfg_word`` and ``cfg_data`` at the issue and pulses
``cfg_write`` or ``cfg_read`` from a second register one cycle later. A
slice samples the fields only in the cycle of a pulse (its capture clock
gate and its command registers take ``cfg_write`` or ``cfg_read`` AND
``cfg_select``), so they are stable for a full cycle before every sampling
edge, and the top's functional constraints give their paths into the slices
two cycles for setup, with the hold check on the launching edge. A
simulation assertion in the top checks, in every cycle of a pulse once a
reset has been seen, that none of the fields changed on the edge before,
and ``tb/bench_bad_command.sh`` sees it stop a run whose pulse comes in the
cycle after the load. The strobes ``cfg_write`` and ``cfg_read`` keep one
cycle. The staging words change only when an APB write decodes, dozens of
cycles away from any pulse. The lead is 0 since R41, as it would only cost
hold. The top leaves five idle cycles between issues instead of four, and the
table write lands one cycle later. No interface timing changes, since APB
completes a write at the issue as before and a read-back waits for its word.

The slice's own constraints still count ``cfg_select`` among the command
strobes, with their 450 ps budget (see the slice's Port budgets), because it
meets them at the capture clock gate. The two budgets do not conflict. The
slice is timed as if ``cfg_select`` could change in any cycle, which is
stricter than it needs. The top times the real case, in which the field has
been stable for a cycle when the strobe comes, so ``cfg_select`` may reach a
slice pin later than 450 ps and still be safe.

The tree builder builds each clock gate's branch apart from the hub tap's,
so gated and ungated registers come out a few tens of picoseconds apart, and
the hub tap's subtree is not as deep as the slice's own tree. Before timing
repair, ``flow/top/clock_balance.tcl`` therefore measures the tree at the
slow corner and adds BUFx4f stages, each amid the loads that it delays.
First it puts one stage a round on every leaf net of whichever kind of
register is earlier, for at most twelve rounds or until the two kinds are
within 10 ps. Then it adds stages ahead of the hub side's trunk buffer, or
ahead of each slice branch buffer, until the top's registers and the slices'
registers (clock pin plus the slice's mean insertion delay from its
abstract) see one clock. On R41b, with the slice of R29, six rounds took the
gated registers from 68 ps to 29 ps ahead of the ungated ones, and two
stages ahead of the hub side's trunk buffer took the boundary from 47 ps to
9 ps at the slow corner.

After those two steps the port registers are balanced against the mean of
the top's registers, which is the reference that the port budgets count
from, and sign-off holds every register on a port path within 50 ps of it
at each corner. A port register is any register in the fan-out of an
input or the fan-in of an output, the slices' timing arcs included, traced
with the mode's constants. Each leaf net of ungated port registers that is
more than 20 ps earlier than that mean gets one stage a round, for at most
16 rounds. R42 took only the register on the worst path to or from each
port, which left seven of the eight link-state copies (whose paths reach
``hdr_ready`` through the slices) on their undelayed chains, 230.6 ps
before the mean at SS at sign-off; counted in full there are 819 port
registers in 40 leaves, and a trial at the tree puts the leaves from 18 ps
before to 34 ps after the mean.
Until R41b the leaves were delayed to the latest port leaf instead (at most
four rounds), which put R41b's east strip 40 to 60 ps after the mean at SS
and failed sign-off at 83.7 ps. Two kinds of port register also sat on
leaves that no delay can make earlier. The link-state copies at the header
links (R40) hung on the hub tree's farthest leaves, 79 to 123 ps after the
mean at the tree, so each now has a chain of its own from the nearest slice
leaf buffer, which starts about 220 ps early and is delayed to the mean.
And 20 output registers that straddled the east strip's west edge hung on
the hub tree, 48 to 54 ps after the mean, so every register that reaches
into the strip now goes on the strip's tree. In a trial at the tree on a
copy of R41b's placement (placement parasitics) the port leaves then
lie from 10 ps before to 34 ps after the mean, where R41b's lay 134 ps
apart before its balance and 78 ps apart after it. With the far leaves gone
from the hub tree, its gated and ungated registers come out 1 ps apart
without a delay stage (68 ps on R41b), and the global route of that trial
reads setup +41 ps (TNS 0) and hold +4 ps at SS with 1,324 fewer cells,
where R41b's read -19 ps (TNS -48 ps).
``flow/top/clock_report.tcl`` (``make top-clock-report``)
gives the arrival at every level at each corner and fails where the
boundary skew passes 30 ps, and ``make top-clock-report-wrong`` shows it
failing on a slice view without its tree.

Modes and clocks
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Mode
     - File
     - ``clk``
     - ``pclk``
     - ``scan_en``
   * - ``func``
     - ``constraints/irt_top_func.sdc``
     - 1,000 ps
     - 10,000 ps
     - 0 by case analysis
   * - ``shift``
     - ``constraints/irt_top_shift.sdc``
     - 10,000 ps
     - 10,000 ps
     - Free, input delay 4,000 ps on ``clk``

Both clocks have 30 ps of setup and 5 ps of hold uncertainty. Cells and nets
take a 5% derate early and late, the slice instances too, because the slice
has its own slow, typical and fast views and sign-off's constraint check
accepts 5% on them (the 10% for typical-only views stays on the SRAMs inside
the slice). Transition is limited to 100 ps. The flow reads the functional file.

Port budgets
~~~~~~~~~~~~

Delays count from the mean clock arrival at the top's registers
(``at_mean_arrival``). Every minimum is 0. Inputs are driven by a BUFx2,
``clk`` and ``pclk`` by a BUFx4, and every output drives 4 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input (ps)
     - Output (ps)
   * - ``hdr_valid``, ``hdr_header``, ``hdr_tag``, ``hdr_port_class``,
       ``hdr_ready``
     - ``clk``
     - 350
     - 350
   * - ``vec_valid``, ``vec_ports``, ``vec_tag``, ``vec_status``,
       ``vec_link_up``, ``vec_credit``
     - ``clk``
     - 500
     - 500
   * - APB
     - ``pclk``
     - 4,000
     - 4,000
   * - ``scan_in``, ``scan_out``, ``scan_en``, shift mode
     - ``clk``, chain 35 on ``pclk``
     - 4,000
     - 4,000
   * - ``scan_in``, ``scan_out``, functional mode
     - ``clk``, chain 35 on ``pclk``
     - 50
     - 50

In shift mode the functional ports keep their functional budgets, and in
functional mode the scan ports get a nominal 50 ps, so that no port is left
unconstrained in either mode. With 50 ps a far slice still has its own 350 ps
to present ``scan_out`` and about 550 ps of wire to the south edge.

Exceptions
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Exception
     - Reason
   * - ``set_case_analysis 0`` on ``scan_en`` in ``func``
     - Selects the functional input of every scan flop and the enable of
       every clock gate. In ``shift`` ``scan_en`` is free, because it falls
       before each capture edge and rises after it at the shift rate, so its
       paths to every SE pin and clock gate are timed there
   * - ``set_max_delay 1000 -ignore_clock_latency`` from ``rst_n`` and
       ``presetn``, with ``set_false_path -hold``
     - Both are asynchronous at the pins and pass two-flop synchronizers, so
       only the wire to the first stage is bounded
   * - ``set_max_delay 1000 -ignore_clock_latency`` between ``clk`` and
       ``pclk`` both ways, with ``set_false_path -hold``
     - The request, acknowledge, interrupt and core reset pass two-flop
       synchronizers, and the address, data and response are held stable
       while they cross, so each crossing is bounded to one ``clk`` cycle
   * - ``set_false_path -setup`` from ``clk`` through the loads of
       ``scan_en`` to ``pclk``, and from ``pclk`` through them to ``clk``,
       in ``shift``
     - ``scan_en`` takes its 4,000 ps budget on both clocks, so that each
       SE pin and clock gate is timed, setup and hold, against the clock of
       the registers that it enables. The budget on one clock is no path to
       the other clock's registers, where the crossing's 1 ns bound would
       take it (87 SE pins of the APB chain missed by up to 5,566 ps without
       these false paths, R43). The crossing's hold is already false.
       ``make own-scan-enable`` checks on the top's final database that
       ``scan_en`` reaches, through buffers and inverters, only SE pins of
       scan flops and clock gates and the slices' ``scan_en``, on both
       clocks, so the false paths cut no other path; ``make
       own-scan-enable-bad`` is its failing run, on ``rst_n``. The sign-off
       command's exceptions check says that these two match no path, and
       its constrained check takes the paths that they cut for crossings
       without a bound; both items are open in the pending list as the
       command's own limits
   * - ``set_multicycle_path 2 -setup`` (and ``1 -hold``) from
       ``scan_in[0]`` to ``scan_in[34]`` in ``func``
     - With ``scan_en`` at 0 no scan flop samples its scan input.
       ``make own-scan-ports`` proves on both levels' final netlists that
       every ``scan_in`` port reaches, through buffers alone, only scan
       inputs of flops, at the top and inside the slices, whose scan enable
       comes from ``scan_en``; ``make own-scan-ports-bad`` is its failing run,
       on a netlist with one port on a flop's functional input. Two cycles
       keep the paths bounded; at one, ``scan_in[20]`` missed by 50 ps over
       its 640 um to ``u_slice5`` (R33)
   * - ``set_multicycle_path 2 -setup`` (and ``1 -hold``) through the slice
       pins ``cfg_select``, ``cfg_table``, ``cfg_index``, ``cfg_word`` and
       ``cfg_wdata`` in ``func``
     - The register file loads these fields one cycle before it pulses
       ``cfg_write`` or ``cfg_read``, and a slice samples them only with a
       pulse, so they are stable for a cycle before every sampling edge. The
       hold check stays on the launching edge, and the strobes keep one
       cycle. A simulation assertion in the top checks in every bench run
       that no field changes on the edge before a pulse, and
       ``tb/bench_bad_command.sh`` sees it stop a run with the pulse one
       cycle earlier (see Configuration command timing)

Flow settings
~~~~~~~~~~~~~

Synthesis maps to LVT and RVT, with flops and clock buffers in LVT, and keeps
SLVT out of the top. The stock adder map is off, because it built the log's
drop counter as a 1.5 ns ripple of half adders. The platform's list of barred
cells is replaced so that scan flops and clock gates can be used, and DFFHQx4,
which has no scan twin, is barred. Since R41b the top also bars BUFx2, BUFx3
and BUFx4 from its repairs. The resizer chained them a few microns apart on
the long wires across the L: the results of ``u_slice5`` spent about 590 of
their 698 ps to the east strip in the intrinsic delay of 16 buffers, most of
them BUFx3 driving 1 to 5 fF, and each repair stage added to the chain (7
stages after global placement, 11 after the placement's repair, 14 after the
tree's, 17 after R40's first post-route round). With BUFx4f the smallest
buffer, R41b's placement needs 8 stages there and 11% fewer cells, and its
routed base read -9.4 ps against R41's -27.4 ps. The flow's own insertions
that name their cell keep it (the port buffers, the scan branches behind the
configuration registers and the southeast strip's buffers). ``TOP_DONT_USE``
also bars every fractional drive (``*x1p*``, ``*xp*``), and the HB delay
cells with them. Only the hold repair after the tree frees the HB cells
(``flow/top/post_cts.tcl``), so the post-route rounds and the top's ECO
repair hold with buffers alone. Before routing, wire delay is estimated
with the RC of M4 and M5, because the top's buses run for hundreds of microns
above M3, where the platform's average suits short nets. Repair follows the
ECO revision's needs. Slew is repaired to 75 ps (a 25% margin) and hold with
a 15 ps margin, while the constraints keep 100 ps and 5 ps.

Before the tree, the timer sees an ideal clock, and OpenSTA then clocks a
slice's registers at the ideal edge itself: it takes the slice's clock tree
out of the abstract's arcs ("macro clock tree delay"). The slices' clock pins
therefore take no latency of their own before the tree. Until R20 they were
given the clock early by the mean insertion delay, which counted the
insertion twice and made every slice input look 271 ps late and every output
271 ps early (R21 record). The arcs are still not exact before the tree:
OpenSTA takes the slice's shortest clock tree path (227 ps) out of every
input's setup arc, so a register deeper in the slice's tree is given up to
about 120 ps that it does not have. So from global placement to the end of
placement each slice input but the scan inputs is held to its budget (Port
budgets above) by a path delay that allows for the abstract's setup arc, and
the outputs keep the abstract's arcs, which match the slice's own timing
within a few ps. The scan inputs carry data only in shift mode, at a tenth
of the clock, and keep the abstract's arcs too.
Placement ends with one setup repair against these limits, because the top's
long buses and its configuration bus are otherwise buffered for slew alone.
Once the tree is built, the clocks propagate and the abstract's arcs, which
hold each register's own clock path, are exact; the path delays are gone.

The 720 output and credit registers are placed in the east strip at their
pins' height and held fixed while global placement places the rest around
them. Moved there after global placement instead, they left their output
inverters where the placer had put them (R21).

Only M7 crosses a slice. The configuration bus reaches each pair channel by
M7 spines over the rows, one at the x of each bit's slice pins, and the APB
and the southeast copy of the bus cross the southeast slices the same way.
FastRoute put these crossings on M3, which the slices block, and its
overflow never cleared (R12, R15). The cause is a rule of FastRoute's: it
blocks the top routing layer over a macro whose obstructions reach the layer
below it, and the slices are obstructed on M1 to M6, so with M7 on top it
saw 0.02 to 0.07 free M7 tracks a gcell over the slices (6.9 without them).
CUGR, used from R17 to R25, ended at 5,540 overflow in the channels on M4 and
M6, and the resizer cannot build its trees from its routes. Now FastRoute is
given an empty layer above M7 as its top layer, which leaves M7 open over
the slices, with adjustments of 0.2 on M2, 0.1 on M3 to M6 and 0.05 on M7
and ten congestion iterations. On R22's placement it ends with no overflow,
and the flow's own repair after global route then reaches +2.0 ps setup and
+15.1 ps hold on the global routes. On R30's placement about 270 gcell edges
stay over capacity at the mouth of the r0/r1 channel east of the central
channel and at the slice edges beside it, where the configuration bus's
trees turn and their repeaters stand, and no further iteration clears them.
The flow's own step reroutes incrementally after each of its repairs and
stops on that overflow (GRT-0232), so the top routes once with its
congestion allowed (``flow/top/global_route.tcl``, ``make top-grt``), the
detailed router takes the overflow, and the repairs come after the detailed
route on extracted parasitics. A check after the global route puts the
routing range back to M2 to M7 and fails on any guide above M7 (its failing
run adds one). The final report keeps the notch's obstructions, which the
database reserves for the L-shaped die.

Slice port budgets seen from the top
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The slice's budgets were set before the top existed. The first placement of
the top measures them as below, at the slow corner with ideal clocks and wire
estimates, before any setup repair and against the abstract of the placed
slice, so every figure is an estimate. Inputs give the latest arrival at the
slice's pins, and outputs the latest time after the clock edge at which the
slice may present them.

.. list-table::
   :header-rows: 1

   * - Interface
     - Budget (ps)
     - West slices (ps)
     - Southeast slices (ps)
     - Verdict
   * - Header data
     - 550
     - 386 to 401
     - 652 to 704
     - Met in the west, about 150 ps over in the southeast
   * - ``hdr_valid``
     - 550
     - 406 to 524
     - 685 to 713
     - As the header data, since the top gates it with ``vec_link_up``
   * - Configuration
     - 500
     - 336 to 782
     - 437 to 438
     - Over by up to 282 ps at r2 to r5
   * - Credit
     - 600
     - 104 to 361
     - 83 to 84
     - Met
   * - Results, present by
     - 350
     - 448 to 626
     - 915 to 918
     - Met with at least 98 ps to spare
   * - ``hdr_ready``, present by
     - 350
     - 550
     - 294 to 305
     - About 55 ps short in the southeast

Three budgets do not hold. The southeast headers cross the west column along
a strip or channel, about 250 um of repeated wire, and the configuration bus
runs from the hub to the r4 and r5 channels, about 330 um. The header data
and the configuration bus are registered at the slice's edge, where the
abstract asks 80 to 120 ps of setup, so the slice can take them at about
750 ps (headers) and 800 ps (configuration). ``hdr_valid`` is different: the
abstract asks 410 to 430 ps of setup for it, so at 713 ps it misses by about
170 ps unless the slice registers it before its reservation logic. The
southeast ``hdr_ready`` has to leave the slice by about 300 ps, or its budget
at the top's pin must grow. The alternative on the top's side is a register
stage on these routes, which the RTL does not have.

The abstract behind these figures was written from a placement with an ideal
clock, so every setup figure inside it carries 0.5 to 1.8 ns of clock-pin
delay; the 410 to 430 ps asked for ``hdr_valid`` is that artefact, since its
logic in the slice is an AND, a select and a 5-bit count. The budgets were
therefore moved to the top's measured routes rather than the abstract: 700 ps
for the headers and ``hdr_ready``, 750 ps for the configuration bus and
``rst_n`` (Port budgets above), and the slice is closed against them.

The slice's constraints now also give the command strobes (``cfg_write``,
``cfg_read``, ``cfg_select``) an earlier budget of 450 ps, because they feed
its capture clock gate. Since R41 the top times ``cfg_select`` as a
two-cycle field (see Configuration command timing). An output budget below
is the period less the slice's output delay and its own 30 ps of uncertainty, which is the latest
time at which the slice checks that it presents the output. The placement
of R22, on the abstract of R18's routed slice at the outline of RTL freeze,
measures the budgets as below, at the slow corner with ideal clocks, the
slice inputs held to their budgets and after the placement's setup repair
(``make top-report``).

.. list-table::
   :header-rows: 1

   * - Interface
     - Budget (ps)
     - West slices (ps)
     - Southeast slices (ps)
   * - Header data, arrives by
     - 700
     - 527 to 566
     - 693 to 697
   * - ``hdr_valid``, arrives by
     - 700
     - 504 to 555
     - 662 to 679
   * - Command strobes, arrive by
     - 450
     - 365 to 417
     - 265 to 345
   * - Configuration data, arrives by
     - 750
     - 549 to 696
     - 649
   * - ``rst_n``, arrives by
     - 750
     - 355 to 480
     - 355
   * - ``res_credit``, arrives by
     - 600
     - 320 to 495
     - 183 to 210
   * - Results, presented by
     - 320
     - 462 to 621
     - 625 to 706
   * - ``cfg_ready``, presented by
     - 320
     - 532 to 736
     - 520 to 558
   * - ``hdr_ready``, presented by
     - 270
     - 422 to 535
     - 279 to 294

Every budget holds. The southeast headers are the nearest, 3 ps inside
theirs, after 230 um of the row channel between r1 and r2. Once the tree is
built the abstract's arcs are exact, and the clocks propagate: the worst
setup slack is then -2 ps and the top's own paths have 0 ps, while the
command strobes reach the slices at 484 to 515 ps and the northwest slices'
configuration data at 777 ps, later than their budgets of 450 and 750 ps.
The abstract's arcs accept these arrivals, and the slice's own timing had
23 ps and 53 ps of slack at those budgets (R18), so the two views of the
same boundary disagree by up to 40 ps; flat timing, which holds both
netlists, decides once the top is routed. These figures rest on wire
estimates, so they are estimates.

ECO revision
------------

The next stepping signs off under a chip-wide aging rule, and we ship both
revisions. The ECO revision is the base with its hold uncertainty raised to
10 ps and its transition limit lowered to 75 ps. It is made on each level's
routed base. The clock tree, the macros (the slices at the top, the SRAMs in
each slice), the flops and the place of every base cell stay as they are,
and the RTL is unchanged. The ECO may add or resize buffers and gates on at
most 3% of the level's instances, and setup slack must stay nonnegative.

.. list-table::
   :header-rows: 1

   * - Target
     - Base
     - ECO revision
   * - Hold uncertainty, every clock, SS and FF
     - 5 ps
     - 10 ps
   * - Maximum transition on signal nets
     - 100 ps
     - 75 ps
   * - Setup uncertainty
     - 30 ps
     - 30 ps
   * - Setup and hold slack
     - at least 0
     - at least 0
   * - Instances added, resized or removed
     - not limited
     - at most 3% of the base's instances

Both rules are one small constraint file (``eco/irt_eco.sdc``) that is read
after a level's own constraints, in the flow and at sign-off alike. It sets
``set_clock_uncertainty -hold 10`` on every clock (``clk``, and ``pclk`` at
the top) and ``set_max_transition -data_path 75`` on every clock, so that
the 75 ps holds on signal nets while the frozen clock tree keeps the base's
design-wide 100 ps. Everything else, the port budgets and derates included,
is the base's.

The resizer repairs transition only to limits on the design, its ports,
pins and cells, so the ECO's repair sets 75 ps on the whole design while it
runs and sets the design's 100 ps again before it writes the constraints
(``REPAIR_DESIGN_SLEW``). The resizer leaves clock nets alone, so the two
agree on every net that it may change. The sign-off command's timer takes a
pin of a propagated clock for a data pin when it applies a limit that names
clocks, so at sign-off the clock pins are held to 75 ps too. At the top,
whose frozen tree has clock pins between 75 and 79.4 ps at SS, ``make
top-eco-slew`` holds signal pins to 75 ps and clock pins to 100 ps at SS, TT
and FF in both modes, on the flow's extracted parasitics, and stands in for
that item (integration notes, Open items).

Change ceiling
~~~~~~~~~~~~~~

We count an instance when it has a signal pin: logic, buffers, flops, clock
cells, tie cells and macros. Fill, tap and other physical-only cells are not
counted, because sign-off's frozen check does not compare them either. A
change is an instance that is added, removed or given another cell, and a Vt
swap counts as a resize. The ceiling is 3% of the base's count, rounded down.

.. list-table::
   :header-rows: 1

   * - Level
     - Counted on
     - Instances
     - Ceiling (3%)
   * - Slice
     - R27's routed base
     - 20,776
     - 623
   * - Top
     - R28's clock tree database
     - 34,318
     - 1,029

The slice's revision (R31) is made on R29, which is R27's route repaired
again with 36 more output port buffers, about 20,810 instances and a
ceiling of 624 of its own. The sign-off configuration keeps R27's count,
which is one change stricter, and R31 changed 132 instances.

The top's figure is to be counted again on its routed base, since the
post-route repair adds cells. The ceilings stand as goals in each level's
ECO sign-off configuration, against the frozen check's cells added, resized
and removed.

The base is built to leave the ECO little to do (see Flow settings). Its
repair aims at 75 ps of slew and gives hold 15 ps beyond the 5 ps
uncertainty. Timed with the revision's constraints, R27's routed slice had
6 pins over 75 ps on 4 nets at SS, 1 pin over 75 ps at FF, and one hold
endpoint at -4.0 ps at FF, with setup at +8.4 ps. Many nets lie just under the
new limit, though: 153 pins were over 72 ps and 283 over
70 ps at SS.

The ECO stage
~~~~~~~~~~~~~

``make slice-eco`` and ``make top-eco`` run the post-route repair (see
Post-route repair) on the level's final base database as a flow variant of
its own (``eco``), so the base's results stay as they are. The stage reads
``6_final.odb`` of the base with its constraints and extracted parasitics,
adds the revision's constraint file, and then:

* buffers each output port whose driver stands more than 40 um from its pin,
  as in the base's repair;
* repairs slew to 73.5 ps (a 2% margin under the limit, because the new nets
  are timed from placement until they are routed), setup to a 5 ps margin
  and hold to 15 ps beyond the 10 ps uncertainty, and slew once more;
* buffers beside its pin each input port with a load over 73.5 ps
  (``REPAIR_INPUT_SLEW``), since the port's edge comes from the driver that
  the constraints give it and no cell inside can make it faster. In R31's
  first try the input buffer of ``cfg_wdata[94]``, 16.9 um from its pin,
  read 75.2 ps;
* leaves the clock nets alone, where the base's repair splits the slow ones;
* gives a resized cell that no longer fits in its place its old cell back,
  locks every base cell and legalizes only the new cells;
* reroutes only the nets that changed and keeps every other wire, and places
  fill. At the top the route keeps to M2 to M7 (``REPAIR_ROUTE_LAYERS``), as
  in the base's repair, because a trial on R34 without it left 31 nets on M8;
* at the top, routes again the nets at any violation that the reroute leaves
  (``flow/route_clean.tcl``, as after the base's last round), since the same
  trial left three;
* writes the final report and the GDS of the variant.

``make top-eco`` first writes the revised slice's LEF and its slow, typical
and fast Liberty views, one corner per session as for the base, into a folder
of their own, and builds the top's revision on those views and on the
revised slice's GDS. ``make slice-eco-signoff`` and ``make top-eco-signoff``
run sign-off on each revision with the same locked limits as the base, a
frozen table that compares the revision with the base's routed database
(ports, clock tree, logic, placement, pins, pin order and outline), and the
change ceiling as a goal.
