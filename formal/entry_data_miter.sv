// Miter of the AXI register file and set engine against a copy with a mutated entry_data load.
module entry_data_miter (
  input logic        clk,
  input logic        rst_pin_n,
  input logic        axi_rst_pin_n,
  input logic        awvalid,
  input logic [12:0] awaddr,
  input logic        wvalid,
  input logic [31:0] wdata,
  input logic        bready,
  input logic        arvalid,
  input logic [12:0] araddr,
  input logic        rready,
  input logic        sector_start,
  input logic        no_flight,
  input logic        sector_open,
  input logic [31:0] errors,
  input logic [31:0] sectors,
  input logic [33:0] lo_set_out,
  input logic [33:0] hi_set_out
);

`ifdef RESET_AT_START
  localparam bit RESET_ONCE = 1'b1;
`else
  localparam bit RESET_ONCE = 1'b0;
`endif

  // CLOCKS AND RESETS
  // axi_clk is clk passed by a clock gate on every other cycle, so both
  // clocks rise together as in the top. Both pins are held low for the first
  // eight clk cycles, and the copies are compared from then on.
  logic       axi_clk;
  logic       axi_phase = 1'b0;
  logic       core_rst_n;
  logic       axi_sync_rst_n;
  logic [3:0] initial_edges = 4'd0;
  logic       checking;

  always_ff @(posedge clk) begin
    axi_phase <= !axi_phase;
  end

  ICGx1_ASAP7_75t_L u_axi_gate (
    .CLK  (clk),
    .ENA  (axi_phase),
    .SE   (1'b0),
    .GCLK (axi_clk)
  );

  always_ff @(posedge clk) begin
    if (!checking) begin
      initial_edges <= initial_edges + 4'd1;
    end
  end

  assign checking = (initial_edges == 4'd8);

  reset_rule #(.ONCE(RESET_ONCE)) u_core_rule (
    .clk       (clk),
    .rst_pin_n (rst_pin_n),
    .released  (checking)
  );

  reset_rule #(.ONCE(RESET_ONCE)) u_axi_rule (
    .clk       (axi_clk),
    .rst_pin_n (axi_rst_pin_n),
    .released  (checking)
  );

  reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_pin_n (rst_pin_n),
    .rst_n     (core_rst_n)
  );

  reset_sync u_axi_reset_sync (
    .clk       (axi_clk),
    .rst_pin_n (axi_rst_pin_n),
    .rst_n     (axi_sync_rst_n)
  );

  // ORIGINAL
  logic        o_awready, o_wready, o_bvalid, o_arready, o_rvalid;
  logic [1:0]  o_bresp, o_rresp;
  logic [31:0] o_rdata;
  logic [5:0]  o_tap_h0;
  logic [7:0]  o_tap_h1, o_tap_h2;
  logic        o_zone_pulse, o_writeback_pulse, o_clear_pulse;
  logic [2:0]  o_zone_value;
  logic        o_read_pulse, o_write_pulse, o_access_done, o_access_waiting;
  logic [8:0]  o_entry;
  logic [33:0] o_entry_data, o_read_data;
  logic [31:0] o_zone_status;
  logic        o_busy, o_swap_ready, o_refused, o_set_shift, o_set_copy;
  logic [33:0] o_lo_set_in, o_hi_set_in;

  axi_regs u_original_regs (
    .clk             (axi_clk),
    .rst_n           (axi_sync_rst_n),
    .core_rst_n      (core_rst_n),
    .awvalid         (awvalid),
    .awready         (o_awready),
    .awaddr          (awaddr),
    .wvalid          (wvalid),
    .wready          (o_wready),
    .wdata           (wdata),
    .bvalid          (o_bvalid),
    .bready          (bready),
    .bresp           (o_bresp),
    .arvalid         (arvalid),
    .arready         (o_arready),
    .araddr          (araddr),
    .rvalid          (o_rvalid),
    .rready          (rready),
    .rdata           (o_rdata),
    .rresp           (o_rresp),
    .tap_h0          (o_tap_h0),
    .tap_h1          (o_tap_h1),
    .tap_h2          (o_tap_h2),
    .zone_pulse      (o_zone_pulse),
    .zone_value      (o_zone_value),
    .writeback_pulse (o_writeback_pulse),
    .clear_pulse     (o_clear_pulse),
    .read_pulse      (o_read_pulse),
    .write_pulse     (o_write_pulse),
    .entry           (o_entry),
    .entry_data      (o_entry_data),
    .access_done     (o_access_done),
    .access_waiting  (o_access_waiting),
    .read_data       (o_read_data),
    .zone_status     (o_zone_status),
    .sector_open     (sector_open),
    .no_flight       (no_flight),
    .engine_busy     (o_busy),
    .errors          (errors),
    .sectors         (sectors)
  );

  set_engine u_original_engine (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .sector_start    (sector_start),
    .no_flight       (no_flight),
    .zone_pulse      (o_zone_pulse),
    .zone_value      (o_zone_value),
    .writeback_pulse (o_writeback_pulse),
    .read_pulse      (o_read_pulse),
    .write_pulse     (o_write_pulse),
    .entry           (o_entry),
    .entry_data      (o_entry_data),
    .access_done     (o_access_done),
    .access_waiting  (o_access_waiting),
    .read_data       (o_read_data),
    .swap_ready      (o_swap_ready),
    .refused         (o_refused),
    .busy            (o_busy),
    .zone_status     (o_zone_status),
    .set_shift       (o_set_shift),
    .set_copy        (o_set_copy),
    .lo_set_in       (o_lo_set_in),
    .hi_set_in       (o_hi_set_in),
    .lo_set_out      (lo_set_out),
    .hi_set_out      (hi_set_out)
  );

  // MUTANT
  logic        m_awready, m_wready, m_bvalid, m_arready, m_rvalid;
  logic [1:0]  m_bresp, m_rresp;
  logic [31:0] m_rdata;
  logic [5:0]  m_tap_h0;
  logic [7:0]  m_tap_h1, m_tap_h2;
  logic        m_zone_pulse, m_writeback_pulse, m_clear_pulse;
  logic [2:0]  m_zone_value;
  logic        m_read_pulse, m_write_pulse, m_access_done, m_access_waiting;
  logic [8:0]  m_entry;
  logic [33:0] m_entry_data, m_read_data;
  logic [31:0] m_zone_status;
  logic        m_busy, m_swap_ready, m_refused, m_set_shift, m_set_copy;
  logic [33:0] m_lo_set_in, m_hi_set_in;

  axi_regs_mutant u_mutant_regs (
    .clk             (axi_clk),
    .rst_n           (axi_sync_rst_n),
    .core_rst_n      (core_rst_n),
    .awvalid         (awvalid),
    .awready         (m_awready),
    .awaddr          (awaddr),
    .wvalid          (wvalid),
    .wready          (m_wready),
    .wdata           (wdata),
    .bvalid          (m_bvalid),
    .bready          (bready),
    .bresp           (m_bresp),
    .arvalid         (arvalid),
    .arready         (m_arready),
    .araddr          (araddr),
    .rvalid          (m_rvalid),
    .rready          (rready),
    .rdata           (m_rdata),
    .rresp           (m_rresp),
    .tap_h0          (m_tap_h0),
    .tap_h1          (m_tap_h1),
    .tap_h2          (m_tap_h2),
    .zone_pulse      (m_zone_pulse),
    .zone_value      (m_zone_value),
    .writeback_pulse (m_writeback_pulse),
    .clear_pulse     (m_clear_pulse),
    .read_pulse      (m_read_pulse),
    .write_pulse     (m_write_pulse),
    .entry           (m_entry),
    .entry_data      (m_entry_data),
    .access_done     (m_access_done),
    .access_waiting  (m_access_waiting),
    .read_data       (m_read_data),
    .zone_status     (m_zone_status),
    .sector_open     (sector_open),
    .no_flight       (no_flight),
    .engine_busy     (m_busy),
    .errors          (errors),
    .sectors         (sectors)
  );

  set_engine u_mutant_engine (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .sector_start    (sector_start),
    .no_flight       (no_flight),
    .zone_pulse      (m_zone_pulse),
    .zone_value      (m_zone_value),
    .writeback_pulse (m_writeback_pulse),
    .read_pulse      (m_read_pulse),
    .write_pulse     (m_write_pulse),
    .entry           (m_entry),
    .entry_data      (m_entry_data),
    .access_done     (m_access_done),
    .access_waiting  (m_access_waiting),
    .read_data       (m_read_data),
    .swap_ready      (m_swap_ready),
    .refused         (m_refused),
    .busy            (m_busy),
    .zone_status     (m_zone_status),
    .set_shift       (m_set_shift),
    .set_copy        (m_set_copy),
    .lo_set_in       (m_lo_set_in),
    .hi_set_in       (m_hi_set_in),
    .lo_set_out      (lo_set_out),
    .hi_set_out      (hi_set_out)
  );

  // AXI4-LITE MASTER
  // Address and data hold from valid to the handshake. A master in reset
  // drops its valids, and its reset may start anywhere from the fall of the
  // pin to the slave's own entry into reset. A valid may therefore fall
  // without a handshake in any cycle in which the pin is low or the domain is
  // in reset, and nothing else is assumed of the valids in those cycles.
  logic        aw_waiting = 1'b0;
  logic        w_waiting = 1'b0;
  logic        ar_waiting = 1'b0;
  logic [12:0] aw_held;
  logic [31:0] w_held;
  logic [12:0] ar_held;
  logic        master_may_drop;

  assign master_may_drop = !axi_rst_pin_n || !axi_sync_rst_n;

  always_ff @(posedge axi_clk) begin
    aw_waiting <= awvalid && !o_awready;
    w_waiting <= wvalid && !o_wready;
    ar_waiting <= arvalid && !o_arready;
    aw_held <= awaddr;
    w_held <= wdata;
    ar_held <= araddr;
  end

  always_comb begin
    if (aw_waiting) begin
      assume ((awvalid && awaddr == aw_held) || (!awvalid && master_may_drop));
    end
    if (w_waiting) begin
      assume ((wvalid && wdata == w_held) || (!wvalid && master_may_drop));
    end
    if (ar_waiting) begin
      assume ((arvalid && araddr == ar_held) || (!arvalid && master_may_drop));
    end
  end

  // SET MEMORIES
  // Both copies read the same words, which holds while the macro inputs
  // below agree.
  always_comb begin
    assume (u_original_engine.lo_rdata == u_mutant_engine.lo_rdata);
    assume (u_original_engine.hi_rdata == u_mutant_engine.hi_rdata);
  end

  // REGISTERS OF BOTH COPIES
`define REGS_STATE(regs) {regs.state, regs.awready_reg, regs.wready_reg, regs.arready_reg, \
    regs.bvalid, regs.bresp, regs.rvalid, regs.rresp, regs.rdata, regs.target, regs.tap_h0, \
    regs.tap_h1, regs.tap_h2, regs.staging, regs.snapshot, regs.zone_pulse, regs.zone_value, \
    regs.writeback_pulse, regs.clear_pulse, regs.read_pulse, regs.write_pulse, regs.entry}
`define ENGINE_STATE(engine) {engine.zone_seen, engine.writeback_seen, engine.read_seen, \
    engine.write_seen, engine.held_entry, engine.mode, engine.position, engine.load_zone, \
    engine.active_zone, engine.active_valid, engine.request_waiting, engine.request_zone, \
    engine.last_zone, engine.loaded, engine.loaded_zone, engine.writeback_pending, \
    engine.writeback_delay, engine.writeback_zone, engine.read_waiting, engine.write_waiting, \
    engine.load_issue, engine.load_read, engine.read_chain, engine.access_done, engine.set_copy, \
    engine.set_shift, engine.lo_ce, engine.lo_we, engine.hi_ce, engine.hi_we, engine.lo_address, \
    engine.hi_address, engine.read_data, engine.lo_set_in, engine.hi_set_in}

  // Registers without a reset leave the first reset with the same unknown
  // value in both copies. The engine's copy of entry_data and the SRAM write
  // data are the exception, and start free.
  logic checked = 1'b0;

  always_ff @(posedge clk) begin
    checked <= checking;
  end

  always_comb begin
    if (checking && !checked) begin
      assume (`REGS_STATE(u_original_regs) == `REGS_STATE(u_mutant_regs));
      assume (`ENGINE_STATE(u_original_engine) == `ENGINE_STATE(u_mutant_engine));
    end
  end

`ifdef INVARIANTS
  // INDUCTION INVARIANTS
  // The first reset reaches the synchronizers, then the engine and last the
  // AXI registers, so all of them are in reset when the comparison starts.
  always_comb begin
    if (!checked) begin
      assert (axi_phase == initial_edges[0]);
      if (initial_edges >= 4'd1) begin
        assert (!u_core_reset_sync.first_stage);
      end
      if (initial_edges >= 4'd2) begin
        assert (!core_rst_n && !u_axi_reset_sync.first_stage);
      end
      if (initial_edges >= 4'd3) begin
        assert (u_original_engine.mode == 3'd0 && !u_original_engine.read_waiting && !u_original_engine.write_waiting);
      end
      if (initial_edges >= 4'd4) begin
        assert (!axi_sync_rst_n);
      end
      if (initial_edges >= 4'd6) begin
        assert (u_original_regs.state == 3'd0 && !u_original_regs.awready_reg && !u_original_regs.wready_reg);
        assert (!u_original_regs.arready_reg && !u_original_regs.read_pulse && !u_original_regs.write_pulse);
      end
    end
  end

  // Every register but entry_data and its copies downstream agrees. The
  // engine copies entry_data while write_pulse is high, and then both copies
  // hold the word of the same handshake. A set read also copies entry_data,
  // so the engine's copies agree only while a write waits, and no set read is
  // taken meanwhile.
  always_comb begin
    if (checking) begin
      assert (`REGS_STATE(u_original_regs) == `REGS_STATE(u_mutant_regs));
      assert (`ENGINE_STATE(u_original_engine) == `ENGINE_STATE(u_mutant_engine));
      assert (u_original_regs.awready_reg == (u_original_regs.state == 3'd1));
      assert (u_original_regs.wready_reg == (u_original_regs.state == 3'd1));
      assert (u_original_regs.arready_reg == (u_original_regs.state == 3'd4));
      if (u_original_regs.state == 3'd1) begin
        assert (aw_waiting && w_waiting);
      end
      if (u_original_regs.state == 3'd4) begin
        assert (ar_waiting);
      end
      if (u_original_regs.write_pulse) begin
        assert (u_original_regs.entry_data == u_mutant_regs.entry_data);
      end
      if (u_original_engine.write_waiting) begin
        assert (u_original_engine.held_data == u_mutant_engine.held_data);
        assert (!u_original_regs.read_pulse);
      end
`ifdef RESET_AT_START
      if (u_original_engine.write_waiting) begin
        assert (u_original_regs.state == 3'd2);
      end
      if (u_original_engine.read_waiting || u_original_engine.mode == 3'd5 || u_original_engine.mode == 3'd6) begin
        assert (u_original_regs.state == 3'd5);
      end
`endif
    end
  end
`endif

  // REACH
  // A set-window write with entry bits 33:32 set is served by the engine.
  // Under the full rules, such a write is also served after it waited over an
  // AXI reset, and the slave in WRITE_TAKE sees a +4 write withdrawn at the
  // AXI edge or offered with the core in reset. A set write is also served
  // after the two copies of entry_data have differed.
  logic axi_reset_seen = 1'b0;
  logic entry_data_differed = 1'b0;

  always_ff @(posedge clk) begin
    if (checking && !axi_sync_rst_n) begin
      axi_reset_seen <= 1'b1;
    end
    if (checking && u_original_regs.entry_data != u_mutant_regs.entry_data) begin
      entry_data_differed <= 1'b1;
    end
  end

  always_comb begin
    cover (checking && core_rst_n && u_original_engine.serve_write && u_original_engine.held_data[33:32] != 2'd0);
`ifndef RESET_AT_START
    cover (checking && core_rst_n && axi_reset_seen && axi_sync_rst_n && u_original_engine.serve_write
           && u_original_regs.state != 3'd2 && u_original_engine.held_data[33:32] != 2'd0);
    cover (checking && axi_phase && u_original_regs.state == 3'd1 && aw_held[12] && aw_held[2]
           && !(awvalid && wvalid) && axi_sync_rst_n && core_rst_n);
    cover (checking && axi_phase && u_original_regs.state == 3'd1 && aw_held[12] && aw_held[2]
           && awvalid && wvalid && axi_sync_rst_n && !core_rst_n);
    cover (checking && entry_data_differed && core_rst_n && u_original_engine.serve_write
           && u_original_engine.held_data[33:32] != 2'd0);
`endif
  end

  // PORTS OF THE PAIR
  always_comb begin
    if (checking) begin
      assert ({o_awready, o_wready, o_bvalid, o_bresp} == {m_awready, m_wready, m_bvalid, m_bresp});
      assert ({o_arready, o_rvalid, o_rresp, o_rdata} == {m_arready, m_rvalid, m_rresp, m_rdata});
      assert ({o_tap_h0, o_tap_h1, o_tap_h2} == {m_tap_h0, m_tap_h1, m_tap_h2});
      assert ({o_zone_pulse, o_zone_value, o_writeback_pulse, o_clear_pulse}
              == {m_zone_pulse, m_zone_value, m_writeback_pulse, m_clear_pulse});
      assert ({o_zone_status, o_busy, o_swap_ready, o_refused} == {m_zone_status, m_busy, m_swap_ready, m_refused});
      assert ({o_set_shift, o_set_copy, o_lo_set_in, o_hi_set_in} == {m_set_shift, m_set_copy, m_lo_set_in, m_hi_set_in});
    end
  end

  // MACRO INPUTS
  // An address counts only with the enable, and the data only on a write.
  always_comb begin
    if (checking) begin
      assert (u_original_engine.lo_ce == u_mutant_engine.lo_ce);
      assert (u_original_engine.hi_ce == u_mutant_engine.hi_ce);
      if (u_original_engine.lo_ce) begin
        assert (u_original_engine.lo_we == u_mutant_engine.lo_we);
        assert (u_original_engine.lo_address == u_mutant_engine.lo_address);
      end
      if (u_original_engine.hi_ce) begin
        assert (u_original_engine.hi_we == u_mutant_engine.hi_we);
        assert (u_original_engine.hi_address == u_mutant_engine.hi_address);
      end
      if (u_original_engine.lo_ce && u_original_engine.lo_we) begin
        assert (u_original_engine.lo_wdata == u_mutant_engine.lo_wdata);
      end
      if (u_original_engine.hi_ce && u_original_engine.hi_we) begin
        assert (u_original_engine.hi_wdata == u_mutant_engine.hi_wdata);
      end
    end
  end

endmodule
