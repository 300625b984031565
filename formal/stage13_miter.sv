// Miter of the trellis tile against a copy with a mutated stage 13 clock gate.
module stage13_miter (
  input logic        clk,
  input logic        rst_n,
  input logic [3:0]  tile_state,
  input logic        smp_valid,
  input logic        smp_start,
  input logic [5:0]  smp_data0,
  input logic [5:0]  smp_data1,
  input logic        set_swap,
  input logic [5:0]  cfg_h0,
  input logic [7:0]  cfg_h1,
  input logic [7:0]  cfg_h2,
  input logic [11:0] pm_in_0,
  input logic [11:0] pm_in_1,
  input logic [11:0] pm_in_2,
  input logic [11:0] pm_in_3,
  input logic [11:0] other_pm_in_0,     // mutant copy with STEPS_ONLY
  input logic [11:0] other_pm_in_1,
  input logic [11:0] other_pm_in_2,
  input logic [11:0] other_pm_in_3,
  input logic [33:0] set_in,
  input logic        set_shift,
  input logic        set_copy,
  input logic        adapt_en,
  input logic        other_adapt_en,    // mutant copy with STEPS_ONLY
  input logic        scan_en,
  input logic [1:0]  scan_in
);

  // CLOCK AND RESET
  // The reset is held low for the first four cycles, and the copies are
  // compared from then on. With TOP_RESET the tile sees its reset as in the
  // top: the four flops between the pin and the tiles power up free, so rst_n
  // is free for four cycles and low for the next four, and the copies are
  // compared from cycle 8, the top's first cycle after the pin's reset.
`ifdef TOP_RESET
  localparam logic [3:0] FIRST_RESET_END = 4'd8;
  localparam logic [3:0] FREE_RESET_END = 4'd4;
`else
  localparam logic [3:0] FIRST_RESET_END = 4'd4;
  localparam logic [3:0] FREE_RESET_END = 4'd0;
`endif

  logic [3:0] initial_edges = 4'd0;
  logic       checking;
  logic       reset_free;

  always_ff @(posedge clk) begin
    if (!checking) begin
      initial_edges <= initial_edges + 4'd1;
    end
  end

  assign checking = (initial_edges == FIRST_RESET_END);
  assign reset_free = (initial_edges < FREE_RESET_END);

  reset_rule u_reset_rule (
    .clk       (clk),
    .rst_pin_n (rst_n || reset_free),
    .released  (checking || reset_free)
  );

  // Tile port rules and neighbour inputs hold from the comparison on.
  logic rules_hold;

`ifdef TOP_RESET
  assign rules_hold = checking;
`else
  assign rules_hold = 1'b1;
`endif

  // STEPS
  // Bit k is set in the cycle in which a step is in the stage k registers,
  // as the tile's own valid chain. A sector has no gap, so a step that does
  // not start one follows a step in the cycle before, with no reset between.
  logic [16:4] steps;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      steps <= '0;
    end else begin
      steps <= {steps[15:4], smp_valid};
    end
  end

  always_comb begin
    assume (!scan_en);
    if (rules_hold && smp_valid && !smp_start) begin
      assume (steps[4]);
    end
  end

  // NEIGHBOUR INPUTS
  // In the array the predecessors' metrics and the adaptation enable come
  // from tiles in step with this one. In the compared runs the mutant copy
  // gets inputs of its own, equal to the original's only in the cycles in
  // which a step reads them.
  logic [11:0] mutant_pm_in [4];
  logic        mutant_adapt_en;

`ifdef STEPS_ONLY
  assign mutant_pm_in[0] = other_pm_in_0;
  assign mutant_pm_in[1] = other_pm_in_1;
  assign mutant_pm_in[2] = other_pm_in_2;
  assign mutant_pm_in[3] = other_pm_in_3;
  assign mutant_adapt_en = other_adapt_en;

  always_comb begin
    if (rules_hold && steps[13]) begin
      assume (mutant_pm_in[0] == pm_in_0 && mutant_pm_in[1] == pm_in_1);
      assume (mutant_pm_in[2] == pm_in_2 && mutant_pm_in[3] == pm_in_3);
    end
    if (rules_hold && steps[15]) begin
      assume (mutant_adapt_en == adapt_en);
    end
  end
`else
  assign mutant_pm_in[0] = pm_in_0;
  assign mutant_pm_in[1] = pm_in_1;
  assign mutant_pm_in[2] = pm_in_2;
  assign mutant_pm_in[3] = pm_in_3;
  assign mutant_adapt_en = adapt_en;
`endif

  // ORIGINAL
  logic [11:0] o_pm_out, o_pm_obs;
  logic [1:0]  o_dec_out, o_scan_out;
  logic [33:0] o_set_out;

  npml_tile u_original (
    .clk        (clk),
    .rst_n      (rst_n),
    .tile_state (tile_state),
    .smp_valid  (smp_valid),
    .smp_start  (smp_start),
    .smp_data0  (smp_data0),
    .smp_data1  (smp_data1),
    .set_swap   (set_swap),
    .cfg_h0     (cfg_h0),
    .cfg_h1     (cfg_h1),
    .cfg_h2     (cfg_h2),
    .pm_in_0    (pm_in_0),
    .pm_in_1    (pm_in_1),
    .pm_in_2    (pm_in_2),
    .pm_in_3    (pm_in_3),
    .pm_out     (o_pm_out),
    .pm_obs     (o_pm_obs),
    .dec_out    (o_dec_out),
    .set_in     (set_in),
    .set_out    (o_set_out),
    .set_shift  (set_shift),
    .set_copy   (set_copy),
    .adapt_en   (adapt_en),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (o_scan_out)
  );

  // MUTANT
  logic [11:0] m_pm_out, m_pm_obs;
  logic [1:0]  m_dec_out, m_scan_out;
  logic [33:0] m_set_out;

  npml_tile_mutant u_mutant (
    .clk        (clk),
    .rst_n      (rst_n),
    .tile_state (tile_state),
    .smp_valid  (smp_valid),
    .smp_start  (smp_start),
    .smp_data0  (smp_data0),
    .smp_data1  (smp_data1),
    .set_swap   (set_swap),
    .cfg_h0     (cfg_h0),
    .cfg_h1     (cfg_h1),
    .cfg_h2     (cfg_h2),
    .pm_in_0    (mutant_pm_in[0]),
    .pm_in_1    (mutant_pm_in[1]),
    .pm_in_2    (mutant_pm_in[2]),
    .pm_in_3    (mutant_pm_in[3]),
    .pm_out     (m_pm_out),
    .pm_obs     (m_pm_obs),
    .dec_out    (m_dec_out),
    .set_in     (set_in),
    .set_out    (m_set_out),
    .set_shift  (set_shift),
    .set_copy   (set_copy),
    .adapt_en   (mutant_adapt_en),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (m_scan_out)
  );

  // REACH
  // Two steps in a row leave stage 13 with a nonzero metric and decision.
  always_comb begin
    cover (checking && steps[13] && steps[14] && o_pm_out != 12'd0 && o_dec_out != 2'd0);
  end

  // PORTS OF THE PAIR
  // Without STEPS_ONLY the metric and decision ports are compared in every
  // cycle, with it only in the cycles in which they carry a step.
  always_comb begin
    if (checking) begin
      assert (o_set_out == m_set_out);
      assert (o_scan_out == m_scan_out);
`ifdef STEPS_ONLY
      if (steps[13]) begin
        assert ({o_pm_out, o_pm_obs, o_dec_out} == {m_pm_out, m_pm_obs, m_dec_out});
      end
`else
      assert ({o_pm_out, o_pm_obs, o_dec_out} == {m_pm_out, m_pm_obs, m_dec_out});
`endif
    end
  end

  // REGISTERS OF BOTH COPIES
  // Both copies power up in the same unknown state. Every register but those
  // of stage 13 then agrees, and stage 13 agrees whenever it holds a step.
`define SAME(path) (u_original.path == u_mutant.path)
`define SAME_STAGE13 (`SAME(u_acs.pm_out) && `SAME(u_acs.dec_out) && `SAME(u_acs.pm_obs) \
    && `SAME(u_adapt.bank_13) && `SAME(u_adapt.delta_p1_13) && `SAME(u_adapt.delta_p2_13) \
    && `SAME(u_adapt.delta_w_13))
`define SAME_FRONT (`SAME(valid) && `SAME(h0) && `SAME(h1) && `SAME(h2) \
    && `SAME(start_4) && `SAME(swap_4) && `SAME(sample_0) && `SAME(sample_1) \
    && `SAME(u_noise.start_out) && `SAME(u_noise.history_0) && `SAME(u_noise.history_1) \
    && `SAME(u_noise.noise_0) && `SAME(u_noise.noise_1) && `SAME(u_noise.noise_m1) \
    && `SAME(u_noise.noise_m2) \
    && `SAME(u_branch_metric.start_6) && `SAME(u_branch_metric.bank_6) \
    && `SAME(u_branch_metric.start_7) && `SAME(u_branch_metric.bank_7) \
    && `SAME(u_branch_metric.start_8) && `SAME(u_branch_metric.bank_8) \
    && `SAME(u_branch_metric.start_9) && `SAME(u_branch_metric.bank_9) \
    && `SAME(u_branch_metric.start_out) && `SAME(u_branch_metric.bank_out) \
    && `SAME(u_set_banks.active_bank))
`define SAME_STAGE11 (`SAME(u_acs.start_11) && `SAME(u_acs.metric_11) && `SAME(u_acs.diff_11) \
    && `SAME(u_acs.start_dec_11) && `SAME(u_adapt.bank_11) && `SAME(u_adapt.delta_p1_11) \
    && `SAME(u_adapt.delta_p2_11) && `SAME(u_adapt.delta_w_11))
`define SAME_STAGE12 (`SAME(u_acs.start_12) && `SAME(u_acs.metric_12) && `SAME(u_acs.diff_12) \
    && `SAME(u_acs.start_dec_12) && `SAME(u_acs.start_pm_12) && `SAME(u_adapt.bank_12) \
    && `SAME(u_adapt.delta_p1_12) && `SAME(u_adapt.delta_p2_12) && `SAME(u_adapt.delta_w_12))
`define SAME_STAGE14 (`SAME(u_adapt.bank_14) && `SAME(u_adapt.branch_14) \
    && `SAME(u_adapt.delta_p1_14) && `SAME(u_adapt.delta_p2_14) && `SAME(u_adapt.delta_w_14))
`define SAME_STAGE15 (`SAME(u_adapt.bank_15) && `SAME(u_adapt.branch_15) \
    && `SAME(u_adapt.delta_p1_15) && `SAME(u_adapt.delta_p2_15) && `SAME(u_adapt.delta_w_15))
`define SAME_STAGE16 (`SAME(adapt_16) && `SAME(u_adapt.update_bank) && `SAME(u_adapt.update_branch) \
    && `SAME(u_adapt.delta_p1_16) && `SAME(u_adapt.delta_p2_16) && `SAME(u_adapt.delta_w_16))
`define SAME_SETS (`SAME(u_set_banks.g_bank[0].g_branch[0].word) && `SAME(u_set_banks.g_bank[0].g_branch[1].word) \
    && `SAME(u_set_banks.g_bank[0].g_branch[2].word) && `SAME(u_set_banks.g_bank[0].g_branch[3].word) \
    && `SAME(u_set_banks.g_bank[1].g_branch[0].word) && `SAME(u_set_banks.g_bank[1].g_branch[1].word) \
    && `SAME(u_set_banks.g_bank[1].g_branch[2].word) && `SAME(u_set_banks.g_bank[1].g_branch[3].word))
`define SAME_REST (`SAME_FRONT && `SAME_STAGE11 && `SAME_STAGE12 && `SAME_STAGE14 && `SAME_STAGE15 \
    && `SAME_STAGE16 && `SAME_SETS)

  // BRANCH METRIC DATAPATH
  // The run script cuts the metric and delta outputs of the branch metric
  // from their registers, so they are free values. Both copies read the same
  // values, which holds because the datapath inputs and stage enables agree
  // in every cycle and both copies power up alike.
`define BRANCH_INPUTS(tile) {tile.u_branch_metric.start_in, tile.u_branch_metric.bank_in, \
    tile.u_branch_metric.active_set[0], tile.u_branch_metric.active_set[1], \
    tile.u_branch_metric.active_set[2], tile.u_branch_metric.active_set[3], \
    tile.u_branch_metric.noise_0, tile.u_branch_metric.noise_1, \
    tile.u_branch_metric.noise_m1[0], tile.u_branch_metric.noise_m1[1], \
    tile.u_branch_metric.noise_m2[0], tile.u_branch_metric.noise_m2[1], \
    tile.u_branch_metric.noise_m2[2], tile.u_branch_metric.noise_m2[3], tile.stage_enable[10:6]}

`ifdef TOP_RESET
  // With TOP_RESET this holds from cycle 8 on, for a step in stage 10. The
  // copies may write different updates into the sets before the tile reset,
  // which restores them. The first step after it reaches stage 10 in cycle
  // 15, so every stage of its datapath loaded from inputs compared here.
  always_comb begin
    if (checking && u_original.valid[10]) begin
      assume (`SAME(u_branch_metric.metric) && `SAME(u_branch_metric.delta_w));
      assume (`SAME(u_branch_metric.delta_p1) && `SAME(u_branch_metric.delta_p2));
    end
    if (checking) begin
      assert (`BRANCH_INPUTS(u_original) == `BRANCH_INPUTS(u_mutant));
    end
  end
`else
  always_comb begin
    assume (`SAME(u_branch_metric.metric) && `SAME(u_branch_metric.delta_w));
    assume (`SAME(u_branch_metric.delta_p1) && `SAME(u_branch_metric.delta_p2));
    assert (`BRANCH_INPUTS(u_original) == `BRANCH_INPUTS(u_mutant));
  end
`endif

  // POWER-UP
  logic power_up = 1'b1;

  always_ff @(posedge clk) begin
    power_up <= 1'b0;
  end

  always_comb begin
    if (power_up) begin
      assume (`SAME_REST && `SAME_STAGE13);
      assume (u_original.valid == steps);
    end
  end

`ifdef INVARIANTS
  // INDUCTION INVARIANTS
  always_comb begin
    assert (u_original.valid == steps);
`ifdef TOP_RESET
    // Before the tile reset only the registers in front of the add-compare-
    // select agree. The tile reset clears the step flags and the sets, and
    // from then on each stage agrees whenever it holds a step.
    assert (`SAME_FRONT);
    assert (initial_edges <= FIRST_RESET_END);
    if (power_up) begin
      assert (initial_edges == 4'd0);
    end
    if (!checking) begin
      assert (u_reset_rule.low_edges == (reset_free ? 3'd0 : 3'(initial_edges - FREE_RESET_END)));
      if (initial_edges > FREE_RESET_END) begin
        assert (steps == '0 && `SAME_SETS);
      end
    end else begin
      assert (`SAME_SETS);
      if (steps[11]) assert (`SAME_STAGE11);
      if (steps[12]) assert (`SAME_STAGE12);
      if (steps[13]) assert (`SAME_STAGE13);
      if (steps[14]) assert (`SAME_STAGE14);
      if (steps[15]) assert (`SAME_STAGE15);
      if (steps[16]) assert (`SAME_STAGE16);
    end
`else
    assert (`SAME_REST);
    if (steps[13]) begin
      assert (`SAME_STAGE13);
    end
`endif

    // a step that does not open a sector has its predecessor one stage on
    if (checking) begin
      if (steps[4] && !u_original.start_4) assert (steps[5]);
      if (steps[5] && !u_original.u_noise.start_out) assert (steps[6]);
      if (steps[6] && !u_original.u_branch_metric.start_6) assert (steps[7]);
      if (steps[7] && !u_original.u_branch_metric.start_7) assert (steps[8]);
      if (steps[8] && !u_original.u_branch_metric.start_8) assert (steps[9]);
      if (steps[9] && !u_original.u_branch_metric.start_9) assert (steps[10]);
      if (steps[10] && !u_original.u_branch_metric.start_out) assert (steps[11]);
      if (steps[11] && !u_original.u_acs.start_11) assert (steps[12]);
      if (steps[12] && !u_original.u_acs.start_12) assert (steps[13]);
    end
  end
`endif

endmodule
