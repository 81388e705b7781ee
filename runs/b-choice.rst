======================================
Bins per cycle: choice from synthesis
======================================

1 Rule
======

The plan sets B, the number of frequency bins that the correlator completes
in each clk_core cycle, after the first synthesis. B is the value nearest
26,000 placed lane cells among those that keep the capacity ratio at 2.0 or
more. By the cycle formula of the Carnforth-ACQ block specification, section
15, only B = 7 and B = 8 qualify, because B = 9 or 10 needs as many passes as
B = 8 and B = 6 or less drops the back-to-back ratio under 2.0.

2 Counts
========

The search engine was mapped alone at both values with the lane flow's
synthesis settings (hierarchy kept, no full-adder extraction, ASAP7 RVT at
the slow corner, no wires). The lane as a whole was then carried through the
flow at B = 8 (lane run 04). The counts are listed below.

=====================================  ==========  ==========
Figure                                 B = 7       B = 8
=====================================  ==========  ==========
search engine cells (unit synthesis)   31,362      24,970
search engine area (um2)               4,590       3,955
accumulate loop slack at 1.0 ns (ps)   +55         +286
search cycles, start to done           2,911       2,335
lane placed cells                      --          40,084
bench capacity ratio (workload)        --          2.766
=====================================  ==========  ==========

B = 8 is a multiple of the eight eighth-turn rotations, so each pass only adds
a quarter turn per segment, which is applied ahead of the loop, and every
accumulator adds a constant rotation. At B = 7 each accumulator needs its own
registered rotation index and a rotation multiplexer in front of its adder,
which costs 6,400 cells and 231 ps of loop slack.

3 Decision
==========

B = 8. It is the nearer of the two to 26,000 cells and has the larger timing
margin. The lane still comes to about 40,000 placed cells with scan, clock
gates and repair buffers, so the planned lane size of 26,000 cells is
corrected in the specification rather than met by cutting or padding. The
bench's workload run gives a capacity ratio of 2.766 at B = 8 against the
specification's minimum of 2.0.

4 Not checked
=============

B = 7 was not carried through placement; its lane count is inferred from the
search engine's unit synthesis.
