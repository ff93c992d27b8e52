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

![Routed layout](runs/final.png)

The picture shows the final database of the fourth full run after its
second ECO round: the 16 vertex banks in mirrored pairs above the
crossbar band on the south edge, the index ring and the stacked patch queue
in the north-west, and the signal wiring on M2 to M7.

## Status

**Not signed off.** RTL freeze: ad7db71; the read port's reset change of
1fe418e came after it, with the first run's worst setup path as its reason.
The outline is fixed (core 245.214 x 122.580 um, die 247.374 x 124.740 um).

Two runs stand behind the figures below:

* The fourth full run (32bbffe, `make signoff THREADS=8` from a clean
  checkout to its ECO stage) was taken on in its build folder with the ECO
  rounds of 79eedb4 and c6faa66 (runs/2026-12-21-eco-rounds.rst). Sign-off
  on its final database after two ECO rounds: SIGNOFF OPEN, 27 checks
  passed, open setup at SS (-7.4 ps on 5 endpoints) and the run record.
  After a third ECO round (71ad0fd) the flow's own extraction reads setup
  +20.0 ps at SS and hold +9.9 ps at FF; sign-off of that database had not
  finished when these figures were written.
* The third full run (736f2aa, `make signoff THREADS=6` from a clean
  checkout, uninterrupted) ended with setup at -50.8 ps after one ECO round
  (runs/2026-12-21-third-full-run.rst).

No run of the current flow has yet been completed from an empty build
folder without a stop.

| target | specification | measured | run, commit |
|---|---|---|---|
| throughput | 1 vertex per lane per cycle | 1.0000 (`bench_vertices_per_lane_cycle`), 6.75 G vertices/s at 6 lanes | fourth run, sign-off at c6faa66 |
| read latency, farthest bank | at most 6 cycles | 4 cycles (`bench_max_read_latency_cycles`) on the RTL; every bench run, the latency run included, passes on the synthesized and final netlists (gatesim 24 of 24) | fourth run, sign-off at c6faa66 |
| bench on RTL, synthesized and final netlists | every run passes | bench 16 of 16, gatesim 24 of 24 | fourth run, sign-off at c6faa66 |
| mutants | sign-off's bars, 26 of 30 and 14 of 20 | 29 of 30 and 19 of 20 (survivors in runs/README.rst) | fourth run, sign-off at c6faa66 |
| line and branch coverage | 90% | 99.5% of lines, 99.1% of branches | fourth run, sign-off at c6faa66 |
| cells | about 50,000 (estimate) | 64,280 synthesized at LANES = 6, 74,792 placed in the final database | fourth run, sign-off at c6faa66 |
| setup at SS, `func` | no negative slack | sign-off -7.4 ps (5 of 21,410 endpoints) after two ECO rounds; +20.0 ps on the flow's extraction after three, not yet judged by sign-off | fourth run, c6faa66; 71ad0fd |
| hold, every mode and corner | no negative slack | sign-off +10.0 ps in `func` at FF, +20.3 ps in `shift` at SS; +9.9 ps at FF on the flow's extraction after three ECO rounds | fourth run, c6faa66; 71ad0fd |
| port registers within 30 ps of the mean arrival | all (sign-off's limit 44.45 ps) | sign-off 33.2 ps at SS, within its limit; the plan's 30 ps missed (own clock check) | fourth run, c6faa66 |
| macro clock lead | about 50 ps at SS (own check 35 to 65 ps) | 81.6 ps at SS, 50.0 ps at FF (missed); 64.0 and 42.2 ps in the third run | fourth run, c6faa66; third run, 736f2aa |
| slew, capacitance, fanout | Liberty and SDC limits | 0 pins over | fourth run, sign-off at c6faa66 |
| SLVT share | at most 25% | 842 of 74,792 cells (1.1%); 886 of 74,821 (1.2%) after three ECO rounds | fourth run, c6faa66; 71ad0fd |
| static IR drop | at most 2% per rail | VDD 0.96% (6.75 mV), VSS 0.90% (6.31 mV) | fourth run, sign-off at c6faa66 |
| routing, DRC, LVS | clean | sign-off's routing, DRC and LVS pass; every ECO round's detailed route ends with 0 violations | fourth run, sign-off at c6faa66 |
| crossings, structure, equivalence | pass | pass | fourth run, sign-off at c6faa66 |
| netlist against RTL | pass | sign-off's rtl check passes (7 of 7) | fourth run, sign-off at c6faa66 |
| scan shift through every chain | every chain shifts | pass: 7 chains of 1,378 flops on `core_clk`, 1 of 88 on `fabric_clk`, 2,884 cycles with no X | fourth run, c6faa66 |
| four-state run, no unknown control output after reset | none unknown | pass, 4 AHB accesses with the expected response | fourth run, c6faa66 |
| power at TT, sustained workload | (estimate) | 100.8 mW, 55.4 mW of it in the register files | fourth run, sign-off at c6faa66 |
| outline | 2:1, long side south, 50% start | core 245.214 x 122.580 um (30,058 um2), die 247.374 x 124.740 um (30,857 um2), 50.2% at floorplan | frozen at ad7db71 |

Closed:

* The RTL of every unit at full size (LANES = 6), frozen at ad7db71, and
  the read port's reset moved into the output register (1fe418e).
* The parameter lanes and their own logic are fenced above the bank row
  (736f2aa). Hold on the extracted route-stage database improved from
  -37.1 ps (second full run) to -33.6 ps, and to -20.7 ps with the macro
  input padding of 32bbffe. The ECO stage's first hold repair fell from
  6,681 buffers to 485 and 332
  (runs/2026-12-21-lane-logic-and-macro-clock.rst).
* The ECO stage routes its changes clean in every round and leaves no net
  open (sign-off's routing check on the third full run).
* Static IR drop, slew, capacitance and port buffers pass sign-off on the
  third full run's final database.
* Synthesis keeps the RTL's register names, and sign-off's rtl check
  passes.
* Repeatability: placement gave the same figures at 5, 6 and 8 threads
  (design area 15,521 um2, WNS -8.10 ps, TNS -45.16 ps), and the clock
  tree the same at 5 and 6 threads.
* Hand-off views and the pin check (`make handoff`), built in the third
  full run.
* CI (`bash .ci/run`) passes with an empty home at 6cff9a1.

Open (each stands in `signoff/pending`, or as stated):

* Setup at SS as sign-off reads it. Changed nets route 45 to 57 ps slower
  than the estimate that each ECO round repairs on, so the flow runs three
  rounds, the later two at a 50 ps margin. After two rounds sign-off read
  -7.4 ps, after three the flow's extraction reads +20.0 ps, and sign-off
  of that database is the next result. Until sign-off has judged it, no
  pending row covers setup, and a sign-off run of this commit on the
  two-round database fails on slack.
* The plan's port-register window of 30 ps: 33.2 ps at SS (sign-off's own
  limit of 44.45 ps passes).
* The macro clock lead: the clock-tree stage aims at 75 ps on placement
  parasitics from a global-route reading, but extraction reads the lead
  larger than placement, not smaller (64.0 ps from 49.9 in the third run,
  81.6 ps from 60.8 in the fourth), so the fourth run misses the own 35 to
  65 ps check. The two measurements put the placement target near 35 ps.
* A full run of the current flow from an empty build folder, and the run
  record (`runs/signoff.csv`) that needs a run without open timing.
* Release 1.0 waits for a signed-off run.

## Building and testing

The project needs these installed tools: the `signoff` command (the
project's sign-off, run by `make signoff` and by CI), OpenROAD-flow-scripts
at `$FLOW_HOME` with the ASAP7 platform, OpenROAD, Yosys with `read_slang`,
Verilator, Icarus Verilog, KLayout and Python 3. Only a SIGNOFF PASS from
`signoff` counts as signed off.

```
bash .ci/run          # the test command: sign-off on RTL and bench with coverage and mutants,
                      # the four-state run, the flow to placement and global route,
                      # the floorplan check and the early sign-off
make signoff          # everything from a clean checkout: flow to GDS, hand-off views,
                      # every own check and the whole sign-off run (about 5 hours on 8 threads)
make                  # synthesis, floorplan, macros, pins, taps, grid, placement
make cts route eco final   # clock tree, global and detailed route, three ECO rounds, final database and GDS
make handoff          # GDS, LEF abstract, timing models at SS and FF, netlist, SPEF, SDC
make check            # floorplan, pin, macro and scan-chain check on the placed database
make check-final      # the same check on the final database
make check-clocks     # SLVT share, insertion delay, skew, macro clock lead and port registers
make scan-shift       # shift through every scan chain (SCAN_DB selects the database)
make four-state       # four-state Icarus run: no unknown control output after reset
make image image-final     # placed and routed pictures
```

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
| `scripts/` | the ROM generator, the floorplan, clock, scan-shift and four-state checks |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `doc/` | plan, interface specification, design review, integration notes |
| `runs/` | run table, run records and the layout picture |
