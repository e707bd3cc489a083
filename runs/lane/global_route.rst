=========================================
Lane global route over the macro row
=========================================

The lane routes its signals on M2 to M5. Global routing ends with no edge
short of tracks, but with 72 gcell edges over the capacity that the
platform's 25% layer adjustment leaves, all in the band just north of the
macro row.

1 Cause
=======

The five macros fill the south half of the core, and the gaps between them
are under 14 um wide, so they hold no rows. Every cell therefore stands in
the north half, and the rows there are 69% full at global route while the
plan's utilization reads 53%. The fullest bins lie on the first rows above
the table's pins and above the east pair's channel, where the four banks'
256 read bits meet their multiplexers. The global router reported 72 gcell
edges over the adjusted capacity by 75 tracks, all with free tracks, and its
tightest area at (75.2, 46.7) to (77.5, 49.0) um at 110% of what detailed
routing can fill, with 1.3% of the die above 100%.

Cell density per 5.4 um bin, in percent of the row area, was 60 to 90% over
the rows and 92 to 97% in the bins at x = 43 to 48 um and 65 to 81 um on the
first rows.

2 Tries
=======

Each was judged at global route from the same placement or floorplan. None
removed the excess, so none was kept.

======================================================= ================
Try                                                     Edges over
======================================================= ================
as built                                                72
soft blockage 8 x 5 um over each macro's pin edge       87
macro halo of 4 um on the north side, not 2             60
hold margin 0 ps, not 5                                 60
======================================================= ================

The blockage only moved the tightest place to the west edge of bank 2. The
wider halo took 200 um2 of rows and left them 73% full.

3 Decision
==========

Since every edge still had free tracks, detailed routing was tried on the
global route as built. It reached 0 violations in its fifth pass, in 6 s, from 411, 282 and 129
after the passes before.

The flow goes on to detailed routing with this result. The router's checker
at sign-off found no marker and no open or short. The excess over the
adjusted capacity stays listed here. It would go with a lane whose macro row
leaves rows between the banks, which the plan's floorplan does not.
