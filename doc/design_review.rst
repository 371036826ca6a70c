=============
Design review
=============

The architecture of Habu-SDU was reviewed against its requirements before the
RTL was written, by working concrete cases through it and recomputing its
budgets. The table keeps each fault that was shown, with its failing case, its
severity, the fix now in the `specification <specification.rst>`_ and the test
or run that covers it. DR-1 to DR-14 come from the first review and R-1 and R-2
from a second review of the same architecture. R-3 to R-6 come from a review
of the area changes of release 1.1 (the lane's mantissa and shift, the
solver's two shared multipliers), made from the requirements and the
specification alone. R-7 to R-13 are faults of release 1.2's changes (the
clock gates, the planned trees, scan_en timed in shift and the floorplan)
that were found while those changes were made and checked, each with the test
or run that showed it. R-14 to R-23 come from two reviews of release 1.3's
RTL change (the coefficient bin selects in ``sdu_regs``, the weight selects in
``sdu_bankrd``), each made by a reviewer who had no part in the change, from
the requirements, the specification and the change alone, with a
side-by-side simulation of release 1.2 and the change; they name the layouts
of release 1.3 (RTL freeze b1bae24, flow of commit 4133f33, stepping B's ECO
of commit c945c10). DR-15 to DR-23 come from the review of the plan for the
140 MHz speed grade (release 1.4), and R-24 to R-31 from the review of
release 1.4's RTL change (the solver's stages rebalanced, the register
block's coefficient read in its decode stage), made by a reviewer who had no
part in the change, from the requirements, the specification and the change,
with proofs of each rewritten expression against release 1.3's and a
side-by-side simulation of the two solvers; they name the layouts of release
1.4 (RTL freeze aec992f, flow of commit 7b4f075), run 30 in
``runs/README.rst``. DR-24 to DR-31 come from the review of the plan for
release 1.5's power recovery, and R-32 to R-42 from the review of release
1.5's RTL change (the held sets), made before the RTL was written by a
reviewer who had no part in the change, from the requirements, the
specification, the interface, the RTL of release 1.4 and a description of
the change; it worked the bank schedule at one and two lanes, the memory
port's read-back, a slot's hand-over, reset and ``CTRL.ENABLE`` cleared in
mid-ray, scan and clock gating and stepping B's patch through cycle by
cycle, and ran no flow. They name release 1.5's layouts (run 34). DR-32 to
DR-38 come from the review of the plan for release 1.6's four-bank
derivative, which read the plan, the specification, the bank and top RTL,
the bench, the floorplan and clock scripts and the SRAMs' Liberty and LEF,
and ran no flow; they name the derivative's layouts of commit 4c19b09. The state
is *passed* where the covering test or run was made and passed, and *open*
where the fault stands.

Bench runs are the ``+test=`` runs of ``tb/habu_sdu_tb.sv``, and model tests
are in ``model/test_model.py``. All eleven bench runs pass in sign-off's bench
check for both steppings. Rows DR-1 to R-6 name the layouts of release 1.1,
commit 42d0bd4, unless a row names release 1.0 (the routed base of commit
849820e); the release runs of both steppings on the layouts of 42d0bd4
(``signoff run --release``) gave ``SIGNOFF PASS`` with nothing open (run 16
in ``runs/README.rst``, ``runs/015_release_1_1.rst``), and the project's own
checks (``make final-checks``) passed there. Rows R-7 to R-13 name the
layouts of release 1.2, commit 11587af, whose recorded sign-off runs passed
every check but the die-area goal that the lock then held (run 20,
``runs/018_release_1_2_layout.rst``), and whose release runs, once the goal
had moved to release 1.2's outline, gave ``SIGNOFF PASS`` with nothing open
(run 24, ``runs/019_release_1_2.rst``); there ``make final-checks`` fails on
the band density of R-11, and its other checks pass. Release 1.3 closes R-11
(``runs/021_band_attempts.rst``, ``runs/022_release_1_3_layout.rst``).

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 27 22 8

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - DR-1
     - One lane, continuous input, ``res_ready`` high. Slot A's next ray is
       accepted up to 8 cycles before its start while slot A's old ray and
       slot B's ray still need result entries, three rays against a FIFO of
       two. Counting the new ray cuts throughput to 2.14 M rays/s or less, and
       not counting it loses a result when ``res_ready`` falls.
     - serious
     - Result FIFO of 3 x ``NUM_LANES`` entries. A ray holds a credit from
       acceptance until its result leaves, and the new ray is counted.
     - bench ``workload`` (48 cycles a ray a lane, 2.496 M rays/s
       measured), bench ``stalls`` (long ``res_ready`` low periods, no loss,
       order kept)
     - passed
   * - DR-2
     - Ray R1's final update is written at the end of cycle 95 of its slot and
       ray R3 needs that slot's estimates for bin 0 in cycle 96. Through one
       enable, stepping B's gating either blocks R3's start load or misses
       R1's result, and a result multiplexer would exceed the 30-gate budget.
     - serious
     - One update-enable net a slot, from one gate, written only by the
       solver. The result is read from the slot registers after the final
       update, bin 0 of a first window takes the start register, and the start
       load joins after the update-enable gate.
     - bench ``ill``: an ill-conditioned final iteration followed at once by a
       new ray in the same slot, with the expectations of both steppings
     - passed
   * - DR-3
     - Coefficients in log2 units make :math:`\partial S / \partial t =
       -\ln 2 \cdot G`. Without the factor each step is 0.69 of the
       Gauss-Newton step. From a start 0.5 cm and 2 mg/cm\ :sup:`2` off the
       solution, three such steps leave 14 to 192 LSB of error, against at
       most 0.02 LSB with the true step.
     - serious
     - :math:`\ln 2` folded into the reciprocal table, which holds
       :math:`\log_2 e / x`.
     - model ``test_reference_converges_quadratically``,
       ``test_ln2_factor_needed``, ``test_step_scale_matches_gauss_newton``,
       ``test_accuracy_against_reference``
     - passed
   * - DR-4
     - Two lanes. An input gap idles lane 1, its clock gate stops its bin
       sequencer at any phase, and it wakes in phase with lane 0. Both lanes
       then read one single-port bank in the same cycle and hand the solver
       two solves at once. With one lane, admission waits on a stopped
       counter.
     - serious
     - One free-running window counter in ``sdu_input`` on the ungated clock,
       lane *l* at an offset of 8\ *l* cycles. Clock gates stop datapaths only.
     - bench ``gaps``: lanes idle and wake, with assertions on the window
       phase, one request a bank a cycle and one hand-off a cycle
     - passed
   * - DR-5
     - A read-only ``STATUS`` has no write strobe, and a constant reserved bit
       leaves no read select at its position. Building both decodes from spare
       cells takes about 34 gates, over the 30 allowed. A sticky flop on
       ``clk_cfg`` misses one-cycle ``clk_core`` events.
     - serious
     - ``STATUS`` has write-one-to-clear bits 8 and 9 in the base, so its write
       strobe and read select exist in the ``clk_core`` domain beside a spare
       cluster with ``clk_core`` flops. The edit as built uses 11 gates and
       1 flop at one lane on the base of release 1.1 (10 and 1 on release
       1.0's).
     - the edit record of ``eco/stepping_b.tcl`` (11 gates and 1 flop),
       ``make eco-equivalence`` (equivalent to the stepping-B RTL), bench
       ``ill`` of stepping B (sticky bit)
     - passed
   * - DR-6
     - Core 2.19 mm x 1.10 mm. The spine between the columns is about
       0.51 mm\ :sup:`2` and the lanes and solver need about 0.42 mm\ :sup:`2`
       of cells, about 82%, far above a routable density.
     - serious
     - The lanes and solver take the full-height centre band, and
       ``sdu_regs``, ``sdu_axil`` and ``sdu_output`` move under the east
       column. The band is held to 65% and the outline is derived from the
       measured cell area. In release 1.1 the grid SRAM moved below the west
       column so that the band holds lane, solver and register block under
       65%. The band as built is 614.72 um wide.
     - ``scripts/utilization.tcl``: centre band 62.7% routed (release 1.0:
       64.2%). Last global route: 181 tracks over on 138 gcell edges, none
       short of real tracks, and no detailed-routing violation
       (``runs/012_floorplan_1_1.rst``).
     - passed
   * - DR-7
     - West column with the grid SRAM: 4 x 191.34 um of banks, two 80 um
       channels, 118.78 um of grid SRAM and 40 um of its pin rows take
       1,084 um of the 1,096 um core height, leaving 12 um for the gap between
       the pairs, the edge clearance and the input stage.
     - serious
     - Column budget in the specification, channels of at least 80 um.
       Release 1.0 had 27-row channels and the grid SRAM at the south end of
       the centre band. Release 1.1 has 23-row channels (86.94 um) and the
       grid SRAM below the west column, with ``sdu_input`` beside it in the
       same rows, so the column and G share the height without stacking
       G's pin rows on the column.
     - geometry checks of the floorplan script (channels 86.94 um, gaps
       10.44 um, 141.30 um of rows under each column),
       ``scripts/check_floorplan.tcl`` on the routed base, global route as in
       DR-6
     - passed
   * - DR-8
     - Sign-off counts the SRAMs in its utilization, (0.6 + 1.25) / 2.40 = 77%
       for the planned core. Sizing the core to 52% of that figure gives
       3.56 mm\ :sup:`2` at 26% cell density, a different floorplan.
     - serious
     - Utilization is standard-cell area over the core area less the SRAM
       footprints, measured by the project's own script. The outline is set
       by ``DIE_AREA`` and ``CORE_AREA``.
     - ``scripts/utilization.tcl``: 52.3% on the routed base, 77.3% counted
       as sign-off counts it (release 1.0: 52.6% and 74.9%). It fails on the faults ``cells_removed``
       (26.3%) and ``band_crowded`` (band at 99.6%) of
       ``tests/cases/floorplan_faults.tcl``.
     - passed
   * - DR-9
     - The leading-zero count of a 24-bit signal runs from 0 to 24, and a 4-bit
       grid index wraps dark rays onto the air row.
     - minor
     - Count saturated at 15.
     - model ``test_coarse_log2_saturates``, bench ``edge`` (signals of 0 and
       full scale)
     - passed
   * - DR-10
     - A registered ``ray_ready`` with a skid register can take a ray after
       its admission window has closed, for a latency of about 120 cycles.
     - minor
     - ``ray_ready`` computed from the schedule, high only from *T* - 8 to
       *T* - 4.
     - bench ``workload`` latency scoreboard (``FIGURE max_latency_cycles``
       at most 110, 105 measured), bench ``stalls``
     - passed
   * - DR-11
     - ``clk_cfg`` comes from a divider outside the block and can arrive
       before or after ``clk_core`` at the pins.
     - minor
     - The integration notes allow 0.3 ns either way. The constraints add it
       to the uncertainty between the two clocks (0.55 ns setup, 0.35 ns
       hold). A source latency range on ``clk_cfg`` would also charge every
       path inside ``clk_cfg`` 0.6 ns of hold, because the timer gives source
       latency no common-path credit.
     - sign-off setup and hold in ``func`` at the slow, typical and fast
       corners: worst setup +0.799 ns, worst hold +0.071 ns (a path from
       ``clk_core`` to ``clk_cfg``)
     - passed
   * - DR-12
     - The SRAM inputs need 0.34 to 0.41 ns of hold at the fast corner on
       about 1,200 pins.
     - minor
     - SRAMs clocked from earlier tree nets. The lead is 0.26 to 0.32 ns at
       the slow corner but 0.09 to 0.15 ns at the fast corner, so hold repair
       covers the rest there.
     - ``scripts/clock_report.tcl`` (leads), sign-off hold at the fast corner
       (+0.076 ns on the worst SRAM data input)
     - passed
   * - DR-13
     - The SRAM read leaves about 0.66 ns, not 1 ns, at the slowest read arc
       with derate and scan-flop setup.
     - minor
     - Capture registers at the SRAM pins with no logic between, early SRAM
       clock.
     - sign-off setup at the slow corner: the worst path is an SRAM read
       into its capture register, +0.799 ns
     - passed
   * - DR-14
     - Nets that only stepping B uses can be removed or merged by synthesis,
       and a sticky flop on a gated tree misses events.
     - minor
     - Those nets are kept through synthesis, and the spare flop is on the
       ungated ``clk_core`` tree. Two were not kept as planned. Synthesis
       removed the FIFO's raw ill-conditioned bit, and the edit takes the flag
       from the head register of result bit 32 instead. ``result_left`` lost
       its name, and the edit finds it by its inputs.
     - ``make eco`` (finds every signal that it needs),
       ``make eco-equivalence`` and sign-off's equivalence check of stepping B
     - passed
   * - DR-15
     - Loop stages chosen by logic depth miss the derate and skew: a stage
       holds about 5.7 ns of logic and wire at 7.142 ns, and release 1.3's
       worst path (``stage_valid[14]`` to ``num_w_b_s10[30]``) would not have
       been rebalanced.
     - serious
     - The solver's stages were chosen by their slack at 7.142 ns on release
       1.3's layout: the multiplier stages (-0.53 ns, from the operand
       selects), stage 8 (-0.43 ns) and stage 16 (-0.32 ns). The operand
       selects moved into the stage before each multiply; stage 8's
       normalizer and stage 16's saturation were made shallower. No stage
       was added. The lane's stages 0, 5, 6 and 7, also under
       +1.3 ns on release 1.3, were left to synthesis at 7.142 ns, which
       closes them (stage 7 +0.453 ns); that departs from "every loop stage".
     - ``runs/024_feasibility_140.rst`` (failing endpoints by loop stage);
       140 MHz sign-off (run 30): setup +0.168 ns, solver stages 8 to 15 at
       +0.43 ns or more (``runs/025_release_1_4_layout.rst``)
     - passed
   * - DR-16
     - The coefficient selects' round trip from the lane's ``coef_bin`` to
       the register block and back had -0.39 ns at 7.142 ns on release 1.3's
       layout, and no loop work touches it.
     - serious
     - Measured first. Synthesized for 7.142 ns the round trip is met at
       placement and +0.60 ns routed; the pipelined select (``coef_bin`` two
       bins ahead, 64 registers a lane in the register block) was built,
       passed the bench with its phase assertions, and put the band at 65.3%
       because the register block's box lies in the band. It is not kept
       (``runs/025_attempts/rtl_coef_select_pipelined.patch``).
     - bench runs with the RTL assertion on ``coef_bin``'s phase; the round
       trip's slack in the 140 MHz sign-off: +0.496 ns (run 30)
     - passed
   * - DR-17
     - The centre band had about 1,950 um2 of room, and synthesis at
       7.142 ns grows lane and solver.
     - serious
     - The band's budget was taken at the first 7.142 ns synthesis (422,982
       um2 of cells at 65%); release 1.3's RTL then filled 63.8% placed and
       65.7% routed, and 52.7% utilization. The solver's rebalance gives
       5,800 um2 back, and release 1.3's outline and pins stay.
     - band and utilization at the first 7.142 ns placement
       (``runs/024_feasibility_140.rst``) and routed: 64.5% and 51.9%
       (``make final-checks``, run 30)
     - passed
   * - DR-18
     - A two-cycle SRAM read would break the memory port's readback and hold
       unless the port's latency and the exception both change.
     - serious
     - The SRAM clock lead is chosen instead: each SRAM is clocked about
       0.6 ns before its capture registers at the slow corner
       (``flow/clock/sram_clock.tcl``). The memory port keeps its fixed
       two-cycle read, and no exception is written.
     - bench ``axi`` runs (readback of every memory) in both grades; SRAM
       reads in the 140 MHz sign-off, +0.163 ns at the worst bank (B1);
       hold at the fast corner +0.084 ns (run 30)
     - passed
   * - DR-19
     - One layout against two limits files needs two clock setups: a
       140 MHz configuration on the 8.333 ns design file measures throughput
       and power at 120 MHz, and the common constraints held a fixed
       ``set_max_delay 8.333``.
     - serious
     - Four design files, each with both clocks; the ``func`` SDC takes
       clk_core's period from the mode's ``CLK_CORE_PERIOD`` and derives
       clk_cfg and the ``rst_n`` bound (``constraints/habu_sdu_period.tcl``).
     - ``signoff run`` of all four configurations with ``--record``, lock,
       design, bench and sdc checks among them (run 30)
     - passed
   * - DR-20
     - The power budgets of the two grades disagreed.
     - minor
     - 22.5 mW at 120 MHz and 26.25 mW at 140 MHz.
     - sign-off power at the bench workload: 21.30 mW and 24.85 mW, stepping
       B 21.31 mW and 24.86 mW (run 30)
     - passed
   * - DR-21
     - The SRAM read figure of the plan was release 1.2's.
     - minor
     - Release 1.3's was measured first: the worst read, bank B7, -0.155 ns
       at 7.142 ns with a lead of 0.24 ns.
     - ``runs/024_feasibility_140.rst``
     - passed
   * - DR-22
     - A 0.6 ns slow-corner lead is only about 0.2 to 0.26 ns at the fast
       corner, under the SRAM inputs' hold, so hold cells stay.
     - minor
     - Hold cells stay and are counted with the repair buffers and in the
       band.
     - 3,408 repair buffers, 455 of them from hold repair
       (``tools/repair_buffers.tcl``); hold +0.084 ns (run 30)
     - passed
   * - DR-23
     - ``res_ready`` runs about 800 um to the output stage and the credit
       count; -0.46 ns at 7.142 ns on release 1.3's layout.
     - minor
     - Shown met rather than registered: the port budget is kept and the
       path closes once synthesis aims at 7.142 ns.
     - ``res_ready``'s worst path in the 140 MHz sign-off: +0.199 ns (run 30)
     - passed
   * - R-1
     - Stepping B holds the estimates of an ill-conditioned iteration, but
       clamp flags taken from the solver's output still report the clamp of
       the step that it discarded. The channel 511 rays show it, since the
       base clamps both estimates on them.
     - serious
     - Each slot's clamp flags are stored under the same update enable as its
       estimates and clear when the start estimate loads, so the hold covers
       them without more gates.
     - model ``test_ill_rays_stepping_b``, bench ``ill`` and ``clamp`` of
       stepping B, ``make eco-equivalence``
     - passed
   * - R-2
     - The requirements give the ill-conditioned flag to stepping B, but a
       base that drives ``res_data[32]`` from the slot flag reports it.
     - serious
     - ``res_data[32]`` passes one kit AND gate whose other input is the
       stepping tie net, which is tie-low in the base and also drives
       ``ID.STEPPING`` bit 0. Stepping B's edit moves the net to a tie-high,
       counted in its budget. The base still computes the flag for the gate.
     - model ``test_ill_rays_base``, bench ``ill`` in the base, bench ``axi``
       (``ID`` read), bench ``ill`` of stepping B, ``make eco-equivalence``,
       and in ``tests/run`` the bench's check of the ungated flag under
       ``HABU_WHITEBOX_CHECKS``
     - passed
   * - R-3
     - The solver's shared multipliers are 19 x 19 signed, and 36 bits of
       each product are kept. For the numerator and step products bit 35 is
       a sign bit, for the determinant products a magnitude bit. With
       ``n00`` = ``n11`` = 262,143 and ``n01`` = ``n10`` = 0, ``det_a`` is
       68,718,952,449; read as signed it is -524,287, the range flag is set
       and the step takes the wrong sign. The project's coefficients never
       reach a determinant product of :math:`2^{35}` (the iodine column of the
       Jacobian is far smaller), so the top-level bench cannot show it.
     - serious
     - The determinant products are unsigned 36-bit values and zero-extended
       in stage 10; every unsigned operand (``n00`` to ``n11``, ``rcp``) is
       zero-extended to 19 bits. The specification states both.
     - ``tests/run solver``: unit bench of the solver against the model,
       3,082 vectors with one and two lanes, 21 directed ones with a
       determinant product of :math:`2^{35}` or more; the same bench fails
       on a copy whose stage 10 sign-extends them
       (``tests/cases/solver_fault_det_sign.patch``)
     - passed
   * - R-4
     - Stages 10 and 11 read stage 8's registers two and three cycles after
       a solve enters. If those registers were clocked whenever a solve is in
       the solver, they would take the next window's partial sums before
       stage 11 reads them.
     - minor
     - Stage 8's registers load only in the cycle in which a solve enters;
       each product register set belongs to the stage that loads it. Two RTL
       assertions check that the multipliers serve one stage a cycle and
       that no solve enters while stage 8 is still read.
     - ``tests/run faults`` (hand-offs every second and every fourth cycle
       trip each assertion), ``tests/run solver`` with one and two lanes
     - passed
   * - R-5
     - The specification still gave release 1.0's netlist, freeze commit and
       layout as current.
     - minor
     - The specification names the layouts that its figures come from.
     - this revision of ``doc/specification.rst``
     - passed
   * - R-6
     - The accuracy limits hold for the test's set (seed 1); seed 8 reaches
       25.33 LSB of iodine, over the 24 LSB limit, in both release 1.0 and
       1.1. The 19-bit Jacobian operand's share of the error is not shown
       apart from the mantissa's.
     - minor
     - The specification gives the limits as the test set's and the other
       seeds' figures as measured, not as a bound. The run record gives the
       widths tried one at a time.
     - ``model/accuracy_sets.py``, ``runs/011_area_recovery.rst``
     - passed
   * - R-7
     - A gated register with a reset, with the reset low from time zero: a
       two-state simulation sees no reset edge, and the closed gate gives no
       clock edge, so the register keeps its start value (``WATER_MAX`` read
       0 after reset in Verilator, ``MU_W`` random values in the random
       start).
     - major
     - The gates of registers with a reset take ``scan_en`` or the inverted
       reset as test enable, so they are open during reset.
     - ``tests/run verilator fourstate`` (reset runs, 44 of 44 pass)
     - passed
   * - R-8
     - Gating the result FIFO's head, ``RESULT_COUNT`` or the AXI holding
       registers would put ``res_ready`` or an AXI valid input onto a clock
       gate, whose clock runs ahead of the registers, in the same cycle.
     - minor
     - Those registers stay on the ungated clock; every gate's enable comes
       from registers. The FIFO body entries load whenever a result comes in
       at the write pointer, which needs no ``res_ready``.
     - sign-off's slack and clocks checks, run 20 (port skew at most
       0.076 ns)
     - passed
   * - R-9
     - With ``scan_en`` no longer held at 1 in ``shift``, ``rst_n`` reaches
       every reset pin through the synchronizers' bypass, and sign-off's
       crossing check lists 912 unlisted crossings there.
     - minor
     - A crossing entry of scheme other for ``rst_n`` in ``shift``, with the
       reason; the specification says that the tester holds ``rst_n`` high
       while it shifts and captures.
     - sign-off's crossings check, run 20
     - passed
   * - R-10
     - Moving the whole register block under the east column would move
       the coefficient registers too, whose 512 outputs feed the lane's
       multiplexers, and put 1,024 wires across the band's edge.
     - major
     - The region takes the register block less its coefficient registers,
       their gates and write decode, found by query; those stay with the
       lane.
     - ``scripts/band_share.tcl`` (1.37% of lane and solver outside the
       band), run 20
     - passed
   * - R-11
     - At 52% of release 1.2's cell area the band is 600 um wide; lane,
       solver and coefficient registers with at most 2% of lane and solver
       outside need 66% of it, over the plan's 65%.
     - major
     - Release 1.3: the coefficient registers move out of the band with the
       bin selects and read-back beside them, into the rows below the east
       column, and the register block takes the band's rows beside those;
       each bank pair selects the lane's weight half word itself, so that
       the lane's 16-to-1 weight select leaves the band too
       (``runs/021_band_attempts.rst``). Release 1.2 measured 66.1% routed.
     - ``scripts/utilization.tcl`` in ``make final-checks``: 64.7% routed on
       release 1.3's base (run 26)
     - passed
   * - R-12
     - A global route with the test ports under G and a street of four rows:
       G's read and write data, the scan chains' ends and ``scan_en`` leave
       through the street's east end, about 105 tracks against 95.
     - minor
     - Five rows of street, and the test ports under the band's west end.
     - five placements of the floorplan, ``runs/018_release_1_2_layout.rst``
       (15 to 40 tracks of overflow left, none at the street)
     - passed
   * - R-13
     - Sign-off's mutant 8 of the gated RTL, the clock of one coefficient
       byte's gate inverted, survives the bench: the byte loads half a
       cycle early with the same data while the engine is idle.
     - minor
     - The scan flush gains a fault that inverts one gate's clock.
     - ``make scan-flush FAULT=gate_clock_inverted`` fails on 2 of 8 chains
     - passed
   * - R-14
     - The coefficient bin of the lane (``coef_bin``) is issued a cycle
       ahead; a wrong reset value or offset gives no port difference, since
       MU resets to 0 and the lane clock is off after reset.
     - minor
     - An assertion in the lane holds ``coef_bin`` at phase + 1 in every
       cycle after reset.
     - ``tests/run`` (46 of 46 pass); the review's side-by-side runs (0
       mismatches, one and two lanes) and its copies with the reset value
       and the offset changed, which the assertion caught
     - passed
   * - R-15
     - A coefficient written while idle must reach the operand and stage 5
       registers as in release 1.2; a MU or bank write during traffic, and a
       MU read during traffic, must not disturb what the lane sees.
     - minor
     - None needed: writes to MU and the memories are refused while the
       engine runs, and the read-back has its own select on the access
       address.
     - bench ``axi``, ``workload``, ``stalls``; the review's runs with forced
       writes during traffic (0 mismatches)
     - passed
   * - R-16
     - The selects now close single-cycle round trips: lane's bin register to
       the coefficient group in the rows below the east column and back to
       the lane's operand and stage 5 registers, and lane's weight bin to the
       four bank pairs and back to the weight register.
     - minor
     - Both bins are registered a cycle ahead, so each trip starts at a
       register.
     - sign-off setup on release 1.3's base: +0.658 ns worst; on these paths
       +0.80 to +0.93 ns (coefficients) and +1.74 ns (weights) with
       sign-off's slow extraction (run 26)
     - passed
   * - R-17
     - ``coef_bin[0]`` and ``weight_index[2:0]`` equal or invert bits of the
       window counter from reset on, and lane 1's equal lane 0's; synthesis
       that joins such registers would take them from the input stage.
     - minor
     - ``tools/synth.tcl`` keeps every register (as for the rest of the
       design).
     - the synthesized netlist holds ``u_lane_0.coef_bin[0..3]`` and
       ``u_lane_0.weight_index[0..3]``; sign-off's ``rtl`` and ``equiv``
       checks pass (run 26)
     - passed
   * - R-18
     - The lane's assertions check only its own bins against its phase; a
       fault in a pair's side or half decode, the lane index of a pair or the
       slicing of the weight words stays unseen by them.
     - minor
     - A check at the top compares each lane's OR of the four words with
       the half word of its weight bin among all eight capture registers, as
       the lane selected it in release 1.2.
     - ``tests/run``; a copy with the side and half swapped fails 22 of 22
       Verilator runs on that check
     - passed
   * - R-19
     - Faults of the two-lane slicing (a pair taking lane 0's bin for both
       lanes, the weight words of the lanes swapped) show only with
       ``NUM_LANES = 2``.
     - minor
     - None in the repository: the bench builds one lane, as the product
       does.
     - the review's two-lane side-by-side runs (0 mismatches; both faults
       caught there); no two-lane bench run is kept
     - open
   * - R-20
     - The weight bin's reset value reaches the weight register only with
       ``scan_en`` high after reset.
     - minor
     - The lane's assertion holds ``weight_index`` at phase - 4 in every
       cycle after reset.
     - ``tests/run`` (four-state reset runs); the review's run with
       ``scan_en`` high at reset
     - passed
   * - R-21
     - Stepping B must still find and edit its nets in a base built from the
       changed RTL, with its budget.
     - minor
     - ``eco/stepping_b.patch`` applies with line offsets; the ECO places the
       ``result_left`` gate beside the output stage (commit c945c10), where
       first it went halfway to ``res_ready``'s port buffer and left 0.548 ns
       of setup.
     - ``make eco`` (11 gates, 1 flop), ``make eco-equivalence``, ``make
       eco-compare``, sign-off of stepping B (run 26)
     - passed
   * - R-22
     - The weight words toggle while the engine is busy (about 20 bits a
       cycle against 14 of release 1.2's capture bus at the lane), and the
       coefficient selects drive 64 longer wires.
     - minor
     - None.
     - sign-off power at the bench workload: 21.46 mW base, 21.47 mW
       stepping B, against 21.6 mW (run 26)
     - passed
   * - R-23
     - The specification still described the lane's read multiplexer and the
       512 coefficient wires.
     - minor
     - The specification's bank reads, logic and floorplan sections describe
       release 1.3.
     - reading of ``doc/specification.rst``
     - passed
   * - R-24
     - With the memories left unknown, the four-state reset check stopped on
       the new operand-register assertions, which compared with ``==`` and
       so failed on unknown operands, though every output stayed known.
     - serious
     - The four assertions compare with ``===`` (commit c445496).
     - ``make xcheck`` (in ``make final-checks``): XCHECK PASS in all runs
     - passed
   * - R-25
     - Stage 16's saturation term for a shift of zero decides only a step
       product of -1, which the reciprocal's least value (94,548) rules out:
       a mutant that drops it cannot be caught, and the proof that stage 16
       equals release 1.3's was a scratch check outside the repository.
     - minor
     - The term stays, so that stage 16 is exact for any product, with a
       comment that says why it cannot fire, and an assertion on the
       reciprocal's least value (R-26). A formal proof on the solver RTL
       shows that the term never changes stage 16's overflow decision while
       the reciprocal is at least 94,548.
     - ``make stage16-proof``: proved for one and two lanes, with the
       reciprocal's least value as an assumption; ``make
       stage16-proof-fault`` gives a counterexample with the bound at 1
       (``runs/027_stage16_proof.rst``)
     - passed
   * - R-26
     - The step-exponent range assertion could not fail (the field widths
       bound it) and, with the clamp of stage 15, protected nothing.
     - minor
     - Replaced by an assertion on the reciprocal's least value, on which
       stage 16's shift-of-zero term rests.
     - ``tests/run solver``: ``solver_fault_rcp_least`` halves the
       reciprocal and the unit bench stops on the assertion
     - passed
   * - R-27
     - The cases of ``make mutant-equivalence`` no longer applied to the
       moved lines.
     - minor
     - Rebased; the mutated line is unchanged.
     - ``make mutant-equivalence``: mutant 15 proved equivalent, control 20
       not proved, as expected
     - passed
   * - R-28
     - The area and endpoint scripts did not know the operand registers and
       the split residual registers.
     - minor
     - ``scripts/cell_breakdown.py`` and ``scripts/endpoint_classes.py``
       name them.
     - the breakdown of the 1.4 netlist (every register in a block)
     - passed
   * - R-29
     - The specification described stage 8's registers as read in stages 10
       and 11, and had no operand registers.
     - minor
     - The loop table, the solver table, the clock-gate table and the
       multiplier paragraph describe release 1.4.
     - reading of ``doc/specification.rst``
     - passed
   * - R-30
     - DR-16's remedy is not in the RTL.
     - minor
     - Recorded with the path's measured slack (DR-16).
     - 140 MHz sign-off, +0.496 ns (run 30)
     - passed
   * - R-31
     - The new operand registers' clock gate arrived about 0.17 ns early on
       a trial layout.
     - minor
     - The tree is balanced on the routed layout
       (``flow/clock/balance_tree.tcl``).
     - ``make clock_report``: skew at the registers 0.120 ns at the slow
       corner (run 30)
     - passed
   * - DR-24
     - The reads lever does not fit the locked die goal: 572,400 um2 of
       cells plus about 30,000 um2 of held bits is 54.6% of release 1.4's
       core less the SRAMs.
     - serious
     - The outline grows with the netlist to 52% utilization: 2230.20 x
       1115.10 um (2,486,896 um2), four rows taller than release 1.4's; the
       die goal stays pending until the lock moves (``signoff/pending``).
     - Floorplan of release 1.5 (``runs/030_release_1_5_layout.rst``):
       netlist 556,050 um2 with scan, routed utilization and die area in the
       recorded runs (run 34)
     - open until the die goal moves
   * - DR-25
     - The levers as first named could not reach a 1.2 to 1.45 mW recovery;
       the sample pipe cannot be gated.
     - serious
     - The split of the baseline came first (``runs/029_power_recovery.rst``);
       the sample pipe and the port-enabled registers are struck; the levers
       chosen are the held sets, the register block's read value and
       coefficient word, and the routed tree's leaves made smaller.
     - ``make handoff-power``: release 1.4 30.747 / 35.872 mW, release 1.5
       in ``runs/power.csv`` (run 34)
     - passed
   * - DR-26
     - No listed remedy met 23 tracks of overflow with 0.15 ns of skew in
       release 1.4's outline.
     - serious
     - The outline grew for the held sets, and its four new rows went to the
       street under G (9 rows, was 5); no Metal5 branch over G was needed.
       The held sets' own congestion in the channels was removed by one
       select cell a bit position between its registers, the read-back
       through those cells, and a scan order within each bank column.
     - ``make band_diagnosis``: overflow by region after the last repair;
       ``make clock_report`` and sign-off's ``clocks`` for the skew (run 34)
     - passed
   * - DR-27
     - Subtracting all of sign-off's SRAM internal power would remove the
       input pins' energy too.
     - minor
     - Only the read and write groups of ``A_CLK`` are taken off.
     - ``scripts/check_priced_terms.py``: the taken-off groups equal sign-off's
       own drop within 0.004%
     - passed
   * - DR-28
     - A held set selected by the window's running slot returns the other
       slot's weights for bins 14 and 15.
     - minor
     - Sets load by ``bank_slot``, registered with ``bank_read``, and return
       by ``weight_slot``, registered with the bin.
     - ``tests/run``: the top's shadow check in every run;
       ``fault_held_set_slot_swap`` fails with it
     - passed
   * - DR-29
     - Four capture rows a bank cannot hold 128 registers, two lanes 256.
     - minor
     - The capture rows follow the netlist (``flow/floorplan/capture_rows.tcl``:
       6 at one lane, 12 at two) and the channels deepen for two lanes.
     - ``make place-two-lanes``: placed, 49.5% of the core less the SRAMs,
       band 56.4%; one lane's regions 43% dense
     - passed
   * - DR-30
     - The routed-tree balance was said to upsize buffers.
     - minor
     - Struck; the tree is measured in the split, and the balance now also
       makes leaves smaller where the window allows.
     - ``runs/029_power_recovery.rst``, trials 9 and 12
     - passed
   * - DR-31
     - The whole-workload power understates the power at the stated
       throughput.
     - minor
     - Sign-off's power takes the traffic window; the hand-off figure counts
       every SRAM access.
     - ``signoff/habu_sdu_implementation.toml`` ``[power]``; ``make
       handoff-power``
     - passed
   * - R-32
     - The die goal of both limits files cannot hold the held sets
       (2,486,450 um2 against at most 2,444,000), and the footprint and pins
       move.
     - serious
     - As DR-24: the trade is recorded in the specification, the pins move
       with the outline (``doc/pins.rst`` regenerated) and the goal stays
       pending.
     - as DR-24
     - open until the die goal moves
   * - R-33
     - The proposed shadow check fails falsely after a memory-port read,
       since the bins run while the engine is idle.
     - minor
     - The shadow files memory-port reads under lane 0, slot 0, and compares
       only while the bin's slot holds a ray (from ``slot_valid`` and the
       phase).
     - ``tests/run``: the ``axi`` runs pass with the check in place
     - passed
   * - R-34
     - The check cannot see a read that never happens; a fault that
       inverts both slot registers is the same design.
     - minor
     - The shadow keeps each word's channel and read cycle, and the check
       requires the word to have been read for the slot's ray; the slot-swap
       fault inverts one side only (the pair's load enables).
     - ``fault_held_set_bank_unread`` and ``fault_held_set_slot_swap`` fail
       with the two checks' messages
     - passed
   * - R-35
     - The capture-row figures were off (scan flops, gates and selects):
       about 90% of four rows at one lane.
     - minor
     - Capture rows from the netlist at scan-flop area and half density.
     - Floorplan log: 6 rows, 43% dense; two lanes 12 rows, 46%
     - passed
   * - R-36
     - The timing margin of the weight path through a slot select was thin.
     - minor
     - The pair registers its bin, half and slot selects a cycle ahead, next
       to the sets; trial 1's -0.411 ns at placement is gone.
     - Sign-off's slack at 140 MHz (run 34)
     - passed
   * - R-37
     - Reset values of ``bank_slot`` and the pairs' registers were not given;
       ``weight_slot`` from ``phase`` would be a cycle off.
     - minor
     - Both reset to the first cycle's values (0 and the phase's); the slot
       comes from the same phase as the bin; lane assertions check
       ``weight_slot`` and ``bank_slot`` against the phase.
     - ``tests/run`` (assertions in ``sdu_lane``)
     - passed
   * - R-38
     - Simpler gate enables: register each set's load enable.
     - note
     - Adopted (``set_load``).
     - ``tests/run``
     - passed
   * - R-39
     - The gap between a set's last use and its reload is 30 cycles, not 32.
     - note
     - The specification says 30.
     - --
     - passed
   * - R-40
     - Stepping B's patch context must stay intact.
     - note
     - The first-window decode sits at the end of ``g_slot``; the patch is
       rebased and applies with no offset.
     - ``make stepping-b-sources``; ``make eco`` (run 34)
     - passed
   * - R-41
     - Documents to update: scan gate table, bank reads, chain lengths,
       spares near the capture rows.
     - note
     - Updated in the specification and integration notes.
     - ``make final-checks`` (spares within 100 um)
     - passed
   * - R-42
     - The power figure needs its run.
     - note
     - ``runs/power.csv`` and ``runs/029_power_recovery.rst``.
     - ``make handoff-power``
     - passed
   * - DR-32
     - The plan counted capture registers that release 1.5 no longer has; a
       capture stage would load the held set one cycle after the table needs
       it.
     - serious
     - Bank *q* takes the place of the base's pair *q* with address bit *h*
       in place of the pair's side: four held registers a lane and bit
       position at the SRAM pins with the 4-to-1 select, no capture stage, no
       saving claimed (``rtl/habu_sdu_1k/sdu_bankrd_1k.sv``).
     - ``tests/run verilator-1k fourstate-1k faults-1k two-lanes-1k``: the
       top's held-set check on the derivative at one and two lanes, stopped
       by each fault copy; the read path's slack at placement (B0 to B3
       +0.581 to +0.585 ns) and in sign-off (``runs/036``, ``runs/037``)
     - passed
   * - DR-33
     - The read phases were four cycles early, so bins 0 to 3 would take the
       old ray's weights.
     - serious
     - Bank *q* is read at the base's times of banks 2\ *q* and 2\ *q* + 1;
       bank 3's second read names slot *s*; the lane is unchanged.
     - The locked bench on both steppings in both simulators, the shadow
       check and the two-lane build's bench (``tests/run``; specification,
       Read cycles)
     - passed
   * - DR-34
     - The base's identity could not be shown as planned: a GDS carries its
       write time, and shared scripts rewritten for the derivative would run
       on the base.
     - serious
     - ``make base-identity`` rebuilds the base from a clone of the commit
       and compares its netlists and routed DEFs by SHA-256 and its GDS by
       layer with release 1.5's (``tests/cases/release_1_5_outputs.txt``); a
       shared script takes the derivative's differences as settings, with
       the base's as defaults, and the derivative has its own files where
       the geometry differs (floorplan, top).
     - ``make base-identity`` after each change to a file the base reads;
       ``make base-identity-fault``; the release record and the fresh clone
       (``runs/037_release_1_6.rst``)
     - passed
   * - DR-35
     - The derivative departs from the requirements (five SRAMs where they
       name nine).
     - serious
     - The departure is stated in the specification's derivative section and
       the README; the released block and its requirements are untouched.
     - The specification's section *Four-bank derivative habu_sdu_1k* and
       the README's status
     - passed
   * - DR-36
     - The read figures are 7.38 to 7.47 ns at the real slews and loads, up to
       0.11 ns short before the lead.
     - minor
     - The figures are taken from the Liberty (specification, SRAM timing of
       the 1024x64 bank); the lead is built at every bank.
     - ``scripts/placed_timing.tcl``: -0.058 ns without the lead, +0.581 to
       +0.585 ns with 0.6 ns; ``make DESIGN=habu_sdu_1k clock_report``: leads
       0.619 to 0.625 ns at slow
     - passed
   * - DR-37
     - The lead is built with the tree, so the first placement must time the
       read with the planned lead; G's rows were called free of macros.
     - minor
     - ``scripts/placed_timing.tcl`` gives the SRAM clock pins the planned
       lead as latency; the rows below the columns are free of banks.
     - The placements of ``runs/036_habu_sdu_1k_first_pass.rst``
     - passed
   * - DR-38
     - The locked die band reaches above the plan's 5% target.
     - minor
     - The plan target is checked apart from the lock: the die is 2,337,468
       um2 (7.3% under release 1.5's), and the utilization check holds
       51.5% to 52.5% routed.
     - Sign-off's ``placement`` and ``goals``; ``make DESIGN=habu_sdu_1k
       final-checks`` (utilization 52.3%)
     - passed

Sign-off's mutant check passes in both steppings. In the base it catches 27 or
28 of 30 mutants and 19 of 20 control mutants, and in stepping B 29 or 30 of 30
and 20 of 20. The one difference between runs is mutant 1, bit 15 of the
solver's ``res_magnitude`` held at 1, which is equivalent: the residual shift
is 0 for every bit length up to 17, so that bit cannot change the shift.
``make mutant-equivalence`` proves it equivalent to the RTL
(``runs/009_mutant_1_equivalent.rst``), and sign-off's check counts it as a
survivor in the runs where its own proof does not settle it. On the RTL of
release 1.1 sign-off's function run caught 28 of 30 and 19 of 20 in the base,
and 30 of 30 and 20 of 20 in stepping B (``runs/011_area_recovery.rst``). The three survivors change the ill gate's raw input, the set
of slot A's ill-conditioned flag and the slot decode of the flag's set term.
Each changes only the ill-conditioned flag, which no output of the base shows,
because there ``res_data[32]`` is the flag ANDed with the tie-low stepping net
and ``STATUS`` bit 10 reads 0. The project's own bench runs (``tests/run``)
define ``HABU_WHITEBOX_CHECKS`` and compare that flag inside the block with
the model's, and they fail on each of the three mutants (``tests/README.rst``).
Sign-off builds the bench without the define, so its count for the base stays
at 27 or 28 of 30 and 19 of 20. In stepping B, where the flag is seen, the check
catches 29 or 30 of 30 and 20 of 20 (``runs/004_signoff.rst``,
``runs/009_mutant_1_equivalent.rst``). The coverage check
of the base reports 100% of lines and 327 of 329 branches, in the same run as
the base's mutant check.

On the gated RTL of release 1.2 (run 20) the check catches 27 of 30 and 19 of
20 in the base and 29 of 30 and 20 of 20 in stepping B. The survivors 13, 15
and 98 are the three kinds above, which the project's own bench runs catch.
The fourth, survivor 8 in both steppings, inverts the clock of one coefficient
byte's gate; no bench run can see it, and the scan flush catches it (R-13).
The coverage check reports 761 of 761 lines and 319 of 321 branches, with the
same two branches uncovered as in release 1.1 (the reset bypass under
``test_mode`` and the solver's second-lane select); the gates took out
branches of the enables that they replace.
