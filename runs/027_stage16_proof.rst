Stage 16's shift-of-zero term
=============================

Stage 16 of the solver (``rtl/sdu_solver.sv``) saturates a step when the
scaled product leaves 18 bits signed. Its overflow test is the mask term plus
one more term, ``(scale_shift_s15 == 6'd0) & product_w_s15[35]`` (and the same
for the iodine product). At a scale amount of 0 the mask covers bits 34 to 0,
so the mask term is clear only for products of 0 and -1, and the extra term
decides only -1. A product is a step times the reciprocal, and the
reciprocal is never below 94,548, so the term should never decide anything.
The design review's finding R-25 noted that the proof of this was made
outside the repository, and that a mutant that drops the term cannot be
caught. This record covers the proof that is now in the repository.

What is proved
--------------

``make stage16-proof`` runs ``tests/stage16/stage16.sby`` with SymbiYosys
(SBY v0.68, Yosys 0.69, z3 4.13.3). The harness
``tests/stage16/stage16_proof.sv`` instantiates ``sdu_solver`` from ``rtl/``.
It is read as synthesis reads it, with ``SYNTHESIS`` defined, so the module's
own simulation assertions are left out. The clock gates use our model of the
kit's gate cell (``tests/scan_flush/sg13g2_slgcp_1.v``), and each register
behind a gate becomes a register with an enable. The job checks that no
register is left on another clock.

The assumptions are:

- ``scan_en`` is low (functional mode), and ``rst_n`` is low in the first
  cycle.
- The lanes hand off one solve at a time, and none while stages 8 to 14 hold
  one, that is at most one solve every 8 cycles (specification, solver
  hand-off).
- The values that leave stage 13 are cut free: ``rcp``, ``step_w_s13``,
  ``step_i_s13``, ``negative_s13`` and ``exponent_s13`` take any value in
  every cycle. The only limit on them is that ``rcp`` is at least
  ``RCP_LEAST`` = 94,548 in the cycle in which the operand registers load it.

Under these assumptions, whenever ``upd_valid`` is high, ``overflow_w`` and
``overflow_i`` equal the mask term alone. So stage 16, with or without the
term, gives the same ``upd_tw`` and ``upd_ti``. The proof is by induction
with both the base case and the induction step at 12 steps (a solve reaches
stage 16 eight steps after its hand-off), with ``NUM_LANES`` of 1 and 2. It covers
every step and exponent, reachable or not, and so holds for any upstream
logic that keeps the reciprocal at or above the bound. The bound itself comes
from the reciprocal table and is checked in simulation by the assertion of
R-26. This proof takes it as given and does not prove it.

A cover task shows that the proof is not vacuous. Under the same
assumptions it reaches a solve in stage 16 with a negative product at a scale
amount of 0, which is the case in which the term is read, for both products.

Results
-------

Commands on commit c90d2a5 (the job as added in commit bde99d6), with up to
four solver processes::

   make stage16-proof          # exit 0 in 185 s
   make stage16-proof-fault    # exit 0 in 4 s

========== =========================================== ======
task       result                                      time
========== =========================================== ======
one_lane   PASS, both assertions proved by induction   31 s
two_lanes  PASS, both assertions proved by induction   216 s
cover      PASS, both covers reached at step 9         5 s
lowered    FAIL, counterexample from reset at step 9   4 s
========== =========================================== ======

The times are SBY's own per task. Most of the two-lane time is the 12-step
base case, and the induction step takes about 3 s.

Failing case
------------

``make stage16-proof-fault`` runs the same job as task ``lowered``, with
``RCP_LEAST`` = 1. It passes only when the base case gives a counterexample
to one of the two assertions. The table shows the steps of that
counterexample that matter, as printed by ``tests/stage16/trace_table.py``.
Its first row is the reset cycle.

.. list-table::
   :header-rows: 1

   * - step
     - ``handoff_valid``
     - ``load_step``
     - ``rcp``
     - ``step_w``
     - ``exponent_s14``
     - ``scale_shift_s15``
     - ``product_w_s15``
     - ``upd_valid``
     - ``overflow_w``
     - mask term
   * - 1
     - 1
     - 0
     - 2
     - -108,288
     - -109
     - 4
     - 21,484,147,464
     - 0
     - 1
     - 1
   * - 7
     - 0
     - 1
     - 1
     - -1
     - -109
     - 4
     - 21,484,147,464
     - 0
     - 1
     - 1
   * - 8
     - 0
     - 0
     - 512
     - 67,073
     - 20
     - 4
     - 21,484,147,464
     - 0
     - 1
     - 1
   * - 9
     - 0
     - 0
     - 8
     - -108,288
     - 20
     - 0
     - -1
     - 1
     - 1
     - 0

The solve enters at step 1, and at step 7 a step of -1 meets a reciprocal of
1. At step 8 the exponent is 20, which stage 15 clamps to 18 (scale amount
0). Until step 9 the product register holds its power-up value, since no
solve has reached stage 15. At step 9 the product is -1 and ``upd_valid`` is
high, and the term sets ``overflow_w`` where the mask term does not. This is the one product for
which the term matters, and the water assertion fails. With the bound at
94,548 no such product exists.

Not covered
-----------

- The reciprocal's least value (R-26), which is an assumption here.
- The module's own simulation assertions, which are not read here.
- Scan shift (``scan_en`` high) and netlists. Equivalence of the netlists
  with this RTL is the job of ``make equivalence``.
- The term itself stays in the RTL. The review's finding is about the proof,
  not the term.
