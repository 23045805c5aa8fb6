.. ===========================================================================
.. equivalence.rst    Equivalence of the routed netlist with the RTL
.. ===========================================================================

=======================================
Run record: equivalence of the netlists
=======================================

The rtl check of sign-off run so-rec4 proved 42,667 of 43,529 points of
the routed netlist and left the 862 points of the lanes' squares to 64
random runs of 20,000 cycles. The project's own job then covered only the
synthesized and placed netlists, and let every unknown value of the RTL
take any value wherever synthesis of the reference reported one.

The job was extended to the routed netlist (``make equivalence-final``,
also run by ``make signoff``) and made to fail on any source of unknown
values in the reference. On the netlists of so-rec4, with unknowns free,
it proves every point of the synthesized, placed and routed netlists, the
squares included, in under 40 s each. With unknowns kept it finds no proof,
and the RTL has 11 such sources, so the target fails. The runs, the
sources and the bad inputs are in the verification document, section 7.

The table below compares the checks on the routed netlist of so-rec4.

==========================  ==================  ==================  =========
Check                       Points proved       On random cycles    Time
==========================  ==================  ==================  =========
Sign-off rtl check          42,667 of 43,529    862                 1,389 s
Own job, unknowns free      1,788 of 1,788      0                   38 s
Own job, unknowns kept      not run             not run             1 s
==========================  ==================  ==================  =========

The points of the two checks differ in kind: sign-off counts bits, and the
own job counts words (outputs, register words and macro pins). What was
not run is the own job on an RTL without sources of unknown values, which
is the only run that can pass.
