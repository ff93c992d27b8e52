==============================================
Lane fence with its logic, and the macro clock
==============================================

The second full run lost most of its hold at global route on lane 3's
gated clock tree, which crossed the bank row twice
(runs/2026-12-21-second-full-run.rst), and the register-only lane fence
that followed cost 524 ps of setup (runs/2026-12-21-lane-fence-trial.rst).
The trials below started from the second full run's synthesis and
floorplan (1d5bb13, no input changed since), built placement and the clock
tree at 4 or 5 threads, and were judged in one session that loads the
clock-tree database, routes it globally with the route stage's settings and
times it on the global route before any repair.

Lane fence with the lanes' own logic
====================================

Flat synthesis keeps the lane names on registers only, so the earlier fence
held 2,400 registers and kept their logic out of the strip. The fence now
also holds each cell of a lane register's fan-in cone that no other lane
reads. The cones are disjoint between lanes, so the fence holds 17,207
cells and 2,501 um2, and its depth is that area at the 60% placement
density:

::

  regions: 17207 parameter lane cells, 2501 um2, fenced in x 75.7 to 246.3 um, y 71.3 to 95.9 um

.. list-table::
   :header-rows: 1

   * - figure
     - second full run
     - lanes and their logic fenced
   * - placed WNS / TNS at SS, ps
     - -10.1 / -43.2
     - -8.1 / -45.2
   * - clock tree setup / hold, ps
     - +2.2 / +5.8
     - +0.2 / +3.6
   * - register arrival spread at SS / FF, ps
     - 86.7 / 59.9
     - 68.1 / 46.2
   * - worst port register from the mean, ps
     - 24.4
     - 19.0
   * - global route, setup WNS / TNS at SS before repair
     - -116.9 ps / -15.66 ns
     - -113.1 ps / -6.91 ns
   * - global route, hold WNS at FF before repair
     - -60.5 ps
     - -10.1 ps
   * - global route time, 5 threads
     - 297 s
     - 426 s

The worst hold endpoints at global route are now a tag FIFO scan input and
the write pins of banks 8 and 9, not the lanes. The fence is in
flow/regions.tcl from 736f2aa.

Hold repair on a SPEF of the global route, not adopted
======================================================

Hold repair on the global-route estimate reroutes every net that it edits
(runs/2026-12-21-route-hold-repair.rst). We wrote the estimate as SPEF
(``estimate_parasitics -global_routing -spef_file``), read it back for each
corner, repaired hold to a 10 ps margin, legalized inside an incremental
route and timed the result on the global route again:

.. list-table::
   :header-rows: 1

   * - figure
     - second full run's tree
     - lane-fenced tree
   * - hold on the SPEF before / after repair, ps
     - -60.6 / +10.0
     - -10.2 / +10.0
   * - hold buffers, repair time
     - 1,416 in 635 s
     - 1,467 in 611 s
   * - incremental route
     - 143 s
     - 155 s
   * - hold on the global route afterwards, ps
     - -26.7
     - -12.8
   * - hold after a fresh global route of the repaired database, ps
     - -22.8
     - -11.1

The repair reached its margin on the SPEF, but the global route afterwards
read the same endpoints worse than before on the lane-fenced tree. Every
one of the 20 worst endpoints after the fresh route was a register-file
input (the patch queue's low macro, bank 12). Why the repaired state does
not survive the reroute was not found, so the route stage keeps hold for
the ECO stage.

The macro clock on the global route
===================================

The same bank 12 write-data check, on placement parasitics and on the global
route of the lane-fenced tree, at FF (late arrival at the macro clock pin):

.. list-table::
   :header-rows: 1

   * - step
     - placement, ps
     - global route, ps
   * - ``core_clk`` port
     - 43.5
     - 70.9
   * - ``clkbuf_0_core_clk``
     - 30.5
     - 34.8
   * - ``macro_clock_root_buf`` (BUFx16f)
     - 17.4
     - 20.7
   * - ``macro_clock_east_buf``
     - 45.3
     - 61.6
   * - ``macro_clock_pair_buf_5`` (100 fF of clock pins)
     - 41.8
     - 45.6
   * - wire to ``wclk``
     - 8.5
     - 10.0
   * - arrival at ``wclk``
     - 187.0
     - 243.6
   * - launching register's leaf buffer output (early)
     - 195.4
     - 237.3

The register tree is 42 ps later at global route and the macro subtree
57 ps, most of it on the 240 um root net and the east branch. The lead that
the clock-tree stage tuned to 50 ps on placement parasitics is therefore
about 15 ps smaller at FF once routed, and the macro inputs' 50 ps hold
check misses.

The clock-tree stage now aims at 75 ps of lead on placement parasitics and
may tap the port's own net. It chose ``clkbuf_regs_0_core_clk/Y`` with the
BUFx16f root:

.. list-table::
   :header-rows: 1

   * - lead, ps
     - placement, SS / FF
     - global route, SS / FF
   * - target 75 ps
     - 60.8 / 34.7
     - 47.6 / 21.3

Setup at global route before repair was -98.0 ps (-113.1 ps with the
50 ps target). Macro-pin hold still read -24.8 ps at global route (bank 2
write data, +2.3 ps on placement parasitics), with banks 0 to 3 and 7 among
the worst, whose west branch is the slowest of the macro subtree (macro
arrivals 236.0 to 273.8 ps at FF). The clock-tree stage's hold repair
therefore sees 25 ps of extra hold uncertainty at the 44 macro clock pins,
which is removed after that repair. Both changes are in flow/cts.tcl from
32bbffe. In the full run at that commit the repair inserted 4,206 hold
buffers for 1,954 endpoints, and the stage ended at +4.0 ps of hold (FF)
and -0.4 ps of setup (SS) on placement parasitics with 71,802 cells.

Extracted
=========

The full runs at 736f2aa and 32bbffe gave the extracted figures. The
lane fence held: the ECO stage's first hold repair needed 485 and 332
buffers, against 6,681 in the second full run. The lead target did not:
extraction reads the macro lead larger than placement, not smaller as
global route does, so the 75 ps target overshoots.

.. list-table::
   :header-rows: 1

   * - macro lead at SS / FF, ps
     - placement
     - global route
     - extracted final database
   * - target 50 ps (736f2aa)
     - 49.9 / 28.3
     - not read
     - 64.0 / 42.2
   * - target 75 ps (32bbffe)
     - 60.8 / 34.7
     - 47.6 / 21.3
     - 81.6 / 50.0

The padding of the macro inputs did what it was for: hold on the
extracted route-stage database was -20.7 ps against -33.6 ps, and no
macro pin was among the worst hold endpoints at global route.

Not checked
===========

- Balancing the macro subtree's west and north branches against the east
  one.
- A placement target near 35 ps, which the two extracted figures point to.
