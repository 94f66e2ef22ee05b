Interface
=========

This document gives everything that can be seen at the ports and registers of
``irt_top``, the route and ACS lookup of one 16-lane station. It is written so
that the block can be verified from it alone. The slice ports are described in
the specification, because they are internal to the block.

The block holds eight lookup slices. Slice ``i`` serves header link ``i`` and
result link ``i``. Bus port ``X`` of link ``i`` is bits ``[i*W +: W]`` of the
top port, where ``W`` is the width of one link's field.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 1.0 GHz
   * - ``rst_n``
     - in
     - 1
     - async
     - Core reset, active low
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 100 MHz, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - async
     - APB reset, active low
   * - ``hdr_valid``
     - in
     - 8
     - clk
     - Header valid, one bit per link
   * - ``hdr_header``
     - in
     - 8 x 128
     - clk
     - TLP header as received, DW0 in bits 127:96
   * - ``hdr_tag``
     - in
     - 8 x 16
     - clk
     - Buffer tag, returned with the vector
   * - ``hdr_port_class``
     - in
     - 8 x 8
     - clk
     - Ingress local port (7:4) and TLP class (3:0)
   * - ``hdr_ready``
     - out
     - 8
     - clk
     - The link accepts a header at this edge
   * - ``vec_valid``
     - out
     - 8
     - clk
     - A result is on the link, one cycle per header
   * - ``vec_ports``
     - out
     - 8 x 64
     - clk
     - Destination port vector, one bit per fabric port
   * - ``vec_tag``
     - out
     - 8 x 16
     - clk
     - Buffer tag of the header
   * - ``vec_status``
     - out
     - 8 x 8
     - clk
     - Route and ACS status
   * - ``vec_credit``
     - in
     - 8
     - clk
     - One-cycle pulse that returns one scheduler entry
   * - ``vec_link_up``
     - out
     - 1
     - clk
     - The result links are up and credits are counted
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - pclk
     - APB3 control
   * - ``apb_paddr``
     - in
     - 16
     - pclk
     - Byte address, bits 1:0 ignored
   * - ``apb_pwdata``
     - in
     - 32
     - pclk
     - Write data
   * - ``apb_prdata``
     - out
     - 32
     - pclk
     - Read data
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1 each
     - pclk
     - APB3 completion and error
   * - ``apb_irq``
     - out
     - 1
     - pclk
     - Interrupt, active high, level
   * - ``scan_en``
     - in
     - 1
     - both
     - Scan shift enable, low in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 36 each
     - both
     - Scan chains, see below

Scan chain ``4*i + j`` (0 to 31) is chain ``j`` of slice ``i``. Chains 32 to
34 hold the top's ``clk`` registers and chain 35 its ``pclk`` registers. In
functional mode ``scan_en`` must be low.

Header link
-----------

A header transfers at a rising edge of ``clk`` where ``hdr_valid`` and
``hdr_ready`` are both high. The sender may raise ``hdr_valid`` at any time and
may change the header while ``hdr_ready`` is low. ``hdr_ready`` comes from a
register and does not depend on ``hdr_valid``.

Each link accepts one header per cycle. ``hdr_ready`` is low only:

* while ``vec_link_up`` is low, that is during a core reset and while the
  slices clear their tables after it,
* while the link's slice holds ``SKID_DEPTH`` (16) headers that have not left
  as vectors,
* for one cycle in each table write or settings write, on every link, and for
  one cycle in each read-back, on the link of the slice that is read.

Every accepted header gives exactly one result on the same link, also when it
is blocked or malformed, so that the transaction layer can release its tag.

Result link and credits
-----------------------

A result is one cycle of ``vec_valid`` with ``vec_ports``, ``vec_tag`` and
``vec_status``. The other fields are don't care while ``vec_valid`` is low.

Each slice counts the credits it holds. A vector leaves only in a cycle that
starts with at least one credit, and takes one. The counter is zero, and
``vec_credit`` pulses are ignored, while ``vec_link_up`` is low. After
``vec_link_up`` rises the scheduler advertises its free entries by pulses, at
most one per cycle per link and at most 31 outstanding per link, and then
returns one pulse for each entry it frees. A pulse and a send in the same cycle
both count. A pulse is registered at the top before it reaches the slice's
counter, and counts from the third cycle after it is sampled at the pin.
A vector that a pulse sampled at edge ``j`` lets out is sampled on
``vec_valid`` at edge ``j+4`` at the earliest.

``vec_link_up`` is low during a core reset and while the slices clear their
tables after it. It rises once every slice has finished its clear, and falls
only with the next core reset. When it falls, the scheduler forgets the
credits it had granted.

Ordering. The vectors of one link appear in the order in which their headers
were accepted. There is no order between links. A port wider than two lanes
spreads its headers over several links, so two of its headers can overtake each
other. The transaction layer must therefore give each port's headers tags that
show their acceptance order, and the scheduler must restore that order before
it dispatches TLPs of one port that PCIe ordering rules keep in order.

Latency. With a credit held and no vector waiting, the vector of a header that
is accepted at edge ``k`` appears at edge ``k+6`` (``vec_valid`` sampled high
at that edge). The bound is 7 cycles.

Header decode
-------------

The slice decodes the header itself. Bit numbers below refer to
``hdr_header``.

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
     - Use
   * - Fmt
     - 127:125
     - Bit 125 selects a 4DW header, bit 126 means data, bit 127 a prefix
   * - Type
     - 124:120
     - TLP type, see below
   * - AT
     - 107:106
     - Address type, for translation blocking
   * - Source ID
     - 95:80
     - Requester ID of a request, completer ID of a completion
   * - Target ID
     - 63:48
     - Target of a configuration request or ID-routed message, requester ID
       of a completion
   * - Address, 3DW
     - 63:34
     - Address bits 31:2, upper bits zero
   * - Address, 4DW
     - 63:32, 31:2
     - Address bits 63:32 and 31:2

.. list-table::
   :header-rows: 1

   * - Fmt[2]
     - Type
     - Kind
     - Route
   * - 0
     - ``00000``
     - Memory read (Fmt[1] = 0) or write (Fmt[1] = 1)
     - Address, multicast for a write
   * - 0
     - ``00001``
     - Locked memory read
     - Address
   * - 0
     - ``01100``, ``01101``, ``01110``
     - Atomic operation
     - Address
   * - 0
     - ``00100``, ``00101``
     - Configuration request
     - ID
   * - 0
     - ``01010``, ``01011``
     - Completion
     - ID
   * - 0
     - ``10rrr``
     - Message, routing subfield ``rrr``
     - See below
   * - 0
     - any other, I/O (``00010``) included
     - Unsupported
     - None
   * - 1
     - any
     - Prefix, unsupported
     - None

Messages route by ``rrr``: ``000`` and ``101`` implicitly to the root
complex, ``001`` by address, ``010`` by ID, ``011`` broadcast from the root
complex, ``100`` terminate locally. ``110`` and ``111`` are unsupported.

A completion is Type ``01010`` or ``01011``. Every other routed kind is a
request. A posted write is Type ``00000`` with Fmt[1] set. Only posted writes
are multicast. A memory write or atomic operation is a write for the window
write protection.

Lookup
------

The lookup takes the header, the ingress port ``p`` and class ``c``, the
settings of port ``p`` (written ``S`` below), the partition settings, the
station settings and the tables. It gives a 64-bit vector and a status. Let
``ps`` be ``S.partition`` and ``UP`` be the upstream fabric port of partition
``ps``.

The checks are made in this order, and the first that applies gives the
result:

1. ``p`` above 7 gives ``BAD_PORT``. ``c`` above 7 gives ``BAD_CLASS``.
2. An unsupported Fmt or Type gives ``UNSUPPORTED``.
3. Source validation. With ``S.sv`` set, a source ID whose bus number
   (bits 95:88) lies outside ``S.bus_lo`` to ``S.bus_hi`` gives
   ``SOURCE_INVALID``. It applies to every routed kind. A range with
   ``bus_lo`` above ``bus_hi`` holds no bus.
4. Translation blocking. With ``S.tb`` set, a memory read, locked read,
   memory write or atomic operation with AT not zero gives
   ``TRANSLATION_BLOCKED``. Address-routed messages are not blocked.
5. The route of the kind, below.

Address route. ``A`` is address bits 51:20. An address with any of bits 63:52
set misses. Otherwise, a posted write is multicast when the station's
multicast is enabled, its domain equals ``S.domain``, ``A`` is at least
``MC_BASE`` and ``g = (A - MC_BASE) >> MC_SHIFT`` is below ``MC_COUNT``.
Everything else looks up the window table:

* The granule shift is ``GRAN_LO`` when ``A`` is below ``WIN_BOUNDARY`` and
  ``GRAN_HI`` otherwise. A granule is 1 MB shifted left by it.
* The set is ``fold(A >> shift)``, where ``fold`` XORs the six 6-bit fields
  of its 32-bit argument (bits 5:0, 11:6, 17:12, 23:18, 29:24 and 31:30
  padded with zeros).
* Way ``w`` of the set hits when it is valid, its domain equals ``S.domain``,
  ``A >= base`` and ``A - base < size``. A size of zero never hits.
* Two or more hits give ``MULTI_HIT``. No hit is a miss.
* One hit gives destination ``d0`` and partition ``wp`` of that way. A way
  partition other than ``ps`` gives ``PARTITION_BLOCKED``. A write that hits
  a way with attribute bit 0 set gives ``WRITE_PROTECTED``. Otherwise the
  unicast checks follow, with base status ``ROUTED``.

ID route. The bus number is target ID bits 15:8 (header bits 63:56). The bus
table of ``S.domain`` is read at that row. A valid row gives ``d0`` and its
partition, which is checked as for a window. An invalid row is a miss.

A miss from an upstream port (``S.upstream`` set) gives ``UNROUTABLE``. From
any other port the TLP goes to ``d0 = UP`` with base status
``UPSTREAM_MISS``, through the unicast checks.

Implicit messages (``000`` and ``101``) from an upstream port give
``UNROUTABLE``, and from any other port go to ``d0 = UP`` with base status
``IMPLICIT``, through the unicast checks. A broadcast (``011``) from a port
that is not upstream gives ``UNROUTABLE``. From an upstream port its vector is
the permission row of ``{ps, c}`` with the ingress port's own bit
(``S.fabric_port``) cleared, with status ``BROADCAST``. A local message gives
``LOCAL`` with a zero vector.

Unicast checks, with candidate ``d0`` and base status ``s0``:

1. If ``d0`` equals ``S.fabric_port``: with ``S.uf`` set the TLP goes to
   ``d = UP`` with ``UPSTREAM_FORWARDED``, otherwise ``SELF_TARGET``.
2. Otherwise, a peer-to-peer TLP (``S.upstream`` clear and ``d0`` not
   ``UP``) goes to ``d = UP`` with ``REDIRECTED`` when it is a request and
   ``S.rr`` is set, or a completion and ``S.cr`` is set.
3. Otherwise ``d = d0`` with ``s0``.
4. Egress control. With ``S.ec`` set, a zero bit ``d`` in the permission row
   of ``{ps, c}`` gives ``EGRESS_BLOCKED``. Otherwise the vector has bit ``d``
   alone set.

Multicast. The vector is the group table's row ``g`` with bit
``S.fabric_port`` cleared, ANDed with the permission row of ``{ps, c}`` when
``S.ec`` is set. The status is ``MULTICAST``, also when the vector is zero.

Status codes
------------

Codes from ``0x80`` up are violations. They carry a zero vector and enter the
violation log.

.. list-table::
   :header-rows: 1

   * - Code
     - Name
     - Meaning
   * - ``0x00``
     - ``ROUTED``
     - Unicast to the window or bus table's destination
   * - ``0x01``
     - ``UPSTREAM_MISS``
     - Missed, sent to the partition's upstream port
   * - ``0x02``
     - ``REDIRECTED``
     - Peer-to-peer request or completion redirected upstream
   * - ``0x03``
     - ``UPSTREAM_FORWARDED``
     - Targeted its own ingress port, forwarded upstream
   * - ``0x04``
     - ``MULTICAST``
     - Multicast group vector
   * - ``0x05``
     - ``IMPLICIT``
     - Message routed implicitly to the root complex
   * - ``0x06``
     - ``BROADCAST``
     - Broadcast message from the root complex
   * - ``0x07``
     - ``LOCAL``
     - Message terminated in the switch, zero vector
   * - ``0x80``
     - ``BAD_PORT``
     - Port code 8 to 15
   * - ``0x81``
     - ``BAD_CLASS``
     - Class code 8 to 15
   * - ``0x82``
     - ``UNSUPPORTED``
     - Fmt or Type not routed by the fabric
   * - ``0x83``
     - ``SOURCE_INVALID``
     - Source bus outside the port's range
   * - ``0x84``
     - ``TRANSLATION_BLOCKED``
     - Translated or translation-request address
   * - ``0x85``
     - ``UNROUTABLE``
     - Miss or implicit route at an upstream port, broadcast from below
   * - ``0x86``
     - ``MULTI_HIT``
     - Two or more ways hit
   * - ``0x87``
     - ``PARTITION_BLOCKED``
     - Destination in another partition
   * - ``0x88``
     - ``SELF_TARGET``
     - Targeted its own ingress port without upstream forwarding
   * - ``0x89``
     - ``EGRESS_BLOCKED``
     - Permission bit clear under egress control
   * - ``0x8A``
     - ``WRITE_PROTECTED``
     - Write to a write-protected window

Tables
------

Each slice holds its own copy of every table. A table write is broadcast to
all eight slices in the same cycle, so the copies are equal. All rows are zero
after the clear that follows a core reset.

.. list-table::
   :header-rows: 1

   * - Code
     - Table
     - Rows
     - Row
   * - 0
     - Window
     - 64
     - 256 bits, way ``w`` in bits ``64w+63:64w``
   * - 1
     - Bus, domain 0
     - 256
     - 32 bits
   * - 2
     - Bus, domain 1
     - 256
     - 32 bits
   * - 3
     - Permission, row ``{partition, class}``
     - 128
     - 64 bits, bit ``d`` for fabric port ``d``
   * - 4
     - Multicast group
     - 64
     - 64 bits, bit ``d`` for fabric port ``d``

.. list-table:: Window way
   :header-rows: 1

   * - Bits
     - Field
   * - 63
     - valid
   * - 62
     - domain
   * - 61:30
     - base, address bits 51:20
   * - 29:14
     - size, in 1 MB units
   * - 13:8
     - destination fabric port
   * - 7:4
     - partition
   * - 3:0
     - attributes: bit 0 write-protect, bits 3:1 have no effect

.. list-table:: Bus row
   :header-rows: 1

   * - Bits
     - Field
   * - 31
     - valid
   * - 11:8
     - partition
   * - 5:0
     - destination fabric port

Other bits of a bus row are stored and read back but have no effect.

Windows and granules. A window is stored in every set that one of its granules
hashes to, as one way of that set. A window of ``k`` granules therefore takes
up to ``min(k, 64)`` ways, and the 256 ways hold, for example, 200 windows of
one granule, or 40 windows of 4 granules and 96 of one. Each set has four ways, so
at most four windows may have granules that fold to one set, whether or not
they share a granule, and software picks each region's granule no larger than needed for that
(five 128 MB windows above 4 GB need a granule of 256 MB or less). Software keeps the
windows of one domain disjoint, because overlapping windows that both hit give
``MULTI_HIT``. Windows of different domains may overlap.

Settings
--------

.. list-table:: Port settings, ``PORT_A[p]``
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 5:0
     - ``fabric_port``
     - Fabric port number of local port ``p``
   * - 6
     - ``upstream``
     - The port faces the root complex of its partition
   * - 11:8
     - ``partition``
     - Partition of the port
   * - 12
     - ``domain``
     - Address and bus domain of the port
   * - 16
     - ``sv``
     - ACS source validation
   * - 17
     - ``tb``
     - ACS translation blocking
   * - 18
     - ``rr``
     - ACS peer-to-peer request redirect
   * - 19
     - ``cr``
     - ACS peer-to-peer completion redirect
   * - 20
     - ``uf``
     - ACS upstream forwarding
   * - 21
     - ``ec``
     - ACS egress control

``PORT_B[p]`` holds ``bus_lo`` in bits 7:0 and ``bus_hi`` in bits 15:8.
``PART[k]`` holds the upstream fabric port of partition ``k`` in bits 5:0.

.. list-table:: Station settings
   :header-rows: 1

   * - Register
     - Bits
     - Field
   * - ``MC_BASE``
     - 31:0
     - Multicast base, address bits 51:20
   * - ``MC_CTRL``
     - 0
     - Multicast enable
   * -
     - 1
     - Multicast domain
   * -
     - 12:8
     - ``MC_SHIFT``, the index position less 20
   * -
     - 22:16
     - ``MC_COUNT``, number of groups, 0 to 64
   * - ``WIN_BOUNDARY``
     - 31:0
     - Granule boundary, address bits 51:20
   * - ``WIN_GRANULE``
     - 4:0
     - ``GRAN_LO``, granule shift below the boundary
   * -
     - 12:8
     - ``GRAN_HI``, granule shift at and above it

A ``MC_COUNT`` above 64 acts as 64 and reads back as written. All settings are zero after a core reset.

Registers
---------

The registers lie in the core domain. Each APB access is passed to it and
completes when the core domain has performed it, after a few ``pclk`` wait
states. Unused bits read as zero and ignore writes, and a write to a
read-only register has no effect and no error. An access to an address not
listed completes with ``apb_pslverr`` and no effect.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Description
   * - ``0x0000``
     - ``ID``
     - RO
     - ``0x49525401``
   * - ``0x0004``
     - ``STATUS``
     - RO
     - Bit 0 ``vec_link_up``
   * - ``0x0008``
     - ``IRQ_STATUS``
     - RO, W1C
     - Bit 0 log not empty (RO), bit 1 log overflow (write 1 to clear)
   * - ``0x000C``
     - ``IRQ_ENABLE``
     - RW
     - Bits 1:0 enable the bits of ``IRQ_STATUS``
   * - ``0x0010``
     - ``LOG_DATA``
     - RO, pops
     - Bit 31 valid, 26:24 slice, 23:8 tag, 7:0 status
   * - ``0x0014``
     - ``LOG_COUNT``
     - RO, write clears drops
     - Bits 4:0 entries held, 31:16 entries dropped (saturating)
   * - ``0x0020`` to ``0x003C``
     - ``STAGE0`` to ``STAGE7``
     - RW
     - Staging row, ``STAGEn`` is bits ``32n+31:32n``
   * - ``0x0040``
     - ``TABLE_CMD``
     - WO, reads zero
     - Table write or read-back, below
   * - ``0x0048``, ``0x004C``
     - ``READBACK_LO``, ``READBACK_HI``
     - RO
     - Last read-back word, bits 31:0 and 63:32
   * - ``0x0100 + 8p``
     - ``PORT_A[p]``
     - RW
     - Port settings, ``p`` = 0 to 7
   * - ``0x0104 + 8p``
     - ``PORT_B[p]``
     - RW
     - Port bus range
   * - ``0x0200 + 4k``
     - ``PART[k]``
     - RW
     - Partition upstream port, ``k`` = 0 to 15
   * - ``0x0300``
     - ``MC_BASE``
     - RW
     - Station settings
   * - ``0x0304``
     - ``MC_CTRL``
     - RW
     -
   * - ``0x0308``
     - ``WIN_BOUNDARY``
     - RW
     -
   * - ``0x030C``
     - ``WIN_GRANULE``
     - RW
     -

``TABLE_CMD`` holds the operation in bit 0 (0 write, 1 read-back), the table
code in bits 3:1, the row in bits 15:8, the 64-bit word in bits 17:16 and the
slice in bits 26:24. A write copies ``STAGE0`` to ``STAGE7`` into the row of
every slice, using the low bits of the staging row for narrow tables. A
read-back returns word ``word`` of the row of slice ``slice`` into
``READBACK_LO`` and ``READBACK_HI``. For the window table the word is way
``word``. For the other tables ``word`` must be 0, and a bus row is returned in
the low 32 bits, and the high 32 bits read zero. A table code above 4, a row beyond the table, or a word other
than 0 outside the window table completes with ``apb_pslverr`` and no effect.

A write to ``TABLE_CMD`` completes when the write has been issued to the
slices, or for a read-back when the word is in ``READBACK_LO`` and
``READBACK_HI``. A write to a settings register updates the register and
copies the setting into every slice in the same way. While the slices clear
their tables after a core reset, these writes wait, and complete once the
clear is done.

``apb_irq`` is high while ``IRQ_STATUS & IRQ_ENABLE`` is not zero. It is
synchronized to ``pclk``, so it follows the core domain by up to three
``pclk`` cycles.

Violation log
-------------

The log holds 16 entries in order of arrival. It registers the eight result
links as they leave the top and works one cycle behind them. Of the links
that carry a violation at one edge, one is taken in rotating priority,
starting after the link taken last (link 0 first after reset), and is written
into the log unless the log is full. Every other violation of that edge, and
the taken one when the log is full, is dropped and counted, and sets the
overflow bit. A read of ``LOG_DATA`` returns the oldest entry as the log
stood before the read's clk edge ``d``, and removes it at ``d+1``. An entry due
at ``d`` in a full log is therefore dropped, and one due at ``d+1`` or later
takes the freed place. An empty log reads as zero.

A violation sampled with ``vec_valid`` at edge ``k`` reaches the registers at
the edges below, and ``apb_irq`` follows ``IRQ_STATUS`` as given under
Registers.

.. list-table::
   :header-rows: 1

   * - Effect
     - Edge
   * - Entry held in the log and counted in ``LOG_COUNT`` bits 4:0, and
       ``IRQ_STATUS`` bit 0 set
     - ``k+1``
   * - Drop counted in ``LOG_COUNT`` bits 31:16, and ``IRQ_STATUS`` bit 1 set
     - ``k+2``

For example, if links 2 and 5 both carry a violation at edge 100 and link 2
was taken last, link 5 is held in the log from edge 101, and link 2 adds one
to the drops and sets the overflow bit at edge 102.

A drop counted at the edge at which a ``LOG_COUNT`` write clears the drops is
kept in the count, and one at the edge at which an ``IRQ_STATUS`` write clears
bit 1 sets the bit again.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A lookup and a table write of the same row
     - They never share a cycle, because every table write takes one cycle
       in which the link accepts no header. Headers accepted before that
       cycle see the old row, later ones the new row.
   * - A settings write during traffic
     - Each header sees either the old or the new settings, as captured
       one cycle after acceptance, never a mix. Headers accepted before the
       write's ``hdr_ready`` cycle see the old settings, later ones the new.
   * - A multicast group write during traffic
     - As a table write. The group table is never read and written in one
       cycle.
   * - A read-back and a write of the same row
     - APB completes one command before it takes the next, so a read-back
       after a write returns the written row.
   * - A read-back during traffic
     - The word leaves ahead of any waiting vector and needs no credit, so
       the ``TABLE_CMD`` write completes within 12 ``pclk`` cycles of its
       setup phase while ``vec_link_up`` is high, whatever the traffic.
   * - Two slices report violations in one cycle
     - One is logged, in rotating priority, the other is dropped and counted.
   * - A credit pulse and a send in one cycle
     - Both count. The new credit can be used from the next cycle.
   * - A ``LOG_DATA`` read and a new entry at one edge
     - Both are done, and in a full log the read frees the place for the
       entry. The entry's edge is the one after its violation appears on
       ``vec_valid``.
   * - A violation on ``vec_valid`` just before a core reset
     - It is never logged or counted. The reset clears the log, together with
       the violations in its input register, at the edge from which
       ``vec_valid`` is low, so the log is empty when the reset ends.
   * - An APB access during a core reset
     - Completes with ``apb_pslverr`` and no effect.
   * - A table command right after a core reset
     - Issued after the limit given under Resets, it waits until every slice
       has cleared its tables, then is done.

Resets
------

``rst_n`` and ``presetn`` are asserted asynchronously and synchronized to
their own clocks by two flops. Every core register then takes a synchronous
reset, except the two that hold an APB access's read data and error flag,
which keep their value until the next access.

A core reset (``rst_n``) clears every pipeline, queue, credit counter,
setting, staging word, read-back word and the log. ``hdr_ready``, ``vec_valid`` and
``vec_link_up`` fall at the fourth ``clk`` edge after ``rst_n`` falls (two
synchronizer flops, the reset register, then their own registers), so they
are sampled low from the fifth edge on.
Every header that was accepted, and whose vector had not appeared on
``vec_valid`` before ``vec_link_up`` fell, is dropped. After ``rst_n`` rises, each slice writes
zero to every row of its tables, one row per cycle, and ``vec_link_up`` rises
within 270 cycles of ``rst_n`` rising. From then on the links accept headers. APB accesses during the
core reset complete with ``apb_pslverr``. An APB access whose request reached
the core domain before the reset may or may not have been done, but its
effect is cleared by the reset in any case, except for a ``LOG_DATA`` read,
whose entry is lost. A read that completes without ``apb_pslverr`` returns
what the register held when it was done. An access whose setup phase is
sampled within three ``pclk`` cycles after ``rst_n`` rises may complete with
``apb_pslverr`` and no effect.

An APB reset (``presetn``) clears the APB slave and ``apb_irq``. The core
domain is not reset. An access that was in progress is abandoned at the APB
side. Its core-side effect may or may not take place, and completes within
three ``clk`` cycles. After ``presetn`` rises the slave waits until the core
side is idle before it passes the next access, so an access may start in the
first cycle after the reset and takes a few more wait states.

Both resets together act as the two alone, in either order.

Minimum lengths. ``rst_n`` must stay low for at least 64 ``clk`` cycles and at
least four ``pclk`` cycles, whichever is longer, so that the two-flop
synchronizers of both clocks, the six pipeline stages and the APB handshake
all see it. ``presetn`` must stay low for at least four ``pclk`` cycles. Both
clocks run during a reset.
