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

The picture shows the final database of the seventh run (f49f5ca): the 16
vertex banks in mirrored pairs across the middle of the die, the crossbar
and port bands below them on the south edge, the index ring and the
stacked patch queue in the north-west, the M8 and M9 supply straps, and
the signal wiring on M2 to M7. `runs/place.png` is the same run's placed
database.

## Status

**Every check of the sign-off command but the run record, and every own
script, passed in the seventh run: `make signoff THREADS=8` from a clean
clone at f49f5ca with an empty build folder, run once without a stop
(runs/2026-12-22-seventh-full-run.rst).** Its sign-off ended:

    SIGNOFF FAIL laholm_tess (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

The record check failed only because setup slack moved from the 19.7 ps
of `runs/signoff.csv` to 38.2 ps, more than 2% of the period. The record
was renewed from the seventh run's database (`signoff run --record`), and
this commit is to be run again from a clean checkout for the SIGNOFF PASS.
A second clean clone of f49f5ca, run side by side at 8 threads, gave the
same final database (DEF identical byte for byte) and the same sign-off
figures.

RTL freeze: ad7db71. Two read-port changes came after it, each with a
sign-off report as its reason: the reset moved into the output register
(1fe418e), and a bank address register at the end of the conflict pick
(8e8e0ce), which makes the read latency 5 cycles.
The outline is fixed (core 245.214 x 122.580 um, die 247.374 x 124.740 um).

| target | specification | measured | run, commit |
|---|---|---|---|
| throughput | 1 vertex per lane per cycle | 1.0000 (`bench_vertices_per_lane_cycle`), 6.75 G vertices/s at 6 lanes | seventh run, f49f5ca |
| read latency, farthest bank | at most 6 cycles | 5 cycles (`bench_max_read_latency_cycles`) on the RTL, and 5 cycles (`FIGURE read_latency_cycles`) in each `banks` run on the synthesized and final netlists | seventh run, f49f5ca |
| bench on RTL, synthesized and final netlists | every run passes | bench 16 of 16, gatesim 24 of 24 | seventh run, f49f5ca |
| mutants | sign-off's bars, 26 of 30 and 14 of 20 | 29 of 30 and 19 of 20 (survivors in runs/README.rst) | seventh run, f49f5ca |
| line and branch coverage | sign-off's bar, 90% | 99.5% of lines, 99.1% of branches | seventh run, f49f5ca |
| cells | about 50,000 (estimate) | 64,537 synthesized at LANES = 6, 76,903 placed in the final database | seventh run, f49f5ca |
| setup, every mode and corner | no negative slack | +38.2 ps in `func` at SS (request slot register to the conflict register), +387.9 ps in `shift` at SS | seventh run, f49f5ca |
| hold, every mode and corner | no negative slack | +10.0 ps in `func` and `shift` at FF, +28.7 ps at SS | seventh run, f49f5ca |
| port registers within 30 ps of the mean arrival | all (sign-off's limit 44.45 ps) | 20.6 ps at SS (sign-off and own clock check), 13.5 ps at FF | seventh run, f49f5ca |
| macro clock lead | about 50 ps at SS (own check 35 to 65 ps, positive at FF) | 35.3 ps at SS, 21.1 ps at FF | seventh run, f49f5ca |
| slew, capacitance, fanout | Liberty and SDC limits | 0 pins over (worst slew 275 ps of 320, worst load 17.5 fF of 23.04) | seventh run, f49f5ca |
| SLVT share | at most 25% | 0.5% of 76,903 cells | seventh run, f49f5ca |
| static IR drop | at most 2% per rail | VDD 1.05% (7.36 mV), VSS 0.96% (6.73 mV) | seventh run, f49f5ca |
| routing, DRC, LVS | clean | sign-off's routing, DRC and LVS pass; the route stage and every ECO round end with 0 router violations | seventh run, f49f5ca |
| crossings, structure, equivalence | pass | pass | seventh run, f49f5ca |
| netlist against RTL | pass | sign-off's rtl check passes (7 of 7) | seventh run, f49f5ca |
| scan shift through every chain | every chain shifts | pass: 7 chains of 1,375 or 1,376 flops on `core_clk`, 1 of 88 on `fabric_clk`, 2,880 cycles with no X | seventh run, f49f5ca |
| four-state run, no unknown control output after reset | none unknown | pass, 4 AHB accesses with the expected response | seventh run, f49f5ca |
| power at TT, sustained workload | (estimate) | 101.6 mW, 55.4 mW of it in the register files | seventh run, f49f5ca |
| outline | 2:1, long side south, 50% start | core 245.214 x 122.580 um (30,058 um2), die 247.374 x 124.740 um (30,857 um2), 50.3% at floorplan | frozen at ad7db71 |

The integration notes give the seventh run's figures.

Closed:

* The RTL of every unit at full size (LANES = 6), frozen at ad7db71, with
  the two read-port changes above. The 5-cycle read path has its own row
  in the design review (R23 to R27).
* Setup and hold in every mode and corner, slew, capacitance, port
  buffers, static IR drop, routing, DRC and LVS pass sign-off on the
  seventh run's final database, after three ECO rounds, each on the
  extraction of the database before it.
* The plan's port-register window (20.6 ps against 30 ps) and macro clock
  lead, on the fourth method tried: the ECO rounds balance the port
  registers on the extracted tree and time each move by the change of its
  placement estimate (f754f1d).
* The slow request-decode nets of the sixth run: the ECO rounds' incremental
  route no longer takes the layer reserve a second time
  (runs/2026-12-22-request-decode-detours.rst).
* Synthesis keeps the RTL's register names, and sign-off's rtl check
  passes.
* Hand-off views and the pin check (`make handoff`), built in the seventh
  run.
* CI (`bash .ci/run`) passes with an empty home at f49f5ca.

Open:

* SIGNOFF PASS from one uninterrupted `make signoff` of this commit, with
  the renewed run record, and release 1.0 after it.
* Repeatability of the clock-tree stage. Two clean runs of f49f5ca at 8
  threads gave the same final database, but the run of this commit, with
  an identical placed database, mirrored 30,580 cells at the end of the
  clock-tree stage where they mirrored 30,582, and a fourth session
  30,581. Its routes and ECO rounds then differ
  (runs/2026-12-22-seventh-full-run.rst).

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
                      # every own check and the whole sign-off run (about 3 hours on 8 threads)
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
