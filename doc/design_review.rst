Design review
=============

The plan was reviewed from the requirements and the plan alone, by working concrete cases through it: ordinary operation, limits, errors and mode changes, and the budgets.
Every finding below was shown by a failing case, and the plan was corrected for each before design work.
A second review of the plan added the cases S1 to S5.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 26

   * - Finding
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - serious
     - ``m_axis_tready`` through an input flip-flop reached the transmitter a cycle late, so a word was sent twice while ready stayed high and lost when it fell.
     - ``m_axis_tready`` is the one unregistered input. It drives the output register's load enable and a one-word skid register.
     - Bench run ``backpressure``: random ready in every cycle, each word once and in order.
   * - R2
     - serious
     - LLR sums in the modulo domain spanned 889 on a clean, saturated burst, so a good bit got -381 instead of +508.
     - The LLR units subtract state 0's metric and sum in 12-bit signed values.
     - Model test and case ``clean_saturate``, bit-exact on the RTL.
   * - R3
     - moderate
     - ``block_cycles`` counted from the header, so a paced source made pass 1 wait and a block take about 9,900 cycles.
     - Blocks are sent without gaps for the figure, and the interface document states that pacing lengthens pass 1 by the pacing delay.
     - Bench runs ``workload`` (figure) and ``paced``.
   * - R4
     - serious
     - A front-end reset alone reset core-domain logic asynchronously at a random point of its cycle, and an engine could wait for ever.
     - Each reset pin clears only its own domain, and the other sees a synchronized level. The write pointer keeps its value on a front-end reset.
     - Bench runs ``core_reset``, ``fe_reset`` and ``sweep`` (release swept over the clock phases).
   * - R5
     - serious
     - A core reset at word 700 made the receiver parse word 701 as a header, and an early or late ``tlast`` left the dispatcher out of frame.
     - The receiver holds each packet to its nominal length and writes a status slot after it. After a core reset inside a packet it drops words up to ``tlast``.
     - Bench runs ``malformed`` and ``core_reset``.
   * - R6
     - moderate
     - A core reset cleared the configuration and later blocks ran on it without any flag.
     - The output header carries a configuration-loaded bit.
     - Bench run ``core_reset`` (block without configuration after a core reset).
   * - R7
     - serious
     - Before the clock tree the DOUT registers showed 0.4 to 0.6 ns more slack than after routing, outside the 5% correlation window.
     - The constraints before the tree give each macro clock pin the planned lead as ideal latency.
     - Correlation report of the worst 1,000 endpoints: 267 of 1,000 within the window in run S1. With the per-layer table fitted to the sign-off's extraction and the repairs after the tree and on global routes kept to failing paths, every layer lies within 5% and 991 of 1,000 endpoints within the window in run S2. Still open: the nine endpoints outside, regenerator registers fed by long nets from the middle-row sample store, and the placement margin, which covers the 90th percentile of its loss but not the largest (0.508 ns against 0.42 ns).
   * - R8
     - moderate
     - A lead of 0.5 to 0.7 ns missed the SRAM data hold of 1.10 ns at slow on about 830 pins.
     - The lead is 0.9 to 1.0 ns, and at most 1,000 delay cells fix the rest.
     - Hold slack on every SRAM input (0.316 ns at slow, 0.100 ns at fast) and the hold-buffer share (0.18%) in run S1.
   * - R9
     - serious
     - Port delays written as 4.3 and 3.1 ns fell below 45% and 40% of the periods and failed a limit in percent.
     - The limits are shares of the period, and the constraints write them as such.
     - ``signoff run --early``, sdc check.
   * - R10
     - moderate
     - The middle macro rows need 2.82 mm, 97.5% of the estimated core width, with no fallback.
     - Minimum widths are stated, the rows are settled from the first placement's cell area, and ``u_llr`` can move to the east end of its band.
     - Floorplan check in CI on the placed design.
   * - R11
     - serious
     - With confident a-priori LLRs a wrong survivor differed by 512 or more, and the modulo compare kept it.
     - The whole branch metric saturates at 7 bits, and the extrinsic is formed from the channel term.
     - Model test and case ``apriori_saturate``, merge-bound assertions in both recursions.
   * - R12
     - moderate
     - With a block waiting in the landing buffer, the estimate, the combiner and the load needed the one sample-store port in the same cycles.
     - Fixed alternate cycles: even cycles for the estimate and the equalizer, odd cycles for the load and the regenerator.
     - Assertion in the engine that no sample store gets two requests in one cycle, bench run ``workload`` with queued blocks.
   * - S1
     - serious
     - After a front-end reset the cut mark could not be told from a sample, so the dispatcher took the next block into the cut one.
     - The dispatcher takes the write pointer it sees when the reset ends as the cut position and ends the packet there. The receiver then waits for an empty landing buffer.
     - Bench run ``fe_reset`` (front-end reset in mid-block, cut block flagged, next block right).
   * - S2
     - moderate
     - Dropping to the next ``tlast`` after a core reset discarded a whole good packet when the stream was idle.
     - The receiver keeps an in-packet bit and drops words only when a packet was in progress.
     - Bench run ``core_reset`` (core reset with the input idle, then a configured case in the first cycle).
   * - S3
     - serious
     - An asynchronous front-end reset in mid-cycle could load part of a pointer update and disturb a RAM write.
     - No flip-flop that feeds the write pointer or port A has an asynchronous reset. The front end is cleared synchronously through ``tic_sync``.
     - Bench run ``sweep`` (resets of 160 ns released in each eighth of both clock periods, from a random start).
   * - S4
     - moderate
     - A source that kept running through a front-end reset had its mid-packet word taken as a header.
     - The interface document requires the source to be reset with ``fe_rst_n`` and to restart with a header.
     - Bench run ``fe_reset`` (source reset with the front end in mid-packet).
   * - S5
     - moderate
     - A short configuration packet left a padded table in force with no flag.
     - A configuration packet with an error clears its type's loaded flag until a correct packet of that type arrives.
     - Bench run ``malformed`` (short table, flagged block, correct table).

The review also worked through these cases and found the plan sound: the 1,249-word block and its 384-cycle burst arrival, 312 of 512 sample-store words, 456 coded bits in the LLR store and 338 decoder steps (174 of 192 bits) in the metric stores, 85 of 128 output-buffer words for CS-3, the output-buffer arbitration at one write in four cycles per engine, the 6,982-cycle schedule, the ACS loops at about 4.2 ns against 7.24 ns available, the 7.8 ns bound on the Gray pointers, the macro pin sides for the R0 and MX orientations, the landing-buffer pointers under both resets together, and the absence of deadlock with ``m_axis`` held off or the landing buffer full.

Two-engine derivative
---------------------

The review of the two-engine derivative added the findings D1 to D4.
Each resolution stands in the plan, section "Two-engine derivative".

.. list-table::
   :header-rows: 1
   :widths: 6 30 34 30

   * - Finding
     - Case
     - Resolution
     - Covered by
   * - D1
     - The starting utilization of 62% is a rule for one level, and the derivative has two.
     - The 62% start applies to the engine alone. The top's outline is the two engines' footprint, the 40 um channel and the 350 um band, and the plan derives the whole design's utilization from both levels (58.4%).
     - Floorplan check at both levels (``make check-place-levels``).
   * - D2
     - The engine's locked cell ceiling of 180,000 lies above the 150,000 cells that one sign-off level takes on this machine.
     - The ceiling is twice the engine's estimate and bounds the synthesis settings. Each synthesis reports the engine's cell count against the machine's fit.
     - The synthesized cell count in every run record, and the sign-off's size check against the locked ceiling.
   * - D3
     - A register on ``load_ready`` would move the flat build's load handshake by a cycle, so the flat netlist would no longer equal release 1.2's.
     - ``load_ready`` stays combinational. Its path in the engine has a budget of its own, with 70% of the period left to the top, and flat timing judges the whole path.
     - Release equivalence proof (run Q2, ``make equiv-release``) and flat timing across the levels (``make flat-timing``).
   * - D4
     - With two engines, the figure ``block_cycles`` that the goal of 8,000 cycles holds must cover the blocks of both engines.
     - The testbench prints one line ``FIGURE block_cycles`` with the largest value over both engines' blocks, and each engine's own value under another name (``engine0_block_cycles``, ``engine1_block_cycles``).
     - Bench run ``workload`` on ``clinker_tic_dual`` with both engines busy (7,456 cycles), held by the goal on ``bench_block_cycles`` (at most 8,000).

Partition budget of ``start`` and ``rst_n``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.2 changed the budget of the engine's ``start`` and ``rst_n`` at the partition boundary (plan, section "Two-engine derivative", Partition boundary): from 60% of the period outside, counted from the engine's clock pin, with the hold 12% after the pin, to 29% outside counted from the mean register arrival, setup and hold alike.
That change was reviewed from the requirements, the plan's partition and clocking sections and both levels' constraints by a review that took no part in it, on the layouts of release 2.2 (E26 and T18), working each case at the slow, typical and fast corners and in both modes.
The engine's insertion from its clock pin to its mean register arrival, late, was 2.48 ns at slow, 1.59 ns at typical and 1.07 ns at fast, so that 29% from the mean ends 61%, 50% and 43% of the period after the pin.
The findings B1 to B8 stand below; the one failing case, B6, is fixed in the constraints.

.. list-table::
   :header-rows: 1
   :widths: 6 34 30 30

   * - Finding
     - Case
     - Resolution
     - Covered by
   * - B1
     - Slow corner: the stores' clock gate stands at the engine's clock root, 2.36 ns ahead of the mean, and ``start`` and ``rst_n`` enable it. The top delivers ``rst_n`` 2.09 ns after the mean against the 2.29 ns it keeps (0.20 ns to spare, through the ``test_mode`` multiplexer and nine buffers), ``start`` 0.59 ns after it.
     - Sound: the gate's setup holds at both levels and flat (+1.12 ns in the engine's sign-off, +1.44 ns flat). The fixed 2.4 ns insertion only moves the split; the gate would fail only with an insertion near 3.5 ns, above the plan's 3.0 ns.
     - The engine's and the top's whole sign-off runs (SE7, ST7), and flat timing across the levels (FT7), which lists the worst path through each engine's ``start`` and ``rst_n``.
   * - B2
     - Fast and typical corners: 29% from the mean is 43% and 50% of the period from the pin. At fast the top delivers ``start`` 0.15 ns and ``rst_n`` 0.79 ns after the mean, against 2.29 ns.
     - Sound: the engine's gate setup has +3.46 ns at fast and +2.61 ns at typical. Flat timing judges setup at slow only and has no typical session; the two levels' sign-offs judge both corners, and the review's own flat timing at typical agreed with the top's sign-off within 1 ps.
     - SE7 and ST7 (setup at every corner); FT7 for fast (hold, with the worst setup through the two pins listed).
   * - B3
     - Hold of ``start`` and removal of ``rst_n`` at the engine's registers, and hold at both clock gates, at fast: the top's launching register sees the clock 0.06 ns before the engine's early mean.
     - Sound: ``start`` still reaches the pin 0.13 ns after the mean and ``rst_n`` 0.69 ns after it (flat +0.308 and +0.961 ns on E26 and T18); the gates' edge comes 1.0 ns or more before the data.
     - FT7 (hold and removal in both modes at slow and fast), SE7 and ST7.
   * - B4
     - A reset of one clock domain alone: the core reset's release, and ``fe_rst_n`` alone.
     - Sound: the engine has no synchronizer of its own; its ``rst_n`` is the top's ``u_reset_sync.stage2``, released after two ``clk`` flip-flops, so its release is a clocked path with recovery and removal timed at both levels and flat (+1.34 ns at slow, +0.96 ns at fast). ``fe_rst_n`` reaches the engines only through its synchronizer and the dispatcher.
     - FT7, SE7 and ST7 (recovery and removal); bench runs ``core_reset`` and ``fe_reset`` (clock-domain crossing checks of the top's sign-off).
   * - B5
     - The core reset's assertion opens both of the engine's clock gates asynchronously (enable ``busy | start | ~rst_n``); one that falls in a gate's latch window can shorten a clock pulse.
     - Argued in the plan (section "Resets and modes"): the pulse reaches flip-flops that the same reset clears and stores and data that hold only the block in flight, which a core reset discards.
     - No run: no timing check applies to the assertion of a reset.
   * - B6
     - Shift mode: with ``test_mode`` at 1 the top passes its raw ``rst_n`` port through its multiplexer and nine buffers, 2.2 ns at slow, so after the tester's 40% at the top's port it reached the engine at 45.6% of the 40 ns period, against the engine's 40%. The path itself had +16.4 ns.
     - The engine's shift constraints and its sign-off entries give every port 50% outside, so that the top's own gates and wires between its ports and the engine's pins have 4 ns.
     - SE7 (sdc and slack checks in the shift mode) and FT7's shift sessions.
   * - B7
     - The top's tree leads each engine's clock pin by the engine's insertion at slow; at fast the engines' registers see the edge 0.07 to 0.08 ns after the top's, and at typical 0.05 to 0.07 ns after, and no check judges the spread there.
     - Open as a weakness: the spread target is judged at slow, where the tree is balanced; the paths across the boundary are judged at fast by the hold checks of flat timing and at every corner by the top's sign-off through the engines' views.
     - FT7 (hold at fast), ST7.
   * - B8
     - The record of release 2.2 credited its per-port holds of ``start`` and ``rst_n`` to flat timing (FT6), whose files list only the five worst paths of each check and none through these pins; the figures were the top's sign-off figures with the engines as their views, which the review's own flat timing matched within 1 ps.
     - The record says where its figures come from, and flat timing lists the worst setup and hold through each engine's ``start`` and ``rst_n`` at both instances, in every session, and fails a session where one has no timed path (``FLAT_THROUGH``).
     - FT7.
