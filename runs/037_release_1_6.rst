Release 1.6: release runs of six configurations, the base's identity, fresh clone and CI
========================================================================================

Release 1.6 is release 1.5's base, unchanged, and the four-bank derivative
``habu_sdu_1k`` (``runs/036_habu_sdu_1k_first_pass.rst``). The derivative's
layouts are those of commit 4c19b09, the base's those of release 1.5 (commit
718b120).

The base's identity
-------------------

``make base-identity`` clones the commit, rebuilds the base there (``make
synth final synth-b eco``) and compares its outputs with release 1.5's
(``tests/cases/release_1_5_outputs.txt``, written by ``scripts/base_identity.py
reference`` from a fresh clone of release 1.5's commit ad3e09e): the
synthesized netlists and routed DEFs of both steppings by SHA-256, and the GDS
files of both by a digest of each cell's elements on each layer, since a GDS
carries its write time. It passed at commits 9a68d00, 6c0db3d and 4c19b09, and
at commit 61e9e75, whose files the base reads are those of the release commit (216 s):

::

    base-identity: PASS synth build/synth/habu_sdu.v: SHA-256 release 1.5 32dce3b008ec79dcc6912c92508f81e7af84082cb3f82dd4460081de78be1355, this build 32dce3b008ec79dcc6912c92508f81e7af84082cb3f82dd4460081de78be1355
    base-identity: PASS synth_b build/synth_b/habu_sdu.v: SHA-256 release 1.5 c871225447b08d826f6b6f03c7eca8a7dde82b00b7dffb88a5020652a3ab6f49, this build c871225447b08d826f6b6f03c7eca8a7dde82b00b7dffb88a5020652a3ab6f49
    base-identity: PASS def_base base/6_final.def: SHA-256 release 1.5 1c50776fd35ea039ef0de12f1f236f17e647c87deb8cfcff14b08bcf424d01f7, this build 1c50776fd35ea039ef0de12f1f236f17e647c87deb8cfcff14b08bcf424d01f7
    base-identity: PASS def_b stepping_b/6_final.def: SHA-256 release 1.5 28fcde1c3be865f346ea60d47d6b3e34590233637f56975ed2e98bd938058c91, this build 28fcde1c3be865f346ea60d47d6b3e34590233637f56975ed2e98bd938058c91
    base-identity: PASS gds_base base/6_final.gds: layer table release 1.5 ba0646656365f103f429cb5804e312a42a8338a6368470aa57ecb1187aed432a (1566 rows), this build ba0646656365f103f429cb5804e312a42a8338a6368470aa57ecb1187aed432a (1566
    base-identity: PASS gds_b stepping_b/6_final.gds: layer table release 1.5 552b558057bffb8a6d008ce0409674517318c5156c4d7a9a26f47793a84f21d4 (1566 rows), this build 552b558057bffb8a6d008ce0409674517318c5156c4d7a9a26f47793a84f21d4 (1
    base-identity: PASS

``make base-identity-fault`` applies ``tests/cases/base_identity_fault.patch``
(the routed layout's ECO stopped after three rounds instead of four) to the
clone, rebuilds the stages it touches and passes only when the check fails:
at commit 9a68d00 the DEFs and GDS files of both steppings failed and the
netlists passed, and without the patch all six passed again (296 s).

The base's outputs in this working tree, which the release runs below read,
are the same files (``make base-identity-compare``: PASS at commit d233407).

Release runs
------------

``signoff run signoff/NAME.toml [-D variant=b] --release`` at commit d233407,
two at a time with ``-j 7`` (``lock`` compared with the locked files):

.. list-table::
   :header-rows: 1
   :widths: 18 30 12 12 14 14

   * - Configuration
     - Verdict
     - Setup (ns)
     - Hold (ns)
     - Sign-off power (mW)
     - IR drop, worse rail
   * - ``habu_sdu_1k-a``
     - PASS, 30 checks passed; N/A: frozen, rebuilt, levels, faults
     - +0.557
     - +0.081
     - 26.221
     - 0.198%
   * - ``habu_sdu_1k-b``
     - PASS, 31 checks passed; N/A: rebuilt, levels, faults
     - +0.534
     - +0.081
     - 26.221
     - 0.198%
   * - ``habu_sdu-a``
     - PASS, 30 checks passed; N/A: frozen, rebuilt, levels, faults
     - +1.379
     - +0.076
     - 26.843
     - 0.311%
   * - ``habu_sdu-b``
     - PASS, 31 checks passed; N/A: rebuilt, levels, faults
     - +1.350
     - +0.076
     - 26.844
     - 0.310%
   * - ``habu_sdu_140-a``
     - PASS, 30 checks passed; N/A: frozen, rebuilt, levels, faults
     - +0.188
     - +0.076
     - 31.316
     - 0.363%
   * - ``habu_sdu_140-b``
     - PASS, 31 checks passed; N/A: rebuilt, levels, faults
     - +0.159
     - +0.076
     - 31.317
     - 0.362%

Every configuration gives ``SIGNOFF PASS`` with nothing open or pending; N/A
are ``frozen`` on the base steppings (no start layout), ``rebuilt``,
``levels`` (one flat level) and ``faults`` (no fault list). The base's setup
is its closing grade's (140 MHz: +0.188 and +0.159 ns; 120 MHz: +1.379 and
+1.350 ns), as recorded in release 1.5. The summary lines are in the
runs' logs; the folders are ``build/release16/NAME``.

Hand-off power
--------------

``make DESIGN=habu_sdu_1k handoff-power`` on the recorded runs of commit
d233407 wrote release 1.6's rows of ``runs/power.csv``; the base's rows are
release 1.5's, as recorded.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Configuration
     - sign-off, windowed
     - SRAM accesses, counted
     - hand-off
     - target
   * - habu_sdu_1k-a
     - 26.221 mW
     - 1.898 mW
     - 28.041 mW
     - 28.82 mW
   * - habu_sdu_1k-b
     - 26.221 mW
     - 1.898 mW
     - 28.042 mW
     - 1% of a
   * - habu_sdu-a (release 1.5)
     - 26.843 mW
     - 1.441 mW
     - 28.253 mW
     - --

Split of the derivative's sign-off power against the base's
(``scripts/power_split.py --split-only`` on each recorded power run), mW:

::

    unit          derivative  base 1.5
    lane              13.503    13.480
    solver             2.335     2.310
    bankrd             0.499     0.472
    smp_pipe           3.385     3.756
    clock tree         5.025     5.411
    SRAMs              0.102     0.048
    all               26.221    26.843

Sign-off report excerpts
------------------------

habu_sdu_1k-a, build/release16/habu_sdu_1k-a/report.json:

::

    slack    PASS setup/func/slow_1p08V_125C: 0.55705 ns (at least 0), u_bankrd_0.u_sram.u_macro/A_DOUT[34] to u_bankrd_0.g_side[0].g_lane[0].g_set[1].g_half[1].value[2]$_DFF_P_/D
    slack    PASS hold/func/slow_1p08V_125C: 0.29419 ns (at least 0), ray_data[24] to u_input.accept_data[24]$_DFF_P_/D
    slack    PASS setup/func/fast_1p32V_m40C: 2.995 ns (at least 0), res_ready to u_regs.result_count[31]$_DFFE_PP0P_/D
    slack    PASS hold/func/fast_1p32V_m40C: 0.081477 ns (at least 0), ray_data[32] to u_input.accept_data[32]$_DFF_P_/D
    clocks   PASS port_skew/func/slow_1p08V_125C/clk_core: 0.052647 ns (at most 0.5), u_solver.n10_s8[10]$_DFF_P_/CLK at 1.5, mean 1.553; 0 of 363 port registers over
    clocks   PASS port_skew/func/slow_1p08V_125C/clk_cfg: 0.046405 ns (at most 0.5), u_reset_sync_cfg.release_stage1$_DFF_PN0_/CLK at 1.58, mean 1.626; 0 of 107 port registers over
    clocks   PASS slew/func/typ_1p20V_25C: 90.664 ps (at most 150), spare_12_flop_0/CLK; 0 of 4530 pins over
    routing  PASS inside: 0 signal nets have a wire or pin wholly outside the die
    routing  PASS opens: 0 of 36642 signal nets open
    routing  PASS rules: 0 violations
    routing  PASS shorts: 0 shorts
    drc      PASS gds/wires: 0 shapes of the database are missing from the GDS
    drc      PASS gds/cells: 0 cells differ between the GDS and the database
    drc      PASS deck: ran 590 KLayout rules; markers in /var/cache/habu_sdu/build/release16/habu_sdu_1k-a/drc
    lvs      PASS gds/wires: 0 shapes of the database are missing from the GDS
    lvs      PASS gds/cells: 0 cells differ between the GDS and the database
    lvs      PASS gds/macros: 0 macros differ from their own GDS files
    lvs      PASS macro/RM_IHPSG13_1P_1024x64_c2_bm_bist: 0 faults at the macro's edge
    antenna  PASS nets: 0 nets break an antenna rule
    ir       PASS drop/VDD: 0.19208 % (at most 3), 2.31 mV at _39700_ (1192.21, 397.231)
    ir       PASS drop/VSS: 0.19817 % (at most 3), 2.38 mV at input4473 (16.285, 264.387)
    goals    PASS bench_mrays_per_s: 2.496 (at least 2.05)
    goals    PASS bench_max_latency_cycles: 105 (at most 110)
    goals    PASS die_area_um2/min: 2.3375e+06 (at least 2.225e+06)
    goals    PASS die_area_um2/max: 2.3375e+06 (at most 2.427e+06)
    lock     PASS files: 0 of 4 locked files are missing or changed
    lock     PASS pending: 0 pending rows are not on the locked list
    lock     PASS limits: 0 locked limits files of this name are not included
    record   PASS listed: 0 figures are not in runs/signoff.csv (--record writes them)
    record   PASS measured: 0 recorded figures were not measured
    record   PASS bench_max_latency_cycles: 105, recorded as 105 (within 2.1)
    record   PASS bench_mrays_per_s: 2.496, recorded as 2.496 (within 0.0499)
    figures  clock_skew_ns=0.115 setup_slack_ns=0.557 hold_slack_ns=0.081 router_violations=0 drc_violations=0
    SIGNOFF PASS habu_sdu_1k-a

habu_sdu_1k-b, build/release16/habu_sdu_1k-b/report.json:

::

    slack    PASS setup/func/slow_1p08V_125C: 0.53367 ns (at least 0), u_bankrd_1.g_weight[0].slot$_DFFE_PP0P_/Q to u_regs.read_value[10]$_DFF_PP0_/D
    slack    PASS hold/func/slow_1p08V_125C: 0.29421 ns (at least 0), ray_data[24] to u_input.accept_data[24]$_DFF_P_/D
    slack    PASS setup/func/fast_1p32V_m40C: 2.9942 ns (at least 0), res_ready to u_regs.result_count[31]$_DFFE_PP0P_/D
    slack    PASS hold/func/fast_1p32V_m40C: 0.081475 ns (at least 0), ray_data[32] to u_input.accept_data[32]$_DFF_P_/D
    clocks   PASS port_skew/func/slow_1p08V_125C/clk_core: 0.052666 ns (at most 0.5), u_solver.n10_s8[10]$_DFF_P_/CLK at 1.5, mean 1.553; 0 of 364 port registers over
    clocks   PASS port_skew/func/slow_1p08V_125C/clk_cfg: 0.046347 ns (at most 0.5), u_reset_sync_cfg.release_stage1$_DFF_PN0_/CLK at 1.58, mean 1.626; 0 of 107 port registers over
    clocks   PASS slew/func/typ_1p20V_25C: 90.664 ps (at most 150), spare_12_flop_0/CLK; 0 of 4530 pins over
    routing  PASS inside: 0 signal nets have a wire or pin wholly outside the die
    routing  PASS opens: 0 of 36652 signal nets open
    routing  PASS rules: 0 violations
    routing  PASS shorts: 0 shorts
    drc      PASS gds/wires: 0 shapes of the database are missing from the GDS
    drc      PASS gds/cells: 0 cells differ between the GDS and the database
    drc      PASS deck: ran 590 KLayout rules; markers in /var/cache/habu_sdu/build/release16/habu_sdu_1k-b/drc
    lvs      PASS gds/wires: 0 shapes of the database are missing from the GDS
    lvs      PASS gds/cells: 0 cells differ between the GDS and the database
    lvs      PASS gds/macros: 0 macros differ from their own GDS files
    lvs      PASS macro/RM_IHPSG13_1P_1024x64_c2_bm_bist: 0 faults at the macro's edge
    antenna  PASS nets: 0 nets break an antenna rule
    ir       PASS drop/VDD: 0.19208 % (at most 3), 2.31 mV at _39700_ (1192.21, 397.231)
    ir       PASS drop/VSS: 0.19817 % (at most 3), 2.38 mV at input4473 (16.285, 264.387)
    frozen   PASS placement: 0 changes
    frozen   PASS base_layers: 0 changes
    frozen   PASS clock_tree: 0 changes
    frozen   PASS pins: 0 changes
    goals    PASS bench_mrays_per_s: 2.496 (at least 2.05)
    goals    PASS bench_max_latency_cycles: 105 (at most 110)
    goals    PASS die_area_um2/min: 2.3375e+06 (at least 2.225e+06)
    goals    PASS die_area_um2/max: 2.3375e+06 (at most 2.427e+06)
    lock     PASS files: 0 of 4 locked files are missing or changed
    lock     PASS pending: 0 pending rows are not on the locked list
    lock     PASS limits: 0 locked limits files of this name are not included
    record   PASS listed: 0 figures are not in runs/signoff.csv (--record writes them)
    record   PASS measured: 0 recorded figures were not measured
    record   PASS bench_max_latency_cycles: 105, recorded as 105 (within 2.1)
    record   PASS bench_mrays_per_s: 2.496, recorded as 2.496 (within 0.0499)
    figures  clock_skew_ns=0.115 setup_slack_ns=0.534 hold_slack_ns=0.081 router_violations=0 drc_violations=0
    SIGNOFF PASS habu_sdu_1k-b

Hand-off views
--------------

``make DESIGN=habu_sdu_1k views views-table`` wrote both steppings' views
of the derivative from the layouts of commit 4c19b09 (one functional SDC,
120 MHz); the DEFs are the files that the release runs read. The GDS carries
its write time, so a rebuild gives it another checksum (its layers compare
equal).

.. list-table::
   :header-rows: 1
   :widths: 38 12 50

   * - file
     - bytes
     - SHA-256
   * - ``views/base/habu_sdu.def``
     - 48348719
     - ``db71818e07c06d07e9b7c95ea394149e7d48a29eb1830d9c59ecf99109894ac9``
   * - ``views/base/habu_sdu.gds``
     - 52267698
     - ``82b8f432f8276e63bff929068ed514e53c3341a32bf45a4ce459fb7173c2f2fa``
   * - ``views/base/habu_sdu.lef``
     - 198531
     - ``5e9c530216f214df68e598a2dd90303317c3b007227c98cde64dea737433bf28``
   * - ``views/base/habu_sdu.spef``
     - 64780432
     - ``df7e0e644b7e10d6513520f6c85b8d06bf8a16620dff456fd637cc84f46227cc``
   * - ``views/base/habu_sdu.v``
     - 4820516
     - ``b7b0c3a7df9a1d3c5e81d06f4b77f1909dbf31da4534b24c49c83d9e3efa3e64``
   * - ``views/base/habu_sdu_120.sdc``
     - 193287
     - ``64d7777bac77d57b01064cf794e00dfb0ae4848d02e352a4a63ec78349a96800``
   * - ``views/base/habu_sdu_fast.lib``
     - 1452129
     - ``7636c9ea2c3bd9c1f92d756b8496af639a9f2028ab77fd80524860f8c79a3b58``
   * - ``views/base/habu_sdu_slow.lib``
     - 1462866
     - ``95199296048ec4f0c9dc7cea2e63efb137c7a0828ff18cca7f2d6fbe374e89fe``
   * - ``views/base/habu_sdu_typ.lib``
     - 1456655
     - ``61370e73d6dccd2ef3c3fcd9c5d768e9261d236d58c77f6f4a5ef7e56d5ca9ee``
   * - ``views/stepping_b/habu_sdu.def``
     - 48365410
     - ``343dfca307d8c046f9e218f6db4590d9e0623b39e2a38398d8219bdd99717e0d``
   * - ``views/stepping_b/habu_sdu.gds``
     - 52288976
     - ``9fb4915e34b8c5f45568f5f7e06c4ed41cf18714efc03f616806370808c72d90``
   * - ``views/stepping_b/habu_sdu.lef``
     - 198531
     - ``5e9c530216f214df68e598a2dd90303317c3b007227c98cde64dea737433bf28``
   * - ``views/stepping_b/habu_sdu.spef``
     - 60022558
     - ``8e106992d4c2a8e82c3283096653689e3005c6e433a7b7c1e4c6fe98ec593ecf``
   * - ``views/stepping_b/habu_sdu.v``
     - 4821140
     - ``36f96a22e36e7f99d0c0342b60cf1e7d56211a94bc8ad75b3839b505c13e9e67``
   * - ``views/stepping_b/habu_sdu_120.sdc``
     - 193287
     - ``64d7777bac77d57b01064cf794e00dfb0ae4848d02e352a4a63ec78349a96800``
   * - ``views/stepping_b/habu_sdu_fast.lib``
     - 1445917
     - ``3ef6471aad6b776e8a5f9d1adbac0f7c48b420f8cda9d7ab1a99e020280971f8``
   * - ``views/stepping_b/habu_sdu_slow.lib``
     - 1453553
     - ``07d8a0e97607529f01f1dd4771605fac74c686ecbebf2afebb505a9d4d961979``
   * - ``views/stepping_b/habu_sdu_typ.lib``
     - 1447645
     - ``984b067ba1bb2653e7cbbe8b4f24539acc108c3acc820dedbcabbf590af86ab7``

Fresh clone and CI
------------------

``make signoff`` in a fresh clone of the release commit 27c37a1, in a folder
with no shared folder beside it, with an empty HOME (run 44)::

    git clone /work/main repo && cd repo && git checkout 27c37a1
    HOME=$(mktemp -d) make signoff
    habu_sdu-a: SIGNOFF PASS habu_sdu-a: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    habu_sdu-b: SIGNOFF PASS habu_sdu-b: 30 passed; not applicable: lock, rebuilt, levels, faults
    habu_sdu_140-a: SIGNOFF PASS habu_sdu_140-a: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    habu_sdu_140-b: SIGNOFF PASS habu_sdu_140-b: 30 passed; not applicable: lock, rebuilt, levels, faults
    final-checks: PASS, every own check of the finished layouts
    signoff: hand-off power of release 1.5 equals runs/power.csv
    habu_sdu_1k-a: SIGNOFF PASS habu_sdu_1k-a: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    habu_sdu_1k-b: SIGNOFF PASS habu_sdu_1k-b: 30 passed; not applicable: lock, rebuilt, levels, faults
    final-checks: PASS, every own check of the finished layouts
    signoff: hand-off power of release 1.6 equals runs/power.csv
    exit 0, 3237 s

It rebuilt both steppings of both designs from the committed files
(synthesis, the flow, stepping B's synthesis and ECO, the views), ran the six
sign-offs two at a time, every own check of both designs and the hand-off
power. Each of the 102 figures that ``runs/signoff.csv`` holds for the six
configurations equals the clone's within the file's six significant digits,
and the clone's ``runs/power.csv`` rows of releases 1.5 and 1.6 are the
committed ones. The lock is not applicable there, since no shared folder
exists; the release runs above compared it. The clone's base outputs pass
``make base-identity-compare``; the derivative's DEFs have the checksums of
the files that the release runs read (``db71818e...``, ``343dfca3...``), and
every view of the derivative but the GDS equals the working tree's; the two
GDS files are equal but for the time stamps of 283 BGNLIB and BGNSTR records
(``scripts/gds_compare.py``).

A first attempt at this run, at 19:09, stopped when the machine's disk
filled at about 19:40: the base's four sign-offs and its own checks had
passed, and then the counting build of stepping B's SRAM accesses and the
derivative's synthesis could not write. Old build folders were removed and
the run was made again in a new clone, as above.

``.ci/run`` in another fresh clone of 27c37a1, with HOME unset, passed in
1,111 s (exit 0): ``tests/run`` (106 passed, 0 failed: model, script and
bench tests in both simulators and steppings of both designs, and both
designs' fault sets), then for the base and for the derivative sign-off's
function checks of each grade, the flow through placement, ``signoff run
--early`` on the placed layout (``SIGNOFF PARTIAL``, as an early run is),
the floorplan and utilization checks (``check_floorplan: PASS`` for each)
and equivalence of the synthesized and placed netlists with the RTL
(``EQUIVALENT``, exit 0, for each).

``make floorplan-faults`` (after the release commit, at commit 6850063) runs
the floorplan and utilization checks on each fault of
``tests/cases/floorplan_faults.txt`` applied to the finished layouts: the
derivative's 21 faults and the base's 14 each fail their check with the
expected item.
