Power split of release 1.1's base layout (run 19)
==================================================

Run 19 splits the power of release 1.1's base layout (the layout of commit
42d0bd4; release commit e063282) by unit, by register group, by clock tree
level and by clock gate, and plans clock gates against the power target of
at most 27.0 mW. Nothing was placed, routed, simulated or changed, and no
power analysis ran: ``scripts/power_split.py`` reads the files of sign-off's
power run of the release and the layout's netlist, and prints the tables
below. Every figure in this record is run 19's, computed from that power
run, unless it names another run.

Summary
-------

- Sign-off's figure, 30.658 mW (typical corner, bench workload), is 15.375
  mW in 3,928 registers, 6.834 mW in the clock trees, 8.067 mW in the other
  cells and 0.382 mW in the nine SRAMs. By unit: lane 8.71 mW, clock tree
  6.83, ``u_regs`` 3.94, sample pipe 3.61, ``u_bankrd_*`` 2.62, solver 1.63,
  input 1.43, output 0.76, SRAMs 0.38, spares 0.36, AXI slave 0.32.
- 2,176 registers hang on the ungated clocks and use 11.24 mW, 4.3 to 5.3 uW
  each on ``clk_core`` whatever their load rate; the 1,752 registers behind
  the 11 existing gates use 4.13 mW (the solver's 827: 0.67 uW each).
  Among the ungated registers, the bits of all of ``u_regs`` (765
  registers, 3.92 mW), of the 512 bank capture registers (2.42 mW), of the
  result FIFO (0.74 mW) and of the input stage's hold, grid and start
  registers (0.84 mW) change in under 1% of cycles on average; the input
  stage's ray register (0.41 mW) loads the ray port in every cycle, though
  a ray is accepted in 1.3% of them.
- The clock trees: 68% of their power is in the leaf levels (levels 9 and
  10 of ``clk_core``: 576 cells, 4.64 mW); 78% is on the ungated part of
  ``clk_core`` (403 cells, 5.35 mW). The 11 gates use 0.027 mW.
- Planned: 58 clock gates (and 9 enable registers) on ``mu_w``, ``mu_i``,
  the rest of ``u_regs``, the bank capture registers, the result FIFO, the
  AXI slave registers and the input stage's ray and start registers. Expected
  saving 10.27 mW, plus 0.08 to 1.44 mW in the tree levels above the new
  gates' leaves, which would bring the 30.66 mW to between 20.4 and 18.9 mW
  against the target of at most 27.0 mW (3.66 mW to find). The bank capture registers with ``mu_w`` and ``mu_i``
  alone give 6.26 mW (24.4 mW).
- Found: the power run prices an SRAM read at about 1/25 of its Liberty
  energy, because it weights the read condition with the duties of
  ``A_MEN`` and ``A_REN`` multiplied as if independent. Priced once per read
  cycle, the eight banks' reads would add about 2.4 mW to the 30.66 mW (see
  SRAMs).

Files read
----------

- ``build/signoff/release11-a/power/instances.tsv`` (sha256
  ``87c9272d12bf...``): internal, switching, leakage and total power of each
  of the 90,797 instances, written by sign-off's power step of the base
  stepping's release run (run 16, ``runs/015_release_1_1.rst``). Its
  ``power.tcl`` reads the layout database that sign-off exported from the
  base DEF, the typical-corner Liberty files (``sg13g2_stdcell_typ_1p20V_25C``
  and the two SRAMs'), the typical SPEF, ``ports.sdc`` and the activity file
  below, and writes ``sta::instance_power`` of each leaf instance.
- ``build/signoff/release11-a/power/clocks.log`` (``ae2e74684eb3...``): the
  instances that the same run counts as sequential (3,937: 3,928 registers
  and the 9 SRAMs) and as clock tree (769), and the clock ports with their
  periods (``clk_core`` 8.333 ns, 120.0 MHz; ``clk_cfg`` 16.666 ns, 60.0
  MHz).
- ``build/signoff/release11-a/activity/activity.tcl`` (``8b28bdcdfe88...``):
  143,118 ``set`` lines, one for each pin and port, with the transition
  density (transitions per second) and the duty (fraction of time at 1),
  from sign-off's simulation of the routed netlist in the bench's workload
  test (seed 1, 320 rays of ``rays_bench_a.hex``, 24,909 ``clk_core`` cycles
  in 208 us: the configuration load up to 78.9 us, then the rays to 207.2
  us). ``clk_core`` has 2.3998e8 transitions per second, two a cycle.
- ``build/flow/results/ihp-sg13g2/habu_sdu/base/6_final.v``
  (``37c822361470...``, the same bytes as the hand-off view
  ``build/views/base/habu_sdu.v`` of run 16): the layout's netlist, 39,844
  instances, all but the fill and decap cells. The connectivity comes from
  it. The LEFs give the pin directions: the platform's
  ``sg13g2_stdcell.lef`` and the kit's ``RM_IHPSG13_1P_512x64_c2_bm_bist.lef``
  and ``RM_IHPSG13_1P_256x32_c2_bm_bist.lef``.
- Not read: ``6_final.def`` and ``6_final.odb``. The DEF holds the same
  connectivity (sign-off's export read it to make the power run's database),
  and no placement figure is used here.
- Read for the register groups and the planned enables: ``rtl/`` of the
  release commit e063282, the same as at 42d0bd4.
- Read by hand for the SRAM arithmetic: the power run's ``macro0.lib``
  (``RM_IHPSG13_1P_512x64_c2_bm_bist``, typical); for the bins of bank 7:
  ``tests/cases/config.hex`` and ``model/gen_cases.py``.

Command
-------

In the repository, one thread, 1.5 s, 151 MB, exit 0::

    python3 scripts/power_split.py build/signoff/release11-a/power/instances.tsv \
      build/signoff/release11-a/power/clocks.log build/signoff/release11-a/activity/activity.tcl \
      build/flow/results/ihp-sg13g2/habu_sdu/base/6_final.v \
      $FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
      $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef \
      $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef

Method
------

- Classes are the power run's: registers (its sequential list less the
  SRAMs), clock tree cells, SRAMs, and all other cells. Their sums are the
  figures of sign-off's ``report.json`` (sequential 15.375, clock 6.834,
  macro 0.382, combinational 8.067 mW).
- Units: registers and SRAMs go by name (``u_lane_0.`` is lane, ``spare_``
  is spares); clock tree cells are one unit; the fill and decap cells are the
  power table's instances that the netlist does not hold. Each register goes
  to the first register group of ``GROUPS`` in the script whose pattern its
  name matches; a register that matches none stops the script.
- Combinational cells go to the group of the cells they feed, nearest first,
  by a vote of their loads: the rule of ``flow/floorplan/units.tcl``, at the
  level of register groups. The walk starts at register data pins (not
  ``CLK``, ``SCD``, ``SCE``, ``RESET_B``), at clock gate enables (group
  "clock gate enables") and at SRAM inputs (group "SRAM ports"), and runs
  backwards through combinational cells; a tie in the vote goes to the group
  whose name sorts first. A cell that it does not reach (the reset and scan
  trees, output buffers) takes the group of its drivers by a forward walk;
  what is left is "other" (879 cells, 0.000 mW: scan-enable and test-mode
  buffers, ties).
- Clock trees are traced from ``clk_core`` and ``clk_cfg`` through the power
  run's clock tree cells. A cell's level is the number of tree cells from the
  port, itself included, so that level 1 is driven by the port; a register is
  gated if a clock gate (a cell with a ``GCLK`` pin, here
  ``sg13g2_slgcp_1``) lies between it and the port. A leaf is a tree cell
  that drives register or SRAM clock pins.
- Clocked is the density of a register's ``CLK`` pin over the port's (the
  port's from the period, so ungated registers show 0.9999). A gate's enabled
  fraction is its ``GCLK`` density over its ``CLK`` density.
- Load rate (table 2, Q mean and Q max): the density of each register's
  ``Q`` pin divided by its clock's frequency (120 or 60 MHz) is the fraction
  of cycles in which that bit changes, since a registered bit changes at
  most once a cycle. A group's value changes in at least the largest bit's
  fraction of cycles and at most the sum of its bits'. Limits: a load of the
  same value is not seen (the clamp limits were loaded once with 0xFFFF,
  their reset value, and show 0; bank 7's capture registers load zeros);
  and the figure is the average over the whole simulation, configuration
  load included.

Tables
------

As printed by the command above (run 19). mW and uW are sign-off's typical
corner power with the bench workload's activity.

Units, with each unit's power by the power run's classes::

    power table build/signoff/release11-a/power/instances.tsv: 90797 instances, 30.658 mW
    netlist build/flow/results/ihp-sg13g2/habu_sdu/base/6_final.v: 39844 instances
    classes: registers 15.375 mW, clock tree 6.834 mW, SRAMs 0.382 mW, other cells 8.067 mW

    1. Power by unit (mW)

    unit          cells  regs  regs mW clock mW  SRAM mW  comb mW total mW     %
    lane          19016   984    3.949    0.000    0.000    4.763    8.712  28.4
    solver         9153   835    0.598    0.000    0.000    1.032    1.630   5.3
    input          1057   271    1.341    0.000    0.000    0.086    1.427   4.7
    output          834   150    0.739    0.000    0.000    0.025    0.764   2.5
    regs           4069   765    3.923    0.000    0.000    0.021    3.944  12.9
    axil            647   122    0.303    0.000    0.000    0.016    0.319   1.0
    bankrd         1694   536    2.539    0.000    0.000    0.084    2.623   8.6
    smp_pipe        602   192    1.603    0.000    0.000    2.011    3.614  11.8
    reset           210     4    0.016    0.000    0.000    0.000    0.016   0.1
    spares          905    69    0.364    0.000    0.000    0.000    0.364   1.2
    clock tree      769     0    0.000    6.834    0.000    0.000    6.834  22.3
    SRAMs             9     0    0.000    0.000    0.382    0.000    0.382   1.2
    fill/decap    50953     0    0.000    0.000    0.000    0.028    0.028   0.1
    other           879     0    0.000    0.000    0.000    0.000    0.000   0.0
    all           90797  3928   15.375    6.834    0.382    8.067   30.658

Register groups::

    2. Register groups: registers on the ungated and on a gated clock, their power, and the
    combinational cells attributed to them. Clocked: clock pin cycles per cycle of the port clock;
    Q: changes per cycle of the port clock, mean of the bits and largest bit

    unit / group                         clock    regs ungat gated regs mW uW/reg  comb comb mW clocked  Q mean   Q max
    lane/slot registers                  clk_core  196     0   196   0.040   0.20  1878   0.042  0.0257 0.00440 0.01220
    lane/slot valid, count, ill          clk_core    8     8     0   0.035   4.33    30   0.002  0.9999 0.00644 0.01289
    lane/operand selects                 clk_core   34    34     0   0.242   7.13   467   0.126  0.9999 0.29019 0.62092
    lane/bank requests                   clk_core   17    17     0   0.091   5.38    51   0.010  0.9999 0.04981 0.07707
    lane/pipeline, stages 0 to 7         clk_core  729     0   729   3.541   4.86 15444   4.583  0.6173 0.19430 0.38580
    lane/clock gate enables                          0     0     0   0.000   0.00    10   0.001  0.0000 0.00000 0.00000
    lane/other                                       0     0     0   0.000   0.00   152   0.000  0.0000 0.00000 0.00000
    solver/stage valids, update strobe   clk_core    8     8     0   0.047   5.84     0   0.000  0.9999 0.07707 0.07707
    solver/stage registers               clk_core  827     0   827   0.551   0.67  8181   1.028  0.0385 0.01770 0.03850
    solver/clock gate enables                        0     0     0   0.000   0.00    15   0.005  0.0000 0.00000 0.00000
    solver/other                                     0     0     0   0.000   0.00   122   0.000  0.0000 0.00000 0.00000
    input/ray register accept_data       clk_core   64    64     0   0.414   6.46   128   0.047  0.9999 0.19834 0.20424
    input/ray register hold_data         clk_core   64    64     0   0.277   4.34   156   0.005  0.9999 0.00549 0.01281
    input/grid capture                   clk_core   32    32     0   0.145   4.52    13   0.000  0.9999 0.00410 0.00650
    input/start register                 clk_core   96    96     0   0.419   4.36   251   0.006  0.9999 0.00503 0.01281
    input/admission, schedule            clk_core   15    15     0   0.087   5.80    43   0.013  0.9999 0.13770 0.99958
    input/SRAM ports                                 0     0     0   0.000   0.00   154   0.014  0.0000 0.00000 0.00000
    input/other                                      0     0     0   0.000   0.00    41   0.000  0.0000 0.00000 0.00000
    output/FIFO head                     clk_core   48    48     0   0.213   4.45   284   0.004  0.9999 0.00438 0.01281
    output/FIFO body entries             clk_core   96    96     0   0.494   5.15   354   0.020  0.9999 0.00000 0.00000
    output/FIFO control                  clk_core    6     6     0   0.031   5.19    26   0.001  0.9999 0.00428 0.02569
    output/other                                     0     0     0   0.000   0.00    20   0.000  0.0000 0.00000 0.00000
    regs/coefficients mu_w               clk_core  256   256     0   1.320   5.16   728   0.003  0.9999 0.00002 0.00004
    regs/coefficients mu_i               clk_core  256   256     0   1.331   5.20   731   0.004  0.9999 0.00001 0.00004
    regs/counters                        clk_core   64    64     0   0.317   4.96   156   0.000  0.9999 0.00080 0.01285
    regs/clamp limits                    clk_core   32    32     0   0.165   5.15   103   0.002  0.9999 0.00000 0.00000
    regs/status, control                 clk_core    3     3     0   0.014   4.76    10   0.000  0.9999 0.00003 0.00004
    regs/read value, response            clk_core   66    66     0   0.345   5.22  1240   0.003  0.9999 0.00085 0.05451
    regs/access, sequencer               clk_core   88    88     0   0.431   4.90   328   0.009  0.9999 0.00723 0.05451
    regs/other                                       0     0     0   0.000   0.00     8   0.000  0.0000 0.00000 0.00000
    axil/holding registers               clk_cfg    64    64     0   0.156   2.44   264   0.012  0.9999 0.00970 0.05259
    axil/request registers               clk_cfg    16    16     0   0.037   2.32    68   0.003  0.9999 0.01399 0.10903
    axil/response registers              clk_cfg    38    38     0   0.099   2.62   166   0.000  0.9999 0.00290 0.10838
    axil/channel state                   clk_cfg     4     4     0   0.010   2.54    16   0.001  0.9999 0.05437 0.10838
    axil/other                                       0     0     0   0.000   0.00    11   0.000  0.0000 0.00000 0.00000
    bankrd/capture registers             clk_core  512   512     0   2.421   4.73    81   0.012  0.9999 0.00913 0.02152
    bankrd/read return                   clk_core   24    24     0   0.118   4.93    16   0.000  0.9999 0.00512 0.01537
    bankrd/SRAM ports                                0     0     0   0.000   0.00   976   0.072  0.0000 0.00000 0.00000
    bankrd/other                                     0     0     0   0.000   0.00    85   0.000  0.0000 0.00000 0.00000
    smp_pipe/pass-through stages         clk_core  192   192     0   1.603   8.35   389   2.011  0.9999 0.50052 0.50856
    smp_pipe/other                                   0     0     0   0.000   0.00    21   0.000  0.0000 0.00000 0.00000
    reset/synchronizers                  clk_cfg     4     4     0   0.016   3.92   206   0.000  0.9999 0.00009 0.00016
    spares/spare flops                   clk_core   69    69     0   0.364   5.27     8   0.000  0.9999 0.00000 0.00000
    other/other                                      0     0     0   0.000   0.00   879   0.000  0.0000 0.00000 0.00000

Clock trees by level and by branch, with each gate's own power::

    3. Clock tree cells by clock and level (level 1 is driven by the port)

    clock    level cells gates      mW behind      mW  leaf  regs SRAMs
    clk_cfg      1     1     0   0.002      0   0.000     0     0     0
    clk_cfg      2     1     0   0.002      0   0.000     0     0     0
    clk_cfg      3     1     0   0.002      0   0.000     0     0     0
    clk_cfg      4     1     0   0.001      0   0.000     0     0     0
    clk_cfg      5     1     0   0.002      0   0.000     0     0     0
    clk_cfg      6     1     0   0.001      0   0.000     0     0     0
    clk_cfg      7     1     0   0.001      0   0.000     0     0     0
    clk_cfg      8     1     0   0.001      0   0.000     0     0     0
    clk_cfg      9     1     0   0.001      0   0.000     0     0     0
    clk_cfg     10     1     0   0.003      0   0.000     0     0     0
    clk_cfg     11     1     0   0.015      0   0.000     0     0     0
    clk_cfg     12     1     0   0.020      0   0.000     0     0     0
    clk_cfg     13     4     0   0.055      0   0.000     0     0     0
    clk_cfg     14    16     0   0.126      0   0.000    16   124     0
    clk_core     1     1     0   0.031      0   0.000     0     0     0
    clk_core     2     1     0   0.032      0   0.000     0     0     0
    clk_core     3     2     0   0.104      0   0.000     0     0     0
    clk_core     4     8     1   0.088      0   0.000     0     0     0
    clk_core     5     9     0   0.194      1   0.031     0     0     0
    clk_core     6    18     3   0.259      4   0.040     0     0     0
    clk_core     7    37     7   0.619      8   0.097     1     0     1
    clk_core     8    85     0   0.634     35   0.270     7     0     7
    clk_core     9   248     0   1.879    177   0.731   193  1255     1
    clk_core    10   328     0   2.761     98   0.051   328  2549     0

    Clock tree cells and registers by the gate they hang from (enabled: cycles per cycle),
    and the registers and SRAMs of each branch by group

    branch                                   level enabled gate uW  bufs bufs mW  regs regs mW
    clk_cfg, ungated                                1.0000            32   0.232   124   0.308
        holding registers 64, response registers 38, request registers 16, channel state 4,
        synchronizers 2
    clk_core, ungated                               1.0000           403   5.354  2052  10.935
        capture registers 512, coefficients mu_i 256, coefficients mu_w 256, pass-through stages 192,
        start register 96, FIFO body entries 96, access, sequencer 88, spare flops 69, read value,
        response 66, counters 64, ray register hold_data 64, ray register accept_data 64, FIFO head 48,
        operand selects 34, clamp limits 32, grid capture 32, read return 24, bank requests 17,
        admission, schedule 15, SRAMs 9, slot valid, count, ill 8, stage valids, update strobe 8, FIFO
        control 6, status, control 3, synchronizers 2
    u_lane_0.g_slot[0].u_slot_gate.u_cell        7  0.0257    2.06    16   0.005    98   0.020
        slot registers 98
    u_lane_0.g_slot[1].u_slot_gate.u_cell        7  0.0257    2.06    16   0.006    98   0.019
        slot registers 98
    u_lane_0.u_lane_gate.u_cell                  4  0.6173    4.77   144   1.114   729   3.541
        pipeline, stages 0 to 7 729
    u_solver.g_stage_gate[10].u_gate.u_cell      7  0.0385    2.29    20   0.014   121   0.076
        stage registers 121
    u_solver.g_stage_gate[11].u_gate.u_cell      7  0.0385    2.28    22   0.018   144   0.085
        stage registers 144
    u_solver.g_stage_gate[12].u_gate.u_cell      6  0.0385    2.34    22   0.016   135   0.049
        stage registers 135
    u_solver.g_stage_gate[13].u_gate.u_cell      6  0.0385    2.28    15   0.010    77   0.028
        stage registers 77
    u_solver.g_stage_gate[14].u_gate.u_cell      6  0.0385    2.33    20   0.009    65   0.028
        stage registers 65
    u_solver.g_stage_gate[15].u_gate.u_cell      7  0.0385    2.28    14   0.009    81   0.064
        stage registers 81
    u_solver.g_stage_gate[8].u_gate.u_cell       7  0.0385    2.28    20   0.009   120   0.155
        stage registers 120
    u_solver.g_stage_gate[9].u_gate.u_cell       7  0.0385    2.28    14   0.011    84   0.065
        stage registers 84

SRAMs::

    4. SRAMs (mW), the duty of their enables and the changes of their outputs per cycle

    SRAM                         internal  switch leakage   total  A_MEN  A_REN  A_WEN A_DOUT
    u_bankrd_0.u_sram_0.u_macro    0.0460  0.0009  0.0004  0.0473 0.0405 0.0385 0.0019 0.0115
    u_bankrd_0.u_sram_1.u_macro    0.0460  0.0008  0.0004  0.0472 0.0405 0.0385 0.0019 0.0111
    u_bankrd_1.u_sram_0.u_macro    0.0460  0.0006  0.0004  0.0470 0.0405 0.0385 0.0019 0.0113
    u_bankrd_1.u_sram_1.u_macro    0.0460  0.0007  0.0004  0.0471 0.0405 0.0385 0.0019 0.0115
    u_bankrd_2.u_sram_0.u_macro    0.0460  0.0005  0.0004  0.0469 0.0405 0.0385 0.0019 0.0101
    u_bankrd_2.u_sram_1.u_macro    0.0460  0.0004  0.0004  0.0467 0.0405 0.0385 0.0019 0.0093
    u_bankrd_3.u_sram_0.u_macro    0.0460  0.0003  0.0004  0.0467 0.0405 0.0385 0.0019 0.0083
    u_bankrd_3.u_sram_1.u_macro    0.0460  0.0000  0.0004  0.0464 0.0405 0.0385 0.0019 0.0000
    u_input.u_grid_sram.u_macro    0.0066  0.0001  0.0001  0.0069 0.0231 0.0128 0.0103 0.0041

Clock gates to plan::

    5. Clock gates to plan

    internal energy per clock cycle of ungated registers
    = a + b x D changes per cycle (least squares):
      sg13g2_sdfrbpq_1: 2031 registers, a 40.3 fJ, b 46.2 fJ, rms of the rest 4.1 fJ
      sg13g2_sdfrbpq_2: 76 registers, a 37.9 fJ, b 48.7 fJ, rms of the rest 4.3 fJ
    solver's gated stage registers: 827, 0.666 uW each, internal 0.606 uW,
    clocked in 0.0385 of cycles; a x clocked cycles + b x D changes gives 0.613 uW
    existing clock gates: 11, 2.48 uW each on average
    ungated clk_core registers: 1983, 6.80 uW each with their share of the leaf buffers

    candidate                  regs  enable regs clk  saved leaves  saved gates regs  cost saved mW
    u_regs mu_w                 256 0.00064    1.320  1.319  0.355  0.355    16    0 0.040    1.634
    u_regs mu_i                 256 0.00064    1.331  1.330  0.344  0.344    16    0 0.040    1.634
    u_regs counters              64 0.01285    0.317  0.313  0.087  0.086     2    0 0.005    0.394
    u_regs clamp limits          32 0.00008    0.165  0.165  0.047  0.047     2    0 0.005    0.206
    u_regs access, read value   154 0.19081    0.770  0.623  0.206  0.167     2    0 0.005    0.785
    bank capture registers      512 0.03854    2.343  2.252  0.850  0.817     8    8 0.074    2.995
    result FIFO head, entries   144 0.01285    0.706  0.697  0.187  0.185     3    0 0.007    0.874
    AXI slave registers         118 0.21773    0.289  0.226  0.115  0.090     5    0 0.012    0.304
    input ray registers         160 0.01285    0.692  0.683  0.226  0.223     3    1 0.014    0.893
    input start register         96 0.01285    0.413  0.408  0.150  0.149     1    0 0.002    0.554
    all                        1792                                          58    9         10.274
    clock cells above the leaves that drive planned registers alone: 6, 0.079 mW
    share of the clock cells above the leaves, by clock pins driven, of the planned registers
    less one pin for each new gate, times (1 - enable): 1.439 mW
    30.658 mW less the planned gates: 20.384 mW
    less the share above the leaves too: 18.945 mW

Power by unit
-------------

- Lane, 8.71 mW (28%): 4.58 mW in the combinational cells of its pipeline
  (the argument, weight and Jacobian multiplies, the exponential and the
  accumulators; 15,444 cells) and 3.54 mW in its 729 pipeline registers,
  whose gate is enabled in 61.7% of cycles.
- ``u_regs``, 3.94 mW (12.9%): 765 registers, all on the ungated clock,
  3.92 mW; its combinational cells barely switch (0.021 mW).
- Sample pipe, 3.61 mW (11.8%): 192 registers that take new sample data in
  every cycle (Q 0.50), 1.60 mW, and 2.01 mW in the 389 buffers of its
  wires. A scratch listing of those cells by cell and name (not printed by
  the script) puts 1.66 mW in the 96 four-times buffers that the repair
  inserted on the wires from stage 1 at the west pins to stage 2 at the east
  pins.
- Bank read units, 2.62 mW (8.6%): the 512 capture registers, 2.42 mW.
- Solver, 1.63 mW (5.3%): 827 stage registers behind 8 gates enabled in
  3.85% of cycles, 0.55 mW, and its logic, 1.03 mW.
- Input 1.43 mW, output 0.76, spares 0.36 (69 spare registers on the
  clock tree), AXI slave 0.32, reset 0.016, fill and decap cells 0.028
  (decap leakage).
- Combinational cells by unit (table 1, comb mW): lane 4.763, sample pipe
  2.011, solver 1.032, input 0.086, bank read units 0.084 (0.072 of it the
  SRAM address, data and mask drivers), output 0.025, ``u_regs`` 0.021,
  AXI slave 0.016; the enables of the 11 gates 0.006.

Registers: gated, ungated, load rates
-------------------------------------

- Gated: 1,752 registers, 4.13 mW (slot registers 196 behind the two slot
  gates, lane pipeline 729 behind the lane gate, solver stages 827 behind 8
  gates). Ungated: 2,176 registers, 11.24 mW (2,052 on ``clk_core``
  including the 69 spares, 124 on ``clk_cfg``).
- An ungated ``clk_core`` register uses 4.3 to 5.3 uW whatever it does
  (``mu_w`` 5.16 uW, capture 4.73, hold 4.34), against the solver's gated
  0.67 uW. The fit of table 5 puts the clock pin's part at a = 40.3 fJ a
  cycle (4.84 uW at 120 MHz) and the data's at b = 46.2 fJ a change of D.
  The rest after the fit is 4.1 fJ rms: the Liberty's clock pin energy
  depends on the states of D and Q, so that a register holding 0 costs more
  than one whose bits are mixed. The fit predicts 0.613 uW of internal power
  for the solver's gated registers, which have 0.606 uW.
- Load rates (table 2): in this workload ``mu_w`` and ``mu_i`` change in
  at most 0.004% of cycles (the configuration writes), the counters 1.3%
  (bit 0, once a ray), the clamp limits never (loaded with their reset
  value), access and response registers up to 5.5%, the capture registers
  at most 2.2% (bit mean 0.9%), the FIFO head 1.3% and its body entries never
  (the workload holds ``res_ready`` high, so every result goes straight to
  the head), the hold and start registers 1.3%, ``accept_data`` 20% (it
  loads the ray port every cycle). The AXI registers change in up to 11% of
  ``clk_cfg`` cycles, nearly all in the configuration load. Against these,
  all of them are clocked in every cycle.

Clock trees
-----------

- ``clk_core``: 737 cells, 6.602 mW; ``clk_cfg``: 32 cells, 0.232 mW, of
  which levels 1 to 10 are a chain of single cells (the balance buffers of
  ``flow/clock/balance_cfg.tcl``, 0.016 mW) ahead of a 22-cell tree.
- By level: levels 9 and 10 of ``clk_core`` hold 576 cells and 4.64 mW (68%
  of the trees' power) and drive 3,804 register clock pins; levels 1 to 8
  hold 161 cells and 1.96 mW.
- By branch: the ungated part of ``clk_core`` has 403 cells and 5.354 mW
  for 2,052 registers and the 9 SRAMs; behind the lane gate (level 4,
  enabled 0.617) 144 cells and 1.114 mW; behind the two slot gates (level 7,
  0.026) 32 cells, 0.011 mW; behind the 8 solver gates (levels 6 and 7,
  0.0385) 147 cells, 0.096 mW. 323 tree cells hang behind gates, 1.221 mW.
- The 11 gates use 27.3 uW together: 2.06 to 2.34 uW each, the lane gate
  4.77 uW (its output toggles in 62% of cycles).
- The registers on gated clocks by group are in table 2 (gated column):
  only the lane's slot and pipeline registers and the solver's stage
  registers.

SRAMs
-----

The eight banks use 0.046 to 0.047 mW each and the grid SRAM 0.007 mW,
0.382 mW in all (table 4). Their internal power is equal because every bank
has the same enable duties: the lane reads each bank once in each 16-cycle
window (``A_REN`` 0.0385), and the memory port's writes went to all banks
alike (``A_WEN`` 0.0019).

Bank 7 (``u_bankrd_3.u_sram_1``, bins 14 and 15) is read like the others,
but its outputs never change: in ``tests/cases/config.hex`` all 512 words of
bank 7 are zero, because the bench's spectra (``model/gen_cases.py``) end at
120 keV and the centres of bins 14 and 15 are 122 and 129 keV. These are the
reads that no bin needs in this workload.

How the power run prices a read, from ``macro0.lib`` and table 4: the
``A_CLK`` internal power is 68.90 pJ on the rising edge when ``A_MEN &
!A_WEN & A_REN`` (80.02 pJ for a write), 0 on the falling edge. The timer
averages the two edges and weights the energy with the probability of the
condition computed from the pins' duties as if they were independent:
34.45 pJ x 2.3998e8 /s x (0.0405 x 0.9981 x 0.0385) = 12.9 uW per bank.
The same formula over all of the bank's pins gives 45.1 uW of the 46.0 uW
internal power in the table (``A_CLK`` 15.3, ``A_BM`` 19.5 and ``A_DIN`` 10.0
uW: the memory port's mask and write data, which change with each access
that it makes). But ``A_REN`` at 1 implies ``A_MEN`` at 1 (``sdu_bankrd``
enables the SRAM for each read), so the read condition holds in 3.85% of
cycles, not 0.156%: priced once per read, 0.0385 x 120 MHz x 68.90 pJ =
0.319 mW per bank, 2.55 mW for the eight banks against 0.10 mW in the run.
The run's total would be about 33.1 mW priced that way. This is a weakness
of the power figure, not of this split; the target is measured with the
same run, so the savings below are given in its terms.

Fixes planned
-------------

Each fix is a clock gate through ``sdu_clock_gate`` (the kit's
``sg13g2_slgcp_1``) on registers that now load on the ungated clock, with
the load enables kept in the RTL so that D pins change as they do now. The
expected saving of a candidate is::

    (clock pin power + leaf share) x (1 - enable) - gates x 2.48 uW - new registers x 6.80 uW

- Clock pin power: each register's internal power less b x its D changes
  (table 5's fit); for registers whose D never changes, all of it.
- Leaf share: each register's share of the leaf buffer that drives it (the
  leaf's power divided by the clock pins it drives). With the gate, the
  tree builder puts these leaves behind it.
- Enable: the fraction of cycles in which the gate must pass the clock,
  from the activity of the register named; an upper bound where the sources
  are summed. Cost: the measured mean of the 11 existing gates (2.48 uW), and
  for an enable that must be delayed a cycle, a new register at 6.80 uW
  (an ungated register with its leaf share).
- Cross-check with the solver's gated registers, as measured: an ungated
  ``mu_w`` register uses 5.16 uW, a gated solver register 0.67 uW (clocked
  in 3.85% of cycles, with its data changes): gating ``mu_w`` off saves at
  least (5.16 - 0.67) x 256 = 1.15 mW in the registers, against 1.32 mW by
  the fit, which counts no data changes for ``mu_w``.

====================================== ===== ========================================== ======================================================= ======
candidate                              gates enable, fraction of cycles                 arithmetic (mW)                                         saving
====================================== ===== ========================================== ======================================================= ======
``mu_w``, 256 registers                16    0.00064: ``mu_w_write_strobe`` duty        (1.320 + 0.355) x 0.99936 - 16 x 0.00248                1.634
``mu_i``, 256 registers                16    0.00064: ``mu_i_write_strobe`` duty        (1.331 + 0.344) x 0.99936 - 16 x 0.00248                1.634
counters, 64                           2     0.01285: changes of bit 0 of each counter  (0.317 + 0.087) x 0.98715 - 2 x 0.00248                 0.394
clamp limits, 32                       2     0.00008: the two write strobes' duties     (0.165 + 0.047) x 0.99992 - 2 x 0.00248                 0.206
access, read value and response, 154   2     0.19081: ``access_active`` duty, plus      (0.770 + 0.206) x 0.80919 - 2 x 0.00248                 0.785
                                             one cycle for each access
bank capture registers, 512            8     0.03854: ``A_REN`` duty of each SRAM,      (2.343 + 0.850) x 0.96146 - 8 x 0.00248                 2.995
                                             delayed a cycle (8 new registers)          - 8 x 0.00680
result FIFO head and entries, 144      3     0.01285: results (``result_count[0]``)     (0.706 + 0.187) x 0.98715 - 3 x 0.00248                 0.874
AXI slave registers, 118               5     0.21773: rising edges of the channels'     (0.289 + 0.115) x 0.78227 - 5 x 0.00248                 0.304
                                             full flags, request and responses
input ray registers, 160               3     0.01285: ``accept_valid`` duty; the grid   (0.692 + 0.226) x 0.98715 - 3 x 0.00248                 0.893
                                             capture's delayed (1 new register)         - 0.00680
input start register, 96               1     0.01285: ``start_slot`` duties             (0.413 + 0.150) x 0.98715 - 0.00248                     0.554
all, 1,792 registers                   58                                                                                                       10.274
====================================== ===== ========================================== ======================================================= ======

Gates and enables by candidate:

- ``mu_w`` and ``mu_i``: one gate per 16-bit coefficient, enabled by its
  write (``mu_w_write_strobe`` and the index); the byte enables stay.
- The rest of ``u_regs``: a gate for each counter (``ray_accepted``,
  ``result_left``), one for each clamp limit (its write strobe), and two for
  the access stage, the decode strobes, the memory port fields, the read
  value and the response, enabled while an access runs (``request_valid |
  access_active``). Together 1.385 mW. The three status and control
  registers stay ungated.
- Bank capture registers: they load the SRAM output in every cycle, but a
  bank is read in one cycle of 16 in the lane's window and the lane uses the
  capture in the two cycles after. A gate per SRAM, enabled in the cycle
  after a read (the read enable delayed by one new register per SRAM),
  passes 3.85% of cycles.
- Result FIFO: a gate for the head and one for each body entry, enabled on
  a load of that entry; at most one load a result.
- AXI slave: gates on the holding registers of the two write channels and
  of the read address, and on the request and response registers, enabled
  on their channel's transfer.
- Input stage: gates on ``accept_data`` (enabled on an accepted ray, from
  ``ray_valid & ray_ready``), ``hold_data`` (``accept_valid``), the grid
  capture (``accept_valid`` delayed a cycle, one new register) and the start
  register (``start_load``). Together 1.447 mW.

SRAM reads that no bin needs: skipping the reads of a bank whose bins are
empty needs a register field that names such banks (the bank 7 case above
comes from the bench's spectra, not from the design). In the power run's
terms it saves about 0.03 mW: bank 7's read term, 12.9 uW, and the capture
gate of bank 7 then never opening, 0.0385 x (2.343 + 0.850) x 64 / 512 =
0.015 mW. Priced once per read it would save 0.32 mW. It changes the
register map, so it is listed and not counted.

Clock tree levels behind the gates: with the planned registers behind 58
gates, the tree above the leaves drives 58 gate clock pins where it now
drives 1,792 register clock pins. Only 6 cells above the leaves (0.079 mW)
drive planned registers alone; they would go behind a gate or go away. In
proportion to the clock pins driven, the planned registers' share of all
cells above the leaves, less one pin per new gate, times (1 - enable), is
1.439 mW. The saving there lies between these two figures and depends on
how the tree builder rebuilds the tree.

Total: 30.658 - 10.274 = 20.38 mW with the planned gates, 20.31 to 18.95
mW with the levels above, against the target of at most 27.0 mW, which asks
for 3.66 mW. The bank capture registers with ``mu_w`` and ``mu_i`` alone
save 2.995 + 1.634 + 1.634 = 6.26 mW (24.39 mW). With the SRAM reads
priced once per read (about 33.1 mW), those three give 26.8 mW and all the
planned gates 22.8 mW, so we plan all of them.

Not planned, with their figures: the sample pipe (3.61 mW; it takes new
data every cycle), the lane's operand selects and bank requests (0.33 mW;
they load every cycle by design), the spare registers (0.364 mW plus their
leaf share; they stay on the tree so that a metal-only change can use them
without a new clock connection), the bank read return (0.118 mW) and the
status and control registers (0.014 mW), which could join the access gate.

Fault cases
-----------

The script was seen to fail (exit 1) on each of these inputs, made in
``/var/cache/habu_sdu/analysis_017`` from the files above (``$P`` is
``build/signoff/release11-a``, ``$B`` the layout's results folder, each
command with the other inputs and the LEFs as in the command above; tabs
in the messages shown as spaces)::

    sed '1s/switching_w/switch_w/' $P/power/instances.tsv > bad_column.tsv
    FAIL: .../bad_column.tsv: no column ['switching_w']
    head -c 4000000 $P/power/instances.tsv > bad_cut.tsv
    FAIL: .../bad_cut.tsv: the last line has no line end: the file is cut off
    head -n 50000 $P/power/instances.tsv > bad_lines.tsv
    FAIL: instance _29917_ of the netlist is not in the power table
    awk -F'\t' -v OFS='\t' 'NR==60000{NF=5}1' $P/power/instances.tsv > bad_field.tsv
    FAIL: .../bad_field.tsv:60000: line not parsed: _40431_ sg13g2_inv_1 5.800606217576387e-8 ...
    : > bad_empty.tcl
    FAIL: .../bad_empty.tcl: empty file
    sed '5000s/{\(.*\) \(.*\)}/{\1}/' $P/activity/activity.tcl > bad_line.tcl
    FAIL: .../bad_line.tcl:5000: line not parsed: set "::so::activity(_31521_.Y)" {9.24907e+06}
    head -n 100000 $P/activity/activity.tcl > bad_tail.tcl
    FAIL: .../bad_tail.tcl: no activity lines, or the closing loop that applies them is missing
    head -n 3000 $P/power/clocks.log > bad_clocks.log
    FAIL: .../bad_clocks.log: no 'SCRIPT FINISHED' or no CLOCK line: the run did not end
    head -c 3000000 $B/6_final.v > bad_cut.v
    FAIL: .../bad_cut.v: the last line has no line end: the file is cut off
    (a netlist path that does not exist)
    FAIL: [Errno 2] No such file or directory: '.../missing.v'

Limits
------

- No power analysis ran: the savings are estimates from the power run's
  per-instance figures and activity. A layout with the gates and a new
  sign-off power run will measure them, with the new gates' enable logic
  (a few cells each, not counted here) and the rebuilt tree.
- The activity is the average of the whole simulation, 38% of which is the
  configuration load (AXI and ``u_regs`` busy, datapath idle); the enable
  fractions are of the same run, so the estimates hold for the figure that
  the target is measured on, not for traffic alone. Sign-off's simulation
  counts no glitches (a value counts once time has moved on).
- The attribution of combinational cells gives shared logic to one group,
  the nearest by vote.
- The clock pin power of a register comes from a fit over all ungated
  registers of its cell (rms 4.1 fJ of 40.3 fJ); it is applied to each
  register's own internal power, so that its state is kept.
- The leaf share assumes that a leaf's power divides evenly among its clock
  pins and that the planned registers get leaves of their own behind their
  gates; the levels above are given as a range.
- The new gates' enables must meet the gates' setup time at 120 MHz; those
  of ``accept_data`` and of the result counter and FIFO come through ports
  (``ray_valid``, ``res_ready``) and were not timed here.
- If synthesis turned a load enable into the gate and dropped it from the D
  path, D pins would change with the source data and the D part (b x D
  changes) would grow: the plan keeps the enables.
- The SRAM read pricing of the power run (see SRAMs) holds for the whole
  run's figure, 30.66 mW, and for the target's measurement alike.
