=======================================
Lane run 12: shift hold by a routed ECO
=======================================

1 Cause
=======

Run lane-10 left shift-mode hold at -6.0 ps at FF on 84 endpoints at
sign-off (command inputs into the control registers), where its own ECO
session had read +2.9 ps and so made no edit. The port budgets of the SDC
take their reference register from the clock arrivals present when the SDC
is read. The ECO session read the SDC before its parasitics and chose a
register from unrouted arrivals, and sign-off reads it after them. With the
parasitics read first and the fast corner alone, the ECO session reads what
sign-off read:

.. code-block:: text

   [INFO FLW-0150] eco_shift: routed setup 3509.3 ps, hold -6.0 ps
   [INFO RSZ-0046] Found 210 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 275 hold buffers.

2 Routing the ECO
=================

Three ways of routing the 275 buffers were tried on the routed database of
run lane-10.

* Releasing the nets of the new cells and of their neighbours within 1 um in
  the row (1,030 nets): detailed routing stopped in its third iteration with
  DRT-1231 on ``u_packer/pending_data[30]``'s D pin, a flop with no edited
  cell within 2 um.
* Catching that error, releasing the 381 nets within 3 um of the pin and
  routing again: routing ended, but 612 violations (M1 and M2 spacing, most
  of them between signal and supply shapes) stayed in place from the fifth
  iteration to the 64th.
* Releasing every signal and clock net and routing it again on its guides,
  as the ECO stage now does.

3 Result
========

Detailed routing of every net on its guides took 49 minutes on eight
threads and ended clean after eight iterations (11,918, 1,352, 932, 37, 8,
2, 2, 0 violations). The function-hold session at FF then read +9.1 ps and
the slow session +15.3 ps setup and +13.0 ps hold, so neither made an edit.
The full ``signoff`` run on the final database (flow of commit ae54fac,
recorded in ``runs/signoff.csv``) gave:

.. code-block:: text

   FAIL  slack        30 of 31 items passed, 119 s
         fail pending/hold/shift/*: nothing fails under the pending row acq_lane:slack:hold/shift/*: remove the row
   PASS  lvs          7 of 7 items passed, 158 s
   PASS  routing      5 of 5 items passed, 303 s
   PASS  drc          3 of 3 items passed, 347 s
   OPEN  rtl          3 of 5 items passed, 370 s
   SIGNOFF FAIL acq_lane (not signed off): 24 passed; failed: slack; open: rtl

The only failed item is the stale pending row, which is now removed. A
second full run on the same database then gave:

.. code-block:: text

   SIGNOFF OPEN acq_lane (not signed off): 25 passed; open: rtl

The worst slack of each mode and corner, in ps, is listed below.

=========================  =======================  =======================
Item                       Run lane-10              Run lane-12
=========================  =======================  =======================
setup, func, SS / TT / FF  +14.3 / +132.7 / +181.6  +15.3 / +133.3 / +182.2
hold, func, SS / TT / FF   +12.8 / +11.7 / +7.4     +13.0 / +12.0 / +9.1
hold, shift, SS / TT / FF  -5.6 / -4.8 / -6.0       +16.7 / +14.2 / +9.1
cell area                  6,126.1 um2              6,146.1 um2
wire length                149,705 um               151,512 um
power, search window       20.0 mW                  20.0 mW
=========================  =======================  =======================

The ``rtl`` check is unchanged (546 registers unmatched, 44 that depend on
them and ``sym_keep[0]``) and stays open in ``signoff/pending``.
