Clinker-TIC plan
================

Clinker-TIC is a turbo interference canceller for the GSM/EDGE uplink of a base-station baseband chip, built as one flat block on IHP SG13G2.
Four-burst blocks of two-branch GMSK samples (GPRS CS-1 to CS-3 and control channels) arrive on a 32-bit AXI4-Stream on the 104 MHz front-end clock.
Each block is equalized, deinterleaved and decoded up to three times by the block's one engine on the 128 MHz core clock, with the desired signal regenerated and the combiner re-estimated between passes.
The decoded LLRs leave on a 32-bit AXI4-Stream.
The RTL can also be built with a second engine, as the section "Architecture" describes.
The ports, packets and resets are specified in the interface document.

Signal processing
-----------------

This section defines the arithmetic bit-exactly.
The reference model in ``model/`` implements it, and the RTL must give the same output packet for every input stream.
All values are two's-complement integers.
``x >>> s`` is an arithmetic right shift (rounding toward minus infinity), ``sat_n(x)`` clamps x to the n-bit signed range, and ``lead(x)`` is the index of the highest set bit of a non-negative x (``lead(0) = 0``).
For a complex value the operations apply to the real (I) and imaginary (Q) parts separately.

Burst format
~~~~~~~~~~~~

A burst has 148 symbol positions n = 0 to 147: tail bits at 0 to 2 and 145 to 147 (value 0), coded bits at 3 to 59 and 88 to 144, stealing flags at 60 and 87, and the 26 training bits at 61 to 86.
The symbol of bit c is ``s = 1 - 2c``.
Sample ``r_m[n]`` of branch m (0 or 1) is taken to depend on the symbols n to n-3.
Samples 148 to 155 (the guard period) are not used.

Coded position j of burst B (j = 0 to 113) is symbol position ``3 + j`` for j < 57 and ``31 + j`` for j >= 57.
Coded bit k (0 to 455) of the block lies in burst ``B = k mod 4`` at ``j = 2*((49*k) mod 57) + ((k mod 8) div 4)``, the diagonal interleaving of 3GPP TS 45.003, section 4.1.4.
The inverse is unique: ``k mod 8 = B + 4*(j mod 2)`` and ``k mod 57 = (7*(j div 2)) mod 57``.

Training sequence code t of the block header selects training sequence t of the configuration; its bit i is the bit at position ``61 + i``.

Channel estimate
~~~~~~~~~~~~~~~~

In the first pass each burst's channel is estimated for each branch by correlation with the 16 middle training symbols:

``h_m[l] = sat_16((sum over k = 0..15 of s[66+k] * r_m[66+k+l] + 8) >>> 4)``,  l = 0 to 3.

The sum needs 21 bits, and the result reaches +32768 only for a full-scale burst in step with the training.
The later passes correct it (section "Regeneration").

Residual covariance and combiner
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The combiner takes one complex weight per branch.
It is the least-squares (minimum-variance) solution from the covariance of a residual ``e_m[n]``, which in the first pass is the training residual

``e_m[n] = sat_16(r_m[n] - sum over l = 0..3 of h_m[l] * s[n-l])``,  n = 64 to 86,

and in later passes the regeneration residual of the section "Regeneration", n = 3 to 147.
The covariance, summed over the residual's samples in 42-bit accumulators, is

- ``R00 = sum(e0I^2 + e0Q^2)``, ``R11 = sum(e1I^2 + e1Q^2)``,
- ``Ra = sum(e0I*e1I + e0Q*e1Q)``, ``Rb = sum(e0Q*e1I - e0I*e1Q)``, so that ``R01 = Ra + j*Rb = sum(e0 * conj(e1))``.

It is loaded on the diagonal and scaled to 16 bits:

- ``D = ((R00 + R11) >> 6) + 1``, ``A0 = R00 + D``, ``A1 = R11 + D``,
- ``t = max(0, lead(A0 | A1) - 14)``,
- ``A = A0 >> t``, ``C = A1 >> t``, ``a = Ra >>> t``, ``b = Rb >>> t``.

The reference tap ``l*`` is the tap with the largest ``|h0I[l]| + |h0Q[l]| + |h1I[l]| + |h1Q[l]|``, the lowest l on a tie, and ``p_m = h_m[l*]``.
The weights are the adjugate of the scaled covariance applied to p (the inverse up to a real factor):

- ``v0I = C*p0I - (a*p1I - b*p1Q)``, ``v0Q = C*p0Q - (a*p1Q + b*p1I)``,
- ``v1I = A*p1I - (a*p0I + b*p0Q)``, ``v1Q = A*p1Q - (a*p0Q - b*p0I)``.

They are scaled to 16 bits: with ``u`` the OR of ``x`` for each non-negative part and ``~x`` for each negative one, ``q = max(0, lead(u) - 14)`` and ``w_m = v_m >>> q``.

Combining
~~~~~~~~~

The combined signal and channel are

- ``y[n] = conj(w0)*r0[n] + conj(w1)*r1[n]``, that is ``yI = sum over m of (wmI*rmI + wmQ*rmQ)`` and ``yQ = sum over m of (wmI*rmQ - wmQ*rmI)``,
- ``g[l] = conj(w0)*h0[l] + conj(w1)*h1[l]`` in the same way.

Both are kept at full width (34 bits).
Their scale is set from the combined training residual:

- ``f[n] = (y[n] - sum over l = 0..3 of g[l]*s[n-l]) >>> 16``, n = 64 to 86,
- ``P = sum over n of (fI^2 + fQ^2)``,
- ``G`` is the OR of ``x`` for each non-negative part of ``g[0]`` to ``g[3]`` and ``~x`` for each negative one,
- ``S = max((lead(P) + 21) >> 1, lead(G) - 8)``,
- ``ys[n] = sat_12(y[n] >>> S)`` and ``gs[l] = sat_12(g[l] >>> S)``.

The first term puts the noise of ``ys`` at about 8 to 16 LSB in each part.
The second keeps every part of ``gs`` under 512, so that the expected samples and a noiseless ``ys`` fit 12 bits; it takes effect only at a high signal-to-noise ratio, where the training residual alone would leave ``ys`` saturated.

Equalizer
~~~~~~~~~

The equalizer is an 8-state Max-Log-MAP detector in the cost (minimum) domain.
The state after symbol n is ``(c[n], c[n-1], c[n-2])``, numbered ``4*c[n] + 2*c[n-1] + c[n-2]``.
The transition from state ``(c[n-1], c[n-2], c[n-3])`` with bit ``c[n]`` has the expected sample ``z = sum over l = 0..3 of gs[l]*s[n-l]`` and the channel term

``bmc = min(127, ((ysI[n] - zI)^2 + (ysQ[n] - zQ)^2) >> k)``, with ``k = 6`` in the first pass and ``k = 5`` in later passes.

Clamping each difference to a magnitude of 127 before squaring gives the same value.
With these shifts one unit of the branch metric, and of every LLR, is about 1/8 of a natural-log unit, which the soft-symbol table assumes.
The first pass takes the larger shift because its scale comes from the training residual, to which the channel estimate is fitted, so that P underestimates the noise there.
The a-priori term for the coded bit at position n is ``ca = max(0, -La)`` for ``c[n] = 0`` and ``max(0, La)`` for ``c[n] = 1``, where La is the decoder's extrinsic for that bit from the previous pass (0 in the first pass, at the stealing flags, and wherever no a-priori exists).
The branch metric is ``bm = min(127, bmc + ca)``, except that a transition whose ``c[n]`` contradicts a known bit (tail or training) has ``bm = 127``.

The forward metrics start at ``alpha[-1] = 0`` for every state and the backward metrics at ``beta[147] = 0``.
Each recursion step adds the branch metric to each of the two candidates modulo 1024 and keeps the smaller by a modulo compare: candidate B replaces candidate A when ``(B - A) mod 1024 >= 512``.
Candidate A is the predecessor with ``c[n-3] = 0`` in the forward recursion and the successor with ``c[n] = 0`` in the backward one.

For each coded position the extrinsic LLR is formed from the channel term alone.
With ``alpha'(x) = sext_10(alpha[n-1](x) - alpha[n-1](0))`` and ``beta'(x) = sext_10(beta[n](x) - beta[n](0))`` (the difference taken modulo 1024 and read as a signed 10-bit value), each of the 16 transitions gets the 12-bit sum ``alpha'(from) + bmc + beta'(to)``, and

``Le = sat_8s(min over transitions with c[n] = 1 - min over transitions with c[n] = 0)``,

where ``sat_8s`` clamps to -127 to 127.
Le is positive for a bit that is more likely 0, and is written as the equalizer's extrinsic for coded bit k.

Decoder
~~~~~~~

The code is the rate-1/2, constraint-length-5 convolutional code of 3GPP TS 45.003 with ``G0 = 1 + D^3 + D^4`` and ``G1 = 1 + D + D^3 + D^4``, started and ended in state 0 by four tail bits.
The number of steps N is 228, 294 and 338 for CS-1, CS-2 and CS-3, and the decoded bits are the first ``N - 4``.
Step i takes input bit ``u[i]`` and gives mother-code bits ``2i`` (G0) and ``2i+1`` (G1).
CS-2 leaves out the mother-code bits ``3 + 4x`` for x = 3 to 146 except x = 9, 21, 33, 45, 57, 69, 81, 93, 105, 117, 129 and 141; CS-3 leaves out bits ``3 + 6x`` and ``5 + 6x`` for x = 2 to 111 (3GPP TS 45.003, section 5.1).
The remaining mother-code bits, in order, are the coded bits k = 0 to 455.

The channel LLR of a mother-code bit is ``min(63, max(-63, Le))`` of its coded bit, and 0 for a left-out bit.
The state before step i is ``8*u[i-1] + 4*u[i-2] + 2*u[i-3] + u[i-4]``.
The cost of a coded bit of value v with LLR L is ``max(0, -L)`` for v = 0 and ``max(0, L)`` for v = 1, and the branch metric of a step is the sum of its two coded bits' costs (0 to 126).

A transition at step i from state x with input u is valid unless ``i < 4`` and ``x & (15 >> i)`` is not zero, or ``i >= N - 4`` and either ``u = 1`` or ``(next state) >> (N - 1 - i)`` is not zero.
The forward metrics start at 0 for every state before step 0 and the backward metrics at 0 for every state after step N-1.
Each recursion step keeps the valid candidate when only one is valid, compares them as in the equalizer when both are (candidate A is the predecessor with ``u[i-4] = 0``, or the successor with ``u[i] = 0``), and takes candidate A when neither is.

The LLR units normalize to state 0 as in the equalizer and take their minima over valid transitions only, with the 12-bit sum ``alpha' + branch term + beta'``:

- the decoded bit's LLR uses the full branch metric and compares ``u[i] = 1`` against ``u[i] = 0``, for i < N - 4;
- the extrinsic of each coded bit uses only the other coded bit's cost as branch term and compares the bit's value 1 against 0.

All three are clamped to -127 to 127.
The extrinsics are written for every transmitted coded bit, and become the equalizer's a-priori LLRs and the regenerator's input in the next pass.
The decoded bits' LLRs of the last pass go to the output packet.

Regeneration
~~~~~~~~~~~~

Before each pass after the first, the desired signal of each burst is regenerated from soft symbols, the burst's channel is corrected, and the signal is regenerated again with the corrected channel.

A coded bit's soft symbol ``sh[n]`` is the soft-symbol table's entry ``Lp[7:2]``, taken as an unsigned index 0 to 63, where ``Lp = sat_8s(Ld + Le)``, and Ld and Le are the decoder's and the equalizer's extrinsics of the bit from the previous pass.
Known bits have soft symbol 127 for bit 0 and -127 for bit 1, and the stealing flags 0.
The equalizer's a-priori LLR stays the decoder's extrinsic Ld alone.

With ``h12_m[l] = h_m[l] >>> 4``, a regeneration is

- ``d_m[n] = (sum over l = 0..3 of h12_m[l]*sh[n-l] + 4) >>> 3``,
- ``e_m[n] = sat_16(r_m[n] - d_m[n])``,  n = 3 to 147.

The first regeneration uses the channel kept from the previous pass.
Its residual is correlated with the ternary symbols ``t[n]``, which are 1 for ``sh[n] >= 64``, -1 for ``sh[n] <= -65`` and 0 otherwise:

- ``c_m[l] = sum over n = 3..147 of t[n-l]*e_m[n]``,  l = 0 to 3, in 24-bit accumulators,
- ``h_m[l] = sat_16(h_m[l] + ((7*c_m[l] + 512) >>> 10))``.

The factor 7/1024 is close to 1/145, one over the number of terms.
The corrected channel replaces h for the rest of the block, including the reference tap, ``p``, ``g`` and ``f`` of the pass.
The second regeneration uses it, and its residual e is the one from which the combiner is recomputed.
The channel from 16 training symbols alone leaves its error times the symbols in the residual, along the desired signal's spatial direction, and the combiner then partly cancels the desired signal; the correction over the whole burst removes most of that error.

Passes
~~~~~~

Pass 1 runs the channel estimate, the combiner from the training residual and the equalizer on each burst, then the decoder.
Each later pass runs the regeneration with the channel correction, the combiner from the regeneration residual and the equalizer on each burst, then the decoder.
The number of passes is the configuration's pass count; the decoded bits of the last pass are sent.

Architecture
------------

The design is one flat level, ``clinker_tic``.
The parameter ``ENGINES`` (1 or 2) sets the number of engines, ``u_engine0`` and ``u_engine1``.
The block is built with one engine, the default.
Synthesis gave 190,585 cells with two engines (run R0) and 97,566 with one (run R1), against a plan of about 105,000 placed cells, because each engine came out near 88,700 cells against the 46,000 estimated.
The combiner's eight 16 x 16 multipliers for one sample time a cycle, the least-squares unit and the regenerator with its channel correction take most of an engine.
One engine serves about 330 timeslots (7,678 cycles a block in run R3), so a 576-timeslot site needs two blocks or a build with two engines.

============== ========= ==================================================================
Unit           Clock     Function
============== ========= ==================================================================
tic_rx         fe_clk    header check, nominal packet length, pairing of words into slots, status slot, write pointer
tic_landing    both      write and read pointers of the 512-slot landing FIFO, Gray-coded across the clocks
tic_dispatch   clk       packet framing by count, configuration registers and loaded flags, engine choice, block load, cut handling
tic_engine     clk       one per engine, units below
tic_outbuf     clk       output buffer arbitration, one 128-word slot per engine
tic_tx         clk       output stream, skid register, slot release
============== ========= ==================================================================

Inside each engine:

================== ===============================================================================
Unit               Function
================== ===============================================================================
tic_engine_ctrl    pass sequencer and schedule
tic_chest          channel estimate and training residual, per burst and branch
tic_ls             residual covariance and least-squares combiner weights
tic_irc            combined signal, combined channel and their scale
tic_eq_bm          equalizer branch metrics
tic_eq_acs         equalizer forward and backward recursions and extrinsic LLRs
tic_interleave     coded position to LLR store address (3GPP TS 45.003, section 4.1.4)
tic_dec_acs        decoder forward and backward recursions, decoded-bit and coded-bit LLRs
tic_puncture       CS-2 and CS-3 puncturing as an address sequence (3GPP TS 45.003, section 5.1)
tic_regen          soft symbols, regenerated signal and residual
================== ===============================================================================

SRAMs, clock gates and synchronizers sit behind wrappers (``tic_sram_*``, ``tic_clock_gate`` around ``sg13g2_slgcp_1``, ``tic_sync``, ``tic_reset_sync``).

Memories
--------

Every SRAM's read data is registered at once: a DOUT pin feeds one flip-flop and nothing else, so a read takes two cycles from address to data.
``A_DLY`` and ``B_DLY`` are tied to 1 and the BIST inputs to 0, and bit masks are driven only where a partial write is needed.

============================= ================================ ========= ======================================================
Instance                      Macro                            Owner     Contents
============================= ================================ ========= ======================================================
u_engineN/u_sample0, 1        RM_IHPSG13_1P_512x64_c2_bm_bist  engine    one branch each, two sample times a word, burst b at words 78b to 78b+77
u_engineN/u_llr               RM_IHPSG13_2P_512x16_c2_bm_bist  engine    coded bit k: equalizer extrinsic in [15:8], decoder extrinsic in [7:0]
u_engineN/u_metric0, 1, 2     RM_IHPSG13_1P_512x64_c2_bm_bist  engine    forward metrics per trellis step and what the backward pass needs with them
u_landing0, u_landing1        RM_IHPSG13_2P_512x32_c2_bm_bist  top       landing slots, port A written on fe_clk, port B read on clk
u_outbuf                      RM_IHPSG13_1P_256x32_c2_bm_bist  top       two 128-word output slots
============================= ================================ ========= ======================================================

The sample stores serve the load, the channel estimate, the combiner and the regenerator, each of which needs one word every second cycle.
Even cycles go to the estimate and the equalizer's combiner, odd cycles to the load and the regenerator.
The decoder's backward pass reads its channel LLRs with the forward metrics from the metric stores, so it only writes the LLR store (two writes a step, one per port), and its forward pass makes two reads a step.
The equalizer reads its a-priori LLRs on port A in the forward pass and writes extrinsics on port A in the backward pass, while the regenerator reads on port B.
They never meet on one address because they work on different bursts and coded bit k lies in burst k mod 4.

Metric widths
-------------

Path metrics are 10-bit modulo values, which is exact as long as two paths that merge at a state differ by less than 512.
The equalizer's branch metric saturates at 127 with the a-priori term included, so merging paths differ by at most 4 x 127 = 508 in every pass.
For this reason the extrinsic is formed from the channel term directly, never as a posterior LLR minus the a-priori one, which could reach 635.
The decoder's channel LLRs are clamped to 63, and its merging paths differ by at most 7 x 63 = 441 (the code's weight-7 error event).

The LLR units do not work modulo 1024.
They subtract state 0's metric first, which is exact because each spread is under 512, and then sum and compare in 12-bit signed values (bound 511 + 127 + 511 = 1,149 for the equalizer, 511 + 126 + 511 for the decoder).
This costs one pipeline stage.
Summing in the modulo domain instead fails on a clean, saturated burst, where the sums span 889 and a good bit gets the wrong sign.

Engine schedule
---------------

A block is processed burst by burst wherever the dependence allows.
The load of burst b+1 overlaps the estimate and first equalization of burst b.
In later passes the regeneration and least-squares update of burst b+1 overlap the equalization of burst b.
The decoder needs all four bursts and overlaps nothing, and an engine starts its last decoder pass only when its output slot is free.

=================================================================================== =======
Phase (CS-3, three passes, stream at full rate)                                     Cycles
=================================================================================== =======
load of burst 0 (a burst arrives in 384 cycles at full rate)                        386
pass 1, 4 bursts x (estimate 49 + solve 21 + equalizer 353 + hand-offs)             1,707
decoder, 3 passes x (338 forward + 338 backward + fill), 686 each                   2,058
passes 2 and 3, regeneration, correction and solve of burst 0 ahead of each         694
passes 2 and 3, equalizer, 2 x 4 x 355                                              2,840
header word                                                                         3
total, block start to header word written (engine testbench)                        7,678
=================================================================================== =======

The requirement is 8,000 cycles, so 322 cycles (4%) remain.
The regeneration of bursts 1 to 3 (first regeneration, channel correction and second regeneration, 325 cycles, then the solve) overlaps the equalizer on the burst before, with 2 cycles to spare in the tightest case, so any lengthening of the regenerator adds to the block time.
At 7,678 cycles an engine finishes a block every 60 us, or about 16,700 blocks a second; 576 timeslots need 28,800 (one block each per 20 ms), which takes two engines.
The testbench's workload measures at most 7,456 cycles at the ports (figure ``block_cycles``), less than the table, because most of its blocks wait in the landing buffer and load faster than the stream rate.
A source that paces a block's words more slowly lengthens pass 1 by at most the same time.

Timing budget
-------------

The budgets hold at the slow corner (1.08 V, 125 C) with 5% OCV on cells and nets, a setup uncertainty of 0.235 ns on ``clk`` and 0.29 ns on ``fe_clk``, and a hold uncertainty of 0.05 ns.
A scan flip-flop costs about 0.18 ns against a plain one.

======================= ====================================================== ===================================================================
Path                    Budget at 7.8125 ns                                    Plan
======================= ====================================================== ===================================================================
SRAM read               clock to DOUT 6.4 to 6.86 ns (7.21 ns with OCV)        DOUT registers within 50 um of the pins, macro clock pins lead the register tree by 0.9 to 1.0 ns
SRAM inputs             setup up to 0.97 ns, hold up to 1.10 ns at slow        driven from flip-flops, the lead plus clock-to-output (0.35 ns) covers hold, at most 1,000 delay cells for the rest
ACS loops               10-bit modulo add, compare and select                  about 4.5 ns with a fast adder, nothing else in the loop
LLR units               16 or 32 sums and two or six min trees                 three pipeline stages
multipliers             16 x 16 (combiner, least squares), 12 x 8 (regen)      registered in and out, 16 x 16 with one inner stage
crossings               Gray pointers and reset levels                         ``set_max_delay`` 7.8 ns with ``-ignore_clock_latency`` and ``set_false_path -hold``
ports                   45% of the period on ``s_axis``, 40% on ``m_axis``     every port registered next to its pin except ``m_axis_tready`` (about 4.5 ns left)
======================= ====================================================== ===================================================================

The clock trees are held to two bars of their own at the slow corner.
The skew between registers of one clock stays within that clock's setup uncertainty (0.235 ns on ``clk``, 0.29 ns on ``fe_clk``), which the budgets above already spend on it.
The insertion delay stays under 3.0 ns on each clock, so that the chip's tree can balance the block against its neighbours.
The SRAM clock pins are taken from the tree 0.9 to 1.0 ns ahead of the registers, and in run V3 they sat 1.55 to 1.59 ns after the ``clk`` port and 0.55 to 0.56 ns after the ``fe_clk`` port at slow, with the registers' mean arrival at 2.52 ns and 1.51 ns.

The lead of the macro clock pins exists only once the clock tree is built.
The constraints used before the tree therefore give every macro clock pin the planned lead as ideal latency and drop it when clocks are propagated.
Without it, placement timing misses the lead and the worst 1,000 endpoints, mostly DOUT registers, fall outside the 5% correlation window.

Stage margins
-------------

Each stage of the flow times setup at the slow corner with the sign-off uncertainty plus a margin of its own, which steps down to zero at routing.
Wires are estimated from the per-layer R and C of the technology set-up: the kit's extraction rules, times per-layer factors fitted to the extraction of this block, with the capacitance scaled by 1.12 at the slow corner and 0.88 at the fast one, as sign-off's timing takes them.
The placement is timed with ideal clocks, the macro clock lead as ideal latency, and each register's loss to the built tree's derates as an early capture edge.
The repairs after the tree and on global routes keep to failing paths and move no cells, and the design repair on global routes keeps the timing repair's sizes, since each of these moved paths that met by tenths of a nanosecond between placement and route (runs R6, C11 and C16).
The flow's placement, tree and routing hold every net's transition to 0.75 ns, because a slow edge on a long wire makes a path's delay follow the wire's capacitance almost in proportion (run C24).

A stage's loss is the slack that its worst 1,000 endpoints of a clock lose by the extracted route, with the stage margin taken out of both slacks; ``fe_clk`` has 562 endpoints, and all of them count.
Each margin is the larger of two layouts' largest losses plus the spread between them, and synthesis, which reads its paths slower than the route, takes the placement's.

========== ====================== ======================= ======================= =============
Stage      Margin clk, fe_clk     Largest loss, C20 and   Largest loss, C24 and   Covered in
                                  C21, clk; fe_clk        C25, clk; fe_clk        C24 and C25
========== ====================== ======================= ======================= =============
synthesis  0.43, 1.03 ns          -0.452, -0.781 ns; --   -0.639, -0.868 ns; --   yes
placement  0.43, 1.03 ns          0.403, 0.382 ns;        0.344, 0.371 ns;        yes
                                  0.606, 0.814 ns         0.745, 0.751 ns
clock tree 0.39, 0.98 ns          0.335, 0.360 ns;        0.275, 0.252 ns;        yes
                                  0.493, 0.733 ns         0.370, 0.305 ns
route      0, 0                   --                      --                      --
========== ====================== ======================= ======================= =============

The technology set-up gives the derivation, and the record "Correlation runs C11 to C29" the runs.

Resets and modes
----------------

Core flip-flops reset asynchronously and leave reset synchronously through ``tic_reset_sync``.
The front-end domain has no asynchronous reset on any flip-flop that feeds the write pointer or the landing buffers' port A, because a reset edge in mid-cycle could load part of a pointer update or disturb a RAM write.
``fe_rst_n`` reaches it through ``tic_sync`` and only stops the receiver taking words: the words already taken still go into the landing buffer, and the receiver then ends the packet they stop inside and raises its drained flag, which the dispatcher sees through another ``tic_sync`` and which marks the cut at the write pointer it sees then.
The core reset's level, through its own ``tic_sync``, clears the receiver and the write pointer.
Each reset pin clears only its own domain; the other domain sees it as a synchronized level and reacts at its own clock edge.
The interface document gives each reset's effect at the ports.

The minimum reset length of 160 ns covers, for ``rst_n``: the core synchronizer (two ``clk`` cycles), the level's synchronizer into ``fe_clk`` (three ``fe_clk`` edges), the write pointer clear (one edge) and its return through the Gray synchronizer (three ``clk`` edges), 75 ns in all.
For ``fe_rst_n`` it covers the receiver's synchronizer, three ``fe_clk`` edges, about 30 ns; the core does not see ``fe_rst_n`` itself, and the drained flag rises two ``fe_clk`` edges after the last write, so the pointer it marks has settled.

In ``test_mode`` the core reset synchronizer passes the raw reset and the clock gates' test enable is ``scan_en``.

In the derivative each engine's ``rst_n`` is the top's synchronized core reset, and its assertion also opens both of the engine's clock gates (their enable is ``busy | start | ~rst_n``), so that every flip-flop behind them sees the reset with its clock running.
The assertion is asynchronous to ``clk``, so one that falls in a gate's latch window at a rising edge can shorten that edge's pulse at ``gclk`` or ``gclk_mem``.
Such a pulse reaches flip-flops that the same reset clears, and data flip-flops and stores that hold only the block in flight, which a core reset discards; the reset lasts at least 160 ns, long after any of them has settled.
This is argued here and not checked: no timing check applies to the assertion of a reset.
The scan mode ``shift`` runs both clock ports at 25 MHz.

Floorplan
---------

The outline follows from the first placement with scan flops: 1,492,634 um2 of standard cells (every flip-flop counted as its scan twin) and 1,189,782 um2 of macros, at 62% of the core less the 300 x 300 um keep-out, with width to height 1.3:1.

``(1,492,634 + 1,189,782) / 0.62 + 300 x 300 = 4,416,800 um2``

On whole sites (0.48 um) and rows (3.78 um) this gives a core of 2397.60 x 1844.64 um (4,422,709 um2) and, with 20 um on each side, a die of 2437.92 x 1890.00 um.
The placed design fills 63.2% of the core less the keep-out (62.7% in run S2).
The outline is fixed from this point.

The nine SRAMs are placed along the data flow, each turned so that its pins, all on one edge, face the logic it feeds.

============ ============================================== ========== ==================================================
Row          Macros, west to east                           Turned     Placed
============ ============================================== ========== ==================================================
north        ``u_landing0``, ``u_landing1``                 R0         flush with the north edge, from the west edge
middle       ``u_engine0/u_sample0``, ``u_sample1``,        R0         80 um from the west edge and apart
             ``u_llr``
south        ``u_engine0/u_metric0``, ``1``, ``2``          MX         flush with the south edge, 15 um apart
east         ``u_outbuf``                                   R0         flush with the east edge, under the keep-out
============ ============================================== ========== ==================================================

The stream enters on the west edge (``s_axis`` pins) into the receiver and the landing stores, whose read side feeds the dispatcher and the engine's load in the band below them.
The sample and LLR stores face the estimate, combiner, regenerator and equalizer, and the metric stores face the equalizer and decoder recursions from the south.
The output buffer sits by the transmitter and the ``m_axis`` pins on the east edge.
The 80 um channels of the middle row carry the sample stores' write data from the dispatcher; with 15 um gaps global routing overflowed there.

The keep-out holds no cell, macro or Metal1 to Metal5 shape, the Metal5 grid included; TopMetal1 and TopMetal2 cross it.
Signals route on Metal2 to Metal5.
The grid has Metal1 rails, Metal5 straps over the macros crossing their Metal4 supply pins, and TopMetal1 and TopMetal2 straps.

Clocking
--------

Each clock port feeds one tree built within the fanout limit of 8, and the engine's datapath runs behind one clock gate (``tic_clock_gate``).
The engine's stores have a clock gate of their own with the same enable.
Each SRAM clock pin is taken off the tree and hung from the clock's port through its own buffers and delay cells, so that it leads the mean arrival at the registers of its clock by about 0.95 ns at the slow corner.
The stores' clock gate is moved to the clock port for this, and one buffer behind it drives their branches.
Each branch ends its long wire at a landing buffer by the pin, which is fixed in place, and the delay cells and the pin's own buffer follow it.
The lead is set on placement estimates and trimmed on global routes to within 0.04 ns of 0.95 ns.
After detailed routing an ECO step sets it on extracted wires, scaled to the slow corner as the sign-off scales them, to within 0.03 ns, so that a pin stays at least 20 ps inside the band.
A delay cell moves the lead by 0.1 ns or more, as much as the band, so the pin buffer's size takes the finer steps.
Every edit there lies behind the landing buffer and is timed in place before it is routed, and routing it again touches only short nets by the pin.

Each scan chain is reordered by clock-tree leaf after the tree is built, over its whole length from ``scan_in`` to ``scan_out``.
A chain keeps its flops and its ends, so the lengths of the stitch stand: 15 chains of 690 or 691 flops on ``clk`` and one of 246 on ``fe_clk`` (S6).
A flop that gets a new predecessor takes that flop's output directly, the buffers and delay cells of the replaced link are removed, and hold repair after the tree adds delay cells where the built tree needs them.

``scan_en`` is static in both modes (case analysis holds it at 0 in ``func`` and at 1 in ``shift``), so its buffer tree is sized by the electrical limits alone.
The constraints add no limits of their own to Liberty's, which are a transition of 2.51 ns on the standard cells' pins, 0.3 pF on an ``sg13g2_buf_1`` output and a fanout of 8.
An ``sg13g2_buf_1`` with eight scan-enable pins of 4.4 fF and their wire drives 55 fF on average in run K2, a fifth of its capacitance limit, so the fanout limit binds.
The 10,608 scan flops therefore need 10,608 / 8 = 1,326 leaf buffers, and the levels above them 166, 21 and 3 (rounded up), whose three top buffers the port drives together with the clock gates' test enables: 1,516 buffers in four levels, as S6 builds them.
Each buffer is the smallest that holds the transition at its loads to 1.25 ns, half the limit, and the tree is kept from repair.
In run K2 the worst transition at a scan-enable pin is 1.25 ns, and the tree's delay of 5.0 ns at the slow corner is an eighth of the 40 ns shift period.

The sign-off's 5% derates act on the part of two registers' clock paths that they do not share, so every path between registers pays for the branches below the point where its launch and capture clocks part.
``make clock-tree`` measures that part on a routed layout.
Behind the engine's clock gate the tree has five to six buffer levels of 0.17 to 0.23 ns each at the slow corner, and the common-path credit leaves 0.5 to 0.6 ns unshared on each side of registers under 50 um apart and 0.9 to 1.2 ns on each side of registers over 200 um apart.
The derates therefore take 0.05 to 0.11 ns from paths between registers.
An SRAM clock pin shares only the clock port with the registers, because its branch must reach the pin 0.95 ns ahead of them, so the read-data paths lose about 0.20 ns (1.5 ns of macro branch and 2.45 ns of register insertion).

The plan against that loss had two parts.
A shorter tree would shrink the unshared delay in proportion.
The fanout limit of 8 fixes the levels, since 10,362 registers need about 1,300 leaf buffers and four levels above them, so the only freedom lies in the wires and the buffers' delay.
Non-default rules on the trunk (wider wires and spacing) were tried on every level, on half of them (the tree builder's default) and on none.
On every level they gave the longest tree, and without them the tree was as short as with the default, within the spread between runs (runs C12, C13, C16 and C17 in the record "Correlation runs C11 to C29").
The tree is built without them.
Branch points that follow the data flow were the second part.
An SRAM branch that left the register tree deeper down would share more with the read-data registers, but the branch alone takes 1.1 to 1.3 ns at slow, and below the root delay cell no point of the register tree arrives early enough to leave that much before the lead.
Registers that exchange data lie in one clock gate's tree already, and the tree builder clusters its sinks by place alone, so the flow has no handle on which registers share a branch.
The loss therefore stays in the tree, and the placement's timing takes it into account register by register (technology set-up, "Placement's view of the clock tree"), so that its repair works on the paths that the tree will cost most.

The design is one level, so the sign-off's timing of the flat layout is already the flat timing across the hierarchy.

RTL freeze
----------

The RTL is frozen at the commit that adds this section, after the first full pass reached GDS and the sign-off.
Later RTL changes need a reason from a report, a review finding or a failing test.

One change has been made since the freeze.
The engine's stores took their clock from the engine's clock gate, which also clocks its registers, so the clock tree step drew a copy of that gate at the clock port for the stores' lead.
The equivalence checker could not match the copy with the RTL and left 37 points of the routed netlist undecided (run S1).
The stores now have a clock gate of their own in the RTL (``u_gate_mem``, same enable and test enable as ``u_gate``), and each SRAM wrapper a clock input for its macro apart from the one for its read data registers.
The clock tree step moves that gate to the clock port instead of copying one.
Behaviour at the ports is unchanged, and the bench gives the same results.

Two-engine derivative
---------------------

The derivative ``clinker_tic_dual`` holds two engines and all 15 SRAMs.
Synthesized flat, two engines gave 190,585 cells (run R0), more than the 150,000 cells that one sign-off level takes on this machine, so the derivative is built in two levels.
The engine ``tic_engine`` is laid out once and placed twice in the top, as ``u_engine0`` in the west and ``u_engine1`` in the east.
The flat ``clinker_tic`` stays the released product with its own sign-off, and the sections above describe it.

Levels
~~~~~~

==================== ====================================================== ============================== ============ ============== ============
Level                Contains                                               SRAMs                          Clocks       Scan chains    Cell ceiling
==================== ====================================================== ============================== ============ ============== ============
``tic_engine``       one engine, with the units of the section              ``u_sample0``, ``u_sample1``,  ``clk``      0 to 7         180,000
                     "Architecture"                                         ``u_llr``, ``u_metric0``,
                                                                            ``1``, ``2``
``clinker_tic_dual`` ``tic_rx``, ``tic_landing``, ``tic_dispatch``,         ``u_landing0``,                ``clk``,     16 and 17 of   16,000
                     ``tic_outbuf``, ``tic_tx``, the reset synchronizers,   ``u_landing1``, ``u_outbuf``   ``fe_clk``   its own, 0 to
                     ``u_engine0``, ``u_engine1``                                                                       15 through the
                                                                                                                        engines
==================== ====================================================== ============================== ============ ============== ============

The top's clocks, modes, resets and stream ports are those of ``clinker_tic``, and its scan ports are 18 wide (interface, section "Two-engine derivative").
The engine has one clock, ``clk``, and the modes ``func`` and ``shift`` (40 ns).
Its ports are those of the engine in ``clinker_tic`` with ``engine_id`` and eight scan chains (``scan_in[7:0]``, ``scan_out[7:0]``) added.
The first synthesis gave 89,622 cells for the engine (run H1) and 7,766 cells with 1,981 registers for the top.

The cell ceilings are the levels' locked limits.
The engine's ceiling is twice its estimate and bounds the synthesis settings.
It lies above the 150,000 cells that the machine takes, so each synthesis reports the engine's count against that fit (design review, D2).

RTL changes
~~~~~~~~~~~

The derivative needed three changes to the RTL:

- The parameter ``ENGINE_ID`` became the input ``engine_id``, tied at each instance, because a hardened block has one layout and is instantiated without a parameter override.
- ``tic_engine`` declares its scan ports in the RTL, with the outputs tied low, so that its abstract, its Liberty model and its RTL have the same ports. The engine's flow inserts the eight chains.
- ``clinker_tic_dual`` is a new top that connects the same units as ``clinker_tic`` with two engines and repeats no unit's logic.

In ``clinker_tic`` the new ports are tied or left open, and the flat block's function is unchanged.
Its synthesized netlist came out byte-identical to release 1.2's and is proved equal to it register by register (run Q2).

Partition boundary
~~~~~~~~~~~~~~~~~~

Every engine input reaches a flip-flop inside the engine, and every output leaves a flip-flop or a two-input multiplexer of flip-flops (the ``ob_*`` ports, which carry the header or a queued word).
The exceptions are these:

- ``load_ready`` is combinational from the engine's load registers and drives the dispatcher's skid enables. It stays combinational, because a register there would move the flat build's load handshake by a cycle, and the flat netlist would no longer equal release 1.2's (design review, D3). Its path through the engine has a budget of its own.
- ``engine_id`` is a static tie that feeds only the header's engine bit. The engine's constraints time it as the constant 0, since the other value gives the same paths.
- ``start`` and ``rst_n`` also enable the stores' clock gate, which stands at the engine's clock root well ahead of its registers. The top's registers that drive them see the clock with the engine's registers (the top's tree leads each engine's clock pin by the engine's insertion), so both their setup and their hold count from the mean register arrival, as every other input's do, and the top keeps 60% of the period from the clock pin less the tree's insertion at slow (2.4 ns), 29% from the mean, so that at slow their setup ends where 60% from the pin would, for the gate. Held from the edge itself they took 2.8 ns of delay cells each (run E11), and held 12% of the period after the pin (release 2.1) about 1.5 ns more at slow than the top's launch gives, which hold repair after the tree paid for with delay cells (1.941 ns on ``start`` to ``u_ctrl.solved[1]``, run E15s2). A setup counted from the pin beside a hold counted from the registers is not possible in the sign-off's timer, where one input delay takes one reference for both (run SE5, ``runs/closure_d3.rst``).

The budgets split the ``clk`` period of 7.8125 ns between the levels in the functional mode.
The engine's constraints and sign-off configuration hold its share.

=============================================== ======== ======== ================================================
Engine ports                                    Engine   Top      Counted from
=============================================== ======== ======== ================================================
inputs, other than those below                  40%      60%      the mean clock arrival at the engine's registers
outputs, other than ``load_ready``              40%      60%      the mean clock arrival at the engine's registers
``load_ready``                                  30%      70%      the mean clock arrival at the engine's registers
``start``, ``rst_n``                            71%      29%      the mean clock arrival at the engine's registers
``engine_id``                                   --       --       timed as the constant 0
``scan_en``                                     --       --       static, 0 in functional operation
=============================================== ======== ======== ================================================

In the shift mode the top's ports keep 40% of the 40 ns period outside, as the flat block's ports do, and the engine's ports 50%: between the tester's 40% and an engine pin lie the top's own gates and wires, 2.2 ns at slow on ``rst_n`` through the ``test_mode`` multiplexer and nine buffers (45.6% of the period at the engine's pin on E26 and T18).
The budgets let each level close on its own.
The real paths across the boundary are judged by the flat timing check (``make flat-timing``), which links the engine's routed netlist under the top at both instances, with the engine's parasitics at each, and times every mode at the slow and fast corners.

Outlines
~~~~~~~~

The 62% starting utilization applies to the engine alone (design review, D1).
The engine's placeable area is its standard cells at the first placement, with every flip-flop counted as its scan twin, plus its six SRAMs.
Its shape is chosen so that the top, two engines side by side with a 40 um channel under a band of 450 um, comes out at 1.3:1.
With engine width w and height h:

``(2w + 40) / (h + 450) = 1.3`` and ``w * h = (1,317,813 + 838,994) / 0.62 = 3,478,721 um2``

In run H2 the cells took 1,317,813 um2 with 8,626 flip-flops as scan twins, and the SRAMs 838,994 um2 (five 1P_512x64 of 784.48 x 191.34 um and one 2P_512x16 of 402.61 x 219.77 um).
This gives w = 1646.1 um and h = 2113.3 um, and on whole sites and rows a core of 1646.40 x 2113.02 um (62.0%).
With 10 um around the core the engine's outline is 1666.56 x 2135.70 um (3,559,272 um2).
The engine has no ring, because its supply pins are its TopMetal1 straps.

The top's outline is the two engines' footprint, the channel and a band of 450 um, the keep-out's 300 um and 150 um more:

``2 x 1666.56 + 40 = 3373.12 um`` wide and ``2135.70 + 450 = 2585.70 um`` high

On whole sites and rows this gives a core of 3373.44 x 2589.30 um (aspect 1.30) and, with 20 um for the ring on each side as in the flat block, an outline of 3413.76 x 2634.66 um (8,994,097 um2).
The band was first planned at 350 um, which leaves 50 um between the engines and the keep-out for the ``m_axis`` pins.
In run H1 that top overflowed at global routing in the band over the west engine, under the landing stores, where 996 nets had to cross 1,032 tracks, and the band gained 100 um.

The whole design's utilization counts both engines' cells and SRAMs and the top's cells and SRAMs over the top's core less the keep-out.
The top's SRAMs are two 2P_512x32 of 685.49 x 219.77 um and one 1P_256x32 of 416.64 x 118.78 um, 350,789 um2.
Its standard cells take 174,910 um2 with its 1,981 flip-flops counted as scan twins (run H2).

``(2 x (1,317,813 + 838,994) + 350,789 + 174,910) / (3373.44 x 2589.30 - 300 x 300) = 4,839,313 / 8,644,871 = 56.0%``

The architecture's estimate was about 58% with the 350 um band.
Placed, with the repairs' cells, the whole design comes to 58.6% (``make check-place-levels``, run H2).
The floorplan check holds each level's outline and rows to this plan.

Engine floorplan
~~~~~~~~~~~~~~~~

The six stores stand in four rows, each turned so that its pins face the logic it serves.
The metric stores enclose the equalizer's and the decoder's recursions from the south, and the sample and LLR stores stand further north.
Each row holds its stores at the west or east edge and leaves a wide passage beside them.

========== ============================== ========== ===================================================================
Row        Macros, west to east           Turned     Placed
========== ============================== ========== ===================================================================
south      ``u_metric0``, ``u_metric1``   MX         flush with the south edge, at the west and east edges
second     ``u_metric2``                  R0         at the west edge
third      ``u_sample1``                  R0         at the east edge
north      ``u_sample0``, ``u_llr``       R0         at the west and east edges
========== ============================== ========== ===================================================================

The height that the stores leave is divided on whole rows into bands of 32%, 22% and 22% between the rows and 24% north of the north row.
The narrow gap between the two south stores is a placement blockage.

Every pin is on the north edge, from west to east: test pins and ``engine_id``, the block's start and configuration, the load, the end of the block, the output-buffer ports, and last the 512 table pins, which end the row at the east edge.
``clk`` stands in the middle with ``start`` and ``rst_n`` beside it, because both enable the stores' clock gate at the clock root.
The two ports of each scan chain sit together over the middle of its stripe.
The table pins lie east so that, at the top, the west engine's table pins face the dispatcher by the channel; with them in the west half, the band over the west engine overflowed (run H1).

Top floorplan
~~~~~~~~~~~~~

The engines stand side by side in the south with their pin edges facing the band along the north edge.

========== ================================== ========== ============================================================
Place      Macros                             Turned     Placed
========== ================================== ========== ============================================================
south      ``u_engine0``, ``u_engine1``       R0         flush with the south edge, ``u_engine0`` at the west edge, 40 um apart
band       ``u_landing0``, ``u_landing1``     R0         flush with the north edge, from 160 um east of the west edge, 40 um apart
band       ``u_outbuf``                       R0         flush with the north edge, 15 um west of the keep-out
========== ================================== ========== ============================================================

The band is 453.6 um high over the engines.
The stream enters on the west edge (``s_axis`` pins, with ``fe_clk``, ``fe_rst_n`` and chain 17) into the receiver and the landing stores.
The dispatcher lies over the engines' pin edges, where it loads both engines.
The output buffer stands west of the keep-out, and the transmitter east of it by the ``m_axis`` pins.
These are on the east edge, in the 153.6 um between the engines and the 300 x 300 um keep-out at the northeast corner.
``clk`` enters on the north edge over the channel, and each engine chain's ports on the north edge over the engine's own scan pins, except those that would lie over the keep-out, which step west of it.
The keep-out's obstructions reach the die's corner, so that no wire passes through the margin outside the core round the keep-out.
Top signals route in the band and the channel, never over an engine.

The keep-out holds no cell, macro or Metal1 to Metal5 shape, as in the flat block.

The engine's abstract carries no antenna values, so the router's antenna check at the top cannot see how much wire a top net hangs on an engine pin.
Before global routing the top therefore places an antenna diode beside each engine input pin and beside each gate that an engine output drives.

Clocks across the levels
~~~~~~~~~~~~~~~~~~~~~~~~

Inside the engine the clock tree is built as in the flat block.
The stores' clock gate stands at the clock root, the SRAM clock pins lead the engine's registers by 0.9 to 1.0 ns, and the ECO stage sets the lead on extracted wires.
The engine's flow writes the mean clock insertion at its registers, at the slow corner on its final layout (2.793 ns on E30, 2.501 ns on E26).

The top's tree takes each engine's ``clk`` pin as a sink that the clock must reach earlier than the top's registers by that insertion (``MACRO_LEADS`` in the flow's settings).
The engines' registers and the top's then see the clock edge together, within the setup uncertainty of 0.235 ns.
Until the tree is built, the top's constraints give each engine clock pin its insertion as ideal latency, as they give the SRAM clock pins their lead.
The landing stores and ``u_outbuf`` lead the top's registers by 0.9 to 1.0 ns, as in the flat block.
``make levels-sram-lead`` judges the SRAM leads of both levels and each engine clock pin's lead against the engine's insertion, within 0.1 ns.
Only the flat timing check shows whether the engines' and the top's registers meet across the boundary.

Power grid
~~~~~~~~~~

The engine's grid has Metal1 rails, Metal5 straps over its SRAMs crossing their Metal4 supply pins, and TopMetal1 straps.
The TopMetal1 straps are the engine's supply pins, and it has no ring.
The top's TopMetal2 straps run across the whole die, engines included, and join the engines' TopMetal1 pins through a macro grid that adds only the connection.
Where no engine stands, the top has its own Metal1 rails and TopMetal1 straps, and Metal5 straps over its SRAMs.
A TopMetal1 and TopMetal2 ring surrounds the top's core.

The static drop of 3% per rail is shared between the levels.
The engine may lose 2% from its pins, and the top 1% from its own pins to the engines' pins, carrying both engines' current.
The levels' locked limits hold these shares.

Scan
~~~~

Each engine has eight chains on ``clk`` in vertical stripes from west to east.
Each chain is walked north to south and back in an even number of lanes, so that it ends at the north edge beside its start.
In run H1 a chain holds about 1,080 flip-flops (8,626 in all), and the engine's flow allows at most 1,500.
Chains 0 to 7 of the top run through ``u_engine0`` and chains 8 to 15 through ``u_engine1``.
The top has two chains of its own, 16 through its ``clk`` flip-flops (about 1,740, and its flow allows 2,000) and 17 through its ``fe_clk`` flip-flops.

Throughput
~~~~~~~~~~

Two engines finish about 2 x 128e6 / ``block_cycles`` blocks a second.
576 timeslots need 28,800 blocks a second, so ``block_cycles``, the largest over both engines' blocks that follow a packet without a length error or a cut, must stay at most 8,000 (2 x 128e6 / 8,000 = 32,000).
A block behind a short or cut block packet can take up to 624 ``fe_clk`` cycles more, while the short block is padded or the cut one filled (interface, section "Engines and throughput"); the short or cut block itself takes no more stream time than a full one, so the rate of blocks holds.
The testbench's workload run on ``clinker_tic_dual`` measures at most 7,456 cycles on each engine (verification, section "Two engines"), about 34,300 blocks a second.
It reports one ``block_cycles`` figure, the largest over both engines, with each engine's own under another name (design review, D4).
