=============
Design review
=============

The plan was reviewed before any design work by working concrete cases
through it: area and pin counts against the floorplan, timing budgets across
boundaries and corners, the clock and power plans, and the design's own
hazards at its limits, on errors and across resets. Each row is a fault shown
by a failing case. The plan was changed as stated and no requirement was
eased.

Severity is high for a wrong result, a hang or a missed requirement, medium
for a fault that needs an unusual setting or traffic to show, and low for a
small margin or waste.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 27 23

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Detail 41 (also 47, 55, 61): RN(1/41) = 0x3CC7CE0C and 41 times it
       rounds to 0x3F7FFFFF, so the last vertex of a line is not u = 1.0. The
       plan stated both rules.
     - high
     - The lane selects exactly 1.0 at ``j = d``. Every other u and v is
       RNE(j x RN(1/d)), stated as different from the correctly rounded j/d.
     - ``+test=factors``, bit-exact against the reference model, d = 41
       named
   * - R2
     - 8 lanes, 2-vertex lines, ``index_ready`` low. Each batch writes 12
       entries for 8 vertices, so batch 171 passes the watermark test with
       2,040 entries in the index ring and overruns it.
     - high
     - A batch issues only when the index ring has room for all its entries,
       counting those still on their way to the ring.
     - ``+test=index_backpressure``, with the ring's assertion on a write to
       a full ring
   * - R3
     - Detail-3 lines give 10 entries a batch, and in the next cycle the
       reader needs the word that the writer is filling.
     - medium
     - The reader skips a word written in the same cycle, and its entries
       leave one cycle later.
     - ``+test=short_lines`` with the wrapper assertion armed
   * - R4
     - LANES 9 to 12 cannot sustain one vertex per lane per cycle, since the
       engine reads 8 a cycle and 2-vertex lines need 1.5 entries a vertex.
     - medium
     - LANES is chosen from 6 to 8. If 8 falls short of the planned size,
       the planned size is corrected.
     - ``+test=workload`` with 2- and 65-vertex lines,
       ``FIGURE vertices_per_lane_cycle``
   * - R5
     - WATERMARK 2,048 with releases stalled wraps the write pointer onto
       the release pointer and overwrites live slots. A release past the
       write pointer (first cycle after a core reset) sets the occupancy to
       2,047 and hangs the block.
     - medium
     - WATERMARK is 11 bits, resets to 2,047 and has a lower limit (see
       R16). Releases outside the live slots are dropped and counted.
     - ``+test=watermark``
   * - R6
     - A one-cycle fabric reset just after the core raised its acknowledge
       lets the next request take the stale acknowledge, and reads return
       the previous register with OKAY. A one-cycle core reset can be missed
       and an access served twice.
     - high
     - Either reset clears both bridge halves and is stretched to at least
       four ``fabric_clk`` cycles in the other domain. The AHB side answers
       ERROR in that window. The fix holds for fabric resets of at least
       four ``fabric_clk`` edges.
     - ``+test=bridge_resets``
   * - R7
     - Core reset with 300 entries in the index ring, ``index_ready`` low and
       no valid set. The gated clock is stopped, the pointers keep 512 and
       812, and stale indices leave after the reset.
     - high
     - Every clock gate is enabled while its domain's reset is asserted.
       Pointers and valid bits stay on the ungated clock.
     - ``+test=core_reset`` (first index after the reset is slot 0), bench
       on netlists from random starts
   * - R8
     - A 10 um crossbar band must pass 556 to 732 bank-to-column nets across
       its centre on about 440 usable tracks, beside 512 selects at 58 to 70%
       density.
     - high
     - The band is sized from its wiring at 22 um, and the outline depth is
       derived again.
     - global route of the first placed database with no overflow in the
       band, then the signoff routing check
   * - R9
     - The kit's macro views carry 1.345 pJ per clock edge, and sign-off adds
       the stated power on top, 188 mW of macros instead of 52 mW.
     - high
     - The Makefile derives macro views without internal power under
       ``build/`` for the flow and sign-off, never committed.
     - ``signoff run --only power,ir``, macro power 52 mW and drop at most 2%
       on both rails
   * - R10
     - 6,500 um2 for 50,000 cells with 8,000 scan flops leaves 0.085 um2 for
       each other cell, below any two-input gate. At about 8,100 um2 a
       222 x 111 um core starts at 56% utilization.
     - medium
     - The plan takes about 8,100 um2 and a core near 236 x 118 um, fixed at
       RTL freeze from the measured area.
     - trial synthesis with scan flops, and the CI utilization check
   * - R11
     - 22 macros have 44 clock pins, not 40. The 50 ps lead at SS is about
       28 ps at FF, so hold at a macro pin driven straight from a flop misses
       by a few ps.
     - low
     - All 44 pins are on the early tap, the FF lead is stated, and hold is
       closed at FF with a cell or two on each input.
     - signoff hold at FF on the macro pins, clock-arrival report at SS and
       FF
   * - R12
     - An ``n+5`` wire stage of 10 to 15 um does no work with 520 flops.
     - low
     - The stage is removed and data returns in cycle ``n+4``. A stage is
       added only where a placed path needs it.
     - ``+test=banks``, ``FIGURE read_latency_cycles`` from the farthest
       bank, and placed timing at SS
   * - R13
     - Two accepted requests each name eight words of bank 0, slot 0 in lane
       7 of the second. An engine that releases slot 0 at acceptance lets a
       batch rewrite it before its read is served about 15 cycles later.
     - high
     - A slot may be released only after its data has returned on
       ``vrd_valid``. An assertion checks that no pending read names a slot
       outside the live slots.
     - ``+test=conflicts`` and ``+test=random +seed=1`` with the assertion
       armed
   * - R14
     - Two patches with tags 0x000011 and 0x000022 and equal factors give
       identical outputs, and no port carries the tag, so synthesis removes
       it and no test notices.
     - high
     - A tag stream on the south edge sends {first_slot, tag} for each patch
       in order, through a 4-entry FIFO whose backpressure reaches
       ``patch_ready``.
     - ``+test=tags``
   * - R15
     - ``fabric_rst_n`` rises and the master writes WATERMARK in the next
       cycle, while the slave's internal reset still lasts. The address phase
       completes and the write is lost, but answered OKAY.
     - high
     - The address phase is captured by a register that the internal reset
       does not clear, ``ahb_hreadyout`` stays low until that reset ends, and
       the access gets ERROR.
     - ``+test=bridge_resets``, accesses from the first cycle after each
       reset
   * - R16
     - LANES 8, WATERMARK 8, 65-vertex lines. The engine keeps slot 7 for its
       next segment and releases to 7, so occupancy 1 + 8 > 8 blocks every
       batch while the engine waits for slot 8.
     - high
     - The effective watermark is max(WATERMARK, 2 x LANES).
     - ``+test=watermark`` with an engine that keeps the last vertex of an
       unfinished strip at the lowest WATERMARK
   * - R17
     - A patch with detail 5.0 asks for power-of-two partitioning in its
       mode field while MODE asks for integer, and the plan did not say which
       wins (8 or 5 segments).
     - medium
     - MODE.PARTITION 1 and 2 force integer or power-of-two, 0 and 3 let the
       record's mode[0] decide, and mode[3:1] are reserved.
     - ``+test=factors`` with MODE and the record set differently
   * - R18
     - A fabric reset of 1 to 8 cycles cuts a data phase. The slave's flag
       for the cut transfer survives the reset, so after it the slave can
       answer ERROR while the bus is idle, where AHB-Lite asks for a
       zero-wait OKAY. Found by reading the RTL and seen in the bench.
     - low
     - The slave also takes ``fabric_rst_n`` from its synchronizer, ahead of
       the fan-out. A cut data phase is kept only if that level stayed high
       from the phase's third cycle on, which means the master started it
       after its own reset. A flag older than two cycles is cleared while
       the level is low, and so is the bridge's clear-age count, which had
       no reset. No flag outlives the internal reset (``t_fab_out``), and an
       idle bus after it always gets a zero-wait OKAY.
     - ``+test=bridge_resets`` (resets of 1 to 13, 16 and 24 cycles cutting
       a read and a write at three points, every idle cycle after
       ``t_fab_out`` judged, in every run); the four-state run
   * - R19
     - Yosys read ``entries_next[35 * count_left +: 35] = tag_data`` in the
       tag FIFO with a 35-bit mask instead of a 140-bit one, so the netlist
       wrote the wrong entry and the tag stream broke. The RTL simulated
       correctly, so only the mutant check's baseline run showed it.
     - high
     - Each entry compares its own index. An A/B simulation of the RTL
       against Yosys's reading gave 6,151 mismatches before and 0 after.
     - ``signoff --only mutants`` baseline, every run
   * - R20
     - With the read-data registers in the bank channels, the ``n+4`` cycle
       carried up to 200 um of wire across the crossbar band as well as the
       16:1 select. After the clock tree, global route read it 137.5 ps
       short at SS.
     - high
     - Each bank's bit-k register sits in crossbar column k, which moves the
       wire into the ``n+3`` cycle beside the 218 ps access. No register is
       added and the latency stays 4 cycles.
     - global-route timing of the route stage; ``+test=banks`` for the
       latency
   * - R21
     - The 32x46 register file has a signal pin on every second M4 track of
       its west edge. Every macro stood 0.03 um off the M4 track grid
       (y = 36.99, 89.37, 106.11 um), so each pin lay between two tracks.
       The 128x64 files, with a pin on every third track, still found
       access points, but the patch queue's pins could not, and detailed
       routing stopped with DRT-0255 at its edge in three runs with three
       different queue placements.
     - high
     - Every macro stands on a multiple of 2.16 um, which is on both the
       M4 track grid and the rows, so every pin is on a track, and
       ``check_macros`` fails a macro off that grid. The two queues are
       stacked and mirrored with their pins facing the open datapath.
     - detailed route of the route stage

   * - R22
     - Global route after the route stage's repair read the read address
       broadcast 81.5 ps short at SS (request register, 4-bit compare,
       conflict pick, bank decode, address select, 30 um of wire into the
       macro pin) and the write crossbar 27 to 80 ps short (base register,
       4-bit bank compare, then 1,024 bank data registers).
     - high
     - The compares between request lanes and each lane's bank decode are
       made on the way into the request register and registered with the
       slots. The segmented scan registers the base bank one-hot and the
       banks below it with the base. Both are retimings with the same
       latency. No stage is added to any data path.
     - global-route timing of the route stage; the bench's 12 runs
   * - R23
     - With the request registers held within 30 ps of the clock mean, the
       routed database missed setup on both sides of them by up to 38.1 ps
       at SS: from ``vreq_slot`` through the skid select and the R22
       compares into the request register, and from the request register
       through the conflict pick and address select into the macro address
       pins. The late request clock had lent the pick its time.
     - high
     - The bank address register ends the pick and the address select, and
       the compares move behind the request register, so the pins reach it
       through the skid select alone. The read latency becomes 5 cycles, one
       inside the bound. This changes the architecture, so the plan and the
       specification were reviewed again from the requirements alone (rows
       R24 to R27).
     - ``+test=banks``, ``FIGURE read_latency_cycles`` 5 from bank 15 on
       the RTL and on both netlists; sign-off's setup of the seventh full
       run (f49f5ca), +38.2 ps at SS
   * - R24
     - The Latencies table of the specification still gave 4 cycles for a
       conflict-free read while the Read port section gave 5, so a bench
       written from the table fails the design.
     - medium
     - The table gives 5 cycles, from transfer in cycle ``n`` to data in
       cycle ``n + 5``.
     - ``+test=banks``, exact return cycle of every pass
   * - R25
     - The request register's load, the skid and ``vreq_ready`` now depend
       on compares made after the register in the same cycle (compares,
       pick, served, done, then about 110 loads), a loop between port
       registers that the stage table left out. About 150 ps of 672 ps is
       spare on paper.
     - medium
     - The path is named in the ``n+2`` row of the stage table and timed in
       the placed and routed database.
     - sign-off's setup of the seventh full run (f49f5ca): the worst path
       of the block, +38.2 ps at SS, runs from a request slot register to
       the conflict register
   * - R26
     - The stage table charged no port offset to the ``n+2`` launch and no
       5% derate to the read-data cycle, so its margins were up to 50 ps
       larger than the plan's own method gives.
     - low
     - Both rows were recomputed (about 320 ps and 450 ps spare).
     - sign-off's setup of the seventh full run (f49f5ca), met at SS
   * - R27
     - A one-edge reset that reached the later read stages one step before
       the request register would let a read sampled in that cycle return
       after the reset, against the rule that reads in flight are dropped.
     - low
     - Every register of the read port takes its reset from one fan-out
       step, and the plan says so.
     - ``+test=core_reset`` and the four-state run

These points were worked through and found consistent: 12 index lanes cover
8 vertices at any alignment, consecutive slots never put two writes on one
bank, a 12-entry index write touches at most 4 words in 4 banks, the bank row
fits in about 190 um, the south pins fit the edge on M5 and M7, the read
stages fit the period at SS, and the port-skew limit is the larger of 5% of
the period and 30 ps.

ECO 1, release 1.1
==================

The ECO's plan was reviewed in the same way before any work on it, against
the requirements, the whole plan, the sign-off command's rules for frozen,
equivalence and lock checks, and the kit's cell views.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 27 23

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - A sign-off configuration for the ECO that held its own hold and
       setup goals was checked by the lock only for its files and pending
       rows, so its goals could be changed freely.
     - medium
     - The ECO's limits (the 1.0 limits with hold at least 6 ps and setup
       at least 10 ps) are a locked file, which the ECO's configuration
       includes.
     - ``signoff lock``, and ``signoff run signoff/laholm_tess_eco1.toml
       --only lock,design,bench`` in CI
   * - E2
     - Core reset alone in mid-traffic with the engine not reset: in the
       first cycle after the reset the engine releases up to slot 108, which
       is not live, so the release is dropped, counted and sets the flag,
       and software would blame the engine.
     - medium
     - The specification states that releases across a core reset alone
       set the flag, that software clears it once both sides are out of
       reset, and that a fabric reset alone leaves flag and count as they
       are.
     - ``+test=release_flag``, its E2 and fabric reset phases
   * - E3
     - Hold buffers take setup below 10 ps, and upsizing a BUFx2 to a BUFx4
       against an abutting neighbour moves a 1.0 cell in legalization or
       overlaps it.
     - medium
     - A 1.0 cell changes only in Vt or to a cell that fits at its own
       origin. The ECO stage stops before routing if any 1.0 cell moved.
     - the ECO stage's count of moved 1.0 cells, and sign-off's frozen
       check (cells_moved 0)
   * - E4
     - The engine breaks the release rule in the cycle of the write to
       RELEASE_ERROR_COUNT. With the clear winning, count and flag both
       stay 0 and the break is never seen.
     - low
     - The set wins over the clear for the flag, and the counter keeps its
       1.0 behaviour, so in that cycle the flag reads 1 and the count 0.
     - ``+test=release_flag``, its E4 sweep of the release across the
       write
   * - E5
     - The flag flop on the nearest ungated leaf can land on a macro's early
       tap, about 50 ps ahead at SS and 28 ps at FF, which costs its scan
       hop hold at FF, its set path setup at SS, and delays that macro's
       clock.
     - low
     - The flag hangs on the leaf of the register bank's own event
       register, never on a macro tap.
     - sign-off's hold at FF and setup at SS of ``laholm_tess_eco1``, and
       the clock check's macro lead on the ECO's database

These points were worked through and found consistent: the change needs
only added cells (the flag flop, its set and clear gates and one term at bit
1 of the read data), the kit's scan flop serves as the flag, fill is judged
under base layers and not under placement, the 1.0 scan hop at +2.0 ps can
be fixed on its scan-input branch without functional setup cost, the port
paths keep over 400 ps of setup, and the same-cycle outcomes of a core reset
or a STATUS read against a drop are sound.

ECO 2, release 1.2
==================

The spare-cell plan was reviewed before any work on it, against the
requirements, the whole plan, the sign-off command's rules for frozen,
structure and closing, and the as-built floorplan, ECO 1 stage and own
checks.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 27 23

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Routing the tie nets of about 1,000 new cells on the routed 1.1
       database. The router also reroutes neighbours (ECO 1 rerouted 84
       nets for 25 cells), and the 1.0 ECO route falls back to rerouting
       every signal net after a second stop on a pin without access, which
       moved slack by up to 7 ps. Setup has 1.3 ps above its 10 ps goal, and
       no 1.1 cell may change to repair it.
     - high
     - Planned: every 1.1 net held as special wiring while only the tie
       nets are routed, the all-nets fallback not used, and the stage
       stopping if any 1.1 net's wiring differs from the start. Holding
       left 52 router violations at best in three ways of holding (ECO 2
       run record), so the stage routes from the 1.1 wiring as it is,
       without the all-nets fallback, lists every rewired 1.1 net and stops
       on a lost wire; setup at SS of at least +10 ps and hold of at least
       +6 ps still bind. Not closed as planned: 1.1 wires change.
     - The stage's own comparison of every 1.1 net's wire
       (reports/eco2_rewired.txt), sign-off's frozen ``nets_rerouted``
       against the number of tie nets, and setup and hold in sign-off
   * - S2
     - A cell at mid-height of a bank-row channel, such as (64.3, 53.5) um.
       A 30 x 20 um grid leaves a channel without a cluster, and every offset
       of the grid leaves at least 21.6 um to the nearest cluster centre.
     - medium
     - Grid points in a bank macro or its halo are dropped, and each channel
       gets its own cluster at mid-height.
     - The spare map's largest distance from a standard cell to a cluster
       centre, at most 20 um
   * - S3
     - The floorplan check traces every scan flop's SE to ``scan_en`` and
       the scan shift counts every scan flop against the chains, so the
       tied spare flops fail both.
     - medium
     - Flops named ``spare_*`` are exempt from the chain and scan-enable
       tests in both scripts, which check instead that every spare input is
       on a tie of its own cluster. Every other flop is held as before.
     - The floorplan check and scan shift on the ECO 2 database, and
       ``make eco2-check-spare-bad``, in which a copy with one spare flop's
       SE on a functional net must fail the floorplan check
   * - S4
     - The read request unit's own cluster at the centroid of its cells,
       which are the port-band registers that set the worst hold and 25.9
       of the 30 ps port window.
     - low
     - Unit clusters follow the grid's band rules. A point in the port band
       goes into the first crossbar-band rows above y = 10 um at the same x,
       and legalization runs with a placement blockage over the port band.
     - The floorplan check and the spare map (no spare below y = 10 um),
       and the clock check's port-register window
   * - S5
     - A cluster has 45 input pins, which two ties of at most 12 pins each
       cannot carry.
     - low
     - Four TIELOx1 a cluster with at most 12 pins each, 22 cells a
       cluster.
     - The spare map's pins on each tie, the floorplan check's tie loads,
       and sign-off's fanout check


ECO 3, release 1.3
==================

The plan of the metal-only fix was reviewed before any work on it, against
the requirements, the whole plan, the sign-off command's rules for frozen,
equivalence and closing, and the register bank and bridge RTL, the ECO 1
and ECO 2 stages, their run records and the own checks.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 27 23

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - The plan moved ID[15:8] from 0x01 to 0x02. A driver of releases 1.0
       to 1.2 identifies the block by ID[31:8] = 0x7E5501, so on 1.3 it
       would find none of the 12 instances, and a metal-only fix must run
       the base release's software.
     - high
     - ID stays 0x7E550106. REVISION goes into STATUS[15:8], which reads 0
       in 1.0 to 1.2 and 1 from 1.3, from the same STATUS read decode that
       bit 2 needs.
     - The bench's ``config_error`` test (ID and REVISION) on the 1.3 RTL
       and on both gate netlists in sign-off, and the hand-made mutant
       ``revision_wrong`` (``make eco3-mutants``)
   * - M2
     - The plan reused a write strobe and address decode that the 1.2
       netlist does not hold. ECO 1 needed 11 gates of types that no spare
       cluster holds to decode from the bridge's registers, and a set built
       on ``eco1_clear_access`` alone lacks the bridge clear, so a MODE
       write that a fabric reset drops would still set the flag.
     - high
     - The gate list stands in the design plan (section ECO 3, release 1.3)
       against the 1.2 netlist: 29 spares of three clusters, reusing
       ``eco1_address_high``, ``eco1_clear_access`` and
       ``eco1_status_upper``, with every write term qualified by the
       bridge clear as the bridge's own register write is.
     - The gate list in the plan and the stage's gate list as built
       (reports/eco3_gates.tsv), sign-off's equivalence against the
       synthesized 1.3 RTL, and the bench's fabric reset during a MODE or
       CLAMP write
   * - M3
     - The plan's REVISION edit freed an input of bit 8's read logic onto a
       tie net. Every tie is a TIELOx1, and where synthesis mapped the OR as
       a NAND of inverted terms the freed input must sit at 1, so bit 8
       would read 1 for every register. The own checks also reject a tie
       that drives a cell outside its cluster.
     - medium
     - No input of a 1.2 cell is freed. The terms of bits 2 and 8 are ORed
       in at the D pins of the core-side read data register, as ECO 1 did
       for bit 1, and the ties lose only the pins of used spares.
     - The bench's reads of every register on both gate netlists in
       sign-off, and the floorplan check of tie nets on the ECO 3 database
   * - M4
     - The bench list left out the cases where the set goes wrong: a fabric
       reset during a MODE or CLAMP write, resets in mid-traffic with an
       access in the first cycle that accepts one, and WATERMARK or counter
       writes while busy. WATERMARK is the word beside CLAMP, so a decode
       that drops an address bit sets the flag on it, and equivalence
       compares the netlist only with the patched RTL.
     - medium
     - The bench covers each case, and hand-made mutants stand for a set on
       a dropped write, a set on a WATERMARK write, a set on a counter
       clear, a clear without bit 2 and a wrong REVISION.
     - The bench on RTL and both gate netlists, and ``make eco3-mutants``,
       which fails unless every hand-made mutant is killed
   * - M5
     - Joining the spare flop's clock pin rewires the register bank's leaf,
       which moves the clock arrival at every flop on it, and the router
       may move neighbouring clock wires. The plan timed only the new scan
       hop at FF against the bare 6 ps on an estimate, while ECO 1 read
       -0.2 to +6.6 ps between its estimate and the extraction, and no cell
       may change after the route.
     - medium
     - Before routing, the stage times both new hops and every flop of each
       candidate leaf, chooses the spare flop, leaf and follower that keep
       12 ps of hold, and times the choice again in each mode at SS, TT and
       FF. The route stage stops if any other clock net's wiring changed,
       and the arrivals at every flop of the leaf are reported before and
       after.
     - reports/eco3_candidates.tsv and eco3_timing_*.txt before routing,
       the route stage's clock-net comparison, and sign-off's setup and
       hold on the extraction
