===================================================
Run flat_timing_01: the flat port budgets and timer
===================================================

Cause
=====

Flat timing of the layout of run top_route_13 missed setup by 33.7 ps at SS
on port paths alone, 82 endpoints, while the top's sign-off passed the same
ports with +16.8 ps at worst (run signoff_top_04). Two differences between
the flat session and sign-off made the gap.

The committed constraints place the port budgets against the register nearest
the mean clock arrival, as the sign-off command's helper picks it. Sign-off
times the top with the tiles as macros, so the mean is that of the top's
17,555 ``clk`` registers. The flat design adds the tiles' 58,568 registers
(7,321 a tile), whose clocks arrive about 30 ps earlier, and the budgets moved with them.
Taking the top's own registers alone lifted the worst path from -33.7 to
-26.4 ps.

The rest came from the timer. With the same netlist, constraints and sign-off's
own parasitics, the router's timer gave ``vin_tready`` -24.2 ps and OpenSTA,
the timer that sign-off runs, +35.4 ps, where sign-off gave +35.1 ps. The
router counts an output's setup budget from the reference register's early
clock arrival (372 ps), OpenSTA from its late arrival (432 ps). The two
differ by the OCV spread of the reference's clock path.

.. code-block:: text

   router   u_fallback...current_luma_2q[9]/CLK  1112.36  (reference, early)   slack -24.23
   OpenSTA  u_fallback...vertical_chroma_q[6]/CLK 1172.02  (reference, late)   slack +35.40

Fix
===

The flat session reads a copy of the constraints in which the helper's call
is replaced by the same choice among the top's own registers, and records the
register, the count and the mean. Flat timing runs in OpenSTA, two sessions at
a time. The other measurements stay in the router. Both changes concern the
check alone: the layout, the constraints and the budgets are unchanged.

Result
======

The table gives the flat figures of the same layout before and after.

================================== =============== ===============
Figure                             before          after
================================== =============== ===============
Setup, func, SS (ps)               -33.7           +11.7
Failing endpoints, func, SS        82              0
Hold, func, FF (ps)                +4.8            +4.8
Setup across tile edges, SS (ps)   -26.6 (output)  +11.7
Hold across tile edges, FF (ps)    +16.4           +23.9
Setup, shift, SS (ps)              not kept        +669.6
Hold, shift, FF (ps)               not kept        +4.8
Registers without a clock          not counted     0
Reference register, clk, SS        every register  top's own
================================== =============== ===============

In the shift mode ``scan_mode`` holds every clock gate's test enable at 1,
and OpenSTA then passes no clock edge through the gate. In the first OpenSTA
sessions of the shift mode only 3,096 of the top's 17,555 registers, those on
the free tree, had a clock, and no tile register was timed, while the
check still passed. The router's timer had passed the clock. The flat session
now holds the 145 gates' test enables at 0, which passes the clock as on the
die, and fails when any register is left without a clock arrival. With that,
all registers are clocked in both modes.

The worst setup path is now a register path out of a tile, tile 6's
``res_valid`` into its feeder's hold register. The worst hold path lies
inside each tile (a scan path, +4.8 ps), as before.
