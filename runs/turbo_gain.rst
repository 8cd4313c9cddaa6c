Turbo gain of the later passes
==============================

The reference model's first test of the pass figures, on 150 interference-limited blocks (seed 3, SIR 0 to 6 dB, SNR 15 to 20 dB, the three coding schemes in turn), showed that passes 2 and 3 did not lower the bit errors of pass 1:

========================== ======= ======= =======
Arithmetic                 Pass 1  Pass 2  Pass 3
========================== ======= ======= =======
as first specified          568     626     595
revised                     277     170     117
========================== ======= ======= =======

Block errors went from 17, 12 and 12 to 6, 2 and 2.

Three causes were found by measuring the model's intermediate values.
The equalizer's LLRs were about 3.3 times larger than the 1/8 natural-log unit that the decoder clamp and the soft-symbol table assume, so about 80% of them saturated.
The regeneration residual carried the error of the 16-symbol channel estimate times the symbols, along the desired signal's spatial direction, so the recomputed combiner partly cancelled the desired signal; with known symbols the later passes gave 290 and 278 bit errors, which located the fault in the channel and not in the combiner.
At a high signal-to-noise ratio the combiner's scale left the combined samples saturated at 12 bits, and every noiseless block at an amplitude of 2,048 failed.

The revised arithmetic shifts the channel term by 6 in the first pass and 5 later, corrects each burst's channel over the whole burst with ternary decisions before the second regeneration, regenerates from the posterior soft symbols, and bounds the combiner scale by the combined channel.
Leaving the stealing-flag samples out of the covariance, mixing in the training covariance and changing the diagonal loading gave no gain and were not taken.
The cost is about 4,200 cells in the regenerator and 336 cycles a block (7,342 to 7,678 for CS-3 with three passes).
The figures come from ``python3 -m unittest test_model.TurboGain`` in ``model/``.
