Release 1.3
===========

Release 1.3 is the base layout of commit 4133f33 at RTL freeze 1.3 (commit
b1bae24), with stepping B's ECO of commit c945c10. The lock was copied
unchanged (``rsync`` found only dates differing), ``signoff validate`` passes
on the limits, and ``signoff/pending`` is empty.

Release runs
------------

On commit d868cf1, with the lock beside the project, side by side with 7 jobs
each (7 min 4 s and 7 min 31 s, run 27 of ``runs/README.rst``)::

    signoff run signoff/habu_sdu.toml --release --out build/signoff/release13-a -j 7
    signoff run signoff/habu_sdu.toml -D variant=b --release --out build/signoff/release13-b -j 7

    SIGNOFF PASS habu_sdu-a: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS habu_sdu-b: 31 passed; not applicable: rebuilt, levels, faults

``not_run`` is empty in both ``report.json``. ``lock`` passed, ``goals``
passed with the die inside 2,400,000 to 2,444,000 um2, and ``record`` found
every figure equal to ``runs/signoff.csv`` (the recorded runs of
``runs/022_release_1_3_layout.rst``): setup +0.657836 and +0.657859 ns, hold
+0.08218 and +0.082442 ns, 21.4643 and 21.4663 mW, 570,467 um2 of cells.
The runs read the base GDS with SHA-256 29fe49cd... and stepping B's with
8be8f66d...; the mutant draws gave 27 of 30 and 19 of 20 in the base and 29
of 30 and 20 of 20 in stepping B, as in the recorded runs.

Release commit and fresh clone
------------------------------

Run 28. The release commit is 5d6c1e2. ``git clone`` of the working
repository into an empty folder with nothing beside it, ``git checkout
5d6c1e2``, then, with every environment variable cleared but ``PATH``,
``PDK_ROOT``, ``FLOW_HOME`` and ``PYTHON_EXE``, and ``HOME`` an empty folder
outside the clone's parent::

    env -i PATH=... PDK_ROOT=... FLOW_HOME=... PYTHON_EXE=... HOME=<empty> make signoff

It rebuilt both steppings from the committed files (synthesis of the base and
of the patched stepping-B copy, the base layout with its setup ECO, stepping
B's ECO, the views), ran the whole sign-off of each and every own check, in
26 min 54 s (1,614 s), and exited 0::

    SIGNOFF PASS habu_sdu-a: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS habu_sdu-b: 30 passed; not applicable: lock, rebuilt, levels, faults
    check_floorplan: PASS, 1394415 items
    utilization: centre band 600 um wide, 64.7% dense (limit 65%)
    band_share: lane and solver 347879 um2, 2052 um2 (0.59%) outside the band
    clock tree pins over their slew limit: 0         (slow, fast and typical corners)
    SCAN FLUSH PASS: 8 chains, 1124 cycles of 40 ns
    xcheck: rtl, memories load / memories unknown / netlist: XCHECK PASS
    make equivalence (synthesized and layout netlists), make eco-equivalence: EQUIVALENT (exit 0)
    RESULT: PASS                                      (layer comparison)
    final-checks: PASS, every own check of the finished layouts

``lock`` does not apply there, since no locked folder lies beside a lone
clone; it passed in the release runs above. Every figure of both runs'
``report.json`` equals that of the release runs in the working tree but the
RTL simulation's run time, so the rebuilt layouts give the figures of
``runs/signoff.csv``.

Views
-----

``make views`` in the working tree and in the fresh clone wrote the same
files. Sizes in bytes and the first 16 digits of the SHA-256:

.. list-table::
   :header-rows: 1

   * - file
     - base
     - stepping B
   * - ``habu_sdu.gds``
     - 51,017,686, 29fe49cdb1126a2e
     - 51,042,978, 8be8f66d198e896f
   * - ``habu_sdu.def``
     - 46,672,271, ff2814dac5ffd489
     - 46,691,720, eeaa6e579363b58f
   * - ``habu_sdu.lef``
     - 208,211, 13e69272fa06c3e8
     - 208,211, 3f15baa9c740f271
   * - ``habu_sdu.v``
     - 4,571,388, 72e18b04c421c951
     - 4,572,060, 5ac1902bed33b002
   * - ``habu_sdu.spef``
     - 67,571,000, 143b387585264b57
     - 62,954,835, 057e58d8dfe102fd
   * - ``habu_sdu.sdc``
     - 189,747, 0ca2ba9f3ae4ecdf
     - 189,747, 0ca2ba9f3ae4ecdf

The GDS and DEF of each stepping have the SHA-256 of the files that its
release run read (``report.json``). The fresh clone's views have the same
sizes and checksums but the two GDS files (e14c7f89... and 8932fc85...), which
``scripts/gds_compare.py`` finds equal but for the time stamps of 281 BGNLIB
and BGNSTR records each. The Liberty views (three corners a stepping) were
written by the flow's abstract step and not read back.

CI
--

``.ci/run`` in a second fresh clone of 5d6c1e2, with every environment
variable cleared but ``PATH``, ``PDK_ROOT``, ``FLOW_HOME`` and
``PYTHON_EXE``, and ``HOME`` an empty folder: 453 s, exit 0. It ran ``make
ci``: 51 bench, model, fault and solver runs passed and 0 failed; sign-off's
design, bench, coverage and mutants checks passed (``lock`` not applicable in
a lone clone); the flow through placement; the early sign-off on the placed
design; the floorplan and utilization checks; and equivalence of the placed
netlist with the RTL.

Open after release 1.3
----------------------

The README's open list: 23 tracks of global-route overflow (target 0), the
band 0.3 points under its limit, the setup ECO on the solver's gated stages,
no two-lane bench run, mutant survivor 8 caught by the scan flush only, the
hold margin not re-counted, clock gates placed by the placer, SRAM reads
left out of the power figure, zero-weight bin reads, the IR assumptions, the
accuracy measured and not proved, and no metal fill.
