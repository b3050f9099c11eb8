=====================================
Casiquiare-DEI CTRL.BYPASS change
=====================================

.. sectnum::

Change
======

CTRL bit 1 (BYPASS) sends a tile with the blend's weight w taken as 0, so its
luma is the fallback's FY. The bit is copied at tile start and travels with
the tile, as ``MOTION_TH`` does. The register map and the cases where requests
meet are in ``doc/interface.rst``, section Revision with CTRL.BYPASS.

The change adds three flip-flops, which the layout ECO maps onto spare cells.
The table gives them with their instances in the synthesized netlist.

====================================== ======= ============================================
Register                               Clock   Instance
====================================== ======= ============================================
``u_control.cfg_bypass``               aclk    ``u_control.cfg_bypass$_DFFE_PP_``
``u_engine.u_sequencer.bypass_copy``   gclk    ``u_engine.u_sequencer.bypass_copy$_DFFE_PP_``
``u_vout.bypass_q``                    clk     ``u_vout.bypass_q$_DFFE_PP_``
====================================== ======= ============================================

The next state of two groups of existing flip-flops changes. The new ``ID``
value and the BYPASS bit of ``CTRL`` change bits 0 and 1 of the read data
register ``u_control.axil_rdata``, and the forced weight changes the 76
partial-product registers of the blend (``u_vout.low_product_q`` and
``u_vout.high_product_q``).

The output unit takes ``bypass_copy`` directly at ``out_start``, without an
output copy in the sequencer. The assertion ``bypass_hold`` in
``dei_sequencer.sv`` checks that the copy does not change between ``finish``
and ``out_start``.

Copies
======

The RTL, model, bench and cases of the project stay as they are. Make copies
them into ``build/eco_bypass/`` and applies the patches of ``rtl/``,
``model/`` and ``tb/`` there. A patch must apply with every hunk in place,
with no fuzz and no offset, or make stops.

The patched generator then writes every case again. Each case gains
``vout_bypass.hex``, the expected beats of its windows with BYPASS set, and
its other files must come out unchanged. The patched model check must pass,
which compares ``vout_bypass.hex`` with the model and checks that Y equals FY
and that chroma, ``tuser`` and ``tlast`` are those of ``vout.hex``.

The patched bench reads its cases from ``build/eco_bypass/tests/cases``. On
loading a case it checks that the first bypassed tile equals FY and FC of
``debug/fallback.hex``.

Bench runs
==========

The patched bench keeps every run of the project's bench and adds the runs in
the table below. A tile is expected blended, bypassed, or either of the two
for all of its beats. A run takes the case ``workload`` unless its row names
another.

============================= ================================================================
Plusargs                      Content
============================= ================================================================
``+test=bypass``              ``ID`` and ``CTRL`` read-back, BYPASS without ENABLE starts no
                              tile, ENABLE and BYPASS in one write; bypassed and blended tiles
                              from idle and back to back, with equal latency and tile interval
``+test=bypass_mid_tile``     BYPASS set inside a blended tile and cleared inside a bypassed
                              one, with the next window waiting, so that each tile starts in
                              the cycle in which the previous tile is handed to the output unit
``+test=bypass_idle``         ``CTRL`` = 3 and then ``CTRL`` = 1 with the engine idle and the
                              root clock gate closed, each followed by a tile. It takes the
                              case ``extremes``, whose tile numbers 0xFFF and 0xAAA set every
                              bit of the output unit's copy of the number
``+test=bypass_reset_axi``    ``aresetn`` inside a bypassed tile: ``CTRL`` reads 0 in the first
                              cycle after it, the tile ends bypassed, the next waits for ENABLE.
                              It takes the case ``complement``, whose layers without ReLU give
                              the requantizers negative products. The reset comes after an odd
                              count of weight words, with lanes 0 to 2 of the last staged with
                              other data, so that a weight request raised by the reset would
                              write a wrong word into the blended tile
``+test=bypass_reset_core``   ``rst_n`` inside a bypassed tile: ``CTRL`` reads 3 in the first
                              cycle after it, beside a ``vin`` beat, and the next tile is
                              bypassed
``+test=bypass_start``        ``CTRL`` = 3 offered from 8 edges before to 4 edges after the
                              window's last beat, the engine idle: each tile is wholly blended
                              or wholly bypassed, early writes bypass it and late ones the tile
                              after, with one change between them
============================= ================================================================

The sign-off design check allows at most twelve runs a bench, and only the
design's own bench counts at a release. ``designs/dei_top_bypass.json``
therefore lists the six runs above with the six base runs that reach the
changed registers (``workload``, ``idle``, ``stalls``, ``reset_core``,
``reset_axi`` and ``axil``). The other six base runs stand in an
``[[extra_bench]]`` of ``signoff/dei_top_bypass.toml``. ``eco-bypass-bench``
runs all eighteen. At release 1.2 three mutants survived the twelve runs and
fell only to those six (run signoff_top_bypass_02): ``u_vout.tile_q[5]`` stuck
at 0 (``extremes``), a requantizer product bit of tile 4 stuck at 0
(``complement``) and the weight request receiver's ``sender_settled`` stuck at
1 (``toggle_reset``). The cases and the staged lanes of ``bypass_idle`` and
``bypass_reset_axi`` give the twelve runs the same reach.

Faults
======

Each patch of ``faults/`` is applied to a copy of the patched RTL, and names
the run that must fail and what must report it. The table lists them.

==================== ============================ ==========================================
Fault                Run                          Reported by
==================== ============================ ==========================================
``never_copied``     ``+test=bypass``             the first beat of a bypassed tile
``late_copy``        ``+test=bypass_mid_tile``    the first beat of the blended tile before
                                                  the write, which takes the next tile's bit
``reset_kept``       ``+test=bypass_reset_axi``   the ``CTRL`` read after ``aresetn``
``copied_at_finish`` ``+test=bypass_mid_tile``    the assertion ``bypass_hold``
==================== ============================ ==========================================

Targets
=======

The make targets are listed below, each run from the project's root. The
simulator command comes from ``tools/``.

=========================== ======================================================================
Target                      Result
=========================== ======================================================================
``eco-bypass-sources``      the copies; fails unless the patches apply, the base cases come out
                            unchanged and the model check passes
``eco-bypass-bench``        fails unless every run passes and ``test=workload`` prints
                            ``tile_cycles`` of at most 7,500
``eco-bypass-bench-faults`` fails unless each fault's run passes on the patched copy and fails
                            with the fault, reported as its patch says
``eco-bypass-synth``        ``build/eco_bypass/1_synth/dei_top.v``, synthesized as the top
=========================== ======================================================================

Like the top's synthesis, ``eco-bypass-synth`` depends on the tile's slow
Liberty view, so a tile whose layout stages are out of date is built again
first. ``make -o build/tile/views/dei_tile_ss.lib eco-bypass-synth`` takes the
view as it stands.
