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

The picture shows the final database of the tenth run (9217de1): the 16
vertex banks in mirrored pairs across the middle of the die, the crossbar
and port bands below them on the south edge, the index ring and the
stacked patch queue in the north-west, the M8 and M9 supply straps, and
the signal wiring on M2 to M7. `runs/place.png` is the same run's placed
database.

## Status

**Signed off. Release 1.0 is tag `v1.0` on dc46dc1.** `make signoff
THREADS=8` from a clean checkout of dc46dc1 with an empty build folder,
run once without a stop (the eleventh run,
runs/2026-12-23-eleventh-run-release.rst), ended:

    SIGNOFF PASS laholm_tess: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    make signoff: every check passed

and `signoff run --release` on its database also gave SIGNOFF PASS, 29
passed. Its placed, clock-tree and final databases are byte-identical to
the tenth run's (9217de1, runs/2026-12-23-ninth-and-tenth-runs.rst), so
the table gives the figures of both runs.

RTL freeze: ad7db71. Two read-port changes came after it, each with a
sign-off report as its reason: the reset moved into the output register
(1fe418e), and a bank address register at the end of the conflict pick
(8e8e0ce), which makes the read latency 5 cycles.
The outline is fixed (core 245.214 x 122.580 um, die 247.374 x 124.740 um).

| target | specification | measured | run, commit |
|---|---|---|---|
| throughput | 1 vertex per lane per cycle | 1.0000 (`bench_vertices_per_lane_cycle`), 6.75 G vertices/s at 6 lanes | eleventh run, dc46dc1 (release; tenth run, 9217de1, identical) |
| read latency, farthest bank | at most 6 cycles | 5 cycles (`bench_max_read_latency_cycles`) on the RTL, and 5 cycles (`FIGURE read_latency_cycles`) in each `banks` run on the synthesized and final netlists | eleventh run, dc46dc1 (release; tenth run, 9217de1, identical) |
| bench on RTL, synthesized and final netlists | every run passes | bench 16 of 16, gatesim 24 of 24 | eleventh run, dc46dc1 (release; tenth run, 9217de1, identical) |
| mutants | sign-off's bars, 26 of 30 and 14 of 20 | 29 of 30 and 19 of 20 (survivors in runs/README.rst) | eleventh run, dc46dc1 (release; tenth run, 9217de1, identical) |
| line and branch coverage | sign-off's bar, 90% | 99.5% of lines, 99.1% of branches | eleventh run, dc46dc1 (release; tenth run, 9217de1, identical) |
| cells | about 50,000 (estimate) | 64,537 synthesized at LANES = 6, 78,842 placed in the final database | eleventh run, dc46dc1 (release; tenth run, 9217de1, identical) |
| setup, every mode and corner | no negative slack | +11.3 ps in `func` at SS (segmented scan base to a write crossbar bank address), +379.3 ps in `shift` at SS | eleventh run, dc46dc1 (release; tenth run, 9217de1, identical) |
| hold, every mode and corner | no negative slack | +2.0 ps at FF (a scan hop inside the read request registers), +28.7 ps at SS | eleventh run, dc46dc1 (release; tenth run, 9217de1, identical) |
| port registers within 30 ps of the mean arrival | all (sign-off's limit 44.45 ps) | 25.9 ps at SS (sign-off and own clock check) | eleventh run, dc46dc1 (release; tenth run, 9217de1, identical) |
| macro clock lead | about 50 ps at SS (own check 35 to 65 ps, positive at FF) | 42.5 ps at SS, 27.4 ps at FF | eleventh run, dc46dc1 (release; tenth run, 9217de1, identical) |
| slew, capacitance, fanout | Liberty and SDC limits | 0 pins over (worst slew 298 ps of 320, worst load 17.1 fF of 23.04) | eleventh run, dc46dc1 (release; tenth run, 9217de1, identical) |
| SLVT share | at most 25% | 0.4% of 78,842 cells | eleventh run, dc46dc1 (release; tenth run, 9217de1, identical) |
| static IR drop | at most 2% per rail | VDD 1.05% (7.36 mV), VSS 0.96% (6.71 mV) | eleventh run, dc46dc1 (release; tenth run, 9217de1, identical) |
| routing, DRC, LVS | clean | sign-off's routing, DRC and LVS pass; the route stage and every ECO round end with 0 router violations | eleventh run, dc46dc1 (release; tenth run, 9217de1, identical) |
| crossings, structure, equivalence | pass | pass | eleventh run, dc46dc1 (release; tenth run, 9217de1, identical) |
| netlist against RTL | pass | sign-off's rtl check passes (7 of 7) | eleventh run, dc46dc1 (release; tenth run, 9217de1, identical) |
| scan shift through every chain | every chain shifts | pass: 7 chains of 1,375 or 1,376 flops on `core_clk`, 1 of 88 on `fabric_clk`, 2,880 cycles with no X | eleventh run, dc46dc1 (release; tenth run, 9217de1, identical) |
| four-state run, no unknown control output after reset | none unknown | pass, 4 AHB accesses with the expected response | eleventh run, dc46dc1 (release; tenth run, 9217de1, identical) |
| power at TT, sustained workload | (estimate) | 101.9 mW, 55.4 mW of it in the register files | eleventh run, dc46dc1 (release; tenth run, 9217de1, identical) |
| run record | sign-off's record, within 2% | pass (17 of 17); the tenth run failed it on setup slack (11.3 against 38.2 ps) before it was renewed in dc46dc1 | eleventh run, dc46dc1 |
| outline | 2:1, long side south, 50% start | core 245.214 x 122.580 um (30,058 um2), die 247.374 x 124.740 um (30,857 um2), 50.3% at floorplan | frozen at ad7db71 |

The integration notes give the tenth run's figures.

Closed:

* The RTL of every unit at full size (LANES = 6), frozen at ad7db71, with
  the two read-port changes above. The 5-cycle read path has its own rows
  in the design review (R23 to R27).
* Setup and hold in every mode and corner, slew, capacitance, port
  buffers, static IR drop, routing, DRC and LVS pass sign-off, after three
  ECO rounds, each on the extraction of the database before it.
* The plan's port-register window of 30 ps: 25.9 ps in the ninth,
  tenth and eleventh runs. The port-clock step now predicts a moved group from the
  lowest unchanged point of its clock path, with the estimated delay below
  it stretched to the extraction.
* Repeatability: `optimize_mirroring` resolved a tie differently from
  session to session after a detailed placement in the same session. It
  now runs first in a session of its own, and the ninth, tenth and
  eleventh runs left identical databases (runs/2026-12-23-mirroring-repeatability.rst).
* Synthesis keeps the RTL's register names, and sign-off's rtl check
  passes.
* Hand-off views and the pin check (`make handoff`), built in every full
  run.
* Release 1.0: the eleventh run of dc46dc1 above, and `signoff run
  --release` on its database.
* CI (`bash .ci/run`, empty home) passes at 79b838f: 5 passed, 0 failed,
  13 min. CI's global route mirrors the placed cells first (33ef768),
  since without it one crossbar-band GCell overflowed there once the
  placement stage stopped mirroring.

Open:

* Hold at FF is +2.0 ps, on a scan hop inside the read request registers.
  It passes sign-off, but chip-level flat timing can read a block's hold
  a few ps worse. The two registers sit 55 ps apart in clock arrival,
  and the ECO rounds repaired hold to 15 ps on estimates that read that
  skew smaller than the extraction does.
* Setup at SS is +11.3 ps, 39 ps under the last ECO round's estimate.

## Release 1.0

Tag `v1.0`, commit dc46dc1, eleventh run.

* Signed off by `signoff` (SIGNOFF PASS, release bars included) and by
  every own script: setup and hold in `func` and `shift` at SS, TT and FF
  on extracted parasitics, port budgets and port-register skew, slew,
  capacitance, routing, static IR drop, DRC and LVS, equivalence, the
  bench on the RTL and both netlists, coverage and mutants, scan shift and
  the four-state run, on the frozen outline with a 5-cycle read latency.
* Estimates: the register files have one typical timing view at every
  corner (218 ps access, 50 ps setup and hold), and their power (2.5 and
  1.0 mW) is the specification's figure, not a characterized one. Every
  path through a register file, the power figure and the static drop rest
  on them.
* Open: hold at FF is +2.0 ps on one scan hop and setup at SS +11.3 ps,
  both met but with less margin than chip-level flat timing may want.
  Two mutants survive with their reasons in runs/README.rst.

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
