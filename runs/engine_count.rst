Engine count from the first synthesis
=====================================

The first synthesis of the whole RTL with two engines, at the slow corner with the functional constraints, gave 177,580 cells (18,104 registers) and, after the engine units were finished, 190,585 cells and 4.59 mm2 with the macros.
It was placed on a 3215.0 x 2475.9 um core at 62% starting utilization, with 0.625 ns of setup slack on ``clk`` at the sign-off uncertainty and 0.217 ns of hold slack.

The plan sets the number of engines to come nearest 105,000 placed cells.
Two engines came out at about 190,000 cells, 85,000 over, and one engine at 97,566 synthesized and 105,202 placed instances, 200 over.
The design is therefore built with one engine (``ENGINES`` = 1), with 9 of the 15 planned SRAM macros.

=========================== ============ ============
Figure                      2 engines    1 engine
=========================== ============ ============
synthesized cells           190,585      97,566
registers                   19,233       10,605
placed instances            not counted  105,202
core (um)                   3215.0 x     2397.6 x
                            2475.9       1844.6
clk setup slack, placed     0.625 ns     0.794 ns
=========================== ============ ============

The engines are larger than the plan estimated (about 88,700 cells each against 46,000).
The combiner alone takes 16,300 cells, because one sample time a cycle needs eight 16 x 16 multipliers, and the least-squares unit and the regenerator with its channel correction take 15,800 and 13,000.
One engine finishes a block in 7,678 cycles, so the block serves about 330 timeslots; a 576-timeslot site needs two blocks or a build with ``ENGINES`` = 2.
