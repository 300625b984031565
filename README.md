# Ashfall-NPML

Ashfall-NPML is the sequence detector of one hard-disk read channel: a radix-4,
16-state data-dependent noise-predictive Viterbi detector that takes two 6-bit
equalized samples per cycle and hands out two decided bits per cycle at 800 MHz
(1.6 Gb/s). Each of the 16 hardened tiles (`npml_tile`) owns one trellis state,
its four branches' predictor sets and its one-cycle add-compare-select. The top
(`ashfall_npml`) holds sample distribution, a four-bank traceback, set load and
write-back over two SRAMs, an AXI4-Lite register file and a 256-bit through bus.
It is built on ASAP7 with our own Yosys and OpenROAD flow.

![Finished top level, compact-6](runs/img/ashfall_npml_compact6.png)

*The finished top of compact-6, main's build (403.22 x 322.65 um, M6 and M7
shown): the 4 x 4 array of 83.16 x 64.80 um tiles, the set SRAMs stacked at
the west core edge and the decision SRAMs at the east. Release 1.1's top is
in `runs/img/ashfall_npml_compact2.png`.*

**Main is signed off at both levels.** Its build, compact-6
(`runs/compact-6.rst`), carries the RTL of `5411667`. It was made from
synthesis at both levels in a fresh checkout with `build/` on an empty
folder, by `make -k -j2 views-ashfall_npml signoff-npml_tile
SIGNOFF_FLAGS=--record` at `eee89e6`; the top's stages, stopped in their
fifth ECO round, were finished by `make -k -j2 views-ashfall_npml` at
`54fbb47`, which kept every stage whose inputs' content was unchanged. The
tile gave SIGNOFF PASS at `eee89e6` (28 groups, figures recorded and equal
to compact-5's; its views equal compact-5's byte for byte). With the top's
views committed, `signoff run signoff/ashfall_npml.toml --record` gave
SIGNOFF PASS for the top at `867df9d` (30 groups, figures recorded), and
`make own-checks-run` passed every own check on the finished databases.
`signoff run signoff/LEVEL.toml --release` then gave SIGNOFF PASS at both
levels at `6c90c9e` (tile 29 groups, top 31). No stage input has changed
since. The figures below come from compact-6 unless a row names another
run.

Main carries release 1.2's physical design: spare cells in the base layers of
both levels (20 clusters of 13 cells in a tile, 25 at the top), a tile of
83.16 x 64.80 um (5,388.8 um2), a die of 403.22 x 322.65 um (130,098 um2),
tile timing views read at each tile's own transitions with an output's last
buffer at its port, M8 straps at 5.4 um, an H-tree with a repeater between
its feeder and root, and fifth and sixth ECO rounds at the top. Its RTL is
that of `5411667`: release 1.0's RTL with three repairs of the set engine and
the AXI port. A sector start in the cycle in which a load ends does not swap
in a set that a waiting request or set write replaces. A set-window read left
in the core by an AXI reset does not answer the next set-window access. A
set-window access that the core served before a core reset is answered OKAY,
and one answered SLVERR has had no effect. No release has been named since
release 1.1, and no release record was written for main.

**Release 1.1 is commit `ac21ca0`** (`runs/release-1.1.rst`): release 1.0's
RTL in the compact outline, a 398.25 x 318.60 um die (126,882 um2) on tiles
of 82.08 x 64.80 um, signed off at both levels from a fresh clone and under
the release bars.

**Release 1.0 is commit `5507cb1`** (`runs/release-1.0.rst`): the same RTL in
square tiles of 73.44 x 72.36 um and a 438.75 x 351.0 um die, whose area
misses the top's present outline goal of 132,100 um2. Each release is rebuilt
from its own commit with the Use of its own README, and its figures in
`runs/signoff.csv` stand under its own names.

The flow and documents are those of the commit that carries this README.

## Targets and results

| target | specification | measured | run, commit |
|---|---|---|---|
| sign-off | SIGNOFF PASS at both levels from a fresh checkout, own checks pass | SIGNOFF PASS: tile 28 groups, top 30, both with `--record`; own checks pass; `--release` passes at both levels (tile 29 groups, top 31) | compact-6: tile at `eee89e6`, top at `867df9d`, `--release` at `6c90c9e` |
| throughput | 2 bits per cycle, no gap in a sector | 2.000 (`FIGURE bits_per_cycle`) | bench `workload` in the top's sign-off at `867df9d` |
| bit-exact against the model | every case | 12 model cases and 12 bench runs pass | bench group of both sign-off runs of compact-6; `make check-cases` in CI |
| coverage | 90% of lines and branches | tile 100% / 100%, top 99.6% / 98.3% | coverage group of both sign-off runs of compact-6 |
| mutants | 26 of 30, 14 of 20 in control | top 30 of 30, 18 of 20 in control, survivors 97 and 98 proved equivalent (`make mutant-proofs`, rerun at `eee89e6`); tile 30 of 30, 19 of 20 in control, survivor 103 proved equivalent at the top's ports by two proofs joined by an argued induction (see Open) | mutants group of both sign-off runs of compact-6; the four proof targets at `eee89e6` (19 tasks as `formal/README.rst` gives them, 521 s), whose RTL is main's |
| tile setup at SS, hold at FF | met at 800 MHz | +16.8 ps and +6.7 ps (sign-off) | tile-compact-6 at `eee89e6`, equal to tile-compact-5 |
| top sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 groups (DRC, LVS, slack, clocks, IR, goals among them); setup +37.2 ps (SS), +69.9 (TT), +70.8 (FF), to registers and outputs; hold +14.5 ps (SS), +9.8 (TT), +5.1 (FF), on the tile views; clock-pin slew 36.6 ps at TT (at most 60); port-register spread 38.5 ps at SS (at most 62.5); figures recorded in `runs/signoff.csv` | compact-6, sign-off at `867df9d` (`-j 12`) |
| cross-tile loop | meets setup at 800 MHz | flat timing: setup +54.0 ps (SS), +340.1 ps (TT), +500.1 ps (FF); hold +187.7 / +139.0 / +108.4 ps | flat timing of compact-6 |
| setup and hold, whole design | met in func and shift, SS and FF | flat timing: setup +25.7 ps (SS), +69.9 ps (TT), +70.8 ps (FF); hold +14.5 ps (SS), +9.8 ps (TT), +2.6 ps (FF); shift setup at least 3,813.1 ps | flat timing of compact-6 |
| core-clock skew, all registers | at most 100 ps | 69.1 ps at SS, 59.2 ps at TT, 61.9 ps at FF (flat, with SPEF) | flat timing of compact-6 |
| skew between tile clock pins | 30 ps | 16.2 ps at SS (372.6 to 388.8 ps), 16.3 ps at TT, 18.8 ps at FF, on extraction | `make clock-pins` on compact-6 |
| static IR drop | 1% tile, 2% top | tile 0.061%; top 1.032% (VDD) and 1.706% (VSS) at TT from the bumps of the specification (sign-off); at FF power 0.858% (VDD) and 1.413% (VSS) of 0.77 V; at SS power 1.270% (VDD) and 2.104% (VSS, 13.3 mV of 0.63 V), over the top's share (see Open); the tiles at their TT power in each | sign-off runs of compact-6; SS and FF: power and IR groups alone with `-D power_corner` |
| power | no target; `workload` bench activity | tile 3.17 / 3.64 / 4.83 mW at SS / TT / FF; whole block 85.6 / 95.0 / 117.5 mW, of which the top's own cells 9.2 / 11.1 / 14.5 (SS and FF summed from the runs of each level at that corner) | sign-off runs at TT, power group alone with `-D power_corner` at SS and FF, on compact-6 |
| outline (die area) | tile at most 5,390 um2, top at most 132,100 um2 | tile 83.16 x 64.80 um (5,388.8 um2, core 5,073.8); top 403.22 x 322.65 um (130,098 um2, core 128,535); both goals pass | sign-off runs of compact-6 |
| tile views against flat timing | no target | no class of tile output more than 5.2 ps easier on the views than flat, at SS, TT or FF, setup or hold (`pm_out` setup 4.1 / 4.8 / 5.2 ps, hold 4.9 / 4.0 / 3.2; `set_out` setup 3.4 / 3.2 / 3.8) | `make view-compare` on compact-6 |
| SLVT share | at most 28% of all cells | 6.2% of 436,635 cells (16 tiles and the top) | `make vt-design` on compact-6 |
| routing | no violation, tiles M1-M5, top M1-M7 | 0 router violations at both levels; layer check passes | sign-off runs of compact-6 |
| DRC | no class of error beyond a stock block's | tile 0 (36 of 63 windows); top 0 (271 of 1,353 windows; the deck's stock markers 212,020), with the SRAM cells streamed empty | sign-off runs of compact-6 |
| scan | every chain shifts | 2 tile chains (1,042 and 1,043), 8 top chains (8,340 x 4, 706 x 3, 170) pass | `make scan-sim-LEVEL` on compact-6 |
| four-state reset | no control output unknown | 0 unknown in 7,728 cycles | `make four-state` in `make own-checks-run` on compact-6 and in CI on a clean clone of `eee89e6` |
| tile starting utilization | 58% | 58.4% of 5,074 um2 with scan flops (floorplan check) | floorplan check in CI on a clean clone of `6c90c9e` |
| die aspect, channels | 1.25, at most 12 um | 1.2497; channels 10.8 to 11.88 um (final check) | compact-6 |
| cells | about 365,000 | 368,425 at synthesis; 436,635 finished (16 tiles and the top, as the SLVT count takes them) | first synthesis `28fa0d8`, compact-6 |

## What is closed and what is open

Closed: main's sign-off at both levels on compact-6, with the RTL of
`5411667`, whose set-window done flag survives a core reset, so that an
access that the core served before the reset is answered OKAY and one
answered SLVERR has had no effect; the bench run that fails on the RTL
before it (`core_reset_window_sweep`, carried by `core_reset`) and the
interface's cycles of a set-window access cut by a core reset
(*Ashfall-NPML interface*, Resets). Before it, compact-5's sign-off with the
repaired RTL of `fbdc09b` (the set engine swaps in no set that a waiting
request or a waiting set write replaces, and the AXI port takes no
set-window transfer while an earlier one is still in the core), the two
bench runs that fail on the RTL before it (`start_at_load_end` and
`axi_reset_window_read`, carried by
`zones` and `axi_reset_set_write`), the interface's statements of STATUS,
the register and set engine cycles, AXI order and latency and the meetings
of the set engine (*Ashfall-NPML interface*), the H-tree's root slew and
compact-4's hold misses (the feeder's repeater is built with the tree),
release 1.1 (`ac21ca0`, the compact outline, a fresh clone's `make signoff`
and the release bars, SIGNOFF PASS at both levels), the compact outline
itself (plan A of *Ashfall-NPML design plan*, section "Compact outline",
taken at global route on the figures in `runs/compact.rst`, and review rows
C1 to C4 of the design review), release 1.0 (`5507cb1`, the square
outline), the spare stage at both levels and its checks (review rows D1 and
D2), the die grown from the side strips and the hop bound derived from the
pitches (D3, D4), the tile views read at each tile's own transitions, the
earlier AXI set-window faults, the proofs of the top's surviving mutants,
the specification (*Ashfall-NPML design plan*, *Ashfall-NPML interface*), the
design review table, the NumPy model and its cases, the RTL of both levels,
the testbench with 90% coverage at both levels (in CI), the constraints of
both modes, the flow of both levels from synthesis to GDS with its ECO
rounds, the tile's views by corner, the top's own H-tree with its clock set
again on extraction in the ECO, and the project's own checks: scan shift
simulation, four-state reset simulation, flat timing and skew, the SLVT share
and the floorplan and final checks. Each of these checks has a target that
shows it fail on a bad input (`scan-sim-broken`, `four-state-broken`,
`flat-timing-broken`, `view-compare-broken`, `check-final-broken`,
`check-floorplan-broken`, `check-spares-broken-npml_tile`, and a low limit
for the SLVT share).

The compact outline took one change after its first full build. Compact-1
passed every sign-off group but IR, where VSS dropped 2.12% at the set SRAMs
(at most 2%). With M8 at 10.8 um the same database read 1.54%. The grown die
of compact-3 read 2.14% at the decision SRAMs, and M8 at 5.4 um brought
compact-4 to compact-6 to 1.706%. Under those denser straps the one wire
from the clock port to the H-tree's root gave the root an input slew of
341.8 ps at SS on compact-4, and a sixth ECO round's repeater after the last
clock balance moved the tiles 30 ps early and broke hold. Compact-5 builds
the repeater with the tree, so that every clock balance sees it, and its
sixth round finds nothing to do (`runs/compact-4.rst`, `runs/compact-5.rst`).

Open:

* No release has been named for main, and there is no release record of
  compact-6, although it passes the release bars at both levels.
* *Ashfall-NPML integration notes* still give release 1.1's outline, tile
  size and views figures, apart from its reset paragraphs.
* At SS power, which sign-off does not judge (its power corner is TT), the
  top's VSS drop reads 2.104% (13.3 mV of 0.63 V at decision bank 3), over
  the top's 2% share of the requirement's 3%, and VDD 1.270%: the power and
  IR groups alone with `-D power_corner=SS` on compact-6 end in SIGNOFF FAIL
  on VSS. With the tile's 0.061% the sum stays under 3%. At TT and FF both
  rails pass.
* The bump rule of the specification leaves the compact top 80 VDD bumps but
  63 VSS bumps, since VSS's staggered rows and columns fit fewer times into
  the smaller die.
* IR drop at FF counts the SRAMs at their single typical view, as at TT.
* Tile mutant 103 (stage 13's clock gate held open) survives the draw. It
  changes `pm_out` and `pm_obs` in a cycle without a step after reset (5
  cycles, `make mutant-counterexamples`), and is proved equivalent only in
  cycles that carry a step (k-induction, depth 8, `make mutant-proofs`). A
  second proof shows that the top reads those outputs only in such cycles
  (two tops, k-induction, depth 28, `make mutant-proofs`). The induction over
  cycles that joins the two proofs is argued, not proved (Mutant proofs,
  Mutant 103).

### How release 1.0 was closed

RTL freeze is declared: the RTL was frozen at its state of commit
`cafccf2`, and an RTL change since needs a reason from a report, a review or
a failing test (`runs/runs.rst`, RTL freeze). The second review's cases S1 to S5 each have a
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

The top's control survivors of the draw at `16b7cbc`, 96 and 97 (97 and 98
in the draw of the RTL of `fbdc09b`, the same two changes), both change
only the next value of `entry_data`, and both are proved equivalent to the
design under the interface's AXI and reset rules (k-induction, depth 24, each
with a cover task; `make mutant-proofs`, see `formal/README.rst`). Their
predecessor in the draw before the AXI fixes led to the two faults that
`fe4ce09` and `0a76681` mend: a set read after an AXI reset overwrote the
entry and data of a set write still waiting in the engine, and a set write
was made from idle write channels while the AXI reset pin was low and the
domain not yet in reset. Bench runs `axi_reset_set_write` and
`axi_reset_dropped_write` failed on the RTL before each fix and pass now.

### Weaknesses

Weaknesses that the own checks and the flow leave:

* CI misses its aim of 20 minutes. On a clean clone of `6c90c9e` with an
  empty HOME it passed in 56.2 minutes at the lowest priority, beside the
  release runs of both levels; on a clean clone of `eee89e6` in 59.5
  minutes, beside a build of both levels, the tile's sign-off and the proof
  targets, where its bench groups took 30 minutes at the top and 48 at the
  tile. Most of that is the sign-off
  tool's C++ compile of the Verilated bench. Verilator inlines every task of
  the bench into its main initial block, which comes out as one C++ file
  that a single gcc process compiles: 15.5 MB with `core_reset_window_sweep`,
  12.3 MB without it (Verilator 5.046 with the tool's options, run by hand).
  Verilator refuses `no_inline_task` on a task that uses the bench's module
  variables (IMPURE), so the cure is a bench whose tasks take their signals
  as arguments or live in a class; it was not made. The whole CI took 29.0
  minutes on a clean clone of `0620863`, before that run.
* The set engine's done flag has no reset, so it is unknown from power-up
  until the first set-window request clears it. The AXI side reads it only
  after a request, and the four-state run shows no output unknown through
  it. The bench sweeps a core reset across set-window accesses on an idle
  engine and behind a load, but not behind a write-back or a swap.
* The scan simulation is zero-delay and two-state, and pulses both clocks
  from one source; the four-state run drives idle inputs only.
* Flat timing grounds the coupling between the top's wires and the tiles'
  nets, since each level is extracted alone, and uses one set of extraction
  rules for both corners.
* The sign-off tool takes twelve bench runs at most, so the runs for the
  set engine's swap and the set-window read after an AXI reset are carried by
  `zones` and `axi_reset_set_write`. Survivors 97 and 98 pass every run in
  the sign-off tool's mutant check; the line-by-line comparison of their logs
  with the RTL's was made only at `16b7cbc`, before those checks existed.
* The sixth ECO round repairs no timing, since its session has no
  extraction of the nets it splits. Its H-tree repeater would come after the
  last clock balance and move the tiles against the register tree (30 ps on
  compact-4), so it is a guard only; on compact-5 and compact-6 it found
  nothing to do.
* The sixth round's clock-pin slew rule repeats the third round's loop with
  60 ps at SS in place of 80. The third round's bound itself is what misreads
  a wire-driven slew, so the right mend is there, with one procedure for both
  rounds. The fourth to sixth rounds also repeat the same preparation and
  routing-status lines.
* The top finishes from `vt.odb`, which the level's settings name, so the
  sixth round copies its result over that file and `eco5.odb` keeps the
  fifth round's.
* A tile's timing view is read at three clock transitions (the lowest, mean
  and highest of compact-2's sixteen tile clock pins) and at the data
  transitions of the top, and its early clock-to-output arc for hold is the
  late arc less the nominal spread at the port (`runs/views.rst`). Before
  that change, on compact-2, setup through a tile output read up to 37.1 ps
  easier on the views than flat at SS (`set_out`; `pm_out` 30.6 ps) and hold
  up to 277 ps easier on `set_out`. The sign-off command times the top on
  these views; flat timing bounds the paths through them.
* The fifth ECO round at the top adds the early-to-late spread of a port's
  reference pin to its hold margin, because the flow and sign-off pick
  different registers at the mean arrival as the reference. On compact-3 it
  added 195 buffers, most of them on AXI inputs where the two agreed within
  0.3 ps, so it buys hold with more buffers than needed. It loads FF alone,
  so the setup room it leaves each buffered register (20 ps a buffer) is
  judged at FF, not SS; sign-off's setup at SS passed on compact-3.
* The ECO's first round counts its clock stages on the edited netlist, whose
  new nets are not extracted, and a stage ahead of a single register on a
  branch net still reroutes that branch (top-route-6: 29 ps off one leaf's
  clock). Each later round measures the one before it on extraction and
  mends what it finds. The fourth round's own edits (7 hold buffers on
  compact-2) are measured only by sign-off and flat timing, which both pass
  on them.
* The ECO rounds after the second are aimed at the misses of this build
  (clock-pin slew, the port registers' spread, slow clock drivers). They are
  written as general rules, but a new build may leave misses of other kinds.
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
`signoff --early` on both levels and counts the SLVT share. It sees the
floorplan check fail on a clock pin moved behind the set SRAMs, and the
placement stage's setup check fail on a spare flop left out of the spare
listing. On a clean clone of `6c90c9e` with an empty HOME it passed in 56.2
minutes at the lowest priority beside the release runs of both levels, on
one of `eee89e6` in 59.5 minutes at the lowest priority beside a build of
both levels (see Weaknesses), on a clean clone of `0620863` in 29.0
minutes on an otherwise idle machine (the longer `zones` run is most of the
growth, since the mutant check repeats every run), at `2baa18d` in 31.4
minutes at the lowest priority beside the top's sign-off, on a clean clone
of `4cffe83` in 14.6 minutes on an otherwise idle machine, at `7f24a67` in 16.5
minutes beside a build of both levels, and on a clean clone of `671fc55` in 13.3
minutes on an otherwise idle machine, and at `a06df61` in 26.1 minutes at
the lowest priority beside a build of the top. The mutant
draw of the top leaves two control survivors, 97 and 98, both in the logic
of `entry_data` (see How release 1.0 was closed).

The outline stays a make variable (`OUTLINE`, built under `build/OUTLINE`
and judged as `LEVEL-OUTLINE`) for derivatives, with `compact` its one value.
Release 1.1 is rebuilt from `ac21ca0` and release 1.0 from `5507cb1`, each
with the Use of its own README.

`make -k -j2 signoff` rebuilds both levels to GDS with their views, runs the
sign-off command on each (the tile's at `-j 3` beside the top's build, the
top's at `-j 12` after it) and the own checks (`own-checks`, in a make of
their own once both levels are finished). `SIGNOFF_FLAGS=--record` makes
both sign-off runs write their figures to `runs/signoff.csv`. The release
bars follow with
`signoff run signoff/LEVEL.toml --release -j N --out build/signoff/release_LEVEL`
at each level. Other
targets: `make views-LEVEL` (GDS, LEF, Liberty by corner, netlist, SPEF and
an SDC a mode under `build/OUTLINE/LEVEL/views`; the small ones are committed in
`views/`, see `views/README.rst`), `make view-compare` (view against flat
slack by class of tile output), `make route-LEVEL`, `make finish-LEVEL`,
`make flat-timing`, `make scan-sim-LEVEL`, `make four-state`, `make
vt-design`, `make check-final-LEVEL`, `make check-final-broken`, `make
check-floorplan-broken`, `make route-congestion`, `make feed-points` and
`make cases`. The top's stages after routing are extract,
eco (which also sets the clock again on extraction), a second round eco2 on
the first round's extraction, eco3 for clock-pin slew and the port
registers' spread, eco4 (stronger slow clock drivers, repair on eco3's
extraction), vt (SLVT on paths from the tiles' outputs, then eco5, hold
from the input ports at FF on that database's extraction) and finish. Both
levels place their spare cells in a stage of their own (`make spares-LEVEL`)
between the power grid and global placement. The
rounds share their preparation and routing tail (`flow/eco_steps.tcl`).
Each level runs at a fixed thread count (`THREADS_npml_tile` = 8,
`THREADS_ashfall_npml` = 12 from `16b7cbc`, 10 before), which its stamps
record with the outline. Results go to `build/OUTLINE/`.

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
