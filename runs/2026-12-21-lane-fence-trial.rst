=======================================
Lane fence north of the bank row, trial
=======================================

The second full run placed lane 3's u multiplier south of the bank row
(runs/2026-12-21-second-full-run.rst). A trial build from synthesis to the
clock tree, at 4 threads on 1d5bb13's RTL and scripts, added one fence at
the end of flow/regions.tcl: every ``g_lane*`` instance inside a strip from
1 um to 21 um above the top of the bank row, the full core width.

A fence from the bank row to the north edge left the other cells too
little room and stopped global placement:

::

  [INFO GPL-0019] Utilization:                   104.850 %
  [ERROR GPL-0301] Utilization 104.850 % exceeds 100%.

With the 20 um strip, every lane register lies north of the bank row
(199 of 199 ``u_scale_u`` registers in each lane, against 1 of 199 in lane
3 and 121 of 199 in lane 4 before), and both stages improved:

.. list-table::
   :header-rows: 1

   * - figure
     - second full run
     - with the lane fence
   * - placed WNS / TNS, ps
     - -10.1 / -43.2
     - -9.7 / -23.2
   * - clock tree setup / hold, ps
     - +2.2 / +5.8
     - +1.2 / +6.2
   * - register arrival spread at SS / FF, ps
     - 86.7 / 59.9
     - 57.4 / 41.7
   * - macro clock lead at SS / FF, ps
     - 44.1 / 29.2
     - 48.2 / 30.5
   * - worst port register from the mean, ps
     - 24.4
     - 21.9
   * - cells after the clock tree
     - 70,698
     - 70,177

Not yet run: global route and its hold figures on this database (the
timing session was still in global route when this record was written),
the route stage, and CI with the fence. The fence is therefore not in the
flow yet. The lines tried were:

::

  set bank_top [tcl::mathfunc::max {*}[lmap bank $banks { [$bank getBBox] yMax }]]
  set lane_cells {}
  foreach inst [$block getInsts] {
      if {[string match {g_lane*} [$inst getName]]} { lappend lane_cells $inst }
  }
  fence "lanes" [list [$core xMin] [expr {$bank_top + $halo}] [$core xMax] [expr {$bank_top + [um 21.0]}]] [unique_by_name $lane_cells]
