R21: output registers moved into the east strip after global placement
=====================================================================

R21 places the top on R18's views at the outline of RTL freeze, at eight
threads, with three changes from R20:

* the 704 result field registers (``vec_ports``, ``vec_tag``,
  ``vec_status``) take no reset (specification, Clocks and resets), so the
  core reset no longer fans out to them;
* after global placement, ``flow/top/east_strip.tcl`` moved the 720 output
  and credit registers into the east strip at their pins' height;
* the slices' clock pins take no latency before the tree.

The last change follows a probe of R20. With ideal clocks OpenSTA clocks a
slice's registers at the ideal edge itself: it takes the slice's clock tree
out of the abstract's arcs, and reports that as ``macro clock tree delay``.
The early pin latency that the flow gave the slices (``slice_early_clock``,
-271 ps) therefore counted the insertion twice, and the placement repair saw
every slice input 271 ps later and every slice output 271 ps earlier than
they are. The same path in R20 with and without that latency::

  with -271 ps at u_slice6/clk:  u_slice6/hdr_header[38]  required 544  arrival 709  slack -165
  without:                       u_slice6/hdr_header[38]  required 814  arrival 709  slack +105
  with -271 ps at u_slice7/clk:  hdr_ready[7] from u_slice7  arrival 319  slack +301
  without:                       hdr_ready[7] from u_slice7  arrival 590  slack  +30

Without it, R20 has 35 violating endpoints, all the top's own (-111 ps).

Result::

  Slow corner (WC), 3_place, ideal clocks, placement parasitics
  setup WNS -142 ps, TNS -17223 ps
  setup WNS of the top's own paths -142 ps, at vec_ports[375]
  slice budgets missed: 22 ... u_slice4 config 1012 ... u_slice5 command 666 ...
    u_slice6 header 809 ... u_slice7 hdr_valid 835 ...

.. image:: images/r21_top_strip_after_gpl.png
   :width: 400

Two causes, both read from the paths:

* The registers moved, but their output inverters (the scan flop has only
  QN) stayed where global placement had put them, so the path from a
  register to its pin crossed the die and came back: ``vec_ports[375]`` runs
  through 66 fF and 51 fF of wire (284 ps in one buffer) to its inverter and
  back to the strip. 216 endpoints, all result ports, miss by more than
  20 ps.
* With the slice inputs timed by the abstract's arcs, the repair left the
  configuration and command buses slow. The arcs are not exact before the
  tree: OpenSTA takes one figure, the slice's shortest clock tree path
  (227 ps), out of every input's setup arc, so a register deeper in the
  slice's tree gets time that it does not have. R18's configuration
  registers need their data by 803 ps (750 ps budget and 53 ps of slack in
  the slice's own timing), where the abstract asks for 919 ps.

Decided: the strip's registers are placed and fixed before global placement,
so that the placer puts their inverters and buffers around them, and until
the tree is built every slice input is held to its budget by a path delay
that takes the abstract's setup arc into account
(``flow/top/slice_budgets.tcl``). Outputs keep the abstract's arcs, which
match the slice's own timing within a few ps (``cfg_ready`` 132 ps against
133 ps, ``hdr_ready`` 184 ps against 188 ps). R22 repeats the placement with
both.
