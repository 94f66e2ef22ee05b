R05: top-level bench, coverage and mutants
===========================================

``signoff run signoff/irt_top.toml --only lock,design,bench,coverage,mutants``
on the full RTL, with the reference model's case sets.

The first runs of the bench failed all twelve runs on two design faults. The
slices finished their clear two cycles before ``vec_link_up`` rose, so
``hdr_ready`` was high while the link was down, and a read of ``LOG_DATA`` on
an empty log popped an entry that arrived in the same cycle. The top now
holds the header links closed while ``vec_link_up`` is low, and a log read
pops only an entry that it returned.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Bench runs passing
     - 0 of 12
     - 12 of 12
   * - Headers per 1,000 cycles, all links
     - 8,000
     - 8,000
   * - Header accept to vector valid
     - 6 cycles
     - 6 cycles
   * - Coverage, lines and branches
     - not run
     - PASS
   * - Mutants
     - not run
     - PASS, survivors 13, 21, 102, 110
   * - Mutants after the new tests
     -
     - PASS, survivors 102 and 110

Survivor 102 (a partition setting's clock gate in one slice opening one cycle
early) changes only when a setting lands within the window in which the
interface allows the old or the new value, so no port-level test can see it.
Survivor 110 (the register file's command capture) needs an APB reset timed
to the one cycle before the clear ends, and has no test yet.
