Release 1.4
===========

The release runs of release 1.4: both steppings at both grades, on the
layouts of commit 7b4f075 (RTL freeze aec992f), with the lock compared and
nothing pending, two side by side with 7 jobs each::

    signoff run signoff/habu_sdu.toml --release --out build/signoff/release14-120-a -j 7
    signoff run signoff/habu_sdu.toml -D variant=b --release --out build/signoff/release14-120-b -j 7
    signoff run signoff/habu_sdu_140.toml --release --out build/signoff/release14-140-a -j 7
    signoff run signoff/habu_sdu_140.toml -D variant=b --release --out build/signoff/release14-140-b -j 7

    SIGNOFF PASS habu_sdu-a: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS habu_sdu-b: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS habu_sdu_140-a: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS habu_sdu_140-b: 31 passed; not applicable: rebuilt, levels, faults

The record check compares each run's main figures with ``runs/signoff.csv``
(run 30) and passes: 2.496 / 2.913 M rays/s, 21.302 / 24.851 mW (stepping B
21.306 / 24.856 mW), setup +1.3593 / +0.16833 ns (stepping B +1.2737 /
+0.082653 ns), hold +0.084273 ns (stepping B +0.08414 ns), at 120 / 140 MHz.
This is run 31 in ``runs/README.rst``.

Hand-off views
--------------

``make views`` on the same layouts, in the working tree (size in bytes and
SHA-256). The GDS and DEF of each stepping have the checksums of the files
that its release runs read.

.. list-table::
   :header-rows: 1
   :widths: 38 12 50

   * - file
     - bytes
     - SHA-256
   * - ``views/base/habu_sdu.def``
     - 48436728
     - ``cf7ef913e8a76b505cac66e03c984f59f8685c1e5bd85c30ccc461a5971253ba``
   * - ``views/base/habu_sdu.gds``
     - 53384492
     - ``07315bf24f5271533ab46444a378a5eb19137a14ffdb561cdbad2f73c9c45862``
   * - ``views/base/habu_sdu.lef``
     - 208939
     - ``12947498e76ce5c6c88502536417ed03ed39762b07ccea82eaf7c9a0ad3c4b98``
   * - ``views/base/habu_sdu.spef``
     - 67788016
     - ``77181217daccbd1a6a6a3ca75bb20937f863ba9b32d3d1768a268691490c38d9``
   * - ``views/base/habu_sdu.v``
     - 4571330
     - ``88e6c2637db8c191a277ad3c4bd37420782e93bc85e7c6a6bd08ea835ee8f3b9``
   * - ``views/base/habu_sdu_120.sdc``
     - 194826
     - ``b2ed5884b2ed6ccf9137b184475fd04367f2344d35345f7233b008010b05d1c6``
   * - ``views/base/habu_sdu_140.sdc``
     - 194826
     - ``34fd68d968e30d2f83bdd42fb272795222589bb41fbe9816dd3d9b356f606103``
   * - ``views/base/habu_sdu_fast.lib``
     - 1444994
     - ``5daffc6fb2da7049a5db45229f224aaaed7a6e53ee85723a655c1c18df54870b``
   * - ``views/base/habu_sdu_slow.lib``
     - 1448778
     - ``ac468c17e21b6d31dc34bc5adbd5affa87d3133e41c6ebf6130d504f8f44b618``
   * - ``views/base/habu_sdu_typ.lib``
     - 1458443
     - ``44d975404185a6ff3968244a62c5b5d7c7d84d1307238a43d6f7db52f7fd9ae1``
   * - ``views/stepping_b/habu_sdu.def``
     - 48461855
     - ``a58846df1d8214729fee3b02f6f15428752d6cb391e72434853337c862184e69``
   * - ``views/stepping_b/habu_sdu.gds``
     - 53416256
     - ``2c97dc97349154da3cc82aabb846c48a716ece9e192a1e5a0a8fc3f7bc3bd237``
   * - ``views/stepping_b/habu_sdu.lef``
     - 208939
     - ``33466d5db96ce8f69bc4e86f5f7f064e53e34d27c460ebf767ece18dafbfb9ba``
   * - ``views/stepping_b/habu_sdu.spef``
     - 62550933
     - ``af48d232688222d9c869929e099d067384d8275c3f5c9654e824d2dafe52b629``
   * - ``views/stepping_b/habu_sdu.v``
     - 4571983
     - ``0b7d58b147f4bdc4bf40eb17865d4d3f17af092609362a11e4af6d3d88bdc1b6``
   * - ``views/stepping_b/habu_sdu_120.sdc``
     - 194826
     - ``b2ed5884b2ed6ccf9137b184475fd04367f2344d35345f7233b008010b05d1c6``
   * - ``views/stepping_b/habu_sdu_140.sdc``
     - 194826
     - ``34fd68d968e30d2f83bdd42fb272795222589bb41fbe9816dd3d9b356f606103``
   * - ``views/stepping_b/habu_sdu_fast.lib``
     - 1426690
     - ``48ecd419d37312aa655d5e5d99083eec7995575857910f74d1398e45b00a3950``
   * - ``views/stepping_b/habu_sdu_slow.lib``
     - 1444782
     - ``a47a4b3afca5661220c12ccc1a3876b962cf14259b3af4ca06ebf53165504004``
   * - ``views/stepping_b/habu_sdu_typ.lib``
     - 1451788
     - ``9c60a983f854bf9c3910b6a873d2185c5c9a84c0ab3b4e004051cabb81bb6183``

The two grades' SDC files are the same for both steppings, whose trees are
the same. The Liberty views are written at the 140 MHz grade's constraints.

Fresh clone
-----------

``make signoff`` in a fresh clone of the release commit 7006a96, in a folder
with no shared folder beside it, with an empty HOME (run 32)::

    git clone /work/main repo && cd repo && git checkout 7006a96
    HOME=$(mktemp -d) make signoff

    habu_sdu-a: SIGNOFF PASS habu_sdu-a: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    habu_sdu-b: SIGNOFF PASS habu_sdu-b: 30 passed; not applicable: lock, rebuilt, levels, faults
    habu_sdu_140-a: SIGNOFF PASS habu_sdu_140-a: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    habu_sdu_140-b: SIGNOFF PASS habu_sdu_140-b: 30 passed; not applicable: lock, rebuilt, levels, faults
    final-checks: PASS, every own check of the finished layouts
    1901.92 s, exit 0

It rebuilt both steppings from the committed files (synthesis, the flow,
stepping B's synthesis and ECO, the views), ran the four sign-offs two at a
time and every own check. Its figures equal the release runs' and
``runs/signoff.csv`` (2.496 / 2.913 M rays/s, 21.302 / 24.851 mW, setup
+1.3593 / +0.16833 ns, hold +0.084273 ns; stepping B 21.306 / 24.856 mW,
+1.2737 / +0.082653 ns, +0.08414 ns; 30,982 cells at synthesis, 31,992 for
stepping B). The lock is not applicable there, since no shared folder
exists; the release runs above compared it. The base and stepping-B DEFs
have the release runs' checksums, and every view but the GDS equals the
working tree's; the two GDS files are equal but for the time stamps of 282
BGNLIB and BGNSTR records (``scripts/gds_compare.py``).

``.ci/run`` in another fresh clone of 7006a96 with an empty HOME passed in
629 s (exit 0): model and bench, sign-off's function checks and the early
sign-off of both grades, the floorplan checks and equivalence.
