========
Habu-SDU
========

Habu-SDU is the spectral decomposition unit of a dual-layer CT data
acquisition processor. It turns the top- and bottom-layer transmissions of
each ray into water and iodine path lengths with three Gauss-Newton
iterations, at up to 2.5 M rays/s a lane, in IHP SG13G2 at 120 MHz.

- `Specification <specification.rst>`_: function, number formats, schedule,
  memories, clocks, reset, scan, floorplan, accuracy and the stepping-B
  change.
- `Interface <interface.rst>`_: ports, ray and result formats, registers and
  the outcome of every request at the ports.
- `Integration notes <integration.rst>`_: clocks, reset, port budgets, pins,
  power grid, scan, steppings and hand-off views for the chip team.
- `Design review <design_review.rst>`_: the faults found in the architecture,
  their fixes and the tests that cover them.
- `Release notes <release_notes.rst>`_: what each release holds and what it
  leaves open.
