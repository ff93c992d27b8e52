==========================
Power grid of the bank row
==========================

Sign-off run 3 measured a static drop of 2.19% on VDD (15.3 mV at _103732_,
114.1, 68.9 um) and 1.94% on VSS (13.6 mV), against the limit of 2% per
rail. Both rails were fed over their whole M9 straps at 99.3 mW, 55.3 mW of
it in the macros.

Diagnosis. We reproduced the 15.3 mV with OpenROAD's own analysis on the
same routed database, using the kit resistances that sign-off applies and
sign-off's power for each instance, and read the drop layer by layer at the
worst point:

.. list-table::
   :header-rows: 1

   * - layer
     - VDD drop, mV
   * - M8
     - 3.3 (worst anywhere)
   * - M7
     - 5.7
   * - M6
     - 7.8
   * - M5
     - 8.4
   * - M1, M2
     - 15.35

Two steps stand out. The upper 8 mV came from the banks' 2.5 mW each, which
climbed up to 11 um of 0.544 um M7 to reach one of only six M8 straps per
net. The lower 7 mV lay in the 7 um channels between bank pairs. The 1 um
halo keeps the core M5 straps out of the channel's edges, so the 5.4 um
pattern left the worst channel (108.3 to 115.3 um) with VDD on its west
side only. The read-data registers and clock buffers at its east side then
drew their current through 4.6 um of 0.018 um M1 and M2 rail.

Fix, in flow/pdn.tcl:

* M8 straps at a 5.4 um pitch (1.6 um wide, 1.1 um apart) instead of 21.6.
  M8 carries no signals. M9, the block's pins, is unchanged.
* A VSS and VDD pair of M5 straps beside each bank's pin edge, 1.1 um from
  the bank and as tall as it, so that each vertex and index channel is fed
  from both sides. The straps are drawn before pdngen, which adds their
  vias to the rails and to M6. Where a core strap or pdngen's repair strap
  stood at the channel's edge it is cut back, so a channel now holds four to
  six M5 straps across the bank row instead of two. The two to four extra
  straps take 8 to 16 of its 146 M5 tracks.

Trials on the routed database of run 3 with the grid rebuilt, by our own
analysis:

.. list-table::
   :header-rows: 1

   * - grid
     - VDD, %
     - VSS, %
   * - as run 3
     - 2.19
     -
   * - M8 at 5.4 um
     - 1.67
     -
   * - M8 at 5.4 um, M9 at 10.8 um
     - 1.62
     -
   * - channel pairs
     - 1.77
     -
   * - channel pairs, M8 at 10.8 um
     - 1.24
     - 1.12
   * - channel pairs, M8 at 5.4 um (kept)
     - 1.09
     - 0.97
   * - channel pairs, M8 at 5.4 um, M9 at 10.8 um
     - 1.03
     -

A wider pdn halo on the banks' pin edges, which would have kept the core
straps out of the channels altogether, stopped pdngen (PDN-0179, channels
it could not repair), so the core straps stay.

Sign-off on the same database with the kept grid (scratch run,
``--only power,ir,grid``)::

    PASS  grid         7 of 7 items passed
    PASS  power        4 of 4 items passed
    drop/VDD  1.0883 % (at most 2), 7.62 mV at macro_clock_pair_buf_5 (183.546, 68.31)
    drop/VSS  0.968 % (at most 2), 6.78 mV at macro_clock_pair_buf_9 (112.266, 68.58)

.. list-table::
   :header-rows: 1

   * - rail
     - run 3
     - new grid
   * - VDD
     - 2.19% (15.3 mV)
     - 1.09% (7.62 mV)
   * - VSS
     - 1.94% (13.6 mV)
     - 0.97% (6.78 mV)

Both runs measured 99.3 mW. The worst VDD point is now a clock buffer at the
top of the channel at 179.6 um, where about 4 mV of the 7.6 mV lies between
M5 and M1 (our analysis).

What was and wasn't checked. The grid was measured on run 3's placement and
routing with the new grid drawn over it, so the new M5 straps overlap some
signal wires there: 757 nets had M5 wire in the channel strap zones. The
router has to place those wires again in the next full run, in channels
that use 41 to 65% of their M5 tracks. pdngen gives the same 20 PDN-0110
warnings as before (M5 to M6 at the top edge, y 123.4 um, above the index
banks) and no new ones, and check_supply_pins passes on the new pdn.odb.
The via arrays keep the cut pitches of the old grid (M6 to M7 at 0.34 by
0.08 um, M8 to M9 at 0.114 um).

For the deck we removed the signal wiring from the rebuilt database, so that
only cells and grid remained, streamed it to GDS and ran ``--only drc``::

    PASS  drc          3 of 3 items passed
    note: the deck ran on 65 of the die's 325 windows; --seed draws others

The other 260 windows were not checked, nor were the new straps' spacing
to signal wires, which only a new route can show. Placement from the new
pdn.odb ran through detailed placement, check_placement and
check_supply_pins without a warning, and then stopped at its timing report
because the scratch build had no reports folder. Routing, timing and the
whole sign-off run on a build with this grid are still to come, and the
pending row for ``ir`` goes once that run passes.
