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

Global route then showed what the strip costs. The same timing session as
in runs/2026-12-21-route-hold-repair.rst (clock-tree database, global
route, no repair) read hold at FF -6.8 ps, against -60.5 ps without the
fence, but setup at SS -523.6 ps. The route stage's own global route on
the database needed 24 of its 30 extra congestion iterations and 21
minutes, against 5 without the fence, and ended with no overflow but
1,116,879 um of wire against 927,989 um:

::

  M2              632619        326879           51.67%             0 /  0 /  0
  M3              851011        439297           51.62%             0 /  0 /  0
  [INFO GRT-0018] Total wirelength: 1116879 um
  [INFO GRT-0303] Global routing runtime = 00:21:09

Flat synthesis leaves the lanes' gates without lane names, so the fence
holds only the 2,400 lane registers. The longer wiring suggests that the
strip packs them too tightly for the logic around them; the congestion map
and the paths were not read. The route stage was stopped at its first repair.
The fence is not in the flow. Keeping the lanes out of the bank row's
channels, rather than packing them into a strip, is the next attempt. The
lines tried were:

::

  set bank_top [tcl::mathfunc::max {*}[lmap bank $banks { [$bank getBBox] yMax }]]
  set lane_cells {}
  foreach inst [$block getInsts] {
      if {[string match {g_lane*} [$inst getName]]} { lappend lane_cells $inst }
  }
  fence "lanes" [list [$core xMin] [expr {$bank_top + $halo}] [$core xMax] [expr {$bank_top + [um 21.0]}]] [unique_by_name $lane_cells]

Soft blockages over the channels
================================

A second trial left the lanes free and put a soft placement blockage over
each of the 8 channels between the banks of the bank row, removed again
after global placement. Global placement did not finish:

::

  regions: 8 bank row channels blocked for global placement
        680 |   1.4529 |  6.457709e+05 |   +0.00% |  7.34e+03 |  (index_write)
  [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, resulting in an invalid step length (Inf or NaN).

The index ring's write-stage fence still overflowed (1.45) when the step
failed. Why the blockages upset that region was not looked into.
