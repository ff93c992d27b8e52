=================================================
Sixth full run: port registers on the routed tree
=================================================

The fifth run left the port registers at -25.2 to +41.1 ps from the
register mean once extracted (route stage, SS and FF), against -2.7 to
+18.3 ps on the clock-tree stage's placement estimate. The read request
registers were the late ones, and their late capture clock had also drawn
hold buffers onto the read request inputs, which then missed setup. The
clock-tree stage cannot see this spread, so the ECO stage now balances the
port registers on the extraction of the routed database, at the start of
each round (``flow/port_clocks.tcl``, plan section "Clock plan").

Trials on the fifth run's route stage
=====================================

The step was tried on the fifth run's extracted route-stage database, which
the sixth run reproduces at 8 threads, before the run was started. The
figures are the step's own estimate of the new nets over the extraction of
the rest, the worst of SS and FF.

.. list-table::
   :header-rows: 1

   * - version
     - what it did
     - result
   * - 20ff948
     - each late group, in turn, onto a new leaf on the net above its leaf
       or two levels up, whichever came nearer the mean
     - most groups went two levels up, 27 of them onto
       ``clknet_5_17_0_core_clk_regs``; each new load slowed that net, and
       the groups still to move rose from +39 to +57 ps before their move
       (stopped before the end)
   * - bbd8f1e
     - the same, with the groups that go two levels up sized only once all
       of them hang there
     - those groups ended at +15 to +26 ps, because the loaded net was
       about 20 ps slower, its own subtree included
   * - 79891ee
     - those groups hang on a copy of the upper buffer fed from the same
       net, sized with them; a group that ends farther from the mean there
       than on its parent net goes back
     - copies of ``clkbuf_5_16_0`` (24 groups, BUFx16f), ``clkbuf_5_17_0``
       (30 groups, BUFx16f), ``clkbuf_5_19_0`` (14, BUFx6f) and
       ``clkbuf_5_18_0`` (4, BUFx4) put their groups at -4 to +9 ps; the
       one group under a copy of ``clkbuf_5_2_0`` came out at -35 ps and
       went back to its parent net at +9 to +15 ps; eight index-ring groups
       at -22 to -16 ps got a BUFx8 delay buffer and came to -4 to +4 ps

After the step the port registers were at -20.0 to +22.1 ps from the
mean. The first ECO round then stopped at its slew repair::

  [ERROR EST-0104] inconsistent parasitics state
  Error: eco.tcl, 55 EST-0104

A short trial on the same database showed EST-0104 after one odb-created
buffer and a single-net estimate, with or without removing the buffer
again, and no error once a full placement estimate was made and the
extraction read over it again. b75d310 does that after the step, so new
nets keep their placement estimate and old nets with other pins are
estimated again.

The three ECO rounds of b75d310 were then run on a copy of the fifth run's
build folder, from its route stage (6 threads). This is a trial taken on
from another run's database, not a clean run. Extraction after each round:

.. list-table::
   :header-rows: 1

   * - database
     - setup WNS, ps
     - hold WNS, ps
     - port clock buffers added
   * - fifth run, route stage
     - -67.3
     - -22.0
     -
   * - after round 1
     - -21.3
     - -8.0
     - 26
   * - after round 2
     - -73.1
     - +7.3
     - 2
   * - after round 3 (final)
     - -38.1 (TNS -474.6)
     - +8.3
     - 5

The own clock check on that final database passed both clock checks for
the first time::

  INFO macro clock pins at ss: min 356.9 mean 367.2 max 376.4 ps, lead 44.0 ps
  INFO macro clock pins at ff: min 219.5 mean 229.8 max 238.9 ps, lead 32.8 ps
  PASS macro clock lead, 35 to 65 ps at SS, positive at FF
  PASS 1527 port registers within 30 ps of their clock's mean at SS and FF, worst 29.1 ps

Setup now fails inside the read request stage instead. The worst paths end
at the bank read addresses and at the request decode registers, and start
at request-stage registers::

  u_vertex_ring.u_bank_0.u_macro/raddr_in[4] (fakeregfile_128x64)  1185.99 1224.05  -38.06 (VIOLATED)
  u_vertex_ring.u_bank_2.u_macro/raddr_in[0] (fakeregfile_128x64)  1183.77 1212.61  -28.84 (VIOLATED)
  u_read_port.u_request.same_bank[50]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1227.57 1253.70  -26.13 (VIOLATED)
  u_read_port.u_request.slot_bank[127]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1265.73 1283.67  -17.94 (VIOLATED)

With the request registers late, these paths had borrowed up to 40 ps from
the late capture clock. Once the request registers sit at the mean, the
conflict pick and the per-bank address broadcast no longer fit one cycle
at SS. This is logic depth in the request stage, which the ECO rounds
cannot remove.

The step's own estimates are also off. Inside the step, a net that gains
or loses a load is estimated again on placement parasitics, which read
faster than its extraction. Round 1 saw its groups at -4 to +9 ps, but
round 2 still found 27 groups more than 20 ps late on round 1's extraction,
most of them under the copies. Once the first of them had moved, the
copy's net was estimated again and the others read +9 to +16 ps, so the
step left them. With the extraction read again after the step, the range
was -20.2 to +34.1 ps. The rounds together still brought the final
window to 29.1 ps.

Sixth run
=========

``make signoff THREADS=8`` in a fresh clone of b75d310 under the work
folder, with an empty build folder, started once and not stopped. Its
clock-tree stage equals the fifth run's figure for figure (setup +2.4 ps,
hold +3.9 ps, lead 33.5 ps, 73,333 cells), but its route stage does not:
global route read setup +2.6 and hold -26.7 ps (fifth run +5.3 and -16.2),
and extraction -36.3 and -24.5 ps (fifth run -67.3 and -22.0). The two
route stages ran the same script on the same clock-tree database at the
same thread count. The cause was not looked into, so repeatability of the
route stage is open again.

.. list-table::
   :header-rows: 1

   * - database (extracted)
     - setup WNS, ps
     - hold WNS, ps
     - port clock buffers added in the round
     - port registers after the step, ps
   * - route stage
     - -36.3
     - -24.5
     - 4
     - -17.2 to +22.7
   * - after round 1
     - -21.3
     - +5.3
     - 5
     - -16.7 to +23.0
   * - after round 2
     - -28.6
     - +0.2
     - 4
     - -16.8 to +31.0
   * - after round 3 (final, flow's timing)
     - -437.9 (TNS -15,122.8)
     - -1.2
     -
     -

The route stage's request registers were later than the mean by up to
25 ps only, so round 1 moved each late group onto the net above its leaf
and needed no copy. The detailed routes of rounds 1 and 3 stopped once on
``u_read_port.u_request.skid_valid[15]/SE`` (DRT-1231, net ``net2652``) and
routed clean in their second session, as the retry allows. Round 2 routed
in its first session.

The final database is broken on one net. The worst path runs from
``vreq_slot[25]`` through four hold buffers to a request decode::

  6   60.85  248.63   44.52 1087.40 v _079185_/Y (NOR2x2_ASAP7_75t_SL)
  10  50.76   60.86  331.06 1418.46 v _079186_/Y (BUFx6f_ASAP7_75t_SL)
  1    2.95   49.80  271.84 1690.30 v _079560_/Y (OR5x1_ASAP7_75t_L)
  ...
                              -437.89   slack (VIOLATED)

``_079186_`` drives net ``_031270_`` (10 loads within 60 x 18 um of the
port and crossbar bands), which reads 50.8 fF and 331 ps through the
buffer where a BUFx6f would take about 30 ps. Its route has 575 wire
segments on M2 to M7. Round 3's own estimate had left setup at +43.7 ps,
so the slow reading comes with round 3's edits or its route. Why the net
reads so slow was not found in the session.

The own clock check on the final database::

  INFO macro clock pins at ss: min 396.4 mean 400.3 max 405.3 ps, lead 43.0 ps
  INFO macro clock pins at ff: min 256.4 mean 261.4 max 268.3 ps, lead 30.9 ps
  PASS macro clock lead, 35 to 65 ps at SS, positive at FF
  FAIL 1527 port registers within 30 ps of their clock's mean at SS and FF, worst 32.4 ps

The check, check-final, four-state and SLVT checks passed (998 SLVT cells
of 76,786, 1.3%).

Sign-off on the sixth run's final database, from ``make signoff``::

  FAIL  electrical   7 of 13 items passed, 383 s
          fail slew/func/SS: 83 pins over; worst _109788_/A1 1.028 ns (at most 0.32), _089351_/C 1.028 ns (at most 0.32)
  FAIL  slack        31 of 36 items passed, 384 s
          fail setup/func/SS: -0.4197 ns (at least 0), vreq_slot[25] to u_read_port.u_request.slot_bank[46]$_DFFE_PP_/D; 183 of 21410 endpoints miss, by 14.3 ns in all
          fail hold/func/FF: -0.00118 ns (at least 0), u_write_xbar.bank_write_data[386]$_DFF_P_/QN to u_write_xbar.bank_write_data[645]$_DFF_P_/SI; 2 of 21402 endpoints miss, by 0.001304 ns in all
  FAIL  record       16 of 17 items passed, 0 s
  SIGNOFF FAIL laholm_tess (not signed off): 26 passed; failed: slack, electrical, record; not applicable: frozen, antenna, rebuilt, levels, faults
  make signoff: failed: check-clocks signoff signoff-verdict

The lock comparison passed, since the clone sat beside the locked limits.
Routing, DRC, LVS, IR drop, power, the benches on both netlists and the
rest passed. The slew misses (up to 1.028 ns) sit on the loads of the
slow request-decode nets, so they share the cause of the setup miss.

What is open
============

* Setup in the read request stage once its registers sit at the mean. The
  trial shows it at -38.1 ps without the slow net. It needs the request
  stage's RTL restructured (conflict pick and per-bank read address), or
  one more read cycle within the 6-cycle bound, which changes the
  architecture and needs its design review.
* The slow nets of the sixth run's final database (331 ps through a
  BUFx6f, slews up to 1.028 ns), whose cause was not found.
* The ECO step's estimate of the nets it changes. A net that already has
  extraction reads fast on its placement estimate, so the step moves too
  little. Keeping the extraction of the source nets, or scaling their
  estimate to it, would serve.
* Repeatability of the route stage.
* The port-register window. Three attempts gave 33.1 and 41.3 ps (clock
  tree) and 32.4 ps (ECO rounds, sixth run), and 29.1 ps in the taken-on
  trial.
