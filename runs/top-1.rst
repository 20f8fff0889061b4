top-1: the top's clock tree by regions, balanced again on the global routes
===========================================================================

Run release-1 left the top with 545 ps of port skew, a divider clocked 545 ps
ahead of the registers' mean, and hold misses at the fast corner on the
drain into the output buffer. These development runs rebuilt the top's tree
from the placed database of run release-1 (run w1) and from a new placement
(run w2), with the partitions' views of run release-1, at four threads. No
run went past global routing in this record; figures are from the tree
step's placement estimate or from the global routes, as marked.

Cause
-----

The tree builder put the 459 ungated registers, spread over the die, on one
tree of their own (233 um of average sink wire) beside the 16 clock gates'
subtrees, and matched them with seven delay buffers ahead of that tree. Its
own repair of long clock wires then added buffers after the balancing. At
the tree step the gated branches stood within 36 ps of each other, while the
ungated registers spread from 509 to 703 ps::

    clock      branch                                               registers   min ps   max ps  mean ps
    core_clk   core_clk (port)                                            459     84.7    703.1    545.0
    core_clk   _14704_ ... _14719_ (16 gates)                     138 to 262    538.8    577.0

The placement estimate also missed what routing did to the clock: on the
global routes of run w1 the top's registers came 130 ps later than
estimated and the lanes' clock pins 175 to 190 ps later, each branch by its
own amount, because the routes go round the partitions.

Fixes
-----

- The ungated registers get a buffer for each 40 um region (CTS_REGION_SIZE),
  so that the tree builder sees only subtree roots, gates and region
  buffers, and the balancing after the tree pads both alike.
- The divider register is no longer clocked from the root buffer
  (CTS_ENABLE_ON_ROOT is gone): it sits on its own region at the clock pin
  with its gate, and no scan chain ends on it.
- A hook after global routing (flow/scripts/grt_post.tcl) measures every
  branch and partition pin on the routes' parasitics, pads the early ones
  and lines the partitions up with the top's registers at the mean of the
  slow and fast corners, and routes again. No repair runs there (see below).
- Slew is repaired again after the tree (CTS_REPAIR_DESIGN).
- The top's SDC sets the cells' slew limit of 320 ps on every pin, since the
  partitions' views set none: the scan input of lane 2 was reached over an
  unbuffered wire with 1 ns of slew.

Figures
-------

Register clock arrival of core_clk, run w1 (placement of run release-1):

.. list-table::
   :header-rows: 1

   * - stage
     - slow, min to max (mean)
     - fast, min to max (mean)
   * - release-1, tree step, estimate
     - 84.7 to 703.1 (556.2)
     - not measured
   * - w1, tree step, estimate
     - 507.7 to 572.8 (552.1)
     - 327.9 to 363.0 (337.8)
   * - w1, global routes, before the hook
     - 637.9 to 725.3 (682.3)
     - 431.1 to 491.9 (444.0)
   * - w1, global routes, after the hook
     - 723.5 to 793.3 (753.5)
     - 472.9 to 532.8 (486.9)

After the hook the lanes' and the merger's registers stood within 8 ps of
the top's mean at the mean of the two corners (from 80 ps early for the
merger and up to 50 ps late for the lanes).

Run w2 placed the top again with the divider and its gate fixed at the
clock pin and the chain order changed, and took the tree and the hook as
committed (commit 5f1d9b1). On its global routes, with one corner loaded at
a time:

.. list-table::
   :header-rows: 1

   * - figure
     - slow
     - fast
   * - branch means, the divider's region aside (ps)
     - 711.5 to 751.4 (mean of all 732.4)
     - 458.5 to 506.2 (mean of all 474.4)
   * - the divider's region (ps)
     - 845.1
     - 573.1
   * - worst setup (ps)
     - -667.7, u_clocking.divider_q to itself
     - not a miss
   * - worst hold (ps)
     - -0.4, u_clocking.divider_q/SE
     - -83.9, u_clocking.divider_q/SE; then -12.1 on the drain into the output buffer

The divider's feedback gate (_14691_, the AND with the reset) was again
placed beside the reset register, far from the divider fixed at the pin, so
its own loop runs out and back over two long nets (599 ps and 359 ps of
wire, 1,074 ps of slew at its D pin). Its region also came 113 ps after
the mean on the routes, which costs the scan enable's hold at the fast
corner. Run w2 was not routed.

A second placement of run w2 fixed the divider's input cone (the AND gate)
beside it at the pin before placement, and clocked the divider from the
ungated net at the pin through delay stages of its own, which the balance
then lines up with the mean (25 stages at the tree step). On the global
routes its feedback was local, but the reset reached the AND gate over a
last net of 64.8 fF, from a repair buffer far up the reset's tree, which
the routes gave 616 ps::

    place3447/Y (BUFx5_ASAP7_75t_R)    1 fanout  64.8 fF   1545.2
    _14691_/Y (AND2x2_ASAP7_75t_R)                615.9   2161.1
    u_clocking.divider_q/D                                   -526.8 ps slack

The hold at the fast corner read -38.8 ps on the drain into the output
buffer there. The repair after the tree now also buffers wires longer than
120 um (CTS_MAX_WIRE_LENGTH).

With that repair (commit of this record), the tree step and the global
routes of run w2 gave:

.. list-table::
   :header-rows: 1

   * - figure
     - slow
     - fast
   * - register clock arrival, min to max (mean), ps
     - 723.8 to 787.6 (747.8)
     - 474.4 to 530.6 (505.8)
   * - the divider's own stages, ps
     - 787.6
     - 474.4
   * - worst setup, ps
     - -405.3, core_stage2_q to divider_q
     - not a miss
   * - worst hold, ps
     - not a miss
     - -37.2, u_merger drain into u_out_buffer.entry_data_q[779]

The clock now meets the port-skew bound on the global routes at both
corners (the registers lie within 24 ps early and 40 ps late of the mean at
the slow corner, 32 ps and 25 ps at the fast one). The reset from
core_stage2_q, placed among its loads in the north strip, reaches the
divider under the merger through a buffer tree built by the placement's
repair, whose stages run up to 160 ps, and a last wire of 52.5 fF round the
merger (421 ps); the lend staging's resets miss by up to 134.6 ps on the
same tree. The reset needs a tree of its own, or registered copies near its
far loads, before the top can close; that is the next work.

Failed on the way
-----------------

- Delay stages built in odb after global routing crashed the router's
  callbacks (signal 11 in dbInst::create); they are now built by the
  resizer there.
- The flow drops CTS_BUF_LIST before global routing (RSZ-3012); the hook
  copies the tree's own buffer.
- Moving the core reset registers beside the divider at the clock pin put
  300 ps of wire between them and the stream handshakes at the west and east
  edges: s_axis_tready missed setup by 310 ps on the global routes of run
  w2. The reset registers stay where placement puts them, and the divider's
  reset input is a normal path repaired after the tree.
- The router's incremental mode stopped during the setup repair with an
  edge usage wrapped below zero (GRT-0228, run w1), and on run w2 the
  resizer's update of the routes stopped on the first net that
  repair_design changed, with no overflow reported (GRT-0232). The flow's
  own repair at global route (SKIP_INCREMENTAL_REPAIR = 0, without the
  hook) stopped the same way on a copy of run w2. Each change in the hook
  is therefore followed by a full global route.
- Repairs on placement estimates inside the hook removed 39 long-wire
  buffers in the setup repair, and the routes then read -838.2 ps of setup
  and -463.5 ps of hold (run w2). The hook runs no repair; the repairs after
  the tree stand, as in run release-1, and the misses they leave go to the
  routed database.

Power grid
----------

The top's drop at the merger was taken again on the routed top of run
release-1 with the grid rebuilt by pdngen and the sign-off command's ir
check alone:

.. list-table::
   :header-rows: 1

   * - grid
     - VDD
     - VSS
   * - release-1: M7 0.544 um at 10.8 um, M8 and M9 at 21.6 um
     - 5.75%
     - 6.60%
   * - M8 and M9 at 10.8 um
     - 2.89%
     - 4.08%
   * - and M7 straps of 1.088 um
     - 2.41%
     - 2.98%

The current map shows where the rest lies. The analysis feeds a partition's
current into each of its supply pins at the pin's centre (x = 220.08 um on
the merger), and 10 to 14 mA runs through single segments there::

    M8 219.509 37.948 -> M8 220.339 37.993   1.427e-02 A
    M6 219.353 60.180 -> M6 220.080 60.297   1.151e-02 A

On VSS the nearest M7 strap of the net lies 0.73 um along the merger's
0.288 um M6 pin from that point, and that piece of pin carries most of the
drop. The VSS figure stays open.
