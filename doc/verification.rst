Clinker-TIC verification
========================

The testbench ``tb/tic_tb.sv`` (top ``tic_tb``) drives ``clinker_tic`` at its ports alone, or ``clinker_tic_dual`` when it is compiled with the define ``DUT_DUAL``.
It sends the input streams of the reference model's cases in ``tests/cases`` on ``s_axis`` and checks every output word on ``m_axis`` against the model's expected packets.
One run is chosen by ``+test=NAME``.
A run ends with the line ``BENCH PASS`` when every check passed and every expected packet arrived, and otherwise prints each failed check and ends with ``BENCH FAIL``.

Cases
-----

A case is a pair of files written by the reference model.
``NAME.stream.hex`` holds one input word a line, with ``tlast`` in bit 32, and ``NAME.expect.hex`` holds the expected output packets in block order, with the engine bit at 0.
The testbench splits the stream into packets at each ``tlast`` and pairs the k-th block packet with the k-th expected packet, checking that the two agree in tag and coding scheme.
A case is configured when it sends all three configuration packets, without a length error, before its first block, and it can then follow any other case without a reset.
A case that is not configured is sent only after a core reset.

==================== ======================================================================
Case                 Content
==================== ======================================================================
workload             configuration and 8 blocks of mixed coding schemes, 3 passes
passes               configuration and 9 blocks, pass count 1, 2 and 3 set between blocks
single_cs1 to _cs3   configuration and one block of CS-1, CS-2 or CS-3
noconfig             one block without configuration (reset values, loaded = 0)
malformed            early and late ``tlast``, an unknown type, a short table packet, pass count 0 and an invalid coding scheme, each followed by good blocks
clean_saturate       configuration and one block that saturates the channel LLRs
apriori_saturate     configuration and one block that saturates the a-priori LLRs
strong_interferer    configuration and one CS-3 block at 0 dB SIR and 12 dB SNR, 3 passes
impulses             configuration and one CS-3 block at 4 dB SNR with impulses on 64 data symbols, 1 pass
tail_impulses        configuration and one CS-3 block at 4 dB SNR with impulses on symbols 145 and 146 of every burst, 1 pass
==================== ======================================================================

In strong_interferer most of the decoder's extrinsic LLRs of the coded bits stay below the clamp at 127, and the posterior LLRs away from the flat ends of the soft-symbol table.
A change of a few units in an extrinsic LLR then reaches the regenerated bursts of the later passes and the output LLRs, which in the other cases it seldom does.

In impulses each impulse moves the combined sample ``ys`` of the first pass 288 units away from the expected sample of the transmitted transition, along I or Q in either sign, and each of the 16 transitions is hit once in each of the four directions.
One difference in the branch metric then lies between 256 and 383 while the other stays within the noise, so the clamp of each difference to 127 before squaring is exercised past the point where the 8-bit magnitude wraps.
The impulses fall outside the training sequence and leave the weights and scale unchanged.
The case runs one pass, because the later passes take their weights from a residual that contains the impulses.
Its output LLRs stay below the clamp at 127 and decode without error, so a changed branch metric reaches the output.

In tail_impulses the first pass's combined samples of symbols 145 and 146 of every burst lie 128 units beyond the farthest expected sample, along I or Q, so every channel metric of these two symbols is 127.
A tail bit of 1 costs 127 there as well, so the known tail bits no longer choose the path through symbols 145 and 146.
For each value of bit 144 the best path through the tail then depends on the backward metrics after symbol 147, and a backward recursion that does not start from equal metrics there changes the extrinsics of the last coded symbols by different amounts for the two values of the bit.
Symbol 147 is left as sent, because with its metrics at 127 too every start value would reach symbol 144 through the same sums and shift all metrics by one amount, which the normalization to state 0 removes.
The block runs one pass at 4 dB SNR, and none of its 334 output LLRs reaches the clamp.
Started from the channel metrics of symbol 1 instead of zero, which a read of the metric store in the last cycle before the backward pass would give, the model's backward recursion changes 45 of them, in 16 of the 85 output words.

Before a block is sent its tag is replaced by one of the testbench's own, and the expected header is given the same tag.
An output packet therefore names exactly one block of the run, even where a case is sent more than once.

Stream source and sink
----------------------

The source offers each word as soon as the previous one is taken, unless the run inserts gaps.
It is reset with ``fe_rst_n``: ``s_axis_tvalid`` falls with the reset, the rest of the packet being sent is dropped, and the next packet's header is offered in the first ``fe_clk`` cycle after the release.
A core reset does not reset the source, so a packet cut by it continues after the release.
The sink drives ``m_axis_tready`` high, or at random with a given probability, with long stalls in the backpressure run.

Output checks
-------------

An output packet is matched to its block by tag.
Its header must equal the expected header in every bit but the engine bit, and each of its words must equal the expected word.
The packet has ``1 + ceil(N/4)`` words for N LLRs, with ``tlast`` on the last one only.

The testbench takes the number of engines from ``+engines=N``, 1 by default, and fails at once when it differs from the design it was compiled with (one engine and 16 scan chains, or two and 18).
No block may report a higher engine.
A block whose header was taken while every earlier block had left (or had been lost) found every engine idle and must report engine 0.
The blocks of one engine leave in the order in which they were sent.

A core reset loses every block whose header was taken before the reset was released and whose packet had not left when it fell, together with any packet partly sent at that moment.
Such a block must not come out afterwards.
A block cut by a front-end reset is checked by its header alone, with the error flag set, and its LLRs must lie in -127 to 127 with zero padding.

Port rules
----------

The following rules are checked at every clock edge of every run.

=========================================== ===========================================================================
Rule                                        Check
=========================================== ===========================================================================
``s_axis_tready`` after a reset falls       low from the fourth ``fe_clk`` edge after ``rst_n`` or ``fe_rst_n`` falls, for as long as that reset is held (the simulation has no setup window at a synchronizer's first stage, so the fourth edge that the interface allows is never needed)
``m_axis_tvalid`` during a core reset       low at every ``clk`` edge while ``rst_n`` is low
``m_axis`` hold                             ``tvalid``, ``tdata`` and ``tlast`` unchanged at the edge after one where ``tvalid`` was high and ``tready`` low
gaps inside a packet                        ``tvalid`` low for at most one edge at a time between two words of a packet, with one engine or two
known outputs                               ``s_axis_tready``, ``m_axis_tvalid`` and, while valid, ``m_axis_tdata`` and ``m_axis_tlast`` are 0 or 1 after the first release (four-state simulation)
end of run                                  every expected packet out, no packet unfinished, ``m_axis_tvalid`` low and ``s_axis_tready`` high
progress                                    a run fails after 40,000 ``clk`` cycles without a word taken on either port while work is left, and after ``+max_cycles`` cycles in all
=========================================== ===========================================================================

During the power-up reset the first ``clk`` edge is not judged, because from a random start a flip-flop whose reset was already low sees no edge and clears only at that clock edge.

Two engines
-----------

With two engines the testbench checks each block's engine against its own expectation of the dispatch, at the end of the run, for every block whose earlier blocks since the last core reset all came out.
The expectation rests on the first word of each engine's last earlier packet.
An engine whose last packet started before the header was taken is idle when the header is read.
An engine whose last packet started more than 256 cycles after the header, with no output stall in between, is still busy then, because the transmitter holds a finished packet back by at most one other packet.

=========================================================== ======================
Engines when the header is taken                            Expected engine
=========================================================== ======================
engine 0 idle                                               0
engine 0 still busy, engine 1 idle                          1
both busy, one packet started over 256 cycles before other  the one that finished first
any other case                                              not judged
=========================================================== ======================

Each run prints how many blocks each rule judged.
The runs add the following checks when ``+engines=2`` is given.

============ ==============================================================================================================
Run          Two-engine check
============ ==============================================================================================================
workload     a block on each engine, and the landing buffer full (the source blocked for 64 cycles) while both engines are busy, after at least 1,000 words of the waiting block. It prints ``engine0_block_cycles`` and ``engine1_block_cycles`` beside ``block_cycles``, which is the largest over both engines.
schemes      the cases are sent twice, so that the blocks of each case run on both engines, and every word after a header waits 0 to 2 ``fe_clk`` cycles at random, with configuration packets arriving while both engines are busy. The impulses and tail_impulses cases are then sent in turn, each twice back to back, and each block must have run on engine 0 (all idle) and on engine 1 (engine 0 busy).
paced        six pairs of CS-3 blocks from the passes case, three passes on engine 0 and two on engine 1. The second header is held back by the finish difference of the first pair and then by one more ``fe_clk`` cycle a pair, so that both engines write their packets into the output buffer together, in the same cycles in some pairs (through the holding register) and one to three cycles apart in others. At least four pairs must leave within one packet of each other.
============ ==============================================================================================================

A fault inside one engine shows only in the blocks that run on it, which is why the schemes run sends its cases, both impulse cases included, to both engines.
In the workload run the two engines take 7,456 cycles at most each.
Every one of the twelve runs passes on ``clinker_tic_dual`` in Verilator and in the project's four-state simulator.
``make xprop-dual`` runs the four-state reset check on ``clinker_tic_dual`` with two cut blocks, the second on engine 1, and its self-test takes the reset from engine 1.

Block cycles
------------

For each block, ``block_cycles`` counts the ``clk`` cycles from the later of its header transfer on ``s_axis`` and the first word of the previous output packet of the same engine, to the first word of its own output packet, with ``m_axis_tready`` held high.
The workload run prints the largest value over its blocks, on either engine, as ``FIGURE block_cycles N``.
The paced run sends the same CS-3 block twice, first without gaps and then with one idle cycle before every fourth payload word and a gap of 200 ``fe_clk`` cycles in the third burst.
The pacing delay is the difference in the time from header to last word between the two, in ``clk`` cycles, and ``block_cycles`` of the paced block may exceed that of the first by at most this delay plus 16 cycles.

Runs
----

The clock period of ``clk`` comes from ``+period_ns``, and ``fe_clk`` runs at 9.615 ns unless ``+fe_period_ns`` is given.
``+seed=N`` sets the clock phases, the tags, the reset times and the sink's pattern.
Each run begins with both resets held low together for 200 ns (160 ns in the sweep).

=============== ================================= =========================== ========================================
Run             Plus-arguments                    Interface rule              What is checked
=============== ================================= =========================== ========================================
workload        ``+test=workload``                engines and throughput      the workload case at full rate, with blocks queued in the landing buffer while every engine is busy. It prints ``block_cycles`` and gives the activity for power.
schemes         ``+test=schemes``                 configuration, passes       passes, single_cs1 to single_cs3, both saturation cases and strong_interferer back to back, so that configuration packets arrive while earlier blocks are in the engines, then impulses and tail_impulses, each once on each engine after the design is idle
backpressure    ``+test=backpressure +seed=N``    output stream               passes, single_cs3 and single_cs1 with ``m_axis_tready`` random at 50 % and stalls of 2,000 to 6,000 cycles. The landing buffer must fill. The first packet is held after its header for 20,000 cycles, two and a half block times, so that every engine reaches the last decoder pass of a later block while its output slot is still full and must wait there (plan, section "Engine schedule"). Each engine must have at least two blocks open when the hold ends.
malformed       ``+test=malformed``               length errors, loaded flags the malformed case
core_reset      ``+test=core_reset +seed=N``      core reset                  a core reset in the third workload block (at least two blocks lost, and the next block, without configuration, reports loaded 0), one inside an output packet, and one with the input idle, followed in the first cycle by a configured case
fe_reset        ``+test=fe_reset +seed=N``        front-end reset             front-end resets, with the source, of a block waiting in a full landing buffer, of a block in a part-filled buffer with every engine busy (no word may be taken before an engine is free for it), of a block with the engines idle, and of a table packet (the next block reports loaded 0). The fe_reset_full and fe_reset_passes cases then run four times each, by turns, so that every short block length of both is used once (1,030 to 1,033 and 1,029 to 1,032 payload words). The seed sets the order of the lengths, and the release phase of each reset is drawn anew.
fe_reset_full   ``+test=fe_reset_full +seed=N``   front-end reset             a CS-3 block in every engine, then a block ending after 1,030 to 1,033 payload words, which fills the landing buffer, and at once the next block, of which one to four words are taken before ``s_axis_tready`` falls; a front-end reset 150 to 250 ``clk`` cycles later, with the source, must leave that block one output packet with the error flag. Run alone, it takes one length from the seed, which helps debugging.
fe_reset_passes ``+test=fe_reset_passes +seed=N`` front-end reset             pass count 2, a CS-3 block in every engine, a block ending after 1,029 to 1,032 payload words, then a pass-count packet of value 3 taken whole; after a front-end reset 150 to 250 ``clk`` cycles later, with the source, the next block must run three passes and report the configuration loaded. Run alone, it takes one length from the seed.
sweep           ``+test=sweep +seed=N``           reset length and release    16 rounds of a core, a front-end and a combined reset of 160 ns, during a block's transfer or its processing, released in a different eighth of the ``fe_clk`` and ``clk`` periods each time and followed by a block offered in the first cycle
paced           ``+test=paced``                   engines and throughput      a paced block against the same block sent without gaps
=============== ================================= =========================== ========================================

The sweep run is meant to start from a random state of the design, set by the simulator's own option for random initial values.
``+rounds=N`` changes the number of rounds and ``+verbose`` prints every block taken, every packet out and every reset release.

Not checked at the ports
------------------------

The order of two finished packets waiting at once (the earlier finish first, engine 0 on a tie) and the single request per cycle on the sample stores are internal and are not checked by this testbench.
That the engines wrote the output buffer in the same cycle is seen only from their packets leaving together.
The landing buffer is only required to take at least 1,000 words of a block before ``s_axis_tready`` falls with every engine busy.

The following mutations of the RTL cannot change any port under legal inputs, so no test at the ports can catch them.

=============================================== =============================================== ============================================================================================
Place                                           Change                                          Reason
=============================================== =============================================== ============================================================================================
``tic_regen.v``, request condition              ``running`` taken as 1                          ``step`` stands at 0 or 152 whenever ``running`` is low, outside the request window of 2 to 146, because ``start`` never comes during a run
``tic_regen.v``, ``base`` load                  ``start`` inverted for ``base`` alone           ``base`` then follows ``burst`` in every cycle without ``start``, and ``rg_burst`` does not change from the cycle before ``start`` to the end of the run
``tic_sram_2p_512x16.v``, ``B_REN``             stuck at 1                                      a port B write then also sets the read data, which neither the decoder nor the regenerator reads before its next port B read
``tic_chest.v``, ``finish``                     ``count == 42`` taken as 1                      the early solve start waits in the combiner's drain state until the residual stream, which has no gaps, has ended, and the controller ignores the later done pulses while it waits for the solve
``tic_dispatch.v``, ``tag1_valid``              no reset                                        the flop loads ``issue``, which is 0 throughout a core reset, and every legal reset gives it at least two ``clk`` edges
``tic_irc.v``, ``ys_valid``                     no reset                                        the flop loads ``early_valid``, which is 0 throughout a core reset, and the engine clock runs during the reset
``tic_clock_gate.v``, the stores' gate          ``test_enable`` stuck at 1                      the stores' clock then also runs while the engine is idle, when no store is selected, so only the power changes
``tic_dec_acs.v``, forward validity of state 4  tail ignored on the transition from state 9     in the last three steps state 4 can no longer reach state 0, so its forward metric feeds only invalid transitions, which the LLR stage masks with the validity of the backward recursion
``tic_engine.v``, ``pack_empty``                ``queue_valid0`` taken as 0                     the header would overtake a queued word only if the output buffer refused that word, which it does only in the cycle after both engines wrote, and an engine never writes in two cycles running (its words are at least two cycles apart and the header follows the last one by two)
``tic_eq_acs.v``, ``m_addr``                    backward read condition at 1, address alone     the address then follows ``count`` only in cycles where ``m_cs`` is low, when the metric store ignores it, and the read position taken from it is used only with ``read_valid``
=============================================== =============================================== ============================================================================================

