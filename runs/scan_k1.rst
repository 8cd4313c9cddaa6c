Scan chains and scan enable after the clock tree
================================================

The one-engine design has 10,605 scan flops on 16 chains, 15 on ``clk`` and chain 15 on ``fe_clk``.
After the clock tree each chain is reordered by clock-tree leaf, and the scan enable is rebuilt as a buffer tree before it.
Three layouts were taken to GDS from the same synthesis and placement, at 3 threads: B0 at commit ``3213bad`` (the design of S1), K1 at ``88f71f3`` and K2 at ``c954fca``.
K2 was made again from the committed tree and gave the same final DEF and netlist, byte for byte.

Cause
-----

The reorder followed a chain from flop to flop with a search through buffers and inverters that gave up after 64 nets.
Chain 12 passes ``u_dispatch.start[0]``, whose output feeds a wide tree of inverters that repair had built, and the search ended there without finding the next flop.
The reorder then kept the first 66 of the chain's 691 flops and left the rest in placement order, and the chain list written after the tree held only those 66 (``chain 12 66 flops, 27 clock leaves``).
The scan shift check therefore read the lengths from the placed list, which was right only because the reorder keeps each chain's flops.

The scan enable was cut into clusters by halving until no cluster had more than 8 pins, which left 4.5 pins to a buffer on average and 2,340 buffers for 10,606 pins.
Repair then resized the tree down to ``sg13g2_buf_1`` and split 200 of its nets with buffers of its own (``fanout*``), so that B0's tree had 2,540 buffers and 8 levels.

Fix
---

The reorder now follows each chain from ``scan_in`` to ``scan_out`` through any cell of one input and one output, with no bound, and stops with an error where a chain forks, loops, inverts or ends on another port.
A flop with a new predecessor takes that flop's output directly.
Buffers, inverters and delay cells of the replaced links are removed once they drive nothing, and hold repair after the tree sets delay cells where the built tree needs them.
In these runs placement found no hold violation, so no delay cell stood on a chain before the tree, and the reorder removed 12 cells (``scan: 12 repeaters of the old links removed (1 sg13g2_inv_2, 5 sg13g2_buf_1, 6 sg13g2_inv_1)``).

The scan enable's clusters are filled to the fanout limit of 8, so every level has one eighth of the buffers of the level below (1,326, 166, 21 and 3).
In K1 repair still split 414 of the tree's nets after global routing.
Timed on K1's clock-tree database, only one of the tree's nets broke a limit: a leaf that the copy of the clock gate for the SRAM clock pins had joined, with 9 loads.
In a sample of ten split and ten kept nets on the global routes, the split ones carried 66 fF and more, the kept ones up to 65 fF, at most a fifth of a ``sg13g2_buf_1``'s 0.3 pF.
In K2 each buffer is sized on estimated wires to the smallest that keeps its loads' slew under 1.25 ns, and the tree's cells and nets are kept from repair.
The clock gate's test enable hangs from the port, because the copy of that gate for the SRAM clock pins joins its net after the tree.

The scan shift check now traces the chains in the netlist that it simulates, written from the final database, and the testbench takes the lengths from that list.

Results
-------

Cells are counted in the netlist that the scan shift check simulates (fill, decap and antenna cells left out), and the scan enable's tree and the cells on the shift paths are traced in it from the ports.
The standard-cell area is the final report's.
Hold buffers are those that hold repair inserted (``RSZ-0032``) after the tree and after global routing, and delay cells are all ``sg13g2_dlygate4sd*`` in the netlist.
Setup slack is that of the functional mode at the slow corner, and shift hold slack the worst of the shift mode at the fast corner, from the sign-off's slack check.

===================================== ===================== ===================== =====================
Figure                                B0                    K1                    K2
===================================== ===================== ===================== =====================
chains reordered end to end           15 of 16              16 of 16              16 of 16
chain lengths on ``clk``              690 to 691            690 to 691            690 to 691
chain length on ``fe_clk``            243                   243                   243
scan-enable buffers, built            2,340                 1,516                 1,516
scan-enable buffers, final            2,540 (8 levels)      1,930 (8 levels)      1,516 (4 levels)
hold buffers                          226 (107 + 119)       206 (107 + 99)        203 (107 + 96)
delay cells                           117                   89                    87
cells                                 108,736               108,077               107,659
standard-cell area                    1,585,220 um2         1,579,940 um2         1,578,770 um2
cells on the shift paths              67                    188                   190
setup slack, ``clk`` and ``fe_clk``   +0.235 ns (S1)        +0.217 ns             +0.354 ns
shift hold slack                      +0.070 ns (S1)        +0.064 ns             +0.065 ns
===================================== ===================== ===================== =====================

The chains are balanced within each domain: 15 chains of 690 or 691 flops on ``clk`` (``scan: 15 chains on clk, 690 to 691 flops``) and one of 243 on ``fe_clk``.
The worst shift hold path of K1 and K2 is ``fe_rst_n`` into ``u_fe_reset_sync.stage1``, which is not a shift path.

More cells stand on the shift paths after the reorder (103 ``sg13g2_buf_1`` among K2's 190), most of them ``fanout*`` buffers from repair after global routing.
A flop that takes a new predecessor's output directly adds a load to that output, which already drives its functional loads, and repair splits the nets that then exceed 8.
A variant that hung such a shift input on a buffered branch of the output where the output itself had 8 loads (run K3, not committed) did worse: 215 cells on the shift paths, 107 + 110 hold buffers and 108,295 cells.

Timed at the slow corner on K2's final extraction, the tree's worst transition at a scan-enable pin is 1.251 ns and its delay from the port 4.97 ns.
Its leaf nets carry 55 fF on average and 198 fF at most.
K2's tree in its own log::

    scan: scan_en tree of 4 levels, 1516 buffers (1326 + 166 + 21 + 3 from the leaves up), for 10605 flops, and 1 clock gates on the port (was 1830 buffers and inverters)
    scan: scan_en buffers 1511 sg13g2_buf_1, 5 sg13g2_buf_2, worst slew 1.216 ns on estimated wires

Checks run
----------

On K2: ``make scan-shift scan-shift-selftest CHECK_STAGE=final`` passed, with every chain traced from its ``scan_in`` to its ``scan_out`` and 256 bits through each, and the sign-off's ``electrical``, ``slack`` and ``clocks`` checks passed (``SIGNOFF PARTIAL clinker_tic (not signed off): 3 passed``, with ``--only electrical,slack,clocks``).
The self-test's trace stopped on chain 3 cut after its 99th flop and on ``scan_out[3]`` driven through an inverter, and the simulation failed the netlist whose first scan flop has its scan enable tied low.
K1 passed the same checks.
B0 passed the scan shift check with the placed list; the sign-off was not run on B0, whose design and figures are those of S1.
The other sign-off checks, the equivalence proof and the remaining own checks were not run on K1 or K2.
