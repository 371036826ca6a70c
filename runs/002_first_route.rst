First routed layout and first whole sign-off
============================================

Layout of commit 544d9be (``make final``); whole sign-off at commit 26254ff
(``signoff run signoff/habu_sdu.toml --out build/so_full1 -j 8``).

The clock tree, repair, global and detailed routing, fill and GDS ran end to
end in about a minute on 8 threads. The first timing sign-off failed
``electrical`` on ``port_buffers``: ``scan_in[2]`` to ``scan_in[6]`` reached
their first scan flop with no buffer, because the scan stitching connected the
ports straight to the scan inputs. The flow then buffered every input pin that
reaches logic unbuffered.

Global route left overflow at the inner corners of the lower bank pairs::

    first route: 77 tracks over on 59 gcell edges, all vertical, 59 of 77 on Metal2
    after reserves Metal2 0.5, Metal3 0.45, Metal4/5 0.05:
    [INFO GRT-9010] 5 gcell edges exceed the adjusted capacity by 1 tracks; all have free tracks.

The lane's read multiplexers sat just past the channel mouths, and the capture
buses and the grid SRAM's read data turned north past the bank corners, where a
gcell straddling a bank edge keeps only 4 to 8 vertical tracks. Detailed routing
was clean (0 violations), so the layout was signed off as it was while the
floorplan was reworked (``003_outline_and_overflow.rst``).

The whole sign-off passed 28 checks and failed two::

    FAIL  structure    5 of 6 items passed
          fail unread_input: 10 unread inputs not listed under [[allow]] what = "unread_input":
          s_axil_araddr[0], s_axil_araddr[1], s_axil_arprot[0], s_axil_arprot[1], s_axil_arprot[2] and 5 more
    ERROR record       runs/signoff.csv has no row for habu_sdu-a: run once with --record, and commit it

The AXI byte offset and protection inputs are standard ports that a 32-bit
register slave does not read; they are now listed under ``[[allow]]`` with that
reason (commit 71e6e94).

=========================== =========
figure                      544d9be
=========================== =========
setup WNS, func slow        +0.708 ns
hold WNS, func fast         +0.015 ns
TNS                         0
overflow after repair       5 tracks
router violations           0
DRC markers                 0
cell area                   727,990 um2
utilization (own)           48.1%
static IR drop              0.075%
=========================== =========

Utilization missed the 50-54% band: the outline had allowed 20% of growth from
the scan netlist to the routed layout, and the tree and repairs added 11.2%.
