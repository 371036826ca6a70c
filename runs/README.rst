Runs
====

One row a run that decided something. Timing is sign-off's (extracted, 5%
derates, every mode and corner) where the stage reached routing, else the flow's
at the slow corner with ideal clocks. Utilization is ``scripts/utilization.tcl``
(standard cells over the core less the SRAMs; target 52%).

===== ======= ============================= ========= ========= ========= ========== ===== ============ ===========================
run   commit  stage reached                 WNS (ns)  TNS (ns)  hold (ns) overflow   DRC   cell area    record
===== ======= ============================= ========= ========= ========= ========== ===== ============ ===========================
1     1e7696b detailed placement            -0.59     -23.65    --        --         --    --           001_first_placement.rst
2     c24ce45 detailed placement            -0.04     -0.04     --        --         --    712,557 um2  001_first_placement.rst
3     544d9be routed, whole sign-off FAIL   +0.708    0         +0.015    5          0     727,990 um2  002_first_route.rst
4     9d654c6 routed, sign-off PASS (a, b)  +0.448    0         +0.038    0          0     737,115 um2  003_outline_and_overflow.rst
5     5e3ded4 routed, sign-off PASS (a, b)  +0.564    0         +0.018    2          0     728,783 um2  004_signoff.rst
6     6f15ec1 make signoff, fresh clone     +0.564    0         +0.018    2          0     728,783 um2  005_release_from_clone.rst
7     849820e routed, all but record (a)    +0.710    0         +0.058    15         0     740,135 um2  006_decap_and_hold_margin.rst
8     849820e routed, sign-off PASS (a, b)  +0.710    0         +0.058    15         0     740,135 um2  006_decap_and_hold_margin.rst
9     3b0836f release 1.0, fresh clone      +0.710    0         +0.058    15         0     740,135 um2  007_release_1_0.rst
10    d6866ac global route (1.1 netlist)    +0.20     0         +0.100    90         --    589,851 um2  010_layout_cells.rst
11    d8cc024 detailed placement (1.0 plan) +0.26     0         --        --         --    --           011_area_recovery.rst
12    42d0bd4 routed, slack and electrical  +0.799    0         +0.071    181        0     593,566 um2  012_floorplan_1_1.rst
13    42d0bd4 whole sign-off, OPEN (a, b)   +0.799    0         +0.071    181        0     593,566 um2  013_signoff_1_1.rst
14    f986066 make signoff, fresh clone     +0.799    0         +0.071    181        0     593,566 um2  013_signoff_1_1.rst
15    42d0bd4 kit's decks: density, extras  --        --        --        --         8,704 593,566 um2  014_kit_decks.rst
16    42d0bd4 release runs, PASS (a, b)     +0.799    0         +0.071    181        0     593,566 um2  015_release_1_1.rst
17    e063282 release 1.1, fresh clone      +0.799    0         +0.071    181        0     593,566 um2  015_release_1_1.rst
18    42d0bd4 stricter kit antenna deck     --        --        --        --         0     593,566 um2  014_kit_decks.rst
19    42d0bd4 power split                   --        --        --        --         --    593,566 um2  017_power_split_1_1.rst
20    11587af whole sign-off, OPEN (a, b)   +0.632    0         +0.087    22         0     574,675 um2  018_release_1_2_layout.rst
21    77c2dfc routed, 1.1 floorplan         +0.631    0         +0.082    1,358      --    583,518 um2  018_release_1_2_layout.rst
22    d321e75 routed, planned trees         +0.874    --        +0.100    1,091      --    578,064 um2  018_release_1_2_layout.rst
23    11587af kit's decks: density, extras  --        --        --        --         8,704 574,675 um2  018_release_1_2_layout.rst
24    11587af release runs, PASS (a, b)     +0.632    0         +0.087    22         0     574,675 um2  019_release_1_2.rst
25    1b91352 release 1.2, fresh clone      +0.632    0         +0.087    22         0     574,675 um2  019_release_1_2.rst
26    4133f33 whole sign-off, PASS (a, b)   +0.658    0         +0.082    23         0     570,467 um2  022_release_1_3_layout.rst
27    4133f33 release runs, PASS (a, b)     +0.658    0         +0.082    23         0     570,467 um2  023_release_1_3.rst
28    5d6c1e2 release 1.3, fresh clone      +0.658    0         +0.082    23         0     570,467 um2  023_release_1_3.rst
29    4133f33 slack at 140 MHz, FAIL (a, b) -0.533    -105      +0.082    --         --    570,467 um2  024_feasibility_140.rst
30    7b4f075 whole sign-off, PASS (4 cfg.) +0.168    0         +0.084    155        0     572,690 um2  025_release_1_4_layout.rst
31    7b4f075 release runs, PASS (4 cfg.)   +0.168    0         +0.084    155        0     572,690 um2  026_release_1_4.rst
32    7006a96 release 1.4, fresh clone      +0.168    0         +0.084    155        0     572,690 um2  026_release_1_4.rst
33    21cc209 1.4's layouts, power window   +0.168    0         +0.084    155        --    572,690 um2  029_power_recovery.rst
34    26cd098 sign-off, OPEN a, FAIL b      +0.101    0         +0.062    6          0     620,888 um2  030_release_1_5_layout.rst
35    51c8a21 stepping B, sign-off OPEN     +0.101    0         +0.062    6          0     620,888 um2  031_stepping_b_signoff_netlist.rst
36    5ad36c0 make signoff, fresh clone     +0.101    0         +0.062    6          0     620,888 um2  031_stepping_b_signoff_netlist.rst
37    bff698f global route trial            --        --        --        7          --    --           032_overflow_clock_layers.rst
38    92bce31 routed trial, not kept        --        --        --        3          2     --           033_overflow_street_capture_box.rst
39    718b120 whole sign-off, PASS (4 cfg.) +0.188    0         +0.076    1          0     623,822 um2  035_release_1_5.rst
40    5032041 release runs, PASS (4 cfg.)   +0.188    0         +0.076    1          0     623,822 um2  035_release_1_5.rst
41    ad3e09e release 1.5, fresh clone      +0.188    0         +0.076    1          0     623,822 um2  035_release_1_5.rst
42    4c19b09 1k: sign-off PASS (a, b)      +0.534    0         +0.081    4          0     609,891 um2  036_habu_sdu_1k_first_pass.rst
43    d233407 release runs, PASS (6 cfg.)   +0.188    0         +0.076    4          0     609,891 um2  037_release_1_6.rst
44    27c37a1 release 1.6, fresh clone      +0.188    0         +0.076    4          0     609,891 um2  037_release_1_6.rst
45    f1793f9 1k release runs FAIL (a, b)   +0.370    0         +0.066    3          0     611,239 um2  038_release_1_7.rst
46    1541eb7 record runs (6 cfg.)          +0.175    0         +0.072    2          0     610,734 um2  038_release_1_7.rst
47    39a506e release runs, PASS (6 cfg.)   +0.175    0         +0.081    2          0     610,734 um2  038_release_1_7.rst
48    3dfeef4 record runs (6 cfg.)          +0.206    0         +0.086    1          0     608,472 um2  039_release_1_8.rst
49    422e81d release runs, PASS (6 cfg.)   +0.206    0         +0.086    1          0     608,472 um2  039_release_1_8.rst
50    422e81d fresh clone, 6 PASS, exit 2   +0.206    0         +0.086    1          0     608,472 um2  039_release_1_8.rst
51    5459699 release 1.8, fresh clone      +0.206    0         +0.086    1          0     608,472 um2  039_release_1_8.rst
===== ======= ============================= ========= ========= ========= ========== ===== ============ ===========================

Runs 21 and 22 are trials on the way to run 20's layout: run 21's timing is
sign-off's (``--only power,slack,electrical,clocks``, 21.61 mW), run 22's the
flow's after the clock tree. The other trials of run 20, judged at global
route alone, are in its record.

Overflow is the number of tracks over the adjusted capacity at the last global
route (run 4 gives the congestion markers that route left, of which there were
none). In every routed run no gcell edge was short of real tracks.

Run 29 times release 1.3's layouts against the 140 MHz grade
(``--only slack``). Run 30 is release 1.4's four recorded runs, both
steppings at both grades; its WNS is the 140 MHz grade's base (stepping B
+0.083 ns; the 120 MHz grade +1.359 ns and +1.274 ns), and its overflow is
counted as release 1.3's, over the adjusted capacity after the last repair.
The trials on the way to its layouts, each a whole layout, are in
``runs/025_release_1_4_layout.rst``. Run 31 is release 1.4's release runs
(``signoff run --release`` of the four configurations, lock compared), and
run 32 ``make signoff`` in a fresh clone of its release commit 7006a96.

Run 26 is release 1.3's recorded pair of runs, run 27 its release runs
(``signoff run --release``, lock compared) and run 28 ``make signoff`` in a
fresh clone of its release commit, stepping B's on the ECO of
commit c945c10; the trials on the way to its layout, judged on placement,
global route and the flow's timing, are in ``runs/021_band_attempts.rst``.

Runs 1 to 9 are release 1.0, runs 10 to 17 release 1.1; runs 13 and 14 end
``SIGNOFF OPEN`` on the die-area goal that the lock then held, runs 16 and 17
``SIGNOFF PASS`` under the goal of release 1.1's outline. Runs 19 to 25 are
release 1.2's: runs 20 end ``SIGNOFF OPEN`` on the die-area goal that the
lock then held, runs 24 and 25 ``SIGNOFF PASS`` under the goal of release
1.2's outline. Runs 16 and 24 are
``signoff run --release`` of both steppings with the lock compared, runs 17
and 25 ``make signoff`` in a fresh clone of the release commit. Run 10's setup figure
is the placement report's, its hold figure the fast corner's after the tree;
run 11 is the RTL of release 1.1 placed in release 1.0's floorplan. Run 15's
and run 23's DRC counts are the kit's whole deck with its extra rules, all off-grid pin shapes
inside the kit's SRAMs; sign-off's own DRC check finds none. Run 18's count is
that of a stricter copy of the kit's antenna deck (``make kit-antenna``).

``signoff.csv`` holds the figures of the last whole sign-off of each stepping,
written by ``signoff run ... --record``. ``placement.png`` is the placed view of
the base layout of run 7 (``make placement_image LAYOUT_COMMIT=849820e``),
``layout.png`` the routed view of the same layout (``scripts/layout_image.tcl``
with ``GRID=0`` and ``RESOLUTION=3.8``), and ``placement_c24ce45.png`` the placed
layout of run 2. ``placement_1_1.png`` and ``layout_1_1.png`` are the same views
of the base layout of runs 12 and 13 (``make placement_image
LAYOUT_COMMIT=42d0bd4``, and ``scripts/layout_image.tcl`` as above), and
``placement_1_2.png`` is the placed view of the base layout of run 20 (commit
11587af, ``make placement_image LAYOUT_COMMIT=11587af``). ``layout_1_2.png`` is
the routed view of the same layout, made by ``scripts/routed_image.py``
(``make routed_image LAYOUT_COMMIT=11587af``): signal wires by layer, clock
nets, cells and the SRAMs labelled B0 to B7 and G, the supply straps as centre
lines, and below the die a detail of the register box's north-west corner (x
1340 to 1460 um, y 100 to 145 um) with the global router's overflow cells of
``congestion.rpt`` outlined. ``placement_1_3.png`` and ``layout_1_3.png`` are
the views of run 26's base (commit 4133f33), and ``placement_1_4.png`` and
``layout_1_4.png`` those of run 30's (commit 7b4f075), whose detail window is
the strip of rows under the grid SRAM at the band's west end (x 700 to
820 um, y 0 to 45 um) with the overflow cells of
``congestion_post_recover_power.rpt``.

Run 33 is sign-off's power check alone, with the traffic window, on release
1.4's four configurations (``--only power``), the baseline of
``runs/power.csv``; its other figures are run 30's. Run 34 is release 1.5's
four recorded runs (layouts of commit 26cd098): the base passes every check
but the die-area goal, which ``signoff/pending`` lists, so the command says
``SIGNOFF OPEN``; stepping B also fails ``equiv``, with 54 registers of the
lane's Jacobian multiplies undecided (``SIGNOFF FAIL``); its WNS is the 140 MHz grade's base, its overflow counted as release
1.4's. The trials on the way to its layouts are in
``runs/029_power_recovery.rst``. ``placement_1_5.png`` and ``layout_1_5.png``
are the views of run 34's base (``make placement_image
LAYOUT_COMMIT=26cd098``; ``make routed_image LAYOUT_COMMIT=26cd098
ROUTED_DETAIL="1400 340 1560 450"``, the mouth of the east column's lower
channel).

Run 35 is stepping B's two configurations recorded again on the same
layouts, with ``files.synth`` the netlist of ``make synth-b-signoff``
(stepping B's synthesis with the stage-6 Jacobian multiplies' cones of the
base synthesis): ``equiv`` passes, and both say ``SIGNOFF OPEN`` with the
die-area goal as the only open item. Run 36 is ``make signoff`` in a fresh
clone of commit 5ad36c0: all four configurations ``SIGNOFF OPEN`` for the
die goal alone, the records and the hand-off power equal to the committed
files, exit 0. Run 37 is a trial at global route on the recorded tree, the
upper clock levels on Metal4 and Metal5 alone: 7 tracks of overflow against
6, not kept.
Run 38 is a trial from the floorplan with G's capture box over the whole
street under G: 3 tracks of overflow, none in the street, but 0.147 ns of
skew, 3 clock pins over 0.15 ns at the typical corner and 2 router markers
left (its DRC column), so not kept; sign-off was not run on it.

Run 39 is release 1.5's four recorded runs on the layouts of commit 718b120,
in the outline sized for 625,000 um2, run at commit d8ce07e
(``signoff/pending`` empty), and run 40 their release runs at commit 5032041
(``signoff run --release``, lock compared), and run 41 ``make signoff`` in a
fresh clone of the release commit ad3e09e; their WNS is the 140 MHz grade's base (stepping B +0.159 ns; the
120 MHz grade +1.379 ns and +1.350 ns), and their overflow is the global
router's log after the last repair, which wrote no report for this run. The
trials on the way to these layouts, T1 to T8, each a whole ``make final``,
are in ``runs/034_clock_top.rst``. ``placement_718b120.png`` and
``layout_718b120.png`` are the views of run 39's base (``make placement_image
LAYOUT_COMMIT=718b120``; ``make routed_image LAYOUT_COMMIT=718b120``, the
detail window at the street's east end as for release 1.4).

Run 42 is the four-bank derivative ``habu_sdu_1k`` (120 MHz only): both
steppings of the layouts of commit 4c19b09 with ``--record``, ``SIGNOFF
PASS``; its WNS is stepping B's (base stepping +0.557 ns). The placements,
the pass-through's global-route trial and the clock trials F2 to F5 and E1
to E3 on the way, and three trials at the overflow target at global route
(1, 2 and 2 tracks, not kept), are in ``runs/036_habu_sdu_1k_first_pass.rst``
with pictures ``habu_sdu_1k_placed_4c19b09.png`` (the placement),
``habu_sdu_1k_placement_4c19b09.png`` and ``habu_sdu_1k_layout_4c19b09.png``.
Run 43 is release 1.6's release runs of all six configurations at commit
d233407 (the base's four on release 1.5's layouts, the derivative's two on
commit 4c19b09's): its WNS, hold and cell area columns give the worst base
figure (140 MHz) and the derivative's cell area and overflow. Run 44 is
``make signoff`` in a fresh clone of the release commit 27c37a1: all six
``SIGNOFF PASS``, both designs' own checks, the hand-off power and the 102
recorded figures equal to the committed files, exit 0 in 3,237 s;
``.ci/run`` in another fresh clone passed in 1,111 s.

Runs 45 to 47 are release 1.7 (``runs/038_release_1_7.rst``). Run 45 is the
derivative's release runs on the first layouts of the new RTL (commit
f1793f9), which failed on ``record`` alone and were stopped before the
base's; ``make clock_report`` missed the skew and clock-slew targets on both
designs there. Run 46 is the six record runs (``--record``, the checks that
give the recorded figures) on the layouts of commit 1541eb7 (the base's
equal to commit 83af8c1's). Run 47 is the release runs of all six
configurations, all ``SIGNOFF PASS``; as for run 43, its WNS and hold
columns give the base's 140 MHz figures and its overflow and cell area the
derivative's (the base: 1 track, 623,744 um2; the derivative's WNS +0.214 ns
and hold +0.072 ns). ``placement_83af8c1.png``, ``layout_83af8c1.png``,
``habu_sdu_1k_placement_83af8c1.png`` and ``habu_sdu_1k_layout_83af8c1.png``
are the views of run 47's layouts (``make placement_image routed_image
LAYOUT_COMMIT=83af8c1``, with ``DESIGN=habu_sdu_1k``; the derivative's
release layout differs from commit 83af8c1's in some wires of its last
post-route round).

Runs 48 to 51 are release 1.8 (``runs/039_release_1_8.rst``), on the base's
layouts of commit 5d090ee and the derivative's of commit 51edbe8. Run 48 is
the six record runs; run 49 the release runs of all six configurations,
started at commits 463062d (base, 120 MHz), 3dfeef4 (derivative) and
422e81d (base, 140 MHz), which differ in records only; run 50 ``make
signoff`` in a fresh clone of commit 422e81d: all six
``SIGNOFF PASS`` and both designs' own checks, but exit 2 in 13,152 s on
its hand-off power comparison, whose fault commit 050b014 mends; run 51
``make signoff`` in a fresh clone of the release commit 5459699: all six
``SIGNOFF PASS``, both designs' own checks and power comparisons, exit 0 in
12,163 s. As for run 47,
the WNS and hold columns give the base's 140 MHz figures and the overflow
and cell area the derivative's (the base: no overflow after the last
repair, 621,341 um2; the derivative's WNS +0.474 ns and hold +0.086 ns).
``placement_5d090ee.png``, ``layout_5d090ee.png``,
``habu_sdu_1k_placement_51edbe8.png`` and ``habu_sdu_1k_layout_51edbe8.png``
are the views of these layouts (``make placement_image routed_image
LAYOUT_COMMIT=5d090ee`` in the clone of ``make base-identity``, whose
layouts equal commit 5d090ee's, and ``LAYOUT_COMMIT=51edbe8`` with
``DESIGN=habu_sdu_1k``).

Records 027 and 028 are checks of the RTL with no layout, so they have no row:
the formal proof of stage 16's shift-of-zero term (``make stage16-proof``) and
the testbench on two lanes (``make bench-two-lanes``).
