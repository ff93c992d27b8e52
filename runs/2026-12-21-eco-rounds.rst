=====================================
Fourth full run and the ECO rounds
=====================================

``make signoff THREADS=8`` ran in a fresh clone at 32bbffe with an empty
build folder. That commit adds the routed-wire macro lead and the macro
input padding (runs/2026-12-21-lane-logic-and-macro-clock.rst) to the
third full run's flow. The run was stopped after its one-round ECO, and
the same build folder was then taken on with the ECO rounds below, each at
8 threads unless stated. Every stage before the ECO reads files that are
the same at 32bbffe and at each later commit named here.

Flow figures up to the ECO (flow's own timing, SS for setup and FF for
hold):

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS / TNS, ps
     - hold, ps
     - other
   * - clock tree (placement parasitics)
     - -0.4 / -0.4
     - +4.0
     - 71,802 cells; 4,206 hold buffers for 1,954 endpoints; macro lead
       60.8 ps at SS, 34.7 ps at FF; port registers within 20.2 ps
   * - global route after the repair rounds
     - +0.5 / 0
     - -17.7
     - 0 overflowing GCells; 997,807 um of wire at the first global route
   * - detailed route
     -
     -
     - 0 violations after 9 iterations, 42 minutes
   * - extracted route-stage database
     - -39.9
     - -20.7
     - 2 slew misses

Against the third full run, the padded macro inputs left no macro pin
among the worst hold endpoints at global route, and hold on the extracted
route-stage database improved from -33.6 to -20.7 ps.

ECO rounds
==========

Each round reads the extraction of the database before it, repairs slew,
setup (SLVT allowed) and hold (10 ps margin, 5 ps of setup kept), and
routes the changed nets among the kept wires. Every round's detailed route
ended with 0 violations.

.. list-table::
   :header-rows: 1

   * - round (commit)
     - start, extracted setup / hold, ps
     - setup margin
     - repairs
     - nets routed
     - end, estimate setup / hold, ps
   * - 1 (79eedb4)
     - -39.9 / -20.7
     - 15 ps
     - 279 slew buffers, 132 setup endpoints, 332 hold buffers
     - 2,224
     - +5.9 / +10.0
   * - 2 (79eedb4)
     - -39.3 / +8.6
     - 15 ps
     - 24 slew buffers, 130 setup endpoints, 12 hold buffers
     - 351
     - +15.4 / +10.0
   * - 2 again (c6faa66)
     - -39.3 / +8.6
     - 50 ps
     - 651 setup endpoints, 18 hold buffers, 804 cells changed
     - 1,694
     - +50.0 / +10.0
   * - 3 (71ad0fd, 7 threads)
     - -7.4 / +9.8
     - 50 ps
     - 2 slew buffers, 284 setup endpoints, 5 hold buffers, 146 cells
       changed
     - 379
     - +30.8 / +10.0

Extraction of the final database after the last round:

.. list-table::
   :header-rows: 1

   * - rounds
     - setup WNS / TNS at SS, ps
     - hold at FF, ps
     - SLVT cells
   * - two, the second at 15 ps
     - -23.5 / -132.2
     - +9.0
     - 303 of 74,692
   * - two, the second at 50 ps
     - -7.4 / -26.8
     - +9.8
     - 842 of 74,792 (1.1%)
   * - three, the later two at 50 ps
     - +20.0 / 0
     - +9.9
     - 886 of 74,821 (1.2%)

Sign-off on the database after two rounds (the second at 50 ps) read the
same setup figure as the flow:

::

  OPEN  slack        35 of 36 items passed, 498 s
          fail setup/func/SS: -0.007378 ns (at least 0), u_read_port.u_request.pending[0]$_SDFF_PP0_/QN to u_read_port.u_request.slot[79]$_DFFE_PP_/D; 5 of 21410 endpoints miss, by 0.02677 ns in all

A repaired path reads 45 to 57 ps worse once its changed nets are routed
and extracted than the round's estimate left it. The resizer times a net
that it changed on its placement estimate, and the long nets that it
resizes drivers for route slower: the third full run's worst path ended on
an OR3x1 driving 18.7 fF with a 204 ps slew.

With the 15 ps margin the misses were the read request's bank decode
(``slot_bank``) behind ``vreq_slot``. The worst, ``vreq_slot[24]``, carries
five hold buffers on its stem, ahead of the fork to the skid and decode
registers, because an input's minimum delay of 0 counts from the reference
register's early clock arrival and the capture registers sit about 60 ps
later at FF (late arrival with the 5% derate, no reconvergence credit
between the two). The stem's 120 ps of hold buffers at SS then lie on the decode path too.
With the 50 ps margin the decode closed, and 5 slot registers behind the
request stage's load enable missed by up to 7.4 ps:

::

  u_read_port.u_request.slot[79]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1278.25 1285.63   -7.38 (VIOLATED)
    10   37.21  211.90   78.58 1080.04 ^ _078779_/Y (BUFx2_ASAP7_75t_SL)
    10   28.18  132.53  156.96 1236.99 ^ _078860_/Y (BUFx3_ASAP7_75t_L)

The flow now runs three rounds (71ad0fd), the second and third at 50 ps.
The third round was started, in a copy of the build folder, on the
database of the second round at 50 ps, renamed to the third round's source
(``eco_2.odb``). Its detailed route of 379 nets took 14 minutes and ended
with 0 violations, and the final extraction read setup +20.0 ps at SS and
hold +9.9 ps at FF. The make signoff of that build folder then built the
views, ran the own checks and the sign-off command:

::

  PASS  slack        36 of 36 items passed, 502 s
  SIGNOFF OPEN laholm_tess (not signed off): 28 passed; open: record; not applicable: frozen, antenna, rebuilt, levels, faults
  make signoff: failed: check-clocks signoff-verdict

Sign-off read setup +19.7 ps in ``func`` at SS (``vreq_slot[24]`` to
``slot_bank[32]``), hold +9.9 ps at FF and +20.6 ps in ``shift`` at SS. The
own clock check failed on the macro lead (81.5 ps at SS) and on the
port-register window (33.1 ps against the plan's 30 ps). The scan shift
and the four-state run passed.

``signoff run --record`` on the same database wrote runs/signoff.csv
(SIGNOFF FAIL only on the pending row of the record, which had nothing
left under it). With the file committed and the row removed (0bf7ff2),
a plain run and a release run on the same database both ended:

::

  SIGNOFF PASS laholm_tess: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The second round at 50 ps ran in a copy of the build folder whose first
round came from 79eedb4. Its content stamp of flow/eco.tcl was set by hand
to the c6faa66 script, which differs from the 79eedb4 one only in taking
the round's setup margin from the Makefile (15 ps for the first round, as
before), so that make kept the first round instead of running it again.

The three rounds raise the SLVT share to 1.2% and move the macro clock
lead, which the clock-tree stage's 75 ps target had already set too high:
the own clock check read 81.6 ps at SS (50.0 ps at FF) on the database
after two rounds, against its 35 to 65 ps. The third full run, with a
50 ps target, read 64.0 ps. Extraction reads the lead 14 to 21 ps above
the placement figure, while global route read it 13 ps below.

A clean run, not completed
==========================

A second clean clone, started at 79eedb4 beside the runs above, was
stopped in its route stage's detailed route together with the run it
shared a process group with, so no run of the final flow from an empty
build folder has been completed.
