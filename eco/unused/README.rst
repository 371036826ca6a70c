Stepping B's retired netlist edit
=================================

No build uses these files now; they stay as the record of how stepping B's
sign-off netlist was made up to release 1.7 (commit 7a714c5, where
``make synth-b-signoff`` ran them).

- ``transplant_cones.py`` copied the fan-in cones of named registers from
  the base's synthesized netlist into stepping B's, so that stepping B's
  netlist had the base's forms of the lane's stage-6 Jacobian multiplies.
- ``base_cones.txt`` listed those registers.
- ``test_transplant_cones.py`` tests the script on
  ``tests/cases/transplant_donor.v`` and ``tests/cases/transplant_target.v``
  (``python3 -m pytest -q eco/unused``); ``tests/run`` does not run it.

Since release 1.8 the multiplies are a module of their own
(``rtl/sdu_jacobian.sv``) that synthesis builds apart, and stepping B's
synthesis, given the base's operator choices and border times, builds the
base's gates there (``tools/eco.mk``).
