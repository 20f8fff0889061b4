closure-2: margins, resized cores and the repair after routing
==============================================================

Both partitions were built again from floorplan to GDS, at four threads
each beside other work, from the synthesis results of run release-1 (the
RTL and synthesis settings are unchanged). The run carries these changes:

- the repairs after placement, after the tree and at global route aim 30 ps
  above setup and 6 ps above hold (10 ps before);
- the merger's valid, band, row and tile pins sit at the end of each lane's
  span nearest the middle of the strip;
- the lane's core is 13 rows taller and the merger's 80 sites wider;
- the core straps run to 0.5 um from the memories (committed after run
  release-1).

The repair stage on the routed database was started on both partitions,
and both were stopped (see below), so the final views come from the routed
databases without it.

Setup
-----

The misses of run release-1 were short paths with clock skew against
them. On the lane, head_slot_q[0] launched on the ungated branch at 395 ps
behind seven delay buffers, and lw_rsp_group_o[87] captured behind a local
gate at 320 ps: 75 ps of skew, where the clock report of the tree step
(placement parasitics) had 37 ps between the two branches. The data path
ran through a daisy chain of three BUFx5 (fanout 42 to 48, 360 ps) and
60 um of wire from the tail mux at x = 69 um to the west lend register.
On the merger, p0_band[0] entered at the west end of band 0's span
(x = 1.25 um) and its register stood in the middle of the strip (66 um),
behind a hold buffer that drove the whole wire (181 ps). The band tags
steer all four bands, so their registers belong in the middle; the tags'
pins now sit at the inner end of each span, and p0_band[0] lies 18 um from
its register.

Extraction took 16 to 30 ps from global route's slack in runs route-1 and
release-1, so the repairs before routing now aim 30 ps high. The flow drops
SETUP_SLACK_MARGIN at placement, so the placement repair reads its own
copy. The repairs cost 206 threshold-voltage swaps and 70 upsizes on the
lane and 381 and 87 on the merger at global route, for 0.2% and 0.3% of
area::

    lane   [INFO RSZ-0051] Resized 276 instances: 70 up, 0 up match, 0 down, 206 VT
           final | 1 | 276 | 115 | 10 | 48 | +0.2% | 27.210 | 0.0 | 0.0 | 3 | ...
    merger [INFO RSZ-0051] Resized 468 instances: 87 up, 0 up match, 0 down, 381 VT
           final | 1 | 468 | 123 | 12 | 72 | +0.3% | 25.144 | 0.0 | 0.0 | 4 | ...

After routing, sign-off reads setup at +38.6 ps on the lane and +0.5 ps on
the merger, whose worst paths are now inputs (p3_data[79] to
part_data_q[463]) timed against the mean clock arrival.

Hold and cells
--------------

Hold buffers were the largest kind of cell added after synthesis: 2,588 in
the lane at a margin of 10 ps, 1,304 of them between scan flops. At 6 ps the tree step
inserted 1,584 (2,480 before), and the routed lane holds 930 fewer hold
buffers than in run release-1. Hold then lost 13 ps on the lane between
global route (+6.0 ps) and extraction, at the entry memory's address pins::

    fail hold/func/FF: -0.007007 ns (at least 0), u_sram_entry.address_q[4]$_DFF_P_/QN
         to u_sram_entry.u_ram/addr_in[4]; 4 of 10750 endpoints miss, by 0.01206 ns in all

The repair stage found 78 lane endpoints under its 6 ps margin and mended
them with 35 hold buffers (+2.0 ps) before it was stopped.

.. list-table:: Cells of the final databases by kind (fill aside)
   :header-rows: 1

   * - kind
     - lane release-1
     - lane closure-2
     - merger release-1
     - merger closure-2
   * - logic from synthesis
     - 19,944
     - 19,944
     - 18,011
     - 18,011
   * - port buffers
     - 984
     - 984
     - 821
     - 821
   * - repair buffers (placement, global route)
     - 1,143
     - 1,369
     - 1,374
     - 1,540
   * - hold buffers
     - 2,588
     - 1,658
     - 1,987
     - 1,810
   * - tree (buffers, delay stages, loads, gates)
     - 1,150
     - 1,115
     - 966
     - 971
   * - taps and ties
     - 1,445
     - 1,491
     - 2,004
     - 2,004
   * - total
     - 27,254
     - 26,561
     - 25,163
     - 25,157

Repair after routing
--------------------

On the merger the stage found setup met (+14.4 ps) and hold at +2.2 ps,
inserted 45 hold buffers and removed the wires of the 90 changed nets.
With only their guides left, track assignment took 252 and 186 wires, but
the router's first pass stood at 302,349 violations at 30% and 479,369 at
60%, as in run eco-0 with every guide kept. The violations come with the
kept wires, so the stage now removes every signal wire once the repair has
changed a net, and routes the block again from its guides, as the route
stage does. Restarted so on a copy of the merger, the stage's first pass
ended at 7,382 violations, where the route stage's ended at 7,398::

    ECO changed the pins of 90 nets
    [INFO DRT-0184] Done with 93721 vertical wires in 8 frboxes and 68923 horizontal wires in 2 frboxes.
        Completing 30% with 1426 violations.
    [INFO DRT-0199]   Number of violations = 7382.

That run was stopped after its first pass to end the session, so the
stage has not yet finished on either partition. It costs about one more
detailed route (99 and 123 minutes here at four threads); a repair that
changes nothing keeps the wires.

Supply drop
-----------

With the straps at 0.5 um from the memories the lane passes (0.41%), and
the merger's worst point moved to the rows east of band 2's first file::

    fail drop/VDD: 1.0126 % (at most 0.5), 7.09 mV at clkbuf_u_band2.u_file_high.u_macro (121.068, 26.73)
    fail drop/VSS: 0.95714 % (at most 0.5), 6.7 mV at clkbuf_u_band2.u_file_high.u_macro (121.068, 27)

The rows stop at the files' 2 um halo (x = 120.53 um), and the nearest
VDD strap with vias there stood at 125.77 um: the one at 120.31 um ends just
short of the rails. Each file's clock buffer sits at such a row end. The
grid now puts a strap of each net just inside every row end beside a
memory. Rebuilt on a copy of the routed merger, that grid read 0.36% in
the sign-off check, against 1.01% for the committed grid rebuilt the same
way. The new grid has not been through placement and routing yet.

.. list-table::
   :header-rows: 1

   * - figure
     - lane release-1
     - lane closure-2
     - merger release-1
     - merger closure-2
   * - setup WNS, func, slow (ps)
     - -16.1
     - +38.6
     - -20.6
     - +0.5
   * - setup WNS, func, fast (ps)
     - +193.0
     - +200.2
     - +182.2
     - +184.0
   * - hold WNS, slow / fast (ps)
     - +31.0 / +0.6
     - +26.2 / -7.0
     - +34.1 / +4.0
     - +32.4 / +1.9
   * - slew
     - pass
     - pass
     - 330 ps at dr_data[56]
     - pass
   * - static drop, VDD
     - 0.78%
     - 0.41%
     - 0.97%
     - 1.01%
   * - utilization (limit 54% / 53%)
     - 54.82%
     - 52.58%
     - 53.47%
     - 52.37%
   * - die (um)
     - 97.2 x 122.85
     - 97.2 x 126.36
     - 216.0 x 48.6
     - 220.32 x 48.6
   * - detailed route
     - 111 min, 7 threads
     - 123 min, 4 threads
     - 91 min, 7 threads
     - 99 min, 4 threads

Both partitions routed with no global-route overflow and no violation.

Open
----

The lane misses hold by 7.0 ps at the fast corner, and the merger's drop
is over its share; the repair stage with a full reroute and the row-end
straps are committed and not yet run. The utilization lands 1.4 points
(lane) and 0.6 points (merger) under the limits: the cores were sized
before the hold margin's saving was known. Sign-off ran its timing and
layout groups only, so function, logic, DRC and LVS were not run on these
databases, and neither were the project's own checks.

The pictures runs/spmm_lane_routed.png and runs/spmm_merger_routed.png show
the routed partitions of this run (flow/scripts/picture.tcl, reduced to 64
colours).
