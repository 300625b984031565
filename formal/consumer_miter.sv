// Miter of two tops whose tiles' metric and decision outputs agree only in step cycles.
module consumer_miter (
  input logic         clk,
  input logic         rst_n,
  input logic         axi_rst_n,
  input logic         smp_valid,
  input logic [5:0]   smp_data0,
  input logic [5:0]   smp_data1,
  input logic         smp_start,
  input logic         smp_end,
  input logic         thru_in_valid,
  input logic [255:0] thru_in_data,
  input logic         s_axi_awvalid,
  input logic [12:0]  s_axi_awaddr,
  input logic [2:0]   s_axi_awprot,
  input logic         s_axi_wvalid,
  input logic [31:0]  s_axi_wdata,
  input logic [3:0]   s_axi_wstrb,
  input logic         s_axi_bready,
  input logic         s_axi_arvalid,
  input logic [12:0]  s_axi_araddr,
  input logic [2:0]   s_axi_arprot,
  input logic         s_axi_rready,
  input logic         scan_en,
  input logic [7:0]   scan_in
);

  // CLOCKS AND RESETS
  // axi_clk is clk passed by a clock gate on every other cycle, as in the
  // top. Both pins are held low for the first eight clk cycles, and the
  // copies are compared from then on.
  logic       axi_clk;
  logic       axi_phase = 1'b0;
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

  reset_rule u_core_rule (
    .clk       (clk),
    .rst_pin_n (rst_n),
    .released  (checking)
  );

  reset_rule u_axi_rule (
    .clk       (axi_clk),
    .rst_pin_n (axi_rst_n),
    .released  (checking)
  );

  always_comb begin
    assume (!scan_en);
  end

  // TWO TOPS
  logic       first_dec_valid, second_dec_valid;
  logic [1:0] first_dec_bits, second_dec_bits;
  logic       first_dec_start, second_dec_start;
  logic       first_dec_end, second_dec_end;

`define TOP(name, dec_valid_out, dec_bits_out, dec_start_out, dec_end_out) \
  ashfall_npml name ( \
    .clk            (clk), \
    .axi_clk        (axi_clk), \
    .rst_n          (rst_n), \
    .axi_rst_n      (axi_rst_n), \
    .smp_valid      (smp_valid), \
    .smp_data0      (smp_data0), \
    .smp_data1      (smp_data1), \
    .smp_start      (smp_start), \
    .smp_end        (smp_end), \
    .dec_valid      (dec_valid_out), \
    .dec_bits       (dec_bits_out), \
    .dec_start      (dec_start_out), \
    .dec_end        (dec_end_out), \
    .thru_in_valid  (thru_in_valid), \
    .thru_in_data   (thru_in_data), \
    .thru_out_valid (), \
    .thru_out_data  (), \
    .s_axi_awvalid  (s_axi_awvalid), \
    .s_axi_awready  (), \
    .s_axi_awaddr   (s_axi_awaddr), \
    .s_axi_awprot   (s_axi_awprot), \
    .s_axi_wvalid   (s_axi_wvalid), \
    .s_axi_wready   (), \
    .s_axi_wdata    (s_axi_wdata), \
    .s_axi_wstrb    (s_axi_wstrb), \
    .s_axi_bvalid   (), \
    .s_axi_bready   (s_axi_bready), \
    .s_axi_bresp    (), \
    .s_axi_arvalid  (s_axi_arvalid), \
    .s_axi_arready  (), \
    .s_axi_araddr   (s_axi_araddr), \
    .s_axi_arprot   (s_axi_arprot), \
    .s_axi_rvalid   (), \
    .s_axi_rready   (s_axi_rready), \
    .s_axi_rdata    (), \
    .s_axi_rresp    (), \
    .scan_en        (scan_en), \
    .scan_in        (scan_in), \
    .scan_out       () \
  );

  `TOP(u_first, first_dec_valid, first_dec_bits, first_dec_start, first_dec_end)
  `TOP(u_second, second_dec_valid, second_dec_bits, second_dec_start, second_dec_end)

`define SAME(path) (u_first.path == u_second.path)
`define SAMPLES u_first.u_sample_dist
`define FRAMING u_first.u_sample_dist.u_sector_ctrl
`define BEST u_first.u_best_state
`define TRACE u_first.u_traceback
`define REVERSAL u_first.u_reversal_buffer

  // TILE OUTPUTS
  // The run script cuts pm_obs and dec_out of every tile from their
  // registers, so each copy reads free values. They agree in the cycles in
  // which the tile's own stage 13 holds a step, which is what the tile proof
  // shows for mutant 103, and from the cycle in which that proof starts to
  // compare.
  logic [16:4] steps;

  assign steps = u_first.u_tile_0.valid;

`define TILE_AGREES(tile, k) \
  if (checking && u_first.tile.valid[13]) begin \
    assume (u_first.pm_obs[k] == u_second.pm_obs[k]); \
    assume (u_first.decisions[2*k +: 2] == u_second.decisions[2*k +: 2]); \
  end

  always_comb begin
    `TILE_AGREES(u_tile_0, 0)
    `TILE_AGREES(u_tile_1, 1)
    `TILE_AGREES(u_tile_2, 2)
    `TILE_AGREES(u_tile_3, 3)
    `TILE_AGREES(u_tile_4, 4)
    `TILE_AGREES(u_tile_5, 5)
    `TILE_AGREES(u_tile_6, 6)
    `TILE_AGREES(u_tile_7, 7)
    `TILE_AGREES(u_tile_8, 8)
    `TILE_AGREES(u_tile_9, 9)
    `TILE_AGREES(u_tile_10, 10)
    `TILE_AGREES(u_tile_11, 11)
    `TILE_AGREES(u_tile_12, 12)
    `TILE_AGREES(u_tile_13, 13)
    `TILE_AGREES(u_tile_14, 14)
    `TILE_AGREES(u_tile_15, 15)
  end

  // DECISION MEMORIES
  // Both copies read the same words, which holds because the memories power
  // up alike and their inputs agree from power-up on, as checked below.
  always_comb begin
    assume (`SAME(u_traceback.ram_rdata));
  end

  // PORTS OF THE PAIR
  // adapt_en is compared in the cycles in which the tile's stage 15 holds a
  // step, which is where the tile proof takes it from the top.
`define ADAPT_AGREES(tile, k) \
  if (u_first.tile.valid[15]) begin \
    assert (u_first.adapt_en[k] == u_second.adapt_en[k]); \
  end

  always_comb begin
    if (checking) begin
      assert (first_dec_valid == second_dec_valid);
      assert (first_dec_bits == second_dec_bits);
      assert (first_dec_start == second_dec_start);
      assert (first_dec_end == second_dec_end);
      `ADAPT_AGREES(u_tile_0, 0)
      `ADAPT_AGREES(u_tile_1, 1)
      `ADAPT_AGREES(u_tile_2, 2)
      `ADAPT_AGREES(u_tile_3, 3)
      `ADAPT_AGREES(u_tile_4, 4)
      `ADAPT_AGREES(u_tile_5, 5)
      `ADAPT_AGREES(u_tile_6, 6)
      `ADAPT_AGREES(u_tile_7, 7)
      `ADAPT_AGREES(u_tile_8, 8)
      `ADAPT_AGREES(u_tile_9, 9)
      `ADAPT_AGREES(u_tile_10, 10)
      `ADAPT_AGREES(u_tile_11, 11)
      `ADAPT_AGREES(u_tile_12, 12)
      `ADAPT_AGREES(u_tile_13, 13)
      `ADAPT_AGREES(u_tile_14, 14)
      `ADAPT_AGREES(u_tile_15, 15)
    end
  end

  // MACRO INPUTS
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      assert (`SAME(u_traceback.ram_ce[b]) && `SAME(u_traceback.ram_we[b]));
      assert (`SAME(u_traceback.ram_address[b]));
      if (`TRACE.ram_ce[b] && `TRACE.ram_we[b]) begin
        assert (`SAME(u_traceback.ram_wdata));
      end
    end
  end

  // TILE PORT RULES
  // The tile proof assumes that a step without smp_start follows a step, and
  // that the tile reset lasts at least four cycles. Both are checked here at
  // the tiles of the top.
  logic [2:0] tile_reset_cycles = 3'd0;

  always_ff @(posedge clk) begin
    if (u_first.tile_rst_n) begin
      tile_reset_cycles <= 3'd0;
    end else if (tile_reset_cycles != 3'd4) begin
      tile_reset_cycles <= tile_reset_cycles + 3'd1;
    end
  end

  always_comb begin
    if (checking) begin
      for (int r = 0; r < 4; r++) begin
        if (`SAMPLES.row_valid[r] && !`SAMPLES.row_start[r]) begin
          assert (steps[4] && u_first.tile_rst_n);
        end
      end
      if (u_first.tile_rst_n && tile_reset_cycles != 3'd0) begin
        assert (tile_reset_cycles == 3'd4);
      end
    end
  end

  // REACH
  // A step reaches stage 13, a sector end reaches the traceback, and a
  // decoded pair leaves the top after the tile outputs of the two copies
  // have differed in a cycle without a step.
  logic outputs_differed = 1'b0;

  always_ff @(posedge clk) begin
    if (checking && !steps[13] && (u_first.pm_obs != u_second.pm_obs || u_first.decisions != u_second.decisions)) begin
      outputs_differed <= 1'b1;
    end
  end

  always_comb begin
    cover (checking && steps[13]);
    cover (checking && `TRACE.in_valid && `TRACE.in_end);
    cover (checking && first_dec_valid && outputs_differed);
  end

`ifdef FIXED_INPUTS
  // The decoded pair leaves the top 1048 cycles after its sample, too deep
  // for a free search. The cover run therefore fixes the pins to one
  // sequence within the rules and looks for the covers from cycle 1050 on:
  // one sector of 1031 steps from the first cycle out of reset. The tile
  // outputs and memory words stay free.
  logic [10:0] cycle = 11'd0;

  always_ff @(posedge clk) begin
    if (cycle != 11'h7ff) begin
      cycle <= cycle + 11'd1;
    end
  end

  always_comb begin
    assume (rst_n == (cycle >= 11'd8) && axi_rst_n == (cycle >= 11'd8));
    assume (smp_valid && smp_start == (cycle == 11'd10) && smp_end == (cycle == 11'd1040));
  end
`endif

  // CONTROL REGISTERS OF BOTH COPIES
`define TILE_VALID(top) {top.u_tile_0.valid, top.u_tile_1.valid, top.u_tile_2.valid, \
    top.u_tile_3.valid, top.u_tile_4.valid, top.u_tile_5.valid, top.u_tile_6.valid, \
    top.u_tile_7.valid, top.u_tile_8.valid, top.u_tile_9.valid, top.u_tile_10.valid, \
    top.u_tile_11.valid, top.u_tile_12.valid, top.u_tile_13.valid, top.u_tile_14.valid, \
    top.u_tile_15.valid}
`define CONTROL(top) {top.u_core_reset_sync.first_stage, top.u_core_reset_sync.rst_n, \
    top.tile_rst_stage, top.tile_rst_n, \
    top.u_sample_dist.in_ok, top.u_sample_dist.in_valid, top.u_sample_dist.in_start, \
    top.u_sample_dist.in_end, top.u_sample_dist.step_valid, top.u_sample_dist.step_start, \
    top.u_sample_dist.step_end, top.u_sample_dist.row_valid, top.u_sample_dist.row_start, \
    top.u_sample_dist.u_sector_ctrl.sector_open, top.u_sample_dist.u_sector_ctrl.index, \
    top.u_best_state.flags, \
    top.u_traceback.slot, top.u_traceback.process_slot, top.u_traceback.ram_ce, \
    top.u_traceback.ram_we, top.u_traceback.ram_address, top.u_traceback.train_select, \
    top.u_traceback.train_select_out, top.u_traceback.decode_select, \
    top.u_traceback.decode_select_out, top.u_traceback.record_open, \
    top.u_traceback.record_has_start, top.u_traceback.record_start, \
    top.u_traceback.record_has_end, top.u_traceback.record_end, \
    top.u_traceback.decode_open, top.u_traceback.decode_has_start, \
    top.u_traceback.decode_start, top.u_traceback.decode_has_end, \
    top.u_traceback.decode_end, top.u_traceback.output_open, \
    top.u_traceback.output_has_start, top.u_traceback.output_start, \
    top.u_traceback.output_has_end, top.u_traceback.output_end, \
    top.u_reversal_buffer.upward, top.u_reversal_buffer.read_valid, \
    top.u_reversal_buffer.read_start, top.u_reversal_buffer.read_end, \
    top.u_reversal_buffer.dec_valid, top.u_reversal_buffer.dec_start, \
    top.u_reversal_buffer.dec_end}

  // POWER-UP
  // The control registers of both copies power up alike, and so does the
  // write path of the decision memories, which the reset stops before the
  // free tile outputs reach it. The other data registers start free.
  logic power_up = 1'b1;

  always_ff @(posedge clk) begin
    power_up <= 1'b0;
  end

  always_comb begin
    if (power_up) begin
      assume (`CONTROL(u_first) == `CONTROL(u_second));
      assume (`TILE_VALID(u_first) == `TILE_VALID(u_second));
      assume (`SAME(u_best_state.gather_decisions) && `SAME(u_best_state.delay_decisions));
      assume (`SAME(u_best_state.out_decisions) && `SAME(u_traceback.ram_wdata));
    end
  end

`ifdef INVARIANTS
  // STEP POSITIONS
  // Each step carries the number of steps before it in its sector, as the
  // framing counted them, saturated at 255. Stage 0 is the step flag register
  // of the sample distribution and stage k+1 is flag k of the best-state
  // search, so stage 16 is the traceback input.
  logic [16:0]      stage_valid;
  logic [16:0]      stage_start;
  logic [16:0]      stage_end;
  logic [16:0][7:0] position;

  always_ff @(posedge clk) begin
    position[0] <= `FRAMING.opening ? 8'd0 : `FRAMING.index;
    for (int k = 1; k <= 16; k++) begin
      position[k] <= position[k-1];
    end
  end

  always_comb begin
    stage_valid[0] = `SAMPLES.step_valid;
    stage_start[0] = `SAMPLES.step_start;
    stage_end[0] = `SAMPLES.step_end;
    for (int k = 1; k <= 16; k++) begin
      stage_valid[k] = `BEST.flags[k-1][0];
      stage_start[k] = `BEST.flags[k-1][1];
      stage_end[k] = `BEST.flags[k-1][2];
    end
  end

  function automatic logic [7:0] next_position(input logic [7:0] value);
    return (value == 8'hff) ? value : value + 8'd1;
  endfunction

  // TRACEBACK INPUT HISTORY
  // written_running: the last step written continues its sector.
  // end_address_step: a step was written at address 255 of the last full
  // block. Both follow the registers of the first copy.
  logic       written_running;
  logic [7:0] written_position;
  logic       end_address_step = 1'b0;

  always_ff @(posedge clk) begin
    written_running <= `TRACE.rst_n && `TRACE.in_valid && !`TRACE.in_end;
    written_position <= position[16];
    if (checking && `TRACE.slot[7:0] == 8'hff) begin
      end_address_step <= `TRACE.in_valid;
    end
  end

  // A block whose last sector runs on past its address 255.
  function automatic logic runs_on(input logic open, input logic has_start, input logic [7:0] start,
                                   input logic has_end, input logic [7:0] finish);
    return (open && !has_end) || (has_start && (!has_end || start > finish));
  endfunction

  // The traceback's own step flag of address index in a block.
  function automatic logic in_sector(input logic open, input logic has_start, input logic [7:0] start,
                                     input logic has_end, input logic [7:0] finish, input logic [7:0] index);
    return (open && (!has_end || index <= finish)) || (has_start && index >= start);
  endfunction

`define RECORD(bank) `TRACE.record_open[bank], `TRACE.record_has_start[bank], \
    `TRACE.record_start[bank], `TRACE.record_has_end[bank], `TRACE.record_end[bank]
`define DECODE_RECORD `TRACE.decode_open, `TRACE.decode_has_start, `TRACE.decode_start, \
    `TRACE.decode_has_end, `TRACE.decode_end
`define OUTPUT_RECORD `TRACE.output_open, `TRACE.output_has_start, `TRACE.output_start, \
    `TRACE.output_has_end, `TRACE.output_end

  logic [1:0] write_bank;
  logic [7:0] write_address;
  logic [1:0] process_bank;
  logic [7:0] process_address;
  logic [1:0] train_bank;

  assign write_bank = `TRACE.slot[9:8];
  assign write_address = `TRACE.slot[7:0];
  assign process_bank = `TRACE.process_slot[9:8];
  assign process_address = `TRACE.process_slot[7:0];
  assign train_bank = process_bank - 2'd1;

  // INDUCTION INVARIANTS
  logic core_first_stage;
  logic core_reset_n;

  assign core_first_stage = u_first.u_core_reset_sync.first_stage;
  assign core_reset_n = u_first.u_core_reset_sync.rst_n;

  always_comb begin
    // both copies
    assert (`CONTROL(u_first) == `CONTROL(u_second));
    assert (`TILE_VALID(u_first) == `TILE_VALID(u_second));

    // first reset
    assert (tile_reset_cycles <= 3'd4);
    assert (initial_edges <= 4'd8);
    if (power_up) begin
      assert (initial_edges == 4'd0);
    end
    if (!checking) begin
      assert (u_core_rule.low_edges == ((initial_edges >= 4'd4) ? 3'd4 : initial_edges[2:0]));
      assert (!end_address_step);
      if (initial_edges >= 4'd1) begin
        assert (!core_first_stage);
      end
      if (initial_edges >= 4'd2) begin
        assert (!core_reset_n);
      end
      if (initial_edges >= 4'd3) begin
        assert (!u_first.tile_rst_stage && !`SAMPLES.in_ok && !written_running);
        assert (!`SAMPLES.step_valid && !`SAMPLES.step_start && !`SAMPLES.step_end);
        assert (`SAMPLES.row_valid == 4'd0 && `SAMPLES.row_start == 4'd0 && !`FRAMING.sector_open);
        assert (`BEST.flags == '0);
        assert (`TRACE.slot == 10'd1006 && `TRACE.process_slot == 10'd1003);
        assert (`TRACE.ram_ce == 4'd0 && `TRACE.ram_we == 4'd0);
        assert (`TRACE.record_open == 4'd0 && `TRACE.record_has_start == 4'd0 && `TRACE.record_has_end == 4'd0);
        assert (!`TRACE.decode_open && !`TRACE.decode_has_start && !`TRACE.decode_has_end);
        assert (!`TRACE.output_open && !`TRACE.output_has_start && !`TRACE.output_has_end);
        assert (!`REVERSAL.upward && !`REVERSAL.read_valid && !`REVERSAL.read_start && !`REVERSAL.read_end);
      end
      if (initial_edges >= 4'd4) begin
        assert (!u_first.tile_rst_n);
      end
      if (initial_edges >= 4'd5) begin
        assert (`TILE_VALID(u_first) == '0);
      end
    end

    if (checking) begin
      assert (`TILE_VALID(u_first) == {16{steps}});

      // reset chain from the pin to the tiles
      assert (u_core_rule.low_edges == (core_first_stage ? 3'd0 : core_reset_n ? 3'd1
              : u_first.tile_rst_stage ? 3'd2 : u_first.tile_rst_n ? 3'd3 : 3'd4));
      if (u_first.tile_rst_n && !u_first.tile_rst_stage) begin
        assert (!core_reset_n && !core_first_stage);
      end
      if (u_first.tile_rst_stage && !core_reset_n) begin
        assert (!core_first_stage);
      end
      if (tile_reset_cycles == 3'd0 && !u_first.tile_rst_n) begin
        assert (!u_first.tile_rst_stage && !core_reset_n && !core_first_stage);
      end
      if (tile_reset_cycles != 3'd0 && tile_reset_cycles != 3'd4) begin
        assert (!u_first.tile_rst_n);
      end
      if (tile_reset_cycles == 3'd1 || tile_reset_cycles == 3'd2) begin
        assert (!u_first.tile_rst_stage);
      end
      if (tile_reset_cycles == 3'd1) begin
        assert (!core_reset_n);
      end

      // resets and the tiles' step chain
      assert (`SAMPLES.in_ok == u_first.tile_rst_stage);
      assert (`FRAMING.sector_open == (`SAMPLES.step_valid && !`SAMPLES.step_end));
      if (`SAMPLES.step_valid) begin
        assert (u_first.tile_rst_stage && u_first.tile_rst_n);
        assert (`FRAMING.index == next_position(position[0]));
      end
      assert (`SAMPLES.row_valid == {4{`BEST.flags[0][0]}});
      assert (`SAMPLES.row_start == {4{`BEST.flags[0][1]}});
      for (int k = 0; k <= 15; k++) begin
        if (`BEST.flags[k][0]) begin
          assert (u_first.tile_rst_n);
        end
      end
      for (int k = 1; k <= 13; k++) begin
        if (`BEST.flags[k][0]) begin
          assert (steps[k+3]);
        end
      end

      // sector framing along the pipeline
      for (int k = 0; k <= 16; k++) begin
        if (stage_start[k] || stage_end[k]) begin
          assert (stage_valid[k]);
        end
        assert (!(stage_start[k] && stage_end[k]));
        if (stage_start[k]) begin
          assert (position[k] == 8'd0);
        end
        if (stage_end[k]) begin
          assert (position[k] == 8'hff);
        end
      end
      for (int k = 0; k < 16; k++) begin
        if (stage_valid[k] && !stage_start[k]) begin
          assert (stage_valid[k+1] && !stage_end[k+1]);
          assert (position[k] == next_position(position[k+1]));
        end
        if (stage_valid[k+1] && !stage_end[k+1]) begin
          assert (stage_valid[k] && !stage_start[k]);
        end
      end
      if (stage_valid[16] && !stage_start[16]) begin
        assert (written_running && position[16] == next_position(written_position));
      end
      if (written_running) begin
        assert (stage_valid[16] && !stage_start[16]);
      end

      // best-state search
      if (steps[14]) begin
        assert (`SAME(u_best_state.gather_decisions));
        assert (`SAME(u_best_state.quarter_metric) && `SAME(u_best_state.quarter_index));
      end
      if (steps[15]) begin
        assert (`SAME(u_best_state.delay_decisions[0]));
        assert (`SAME(u_best_state.best_15) && `SAME(u_best_state.adapt_en));
      end
      if (steps[16]) begin
        assert (`SAME(u_best_state.delay_decisions[1]) && `SAME(u_best_state.best_16));
      end
      if (`BEST.flags[14][0]) begin
        assert (`SAME(u_best_state.delay_decisions[2]) && `SAME(u_best_state.best_17));
      end
      if (`BEST.flags[15][0]) begin
        assert (`SAME(u_best_state.out_decisions) && `SAME(u_best_state.out_best));
      end

      // block records
      assert (`TRACE.slot == `TRACE.process_slot + 10'd3);
      if (write_address != 8'd0) begin
        if (`TRACE.record_has_start[write_bank]) begin
          assert (`TRACE.record_start[write_bank] < write_address);
        end
        if (`TRACE.record_has_end[write_bank]) begin
          assert (`TRACE.record_end[write_bank] < write_address);
        end
        if (`TRACE.in_valid && !`TRACE.in_start && `TRACE.record_has_start[write_bank]) begin
          assert (position[16] == write_address - `TRACE.record_start[write_bank]);
        end
        if (runs_on(`RECORD(write_bank))) begin
          assert (written_running);
        end
        if (runs_on(`RECORD(write_bank - 2'd1))) begin
          assert (`TRACE.record_open[write_bank]);
        end
      end else if (runs_on(`RECORD(write_bank - 2'd1))) begin
        assert (written_running);
      end
      if (runs_on(`RECORD(write_bank - 2'd2))) begin
        assert (`TRACE.record_open[write_bank - 2'd1]);
      end
      if (`TRACE.record_open[write_bank - 2'd1]) begin
        assert (`TRACE.record_has_end[write_bank - 2'd1] || end_address_step);
      end
      for (int b = 0; b < 4; b++) begin
        if (`TRACE.record_has_start[b] && `TRACE.record_has_end[b]
            && `TRACE.record_start[b] <= `TRACE.record_end[b]) begin
          assert (`TRACE.record_end[b] == 8'hff);
        end
        if (`TRACE.record_has_end[b]) begin
          assert (`SAME(u_traceback.record_end_best[b]));
        end
      end
      if (end_address_step) begin
        assert (`SAME(u_traceback.last_best));
      end
      assert (`SAME(u_traceback.train_vector) && `SAME(u_traceback.decode_vector));

      // training and decoding
      if (runs_on(`RECORD(train_bank - 2'd1))) begin
        assert (`SAME(u_traceback.train_state) || (`TRACE.record_has_end[train_bank]
                && `TRACE.record_end[train_bank] <= `TRACE.train_step));
      end
      if (process_address == 8'd0 && runs_on(`RECORD(process_bank + 2'd1))) begin
        assert (`SAME(u_traceback.start_state));
      end
      if (runs_on(`DECODE_RECORD)) begin
        assert (`SAME(u_traceback.decode_state));
      end
      if (`TRACE.decode_has_end && `TRACE.decode_step < `TRACE.decode_end) begin
        assert (`SAME(u_traceback.decode_state));
      end
      if (`TRACE.decode_has_end) begin
        assert (`SAME(u_traceback.decode_end_best));
      end
      if (`TRACE.decode_has_start && `TRACE.decode_has_end && `TRACE.decode_start <= `TRACE.decode_end) begin
        assert (`TRACE.decode_end == 8'hff);
      end
      if (in_sector(`DECODE_RECORD, `TRACE.decode_step)) begin
        assert (`SAME(u_traceback.decoded_bits));
      end

      // reversal buffer
      for (int p = 0; p < 256; p++) begin
        logic [7:0] written_at;
        logic       needed;

        written_at = `REVERSAL.upward ? 8'(p) : ~8'(p);
        if (written_at < `TRACE.frame_index) begin
          needed = in_sector(`DECODE_RECORD, 8'd255 - written_at);
        end else begin
          needed = in_sector(`OUTPUT_RECORD, written_at);
        end
        if (needed) begin
          assert (`SAME(u_reversal_buffer.buffer[p]));
        end
      end
      if (`REVERSAL.read_valid) begin
        assert (`SAME(u_reversal_buffer.read_bits));
      end
    end
  end
`endif

endmodule
