R22: top placed on R18's slice with every budget met
====================================================

R22 places the top on R18's views at the outline of RTL freeze (439.776 by
400.14 um), at eight threads, with what R21 decided and one more change that
its first tries called for:

* the 720 output and credit registers are placed in the east strip at their
  pins' height and held fixed through global placement
  (``flow/top/global_place_pre.tcl``, ``flow/top/east_strip.tcl``);
* until the tree is built, every slice input but the scan inputs is held to
  its budget by a path delay that allows for the abstract's setup arc
  (``flow/top/slice_budgets.tcl``);
* once the hub is drawn into its box, the box's and the strip's cells stay
  fixed and the rest is placed once more from where it stands
  (``flow/top/global_place_post.tcl``).

Two tries were stopped and changed the run:

* With the scan inputs held to the slice's 300 ps as well, the placement's
  setup repair ran 5,500 passes at -302 ps on ``u_slice4/scan_in[1]``,
  500 um from the scan pins. Scan data moves only in shift mode, at a tenth
  of the clock, so the scan inputs keep the abstract's arcs.
* The configuration bus then stood at -230 ps on ``u_slice5/cfg_wdata[239]``
  (955 ps against 750 ps): the staging register sits in the hub box, but its
  first inverter stood where global placement had put the register, and five
  buffers of wire (237 ps) joined them. Leaving the bus's registers out of
  the box pulled them to the southeast slices and broke the hub's own paths
  (-401 ps into ``u_register_file.acknowledge``). Placing the rest again
  around the fixed box mends it; the placer's incremental mode does nothing
  here, since every cell is already placed (GPL-0156), so the second pass
  starts from the first's positions (``-skip_initial_place``).

Result (``make top-report TOP_STAGE=3_place``, slow corner, ideal clocks,
placement parasitics, slice inputs held to their budgets)::

  setup WNS 3 ps, TNS 0 ps
  setup WNS of the top's own paths 52 ps, at hdr_ready[3]
  hold WNS -16 ps, TNS -329 ps
  cells 23171, taps and end caps 8521, slices 8

  slice     header 700 hdr_valid 700 command 450 config 750  rst_n 750 credit 600 results 320 cfg_ready 320 hdr_ready 270
  u_slice0         563        525        407        550        355        349        490        600        510
  u_slice1         550        519        417        549        355        348        462        598        473
  u_slice2         566        504        365        640        360        377        593        736        488
  u_slice3         527        524        384        645        360        320        621        735        472
  u_slice4         553        555        417        696        480        495        550        532        422
  u_slice5         559        554        417        696        480        452        472        577        535
  u_slice6         693        679        265        649        355        210        706        520        279
  u_slice7         697        662        345        649        355        183        625        558        294
  slice budgets missed: 0

.. image:: images/r22_top_placed.png
   :width: 400

The worst path is a southeast header, ``hdr_header[991]`` into
``u_slice7``, at 697 ps against its 700 ps budget, along the channel between
r1 and r2. The top's own paths have 52 ps to spare; the worst of them is a
southeast ``hdr_ready`` on its way back along the same channel. The top
floorplan check passes all 74 items, among them the new one that holds the
720 registers in the east strip within eight rows of their pins (its failing
run moves one out and fails, as it must).

.. list-table::
   :header-rows: 1

   * - Figure (slow corner, placed)
     - R20
     - R22
   * - Worst setup slack
     - -168 ps (early pin latency counted twice)
     - +3 ps (slice inputs held to their budgets)
   * - The top's own paths
     - -111 ps
     - +52 ps
   * - Budgets missed
     - 9
     - 0
   * - Cells (taps and end caps apart)
     - 25,616
     - 23,171

What limits the placement now is the southeast headers' route from the west
edge: 350 ps of the period stand outside the pins, and the 230 um along the
row channel take the rest of the 700 ps budget. Hold at placement (-16 ps)
is judged once the tree is built.

After the tree
--------------

The tree builder now takes ``pclk`` in its list of nets (R17's ``pclk``
had no tree), and after the tree ``scan_en`` gets one slew, capacitance and
fanout repair with its case analysis lifted: the functional constraints hold
it at 0, so the resizer had never buffered its 2,578 pins (R17: 117 ns
edges). That repair found 1,597 slew violations in all and inserted 3,876
buffers in 1,513 nets (28,917 cells after the tree). ``make top-report
TOP_STAGE=4_cts``, slow corner,
propagated clocks, placement parasitics::

  setup WNS -2 ps, TNS -2 ps
  setup WNS of the top's own paths -0 ps, at hdr_ready[3]
  hold WNS 7 ps, TNS 0 ps
  slice budgets missed: 10 u_slice0 command 515, u_slice1 command 506, u_slice2 command 499,
    u_slice3 command 503, u_slice4 command 484, u_slice4 config 777, u_slice5 command 484,
    u_slice5 config 778, u_slice6 hdr_ready 260, u_slice7 hdr_ready 263

With propagated clocks the abstract's arcs hold each slice register's own
clock path, and they accept the command strobes and configuration data
later than the budgets do; the two views of that boundary are compared in
the specification (Slice port budgets seen from the top). The global route
with CUGR left 5,540 units of overflow (R17: 8,563), and the detailed route
runs from there.
