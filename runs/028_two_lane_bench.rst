Testbench on two lanes
======================

The specification accepts one or two lanes, and the product builds one. Until
now every bench run in the repository used one lane, and the two-lane build
had been simulated only in the design review's side-by-side runs (R-19).
``make bench-two-lanes`` (``tests/run two-lanes``) now builds the testbench
on the RTL with ``NUM_LANES`` = 2 and runs all of its runs. It is not part of
CI or of ``tests/run``'s default parts.

Build
-----

The bench reads the lane count from ``ID.NUM_LANES`` and already sized its
credit, window-phase, spacing and stall checks by it. The only bench change
is the instance: with the define ``HABU_NUM_LANES`` it passes that value as
``NUM_LANES``. The bench file is locked, so the change is the patch
``tests/cases/two_lanes_bench.patch``, which ``tests/run two-lanes``
applies to a copy of the bench in its build folder (and to the copies of the
two-lane fault cases); it first stood in ``tb/habu_sdu_tb.sv`` itself, which
sign-off's lock check failed. Verilator builds the bench with
the sources, models and options of ``tests/run verilator`` and
``-DHABU_NUM_LANES=2``, for both steppings. ``HABU_WHITEBOX_CHECKS`` is left
out, because its lane check follows lane 0 alone and fails with two lanes.
Every run of the design files then runs at 8.333 ns (120 MHz) and at
7.142 ns (140 MHz).

Results
-------

``make bench-two-lanes`` on commit c90d2a5, from empty build folders: exit 0
in 247 s, 45 passed and 0 failed. This covers both builds, 44 runs and the
fault case below. Every run ended with ``BENCH PASS`` and 0 errors. The run
lengths were the same in both steppings and at both periods.

=========================================== ============ ============ ===============
run                                         base         stepping B   clk_core cycles
=========================================== ============ ============ ===============
``workload``                                pass, pass   pass, pass   17,237
``stalls``                                  pass, pass   pass, pass   24,109
``gaps``                                    pass, pass   pass, pass   15,725
``axi``                                     pass, pass   pass, pass   40,681
``ill``                                     pass, pass   pass, pass   13,097
``edge``                                    pass, pass   pass, pass   12,229
``clamp``                                   pass, pass   pass, pass   23,905
``reset``                                   pass, pass   pass, pass   104,667
``reset`` seed 2, random start              pass, pass   pass, pass   104,775
``stalls`` seed 2                           pass, pass   pass, pass   24,237
``gaps`` seed 3                             pass, pass   pass, pass   16,041
=========================================== ============ ============ ===============

Each pair of results is 8.333 ns, then 7.142 ns. With ``res_ready`` low,
``stalls`` saw exactly six rays accepted (3 x ``NUM_LANES``).

Only ``workload`` measures throughput. The one-lane figures are from ``tests/run
verilator`` on the same commit, and at 7.142 ns from its base binary run with
``+test=workload +period_ns=7.142``.

============ ======== ====================== ================ ===================
lanes        period   320 rays take          throughput       highest latency
============ ======== ====================== ================ ===================
1            8.333 ns 15,383 cycles          2.496 M rays/s   105 cycles
1            7.142 ns 15,383 cycles          2.913 M rays/s   105 cycles
2            8.333 ns 7,711 cycles           4.980 M rays/s   105 cycles
2            7.142 ns 7,711 cycles           5.811 M rays/s   105 cycles
============ ======== ====================== ================ ===================

Both steppings gave the same figures. Two lanes take a ray every 24 cycles
against 48, so throughput doubles, and the latency of 103 to 105 cycles stays
under the limit of 110. Latency is in cycles, so it does not change with the
period.

Fault case
----------

To show that the two-lane runs can see a fault of the lane slicing, the part
applies ``tests/cases/two_lanes_fault_coef_bin.patch`` to a copy of ``rtl/``.
The patch gives every lane lane 0's coefficient bin in ``sdu_regs``. Lane 1
runs 8 cycles behind lane 0, so its rays are weighted with another bin's
coefficients. The two-lane ``workload`` run stops on the first wrong result,
which passes the fault case::

   cycle 9586: ray 02040b4ea5067a03 gave result 0204000021b9 (tw 21b9 ...),
   expected 0204000041d4 (tw 41d4 ...)

The one-lane bench cannot see this fault. Built with the same patch and the
options of ``tests/run verilator``, its ``workload`` and ``axi`` runs both
ended with ``BENCH PASS`` (run by hand once on commit c90d2a5).

Not covered
-----------

- In the base, the ungated ill-conditioned flag is not compared with two
  lanes, because the white-box checks follow lane 0 alone. Stepping B shows
  the flag at ``res_data[32]``, and there every run compares it.
- The four-state simulator and netlists were not run with two lanes.
- R-19's second fault, with the lanes' weight words swapped, has no case.

Release 1.5's RTL
-----------------

On RTL freeze 1.5 (held sets, RTL of commit 26cd098; bench patch of the
commit after ffd5870), ``tests/run two-lanes`` from an empty build folder:
exit 0, 45 passed and 0 failed, both steppings at both periods and the
fault case, with the same throughput (4.980 and 5.811 M rays/s) and
latency. The top's held-set check runs in every one of these runs, on both
lanes' words. ``make place-two-lanes`` synthesizes the two-lane build
(53,425 cells, 883,756 um2 with scan at the floorplan) and places it in an
outline of its own (2509.44 um x 1254.96 um core, 12 capture rows a bank
pin edge, channels of 34 rows): 49.5% of the core less the SRAMs, centre
band 56.4% (``runs/029_power_recovery.rst``; DR-29).
