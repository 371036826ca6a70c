Global-route overflow and repair buffers of release 1.1
=======================================================

Two listed items of release 1.1 read for their cause from the base layout of
commit 42d0bd4, the layout of the release. Nothing was placed, routed or
changed: ``tools/overflow_nets.tcl`` and ``tools/repair_buffers.tcl`` read
the stage databases, reports and logs of that layout (``make final`` at
commit 42d0bd4, unchanged since) and print the tables below. They are
findings for the next layout, not fixes.

Summary
-------

- Global-route overflow (181 tracks on 97 gcell edges of the last report).
  134 tracks lie on 63 edges in the first 58 um of the lower east channel,
  between B6 and B7. That channel is closed at its east end by the core
  edge, so all of its traffic leaves through its west mouth into the band,
  and at 11 um inside the bank edge its 13 gcell rows carry 347 tracks
  against 299. The traffic: bank read data from B6's and B7's capture
  registers to the lane's read multiplexer and the register block's
  read-back (161 nets, 47%), the memory port's write data, mask and address
  from ``u_regs`` (48 nets) and the lane's bank requests (11), 44 of the 48
  full-cycle hops of sample-bus bits 48 to 95, and logic of ``u_regs`` and
  the lane placed in the channel (43 nets). The register block sits beside
  this mouth (392 of its 773 named cells in the band below y 340 um), which
  is why this mouth carries 45 to 101 nets more than the other three, which
  are not over. The channel is 23 rows against release 1.0's 27, and now
  also carries the sample-bus hops. 31 tracks on 18 edges lie at the east end
  of G's street, which is open only at its ends and carries G's write data
  and read return, input-stage logic and the scan outputs.
- Repair buffers: 5,764 cells of 47,267 um2, 7.96% of the cell area, not the
  6,066 cells and 8.3% given before: that figure counted the 332 port buffers
  and left out the 30 capacitance buffers. By step: timing-driven placement
  2,564, repair of electrical limits after placement 917, setup repair after
  the tree 664 and at global route 1,009, hold repair 325 and 130, repair of
  electrical limits at global route 155. By group: lane and solver 2,584,
  scan enable 864, memory port write data 550 and mask 134, ``u_regs``
  logic 397. About 1,300 cells (8,300 um2, 1.4% of cell area) lie above
  what their signals need where slack is at least 2 ns or the net is
  untimed: the scan-enable tree (302), the memory port (375), lane, solver
  and other logic (446), the reset tree (81) and hold buffers beyond a
  0.10 ns margin (95). These are estimates without re-timing.

Global-route overflow of the base layout of commit 42d0bd4
----------------------------------------------------------

Layout read: the base layout of commit 42d0bd4 in ``build/flow`` (the flow's
floorplan scripts, ``flow/config.mk`` and ``flow/route/pre_global_route.tcl``
there match the commit's; the stamps of the floorplan, place and route steps
name the same files). Nothing was placed, routed or changed; no flow step
ran. Release 1.0's layout was read from ``build/flow_1_0``, whose global
route log ends at 15 tracks on 15 gcell edges, the figure that
``runs/012_floorplan_1_1.rst`` gives for release 1.0.

Files read: the congestion reports in
``build/flow/reports/ihp-sg13g2/habu_sdu/base``, the global route log
``build/flow/logs/ihp-sg13g2/habu_sdu/base/5_1_grt.log``, and the routing
guides held in ``5_1_grt.odb``. ``route.guide`` was not read. (The script
also accepts ``6_final.odb``, whose guides pass the same checks against the
report, and refuses ``4_cts.odb``, which has none.)

Commands
~~~~~~~~

``tools/overflow_nets.tcl`` runs in the router's Tcl shell (``PNR_EXE``
as in the Makefile), two threads, from the repository's top folder, with
``O`` the folder of this file::

    B=build/flow/reports/ihp-sg13g2/habu_sdu/base
    S=build/flow/results/ihp-sg13g2/habu_sdu/base
    L=build/flow/logs/ihp-sg13g2/habu_sdu/base
    F=build/flow_1_0

    # last report of the global route step, with five cross-sections
    CONGESTION_REPORT=$B/congestion_post_recover_power.rpt DESIGN_FILE=$S/5_1_grt.odb \
      GRT_LOG=$L/5_1_grt.log REPORT_FILE=$O/nets_last.tsv \
      CUTS="lower_east_mouth 1425.6 338 1425.6 432; upper_east_mouth 1425.6 818 1425.6 910;
      lower_west_mouth 788.4 338 788.4 432; upper_west_mouth 788.4 818 788.4 910;
      street_east_end_cut 792 0 792 22" \
      $PNR_EXE -threads 2 -exit tools/overflow_nets.tcl > $O/last.out

    # first global route's report: positions, and nets from the report's lists
    CONGESTION_REPORT=$B/congestion.rpt NET_SOURCE=report DESIGN_FILE=$S/5_1_grt.odb \
      GRT_LOG=$L/5_1_grt.log REPORT_FILE=$O/nets_first.tsv \
      $PNR_EXE -threads 2 -exit tools/overflow_nets.tcl > $O/first.out

    # release 1.0: last report, and the cross-section of its lower east channel
    CONGESTION_REPORT=$F/reports/ihp-sg13g2/habu_sdu/base/congestion_post_recover_power.rpt \
      DESIGN_FILE=$F/results/ihp-sg13g2/habu_sdu/base/5_1_grt.odb \
      GRT_LOG=$F/logs/ihp-sg13g2/habu_sdu/base/5_1_grt.log \
      AREAS="west_strip 0 400 40 600" CUTS="lower_east_mouth 1519.2 368 1519.2 475" \
      REPORT_FILE=$O/nets_1_0.tsv \
      $PNR_EXE -threads 2 -exit tools/overflow_nets.tcl > $O/release_1_0.out

All three ended with exit code 0. ``last.out``, ``first.out`` and
``release_1_0.out`` hold the printed tables, ``nets_*.tsv`` one
tab-separated line per area or cut and crossing net.

The script reads the report's edges, takes each box as the gcell west of a
horizontal edge or south of a vertical one, finds the nets whose guides cross
each edge, and checks, before it prints anything about nets, that on every
edge the guides name exactly the report's nets and give exactly the report's
usage (a net under the clock tree's non-default rule counts 3 tracks, its
width and its spacing on both sides). Both held on all 97 edges. Each net is
followed through gates, up to 12 logic cells each way (buffers and inverters
not counted), to its start points (register and SRAM outputs, ties, input
pins) and end points (register and SRAM inputs, output pins); their instance
paths give the units, their pins the bus. "Tracks" in the tables below are
track crossings summed over the area's edges (a net that crosses five of
them counts five); over an area they add up to the report's usage.

The overflowing edges
~~~~~~~~~~~~~~~~~~~~~

The last congestion report of the step is ``congestion_post_recover_power.rpt``
(the same file, by checksum in the log, as
``congestion_post_repair_timing.rpt``), not ``congestion.rpt``:
``congestion.rpt`` is the report of the first global route, 127 edges over
by 267 tracks. The last report lists 97 edges over by 181 tracks; the log's
138 edges for the same 181 tracks count edges per layer, and the report
gives one line per gcell edge with capacity and usage summed over the layers
of its direction (its layer field is "-"). Some of its edges are over with
usage at or below the summed capacity (at x 1411.2, y 342: capacity 24, usage
23, 1 track over): the over count is per layer.

The figures of 63, 18 and 85 hold:

======================== ===== ====== ===== =========== ======== ===== =============== ===========
area                     edges horiz. vert. tracks over capacity usage edge x (um)     edge y (um)
======================== ===== ====== ===== =========== ======== ===== =============== ===========
lower east channel mouth    63     63     0         134    1,555 1,655 1411.2 - 1468.8 342 - 428
east end of G's street      18     18     0          31      495   513 712.8 - 799.2   3.6 - 18.0
elsewhere                   16      4    12          16      342   348
total                       97     85    12         181    2,392 2,516
======================== ===== ====== ===== =========== ======== ===== =============== ===========

Positions are edge midpoints (x of a horizontal edge, centre of its gcell row).
The areas are x 1400 - 1500, y 300 - 500 um and x 700 - 800, y 0 - 30 um.

The 63 edges lie in the first 58 um of the channel between B6 and B7 (pair
``u_bankrd_3``, pin edges at y 340.2 and 427.14 um, bank edge at x 1414.56
um): 54 in the channel, 6 on the band's side of the bank edge (x 1411.2), 3
on the gcell row that reaches into B6's pin edge. They lie on the 13 gcell
rows that span the channel's 86.94 um; at x 1425.6 and 1432.8 all 13 rows
are over:

=========== ===== ======== ===== ===========
edge x (um) edges capacity usage tracks over
=========== ===== ======== ===== ===========
1411.2          6      145   149           8
1418.4         11      285   293          18
1425.6         13      299   347          49
1432.8         13      307   342          36
1440.0          8      215   214           9
1447.2          4      107   106           4
1454.4          1       29    27           1
1468.8          7      168   177           9
=========== ===== ======== ===== ===========

The 18 street edges lie on the three gcell rows below G (y 0 - 21.6 um: the
four-row street from 7.56 um and the strip below the core), under the last
87 um of G (G spans x 383.04 - 799.68 um); at x 784.8, 792.0 and 799.2 all
three rows are over (at x 792.0: capacity 85, usage 87).

The 16 others: 7 vertical edges in the band west of B5 (x 1321 - 1408, y 698
- 713 um), 1 vertical in the band beside the lower east channel (x 1393, y
418), 3 vertical in the strip east of the east column, 1 vertical at B7's
lower west corner, 2 horizontal below that corner (y 126 and 148 um), and 2
horizontal at the lower west channel's mouth (x 784.8 and 799.2).

The first route's report puts its overflow at the same places: 91 edges
(87 horizontal) and 209 tracks at the lower east channel's mouth, 19 edges
and 37 tracks at the east end of G's street, 17 edges and 21 tracks
elsewhere.

Layers. All 81 edges of the two areas are horizontal (Metal1, Metal3 and
Metal5). The report gives no capacity per layer. The script gives each layer
the tracks in the gcell less the layer's adjustment from the log (Metal1
65%, Metal3 45%, Metal5 5%: 5, 9 and 16 tracks on a 7.2 um row), a capacity
before obstructions. On the gcell row below the core, which holds no cells,
their sum, 30, is the report's capacity on 8 of its 9 listed edges (29 on
the ninth); on 7 of the 8 vertical edges in the band the same rule gives the
report's 21 (Metal2 7, Metal4 14; 17 on the eighth). Usage above it is
overflow on that layer whatever the obstructions:

======================== ====== ===== ============================ ================================
area                     layer  usage capacity before obstructions certainly over (tracks on edges)
======================== ====== ===== ============================ ================================
lower east channel mouth Metal1   147                          325 9 on 7
lower east channel mouth Metal3   591                          567 57 on 43
lower east channel mouth Metal5   917                        1,018 none
east end of G's street   Metal1    76                           90 14 on 9
east end of G's street   Metal3   170                          162 8 on 8
east end of G's street   Metal5   267                          288 none
======================== ====== ===== ============================ ================================

At the mouth, obstructions take 355 of the 1,910 tracks (the report's
capacity is 1,555); on which layers the report does not say. The first
route's own per-layer totals (whole die, 267 tracks) are Metal3 141, Metal1
96, Metal5 16, Metal2 11 and Metal4 3. The overflow is on Metal3 above all,
then Metal1.

Nets at the lower east channel's mouth
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

401 nets cross the 63 edges, 1,655 track crossings. All 401 were assigned a
bus and units; for 18 of them the cone was cut at 12 logic cells and the
units come from the points found within it. By bus:

======================================================== =================================================== ==== ====== =====
bus                                                      start units -> end units                            nets tracks share
======================================================== =================================================== ==== ====== =====
bank read data: capture registers to the lane and u_regs u_bankrd_3 (15 nets u_bankrd_2) -> u_lane_0, u_regs  134    577 34.9%
sample bus, stage 1 to stage 2 (bits 48 - 95)            u_smp_pipe -> u_smp_pipe                              44    222 13.4%
memory-port read return                                  u_bankrd_0 to 3, u_input -> u_regs                    45    127  7.7%
SRAM write data (A_DIN)                                  u_regs -> u_bankrd_0 to 3                             29    127  7.7%
logic within u_lane_0                                    u_lane_0 -> u_lane_0                                  21    100  6.0%
logic within u_regs                                      u_regs -> u_regs                                      24     85  5.1%
clock                                                    clk_core pin, lane clock gate -> registers, SRAMs     12     79  4.8%
bank read data: the lane's read multiplexer              u_bankrd_3, u_input -> u_lane_0                       19     76  4.6%
SRAM address and enables (bank requests)                 u_lane_0 -> u_bankrd_0 to 3                           11     60  3.6%
SRAM address and enables (memory port)                   u_regs -> u_bankrd_0 to 3                             17     59  3.6%
SRAM bit mask (A_BM)                                     u_regs -> u_bankrd_0 to 3                             10     41  2.5%
scan chain                                                                                                      6     28  1.7%
logic between units                                                                                             9     26  1.6%
scan enable                                              scan_en pin                                            4     11  0.7%
SRAM read data to capture registers (B6, B7)             u_bankrd_3 -> u_bankrd_3                               6     11  0.7%
reset and test mode                                      rst_n, test_mode pins                                  3     11  0.7%
ties (SRAM test pins 2, spare cells 2, register pins 1)                                                         5     11  0.7%
grid capture registers to u_input and u_regs             u_input -> u_input, u_regs                             2      4  0.2%
total                                                                                                         401  1,655
======================================================== =================================================== ==== ====== =====

119 of the 128 capture registers of B6 and B7 drive a net that crosses
these edges directly (99 at the cross-section below). By unit (a net counts
once for each unit among its start points and once for each among its end
points):

============ ========= ====== ======= ======
unit         nets from tracks nets to tracks
============ ========= ====== ======= ======
u_bankrd_3         189    718      82    361
u_regs              87    334     246    973
u_smp_pipe          44    222      48    265
u_lane_0            37    182     193    847
u_input             45    147      12     77
u_bankrd_2          37    141      52    245
clk_core pin        10     71       0      0
u_bankrd_0           3     10      32    167
u_bankrd_1           3     10      24    133
spares               3      8      10     63
============ ========= ====== ======= ======

(u_reset_sync_core, scan_en, rst_n, test_mode, scan_in, u_output, u_solver
and scan_out come to 33 tracks or fewer each; ``last.out`` lists them.)

By place of the net's pins: 206 nets (910 tracks, 55%) join the band and
the channel B6/B7; 44 (222 tracks) join the lower west channel B2/B3 with
B6/B7 (the sample-bus stages); 57 (137 tracks) lie in B6/B7 alone; 23 (102
tracks) join the band, B4/B5 and B6/B7.

Cross-section of the channel at x 1425.6 um, 11 um inside the bank edge, all
13 rows: 341 nets, 347 tracks against the router's capacity of 299 (49
over). The same cut through the other three channel mouths of this layout
and through release 1.0's lower east channel:

======================================================== ========== ========== ========== ========== =======================
bus (nets crossing the cut)                              lower east lower west upper east upper west lower east, release 1.0
======================================================== ========== ========== ========== ========== =======================
bank read data, capture registers to the lane and u_regs        114         89        115        100                     109
sample bus, stage 1 to stage 2                                   44         48         48         48                       0
sample bus, pins to stage 1 and stage 2 to pins                   0          0          0          0                      10
memory-port read return to u_regs                                30          0          1          0                      22
SRAM write data (A_DIN) from u_regs                              26         34          9         24                      30
logic within u_regs                                              22          0          0          0                      28
logic within u_lane_0                                            21          0         45          0                       2
the lane's read multiplexer                                      17          0          0          0                       0
address and enables from u_regs                                  12         15         10         14                      21
address and enables from u_lane_0                                11         11         10         11                      11
bit mask (A_BM) from u_regs                                      10         10          7          6                      12
clock                                                            10         17          8          5                       8
SRAM read data to capture registers                               2         37          1         21                       8
logic within u_solver                                             0         15          0          0                       0
other (scan, ties, reset, logic between units)                   22         20         16         11                      16
nets                                                            341        296        270        240                     277
tracks                                                          347        303        272        243                     287
gcell rows                                                       13         13         12         12                      15
capacity before obstructions                                    394        394        362        362                     454
router's capacity (listed edges)                                299         --         --         --                      --
======================================================== ========== ========== ========== ========== =======================

The lower cuts are at x 1425.6 and 784.8 um (15 um inside the west column),
the upper cuts over y 820.8 - 907.2 um, release 1.0's at x 1519.2 um (7.7 um
inside its bank edge) over y 367.2 - 475.2 um. Only the lower east cut is
listed in the report; the others are under capacity there, except one
edge of the lower west cut.

Nets at the east end of G's street
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

99 nets cross the 18 edges, 513 track crossings, all assigned (one cone cut
at 12 cells):

================================================================ =================================== ==== ====== =====
bus                                                              start units -> end units            nets tracks share
================================================================ =================================== ==== ====== =====
SRAM write data (A_DIN)                                          u_regs -> G, u_bankrd_0, u_bankrd_1   20    101 19.7%
G's capture registers to u_input and u_regs                      u_input -> u_input, u_regs            16     75 14.6%
scan chains to the scan_out pins and from scan_in                several -> scan_out pins              10     70 13.6%
logic within u_input                                             u_input -> u_input                    14     64 12.5%
clock                                                            clk_core pin -> u_input, spares        6     59 11.5%
G's read data to its capture registers (A_DOUT)                  u_input -> u_input                    14     55 10.7%
logic within u_solver                                            u_solver -> u_solver                   5     36  7.0%
SRAM address and enables (memory port)                           u_regs -> G, banks                     4     28  5.5%
bank read data: capture registers to the lane and u_regs         u_bankrd_1 -> u_lane_0, u_regs         2      7  1.4%
other (scan enable, ties, bit mask, reset, address from u_input)                                        8     18  3.5%
total                                                                                                  99    513
================================================================ =================================== ==== ====== =====

By unit: u_input 48 nets from (201 tracks) and 77 to (370); u_regs 28 from
(151) and 25 to (120); u_solver 9 and 9; u_bankrd_0 and u_bankrd_1 15 to
each (82 tracks each, the write data that continues to the west column);
the scan_out pins 8 to (59). By place of the pins: 47 nets (264 tracks,
51.5%) join the band with the street below G; 8 join G's pins with the band;
5 join the band with the south pins.

Cause
~~~~~

Lower east channel. The channel between B6 and B7 is closed at its east end
by the core edge, so every wire between it and the rest of the block leaves
through its west mouth, and every wire of the lower sample bus passes
through it. At 11 um inside the bank edge the channel's 13 gcell rows carry
347 tracks against 299: the whole cross-section is over capacity, and the
overflow is spread over its rows. The traffic that meets there:

- B6's and B7's pins face the channel, and their 128 capture registers sit
  along it (x 1441 - 2191 um). Each capture register drives the lane's read
  multiplexer in the band and the register block's read-back: 114 nets at
  the cut, 99 of them from B6 and B7 and 15 from B4 and B5 (these also reach
  a scan data input in this channel). Part of the read multiplexer (17 nets)
  and of the read-back (30 nets) is placed in the channel, and its outputs
  cross the mouth as well: in all 161 nets, 47% of the cut, carry bank read
  data.
- The memory port's write side comes in from u_regs: write data 26, bit mask
  10, address and enables 12 nets (48, 14%), and the lane's bank requests 11
  more. The register block sits next to this mouth: of its 773 named cells,
  392 lie in the band below y 340 um, 275 in the rows below the east column
  and 12 in the channel, so its own logic (22 nets: 14 upper bits of the ray
  counter, 5 of its gates and 3 others) and its read-back cross the mouth
  too.
- The sample bus's bits 48 - 95 have their pins on the lower channels' rows
  at both die edges; stage 1 stands at the west end of B2/B3, stage 2 at the
  east end of B6/B7, and the 48 full-cycle hops of about 2,100 um run along
  both lower channels and across the band: 44 of them cross the cut (222
  track crossings over the area's edges, more than the 134 tracks over).
- 21 nets of the lane's own logic (exp2 mantissa registers placed in the
  channel and below B7) cross it.

The other three mouths carry the same bank read data (89 to 115 nets) and
sample-bus hops (48 each), but at most one net of the register block's
read-back, none of its logic and none of the lane's read multiplexer; the
lower east mouth carries 45 to 101 more nets than they do, and is the only
one over capacity.

G's street. G's pins face south into the four-row street, which is open only
at its ends; the east end faces the band, where the register block, the
input stage's band part, the solver and the scan chains' last flops are. G's
write data and address from u_regs (the write data continues west to B0 -
B3), G's read data to its capture registers in the street and from them to
u_input and u_regs, the input stage's logic between street and band, the
eight scan-chain outputs to the scan_out pins (on the south edge at x 429.6
- 734.4 um, under G) and two scan inputs all pass the street's east end,
whose three gcell rows hold 85 tracks at x 792 um against 87 used.

Release 1.0
~~~~~~~~~~~

Release 1.0's last report lists 15 edges over by 15 tracks, all vertical
(Metal2 at least 9 over) in the 24 um strip between the west column and the
core's west edge (x 3.6 - 32.4, y 475 - 526 um); none at a channel mouth.
Its lower east channel was 27 rows (102.06 um) high against 23 rows (86.94
um) now: the same cut crosses 15 gcell rows with 454 tracks before
obstructions, against 13 rows and 394 now. It carried 277 nets (287 tracks)
against 341 (347) now. The difference is the sample bus (44 stage-to-stage
hops now; then the placer spread both stages over the die, x 15 - 2,304 um,
and 10 sample-bus nets, pin to stage 1 and stage 2 to pin, crossed the cut),
the lane's logic and read multiplexer placed in the channel (38 nets now, 2
then), and the memory port's read return (30 against 22); the write data,
bit mask and address from u_regs fell from 63 to 48 nets. G stood in the
band in release 1.0, with no street, so the street's overflow has no
counterpart there.

Checks and limits
~~~~~~~~~~~~~~~~~

- The script fails with exit code 1 on a bad input; each case was run: a
  missing report (``CONGESTION_REPORT`` naming a file that does not exist:
  "is missing or unreadable", exit 1), a report line that does not parse (a
  copy with ``capacity:`` changed on line 7: exit 1, naming the line),
  release 1.0's database with this report (a report box off that database's
  gcell grid: exit 1), release 1.0's log with this report (181 tracks in the
  report against 15 in the log: exit 1), ``4_cts.odb`` (no gcell grid, no
  guides: exit 1), and the first route's ``congestion.rpt`` against the
  guides of the last route (on 124 of its 127 edges the guides name other
  nets: exit 1). ``6_final.odb`` with the last report passed (exit 0).
  ``failures.out`` holds the messages.
- The capacity per layer is not in the report. The script's capacity before
  obstructions is the tracks in the gcell less the layer's adjustment; the
  report's capacity was at or below it on all 97 edges, and equal to it on 8
  of the 9 edges below the core. How the 355 tracks of obstructions at the
  mouth split over the layers is not known, so the overflow per layer is
  given as a lower bound. The log's count of 138 edges per layer was not
  reproduced.
- The track count of 3 for a net of the clock tree's non-default rule is
  inferred from the report: with it the usage from the guides equals the
  report's on all 97 edges (with 2 it fell 1 short on 27 edges).
- For ``congestion.rpt`` the guides of the first route are not kept; its
  nets come from the report's own lists and no layer is known.
- Units come from the instance paths of start and end points, not from the
  cells on the net; a net whose cone was cut at 12 logic cells is assigned
  from the points found (18 at the mouth, 1 in the street). No net was left
  unassigned.
- ``congestion-15.rpt``, ``congestion-20.rpt`` and ``congestion-25.rpt`` in
  the report folder are older than this run (11:03 and 07:03 against 11:07)
  and are not written by its log; they belong to earlier runs and were not
  used.
- No detailed-route figure was read; the detailed route of this layout is
  reported clean in ``runs/012_floorplan_1_1.rst``.

Repair buffers of the base layout of commit 42d0bd4
---------------------------------------------------

Read-only analysis of the routed base layout of commit 42d0bd4
(``build/flow/results/ihp-sg13g2/habu_sdu/base``, logs in
``build/flow/logs/ihp-sg13g2/habu_sdu/base``). No flow step, layout run or
sign-off was run; no database was written.

Commands
~~~~~~~~

``<router>`` below is ``PNR_EXE`` of ``tools/tools.mk``; every run used two
threads (the stage lists one each). ``R`` is the results folder above, ``L``
the logs folder, ``S`` the folder of the per-corner parasitics that sign-off
extracted from this layout in its recorded run
(``build/signoff/release11-a/parasitics``, from the release run of the base), ``W`` a scratch folder
under ``build``::

    DESIGN_FILE=$R/6_final.odb <router> -threads 2 -exit scripts/cell_area.tcl

    STAGE_DIR=$R LOG_DIR=$L WORK_DIR=$W/work \
        FUNC_SDC=constraints/habu_sdu_func.sdc SHIFT_SDC=constraints/habu_sdu_shift.sdc \
        SPEF_SLOW=$S/slow_1p08V_125C.spef SPEF_FAST=$S/fast_1p32V_m40C.spef \
        REPORT_FILE=$W/cells.tsv TREE_FILE=$W/trees.tsv \
        <router> -threads 2 -exit tools/repair_buffers.tcl        (6 s, exit 0)

    # the trial without timing-driven placement (runs/012), no timing
    STAGE_DIR=build/exp_td0/results/ihp-sg13g2/habu_sdu/base \
        LOG_DIR=build/exp_td0/logs/ihp-sg13g2/habu_sdu/base WORK_DIR=$W/work_td0 NO_TIMING=1 \
        <router> -threads 2 -exit tools/repair_buffers.tcl        (exit 0)

    # inserted_cells.tcl before and after its change: outputs compared with diff
    DESIGN_FILE=$R/6_final.odb REPORT_FILE=<file> <router> -threads 2 -exit scripts/inserted_cells.tcl

``REPORT_FILE`` holds one line per repair buffer (step, repair, group, bus,
signal, slacks, fast-corner delay) and ``TREE_FILE`` one line per buffered
signal (loads, routed wire, span, cells, slacks); both lie in ``W``.

``tools/repair_buffers.tcl`` is new. It reads each of the 15 stage
databases (``1_synth`` to ``6_final``; ``3_place``, ``4_cts`` and
``5_route`` are copies and are left out) in a session of its own, since a
session holds one database, and lists their instances; an instance belongs
to the first stage whose database holds it. It stops if a name leaves a
later database and comes back (none did), if a stage adds a cell whose name
fits no step, if a log line it needs is missing, or if its classes do not add
up to the database's totals. It sources ``scripts/inserted_cells.tcl`` for
that script's tracing of each added buffer back to the synthesized signal;
``inserted_cells.tcl`` got a five-line guard that stops it after its
procedures when sourced so, and its own output on ``6_final.odb`` is
byte-identical before and after the change.

Failure on bad input, each run once::

    STAGE_DIR=<empty folder> ...                       exit 1 (6_final.odb is missing)
    LOG_DIR=<copy with the global route's hold count line deleted> ...
                                                       exit 1 (pattern matched 0 times, expected 1)
    SPEF_SLOW=<missing file> ...                       exit 1 (file is missing)

Timing basis: the router's timer on ``6_final.odb`` with sign-off's slow
and fast SPEF files, ``constraints/habu_sdu_func.sdc`` and
``constraints/habu_sdu_shift.sdc`` (built tree, propagated clocks). Worst
slack: func setup +0.796 ns (slow), hold +0.071 ns (fast); shift setup
+4.614 ns, hold +0.071 ns. Sign-off recorded +0.799, +0.071 and +4.615 ns
(``runs/signoff.csv``, ``runs/013_signoff_1_1.rst``); the setup figures
differ by 3 ps and 1 ps.

What counts as a repair buffer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A buffer, inverter or delay cell that a repair inserted: instance names
``rebuffer``, ``load_slew``, ``fanout``, ``max_cap`` and ``hold`` (the
names ``wire``, ``max_length``, ``split`` and ``clone`` do not occur), and
every delay cell. Counted apart: port buffers (``input``, ``output``,
``scan_in_*_buffer``, ``scan_out_*_buffer``), clock tree cells (``clkbuf``,
``sram_clock_buf``, ``clk_cfg_balance``), ties, spare cells, and the gates
and inverters of logic that the setup repair rebuilt (``remap``).

Reconciliation, ``6_final.odb``:

.. list-table::
   :header-rows: 1
   :widths: 70 10 12

   * - count
     - cells
     - um2
   * - ``scripts/cell_area.tcl``, repair_buffers (``runs/013_signoff_1_1.rst``)
     - 6,066
     - 49,502.3
   * - less input port buffers (234) and output port buffers (98)
     - -332
     - -2,464.0
   * - plus ``max_cap`` buffers, which ``cell_area.tcl`` counts as logic
     - +30
     - +228.6
   * - **repair buffers here**
     - 5,764
     - 47,266.9
   * - plus the inverters of rebuilt logic (155) and the 332 port buffers:
       the cell-type table of the flow's final report (``6_report.log``),
       timing repair buffers 4,182 and inverters 2,069
     - 6,251
     - 50,600.0

The 6,066 figure is thus 302 cells higher than the repair buffers: port
buffers are not repairs, and the 30 capacitance buffers of the repair after
placement were missing from it. The repair buffers are 7.96% of the cell
area (593,566 um2, SRAMs, fill and decap out), not 8.3%.

Repair buffers by step and repair
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From ``6_final.odb``, each cell assigned to the first stage database that
holds it. Within ``5_1_grt`` the repair of electrical limits and the setup
repair use the same names; the flow numbers inserted instances in order, the
setup repair starts at its first ``rebuffer`` or ``remap`` cell (number
12237), and the 168 numbers below it from the stage's first (12069) equal the
log's count for the electrical repair.

.. list-table::
   :header-rows: 1
   :widths: 30 44 8 10 8

   * - step (stage database)
     - repair (instance name; cell family)
     - cells
     - um2
     - share
   * - timing-driven global placement (``3_3_place_gp``)
     - electrical repair at placement estimates: ``rebuffer`` 1,385 buffers and 1,179 inverters
     - 2,564
     - 20,631.5
     - 3.48%
   * - repair_design after placement (``3_4_place_resized``)
     - slew (``load_slew``) 639, fan-out (``fanout``) 248, capacitance (``max_cap``) 30; all buffers
     - 917
     - 7,956.1
     - 1.34%
   * - post-CTS setup repair (``4_1_cts``, POST_CTS_TCL)
     - ``rebuffer`` 617, ``fanout`` 37, ``load_slew`` 10; 176 buffers, 488 inverters
     - 664
     - 4,448.9
     - 0.75%
   * - post-CTS hold repair (``4_1_cts``, POST_CTS_TCL)
     - ``hold``: 75 buffers, 250 delay cells
     - 325
     - 4,454.4
     - 0.75%
   * - global route repair_design (``5_1_grt``)
     - fan-out (``fanout``) 134, slew (``load_slew``) 21; all buffers
     - 155
     - 1,297.3
     - 0.22%
   * - global route setup repair (``5_1_grt``)
     - ``rebuffer`` 537, ``fanout`` 468, ``load_slew`` 4; 762 buffers, 247 inverters
     - 1,009
     - 7,459.0
     - 1.26%
   * - global route hold repair (``5_1_grt``)
     - ``hold``: 121 buffers, 9 delay cells
     - 130
     - 1,019.7
     - 0.17%
   * - **repair buffers**
     - 
     - 5,764
     - 47,266.9
     - 7.96%

The other cells that the layout adds, from the same database:

.. list-table::
   :header-rows: 1
   :widths: 70 10 12 8

   * - class (step)
     - cells
     - um2
     - share
   * - rebuilt logic, post-CTS setup repair (428 gates, 131 inverters)
     - 559
     - 5,203.7
     - 0.88%
   * - rebuilt logic, global route setup repair (522 gates, 24 inverters)
     - 546
     - 5,602.9
     - 0.94%
   * - port buffers before global placement (234 in, 98 out)
     - 332
     - 2,464.0
     - 0.42%
   * - scan port buffers (scan stitching after global placement)
     - 16
     - 139.7
     - 0.02%
   * - clock tree synthesis
     - 730
     - 13,700.5
     - 2.31%
   * - SRAM clock buffers (18) and clk_cfg balance buffers (10), post-CTS
     - 28
     - 440.9
     - 0.07%
   * - ties (669 from the floorplan's tie repair, 1 synthesized)
     - 670
     - 4,862.6
     - 0.82%
   * - spare cells
     - 897
     - 12,394.2
     - 2.09%
   * - cells of the synthesized netlist
     - 30,293
     - 501,491.1
     - 84.49%
   * - **all cells** (the 5,764 repair buffers included)
     - 39,835
     - 593,566
     - 100%

No post-CTS input buffer was inserted (every switching input already had
one) and no antenna diode. Fill and decap: 50,953 cells, 484,000 um2, outside
the total.

Log counts against the databases (log of the stage; cells of the step in the
stage's own database; in ``6_final.odb``):

================================== ======== ========== ==========
step                               log      stage db   6_final
================================== ======== ========== ==========
port buffering, inputs / outputs   234/187  234/98     234/98
timing-driven global placement     none     3,334      2,564
repair_design after placement      1,291    1,291      917
clock tree synthesis               730      730        730
SRAM clock / clk_cfg balance       18/10    18/10      18/10
post-CTS setup repair, buffers     713      707        664
post-CTS hold repair               325      325        325
global route repair_design         168      155        155
global route setup repair, buffers 1,035    1,009      1,009
global route hold repair           130      130        130
fill before detailed routing       50,953   50,953     50,953
================================== ======== ========== ==========

The placement log gives no buffer count for its two timing-driven repair
passes, only their area (23,950 um2). The post-CTS setup repair also
removed 1,139 buffers and rebuilt 399 cones of logic, the global route's
removed 247 and rebuilt 280; 89 of the 187 output port buffers were gone by
the end of ``3_3_place_gp`` (not traced further). The instance prefix alone
misleads: ``inserted_cells.tcl`` calls every ``rebuffer`` cell a
timing-driven placement buffer, but 1,154 of its 3,718 come from the two
setup repairs.

Repair buffers by net group
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Group of the synthesized signal that each buffer serves
(``inserted_cells.tcl``'s cause; the memory port split by the SRAM pin it
reaches; a signal whose worst setup or hold path starts at one clock and
ends at the other is a clk_cfg crossing). Columns: TDP timing-driven
placement, RDP repair_design after placement, CS/CH post-CTS setup/hold
repair, GD/GS/GH global route repair_design/setup/hold repair.
``6_final.odb``:

============================== ===== ======== ===== ==== === === === ===== ===
group                          cells um2      TDP   RDP  CS  CH  GD  GS    GH
============================== ===== ======== ===== ==== === === === ===== ===
lane and solver                2,584 18,902.4 1,196 205  291 10  72  747   63
scan enable tree               864   5,853.3  0     459  239 0   36  130   0
memory port: write data        550   5,956.7  426   59   35  11  10  5     4
logic of u_regs                397   2,591.0  253   14   50  1   13  63    3
ports                          275   3,298.6  95    2    1   173 0   1     3
reset tree                     200   1,863.4  128   15   13  2   13  28    1
clk_cfg crossing               196   2,208.1  31    1    12  86  5   8     53
SRAM read data                 187   2,039.4  144   43   0   0   0   0     0
memory port: write mask        134   1,192.1  116   5    10  0   2   1     0
sample stages (u_smp_pipe)     96    1,393.5  0     96   0   0   0   0     0
logic of u_input               89    593.3    69    6    6   0   2   4     2
logic of u_output              85    587.9    65    3    3   0   1   13    0
logic of u_axil                65    468.1    17    1    1   42  0   3     1
grid SRAM port (mask, addr.)   23    177.8    13    5    1   0   0   4     0
logic of u_bankrd              16    112.5    10    1    2   0   1   2     0
memory port: address, control  2     14.6     1     1    0   0   0   0     0
logic of u_reset               1     14.5     0     1    0   0   0   0     0
**all**                        5,764 47,266.9 2,564 917  664 325 155 1,009 130
============================== ===== ======== ===== ==== === === === ===== ===

Largest buses (same database): ``scan_en`` 864 cells; ``u_regs.access_data``
(write data) 502; the reset tree into ``u_regs.mu_i`` 185; gates into
``u_regs.read_value`` 156, ``u_lane_0.weight_pair`` 155,
``u_solver.det_a_s9`` 142; the write mask (one gate per byte into 64
``A_BM`` pins) 134; ``u_lane_0.weighted_bot_s5`` 121; ``smp_in`` ports 96
(hold); ``u_smp_pipe.smp_stage1`` 96; ``u_smp_pipe.smp_stage2`` to the
ports 93; ``ray_data`` ports 64 (hold). The clk_cfg crossings hold 139 of
the 455 hold buffers; the worst hold path of the layout (+0.071 ns) is one
of them.

Signal figures (``trees.tsv``; span is the farthest load's Manhattan
distance from the driver): 31 buffered write-data bits
(``u_regs.access_data``) carry 502 cells: 13 bits drive 43 to 53 loads
with 16 to 27 buffers over 1.4 to 2.5 mm, 17 bits drive 19 to 24 loads with
8 to 19 buffers over 2.4 to 2.7 mm; their setup slack is at least +2.55 ns
and their hold slack down to +0.076 ns. Each write-mask byte drives 64 pins
over 1.6 mm with 15 to 18 buffers; ``scan_en`` drives 3,940 loads over 3.05 mm
and is untimed in both modes (case analysis); the reset tree drives 785
reset pins with 185 buffers.

Slack of the repair buffers
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Worst setup slack through each non-hold repair buffer (its output pin, worst
of both modes and corners), ``6_final.odb``:

================================== ======= ======== ======== ======= =====
step                               < 1 ns  1-2 ns   >= 2 ns  untimed all
================================== ======= ======== ======== ======= =====
timing-driven global placement     80      739      1,743    2       2,564
repair_design after placement      3       138      317      459     917
post-CTS setup repair              3       194      228      239     664
global route repair_design         0       47       72       36      155
global route setup repair          14      571      293      131     1,009
================================== ======= ======== ======== ======= =====

The untimed cells are the scan enable tree's, but for three on test ports.
The global route's setup repair started from 20 failing endpoints, the worst
0.148 ns short (global-route estimates); it inserted 1,035 buffers and
resized 4,564 cells across the design, and 864 of its 1,009 surviving
buffers sit on paths with at least 1 ns of slack.

What could be spared
~~~~~~~~~~~~~~~~~~~~

Estimates only; nothing was changed or re-timed. Each follows from the
figures of ``6_final.odb`` above and these rules (all in
``tools/repair_buffers.tcl``):

- Hold buffers: hold buffers in series form a chain (455 cells, 394
  chains). A chain may give up delay down to its least hold slack (worst of
  both modes and corners) less a margin; its cells go, largest fast-corner
  delay first, while that budget lasts. A chain counts as one path, which is
  the cautious choice.
- Other repair buffers, signal by signal: the least a signal needs is the
  largest of its fan-out minimum, ceil((n - 8) / 7) for n loads (the
  Liberty's fan-out limit of 8), one repeater for each 2,000 um of span (the
  slow corner's wire values of ``flow/layer_rc.tcl`` give an Elmore slew of
  0.36 ns, 60% of the SRAM inputs' 0.595 ns limit, at about 2,080 um), and,
  where removing the buffers of its deepest chain would take its hold slack
  under 0.1 ns (after the hold buffers spared above), that chain's depth.
  The cells above that least, smallest first, count as spare where the
  signal's worst setup slack is at least 2 ns, or where it is untimed; the
  1 to 2 ns tier is shown as an upper bound that would need the repair to
  re-time the paths.

.. list-table::
   :header-rows: 1
   :widths: 50 8 10 32

   * - item
     - cells
     - um2
     - basis
   * - hold buffers, hold kept at +0.10 ns
     - 95
     - 689.5
     - chain budgets; 49 of the 95 on clk_cfg crossings
   * - scan enable tree above its fan-out minimum
     - 302
     - 1,774.5
     - 864 cells, minimum 562; untimed in both modes
   * - memory port above the least (write data 296, write mask 70, grid
       SRAM 7, address and control 2)
     - 375
     - 2,338.8
     - setup at least +2.5 ns; depth kept for hold (236 cells)
   * - reset tree above the least
     - 81
     - 587.9
     - 197 cells, fan-out minimum 116
   * - lane, solver and other logic with setup at least 2 ns (lane and
       solver 191, u_regs 137, others 42)
     - 370
     - 2,367.7
     - fan-out minimum, setup tier
   * - SRAM read data 39, clk_cfg crossings 25, ports 12 (setup at least
       2 ns, or untimed)
     - 76
     - 540.6
     - as above
   * - **could be spared**
     - **1,299**
     - **8,299.1**
     - 1.40% of the cell area; 23% of the repair buffers, 18% of their area
   * - signals with setup 1 to 2 ns, above the least (lane and solver 808)
     - 889
     - 6,012.9
     - upper bound: needs the repair to re-time them
   * - hold buffers at a +0.05 ns margin instead of +0.10 ns
     - +103
     - +811.0
     - upper bound

The rows of the signals split the script's two spare tiers by group:
untimed 304 cells (1,805.3 um2), setup at least 2 ns 900 cells
(5,804.3 um2).

By step, the 1,204 non-hold cells of the two spare tiers: timing-driven
placement 625 (3,908.2 um2), repair_design after placement 96 (723.9),
post-CTS setup repair 320 (1,796.3), global route repair_design 61 (442.7),
global route setup repair 102 (738.4).

What each would take:

- Timing-driven placement buffers. 1,743 of its 2,564 surviving cells sit on
  paths with at least 2 ns of slack, but only 625 exceed what their signals
  need (fan-out, span and hold as above). Turning timing-driven placement
  off does not spare them: the trial
  ``GPL_TIMING_DRIVEN 0`` of ``runs/012_floorplan_1_1.rst`` (earlier
  floorplan, same netlist; ``build/exp_td0``, this script with
  ``NO_TIMING=1``) ended with 6,008 repair buffers (50,243 um2, 8.35%), the
  repair after placement inserting 3,404 and keeping 2,629, a placed setup
  slack of -2.95 ns and +0.38 ns at the end of the flow. Sparing them takes a
  buffer-removal pass after global route on signals with at least 2 ns of
  slack, rebuilding each at its fan-out minimum, then the usual repair.
- Global route setup repair. Restricting it to the cells of failing paths
  (the repair command has such a setting) could keep many of its 1,009
  buffers and 546 rebuilt cells out; how many the 20 failing endpoints need
  is not known without a run.
- Scan enable tree: a planned fan-out-8 tree built by location (as a clock
  tree is) needs about 562 cells against 864. The tree is untimed in both
  modes, so only the fan-out, slew and capacitance limits bind; the post-CTS
  and global route setup repairs rebuilt 369 of its cells although it has no
  setup path.
- Memory port: a planned distribution tree per write-data bit (19 to 53
  loads: fan-out minimum 2 to 7, one repeater where the span passes 2 mm)
  that keeps today's insertion delay, since the write-data hold slack is
  down to +0.076 ns. The estimate keeps every buffer of each bit's deepest
  chain (236 of the 239 cells of the least), so the 296 spared write-data
  cells come from the breadth of the trees. Moving the SRAM clocks' lead (``flow/clock/
  sram_clock.tcl``) changes that hold slack, and with it the depth to keep.
- Hold buffers: the flow repairs hold on estimated parasitics (after the
  clock tree and at global route) with a 0.1 ns margin; with sign-off's
  extraction 95 of the 455 are not needed to keep that margin. Sparing them
  takes a hold check, or a removal pass, on extracted parasitics after
  routing. The clk_cfg crossings, which carry the worst hold path,
  give 49 of them.
- Long wires and the floorplan: the electrical repairs (after placement and
  at global route) put 658 cells on signals spanning 2,000 um or more:
  ``scan_en`` 495, the sample stages 96 and the write data 67. The sample
  bus crosses the die from the west pins to the east pins by design, one
  buffer a bit; moving a stage inward would lengthen a port wire by as much.
  The write data run from ``u_regs`` in the centre band to both bank columns;
  no floorplan brings both columns near it, and the repeater minimum is 31
  cells, so a floorplan change would spare few beyond the memory-port
  estimate above. 64 electrical-repair cells sit on spans of 1,000 to
  2,000 um (reset tree 26, SRAM read data 25, write mask 7, others 6).

Weaknesses of these figures
~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The step of a cell comes from its name and the stage database that first
  holds it; within ``5_1_grt`` from the instance numbering, checked against
  the log's count. A cell inserted and removed within one stage is not seen.
- Net groups inherit ``inserted_cells.tcl``'s rules (registers reached within
  12 gates, majority of loads); a signal whose worst path alone crosses
  clocks is counted as a crossing.
- The sparing rules do not re-time a changed netlist: removing buffers adds
  load to drivers and changes wire delay, which the 2 ns tier and the kept
  chain depths only bound. The 2,000 um repeater rule is a first-order slew
  estimate, and the fan-out minimum ignores placement. Only a layout run can
  confirm any of the estimates.
- Timing is the router's timer with sign-off's SPEF files; its setup slack is
  3 ps under sign-off's.
- The trial without timing-driven placement used an earlier floorplan; it
  shows the direction, not the figure, for this floorplan.
