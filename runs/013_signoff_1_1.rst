Sign-off of release 1.1's base and stepping B
=============================================

Layouts of commit 42d0bd4 (``make final``, then ``make eco`` for stepping B),
RTL of freeze 1.1 (commit d8cc024). Whole sign-off runs with ``--record``,
both steppings side by side, 6 jobs each (16 min)::

    signoff run signoff/habu_sdu.toml --record --out build/so11_rec_a -j 6
    signoff run signoff/habu_sdu.toml -D variant=b --record --out build/so11_rec_b -j 6

    SIGNOFF OPEN habu_sdu-a (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF OPEN habu_sdu-b (not signed off): 29 passed; open: goals; not applicable: rebuilt, levels, faults, record

The one open item in both is the pending row ``habu_sdu:goals:die_area_um2/min``:
the locked band of 2,695,000 to 2,752,000 um2 holds release 1.0's outline, and
release 1.1's die is 2,453,290 um2 at 52.3% utilization. ``runs/signoff.csv``
holds these runs' figures.

The first run of the base (same command, 11:10) failed two checks::

    ERROR ir           0 of 2 items passed, 232 s
            error drop/VDD: power.sources: ['TopMetal1', 21.6, 25.0] lies on no wire of VDD
    FAIL  goals        3 of 5 items passed, 0 s
            fail pending/die_area_um2: nothing fails under the pending row habu_sdu:goals:die_area_um2: remove the row

The supply feed points in ``signoff/habu_sdu_power.toml`` are generated from
the layout by ``make power_sources`` and still held release 1.0's strap
positions; renewed on this layout they are 319 a rail (commit da1490e). The
pending row named the goal, and sign-off's item is ``die_area_um2/min``; the row
now names the item. ``signoff run ... --only ir,goals --out build/so11_ir``
then passed ``ir`` before the two whole runs above.

Figures
-------

============================== ============================== ==============================
figure                         release 1.0 (849820e, run 9)   release 1.1 (42d0bd4, base)
============================== ============================== ==============================
cells at synthesis             46,306                         33,213
cells placed, cell area        54,689, 740,135 um2            39,835, 593,566 um2
die                            2336.04 x 1168.02 um           2215.08 x 1107.54 um
setup, func, slow              +0.710 ns                      +0.799 ns
setup, shift, slow             +5.32 ns                       +4.615 ns
hold, fast                     +0.058 ns                      +0.071 ns
clock skew, port skew          0.285, 0.088 ns                0.172, 0.098 ns
IR drop, worst rail            0.233%                         0.270% (VSS, 3.25 mV)
power, bench workload          30.88 mW                       30.66 mW
wire length                    --                             2,900,562 um
mutants (base), coverage       28/30, 19/20; 100%, 99.4%      28/30, 19/20; 100%, 99.4%
DRC, router, LVS               0, 0, pass                     0, 0, pass
============================== ============================== ==============================

Stepping B on its ECO of the same base: setup +0.799 ns, hold +0.073 ns, 48
nets routed again, no cell added, moved, resized or removed (``frozen`` passes
all seven items), mutants 30 of 30 and 20 of 20. The ECO takes 11 spare gates
and 1 spare flop (release 1.0: 10 and 1), because the new netlist has no gate
that ANDs the head's valid with ``res_ready`` and the edit takes a spare AND2
for ``result_left``.

The power is nearly release 1.0's: the flops (3,859 against 3,955) and the
clock trees carry most of it, and the smaller multipliers save mainly area.
Of the 30.66 mW, the clock trees take 6.83 mW, sequential cells 15.37 mW,
combinational cells 8.07 mW and the SRAMs 0.38 mW.

Worst paths
-----------

Setup, func, slow corner: an SRAM read into its capture register, as in
release 1.0::

    Startpoint: u_bankrd_0.u_sram_1.u_macro
    Endpoint: u_bankrd_0.capture[70]$_DFF_P_
         1    5.5872    0.0383    0.1594    1.3511 ^ sram_clock_buf10080/X (sg13g2_buf_4)
         1    9.2477    0.0739    6.7780    8.1292 ^ u_bankrd_0.u_sram_1.u_macro/A_DOUT[6] (RM_IHPSG13_1P_512x64_c2_bm_bist)
                        0.2227    0.0755    8.3982 ^ u_bankrd_0.capture[70]$_DFF_P_/D (sg13g2_sdfrbpq_1)
                                            0.79856 slack

Hold, fast corner: a ``clk_core`` to ``clk_cfg`` crossing, as in release 1.0,
``u_regs.access_active`` to ``u_axil.request_write``, +0.071 ns, through one
``dlygate4sd2`` that the flow's hold repair put there. The SRAM inputs' worst
hold slack is +0.076 ns (bank B6).

Drop::

    drop/VDD 0.17225 % (at most 3), 2.07 mV at rebuffer5689 (2197.47, 396.732)
    drop/VSS 0.27042 % (at most 3), 3.25 mV at input4426 (16.285, 884.307)

Both worst points lie at the die's west and east edges, between the feed
points of the assumed chip straps, as in release 1.0.

Cells beyond synthesis
----------------------

``scripts/cell_area.tcl`` on each base layout (``DESIGN_FILE=.../6_final.odb``)::

    kind              release 1.0 (849820e)         release 1.1 (42d0bd4)
    clock tree          866 cells  15,339 um2 2.1%    769 cells  14,481 um2 2.4%
    repair buffers    7,335 cells  58,857 um2 8.0%  6,066 cells  49,502 um2 8.3%
    antenna diodes      111 cells     604 um2 0.1%      0 cells       0 um2 0.0%
    spares            1,131 cells  15,627 um2 2.1%    897 cells  12,394 um2 2.1%
    ties              1,727 cells  12,534 um2 1.7%    670 cells   4,863 um2 0.8%

``cell_area.tcl``'s "repair buffers" include the 332 input and output port
buffers and leave out the 30 capacitance buffers of the repair after
placement; by the flow step that inserted them, release 1.1's repair buffers
are 5,764 cells of 47,267 um2, 7.96% (``runs/016_overflow_and_repair_buffers.rst``).

The ties fell by 1,057 because the SRAMs' test data, mask and address pins now
share one tie per eight pins (commit 7d66fd9, ``runs/010_layout_cells.rst``);
the 1,730 ties that had been counted against the spare clusters were those,
and the clusters hold three ties each, every one at the kit's fan-out limit of
eight. The repair buffers fell with the logic, but their share did not: most
are buffers that timing-driven placement puts on the lane's and solver's nets,
and the memory port's write data, mask and address, which reach all eight
banks, keep about 700 of them. No planned distribution tree was built for that
port.

Own checks
----------

``make final-checks`` on the same layouts (3 min 17 s) passed: floorplan and
scan checks, utilization (52.3%, band 62.7%), clock reports, scan flush through
all eight chains, the four-state checks, equivalence of the synthesized and
routed netlists with the RTL, stepping B's routed netlist with the stepping-B
RTL, and the layer comparison::

    Front-end layers through Contact in either file: 9, differing: 0
    RESULT: PASS

Fresh clone
-----------

``make signoff`` in a fresh clone of commit f986066, with an empty HOME and no
folder of the project beside it, rebuilt both layouts, the ECO and the
hand-off views from the committed files and ran both whole sign-offs and the
own checks in 26 min 31 s, exit 0::

    SIGNOFF OPEN habu_sdu-a (not signed off): 28 passed; open: goals; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF OPEN habu_sdu-b (not signed off): 29 passed; open: goals; not applicable: lock, rebuilt, levels, faults
    RESULT: PASS

Its ``record`` check compared every figure with ``runs/signoff.csv`` and
passed: setup +0.798557 ns, hold +0.071192 ns and 30.6576 mW, as above. Its
``lock`` check does not apply there, since no lock lies beside a fresh clone.
``.ci/run`` in a fresh clone of commit 3be428f with an empty HOME passed in
7 min 44 s (51 tests, sign-off's function checks, the flow through placement,
the early sign-off, the floorplan checks and equivalence).

Not run
-------

- ``signoff run --release`` was not run on these layouts; release 1.1 follows
  once the die-area goal moves.
