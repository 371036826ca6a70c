Layout cells beyond synthesis, and the outline for the smaller netlist
======================================================================

Runs of the flow through global route in scratch work folders, from the
repository root at the commits named below, with the tool settings of
``tools/tools.mk``::

    make -f $FLOW_HOME/Makefile DESIGN_CONFIG=flow/config.mk WORK_HOME=<scratch> \
        SYNTH_NETLIST_FILES=<netlist> NUM_CORES=8 \
        do-yosys do-1_synth do-floorplan do-place do-cts do-grt

``scripts/inserted_cells.tcl`` (commit a46945d) sorts every cell that the
layout adds by kind and cause: it follows each added buffer back to the
signal that synthesis made. Nothing here was routed in detail or signed
off.

Before: release 1.0
-------------------

``scripts/inserted_cells.tcl`` on the release-1.0 database (6_final.odb;
the same figures at its global route): 54,689 cells, 740,135 um2, of
which the layout added these.

================================ ======= ========= ======= ==================================
cause                            cells   um2       share   kinds
================================ ======= ========= ======= ==================================
lane and solver nets             3,774   28,517    3.85%   rebuffer 3,166, slew/cap/fanout
                                                           468, hold 87
SRAM test pin ties               1,222   8,869     1.20%   one tie cell per tied SRAM pin
spare clusters                   1,131   15,627    2.11%   87 clusters, 261 of them ties
clock trees                      855     15,000    2.03%
scan enable tree                 819     5,948     0.80%   4,055 loads, fanout limit 8
setup repair, rebuilt logic      772     8,161     1.10%
memory port to the SRAMs         769     7,862     1.06%   rebuffer 607, slew/cap 137,
                                                           hold 25
ports                            586     4,826     0.65%   port buffers 435, hold 140
logic of u_regs                  530     4,052     0.55%   hold 80 (clk_cfg crossing)
flop reset ties                  505     3,665     0.50%   already shared, 8 flops a tie
SRAM read data                   400     3,694     0.50%
reset tree, u_axil, u_input,     ~430    ~3,700    0.5%
u_output, other
================================ ======= ========= ======= ==================================

*rebuffer* cells come from timing-driven global placement, which buffers
every net anew; they are 4,603 of the added cells right after it. Hold
buffers are few (413 in all): the memory port has 25, and most sit on
port inputs (``ray_data`` 64) and on the ``clk_cfg`` crossings into
``u_regs`` and ``u_axil``.
(Correction, ``runs/016_overflow_and_repair_buffers.rst``: on release 1.1's
layout, 1,154 of the 3,718 *rebuffer* cells come from the setup repairs
after the tree and at global route, not from placement; the name alone does
not tell the step.)

The 1,730 ties that were counted against the spare clusters are not
theirs: the clusters hold 261 ties (3 a cluster, each tie at the kit's
fanout limit of 8). The release layout's 1,727 other ties are 1,222 at
the SRAMs' test pins and 505 at the reset pins of flops without reset.

Memory port. Each ``u_regs.access_data`` bit drives 16 bank data pins
(A_DIN[i] and A_DIN[i+32] of all eight banks), the grid SRAM and up to 33
configuration registers, over a net of 2,700 to 2,900 um (half
perimeter); each ``A_BM`` byte is one NOR gate driving 64 mask pins over
2,150 um. The fanout limit alone needs 2 to 7 buffers a net; the rest is
wire. Hold buffers are 25 of the memory port's 769 cells, so tuning the
SRAM clock's lead could change at most those. No planned
distribution tree was built (see Open).

Fix: SRAM test pin ties (commit 7d66fd9)
----------------------------------------

The placement repair splits any tie net into an SRAM pin, one tie a pin.
``flow/floorplan/sram_ties.tcl`` merges the ties of A_BIST_DIN,
A_BIST_BM and A_BIST_ADDR, which the SRAM reads only under A_BIST_EN
(which keeps its own tie), into nets of up to 8 pins within 40 um and
holds those nets. On the release-1.0 netlist (same flow otherwise):

========================= ========= =========
figure at global route    before    after
========================= ========= =========
SRAM pin ties             1,222     207
all cells                 54,649    52,648
cell area (um2)           739,918   726,996
========================= ========= =========

Spare cluster ties were left at three a cluster: one of each polarity
would give 11 loads a tie, over the fanout limit. The clusters and
``eco/stepping_b.tcl`` are unchanged, so the ECO still finds a spare
input tied low by its cluster; the ECO was not run here, since nothing
was routed.

Outline for the netlist of 33,222 cells
---------------------------------------

The outline now follows one figure, ``FINAL_CELL_AREA`` in
``flow/config.mk``; ``flow/floorplan/outline.tcl`` derives DIE_AREA and
CORE_AREA from it and ``tclsh flow/floorplan/outline.tcl report 600000``
prints the steps::

    outline: cells 600000 um2 / 0.52 = 1153846 um2 of free core
    outline: SRAMs 8 x 784.48 x 191.34 + 416.64 x 118.78 = 1250308 um2
    outline: core 2404154 um2, height sqrt(core / 2) = 1096.39 um = 290 rows of 3.78 um
    outline: core 4566 sites x 290 rows = 2191.68 x 1096.20 um, at (15.36 7.56)
    outline: die 2222.64 x 1111.32 um (2470064 um2); utilization 52.1% at that cell area

600,000 um2 is what the new netlist (``build/synth/habu_sdu.v`` of
10:05, sha256 c3ed2a6f...) reached at global route in a trial floorplan
sized for 580,000 (599,561 um2). The floorplan script stops when the core
does not hold FINAL_CELL_AREA at 52% within a point, and
``scripts/check_floorplan.tcl`` reads the derived DIE_AREA back through
make. The die area, 2.47 mm2, lies under the locked goal of 2.695 to
2.752 mm2, so sign-off's ``goals`` check will fail until that goal is
renewed.

Floorplan changes, each derived from the geometry the script finds
(commits 228e6c4 and 609e8b8):

- Bank columns at the core edges. Release 1.0 kept 24 um of rows
  between each column and the core edge. Its west-edge overflow (15
  tracks on 15 edges, x 0 to 36 um, y 468 to 526 um, all vertical) came
  from that strip: the congestion report lists ``ray_data``,
  ``u_input.hold_data``, ``u_input.start_m_bot`` and capture nets there,
  that is input-stage cells placed in the strip and in the west lower
  channel and joined by vertical wires in it, beside the ``smp_in`` pins.
- Channels take what the core height leaves after four banks, the gap and
  120 um of rows below the columns, up to 27 rows: 26 rows (98.28 um).
  The 15% partial blockage in the west lower channel is gone; the
  channel-mouth blockages stay.
- The grid SRAM at the band's north end, pins south. At the south end
  the rows below the columns (122 um high) met the band only in the 93 um
  beside G, where the global route overflowed most (run ``fin``: 379
  tracks on 268 edges, most beside G). Now the band's south rows and the
  rows below both columns form one street.
- The pass-through stages at the band's edges: stage 1 and its port
  buffer at the west edge, stage 2 and its port buffer at the east edge,
  each at its pin's height (``flow/floorplan/sample_stages.tcl``, after
  global placement), so that the wires cross the columns straight on
  Metal5. Before, the stages lay anywhere and the pins' wires ran along
  the die edge.
- TopMetal1 straps placed clear of the columns' inner edges only
  (9.96 um); with the grid SRAM's edges counted the best offset left a
  strap 5 um inside the west column's inner edge, whose via stacks closed
  tracks at that channel's mouth.
- Pins and spare clusters keep their scripts, which find the columns by
  query: ray and result pins below the columns, the sample bus beside
  them; 72 spare clusters from the 100 um rule.

Result, run ``fin2`` (commit 609e8b8, new netlist)::

    floorplan: channels of 26 rows (98.28 um): core 1096.20 - 4 banks 765.36 - gap 10.00 - 120 rows below, halved
    pdn: TopMetal1 straps at offset 18.24 um, at least 9.96 um from every SRAM edge
    sample_stages: 384 stage cells and port buffers placed at the band's edges
    spares: 72 clusters, 12933 um2, 2.28% of 566820 um2 of cells

================================ =========== =========== ===========
figure                           placed      CTS         global route
================================ =========== =========== ===========
cells (fill and decap out)       38,212      38,877      39,253
cell area (um2)                  569,562     586,670     589,851
utilization (own definition)     49.4%       50.9%       51.2%
centre band density              63.4%       64.7%       65.0%
setup WNS, slow corner           +0.20 ns    +0.872 ns   --
hold WNS, fast corner            --          +0.100 ns   --
overflow after repair            --          --          90 tracks on 79 edges
================================ =========== =========== ===========

Placed setup is the placement report's (ideal clocks); CTS figures are
after the repair behind the tree. ``scripts/check_floorplan.tcl`` passes on
the placed database. The overflow left lies at the west lower channel's
mouth and over bank B3's inner end (x 778 to 799 um, y 122 to 418 um,
horizontal, on capture, lane-sum and sample nets) and at the die edges
beside the columns' lowest banks (18 markers).

Added cells on the new netlist at global route, by cause: lane and solver
nets 2,138 (2.74% of the area, against 3.85% in release 1.0), memory port
700, scan enable tree 744, clock trees 755, SRAM pin ties 207, flop reset
ties 476, spares 936. Lane and solver: 79% of their placed area lies in
the centre band (lane 192,000 of 231,000 um2, solver 96,000 of
131,000 um2), against 72% in release 1.0; the rest lies below the
columns, the solver's part below the west column and the lane's below the
east one.

Lane and solver in one region (tried, not kept)
-----------------------------------------------

``flow/floorplan/lane_region.tcl`` (commit c4e5500) makes lane and solver
cells a region over the centre band. The placer keeps other cells out of a
region, so it acts as a fence. At the netlist lane and solver fill the
band above the columns' lower edge to 65% (360,000 of 552,000 um2), the
register block is split between the rows below both columns, and the
first global route overflowed by 50,000 tracks, against 21,600 without the
region (same floorplan). The lane alone in that region pushed 90,000 of
the solver's 133,000 um2 below the columns and the global route failed;
the lane alone over the whole band left the other cells no room at all.
The flow does not source the script.

Open
----

- Global route keeps 90 tracks over on 79 edges (all with free tracks);
  release 1.0 kept 15 and routed clean. Not routed in detail.
- Lane and solver together: 79% in the band, not all. At 52% by the
  specification's definition the band (55% of the free core) cannot hold
  lane, solver and the register block, and the channels' reserved middles
  take about 190,000 um2 of the free core. Options not tried: narrower
  channel middles, or a second region for the register block.
- No planned distribution tree for the memory port's write data, mask and
  address was built.
- The die area, 2.47 mm2, lies under sign-off's locked goal (2.695 to
  2.752 mm2); ``goals`` will fail until the goal is renewed. The
  specification and integration notes still describe the release-1.0
  floorplan (G at the south end, edge rows beside the columns, 27-row
  channels, the stages in the edge rows).
- The new netlist was read from ``build/synth`` at 10:05; a later
  synthesis changes the figures.
