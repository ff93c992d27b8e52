=====================================
Third full run, with the lane fence
=====================================

``make signoff THREADS=6`` ran in a fresh clone at 736f2aa with an empty
build folder, from synthesis to the sign-off command. It is the first
whole run with the lanes and their logic fenced above the bank row
(runs/2026-12-21-lane-logic-and-macro-clock.rst). The clock-tree stage
still aimed at a 50 ps macro lead, and the ECO stage ran one round.

Flow figures (flow's own timing, SS for setup and FF for hold):

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS / TNS, ps
     - hold, ps
     - other
   * - placement
     - -8.1 / -45.2
     -
     - design area 15,521 um2
   * - clock tree (placement parasitics)
     - +0.2 / 0
     - +3.6
     - 70,688 cells; 3,104 hold buffers for 1,796 endpoints; register
       spread 68.1 ps at SS; macro lead 49.9 ps at SS, 28.3 ps at FF
   * - global route after the repair rounds
     - +5.0 / 0
     - -26.0
     - 0 overflowing GCells; 992,959 um of wire at the first global route
   * - detailed route
     -
     -
     - 0 violations after 6 iterations, 55 minutes
   * - extracted route-stage database
     - -58.7
     - -33.6
     - 13 slew misses
   * - ECO stage (estimate for the changed nets)
     - +0.3
     - +10.0
     - 334 slew buffers, 485 hold buffers for 670 endpoints, 1,310 cells
       and 2,596 nets changed, detailed route 10,773 violations down to 0
       in 7 iterations (22 minutes)
   * - final database, extracted
     - -50.8 / -565.8
     - +4.5
     - 73,680 cells, 159 SLVT

The ECO stage now converges where the second full run's did not: 485 hold
buffers instead of 6,681, and 2,596 nets to route instead of 11,693. The
lane fence removed the lane-tree skew that caused most of the hold misses.

Setup did not survive the ECO. The setup repair reached +15.1 ps on the
estimate and the hold repair, which then kept no setup margin, took it to
+0.3 ps. Once the changed nets were routed and extracted, setup read
-50.8 ps on 105 endpoints:

::

  u_write_xbar.bank_write_data[212]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1214.66 1265.46  -50.80 (VIOLATED)
     1   18.68  203.73   92.51 1250.23 ^ _104420_/Y (OR3x1_ASAP7_75t_SL)

The last gate of that path is an SLVT OR3x1 that the ECO swapped, driving
18.7 fF of routed wire with a 204 ps slew.

Sign-off
========

::

  SIGNOFF FAIL laholm_tess (not signed off): 25 passed; failed: ir, electrical; open: slack, record; not applicable: frozen, antenna, rebuilt, levels, faults

IR drop and electrical failed only because their pending rows stood with
nothing failing under them. Every item of both passed:

.. list-table::
   :header-rows: 1

   * - item
     - sign-off's figure
     - limit
   * - static drop, VDD
     - 0.95% (6.67 mV) at ``macro_clock_pair_buf_7`` (64.7, 68.9 um)
     - 2%
   * - static drop, VSS
     - 0.91% (6.37 mV) at ``macro_clock_pair_buf_9`` (112.3, 68.6 um)
     - 2%
   * - slew at SS
     - 283.7 ps worst, 0 pins over
     - 320 ps
   * - capacitance at SS
     - 15.7 fF worst, 0 pins over
     - 23.04 fF
   * - port buffers
     - 0 ports meet logic without a buffer
     -
   * - hold, ``func`` at FF
     - +4.5 ps (bank 7 write data)
     - 0
   * - hold, ``shift`` at SS
     - +24.1 ps
     - 0
   * - setup, ``func`` at SS
     - -50.8 ps, 105 of 21,410 endpoints, -1.303 ns in all
     - 0
   * - port skew, ``core_clk`` at SS
     - 33.5 ps
     - 44.45 ps
   * - power at TT, workload
     - 100.4 mW (macros 55.4 mW)
     -

Routing (0 of 75,320 nets open), DRC, LVS, rtl, equivalence, gate-level
simulation, crossings, clocks and the grid passed. The IR and electrical
rows were taken out of signoff/pending in e0cb768.

Own checks
==========

- check-clocks failed: the worst port register lies 33.5 ps from its
  clock's mean against the plan's 30 ps (a row in signoff/pending).
- scan-shift failed with "no chain could be traced from scan_out to
  scan_in": since every port has a buffer, the trace met the port buffer
  before the AND2 output gate and stopped. The script was corrected in
  007fcbc, and on this run's final database it then shifted 8 chains
  (7 of 1,378 flops and 1 of 88) for 2,884 cycles with no X.
- Floorplan checks on the placed and final databases, the SLVT share
  (0.2%), the macro clock lead on the final database and the four-state
  run passed.

What followed
=============

The ECO stage runs two rounds from 79eedb4, each on the extraction of the
database before it, and its hold repair keeps 5 ps of setup.
runs/2026-12-21-eco-rounds.rst gives the runs with them.
