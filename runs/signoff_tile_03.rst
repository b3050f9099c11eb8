===============================================
Run signoff_tile_03: whole sign-off of the tile
===============================================

The tile's layout is that of run tile_route_02, rebuilt bit for bit by the
flow this session. Its whole sign-off ran again with four jobs and
``--record``, because the locked limits now carry the die-area goal and the
top's RTL, which the tile's bench reads, had changed. It ended SIGNOFF PASS:

.. code-block:: text

   PASS  goals        1 of 1 items passed
   PASS  drc          3 of 3 items passed, 2735 s
   PASS  mutants      2 of 2 items passed, 2821 s
   SIGNOFF PASS dei_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

.. code-block:: text

   setup_slack_ns 0.02837   hold_slack_ns 0.002207   power_mw 9.615
   die_area_um2 7,054.8 (goal 7,060)   utilisation_pct 73.7   ir drop 0.10 %
   mutants 28 of 30 and 18 of 20   lines 100 %   branches 100 %
