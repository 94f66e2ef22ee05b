R26: slice with the route bits masked after R2, scan chains in leaf order and the Vt plan
========================================================================================

R26 is a full slice run, synthesis to the routed and filled base, with three
changes that R18's and R24's reports called for. Eight threads. It ran
before its post-route repair and is not kept: it showed that the flow's SDC
gave ``scan_en`` a 1 ns setup target, which R27 removes.

Causes and fixes
----------------

*Header decode into R2.* R18's worst path ran from ``u_input/header[106]``
to ``u_input/lookup[56]`` (the ``implicit`` route bit), with about 500 ps of
wire. The R1 header flops sit at the west pins (x 2 to 10 um), the window
SRAM takes x 23 to 56 um over the full height, and the route bits of R2 sit
at x 59 to 114 um beside their loads. The violation was formed near the
route bits (x 113 um), went back to an AND at x 70 um where the placer had
put it beside the bit's other inputs, and came east again::

  u_input/_5211_   OA211x2  ( 63.2, 43.7)   t=648
  u_input/_5218_   OR5x1    (113.0, 37.8)   t=926
  u_input/_5220_   AND4x2   ( 69.7, 40.2)   t=1154
  u_input/lookup[56]        (111.7, 39.7)   slack -14.6 ps (R24)

R2 now holds the route bits as decoded, beside the violation, and masks
them as they leave R2. The path ends at the violation flop, and the route
bits' paths lose the return trip. The bench and the top's mutants pass on
the change.

*Hold buffers.* R24 had 3,462 hold buffers (309 um2, 10.3% of cell area),
and 2,822 of them fed scan inputs. A chain stitched by place crosses clock
leaves at almost every link, and a link between leaves sees their skew
against a clock-to-QN of 30 ps at FF. After the tree the chains are now
linked again in leaf order (355 leaf changes in 2,940 links).

*Threshold voltages.* SLVT was barred from every repair but the one right
after the tree. From the tree on it is now open to logic and buffers, while
flops, latches, clock gates and clock inverters stay LVT and RVT.

Results
-------

Figures from the routed base before any post-route repair, read with the
functional sign-off constraints and the flow's extracted parasitics (the
project's own timing session) and the project checks:

.. list-table::
   :header-rows: 1

   * - Figure
     - R18 base
     - R24 (after its repair)
     - R26 base
   * - Setup WNS, SS
     - -108 ps, 20 endpoints
     - -14.6 ps, 5 endpoints
     - -27.8 ps, 59 endpoints
   * - Hold WNS, FF
     - +12.5 ps
     - -6.4 ps
     - +2.9 ps
   * - Pins over 100 ps of slew, SS
     - 7
     - 72
     - 0
   * - Hold buffers by name (on scan inputs)
     - not counted
     - 3,462 (2,822)
     - 801 (287)
   * - Hold-buffer share (project check)
     - not run
     - 9.4%
     - 1.8%
   * - SLVT cells (project check)
     - not run
     - 0.4%
     - 0.6% (115)
   * - Standard-cell leakage, SS
     - not measured
     - 174 uW
     - 173 uW
   * - Utilization (project check)
     - 52.1%
     - 53.0%
     - 50.8%

The worst setup endpoints are now input-port paths held to their budgets
(``u_input/port_select``, ``u_queue/reserved``, ``u_config/station``) and
``u_match/match[1]``; the header decode is no longer among them. The
detailed route ended with no violation. Scan flush passes on all four
chains (2,940 flops, 1,738 shift cycles).

.. image:: images/r26_slice_base.png
   :width: 600

What it showed
--------------

The flow's own final report read -95.8 ps, on ``scan_en`` into the SE pins
of ``u_queue``: the flow's SDC gave ``scan_en`` an input delay of 0 at
1 GHz although its comment says the tree gets no 1 ns target. ``scan_en``
is a constant in func and changes with the clock at 10 ns in shift, so
sign-off never times it at 1 ns, but every repair of the flow spent itself
on a chain of 20 buffers along the SE pins. R27 gives it the 10 ns of the
shift mode and runs the slice again. Sign-off was not run on R26.
