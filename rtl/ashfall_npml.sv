// Ashfall-NPML detector top with sixteen trellis tiles.
module ashfall_npml (
  input  logic         clk,
  input  logic         axi_clk,
  input  logic         rst_n,
  input  logic         axi_rst_n,
  input  logic         smp_valid,
  input  logic [5:0]   smp_data0,
  input  logic [5:0]   smp_data1,
  input  logic         smp_start,
  input  logic         smp_end,
  output logic         dec_valid,
  output logic [1:0]   dec_bits,
  output logic         dec_start,
  output logic         dec_end,
  input  logic         thru_in_valid,
  input  logic [255:0] thru_in_data,
  output logic         thru_out_valid,
  output logic [255:0] thru_out_data,
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [12:0]  s_axi_awaddr,
  input  logic [2:0]   s_axi_awprot,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  output logic [1:0]   s_axi_bresp,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  input  logic [12:0]  s_axi_araddr,
  input  logic [2:0]   s_axi_arprot,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  logic              core_rst_n;
  logic              axi_sync_rst_n;
  logic              tile_rst_stage;
  logic              tile_rst_n;

  logic [5:0]        tap_h0;
  logic [7:0]        tap_h1;
  logic [7:0]        tap_h2;
  logic              zone_pulse;
  logic [2:0]        zone_value;
  logic              writeback_pulse;
  logic              clear_pulse;
  logic              read_pulse;
  logic              write_pulse;
  logic [8:0]        entry;
  logic [33:0]       entry_data;
  logic              access_done;
  logic              access_waiting;
  logic [33:0]       read_data;
  logic [31:0]       zone_status;
  logic              engine_busy;
  logic              refused;
  logic              swap_ready;
  logic              sector_start;
  logic              sector_open;
  logic              no_flight;
  logic [31:0]       errors;
  logic [31:0]       sectors;

  logic              step_valid;
  logic              step_start;
  logic              step_end;
  logic [3:0]        row_valid;
  logic [3:0]        row_start;
  logic [3:0]        row_swap;
  logic [3:0][5:0]   row_data0;
  logic [3:0][5:0]   row_data1;
  logic [3:0][5:0]   row_h0;
  logic [3:0][7:0]   row_h1;
  logic [3:0][7:0]   row_h2;

  logic [15:0][11:0] pm_out;
  logic [15:0][11:0] pm_obs;
  logic [31:0]       decisions;
  logic [15:0][33:0] set_out;
  logic [15:0][1:0]  tile_scan_out;
  logic              set_shift;
  logic              set_copy;
  logic [33:0]       lo_set_in;
  logic [33:0]       hi_set_in;

  logic              write_valid;
  logic              write_start;
  logic              write_end;
  logic [3:0]        write_best;
  logic [15:0]       adapt_en;
  logic [31:0]       write_decisions;
  logic              frame_last;
  logic [7:0]        frame_index;
  logic [1:0]        decoded_bits;
  logic              out_valid;
  logic              out_start;
  logic              out_end;

  // RESETS
  reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_pin_n (rst_n),
    .rst_n     (core_rst_n)
  );

  reset_sync u_axi_reset_sync (
    .clk       (axi_clk),
    .rst_pin_n (axi_rst_n),
    .rst_n     (axi_sync_rst_n)
  );

  // The tiles see the reset two cycles late, ahead of the first sample.
  always_ff @(posedge clk) begin
    tile_rst_stage <= core_rst_n;
    tile_rst_n <= tile_rst_stage;
  end

  // CONTROL PORT
  axi_regs u_axi_regs (
    .clk             (axi_clk),
    .rst_n           (axi_sync_rst_n),
    .core_rst_n      (core_rst_n),
    .awvalid         (s_axi_awvalid),
    .awready         (s_axi_awready),
    .awaddr          (s_axi_awaddr),
    .wvalid          (s_axi_wvalid),
    .wready          (s_axi_wready),
    .wdata           (s_axi_wdata),
    .bvalid          (s_axi_bvalid),
    .bready          (s_axi_bready),
    .bresp           (s_axi_bresp),
    .arvalid         (s_axi_arvalid),
    .arready         (s_axi_arready),
    .araddr          (s_axi_araddr),
    .rvalid          (s_axi_rvalid),
    .rready          (s_axi_rready),
    .rdata           (s_axi_rdata),
    .rresp           (s_axi_rresp),
    .tap_h0          (tap_h0),
    .tap_h1          (tap_h1),
    .tap_h2          (tap_h2),
    .zone_pulse      (zone_pulse),
    .zone_value      (zone_value),
    .writeback_pulse (writeback_pulse),
    .clear_pulse     (clear_pulse),
    .read_pulse      (read_pulse),
    .write_pulse     (write_pulse),
    .entry           (entry),
    .entry_data      (entry_data),
    .access_done     (access_done),
    .access_waiting  (access_waiting),
    .read_data       (read_data),
    .zone_status     (zone_status),
    .sector_open     (sector_open),
    .no_flight       (no_flight),
    .engine_busy     (engine_busy),
    .errors          (errors),
    .sectors         (sectors)
  );

  // SAMPLES
  sample_dist u_sample_dist (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .smp_valid    (smp_valid),
    .smp_start    (smp_start),
    .smp_end      (smp_end),
    .smp_data0    (smp_data0),
    .smp_data1    (smp_data1),
    .tap_h0       (tap_h0),
    .tap_h1       (tap_h1),
    .tap_h2       (tap_h2),
    .swap_ready   (swap_ready),
    .refused      (refused),
    .clear_pulse  (clear_pulse),
    .sector_start (sector_start),
    .step_valid   (step_valid),
    .step_start   (step_start),
    .step_end     (step_end),
    .row_valid    (row_valid),
    .row_start    (row_start),
    .row_swap     (row_swap),
    .row_data0    (row_data0),
    .row_data1    (row_data1),
    .row_h0       (row_h0),
    .row_h1       (row_h1),
    .row_h2       (row_h2),
    .sector_open  (sector_open),
    .no_flight    (no_flight),
    .errors       (errors),
    .sectors      (sectors)
  );

  // SET ENGINE
  set_engine u_set_engine (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .sector_start    (sector_start),
    .no_flight       (no_flight),
    .zone_pulse      (zone_pulse),
    .zone_value      (zone_value),
    .writeback_pulse (writeback_pulse),
    .read_pulse      (read_pulse),
    .write_pulse     (write_pulse),
    .entry           (entry),
    .entry_data      (entry_data),
    .access_done     (access_done),
    .access_waiting  (access_waiting),
    .read_data       (read_data),
    .swap_ready      (swap_ready),
    .refused         (refused),
    .busy            (engine_busy),
    .zone_status     (zone_status),
    .set_shift       (set_shift),
    .set_copy        (set_copy),
    .lo_set_in       (lo_set_in),
    .hi_set_in       (hi_set_in),
    .lo_set_out      (set_out[2]),
    .hi_set_out      (set_out[3])
  );

  // TILE ARRAY
  // Tile s takes the metrics of tiles (s >> 2) + 4j on plain wires.
  npml_tile u_tile_0 (
    .clk        (clk),
    .rst_n      (tile_rst_n),
    .tile_state (4'd0),
    .smp_valid  (row_valid[3]),
    .smp_start  (row_start[3]),
    .smp_data0  (row_data0[3]),
    .smp_data1  (row_data1[3]),
    .set_swap   (row_swap[3]),
    .cfg_h0     (row_h0[3]),
    .cfg_h1     (row_h1[3]),
    .cfg_h2     (row_h2[3]),
    .pm_in_0    (pm_out[0]),
    .pm_in_1    (pm_out[4]),
    .pm_in_2    (pm_out[8]),
    .pm_in_3    (pm_out[12]),
    .pm_out     (pm_out[0]),
    .pm_obs     (pm_obs[0]),
    .dec_out    (decisions[1:0]),
    .set_in     (set_out[11]),
    .set_out    (set_out[0]),
    .set_shift  (set_shift),
    .set_copy   (set_copy),
    .adapt_en   (adapt_en[0]),
    .scan_en    (scan_en),
    .scan_in    ({tile_scan_out[0][0], tile_scan_out[2][1]}),
    .scan_out   (tile_scan_out[0])
  );

  npml_tile u_tile_1 (
    .clk        (clk),
    .rst_n      (tile_rst_n),
    .tile_state (4'd1),
    .smp_valid  (row_valid[2]),
    .smp_start  (row_start[2]),
    .smp_data0  (row_data0[2]),
    .smp_data1  (row_data1[2]),
    .set_swap   (row_swap[2]),
    .cfg_h0     (row_h0[2]),
    .cfg_h1     (row_h1[2]),
    .cfg_h2     (row_h2[2]),
    .pm_in_0    (pm_out[0]),
    .pm_in_1    (pm_out[4]),
    .pm_in_2    (pm_out[8]),
    .pm_in_3    (pm_out[12]),
    .pm_out     (pm_out[1]),
    .pm_obs     (pm_obs[1]),
    .dec_out    (decisions[3:2]),
    .set_in     (set_out[14]),
    .set_out    (set_out[1]),
    .set_shift  (set_shift),
    .set_copy   (set_copy),
    .adapt_en   (adapt_en[1]),
    .scan_en    (scan_en),
    .scan_in    ({tile_scan_out[1][0], tile_scan_out[11][1]}),
    .scan_out   (tile_scan_out[1])
  );

  npml_tile u_tile_2 (
    .clk        (clk),
    .rst_n      (tile_rst_n),
    .tile_state (4'd2),
    .smp_valid  (row_valid[3]),
    .smp_start  (row_start[3]),
    .smp_data0  (row_data0[3]),
    .smp_data1  (row_data1[3]),
    .set_swap   (row_swap[3]),
    .cfg_h0     (row_h0[3]),
    .cfg_h1     (row_h1[3]),
    .cfg_h2     (row_h2[3]),
    .pm_in_0    (pm_out[0]),
    .pm_in_1    (pm_out[4]),
    .pm_in_2    (pm_out[8]),
    .pm_in_3    (pm_out[12]),
    .pm_out     (pm_out[2]),
    .pm_obs     (pm_obs[2]),
    .dec_out    (decisions[5:4]),
    .set_in     (set_out[0]),
    .set_out    (set_out[2]),
    .set_shift  (set_shift),
    .set_copy   (set_copy),
    .adapt_en   (adapt_en[2]),
    .scan_en    (scan_en),
    .scan_in    ({tile_scan_out[2][0], scan_in[3]}),
    .scan_out   (tile_scan_out[2])
  );

  npml_tile u_tile_3 (
    .clk        (clk),
    .rst_n      (tile_rst_n),
    .tile_state (4'd3),
    .smp_valid  (row_valid[3]),
    .smp_start  (row_start[3]),
    .smp_data0  (row_data0[3]),
    .smp_data1  (row_data1[3]),
    .set_swap   (row_swap[3]),
    .cfg_h0     (row_h0[3]),
    .cfg_h1     (row_h1[3]),
    .cfg_h2     (row_h2[3]),
    .pm_in_0    (pm_out[0]),
    .pm_in_1    (pm_out[4]),
    .pm_in_2    (pm_out[8]),
    .pm_in_3    (pm_out[12]),
    .pm_out     (pm_out[3]),
    .pm_obs     (pm_obs[3]),
    .dec_out    (decisions[7:6]),
    .set_in     (set_out[12]),
    .set_out    (set_out[3]),
    .set_shift  (set_shift),
    .set_copy   (set_copy),
    .adapt_en   (adapt_en[3]),
    .scan_en    (scan_en),
    .scan_in    ({tile_scan_out[3][0], tile_scan_out[0][1]}),
    .scan_out   (tile_scan_out[3])
  );

  npml_tile u_tile_4 (
    .clk        (clk),
    .rst_n      (tile_rst_n),
    .tile_state (4'd4),
    .smp_valid  (row_valid[1]),
    .smp_start  (row_start[1]),
    .smp_data0  (row_data0[1]),
    .smp_data1  (row_data1[1]),
    .set_swap   (row_swap[1]),
    .cfg_h0     (row_h0[1]),
    .cfg_h1     (row_h1[1]),
    .cfg_h2     (row_h2[1]),
    .pm_in_0    (pm_out[1]),
    .pm_in_1    (pm_out[5]),
    .pm_in_2    (pm_out[9]),
    .pm_in_3    (pm_out[13]),
    .pm_out     (pm_out[4]),
    .pm_obs     (pm_obs[4]),
    .dec_out    (decisions[9:8]),
    .set_in     (set_out[6]),
    .set_out    (set_out[4]),
    .set_shift  (set_shift),
    .set_copy   (set_copy),
    .adapt_en   (adapt_en[4]),
    .scan_en    (scan_en),
    .scan_in    ({tile_scan_out[4][0], tile_scan_out[10][1]}),
    .scan_out   (tile_scan_out[4])
  );

  npml_tile u_tile_5 (
    .clk        (clk),
    .rst_n      (tile_rst_n),
    .tile_state (4'd5),
    .smp_valid  (row_valid[0]),
    .smp_start  (row_start[0]),
    .smp_data0  (row_data0[0]),
    .smp_data1  (row_data1[0]),
    .set_swap   (row_swap[0]),
    .cfg_h0     (row_h0[0]),
    .cfg_h1     (row_h1[0]),
    .cfg_h2     (row_h2[0]),
    .pm_in_0    (pm_out[1]),
    .pm_in_1    (pm_out[5]),
    .pm_in_2    (pm_out[9]),
    .pm_in_3    (pm_out[13]),
    .pm_out     (pm_out[5]),
    .pm_obs     (pm_obs[5]),
    .dec_out    (decisions[11:10]),
    .set_in     (hi_set_in),
    .set_out    (set_out[5]),
    .set_shift  (set_shift),
    .set_copy   (set_copy),
    .adapt_en   (adapt_en[5]),
    .scan_en    (scan_en),
    .scan_in    ({tile_scan_out[5][0], tile_scan_out[6][1]}),
    .scan_out   (tile_scan_out[5])
  );

  npml_tile u_tile_6 (
    .clk        (clk),
    .rst_n      (tile_rst_n),
    .tile_state (4'd6),
    .smp_valid  (row_valid[0]),
    .smp_start  (row_start[0]),
    .smp_data0  (row_data0[0]),
    .smp_data1  (row_data1[0]),
    .set_swap   (row_swap[0]),
    .cfg_h0     (row_h0[0]),
    .cfg_h1     (row_h1[0]),
    .cfg_h2     (row_h2[0]),
    .pm_in_0    (pm_out[1]),
    .pm_in_1    (pm_out[5]),
    .pm_in_2    (pm_out[9]),
    .pm_in_3    (pm_out[13]),
    .pm_out     (pm_out[6]),
    .pm_obs     (pm_obs[6]),
    .dec_out    (decisions[13:12]),
    .set_in     (set_out[9]),
    .set_out    (set_out[6]),
    .set_shift  (set_shift),
    .set_copy   (set_copy),
    .adapt_en   (adapt_en[6]),
    .scan_en    (scan_en),
    .scan_in    ({tile_scan_out[6][0], tile_scan_out[9][1]}),
    .scan_out   (tile_scan_out[6])
  );

  npml_tile u_tile_7 (
    .clk        (clk),
    .rst_n      (tile_rst_n),
    .tile_state (4'd7),
    .smp_valid  (row_valid[0]),
    .smp_start  (row_start[0]),
    .smp_data0  (row_data0[0]),
    .smp_data1  (row_data1[0]),
    .set_swap   (row_swap[0]),
    .cfg_h0     (row_h0[0]),
    .cfg_h1     (row_h1[0]),
    .cfg_h2     (row_h2[0]),
    .pm_in_0    (pm_out[1]),
    .pm_in_1    (pm_out[5]),
    .pm_in_2    (pm_out[9]),
    .pm_in_3    (pm_out[13]),
    .pm_out     (pm_out[7]),
    .pm_obs     (pm_obs[7]),
    .dec_out    (decisions[15:14]),
    .set_in     (set_out[5]),
    .set_out    (set_out[7]),
    .set_shift  (set_shift),
    .set_copy   (set_copy),
    .adapt_en   (adapt_en[7]),
    .scan_en    (scan_en),
    .scan_in    ({tile_scan_out[7][0], tile_scan_out[5][1]}),
    .scan_out   (tile_scan_out[7])
  );

  npml_tile u_tile_8 (
    .clk        (clk),
    .rst_n      (tile_rst_n),
    .tile_state (4'd8),
    .smp_valid  (row_valid[2]),
    .smp_start  (row_start[2]),
    .smp_data0  (row_data0[2]),
    .smp_data1  (row_data1[2]),
    .set_swap   (row_swap[2]),
    .cfg_h0     (row_h0[2]),
    .cfg_h1     (row_h1[2]),
    .cfg_h2     (row_h2[2]),
    .pm_in_0    (pm_out[2]),
    .pm_in_1    (pm_out[6]),
    .pm_in_2    (pm_out[10]),
    .pm_in_3    (pm_out[14]),
    .pm_out     (pm_out[8]),
    .pm_obs     (pm_obs[8]),
    .dec_out    (decisions[17:16]),
    .set_in     (set_out[10]),
    .set_out    (set_out[8]),
    .set_shift  (set_shift),
    .set_copy   (set_copy),
    .adapt_en   (adapt_en[8]),
    .scan_en    (scan_en),
    .scan_in    ({tile_scan_out[8][0], scan_in[2]}),
    .scan_out   (tile_scan_out[8])
  );

  npml_tile u_tile_9 (
    .clk        (clk),
    .rst_n      (tile_rst_n),
    .tile_state (4'd9),
    .smp_valid  (row_valid[0]),
    .smp_start  (row_start[0]),
    .smp_data0  (row_data0[0]),
    .smp_data1  (row_data1[0]),
    .set_swap   (row_swap[0]),
    .cfg_h0     (row_h0[0]),
    .cfg_h1     (row_h1[0]),
    .cfg_h2     (row_h2[0]),
    .pm_in_0    (pm_out[2]),
    .pm_in_1    (pm_out[6]),
    .pm_in_2    (pm_out[10]),
    .pm_in_3    (pm_out[14]),
    .pm_out     (pm_out[9]),
    .pm_obs     (pm_obs[9]),
    .dec_out    (decisions[19:18]),
    .set_in     (lo_set_in),
    .set_out    (set_out[9]),
    .set_shift  (set_shift),
    .set_copy   (set_copy),
    .adapt_en   (adapt_en[9]),
    .scan_en    (scan_en),
    .scan_in    ({tile_scan_out[9][0], scan_in[0]}),
    .scan_out   (tile_scan_out[9])
  );

  npml_tile u_tile_10 (
    .clk        (clk),
    .rst_n      (tile_rst_n),
    .tile_state (4'd10),
    .smp_valid  (row_valid[1]),
    .smp_start  (row_start[1]),
    .smp_data0  (row_data0[1]),
    .smp_data1  (row_data1[1]),
    .set_swap   (row_swap[1]),
    .cfg_h0     (row_h0[1]),
    .cfg_h1     (row_h1[1]),
    .cfg_h2     (row_h2[1]),
    .pm_in_0    (pm_out[2]),
    .pm_in_1    (pm_out[6]),
    .pm_in_2    (pm_out[10]),
    .pm_in_3    (pm_out[14]),
    .pm_out     (pm_out[10]),
    .pm_obs     (pm_obs[10]),
    .dec_out    (decisions[21:20]),
    .set_in     (set_out[4]),
    .set_out    (set_out[10]),
    .set_shift  (set_shift),
    .set_copy   (set_copy),
    .adapt_en   (adapt_en[10]),
    .scan_en    (scan_en),
    .scan_in    ({tile_scan_out[10][0], scan_in[1]}),
    .scan_out   (tile_scan_out[10])
  );

  npml_tile u_tile_11 (
    .clk        (clk),
    .rst_n      (tile_rst_n),
    .tile_state (4'd11),
    .smp_valid  (row_valid[2]),
    .smp_start  (row_start[2]),
    .smp_data0  (row_data0[2]),
    .smp_data1  (row_data1[2]),
    .set_swap   (row_swap[2]),
    .cfg_h0     (row_h0[2]),
    .cfg_h1     (row_h1[2]),
    .cfg_h2     (row_h2[2]),
    .pm_in_0    (pm_out[2]),
    .pm_in_1    (pm_out[6]),
    .pm_in_2    (pm_out[10]),
    .pm_in_3    (pm_out[14]),
    .pm_out     (pm_out[11]),
    .pm_obs     (pm_obs[11]),
    .dec_out    (decisions[23:22]),
    .set_in     (set_out[8]),
    .set_out    (set_out[11]),
    .set_shift  (set_shift),
    .set_copy   (set_copy),
    .adapt_en   (adapt_en[11]),
    .scan_en    (scan_en),
    .scan_in    ({tile_scan_out[11][0], tile_scan_out[8][1]}),
    .scan_out   (tile_scan_out[11])
  );

  npml_tile u_tile_12 (
    .clk        (clk),
    .rst_n      (tile_rst_n),
    .tile_state (4'd12),
    .smp_valid  (row_valid[3]),
    .smp_start  (row_start[3]),
    .smp_data0  (row_data0[3]),
    .smp_data1  (row_data1[3]),
    .set_swap   (row_swap[3]),
    .cfg_h0     (row_h0[3]),
    .cfg_h1     (row_h1[3]),
    .cfg_h2     (row_h2[3]),
    .pm_in_0    (pm_out[3]),
    .pm_in_1    (pm_out[7]),
    .pm_in_2    (pm_out[11]),
    .pm_in_3    (pm_out[15]),
    .pm_out     (pm_out[12]),
    .pm_obs     (pm_obs[12]),
    .dec_out    (decisions[25:24]),
    .set_in     (set_out[15]),
    .set_out    (set_out[12]),
    .set_shift  (set_shift),
    .set_copy   (set_copy),
    .adapt_en   (adapt_en[12]),
    .scan_en    (scan_en),
    .scan_in    ({tile_scan_out[12][0], tile_scan_out[3][1]}),
    .scan_out   (tile_scan_out[12])
  );

  npml_tile u_tile_13 (
    .clk        (clk),
    .rst_n      (tile_rst_n),
    .tile_state (4'd13),
    .smp_valid  (row_valid[1]),
    .smp_start  (row_start[1]),
    .smp_data0  (row_data0[1]),
    .smp_data1  (row_data1[1]),
    .set_swap   (row_swap[1]),
    .cfg_h0     (row_h0[1]),
    .cfg_h1     (row_h1[1]),
    .cfg_h2     (row_h2[1]),
    .pm_in_0    (pm_out[3]),
    .pm_in_1    (pm_out[7]),
    .pm_in_2    (pm_out[11]),
    .pm_in_3    (pm_out[15]),
    .pm_out     (pm_out[13]),
    .pm_obs     (pm_obs[13]),
    .dec_out    (decisions[27:26]),
    .set_in     (set_out[7]),
    .set_out    (set_out[13]),
    .set_shift  (set_shift),
    .set_copy   (set_copy),
    .adapt_en   (adapt_en[13]),
    .scan_en    (scan_en),
    .scan_in    ({tile_scan_out[13][0], tile_scan_out[14][1]}),
    .scan_out   (tile_scan_out[13])
  );

  npml_tile u_tile_14 (
    .clk        (clk),
    .rst_n      (tile_rst_n),
    .tile_state (4'd14),
    .smp_valid  (row_valid[1]),
    .smp_start  (row_start[1]),
    .smp_data0  (row_data0[1]),
    .smp_data1  (row_data1[1]),
    .set_swap   (row_swap[1]),
    .cfg_h0     (row_h0[1]),
    .cfg_h1     (row_h1[1]),
    .cfg_h2     (row_h2[1]),
    .pm_in_0    (pm_out[3]),
    .pm_in_1    (pm_out[7]),
    .pm_in_2    (pm_out[11]),
    .pm_in_3    (pm_out[15]),
    .pm_out     (pm_out[14]),
    .pm_obs     (pm_obs[14]),
    .dec_out    (decisions[29:28]),
    .set_in     (set_out[13]),
    .set_out    (set_out[14]),
    .set_shift  (set_shift),
    .set_copy   (set_copy),
    .adapt_en   (adapt_en[14]),
    .scan_en    (scan_en),
    .scan_in    ({tile_scan_out[14][0], tile_scan_out[4][1]}),
    .scan_out   (tile_scan_out[14])
  );

  npml_tile u_tile_15 (
    .clk        (clk),
    .rst_n      (tile_rst_n),
    .tile_state (4'd15),
    .smp_valid  (row_valid[2]),
    .smp_start  (row_start[2]),
    .smp_data0  (row_data0[2]),
    .smp_data1  (row_data1[2]),
    .set_swap   (row_swap[2]),
    .cfg_h0     (row_h0[2]),
    .cfg_h1     (row_h1[2]),
    .cfg_h2     (row_h2[2]),
    .pm_in_0    (pm_out[3]),
    .pm_in_1    (pm_out[7]),
    .pm_in_2    (pm_out[11]),
    .pm_in_3    (pm_out[15]),
    .pm_out     (pm_out[15]),
    .pm_obs     (pm_obs[15]),
    .dec_out    (decisions[31:30]),
    .set_in     (set_out[1]),
    .set_out    (set_out[15]),
    .set_shift  (set_shift),
    .set_copy   (set_copy),
    .adapt_en   (adapt_en[15]),
    .scan_en    (scan_en),
    .scan_in    ({tile_scan_out[15][0], tile_scan_out[1][1]}),
    .scan_out   (tile_scan_out[15])
  );

  // BEST STATE AND TRACEBACK
  best_state u_best_state (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .step_valid    (step_valid),
    .step_start    (step_start),
    .step_end      (step_end),
    .decisions     (decisions),
    .metrics       (pm_obs),
    .out_valid     (write_valid),
    .out_start     (write_start),
    .out_end       (write_end),
    .out_best      (write_best),
    .out_decisions (write_decisions),
    .adapt_en      (adapt_en)
  );

  traceback u_traceback (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .in_valid     (write_valid),
    .in_start     (write_start),
    .in_end       (write_end),
    .in_best      (write_best),
    .in_decisions (write_decisions),
    .frame_last   (frame_last),
    .frame_index  (frame_index),
    .decoded_bits (decoded_bits),
    .step_valid   (out_valid),
    .step_start   (out_start),
    .step_end     (out_end)
  );

  reversal_buffer u_reversal_buffer (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .frame_last  (frame_last),
    .frame_index (frame_index),
    .write_bits  (decoded_bits),
    .step_valid  (out_valid),
    .step_start  (out_start),
    .step_end    (out_end),
    .dec_valid   (dec_valid),
    .dec_bits    (dec_bits),
    .dec_start   (dec_start),
    .dec_end     (dec_end)
  );

  // THROUGH BUS
  thru_bus u_thru_bus (
    .clk       (clk),
    .scan_en   (scan_en),
    .in_valid  (thru_in_valid),
    .in_data   (thru_in_data),
    .out_valid (thru_out_valid),
    .out_data  (thru_out_data)
  );

  // SCAN
  // Chains 4 to 7 run through the top's own registers and are stitched in the flow.
  assign scan_out[0] = tile_scan_out[7][1];
  assign scan_out[1] = tile_scan_out[13][1];
  assign scan_out[2] = tile_scan_out[15][1];
  assign scan_out[3] = tile_scan_out[12][1];
  assign scan_out[7:4] = 4'd0;

endmodule
