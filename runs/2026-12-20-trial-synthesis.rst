=======================================
Trial synthesis and the choice of LANES
=======================================

We synthesized the full RTL at commit bbd1b29 with the flow's own settings
(flow/config.mk: WC corner, LVT, empty adder map, ``-noabc``, DFFHQx4 barred
so that every flop maps to DFFHQNx1 and takes its SDFHx1 twin at the
floorplan stage), once for each allowed value of ``LANES``. The counts are
Yosys's ``stat`` on the mapped netlist, macros included.

.. list-table::
   :header-rows: 1

   * - LANES
     - cells
     - of which BUFx2
     - flops
     - area, um2 (macros 5,822 included)
   * - 6
     - 62,259
     - 6,098
     - 9,525
     - 14,012
   * - 7
     - 67,115
     - 6,411
     - 10,075
     - 14,627
   * - 8
     - 71,934
     - 6,942
     - 10,633
     - 15,296

Every value lies above the planned 50,000 cells, and 6 lies nearest, so
``LANES`` is 6. The design was neither padded nor cut to reach the figure.
At 8 lanes the block would be 44% over the planned size before any repair
buffer.

Where the cells went, against the plan's estimates at 8 lanes:

* Each parameter lane is about 2,100 cells (planned 1,200), because two
  7 x 24 multipliers in carry-save form with a three-stage pipeline were
  needed to reach 889 ps.
* The segmented scan is about 10,000 cells (planned 5,000). Its one-cycle
  window recurrence is built from thermometer codes over four patches.
* The write crossbar (about 6,000, planned 4,500) and the index ring (about
  5,300, planned 3,500) carry registered rotations of 16 lanes.
* ABC leaves about 6,000 BUFx2 in the netlist. Placement removes and
  rebuilds buffering, so the placed count differs.

The first synthesis, at commit 379b74c with 8 lanes and the lanes still in
two stages, gave 67,279 cells. The figures above replace it.

Not checked here: placed cell count at 7 and 8 lanes, and timing at 7 and 8
lanes.
