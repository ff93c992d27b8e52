================================================
Eighth full run: the port-register window again
================================================

The eighth run is ``make signoff THREADS=8`` in a fresh clone of 0829861
with an empty build folder, started once and not stopped. 0829861 differs
from the seventh run's f49f5ca only in the run record (renewed from the
seventh run by ``signoff run --record``), the pending list, which was
empty, and the documents. It was meant as the release run. It took
3 h 33 min, partly beside other sessions.

Its placed database equals the seventh run's, but its clock-tree stage
mirrored 30,580 cells where both clones of the seventh run mirrored 30,582
(see the seventh run's record), and its routes and ECO rounds differ from
there.

.. list-table::
   :header-rows: 1

   * - database
     - setup WNS at SS, ps
     - hold WNS at FF, ps
     - note
   * - route stage, global route
     - +5.5 (seventh run +4.5)
     - -26.9 (-32.8)
     - no overflow
   * - route stage, extracted
     - -59.0 (-30.4)
     - -34.5 (-37.5)
     - 11 slew misses; read request registers up to +55 ps late
   * - after round 1, extracted
     - -8.7 (-5.2)
     - -9.9 (+5.6)
     - round 1: 1,235 cells changed, 16 port clock buffers, 28 groups under
       a copy of ``clkbuf_5_16_0``
   * - after round 2, extracted
     - +16.7 (+18.6)
     - -5.5 (+6.9)
     - round 2: 357 cells changed, one group under a copy of
       ``clkbuf_3_4_0``; three stops on pins without access, each routed
       in a new session
   * - after round 3, sign-off
     - +25.2
     - +2.7
     - round 3: 90 cells changed, one delay buffer

The route stage left the read request registers later than in the seventh
run, so round 1 hung 28 groups under a copy of ``clkbuf_5_16_0``. Round 2
found one of them (``clknet_leaf_538``) at +31 to +33 ps and moved it
under a copy of ``clkbuf_3_4_0``, predicting -21.2 to +0.6 ps. Round 2's
extraction put it at -48.4 to -23.7 ps, and round 3's delay buffer brought
it to -24.0 to -9.6 ps on the step's own figures, with the whole window at
-35.7 to +23.1 ps. The own clock check on the final database::

  INFO macro clock pins at ss: min 354.2 mean 365.3 max 376.3 ps, lead 38.2 ps
  INFO macro clock pins at ff: min 217.7 mean 229.9 max 238.8 ps, lead 24.6 ps
  PASS macro clock lead, 35 to 65 ps at SS, positive at FF
  FAIL 1343 port registers within 30 ps of their clock's mean at SS and FF, worst 32.0 ps

The extraction put the group that moved onto a new copy 24 to 27 ps
earlier than the step had predicted. A copy's new net has only its
placement estimate inside the step, with no extracted offset to correct
it, so moves onto new copies are the step's weak point.

Sign-off, from ``make signoff``, passed every check, the record among
them, and the release bars passed on the same database::

  PASS  slack        36 of 36 items passed, 333 s
  PASS  clocks       16 of 16 items passed, 659 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS laholm_tess: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  make signoff: failed: check-clocks

  signoff run signoff/laholm_tess.toml -j 6 --release --out <own folder>
  SIGNOFF PASS laholm_tess: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Setup is +25.2 ps at SS (``u_segmented_scan.wr_base[4]`` to a write
crossbar bank address), hold +2.7 ps at FF (``vreq_slot[28]`` to
``u_read_port.u_request.skid_slot[28]``), sign-off's port skew 32.0 ps at
SS against its 44.45 ps limit, static drop 1.05% on VDD and 0.96% on VSS,
power 101.6 mW. Every other own script passed: check, check-final, SLVT
(0.5% of 76,608 cells), four-state and scan shift. So ``make signoff``
failed on the plan's 30 ps port-register window alone, and the design is
not signed off by the project's rule. The input hold slack of 2.7 ps
leaves less than the few ps by which chip-level flat timing can read a
block's hold worse.

What is open
============

* The port-register window: 20.6 ps in the seventh run and 32.0 ps in
  this one, with the same flow. Moves onto new copies of upper clock
  buffers are predicted badly.
* Repeatability of the clock-tree stage.
* The hold margin on the read request inputs (+2.7 ps at FF).
* Release 1.0.
