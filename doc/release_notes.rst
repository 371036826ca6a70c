=============
Release notes
=============

Since release 1.0 (not released)
================================

Main holds the work toward release 1.1, with the function, ports, register
map, schedule and stepping-B change of release 1.0. It is not signed off: both
steppings end ``SIGNOFF OPEN`` on the locked die-area goal alone, which holds
release 1.0's outline (``runs/013_signoff_1_1.rst``).

- The lane keeps its exponential as a U1.17 mantissa and shifts the six terms
  at the sums, and the solver's eight products share two multipliers: 33,213
  cells at synthesis against 46,306 (``runs/011_area_recovery.rst``). The
  results of the bit-exact model change within the accuracy limits, so the
  generated cases changed with it.
- The outline is 2215.08 um x 1107.54 um, derived from the routed cell area,
  with the grid SRAM below the west column and the sample bus's pins facing
  the bank channels (``runs/012_floorplan_1_1.rst``). Integrators of release
  1.0 must take the new pin positions from ``doc/integration.rst``.
- Stepping B's ECO takes 11 spare gates and 1 spare flop.
- ``tests/run`` adds a unit bench of the solver and fault runs that show the
  solver's schedule assertions failing.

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
