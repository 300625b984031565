# Ashfall-NPML

Ashfall-NPML is the sequence detector of one hard-disk read channel: a radix-4,
16-state data-dependent noise-predictive Viterbi detector that takes two 6-bit
equalized samples per cycle and hands out two decided bits per cycle at 800 MHz
(1.6 Gb/s). Each of the 16 hardened tiles (`npml_tile`) owns one trellis state,
its four branches' predictor sets and its one-cycle add-compare-select. The top
(`ashfall_npml`) holds sample distribution, a four-bank traceback, set load and
write-back over two SRAMs, an AXI4-Lite register file and a 256-bit through bus.
It is built on ASAP7 with our own Yosys and OpenROAD flow.

![Finished top level](runs/img/ashfall_npml_final6.png)

*The finished top (438.75 x 351.0 um, M6 and M7 shown): the 4 x 4 tile array,
the set SRAMs in the west strip and the decision SRAMs in the east strip. Run
top-route-6 after its ECO rounds and SLVT stage; the routed tile of run
tile-route-6 is in `runs/img/npml_tile_route.png`.*

The design is **not signed off**. The tile is: its full sign-off run gives
SIGNOFF PASS (run tile-route-7, at commit `b2b5cb7`, whose routed database is
tile-route-6's). The top's full run on top-route-6 (at `4134853`) passes 29
groups, DRC and the outline goal among them, and fails one, `clocks`: four
registers see up to 199.8 ps of clock slew at TT (limit 60), and the latest
register on a port path lies 65.4 ps after the mean of those registers
(limit 62.5). Flat timing of top-route-6 meets setup, hold, the cross-tile
loop and the skew limit at SS, TT and FF. A third ECO round for the two clock
misses gave top-route-7, which passes `clocks` in a partial run and misses
hold by up to 14.3 ps at scan inputs and flat skew by 12.6 ps (see Open); the build in `build/` and
the committed views are top-route-7's. Figures come from the runs and
commits named in each row, whose records are in `runs/`. The flow and
documents are those of the commit that carries this README.

## Targets and results

| target | specification | measured | run, commit |
|---|---|---|---|
| throughput | 2 bits per cycle, no gap in a sector | 2.000 (`FIGURE bits_per_cycle`) | bench `workload`, CI run at `996ed6a` |
| bit-exact against the model | every case | 12 model cases and 10 bench runs pass | `signoff --only bench`, CI run at `996ed6a` |
| coverage | 90% of lines and branches | tile 100% / 100%, top 98.6% / 97.2% | `signoff --only coverage`, CI run at `996ed6a` |
| mutants | 26 of 30, 14 of 20 in control | pass at both levels (100% and 95% at each) | `signoff` mutants, CI run at `996ed6a` |
| tile setup at SS, hold at FF | met at 800 MHz | +7.5 ps and +3.2 ps (sign-off) | tile-route-7 `b2b5cb7` (as tile-route-6) |
| tile sign-off | SIGNOFF PASS | SIGNOFF PASS (28 groups pass, committed views equal the built ones, outline goal met; figures recorded in `runs/signoff.csv`); with `--release`, SIGNOFF PASS (29 groups, record within its bars) | tile-route-7: full run at `b2b5cb7`, `--release` at `e475453` |
| top sign-off | SIGNOFF PASS | top-route-6, full run: SIGNOFF FAIL, 29 groups pass (DRC, LVS, slack, goals among them), `clocks` fails (clock-pin slew at TT 199.8 ps at 4 registers against 60; port-register spread 65.4 ps against 62.5); setup +6.8 ps (SS), hold +4.6 ps (FF) on the tile views; figures recorded in `runs/signoff.csv`. Top-route-7, partial run: `clocks` passes, hold -14.3 ps (SS) at scan inputs | top-route-6 at `4134853`; top-route-7 at `788aa6a` |
| cross-tile loop | meets setup at 800 MHz | flat timing: setup +33.9 ps (SS), +347.0 ps (TT), +518.6 ps (FF); hold +158.7 / +115.7 / +89.7 ps | flat timing of top-route-6 finished, at `4134853` |
| setup and hold, whole design | met in func and shift, SS and FF | flat timing: setup +6.8 ps (SS), +78.1 ps (TT), +94.7 ps (FF); hold +5.1 ps (SS), +6.3 ps (TT), +4.5 ps (FF) | flat timing of top-route-6 finished, at `4134853` |
| core-clock skew, all registers | at most 100 ps | 88.6 ps at SS, 92.3 ps at TT, 93.0 ps at FF (flat, with SPEF) | flat timing of top-route-6 finished, at `4134853` |
| skew between tile clock pins | 30 ps | 16.2 ps at SS on extraction (347.6 to 363.8 ps) | top-route-6 `4134853`, finished |
| static IR drop | 1% tile, 2% top | tile 0.07%, top 1.45% from the bumps of the specification (sign-off) | tile-route-7 `b2b5cb7`, top-route-6 `4134853` |
| power | no target; TT, `workload` bench activity | tile 3.56 mW; top 93.5 mW, of which 82.7 mW in the sixteen tiles and six SRAMs | tile-route-7 `b2b5cb7`, top-route-6 `4134853` (sign-off) |
| outline (die area) | tile at most 5,320 um2, top at most 154,100 um2 | tile 73.44 x 72.36 um (5,314.1 um2, core 5,003.9); top 438.75 x 351.0 um (154,001 um2, core 152,300); both goals pass | tile-route-7 `b2b5cb7`, top-route-6 `4134853` |
| tile views against flat timing | no target | setup through a tile output at most 13.6 ps easier on the views than flat at SS (pm_out; pm_obs 7.6, dec_out 10.0), against 27.9 ps before the views carried the clock transition; hold easier on the views in every class | `make view-compare` on top-route-4 finished (`fb8dcfa` scripts) |
| SLVT share | at most 28% of all cells | 6.5% of 427,042 cells (16 tiles and the top) | `make vt-design` on tile-route-7 and top-route-6 |
| routing | no violation, tiles M1-M5, top M1-M7 | 0 router violations at both levels; layer check passes | tile-route-7 `b2b5cb7`, top-route-6 `4134853` |
| DRC | no class of error beyond a stock block's | tile 0 (36 of 64 windows); top 0 (317 of 1,584 windows; the deck's stock markers 149,181), with the SRAM cells streamed empty | tile-route-7 `b2b5cb7`, top-route-6 `4134853` |
| scan | every chain shifts | 2 tile chains (1,042 and 1,043), 8 top chains (8,340 x 4, 706 x 3, 170) pass | `make own-checks` on tile-route-7 and top-route-6 |
| four-state reset | no control output unknown | 0 unknown in 7,728 cycles | `make own-checks` at `4134853` |
| tile starting utilization | 58% | 57.2% core, 67% routed | tile-route-3 `ebe7368` |
| die aspect, channels | 1.25, at most 12 um | 1.2500; 11.664 and 11.88 um | top floorplan `50de029` |
| cells | about 365,000 | 368,370 at synthesis; 427,042 finished (16 tiles and the top, as the SLVT count takes them) | first synthesis `28fa0d8`, top-route-6 `4134853` |

## What is closed and what is open

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`), the design
review table, the NumPy model and its cases, the RTL of both levels, the
testbench with 90% coverage at both levels (in CI), the constraints of both
modes, the flow of both levels from synthesis to GDS with an ECO stage, the
tile's views by corner, the top's own H-tree with its clock set again on
extraction in the ECO, and the project's own checks: scan shift simulation,
four-state reset simulation, flat timing and skew, the SLVT share and the
floorplan and final checks. Each of these checks has a target that shows it
fail on a bad input (`scan-sim-broken`, `four-state-broken`,
`flat-timing-broken`, `check-final-broken`, and a low limit for the SLVT
share).

RTL freeze is declared: the RTL is frozen at its state of commit `cafccf2`,
and an RTL change from here on needs a reason from a report, a review or a
failing test (`runs/runs.rst`). The second review's cases S1 to S5 each have a
directed check that passes on the design and fails with the case's fix removed
(`doc/design_review.rst`).

Top-route-4 (`runs/top-routing.rst`) closed what top-route-3 left open: the
cross-tile loop, hold into the AXI registers, the clock-pin slew, the tile's
scan enable slew and the whole-design skew. Its ECO sets the clock once more
on the extracted routing, since global-route estimates read the register tree
88 ps late, and a stage after it puts SLVT cells on paths from tile outputs
that the tile's views read early. Top-route-6 closed the top's DRC (the
stream now leaves the SRAM cells empty), the outline goal, and the flat
setup, hold and skew misses of top-route-5, whose ECO had rerouted the
branch nets above its new clock stages. Its ECO now places stages behind
the leaf buffers and measures them again on extraction in a second round.

Open:

* The top is not signed off. Its full run on top-route-6 fails `clocks`
  alone (see the table). A third ECO round for those two misses
  (`flow/top_eco3.tcl`, commit `e475453`) buffers each register with a slow
  clock edge and moves the earliest port registers later, so that their
  mean rises. Its build, top-route-7, passes `clocks` (16 of 16) and misses
  hold at scan inputs: -14.3 ps at SS, -12.8 ps at TT and -13.0 ps at FF
  (`lo_set_in[5]` and `u_thru_bus.south_data[72]`), in the partial run of
  `clocks,slack,electrical,rebuilt,corners,parasitics,sdc` at `788aa6a` and
  in flat timing. Flat timing also reads the skew at 112.6 ps at SS
  against 100: `lo_set_in[5]` now arrives at 654.1 ps, since its new slew
  buffer still takes the slow edge of the long branch net at its input, and
  the round repaired hold before its new nets were extracted. That register
  needs a clock from a leaf near it rather than a buffer of its own; then a
  hold repair on extraction, and a full run of both levels on one commit
  with `--record` (`runs/top-routing.rst`, `signoff/pending`).
* The two surviving control mutants are not equivalent (`formal/`, `make
  mutant-proofs`, which fails as it must; `make mutant-counterexamples`).
  Top mutant 96 (`rtl/axi_regs.sv`, `entry_data` loaded outside WRITE_TAKE)
  differs at the set SRAM's write data 54 cycles after reset under the
  interface's AXI and reset rules (ABC `bmc3`, 16.5 min), and is proved
  equivalent only with both resets at the start (k-induction, depth 24).
  The counterexample shows a fault of the design itself, with or without the
  mutant: a read after an AXI reset overwrites the entry and data that the set
  engine holds for a write waiting behind a set load, so that write is lost
  and the next entry gets 0, against the interface's Resets and Set window
  sections. The RTL here is unchanged. The branch `set-write-after-axi-reset`
  holds the change (the AXI side takes no set-window transfer while the
  engine still has a write waiting) and a bench run, `axi_reset_set_write`,
  that fails on this RTL (2 errors) and passes on that branch, where
  `axi_reset` and `axi_collide` pass too. It needs the top rebuilt from
  synthesis and is not merged. On the branch, that run no longer tells
  mutant 96 from the design, and the mutant's `pin_search` case still does.
  Tile mutant 103 (stage 13's clock gate held open) changes `pm_out` and
  `pm_obs` in a cycle without a step after reset (5 cycles), and is proved
  equivalent only in cycles that carry a step (depth 8); that the top
  ignores those outputs in such cycles is argued, not proved.
* Release 1.0 is not made. A fresh build of both levels with sign-off does
  not yet fit in six hours on this machine: the top's build from synthesis
  took 3.3 hours in top-route-5 (93.5 minutes of routing), and its two ECO
  rounds took 1.9 hours in top-route-6, at 10 threads.

Weaknesses that the own checks and the flow leave:

* The scan simulation is zero-delay and two-state, and pulses both clocks
  from one source; the four-state run drives idle inputs only.
* Flat timing grounds the coupling between the top's wires and the tiles'
  nets, since each level is extracted alone, and uses one set of extraction
  rules for both corners.
* A tile's timing view carries one clock transition for all sixteen tiles
  (the mean that the top's tree delivers, 78.6 ps at SS), while the pins see
  58.5 to 111.2 ps. On top-route-4, setup through a tile output then read at
  most 13.6 ps easier on the views than flat at SS, and the SLVT stage keeps
  15 ps on such paths. The views hold one clock-to-output arc per output,
  from the late analysis, so hold on paths from the tiles reads easier on the
  views in every class (by up to 42.4 ps on `pm_out` and 26.5 ps on `dec_out`
  at SS, pin by pin). Neither the top's own hold repair nor the sign-off
  command, which times the top on these views, bounds that hold; flat timing
  does, and meets it (worst +26.7 ps on `dec_out` at FF, top-route-4).
* The ECO's first round counts its clock stages on the edited netlist, whose
  new nets are not extracted, and a stage ahead of a single register on a
  branch net still reroutes that branch (top-route-6: 29 ps off one leaf's
  clock). The second round measures the result on extraction and mends it,
  and nothing measures the second round's own edits before sign-off and flat
  timing do.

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
of commit `5bbc8a6` with an empty HOME it passed in 31.1 minutes, beside a
layout run and two sign-off runs (`f2e740e` took 31.8); on an idle machine
`f074db5` took 16.6 minutes. Later commits change views, records and
documents only.

`make -k signoff` rebuilds both levels to GDS with their views, runs the
sign-off command on each and then the own checks (`own-checks`). Other
targets: `make views-LEVEL` (GDS, LEF, Liberty by corner, netlist, SPEF and
an SDC a mode under `build/LEVEL/views`; the small ones are committed in
`views/`, see `views/README.rst`), `make view-compare` (view against flat
slack by class of tile output), `make route-LEVEL`, `make finish-LEVEL`,
`make flat-timing`, `make scan-sim-LEVEL`, `make four-state`, `make
vt-design`, `make check-final-LEVEL`, `make check-final-broken`, `make
feed-points` and `make cases`. The top's stages after routing are extract,
eco (which also sets the clock again on extraction), a second round eco2 on
the first round's extraction, eco3 for clock-pin slew and the port
registers' spread, vt (SLVT on paths from the tiles' outputs) and finish. Each level runs at a fixed
thread count (`THREADS_npml_tile` = 8, `THREADS_ashfall_npml` = 10), which its
stamps record. Results go to `build/`.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | plan (the specification), interface, design review, integration notes |
| `views/` | hand-off views of both levels (generated, compared at sign-off) |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | testbench, four-state bench and SRAM simulation models |
| `model/` | NumPy reference model, case generator, case check, self-test |
| `tests/cases/` | generated test cases (by `model/gen_cases.py`) |
| `constraints/` | SDC by level and mode |
| `flow/` | Yosys and OpenROAD scripts by stage, make rules |
| `scripts/` | own checks: floorplan, SLVT share, scan shift, four-state, flat timing and skew, views against flat timing; supply bumps, pin tables, layout picture |
| `signoff/` | sign-off configuration, the locked limits, the supply bumps (generated) and the pending list (sign-off groups and own checks that miss) |
| `designs/` | design descriptions for sign-off |
| `runs/` | run table, run records and pictures |
