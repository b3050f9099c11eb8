===========================================================
Run top_route_14: each feeder's word selected at its banks
===========================================================

Cause
=====

Run top_place_12 traced the overflow at the middle band boundary of each
stripe to the neighbour read path. Every bank returned the words of its A, B
and S macros from three read registers, and the feeders of bands k - 1, k and
k + 1 each picked one of them. Each band boundary therefore carried 384 wires
of read data where the schedule moves one 64-bit word each way.

Change
======

The trial changed the RTL in a working copy, which is not committed. The
bank keeps the read set of each of its three readers for the two cycles of
the macro read and registers, for each reader, the one macro word that it
asked for, or zero. The wrappers of the 256 x 64 and 128 x 64 macros lose
their read register. The S word for the output unit and the low half of the
B word for the H1 merge keep registers of their own, and the feeder's pick
chooses among three words (one from each band) instead of nine. No cycle
moves: the registered word appears in the cycle in which the read register's
word did.

.. code-block:: systemverilog

   always_ff @(posedge gclk) begin
     for (int i = 0; i < 3; i++) begin
       rdata[i] <= (macro_a & {ACT_W{read_a[1][i]}})
                 | (macro_b & {ACT_W{read_b[1][i]}})
                 | (macro_s & {ACT_W{read_s[1][i]}});
     end
     rdata_s    <= macro_s;
     merge_data <= macro_b[31:0];
   end

The top-level testbench passed ``test=workload`` on the change with the same
figures as the release (4,956 cycles a tile, load window 6,793.6 to
17,794.4 ns). No other bench, proof or sign-off check was run on it.

Result
======

The top was taken from synthesis through its ECO stage with the released
flow and settings, on the released tile. The table compares it with the
release's layout, rebuilt in the same session.

======================================== ============== ==============
Figure                                   Released       Trial
======================================== ============== ==============
Registers after synthesis                18,558         19,134
Cells after synthesis                    52,408         52,187
Placed setup slack (ps)                  +14.6          +12.3
Global route overflow, first (edges)     282            60
Global route overflow, after repair      306            57
Detailed route violations                0              0
Setup after the ECO stage (ps)           +6.9           -5.0
Hold after the ECO stage (ps)            +5.2           -14.2
Cell area after the ECO stage (um2)      94,682         94,784
======================================== ============== ==============

The change removed four fifths of the overflow without touching the
floorplan. The first global route reports 53 congested gcells. 27 of them
lie in one column at x = 222 um in the north stripe (y = 200 to 240 um),
beside the pin edge of band 1's A macro (x = 224 um), whose outputs now each
feed three selects. The nets there include bank read data and the weight
broadcast's first stage. 11 remain at the middle boundary of the north
stripe and 9 at that of the south stripe, where the release had nearly all
of its 282.

The ECO stage ended with setup and hold both short on the receiver's input
registers (``u_vin.beat_data_q`` from ``vin_tdata``, ``u_vin.ready_q`` from
``vin_tlast``): hold repair at FF stopped at -14.2 ps because more delay would
break setup at SS on the same paths. The release closed these paths with
+6.9 and +5.2 ps, so the receiver's input window moves by about 20 ps with
a change elsewhere in the top and is itself a class to fix, at the port
budgets or by registering the inputs at the pins.

Nothing from this trial is kept. Landing the change needs the receiver's
input window closed, the engine bench and its faults, the engine proof of
the mutant's rules, and the whole sign-off of the top, which did not fit in
the session that ran it.
