=====================================================================
Top run 29: what the global route from the start detours (trials)
=====================================================================

1 Changes
=========

Run 29 is a set of trials of the global route stage (``5_6_eco_grt``,
``flow/top/global_route.tcl`` of commit ``2f9fadb``) on run top-27's input
to that stage (``5_5_eco_shift.odb``, the top after its three routed ECO
sessions). Each trial ran the stage's spine and leaf pass unchanged and
then the signal nets' pass with no overflow rounds
(``-congestion_iterations 0``), so that its overflow is that of the first
routing of every net; one setting changed per trial. The stage itself
runs 30 rounds. The trials were scratch copies of the stage script,
given by hand on four threads each; ``make`` does not run them, and no
flow file changed.

A net counts as detoured where the length of its guides exceeds twice
its cells' span (half perimeter of the cell centres, at least 5 um) plus
5 um. By this count the guides of run top-27's own stage hold 2,252
detoured signal nets of 43,069, 1,019 of them centred between x = 200 and
300 um.

2 Where the first routing overflows
===================================

With the stage's own settings and no rounds, 12,768 gcell edges overflow,
12,373 of them horizontal (M4 6,754, M2 3,160, M6 2,457); 12,200 lie in
the strip and 10,563 in the strip between x = 150 and 325 um. Overflow by
20 x 20 um region (x across, y up; the strip is y = 82 to 178 um):

.. code-block:: text

   y\x    0   25   50   75  100  125  150  175  200  225  250  275  300  325  350  375  400  425
    160   0    1    0    2   12    1  319   19  428  331  855 1381  959    0    0   16  110  545
    140   0    0    0   27  134  100  138    6  260  268  628  895  773   14   52   90   54   84
    120   0   29    0    0    0    0   26    3   85  133  154   44   21    7   23    0    0    0
    100   0    0    0   27    2    0    0    0  203  232  149   47   36    0    0    0    0    0
     80   0    0    0    3    5    0    0    0 1106  797  106   41  142    3    1  137   91   73

The 30 rounds of the stage remove all but 3 of these edges by moving nets
out of the strip, over the lanes on M7 and M6 and back: the wire grows
from 1,071,860 to 1,261,954 um, and the detoured nets from 1,137 to
2,252. A two-pin net of the status queue with 13 um between its cells,
for example, routes 145 um, 122 um of it on M7 down over lane 5 and back
(run top-27's detailed route).

3 Settings tried
================

===============================================  ==========  ========  ===========
Signal pass, no rounds                           Overflow    Detoured  Wire (um)
===============================================  ==========  ========  ===========
stage as it is                                   12,768      1,137     1,071,860
no tracks kept for the spine and leaves          10,282      1,133     1,069,408
spine tracks summed per gcell, at most 0.6       13,385      1,137     1,072,986
M2 to M5 adjusted by 0.15 (0.25)                 10,129      1,127     1,068,190
M4 adjusted by 0.10                              10,958      1,128     1,069,658
M2 0.15, M4 0.05, M6 0.05                        9,358       1,121     1,068,330
nets over 100 um across (or 40 um up) first,     30,416      1,401     --
on M5 to M7, half the strip's M6 kept for the
others, lanes' M6 and M7 closed to the others
the same with the strip's M6 closed to them      8,118       2,504     --
===============================================  ==========  ========  ===========

The wire of the last two rows is not comparable (the two passes report it
apart); their guides sum to 1.46 and 1.71 million um against 1.27
million for the stage as it is.

* The tracks that the stage keeps for the clock spine and leaves are not
  the cause: without them the first routing overflows 10,282 edges.
* With the adjustments almost off the first routing still overflows
  9,358 edges: the strip's middle lacks horizontal tracks whatever share
  of them is kept for pin access.
* Routing the long nets first over the lanes takes them far round (their
  vertical escapes and the lanes' M6 straps), and either leaves the short
  nets more overflow than before or costs more wire than the rounds do.

4 What the demand is
====================

On the first routing's guides (stage as it is, no rounds), 1,358 signal
nets cross x = 262 um inside the strip, between two columns of SRAMs,
where M2 and M4 are blocked by the macros and only M6 and the two 6 um
bands of rows carry horizontal wire. By the instances that they join:

========================================  =====  ======================
Nets crossing x = 262 um in the strip     Nets   Their span (sum, um)
========================================  =====  ======================
inside the symbol arbiter                 366    22,654
inside the status queue                   238    10,036
inside the register file                  191    6,826
to or from a slot pair                    199    12,945
ingress writer or SRAMs                   80     3,882
top-level cells only                      95     4,508
to or from a lane                         3      330
other (dispatchers, scheduler, queues)    186    8,267
========================================  =====  ======================

The symbol arbiter's payload registers sit beside their lanes (for
example lane 0's at x = 114 to 128 um, lane 7's at 419 to 435 um), and
its queue (``entries``) and outputs at the east end (x = 384 to 462 um),
as section 10.2 of the specification places them; the selection between
them, 4,292 cells, spreads from x = 210 to 446 um, so that its internal
nets carry the payloads of the western lanes across the middle. The
status queue (x = 186 to 262 um) and the register file (x = 207 to 315 um)
stretch across the SRAM columns in the same way. Of the nets that cross
the middle, 795 (59%) are these three blocks' own wiring.

5 Outcome
=========

The detours of design review row 66 come from the overflow rounds of the
global route: the first routing of the strip's middle needs more
horizontal tracks than the strip has between its SRAM columns, and no
setting of the router that was tried removes that. The next step is to
reduce the demand at its source: the symbol arbiter's selection built as
a chain along the strip (each column's lanes merged into the payload
passing east, about 111 wires at each cut instead of up to four lanes'
worth). How the status queue's and the register file's own nets cross
the middle is not yet traced. Run top-30 tried the placement alone.
