Release 1.3 layout: the coefficient group and the weight select out of the band
===============================================================================

Release 1.3 keeps release 1.2's function, ports, register map, schedule,
latency, outline, pins and stepping-B change. Its RTL is that of commit
b1bae24 (RTL freeze 1.3), its layouts are those of commit 4133f33 (``make
final``), and stepping B's ECO is that of commit c945c10 (``make eco``). Both
steppings had whole sign-off runs with ``--record``, side by side with 7 jobs
each, stepping B's again after commit c945c10 (about 10 min each)::

    signoff run signoff/habu_sdu.toml --record --out build/signoff/rec13-a -j 7
    signoff run signoff/habu_sdu.toml -D variant=b --record --out build/signoff/rec13-b -j 7

    SIGNOFF PASS habu_sdu-a: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS habu_sdu-b: 30 passed; not applicable: rebuilt, levels, faults, record

``runs/signoff.csv`` holds these runs' figures. Stepping B's first record
run, on the ECO of commit 4133f33, also passed, with +0.548 ns of setup from
``res_ready`` to the output stage's head registers: the ECO had put its
``result_left`` gate halfway to ``res_ready``'s port buffer. Commit c945c10
puts it beside the output stage, and the second run gives +0.658 ns.

``make final-checks`` on these layouts: ``final-checks: PASS, every own check
of the finished layouts``::

    check_floorplan: PASS, 1394415 items
    utilization: 51.7% of the core less the SRAMs (band 50-54%); whole core with SRAMs 77.4%
    utilization: centre band 600 um wide, 64.7% dense (limit 65%)
    band_share: lane and solver 347879 um2, 2052 um2 (0.59%) outside the band
    clock tree pins over their slew limit: 0         (slow, fast and typical corners)
    SCAN FLUSH PASS: 8 chains, 1124 cycles of 40 ns
    xcheck: rtl, memories load / memories unknown / netlist: XCHECK PASS
    make equivalence (synthesized and layout netlists), make eco-equivalence: EQUIVALENT (exit 0)
    Front-end layers through Contact in either file: 10, differing: 0  (RESULT: PASS)

Targets
-------

Figures of the base from run ``rec13-a`` unless the row names another source.

.. list-table::
   :header-rows: 1

   * - item
     - 1.2 (11587af)
     - 1.3 (4133f33)
     - target
   * - centre band density, routed (``scripts/utilization.tcl``)
     - 66.1%
     - 64.7% (63.3% placed)
     - at most 65%
   * - global-route overflow after the last repair
     - 22 tracks
     - 23 tracks on 22 edges
     - 0, missed
   * - ``make final-checks``
     - fails on the band density
     - every own check passes
     - every own check passes
   * - setup, func, slow
     - +0.632 ns
     - +0.658 ns (B: +0.658 ns)
     - at least +0.60
   * - hold, fast
     - +0.087 ns
     - +0.082 ns (B: +0.082 ns)
     - at least +0.05
   * - shift setup, slow; paths from ``scan_en``
     - +5.172 ns; +19.78 ns
     - +4.986 ns; +18.71 ns
     - met, ``scan_en`` timed
   * - power, sign-off, bench workload
     - 21.14 mW
     - 21.464 mW (B: 21.466 mW)
     - at most 21.6, B within 1%
   * - repair buffers (``tools/repair_buffers.tcl``, ``NO_TIMING=1``)
     - 3,323
     - 3,297
     - at most 4,500
   * - lane and solver area outside the band
     - 1.37%
     - 0.59%
     - at most 2%
   * - spare cells
     - 2.06%, 66 clusters
     - 2.14%, 68 clusters
     - 2%, within 100 um
   * - static IR drop per rail
     - 0.211%
     - 0.237% (2.84 mV)
     - at most 3%
   * - DRC, LVS, antenna
     - clean
     - clean
     - clean
   * - latency, throughput, model
     - 105, 2.496 M rays/s, bit-exact
     - 105, 2.496 M rays/s, bit-exact
     - at most 110, at least 2.05, bit-exact
   * - stepping B
     - 11 gates, 1 flop
     - 11 gates, 1 flop; ``make eco-compare`` and ``make eco-equivalence`` pass
     - at most 30 gates and 5 flops
   * - mutants caught, base (control)
     - 27/30 (19/20)
     - 27/30 (19/20); B 29/30 (20/20)
     - no fewer
   * - routed utilization
     - 52.1%
     - 51.7%
     - 51.5% to 52.5% keeps the outline

The outline (2199.96 x 1099.98 um, 2,419,912 um2) and the pins stay, since
the routed utilization lies between 51.5% and 52.5%; ``make pin_table``
writes ``doc/pins.rst`` unchanged, and ``make power_sources`` the same 319
feed points a supply. The die lies inside the locked goal of 2,400,000 to
2,444,000 um2.

Base figures
------------

Worst setup (func, slow): ``u_solver.stage_valid[14]`` to
``u_solver.num_w_b_s10[30]``, +0.658 ns, a path into a gated branch of the
solver's stages that arrives 0.25 ns before the launch clock. Worst hold
(fast): ``u_regs.g_mu_i[10].g_byte[1].value[1]`` to
``u_output.g_entry[1].value[40]``, +0.082 ns, a scan path between the
coefficient group and the output stage beside it. Clock skew 0.240 ns
(release 1.2: 0.145), port skew 0.152 ns (0.076), latency 1.83 ns (1.78).
The paths of the moved selects, with sign-off's slow parasitics: bin index to
the operand and stage 5 registers +0.80 to +0.93 ns, weight index to the
weight register +1.74 ns (release 1.2's lane: +1.46 to +2.61 ns).

Cells: 31,115 at synthesis (31,222 in release 1.2), 36,763 placed, 570,467
um2 routed. The coefficient group holds 1,781 cells, 46,579 um2, in the rows
below the east column at 61%; the register block 662 cells in its box of the
band's rows at 60%. Power by kind: clock 4.76 mW, sequential 8.03 mW,
combinational 8.30 mW, SRAMs 0.38 mW, leakage 0.04 mW.

Overflow
--------

The 23 tracks after the last repair (``make band_diagnosis``,
``scripts/route_demand.tcl``): rows below the east column 9, where the AXI
slave's and the register block's buses and ``res_data`` leave for the band;
the band's middle third 3; rows below the west column 4, G's capture bus in
its street; the strips by the die's edges 5; the east channels' mouth 2.
Detailed routing ends with no violation. Release 1.2's 22 tracks lay at the
register block's corner and on the west edge strip
(``runs/020_band_diagnosis.rst``); over the trials of
``runs/021_band_attempts.rst`` none reached 0.

Pictures
--------

``runs/placement_1_3.png`` (``make placement_image LAYOUT_COMMIT=4133f33``)
and ``runs/layout_1_3.png`` (``make routed_image LAYOUT_COMMIT=4133f33``),
both from the base's ``6_final.def``. In the placed view the bin select gates
of the coefficient group show in the lane's colour, since the picture gives an
unnamed gate the unit of the registers it feeds.
