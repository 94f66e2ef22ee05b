R15: top clock tree on the routed slice's views, global route with lower layer adjustments
==========================================================================================

R15 took R11's placement, with the views of the routed slice (R14) in place
of the views after its tree, through the clock tree and into global routing.
The clock balance had stopped on its first run: it looked nets up in the
database by the timer's names, which escape the brackets of the flattened
modules' nets differently, so it now finds them through the timer. It then
brought the gated registers to within 10 ps of the ungated ones in six
rounds, and the slices' registers to 2 ps of the top's in two. Hold repair
inserted 1,926 buffers.

::

    [INFO FLW-7160] Gated registers -47 ps after the ungated ones.
    [INFO FLW-7160] Gated registers -10 ps after the ungated ones.
    [INFO FLW-7162] Slice registers 40 ps after the top's registers.
    [INFO FLW-7162] Slice registers 2 ps after the top's registers.

Global routing used adjustments of 0.2 on M3 and M4, 0.15 on M5 and M6 and
0.05 on M7 in place of the stock 0.5, because R12 had left M7 at 8% while M3
overflowed. After 25 minutes it was still in the router's extra iterations
against overflow, as R12 had been, and it was stopped. The log of this run
was cut short when a second copy of the step was started by mistake and
stopped, so its overflow figure was not kept. The overflow sits where the
west slices' results and the configuration bus share the central channel,
which lower adjustments alone do not widen. The next pass starts from the
outline derived at RTL freeze, whose wider slices also widen W, and from a
channel plan that puts the west results on M7 over the slices.

Unchecked: detailed routing, GDS and sign-off of the top.
