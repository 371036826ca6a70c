Release 1.8: stepping B proved against its RTL again, both designs laid out again
=================================================================================

Release 1.7's stepping B had no concluded proof against its RTL: ``make
synth-b-equivalence`` (both designs) and ``make eco-equivalence`` (the base)
ended ``INCONCLUSIVE`` at their 1,800 s budget on bits of the lane's stage-6
Jacobian products, so ``make final-checks`` and ``make signoff`` failed.
Release 1.8 moves the four Jacobian multiplies into a module that synthesis
builds apart (``rtl/sdu_jacobian.sv``, commit a811741) and builds stepping B
with the base's border times for it (commit 1ce2d20). Both proofs then end
``EQUIVALENT`` in both designs, and both designs are laid out again.

The cause
---------

The base layout's Jacobian multiplies are the base synthesis's gates, and
the ECO of stepping B keeps them. Stepping B's synthesis, built with the
base's operator choices (the synthesis run's report of them), planned every operator
as the base had (56 of 56 in release 1.7's run), but its mapping of the four
Jacobian multiplies still came out otherwise: the multiplies sat inside the
lane, whose logic stepping B changes, and the gates that the mapping chose
followed the rest of the lane. Release 1.7's proofs compared these
multiplies' bits across two different gate structures, or against the RTL
with guides whose stages did not lead to the layout's gates, and ran out of
time on the middle bits of ``jac_top_w`` and ``jac_bot_w`` (cones of 1,714
to 2,550 gates over 32 to 35 inputs).

Attempts
--------

1. Release 1.7 (commit bddc1c0): stepping B's sign-off netlist took the
   cones of all four products from the base synthesis. ``make
   synth-b-equivalence`` left 27 bits undecided in both designs and ``make
   eco-equivalence`` 52 bits in the base, each at 1,800 s
   (``runs/038_release_1_7.rst``).
2. This release, on release 1.7's netlists, the proofs guided otherwise
   (runs in a scratch folder, 4 threads each, jobs as the make targets
   write them but for the guide):

   - stepping B's sign-off netlist guided by stepping B's stages alone: no
     verdict when stopped at 1,140 s;
   - the same netlist guided by stepping B's stages with the base's stages
     as data only (their guide line taken out, since two guides are
     refused): ``EQUIVALENT`` in 947 s;
   - the base's ECO layout guided the same way: ``INCONCLUSIVE``, 52 points
     undecided at 1,800 s.

   So a guide could settle one proof of one design, at half the budget, and
   not the layout's.
3. This release: the Jacobian multiplies became the module ``sdu_jacobian``,
   which synthesis keeps apart, with the ports of the text, and writes
   into the flat netlist under the instance's path; the base synthesis
   writes the times at its ports, and stepping B's synthesis builds with
   the base's choices and those border times. In a trial synthesis of the
   new RTL (scratch folder) the base had 32,440 cells and stepping B 32,487,
   and stepping B's Jacobian module had the base's 5,225 cells, each with
   the base's master, name and connections but for the names that the top
   gives the nets at the module's inputs; each netlist was proved against
   its RTL,
   guided by its own stages, in seconds. This is the mend.

Stepping B's sign-off netlist is now its synthesis
(``build/synth_b/habu_sdu.v``); the cone transplant script, its register
list and its test are in ``eco/unused`` (commit 5d090ee).

Layouts
-------

``make synth final synth-b eco`` for each design, side by side, at commit
5d090ee. Sign-off's count gives 32,431 cells in the base (stepping B
32,478) and 31,337 in the derivative (stepping B 31,324); stepping B's
synthesis reports every operator built as the base's (56 of 56 in the base,
55 of 55 in the derivative) and the Jacobian module on the base's border
times. Each ECO of
stepping B uses 11 spare gates (its tie cell among them) and 1 spare flop.

The base closed in that run: ``make clock_report`` gives 0.094 ns of skew at
the registers at the slow corner, the largest clock-pin slew 0.135 ns, none
over 0.15 ns; ``signoff run --only slack,electrical`` gave setup +0.206 ns
at 140 MHz and +1.397 ns at 120 MHz, hold +0.086 ns, and every electrical
item passed. The derivative's first layout did not: its route stage stopped
on one Metal1 spacing violation at a held-set flop's pin (``pins or wires
hemmed in by obstructions or supply wires``) after three tries of routing
its nets again, and the routed balance read 0.151 to 0.156 ns of input slew
at the seven leaves of slot 1's gated branch that hang on one level-2
driver. That driver's net reached from x = 900 um to x = 1,325 um, because
the tree builder had put a leaf 259 um from it and 14 um from its sibling
driver. Two flow changes followed (commits fba4d6e and 51edbe8):

- after the tree builder, a clock buffer whose driver is over 150 um away
  hangs on a sibling driver (one that shares its driver's input net) under
  half as far; in the derivative it moved that one leaf, in the base none
  (the base's tree has no such buffer, on its database or at that step);
- from the second try on, the post-route ECO moves the cells that a
  violation report names along their row (2 sites, then 4 the other way)
  and places them legally before routing their nets again.

The derivative's layout of commit 51edbe8 closed: its route left no
violation, ``make clock_report`` gives 0.114 ns of skew and a largest
clock-pin slew of 0.134 ns, none over 0.15 ns. The base rebuilt at commit
51edbe8 (``make base-identity``, below) has the netlists and routed DEFs of
commit 5d090ee, byte for byte, so the base's layouts are those of commit
5d090ee.

Stepping B's proofs
-------------------

On these layouts, with the 1,800 s budget and 4 threads:

================================== ================== ==================
proof                              base               derivative
================================== ================== ==================
``make synth-b-equivalence``       EQUIVALENT, 12 s   EQUIVALENT, 19 s
``make eco-equivalence``           EQUIVALENT, 34 s   EQUIVALENT, 41 s
fault ``SYNTH_B_FAULT=base_rtl``   NOT-EQUIVALENT     NOT-EQUIVALENT
fault ``ECO_FAULT=base_layout``    NOT-EQUIVALENT     NOT-EQUIVALENT
================================== ================== ==================

Each fault run exits 1. Both synthesized netlists are proved along the
stages of their own synthesis ("ladder: it served" in the reports); the
layouts' proofs end after the stages leave about 1,660 points to the data
of those stages.

Record runs
-----------

Six record runs (run 48: ``signoff run --only
size,bench,placement,routing,slack,power,exceptions,sdc,constrained,record
--record``, each configuration, two at a time) renewed ``runs/signoff.csv``
(commit 3dfeef4); each check passed. Their figures:

========================= ==================== ==================== ====================
figure                    base, 120 MHz        base, 140 MHz        derivative
========================= ==================== ==================== ====================
setup slack, slow         +1.397 (B +1.397) ns +0.206 (B +0.206) ns +0.474 (B +0.473) ns
hold slack, fast          +0.086 ns            +0.086 ns            +0.086 (B +0.087) ns
sign-off's power          26.764 mW            31.224 mW            25.740 mW
cell area                 621,341 um2          621,341 um2          608,472 um2
cells at synthesis        32,431 (B 32,478)    32,431 (B 32,478)    31,337 (B 31,324)
========================= ==================== ==================== ====================

Hand-off power
--------------

``make handoff-power POWER_SIGNOFF_PREFIX=build/record18/`` and the same
with ``DESIGN=habu_sdu_1k`` wrote release 1.8's rows of ``runs/power.csv``
from the record runs' power checks (commit 422e81d); each run's priced SRAM
terms agree with sign-off's engine within 0.004%:

- base: 28.175 mW at 120 MHz (B 28.176), 32.870 mW at 140 MHz (B 32.872),
  8.4% under release 1.4's 30.747 mW, against the target of 8%;
- derivative: 27.561 mW (B 27.562), against its target of 28.82 mW.

The base draws 0.27 mW more than on release 1.7's layouts (27.909 mW) by
sign-off's own figure, 26.764 against 26.498 mW; the SRAM terms are
unchanged.

Release runs
------------

``signoff run signoff/GRADE.toml [-D variant=b] --release --out
build/release18/CONFIG``, two at a time (run 49; the base at 120 MHz
started at commit 463062d, the derivative at 3dfeef4 and the base at
140 MHz at 422e81d; these commits differ in records only):

.. list-table::
   :header-rows: 1
   :widths: 16 30 10 10 10 12 12

   * - Configuration
     - Verdict
     - Setup (ns)
     - Hold (ns)
     - Skew (ns)
     - Sign-off power (mW)
     - IR drop, worse rail
   * - ``habu_sdu_1k-a``
     - PASS, 30 checks passed; N/A: frozen, rebuilt, levels, faults
     - +0.474
     - +0.086
     - 0.134
     - 25.740
     - 0.168%
   * - ``habu_sdu_1k-b``
     - PASS, 31 checks passed; N/A: rebuilt, levels, faults
     - +0.473
     - +0.087
     - 0.134
     - 25.741
     - 0.168%
   * - ``habu_sdu-a``
     - PASS, 30 checks passed; N/A: frozen, rebuilt, levels, faults
     - +1.397
     - +0.086
     - 0.101
     - 26.764
     - 0.231%
   * - ``habu_sdu-b``
     - PASS, 31 checks passed; N/A: rebuilt, levels, faults
     - +1.397
     - +0.086
     - 0.101
     - 26.766
     - 0.231%
   * - ``habu_sdu_140-a``
     - PASS, 30 checks passed; N/A: frozen, rebuilt, levels, faults
     - +0.206
     - +0.086
     - 0.101
     - 31.224
     - 0.269%
   * - ``habu_sdu_140-b``
     - PASS, 31 checks passed; N/A: rebuilt, levels, faults
     - +0.206
     - +0.086
     - 0.101
     - 31.226
     - 0.269%

Every run ends ``SIGNOFF PASS`` (``SIGNOFF PASS habu_sdu-a: 30 passed;
not applicable: frozen, rebuilt, levels, faults``, and 31 passed for each
stepping B, whose ``frozen`` check applies).

The mutant checks read 26 of 30 and 19 of 20 (control) caught in the base
stepping of each configuration and 28 of 30 and 20 of 20 in stepping B, as
on release 1.7, with survivor 2 (``u_solver.res_magnitude[15]`` stuck at 1,
which ``make mutant-equivalence`` proves equivalent) among them. Line and
branch coverage read 99.5% and 98.8% in every run. Every port register lies
within 0.063 ns of ``clk_core``'s mean arrival and 0.018 ns of
``clk_cfg``'s in the base, 0.052 ns and 0.054 ns in the derivative, at the
slow corner (sign-off's clock check), within the 0.5 ns that the port
budgets allow. The static IR drops are 0.211% on VDD and 0.231% on VSS in
the base at 120 MHz, 0.246% and 0.269% at 140 MHz, and 0.168% and 0.163%
in the derivative.

The base's identity
-------------------

``make base-identity`` at commit 51edbe8 (the flow's last change) cloned
that commit, rebuilt the base with ``make synth final synth-b eco`` in
1,195 s, and found both netlists, both routed DEFs (SHA-256) and both GDS
files (layer digests) equal to ``tests/cases/release_1_8_outputs.txt``,
which ``scripts/base_identity.py reference`` wrote from the layouts of
commit 5d090ee: ``base-identity: PASS`` in 1,232 s. The clone's tree step
logged ``clock_top: 0 tree buffers moved to a nearer sibling driver``. The
base that ``make signoff`` built in the fresh clone of commit 422e81d
(below) passes the same comparison (``scripts/base_identity.py compare``
on that clone's build folder).

``make base-identity`` at the release commit 5459699 rebuilt the base in
its clone in 1,395 s (``clock_top: 0 tree buffers moved to a nearer
sibling driver``) and ended ``base-identity: PASS`` in 1,447 s, with all
six comparisons equal. It ran beside the fresh clone's ``make signoff`` of
run 51, whose base passes the same comparison on its build folder
(``make base-identity-compare``).

Fresh clone of commit 422e81d
-----------------------------

``make signoff`` in a fresh clone of commit 422e81d, the release commit
then, in a folder outside the working tree, with an empty HOME (run 50)::

    git clone /work/main repo && cd repo && git checkout 422e81d
    HOME=$(mktemp -d) make signoff
    habu_sdu-a: SIGNOFF PASS habu_sdu-a: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    habu_sdu-b: SIGNOFF PASS habu_sdu-b: 30 passed; not applicable: lock, rebuilt, levels, faults
    habu_sdu_140-a: SIGNOFF PASS habu_sdu_140-a: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    habu_sdu_140-b: SIGNOFF PASS habu_sdu_140-b: 30 passed; not applicable: lock, rebuilt, levels, faults
    final-checks: PASS, every own check of the finished layouts
    signoff: hand-off power of release 1.8 differs from runs/power.csv, or was not made
    habu_sdu_1k-a: SIGNOFF PASS habu_sdu_1k-a: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    habu_sdu_1k-b: SIGNOFF PASS habu_sdu_1k-b: 30 passed; not applicable: lock, rebuilt, levels, faults
    final-checks: PASS, every own check of the finished layouts
    signoff: hand-off power of release 1.8 differs from runs/power.csv, or was not made
    make: *** [Makefile:504: signoff] Error 1
    exit 2, 13152 s

Both designs' own checks passed (``make final-checks`` in each): floorplan,
utilization (base 51.7%, band 59.5%), band share, the clock report, the
scan flush of every chain, the four-state checks, equivalence of the
synthesized and the layout netlist, both proofs of stepping B and the
layer comparison of the ECO. The clone's hand-off power rows equal the
committed ones, figure for figure, but the rule compared them with every release-1.8 row of
``runs/power.csv``, the derivative's included, and so reported a
difference, in both designs. That is a fault of the rule, mended in commit
050b014 (``make handoff-power-compare``, which takes this design's
configurations only); on the clone's files the mended comparison passes
for both designs (4 and 2 configurations), and it fails on
``tests/cases/power_compare_fault.csv`` (one figure changed) and on a
missing file. Run 51 (below) is ``make signoff`` in a fresh clone of a
commit with the mended rule.

To save time, ``make DESIGN=habu_sdu_1k final synth-b eco views`` ran in
the same clone beside the base's sign-off runs (exit 0 in 2,025 s), so the
derivative's part of ``make signoff`` found its layouts built; they equal
the working tree's (same SHA-256 of both netlists and both routed DEFs).

Fresh clone of the release commit
---------------------------------

``make signoff`` in a fresh clone of the release commit 5459699, which
holds the mended power comparison, in a folder outside the working tree,
with an empty HOME (run 51), from 23:40 to 03:03 UTC on an otherwise
idle machine::

    git clone /work/main repo && cd repo && git checkout 5459699
    HOME=$(mktemp -d) make signoff
    habu_sdu-a: SIGNOFF PASS habu_sdu-a: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    habu_sdu-b: SIGNOFF PASS habu_sdu-b: 30 passed; not applicable: lock, rebuilt, levels, faults
    habu_sdu_140-a: SIGNOFF PASS habu_sdu_140-a: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    habu_sdu_140-b: SIGNOFF PASS habu_sdu_140-b: 30 passed; not applicable: lock, rebuilt, levels, faults
    final-checks: PASS, every own check of the finished layouts
    signoff: hand-off power of release 1.8 equals runs/power.csv (4 configurations)
    habu_sdu_1k-a: SIGNOFF PASS habu_sdu_1k-a: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    habu_sdu_1k-b: SIGNOFF PASS habu_sdu_1k-b: 30 passed; not applicable: lock, rebuilt, levels, faults
    final-checks: PASS, every own check of the finished layouts
    signoff: hand-off power of release 1.8 equals runs/power.csv (2 configurations)
    exit 0, 12163 s

Both designs' ``make final-checks`` include stepping B's proofs against
its RTL, ``make synth-b-equivalence`` and ``make eco-equivalence``, and
each ended ``EQUIVALENT (exit 0)``. As in run 50, ``make DESIGN=habu_sdu_1k
final synth-b eco views`` ran in the same clone beside the base's build
(exit 0 in 840 s; its tree step moved 1 buffer to a nearer sibling
driver), so the derivative's part of ``make signoff`` found its layouts
built. The clone's netlists and routed DEFs of both steppings of the
derivative have the SHA-256 of the working tree's, and its base passes
``make base-identity-compare``.

Other checks
------------

- ``tests/run`` on the new RTL: 116 passed, 0 failed.
- ``make mutant-equivalence`` on the new RTL: ``res_magnitude_15`` proved
  equivalent (exit 0), the control ``res_magnitude_20`` ended without a proof (exit 2) on points
  that differ, as the check requires of it; ``make mutant-equivalence``
  passed.
- ``.ci/run`` in a fresh clone of commit b4b68a9, with HOME unset, passed
  in 4,457 s (exit 0), beside no other run: ``tests/run`` (116 passed, 0
  failed), then for the base and for the derivative sign-off's function
  checks of each grade (``SIGNOFF PARTIAL``, as an ``--only`` run is), the
  flow through placement with the early sign-off of each grade, the
  floorplan check and equivalence of the placed netlist with the RTL
  (``EQUIVALENT`` in both designs).
