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
  // compared from then on.
  logic [2:0] initial_edges = 3'd0;
  logic       checking;

  always_ff @(posedge clk) begin
    if (!checking) begin
      initial_edges <= initial_edges + 3'd1;
    end
  end

  assign checking = (initial_edges == 3'd4);

  reset_rule u_reset_rule (
    .clk       (clk),
    .rst_pin_n (rst_n),
    .released  (checking)
  );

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
    if (smp_valid && !smp_start) begin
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
    if (steps[13]) begin
      assume (mutant_pm_in[0] == pm_in_0 && mutant_pm_in[1] == pm_in_1);
      assume (mutant_pm_in[2] == pm_in_2 && mutant_pm_in[3] == pm_in_3);
    end
    if (steps[15]) begin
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
`define SAME_REST (`SAME(valid) && `SAME(h0) && `SAME(h1) && `SAME(h2) && `SAME(adapt_16) \
    && `SAME(start_4) && `SAME(swap_4) && `SAME(sample_0) && `SAME(sample_1) \
    && `SAME(u_noise.start_out) && `SAME(u_noise.history_0) && `SAME(u_noise.history_1) \
    && `SAME(u_noise.noise_0) && `SAME(u_noise.noise_1) && `SAME(u_noise.noise_m1) \
    && `SAME(u_noise.noise_m2) \
    && `SAME(u_branch_metric.start_6) && `SAME(u_branch_metric.bank_6) \
    && `SAME(u_branch_metric.start_7) && `SAME(u_branch_metric.bank_7) \
    && `SAME(u_branch_metric.start_8) && `SAME(u_branch_metric.bank_8) \
    && `SAME(u_branch_metric.start_9) && `SAME(u_branch_metric.bank_9) \
    && `SAME(u_branch_metric.start_out) && `SAME(u_branch_metric.bank_out) \
    && `SAME(u_acs.start_11) && `SAME(u_acs.metric_11) && `SAME(u_acs.diff_11) \
    && `SAME(u_acs.start_dec_11) && `SAME(u_acs.start_12) && `SAME(u_acs.metric_12) \
    && `SAME(u_acs.diff_12) && `SAME(u_acs.start_dec_12) && `SAME(u_acs.start_pm_12) \
    && `SAME(u_adapt.bank_11) && `SAME(u_adapt.delta_p1_11) && `SAME(u_adapt.delta_p2_11) \
    && `SAME(u_adapt.delta_w_11) && `SAME(u_adapt.bank_12) && `SAME(u_adapt.delta_p1_12) \
    && `SAME(u_adapt.delta_p2_12) && `SAME(u_adapt.delta_w_12) \
    && `SAME(u_adapt.bank_14) && `SAME(u_adapt.branch_14) && `SAME(u_adapt.delta_p1_14) \
    && `SAME(u_adapt.delta_p2_14) && `SAME(u_adapt.delta_w_14) \
    && `SAME(u_adapt.bank_15) && `SAME(u_adapt.branch_15) && `SAME(u_adapt.delta_p1_15) \
    && `SAME(u_adapt.delta_p2_15) && `SAME(u_adapt.delta_w_15) \
    && `SAME(u_adapt.update_bank) && `SAME(u_adapt.update_branch) \
    && `SAME(u_adapt.delta_p1_16) && `SAME(u_adapt.delta_p2_16) && `SAME(u_adapt.delta_w_16) \
    && `SAME(u_set_banks.active_bank) \
    && `SAME(u_set_banks.g_bank[0].g_branch[0].word) && `SAME(u_set_banks.g_bank[0].g_branch[1].word) \
    && `SAME(u_set_banks.g_bank[0].g_branch[2].word) && `SAME(u_set_banks.g_bank[0].g_branch[3].word) \
    && `SAME(u_set_banks.g_bank[1].g_branch[0].word) && `SAME(u_set_banks.g_bank[1].g_branch[1].word) \
    && `SAME(u_set_banks.g_bank[1].g_branch[2].word) && `SAME(u_set_banks.g_bank[1].g_branch[3].word))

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

  always_comb begin
    assume (`SAME(u_branch_metric.metric) && `SAME(u_branch_metric.delta_w));
    assume (`SAME(u_branch_metric.delta_p1) && `SAME(u_branch_metric.delta_p2));
    assert (`BRANCH_INPUTS(u_original) == `BRANCH_INPUTS(u_mutant));
  end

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
    assert (`SAME_REST);
    if (steps[13]) begin
      assert (`SAME_STAGE13);
    end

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
