place-2: a taller merger, a wider lane and macros on the track grid
====================================================================

Three floorplan changes were judged at placement and in trial global
routes (slow corner, ideal clocks, same settings as place-1).

The merger strip went from 271.0 x 38.6 um to 216.0 x 48.6 um at the same
core area. Each band now owns a quarter of the strip with its files at the
quarter's ends, and 16 um of rows lie above the files instead of 6.5 um.
The trial route's overflow over the files went from 948 to none::

  M2              201268         86033           42.75%             0 /  0 /  0
  M4              204960         80659           39.35%             0 /  0 /  0
  M6              162559         53812           33.10%             0 /  0 /  0
  Total          1052174        320657           30.48%             0 /  0 /  0

The lane went from 71.8 x 166.3 um to 97.2 x 122.85 um, with the entry and
pointer memories stacked on the east edge and the lend pins above every
memory. The top's outline around the row of lanes then shrank from
502 x 251 um to 440.1 x 216.0 um (2.04:1), and the empty side columns are
gone.

.. list-table::
   :header-rows: 1

   * - level
     - WNS before (ps)
     - WNS after (ps)
     - trial route overflow after
   * - spmm_lane
     - +0.9
     - +3.5
     - 0
   * - spmm_merger
     - +2.3
     - +6.6
     - 0
   * - spmm_tile
     - +8.6
     - +9.4
     - not run

The lane's selection loop kept 137.4 ps of slack (139.6 before). Every
floorplan check passed on both partitions. With the macros on the track
grid (below), the top placed at -5.6 ps, on one path.

The first detailed routes of both partitions then stopped in their first
pass with no path into the memories' pins::

  [ERROR DRT-0255] Maze Route cannot find path of net entry_data\[52\] in
  worker of routeBox ( 75810 15960 ) ( 79800 19950 ).
  [ERROR DRT-0255] Maze Route cannot find path of net net6510 in worker of
  routeBox ( 7980 7980 ) ( 11970 11970 ).

Every failing box held a memory's pin edge. The memories' M4 pins sit on a
0.048 um grid from the macro's origin, and the M4 tracks start at 0.012 um
from the die's, so a macro at y = 1.08 um put every pin half a track off.
The floorplan scripts now place every macro, and the partitions at the top,
at multiples of 0.048 um; both partitions then routed past the point where
they had stopped (run route-1).
