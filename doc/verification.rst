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

.. list-table::
   :header-rows: 1

   * - Set
     - Content
   * - ``routes``
     - Every route kind and ACS check, each status code, misses from upstream
       and other ports, bad port and class codes, unsupported types
   * - ``windows``
     - Five packed 1 MB windows below 4 GB with five 128 MB windows above, one
       range in both domains, a 32 GB window, an address above 2^52, multi-hit,
       granule boundary and set spreading
   * - ``multicast``
     - Groups holding the ingress port, group count and shift limits, egress
       masking, multicast disabled, and a port of the other domain whose
       window lies on the multicast range
   * - ``settings``
     - Settings writes during traffic, with the old and new verdicts
   * - ``tables``
     - Table writes during traffic on every table, with the old and new
       verdicts
   * - ``workload``
     - A random station with mixed traffic on all eight links, for the
       sustained run
