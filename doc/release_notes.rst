=============
Release notes
=============

Release 1.8
===========

Release 1.8 restores the project's proofs of stepping B against its RTL,
which release 1.7 left without an answer, and lays out again the base
``habu_sdu`` (both grades) and the four-bank derivative ``habu_sdu_1k``. The
base's layouts are those of commit 5d090ee, the derivative's those of commit
51edbe8, both on the RTL of commit a811741 (``runs/039_release_1_8.rst``).
Each configuration passes ``signoff run --release``. ``make signoff`` in a
fresh clone of the release commit 5459699 signed off all six configurations,
passed both designs' own checks and hand-off power comparisons and exited
0: release 1.8 is signed off.

What a user must know
---------------------

- **Function and interfaces** are release 1.7's: the RTL change moves the
  lane's four stage-6 Jacobian multiplies into a module of their own,
  ``sdu_jacobian``, with the same function.
- **Layouts.** Outline, pins, supply straps and feed points are those of
  releases 1.5 to 1.7 in both designs; the netlists, parasitics, timing
  views and scan chains are new (chain lengths as in release 1.7).
- **Stepping B** is proved equal to its RTL again in both designs: its
  synthesized netlist (``make synth-b-equivalence``) and its layout (``make
  eco-equivalence``), each in under a minute of its 1,800 s budget.
- **Power** of both designs by the hand-off measure is in
  ``runs/power.csv`` (release 1.8).

Changes since release 1.7
-------------------------

- RTL: ``rtl/sdu_jacobian.sv`` holds the four Jacobian multiplies, which
  the lane instantiates (commit a811741).
- Synthesis builds that module apart and writes each run's border times;
  stepping B's synthesis takes the base's operator choices and border times,
  so its Jacobian multiplies are the base's gates, which the ECO keeps.
  Stepping B's sign-off netlist is that synthesis; the cone transplant of
  release 1.7 is retired to ``eco/unused`` (it last ran at commit 7a714c5).
- ``make synth-b-equivalence`` is guided by stepping B's own synthesis
  stages, and so is ``make eco-equivalence``.
- Clock tree: after the tree builder, a buffer whose driver is over 150 um
  away hangs on a sibling driver under half as far (one leaf of the
  derivative's slot-1 branch, which had read 0.156 ns of input slew).
- Post-route ECO: from the second try on, the cells that a routing
  violation names move along their row and are placed legally before their
  nets are routed again.
- ``make base-identity`` compares a rebuild with the base of release 1.8.
- ``make handoff-power-compare``: make signoff's comparison of the hand-off
  power takes this design's configurations only.

Open
----

- Global-route overflow after the last repair: 1 track in the derivative,
  against the target of 0 (the bar of 23 is met). The base's router wrote
  no overflow report after any repair, and its last congestion table reads
  0.
- Sign-off's ``rtl`` check rests 515 compare points, the lane's stage-6
  Jacobian products, on random runs instead of a proof, in both designs;
  the project's own proofs (``make equivalence``, ``make
  synth-b-equivalence``, ``make eco-equivalence``) prove them.
- Sign-off's mutant draw holds survivor 2 (``res_magnitude[15]`` stuck at
  1), which ``make mutant-equivalence`` proves equivalent to the RTL, as in
  release 1.7.
- The items that stand since earlier releases (release 1.6's and release
  1.5's lists below) stand.

Release 1.7
===========

Release 1.7 mends a reset fault of the memory port in both designs, holds
the 2% spare share by a check, and lays out again the base ``habu_sdu``
(both grades) and the four-bank derivative ``habu_sdu_1k``. The base's
layouts are those of commit 83af8c1, the derivative's those of commit
1541eb7 (both on the RTL of commit e9b80b6); each stepping of each
configuration passed ``signoff run --release`` (``runs/038_release_1_7.rst``),
but the project's own proofs of stepping B ended without an answer, so
``make signoff`` failed and release 1.7 was not signed off.

What a user must know
---------------------

- **Reset during a memory load.** The memory-port fields of ``sdu_regs``
  (write flag, SRAM select, bank, index, half) have no reset, so a reset that
  asserts during an AXI write to the grid or a bank can change only the 32
  bits that the write writes (a grid word, or one half of a bank word), as
  the interface specification's Reset section now states. Until release 1.6
  the fields cleared with the reset, and a reset tree that reached them
  before ``mem_req`` could write the data to another word (bank 0, channel
  0, half 0 when all cleared first). Software that reloads the written word
  after such a reset needs no other change.
- **Layouts.** Outline, pins, supply straps and feed points are those of
  releases 1.5 and 1.6 in both designs; the netlists, parasitics, timing
  views and scan chains are new (chain 7 holds 126 flops in the base, 124 in
  the derivative; a shift takes 630 cycles).
- **Power** of both designs by the hand-off measure is in
  ``runs/power.csv`` (release 1.7).

Changes since release 1.6
-------------------------

- RTL: the memory-port fields lose their asynchronous reset, and their clock
  gate's test enable is ``scan_en`` alone (commit e9b80b6).
- Tests: ``tests/run reset-load`` and ``reset-load-fourstate`` run a bench
  that asserts the reset in a grid write and in a bank write while the reset
  tree reaches the fields first, and reads back every other word; its fault
  run puts the reset back and must fail.
- Floorplan: ``scripts/check_floorplan.tcl`` fails when spare cells are under
  2% of the cell area, ``flow/floorplan/spares.tcl`` stops when its clusters
  are, and ``make floorplan-faults`` shows the check failing.
- Clock tree: each level-3 buffer gets a driver of its own after the tree
  builder; the routed balance adds delay buffers ahead of branches that no
  size brings into the window, steps down buffers whose input slew is over
  0.14 ns and keeps no size that raises it there; the SRAM clock branches are
  built to 0.10 ns of slew on the estimate. On the new netlists the stock
  result had missed the skew and clock-slew targets (``runs/038``).
- Post-route ECO: violations that a round's detailed route leaves are routed
  again with their nets, and the stage stops if any is left.
- Stepping B's sign-off netlist takes all four stage-6 Jacobian multiplies
  from the base synthesis (two until release 1.6).
- ``make base-identity`` compared a rebuild with the base of release 1.7.

Open
----

- Global-route overflow after the last repair: 1 track in the base and
  2 tracks in the derivative, against the target of 0 (the bar of 23 is
  met).
- The project's own proofs of stepping B end ``INCONCLUSIVE`` at their
  1,800 s budget on bits of the lane's stage-6 products ``jac_top_w`` and
  ``jac_bot_w``: ``make synth-b-equivalence`` in both designs (27 bits each)
  and ``make eco-equivalence`` in the base (52 bits; the derivative's ends
  ``EQUIVALENT``). ``make final-checks`` and so ``make signoff`` fail on
  them. Sign-off's ``equiv`` check proves stepping B's layout equal to its
  sign-off netlist in both designs (``runs/038``).
- ``make signoff`` was not run in a fresh clone of this release, nor ``make
  base-identity``'s rebuild in a clone.
- Sign-off's ``rtl`` check rests the lane's stage-6 Jacobian products on
  random runs instead of a proof, in both designs.
- Sign-off's mutant draw on this RTL holds survivor 2 (``res_magnitude[15]``
  stuck at 1), which ``make mutant-equivalence`` proves equivalent to the
  RTL, so the counts read one fewer caught than in release 1.6.
- The items that stand since earlier releases (release 1.6's and release
  1.5's lists below) stand.

Release 1.6
===========

Release 1.6 adds a second product built from the same source, the four-bank
derivative ``habu_sdu_1k``, and keeps release 1.5's block as released. The
derivative's eight 512x64 spectrum banks become four 1024x64 banks
(``RM_IHPSG13_1P_1024x64_c2_bm_bist``): 11.6% less SRAM footprint and a die
7.3% smaller. **It departs from the requirements in its memory set alone**:
five SRAMs (four 1024x64 banks and the grid) where the requirements name
nine. Both its steppings are laid out (commit 4c19b09), closed and signed off
at 120 MHz, its only grade, by ``signoff run --release``, together with
release 1.5's four configurations on release 1.5's layouts, and by ``make
signoff`` in a fresh clone of the release commit 27c37a1
(``runs/037_release_1_6.rst``). The derivative's RTL freeze is commit
c69ebd5, on which its first synthesis and every layout were made; its RTL
has not changed since.

What a user must know
---------------------

- **The base is release 1.5's.** Its netlists and routed DEFs (both
  steppings) rebuilt from this release's commit have release 1.5's SHA-256,
  and its GDS files equal release 1.5's layer by layer (``make
  base-identity``). Its views, pins, figures and notes are release 1.5's.
- **The derivative** (``make DESIGN=habu_sdu_1k ...``): function, ports,
  register map (``ID`` too: software cannot tell it from the base), schedule,
  latency, scan ports, clocks, modes, port budgets and stepping B's change
  are the base's. Outline 2162.16 x 1081.08 um; pins in
  ``doc/pins_habu_sdu_1k.rst``, feed points in
  ``signoff/habu_sdu_1k_power.toml``, scan chains of 629 or 630 and 124
  flops; the integration notes' section *Four-bank derivative habu_sdu_1k*.
- **Power** of the derivative by the base's hand-off measure is in
  ``runs/power.csv`` (release 1.6).

Changes since release 1.5
-------------------------

- The Makefile builds either design: ``DESIGN=habu_sdu_1k`` builds the
  derivative in ``build/habu_sdu_1k`` from its design file's sources and
  ``flow/habu_sdu_1k/config.mk``. The flow's scripts find the banks by
  ``BANK_MASTER`` and ``BANK_COUNT``, and the derivative's floorplan choices
  are settings of its flow configuration (input, output and register-block
  regions below the columns, sample pins below the columns, the clock
  tree's column buffers), whose defaults are the base's.
- The derivative's RTL: ``rtl/habu_sdu_1k/`` (its top, ``sdu_bankrd_1k`` and
  the 1024x64 wrapper); its held-set check also checks the SRAM address of
  every word used. A test holds its top to the recorded difference from the
  base's top.
- ``make base-identity`` and ``make base-identity-fault``; ``make ci`` runs
  the derivative's function checks, flow through placement, early sign-off,
  floorplan checks and equivalence after the base's; ``tests/run`` runs the
  derivative's bench in both simulators and its faults by default.
- Records: ``runs/036_habu_sdu_1k_first_pass.rst`` (first synthesis,
  placements, the pass-through's route chosen by global route, the clock
  trials) and ``runs/037_release_1_6.rst`` (the release runs, the base's
  identity, the fresh clone and CI).

Open
----

- Global-route overflow after the last repair: 4 tracks at the channels'
  mouths in the derivative, against the target of 0 (the bar of 23 is met);
  three trials (channels 2 and 4 rows deeper, Metal3's global-route reserve
  0.40 for 0.45) left 1, 2 and 2 tracks (``runs/036``).
- Sign-off's ``rtl`` check rests 514 compare points of the lane's stage-6
  Jacobian products on random runs in the derivative too.
- The items that stand for the base (release 1.5's list below) stand for the
  derivative as well.
- Known weaknesses: the derivative's top is a copy of the base's, held to its
  recorded difference by a script test rather than shared; the floorplan
  check's pin stretches for the derivative repeat the two-fifths split of
  ``flow/floorplan/pins.tcl``; the base's column check does not hold the
  lower banks in line with the top one (the derivative's does); the
  derivative's bank-unread fault patches the shared lane, not its own bank
  module.

Release 1.5
===========

Release 1.5 is the power recovery of the block at its stated throughput, and
the sixth hand-off of Habu-SDU to chip integration. Its RTL is that of freeze
1.5 (declared in commit ffd5870), its layouts are those of commit 718b120
(base and stepping B's ECO), and all four configurations were signed off by
``signoff run --release`` (``SIGNOFF PASS``, nothing open or pending) and by
``make signoff`` in a fresh clone of the release commit ad3e09e
(``runs/035_release_1_5.rst``). Release 1.5's first layouts (commit 26cd098)
were recorded but not released: their outline lay outside the die goal that
the lock then held.

What a user must do differently
-------------------------------

- **Outline and pins.** The block grows from 2199.96 um x 1099.98 um to
  2245.32 um x 1122.66 um (core 2214.24 um x 1107.54 um at the same
  offsets), so every pin and supply strap moves: take the positions from the
  pin table (``doc/pins.rst``) and the feed points from
  ``signoff/habu_sdu_power.toml`` (VDD now has 30 straps).
- **Power.** The hand-off figure is now the power on the bench's traffic
  phase with every SRAM access counted (``runs/power.csv``): 28.25 mW at
  120 MHz and 32.96 mW at 140 MHz, against release 1.4's 30.75 and 35.87 mW
  on the same measure (8.1% less). Release 1.4's figures of 21.30 and
  24.85 mW were sign-off's average over the whole workload, whose first 38%
  loads the configuration with the engine idle, and priced an SRAM read at
  the product of two pin duties, about one read in 16; sign-off's own
  windowed figure is 26.84 and 31.32 mW. The budgets of 22.5 and 26.25 mW,
  set on the whole-workload figure, give way to the new measure.
- **Scan.** The chains hold the held sets' 512 more flops: chains 0 to 6 hold
  629 or 630 flops, and a shift takes 630 cycles (release 1.4: 552).
- Function, schedule, latency, ports, register map, speed grades, port
  budgets and stepping B's change are unchanged.

Changes since release 1.4
-------------------------

- A slot's 512 weight bits are read once per ray, in its first window, into
  a held set per lane, slot and bank at the SRAM pins, and returned by the
  bin's slot for the ray's three windows: two thirds of the bank reads go
  (``doc/specification.rst``, Bank reads). The register block's read value
  and coefficient read word load only with an access.
- The outline is sized for the routed cells (625,000 um2 of final cells,
  51.9% routed); the street under the grid SRAM has 9 rows (was 5), and its
  overflow of 137 tracks goes.
- The clock tree's three upper levels are placed from the floorplan by the
  project's clock script (``flow/clock/clock_top.tcl``): the builder's own
  top changed with the outline's last rows, three levels deeper in a 7.6 um
  taller outline (``runs/034_clock_top.rst``). The tree is built of buffers
  of size 2 to 16, clk_cfg's leaves are sized for their loads after
  routing, the routed tree's leaves are made smaller where the balance
  window allows, and clock nets over 400 um are drawn at twice the width.
- ``make clock_report`` holds the clock pins' 0.15 ns slew limit at the
  slow corner (was the typical corner); every pin meets it.
- Records: ``runs/029_power_recovery.rst`` (measure, baseline, split,
  levers, trials), ``runs/030`` to ``runs/033`` (the first layouts and the
  overflow attempts), ``runs/034_clock_top.rst`` (the tree in the released
  outline), ``runs/035_release_1_5.rst`` (the release),
  ``runs/027_stage16_proof.rst`` (``make stage16-proof``),
  ``runs/028_two_lane_bench.rst`` (``make bench-two-lanes``).

Known limitations of release 1.5
--------------------------------

- Global-route overflow after the last repair is 1 track on one gcell edge
  in the band, against the target of 0 (the release bar is 23). Every trial
  in the released outline left 1 track, and none aimed at that edge
  (``runs/034``). On the first outline the recorded layout left 6, and two
  attempts 7 and 3 tracks: the upper clock levels on
  Metal4 and Metal5 alone (``runs/032_overflow_clock_layers.rst``), and G's
  capture box over the whole street, whose tree then missed skew and slew
  (``runs/033_overflow_street_capture_box.rst``).
- Sign-off compares stepping B's layout with a netlist that is stepping B's
  synthesis with the cones of the lane's stage-6 Jacobian multiplies taken
  from the base synthesis (``make synth-b-signoff``). Against stepping B's
  own synthesis, which builds two of those multiplies in another form, the
  ``equiv`` check left 54 registers undecided on the first layouts. The
  netlist is proved equal to stepping B's RTL by the project's own
  equivalence (``make synth-b-equivalence``), not by sign-off.
- Sign-off's ``rtl`` check rests 514 of 4,450 registers' next states (the
  same Jacobian products) on 64 random runs of 20,000 cycles instead of a
  proof; it passes, and it did so on release 1.4 too.
- The layout's own equivalence with the RTL (``make equivalence``) depends
  on which logic the repairs rebuild: a trial layout whose clock-tree stage
  changed (T7 of ``runs/034``) left 27 bits of those products undecided at
  the proof's 1,800 s budget. The released layout proves in seconds.
- Hand-off power is 8.1% under release 1.4, 0.1 point over the plan's 8%;
  the clock tree of the released outline draws 0.26 mW more than that of the
  first layouts (9.3% under).
- ``tools/repair_buffers.tcl``, which counts the repair buffers by step,
  expects one setup repair report in the tree stage's log. It stopped with
  an error on a trial layout of ``runs/029`` whose log held four. It runs on
  release 1.5's layout, whose log holds one.

Open items standing since earlier releases
------------------------------------------

These moved here from the README of release 1.4; each is as that release
left it unless a line says otherwise.

- The skew target is met by the project's clock report, which extracts with
  the kit's rules, as the post-route stage does; with the platform's rules,
  which release 1.3's report used, the same layouts read spreads 0.002 to
  0.089 ns away from sign-off's. The tree builder's own balance of gated and
  free branches is not improved, and clock gates are placed by the placer.
- Sign-off's mutant check of the base catches 27 of 30 and 19 of 20 control
  mutants in both grades on release 1.4. The three mutants of the
  ill-conditioned flag are caught by the project's own bench runs and by
  stepping B's bench; the fourth, survivor 8, one gate clock inverted, only
  by the scan flush (``make scan-flush FAULT=gate_clock_inverted``).
- The flow's hold margin is 0.1 ns; on release 1.4's extracted layout 139 of
  its 455 hold buffers lay above a 0.10 ns margin and 247 above 0.05 ns, by
  ``tools/repair_buffers.tcl``'s estimate.
- Reads of zero-weight bins are not cut: that needs a register field, and the
  register map stays.
- The IR figure assumes the chip's TopMetal2 straps every 100 um
  (``doc/integration.rst``); the 3% budget is shared with the chip level.
- The accuracy limits are measured over the model's test set, not proved for
  every input; a set drawn with seed 8 reaches 25.33 LSB of iodine.
- The block draws no metal fill: Metal2 to Metal5 and TopMetal1 lie under the
  kit's density minimum and need the chip's fill. The kit's whole DRC deck
  finds only off-grid Metal1 pin shapes inside the kit's SRAMs (8,704) on
  release 1.4's base, and the stricter antenna deck none.
- Closed in release 1.5's work: the two-lane build's bench
  (``make bench-two-lanes``, ``runs/028``), the proof of stage 16's term
  (``make stage16-proof``, ``runs/027``), the SRAM reads left out of the
  power figure (``runs/power.csv``), the overflow under G.

Release history
---------------

================ ============ ================ ====================== =========================
release          RTL freeze   layouts          release commit         signed off
================ ============ ================ ====================== =========================
1.8              a811741      5d090ee,         5459699                yes, every configuration
                              51edbe8 (1k)
1.7              e9b80b6      83af8c1,         7a714c5                no: stepping B's own proofs
                              1541eb7 (1k)                            ended without an answer
1.6              c69ebd5      4c19b09 (1k)     27c37a1                yes: the derivative at
                                                                      120 MHz, the base as 1.5
1.5              ffd5870      718b120          ad3e09e                yes, both grades
1.4              aec992f      7b4f075          7006a96                yes, both grades
1.3              b1bae24      4133f33, c945c10 5d6c1e2                yes, 120 MHz
1.2              --           11587af          1b91352                no: make signoff failed on
                                                                      the band's density
1.1              --           42d0bd4          e063282                yes
1.0              --           849820e          3b0836f                yes
================ ============ ================ ====================== =========================


Release 1.4
===========

Release 1.4 is the fifth hand-off of Habu-SDU to chip integration. It adds a
140 MHz speed grade: one layout a stepping is closed with ``clk_core`` at
7.142 ns and signed off against both the specification's 120 MHz limits and
the 140 MHz grade's, four configurations in all. It keeps release 1.3's
function, schedule (48 cycles a ray, the 17-cycle update loop), latency,
ports, register map, outline, pins, supply straps, feed points and stepping-B
change. Its RTL is that of freeze 1.4 (commit aec992f), its layouts are those
of commit 7b4f075 (base and stepping B's ECO), and all four configurations
were signed off by ``signoff run --release`` (``SIGNOFF PASS``, nothing open
or pending), and by ``make signoff`` in a fresh clone of the release commit
7006a96, every own check passing (``runs/026_release_1_4.rst``).

What a user must do differently
-------------------------------

- **Clocks.** Choose a grade: ``clk_core`` at 120 MHz (8.333 ns) or 140 MHz
  (7.142 ns), ``clk_cfg`` at half of it, rising edges aligned, and the 0.3 ns
  allowance between the pins as before. The port budgets are the same in
  both grades. Each grade's functional SDC is in the views
  (``habu_sdu_120.sdc``, ``habu_sdu_140.sdc``; release 1.3 had one
  ``habu_sdu.sdc``).
- **Power budget.** Sign-off's figure on the bench workload is 21.30 mW at
  120 MHz and 24.85 mW at 140 MHz (release 1.3: 21.46 mW at 120 MHz). It
  still leaves out about 2.4 mW of bank reads at 120 MHz, more at 140 MHz.
- **Tester.** A shift is 552 cycles at 40 ns (release 1.3: 546); the chain
  lengths are in the integration notes.
- **Nothing else.** Outline, pins, straps, feed points, abstract footprint,
  ports and registers are unchanged; ``doc/pins.rst`` is the same file.

Changes since release 1.3
-------------------------

- Configuration: ``signoff/habu_sdu_140.toml`` and its locked limits beside
  ``signoff/habu_sdu.toml``; four design files; the functional SDC takes
  ``clk_core``'s period from ``CLK_CORE_PERIOD`` and derives ``clk_cfg`` and
  the ``rst_n`` bound from it.
- RTL: the solver's stages are rebalanced inside the 17-cycle loop (the
  shared multipliers take their operands from operand registers loaded a
  stage earlier; stage 8's normalizer and stage 16's saturation are
  shallower), and the register block selects the addressed coefficient in its
  decode stage. The function is bit-exact with release 1.3. A reviewer who
  had no part in the change worked cases through it; rows R-24 to R-31 of
  ``doc/design_review.rst``. The plan's pipelined coefficient selects and the
  registered ``res_ready`` were not needed: both paths are met at 7.142 ns
  (+0.496 and +0.199 ns).
- Flow: synthesis and every repair aim at 7.142 ns; the SRAMs are clocked
  about 0.6 ns before their capture registers (0.3 ns); the tree builder's
  skew is bounded and the routed tree is balanced again by resizing its own
  buffers, with clock nets at twice the spacing: skew at the registers
  0.120 ns (release 1.3: 0.240 ns).
- Timing: setup +0.168 ns at 140 MHz and +1.359 ns at 120 MHz (stepping B
  +0.083 and +1.274 ns), hold +0.084 ns.
- Cells: 30,982 at synthesis (release 1.3: 31,115), 36,788 cells of 572,690
  um2 routed (utilization 51.9%), band 64.5%, 3,408 repair buffers, 66 spare
  clusters (2.07%).
- Static IR drop: 0.277% at 140 MHz and 0.238% at 120 MHz on VSS.

Known limitations
-----------------

- Global routing leaves 155 tracks over the adjusted capacity after its
  repairs (target 0; release 1.3: 23), 137 of them in the rows under the grid
  SRAM at the band's west end, from the clock nets' double spacing, which
  keeps the skew under 0.15 ns on sign-off's extraction; every edge keeps free
  tracks, and detailed routing is clean. Without the rule the overflow is 31
  tracks and the skew 0.165 ns on sign-off's extraction.
- The band's density is 0.5 points under its limit.
- Stage 16's saturation term for a shift of zero cannot be reached by any
  ray (R-25); its proof against release 1.3's expression was made outside
  the repository.
- The items of release 1.3's list that are not named as closed here stand:
  SRAM reads left out of the power figure, zero-weight bin reads, IR
  assumptions, accuracy measured and not proved, no metal fill, mutant
  survivor 8 caught by the scan flush only.

Release 1.3
===========

Release 1.3 is the fourth hand-off of Habu-SDU to chip integration. It keeps
release 1.2's function, ports, register map, schedule, latency, outline, pins,
supply straps, feed points and stepping-B change, and it closes the centre
band's density, on which release 1.2's ``make signoff`` failed. Its RTL is that
of freeze 1.3 (commit b1bae24), its layouts are those of commit 4133f33 (base)
with stepping B's ECO of commit c945c10, its release commit is 5d6c1e2,
and both steppings were signed off by
``signoff run --release`` (``SIGNOFF PASS``, nothing open or pending) and by
``make signoff`` in a fresh clone of the release commit, every own check
passing (``runs/023_release_1_3.rst``).

What a user must do differently
-------------------------------

- **Tester.** A shift is 546 cycles at 40 ns (release 1.2: 545): the chains
  hold one more flop each. The chain lengths are in the integration notes.
  ``scan_en`` settling and ``rst_n`` held high are as in release 1.2.
- **Power budget.** Sign-off's figure is 21.46 mW on the bench workload
  (release 1.2: 21.14 mW). It still leaves out about 2.4 mW of bank reads.
- **Nothing else.** Outline, pins, straps, feed points, abstract footprint,
  ports and registers are unchanged; ``doc/pins.rst`` is the same file.

Changes since release 1.2
-------------------------

- RTL: the lane's coefficient bin selects move into the register block,
  beside the coefficient registers, and each bank pair selects the lane's
  weight half word itself. The lane registers the two bins a cycle ahead
  (``coef_bin``, ``weight_index``), and every register holds release 1.2's
  value in every cycle. Two reviews worked cases through the change; rows
  R-14 to R-23 of ``doc/design_review.rst``.
- Floorplan: the coefficient group (registers, clock gates, write decode, bin
  selects and read-back, 46,600 um2) takes the rows below the east column
  beside the AXI slave; the register block and the result FIFO take the
  band's rows beside them. The band measures 64.7% routed (release 1.2:
  66.1%), and 0.59% of lane and solver area lies outside it (1.37%).
- Flow: a sizing ECO after detailed routing, on the routed wires extracted
  with the kit's rules, resizes the cells of paths under +0.75 ns (4 cells).
  Setup +0.658 ns, hold +0.082 ns in both steppings (release 1.2: +0.632 and
  +0.087 ns).
- Stepping B's ECO puts its ``result_left`` gate beside the output stage; it
  still uses 11 spare gates and 1 spare flop, of 68 spare clusters (2.14% of
  cell area).
- Cells: 31,115 at synthesis, 36,763 cells of 570,467 um2 routed (routed
  utilization 51.7%, inside the 51.5% to 52.5% that keeps the outline).
- Static IR drop: 0.21% on VDD and 0.237% on VSS (release 1.2: 0.20% and
  0.211%).

Known limitations
-----------------

- Global routing leaves 23 tracks over the adjusted capacity after its
  repairs (target 0), spread in ones and twos, most in the rows below the
  east column; detailed routing is clean.
- The band's density is 0.3 points under its limit.
- The items of release 1.2's list below that are not named as closed here
  stand: SRAM reads left out of the power figure, zero-weight bin reads,
  IR assumptions, accuracy measured and not proved, no metal fill, mutant
  survivor 8 caught by the scan flush only.

Release 1.2
===========

Release 1.2 is the third hand-off of Habu-SDU to chip integration. It keeps
release 1.1's function, ports, register map, schedule, latency and stepping-B
change, and it draws less power. Its RTL is that of freeze 1.2 (commit
77c2dfc), its layouts are those of commit 11587af, and its release commit is
1b91352, which rebuilds them. Both steppings were signed off by ``signoff run
--release`` (``SIGNOFF PASS``, nothing open or pending), and ``make signoff``
in a fresh clone of the release commit rebuilt both from the committed files
with the figures of ``runs/signoff.csv`` (``runs/019_release_1_2.rst``).
``make signoff`` exits non-zero on one own check alone, the centre band's
density (see Known limitations).

What a user must do differently
-------------------------------

- **Outline and pins.** The block is 2199.96 um x 1099.98 um (release 1.1:
  2215.08 um x 1107.54 um), with the core at the same offsets from the west
  and south edges. **Every pin and supply strap has moved**: take the
  positions from the integration notes (``doc/integration.rst`` and
  ``doc/pins.rst``), and the supply feed points that the IR analysis assumes
  from ``signoff/habu_sdu_power.toml`` (319 a supply, as before, at the new
  strap positions).
- **Test ports.** ``test_mode``, ``scan_en``, ``scan_in`` and ``scan_out``
  have moved from under the west column to the south edge under the centre
  band's west end.
- **Tester.** ``scan_en`` is now timed in shift. The tester must have it
  settled at the pin at least 4.3 ns before the rising edge that captures,
  and before the first shift edge after it; it may change from the clock
  edge on. ``rst_n`` must stay high while the tester shifts and captures. A
  shift is 545 cycles at 40 ns (release 1.1: 544).
- **Power budget.** Sign-off's figure is 21.14 mW on the bench workload
  (release 1.1: 30.66 mW). It leaves out about 2.4 mW of bank reads, which
  the chip's budget should add (see Known limitations).

Changes since release 1.1
-------------------------

- Clock gates: 99 more ``sdu_clock_gate`` instances (110 in all) stop the
  clock of registers that seldom load: the coefficient bytes, clamp limits,
  access, memory-port, ray-count and response registers of the register
  block, the bank and grid capture registers, the input stage's accept, hold
  and start registers, the result FIFO's body entries and the AXI request and
  read data. Every enable comes from registers. Power on the bench workload
  falls from 30.66 mW to 21.14 mW (``runs/018_release_1_2_layout.rst``).
- ``scan_en`` is timed in shift from its 16 ns budget, and its tree, the
  reset trees and the memory port's write-data and mask trees are built by
  the floorplan scripts. Repair buffers fall from 5,764 to 3,323, beside
  1,052 cells of the planned trees.
- Floorplan: the outline is sized at 52% of 575,500 um2 of final cells. The
  register block, the AXI slave and the result FIFO sit below the east
  column; the grid SRAM's street has five rows; the test ports moved under
  the centre band's west end. 98.6% of lane and solver area is in the band,
  and global routing ends with 22 tracks over capacity (release 1.1: 181).
- Cells: 31,231 at synthesis (release 1.1: 33,213), and 36,913 cells of
  574,675 um2 in the routed base (39,835 of 593,566 um2).
- Timing: setup +0.632 ns, hold +0.087 ns (stepping B: +0.635 ns and
  +0.087 ns), shift setup +5.172 ns with ``scan_en`` timed.
- Static IR drop: 0.20% on VDD and 0.211% on VSS (release 1.1: 0.172% and
  0.270%).
- Stepping B: the same ECO, 11 spare gates and 1 spare flop of 66 spare
  clusters (2.06% of cell area), 21.14 mW.
- The locked die-area goal moved to release 1.2's outline: 2,400,000 to
  2,444,000 um2 (release 1.1: 2,437,000 to 2,483,000 um2).

Known limitations
-----------------

- Global routing leaves 22 tracks over the adjusted capacity after its
  repairs (target 0), at the north-west corner of the register block's
  region and singly elsewhere; detailed routing is clean. Five placement
  seeds give 15 to 40, and twenty floorplan, tree and routing trials did not
  reach 0.
- The centre band measures 66.1% routed (64.4% placed) against the plan's
  65%, so the project's own utilization check fails, and with it ``make
  final-checks`` and ``make signoff`` exit 1; every other own check passes.
- Sign-off's mutant check catches 27 of 30 in the base (release 1.1: 28) and
  29 of 30 in stepping B (30). The new survivor, one coefficient gate's clock
  inverted, is caught only by the scan flush (``make scan-flush
  FAULT=gate_clock_inverted``).
- Sign-off's power check prices an SRAM read at the product of the read and
  enable duties, which leaves about 2.4 mW of bank reads out of the figure.
- The flow's hold margin is 0.1 ns: 85 of the 446 hold buffers lie above a
  0.10 ns margin on the extracted layout.
- Clock gates are placed by the placer, not next to their registers; the
  clock tree grew from 737 to 889 cells.
- As in release 1.1: the IR figure assumes the chip's TopMetal2 straps every
  100 um, the accuracy limits are measured rather than proved, and the block
  draws no metal fill.

Release 1.1
===========

Release 1.1 is the second hand-off of Habu-SDU to chip integration. It keeps
release 1.0's function, ports, register map, schedule and stepping-B change,
in 28% fewer cells and a 10% smaller die. Its RTL is that of freeze 1.1
(commit d8cc024), its layouts are those of commit 42d0bd4, and its release
commit is e063282, which rebuilds them. Both steppings were signed off by
``signoff run --release`` (``SIGNOFF PASS``, nothing open), and ``make
signoff`` in a fresh clone of the release commit rebuilt both from the
committed files with the same figures (``runs/015_release_1_1.rst``).

Changes since release 1.0
-------------------------

- Cells: 33,213 at synthesis against 46,306, and 39,835 cells of 593,566 um2
  in the routed base against 54,689 of 740,135 um2
  (``runs/011_area_recovery.rst``, ``runs/013_signoff_1_1.rst``).
- The lane keeps its exponential as a U1.17 mantissa and applies the shift at
  the sums, so its weight multiplies are 16 x 18 bits instead of 16 x 33, and
  its Jacobian multiplies 19 x 16 instead of 32 x 16. The bit-exact model
  follows; the results change within the accuracy limits (test set: 2.21 LSB
  of water, 20.72 LSB of iodine), so the generated cases changed with it.
- The solver's eight products share two 19 x 19 multipliers in its stages 9,
  10, 11 and 15; the iteration loop is still 17 cycles, and throughput
  (2.496 M rays/s) and latency (105 cycles) are unchanged. Two RTL
  assertions watch the sharing, and a unit bench of the solver (3,082
  vectors) is added to ``tests/run``.
- The SRAMs' test-pin ties are shared, one tie for up to 8 pins: 670 ties
  against 1,727.
- Outline and floorplan: the die is 2215.08 um x 1107.54 um (2,453,290 um2,
  against 2336.04 um x 1168.02 um), sized from the routed cell area at 52.3%
  utilization. The bank columns stand at the core's east and west edges, the
  grid SRAM below the west column, and the sample bus's pins face the
  columns' channels, with its two stages in the channels' outer ends
  (``runs/012_floorplan_1_1.rst``). **Every pin has moved**: take the
  positions from the integration notes (``doc/integration.rst``).
- Stepping B's metal-only ECO takes 11 spare gates and 1 spare flop (release
  1.0: 10 and 1), of 69 spare clusters (2.09% of cell area).
- Power on the bench workload: 30.66 mW (release 1.0: 30.88 mW); setup slack
  +0.799 ns, hold slack +0.071 ns (base) and +0.073 ns (stepping B); static
  IR drop 0.270% on VSS.
- The integration notes give every pin by edge and the supply straps from the
  base's DEF (``make pin_table``), and the supply feed points for release
  1.1's straps (``signoff/habu_sdu_power.toml``, ``make power_sources``).

Known limitations
-----------------

- Three mutants of the ill-conditioned flag survive sign-off's mutants check of
  the base stepping, where no output shows the flag; the project's own bench
  runs and stepping B's bench catch them. Mutant 1 is proved equivalent to the
  RTL, and sign-off counts it as a survivor in some runs.
- The static IR drop assumes chip TopMetal2 straps every 100 um, and the 3%
  budget is shared with the chip.
- The accuracy limits are measured over the model's test sets, not proved for
  every input; a set drawn with seed 8 reaches 25.33 LSB of iodine, as in
  release 1.0.
- Global routing leaves 181 tracks over the adjusted capacity on 138 gcell
  edges, most at the centre band's east edge beside the lower east channel's
  mouth; no edge is short of real tracks, and detailed routing is clean.
- About 8% of the lane's and solver's cell area lies below the bank columns,
  outside the centre band; no planned distribution tree serves the memory
  port's write data, mask and address, which takes about 700 buffers.
- The block draws no metal fill: Metal2 to TopMetal1 need the chip's fill.
  The kit's whole DRC deck with its extra rules finds off-grid Metal1 pin
  shapes inside the kit's SRAMs and nothing else (``runs/014_kit_decks.rst``).

Release 1.0
===========

Release 1.0 is the first hand-off of Habu-SDU to chip integration. It holds
both steppings, the base and the metal-only stepping B, built from one
checkout by ``make signoff`` and signed off by the whole sign-off run of each.
It was built and signed off from commit 3b0836f, in a fresh clone, by
``make signoff`` and by ``signoff run --release`` for each stepping, all of
which passed (``runs/007_release_1_0.rst``).

Contents
--------

- RTL of the base stepping in ``rtl/``, with one lane (``NUM_LANES = 1``), and
  the stepping-B change as ``eco/stepping_b.patch``, which make applies to a
  copy of ``rtl/`` and ``tb/``.
- The self-checking testbench, the bit-exact model and the generated cases.
- Constraints for the functional and scan-shift modes.
- Synthesis, floorplan, power grid, placement, scan, clock tree, routing and
  ECO scripts, and the sign-off configuration of both steppings.
- Hand-off views of each stepping, written by ``make views`` into
  ``build/views``: GDS, DEF, abstract LEF, Liberty at the slow, typical and
  fast corners, netlist, SPEF and SDC. They are rebuilt from the checkout and
  not committed.

Changes since the first signed-off layouts
------------------------------------------

The layouts of commit 5e3ded4 passed sign-off before this release. Against
them, release 1.0 changes the following.

- Decap cells fill every gap of four sites or more, placed before detailed
  routing (46,845 cells, 557,378 um2, outside the utilization).
- The flow's wire estimates use values fitted per corner to sign-off's
  extraction (``flow/layer_rc.tcl``). Sign-off's hold slack at the fast corner
  rose from +0.018 to +0.058 ns and its setup slack from +0.564 to +0.710 ns
  (``runs/006_decap_and_hold_margin.rst``).
- ``rtl/`` and ``tb/`` describe the base stepping alone. Both synthesized
  netlists are byte-identical to those before.
- The bench has a white-box check of the ill-conditioned flag, which the
  project's own runs enable (``HABU_WHITEBOX_CHECKS``).
- The commands of the tools stand in ``tools/``, and the make targets have
  neutral names (``make equivalence``, ``make eco-equivalence``).
- The README shows a placed view of the layout (``make placement_image``).

Known limitations
-----------------

- The cell count is 46,306 at synthesis, against about 33,000 in the
  requirements and about 46,000 planned in the specification for one lane.
- Three mutants of the ill-conditioned flag survive sign-off's mutants check of
  the base stepping, where no output shows the flag. The project's own bench
  runs catch them.
- The static IR drop assumes chip TopMetal2 straps every 100 um, and the 3%
  budget is shared with the chip.
- The accuracy bound is measured over the model's test sets, not proved for
  every input.
- Global routing leaves 15 tracks over the adjusted capacity on 15 gcell edges
  at the west edge. No edge is short of real tracks, and detailed routing
  finishes with no violation.
