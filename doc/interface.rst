Clinker-TIC interface
=====================

Clinker-TIC receives four-burst blocks of two-branch GMSK samples on an AXI4-Stream slave on ``fe_clk`` and returns the decoded LLRs of each block on an AXI4-Stream master on ``clk``.
The same input stream carries the configuration packets.
This document gives everything that is visible at the ports, fully enough to build a testbench from.
The signal processing that produces the LLRs is defined bit-exactly in the plan, section "Signal processing".

Ports
-----

============== ===== ===== ========= ==========================================================
Port           Dir   Width Clock     Description
============== ===== ===== ========= ==========================================================
clk            in    1               core clock, 128 MHz
fe_clk         in    1               front-end clock, 104 MHz, asynchronous to ``clk``
rst_n          in    1     async     core reset, active low
fe_rst_n       in    1     async     front-end reset, active low
s_axis_tdata   in    32    fe_clk    input stream data
s_axis_tvalid  in    1     fe_clk    input stream valid
s_axis_tlast   in    1     fe_clk    last word of a packet
s_axis_tready  out   1     fe_clk    input stream ready
m_axis_tdata   out   32    clk       output stream data
m_axis_tvalid  out   1     clk       output stream valid
m_axis_tlast   out   1     clk       last word of an output packet
m_axis_tready  in    1     clk       output stream ready
test_mode      in    1     static    0 in functional operation
scan_en        in    1     shift     0 in functional operation
scan_in        in    16    shift     scan chain inputs
scan_out       out   16    shift     scan chain outputs
============== ===== ===== ========= ==========================================================

Both streams follow AXI4-Stream: a word moves in a cycle where ``tvalid`` and ``tready`` are both high, and a source holds ``tvalid``, ``tdata`` and ``tlast`` until its word is taken.
``tkeep``, ``tstrb``, ``tid``, ``tdest`` and ``tuser`` are not used.
``test_mode`` and ``scan_en`` must be held low in functional operation.
Every input is sampled by a flip-flop next to its pin and every output comes from a flip-flop, except ``m_axis_tready``, which acts in the cycle in which it is sampled.

Input packets
-------------

A packet is a header word followed by its payload, and its last word carries ``tlast``.
Bits 31 to 28 of the header give the packet type.

===== ======================= ============= =======================================
Type  Packet                  Payload words Header fields
===== ======================= ============= =======================================
1     block                   1,248         tag [15:0], coding scheme [17:16], training sequence code [20:18]
2     training sequences      8             none
3     pass count              1             none
4     soft-symbol table       16            none
===== ======================= ============= =======================================

Header bits not listed are reserved; they are ignored and should be zero.

Block packet.
The payload holds four bursts of 156 sample times each, in order of time.
Each sample time is two words, branch 0 then branch 1, and each word is ``{I[15:0], Q[15:0]}`` in two's complement (I in bits 31 to 16).
Sample time n of burst b is payload word ``2*(156*b + n)`` for branch 0 and the word after it for branch 1.
The samples are taken at the symbol rate and are derotated, so that the desired signal is the burst's bits as symbols ``1 - 2c`` through a complex channel of four taps.
A block packet must be sent without gaps for the turnaround figure to hold; gaps are legal and only delay the block.

================== ================= ===========================================
Coding scheme      Header [17:16]    Decoded bits (LLRs in the output packet)
================== ================= ===========================================
CS-1               1                 224
CS-2               2                 290
CS-3               3                 334
invalid            0                 224, decoded as CS-1 and flagged as an error
================== ================= ===========================================

Control channels use CS-1.

Training sequences packet.
Payload word i (0 to 7) holds training sequence code i in bits 25 to 0; bit j is training bit j, and bit 0 is sent first.
Bits 31 to 26 are ignored.

Pass count packet.
Bits 1 to 0 of the payload word give the number of passes, 1 to 3.
A value of 0 is an error: the pass count is left as it was.
Bits 31 to 2 are ignored.

Soft-symbol table packet.
Byte k of payload word i (bits ``8k+7`` to ``8k``) is table entry ``4i + k``, an 8-bit two's-complement soft symbol in units of 1/128.
The plan's section "Regeneration" gives how the table is indexed.

Any other type is an unknown packet.
It is accepted word by word and discarded up to its ``tlast``, and has no other effect.

Length errors.
A packet that ends (``tlast``) before its nominal length is padded with zero words to that length, and a packet that reaches its nominal length without ``tlast`` is cut there; the words after it are accepted and discarded up to ``tlast``.
Either case sets the packet's error flag.

Configuration
-------------

The configuration is the eight training sequences, the pass count and the soft-symbol table.
A configuration packet applies to every block whose header follows it in the stream, and never to a block received before it.
Each engine works on its own copy of the configuration taken when the block starts, so configuration packets may be sent between blocks while earlier blocks are still being processed.

Each of the three packet types has a loaded flag.
A core reset clears all three and sets the configuration to its reset values (all training sequences zero, pass count 1, all table entries zero).
A configuration packet without an error sets its type's flag.
A configuration packet with an error is still applied as received (a short packet with its zero padding, a cut one up to the cut), and clears its type's flag until a later packet of that type arrives without an error.
A block's output header reports in its configuration-loaded bit whether all three flags were set when the block started.

Output packets
--------------

Each block gives exactly one output packet: a header word, then the LLRs of the decoded bits, four to a word, first bit in the low byte.
The unused bytes of the last word are zero.
Each LLR is an 8-bit two's-complement value from -127 to 127, positive for a bit that is more likely 0.
A packet has ``1 + ceil(N/4)`` words for N decoded bits (57, 74 and 85 words for CS-1, CS-2 and CS-3).

=========== =================================================================
Bits        Output header field
=========== =================================================================
15 to 0     tag from the block header
17 to 16    coding scheme from the block header (0 if it was invalid)
18          engine that processed the block (0 or 1)
20 to 19    number of passes run
21          error: a length error in the block packet, an invalid coding scheme, or a block cut by a front-end reset
22          configuration loaded (all three loaded flags set when the block started)
31 to 23    number of LLRs in the packet (224, 290 or 334)
=========== =================================================================

Output packets leave in the order in which the engines finish them, which need not be the order of the blocks: the tag identifies the block.
When two engines have a finished packet waiting, the one that finished first is sent first, and engine 0's on a tie.
No word is sent twice or skipped, whatever ``m_axis_tready`` does.
``m_axis_tvalid`` can fall for one cycle at a time between two words of a packet, because the engines' writes into the output buffer take priority over the transmitter's reads.

Engines and throughput
----------------------

The parameter ``ENGINES`` of ``clinker_tic`` gives the number of engines, 1 (the default, as built) or 2, which process blocks independently.
A block starts on an idle engine as soon as its header has been read from the landing buffer, the lowest-numbered idle engine being chosen.
An engine counts as idle for a block that starts from the second ``clk`` cycle after it writes the header word of its output packet.
When every engine is busy, the block waits in the landing buffer, which holds 512 slots of two words, and ``s_axis_tready`` falls once it is full.
The receiver takes no word in the cycle in which it writes a packet's status slot, nor while it pads a short packet (one slot a cycle), so ``s_axis_tready`` can also fall for those cycles.
An engine takes at most 8,000 ``clk`` cycles from the start of a block sent without gaps to the last word of its output packet written into the output buffer, with three passes (the plan derives the schedule).
A source that sends a block's words more slowly lengthens the first pass by at most the same time.
A block packet that ends early is padded at one slot per ``fe_clk`` cycle, and a block cut by ``fe_rst_n`` is filled at one slot per ``clk`` cycle, before the next packet is read, so the next block's ``block_cycles`` can exceed 8,000 by up to 624 ``fe_clk`` cycles.

The testbench measures the figure ``block_cycles`` at the ports: for each block, the ``clk`` cycles from the later of its header transfer on ``s_axis`` and the previous output packet of the same engine to the first word of its own output packet on ``m_axis``, with ``m_axis_tready`` high.
The measurement includes the receiver's clock crossing and the transmitter's start, a few cycles in all.

Resets
------

Each reset pin acts on its own clock domain alone.
The other domain sees it as a level through a synchronizer and reacts at a clock edge, so that no flip-flop of a running domain is reset at a random point of its cycle.
Both clocks must run while either reset is asserted.

======================== ======================================================================
Reset                    Effect
======================== ======================================================================
``rst_n`` (core)         Clears the engines, the dispatcher, the output buffer and the transmitter, the landing buffer's read pointer and the configuration.
                         ``m_axis_tvalid`` is low during the reset and until a new output packet is ready.
                         In the front-end domain the reset's level clears the write pointer and holds ``s_axis_tready`` low.
                         If the receiver was inside a packet when the level arrived, it discards the words of that packet up to its ``tlast``; otherwise it takes the next header as usual.
                         Blocks in the engines and in the landing buffer are lost without an output packet.
``fe_rst_n`` (front end) Stops the receiver taking words and holds ``s_axis_tready`` low.
                         The landing buffer's write pointer and its contents are kept.
                         Every word taken before ``s_axis_tready`` falls, including those taken after ``fe_rst_n`` fell, is kept: the receiver holds at most four such words, and writes them into the landing buffer as it frees room, completing each packet whose ``tlast`` is among them (a short one with its padding).
                         The packet that these words end inside is then cut at the last slot written; a packet's words fill its slots in pairs, so the first word of a pair whose second word never came is dropped.
                         A cut block is processed, with zero samples after the cut, and its output header carries the error flag, and a cut configuration packet is applied up to the cut, the entries after it keeping their values, and clears its loaded flag.
                         Blocks already complete in the landing buffer or in the engines finish normally.
                         The receiver then starts at the next word as a header, and accepts none until the landing buffer is empty.
Both                     The design starts empty, as after power-up.
======================== ======================================================================

Each reset must be held low for at least 160 ns, with both clocks running, and may be released at any time relative to either clock.
This covers the two-stage synchronizer of each domain, the pointer clear in the front-end domain and its return through the pointer synchronizer.
``s_axis_tready`` falls at most four ``fe_clk`` edges after ``fe_rst_n`` falls, and at most four after ``rst_n`` falls.
After the release of ``rst_n``, or of both resets, ``s_axis_tready`` rises within 12 ``fe_clk`` edges, and after ``fe_rst_n`` alone within 12 ``fe_clk`` edges of the later of its release and the landing buffer becoming empty.

The stream source must be reset with ``fe_rst_n``: it abandons the packet it was sending and starts again with a header.
A source that kept ``tvalid`` high with a word from the middle of the cut packet would have that word taken as a header.
This is a requirement on the integration, tested in the testbench by resetting the source with the front end.

Resources shared by requests
----------------------------

================================ ==================================================================================
Resource                         Outcome when requests meet
================================ ==================================================================================
landing buffer slot              Written on ``fe_clk`` and read on ``clk`` through Gray-coded pointers; a slot is read only after its write is visible through the pointer synchronizer, so a read never meets a write of the same slot.
engine choice                    The lowest-numbered idle engine takes the next block.
sample stores                    Each store has one port, shared on alternate cycles: even cycles serve the estimate, combiner and equalizer, odd cycles serve the block load and the regenerator. A unit never gets two requests in one cycle (asserted in the testbench).
LLR store                        Port A serves the equalizer or the decoder, port B the regenerator or the decoder. The equalizer and the regenerator work on different bursts, and coded bit k lies in burst k mod 4, so the two ports never address one word in the same cycle.
metric stores                    Used by the equalizer and the decoder, which never run at the same time in one engine.
output buffer                    Engine writes take priority over reads by the transmitter. When both engines write in one cycle, engine 0 writes first and engine 1 in the next cycle from a holding register.
configuration and blocks         A block takes the configuration in force when its header is read; later configuration packets do not reach it.
================================ ==================================================================================

Two-engine derivative
---------------------

``clinker_tic_dual`` holds two engines, ``u_engine0`` and ``u_engine1``, and behaves at its ports as ``clinker_tic`` built with ``ENGINES = 2``.
Its clocks, resets, modes and stream ports are those of the section "Ports", and every rule of this document applies to it with two engines.
Only the scan ports differ.

============== ===== ===== ========= ==========================================================
Port           Dir   Width Clock     Description
============== ===== ===== ========= ==========================================================
scan_in        in    18    shift     scan chain inputs
scan_out       out   18    shift     scan chain outputs
============== ===== ===== ========= ==========================================================

Each chain shifts on the clock of its flip-flops, with ``test_mode`` and ``scan_en`` held high.

========== ========= ======================================================================
Chains     Clock     Flip-flops
========== ========= ======================================================================
0 to 7     clk       ``u_engine0``, one vertical stripe each, chain 0 in the west
8 to 15    clk       ``u_engine1``, in the same stripes, chain 8 in the west
16         clk       the top level's flip-flops on ``clk``
17         fe_clk    the top level's flip-flops on ``fe_clk``
========== ========= ======================================================================

Scan port timing.
Each scan port is timed on the clock of its chain, from the mean clock arrival at the registers.
What it must meet depends on the mode.

========== ================================================ =====================
Mode       Setup, ``scan_in`` and ``scan_out``              Hold
========== ================================================ =====================
shift      40% of the 40 ns period outside (16 ns)          0 ns outside
functional not timed                                        0 ns outside
========== ================================================ =====================

In the functional mode ``scan_en`` is low, so every scan flip-flop takes its functional input.
A value at ``scan_in[k]`` reaches only the scan input of the chain's first flip-flop, which ignores it, and ``scan_out[k]`` shows the chain's last flip-flop, a functional register whose value has no use outside in this mode.
The functional constraints therefore except the setup of all 18 chains' ports, and keep their hold as at every clocked port.
``make scan-functional-dual`` proves these connections on the layout's netlists (Checks, section "Across the derivative's levels").

The same reasoning would hold for the scan ports of ``clinker_tic``.
Its constraints stay as released, so its scan ports keep 40% of the functional period outside for setup, as well as their hold.

Engine pins.
The top and each engine split the ``clk`` period at the engine's pins as the plan's partition boundary gives (plan, section "Two-engine derivative", Partition boundary): 60% outside and 40% inside, counted from the mean clock arrival at the engine's registers.
``start`` and ``rst_n`` also enable the engine's store clock gate at its clock root, so the top keeps for them 60% of the period from the engine's clock pin less the tree's insertion at slow (2.4 ns), which is 29% from the mean arrival, and their hold counts from the mean arrival as every other input's does, because the top's registers that drive them see the edge with the engine's registers.
These budgets are internal to ``clinker_tic_dual``: the chip sees only the ports above.

Engine bit.
Bit 18 of the output header names the engine that wrote the packet, 0 for ``u_engine0`` and 1 for ``u_engine1``.
Each engine takes the bit from its ``engine_id`` input, which the top ties to the engine's number, and writes it with the header word, the last word it writes into its output slot.
A block that finds both engines idle goes to engine 0, so the bit is 1 only for a block whose header was read while engine 0 was busy.
In ``clinker_tic`` as built, with one engine, the bit is always 0.
