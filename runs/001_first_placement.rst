First placement of the full design
==================================

Commits 1e7696b (before) and c24ce45 (after); command ``make synth place``.

Synthesis of the full design at NUM_LANES = 1 gave 46,315 cells: 35,955 logic
gates, 4,644 inverters, 1,730 buffers, 3,955 registers, 11 clock gates, 11 tie
cells and the 9 SRAMs, with 1,847,485 um2 of area including 1,250,308 um2 of
SRAM. With NUM_LANES = 2 it gave 70,702 cells, over the 66,000 ceiling of the
limits, so NUM_LANES stays at 1, the value nearest the planned 33,000.

The first placement missed setup by 0.59 ns at the slow corner with ideal clocks
(TNS -23.65 ns). Every one of the worst paths started at ``scan_en``::

    Startpoint: scan_en (input port clocked by clk_core)
    Endpoint: u_solver.product_w_s15[29]$_DFF_P_
                              4.20    4.20 ^ input external delay
      ...   ten buffers of the scan enable tree ...
                                      8.30   data arrival time
                                     -0.59   slack (VIOLATED)

The flow leaves ``scan_en`` and ``test_mode`` free so that hold repair also sees the
shift paths, and so it timed the scan enable tree at 120 MHz with the 4.2 ns port
budget. Those ports change only under the 40 ns test clock. We added a flow-only
``set_false_path -setup`` from the two ports (sign-off holds them by case analysis
in ``func`` and times them at 40 ns in ``shift``).

================================= ============ ===========
figure (slow corner, ideal clock) 1e7696b      c24ce45
================================= ============ ===========
WNS                               -0.59 ns     -0.04 ns
TNS                               -23.65 ns    -0.04 ns
utilization (own definition)      --           47.1%
centre band density               --           57.4%
================================= ============ ===========

The remaining paths at -0.04 ns are in the solver's adjugate products and the
register read data into the AXI slave; the flow repairs them after the clock
tree. ``placement_c24ce45.png`` is the placed layout (``scripts/layout_image.tcl``
with ``GRID=0``).
