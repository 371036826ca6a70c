Release 1.5: hand-off power on the traffic window, its split, the levers and the layout trials
===============================================================================================

Release 1.4's power figures (21.30 mW at 120 MHz, 24.85 mW at 140 MHz,
typical corner) are sign-off's average over the whole workload run, whose
first 78.9 us of 207.6 us load the configuration with the engine idle, and
sign-off weights an SRAM access with the product of its enable pins' duties.
This record measures release 1.4 the way the block is handed off, splits
that figure, chooses the levers and records the layout trials of release
1.5. The layouts' sign-off record is ``runs/030_release_1_5_layout.rst``.

Measure
-------

Sign-off's power run now takes the workload run's traffic phase as its
window (``[power] from_ns = "traffic_start_ns"``, ``to_ns =
"traffic_end_ns"`` in ``signoff/habu_sdu_implementation.toml``; the bench
prints both figures). ``make handoff-power`` then, for each configuration:

- counts each SRAM's reads and writes cycle by cycle in the same window, by
  the classes of its clock pin's Liberty power (``A_MEN & !A_WEN & A_REN``,
  ``A_MEN & A_WEN & !A_REN``, ``A_MEN & A_WEN & A_REN``), with
  ``tb/power/sram_access_count.sv`` bound into the SRAM wrappers of the
  workload run (``tools/sram_access_count.sh``, the same seed, test and
  period as sign-off's run, which must print the same traffic figures);
- takes off the read and write groups of each SRAM's ``A_CLK`` as sign-off
  priced them: energy x clock density / 2 x the product of the pins' duties
  from sign-off's own activity file (``scripts/handoff_power.py``). The SRAM
  input pins' energy and the idle clock groups stay in;
- adds the counted accesses at the same groups' energies over the window;
- writes ``runs/power.csv`` (``name,release,signoff_mw,sram_mw,total_mw``).

The script checks its inputs against each other: the window in sign-off's
report against the workload run's figures, the counted clock edges against
the window's cycles, and the counted reads (writes) against the cycles with
``A_REN`` (``A_WEN``) high that sign-off's duty gives, within one cycle. It
stops on a missing input, an unparsed line, a power check that did not pass
or ran without a window, or any of these mismatches. ``make
handoff-power-fault`` feeds it a count one read short on bank B0 and
requires it to stop; it stops with ``u_bankrd_0.u_sram_0.u_macro: 959
counted cycles with A_REN against 960.1 from sign-off's duty``. Run by hand,
it also stops on release 1.4's whole-workload power run (``the power check
ran without a window``), on the 120 MHz counts given with the 140 MHz run
(``counted over 78945.9 to 207163.4 ns, not sign-off's 67654.4 to
177533.2 ns``) and on a missing folder.

``scripts/check_priced_terms.py`` repeats sign-off's power run in OpenROAD
with copies of the SRAM Liberty whose read and write groups of ``A_CLK`` are
zero: each SRAM's internal power drops by what sign-off priced those groups
at. On every configuration below the script's formula agrees with that drop
within 0.004% (it fails above 0.5%; it failed as it should on a first run
whose library paths did not match, with a drop of zero).

The Liberty lines used, from the kit's typical views (sign-off's
``power/macro0.lib`` and ``macro1.lib``, pJ per rising clock edge):

============================================= ======================================== ====================
library                                       group of ``A_CLK``                       energy (pJ)
============================================= ======================================== ====================
RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C ``A_MEN & !A_WEN & A_REN`` (line 672)    68.8967 (line 674)
RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C ``A_MEN & A_WEN & !A_REN`` (line 654)    80.0160 (line 656)
RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C ``A_MEN & A_WEN & A_REN`` (line 663)     91.4230 (line 665)
RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C ``A_MEN & !A_WEN & A_REN`` (line 670)    26.0060 (line 672)
RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C ``A_MEN & A_WEN & !A_REN`` (line 652)    33.4496 (line 654)
RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C ``A_MEN & A_WEN & A_REN`` (line 661)     37.7280 (line 663)
============================================= ======================================== ====================

The fall_power value of each group is 0 (the line after the rise value's
group).

Baseline
--------

Release 1.4's layouts (RTL aec992f, flow 7b4f075; the build of the release
runs, DEF SHA-256 ``cf7ef913...`` as in ``runs/026_release_1_4.rst``), sign-off
1.6d with the window, one power run each::

    signoff run signoff/habu_sdu.toml [-D variant=b] --only power --out build/signoff/base14-habu_sdu-a -j 3
    signoff run signoff/habu_sdu_140.toml [-D variant=b] --only power --out build/signoff/base14-habu_sdu_140-a -j 3
    make handoff-power POWER_RELEASE=1.4 POWER_SIGNOFF_PREFIX=build/signoff/base14-

================== ========= ============== ============ ========== ==============
configuration      window    sign-off (mW)  priced SRAM  counted    hand-off (mW)
                   (us)                     r/w (mW)     SRAM (mW)
================== ========= ============== ============ ========== ==============
habu_sdu-a         128.2     26.814         0.259        4.192      30.747
habu_sdu-b         128.2     26.819         0.259        4.192      30.752
habu_sdu_140-a     109.9     31.283         0.302        4.891      35.872
habu_sdu_140-b     109.9     31.288         0.302        4.891      35.878
================== ========= ============== ============ ========== ==============

Each bank is read 960 times in the 15,385 cycles of the window (320 rays,
three windows each); the grid SRAM 320 times. The budget, 8% below, is
28.287 mW at 120 MHz and 33.002 mW at 140 MHz (stepping B 28.292, 33.008).

Split of the baseline
---------------------

``scripts/power_split.py --split-only`` on the windowed power runs (as run
19 did for release 1.1; its register groups gained the current names),
base stepping, 120 MHz (140 MHz in brackets), sign-off's figures::

    unit          cells  regs  regs mW clock mW  SRAM mW  comb mW total mW     %
    lane          18687   992    5.969    0.000    0.000    7.070   13.039  48.6   (15.215)
    solver         8872   862    0.999    0.000    0.000    1.317    2.316   8.6   (2.702)
    input           673   272    0.156    0.000    0.000    0.023    0.179   0.7
    output          625   150    0.255    0.000    0.000    0.024    0.279   1.0
    regs           2667   781    0.541    0.000    0.000    0.001    0.542   2.0   (0.632)
    axil            548   122    0.189    0.000    0.000    0.000    0.189   0.7
    bankrd         1527   544    0.477    0.000    0.000    0.117    0.594   2.2   (0.693)
    smp_pipe        609   192    1.606    0.000    0.000    2.116    3.722  13.9   (4.343)
    spares          870    66    0.350    0.000    0.000    0.000    0.350   1.3
    clock tree      885     0    0.000    5.259    0.000    0.000    5.259  19.6   (6.137)
    SRAMs             9     0    0.000    0.000    0.301    0.000    0.301   1.1
    all           86067  3985   10.558    5.259    0.301   10.695   26.814        (31.283)

With every access counted, the SRAMs are 4.192 mW (8 banks 4.127, G 0.065)
of 30.747 at 120 MHz and 4.891 of 35.872 at 140 MHz. Clock tree by level
(clk_core, 120 MHz): levels 1 to 8 1.91 mW, the leaf levels 9 to 11 2.81 mW
(1,441 and 2,075 registers under levels 9 and 10). The free-running branch
holds 199 tree buffers (3.24 mW) and 542 registers (3.53 mW): the sample
pipe's 192 stages, 65 spare flops, the result FIFO head (48), the bank
pairs' read-return and capture enables (32), the lane's operand selects
(34), the counters (32), the register block's read value and response (33
of 66) and coefficient read word (16). The lane's pipeline (729 registers)
is behind its gate, enabled 99.95% of the window.

Levers
------

Measured savings at 120 MHz (140 MHz), hand-off; area from synthesis with
scan (``floorplan: netlist cells``):

.. list-table::
   :header-rows: 1
   :widths: 34 30 20 16

   * - lever
     - saving
     - area
     - chosen
   * - reads per ray (held sets)
     - bank reads 4.127 to 1.376 mW (4.815 to 1.605); the sets, their
       selects and gates cost 0.33 mW (trial 9)
     - +46,868 um2 with scan, with the next lever's gates
     - yes
   * - register block's read value and coefficient word on gates of their
       own
     - 0.23 mW (regs 0.542 to 0.312)
     - two clock gates
     - yes
   * - clock tree leaves made smaller after routing, within the balance
       window
     - 0.53 mW (0.62), trial 12
     - none
     - yes
   * - tree built for a 0.12 ns slew (trials 10 and 11)
     - 0.82 mW (0.96)
     - none
     - no: skew 0.167 to 0.170 ns
   * - sample pipe (3.72 mW), result FIFO head, counters, AXI holding
       registers
     - --
     - --
     - struck (DR-25)

The reads lever alone comes to about 8%: 2.75 mW less the sets' own power.
The split confirmed it before the RTL, and the trials below measured what
the held sets cost and what the tree gave back.

Layout trials
-------------

All at 7.142 ns from ``make final`` in this checkout (the flow's
place-and-route program, the same seed), judged at global route (overflow after the last repair,
``make band_diagnosis``'s route demand) and, from trial 9, by sign-off's
windowed power (``signoff run ... --only slack,electrical,power,clocks``)
and ``make clock_report``:

== ============================================================== ========= ================================
#  change                                                         overflow  result
== ============================================================== ========= ================================
1  held sets, the 8-to-1 select in one AND-OR from the lane's     --        placement: loop stage 5 at
   bin and slot registers                                                   -0.411 ns (weight_slot to
                                                                            weight_pair)
2  the pair registers its own bin, half and slot selects          5,636     channels 2,652 + 2,390: the
                                                                            held registers' 256 wires a
                                                                            pair ran to the mouth
3  a 2-to-1 slot select in the RTL ahead of the bank select       5,366     synthesis merged it into the
                                                                            AND-OR
4  the slot select as a kit cell (kept by synthesis)              8,677     global placement put the 128
                                                                            cells of a pair at the mouth
5  each slot select moved to the midpoint of its two registers    8,026     the memory read-back took set
   after global placement                                                   (0,0)'s 128 bits to the
                                                                            mouth; scan hops between a
                                                                            column's channels
6  the read-back through lane 0's selects                         449       channels 178 + 192
7  scan serpentine in horizontal bands within each bank column    279       overflow at the channel mouths
8  one kit 4-to-1 cell per bit position (bank and slot) at the    19        street 17, channels 2
   centroid of its four registers
9  the pairs' bank, half and slot registers load only for the     7         setup +0.089 ns (140 MHz),
   pair's own bins                                                          hand-off 28.33 / 33.05 mW
                                                                            (-7.9% / -7.9%), skew 0.148 ns,
                                                                            3 clock pins over 0.15 ns
10 the tree built for a 0.12 ns slew (``-max_slew 0.12``)         3         hand-off 27.50 / 32.09 mW
                                                                            (-10.6%), skew 0.167 ns, 10
                                                                            clock pins over 0.15 ns
11 as 10, with leaf clusters of at most 100 um                    --        sign-off 26.51 / 30.93 mW,
                                                                            skew 0.170 ns, 13 pins over
12 the tree as in 9; leaves made smaller after routing within     7         hand-off 27.79 / 32.43 mW
   the balance window; the trunk net at twice the width                     (-9.6%), skew 0.106 ns, 1
                                                                            clock pin over 0.15 ns at the
                                                                            typical corner (6 at the slow)
13 clock nets spanning over 400 um (53) at twice the width        6         hand-off 27.89 / 32.53 mW
                                                                            (-9.3%), skew 0.108 ns, none
                                                                            over 0.15 ns at the typical
                                                                            corner (17 at the slow);
                                                                            utilization 53.1%
14 as 13, outline for 625,000 um2 (2245.32 x 1122.66 um)          --        utilization 52.0%; a tree of
                                                                            12 levels (2.0 ns), skew
                                                                            0.236 ns; hand-off 28.08 /
                                                                            32.76 mW
15 as 13, outline for 621,000 um2 (2237.76 x 1118.88 um)          9         utilization 53.6%: 15,000 um2
                                                                            more cells than 13 (802 hold
                                                                            buffers against 396), hand-off
                                                                            29.06 mW (-5.5%)
== ============================================================== ========= ================================

Trial 12's clock pins over the limit sit on two long nets: a level-3 net of
the tree that runs 650 um from the band into the west column's lower channel
and 400 um north, and the leaf net that takes the grid SRAM's capture gate,
alone in the street under G, together with the register block's gates
600 um away. Trial 13 gives every clock net whose pins span more than 400 um
twice the width as well as twice the spacing, which keeps those far ends
under 0.15 ns at the typical corner, the limit of the project's clock report
(at the slow corner 17 pins lie between 0.15 and 0.18 ns; no limit of the
kit's Liberty is passed).

Trials 14 and 15 sized the outline for the routed cell area of trial 13
(620,888 um2, 53.1% of the core less the SRAMs, over the band of 51.5% to
52.5%) with some margin. Each gave another tree and other repairs: trial 14
met the band (52.0%) but its tree came out three levels deeper, with a
level-2 net across bank B3 to the street and 0.236 ns of skew; trial 15 held
0.109 ns of skew but added 15,000 um2 of cells, twice the hold buffers, and
1.2 mW. The layouts of release 1.5 are trial 13's, in the outline that
DR-24 plans (2230.20 x 1115.10 um, for 611,500 um2 of final cells), and the
utilization band is missed there, at 53.1%. A rerun of trial 13 from the
committed files (commit 26cd098) gave the same DEF (SHA-256 ``b4515c4b...``).
