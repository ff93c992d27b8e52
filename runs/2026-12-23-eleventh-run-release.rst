===================================
Eleventh run: release 1.0 (dc46dc1)
===================================

The eleventh run is ``make signoff THREADS=8`` in a fresh clone of
dc46dc1 with an empty build folder, started once and not stopped
(2 h 59 min). dc46dc1 differs from the tenth run's 9217de1 in the run record
(both slack figures renewed from the ninth run), in CI's global-route
stage, which ``make signoff`` does not read, and in nothing else that the
build reads.

Its placed, clock-tree and final databases are byte-identical to the
tenth run's (DEF compared), so every figure of the tenth run holds for it
(runs/2026-12-23-ninth-and-tenth-runs.rst).

::

  PASS  record       17 of 17 items passed, 0 s
  figures: ... setup_slack_ns=0.011298 hold_slack_ns=0.002015 ...
  SIGNOFF PASS laholm_tess: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  make signoff: every check passed

``signoff run signoff/laholm_tess.toml -j 12 --release`` on its database,
in its own output folder::

  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS laholm_tess: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every own script passed (the floorplan check on the placed and on the
final database)::

  check_floorplan: all checks passed
  PASS SLVT share 0.4% of 78842 cells, at most 25%
  PASS 1343 port registers within 30 ps of their clock's mean at SS and FF, worst 25.9 ps
  check_clocks: all checks passed
  four-state: PASS, checked 400 core and 177 fabric cycles, 0 unknown samples, ...
  scan-shift: PASS, 8 chains of 1375/1376/1376/1375/1376/1376/1376/88 flops (9718 in all) shifted 2880 cycles with no X (231 s)

This is release 1.0, tagged ``v1.0`` on dc46dc1.
