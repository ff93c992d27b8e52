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

**SIGNOFF PASS on the fourth run's final database, but not yet from one
uninterrupted `make signoff`, and two own clock checks fail.**

RTL freeze: ad7db71; the read port's reset change of 1fe418e came after it, with the first run's worst setup path as its reason.
The outline is fixed (core 245.214 x 122.580 um, die 247.374 x 124.740 um).

The figures below come from the fourth full run. It was started at
32bbffe with `make signoff THREADS=8` from a clean checkout, stopped after
its first ECO stage, and taken on in its build folder with the ECO rounds
of 79eedb4, c6faa66 and 71ad0fd (runs/2026-12-21-eco-rounds.rst). Sign-off
on its final database after three ECO rounds (71ad0fd) passed every check
but the run record. `signoff run --record` then wrote `runs/signoff.csv`
from that database, and with it (0bf7ff2) both the plain and the release
run passed:

    SIGNOFF PASS laholm_tess: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The own clock check fails on that database, on the macro clock lead and
on the plan's 30 ps port-register window. No run of the current flow has
been completed from an empty build folder without a stop, so these figures
are not yet those of one uninterrupted `make signoff`, and release 1.0 is
not tagged.

| target | specification | measured | run, commit |
|---|---|---|---|
| throughput | 1 vertex per lane per cycle | 1.0000 (`bench_vertices_per_lane_cycle`), 6.75 G vertices/s at 6 lanes | fourth run, sign-off at 71ad0fd |
| read latency, farthest bank | at most 6 cycles | 4 cycles (`bench_max_read_latency_cycles`) on the RTL; every bench run, the latency run included, passes on the synthesized and final netlists (gatesim 24 of 24) | fourth run, sign-off at 71ad0fd |
| bench on RTL, synthesized and final netlists | every run passes | bench 16 of 16, gatesim 24 of 24 | fourth run, sign-off at 71ad0fd |
| mutants | sign-off's bars, 26 of 30 and 14 of 20 | 29 of 30 and 19 of 20 (survivors in runs/README.rst) | fourth run, sign-off at 71ad0fd |
| line and branch coverage | 90% | 99.5% of lines, 99.1% of branches | fourth run, sign-off at 71ad0fd |
| cells | about 50,000 (estimate) | 64,280 synthesized at LANES = 6, 74,821 placed in the final database | fourth run, sign-off at 71ad0fd |
| setup, every mode and corner | no negative slack | +19.7 ps in `func` at SS (`vreq_slot[24]` to a request decode register) | fourth run, sign-off at 71ad0fd |
| hold, every mode and corner | no negative slack | +9.9 ps in `func` at FF, +20.6 ps in `shift` at SS | fourth run, sign-off at 71ad0fd |
| port registers within 30 ps of the mean arrival | all (sign-off's limit 44.45 ps) | sign-off 33.1 ps at SS, within its limit; the plan's 30 ps missed (own clock check) | fourth run, sign-off at 71ad0fd |
| macro clock lead | about 50 ps at SS (own check 35 to 65 ps) | 81.5 ps at SS, 50.0 ps at FF (missed); 64.0 and 42.2 ps in the third run | fourth run, 71ad0fd; third run, 736f2aa |
| slew, capacitance, fanout | Liberty and SDC limits | 0 pins over | fourth run, sign-off at 71ad0fd |
| SLVT share | at most 25% | 886 of 74,821 cells (1.2%) | fourth run, 71ad0fd |
| static IR drop | at most 2% per rail | VDD 0.96% (6.75 mV), VSS 0.90% (6.31 mV) | fourth run, sign-off at 71ad0fd |
| routing, DRC, LVS | clean | sign-off's routing, DRC and LVS pass; every ECO round's detailed route ends with 0 violations | fourth run, sign-off at 71ad0fd |
| crossings, structure, equivalence | pass | pass | fourth run, sign-off at 71ad0fd |
| netlist against RTL | pass | sign-off's rtl check passes (7 of 7) | fourth run, sign-off at 71ad0fd |
| scan shift through every chain | every chain shifts | pass: 7 chains of 1,378 flops on `core_clk`, 1 of 88 on `fabric_clk`, 2,884 cycles with no X | fourth run, 71ad0fd |
| four-state run, no unknown control output after reset | none unknown | pass, 4 AHB accesses with the expected response | fourth run, 71ad0fd |
| power at TT, sustained workload | (estimate) | 100.8 mW, 55.4 mW of it in the register files | fourth run, sign-off at 71ad0fd |
| outline | 2:1, long side south, 50% start | core 245.214 x 122.580 um (30,058 um2), die 247.374 x 124.740 um (30,857 um2), 50.2% at floorplan | frozen at ad7db71 |

The integration notes and the pictures come from the same run's final
database after its second ECO round (c6faa66), whose sign-off left setup
open at -7.4 ps on 5 endpoints.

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
  rounds, each on the extraction of the database before it (fourth run,
  71ad0fd). Every round routes its changes with 0 violations and leaves
  no net open.
* Static IR drop, slew, capacitance and port buffers pass sign-off on the
  third and fourth runs' final databases.
* Synthesis keeps the RTL's register names, and sign-off's rtl check
  passes.
* Repeatability: placement gave the same figures at 5, 6 and 8 threads
  (design area 15,521 um2, WNS -8.10 ps, TNS -45.16 ps), and the clock
  tree the same at 5 and 6 threads.
* Hand-off views and the pin check (`make handoff`), built in the third
  full run.
* The run record: `runs/signoff.csv` from the fourth run's final database.
* CI (`bash .ci/run`) passes with an empty home at 6cff9a1, 97e28c8 and
  0bf7ff2.

Open (the two own-check misses stand in `signoff/pending`):

* The plan's port-register window of 30 ps: 33.1 ps at SS (sign-off's own
  limit of 44.45 ps passes).
* The macro clock lead: the clock-tree stage aims at 75 ps on placement
  parasitics from a global-route reading, but extraction reads the lead
  larger than placement, not smaller (64.0 ps from 49.9 in the third run,
  81.5 ps from 60.8 in the fourth), so the fourth run misses the own 35 to
  65 ps check. The two measurements put the placement target near 35 ps.
* A full run of the current flow from an empty build folder without a
  stop (about 5 hours on 8 threads), and release 1.0 after it.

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
