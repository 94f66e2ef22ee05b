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
during traffic. Each settings write and each table write among them drops
``hdr_ready`` for one cycle on every link, and we call that cycle its bubble.
As the interface document states under "Where requests meet", a header sees
exactly the writes whose bubble came before the edge at which it was accepted.

``NAME.hdr.hex`` holds one header record per line, as 80 hex digits (320
bits). A line of all ``f`` ends the list.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 319:318
     - zero
   * - 317
     - the record holds only after write n of the mid-traffic list (n in
       bits 15:0) and before the next, and is sent only then
   * - 316
     - the expected result is that of a station just out of a core reset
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
     - the write that changes the result, or zero

Bits 15:0 count only the settings and table writes of the mid-traffic list,
from 1, and leave out the staging writes. With a count of n, a header accepted
before the bubble of write n must give the expected result, and one accepted
after it the alternative. With zero and an alternative given, the expected
result holds before the first bubble, the alternative after the last, and
either one in between. A record with bit 317 set counts its write n in the
same way, and must be taken after the bubble of write n and before that of
write n+1.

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
     - A station of partitions 0, 1, 2 and 13 (``PART`` 7, 11 and 15 are
       also written), with upstream and downstream ports in both domains and
       mixed ACS controls. The multicast range holds 16 groups of 2 MB from
       0xC4000000, below 4 GB, so that 3DW writes reach it, and its base sets
       address bit 26, the top bit of the group number. Every status code occurs at least
       eight times, and every status that a route kind can give occurs at
       least twice for that kind (memory read and write in 3DW and 4DW,
       locked read, atomics, configuration type 0 and 1, completions,
       messages of each routing code, I/O and prefix). Each bad port code and
       bad class code from 8 to 15 occurs.
   * - ``windows``
     - 396
     - none
     - Granules of 4 MB below a 4 GB boundary and 1 GB above. Five packed
       1 MB windows below 4 GB and five 128 MB windows above, one 64 MB range
       in both domains with a different port in each, a 32 GB window, a window
       across the boundary, two overlapping windows (multi-hit) and windows
       spread over 32 and 4 sets. Two windows of 8 MB lie far above the
       boundary, at 0x5_5555_0000_0000 and 0xA_AAAA_0000_0000, so that
       every address bit from 32 to 51 enters the 4DW hash of one of them.
       Each window is addressed at its first,
       middle and last MB, at its granule edges and at the MB on either side,
       mostly from its own domain. Addresses with each of bits 63:52 set
       miss. Another 96 headers of every kind, mostly into these windows,
       carry the result of a station just out of a core reset, with every
       setting and table zero (bit 316), and are sent only then.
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
   * - ``shifts``
     - 1,248
     - 32
     - Continues from the station that ``multicast`` leaves, with
       ``MC_BASE`` at 0x2D3. The writes set ``MC_SHIFT`` to 0, 1 and so on
       up to 31, for domain 0 with a count of 64 at even shifts and of 64
       plus the shift (which acts as 64) at odd ones. After each write every
       link sends two 3DW and two 4DW posted writes into the range. In each
       pair the group bits of ``A`` (bits ``MC_SHIFT`` up to
       ``MC_SHIFT`` + 5, as far as bit 11 for 3DW and bit 31 for 4DW)
       alternate, one header starting with 0 and the other with 1, so that
       every such bit is seen set and clear on every link at every shift.
       From a shift of 12 up, a 3DW write can reach group 0 alone. Rotating
       links also send the MB below the base, the first and last MB in reach
       of the header, and the MB past the range where the header can carry
       it. Each multicast record uses a port whose vector would change if any
       one group bit were wrong.
   * - ``settings``
     - 400
     - 14
     - The routes station with three more domain 0 windows above 4 GB,
       with writes of ``PORT_A`` (ACS controls, partition, domain and
       upstream flag, with ports 2 and 4 moving to partitions 11 and 7),
       ``PORT_B``, ``PART``, ``MC_CTRL`` (multicast disabled),
       ``WIN_BOUNDARY`` and ``WIN_GRANULE``. ``PART[11]`` starts with the
       upstream port of partition 0, so port 2 keeps its upstream port when
       it moves, and the later write of ``PART[11]`` alone changes where its
       misses and implicit messages go. 4DW requests into the windows
       above 4 GB are sent from ports 0 and 7 on every link.
   * - ``tables``
     - 400
     - 216
     - The routes station, with rows of all five tables written: a window
       added, one removed and one moved to another port, bus rows changed in
       both domains, and permission and group rows changed.
   * - ``reset_settings``
     - 346
     - none
     - Every station setting at its reset value, so each granule is 1 MB
       and an address's set is ``fold`` of its bits 51:20. The setup writes
       no station setting. Each of the 64 sets holds a domain 0 window of
       1 MB, the even ones below 4 GB and the odd ones above it, and four wider windows add ways in
       both domains. Every window is addressed at its first, middle and last
       MB, at the MB past it and from the other domain.
   * - ``workload``
     - 20,000
     - none
     - A random station of two partitions and 2,500 headers per link of mixed
       kinds, 2.8% of them violations.

In ``multicast``, ``settings`` and ``tables``, bit 315 of a record is set
only where the result after the writes differs from the one before, and the
alternative fields are zero elsewhere. Every header gives one of its two
results in every state that the writes pass through, so a header accepted
while they are in progress can be checked against both. In the current sets
every changed result changes exactly once, so every record with an
alternative names its write in bits 15:0 (multicast 200 records over 2 of its
3 writes, settings 293 over 13 of 14, tables 266 over 19 of 24).

Test plan
---------

The testbench drives the eight header links, stands in for the crossbar
scheduler on the eight result links, and keeps a scoreboard of accepted headers
for each link. Inputs change at the falling edge of their clock, and outputs
are read there too, so that nothing races the rising edge in RTL or in a
netlist. A header is held valid until it is accepted, or until a core reset
makes it unfit for the state that follows, and a link with no header to send
drives random header fields with ``hdr_valid`` low.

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

These checks hold in every run. An output that the bench reads at a falling
edge counts as sampled at the next rising edge. The outputs fall at the
fourth ``clk`` edge of a core reset (interface document, Resets), so the
bench sees them low from the fifth.

.. list-table::
   :header-rows: 1

   * - Check
     - Rule
   * - Link up
     - ``vec_link_up`` rises 256 to 270 cycles after ``rst_n`` rises, and
       falls only while ``rst_n`` is low
   * - Outputs in reset
     - ``hdr_ready``, ``vec_valid`` and ``vec_link_up`` are sampled low at
       every ``clk`` edge from the fifth after ``rst_n`` falls, and
       ``hdr_ready`` and ``vec_valid`` are low whenever ``vec_link_up`` is
       low
   * - Queue depth
     - a link never takes a header while it holds 16 without a vector
   * - No spurious stall
     - ``hdr_ready`` is high on a link that holds 14 headers or fewer, once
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
       random records while the writes are made, then every record again
       (alternative result). During the writes the bench finds the bubble of
       each settings or table write, the first edge after the write starts at
       which ``hdr_ready`` is low on every link while some link holds 14
       headers or fewer. A write whose bubble has not come 40 cycles after
       its APB access completes fails the run. Each header is checked against
       the writes whose bubble came before it, by the rule of "Case files".
       From the start of each write until its bubble, every link sends the
       records whose result that write changes, back to back, so that the
       headers on either side of the bubble test its edge. In ``settings`` every link also
       carries misses and implicit messages from the two ports that move to
       partitions 7 and 11, and 4DW requests to three domain 0 windows above
       4 GB whose bases set every address bit from 32 up. A
       ``WIN_BOUNDARY`` write of ``0xC000_0000`` brings those windows below
       the boundary under a ``GRAN_LO`` of 5, so each slice shows its own
       copy of ``PART`` and its own hash of the high address bits. In ``tables`` each written row is
       read back right after its write, the rows are read back again on
       rotating slices, and three read-backs are made at full rate right
       after a credit pause, with 16 headers outstanding on the slice read.
   * - ``multicast``
     - ``shifts``
     - Once its own set has drained, the run applies the ``shifts`` setup
       and makes the 32 ``MC_CTRL`` writes one at a time. After the bubble of
       each write it sends that write's records on their own links and waits
       until all are taken before the next write starts, so that each record
       is checked under its own ``MC_SHIFT``.
   * - ``backpressure``
     - ``windows``
     - 31 credits granted before any header, then returns withheld: every
       link gives exactly 31 vectors and stalls at exactly 16 outstanding.
       Then credit pauses on random sets of links during traffic with gaps,
       each stalling at 16, and a full drain.
   * - ``log``
     - ``routes``
     - Violations on all eight links in the same cycles from reset on, the
       log filling and overflowing, reads of ``LOG_DATA`` while single
       violations arrive, reads against one violation placed at each edge
       around them (see "Log reads"), 65,535 drops to saturate the counter,
       and a core reset with violations on every link up to the edge at
       which ``vec_valid`` falls, after which the log must read empty. The
       bench models the log edge by edge from the vectors it sees (rotating
       priority, depth 16, the entry one edge and the drops two edges after
       the violation) and compares every read of ``LOG_DATA``,
       ``LOG_COUNT`` and ``IRQ_STATUS`` with the model at the edge at which
       the read is performed, and ``apb_irq`` under each ``IRQ_ENABLE``
       value, the W1C bit and the clearing of drops.
   * - ``apb``
     - ``windows``
     - Reset value of every register and the ID, read and write of every RW
       register with all ones and random data (ignoring address bits 1:0),
       writes to read-only registers, unused addresses, and every kind of
       bad ``TABLE_CMD`` as write and read-back. The unused addresses are
       every word of pages 0 to 3 that the register list does not name (203
       words), and in the 24 pages one bit away from pages 0 to 3 and in
       page 255 the offset of a register of the page with the same two low
       page bits, each read and written with
       random address bits 1:0; each access must complete with
       ``apb_pslverr``, and the registers must be unchanged afterwards.
       ``tb/bench_bad_stage_decode.sh`` passes only when this run fails on
       an access from ``0x00A0`` to ``0x00BC`` that completed without
       ``apb_pslverr``, on a register file that decodes ``STAGE0`` to
       ``STAGE7`` from offset bits 4:3 alone. After the bad commands the
       read-back registers, rows 0 to 3 of every table, all settings and the
       lookups of the whole set are unchanged.
   * - ``reset_core``
     - ``windows``
     - Three ``rst_n`` pulses of exactly the minimum length during traffic,
       with an APB access during each. Headers without a vector when
       ``vec_link_up`` fell are dropped and nothing stale follows. Accesses
       start in the first ``pclk`` cycle after the reset, and the settings
       read zero once the link is up. After the first and third reset the
       traffic goes on with the headers for a cleared station, so that every
       lookup also checks the clear. In the second, a table write is issued
       while the slices clear, and is checked by read-back and by the lookups
       of the set, whose setup is applied again without that row. In the
       third, a read-back issued while the slices clear returns the cleared
       row. Then full rate on every link.
       Before all of this, at power-up, the run checks window lookups with
       every station setting at its reset value, where each granule is 1 MB
       and a lookup of address bits 51:20 reads set ``fold(A)``. This part
       has its own case set, ``reset_settings``, whose setup writes the
       tables and the port settings but no station setting, because any
       station write loads the settings into the slices. Each of the 64 sets
       holds a domain 0 window of 1 MB, about half of them above 4 GB, and
       four wider windows add ways in both domains. For example, row 22
       holds the window at 0xABC (``fold(0xABC)`` is 22), and a 3DW read of
       0xABC00000 from local port 1, whose settings are all zero, must reach
       fabric port 5. Every window is sent at its first, middle and last MB,
       at the MB past it and from the other domain, first right after
       power-up, then after a core reset that follows nonzero writes of all
       four station settings (they must read zero afterwards, and the setup
       is applied again), and once more after a write of zero to
       ``WIN_GRANULE``. A core reset of the minimum length then returns the
       station to its reset state for the rest of the run.
       ``tb/bench_bad_reset_settings.sh`` passes only when this run fails in
       this part, on a lookup result, with the slices' station settings
       reset to all zero.
   * - ``reset_apb``
     - ``windows``
     - ``presetn`` of the minimum length asserted in each cycle of five kinds
       of transfer (staging write, settings write, table write, read-back, ID
       read), each followed by an access in the first ``pclk`` cycle after
       the reset. ``apb_irq`` is low from the third ``pclk`` edge after
       ``presetn`` falls, because the reset passes two synchronizer flops and
       then clears the ``pclk`` registers at the next edge. It follows the log
       again afterwards. Traffic runs throughout. Then ten core resets of the
       minimum length without traffic. In each, a ``TABLE_CMD`` read-back
       of one slice is issued while the slices clear and waits for the clear,
       and ``presetn`` abandons it. Step by step, the third ``pclk`` edge
       after ``presetn`` falls moves one ``clk`` cycle later against the
       edge at which ``vec_link_up`` rises, from 8.2 cycles before it to
       0.8 after, so that the APB reset meets the read-back in every cycle
       around the end of the clear. The read-back must not complete,
       ``hdr_ready`` must not fall on any other link within 40 cycles of
       ``vec_link_up`` rising, ``READBACK_LO`` must read zero, and an ID read
       in the first ``pclk`` cycle after ``presetn`` rises must succeed,
       and headers for the cleared station follow. The run ends with a read
       of ``ID``, of ``STAGE5`` and of ``WIN_BOUNDARY``, each holding a
       known nonzero value, cut by a core reset of 100 cycles. We call S the
       ``pclk`` edge that samples the read's setup phase, and ``rst_n``
       falls at every whole ns from S - 5 ns to S + 45 ns, one reset per
       step. The read must complete with ``apb_pslverr``, or without it and
       with the value. Between steps the link comes up again and the
       register is written again. On the current RTL every read gives
       ``apb_pslverr`` for falls up to S + 6 ns and the value from S + 7 ns
       on. A last core reset is followed at once by a write and a read of
       ``STAGE5``, which check the rule for accesses just after ``rst_n``
       rises given below, and the headers for a cleared station close the
       run. ``tb/bench_bad_cut_read.sh`` passes only when this run fails in
       this part on a read that returns the wrong value without
       ``apb_pslverr``, on a register file whose read data and error flag
       take the core reset.
   * - ``reset_both``
     - ``windows``
     - Both resets at their minimum lengths, together and overlapping in both
       orders, from random traffic and APB activity, with credits from the
       first cycle at which ``vec_link_up`` is high. After each, the log,
       ``STATUS`` and the settings read their reset values, and then the
       headers for a cleared station run at full rate.
   * - ``workload``
     - own
     - All eight links at full rate with 16 credits each, returned 1 or 2
       cycles after each vector. It prints ``FIGURE headers_per_kcycle``
       over the cycles from 64 cycles after the first header until the first
       link runs out of headers, and ``FIGURE latency_cycles``, the longest
       accept-to-vector time in the run.

The twelve runs simulate about 483,000 ``clk`` cycles, of which the
lookups at the settings' reset values in ``reset_core`` take 29,000, the
cut reads in ``reset_apb`` 72,000, and ``apb``, with its 456 accesses to
unused addresses, 73,000. Sign-off measured them at 44.9 s of simulation in
all (``rtl_simulation_s``, top configuration, ``signoff run
signoff/irt_top.toml --only lock,design,bench,coverage,mutants -j 6`` while
a bench build shared the machine), over the 40 s within which the sign-off
asks the runs to stay so that gate-level runs and mutants stay quick. It
notes this and does not fail on it. The bench alone (``--only bench -j 6``,
with one compile beside it) took 39.2 s, and the sign-off made no note.
Most of
the time goes into APB accesses, about 60 ``clk`` cycles each, so the reset
runs send headers for a cleared station after most resets rather than apply
the setup list again.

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
An access whose setup phase is sampled within the limit after ``rst_n`` rises
that the interface document gives (Resets) may complete with
``apb_pslverr``. A read without an error must still return the register, and
a write with an error must have had no effect. The bench reads the register
of a refused write back before it makes the write again, and makes a refused
read again. The rotating priority moves to the link taken even when
the log is full and its entry is dropped. A ``LOG_DATA`` read returns the
log as it stood before the edge at which the read is performed, and the
interface does not say at which edge the read then removes that entry. The
bench takes the next edge, which is the read's edge for the rule on a read and
a new entry. Writes to read-only registers are checked for having no effect,
whatever ``apb_pslverr`` they give. A vector or a header taken in the first
four edges of a core reset, after ``vec_link_up`` has fallen, counts as
dropped.

The bench does not check scan, or the cycle of a configuration access's
bubble against its APB access (only that the bubble comes and which headers it
separates).

Log reads
~~~~~~~~~

The ``log`` run first measures the edge at which the core domain performs an
APB read. ``STATUS`` bit 0 is ``vec_link_up``, so a ``STATUS`` read placed
against the rise of ``vec_link_up`` after a core reset shows whether the read
came at or after that edge. Six core resets, each released so that the rise
comes a chosen number of edges after the read's setup edge on ``pclk``, find
the offset by binary search, and it is 4 ``clk`` edges in this design. Every
later log read starts after at least three idle ``pclk`` cycles, so that it is
performed at that offset, and we call its edge ``d``. The bench then places one
header so that its violation is sampled with ``vec_valid`` at an edge ``k``
around ``d``, and the read sees it as follows.

.. list-table::
   :header-rows: 1

   * - Log before the read
     - Registers read
     - ``k``
     - Outcome
   * - empty
     - ``LOG_DATA``, ``LOG_COUNT``, ``IRQ_STATUS``
     - ``d-3`` to ``d``
     - The entry is seen for ``k`` up to ``d-2``, since it is held from
       ``k+1``. A ``LOG_DATA`` read that sees it also removes it.
   * - full
     - ``LOG_DATA``, then ``LOG_COUNT``
     - ``d-2`` to ``d+1``
     - The entry is kept for ``k`` from ``d`` on, since the read frees its
       place at ``d+1``, and dropped for ``k`` up to ``d-1``.
   * - full
     - ``LOG_COUNT``, ``IRQ_STATUS``
     - ``d-4`` to ``d-1``
     - The drop and the overflow bit are seen for ``k`` up to ``d-3``.

The case at ``k = d-1`` against a full log checks the removal edge that the
interface document gives (``d+1``). A read that removed its entry at ``d``
would keep the entry due at ``d`` (``LOG_COUNT`` would read ``00010010``
instead of ``0002000f``). The empty-log cases at ``k = d-1``, the full-log case at
``k = d`` and the drop at ``k = d-2`` catch the log as it was before it
registered the result links, and ``tb/bench_bad_log.sh`` passes only when the
``log`` run fails on the empty-log cases.

Link state copies
-----------------

Each header link gates ``hdr_ready`` and the slice's ``hdr_valid`` with its
own copy of the link state (``hdr_link_up``), which the specification
states equals ``vec_link_up`` in every cycle. A simulation assertion in the
top checks that equality in every cycle once a reset has been seen, in the
bench and in gate-level runs. ``tb/bench_bad_link.sh`` builds the bench on a
top whose copies are set from ``vec_link_up`` instead of ``slices_ready``, one
cycle late, and passes only when the ``routes`` run stops on that assertion
(it did, at 365 ns, when the script was added; about 7 minutes, most of it
the build).

Configuration command timing
----------------------------

The top's functional constraints give the paths of ``cfg_select``,
``cfg_table``, ``cfg_index``, ``cfg_word`` and ``cfg_wdata`` into the slices
two cycles, on the ground that the register file loads them one cycle
before it pulses ``cfg_write`` or ``cfg_read``. A simulation assertion in
the top checks, in every cycle in which either strobe is high once a reset
has been seen, that none of the fields changed on the edge before, in every
bench run. ``tb/bench_bad_command.sh`` builds the bench on a register file
that pulses in the cycle after the load, as before R41, and passes only when
the ``routes`` run stops on that assertion (at 739 ns). Both this script and
``tb/bench_bad_link.sh`` build and run the bench through
``tb/bench_assert_stop.sh``, which passes only when the run stops on the one
assertion of the top that it names by the text of its line; given the
spoiled link copies and the configuration command's assertion, it fails, as
it must, since the run stops on the link state's assertion instead.

Mutants
-------

Sign-off draws 30 mutants over all modules and 20 more in control logic at
each level, and the runs must catch 85% and 70% of them. The slice has no
bench of its own, so its mutants are caught through the top's ports by the
same twelve runs. The figures below come from
``signoff run signoff/irt_top.toml --only mutants`` and
``signoff run signoff/irt_slice.toml --only mutants`` on the RTL with
``SKID_DEPTH`` 16, before and after the tests of this section.

.. list-table::
   :header-rows: 1

   * - Level
     - Draw
     - Before
     - After
   * - ``irt_top``
     - all
     - 29 of 30
     - 30 of 30
   * - ``irt_top``
     - control
     - 18 of 20
     - 20 of 20
   * - ``irt_slice``
     - all
     - 24 of 30 (80%)
     - 28 of 30 (93%)
   * - ``irt_slice``
     - control
     - 20 of 20
     - 20 of 20

On the bench as it stands, with the lookups at the settings' reset values
in ``reset_core``, the cut reads in ``reset_apb`` and the sweep of unused
addresses in ``apb``, the top's draw is caught 30 of 30 and 20 of 20
(``signoff run signoff/irt_top.toml --only
lock,design,bench,coverage,mutants``, with 99.8% of lines and 98.8% of
branches reached).

A fault outside the draws has its own test. A register file that
decodes ``STAGE0`` to ``STAGE7`` from offset bits 4:3 alone
(``offset[4:3] == 3'b001`` in place of ``offset[5:3] == 3'b001``) answers
the unlisted words ``0x00A0`` to ``0x00BC`` as the stage registers, with no
``apb_pslverr``, and its writes there load a stage register. The ``apb``
run reads and writes every unlisted word of pages 0 to 3, and
``tb/bench_bad_stage_decode.sh`` passes only when that run fails on such an
access in that range (the run stops after 20 errors, the first a read of
``0x00A1`` at 20,878 ns; the script takes about 58 minutes, most of it the
build).

Each survivor was answered by a test written from the interface document, and
the RTL was not changed.

.. list-table::
   :header-rows: 1

   * - Level and number
     - What the mutant does
     - Test that catches it
   * - top 102
     - Slice 6 loads ``PART[11]`` two cycles before the command slot
     - ``settings``: ``PART[11]`` is written while port 2 sits in partition
       11, and the header taken just before the bubble must see the old
       upstream port
   * - top 110
     - The register file keeps copying the APB side's address and data while
       a command waits, so an APB reset turns a waiting read-back into a
       settings write of zeros
     - ``reset_apb``: read-backs held by the clear and abandoned in every
       cycle around its end, where no other link may lose ``hdr_ready``
   * - top 23
     - Slice 5 loses one term of the 4DW group select under ``MC_SHIFT``
       22, so one group bit reads 0 for a 4DW write on link 5
     - ``multicast``: the ``shifts`` writes, with each group bit set and
       clear on every link under every shift
   * - slice 1, slice 21
     - Extra terms in the 4DW window hash above the boundary
     - ``windows``: the two windows far above the boundary
   * - slice 2
     - The copy of ``PART[13]`` takes the data of every command
     - ``routes``: port 7 in partition 13
   * - slice 14
     - Bit 5 of a 3DW multicast group is lost for ``MC_SHIFT`` 0 to 2
     - ``routes``: 3DW multicast writes with a shift of 1 and a base that
       sets the top group bit

Two slice mutants survive, and no legal input can reach them, so the slice
stands at 28 of 30.

Survivor 0 clocks skid queue entry 6 on the falling edge of ``clk``. The
entry's data and write enable come from registers (R4, the tail pointer, the
occupancy and the credit count), so the falling edge stores the same value as
the rising edge that follows. The entry is read only when it is the head of a
queue that holds it from an earlier cycle. It would be read in the cycle in
which it is written only if the queue held 16 results with another arriving,
and that would be 17 reservations against the 16 that ``hdr_ready`` allows.

Survivor 6 clocks the write port of the multicast group table on the falling
edge. Its address, data and enable come from the command registers and the
clear counter, so the row stored is the same. A read that ends on the rising
edge after the write sees the new row, but the command bubble keeps every
header read off that edge, and a read-back never follows a write that closely,
because the top leaves five idle cycles between command issues and the APB
handshake alone takes several more.

Project checks
--------------

The sign-off command does not shift the scan chains, run a four-state
simulation, or judge the layout targets of utilization, channel width, SLVT
share and hold buffers. Scripts of our own in ``scripts/own`` check these, with
make targets in ``flow/own.mk``. ``make own-checks`` runs every check and
prints one line for each, with PASS or FAIL and its figure, and fails if any
check fails. ``own-scan-flush``, ``own-slvt`` and ``own-hold`` run their check
at both levels. Every check also has a target ending in ``-bad`` that runs it on a
deliberately broken input and passes only when the check fails, and ``make
own-checks-bad`` runs all of those. Everything is written to ``build/own``, and
each check's log to ``build/own/logs``.

A check that cannot run fails. A missing database or netlist, a script that
stops without its verdict line and a simulation that runs past its time-out
are all reported as FAIL.

On the routed top of R17 and the slice of R14 that it is built on, every check
passes but utilization: the slice's 60.2% is over the bar of 54%. The slice
of R18 measures 52.1% and passes. On the signed-off slice (R29) and its
ECO revision (R31) every slice check passes, and on R33, the last top with
a record of its project checks, every top check passes. R33 is older than
the top's last three RTL changes (after R37, R39 and R40). The figures are:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Scan flush, slice (R14; R24 to R31)
     - 4 of 4 chains, 2,930 scan flops, 732 to 733 flops a chain; R24, R27,
       R29 and R31: 4 of 4 chains, 2,940 scan flops, 735 a chain, 1,738
       shift cycles
   * - Scan flush, top (R17, R33)
     - R17: 36 of 36 chains, 2,315 of the top's own scan flops, 87 to 743 a
       chain. R33: 36 of 36 chains, 2,507 scan flops, 87 to 807 a chain,
       1,978 shift cycles
   * - Four-state reset simulation (R33's RTL)
     - 1,480 samples, no unknown output bit
   * - Utilization
     - 60.2% (R14, fail), 52.1% (R18), 53.0% (R24), 52.6% (R27, R29), 52.7% (R31)
   * - Channels (R17, R25, R33)
     - widest 9.74 um of 8
   * - SLVT share
     - slice 0.1% (R14), 0.4% (R24), 1.4% (R27 to R31, SLVT open after the tree),
       top 0.0% (R17, R25, R33)
   * - Hold-buffer share
     - slice 8.4% (R14), 9.4% (R24, 3,156 buffers), 1.8% (R26 before its
       repair), 8.0% (R27 and R29, 3,097 buffers), 8.2% (R31, 3,168
       buffers), top 5.3% (R17, 1,926 buffers), 3.5% (R25, 1,324 buffers),
       4.6% (R33, 2,046 buffers)

On R44 and the current RTL, ``make own-checks`` passes every check: the
top's scan flush through 36 of 36 chains (2,517 scan flops, 1,984 shift
cycles), the slice's through 4 of 4, the scan port proof, the four-state
reset simulation (1,480 samples, no unknown output bit), the scan enable
trace, utilization (52.9%), channels (9.74 um), SLVT (0.0% at the top, 4.0%
in the slice) and hold buffers (5.1% at the top, 8.8% in the slice), and
``make own-checks-bad`` sees each fail on its spoiled input.
On the ECO revision (``make own-checks-eco``), the slice's parts pass on
R43's revision; the top's parts wait for the top's revision.

.. list-table::
   :header-rows: 1

   * - Target
     - Input
     - Bar
     - Bad input (``-bad`` target)
   * - ``own-scan-flush-slice``, ``own-scan-flush-top``
     - final netlist of the level, else one written from its latest database
     - every chain has its expected length and polarity
     - the slice netlist with one link cut, and again with an inverter in
       that link
   * - ``own-reset-sim``
     - RTL of ``irt_top``
     - no control output is X or Z after the first reset
     - ``irt_output_stage`` without the reset of ``vec_link_up``
   * - ``top-eco-slew``
     - the top's ECO revision with the flow's extracted parasitics, SS, TT
       and FF, both modes
     - signal pins at most 75 ps, pins of the clock network at most 100 ps
     - the top's base, routed to 100 ps
   * - ``own-utilization``
     - latest slice database
     - 54% (``OWN_UTILIZATION_MAX``)
     - unplaced buffers worth a third of the core added
   * - ``own-channels``
     - latest top database
     - 10 um (``OWN_CHANNEL_MAX``)
     - the northernmost slice moved 6 um north
   * - ``own-slvt-slice``, ``own-slvt-top``
     - latest database of the level
     - 25% of cells (``OWN_SLVT_MAX``)
     - every second slice cell that has an SLVT twin swapped to it
   * - ``own-hold-slice``, ``own-hold-top``
     - latest database of the level
     - under 10% of cell area (``OWN_HOLD_MAX``)
     - unplaced ``hold*`` buffers worth a fifth of the slice's cell area
       added
   * - ``own-scan-enable``
     - latest top database
     - ``scan_en`` reaches, through buffers and inverters, only SE pins of
       scan flops and clock gates and the slices' ``scan_en``, with scan
       flops on both ``clk`` and ``pclk``
       (``scripts/own/scan_enable_cut.tcl``); it stands in where the
       sign-off command's exceptions and constrained checks cannot judge the
       shift mode's false paths through ``scan_en`` (Specification,
       Exceptions)
     - the same trace from ``rst_n``, which reaches its synchronizer's D pin

The latest database of a level is the first of ``6_final.odb``,
``5_route.odb``, ``4_cts.odb`` and ``3_place.odb`` found in its results
folder. ``OWN_SLICE_ODB`` and ``OWN_TOP_ODB`` name another one.
``OWN_SLICE_SCAN_ODB`` and ``OWN_TOP_SCAN_ODB`` name the database that a scan
netlist is written from while the level has no final netlist.

Scan flush
~~~~~~~~~~

The gate netlist is simulated in Icarus in shift mode. ``scan_en``, ``rst_n``
and ``presetn`` are held high, the other inputs are zero, and ``clk`` and
``pclk`` run together at 100 MHz. Yosys makes the cell models from the kit's
typical Liberty with ``read_liberty``. It leaves out the integrated clock
gates, so ``scripts/own/cell_models.py`` adds a model of each ICG cell, a latch
that is open while ``CLK`` is low and holds ``ENA | SE``. The SRAMs take the
behavioral models in ``models/``, and at the top every slice instance takes
the slice netlist.

The expected length of each chain comes from the stitching rule rather than
from the chain itself. The slice's N scan flops are cut into four groups, so
chain j holds floor((j+1)N/4) - floor(jN/4) flops (735 each for the
2,940 of R29). Top chain 4i+j is chain j of slice i. Top chains 32 to 35 carry
the top's own scan flops, and each must hold at least one, with every scan flop
of the top on one of them. SDFH has only a QN output, so a chain inverts
exactly when its length is odd, and nothing else on a link may invert.

``scripts/own/scan_trace.py`` first traces every chain through the netlist:
from ``scan_in[c]`` through buffers and inverters to an SI pin, from that
flop's QN to the next SI, and so on to ``scan_out[c]``, entering a slice
instance by its ``scan_in`` pin. It reports a cut, a fork, a loop, a chain
that ends on another port, a wrong length or parity, and any scan flop on no
chain. It then writes the expected lengths for the testbench.

The testbench, ``scripts/own/scan_tb.sv``, shifts a walking one in 32 zeros, a
walking zero in 32 ones and then alternating bits into every chain. Each
chain's stream starts three cycles later than the one before, so that two
swapped chains show up as wrong lengths. The run lasts 2L + 3C + 256 cycles,
where L is the longest expected chain and C the number of chains, so the
pattern is longer than every chain. Inputs are driven and ``scan_out`` is read
at the falling edge of ``clk``. At the end the bench looks, for each chain,
for every delay and polarity that explains all the bits seen at ``scan_out``
from that delay on. Exactly one must fit, and it must equal the expected
length and its parity. A broken or stuck chain fits none, and a short, long or
inverted one fits the wrong one. The check passes when both the trace and the
simulation pass. The slice takes about a minute in Icarus, and the top with
its eight slices about thirteen.

For the bad input, the trace script writes two copies of the slice netlist.
In one, the SI pin of the middle flop of the first chain is tied low, and in
the other an inverter is placed between that pin and the QN that drives it.
The simulation's own verdict must be FAIL on both.

Four-state reset simulation
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/own/reset_tb.sv`` runs the RTL top in Icarus (``-g2012``), whose
registers and memories start unknown. ``clk`` runs at 1 GHz and ``pclk`` at
100 MHz throughout. The other inputs stay idle and legal, with no header, no
credit, no APB select and ``scan_en`` low. The resets are applied at the
minimum lengths given in the interface document (Resets), 64 ``clk`` cycles
for ``rst_n`` and four ``pclk`` cycles for ``presetn``, in this order:

#. both from the unknown start, released together
#. ``rst_n`` alone
#. ``presetn`` alone
#. both together again

Each release is followed by 400 ``clk`` cycles, or 100 after ``presetn``
alone, so that ``vec_link_up`` rises in each core window. From the first
rising edge of ``clk`` after the first release to the end of the run, the
control outputs (``hdr_ready``, ``vec_valid``, ``vec_link_up``,
``apb_pready``, ``apb_pslverr``, ``apb_irq`` and ``scan_out``) are read at
every falling edge of ``clk`` and must be 0 or 1. Outputs are therefore also
checked while the later resets are asserted. An assertion of the RTL that
fires after that first edge fails the check as well.

Note that assertions can fire before it. In the first three cycles the core
reset is still unknown in its synchronizer, and four-state simulation takes
an unknown ``rst_n`` as released in the slice's reset register, so the group
table's collision assertion in ``irt_slice_config`` sees unknown enables. The
check ignores assertion messages from before the first release for that
reason.

For the bad input, ``own-reset-sim-bad`` copies ``rtl/irt_output_stage.sv``
into ``build/own/reset-bad`` without the line that resets ``vec_link_up`` and
runs the same simulation on the copy. ``vec_link_up`` then stays unknown until
the slices finish their clear, and the check must fail with ``vec_link_up``
reported unknown.

Layout measures
~~~~~~~~~~~~~~~

Each measure is an OpenROAD Tcl script that reads one database and prints its
figure.

.. list-table::
   :header-rows: 1

   * - Measure
     - How it is counted
   * - Slice utilization
     - Area of standard cells, taps and SRAMs over the core area, without
       fill and decap cells. The specification sizes the core for 52% at RTL
       freeze, and the check fails above ``OWN_UTILIZATION_MAX``, 54% (the
       target with the floorplan check's 2 points of tolerance).
   * - Channel width
     - For each slice instance at the top, the gap to the nearest slice east
       of it and to the nearest slice north of it that shares part of its
       extent. Overlapping slices also fail.
   * - SLVT share
     - Cells on ``*_SL`` masters over all standard cells of the level, by
       count. Taps, fill, decap and hardened blocks are left out, so the top
       counts only its own cells.
   * - Hold buffers
     - Area of the instances that the hold repair inserted, over the
       standard-cell area of the level without taps, fill and decap.
       ``repair_timing`` names each hold buffer that it inserts ``hold``
       followed by a number, and the script counts the instances whose names
       start with ``hold``. Buffers from other repairs are not counted, even
       where they are HB cells.

The bad-input targets write a spoiled copy of the database with
``scripts/own/spoil_layout.tcl``, and the measure must fail on it.

Flat timing and the ECO count
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make flat-timing`` links the top's final netlist with the slice's final
netlist in each of the eight instances as one flat design (each slice's cells
named ``u_slice<N>/<name>``), reads one flat file of parasitics, and times
both modes at the slow and the fast corner with the top's sign-off
constraints, one corner a session. It fails on a negative setup or hold
slack, when any of the four sessions gives no result line, or when any pin
with a load lacks parasitics.

The flat file of parasitics comes from ``scripts/flat_spef.py`` (``make
flat-parasitics``). The top's extracted parasitics end at each slice pin and
the slice's begin at its port, so a net across a slice's boundary is two
pieces. Read as they are (the slice's file once for each instance, then the
top's), OpenROAD does not join them: on R34, 2,812 drivers had no parasitics
and 1,878 only a part, among them every slice clock pin's leaf net, whose
loads inside the slice then took no wire. The script writes every net once,
each net across a boundary as one network, the top's piece and each slice
port's piece joined at the pin (3,174 nets and 3,704 port pieces on R34; 66
slice ports have no wire inside the slice, an unused header bit among them).
Coupling capacitance is written to ground at the net's own node, as the
session takes it without coupling. After reading, the session lists every
driver without parasitics and every load missing from a driver's network and
looks each up in the database: a driver whose net has no load (the tree's
dummy loads and unused inputs, 1,516 on R34) needs none; any other fails the
run.

The port budgets count from the same register as at the top's sign-off.
The top's constraints take their reference with ``at_mean_arrival``, the
register nearest the mean clock arrival of the design's registers. Sign-off
times the top with each slice a macro, so that mean is the one of the top's
own 2,432 registers (458.7 ps at slow on R41b). In the design linked flat
the slices' 23,520 registers count as well and the mean moves to 491.7 ps,
and the register nearest it was a slice's configuration register at
528.6 ps: every port budget then counted from a clock about 70 ps later
than the one that the neighbours are timed against. The session therefore
reads the top's constraints with ``at_mean_arrival`` replaced by the
script's own choice among the registers outside the slices, made the same
way, and prints both means and the chosen register on its ``FLAT
reference`` lines. On R41b at slow in functional mode this moves the worst
setup slack from -14.5 ps (the credit inputs ``vec_credit`` into
``res_credit``, launched from the late reference) to +8.7 ps, inside a
slice (``u_input/port_select`` to ``u_input/lookup``); hold stays
+34.4 ps.

``make flat-timing-bad`` runs three sessions that must fail: one that reads
the files as they are, which must fail on the annotation (5,900 pins with
loads lack parasitics on R34), one with the clock cut to 600 ps, which must
fail on timing, and one whose constraints name no reference register
(``at_mean_arrival`` replaced by a bare ``-clock``), which must fail on the
reference.

Flat timing on R34 (the top after three post-route repair rounds, on the
slice of R29), with the functional multicycle on the scan inputs:

.. list-table::
   :header-rows: 1

   * - Corner, mode
     - Setup WNS (ps)
     - Hold WNS (ps)
   * - slow, func
     - -33.4
     - +34.6
   * - slow, shift
     - +555.8
     - +34.6
   * - fast, func
     - +254.1
     - +2.0
   * - fast, shift
     - +762.1
     - +13.9

The slow functional miss is the top's own (results of ``u_slice5`` and
``u_slice4`` into the east strip; sign-off reads -33.9 ps on the slices'
abstracts). Before the flat file, the same sessions read hold -0.7 ps at fast
inside each slice, on the configuration data into an SRAM's write data: the
slice clock pin's leaf net had parasitics only up to the pin, so the
launching branch lost the 1.6 ps of wire that it has in the slice's own
timing. With the net whole the margin is +2.0 ps, where the slice alone
keeps +1.0 ps.

Earlier figures (R17 with the slice of R14: setup -1,155.2 ps and hold
-82.3 ps at fast) were read without the boundary nets' parasitics and are
not comparable.

``make slice-eco-count`` and ``make top-eco-count`` time a routed base with
the ECO revision's targets, 10 ps of hold uncertainty and 75 ps of
transition, one corner a session, and print the nets over 75 ps, the failing
hold endpoints and their sum as a share of the instances, against the
revision's 3% ceiling.

Flow checks
-----------

``scripts/repair_met.py`` decides whether the top's post-route repair runs
another round: it reads a round's final report and passes only when setup
and hold are met and no pin breaks a slew, capacitance or fanout limit. It
judges nothing for sign-off. A figure that is missing or not a number stops
the repair with an error rather than ending the rounds. ``make ci`` runs
``scripts/test_repair_met.py``, which gives it a met report, two unmet ones
(setup, slew), one without the hold figure, one with a figure that is not a
number and one that is not JSON, and passes only when each gets its expected
exit code.
