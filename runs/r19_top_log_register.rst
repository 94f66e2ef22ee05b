R19: top placement with the violation log's input register
===========================================================

The violation log now registers the result links on entry (RTL change for
R11's worst path, -61 ps at the log's entries). R19 synthesized the top again
and placed it on the routed slice's views (R14) at six threads. R19c repeats
the placement with the log's input registers left out of the hub box.

In R19 the hub box took the 192 new registers in by their names, which pulled
the output registers off their pins: ``vec_tag[92]`` left its register at
126 ps with a 178 ps slew and reached the pin 96 ps late. The box script now
leaves ``u_violation_log.violation*``, ``tag*`` and ``status_code*`` free.
The first try of that exclusion matched nothing, because the database keeps
the netlist's escaped brackets in instance names, so R19b equals R19.

.. image:: images/r19_top_log_register.png
   :width: 400

::

  R19   [INFO FLW-7130] Hub box 194.158, 143.100, 260.921, 199.800 um: 1842 registers and clock gates by name, 5847 cells by connection, 1262 um2.
        setup WNS of the top's own paths -96 ps, at vec_tag[92]
  R19c  [INFO FLW-7130] Hub box 194.158, 143.100, 256.063, 199.800 um: 1650 registers and clock gates by name, 5612 cells by connection, 1170 um2.
        setup WNS of the top's own paths -75 ps, at u_output_stage.vec_ports[326]$_SDFF_PN0_/D
        slice budgets missed: 6 u_slice3 command 492, u_slice4 command 514, u_slice4 config 777,
          u_slice5 command 514, u_slice5 config 777, u_slice7 hdr_ready 255

.. list-table::
   :header-rows: 1

   * - Figure (slow corner, placed)
     - R11
     - R19
     - R19c
   * - The top's own paths
     - -61 ps (log)
     - -96 ps (``vec_tag[92]``)
     - -75 ps (``vec_ports[326]``)
   * - Slice arcs
     - -101 ps
     - -170 ps
     - -162 ps
   * - Command strobes, worst (450 ps)
     - 432 ps
     - 502 ps
     - 514 ps
   * - Configuration data, worst (750 ps)
     - 712 ps
     - 791 ps
     - 777 ps

The log's paths are gone from the worst list. What limits the top now is the
synchronous core reset: from ``u_core_reset_sync.stage[2]`` in the hub it
takes 670 ps of buffering to reach the reset gate of an output register's
data, which the placer put beside the slice's result pins, and 300 ps of wire
remain from there to the register at the east edge. The command strobes and
the configuration data are 30 to 80 ps later than in R11 in every run since
R16, which all use the routed slice's views where R11 used the views after
the slice's tree; the cause was not found.

Open: the placed own-path target (better than -50 ps) is still missed. The
next change is a registered copy of the core reset in each region of the top,
so that no reset path crosses the die in one cycle.
