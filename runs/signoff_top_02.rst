=================================================
Run signoff_top_02: whole sign-off of the top
=================================================

The whole sign-off ran on the routed top of run top_route_08 with eight jobs
in 79 minutes, DRC taking most of it. It passed 26 checks and failed four.
The report's verdict lines:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 100 s
   PASS  structure    7 of 7 items passed, 145 s
   PASS  design       14 of 14 items passed, 151 s
   PASS  placement    4 of 4 items passed, 160 s
   PASS  bench        16 of 16 items passed, 174 s
   PASS  grid         7 of 7 items passed, 334 s
   PASS  coverage     3 of 3 items passed, 346 s
   FAIL  crossings    3 of 4 items passed, 377 s
   PASS  equiv        6 of 6 items passed, 652 s
   PASS  rtl          6 of 6 items passed, 1011 s
   FAIL  electrical   12 of 13 items passed, 1018 s
   PASS  parasitics   3 of 3 items passed, 1030 s
   FAIL  slack        29 of 36 items passed, 1056 s
   PASS  corners      11 of 11 items passed, 1059 s
   PASS  macros       19 of 19 items passed, 1380 s
   PASS  lvs          7 of 7 items passed, 1656 s
   PASS  power        4 of 4 items passed, 1788 s
   PASS  exceptions   3 of 3 items passed, 2014 s
   PASS  constrained  19 of 19 items passed, 2016 s
   PASS  clocks       16 of 16 items passed, 2016 s
   PASS  sdc          21 of 21 items passed, 2017 s
   PASS  gatesim      24 of 24 items passed, 2266 s
   PASS  ir           2 of 2 items passed, 2532 s
   PASS  routing      6 of 6 items passed, 2896 s
   PASS  mutants      2 of 2 items passed, 3373 s
   PASS  drc          3 of 3 items passed, 4721 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL dei_top (not signed off): 26 passed; failed: crossings, slack, electrical, record; not 

The failing items:

.. code-block:: text

   fail other/rst_n: rst_n, aresetn: matches no crossing that an earlier entry has not taken; see crossings/crossings.tsv (an input that the SDC times as synchronous counts once from names it)
   fail port_buffers: 32 ports meet logic with no buffer or pad between: scan_in[0], scan_in[10], scan_in[11], scan_in[12], scan_in[13] and 27 more
   fail setup/func/SS: -0.033424 ns (at least 0), u_feature.core_target_q[3][7]$_DFF_P_/QN to u_feature.f0_data[44]$_DFFE_PP_/D; 42 of 41915 endpoints miss, by 0.3957 ns in all
   fail hold/func/SS: -0.010237 ns (at least 0), scan_in[3] to u_tile[1].u_tile/scan_in[1]; 2 of 41913 endpoints miss, by 0.01344 ns in all
   fail hold/func/TT: -0.012924 ns (at least 0), scan_in[3] to u_tile[1].u_tile/scan_in[1]; 19 of 41913 endpoints miss, by 0.06049 ns in all
   fail hold/func/FF: -0.017665 ns (at least 0), scan_in[3] to u_tile[1].u_tile/scan_in[1]; 76 of 41913 endpoints miss, by 0.3846 ns in all
   fail hold/shift/SS: -0.010237 ns (at least 0), scan_in[3] to u_tile[1].u_tile/scan_in[1]; 2 of 41886 endpoints miss, by 0.01344 ns in all
   fail hold/shift/TT: -0.012924 ns (at least 0), scan_in[3] to u_tile[1].u_tile/scan_in[1]; 19 of 41886 endpoints miss, by 0.06049 ns in all
   fail hold/shift/FF: -0.017665 ns (at least 0), scan_in[3] to u_tile[1].u_tile/scan_in[1]; 76 of 41886 endpoints miss, by 0.3846 ns in all
   error run: runs/signoff.csv has no row for dei_top: run once with --record, and commit it

Causes
======

* crossings: the configuration held a reset entry for the shift mode, which
  sign-off does not search, so it matched nothing. The entry was removed,
  and the check alone then passed (``--only crossings``, 3 of 3 items).
* electrical: the nets of the tiles' chain ports cross the array on M7 and
  are kept from buffering, so 32 ports meet a tile with no buffer between.
* slack: setup misses by 33.4 ps in the feature unit's F0 registers in the
  west channel. Hold misses by 17.7 ps from ``scan_in`` to the tiles' chain
  inputs, whose timing views ask 47 to 98 ps of hold, in both modes, because
  the unbuffered nets take no hold buffer.
* record: the top has no row in ``runs/signoff.csv`` yet.

Figures
=======

.. code-block:: text

   setup_slack_ns -0.033424          hold_slack_ns -0.017665
   clock_latency_ns 0.4297           port_skew_ns 0.0268    clock_slew_ps 41.3
   ir drop 1.91 % VDD, 2.19 % VSS (at most 2.5), SRAMs at the specification's power
   power_mw 362.4 (TT, workload, tiles at their own run's 9.615 mW)
   drc_violations 0 on 314 of 1,568 windows   lvs pass   levels pass
   mutants 28 of 30 and 20 of 20   lines 100 %   branches 99.8 %
   placed_cells 104,001   utilisation_pct 62.7

DRC judged a sample of the die's windows, as sign-off draws them. A trial
that gave the chain ports their port buffers and kept only the nets between
buffers and tiles on M7 (not kept) placed at -18.7 ps but routed at -98.3 ps
in the feature unit, and the root gate's enable then missed by 94.6 ps from
the receiver's window state, so the next round needs the feature unit's
placement and a copy of ``win_ready`` beside the gate as well.
