===========================================
Twelfth full run: release 1.0 and ECO 1
===========================================

``make signoff THREADS=8`` from a fresh clone of 7c13784 with an empty
build folder, run once without a stop, 3 h 30 min (``real 209m56.821s``).
It rebuilt and signed off 1.0, wrote the 1.0 DEF digests, then applied the
patches, synthesized the patched RTL, ran ECO 1 on the rebuilt 1.0 final
database, built the 1.1 views and picture, ran the own checks on the ECO's
database and signed it off. Its last lines::

  SIGNOFF PASS laholm_tess: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS laholm_tess_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
  make signoff: every check passed

Both record checks compared the run with runs/signoff.csv and passed (17
of 17 each).

1.0 rebuilt byte for byte
=========================

``make def-digests`` in the run::

  36ba099d369fddbc4c6691be028b6dda10ba689a3a2461bd25c1b6435498b0a5  views_work/place.def
  58f3f3f34d87c733d9e8d5b15e258e8afe42671cba5f49e1eca5cdec7c40ab72  views_work/cts.def
  ed6c8b3e3a3c00d8b65971ed771826e69e44bde3985a2ff19caadb964fb5d037  final.def

These are the digests of the release run of 1.0 (the eleventh run), so the
1.0 placed, clock-tree and final databases were rebuilt exactly. The own
checks on 1.0 passed as before (``check_floorplan: all checks passed``,
``check_clocks: all checks passed``, ``four-state: PASS``, ``scan-shift:
PASS, 8 chains of 1375/1376/1376/1375/1376/1376/1376/88 flops (9718 in
all)``).

ECO 1
=====

The ECO stage printed the same lines as the ECO run on the copied release
database (runs/2026-12-23-eco1-on-release-database.rst)::

  eco1: with the flag, setup 11.3 ps at SS, hold 2.0 ps at FF
  eco1: after hold repair, setup 11.3 ps at SS, hold 13.1 ps at FF

and its final DEF has the same sha256,
cb1583f03d94d0569e8aa0c1e6213e489d78218fd5fff876a01dcc56ad548b21. The
hold comparison on the extraction (reports/eco1_hold_compare.txt) and the
README picture are identical to that run's. The synthesized patched netlist
differs only in the source paths of its attributes, and the GDS only in its
time stamps.

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - 1.0
     - 1.1
   * - setup at SS
     - +11.3 ps
     - +11.3 ps
   * - hold at FF, ``func`` and ``shift``
     - +2.0 ps
     - +13.3 ps
   * - hold at TT, SS
     - +11.2 ps, +28.7 ps
     - +21.3 ps, +33.7 ps
   * - cells added, removed, resized, moved
     -
     - 25, 0, 0, 0
   * - nets rerouted
     -
     - 84
   * - placed cells
     - 78,842
     - 78,867
   * - power
     - 101.88 mW
     - 101.89 mW

Own checks on the ECO's database::

  check_floorplan: all checks passed
  check_clocks: all checks passed
  four-state: PASS, checked 400 core and 177 fabric cycles, 0 unknown samples, ... (RTL in build/eco/src/rtl, 0 s)
  scan-shift: PASS, 8 chains of 1375/1377/1376/1375/1376/1376/1376/88 flops (9719 in all) shifted 2882 cycles with no X (242 s)

``signoff run signoff/laholm_tess_eco1.toml --release -j 12`` on this
run's ECO database, with the checkout at 7c13784, in its own output
folder::

  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS laholm_tess_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

This run is release 1.1, commit 7c13784.
