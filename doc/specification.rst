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
