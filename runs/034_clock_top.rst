Release 1.5 in the 52% outline: clk_core's upper levels from the floorplan
==========================================================================

The locked die goal of release 1.5 is 2,490,000 to 2,535,000 um2, 51% to
53% of the 620,888 um2 of cells that release 1.5's routed base held in the
plan's outline (2230.20 x 1115.10 um, 53.1%). Trial 14 of
``runs/029_power_recovery.rst`` had already sized the outline for
625,000 um2 (2245.32 x 1122.66 um, 2,520,731 um2) and routed at 52.0%, but
its clock tree came out three levels deeper with 0.236 ns of skew. This
record finds why, gives the tree's upper levels to a script of the
project's, and records the trials in the new outline. The kept layout is
that of commit 718b120 (``make final``, FINAL_CELL_AREA 625,000 um2; DEF
SHA-256 ``1c50776fd35ea039...``, the same from a second run); its sign-off
runs are in ``runs/035_release_1_5.rst``.

Why 7.6 um more height changed the tree
---------------------------------------

``scripts/clock_levels.tcl`` (new) reads a database after the clock tree
stage and lists clk_core's tree by level from the port: cells and sizes,
the longest net a level drives (half-perimeter of its loads), the
slow-corner arrival at the cells' inputs on wires estimated from placement,
and each cell of the upper levels with its place and the box of its loads.
On the clock tree databases of trials 13 (the recorded layout, outline for
611,500 um2) and 14 (625,000 um2), kept from the trials' runs outside the
repository::

    trial 13                                   trial 14
    level cells  arrival (ns)                  level cells  arrival (ns)
    1         1  0.104                         1         1  0.029
    2         4  0.335-0.341                   2         1  0.239
    3         7  0.524-0.584                   3         2  0.508-0.512
    4        25  0.724-0.852                   4         4  0.733-0.754
    5        39  0.885-1.085                   5         6  0.921-0.951
    6       105  1.012-1.270                   6        15  1.097-1.148
    7       286  1.126-1.453                   7        24  1.241-1.359
    8       499  1.255-1.529                   8        45  1.342-1.580
    9         9  1.450-1.462                   9        95  1.473-1.772
                                               10      265  1.610-1.951
                                               11      450  1.759-2.070
                                               12       64  1.934-1.981
    registers: 1.573 to 1.679 ns, 0.106 ns     registers: 2.072 to 2.247 ns, 0.175 ns

In trial 13 the tree builder put its root, a buf_16, at (1180, 285) um,
285 um north of the clk_core pin on the south edge, and the root drove
four branches. In trial 14 the builder buffered the pin's wire itself: a
buf_8 at the pin (1204, 9) drives one net to a buf_8 at (936, 524), which
drives two buf_16 at (466, 391) and (1330, 425), and so on two ways down
(1-1-2-4-6-15). The west one's net runs from the lower channel of the west
column (y 437) across bank B3 to the street (y 40). The clusters below are
alike in both trials (450 to 500 cells at the last full level); the difference is the five levels
above them, which the builder chooses from the sinks' spread and the pin's
wire. Run alone on each stored placement (``clock_tree_synthesis`` with the
stage's settings, figures as the builder prints them), the builder repeats
both trees; a root buffer placed by hand at (1180, 285) um did not fix the
top either::

    placement    top of the tree                        levels  insertion delay   wire
    trial 13     builder's                                   9  1.492-1.573 ns   136.4 mm
    trial 14     builder's                                  12  1.974-2.055 ns   143.1 mm
    trial 13     root at (1180, 285) um by hand             10  1.514-1.604 ns   139.4 mm
    trial 14     root at (1180, 285) um by hand             11  1.663-1.746 ns   142.7 mm
    trial 13     three levels from the floorplan            11  1.505-1.604 ns   128.9 mm
    trial 14     three levels from the floorplan            10  1.478-1.579 ns   132.4 mm

The top of the tree depends on decisions that the builder takes for the
whole die at once, and the outline's last rows move them. The fix is to
take those decisions in the project's clock script, from the floorplan.

The change
----------

``flow/clock/clock_top.tcl`` (new, sourced at the end of
``flow/clock/pre_cts.tcl``) builds three levels before the builder runs,
of buf_16 cells marked dont_touch, found and placed from the banks:

- level 1: the root at the band's centre, midway between the bank
  columns' inner edges and at the core's mid-height, driven by the port;
- level 2: the west column's and the east column's buffers at their inner
  edges, and the band's at the root, all at the root's height;
- level 3: a buffer per region at the centre of the region's registers:
  each column's upper channel, lower channel and street (the input stage
  and G on the west, the register block on the east), and the band in four
  quadrants about the root. A clock gate goes to the region of the
  registers it clocks.

The builder then builds below the eleven region buffers and balances them;
it adds its own buffers on the long level-3 nets (for example one at
(686, 440) um on the way to the west lower channel). The regions hold 230
to 970 registers each. ``flow/config.mk`` gives the builder the cells to
use (``-buf_list``, buffers of size 2 to 16): with hand-placed buffers in
the tree and no list, it took inverters for the lower levels.

On the routed layout, before the first balance of the clock tree,
``flow/clock/balance_tree.tcl`` steps each of clk_cfg's leaves down a size
while its output slew stays within 0.10 ns at the slow corner on the
extraction (``flow/route/post_detail_route.tcl`` routes the change with the
balance's other edits). With the buffer list above the builder gave
clk_cfg's ten leaves the largest size (buf_16 for eight registers within 60
to 90 um); 18 size steps bring the clk_cfg tree from 0.204 to 0.128 mW.
The leaves' later arrival puts clk_cfg's registers about 0.08 ns after
clk_core's mean at the slow corner, which sign-off times as related clocks.

Trials in the 2245.32 x 1122.66 um outline
------------------------------------------

Each trial is a whole ``make final`` from the floorplan, 8 threads, the
same seed, judged at global route (overflow after the last repair, hold
buffers), on the routed tree (the post-route balance's spread on the
flow's extraction, ``make clock_report`` at the slow corner) and by
sign-off's ``--only clocks,power`` at 120 MHz (skew on its extraction,
windowed power; release 1.5's recorded base: 0.121 ns, 26.475 mW)::

    trial  change                                       overflow  spread / report  sign-off skew  slow pins > 0.15  power (mW)
    T1     root and 7 region buffers, buffers 1 to 16   1         0.178 / 0.178    --             2 (1 typical)     26.277
    T2     T1, buffers 2 to 16                          --        0.140 / 0.140    --             0                 26.870
    T3     three levels (above), buffers 2 to 16        1         0.128 / 0.122    0.125          0                 26.917
    P1     T3, the hand-placed cells buf_8              --        0.122 / --       0.122          --                27.334
    T4     T3, buffers 1 to 16                          --        0.146 / --       0.158          --                27.006
    T5     T3, leaves aimed at 0.10 ns (-max_slew)      --        0.173 / --       --             --                --
    T6     T3, leaves aimed at 0.12 ns (-max_slew)      --        0.241 (stopped)  --             --                --
    T7     T3, clk_cfg's leaves sized in the tree stage 1         0.140 / 0.134    0.127          0                 26.565
    T8a    T3, after routing clk_cfg's leaves sized     --        0.167 / --       --             --                --
           and the hand-placed cells made buf_8
    T8     T3, after routing clk_cfg's leaves sized     1         0.129 / 0.124    0.121          0                 26.843

T1 was the first form of the script: a root and one buffer per region with
the band in one piece. The builder hung the column regions two levels
below the band's and evened them out with delay chains of buf_1 in the
band, which came out up to 0.08 ns early after routing; the post-route
balance (``flow/clock/balance_tree.tcl``) has no smaller size to make them
later, and two pins of long trunk nets read 0.194 and 0.162 ns at the slow
corner (one over 0.15 ns at the typical corner: ``make clock_report``
fails). T2 kept buf_1 out of the tree. T3 put every region three levels
below the port, with the band split into quadrants; it met every target
but the hand-off power, 28.328 mW at 120 MHz, 7.87% under release 1.4's
30.747 mW against the plan's 8%. Its clock tree drew 5.484 mW against the
recorded base's 5.150 mW (``scripts/power_split.py``): 15 more buf_16,
among them clk_cfg's ten leaves. P1 made the hand-placed cells buf_8; the
builder answered with a deeper tree (1.84 ns of insertion delay) and more
power. T4 let buf_1 back in, T5 and T6 aimed the leaves at a slower slew
(trial 10 of ``runs/029`` had saved 0.8 mW that way with the builder's own
top); all three spread the registers further. T7 sized clk_cfg's leaves
for their load within the clock tree stage: 26.565 mW, 0.352 mW under T3,
of which 0.076 mW is clk_cfg's tree; the rest came from other repairs,
since the repairs after the tree change with any change of the timing.
Those repairs also rebuilt other logic cones, and the layout's own
equivalence with the RTL (``make equivalence``) stopped undecided at its
1,800 s budget on 27 bits of the lane's stage-6 Jacobian products
(``u_lane_0.jac_bot_w_s6`` and the like), where T3's layout proved in
17 s; sign-off's ``equiv`` (final netlist against synthesis) passed in 9 s.
A second run of the proof with the synthesized netlist among its hints was
stopped at 540 s, undecided. T7 is not kept. T8 sizes the same leaves
after routing, where the clock tree stage and its repairs stay as in T3:
the layout proves equal in seconds, and sign-off's windowed power is
26.843 mW (hand-off 28.254 mW, 8.1% under release 1.4's 30.747 mW; 140 MHz:
31.316 mW, hand-off 32.962 mW, 8.1% under 35.872 mW). T8a sized the
hand-placed cells down to buf_8 after routing as well, where their output
slew allowed: the regions moved apart and the balance ended at 0.167 ns.
T8 is kept.

The kept layout
---------------

clk_core's tree of the kept layout after the clock tree stage (level 1 is
the port buffer that the builder puts at the pin, level 2 the root)::

    level cells sizes                               long net    arrival (ns)
    1         1 buf_16:1                                0 um  0.028- 0.028
    2         1 buf_16:1                              620 um  0.187- 0.187
    3         3 buf_16:3                              984 um  0.356- 0.361
    4        10 buf_16:5 buf_4:2 buf_8:3              422 um  0.533- 0.594
    5        20 buf_16:14 buf_2:2 buf_8:3 slgcp_1:1    480 um  0.697- 0.815
    6        42 buf_1:1 buf_16:5 buf_2:7 buf_4:7 buf_8:12 slgcp_1:10    466 um  0.852- 0.989
    7        70 buf_16:5 buf_2:10 buf_4:4 buf_8:29 slgcp_1:22    691 um  0.997- 1.121
    8       190 buf_16:2 buf_2:17 buf_4:14 buf_8:67 slgcp_1:90    961 um  1.121- 1.296
    9       463 buf_16:21 buf_2:13 buf_4:88 buf_8:337 slgcp_1:4    548 um  1.272- 1.491
    10      196 buf_2:11 buf_4:62 buf_8:123           278 um  1.426- 1.527
    registers 4406: insertion delay 1.552 to 1.687 ns, skew 0.135 ns

(The buf_1 at level 6 is an SRAM clock buffer of ``flow/clock/sram_clock.tcl``.)
Routed and balanced, ``make clock_report`` on the kit's extraction:

============== =================== ========== ================== ==================
corner         registers (ns)      skew (ns)  largest slew (ns)  pins over 0.15 ns
============== =================== ========== ================== ==================
slow           1.539 to 1.663      0.124      0.137              0
typical        1.017 to 1.111      0.095      0.109              0
fast           0.708 to 0.794      0.086      0.098              0
============== =================== ========== ================== ==================

Release 1.5's recorded tree read 0.108 ns of skew at the slow corner with
17 pins between 0.15 and 0.18 ns there (largest 0.145 ns at the typical
corner). The new tree meets the 0.15 ns slew limit at the slow corner, the
corner at which timing is signed off, so ``make clock_report`` holds it
there from now on (``doc/specification.rst``, Clock tree).

Other figures of the kept layout at global route and after routing: the
global router's last pass leaves 1 track over on 1 gcell edge (its log;
it wrote no overflow report for this run), where release 1.5's recorded
layout left 6 at the street's east end and a channel mouth; 374 hold
buffers after the tree and 32 after global route (trial 15 of ``runs/029``
had 802 in all); 3,256 repair buffers (``tools/repair_buffers.tcl``);
routed utilization 51.9% (``scripts/utilization.tcl``), centre band 59.9%
dense. The flow's own extraction after the post-route ECO reads setup
+0.198 ns at the slow corner (7.142 ns) and hold +0.064 ns at the fast
corner.

What was not done
-----------------

The trials were judged on one seed each. P1, T4 to T6 and T8a were not
taken to sign-off's slack check; T3 and T8 read +0.188 ns of setup and
+0.076 ns of hold at 140 MHz (``--only slack,electrical``), T7 +0.166 ns
and +0.079 ns. That the builder picks larger sizes when buf_1 leaves its
list was read from the cells it chose on trial 14's placement (clk_cfg's
tree: 3 buf_16 and 10 buf_8 without a list or with buf_1 in it, 13 buf_16
with sizes 2 to 16), not from the builder's documentation, which does not
say.
