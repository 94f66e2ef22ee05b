R02: slice placement with a buffer chain on the queue select
=============================================================

A later placement of the slice, with timing-driven placement keeping none of
its early buffers, missed setup by 307 ps. Every failing path ran from the
local reset register to the skid queue's output registers through one net.

::

    reset_n$_DFF_P_/QN (SDFHx2)           89.10
    ... 6 x BUFx16f                        400.88
    u_queue/_3578_/Y (NAND2x2)             415.35
    u_queue/load_slew10114 ... 10087       1200.14   (27 BUFx2/BUFx3 in series)
    u_queue/res_ports[63]/D                1245.95
    slack                                  -307.20

Diagnosis: the output register's load select (reset or a new head) drives
about 100 registers spread along a row. Slew repair built a chain of buffers
along that row, each stage driving four loads, and setup repair, which runs
before it, never saw the chain.

Fix: the resize stage now runs setup repair, slew repair and setup repair
again, so that the chain is restructured into a tree. The next run (R03)
reached global route with 13 ps of setup to recover.

.. list-table::
   :header-rows: 1

   * - Figure
     - R02
     - R03 at global route
   * - Setup WNS
     - -307 ps
     - -13 ps
   * - Setup TNS
     - -5,620 ps
     - -135 ps
