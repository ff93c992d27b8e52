=====================================================
Thirteenth full run: releases 1.0, 1.1 and 1.2
=====================================================

``make signoff THREADS=8`` in a fresh clone with an empty build folder,
run once without a stop, 4 h 42 min (``real 281m43.137s``, started 21:47
UTC). It rebuilt and signed off 1.0, wrote the 1.0 DEF digests, applied
ECO 1, signed off 1.1, then ran ECO 2 on the rebuilt 1.1 final database,
built the 1.2 views and picture, ran the own checks on the ECO 2 database
and signed it off. Its last lines::

  SIGNOFF PASS laholm_tess: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS laholm_tess_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS laholm_tess_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
  make signoff: every check passed

Each of the three record checks compared the run with runs/signoff.csv and
passed (17 of 17 items each).

The checkout during the run
===========================

The clone was made at 6f212b9. While the run was in the 1.0 sign-off, the
ECO 2 database of the main build showed two things that the run would meet
only at its end: runs/signoff.csv had no ``laholm_tess_eco2`` rows, so the
record check must fail, and the failing copy of ``make
eco2-check-spare-bad`` stopped on ``ODB-0370`` (a dont_touch spare). Both
were fixed in main (d809228: the copy clears dont_touch on its one spare;
c296245: the rows from ``signoff --record`` on the main build's ECO 2
database), and the clone was fast-forwarded to c296245 during the run's
ECO 1 sign-off, without a stop. ``git diff --stat 6f212b9 c296245`` names
two files, scripts/spare_bad_copy.tcl and runs/signoff.csv, neither of
which any step before the ECO 2 checks reads. So every step of the run
read the files of c296245; the 1.0 and 1.1 steps read files that are the
same in 6f212b9. The run was not restarted from c296245, and a run that
starts at the release commit is still to be made.

1.0 and 1.1 rebuilt byte for byte
=================================

``make def-digests`` and ``make release-digests`` in the run::

  build/flow/views_work/place.def: OK
  build/flow/views_work/cts.def: OK
  build/flow/final.def: OK
  build/eco/flow/final.def: OK

against runs/release_def_sha256.txt (the eleventh run's 1.0 digests and the
twelfth run's 1.1 digest). The own checks on 1.0 and 1.1 passed as in the
twelfth run, and the bench patch of c83ea50 ran in both bench checks.

ECO 2
=====

The stage printed::

  eco2: start database, setup 11.3 ps at SS, hold 13.3 ps at FF
  eco2: wiring of 80484 nets recorded
  eco2: 63 clusters
  eco2: 1134 spare cells and 252 tie cells
  eco2: M2 access, round 1, 99 cells with a pin under 1.1 wiring
  ...
  eco2: M2 access, round 7, 0 cells with a pin under 1.1 wiring
  eco2: 252 nets to route
  eco2: detailed route, 0 violations
  eco2: 80484 nets compared with the start, 578 rewired, 0 lost or new, 252 tie nets wired

Its final DEF has sha256
2a2db662084f0043c37c38bc0fb283a80aeee6dffaefa2a63ca3d880fa071d91, the same
as the ECO 2 final DEF of the main build (6f212b9), and the picture
build/eco2/flow/spares.png is byte-identical to the committed
runs/release-1-2.png before scaling. The figures are therefore those of
runs/2026-12-23-eco2-spare-cells.rst, section The route stage and
sign-off: setup +11.2 ps at SS, hold +13.3 ps at FF, +21.3 ps at TT and
+33.7 ps at SS, 1,386 cells added, 0 removed, resized or moved, 822 nets
rerouted in sign-off's frozen check, 80,253 placed cells, 101.9 mW.

Own checks on the ECO 2 database::

  check_floorplan: all checks passed
  check_floorplan: 1 checks failed        (the copy with spare_0_0_SDFH_0/SE on _011004_, as required)
  check_clocks: all checks passed
  four-state: PASS, checked 400 core and 177 fabric cycles, 0 unknown samples, ... (RTL in build/eco/src/rtl, 0 s)
  scan-shift: PASS, 8 chains of 1375/1377/1376/1375/1376/1376/1376/88 flops (9719 in all) shifted 2882 cycles with no X, 1386 spare cells on 252 ties (227 s)
  spare_map: all checks passed, 63 clusters, 1134 of 1134 spares free
  INFO 84370 standard cells, farthest from a cluster centre: _103075_ at (137.27 103.00), 17.06 um from spare_8_10

``make handoff`` (as ``handoff-1.2`` inside the run) wrote the 1.2 views
into build/eco2/flow/handoff/: GDS, LEF, netlist and physical netlist, SS
and FF SPEF, the ``func`` and ``shift`` SDC, the pin table, and timing
models for ``func`` at SS, TT and FF and ``shift`` at SS and FF. Each
model, read back alone, had ``0 arcs in one view only`` against the block.

Release bars
============

``signoff run signoff/laholm_tess_eco2.toml --release -j 6`` on this
run's ECO 2 database, with the clone at c296245, in its own output folder
(build/signoff-eco2-release), run beside the run's own ECO 2 sign-off, 18
min::

  PASS  frozen       12 of 12 items passed, 256 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS laholm_tess_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults

This run is release 1.2, commit c296245 (the build inputs of 6f212b9).
