Feasibility of the 140 MHz grade on release 1.3
===============================================

Release 1.3's layouts (commit 4133f33, RTL b1bae24; stepping B by the ECO of
commit c945c10) timed against the 140 MHz grade's constraints
(``signoff/habu_sdu_140.toml``, clk_core 7.142 ns, clk_cfg 14.284 ns), before
any change, then the same RTL synthesized and placed at 7.142 ns. Commands,
from commit b6e06cc's configuration::

    signoff run signoff/habu_sdu_140.toml --only slack --out build/signoff/feas140-a -j 7
    signoff run signoff/habu_sdu_140.toml -D variant=b --only slack --out build/signoff/feas140-b -j 7

    fail setup/func/slow_1p08V_125C: -0.53317 ns (at least 0), u_solver.stage_valid[14]$_DFF_PP0_/Q
         to u_solver.num_w_b_s10[30]$_DFF_P_/D; 645 of 9181 endpoints miss, by 105 ns in all
    figures: period_ns=7.142 setup_slack_ns=-0.53317 hold_slack_ns=0.08218         (habu_sdu_140-a)
    fail setup/func/slow_1p08V_125C: -0.53314 ns ... 646 of 9184 endpoints miss, by 105.3 ns in all
    figures: period_ns=7.142 setup_slack_ns=-0.53314 hold_slack_ns=0.082442        (habu_sdu_140-b)

Failing endpoints by class
--------------------------

``scripts/endpoint_slack.tcl`` times the base layout again with sign-off's
slow-corner parasitics of that run and writes every failing setup endpoint
with the clock arrivals at its launch and capture registers (late arrivals at
the slow corner); ``scripts/endpoint_classes.py`` sorts them into the classes
below (first matching rule; the script stops on an endpoint that no class
takes). ``$PNR_EXE`` is the flow's place-and-route program, as
``tools/tools.mk`` names it::

    DESIGN_FILE=.../4133f33/base/6_final.odb SPEF_FILE=build/signoff/feas140-a/parasitics/slow_1p08V_125C.spef \
        CLK_CORE_PERIOD=7.142 OUT=ends_a.tsv $PNR_EXE -threads 4 -exit scripts/endpoint_slack.tcl
    python3 scripts/endpoint_classes.py ends_a.tsv

The session found 652 failing endpoints where sign-off counted 645 (its own
database and timer build; the worst slack agrees to 0.1 ps). "capture -
launch" is the clock arrival at the capture register less that at the launch
register on the class's worst path: negative where the tree clocks the
capture register first, which costs the path that much. The last column is
the worst slack with that cost taken out, the two registers clocked
together. For SRAM reads the launch is the SRAM's clock pin, clocked early
on purpose (0.24 to 0.34 ns in release 1.3), so that column equals the slack.

.. list-table::
   :header-rows: 1

   * - class
     - worst (ns)
     - count
     - total (ns)
     - launch clock (ns)
     - capture clock (ns)
     - capture - launch
     - worst with the clocks together
   * - loop stage 10
     - -0.533
     - 34
     - -11.47
     - 1.8935
     - 1.7920
     - -0.101
     - -0.432
   * - loop stage 15
     - -0.530
     - 32
     - -11.12
     - 1.8935
     - 1.7936
     - -0.100
     - -0.431
   * - loop stage 11
     - -0.503
     - 35
     - -11.56
     - 1.8681
     - 1.8231
     - -0.045
     - -0.458
   * - loop stage 9
     - -0.498
     - 32
     - -11.24
     - 1.8681
     - 1.8303
     - -0.038
     - -0.460
   * - res_ready to the output stage and credit count (DR-23)
     - -0.457
     - 23
     - -5.13
     - -
     - 1.8555
     - port
     - -
   * - register block, memory port
     - -0.455
     - 7
     - -1.62
     - 1.9252
     - 1.8780
     - -0.047
     - -0.407
   * - loop stage 8
     - -0.434
     - 37
     - -11.72
     - 1.7962
     - 1.8083
     - +0.012
     - -0.434
   * - loop stage 7
     - -0.417
     - 39
     - -6.70
     - 1.7963
     - 1.7596
     - -0.037
     - -0.380
   * - coefficient selects' round trip from coef_bin (DR-16)
     - -0.393
     - 18
     - -3.08
     - 1.8870
     - 1.7941
     - -0.093
     - -0.300
   * - loop stage 0
     - -0.356
     - 14
     - -2.46
     - 1.7875
     - 1.7894
     - +0.002
     - -0.356
   * - loop stage 5
     - -0.352
     - 11
     - -1.81
     - 1.7973
     - 1.8167
     - +0.019
     - -0.352
   * - loop stage 16
     - -0.318
     - 64
     - -13.01
     - 1.8354
     - 1.8747
     - +0.039
     - -0.318
   * - loop stage 6
     - -0.257
     - 24
     - -3.47
     - 1.7899
     - 1.7510
     - -0.039
     - -0.218
   * - loop stage 12
     - -0.210
     - 3
     - -0.44
     - 1.8333
     - 1.8158
     - -0.017
     - -0.193
   * - SRAM read, bank B7
     - -0.155
     - 64
     - -4.86
     - 1.6169
     - 1.8545
     - +0.238
     - -0.155
   * - SRAM read, bank B6
     - -0.114
     - 37
     - -1.67
     - 1.5998
     - 1.9035
     - +0.304
     - -0.114
   * - SRAM read, bank B3
     - -0.097
     - 49
     - -1.77
     - 1.5328
     - 1.8240
     - +0.291
     - -0.097
   * - SRAM read, bank B2
     - -0.093
     - 40
     - -1.11
     - 1.5451
     - 1.8350
     - +0.290
     - -0.093
   * - SRAM read, bank B1
     - -0.056
     - 36
     - -0.62
     - 1.5198
     - 1.8524
     - +0.333
     - -0.056
   * - SRAM read, bank B0
     - -0.047
     - 44
     - -0.55
     - 1.5133
     - 1.8510
     - +0.338
     - -0.047
   * - SRAM read, bank B4
     - -0.035
     - 8
     - -0.12
     - 1.6399
     - 1.9299
     - +0.290
     - -0.035
   * - loop stage 3
     - -0.003
     - 1
     - -0.00
     - 1.7869
     - 1.7890
     - +0.002
     - -0.003

Worst path of each class:

- ``loop stage 10``: ``u_solver.stage_valid[14]$_DFF_PP0_/Q -> u_solver.num_w_b_s10[30]$_DFF_P_/D``
- ``loop stage 15``: ``u_solver.stage_valid[14]$_DFF_PP0_/Q -> u_solver.product_i_s15[30]$_DFF_P_/D``
- ``loop stage 11``: ``u_solver.stage_valid[9]$_DFF_PP0_/Q -> u_solver.num_i_a_s11[32]$_DFF_P_/D``
- ``loop stage 9``: ``u_solver.stage_valid[9]$_DFF_PP0_/Q -> u_solver.det_a_s9[32]$_DFF_P_/D``
- ``res_ready to the output stage and credit count (DR-23)``: ``res_ready -> u_output.head[3]$_DFFE_PP_/D``
- ``register block, memory port``: ``u_bankrd_2.g_capture[1].g_half[1].value[2]$_DFF_P_/Q -> u_regs.read_value[2]$_DFF_PP0_/D``
- ``loop stage 8``: ``u_lane_0.sum_bot[0]$_DFF_P_/Q -> u_solver.r_top_s8[8]$_DFF_P_/D``
- ``loop stage 7``: ``u_lane_0.shift_s6[4]$_DFF_P_/Q -> u_lane_0.sum_bot[36]$_DFF_P_/D``
- ``coefficient selects' round trip from coef_bin (DR-16)``: ``u_lane_0.coef_bin[0]$_DFF_PP1_/Q -> u_lane_0.mu_w_s5[13]$_DFF_P_/D``
- ``loop stage 0``: ``u_lane_0.active_slot$_DFF_P_/Q -> u_lane_0.product_w_s0[13]$_DFF_P_/D``
- ``loop stage 5``: ``u_lane_0.u_exp2.mantissa[11]$_DFF_P_/Q -> u_lane_0.weighted_top_s5[32]$_DFF_P_/D``
- ``loop stage 16``: ``u_solver.product_i_s15[18]$_DFF_P_/Q -> u_lane_0.g_slot[0].ti[13]$_DFF_P_/D``
- ``loop stage 6``: ``u_lane_0.weighted_bot_s5[26]$_DFF_P_/Q -> u_lane_0.jac_bot_i_s6[31]$_DFF_P_/D``
- ``loop stage 12``: ``u_solver.num_i_b_s11[5]$_DFF_P_/Q -> u_solver.num_i_s12[36]$_DFF_P_/D``
- ``SRAM read, bank B7``: ``u_bankrd_3.u_sram_1.u_macro/A_DOUT[63] -> u_bankrd_3.g_capture[1].g_half[1].value[31]$_DFF_P_/D``
- ``SRAM read, bank B6``: ``u_bankrd_3.u_sram_0.u_macro/A_DOUT[20] -> u_bankrd_3.g_capture[0].g_half[0].value[20]$_DFF_P_/D``
- ``SRAM read, bank B3``: ``u_bankrd_1.u_sram_1.u_macro/A_DOUT[52] -> u_bankrd_1.g_capture[1].g_half[1].value[20]$_DFF_P_/D``
- ``SRAM read, bank B2``: ``u_bankrd_1.u_sram_0.u_macro/A_DOUT[15] -> u_bankrd_1.g_capture[0].g_half[0].value[15]$_DFF_P_/D``
- ``SRAM read, bank B1``: ``u_bankrd_0.u_sram_1.u_macro/A_DOUT[1] -> u_bankrd_0.g_capture[1].g_half[0].value[1]$_DFF_P_/D``
- ``SRAM read, bank B0``: ``u_bankrd_0.u_sram_0.u_macro/A_DOUT[0] -> u_bankrd_0.g_capture[0].g_half[0].value[0]$_DFF_P_/D``
- ``SRAM read, bank B4``: ``u_bankrd_2.u_sram_0.u_macro/A_DOUT[33] -> u_bankrd_2.g_capture[0].g_half[1].value[1]$_DFF_P_/D``
- ``loop stage 3``: ``u_lane_0.u_exp2.low_s2[3]$_DFF_P_/Q -> u_lane_0.u_exp2.correction_s3[11]$_DFF_P_/D``

Classes with no failing endpoint: every port but ``res_ready`` (ray input
and output, results out, pass-through ports, AXI, test ports), the
pass-through's registers, the clk_cfg crossings, the clock-gate enables, the
input and output stages other than ``res_ready``'s paths, the solver's
registers outside the loop stages, bank B5 and the grid SRAM. Stepping B
(``feas140-b``) gives the same classes within 5 ps, with 654 endpoints:
``res_ready`` -0.462 ns, stage 7 -0.415 ns, the coefficient round trip
-0.394 ns.

What the clock tree costs. On the solver's multiplier stages (9, 10, 11, 15)
the capture registers sit on gated branches clocked 0.04 to 0.10 ns before
the stage-valid registers that select the multipliers' operands; balanced,
the worst class would still miss by 0.43 to 0.46 ns. The loop misses are
therefore mostly logic at 7.142 ns, not the tree: release 1.3 was
synthesized and repaired for 8.333 ns.

Synthesis at 7.142 ns
---------------------

The same RTL, synthesized with the 140 MHz grade's constraints (``make
synth`` with ``CLK_CORE_PERIOD=7.142``), broken down by unit with
``scripts/cell_breakdown.py`` against release 1.3's netlist (the flow's
``1_2_yosys.v`` of commit 4133f33):

.. list-table::
   :header-rows: 1

   * - unit
     - cells, 1.3
     - cells, 7.142 ns
     - growth
     - um2, 1.3
     - um2, 7.142 ns
     - growth
   * - sdu_lane
     - 16,728
     - 17,139
     - +411
     - 197,898
     - 200,321
     - +1.2%
   * - sdu_solver
     - 9,804
     - 10,688
     - +884
     - 126,356
     - 133,878
     - +6.0%
   * - sdu_regs
     - 2,237
     - 2,303
     - +66
     - 52,286
     - 52,492
     - +0.4%
   * - sdu_bankrd
     - 783
     - 791
     - +8
     - 28,522
     - 28,565
     - +0.2%
   * - sdu_input
     - 377
     - 381
     - +4
     - 14,226
     - 14,245
     - +0.1%
   * - sdu_output
     - 498
     - 495
     - -3
     - 10,596
     - 10,546
     - -0.5%
   * - sdu_smp_pipe
     - 192
     - 192
     - +0
     - 9,406
     - 9,406
     - +0.0%
   * - sdu_axil
     - 329
     - 330
     - +1
     - 7,829
     - 7,688
     - -1.8%
   * - top level
     - 167
     - 167
     - +0
     - 4,041
     - 4,062
     - +0.5%
   * - all standard cells
     - 31,115
     - 32,486
     - +1371
     - 451,160
     - 461,203
     - +2.2%

Lane and solver grow by 9,945 um2 (3.1%), 7,522 of it in the solver: its
stage 16 (denormalize, subtract, clamp into the slot registers) from 1,343
to 1,658 cells and its shared multipliers from 3,370 to 3,530 cells, the
logic behind the worst classes above. The cell count, 32,486 standard cells
and 9 SRAMs, stays near the planned 33,000.

Placed at the slow corner with ideal clocks, scan flops and clock gates in,
5% derates and 0.25 ns uncertainty (``make place`` in release 1.3's outline,
then ``scripts/endpoint_slack.tcl`` with ``SPEF_FILE=placement``): worst
-0.24 ns, total -99.26 ns, 515 failing endpoints, all of them SRAM reads (64
a bank, -0.220 to -0.242 ns, with no SRAM lead at placement) but three
register-block reads of -0.020 ns. Release 1.3's netlist placed the same way
gives -0.81 ns and 767 endpoints. No loop stage, no coefficient select and no
``res_ready`` path fails at placement once synthesis aims at 7.142 ns.

Centre band at placement (``scripts/band_breakdown.tcl`` on ``3_place.odb``):
63.82% against 63.30% for release 1.3's netlist in the same floorplan, which
ended routed at 64.7%. At the same growth from placement to routing the band
ends at about 65.2%, over its 65%: the band's budget at 65% of its 650,742
um2 of free rows is 422,982 um2 of cells.

What the figures call for
-------------------------

- a. SRAM reads: the lead. The reads miss by 0.16 ns at most with release
  1.3's lead of 0.24 to 0.34 ns, and by 0.24 ns with none; a lead of about
  0.6 ns at every bank covers that with about 0.3 ns to spare, needs no
  change of the memory port, and keeps the SRAM inputs' setup over 3 ns. The
  two-cycle read (3-cycle memory port, multicycle exception, new bench
  assertion) is not needed.
- b. Update loop: the solver's multiplier stages, stage 8 and stage 16 miss
  by 0.32 to 0.53 ns on release 1.3's layout, with at most 0.10 ns of it from
  the tree; at placement the 7.142 ns netlist meets them, but the solver
  grows by 7,522 um2 to do so, in the band that has no room for it. The
  rebalance is chosen for area: the multipliers' operand selects moved into
  the stage before each multiply, stage 8's normalizer and stage 16's
  saturation made shallower (runs/025 gives what it gained).
- Coefficient selects (DR-16): -0.39 ns on release 1.3's layout, but met at
  placement once synthesis aims at 7.142 ns, and +0.60 ns on the first routed
  7.142 ns trial. The pipelined select was built and measured all the same
  (runs/025): it adds 64 registers a lane to the register block's box, which
  lies in the band, and the band then read 65.3%, over its limit. It is not
  kept; the unpipelined round trip is signed off at 7.142 ns instead.
- ``res_ready`` (DR-23): -0.46 ns on release 1.3's layout, met at placement
  with the 7.142 ns netlist and +0.14 ns on the first routed 7.142 ns trial;
  it is shown met in the 140 MHz sign-off (runs/025) rather than registered.
- c. Clock tree: the tree's share is small on the failing paths, but its
  skew at the registers (0.191 ns by ``make clock_report`` on a first
  7.142 ns layout) is over the 0.15 ns target: the tree builder's skew is
  bounded.
- d. Timing target: synthesis, placement repair and the post-route sizing
  all aim at 7.142 ns (``CLK_CORE_PERIOD`` exported by the Makefile; the
  post-route sizing at +0.20 ns, sign-off's +0.05 ns and the 0.15 ns by which
  its extraction reads better than the flow's).
- e. Centre band: at about 65.2% to 65.7% routed, over 65%, with the
  utilization at 52.7% (over 52.5%) on the first routed trial in release
  1.3's outline. Both bind with release 1.3's RTL. The solver's rebalance is
  chosen to give area back; an outline one row taller (die 2,436,572 um2,
  inside the die goal of both limits files) was the fallback, and was not
  needed once the rebalanced solver fitted release 1.3's outline (runs/025).
