Verification
============

The block is verified at the top level by a self-checking testbench, ``irt_tb``
in ``tb/``. Every vector, tag and status that leaves a result link is compared
with the reference model in ``model/``, a Python description of the lookup
written from the interface document. The model does not run inside the
simulation. It writes the stimulus and the expected results of each case set
into ``tests/cases/``, and the testbench reads them with ``$readmemh``. The
generated files are committed with their generator, and a check in CI fails
when they differ from what the generator writes now.

Case files
----------

Each case set ``NAME`` has up to three files.

``NAME.apb.hex`` holds the APB writes that set up the settings and tables
before traffic, one per line, as 12 hex digits: the address in bits 47:32 and
the data in bits 31:0. Table rows are written as ``STAGE0`` to ``STAGE7``
followed by ``TABLE_CMD``. A line whose address is ``ffff`` ends the list.

``NAME.mid.hex`` has the same form and holds the writes that a case set makes
during traffic. Headers accepted before the first of these writes starts must
give the expected result, headers accepted after the last one has completed
must give the alternative one, and headers in between may give either.

``NAME.hdr.hex`` holds one header record per line, as 80 hex digits (320
bits). A line of all ``f`` ends the list.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 319:316
     - zero
   * - 315
     - the alternative result is given
   * - 314:312
     - link (slice) that sends the header
   * - 311:184
     - ``hdr_header``
   * - 183:168
     - ``hdr_tag``
   * - 167:160
     - ``hdr_port_class``
   * - 159:96
     - expected ``vec_ports``
   * - 95:88
     - expected ``vec_status``
   * - 87:24
     - alternative ``vec_ports``
   * - 23:16
     - alternative ``vec_status``
   * - 15:0
     - zero

Case sets
---------

The case sets are written by ``model/gen_cases.py`` from fixed seeds, so
running ``python3 model/gen_cases.py`` rewrites the committed files exactly.
``python3 model/gen_cases.py --check`` regenerates them into a temporary
folder and fails, naming the file, when a committed file differs or is
missing. ``python3 -m pytest model`` checks the model on worked examples and
includes that check (pytest must be installed). In every set the headers are
spread evenly over the eight links, and tags are unique on each link.

.. list-table::
   :header-rows: 1

   * - Set
     - Headers
     - Mid writes
     - Content
   * - ``routes``
     - 415
     - none
     - A station of four partitions (``PART`` 7 and 11 are also written), with upstream and downstream ports in
       both domains and mixed ACS controls. Every status code occurs at least
       eight times, and every status that a route kind can give occurs at
       least twice for that kind (memory read and write in 3DW and 4DW,
       locked read, atomics, configuration type 0 and 1, completions,
       messages of each routing code, I/O and prefix). Each bad port code and
       bad class code from 8 to 15 occurs.
   * - ``windows``
     - 300
     - none
     - Granules of 4 MB below a 4 GB boundary and 1 GB above. Five packed
       1 MB windows below 4 GB and five 128 MB windows above, one 64 MB range
       in both domains with a different port in each, a 32 GB window, a window
       across the boundary, two overlapping windows (multi-hit) and windows
       spread over 32 and 4 sets. Each window is addressed at its first,
       middle and last MB, at its granule edges and at the MB on either side,
       mostly from its own domain. Addresses with each of bits 63:52 set
       miss.
   * - ``multicast``
     - 268
     - 3
     - Before the writes, domain 0 has 64 groups of 1 MB at
       0x80_0000_0000 and a domain 1 port has a window at the same address,
       which its writes must hit. Group vectors hold the ingress port's own
       fabric port, and ports with and without egress control send to them.
       After the writes, domain 1 has 16 MB groups at 2 GB with a count of
       100, which acts as 64. The last group and the first address past it
       are sent in both states, and so are reads, locked reads, atomics and
       messages in the ranges.
   * - ``settings``
     - 400
     - 12
     - The routes station with three more domain 0 windows above 4 GB,
       with writes of ``PORT_A`` (ACS controls, partition, domain and
       upstream flag, with ports 2 and 4 moving to partitions 11 and 7),
       ``PORT_B``, ``PART``, ``MC_CTRL`` (multicast disabled),
       ``WIN_BOUNDARY`` and ``WIN_GRANULE``. 4DW requests into the windows
       above 4 GB are sent from ports 0 and 7 on every link.
   * - ``tables``
     - 400
     - 216
     - The routes station, with rows of all five tables written: a window
       added, one removed and one moved to another port, bus rows changed in
       both domains, and permission and group rows changed.
   * - ``workload``
     - 20,000
     - none
     - A random station of two partitions and 2,500 headers per link of mixed
       kinds, 2.8% of them violations.

In the three sets with mid writes, bit 315 of a record is set only where the
result after the writes differs from the one before, and the alternative
fields are zero elsewhere. Every header gives one of its two results in every
state that the writes pass through, so a header accepted while they are in
progress can be checked against both.

Test plan
---------

The testbench drives the eight header links, stands in for the crossbar
scheduler on the eight result links, and keeps a scoreboard of accepted headers
for each link. Inputs change at the falling edge of their clock, and outputs
are read there too, so that nothing races the rising edge in RTL or in a
netlist. A header is held valid until it is accepted, and a link with no
header to send drives random header fields with ``hdr_valid`` low.

Each vector is matched with the oldest header outstanding on its link. The tag
must be that header's tag, so a lost, duplicated or reordered vector fails at
once, and ports and status must equal the record's expected result, or its
alternative result where the rule of "Case files" allows it. A vector with no
header outstanding, or a header still without a vector at the end of the run,
also fails. Order is checked only within a link, because the interface gives
no order between links.

The scheduler model sends credits only while ``vec_link_up`` is high, starting
at the first rising edge at which it is high, at most one pulse per cycle and
never more than 31 outstanding per link. When ``vec_link_up`` falls it forgets
every credit it granted, and it advertises its entries again when the link
comes back. A freed entry is returned after a delay that each run chooses (1 to
2 cycles for full rate, up to 24 otherwise). A vector that leaves without a
credit granted fails the run.

These checks hold in every run:

.. list-table::
   :header-rows: 1

   * - Check
     - Rule
   * - Link up
     - ``vec_link_up`` rises 256 to 270 cycles after ``rst_n`` rises, and
       falls only while ``rst_n`` is low
   * - Outputs in reset
     - ``hdr_ready``, ``vec_valid`` and ``vec_link_up`` are low from the fifth
       ``clk`` edge after ``rst_n`` falls, and ``hdr_ready`` and
       ``vec_valid`` are low whenever ``vec_link_up`` is low
   * - Queue depth
     - a link never takes a header while it holds 12 without a vector
   * - No spurious stall
     - ``hdr_ready`` is high on a link that holds 10 headers or fewer, once
       ``vec_link_up`` has been high for 3 cycles and no APB access or APB
       reset has been seen for 12 cycles
   * - Latency
     - no vector leaves earlier than 6 cycles after its header
   * - Read-back
     - every read word equals the row written (the low 32 bits for a bus
       row), and a ``TABLE_CMD`` read-back issued while ``vec_link_up`` is
       high completes within 12 ``pclk`` cycles of its setup phase

The lookup does not depend on the slice, so the runs that are not named after
a case set send records of a set on any link, usually drawn at random. The
case files write all eight staging words for every row, and the bench skips a
staging write when the word already holds that value, which leaves the same
state and cuts the setup time by about three quarters.

.. list-table::
   :header-rows: 1

   * - Run
     - Set
     - What it checks
   * - ``routes``, ``windows``
     - own
     - Every record on its own link, with random gaps between headers and
       random credit returns.
   * - ``multicast``, ``settings``, ``tables``
     - own
     - Every record before the mid-traffic writes (expected result), then
       random records while the writes are made (either result), then every
       record again (alternative result). In ``settings`` every link also
       carries misses and implicit messages from the two ports that move to
       partitions 7 and 11, and 4DW requests to three domain 0 windows above
       4 GB whose bases set every address bit from 32 up. A
       ``WIN_BOUNDARY`` write of ``0xC000_0000`` brings those windows below
       the boundary under a ``GRAN_LO`` of 5, so each slice shows its own
       copy of ``PART`` and its own hash of the high address bits. In ``tables`` each written row is
       read back right after its write, the rows are read back again on
       rotating slices, and three read-backs are made at full rate right
       after a credit pause, with 12 headers outstanding on the slice read.
   * - ``backpressure``
     - ``windows``
     - 31 credits granted before any header, then returns withheld: every
       link gives exactly 31 vectors and stalls at exactly 12 outstanding.
       Then credit pauses on random sets of links during traffic with gaps,
       each stalling at 12, and a full drain.
   * - ``log``
     - ``routes``
     - Violations on all eight links in the same cycles from reset on, the
       log filling and overflowing, reads of ``LOG_DATA`` while single
       violations arrive, a read with a violation arriving in each of its
       cycles, and 65,535 drops to saturate the counter. The bench
       models the log from the vectors it sees (rotating priority, depth 16,
       drops and overflow) and compares every entry, ``LOG_COUNT``,
       ``IRQ_STATUS`` and ``apb_irq`` under each ``IRQ_ENABLE`` value, the
       W1C bit and the clearing of drops.
   * - ``apb``
     - ``windows``
     - Reset value of every register and the ID, read and write of every RW
       register with all ones and random data (ignoring address bits 1:0),
       writes to read-only registers, 14 unused addresses, and every kind of
       bad ``TABLE_CMD`` as write and read-back. After the bad commands the
       read-back registers, rows 0 to 3 of every table, all settings and the
       lookups of the whole set are unchanged.
   * - ``reset_core``
     - ``windows``
     - Three ``rst_n`` pulses of exactly the minimum length during traffic,
       with an APB access during each. Headers without a vector when
       ``vec_link_up`` fell are dropped and nothing stale follows. Accesses
       start in the first ``pclk`` cycle after the reset. A table write, and
       in another reset a read-back, are issued while the slices clear, and
       are checked by read-back and by the lookups of the set, whose setup
       leaves out that row. Then full rate on every link.
   * - ``reset_apb``
     - ``windows``
     - ``presetn`` of the minimum length asserted in each cycle of five kinds
       of transfer (staging write, settings write, table write, read-back, ID
       read), each followed by an access in the first ``pclk`` cycle after
       the reset. ``apb_irq`` is low from the third ``pclk`` edge after
       ``presetn`` falls, because the reset passes two synchronizer flops and
       then clears the ``pclk`` registers at the next edge. It follows the log
       again afterwards. Traffic runs throughout.
   * - ``reset_both``
     - ``windows``
     - Both resets at their minimum lengths, together and overlapping in both
       orders, from random traffic and APB activity, with credits from the
       first cycle at which ``vec_link_up`` is high, then full rate.
   * - ``workload``
     - own
     - All eight links at full rate with 16 credits each, returned 1 or 2
       cycles after each vector. It prints ``FIGURE headers_per_kcycle``
       over the cycles from 64 cycles after the first header until the first
       link runs out of headers, and ``FIGURE latency_cycles``, the longest
       accept-to-vector time in the run.

.. list-table:: Design review findings and cases
   :header-rows: 1

   * - Finding or case
     - Covered by
   * - R1, credit link restart after a reset of one side
     - ``reset_core`` and ``reset_both``
   * - R2, table command against the clear after reset
     - ``reset_core``
   * - R3, window row and granules
     - ``windows``
   * - R4, read-back under full load
     - ``tables``, and the read-back bound in every run
   * - R8, settings write during traffic
     - ``settings``
   * - R9, redirect, upstream forwarding, multicast to the ingress port
     - ``routes`` and ``multicast``
   * - R10, gated flops in reset
     - the reset values in ``apb`` and ``reset_*`` in two states only, and
       otherwise the four-state simulation
   * - R5, R6, R7
     - layout runs, not the testbench
   * - Multicast domain (a domain 1 port writing to the domain 0 multicast
       base routes by its window)
     - ``multicast``
   * - Group table write during traffic
     - ``tables``
   * - Ordering between links
     - not checked, by design, because the interface gives no order between
       links

Some outcomes are open in the interface, and the bench takes them as follows.
An access whose setup phase falls in the first ``pclk`` cycle after ``rst_n``
rises may complete with or without ``apb_pslverr``, but a read without an
error must return the register. ``READBACK_LO`` and ``READBACK_HI`` read zero
after a core reset. The rotating priority moves to the link taken even when
the log is full and its entry is dropped. Writes to read-only registers are
checked for having no effect, whatever ``apb_pslverr`` they give. A vector or
a header taken in the first five edges of a core reset, after ``vec_link_up``
has fallen, counts as dropped.

The bench does not check scan, the exact cycle of the ``hdr_ready`` bubble of
a configuration access, or which of a ``LOG_DATA`` read and a new entry in the
same cycle comes first (only the order and content of entries).
