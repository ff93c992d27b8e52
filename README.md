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

The picture shows the final database of the repeat run (7c32546): the 16
vertex banks in mirrored pairs above the crossbar band on the south edge,
the index ring and the stacked patch queue in the north-west, and the
signal wiring on M2 to M7.

## Status

**SIGNOFF PASS from one uninterrupted `make signoff` from a clean checkout
(7c32546), but the own clock check fails on that database, and the clean
run of the head flow (b75d310) fails sign-off on setup. The design is not
signed off and release 1.0 is not tagged.**

RTL freeze: ad7db71; the read port's reset change of 1fe418e came after it, with the first run's worst setup path as its reason.
The outline is fixed (core 245.214 x 122.580 um, die 247.374 x 124.740 um).

The figures below come from the repeat run: `make signoff THREADS=6` in a
fresh clone at 7c32546 with an empty build folder, run once without a stop
(runs/2026-12-21-fifth-full-run.rst). Its final database is the same as
the fourth run's after three ECO rounds, figure for figure, at 6 threads
where the fourth run used 8 and 7. The sign-off command ended:

    SIGNOFF PASS laholm_tess: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The clone had no locked limits beside it, so the lock comparison had
nothing to compare there; it passes in CI and from this checkout. A
release run (`signoff run --release`) on the same database also ended
with SIGNOFF PASS, 28 passed. Every own
script passed but the clock check, which fails on the macro clock lead
(81.5 ps at SS) and on the plan's 30 ps port-register window (33.1 ps), so
`make signoff` ended with `failed: check-clocks`.

| target | specification | measured | run, commit |
|---|---|---|---|
| throughput | 1 vertex per lane per cycle | 1.0000 (`bench_vertices_per_lane_cycle`), 6.75 G vertices/s at 6 lanes | repeat run, 7c32546 |
| read latency, farthest bank | at most 6 cycles | 4 cycles (`bench_max_read_latency_cycles`) on the RTL, and 4 cycles (`FIGURE read_latency_cycles`) in each `banks` run on the synthesized and final netlists | repeat run, 7c32546 |
| bench on RTL, synthesized and final netlists | every run passes | bench 16 of 16, gatesim 24 of 24 | repeat run, 7c32546 |
| mutants | sign-off's bars, 26 of 30 and 14 of 20 | 29 of 30 and 19 of 20 (survivors in runs/README.rst) | repeat run, 7c32546 |
| line and branch coverage | 90% | 99.5% of lines, 99.1% of branches | repeat run, 7c32546 |
| cells | about 50,000 (estimate) | 64,280 synthesized at LANES = 6, 74,821 placed in the final database | repeat run, 7c32546 |
| setup, every mode and corner | no negative slack | +19.7 ps in `func` at SS (`vreq_slot[24]` to a request decode register) | repeat run, 7c32546 |
| hold, every mode and corner | no negative slack | +9.9 ps in `func` at FF, +20.6 ps in `shift` at SS | repeat run, 7c32546 |
| port registers within 30 ps of the mean arrival | all (sign-off's limit 44.45 ps) | sign-off 33.1 ps at SS, within its limit; the plan's 30 ps missed (own clock check); 32.4 ps in the sixth run, 29.1 ps in a trial of its ECO rounds, both of which miss setup | repeat run, 7c32546; sixth run, b75d310 |
| macro clock lead | about 50 ps at SS (own check 35 to 65 ps) | 81.5 ps at SS, 50.0 ps at FF (missed); 43.0 and 30.9 ps in the sixth run (b3fbf18 clock tree), which misses setup | repeat run, 7c32546; sixth run, b75d310 |
| slew, capacitance, fanout | Liberty and SDC limits | 0 pins over | repeat run, 7c32546 |
| SLVT share | at most 25% | 886 of 74,821 cells (1.2%) | repeat run, 7c32546 |
| static IR drop | at most 2% per rail | VDD 0.96% (6.75 mV), VSS 0.90% (6.31 mV) | repeat run, 7c32546 |
| routing, DRC, LVS | clean | sign-off's routing, DRC and LVS pass; every ECO round's detailed route ends with 0 violations | repeat run, 7c32546 |
| crossings, structure, equivalence | pass | pass | repeat run, 7c32546 |
| netlist against RTL | pass | sign-off's rtl check passes (7 of 7) | repeat run, 7c32546 |
| scan shift through every chain | every chain shifts | pass: 7 chains of 1,378 flops on `core_clk`, 1 of 88 on `fabric_clk`, 2,884 cycles with no X | repeat run, 7c32546 |
| four-state run, no unknown control output after reset | none unknown | pass, 4 AHB accesses with the expected response | repeat run, 7c32546 |
| power at TT, sustained workload | (estimate) | 100.8 mW, 55.4 mW of it in the register files | repeat run, 7c32546 |
| outline | 2:1, long side south, 50% start | core 245.214 x 122.580 um (30,058 um2), die 247.374 x 124.740 um (30,857 um2), 50.2% at floorplan | frozen at ad7db71 |

The integration notes and the pictures come from the same run.

The flow at this commit differs from 7c32546 in the clock-tree stage
(b3fbf18: macro lead target 35 ps, leaf buffers of late port registers
upsized), in the ECO stage's detailed route (fd966f6, bbd6c49: a session of
its own, new attempts after a stop on a pin without access) and in the ECO
rounds, which balance the port registers on the extracted clock tree before
each repair (20ff948 to b75d310, plan section "Clock plan"). Its one run,
the sixth (`make signoff THREADS=8` from a clean clone at b75d310,
uninterrupted), passes the macro lead (43.0 ps at SS, 30.9 ps at FF) but
misses the port-register window (32.4 ps) and setup by 437.9 ps on the
flow's final extraction, where one net of the read request decode reads
331 ps through a BUFx6f (runs/2026-12-22-sixth-full-run.rst). Its
sign-off ended `SIGNOFF FAIL laholm_tess (not signed off): 26 passed;
failed: slack, electrical, record` (setup -419.7 ps at SS, 83 pins over the
slew limit on the loads of that net, hold -1.2 ps at FF on two scan inputs),
and those misses stand in `signoff/pending`. The same ECO
rounds taken on from the fifth run's route stage met both clock checks
(lead 44.0 ps, port registers 29.1 ps) and missed setup by 38.1 ps in the
read request stage, whose paths had borrowed that time from the late
request registers.

Closed:

* The RTL of every unit at full size (LANES = 6), frozen at ad7db71, and
  the read port's reset moved into the output register (1fe418e).
* The parameter lanes and their own logic are fenced above the bank row
  (736f2aa). Hold on the extracted route-stage database improved from
  -37.1 ps (second full run) to -33.6 ps, and to -20.7 ps with the macro
  input padding of 32bbffe. The ECO stage's first hold repair fell from
  6,681 buffers to 485 and 332
  (runs/2026-12-21-lane-logic-and-macro-clock.rst).
* Setup and hold in every mode and corner pass sign-off after three ECO
  rounds, each on the extraction of the database before it, in one
  uninterrupted run (repeat run, 7c32546).
* Static IR drop, slew, capacitance and port buffers pass sign-off.
* Synthesis keeps the RTL's register names, and sign-off's rtl check
  passes.
* Repeatability: the repeat run at 6 threads gave the fourth run's final
  database figure for figure; placement and the clock tree gave the same
  figures at 5, 6 and 8 threads.
* Hand-off views and the pin check (`make handoff`), built in the repeat
  run.
* The run record: `runs/signoff.csv`, which the repeat run matched.
* CI (`bash .ci/run`) passes with an empty home at 6cff9a1, 97e28c8,
  0bf7ff2, b3fbf18 and 7a5174e.

Open (the misses of the head flow stand in `signoff/pending`):

* Setup in the read request stage once its registers are balanced. With
  the request registers at the mean, the conflict pick and the per-bank
  read address no longer fit one cycle at SS: -38.1 ps on the bank read
  addresses and request decode registers in the trial above. This is logic
  depth, for the RTL of the request stage or one more read cycle inside
  the 6-cycle bound, which changes the architecture and needs its review.
* The sixth run's final database reads -437.9 ps on one net of the
  request decode (`_031270_`, 50.8 fF, 331 ps through its BUFx6f), after
  round 3 had left +43.7 ps on its estimate. The cause is not found.
* The plan's port-register window of 30 ps. Three attempts: delay buffers
  on gated branches and leaf upsizing in the clock-tree stage (33.1 ps in
  the repeat run, 41.3 ps in the fifth run), and balancing on the
  extracted tree in the ECO rounds (29.1 ps in the trial, 32.4 ps in the
  sixth run). Sign-off's own limit of 44.45 ps passes in each. The ECO
  step times its moves on placement estimates of the nets that it changes,
  which read faster than their extraction.
* Repeatability of the route stage: the sixth run's route stage differs
  from the fifth run's from the same clock-tree database at the same
  thread count (extracted setup -36.3 against -67.3 ps).
* The ECO stage's detailed route still stops once on a pin without access
  (`skid_valid[15]/SE`) in some rounds. The retry in a new session routes
  it clean.
* A full uninterrupted run of the current flow with SIGNOFF PASS and every
  own check passing, and release 1.0 after it.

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
