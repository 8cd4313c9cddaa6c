Run R5: stores' clock gate, keep-out and SRAM clock lead
========================================================

Run R5 built the layout of commit 69dbeca (``make final``, 6 threads) and ran the own checks that S1 had missed, and the sign-off's timing, electrical, clock and routing checks, on it.
It decided three fixes of the closure work.

Equivalence of the routed netlist
---------------------------------

In S1 the clock tree step drew a copy of the engine's clock gate at the clock port to drive the stores' clock pins, because the engine's gate also clocked the stores' read data registers deep in the tree.
The equivalence checker could not match the copy with the RTL and left 37 points undecided after 1,200 s.
The RTL now gives the stores a clock gate of their own (``u_engine0.u_gate_mem``), and each SRAM wrapper a macro clock input apart from its register clock.
The clock tree step takes that gate off the tree and moves it to the port.
The checker then proved the routed netlist equal to the RTL, with ``scan_en`` held at 0 and the nine SRAMs compared at their pins (exit code 0, after 298 s).

Keep-out on the final layout
----------------------------

The floorplan's Metal1 to Metal5 obstructions over the keep-out were still in the final database, but ORFS's final report step deletes routing obstructions before it writes its DEF.
The flow now writes the final DEF from the final database itself.

SRAM clock lead
---------------

The flow measured each pin's lead against the registers under its own root, and the targets check against all registers of the pin's clock.
The routed trim also swung some pins across the 0.08 ns window by a whole delay cell (about 0.1 ns) and gave up after 16 tries, leaving one pin at 1.105 ns in an intermediate run.
The flow now measures the lead as the check does, and once a pin has stepped past the lead, it trims by the size of the pin's buffer.
The outline is also held at the one frozen with the RTL, since the extra clock gate would otherwise have moved it by one site.

Results
-------

================================= ===================== =====================
Figure                            S1 (commit ad77852)   R5 (commit 69dbeca)
================================= ===================== =====================
routed netlist against the RTL    no answer in 1,200 s  equal, 298 s
keep-out obstructions, final DEF  none                  Metal1 to Metal5
SRAM clock leads, targets check   0.935 to 1.014 ns     0.923 to 0.999 ns
targets check                     12 of 14 items        14 of 14 items
setup slack, functional, slow     +0.235 ns             +0.114 ns
hold slack, shift, fast           +0.070 ns             +0.036 ns
hold slack, functional, fast      +0.108 ns             +0.105 ns
clock skew (sign-off)             0.131 ns              0.148 ns
hold cells                        --                    316 (0.21% of area)
global route                      6 gcell edges short   0 gcell edges short
                                                        (735 tracks over the
                                                        adjusted capacity)
================================= ===================== =====================

The worst setup path of R5 at the slow corner runs in the regenerator, from ``u_engine0.u_regen.part[1].regen[3]`` to ``u_engine0.u_regen.res_e0[6]`` (+0.114 ns); the next endpoints of that group lie at +0.32 ns and beyond.
Setup slack fell by 0.12 ns against S1; the correlation work on the per-layer table and the stage margins follows in its own record.

Not run on R5: DRC, LVS, IR drop, the bench and mutants on the netlist, and the rest of the whole sign-off.
