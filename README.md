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
top-route-3; the routed tile of run tile-route-6 is in
`runs/img/npml_tile_route.png`.*

The design is **not signed off**. The tile passes its sign-off run (SIGNOFF
PASS, run tile-route-6). The top has been through the sign-off command once,
on an older tile (run top-route-3), and its misses stand in `signoff/pending`.
The top's second pass (run top-route-4) is built on tile-route-6 with the
clock and view fixes that top-route-3 called for. It routed with no violation,
and flat timing was run on it before its ECO. Its ECO was stopped
unfinished, and it has had no sign-off run. Figures come from the runs and
commits named in each row, whose records are in `runs/`. The flow and
documents are those of the commit that carries this README.

## Targets and results

| target | specification | measured | run, commit |
|---|---|---|---|
| throughput | 2 bits per cycle, no gap in a sector | 2.000 (`FIGURE bits_per_cycle`) | bench `workload`, CI run at `b3218d5` |
| bit-exact against the model | every case | 12 model cases and 10 bench runs pass | `signoff --only bench`, CI run at `b3218d5` |
| coverage | 90% of lines and branches | tile 100% / 100%, top 98.6% / 97.2% | `signoff --only coverage`, CI run at `b3218d5` |
| mutants | 26 of 30, 14 of 20 in control | pass at both levels (100% and 95% at each) | `signoff` mutants, CI run at `b3218d5` |
| tile setup at SS, hold at FF | met at 800 MHz | +7.5 ps and +3.2 ps (sign-off) | tile-route-6 `7ac5b04` |
| tile sign-off | SIGNOFF PASS | SIGNOFF PASS (26 groups pass, figures recorded in `runs/signoff.csv`) | tile-route-6 `7ac5b04` |
| cross-tile loop | meets setup at 800 MHz | flat timing: +33.8 ps at SS, +499.7 ps at FF; hold +141.1 / +75.3 ps | top-route-4 `d0f2486`, before its ECO |
| setup and hold, whole design | met in func and shift, SS and FF | flat timing: setup -20.4 ps (SS), hold -18.5 ps (SS) and -5.3 ps (FF) | top-route-4 `d0f2486`, before its ECO |
| core-clock skew, all registers | at most 100 ps | 129.7 ps at SS (flat, with SPEF) | top-route-4 `d0f2486`, before its ECO |
| skew between tile clock pins | 30 ps | 15.1 ps on global routes (51.5 ps with one net a quadrant) | top-route-4 `d0f2486` |
| static IR drop | 1% tile, 2% top | tile 0.07%, top 1.56% from the bumps of the specification (sign-off) | tile-route-6 `7ac5b04`, top-route-3 `28e9d00` |
| SLVT share | at most 28% of all cells | 5.5% of 424,824 logic cells (16 tiles and the top) | tile-route-3 `ebe7368`, top-route-3 `28e9d00` |
| routing | no violation, tiles M1-M5, top M1-M7 | 0 router violations at both levels; layer check passes | tile-route-6 `7ac5b04`, top-route-3 `28e9d00` |
| DRC | no class of error beyond a stock block's | tile 0; top 136 M4 spacing markers beside the set SRAMs' pins | tile-route-6 `7ac5b04`, top-route-3 `28e9d00` |
| scan | every chain shifts | 2 tile chains (1,042 and 1,043), 8 top chains (8,340 x 4, 706 x 3, 170) pass | tile-route-6 `7ac5b04`, top-route-3 `28e9d00` |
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

RTL freeze is declared: the RTL is frozen at its state of commit `cafccf2`,
and an RTL change from here on needs a reason from a report, a review or a
failing test (`runs/runs.rst`). The second review's cases S1 to S5 each have a
directed check that passes on the design and fails with the case's fix removed
(`doc/design_review.rst`).

Open:

* The top's second pass (top-route-4) has no sign-off run yet. Its routed
  database met setup by 1.5 ps and missed hold by 18.5 ps at SS on its
  extraction (core clock into the AXI registers); its ECO, which now counts
  the nets that repair split, inserted 17 hold buffers and was stopped while
  rerouting their 36 nets, unfinished.
* Flat timing of top-route-4 before its ECO: the loop meets (+33.8 ps at SS),
  but setup misses by 20.4 ps at SS from tile 12's `pm_obs` into the
  best-state search, which the top's own timing on the tile's views read as
  met, and hold misses by 5.3 ps at FF. Skew over all registers is 129.7 ps
  against 100 ps: the top's register tree reaches its through-bus stage at
  458 ps and the tiles' flops run to 598 ps.
* The tile's timing views had setup and hold constraints without the 5%
  derate (38 ps easier than the tile's own paths on `pm_in` at SS). That is
  why top-route-3 met the loop on the views and missed it on flat timing. The
  views now carry the derated constraints. The outputs' delays rely on the
  top's derate, which the `pm_obs` miss above calls into question.
* The sign-off figures of top-route-3 stand in `signoff/pending` until the
  second pass is judged: hold -30.4 ps at SS, one clock-pin slew, the older
  tile's scan enable slew and 136 M4 spacing markers beside the set SRAMs'
  pins. Top-route-4 has 16 nm M4 keep-outs along the SRAM edges for the
  latter, not yet checked by the DRC deck.
* `runs/signoff.csv` holds the tile's figures (run tile-route-6, recorded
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
of commit `b3218d5` with an empty HOME it passed in 32.1 minutes, on a machine
that was also routing the top and signing off the tile; on an idle machine
`f074db5` took 16.6 minutes.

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
