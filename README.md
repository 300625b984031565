# Ashfall-NPML

Ashfall-NPML is the sequence detector of one hard-disk read channel: a radix-4,
16-state data-dependent noise-predictive Viterbi detector that takes two 6-bit
equalized samples per cycle and hands out two decided bits per cycle at 800 MHz
(1.6 Gb/s). Each of the 16 hardened tiles (`npml_tile`) owns one trellis state,
its four branches' predictor sets and its one-cycle add-compare-select. The top
(`ashfall_npml`) holds sample distribution, a four-bank traceback, set load and
write-back over two SRAMs, an AXI4-Lite register file and a 256-bit through bus.
It is built on ASAP7 with our own Yosys and OpenROAD flow.

![Finished top level](runs/img/ashfall_npml_final9.png)

*The finished top (438.75 x 351.0 um, M6 and M7 shown): the 4 x 4 tile array,
the set SRAMs in the west strip and the decision SRAMs in the east strip. Run
top-route-9 after its four ECO rounds and SLVT stage; the routed tile of run
tile-route-6 is in `runs/img/npml_tile_route.png`.*

**Release 1.0 is commit `5507cb1`.** A fresh clone of it, built on an empty
folder with `make -k -j2 signoff`, gives SIGNOFF PASS at both levels (the top
31 groups, the tile 29) and passes every own check, and
`signoff run signoff/LEVEL.toml --release` then gives SIGNOFF PASS at both
levels (the top 31 groups, the tile 29, records within their bars).
From the clone to the last verdict took 2 h 40 min on this machine. The
release record, `runs/release-1.0.rst`, gives the verdicts, figures, wall
times and the SHA-256 sums of the GDS, netlist and SPEF of both levels.

The release build repeats the layouts signed off at `cdb4cba` as top-route-9
(rebuilt from synthesis) on tile-route-8: the final DEFs and netlists of both
levels are equal byte for byte, and so are the flat-timing and own-check
figures. The figures in the table below come from those runs, whose records
are in `runs/`.

The RTL changed after the first sign-off of both levels (`d792231`, top-route-8
on tile-route-7). Two bench runs showed faults of the AXI set window against
the interface's Resets and AXI4-Lite sections, and the register file now
holds set-window transfers while the set engine has a write waiting
(`fe4ce09`) and takes a transfer at its handshake only (`0a76681`). The
tile's RTL is unchanged, and its rebuild gave its views byte for byte.
Figures come from the runs and commits named in each row. The flow and
documents are those of the commit that carries this README.

## Targets and results

| target | specification | measured | run, commit |
|---|---|---|---|
| release | SIGNOFF PASS at both levels from a fresh clone, and under the release bars | PASS: `make -k -j2 signoff` and `--release` at both levels, own checks pass | release 1.0 at `5507cb1` (`runs/release-1.0.rst`) |
| throughput | 2 bits per cycle, no gap in a sector | 2.000 (`FIGURE bits_per_cycle`) | bench `workload`, top sign-off at `cdb4cba` |
| bit-exact against the model | every case | 12 model cases and 12 bench runs pass | bench group of the top's sign-off at `cdb4cba`; `make check-cases` in CI |
| coverage | 90% of lines and branches | tile 100% / 100%, top 98.8% / 97.3% | coverage group of the sign-off runs of tile-route-8 and top-route-9 |
| mutants | 26 of 30, 14 of 20 in control | top 30 of 30, 18 of 20 in control, survivors 96 and 97 proved equivalent (`make mutant-proofs`); tile 19 of 20 in control, survivor 103 proved equivalent at the top's ports by two proofs joined by an argued induction (see Open) | mutants group of the sign-off runs of top-route-9 (`cdb4cba`) and tile-route-8 |
| tile setup at SS, hold at FF | met at 800 MHz | +7.5 ps and +3.2 ps (sign-off) | tile-route-8, sign-off at `16b7cbc` |
| tile sign-off | SIGNOFF PASS | SIGNOFF PASS (28 groups pass, committed views equal the built ones, outline goal met; figures recorded in `runs/signoff.csv`, equal to tile-route-7's) | tile-route-8: full run at `16b7cbc`, 43 min at `-j 3`; tile-route-7 at `d792231` before |
| top sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 groups pass (DRC, LVS, slack, clocks, goals among them); setup +27.4 ps (SS), +69.7 (TT), +85.6 (FF), to registers and outputs; hold +13.3 ps (SS), +8.4 (TT), +5.0 (FF), on the tile views; clock-pin slew 45.2 ps at TT; figures recorded in `runs/signoff.csv` | top-route-9, full run at `cdb4cba` (29 min at `-j 12`) |
| cross-tile loop | meets setup at 800 MHz | flat timing: setup +46.6 ps (SS), +343.9 ps (TT), +503.1 ps (FF); hold +153.1 / +110.9 / +85.7 ps | flat timing of top-route-9 finished, at `cdb4cba` |
| setup and hold, whole design | met in func and shift, SS and FF | flat timing: setup +20.4 ps (SS), +69.7 ps (TT), +85.6 ps (FF); hold +13.2 ps (SS), +8.4 ps (TT), +0.8 ps (FF) | flat timing of top-route-9 finished, at `cdb4cba` |
| core-clock skew, all registers | at most 100 ps | 80.4 ps at SS, 79.7 ps at TT, 85.7 ps at FF (flat, with SPEF, 35,478 registers) | flat timing of top-route-9 finished, at `cdb4cba` |
| skew between tile clock pins | 30 ps | 17.4 ps at SS on extraction (356.9 to 374.3 ps) | top-route-9 finished, its extraction |
| static IR drop | 1% tile, 2% top | tile 0.07%, top 1.42% from the bumps of the specification (sign-off) | tile-route-8 and top-route-9 sign-off runs |
| power | no target; `workload` bench activity | tile 3.11 / 3.56 / 4.72 mW at SS / TT / FF; whole block 84.3 / 93.3 / 115.3 mW, of which the top's own cells 8.9 / 10.7 / 14.0 (SS and FF summed from the runs of each level at that corner) | tile-route-8 and top-route-9: full sign-off runs at TT, power group alone with `-D power_corner` at SS and FF |
| outline (die area) | tile at most 5,320 um2, top at most 154,100 um2 | tile 73.44 x 72.36 um (5,314.1 um2, core 5,003.9); top 438.75 x 351.0 um (154,001 um2, core 152,300); both goals pass | tile-route-8 and top-route-9 sign-off runs |
| tile views against flat timing | no target | setup through a tile output at most 13.6 ps easier on the views than flat at SS (pm_out; pm_obs 7.6, dec_out 10.0), against 27.9 ps before the views carried the clock transition; hold easier on the views in every class | `make view-compare` on top-route-4 finished (`fb8dcfa` scripts) |
| SLVT share | at most 28% of all cells | 6.6% of 426,433 cells (16 tiles and the top) | `make vt-design` on tile-route-8 and top-route-9 |
| routing | no violation, tiles M1-M5, top M1-M7 | 0 router violations at both levels; layer check passes | tile-route-8 and top-route-9 sign-off runs |
| DRC | no class of error beyond a stock block's | tile 0 (36 of 64 windows); top 0 (317 of 1,584 windows; the deck's stock markers 148,089), with the SRAM cells streamed empty | tile-route-8 and top-route-9 sign-off runs |
| scan | every chain shifts | 2 tile chains (1,042 and 1,043), 8 top chains (8,340 x 4, 706 x 3, 170) pass | `make scan-sim-LEVEL` on tile-route-8 and top-route-9 |
| four-state reset | no control output unknown | 0 unknown in 7,728 cycles | `make four-state` at `e093094` |
| tile starting utilization | 58% | 57.2% core, 67% routed | tile-route-3 `ebe7368` |
| die aspect, channels | 1.25, at most 12 um | 1.2500; 11.664 and 11.88 um | top floorplan `50de029` |
| cells | about 365,000 | 368,425 at synthesis (top 9,497 after the AXI fixes); 426,433 finished (16 tiles and the top, as the SLVT count takes them) | first synthesis `28fa0d8`, top-route-9 |

## What is closed and what is open

Closed: release 1.0 (`5507cb1`, a fresh clone's `make signoff` and the
release bars, SIGNOFF PASS at both levels), the sign-off of both levels
(SIGNOFF PASS at `cdb4cba`, top-route-9 on tile-route-8, and before the AXI
fixes at `d792231`), the two AXI set-window
faults, the proofs of the top's surviving mutants, the specification (`doc/plan.rst`, `doc/interface.rst`), the design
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
Top-route-6 still failed `clocks` (clock-pin slew at four registers, and the
spread of the port registers). A third round (`flow/top_eco3.tcl`) mended
both and left hold misses of up to 14.3 ps at scan inputs, and flat skew of
112.6 ps at SS, in top-route-7. The cause of both was traced on extraction:
the third round had repaired hold before its new clock nets had wires, and a
BUFx2 stage of the first round drove two slew buffers far apart with a
124 ps edge. A fourth round (`flow/top_eco4.tcl`) gives such a driver a
BUFx4 in place and repairs setup and hold on the third round's extraction (8
hold buffers, 18 nets rerouted). Its build, top-route-8, was signed off at
`d792231`. Top-route-9 rebuilt both levels on the AXI fixes: its first ECO
round stopped on a pin without access point (DRT-1231), and since `e093094`
a round takes the wires off that pin's net and routes again in a session of
its own. Its four rounds then left nothing for the fourth to mend, and the
build passed sign-off on its first run.

Open:

* IR drop is analysed with the TT power, and the SRAMs' power comes from
  their single typical view at every corner.
* Tile mutant 103 (stage 13's clock gate held open) survives the draw. It
  changes `pm_out` and `pm_obs` in a cycle without a step after reset (5
  cycles, `make mutant-counterexamples`), and is proved equivalent only in
  cycles that carry a step (k-induction, depth 8, `make mutant-proofs`). A
  second proof shows that the top reads those outputs only in such cycles
  (two tops, k-induction, depth 28, `make mutant-proofs` at `5ee4450`). The
  induction over cycles that joins the two proofs is argued, not proved
  (Mutant proofs, Mutant 103).

The top's control survivors of the draw at `16b7cbc`, 96 and 97, both change
only the next value of `entry_data`, and both are proved equivalent to the
design under the interface's AXI and reset rules (k-induction, depth 24, each
with a cover task; `make mutant-proofs`, see `formal/README.rst`). Their
predecessor in the draw before the AXI fixes led to the two faults that
`fe4ce09` and `0a76681` mend: a set read after an AXI reset overwrote the
entry and data of a set write still waiting in the engine, and a set write
was made from idle write channels while the AXI reset pin was low and the
domain not yet in reset. Bench runs `axi_reset_set_write` and
`axi_reset_dropped_write` failed on the RTL before each fix and pass now.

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
  clock). Each later round measures the one before it on extraction and
  mends what it finds. The fourth round's own edits (one resized clock
  buffer and 8 hold buffers) are measured only by sign-off and flat timing,
  which both pass on them.
* The ECO rounds after the second are aimed at the misses of this build
  (clock-pin slew, the port registers' spread, slow clock drivers). They are
  written as general rules, but a new build may leave misses of other kinds.
* `flow/eco.tcl` and `flow/top_eco3.tcl` still carry their own preparation
  steps inline; since `e093094` all rounds share the router runs and the fill
  and report tail of `flow/eco_steps.tcl`.
* An ECO round that gives up (a router error other than DRT-1231, or DRT-1231
  four times) keeps the database it read and the build goes on. Its status
  file says so, and only sign-off and flat timing judge the result.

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
of commit `5507cb1` with an empty HOME it passed in 28.3 minutes, run at the
lowest priority beside the release build's ECO rounds (`4bd286d` in 21.1
minutes in the same way, and `f074db5` in 16.6 minutes on an idle machine).
At `16b7cbc` the mutant draw of the top leaves two control survivors, 96
and 97, both in the logic of `entry_data` (see Open).

`make -k -j2 signoff` rebuilds both levels to GDS with their views, runs the
sign-off command on each (the tile's at `-j 3` beside the top's build, the
top's at `-j 12` after it) and the own checks (`own-checks`, in a make of
their own once both levels are finished). The release bars follow with
`signoff run signoff/LEVEL.toml --release -j N --out build/signoff/release_LEVEL`
at each level. Other
targets: `make views-LEVEL` (GDS, LEF, Liberty by corner, netlist, SPEF and
an SDC a mode under `build/LEVEL/views`; the small ones are committed in
`views/`, see `views/README.rst`), `make view-compare` (view against flat
slack by class of tile output), `make route-LEVEL`, `make finish-LEVEL`,
`make flat-timing`, `make scan-sim-LEVEL`, `make four-state`, `make
vt-design`, `make check-final-LEVEL`, `make check-final-broken`, `make
feed-points` and `make cases`. The top's stages after routing are extract,
eco (which also sets the clock again on extraction), a second round eco2 on
the first round's extraction, eco3 for clock-pin slew and the port
registers' spread, eco4 (stronger slow clock drivers, repair on eco3's
extraction), vt (SLVT on paths from the tiles' outputs) and finish. Each level runs at a fixed
thread count (`THREADS_npml_tile` = 8, `THREADS_ashfall_npml` = 12 from `16b7cbc`, 10 before), which its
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
