Decap and the hold margin from the flow to sign-off
===================================================

Layout of commit 849820e (``make final``), judged by
``signoff run signoff/habu_sdu.toml --out build/so_main_full_a -j 8`` (17 min).
Every check passed except ``record``, because the wire length moved by 3.3%.
The whole runs of both steppings with ``--record`` on the same layouts
(``--out build/so_rec_a`` and ``build/so_rec_b``) then gave::

    SIGNOFF PASS habu_sdu-a: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS habu_sdu-b: 30 passed; not applicable: rebuilt, levels, faults, record

and renewed ``runs/signoff.csv``. Stepping B's frozen check counted no cell
added, moved or resized, and its mutants check caught 30 of 30 and 20 of 20.
The trials named below ran the same flow in scratch copies of the repository
and were judged with ``signoff run ... --only slack``.

The hold margin that did not reach sign-off
-------------------------------------------

The flow repairs hold with a margin of 0.1 ns at the slow and fast corners, and
its repair after global routing ended with every endpoint at +0.100 ns. On the
layout of 5e3ded4 sign-off then found +0.018 ns at the fast corner, and the
flow's own final report, on its own extraction, already showed +0.01 ns on the
same path. So the margin was lost between the estimate that the repair used
and the extracted wires, not between the flow's extraction and sign-off's.

We timed the path in both views on that layout (fast corner)::

    global-route estimate                 extracted (flow)
    rebuffer5809/Y  inv_2  0.0928         rebuffer5809/Y  inv_2  0.1374
    rebuffer5805/Y  inv_4  0.2239         rebuffer5805/Y  inv_4  0.0879
    data arrival           1.1743         data arrival           0.9714
    slack                  0.1434         slack                  0.0160

``access_data[19]`` is written to all eight banks, so ``rebuffer5809`` drives
about 1 mm of wire. The estimate put 0.22 ns of wire delay on it, the
extraction 0.09 ns. The platform's layer values, a correlation from other
designs, give 1.5 to 2.5 ohm/um on Metal2 to Metal5 and 2 ohm a via cut.
A least-squares fit to sign-off's extraction of 16,000 routed nets gives
0.44 ohm/um on every one of those layers and 20 ohm a cut. Sign-off also
scales capacitance by 1.12 at the slow corner and 0.88 at the fast one, which
no single set of values can follow.

Fix (commit 4525868): ``scripts/fit_layer_rc.py`` fits per-layer resistance
and capacitance to sign-off's typical extraction of a routed base (16,709
nets of 30 um or more, capacitance within 11.4% median, resistance within
0.3%) and writes ``flow/layer_rc.tcl`` with sign-off's capacitance scaling
for each corner. The flow reads it in every stage.

Tried and not kept:

- Estimates taken from the kit's extraction rules by the router itself (in
  ``tools/``). Hold came to +0.071 ns, but those estimates are nominal at
  both corners. Repair stopped short on slow weak gates that sign-off's 12%
  more capacitance slowed further, and setup fell to +0.094 ns on
  ``u_bankrd_1.half_stage2`` to ``u_regs.read_value[15]``, through a nand4_1
  with a 1.7 ns slew.
- A repair on the router's own extraction after detailed routing. It put 52
  hold buffers in and lifted sign-off's hold from +0.058 to +0.076 ns. Its
  extraction does not scale capacitance by corner either, so the repair
  aimed at a margin that sign-off does not see. It also refilled the
  freed gaps after routing, where decap cells can break spacing to wires.

With the fitted values the repair after global routing met setup and hold
as before, and sign-off found:

================================== ============ ============
figure                             5e3ded4      849820e
================================== ============ ============
setup WNS, func, slow              +0.564 ns    +0.710 ns
hold WNS, func, slow               +0.110 ns    +0.224 ns
hold WNS, func, typical            +0.043 ns    +0.127 ns
hold WNS, func, fast               +0.018 ns    +0.058 ns
hold, access_data into the banks   +0.018 ns    +0.076 ns
setup WNS, shift, slow             +4.92 ns     +5.32 ns
clock latency, skew                1.617, 0.210 1.803, 0.285
global-route overflow              2 on 2       15 on 15
cell area (decap and fill out)     728,783 um2  740,135 um2
wire length                        3.19 m       3.29 m
static IR drop                     0.135%       0.233%
================================== ============ ============

Overflow counts tracks over the adjusted capacity on gcell edges at the last
global route, after the repairs (the new run's first route left 23 on 22).
In both runs no edge was short of real tracks, and detailed routing finished
with no violation. The 15 edges of the new run lie at the west edge, x 0 to
36 um and y 468 to 526 um, all in the vertical direction, where the ray and
sample input pins (``ray_data``, ``smp_in``) meet the input stage's
registers::

    [INFO GRT-9010] 15 gcell edges exceed the adjusted capacity by 15 tracks; all have free tracks.

What is left of the gap. The worst fast-corner hold path is now a crossing
from ``u_regs.response_rdata[20]`` (clk_core) to ``u_axil.s_axil_rdata[20]``
(clk_cfg), at +0.058 ns. At global route its launch clock was estimated at
0.81 ns and extracted at 0.70 ns, while the capture clock moved only from
0.86 to 0.82 ns. The fitted values come from signal wires, and the clock
trunks run with double spacing (less capacitance), so the estimate still
makes the deep clk_core tree slower than it is. Paths within one clock cancel
that error, crossings to clk_cfg and the SRAM clock taps do not. We did not
fit clock nets apart, because the router prices clock trunks by their layers
and takes no separate clock values at global route.

Decap
-----

The fill step before detailed routing placed only fill cells, after a note
that the decap cells' Metal1 breaks rule M1.b. No run had shown that. With
the kit's decap cells first in ``FILL_CELLS`` (commit 849820e), every gap of
four sites or more takes a decap cell before detailed routing, so the router
sees their Metal1. Sign-off's routing, LVS and DRC checks found no marker on
the trial route or on this layout::

    PASS  lvs          11 of 11 items passed, 460 s
    PASS  routing      6 of 6 items passed, 472 s
    PASS  drc          3 of 3 items passed, 1003 s

``scripts/cell_area.tcl`` on ``6_final.odb`` counts 46,845 decap cells of
557,378 um2 and 17,949 fill cells of 47,770 um2. Neither is in the cell area
or the utilization (52.6% by ``scripts/utilization.tcl``). Leakage rose from
0.013 to 0.047 mW at the typical corner and total power stayed at 30.9 mW.

Not checked: the metal density rules (sign-off's DRC notes "density was not
checked"), and the block's decap against any transient supply noise target,
since the specification gives none.
