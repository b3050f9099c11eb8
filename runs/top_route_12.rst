===================================================
Run top_route_12: the layout for the whole sign-off
===================================================

Cause
=====

The whole sign-off started on run top_route_11 (stopped once its slack and
electrical checks had failed) found two misses that the flow's reports did
not show:

.. code-block:: text

   fail slew/func/SS: 17 pins over; worst _056874_/A 1.663 ns (at most 0.32)
   fail hold/func/FF: -0.00818 ns, vin_tdata[68] to u_vin.beat_data_q[68]/D; 40 of 41915 endpoints

The first is one net from ``scan_mode`` to the reset bypass gates of all
units, driven by one inverter across the die. The test ports are held
constant at placement, so no stage buffered it once they were freed. The
second comes from the reference register of the port budgets: the flow
times both corners in one session, where the budgets' reference is the
register nearest the mean at both corners, while sign-off times one corner a
session and takes another register, up to 13 ps apart at FF.

Fixes
=====

* The clock stage runs ``repair_design`` once the test ports are free.
* The clock, routing and ECO stages time every input's minimum delay 15 ps
  earlier than its budget (``SDC_INPUT_HOLD_MARGIN``, which sign-off and the
  views leave unset), and the ECO aims 8 ps over setup.
* With those, the functional-mode budget of tile 4's chain input missed by
  0.75 ps at SS alone. Stronger chain buffers made it worse (-1.3 ps when
  repair sized them back, -5.5 ps when kept at ``BUFx16f``), because each
  loads the span before it. The ECO now takes out the pin buffer of each of
  the lower row's eight chain inputs, so that the row channel's repeater
  drives the tile's pin over the tile, and frees that net for hold repair.

Result
======

The placement and clock trees are those of run top_route_11. The table
gives the flow's figures at SS, and those of sessions with one corner
alone, as sign-off times.

================================= ============ ============
Figure                            top_route_11 top_route_12
================================= ============ ============
Routed setup (ps)                 -4.1         -23.7
ECO setup / hold (ps)             +3.6 / +4.9  +7.8 / +5.3
SS alone, worst setup (ps)        +1.1         +7.5
FF alone, worst hold (ps)         -8.2         +5.3
Slew violations                   17 pins      0
Global route overflow (edges)     403          321
Router violations after the ECO   0            0
================================= ============ ============

The routed setup before the ECO is worse, because the margin on the inputs'
hold pads more paths at routing, and the ECO takes it back. The ECO added or
resized 452 cells, removed 255 and rerouted 407 nets. Global routing still
leaves 321 gcell edges over the adjusted capacity, by one track each, over
the south banks of bands 6 and 5. This layout went to the whole sign-off as
run signoff_top_03, which missed hold by 1.5 ps and was stopped.
