=====================================================
Fourteenth full run: releases 1.0, 1.1, 1.2 and 1.3
=====================================================

``make signoff THREADS=8`` in a fresh clone of 15f3fc5 with an empty build
folder, started at 05:39:50 UTC and run once without a stop or a move of
the clone, 3 h 55 min (``real 234m59.452s``). It rebuilt 1.0, applied
ECO 1, ECO 2 and ECO 3 in turn, and ran each release's hand-off views,
own checks and sign-off in the background beside the next stage. Its last
lines::

  SIGNOFF PASS laholm_tess: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS laholm_tess_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS laholm_tess_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS laholm_tess_eco3: 30 passed; not applicable: antenna, rebuilt, levels, faults
  eco3 mutants: PASS, 4 killed, 1 proved equivalent, 0 survived, 0 not judged, of 5 mutants in 1310 s
  make signoff: every check passed

Each record check passed (17 of 17). The 1.0 and 1.1 DEF digests and the
1.2 final DEF (2a2db662...) equal runs/release_def_sha256.txt, and the
1.3 final DEF (sha256 23820e4c...) equals the main build's ECO 3 run
(runs/2026-12-24-eco3-metal-fix.rst), whose stage report the run repeated
line for line (63 nets routed, 0 violations, 0 other nets rewired). Every
own script passed on each release, among them on 1.3 the clock check, the
scan shift (9,720 flops, 29 spares in use) and the failing copy with the
flag's SE tied. ``make handoff-1.3`` ran within the run. ``signoff run
signoff/laholm_tess_eco3.toml --release`` on the run's ECO 3 database
afterwards::

  SIGNOFF PASS laholm_tess_eco3: 30 passed; not applicable: antenna, rebuilt, levels, faults

The 3 h 55 min compare with 4 h 42 min for three releases in the
thirteenth run, because each release's checks and sign-off now run beside
the next stage.
