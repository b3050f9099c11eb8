=====================================
Casiquiare-DEI design review
=====================================

.. sectnum::

Findings
========

The architecture was reviewed before design work by working concrete cases
through it: ordinary operation, limits and mode changes, and the budgets. A
second review of the plan added four cases (S1 to S4). The table gives each
failing case, its severity, the fix that the specification now carries, and
the test or run that covers it. Bench runs are named by their plusargs
(``test=workload`` and so on).

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - In plain lockstep, D1's bands 1 and 2 read bank B2 in the same cycle
       for all 192 cycles of a group (bands 4 and 5 on B4 alike).
     - serious
     - Odd bands take the upsampled group first and even bands the skip
       group first.
     - Bank-schedule check of the reference model for every layer; RTL
       assertion of one request per bank per cycle in every bench run.
   * - R2
     - The macros have no write mask, so H1's second pass erases the first
       pass's channels of the same word; the kit's models OR writes and hide
       it.
     - serious
     - Hold registers for DN, D1, E1 and HEAD; read-modify-write for H1's
       second pass; the project's macro models replace the word.
     - ``test=workload`` against the model, with the project's models.
   * - R3
     - With an 18-cycle pipeline after the last read, H1's result is written
       35 cycles after its first read.
     - serious
     - Latency counts from the first read; 14 cycles from the last read to
       the write, 31 for H1.
     - RTL assertions of 14 cycles after the last read and at most 32 after
       the first, in every bench run.
   * - R4
     - HEAD saturated w to INT8, so a requantized w of 20 became 4 after
       truncation (Y = 600 in place of 875).
     - serious
     - A per-channel 4-bit saturation (SAT4), set for w.
     - ``test=extremes`` (w above 15 and below 0).
   * - R5
     - Weight writes are accepted only while idle, when the root gate has
       stopped the weight path's clock, so they were lost.
     - serious
     - The gate enable includes a pending weight, scale or layer-table
       write.
     - ``test=axil`` (weight load with the gate off, then a tile).
   * - R6
     - During ``rst_n`` the gate was off, so the gated logic never saw its
       synchronous reset.
     - serious
     - The gate is held open during the core reset and 4 cycles after it.
     - Gate-level simulation from random starts; the four-state simulation.
   * - R7
     - A one-cycle ``clk`` pulse is missed by ``aclk`` on one phase in two,
       and an ``aclk`` strobe is counted twice by ``clk``.
     - serious
     - Events cross as toggles, taken once.
     - ``test=phase``.
   * - R8
     - After ``rst_n`` at beat 200 a count-framed receiver joins two halves
       of different windows and stays shifted.
     - serious
     - Framing by ``tuser`` and ``tlast``, dropping beats until a start beat,
       dropping malformed windows with a sticky status bit.
     - ``test=reset_core``, ``test=malformed``.
   * - R9
     - An enable flip-flop on a balanced leaf gives about -106 ps of gating
       slack at the root gate.
     - serious
     - The enable flip-flop sits beside the gate on the root clock, fed by
       copies of busy and ``win_ready`` that are held beside it. As built it
       registers the demand and opens the gate a cycle later, which loses
       nothing because every request into the gated units is a held level.
     - Sign-off gating slack at both corners; the insertion script.
   * - R10
     - At about 2.5 W/mm2 the top needs about 2.0% of drop, over a 2% share.
     - serious
     - 2.5% at the top and 0.5% in the tile, feed points under each pad,
       M8 and M9 widened over the west column and the stripes.
     - Sign-off ``ir`` check at both levels.
   * - R11
     - A 104 x 69 um tile at 70% leaves too little area for its scan flops.
     - minor
     - About 112 x 75 um, redone from the first synthesis.
     - First placement's utilization at both levels.
   * - R12
     - 1,344 F0 words written one band at a time take at least 1,344
       cycles.
     - minor
     - The feature unit writes up to four bands a cycle.
     - ``FIGURE tile_cycles`` of ``test=workload``.
   * - R13
     - Reading S once a pixel takes 768 reads for 192 beats.
     - minor
     - HEAD packs four pixels' r and w in one S word.
     - ``FIGURE tile_cycles`` of ``test=workload``.
   * - S1
     - Nothing at the port tells the block the parity of the current field,
       so every second frame is woven one row off.
     - serious
     - ``vin_tuser[1]`` carries the parity on the first beat, stored with
       the window and used by the feature unit and the fallback.
     - ``test=parity`` (two windows, opposite parity).
   * - S2
     - A reset of one clock domain alone flips a toggle on one side only,
       so the other side sees a false event after an odd number of events.
     - serious
     - While either side is in reset the receiver's copy follows the toggle
       and raises no event.
     - ``test=toggle_reset`` (each reset after odd and even counts).
   * - S3
     - A dropped window or tile leaves the scaler counting tiles, so every
       later tile lands 48 pixels off.
     - serious
     - ``vin_tuser[13:2]`` carries a tile number that returns on
       ``vout_tuser[12:1]``.
     - ``test=malformed`` and ``test=reset_core`` check the numbers of the
       tiles that follow.
   * - S4
     - In H1 with natural row-tap order, bank 2 gets four reads in three
       cycles (bands 1, 2 and 3), and opposite group order does not help.
     - serious
     - Bands 1 and 5 run with the even bands' first row and bands 3 and 7
       with their second, and bands 2 and 6 read their row taps in a
       rotated order.
     - Bank-schedule check of the reference model; RTL assertion of one
       request per bank per cycle.

Bank read select
================

The bank read select came after the review above: each bank registers, for
each of its three readers, only the macro word that the reader asked for,
the macro wrappers lose their read register, and each feeder picks among
three words in place of nine. It was reviewed by working the cases of the
table through the specification's bank layout, feeder and schedule sections
and the RTL, and by running the engine bench against the RTL before and after
the change with the per-cycle traces of every band compared. The engine
bench ran one, two and three tiles, and 48 core resets at 12 points of E1,
DN, H1, D1 and HEAD, each of 1, 2, 3 and 40 cycles. A directed bench of one
bank and a scoreboard of every reader's word (about 58,600 reads and 197,000
cycles without a read) ran beside it. The traces of the old and the new RTL
were equal in every run, and the scoreboard found no error.

The table gives each case, with its result. Only B8 failed, and the change
did not cause it: the RTL before the change fired the same assertions the
same number of times.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Item
     - Case
     - Severity
     - Result, and fix or reason for none
     - Covered by
   * - B1
     - Two readers ask one bank in the same cycle, on different macros (D1
       puts bands k and k + 1 on B and S of one bank 768 times a tile).
     - none
     - Each macro has its own address and enable, and each reader's
       register takes the word of its own delayed select.
     - ``test=workload``; engine bench (D1); engine faults that let any
       reader's B or S request select the macro for every reader.
   * - B2
     - Two readers ask the same macro of one bank in the same cycle.
     - none
     - The addresses would be ORed, as before the change. The schedule never
       does it.
     - Bank-schedule check of the reference model; RTL assertion of one
       request per macro per cycle in every bench run (R1).
   * - B3
     - Band 0 has no reader below it and band 7 none above it.
     - none
     - The engine ties an absent reader's request and word to zero. Its
       select registers stay at zero, and synthesis drops its read register.
       The feeder sends band 0 down or band 7 up only on a padded tap,
       without a read.
     - Engine bench; the scoreboard counted no request to an absent band.
   * - B4
     - A core reset while a read is in flight.
     - none
     - The select registers shift every cycle and hold nothing older than
       two cycles. The feeder's pick registers are reset, so a word that
       arrives during or after the reset is never picked.
     - Engine bench with core resets of 1 to 40 cycles (``make
       engine-bench`` runs three short ones).
   * - B5
     - The first read after a reset.
     - none
     - Requests are gated by the feeder's reset read enable, and the first
       pick follows the first request by the same three cycles.
     - Engine bench; the directed bank bench of the review.
   * - B6
     - An S read of the output unit during a weight load, and an S read
       beside a reader's B read.
     - none
     - The output unit's S read never enters the readers' selects, and
       ``rdata_s`` is registered apart.
     - ``test=workload``; engine bench (output unit's S reads overlap the
       next tile's E1 weight load).
   * - B7
     - The macro's output, no longer registered in the wrapper, sampled
       later than one cycle after the read.
     - none
     - Only the bank's reader registers, ``rdata_s`` and ``merge_data``
       sample it, each at the edge after the macro's read edge.
     - Engine fault that moves the select one cycle early; engine fault
       that takes the merge word from the high half.
   * - B8
     - A core reset of 1 to 3 cycles inside the window of the feeder's
       latency assertions.
     - minor
     - The assertions fired in every band, although the results were
       right, because each looked at the reset only in the cycle N back. A
       count of edges in a row without reset now guards each of them.
     - ``make engine-bench`` runs of one-, two- and three-cycle core resets
       in E1, H1 and D1.
   * - B9
     - A fault that lets any reader's A request select the A macro for
       every reader.
     - none
     - No output changed, because no layer reads A beside another macro of
       the same band and the feeder discards the word. The engine bench
       missed it, so it now checks every reader's word against the macro
       word asked for, and zero without a request.
     - Engine bench's reader check; engine faults of the A, B and S selects.

Spare cells and the bypass change
=================================

The plan of release 1.2 (spare cells in both levels' base layers, and
CTRL.BYPASS made on the routed top in metal only) was reviewed before it was
built, by working its cases through the specification, the interface
specification and the top's flow. The table gives the findings, each with its
fix and the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 26 8 32 28

   * - Row
     - Case
     - Severity
     - Fix
     - Covered by
   * - E1
     - Spare flip-flops on the wrong branch. Only the control unit is on
       aclk, so a gated spare for BYPASS is never clocked while the engine
       is idle, and CTRL = 3 sets ENABLE but not BYPASS. A free-clk or aclk
       spare in place of another branch fails equivalence or misses the
       one-cycle start.
     - serious
     - The clusters within 60 um of the control unit hold two aclk
       flip-flops, every other top cluster a gated and a free one, and the
       patch writes each new register on its spare's branch (``cfg_bypass``
       on aclk, ``bypass_copy`` on the gated clk, ``bypass_q`` on clk).
     - Equivalence in the sign-off of ``dei_top_bypass`` and ``make
       equiv-bypass``; bench run ``+test=bypass_idle`` (CTRL = 3 with the
       engine idle and the root gate closed); floorplan check item ``spare
       branches``.
   * - E2
     - The frozen check compares the change with a rebuild, not the
       release. Routed databases are not committed, so a later flow change
       that moves one cell would let the change pass against base layers
       that were never made.
     - serious
     - The base layers of release 1.2 are committed as digests
       (``flow/digest/``), and the ECO stage's first step fails when the
       rebuilt start differs from them.
     - ``make eco-bypass-start``, and ``make eco-bypass-start-faults``,
       which moves one cell of the start by a site and is refused.
   * - E3
     - The router moves untouched nets and clock trunks, and top hold at FF
       is +5.4 ps with no cell to add.
     - minor
     - The ECO route makes every other net special wire and routes the
       touched nets alone, then checks that no other net changed. Hold is
       repaired with spares alone: the aclk to gated-clk copy of BYPASS,
       which read +4.3 ps on its first route, passes a spare hold buffer.
     - ``make eco-bypass-wiring`` (only the touched nets differ, nothing on
       V7 to M9); the sign-off's frozen figures and hold of
       ``dei_top_bypass``.
   * - E4
     - The top's chains are stitched between its two placements, so spares
       added after the last one are unscanned, and spares added before it
       are moved.
     - minor
     - Spares are placed and fixed after the timing-driven placement, and
       each top spare flip-flop is spliced into its clock's chain beside its
       nearest neighbour before repair. The tile's spares join its chains
       when they are stitched after the clock tree. A first layout spliced
       a gated and a free spare of one cluster after the same neighbour and
       forked a chain; a neighbour that already leads to a spare is no
       longer taken.
     - Scan shift simulation through every chain, on the base and on the
       changed top (``make scan-shift-top``, ``make signoff-checks-bypass``).
   * - E5
     - The kit has no MUX2 and its scan flip-flop has QN alone, so the
       change takes about thirty gates, 16 to force w alone, which would
       empty the two-input gates of the cluster beside the output unit.
     - minor
     - AO22 and AOI22 are in the mix, the count of each kind is stated, and
       one extra cluster of 16 OR2 sits beside the blend registers.
     - The ECO stage's report of the spares it used
       (``build/eco_bypass/logs/8_connect.log``, excerpted in the run record).
   * - E6
     - A CTRL write meeting a tile start; either reset alone with a bypassed
       tile in flight; the gate open whenever a copy is taken; three
       flip-flops sufficing; Y = FY at w = 0; scan mode; utilization; idle
       power; IR drop and insertion.
     - none
     - Sound on review. The copy at tile start and the copy at
       ``out_start`` are flop to flop, so a tile takes the old or the new
       value throughout.
     - Bench runs ``+test=bypass_start``, ``+test=bypass_reset_axi``,
       ``+test=bypass_reset_core`` and ``+test=bypass_mid_tile``; the
       assertion ``bypass_hold``; the sign-off of ``dei_top_bypass`` and its
       own checks.
   * - E7
     - Found after the review, by the scan shift check of the changed top,
       against row E6's finding on scan mode: a weight flip-flop's buffer fed
       both the next scan input of its chain and the blend, and the connect
       step moved the whole buffer behind the forced weight's OR2, so chain
       17 passed the OR gate and shifted data would be forced by the output
       copy.
     - serious
     - A buffer that leads to a scan input and to logic stays on its flop,
       and only the logic behind it moves to the forced bit. The change then
       touches 86 nets in place of 72 (96 once the crossings were repeated,
       run bypass_eco_01).
     - Scan shift simulation through every chain of the changed top (``make
       signoff-checks-bypass``), whose trace stopped at chain 17 on the first
       layout of the change and passes on this one (run bypass_eco_01).
