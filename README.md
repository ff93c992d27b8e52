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

**Not signed off. The latest run passes sign-off but misses the plan's
30 ps port-register window (32.0 ps), and release 1.0 is not tagged.**

The eighth run, `make signoff THREADS=8` from a clean clone of 0829861
with an empty build folder, run once without a stop
(runs/2026-12-22-eighth-full-run.rst), ended:

    SIGNOFF PASS laholm_tess: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    make signoff: failed: check-clocks

and `signoff run --release` on its database also gave SIGNOFF PASS, 29
passed. Every own script passed but the clock check, which read the worst
port register 32.0 ps from its clock's mean against the plan's 30 ps
(sign-off's own limit is 44.45 ps). The seventh run (f49f5ca, the same
flow) met that window at 20.6 ps and passed every other check, but failed
the run record before it was renewed (runs/2026-12-22-seventh-full-run.rst).
The two runs differ from the clock-tree stage on, which does not repeat.
The table gives the eighth run's figures, since it is the run of the
latest flow inputs.

RTL freeze: ad7db71. Two read-port changes came after it, each with a
sign-off report as its reason: the reset moved into the output register
(1fe418e), and a bank address register at the end of the conflict pick
(8e8e0ce), which makes the read latency 5 cycles.
The outline is fixed (core 245.214 x 122.580 um, die 247.374 x 124.740 um).

| target | specification | measured | run, commit |
|---|---|---|---|
| throughput | 1 vertex per lane per cycle | 1.0000 (`bench_vertices_per_lane_cycle`), 6.75 G vertices/s at 6 lanes | eighth run, 0829861 |
| read latency, farthest bank | at most 6 cycles | 5 cycles (`bench_max_read_latency_cycles`) on the RTL, and 5 cycles (`FIGURE read_latency_cycles`) in each `banks` run on the synthesized and final netlists | eighth run, 0829861 |
| bench on RTL, synthesized and final netlists | every run passes | bench 16 of 16, gatesim 24 of 24 | eighth run, 0829861 |
| mutants | sign-off's bars, 26 of 30 and 14 of 20 | 29 of 30 and 19 of 20 (survivors in runs/README.rst) | eighth run, 0829861 |
| line and branch coverage | sign-off's bar, 90% | 99.5% of lines, 99.1% of branches | eighth run, 0829861 |
| cells | about 50,000 (estimate) | 64,537 synthesized at LANES = 6, 76,608 placed in the final database | eighth run, 0829861 |
| setup, every mode and corner | no negative slack | +25.2 ps in `func` at SS (segmented scan base to a write crossbar bank address), +415.9 ps in `shift` at SS | eighth run, 0829861 |
| hold, every mode and corner | no negative slack | +2.7 ps in `func` at FF (`vreq_slot[28]` into the request skid), +26.3 ps at SS; the seventh run had +10.0 ps at FF | eighth run, 0829861 |
| port registers within 30 ps of the mean arrival | all (sign-off's limit 44.45 ps) | 32.0 ps at SS (sign-off and own clock check), missed; 20.6 ps in the seventh run | eighth run, 0829861 |
| macro clock lead | about 50 ps at SS (own check 35 to 65 ps, positive at FF) | 38.2 ps at SS, 24.6 ps at FF | eighth run, 0829861 |
| slew, capacitance, fanout | Liberty and SDC limits | 0 pins over (worst slew 296 ps of 320, worst load 17.2 fF of 23.04) | eighth run, 0829861 |
| SLVT share | at most 25% | 0.5% of 76,608 cells | eighth run, 0829861 |
| static IR drop | at most 2% per rail | VDD 1.05% (7.35 mV), VSS 0.96% (6.74 mV) | eighth run, 0829861 |
| routing, DRC, LVS | clean | sign-off's routing, DRC and LVS pass; the route stage and every ECO round end with 0 router violations | eighth run, 0829861 |
| crossings, structure, equivalence | pass | pass | eighth run, 0829861 |
| netlist against RTL | pass | sign-off's rtl check passes (7 of 7) | eighth run, 0829861 |
| scan shift through every chain | every chain shifts | pass: 7 chains of 1,375 or 1,376 flops on `core_clk`, 1 of 88 on `fabric_clk`, 2,880 cycles with no X | eighth run, 0829861 |
| four-state run, no unknown control output after reset | none unknown | pass, 4 AHB accesses with the expected response | eighth run, 0829861 |
| power at TT, sustained workload | (estimate) | 101.6 mW, 55.4 mW of it in the register files | eighth run, 0829861 |
| outline | 2:1, long side south, 50% start | core 245.214 x 122.580 um (30,058 um2), die 247.374 x 124.740 um (30,857 um2), 50.3% at floorplan | frozen at ad7db71 |

The integration notes give the seventh run's figures (f49f5ca).

Closed:

* The RTL of every unit at full size (LANES = 6), frozen at ad7db71, with
  the two read-port changes above. The 5-cycle read path has its own rows
  in the design review (R23 to R27).
* Setup and hold in every mode and corner, slew, capacitance, port
  buffers, static IR drop, routing, DRC and LVS pass sign-off, after three
  ECO rounds, each on the extraction of the database before it, in the
  seventh and eighth runs. The eighth run also passes the run record and
  the release bars.
* The slow request-decode nets of the sixth run: the ECO rounds'
  incremental route no longer takes the layer reserve a second time
  (runs/2026-12-22-request-decode-detours.rst).
* Synthesis keeps the RTL's register names, and sign-off's rtl check
  passes.
* Hand-off views and the pin check (`make handoff`), built in the seventh
  and eighth runs.
* CI (`bash .ci/run`) passes with an empty home at f49f5ca and 0829861.

Open (`signoff/pending`):

* The plan's port-register window of 30 ps. Three methods missed it (33.1,
  41.3 and 32.4 ps in clean runs). The fourth, balancing on the extracted
  tree with each move timed by the change of its placement estimate
  (f754f1d), gave 20.6 ps in the seventh run and 32.0 ps in the eighth. A
  group moved onto a new copy of an upper clock buffer has only its
  placement estimate inside the step, and the eighth run's extraction put
  such a group 24 to 27 ps earlier than predicted.
* Repeatability of the clock-tree stage. Two clean runs of f49f5ca at 8
  threads gave the same final database, but the eighth run, with an
  identical placed database, mirrored 30,580 cells at the end of the
  clock-tree stage where they mirrored 30,582, and a fourth session
  30,581. Its routes and ECO rounds then differ.
* Hold margin on the read request inputs: +2.7 ps at FF in the eighth
  run, less than the few ps by which chip-level flat timing can read it
  worse.
* Release 1.0, and the integration notes and pictures from its run.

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
                      # every own check and the whole sign-off run (3 to 4 hours on 8 threads)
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
