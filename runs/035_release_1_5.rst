Release 1.5
===========

Release 1.5's layouts are those of commit 718b120 (``make final``; stepping B
by ``make eco`` of the same commit), at RTL freeze 1.5 (declared in commit
ffd5870), in the outline sized for 625,000 um2 of final cells (2245.32 x
1122.66 um, 2,520,731 um2, inside the locked die goal of 2,490,000 to
2,535,000 um2). How the clock tree was closed in that outline, and the
trials on the way, are in ``runs/034_clock_top.rst``. Base DEF SHA-256
``1c50776fd35ea039...``; a second ``make final`` from the committed files
gave the same file.

Recorded runs
-------------

Every configuration had a whole sign-off run with ``--record``, two side by
side with 7 jobs each, ``signoff/pending`` empty and every
``signoff/*.limits.toml`` equal to the lock (run 39)::

    signoff run signoff/habu_sdu.toml --record --out build/signoff/rec15r-120-a -j 7
    signoff run signoff/habu_sdu.toml -D variant=b --record --out build/signoff/rec15r-120-b -j 7
    signoff run signoff/habu_sdu_140.toml --record --out build/signoff/rec15r-140-a -j 7
    signoff run signoff/habu_sdu_140.toml -D variant=b --record --out build/signoff/rec15r-140-b -j 7

    SIGNOFF PASS habu_sdu-a: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS habu_sdu-b: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS habu_sdu_140-a: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS habu_sdu_140-b: 30 passed; not applicable: rebuilt, levels, faults, record

They wrote ``runs/signoff.csv`` (commit 2a36c48). Stepping B's ``equiv``
passes against ``make synth-b-signoff``'s netlist, as in run 35.

Release runs
------------

The release runs at commit 5032041, with the lock compared and nothing
pending, two side by side with 7 jobs each (run 40)::

    signoff run signoff/habu_sdu.toml --release --out build/signoff/release15-120-a -j 7
    signoff run signoff/habu_sdu.toml -D variant=b --release --out build/signoff/release15-120-b -j 7
    signoff run signoff/habu_sdu_140.toml --release --out build/signoff/release15-140-a -j 7
    signoff run signoff/habu_sdu_140.toml -D variant=b --release --out build/signoff/release15-140-b -j 7

    SIGNOFF PASS habu_sdu-a: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS habu_sdu-b: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS habu_sdu_140-a: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS habu_sdu_140-b: 31 passed; not applicable: rebuilt, levels, faults

The record check of each compares its figures with ``runs/signoff.csv``
(run 39) and passes (19 of 19 items): 2.496 / 2.913 M rays/s, 26.843 /
31.316 mW (stepping B 26.844 / 31.317 mW), setup +1.3786 / +0.18765 ns
(stepping B +1.3495 / +0.1585 ns), hold +0.076065 ns, at 120 / 140 MHz.

Targets
-------

Base figures; stepping B's in brackets where they differ. Sources: the
recorded runs (``rec15r``), ``make final-checks`` on the layouts of commit
718b120, ``runs/power.csv`` and ``tools/repair_buffers.tcl``.

.. list-table::
   :header-rows: 1
   :widths: 24 20 26 16 14

   * - item
     - 1.4 (run 30)
     - 1.5 (run 39)
     - target
     - source
   * - hand-off power, traffic window, every SRAM access counted
     - 30.747 / 35.872 mW (B 30.752 / 35.878)
     - 28.253 / 32.962 mW (B 28.255 / 32.963), -8.1% at each grade and stepping
     - at least 8% under 1.4; B within 1%
     - runs/power.csv
   * - sign-off's power on the traffic window
     - 26.814 / 31.283 mW
     - 26.843 / 31.316 mW (B 26.844 / 31.317)
     - --
     - rec15r
   * - setup, func, slow, 140 MHz
     - +0.168 ns (B +0.083)
     - +0.188 ns (B +0.159)
     - at least +0.05 ns
     - rec15r-140
   * - setup, func, slow, 120 MHz
     - +1.359 ns (B +1.274)
     - +1.379 ns (B +1.350)
     - at least +0.60 ns
     - rec15r-120
   * - hold, fast
     - +0.084 ns
     - +0.076 ns
     - at least +0.05 ns
     - all four
   * - shift, slow (rst_n's path)
     - +5.295 / +4.104 ns
     - +5.673 ns at 120 MHz, +4.482 ns at 140 MHz
     - met, scan_en timed
     - rec15r
   * - skew at the registers, slow
     - 0.120 ns (sign-off 0.119)
     - 0.124 ns by make clock_report, 0.121 ns by sign-off's clocks check
     - at most 0.15 ns by both
     - final-checks, rec15r
   * - clock-tree pins over 0.15 ns of slew
     - 0 at the typical corner
     - 0 at every corner (largest 0.137 ns, slow)
     - 0 at the slow corner
     - final-checks
   * - throughput, latency
     - 2.496 / 2.913 M rays/s, 105 cycles
     - the same
     - locked; at most 110 cycles
     - rec15r
   * - cells at synthesis
     - 30,982
     - 31,971 (B 32,215)
     - about 33,000
     - rec15r
   * - utilization, routed
     - 51.9%
     - 51.9% (623,822 um2)
     - 51.5% to 52.5%
     - final-checks
   * - die area
     - 2,419,912 um2
     - 2,520,731 um2 (2245.32 x 1122.66 um)
     - locked goal 2,490,000 to 2,535,000 um2
     - rec15r
   * - centre band density, routed
     - 64.5%
     - 59.9%
     - at most 65%
     - final-checks
   * - lane and solver outside the band
     - 1.33%
     - 0.46%
     - at most 2%
     - final-checks
   * - overflow after the last repair
     - 155 tracks
     - 1 track (the global router's log)
     - at most 23; target 0
     - 5_1_grt log
   * - repair buffers
     - 3,408
     - 3,256 (406 of them hold buffers)
     - at most 5,000
     - tools/repair_buffers.tcl
   * - spares
     - 2.07%, 66 clusters
     - 2.13%, 74 clusters, none beyond 100 um
     - 2% within 100 um
     - final-checks
   * - IR drop, worst rail
     - 0.277% (140 MHz)
     - 0.363% at 140 MHz (VDD), 0.311% at 120 MHz
     - at most 3%
     - rec15r
   * - stepping B
     - 11 gates, 1 flop
     - 11 gates, 1 flop; eco-compare and eco-equivalence pass
     - at most 30 gates, 5 flops
     - make eco, final-checks
   * - DRC, LVS, antenna, routing
     - clean
     - clean
     - clean
     - rec15r
   * - mutants, base (B)
     - 27/30, 19/20 (29/30, 20/20)
     - 27/30, 19/20 (29/30, 20/20)
     - no fewer
     - rec15r
   * - coverage, lines and branches
     - 99.5%, 98.8%
     - 99.5%, 98.8%
     - at least as now
     - rec15r

The overflow target of 0 is missed by one track on one gcell edge, in the
band; the global router wrote no overflow report for this run, so the
figure is its log's. Sign-off's ``rtl`` check proves 3,936 of the 4,450
registers' next states and rests the other 514 (the lane's stage-6 Jacobian
products) on 64 random runs of 20,000 cycles, as on release 1.4.

``make final-checks`` on these layouts::

    check_floorplan: 74 spare clusters, 2.13% of the cell area; 0 cells beyond 100 um of one
    utilization: 51.9% of the core less the SRAMs (band 51.5-52.5%); whole core with SRAMs 76.4%
    utilization: centre band 645 um wide, 59.9% dense (limit 65%)
    band_share: lane and solver 354541 um2, 1624 um2 (0.46%) outside the band
    clk_core: registers alone: min 1.539 mean 1.599 max 1.663 ns; skew 0.124 ns   (slow)
    clk_core: 7403 tree pins; slew max 0.137 ns at clkbuf_leaf_4__00683_/A; 0 over 0.150 ns   (slow)
    SCAN FLUSH PASS: 8 chains, 1292 cycles of 40 ns
    make equivalence (synthesized and layout netlists), make eco-equivalence,
    make synth-b-equivalence: EQUIVALENT (exit 0)
    layer comparison of the two steppings: RESULT: PASS
    final-checks: PASS, every own check of the finished layouts

Hand-off power
--------------

``make handoff-power POWER_SIGNOFF_PREFIX=build/signoff/r15r/`` (links to
the four recorded folders), ``runs/power.csv``::

    name,release,signoff_mw,sram_mw,total_mw
    habu_sdu-a,1.5,26.843,1.441,28.253
    habu_sdu-b,1.5,26.844,1.441,28.255
    habu_sdu_140-a,1.5,31.316,1.681,32.962
    habu_sdu_140-b,1.5,31.317,1.681,32.963

Each row's check of the priced terms against sign-off's own engine passed
within 0.004%. Against release 1.4's rows this is 8.1% less at each grade
and stepping; release 1.5's first layouts (commit 26cd098) gave 27.885 and
32.533 mW (9.3% less) in the smaller outline, and the difference is mostly
the clock tree (5.41 mW against 5.15 mW at 120 MHz, ``scripts/power_split.py``).

Hand-off views
--------------

``make views-table`` on the same layouts, in the working tree (size in
bytes and SHA-256). The base DEF has the checksum of the file that the
release runs read.

.. list-table::
   :header-rows: 1
   :widths: 38 12 50

   * - file
     - bytes
     - SHA-256
   * - ``views/base/habu_sdu.def``
     - 51623271
     - ``1c50776fd35ea039ef0de12f1f236f17e647c87deb8cfcff14b08bcf424d01f7``
   * - ``views/base/habu_sdu.gds``
     - 56321862
     - ``c1b3f8a431489c4ae264baf6e2554a6e2bc5a7a6c0318effcefa5e28f2acbcbb``
   * - ``views/base/habu_sdu.lef``
     - 206767
     - ``4328bbfc1f967e7eb95f992d254e8ead9b41d672010afbe12216520b6607ad53``
   * - ``views/base/habu_sdu.spef``
     - 69664754
     - ``46c7f8f257150f524f2c42818eb8a248aab04815344b8babda9f87d2f07429e7``
   * - ``views/base/habu_sdu.v``
     - 4963458
     - ``85bf1e431c3997b50801454fb621fb754529b13d1530c16a9406d7f2207bd0e3``
   * - ``views/base/habu_sdu_120.sdc``
     - 191182
     - ``e18216673c7c6388e33f3f68013497cc046375d09ddf27b5c60749b0b7d85b1e``
   * - ``views/base/habu_sdu_140.sdc``
     - 191182
     - ``715c276f67a21f4f2600c429d7dae5d70bb9bc00a9618f42299598eb09178973``
   * - ``views/base/habu_sdu_fast.lib``
     - 1434887
     - ``4bb41b21f5b4f4a779f68250906a02455a796d46ae90a763a4f89619ef48737b``
   * - ``views/base/habu_sdu_slow.lib``
     - 1446521
     - ``b62ba898f5c71fc339c23a57b32ed6de1c921503d7db3d8cb4ffa1c54b9dc31f``
   * - ``views/base/habu_sdu_typ.lib``
     - 1441537
     - ``97bbbae7c1497533fb2a52f3649d6f119ceb1f6854869bdc91edd5ceb531d500``
   * - ``views/stepping_b/habu_sdu.def``
     - 51641274
     - ``28fcde1c3be865f346ea60d47d6b3e34590233637f56975ed2e98bd938058c91``
   * - ``views/stepping_b/habu_sdu.gds``
     - 56341966
     - ``c4ead236b6a4041e48dd8465be883e1262cdca3dbff7006262bc1e1ddec248d6``
   * - ``views/stepping_b/habu_sdu.lef``
     - 206767
     - ``4328bbfc1f967e7eb95f992d254e8ead9b41d672010afbe12216520b6607ad53``
   * - ``views/stepping_b/habu_sdu.spef``
     - 63886036
     - ``19979a5820f4452d4d607ce690bce02ac774e8c6f60986e18e62e30ed4b6620c``
   * - ``views/stepping_b/habu_sdu.v``
     - 4964124
     - ``dda36d2715061b859cdae773c449ead8db44a10cf3bf06db7e855bbcc0c75323``
   * - ``views/stepping_b/habu_sdu_120.sdc``
     - 191182
     - ``e18216673c7c6388e33f3f68013497cc046375d09ddf27b5c60749b0b7d85b1e``
   * - ``views/stepping_b/habu_sdu_140.sdc``
     - 191182
     - ``715c276f67a21f4f2600c429d7dae5d70bb9bc00a9618f42299598eb09178973``
   * - ``views/stepping_b/habu_sdu_fast.lib``
     - 1422945
     - ``333dbf700f8885e00a38ecef5481f2a38c7eaeb0695da61237606c0b00c92eac``
   * - ``views/stepping_b/habu_sdu_slow.lib``
     - 1438705
     - ``0035b0197cc109c186afa785ea98f78a893716b706f175a8c838616333350424``
   * - ``views/stepping_b/habu_sdu_typ.lib``
     - 1430524
     - ``8460e782a3735b48e8269e88ae124792a746dfc4f6ca23f7f9e323a411cddea9``

The two grades' SDC files are the same for both steppings, whose trees are
the same. The Liberty views are written at the 140 MHz grade's
constraints, each corner in a session of its own.

Fresh clone
-----------

``make signoff`` in a fresh clone of the release commit ad3e09e, in a folder
with no shared folder beside it, with an empty HOME (run 41)::

    git clone /work/main repo && cd repo && git checkout ad3e09e
    HOME=$(mktemp -d) make signoff

    habu_sdu-a: SIGNOFF PASS habu_sdu-a: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    habu_sdu-b: SIGNOFF PASS habu_sdu-b: 30 passed; not applicable: lock, rebuilt, levels, faults
    habu_sdu_140-a: SIGNOFF PASS habu_sdu_140-a: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    habu_sdu_140-b: SIGNOFF PASS habu_sdu_140-b: 30 passed; not applicable: lock, rebuilt, levels, faults
    final-checks: PASS, every own check of the finished layouts
    signoff: hand-off power of release 1.5 equals runs/power.csv
    exit 0, 1969 s

It rebuilt both steppings from the committed files (synthesis, the flow,
stepping B's synthesis and ECO, the views), ran the four sign-offs two at a
time, every own check and the hand-off power. Each of the 68 figures that
``runs/signoff.csv`` holds for the four configurations equals the clone's
within the file's six significant digits, and its ``runs/power.csv`` rows of
release 1.5 are the committed ones. The lock is not applicable there, since
no shared folder exists; the release runs above compared it. The base and
stepping-B DEFs have the release runs' checksums (``1c50776f...``,
``28fcde1c...``), and every view but the GDS equals the working tree's; the
two GDS files are equal but for the time stamps of 284 BGNLIB and BGNSTR
records (``scripts/gds_compare.py``).

``.ci/run`` in another fresh clone of ad3e09e, with HOME unset, passed in
642 s (exit 0): model, script and bench tests in both simulators and
steppings, sign-off's function checks and the early sign-off of both grades
on the placed layout, the floorplan checks and equivalence.
