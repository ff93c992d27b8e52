=================
Integration notes
=================

Laholm-TESS is hardened once, flat, at ``LANES`` = 6, and the chip carries
12 instances of ``laholm_tess``, one in each graphics processing cluster.
Every instance is the same hard block with the same views. The block is
247.374 x 124.740 um, with its pins on the south and west edges, and it
abuts other cluster blocks on the north and east.

The behaviour at the ports and registers is specified in the Laholm-TESS
interface specification. These notes cover what the chip must provide and
what its users must keep to.

Every figure below names the run that made it. These are the figures of
the tenth run. Its database passed every check script of the flow, the clock
check among them (macro clock lead 42.5 ps at SS, port registers at most
25.9 ps from the mean), and every sign-off check but the run record. The
ninth run (ac7aaf4) and the eleventh run (dc46dc1, release 1.0) left
byte-identical final databases, so these are also the release's figures.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Run
     - What it is
   * - tenth run
     - the sign-off report of the tenth full run's final database after
       its third ECO round, in modes ``func`` and ``shift`` at SS, TT and
       FF. The run was started from a clean checkout at 9217de1, with an
       empty build folder, and ran
       ``make signoff THREADS=8`` once without a stop, with three ECO
       rounds, the first at a 15 ps setup margin and the second and third
       at a 50 ps setup margin.
   * - tenth views run
     - ``make handoff`` on the final database of the tenth run, within the
       same run, with the comparison of each timing model against the block


Changes in release 1.1
======================

Release 1.1 is ECO 1 on the release 1.0 database. Its ports, pins, pin
order, outline, placement of every 1.0 cell and the M8/M9 mesh are those of
1.0, so a chip that has placed 1.0 takes 1.1 without change. The figures
below come from the twelfth run (``make signoff`` from a clean checkout of
7c13784, release 1.1, runs/2026-12-23-twelfth-run-release-1-1.rst), whose
ECO database is identical to that of the ECO run on the copied release
database (runs/2026-12-23-eco1-on-release-database.rst).

* STATUS[1] RELEASE_ERROR is new. It is set by every release that
  RELEASE_ERROR_COUNT counts, cleared by a core reset and by a write of
  RELEASE_ERROR_COUNT, and kept by a fabric reset (interface specification,
  sections Release and Resets). Software that polls STATUS can clear it
  once both reset domains are out of reset.
* Hold is +13.3 ps at FF in ``func`` and ``shift`` (1.0: +2.0 ps), +21.3 ps at
  TT and +33.7 ps at SS, on sign-off's extracted timing. That leaves the
  4 to 6 ps that flat timing of the chip reads below the block alone. Setup
  is unchanged at +11.3 ps at SS.
* Scan chain 1 holds 1,377 flops (1.0: 1,376), and the chains hold 9,719
  flops, so a full load takes 1,377 shift cycles (1.0: 1,376).
* 25 cells were added: the flag flop, 11 gates for its set, clear and read,
  and 13 BUFx2 hold buffers on scan inputs in the read port. No 1.0 cell was
  moved, removed or resized, and 84 signal nets were rerouted on M2 to M7.
* Power in the workload is 101.89 mW (1.0: 101.88 mW), and the static drop
  is unchanged at 1.05% on VDD.

The 1.1 views are written by ``make handoff-1.1`` into
``build/eco/flow/handoff/``, in the same set and by the same scripts as the
1.0 views below.


Changes in release 1.2
======================

Release 1.2 is ECO 2 on the release 1.1 database. It adds spare cells for
metal-only fixes and changes no function and no 1.1 cell, so ports, pins,
pin order, outline and the M8/M9 mesh are those of 1.1. Release 1.2 is
commit c296245, the thirteenth run (runs/2026-12-24-thirteenth-run-release-1-2.rst).
The figures in this section come from the ECO 2 run on the main build at
6f212b9 (runs/2026-12-23-eco2-spare-cells.rst, section The route stage and
sign-off) and its ``signoff run`` of ``laholm_tess_eco2`` (SIGNOFF PASS);
the thirteenth run's ECO 2 final DEF is identical to that run's, and its
sign-off read the same figures.

* 1,386 cells were added (1,134 spares and 252 TIELOx1), and no 1.1 cell
  was moved, removed or resized (sign-off's frozen check).
* The tie nets are routed on M2 to M7. The router moved the wires of 578
  1.1 nets next to them (listed in ``build/eco2/flow/reports/eco2_rewired.txt``),
  and sign-off counts 822 nets rerouted, the tie nets included. V7 to M9,
  and so the supply mesh and everything a chip-level route sees above M7,
  are unchanged.
* Setup at SS is +11.2 ps (1.1: +11.3 ps), on the same segmented-scan to
  write-crossbar path; hold is +13.3 ps at FF, +21.3 ps at TT and +33.7 ps
  at SS, as in 1.1. The port registers lie within 26.0 ps of their clock's
  mean at SS (1.1: 25.9 ps), so the port budgets of 1.1 hold.
* Scan chains are those of 1.1 (1,377 flops in chain 1, 9,719 in all);
  the spare flops are on no chain.
* Power in the workload is 101.90 mW, and the static drop is 1.05% on VDD
  and 0.96% on VSS.

The spares stand in 63 clusters of 18 cells (2 SDFHx1, 4 NAND2x1, 4 NOR2x1,
2 AOI22x1, 2 OAI22x1, 2 INVx2, 1 XOR2x1 and 1 BUFx4) with 4 TIELOx1 each.
Every spare input, the flops' CLK, D, SE and SI included, is tied low by a
tie of its own cluster, and every output is open. The clusters lie on a grid
27.2 um by 20.4 um over the rows, one in each channel of the bank row and
between the index banks, and one more at each control unit (register bank
and bridge, AHB slave, ring control, read request, patch intake and
topology). None lies below y = 10 um, so the port band is as in 1.1. The
design plan, section ECO 2, release 1.2, derives the grid.

``make eco2-spare-map`` writes the spare map of the final database
(``build/eco2/flow/reports/spare_map.txt`` and ``.tsv``): each cluster's
centre and cells, the pins on each tie, the largest distance from a
standard cell to a cluster centre and the free spares by type.
On the database of the run named above it read: every tie carries 10 to
12 pins (63 ties of 10, 63 of 11 and 126 of 12); the farthest of the 84,370
standard cells, ``_103075_`` at (137.27, 103.00) um, lies 17.06 um from the
centre of ``spare_8_10``; the lowest spare is ``spare_14_0_OAI22_0`` at
y = 10.26 um; and all 1,134 spares are free: 126 SDFHx1, 252 NAND2x1, 252
NOR2x1, 126 AOI22x1, 126 OAI22x1, 126 INVx2, 63 XOR2x1 and 63 BUFx4.
The picture runs/release-1-2.png (drawn by ``make handoff`` as
``build/eco2/flow/spares.png``, flow/image_spares.tcl) marks each
cluster on the 1.2 database with its name.

A metal-only fix takes a spare as follows. Release 1.3 made the first such
fix, and the steps below are as it found them (the first version of this
list, written with 1.2, named the nearest leaf and left out the last four
points).

* Look the spare up in the spare map, in the cluster nearest the logic it
  joins, and check that it is free.
* Clear dont_touch on the spare and on every net that changes, the tie
  included, before any edit (a dont_touch object refuses it, ODB-0370), and
  set it again on the ties afterwards.
* Disconnect its inputs from the tie net, and connect them and its output
  to the nets of the fix. A tie keeps its other loads. No input of an
  existing cell is freed: a term is ORed in at a flop's D pin instead.
* A spare flop that must see every cycle goes on an ungated leaf of its
  domain, never behind a clock gate or on a macro tap, and is stitched into
  that leaf's chain ahead of a flop of the leaf, with that flop's SE, so
  full scan holds. The nearest leaf is not enough: the new load moves the
  arrival at every flop of the leaf, so the place is chosen by hold at
  every flop of the leaf and on both scan hops, with the wires estimated.
* Try places in a session of their own. The global router's incremental
  mode reroutes every net that was touched in its session, even one put
  back as it was.
* Every net whose pins changed loses its wire and is routed again whole,
  on M2 to M7 only, and the fix is signed off against the 1.2 database
  with a frozen base: the placement, cells and fill of 1.2 must not change.

Changes in release 1.3
======================

Release 1.3 is ECO 3 on the release 1.2 database, a fix in metal and via
layers only: no cell was added, removed, moved or resized, and the fill,
ports, pins, pin order, outline and the M8/M9 mesh are those of 1.2. The
figures come from the ECO 3 run on the main build
(runs/2026-12-24-eco3-metal-fix.rst) and its ``signoff run`` of
``laholm_tess_eco3`` (SIGNOFF PASS).

* STATUS[2] CONFIG_ERROR is new. It is set by a write of MODE or CLAMP
  while STATUS.IDLE is 0, cleared by a write of STATUS with bit 2 high and
  by a core reset, and kept by a fabric reset (interface specification,
  section Configuration error). STATUS[15:8] REVISION reads 1, and reads 0
  in releases 1.0 to 1.2. ID is 0x7E550106 in every release, so software
  tells 1.3 apart by REVISION alone, and cannot tell 1.0, 1.1 and 1.2
  apart by any register.
* The fix takes 29 spares: 11 of ``spare_0_1``, 8 of ``spare_0_2`` and 10
  of ``spare_0_3`` (11 NAND2, 10 NOR2, 4 INV, 2 AOI22, 1 XOR2 and the flag
  flop ``spare_0_3_SDFH_0``). The design plan, section ECO 3, release 1.3,
  lists each gate. 1,105 spares stay free: 125 SDFHx1, 241 NAND2x1, 242
  NOR2x1, 124 AOI22x1, 126 OAI22x1, 122 INVx2, 62 XOR2x1 and 63 BUFx4
  (``make eco3-spare-map``).
* The flag flop is on ``clknet_leaf_54_core_clk_regs``, in scan chain 2
  ahead of ``u_registers.u_conflict_counter.upper[1]``. Chain 2 grows to
  1,377 flops, and the chains hold 9,720 flops, so a full load still takes
  1,377 shift cycles.
* 63 nets were routed again (29 new, 34 of 1.2 whose pins changed) and no
  other wire moved. The arrival at the flops of the flag's leaf moved by
  +0.3 to +0.8 ps.
* Setup and hold are those of 1.2 in every mode and corner: setup +11.2 ps
  at SS, hold +13.3 ps at FF, +21.3 ps at TT and +33.7 ps at SS. The port
  registers lie within 26.0 ps of their clock's mean. Power in the
  workload is 101.90 mW, and the static drop 1.05% on VDD.

Hand-off views
==============

``make handoff`` writes the views of the newest release, 1.3, into
``build/eco3/flow/handoff/``, and ``make handoff-1.2``, ``make
handoff-1.1`` and ``make handoff-1.0`` write those of the earlier releases
into ``build/eco2/flow/handoff/``, ``build/eco/flow/handoff/`` and
``build/flow/handoff/``. Each comes from its release's final database and
extracted parasitics, by the same scripts.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - File
     - Contents
   * - ``laholm_tess.gds``
     - routed layout. The kit has no layout for the fakeregfile macros, so
       each is an empty cell of the LEF's name, to be treated the same way
       in the chip merge.
   * - ``laholm_tess.lef``
     - abstract: the die outline, every signal pin on its edge and layer,
       ``VDD`` and ``VSS`` on M9, obstructions as under Keep-outs below
   * - ``laholm_tess_func_ss.lib``, ``_func_tt.lib``, ``_func_ff.lib``
     - timing models of ``func``
   * - ``laholm_tess_shift_ss.lib``, ``_shift_ff.lib``
     - timing models of ``shift``
   * - ``laholm_tess.v``
     - netlist without fillers and taps, for timing and simulation
   * - ``laholm_tess_physical.v``
     - netlist with every instance and supply pin, for layout versus
       schematic
   * - ``laholm_tess_ss.spef``, ``laholm_tess_ff.spef``
     - parasitics of the routed block. The kit has one set of extraction
       rules, so both hold the same extraction, and TT uses it too.
   * - ``laholm_tess_func.sdc``, ``laholm_tess_shift.sdc``
     - the block's constraints of each mode as the timer holds them after
       the clock tree, every value written out. They source no file.
   * - ``laholm_tess_pins.tsv``
     - every signal pin with its edge, place in the order, layer and
       centre, south from west to east, then west from south to north

Each timing model is written in a session with only its own corner loaded,
since a fast model written beside the slow corner took the slow
clock-to-output and would hide hold misses at the chip. The models come
from a copy of the mode's SDC without ``set_driving_cell``, because the tool
counts an input's driving cell into every arc from it, the clock ports'
too. Inputs therefore have sharp edges in the models, and the chip times
its own drivers.

The resolved SDCs keep the port budgets against a register of the block
(``-reference_pin``), chosen nearest the mean clock arrival at both SS and
FF. A tool that reads the netlist and parasitics times the block with them
as sign-off did. The timing model has no such register, so against it a
budget counts from the clock's edge at the block's pin plus the mean
arrival in the Clocks table below.

Timing figures that rest on the macros' single typical view are estimates.


Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 18 20 62

   * - Clock
     - Frequency
     - Pin
   * - ``core_clk``
     - 1.125 GHz (889 ps)
     - west edge, mid-height, M4. Drives every data port.
   * - ``fabric_clk``
     - 500 MHz (2.0 ns)
     - west edge, beside ``core_clk``, M6. Drives the AHB-Lite slave
       only.

The two clocks are asynchronous, and no phase relation is needed. The block
crosses between them itself. The function holds at any ratio of the two
clock periods, and the AHB cycle counts in the interface specification,
section Latencies, are given at 889 ps and 2.0 ns. In scan shift both run at
100 MHz.

Insertion delay from each clock pin to the block's registers, in ps. The
mean and the port skew are sign-off's, over the registers that a port
reaches (1,276 on ``core_clk`` and 65 on ``fabric_clk``). Minimum and
maximum are the timing model's clock tree paths, which leave out the
block's derates, and the block's own figures over every register and macro
clock pin, with the 5% derates.

.. list-table::
   :header-rows: 1
   :widths: 14 8 14 16 16 16 16

   * - Clock
     - Corner
     - Mean at port registers
     - Port skew (limit)
     - Model min / max
     - Block min / max
     - Run
   * - ``core_clk``
     - SS
     - 438.5
     - 25.9 (44.5)
     - 338.1 / 448.9
     - 321.2 / 471.4
     - tenth run, tenth views run
   * - ``core_clk``
     - TT
     - 339.8
     - 21.8 (44.5)
     - 269.4 / 355.1
     - 256.0 / 372.8
     - tenth run, tenth views run
   * - ``core_clk``
     - FF
     - 284.1
     - 20.0 (44.5)
     - 229.4 / 300.5
     - 217.9 / 315.5
     - tenth run, tenth views run
   * - ``fabric_clk``
     - SS
     - 71.1
     - 3.8 (100)
     - 55.7 / 66.8
     - 52.9 / 70.1
     - tenth run, tenth views run
   * - ``fabric_clk``
     - FF
     - 43.0
     - 3.2 (100)
     - 34.7 / 42.6
     - 33.0 / 44.8
     - tenth run, tenth views run

The worst clock-pin slew at TT is 49.6 ps, against sign-off's limit of
60 ps (tenth run).

Port budgets count from the mean arrival of the named clock at the block's
port registers. The chip tree must deliver ``core_clk`` to the block and to
its neighbours (the hull-shader queue and the primitive engine) so that
their registers and ours meet the budgets below together. A neighbour's
port registers are best clocked at about the time of ours, which is the
mean above after the edge at the block's pin.


Port budgets
============

Budgets are the largest delay outside the block, against the named clock.
The smallest is 0 ps on every port, so the block takes no hold credit from
its neighbours. The block's constraints drive each input with a BUFx4 and
load each output with 5 fF.

.. list-table::
   :header-rows: 1
   :widths: 22 38 12 14 14

   * - Interface
     - Ports
     - Clock
     - ``func``
     - ``shift``
   * - patch intake
     - ``patch_valid``, ``patch_ready``, ``patch_data``
     - core
     - 355 ps
     - 4.0 ns
   * - tag stream
     - ``patch_tag_valid``, ``patch_tag_ready``, ``patch_tag_data``
     - core
     - 355 ps
     - 4.0 ns
   * - index stream
     - ``index_valid``, ``index_ready``, ``index_count``, ``index_data``
     - core
     - 355 ps
     - 4.0 ns
   * - vertex read request
     - ``vreq_valid``, ``vreq_slot``, ``vreq_ready``
     - core
     - 400 ps
     - 4.0 ns
   * - release pointer
     - ``vrel_valid``, ``vrel_ptr``
     - core
     - 400 ps
     - 4.0 ns
   * - vertex read data
     - ``vrd_valid``, ``vrd_data``
     - core
     - 400 ps
     - 4.0 ns
   * - AHB-Lite slave
     - ``ahb_*``
     - fabric
     - 1.0 ns
     - 4.0 ns
   * - scan chains 0 to 6
     - ``scan_in[6:0]``, ``scan_out[6:0]``
     - core
     - held at 0
     - 4.0 ns
   * - scan chain 7
     - ``scan_in[7]``, ``scan_out[7]``
     - fabric
     - held at 0
     - 4.0 ns

In ``shift`` both clocks have a 10 ns period. The resets are asynchronous
in both modes. Each is bounded to one core period from its pin to the first
synchronizer stage and has no hold check.

Every output comes from a register except ``scan_out``, which is a chain
tail ANDed with ``scan_en`` and constant 0 while ``scan_en`` is low. The read
data returns 5 cycles after the request at the pins, against the 6 cycles
that the primitive engine's fetch pipeline allows.

In the tenth run, sign-off found every output path within its budget in
``func``. The worst output setup slack is 121.4 ps at SS (``patch_ready``)
and the worst output hold slack 30.0 ps at FF (``index_data[135]``). Setup
at SS is met with 11.3 ps of slack on the worst path, which runs from the
segmented scan's ``wr_base[4]`` register to the write crossbar's
``bank_write_address[77]`` register. The worst hold slack of the whole
block at SS, 28.7 ps, is from the read request's ``slot[28]`` register to
the scan input of its ``pending[5]`` register. At FF the worst hold slack
is 2.0 ps, on the scan input of ``slot[5]`` from ``slot[65]`` in the same
registers, so chip-level flat timing, which can read a block's hold a few
ps worse than the block alone, must be checked there. In ``shift``, hold is met at
every corner, and the worst at SS is 28.7 ps on the same path and 45.7 ps
on a scan input (``scan_in[7]``). The scan inputs therefore need no more
than their budgets.


Timing models against the block
===============================

Each model was read back on its own with the abstract, as the chip reads
them, with propagated clocks and the same 5% derates on delays that the
block uses. Every arc was then compared with the block's own timing of the
same path on its netlist and parasitics, at the same corner. Setup and hold
are the requirement at the pin against the clock's edge at its pin, and
clock-to-output is the arrival at the pin with 5 fF. The table gives the
range of model minus block over every timed port (in ``func``, 235 inputs
and 789 outputs),
in ps.

.. list-table::
   :header-rows: 1
   :widths: 18 8 14 14 18 18 10

   * - Mode
     - Corner
     - Input setup
     - Input hold
     - Clock-to-output, late
     - Clock-to-output, early
     - Run
   * - ``func``
     - SS
     - -36.7 to -6.8
     - -30.4 to -6.3
     - +0.2 to +3.2
     - +6.7 to +30.4
     - tenth views run
   * - ``func``
     - TT
     - -27.6 to -4.8
     - -23.9 to -4.6
     - +0.1 to +2.1
     - +4.6 to +22.3
     - tenth views run
   * - ``func``
     - FF
     - -22.6 to -3.9
     - -19.7 to -3.7
     - +0.1 to +1.5
     - +3.4 to +17.5
     - tenth views run
   * - ``shift``
     - SS
     - -36.7 to -6.9
     - -30.4 to -6.3
     - +0.2 to +3.2
     - +6.7 to +30.4
     - tenth views run
   * - ``shift``
     - FF
     - -22.6 to -3.9
     - -20.2 to -3.7
     - +0.1 to +1.5
     - +3.4 to +17.5
     - tenth views run

A few arcs in ``func``, block and model, in ps:

.. list-table::
   :header-rows: 1
   :widths: 34 8 14 14 14 16

   * - Arc
     - Corner
     - Block
     - Model
     - Model minus block
     - Run
   * - ``vreq_slot[10]`` setup
     - SS
     - -160.5
     - -190.9
     - -30.4
     - tenth views run
   * - ``vreq_slot[10]`` setup
     - FF
     - -143.9
     - -163.2
     - -19.3
     - tenth views run
   * - ``vrd_data[140]`` clock-to-output, late
     - SS
     - 563.2
     - 563.6
     - +0.4
     - tenth views run
   * - ``vrd_data[140]`` clock-to-output, early
     - FF
     - 316.6
     - 324.6
     - +8.0
     - tenth views run
   * - ``core_clk`` insertion, min
     - SS
     - 321.2
     - 338.1
     - +16.9
     - tenth views run
   * - ``core_clk`` insertion, max
     - SS
     - 471.4
     - 448.9
     - -22.4
     - tenth views run

The models are optimistic on every setup and hold check and on every early
clock-to-output, and a late clock-to-output is at most 3.2 ps above the
block's (tenth views run). The writer leaves the block's derates out of
the models, and the chip's derates stretch the model's delay arcs but not
its setup and hold checks. Each output also has one clock-to-output arc,
which the chip then reads early and late by its derates alone. Where a chip
timing closes on the models, it must keep at least these margins at the
block's pins (SS, tenth views run):

* 37 ps of setup and 31 ps of hold at the inputs
* 31 ps of hold at ``scan_in`` in ``shift``
* 31 ps of hold at the outputs

The setup and hold arcs are single values at a sharp input edge, so a slow
edge from a chip driver is not seen inside the block. Timing the block's
interface flat, with ``laholm_tess.v`` and its parasitics, removes both
differences.


Power
=====

Power at TT on the bench's sustained workload (``test=workload``, 8.5 us
with both clocks at speed), in mW:

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 42

   * - Group
     - One instance
     - 12 instances
     - Run
   * - register files (22 macros)
     - 55.4
     - 664
     - tenth run
   * - clock tree
     - 11.6
     - 140
     - tenth run
   * - registers
     - 16.0
     - 192
     - tenth run
   * - combinational logic
     - 18.9
     - 227
     - tenth run
   * - total
     - 101.9
     - 1,223
     - tenth run
   * - leakage, within the total
     - 2.9
     - 35
     - tenth run

That is 146 mA per rail for one instance at 0.7 V, and 1.75 A for 12. The
register-file figures rest on the power that the requirements give each
macro (2.5 mW for a 128x64 and 1.0 mW for a 32x46), so they and the total
are estimates. In the first full run from a clean checkout (RTL ad7db71),
leakage at SS was about seven times that at TT. The activity comes from a
simulation without cell delays, so glitch power is left out.


Static drop
===========

``VDD`` and ``VSS`` are the M9 straps of the block's M8 and M9 mesh (11
``VDD`` and 12 ``VSS`` straps, 1.6 um wide, 21.6 um apart). The chip grid
joins those straps. The static drop limit is 2% of the supply per rail, and
the drops of the chip grid and of the block add. The block's own figure is
sign-off's, with ideal supplies at its M9 pins and the TT workload power
above.

.. list-table::
   :header-rows: 1
   :widths: 10 18 34 18 20

   * - Rail
     - Block drop
     - Worst point
     - Left for the chip grid
     - Run
   * - ``VDD``
     - 1.05% (7.36 mV)
     - (64.7, 68.9) um, at ``hold6910``
     - 0.95% (6.64 mV)
     - tenth run
   * - ``VSS``
     - 0.96% (6.71 mV)
     - (112.3, 68.6) um, at ``macro_clock_pair_buf_9``
     - 1.04% (7.29 mV)
     - tenth run

The block's grid takes about half of the limit on each rail, and the rest
is left to the chip grid. These are estimates, because the register files'
power is.


Pins
====

The south edge carries every wide interface (958 pins) on M5 and M7, in the
primitive engine's pin order: patch intake, tag stream, index stream, then
the read interface with ``vrd_data`` interleaved by bit on both sides of the
request and release pins. The west edge carries AHB-Lite, the clocks, the
resets and scan (107 pins) on M4 and M6. The layers alternate from pin to
pin along each edge.

.. list-table::
   :header-rows: 1
   :widths: 12 12 16 20 40

   * - Edge
     - Pins
     - Layers
     - Pitch
     - Run
   * - south
     - 958
     - M5, M7
     - 0.254 um (on the track of each pin's layer)
     - tenth views run
   * - west
     - 107
     - M4, M6
     - 0.576 um
     - tenth views run

The exact order is in the Laholm-TESS design plan, section Pin plan, and
every pin's place and centre is in ``laholm_tess_pins.tsv``. ``make
handoff`` checks that table against the intended order and against the
abstract, pin by pin (order, edge, layer and centre), and fails on any
difference. It also feeds the check a copy of the table with two south pins
swapped and fails unless the check rejects it.


Abutment and keep-outs
======================

The north and east edges abut other cluster blocks and carry no pins. The
abstract obstructs the whole outline on M1 to M7, where the block routes its
signals, and the block's own M8 straps (22 for each rail, 1.6 um wide,
running east to west, with the two rails alternating 2.7 um apart), as the
abstract of the tenth views run holds them. M9 carries only the supply
pins.

The chip may run only power over the block, and only on M9, because the
block's M8 straps leave gaps of 1.1 um. A chip strap on M9 must land on the block's strap of the
same rail or stay clear of the other rail's. No chip signal may cross the
block on any layer.


Resets
======

Both resets are active low and asynchronous at the pins. Each is
synchronized inside in its own domain. ``fabric_rst_n`` must stay low
across at least four rising edges of ``fabric_clk``, and ``core_rst_n``
across at least one of ``core_clk``. They may be asserted and released in
any order, alone or together.

The effect of each reset on the ports, the rings and the registers is in
the interface specification, sections Resets and Where requests meet (AHB
and resets), and the cycle counts from each pin are under Latencies. The
primitive engine must restart its slot and release state with every core
reset, because the next vertex after a core reset goes to slot 0.


Registers and read protocol
===========================

The AHB-Lite slave, its transfers and the register map (ID, MODE, CLAMP,
WATERMARK, STATUS, OCCUPANCY and the counters) are in the interface
specification, section AHB-Lite slave. Only word accesses are served, and
an access takes up to ``t_ahb`` fabric cycles (section Latencies).

The read protocol is in the sections Read port, Release and Where requests
meet. The read latency is 5 core cycles without a bank conflict. A request
whose lanes meet on one bank is served in passes, one a cycle, and its
lanes return over as many cycles. A slot may be released only after its
read data has returned on ``vrd_valid``, because acceptance of the request
is not enough when a conflict holds it.


Scan
====

The design is full scan with SDFH flops in 8 chains. ``scan_en`` is the
shift enable and the test enable of every clock gate, and it must be low in
functional use. Shift runs at 100 MHz.

.. list-table::
   :header-rows: 1
   :widths: 16 18 18 48

   * - Chain
     - Clock
     - Flops
     - Run
   * - 0 to 6
     - ``core_clk``
     - 1,375 or 1,376 each
     - tenth run, scan shift on the final database
   * - 7
     - ``fabric_clk``
     - 88
     - tenth run, scan shift on the final database

No chain crosses a clock domain, so no lock-up latch is needed. The chains
hold 9,718 flops, and a full load takes 1,376 shift cycles, 13.8 us at
100 MHz. In the tenth run, ``shift`` timing at SS has 379.3 ps of setup
slack and 28.7 ps of hold slack (see Port budgets).


What the chip and its users must do
===================================

* Release a slot only after its read data has returned on ``vrd_valid``.
* Read only slots whose index has arrived on the index stream and that have
  not been released.
* Take every cycle of ``vrd_valid``, since the read data has no ready.
* Write MODE and CLAMP only while STATUS.IDLE is set.
* Use word accesses only on the AHB-Lite slave. Other sizes get ERROR.
* Keep ``scan_en`` low in functional use.
* Restart the primitive engine's slot and release state with every core
  reset.
* Time each interface with the margins under Timing models against the
  block, or flat with the block's netlist and parasitics.
* Route only power over the block, and feed its M9 straps within the drop
  budget above.


What was run on the views
=========================

In the tenth views run, each model was read back with the abstract in a
wrapper netlist, linked and timed, and every arc was compared with the
block as above. The resolved SDCs were checked to source nothing, and the
pin table was checked against the order and the abstract.

On the final database of the first full run from a clean checkout (RTL
ad7db71), the resolved ``func`` SDC was also read alone, without the
sign-off procedures, on the final netlist and parasitics at SS. It gave the
setup of that run's sign-off exactly (-52.45 ps, 3,034.9 ps in all) and a
worst hold of 15.8 ps against sign-off's 18.4 ps. The hold difference was
not traced.
The resolved SDC's reference register is picked for SS and FF together,
where sign-off picks one for each corner alone, and that moves input hold
by a few ps. This read was not repeated on the tenth run's database.

Not yet run on the views: a chip-level read of the physical netlist against
the GDS (layout versus schematic), a chip-level place and route with the
abstract, a timing run with the resolved SDCs in another tool, and a merge
of the GDS with real register-file layouts. The shift-mode models were
compared at SS and FF only, and no TT model of ``shift`` is written.
