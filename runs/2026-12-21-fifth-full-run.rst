=================================================
Fifth full run: macro lead and port-register tree
=================================================

The fourth run failed the own clock check twice: the macro clock pins led
the registers by 81.5 ps at SS (check 35 to 65 ps) and the read request
registers sat 33.1 ps from the mean arrival (plan 30 ps). Two clean runs
were started side by side from fresh clones with empty build folders:

* the repeat run, ``make signoff THREADS=6`` at 7c32546, the fourth run's
  flow unchanged;
* the fifth run, ``make signoff THREADS=8`` at b3fbf18, with the changes
  below.

Clock-tree changes (b3fbf18)
============================

Extraction read the macro lead 14 and 21 ps larger than the clock-tree
stage in the third and fourth runs (49.9 to 64.0 ps, 60.8 to 81.5 ps), so
the stage's target on placement parasitics went from 75 to 35 ps. The
stage also upsizes the leaf buffers of any port register more than 15 ps
behind the mean (BUFx8 to BUFx12, BUFx12 to BUFx16f, two rounds).

A trial of the new clock-tree stage on the fourth run's placement gave the
same figures as the fifth run's own clock-tree stage:

::

  cts: macros tapped on clkbuf_0_core_clk_regs/Y (clknet_0_core_clk_regs) with BUFx16f_ASAP7_75t_L, subtree 178.48480616457843 ps
  cts: 8 of 8 leaf buffers behind late port registers upsized
  cts: 10 of 10 leaf buffers behind late port registers upsized

.. list-table::
   :header-rows: 1

   * - clock-tree stage (placement parasitics)
     - fourth run and repeat run
     - fifth run
   * - macro lead SS / FF, ps
     - 60.8 / 34.7
     - 33.5 / 21.6
   * - port registers from the mean at SS, ps
     - -2.7 to +20.2
     - -2.7 to +18.3
   * - setup / hold after repair, ps
     - -0.4 / +4.0
     - +2.4 / +3.9
   * - cells
     - 71,802
     - 73,333

Repeat run
==========

The repeat run gave the fourth run's figures at every stage, at 6 threads
where the fourth run used 8 (and 7 for its third round): clock tree
-0.4 / +4.0 ps, global route +0.5 / -17.7 ps, extracted route stage
-39.9 / -20.7 ps, rounds of 2,224, 1,694 and 379 rerouted nets with 0
violations, and a final database identical to the fourth run's after
three rounds (flow +20.0 / +9.9 ps, 74,821 cells, 886 SLVT). It took
4 h 13 min. Every own check passed but the clock check:

::

  FAIL macro clock lead, 35 to 65 ps at SS, positive at FF
       ss lead 81.5 ps outside 35 to 65 ps
  FAIL 1527 port registers within 30 ps of their clock's mean at SS and FF, worst 33.1 ps
  scan-shift: PASS, 8 chains of 1378/1378/1378/1378/1378/1378/1378/88 flops (9734 in all) shifted 2884 cycles with no X (378 s)
  SIGNOFF PASS laholm_tess: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  make signoff: failed: check-clocks

The record check passed against runs/signoff.csv. The lock comparison was
not applicable because the clone had no locked limits beside it; it passes
from the main checkout and in CI. ``signoff run --release`` on the same
database ended with ``SIGNOFF PASS laholm_tess: 28 passed``.

Route stage of the fifth run
============================

Global route after repair read +5.3 ps setup and -16.2 ps hold with no
overflow, and detailed route ended with 0 violations. On the extraction
the macro lead reads 49.6 ps at SS and 36.8 ps at FF, inside the own
check's window, but setup reads -67.3 ps and hold -22.0 ps (the fourth
run: -39.9 and -20.7 ps). The worst paths run from the request stage's
``pending`` register to the bank addresses, through an AND3x1 that drives
23.8 fF at a 303 ps slew:

::

  u_vertex_ring.u_bank_6.u_macro/raddr_in[2] (fakeregfile_128x64) 1187.21 1254.49  -67.27 (VIOLATED)
  u_write_xbar.bank_write_data[212]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1214.85 1268.37  -53.52 (VIOLATED)
  u_index_ring.index_data[12]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L) 1217.99 1271.28  -53.29 (VIOLATED)

The smaller lead leaves the macro inputs less hold. The clock-tree stage's
hold repair found 2,238 endpoints and inserted 5,750 hold buffers, against
1,954 and 4,206 in the fourth run. The worst address path above carries
no hold buffer, and its loss is the unbuffered 23.8 fF net, which the
first ECO round's slew repair buffers (-37.6 ps after it).

Port registers after extraction
===============================

The own clock check on the fifth run's extracted route-stage database:

::

  PASS macro clock lead, 35 to 65 ps at SS, positive at FF
  FAIL 1527 port registers within 30 ps of their clock's mean at SS and FF, worst 41.1 ps

The leaf upsizing did not help, because the clock-tree stage sees too
little of the spread. Signed offsets from the mean at SS, in ps:

.. list-table::
   :header-rows: 1

   * - database
     - earliest
     - latest
     - read request registers
   * - repeat run, clock tree (placement)
     - -2.7
     - +20.2
     - +10.9 to +17.7
   * - repeat run, route stage (extracted)
     - -26.4 (index ring output)
     - +32.5
     - +25.6 to +32.5
   * - fifth run, clock tree (placement)
     - -2.7
     - +18.3
     - +10.8 to +16.4
   * - fifth run, route stage (extracted)
     - -25.2 (index ring output)
     - +41.1
     - +33.5 to +41.1

Extraction moves the register mean from 342.6 to 414.3 ps (fifth run) and
421.7 ps (repeat run). The read request registers hang at the ninth level
of the register tree, whose lower nets zigzag through the port band (at
x 160 to 175 um the levels go from y 26.5 down to 8.9 and back to 22.4 um).
The index ring's output registers hang on their gate's three-level tree
and come early.

Scaling the clock wires' resistance and capacitance in the placement
estimate on the fifth run's clock-tree database does not reproduce this.
Factors that bring the mean to the extracted 414 to 436 ps widen the spread
only to -10.5 to +23.0 ps and leave the lead near 33 ps:

.. list-table::
   :header-rows: 1

   * - clock wire R, C factors
     - register mean at SS, ps
     - macro lead, ps
     - port registers, ps
   * - 1, 1 (the flow)
     - 342.6
     - 33.5
     - -2.7 to +18.3
   * - 2, 1
     - 390.2
     - 32.0
     - -7.0 to +20.8
   * - 1.5, 1.5
     - 433.6
     - 34.9
     - -10.3 to +22.0
   * - 2, 1.3
     - 436.3
     - 32.8
     - -10.5 to +23.0
   * - 3, 1
     - 439.5
     - 31.4
     - -9.8 to +25.5

So the spread comes from how the clock nets route in the port band, not
from the wire RC that the estimate uses. No balancing on placement
parasitics can see it, and the port-register window needs the clock
balanced on routed parasitics.

First ECO round of the fifth run
================================

The first round's detailed route stopped twice on pins without an access
point (DRT-1231), first on ``u_read_port.u_request.skid_valid[15]/SE`` and
then on ``u_vertex_ring.u_bank_3.u_macro/rdata_out[5]``. Each time the
round destroyed the wire of the pin's net and routed again, but the second
run began with no violations and had 3,344 at 30%, the point where the
first run had stopped, and the third run kept exactly 3,344 through 64
iterations:

::

  [ERROR DRT-1231] Pin u_read_port.u_request.skid_valid\[15\]$_DFFE_PP_/SE does not have access point
  eco: detailed route stopped on 1 nets without pin access, routing them again
  ...
      Completing 30% with 3344 violations.
  [ERROR DRT-1231] Pin u_vertex_ring.u_bank_3.u_macro/rdata_out[5] does not have access point
  ...
  [INFO DRT-0199]   Number of violations = 3344.
  eco: 3344 violations after detailed route
  make: *** [Makefile:122: build/flow/eco_1.odb] Error 1

Three changes to the retry were tried on the fifth run's first round, each
taken on in its build folder:

* 4f7b4ca destroyed the wires of every net given to the route before the
  second attempt in the same session. The route stopped on the same two
  pins and again had 3,344 violations at 30%.
* 9dfb6db ran the route in a session of its own, wrote the database with
  those wires destroyed after a stop, and routed again in a new session.
  The second session again had 3,344 violations at 30%.
* fd966f6 starts each new attempt in a new session from the round's own
  database as the incremental route left it (``eco_1_global.odb``, never
  written again), with the wires of the nets listed by the earlier stops
  destroyed first. That run was stopped early in its second attempt, on a
  misreading of its log, so it decided nothing.

With fd966f6 and bbd6c49 (which routes every signal net again from the
kept guides once an attempt stops again on a listed net), the round ran
again from its repair. The first attempt stopped on the scan-enable pin as
before. The second, in a new session from the round's own database with
only ``net2652`` (that pin's net) unwired, got past that pin but again had
3,344 violations at 30% and stopped on the macro pin:

::

  eco: net2652 routed again
      Completing 20% with 0 violations.
      Completing 30% with 3344 violations.
  [ERROR DRT-1231] Pin u_vertex_ring.u_bank_3.u_macro/rdata_out[5] does not have access point

So the 3,344 violations are not the stopped route's own wires, which is
what the first two changes assumed: they come in any session once
``net2652`` is unwired while the macro pin's net still has its wire. The
third attempt, in a new session from the round's own database with both
nets unwired, routed clean in 18 minutes:

::

  eco: net2652 routed again
  eco: u_read_port.u_bank_data_3.read_data\[5\] routed again
  [INFO DRT-0199]   Number of violations = 11117.
  [INFO DRT-0199]   Number of violations = 1352.
  ...
  [INFO DRT-0199]   Number of violations = 0.

The retry of fd966f6 is thus what served, and the escalation of bbd6c49
was not needed. The fifth run went on from there in its build folder.

The scan-enable pin's flop did not move, but the round's legalization put
a new hold buffer (``hold10973``, BUFx2) in the row under it at x 158.22 to
158.49 um, under the flop's left end (x 158.38), with five more new hold
buffers within 2 um. We expect that the router's access point for that
pin is now blocked by the new neighbour. This was not confirmed.

Later ECO rounds of the fifth run
=================================

Taken on in its build folder at bbd6c49, the fifth run's rounds went on
without another stop on a pin:

.. list-table::
   :header-rows: 1

   * - round
     - extracted start, setup / hold, ps
     - margin
     - cells changed
     - nets routed
     - end, estimate setup / hold, ps
   * - 1
     - -67.3 / -22.0
     - 15 ps
     - 1,377
     - 2,716
     - +5.3 / -3.1
   * - 2
     - -34.3 / -0.7
     - 50 ps
     - 708
     - 1,479
     - +50.1 / +10.0
   * - 3
     - -54.5 / +9.8
     - 50 ps
     - 160
     - 433
     - +50.2 / +10.0

The second round made setup worse once routed. Its worst path starts at
``vreq_slot[11]``, whose stem carries four hold buffers ahead of the
decode (about 100 ps at SS), and then a repair buffer of the round drives
38 fF at a 253 ps slew:

::

  Startpoint: vreq_slot[11] (input port clocked by core_clk)
  Endpoint: u_read_port.u_request.same_bank[33]$_DFFE_PP_
       1    1.38   12.05   24.56  852.44 v hold5114/Y (BUFx2_ASAP7_75t_L)
       1    0.63    9.10   22.26  874.70 v hold3967/Y (BUFx2_ASAP7_75t_L)
       1    1.81   13.99   24.22  898.92 v input152/Y (BUFx2_ASAP7_75t_L)
       1    1.14   11.05   24.50  923.42 v hold3968/Y (BUFx2_ASAP7_75t_L)
       3    2.93   18.69   27.82  951.24 v hold11270/Y (BUFx2_ASAP7_75t_L)
       6   38.06  252.70   82.83 1085.48 ^ rebuffer12011/Y (BUFx2_ASAP7_75t_L)
       1    0.70   21.26  153.07 1238.55 v _089297_/Y (XNOR2x2_ASAP7_75t_L)
                                -54.51   slack (VIOLATED)

The hold buffers are there because the read request registers capture
late: the input's minimum delay counts from the mean arrival, and these
registers sit 33 to 41 ps behind it once extracted. So the port-register
spread costs setup at the read request inputs as well as the own check.

The final database of the fifth run, on the flow's extraction:

.. list-table::
   :header-rows: 1

   * - figure
     - repeat run (7c32546)
     - fifth run (b3fbf18 clock tree, taken on at bbd6c49)
   * - setup WNS / TNS at SS, ps
     - +20.0 / 0
     - -33.7 / -147.2
   * - hold at FF, ps
     - +9.9
     - +9.9
   * - cells, SLVT
     - 74,821, 886
     - 76,650, 688
   * - macro lead SS / FF, ps (own check)
     - 81.5 / 50.0 (fail)
     - 46.9 / 34.8 (pass)
   * - worst port register from the mean, ps (own check)
     - 33.1 (fail)
     - 41.3 (fail)

The fifth run's ``make signoff`` then built the views, ran the own checks
and the sign-off command on that database:

::

  FAIL 1527 port registers within 30 ps of their clock's mean at SS and FF, worst 41.3 ps
  FAIL  slack        35 of 36 items passed, 308 s
          fail setup/func/SS: -0.047865 ns (at least 0), vreq_slot[11] to u_read_port.u_request.same_bank[33]$_DFFE_PP_/D; 5 of 21410 endpoints miss, by 0.2182 ns in all
  FAIL  record       16 of 17 items passed, 0 s
          fail setup_slack_ns: -0.047865, recorded as 0.019652 (within 0.0178)
  SIGNOFF FAIL laholm_tess (not signed off): 26 passed; failed: slack, record; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  make signoff: failed: check-clocks signoff signoff-verdict

Sign-off reads the five ``same_bank`` endpoints 14 ps worse than the
flow's final timing (-47.9 against -33.7 ps). Hold (+9.95 ps), IR drop,
DRC, LVS and the rest passed.

What is open
============

* Pin access after the ECO's legalization: the retry of fd966f6 costs
  two short failed attempts (about 5 minutes each) in a round that meets
  it. Keeping new cells clear of the pins that they abut would avoid the
  stops. The escalation of bbd6c49 (every wire routed again from the kept
  guides) has not run.
* The port-register window needs the clock balanced on routed parasitics
  (the extracted offsets above). With the smaller macro lead the fifth
  run's final database misses setup on the read request inputs, whose
  hold buffers follow from the same late registers, so both are one
  problem.
* The repeat run shows that the fourth run's flow reproduces its figures
  exactly from a clean checkout at a different thread count.
