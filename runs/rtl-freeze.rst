==========
RTL freeze
==========

The RTL is frozen at commit ``6b24b1b``. From this commit on, an RTL change
needs a reason from a report, a review or a failing test, written in its
commit message.

The last change before the freeze came from the top's first clock tree
(run top-10), whose clk_half paths ran from ``rst_core_n`` through the symbol
arbiter's flush into the 300-odd bits of its head entry. The head payload is
now cleared by a registered copy of the flush, which the bench, the coverage
check and the four-state reset simulation pass unchanged.

The frozen RTL was measured as follows.

=================================  ==========================================
Check                              Result
=================================  ==========================================
bench, twelve runs                 pass at both levels
coverage, top                      99.8% of lines, 99.8% of branches
coverage, lane                     100% of lines, 100% of branches
mutants, top                       28 of 30, 15 of 20 in control logic
mutants, lane                      29 of 30, 19 of 20 in control logic
four-state reset simulation, RTL   pass at both levels
synthesized lane                   39,802 cells, 6,505 registers
=================================  ==========================================

Coverage runs in CI from this commit on. The die outline that the frozen
netlists give is derived in section 11.5 of the specification.
