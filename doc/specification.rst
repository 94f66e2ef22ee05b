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
     - ``shift`` runs ``clk`` and ``pclk`` at 100 MHz with ``scan_en`` high

Every register in the core domain has a synchronous reset, because no ASAP7
scan flop has an asynchronous one. SRAMs, clock gates and synchronizers sit
behind wrappers (``irt_sram_*``, ``irt_clock_gate``, ``irt_sync``).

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
when every selected slice has ``cfg_ready`` high, and after issuing one it
waits four cycles before it looks at ``cfg_ready`` again, because the slice's
``cfg_ready`` falls two cycles after the pulse.

Each command takes one cycle in which the slice accepts no header. The slice
drops ``hdr_ready`` in the cycle after it samples the command, so no header is
in the address stage when the command reaches the SRAMs, and the command uses
that free SRAM cycle. Settings writes take the same bubble, so that every
header is captured with a consistent set of settings. A read-back word then
follows the free slot down the pipeline and takes R5 ahead of the queue head
for one cycle, with no credit.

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
     - Accept on ``hdr_valid`` and ``hdr_ready``
   * - 1
     - SRAM address (inside the macros) and R2
     - Decode Fmt and Type. Pick the granule and hash the address to a set,
       select the bus table, check the multicast range and compute the
       group, form the permission row from the partition and class, and
       drive every SRAM address. Capture the ingress port's settings with
       the header in R2.
   * - 2
     - R3 match
     - SRAM read. Four range compares with their domain checks on the
       256-bit row. Capture the bus, permission and group rows.
   * - 3
     - R4 route
     - Way select and multi-hit. Destination picks the permission bit and
       any redirect. ACS checks, upstream forwarding and the merge with ID
       routing and multicast. Status.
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

The slice is a rectangle of 172.0 by 57.24 um, routed on M2 to M6, with its
supply pins on M6. Its five SRAMs stand upright along the north edge of the
core, and the logic fills the channels between their pin edges and a strip
along the south edge. Headers enter on the west edge, results and the credit
use the east edge, and everything that the top broadcasts to all slices
(configuration bus, scan, clock and reset) enters on the south service edge.

Size
~~~~

We size the core for 52% utilization, counting standard cells, taps and SRAMs
over the core area. The first synthesis of the slice (``SKID_DEPTH`` 12) gave
12,508 standard cells. Since then the RTL has been fixed, and synthesis now
keeps to whole-drive LVT and RVT cells (see Synthesis and repair below). That
gives 13,314 cells of 1,772 um2 with 2,565 flops, and the size below is
derived from it.
This is about half of the 24,000 cells that the plan expected, so the slice
is narrower than the plan's first guess of 180 by 60 um.

.. list-table::
   :header-rows: 1

   * - Part
     - Area (um2)
     - Basis
   * - Logic from synthesis
     - 1,772
     - 13,314 cells
   * - Scan flops
     - 187
     - 2,565 flops, SDFHx1 is 0.073 um2 larger than DFFHQNx1
   * - Taps and end caps
     - 53
     - 1,811 cells of 0.029 um2
   * - SRAMs
     - 2,854
     - LEF sizes: 1,556 + 2 x 351 + 361 + 234
   * - Total
     - 4,866
     -
   * - Core at 52%
     - 9,357
     -

The height follows from the window table. The 64x256 macro is 46.8 um tall,
and below it we keep a 2 um keep-out and a strip of about 6 um of rows for the
configuration bus that comes up from the south edge. That gives a core height
of 55.08 um (204 rows of 0.27 um). The core width is then 169.9 um, which is
169.884 um in whole sites (3,146). The die adds 1.08 um on every side for
pin access, so the slice is 172.044 by 57.24 um. The floorplan measures 52% at
the floorplan and 54% after placement, when the port buffers and the repair
buffers are in.

The top's outline shrinks with the slice. With a 5 um west strip and 10 um
channels, W = 2(5 + 172.0 + 10) = 374 um.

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
     - 41
     - Skid queue, output registers and credit counter

Every macro has a 2 um keep-out on all sides, in which the rows are cut, so
that the router can escape the pin edges and no cell abuts a macro.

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
data inverts at every flop of a chain. With 2,565 flops a chain holds 641 or
642 flops.

Port budgets
~~~~~~~~~~~~

Port delays count from the mean clock arrival at the slice's registers, as the
top's tree reaches each slice pin early by the slice's insertion delay. Every
minimum delay is 0, so hold at the ports holds for any launch at the top.
Inputs are driven by a BUFx2 (``clk`` by a BUFx4), and every output drives
4 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Input delay (ps)
     - Output delay (ps)
     - Left to the slice (ps)
   * - ``hdr_valid``, ``hdr_header``, ``hdr_tag``, ``hdr_port_class``
     - 550
     -
     - 420 to the input register
   * - ``hdr_ready``
     -
     - 650
     - 320 from its register
   * - ``res_*`` outputs
     -
     - 650
     - 320 from R5
   * - ``res_credit``
     - 600
     -
     - 370 to the credit counter
   * - ``cfg_*`` inputs, ``rst_n``
     - 500
     -
     - 470 to the edge registers
   * - ``cfg_ready``
     -
     - 650
     - 320 from its register
   * - ``scan_in``, ``scan_out``, functional mode
     - 500
     - 650
     -
   * - ``scan_in``, ``scan_out``, shift mode
     - 4,000
     - 4,000
     -

The figures come from the top's routes. A header reaches the top's pin 350 ps
after the clock. For a west slice it then passes one port buffer in the 5 um
west strip, but the headers of the two southeast slices run along a row
channel for about 200 um to the slice's west edge, which the review put at 540
to 560 ps with 180 um slices. We budget 550 ps for all slices, which leaves
the slice 420 ps before the 30 ps uncertainty for a path that has only an
input buffer. The top will set the southeast slices' figure from its first
placement.

Results leave R5 at about 90 ps and must be at the east pin by 350 ps. That
leaves the top 620 ps for its longest route, from a northwest slice down the
central channel and around the inner corner to the output register in the east
strip. ``hdr_ready`` and ``cfg_ready`` come from registers too and take the
same budget. The credit is registered at the top in the east strip and sent
back to the slice, a route like the results' but without the corner, so it
arrives at 600 ps. The configuration bus and ``rst_n`` come from registers in
the hub and travel the central channel and the paired row channels to the
south edges, about 300 um at most, so they arrive at 500 ps. The slice
registers every one of them at its edge.

In shift mode both clocks run at 100 MHz, and the scan ports take the top's
scan budget of 4 ns. In functional mode the scan ports take the configuration
bus's budget, so that no port is left unconstrained while ``scan_en`` is held
low.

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
     - 1 by case analysis
   * - ``flow/slice/irt_slice_flow.sdc``
     - Synthesis, placement and repair
     - 1,000 ps
     - Free, at 500 ps

All three source ``constraints/irt_slice_ports.sdc`` for the limits, derates,
drivers and port budgets. The flow leaves ``scan_en`` free, so that the shift
paths from each QN to the next SI get their hold repair at both corners. Setup
uncertainty is 30 ps and hold uncertainty 5 ps. Cells and nets take a 5%
derate early and late, and the SRAMs, which have only a typical view, take
10%. The limit on transition is 100 ps.

Synthesis and repair
~~~~~~~~~~~~~~~~~~~~

Synthesis maps to whole-drive LVT and RVT cells, with flops and clock cells in
LVT. With all three Vt flavours, ABC's delay mapping put 29% of the cells in
SLVT, over the quarter that the requirements allow. With the fractional
drives, repair after global placement found 1,656 nets above 75 ps of slew at
the slow corner and threaded chains of up to 20 buffers through them, against
1,074 nets with whole drives. Repair
may still use SLVT and the smaller drives where a path needs them. The delay
cells (HB) are kept for hold repair after the clock tree, and are barred from
slew and wire repair, where they would add about 50 ps a stage.

The flow repairs toward the ECO revision from the start. Repair of slew uses a
25% margin, so signal nets are repaired to 75 ps. Hold is repaired with a
15 ps margin, which covers the 5 ps step to a 10 ps uncertainty and the 4 to
6 ps by which hold inside a block reads worse in flat timing.
