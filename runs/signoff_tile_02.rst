=========================================================
Run signoff_tile_02: whole sign-off of the tile, passed
=========================================================

The whole sign-off of the tile of run tile_route_02 ran with four jobs in
40 minutes, after the record run had written ``runs/signoff.csv`` and its
pending row was removed. Every check passed or had nothing to judge. The
report's verdict lines:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   N/A   macros       the layout holds no macro
   PASS  placement    4 of 4 items passed, 21 s
   PASS  size         2 of 2 items passed, 42 s
   PASS  structure    6 of 6 items passed, 45 s
   PASS  design       14 of 14 items passed, 90 s
   PASS  equiv        5 of 5 items passed, 153 s
   PASS  lvs          7 of 7 items passed, 162 s
   PASS  grid         7 of 7 items passed, 180 s
   PASS  crossings    2 of 2 items passed, 606 s
   PASS  rtl          6 of 6 items passed, 808 s
   PASS  routing      6 of 6 items passed, 828 s
   PASS  bench        8 of 8 items passed, 936 s
   PASS  coverage     3 of 3 items passed, 946 s
   PASS  electrical   13 of 13 items passed, 1100 s
   PASS  parasitics   3 of 3 items passed, 1103 s
   PASS  corners      11 of 11 items passed, 1104 s
   PASS  slack        30 of 30 items passed, 1105 s
   PASS  power        3 of 3 items passed, 1680 s
   PASS  exceptions   3 of 3 items passed, 1801 s
   PASS  constrained  19 of 19 items passed, 1802 s
   PASS  clocks       10 of 10 items passed, 1802 s
   PASS  sdc          20 of 20 items passed, 1803 s
   PASS  ir           2 of 2 items passed, 1823 s
   PASS  gatesim      10 of 10 items passed, 2023 s
   PASS  drc          3 of 3 items passed, 2288 s
   PASS  mutants      2 of 2 items passed, 2409 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS dei_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, f

The first whole run of this layout, with ``--record``, differed only in its
record check, which failed on the stale pending row.
