Outline at 52% and zero overflow
================================

Commit 9d654c6, command ``make final``; checks ``scripts/utilization.tcl`` and
``scripts/check_floorplan.tcl`` on ``6_final.odb``.

The outline was resized from the measured growth (654,817 um2 of cells in the
scan netlist, 727,990 um2 routed: 11.2%) to die 2336.04 x 1168.02 um and core
2304.96 x 1152.90 um. The first route at the new outline overflowed badly::

    first route: 768 gcell edges, 1444 tracks over

The placement density of 0.62 now equalled the placer's least feasible density,
so cells spread evenly over every free row, channels and edge rows included, and
logic spilled out of the centre band. The fixes, each with the result of a run
without it:

=================================================== ======================
fix                                                 without it
=================================================== ======================
placement density 0.68                              583 edges, 1113 tracks
15% partial blockage, west column's lower channel   30 edges, 32 tracks
40% partial blockages beside the bank corners       1 edge, 1 track
TopMetal1 strap offset clear of the bank edges,
2-cut rail vias                                     5 edges, 5 tracks
SRAM Metal5 straps 12 um from the pin edge          1 edge, 1 track
=================================================== ======================

The partial blockages act during global placement only and are removed before
the spares are placed. With all of them the first route leaves 1 or 2 tracks on
as many edges, and the route after repair stores no congestion marker::

    [INFO GRT-9010] 2 gcell edges exceed the adjusted capacity by 2 tracks; all have free tracks.
    [WARNING GRT-1279] This global route stored no congestion markers. ...

=========================== ========= =========
figure                      544d9be   9d654c6
=========================== ========= =========
utilization (own)           48.1%     52.4%
centre band density         58.7%     64.2%
overflow after repair       5         0
setup WNS, func slow        +0.708    +0.448
hold WNS, func fast         +0.015    +0.038
static IR drop              0.075%    0.135%
=========================== ========= =========

The worst setup path moved to an SRAM read (bank B3 ``A_DOUT[47]`` to
``u_bankrd_1.capture[111]``): the lower west channel's blockage keeps some
capture registers a little further from the pins. It still meets by 0.448 ns.
