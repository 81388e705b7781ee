=====================================================================
Top run 30: the symbol arbiter fenced at the east end (placement trial)
=====================================================================

1 Changes
=========

Run 30 is a placement trial on the floorplan and supply grid of run
top-23 (``2_3_pdn.odb`` of the main build, the placement of the current
flow). Section 10.2 of the specification puts the symbol arbiter at the
strip's east end, and run top-27's placement spreads it from x = 210 to
446 um (run top-29). The trial fenced whole blocks into column centres
before global placement, with exclusive regions as the pair fences use:

* ``arbE``: the symbol arbiter (5,051 cells) in the east column's centre,
  x = 439.5 to 476.8 um, y = 88.1 to 172.0 um;
* ``arbSR``: the same, and the status queue (4,076 cells) in the centre of
  the second column from the west (x = 177.6 to 215.0 um) and the register
  file (2,311 cells) in the third (x = 308.5 to 346.0 um).

Each ran global placement, resizing and detailed placement as the flow's
stage scripts do, then a global route with no overflow rounds and the
stage's layer adjustments, on four threads. The placement of run top-23
(``3_3_place.odb``) went through the same route. The scripts were scratch
copies given by hand; no flow file changed.

2 Results
=========

==========================  =========  =========  ======  ======  ======  =========
Placement                   Overflow   M4         M2      M6      Wire     Detoured
                            (edges)                               (um)     nets
==========================  =========  =========  ======  ======  ======  =========
run top-23 (no fence)       16,048     10,332     2,886   2,604   991,609  1,173
arbiter east (arbE)         16,381     11,083     2,334   2,831   985,633  1,187
three blocks (arbSR)        21,270     12,465     5,473   2,406   1,027,006 1,298
==========================  =========  =========  ======  ======  ======  =========

The global placer reported divergence in both fenced runs (GPL-0324, the
wire length rising 28 and 30% between reports) and finished.

3 Outcome
=========

Fencing the arbiter where the specification places it does not lower the
strip's overflow: the payloads of the six lanes in the three western columns then cross
the strip's middle as the arbiter's inputs instead of its internal
wiring, and fencing the status queue and the register file as well made
the overflow worse. The placement of whole blocks does not remove the
demand that run top-29 measured; the arbiter's selection has to carry
fewer wires across each cut. These fences are not taken into the flow.
