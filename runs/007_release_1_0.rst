Release 1.0
===========

Commit 3b0836f, cloned into an empty folder with nothing beside it, so that no
file outside the checkout was read. Commands, in the clone:

- ``make signoff``: 40 min (2,393 s) on 15 cores, exit 0.
- ``signoff run signoff/habu_sdu.toml --release --out build/signoff/release-a -j 6``
  (11.5 min), and the same with ``-D variant=b`` and ``--out
  build/signoff/release-b`` (13.4 min), each beside other runs.
- ``.ci/run`` in a second fresh clone, with every environment variable
  cleared but ``PATH``, ``PDK_ROOT``, ``FLOW_HOME`` and ``PYTHON_EXE``, and
  ``HOME`` an empty folder: 322 s, exit 0.

The commits after 3b0836f change documents and run records only, so the
figures below hold for them too.

``make signoff`` rebuilt both steppings from the committed files (synthesis
of the base and of the patched stepping-B copy, the base layout, the ECO, the
views), ran the whole sign-off of each and the own checks::

    SIGNOFF PASS habu_sdu-a: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS habu_sdu-b: 30 passed; not applicable: lock, rebuilt, levels, faults
    SCAN FLUSH PASS: 8 chains, 1152 cycles of 40 ns
    RESULT: PASS

``lock`` is not applicable in a lone clone, which has no locked copy to
compare with. The ``record`` check passed in both runs, so the rebuilt
layouts give the figures of ``runs/signoff.csv``, and the ``goals`` check
held the die area to the locked outline goal. The own checks all passed: the
floorplan, scan and utilization checks, the clock report (no tree pin over
its slew limit at any corner), the scan flush, the four-state reset check,
equivalence of the synthesized and the layout netlists with the RTL (both
proved, exit 0), equivalence of the stepping-B layout with the patched RTL
(proved, exit 0), and the layer comparison (no difference through Contact).

The release runs apply the release bars, under which nothing may be open::

    SIGNOFF PASS habu_sdu-a: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS habu_sdu-b: 30 passed; not applicable: lock, rebuilt, levels, faults

Both note that the kit's extra DRC rules were not run, since sign-off leaves
them out of a release of over 10,000 cells. The main DRC rules ran and found
nothing. The project's own open item, the cell count in ``signoff/pending``,
has a key of its own and is not one of sign-off's checks.

``make ci`` in the CI clone passed: 45 bench and model runs, sign-off's lock,
design, bench, coverage and mutants checks, the flow through placement, the
early sign-off on the placed design, the floorplan and utilization checks, and
equivalence of the placed netlist with the RTL.

The hand-off views of both steppings are in the clone's ``build/views/base``
and ``build/views/stepping_b``: GDS, DEF, abstract LEF, Liberty at the slow,
typical and fast corners (each written in a session of its own), netlist,
SPEF and SDC. They are rebuilt by ``make views`` and not committed.

==================================== ============== ==============
figure                               5e3ded4        release 1.0
==================================== ============== ==============
setup WNS, func, slow                +0.564 ns      +0.710 ns
hold WNS, fast                       +0.018 ns      +0.058 ns
setup WNS, shift, slow               +4.92 ns       +5.32 ns
clock skew, port skew                0.210, 0.072   0.285, 0.088
static IR drop                       0.135%         0.233%
power (bench workload)               30.9 mW        30.9 mW
cell area (decap and fill out)       728,783 um2    740,135 um2
utilization (own definition)         51.8%          52.6%
decap                                none           557,378 um2
mutants, base (all, control)         28/30, 19/20   28/30, 19/20
mutants, stepping B                  30/30, 20/20   30/30, 20/20
``make signoff``, fresh clone        34 to 52 min   40 min
``make ci``, fresh clone             315 s          322 s
==================================== ============== ==============

Not checked here: metal density (sign-off's DRC notes "density was not
checked"), the kit's extra DRC rules, and any transient supply-noise target,
which the specification does not give.
