Release run from a fresh clone
==============================

Commit 6f15ec1, a fresh clone beside the locked limits, command
``make signoff`` (34 minutes on 15 cores).

The first try, at commit 83d0fee, rebuilt both layouts and gave SIGNOFF PASS for
the base, but stepping B's ``size``, ``equiv`` and ``gatesim`` checks stopped::

    ERROR size         0 of 1 items passed, 0 s
            error run: files.synth: there is no file build/synth_b/habu_sdu.v

The stepping-B netlist was built by ``make synth-b`` alone, which ``make
signoff`` did not ask for in a clean checkout. It is now a prerequisite.

The second try rebuilt everything from the committed files: synthesis of both
steppings, the base layout, the ECO, the views, the whole sign-off of each
stepping and the own checks. The ``record`` check compared the run's figures with
``runs/signoff.csv`` and passed, so the rebuilt layouts are those of the record::

    SIGNOFF PASS habu_sdu-a: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS habu_sdu-b: 31 passed; not applicable: rebuilt, levels, faults
    SCAN FLUSH PASS: 8 chains, 1152 cycles of 40 ns
    RESULT: PASS

The equivalence checks among the own checks proved all three netlists
equivalent, each with exit 0: the synthesized netlist and the base layout's
netlist against the RTL, and the stepping-B layout's netlist against the RTL
with ``HABU_STEPPING_B``.

``make ci`` in a fresh clone with an empty HOME also passed (45 bench and model
runs, the function checks, placement, the early sign-off, the floorplan checks and
equivalence of the placed netlist).
