Sign-off of both steppings
==========================

Layouts of commit 5e3ded4 (``make final eco``). Commands:
``signoff run signoff/habu_sdu.toml --record --out build/so_full_a -j 10`` (15 min),
``signoff run signoff/habu_sdu.toml -D variant=b --record --out build/so_full_b -j 10``
(14 min), then ``make final-checks views-base`` (4 min).

The run before this one (layout of 9d654c6, sign-off at 3f7d5f3) already gave
SIGNOFF PASS for both steppings, but the project's own clock report failed at the
typical corner: five clock-tree pins were over 150 ps (worst 0.156 ns). Each was
the input of an SRAM clock chain's first buffer. The SRAM clock script chose the
tree net to tap by the chain's own slews and never looked at the tapped net, which
the first buffer loaded. With that pin's slew counted in the choice (commit
5e3ded4), the worst tree pin at the typical corner is 0.121 ns.

Both runs end in ``SIGNOFF PASS``::

    SIGNOFF PASS habu_sdu-a: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS habu_sdu-b: 30 passed; not applicable: rebuilt, levels, faults, record

Worst setup path, ``func``, slow corner (variant a)::

    Startpoint: u_lane_0.weighted_top_s5[17]$_DFF_P_
    Endpoint: u_lane_0.jac_top_w_s6[23]$_DFF_P_
                                 8.7301   data arrival time
                      -0.3451    9.2944   library setup time
                                 0.5644   slack (MET)

Worst hold path, ``func``, fast corner (variant a)::

    Startpoint: u_regs.access_data[19]$_DFFE_PP_
    Endpoint: u_bankrd_2.u_sram_1.u_macro
                                 0.9884   data arrival time
                       0.3653    0.9699   library hold time
                                 0.0184   slack (MET)

Congestion, global route of the base (``5_1_grt.log``)::

    [INFO GRT-9010] 2 gcell edges exceed the adjusted capacity by 2 tracks; all have free tracks.
    [WARNING GRT-1279] This global route stored no congestion markers. ...

Static drop (``build/so_full_a/ir/VDD.log``), with the feed points of
``signoff/habu_sdu_power.toml``::

    Worstcase IR drop: 1.62e-03 V
    Percentage drop  : 0.13 %

Stepping B against the base (``make eco-compare``)::

    Front-end layers through Contact in either file: 10, differing: 0
    Metal and via layers that differ: Metal1, Via1, Metal2, Via2, Metal3, Via3, Metal4, Via4, Metal5

============================ ============== ==============
figure                       habu_sdu-a     habu_sdu-b
============================ ============== ==============
setup WNS (func, slow)       +0.564 ns      +0.564 ns
hold WNS (fast)              +0.018 ns      +0.019 ns
setup WNS (shift, slow)      +4.92 ns       +4.87 ns
clock skew, port skew        0.210, 0.072   --
power (workload)             30.88 mW       30.88 mW
static IR drop               0.135%         0.135%
DRC markers, router          0, 0           0, 0
mutants (all, control)       28/30, 19/20   30/30, 20/20
cells added/moved/resized    --             0, 0, 0 (0 removed)
utilization (own script)     51.8%          --
============================ ============== ==============

Own checks (``make final-checks``): floorplan check PASS, utilization 51.8% PASS,
clock report PASS, scan flush through all eight chains PASS, four-state reset
check PASS, equivalence of the synthesized and layout netlists and of the ECO
netlist with the stepping-B RTL EQUIVALENT, layer comparison PASS. ``make
views-base`` wrote the hand-off views; ``views-stepping_b`` ran on the layout of
9d654c6 and was not repeated. The three base survivors of the mutant check change
only the ill-conditioned flag, which no base output shows.

Cell area by kind of the routed base (``scripts/cell_area.tcl`` on
``6_final.odb``; "logic" includes the buffers that synthesis placed, fill is left
out)::

    cell_area: logic            39489 cells     379841 um2  52.1%
    cell_area: flops             3955 cells     251617 um2  34.5%
    cell_area: clock_tree         794 cells      15236 um2   2.1%
    cell_area: repair_buffers    7131 cells      53323 um2   7.3%
    cell_area: antenna_diodes     107 cells        582 um2   0.1%
    cell_area: spares            1131 cells      15627 um2   2.1%
    cell_area: ties              1730 cells      12556 um2   1.7%
    cell_area: all              54337 cells     728783 um2

At 52% these cells need 1,401,506 um2 of core beside the SRAMs' 1,250,308 um2:
a 2:1 core of 2303 x 1151.5 um. The held core is 2304.96 x 1152.90 um (51.8%).

Worst slack by mode and corner (sign-off's ``setup_slack_MODE_CORNER_ns`` and
``hold_slack_MODE_CORNER_ns`` figures)::

    stepping  mode   corner            setup (ns)  hold (ns)
    a         func   slow_1p08V_125C       +0.564     +0.110
    a         func   typ_1p20V_25C         +2.386     +0.043
    a         func   fast_1p32V_m40C       +3.064     +0.018
    a         shift  slow_1p08V_125C       +4.924     +0.110
    a         shift  typ_1p20V_25C         +6.220     +0.043
    a         shift  fast_1p32V_m40C       +6.971     +0.018
    b         func   slow_1p08V_125C       +0.564     +0.111
    b         func   typ_1p20V_25C         +2.381     +0.044
    b         func   fast_1p32V_m40C       +3.062     +0.019
    b         shift  slow_1p08V_125C       +4.865     +0.111
    b         shift  typ_1p20V_25C         +6.187     +0.044
    b         shift  fast_1p32V_m40C       +6.951     +0.019
