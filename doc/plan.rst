=========================
Laholm-TESS design plan
=========================

Laholm-TESS is the isoline tessellator of one graphics processing cluster.
It takes patch records with two tessellation factors, expands each patch into
lines of (u, v) vertices, writes the vertices into an output ring and sends
line-strip indices that name ring slots. The primitive engine reads the
vertices back by slot and frees them with a release pointer. We harden the
block flat in ASAP7 at 1.125 GHz (889 ps) at the SS corner, 0.63 V and
100 C. The chip carries 12 instances, one per cluster.

This plan is the specification of the design. What is seen at the ports and
registers is specified in full in the Laholm-TESS interface specification,
and this plan does not repeat those rules.


Function and data flow
======================

A patch enters on the patch port and waits in a 32-entry queue. When it
leaves the queue, the factor unit turns its FP32 detail and density factors
into integers ``d`` and ``n`` (1 to 64) and looks up their reciprocals in a
64-entry ROM. The patch then gives ``n`` lines of ``d + 1`` vertices. The
factor unit also sends one beat per patch on the tag stream, carrying the
patch tag and the slot of its first vertex.

The segmented scan holds a window of up to four decoded patches. Each cycle it
issues one batch of up to ``LANES`` consecutive vertices, taking lines from
several patches where they are short, so that small patches do not leave
lanes idle. Each vertex gets the next ring slot in API primitive order
(patches in arrival order, lines by increasing ``i``, vertices by increasing
``j``). A parameter lane computes ``u = j x rcp(d)`` and ``v = i x rcp(n)``
as FP32 products rounded to nearest even, and selects exactly 1.0 for
``j = d``.

The lanes write the vertex ring through the lanes-to-banks crossbar. Slot
``s`` lives in bank ``s[3:0]`` at word ``s[10:4]``, so a batch of up to 8
consecutive slots never writes one bank twice. The topology unit turns the
same batch into indices (the slot numbers of each line, then 0xFFFF) and
writes them into the index ring, which sends up to 12 a cycle on the index
port.

The primitive engine reads 8 slots a cycle through the read port. The port
registers the request, picks one word per bank into a bank address register,
reads the banks, and returns the data through a bit-sliced banks-to-slots
crossbar five cycles after the request. The engine frees slots with an 11-bit release pointer, and the ring
control admits a batch only when the vertex ring and the index ring both
have room for it.

A 32-bit AHB-Lite slave on ``fabric_clk`` reaches the registers in the core
domain through a four-phase request and acknowledge crossing.


Units
=====

Cell counts are the plan's estimates at 8 lanes. The trial synthesis at 6
lanes is in the run records.

.. list-table::
   :header-rows: 1
   :widths: 18 22 45 15

   * - Unit
     - Module
     - Function
     - Cells
   * - patch intake
     - ``tess_patch_intake``
     - patch port registers, 32-entry queue in two 32x46 macros, one patch a
       cycle
     - 1,500
   * - factor unit
     - ``tess_factor_unit``, ``tess_rcp_rom``
     - clamp, NaN and sign rules, integer or power-of-two rounding,
       reciprocal ROM, first slot of each patch
     - 3,000
   * - tag FIFO
     - ``tess_tag_fifo``
     - 4 entries of {first_slot, tag}, drives the tag stream
     - 300
   * - segmented scan
     - ``tess_segmented_scan``
     - window of four decoded patches, one batch a cycle, slots and line ends
     - 5,000
   * - parameter lanes
     - ``tess_param_lane`` (x ``LANES``)
     - 7-bit step times FP32 reciprocal, RNE, 1.0 select at ``j = d``
     - 9,500
   * - ring control
     - ``tess_ring_ctrl``
     - allocation and release pointers, release check, issue test
     - 600
   * - write crossbar
     - ``tess_write_xbar``
     - rotates the lanes onto 16 banks by the batch base slot
     - 4,500
   * - vertex ring
     - ``tess_vertex_ring``
     - 16 banks of 128 x 64 bits
     - macros
   * - read port
     - ``tess_read_port``
     - request stage with two-entry skid, conflict pick, bank address
       registers and their broadcast, read-data registers, 16:1 bit-sliced
       crossbar, output registers
     - 8,500
   * - topology
     - ``tess_topology``
     - line-strip indices with 0xFFFF after each line, up to 12 a cycle
     - 2,500
   * - index ring
     - ``tess_index_ring``
     - 2,048-entry FIFO in 4 banks, 12 in and 12 out a cycle, index port
     - 3,500
   * - AHB slave and registers
     - ``tess_ahb_slave``, ``tess_reg_bridge``, ``tess_registers``
     - AHB-Lite slave in ``fabric_clk``, crossing, registers and counters
     - 2,000
   * - clocking and reset
     - ``tess_sync``, ``tess_reset_sync``, ``tess_clock_gate``
     - reset synchronizers and fan-out, cross-domain bridge reset, clock
       gates
     - 500
   * - buffers, hold and repair
     -
     - added after placement
     - 8,000
   * - total
     - ``laholm_tess``
     -
     - about 50,000


Throughput and LANES
====================

The block delivers one vertex per lane per cycle whenever each patch has at
least ``LANES`` vertices, intake keeps up, ``index_ready`` is high, the
engine reads and releases 8 vertices a cycle, and both rings have room. At 8
lanes that is 8 x 1.125 GHz = 9.0 G vertices/s.

For lines of ``L`` vertices the sustained rate is at most
min(``LANES``, 8, 12L/(L+1)) vertices a cycle. The engine reads 8 vertices a
cycle, and each line adds one restart to the 12-entry index port. The
shortest line has 2 vertices, which gives 12 x 2 / 3 = 8, so 8 lanes are
never limited by the index port. More than 8 lanes cannot be used.

``LANES`` is chosen from 6 to 8 at trial synthesis, as the value whose cell
count lies nearest the planned 50,000. If 8 lanes falls short of that size,
the planned size is corrected, and the design is neither padded nor cut.

The trial synthesis with the flow's settings (scan flops counted, before the
lane pipeline was deepened) gave 67,279 cells at 8 lanes and 60,464 at 6
lanes, so both lie above the planned size and 6 lies nearest. LANES is 6,
which gives 6 x 1.125 GHz = 6.75 G vertices/s at one vertex per lane per
cycle. The read port stays 8 lanes wide, because its width is the primitive
engine's. The run record of the trial synthesis gives the figures.

Twelve index lanes are enough because 8 consecutive vertices contain at most
4 line ends (every line has at least 2 vertices), which is 8 + 4 = 12
entries.


Memories
========

Every memory is a kit macro behind a project wrapper (``tess_ram_128x64``,
``tess_ram_32x46``). Both clock pins of each macro are tied to ``core_clk``.
The project has its own behavioural models of the macros with the kit's
module and pin names. A model returns X when one word is read and written in
the same cycle, and the wrapper asserts on it. The design never does that.

.. list-table::
   :header-rows: 1
   :widths: 16 22 8 28 26

   * - Memory
     - Macro
     - Count
     - Organisation
     - Instances
   * - vertex ring
     - fakeregfile_128x64
     - 16
     - one {v, u} pair a word, 2,048 slots
     - ``u_vertex_ring/u_bank_0`` to ``u_bank_15`` (macro ``u_macro``)
   * - index ring
     - fakeregfile_128x64
     - 4
     - four 16-bit entries a word, 16-bit write mask groups, 2,048 entries
     - ``u_index_ring/u_bank_0`` to ``u_bank_3``
   * - patch queue
     - fakeregfile_32x46
     - 2
     - record bits 45:0 and 91:46, 32 entries
     - ``u_patch_intake/u_queue_low``, ``u_patch_intake/u_queue_high``

The macros are 8.36 x 33.6 um (128x64) and 6.08 x 16.8 um (32x46), which is
20 x 280.9 + 2 x 102.1 = 5,822.6 um2 in all.

The macros have one typical view with 218 ps read access and 50 ps setup and
hold at every pin. Figures that rest on that view are estimates, and timing
applies a 10% derate to these instances. For IR analysis each 128x64 macro
draws 2.5 mW and each 32x46 macro 1.0 mW, 52 mW in all.

Note that the kit's macro views also carry 1.345 pJ of internal energy on
each clock edge, about 6 mW a macro. Sign-off adds the stated macro power on
top of that, which would give 188 mW of macros and a grid sized for the wrong
current. The Makefile therefore derives macro views without internal power
under ``build/`` and the flow and sign-off use them. These derived views are
never committed.


Read path and latency
=====================

A request sampled on the pins at the end of cycle ``n`` returns its data on
the pins in cycle ``n + 5``. The requirement allows 6 cycles, so 1 cycle is
held in reserve. The plan had 4 cycles, and the fifth was added where routed
paths needed it, as described below the stage table.

Each stage is budgeted at SS from the 889 ps period. We subtract the 25 ps
setup uncertainty and the capture setup time, divide by 1.05 for the 5% late
derate on cells and nets, and subtract the launch clock-to-Q. The figures
used are these:

* SDFHx1 clock-to-Q about 70 ps and setup about 25 ps (LVT, SS).
* Macro access 218 ps and setup 50 ps, both raised by the 10% derate of a
  typical-only view to 240 ps and 55 ps.
* Macro clock pins lead the flops by 50 ps at SS (see Clock plan).
* Port registers sit within 30 ps of the mean clock arrival, and port
  budgets count from the mean.
* Buffered wire on M5 to M7 at about 0.6 ps/um at SS (BUFx6f every 80 um
  drives 14 fF of wire in about 32 ps, plus about 11 ps of wire delay).
* About 30 ps a logic level with local wiring, which gives the usual 20 to 25
  levels in a full stage.

.. list-table::
   :header-rows: 1
   :widths: 8 18 14 34 26

   * - Edge
     - Register
     - Place
     - Budget
     - Use and margin
   * - ``n+1``
     - request registers
     - south port band
     - 889 - 400 input - 25 - 25 setup - 30 port offset = 409 ps,
       / 1.05 = 390 ps
     - input buffer, under 10 um of wire and the skid select, about 80 ps.
       About 310 ps spare.
   * - ``n+2``
     - bank address registers
     - port band, beside the request registers
     - 889 - 25 - 25 setup - 30 port offset = 809 ps, / 1.05 = 770 ps, - 70
       clock-to-Q = 700 ps
     - the lanes' bank and word compares, the conflict pick and the
       per-bank address select, about 12 levels or 360 ps, and under 20 um
       of wire. About 320 ps spare. The same compares also decide whether
       the request register loads and whether ``vreq_ready`` falls, a path
       of the same depth into about 110 loads.
   * - ``n+3``
     - SRAM address (inside the macro)
     - bank row
     - 889 - 25 - 50 lead - 55 setup = 759 ps, / 1.05 = 723 ps, - 70
       clock-to-Q = 653 ps
     - up to 160 um of address and enable broadcast to the westmost bank,
       about 100 ps. About 550 ps spare.
   * - ``n+4``
     - read-data registers
     - crossbar column of their bit
     - 889 + 50 lead - 25 - 25 setup = 889 ps, / 1.05 = 847 ps
     - 240 ps access and up to 200 um from bank to column, about 150 ps
       buffered. About 450 ps spare.
   * - ``n+5``
     - output registers
     - south port band
     - 889 - 25 - 25 setup - 30 port offset = 809 ps, / 1.05 = 770 ps,
       - 70 clock-to-Q = 700 ps
     - the 16:1 select, about 5 levels or 150 ps, and under 20 um of wire
       down the column. About 500 ps spare.
   * - pins
     - (outside)
     - primitive engine
     - 889 - 400 output - 25 - 30 port offset = 434 ps, / 1.05 = 413 ps,
       - 70 clock-to-Q = 343 ps
     - output buffer and under 10 um to the pin, about 40 ps. About 300 ps
       spare.

The plan first put the read-data registers in the channel beside each bank.
The wire across the band then fell in the output cycle with the select, and
after the clock tree that cycle missed by 137 ps at global route. Each
register now sits in the crossbar column of its bit, so the wire falls in the
read-data cycle beside the 240 ps access, which has the most room.

The plan also made the conflict pick and the address broadcast in one cycle,
with the lanes' compares moved ahead of the request register. Once the clock
tree held the request registers within 30 ps of the mean, the routed database
missed setup on both sides of that register (by 38 ps in an ECO trial, on the
compares from the pins and on the macro address pins), and the compares'
logic was what set both paths. The bank address register now ends the pick,
so the pins reach the request register through the skid select alone and the
broadcast has a cycle of its own. This is the one added cycle.

The patch and index ports have 355 ps budgets, which leave 432 ps for an
input path and 386 ps for an output path by the same arithmetic.

A bank conflict (two lanes on one bank at different words) serves the lowest
lane first and keeps the rest in the request stage for later passes, one a
cycle. Meanwhile the skid takes the requests that arrive, and ``vreq_ready``
falls when it cannot take another. Every lane returns 5 cycles after its own
pass, and lanes that name one slot are served together. Every register of
the read port takes the same reset step, so no read that was in flight when
a reset began returns after it.

The vertex ring holds at most 2,047 live slots, so the 11-bit allocation and
release pointers never alias. A batch issues only when the vertex occupancy
plus ``LANES`` stays at or below the effective watermark, and only when the
index ring has room for every entry of the batch, counting the entries still
between the scan and the ring. We reserve 12 entries per batch in flight,
because indices outnumber vertices by one restart a line. An index leaves at
least 2 cycles after its vertex is written, so an engine that reads only
slots it has been given never sees a stale word.

The effective watermark is never below 2 x ``LANES``, because an engine may
keep the last vertex of an unfinished strip while it waits for the next
batch. The interface specification gives the rule and the case.


Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1
   :widths: 16 22 14 24 24

   * - Clock
     - ``func``
     - ``shift``
     - Setup, hold uncertainty
     - Relation
   * - ``core_clk``
     - 889 ps (1.125 GHz)
     - 10 ns
     - 25 ps, 8 ps
     - drives every unit but the AHB slave
   * - ``fabric_clk``
     - 2.0 ns (500 MHz)
     - 10 ns
     - 50 ps, 8 ps
     - asynchronous to ``core_clk``

* Every register has a synchronous reset or none. Each reset pin passes a
  two-stage synchronizer in its own domain and then a pipelined fan-out that
  reaches about 8,000 registers in registered steps. Units see ``rst`` active
  high and already synchronized.
* Every clock gate is enabled while its domain's reset is asserted, so the
  synchronous reset reaches the registers behind it. Pointers and valid bits
  stay on the ungated clock.
* Clock gates are ICGx1 cells behind ``tess_clock_gate``, with the test
  enable on ``scan_en``. Each lane, the topology and the index ring are gated
  by their valid bits. The macro clock pins are not gated, since the read and
  write enables already stop the macros.
* The only crossings are the two reset synchronizers, the reset of each
  domain carried into the other, and the AHB request and acknowledge levels.
  Each crosses through a two-stage synchronizer. The address, direction and
  write data are held stable while the request is up, and the read data is
  held by the core side until the acknowledge falls.
* Either reset clears both halves of the AHB bridge. Each reset is
  synchronized into the other domain and stretched there to at least four
  ``fabric_clk`` cycles, so request and acknowledge are low on both sides
  before either half leaves reset.
* While a domain is in reset its ports accept nothing. What each reset does
  alone, and the windows in cycles, are in the interface specification.
* The ``func`` mode times the design with clock gating active. The ``shift``
  mode holds ``scan_en`` high and shifts at 100 MHz with a 4.0 ns budget on
  every timed port.


Floorplan
=========

The outline is a 2:1 rectangle with the long side south, at 50% starting
utilization, counting cells and macros over the core. It is fixed at RTL
freeze from the measured area.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Quantity
     - Planned
     - Measured
   * - cell area after synthesis with scan flops
     - 8,100 um2
     - 9,203 um2 (frozen RTL, ad7db71)
   * - macro area
     - 5,822.6 um2
     - 5,822.2 um2
   * - core area, (cells + macros) / 0.50
     - 27,845 um2
     - 30,058 um2
   * - core width, sqrt(2 x core area), whole sites
     - 236 um
     - 245.214 um (4,541 sites)
   * - core height, width / 2, whole rows
     - 118 um
     - 122.580 um (454 rows)

The outline is fixed at RTL freeze (ad7db71). The core is 245.214 x
122.580 um (30,058 um2) and the die, with a 1.08 um margin on every side,
247.374 x 124.740 um (30,857 um2). flow/floorplan.tcl now sets these figures
instead of deriving them from the cell area.

The planned cell area comes from about 8,000 scan flops at 0.36 um2
(2,900 um2) and about 42,000 other cells at 0.125 um2 on average (crossbars
of AO222 and AO22, lanes of full adders). The bands below keep their depths
when the outline is fixed, and only the datapath band takes up a change of
height.

.. list-table::
   :header-rows: 1
   :widths: 24 22 54

   * - Band (south edge at y = 0)
     - Extent
     - Contents
   * - port band
     - y 0 to 10 um
     - input and output registers of every south interface, the skid, the
       conflict pick and the bank address registers
   * - crossbar band
     - y 10 to 36 um
     - bit-sliced read crossbar, 64 columns of eight 16:1 selects, one
       column per data bit above its 8 pins, each with the 16 read-data
       registers of its bit
   * - bank row
     - y 36 to 70 um
     - 16 vertex banks in 8 mirrored pairs (MY then R0), pins facing a shared
       7 um channel that holds the banks' address and write drivers
   * - west corridor
     - x 0 to 20 um
     - patch path north, index path south, AHB slave and registers near the
       west pins
   * - datapath
     - y 70 um to the north edge
     - lanes and write crossbar directly above the bank row, then scan,
       topology, factor unit and intake, with the index ring (4 macros) and
       the patch queue (2 macros) in the north-west

The port band holds about 960 port registers and 190 skid flops, about
420 um2 of flops and 300 um2 of logic in 2,360 um2, so 10 um is ample.

The crossbar band is sized from its wiring. A vertical cut through its
centre is crossed by every bank-to-column net whose bank and column lie on
opposite sides. With 8 banks and 32 columns on each side that is 8 x 64 =
512 nets, and with the column group shifted east of the bank row, as the pin
order places it, up to about 600. The 128 per-bank address and enable nets
run along the same band, so about 600 to 730 nets cross the centre. The
horizontal layers give 208 tracks on M4 and 156 on M6 per 10 um of depth, and
about 80 of the 259 M2 tracks are left over by the cells, about 440 usable
tracks per 10 um or 44 per um. The 730 nets need 730 / 44 = 16.6 um, and at
75% track use, which leaves room for the selects' own wiring, 22 um. The 512
selects fill 58 to 70% of a 10 um band, and about 26 to 32% of the 22 um
band.

The first global route showed about 1,300 nets across the centre, not 730,
because synthesis had buffered the 128 select lines with buffers shared
between columns. With those buffers removed before placement and the
columns fenced above their pins, a 22 um band routed without overflow but
with 30 ps less slack than a 26 um band, so the band is 26 um deep and the
bank row starts at y = 36 um. The crossbar-band run record gives the runs.

The parameter lanes are fenced during global placement in one strip above
the bank row, east of the index ring and the patch queue. The fence holds
every lane register and the logic that only its own lane reads (17,207
cells and 2,501 um2 at 6 lanes), and its depth is that area at the 60%
placement density, about 25 um. Without it the placer pushed one lane's
multiplier through the bank row's channels into the crossbar band, and the
lane's gated clock tree crossed the banks twice.

The bank row is 8 x (2 x 8.36 + 7) = 189.8 um wide and 33.6 um plus halo
deep. It sits east of the west corridor, centred under the read pin group as
far as the outline allows. The index ring's four macros form two such pairs
in the north-west. The patch queue's two 32x46 macros are stacked against
the back of the last index bank and mirrored, so their pin edges face the
open datapath to the east. The 7 um channels are shorter than the tap
cells' row spacing, so a script places taps in every short row beside a
macro. Macros stay in R0 or MY.

Every macro stands on a multiple of 2.16 um in y. The register files' pins
are centred on the 0.048 um M4 track grid of their own origin, and 2.16 um
is the smallest step on both that grid and the 0.27 um rows. Off that grid
each pin lies between two tracks, and the 32x46 file, with a pin on every
second track, then has no access point that clears its neighbours. The bank
row therefore stands at y = 36.72 um of the die and the north-west macros at
88.56 um.

The datapath band was planned 118 - 66 = 52 um deep, 12,272 um2 less the corridor
(1,040 um2) and the six north-west macros (1,328 um2), which holds about
29,500 cells or 4,800 um2 at about 48% density.


Pin plan
========

Every wide interface is on the south edge on M5 and M7, in the primitive
engine's pin order. AHB-Lite, clocks, resets and scan are on the west edge on
M4 and M6. The north and east edges abut other cluster blocks and carry no
pins.

.. list-table::
   :header-rows: 1
   :widths: 10 55 10 25

   * - Order
     - South pins, west to east
     - Pins
     - Note
   * - 1
     - ``patch_valid``, ``patch_ready``, ``patch_data[91:0]``
     - 94
     - beside the hull-shader queue
   * - 2
     - ``patch_tag_valid``, ``patch_tag_ready``, ``patch_tag_data[34:0]``
     - 37
     -
   * - 3
     - ``index_valid``, ``index_ready``, ``index_count[3:0]``,
       ``index_data[191:0]``
     - 198
     -
   * - 4
     - ``vrd_data`` bits 0 to 31 of each lane, by bit: for bit ``k``,
       ``vrd_data[64L+k]`` for lanes ``L`` = 0 to 7
     - 256
     - each crossbar column above its 8 pins
   * - 5
     - ``vreq_valid[7:0]``, ``vreq_slot[87:0]``, ``vreq_ready``,
       ``vrel_valid``, ``vrel_ptr[10:0]``, ``vrd_valid[7:0]``
     - 117
     - centre of the read group
   * - 6
     - ``vrd_data`` bits 32 to 63 of each lane, by bit as in row 4
     - 256
     -

That is 958 south pins on an edge of about 236 um, one pin per 0.25 um,
alternating between M5 (0.048 um pitch) and M7 (0.064 um pitch), which leaves
several free tracks between pins on each layer.

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - West pins, south to north
     - Ports
     - Pins
   * - y 10 to 50 um
     - AHB-Lite slave ports
     - 86
   * - about y 55 um
     - ``fabric_clk``, ``fabric_rst_n``
     - 2
   * - y 59 um (mid-height)
     - ``core_clk``, ``core_rst_n`` beside it
     - 2
   * - y 70 to 100 um
     - ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - 17


Power grid and IR budget
========================

The grid has M1 and M2 followpins, M5 and M6 straps, a macro grid on M5 over
each bank joining its M4 supply pins, M7 straps, and an M8 and M9 mesh whose
M9 straps are the block's supply pins. Signals route on M2 to M7, and M8 and
M9 carry power only.

Most of the current is drawn in one row: 16 banks of 2.5 mW in 190 um, with
their read-data registers and input drivers in the 7 um channels between
them. Two parts of the grid are sized for that row:

* M8 carries no signals, so its straps stand at the M6 pitch (5.4 um, 1.6 um
  wide). A bank's current then runs at most 2.7 um along M7 before it
  reaches M8.
* The core M5 straps keep 1 um clear of each bank, so some channels had a
  strap pair on one side only, and the registers on the far side drew their
  current through 5 um of M1 and M2 rail. Each bank therefore gets a VSS and
  VDD strap pair on M5 just inside the rows beside its pin edge.

The static drop must stay within 2% of the supply on each rail. Sign-off
measures it at the typical corner (0.7 V), so the limit is 14 mV. The load
is 52 mW of macros and about 40 mW of logic, about 92 mW or 131 mA per rail.

In a chip the drop of the chip grid down to our M9 pins adds to our own. We
therefore design the block grid for 1.2% (8.4 mV) from its M9 pins, which is
an effective resistance of about 8.4 mV / 131 mA = 64 mOhm per rail, and
leave 0.8% (5.6 mV) to the chip grid above the block. Sign-off still holds
the block alone to 2%. The macro power counts at the stated 2.5 and 1.0 mW
through the derived macro views (see Memories).


Clock plan
==========

``core_clk`` enters on the west edge at mid-height and runs a trunk on M5 and
M6 to the centre of the bank row, where the tree for the flops begins. All 44
macro clock pins (22 macros with ``rclk`` and ``wclk`` each) hang on an
earlier tap of the trunk, so that they lead the flops by about 50 ps at SS.
The lead gives stage ``n+4`` time and costs stage ``n+3`` the same amount,
which both budgets above include.

The lead is tuned on placement parasitics, but the macro subtree's long
wires stretch more than the register tree once routed. Extraction read the
lead 14 and 21 ps larger than the clock-tree stage in two builds (49.9 to
64.0 ps and 60.8 to 81.5 ps at SS), so the clock-tree stage aims at 35 ps
and takes the port's own net as a tap where it needs to. Global route reads
the macro pins' hold worse than placement does, so the stage's hold repair
sees 25 ps of extra hold uncertainty at the macro clock pins, which pads the
macro inputs before routing. That uncertainty is removed again after the
repair, and no later stage or sign-off uses it.

The same tap leads by only about 28 ps at FF. Hold at a macro input needs the
launch to arrive 55 ps (50 ps hold with the 10% derate) plus 8 ps of
uncertainty after the macro clock. A flop straight at the pin gives
28 + 0.95 x 37 ps = 63 ps at FF before clock derates, and clock derates take
about 10 ps more, so it misses by a few ps. We close hold at the macro pins at
FF with the lead and at most a cell or two on each input.

Port registers stay within 30 ps of the mean clock arrival. The sign-off
limit is the larger of 5% of the period (44 ps) and 30 ps, which leaves
14 ps of margin. The clock-tree stage balances them on placement
parasitics, and upsizes the leaf buffers of any port register more than
15 ps behind the mean. That is not enough. In two builds no port register
was more than 20.2 ps from the mean at the clock-tree stage, but extraction
of the routed block spread them to -26 to +41 ps, with the read request
registers late and the index ring's output registers early. No uniform
scaling of the clock wires' resistance and capacitance in the placement
estimate shows that spread.

Each ECO round therefore balances the port registers again on the
extraction of the routed database, before its repair. The late port
registers of a leaf net move to a leaf buffer on the net above their leaf,
sized to bring them nearest the mean. A leaf whose loads are all late moves
up itself. Where that does not bring them within 20 ps, they go one level
higher, onto a copy of that level's buffer fed from the same net, because
some 27 new leaves on one fifth-level net slowed its whole subtree by about
20 ps. Early port registers get a delay buffer under their leaf. The round
acts only on registers more than 20 ps from the mean, which leaves 10 ps
for the extraction of the new leaf nets.

``fabric_clk`` stays in the west corridor with the AHB slave.


Vt policy
=========

Synthesis and placement use LVT. SLVT is used only where timing repair needs
it, and at most 25% of the cells may be SLVT. A script checks the share on
the placed and the routed design.


Scan
====

The design is full scan with SDFH flops. The flow's scan replacement fails
on ASAP7, so our own script replaces the flops and stitches the chains in the
database. There are 8 chains. Chains 0 to 6 are clocked by ``core_clk`` and
balanced in length, and chain 7 by ``fabric_clk``, so no chain crosses a
clock domain and no lock-up latch is needed. No chain ends on the first stage
of a synchronizer.

The RTL ties ``scan_out`` to 0. The flow connects each chain tail to its
``scan_out`` bit through an AND with ``scan_en``, so ``scan_out`` is constant
in ``func``. In ``shift`` the clock gates are held open through their test
enable.


Sign-off plan
=============

We sign off one level, ``laholm_tess``, flat, in modes ``func`` and
``shift`` at the kit's SS, TT and FF corners, with the installed ``signoff``
command and the locked limits. The bench reads every bank, shows the latency
bound from the farthest bank, and runs a sustained workload that prints
``FIGURE vertices_per_lane_cycle`` and ``FIGURE read_latency_cycles``.

Our own scripts cover what the command does not measure:

* a scan shift simulation through every chain,
* a four-state Icarus run in which no control output is unknown after reset,
* utilization, SLVT share, clock skew and insertion delay,
* pin sides and order, macro orientation and routing layers.

CI runs ``signoff run --only lock,design,bench``, with mutants from the first
landing whose bench passes and coverage from RTL freeze on. It also runs the
flow through global placement, ``signoff run --early`` on the placed database,
and the script that holds the placed design to the floorplan and scan
targets. ``make signoff`` rebuilds from a clean checkout to
GDS and runs the whole command and the scripts.


ECO 1, release 1.1
==================

Release 1.0 (dc46dc1) is the frozen design. Its RTL, bench, constraints and
flow stay as they are, so ``make`` rebuilds its databases byte for byte.
ECO 1 is a stage on the routed 1.0 database and carries two changes.

* STATUS[1] RELEASE_ERROR, a sticky flag beside RELEASE_ERROR_COUNT, as the
  interface specification states it. The RTL and bench changes are
  eco/rtl.patch and eco/tb.patch, which make applies to copies under
  build/eco/src. The patched RTL is synthesized only for the equivalence
  check against the ECO's netlist.
* Hold of at least 6 ps in both modes at SS, TT and FF, because flat timing
  of the block inside the chip reads its internal hold 4 to 6 ps worse than
  the block alone. Setup at SS stays at +10 ps or more.

The change needs one flop and a few gates. The flag is a scan flop on the
ungated leaf of the register bank's event register, never on a macro's
early tap, and it takes the event register's place in its chain. Its set
and clear are decoded from the bridge's address, state and reset-exchange
registers, and the read term is ORed into the next state of read data bit
1. The new cells go into free sites next to the logic they join, with
every 1.0 cell locked during legalization.

Hold is repaired with buffers alone, on the extraction of the 1.0
database, so only the repaired nets are estimated. Every 1.0 endpoint below
6 ps is a scan hop with more than 700 ps of setup, so the repair costs no
functional setup. The margin is 12 ps, twice the allowance, for the
estimated nets. A 1.0 cell may change only in Vt or to a cell that fits at
its own origin, and the stage stops before routing if any 1.0 cell moved.
The changed nets are then routed by the 1.0 detailed-route stage on M2 to
M7, so M8 and M9 stay untouched.

The ECO has its own sign-off configuration, ``laholm_tess_eco1``, which
includes the locked ECO limits and freezes ports, placement, pins, pin
order, outline and the layers V7 to M9 against the 1.0 final database.
``make signoff`` signs off 1.0, then builds and signs off the ECO, and runs
the own scripts on both.


ECO 2, release 1.2
==================

Releases 1.0 and 1.1 hold no spare cells, so a fix after tape-out would
need new base layers. ECO 2 adds spare clusters to the routed 1.1 database,
so that a later fix of a few gates and flops can be made in metal and via
masks only. It changes no function and no timing, and make rebuilds 1.0
and 1.1 byte for byte before it runs.

A cluster holds 18 spares and 4 ties, all LVT:

.. list-table::
   :header-rows: 1
   :widths: 30 12 16

   * - Cell
     - Copies
     - Input pins
   * - SDFHx1 (CLK, D, SE, SI)
     - 2
     - 8
   * - NAND2x1, NOR2x1
     - 4 each
     - 16
   * - AOI22x1, OAI22x1
     - 2 each
     - 16
   * - INVx2
     - 2
     - 2
   * - XOR2x1
     - 1
     - 2
   * - BUFx4
     - 1
     - 1
   * - TIELOx1
     - 4
     - 10, 11, 12 and 12 loads

The cells are named ``spare_X_Y_CELL_N``, and the tie nets
``spare_X_Y_tie_N``. Outputs are left open. The cells stand in four rows
about the cluster's point, each row with its own tie, so a cluster is split
over rows everywhere, the crossbar band included.

Grid
----

The core is 245.214 x 122.580 um. We use 9 columns and 6 rows of points,
27.2 um and 20.4 um apart, with the outer points half a pitch from the core
edge. A cell at a corner of a grid cell is then
sqrt(13.6^2 + 10.2^2) = 17.0 um from the nearest point, which leaves 3 um of
the 20 um bound for the spread of a cluster in legalization. A grid of 8
columns at 30.6 um leaves 18.4 um, too little for that spread.

* The 7 points in the bank row (y 35.72 to 71.32 um with the halo) are
  dropped, and each of the 8 channels between mirrored banks gets a cluster
  at mid-height (y = 53.52 um) instead.
* The 4 points inside the north-west block (index banks and patch queue)
  move north into the rows above it or south below its halo, whichever is
  nearer. The rows above the index banks hold buffers that are 21.6 um from
  any point outside the block.
* The two channels between the index banks get a cluster at mid-height
  each, in the same way as the bank row.
* The lowest row of points lies at y = 11.3 um, above the port band. No
  spare goes below y = 10 um, and legalization runs with a placement
  blockage over the port band.

That gives 43 grid clusters, 4 moved ones and 10 channel clusters. Six more stand at the
centroid of the named cells of each control unit, under the same band
rules: register bank and bridge, AHB slave, ring control, read request
(whose centroid lies at y 15.1 um), patch intake (moved east out of the
patch queue's halo) and topology. That makes 63 clusters, 1,134 spares
and 252 ties, 1,386 cells or 1.8% of
the 78,867 placed cells of 1.1. Grid clusters take even indices on a grid
of half the pitch, and the others the nearest free index.

The ECO
-------

flow/eco2.tcl loads the 1.1 final database with its extraction, removes the
fill, creates the clusters and legalizes them with every 1.1 cell locked.
A spare pin is reached from M2 above it, and no 1.1 wire may change. Where
every M2 track across a pin is taken by 1.1 wiring or a via, the cell is
moved to other free sites, up to ten times. The stage stops before routing
if any 1.1 cell moved, was resized or removed, or if any spare lies in the
port band.

flow/eco2_route.tcl routes the tie nets. The plan was to hold every 1.1 net
as special wiring, so that the router sees the 1.1 wiring as fixed shapes
and has only the tie nets to route, and to stop on any 1.1 wire that
differs from the start. Three ways of holding the wiring (special copies
with the guides kept, with the pins kept, and with the wires detached and
the pins disconnected, the last with spare moves by the router's markers)
left 52 router violations at best, most of them shorts between tie nets and
1.1 wires in the bank-row channels and the crossbar band; the run record of
ECO 2 lists each attempt with its tool lines. flow/eco2_held_route.tcl
(``make eco2-held-route``) keeps the held route for the record.

The stage therefore starts the router from the 1.1 wiring as it is, with
every 1.1 wire and guide in the database and none destroyed. The router
moves a 1.1 wire only where a tie net needs its room. The all-nets fallback
of the 1.0 ECO route is not used: a stop on a pin without an access point
fails the stage. Afterwards the stage compares the encoded wire of every 1.1
net with the start, lists each rewired net in reports/eco2_rewired.txt, and
stops on a lost wire, a net that is not a tie net with new wiring, an
unrouted net, a moved 1.1 cell or a router violation. The timing goals
(setup at SS at least +10 ps, hold at least +6 ps) bind as in 1.1. Fill,
the final database, GDS and the extraction follow as in 1.0.

The ECO has its own sign-off configuration, ``laholm_tess_eco2``, which
includes the locked ECO 2 limits (the ECO 1 limits with at least 700 cells
added and none resized) and freezes ports, placement, pins, pin order,
outline, clock tree and logic, with V7 to M9 untouched, against the 1.1
final database. Only ``spare_*`` is excepted. Design, bench and synthesized
netlist are those of 1.1.


ECO 3, release 1.3
==================

Release 1.2 holds 63 spare clusters. ECO 3 is a metal-only fix with them on
the 1.2 database: no cell is added, removed, moved or resized, and the fill
stays. It adds two fields to STATUS (see the interface specification,
section AHB-Lite slave):

* STATUS[2] CONFIG_ERROR, a sticky flag set by a write of MODE or CLAMP
  that lands while the IDLE level that STATUS returns is 0, cleared by a
  core reset and by a write of STATUS with bit 2 high.
* STATUS[15:8] REVISION, which reads 1. ID stays 0x7E550106, so drivers of
  earlier releases still find the block.

The RTL and bench changes are eco/rtl_eco3.patch and eco/tb_eco3.patch,
applied after the 1.1 patches to copies under build/eco3/src. Hand-made
mutants in tests/cases/eco3_mutants stand for the faults that the random
draw can miss (``make eco3-mutants``).

Gate list
---------

The 1.2 netlist has no write strobe or address decode for words 0x001,
0x002 or 0x004, so the fix decodes from the bridge's registers, as ECO 1
did. Every register term is a QN net (the scan flops have no Q). Three nets
of ECO 1 are reused: ``eco1_address_high`` (address bits 8 to 4 zero),
``eco1_clear_access`` (state 1 of a write) and ``eco1_status_upper``
(address bits 0, 1, 3 and 9 zero and state bit 1 low). Every write term is
qualified as the bridge's own register write is: no reset notice in
either direction and no fabric reset echo. The bridge clear's reset term
reaches the flag through its next state, which takes the register bank's
reset directly.

The 1.2 nets that the fix reads:

.. list-table::
   :header-rows: 1
   :widths: 42 18 40

   * - Register or cell pin
     - 1.2 net
     - Meaning
   * - ``u_reg_bridge.register_address[0]``, ``[1]``, ``[2]``, ``[3]``,
       ``[9]`` QN
     - ``_005200_``, ``_005201_``, ``_005202_``, ``_005203_``,
       ``_000614_``
     - address bit is 0
   * - ``u_reg_bridge.state[0]``, ``state[1]`` QN
     - ``_005199_``, ``_000796_``
     - state bit is 0
   * - ``u_reg_bridge.access_write`` QN
     - ``_000615_``
     - access is a read
   * - ``u_reg_bridge.notice_state[0]``, ``[1]`` QN
     - ``_005263_``, ``_000890_``
     - no core reset notice
   * - ``u_reg_bridge.u_fabric_reset_notice_sync.q``,
       ``u_reg_bridge.fabric_reset_echo`` QN
     - ``_009889_``, ``_009883_``
     - no fabric reset notice or echo
   * - ``u_reg_bridge.register_write_data[2]`` QN
     - ``_005211_``
     - data bit 2 is 0
   * - ``u_registers.idle_level`` QN
     - ``_000733_``
     - STATUS returns IDLE 0
   * - ``eco1_gate_flag_next`` B
     - ``_040238_``
     - register bank reset
   * - ``u_reg_bridge.acknowledge_read_data[2]``, ``[8]`` D
     - ``_009979_``, ``_009973_``
     - read data bits 2 and 8 as in 1.2

The spares, from the register bank's cluster ``spare_0_3`` (9.25, 41.57 um)
and its two nearest neighbours, ``spare_0_1`` (3.32, 33.34 um, 10.1 um
away, beside the address and read data registers) and ``spare_0_2``
(14.69, 31.33 um, 11.6 um away, beside the state and notice registers).
Each gate goes to the cluster nearest its inputs.

.. list-table::
   :header-rows: 1
   :widths: 6 26 40 28

   * - Gate
     - Spare
     - Inputs
     - Output
   * - 1
     - ``spare_0_2_NAND2_0``
     - ``eco1_clear_access``, ``eco1_address_high``
     - ``eco3_access_high_n``
   * - 2
     - ``spare_0_2_NAND2_1``
     - notice QN bits 0 and 1
     - ``eco3_notice_quiet_n``
   * - 3
     - ``spare_0_2_NAND2_2``
     - fabric notice and echo QN
     - ``eco3_fabric_quiet_n``
   * - 4
     - ``spare_0_2_NOR2_0``
     - gates 1 and 2
     - ``eco3_write_common``
   * - 5
     - ``spare_0_1_XOR2_0``
     - address 1 and 0 QN
     - ``eco3_word_low``
   * - 6
     - ``spare_0_1_NAND2_2``
     - address 9 and 3 QN
     - ``eco3_upper_zero_n``
   * - 7
     - ``spare_0_2_NAND2_3``
     - state 1 QN, address 2 QN
     - ``eco3_state_word_n``
   * - 8
     - ``spare_0_3_NAND2_0``
     - gate 5, ``idle_level`` QN
     - ``eco3_busy_word_n``
   * - 9
     - ``spare_0_2_NOR2_1``
     - gates 3 and 6
     - ``eco3_config_upper``
   * - 10
     - ``spare_0_2_NOR2_3``
     - gates 7 and 8
     - ``eco3_config_lower``
   * - 11
     - ``spare_0_3_NAND2_1``
     - gates 4 and 9
     - ``eco3_config_common_n``
   * - 12
     - ``spare_0_3_INV_0``
     - gate 10
     - ``eco3_config_lower_n``
   * - 13
     - ``spare_0_3_NOR2_0``
     - gates 11 and 12
     - ``eco3_config_error_set``
   * - 14
     - ``spare_0_1_NOR2_3``
     - address 2 QN, data 2 QN
     - ``eco3_status_data``
   * - 15
     - ``spare_0_3_NAND2_2``
     - ``eco1_status_upper``, gate 14
     - ``eco3_status_lower_n``
   * - 16
     - ``spare_0_2_NOR2_2``
     - gates 3 and 15
     - ``eco3_status_lower``
   * - 17
     - ``spare_0_3_NAND2_3``
     - gates 4 and 16
     - ``eco3_config_error_clear_n``
   * - 18
     - ``spare_0_1_NOR2_0``
     - address 2 QN, state 0 QN
     - ``eco3_status_access``
   * - 19
     - ``spare_0_1_NAND2_0``
     - ``eco1_address_high``, ``eco1_status_upper``
     - ``eco3_status_upper_n``
   * - 20
     - ``spare_0_1_NAND2_1``
     - gate 18, access write QN
     - ``eco3_status_access_n``
   * - 21
     - ``spare_0_1_NOR2_1``
     - gates 19 and 20
     - ``eco3_status_read``
   * - 22
     - ``spare_0_1_NOR2_2``
     - read data 8 D net, gate 21
     - ``eco3_read_data_8_n``
   * - 23
     - ``spare_0_1_INV_0``
     - gate 22
     - ``eco3_read_data_8_d``, to read data 8 D
   * - 24
     - ``spare_0_3_SDFH_0`` or ``_1``
     - D gate 27, CLK, SE and SI chosen by timing
     - ``eco3_config_error_n`` (QN)
   * - 25
     - ``spare_0_3_INV_1``
     - gate 24
     - ``eco3_config_error``
   * - 26
     - ``spare_0_3_AOI22_0``
     - A1 and A2 gate 13, B1 gate 25, B2 gate 17
     - ``eco3_config_error_hold_n``
   * - 27
     - ``spare_0_3_NOR2_1``
     - register bank reset, gate 26
     - ``eco3_config_error_d``
   * - 28
     - ``spare_0_1_AOI22_0``
     - A1 gate 21, A2 gate 25, B1 and B2 read data 2 D net
     - ``eco3_read_data_2_n``
   * - 29
     - ``spare_0_1_INV_1``
     - gate 28
     - ``eco3_read_data_2_d``, to read data 2 D

So the set (gate 13) is a write of word 0x001 or 0x002 (bits 9 to 2 zero,
bits 1 and 0 differing) in state 1 with no notice or echo, while IDLE is 0,
and the clear (gate 17) is the same write of word 0x004 with data bit 2. The
flag loads (set or (flag and not clear)) and not reset. The STATUS read
(gate 21) is word 0x004 in state 1 of a read, which is also the only state
in which the read data register loads, so ORing it in at the D pins leaves
every other word and every other cycle as in 1.2.

That takes 11 spares of ``spare_0_1``, 8 of ``spare_0_2`` and 10 of
``spare_0_3``: 11 NAND2, 10 NOR2, 4 INV, 2 AOI22, 1 XOR2 and 1 SDFH.
Each AOI22 ties two of its inputs together, which the cell allows.

The flag flop
-------------

The flag must be clocked in every cycle in which it can set or clear, so it
hangs on an ungated ``core_clk`` leaf that clocks register bank flops,
never on a gated leaf or a macro tap. Its SE comes from the scan-enable net
of the flop it goes ahead of in that leaf's chain (its follower), and its SI
from the follower's old scan input, so one chain grows by one flop. Joining
the clock pin rewires the leaf and moves the arrival at every flop on it.
flow/eco3.tcl therefore times each of the two spare flops of ``spare_0_3``
on each of the three leaves nearest it, ahead of each of the three nearest
flops of that leaf, with the changed nets estimated, and keeps the
placement with the most hold among those that keep 12 ps on both scan hops,
the flag's D and every flop of the leaf (twice the 6 ps goal, because ECO 1
read up to 6.6 ps between its estimate and the extraction) and the setup
goal. The choice is then timed again in each mode at SS, TT and FF, one
session each, before any routing.

The stage
---------

flow/eco3.tcl loads the 1.2 final database and its extraction, records the
wiring of every net, joins the spares as listed, clears dont_touch only on
the used spares and the changed nets (and sets it again on the ties), and
stops before routing if any cell was added, removed, moved or resized or
any filler differs. Every net whose pins changed loses its wire and is
global-routed again. flow/eco3_route.tcl then routes them as ECO 2 does,
from the 1.2 wiring as it is, with no all-nets fallback, compares every
net's wiring with 1.2, lists the other nets that the router rewired, and
stops if any clock net other than the chosen leaf changed. The final
database, GDS and extraction follow as in 1.0.

The ECO has its own sign-off configuration, ``laholm_tess_eco3``, which
includes the locked ECO 3 limits (the ECO 1 limits with no cell added,
removed, resized or moved) and freezes ports, base layers, pins, pin order,
outline and clock tree against the 1.2 final database, with V7 to M9
untouched. Only the spare flop that joins the clock tree is excepted.
Design, bench, gate simulation and mutants are those of 1.3, and
equivalence runs against the synthesized 1.3 RTL.
