Floorplan of release 1.1: grid SRAM below the west column
==========================================================

The floorplan of run 10 (commit d6866ac) routed the netlist of 33,213 cells
(RTL commit d8cc024) clean, but it held the band at 65.1% against the
specification's 65% (``scripts/utilization.tcl``), and the solver spilled
into the rows below the west column, up to 700 um from the rest of it. These
runs took ``make final`` to GDS in 25 to 35 s each (8 threads), so each idea
was judged on a routed layout. Trials ran in scratch folders
(``make final FLOW_DIR=...``) from the working tree of the commit named.

Where the band's cells come from
--------------------------------

We split the placed cell area of the layout of d6866ac by unit and by place
(band between the columns, rows below the columns, channels)::

    unit       band      rows below   channels   (um2)
    lane       193,328   25,728       13,398
    solver      95,862   34,138        1,949
    regs        67,900   10,075          695
    bankrd      16,914      249       33,701
    smp_pipe    14,190        0          332
    other       15,326    6,762        4,754

The band is 622 um wide and, less the grid SRAM G (49,500 um2), holds
632,000 um2. Lane, solver and register block wanting 440,000 um2 of it
cannot stay under 65% there, so part of lane and solver went below the
columns. Two things in the band did not need to be there: G and the
pass-through stages.

Trials
------

========================================== ========= ======== ========= ======== ===== ============
trial                                      band      util.    placed    overflow DRC   finish WNS
                                           density            WNS (ns)  (tracks)       (ns, flow)
========================================== ========= ======== ========= ======== ===== ============
run 10 floorplan (d6866ac)                 65.1%     51.2%    +0.20     92       0     +0.73
regions below the columns: regs, AXI,      --        --       -0.75     41,392   --    --
output east, input west
regions: AXI and output east, input west   --        --       -0.95     7,493    --    --
PLACE_DENSITY 0.64                         64.7%     51.4%    +0.22     784      0     +0.63
GPL_TIMING_DRIVEN 0                        67.2%     52.2%    -2.95     678      0     +0.38
sample stages in the channels' outer ends  63.6%     51.9%    -0.84     119      0     +0.70
and G below the west column, street 7 rows 61.6%     51.2%    -0.21     296      0     +0.76
street 5 rows                              61.3%     51.1%    +0.41     738      0     +0.86
street 4 rows                              61.6%     51.3%    +0.46     103      0     +0.84
street 4, FINAL_CELL_AREA 591,000 (kept)   62.7%     52.3%    +0.24     267      0     +0.49
========================================== ========= ======== ========= ======== ===== ============

Regions below the columns (``odb::dbRegion_create``, not kept): the placer
keeps other cells out of a region, so a region acts as a fence. With the
register block fenced in the rows below the east column, 2,016 nets had to
cross the region's edge where the router counts 526 tracks (the register
block reads back all eight banks' capture registers and the lane's status).
With only the AXI slave and the result FIFO fenced there, and the input
stage below the west column, lane and solver lost those rows and the band
overflowed instead.

A lower placement density spread more logic below the columns and into the
channels and doubled the overflow at the channel mouths; placement without
timing left the placed path 2.95 ns short. Neither was kept.

Kept: sample stages in the channels (commit 42d0bd4). The sample bus's
pins now face the two channels of each column, half of the bus each, at the
same heights on both edges, and ``flow/floorplan/sample_stages.tcl`` puts
stage 1 of each bit with its port buffer in the west column's channel at
the west edge, and stage 2 in the east column's channel at the east edge.
The channel blockage leaves the outer 60 um of each channel free for them.
That is what the plan asks (stage 1 at the west pins, stage 2 at the east
pins, the full-cycle hop across the die), and it took 14,000 um2 out of the
band.

Kept: G below the west column (commit 42d0bd4). G is read once a ray by
the input stage, which sits beside the ray pins below the west column. It
now stands at the top of the rows below the west column, against the band,
pins south over a street of four rows along the core's south edge. The
street's depth sets the channels: with seven rows they fell to 22 rows
(83 um), which release 1.0 had seen overflow at the channel mouths, and
the overflow tripled; with four rows they are 23 rows (86.94 um). Five rows
gave the same channels and 738 tracks of overflow, four gave 103: at this
size the global route's overflow moves by hundreds of tracks between
equally good floorplans, and we judged the trials by band density, placed
slack and a clean detailed route.

FINAL_CELL_AREA 591,000 um2 (commit 42d0bd4). At 600,000 the routed layout
held 589,395 um2 of cells, 51.3%. The outline for 591,000 (core
2184.00 x 1092.42 um, die 2215.08 x 1107.54 um) holds the routed cells at
52.3%.

Result
------

Layout of commit 42d0bd4 (``make final``)::

    floorplan: channels of 23 rows (86.94 um): core 1092.42 - 4 banks 765.36 - gap 10.00 - rows below 136.08, halved
    utilization: standard cells 593566 um2 (39835 cells, spares 12394 um2, 2.09%)
    utilization: 52.3% of the core less the SRAMs (band 50-54%); whole core with SRAMs 77.3%
    utilization: centre band 615 um wide, 62.7% dense (limit 65%)
    Total          1365253        398905           29.22%             8 /  3 / 267
    [INFO GRT-9010] 138 gcell edges exceed the adjusted capacity by 181 tracks; all have free tracks.
    [INFO DRT-0199]   Number of violations = 0.

Lane and solver now keep 90% of their placed area in the band (lane
215,193 and solver 118,174 um2), against 79% in run 10 and 72% in release
1.0; the rest lies below the columns (30,553 um2) and in the channels
(5,235 um2). ``runs/placement_1_1.png`` shows it.

Global routing first leaves 267 tracks over the adjusted capacity on 185
gcell edges, and after the repairs 181 tracks on 138 edges. Of the 97
edges in the last congestion report, 63 lie at the band's east edge beside
the lower east channel's mouth (x 1400 to 1500 um, y 300 to 500 um) and 18
at the east end of G's street; 85 are horizontal. No gcell edge is short
of real tracks, and detailed routing ends with no violation.
Release 1.0's west-edge overflow came from the 24 um strip between the
west column and the core edge (run 10); with the columns at the core edges
that strip and its overflow are gone.

Sign-off on this layout, ``signoff run signoff/habu_sdu.toml --only
slack,electrical --out build/so11_slack2``::

    PASS  electrical   19 of 19 items passed, 31 s
    PASS  slack        39 of 39 items passed, 31 s
    figures: period_ns=8.333 setup_slack_ns=0.79856 hold_slack_ns=0.071192

``make final-checks`` on the same layout passed: floorplan and scan checks,
utilization, clock report, scan flush through all eight chains,
four-state checks, equivalence of the synthesized and the routed netlist
with the RTL, and stepping B's ECO (11 gates and 1 flop of the spares)
proved equal to the stepping-B RTL.

Open
----

- 181 tracks of global-route overflow on 138 edges remain after the
  repairs (release 1.0: 15 tracks on 15 edges); detailed routing is
  clean.
- About 8% of lane and solver area lies below the columns, the largest
  part west of G (solver) and below B7 (lane).
- No planned distribution tree was built for the memory port's write
  data, mask and address (``runs/010_layout_cells.rst``).
