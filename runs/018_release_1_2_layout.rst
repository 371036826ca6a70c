Release 1.2 layout: clock gates, planned trees and the register block out of the band
=====================================================================================

Release 1.2 keeps release 1.1's function, ports, register map, schedule and
latency, with clock gates on the registers that seldom load, planned
distribution trees, and a floorplan that moves the register block out of the
centre band. The RTL is that of commit 77c2dfc (RTL freeze 1.2). The layouts
are those of commit 11587af (``make final``, then ``make eco`` for stepping
B). Both steppings had whole sign-off runs with ``--record``, side by side
with 7 jobs each (about 13 min)::

    signoff run signoff/habu_sdu.toml --record --out build/signoff/rec12-a -j 7
    signoff run signoff/habu_sdu.toml -D variant=b --record --out build/signoff/rec12-b -j 7

    SIGNOFF OPEN habu_sdu-a (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF OPEN habu_sdu-b (not signed off): 29 passed; open: goals; not applicable: rebuilt, levels, faults, record

The one open item is the pending row ``habu_sdu:goals:die_area_um2/min``. The
outline at 52% of 575,500 um2 of final cells is 2199.96 x 1099.98 um
(2,419,912 um2), and the locked band of 2,437,000 to 2,483,000 um2 holds 51%
to 53% of release 1.1's 593,566 um2. ``runs/signoff.csv`` now holds these
runs' figures. No release run was made, because the lock must move first.

Targets
-------

Figures of the base from run ``rec12-a`` unless the row names another source.

=============================================== ================ ================ =====================
item                                            1.1 (42d0bd4)    1.2 (11587af)    target
=============================================== ================ ================ =====================
power, sign-off, bench workload                 30.66 mW         21.14 mW         at most 27.0
stepping B's power                              30.66 mW         21.14 mW         within 1%
global-route overflow after the last repair     181 tracks       22 tracks        0 (missed)
repair buffers (``tools/repair_buffers.tcl``)   5,764            3,323            at most 4,500
planned tree cells (same script)                --               1,052            --
lane and solver area outside the band           9.75%            1.37%            at most 2%
setup, func, slow                               +0.799 ns        +0.632 ns        at least +0.60
hold, fast                                      +0.071 ns        +0.087 ns        at least +0.05
shift setup, slow                               +4.615 ns        +5.172 ns        met
shift setup, paths from ``scan_en``             untimed          +19.78 ns        met
centre band density (own limit)                 62.7%            66.1%            at most 65% (missed)
die                                             2,453,290 um2    2,419,912 um2    locked band (pending)
=============================================== ================ ================ =====================

The band share counts placed area of lane and solver outside the band
between the columns, channels included (``scripts/band_share.tcl``; runs/016
gave 8% for the rows below the columns alone). The overflow is the flow's
figure after the last global-route repair (``GRT-9010``). Stepping B: setup
+0.635 ns, hold +0.087 ns, 21.145 mW, ``frozen`` 7 of 7, ECO of 11 spare
gates and 1 spare flop.

RTL: clock gates
----------------

Run 19 (``runs/017_power_split_1_1.rst``) found 2,176 registers on the
ungated clocks, using 11.24 mW, most of them loading in under 1% of cycles.
Commit 77c2dfc puts 99 ``sdu_clock_gate`` instances in front of them (110
gates in all): a gate a byte of the coefficient registers and clamp limits, a
gate a half word of each bank's capture register with a registered read
enable, the grid capture register, the input stage's accept, hold and start
registers, the result FIFO's body entries, the register block's access,
memory-port, ray-count and response registers, and the AXI request and read
data. Every enable comes from registers, none from a port. The result FIFO's
head, ``RESULT_COUNT`` and the AXI holding registers stay ungated, because
their enables come from ``res_ready`` and the AXI valid inputs in the same
cycle.

The first version failed the bench's reset tests in Verilator
(``WATER_MAX`` read 0 after reset) and in the two-state random start of the
four-state simulator (``MU_W[0]`` read random values): with the reset low from
time zero there is no reset edge, and the gated registers had no clock edge
during reset either. The gates of registers with a reset now take
``scan_en | ~rst_n`` as test enable. After that the bench runs of both
steppings pass in both simulators (44 of 44, ``tests/run``), and equivalence
of the synthesized netlist with the RTL exits 0. Synthesis gives 31,231 cells
(release 1.1: 33,222).

Layout trials
-------------

Each trial ran the flow from the gated netlist to global route in about 30 s;
from the trial with the five-row street on, each also ran with four more
placement seeds (``GLOBAL_PLACEMENT_ARGS=-random_seed N``, 3 threads each),
since single placements swung by hundreds of tracks. Overflow is in tracks
after the last global-route repair; seed 1 is the flow's own placement.

============================================================== ===================== =============== =======
trial                                                          overflow, seed 1      seeds 1 to 5    kept
============================================================== ===================== =============== =======
gated netlist in release 1.1's floorplan and outline            1,358                --              --
planned trees (``flow/floorplan/distribution.tcl``)             1,091                --              yes
placement regions: register block (less coefficients), AXI     34                    --              yes
and output under the east column, capture registers at pins
outline at 52% of 575,500 um2 (band 600 um wide)                48                    --              yes
timing-driven placement without its buffering                   777                   147 to 784      no
coefficient registers in the register block's box               no room in the strip  --              no
test ports west of G                                            258                   47 to 258       no
G's street five rows, test ports as before                      7                     7 to 59         yes
G's capture registers in the street's west half                 132                   74 to 175       no
register box at 35% density                                     29                    29 to 296       no
result FIFO free (placed in the band)                           8                     7 to 19         no (*)
input stage fenced west of G                                    245                   45 to 949       no
test ports under the band's west end, FIFO fenced               22                    22 to 40        yes
band-level tree buffers kept in the band                        36                    27 to 50        no
boxes reversed (AXI and FIFO next to the band)                  23                    23 to 479       no
FIFO box along the strip's bottom                               22                    22 to 337       no
tree buffers kept in the core (commit 11587af)                  22                    15 to 40        yes
channel trees' last buffers at the mouths                       23                    23 to 89        no
register and AXI boxes kept three rows below B7                 24                    24 to 67        no
no vertical routing beside the banks in the die margin           28                    28 to 219       no
============================================================== ===================== =============== =======

(*) With the FIFO in the band the placed band reaches 66.2%, over the 65%
that CI's floorplan check holds at placement, so it was not kept although it
routed best.

Before these, trials on the 1.1 outline (not kept as such): fencing lane and
solver as well as the register block made the overflow worse every time
(637 to 22,532 tracks); fencing the register block alone gave 1,012; adding
the capture registers' regions and a 40% cap west of G gave 576, and
splitting the strip into a register box next to the band and an AXI and
output box beside it gave 103 and then 73.

Causes read off the congestion reports (``tools/overflow_nets.tcl`` with
``NET_SOURCE=report``):

- G's street carried G's read data to the input stage and the register block,
  G's write data and mask, the scan chains to test ports under G, scan_en and
  the clock, about 105 tracks against 95 at its east end with four rows. G
  blocks Metal1 to Metal4, so those nets cannot leave over it. Five rows and
  the test ports under the band removed that overflow; the column's channel
  depth is now found by laying the column out, which leaves the fifth row at
  22 channel rows.
- The remaining tracks lie at the register box's north-west corner, where
  the memory port, the read return, the coefficient writes and the lane's
  results to the FIFO turn north along the band's east edge past B7, and in
  single edges along the west strip and the lower mouths.

Power
-----

``python3 scripts/power_split.py --split-only`` on ``build/signoff/rec12-a``
(power, clocks, activity) and the layout's netlist, beside run 19's split of
release 1.1:

=============== ========== ==========
unit, class     1.1 (mW)   1.2 (mW)
=============== ========== ==========
registers       15.375     8.023
clock trees     6.834      5.016
other cells     8.067      7.725
SRAMs           0.382      0.380
lane            8.71       8.31
sample pipe     3.61       3.76
register block  3.94       0.54
bank read       2.62       0.48
solver          1.63       1.54
input           1.43       0.25
output          0.76       0.27
AXI slave       0.32       0.20
total           30.658     21.144
=============== ========== ==========

Registers by group, 1.2: the coefficient registers take 0.053 mW (0.09 to
0.12 uW each, against about 5 uW ungated), the bank capture registers
0.185 mW (0.36 uW each), the input stage's accept register 0.069 mW, the FIFO
body 0.008 mW. The largest ungated groups are the sample pass-through stages
(192 registers, 1.61 mW, new data every cycle), the spare flops (66,
0.35 mW), the FIFO head (48, 0.21 mW) and the register block's read value
and counters.

Clock trees by level (``clk_core``; the level-1 cell is driven by the port):

========== ===================== =====================
level      1.1: cells, mW        1.2: cells, mW
========== ===================== =====================
1 to 6     39, 0.708             36, 0.648
7          37, 0.619             18, 0.267
8          85, 0.634             37, 0.588
9          248, 1.879            89, 0.841
10         328, 2.761            306, 1.159
11         --                    345, 1.041
12         --                    58, 0.280
========== ===================== =====================

The tree of ``clk_core`` now has 889 cells (1.1: 737) but uses 4.82 mW
(1.1: 6.60). Its ungated part has 241 buffers and 3.47 mW (1.1: 403 and
5.35 mW) for 518 registers (1.1: 2,052). Each new gate hangs its registers
from one to five buffers of its own, so the levels behind the gates hold more
cells that switch only when enabled: the buffers behind the 64 coefficient
gates and the 16 capture gates use 0.04 mW together, and the 80 gates
0.15 mW. No level was cut by hand; the tree builder balances the gated
branches against the ungated ones.

The power run prices an SRAM read at the product of the ``A_MEN`` and
``A_REN`` duties, as run 19 found, so both figures leave out about 2.4 mW of
bank reads. This is a property of sign-off's power check and is the same in
both releases; the target is judged on sign-off's figure.

Repair buffers
--------------

``tools/repair_buffers.tcl`` (``NO_TIMING=1``) on the layout of commit
11587af against runs/016's count of release 1.1:

=================================== =========== ===========
step                                1.1         1.2
=================================== =========== ===========
timing-driven placement             2,564       1,747
repair after placement              917         451
post-CTS setup repair               664         449
post-CTS hold repair                325         347
global-route electrical repair      155         230
global-route setup repair           1,009       0
global-route hold repair            130         99
all repair buffers                  5,764       3,323
planned tree cells                  --          1,052
=================================== =========== ===========

By group in 1.2: lane and solver 1,855, register block logic 360, memory-port
write data 208 (1.1: 550), ports 202, SRAM read data 163, AXI 141, sample
stages 134; scan_en, reset and the write mask have none beyond the planned
trees (1.1: 864, 200 and 134). The global-route setup repair is limited to
the failing paths (``tools/grt_repair.tcl``); in a trial without the limit
it resized 3,115 cells and added 451 buffers for 12 endpoints that missed by
at most 0.090 ns. The planned trees (placement log): scan_en 580 buffers in
five levels to 3,972 SCE pins, trees of 12 and 1 buffers behind the
reset-open gates' OR for the other 72, the core reset 122 buffers for 795
pins and the cfg reset 7 for 44, and the memory port's 51 write-data and
mask signals to the 1,088 SRAM pins in two or three levels.

Timing
------

Worst setup (func, slow): ``u_lane_0.active_slot`` to
``u_lane_0.product_w_s0[22]``, +0.632 ns, the argument multiply of the loop.
Worst hold (fast): ``u_lane_0.g_slot[0].channel[4]`` to
``u_input.start_channel[0]``, +0.087 ns. Clock skew 0.145 ns, port skew
0.076 ns, latency 1.78 ns. IR drop 0.211% (2.53 mV).

Shift: scan_en is timed from its 16 ns budget. The worst scan_en path at the
slow corner ends at the AXI read-data gate's test enable through the tree of
the reset-open gates, with +19.78 ns; the tree takes 2.97 ns from the pin.
Hold from scan_en is +0.44 ns at the fast corner. (Reports from sign-off's
shift scripts of this run with ``report_checks -from [get_ports scan_en]``
added, in a folder of their own.) The tester requirement in the
specification follows from these figures.

Tests
-----

- Mutants: base 27 of 30 and 19 of 20, stepping B 29 of 30 and 20 of 20
  (release 1.1: 28 of 30 and 19 of 20, 30 of 30 and 20 of 20). Survivors 13
  and 15 (the ill-conditioned flag of the base) and 98 are release 1.1's.
  Survivor 8, in both steppings, is new: the clock of one coefficient byte's gate
  inverted. The byte then loads half a cycle early with the same data while
  the engine is idle, which no output shows in a bench run. ``make
  scan-flush FAULT=gate_clock_inverted`` with that gate fails on 2 of 8 chains
  (``tests/scan_flush/README.rst``); sign-off's mutant check runs only the
  bench, so its counts stay at 27 of 30 (base) and 29 of 30 (stepping B),
  one below release 1.1's.
- Coverage: lines 761 of 761, branches 319 of 321 (99.38%). The two
  uncovered branches are release 1.1's (the reset bypass under
  ``test_mode`` and the solver's second-lane select); 1.1 had 327 of 329
  (99.39%), because the enables that the gates replace had branches of their
  own.
- DRC, router, LVS, antenna: pass, no violation.

The kit's own decks
-------------------

On the base GDS of commit 11587af (4 threads):

- ``make kit-drc`` (the whole deck with its extra rules, 24 minutes): 8,704
  markers, all ``metal1_pin_Offgrid`` on the kit SRAMs' pin shapes, as on
  release 1.1's base (``runs/014_kit_decks.rst``).
- ``make kit-density`` (3 minutes): the same rules fail as on release 1.1,
  since the block draws no fill: Metal2 23.83%, Metal3 29.70%, Metal4 29.70%,
  Metal5 13.78% and TopMetal1 5.72% against minima of 35% and 25%; Activ
  36.48%, GatPoly 21.74% and Metal1 38.51% pass.
- ``make kit-antenna`` (the stricter antenna deck, 6 minutes): 0 markers.

Not reached and not checked
---------------------------

- Overflow: 22 tracks after the last global-route repair; detailed routing
  ends with no violation. Listed as missed after the trials above.
- Band density: 66.1% on the finished layout against the plan's 65%
  (``scripts/utilization.tcl`` fails, so ``make final-checks`` fails); 64.4%
  after placement, under the limit. The band is 600 um wide at the new
  outline and holds lane, solver and the 34,500 um2 of coefficient registers;
  with at most 2% of lane and solver outside it, the limit cannot be held at
  this outline. The plan's remedy, redrawing the bank arrangement, was not
  attempted.
- Die area outside the locked band: pending, as above.
- SRAM reads that no bin needs are not cut. A lane reads a bank only while
  the slot of that window holds a ray (``bank_read`` carries the slot's valid
  bit), so the reads left are those of bins whose weights are zero, such as
  bank 7's in the bench (bins 14 and 15). Telling them apart would need a
  register field of bins in use, and release 1.2 keeps the register map; by
  run 19's pricing they are worth 0.03 mW in sign-off's figure.
- The hold margin stays 0.1 ns for every path in the flow. With sign-off's
  extraction of the routed base, ``tools/repair_buffers.tcl`` (with the SPEF
  of ``build/signoff/rec12-a``) estimates that 85 of the 446 hold buffers,
  938 um2, could go with every path keeping 0.10 ns of hold slack, and 199
  with 0.05 ns (an estimate of each chain alone, without timing the layout
  again). The 0.1 ns that the flow's repair aims at reached sign-off as
  +0.058 ns in release 1.0, +0.071 ns in 1.1 and +0.087 ns here
  (``runs/006_decap_and_hold_margin.rst``), so a smaller margin in the flow
  would risk the 0.05 ns target; removing the surplus by a change on the
  routed database was not done.
- Clock gates are placed by global placement, not by a script. On the
  routed base the mean distance from a gate to its registers is 97 um over
  the 110 gates (median of the largest distances 94 um), but some groups
  spread: the start register's ray fields lie 912 um from their gate on
  average, the upper halves of the accept and hold registers about 830 um,
  the slot registers 590 um, the lane's datapath 296 um. Two trials did not
  help: the tree builder's option to copy clock gates made no copy, and a
  placement hook that moved each gate whose registers lie over 100 um away
  to their centroid (where that was nearer) raised the overflow over five
  seeds from 15 to 40 tracks to 23 to 67, so it was dropped. Gates are
  cloned only where the RTL splits a group (half words of the capture,
  accept and hold registers, start estimates and ray fields).
- The trials' placement seeds were used only to judge changes; the layout
  uses the flow's own placement.
