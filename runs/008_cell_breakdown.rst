Cells by unit and block at synthesis, release 1.0
=================================================

The release 1.0 netlist, from the synthesis of commit 7029d35
(``build/synth_1_0/habu_sdu.v``, sha256 ``f339753a51a4...``; the input
checksums recorded beside it match ``rtl/``, the constraints and the synthesis
script of that commit), broken down by ``scripts/cell_breakdown.py``. Command,
in the repository (2.3 s, exit 0)::

    python3 scripts/cell_breakdown.py /var/cache/habu_sdu/build/synth_1_0/habu_sdu.v \
      $FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
      $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
      $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
      --counts /var/cache/habu_sdu/build/synth_1_0/cell_counts.txt

Areas are the Liberty areas of the slow corner, the SRAMs' from the kit's
SRAM Liberty files that ``flow/config.mk`` names.

Method
------

The script reads every statement of the netlist (ports, wires, instances and
their pin connections) and the Liberty files, and classes each cell by its
Liberty description: register, clock gate, tie, buffer, inverter, other logic,
SRAM macro.

- Registers and SRAMs go by name. Their group is the instance name less its
  bit index and cell suffix (``u_lane_0.sum_top[3]$_DFF_P_`` is group
  ``u_lane_0.sum_top``), and the table ``BLOCKS`` in the script maps group
  names to unit and block. Clock gates and ties are found by their Liberty
  function; the stepping tie and the ill-flag gate go by their names.
- Each combinational cell, buffers and inverters included, goes to the
  **nearest group downstream**: the walk runs backwards from the data pins of
  every register, clock gate and SRAM and from every output port, through
  combinational cells only, and stops at any register, clock gate, SRAM, tie
  or input port. Nearest is the fewest cells on the path to the data pin; where
  groups tie at that depth, the group whose name sorts first wins.
- Stage 16 of the solver holds no register: it is combinational from the
  stage-15 registers into the lane's slot estimate registers (``upd_tw``,
  ``upd_ti`` and the clamp flags). A cell in the combinational fan-out of
  ``u_solver.product_w_s15``, ``product_i_s15`` or ``scale_shift_s15`` that is
  not also in the fan-out of the start registers (``u_input.start_*``) counts
  as stage 16, whatever its nearest group: 1,385 cells. The 84 cells that are
  in both fan-outs, the start-or-update load selects, stay with the slot
  registers.
- Three cells reach only reset pins (the reset synchronizers' test-mode
  bypass and the AND of the two resets); they count with the reset
  synchronizers.

Checks, all in the script: every line is parsed and the instance headers
counted by a second, simpler pattern agree with the statements parsed (46,315);
every cell and pin is in the Liberty; every loaded net has one driver; no
combinational loop; every instance has a block and every group name matches a
pattern; the blocks add up to the netlist totals exactly (areas summed as
decimals); the class counts equal ``cell_counts.txt`` (9 macros, 3,955
registers, 11 clock gates, 11 ties, 1,730 buffers, 4,644 inverters, 35,955
other). Its area, 1,847,485.3 um2, differs from the Liberty sum,
1,847,485.2414 um2, by 0.02 um2, because the synthesis report sums in floating
point (``sg13g2_a22oi_1``: 6,133 x 10.8486 = 66,534.4638, reported
66,534.466); the script allows 0.1 um2 there. The same command with the
netlist replaced by a bad copy exits 1:

- cut after line 300,000 (``head -n 300000`` into ``/tmp``):
  ``FAIL: no endmodule: the netlist is cut off``
- cut after 3,000,000 bytes, inside an instance (``head -c``):
  ``FAIL: line 154421: statement not closed (file ends)``
- register ``u_lane_0.sum_top[3]`` renamed ``total_top[3]``:
  ``FAIL: 8 names match no block, such as ['u_lane_0.total_top[3]$_DFF_P_',
  '_46633_ (group u_lane_0.total_top)', ...``
- one inverter deleted: ``FAIL: net _10040_ has loads and no driver``

Table
-----

As printed by the command above. Shares are of the 46,306 standard cells and
their 597,177.5 um2; the SRAMs are listed apart. ``regs``, ``bufs`` and
``invs`` are the registers, buffers and inverters within each row's cells::

    Netlist /var/cache/habu_sdu/build/synth_1_0/habu_sdu.v: module habu_sdu, 46315 instances, area 1847485.241 um2

    unit / block                                cells     %   area um2     %  regs  bufs  invs
    ------------------------------------------------------------------------------------------
    sdu_lane                                    21458  46.3   247376.3  41.4  1047   854  1803
      Jacobian multiplies (stage 6)              8577  18.5    89085.9  14.9   192   229   835
      weight multiplies (stage 5)                4374   9.4    44301.0   7.4    64   161   363
      accumulators (stage 7)                     1649   3.6    24853.2   4.2   222    52    49
      argument multiplies (stage 0)              2357   5.1    24241.7   4.1    46    15   262
      slot registers                              722   1.6    14761.1   2.5   204    64    96
      exp2 stage 3: interpolation multiply       1228   2.7    14453.8   2.4    68    38    91
      coefficient selects                         962   2.1    12745.0   2.1    64   153     2
      exp2 stage 2: table read                    416   0.9     6835.4   1.1    79    30    31
      weight select (weight_pair)                 475   1.0     6620.4   1.1    32    77     5
      exp2 stage 4: subtract and shift            506   1.1     5905.0   1.0    33    32    52
      exp2 stage 1: attenuation sum               121   0.3     2180.5   0.4    24     0     1
      schedule, bank requests                      70   0.2     1384.2   0.2    19     3    16
      ill gate (kit cell)                           1   0.0        9.1   0.0     0     0     0
    sdu_solver                                  18091  39.1   206237.4  34.5   868   348  1801
      stage 9: multiplies                        8593  18.6    90913.9  15.2   228   139   897
      stage 15: step multiplies                  2931   6.3    31306.4   5.2    81   105   226
      stage 8: residuals                         1226   2.6    13262.9   2.2    42     0   139
      stage 16: denormalize, subtract, clamp     1385   3.0    12706.7   2.1     0     0   196
      stage 11: normalization                    1024   2.2    12661.8   2.1    76    58    83
      stage 10: subtracts                         677   1.5    11950.2   2.0   123     0    51
      stage 8: Jacobian normalizer                983   2.1    11899.9   2.0    78    16   123
      stage 13: interpolation multiply            669   1.4     9425.2   1.6    78    14    45
      stage 12: reciprocal table                  464   1.0     7821.4   1.3    89    16    32
      stage 14: subtract                          131   0.3     3897.0   0.7    65     0     9
      stage valids                                  8   0.0      391.9   0.1     8     0     0
    sdu_regs                                     3790   8.2    65793.4  11.0   765   350   640
      coefficients mu_w, mu_i                    1853   4.0    36185.9   6.1   512   142   479
      read data and response                     1294   2.8    15702.4   2.6    66   165    83
      access and memory port                      254   0.5     5581.9   0.9    72    29    35
      counters                                    196   0.4     4610.4   0.8    64     0     1
      limits, control, status                     131   0.3     2555.2   0.4    35    13    39
      decodes and strobes                          62   0.1     1157.6   0.2    16     1     3
    sdu_bankrd                                    819   1.8    28563.3   4.8   536    33   118
      capture registers                           512   1.1    25082.3   4.2   512     0     0
      SRAM address and write drivers              258   0.6     2100.3   0.4     0    32   117
      read control                                 49   0.1     1380.8   0.2    24     1     1
    sdu_input                                     766   1.7    17637.1   3.0   271    55   143
      admission, credits, ray registers           312   0.7     8094.0   1.4   134    19    61
      start register                              331   0.7     6890.7   1.2    98    30    64
      grid read, coarse log2                      105   0.2     2287.8   0.4    34     4    14
      window counter                               18   0.0      364.7   0.1     5     2     4
    sdu_output                                    718   1.6    12488.4   2.1   150    52    76
      result FIFO                                 718   1.6    12488.4   2.1   150    52    76
    sdu_smp_pipe                                  192   0.4     9405.8   1.6   192     0     0
      pass-through stages                         192   0.4     9405.8   1.6   192     0     0
    sdu_axil                                      435   0.9     8937.1   1.5   122    37    63
      AXI4-Lite slave                             435   0.9     8937.1   1.5   122    37    63
    top level                                      37   0.1      738.4   0.1     4     1     0
      clock gates                                  19   0.0      417.3   0.1     0     1     0
      reset synchronizers                           7   0.0      241.3   0.0     4     0     0
      tie cells                                    10   0.0       72.6   0.0     0     0     0
      stepping tie (kit cell)                       1   0.0        7.3   0.0     0     0     0
    ------------------------------------------------------------------------------------------
    standard cells                              46306 100.0   597177.5 100.0  3955  1730  4644
    SRAM macros, sdu_bankrd                         8        1200819.2
    SRAM macros, sdu_input                          1          49488.5
    all instances                               46315        1847485.2

    categories: buffer 1730, clock_gate 11, inverter 4644, logic 35955, macro 9, register 3955, tie 11
    combinational cells 42329: by name 1, nearest group from data pins 40940, reaching only clock, reset or test pins 3, stage 16 rule 1385
    of those by nearest group: 450 cells (4237.8 um2) lie in the data cones of more than one block; 149 cells (1544.0 um2) have groups of more than one block at the nearest depth, decided by name
    category counts checked against /var/cache/habu_sdu/build/synth_1_0/cell_counts.txt
    PASS: blocks add up to 46315 instances and 1847485.241 um2

Where the cells are
-------------------

- Lane and solver hold 39,549 of the 46,306 standard cells (85%) and 76% of
  the area. The multiplies alone (lane stages 0, 5 and 6 and the exp2
  interpolation, solver stages 9, 13 and 15) are 28,729 cells (62%) and
  303,728 um2 (51%).
- The two largest blocks are multiplier arrays of equal size: the solver's
  stage 9, six 18 x 18 products, 8,593 cells and 15.2% of the area, and the
  lane's Jacobian multiplies, four 32 x 16 products, 8,577 cells and 14.9%.
  Next come the lane's weight multiplies (16 x 33, two of them; 4,374 cells,
  7.4%), the solver's step multiplies (stage 15; 2,931, 5.2%), the
  accumulators (1,649, 4.2%) and the argument multiplies (2,357, 4.1%).
- The exponential (exp2 stages 1 to 4) is 2,271 cells and 29,375 um2 (4.9%),
  most of it the interpolation multiply. Stage 16 is 1,385 cells (2.1%).
- ``sdu_regs`` is 11.0% of the area: the 512 coefficient registers with their
  write selects (1,853 cells, 6.1%) and the read data select (1,294, 2.6%).
  The 512 capture registers of the banks are 4.2%, the 192 pass-through
  registers 1.6%. Input, output and AXI units are 1.5% to 3.0% each.
- Buffers (1,730): lane 854, mostly in the Jacobian and weight multiplies
  and the coefficient selects (543); registers unit 350; solver 348.
  Inverters (4,644): lane 1,803 and solver 1,801, 1,732 of them in stage 9
  and the Jacobian multiplies.
- The SRAMs (9) are 1,250,307.7 um2, 68% of all cell area.

Limits
------

- The rule counts logic at the register it feeds. So the lane's result select
  (the slot fields of the active slot) counts in the result FIFO, the lane's
  hand-off valid in the clock gates row (it is the enable of the solver's
  stage-8 gate), and the select of the estimate that the solver updates in
  the slot registers. 450 cells (4,238 um2, 0.7% of the area) lie in the data
  cones of more than one block, so another rule for shared logic could move
  at most these between blocks; 149 of them (1,544 um2) had groups of
  more than one block at the nearest depth and went by name.
- The clock gate row holds the 11 gates (3 in the lane, 8 in the solver) and
  the 8 cells of their enables.
- The synthesis netlist holds no spare cells, so the table has no spare row:
  the spare cells are added in the layout, as are its buffers. These figures
  are the synthesis netlist's, not the layout's.
