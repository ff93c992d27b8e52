===================================================
Seventh full run: every check passed but the record
===================================================

The seventh run is the first clean run of the 5-cycle read path (8e8e0ce),
of the ECO rounds without the second layer reserve and of the port-clock
step that times its moves by the change of their placement estimate
(f754f1d). ``make signoff THREADS=8`` ran in two fresh clones of f49f5ca
with empty build folders, started four minutes apart and run side by side
once without a stop. Each took 2 h 47 min.

Stage by stage
==============

.. list-table::
   :header-rows: 1

   * - database
     - setup WNS at SS, ps
     - hold WNS at FF, ps
     - note
   * - placement
     - -1.1
     -
     - 64,537 synthesized cells
   * - clock tree (placement parasitics)
     - +7.2
     - +7.9
     - macro lead 36.2 ps at SS, 23.1 ps at FF; 73,412 cells
   * - route stage, global route
     - +4.5
     - -32.8
     - no overflow, none in the crossbar band
   * - route stage, extracted
     - -30.4
     - -37.5
     - 0 router violations, 13 slew misses
   * - after round 1, extracted
     - -5.2
     - +5.6
     - 1,525 cells changed, 6 port clock buffers, 2,931 nets routed again
   * - after round 2, extracted
     - +18.6
     - +6.9
     - 368 cells changed, 3 port clock buffers, 686 nets
   * - after round 3, sign-off
     - +38.2
     - +10.0
     - 56 cells changed, 2 port clock buffers, 173 nets; 76,903 cells

No incremental global route of the three rounds reported overflow
(GRT-0115), and no net of the request decode detoured over the bank row.
Round 1's detailed route stopped once on a pin without access::

  [ERROR DRT-1231] Pin u_segmented_scan.lane_rcp_d\[101\]$_DFFE_PP_/SI does not have access point

and routed clean in its second session, as the retry allows. Every round
ended with 0 violations.

The port-clock step kept the port registers at -21.7 to +18.4 ps from the
mean on its own figures in every round, and the extraction agreed: the own
clock check on the final database read a worst of 20.6 ps::

  INFO macro clock pins at ss: min 388.1 mean 394.9 max 402.7 ps, lead 35.3 ps
  INFO macro clock pins at ff: min 251.3 mean 256.8 max 263.9 ps, lead 21.1 ps
  PASS macro clock lead, 35 to 65 ps at SS, positive at FF
  PASS 1343 port registers within 30 ps of their clock's mean at SS and FF, worst 20.6 ps

The other own scripts passed too::

  PASS SLVT share 0.5% of 76903 cells, at most 25%
  four-state: PASS, checked 400 core and 177 fabric cycles, 0 unknown samples, ...
  scan-shift: PASS, 8 chains of 1375/1376/1376/1375/1376/1376/1376/88 flops (9718 in all) shifted 2880 cycles with no X (242 s)

Sign-off
========

::

  PASS  slack        36 of 36 items passed, 344 s
  PASS  electrical   13 of 13 items passed, 343 s
  PASS  clocks       16 of 16 items passed, 719 s
  PASS  ir           2 of 2 items passed, 858 s
  FAIL  record       16 of 17 items passed, 0 s
          fail setup_slack_ns: 0.03823, recorded as 0.019652 (within 0.0178)
  SIGNOFF FAIL laholm_tess (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

The worst setup path runs from a request slot register to the request
stage's conflict register (+38.2 ps). The worst hold is +10.0 ps at FF on a
scan input of a lane register. The static drop is 1.05% on VDD and 0.96% on
VSS, and power at TT on the workload is 101.6 mW.

The record failed because setup slack moved by 18.6 ps from the recorded
19.7 ps, against a tolerance of 2% of the period (17.8 ps). The record was
renewed from the first clone's database::

  signoff run signoff/laholm_tess.toml -j 8 --record --out <own folder>
  SIGNOFF PASS laholm_tess: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Repeatability
=============

The two clones gave the same final DEF, byte for byte, and the same
sign-off figures but the bench's simulation time. Every ``eco:`` line of
the two logs is the same. The eighth run, of 0829861 (only the record,
the pending list and the documents differ), did not repeat them. Its placed database was
identical to both clones', but the clock-tree stage's last step mirrored
a different number of cells::

  [INFO DPL-0020] Mirrored 30582 instances    (both clones of the seventh run)
  [INFO DPL-0020] Mirrored 30580 instances    (eighth run)

A fourth session of the clock-tree stage alone, on a copy of the placed
database in a further clone, mirrored 30,581. Every earlier line of the
four logs is the same, the legalized HPWL included (681,926.0 um), and
``optimize_mirroring`` alone on the placed database mirrored 4,530 cells in
each of three sessions at 1 thread and three at 8. So the step repeats on
a fixed database, and its input after the clock tree, hold repair and
legalization differs in a way that the log does not show. From there the
routes differ (global route setup +4.5 and +5.5 ps, extracted -30.4 and
-59.0 ps). The agreement of the two clones was therefore not proof that
the flow repeats, and the cause is open.

What is open
============

* A SIGNOFF PASS from one uninterrupted ``make signoff`` with the renewed
  record, which this run could not give, since the record is an input of
  the run.
* Repeatability of the clock-tree stage, whose last legalization and
  mirroring differ from run to run at 8 threads.
