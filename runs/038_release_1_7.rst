Release 1.7: memory-port fields without reset, spare share check, both designs laid out again
=============================================================================================

Release 1.7 removes the asynchronous reset of the memory-port fields of
``sdu_regs`` (commit e9b80b6), which is shared by the base ``habu_sdu`` and
the derivative ``habu_sdu_1k``, adds the check of the 2% spare share
(commits f1793f9 and 85ea854), and lays both designs out again. The layouts
of the release are those of commit 1541eb7: the base's equal those of commit
83af8c1 (same routed DEF), the derivative's differ from commit 83af8c1's in
the last post-route round's wires only.

The reset defect and its test
-----------------------------

A reset that reached the memory-port fields (write flag, SRAM select, bank,
index, half) before ``mem_req`` could move a grid or bank write in progress
to another SRAM word, since the fields cleared to 0 while ``mem_req`` still
read 1 at the SRAMs' edge. The fields now have no reset and their clock
gate's test enable is ``scan_en`` alone. They, ``mem_req`` and the unreset
write data and strobes are the only registers that drive SRAM pins during a
write in either design (``sdu_bankrd``, ``sdu_bankrd_1k`` and the grid port
of ``sdu_input`` read nothing else during a write).

``tests/reset_load/reset_load_tb.sv`` (``tests/run reset-load`` and
``reset-load-fourstate``, commit 3d0673d) loads all 8,448 memory words,
asserts ``rst_n`` between the edge on which ``mem_req`` rises and the SRAMs'
edge of a grid write (GRID[5]) and of a bank write (bank 7, channel 511,
half 1) while it holds ``mem_req`` and ``mem_write`` over that edge, and
reads every word back. On the mended RTL all four Verilator runs (both
designs, both steppings) compared 25,344 of 25,344 words with no mismatch,
and the four-state runs passed as well. With
``tests/cases/reset_load_fault_memory_fields_reset.patch`` (the reset put
back) the bench fails in both designs::

    ERROR: case A (GRID[5] write): bank 0 channel 0 half 0 (address 8000, SRAM u_bankrd_0.u_sram_0 word 0 bits 31:0) read a5a5a5a3, expected 1000dde6

and case B reads ``c3c35a5c``, the bank write's data, at the same word.

The spare share
---------------

``scripts/check_floorplan.tcl`` fails when spare cells are under 2% of the
cell area (fillers and decaps left out), and ``flow/floorplan/spares.tcl``
stops when its clusters are under 2% at placement. ``make floorplan-faults``
has the fault ``spare_share``, which removes the cells of every odd-numbered
cluster. Its first run missed: the removed spare flops broke the chains, and
the twenty printed spare items were all chain items. The share is now
checked first among the spare items (commit 85ea854), and the fault fails
with ``spares: spare cells are 1.08% of the cell area, under 2%``. On the
released layouts the check reads 2.10% (base, 73 clusters) and 2.21%
(derivative, 75 clusters).

First layouts, commit f1793f9
-----------------------------

``make synth final synth-b eco`` for each design (14 minutes each, side by
side). The new netlists have 32,892 cells in the base and 32,153 in the
derivative by sign-off's count, against 31,971 and 31,530 on the layouts of
release 1.6. The flow's extraction gave setup +0.208 ns (base, 7.142 ns)
and +0.450 ns (derivative, 8.333 ns), hold +0.072 and +0.081 ns, and an
overflow after the last repair of 1 and 3 tracks. ``make clock_report`` at
the slow corner missed two targets:

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Figure
     - Base
     - Derivative
   * - spread at the registers (0.15 ns)
     - 0.188 ns
     - 0.147 ns (sign-off 0.159 ns)
   * - clock pins over 0.15 ns (0)
     - 2: the inputs of the west column's upper and lower level-3 buffers,
       0.206 and 0.201 ns
     - 1: the input of bank B3's SRAM clock buffer, 0.168 ns

The derivative's release runs of that commit (``build/release17``) failed on
``record`` alone (sign-off power, synthesis cells and excepted endpoints
more than 2% from release 1.6's figures) and were stopped before the base's.

Causes, read from the layouts:

- The tree builder gave the west column's upper and lower level-3 buffers
  one buf_16 beside the column's level-2 buffer, some 450 um east of them,
  and that net ran to both; each level-3 buffer with a driver of its own
  read under 0.14 ns.
- The routed balance resizes only buffers. The registers of the result
  buffer's two entry gates hung on the band's south-east level-3 net
  directly, with buf_8 and buf_4 below the gate at the slew limit, and read
  1.49 to 1.54 ns against a window from 1.59 ns. In the derivative a gate
  and a leaf group of the band's north quadrants lay as early (86 registers
  outside the window after four rounds).
- The SRAM clock script limits its branch's slew to 0.14 ns on the flow's
  estimate, and notes that extraction reads up to 1.45 times that: B3's
  branch (a buf_8 at the band's south-east buffer and a buf_1 838 um away)
  read 0.168 ns.

The clock tree, commits 83af8c1 and 1541eb7
-------------------------------------------

- After the tree builder, each level-3 buffer gets a driver of its own: a
  copy of a builder buffer that drives two of them, at its place
  (``top_split_level3_drivers`` in ``flow/clock/clock_top.tcl``; one copy in
  the base, two in the derivative).
- The routed balance (``flow/clock/balance_tree.tcl``) puts a delay buffer
  (buf_1, buf_2 or buf_4, the one that lowers the window violation most)
  ahead of the top cell of a branch whose registers all lie below the window
  (7 in the base, 8 in the derivative, all in the first round). A tree
  buffer whose input slew is over 0.14 ns steps down to a size that brings
  it under, and no size that raises its input slew over 0.14 ns stays: in
  the first trial of these changes a buf_8 under a coefficient byte's clock
  gate read 0.154 ns at its input, and 0.153 ns at the gate's output.
- The SRAM clock branches are built to 0.10 ns on the estimate (0.15 ns
  divided by 1.45).
- The post-route ECO routes again, with their nets, the violations that a
  round's detailed route leaves, up to three times, and stops if any is
  left: the derivative's last round had left one Metal1 spacing violation at
  a held-set flop (sign-off's ``routing`` check failed on it in the record
  run), and two tries cleared it. The base's DEF is unchanged by this.

Result on the released layouts, ``make clock_report``, slow corner:

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - Base
     - Derivative
   * - spread at the registers
     - 0.097 ns
     - 0.100 ns
   * - largest clock-pin slew
     - 0.130 ns (0 over 0.15 ns)
     - 0.127 ns (0 over 0.15 ns)
   * - SRAM clock lead over its capture registers
     - 0.571 to 0.611 ns
     - 0.538 to 0.640 ns
   * - flow's extracted setup, hold
     - +0.179 ns (7.142 ns), +0.083 ns
     - +0.424 ns (8.333 ns), +0.080 ns

``tools/repair_buffers.tcl`` stopped on these layouts (two post-CTS setup
repair passes in the base's log, and the new clock cells under no known
step); it now sums the passes and counts the new cells as clock cells of
their own steps (commit 94c7321). It counts 3,054 repair buffers in the base
and 2,849 in the derivative.

Stepping B's proofs
-------------------

``make final-checks`` on the base of commit 83af8c1 failed on the project's
two proofs of stepping B, both ``INCONCLUSIVE`` at their 1,800 s budget:
``synth-b-equivalence`` (29 bits of ``jac_bot_w_s6`` undecided) and
``eco-equivalence`` (52 to 57 bits of ``jac_top_w_s6`` and ``jac_bot_w_s6``).
Run again alone, each ended the same way. Stepping B's synthesis of this
netlist builds all four stage-6 Jacobian multiplies otherwise than the base
(their cones' cell counts differ), where release 1.5's built two otherwise,
and ``eco/base_cones.txt`` took only those two from the base. It now takes
all four (commit bddc1c0).

Record runs
-----------

``signoff run NAME.toml [-D variant=b] --only
size,bench,placement,routing,slack,power,exceptions,sdc,constrained,record
--record`` for each of the six configurations (``build/record17``) wrote the
102 figures of ``runs/signoff.csv`` (commit 39a506e); each equals its run's
``report.json`` to six significant digits. The base's four were run twice:
the first run's rows were lost when the file was taken back to its
committed state before the derivative's new record.

Release runs
------------

``signoff run signoff/NAME.toml [-D variant=b] --release`` at commit
39a506e, two at a time with ``-j 7`` (the base's 140 MHz pair with ``-j 5``,
side by side with its 120 MHz pair), ``lock`` compared with the locked
files, in ``build/release17c`` (run 47):

.. list-table::
   :header-rows: 1
   :widths: 16 30 10 10 10 12 12

   * - Configuration
     - Verdict
     - Setup (ns)
     - Hold (ns)
     - Skew (ns)
     - Sign-off power (mW)
     - IR drop, worse rail
   * - ``habu_sdu_1k-a``
     - PASS, 30 checks passed; N/A: frozen, rebuilt, levels, faults
     - +0.214
     - +0.072
     - 0.109
     - 25.569
     - 0.205%
   * - ``habu_sdu_1k-b``
     - PASS, 31 checks passed; N/A: rebuilt, levels, faults
     - +0.212
     - +0.072
     - 0.109
     - 25.570
     - 0.205%
   * - ``habu_sdu-a``
     - PASS, 30 checks passed; N/A: frozen, rebuilt, levels, faults
     - +1.366
     - +0.081
     - 0.113
     - 26.498
     - 0.281%
   * - ``habu_sdu-b``
     - PASS, 31 checks passed; N/A: rebuilt, levels, faults
     - +1.366
     - +0.081
     - 0.113
     - 26.500
     - 0.281%
   * - ``habu_sdu_140-a``
     - PASS, 30 checks passed; N/A: frozen, rebuilt, levels, faults
     - +0.175
     - +0.081
     - 0.113
     - 30.914
     - 0.328%
   * - ``habu_sdu_140-b``
     - PASS, 31 checks passed; N/A: rebuilt, levels, faults
     - +0.175
     - +0.081
     - 0.113
     - 30.916
     - 0.328%

Every configuration gives ``SIGNOFF PASS`` with nothing open or pending; N/A
are ``frozen`` on the base steppings (no start layout), ``rebuilt``,
``levels`` (one flat level) and ``faults`` (no fault list). The skew column
is sign-off's figure; the project's clock report reads 0.097 ns (base) and
0.100 ns (derivative). The base's worst setup path is an SRAM read of bank
B3 into its held set; the derivative's is the memory port's read-back, from
bank 0's weight slot register to the register block's read value. Sign-off's
``equiv`` check proves stepping B's layout equal to its sign-off netlist in
both designs (4,463 of 4,463 registers). Its mutant check catches 26 of 30
and 19 of 20 control mutants on the base steppings and 28 of 30 and 20 of 20
on stepping B; survivor 2 (``res_magnitude[15]`` stuck at 1) is the mutant
that ``make mutant-equivalence`` proves equivalent, and the others are
release 1.6's (the ill-conditioned flag's, and one gate clock inverted,
caught by the scan flush). ``rtl`` rests 513 to 533 compare points of the
stage-6 Jacobian products on random runs, as before.

Sign-off report excerpts
------------------------

habu_sdu_140-a, build/release17c/habu_sdu_140-a/report.json:

::

    slack    PASS setup/func/slow_1p08V_125C: 0.17478 ns (at least 0), u_bankrd_3.u_sram_1.u_macro/A_DOUT[28] to u_bankrd_3.g_side[1].g_lane[0].g_set[0].g_half[0].value[28]$_DFF_P_/D
    slack    PASS hold/func/fast_1p32V_m40C: 0.081324 ns (at least 0), smp_in[2] to u_smp_pipe.smp_stage1[2]$_DFF_P_/D
    clocks   PASS port_skew/func/slow_1p08V_125C/clk_core: 0.046602 ns (at most 0.5), u_output.head[22]$_DFFE_PP_/CLK at 1.509, mean 1.556; 0 of 361 port registers over
    clocks   PASS port_skew/func/slow_1p08V_125C/clk_cfg: 0.014711 ns (at most 0.5), u_axil.write_data[28]$_DFFE_PP_/CLK at 1.606, mean 1.621; 0 of 107 port registers over
    clocks   PASS slew/func/typ_1p20V_25C: 80.889 ps (at most 150), u_solver.num_w_s11[1]$_DFF_P_/CLK; 0 of 4530 pins over
    routing  PASS opens: 0 of 38749 signal nets open
    routing  PASS rules: 0 violations
    routing  PASS shorts: 0 shorts
    drc      PASS deck: ran 590 KLayout rules; markers in /var/cache/habu_sdu/build/release17c/habu_sdu_140-a/drc
    lvs      PASS macro/RM_IHPSG13_1P_512x64_c2_bm_bist: 0 faults at the macro's edge
    lvs      PASS macro/RM_IHPSG13_1P_256x32_c2_bm_bist: 0 faults at the macro's edge
    lvs      PASS opens: 0 opens
    lvs      PASS shorts: 0 shorts
    lvs      PASS top/habu_sdu: compared 92956 instances, 39481 nets and 451 ports
    antenna  PASS nets: 0 nets break an antenna rule
    ir       PASS drop/VDD: 0.32783 % (at most 3), 3.93 mV at clkbuf_leaf_5_clk_core_band_southwest9427 (1091, 419.127)
    ir       PASS drop/VSS: 0.21525 % (at most 3), 2.58 mV at _55276_ (1139.04, 559.146)
    equiv    PASS registers: 4457 of 4457 registers' next states proved equal to the synthesised netlist
    mutants  PASS all: 86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent, 2 set aside); see /var/cache/habu_sdu/build/release17c/habu_sdu_140-a/mutants/mut
    mutants  PASS control: 95 % (at least 70), 19 of 20 caught (0 others proved equivalent, 1 set aside); see /var/cache/habu_sdu/build/release17c/habu_sdu_140-a/mutants/mutants
    goals    PASS bench_mrays_per_s: 2.913 (at least 2.9)
    goals    PASS bench_max_latency_cycles: 105 (at most 110)
    goals    PASS die_area_um2/min: 2.5207e+06 (at least 2.49e+06)
    goals    PASS die_area_um2/max: 2.5207e+06 (at most 2.535e+06)
    lock     PASS files: 0 of 4 locked files are missing or changed
    lock     PASS pending: 0 pending rows are not on the locked list
    lock     PASS limits: 0 locked limits files of this name are not included
    record   PASS listed: 0 figures are not in runs/signoff.csv (--record writes them)
    record   PASS measured: 0 recorded figures were not measured
    figures  clock_skew_ns=0.113 setup_slack_ns=0.175 hold_slack_ns=0.081 power_mw=30.914 ir_drop_pct=0.328
    SIGNOFF PASS habu_sdu_140-a


habu_sdu_1k-a, build/release17c/habu_sdu_1k-a/report.json:

::

    slack    PASS setup/func/slow_1p08V_125C: 0.21411 ns (at least 0), u_bankrd_0.g_weight[0].slot$_DFFE_PP0P_/Q to u_regs.read_value[18]$_DFF_PP0_/D
    slack    PASS hold/func/fast_1p32V_m40C: 0.071989 ns (at least 0), ray_data[1] to u_input.accept_data[1]$_DFF_P_/D
    clocks   PASS port_skew/func/slow_1p08V_125C/clk_core: 0.046259 ns (at most 0.5), u_smp_pipe.smp_stage2[60]$_DFF_P_/CLK at 1.508, mean 1.554; 0 of 363 port registers over
    clocks   PASS port_skew/func/slow_1p08V_125C/clk_cfg: 0.056203 ns (at most 0.5), u_reset_sync_cfg.release_stage1$_DFF_PN0_/CLK at 1.545, mean 1.602; 0 of 107 port registers over
    clocks   PASS slew/func/typ_1p20V_25C: 83.233 ps (at most 150), u_bankrd_0.half_stage2$_DFF_P_/CLK; 0 of 4532 pins over
    routing  PASS opens: 0 of 37090 signal nets open
    routing  PASS rules: 0 violations
    routing  PASS shorts: 0 shorts
    drc      PASS deck: ran 590 KLayout rules; markers in /var/cache/habu_sdu/build/release17c/habu_sdu_1k-a/drc
    lvs      PASS macro/RM_IHPSG13_1P_1024x64_c2_bm_bist: 0 faults at the macro's edge
    lvs      PASS macro/RM_IHPSG13_1P_256x32_c2_bm_bist: 0 faults at the macro's edge
    lvs      PASS opens: 0 opens
    lvs      PASS shorts: 0 shorts
    lvs      PASS top/habu_sdu: compared 91372 instances, 37842 nets and 451 ports
    antenna  PASS nets: 0 nets break an antenna rule
    ir       PASS drop/VDD: 0.20475 % (at most 3), 2.46 mV at _52165_ (1346.51, 404.798)
    ir       PASS drop/VSS: 0.17275 % (at most 3), 2.07 mV at hold9245 (19.265, 234.143)
    equiv    PASS registers: 4457 of 4457 registers' next states proved equal to the synthesised netlist
    mutants  PASS all: 86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent, 2 set aside); see /var/cache/habu_sdu/build/release17c/habu_sdu_1k-a/mutants/muta
    mutants  PASS control: 95 % (at least 70), 19 of 20 caught (0 others proved equivalent, 1 set aside); see /var/cache/habu_sdu/build/release17c/habu_sdu_1k-a/mutants/mutants.
    goals    PASS bench_mrays_per_s: 2.496 (at least 2.05)
    goals    PASS bench_max_latency_cycles: 105 (at most 110)
    goals    PASS die_area_um2/min: 2.3375e+06 (at least 2.225e+06)
    goals    PASS die_area_um2/max: 2.3375e+06 (at most 2.427e+06)
    lock     PASS files: 0 of 4 locked files are missing or changed
    lock     PASS pending: 0 pending rows are not on the locked list
    lock     PASS limits: 0 locked limits files of this name are not included
    record   PASS listed: 0 figures are not in runs/signoff.csv (--record writes them)
    record   PASS measured: 0 recorded figures were not measured
    figures  clock_skew_ns=0.109 setup_slack_ns=0.214 hold_slack_ns=0.072 power_mw=25.569 ir_drop_pct=0.205
    SIGNOFF PASS habu_sdu_1k-a

Congestion after the last global-route repair (``make DESIGN=habu_sdu_1k
build/habu_sdu_1k/flow/reports/route_demand.txt``, the router's overflow
report by region): one entry in the band's south third and one in the east
column's channels, 2 in all. The base's router wrote no overflow report
after its last repair; its log gives 1 track on one gcell edge.

Hand-off power
--------------

``make handoff-power POWER_SIGNOFF_PREFIX=build/release17c/`` and the same
with ``DESIGN=habu_sdu_1k`` wrote release 1.7's rows of ``runs/power.csv``
from the release runs' power checks (each run's priced SRAM terms agree with
sign-off's own engine within 0.004%, ``check_priced_terms: PASS``):

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Configuration
     - sign-off, windowed
     - SRAM accesses, counted
     - hand-off
     - target
   * - habu_sdu-a
     - 26.498 mW
     - 1.441 mW
     - 27.909 mW
     - 28.29 mW (-8% of 30.747)
   * - habu_sdu-b
     - 26.500 mW
     - 1.441 mW
     - 27.911 mW
     - 1% of a
   * - habu_sdu_140-a
     - 30.914 mW
     - 1.681 mW
     - 32.560 mW
     - 33.00 mW (-8% of 35.872)
   * - habu_sdu_140-b
     - 30.916 mW
     - 1.681 mW
     - 32.562 mW
     - 1% of a
   * - habu_sdu_1k-a
     - 25.569 mW
     - 1.898 mW
     - 27.389 mW
     - 28.82 mW
   * - habu_sdu_1k-b
     - 25.570 mW
     - 1.898 mW
     - 27.391 mW
     - 1% of a

The base's hand-off power is 9.2% under release 1.4's at both grades, and
1.2% under release 1.5's (28.253 and 32.962 mW).

Own checks
----------

- ``make floorplan-faults``: the base's 15 faults and the derivative's 22
  each fail their check with the expected item (the new ``spare_share``
  among them).
- ``make final-checks`` on the base of commit 83af8c1: the floorplan,
  utilization (51.9%, band 60.1%), band share (0.38%), clock report, scan
  flush, four-state reset check and equivalence of the synthesized and
  placed netlists with the RTL pass; ``eco-equivalence`` and
  ``synth-b-equivalence`` end ``INCONCLUSIVE``, as above, so the target
  fails. With all four products transplanted (commit bddc1c0),
  ``synth-b-equivalence`` still left 27 bits of ``jac_top_w_s6`` and
  ``jac_bot_w_s6`` undecided at 1,800 s, and ``eco-equivalence`` with
  stepping B's synthesis stages added to its hints (a trial outside the
  Makefile) 52 bits.
- ``make DESIGN=habu_sdu_1k final-checks`` on the layouts of commit
  1541eb7: everything passes but ``synth-b-equivalence`` (27 bits of
  ``jac_bot_w_s6`` undecided at 1,800 s); its ``eco-equivalence`` ends
  ``EQUIVALENT``.
- ``make base-identity-compare`` passes on this checkout's build against the
  new reference. ``make base-identity`` (a rebuild in a clone) was not run.
- ``make signoff`` was not run in a fresh clone for this release; with the
  proofs above it would end with exit status 1.
- ``make mutant-equivalence`` at commit cebd453 passes (exit 0):
  ``res_magnitude_15`` is proved equivalent to the unchanged RTL, and the
  control ``res_magnitude_20`` is found to differ (43 points).

Fresh clone and CI
------------------

``.ci/run`` in a fresh clone of commit 73993d6, with HOME unset: its
``tests/run`` gave 116 passed, 0 failed (the new ``reset-load`` parts among
them, every run comparing 25,344 words with no mismatch, and both fault
runs failing as expected), and sign-off's function checks of the base's two
grades passed (``SIGNOFF PARTIAL``, as an ``--only`` run is). The rest of
``make ci`` (the derivative's function checks, both designs' placement,
early sign-off, floorplan checks and equivalence) had not ended when this
record was written.
