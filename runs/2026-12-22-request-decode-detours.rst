==================================================
Request-decode detours and the 5-cycle read path
==================================================

The sixth run ended at -437.9 ps of setup on slow nets in the read request
decode (see the sixth run's record). We read its databases stage by stage,
replayed the round that made the nets, and changed the ECO rounds, the
port-clock step and the read request stage before the seventh run.

Where the slow nets came from
=============================

The second round's extraction had setup at -28.6 ps and no slow net. The
third round (stage ``eco``) resized ``_079186_`` from BUFx3 to BUFx6f and
swapped the Vt of ``_079185_``, the two drivers of the worst path. Its
incremental global route then ended with overflow::

  [WARNING GRT-0115] Global routing finished with overflow.

The overflow lay in the read request decode, x 145 to 200 um and y 0 to
37 um, where the port band, the crossbar band and the request registers
meet. The router took both nets north over the bank row:

.. list-table::
   :header-rows: 1

   * - net
     - driver
     - pin span (HPWL), um
     - routed wire, um
     - ratio
   * - ``_031269_``
     - ``_079185_``
     - 29
     - 302
     - 10.4
   * - ``_031270_``
     - ``_079186_``
     - 76.8
     - 244
     - 3.2

The final database holds 34 nets whose wire is over three times their
half-perimeter, 32 of them made by the third round, and every failing
endpoint of the run lies behind one of them. The flow's timing after the
round is the round's own estimate, because the last round is not extracted
before the final stage, so the detours were first seen by sign-off.

The incremental route reads the detailed wires of every untouched net as
usage and then applies the route stage's 25% layer reserve on top, so the
reserve is taken twice in a crowded window. We replayed the third round on
a copy of the sixth run's second-round database at 4 threads. With the
reserve at 0.25 it reproduced the run's overflow and detours exactly:

.. list-table::
   :header-rows: 1

   * - layer adjustment in the ECO round
     - overflowing GCells
     - nets over 3 times their span
     - detours over the bank row (global route length over span)
   * - 0.25 (sixth run)
     - 48
     - 32
     - yes, ``_031269_`` 10.7 and ``_031270_`` 3.26
   * - 0.10
     - 9
     - 59
     - yes
   * - 0.0
     - 0
     - 20
     - none above y 52 um

f754f1d sets the adjustment to 0.0 in the ECO rounds. The route stage keeps
its 0.25. The detailed route and extraction of the replay at 0.0 were
stopped before they ended, so the first detailed route and DRC count with
the new setting are the seventh run's.

The port-clock step's estimate
==============================

The sixth run's second round still found port-register groups 13 to 25 ps
late that the first round had predicted at -4 to +9 ps. A short test on
the route-stage database showed why. ``est::estimate_parasitic_net`` on a
net that was read from SPEF leaves its extracted parasitics in place, so a
clock net that gained a load kept its old delay inside the step:

.. list-table::
   :header-rows: 1

   * - parasitics of the tested leaf net
     - clock arrival at a register, ps
   * - extracted (SPEF)
     - 467.6
   * - extracted, after ``estimate_parasitic_net``
     - 467.6
   * - placement estimate of every net
     - 356.2
   * - placement estimate, one load added
     - 356.95

The step now records each register's extracted offset, puts every net on
its placement estimate, and takes as its figure the extracted offset plus
the change of the estimated offset since the step began, less the mean
change. The first trial of this on the fifth run's route stage predicted
later groups than before (a leaf at +15.9 to +16.3 ps, where the old step
read +8.8 to +11.8 ps). The trial was stopped before its next extraction,
so the seventh run is the first measure of the prediction.

Read request stage
==================

Without the slow nets, the trial of the sixth run's ECO rounds had left
-38.1 ps in the conflict pick and the per-bank address broadcast (design
review row R23). 8e8e0ce ends the pick in a bank address register and moves
the SRAM address one cycle later, so a read returns in 5 cycles, inside the
6-cycle bound. The sign-off run of the design checks on that commit:

::

  signoff run --only lock,design,bench,coverage,mutants
  FIGURE read_latency_cycles 5
  FIGURE vertices_per_lane_cycle 1.0

The bench passed 16 of 16 tests, line coverage was 99.511% and branch
coverage 99.147%, and mutants were killed 29 of 30 and 19 of 20. The two
survivors are the ones listed in the README. The four-state run passed.

A trial placement and clock tree of 8e8e0ce (4 threads, not a clean run):

.. list-table::
   :header-rows: 1

   * - figure
     - before (b75d310, sixth run)
     - 8e8e0ce trial
   * - synthesized cells
     - 64,280
     - 64,559
   * - placement setup WNS, ps
     - -8.1
     - -1.1
   * - clock tree setup WNS, ps
     - +2.4
     - +7.2
   * - clock tree hold WNS at FF, ps
     - +3.9
     - +7.9
   * - macro clock lead, SS and FF, ps
     - 33.5 at SS
     - 36.2 and 23.1
   * - worst port register from its clock's mean, ps
     -
     - 17.2

Route-stage repeatability
=========================

The sixth run's route stage did not give the fifth run's figures from an
equal clock-tree database (setup -36.3 against -67.3 ps extracted). The
cause was not found. The seventh run is therefore
made twice, from two clean clones of f49f5ca at 8 threads, started four
minutes apart.

What is open
============

* The detailed route, DRC and extraction of an ECO round with the 0.0
  adjustment, first seen in the seventh run.
* Repeatability of the route stage, from the two copies of the seventh
  run.
* The port-register window with the new estimate (best so far 29.1 ps in a
  taken-on trial, 32.4 ps in a clean run).
