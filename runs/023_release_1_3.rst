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
``runs/022_release_1_3_layout.rst``): setup +0.657836 and +0.657862 ns, hold
+0.08218 and +0.082442 ns, 21.4643 and 21.4663 mW, 570,467 um2 of cells.
The runs read the base GDS with SHA-256 29fe49cd... and stepping B's with
8be8f66d...; the mutant draws gave 27 of 30 and 19 of 20 in the base and 29
of 30 and 20 of 20 in stepping B, as in the recorded runs.
