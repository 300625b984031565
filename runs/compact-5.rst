Compact-5
=========

Compact-5 is the build of the repaired set engine and AXI port (RTL of
``fbdc09b``) in release 1.2's physical design, from synthesis at both levels.
It ran in a fresh checkout with ``build/`` linked to an empty folder: the tile
by ``make views-npml_tile`` at ``92ee94d`` (the tile's inputs are the same at
every later commit), then ``make -k -j2 signoff SIGNOFF_FLAGS=--record`` at
``9388dcb``. Against compact-4 it changes two things:

* The RTL. A sector start in the cycle in which a load ended swapped in the
  loaded set, although a waiting request or a set write to that set was about
  to replace it. The engine now swaps only when neither waits. After an AXI
  reset, a set-window read still in the core could answer the next
  set-window access with its own entry and data. The port now takes no
  set-window transfer while an earlier one is in the core
  (``access_waiting``).
* The top's clock tree. The H-tree feeder drives its root through a repeater
  halfway along the 200 um from the clock port to the array's centre, built
  with the tree (``flow/top_cts.tcl``). Compact-4 read 341.8 ps at the root's
  input at SS (at most 320) on that one wire under the M8 straps at 5.4 um.
  Its sixth ECO round then added a repeater after the last clock balance,
  which moved the tiles 30 ps early and broke hold. In compact-5 the latency
  balance and every ECO round's clock balance see the repeater, and the sixth
  round finds nothing to do.

.. image:: img/ashfall_npml_compact5.png

The finished top of compact-5, M6 and M7 shown (``scripts/layout_image.py``
on its final DEF).

Bench
-----

The two faults have runs of their own, ``start_at_load_end`` and
``axi_reset_window_read``, which ``zones`` and ``axi_reset_set_write`` also
carry, since the sign-off tool takes twelve runs at most. A first CI run on a
clean clone of ``97bf0a7`` listed fourteen runs and failed the design group
there (``bench/runs: 14 runs (at most 12)``). Both runs fail on the RTL before
the repair and pass after it (Verilator 5.046, by hand)::

   ERROR ... request waiting, start in cycle 36: ZONE reads 0x00005017, expected zone 6 active with its flag, zone 0 requested, no request waiting, no write-back
   ERROR ... +0 read behind a load, offered in cycle 34: read of entry 478 taken in cycle 38 gave 0xb8a51f87/00, expected 0xd9bc6159/00
   BENCH FAIL zones: 10 errors
   BENCH FAIL axi_reset_set_write: 12 errors

On the old RTL only the start in cycle 36, the one that meets the load's
end, fails, and the second read fails when offered in cycles 34 and 35
behind a load and 30 to 33 behind a write-back. The ``+4`` write sweep
passes on both RTLs, since the old port already held set-window transfers
while a write waited.

The mutant draw of the repaired RTL numbers the top's two control survivors
97 and 98 (96 and 97 before). They are the same two changes of
``entry_data``, and the four proof targets of ``formal/`` pass on the new RTL
(19 tasks, each with the status that ``formal/README.rst`` gives).

Tile
----

The tile's inputs have not changed since compact-4, and its build gave the
same views byte for byte (``make views-npml_tile``, 31 minutes of stages at 8
threads). Its sign-off with ``--record`` passed 28 groups at ``9388dcb`` (-j 3,
beside the top's build): setup +16.8 ps at SS, hold +6.7 ps at FF, 5,388.8
um2, cell area 3,395.6 um2, power 3.638 mW at TT, IR 0.061%, coverage 100% of
lines and branches, mutants 30 of 30 and 19 of 20 in control (survivor 103).
``--release -j 3`` at ``83ccc0c`` passed 29 groups in 64 minutes, beside the
top's sign-off runs. The power group alone read 3.169 mW at SS and 4.830 mW
at FF (``-D power_corner``).

Top
---

The top's stages took 7,087 s at 12 threads, from the floorplan at 22:42 to
the views at 00:39. Detailed routing ended with 0 violations, and the ECO
rounds found and mended:

=====  ==============================  ======================================
round  found                           mended
=====  ==============================  ======================================
eco    setup +0.1 ps, hold -1.4 ps     clock set again on extraction, 57
                                       buffers, 123 nets rerouted
eco2   setup +32.9 ps, hold -0.9 ps    10 clock buffers, 34 nets rerouted
eco3   clock-pin slew at one pin       1 slew buffer, no port-register
                                       stage, 4 nets rerouted
eco4   setup +13.6 ps, hold +5.2 ps    nothing, third round's database kept
vt     one path through a tile output  2 cells to SLVT
       below 15 ps at SS (13.6 ps)
eco5   setup +83.1 ps, hold +5.2 ps    289 hold buffers at the input ports,
       at FF                           402 nets rerouted
eco6   no H-tree input over 300 ps,    nothing, fifth round's database kept
       no clock pin over 60 ps at SS
=====  ==============================  ======================================

The make's own sign-off of the top, at ``9388dcb``, failed one item, the
pending row of compact-4's hold misses, which matched no miss any more. It was
stopped, the row removed (``83ccc0c``), and the sign-off run again with
``--record`` at ``83ccc0c`` (-j 12, 29 minutes)::

   PASS  slack        36 of 36 items passed, 47 s
   PASS  ir           2 of 2 items passed, 772 s
   PASS  drc          3 of 3 items passed, 1715 s
   SIGNOFF PASS ashfall_npml-compact: 30 passed; not applicable: frozen, antenna, faults, record

=========================  ==================  ==================  ============
figure                     compact-4 at        compact-5           limit
                           ``d574ca6``
=========================  ==================  ==================  ============
setup, SS / TT / FF        +31.1 / - / -       +35.4 / +78.2 /     0
                                               +81.7 ps
hold, SS / TT / FF         -21.2 / -18.7 /     +19.1 / +11.6 /     0
                           -23.6 ps            +5.2 ps
H-tree root input at SS    below 320 ps        below 297.5 ps      320 ps
clock-pin slew at TT       below 60 ps         29.9 ps             60 ps
port-register spread, SS   not read            38.8 ps             62.5 ps
IR VSS / VDD at TT         1.706 / 1.032%      1.706 / 1.031%      2%
power at TT                94.81 mW            94.59 mW            none
cell area                  2,792 um2           2,751 um2           none
wire                       504,090 um          501,560 um          none
=========================  ==================  ==================  ============

The setup figures take the worse of register and output paths. The worst
slew of the whole design at SS is 297.5 ps at a logic pin, so every H-tree
input lies below it. At TT and FF the worst setup is an output path
(``core_rst_n`` to ``s_axi_arready``). Coverage at the top reads 98.8% of
lines and 97.6% of branches, mutants 30 of 30 and 18 of 20 in control
(survivors 97 and 98), and DRC 0 judged markers in 271 of 1,353 windows.

Own checks, run by the same make on the finished databases:

* flat timing: setup +27.2 / +78.2 / +81.7 ps, hold +18.1 / +11.6 / +3.9 ps,
  loop setup +53.4 / +340.3 / +500.0 ps at SS / TT / FF, shift setup at least
  3,847.1 ps, skew 84.2 / 75.9 / 72.2 ps (at most 100);
* scan shift at both levels (tile chains of 1,042 and 1,043 flops, top chains
  of 8,340 x 4, 706 x 3 and 170), the four-state run (0 unknown in 7,728
  cycles), the floorplan and final checks of both levels (channels 10.8 to
  11.88 um, die aspect 1.2497);
* SLVT 6.2% of 436,142 cells.

``make clock-pins`` reads the sixteen tile clock pins within 17.5 ps at SS
(398.8 to 416.3 ps), 15.9 ps at TT and 15.1 ps at FF (at most 30).
``--release -j 8`` at ``a4669b7``, which adds the top's recorded figures,
passed 31 groups in 42 minutes.

Power and IR at SS and FF (the power and IR groups alone, ``-D
power_corner``, own ``--out``), the tiles counted at their TT power:

=======  ===========  ===========  ==============  ===================
corner   top run      top's own    whole block     IR VDD / VSS
                      cells        (tiles at the
                                   corner)
=======  ===========  ===========  ==============  ===================
SS       92.77 mW     8.86 mW      85.3 mW         1.270 / 2.103%
TT       94.59 mW     10.68 mW     94.6 mW         1.031 / 1.706%
FF       97.86 mW     13.95 mW     116.9 mW        0.857 / 1.413%
=======  ===========  ===========  ==============  ===================

At SS the VSS drop, 13.2 mV at decision bank 3 against 0.63 V, reads over the
top's 2% share. Sign-off judges IR at TT only, so this does not fail it, and
with the tile's 0.061% the sum stays under the requirement's 3%. It was not
measured on compact-4, whose grid and SRAM placement are the same.

``make view-compare`` on compact-5 reads no class of tile output more than
5.6 ps easier on the views than flat (``pm_out`` setup at TT and FF), and
``set_out`` setup at most 3.1 / 3.2 / 3.5 ps at SS / TT / FF.

What stays open
---------------

* The IR drop at SS power, above.
* The sixth round is a guard only. Its repeater rule would again move the
  tiles against the register tree if a build needed it.
