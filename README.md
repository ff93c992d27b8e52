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

The picture shows the routed database of the first full run (below): the
16 vertex banks in mirrored pairs above the crossbar band on the south edge,
the index ring and the stacked patch queue in the north-west, and the signal
wiring on M2 to M7.

## Status

**Not signed off.** RTL freeze: ad7db71; the read port's reset change of
1fe418e came after it, with the first run's worst setup path as its reason.
The outline is fixed (core 245.214 x 122.580 um, die 247.374 x 124.740 um).

Two full runs from a clean checkout stand behind the figures:

* The first full run (41dd365, ECO stage of 449d7e2) built the design to a
  routed GDS and ran the whole `signoff` command in both modes at SS, TT
  and FF: SIGNOFF OPEN, 24 checks passed, with timing, slew, IR drop, the
  netlist-to-RTL comparison and the run record open. Its sign-off figures
  are the latest that the command has given for a whole run
  (runs/2026-12-20-first-full-signoff.rst).
* The second full run (1d5bb13, `make signoff THREADS=10`) carries every
  fix made since (runs/2026-12-21-second-full-run.rst). It ends its route
  stage with 0 router violations and setup +5.1 ps at global route, and
  reads setup -47.4 ps and hold -37.1 ps at FF on the extracted
  parasitics. Its ECO stage repaired them on the extracted parasitics, but
  its detailed route of the 11,693 changed nets did not converge, and the
  run was stopped there without a final database or a sign-off run.

| target | specification | measured | run, commit |
|---|---|---|---|
| throughput | 1 vertex per lane per cycle | 1.0000 (`bench_vertices_per_lane_cycle`), 6.75 G vertices/s at 6 lanes | first full run, 41dd365 |
| read latency, farthest bank | at most 6 cycles | 4 cycles (`bench_max_read_latency_cycles`) on the RTL; every bench run, the latency run included, passes on the synthesized and final netlists | first full run, 41dd365 |
| bench on RTL, synthesized and final netlists | every run passes | bench 16 of 16, gatesim 24 of 24 | first full run, 41dd365 |
| mutants | sign-off's bars, 26 of 30 and 14 of 20 | 29 of 30 and 19 of 20 (survivors in runs/README.rst) | RTL of c959a4d |
| line and branch coverage | 90% | 99.5% of lines, 99.1% of branches | RTL of 1fe418e |
| cells | about 50,000 (estimate) | 64,302 synthesized at LANES = 6, 70,698 after the clock tree | second full run, 1d5bb13 |
| setup at SS, `func` | no negative slack | +5.1 ps at global route; -47.4 ps extracted before the ECO stage | second full run, 1d5bb13 |
| hold, every mode and corner | no negative slack | -31.8 ps at FF at global route, -37.1 ps extracted, both before the ECO stage's hold repair | second full run, 1d5bb13 |
| port registers within 30 ps of the mean arrival | all | all 1,527, worst 24.4 ps after the clock tree (own check, SS and FF) | second full run, 1d5bb13 |
| macro clock lead | about 50 ps at SS | 44.1 ps at SS, 29.2 ps at FF after the clock tree | second full run, 1d5bb13 |
| slew, capacitance, fanout | Liberty and SDC limits | 2 slew misses on the extracted route-stage database, before the ECO stage | second full run, 1d5bb13 |
| SLVT share | at most 25% | 3 of 70,698 cells after the clock tree | second full run, 1d5bb13 |
| static IR drop | at most 2% per rail | VDD 1.09%, VSS 0.97%: the new grid drawn on the first run's routed database, timed by sign-off's power and ir checks | first run's database, grid of 7fad71c |
| routing, DRC, LVS | clean | route stage 0 router violations (second full run); sign-off routing, DRC, LVS, grid and placement pass (first full run) | as stated |
| crossings, structure, equivalence | pass | pass | first full run, 41dd365 |
| netlist against RTL | pass | sign-off's rtl check on a placed database proved 10,196 of 10,272 registers and every macro input, with no difference in the random runs | synthesis of c847097 |
| scan shift through every chain | every chain shifts | pass: 7 chains of 1,378 or 1,379 flops on `core_clk`, 1 of 89 on `fabric_clk`, 2,886 cycles with no X | first full run, 41dd365 |
| four-state run, no unknown control output after reset | none unknown | pass, 4 AHB accesses with the expected response | first full run, 41dd365 |
| outline | 2:1, long side south, 50% start | core 245.214 x 122.580 um (30,058 um2), die 247.374 x 124.740 um (30,857 um2), 50.0% at floorplan | frozen at ad7db71 |

Closed:

* The RTL of every unit at full size (LANES = 6), frozen at ad7db71, and
  the read port's reset moved into the output register (1fe418e).
* The patch intake's depth at the port: doc/interface.rst states when
  `patch_ready` falls, and the bench checks it, which catches mutant 90.
* Synthesis keeps the RTL's register names (no FSM recoding, register
  arrays mapped to words first), so the netlist-to-RTL check finds every
  register and macro input by name.
* Repeatability: placement and the clock tree gave the same figures in two
  clean runs at 8 and 10 threads, and the route stage's global route the
  same at 5 and 10 threads (regions sorted by name, not by handle).
* Port buffers on every signal port, hold constraints on the scan inputs,
  and the gated branch of the index ring's output registers balanced.
* The power grid redrawn for the bank row (runs/2026-12-21-power-grid.rst).
* Hand-off views and the pin check (`make handoff`), built in the first
  full run's flow.
* CI (`bash .ci/run`) passes with an empty home: 5 of 5 steps at 930860b
  (16 minutes) and at 9c53015.

Open (each stands in `signoff/pending`):

* Setup and hold on the extracted parasitics. The ECO stage repairs them
  and routes the changed nets, but hold repair on the extracted parasitics
  took 6,681 buffers for 2,331 endpoints. The worst sit behind the lane
  clock gates: one lane-3 leaf reads 77 ps later at global route than on
  the placement estimate that the clock-tree stage repaired against
  (runs/2026-12-21-route-hold-repair.rst). That lane's u multiplier was
  placed south of the bank row, in the crossbar band, so its gated tree
  crosses the banks twice (runs/2026-12-21-second-full-run.rst). The
  incremental route of the 11,693 changed nets took 47 minutes, and the
  detailed route did not converge (9,595 violations after 8 iterations of
  its last attempt), where the run was stopped. A fence
  that packs the lane registers into a 20 um strip north of the bank row
  lowered the register arrival spread at SS from 86.7 to 57.4 ps and hold
  at global route from -60.5 to -6.8 ps, but lengthened the wiring by 20%
  and read setup -523.6 ps at global route, so it was not adopted
  (runs/2026-12-21-lane-fence-trial.rst). Soft blockages over the bank
  row's channels made global placement diverge (GPL-0305). Two ways of
  keeping the lanes north have been tried and missed so far.
* Slew, capacitance and IR drop are not yet measured by sign-off on a
  database with the new grid, margins and port buffers.
* The run record (`runs/signoff.csv`) waits for a run worth recording.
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
                      # every own check and the whole sign-off run (over 4 hours on 10 threads)
make                  # synthesis, floorplan, macros, pins, taps, grid, placement
make cts route eco final   # clock tree, global and detailed route, ECO stage, final database and GDS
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
