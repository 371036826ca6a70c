Release 1.4 layouts: the solver rebalanced, the tree balanced on the routed layout
===================================================================================

Release 1.4 closes one layout a stepping at the 140 MHz grade (clk_core
7.142 ns) and signs it off at both grades. Its RTL is that of commit aec992f
(RTL freeze 1.4, declared in 25ed6bc), its layouts are those of commit
7b4f075 (``make final``; stepping B by ``make eco`` of the same commit), in
release 1.3's outline and pins. Every configuration had a whole sign-off run
with ``--record``, two side by side with 7 jobs each (about 10 min each)::

    signoff run signoff/habu_sdu.toml --record --out build/signoff/rec14-120-a -j 7
    signoff run signoff/habu_sdu.toml -D variant=b --record --out build/signoff/rec14-120-b -j 7
    signoff run signoff/habu_sdu_140.toml --record --out build/signoff/rec14-140-a -j 7
    signoff run signoff/habu_sdu_140.toml -D variant=b --record --out build/signoff/rec14-140-b -j 7

    SIGNOFF PASS habu_sdu-a: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS habu_sdu-b: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS habu_sdu_140-a: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS habu_sdu_140-b: 30 passed; not applicable: rebuilt, levels, faults, record

``runs/signoff.csv`` holds these runs' figures (run 30 in ``runs/README.rst``).
``make final-checks`` on these layouts: ``final-checks: PASS, every own check
of the finished layouts``::

    check_floorplan: 66 spare clusters, 2.07% of the cell area; 0 cells beyond 100 um of one
    check_floorplan: chains 0 to 6 on clk_core, 551 or 552 flops; chain 7 on clk_cfg, 125 flops
    utilization: 51.9% of the core less the SRAMs (band 50-54%); whole core with SRAMs 77.5%
    utilization: centre band 600 um wide, 64.5% dense (limit 65%)
    band_share: lane and solver 348954 um2, 4639 um2 (1.33%) outside the band
    clk_core: registers alone: min 1.778 mean 1.847 max 1.898 ns; skew 0.120 ns   (slow)
    clock tree pins over their slew limit: 0         (slow, fast and typical corners)
    SCAN FLUSH PASS: 8 chains, 1136 cycles of 40 ns
    xcheck: rtl, memories load / memories unknown / netlist: XCHECK PASS
    make equivalence (synthesized and layout netlists), make eco-equivalence: EQUIVALENT (exit 0)
    Front-end layers through Contact in either file: 10, differing: 0  (RESULT: PASS)

Targets
-------

Figures of the base from the run named in the row; stepping B's in
brackets where they differ.

.. list-table::
   :header-rows: 1
   :widths: 28 18 30 14 10

   * - item
     - 1.3 (runs 26, 27)
     - 1.4 (run 30)
     - target
     - source
   * - setup, ``func``, slow, 140 MHz grade
     - -0.533 ns (runs/024)
     - +0.168 ns (+0.083 ns)
     - at least +0.05 ns
     - rec14-140
   * - setup, ``func``, slow, 120 MHz grade
     - +0.658 ns
     - +1.359 ns (+1.274 ns)
     - at least +0.60 ns
     - rec14-120
   * - hold, fast
     - +0.082 ns
     - +0.084 ns
     - at least +0.05 ns
     - all four
   * - shift, slow
     - +4.986 ns
     - +5.295 ns at 120 MHz, +4.104 ns at 140 MHz (the worst is ``rst_n``'s
       path, bounded by the grade's period)
     - met, ``scan_en`` timed
     - rec14-140
   * - clock skew at the registers, slow (``make clock_report``)
     - 0.240 ns (platform's rules)
     - 0.120 ns (kit's rules; sign-off's clock check 0.119 ns)
     - at most 0.15 ns
     - final-checks
   * - worst 512x64 read, 140 MHz grade
     - -0.155 ns (B7)
     - +0.163 ns (B1); B0 +0.173, B2 +0.307, B3 +0.296, B4 +0.292, B5 +0.266, B6 +0.291, B7 +0.301 ns
     - met
     - paths below
   * - throughput, latency
     - 2.496 M rays/s, 105 cycles
     - 2.496 at 120 MHz, 2.913 at 140 MHz; 105 cycles
     - at least 2.05 and 2.9; at most 110 cycles
     - rec14-120, rec14-140
   * - power, sign-off, bench workload
     - 21.46 mW at 120 MHz
     - 21.30 mW at 120 MHz, 24.85 mW at 140 MHz (B 21.31, 24.86)
     - at most 22.5 and 26.25 mW; B within 1%
     - rec14
   * - cells at synthesis
     - 31,115
     - 30,982 (B 31,992 with the patch's RTL)
     - about 33,000
     - rec14-120-a
   * - centre band density, routed
     - 64.7%
     - 64.5%
     - at most 65%
     - final-checks
   * - lane and solver area outside the band
     - 0.59%
     - 1.33%
     - at most 2%
     - final-checks
   * - utilization, routed
     - 51.7%
     - 51.9%
     - 51.5% to 52.5%
     - final-checks
   * - repair buffers
     - 3,297
     - 3,408
     - at most 5,000
     - tools/repair_buffers.tcl
   * - global-route overflow after the last repair
     - 23 tracks
     - 155 tracks on 85 edges, all with free tracks
     - 0, or listed with its cause
     - below
   * - spares
     - 2.14%, 68 clusters
     - 2.07%, 66 clusters, no cell beyond 100 um
     - 2% within 100 um
     - final-checks
   * - IR drop
     - 0.237%
     - 0.238% at 120 MHz, 0.277% at 140 MHz (VSS)
     - at most 3%
     - rec14
   * - DRC, LVS, antenna
     - clean
     - clean in all four runs
     - clean
     - rec14
   * - stepping B
     - 11 gates, 1 flop
     - 11 gates, 1 flop; +0.083 ns at 140 MHz; eco-compare and eco-equivalence pass
     - at most 30 gates and 5 flops
     - final-checks
   * - mutants caught, base (B)
     - 27/30, 19/20 (29/30, 20/20)
     - 27/30, 19/20 (29/30, 20/20) in both grades
     - no fewer
     - rec14
   * - coverage, base
     - 761 of 761 lines, 319 of 321 branches
     - 771 of 775 lines, 324 of 328 branches
     - as sign-off asks (90%)
     - rec14-120-a

The 120 MHz grade's coverage misses the solver's exponent clamp at its low
end (lines 576 and 577, branch 576) and two lines of stage 16 (622, 623) that
no bench ray reaches, and release 1.3's two branches (the reset bypass under
``test_mode``, the solver's second-lane select); the 140 MHz runs give the
same. The mutant survivors are those of release 1.3: 8 (a coefficient byte
gate's clock inverted, which the scan flush catches), 13 and 15 (the
ill-conditioned flag of the base, which the project's white-box bench runs
catch) and control 98 (the same flag's slot decode).

What changed, and why
---------------------

The feasibility run (``runs/024_feasibility_140.rst``) found release 1.3's
layout 0.533 ns short at 7.142 ns, mostly in the solver's multiplier stages,
and the same RTL synthesized for 7.142 ns over the band's budget. The
changes, each judged on a whole layout (the flow takes under a minute from
synthesis to GDS here, so no change was judged on placement alone):

- Synthesis, placement repair, the tree's repair and the post-route stage
  aim at 7.142 ns (``CLK_CORE_PERIOD`` in the Makefile, the post-route
  target +0.20 ns).
- The SRAMs are clocked about 0.6 ns before their capture registers at the
  slow corner (0.3 ns before), with the slew of each SRAM clock chain under
  0.14 ns on the flow's estimate (0.18 ns before).
- The solver's stages are rebalanced inside the loop by slack, and the
  register block's coefficient read moves into its decode stage (RTL freeze
  aec992f; review findings R-24 to R-31 in ``doc/design_review.rst``).
- The tree builder's skew is bounded at 0.09 ns, and the routed tree is
  balanced again by resizing its own buffers on the kit's extraction
  (``flow/clock/balance_tree.tcl``, up to four rounds in the post-route
  stage, within the first round's window); clock nets have twice the
  layers' spacing; the post-route stage repairs hold in a round of its own
  where the tree's sizes leave it under +0.06 ns.
- ``make clock_report`` extracts with the kit's rules, as the post-route
  stage does; its arrivals agree with sign-off's, where the platform's rules,
  used up to release 1.3, read the spread from 0.002 to 0.089 ns away from
  sign-off's, either way (trials 8 to 16 below; commit bb1f6bf's message
  gave 0.03 to 0.05 ns from fewer trials).

Trials
------

Each row is one ``make final`` from synthesis, then ``signoff run
signoff/habu_sdu_140.toml --only slack,electrical`` (power where given)
with its own ``--out``. Skew is the spread of clk_core's register clock
arrivals at the slow corner: by ``make clock_report`` with the platform's
rules (p) up to the trials that changed the report, with the kit's rules (k)
after, and on sign-off's extraction (s) where it was taken. Band and
utilization are ``scripts/utilization.tcl``.

.. list-table::
   :header-rows: 1
   :widths: 4 40 9 9 16 7 7 8

   * - trial
     - change
     - setup (ns)
     - hold (ns)
     - skew (ns)
     - band %
     - util. %
     - mW
   * - 1
     - RTL b1bae24, 7.142 ns, SRAM lead 0.6 ns, release 1.3's outline
     - +0.203
     - +0.085
     - 0.191 (p)
     - 65.7
     - 52.7
     - --
   * - 2
     - as 1, outline one row taller (FINAL_CELL_AREA 581,000)
     - +0.133
     - +0.077
     - 0.183 (p)
     - 64.8
     - 51.9
     - --
   * - 3
     - as 2, tree builder's skew bounded at 0.09 ns
     - -0.015
     - +0.074
     - 0.129 (p)
     - 65.4
     - 52.4
     - 26.11
   * - 4
     - as 3, register block's coefficient read in its decode stage
     - +0.185
     - +0.087
     - 0.260 (p)
     - 65.0
     - 52.5
     - 26.15
   * - 5
     - as 4, branches balanced after the tree on the estimate, buffers put in
     - +0.062 (flow)
     - +0.077 (flow)
     - 0.177 (p)
     - --
     - --
     - --
   * - 6
     - as 5, resizing too, every branch
     - +0.147 (flow)
     - +0.073 (flow)
     - 0.218 (p)
     - --
     - --
     - --
   * - 7
     - as 6, smaller first cells at the SRAM clock taps, clock spacing rule
     - +0.008
     - +0.085
     - 0.201 (p), 0.173 (s)
     - --
     - --
     - --
   * - 8
     - as 4, clock spacing rule, routed tree balanced by resizing, one round
     - +0.202
     - +0.053
     - 0.104 (p), 0.150 (s)
     - 64.9
     - 52.4
     - 25.84
   * - 9
     - as 8 without the clock spacing rule
     - +0.232
     - +0.054
     - 0.213 (p), 0.187 (s)
     - 64.9
     - 52.4
     - 25.94
   * - 10
     - as 8, post-route hold margin 0.08 ns
     - +0.181
     - +0.107
     - 0.103 (p), 0.151 (s)
     - 65.2
     - 52.8
     - 25.95
   * - 11
     - as 8 with the rebalanced solver, outline of trial 2, hold in a second round
     - +0.217
     - +0.108
     - 0.132 (p), 0.221 (s)
     - 63.8
     - 51.6
     - 25.94
   * - 12
     - as 11 with the pipelined coefficient selects
     - +0.204
     - +0.089
     - 0.185 (p), 0.270 (s)
     - 65.3
     - 51.8
     - 25.38
   * - 13
     - as 11 in release 1.3's outline
     - +0.225
     - +0.082
     - 0.166 (p), 0.164 (s)
     - 64.4
     - 51.8
     - 24.84
   * - 14
     - as 13, tree slew limit 0.15 ns
     - +0.202
     - +0.042
     - 0.167 (p), 0.196 (s)
     - 64.6
     - 52.1
     - 25.07
   * - 15
     - as 13, four rounds, each round's own window
     - +0.235
     - +0.059
     - 0.187 (p), 0.165 (s)
     - 64.3
     - 51.8
     - 24.73
   * - 16
     - as 15, the first round's window kept
     - +0.225
     - +0.081
     - 0.159 (p), 0.126 (s)
     - 64.4
     - 51.8
     - 24.79
   * - 17
     - as 16, SRAM clock chain slew 0.14 ns: the release layout (7b4f075)
     - +0.168
     - +0.084
     - 0.120 (k), 0.125 (s)
     - 64.5
     - 51.9
     - 24.85
   * - 18
     - as 17 without the clock spacing rule
     - +0.204
     - +0.072
     - 0.144 (k), 0.165 (s)
     - 64.5
     - 51.9
     - 24.97
   * - 19
     - as 17, spacing rule on the capture registers' clock nets alone
     - +0.207
     - +0.091
     - 0.150 (k), 0.166 (s)
     - 64.5
     - 51.9
     - 24.93

Setup and hold are sign-off's at 7.142 ns (base) unless marked "flow", the
post-route stage's own extraction. Trials 5 and 6 were judged on the flow's
figures and the clock report alone. Trials 18 and 19 bear on the overflow
below: the clock spacing rule costs 124 tracks of it (31 tracks on 25 edges
without the rule, 49 on 35 with it on the capture registers' nets alone),
and it is kept because its spread holds under 0.15 ns on sign-off's
extraction too (0.125 ns, against 0.165 and 0.166 ns without it).

Not kept, with the reason:

- The one-row-taller outline (trial 2): not needed once the solver's
  rebalance fitted release 1.3's outline; the outline rule keeps release
  1.3's outline and pins when they meet it.
- The tree balanced after the tree builder, on the flow's estimate, with
  buffers put in and resized (trials 5 and 6): the estimate after the tree
  agreed with the tree builder (0.08 ns), but the SRAM clocks' taps and the
  routed wires moved the clocks by up to 0.11 ns a branch, and the extracted
  spread stayed at 0.18 to 0.22 ns.
- Smaller first cells at the SRAM clock taps (trial 7): the taps no longer
  slowed their tree nets (0.097 ns on the estimate after the taps), but
  four SRAM leads fell to 0.41 to 0.49 ns and a read path kept +0.008 ns.
- A hold margin of 0.08 ns in the post-route stage (trial 10): 466 hold
  buffers for one endpoint under it, the band at 65.2% and utilization at
  52.8%; 0.06 ns is kept.
- A slew limit of 0.14 or 0.15 ns for the tree's resizing (trial 14): the
  spread came out wider and hold at +0.04 ns.
- The pipelined coefficient selects (trial 12; DR-16): 64 registers a lane
  in the register block's box, which lies in the band, took the band to
  65.3%, and the round trip is met without them (+0.496 ns at 7.142 ns on
  the release layout). The patch is in
  ``runs/025_attempts/rtl_coef_select_pipelined.patch``; it passed the
  bench with its phase assertions (22 runs in each simulator).

Paths named by the plan, at both grades
---------------------------------------

Worst path of each, timed in a session of its own on the base with
sign-off's slow-corner parasitics of run ``q-habu_sdu_140-a`` (the same
layout):

::

                                                   140 MHz   120 MHz
    coefficient round trip (coef_bin to mu_i_s5)  +0.496    +1.687 ns
    res_ready to the register block's result count +0.199    +1.390 ns
    512x64 reads, worst bank B1                   +0.163    +1.354 ns
    256x32 read (grid)                            +1.585    +2.776 ns
    solver stage 8 (lane sums to res_top_s8)      +0.433    +1.624 ns
    solver stages 9, 10, 11, 15 (multipliers)     +0.489 to +0.535 ns
    solver stages 12, 13                          +0.584, +0.515 ns
    multiplier operand registers                  +0.759    +1.950 ns
    lane stage 7 (accumulators)                   +0.453    +1.644 ns

The session is ``report``-only (a scratch script of the selections above),
not a project check.

The lane's loop stages were not rebalanced in the RTL, although stages 0,
5, 6 and 7 had under +1.3 ns at 8.333 ns on release 1.3 (DR-15 asks that
of every loop stage): synthesized for 7.142 ns they close at placement, the
lane grows by 1.2% to do so against the solver's 6.0%, and on the release
layout stage 7, the lane's worst, has +0.453 ns. The solver's stages took
the rebalance because they were the ones short, and the band had no room
for what synthesis added to them.

Gated branches
--------------

Clock arrivals at the registers of each gated branch of lane and solver,
against the mean over clk_core's 3,860 registers (1.914 ns), on the base
with sign-off's slow-corner parasitics of run ``rec14-140-a``: every solver
stage gate's registers lie at -0.025 to +0.026 ns on average (-0.034 to
+0.048 ns at the extremes), the new operand gate's at -0.003 ns, the lane's
gate at -0.012 ns and the slot gates at -0.036 and -0.012 ns. In release 1.3
the worst path ended on a solver branch clocked 0.25 ns early.

Repair buffers and hold
-----------------------

``tools/repair_buffers.tcl`` on the base: 3,408 repair buffers of
27,660 um2 (4.83% of the cell area), against 3,297 in release 1.3: 1,785
from timing-driven placement, 554 from the repair after placement, 402 from
the setup repair after the tree, 338 from the hold repair after the tree
(264 of them delay cells), 212 from the repair after global route and 117
from its hold repair. Of the 455 hold buffers, in 359 chains, the tool's sparing estimate finds
139 cells (1,025 um2) above what a hold margin of 0.10 ns needs and 247
cells (2,255 um2) above 0.05 ns, with sign-off's parasitics of run
``rec14-140-a`` (``SPEF_SLOW``, ``SPEF_FAST``); the estimate does not time
the netlist again without them. Shift mode has +4.104 ns of setup and
+0.084 ns of hold (both corners) in the same session.

Global route
------------

The global route's last repair leaves 155 tracks of overflow (release 1.3:
23), against the target of 0, in the congestion report after the last
repair (``congestion_post_recover_power.rpt``), as the targets table says:
``make build/flow/reports/route_demand.txt`` gives 137 of them in the rows
below the west column beside the grid SRAM (41 gcell edges, horizontal),
where the input stage's clock nets and the grid SRAM's capture bus run; 5 on
each die-edge strip, 4 in the centre band, 3 in the west channels and 1 over
the banks. (This section first gave 29 tracks as the total, a figure that no
report of run 30 holds; corrected in release 1.5.) They come from the clock
spacing rule (trials 17 to 19). Every edge over its adjusted capacity still
has free tracks, and detailed routing ends with no violation (sign-off's
routing and DRC checks).

In the routed view (``runs/layout_1_4.png``) the overflow cells gather in the
strip of rows under the grid SRAM at the band's west end (x 700 to 820 um,
y 0 to 45 um, the view's detail window), crossed by horizontal Metal3 and
Metal5 wires and clock nets between the input stage and the band.

Pictures
--------

``runs/placement_1_4.png`` (``make placement_image LAYOUT_COMMIT=7b4f075``)
and ``runs/layout_1_4.png`` (``make routed_image LAYOUT_COMMIT=7b4f075``,
whose overflow cells now come from the congestion report after the last
global-route repair, ``congestion_post_recover_power.rpt``), both from the
base's ``6_final.def``.

Kit's DRC deck
--------------

``make kit-drc`` (the kit's whole deck with its extra rules, which sign-off
leaves out at this size, 23 minutes with ``--mp=6``) on the base GDS of
commit 7b4f075: 8,704 markers, all of rule ``metal1_pin_Offgrid``: 8,192 of
them lie inside the eight 512x64 SRAMs' footprints on the top cell and 512
inside the 256x32 SRAM's own cell, off-grid Metal1 pin shapes of the kit's
SRAMs (a check of each marker's first point against the SRAM boxes of the
DEF found none outside). Release 1.2's layout gave the same 8,704
(``runs/018_release_1_2_layout.rst``); the deck was not run on release
1.3's. Sign-off's own DRC check finds no violation (run 30).

``make kit-antenna`` (the stricter copy of the kit's antenna deck, in which a
diode counts only where it joins the net on the judged layer or below) on the
same GDS: ``total markers: 0 in 0 categories (31 categories in the deck)``, in
6 minutes, after the release (run on commit 338ba74's tree, whose layouts are
those of 7b4f075).
