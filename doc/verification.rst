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
     - A station of four partitions, with upstream and downstream ports in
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
     - The routes station, with writes of ``PORT_A`` (ACS controls,
       partition, domain and upstream flag), ``PORT_B``, ``PART``,
       ``MC_CTRL`` (multicast disabled) and ``WIN_GRANULE``.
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
