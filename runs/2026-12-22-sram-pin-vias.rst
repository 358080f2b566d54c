SRAM pin via blockages in every design
======================================

Release 2.1 routed only the derivative's 1.2 GHz grade with V4 blockages
at the SRAM pins (record "M4 markers at the derivative's SRAM pins").
The other three designs kept layouts that were routed without them, so
their next full build could short a pin to a macro supply stripe. From
commit ecf9fa5 the route stage adds the blockages in every design, with
no setting to turn them off. These runs rebuilt all four designs with
them, at 8 threads, from the release 2.0 synthesis onward.

What is blocked
---------------

A ``fakeregfile_128x64`` has its signal pins on M4 at its west edge (east
when mirrored), 24 nm wide, its supply stripes on M4 from 48 nm inside
the edge, and its M4 obstruction from 100 nm. The only V4 via of the
technology has an M4 enclosure of 23 nm on either side of the cut centre
and a cut of 24 nm, and M4 needs 24 nm of spacing. A V4 whose cut centre
lies more than 1 nm inside the pin edge therefore puts its enclosure
within spacing of the stripe, and one from 123 nm on puts it over the
obstruction.

The route stage reads these numbers from the technology and the macro's
LEF, and blocks V4 over every cut centre from 1 nm to 123 nm inside the
pin edge, in the rows of each stripe widened by the M4 spacing, wherever
a signal pin lies level with the stripe or within spacing of it. That is
78 bands on each macro. The bands are placed on each instance in its own
orientation. The old bands covered only the gap from the pin's inner
side (24 nm) to the obstruction, so a via on a track 2 to 12 nm inside
the edge stayed open, which review row H1 showed.

Because the blocked range is continuous, it covers every track offset:

.. list-table::
   :header-rows: 1

   * - First M5 track inside the pin edge
     - Tracks blocked (nm inside the edge)
     - Tracks left open, and why they are safe
   * - 0 or 1 nm
     - 48 and 96 nm on, to 122 nm
     - The track at 0 or 1 nm, whose enclosure ends 24 nm or more from the
       stripe
   * - 2 to 26 nm
     - The first, second and third track
     - None before 123 nm
   * - 27 to 47 nm
     - The first and second track
     - The third, at 123 nm or more, whose enclosure lies over the M4
       obstruction

The stage prints what it blocked on each macro. Every design places each
pin edge 12 nm from an M5 track, which the floorplan check holds, so all
48 macros of the four designs show the same offset::

  78 bands on each fakeregfile_128x64, blocking every V4 cut centre more than 1 and less than 123 nm inside the pin edge
  g_bank\[0\].u_bank.u_sram.u_macro            R0 first M5 track 36 nm inside the pin edge, tracks at 36, 84 nm blocked, 468 V4 sites
  g_bank\[11\].u_bank.u_sram.u_macro           MY first M5 track 36 nm inside the pin edge, tracks at 36, 84 nm blocked, 468 V4 sites

Routes
------

Markers are the router's counts after each pass of the detailed route
and of the ECO's route. The release columns are the builds of release
2.0 and 2.1 from the same synthesis, without the blockages except for
``falakro_agg_2k_1200``.

.. list-table::
   :header-rows: 1

   * - Design
     - Detailed route, markers after each pass
     - ECO route
     - Release 2.0 or 2.1 detailed route
   * - ``falakro_agg``
     - 2750, 914, 516, 240, 195, 3, 1, 0, 0, 0
     - 8, 2, 1, 1, 1, 0
     - 3881, 1670, 1182, 1152, 896, 727, 685, 32, 8, 6, 3, 7, 1, 4, 0
   * - ``falakro_agg_1200``
     - 2780, 851, 404, 207, 180, 0, 0, 0, 0
     - 10, 2, 4, 1, 1, 0
     - 4061, 1720, 1198, 1196, 922, 726, 671, 721, 0
   * - ``falakro_agg_2k``
     - 4447, 1219, 556, 275, 205, 5, 0
     - 1, 0, 0
     - 6418, 2551, 1735, 1657, 1298, 1131, 1041, 1033, 22, 14, 8, 0
   * - ``falakro_agg_2k_1200``
     - 4604, 1299, 594, 322, 223, 5, 0
     - 3, 2, 0, 0
     - 4682, 1285, 563, 301, 234, 6, 0

Every route ends with no marker, and the final stage's check finds 0
routing and 0 antenna violations in all four layouts. The routes with
the blockages converge in fewer passes than the release routes of the
block and the 1.0625 GHz derivative. No M6 short appeared in any route
of this release, so the three M6 shorts of the derivative's first route
in release 2.0 could not be looked at again.

``scripts/sram_pin_vias.py`` counts the V4 vias of the signal nets on the
M4 row of an SRAM pin within 150 nm of its edge, in each final DEF:

.. list-table::
   :header-rows: 1

   * - Design
     - SRAM signal pins (level with or within spacing of a stripe)
     - V4 at SRAM pins, outside / inside the edge, release 2.2
     - The same in the release 2.0 or 2.1 layout
   * - ``falakro_agg``
     - 1,680 (640)
     - 164 / 0
     - 685 / 0
   * - ``falakro_agg_1200``
     - 1,680 (640)
     - 191 / 0
     - 685 / 0
   * - ``falakro_agg_2k``
     - 3,360 (1,280)
     - 330 / 0
     - 1,023 / 0
   * - ``falakro_agg_2k_1200``
     - 3,360 (1,280)
     - 323 / 0
     - 329 / 0

As in release 2.1, the router reaches most pins on M4 once any V4
blockage exists, and no via stands inside a pin edge in any layout.

Not checked
-----------

The listing shows one track offset only, because the floorplan gives
every macro the same one. The other offsets rest on the table above,
which follows from the blocked range, and were not routed. The via
count reads only the tech via ``VIA45`` in the regular nets. Sign-off's
DRC and LVS of the four layouts are in the release record.
