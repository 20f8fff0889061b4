release-7: the top's clock gates fed a sharp edge, all levels rebuilt
===================================================================

A clean clone of commit 6099b95 built both partitions with make -j 2
partitions (FLOW_THREADS=6), and make lane-b0 built the B0 lane on them
(FLOW_THREADS=4). The clone then took commits up to 96d5bce, which change
only the top's flow files and make's sign-off flags, and make top
(FLOW_THREADS=8) built the top. Its first clock tree was read, the tree hook
was changed (commit 3feb099), and the top was built again from its placed
database; its hold stage ran with commit 96d5bce in place. make tile-b0
merged the B0 lane into the new top. `signoff run --record` ran on every
level of both revisions, and `signoff run --release` after it on each
(each level's two runs are separate, as the command records no figures in a
release run). The partitions and the B0 lane came out exactly as in
release-6.

The clock gates' enable
-----------------------

Release-6 missed setup by 6.6 ps at m_axis_tready into the clock gate
_14746_/ENA. Read on this run's first tree (sign-off's constraints, slow
corner, placement estimates), the same path missed by 25.9 ps:

::

     2   22.7   14.4   26.6 1247.7 ^ wire4122/Y (BUFx24_ASAP7_75t_L)
                173.2   51.9 1299.7 ^ _14746_/CLK (ICGx1_ASAP7_75t_R)
                      -95.0 1176.7   library setup time
                             -25.9   slack (VIOLATED)

wire4122, a long-wire buffer of the clock net repair, drove five of the
output buffer's gates 105 um away, so their clock pins saw 173 ps of slew
and the gates' enable setup time rose to 95 ps. The tree hook now puts a
buffer beside every clock gate that stands more than 40 um from its clock
net's driver (CTS_GATE_FEED_DISTANCE), shared by the gates of one net within
each 40 um square. It fed 12 gates through 5 buffers. On the new tree the
clock pin saw 21.9 ps, the setup time fell to 70.3 ps and the gate's clock
came 18 ps later, and the path read -5.6 ps (+6.2 ps with the clock wires
estimated on M5, as the flow's hooks do).

The rest of that path was the port: m_axis_tready's input buffer stood
104 um from its pin, so the port's driver met 18.6 fF of wire (56.6 ps).
Moving the buffer beside the pin as a BUFx4f took the path from +6.2 ps to
+22.0 ps on the new tree in a trial (clock wires on M5). The hold stage now moves such buffers
(further than ECO_PORT_BUFFER_DISTANCE = 40 um, on paths under its setup
window). On the routed top the gate's enable closed with +62.3 ps before
the hold stage, so no port buffer was moved in this run.

The top's stages
----------------

.. list-table::
   :header-rows: 1

   * - stage
     - setup / hold (ps), the flow's view
     - what changed
   * - tree (4_1_cts)
     - +0.5 / +10.0
     - 5 gate feed buffers
   * - global route
     - +2.6 / +6.7
     -
   * - routed repair (5_4_eco)
     - +0.9 / -1.7 before
     - 114 cells added, 1 resized, whole top routed again
   * - hold stage (5_5_hold)
     - -22.9 / -3.2 before
     - 14 slew buffers, the AXI4-Lite gate from ICGx2 to ICGx3 (326.7 ps at
       wire4126/A), 3 threshold swaps for setup, 1 buffer before lane 3's
       scan input, 1,046 delay cells (1,040 endpoints under the 12 ps margin
       in the first round), whole top routed again
   * - threshold swaps (5_6_vt)
     - +20.4 / -5.8
     - 3 drivers of slew pins to LVT (328.7 ps and 320.1 ps)

The judges of the hold stage read setup +14.1 ps and hold +12.0 ps (func,
fast corner) before its route. The flow's view mixes the corners and is
given for the trend only.

Results
-------

.. list-table::
   :header-rows: 1

   * - level
     - ``--record``
     - setup / hold (ps)
     - ``--release``
   * - spmm_lane
     - SIGNOFF PASS, 27 checks
     - +45.7 / +12.6
     - SIGNOFF PASS, 28 checks
   * - spmm_merger
     - SIGNOFF PASS, 27 checks
     - +8.6 / +3.4
     - SIGNOFF PASS, 28 checks
   * - spmm_tile
     - SIGNOFF PASS, 29 checks
     - +20.4 / +6.7
     - SIGNOFF PASS, 30 checks
   * - spmm_lane_b0
     - SIGNOFF PASS, 29 checks
     - +39.7 / +13.4
     - SIGNOFF PASS, 30 checks
   * - spmm_tile_b0
     - SIGNOFF PASS, 29 checks
     - +20.4 / +6.0
     - SIGNOFF PASS, 30 checks

The top's first sign-off run read its setup and slew rows of signoff/pending
with nothing under them and asked for their removal; the rows were removed
(commits dbbf2f5 and 19edd55) and
both tops were run again. The figures above are those second runs'. The
top's worst setup is +20.4 ps at the slow corner and its worst hold +6.7 ps
at the fast corner; no pin is over the slew limit. Power 177.90 mW. The B0
lane added 87 cells and removed 72, as in release-6.

Own checks (on release-7's final netlists)
------------------------------------------

- flat-timing fails in mode func. Setup at the slow corner is -1.7 ps (TNS
  -3.2 ps), scan_in[7] into lane 3's ld_data_q[118]/SI, through the lane's
  own input buffer (88.3 ps) and its 118.6 ps hold cell. Hold at the fast
  corner is -6.8 ps (TNS -426.9 ps), lane 2's lend port output
  le_rsp_group_o[16] into u_lend_stage2.to_east_rsp_group[16]: the lane's
  register is clocked at 382.3 ps and the staging register at 436.8 ps,
  while the top's sign-off on the lane's views passes these paths (its worst
  hold anywhere is +6.7 ps), so flat timing reads them at least 13.5 ps
  worse. Shift passes at both corners (+7.1 ps hold at
  the fast corner). In release-6 hold passed and setup missed by 13.1 ps.
- check-utilization, check-slvt (0% SLVT at every level), scan-shift (the
  top: 8 chains, 28,642 scan flops), xcheck (28 control outputs known in all
  512 cycles) and trace-compare (all 10,538 cycles match) pass.
- idle-power passes: 13.07% (51.10 mW under load, 6.68 mW idle, typical
  corner). idle-power-b0 passes: 13.12% (51.13 mW, 6.71 mW).
- The three clock reports ran.
- make handoff-a0 and handoff-b0 built both revisions' views (26 files
  each, listed in each MANIFEST).

What this run did not do
------------------------

- Flat timing was not run on the B0 tile.
- The flat hold miss was found after the top was finished, and no stage was
  run for it. The hold stage judges the top on the partitions' views, which
  read these lend paths at least 13.5 ps better than flat timing does, more
  than its 12 ps margin.
