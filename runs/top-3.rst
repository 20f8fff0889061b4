top-3: the top's estimates fitted to its extraction
==================================================

Run release-4 closed the partitions, but the top missed on setup at one
partition scan input (-16.4 ps), on the merger's scan outputs (-42.5 ps),
on 22 slew pins (up to 651.6 ps) and on a few ps of hold. This run found a
common cause in the estimates that the top's global-route stage balances
and repairs on, and tried the fixes on run release-4's own clock tree in a
scratch work folder, from 4_cts.odb through the global-route stage.

Clock lateness
--------------

The flow's clock report on the routed top of release-4, with the sign-off
parasitics, put every partition's registers after the top's own:

.. list-table::
   :header-rows: 1

   * - pin
     - late at the slow corner (ps)
     - late at the fast corner (ps)
   * - u_lane0/clk to u_lane3/clk
     - 51.2 to 83.1
     - 32.3 to 46.9
   * - u_merger/clk
     - 176.4
     - 68.3

The global-route stage had lined them up on its own estimate, where the
top's registers came at 637.4 ps at the mean corner against 480 ps after
extraction, and the lanes' pins at 357 to 370 ps against 249 to 271 ps.
The top's tree is mostly wire and the partitions' trunks mostly cells, so
the platform's layer figures, which were fitted on dense blocks, made the
top's registers later than the partitions. A late merger launches its scan
outputs late (the -42.5 ps), and late lanes capture the lend staging late,
which is the hold that flat timing missed by 9.1 ps at the lend pins.

Per net, the extraction of release-4 against each net's routed length by
layer gave these figures (flow/scripts/rc_fit.py, written to
flow/spmm_tile/rc_fit.tcl):

.. list-table::
   :header-rows: 1

   * - layer
     - platform C (fF/um)
     - signal nets, fitted
     - clock nets, fitted
     - R fitted (ohm/um; platform)
   * - M2
     - 0.185
     - 0.149
     - 0.095
     - 29.7 (46.2)
   * - M3
     - 0.154
     - 0.119
     - 0.113
     - 31.4 (36.3)
   * - M4
     - 0.189
     - 0.166
     - 0.105
     - 18.0 (20.3)
   * - M5
     - 0.172
     - 0.147
     - 0.101
     - 18.2 (19.3)

The clock nets' double spacing takes most of their coupling. Estimated
again on the same global routes with the fitted figures, the lateness read
59.5 to 89.8 ps for the lanes and 183.0 ps for the merger at the slow
corner, and 36.2 to 50.4 and 72.4 ps at the fast one, within 8 ps of the
extraction.

Slew
----

The nets from the south-edge ports (resets, scan enable, scan in and out)
to the lanes and the north strip go round the merger on M2 and M3, 200 to
250 um of M2 each (net3974, from scan_in[6] to lane 2, has 200 um of M2
and 72 um of M3). The merger's abstract blocks M1 to M6, and the global
router used no M7 over it even with M7's adjustment at 0 or with the M7
straps taken out, so the detour stands. No repair had seen it: placement
estimates take the straight line, and the top's global-route hook
repaired only setup and hold. repair_design on the global routes found 73
nets over the slew limit, and with the fitted figures 21, which it
buffered along their routes (38 buffers).

Hold across the AXI4-Lite clock
-------------------------------

With both corners loaded, the flow gives axil_clk the slow corner's
latency up to the divider's gate at the fast corner as well, so paths from
core_clk into axil_clk read up to 150 ps short of hold in the flow's view.
In the first trial of this run the hold repair took them with chains of
HB4xp67 cells (112 ps each at the slow corner), and setup at the slow
corner then missed by up to 82.7 ps (u_clocking.divider_q to
u_regfile.wstrb_q[1]/SI). That trial also read the clock estimate as a
second SPEF for each corner, and a second read_spef drops the parasitics
that the first gave every net it doesn't name: the signal nets had no wire
(0 fF on 18,516 drivers) while the repairs ran. The figures below come
from the stage with the two estimates merged into one file before it is
read.

The flow's constraints were given a false path for hold from core_clk to
axil_clk on the strength of the first trial. Run release-5 was built with
it, and sign-off then found real hold misses on scan hops from the core
into the AXI4-Lite registers (up to 25.6 ps at the slow corner), so the
exception was taken out again.

Result
------

Each corner alone, on the parasitics that the stage's last estimate
wrote, release-4's tree through the new global-route stage (with the
false path above in place):

.. list-table::
   :header-rows: 1

   * - figure
     - release-4's stage (flow's view)
     - this run, slow corner
     - this run, fast corner
   * - setup WNS, func
     - -258.5 ps
     - +9.4 ps
     - +185.6 ps
   * - hold WNS, func / shift
     - -48.8 ps
     - +43.7 / +57.0 ps
     - +8.4 / +10.5 ps
   * - delay-stage rounds on the partitions' trunk
     - 10
     - 5
     -
   * - slew pins over 320 ps
     - not repaired
     - 1 (wire4114/A, 371.9 ps, a clock net)
     -

The one slew pin left is on the axil gate's output, a clock net, which
repair_design leaves alone; on release-4's extraction the same net was
within the limit. These are estimates on global routes: the routed top of
run release-5 is the measurement.
