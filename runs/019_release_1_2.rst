Release 1.2
===========

Release 1.2 is the base layout of commit 11587af at RTL freeze 1.2 (commit
77c2dfc), and stepping B's ECO of it. The commits after 11587af change the
locked limits' copy, the pending list, documents, run records and scripts that
no build step reads; ``make final synth-b eco`` in the working tree found
nothing to redo (it ran only its input checksums).

Locked limits and pending list
------------------------------

Copying the locked limits into the project brought the moved outline
goal into ``signoff/habu_sdu.limits.toml``: ``die_area_um2`` from 2,400,000 to
2,444,000 um2, 51% to 53% of release 1.2's 574,670 um2 of routed cells plus
the die margins (release 1.1's band was 2,437,000 to 2,483,000 um2). Nothing
else in the lock changed. The row ``habu_sdu:goals:die_area_um2/min`` left
``signoff/pending``, which is now empty (commit 56aa55e). ``signoff validate
signoff/habu_sdu.toml`` passes.

Release runs
------------

Run 24. In the working tree at commit f3fb8d5, with the locked folder beside
the checkout so that the ``lock`` check applies, on the layouts of commit
11587af, both steppings side by side, 7 jobs each::

    signoff run signoff/habu_sdu.toml --release --out build/signoff/release12-a -j 7
    signoff run signoff/habu_sdu.toml -D variant=b --release --out build/signoff/release12-b -j 7

    SIGNOFF PASS habu_sdu-a: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS habu_sdu-b: 31 passed; not applicable: rebuilt, levels, faults

Run times 457 s (base) and 545 s (stepping B), exit 0 for both, and no check
left out (``not_run`` is empty in both ``report.json`` files). ``lock``
passed its 3 items in both: the 2 locked files are unchanged and the pending
list holds no row. ``goals`` passed its 4 items (base) and 7 (stepping B),
the die at 2,419,912 um2 inside the band, 2.496 M rays/s and a latency of
105 cycles, and in stepping B no cell added, moved or resized. ``record``
passed its 19 items in both: every figure lies within its margin of
``runs/signoff.csv``, and every figure equals the recorded one to the six
digits that the record keeps, so ``runs/signoff.csv`` did not change.

============================= ================ ================
figure                        base             stepping B
============================= ================ ================
setup slack, func             +0.632474 ns     +0.634772 ns
hold slack                    +0.086605 ns     +0.086603 ns
shift setup, slow             +5.172373 ns     +5.171735 ns
power, bench workload         21.1437 mW       21.1445 mW
static IR drop (worse rail)   0.211% (2.53 mV) 0.211% (2.53 mV)
wire length                   2,948,421 um     2,950,590 um
die area                      2,419,912 um2    2,419,912 um2
cell area                     574,675 um2      574,675 um2
mutants, all and control      27/30, 19/20     29/30, 20/20
branch coverage               99.38%           99.38%
============================= ================ ================

Both runs note what they left out: the kit's extra DRC rules (not run for a
release of over 10,000 cells) and metal density, which the kit's own decks
cover (run 23, ``runs/018_release_1_2_layout.rst``); the SRAMs are black boxes
to DRC and LVS; the ``rtl`` proof leaves 513 of 14,196 compare points (stepping
B: 531 of 14,249) to 20,000 random cycles, and equivalence compares with
``scan_en`` at 0. In the base, mutants 8, 13 and 15 (all) and 98 (control)
survive; in stepping B, mutant 8 alone. Survivor 8 is the clock of one
coefficient byte's gate inverted, which the scan flush catches
(``make scan-flush FAULT=gate_clock_inverted``) and no bench run can.

Hand-off views
--------------

``make views`` in the working tree (commit f3fb8d5, layouts of 11587af, 9 s)
wrote these files. Sizes in bytes::

    sha256sum build/views/*/habu_sdu*; stat -c %s build/views/*/habu_sdu*

========== ================= ========== ================================================================
stepping   file              bytes      SHA-256
========== ================= ========== ================================================================
base       habu_sdu.def      47,217,671 f02678a053b97b625a3856b967b8f05489420af6794f4ee49d2873c4e568bdb1
base       habu_sdu.gds      51,893,860 343082659edf0d07ff0da5bba1f89b9b0ccb132f4a9444014658c8347b72d990
base       habu_sdu.lef      190,376    9ec4ffa00bad0620faa95b4f53e6ea2246ec618205a72b6671506788b315ade9
base       habu_sdu.sdc      202,303    5fa1e4ba2bd99542c50166ce1d13820a97f3ffe088f7ae6fd85d69f36a973581
base       habu_sdu.spef     63,616,730 e86c8cae9cdd987d0d198e5736a51ecf98c9283f94065c80cfae5b249f5bb651
base       habu_sdu.v        4,600,176  fe7c0939007e3492a172acb6d5e1be19090534172bf695d0f9895ae51371514f
base       habu_sdu_fast.lib 1,450,464  33e5ece0fc1b9061c06b716af6798f2f33ee290f8187852119e7ad5be09ea230
base       habu_sdu_slow.lib 1,472,029  623ed8983f062601efb6c879b9d4bb67aa42c711ef2a3ad78a4c445cbb4f5499
base       habu_sdu_typ.lib  1,468,195  a046ee997b4e9953ff7b9e6bcdad116955ca563ab5de0865873a9b1067748525
stepping_b habu_sdu.def      47,241,931 67b13d4cb7e2232c7ed0fe68fb938986d4d5f7250b36ef07b2798ac65e0f4775
stepping_b habu_sdu.gds      51,925,978 d599438ca9f73fda7c72cf9fc1b550497c63d0524c903e249f99e6eb0e83eef0
stepping_b habu_sdu.lef      190,376    9ec4ffa00bad0620faa95b4f53e6ea2246ec618205a72b6671506788b315ade9
stepping_b habu_sdu.sdc      202,303    5fa1e4ba2bd99542c50166ce1d13820a97f3ffe088f7ae6fd85d69f36a973581
stepping_b habu_sdu.spef     63,674,657 1712737ab88b25ac5ad3eac2f5e8055835bd126caf83ebf9a50747d86bd1256c
stepping_b habu_sdu.v        4,600,849  ff9d5db89703422b9335b45f2327349a86e8c6ec7aa1088726fb31889971acb3
stepping_b habu_sdu_fast.lib 1,450,419  99ed334dedb881514171d3f4b7d599c64c450d5c81fde07f7a6bab5f8b4d264a
stepping_b habu_sdu_slow.lib 1,471,674  3412cee9c959e581cd8993f5b88ffcaf96f1d11f1fb8898ee8e1162595f0005c
stepping_b habu_sdu_typ.lib  1,468,004  1e0a32d9254be857c4bd328e52c8e12ce365d6d0e32860d2b7d41c4e9e423db4
========== ================= ========== ================================================================

Comparison with the release runs' GDS: each release run's ``report.json``
lists the SHA-256 of every input it read. The base run read
``build/flow/results/ihp-sg13g2/habu_sdu/base/6_final.gds`` with SHA-256
343082659edf...d990 and the DEF with f02678a053b9...bdb1, and the stepping-B
run read ``.../stepping_b/6_final.gds`` with d599438ca9f7...eef0 and its DEF
with 67b13d4cb7e2...4775: the same checksums as the views' GDS and DEF above,
so the views hand off the layouts that were signed off, to the byte.

Release commit and fresh clone
------------------------------

Run 25. The release commit is 1b91352. ``git clone`` of the working
repository into an empty folder with nothing beside it, ``git checkout
1b91352``, then, with every environment variable cleared but ``PATH``,
``PDK_ROOT``, ``FLOW_HOME`` and ``PYTHON_EXE``, and ``HOME`` an empty folder
outside the clone's parent::

    env -i PATH=... PDK_ROOT=... FLOW_HOME=... PYTHON_EXE=... HOME=<empty> make signoff

It rebuilt both steppings from the committed files (synthesis of the base and
of the patched stepping-B copy, the base layout, the ECO, the views), ran the
whole sign-off of each and every own check, in 26 min 8 s (1,568 s). Exit
status 2: ``make`` reports the recipe's status 1, which comes from the
centre band's density alone::

    SIGNOFF PASS habu_sdu-a: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS habu_sdu-b: 30 passed; not applicable: lock, rebuilt, levels, faults
    check_floorplan: PASS, 1398302 items
    utilization: FAIL centre band density 66.1% is over 65%
    band_share: lane and solver 362735 um2, 4986 um2 (1.37%) outside the band
    band_share: PASS
    clock tree pins over their slew limit: 0         (slow, fast and typical corners)
    SCAN FLUSH PASS: 8 chains, 1122 cycles of 40 ns
    xcheck: rtl, memories load: XCHECK PASS ...      (and rtl with memories unknown, and the netlist)
    make equivalence (synthesized and layout netlists), make eco-equivalence: EQUIVALENT (exit 0)
    Front-end layers through Contact in either file: 10, differing: 0
    RESULT: PASS
    final-checks: FAIL: utilization

``lock`` does not apply there, since no locked folder lies beside a lone
clone; it passed in the release runs above. ``record`` passed its 19 items in
both, and ``goals`` passed. Every figure of both runs' ``report.json`` equals
that of the release runs in the working tree, bit for bit, but the RTL
simulation's run time (2.38 s and 2.26 s against 2.79 s and 3.01 s), so the
rebuilt layouts give the figures of ``runs/signoff.csv``: setup +0.632474 and
+0.634772 ns, hold +0.086605 and +0.086603 ns, 21.1437 and 21.1445 mW, wire
2,948,421 and 2,950,590 um, IR drop 0.211%.

Of the own checks, only ``scripts/utilization.tcl`` fails: the centre band
is 600 um wide and 66.1% dense on the routed base, against the plan's 65%.
The floorplan and scan checks, the whole-core utilization (52.1%, band 50% to
54%), the band share, the clock report, the scan flush through all eight
chains, the four-state reset checks of RTL and netlist, equivalence of the
synthesized and layout netlists with the RTL, equivalence of the stepping-B
layout with the patched RTL, and the layer comparison all pass.

A first fresh clone, of commit eabeb50, gave the same two ``SIGNOFF PASS``
lines and the same utilization failure in 1,434 s (exit 2), but ``make
final-checks`` then stopped at that failure, so the band share, clock report,
scan flush, reset checks, equivalence and layer comparison did not run in it.
Commit 1b91352 makes ``final-checks`` run every check and list the failed
ones at the end; it changes no build input, and it is the release commit.

The views of the fresh clone have the same sizes and SHA-256 as those of the
working tree listed above, but the two GDS files, which differ in 1,692
bytes each, all inside the time stamps that the stream writer sets::

    python3 scripts/gds_compare.py build/views/base/habu_sdu.gds <clone>/build/views/base/habu_sdu.gds
    gds_compare: 5579775 records, 281 structures; equal but for the time stamps of 282 BGNLIB and BGNSTR records
    python3 scripts/gds_compare.py build/views/stepping_b/habu_sdu.gds <clone>/build/views/stepping_b/habu_sdu.gds
    gds_compare: 5583168 records, 281 structures; equal but for the time stamps of 282 BGNLIB and BGNSTR records

Both exit 0. The working tree's GDS files are those that the release runs
read (same SHA-256), so the fresh clone's GDS equals the release runs' GDS
but for the time stamps.

CI
--

``.ci/run`` in a second fresh clone of 1b91352, with every environment
variable cleared but ``PATH``, ``PDK_ROOT``, ``FLOW_HOME`` and
``PYTHON_EXE``, and ``HOME`` an empty folder: 438 s, exit 0. It ran ``make
ci``: 51 bench, model, fault and solver runs passed and 0 failed; sign-off's
design, bench, coverage and mutants checks passed (``lock`` not applicable in
a lone clone); the flow through placement; the early sign-off on the placed
design (constrained, exceptions and sdc passed); the floorplan and
utilization checks; and equivalence of the placed netlist with the RTL. The
same run on commit eabeb50 also passed, in 438 s.

Open items
----------

Release 1.2 is signed off with these items open (README, Open):

- Global-route overflow of 22 tracks after the last repair (target 0), at the
  register block's north-west corner (outlined in the detail of
  ``runs/layout_1_2.png``) and singly elsewhere; five seeds give 15 to 40,
  twenty trials did not reach 0, and detailed routing is clean.
- The centre band's density, 66.1% routed (64.4% placed) against the plan's
  65%: ``make final-checks`` and ``make signoff`` exit non-zero on it alone.
- Mutant survivor 8 (one coefficient gate's clock inverted), caught only by
  the scan flush; sign-off's counts are 27 of 30 (base) and 29 of 30
  (stepping B).
- 85 of the 446 hold buffers lie above a 0.10 ns margin.
- The clock gates are placed by the placer, not next to their registers.
- Sign-off's power figure leaves out about 2.4 mW of SRAM reads.
