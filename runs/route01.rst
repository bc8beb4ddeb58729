First routes
============

The first runs after placement stopped at the SRAM pins. Four runs settled where the macros must stand for the
router to reach them.

Pin access
----------

Global routing stopped before it began, because 2,044 SRAM pins had no access point. The pins of the kit's SRAMs
are M4 rectangles on a 0.048 um grid from the macro's origin, and the M4 tracks start 12 nm from the die edge on
the same pitch. Only the grant banks of the lower row (y = 2.16 and 44.16 um) stood on a whole number of pitches.
The session contexts, the burst buffer and the MAC FIFO stood 6 nm and 3 nm off, so no pin lay on a track.

The floorplan now rounds every macro's y down to a whole number of M4 pitches. The heights (42.0, 84.0 and
33.6 um) are whole numbers of pitches too, so stacked macros stay on the grid.

Markers at the macros
---------------------

With the pins on tracks, detailed routing left 399 markers. Almost all lay along the pin edge of the upper FIFO
register file (x = 12.15 um), a few at the seams of stacked SRAMs::

    violation type: Metal Spacing
        srcs: net:_012750_ net:VDD
        bbox = (12.1790, 96.0480) - (12.1980, 96.0960) on Layer M4
    violation type: Metal Spacing
        srcs: net:_012800_ inst:u_grant_store\/bank\[1\].u_ram\/u_macro
        bbox = (125.2900, 44.1600) - (125.3140, 44.2080) on Layer M4

The register file's M4 obstruction stops 0.1 um short of its pin edge, and its supply rails begin 48 nm in. At
x = 12.15 an M5 track crossed the pins, and the router put a via on each pin and ran its M4 into the rails. The
lower register file, whose pins fell between two M5 tracks, routed clean. At the seams, the lowest pin of the
upper macro lies 48 nm above the lower macro's obstruction, which is too close for the wire to it.

.. list-table::
   :header-rows: 1

   * - Run
     - Register file placement
     - Stacked SRAMs
     - Router markers
   * - route01a
     - first M5 track on the pins
     - abutting
     - 399
   * - route01b
     - pins midway between M5 tracks
     - 0.096 um apart
     - 3, on one pin (rdata_out[42] of the upper register file)
   * - route01c
     - as route01b, M4 blocked behind the pins
     - 0.096 um apart
     - 1,008
   * - route01d
     - first M5 track 6 nm past the pins
     - 0.096 um apart
     - 0

In route01b the remaining net reached its pin by a via on the first M5 track past the pin, 12 nm beyond it, and
the metal around that via reached the rail. Blocking M4 over the strip behind the pins (route01c) took tracks
that every pin needed and made it far worse, so it was dropped. The router's own mending step left the three
markers of route01b as they were. In route01d the first M5 track lies 6 nm past the pins, so that a via there
still overlaps its pin and its metal stays clear of the rails. The floorplan keeps that rule, and the stacked
SRAMs stay 0.096 um apart.

Global routing in route01d ended with 2 to 6 gcell edges above their adjusted capacity, all with free tracks,
and no overflow was left for detailed routing.

Not checked in these runs: extracted timing, the sign-off's own DRC and LVS.
