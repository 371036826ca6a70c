==========================
Habu-SDU integration notes
==========================

Habu-SDU is a hard block of 2245.32 um x 1122.66 um with nine SRAMs (releases
1.5 to 1.8; 2199.96 um x 1099.98 um in release 1.4), delivered as one flat
layout in two steppings. It takes rays from the correction block
on its west edge, returns results towards the serializer on its east edge,
passes the 96-bit sample bus from west to east, and is configured over
AXI4-Lite on its south edge. The function, the schedule and the floorplan are
in the `specification <specification.rst>`_, and the ports and registers in
the `interface specification <interface.rst>`_. These notes give what the chip
must provide.

They describe release 1.8: the base layout of commit 5d090ee (``make
final``), built from the RTL of commit a811741, with stepping B's ECO of the
same commit, and the four-bank derivative of the last section, whose
layouts are those of commit 51edbe8 (the same RTL; after the tree builder
that commit's flow hangs a clock buffer on a nearer driver of its parent
net where its own driver is far, which moved one leaf buffer of slot 1's
gated branch, and its post-route stage moves the cells that a routing
violation names, which these layouts did not need). The base's core is
2214.24 um x 1107.54 um and starts 15.36 um from the west edge and 7.56 um
from the south edge (``DIE_AREA`` and ``CORE_AREA``, derived in
``flow/config.mk``). Release 1.7 (release commit 7a714c5) is the previous
release, with the base's layouts of commit 83af8c1 and the derivative's of
commit 1541eb7, built from the RTL of commit e9b80b6. Release 1.6 (release
commit 27c37a1) had release 1.5's base layout of commit 718b120 (release
commit ad3e09e) and the derivative's layout of commit 4c19b09. Release 1.4
(base 7b4f075, release commit 7006a96) had a core of 2169.12 um x
1084.86 um at the same offsets. Where a figure of an earlier release is
given, it is named.

Release 1.8 keeps the outline, pins, supply straps and feed points of
releases 1.5 to 1.7 (``scripts/pin_table.py`` and
``scripts/power_sources.tcl``, the scripts of ``make pin_table`` and ``make
power_sources``, write the same files from the new layouts of both
designs), and their function, ports, register map, speed grades, port
budgets, stepping-B change and scan chain lengths. Its RTL moves the lane's
four stage-6 Jacobian multiplies into a module of their own without
changing the function, so that stepping B's synthesis builds the same gates
for them as the base's (specification, Stepping B). For the chip it
changes only what is measured on the new layouts, such as the power and the
IR drops.

Release 1.7 kept the outline, pins, supply straps and feed points of
releases 1.5 and 1.6, and their function, ports, register map, speed
grades, port budgets and stepping-B change. Its RTL left the memory-port
fields of ``sdu_regs`` (write flag, SRAM select, bank, index and half)
without a reset, so a reset during a memory write cannot move the write to
another SRAM word; the interface specification's Reset section gives the
32 bits that such a reset may change. For the chip it changed the power and
the scan chains (chain 7 holds 126 flops, and a shift still takes 630
cycles). Inside, it gave each level-3 buffer of the clock tree a driver of
its own, and balanced the routed tree with delay buffers as well as sizes.

Release 1.5 kept the function, ports, register map, speed grades, port
budgets and stepping-B change. For the chip it changed the outline, so that
every pin and supply strap moved (take them from the pin table below and the
feed points from ``signoff/habu_sdu_power.toml``), the power, since then
given on the bench's traffic phase with every SRAM access counted (28.25 mW
at 120 MHz, 32.96 mW at 140 MHz, against release 1.4's 30.75 and 35.87 mW
on the same measure), the IR drops and the scan chains (a shift took 630
cycles). Inside, it reads a slot's weights once per ray into held sets at
the SRAM pins.

Release 1.4 comes in two speed grades from one layout a stepping: the
120 MHz grade of the requirements and a 140 MHz grade (``clk_core`` 7.142 ns,
``clk_cfg`` 14.284 ns). It keeps release 1.3's outline, pins, supply straps,
feed points, function, ports and register map. For the chip it changes the
clocks (a grade to choose), the power (21.30 mW at 120 MHz, 24.85 mW at
140 MHz), the IR drops, the scan chains (a shift takes 552 cycles), and the
hand-off views, which carry the functional SDC of each grade. Inside, the
solver's stages are rebalanced for 7.142 ns and the clock tree is balanced on
the routed layout.

Release 1.3 kept release 1.2's outline, pins, supply straps and feed
points (``make pin_table`` and ``make power_sources`` give the same files),
and its function, ports and register map. For the chip it changes the power
(21.46 mW on the bench workload against 21.14 mW), the IR drops, and the
scan chains, which are one flop longer: a shift takes 546 cycles. Inside, the
coefficient registers, their bin selects and read-back moved into the rows
below the east column, and each bank pair selects the lane's weight word.

Release 1.2 changed three things for the chip against release 1.1:

- The block shrinks from 2215.08 um x 1107.54 um (core 2184.00 um x
  1092.42 um, same offsets) to the outline above, so every pin and supply
  strap moves. Take the positions from the pin table below.
- The test ports ``test_mode``, ``scan_en``, ``scan_in`` and ``scan_out``
  move from under the west column to the south edge under the centre band's
  west end.
- ``scan_en`` is timed in shift and must settle 4.3 ns before the capture
  edge, and ``rst_n`` must stay high while the tester shifts and captures
  (see the scan section below and the specification's scan section).

Release 1.0, whose layouts are those of commit 849820e, was 2336.04 um x
1168.02 um with a core of 2304.96 um x 1152.90 um, and it placed the sample
bus's pins along the bank columns. Where a figure below is that of an
earlier release, the text says so.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - Pin
     - Frequency
     - Requirement
   * - ``clk_core``
     - 120 MHz or 140 MHz
     - 8.333 ns (120 MHz grade) or 7.142 ns (140 MHz grade) period, setup
       uncertainty 250 ps, hold 50 ps
   * - ``clk_cfg``
     - 60 MHz or 70 MHz
     - ``clk_core`` divided by 2 outside the block, rising edges aligned with
       ``clk_core``

Both grades are the same layout a stepping; the chip runs it at either.
The 120 MHz grade is signed off by ``signoff/habu_sdu.toml``, the 140 MHz
grade by ``signoff/habu_sdu_140.toml``, each with its own limits file. The
constraints of a grade are ``constraints/habu_sdu_func.sdc`` with
``CLK_CORE_PERIOD`` set to its period (``constraints/README.rst``), and the
hand-off views hold each grade's functional SDC as written from the finished
layout (``habu_sdu_120.sdc``, ``habu_sdu_140.sdc``).

The two clocks are synchronous, and the block times the paths between them
instead of synchronizing them. ``clk_cfg`` may therefore arrive at its pin up
to 0.3 ns before or after ``clk_core`` arrives at its own pin, and no more.
The divider and the routing to the two pins must hold that skew at every
corner. The AXI4-Lite ports are timed against ``clk_cfg`` at the boundary, so
the chip's AXI master must run on ``clk_cfg``, or on ``clk_core`` edges that
coincide with ``clk_cfg`` rising edges.

In scan shift both clocks run at 25 MHz (40 ns) from the tester.

Reset
=====

``rst_n`` is active low and asynchronous. Inside the block it enters one
two-flop synchronizer per clock, so the chip needs no reset synchronizer of its
own for the block, and the pin's path to the two synchronizers is bounded at
one ``clk_core`` period inside the block (8.333 ns or 7.142 ns). ``rst_n`` must be low for at least four
``clk_core`` cycles (33.3 ns at 120 MHz, 28.6 ns at 140 MHz). The clocks need not run during reset, but each
clock domain leaves reset only after two rising edges of its own clock. After
reset ``CTRL.ENABLE`` is 0, so no ray is accepted until software has loaded
the spectra, the start grid and the coefficients and set it. The memories keep
their contents through a reset as the interface specification's Reset section
states, and are undefined after power-up.

With ``test_mode`` at 1 the synchronizers are bypassed and ``rst_n`` resets
every register directly. In functional operation ``test_mode`` and
``scan_en`` must be held at 0.

Port budgets
============

The budgets below are the external input and output delays that the block is
signed off with. They count from the mean clock arrival at the block's
registers. An input delay is the time that the chip side may take after the
clock edge to present the data at the pin, and an output delay is the time
that the chip side needs after the pin before its capturing edge. Minimum
delays are 0 ns. Every input is assumed to be driven by ``sg13g2_buf_4``.
The budgets are the same in both grades: the chip side's wires do not
shorten with the clock, so at 140 MHz the block's own share of each port
path is 1.19 ns shorter (2.38 ns on AXI), and it is signed off so.
The mean arrivals of both clocks at each corner are given in the
specification's clocking section. On the base of commit 5d090ee every
port register lies within 0.063 ns of ``clk_core``'s mean arrival and
0.018 ns of ``clk_cfg``'s at the slow corner (sign-off's clock check in the
release runs of ``runs/039_release_1_8.rst``), within the 0.5 ns that the
budgets allow; on release 1.7's base, commit 83af8c1, it was 0.047 ns and
0.015 ns; on release 1.5's routed base, commit 718b120, it was
0.062 ns (``runs/035_release_1_5.rst``); on release 1.5's first layout, commit 26cd098, it was 0.057 ns; on that of release 1.4, commit 7b4f075, it was 0.053 ns; on that of release 1.3, commit 4133f33, it was 0.145 ns, on that of
release 1.2, commit 11587af, it was 0.063 ns, on that of
release 1.1, commit 42d0bd4,
it was 0.098 ns, and on that of release 1.0, commit 849820e, 0.088 ns
(``runs/006_decap_and_hold_margin.rst``).

.. list-table::
   :header-rows: 1
   :widths: 24 30 10 12 12 12

   * - Interface
     - Ports
     - Clock
     - Input (ns)
     - Output (ns)
     - Load (fF)
   * - ray input
     - ``ray_valid``, ``ray_data[63:0]``, ``ray_ready``
     - ``clk_core``
     - 3.3
     - 3.3
     - 10
   * - results
     - ``res_valid``, ``res_data[47:0]``, ``res_ready``
     - ``clk_core``
     - 3.75
     - 3.75
     - 10
   * - sample pass-through
     - ``smp_in[95:0]``, ``smp_out[95:0]``
     - ``clk_core``
     - 4.2
     - 4.2
     - 20
   * - AXI4-Lite
     - ``s_axil_*``
     - ``clk_cfg``
     - 8.3
     - 8.3
     - 10
   * - reset and test, functional mode
     - ``rst_n``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - ``clk_core`` (chain 7 ``clk_cfg``)
     - 4.2
     - 4.2
     - 10
   * - every port, scan shift
     - all
     - both at 40 ns
     - 16.0
     - 16.0
     - 10 (``smp_out`` 20)

The sample bus leaves exactly two ``clk_core`` cycles after it enters. Its
4.2 ns budgets allow for the serializer across the die, and the block spends
one full cycle carrying the bus from its west to its east edge.

Pins and layers
===============

The table below gives every signal pin by edge and the supply straps of the
base of commit 5d090ee, from its DEF (``make pin_table`` writes it to
``doc/pins.rst``). The stepping-B DEF gives the same table, and the table
is unchanged from releases 1.5 to 1.7. Each signal pin
is 0.2 um wide and reaches 0.72 um into the die from its edge; positions are
the pins' centres.

.. include:: pins.rst

Every bit of the sample bus enters and leaves at one height,
and its two stages sit in the channels' outer ends beside its pins. In release
1.0 ``smp_in`` and ``smp_out`` were spread along the whole height of the bank
columns, above the ray and result pins.

The block routes its signals on Metal1 to Metal5 and its power grid on Metal5
and TopMetal1. TopMetal2 belongs to the chip: the block has no shapes on it,
and the chip may route TopMetal2 anywhere over the block. The chip's own
TopMetal2 lines must keep the kit's spacing to each other (5 um where one is
wider than 5 um and they run side by side for more than 50 um).

The block draws no metal fill. The kit's density deck on the base of release
1.1, commit 42d0bd4, finds Metal2 at 23.7%, Metal3 at 29.3%, Metal4 at 29.4%, Metal5 at
13.0% and TopMetal1 at 5.7%, under the kit's minimum of 35% (25% for
TopMetal1), while Activ, GatPoly and Metal1 pass (``make kit-density``,
``runs/014_kit_decks.rst``). The chip's fill step must fill the block's area
on Metal2 to TopMetal1, keeping clear of its pins. The kit's whole DRC deck,
extra rules included, finds only off-grid Metal1 pin shapes inside the kit's
SRAMs (``make kit-drc``), and a stricter copy of its antenna deck finds no
marker (``make kit-antenna``, ``runs/014_kit_decks.rst``). On the base of
release 1.2, commit 11587af, the same three decks give the same results:
8,704 off-grid SRAM pin shapes and nothing else, density failing without
fill, and no antenna marker (run 23 of ``runs/README.rst``). They were not
run on the base of release 1.3; sign-off's DRC and antenna checks pass
there.

Power grid
==========

The block's supply pins are its vertical TopMetal1 straps, 2.2 um wide, which
run over the whole block. VDD and VSS straps alternate, so each supply has a
strap every 75.6 um; the supply rows of the pin table give their positions.
The chip's horizontal TopMetal2 straps cross them and connect to them with
vias at every crossing. Inside the block the
standard-cell rails connect to the TopMetal1 straps through via stacks, and
horizontal Metal5 straps over the SRAMs join their Metal4 supply pins to the
TopMetal1 straps. Every gap of four sites or more in the standard-cell rows
holds one of the kit's decap cells, 40,725 cells of 487,716 um\ :sup:`2` on
the base of commit 5d090ee, 40,564 cells of 485,475 um\ :sup:`2` on the base
of commit 83af8c1, 40,564 cells of 486,292 um\ :sup:`2` on
release 1.5's base of commit 718b120, 38,185 cells of 456,120 um\ :sup:`2` on
its first layout, commit 26cd098, 36,770 cells of 440,854 um\ :sup:`2` on
the base of commit 7b4f075, 36,888 cells of 442,695 um\ :sup:`2` on
the base of commit 4133f33, 36,580 of 439,317 um\ :sup:`2` on the base of
commit 11587af, 37,437 cells of 448,106 um\ :sup:`2` on the base
of release 1.1, commit 42d0bd4, and 46,845 cells of 557,378 um\ :sup:`2` on the
base of release 1.0, commit 849820e (``scripts/cell_area.tcl``). No supply
noise target was given, and the block's decap has not been checked against
one.

The block's power is the hand-off figure of ``runs/power.csv``, at the
typical corner on the bench's traffic phase (the sustained workload, from the
first ray offered to the last result taken): 28.18 mW at 120 MHz and
32.87 mW at 140 MHz on the base of commit 5d090ee (release 1.8's rows;
stepping B 28.18 mW at 120 MHz). Sign-off's own power check on the same
window gives 26.76 and 31.22 mW (recorded runs of
``runs/039_release_1_8.rst``). Release 1.7's base (commit 83af8c1) drew
27.91 and 32.56 mW, release 1.5's (commit 718b120) 28.25 and 32.96 mW. The hand-off figure and sign-off's
differ in the SRAMs: sign-off prices an SRAM access at the product of its
enable pins' duties, about one bank read in 16 of those that happen, while
the hand-off figure counts every read and write in the window at the
Liberty's energy (1.441 mW of SRAM accesses at 120 MHz). Glitch power is not
counted. Budget the chip for the hand-off figure. Release 1.4's layouts,
measured the same way, draw 30.75 and 35.87 mW; the figures that release 1.4
gave, 21.30 and 24.85 mW, were sign-off's over the whole workload run, whose
first 38% is the configuration load with the engine idle, and so understated
the power at the stated throughput. Release 1.1 drew 30.66 mW and release
1.0 30.9 mW on the old measure (``runs/013_signoff_1_1.rst``,
``runs/006_decap_and_hold_margin.rst``).

For its static IR analysis the block assumes chip TopMetal2 straps every
100 um for each supply, VDD at y = 25 um + 100 um x *k* and VSS at
y = 75 um + 100 um x *k* from the block's south edge. That places an ideal
source every 100 um along each TopMetal1 strap. A chip grid with a wider strap
pitch invalidates that analysis and must be agreed first. The static IR limit
is 3% per rail, and it is shared between the block and the chip, because
their drops add.

On the base of commit 5d090ee these are 330 sources for VDD, 11 on each of
its 30 straps, and 319 for VSS, 11 on each of its 29 straps
(``signoff/habu_sdu_power.toml``, which ``scripts/power_sources.tcl``, the
script of ``make power_sources``, writes unchanged from that layout), as on
release 1.7's base of commit 83af8c1 and release 1.5's of commit 718b120.
On the bases of commits 26cd098, 7b4f075,
4133f33 and 11587af they were 319 for each supply, 11 on each of 29 straps;
release 1.1 had the same counts at its own strap positions, and release 1.0
had 380 for VDD and 347 for VSS. Sign-off's static IR check gives the drops
below, for release 1.5, whose base release 1.6 kept, from the recorded runs of
``runs/035_release_1_5.rst`` at each grade, for release 1.4 from those of
``runs/025_release_1_4_layout.rst``, for release 1.3 from the
recorded run of ``runs/022_release_1_3_layout.rst``, for release 1.2 from that of
``runs/018_release_1_2_layout.rst``, for release 1.1 from that of
``runs/013_signoff_1_1.rst``, and for release 1.0 from its whole run on the
routed base of commit 849820e (``runs/006_decap_and_hold_margin.rst``).

.. list-table::
   :header-rows: 1
   :widths: 17 17 17 17 16 16

   * - Rail
     - Drop, release 1.5, 140 MHz (120 MHz)
     - Left for the chip
     - Drop, release 1.4, 140 MHz (120 MHz)
     - Drop, release 1.3
     - Drop, release 1.2
   * - VDD
     - 0.363% (0.311%), 4.35 mV (3.73 mV)
     - 2.64%
     - 0.265% (0.227%), 3.18 mV (2.72 mV)
     - 0.21% (2.53 mV)
     - 0.20% (2.41 mV)
   * - VSS
     - 0.230% (0.197%), 2.76 mV (2.36 mV)
     - 2.77%
     - 0.277% (0.238%), 3.33 mV (2.85 mV)
     - 0.237% (2.84 mV)
     - 0.211% (2.53 mV)

On the base of commit 5d090ee sign-off's static IR check (release runs of
``runs/039_release_1_8.rst``) gives 0.246% (2.95 mV) on VDD and 0.269%
(3.23 mV) on VSS at 140 MHz, 0.211% (2.53 mV) and 0.231% (2.77 mV) at
120 MHz, which leaves 2.73% and 2.77% for the chip. Release 1.7's base
(commit 83af8c1) dropped 0.328% on VDD and 0.215% on VSS at 140 MHz. Release 1.5's
first layout (commit 26cd098) dropped 0.278% on VDD and 0.285% on
VSS at 140 MHz. Release 1.1 dropped 0.172% on VDD and 0.270% on VSS. Release 1.0 dropped 0.147% on VDD and 0.233% on VSS.

The chip's drop from its supply to the TopMetal2 crossings over the block must
stay within what is left of the 3%.

Scan
====

The block is full scan with eight chains. Chains 0 to 6 are clocked by
``clk_core`` and chain 7 by ``clk_cfg``, so no chain mixes clocks. The lengths
below are those of the base of commit 5d090ee (``scan_chains.txt`` of the
flow, and the chain lines of ``scripts/check_floorplan.tcl``), and they
include the spare flops, which are chained like the others: 71 of the 73
spare flops are on ``clk_core`` there and two on ``clk_cfg``. The project's
scan flush simulation shifts through all eight chains of that layout
(``tests/scan_flush/run.sh``, the script of ``make scan-flush``: ``SCAN
FLUSH PASS: 8 chains, 1292 cycles of 40 ns``).

.. list-table::
   :header-rows: 1
   :widths: 16 22 22 40

   * - Chain
     - Clock
     - Flops
     - Of which spare
   * - 0
     - ``clk_core``
     - 629
     - 8
   * - 1
     - ``clk_core``
     - 629
     - 17
   * - 2
     - ``clk_core``
     - 629
     - 11
   * - 3
     - ``clk_core``
     - 629
     - 5
   * - 4
     - ``clk_core``
     - 629
     - 11
   * - 5
     - ``clk_core``
     - 629
     - 12
   * - 6
     - ``clk_core``
     - 630
     - 7
   * - 7
     - ``clk_cfg``
     - 126
     - 2

A shift therefore takes 630 cycles at 40 ns, 25.2 us, to load or unload every
chain, as on release 1.7's base (commit 83af8c1), whose chains had the same
lengths and the same 73 spare flops, spread otherwise over chains 0 to 4.
Release 1.5's base (commit 718b120, also release 1.6's) had chains of
629 or 630 flops and 125 on chain 7, with 74 spare flops, one of them on
``clk_cfg``, and a shift of 630 cycles, as on release 1.5's first layout
(commit 26cd098, 72 spare flops). In release 1.4 (commit 7b4f075) the ``clk_core`` chains held 551 or
552 flops and chain 7 125, with 66 spare flops, and a shift took 552 cycles;
in release 1.3 (commit 4133f33) the ``clk_core`` chains held 545 or 546
flops and chain 7 126, with 68 spare flops, and a shift took 546 cycles; in
release 1.2 (commit 11587af) the ``clk_core`` chains held 544 or 545
flops and chain 7 125, with 66 spare flops, and a shift took 545 cycles; in
release 1.1 (commit 42d0bd4) the chains held 543 or 544 flops and 124, with 69
spare flops, and a shift took 544 cycles; in release 1.0 (commit 849820e) the
``clk_core`` chains held 559 or 560 flops with 87 spare flops among them, and
a shift took 560 cycles.

In shift, ``scan_en`` and ``test_mode`` are 1 and both clocks run at 40 ns.
``scan_en`` is also the test enable of every clock gate, so every gated
register shifts. With ``test_mode`` at 1 the reset synchronizers are bypassed
and ``rst_n`` controls every register directly, so ``rst_n`` must stay high
while the tester shifts and captures. From release 1.2 on ``scan_en`` is
timed in shift: the tester must have it settled at the pin at least 4.3 ns
before the rising edge that captures, and before the first shift edge after
it, and it may change from the clock edge on (specification, scan section). The SRAMs are not scanned,
and their built-in self-test pins are tied off inside the block.

Steppings
=========

Both steppings have the same outline, pins, abstract and layers up to and
including Contact, so one footprint serves both. Stepping B is a metal-only
edit of the base layout. On the layouts of release 1.3 (base of commit
4133f33, ECO of commit c945c10) the layer comparison (``make eco-compare``)
finds the ten layers through Contact identical in the two GDS files, and
sign-off's frozen check of stepping B (7 of 7 items) found no change
(``runs/022_release_1_3_layout.rst``). On the layouts of release 1.2 (base of commit
11587af) the layer comparison (``make eco-compare`` in ``make final-checks``)
finds the ten layers through Contact identical in the two GDS files, and
sign-off's frozen check of stepping B (7 of 7 items) found no change in the
placement, the layers up to Contact, the clock tree, the pins or the
outline, and no cell added, moved, resized or removed
(``runs/018_release_1_2_layout.rst``). The layouts of release 1.1 (base of
commit 42d0bd4) gave the same in both checks (``runs/012_floorplan_1_1.rst``,
``runs/013_signoff_1_1.rst``). On the layouts of release 1.0 (commit 849820e) the layer comparison and the frozen
check found the same, the latter in the whole sign-off run of stepping B
recorded as run 8 in ``runs/README.rst``. Each stepping has its own GDS,
netlist, parasitics, Liberty views and constraints.

Software tells the steppings apart by ``ID[3:0]``, read at address 0x0000.
Bit 0 comes from the stepping net, which also passes the ill-conditioned flag
to ``res_data[32]``, and the edit moves that net from a tie-low to a
tie-high.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - Base stepping
     - Stepping B
   * - ``ID`` after reset, one lane
     - 0x5344_0110
     - 0x5344_0111
   * - ``ID`` after reset, two lanes
     - 0x5344_0120
     - 0x5344_0121
   * - iteration with the determinant below the reciprocal's range
     - saturated step applied
     - both estimates hold
   * - ``res_data[32]``
     - always 0
     - ill-conditioned flag of the ray
   * - ``STATUS[10]``
     - reads 0
     - sticky, write-one-to-clear record of an ill-conditioned result

Hand-off views
==============

``make views`` writes the views of both steppings, into ``build/views/base``
and ``build/views/stepping_b``. It copies the GDS, DEF, netlist, parasitics
and constraints of each finished layout, and it generates the abstract and
the Liberty models from that layout. ``make final`` builds the base layout and
``make eco`` the stepping-B layout, and ``make views`` runs them first where
their inputs have changed.

.. list-table::
   :header-rows: 1
   :widths: 16 30 54

   * - View
     - File
     - Source
   * - GDS
     - ``habu_sdu.gds``
     - the finished layout, with the SRAMs' GDS merged in
   * - LEF
     - ``habu_sdu.lef``
     - abstract generated from the finished layout
   * - Liberty
     - ``habu_sdu_slow.lib``, ``habu_sdu_typ.lib``, ``habu_sdu_fast.lib``
     - timing models generated from the finished layout, one session a
       corner, with the 140 MHz grade's constraints; their arcs do not
       depend on the clock period, and both grades use them
   * - netlist
     - ``habu_sdu.v``
     - the finished layout's netlist, with scan chains, spares and the tree
   * - SPEF
     - ``habu_sdu.spef``
     - the flow's extraction of the finished layout
   * - SDC
     - ``habu_sdu_120.sdc``, ``habu_sdu_140.sdc``
     - the functional-mode constraints of each grade, written from the
       finished layout by ``scripts/write_grade_sdc.tcl`` (clocks, port
       budgets, ``rst_n`` bound, derates, drivers and loads, with the test
       ports held at 0). The shift mode is in
       ``constraints/habu_sdu_shift.sdc``. Up to release 1.3 the view was
       one ``habu_sdu.sdc`` as the flow wrote it.
   * - DEF
     - ``habu_sdu.def``
     - the finished layout

Release 1.8's views are those that ``make views`` writes from the layouts of
commit 5d090ee, and release 1.7's came from those of commit 83af8c1.
``make views`` wrote the views of both steppings of release
1.5 from the layouts of commit 718b120, in the working tree and within
``make signoff`` in a fresh clone of the release commit ad3e09e; ``runs/035_release_1_5.rst`` lists each
file with its size and SHA-256, and the base DEF has the checksum of the file
that its release runs read. ``make views`` wrote the views of both steppings of release 1.4 from the
layouts of commit 7b4f075, in the working tree and within ``make signoff``
in a fresh clone of the release commit 7006a96; ``runs/026_release_1_4.rst``
lists each file with its size and SHA-256, and the GDS and DEF of each
stepping have the checksums of the files that its release runs read.
``make views`` wrote the views of both steppings of release 1.3 from the
layouts of commit 4133f33 and the ECO of commit c945c10, in the working tree
and within ``make signoff`` in a fresh clone of the release commit 5d6c1e2.
``runs/023_release_1_3.rst`` lists each file with its size and SHA-256: the
GDS and DEF of each stepping have the checksums of the files that its release
run read. ``make views`` wrote the views of both steppings of release 1.2 from the
layouts of commit 11587af, in the working tree and within ``make signoff`` in
a fresh clone of the release commit 1b91352. ``runs/019_release_1_2.rst``
lists each file with its size and SHA-256: the GDS and DEF of each stepping
have the checksums of the files that its release run read. Release 1.1's
views came from the layouts of commit 42d0bd4 (release commit e063282,
``runs/015_release_1_1.rst``) and release 1.0's from those of commit 849820e.
No check compares the LEF and Liberty views with the layout. They are written
by the flow's abstract step and were not read back.

Four-bank derivative habu_sdu_1k
================================

The four-bank derivative ``habu_sdu_1k`` is a second product from the same
source, first released in release 1.6, with four
``RM_IHPSG13_1P_1024x64_c2_bm_bist`` spectrum banks in place of the eight
512x64 banks. It departs from the requirements in its memory set
alone (five SRAMs where they name nine). Its clocks, reset, port names and
budgets, modes, scan ports, register map and steppings are the base's as
described above, at the 120 MHz grade only: it has no 140 MHz grade. Its
``ID`` reads as the base's (0x5344_0110 and 0x5344_0111 for stepping B), so
software cannot tell the derivative from the base by a register; the chip
knows which one it holds. The figures in this section come from its
layouts of commit 51edbe8, release 1.8's, built from the same RTL as the
base's, and their recorded sign-off runs (``signoff run
signoff/habu_sdu_1k.toml --record``, and ``-D variant=b``), unless they are
named as an earlier release's: release 1.7's layouts were those of commit
1541eb7 (``runs/038_release_1_7.rst``), and release 1.6's those of commit
4c19b09 (``runs/036_habu_sdu_1k_first_pass.rst``,
``runs/037_release_1_6.rst``).

Outline and pins
----------------

The die is 2162.16 x 1081.08 um (2,337,468 um\ :sup:`2`), the core 2131.20 x
1065.96 um at (15.36, 7.56) um. Pins stand on the base's edges: ``ray_*``,
``smp_in`` on the west, ``res_*``, ``smp_out`` on the east, beside the rows
below the bank columns, and AXI, clocks, reset and test ports on the south.
Unlike the base, the sample bus's pins do not face the channels. The table
gives every pin and the supply straps of the derivative's base stepping
(``make DESIGN=habu_sdu_1k pin_table``); stepping B has the same pins, and
the table is unchanged from releases 1.6 and 1.7.

.. include:: pins_habu_sdu_1k.rst

Power grid and IR
-----------------

The grid is the base's on this outline: TopMetal1 straps over the whole
block, VDD and VSS alternating, 29 VDD and 28 VSS straps. The static IR
analysis takes the base's assumption of chip TopMetal2 straps every 100 um
for each supply (VDD at y = 25 um + 100 um x *k*, VSS at y = 75 um + 100 um
x *k*), which gives 319 VDD and 280 VSS feed points
(``signoff/habu_sdu_1k_power.toml``, written by ``make DESIGN=habu_sdu_1k
power_sources``; its script writes the same file from the layouts of
commit 51edbe8).
Sign-off's static IR check finds 0.168% on VDD (2.02 mV) and 0.163% on VSS
(1.95 mV) on the layouts of commit 51edbe8, against 3% (release runs of
``runs/039_release_1_8.rst``); release 1.7's layouts (commit 1541eb7) gave
0.205% and 0.173%, release 1.6's (commit 4c19b09) 0.192% and 0.198%.

The hand-off power, measured as the base's, is in ``runs/power.csv``:
27.561 mW at 120 MHz on the layouts of commit 51edbe8 (stepping B
27.562 mW), with sign-off's power check on the same window at 25.74 mW
(release 1.8's rows; release 1.7's layouts drew 27.389 mW and release
1.6's 28.041 mW). The
derivative reads each bank as often as the base reads a pair, and a
1024x64 read costs 91.8 pJ against 68.9 pJ.

Scan
----

Eight chains, as in the base: chains 0 to 6 on ``clk_core`` with 629 or 630
flops, chain 7 on ``clk_cfg`` with 124 (``scan_chains.txt`` of the flow,
and the chain lines of ``scripts/check_floorplan.tcl``). The ``clk_core``
chains hold the 76 spare flops; no spare flop is on ``clk_cfg``. A shift
takes 630 cycles. Release 1.7's layouts (commit 1541eb7) held 75 spare
flops, all on ``clk_core``.

Hand-off views
--------------

``make DESIGN=habu_sdu_1k views`` writes the views of both steppings into
``build/habu_sdu_1k/views``, as the base's, with one functional SDC
(``habu_sdu_120.sdc``). ``runs/037_release_1_6.rst`` lists each file of
release 1.6's views, from the layouts of commit 4c19b09, with its size and
SHA-256.
