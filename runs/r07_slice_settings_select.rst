R07: slice placement with the settings select at the header pins
=================================================================

R04 left 20 ps of setup open on four endpoints of cycle 1, all starting at
the port code in R1 and running through the eight-way select of the ingress
port's settings into the route kind and the checks. The top's first placement
(R06) also showed that the southeast headers arrive about 150 ps after the
slice's 550 ps header budget, so the header budget went to 700 ps and the
configuration budget to 750 ps in the same change.

The first fix moved the select in front of R1, so that R1 took the selected
settings from ``hdr_port_class``. At the new budget that path missed by
238 ps at placement: the three select bits fan out to every settings bit,
and the buffer tree alone took about 300 ps from the west pins.

::

    700.00  700.00 v input external delay
     41.99  746.35 v input413/Y (BUFx8_ASAP7_75t_R)
    ...      (six buffers, fanout 14 to 21)
     40.58 1030.26 v u_input/load_slew11711/Y (BUFx12_ASAP7_75t_L)
    ...      (four gates of the select)
             1179.81 v u_input/settings[5]$_SDFF_PN0_/D
    -238.21  slack (VIOLATED)

The select went back to cycle 1, where it has the whole cycle, and R1 now
holds the port as a one-hot code beside the binary one, so that the select is
one AND-OR level and the decode sits in front of R1 with three bits of
fanout. The run was stopped after placement, and its successor (R08) was
restarted twice. With ``scan_en`` at the configuration bus's 750 ps, the
flow's timing-driven repair built its 2,937-pin scan enable tree against a
1 ns setup target (-249 ps on the queue's SE pins). ``scan_en`` is static in
both modes, so the flow's constraints now give it no setup budget and keep
its hold repair. Then, after the clock tree, the command strobes missed the
capture registers' clock gate by 154 ps at 750 ps: the gate sits near the
root of the tree, sees the clock about 190 ps before the registers and asks
66 ps of setup. The three strobes now have a budget of 450 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - R04
     - R07
   * - Header budget
     - 550 ps
     - 700 ps
   * - Worst setup at placement
     - -20 ps (sign-off, cycle 1)
     - -238 ps (header pin to R1)
