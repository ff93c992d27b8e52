=================================================
Hold repair moved from global route to extraction
=================================================

The clean run at 930860b built synthesis, placement and the clock tree as
the run before it had (placed WNS -10.1 ps, clock-tree setup +2.2 ps and
hold +5.8 ps on placement parasitics, 1,527 port registers within 24.4 ps
of the mean). Its route stage then spent most of an hour in the first
repair round's hold repair:

::

  [INFO RSZ-0046] Found 2143 endpoints with hold violations.
          0 |       0 |       0 |            0 |    +0.0% | -31.811 | -16678.221 | g_lane[3].u_param_lane.u_scale_u.partial_zero$_DFF_P_/SI
      final |       0 |     297 |            0 |    +2.3% |  10.001 |   0.000 | g_lane[0].u_param_lane.u_scale_u.value[1]$_SDFFCE_PP0P_/SI
  [INFO RSZ-0032] Inserted 297 hold buffers.

The first line was written at 02:58 and the last at 03:48, so 297 buffers
took about 50 minutes. A stack sample of the running process showed the
time in the global router, called for each buffer:

::

  grt::FastRouteCore::getOverflow3D()
  grt::GlobalRouter::updateDirtyRoutes(bool)
  est::EstimateParasitics::updateParasitics()
  rsz::RepairHold::makeHoldDelay(...)

With global-route parasitics, each edit reroutes its nets before the next
timing update. Setup repair makes a few dozen such edits a round, hold repair
hundreds. The run was stopped in the incremental route that followed.

Where the hold misses come from
===============================

We timed the run's clock-tree database on placement and on global-route
parasitics, in a session of its own with the flow's loading. The worst
endpoint moved from +12.2 ps to -60.5 ps at FF, and nearly all of the
change is in the capture clock of lane 3's gated tree:

.. list-table::
   :header-rows: 1

   * - stage of ``g_lane[3].u_param_lane`` gated clock, FF
     - placement estimate, ps
     - global route, ps
   * - ``clkbuf_1_1_0`` output (delay)
     - 21.9
     - 43.4
   * - ``clkbuf_2_3__f`` output (load)
     - 38.2 fF
     - 48.6 fF
   * - ``clkbuf_leaf_2`` output (delay)
     - 40.4
     - 92.9
   * - arrival at ``u_scale_u.partial_zero/CLK``
     - 215.9
     - 292.6

The launch clock of the same path moved by 4 ps. The placement estimate
gives clock nets the M5 resistance alone, and the routed lane trees read
slower. Repair against the placement estimate cannot see this, so hold has
to be repaired on routed parasitics.

Fix
===

The route stage's repair rounds keep slew, capacitance and setup at global
route, and the ECO stage repairs hold, on the route stage's extracted SPEF
with the placement estimate only for the nets that it edits, so that an edit
costs no reroute. The ECO stage then routes the changed nets. The run that
follows is recorded in the run table.
