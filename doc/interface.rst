Habu-SDU interface
==================

Habu-SDU turns the two layer signals of one detector ray into water and
iodine path lengths. Rays enter on a 64-bit valid/ready port and results leave
in the same order on a 48-bit valid/ready port, both on ``clk_core``
(120 MHz, or 140 MHz in the faster speed grade). A 96-bit sample bus passes through the block from west to east,
delayed by exactly two ``clk_core`` cycles. Configuration, status and the
loading of the spectrum and starting-estimate memories go through an AXI4-Lite
slave on ``clk_cfg`` (60 MHz, or 70 MHz).

The two clocks are synchronous. ``clk_cfg`` is ``clk_core`` divided by two
outside the block, with rising edges aligned, so every ``clk_cfg`` rising edge
is also a ``clk_core`` rising edge. The AXI slave passes one access at a time
to the register block on ``clk_core`` and returns its response. All transfers
between the two clocks are ordinary timed paths.

This document describes what is seen at the ports and registers, and gives the
outcome wherever two requests can meet on one address or resource.

Ports
-----

All ports are sampled and driven on the rising edge of their clock. Widths are
in bits.

.. list-table::
   :header-rows: 1
   :widths: 30 8 8 10 44

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk_core``
     - in
     - 1
     - 
     - datapath and register clock, 120 MHz or 140 MHz (two speed grades
       of one layout)
   * - ``clk_cfg``
     - in
     - 1
     - 
     - AXI clock, ``clk_core`` / 2, rising edges aligned
   * - ``rst_n``
     - in
     - 1
     - async
     - reset, active low
   * - ``test_mode``
     - in
     - 1
     - 
     - 1 in scan test, 0 in functional mode
   * - ``scan_en``
     - in
     - 1
     - 
     - scan shift enable and clock-gate test enable
   * - ``scan_in``
     - in
     - 8
     - 
     - scan chain inputs (chains 0-6 ``clk_core``, 7 ``clk_cfg``)
   * - ``scan_out``
     - out
     - 8
     - 
     - scan chain outputs
   * - ``ray_valid``
     - in
     - 1
     - clk_core
     - a ray is offered
   * - ``ray_ready``
     - out
     - 1
     - clk_core
     - the block takes a ray in this cycle
   * - ``ray_data``
     - in
     - 64
     - clk_core
     - ray, see `Ray and result`_
   * - ``res_valid``
     - out
     - 1
     - clk_core
     - a result is offered
   * - ``res_ready``
     - in
     - 1
     - clk_core
     - the receiver takes the result in this cycle
   * - ``res_data``
     - out
     - 48
     - clk_core
     - result, see `Ray and result`_
   * - ``smp_in``
     - in
     - 96
     - clk_core
     - sample bus from the correction block
   * - ``smp_out``
     - out
     - 96
     - clk_core
     - ``smp_in`` delayed by exactly two cycles
   * - ``s_axil_awvalid/awready``
     - in/out
     - 1
     - clk_cfg
     - write address handshake
   * - ``s_axil_awaddr``
     - in
     - 16
     - clk_cfg
     - write byte address, bits 1:0 ignored
   * - ``s_axil_awprot``
     - in
     - 3
     - clk_cfg
     - accepted and ignored
   * - ``s_axil_wvalid/wready``
     - in/out
     - 1
     - clk_cfg
     - write data handshake
   * - ``s_axil_wdata``
     - in
     - 32
     - clk_cfg
     - write data
   * - ``s_axil_wstrb``
     - in
     - 4
     - clk_cfg
     - byte strobes
   * - ``s_axil_bvalid/bready``
     - out/in
     - 1
     - clk_cfg
     - write response handshake
   * - ``s_axil_bresp``
     - out
     - 2
     - clk_cfg
     - OKAY (00) or SLVERR (10)
   * - ``s_axil_arvalid/arready``
     - in/out
     - 1
     - clk_cfg
     - read address handshake
   * - ``s_axil_araddr``
     - in
     - 16
     - clk_cfg
     - read byte address, bits 1:0 ignored
   * - ``s_axil_arprot``
     - in
     - 3
     - clk_cfg
     - accepted and ignored
   * - ``s_axil_rvalid/rready``
     - out/in
     - 1
     - clk_cfg
     - read data handshake
   * - ``s_axil_rdata``
     - out
     - 32
     - clk_cfg
     - read data
   * - ``s_axil_rresp``
     - out
     - 2
     - clk_cfg
     - OKAY (00) or SLVERR (10)

The parameter ``NUM_LANES`` (1 or 2) sets the number of lanes and appears in
the ID register.

``scan_out`` is tied to 0 in the RTL and is driven by the stitched chains in
the layout. In scan test ``test_mode`` is 1, ``rst_n`` then drives the reset of
both clock domains directly, and ``scan_en`` = 1 opens every clock gate.

Ray and result
--------------

A ray is transferred in every ``clk_core`` cycle in which ``ray_valid`` and
``ray_ready`` are both high. ``ray_ready`` does not depend on ``ray_valid``. It
is high only in cycles in which the block can start the ray without waiting
for a later window, and it is low while ``CTRL.ENABLE`` is 0, while all credits
are held (see `Throughput and latency`_) and while the ``clk_core`` domain is
in reset. The block places no rule on ``ray_valid`` between transfers.

A result is transferred in every cycle in which ``res_valid`` and
``res_ready`` are both high. Once ``res_valid`` is high it stays high, and
``res_data`` stays unchanged, until the result is taken. After a result is
taken, the next result waiting in the block is offered in the next cycle.

============ ======= ================================================================
Bits         Field   Ray (``ray_data``)
============ ======= ================================================================
23:0         MT      top-layer transmission, unsigned U0.24 (value MT / 2^24)
47:24        MB      bottom-layer transmission, unsigned U0.24
56:48        channel detector channel, 0 to 511
63:57        tag     returned unchanged with the result
============ ======= ================================================================

============ ======= ================================================================
Bits         Field   Result (``res_data``)
============ ======= ================================================================
15:0         TW      water path, unsigned, LSB 2^-10 cm (0 to 64 cm)
31:16        TI      iodine path, unsigned, LSB 2^-10 mg/cm^2 (0 to 64 mg/cm^2)
32           ill     ill-conditioned, set when in some iteration the determinant was
                     below the reciprocal's range. Reads 0 in the base stepping and
                     the flag in stepping B
33           wclamp  the last applied update clamped TW
34           iclamp  the last applied update clamped TI
40:35        -       0
47:41        tag     the ray's tag
============ ======= ================================================================

Results leave in the order in which their rays were accepted.

Throughput and latency
----------------------

Each lane finishes one ray every 48 ``clk_core`` cycles (2.5 M rays/s at
120 MHz, 2.92 M rays/s at 140 MHz), and the block sustains ``NUM_LANES`` rays per 48 cycles with
continuous input and ``res_ready`` held high.

A ray holds a credit from its acceptance until its result has left the block;
a credit freed by a result that leaves in cycle *x* counts from cycle *x* + 2.
There are 3 x ``NUM_LANES`` credits, one for each entry of the result buffer,
and a ray is accepted only when a credit is free. So a result never waits
inside a lane for buffer space, and a long period with ``res_ready`` low stops
admission without losing or reordering results.

With ``res_ready`` held high, ``res_valid`` for a ray's result rises at most
110 ``clk_core`` cycles after the cycle in which the ray was accepted. The
latencies of such rays lie within a spread of 4 cycles, from 101 to 105 cycles
with one lane. A ray is accepted in one of the five cycles *T* - 8 to
*T* - 4 before the cycle *T* in which its slot starts, and every ray takes the
same 97 cycles from *T* to ``res_valid``. The testbench's ``workload`` run
measured at most 105 cycles.

Datapath timing
---------------

The cycle-by-cycle timing of the datapath is given in the specification.

Configuration interface
-----------------------

The slave follows the AXI4-Lite protocol (AMBA AXI and ACE Protocol
Specification, AXI4-Lite chapter) with 16-bit byte addresses and 32-bit data.
Address bits 1:0 and the protection signals are ignored.

Each of the three request channels has a holding register of one transfer.
``awready``, ``wready`` and ``arready`` are high while their holding register
is empty and both clock domains are out of reset. Write address and write data
are taken independently, in either order. A new write address or write data is
taken only after the previous write's response has been taken, and a new read
address only after the previous read data has been taken, so there is at most
one write and one read in the slave at a time.

Accesses are performed one at a time. The slave performs a write once it
holds both its address and its data. When a complete write and a read are both
waiting, the write is performed first, and the read is performed before any
later write.

``wstrb`` is honoured per byte for registers and memories. A write with
``wstrb`` = 0 changes nothing and is answered as any other write. Read data of
an SLVERR response is 0.

With ``bready`` and ``rready`` held high, the access times are as follows. The
table counts ``clk_cfg`` rising edges after the edge on which the address is
taken (for a write, the later of address and data).

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Access
     - ``bvalid`` or ``rvalid`` rises on edge
     - Next address of the same direction taken on edge, at the earliest
   * - register write
     - 4
     - 6
   * - register read
     - 4
     - 6
   * - memory write
     - 4
     - 6
   * - memory read
     - 5
     - 7

A refused GRID or BANK access and an access to an unmapped address take the
time of a register access.

Loading all eight spectrum memories and the grid (8,448 word writes) takes
about 0.85 ms at this rate.

Register map
------------

Addresses are byte addresses of 32-bit words. Bits not listed read 0 and
ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 16 16 10 14 44

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x0000
     - ID
     - RO
     - 0x5344_01L0
     - see below (L = ``NUM_LANES``)
   * - 0x0004
     - CTRL
     - RW
     - 0x0000_0000
     - [0] ENABLE
   * - 0x0008
     - STATUS
     - RO, W1C
     - 0x0000_0000
     - see below
   * - 0x000C
     - RAY_COUNT
     - RO
     - 0x0000_0000
     - rays accepted, wraps at 2^32
   * - 0x0010
     - RESULT_COUNT
     - RO
     - 0x0000_0000
     - results that left, wraps at 2^32
   * - 0x0014
     - WATER_MAX
     - RW*
     - 0x0000_FFFF
     - [15:0] upper clamp limit of TW
   * - 0x0018
     - IODINE_MAX
     - RW*
     - 0x0000_FFFF
     - [15:0] upper clamp limit of TI
   * - 0x0040 + 4k
     - MU_W[k]
     - RW*
     - 0x0000_0000
     - [15:0] water coefficient of bin k, k = 0..15
   * - 0x0080 + 4k
     - MU_I[k]
     - RW*
     - 0x0000_0000
     - [15:0] iodine coefficient of bin k, k = 0..15
   * - 0x4000 + 4g
     - GRID[g]
     - RW*
     - not reset
     - starting estimate, g = 0..255, see `Memory windows`_
   * - 0x8000 to 0xFFFF
     - BANK
     - RW*
     - not reset
     - spectrum weights, see `Memory windows`_

Every other address is unmapped. The access types are:

* RO: a read returns the value, a write is answered OKAY and has no effect.
* RW: read and written at any time.
* W1C: a write with a 1 in a bit clears that sticky bit, if the byte lane of
  the bit has its strobe set. A 0 has no effect. The sticky bits of STATUS
  all lie in byte lane 1, so a clearing write needs ``wstrb[1]`` = 1.
* RW*: written only while ``CTRL.ENABLE`` = 0 and ``STATUS.BUSY`` = 0
  (disabled and idle). Otherwise a write is answered SLVERR and has no
  effect. Reads of MU_W, MU_I, WATER_MAX and IODINE_MAX are always allowed.
  GRID and BANK are read only while disabled and idle, and a read at any
  other time is answered SLVERR with read data 0.

An access to an unmapped address is answered SLVERR with read data 0 and has
no effect.

======= ======= ===============================================================
ID bits Value   Meaning
======= ======= ===============================================================
31:16   0x5344  block code
15:8    0x01    version
7:4     L       ``NUM_LANES``
3:0     0 or 1  stepping, 0 in the base stepping and 1 in stepping B
======= ======= ===============================================================

=========== =============== ====== ===========================================
STATUS bits Name            Access Meaning
=========== =============== ====== ===========================================
0           BUSY            RO     at least one ray holds a credit
6:4         IN_FLIGHT       RO     credits held, 0 to 3 x ``NUM_LANES``
8           CLAMPED         W1C    a result left with bit 33 or 34 set
9           AXI_ERROR       W1C    an access was answered SLVERR
10          ILL_CONDITIONED W1C    a result left with the ill-conditioned flag.
                                   Stepping B only, reads 0 in the base
=========== =============== ====== ===========================================

The sticky bits are set by their event in the ``clk_core`` cycle in which it
happens, and a set and a clear in the same cycle leave the bit set. The
coefficient format of MU_W and MU_I, and the use of WATER_MAX and IODINE_MAX,
are given in the specification.

Memory windows
--------------

GRID[g] holds the starting estimate {TI0 in bits 31:16, TW0 in bits 15:0} in
the units of TW and TI in the result. The index is g = {lzc(MT), lzc(MB)},
where lzc is the count of leading zeros of the 24-bit signal, saturated at 15,
and lzc(MT) forms bits 7:4.

Bank j (j = 0..7) holds bins 2j and 2j+1 of every channel as one 64-bit word
{WB[2j+1], WT[2j+1], WB[2j], WT[2j]}, with WT[2j] in bits 15:0. WT and WB are
the channel's top-layer and bottom-layer spectrum weights. A word is accessed
as two 32-bit halves at

    address = 0x8000 + j x 0x1000 + channel x 8 + half x 4

where half 0 is bits 31:0 and half 1 is bits 63:32. The strobes of a write to
one half change only the selected bytes of that half.

Memory contents are not reset and are kept through a reset, except as noted
under `Reset`_.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - AXI write and read presented in the same cycle, or both waiting when the slave is free
     - The write is performed first and the read returns its result. The read is then performed before any later write.
   * - AXI read taken before a write to the same address
     - The read is performed first and returns the old value.
   * - AXI load or readback of GRID or BANK while the engine can use the memories (ENABLE = 1 or BUSY = 1)
     - SLVERR, read data 0, no effect on the memory, AXI_ERROR set. While disabled and idle the engine does not use the memories, so an AXI memory access never meets an engine access.
   * - Write to WATER_MAX, IODINE_MAX, MU_W or MU_I while ENABLE = 1 or BUSY = 1
     - SLVERR, no effect, AXI_ERROR set. The model registers never change while the engine can use them.
   * - Read of a register while enabled or busy
     - Allowed, returns the current value.
   * - CTRL.ENABLE cleared with rays in flight
     - No ray is accepted after the write's response. Rays already accepted finish, their results leave in order and are counted in RESULT_COUNT, and BUSY stays 1 until the last of them has left.
   * - CTRL.ENABLE set again while BUSY = 1
     - Admission resumes, and results keep their order.
   * - ``res_ready`` low for a long time
     - No result is lost and the order is kept. Admission stops once all 3 x ``NUM_LANES`` credits are held and resumes as results leave.
   * - Clearing write to a sticky STATUS bit in the ``clk_core`` cycle in which its event occurs
     - The bit stays set.
   * - Write to ID, RAY_COUNT, RESULT_COUNT or the read-only bits of STATUS
     - OKAY, no effect.
   * - Counter read while rays are accepted or results leave
     - Returns the count at one ``clk_core`` cycle of the access. No event is lost.
   * - Access to an unmapped address
     - SLVERR, read data 0, no effect, AXI_ERROR set.

Reset
-----

``rst_n`` is asynchronous and active low. It enters one reset synchronizer per
clock. Each synchronizer asserts its domain's reset as soon as ``rst_n`` falls
and releases it on the second rising edge of its own clock after ``rst_n``
rises. With ``test_mode`` = 1 the synchronizers are bypassed and ``rst_n``
drives both domain resets directly.

Reset of the ``clk_core`` domain returns every register of the map to its
reset value, clears CTRL.ENABLE, the counters and the sticky bits, and empties
the datapath and the result buffer. Rays and results inside the block are
dropped, and ``ray_ready`` and ``res_valid`` are low. The sample bus is not
reset and keeps passing ``smp_in`` to ``smp_out`` two cycles later. The
memories keep their contents, except that the 32 bits written by an AXI
access (a grid word, or one half of a bank word) in the cycle in which reset
asserts may be left with any value. An AXI
access that waits in the slave while only the ``clk_core`` domain is in reset
is performed after that reset ends and is then answered.

Reset of the ``clk_cfg`` domain empties the slave. ``bvalid`` and ``rvalid``
fall, and any access in the slave is dropped without a response. An access
that had already reached the ``clk_core`` domain is completed there, so its
effect is either kept whole or does not happen at all.

No port takes a transfer while the logic behind it is in reset. ``awready``,
``wready`` and ``arready`` are low while either domain is in reset, and
``ray_ready`` is low while the ``clk_core`` domain is in reset.

Because both synchronizers share ``rst_n``, both domains enter reset together.
After ``rst_n`` rises, the ``clk_core`` domain leaves reset on the second
``clk_core`` rising edge and the ``clk_cfg`` domain on the second ``clk_cfg``
rising edge, each one edge later if its first synchronizer stage resolves
late. The AXI ready signals rise on the next ``clk_cfg`` rising edge after both
domains have left reset. That is normally the third ``clk_cfg`` rising edge
after ``rst_n`` rises, so the first AXI transfer can be taken on the fourth. Between the two releases
only the ``clk_cfg`` domain is in reset. Otherwise a domain is in reset alone
only while a clock is stopped, for example when ``rst_n`` rises while
``clk_cfg`` is stopped.

``rst_n`` must stay low for at least four ``clk_core`` cycles (33.3 ns at
120 MHz, 28.6 ns at 140 MHz; two ``clk_cfg`` cycles). The clocks need not run during that time, because every
register that holds state asserts its reset asynchronously. The figure comes
from the path that the assertion has to travel before the pin may rise
again:

* The net from ``rst_n`` to the first stage of each synchronizer is bounded at
  one ``clk_core`` period (8.333 ns or 7.142 ns) by the constraints.
* Each synchronizer's output reaches every register of its domain through the
  domain's reset tree within one period of that domain, at most 16.667 ns for
  ``clk_cfg``.

So every register has seen the assertion at most 25 ns after ``rst_n`` falls,
and the remaining 8.3 ns keep the reset at each register well above the kit's
minimum pulse width on the reset pin (below 1 ns at the slow corner). The AXI
hand-off is cleared on both sides in this way, so no handshake has to run to
its end during reset. The pass-through stages have no reset. ``smp_out``
always follows ``smp_in`` by two cycles and is unknown only for the first two
cycles after power-up.
