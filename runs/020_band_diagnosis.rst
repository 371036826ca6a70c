Centre band of release 1.2: area by unit and routing demand by region
=====================================================================

Layouts of commit 11587af (release 1.2), rebuilt from commit 5eb65cb with
``make final``; the rebuilt base ``6_final.def`` has the SHA-256 of release
1.2's view (``f02678a0...``). Commands: ``make band_diagnosis``, which runs
``scripts/band_breakdown.tcl`` on ``3_place.odb`` and ``6_final.odb`` and
``scripts/route_demand.tcl`` on ``5_1_grt.odb`` with the global router's
overflow report after its last repair (``congestion_post_recover_power.rpt``).
Both scripts stop with exit status 1 on a missing database (seen:
``band_breakdown: DESIGN_FILE is not set or does not exist``), and
``route_demand.tcl`` also on a database without route guides, a layer
without tracks, and an unparsed or cut-short overflow report (each seen once
on a doctored copy).

Band area by kind and unit
--------------------------

The band is that of ``scripts/utilization.tcl``: between the bank columns,
x 799.84 to 1399.68 um, full height, 650,742 um2 free of SRAMs. A cell counts
with its area inside the band. Each cell falls into the first category that
fits it (the script's header gives the rules): spares, clock tree (the tree
builder's buffers and the planned trees), repair, the coefficient registers
``u_regs.g_mu_w`` and ``u_regs.g_mu_i``, their clock gates, their write
decode (register-block gates that load only them), the lane's bin selects
(the gates that load only the lane's ``mu_w_operand``, ``mu_i_operand``,
``mu_w_s5`` and ``mu_i_s5``, with those 64 registers), other clock gates,
then the unit.

.. list-table::
   :header-rows: 1

   * - category
     - placed, um2
     - placed, points
     - routed, um2
     - routed, points
     - routed, outside the band, um2
   * - lane
     - 204,528
     - 31.43
     - 204,306
     - 31.40
     - 3,796
   * - solver
     - 125,705
     - 19.32
     - 125,596
     - 19.30
     - 0
   * - coefficient registers
     - 32,514
     - 5.00
     - 32,514
     - 5.00
     - 0
   * - repair
     - 14,527
     - 2.23
     - 16,013
     - 2.46
     - 15,459
   * - clock tree
     - 4,928
     - 0.76
     - 14,580
     - 2.24
     - 13,556
   * - bin selects
     - 12,200
     - 1.87
     - 12,196
     - 1.87
     - 0
   * - register block
     - 9,569
     - 1.47
     - 9,424
     - 1.45
     - 19,383
   * - spares
     - 6,646
     - 1.02
     - 6,646
     - 1.02
     - 5,209
   * - input stage
     - 3,514
     - 0.54
     - 3,514
     - 0.54
     - 15,079
   * - coefficient clock gates
     - 1,974
     - 0.30
     - 1,974
     - 0.30
     - 0
   * - bank read
     - 1,748
     - 0.27
     - 1,768
     - 0.27
     - 36,635
   * - coefficient write decode
     - 686
     - 0.11
     - 686
     - 0.11
     - 13
   * - other clock gates
     - 401
     - 0.06
     - 432
     - 0.07
     - 987
   * - other
     - 449
     - 0.07
     - 449
     - 0.07
     - 34,455
   * - total
     - 419,390
     - 64.45
     - 430,102
     - 66.09
     - 144,573

"Points" are percent of the band's free area; "other" is the reset
synchronizers, the stepping tie, the pass-through stages, the output stage
and the AXI slave. Lane and solver alone fill 50.7 points, which is fixed by
the band's 600 um. The coefficient registers with their clock gates, write
decode and the lane's bin selects are 7.28 points (47,370 um2), the largest
share that is neither lane nor solver. Placed to routed the band gains 1.64
points: 1.48 of clock tree (the tree builder's leaf buffers, and the
``scan_en`` and reset trees) and 0.23 of repair. Of the repair area, 12,835
um2 in the band are ``rebuffer`` cells that the timing-driven global
placement inserts and keeps (2,067 after it, 14,495 um2 in all; its log gives
"Timing-driven: repair_design delta area: 20243 um^2"), on the lane's
multiplier operands and shift amounts.

Routing demand by region
------------------------

Demand is the number of nets with a global-route guide on a layer in a gcell,
capacity the layer's tracks times one less the layer's adjustment; the
script's header says why Metal1 and Metal2 read high. All layers together:

======================================== ====== ============ =============
region                                   use    overflow     overflow
..                                       %      entries      tracks
======================================== ====== ============ =============
centre band, north third                 57.6   0            0
centre band, middle third                75.9   1            1
centre band, south third                 71.1   6            6
rows below the east column               46.8   2            2
rows below the west column (beside G)    22.3   0            0
channels between west banks              44.2   0            0
channels between east banks              41.1   1            1
strip, west column to die edge           26.8   12           12
strip, east column to die edge           29.4   0            0
whole die                                27.5   22           22
======================================== ====== ============ =============

On Metal3 (horizontal) the band's middle and south thirds are at 87.5% and
86.7% of capacity and the rows below the east column at 71.5%; Metal4 and
Metal5 are under 60% everywhere. The 22 tracks left after the last repair
lie in three places: 12 on vertical edges of the gcell column between the
die's west edge and the west column, at y 417 to 813 um, beside B1 and B2,
on the memory port's planned write tree, clock nets and the sample bus's
stages between the two west channels; 8 at the north-west corner of the
register block's region (x 1368 to 1404, y 130 to 151 um), on the lane's
slot registers, the memory port and the register block's read data; and one
at each lower channel's mouth. The README and run 18 had placed all but a
few at the register block's corner; by this count 12 of 22 are in the west
edge strip.

Free room outside the band
--------------------------

Outside the band the core less the SRAMs holds 144,600 um2 of cells in about
452,000 um2. The rows below the east column (97,118 um2 inside the regions'
boxes) hold the register block at 40% and the AXI slave and output stage at
50%, 43,400 um2 in all, and route at 46.8% with 2 tracks of overflow; their
only way to the rest is through the band's south-east corner, since B7 lies
over them and the strip to the die's east edge is one or two gcells wide.
The rows below the west column west of G (52,000 um2) hold most of the
input stage's 15,079 um2 outside the band, under a 40% density cap. The
four channels (about 60,000 um2 each)
carry the banks' read, write and address buses and hold the capture
registers; their middles are kept free of cells in global placement.

Which remedy
------------

The remedy this points to is to move the coefficient registers, their clock gates, write decode and the bin selects (7.28 points)
out of the band as one group, with the selects beside the registers, so that
64 selected bits a lane in place of 512 coefficient bits reach the lane. At
65% the band needs 7,100 um2 less, so the group has room to spare if it can
go out whole. The figures above also show the limit of that remedy: the
group needs about 43,500 um2 of cells, and the one region beside the register
block, the rows below the east column, has 97,118 um2 of boxes with 43,400
um2 in them already, at the density at which it routes. Run 21
(``runs/021_band_attempts.rst``) tries it there and in the next places the
figures offer.
