=======================
Habu-SDU specification
=======================

Habu-SDU is the spectral decomposition unit of a dual-layer CT data
acquisition processor. For every ray it receives two transmissions, measured
behind the top and the bottom detector layer and already normalized to the air
scan, and it returns the water and iodine path lengths that explain both. It
does this by inverting a calibrated energy-integrating forward model with three
Gauss-Newton iterations per ray. The block runs in IHP SG13G2 as one flat
level of about 33,000 cells and nine SRAMs, in two speed grades from one
layout a stepping: the specification's 120 MHz grade and a 140 MHz grade
(`Clocking`_). It is built in two steppings, the base stepping and stepping
B, which is a metal-only change of the base layout with its RTL changes kept
as a patch (see `Stepping B`_).

This document describes release 1.8, whose RTL is that of commit a811741:
release 1.7's, with the lane's four stage-6 Jacobian multiplies in a module
of their own and the function unchanged (`Stepping B`_); its base layouts
are those of commit 5d090ee (``runs/039_release_1_8.rst``). Synthesis of
that RTL at 7.142 ns gives 32,431 standard cells by sign-off's count and
nine SRAMs (``build/synth/cell_counts.txt``: 32,440 cells with the SRAMs).
Release 1.7's RTL (commit e9b80b6) left the memory-port fields of
``sdu_regs`` without a reset (`Reset`_), and its synthesis gave 32,892
standard cells; its base layouts were those of commit 83af8c1
(``runs/038_release_1_7.rst``). Release 1.4's RTL
(commit aec992f) rebalanced the solver's stages for 7.142 ns and moved the
register block's coefficient read into its decode stage
(``runs/024_feasibility_140.rst``, ``runs/025_release_1_4_layout.rst``);
its synthesis gave 30,982 standard cells. Release 1.0,
whose layouts are those of commit 849820e, carried a 33-bit exponential in
the lane and had eight multipliers in the solver (46,306 standard cells,
``runs/008_cell_breakdown.rst``); release 1.1's RTL gave 33,213 standard
cells (commit d8cc024, ``runs/011_area_recovery.rst``). Where a figure below
is an earlier release's, the text says so.

The ports, the register map and every outcome seen at them are specified in
the `interface specification <interface.rst>`_. The bit-exact model in
``model/sdu_model.py`` computes each pipeline stage exactly as this document
describes it, and the testbench takes its expected results from that model.


Function
========

Forward model
-------------

A ray carries the top and bottom transmissions :math:`m_T` and :math:`m_B`,
the detector channel *c* and a tag. The detector response is described in 16
energy bins. For bin *k* the channel's spectra give a top-layer weight
:math:`w_T[c][k]` and a bottom-layer weight :math:`w_B[c][k]`, and the
configuration gives the water and iodine attenuation coefficients
:math:`\mu_W[k]` and :math:`\mu_I[k]`. For a water path :math:`t_W` and an
iodine path :math:`t_I` the model signals are

.. math::

   e_k = 2^{-(\mu_W[k]\,t_W + \mu_I[k]\,t_I)}, \qquad
   S_T = \sum_k w_T[c][k]\,e_k, \qquad
   S_B = \sum_k w_B[c][k]\,e_k .

The coefficients are stored in log2 units, that is the physical attenuation
coefficient multiplied by :math:`\log_2 e`. With that scaling :math:`e_k` is
the physical transmission :math:`\exp(-\mu t)`, and the hardware can form it
from a power of two. For example, the generated test configuration has
``MU_W[0] = 0x5FCE`` (24,526). At the coefficient scale given below that is
0.748 log2 units per cm, or 0.519 per cm of water at the first bin.

The lane accumulates the matrix

.. math::

   G = \left(\begin{matrix}
   \sum_k w_T e_k \mu_W & \sum_k w_T e_k \mu_I \\
   \sum_k w_B e_k \mu_W & \sum_k w_B e_k \mu_I
   \end{matrix}\right).

Because the coefficients carry :math:`\log_2 e`, the derivative of the
signals is not :math:`-G` but :math:`J = \partial S / \partial t = -\ln 2
\cdot G`.

Gauss-Newton step
-----------------

Gauss-Newton solves :math:`J\,\Delta t = r` for the residual
:math:`r = m - S` and moves the estimate by :math:`\Delta t`. Substituting
:math:`J = -\ln 2 \cdot G` gives

.. math::

   \delta_W = \frac{G_{11} r_T - G_{01} r_B}{\ln 2 \cdot \det G}, \qquad
   \delta_I = \frac{G_{00} r_B - G_{10} r_T}{\ln 2 \cdot \det G}, \qquad
   t_W \leftarrow t_W - \delta_W, \qquad
   t_I \leftarrow t_I - \delta_I,

with :math:`\det G = G_{00} G_{11} - G_{01} G_{10}`. The factor
:math:`1/\ln 2 = \log_2 e` is stored in the reciprocal table, so the hardware
applies the true Gauss-Newton step at no cost. Without it every step would be
0.69 of the Gauss-Newton step and the error would only shrink by a factor of
about 0.31 per iteration instead of quadratically (``test_ln2_factor_needed``
in ``model/test_model.py``).

After each step the water estimate is clamped to [0, ``WATER_MAX``] and the
iodine estimate to [0, ``IODINE_MAX``]. Every ray gets exactly three
iterations. The first starts from an estimate read from the start grid at the
coarse log2 of both signals (see `Start grid`_).

Sample pass-through
-------------------

The block also carries the correction block's 96-bit sample bus to the
serializer. ``smp_in`` passes through two register stages and leaves as
``smp_out`` exactly two ``clk_core`` cycles later. The bus takes no part in
the computation.

Result flags
------------

Each result carries three flags.

- *Ill-conditioned*: in at least one iteration the determinant was below the
  reciprocal's range (:math:`|\det'| < 2^{19}` in the normalized form below).
  The base stepping applies the saturated step in that iteration and reports
  the flag as 0 in ``res_data[32]``. Stepping B holds both estimates for that
  iteration and reports the flag.
- *Water clamped* and *iodine clamped*: the last update that was applied to
  the ray clamped that estimate. A step that stepping B holds is not an applied
  update, so it never sets these flags. A ray whose every iteration is held
  reports both flags as 0.

Both steppings compute the ill-conditioned flag of every ray and pass it to the
registers, where stepping B records it in the sticky ``STATUS`` bit 10.


Units
=====

.. list-table::
   :header-rows: 1
   :widths: 20 64 16

   * - Unit
     - Function
     - Clock
   * - ``sdu_input``
     - window counter, admission and credits, ray input register, coarse
       log2, grid SRAM read, start register
     - ``clk_core``
   * - ``sdu_lane``
     - two ray slots, estimate registers, stages 0 to 7; the four stage-6
       Jacobian multiplies are the module ``sdu_jacobian``, which synthesis
       builds apart from the rest so that stepping B's synthesis builds the
       same gates (see Stepping B)
     - ``clk_core``, gated
   * - ``sdu_bankrd``
     - one bank pair: SRAM wrappers, held sets (a lane's slots' weights at
       the SRAM pins) and their selects, address and write drivers, sharing
       with the memory port
     - ``clk_core``
   * - ``sdu_solver``
     - stages 8 to 16 for every lane, write-back to the slot
     - ``clk_core``, gated
   * - ``sdu_output``
     - result FIFO and ``res_*`` handshake
     - ``clk_core``
   * - ``sdu_regs``
     - registers, status, counters, memory port
     - ``clk_core``
   * - ``sdu_axil``
     - AXI4-Lite slave and hand-off to ``sdu_regs``
     - ``clk_cfg``
   * - ``sdu_smp_pipe``
     - the two pass-through stages
     - ``clk_core``

The block has ``NUM_LANES`` lanes, 1 or 2, and one solver shared by all of
them. The lane count sets the size, and it is chosen as the value whose cell
count lies nearest the 33,000 of the requirements. The first synthesis gave
46,315 cells with one lane and 70,702 with two, SRAMs included
(``runs/001_first_placement.rst``). After the lane's exponential and the
solver's multipliers were made smaller, we checked the choice again. The RTL
of commit d8cc024 synthesizes to 33,213 standard cells with one lane and
52,979 with two (``runs/011_area_recovery.rst``), so the block is still built
with one lane.
There are four ``sdu_bankrd`` instances. The SRAMs, the clock gates, the reset
synchronizers, the stepping tie, the ill-conditioned flag's AND gate and the
held sets' 4-to-1 selects sit behind wrappers (``sdu_sram_512x64``,
``sdu_sram_256x32``, ``sdu_clock_gate``, ``sdu_reset_sync``,
``sdu_stepping_tie``, ``sdu_ill_gate``, ``sdu_held_select``).


Number formats
==============

Path lengths and signals
------------------------

The water path is an unsigned 16-bit number with an LSB of
:math:`2^{-10}` cm (range 0 to 64 cm) and the iodine path an unsigned 16-bit
number with an LSB of :math:`2^{-10}` mg/cm\ :sup:`2`. The transmissions are
unsigned U0.24. A weight is U0.16. A coefficient is an unsigned 16-bit number
*mu* whose attenuation, in log2 units per LSB of path, is
:math:`a = mu \cdot 2^{-25}`.

Lane stages
-----------

The lane computes one bin per cycle through stages 0 to 7. All shifts
truncate (floor) and all values are unsigned. The exponential stays a U1.17
mantissa through the weight and Jacobian multiplies, and its integer part
shifts the six addends right in stage 7, just ahead of the accumulators. That
keeps the multipliers narrow (16 x 18 and 19 x 16) while a bin whose
exponential is small loses no relative precision before the shift.

.. list-table::
   :header-rows: 1
   :widths: 8 24 10 58

   * - Stage
     - Value
     - Bits
     - Definition
   * - 0
     - ``product_w``, ``product_i``
     - 23
     - :math:`(mu_W \cdot t_W) \gg 9` and :math:`(mu_I \cdot t_I) \gg 9`,
       log2 units with an LSB of :math:`2^{-16}`
   * - 1
     - ``argument``
     - 24
     - ``product_w + product_i``, U8.16
   * - 1
     - ``shift``, ``fraction``
     - 6, 16
     - ``argument[23:16]`` saturated at 63, and ``argument[15:0]``
   * - 2
     - ``value``, ``slope``
     - 18, 12
     - ``EXP_VALUE[fraction[15:11]]`` (U1.17) and
       ``EXP_SLOPE[fraction[15:11]]``
   * - 3
     - ``correction``
     - 12
     - :math:`(slope \cdot fraction[10{:}0] + 2^{10}) \gg 11`, rounded
   * - 4
     - ``mantissa``
     - 18
     - ``value - correction``, U1.17; ``shift`` travels beside it
   * - 5
     - ``product_top``, ``product_bot``
     - 33
     - :math:`w_T \cdot mantissa` and :math:`w_B \cdot mantissa`, scale
       :math:`2^{-33}`
   * - 6
     - two weighted terms
     - 32
     - :math:`product \gg 1`, scale :math:`2^{-32}`
   * - 6
     - four Jacobian terms
     - 32
     - :math:`((product \gg 14) \cdot mu) \gg 3` for the pairs (top, W),
       (top, I), (bottom, W), (bottom, I)
   * - 7
     - six addends
     - 32
     - each stage-6 term shifted right by ``shift``
   * - 7
     - six sums
     - 37
     - the six addends summed over the 16 bins of a window

A weighted term is below :math:`2^{32}` because a weight is below 1 and the
mantissa at most 1, and a Jacobian term is below :math:`2^{32}` because a
coefficient is below :math:`2^{16}`. Sixteen such terms need 36 bits, and the
sums have one more. The shift saturates at 63, where every addend is 0. The
Jacobian multiplies take only the top 19 bits of the weighted products: the
Jacobian sets the step's direction, not the point that the iteration
converges to, and 19 bits kept the model's accuracy (see Accuracy). The
signal sums, which set that point, keep the whole product.

The sums carry fixed scales that the step derivation below uses. The signal
sums are :math:`S \cdot 2^{32}`. A Jacobian sum is
:math:`\sum w\,e\,mu \cdot 2^{16}`, and with :math:`mu = a \cdot 2^{25}` this
is :math:`G \cdot 2^{41}` when *G* is expressed per LSB of path.

Exponential table
-----------------

The exponential table has 32 segments over one octave. With
:math:`E_i = \mathrm{round}(2^{17} \cdot 2^{-i/32})` for *i* = 0 to 32,
``EXP_VALUE[i]`` is :math:`E_i` and ``EXP_SLOPE[i]`` is
:math:`E_i - E_{i+1}`. The first entry is :math:`2^{17}`, which is why the
value is 18 bits wide, and the largest slope (2,809) needs 12 bits. Because
:math:`2^{-x}` is convex, linear interpolation lies slightly above the curve.
Over all 65,536 fractions the interpolated mantissa is within
:math:`2^{-14}` (relative) plus one LSB of :math:`2^{17} \cdot
2^{-fraction/65536}` (``test_exp2_interpolation_accuracy``).

Solver stages
-------------

The solver takes the six sums of a slot and computes stages 8 to 16.

.. list-table::
   :header-rows: 1
   :widths: 8 24 10 58

   * - Stage
     - Value
     - Bits
     - Definition
   * - 8
     - ``res_top``, ``res_bot``
     - 38, signed
     - :math:`(m \ll 8) - S`, at the sums' scale of :math:`2^{-32}`
   * - 8
     - ``n00`` to ``n11``, ``jac_shift``
     - 18
     - the four Jacobian sums shifted by one common amount so that the
       largest has its leading one at bit 17 (right shift for a positive
       ``jac_shift``, left shift for a negative one, 0 when all four are 0)
   * - 8 to 10
     - ``r_top``, ``r_bot``, ``res_shift``
     - 18, signed
     - both residuals shifted right (arithmetic) by the smallest common
       ``res_shift`` that makes both fit 18 signed bits; stage 8 registers
       them shifted by ``res_shift`` rounded down to a multiple of 4 (21
       bits), and stages 9 and 10 shift by the rest as they load the
       numerators' operands
   * - 9
     - ``det_a``, ``det_b``
     - 36
     - ``n00 * n11`` and ``n01 * n10``
   * - 10
     - ``det``
     - 37, signed
     - ``det_a - det_b``
   * - 10
     - water numerator products
     - 36, signed
     - ``n11 * r_top`` and ``n01 * r_bot``
   * - 11
     - ``num_w``
     - 37, signed
     - ``n11*r_top - n01*r_bot``
   * - 11
     - iodine numerator products
     - 36, signed
     - ``n00 * r_bot`` and ``n10 * r_top``
   * - 12
     - ``num_i``
     - 37, signed
     - ``n00*r_bot - n10*r_top``
   * - 11
     - ``det_shift``, range flag, normalized magnitude
     - 5, 1, 36
     - leading zeros *z* of :math:`|det|` in 36 bits. If *z* is above 16 the
       range flag is set, *z* becomes 16 and the normalized value is
       :math:`2^{35}`. Otherwise the normalized value is :math:`|det| \ll z`.
   * - 12
     - ``value``, ``slope``
     - 18, 13
     - ``RCP_VALUE`` and ``RCP_SLOPE`` at bits 34:30 of the normalized value
   * - 13
     - ``correction``
     - 13
     - (slope times bits 29:19 of the normalized value) shifted right by 11
   * - 14
     - ``rcp``
     - 18
     - ``value - correction``, U1.17
   * - 13
     - ``step_w``, ``step_i``, ``num_shift``
     - 18, signed
     - ``num_w`` and ``num_i`` shifted right by the smallest common
       ``num_shift`` that makes both fit 18 signed bits
   * - 14
     - ``step_w``, ``step_i``
     - 19, signed
     - negated when ``det`` is negative
   * - 15
     - two step products
     - 36, signed
     - ``step_w * rcp`` and ``step_i * rcp``
   * - 16
     - ``delta_w``, ``delta_i``
     - 18, signed
     - the product times :math:`2^{\mathit{exponent}}`, floored and saturated
       to :math:`[-2^{17}, 2^{17} - 1]`
   * - 16
     - new ``tw``, ``ti``, clamp flags
     - 16, 1
     - ``t - delta`` clamped to [0, limit], with a flag when ``t - delta`` lay outside [0, limit]

The exponent of stage 16 is

.. math::

   \mathit{exponent} = z + \mathit{res\_shift} - \mathit{jac\_shift}
   + \mathit{num\_shift} - 43 .

Its parts range over :math:`z \in [0, 16]`,
:math:`\mathit{res\_shift} \in [0, 20]`,
:math:`\mathit{jac\_shift} \in [-17, 19]` and
:math:`\mathit{num\_shift} \in [0, 19]`, so the exponent lies in [-62, 29]
and fits 7 signed bits.

Reciprocal table
----------------

With :math:`R_i = \mathrm{round}(2^{17} \cdot \log_2 e / (1 + i/32))` for
*i* = 0 to 32, ``RCP_VALUE[i]`` is :math:`R_i` and ``RCP_SLOPE[i]`` is
:math:`R_i - R_{i+1}`. The table therefore holds :math:`\log_2 e / x` for
*x* in [1, 2) at U1.17, and its first entry (189,097) needs 18 bits. Over the
whole normalized range the interpolated reciprocal is within
:math:`2.6 \cdot 10^{-4}` (relative) of :math:`\log_2 e / x`
(``test_reciprocal_accuracy_and_range``).

The reciprocal covers :math:`|\det'| \ge 2^{19}`, that is a leading one at
bit 19 or above. Below that the range flag is set and the normalizer acts as
if :math:`|\det'|` were :math:`2^{19}`. The resulting step is far too large,
and on the ill-conditioned test rays the clamp limits both estimates.

Step exponent
-------------

The constant -43 follows from the scales of the stages. Write the Jacobian
sums as :math:`G_{raw} = G \cdot 2^{41}` and the residuals as
:math:`r_{raw} = r \cdot 2^{32}`. The adjugate scales like :math:`G` and the
determinant like :math:`G^2`, so

.. math::

   \delta = \frac{\operatorname{adj}(G)\,r}{\ln 2 \cdot \det G}
   = 2^{-41 - 32 + 82} \cdot
   \frac{\operatorname{adj}(G_{raw})\,r_{raw}}{\ln 2 \cdot \det G_{raw}}
   = 2^{9} \cdot
   \frac{\operatorname{adj}(G_{raw})\,r_{raw}}{\ln 2 \cdot \det G_{raw}} .

Stage 8 replaces :math:`G_{raw}` by :math:`n \cdot 2^{\mathit{jac\_shift}}`
and :math:`r_{raw}` by :math:`r' \cdot 2^{\mathit{res\_shift}}`. The
adjugate-by-residual product then carries
:math:`2^{\mathit{jac\_shift} + \mathit{res\_shift}}` and the determinant
:math:`2^{2\,\mathit{jac\_shift}}`, which leaves
:math:`2^{9 + \mathit{res\_shift} - \mathit{jac\_shift}} \cdot
\mathit{num} / (\ln 2 \cdot \det')`. The numerator is
:math:`\mathit{step}' \cdot 2^{\mathit{num\_shift}}`. The normalized
determinant is :math:`x \cdot 2^{35 - z}` with *x* in [1, 2), and the table
gives :math:`\mathit{rcp} = 2^{17} \log_2 e / x`, so
:math:`1 / (\ln 2 \cdot |\det'|) = \mathit{rcp} \cdot 2^{z - 35 - 17}`.
Together

.. math::

   \delta = \mathit{step}' \cdot \mathit{rcp} \cdot
   2^{z + \mathit{res\_shift} - \mathit{jac\_shift} + \mathit{num\_shift}
   + 9 - 17 - 35},

and :math:`9 - 17 - 35 = -43`. In the model the constant is written
``25 - JAC_SHIFT - RCP_FRAC - 35``, where 25 is the coefficient scale and
``JAC_SHIFT`` (16) the shift of stage 6. ``test_step_scale_matches_gauss_newton``
compares the bit-exact step with the same step computed in floating point from
the same sums, and the two agree within :math:`2^{-10}` of the step plus
3 LSB.

Start grid
----------

The start estimate comes from a 256-entry grid. Its index is
:math:`g = 16 \cdot \mathrm{lzc}(m_T) + \mathrm{lzc}(m_B)`, where lzc is the
leading-zero count of the 24-bit transmission saturated at 15. A
transmission of 0 and any transmission below :math:`2^9` give 15, so a very
dark ray uses the darkest row and never wraps to the row of the air scan.
For example, :math:`m_T` = 0x3A0000 (lzc 2) and :math:`m_B` = 0x001234
(lzc 11) give *g* = 0x2B. Each grid word is ``{TI0[31:16], TW0[15:0]}``.


Pipeline and schedule
=====================

Windows and slots
-----------------

A lane evaluates one bin per cycle and alternates between two ray slots, A
and B, in windows of 16 cycles. One window of a slot is one iteration of its
ray, so a ray takes three windows of its slot, and the lane's windows run
A, B, A, B and so on.

The schedule comes from one free-running window counter ``win[4:0]`` in
``sdu_input``. It is clocked by the ungated ``clk_core``, resets to 0 and
counts up every cycle. Lane *l* uses the phase :math:`lw = win - 8l`
(modulo 32), so lane 1 runs 8 cycles behind lane 0. Within a lane
``lw[4]`` is the slot (0 for A, 1 for B) and ``lw[3:0]`` the bin. Stage *c*
of bin *k* of slot *s* is computed in the cycle :math:`lw = 16s + k + c`
(modulo 32). Here "computed in cycle *x*" means that the stage's logic
evaluates during that cycle and its result is registered at the end of it.
Because the counter never stops, a lane that idles behind its clock gate wakes
in its own phase.

One set of six accumulators per lane serves both slots. Slot A's bin 15
accumulates in cycle 22, and slot B's bin 0 loads the accumulators in
cycle 23.

The update loop
---------------

The last bin of an iteration and the first bin of the next iteration of the
same slot are 17 cycles apart, and every stage between them has exactly one
register stage. The table gives the loop for slot *s*, counted from bin 15's
argument multiply.

.. list-table::
   :header-rows: 1
   :widths: 8 8 14 12 58

   * - Stage
     - Loop cycle
     - Cycle *lw*
     - Unit
     - Work
   * - 0
     - 0
     - 16s + 15
     - lane
     - argument multiplies of bin 15
   * - 1
     - 1
     - 16s + 16
     - lane
     - attenuation sum, split into shift and fraction
   * - 2
     - 2
     - 16s + 17
     - lane
     - exponential table read
   * - 3
     - 3
     - 16s + 18
     - lane
     - interpolation multiply
   * - 4
     - 4
     - 16s + 19
     - lane
     - subtract
   * - 5
     - 5
     - 16s + 20
     - lane
     - weight multiplies
   * - 6
     - 6
     - 16s + 21
     - lane
     - four Jacobian multiplies
   * - 7
     - 7
     - 16s + 22
     - lane
     - shift by the integer part, six accumulators complete
   * - 8
     - 8
     - 16s + 23
     - solver
     - residuals, Jacobian normalization, residuals shifted by
       ``res_shift`` rounded down to a multiple of 4; determinant operands
       into the multipliers' operand registers
   * - 9
     - 9
     - 16s + 24
     - solver
     - two determinant products; residuals shifted by the rest of
       ``res_shift``; water numerator operands into the operand registers
   * - 10
     - 10
     - 16s + 25
     - solver
     - determinant, water numerator products; iodine numerator operands
       into the operand registers
   * - 11
     - 11
     - 16s + 26
     - solver
     - sign, leading-zero count, range flag, normalization; water
       numerator; iodine numerator products
   * - 12
     - 12
     - 16s + 27
     - solver
     - reciprocal table read
   * - 13
     - 13
     - 16s + 28
     - solver
     - interpolation multiply
   * - 14
     - 14
     - 16s + 29
     - solver
     - reciprocal (subtract) and step signs, into the operand registers
   * - 15
     - 15
     - 16s + 30
     - solver
     - two step multiplies; step exponent clamped to [-36, 18] for
       stage 16's shifter
   * - 16
     - 16
     - 16s + 31
     - solver
     - scale, saturate, subtract, clamp, write the slot's registers
   * - 0
     - 17
     - 16s + 32 = 16s
     - lane
     - argument multiplies of bin 0 of the next iteration

The iodine numerator is formed in stage 12, and both numerators are
normalized in stage 13 and given the determinant's sign in stage 14,
alongside the reciprocal. Every multiply in the loop has a stage of its own.
Release 1.4 closes the loop at 7.142 ns: the solver's stages were rebalanced
by slack inside the same 17 cycles (``runs/024_feasibility_140.rst``), with
no stage added.

The solver has two multipliers (19 x 19, signed), and they serve all eight
products of a solve: the determinant's in stage 9, the water numerator's in
stage 10, the iodine numerator's in stage 11 and the steps in stage 15. The
multipliers take their operands from four 19-bit operand registers behind one
clock gate, loaded at the end of stages 8, 9, 10 and 14 for the multiplies
of stages 9, 10, 11 and 15, so that no operand select stands in front of a
multiplier. Solves enter at most once every 8 cycles (a lane hands off once a
window, and two lanes are 8 cycles apart); the loads lie 0, 1, 2 and 6 cycles
after entry and the multiplies 1, 2, 3 and 7, so a later solve never needs
the operand registers or the multipliers in the same cycle. For the same
reason stage 8's registers (``n00`` to ``n11``, ``res_top``, ``res_bot``)
still hold a solve's values when stages 9 and 10 load the numerators'
operands from them. Stage 8 keeps the residuals shifted right by
``res_shift`` rounded down to a multiple of 4 (21 bits, signed); the
numerators' operands ``r_top`` and ``r_bot`` (18 bits) are formed in stages 9
and 10 by the two low bits of the shift. Stage 15 clamps the step exponent to
[-36, 18], which changes no result. RTL assertions check both conditions in
every simulation, and that the operand registers hold each multiply stage's
operands. A simulation assertion in the
RTL measures the 17 cycles from bin 15's stage 0 to the next bin 0's stage 0
of the same slot.

Bank reads
----------

Bank *j* holds bins 2\ *j* and 2\ *j* + 1. A lane reads each bank once per
ray, in the ray's first window, in the cycles below (slot *s*, phase *lw*),
and holds the slot's 512 weight bits for the ray's second and third windows
(release 1.5; up to release 1.4 each window read every bank again). A slot's
channel, the bank address, is the ray's and does not change between its
windows, and the memory port is refused while the engine is enabled or busy
(`interface <interface.rst>`_, ordering table), so the held bits cannot go
stale.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Event (first window of a ray)
     - Cycle *lw*
     - Bank 0, slot A
   * - ``bank_read[j]``, ``bank_channel`` and ``bank_slot`` valid
     - 16s + 2j + 2
     - 2
   * - SRAM clock edge (start of cycle)
     - 16s + 2j + 3
     - 3
   * - read data loaded into the slot's held set at the SRAM pins (end of cycle)
     - 16s + 2j + 3
     - 3
   * - the bank pair returns the word's half of the lane's weight bin from
       the set of the bin's slot, and the lane registers the OR of the four
       pairs' words (end of cycle)
     - 16s + 2j + 4
     - 4
   * - stage 5 of bin 2j
     - 16s + 2j + 5
     - 5
   * - stage 5 of bin 2j + 1
     - 16s + 2j + 6
     - 6

A slot is in its first window while it is valid and its window count is 1;
``start_slot`` sets the count to 1 at the end of the window's first cycle,
so a new ray's reads begin in cycle 16\ *s* + 2 at the new channel. Bank 7's
request falls in cycle 16\ *s* + 16, the first cycle of the other slot's
window, and still names slot *s* (``bank_slot`` is registered with
``bank_read`` from the slot whose window issued it).

Each bank pair holds, for each lane, slot and bank, a 64-bit held set at the
SRAM pins: 1,024 bits with one lane (512 more than release 1.4's capture
registers) and 2,048 with two. A set loads in the cycle after a read whose
lane and slot are its own; the pair registers each set's load enable from
the requesting lane's ``bank_read`` and ``bank_slot``, and each half word of
each set has its own clock gate, so that a set is clocked once per ray. A
set is rewritten by the next ray of its slot in cycle 16\ *s* + 2\ *j* + 3
of that ray's first window, 30 cycles after the previous ray's last use of
bank *j*.

Each lane registers its weight bin and the bin's slot two cycles ahead
(``weight_index`` and ``weight_slot``: bin *lw* - 3 and the slot whose window
phase *lw* - 3 lies in, in the cycle of phase *lw*). Each bank pair registers
for each lane whether it holds the next cycle's bin and, only then, the bin's
bank, half and slot, so that the selects of the three pairs that do not hold
the bin stay still. Each of a pair's 64 read-data bit positions selects among
its four held registers (upper and lower bank of the channel, slot 0 and 1)
in one kit 4-to-1 multiplexer placed between them (``sdu_held_select``,
placed by ``flow/floorplan/held_selects.tcl``); the pair returns the half
word that the bin names, or zero, and the lane's weight register takes the
OR of the four pairs' words. So 64 bits a lane run along each channel to its
mouth and 32 leave the pair (release 1.4: 128 and 32).

A memory-port read loads the set of lane 0, slot 0 of the bank read, and
lane 0's selects of that pair hold the bank and slot 0 in the cycle of the
read-back, so that the read-back returns the word through the same cells,
two cycles after the request as before. The memory port runs only while the
engine is disabled and idle, when no lane uses its word; every ray's first
window reads its banks again, so a set that a memory read has overwritten is
reloaded before any use.

A simulation check at the top (``rtl/habu_sdu.sv``) keeps a shadow of every
read, taken from the SRAM wrappers' read data and filed by the lane and the
slot that the lane's phase gives (bank *j*'s read in the cycle of phase *lw*
belongs to slot ((*lw* - 2\ *j* - 2) mod 32) / 16; a memory-port read to
lane 0, slot 0), with nothing taken from the RTL's slot registers. In every
cycle in which a lane's bin belongs to a slot that holds a ray, it requires
the lane's word to equal that bin's half word in the shadow of the lane's own
slot, and that word to have been read for the slot's ray, at its channel and
after its start. It fails on a copy with the slots swapped in the bank pairs
and on a copy that never reads bank 7 (``tests/cases/fault_held_set_*``).

The coefficients reach the lane the same way as before. Each lane registers
the bin of its next argument multiply a cycle ahead (``coef_bin``, bin
*lw* + 1 in the cycle of phase *lw*); ``sdu_regs`` selects that bin's
``MU_W`` and ``MU_I`` for the lane's operand registers and those of the bin
six before it for its stage 5 registers, and the lane loads them at the end
of the cycle.

With two lanes, lane 1 reads bank *j* 8 cycles after lane 0, in its own
rays' first windows, into its own sets; the lanes share only the SRAM and
its pins. Two lanes therefore never read one bank in the same cycle.
``sdu_bankrd`` ORs the lanes' requests and asserts in simulation that at most
one lane requests a bank in a cycle.

Solver hand-off
---------------

A slot's six sums are complete at the end of cycle 16\ *s* + 22. The solver's
stage 8 reads them in cycle 16\ *s* + 23 together with the slot's
transmissions, the lane and slot numbers and a bit that marks the ray's final
iteration. In stage 16 (cycle 16\ *s* + 31) the lane presents the slot's
current estimates, the solver computes the new ones and drives ``upd_valid``,
``upd_lane``, ``upd_slot``, ``upd_tw``, ``upd_ti``, the two clamp flags and
the range flag ``upd_range``, and the slot registers are written at the end
of that cycle.

Lane *l* hands over a solve in the cycles :math:`win = 16s + 23 + 8l`, which
are 7, 15, 23 and 31 with two lanes and 7 and 23 with one. The solver
therefore receives at most one solve every 8 cycles and holds at most two at
a time, in different stages. A simulation assertion checks that it never
receives two in one cycle.

Slot registers and result read
------------------------------

Each slot holds its estimates, its two clamp flags, its ill-conditioned flag,
the ray's tag, channel and transmissions, and its iteration count. The
solver writes the estimates and the clamp flags only through the slot's
*update enable*. That is one net, driven by one gate as ``upd_valid`` and
lane match and slot match, and it drives the enable of the slot's clock gate
through an OR with the start load.
The ill-conditioned flag is not behind the update enable. It sets on its own
decode of the same update strobe with ``upd_range``.

A slot's final update is written at the end of cycle 16\ *s* + 31 of its third
window. In the next cycle (16\ *s*, the start of the slot's next window) the
lane presents the result to ``sdu_output`` from the slot registers: tag,
flags, ``ti`` and ``tw``. Result bit 32 is the slot's ill-conditioned flag
ANDed with the stepping net in ``sdu_ill_gate``, and bits 33 and 34 are the
clamp flags. The ungated ill-conditioned flag travels with the result through
the result FIFO as a 49th bit and reaches ``sdu_regs`` as ``result_ill_raw``
when the result leaves. In the base netlist synthesis removes that bit, as
described under `Provisions in the base`_.

In that same cycle a new ray can start in the slot. Bin 0's stage 0 takes its
estimates from the start register of ``sdu_input``, because the slot
registers still hold the old result while it is read. At the end of the
cycle the slot registers load the new start estimate, tag, channel and
transmissions, and the three flags clear. This load joins after the
update-enable gate, as a second enable of the clock gate and a second data
input, so gating the update enable never blocks a start.


Admission and credits
=====================

A ray can start in slot *s* of lane *l* only at a slot start, the cycle
:math:`T` with :math:`lw = 16s`. ``sdu_input`` prepares the new ray before
that cycle through an accept register, the leading-zero counts and grid
address, the grid SRAM read and its capture at the pins, and a hold register.
The start register is loaded at the end of cycle :math:`T - 1` and holds the
ray in cycle :math:`T`.

``ray_ready`` is computed from the schedule and is high in cycle *a* exactly
when all of the following hold:

- :math:`T - 8 \le a \le T - 4` for the next slot start *T*,
- the slot is free at *T*, because it is empty or its ray is in its final
  window,
- ``CTRL.ENABLE`` is 1,
- the credits allow it: credits held + 1 :math:`\le 3 \cdot` ``NUM_LANES``;
  a credit freed by a result that leaves in cycle *x* counts from cycle
  *x* + 2,
- no ray has already been accepted for *T*.

With one lane the slot starts are 16 cycles apart. With two they are 8 apart,
lane 1 starting at :math:`win` = 8 and 24, so one start register serves both
lanes and the admission windows of successive starts do not overlap.

A ray holds a credit from its acceptance until its result leaves
(``res_valid`` and ``res_ready``). ``STATUS.IN_FLIGHT`` is the number of
credits held and ``STATUS.BUSY`` is 1 while any is held. ``sdu_output`` has a
result FIFO of :math:`3 \cdot` ``NUM_LANES`` entries of 48 bits and drives
``res_valid`` and ``res_data`` from a registered head. Three entries a lane
cover the worst moment of a full pipeline. When slot A's next ray is accepted,
slot A's old ray (read at *T*) and slot B's ray still hold credits. Because
every credit has its FIFO entry, a result always has room when its slot
presents it, so ``res_ready`` held low stops admission but never stalls a
lane or loses a result.


Throughput and latency
======================

A slot keeps its ray for three of its windows. The slot's windows are 32
cycles apart, so a slot finishes a ray every 96 cycles, and a new ray starts
in the very cycle that the old result is read. The lane's two slots give two
rays every 96 cycles, that is 48 cycles a ray. At 120 MHz one lane processes
120 MHz / 48 = 2.5 M rays/s. The scanner needs 512 channels at 4,000 views/s,
which is 2.048 M rays/s, so one lane has 22% in hand. In the 140 MHz grade
one lane processes 140 MHz / 48 = 2.92 M rays/s; the bench's sustained
workload measures 2.496 M rays/s at 8.333 ns and 2.913 M rays/s at
7.142 ns, against 2.05 and 2.9 (run 30).

The latency from acceptance to the result handshake, with ``res_ready`` held
high, follows from the schedule. In the worst case a ray is accepted 8 cycles
before its start *T*. Its three windows take cycles *T* to *T* + 95, the slot
presents the result in cycle *T* + 96, and ``sdu_output`` registers it at the
end of that cycle, so the handshake can take place in cycle *T* + 97. That is
8 + 96 + 1 = 105 cycles at most in both grades, against the specified 110
(release 1.4 adds no register outside the loop), and 101 cycles
for a ray accepted 4 cycles before its start. A ``res_ready`` low period adds
its own length.

All rays take the same 96 cycles from start to result, and the starts are in
acceptance order, so the results leave in acceptance order without any
reordering.


Memories
========

.. list-table::
   :header-rows: 1
   :widths: 14 36 8 42

   * - Memory
     - Macro
     - Count
     - Contents
   * - B0 to B7
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - 8
     - bank *j* holds bins 2\ *j* and 2\ *j* + 1 of every channel, address =
       channel
   * - G
     - ``RM_IHPSG13_1P_256x32_c2_bm_bist``
     - 1
     - start estimates, address = grid index *g*

A bank word is laid out as follows.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - 15:0
     - :math:`w_T` of bin 2\ *j*
   * - 31:16
     - :math:`w_B` of bin 2\ *j*
   * - 47:32
     - :math:`w_T` of bin 2\ *j* + 1
   * - 63:48
     - :math:`w_B` of bin 2\ *j* + 1

Bits 31:0 of a word form half 0 and bits 63:32 half 1 in the AXI window, whose
addresses are given in the interface specification. AXI writes of one half use
the SRAM's bit mask, so no read-modify-write is needed. Loads and readback of
all nine memories pass through ``sdu_regs`` and its memory port
(``mem_req`` with a fixed read latency of 2 cycles), and they are accepted
only while the engine is disabled and idle. The engine and the AXI side
therefore never meet at an SRAM.

The kit's slow-corner Liberty gives a clock-to-data time of up to 6.73 ns for
the 512x64 macro and 5.44 ns for the 256x32 macro. Every read data bit
therefore goes straight into a capture register next to the macro's pins, with
no logic between. With 5% derate, 250 ps of uncertainty and the capture flop's
setup, about 0.66 ns of the period remains. The SRAM clock pins are clocked
ahead of their capture registers (see `Clocking`_), which adds to that margin.
On the routed base of release 1.2 (commit 11587af) the worst read at the
slow corner is one from ``A_DOUT[59]`` of bank B7 (``u_bankrd_3.u_sram_1``) to
its capture register, with a slack of +1.073 ns; the worst setup path of the
block is now the lane's argument multiply, at +0.632 ns (``signoff run
signoff/habu_sdu.toml --record --out build/signoff/rec12-a``, with
``report_checks`` from the SRAM outputs added). In release 1.1 (commit
42d0bd4) the worst path was a read from ``A_DOUT[6]`` of bank B1 at
+0.799 ns, and in release 1.0 (commit 849820e) one from ``A_DOUT[32]`` of the
same bank at +0.710 ns.

The SRAM inputs need hold times of 0.34 to 0.41 ns at the fast corner on about
1,200 inputs, and their setup has about 5 ns to spare. The early SRAM clock
(see `Clocking`_) gives part of that hold, and the flow's hold repair, which
aims at 0.1 ns of margin, adds the rest. In the sign-off run above the worst
hold slack into an SRAM at the fast corner is +0.104 ns, into address pin
``A_ADDR[4]`` of G from the input stage's accept register, and into a data
input +0.108 ns, from ``u_regs.access_data[26]`` to bank B7 through its
planned tree (release 1.1: +0.076 ns into bank B6). The worst hold slack of
the block, +0.087 ns, is on the scan path from a slot register of the lane to
the input stage's start register. In release 1.1 it was +0.071 ns on a
crossing from ``u_regs.access_active`` to ``u_axil.request_write``.


Clocks and modes
================

.. list-table::
   :header-rows: 1
   :widths: 16 18 66

   * - Clock
     - Period
     - Use
   * - ``clk_core``
     - 8.333 ns (120 MHz grade), 7.142 ns (140 MHz grade)
     - the engine, ``sdu_regs``, the pass-through and the memory port
   * - ``clk_cfg``
     - 16.666 ns, 14.284 ns
     - ``sdu_axil``, the AXI4-Lite slave

``clk_cfg`` is ``clk_core`` divided by two outside the block, with rising
edges aligned. The two clocks are timed together as synchronous clocks and
their trees are balanced to one mean arrival at the registers. The chip may
deliver ``clk_cfg`` up to 0.3 ns before or after ``clk_core`` at the pins. The
constraints (``constraints/habu_sdu_common.tcl``) add this allowance to the
uncertainty between the two clocks only, which is then 0.55 ns for setup and
0.35 ns for hold in both directions. A source latency range of -0.3 to +0.3 ns
on ``clk_cfg`` would not do. The timer gives source latency no common-path
credit, so such a range would also charge every path inside ``clk_cfg`` 0.6 ns
of hold, although the offset is common to both ends of those paths. Data
crosses between the clocks only between ``sdu_axil`` and ``sdu_regs``, as
timed paths under a handshake that holds the data for two ``clk_core`` cycles.
No synchronizer is used on these paths.

The uncertainty is 250 ps for setup and 50 ps for hold, with 5% on-chip
variation. Setup is signed off at the slow corner (1.08 V, 125 C) and hold at
the slow and fast corners. The block has two modes.

.. list-table::
   :header-rows: 1
   :widths: 12 30 58

   * - Mode
     - Clocks
     - Settings
   * - ``func``
     - the grade's ``clk_core`` period and twice it
     - ``scan_en`` = 0 and ``test_mode`` = 0
   * - ``shift``
     - both 40 ns (25 MHz)
     - ``test_mode`` = 1; ``scan_en`` timed as an input (shift and capture)

Speed grades
------------

One layout a stepping serves two speed grades. The 120 MHz grade is the
requirements' (``signoff/habu_sdu.toml``, limits
``signoff/habu_sdu.limits.toml``); the 140 MHz grade
(``signoff/habu_sdu_140.toml``, limits ``signoff/habu_sdu_140.limits.toml``)
has the same function, schedule, register map, ports, pins, scan and
stepping-B change, with ``clk_core`` at 7.142 ns and ``clk_cfg`` at
14.284 ns. Each stepping is signed off against both, four configurations in
all (``habu_sdu-a``, ``habu_sdu-b``, ``habu_sdu_140-a``, ``habu_sdu_140-b``),
each with a design file of its own (``designs/habu_sdu_a.json`` and
``_b.json`` at 8.333 and 16.666 ns, ``designs/habu_sdu_140_a.json`` and
``_b.json`` at 7.142 and 14.284 ns), whose first clock sets the bench's
period and the power run's clock. Both modes read the grade's ``clk_core``
period from ``CLK_CORE_PERIOD`` (a mode variable in sign-off, a make
variable in the flow; ``constraints/habu_sdu_period.tcl``): ``func`` clocks
at it and at twice it, and both bound ``rst_n`` by it. Shift stays at 40 ns.

The layouts are closed at the 140 MHz grade: synthesis, the placement and
post-tree repairs and the post-route stage all aim at 7.142 ns, the last at
+0.20 ns on its own extraction (sign-off's +0.05 ns and 0.15 ns by which
that extraction read worse on release 1.3). The port budgets keep the
120 MHz grade's outside times (ray 3.3 ns, results 3.75 ns, pass-through
4.2 ns, AXI 8.3 ns), because the chip's wires do not shorten with the
clock; the block's own share of each port path is then 1.19 ns shorter (AXI
2.38 ns).

.. list-table:: Budgets and sign-off slack at the slow corner, both grades
   (run 30, layouts of commit 7b4f075)
   :header-rows: 1
   :widths: 34 22 22 22

   * - Item
     - Budget at 7.142 ns
     - 140 MHz grade
     - 120 MHz grade
   * - worst setup, base (stepping B)
     - at least +0.05 ns (120 MHz: +0.60 ns)
     - +0.168 ns (+0.083 ns)
     - +1.359 ns (+1.274 ns)
   * - register to register
     - about 5.7 ns of logic and wire (0.25 ns uncertainty, 0.15 ns skew,
       scan-flop setup, 5% derate)
     - solver stages 8 to 15 +0.43 ns or more; lane stage 7 +0.45 ns
     - +1.62 ns or more
   * - 512x64 read (worst bank, B1)
     - 6.73 ns clock to data, SRAM clocked about 0.6 ns early
     - +0.163 ns
     - +1.354 ns
   * - 256x32 read (grid)
     - 5.44 ns clock to data
     - +1.585 ns
     - +2.776 ns
   * - coefficient selects' round trip from ``coef_bin``
     - one cycle
     - +0.496 ns
     - +1.687 ns
   * - ``res_ready`` to the output stage and credit count
     - 3.75 ns outside
     - +0.199 ns
     - +1.390 ns
   * - hold, fast corner
     - at least +0.05 ns
     - +0.084 ns
     - +0.084 ns

The 140 MHz grade's loop closes with the solver rebalanced inside its 17
cycles (`The update loop`_); the coefficient selects and ``res_ready`` close
without the pipelining and the register that the plan held in reserve
(``runs/024_feasibility_140.rst``, ``runs/025_release_1_4_layout.rst``).
Latency stays at 105 cycles in both grades. The bench's sustained workload
gives 2.496 M rays/s at 120 MHz and 2.913 M rays/s at 140 MHz. Release 1.4's
sign-off power at that workload, averaged over the whole run, was 21.30 mW
at 120 MHz and 24.85 mW at 140 MHz (stepping B 21.31 and 24.86 mW), against
budgets of 22.5 and 26.25 mW.

Power (release 1.5). The block's power is the hand-off figure of
``runs/power.csv``: sign-off's power on the bench's traffic phase, from the
first ray offered to the last result taken (``[power]`` window of
``signoff/habu_sdu_implementation.toml``), with the SRAMs' read and write
energy counted for every access in that window (``make handoff-power``,
``runs/029_power_recovery.rst``). The whole-workload figure averages in the
configuration load, 38% of the run with the engine idle, and sign-off prices
an SRAM access at the product of two enable duties, about one bank read in
16 of those that happen; both understate what the chip supplies at the
stated throughput. Release 1.4 measures 30.75 mW at 120 MHz and 35.87 mW at
140 MHz this way, and the budget of release 1.5 is at least 8% below that,
at each grade and stepping (stepping B within 1% of the base); the budgets
of 22.5 and 26.25 mW, set on the whole-workload figure, give way to it
(DR-31).


Reset
=====

``rst_n`` is active low. It asserts asynchronously and is released
synchronously, through one ``sdu_reset_sync`` (two flops) per clock. Only the
first stages of the two synchronizers see the raw pin, and the constraints
bound that net at one functional ``clk_core`` period (8.333 ns at 120 MHz,
7.142 ns at 140 MHz), in both modes. With ``test_mode`` = 1 the synchronizers are
bypassed and ``rst_n`` resets every register directly.

Both domains enter reset together, within that bound, and each then clears at
once, so no transfer between them survives a reset. They leave reset at
different times. The ``clk_core`` domain is released on the second
``clk_core`` rising edge after ``rst_n`` rises, or one edge later if the first
stage resolves late. The ``clk_cfg`` domain is released on the second
``clk_cfg`` rising edge, or one later. Because the ``clk_cfg`` edges are a
subset of the ``clk_core`` edges, the ``clk_cfg`` domain is released on the
same edge as the ``clk_core`` domain or up to four ``clk_core`` cycles later,
never earlier (apart from the 0.3 ns allowance between the pins). The table
gives what each domain does while the other is still in reset.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - State
     - Behaviour
   * - ``clk_core`` running, ``clk_cfg`` in reset
     - The registers hold their reset values, so ``CTRL.ENABLE`` is 0,
       ``ray_ready`` and ``res_valid`` are 0 and the engine is idle.
       ``sdu_axil`` holds ``s_axil_awready``, ``s_axil_wready``,
       ``s_axil_arready``, ``s_axil_bvalid`` and ``s_axil_rvalid`` low, so no
       AXI transfer reaches ``sdu_regs``.
   * - ``clk_cfg`` running, ``clk_core`` in reset
     - Occurs only during assertion, within the bound above, because the
       ``clk_core`` domain is never released after the ``clk_cfg`` domain.
       The ``clk_cfg`` domain enters reset within the same bound, before any
       transfer can complete.

No port accepts a transfer while the logic behind it is in reset. The
window counter restarts at 0, every credit and every slot is cleared and the
result FIFO is empty. The memories keep their contents as the interface
specification's Reset section states; they are undefined after power-up.
The memory-port fields of ``sdu_regs`` (write flag, SRAM select, bank, index
and half) have no reset: ``mem_req`` qualifies them, so a reset lowers
``mem_req`` alone and cannot move a write in progress to another word. The two
pass-through stages have no reset. ``smp_out`` always
follows ``smp_in`` by two cycles, and is unknown only for the first two
cycles after power-up.

``rst_n`` must be low for at least four ``clk_core`` cycles (33.3 ns at
120 MHz, 28.6 ns at 140 MHz; two ``clk_cfg`` cycles). That covers the
one-period bound on the pin's net and the
propagation of each synchronizer's output through its domain's reset tree,
which is timed within one period of that domain. The clocks need not run while
``rst_n`` is low, but each domain leaves reset only after two rising edges of
its own clock.


Scan and clock gates
====================

The design is full scan. Scan flops are swapped in after the floorplan and
stitched by location after the first global placement. There are eight
chains. Chains 0 to 6 hold the ``clk_core`` flops and chain 7 the ``clk_cfg``
flops, so no chain mixes clocks and no lockup latch is needed. ``scan_out``
is tied to 0 in the RTL and is driven by the stitched chains after layout.
Spare flops are chained too. The stitched chain lengths are listed in the
`integration notes <integration.rst>`_. In ``shift`` both clocks run at 40 ns
with ``test_mode`` at 1.

``scan_en`` is not held constant in ``shift``. The constraints time it as an
input on ``clk_core`` with the 16 ns budget of every test input, to every scan
flop's and every clock gate's ``SCE`` pin, so the switch from shift to capture
and back is timed at 40 ns. Its tree is built by the floorplan scripts
(fan-out 8, five levels). The tester must have it settled at the pin at least
4.3 ns before the rising edge
that captures, and before the first shift edge after it. That is the 40 ns
period less the latest change that still meets setup, 16 ns of budget plus
19.78 ns of setup slack at the slow corner, the worst being the test enable of
the AXI read-data gate (sign-off's shift timing of the layout of commit
11587af, ``runs/018_release_1_2_layout.rst``). ``scan_en`` may change from the
clock edge on, since its hold slack is 0.44 ns at the fast corner. Both times
count from the clock's mean arrival at the registers, about 1.8 ns after the
``clk_core`` pin at the slow corner. ``rst_n`` stays high while the tester
shifts and captures, because ``test_mode`` bypasses the reset synchronizers.

Every clock gate is an ``sdu_clock_gate`` (the kit's ``sg13g2_slgcp_1``) with
``scan_en`` as its test enable, so every gated register shifts. The gates of
registers that have a reset (in ``sdu_regs`` and the AXI read data) take
``scan_en`` or the inverted reset as test enable, so they are also open while
the reset is asserted. A reset that is low from time zero gives a two-state
simulation no reset edge, and these registers then take their reset value from
the clock edges during reset, as the ungated ones do. The enable of every gate
comes from registers of the gate's own domain or of the related one, never
straight from a port, so no port path ends at a gate.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Gated registers
     - Enable
   * - lane datapath (stages 0 to 7 and the weight register), one gate a lane
     - the lane holds a ray in either slot or one starts next, computed from
       the ungated schedule
   * - estimates and clamp flags of one slot, one gate a slot
     - the slot's update enable, or the start-estimate load
   * - each solver stage group
     - the stage group's valid bit
   * - the solver's four multiplier operand registers
     - a hand-off, or ``stage_valid[8]``, ``[9]`` or ``[13]`` (the stages
       that load them)
   * - each byte of ``MU_W[k]`` and ``MU_I[k]`` (64 gates) and of
       ``WATER_MAX`` and ``IODINE_MAX`` (4 gates)
     - the byte's write strobe
   * - access stage of ``sdu_regs`` (write flag, address, data, strobes)
     - the request is captured
   * - memory-port fields (write flag, SRAM select, bank, index, half)
     - a memory access starts
   * - ``RAY_COUNT``
     - a ray was accepted in the cycle before
   * - response error and read data of ``sdu_regs``
     - the access completes
   * - read value of ``sdu_regs`` (release 1.5)
     - a register access's execute stage, or the memory port's read data
   * - coefficient read word of ``sdu_regs`` (release 1.5)
     - an access starts
   * - each half word of each bank's held set of each lane and slot (32
       gates with one lane, 64 with two)
     - the SRAM was read in the cycle before for that lane and slot (a
       registered load enable)
   * - the grid SRAM's capture register
     - the SRAM was read in the cycle before (a registered read enable)
   * - each half of the input stage's accept register
     - ``ray_ready``
   * - each half of the input stage's hold register
     - a ray was accepted in the cycle before
   * - start estimates, and start ray fields, of the input stage
     - the start register loads
   * - each body entry of the result FIFO
     - a result comes in while the write pointer selects the entry
   * - AXI request fields, and AXI read data and response
     - a request is issued, and a read completes

The window counter, the admission logic and the slot control bits are on the
ungated clock. A slot's ill-conditioned flag is not behind the slot's clock
gate either, because it must set in an iteration whose update stepping B
holds. Some registers that seldom load stay on the ungated clock because
their enable comes from a port in the same cycle: the result FIFO's head and
``RESULT_COUNT`` (``res_ready``) and the AXI holding registers (the AXI
valid inputs). The sample pass-through stages load new data in every cycle.
Up to release 1.4 the read value register of ``sdu_regs`` loaded in every
cycle; since release 1.5 it loads only in the cycle before
``access_complete``, the only cycle that reads it, and stepping B's STATUS
term still joins the logic in front of it.

A held set loads only in the cycle after its SRAM is read for its lane and
slot and holds the read data for the ray's three windows (release 1.4's
capture register, one a bank, loaded after every read). Before the gates
of release 1.2 it loaded the SRAM's output in every cycle, which the SRAM
also holds between reads, so the lanes and the memory port see the same
values. The accept register loads only
while ``ray_ready`` is high, which covers every cycle in which a ray can be
accepted, and the FIFO entry at the write pointer is free whenever a result
comes in.


Floorplan and clocking
======================

Sizes
-----

The outline is a rectangle twice as wide as tall. We define utilization as the
standard-cell area (logic, spares, ties, clock and repair buffers, but not
fill or decap cells) over the core area less the SRAM footprints, and the
target is 52%. The project's own script (``scripts/utilization.tcl``)
measures it on a placed or routed design.

The SRAMs occupy a large, fixed area, which is why we keep them out of the
utilization. From the kit's LEF a bank is 784.48 um x 191.34 um
(150,102 um\ :sup:`2`) and the grid SRAM 416.64 um x 118.78 um
(49,489 um\ :sup:`2`), so the nine macros take 1.2503 mm\ :sup:`2`.

The outline follows one figure, the final standard-cell area
``FINAL_CELL_AREA`` in ``flow/config.mk``, which is 625,000 um\ :sup:`2` in
release 1.5 (575,500 um\ :sup:`2` in releases 1.2 to 1.4).
``flow/floorplan/outline.tcl`` derives ``DIE_AREA`` and ``CORE_AREA`` from
it, and ``tclsh flow/floorplan/outline.tcl report 625000`` prints the steps
below. The figure follows the routed cells: in the outline that the plan
first sized for release 1.5 (611,500 um\ :sup:`2`, from release 1.4's
netlist plus the held sets' 46,868 um\ :sup:`2` times release 1.4's ratio
of routed cells to netlist, 1.124), the routed base held 620,888 um\ :sup:`2`,
53.1% of its core less the SRAMs (``runs/030_release_1_5_layout.rst``), so
release 1.5 is sized for 625,000 um\ :sup:`2` (``runs/034_clock_top.rst``).

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Value
   * - final cells
     - 625,000 um\ :sup:`2`
   * - free core, 625,000 / 0.52
     - 1,201,923 um\ :sup:`2`
   * - SRAMs
     - 1,250,308 um\ :sup:`2`
   * - core, the sum
     - 2,452,231 um\ :sup:`2`
   * - core height, the square root of 2,452,231 / 2
     - 1107.30 um, 293 rows

The core snaps to whole rows (3.78 um) and sites (0.48 um). With two rows of
margin at the south and north edges the die is 1122.66 um tall and twice that
wide, 2245.32 um (2,520,731 um\ :sup:`2`). The core starts 32 sites
(15.36 um) from the west edge and takes as many whole sites as fit, 4,613
sites by 293 rows or 2214.24 um x 1107.54 um. The floorplan script compares
``FINAL_CELL_AREA`` with the netlist that it reads, and it stops when the
core does not hold that area at 52% within one point. For the netlist of
release 1.8 (the RTL of commit a811741) it reads 555,234 um\ :sup:`2` with
scan flops (floorplan log of commit 5d090ee); for that of release 1.7 it
read 561,101 um\ :sup:`2` (commit 83af8c1), and for that of RTL freeze 1.5
556,050 um\ :sup:`2`.

The trade of release 1.5: the held sets cost about 4% of the die (six rows,
from release 1.4's 2199.96 um x 1099.98 um, 2,419,912 um\ :sup:`2`, to
2,520,731 um\ :sup:`2`), with 9% more routed standard-cell area, for about
8% of the block's hand-off power (``runs/power.csv``). No requirement
changes; the locked die goal moved to 2,490,000 to 2,535,000 um\ :sup:`2`,
51% to 53% of release 1.5's 620,888 um\ :sup:`2` of routed cells plus the
SRAMs and die margins.

On the routed base of commit 5d090ee (release 1.8) ``scripts/utilization.tcl``
measures 621,341 um\ :sup:`2` of standard cells in 38,242 cells, 51.7% of
the core less the SRAMs, inside the target band of 51.5% to 52.5%. The
decap and fill cells that close the gaps in the rows (see
`Routing and power`_) are left out of these figures. Release 1.7's base
(commit 83af8c1) held 623,744 um\ :sup:`2` in 38,639 cells at 51.9%, and
release 1.5's (commit 718b120, also release 1.6's) 623,822 um\ :sup:`2` at
51.9% (``runs/035_release_1_5.rst``). The plan's first
outline for release 1.5 (2230.20 x 1115.10 um) held the routed cells at
53.1%; outlines sized for 621,000 and 625,000 um\ :sup:`2` gave 53.6% with
1.2 mW more power and 52.0% with 0.236 ns of skew before the clock tree's
upper levels were placed from the floorplan (``runs/029_power_recovery.rst``,
trials 14 and 15; ``runs/034_clock_top.rst``). Release 1.4's base (commit
7b4f075) held 572,690 um\ :sup:`2` at 51.9% in release 1.2's outline,
release 1.3's 570,467 um\ :sup:`2` at 51.7%, release 1.2's
574,675 um\ :sup:`2` at 52.1%.

Releases 1.2 to 1.4 had a die of 2,419,912 um\ :sup:`2`, inside the locked
goal of 2,400,000 to 2,444,000 um\ :sup:`2`: 51% to 53% of release 1.2's
574,670 um\ :sup:`2` of routed cells, over the core less the SRAM
footprints, plus the die margins. The goal moved with each release's cells:
2,437,000 to 2,483,000 um\ :sup:`2` for release 1.1's 593,566 um\ :sup:`2`,
and 2,695,000 to 2,752,000 um\ :sup:`2` for release 1.0's 740,135 um\ :sup:`2`.
Release 1.1's die was 2215.08 um x 1107.54 um (2,453,290 um\ :sup:`2`) for
591,000 um\ :sup:`2` of final cells.

Release 1.0 was sized differently, from the growth that the first full pass
measured (11.2% from the scan netlist to the routed cells). Its core was
2304.96 um x 1152.90 um and its die 2336.04 um x 1168.02 um (``DIE_AREA`` and
``CORE_AREA`` in ``flow/config.mk`` of commit 849820e), and its routed base
held 740,135 um\ :sup:`2` of standard cells (54,689 cells) at 52.6%, or
74.9% with the SRAMs (``runs/006_decap_and_hold_margin.rst``).

Macros
------

The banks stand in two columns of four, B0 to B3 in the west column and B4 to
B7 in the east column. Each column stands against its core edge and is pushed
north. In each column the banks are paired with their pin edges facing a
shared horizontal channel (one bank of a pair mirrored), and the two pairs of
a column sit back to back. A channel faces the pin edges of two banks, each
with about 350 pins, and holds their 256 held-set registers at one lane (128
in release 1.4's capture registers). The pin edges sit on row boundaries, so
each channel holds whole rows. The vertical budget of a column is as follows
(floorplan log of release 1.5's base).

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Height
   * - four banks, 4 x 191.34 um
     - 765.36 um
   * - two channels of 22 rows (83.16 um each)
     - 166.32 um
   * - gap between the two pairs
     - 10.44 um
   * - column
     - 942.12 um
   * - rows under the column
     - 156.42 um
   * - above the column, to the core edge
     - 1.44 um
   * - core
     - 1099.98 um

The rows under the columns must hold the grid SRAM and the street below it,
32 rows for G and at least 5 for the street (139.86 um). The floorplan script
lays the column out from the north, with each pin edge on a row boundary,
for channel depths from ``channel_rows_max`` down (22 rows at one lane, more
where the capture rows need them), and takes the deepest that still leaves
those rows under the column: 22 rows here. The street takes every row that
the column leaves below G: 9 rows (34.02 um) in release 1.5, whose outline is
four rows taller than release 1.4's, and 5 up to release 1.4 (DR-26). Narrower channels crowd the buses that leave
them. At 22 rows (83 um) the first global route of release 1.0 kept an
overflow of 17 tracks at the channel mouths after repair, and at 27 rows it
kept 2; 80 um is the least that the script accepts. The channels open onto the
centre band.

The grid SRAM G stands below the west column at the column's inner edge, at
x = 383.04 um and y = 41.58 um, unmirrored so that its pins face south. A
street of nine rows runs along the core's south edge below it and holds its
read capture registers, and ``sdu_input`` sits beside it. G blocks Metal1 to
Metal4, so every net of its pins and capture registers leaves through the
east or west end of the street. At four rows the east end was over capacity
by about 25 tracks on average over five placements: G's read data to the
input stage and the register block and G's write data and mask took about 65
of its 95 tracks, the rest being the scan chains to the test ports then under
G, scan_en and the clock. Five rows and the test ports under the band removed
that overflow (``runs/018_release_1_2_layout.rst``). With the clock nets at
twice the spacing (release 1.4) the five rows kept 137 tracks of overflow
after the last repair; release 1.5's nine rows keep none. G is read once a ray, by
the input stage, which sits beside the ray pins below the west column. In
release 1.0 G stood at the south end of the centre band, where it took
49,500 um\ :sup:`2` that the lanes and the solver need
(``runs/012_floorplan_1_1.rst``).

``flow/floorplan/floorplan.tcl`` places the macros by query and checks its own
result, and the flow stops when a check fails. Every macro must lie in the
core, on the manufacturing and site grids and clear of the others, each
column's pin edges must face their channels, each channel must be at least
80 um and each gap at least 10 um high, the rows under each column must hold
G and its street, and G must lie below the west column with its pins facing
south. On the base of commit 11587af it reports channels of 83.16 um, gaps of
10.44 um and 141.30 um of rows under each column. Release 1.1 (commit
42d0bd4) had channels of 23 rows (86.94 um) and a street of four rows, and
release 1.0 (commit 849820e) channels of 27 rows (102.06 um).

Logic
-----

The centre band between the columns is 644.96 um wide (x = 799.84 to
1444.80 um) and runs the full core height. It holds the lanes, the solver,
the register block less its coefficients, and the output stage. The plan
holds the band at a density of at most 65%. On the routed base of commit
5d090ee ``scripts/utilization.tcl`` measures it at 59.5%, and the lanes and
the solver keep all but 2,174 um\ :sup:`2` (0.62%) of their
352,904 um\ :sup:`2` in it (``scripts/band_share.tcl``). On the routed
base of commit 83af8c1 (release 1.7) it measured 60.1%, with
1,343 um\ :sup:`2` (0.38%) of lane and solver area outside. On the routed
base of release 1.3 it measured 64.7% (63.3% after placement), with 0.59%
of lane and solver area outside (``runs/022_release_1_3_layout.rst``). The
band's density is the utilization times the band's share of the cells over its share of the free area, so at
52% only cells moved out of the band lower it (``runs/020_band_diagnosis.rst``):
release 1.3 moves the coefficient group (the ``MU_W`` and ``MU_I`` registers,
their clock gates and write decode, the bin selects and the read-back,
46,600 um2) into the rows below the east column, and the lane's weight
select into the bank pairs (``runs/021_band_attempts.rst``). Release 1.2's
band measured 66.1% with the coefficient registers in it and the lane's
selects beside them, and release 1.1's, 614.72 um wide, 62.7% with the
register block in it and 9.75% of lane and solver area outside it. The
placement density target is 0.68.

The rows under the west column hold G, its street and the ray input stage.
The rows under the east column hold the AXI slave next to the band and the
coefficient group east of it, above the AXI pins. Placement regions put them
there for global placement (``flow/floorplan/regions.tcl``), found by query:
the AXI slave in a box at 50% density, the coefficient group in the rest, up
to the four rows along the core's south and east edges that stay free for
the port buffers, at 61%; the register block less the group takes a box of
the band's rows beside them, at the band's south-east corner, at 60%, and the
output stage is free and goes there too, between the lane and the result
pins. The group talks to the rest over 68 wires a lane and the write and
read-back buses. The rows under the east column cannot hold the group, the
register block and the output stage at once (``runs/021_band_attempts.rst``,
trials a1 and a2). Release 1.2 had the register block less its coefficients
in a box next to the band at 40% and the AXI slave and output stage east of
it; left free, as in release 1.1, global placement put the register block
beside the lower east channel's mouth, where its memory port and read-back
joined the bank read data (``runs/016_overflow_and_repair_buffers.rst``). Each SRAM's
read capture registers and their clock gates have a region along its pin
edge, less the channel's outer 60 um, and G's along its whole street, because
with clock gates in place of a hold multiplexer their only data input is the
SRAM pin and global placement pulled them toward the lane. A 40% cap holds the
rows west of G to the input stage. The regions steer global placement alone
and are removed after it, before the spare cells, the clock tree and the
repairs.

The pass-through stages sit in the outer ends of the channels, at the
heights of their pins. Stage 1 of each bit and its port buffer are placed in
a channel of the west column at the west edge, and stage 2 and its port
buffer in the channel of the east column at the same height at the east edge
(``flow/floorplan/sample_stages.tcl``, after global placement). The
full-cycle hop between them runs straight across the die at the channels'
height.

Distribution trees
------------------

``flow/floorplan/distribution.tcl`` builds the trees of ``scan_en``, of both
reset nets and of the memory port's write data and bit mask after the first
global placement and the scan stitching, in place of the repairs' buffering.
Each sink belongs to a region: a channel, the rows under a column, or the
band. Within a region the sinks are split along the longer extent into even
groups of at most eight, each group gets a buffer at its centroid off the
macros, the gaps and the channel middles and inside the core, and the
buffers are grouped the same way level by level; a region's last buffer
joins the band's grouping. Buffers are sized by their load. The ``scan_en``
and reset trees are marked dont_touch; the memory port's trees keep their
last nets into the SRAM pins open, so that hold repair can still add delay
there, and each has at least two levels, as the shallowest write-data path
of release 1.1 had. On the base of commit 11587af ``scan_en`` has 580 buffers
in five levels, the core reset 122 and the cfg reset 7, and the memory port's
51 signals reach their 1,088 SRAM pins in two or three levels.

Keep-outs
---------

Rows that touch a macro edge are cut with a margin of 5 sites and 1 um, so
that no rail or cell reaches into the SRAMs' Metal1 obstruction, and one row
at each pin edge stays free for the router's pin access. The gap between
back-to-back banks takes no cells. The middle of each channel is a soft
blockage during global placement and stays for the read and write buses,
while the rows along each pin edge stay open for the capture registers and
the address and data drivers: six since release 1.5
(``flow/floorplan/capture_rows.tcl`` sizes them from the netlist, at half
density: 12 with two lanes), four up to release 1.4. The blockage leaves the outer 60 um of each
channel free for the pass-through stages of the 48 bits whose pins face it,
48 scan flops and 48 port buffers.

Partial blockages of 40% cap the density of global placement in an
80 um x 80 um square beside each bank corner at a channel mouth, eight squares
at x = 799.84 to 879.84 um and 1319.68 to 1399.68 um on the base of commit
11587af. Each channel's capture bus leaves at the mouth and turns past the
bank corner to the lane's weight register (in release 1.2, to its read
multiplexers), which global placement put at the corner. Spreading them
spreads the turns over more gcell
columns. The spare cell script removes these blockages after global
placement. Release 1.0 also capped the outer half of the west column's lower
channel at 15%, because the ray input registers under that column drew lane
and solver logic into it. With the columns at the core edges and the input
stage beside G, that blockage is no longer used.

The global route of release 1.3's base (commit 4133f33) ends with 23 tracks
over the adjusted capacity on 22 gcell edges after the repairs, none of them
short of real tracks, and detailed routing ends with no violation (flow logs
of the global and detailed route). By ``scripts/route_demand.tcl`` they lie
in the rows below the east column (9), where the AXI slave's and the register
block's buses and ``res_data`` leave for the band, in the band's middle third
(3), in G's street (4), on the strips by the die's edges (5) and at the east
channels' mouth (2) (``runs/022_release_1_3_layout.rst``). Release 1.2's base
(commit 11587af) ended with 22 tracks, 12 of them on the strip between the
die's west edge and the west column and 8 at the register box's north-west
corner (``runs/020_band_diagnosis.rst``); over five placement seeds that
floorplan gave 15 to 40 tracks (``runs/018_release_1_2_layout.rst``). Release
1.1 (commit 42d0bd4) ended with 181 tracks over on 138 edges, most of them
beside the mouth of the east column's lower channel, where the register block
sat (``runs/016_overflow_and_repair_buffers.rst``).

Pins
----

The pins follow the data flow. The ray input and the results enter and leave
beside the rows under the columns, where the input stage and the output
logic sit. The sample bus faces the channels, so that its stages sit in the
channels' outer ends. The table gives the positions on the base of commit
11587af (``flow/floorplan/pins.tcl``, which finds the columns and channels by
query; the `integration notes <integration.rst>`_ list every pin).

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Edge
     - Pins
   * - west
     - ``ray_*`` at the height of the rows under the west column (y = 7.56
       to 148.86 um). ``smp_in[47:0]`` facing the west column's upper channel
       (y = 823.20 to 892.92 um) and ``smp_in[95:48]`` facing its lower
       channel (y = 346.92 to 416.64 um).
   * - east
     - ``res_*`` at the height of the rows under the east column.
       ``smp_out[47:0]`` and ``smp_out[95:48]`` at the same heights as the
       matching ``smp_in`` bits, facing the east column's channels.
   * - south
     - ``clk_core``, ``clk_cfg`` and ``rst_n`` at the centre, ``s_axil_*``
       under the east column, ``test_mode``, ``scan_en``, ``scan_in`` and
       ``scan_out`` under the band's west end (x = 824.64 to 995.04 um)

The test ports stood under the west column up to release 1.1. There many of
them were under G, and the scan chains' ends and ``scan_en`` took tracks in
the east end of G's street (``runs/018_release_1_2_layout.rst``). In release
1.0 ``smp_in`` and ``smp_out`` were spread along the whole height of the
columns.

Routing and power
-----------------

Signals use Metal1 to Metal5. The bank columns block Metal1 to Metal4. In
release 1.1 no bus has to cross a column. The two stages of each pass-through
bit sit at one height at opposite edges, so its wire can run straight along
the channels and across the band, and the ray input and the results enter and
leave below the columns. A wire that does cross a column runs on Metal5
between the grid straps, and the Metal5 straps over the SRAMs leave 23 um
(over 50 tracks) free between their pairs for such wires.

The block's supply pins are vertical TopMetal1 straps, 2.2 um wide, over the
whole block. VDD and VSS straps alternate, so each supply repeats every
75.6 um. The standard-cell rails on Metal1 connect to them through via stacks
two cuts (0.7 um) wide. Such vias close about two tracks fewer on Metal2 and
Metal4 than vias across the strap's full width. That gives the global router
3% more vertical capacity, and two cuts still carry a rail's current with a
wide margin. ``flow/floorplan/pdn.tcl`` sets the straps' offset so that the
inner edges of the two bank columns lie as far from a strap as the pitch
allows. With a strap 3 to 4 um from a column's inner edge, the gcells at the
bank corners kept 8 to 12 vertical tracks against 21 elsewhere and held the
last overflow of the global route. The edges of G are left out, because with
them the best offset kept a strap 5 um inside the west column's inner edge,
and the via stacks there closed tracks at the channel mouth. On the base of
commit 11587af the offset is 2.40 um from the core edge, with at least
11.72 um between a column's inner edge and a strap (floorplan log); on the
base of commit 42d0bd4 it was 14.40 um, with at least 13.80 um, and on that
of commit 849820e, where every SRAM edge counted, 6.24 um.

Over each SRAM, horizontal Metal5 straps in VDD and VSS pairs, 2 um wide and
2 um apart, repeat every 30 um from 12 um above the macro's lower edge. They
join the SRAM's Metal4 supply pins to the TopMetal1 straps. The VDD pins of
the periphery run only along the 38.8 um next to the pin edge, so this pitch
puts a VDD strap over them in either orientation. No strap comes within 10 um
of a pin edge, because the bank already blocks Metal1 and Metal3 in the
gcell row along that edge, where the wires from the SRAM pins run to the
channel mouth.

After the repairs and before detailed routing, every gap of four sites or
more in the rows takes one of the kit's decap cells (``sg13g2_decap_8`` or
``sg13g2_decap_4``), and the narrower gaps take fill cells (``FILL_CELLS`` in
``flow/config.mk``). The decap cells therefore sit on the rails all over the
core. Because they are placed before detailed routing, the router sees their
Metal1 and routes round it. Sign-off's routing, DRC and LVS checks of the
routed bases of commits 11587af, 42d0bd4 and 849820e found no marker. The
specification gives no supply noise target, so the amount of decap was not
derived from one or checked against one.

TopMetal2 is not used, because it belongs to the chip. The static IR drop is
analysed with ideal sources where the TopMetal1 straps cross the chip's
TopMetal2 straps, assumed every 100 um for each supply as the integration
notes state. ``scripts/power_sources.tcl`` (``make power_sources``) writes
these points into ``signoff/habu_sdu_power.toml``. On the routed base of
commit 11587af there are 319 for each supply, 11 on each of the 29 straps of
a supply (regenerated for the 1.2 outline in commit 0f9632f), as on release
1.1's base. The limit is 3% per rail. Sign-off's static IR check gives these
worst drops.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Rail
     - 11587af (release 1.2)
     - 42d0bd4 (release 1.1)
   * - VDD
     - 0.201% (2.41 mV)
     - 0.172% (2.07 mV)
   * - VSS
     - 0.211% (2.53 mV)
     - 0.270% (3.25 mV)

The figures of commit 11587af come from ``signoff run signoff/habu_sdu.toml
--record --out build/signoff/rec12-a`` (``runs/018_release_1_2_layout.rst``),
and those of commit 42d0bd4 from the same command of release 1.1
(``runs/013_signoff_1_1.rst``). The worst VSS drop of release 1.2 is at an
input buffer at the west edge (x = 16 um, y = 385 um), among the sample bus's
pins.

In the same sign-off run the bench's sustained workload draws 21.14 mW at the
typical corner, of which the registers take 8.02 mW, the clock trees 5.02 mW,
the SRAMs 0.38 mW and leakage 0.04 mW. Glitch power is left out, because the
activity comes from a simulation without cell delays. Release 1.1 drew
30.66 mW (registers 15.37, clock trees 6.83), before the clock gates of
release 1.2; ``runs/018_release_1_2_layout.rst`` splits both by unit, group
and clock level. Sign-off's power check weights an SRAM read with the product
of the ``A_MEN`` and ``A_REN`` duties, which leaves out about 2.4 mW of bank
reads in both releases (``runs/017_power_split_1_1.rst``).

Spares
------

Spare cells take at least 2% of the standard-cell area, in clusters of a scan
flop with reset, NAND2, NOR2, inverter, AND2, OR2, XOR2, MUX2, AOI21 and OAI21,
with a tie-high and two tie-lows for their inputs. Every logic cell must lie
within 100 um of a cluster. ``flow/floorplan/spares.tcl`` places the clusters
after global placement in a sweep from the west. The leftmost, then lowest,
row point out of reach gets the cluster that reaches it and covers the most
row length besides, until every row is in reach. The bank columns make most
free area tall and narrow, and on the first placed netlist this sweep needed
90 clusters where a regular lattice of 140 or 160 um, patched the same way,
needed 101 or 102. The clock tree and the repairs add cells after
placement, so the share falls from placement to the finished layout.
``flow/floorplan/spares.tcl`` stops when its clusters are under 2% of the
placed cells, and ``scripts/check_floorplan.tcl`` fails when the spare cells
of the finished layout are under 2% of its cell area (fill and decap cells
left out) or a logic cell lies more than 100 um from every cluster. On the
routed base of commit 5d090ee there are 73 clusters with
13,113 um\ :sup:`2`, 2.11% of the cell area (2.20% at placement), and no
cell is more than 100 um from one (``scripts/check_floorplan.tcl``,
``scripts/utilization.tcl``; the placement log, ``3_3_place_gp.log``). On
release 1.7's base (commit 83af8c1) 73 clusters with 13,113 um\ :sup:`2`
were 2.10% (2.18% at placement). On release 1.5's first routed base (commit
26cd098) there were 72 clusters with 12,933 um\ :sup:`2`, 2.08%
(``runs/030_release_1_5_layout.rst``). On
the routed base of commit 11587af there were 66 clusters with
11,855 um\ :sup:`2`, 2.06% (``runs/018_release_1_2_layout.rst``). Release 1.1
(commit 42d0bd4) had 69 clusters with 2.09%, and release 1.0 (commit 849820e)
87 clusters with 2.11% of its larger cell area.

Spare flops are chained, their inputs are tied, and each takes the clock of
most flops within reach of its cluster. On the base of commit 5d090ee that
puts 71 of the 73 spare flops on ``clk_core`` and two on ``clk_cfg``
(``scan_chains.txt`` of the flow), as on that of commit 83af8c1; on the
base of commit 11587af it put 65 of the 66 spare flops on ``clk_core`` and
one on ``clk_cfg``, in the AXI slave's rows (``spare_clusters.txt`` of the
flow).
The first cluster stands at the centre of the ``STATUS`` registers, with its
flop on the ungated ``clk_core`` tree.

Clocking
--------

``clk_core`` and ``clk_cfg`` enter at the south centre. The flow's tree
builder makes clusters of 8 sinks, the kit's fan-out limit, with no bound on
the buffer distance. A bound of 160 um made the tree 37 levels deep with
2.9 ns of insertion delay, against 9 levels and 1.6 ns without it. Port
budgets count from the mean clock arrival at the registers.

Since release 1.5 the three upper levels of ``clk_core``'s tree are placed
from the floorplan before the builder runs (``flow/clock/clock_top.tcl``):
the root at the band's centre, a buffer for each bank column at its inner
edge and one for the band at the root, and under these a buffer for each
region at the centre of its registers (each column's upper channel, lower
channel and street, and the band's four quadrants about the root). The
builder builds the levels below and balances the regions. Left to itself,
it chose its root and upper levels from the sinks' spread and the wire from
the port, and an outline 7.6 um taller gave a tree three levels deeper with
0.236 ns of skew (``runs/034_clock_top.rst``). The tree is built of buffers
of size 2 to 16. After routing, clk_cfg's leaves step down a size while
their output slew stays within 0.10 ns at the slow corner
(``flow/clock/balance_tree.tcl``).

The builder buffers the level-2 nets, and one of its buffers may drive two
or more level-3 buffers, far from them. After the builder, each level-3 buffer gets
a driver of its own: ``top_split_level3_drivers`` in
``flow/clock/clock_top.tcl``, called from ``flow/post_cts.tcl`` before the
SRAM clocks are hung, gives each further level-3 buffer on such a driver a
copy of that driver, at the driver's place and on its input net, and the
detailed placement legalizes the copies. On the base of commit 5d090ee no
buffer of the builder drives two level-3 buffers, and none is copied (clock
tree log, ``4_1_cts.log``); on the base of commit 83af8c1 one copy of a
``sg13g2_buf_16`` below the west column's level-2 buffer drove the upper
channel's level-3 buffer alone.

Then each buffer of the tree hangs on the nearest of the drivers that share
its parent net, where its own driver is over 150 um away and that one under
half as far (``top_nearest_sibling_drivers`` in
``flow/clock/clock_top.tcl``, called from ``flow/post_cts.tcl`` after the
copies); the routed balance evens out the latencies. The builder clusters a
gated branch's buffers by its own measure and may leave one far from its
driver beside a sibling driver (`Clock tree of the derivative`_). The base
of commit 5d090ee was built before this step; rebuilt with it (``make
base-identity`` at commit 51edbe8) it moves no buffer and gives the same
layouts, byte for byte.

The slew at every pin of the clock trees is held to 0.15 ns at the slow
corner, the corner at which timing is signed off: ``make clock_report``
(``scripts/clock_report.tcl``) fails on a pin over it. Up to release 1.5's
first layouts the project held this limit at the typical corner, where the
trees met it, while 17 pins of release 1.5's first layout read 0.15 to
0.18 ns at the slow corner; the tree of the floorplan-placed upper levels
meets it at the slow corner, so the limit now stands there. On the base of
commit 5d090ee the largest slew of the 7,332 ``clk_core`` tree pins is
0.135 ns at the slow corner, 0.100 ns at the typical and 0.082 ns at the
fast corner, and that of ``clk_cfg``'s 244 pins 0.122 ns at the slow corner;
no pin is over 0.15 ns (``make clock_report``,
``build/flow/reports/clock_slow.txt``, ``clock_typ.txt`` and
``clock_fast.txt``). On the base of commit 83af8c1 the largest were
0.130 ns (``clk_core``) and 0.108 ns (``clk_cfg``) at the slow corner. No
clock pin passes the kit's Liberty limits (``make clock_report`` checks
them at every corner).

Since release 1.4 the tree builder's skew is bounded at 0.09 ns, and the
routed tree is balanced again (``flow/clock/balance_tree.tcl``, called by
the post-route stage, ``flow/route/post_detail_route.tcl``). The tree
builder balances gated and ungated branches by its own delay model; once
the SRAM clocks hang on the tree and the wires are routed, the registers'
clock arrivals spread over 0.19 to 0.28 ns at the slow corner, with release
1.3's solver branches 0.25 ns early on its worst path. The post-route stage
extracts the layout with the kit's rules (``flow/route/kit_extraction.tcl``)
and balances the registers into a window of 0.08 ns below the 99.5th
percentile arrival. First, a tree buffer whose input slew is over 0.14 ns
steps down to the largest smaller size that brings it under 0.14 ns with
its output slew within 0.12 ns, and keeps its size where no size does
(``tree_slew_repair``). Then the tree's own buffers are resized, register by
register from the one furthest outside the window, smaller to make an early
branch later and larger to make a late one earlier, timing only the
registers that each size can move. A size stays only if the buffer's input
slew is then within 0.14 ns, or no higher than before. A branch whose
registers all stay more than 5 ps below the window after that gets a delay
buffer ahead of its top cell, the one of ``sg13g2_buf_1``, ``sg13g2_buf_2``
and ``sg13g2_buf_4`` that brings its registers closest to the window
(``tree_delay_insert``). This is needed below a clock gate that the builder
sized, whose leaves stand at the slew limit, where no size moves the
branch. Routing the edited nets moves the clocks again, so the stage
repeats this in up to four rounds, within the first round's window. Data
paths are sized only after it. Clock nets are routed at twice the layers'
spacing.

On the base of commit 5d090ee the first round reads the registers from
1.466 to 1.601 ns (0.135 ns of spread) against a window of 1.509 to
1.589 ns. It resizes 297 buffers, 258 of them leaves made smaller. In no
round is a buffer's input slew over 0.14 ns or a delay buffer put in.
After the fourth round the stage reads 0.094 ns of spread
(routing log, ``5_2_route.log``). ``make clock_report`` measures 0.094 ns
at the slow corner on the finished layout (0.082 ns typical, 0.077 ns
fast), against the target of 0.15 ns; the base of release 1.7 (commit
83af8c1) measured 0.097 ns, the base of release 1.4 (commit 7b4f075)
0.120 ns and release 1.3's 0.240 ns. On the base of commit 83af8c1 the
first round's slew repair stepped one ``sg13g2_buf_8`` down to
``sg13g2_buf_4`` (0.153 to 0.125 ns at its input), and it put seven delay
buffers (``sg13g2_buf_1`` and ``sg13g2_buf_2``) ahead of leaf buffers below
the output stage's two entry gates (``u_output.g_entry[0]`` and ``[1]``).
The figures below the SRAM lead table are release 1.2's unless a sentence
names another layout.

The nine SRAM clock pins are taken off ``clk_core`` before the tree is built
(``flow/clock/pre_cts.tcl``), so that the builder does not balance them with
the registers. After it, ``flow/clock/sram_clock.tcl`` hangs each of them on
an ungated tree net with a free load, through one or two buffers, and keeps
the net and buffer sizes whose lead over the mean arrival of that SRAM's
capture registers comes nearest 0.6 ns at the slow corner (0.3 ns up to
release 1.3), with the slew of the new branch under 0.10 ns on the flow's
estimate. Extracted, the long wire to the SRAM-side buffer has read up to
1.45 times the estimate (0.187 ns at the typical corner on a 7.142 ns trial
with a limit of 0.18 ns), and 0.10 ns is the 0.15 ns allowed at a clock pin
divided by 1.45. The limit was 0.18 ns up to release 1.3 and 0.14 ns up to
release 1.6. On the base of commit 5d090ee ``make clock_report`` gives
leads of 0.568 to 0.600 ns at the slow corner, 0.364 to 0.390 ns at the
typical corner and 0.245 to 0.266 ns at the fast corner
(``build/flow/reports/clock_*.txt``); on the base of commit 83af8c1 they
were 0.571 to 0.611 ns at the slow corner. Near the north banks the middle
levels of the tree are full, so nets up to 1 mm away are used, and the
first buffer sits at the net and drives the wire.
``scripts/clock_report.tcl`` (``make clock_report``) measures the leads
below on the routed base of commit 11587af and, for release 1.1, on that of
commit 42d0bd4.

.. list-table:: SRAM clock ahead of the mean of its capture registers
   :header-rows: 1
   :widths: 30 35 35

   * - Corner
     - 11587af
     - 42d0bd4
   * - slow
     - 0.244 to 0.368 ns
     - 0.257 to 0.317 ns
   * - typical
     - 0.149 to 0.234 ns
     - 0.146 to 0.211 ns
   * - fast
     - 0.084 to 0.161 ns
     - 0.085 to 0.151 ns

On the base of commit 11587af the smallest lead is that of bank B7
(``u_bankrd_3.u_sram_1``), whose clock is taken from a tree net 485 um away;
the farthest tap is 959 um from its pin (clock tree log). The capture
registers now hang behind their clock gates, so the script reads their
arrival behind the gate; the tree builder may also start a tree with an
inverter, so the script follows inverters and taps only nets that carry the
clock as it is.

``clk_cfg`` drives about a thirtieth of the registers, so its tree is much
shallower than that of ``clk_core``. ``flow/clock/balance_cfg.tcl`` therefore
delays the ``clk_cfg`` tree as a whole. It inserts ``sg13g2_buf_2`` cells one
by one between the port and the tree's root until the mean register arrivals
of the two clocks at the slow corner are closest, which took 9 cells on the
bases of commits 5d090ee and 83af8c1 and 10 on the bases of commits 11587af
and 42d0bd4 (clock tree log). Sign-off's clock check
gives these mean arrivals.

.. list-table:: Mean register clock arrivals, base of 11587af (42d0bd4)
   :header-rows: 1
   :widths: 25 25 25 25

   * - Corner
     - ``clk_core``
     - ``clk_cfg``
     - ``clk_cfg`` later by
   * - slow
     - 1.752 ns (1.594 ns)
     - 1.782 ns (1.597 ns)
     - 0.030 ns (0.004 ns)
   * - typical
     - 1.102 ns (1.013 ns)
     - 1.130 ns (1.006 ns)
     - 0.028 ns (-0.007 ns)
   * - fast
     - 0.736 ns (0.687 ns)
     - 0.776 ns (0.688 ns)
     - 0.040 ns (0.002 ns)

The figures of commit 11587af come from ``signoff run signoff/habu_sdu.toml
--record --out build/signoff/rec12-a`` and those of commit 42d0bd4 from the
same command of release 1.1. These offsets are inside the block and timed by
sign-off, so they take nothing from the 0.3 ns allowed between the pins. The
clock gates are placed beside the registers they drive; each new gate of
release 1.2 drives its registers through one to five buffers of its own.

Sign-off's clock check of the routed base of commit 11587af passes, with a
skew of 0.145 ns and at most 66 ps of slew at the register clock pins at the
typical corner, and every port register within 0.063 ns of its clock's mean
arrival in ``func`` (0.076 ns in ``shift``, where scan_en makes every register
a port register). On the base of commit 42d0bd4 the same check gave 0.172 ns,
73 ps and 0.098 ns. ``scripts/clock_report.tcl`` reads every pin of the tree
instead and holds it to 150 ps, at the typical corner up to release 1.5's
first layouts and at the slow corner since (see above). On the base of commit
11587af the worst tree pin is 0.099 ns at the typical corner and 0.141 ns at
the slow corner, and no tree pin is over its Liberty limit at any corner. On
the layout of commit 9d654c6 the check failed with five pins up to 0.156 ns,
all at the input of an SRAM clock chain's first buffer, because the tap's own
net was not part of the choice. The SRAM clock script now counts it.

Wire estimates
--------------

Placement, the clock tree and the repairs before detailed routing time the
design on estimated wires. ``flow/layer_rc.tcl`` gives every stage of the flow
a resistance and capacitance for each routing layer and a resistance for each
via, one set for each corner. ``scripts/fit_layer_rc.py`` writes it from a fit
to sign-off's typical extraction of a trial route of the base (16,709 nets of
30 um or more) and scales the capacitance as sign-off does, by 1.12 at the
slow corner and 0.88 at the fast corner. The fit gives about 0.44 ohm/um on
Metal2 to Metal5 and 20 ohm a via cut, where the platform's own values are 1.5
to 2.5 ohm/um and 2 ohm a cut.

With the platform's values the hold margin of 0.1 ns that the repair aims at
reached sign-off as +0.018 ns at the fast corner (routed base of commit
5e3ded4, ``runs/004_signoff.rst``). With the fitted values it reached sign-off
as +0.058 ns in release 1.0 (routed base of commit 849820e,
``runs/006_decap_and_hold_margin.rst``), +0.071 ns in release 1.1 (routed
base of commit 42d0bd4) and +0.087 ns in release 1.2 (routed base of commit
11587af, ``runs/018_release_1_2_layout.rst``). The fit comes from signal wires, so the
estimate still makes the deep ``clk_core`` tree slower than the extraction
does. Paths within one clock cancel that error, but the
crossings to ``clk_cfg`` and the SRAM clock taps keep part of it, and the worst
hold path is such a crossing.

Sign-off figures
----------------

The table compares the routed layouts of releases 1.2 and 1.1. The figures of
release 1.2 come from ``signoff run signoff/habu_sdu.toml --record --out
build/signoff/rec12-a`` on the base of commit 11587af and from ``signoff run
signoff/habu_sdu.toml -D variant=b --record --out build/signoff/rec12-b`` on
its stepping B (``runs/018_release_1_2_layout.rst``). Both ended with
``SIGNOFF OPEN`` on the die-area goal, whose band then lay above release
1.2's outline. Once the goal had moved to that outline, the release runs of
both steppings gave ``SIGNOFF PASS`` with the same figures
(``runs/019_release_1_2.rst``). Those of release 1.1 come from the same commands on the base of commit
42d0bd4 (``runs/013_signoff_1_1.rst``), whose release runs gave ``SIGNOFF
PASS`` (``runs/015_release_1_1.rst``).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - 1.2 base, 11587af
     - 1.2 stepping B
     - 1.1 base, 42d0bd4
   * - setup slack, ``func``, slow corner
     - +0.632 ns
     - +0.635 ns
     - +0.799 ns
   * - hold slack, fast corner
     - +0.087 ns
     - +0.087 ns
     - +0.071 ns
   * - setup slack, ``shift``, slow corner
     - +5.172 ns
     - +5.172 ns
     - +4.615 ns
   * - clock skew (sign-off's clock check)
     - 0.145 ns
     - 0.145 ns
     - 0.172 ns
   * - port register skew, worst corner
     - 0.076 ns
     - 0.076 ns
     - 0.098 ns
   * - static IR drop, worst rail (VSS)
     - 0.211%
     - 0.211%
     - 0.270%
   * - power, bench workload, typical corner
     - 21.14 mW
     - 21.14 mW
     - 30.66 mW
   * - standard-cell area (decap and fill out)
     - 574,675 um\ :sup:`2`
     - 574,675 um\ :sup:`2`
     - 593,566 um\ :sup:`2`
   * - utilization, own definition
     - 52.1%
     - 52.1%
     - 52.3%
   * - utilization with the SRAMs (sign-off)
     - 77.6%
     - 77.6%
     - 77.3%
   * - DRC and router markers
     - 0
     - 0
     - 0


Accuracy
========

The bit-exact design is compared with a double-precision Gauss-Newton
reference that starts from the same grid estimate, applies the true step with
the same clamping and stops after three iterations (``reference_ray`` in the
model). ``test_accuracy_against_reference`` runs 5,000 phantom rays (seed 1,
water 0 to 40 cm, iodine 0 or 0 to 40 mg/cm\ :sup:`2`, channels 0 to 510,
signals from the double-precision forward model rounded to 24 bits). The
largest differences are 2.21 LSB of water (0.0022 cm) and 20.7 LSB of iodine
(0.020 mg/cm\ :sup:`2`), and the test fails above 2.5 LSB and 24 LSB. These
are measured figures over that set, not a proven bound for every input.
Sets of 5,000 rays drawn with seeds 2, 5, 8 and 13 reached up to 2.20 LSB
and 25.3 LSB (``model/accuracy_sets.py``).

.. list-table:: Largest differences over 5,000 rays a set, LSB (water / iodine)
   :header-rows: 1

   * - Seed
     - Release 1.0 (33-bit exponential)
     - Mantissa and shift at the sums
   * - 1 (the test)
     - 2.21 / 21.48
     - 2.21 / 20.72
   * - 2
     - 2.02 / 22.63
     - 2.01 / 20.05
   * - 5
     - 2.13 / 20.84
     - 2.13 / 19.84
   * - 8
     - 2.20 / 25.33
     - 2.20 / 25.33
   * - 13
     - 2.28 / 20.60
     - 2.08 / 20.46

The same test checks that no phantom ray sets the ill-conditioned flag. The
reference itself converges quadratically near the solution
(``test_reference_converges_quadratically``).


Stepping B
==========

Change
------

Stepping B makes two changes as a metal-only edit of the base layout.

- When the determinant is below the reciprocal's range, both estimates hold
  for that iteration instead of taking the saturated step, and the result
  reports the ill-conditioned flag.
- ``STATUS`` bit 10 becomes a sticky, write-one-to-clear record of any result
  that left with the ill-conditioned flag.

``ID.STEPPING`` then reads 1. The edit uses only spare cells, at most 30 gates
and 5 flops. No cell is added, moved or resized, every layer up to and
including Contact matches the base, and the clock tree stays as it is.

The RTL in ``rtl/`` and the testbench in ``tb/`` describe the base stepping.
For stepping B, ``make stepping-b-sources`` copies both to
``build/stepping_b/src`` and applies ``eco/stepping_b.patch`` to the copy. The
patch changes the estimate enables of ``sdu_lane``, adds the sticky bit to
``sdu_regs``, turns the stepping tie-low into a tie-high, and sets the
testbench's expectations to stepping B. ``rtl/`` last changed in commit
a811741, which moves the lane's four stage-6 Jacobian multiplies into the
module ``sdu_jacobian`` without changing the function; that commit is the
RTL of release 1.8, and the base layouts of release 1.8 are built from it.
The patch applies to it with line offsets only.

Stepping B's synthesis (``make synth-b``) builds the patched copy with the
base synthesis's operator choices and with the border times of the module
that synthesis builds apart, ``sdu_jacobian``, so that its Jacobian
multiplies are the base's gates, cell for cell, as the ECO of the base layout
keeps them. Built within the lane, these multiplies came out otherwise in
stepping B's synthesis, and the project's proofs of stepping B ran out of
their budget on their bits (``runs/039_release_1_8.rst``). Sign-off's
netlist of stepping B is that synthesis.

Provisions in the base
----------------------

The base netlist provides the signals that the edit needs, as listed below.
Two of them did not survive synthesis as planned, ``result_left`` and the
ungated flag of the leaving result, and the edit works round both. The edit
script (``eco/stepping_b.tcl``) finds each signal by query, by register name
or by its driver's inputs, and stops if one is missing.

- Each slot's update enable (``u_lane_0.slot_update_enable[s]``) is one net
  driven by one gate and keeps its name. It has two loads. One is the gate
  that ORs it with the start load towards the enable of the slot's clock gate.
  The other is the set gate of the slot's ill-conditioned flag, because
  synthesis derives the flag's set term from the update enable and
  ``upd_range`` instead of from a decode of its own. The flag, the iteration
  count and the valid bit are not clocked through the slot's clock gate, so
  they still update when the gated enable stays low.
- ``upd_range`` comes straight from the stage-16 register
  ``u_solver.upd_range``.
- ``sdu_regs`` has a ``STATUS`` write strobe and the write strobes and write
  data of the access (used by the sticky bits 8 and 9), a ``STATUS`` read
  select, and a read-data register bit 10 that other registers use. All are
  registers in the ``clk_core`` domain, named ``u_regs.status_write_strobe``,
  ``u_regs.access_strobe[1]``, ``u_regs.access_data[10]``,
  ``u_regs.status_read_select`` and ``u_regs.read_value[10]``.
- ``result_left`` does not exist under its name. The script looks for an
  AND2 whose inputs are the result FIFO's head-valid register
  (``u_output.head_valid``) and ``res_ready``, following their buffers, and
  takes its output. The base of release 1.0 had such a gate. The bases of
  commits 42d0bd4 and 11587af have none, so there the script forms
  ``result_left`` in a spare AND2.
- The ungated ill-conditioned flag of the leaving result does not exist.
  Synthesis removes the FIFO's 49th bit (``u_output.head[48]``), because
  nothing reads it in the base. The head register of result bit 32
  (``u_output.head[32]``) holds the slot's flag ANDed with the stepping net,
  so once the stepping net is tied high it holds the same flag, and the edit
  takes the flag from there. Both equivalence proofs of the edited layout
  accept this (see `Checks of the edit`_).
- The stepping net ``stepping_b`` is driven by a ``sg13g2_tielo`` in
  ``sdu_stepping_tie`` and has two loads, the gate that reads ``ID`` bit 0 and
  the kit AND gate in ``sdu_ill_gate``, whose other input is the slot's
  ill-conditioned flag and whose output is result bit 32 on its way to
  ``sdu_output``.

Netlist edits
-------------

On the base of release 1.4 (commit 7b4f075, RTL freeze aec992f), counted
again before the base froze, the edit uses 11 spare gates and 1 spare flop,
against a budget of 30 gates and 5 flops. The gates are 2 inverters, 4 AND2,
1 MUX2, 1 NAND2, 1 OAI21, 1 AOI21 and 1 tie-high (``eco_edits.txt`` of
stepping B on that base), the same as on the bases of commits 11587af and
42d0bd4. The solver's rebalance leaves ``u_solver.upd_range`` a register of
the same name and cycle, and ``eco/stepping_b.patch`` applies to the RTL of
release 1.4 with line offsets only. On the base of release 1.0
(commit 849820e) the edit used 10 gates, because ``result_left`` was already
a gate of the netlist there. For each cell the script takes the unused spare
of the needed kind nearest to the cells that it joins. The table lists the
edits as the script records them in ``eco_edits.txt`` beside the stepping-B
database.

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - Edit
     - Spare cells
     - Connections
   * - 1, hold on ill-conditioned updates
     - 1 inverter, 2 AND2
     - The inverter takes ``u_solver.upd_range`` and serves both slots of the
       lane. Each AND2 takes the slot's ``slot_update_enable[s]`` and the
       inverted range flag, and its output replaces the update enable at the
       gate towards the slot's clock gate. The set gate of the ill-conditioned
       flag stays on the ungated update enable.
   * - 2, sticky ``STATUS`` bit 10
     - 2 AND2, 1 MUX2, 1 NAND2, 1 OAI21, 1 AOI21, 1 inverter, 1 scan flop
     - The first AND2 forms ``result_left`` from ``u_output.head_valid`` and
       ``res_ready``. The second forms the byte-1 write from
       ``u_regs.status_write_strobe`` and ``u_regs.access_strobe[1]``. The
       MUX2, selected by ``u_regs.access_data[10]``, passes the byte-1 write
       as the clear, and its other data input keeps its tie-low. The NAND2
       forms the inverted set from ``result_left`` and ``u_output.head[32]``.
       The OAI21 forms the next state from the flop's inverted output, the
       clear and the inverted set, so that a set wins over a clear and the
       bit holds otherwise, and drives the flop's data input. The AOI21 and the
       inverter OR the flop's output, gated by
       ``u_regs.status_read_select``, into the base value of read-data
       bit 10 and drive the data input of ``u_regs.read_value[10]`` in its
       place.
   * - 3, stepping net
     - 1 tie-high
     - Both loads of ``stepping_b`` move to a spare tie-high, so that
       ``ID.STEPPING`` reads 1 and result bit 32 passes the flag.

The spare flop keeps its clock, which is the ungated ``clk_core`` tree, and
its scan connections. Its reset pin moves from its tie to a branch of the
``clk_core`` domain's reset tree (``core_rst_n``), so the bit clears on reset
as bits 8 and 9 do. A result that leaves in the same cycle as a clearing
write sets the bit, as for bits 8 and 9.

A tie cell with no load drops out of the netlist. The old tie-low of the
stepping net therefore takes over one tied-low input of an unused spare gate
in the nearest cluster, in place of that cluster's own tie-low. The input
stays at 0, the spare gate's function is unchanged and it still counts as
unused.

.. list-table::
   :header-rows: 1
   :widths: 58 21 21

   * - Edit
     - Gates
     - Flops
   * - 1, hold (an inverter a lane, an AND2 a slot)
     - 3
     - 0
   * - 2, sticky bit (with ``result_left``)
     - 7
     - 1
   * - 3, stepping net
     - 1
     - 0
   * - total, against 30 gates and 5 flops
     - 11
     - 1

A second lane would add an inverter and two AND2, for 14 gates. Edit 1 moves
only the update enable's load towards the clock gate, so the ill-conditioned
flag sets on every update with the range flag, and the start load still joins
after the AND2. A held iteration leaves the estimates and the clamp flags of
the slot as they were, and the clamp flags still clear when the start
estimate loads. A ray whose every iteration is held therefore returns its
start estimate with both clamp flags at 0 (``test_ill_rays_stepping_b``).
None of the edits touches a clock net. The spare flop was on the ungated
``clk_core`` tree already, and the slot clock gates keep their clock pins and
only see a changed enable.

Checks of the edit
------------------

``make eco`` applies the script to a copy of the base's final database and
streams the stepping-B GDS. The script itself fails when the spare budget is
exceeded, when an edited net has more than 8 loads, when a net is left
unrouted, or when any cell was added, removed, moved, flipped or resized. Only
the edited nets are routed again, 38 on the base of commit 11587af, 37 on
that of commit 42d0bd4 and 36 on that of commit 849820e (``eco_edits.txt``), and the router's antenna repair
may bridge wires but add no diode, which leaves 0 antenna violations.

The table gives the checks of the edit and the layouts, named by commit, that
each ran on. Release 1.2's base is the layout of commit 11587af, where the
equivalence proof and the layer comparison ran as parts of ``make
final-checks`` (``runs/018_release_1_2_layout.rst``). Release 1.1's base is
the layout of commit 42d0bd4. Release 1.0's layouts are those of commit
849820e, and the layouts of commit 33a0140 are from before release 1.0's
outline was resized.

.. list-table::
   :header-rows: 1
   :widths: 24 52 24

   * - Check
     - Result
     - Layouts
   * - ``make eco-equivalence``
     - The netlist of the stepping-B layout, with ``scan_en`` held at 0 and
       the scan outputs left out, is equivalent to the stepping-B RTL.
     - 11587af, 42d0bd4, 849820e, 5e3ded4, 9d654c6, 33a0140
   * - ``make eco-equivalence ECO_FAULT=base_layout``
     - The base layout, proved against the same RTL, is found not
       equivalent.
     - 33a0140
   * - ``make synth-b-equivalence``
     - Sign-off's netlist of stepping B (``make synth-b``: stepping B's
       synthesis, built with the base's operator choices and the border
       times of its Jacobian module) is equivalent to the stepping-B RTL;
       sign-off's ``equiv`` check compares the stepping-B layout with this
       netlist (``runs/039_release_1_8.rst``).
     - 26cd098, 5d090ee
   * - ``make synth-b-equivalence SYNTH_B_FAULT=base_rtl``
     - The same netlist, proved against the base's RTL, is found not
       equivalent.
     - 26cd098
   * - ``make eco-compare``
     - The ten front-end layers through Contact are identical in the two GDS
       files. Metal1 to Metal5 and Via1 to Via4 differ.
     - 11587af, 42d0bd4, 849820e, 5e3ded4, 33a0140
   * - ``make eco-compare ECO_FAULT=moved_cell``
     - A copy with one cell moved fails on Activ, Contact, pSD and Recog.
     - 33a0140
   * - sign-off of stepping B, frozen, structure and equivalence checks
     - Pass. On 42d0bd4 the equivalence check proves 187 outputs and 3,865
       registers against the stepping-B synthesized netlist, and on 5e3ded4
       187 outputs and 3,961 registers. On 42d0bd4, 849820e and 5e3ded4
       sign-off counts no cell added, moved, resized or removed.
     - 11587af, 42d0bd4, 849820e, 5e3ded4, 9d654c6, 33a0140
   * - sign-off of stepping B, slack, electrical, routing and antenna checks
     - Pass. On 849820e and 5e3ded4 they ran in a whole sign-off of stepping
       B that gave ``SIGNOFF PASS`` (``runs/README.rst``, runs 8 and 5). On
       42d0bd4 they ran in the release run of stepping B, which gave
       ``SIGNOFF PASS`` (``signoff run signoff/habu_sdu.toml -D variant=b
       --release --out build/signoff/release11-b``, run 16). On 11587af
       they ran in the recorded run of stepping B, which gave ``SIGNOFF
       OPEN`` on the die-area goal alone (run 20), and in its release run,
       which gave ``SIGNOFF PASS`` (run 24).
     - 11587af, 42d0bd4, 849820e, 5e3ded4, 33a0140

On the layouts of commit 33a0140 sign-off's figures counted one cell as
removed, the old stepping tie-low, which had dropped out of the netlist with
its last load. That is why the tie-low now keeps a load.


Four-bank derivative habu_sdu_1k
================================

Release 1.6 adds a second product built from the same source, the four-bank
derivative ``habu_sdu_1k``. Its eight 512x64 spectrum banks become four
``RM_IHPSG13_1P_1024x64_c2_bm_bist`` banks with a 10-bit address. It departs
from the requirements in its memory set alone: it has five SRAMs (four
1024x64 banks and the grid G) where the requirements name nine (eight 512x64
banks and G). The released block, which meets the requirements, stays as it
is, and everything in the sections above describes it. Function, ports,
register map (``ID`` included), schedule, latency, scan, clocks, modes and
stepping B's change are the released block's, and the locked testbench runs
on the derivative unchanged. The derivative is built at the 120 MHz grade
only, because a 1024x64 read takes longer than the 140 MHz grade's period
(`SRAM timing of the 1024x64 bank`_).

The derivative has files of its own where the base's would change:
``rtl/habu_sdu_1k/`` holds its top (a copy of ``rtl/habu_sdu.sv`` whose bank
instances and held-set check name the new banks), ``sdu_bankrd_1k`` and the
SRAM wrapper ``sdu_sram_1024x64``. ``designs/habu_sdu_1k_a.json`` and
``_b.json`` name its sources, and ``signoff/habu_sdu_1k.toml`` signs it off
against ``signoff/habu_sdu_1k.limits.toml``. Every other RTL file is shared
with the base, and stepping B's patch (``eco/stepping_b.patch``) touches only
shared files, so stepping B of the derivative takes the patched copy in
``build/stepping_b/src`` together with ``rtl/habu_sdu_1k/``.

Bank contents
-------------

Bank *q* (0 to 3, ``u_bankrd_q.u_sram``) takes the place of the base's bank
pair *q*, that is banks 2\ *q* and 2\ *q* + 1. The pair's bank side becomes
address bit 0 (*h*), so the address is {``channel[8:0]``, *h*}.

.. list-table::
   :header-rows: 1
   :widths: 14 36 8 42

   * - Memory
     - Macro
     - Count
     - Contents
   * - bank 0 to 3
     - ``RM_IHPSG13_1P_1024x64_c2_bm_bist``
     - 4
     - bank *q* holds bins 4\ *q* to 4\ *q* + 3 of every channel. *h* = 0
       holds bins 4\ *q* and 4\ *q* + 1 (the base's bank 2\ *q*), *h* = 1
       holds bins 4\ *q* + 2 and 4\ *q* + 3 (the base's bank 2\ *q* + 1)
   * - G
     - ``RM_IHPSG13_1P_256x32_c2_bm_bist``
     - 1
     - start estimates, as in the base

A word has the base's layout, {:math:`w_B` of the odd bin, :math:`w_T` of the
odd bin, :math:`w_B` of the even bin, :math:`w_T` of the even bin}, so the
base's bank *j* is the word at address {channel, *j* mod 2} of bank *j* / 2.

The AXI view is the base's. The memory window of the base's bank *j* maps to
bank *j* / 2 at address {index, *j* mod 2}: ``sdu_regs`` still decodes the
base's bank number ``mem_bank[2:0]``, and bank *q* answers when
``mem_bank[2:1]`` is *q*, with ``mem_bank[0]`` as *h*. Writes of one 32-bit
half use the SRAM's bit mask, and a read loads the held set of lane 0, slot 0
on side *h* and returns through lane 0's selects, two cycles after the
request, as in the base. Accesses are refused with SLVERR while the engine
is enabled or busy, as in the base.

Read cycles
-----------

Bank *q* is read at the base's times of banks 2\ *q* and 2\ *q* + 1, so the
lane, its requests and the schedule are unchanged: in the first window of a
ray, side 0 in cycle 16\ *s* + 4\ *q* + 2 and side 1 in cycle
16\ *s* + 4\ *q* + 4 (slot *s*, phase *lw*). Both reads take the slot's
channel. That is 8 reads a ray, as in the base, and no read cycle is added,
so the latency stays at 105 cycles at most. The base's bank-read table
(`Bank reads`_) holds with bank *j* read as side *j* mod 2 of bank *j* / 2.

Bank 3's second read, which is the base's bank 7, falls in cycle
16\ *s* + 16, the first cycle of the other slot's window. As in the base, it
names slot *s*, because ``bank_slot`` is registered with ``bank_read`` from
the slot whose window issued it, and it loads the set of slot *s* on side 1.

With two lanes, lane 1 runs 8 cycles behind lane 0. The table gives the
cycles of ``win`` in which each lane's requests to a bank are valid, when
both slots of both lanes start a ray.

.. list-table:: Read requests by bank (``win``, modulo 32; side 0, side 1)
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Bank
     - lane 0, slot A
     - lane 0, slot B
     - lane 1, slot A
     - lane 1, slot B
   * - 0
     - 2, 4
     - 18, 20
     - 10, 12
     - 26, 28
   * - 1
     - 6, 8
     - 22, 24
     - 14, 16
     - 30, 0
   * - 2
     - 10, 12
     - 26, 28
     - 18, 20
     - 2, 4
   * - 3
     - 14, 16
     - 30, 0
     - 22, 24
     - 6, 8

With one lane only the first two columns apply. A bank's read cycles are
distinct modulo 32 and 2 or 6 cycles apart, so one bank is never read twice
in a cycle, nor on both sides in one. ``sdu_bankrd_1k`` ORs the requests of
both sides and both lanes into one enable and one address, and asserts in
simulation that a lane never requests both sides in one cycle, that at most
one request reaches the SRAM in a cycle, and that no lane request meets a
memory-port access.

Held sets and selects
---------------------

The held sets are the base's, with *h* in place of the pair's bank side. At
each of the 64 read-data bit positions bank *q* has four held registers a
lane, one for each side and slot, loaded straight from the SRAM pins, and
one ``sdu_held_select`` (the kit's 4-to-1 multiplexer) between them, selected
by the bin's side and slot. That is 1,024 held bits a lane, as in the base,
and 2,048 at two lanes. A set loads in the cycle after a read of its own
side, lane and slot, through its own clock gate for each half word, and the
bank returns the half word that the bin names, or zero, one cycle later. The
generate names (``g_side[h]``, ``g_lane``, ``g_set``, ``g_half``,
``u_gate``, ``g_weight``, ``g_bit``, ``u_select``) are the base's, so the
floorplan scripts find the sets and selects by the same patterns. Each
read-data bit drives four held registers a lane (eight at two lanes) against
two (four) in the base, and a bank's pin edge has two of the base's banks'
sets along it.

No capture stage is added between the SRAM and the held sets. The SRAM is
clocked at the start of cycle 16\ *s* + 2\ *j* + 3 and the held set loads
its data at the end of that cycle. The bank returns the bin's word in cycle
16\ *s* + 2\ *j* + 4, and stage 5 of bin 2\ *j* uses it in cycle
16\ *s* + 2\ *j* + 5. A capture register would load at the end of cycle
16\ *s* + 2\ *j* + 3 and the held set one cycle later, at the end of cycle
16\ *s* + 2\ *j* + 4, which is the cycle in which the bank must already
return bin 2\ *j*'s word from the set. Every read would then have to move
one cycle earlier, and bank 0's side-0 request of a new ray would be formed
in cycle 16\ *s*, before the slot's registers take the new ray's channel at
the end of that cycle. Without a capture stage the schedule is the base's,
at the cost of the longer read in one cycle (next section).

The top's held-set check (`Bank reads`_) runs on the derivative with each
bank *j*'s read data taken from bank *j* / 2's one SRAM wrapper. It also
records the SRAM's address pins with each read and requires every word used
to have been read at the slot's channel and the bin's side. The bank reads
of the shadow come from the lanes' ``bank_read`` ports, so a read whose
address bit 0 is wrong loads the same wrong word into the set and the
shadow, and only the address check sees it. ``tests/run faults-1k`` runs the
derivative's bench on three broken copies: slots swapped in the sets
(``tests/cases/habu_sdu_1k_fault_held_set_slot_swap.patch``), bank 7 (side 1
of bank 3) never read (``..._bank_unread.patch``) and address bit 0 taken
from the wrong side (``..._side_swap.patch``). ``tests/run two-lanes-1k``
adds a copy in which every lane reads at lane 0's channel
(``tests/cases/habu_sdu_1k_two_lanes_fault_lane_channel.patch``), which
changes nothing at one lane. The check stops the bench on each, the last two
through the address check.

``tests/run`` runs the derivative's bench on both steppings in Verilator and
the four-state simulator, with every run of its design files, and its fault
set (parts ``verilator-1k``, ``fourstate-1k`` and ``faults-1k``, among the
default parts), and ``tests/run two-lanes-1k`` runs its two-lane build at
8.333 ns. On the RTL of commit c69ebd5 every bench run of both steppings
passed in both simulators and at two lanes (4.980 M rays/s, latency at most
105 cycles), and every fault copy stopped the bench with its expected
message. Sign-off's functional checks (``signoff run
signoff/habu_sdu_1k.toml --only lock,design,bench,coverage,mutants``) pass
on both steppings with the base's figures: 99.5% of lines and 98.8% of
branches covered, mutants 27 of 30 and 19 of 20 in control logic on the base
stepping and 29 of 30 and 20 of 20 on stepping B. The survivors are the
base's. Three are mutants of the ill-conditioned flag, which no output of
the base stepping shows. Copies of the derivative's RTL with each of them
written in by hand stop the white-box bench of ``tests/run`` in its ``ill``
run (``ungated ill-conditioned flag ... at the stepping gate``), and
stepping B's bench catches all three in sign-off. The fourth, one clock
gate's clock inverted, is caught on the base only by the scan flush of the
layout's netlist. The figures of this section were taken on the RTL before
the derivative's first synthesis; its layouts are described below.

SRAM timing of the 1024x64 bank
-------------------------------

The figures below are read from the kit's Liberty files in
``$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib``,
``RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib``, ``_typ_1p20V_25C``
and ``_fast_1p32V_m55C``, interpolated in their tables at a clock slew of 0.14
to 0.15 ns, the top of what an SRAM clock pin may see (no clock pin may
exceed 0.15 ns at the slow corner; the SRAM clock branches are built to
0.10 ns on the flow's estimate, `Clocking`_) and output loads of 0.02 to
0.064 pF (the largest load the file allows). Clock to data is the ``cell_rise`` and ``cell_fall`` tables of
``A_DOUT`` related to ``A_CLK`` (template ``SIG2SRAM_delay_template``).

.. list-table:: Clock to data, ``A_CLK`` to ``A_DOUT``
   :header-rows: 1
   :widths: 16 28 28 28

   * - Corner
     - 1024x64, rising
     - 1024x64, falling
     - 512x64, rising (base)
   * - slow
     - 7.38 to 7.47 ns
     - 7.26 to 7.33 ns
     - 6.51 to 6.60 ns
   * - typical
     - 4.41 to 4.47 ns
     - 4.34 to 4.39 ns
     - 3.89 to 3.95 ns
   * - fast
     - 2.72 to 2.76 ns
     - 2.69 to 2.71 ns
     - 2.40 to 2.44 ns

With the 5% late derate the slow read is 7.74 to 7.84 ns. With 0.25 ns of
uncertainty that leaves at most 0.24 ns at 8.333 ns for the held register's
setup before any SRAM clock lead. The scan flop that the held registers
become (``sg13g2_sdfrbpq_1``) needs 0.32 ns of setup on ``D`` at its
smallest slews in ``sg13g2_stdcell_slow_1p08V_125C.lib``, so the read closes
only with the lead of the SRAM clock over the held sets' clock that the base
already builds (`Clocking`_; 0.592 to 0.633 ns at the slow corner on the
derivative's layout of commit 51edbe8, `Layout figures of the derivative`_).
At 7.142 ns the read alone exceeds the period, so there is no
140 MHz grade of the derivative.

Setup and hold of the inputs are the ``setup_rising`` and ``hold_rising``
tables (template ``SIG2SRAM_constraint_template``) at a clock slew of 0.14
to 0.15 ns and an input slew of 0.03 to 0.2 ns. ``A_DIN`` and ``A_BM`` are
checked only with ``A_WEN & A_MEN`` (memory-port writes), ``A_ADDR`` with
``(A_WEN | A_REN) & A_MEN`` and ``A_WEN`` and ``A_REN`` with ``A_MEN``.
Every entry of these tables is within 7 ps of the 512x64's at all three
corners.

.. list-table:: Setup and hold of the SRAM inputs (ns)
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - Pin
     - setup, slow
     - setup, typical
     - setup, fast
     - hold, slow
     - hold, typical
     - hold, fast
   * - ``A_ADDR``
     - -0.85 to -0.54
     - -0.52 to -0.28
     - -0.33 to -0.13
     - 0.65 to 0.96
     - 0.38 to 0.62
     - 0.24 to 0.44
   * - ``A_DIN``, ``A_BM``
     - -0.96 to -0.69
     - -0.54 to -0.32
     - -0.31 to -0.13
     - 0.79 to 1.07
     - 0.43 to 0.65
     - 0.23 to 0.42
   * - ``A_MEN``
     - 0.21 to 0.50
     - 0.10 to 0.34
     - 0.04 to 0.25
     - 0.32 to 0.49
     - 0.19 to 0.35
     - 0.12 to 0.28
   * - ``A_WEN``
     - 0.20 to 0.49
     - 0.09 to 0.34
     - 0.04 to 0.25
     - 0.31 to 0.48
     - 0.19 to 0.35
     - 0.12 to 0.28
   * - ``A_REN``
     - -0.18 to 0.18
     - -0.14 to 0.15
     - -0.10 to 0.13
     - 0.35 to 0.52
     - 0.20 to 0.37
     - 0.12 to 0.29

A read costs 91.83 pJ at the typical corner, the ``rise_power`` of
``A_CLK``'s ``internal_power`` group with ``when : "A_MEN & !A_WEN & A_REN"``
in ``RM_IHPSG13_1P_1024x64_c2_bm_bist_typ_1p20V_25C.lib``, against 68.90 pJ
for the 512x64 (a write: 110.92 against 80.02 pJ). With 8 reads a ray at the
bench's 2.496 M rays/s that is about 0.46 mW more than the base's bank reads.
These figures are the Liberty's, not measured on a layout of the derivative.

Floorplan and outline of the derivative
---------------------------------------

The derivative is built by the base's rules, ``make DESIGN=habu_sdu_1k``,
into ``build/habu_sdu_1k``, with ``flow/habu_sdu_1k/config.mk`` (the base's
configuration with the settings below) and its own floorplan script,
``flow/habu_sdu_1k/floorplan.tcl``. The scripts that both read find the
banks by ``BANK_MASTER`` and ``BANK_COUNT``; where the derivative's plan
differs, a setting of the flow configuration names it, and the base keeps
its value.

Outline. As the base's: twice as wide as tall, with the final standard
cells at 52% of the core less the SRAM footprints (four 1024x64 and G:
1,105,273 um2). ``FINAL_CELL_AREA`` is 610,000 um2 (release 1.5's routed
base held 620,888 um2, and the derivative has four banks' address, data and
hold buffers fewer), which gives a die of 2162.16 x 1081.08 um (2,337,468
um2, 7.3% under release 1.5's 2,520,731 um2; the plan's target is 5% under,
at most 2,394,700 um2) and a core of 2131.20 x 1065.96 um at (15.36, 7.56).

.. list-table:: Floorplan of the derivative
   :header-rows: 1
   :widths: 24 76

   * - Item
     - Place
   * - banks
     - B0 (R0, pins south) above B1 (MX, pins north) against the west core
       edge, B2 above B3 against the east, pushed north; each pair's pin
       edges face one channel of 32 rows (120.96 um), sized for the two
       strips of held sets along its pin edges (11 capture rows each, from
       ``flow/floorplan/capture_rows.tcl``) and 8 rows of buses
   * - rows below the columns
     - 268.34 um (71 rows); no bank
   * - G
     - at the core's south edge below the west column, against the band,
       mirrored (MX) so that its pins face north into a street of 38 rows
       between it and B1
   * - centre band
     - 561.92 um wide, full height: lane and solver
   * - input stage
     - a region over the rows below the west column, west of G and above
       G's capture rows (``INPUT_STAGE_ROWS = below_west_column``)
   * - output stage, register block, AXI slave, coefficients
     - regions over the rows below the east column, in that order from the
       band (``REGISTER_BLOCK_ROWS = below_east_column``)
   * - pins
     - the base's edges; ``ray_*`` and ``res_*`` beside the lower two fifths
       of the rows below the columns, ``smp_in`` and ``smp_out`` beside the
       upper three fifths (``SAMPLE_PINS = below_columns``), so that the
       pass-through's middle hop runs through the rows below the columns
   * - power grid, spares
     - the base's scripts on this floorplan: TopMetal1 straps over the
       block, Metal5 straps to the SRAMs' Metal4 pins and the rails; spare
       clusters on a grid within 100 um of every logic cell

The pass-through's route was chosen by global route. With its pins facing
the channels, as in the base, the router left 335 tracks of overflow after
its last repair, all in the channels, where the held-set buses are twice
the base's; with the pins beside the rows below the columns it left 2. The
first placements (``runs/036_habu_sdu_1k_first_pass.rst``) also moved the
input and output stages: left free, lane and solver cells filled the
36-row street above G (9.2% of their area outside the band), and the
output stage took 12,400 um2 of the band (63.4% dense at placement); at
the east end of the rows below the east column it drew the lane slots' tag
registers 700 um east.

Clock tree of the derivative
----------------------------

The base's tree (``flow/clock/clock_top.tcl``, ``flow/clock/sram_clock.tcl``)
on this floorplan, with the upper levels placed from it. Level 1 is the root
at the band's centre. Level 2 is one buffer for the band at the root and one
for each column at its inner edge, at the mean height of the column's two
regions (``CLOCK_TOP_COLUMN_Y = regions``; the base: at the root's height).
Level 3 is one buffer for each band quadrant at its registers' centre and
one for each column region (its channel, its rows below) at the column's
outer end (``CLOCK_TOP_COLUMN_REGION_X = outer``). The router takes a
column's level-2 net over the banks on Metal5 and down the strip between
the column and the die edge on Metal4, so with level 3 at the regions'
centres the net doubled back and reached 2,076 um, and the level-3 buffers
on it saw 0.19 to 0.21 ns of slew at the slow corner. No SRAM clock taps a
net of the two upper levels. The SRAM clocks are built 0.6 ns before their
capture registers, as in the base.

On the layout of commit 51edbe8 the builder's ``sg13g2_buf_8`` below the
band's level-2 buffer drove three of the band's quadrant buffers, and two
copies of it drive the north-west and south-west quadrants' buffers alone;
the builder's ``sg13g2_buf_16`` below the east column's level-2 buffer drove
both of the column's region buffers, and a copy of it drives the upper
channel's buffer alone. A leaf buffer of slot 1's gated branch
(``u_lane_0.g_slot[1].u_slot_gate``), 259 um from its driver, hangs on that
driver's sibling, 14 um away (clock tree log, ``4_1_cts.log``). The routed
balance's first round puts in 19 delay buffers (13 ``sg13g2_buf_1``, four
``sg13g2_buf_2`` and two ``sg13g2_buf_4``): nine below the solver's clock
gates, one ahead of another of them, six in the band's quadrants and three
in the columns' streets. Its second round puts in two more below the
solver's clock gates, and its slew repair steps a leaf buffer of slot 1's
gated branch from ``sg13g2_buf_8`` down to ``sg13g2_buf_4`` (0.144 to
0.139 ns at its input). Every detailed route of the post-route rounds
ends with no violation (routing log, ``5_2_route.log``). On the layout of
commit 1541eb7 two copies of the band's ``sg13g2_buf_16`` drove quadrant
buffers, and the first round put in eight delay buffers.

At placement, before the tree, the read is timed with that lead as the SRAM
clock pins' latency (``scripts/placed_timing.tcl``, ``SRAM_CLOCK_LEAD =
0.6``): the slow corner with the functional constraints' uncertainty and 5%
derates, scan flops and clock gates in, and the flow's wire estimate.

Layout figures of the derivative
--------------------------------

From the layouts of commit 51edbe8: the flow's logs, ``make DESIGN=habu_sdu_1k
clock_report`` (``build/habu_sdu_1k/flow/reports/clock_slow.txt``; its
script on stepping B's layout gives the same skew),
``scripts/utilization.tcl``, ``scripts/check_floorplan.tcl``,
``scripts/route_demand.tcl``, ``eco_edits.txt`` of stepping B, sign-off's
recorded runs (``signoff run
signoff/habu_sdu_1k.toml --record``, and ``-D variant=b``, with the checks
size, bench, placement, routing, slack, power, exceptions, sdc and
constrained, all of which pass) and its release runs
(``runs/039_release_1_8.rst``):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Base stepping
     - Stepping B
   * - setup, slow, 8.333 ns; hold, fast (recorded runs)
     - +0.474 ns; +0.086 ns
     - +0.473 ns; +0.087 ns
   * - skew at the registers, slow (project's report; sign-off)
     - 0.114 ns; 0.134 ns
     - 0.114 ns; 0.134 ns
   * - largest clock-pin slew, slow (project's report)
     - 0.134 ns, no pin over 0.15 ns
     - the base's tree
   * - SRAM clocks before their capture registers, slow
     - 0.592 to 0.633 ns
     - the same
   * - cells, routed; utilization; centre band
     - 608,472 um2 (36,663 cells); 52.2%; 62.2%
     - the same cells, rewired
   * - spare clusters; their share of the cell area
     - 76; 2.24%
     - the same
   * - stepping B's edit
     - --
     - 11 spare gates (one of them a tie-high), 1 spare flop
   * - sign-off's windowed power, 120 MHz (recorded runs)
     - 25.740 mW
     - 25.741 mW
   * - hand-off power, 120 MHz (section 13's measure)
     - 27.561 mW
     - 27.562 mW
   * - static IR drop, VDD and VSS (release runs)
     - 0.168%, 0.163%
     - the same
   * - overflow after the last global-route repair
     - 1 track
     - --

The recorded runs' setup slack is 0.474 ns; the base's 120 MHz grade has
1.397 ns on its layout of commit 5d090ee. Sign-off's windowed power is
1.02 mW under that of the base of commit 5d090ee at 120 MHz (26.764 mW,
recorded run). Release 1.7's layouts (commit 1541eb7,
``runs/038_release_1_7.rst``) had 0.214 ns of setup slack and drew
27.389 mW by the hand-off measure, release 1.6's (commit 4c19b09,
``runs/037_release_1_6.rst``) 28.041 mW.
