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

This is release 1.0, commit dc46dc1.

DEF digests
===========

So that a later rebuild can be compared with 1.0 byte for byte, the
placed and clock-tree databases of this run were written out as DEF by
scripts/stage_def.tcl (``read_db`` and ``write_def``, as ``make
def-digests`` does), beside the final DEF that the flow writes::

  36ba099d369fddbc4c6691be028b6dda10ba689a3a2461bd25c1b6435498b0a5  place.def
  58f3f3f34d87c733d9e8d5b15e258e8afe42671cba5f49e1eca5cdec7c40ab72  cts.def
  ed6c8b3e3a3c00d8b65971ed771826e69e44bde3985a2ff19caadb964fb5d037  final.def
