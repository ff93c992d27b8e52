===========================================
Second full run from a clean checkout
===========================================

``make signoff THREADS=10`` ran in a fresh clone at 1d5bb13 with an empty
build folder. It carries every change since the first full run: the read
port's reset in the output register, synthesis without FSM recoding, the
sort by name in the regions script, the redrawn power grid, port buffers,
the scan-input hold constraints, slew and capacitance margins at global
route, the balanced gated branch at the index ring's outputs, and the ECO
stage that repairs on the extracted parasitics.

Flow figures (flow's own timing, SS for setup and FF for hold):

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS / TNS, ps
     - hold, ps
     - other
   * - synthesis
     -
     -
     - 64,302 cells, 14,200 um2
   * - placement
     - -10.1 / -43.2
     -
     - design area 15,462 um2
   * - clock tree (placement parasitics)
     - +2.2 / 0
     - +5.8
     - 70,698 cells; 1,527 port registers within 24.4 ps of the mean;
       macro lead 44.1 ps at SS, 29.2 ps at FF
   * - global route after two repair rounds
     - +5.1 / 0
     - -31.8 (left to the ECO stage)
     - 0 overflowing GCells; 1,409 slew buffers in the first round
   * - detailed route
     -
     -
     - 0 router violations
   * - extracted (route stage's SPEF)
     - -47.4
     - -37.1
     - 2 slew misses

The route stage repaired setup at global route in two rounds and left hold
to the ECO stage (runs/2026-12-21-route-hold-repair.rst). The extracted
parasitics read 52.5 ps worse than global route on setup, as in the first
run, so the gap that the correlation record found stands.

ECO stage
=========

The stage read the route stage's SPEF over the placement estimate, with an
incremental global route open, and repaired in three steps:

::

  eco: routed database, setup -47.4 ps, hold -37.1 ps, 2 slew misses
  [INFO RSZ-0034] Found 130 slew violations.
  [INFO RSZ-0038] Inserted 178 buffers in 128 nets.
  [INFO RSZ-0094] Found 164 endpoints with setup violations.
      final |       0 |      25 |        2 |      0 |     3 |    +0.0% |   17.985 | ...
  [INFO RSZ-0046] Found 2331 endpoints with hold violations.
          0 |       0 |       0 |            0 |    +0.0% | -37.118 | -25786.896 | u_vertex_ring.u_bank_9.u_macro/wdata_in[10]
      final |       0 |      53 |            0 |    +3.0% |  -1.373 |  -1.373 | g_lane[3].u_param_lane.u_scale_u.partial_carry[20]$_DFF_P_/SI
  [WARNING RSZ-0064] Unable to repair all hold checks within margin.
  eco: 6889 cells changed, 11671 nets changed, 6861 unwired before their wires were destroyed
  eco: 11693 nets to route, 22 of them unwired by the incremental route

The hold repair's own count (53) covers its last pass only. The database
after the repair holds 9,848 cells named ``hold*`` against 3,167 in the
route stage's, so the stage added 6,681 hold buffers. Setup closed on the
estimate with 24 LVT-to-SLVT swaps and two buffers. Hold stopped 11.4 ps
short of its 10 ps margin.

The counts settle the question of the open nets that the first run's
sign-off found after an ECO. The edits themselves left 6,861 of the 11,671
changed nets without a wire before the stage destroyed the rest, and the
incremental route then unwired 22 more nets that no edit had changed.
Every net that an edit or the incremental route touches must therefore be
routed again, and the stage fails if any net is left without a wire.

Routing the changed nets is the slow part:

.. list-table::
   :header-rows: 1

   * - step
     - time
   * - repairs and legalization
     - 5 minutes
   * - incremental global route of the changed nets (one thread, ends with
       congestion, GRT-0115)
     - 47 minutes
   * - detailed route, first attempt (started 06:31)
     - stopped in its third iteration (4,641 violations after the second)
       on a pin without access point (DRT-1231,
       ``u_registers.u_read_counter.upper[23]/SI``) before 06:49
   * - detailed route, second attempt (that net's wire destroyed)
     - stopped after its second iteration (36,978, then 8,906 violations)
       on two scan-enable pins (``u_read_port.vrd_data[279]/SE``,
       ``u_write_xbar.bank_write_data[751]/SE``) before 07:17

The third and last attempt (the two scan-enable nets' wires destroyed)
did not converge. Its violation counts by iteration, as the log gives
them at 07:45:

::

  [INFO DRT-0199]   Number of violations = 41093.
  ... 13025, 12048, 10090, 9736, 9660, 9635, 9595

Where the remaining violations lie was not read. The run was stopped in
that attempt at 08:10, so it ends without a final database, and the
latest sign-off figures remain those of the first full run.

A full global route of the edited database in place of the incremental one,
tried on a copy, had not finished after 15 minutes and was stopped.

Why the lane trees read late
============================

The lane-3 clock nets that global route reads slowest span the whole
height of the die. Counting each lane's cells by band on the clock-tree
database (south band below y = 32 um, bank row from 32 to 66 um, datapath
above) shows why:

.. list-table::
   :header-rows: 1

   * - lane
     - ``u_scale_u`` south / bank row / north
     - ``u_scale_v`` north
   * - 0, 2, 5
     - 0 / 0 / 199
     - 197
   * - 1
     - 0 / 4 / 195
     - 197
   * - 3
     - 184 / 14 / 1
     - 197
   * - 4
     - 5 / 73 / 121
     - 197

The global placer pushed lane 3's u multiplier through the bank row's
channels into the crossbar band, and half of lane 4's into the channels.
The column fences there are inclusive, so they hold the crossbar cells in
the band but keep no other cell out. The lane's gated tree then runs from
its clock gate in the bank row to leaves at y = 8 to 28 um and back north
over the banks (``clknet_2_3__leaf`` spans 113 um by 39 um in its global
route, ``clknet_2_0__leaf`` lies at y = 8.6 to 27.9 um). The worst hold
endpoint at global route, lane 3's ``partial_zero``, is a leaf of this
tree, and the lane's data paths take the same detour. How much of the
2,331 extracted hold misses this explains was not counted.

Next: fence every lane north of the bank row, as the plan's floorplan
places them, and keep the crossbar band to the crossbar and the port
registers, then build again from placement.
