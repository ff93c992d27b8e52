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

![Placed layout](runs/place.png)

The picture shows the placed database (commit 4b64990): the 16 vertex
banks in mirrored pairs above the crossbar band on the south edge, the 64
crossbar columns in that band, and the index ring and patch queue in the
north-west.

## Status

**Not signed off.** The RTL is complete at full size, the testbench passes
all twelve runs with mutants, and the flow reaches the clock tree and global
route on the designed floorplan. Detailed routing stops on three nets at the
patch queue's pin edge (DRT-0255), so there is no routed database, GDS or
full `signoff` run yet, and most sign-off checks have not run. The open
items stand in `signoff/pending`; the run records in `runs/` give the
figures and what failed.

| target | specification | measured | run, commit |
|---|---|---|---|
| throughput | 1 vertex per lane per cycle | 1.0000 (`bench_vertices_per_lane_cycle`), 6.75 G vertices/s at 6 lanes | bench `test=workload`, 30570b3 |
| read latency, farthest bank | at most 6 cycles | 4 cycles (`bench_read_latency_cycles`) | bench `test=banks`, 30570b3 |
| mutants | 26 of 30 and 14 of 20 | 29 of 30 and 17 of 20 (4 survivors listed in runs/README.rst) | `signoff --only mutants`, 30570b3 |
| line and branch coverage | 90% | passed (3 of 3 items) | `signoff --only coverage`, 30570b3 |
| placed setup slack at SS, func | WNS no worse than -45 ps at placement | -8.9 ps (TNS -103.1 ps), ideal clocks; -13.0 ps in a second run of the same scripts | runs/2026-12-20-clock-tree-and-global-route.rst, 4b64990 |
| global-route overflow in the crossbar band | none | 0 (0 in the whole design) | same, 4b64990 |
| outline | 2:1, long side south, 50% start | core 244.08 x 122.04 um, die 246.24 x 124.20 um, 49.9% at floorplan | 4b64990 |
| setup and hold after the clock tree, placement parasitics | no negative slack | setup +5.1 ps at SS, hold +7.4 ps at FF | `make cts`, 4b64990 |
| macro clock lead | about 50 ps at SS | 43.8 ps at SS, 34.2 ps at FF | same |
| port registers within 30 ps of the mean arrival | all | all 1,345 (worst 16.3 ps) | same |
| scan shift through every chain | every chain shifts | pass: 7 chains of 1,348 flops on `core_clk`, 1 of 89 on `fabric_clk` | `make scan-shift`, 4b64990 |
| four-state run, no unknown control output after reset | none unknown | fail: Icarus does not elaborate the RTL; `ahb_hreadyout` X after fabric reset on an equivalent copy | `make four-state`, 383027b |
| cells | about 50,000 | 62,259 synthesized (LANES = 6) | runs/2026-12-20-trial-synthesis.rst, bbd1b29 |
| setup and hold at global route after the route stage's repair | no negative slack | setup -39.1 ps at SS, hold -8.5 ps at FF | runs/2026-12-20-clock-tree-and-global-route.rst, 4b64990 |
| setup and hold, both modes, SS/TT/FF, extracted | no negative slack | not run (no routed database) | |
| static IR drop | at most 2% per rail | not run | |
| DRC, LVS, antennas | clean | not run | |
| port budgets, Vt mix, clock skew | as the limits | not run | |

Closed: the RTL of every unit at full size (LANES = 6), the bench with its
twelve runs, coverage and mutants, placed timing at SS within the -45 ps
target, a global route without overflow, and the scan shift through every
chain.

Open:

* Detailed route stops with DRT-0255 at the patch queue's pin edge (design
  review row R21), so GDS, extraction, power, IR drop, DRC, LVS and the full
  sign-off run wait for it.
* The four-state check fails: Icarus does not elaborate the RTL, and the AHB
  slave's power-up flag has no reset.
* A fabric reset of 4 to 8 cycles that cuts a data phase can leave a stray
  ERROR on an idle bus (review row R18).
* Four mutants survive, each with its reason in `runs/README.rst`.
* The global placer does not repeat exactly at a fixed thread count here;
  two runs of one commit differed by up to 53 ps of WNS.
* The locked limits give `cells = 100000`, twice the planned 50,000 of the
  requirements (pending row `lock-cells`).

## Building and testing

The project needs these installed tools: the `signoff` command (the
project's sign-off), OpenROAD-flow-scripts at `$FLOW_HOME` with the ASAP7
platform, OpenROAD, Yosys with `read_slang`, Verilator and Python 3.

```
bash .ci/run          # the test command: sign-off on RTL and bench with mutants,
                      # the flow to placement, its floorplan check, and the early sign-off
make                  # synthesis, floorplan, macros, pins, taps, grid, placement
make cts route        # clock tree, then global and detailed route (route stops on a missed figure)
make groute           # global route and the crossbar-band overflow report
make check            # floorplan, pin, macro and scan-chain check on the placed database
make image            # the placed picture
make scan-shift       # shift through every scan chain of the placed netlist
make four-state       # four-state Icarus run: no unknown control output after reset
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
| `scripts/` | the ROM generator, the floorplan check, the scan-shift and four-state checks |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `doc/` | plan, interface specification, design review, integration notes |
| `runs/` | run table, run records and the layout picture |
