Mutant 1 is equivalent
======================

Sign-off's mutant check caught 27 of 30 mutants in the base stepping and 29 of
30 in stepping B in a fresh-clone sign-off run of commit 7029d35, where the
earlier run records give 28 of 30 and 30 of 30 (``runs/004_signoff.rst``,
``runs/007_release_1_0.rst``). The one more survivor in both steppings is
mutant 1: ``u_solver.res_magnitude[15]`` held at 1 (``rtl/sdu_solver.sv``,
``assign res_magnitude = ...``).

Reasoning
---------

``res_length`` is the bit length of ``res_magnitude``, and ``res_shift`` is
``res_length - 17`` when ``res_length`` is above 17, else 0. Bit 15 held at 1
makes ``res_length`` at least 16, which still gives a shift of 0, and leaves
every length above 16 as it was; ``res_magnitude`` feeds nothing else. So the
mutant cannot change any output.

Proof
-----

``make mutant-equivalence`` (commits 08735c0 and d4d4e6e) applies
``tests/cases/mutant_res_magnitude_15.patch`` to a copy of ``rtl/``,
synthesizes the copy and proves the netlist against the reference of the
unchanged ``rtl/`` with the job of ``make equivalence``: the 195 output bits
of ``habu_sdu`` compared, registers free, from any power-up state. It then does
the same for the control ``tests/cases/mutant_res_magnitude_20.patch``
(bit 20 held at 1, which shifts small residuals by 4 or more and so changes
the result). Only exit 0 counts as proved. The control must not pass: the
target takes exit 1 (not equivalent), or exit 2 (no answer) where the proof
names the compare points that differ; any other result fails the target.

Commands, each in an export (``git archive``) of the named commit, with 4
threads and one run at a time:

- RTL of 7029d35, the sign-off run's commit: the two patches and the tool
  files of 08735c0 added, the include line appended to the ``Makefile``, then
  ``make mutant-equivalence MUTANT_OUT=<folder>``: exit 0 after 471 s.
- RTL of d4d4e6e, the latest RTL (the solver's multipliers shared since
  7029d35, the lines of the mutant unchanged), which holds the files: the
  same command, exit 0 after 529 s.
- Stepping B's RTL of 7029d35 (``eco/stepping_b.patch`` applied to the
  export, which leaves ``rtl/sdu_solver.sv`` as it is), mutant 1 alone:
  ``tools/mutant_equivalence.sh res_magnitude_15 equal``, exit 0 after 27 s.
- The target's script with the wrong expectation, mutant 1 run as
  ``different`` on the RTL of 7029d35: exit 1, as it must.

Results at 7029d35, the script's lines::

    mutant res_magnitude_15: synthesis 16 s, all 46278
    mutant res_magnitude_15: PASS, proved equivalent to the unchanged RTL (exit 0)
    mutant res_magnitude_20: synthesis 16 s, all 46056

============================= ========== ======== ==========================
proof                         RTL        exit     time of the proof
============================= ========== ======== ==========================
mutant 1 (bit 15)             7029d35    0        7 s
control (bit 20)              7029d35    2        432 s
mutant 1 (bit 15)             d4d4e6e    0        6 s
control (bit 20)              d4d4e6e    2        468 s
mutant 1 (bit 15), stepping B 7029d35    0        8 s
============================= ========== ======== ==========================

Each proof of mutant 1 ended with exit 0: equivalent, with a certificate that
was checked, all 195 output bits and 2,654 compare points of the reference
compared, and none left open. Each control run ended with exit 2, no answer:
the proof found 37 compare points at which the control differs from the
reference, but no run from power-up that shows the difference at a port. So
the check is seen not to pass a mutant that is not equivalent, but it gives
that mutant no counterexample. The tool's own result lines are in
``tools/mutant_equivalence_009.txt``.

Mutant counts
-------------

Over the recorded runs, sign-off's mutant check caught 27 or 28 of 30 mutants
in the base stepping and 29 or 30 of 30 in stepping B. The difference is
mutant 1 alone: it is equivalent, so no bench can catch it, and sign-off's
own proof settles it as equivalent in some runs and not in others; where it
is not settled it counts as a survivor. The base's other two survivors, which
change only the ill-conditioned flag (``doc/design_review.rst``), are not
affected.

Weaknesses and what was not done
--------------------------------

- The control gets no counterexample: the job of ``make equivalence`` (mode
  replace, registers free, no reset named) locates the difference but ends
  with no answer. A first version of the target, which took only exit 1 for
  the control, failed on that run for this reason. The same job in strict
  mode, tried once by hand on the control's files, also ended with exit 2
  (registers that no name pairs), and was not kept.
- The control's criterion reads the proof's diagnosis line; a change of its
  wording fails the target rather than passing it.
- Sign-off's mutant check was not run here.
