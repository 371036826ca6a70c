The kit's own DRC decks on release 1.1's base
=============================================

Sign-off's DRC check runs the kit's deck without its extra rules at this size
and does not check metal density. We ran both on the GDS of the base of
commit 42d0bd4, with the kit's ``run_drc.py`` (``make kit-density`` and ``make
kit-drc``, commit of this record).

Extra rules
-----------

``run_drc.py --mp=6 --no_density`` (the whole deck, extra rules included, in
deep mode) ran 23 minutes and found one kind of marker::

    Violated rules are : {'metal1_pin_Offgrid'}

All 8,704 markers lie on Metal1 pin shapes of the kit's SRAMs: 512 inside the
grid SRAM's cell (``RM_IHPSG13_1P_256x32_c2_bm_bist``) and 8,192 at the pin
edges of the eight banks (x 16.8 to 2197.6 um, y 306.0 to 941.4 um, where
the banks' pin edges face their channels), at positions such as 2130.129 um,
off the 5 nm grid. None lies on a shape that the flow drew. Every other rule of
the deck, the extra rules among them, passed. We cannot change the kit's
macros; the markers are listed as open.

Metal density
-------------

``run_drc.py --density_only`` (3 minutes)::

    Activ      Density % = 36.47%  [Min = 35.00%,  Max = 55.00%]
    GatPoly    Density % = 21.70%  [Min = 15.00%]
    Metal1     Density % = 38.44%  [Min = 35.00%,  Max = 60.00%]
    Metal2     Density % = 23.72%  [Min = 35.00%,  Max = 60.00%]
    Metal3     Density % = 29.26%  [Min = 35.00%,  Max = 60.00%]
    Metal4     Density % = 29.35%  [Min = 35.00%,  Max = 60.00%]
    Metal5     Density % = 13.02%  [Min = 35.00%,  Max = 60.00%]
    TopMetal1  Density % =  5.69%  [Min = 25.00%,  Max = 70.00%]
    TopMetal2  Density % =  0.00%  [Min = 25.00%,  Max = 70.00%]

    Violated rules are : {'M5.j', 'M4.j', 'M5Fil.h', 'M3Fil.h', 'TM2.c', 'M3.j', 'M2Fil.h', 'M2.j', 'TM1.c', 'M4Fil.h'}

The block draws no metal fill, so Metal2 to Metal5 and TopMetal1 lie under
the kit's global minimum and several windows under its local one; TopMetal2
belongs to the chip. Activ, GatPoly and Metal1 pass on the standard cells and
the decap and fill cells alone. The chip's fill step must therefore fill the
block's area on Metal2 to TopMetal1 (``doc/integration.rst``). The block has
not been checked with fill in place.

Antenna, stricter deck
----------------------

The kit's antenna deck counts a net as protected when any diode joins it,
even where only a metal above the layer being judged makes that join, and
then judges it against the higher limit for nets with a diode. ``make
kit-antenna`` runs a copy of the deck, made at run time in ``build/``, in
which a diode counts only where it joins the net on the layer being judged or
below, and every net is judged against the limit without a diode (200);
``scripts/lyrdb_count.py`` counts the markers and fails on any. On the GDS of
the base of commit 42d0bd4 (4 threads, 5 min 50 s, run after the release
runs of ``runs/015_release_1_1.rst``)::

    total markers: 0 in 0 categories (31 categories in the deck)

``make kit-antenna-fault`` runs the same check on a cell written by
``tests/cases/antenna_long_wire.py``: one ``sg13g2_inv_1`` with a Metal1 wire
of 400 um2 on its input and no diode (a ratio of about 1,600). The check
fails there as it must, with 14 markers, ``Ant.b`` on Metal1 to TopMetal2 for
the inverter's two gates. ``scripts/lyrdb_count.py`` also exits 1 on the
report of the whole deck above (8,704 markers) and 2 on a missing file and on
a file that is not a report database.
