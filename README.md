# Laholm-TESS

Laholm-TESS is the isoline tessellator of one graphics processing cluster. It
takes patch records with their line-density and line-detail factors, expands
each patch into lines of (u, v) vertices in FP32, writes them into a
2,048-slot on-block vertex ring, and sends line-strip indices (16 bits, 0xFFFF
as restart) that name the ring slots. The primitive engine reads 8 vertices a
cycle back by slot and frees them with a release pointer. A tag stream tells
the engine which patch owns which slots, and a 32-bit AHB-Lite slave holds
the mode, clamps, watermark and counters. The block is hardened flat in
ASAP7 at 1.125 GHz at the SS corner, with 22 register-file macros, and the
chip carries 12 copies.

![Release 1.3 layout with the spare clusters and the spares in use](runs/release-1-3.png)

The picture shows the release 1.3 database without its signal wiring, with
each of the 63 spare clusters boxed in magenta and named by its grid index,
and the three clusters whose spares the 1.3 fix uses (29 spares in
`spare_0_1`, `spare_0_2` and `spare_0_3`, beside the register bank at the
west edge) boxed in cyan: the 16 vertex banks in mirrored pairs across the
middle of the die, the index ring and the stacked patch queue in the
north-west, the crossbar columns below the bank row, and the M9 (vertical)
and M8 (horizontal, translucent) supply straps. It is flow/image_spares.tcl
on the 1.3 final database of the main build (ECO 3 run,
runs/2026-12-24-eco3-metal-fix.rst), scaled to 1,000 pixels.
`runs/release-1-2.png` is the same view of release 1.2 before the fix,
`runs/release.png` that of release 1.1 without the clusters,
`runs/final.png` the full routed view of the 1.0 database (tenth run,
9217de1) and `runs/place.png` its placed view.

## Status

**Release 1.3 (ECO 3, STATUS[2] CONFIG_ERROR and STATUS[15:8] REVISION in
metal only) is signed off: the fourteenth run, `make signoff THREADS=8`
from a clean checkout of 15f3fc5, run once without a stop or a move
(runs/2026-12-24-fourteenth-run-release-1-3.rst, 3 h 55 min), rebuilt
1.0, 1.1 and 1.2 byte for byte and gave SIGNOFF PASS for `laholm_tess`
(29 passed), `laholm_tess_eco1` (30), `laholm_tess_eco2` (30) and
`laholm_tess_eco3` (30), with every own script passing and `make signoff:
every check passed`; `signoff run --release` on its ECO 3 database passed
too (30 passed).** Its 1.3 final DEF equals the main build's ECO 3
run, whose figures follow. On the main build (1.0, 1.1 and 1.2 databases identical to
the recorded releases by their DEF digests), `make eco3` joined 29 spares
of three clusters beside the register bank, with no cell added, removed,
moved or resized and the fill unchanged. It chose the flag flop's place by
timing 18 places before routing, routed the 63 changed nets with 0
violations and moved no other wire, and `signoff run` of
`laholm_tess_eco3` gave SIGNOFF PASS (29 passed): setup +11.2 ps at SS and
hold +13.3 ps at FF as in 1.2, frozen base layers and clock tree with only
the flag flop excepted, equivalence against the synthesized 1.3 RTL. Every
own script passed on its database: floorplan and scan check with the used
spares held to ordinary tests, the failing copy with the flag's SE tied,
clock check (26.0 ps), scan shift (9,720 flops), spare map (1,105 of 1,134
free), four-state on the 1.3 RTL, and the leaf-arrival report (+0.3 to
+0.8 ps) (runs/2026-12-24-eco3-metal-fix.rst).

The 1.3 bench judges the AHB outputs in every fabric reset from the
seventh cycle on, as `t_fab_in` in the interface specification (Latencies)
requires, since be7e374. The sign-offs of releases 1.0 to 1.2, and the
fourteenth run's sign-off of 1.3, started this check at the 17th cycle when
the reset cut a data phase. With the restored check, the checks of
`laholm_tess_eco3` that use the bench pass on the rebuilt 1.3 database
(design, bench 16 of 16, coverage 99.7% and 99.4%, mutants 29 of 30 and 19
of 20, gatesim 24 of 24), and so do the hand-made mutants. A scratch slave that
holds `ahb_hreadyout` low to the 12th reset cycle fails the new bench and
passes the old one (runs/2026-12-24-t-fab-in-check.rst).

**Release 1.2 (ECO 2, spare cells) is signed off: SIGNOFF PASS for
`laholm_tess_eco2`.** `make signoff THREADS=8` from a fresh clone with an empty build folder,
run once without a stop (the thirteenth run,
runs/2026-12-24-thirteenth-run-release-1-2.rst, 4 h 42 min), rebuilt 1.0
and 1.1 byte for byte (their DEF digests equal the recorded ones), applied
ECO 2 and ended with SIGNOFF PASS for `laholm_tess` (29 passed),
`laholm_tess_eco1` (30) and `laholm_tess_eco2` (30) and `make signoff:
every check passed`; `signoff run --release` on its ECO 2 database passed
too. The clone was made at 6f212b9 and fast-forwarded during the run to
c296245, which adds the `laholm_tess_eco2` rows of runs/signoff.csv and a
fix to the spare check's failing copy, two files that no earlier step
reads; the run record says so in full. It adds 63 spare clusters (1,134
spares and 252 TIELOx1, 1,386 cells) to the 1.1 database with no 1.1 cell
moved, removed or resized, and routes their tie nets on M2 to M7. Holding
every 1.1 wire during that route, as planned, was missed by three different
ways of holding (52 router violations at best), so the stage routes from
the 1.1 wiring as it is, without the all-nets fallback of the 1.0 ECO
route: 578 of the 80,484 1.1 nets were rewired beside the tie nets (sign-off
counts 822 nets rerouted with the ties), with setup at SS +11.2 ps and hold
at FF +13.3 ps against the goals of +10 and +6 ps
(runs/2026-12-23-eco2-spare-cells.rst). Every standard cell lies within
17.06 um of a cluster centre, and all 1,134 spares are free.

**Release 1.1 (7c13784) and release 1.0 (dc46dc1) are signed off.** Release
1.1 is ECO 1 on the 1.0 database: the sticky release error flag STATUS[1]
RELEASE_ERROR, and hold repaired to the 6 ps that chip-level flat timing
needs. `make signoff THREADS=8` from a clean checkout of 7c13784 with an
empty build folder, run once without a stop (the twelfth run,
runs/2026-12-23-twelfth-run-release-1-1.rst, 3 h 30 min), rebuilt 1.0 byte
for byte (its placed, clock-tree and final DEF digests equal the release
run's), applied ECO 1 and ended:

    SIGNOFF PASS laholm_tess: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS laholm_tess_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    make signoff: every check passed

`signoff run --release` on its ECO database also passed (30 passed). That
database is identical to the one of the ECO run on the copied release
database (runs/2026-12-23-eco1-on-release-database.rst).

The outline is fixed (core 245.214 x 122.580 um, die 247.374 x 124.740 um).
RTL freeze of 1.0: ad7db71, with two later read-port changes (1fe418e,
8e8e0ce) that make the read latency 5 cycles. The columns give 1.0 from the
eleventh run (make signoff from a clean checkout of dc46dc1, the release
run; the tenth run of 9217de1 left identical databases) and 1.1 from the
twelfth run (make signoff from a clean checkout of 7c13784), whose ECO
database is identical to the ECO run's on the copied 1.0 database.

| target | specification | 1.0: eleventh run, dc46dc1 | 1.1: twelfth run, 7c13784 | 1.2: thirteenth run, c296245 | 1.3: ECO 3 run, main build, b6aa952 |
|---|---|---|---|---|---|
| throughput | 1 vertex per lane per cycle | 1.0000 (`bench_vertices_per_lane_cycle`), 6.75 G vertices/s at 6 lanes | 1.0000 | 1.0000 (RTL and bench of 1.1) | 1.0000 (1.3 RTL and bench) |
| read latency, farthest bank | at most 6 cycles | 5 cycles on the RTL and in each `banks` run on the synthesized and final netlists | 5 cycles, the same runs | 5 cycles, the same runs on the 1.2 final netlist | 5 cycles, the same runs on the 1.3 netlists |
| bench on RTL, synthesized and final netlists | every run passes | bench 16 of 16, gatesim 24 of 24 | bench 16 of 16, gatesim 24 of 24, with `release_flag` in the `registers` run | bench 16 of 16, gatesim 24 of 24 (1.1 RTL and bench, 1.2 final netlist) | bench 16 of 16, gatesim 24 of 24, with `config_error` in the `registers` run |
| mutants | sign-off's bars, 26 of 30 and 14 of 20 | 29 of 30 and 19 of 20 (survivors in runs/README.rst) | 29 of 30 and 19 of 20 on the patched RTL, the same survivors | 29 of 30 and 19 of 20, the same survivors | 29 of 30 and 19 of 20 on the 1.3 RTL, the same survivors; hand-made mutants of the fix: 4 of 5 killed, `set_on_dropped_write` proved equivalent (SBY, runs/README.rst) |
| line and branch coverage | sign-off's bar, 90% | 99.5% of lines, 99.1% of branches | 99.5%, 99.2% | 99.5%, 99.2% | 99.7%, 99.4% |
| cells | about 50,000 (estimate) | 64,537 synthesized at LANES = 6, 78,842 placed | 64,444 synthesized from the patched RTL (equivalence only), 78,867 placed | 1,386 added (1,134 spares, 252 ties), 80,253 placed; 57,063 logic cells in sign-off's count, as in 1.1 | 0 added, 80,253 placed; 63,700 synthesized from the 1.3 RTL (equivalence only), 56,376 logic cells; 29 spares in use |
| setup, every mode and corner | no negative slack (1.1: at least +10 ps) | +11.3 ps in `func` at SS (segmented scan base to a write crossbar bank address), +379.3 ps in `shift` at SS | +11.3 ps at SS, the same path | +11.2 ps at SS, the same path; +152.0 ps at TT, +233.5 ps at FF | +11.2 ps at SS, the same path; +152.0 ps at TT, +233.5 ps at FF |
| hold, every mode and corner | no negative slack (1.1: at least +6 ps) | +2.0 ps at FF (a scan hop inside the read request registers), +28.7 ps at SS | +13.3 ps at FF in `func` and `shift`, +21.3 ps at TT, +33.7 ps at SS | +13.3 ps at FF in `func` and `shift`, +21.3 ps at TT, +33.7 ps at SS | +13.3 ps at FF in `func` and `shift`, +21.3 ps at TT, +33.7 ps at SS |
| ECO: 1.0 cells moved, removed, resized | none moved or removed | | 0, 0, 0; 25 cells added, 84 nets rerouted (sign-off's frozen check) | 1.1 cells: 0, 0, 0; 1,386 cells added, 822 nets rerouted (sign-off's frozen check), 578 1.1 nets rewired (the stage's count) | 1.2 cells: 0, 0, 0, and 0 added; 63 nets rerouted (sign-off), no other 1.2 wire moved (the stage's count) |
| port registers within 30 ps of the mean arrival | all (sign-off's limit 44.45 ps) | 25.9 ps at SS (sign-off and own clock check) | 25.9 ps | 26.0 ps | 26.0 ps |
| macro clock lead | about 50 ps at SS (own check 35 to 65 ps, positive at FF) | 42.5 ps at SS, 27.4 ps at FF | 42.5 ps, 27.4 ps | 42.4 ps, 27.4 ps | 42.4 ps, 27.4 ps |
| slew, capacitance, fanout | Liberty and SDC limits | 0 pins over (worst slew 298 ps of 320, worst load 17.1 fF of 23.04) | 0 pins over (298 ps, 17.1 fF) | 0 pins over (297 ps, 17.1 fF) | 0 pins over (297 ps, 17.1 fF) |
| SLVT share | at most 25% | 0.4% of 78,842 cells | 0.4% of 78,867 cells | 0.4% of 80,253 cells | 0.4% of 80,253 cells |
| static IR drop | at most 2% per rail | VDD 1.05% (7.36 mV), VSS 0.96% (6.71 mV) | VDD 1.05% (7.36 mV), VSS 0.96% (6.71 mV) | VDD 1.05% (7.36 mV), VSS 0.96% (6.71 mV) | VDD 1.05% (7.36 mV), VSS 0.96% (6.71 mV) |
| routing, DRC, LVS | clean | sign-off's routing, DRC and LVS pass; 0 router violations | pass; 0 router violations | pass; 0 router violations | pass; 0 router violations |
| crossings, structure, equivalence, netlist against RTL | pass | pass | pass, equivalence against the synthesized patched RTL | pass, equivalence against the synthesized patched RTL | pass, equivalence against the synthesized 1.3 RTL |
| scan shift through every chain | every chain shifts | 7 chains of 1,375 or 1,376 flops on `core_clk`, 1 of 88 on `fabric_clk`, 2,880 cycles with no X | chain 1 now 1,377 flops (9,719 in all), 2,882 cycles with no X | as 1.1 (9,719 flops, 2,882 cycles with no X); 1,386 spare cells on 252 ties, in no chain | chain 2 now 1,377 flops with the flag (9,720 in all), 2,882 cycles with no X; 29 spares in use |
| four-state run, no unknown control output after reset | none unknown | pass | pass on the patched RTL | pass on the patched RTL | pass on the 1.3 RTL |
| power at TT, sustained workload | (estimate) | 101.9 mW, 55.4 mW of it in the register files | 101.9 mW | 101.9 mW | 101.9 mW |
| run record | sign-off's record, within 2% | pass (17 of 17) | pass (17 of 17), against the rows written by the ECO run | pass (17 of 17), against the rows written by `--record` on the main build's identical ECO 2 database | rows written by `--record` on this run |
| outline | 2:1, long side south, 50% start | core 245.214 x 122.580 um, die 247.374 x 124.740 um, 50.3% at floorplan | unchanged (frozen check) | unchanged (frozen check) | unchanged (frozen check) |

The 1.3 column is the ECO 3 run on the main build at b6aa952 and its
`signoff run` of `laholm_tess_eco3`; the fourteenth run (15f3fc5) made an
identical 1.3 final DEF and passed the same sign-off. The integration notes give the 1.0 figures of the tenth run and
what 1.1, 1.2 and 1.3 change.

Closed:

* The RTL of every unit at full size (LANES = 6), frozen at ad7db71, with
  the two read-port changes above. The 5-cycle read path has its own rows
  in the design review (R23 to R27).
* 1.0 setup and hold in every mode and corner, slew, capacitance, port
  buffers, static IR drop, routing, DRC and LVS pass sign-off, after three
  ECO rounds, each on the extraction of the database before it.
* The port-register window of 30 ps: 25.9 ps in 1.0 and 1.1, 26.0 ps in
  1.2.
* Repeatability: the ninth, tenth and eleventh runs left identical
  databases (runs/2026-12-23-mirroring-repeatability.rst).
* Release 1.0: the eleventh run of dc46dc1 and `signoff run --release` on
  its database.
* ECO 1 on the 1.0 database: STATUS[1] RELEASE_ERROR as specified, with
  the review rows E1 to E5, equivalence against the patched RTL, and hold
  at +13.3 ps at FF in both modes, above the 6 ps allowance, with setup
  kept at +11.3 ps.
* Release 1.1: the twelfth run of 7c13784, one uninterrupted `make
  signoff` from a clean checkout that signs off both levels.
* CI (`bash .ci/run`, empty home) passes at 7c13784 and at c83ea50 (the
  bench patch): 7 passed, 0 failed, about 13 min, with the ECO's lock,
  design and bench. At 705f3b5, with `--only lock,design` for
  `laholm_tess_eco2` added: 8 passed, 0 failed, about 16 min. At
  6f212b9 and at c296245 (release 1.2): 8 passed, 0 failed, about 12 min.
* ECO 2 on the 1.1 database, release 1.2: its locked limits copied and
  `signoff lock` passing, the review rows S1 to S5, 63 clusters with no 1.1
  cell moved, removed or resized, the tie nets routed with 0 router
  violations, `laholm_tess_eco2` SIGNOFF PASS (29 passed) with setup +11.2
  ps at SS and hold +13.3 ps at FF, and every own script on its database:
  floorplan and scan check, clock check, scan shift, four-state, spare map
  and the failing copy with a spare flop's SE on a functional net.
* Release 1.2: the thirteenth run, one uninterrupted `make signoff` from a
  clean checkout that signs off all three levels, and `signoff run
  --release` on its ECO 2 database. `make handoff` writes the 1.2 views.
* The bench patch of c83ea50 ran in full `make signoff` runs of 1.1 and
  1.2 (the thirteenth run).
* ECO 3 on the 1.2 database, on the main build: its locked limits copied
  and `signoff lock` passing, the review rows M1 to M5, the gate list in
  the design plan, 29 spares joined in metal only (0 cells added, removed,
  moved or resized), `laholm_tess_eco3` SIGNOFF PASS (29 passed) with its
  rows in runs/signoff.csv, and every own script on its database.
* The `t_fab_in` check of the 1.3 bench after a cut data phase (be7e374),
  with the checks of `laholm_tess_eco3` that use the bench passing on the
  1.3 database rebuilt from an empty build folder (its final DEF equal to
  the release's, as are those of 1.0 to 1.2), and CI at be7e374 (10
  passed, 0 failed, 16 min).
* The ECO 2 report line is now `largest_spare_to_own_centre_um`; the 1.2
  final DEF keeps its recorded digest, which `make release-digests` now
  checks with those of 1.0 and 1.1.

Open:

* The flag flop's place was chosen among the nine timed places of
  `spare_0_3_SDFH_0`. The nine of `spare_0_3_SDFH_1` came out untimed (no
  path from the flop to its follower's scan input), for a reason not
  established, and the stage left them out.
* S1 as planned: no 1.1 wire was to change during the ECO 2 route. Three
  different ways of holding every 1.1 wire as fixed shapes left 52 router
  violations at best (shorts between tie nets and 1.1 wires in the
  bank-row channels and the crossbar band), so 578 1.1 nets were rewired.
  The timing goals hold, and V7 to M9 are unchanged.
* Setup at SS is +11.3 ps in 1.0 and 1.1 and +11.2 ps in 1.2 and 1.3,
  the ECO goal of +10 ps met with 1.2 ps to spare, so a metal-only fix on
  a path near the write crossbar has little room.
* A second mutant draw (`--seed 2`), run as a probe on the patched RTL,
  left three survivors in 1.0 logic. The bench patch after 7c13784 catches
  one (a late ERROR after a fabric reset); two are argued equivalent in
  practice (runs/README.rst). Neither draw placed a mutant in the flag's
  logic, which hand-made mutations of `release_flag` cover instead.

## Releases

Each release is named by its commit.

* 1.0: dc46dc1, the eleventh run. Signed off by `signoff` (SIGNOFF PASS,
  release bars included) and by every own script: setup and hold in `func`
  and `shift` at SS, TT and FF on extracted parasitics, port budgets and
  port-register skew, slew, capacitance, routing, static IR drop, DRC and
  LVS, equivalence, the bench on the RTL and both netlists, coverage and
  mutants, scan shift and the four-state run, on the frozen outline with a
  5-cycle read latency. Its placed, clock-tree and final DEF have sha256
  36ba099d..., 58f3f3f3... and ed6c8b3e... (runs/2026-12-23-eleventh-run-release.rst).
* 1.1: 7c13784, the twelfth run. ECO 1 on the 1.0 database, signed off by
  `signoff` (`laholm_tess_eco1`, with its frozen check and the locked ECO
  limits) and by every own script. Its final DEF has sha256
  cb1583f0... (runs/2026-12-23-twelfth-run-release-1-1.rst). Later
  commits change documents and the bench patch only.
* 1.2: c296245, the thirteenth run. ECO 2 on the 1.1 database (63 spare
  clusters), signed off by `signoff` (`laholm_tess_eco2`, release bars
  included, with its frozen check against 1.1) and by every own script.
  Its final DEF has sha256 2a2db662...
  (runs/2026-12-24-thirteenth-run-release-1-2.rst). Later commits change
  documents only.
* 1.3: 15f3fc5, the fourteenth run. ECO 3 on the 1.2 database (29
  spares in metal only), signed off by `signoff` (`laholm_tess_eco3`,
  with its frozen check against 1.2) and by every own script. Its final
  DEF has sha256 23820e4c... (runs/2026-12-24-fourteenth-run-release-1-3.rst).
  Later commits change documents and, at be7e374, the 1.3 bench patch
  (below). This run also settles the 1.2 item that no full run had started
  at its own commit.
* Estimates in every release: the register files have one typical timing view at
  every corner (218 ps access, 50 ps setup and hold), and their power (2.5
  and 1.0 mW) is the specification's figure, not a characterized one.
  Every path through a register file, the power figure and the static
  drop rest on them.

## Building and testing

The project needs these installed tools: the `signoff` command (the
project's sign-off, run by `make signoff` and by CI), OpenROAD-flow-scripts
at `$FLOW_HOME` with the ASAP7 platform, OpenROAD, Yosys with `read_slang`,
SBY with ABC and Yices (one mutant's proof), Verilator, Icarus Verilog,
KLayout and Python 3. Only a SIGNOFF PASS from
`signoff` counts as signed off.

```
bash .ci/run          # the test command: sign-off on RTL and bench with coverage and mutants,
                      # the four-state run, the flow to placement and global route,
                      # the floorplan check and the early sign-off
make signoff          # everything from a clean checkout: flow to GDS, hand-off views,
                      # every own check and the whole sign-off run of 1.0, then ECO 1,
                      # ECO 2 and ECO 3, each with its checks and sign-off run; a
                      # release's checks and sign-off run beside the next ECO stage
make                  # synthesis, floorplan, macros, pins, taps, grid, placement
make cts route eco final   # clock tree, global and detailed route, three ECO rounds, final database and GDS
make handoff          # the newest release's views (1.3): GDS, LEF abstract, timing models,
                      # netlist, SPEF, SDC; make handoff-1.2, -1.1 and -1.0 give the earlier ones
make check            # floorplan, pin, macro and scan-chain check on the placed database
make check-final      # the same check on the final database
make check-clocks     # SLVT share, insertion delay, skew, macro clock lead and port registers
make scan-shift       # shift through every scan chain (SCAN_DB selects the database)
make four-state       # four-state Icarus run: no unknown control output after reset
make image image-final     # placed and routed pictures
make eco1             # ECO 1 on the 1.0 final database, in build/eco/flow
make handoff-1.1      # the 1.1 views and the 1.1 picture from the ECO 1 database
make eco-synth        # synthesis of the patched RTL, for the ECO's equivalence check
make eco2             # ECO 2 (spare cells) on the 1.1 final database, in build/eco2/flow
make eco2-spare-map   # the spare map of the 1.2 database: clusters, ties, free spares
make release-digests  # the 1.0, 1.1 and 1.2 DEFs against the recorded sha256
make eco3             # ECO 3 (metal-only fix on the spares) on the 1.2 final database, in build/eco3/flow
make eco3-synth       # synthesis of the 1.3 RTL, for ECO 3's equivalence check
make eco3-report      # the flag's leaf arrivals before and after, and the fix's endpoints
make eco3-mutants     # the bench against each hand-made mutant of the 1.3 RTL
make eco3-spare-map   # the spare map of the 1.3 database: used spares by function, free ones by type
```

ECO 1 leaves the 1.0 RTL, bench and flow as they are. `make eco-sources`
applies eco/rtl.patch and eco/tb.patch to copies under build/eco/src, and
signoff/laholm_tess_eco1.toml signs off the ECO's database against them.
ECO 2 leaves the 1.1 sources and flow as they are, and
signoff/laholm_tess_eco2.toml signs off its database against the 1.1
design, bench and synthesized netlist. ECO 3 applies eco/rtl_eco3.patch
and eco/tb_eco3.patch after the 1.1 patches to copies under
build/eco3/src, and signoff/laholm_tess_eco3.toml signs off its database
against them with the 1.2 database as the frozen start.

`build/` holds every generated file and is never committed. A stage reruns
when the content of one of its inputs changes.

## Contents

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; top `laholm_tess` |
| `sim/` | behavioural models of the two register-file macros |
| `tb/` | the self-checking top-level testbench |
| `model/` | the Python reference model and the generator of `tests/cases/` |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | synthesis settings and the OpenROAD stages |
| `scripts/` | the ROM generator, the floorplan, clock, scan-shift, four-state and spare-map checks, the failing copies and the hand-made mutant run |
| `eco/` | the RTL and bench patches of ECO 1 and ECO 3 and the patched design description |
| `signoff/` | the sign-off configurations of 1.0 and ECO 1 to 3, the locked limits and the pending list |
| `doc/` | plan, interface specification, design review, integration notes |
| `runs/` | run table, run records and the layout picture |
