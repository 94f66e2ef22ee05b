R18: slice at the outline of RTL freeze, with the group table read a cycle later
================================================================================

R18 is the slice's first pass at the outline derived at RTL freeze (204.768 by
57.24 um, 52% of R08's placed area) and with the one slice change that R14
called for: the group number is registered in R2 and the table is read a
cycle later, the subtraction of the base group in cycle 2. ``make
slice-final SLICE_WORK=build/slice_r18`` and ``signoff run
signoff/irt_slice.toml -j 4 -D work=build/slice_r18``. The top still reads
the views of R14, so R18 is signed off at its own level only.

.. image:: images/r18_slice_routed.png
   :width: 600

Twenty-four checks pass, among them hold at every corner (+12.5 ps at FF),
DRC with no violation, LVS, equivalence, gate-level simulation, IR drop
(1.15%) and mutants (28 of 30). The group table's paths are no longer in
the report. The wider core puts the extra 26.7 um east of the bus tables,
where it stays lightly used, and two other things got worse::

  FAIL  clocks   slew/func/TT 79.858 ps (at most 60), u_config/write_data[254]$_SDFF_PN0_/CLK; 16 of 2940 pins over
  OPEN  slack    setup/func/SS -0.1083 ns (at least 0), u_input/header[53]$_SDFF_PN0_/QN to u_input/lookup[60]$_SDFF_PN0_/D;
                 20 of 6417 endpoints miss, by 0.4062 ns in all
  OPEN  electrical  slew/func/SS 7 pins over; worst clkbuf_leaf_37_clk_regs/A 0.1139 ns, res_ports[51] 0.113 ns

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - R14, 178.038 um
     - R18, 204.768 um
   * - Setup WNS, SS
     - -96 ps, 13 endpoints (group address)
     - -108 ps, 20 endpoints (header decode into R2)
   * - Hold WNS
     - +5.7 ps (FF)
     - +12.5 ps (FF)
   * - Clock slew at the registers
     - 35.6 ps
     - 79.9 ps (16 pins over 60 ps)
   * - Clock skew, port skew
     - 85 ps, 40 ps
     - 72 ps, 37 ps
   * - Utilization (cells, taps, SRAMs)
     - 60.2%
     - 52.1%
   * - Placed cells, cell area
     - 19,813, 2,925 um2
     - 19,529, 2,908 um2
   * - Wire length
     - 144,541 um
     - 153,439 um
   * - Power
     - 34.0 mW
     - 34.1 mW

The new worst path runs from the header registers at the west edge through
the decode into R2 (``u_input/lookup``). At placement the same decode paths
had 36 ps of slack on R14's outline and 4 ps on the new one, so the longer
core costs them wire. The pins over the clock slew limit are configuration
write-data registers, which sit along the south edge of the wider core, so
their leaf nets are longer; the tree was not examined further. The
record check fails only because the outline changed (die, core and wire
length against the figures recorded from R14).

Not done: the slice's views were not written for R18, so the top still runs
on R14's, and no ECO round was tried on R18.
