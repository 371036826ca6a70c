Release 1.1
===========

Release 1.1 is the base layout of commit 42d0bd4 at RTL freeze 1.1 (commit
d8cc024), and stepping B's ECO of it. Its release commit is e063282: the
commits from 42d0bd4 to e063282 change the locked limits' copy, the pending
list, documents, run records and scripts that no build step reads, so
``make final`` and ``make eco`` in the working tree found nothing to redo.

Locked limits and pending list
------------------------------

Copying the locked limits into the project brought the new outline goal
into ``signoff/habu_sdu.limits.toml``: ``die_area_um2`` from 2,437,000 to
2,483,000 um2, release 1.1's outline at 51% to 53% utilization. Nothing else
in the lock changed. The row ``habu_sdu:goals:die_area_um2/min`` left
``signoff/pending``, which is now empty (commit d491d69).

Release runs
------------

In the working tree, with the locked folder beside the checkout so that the
``lock`` check applies, both steppings side by side, 6 jobs each, on the
layouts of commit 42d0bd4 at commit d491d69::

    signoff run signoff/habu_sdu.toml --release --out build/signoff/release11-a -j 6
    signoff run signoff/habu_sdu.toml -D variant=b --release --out build/signoff/release11-b -j 6

    SIGNOFF PASS habu_sdu-a: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS habu_sdu-b: 31 passed; not applicable: rebuilt, levels, faults

Run times 562 s (base) and 586 s (stepping B). Exit 0 for both. ``lock``
passed its 3 items in both, ``goals`` its 4 (base) and 7 (stepping B) items,
and ``record`` its 19 items: every main figure lies within 2% of
``runs/signoff.csv`` (a slack within 2% of the period). The figures equal
those of the recorded runs of ``runs/013_signoff_1_1.rst`` to the last digit,
so ``runs/signoff.csv`` did not change.

Sign-off refuses ``--release`` together with ``--record``::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The record was therefore not written again: it was written by the two
``--record`` runs of ``runs/013_signoff_1_1.rst`` on the same layouts, and the
release runs compare with it.

Both runs note what they left out: the kit's extra DRC rules (not run for a
release of over 10,000 cells) and metal density, which the kit's own decks
cover in ``runs/014_kit_decks.rst``; the SRAMs are black boxes to DRC and LVS;
the ``rtl`` proof leaves 513 of 14,169 compare points to 20,000 random cycles,
and equivalence compares with ``scan_en`` at 0. In the base, mutants 13 and 15
(all) and 97 (control) survive, 28 of 30 and 19 of 20, as listed in the
README; stepping B catches all 30 and 20.

Fresh clone
-----------

``git clone`` of the working repository into an empty folder with nothing
beside it, ``git checkout e063282``, then, with every environment variable
cleared but ``PATH``, ``PDK_ROOT``, ``FLOW_HOME`` and ``PYTHON_EXE``, and
``HOME`` an empty folder outside the clone's parent::

    env -i PATH=... PDK_ROOT=... FLOW_HOME=... PYTHON_EXE=... HOME=<empty> make signoff

It rebuilt both steppings from the committed files (synthesis of the base and
of the patched stepping-B copy, the base layout, the ECO, the views), ran the
whole sign-off of each and the own checks in 26 min 59 s (1,619 s), exit 0::

    SIGNOFF PASS habu_sdu-a: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS habu_sdu-b: 30 passed; not applicable: lock, rebuilt, levels, faults
    SCAN FLUSH PASS: 8 chains, 1120 cycles of 40 ns
    RESULT: PASS

``lock`` does not apply there, since no locked folder lies beside a lone
clone; it passed in the release runs above. ``record`` passed its 19 items in
both, so the rebuilt layouts give the figures of ``runs/signoff.csv``; the
printed figures are those of the release runs (setup +0.79856 ns, hold
+0.071192 and +0.073286 ns, 30.658 and 30.662 mW, wire 2.9006e+06 and
2.9032e+06 um). ``goals`` passed, the die area inside the locked band. The
own checks all passed: floorplan and scan checks, utilization, the clock
report (no tree pin over its slew limit at the slow, fast or typical
corner), the scan flush through all eight chains, the four-state reset
checks of RTL and netlist, equivalence of the synthesized and the layout
netlists with the RTL (exit 0 each), equivalence of the stepping-B layout
with the patched RTL (exit 0), and the layer comparison.

Hand-off views
--------------

``make views`` in the working tree (commit e063282, layouts of 42d0bd4, 9 s)
and within ``make signoff`` in the fresh clone wrote these files. Sizes in
bytes; the checksums are those of the working tree's files::

    sha256sum build/views/*/habu_sdu*; stat -c %s build/views/*/habu_sdu*

========== ================= ========== ================================================================ ==================
stepping   file              bytes      SHA-256                                                          fresh clone
========== ================= ========== ================================================================ ==================
base       habu_sdu.def      48,496,318 c6a90c688c65bf1fec08baa8bab9f43160c33b78be46ec173630c9efcd43633d same bytes
base       habu_sdu.gds      52,269,034 ed9d6db158ae8401639ae0eeee88cd8e3e38999d88da56c53ee8ff33b3429d00 time stamps differ
base       habu_sdu.lef      180,651    49541839c900a8324c407720a333b251fb1fc31cf63a18a2c57bdb7e33ae4225 same bytes
base       habu_sdu.sdc      193,391    5e40fd84920c6eab9ed339e0a170598606379f2f32acc814aa9a3ae7d136c753 same bytes
base       habu_sdu.spef     65,799,996 afaf7568c5d1d106ed55a49995578aab1ee12f3caf444fd9e7c23f16b56c2abb same bytes
base       habu_sdu.v        4,611,087  37c822361470a6cf43d1816d4211e7292e66067215d80df81c740b4ef208aff9 same bytes
base       habu_sdu_fast.lib 1,447,088  d71c31aa2ec3b0c5371b7219a119a680bbf5a61425f46e419acb5ba9595aaf0f same bytes
base       habu_sdu_slow.lib 1,464,499  fb36dcd5958b1110cfc7c0bd20797228cb7be93d970d80a1c9c06ac8a5d3157d same bytes
base       habu_sdu_typ.lib  1,454,903  d31774dd0146d12a65c22918447bff84c652df3689117169d1256b7cda994df1 same bytes
stepping_b habu_sdu.def      48,515,093 84fd9aa4d2a0da47f726c6c6994722b5786d1c339d975e8a74f4bf03c1f160a8 same bytes
stepping_b habu_sdu.gds      52,292,312 b265cb12d2ffa0840f17bab258ee41ba950746e12f45d289797b037ff8bbd597 time stamps differ
stepping_b habu_sdu.lef      180,651    49541839c900a8324c407720a333b251fb1fc31cf63a18a2c57bdb7e33ae4225 same bytes
stepping_b habu_sdu.sdc      193,391    5e40fd84920c6eab9ed339e0a170598606379f2f32acc814aa9a3ae7d136c753 same bytes
stepping_b habu_sdu.spef     65,847,767 ed9e61153ea5b69270e642eced649a51ef729b1942639be4c007365fcee686ab same bytes
stepping_b habu_sdu.v        4,611,742  f4b57ef54850bbc06bc5528bd84e049692ab09c452ac7d12c33b579a8d2a501c same bytes
stepping_b habu_sdu_fast.lib 1,446,914  9627a110cbb42887509ded0e9c2d60ffb11299ecede372cdcf574771cd58d0f5 same bytes
stepping_b habu_sdu_slow.lib 1,464,446  8383475636671b1162e0ed70b6731a1098ae9ecb58523a67d484c3e2acc7ba73 same bytes
stepping_b habu_sdu_typ.lib  1,455,025  92180eded4387a6600690f05d7c45fc9c19ad6a2571e8b5c0ed3ea9b5c1ef985 same bytes
========== ================= ========== ================================================================ ==================

Every file of the fresh clone has the same size as the working tree's, and
every file but the two GDS files has the same bytes. The GDS files differ in
1,692 bytes each, all inside the time stamps of the library's BGNLIB record
and the 281 structures' BGNSTR records, which the stream writer sets to the
time of writing. ``scripts/gds_compare.py`` compares two streams record by
record apart from those time stamps::

    python3 scripts/gds_compare.py build/views/base/habu_sdu.gds <clone>/build/views/base/habu_sdu.gds
    gds_compare: 5725492 records, 281 structures; equal but for the time stamps of 282 BGNLIB and BGNSTR records
    python3 scripts/gds_compare.py build/views/stepping_b/habu_sdu.gds <clone>/build/views/stepping_b/habu_sdu.gds
    gds_compare: 5727953 records, 281 structures; equal but for the time stamps of 282 BGNLIB and BGNSTR records

Both exit 0. The script was seen to fail (exit 1) on a copy of the clone's
base GDS with one byte changed inside a boundary record ("record type 0x21
differs"), on a copy cut off after 1,000,000 bytes ("runs past the end"), and
on the base against stepping B (5,725,492 records against 5,727,953).

CI
--

``.ci/run`` in a second fresh clone, of commit 705c3f4 (the release commit's
build inputs and tests, plus ``scripts/gds_compare.py`` and the two layout
analyses in ``tools/``), with every environment variable cleared but
``PATH``, ``PDK_ROOT``, ``FLOW_HOME`` and ``PYTHON_EXE``, and ``HOME`` an
empty folder: 437 s, exit 0. It ran ``make ci``: 51 bench, model, fault and
solver runs passed and 0 failed; sign-off's design, bench, coverage and
mutants checks passed (``lock`` not applicable in a lone clone); the flow
through placement; the early sign-off on the placed design (constrained,
exceptions and sdc passed); the floorplan and utilization checks; and
equivalence of the placed netlist with the RTL. The same run in a third fresh clone, of
commit 40e0ecf (with ``make kit-antenna`` and its fault case added), passed
in 443 s, exit 0.

Figures
-------

From the release runs' ``report.json`` (release 1.1) and
``runs/007_release_1_0.rst`` with ``runs/006_decap_and_hold_margin.rst``
(release 1.0, base):

================================== ====================== ====================== ======================
figure                             release 1.0 (849820e)  release 1.1, base      release 1.1, B
================================== ====================== ====================== ======================
cells at synthesis                 46,306                 33,213                 33,177
cells placed, cell area            54,689, 740,135 um2    39,835, 593,566 um2    39,835, 593,566 um2
die                                2336.04 x 1168.02 um   2215.08 x 1107.54 um   same as base
die area (locked goal)             2,728,541 um2          2,453,290 um2          2,453,290 um2
setup, func, slow                  +0.710 ns              +0.799 ns              +0.799 ns
setup, shift, slow                 +5.32 ns               +4.615 ns              +4.615 ns
hold, fast                         +0.058 ns              +0.071 ns              +0.073 ns
clock skew, port skew              0.285, 0.088 ns        0.172, 0.098 ns        0.172, 0.097 ns
IR drop, worst rail                0.233%                 0.270% (VSS, 3.25 mV)  0.270%
power, bench workload              30.88 mW               30.66 mW               30.66 mW
wire length                        --                     2,900,562 um           2,903,158 um
throughput, latency                2.496 M rays/s, 105    2.496 M rays/s, 105    2.496 M rays/s, 105
coverage, lines and branches       100%, 99.4%            100%, 99.4%            100%, 99.4%
mutants, all and control           28/30, 19/20           28/30, 19/20           30/30, 20/20
DRC, router violations, LVS        0, 0, pass             0, 0, pass             0, 0, pass
ECO                                10 gates, 1 flop       --                     11 gates, 1 flop,
                                                                                 48 nets rerouted
================================== ====================== ====================== ======================

Excerpts of the worst paths, the drop and the congestion of this layout are in
``runs/013_signoff_1_1.rst`` and ``runs/012_floorplan_1_1.rst``, whose runs
gave the same figures; the placed and routed views are
``runs/placement_1_1.png`` and ``runs/layout_1_1.png``. The cause of the
global-route overflow and the split of the repair buffers are in
``runs/016_overflow_and_repair_buffers.rst``.

Thread counts: the release runs ran with ``-j 6`` each, side by side; ``make
signoff`` uses the flow's ``NUM_CORES = 8`` and ``SIGNOFF_JOBS = 8``
(``flow/config.mk``, ``Makefile``), on a machine of 15 cores.
