Design review
=============

Before any design work, the plan was checked against the requirements by
independent readings of the two documents. Each reading was given only the
requirements and the plan, and worked concrete cases through the plan by hand
and with small calculations on the kit's Liberty, LEF and RC figures. No flow
was run for them. A second reading of the plan later added cases S1 to S5, and
the first runs of the reference model found M1, which changed the adaptation
rule. That change had another reading of the same kind, which added V1 to V7,
and so did the compact outline of release 1.1, which added C1 to C4, and
the spare cells and hand-off views of release 1.2, which added D1 to D4.
The table keeps each fault with its failing case, the fix now in
*Ashfall-NPML design plan* and *Ashfall-NPML interface*, and the bench run or flow run that
covers it. The status of each covering test is in the README.

Severity is S (serious: wrong results or a missed target) or M (minor).

.. list-table::
   :header-rows: 1
   :widths: 5 40 4 30 21

   * - id
     - failing case
     - sev
     - fix
     - covered by
   * - R1
     - Decoding the block before the one being trained: its start state exists
       only when training reaches address 0, and with a 6-cycle best-state search
       the decode of block X overlaps the first writes of block X+4 in its bank.
     - S
     - Write P, train P-1, hold P-2, decode P-3; vectors delayed by the
       best-state search; decode skips address 0.
     - bank-collision assertion in the traceback; bench ``workload``
   * - R2
     - A sector ends and valid stays low: with one enable from the incoming
       valid, the last steps and ``dec_end`` wait for the next sector.
     - S
     - Each stage gated by its own data's valid, valid flops on the free clock;
       update delay and set read depth stated in cycles; the model takes the
       cycle pattern.
     - bench ``gap50``
   * - R3
     - Gated registers with a synchronous reset never see an edge during reset,
       so stale valids write spurious updates in the first sector.
     - S
     - Registers with a reset on an ungated clock, or their gate enabled during
       reset.
     - four-state reset simulation (passes; fails with the stage-13 fix
       removed); bench ``core_reset``
   * - R4
     - After a core reset alone, the reset contents of the tiles are written
       back over set 0 at the first swap.
     - S
     - Active-set valid flag, cleared by core reset, set by a swap of a loaded
       set; write-back only when set.
     - bench ``zones``
   * - R5
     - The last zone before a head change is never written back, and a pending
       write-back later overwrites the new head's set.
     - S
     - Write-back command while no sector is in flight; an AXI write to a set
       with a pending write-back cancels it.
     - bench ``zones``, ``axi_collide``
   * - R6
     - The tile's port budgets counted insertion delay twice and gave the loop
       logic 500 ps against about 650 ps needed.
     - S
     - Loop budget between register clock pins with ideal clocks; pm port
       delays derived after the tile's clock tree.
     - tile placement timing at SS; flat loop slack at every corner (flat
       timing of run top-route-9, finished: setup +46.6 ps at SS,
       +343.9 ps at TT and +503.1 ps at FF, hold +153.1, +110.9 and
       +85.7 ps)
   * - R7
     - One set chain per eight states touches only diagonally and needs a
       2-pitch hop.
     - M
     - One chain per two columns, in the orders 9, 6, 4, 10, 8, 11, 0, 2 and
       5, 7, 13, 14, 1, 15, 12, 3.
     - floorplan check (hop lengths)
   * - R8
     - A push-pop reversal stack pops the next block's last bit too early.
     - M
     - One 256-entry buffer, read then written at one address, direction
       alternating per block.
     - bench ``workload``
   * - R9
     - Order 3 needs 22,528 bits for eight sets against 17,408 in the SRAMs.
     - M
     - Orders 1 and 2 only; order 2 built.
     - first-synthesis run record
   * - R10
     - The loop budget had no term for skew between tiles.
     - M
     - 30 ps target between tile clock pins and 25 ps of clock OCV in the
       budget.
     - top's H-tree: 2.4 ps between tile clock pins (run top-route-3)
   * - R11
     - 257 wires at the M7 pitch in a 17 um corridor overflow.
     - M
     - A corridor of about 24 um with no M7 straps.
     - top global and detailed route without overflow or violation (run
       top-route-3)
   * - R12
     - A hold cell on a ``pm_in`` bit slows the loop's carry chain.
     - M
     - No top-level hold cells on pm nets; ``pm_in`` minimum input delay for
       the worst skew.
     - flat hold at FF
   * - R13
     - A reset on the through-bus valid drops buffer-manager transfers.
     - M
     - No reset on the through-bus stages.
     - bench ``core_reset``, ``workload``
   * - R14
     - Samples in the synchronizer's cycles are lost and the first step uses
       an unloaded history.
     - M
     - No reset on the sample pipe; tile reset latency within the sample
       latency; history handled at sector start (see S3).
     - bench ``core_reset`` (sector in the first cycle after reset)
   * - R15
     - A write-back between the two AXI words of a 34-bit entry returns a torn
       value.
     - M
     - Snapshot on the low-word read, commit from a staging register on the
       high-word write.
     - bench ``axi_collide``
   * - R16
     - A switch to the active zone reloads the older SRAM copy and loses the
       adaptation.
     - M
     - Ignore such a request while the valid flag is set (see S1).
     - bench ``zones``
   * - R17
     - The 2,046 spread bound needs any start penalty at most 1,024.
     - M
     - All metrics start equal; bound stated.
     - bench ``extremes``
   * - R18
     - The kit's SRAM model ORs write data into the word.
     - M
     - Own model with plain overwrite, named for sign-off.
     - bench ``workload``, ``zones``
   * - R19
     - A comparison figure gave 4 pitches for row-major order instead of 6.
     - M
     - Text corrected.
     - none needed
   * - S1
     - A request for the active zone number is ignored even when the tiles do
       not hold that set (new head's sets written over AXI, or after a core
       reset with the flag clear).
     - S
     - A same-zone request is ignored only while the flag is set; an AXI write
       to the active zone's set clears the flag.
     - bench ``zones``: after a head change the active zone is requested
       again, must load and runs case reset_b bit-exact on the rewritten set;
       zone 0 requested after a core reset loads and is swapped in. Bench
       ``backtoback`` requests zone 0 with the flag clear after power-up.
   * - S2
     - After a head change the first zone switch writes the old head's active
       set over the new head's copy.
     - S
     - An AXI write to the active zone's set clears the flag, so its write-back
       is suppressed.
     - bench ``zones``: after write-back and a rewrite of all eight sets with
       zone 0 active, zone 5 is swapped in and zone 0 must read back exactly
       as rewritten.
   * - S3
     - Clearing the sample history at a sector start creates large false noise
       (``n(-1) = -yi(-1)``) in the metric and the update of every sector.
     - S
     - In a sector's first step ``n(2m-2)`` and ``n(2m-1)`` are forced to 0 in
       every branch; the model does the same.
     - model self-test: the first step after a noiseless sector of all ones
       against metrics and deltas worked by hand. Bench ``gap50`` and
       ``backtoback`` (final sets bit-exact against the model, which a sector
       start without the forcing changes; ``adapt`` does not show it).
   * - S4
     - A sector that starts during a write-back command finds the active set
       swapped out and partly shifted.
     - S
     - ``set_copy`` copies active to shadow, so the active set stays in
       place; the command is refused while a switch is pending.
     - bench ``zones``: two write-back commands in the gap of case gap50, the
       second taken 10 cycles before the next start, with the case bit-exact;
       refusals with a set loaded and while loading.
   * - S5
     - After a core reset in mid-sector the rest of the sector is accepted
       without a start, and a start offered during reset can slip in.
     - S
     - Samples are not accepted during reset, and afterwards only from a new
       ``smp_start``.
     - bench ``core_reset``: mid-sector reset with the rest of the sector
       ignored (no output, one stray end counted), then a start offered in
       every reset cycle and case reset_a bit-exact from cycle 0.
   * - M1
     - Every tile adapts its winning branch after each step. Fifteen of the
       sixteen winners lie on paths the detector will not choose, so their large
       errors pull ``w`` towards 0 on most branches; the model decoded 4% to 13%
       of bits wrongly even without noise.
     - S
     - Only the tile that holds the best state after the step adapts; the
       best-state search drives ``adapt_en`` in ``A + 3``.
     - model cases (bit errors column of the case list); bench ``adapt``
   * - V1
     - After a swap with the flag clear, or after an AXI write cancels the
       write-back, a new load can shift the shadow banks before the swap
       reaches the tiles and while the old sector's updates still land there.
     - S
     - Every swap holds the shadow banks for 24 cycles, whatever the flag.
     - bench ``zones``, ``backtoback``
   * - V2
     - Commands crossing as toggles go out of step when one domain is reset
       alone (a phantom zone request after an AXI reset), and a set-window write
       waiting behind a shift takes its data from registers that an AXI reset
       clears.
     - S
     - Commands cross as one-cycle pulses with an edge detector; the core keeps
       its own copy of the entry and data when the request arrives.
     - bench ``axi_reset``
   * - V3
     - No outcome was given for a ZONE write during a load, within 24 cycles of
       a swap, or in the cycle of a swapping start, for a TARGET write at a
       start, or for a staging-only write.
     - M
     - Rows added to the interface's tables.
     - bench ``zones``, ``axi_collide``
   * - V4
     - STATUS bit 0 (core in reset) cannot be read while the port refuses
       transfers during a core reset.
     - M
     - None: the port must not accept a transfer while the core is in reset,
       and the interface states that the bit reads 0.
     - none
   * - V5
     - "The read returns the written value" is false for registers that read
       back status.
     - M
     - Text states the order and what each register returns.
     - bench ``axi_collide``
   * - V6
     - The register table's reset values do not hold after an AXI reset alone.
     - M
     - Reset domain of each register stated.
     - bench ``axi_reset``
   * - V7
     - The number of reset stages to the tiles is not bounded, so a sector
       starting in the first cycle out of reset could be lost.
     - M
     - None needed in the design: the tiles leave reset before that step
       arrives.
     - bench ``core_reset`` (reset_a starts in cycle 0)
   * - C1
     - Supply bumps of the compact die: a die 317.52 um tall keeps seven rows
       of VDD bumps at 8 + 43.2k um, so each rail falls from 80 to 63 bumps,
       about 2.05% of drop at TT against the top's 2%.
     - S
     - North and south strips of at least 12.42 um give a 318.60 um die with
       eight VDD rows (80 bumps). VSS, staggered by half a pitch, still has
       seven rows of nine (63 bumps) on that die, which the plan now states.
       IR is analysed on the compact die's own bumps. The first compact build
       read VSS 2.12% there, at the SRAM stacks by the die's west and east
       edges, 26 um from the nearest VSS column; M8 straps at half the pitch
       (10.8 um) brought it to 1.54% on the same database, and the top built
       so (compact-2) reads VSS 1.54% and VDD 0.82% at TT. Release 1.2's
       wider die moved the east VSS column to 30.9 um from that edge (2.14%
       on compact-3); M8 at 5.4 um brought the release build (compact-4) to
       1.706% on VSS and 1.032% on VDD.
     - sign-off IR of the compact top at TT, and the IR group at FF power
   * - C2
     - Room in the side strips: with the 2.16 um row cut around each SRAM, a
       stack in the middle of an 18 um strip leaves about 4 um of rows on each
       side, and the pin bands of ``clk``, ``rst_n``, ``smp_*`` and ``dec_*``
       lie behind the stacks at mid-height.
     - S
     - Stacks flush with the core's edges, the set stack at the north end and
       the decision stack at the south end; pin bands moved clear of both.
     - global route of the compact top with no overflow in the strips; the
       floorplan check of the pin bands against the SRAM halos
       (``check-floorplan-broken`` sees it fail)
   * - C3
     - Tile order: the plan asked for a worst path-metric edge of about 255 um,
       but release 1.0's worst edge was already about 265 um, no order of the
       compact pitches does better than about 270 um, and release 1.0's order
       gives about 287 um there.
     - M
     - Order solved again by ``scripts/tile_order.py`` (273.0 um, against
       270.5 um for release 1.0 measured alike), the loop budget's wire line
       derived from it (252 ps), and the outline accepted only with at least
       25 ps of flat loop slack at SS after global route.
     - the order script's edge lengths; flat loop slack at SS after global
       route, and at SS, TT and FF on the finished design
   * - C4
     - IR at FF power: scaling release 1.0's 1.42% by power gives about 1.75%,
       but drop scales with current (P/V) and the percentage with that
       corner's supply, which gives about 1.44% of 0.77 V.
     - M
     - The estimate dropped; IR at FF power reported as the analysis gives it,
       against 0.77 V: VSS 1.27% (9.8 mV) and VDD 0.78% on compact-2.
     - the IR group at FF power on the compact top
   * - D1
     - Spare flops without a clock: every spare input is tied low, clock pins
       too, so the placement stage's ``check_setup`` lists about 40 unclocked
       clock pins in a tile and 50 at the top, and flat timing, skew and the
       view compare count the spares as registers without a clock arrival.
     - S
     - The tie-off stays. Those checks set aside exactly the instances of the
       spare stage's listing (``spares.csv``), by name, and still fail on any
       other register without a clock.
     - the tile's global placement in CI (40 set aside) and
       ``check-spares-broken-npml_tile``; ``flat-timing-broken`` and
       ``view-compare-broken``, each with one spare flop left out of a listing
   * - D2
     - Spare flops taken for scan flops: after the scan swap the registers are
       SDFH flops, and an SDFH spare would be counted by the stitcher and the
       scan shift check but stitched onto no chain.
     - S
     - The spare flop is ``DFFHQNx1``, the synthesized register before the
       swap, which neither count includes.
     - placement of both levels (every SDFH stitched) and the scan shift
       simulation at both levels on a build with spares
   * - D3
     - The die does not follow a wider tile: the floorplan derived the die's
       height from the array and its width from the height, so the 83.16 um
       tile would leave side strips of 13.6 and 14.2 um and 1.4 um of rows
       beside the set SRAMs. A taller tile snaps its row pitch to 77.76 um and
       gives a 132,975 um2 die.
     - S
     - The wider tile only, and a die grown on purpose from side strips of at
       least 16.2 um, 403.2 x 322.7 um (130,098 um2) with eight VDD bump rows.
       The tile's goal is 5,390 um2.
     - the floorplan stage and check (strip widths, die area, bump rows, each
       seen to fail on a changed copy), global route of the top with no
       overflow in the strips, and the goals group at both levels
   * - D4
     - A rule fixed to release 1.1's pitches: the floorplan and final checks
       passed a set chain hop of at most 170 um, and a diagonal hop at the
       95.04 um column pitch is 170.64 um.
     - S
     - Every rule derived from the pitches is derived again from the pitches
       placed, the hop bound among them (one column and one row pitch).
     - the top's floorplan check in CI and the final check at the top
