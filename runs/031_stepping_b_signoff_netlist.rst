Run 35: stepping B against its sign-off netlist
===============================================

Release 1.5's stepping B failed sign-off's ``equiv`` check in run 34
(``runs/030_release_1_5_layout.rst``): the proof that the layout's netlist
(the base layout with the ECO's 11 gates and 1 flop) equals
``files.synth`` left 54 registers of the lane's stage-6 Jacobian multiplies
undecided in 1,805 s. This run names the cause, changes ``files.synth`` of
stepping B, and records both stepping-B configurations again. The layouts
are unchanged: commit 26cd098's, base DEF SHA-256 ``b4515c4b6d364aad...``,
stepping-B DEF ``bf7504b61ad2b245...`` (``make eco`` again after the change
of ``tools/eco.mk`` gave the same DEF).

Cause
-----

``files.synth`` of stepping B was stepping B's RTL synthesized like the base
(the choices file of the base synthesis). Synthesis reports that it built 53
of the 56 operators as the file tells (``build/synth_b/synth.log``, the
note on the choices file). The three others have other keys and other
times in ``build/synth_b/choices.txt`` than in ``build/synth/choices.txt``.
The points left undecided were all bits of ``u_lane_0.jac_top_w_s6`` and
``u_lane_0.jac_bot_i_s6`` (``points.txt`` of run 34's ``equiv`` folder):
two of the four products of ``weighted_*_s5[32:14]`` and ``mu_*_s5``.
Stepping B's RTL change does not touch these registers: each one's next
state is the product of two stage-5 registers, as in the base. The layout of
stepping B keeps the base synthesis's form of these products, and stepping B's
own synthesis built a different form. Sign-off's proof then compares two
multiplier forms bit by bit, and the solver did not end within its time-out.

Change
------

``files.synth`` of stepping B is now ``build/synth_b/habu_sdu_signoff.v``,
written by ``make synth-b-signoff``: ``scripts/transplant_cones.py`` takes
stepping B's synthesized netlist and replaces the fan-in cones of the
registers named in ``eco/base_cones.txt`` (``u_lane_*.jac_top_w_s6[*]`` and
``u_lane_*.jac_bot_i_s6[*]``, 64 registers) by those of the base
synthesis. Each cone is read back to its leaves (outputs of flip-flops,
clock gates and SRAMs, and input ports). Its gates are copied under names
that begin with ``bc.``. Each leaf joins the net that the same register
drives in stepping B's netlist. Gates of the old cones that then drive
nothing are removed::

    transplant_cones: 64 registers, 2769 gates copied, 2453 of 2859 gates of the old cones removed, 70 leaves

The 406 gates of the old cones that stay also feed the two other products
(``jac_top_i_s6``, ``jac_bot_w_s6``), whose form synthesis did take from the
file, and the stage-6 copies of the weighted products (``weighted_*_s6``),
as a search forward from each of them showed. ``build/synth_b/signoff_cones.tsv`` lists every register, gate copied
and gate removed. The netlist has 32,215 cells where stepping B's own has
31,899. The script stops if a pattern matches no register, a leaf has no
twin, or a cell is not in the Liberty given. Given only the cell Liberty, it
stopped at the first SRAM (``cell RM_IHPSG13_1P_256x32_c2_bm_bist of
\u_input.u_grid_sram.u_macro is in no Liberty given``, exit 1).

``make synth-b-equivalence`` proves the new netlist equal to stepping B's
RTL. It uses the project's own equivalence, guided by the stages of both
syntheses::

    synth-b-equivalence: Verdict: EQUIVALENT (exit 0): ... mode replace, with registers free ...
    make synth-b-equivalence SYNTH_B_FAULT=base_rtl:
    synth-b-equivalence: Verdict: NOT-EQUIVALENT (exit 1)   (s_axil_rdata[0] differs; u_regs.ill_sticky has no partner)

The first proof took about a minute. The recorded rerun took 8 s, from the
tool's cache. ``make final-checks`` now runs it beside
``make eco-equivalence``. Equivalence with the RTL then rests on two full
proofs: sign-off's ``equiv`` (layout against this netlist) and
``make synth-b-equivalence`` (this netlist against the RTL). Sign-off's
``rtl`` check of the layout against the RTL passes as before. It rests 532 of
16,016 compare points on random cycles, as the base's does.
``make eco-equivalence`` proves the layout against the RTL in one step.

The three times the time-outs (``patience = 3``), set for the undecided
points, are gone from ``signoff/habu_sdu_b.toml``.

Runs
----

Sign-off's ``equiv`` alone on the new netlist, from a scratch variant of the
configuration that was then deleted: ``PASS equiv 6 of 6 items passed, 18 s``.
Both stepping-B configurations recorded at commit 51c8a21, side by side with
7 jobs each::

    signoff run signoff/habu_sdu.toml -D variant=b --record --out build/signoff/rec15c-120-b -j 7
    signoff run signoff/habu_sdu_140.toml -D variant=b --record --out build/signoff/rec15c-140-b -j 7

    PASS  equiv        6 of 6 items passed, 427 s      (140 MHz: 415 s)
          registers: 4463 of 4463 registers' next states proved equal to the synthesised netlist
    PASS  rtl          7 of 7 items passed, 569 s      (140 MHz: 561 s)
    SIGNOFF OPEN habu_sdu-b (not signed off): 29 passed; open: goals; not applicable: rebuilt, levels, faults, record
    SIGNOFF OPEN habu_sdu_140-b (not signed off): 29 passed; open: goals; not applicable: rebuilt, levels, faults, record

The only open item is the die-area goal in ``signoff/pending``, as for the
base (run 34). Every figure is run 34's except ``synth_cells`` (32,215, was
31,899), which ``runs/signoff.csv`` now holds. The equal power figures
(26.477 and 30.889 mW) leave ``runs/power.csv`` as it is.

Fresh clone (run 36)
--------------------

``make signoff`` in a fresh clone of commit 5ad36c0, in a folder with no
shared folder beside it, with an empty HOME::

    git clone /work/main repo && cd repo && git checkout 5ad36c0
    HOME=$(mktemp -d) make signoff

    habu_sdu-a: SIGNOFF OPEN habu_sdu-a (not signed off): 28 passed; open: goals; not applicable: lock, frozen, rebuilt, levels, faults
    habu_sdu-b: SIGNOFF OPEN habu_sdu-b (not signed off): 29 passed; open: goals; not applicable: lock, rebuilt, levels, faults
    habu_sdu_140-a: SIGNOFF OPEN habu_sdu_140-a (not signed off): 28 passed; open: goals; not applicable: lock, frozen, rebuilt, levels, faults
    habu_sdu_140-b: SIGNOFF OPEN habu_sdu_140-b (not signed off): 29 passed; open: goals; not applicable: lock, rebuilt, levels, faults
    PASS  record       19 of 19 items passed   (each configuration, against runs/signoff.csv)
    synth-b-equivalence: Verdict: EQUIVALENT (exit 0)
    final-checks: PASS, every own check of the finished layouts
    signoff: hand-off power of release 1.5 equals runs/power.csv
    exit 0 after 2534 s

The rebuild gave the recorded DEFs (base ``b4515c4b6d364aad...``, stepping
B ``bf7504b61ad2b245...``). With the die goal pending, the command says
``SIGNOFF OPEN`` and exits 0; the release runs (``--release``) are not run,
since nothing may be open there.

Continuous integration
----------------------

``.ci/run`` in a fresh clone of commit 5fb95e1 (the script tests and the
views table added), run with only PATH, PDK_ROOT, FLOW_HOME and PYTHON_EXE in
the environment and HOME set to a folder that does not exist: exit 0 in
722 s, with the new part ``pass  script tests`` among 59 passed parts of
``tests/run``. A fresh clone of a9dc503 before it passed in 674 s.
