Release 1.5 layouts: held sets, the street under G, leaves made smaller
=======================================================================

Release 1.5's layouts are those of commit 26cd098 (``make final``; stepping B
by ``make eco`` of the same commit), at RTL freeze 1.5 (declared in commit
ffd5870, RTL of 26cd098), closed at 7.142 ns and signed off at both grades.
The trials on the way are in ``runs/029_power_recovery.rst`` (trial 13 is
this layout; a rerun from the committed files gave the same DEF, SHA-256
``b4515c4b6d364aad...``). Every configuration had a whole sign-off run with
``--record``, two side by side with 7 jobs each, on the commits
that return the bench to the locked file (a) and build stepping B's netlist
like the base's (b, with three times the tools' time-outs)::

    signoff run signoff/habu_sdu.toml --record --out build/signoff/rec15-120-a -j 7
    signoff run signoff/habu_sdu.toml -D variant=b --record --out build/signoff/rec15-120-b -j 7
    signoff run signoff/habu_sdu_140.toml --record --out build/signoff/rec15-140-a -j 7
    signoff run signoff/habu_sdu_140.toml -D variant=b --record --out build/signoff/rec15-140-b -j 7

    SIGNOFF OPEN habu_sdu-a: 28 passed; open: goals; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF FAIL habu_sdu-b: 28 passed; failed: equiv; open: goals; not applicable: rebuilt, levels, faults, record
    SIGNOFF OPEN habu_sdu_140-a: 28 passed; open: goals; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF FAIL habu_sdu_140-b: 28 passed; failed: equiv; open: goals; not applicable: rebuilt, levels, faults, record

The base passes every check at both grades but one item of ``goals``: the
die area, 2,486,896 um2 against the locked band of 2,400,000 to
2,444,000 um2, which ``signoff/pending`` lists (DR-24); the command therefore
says ``SIGNOFF OPEN``. Stepping B passes the same checks, ``frozen``
included, but fails ``equiv``: the proof that its ECO netlist equals its own
synthesis leaves registers of the lane's Jacobian multiplies
(``u_lane_0.jac_bot_i_s6`` and the like) undecided. Synthesized afresh,
stepping B's RTL left 152 undecided (1,088 s); built like the base's
synthesis (``synthesize -like``, 53 of its 56 operators as the base's), 82
(1,058 s); with three times the time-outs as well (``patience = 3`` in
``signoff/habu_sdu_b.toml``), 54 (1,805 s). Which three operators stay unlike
the base's was not traced; stepping B's edit changes the text of
``sdu_lane.sv``, which holds the Jacobian multiplies. Release 1.4's stepping B proved in 434 s. The project's own
equivalence of stepping B's layout with its RTL, ``make eco-equivalence``
(in ``make final-checks``), stands in for it; the item is open. A first set of these runs failed the ``lock`` check too, since the
two-lane bench's instance change stood in the locked bench file; the bench
is back to the locked file and the change is a patch of a copy
(``runs/028_two_lane_bench.rst``). ``runs/signoff.csv`` holds these runs'
figures (run 34 in ``runs/README.rst``).

``make final-checks`` on these layouts::

    check_floorplan: 72 spare clusters, 2.08% of the cell area; 0 cells beyond 100 um of one
    check_floorplan: chains 0 to 5 on clk_core, 629 flops; chain 6, 630; chain 7 on clk_cfg, 125 flops
    utilization: 53.1% of the core less the SRAMs (band 50-54%); whole core with SRAMs 77.3%
    utilization: centre band 630 um wide, 61.5% dense (limit 65%)
    band_share: lane and solver 353494 um2, 1989 um2 (0.56%) outside the band
    clk_core: registers alone: min 1.498 mean 1.555 max 1.606 ns; skew 0.108 ns   (slow)
    clk_core: 7338 tree pins; slew max 0.145 ns at clkbuf_4_5__f_clk_core/A; 0 over 0.150 ns   (typical)
    SCAN FLUSH PASS: 8 chains, 1292 cycles of 40 ns
    xcheck: rtl, memories load / memories unknown / netlist: XCHECK PASS
    make equivalence (synthesized and layout netlists): EQUIVALENT (exit 0), 6 s and 17 s
    make eco-equivalence: EQUIVALENT (exit 0), about 6 minutes, guided by the base synthesis's stages
    Front-end layers through Contact in either file: 10, differing: 0  (RESULT: PASS)
    final-checks: PASS, every own check of the finished layouts

``make eco-equivalence`` guided by stepping B's own synthesis had ended
INCONCLUSIVE after its 1,800 s budget (42 points of the Jacobian multiplies)
in the first ``make final-checks`` on these layouts; guided by the base's
stages, as the layout's netlist is the base's with the ECO's edits, it proves
stepping B's layout equal to stepping B's RTL (``tools/eco.mk``, the commit
after ffd5870's tools commits). The ECO made again under that commit gave
the same stepping-B DEF (SHA-256 ``bf7504b61ad2b245...``).

Targets
-------

Base figures; stepping B's in brackets where they differ.

.. list-table::
   :header-rows: 1
   :widths: 24 20 26 16 14

   * - item
     - 1.4 (run 30)
     - 1.5 (run 34)
     - target
     - source
   * - hand-off power, traffic window, every SRAM access counted
     - 30.747 / 35.872 mW (B 30.752 / 35.878)
     - 27.885 / 32.533 mW (B 27.888 / 32.535), -9.3% at each grade and stepping
     - at least 8% under 1.4; B within 1%
     - runs/power.csv
   * - sign-off's power on the traffic window
     - 26.814 / 31.283 mW
     - 26.475 / 30.887 mW (B 26.477 / 30.889)
     - --
     - rec15
   * - setup, func, slow, 140 MHz
     - +0.168 ns (B +0.083)
     - +0.101 ns (B +0.101)
     - at least +0.05 ns
     - rec15-140
   * - setup, func, slow, 120 MHz
     - +1.359 ns (B +1.274)
     - +1.292 ns (B +1.292)
     - at least +0.60 ns
     - rec15-120
   * - hold, fast
     - +0.084 ns
     - +0.062 ns
     - at least +0.05 ns
     - all four
   * - shift, slow (rst_n's path)
     - +5.295 / +4.104 ns
     - +5.592 ns at 120 MHz, +4.401 ns at 140 MHz
     - met, scan_en timed
     - rec15
   * - skew at the registers, slow
     - 0.120 ns (sign-off 0.119)
     - 0.108 ns by make clock_report, 0.121 ns by sign-off's clocks check
     - at most 0.15 ns by both
     - final-checks, rec15
   * - throughput, latency
     - 2.496 / 2.913 M rays/s, 105 cycles
     - the same
     - locked; at most 110 cycles
     - rec15
   * - cells at synthesis
     - 30,982
     - 31,971 (B 31,899)
     - about 33,000
     - rec15
   * - centre band density, routed
     - 64.5%
     - 61.5%
     - at most 65%
     - final-checks
   * - lane and solver outside the band
     - 1.33%
     - 0.56%
     - at most 2%
     - final-checks
   * - utilization, routed
     - 51.9%
     - 53.1% (620,888 um2)
     - 51.5% to 52.5%: missed
     - final-checks
   * - die area
     - 2,419,912 um2
     - 2,486,896 um2 (2230.20 x 1115.10 um)
     - locked goal: pending
     - rec15
   * - overflow after the last repair
     - 155 tracks
     - 6 tracks
     - at most 23; target 0
     - route demand
   * - repair buffers
     - 3,408
     - 3,140
     - at most 5,000
     - tools/repair_buffers.tcl
   * - spares
     - 2.07%, 66 clusters
     - 2.08%, 72 clusters, none beyond 100 um
     - 2% within 100 um
     - final-checks
   * - IR drop, worst rail
     - 0.277% (140 MHz)
     - 0.285% at 140 MHz (VSS), 0.244% at 120 MHz
     - at most 3%
     - rec15
   * - stepping B
     - 11 gates, 1 flop
     - 11 gates, 1 flop; eco-compare passes
     - at most 30 gates, 5 flops
     - make eco
   * - DRC, LVS, antenna, routing
     - clean
     - clean (0 markers, 0 router violations)
     - clean
     - rec15
   * - mutants, base (B)
     - 27/30, 19/20 (29/30, 20/20)
     - 27/30, 19/20 (29/30, 20/20)
     - no fewer
     - rec15
   * - coverage, lines and branches
     - 99.5%, 98.8%
     - 99.5%, 98.8%
     - at least as now
     - rec15
   * - scan chains
     - 552 flops longest
     - 630 flops longest (shift of 630 cycles)
     - --
     - scan_chains.txt

Hand-off power
--------------

``make handoff-power POWER_SIGNOFF_PREFIX=build/signoff/r15/`` (links to the
four folders above), ``runs/power.csv``::

    name,release,signoff_mw,sram_mw,total_mw
    habu_sdu-a,1.5,26.475,1.441,27.885
    habu_sdu-b,1.5,26.477,1.441,27.888
    habu_sdu_140-a,1.5,30.887,1.681,32.533
    habu_sdu_140-b,1.5,30.889,1.681,32.535

against release 1.4's 30.747, 30.752, 35.872 and 35.878 mW: 9.3% less in each
configuration (the budget is 28.287 and 33.002 mW). Sign-off's windowed power
fell by 0.34 and 0.40 mW; the counted SRAM accesses by 2.75 and 3.21 mW

The priced terms agree with sign-off's own engine within 0.004% on every
configuration (``scripts/check_priced_terms.py``). Each bank is read 320
times in the window (960 in release 1.4), once per ray.

Global route
------------

The last repair leaves 6 tracks of overflow (release 1.4: 155), each one
track over on its gcell edge: 4 at the east end of the street under the grid
SRAM (x 727 to 770 um, y 14 to 36 um), where G's read data and the input
stage's nets leave for the band, and 2 at the mouth of the west column's
lower channel. The street now has 9 rows (release 1.4: 5). The target of 0
is missed by these 6.

Clock tree
----------

``make clock_report`` at the slow corner: registers from 1.498 to 1.606 ns,
skew 0.108 ns (sign-off's clock check on its own extraction: 0.121 ns). The
post-route balance made leaf buffers one size smaller 405 times over its four
rounds. At the typical corner, where the project holds clock pins to
0.15 ns, the largest slew is 0.145 ns; at the slow corner 17 pins lie
between 0.15 and 0.18 ns (the far ends of the long level-3 and leaf nets of
``runs/029``, trial 12), and no pin passes the kit's Liberty limit.

After ``flow/config.mk``'s outline comment was rewritten (commit 6886105,
which starts every stage again), ``make final`` and ``make eco`` in this
checkout gave the same base DEF (``b4515c4b6d364aad...``) and stepping-B DEF
(``bf7504b61ad2b245...``) as the recorded runs read.

Continuous integration
----------------------

``.ci/run`` in a fresh clone of commit 6886105 (the records' files, the
outline comment of ``flow/config.mk`` rewritten), with an empty HOME: exit 0
in 893 s (model and bench of both steppings with the fault and held-set
cases, sign-off's function checks and early sign-off of both grades, the
floorplan checks and equivalence of the placed netlist).

Pictures
--------

``runs/placement_1_5.png`` (``make placement_image LAYOUT_COMMIT=26cd098``)
and ``runs/layout_1_5.png`` (``make routed_image LAYOUT_COMMIT=26cd098
ROUTED_DETAIL="1400 340 1560 450"``, whose detail window is the mouth of the
east column's lower channel, where the held sets' selects meet).
