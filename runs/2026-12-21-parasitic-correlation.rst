==============================================
Global-route and extracted parasitics compared
==============================================

The route stage of the first full run closed setup at SS at -2.3 ps on
global-route parasitics, and the routed database read -52.5 ps (152
endpoints) on the OpenRCX extraction. We timed both databases of that run
in the ``func`` mode with the flow's own loading (``load_design``,
``read_built_constraints``, ``set_parasitic_models``) and compared the 100
worst extracted setup endpoints at SS, stage by stage and net by net:

::

  route_global.odb: estimate_parasitics -global_routing   WNS -2.31  TNS -2.31
  route.odb: read_spef -corner ss/ff route.spef             WNS -52.45 TNS -3034.90

Every one of the 100 worst extracted paths also exists in the
global-route session (timed with ``-from``, ``-through`` on each data pin
and ``-to``). Estimated slack is 57.3 ps better on average on those paths.
Wire delay accounts for 37.1 ps of it and cell delay for 17.2 ps, the
slower slews of the same wires. The clock tree matches within 2 ps (launch
+1.0 ps, capture -2.1 ps). Over all 5,667 endpoints below 300 ps the
estimate is only 8.7 ps optimistic (standard deviation 23.8 ps), so the gap
belongs to two path classes rather than to the whole design:

.. list-table::
   :header-rows: 1

   * - endpoint class (extracted slack below 150 ps)
     - estimated minus extracted slack, mean, ps
   * - ``vrd_data`` registers
     - +47.9
   * - vertex-bank read address pins
     - +31.0
   * - other macro pins
     - +3.8
   * - other registers
     - +0.6

Cause
=====

75 of the 100 paths run from the reset fan-out (``g_copy[5].reset_leaf``)
through the repair's fan-out buffers (``fanout841`` to ``fanout652``,
16 to 24 loads each) to the read data registers. Of the 57 ps, 48 ps are
spent on nets inside the crossbar band (y 11.1 to 36.7 um), 40 ps on the
34 band nets whose pins span 40 um or more. On those nets the extracted
Elmore delay is 1.7 to 2 times the estimate (``net841`` to
``fanout840/A``: 26.5 ps against 47.2 ps, 3.2 against 4.2 kohm from the
driver). We sorted the gap as follows:

* Detours: none. The detailed routes of the band nets are as long as their
  global routes (3,716 um against 3,710 um), and 0.977 of them over all
  440 path nets.
* Vias: the detailed router places 2.0 times as many vias on the long band
  nets as the global route counts (4,125 against 2,023, 1.11 per um), and
  2.2 to 3.2 times as many on V2 and V3 over the whole design. This is the
  largest share of the extra resistance.
* Layer assignment: the detailed routes move wire from M2 (2,165 um to
  1,365 um on the path nets) to M4 to M6, which adds the layer changes
  above but lowers the wire resistance, because the extraction reads M2 at
  29.8 ohm/um against the platform's 46.2.
* Coupling: 60% of the extracted capacitance is coupling. The extracted
  capacitance per um of the band nets is 0.208 fF/um against 0.177 in the
  estimate (+17.5%), and 0.194 outside the band.
* Pin access: the detailed routes have no M1 wire, and the extra V1 cuts
  are 4% over the design, so pin access is a small share.

Calibration
===========

Both corrections come from all 71,309 signal nets rather than from the
paths. Layer capacitance is the non-negative least-squares fit of the
extracted net capacitance on the global-route length per layer (residual
0.73 fF rms, mean net 2.05 fF). A via's resistance is the extracted
resistance per cut, fitted on the detailed-route lengths and cuts (residual
1.1 ohm rms), times the ratio of detailed-route to global-route cuts on
that layer. Layer resistance stays at the platform's values because the
extraction reads it lower or equal on every layer. ``set_layer_rc`` sets
the resistance to zero when only ``-capacitance`` is given, so the
resistance is repeated on each line (our first trial without it read 108
ps optimistic).

.. list-table::
   :header-rows: 1

   * - layer
     - platform C, fF/um
     - calibrated C
     - via
     - platform R, ohm
     - calibrated R
   * - M2
     - 0.1845
     - 0.2041
     - V1
     - 17.2
     - 18.0
   * - M3
     - 0.1540
     - 0.1550
     - V2
     - 17.2
     - 38.6
   * - M4
     - 0.1894
     - 0.2152
     - V3
     - 17.2
     - 57.4
   * - M5
     - 0.1716
     - 0.1718
     - V4
     - 11.8
     - 25.1
   * - M6
     - 0.1761
     - 0.2050
     - V5
     - 11.8
     - 21.8
   * - M7
     - 0.1470
     - 0.1804
     - V6
     - 8.2
     - 12.1

The models are in ``set_parasitic_models`` in the corners script. With
that procedure, ``route_global.odb`` reads as follows:

::

  estimate_parasitics -global_routing   WNS -57.44  TNS -3554.48  hold FF -4.99

We timed ``route_global.odb`` again with each set of models and compared
the worst 100 extracted endpoints (the error is estimated minus extracted
slack, in ps):

.. list-table::
   :header-rows: 1

   * - models
     - mean error
     - max error
     - within 10 ps
     - WNS / TNS, ps
     - hold FF, ps
   * - platform (``setRC.tcl``)
     - +53.8
     - +65.8
     - 0
     - -2.3 / -2.3
     - +2.2
   * - calibrated capacitance only
     - +29.9
     - +45.1
     - 7
     - -29.8 / -724
     - +0.2
   * - extraction's own RC per um
     - +38.4
     - +61.4
     - 7
     - -32.3 / -696
     - +1.5
   * - calibrated capacitance and vias
     - +6.0
     - +32.9 (-27.9 pessimistic)
     - 64
     - -57.4 / -3,554
     - -5.0
   * - extraction (``route.spef``)
     -
     -
     -
     - -52.5 / -3,035
     - +1.3

With the calibrated set, the data paths match (wire -2.9 ps, cell -8.4 ps
against the extraction on the same paths), but both clock paths read about
26 ps long, and these two errors cancel. The mean error for the
``vrd_data`` endpoints is +8.7 ps and for the rest of the worst 100 it is
-2.1 ps. The calibration does not bring these paths within a few ps. The
residual has a standard deviation of 12.2 ps and reaches 32.9 ps. Outside
the two path classes the estimate now reads pessimistic (other registers
-20.5 ps, other macro pins -11.0 ps), and hold at FF reads -5.0 ps against
+1.3 ps. A uniform layer model cannot separate the crossbar band, where
vias are twice as dense, from the rest of the design.

The measured gap justifies a setup margin of 33 ps at global route over
the calibrated models, the largest residual on the worst 100. The mean
residual plus two standard deviations is 30.5 ps and leaves 5 of the 100
endpoints above it. With the platform models the margin would be 66 ps,
the largest gap measured, and the repair would then apply it to the
register paths as well, which already match within 1 ps on average.

Not done: the calibrated models were not run through the route-stage
repair and detailed route, so their effect on repair, area and hold is
unknown. The FF extraction was not compared separately because the one
SPEF is read at both corners. Clock nets were fitted together with the
signal nets, and ``set_wire_rc -clock`` covers only placement estimates.
Per-net layer lengths came from ``grt::route_layer_lengths`` and
``drt::route_layer_lengths``, and net R and C from the SPEF of each
session (``estimate_parasitics -spef_file``).

Decision
========

The flow keeps the platform's models. The calibrated set matches the worst
paths only because two errors of about 26 ps cancel on the clock paths, and
it would make every other register read 20 ps pessimistic and hold at FF
5 ps short, so repair would work on paths that extraction shows to be met.
The gap is instead removed at its two causes. The reset fan-out no longer
reaches the crossbar (the output register takes the reset itself), which
takes away 75 of the 100 paths. The bank read addresses and the remaining
crossbar nets are repaired by the ECO stage on the extracted parasitics of
the routed database, where no estimate is involved.
