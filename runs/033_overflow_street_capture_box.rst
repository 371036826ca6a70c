Run 38: the street under G kept for G's own cells
=================================================

Release 1.5's layout leaves 6 tracks of global-route overflow after the last
repair, against the target of 0 (``runs/030_release_1_5_layout.rst``): 4 at
the east end of the street under the grid SRAM G, 2 in the west column's
channels. Run 37 (``runs/032_overflow_clock_layers.rst``) took the upper
clock levels to Metal4 and Metal5 and left 7. This run reads what crosses the
street, and tries a floorplan that keeps the street for G's own cells. The
trial is not kept; the flow and the recorded layouts are unchanged.

What crosses the street
-----------------------

Cross-sections of the recorded layout's last global route (commit 26cd098,
``5_1_grt.odb`` and ``congestion_post_recover_power.rpt``), by
``tools/overflow_nets.tcl`` with ``CUTS`` across the street's six gcell rows
(y 0 to 43.2 um) at x 745 and 790 um, and across the gcell rows over G and
above it at x 790 um::

    CONGESTION_REPORT=.../congestion_post_recover_power.rpt DESIGN_FILE=.../5_1_grt.odb \
    AREAS="street_east_end 700 0 800 41" \
    CUTS="x790_street 790 0 790 41; x790_overG 790 43 790 160; x790_above 790 162 790 1110" \
    $PNR_EXE -threads 4 -exit tools/overflow_nets.tcl

At x 790 um, where the street meets the band, 145 tracks cross the street
and 50 the 16 gcell rows over G, all on Metal5 (G's whole area uses 18% of
its Metal5 capacity, by ``make band_diagnosis``'s route demand).
The street's 145 tracks by bus:

============================================= ====== ======
bus                                           nets   tracks
============================================= ====== ======
clock (twice the spacing, 3 tracks a net)     13     39
G's capture registers to u_input and u_regs   30     30
G's write data from the register block        26     26
G's address and enables                       20     20
logic within the input stage                  13     13
logic between units                           7      7
G's bit mask                                  4      4
scan enable, scan chain, ties                 6      6
============================================= ====== ======

G's own traffic (capture, write data, address, mask: 80 tracks) has pins in
the street and can leave it only along it. Most of the rest belongs to the
ray pipeline of the input stage: ``hold_data`` bits 6, 9 to 15, 51 and 52,
``accept_data`` bit 55, and ``start_m_top``, ``start_m_bot`` and
``start_channel`` bits to the lane, whose registers
sit on both sides of the street's exit, and the clock trees of their clock
gates (``clknet_0__00677_``, ``clknet_0__00670_``, ``clknet_0__00667_``,
``clknet_leaf_4__00659_`` and others), which reach registers in the band,
in the street and in the rows west of G. In global placement
(``3_3_place_gp.odb``) 19 ``hold_data`` and 8 ``start_m_top`` registers lie
in the street's lowest row.

The cause is in ``flow/floorplan/regions.tcl``. G's capture box, which keeps
every other cell out, is as deep as a bank's: one row plus the capture rows
that the held sets need, 7 rows in release 1.5. Release 1.5's outline gave
the street 9 rows (release 1.4: 5), so the 2 rows along the core's edge were
left open, and the placer put the ray pipeline there, on the shortest line
from the ray pins to the lane.

Trial
-----

G's capture box over the whole street, from the core's edge to G's pin edge
(``runs/033_attempts/g_capture_box_whole_street.diff`` on
``flow/floorplan/regions.tcl`` at commit 92bce31). The flow ran from the
floorplan in a scratch worktree with 8 threads and the same seed: ``make
cts``, the flow's global-route step, then ``make final`` and ``make
clock_report``.

Result
------

At global route the street is clear: the last repair leaves 3 tracks of
overflow on 3 edges (recorded layout: 6 on 6), none in the street. At x 790
um 127 tracks cross it (clock 27 in 9 nets, G's capture 31, write data 27,
the input stage's logic 9). The 3 edges are each one track over:

- a horizontal edge at the mouth of the west column's lower channel (x 691,
  y 392 um), whose nets are the lane's bank reads from ``u_bankrd_1``;
- a horizontal edge in the east column's upper channel (x 1562, y 839 um),
  with the lane's address nets to ``u_bankrd_2``;
- a vertical edge at B0's pin edge (x 400, y 914 um) whose gcell keeps 5
  tracks beside the bank; the recorded layout has the same edge over.

The finished layout fails two of the project's bars, so it is not kept:

- The clock tree came out in another form. The tree builder put the root
  buffer at x 1245, y 58 um (recorded layout: x 1179, y 285 um), and its net
  runs 600 um north to the level-2 buffers. At the slow corner the largest
  clock slew is 0.209 ns (``clkbuf_2_1_0_clk_core/A``), 8 pins are over
  0.15 ns, and the registers lie from 1.452 to 1.600 ns, 0.147 ns of skew
  (recorded layout: 0.108 ns). At the typical corner 3 pins are over
  0.15 ns, so ``make clock_report`` fails.
- Detailed routing ended with 2 Metal1 spacing markers (x 800.8, y 387.1 um
  at the west column's inner edge; x 2040.6, y 406.0 um in the east lower
  channel), which its repeated passes did not remove.

The flow's own post-route figures were better than the recorded layout's:
setup 0.148 ns at the slow corner and hold 0.088 ns at the fast corner
(recorded: 0.085 and 0.068 ns). Sign-off was not run on the trial.

Conclusion
----------

The street's part of the overflow has a cause that this trial removed: the
ray pipeline's registers in the street's two lowest rows. The layout that
results needs its clock tree and its last route markers closed again, which
was not done here. The target of 0 stays missed after three attempts (the
street of 9 rows, run 37's clock layers, this run); the best finished layout
is release 1.5's, with 6 tracks. The comment in ``regions.tcl`` now says that
G's box leaves the street's lowest 2 rows free; after that change ``make
final`` and ``make eco`` gave the recorded DEFs again (base SHA-256
``b4515c4b6d364aad...``, stepping B ``bf7504b61ad2b245...``).
