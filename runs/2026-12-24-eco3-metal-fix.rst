=====================================================
ECO 3: a metal-only fix on the spares of release 1.2
=====================================================

ECO 3 adds STATUS[2] CONFIG_ERROR and STATUS[15:8] REVISION to the
release 1.2 database with spare cells alone (design plan, section ECO 3,
release 1.3). These runs were made on the main build, whose 1.0, 1.1 and
1.2 databases are the ones of the thirteenth run's commits (their DEF
digests match runs/release_def_sha256.txt), with ``make eco3 THREADS=8``.

The stage
=========

The choice session (flow/eco3.tcl with ``ECO3_SESSION=choice``) joined
the 28 gates, then timed 18 places for the flag flop and chose::

  eco3: start database, setup 11.2 ps at SS, hold 13.3 ps at FF
  eco3: register bank reset _040238_
  eco3: 42 ungated register bank leaves, 18 flag placements to time
  eco3: 28 spare gates joined
  eco3: chosen spare_0_3_SDFH_0  clknet_leaf_54_core_clk_regs  u_registers.u_conflict_counter.upper\[1\]$_SDFF_PP0_

The nine places of ``spare_0_3_SDFH_0`` on its three nearest leaves, from
reports/eco3_candidates.tsv (hold and setup in ps, with the changed nets
estimated; leaf hold is the least over both scan hops, the flag's D and
every flop of the leaf at SS and FF):

.. list-table::
   :header-rows: 1

   * - leaf
     - follower
     - leaf hold
     - flag SI hold, FF
     - follower SI hold, FF
   * - clknet_leaf_54
     - u_conflict_counter.upper[1] (chosen)
     - 16.1
     - 21.1
     - 17.7
   * - clknet_leaf_54
     - u_conflict_counter.upper[0], upper[2]
     - 16.1
     - 21.4, 26.6
     - 18.0, 18.3
   * - clknet_leaf_55
     - u_release_error_counter.upper[3], upper[1], low[7]
     - 15.6
     - 17.9 to 24.5
     - 18.7 to 20.1
   * - clknet_leaf_56
     - u_release_error_counter.upper[4], upper[5], upper[2]
     - 14.1 to 14.5
     - 14.1 to 23.4
     - 18.8 to 19.4

The nine places of ``spare_0_3_SDFH_1`` came out untimed: the timer
reported no path from that flop to its follower's scan input, so the
stage left them out as it must (an untimed place is never chosen). The
cause is not established. A probe in a fresh session, with each flop's
output put on a net created there and its D left on its tie, found no
such path for either flop, so the timer's update after an output pin
joins a net in the session is suspect. The choice was made among the nine
timed places, every one of which kept 14 ps or more, and the chosen place
was timed again in six fresh sessions and by sign-off.

The edit session then made the fix on a fresh copy of the 1.2 database
inside the incremental route::

  eco3: flag spare_0_3_SDFH_0 on clknet_leaf_54_core_clk_regs, ahead of u_registers.u_conflict_counter.upper\[1\]$_SDFF_PP0_ in its chain
  eco3: with the fix estimated, setup 11.2 ps at SS, hold 13.3 ps at FF
  spares_used 29
  cells_added_removed_moved_resized 0
  nets_changed 63
  wires_destroyed 34

The flag takes its SE from ``net2402`` and its SI from ``_005148_``, the
follower's old scan input, and its QN (``eco3_config_error_n``) feeds the
follower's SI, so chain 2 grows from 1,376 to 1,377 flops. The gate list
as built (reports/eco3_gates.tsv) is the plan's, gate for gate. The 63
changed nets are the 29 new ones and 34 of 1.2 whose pins changed: the
leaf, the scan enable and scan input nets, the two read data D nets, the
reset, the bridge register outputs and ECO 1 decode nets that gained a
load, and the ties that lost pins.

Before routing, the choice was timed again in each mode at each corner,
one session each (reports/eco3_timing_*.txt). The least hold at the fix's
endpoints was 16.1 ps at FF, 25.8 ps at TT and 41.2 ps at SS, in both
modes, at ``u_conflict_counter.carry`` SI, a 1.2 scan hop on the leaf.

The route stage (flow/eco3_route.tcl)::

  eco3: 63 nets to route
  eco3: detailed route, 0 violations
  eco3: 80736 nets compared with 1.2, 63 changed nets routed, 0 other nets rewired, 0 problems

The router needed seven minutes and no 1.2 wire outside the changed nets
moved, so no clock net other than the chosen leaf changed. The whole stage
took 29 minutes.

Before and after
================

Sign-off's slack, 1.2 (``signoff run`` of ``laholm_tess_eco2`` on the main
build) against 1.3 (``signoff run`` of ``laholm_tess_eco3``), in ps:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup 1.2
     - setup 1.3
     - hold 1.2
     - hold 1.3
   * - func, SS
     - +11.2
     - +11.2
     - +33.7
     - +33.7
   * - func, TT
     - +152.0
     - +152.0
     - +21.3
     - +21.3
   * - func, FF
     - +233.5
     - +233.5
     - +13.3
     - +13.3
   * - shift, SS
     - +379.2
     - +379.2
     - +33.7
     - +33.7
   * - shift, TT
     - +496.5
     - +497.7
     - +21.3
     - +21.3
   * - shift, FF
     - +563.2
     - +563.3
     - +13.3
     - +13.3

The clock arrival at the flops of ``clknet_leaf_54_core_clk_regs``, from
``make eco3-report`` (reports/eco3_leaf.txt), moved by +0.31 to +0.83 ps:

.. list-table::
   :header-rows: 1

   * - flop
     - SS before
     - SS after
     - FF before
     - FF after
   * - u_conflict_counter.upper[1]
     - 453.23
     - 454.06
     - 293.68
     - 294.23
   * - u_conflict_counter.carry
     - 453.10
     - 453.87
     - 293.53
     - 294.01
   * - u_index_counter.carry
     - 452.72
     - 453.34
     - 293.10
     - 293.41
   * - spare_0_3_SDFH_0 (new)
     -
     - 454.12
     -
     - 294.29

On the extraction the fix's endpoints keep: flag D 43.1 ps of hold at FF
and 490.5 ps of setup at SS, flag SI 21.1 ps, follower SI 18.2 ps, read
data bit 2 D 32.6 ps (setup 249.2 ps), bit 8 D 43.6 ps (setup 272.0 ps).

Own checks and sign-off
=======================

On the ECO 3 final database::

  check_floorplan: all checks passed   (chain 2: 1377 flops on core_clk; spares: 1105 free, 29 used)
  check_floorplan: 2 checks failed     (the copy with spare_0_3_SDFH_0/SE moved to spare_0_3_tie_0, as required)
  check_clocks: all checks passed      (port registers within 30 ps, worst 26.0 ps; macro lead as in 1.2)
  scan-shift: PASS, 8 chains of 1375/1377/1377/1375/1376/1376/1376/88 flops (9720 in all) shifted 2882 cycles with no X, 1386 spare cells on 252 ties, 29 in use
  spare_map: all checks passed, 63 clusters, 1105 of 1134 spares free
  four-state: PASS, checked 400 core and 177 fabric cycles, 0 unknown samples (RTL in build/eco3/src/rtl)

``signoff run signoff/laholm_tess_eco3.toml -j 8 --record`` (18 min)::

  SIGNOFF PASS laholm_tess_eco3: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Frozen: 0 cells added, removed, resized or moved, 63 nets rerouted (the
changed nets), base layers, clock tree, pins and V7 to M9 unchanged, the
one excepted name (``spare_0_3_SDFH_0``) used. Equivalence passed against
the synthesized 1.3 RTL (63,700 cells), the bench and both gate netlists
passed every run, mutants 29 of 30 and 19 of 20 (the two survivors of 1.0,
runs/README.rst), power 101.90 mW, IR drop 1.05%. The run wrote the
``laholm_tess_eco3`` rows of runs/signoff.csv.

What failed on the way
======================

* The first session stopped on a missing procedure (clock_report.tcl was
  not sourced) and the second on ``isSupply``, which dbITerm lacks.
* The third reached the route stage, which stopped before routing::

    eco3: 85 nets to route
    eco3: _000610_ has no wire but was not changed
    ...
    eco3: 22 problems

  The placement search had joined and taken back 18 places inside the
  incremental route, and the global router took every net touched there,
  the candidate leaves and scan nets included, as a net to route again,
  though each was back as it was. The search now runs in a session of its
  own, and the edit session makes only the chosen change.
* The search printed its slacks 1e12 times too large (a ps figure passed
  through a seconds-to-ps conversion). The ranking did not change, and the
  12 ps bar is now applied to figures in ps.

Bench and hand-made mutants
===========================

The 1.3 bench (eco/tb_eco3.patch) adds the test ``config_error`` to the
``registers`` run: the flag set by MODE and CLAMP writes while busy and
not while idle, no set by WATERMARK, counter, ID, OCCUPANCY, STATUS and
unmapped writes while busy, STATUS writes with bit 2 low that keep it, the
write-one clear, STATUS[1:0] and REVISION kept by every STATUS write, 18
MODE and CLAMP writes cut by fabric resets at every offset (the flag 1
exactly when the register holds the new value) and 20 more sampled 1 to 10
cycles after the reset ends, accesses of MODE, CLAMP and STATUS in the
first cycle that accepts one after fabric and core resets in traffic, and
ID and REVISION. Every other STATUS check of the bench expects REVISION 1
and a tracked CONFIG_ERROR. The twelve runs take about 12 s together,
one at a time.

Four of the five hand-made mutants are killed by the bench.
``set_on_dropped_write`` survives it: at the specified clocks no write is
dropped in the access cycle. A proof beside the mutant
(tests/cases/eco3_mutants/set_on_dropped_write.sby) shows it on the 1.3
RTL of the bridge and the AHB side::

  SBY [set_on_dropped_write_prove] DONE (PASS, rc=0)
  SBY [set_on_dropped_write_cover] DONE (PASS, rc=0)     (2 covers reached)
  SBY [set_on_dropped_write_relaxed] DONE (FAIL, rc=2)   (one core edge a fabric cycle allowed)

and ``make eco3-mutants`` now counts a survivor as equivalent only on
those three outcomes (runs/README.rst, Surviving mutants). The first
harness, with clocks left free, failed in 39 steps with a fabric period
of only 1.5 core periods, which showed that the clock ratio is the
whole argument.

Open
====


* The ``spare_0_3_SDFH_1`` places were left untimed by the search, for a
  reason not established (above).
* A full ``make signoff`` from a clean checkout that rebuilds 1.0 to 1.3
  is still to be run.
