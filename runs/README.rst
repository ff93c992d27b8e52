====
Runs
====

One row for each flow run that decided something. WNS and TNS are setup at
SS in the ``func`` mode, in ps. Hold is at FF. Overflow is the global
router's count of overflowing GCells (all / crossbar band). Area is the
resizer's design area, cells and macros, in um2.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area
     - record
   * - trial synthesis, LANES 6, 7, 8
     - bbd1b29
     - synthesis
     -
     -
     -
     -
     -
     - 14,012 (LANES 6, before scan)
     - 2026-12-20-trial-synthesis.rst
   * - placed timing, run 1
     - before bbd1b29
     - placement
     - -406.6
     - -110,556
     - not run
     - not run
     - not run
     -
     - 2026-12-20-placed-timing.rst
   * - placed timing, run 5
     - bbd1b29
     - global route
     - -36.5
     - -95.7
     - not run
     - 99 / 61
     - not run
     - 15,155
     - 2026-12-20-placed-timing.rst
   * - crossbar band, run E
     - 6f2f316
     - global route
     - -10.9
     - -30.8
     - not run
     - 0 / 0
     - not run
     - 15,283
     - 2026-12-20-crossbar-congestion.rst
   * - clock tree on run E
     - 6f2f316
     - global route
     - -137.5
     - -23,221
     - -28.2
     - 0 / 0
     - not run
     - 15,742
     - 2026-12-20-clock-tree-and-global-route.rst
   * - read-data registers in the columns, placement
     - 7ad8890
     - global route
     - -10.2
     - -215.9
     - not run
     - 0 / 0
     - not run
     - 15,124
     - 2026-12-20-clock-tree-and-global-route.rst
   * - same, clock tree
     - 7ad8890
     - global route
     - -94.6
     - -14,520
     - -35.2
     - 0 / 0
     - not run
     - 15,587
     - 2026-12-20-clock-tree-and-global-route.rst
   * - same, route stage
     - 7ad8890
     - detailed route (stopped, DRT-0255)
     - -31.7
     - -466.2
     - -3.5
     - 0 / 0
     - not run
     -
     - 2026-12-20-clock-tree-and-global-route.rst

   * - patch queue macros both R0, placement
     - 4b64990
     - placement
     - -8.9
     - -103.1
     - not run
     - 0 / 0 (CI run)
     - not run
     - 15,134
     - 2026-12-20-clock-tree-and-global-route.rst
   * - same, clock tree (placement parasitics)
     - 4b64990
     - clock tree
     - +5.1
     - 0
     - +7.4
     -
     - not run
     - 15,591
     - 2026-12-20-clock-tree-and-global-route.rst
   * - same, route stage
     - 4b64990
     - detailed route (stopped, DRT-0255 on 3 nets)
     - -39.1
     - -662.5
     - -8.5
     - 0 / 0
     - not run
     -
     - 2026-12-20-clock-tree-and-global-route.rst

   * - patch queue stacked and mirrored, macros off the pin grid, route stage
     - fd8c5e7 (working tree)
     - detailed route (stopped, DRT-0255 at the queue's pins)
     - -23.0
     - -262.5
     - -18.2
     - 0 / 0
     - not run
     -
     - 2026-12-20-patch-queue-pin-access.rst
   * - macros on the M4 pin grid, whole second global route after repair
     - de30b97 (scripts), previous RTL
     - global route (stopped, setup)
     - -69.9
     - -816.4
     - -10.4
     - 0 / 0
     - not run
     -
     - 2026-12-20-route-stage-repair.rst
   * - same, repair outside the incremental route
     - a8a7d66 (scripts), previous RTL
     - global route (stopped, setup); detailed route run by hand
     - -81.5
     - -561.8
     - +3.9
     - 0 / 0
     - 0 after 42 min on 6 threads
     -
     - 2026-12-20-patch-queue-pin-access.rst

   * - clean run of the frozen RTL, placement
     - 41dd365 (RTL ad7db71)
     - placement
     - -7.3
     - -17.2
     - not run
     -
     - not run
     - 15,271
     - 2026-12-20-first-full-signoff.rst
   * - same, clock tree (placement parasitics)
     - 41dd365
     - clock tree
     - +6.6
     - 0
     - +7.6
     -
     - not run
     - 15,771
     - 2026-12-20-first-full-signoff.rst
   * - same, route stage (global-route parasitics, two repair rounds)
     - 41dd365
     - detailed route
     - -2.3
     - -2.3
     - +2.1
     - 0 / 0
     - 0 (router)
     -
     - 2026-12-20-first-full-signoff.rst
   * - same, extracted, no ECO edit (final database)
     - 449d7e2 from the ECO stage
     - GDS and whole sign-off run
     - -52.5
     - -3,034.9
     - +1.3
     - 0 / 0
     - 0 (router and sign-off)
     - 15,857 (10,034 cells, 5,822 macros)
     - 2026-12-20-first-full-signoff.rst

   * - clean run, placement
     - 930860b
     - placement
     - -10.1
     - -43.2
     - not run
     -
     - not run
     - 15,462
     - 2026-12-21-route-hold-repair.rst
   * - same, clock tree (placement parasitics)
     - 930860b
     - clock tree
     - +2.2
     - 0
     - +5.8
     -
     - not run
     - 15,987
     - 2026-12-21-route-hold-repair.rst
   * - same, route stage, hold repaired at global route
     - 930860b
     - global route (stopped after about 50 minutes of hold repair)
     - +5.2 (round 1)
     -
     - -31.8 before the round's repair
     - 0 / 0
     - not run
     -
     - 2026-12-21-route-hold-repair.rst

   * - second full run, placement
     - 1d5bb13
     - placement
     - -10.1
     - -43.2
     - not run
     -
     - not run
     - 15,462
     - 2026-12-21-second-full-run.rst
   * - same, clock tree (placement parasitics)
     - 1d5bb13
     - clock tree
     - +2.2
     - 0
     - +5.8
     -
     - not run
     - 15,987
     - 2026-12-21-second-full-run.rst
   * - same, route stage (global route; detailed route)
     - 1d5bb13
     - detailed route
     - +5.1
     - 0
     - -31.8 (hold left to the ECO stage)
     - 0 / 0
     - 0 (router)
     -
     - 2026-12-21-second-full-run.rst
   * - same, extracted; ECO stage
     - 1d5bb13
     - ECO detailed route (not converging, 9,595 violations after 8 iterations)
     - -47.4 before the ECO
     -
     - -37.1 before the ECO
     -
     - not run
     -
     - 2026-12-21-second-full-run.rst
   * - lane fence trial, placement and clock tree
     - 1d5bb13 with the fence
     - clock tree
     - +1.2 (placed -9.7)
     - 0 (placed -23.2)
     - +6.2
     -
     - not run
     - 15,998
     - 2026-12-21-lane-fence-trial.rst
   * - same, global route without repair
     - 1d5bb13 with the fence
     - global route (stopped at the first repair)
     - -523.6
     -
     - -6.8
     - 0 / 0 after 24 extra iterations
     - not run
     -
     - 2026-12-21-lane-fence-trial.rst
   * - soft blockages over the bank row channels, no lane fence
     - 1d5bb13 with the blockages
     - global placement (GPL-0305, diverged)
     -
     -
     -
     -
     -
     -
     - 2026-12-21-lane-fence-trial.rst
   * - lane fence with the lanes' logic, trial, clock tree
     - 1d5bb13 with the fence of 736f2aa
     - clock tree
     - +0.2 (placed -8.1)
     - 0 (placed -45.2)
     - +3.6
     -
     - not run
     - 16,006
     - 2026-12-21-lane-logic-and-macro-clock.rst
   * - same, global route without repair
     - 1d5bb13 with the fence of 736f2aa
     - global route
     - -113.1
     - -6,905
     - -10.1
     - not read
     - not run
     -
     - 2026-12-21-lane-logic-and-macro-clock.rst
   * - macro lead target 75 ps, trial, global route without repair
     - 32bbffe's clock-tree stage on the trial's placement
     - global route
     - -98.0
     - -7,023
     - -24.8
     - not read
     - not run
     -
     - 2026-12-21-lane-logic-and-macro-clock.rst
   * - third full run, placement
     - 736f2aa
     - placement
     - -8.1
     - -45.2
     - not run
     -
     - not run
     - 15,521
     - 2026-12-21-third-full-run.rst
   * - same, clock tree (placement parasitics)
     - 736f2aa
     - clock tree
     - +0.2
     - 0
     - +3.6
     -
     - not run
     - 16,006
     - 2026-12-21-third-full-run.rst
   * - same, route stage (global route; detailed route)
     - 736f2aa
     - detailed route
     - +5.0
     - 0
     - -26.0 (hold left to the ECO stage)
     - 0 / 0
     - 0 (router)
     -
     - 2026-12-21-third-full-run.rst
   * - same, final database after one ECO round, sign-off
     - 736f2aa
     - sign-off (SIGNOFF FAIL: stale ir and electrical rows; slack open)
     - -50.8
     - -565.8
     - +4.5
     - 0 / 0
     - 0 (sign-off)
     - 16,354 (sign-off's cells and macros)
     - 2026-12-21-third-full-run.rst
   * - fourth full run, clock tree (placement parasitics)
     - 32bbffe
     - clock tree
     - -0.4
     - -0.4
     - +4.0
     -
     - not run
     - 16,087
     - 2026-12-21-eco-rounds.rst
   * - same, route stage (global route; detailed route)
     - 32bbffe
     - detailed route
     - +0.5
     - 0
     - -17.7 (hold left to the ECO stage)
     - 0 / 0
     - 0 (router)
     -
     - 2026-12-21-eco-rounds.rst
   * - same, two ECO rounds at 15 ps, final database
     - 79eedb4 (ECO onward)
     - final database
     - -23.5
     - -132.2
     - +9.0
     -
     - 0 (router)
     -
     - 2026-12-21-eco-rounds.rst
   * - same, second ECO round at 50 ps, final database, sign-off
     - c6faa66 (second round onward)
     - sign-off (slack open, -7.4 ps on 5 endpoints)
     - -7.4
     - -26.8
     - +9.8
     -
     - 0 (router)
     -
     - 2026-12-21-eco-rounds.rst
   * - same, third ECO round at 50 ps, final database, sign-off
     - 71ad0fd (third round onward)
     - sign-off (SIGNOFF OPEN, 28 passed, record open; SIGNOFF PASS, also with --release, once runs/signoff.csv was recorded at 0bf7ff2)
     - +19.7
     - 0
     - +9.9
     -
     - 0 (sign-off)
     -
     - 2026-12-21-eco-rounds.rst
   * - repeat run, make signoff THREADS=6 from a clean checkout, uninterrupted, final database
     - 7c32546
     - sign-off (SIGNOFF PASS, 28 passed, lock not applicable in the clone; make signoff failed on check-clocks)
     - +20.0 (flow)
     - 0
     - +9.9
     - 0 / 0
     - 0 (router)
     - 16,354 (sign-off's cells and macros)
     - 2026-12-21-fifth-full-run.rst
   * - fifth full run, clock tree (placement parasitics)
     - b3fbf18
     - clock tree
     - +2.4
     - 0
     - +3.9
     -
     - not run
     - 16,199
     - 2026-12-21-fifth-full-run.rst
   * - same, route stage (global route; extracted detailed route)
     - b3fbf18
     - detailed route
     - +5.3; -67.3 extracted
     - 0
     - -16.2; -22.0 extracted
     - 0 / 0
     - 0 (router)
     -
     - 2026-12-21-fifth-full-run.rst
   * - same, first ECO round, retries of the route after stops on pins without access
     - b3fbf18, 4f7b4ca, 9dfb6db
     - first ECO round, detailed route failed
     - +5.3 (round's estimate)
     - 0
     - -3.1 (round's estimate)
     -
     - 3,344 (router)
     -
     - 2026-12-21-fifth-full-run.rst
   * - same, first ECO round, retry from the round's own database (taken on in the build folder)
     - bbd6c49 (ECO onward)
     - first ECO round, routed on the third attempt
     - +5.3 (round's estimate)
     - 0
     - -3.1 (round's estimate)
     -
     - 0 (router)
     -
     - 2026-12-21-fifth-full-run.rst
   * - ECO rounds of b75d310 taken on from the fifth run's route stage (trial), final database
     - b75d310 (ECO onward)
     - final database, own clock check (both clock checks pass)
     - -38.1
     - -474.6
     - +8.3
     -
     - 0 (router)
     -
     - 2026-12-22-sixth-full-run.rst
   * - sixth full run, make signoff THREADS=8 from a clean checkout, route stage (global route; extracted detailed route)
     - b75d310
     - detailed route
     - +2.6; -36.3 extracted
     - 0
     - -26.7; -24.5 extracted
     - 0 / 0
     - 0 (router)
     -
     - 2026-12-22-sixth-full-run.rst
   * - same, final database after three ECO rounds
     - b75d310
     - sign-off (SIGNOFF FAIL, 26 passed; failed: slack, electrical, record; make signoff failed on check-clocks)
     - -437.9 (flow)
     - -15,122.8
     - -1.2
     -
     - 0 (router)
     -
     - 2026-12-22-sixth-full-run.rst
   * - replay of the sixth run's third ECO round, incremental global route, layer adjustment 0.25, 0.10 and 0.0
     - b75d310 (ECO round)
     - global route (incremental)
     -
     -
     -
     - 48, 9 and 0 (request decode)
     - not run
     -
     - 2026-12-22-request-decode-detours.rst
   * - trial placement and clock tree of the 5-cycle read path
     - 8e8e0ce
     - clock tree
     - -1.1 placed; +7.2 clock tree
     -
     - +7.9
     -
     - not run
     -
     - 2026-12-22-request-decode-detours.rst
   * - seventh full run, make signoff THREADS=8 from a clean checkout, two clones side by side, route stage (global route; extracted detailed route)
     - f49f5ca
     - detailed route
     - +4.5; -30.4 extracted
     - 0
     - -32.8; -37.5 extracted
     - 0 / 0
     - 0 (router)
     -
     - 2026-12-22-seventh-full-run.rst
   * - same, final database after three ECO rounds (both clones identical)
     - f49f5ca
     - sign-off (SIGNOFF FAIL, 28 passed; failed: record, on setup slack moved by 18.6 ps; every own script passed)
     - +38.2
     - 0
     - +10.0
     -
     - 0 (router)
     - 16,623 (cells 10,800.9, macros 5,822.2)
     - 2026-12-22-seventh-full-run.rst
   * - eighth full run, make signoff THREADS=8 from a clean checkout, route stage (global route; extracted detailed route)
     - 0829861
     - detailed route
     - +5.5; -59.0 extracted
     - 0
     - -26.9; -34.5 extracted
     - 0 / 0
     - 0 (router)
     -
     - 2026-12-22-eighth-full-run.rst
   * - same, final database after three ECO rounds
     - 0829861
     - sign-off (SIGNOFF PASS, 29 passed, release bars pass; make signoff failed on check-clocks, port registers 32.0 ps)
     - +25.2
     - 0
     - +2.7
     -
     - 0 (router)
     - 16,606 (cells 10,783.4, macros 5,822.2)
     - 2026-12-22-eighth-full-run.rst
   * - clock-tree stage of 2ac15ed, four sessions on one placed database, DEF after each step
     - 2ac15ed
     - clock tree
     -
     -
     -
     -
     -
     -
     - 2026-12-23-mirroring-repeatability.rst
   * - ninth and tenth full runs, make signoff THREADS=8 from clean checkouts, side by side, identical databases from the clock tree on; route stage (global route; extracted detailed route)
     - ac7aaf4, 9217de1
     - detailed route
     - +5.7; -27.5 extracted
     - 0
     - -30.9; -35.5 extracted
     - 0 / 0
     - 0 (router)
     -
     - 2026-12-23-ninth-and-tenth-runs.rst
   * - same, final database after three ECO rounds
     - ac7aaf4, 9217de1
     - sign-off (SIGNOFF FAIL, 28 passed; failed: record, on setup slack moved by 26.9 ps; every own script passed, port registers 25.9 ps)
     - +11.3
     - 0
     - +2.0
     -
     - 0 (router)
     - 16,764 (cells 10,942.5, macros 5,822.2)
     - 2026-12-23-ninth-and-tenth-runs.rst
   * - eleventh full run, release 1.0, make signoff THREADS=8 from a clean checkout, final database byte-identical to the tenth run's
     - dc46dc1
     - sign-off (SIGNOFF PASS, 29 passed; make signoff: every check passed)
     - +11.3
     - 0
     - +2.0
     -
     - 0 (router)
     - 16,764 (cells 10,942.5, macros 5,822.2)
     - 2026-12-23-eleventh-run-release.rst
   * - ECO 1 on the release database, first session
     - before 7c13784
     - flag edits; stopped in the hold repair (EST-0104)
     - +11.3 (estimate)
     - 0
     - +2.0 (estimate)
     -
     -
     -
     - 2026-12-23-eco1-on-release-database.rst
   * - same, estimator set up again after the edits
     - before 7c13784
     - sign-off (its netlist reader stopped on gates named as their nets)
     - +11.3
     - 0
     - +13.3
     -
     - 0 (router)
     -
     - 2026-12-23-eco1-on-release-database.rst
   * - same, gates renamed, ECO 1 for release 1.1
     - 7c13784
     - sign-off (laholm_tess_eco1: SIGNOFF PASS, 29 passed; every own script passed)
     - +11.3
     - 0
     - +13.3
     -
     - 0 (router)
     - 16,767 (cells 10,945.2, macros 5,822.2)
     - 2026-12-23-eco1-on-release-database.rst
   * - twelfth full run, releases 1.0 and 1.1, make signoff THREADS=8 from a clean checkout; 1.0 DEFs byte-identical to the eleventh run's, ECO final DEF identical to the ECO run's
     - 7c13784
     - sign-off (laholm_tess and laholm_tess_eco1: SIGNOFF PASS, 29 and 30 passed; make signoff: every check passed)
     - +11.3
     - 0
     - +13.3
     -
     - 0 (router)
     - 16,767 (cells 10,945.2, macros 5,822.2)
     - 2026-12-23-twelfth-run-release-1-1.rst
   * - ECO 2 on the 1.1 database, tie nets routed with every 1.1 net held, six attempts
     - 1e00001 and before
     - detailed route (best 52 violations, 41 of them shorts to 1.1 wires)
     - +11.3 (start)
     - 0
     - +13.3 (start)
     -
     - 52 (router)
     -
     - 2026-12-23-eco2-spare-cells.rst
   * - ECO 2, probe: the 1.0 ECO route on the stage's global-route database, no wire held (578 1.1 nets rewired)
     - cf18adf
     - final database, flow's own extraction (not signed off)
     - +11.2
     - 0
     - +13.3
     -
     - 0 (router)
     -
     - 2026-12-23-eco2-spare-cells.rst
   * - ECO 2 route stage in make (no wire held, no all-nets fallback), main build from an empty folder; 578 1.1 nets rewired
     - 6f212b9
     - sign-off (laholm_tess_eco2: SIGNOFF PASS, 29 passed, --record); every own script passed after d809228
     - +11.2
     - 0
     - +13.3
     -
     - 0 (router)
     - cells 11,107.7
     - 2026-12-23-eco2-spare-cells.rst
   * - thirteenth full run, releases 1.0, 1.1 and 1.2, make signoff THREADS=8 from a clean checkout (6f212b9, moved to c296245 during the run); 1.0 and 1.1 DEFs byte-identical to the recorded ones, ECO 2 final DEF identical to the main build's
     - c296245
     - sign-off (laholm_tess, laholm_tess_eco1, laholm_tess_eco2: SIGNOFF PASS, 29, 30 and 30 passed; make signoff: every check passed; --release on ECO 2 passed)
     - +11.2
     - 0
     - +13.3
     -
     - 0 (router)
     - cells 11,107.7
     - 2026-12-24-thirteenth-run-release-1-2.rst
   * - ECO 3 on the 1.2 database, main build, three attempts that stopped (two script faults, then 22 nets rerouted that the placement search had touched)
     - before b6aa952
     - route stage (stopped before routing)
     - +11.2 (start)
     - 0
     - +13.3 (start)
     -
     -
     -
     - 2026-12-24-eco3-metal-fix.rst
   * - ECO 3 stage in make (choice and edit sessions), main build; 29 spares joined, 63 nets routed, no other wire moved
     - b6aa952
     - sign-off (laholm_tess_eco3: SIGNOFF PASS, 29 passed, --record); every own script passed
     - +11.2
     - 0
     - +13.3
     -
     - 0 (router)
     - cells 11,107.7
     - 2026-12-24-eco3-metal-fix.rst
   * - fourteenth full run, releases 1.0 to 1.3, make signoff THREADS=8 from a clean checkout of 15f3fc5, not moved; every DEF digest equal to the recorded ones and the 1.3 DEF equal to the main build's
     - 15f3fc5
     - sign-off (laholm_tess, _eco1, _eco2, _eco3: SIGNOFF PASS, 29, 30, 30 and 30 passed; make signoff: every check passed)
     - +11.2
     - 0
     - +13.3
     -
     - 0 (router)
     - cells 11,107.7
     - 2026-12-24-fourteenth-run-release-1-3.rst
   * - 1.3 bench with the t_fab_in check restored, main build rebuilt from an empty folder (make THREADS=8 eco3, every final DEF equal to the recorded ones)
     - be7e374
     - laholm_tess_eco3 --only design,bench,coverage,mutants,gatesim: 5 passed
     -
     -
     -
     -
     -
     -
     - 2026-12-24-t-fab-in-check.rst

runs/signoff.csv is written by ``signoff run signoff/laholm_tess.toml
--record`` on the seventh run's final database (f49f5ca), with its two
slack figures written again by ``--only slack --record`` on the ninth
run's (ac7aaf4). Every later sign-off run compares its main figures with
it. The ``laholm_tess_eco1`` rows are written by ``signoff run
signoff/laholm_tess_eco1.toml --record`` on the ECO run's database
(7c13784). The ``laholm_tess_eco2`` rows are written by ``signoff run
signoff/laholm_tess_eco2.toml --record`` on the ECO 2 database of the main
build (6f212b9, committed as c296245). The ``laholm_tess_eco3`` rows are
written by ``signoff run signoff/laholm_tess_eco3.toml --record`` on the
ECO 3 database of the main build (b6aa952).

The pictures are flow/image.tcl (``make image`` and ``make image-final``)
of the tenth run's placed and final databases (9217de1), scaled to 1,000
pixels and 256 colours with ImageMagick's ``convert``. runs/release.png
is flow/image_release.tcl (``make eco1-handoff``) of the ECO run's final
database, scaled the same way. runs/release-1-2.png is flow/image_spares.tcl (``make
handoff``) of the ECO 2 final database of the main build (6f212b9), scaled
the same way, and runs/release-1-3.png the same script (``make
handoff-1.3``), which also marks the spares in use, on the ECO 3 final
database of the main build (b6aa952 with the marking of the next commit).

Surviving mutants
=================

``signoff run --only mutants`` on the RTL of 1fe418e with the patch intake
checks of c959a4d caught 29 of 30 mutants over all modules and 19 of 20 in
control logic (sign-off's bars are 26 of 30 and 14 of 20). The bench's
``bridge_resets`` run was extended earlier to kill two survivors (a second
core reset while the first one's echo still falls, and fabric resets that
cut a data phase). Mutant 90 (the intake's read enable ignores the skid
room) is now caught by the ``tags`` run, which counts the transfers taken
while the intake is stalled against the depth that doc/interface.rst states
under "Patch intake". Two survive:

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - why no test catches it
   * - 5
     - bank 11's select of read-data bit 63 stuck at 0
     - bit 63 is the sign of v, which is never 1 in a vertex the block can
       write; reads of slots that are not live are unspecified
   * - 103
     - the scan writes window sums of an empty tail entry in idle cycles
     - every such sum is masked by the entry's valid bit and rewritten
       before use, so no output changes

The earlier survivor 92, one bit of the slave's power-up age counter, went
with the counter when the R18 fix removed it.

The ECO's sign-off draws the same 50 mutants from the patched RTL and gets
the same result, so none of them lies in the new flag logic. A second draw
(``signoff run signoff/laholm_tess_eco1.toml --only mutants --seed 2``) as
a probe caught 47 of 50 with the bench of 7c13784, again with no mutant in
the flag logic. Its three survivors lie in 1.0 logic:

.. list-table::
   :header-rows: 1

   * - mutant (seed 2)
     - change
     - outcome
   * - 95
     - the AHB side's notice_pending is set outside NOTICE_RELEASE
     - caught since eco/tb.patch after 7c13784: after a fabric reset of 5
       cycles or more the echo starts a second notice exchange, and an
       access 9 cycles after the rise gets ERROR, later than ``t_fab_out``
       allows. ``bridge_resets`` now places an access 9 and 10 cycles
       after fabric resets of 1 to 24 cycles and expects OKAY.
   * - 31
     - lane 1's v scaler loses bit 0 of the fraction in one partial-product
       row
     - survives: the bit is set only for odd steps from 65 to 127, and the
       v step is the line number, below the density, which is at most 64.
       A lane outside the batch can hold such a step, but its value never
       loads.
   * - 106
     - lane 5's aligned_valid stuck at 1
     - survives: a short batch then also writes lane 5's leftover data
       into a slot that is not live, and the next batch to allocate that
       slot overwrites it before its index leaves. Only a read of a slot
       that is not live, whose data is unspecified, could see it.

With the new bench, the seed 2 draw catches 29 of 30 and 19 of 20, and the
default draw keeps 29 of 30 and 19 of 20 with survivors 5 and 103.

ECO 3 (1.3 RTL): sign-off's draw on the patched RTL (``laholm_tess_eco3``
on the main build, b6aa952) caught 29 of 30 and 19 of 20, with survivors 5
and 103 as above. The hand-made mutants of the fix (tests/cases/eco3_mutants,
``make eco3-mutants``, which runs the ``registers`` run with
``config_error`` on each) are all killed but one:

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - outcome
   * - clear_without_bit2
     - any STATUS write clears CONFIG_ERROR
     - caught: a STATUS write of 0xFFFFFFFB (bit 2 low) clears the flag
   * - revision_wrong
     - REVISION reads 0
     - caught: STATUS reads 0x1 after reset, 0x101 expected
   * - set_on_counter_clear
     - the set decode ignores address bit 3
     - caught: the clear of VERTEX_COUNT at 0x024 while busy sets the flag
   * - set_on_watermark_write
     - the set decode ignores address bit 0
     - caught: a WATERMARK write while busy sets the flag
   * - set_on_dropped_write
     - the set takes the bridge's access strobe without the bridge clear
     - survives the bench, proved equivalent. The mutant differs from the
       RTL only in a cycle with the access state, a write and the bridge
       clear outside the register bank's reset, and the bridge clear can
       rise there only through the fabric reset's notice. The AHB side
       drops its request and raises that notice at the same ``fabric_clk``
       edge, at least one fabric cycle after it raised the request, and
       both pass two-stage synchronizers of equal depth, so with two
       ``core_clk`` edges or more in each fabric cycle the notice reaches
       the core after the access cycle. tests/cases/eco3_mutants/set_on_dropped_write.sby
       proves it (abc pdr, unbounded) on the 1.3 RTL of the bridge and the
       AHB side with free resets and AHB inputs, reaches its two covers (a
       write in the access state, a notice in the hold state), and fails
       when one core edge a fabric cycle is allowed. ``make eco3-mutants``
       runs the three tasks for a survivor that has such a proof and
       counts it as equivalent only on those outcomes. In the bench no
       such cycle occurred in any of the twelve runs (a print in a scratch
       copy of the bridge), and 18 MODE and CLAMP writes cut by fabric
       resets at every offset all landed. In silicon a synchronizer that
       resolves a cycle late could still drop such a write, and the 1.3
       netlist qualifies the set as the RTL does (sign-off's equivalence).
