Four-bank derivative habu_sdu_1k: first synthesis, floorplan, placements and first full pass
============================================================================================

Release 1.6's derivative, ``habu_sdu_1k`` (four ``RM_IHPSG13_1P_1024x64_c2_bm_bist``
banks in place of the base's eight 512x64; specification, section *Four-bank
derivative habu_sdu_1k*), from its first synthesis to the layout that the
release runs sign off. Every layout here is ``make DESIGN=habu_sdu_1k final``
(or ``route``, for trials in a flow folder of their own, ``FLOW_DIR=...``) at
8 threads unless said, with the settings named; the figures come from the
flow's logs, ``make DESIGN=habu_sdu_1k clock_report``, the route-demand report
(``build/habu_sdu_1k/flow/reports/route_demand.txt``: overflow after the
global router's last repair), ``scripts/utilization.tcl``,
``scripts/band_share.tcl`` and ``scripts/placed_timing.tcl``. The base was
rebuilt and compared with release 1.5 (``make base-identity``) after each
change to a file that it reads: PASS at commits 9a68d00, 6c0db3d and 4c19b09
(netlists and routed DEFs of both steppings equal by SHA-256, GDS equal by
layer).

First synthesis
---------------

``make DESIGN=habu_sdu_1k synth`` on the RTL of commit c69ebd5 (8.333 ns):

.. list-table::
   :header-rows: 1
   :widths: 30 20 20

   * - Cells
     - habu_sdu_1k
     - release 1.5 base (7.142 ns)
   * - SRAMs
     - 5
     - 9
   * - registers
     - 4,457
     - 4,457
   * - clock gates
     - 129
     - 129
   * - buffers, inverters
     - 857, 3,105
     - 783, 3,060
   * - logic
     - 22,971
     - 23,531
   * - all
     - 31,535
     - 31,980
   * - area with the SRAMs
     - 1,591,073 um2
     - 1,741,525 um2

The SRAMs take 1,105,273 um2, so the cells before scan take about 485,800
um2; the floorplan script counts 550,640 um2 with scan flops. Sign-off counts
31,530 (``synth_cells``).

Floorplan and first placements
------------------------------

Outline from ``FINAL_CELL_AREA`` = 610,000 um2: die 2162.16 x 1081.08 um
(2,337,468 um2), core 2131.20 x 1065.96 um, band 561.92 um wide, G at the
south edge with its pins north. Up to P3 the sample pins faced the channels,
whose outer 60 um were kept for the pass-through stages: channels of 34 rows
(12 capture rows along each pin edge), 260.78 um of rows below each column
and 36 rows of street above G. With the pins below the columns the capture
rows take the whole bank width: channels of 32 rows (120.96 um, 11 capture
rows), 268.34 um of rows below each column and 38 rows of street above G. The placed figures are at the slow corner with the SRAM clocks
0.6 ns early (the planned lead, as the SRAM clock pins' latency), the
functional constraints' 0.25 ns uncertainty and 5% derates, scan flops and
clock gates in, and the flow's wire estimate.

.. list-table:: Placements
   :header-rows: 1
   :widths: 22 34 10 10 10 14

   * - Placement
     - Floorplan
     - Cells placed
     - Band
     - Lane and solver outside the band
     - Worst slack; read slack by bank
   * - P1 (commit d7f187b with the distribution script taking five SRAMs)
     - input and output stages free, sample pins facing the channels
     - 590,780 um2, 50.6%
     - 58.6%
     - 9.18% (17,600 um2 of lane and 11,900 of solver in the street above G)
     - +0.346 ns (``res_ready`` to ``RESULT_COUNT``); +0.542 to +0.556 ns
       (without the lead -0.058 ns)
   * - P2
     - input stage region below the west column
     - 590,168 um2
     - 63.4%
     - 0.50%
     - +0.277 ns; +0.524 to +0.569 ns
   * - P3
     - output stage region at the east end of the rows below the east column
     - 592,133 um2
     - 61.1%
     - 1.31%
     - -0.015 ns (lane ``active_slot`` to ``product_w_s0``); B0 +0.561,
       B1 +0.546, B2 +0.566, B3 +0.524 ns; G +2.328 ns
   * - commit 4c19b09 (released layout)
     - output stage next to the band, sample pins below the columns
     - 591,404 um2 (35,813 cells), 50.7%
     - 61.4%
     - 0.97%
     - +0.324 ns (``res_ready`` to ``RESULT_COUNT``); B0 +0.583, B1 +0.582,
       B2 +0.585, B3 +0.581 ns; G +2.327 ns

Placed timing is within 5% of the period in every placement, and the read
paths of the four banks lie within 0.04 ns of each other. Without the lead
the reads miss by 0.06 ns, as the review's case said (DR-36). The picture
of the released layout's placement is ``runs/habu_sdu_1k_placed_4c19b09.png``
(``scripts/placement_image.py`` on ``3_place.def``).

Pass-through route
------------------

Chosen by global route, from P3's floorplan:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Sample pins
     - Overflow after the last repair
     - Where
   * - facing the channels (the base's)
     - 335 tracks, 193 edges
     - west channels 310, east channels 25
   * - beside the rows below the columns (``SAMPLE_PINS = below_columns``)
     - 2 tracks
     - band, south third

Each channel holds two banks' held sets (about 512 flops and 128 selects at
one lane) and their read buses, so the 96 bits of the pass-through no
longer fit beside them; the rows below the columns hold no bank.

Full passes and the clock tree
------------------------------

.. list-table:: Trials from the floorplan (settings added in turn)
   :header-rows: 1
   :widths: 30 14 14 14 28

   * - Layout
     - Skew at the registers, slow
     - Largest clock slew, slow
     - Overflow
     - Cause found
   * - F2, commit 6c0db3d
     - 0.132 ns
     - 0.215 ns, 2 pins over 0.15
     - 18 tracks
     - the east column's level-2 net carries bank B2's SRAM clock tap
   * - F3, no SRAM tap on the two upper levels
     - 0.135 ns
     - 0.200 ns, 2 over
     - 
     - the east level-2 buffer at the root's height, 400 um above its
       street's buffer
   * - F4, level 2 at its regions' mean height
     - 0.130 ns
     - 0.189 ns, 2 over
     - 
     - the net is routed over B3 on Metal5 to the east strip, along it on
       Metal4 and back: 2,076 um for two loads
   * - E1, level 2 70 um inside the band (4 threads)
     - 0.127 ns
     - 0.213 ns, 8 over
     - 
     - the same detour
   * - E2, level 3 halfway to the outer edge (4 threads)
     - 0.121 ns
     - 0.162 ns, 4 over
     - 
     - shorter doubling back
   * - E3, level 3 at the outer end
     - 0.118 ns
     - 0.170 ns, 2 over
     - 5 tracks
     - lane 0's slot-1 gate tree spans 880 to 2109 um: the output stage at
       the east end draws the slots' tag registers there
   * - F5, commit 4c19b09, output stage next to the band
     - 0.110 ns
     - 0.138 ns, none over at any corner
     - 4 tracks
     - kept

F5's SRAM clocks come 0.619 to 0.625 ns before their capture registers at
the slow corner (``make DESIGN=habu_sdu_1k clock_report``; 0.28 to 0.30 ns
at the fast corner), utilization 52.3% routed, band 62.4%, lane and solver
0.89% outside the band, flow's setup +0.537 ns and hold +0.087 ns. The
overflow left is 4 tracks at the channels' mouths (3 west, 1 east), where
the held-set buses and the memory port's write trees turn into the band.
The routed picture is ``runs/habu_sdu_1k_layout_4c19b09.png`` (``make
DESIGN=habu_sdu_1k routed_image LAYOUT_COMMIT=4c19b09``, the detail window
at the west channel's mouth), the placed view of the finished layout
``runs/habu_sdu_1k_placement_4c19b09.png``.

Report excerpts of F5 (commit 4c19b09): global-route demand by region
(``build/habu_sdu_1k/flow/reports/route_demand.txt``) and the clock
report at the slow corner (``make DESIGN=habu_sdu_1k clock_report``)::

    Region                                 Layers   GCells    Demand    Capacity    Tracks    Use%   Over
    centre band, north third               all        3900    105632    208778.7    318006    50.6   1904
    centre band, middle third              all        3900    137216    208490.1    317538    65.8   2295
    centre band, south third               all        3900    138048    208490.1    317538    66.2   2496
    rows below the east column             all        4142    116436    221362.7    337137    52.6   1414
    rows below the west column (beside G)  all        3156     36518    168692.9    256923    21.6    149
    channels between west banks            all        1853     43166     98982.9    150747    43.6    393
    channels between east banks            all        1853     44055     98982.9    150747    44.5    405
    over the banks                         all       20492      2140   1095820.6   1669008     0.2      0
    whole die                              all       45000    628303   2407635.0   3666900    26.1   9057

    clk_core: registers alone: min 1.544 mean 1.606 max 1.654 ns; skew 0.110 ns
    clk_core: SRAM u_bankrd_0.u_sram.u_macro clock 0.981 ns, 256 capture registers mean 1.600 ns (1.563..1.633): SRAM earlier by 0.619 ns
    clk_core: SRAM u_bankrd_3.u_sram.u_macro clock 1.010 ns, 256 capture registers mean 1.636 ns (1.610..1.654): SRAM earlier by 0.625 ns
    clk_core: 7213 tree pins; slew max 0.138 ns at clkbuf_leaf_2_clk_core_west_street8397/A; 0 over 0.150 ns
    clk_cfg: registers alone: min 1.638 mean 1.687 max 1.712 ns; skew 0.074 ns
    clock tree pins over their slew limit: 0

(``Over`` counts gcells whose route guides, pin guides included, outnumber
the script's own track estimate on some layer, which reads well above the
router's usage on Metal1 and Metal2; the router's overflow after its last
repair is the 4 tracks above.)

Overflow target
---------------

F5 leaves 4 tracks after the last repair, all horizontal, inside the
channels 65 to 72 um from their mouths (3 west, 1 east), where the held-set
buses, the set-load enables and the memory port's write trees meet: the bar
of 23 is met, the target of 0 is not. Two trials deepened the channels, from
F5's floorplan to global route in a worktree of commit 6f73cdb (4 threads;
the flow's 8 bus rows of the channel made 10 and 12):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Channel
     - Overflow after the last repair
     - Where
   * - 32 rows (F5)
     - 4 tracks
     - channel mouths, horizontal
   * - 34 rows (rows below the columns 260.78 um)
     - 1 track
     - east channel, horizontal
   * - 36 rows (253.22 um)
     - 2 tracks
     - over the banks, vertical

A third trial, of another lever, kept F5's floorplan and tree and gave the
global router more of Metal3, the horizontal layer that the channels' buses
take (``flow/route/pre_global_route.tcl``: Metal3 held back 0.40 of its
capacity instead of 0.45; worktree of commit 2cc64dc, 8 threads, from F5's
``4_cts.odb``): 2 tracks, both horizontal in the west channel.

None reached 0, and none was kept: each would need the tree, the routing
and the sign-off runs again for a track or two. The target stays open with
its best figure, 1 track, and its cause: the horizontal tracks of the
channels' last 70 um before their mouths, where every held-set bus, set-load
enable and memory-port write tree of two banks meets.

Stepping B
----------

``make DESIGN=habu_sdu_1k synth-b eco`` on F5: stepping B's change takes 10
spare gates and 1 spare flop (budget 30 and 5), metal-only.

Sign-off
--------

``signoff run signoff/habu_sdu_1k.toml`` on F5 (no ``--record`` yet): every
check passed but ``record``, which needs the row that ``--record`` writes;
setup +0.557 ns, hold +0.081 ns, sign-off's windowed power 26.221 mW, 2.496 M
rays/s, latency 105 cycles, die 2,337,468 um2, cells 609,890 um2. The recorded
runs and the release runs are in ``runs/037_release_1_6.rst``.
