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
figure. So the stage falls back as the plan allows: the held route first,
then a route with every net free, which may reroute 1.1 nets next to the
markers. The stage lists every 1.1 net whose wire changed, and sign-off's
timing on the extraction judges the result against the +10 ps setup and
+6 ps hold goals.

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

What is left
============

No ECO 2 database has been routed, so ``laholm_tess_eco2`` has not been
run beyond its lock and design checks (both pass), and none of the own
scripts has run on an ECO 2 database. The own scripts' spare handling
(floorplan check, scan shift, spare map and the copy with a spare flop's SE
on a functional net) was run on scratch databases with hand-placed clusters
and on the placed ECO 2 database, not on a routed one.

The next step is to make the free route of the probe the stage's fallback
after the held route, without the all-nets fallback of the 1.0 script, with
the stage listing every rewired 1.1 net, and to sign off its database, whose
``nets_rerouted`` will then exceed the 252 tie nets. The release run (``make
signoff`` from a clean checkout) follows once the stage routes clean.

``make release-digests`` passed on the main build, and failed as it must on
a copy of runs/release_def_sha256.txt with one digit of the 1.1 digest
changed (``build/eco/flow/final.def: FAILED``).
