Ashfall-NPML interface
======================

This note gives what is seen at the ports and registers of ``ashfall_npml``
and of its tile ``npml_tile``, fully enough to verify from. The arithmetic and
the pipeline are in *Ashfall-NPML design plan*. Cycle ``c`` is the clock
period that starts at rising edge ``c`` of ``clk``. A value "on the pins in
cycle ``c``" is sampled at the edge that ends the cycle, and an output "in
cycle ``c``" changes at the edge that starts it.

Top-level ports
---------------

==================  ===  =====  ===========  =====  =================================
port                dir  width  clock        edge   meaning
==================  ===  =====  ===========  =====  =================================
``clk``             in   1                   west   core clock, 800 MHz
``axi_clk``         in   1                   west   AXI clock, ``clk``/2, synchronous
``rst_n``           in   1      async        west   core reset, active low
``axi_rst_n``       in   1      async        west   AXI reset, active low
``smp_valid``       in   1      ``clk``      west   sample pair valid
``smp_data0``       in   6      ``clk``      west   earlier sample, signed
``smp_data1``       in   6      ``clk``      west   later sample, signed
``smp_start``       in   1      ``clk``      west   first pair of a sector
``smp_end``         in   1      ``clk``      west   last pair of a sector
``dec_valid``       out  1      ``clk``      east   decided bit pair valid
``dec_bits``        out  2      ``clk``      east   bit 0 earlier, bit 1 later
``dec_start``       out  1      ``clk``      east   first pair of a sector
``dec_end``         out  1      ``clk``      east   last pair of a sector
``thru_in_valid``   in   1      ``clk``      south  through bus valid
``thru_in_data``    in   256    ``clk``      south  through bus data
``thru_out_valid``  out  1      ``clk``      north  through bus valid
``thru_out_data``   out  256    ``clk``      north  through bus data
``s_axi_awvalid``   in   1      ``axi_clk``  west   write address valid
``s_axi_awready``   out  1      ``axi_clk``  west
``s_axi_awaddr``    in   13     ``axi_clk``  west   byte address
``s_axi_awprot``    in   3      ``axi_clk``  west   ignored
``s_axi_wvalid``    in   1      ``axi_clk``  west
``s_axi_wready``    out  1      ``axi_clk``  west
``s_axi_wdata``     in   32     ``axi_clk``  west
``s_axi_wstrb``     in   4      ``axi_clk``  west   ignored, every write is whole
``s_axi_bvalid``    out  1      ``axi_clk``  west
``s_axi_bready``    in   1      ``axi_clk``  west
``s_axi_bresp``     out  2      ``axi_clk``  west   OKAY or SLVERR
``s_axi_arvalid``   in   1      ``axi_clk``  west
``s_axi_arready``   out  1      ``axi_clk``  west
``s_axi_araddr``    in   13     ``axi_clk``  west   byte address
``s_axi_arprot``    in   3      ``axi_clk``  west   ignored
``s_axi_rvalid``    out  1      ``axi_clk``  west
``s_axi_rready``    in   1      ``axi_clk``  west
``s_axi_rdata``     out  32     ``axi_clk``  west
``s_axi_rresp``     out  2      ``axi_clk``  west   OKAY or SLVERR
``scan_en``         in   1                   west   scan shift enable, 0 in use
``scan_in``         in   8                   west   chains 0 to 7
``scan_out``        out  8                   west   chains 0 to 7
==================  ===  =====  ===========  =====  =================================

Scan chains 0 to 3 run through the tiles of rows 0 to 3, west to east, both
chains of each tile in turn. Chains 4 to 6 hold the top's own ``clk``
registers and chain 7 its ``axi_clk`` registers. ``scan_en`` is 0 in use.

Samples
~~~~~~~

The port has no ready and never stalls. A sector opens on a cycle with
``smp_valid`` and ``smp_start`` high while no sector is open. From then every
cycle is a step, up to and including the cycle that carries ``smp_end``.
Samples outside a sector (a preamble, say) are ignored, and outside a sector a
marker counts only with ``smp_valid`` high.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - case
     - outcome
   * - ``smp_valid`` low inside a sector
     - the cycle is a step with the pins' samples; ERRORS.gap counts it
   * - ``smp_start`` inside an open sector
     - ignored; ERRORS.marker counts it
   * - ``smp_end`` with ``smp_valid`` high and no sector open
     - ignored; ERRORS.marker counts it
   * - ``smp_end`` before the 256th step of a sector
     - ignored, the sector goes on; ERRORS.short counts it
   * - ``smp_start`` and ``smp_end`` in one cycle, no sector open
     - the sector opens and the end is a short end
   * - next sector
     - may start in the cycle after ``smp_end``

There is no minimum gap between sectors. A sector is at least 256 steps long,
and an earlier end is ignored as above, because the traceback keeps at most one
sector end and one sector start per 256-step block.

Decisions
~~~~~~~~~

The decision of a step that was on the pins in cycle ``c`` appears in cycle
``c + 1048``, with ``dec_valid`` high. ``dec_start`` marks the first step of
a sector and ``dec_end`` the last. ``dec_bits[0]`` is the bit of the
``smp_data0`` position and ``dec_bits[1]`` that of ``smp_data1``. While
``dec_valid`` is low, ``dec_bits``, ``dec_start`` and ``dec_end`` are 0.
Inside a sector, ``dec_valid`` is high in every cycle, so the port carries 2
bits per cycle.

Through bus
~~~~~~~~~~~

``thru_in_valid`` and ``thru_in_data`` on the pins in cycle ``c`` appear on
``thru_out_valid`` and ``thru_out_data`` in cycle ``c + 2``. The stages have no
reset and ignore both resets. ``thru_out_data`` holds its last value while the
valid is low.

Resets
------

Both resets are asynchronous at the pins and pass a two-flop synchronizer. Let
edge R be the second rising edge of the domain's clock at which the reset pin is
sampled high. The domain is out of reset from the cycle that starts at R.
Assertion is synchronized the same way: the domain is in reset from the cycle
that starts at the second rising edge that samples the pin low. A reset pin must
be held low for at least four cycles of its domain's clock. With one or two
cycles, the four-state reset simulation shows the internal adaptation enable
unknown for two samples after release.

Core reset alone (``rst_n``)
  Every step in flight is dropped, and no decision of a step from before the
  reset appears after it. In the cycle in which the core enters reset,
  ``dec_*`` still carry the decision due then. They are 0 from the next cycle.
  Samples on the pins while the core is in reset are not accepted, and after
  the reset only a new ``smp_start`` opens a sector, so the remainder of an
  interrupted sector is ignored. The first sample that can open a sector is
  the one on the pins in the first cycle out of reset, which is cycle 0 of the
  block counter. The tiles' sets return to their reset contents, the active
  zone to 0 and the active-set valid flag to 0. A pending zone request, a
  loaded set and a pending or running write-back are dropped. ERRORS and
  SECTORS are cleared. The AXI register file keeps its contents. An AXI access
  to the set window that is waiting for the core when the core enters reset
  completes with SLVERR and no effect. The entry keeps its old value, and a
  read returns 0 and leaves the snapshot register as it was. An access that
  the core has served before it enters reset completes with OKAY, even if the
  response comes later. On an idle engine, with cycle 0 starting at the
  handshake edge, the core serves a ``+4`` write in cycle 1 and a ``+0`` read
  in cycle 3. A core reset from cycle 2 on thus leaves the write done and
  answered OKAY, and one from cycle 4 on gives the read its data. The AXI
  port accepts no new address or data while the core is in reset. The last
  handshake edge it takes is the one at which the core enters reset, and such
  a set-window access is answered SLVERR. The through bus is not affected.

AXI reset alone (``axi_rst_n``)
  The AXI port drops any transfer under way and gives no response for it, and
  its ready and valid outputs are 0 from the cycle after the domain enters
  reset. TARGET returns to its reset value, which the detector uses from the
  next sector start. The staging and snapshot registers of the set window
  clear. A set-window write that had reached the core is completed by the core.
  A set-window read that had reached the core is finished by the core. Its
  data reaches neither a response nor the snapshot, and the port takes no
  set-window transfer until then. A set-window write still in the core holds
  back set-window transfers in the same way. While the port holds back a
  set-window write, it takes no read either. The detector, the set engine, the
  active zone and the through bus are not affected. The port makes its first
  choice of a transfer at the edge that ends the first cycle out of reset.

AXI4-Lite
---------

The slave serves one transfer at a time. A write is requested when both
``s_axi_awvalid`` and ``s_axi_wvalid`` are high, and a read when
``s_axi_arvalid`` is high. The idle port chooses at an ``axi_clk`` edge among
the requests valid then, a complete write before a read, and takes the chosen
one at the next edge, which is the transfer's handshake edge. A write whose
address or data arrives after the choice waits for the read. The port makes no
choice at the edge at which it takes a response, so a request that waited
through the response is chosen one edge later. A read that follows a write
returns TARGET as written and any other register in its state after the write.

A register access is answered in the ``axi_clk`` cycle that starts at its
handshake edge. An address that maps to nothing reads 0 and answers SLVERR,
and a write to it has no effect and answers SLVERR. ``s_axi_wstrb`` is
ignored.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 10 8 14 58

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ID
     - RO
     - 0x4E504D4C
     - identification
   * - 0x004
     - TARGET
     - RW
     - 0x00F8200C
     - [5:0] A, [15:8] g1, [23:16] g2
   * - 0x008
     - ZONE
     - RW
     - 0x00000000
     - write: [2:0] zone to switch to; read: see below
   * - 0x00C
     - CMD
     - WO
     - \-
     - [0] write-back command; reads 0
   * - 0x010
     - STATUS
     - RO
     - \-
     - see below
   * - 0x014
     - ERRORS
     - RW
     - 0x00000000
     - [7:0] marker, [15:8] short, [23:16] gap, [31:24] refused; any write clears all
   * - 0x018
     - SECTORS
     - RO
     - 0x00000000
     - completed sectors, wraps at 2^32
   * - 0x1000
     - SETS
     - RW
     - \-
     - set window, 512 entries of 8 bytes

The reset value of TARGET is ``A`` = 12, ``g1`` = 0.5, ``g2`` = -0.125.
Unused bits read 0. TARGET, the staging and snapshot registers and the AXI
sequencer are reset by ``axi_rst_n``. ZONE, STATUS, ERRORS and SECTORS show
core-domain state and are reset by ``rst_n``, so an AXI reset alone leaves
them as they are. A write to a read-only register answers OKAY and has no
effect.

A write of TARGET, ZONE, CMD or ERRORS acts in the ``clk`` cycle that starts at
its handshake edge. A read of ZONE, STATUS, ERRORS or SECTORS returns their
state in the ``clk`` cycle that ends at its handshake edge.

The tap levels of a sector come from the value that TARGET holds in the cycle
in which the start sample is on the pins.

ZONE read:

======  =====================================================
bits    meaning
======  =====================================================
2:0     active zone
4       active-set valid flag
10:8    zone of the last ZONE write, acted on or ignored
12      a request is waiting for the engine
13      a loaded set is waiting for a sector start
14      a write-back is pending or running
======  =====================================================

STATUS:

======  ======================================================================
bits    meaning
======  ======================================================================
0       reads 0 (STATUS is sampled at the read's handshake, and the port
        accepts no transfer during a core reset)
1       a sector is open (its start, and not its end, was on the pins by the
        cycle that starts three cycles before the handshake edge)
2       no sector in flight (no step on the pins in the 22 cycles that start
        from 24 to 3 cycles before the handshake edge)
3       set engine busy (a request waiting, a load, a loaded set waiting, the
        quiet cycles after a swap, a write-back pending or running, or a copy)
======  ======================================================================

The counters in ERRORS saturate at 255. A write to ERRORS clears the counts of
the events on the pins before its handshake edge and of the commands refused
before it. Events on the pins from the cycle that starts at that edge are
counted.

Set window
~~~~~~~~~~

Entry ``i = 64 set + 4 state + j`` (branch ``4 state + j`` of set ``set``)
is at byte offset ``0x1000 + 8 i``. The word at ``+0`` holds entry bits 31:0
and the word at ``+4`` holds bits 33:32 in [1:0]. The entry layout is that of
*Ashfall-NPML design plan* (``p1`` in 9:0, ``p2`` in 19:10, ``w`` in 27:20,
``lam`` in 33:28). The top maps the entry to SRAM ``lo`` or ``hi`` and to its
chain position.

* A read of ``+0`` reads the SRAM entry, returns bits 31:0 and keeps bits 33:32
  in the snapshot register.
* A read of ``+4`` returns the snapshot register, whatever entry it came from.
* A write of ``+0`` puts the data into the staging register.
* A write of ``+4`` writes ``{wdata[1:0], staging}`` into the entry.

So a 34-bit entry is never torn by a write-back between the two words. Only
``+0`` reads and ``+4`` writes go to the core and wait for a shift; ``+0``
writes and ``+4`` reads are answered as register accesses. After an AXI
reset, any set-window access can also wait for an earlier one (see Resets).
With the set engine idle, a ``+4`` write is answered two ``axi_clk`` cycles
later than a register access, and a ``+0`` read three cycles later. Only a
write of ``+4`` is a write to a set for the rules of the set engine below. The
core keeps its own copy of the entry number and the 34-bit data from the moment
the request reaches it.

Set engine
----------

The engine loads sets into the tiles' shadows, swaps them in at a sector start
and writes sets back. A set moves in 32 shifts, and the engine owns both set
SRAMs while it loads or writes back a set.

Normal zone switch: firmware writes ZONE with zone ``z``. The engine loads set
``z`` into the shadows. With the engine otherwise idle, the set is loaded
(ZONE bit 13) from the cycle that starts 37 cycles after the write's handshake
edge. At the next sector start that finds the load complete, set ``z`` becomes
active and the active-set valid flag is set. If the old active set was valid,
it is written back to its zone. The write-back shifts for 32 cycles from the
cycle that starts 24 cycles after the start sample was on the pins. Updates of
steps in flight at the swap go to the old set before it is written. After every
swap, written back or not, the engine leaves the shadow banks alone for those
24 cycles, because the old sector's updates land there until then.

Write-back command: CMD[0] copies the active sets into the shadows in one
cycle and writes them back to the active zone, shifting for 32 cycles from the
second cycle after its handshake edge. The active sets stay in use, so a sector
may start at any time during the command.

Meetings of requests, sectors and AXI accesses:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - case
     - outcome
   * - ZONE write while an earlier request waits
     - the later request replaces the earlier
   * - ZONE write for the active zone, flag set, nothing loaded
     - ignored
   * - ZONE write for the active zone, flag set, another set loaded and waiting
     - the loaded set is discarded; no switch
   * - ZONE write for the active zone, flag clear
     - loaded and swapped in as any other zone
   * - ZONE write while a set is loaded and waiting
     - the new zone is loaded over it
   * - ZONE write while a write-back is pending or running
     - the request waits; the write-back runs first
   * - ZONE write while a load runs
     - the request waits and is handled as a request with a set loaded in the first cycle after
       the load's last shift, or after a set access that waits with it; no sector start swaps in
       the loaded set while the request waits
   * - load ends with a request and a write to the loaded set waiting
     - the write lands, then the requested zone is loaded; the loaded set is not swapped in
   * - ZONE write within 24 cycles of a swap
     - the request waits until the 24 cycles end
   * - ZONE write, or ``+4`` write to the loaded set, around a sector start with a set loaded
       and waiting
     - with the start sample on the pins in cycle ``p``, one whose handshake edge is ``p`` or
       earlier is handled first and the set is not swapped in; from handshake edge ``p + 1`` on,
       the swap comes first and the request or write is handled after it
   * - sector start while a load is running
     - no swap; the sector uses the active set, and the swap waits for the next start
   * - sector start with the flag clear
     - swap; nothing is written back
   * - sector start during a write-back command
     - the sector uses the active sets, which the command does not change
   * - CMD[0] with a sector in flight (a step on the pins in a cycle that starts 2 to 23 cycles
       before its handshake edge), the flag clear, or the set engine busy (STATUS bit 3) or
       reading an entry
     - refused; ERRORS.refused counts it
   * - AXI write to the active zone's set
     - the active-set valid flag clears, so the set will not be written back over the new data
   * - AXI write to a set whose write-back is pending and not started
     - the write-back is cancelled
   * - AXI write to a set that is loaded and waiting
     - the load is repeated, so the swap uses the new data
   * - ``+0`` read or ``+4`` write while the engine loads or writes back a set
     - waits, and is served in the first cycle after the last shift, ahead of a waiting
       request; a sector start in that cycle swaps first, unless a request or a write to the
       loaded set waits
   * - AXI read during the pending delay of a write-back
     - served at once, from the SRAM as it stands
   * - core reset
     - drops everything above (see Resets)

Tile ports
----------

All tile signals are on ``clk``. ``rst_n`` is the synchronized core reset and
acts synchronously in the tile.

=================  =====  ======  =====================================================
port               dir    width   meaning
=================  =====  ======  =====================================================
``clk``            in     1       core clock
``rst_n``          in     1       synchronous reset, active low
``tile_state``     in     4       trellis state of this tile, tied at the top
``smp_valid``      in     1       a step is at the tile input (cycle ``c + 4``)
``smp_start``      in     1       the step is the first of a sector
``smp_data0``      in     6       earlier sample
``smp_data1``      in     6       later sample
``set_swap``       in     1       with a start step: swap shadow and active
``cfg_h0``         in     6       tap level ``h0``, taken with a start step
``cfg_h1``         in     8       tap level ``h1``, taken with a start step
``cfg_h2``         in     8       tap level ``h2``, taken with a start step
``pm_in_0..3``     in     12      metrics of predecessors ``(s >> 2) + 4j``
``pm_out``         out    12      path metric, straight from its register
``pm_obs``         out    12      copy of the path metric for the best-state search
``dec_out``        out    2       decision of the last step, registered
``set_in``         in     34      set chain input
``set_out``        out    34      set chain output (shadow branch 3)
``set_shift``      in     1       shift the shadow bank by one branch
``set_copy``       in     1       copy the active bank into the shadow bank
``adapt_en``       in     1       this tile holds the best state after the step whose
                                  ACS was in cycle ``A``; carried in cycle ``A + 3``
``scan_en``        in     1       scan shift enable
``scan_in``        in     2       scan chains
``scan_out``       out    2       scan chains
=================  =====  ======  =====================================================
