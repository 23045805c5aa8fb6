.. ===========================================================================
.. view-check.rst    Released views, rebuild identity and the view check
.. ===========================================================================

=======================================
Run record: hand-off views
=======================================

The views were rebuilt from the routed block of commit 5c1daa5 (the
database, netlist and SPEF of sign-off run so-rec4) with ``make views`` at
4 threads, and checked with ``make view-check``.

Before this run every functional session of ``make views`` wrote the
functional SDC, so the last corner to finish left its own reference pin for
the mean clock arrival in the copy handed over (that of FF). The SS session
now writes it alone. The released LEF and Liberty begin with a line that
names ``make views``, in place of the writer's own stamp, and are committed
in ``views/`` by ``make release-views``.

1. Rebuild identity
===================

Three rebuilds, two at 4 threads and one at 2, gave the same bytes for the
LEF, the three Liberty models and both SDC files. Apart from the first
line, each also equals the view of the same name built earlier in the main
build, except the functional SDC (above). Sign-off's check of the committed
views passed, and failed once on copies in which one SS table entry and the
LEF height were changed:

::

    signoff run signoff/hazelton_nr.toml --only rebuilt --out build/signoff-rebuilt -v
    PASS  rebuilt      4 of 4 items passed, 1 s
    FAIL  rebuilt      2 of 4 items passed, 0 s
            fail views/hazelton_nr.lef: differs from build/hazelton_nr/views/hazelton_nr.lef
            fail views/hazelton_nr_SS.lib: 1 entries differ from ...: hazelton_nr/clk/timing/cell_rise/values (280.00 against 267.63)

2. View check
=============

``make view-check`` reads each corner's model and times the routed netlist
with its SPEF at that corner, with ideal transitions and each port timed
from the clock edge at ``clk``. It compares setup and hold of every input,
the late and early clock-to-output of every output, and the clock pin's
insertion, within 2 ps.

A first version compared every figure with the constraints' derates on.
Inputs agreed, but outputs and insertion differed by 5%, because the model
keeps its delays free of derate and its setup and hold with it. A second
version read the outputs at the 5 fF load of the constraints alone, and the
scan outputs came out up to 3.9 ps low, because the load axis of the model
counts the port's own wire as well. The check now reads
each table at its first point (ideal transitions, only the port's own
wire) and compares the delays with the derates removed.

::

    make view-check
    view_check_SS: PASS 304 of 304 figures within 2.0 ps, worst +0.98 ps at scan_out[4] output_max_fall
    view_check_TT: FAIL 303 of 304 figures within 2.0 ps, worst -2.11 ps at out_ready hold_fall
    view_check_FF: PASS 304 of 304 figures within 2.0 ps, worst +0.54 ps at scan_out[6] output_max_rise

    make view-check VIEW_CHECK_CORNERS=SS VIEW_LIB=build/hazelton_nr/views/hazelton_nr_FF.lib
    view_check_SS: FAIL 3 of 304 figures within 2.0 ps, worst -281.35 ps at scan_out[6] output_max_fall

The TT model gives the hold of a falling ``out_ready`` as 92.39 ps, against
94.50 ps for the block. The block's worst path runs from ``out_ready``
through the CON output of full adder ``_101324_`` to its SN output and on
to ``u_output.credit_q[0]``. With the CON-to-SN arc of that adder disabled
the block gives 92.38 ps, so the model leaves that arc out. At SS and FF
another path is worse and the models agree. The miss is 0.11 ps beyond the
tolerance, on a corner that is not used for hold, and stands in
``signoff/pending``. No fix was made, since it lies in the model writer
and not in the design.

The table gives the largest difference of each kind at each corner.

==========================  ========  ========  ========
Largest difference (ps)     SS        TT        FF
==========================  ========  ========  ========
Setup                       +0.06     +0.06     +0.03
Hold                        -0.00     -2.11     +0.00
Late clock-to-output        +0.98     +0.39     +0.54
Early clock-to-output       -0.07     -0.00     -0.00
Clock tree paths            +0.00     -0.00     +0.01
FF model against SS         -281.35   -         -
==========================  ========  ========  ========

The check was also run on bad inputs, and failed on each:

::

    VIEW_LIB=build/bad/missing.lib     view_check_SS: FAIL missing input 'build/bad/missing.lib'
    VIEW_LIB=build/bad/unparsed.lib    view_check_SS: FAIL line 827: cannot read 'frobnicate ;'
    VIEW_LIB=build/bad/noarc.lib       view_check_SS: FAIL pin out_ready has 0 hold_rising arcs (late), not one

The minimum pulse width and minimum period arcs of the clock pin, and the
arcs at table points other than the first, were not checked.

Layout with the slot gating
===========================

The views of the layout of commit c28622a were rebuilt (``make views
release-views``) and checked again with ``make view-check``. All three
corners now pass, and the TT hold difference of the earlier layout is gone,
since the path through that adder is no longer the worst at TT.

::

    view_check_SS: PASS 304 of 304 figures within 2.0 ps, worst +0.95 ps at scan_out[11] output_max_fall
    view_check_TT: PASS 304 of 304 figures within 2.0 ps, worst +0.45 ps at scan_out[10] output_max_fall
    view_check_FF: PASS 304 of 304 figures within 2.0 ps, worst +0.51 ps at scan_out[10] output_max_fall

The model writer still leaves the adder's CON-to-SN arc out where it lies on
a port path, so a later layout can show the difference again.
