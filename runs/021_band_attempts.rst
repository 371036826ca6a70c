Centre band: remedies for release 1.3
=====================================

Trials on the diagnosis of ``runs/020_band_diagnosis.rst``, each in a
worktree of commit 5eb65cb with its own build folder, the flow run from
synthesis to the finished layout with ``make final`` (about a minute a
trial on this machine, so every trial reached detailed routing; each was
judged on its placed band density, the global router's overflow after its
last repair and the flow's timing, and only the kept one went on to
sign-off). Figures: ``scripts/utilization.tcl`` on ``3_place.odb`` and
``6_final.odb`` (band density placed and routed, routed utilization), the
global route log (tracks over the adjusted capacity after the last repair),
the flow's worst setup slack in its final report, and where named sign-off's
``--only slack,electrical,power``. The patches of the trials that are not
kept are in ``runs/021_attempts/`` and apply to commit 5eb65cb with ``git
apply``.

RTL change for the coefficient selects
--------------------------------------

Remedy a needs the lane's two 16-to-1 bin selects beside the coefficient
registers: ``sdu_regs`` takes the lane's bin (``coef_bin``, a register in
the lane that holds, in the cycle of phase p, bin p + 1) and returns that
bin's coefficients for the operand registers and those of the bin six
before it for the stage 5 registers. The lane's registers load at the same
edges as before, so every register holds the same value in every cycle
(``runs/021_attempts/rtl_coef_select.patch`` is the version the trials
a1 to c2 ran). A review of the change by a reviewer who had no part in it
worked cases against the requirements and the specification, with a
side-by-side simulation of release 1.2 and the change at one and two lanes
in both simulators (0 mismatches, and each of four seeded faults caught);
its findings are rows R-14 to R-18 of ``doc/design_review.rst``. ``tests/run
verilator fourstate faults`` passed 46 of 46 runs on it.

Trials
------

.. list-table::
   :header-rows: 1
   :widths: 8 44 8 10 8 10 8

   * - trial
     - arrangement
     - band placed, %
     - band routed, %
     - utilization, %
     - overflow, tracks
     - flow setup, ns
   * - 1.2
     - run 20: coefficient registers free, with the lane
     - 64.4
     - 66.1
     - 52.1
     - 22
     - 0.73
   * - R
     - the RTL change alone, 1.2's floorplan
     - 64.9
     - 66.7
     - 52.3
     - 33
     - 0.76
   * - a1
     - coefficient group, register block, AXI slave and output stage in the rows below the east column
     - refused at the floorplan
     - --
     - --
     - --
     - --
   * - a2
     - group across the band's east edge, 225 um of it in those rows; register block 65%, AXI slave and output stage 62% dense
     - 63.9
     - 65.1
     - 52.2
     - 2,380
     - 0.59
   * - c1
     - each array with its selects in a lower channel
     - 58.8
     - global route failed
     - --
     - --
     - --
   * - c2
     - c1 with the read-back in the group
     - 58.5
     - 59.6
     - 51.9
     - 7,946
     - 0.45
   * - p1
     - 1.2's RTL, timing-driven placement's repairs not kept
     - 64.0
     - 65.7
     - 52.2
     - 600
     - 0.67
   * - p2
     - p1 with the RTL change
     - 64.0
     - 65.8
     - 52.1
     - 1,203
     - 0.54
   * - a3
     - group at the band's edge in the rows below the east column, AXI slave east of it, register block and output stage free
     - 62.8
     - 63.9
     - 51.7
     - 709
     - 0.82
   * - a4
     - AXI slave at the band's edge, group east of it, register block in the band's rows beside them, output stage free
     - 63.6
     - 65.1
     - 51.7
     - 159
     - 0.23
   * - a5
     - group at the band's edge (65%), output stage east of it, register block and AXI slave in the band's rows beside them
     - 62.9
     - 64.4
     - 52.0
     - 1,361
     - 0.42
   * - a5+w
     - a5 with the weight select in the bank pairs
     - 62.5
     - 64.0
     - 51.6
     - 659
     - 0.76
   * - a4+w
     - a4 with the weight select in the bank pairs
     - 63.3
     - 64.6
     - 51.7
     - 23
     - 0.73
   * - a4+w+s
     - a4+w with each bank pair's selects in a region of its capture rows
     - --
     - 63.8
     - --
     - 377
     - 0.76
   * - a4+w+e
     - a4+w with the setup ECO after detailed routing
     - 63.3
     - 64.7
     - 51.7
     - 23
     - 0.75

Remedy a, the coefficient group beside the register block
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The group is the coefficient registers, their clock gates and write decode,
the bin selects and, from c2 on, the read-back of both arrays: 1,772 cells,
46,191 um2 (43,475 um2 without the read-back). a1 stops in
``flow/floorplan/regions.tcl``::

    regions: coefficient group (575 um wide at 60%) and register block (392 um at 40%)
    leave no room for the AXI slave and output stage under the east column

The rows below the east column are 770 um wide inside the regions' boxes.
a2 packs them (group 60%, register block 65%, AXI slave and output stage
62%): the band reaches 65.1%, and global routing ends 2,380 tracks over,
834 in those rows and 1,147 on the strip between B7 and the die's east edge,
where the memory port and the register block's read data leave them.

Remedy c, from the diagnosis
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The channels are the largest free area outside the band (about 60,000 um2
each, 41% to 44% of their routing capacity used). c1 puts each array with
its selects into a lower channel, between B2 and B3 and between B6 and B7,
with that channel's capture registers, 55% dense. Global routing stops::

    [WARNING GRT-1285] 650 nets must cross the edge of the area from (0.0, 331.2) to
    (792.0, 424.8) um, but at these settings the router counts 418 tracks across it

since the read-back, left free, took 256 bits of each array out of the
channel. c2 keeps the read-back in the group: the band drops to 59.6%, but
the wire grows by 430,000 um (4,073,687 against 3,643,873 um) along the
725 um channels, and global routing ends 7,946 tracks over, 6,905 of them in
the channels. Timing-driven placement keeps 14,495 um2 of its repairs
(runs/020); p1 and p2 keep none of them: the band gains little (65.7% and
65.8%) and the overflow grows (600 and 1,203 tracks).

The other part of the diagnosis that a trial can use is the bank read data:
each bank pair sends its two 64-bit capture registers, 128 bits, through
its channel's mouth to the lane's 16-to-1 weight select in the band. With
the select in the pair (each pair returns the half word of the lane's
weight bin when it holds the bin, else zero, and the lane ORs the four
words), 32 bits leave each pair and the lane's multiplexer leaves the band.
It is the second RTL change of release 1.3 (``weight_index``), reviewed as
the first was (rows R-19 onwards of ``doc/design_review.rst``).

In a4+w+s the pair's selects (104 to 136 gates a pair) joined its capture
registers in the rows along both banks' pin edges: spread over the 725 um of
the channel, their wires overflowed by 377 tracks, and the selects stay free
(the placer puts them near the capture registers and the mouth).

The kept arrangement
~~~~~~~~~~~~~~~~~~~~

a3 to a5 move what the group displaces into the band's rows beside the
rows below the east column. Where the AXI slave leaves its pins (a5), its
inputs run along those rows to the band and global routing ends over by
1,361 tracks; where the register block is left free (a3) part of it goes to
the strip by the die's east edge (709 tracks). a4 keeps the AXI slave
beside the band and the group east of it: 159 tracks, 101 of them on the
west edge, and the band at 65.1%. With the weight select (a4+w) the band
is at 64.6% and the overflow at 23 tracks (rows below the east column 9,
rows below the west column 4, the strips by the die's edges 5, the band's
middle 3, the east channels 2).

Setup
~~~~~

Sign-off's ``--only slack,electrical,power`` on a4+w: setup +0.584 ns,
hold +0.082 ns, 21.46 mW. The worst paths start at
``u_solver.stage_valid[9]`` and end in the solver's stages 9 to 15, whose
gated clock arrives 0.25 ns before the launch clock::

    0.5841 u_solver.stage_valid[9]$_DFF_PP0_ -> u_solver.product_w_s15[28]$_DFF_P_
    0.6051 u_solver.stage_valid[9]$_DFF_PP0_ -> u_solver.num_i_a_s11[32]$_DFF_P_
    0.6086 u_solver.stage_valid[9]$_DFF_PP0_ -> u_solver.num_i_a_s11[28]$_DFF_P_

The flow's estimate had these at +0.73 ns. ``flow/route/post_detail_route.tcl``
now extracts the routed wires with the kit's extraction rules and the cut
resistances of the technology LEF (0.717 ns on this path) and sizes up the
cells of the paths under +0.75 ns, sizing and pin swaps only; the fill goes
back and the touched nets are routed again. On a4+w it resized 4 cells and
routed 11 nets again, with no router violation::

    post_detail_route: extracted setup 0.717 ns (slow), hold 0.081 ns (fast); target 0.75 ns
    [INFO RSZ-0051] Resized 4 instances: 4 up, 0 up match, 0 down, 0 VT
    post_detail_route: 4 cells resized or moved, 11 nets routed again
    post_detail_route: after the ECO setup 0.754 ns (slow), hold 0.081 ns (fast)

Sign-off's ``--only slack,electrical,power,drc,antenna,routing`` on a4+w+e
passed all six: setup +0.658 ns, hold +0.082 ns, 21.464 mW, DRC, antenna
and routing clean. Stepping B's ECO on that base used 11 spare gates and 1
spare flop, ``make eco-equivalence`` proved it equal to the patched RTL and
``make eco-compare`` passed.

Remedy b
~~~~~~~~

Not tried. At 52% of release 1.2's cells the columns stand at the core's
east and west edges, the channels at the 80 um least that routes their
buses (22 rows), and the rows below the columns at G's height and street;
another arrangement of the eight banks and G in the 2:1 outline frees no
area for the band without narrowing a channel or the rows under the
columns, and the band's share of the free area (59%) stays. The band's
density is the utilization times the band's share of the cells over its
share of the free area (52.1% x 74.8% / 59.0% = 66.1%), and a smaller cell
area shrinks the outline with it, since the die is derived at 52%: only
cells moved out of the band lower it.

Result
------

a4+w+e is release 1.3's layout: band 64.7% (routed), utilization 51.7%, so
release 1.2's outline and pins stay, overflow 23 tracks (target 0: not
met), and sign-off's setup, hold and power within the targets.
