Clinker-TIC plan
================

Clinker-TIC is a turbo interference canceller for the GSM/EDGE uplink of a base-station baseband chip, built as one flat block on IHP SG13G2.
Four-burst blocks of two-branch GMSK samples (GPRS CS-1 to CS-3 and control channels) arrive on a 32-bit AXI4-Stream on the 104 MHz front-end clock.
Each block is equalized, deinterleaved and decoded up to three times by one of two identical engines on the 128 MHz core clock, with the desired signal regenerated and the combiner re-estimated between passes.
The decoded LLRs leave on a 32-bit AXI4-Stream.
The ports, packets and resets are specified in the interface document; this plan gives the signal processing, the architecture, the schedule, the budgets, the floorplan and the clocking.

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

``h_m[l] = (sum over k = 0..15 of s[66+k] * r_m[66+k+l] + 8) >>> 4``,  l = 0 to 3.

The result fits 16 bits.
The channel is kept for all passes of the block.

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
- ``S = (lead(P) + 21) >> 1``,
- ``ys[n] = sat_12(y[n] >>> S)`` and ``gs[l] = sat_12(g[l] >>> S)``.

This puts the noise of ``ys`` at about 8 to 16 LSB in each part, so that one unit of the branch metric below is about 1/8 of a natural-log unit.

Equalizer
~~~~~~~~~

The equalizer is an 8-state Max-Log-MAP detector in the cost (minimum) domain.
The state after symbol n is ``(c[n], c[n-1], c[n-2])``, numbered ``4*c[n] + 2*c[n-1] + c[n-2]``.
The transition from state ``(c[n-1], c[n-2], c[n-3])`` with bit ``c[n]`` has the expected sample ``z = sum over l = 0..3 of gs[l]*s[n-l]`` and the channel term

``bmc = min(127, ((ysI[n] - zI)^2 + (ysQ[n] - zQ)^2) >> 4)``.

Clamping each difference to a magnitude of 63 before squaring gives the same value.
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

Before each pass after the first, the desired signal of each burst is regenerated from soft symbols.
A coded bit's soft symbol is the soft-symbol table's entry ``Ld[7:2]``, taken as an unsigned index 0 to 63, where Ld is the decoder's extrinsic from the previous pass.
Known bits have soft symbol 127 for bit 0 and -127 for bit 1, and the stealing flags 0.
With ``h12_m[l] = h_m[l] >>> 4``:

- ``d_m[n] = (sum over l = 0..3 of h12_m[l]*sh[n-l] + 4) >>> 3``,
- ``e_m[n] = sat_16(r_m[n] - d_m[n])``,  n = 3 to 147,

and e is the residual from which the combiner is recomputed for the burst's next equalization.

Passes
~~~~~~

Pass 1 runs the channel estimate, the combiner from the training residual and the equalizer on each burst, then the decoder.
Each later pass runs the regeneration, the combiner from the regeneration residual and the equalizer on each burst, then the decoder.
The number of passes is the configuration's pass count; the decoded bits of the last pass are sent.
