Run 37: upper clock levels on Metal4 and Metal5 at global route
===============================================================

Release 1.5's layout leaves 6 tracks of global-route overflow after the last
repair, against the target of 0 (``runs/030_release_1_5_layout.rst``). Four
of them lie in the street under the grid SRAM G, at its east end. G stands
at x 383.04 to 799.68 um and y 41.58 to 160.36 um, so the street is the 34 um
of rows between the core's lower edge and G. Every net that leaves the street
for the band crosses the gcell columns at x 727 to 734 um and x 763 to
770 um below G. Horizontal capacity there is 21 to 24 tracks a gcell on
Metal1, Metal3 and Metal5 together. Each overflowing edge is one track
over. The nets on those edges are the input stage's buses to the band
(``accept_data``, ``hold_data``, ``grid_capture``), scan-enable and memory
distribution nets, and two to four clock nets each, at twice the spacing.

Trial
-----

The clock nets above the leaves (``clknet_0__00667_``,
``clknet_2_0_0_clk_core`` and the like) go only to buffers. The trial gave
them Metal4 and Metal5 alone (``runs/032_attempts/clock_layers_metal4_5.diff``
on ``flow/route/pre_global_route.tcl`` at commit bff698f). The aim was to
free the lower horizontal layers in the street. It is the plan's remedy for
the street (the clock branch over G on Metal5, DR-26), widened to every
upper level. Global route and its repairs ran again from the recorded
``4_cts.odb`` of commit 26cd098, in a scratch worktree with 8 threads.
Nothing before the tree changed.

Result
------

The last repair leaves 7 tracks of overflow on 7 gcell edges (recorded
layout: 6 on 6). Six of them are in the same two columns of the street and
one is elsewhere. The clock nets did move. Their guides in ``5_1_grt.odb``
keep Metal1 to Metal3 only at the pins: ``clknet_0__00667_`` has 6 guides on
Metal3, against 17 in the recorded layout, and 14 on Metal4 and 12 on Metal5.
Metal5 is part of the same horizontal capacity, so the edges stay full. The street's
limit is its height: five gcells of horizontal tracks for all the traffic
that leaves it eastward. The trial is not kept. The flow and the recorded
layouts are unchanged.

What would remove the overflow is fewer eastbound nets in the street, or
more street rows. The input stage's registers could sit at the band's west
edge instead of under G, so that their buses no longer run along the
street. A taller outline would also do, but the outline is the one given
with the die goal, and the lock moves to it. Neither was tried. The overflow
target stays missed, listed with this cause.
