.. ===========================================================================
.. first-placement.rst    First placements at 3x3 and at 5x1
.. ===========================================================================

=======================================
Run record: first placement
=======================================

The flow was first taken through detailed placement on the 3x3 netlist, with
scan flops swapped in, 16 chains stitched by location, clock gates in, 5%
derates and 27 ps of setup uncertainty, ideal clocks. It missed by 62.7 ps,
beyond the 44 ps (5% of the period) allowed at this stage.

The worst paths were read from ``reports/place.txt``:

.. code-block:: text

    slack ps  depth  start                                    end
       -62.7     23  g_lane[0].u_lane.stage4_product[75]      g_lane[0].u_lane.stage5_entry[0]
       -53.0     21  g_lane[6].u_lane.out_pixel[2]            u_blend.stage1_product[159]
       -49.5     22  u_detail.upper_pair                      u_detail.upper_start[0][17]

The lane's rounding and saturation stage, the blend's first product stage
and a pointer select in the detail store were each a few gates too deep at
3x3. Between the two runs the detail store's reader was restructured and the
window was set to 5 x 1, which removes four lanes and their fan-out from the
window registers. The paths were not traced one by one to a cause, and the
3x3 netlist was not placed again. The 5 x 1 netlist met timing, with the
lanes' square and distance stages now the closest (+4.1 to +28 ps).

===================  ===========  ============
Figure               3x3          5x1
===================  ===========  ============
Logic cells          83,335       59,241
Cell area            13,650 um2   10,168 um2
Utilization          57.9%        57.7%
WNS at SS            -62.7 ps     +4.1 ps
TNS at SS            -2,289 ps    0 ps
SLVT share           5.9%         7.1%
===================  ===========  ============

Not checked at this stage: hold (no clock tree yet), routing, and timing in
the shift mode.
