# Ashfall-NPML

Ashfall-NPML is the sequence detector of one hard-disk read channel: a radix-4,
16-state data-dependent noise-predictive Viterbi detector that takes two 6-bit
equalized samples per cycle and hands out two decided bits per cycle at 800 MHz
(1.6 Gb/s). Each of the 16 hardened tiles (`npml_tile`) owns one trellis state,
its four branches' predictor sets and its one-cycle add-compare-select. The top
(`ashfall_npml`) holds sample distribution, a four-bank traceback, set load and
write-back over two SRAMs, an AXI4-Lite register file and a 256-bit through bus.
It is built on ASAP7 with our own Yosys and OpenROAD flow.

![Routed top level](runs/img/ashfall_npml_route.png)

*The routed top (438.75 x 351.0 um, M6 and M7 shown): the 4 x 4 tile array,
the set SRAMs in the west strip and the decision SRAMs in the east strip. Run
top-route-3; the routed tile of run tile-route-3 is in
`runs/img/npml_tile_route.png`.*

The design is **not signed off**. Both levels have been taken to GDS once and
judged by the sign-off command; the misses are listed in `signoff/pending` and
below. Figures come from the runs and commits named in each row, whose
records are in `runs/`. The figures of top-route-3 come from its finishing
stage as run again at `008fb76`, which renames nets that shared an instance's
name; its DRC is from the run before. The flow and documents are those of the
commit that carries this README.

## Targets and results

| target | specification | measured | run, commit |
|---|---|---|---|
| throughput | 2 bits per cycle, no gap in a sector | 2.000 (`FIGURE bits_per_cycle`) | bench `workload`, CI run at `f074db5` |
| bit-exact against the model | every case | 12 model cases and 10 bench runs pass | `signoff --only bench`, CI run at `f074db5` |
| coverage | 90% of lines and branches | tile 100% / 100%, top 98.6% / 97.2% | `signoff --only coverage`, CI run at `b3218d5` |
| mutants | 26 of 30, 14 of 20 in control | pass at both levels (tile 100% and 95%) | `signoff` mutants, CI run at `f074db5` |
| tile setup at SS, hold at FF | met at 800 MHz | +7.5 ps and +3.2 ps (sign-off) | tile-route-6 `7ac5b04` |
| tile sign-off | SIGNOFF PASS | SIGNOFF PASS (26 groups pass, figures recorded in `runs/signoff.csv`) | tile-route-6 `7ac5b04` |
| cross-tile loop | meets setup at 800 MHz | flat timing: -29.7 ps at SS, +474.7 ps at FF; hold +111.6 / +51.3 ps | top-route-3 `28e9d00` |
| setup and hold, whole design | met in func and shift, SS and FF | flat timing: setup -29.7 ps (SS), hold -30.4 ps (SS) and -1.6 ps (FF) | top-route-3 `28e9d00` |
| core-clock skew, all registers | at most 100 ps | 119.7 ps at SS, 77.4 ps at FF (flat, with SPEF) | top-route-3 `28e9d00` |
| skew between tile clock pins | 30 ps | 2.4 ps (H-tree, placement parasitics) | top-route-3 `28e9d00` |
| static IR drop | 1% tile, 2% top | tile 0.07%, top 1.56% from the bumps of the specification (sign-off) | tile-route-4 `1eeb93f`, top-route-3 `28e9d00` |
| SLVT share | at most 28% of all cells | 5.5% of 424,824 logic cells (16 tiles and the top) | tile-route-3 `ebe7368`, top-route-3 `28e9d00` |
| routing | no violation, tiles M1-M5, top M1-M7 | 0 router violations at both levels; layer check passes | tile-route-3 `ebe7368` and 4 `1eeb93f`, top-route-3 `28e9d00` |
| DRC | no class of error beyond a stock block's | tile 0; top 136 M4 spacing markers beside the set SRAMs' pins | tile-route-4 `1eeb93f`, top-route-3 `28e9d00` |
| scan | every chain shifts | 2 tile chains (1,042 and 1,043), 8 top chains (8,340 x 4, 706 x 3, 170) pass | tile-route-3 `ebe7368`, top-route-3 `28e9d00` |
| four-state reset | no control output unknown | 0 unknown in 7,728 cycles | `make four-state`, `ed45991` |
| tile starting utilization | 58% | 57.2% core, 67% routed | tile-route-3 `ebe7368` |
| die aspect, channels | 1.25, at most 12 um | 1.2500; 11.664 and 11.88 um | top floorplan `50de029` |
| cells | about 365,000 | 368,370 at synthesis; 424,824 logic cells routed | first synthesis `28fa0d8`, top-route-3 `28e9d00` |

## What is closed and what is open

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`), the design
review table, the NumPy model and its cases, the RTL of both levels, the
testbench with 90% coverage at both levels (in CI), the constraints of both
modes, the flow of both levels from synthesis to GDS with an ECO stage, the
tile's views by corner, the top's own H-tree, and the project's own checks:
scan shift simulation, four-state reset simulation, flat timing and skew, the
SLVT share and the floorplan check. Each of these checks has a target that
shows it fail on a bad input (`scan-sim-broken`, `four-state-broken`,
`flat-timing-broken`, and a low limit for the SLVT share).

Open:

* The cross-tile loop misses by 29.7 ps at SS on flat timing (tile 14 to
  tile 9), and the whole design misses hold by 30.4 ps at SS. The skew over all
  registers is 119.7 ps against 100 ps. The top's tree was balanced on
  placement parasitics, which overstated the H-tree; see
  `runs/top-routing.rst`.
* The top of this pass was built on tile-route-3, whose sign-off run missed
  setup by 1.2 ps and had the scan enable and port buffer misses that the flow
  has fixed since. The top has not yet been rebuilt on the current tile.
* The top's full sign-off run fails on hold (-30.4 ps at SS, clock to AXI
  clock), one clock-pin slew, the older tile's scan enable slew, 136 M4
  spacing markers where routes leave the mirrored set SRAMs' pins, and the
  tile's own result. Every open row is in `signoff/pending`.
* RTL freeze is not declared: the loop and the `pm_obs` copy may call for an
  RTL change, so the freeze waits for the next pass.
* `runs/signoff.csv` holds the tile's figures (run tile-route-5, recorded
  with `--record`); the top's are not recorded yet.

Weaknesses that the own checks leave: the scan simulation is zero-delay and
two-state, and pulses both clocks from one source; the four-state run drives
idle inputs only; flat timing grounds the coupling between the top's wires and
the tiles' nets, since each level is extracted alone, and uses one set of
extraction rules for both corners.

## Tools

The project needs the `signoff` command (sign-off checks; only `SIGNOFF PASS`
is signed off), Yosys 0.69 with `read_slang`, OpenROAD 26Q2 with OpenSTA,
Verilator 5, Icarus Verilog 13, KLayout with its Python module, Python 3 with
NumPy, and the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME/platforms/asap7`.

## Use

The test command is `make ci`, which `.ci/run` calls after installing what it
needs. It checks the model cases against a fresh generation, runs the model's
self-test and the four-state reset simulation, runs `signoff` with lock,
design, bench, coverage and mutants at both levels, takes the tile through
global placement, checks the floorplans of the tile and of the top, runs
`signoff --early` on both levels and counts the SLVT share. On a clean clone
of commit `f074db5` with an empty HOME it passed in 16.6 minutes.

`make -k signoff` rebuilds both levels to GDS with their views, runs the
sign-off command on each and then the own checks (`own-checks`). Other
targets: `make views-LEVEL` (GDS, LEF, Liberty by corner, netlist, SPEF and
SDC under `build/LEVEL/views`), `make route-LEVEL`, `make finish-LEVEL`,
`make flat-timing`, `make scan-sim-LEVEL`, `make four-state`, `make
vt-design`, `make feed-points` and `make cases`. Each level runs at a fixed
thread count (`THREADS_npml_tile` = 8, `THREADS_ashfall_npml` = 6), which its
stamps record. Results go to `build/`.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | plan (the specification), interface, design review |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | testbench, four-state bench and SRAM simulation models |
| `model/` | NumPy reference model, case generator, case check, self-test |
| `tests/cases/` | generated test cases (by `model/gen_cases.py`) |
| `constraints/` | SDC by level and mode |
| `flow/` | Yosys and OpenROAD scripts by stage, make rules |
| `scripts/` | own checks: floorplan, SLVT share, scan shift, four-state, flat timing and skew, supply bumps, layout picture |
| `signoff/` | sign-off configuration, the locked limits, the supply bumps (generated) and the pending list |
| `designs/` | design descriptions for sign-off |
| `runs/` | run table, run records and pictures |
