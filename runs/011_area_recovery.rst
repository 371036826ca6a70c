Area recovery toward 33,000 cells
=================================

Release 1.0 synthesized to 46,306 standard cells against the planned 33,000.
The breakdown of its netlist (``runs/008_cell_breakdown.rst``) put 62% of the
cells in multiplies: the lane's four Jacobian multiplies (8,577 cells) and two
weight multiplies (4,374), and the solver's six stage-9 multiplies (8,593) and
two step multiplies (2,931). We changed those two places, largest saving first,
and kept the function, ports, register map, schedule and stepping-B change.
The lane count was the first attempt (release 1.0, one lane); these are the
second and third.

Attempts
--------

Each row is a synthesis of the RTL of its commit (``make synth``; the lane
count row with ``lanes 2`` given to the synthesis script). Placed timing is the
flow's slow-corner worst slack after detailed placement with ideal clocks
(``make place`` in a checkout of the commit), all in release 1.0's
floorplan so that the attempts compare; the new floorplan follows in
``runs/010_layout_cells.rst``. Accuracy is the largest difference from the
double-precision reference over the accuracy test's 5,000 rays (seed 1).

======================================= ======= ======== ========== ========= ============
attempt                                 commit  cells    cell area  placed    accuracy
                                                         (um2)      WNS (ns)  (LSB, W / I)
======================================= ======= ======== ========== ========= ============
release 1.0, one lane                   7029d35 46,306   597,177    -0.66     2.21 / 21.48
lane: mantissa and shift at the sums    7d93b56 41,419   546,932    -0.66     2.21 / 20.72
solver: two shared multipliers          d8cc024 33,213   467,840    +0.26     2.21 / 20.72
the same RTL with two lanes             d8cc024 52,979   695,561    --        2.21 / 20.72
======================================= ======= ======== ========== ========= ============

Cells and area are standard cells only (the nine SRAMs add 1,250,308 um2).
One lane stays the sizing choice: 33,213 cells lie nearest 33,000.

Lane: mantissa and shift at the sums
------------------------------------

The lane carried a 33-bit fixed-point exponential into two 16 x 33 weight
multiplies and four 32 x 16 Jacobian multiplies, although its table is good
to :math:`2^{-14}` relative. The exponential now leaves stage 4 as a U1.17
mantissa with a 6-bit shift beside it. The weight multiplies take the mantissa
(16 x 18), the Jacobian multiplies take the top 19 bits of the weighted
product (19 x 16), and all six terms are shifted right by the exponential's
integer part in stage 7, ahead of the accumulators. A bin with a small
exponential therefore loses no relative precision before its shift.

We chose the widths with the model before writing RTL. A 20-bit weighted
term shared by the signal and Jacobian paths left 31 LSB of iodine (over the
24 LSB limit): the signal sums need the whole weighted product, since they set
the point that the iteration converges to, while the Jacobian only sets the
step's direction. With the whole product in the signal path, 19 bits into the
Jacobian multiplies and a rounded interpolation, every seed set stayed at or
below release 1.0 (``python3 model/accuracy_sets.py``)::

    seed   release 1.0      this change
    1      2.21 / 21.48     2.21 / 20.72
    2      2.02 / 22.63     2.01 / 20.05
    5      2.13 / 20.84     2.13 / 19.84
    8      2.20 / 25.33     2.20 / 25.33
    13     2.28 / 20.60     2.08 / 20.46

The release-1.0 column is the same calculation on the model of commit
7029d35. Seed 8's 25.33 LSB of iodine exceeds 24 LSB in both; the test set is
seed 1.

The Jacobian multiplies fell from 8,577 to 5,387 cells and the weight
multiplies from 4,374 to 2,518. The six shifters went into stage 7, whose
cells rose from 1,649 to 3,086 (``scripts/cell_breakdown.py`` on each
netlist). The worst placed path is the same in both rows: the argument
multiply from ``mu_i_operand`` to ``product_i_s0``, unchanged RTL, where a
``nor2_1`` drives 0.13 pF of wire to the spread-out multiplier.

Solver: two shared multipliers
------------------------------

The solver computed eight 18 x 18 products, six in stage 9 and two in stage 15,
although a solve enters at most once every 8 cycles. Two 19 x 19 signed
multipliers now serve them all: the determinant's products in stage 9, the
water numerator's in stage 10, the iodine numerator's in stage 11 and the
steps in stage 15. These stages lie 1, 2, 3 and 7 cycles after entry, so they
never meet a later solve's, and stage 8's registers still hold a solve's
values when stages 10 and 11 read them. The numerators are normalized in
stage 13 and negated in stage 14. The loop keeps its 17 cycles and the
lane's assertion still measures them.

Two new RTL assertions check the spacing in every simulation, and
``tests/run faults`` shows that each fails on a broken schedule (hand-offs
every second and every fourth cycle, ``tests/cases/fault_handoff_every_*.patch``).
The multiply stages fell from 8,637 + 3,008 cells to 3,380 + 91 (the shared
multipliers count with stage 9, the first group by name that they feed, and
their operand selects with them).

Buffers and inverters
---------------------

Synthesis placed 1,730 buffers and 4,644 inverters in release 1.0 and places
1,025 and 3,538 now. The breakdown assigns them to the blocks that they
serve: most inverters sit in the multipliers' partial-product logic (485 in
the Jacobian multiplies, 402 in the shared multipliers, 272 in the argument
multiplies) and in the shifters and accumulators (377). The largest buffer
groups are the coefficient selects (147 of the lane, 123 at the registers)
and the AXI read data (150), all high-fan-out selects. None of these is a
setting of synthesis, so no setting was changed.

Checks on the new RTL
---------------------

- ``tests/run``: 22 bench runs in Verilator and 22 in the four-state
  simulator (both steppings), the model tests, and the two fault runs pass.
- ``signoff run signoff/habu_sdu.toml --only lock,design,bench,coverage,mutants``
  (base, ``--out build/so11_function_a``): every check passes, mutants 28 of
  30 and 19 of 20 (survivors 13, 15 and 97, as in release 1.0; each is caught
  by the white-box checks of ``tests/run``), 2.496 M rays/s, 105 cycles of
  latency at most.
- The same with ``-D variant=b`` (``--out build/so11_function_b``): every
  check passes, mutants 30 of 30 and 20 of 20.
- Not yet run on this RTL: sign-off's gate-level, equivalence and layout
  checks; they follow with the new floorplan.
