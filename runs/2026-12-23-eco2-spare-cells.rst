=====================================
ECO 2 on the release 1.1 database
=====================================

ECO 2 adds 63 spare clusters (1,134 spares and 252 TIELOx1, 1,386 cells) to
the release 1.1 final database and routes only their 252 tie nets. The
database is the 1.1 final database in the main build, whose final DEF has
the recorded sha256 (``make release-digests`` passed, with the 1.0 placed,
clock-tree and final DEF). The cluster grid is derived in the design plan,
section ECO 2, release 1.2.

Placement
=========

flow/eco2.tcl placed every cluster with the 1.1 cells locked and a
placement blockage over the port band. The first legalization without that
blockage put 13 cells of the clusters at y = 11.3 um below 10 um, and the
stage stopped on them as it should::

    eco2: spare in the port band: spare_2_0_SDFH_1
    ...
    Error: eco2.tcl, 264 eco2: 13 problems

The first route (below) showed shorts at spare pins under 1.1 wiring, so
the stage now moves a spare whose pin has every M2 track across it taken by
1.1 wires or vias. A first measure that took each via's whole box and
counted the next track as taken flagged 639 of 1,386 cells. With each via's
M2 box and the real spacing, it flagged 99, and seven rounds of moves left
none::

    eco2: M2 access, round 1, 99 cells with a pin under 1.1 wiring
    ...
    eco2: M2 access, round 7, 0 cells with a pin under 1.1 wiring

The stage found 0 1.1 cells moved, resized or removed. On the placed
database (build/eco2/flow/spares.odb) the own scripts gave::

    spare_map: all checks passed, 63 clusters, 1134 of 1134 spares free
    INFO 84370 standard cells, farthest from a cluster centre: _103075_ at (137.27 103.00), 17.06 um from spare_8_10
    PASS 1386 spare cells tied low within their clusters by 252 ties
    PASS spare cells at y 10 um or above
    check_floorplan: all checks passed

Route attempts
==============

Each attempt routed the tie nets of the same placed database in a scratch
folder, with 8 threads.

.. list-table::
   :header-rows: 1

   * - attempt
     - what the 1.1 nets were
     - result
   * - 1
     - marked special with a special copy of their wires, guides kept
     - stopped at once, ``[ERROR DRT-0218] Guide is not connected to design``
       on each held net
   * - 2
     - the same, guides kept aside and put back afterwards
     - 880, 437 and 327 violations after three iterations, then a crash
       in ``odb::dbITerm::setAccessPoint`` from
       ``drt::io::Writer::updateDbAccessPoints`` (signal 11). A run with
       64 iterations sat at 119 to 125 from the 9th iteration on and was
       stopped.
   * - 3
     - also with their pins disconnected during the route
     - no crash, 229 violations after three iterations, but every one of
       the 80,484 nets differed from the start afterwards, so the router had
       written over the held nets' own wires
   * - 4
     - also with their own wires detached during the route
     - 0 of 80,484 nets differ; with the M2 access moves, 883, 316, 262
       and 131 violations after three iterations. The markers were 56
       shorts, 47 end-of-line keep-outs, 13 metal spacing, 10 end-of-line
       spacing, 3 rechecks and 2 cut spacing, all between tie nets and 1.1
       nets or VDD, in 24 clusters, most in bank-row channels (spare_11_4)
       and the crossbar band (spare_11_0, spare_12_2). With 64 iterations it
       reached 52 by the 10th and 75 at the 15th, and was stopped.
   * - 5
     - as 4, with spare cells next to the markers of a round moved and
       their tie nets routed again, up to four rounds of 12 iterations
     - round 1 ended at 52 violations, and the move of 98 cells stopped on
       ``DPL-0036``: seven flops found no free site within the legalizer's
       reach once their own sites were blocked
   * - 6
     - as 5 with flops left in place and 8 iterations a round
     - round 1 ended at 69 violations and moved 86 cells, round 2 ended at
       134 and moved 78, and the run was stopped: the moved cells met other
       1.1 wiring, and the global route of the moved nets gave worse guides
   * - 7
     - as 4 for 8 iterations, then every net free for the router
     - the held route ended at 69 violations, and the free route stopped at
       once on the 1.1 nets' own guides, put back after the held route::

           [ERROR DRT-0218] Guide is not connected to design for net _019932_

The markers left by the held route are shorts and end-of-line rules
against 1.1 signal wires on M2 and M3 next to tie pins, 41 of 52 of them
shorts, in the bank-row channels, the crossbar band, below the north-west
block and at the control-unit clusters (spare_11_0, spare_4_1). Three
different ways of holding every 1.1 wire (plain, with M2 access moves,
with marker moves) missed a clean route, with 52 violations as the best
figure. So the stage falls back as the plan allows: a route with every
1.1 wire left in place but free to move, which may reroute 1.1 nets next
to the markers. The stage lists every 1.1 net whose wire changed, and
sign-off's timing on the extraction judges the result against the +10 ps
setup and +6 ps hold goals. Since 6f212b9 the held route is no longer part
of the stage; ``make eco2-held-route`` (flow/eco2_held_route.tcl) keeps it
for the record.

A probe after attempt 7, on its database with the held wires put back
(build/eco2/flow/held_route.odb), cleared every net's guides and ran a full
global route (9 s) ahead of the free route. That global route wrote no
guides, and the router stopped::

    [INFO DRT-0157] Number of guides:     0
    [ERROR DRT-0626] Guide loading failed.

Free route as in ECO 1
======================

A last probe ran the 1.0 ECO route script (flow/eco_route.tcl, which holds
no wire) on a copy of the stage's global-route database
(build/eco2/flow/eco_global.odb), in a scratch folder with 8 threads. It
did not stop on a pin without access, so its all-nets fallback did not
come into play. The router went 1502, 751, 721 and on to 0 violations in
about 12 minutes. Against the start, 578 of the 80,484 1.1 nets were
rewired and the 252 tie nets were new. flow/final.tcl on that database
(the flow's own extraction and OpenSTA in ``func``, not sign-off) read:

.. list-table::
   :header-rows: 1

   * - figure
     - 1.1 final database
     - ECO 2, free route
   * - setup at SS
     - +11.3 ps
     - +11.2 ps
   * - hold at FF
     - +13.3 ps
     - +13.3 ps
   * - hold at SS
     - +33.7 ps
     - +33.7 ps
   * - cells
     - 78,867
     - 80,253

Both stay above the +10 ps setup and +6 ps hold goals on this estimate.
That database was not signed off, and no own script has run on it.

The route stage and sign-off
============================

Since 6f212b9, flow/eco2_route.tcl runs the probe's route in the stage:
one detailed route from the global-route database, with every 1.1 wire and
guide kept and none destroyed, without the all-nets fallback (a stop on a
pin without access fails the stage), then the wire comparison, fill and the
final stage. ``make eco-synth eco2 THREADS=8`` in the main build, from an
empty build folder at 6f212b9 (1.0 and 1.1 rebuilt on the way, 187 min in
all), printed::

    eco2: 252 nets to route
    eco2: detailed route, 0 violations
    eco2: 80484 nets compared with the start, 578 rewired, 0 lost or new, 252 tie nets wired

and reports/eco2.txt read ``cells_added 1386``, ``cells_resized 0``,
``cells_moved 0``, ``cells_relocated_for_m2_access 99``,
``router_violations 0`` and ``start_nets_rewired 578``. Its line
``largest_cell_to_centre_um 20.87`` is the largest distance from a spare or
tie to the centre of its own cluster, not the distance from a standard cell
to the nearest cluster, which the spare map gives (17.06 um); the label is
misleading and is left as it is in this release. flow/final.tcl read +11.2
ps setup at SS, +13.3 ps hold at FF and +33.7 ps hold at SS on the flow's
extraction, as in the probe.

``signoff run signoff/laholm_tess_eco2.toml -j 8 --record`` on that
database (its own output folder) wrote the ``laholm_tess_eco2`` rows of
runs/signoff.csv (c296245) and ended::

    PASS  frozen       12 of 12 items passed, 275 s
    PASS  slack        36 of 36 items passed, 337 s
    PASS  goals        9 of 9 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS laholm_tess_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - 1.1 (thirteenth run's ``laholm_tess_eco1``)
     - 1.2
   * - setup at SS, ``func``
     - +11.3 ps
     - +11.2 ps (``u_segmented_scan.wr_base[4]`` to a write crossbar bank address)
   * - setup at TT, FF
     - +152.1 ps, +233.5 ps
     - +152.0 ps, +233.5 ps
   * - hold at FF, ``func`` and ``shift``
     - +13.3 ps
     - +13.3 ps
   * - hold at TT, SS
     - +21.3 ps, +33.7 ps
     - +21.3 ps, +33.7 ps
   * - cells added, removed, resized, moved (frozen)
     - 25, 0, 0, 0 against 1.0
     - 1,386, 0, 0, 0 against 1.1
   * - nets rerouted (frozen)
     - 84 against 1.0
     - 822 against 1.1
   * - placed cells
     - 78,867
     - 80,253
   * - cell area
     - 10,945.2 um2
     - 11,107.7 um2
   * - wire length
     - 863,613 um
     - 865,373 um
   * - power at TT
     - 101.89 mW
     - 101.90 mW
   * - static drop, VDD and VSS
     - 1.05%, 0.96%
     - 1.05%, 0.96%
   * - port registers, worst at SS
     - 25.9 ps
     - 26.0 ps (0 of 1,276 over 44.45 ps)

The frozen check found no change to ports, placement, pins, pin order,
outline, clock tree, logic or V7 to M9, with ``spare_*`` the only
exception. Its ``nets_rerouted`` of 822 counts the tie nets and the 1.1
nets whose routing changed; the stage's own comparison counted 578 rewired
1.1 nets by their encoded wires.

Own scripts on that database (``make eco2-...`` in the main build)::

    spare_map: all checks passed, 63 clusters, 1134 of 1134 spares free
    INFO 84370 standard cells, farthest from a cluster centre: _103075_ at (137.27 103.00), 17.06 um from spare_8_10
    check_floorplan: all checks passed
    check_clocks: all checks passed   (PASS 1343 port registers within 30 ps of their clock's mean at SS and FF, worst 26.0 ps)
    scan-shift: PASS, 8 chains of 1375/1377/1376/1375/1376/1376/1376/88 flops (9719 in all) shifted 2882 cycles with no X, 1386 spare cells on 252 ties (262 s)
    four-state: PASS (patched RTL)
    release-digests: the 1.0 placed, clock-tree and final DEF and the 1.1 final DEF: OK

``make eco2-check-spare-bad`` first failed in its own copy step, not in the
check: the spares are dont_touch in the database, and moving the spare
flop's SE stopped with ``[ERROR ODB-0370] Attempt to disconnect term SE of
dont_touch instance spare_0_0_SDFH_0``. The copy now clears dont_touch on
that spare and its two nets (d809228), and the floorplan check then failed
on the copy as it must::

    FAIL 1386 spare cells tied low within their clusters by 252 ties
         spare_0_0_SDFH_0/SE is on _011004_, not on a TIELO of spare_0_0
    check_floorplan: 1 checks failed

What is left
============

S1 as planned, no 1.1 wire changed, was missed by three different ways of
holding the wiring (best 52 violations); the stage rewires 578 1.1 nets,
with the timing goals met in sign-off. The release run of 1.2 is recorded
in runs/2026-12-24-thirteenth-run-release-1-2.rst.

``make release-digests`` passed on the main build before 6f212b9,
and failed as it must on a copy of runs/release_def_sha256.txt with one
digit of the 1.1 digest changed (``build/eco/flow/final.def: FAILED``).
