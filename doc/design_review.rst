Design review
=============

The plan was reviewed before design work began, by reading only the
requirements and the plan, and the review gave rows R1 to R10 and the notes N1
and N2. Rows M1 to M3 are cases found after the review, during design, and
are kept here in the same form. Each row gives the failing case as it was
found, its severity, what the design does about it and the test or run that
covers it. Bench runs are named as ``+test=NAME`` of the top-level
testbench. R05 is the bench's first pass, and R41's bench, coverage and
mutant run is its pass on the current RTL, after every RTL change since the
freeze. A status of "open" means that the covering test or run has not
passed yet.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A core reset alone in mid-traffic cleared the slice's credit counter
       while the scheduler, not reset, sent no more credits, so
       ``hdr_ready`` stayed low after 12 headers. In a joint reset, credits
       sent by a scheduler that left reset first were lost.
     - Serious
     - ``vec_link_up`` output, low through reset and the table clear.
       Counters are zero and pulses ignored while it is low, the scheduler
       advertises after it rises and forgets its credits when it falls. The
       interface document (Resets) says which headers a core reset drops.
     - Bench ``reset_core``, ``reset_both`` (joint reset with credits at the
       earliest legal cycle, then full rate): pass (R05, R41)
   * - R2
     - An APB write of bus row 200 issued right after reset landed during
       the 256-cycle clear and was then zeroed by it. A read-back in that
       window competed with the clear for the SRAM port.
     - Serious
     - Each slice reports ``cfg_ready``, and the top holds every table
       command until all eight report it.
     - Bench ``reset_core``, ``reset_both`` (write and read-back in the first
       cycles after the reset, checked after the clear): pass (R05, R41)
   * - R3
     - A 44-bit base left 9 bits of size, and no single granule held five
       packed 1 MB windows below 4 GB together with five 128 MB windows above
       it. Overlapping windows of two domains gave a multi-hit.
     - Serious
     - Row of valid, domain, base (address bits 51:20), 16-bit size in 1 MB
       units, destination, partition and attributes. Bits 63:52 set miss. The
       hit compares the domain. Two granules split at a programmable
       boundary.
     - Bench ``windows`` (the ten windows, one range in both domains, a 32 GB
       window, an address above 2^52): pass (R05, R41). At most four windows
       can share one granule, which the interface document now states
       (Tables, Windows and granules).
   * - R4
     - Under full load the result bus was busy every cycle, and a read-back
       word waiting for a free cycle never left.
     - Serious
     - The word takes R5 ahead of the queue head for one cycle, with no
       credit, in the bubble its own read made.
     - Bench ``tables`` (read-back during full-rate traffic after a credit
       pause, within the stated bound): pass (R05, R41)
   * - R5
     - The top's repeated buses hold about 3,000 repeater stages. A repair to
       100 ps leaves most of them between 75 and 100 ps, far beyond the ECO's
       3% of instances.
     - Serious
     - The base flow repairs signal nets toward 75 ps and hold with a margin,
       while the base sign-off keeps 100 ps and 5 ps.
     - Run: the first routed base of each level timed at 10 ps and 75 ps,
       with the changes counted against 3%. Slice R08: 54 nets over 75 ps
       and 29 hold endpoints, 0.27% of instances at most (pass); top R17:
       1,847 nets over 75 ps at SS, 6.7% of instances, because the top had
       no repair after its tree (open). Slice R31, the ECO revision itself:
       132 instances changed, 0.63%, and sign-off passes (pass)
   * - R6
     - Turned to face the logic, the five macros lay 180.4 um end to end,
       more than the slice's width.
     - Serious
     - Macros stay R0 or MY in facing pairs with the logic between their pin
       edges, and the slice is at least about 55 um high.
     - Runs R01 and R03 (slice placed and routed with the macros R0 and
       MY), and the floorplan check in CI
   * - R7
     - At W = 380 um the west margin was zero, so header pins met slice pins
       with no buffer, and the notch cut the central channel to 5 um.
     - Moderate
     - W = 2(m + w + c) with a west strip of at least 5 um, and the hub's
       north edge on the notch's south edge.
     - Run R06 (top floorplan on the first outline, 362.232 by 400.14 um),
       with the top floorplan check holding the notch, the strips and the
       channel widths: 34 items pass. On the current outline (439.776 by
       400.14 um, since R20) the check passes all 74 items on R22's
       placement. No later run records it, and R41b uses the same outline
   * - R8
     - The partition picked the permission row in cycle 1 while the ACS
       controls were applied in cycle 3, so a settings write in mid-traffic
       gave a verdict that matched neither setting.
     - Moderate
     - The ingress port's settings are captured with the header in cycle 1
       and carried down the pipeline.
     - Bench ``settings`` (each header checked against the old or the new
       verdict): pass (R05, R41)
   * - R9
     - Cycle 3 had neither an upstream port for a redirect nor the fabric
       port number to clear the ingress port's own multicast bit.
     - Moderate
     - Per port the fabric port number and an upstream flag, and per
       partition the upstream fabric port.
     - Bench ``routes`` (redirect and upstream forwarding in several
       partitions), ``multicast`` (a group holding the ingress port): pass
       (R05, R41)
   * - R10
     - A gated flop with a write enable saw no clock edge during reset, so
       settings copies, the log and ``apb_irq`` stayed unknown.
     - Moderate
     - Every clock gate's enable includes the reset.
     - Run: four-state simulation (project checks), no control output
       unknown after any of the three resets, 1,480 samples: pass on R33's
       RTL and again on R41b, the current RTL, in which the violation log's
       copy of the result links has no reset (R38), each header link has a
       copy of the link state (R40) and the command fields load a cycle
       before the pulse (R41)
   * - N1
     - The platform's dont-use list bars the scan flops, clock gates and
       small hold cells.
     - Note
     - The flow overrides the list.
     - Runs R01 to R03
   * - N2
     - The southeast slices' header arrival depends on the routing layer,
       about 540 to 560 ps against the 550 ps slice budget.
     - Note
     - The budget is set again from the first top placement: 700 ps for
       every slice's headers, which the slice meets (R08).
     - Run R06 measured 652 to 713 ps at the southeast slices, R19c 648 to
       689 ps at placement; routed (R17, no repair after the tree) 973 to
       1,022 ps against 700 ps. R22, on the slice at the outline of RTL
       freeze with the slice inputs held to their budgets at placement:
       693 and 697 ps at placement, 647 and 648 ps after the tree (met).
       Routed and repaired (R34, on R29's slice and older RTL), every setup
       miss at sign-off and in flat timing is a result of ``u_slice5`` or
       ``u_slice4`` into the east strip, so the southeast headers meet
       their timing. R41b's sign-off meets setup at every corner
       (+23.7 ps at SS, the header links included) and fails only on port
       skew and one router spacing; its flat timing passes at both corners
   * - M1
     - Domain 0 has a multicast base at 0x80_0000_0000 and domain 1 an
       ordinary window at the same address. A domain 1 memory write there hit
       domain 0's group 0, because no multicast setting held a domain.
     - Serious
     - ``MC_CTRL`` holds an enable and a domain, and the range check hits
       only for a port of that domain.
     - Bench ``multicast`` (the domain 1 write routes by its window): pass
       (R05, R41)
   * - M2
     - A group-table write on the separate write port could meet a lookup
       read of the same row on one edge, and a two-port array may return a
       mix of old and new bits.
     - Serious
     - Group writes take the same one-cycle bubble as every other table
       write. The register file model gives unknown data on a collision, and
       the slice asserts after reset that its two ports never meet on a row.
     - Bench ``tables`` (group writes during traffic, old or new vector):
       pass (R05), again with the group table read a cycle later and its
       writes at the fifth edge of a command (R18's RTL), and on the current
       RTL (R41)
   * - M3
     - A wide port spreads its headers over several slices, so a flag write
       in one slice could reach the scheduler before the data write it
       follows, held in another slice's queue.
     - Moderate
     - The interface document (Result link and credits, Ordering) states
       that vectors are ordered only within a link, and requires the
       transaction layer to give tags that show each port's acceptance order
       and the scheduler to restore that order.
     - Bench: order checked within each link. Order across links is an
       integration rule and is not checked by the block.
