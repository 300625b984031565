`timescale 1ns/1ps

module ashfall_tb;

  // REGISTER MAP
  localparam logic [12:0] REG_ID      = 13'h000;
  localparam logic [12:0] REG_TARGET  = 13'h004;
  localparam logic [12:0] REG_ZONE    = 13'h008;
  localparam logic [12:0] REG_CMD     = 13'h00C;
  localparam logic [12:0] REG_STATUS  = 13'h010;
  localparam logic [12:0] REG_ERRORS  = 13'h014;
  localparam logic [12:0] REG_SECTORS = 13'h018;
  localparam logic [12:0] SET_WINDOW  = 13'h1000;

  localparam logic [31:0] ID_VALUE     = 32'h4E50_4D4C;
  localparam logic [31:0] TARGET_RESET = 32'h00F8_200C;
  localparam logic [1:0]  OKAY   = 2'b00;
  localparam logic [1:0]  SLVERR = 2'b10;

  localparam longint LATENCY   = 1048;
  localparam int     NO_ZONE   = 8;
  localparam int     STIM_SIZE = 65536;

  // PINS
  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  logic rst_n = 1'b0;
  logic axi_rst_n = 1'b0;

  logic       smp_valid = 1'b0;
  logic       smp_start = 1'b0;
  logic       smp_end = 1'b0;
  logic [5:0] smp_data0 = '0;
  logic [5:0] smp_data1 = '0;
  wire        dec_valid;
  wire  [1:0] dec_bits;
  wire        dec_start;
  wire        dec_end;

  logic         thru_in_valid = 1'b0;
  logic [255:0] thru_in_data = '0;
  wire          thru_out_valid;
  wire  [255:0] thru_out_data;

  logic        s_axi_awvalid = 1'b0;
  wire         s_axi_awready;
  logic [12:0] s_axi_awaddr = '0;
  logic        s_axi_wvalid = 1'b0;
  wire         s_axi_wready;
  logic [31:0] s_axi_wdata = '0;
  wire         s_axi_bvalid;
  logic        s_axi_bready = 1'b1;
  wire   [1:0] s_axi_bresp;
  logic        s_axi_arvalid = 1'b0;
  wire         s_axi_arready;
  logic [12:0] s_axi_araddr = '0;
  wire         s_axi_rvalid;
  logic        s_axi_rready = 1'b1;
  wire  [31:0] s_axi_rdata;
  wire   [1:0] s_axi_rresp;

  wire [7:0] scan_out;

  ashfall_npml dut (
    .clk            (clk),
    .axi_clk        (axi_clk),
    .rst_n          (rst_n),
    .axi_rst_n      (axi_rst_n),
    .smp_valid      (smp_valid),
    .smp_data0      (smp_data0),
    .smp_data1      (smp_data1),
    .smp_start      (smp_start),
    .smp_end        (smp_end),
    .dec_valid      (dec_valid),
    .dec_bits       (dec_bits),
    .dec_start      (dec_start),
    .dec_end        (dec_end),
    .thru_in_valid  (thru_in_valid),
    .thru_in_data   (thru_in_data),
    .thru_out_valid (thru_out_valid),
    .thru_out_data  (thru_out_data),
    .s_axi_awvalid  (s_axi_awvalid),
    .s_axi_awready  (s_axi_awready),
    .s_axi_awaddr   (s_axi_awaddr),
    .s_axi_awprot   (3'b000),
    .s_axi_wvalid   (s_axi_wvalid),
    .s_axi_wready   (s_axi_wready),
    .s_axi_wdata    (s_axi_wdata),
    .s_axi_wstrb    (4'hF),
    .s_axi_bvalid   (s_axi_bvalid),
    .s_axi_bready   (s_axi_bready),
    .s_axi_bresp    (s_axi_bresp),
    .s_axi_arvalid  (s_axi_arvalid),
    .s_axi_arready  (s_axi_arready),
    .s_axi_araddr   (s_axi_araddr),
    .s_axi_arprot   (3'b000),
    .s_axi_rvalid   (s_axi_rvalid),
    .s_axi_rready   (s_axi_rready),
    .s_axi_rdata    (s_axi_rdata),
    .s_axi_rresp    (s_axi_rresp),
    .scan_en        (1'b0),
    .scan_in        (8'h00),
    .scan_out       (scan_out)
  );

  // REPORTING
  string test_name = "";
  int    error_count = 0;

  function automatic longint core_cycle_now();
    return edge_count - core_zero;
  endfunction

  int printed_errors = 0;

  function automatic void error(string text);
    error_count++;
    printed_errors++;
    $display("ERROR at edge %0d (core cycle %0d): %s", edge_count, core_cycle_now(), text);
    if (printed_errors == 25) begin
      $display("BENCH FAIL %s: stopped after %0d errors", test_name, error_count);
      $finish;
    end
  endfunction

  // Repeated output mismatches are counted and only the first few printed.
  int missing_outputs = 0;
  int unexpected_outputs = 0;

  function automatic void output_error(ref int count, input string text);
    count++;
    if (count <= 4)
      error(text);
    else
      error_count++;
  endfunction

  function automatic void abort(string text);
    $display("ERROR at edge %0d (core cycle %0d): %s", edge_count, core_cycle_now(), text);
    $display("BENCH FAIL %s: %s", test_name, text);
    $finish;
  endfunction

  function automatic void note(string text);
    $display("[%0d] %s", edge_count, text);
  endfunction

  // CLOCKS
  // Both clocks change in one step so that the two domains see a common edge,
  // as from the divider of the real system. The counters follow the rising edges.
  real    period_ns = 1.25;
  longint edge_count = 0;
  longint axi_cycle_edge = 0;

  // Reset state seen from the pins. A domain changes state at the second
  // rising edge of its clock that samples its pin at the new level.
  longint core_zero = 0;
  longint core_enter = -1;
  longint axi_zero = 0;
  longint axi_enter = -1;
  bit     core_in_reset = 1'b1;
  bit     axi_in_reset = 1'b1;
  int     core_high_run = 0;
  int     core_low_run = 0;
  int     axi_high_run = 0;
  int     axi_low_run = 0;

  initial begin : clocks
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.25;
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      axi_clk = !axi_clk;
      edge_count++;
      if (rst_n) begin
        core_high_run++;
        core_low_run = 0;
      end else begin
        core_low_run++;
        core_high_run = 0;
      end
      if (core_high_run == 2) begin
        core_zero = edge_count;
        core_in_reset = 1'b0;
      end
      if (core_low_run == 2) begin
        core_enter = edge_count;
        core_in_reset = 1'b1;
      end
      if (axi_clk) begin
        axi_cycle_edge = edge_count;
        if (axi_rst_n) begin
          axi_high_run++;
          axi_low_run = 0;
        end else begin
          axi_low_run++;
          axi_high_run = 0;
        end
        if (axi_high_run == 2) begin
          axi_zero = edge_count;
          axi_in_reset = 1'b0;
        end
        if (axi_low_run == 2) begin
          axi_enter = edge_count;
          axi_in_reset = 1'b1;
        end
      end
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  task automatic wait_edge(longint target_edge);
    while (edge_count < target_edge)
      @(negedge clk);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  function automatic longint aligned_edge(longint earliest);
    longint offset;
    offset = earliest - core_zero;
    offset = ((offset + 255) / 256) * 256;
    return core_zero + offset;
  endfunction

  // WATCHDOG
  initial begin : watchdog
    longint limit;
    real    period;
    limit = 400000;
    void'($value$plusargs("max_cycles=%d", limit));
    if (!$value$plusargs("period_ns=%f", period))
      period = 1.25;
    #(period * real'(limit));
    abort($sformatf("watchdog: no verdict after %0d cycles", limit));
  end

  // THROUGH BUS
  // Random traffic in every run. The output of cycle c must equal the input of
  // cycle c-2, and the data holds while the valid is low.
  bit           thru_on = 1'b0;
  int           thru_driven = 0;
  bit           thru_valid_1 = 1'b0;
  bit           thru_valid_2 = 1'b0;
  logic [255:0] thru_data_1 = '0;
  logic [255:0] thru_data_2 = '0;
  bit           thru_held_known = 1'b0;
  logic [255:0] thru_held = '0;
  longint       thru_words = 0;

  function automatic logic [255:0] random_word();
    logic [255:0] word;
    for (int part = 0; part < 8; part++)
      word[32 * part +: 32] = $urandom;
    return word;
  endfunction

  always @(negedge clk) begin
    if (thru_on) begin
      if (thru_driven >= 2) begin
        if (thru_out_valid !== thru_valid_2)
          error($sformatf("thru_out_valid %b, expected %b", thru_out_valid, thru_valid_2));
        else if (thru_valid_2) begin
          if (thru_out_data !== thru_data_2)
            error("thru_out_data differs from the input two cycles earlier");
          thru_held = thru_data_2;
          thru_held_known = 1'b1;
          thru_words++;
        end else if (thru_held_known && thru_out_data !== thru_held)
          error("thru_out_data changed while thru_out_valid was low");
      end
      thru_valid_2 = thru_valid_1;
      thru_data_2 = thru_data_1;
      thru_valid_1 = ($urandom % 4) != 0;
      thru_data_1 = random_word();
      thru_in_valid = thru_valid_1;
      thru_in_data = thru_data_1;
      thru_driven++;
    end
  end

  // DECISION CHECKER
  // dec_plan holds one entry per cycle in which an output is due:
  // [5] may be absent, [4] bits known, [3] dec_end, [2] dec_start, [1:0] dec_bits.
  bit       dec_check_on = 1'b0;
  bit [5:0] dec_plan [longint];
  longint   plan_last = 0;
  bit       dec_open = 1'b0;
  longint   span_first = -1;
  longint   span_last = -1;
  longint   span_bits = 0;
  longint   dec_seen = 0;

  function automatic void plan_output(longint at_edge, bit [5:0] entry);
    if (dec_plan.exists(at_edge))
      error($sformatf("two outputs planned for edge %0d", at_edge));
    dec_plan[at_edge] = entry;
    if (at_edge > plan_last)
      plan_last = at_edge;
  endfunction

  function automatic void plan_frame(longint first_edge, int length);
    for (int step = 0; step < length; step++)
      plan_output(first_edge + step, {2'b00, step == length - 1, step == 0, 2'b00});
  endfunction

  function automatic void drop_plan_from(longint from_edge);
    longint at;
    if (dec_plan.first(at)) begin
      do begin
        if (at >= from_edge)
          dec_plan.delete(at);
      end while (dec_plan.next(at));
    end
  endfunction

  always @(negedge clk) begin
    if (dec_check_on) begin
      longint   now;
      bit [5:0] entry;
      now = edge_count;
      if (core_in_reset && now > core_enter)
        dec_open = 1'b0;
      if (dec_plan.exists(now)) begin
        entry = dec_plan[now];
        dec_plan.delete(now);
        if (!dec_valid) begin
          if (!entry[5])
            output_error(missing_outputs, $sformatf("missing decision output (core cycle %0d)", now - core_zero));
        end else begin
          if (dec_start !== entry[2] || dec_end !== entry[3])
            error($sformatf("dec_start/dec_end %b/%b, expected %b/%b", dec_start, dec_end, entry[2], entry[3]));
          if (entry[4] && dec_bits !== entry[1:0])
            error($sformatf("dec_bits %b, expected %b", dec_bits, entry[1:0]));
        end
      end else if (dec_valid)
        output_error(unexpected_outputs, "unexpected dec_valid");
      if (!dec_valid && (dec_bits !== 2'b00 || dec_start !== 1'b0 || dec_end !== 1'b0))
        error("dec_bits, dec_start or dec_end nonzero while dec_valid is low");
      if (dec_valid) begin
        dec_seen++;
        if (dec_start) begin
          if (dec_open)
            error("dec_start inside an open output sector");
          dec_open = 1'b1;
          if (span_first < 0)
            span_first = now;
        end
      end
      if (dec_open) begin
        if (!dec_valid)
          output_error(missing_outputs, "dec_valid low between dec_start and dec_end");
        else
          span_bits += 2;
      end
      if (dec_valid && dec_end) begin
        if (!dec_open)
          error("dec_end with no output sector open");
        dec_open = 1'b0;
        span_last = now;
      end
    end
  end

  task automatic wait_plan_done();
    wait_edge(plan_last + 2);
    if (dec_plan.size() != 0)
      error($sformatf("%0d planned outputs were never checked", dec_plan.size()));
  endtask

  // AXI4-LITE MASTER
  // Inputs change at the clk falling edge inside the first half of an AXI
  // cycle and outputs are sampled at the falling edge of its second half, so
  // neither side races the axi_clk rising edge.
  bit     write_busy = 1'b0;
  bit     read_busy = 1'b0;
  longint last_aw_edge = -1;
  longint last_ar_edge = -1;
  int     axi_timeout = 4000;

  task automatic axi_drive_point();
    @(negedge clk);
    while (!axi_clk)
      @(negedge clk);
  endtask

  task automatic axi_sample_point();
    @(negedge clk);
    while (axi_clk)
      @(negedge clk);
  endtask

  task automatic axi_write_raw(input logic [12:0] address, input logic [31:0] data,
                               output logic [1:0] response, output bit completed);
    bit address_done;
    bit data_done;
    int cycles;
    address_done = 1'b0;
    data_done = 1'b0;
    cycles = 0;
    completed = 1'b0;
    response = 2'b11;
    while (write_busy)
      @(negedge clk);
    write_busy = 1'b1;
    axi_drive_point();
    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    forever begin
      axi_sample_point();
      if (s_axi_bvalid) begin
        if (!(address_done && data_done))
          error("bvalid before the write address and data were taken");
        response = s_axi_bresp;
        completed = 1'b1;
        break;
      end
      if (s_axi_awvalid && s_axi_awready) begin
        address_done = 1'b1;
        last_aw_edge = axi_cycle_edge;
      end
      if (s_axi_wvalid && s_axi_wready)
        data_done = 1'b1;
      cycles++;
      if (cycles > axi_timeout)
        abort($sformatf("AXI write to 0x%03x got no response in %0d AXI cycles", address, axi_timeout));
      // Once taken, address and data are free to change. The address moves
      // to another word of the same kind (entry index flipped) and the data
      // to its complement, which a slave must never act on.
      axi_drive_point();
      if (address_done) begin
        s_axi_awvalid = 1'b0;
        s_axi_awaddr = address ^ 13'h0ff8;
      end
      if (data_done) begin
        s_axi_wvalid = 1'b0;
        s_axi_wdata = ~data;
      end
    end
    write_busy = 1'b0;
  endtask

  // A write whose response is held back by bready for hold AXI cycles. Once
  // the address and data are taken the channels carry decoy values, which a
  // slave must never act on.
  task automatic axi_write_held(input logic [12:0] address, input logic [31:0] data, input int hold,
                                input logic [12:0] decoy_address, input logic [31:0] decoy_data);
    bit         address_done;
    bit         data_done;
    int         cycles;
    logic [1:0] response;
    address_done = 1'b0;
    data_done = 1'b0;
    cycles = 0;
    while (write_busy)
      @(negedge clk);
    write_busy = 1'b1;
    axi_drive_point();
    s_axi_bready = 1'b0;
    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    forever begin
      axi_sample_point();
      if (s_axi_bvalid)
        break;
      if (s_axi_awvalid && s_axi_awready)
        address_done = 1'b1;
      if (s_axi_wvalid && s_axi_wready)
        data_done = 1'b1;
      cycles++;
      if (cycles > axi_timeout)
        abort($sformatf("AXI write to 0x%03x got no response in %0d AXI cycles", address, axi_timeout));
      axi_drive_point();
      if (address_done) begin
        s_axi_awvalid = 1'b0;
        s_axi_awaddr = decoy_address;
      end
      if (data_done) begin
        s_axi_wvalid = 1'b0;
        s_axi_wdata = decoy_data;
      end
    end
    if (!(address_done && data_done))
      error("bvalid before the write address and data were taken");
    response = s_axi_bresp;
    if (response !== OKAY)
      error($sformatf("held write to 0x%03x answered %b", address, response));

    // the response stays until bready, then goes exactly once
    for (int cycle = 0; cycle < hold; cycle++) begin
      axi_sample_point();
      if (s_axi_bvalid !== 1'b1 || s_axi_bresp !== response)
        error($sformatf("write response %b/%b while bready was low, expected 1/%b", s_axi_bvalid, s_axi_bresp, response));
    end
    axi_drive_point();
    s_axi_bready = 1'b1;
    axi_sample_point();
    if (s_axi_bvalid !== 1'b1)
      error("write response withdrawn before bready");
    for (int cycle = 0; cycle < 4; cycle++) begin
      axi_sample_point();
      if (s_axi_bvalid !== 1'b0)
        error("second write response after a held one");
    end
    write_busy = 1'b0;
  endtask

  task automatic axi_read_raw(input logic [12:0] address, output logic [31:0] data,
                              output logic [1:0] response, output bit completed);
    bit address_done;
    int cycles;
    address_done = 1'b0;
    cycles = 0;
    completed = 1'b0;
    response = 2'b11;
    data = '0;
    while (read_busy)
      @(negedge clk);
    read_busy = 1'b1;
    axi_drive_point();
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    forever begin
      axi_sample_point();
      if (s_axi_rvalid) begin
        if (!address_done)
          error("rvalid before the read address was taken");
        data = s_axi_rdata;
        response = s_axi_rresp;
        completed = 1'b1;
        break;
      end
      if (s_axi_arvalid && s_axi_arready) begin
        address_done = 1'b1;
        last_ar_edge = axi_cycle_edge;
      end
      cycles++;
      if (cycles > axi_timeout)
        abort($sformatf("AXI read of 0x%03x got no response in %0d AXI cycles", address, axi_timeout));
      axi_drive_point();
      if (address_done)
        s_axi_arvalid = 1'b0;
    end
    read_busy = 1'b0;
  endtask

  task automatic axi_write(logic [12:0] address, logic [31:0] data);
    logic [1:0] response;
    bit         completed;
    axi_write_raw(address, data, response, completed);
    if (response !== OKAY)
      error($sformatf("write to 0x%03x answered %b", address, response));
  endtask

  task automatic axi_read(input logic [12:0] address, output logic [31:0] data);
    logic [1:0] response;
    bit         completed;
    axi_read_raw(address, data, response, completed);
    if (response !== OKAY)
      error($sformatf("read of 0x%03x answered %b", address, response));
  endtask

  task automatic expect_register(logic [12:0] address, logic [31:0] mask, logic [31:0] value, string what);
    logic [31:0] data;
    axi_read(address, data);
    if ((data & mask) !== (value & mask))
      error($sformatf("%s: register 0x%03x reads 0x%08x, expected 0x%08x under mask 0x%08x",
                      what, address, data, value, mask));
  endtask

  // AXI port monitor
  always @(negedge clk) begin
    if (!axi_clk) begin
      if (axi_in_reset && axi_enter >= 0 && axi_cycle_edge >= axi_enter + 2 &&
          (s_axi_awready || s_axi_wready || s_axi_bvalid || s_axi_arready || s_axi_rvalid))
        error("AXI ready or valid output high while the AXI domain is in reset");
      if (core_in_reset && core_enter >= 0 && axi_cycle_edge >= core_enter + 2 &&
          ((s_axi_awvalid && s_axi_awready) || (s_axi_wvalid && s_axi_wready) || (s_axi_arvalid && s_axi_arready)))
        error("AXI transfer accepted while the core is in reset");
    end
  end

  // SET WINDOW
  function automatic logic [12:0] set_address(int index);
    return SET_WINDOW + 13'(8 * index);
  endfunction

  task automatic set_write(int index, logic [33:0] value);
    axi_write(set_address(index), value[31:0]);
    axi_write(set_address(index) + 13'd4, {30'b0, value[33:32]});
  endtask

  task automatic set_read(input int index, output logic [33:0] value);
    logic [31:0] low;
    logic [31:0] high;
    axi_read(set_address(index), low);
    axi_read(set_address(index) + 13'd4, high);
    if (high[31:2] !== '0)
      error($sformatf("set entry %0d: unused high-word bits read 0x%08x", index, high));
    value = {high[1:0], low};
  endtask

  function automatic int logvar(int index);
    int table_values [32] = '{33, 24, 20, 18, 16, 14, 13, 12, 11, 10, 9, 8, 8, 7, 6, 6,
                              5, 5, 4, 4, 4, 3, 3, 2, 2, 2, 2, 1, 1, 1, 0, 0};
    return table_values[index];
  endfunction

  // An adapted entry always carries lam = LOGVAR[w >> 3].
  function automatic bit lam_consistent(logic [33:0] value);
    return int'(value[33:28]) == logvar(int'(value[27:23]));
  endfunction

  // The bench's own sets carry lam 48 to 63, which no update writes, so an
  // entry read back is either untouched or visibly adapted.
  function automatic logic [33:0] marked_entry();
    logic [33:0] value;
    value[9:0] = 10'($signed($urandom % 81) - 40);
    value[19:10] = 10'($signed($urandom % 81) - 40);
    value[27:20] = 8'(40 + $urandom % 160);
    value[33:28] = 6'(48 + $urandom % 16);
    return value;
  endfunction

  logic [33:0] bench_sets [512];
  logic [33:0] readback [512];

  task automatic fill_marked_zone(int zone);
    for (int entry = 0; entry < 64; entry++)
      bench_sets[64 * zone + entry] = marked_entry();
  endtask

  task automatic write_zone(int zone);
    for (int entry = 0; entry < 64; entry++)
      set_write(64 * zone + entry, bench_sets[64 * zone + entry]);
  endtask

  task automatic read_zone(int zone);
    for (int entry = 0; entry < 64; entry++)
      set_read(64 * zone + entry, readback[64 * zone + entry]);
  endtask

  task automatic check_zone_exact(int zone, string what);
    int wrong;
    wrong = 0;
    read_zone(zone);
    for (int entry = 64 * zone; entry < 64 * zone + 64; entry++)
      if (readback[entry] !== bench_sets[entry]) begin
        wrong++;
        if (wrong <= 3)
          error($sformatf("%s: set entry %0d reads 0x%09x, expected 0x%09x", what, entry, readback[entry], bench_sets[entry]));
      end
    if (wrong > 3)
      error($sformatf("%s: %0d entries of zone %0d differ", what, wrong, zone));
  endtask

  // A zone written back after adaptation: every entry is its old value or an
  // adapted one, and at least one entry moved.
  task automatic check_zone_adapted(int zone, string what);
    int moved;
    moved = 0;
    read_zone(zone);
    for (int entry = 64 * zone; entry < 64 * zone + 64; entry++)
      if (readback[entry] !== bench_sets[entry]) begin
        moved++;
        if (!lam_consistent(readback[entry]))
          error($sformatf("%s: set entry %0d reads 0x%09x, neither its old value nor an adapted one",
                          what, entry, readback[entry]));
      end
    if (moved == 0)
      error($sformatf("%s: no entry of zone %0d was written back", what, zone));
    for (int entry = 64 * zone; entry < 64 * zone + 64; entry++)
      bench_sets[entry] = readback[entry];
  endtask

  // ZONE AND ENGINE
  task automatic read_zone_register(output logic [31:0] value);
    axi_read(REG_ZONE, value);
  endtask

  task automatic wait_loaded(int zone, string what);
    logic [31:0] value;
    longint      limit;
    limit = edge_count + 3000;
    forever begin
      read_zone_register(value);
      if (value[13])
        break;
      if (edge_count > limit) begin
        error($sformatf("%s: no loaded set for zone %0d (ZONE 0x%08x)", what, zone, value));
        break;
      end
    end
    if (value[10:8] !== 3'(zone))
      error($sformatf("%s: ZONE last request %0d, expected %0d", what, value[10:8], zone));
  endtask

  task automatic wait_engine_idle(string what);
    logic [31:0] status;
    longint      limit;
    limit = edge_count + 4000;
    wait_cycles(16);
    forever begin
      axi_read(REG_STATUS, status);
      if (!status[3])
        break;
      if (edge_count > limit) begin
        error($sformatf("%s: set engine still busy (STATUS 0x%08x)", what, status));
        break;
      end
    end
  endtask

  task automatic write_back(string what);
    axi_write(REG_CMD, 32'h1);
    wait_engine_idle(what);
  endtask

  // SAMPLE DRIVE
  int x_history [3] = '{1, 1, 1};

  function automatic logic [5:0] channel_sample(int h0, int h1, int h2);
    int level;
    x_history[2] = x_history[1];
    x_history[1] = x_history[0];
    x_history[0] = ($urandom % 2) ? 1 : -1;
    level = h0 * x_history[0] + h1 * x_history[1] + h2 * x_history[2] + int'($urandom % 7) - 3;
    if (level > 31)
      level = 31;
    if (level < -32)
      level = -32;
    return 6'(level);
  endfunction

  task automatic drive_idle();
    smp_valid = 1'b0;
    smp_start = 1'b0;
    smp_end = 1'b0;
    smp_data0 = '0;
    smp_data1 = '0;
  endtask

  task automatic drive_word(logic [31:0] word);
    smp_valid = word[0];
    smp_start = word[1];
    smp_end = word[2];
    smp_data0 = word[8:3];
    smp_data1 = word[14:9];
  endtask

  // One sector of samples from the reset target (h0 12, h1 6, h2 -1) with
  // small noise. Only the framing of its outputs is known.
  task automatic play_random_sector(longint first_edge, int length, bit plan);
    if (edge_count > first_edge)
      error($sformatf("sector start at edge %0d missed", first_edge));
    if (plan)
      plan_frame(first_edge + LATENCY, length);
    wait_edge(first_edge);
    for (int step = 0; step < length; step++) begin
      smp_valid = 1'b1;
      smp_start = step == 0;
      smp_end = step == length - 1;
      smp_data0 = channel_sample(12, 6, -1);
      smp_data1 = channel_sample(12, 6, -1);
      @(negedge clk);
    end
    drive_idle();
  endtask

  task automatic play_junk(int length, bit with_start);
    for (int step = 0; step < length; step++) begin
      smp_valid = 1'b1;
      smp_start = with_start;
      smp_end = 1'b0;
      smp_data0 = 6'($urandom);
      smp_data1 = 6'($urandom);
      @(negedge clk);
    end
  endtask

  // CASE FILES
  logic [31:0] case_words [64];
  logic [31:0] stim_words [STIM_SIZE];
  logic [31:0] expect_words [STIM_SIZE];
  logic [33:0] sets_in [512];
  logic [33:0] sets_out [512];
  string       case_name;
  logic [31:0] case_target;
  logic [31:0] case_errors;
  int          stim_count;
  int          expect_count;
  int          sector_count;
  int          zone_count;
  int          sector_zone [64];
  int          used_zone [8];
  int          sector_first [64];
  int          sector_last [64];
  longint      case_base;
  bit          case_stim_done;
  bit          case_zones_done;

  // Tiles' view of the sets as the bench tracks it.
  int active_zone = 0;
  bit active_valid = 1'b0;

  task automatic read_case(string name);
    int line;
    int parsed;
    bit is_open;
    int steps;
    case_name = name;
    for (int index = 0; index < 64; index++)
      case_words[index] = 32'hFFFF_FFFF;
    for (int index = 0; index < STIM_SIZE; index++)
      expect_words[index] = 32'hFFFF_FFFF;
    $readmemh({"tests/cases/", name, "/case.hex"}, case_words);
    $readmemh({"tests/cases/", name, "/stim.hex"}, stim_words);
    $readmemh({"tests/cases/", name, "/expect.hex"}, expect_words);
    $readmemh({"tests/cases/", name, "/sets_in.hex"}, sets_in);
    $readmemh({"tests/cases/", name, "/sets_out.hex"}, sets_out);

    case_target = case_words[0];
    stim_count = int'(case_words[1]);
    sector_count = int'(case_words[2]);
    if (stim_count <= 0 || stim_count > STIM_SIZE || sector_count <= 0 || sector_count > 60)
      abort($sformatf("case %s: unreadable case.hex (%0d cycles, %0d sectors)", name, stim_count, sector_count));
    line = 3;
    for (int sector = 0; sector < sector_count; sector++)
      sector_zone[sector] = int'(case_words[line++]);
    zone_count = int'(case_words[line++]);
    if (zone_count < 0 || zone_count > 8)
      abort($sformatf("case %s: zone count %0d", name, zone_count));
    for (int zone = 0; zone < zone_count; zone++)
      used_zone[zone] = int'(case_words[line++]);
    case_errors = case_words[line];
    if (case_errors === 32'hFFFF_FFFF)
      abort($sformatf("case %s: case.hex has no ERRORS line", name));

    expect_count = 0;
    while (expect_count < STIM_SIZE && expect_words[expect_count] !== 32'hFFFF_FFFF)
      expect_count++;
    if (expect_count == 0)
      abort($sformatf("case %s: expect.hex is empty", name));

    // Sector boundaries from the markers
    parsed = 0;
    is_open = 1'b0;
    steps = 0;
    for (int cycle = 0; cycle < stim_count; cycle++) begin
      logic [31:0] word;
      word = stim_words[cycle];
      if (!is_open) begin
        if (word[0] && word[1]) begin
          is_open = 1'b1;
          steps = 1;
          if (parsed < 64)
            sector_first[parsed] = cycle;
        end
      end else
        steps++;
      if (is_open && word[2] && steps >= 256) begin
        is_open = 1'b0;
        if (parsed < 64)
          sector_last[parsed] = cycle;
        parsed++;
      end
    end
    if (is_open || parsed != sector_count)
      abort($sformatf("case %s: stim.hex holds %0d closed sectors, case.hex says %0d", name, parsed, sector_count));
    note($sformatf("case %s: %0d cycles, %0d sectors, %0d outputs, %0d zones, ERRORS 0x%08x",
                   name, stim_count, sector_count, expect_count, zone_count, case_errors));
  endtask

  task automatic load_case_sets();
    for (int zone = 0; zone < zone_count; zone++)
      for (int entry = 64 * used_zone[zone]; entry < 64 * used_zone[zone] + 64; entry++)
        set_write(entry, sets_in[entry]);
  endtask

  function automatic bit needs_request(int zone);
    return zone != NO_ZONE && (zone != active_zone || !active_valid);
  endfunction

  // Requests each later zone during the sector before it, after that
  // sector's own swap and well ahead of its end.
  task automatic schedule_zones();
    int zone_now;
    bit valid_now;
    zone_now = sector_zone[0] == NO_ZONE ? active_zone : sector_zone[0];
    valid_now = sector_zone[0] == NO_ZONE ? active_valid : 1'b1;
    for (int sector = 1; sector < sector_count; sector++) begin
      int     zone;
      longint at_edge;
      zone = sector_zone[sector];
      if (zone != NO_ZONE && (zone != zone_now || !valid_now)) begin
        at_edge = case_base + sector_first[sector - 1] + 16;
        if (sector_last[sector - 1] - sector_first[sector - 1] - 16 < 150)
          error($sformatf("case %s: sector %0d too short to load the next zone in", case_name, sector - 1));
        wait_edge(at_edge);
        axi_write(REG_ZONE, 32'(zone));
        if (edge_count > case_base + sector_last[sector - 1] - 150)
          error($sformatf("case %s: zone request for sector %0d came late", case_name, sector));
        zone_now = zone;
        valid_now = 1'b1;
      end
    end
    case_zones_done = 1'b1;
  endtask

  task automatic play_case_stim();
    wait_edge(case_base);
    if (edge_count != case_base)
      error($sformatf("case %s: stimulus start missed (edge %0d, due %0d)", case_name, edge_count, case_base));
    for (int cycle = 0; cycle < stim_count; cycle++) begin
      drive_word(stim_words[cycle]);
      @(negedge clk);
    end
    drive_idle();
    case_stim_done = 1'b1;
  endtask

  // Plans the outputs and starts the stimulus and the zone requests. The
  // sets, TARGET and the first request are already in place.
  task automatic start_case(longint base);
    case_base = base;
    case_stim_done = 1'b0;
    case_zones_done = 1'b0;
    for (int line = 0; line < expect_count; line++) begin
      logic [31:0] word;
      word = expect_words[line];
      plan_output(base + longint'(word[31:4]), {2'b01, word[3:0]});
    end
    fork
      play_case_stim();
      schedule_zones();
    join_none
  endtask

  task automatic wait_case_stim();
    while (!(case_stim_done && case_zones_done))
      @(negedge clk);
    wait_edge(plan_last + 24);
    for (int sector = sector_count - 1; sector >= 0; sector--)
      if (sector_zone[sector] != NO_ZONE) begin
        active_zone = sector_zone[sector];
        active_valid = 1'b1;
        break;
      end
  endtask

  task automatic prepare_case();
    load_case_sets();
    axi_write(REG_TARGET, case_target);
    if (needs_request(sector_zone[0])) begin
      axi_write(REG_ZONE, 32'(sector_zone[0]));
      wait_loaded(sector_zone[0], {"case ", case_name});
    end
  endtask

  task automatic check_case_sets();
    int wrong;
    wrong = 0;
    for (int zone = 0; zone < zone_count; zone++)
      for (int entry = 64 * used_zone[zone]; entry < 64 * used_zone[zone] + 64; entry++) begin
        logic [33:0] value;
        set_read(entry, value);
        if (value !== sets_out[entry]) begin
          wrong++;
          if (wrong <= 4)
            error($sformatf("case %s: set entry %0d (zone %0d state %0d branch %0d) reads 0x%09x, expected 0x%09x",
                            case_name, entry, entry / 64, (entry % 64) / 4, entry % 4, value, sets_out[entry]));
        end
      end
    if (wrong > 4)
      error($sformatf("case %s: %0d set entries differ from the model", case_name, wrong));
  endtask

  // Checks ERRORS and SECTORS, issues the final write-back and compares the sets.
  task automatic finish_case(logic [31:0] sectors_before);
    expect_register(REG_ERRORS, 32'hFFFF_FFFF, case_errors, {"case ", case_name, " ERRORS"});
    expect_register(REG_SECTORS, 32'hFFFF_FFFF, sectors_before + 32'(sector_count), {"case ", case_name, " SECTORS"});
    write_back({"case ", case_name, " write-back"});
    expect_register(REG_ERRORS, 32'hFF00_0000, 32'h0, {"case ", case_name, " write-back refused"});
    check_case_sets();
  endtask

  task automatic run_case(string name);
    logic [31:0] sectors_before;
    read_case(name);
    prepare_case();
    axi_read(REG_SECTORS, sectors_before);
    start_case(aligned_edge(edge_count + 8));
    wait_case_stim();
    finish_case(sectors_before);
  endtask

  // RESET SEQUENCES
  task automatic core_reset_pulse(int length);
    wait_plan_done();
    rst_n = 1'b0;
    wait_cycles(length);
    rst_n = 1'b1;
    while (core_in_reset)
      @(negedge clk);
    drop_plan_from(core_enter + 1);
    active_zone = 0;
    active_valid = 1'b0;
    wait_cycles(2);
  endtask

  // TESTS
  task automatic test_workload();
    real figure;
    run_case("sustain");
    wait_plan_done();
    if (span_first < 0 || span_last <= span_first)
      error("no complete output sector to measure");
    else begin
      figure = real'(span_bits) / real'(span_last - span_first + 1);
      $display("FIGURE bits_per_cycle %0.6f", figure);
      note($sformatf("%0d bits in %0d cycles, %0d through-bus words checked",
                     span_bits, span_last - span_first + 1, thru_words));
    end
  endtask

  task automatic test_extremes();
    run_case("extremes");
    core_reset_pulse(12);
    run_case("lowsnr");
    core_reset_pulse(12);
    run_case("clip");
    core_reset_pulse(12);
    run_case("overrange");
  endtask

  task automatic test_gap50();
    run_case("gap50");
    core_reset_pulse(12);
    run_case("drain");
  endtask

  task automatic test_markers();
    run_case("markers");
    expect_register(REG_ERRORS, 32'h00FF_FFFF, case_errors, "ERRORS after the write-back");
    axi_write(REG_ERRORS, 32'h0);
    expect_register(REG_ERRORS, 32'hFFFF_FFFF, 32'h0, "ERRORS after clearing");

    // 300 stray ends saturate the marker count
    for (int cycle = 0; cycle < 300; cycle++) begin
      smp_valid = 1'b1;
      smp_start = 1'b0;
      smp_end = 1'b1;
      @(negedge clk);
    end
    drive_idle();
    wait_cycles(8);
    expect_register(REG_ERRORS, 32'hFFFF_FFFF, 32'h0000_00FF, "marker count after 300 stray ends");
    axi_write(REG_ERRORS, 32'h1234_5678);
    expect_register(REG_ERRORS, 32'hFFFF_FFFF, 32'h0, "ERRORS cleared by a nonzero write");
    expect_register(REG_SECTORS, 32'hFFFF_FFFF, 32'(sector_count), "SECTORS after stray ends");
  endtask

  // Directed set-engine sequences
  task automatic test_zones();
    logic [31:0] value;
    logic [31:0] sectors_before;
    longint      first;
    longint      lead;

    // after reset
    expect_register(REG_ZONE, 32'hFFFF_FFFF, 32'h0, "ZONE after reset");
    expect_register(REG_STATUS, 32'hF, 32'h4, "STATUS after reset");
    for (int zone = 0; zone < 3; zone++) begin
      fill_marked_zone(zone);
      write_zone(zone);
    end

    // switch to zone 1, nothing written back
    axi_write(REG_ZONE, 32'd1);
    wait_loaded(1, "switch to zone 1");
    expect_register(REG_ZONE, 32'h0000_7717, 32'h0000_2100, "zone 1 loaded");
    first = edge_count + 20;
    fork
      begin
        play_random_sector(first, 270, 1'b1);
        play_random_sector(first + 270, 270, 1'b1);
      end
    join_none
    wait_edge(first + 40);
    expect_register(REG_ZONE, 32'h0000_6017, 32'h0000_0011, "zone 1 swapped in");
    expect_register(REG_STATUS, 32'h2, 32'h2, "STATUS during a sector");
    axi_write(REG_ZONE, 32'd2);
    wait_loaded(2, "switch to zone 2");

    // zone 2 follows with no gap, zone 1 is written back
    wait_edge(first + 540 + 120);
    expect_register(REG_ZONE, 32'h0000_7017, 32'h0000_0012, "zone 2 swapped in");
    check_zone_exact(0, "zone 0 after a swap with the flag clear");
    check_zone_adapted(1, "zone 1 written back");

    // a request for the active zone is ignored
    axi_write(REG_ZONE, 32'd2);
    for (int poll = 0; poll < 6; poll++) begin
      wait_cycles(30);
      expect_register(REG_ZONE, 32'h0000_2017, 32'h0000_0012, "request for the active zone");
    end
    expect_register(REG_ZONE, 32'h0000_7717, 32'h0000_0212, "request for the active zone, settled");
    expect_register(REG_STATUS, 32'h8, 32'h0, "engine after a request for the active zone");

    // the active zone again while zone 0 waits discards zone 0
    axi_write(REG_ZONE, 32'd0);
    wait_loaded(0, "zone 0 for discarding");
    axi_write(REG_ZONE, 32'd2);
    wait_engine_idle("discarding a loaded set");
    expect_register(REG_ZONE, 32'h0000_7717, 32'h0000_0212, "loaded set discarded");
    first = edge_count + 20;
    play_random_sector(first, 260, 1'b1);
    wait_cycles(100);
    expect_register(REG_ZONE, 32'h0000_7017, 32'h0000_0012, "no switch after a discard");
    check_zone_exact(2, "zone 2 while active");
    check_zone_exact(0, "zone 0 after a discard");

    // refusals of the write-back command
    first = edge_count + 20;
    fork
      play_random_sector(first, 300, 1'b1);
    join_none
    wait_edge(first + 60);
    axi_write(REG_CMD, 32'h1);
    wait_cycles(20);
    expect_register(REG_ERRORS, 32'hFFFF_FFFF, 32'h0100_0000, "write-back with a sector open");
    expect_register(REG_ZONE, 32'h0000_4000, 32'h0, "no write-back after a refusal");
    wait_edge(first + 300 + 40);
    axi_write(REG_CMD, 32'h1);
    axi_write(REG_ZONE, 32'd0);
    axi_write(REG_ZONE, 32'd1);
    expect_register(REG_ZONE, 32'h0000_0700, 32'h0000_0100, "a later request replaces an earlier one");
    wait_loaded(1, "request after a write-back");
    check_zone_adapted(2, "zone 2 by the write-back command");
    axi_write(REG_CMD, 32'h1);
    wait_cycles(20);
    expect_register(REG_ERRORS, 32'hFFFF_FFFF, 32'h0200_0000, "write-back with a set loaded");
    axi_write(REG_ZONE, 32'd0);
    axi_write(REG_CMD, 32'h1);
    wait_loaded(0, "a zone loaded over another");
    expect_register(REG_ERRORS, 32'hFFFF_FFFF, 32'h0300_0000, "write-back while loading");
    expect_register(REG_ZONE, 32'h0000_7717, 32'h0000_2012, "zone 0 loaded over zone 1");

    // after a core reset a request for zone 0 loads
    core_reset_pulse(12);
    expect_register(REG_ZONE, 32'hFFFF_FFFF, 32'h0, "ZONE after a core reset");
    expect_register(REG_ERRORS, 32'hFFFF_FFFF, 32'h0, "ERRORS after a core reset");
    expect_register(REG_SECTORS, 32'hFFFF_FFFF, 32'h0, "SECTORS after a core reset");
    axi_write(REG_CMD, 32'h1);
    wait_cycles(20);
    expect_register(REG_ERRORS, 32'hFFFF_FFFF, 32'h0100_0000, "write-back with the flag clear");
    axi_write(REG_ZONE, 32'd0);
    wait_loaded(0, "zone 0 after a core reset");
    first = edge_count + 20;
    play_random_sector(first, 260, 1'b1);
    wait_cycles(60);
    expect_register(REG_ZONE, 32'h0000_7017, 32'h0000_0010, "zone 0 swapped in after a core reset");

    // head change: save, read every set, rewrite every set, switch
    write_back("head change write-back");
    expect_register(REG_ERRORS, 32'hFF00_0000, 32'h0100_0000, "head change write-back accepted");
    check_zone_adapted(0, "zone 0 before the head change");
    for (int zone = 1; zone < 8; zone++)
      read_zone(zone);
    for (int zone = 0; zone < 8; zone++) begin
      fill_marked_zone(zone);
      write_zone(zone);
      if (zone == 0)
        expect_register(REG_ZONE, 32'h0000_0017, 32'h0000_0000, "flag after writing the active set");
    end
    axi_write(REG_ZONE, 32'd5);
    wait_loaded(5, "zone 5 after the head change");
    first = edge_count + 20;
    play_random_sector(first, 260, 1'b1);
    wait_cycles(120);
    expect_register(REG_ZONE, 32'h0000_7017, 32'h0000_0015, "zone 5 swapped in");
    check_zone_exact(0, "new contents of the old active zone");
    check_zone_exact(5, "zone 5 while active");

    // a sector that starts while a load runs keeps the active set
    axi_write(REG_ZONE, 32'd6);
    first = edge_count + 4;
    fork
      begin
        play_random_sector(first, 260, 1'b1);
        play_random_sector(first + 300, 260, 1'b1);
      end
    join_none
    wait_edge(first + 100);
    expect_register(REG_ZONE, 32'h0000_7717, 32'h0000_2615, "sector start during a load");
    wait_edge(first + 340);
    expect_register(REG_ZONE, 32'h0000_2017, 32'h0000_0016, "swap at the next start after a load");
    wait_edge(first + 560 + 100);
    check_zone_adapted(5, "zone 5 written back after a delayed swap");

    // a write to a loaded set repeats the load
    core_reset_pulse(12);
    read_case("reset_b");
    if (sector_zone[0] == NO_ZONE)
      abort("case reset_b has no zone to reload");
    for (int zone = 0; zone < zone_count; zone++)
      for (int entry = 64 * used_zone[zone]; entry < 64 * used_zone[zone] + 64; entry++)
        set_write(entry, sets_in[entry] ^ 34'h0_0F0_0F03);
    axi_write(REG_TARGET, case_target);
    axi_write(REG_ZONE, 32'(sector_zone[0]));
    wait_loaded(sector_zone[0], "zone loaded before its rewrite");
    load_case_sets();
    wait_cycles(30);
    wait_loaded(sector_zone[0], "zone reloaded after its rewrite");
    axi_read(REG_SECTORS, sectors_before);
    start_case(aligned_edge(edge_count + 8));
    wait_case_stim();
    finish_case(sectors_before);

    // head change that requests the active zone again: the rewritten set loads
    for (int zone = 0; zone < 8; zone++)
      if (zone != sector_zone[0]) begin
        fill_marked_zone(zone);
        write_zone(zone);
      end
    load_case_sets();
    expect_register(REG_ZONE, 32'h0000_0017, 32'(sector_zone[0]), "flag after rewriting the active zone");
    axi_write(REG_ZONE, 32'(sector_zone[0]));
    wait_loaded(sector_zone[0], "active zone requested after a head change");
    axi_read(REG_SECTORS, sectors_before);
    start_case(aligned_edge(edge_count + 8));
    wait_case_stim();
    finish_case(sectors_before);

    // a sector that starts during a write-back command keeps the active sets
    core_reset_pulse(12);
    read_case("gap50");
    if (sector_count < 2 || sector_first[1] - sector_last[0] < 40 || sector_zone[1] != sector_zone[0])
      abort("case gap50 has no gap to place a write-back command in");
    prepare_case();
    axi_read(REG_SECTORS, sectors_before);
    start_case(aligned_edge(edge_count + 8));
    wait_edge(case_base + sector_last[0] + 27);
    axi_write(REG_CMD, 32'h1);
    if (edge_count >= case_base + sector_first[1])
      error("write-back command completed after the next sector started");
    read_zone_register(value);
    if (!value[14])
      error($sformatf("no write-back running as the next sector starts (ZONE 0x%08x)", value));
    wait_case_stim();
    finish_case(sectors_before);

    // the same with the next start about 10 cycles after the command is taken
    core_reset_pulse(12);
    prepare_case();
    axi_read(REG_SECTORS, sectors_before);
    start_case(aligned_edge(edge_count + 8));
    wait_edge(case_base + sector_first[1] - 16);
    axi_write(REG_CMD, 32'h1);
    lead = case_base + sector_first[1] - (last_aw_edge + 2);
    if (lead < 9 || lead > 11)
      error($sformatf("write-back command taken %0d cycles before the sector start, expected 9 to 11", lead));
    else
      note($sformatf("write-back command taken %0d cycles before the sector start", lead));
    wait_edge(case_base + sector_first[1] + 2);
    read_zone_register(value);
    if (!value[14])
      error($sformatf("no write-back running after a start 10 cycles behind the command (ZONE 0x%08x)", value));
    wait_case_stim();
    finish_case(sectors_before);
  endtask

  logic [1:0] set_response = 2'b00;
  longint     set_accept_edge = 0;
  bit         set_done = 1'b0;

  task automatic test_core_reset();
    longint      first;
    longint      drop;
    longint      out_first;
    bit          write_done;
    logic [33:0] entry_value;

    read_case("reset_a");
    if (sector_zone[0] != NO_ZONE || stim_words[0][1:0] != 2'b11)
      abort("case reset_a does not start a sector in its first cycle on the reset contents");
    load_case_sets();
    set_write(7 * 64, 34'h1_2222_3333);
    axi_write(set_address(7 * 64), 32'h4444_5555);

    // mid-sector reset, samples keep coming
    first = aligned_edge(edge_count + 8);
    drop = first + 1300;
    out_first = first + LATENCY;
    for (longint at = out_first; at <= drop + 1; at++)
      plan_output(at, {3'b000, at == out_first, 2'b00});
    plan_output(drop + 2, 6'b100000);
    fork
      play_random_sector(first, 1700, 1'b0);
    join_none
    // a load runs into the reset, with a set write waiting behind it
    wait_edge(drop - 12);
    fork
      begin
        logic [1:0] response;
        bit         completed;
        axi_write(REG_ZONE, 32'(used_zone[0]));
        axi_write_raw(set_address(7 * 64) + 13'd4, 32'h2, response, completed);
        set_response = response;
        set_accept_edge = last_aw_edge + 2;
        set_done = 1'b1;
      end
    join_none
    wait_edge(drop);
    rst_n = 1'b0;
    wait_edge(drop + 2);
    if (core_enter != drop + 2)
      error($sformatf("bench reset model: core entered reset at edge %0d, expected %0d", core_enter, drop + 2));
    wait_edge(drop + 8);
    write_done = 1'b0;
    fork
      begin
        logic [1:0] response;
        bit         completed;
        axi_write_raw(REG_TARGET, 32'h0010_3009, response, completed);
        if (response !== OKAY)
          error("TARGET write held over the core reset was refused");
        write_done = 1'b1;
      end
    join_none
    wait_edge(drop + 30);
    rst_n = 1'b1;
    wait_edge(drop + 32);
    if (core_in_reset || core_zero != drop + 32)
      error("bench reset model: core reset did not end when expected");
    while (!write_done || !set_done)
      @(negedge clk);
    expect_register(REG_TARGET, 32'hFFFF_FFFF, 32'h0010_3009, "TARGET written right after a core reset");
    set_read(7 * 64, entry_value);
    if (set_response === SLVERR) begin
      if (set_accept_edge > core_enter)
        error("set write taken after the core reset answered SLVERR");
      if (entry_value !== 34'h1_2222_3333)
        error($sformatf("set write answered SLVERR but the entry reads 0x%09x", entry_value));
      note("set write waiting at the core reset answered SLVERR");
    end else if (set_response === OKAY) begin
      if (entry_value !== 34'h2_4444_5555)
        error($sformatf("set write answered OKAY but the entry reads 0x%09x", entry_value));
      note("set write around the core reset completed with OKAY");
    end else
      error($sformatf("set write around the core reset answered %b", set_response));
    expect_register(REG_STATUS, 32'h7, 32'h4, "STATUS in the rest of an interrupted sector");
    wait_edge(first + 1700 + 20);
    expect_register(REG_ERRORS, 32'hFFFF_FFFF, 32'h0000_0001, "end of an interrupted sector");
    expect_register(REG_SECTORS, 32'hFFFF_FFFF, 32'h0, "SECTORS after an interrupted sector");
    axi_write(REG_TARGET, case_target);
    wait_edge(first + 1700 + LATENCY + 16);

    // second reset, a start offered in every reset cycle and a sector at cycle 0
    drop = edge_count + 1;
    fork
      begin
        wait_edge(drop);
        play_junk(2, 1'b0);
        play_junk(35, 1'b1);
      end
    join_none
    wait_edge(drop);
    rst_n = 1'b0;
    wait_edge(drop + 36);
    if (core_enter != drop + 2)
      error($sformatf("bench reset model: core entered reset at edge %0d, expected %0d", core_enter, drop + 2));
    rst_n = 1'b1;
    wait_edge(drop + 37);
    smp_valid = 1'b1;
    smp_start = 1'b1;
    fork
      begin
        logic [31:0] identity;
        logic [1:0]  response;
        bit          completed;
        axi_read_raw(REG_ID, identity, response, completed);
        if (response !== OKAY || identity !== ID_VALUE)
          error($sformatf("ID read in the first AXI cycle after a core reset gave 0x%08x/%b", identity, response));
        if (last_ar_edge > core_zero + 8)
          error("ID read right after a core reset was taken late");
      end
    join_none
    wait_edge(drop + 38);
    if (core_zero != drop + 38)
      error($sformatf("bench reset model: cycle 0 at edge %0d, expected %0d", core_zero, drop + 38));
    active_zone = 0;
    active_valid = 1'b0;
    start_case(core_zero);
    wait_case_stim();
    finish_case(32'h0);
  endtask

  task automatic test_axi_reset();
    logic [31:0] sectors_before;
    logic [31:0] value;
    logic [33:0] entry_value;
    longint      at;
    int          responses;
    bit          taken;
    bit          under_way;
    bit          answered;

    read_case("reset_b");
    set_write(7 * 64 + 6, 34'h3_1357_9BDF);
    prepare_case();
    axi_read(REG_SECTORS, sectors_before);
    start_case(aligned_edge(edge_count + 8));
    wait_edge(case_base + sector_first[0] + 20);
    axi_write(REG_TARGET, 32'h00F0_0810);
    expect_register(REG_TARGET, 32'hFFFF_FFFF, 32'h00F0_0810, "TARGET before the AXI reset");

    // staging and snapshot hold data from before the reset
    axi_read(set_address(7 * 64 + 6), value);
    axi_write(set_address(7 * 64 + 5), 32'hDEAD_BEEF);

    // a read under way when the reset arrives, and one held through it
    while (read_busy)
      @(negedge clk);
    read_busy = 1'b1;
    axi_drive_point();
    s_axi_araddr = REG_TARGET;
    s_axi_arvalid = 1'b1;
    axi_rst_n = 1'b0;
    under_way = 1'b0;
    answered = 1'b0;
    while (!axi_in_reset) begin
      axi_sample_point();
      if (s_axi_rvalid)
        answered = 1'b1;
      if (s_axi_arvalid && s_axi_arready)
        under_way = 1'b1;
      axi_drive_point();
      if (under_way)
        s_axi_arvalid = 1'b0;
    end
    s_axi_arvalid = 1'b0;
    note(!under_way ? "read before the AXI reset was not taken" :
         answered ? "read before the AXI reset was answered before it" :
         "read before the AXI reset was under way when the reset came");
    at = axi_enter;
    wait_edge(at + 6);
    axi_drive_point();
    s_axi_araddr = REG_ID;
    s_axi_arvalid = 1'b1;
    wait_edge(at + 40);
    axi_rst_n = 1'b1;
    responses = 0;
    taken = 1'b0;
    value = '0;
    for (int cycle = 0; cycle < 400 && responses == 0; cycle++) begin
      axi_sample_point();
      if (s_axi_rvalid) begin
        if (!taken)
          error("read response after the AXI reset for a transfer that was dropped");
        responses++;
        value = s_axi_rdata;
      end
      if (s_axi_arvalid && s_axi_arready) begin
        if (axi_in_reset)
          error("read address taken during the AXI reset");
        taken = 1'b1;
        if (axi_cycle_edge > axi_zero + 8)
          error("read held over the AXI reset was taken late");
      end
      axi_drive_point();
      if (taken)
        s_axi_arvalid = 1'b0;
    end
    s_axi_arvalid = 1'b0;
    read_busy = 1'b0;
    if (responses != 1 || value !== ID_VALUE)
      error($sformatf("read held over the AXI reset: %0d responses, data 0x%08x", responses, value));
    expect_register(REG_TARGET, 32'hFFFF_FFFF, TARGET_RESET, "TARGET after the AXI reset");
    expect_register(REG_ZONE, 32'h0000_0017, 32'(16 + sector_zone[0]), "ZONE after the AXI reset");
    expect_register(set_address(7 * 64 + 6) + 13'd4, 32'hFFFF_FFFF, 32'h0, "snapshot after the AXI reset");
    axi_write(set_address(7 * 64 + 5) + 13'd4, 32'h2);
    set_read(7 * 64 + 5, entry_value);
    if (entry_value !== 34'h2_0000_0000)
      error($sformatf("entry committed after the AXI reset reads 0x%09x, staging should have cleared", entry_value));
    wait_case_stim();
    finish_case(sectors_before);
  endtask

  task automatic test_axi_collide();
    logic [31:0] value;
    logic [33:0] entry_value;
    logic [1:0]  response;
    bit          completed;
    longint      first;
    longint      second;
    longint      third;

    // registers and unmapped addresses
    expect_register(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID");
    expect_register(REG_TARGET, 32'hFFFF_FFFF, TARGET_RESET, "TARGET reset value");
    expect_register(REG_ZONE, 32'hFFFF_FFFF, 32'h0, "ZONE reset value");
    expect_register(REG_CMD, 32'hFFFF_FFFF, 32'h0, "CMD read");
    expect_register(REG_ERRORS, 32'hFFFF_FFFF, 32'h0, "ERRORS reset value");
    expect_register(REG_SECTORS, 32'hFFFF_FFFF, 32'h0, "SECTORS reset value");
    expect_register(REG_STATUS, 32'hFFFF_FFFF, 32'h4, "STATUS when idle");
    for (int index = 0; index < 3; index++) begin
      logic [12:0] address;
      address = index == 0 ? 13'h01C : index == 1 ? 13'h800 : 13'h0FFC;
      axi_read_raw(address, value, response, completed);
      if (response !== SLVERR || value !== 32'h0)
        error($sformatf("read of unmapped 0x%03x gave 0x%08x/%b", address, value, response));
      axi_write_raw(address, 32'hFFFF_FFFF, response, completed);
      if (response !== SLVERR)
        error($sformatf("write to unmapped 0x%03x answered %b", address, response));
    end
    expect_register(REG_TARGET, 32'hFFFF_FFFF, TARGET_RESET, "TARGET after unmapped writes");

    // a read and a write of one register waiting together
    fork
      axi_write(REG_TARGET, 32'h0011_2233);
      begin
        axi_read(REG_TARGET, value);
        if (value !== 32'h0011_2233)
          error($sformatf("read beside a write of TARGET gave 0x%08x", value));
      end
    join

    // a write response held by bready, with decoys on the idle channels
    axi_write_held(REG_TARGET, 32'h0012_3407, 6, REG_TARGET, 32'h00AA_550B);
    expect_register(REG_TARGET, 32'hFFFF_FFFF, 32'h0012_3407, "TARGET after a write response held by bready");
    axi_write_held(REG_CMD, 32'h0, 3, REG_CMD, 32'h1);
    expect_register(REG_ERRORS, 32'hFFFF_FFFF, 32'h0, "ERRORS after a held write with a decoy command");
    axi_write(REG_TARGET, TARGET_RESET);

    // set-window read during a load
    for (int zone = 1; zone < 4; zone++) begin
      fill_marked_zone(zone);
      write_zone(zone);
    end
    axi_write(REG_ZONE, 32'd1);
    set_read(64 + 5, entry_value);
    if (entry_value !== bench_sets[64 + 5])
      error($sformatf("set read during a load gave 0x%09x, expected 0x%09x", entry_value, bench_sets[64 + 5]));
    wait_loaded(1, "zone 1");

    // reads during the pending delay and the shift of a write-back
    first = aligned_edge(edge_count + 8);
    second = first + 280;
    third = second + 280;
    fork
      begin
        play_random_sector(first, 280, 1'b1);
        play_random_sector(second, 280, 1'b1);
        play_random_sector(third, 280, 1'b1);
      end
    join_none
    wait_edge(first + 20);
    axi_write(REG_ZONE, 32'd2);
    wait_loaded(2, "zone 2");
    wait_edge(second + 1);
    set_read(64 + 7, entry_value);
    if (edge_count < second + 24) begin
      if (entry_value !== bench_sets[64 + 7])
        error($sformatf("read in the pending delay of a write-back gave 0x%09x, expected 0x%09x",
                        entry_value, bench_sets[64 + 7]));
    end else if (entry_value !== bench_sets[64 + 7] && !lam_consistent(entry_value))
      error($sformatf("read near a write-back gave a torn entry 0x%09x", entry_value));
    wait_edge(second + 30);
    set_read(64 + 9, entry_value);
    if (entry_value !== bench_sets[64 + 9] && !lam_consistent(entry_value))
      error($sformatf("read during a write-back gave a torn entry 0x%09x (old 0x%09x)", entry_value, bench_sets[64 + 9]));
    if (entry_value === bench_sets[64 + 9])
      note("entry 73 read during the write-back shows its old value");

    // a write to a set whose write-back is pending cancels it
    axi_write(REG_ZONE, 32'd3);
    wait_loaded(3, "zone 3");
    axi_write(set_address(128 + 20), 32'h0ABC_DEF1);
    wait_edge(third + 6);
    axi_write(set_address(128 + 20) + 13'd4, 32'h1);
    if (edge_count >= third + 24)
      error("set write meant for the pending delay completed after it");
    bench_sets[128 + 20] = {2'b01, 32'h0ABC_DEF1};
    wait_edge(third + 200);
    expect_register(REG_ZONE, 32'h0000_7017, 32'h0000_0013, "zone 3 swapped in");
    check_zone_exact(2, "zone 2 after a cancelled write-back");
    check_zone_adapted(1, "zone 1 written back");
    wait_plan_done();
    expect_register(REG_SECTORS, 32'hFFFF_FFFF, 32'd3, "SECTORS after three sectors");
    expect_register(REG_ERRORS, 32'hFFFF_FFFF, 32'h0, "ERRORS after clean sectors");
    expect_register(REG_STATUS, 32'hF, 32'h4, "STATUS at the end");
  endtask

  // Entry E is written at +4 while a load runs and the AXI reset follows.
  // Entry F is read after the reset with its +4 address and nonzero data
  // on the idle write channels.
  task automatic test_axi_reset_set_write();
    int          write_index;
    int          read_index;
    logic [33:0] write_before;
    logic [33:0] write_value;
    logic [33:0] read_before;
    logic [33:0] entry_value;
    logic [31:0] value;
    logic [1:0]  response;
    bit          completed;
    bit          address_done;
    bit          data_done;
    bit          watch_response;
    longint      write_latency;
    longint      read_latency;
    longint      load_edge;
    longint      taken_edge;
    longint      waited;
    int          cycles;

    // known contents in zone 3, which is neither active nor loaded
    write_index = 3 * 64 + 9;
    read_index = 3 * 64 + 22;
    write_before = 34'h1_5A5A_0F0F;
    write_value = 34'h2_C3C3_7E81;
    read_before = 34'h1_2468_ACE1;
    set_write(read_index, read_before);
    set_write(write_index, write_before);
    write_latency = edge_count - last_aw_edge;
    set_read(write_index, entry_value);
    if (entry_value !== write_before)
      error($sformatf("entry %0d before the sequence reads 0x%09x, expected 0x%09x", write_index, entry_value, write_before));
    set_read(read_index, entry_value);
    read_latency = edge_count - last_ar_edge;
    if (entry_value !== read_before)
      error($sformatf("entry %0d before the sequence reads 0x%09x, expected 0x%09x", read_index, entry_value, read_before));
    note($sformatf("idle set write answered %0d cycles after it was taken, set read %0d", write_latency, read_latency));

    // staging, then a load of zone 1 with the +4 write of E behind it
    axi_write(set_address(write_index), write_value[31:0]);
    axi_write(REG_ZONE, 32'd1);
    load_edge = last_aw_edge;
    while (write_busy)
      @(negedge clk);
    write_busy = 1'b1;
    axi_drive_point();
    s_axi_awaddr = set_address(write_index) + 13'd4;
    s_axi_wdata = {30'b0, write_value[33:32]};
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    address_done = 1'b0;
    data_done = 1'b0;
    cycles = 0;
    while (!(address_done && data_done)) begin
      axi_sample_point();
      if (s_axi_bvalid)
        error("bvalid before the write address and data were taken");
      if (s_axi_awvalid && s_axi_awready)
        address_done = 1'b1;
      if (s_axi_wvalid && s_axi_wready)
        data_done = 1'b1;
      taken_edge = axi_cycle_edge;
      cycles++;
      if (cycles > 20)
        abort("set write behind a load was not taken in 20 AXI cycles");
      axi_drive_point();
      if (address_done) begin
        s_axi_awvalid = 1'b0;
        s_axi_awaddr = (set_address(write_index) + 13'd4) ^ 13'h0ff8;
      end
      if (data_done) begin
        s_axi_wvalid = 1'b0;
        s_axi_wdata = ~{30'b0, write_value[33:32]};
      end
    end

    // An idle set write has answered by now, so this one waits in the core.
    while (edge_count < taken_edge + write_latency + 2) begin
      axi_sample_point();
      if (s_axi_bvalid)
        error($sformatf("set write answered %0d cycles after it was taken, before the AXI reset, so the load did not hold it",
                        edge_count - taken_edge));
    end

    // AXI reset, pin low for four AXI cycles
    axi_drive_point();
    axi_rst_n = 1'b0;
    wait_cycles(8);
    axi_rst_n = 1'b1;
    if (!axi_in_reset || axi_enter <= taken_edge)
      error("bench reset model: the AXI domain did not enter reset");
    while (axi_in_reset)
      @(negedge clk);
    write_busy = 1'b0;
    note($sformatf("set write taken %0d cycles into the load, AXI reset from edge %0d to %0d",
                   taken_edge - load_edge, axi_enter, axi_zero));

    watch_response = 1'b1;
    fork
      begin
        while (watch_response) begin
          axi_sample_point();
          if (watch_response && s_axi_bvalid) begin
            error("write response after the AXI reset for the set write it dropped");
            break;
          end
        end
      end
    join_none

    // read of F with its +4 word on the idle write channels
    axi_drive_point();
    s_axi_awaddr = set_address(read_index) + 13'd4;
    s_axi_wdata = 32'h3;
    axi_read_raw(set_address(read_index), value, response, completed);
    waited = edge_count - last_ar_edge;
    if (response !== OKAY || value !== read_before[31:0])
      error($sformatf("read of entry %0d at +0 during the load gave 0x%08x/%b, expected 0x%08x/%b",
                      read_index, value, response, read_before[31:0], OKAY));
    if (waited <= read_latency)
      error($sformatf("read of entry %0d after the AXI reset was answered in %0d cycles, so the load had ended",
                      read_index, waited));
    note($sformatf("read taken %0d cycles into the load, answered %0d cycles later", last_ar_edge - load_edge, waited));

    // both entries after the load
    wait_loaded(1, "zone 1 after the AXI reset");
    expect_register(REG_ZONE, 32'h0000_7717, 32'h0000_2100, "zone 1 loaded after the AXI reset");
    set_read(read_index, entry_value);
    if (entry_value !== read_before)
      error($sformatf("entry %0d (F, only read) reads 0x%09x, expected 0x%09x", read_index, entry_value, read_before));
    set_read(write_index, entry_value);
    if (entry_value !== write_value)
      error($sformatf("entry %0d (E, written before the AXI reset) reads 0x%09x, expected 0x%09x",
                      write_index, entry_value, write_value));
    watch_response = 1'b0;
  endtask

  // Entry F is written, then the AXI reset pin falls in the cycle in which the
  // slave raises its readies for a TARGET write, and the master drops its
  // valids at once. The idle write channels then carry F's +4 address and
  // other bits 33:32. No transfer writes F, so it must keep its contents.
  task automatic test_axi_reset_dropped_write();
    int          index;
    logic [33:0] stored;
    logic [33:0] entry_value;
    longint      fall_edge;
    int          cycles;
    bit          watch_response;

    // known contents in zone 3, which is neither active nor loaded
    index = 3 * 64 + 22;
    stored = 34'h1_2468_ACE1;
    set_write(index, stored);
    set_read(index, entry_value);
    if (entry_value !== stored)
      error($sformatf("entry %0d before the reset reads 0x%09x, expected 0x%09x", index, entry_value, stored));

    // TARGET write, dropped by the reset before its handshake
    while (write_busy)
      @(negedge clk);
    write_busy = 1'b1;
    axi_drive_point();
    s_axi_awaddr = REG_TARGET;
    s_axi_wdata = 32'h00F0_0810;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    cycles = 0;
    forever begin
      axi_drive_point();
      if (s_axi_awready && s_axi_wready)
        break;
      if (s_axi_bvalid)
        error("bvalid before the write address and data were taken");
      cycles++;
      if (cycles > 20)
        abort("TARGET write was not offered readies in 20 AXI cycles");
    end
    axi_rst_n = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_awaddr = set_address(index) + 13'd4;
    s_axi_wdata = {30'b0, ~stored[33:32]};
    fall_edge = axi_cycle_edge;

    // AXI reset, pin low for four AXI cycles
    wait_cycles(8);
    axi_rst_n = 1'b1;
    if (!axi_in_reset || axi_enter != fall_edge + 4)
      error($sformatf("bench reset model: AXI reset entered at edge %0d, expected %0d", axi_enter, fall_edge + 4));
    while (axi_in_reset)
      @(negedge clk);
    write_busy = 1'b0;
    note($sformatf("readies at edge %0d, pin low from then, AXI reset from edge %0d to %0d",
                   fall_edge, axi_enter, axi_zero));

    watch_response = 1'b1;
    fork
      begin
        while (watch_response) begin
          axi_sample_point();
          if (watch_response && s_axi_bvalid) begin
            error("write response after the AXI reset for the TARGET write it dropped");
            break;
          end
        end
      end
    join_none

    expect_register(REG_TARGET, 32'hFFFF_FFFF, TARGET_RESET, "TARGET after the AXI reset");
    wait_engine_idle("after the AXI reset");
    set_read(index, entry_value);
    if (entry_value !== stored)
      error($sformatf("entry %0d, which no transfer wrote, reads 0x%09x after the AXI reset, expected 0x%09x",
                      index, entry_value, stored));
    watch_response = 1'b0;
  endtask

  // Zone 6 active with its flag set, zones 6 and 7 freshly written, the
  // engine idle and no sector open.
  task automatic activate_zone_six(string what);
    longint first;
    core_reset_pulse(12);
    fill_marked_zone(6);
    write_zone(6);
    fill_marked_zone(7);
    write_zone(7);
    axi_write(REG_ZONE, 32'd6);
    wait_loaded(6, what);
    first = edge_count + 20;
    play_random_sector(first, 256, 1'b1);
    wait_engine_idle(what);
    expect_register(REG_ZONE, 32'h0000_7717, 32'h0000_0616, {what, ", zone 6 active"});
  endtask

  // Cycle 0 is the handshake of the ZONE write of 7. The ZONE write of 0 is
  // taken while set 7 loads and the start is on the pins in cycle offset.
  task automatic start_beside_request(int offset);
    string       what;
    logic [31:0] value;
    longint      zero;
    longint      first;
    longint      second;
    longint      taken;

    what = $sformatf("request waiting, start in cycle %0d", offset);
    activate_zone_six(what);

    // load of zone 7, request for zone 0 behind it
    axi_write(REG_ZONE, 32'd7);
    zero = last_aw_edge + 2;
    first = zero + offset;
    fork
      play_random_sector(first, 256, 1'b1);
    join_none
    axi_write(REG_ZONE, 32'd0);
    taken = last_aw_edge + 2 - zero;
    if (taken > 12)
      error($sformatf("%s: ZONE write of 0 taken in cycle %0d, not during the load", what, taken));

    // zone 6 keeps the sector, zone 0 loads over set 7
    wait_edge(zero + 72);
    read_zone_register(value);
    note($sformatf("%s: ZONE 0x%08x after cycle 72", what, value));
    if ((value & 32'h0000_5717) !== 32'h0000_0016)
      error($sformatf("%s: ZONE reads 0x%08x, expected zone 6 active with its flag, zone 0 requested, no request waiting, no write-back",
                      what, value));
    wait_loaded(0, what);
    expect_register(REG_ZONE, 32'h0000_7717, 32'h0000_2016, {what, ", zone 0 loaded"});

    // next start swaps zone 0 in and writes zone 6 back
    second = first + 300;
    if (second < edge_count + 20)
      second = edge_count + 20;
    play_random_sector(second, 256, 1'b1);
    wait_engine_idle(what);
    expect_register(REG_ZONE, 32'h0000_7717, 32'h0000_0010, {what, ", zone 0 swapped in"});
    check_zone_exact(7, {what, ", zone 7 never active"});
    check_zone_adapted(6, {what, ", zone 6 written back"});
  endtask

  // Cycle 0 is the handshake of the ZONE write of 7. The +4 write of entry
  // 469 (set 7, branch 21) is taken while set 7 loads and the start is on
  // the pins in cycle offset.
  task automatic start_beside_set_write(int offset);
    string       what;
    int          index;
    logic [33:0] written;
    logic [31:0] value;
    longint      zero;
    longint      first;
    longint      second;
    longint      taken;

    what = $sformatf("set write waiting, start in cycle %0d", offset);
    index = 7 * 64 + 21;
    activate_zone_six(what);
    do
      written = marked_entry();
    while (written === bench_sets[index]);
    axi_write(set_address(index), written[31:0]);

    // load of zone 7, +4 write of the entry behind it
    axi_write(REG_ZONE, 32'd7);
    zero = last_aw_edge + 2;
    first = zero + offset;
    fork
      play_random_sector(first, 256, 1'b1);
    join_none
    axi_write(set_address(index) + 13'd4, {30'b0, written[33:32]});
    taken = last_aw_edge + 2 - zero;
    if (taken > 12)
      error($sformatf("%s: +4 write of entry %0d taken in cycle %0d, not during the load", what, index, taken));
    bench_sets[index] = written;

    // either zone 6 keeps the sector or set 7 goes in with the flag set
    wait_edge(zero + 72);
    read_zone_register(value);
    note($sformatf("%s: ZONE 0x%08x after cycle 72", what, value));
    if ((value & 32'h0000_0017) !== 32'h0000_0016 && (value & 32'h0000_0017) !== 32'h0000_0017)
      error($sformatf("%s: ZONE reads 0x%08x, expected zone 6 kept or set 7 swapped in, flag set", what, value));
    wait_edge(first + 256 + 8);
    if (value[2:0] == 3'd6) begin
      wait_loaded(7, what);
      expect_register(REG_ZONE, 32'h0000_7717, 32'h0000_2716, {what, ", zone 7 loaded again"});
      second = edge_count + 20;
      play_random_sector(second, 256, 1'b1);
    end

    // The command is refused while a sector is in flight, so the last step
    // has to be 24 cycles old first.
    wait_cycles(40);
    wait_engine_idle(what);
    expect_register(REG_ZONE, 32'h0000_0017, 32'h0000_0017, {what, ", set 7 active"});
    write_back({what, ", write-back of set 7"});
    expect_register(REG_ERRORS, 32'hFF00_0000, 32'h0, {what, ", write-back refused"});
    check_zone_adapted(7, {what, ", set 7 written back"});
  endtask

  task automatic test_start_at_load_end();
    for (int zone = 0; zone < 8; zone++) begin
      fill_marked_zone(zone);
      write_zone(zone);
    end

    // starts around the end of the load
    for (int offset = 30; offset <= 42; offset++)
      start_beside_request(offset);
    for (int offset = 30; offset <= 42; offset++)
      start_beside_set_write(offset);
  endtask

  // entries read over the AXI reset
  localparam logic [33:0] READ_ENTRY_VALUE = 34'h2_B8A5_1F87;
  localparam logic [33:0] LATER_ENTRY_VALUE = 34'h0_D9BC_6159;
  localparam int          READ_ENTRY = 9;
  localparam int          LATER_ENTRY = 7 * 64 + 30;

  // Offers a set-window read or write from the cycle that starts at
  // present_edge and waits for its response. The offer may begin in the
  // second half of an AXI cycle, so the first sample is taken at once. A
  // response of the other kind, or one before the handshake, belongs to no
  // transfer of this master.
  task automatic window_access_from(input longint present_edge, input bit is_write,
                                    input logic [12:0] address, input logic [31:0] wdata,
                                    output logic [31:0] rdata, output logic [1:0] response,
                                    output longint taken_edge);
    bit address_done;
    bit data_done;
    bit answered;
    int cycles;
    address_done = 1'b0;
    data_done = !is_write;
    answered = 1'b0;
    cycles = 0;
    rdata = '0;
    response = 2'b11;
    taken_edge = -1;
    while (read_busy || write_busy)
      @(negedge clk);
    read_busy = 1'b1;
    write_busy = 1'b1;
    if (edge_count > present_edge)
      error($sformatf("access of 0x%04x due in edge %0d offered late", address, present_edge));
    wait_edge(present_edge);
    if (is_write) begin
      s_axi_awaddr = address;
      s_axi_wdata = wdata;
      s_axi_awvalid = 1'b1;
      s_axi_wvalid = 1'b1;
    end else begin
      s_axi_araddr = address;
      s_axi_arvalid = 1'b1;
    end
    if (axi_clk)
      axi_sample_point();
    while (!answered) begin
      if (s_axi_rvalid && (is_write || !address_done))
        error($sformatf("read response 0x%08x/%b while the access of 0x%04x was %s",
                        s_axi_rdata, s_axi_rresp, address, address_done ? "under way" : "offered"));
      if (s_axi_bvalid && (!is_write || !(address_done && data_done)))
        error($sformatf("write response %b while the access of 0x%04x was %s",
                        s_axi_bresp, address, address_done ? "under way" : "offered"));
      if (address_done && data_done && (is_write ? s_axi_bvalid : s_axi_rvalid)) begin
        answered = 1'b1;
        response = is_write ? s_axi_bresp : s_axi_rresp;
        rdata = s_axi_rdata;
      end else begin
        if (is_write) begin
          if (s_axi_awvalid && s_axi_awready)
            address_done = 1'b1;
          if (s_axi_wvalid && s_axi_wready)
            data_done = 1'b1;
        end else if (s_axi_arvalid && s_axi_arready)
          address_done = 1'b1;
        if (address_done && data_done && taken_edge < 0)
          taken_edge = axi_cycle_edge + 2;
        cycles++;
        if (cycles > axi_timeout)
          abort($sformatf("access of 0x%04x got no response in %0d AXI cycles", address, axi_timeout));
        axi_drive_point();
        if (address_done) begin
          s_axi_awvalid = 1'b0;
          s_axi_arvalid = 1'b0;
        end
        if (data_done)
          s_axi_wvalid = 1'b0;
        axi_sample_point();
      end
    end
    read_busy = 1'b0;
    write_busy = 1'b0;
  endtask

  // Cycle 0 is the handshake of the ZONE write of 4 (or of the write-back
  // command). The +0 read of READ_ENTRY is taken in cycle 6 and waits
  // behind the shift, the AXI reset drops it, and an access of LATER_ENTRY
  // is offered in cycle presented.
  task automatic dropped_read_point(input int presented, input bit behind_writeback, input bit as_write,
                                    output longint taken_cycle);
    string       access_name [2] = '{"+0 read", "+4 write"};
    string       shift_name [2] = '{"load", "write-back"};
    string       what;
    logic [31:0] value;
    logic [1:0]  response;
    logic [33:0] entry_value;
    longint      zero;
    longint      taken;
    longint      later_taken;
    bit          address_done;
    bit          answered;

    what = $sformatf("%s behind a %s, offered in cycle %0d", access_name[as_write],
                     shift_name[behind_writeback], presented);

    // zone 3 active, nothing loaded
    axi_write(REG_ZONE, 32'd3);
    wait_engine_idle(what);
    expect_register(REG_ZONE, 32'h0000_7717, 32'h0000_0313, {what, ", zone 3 active"});
    set_write(LATER_ENTRY, LATER_ENTRY_VALUE);

    // shift from cycle 0
    if (behind_writeback)
      axi_write(REG_CMD, 32'h1);
    else
      axi_write(REG_ZONE, 32'd4);
    zero = last_aw_edge + 2;

    // read taken behind the shift
    while (read_busy)
      @(negedge clk);
    read_busy = 1'b1;
    axi_drive_point();
    s_axi_araddr = set_address(READ_ENTRY);
    s_axi_arvalid = 1'b1;
    address_done = 1'b0;
    answered = 1'b0;
    taken = -1;
    while (edge_count < zero + 8) begin
      axi_sample_point();
      if (s_axi_rvalid)
        answered = 1'b1;
      if (s_axi_arvalid && s_axi_arready) begin
        address_done = 1'b1;
        taken = axi_cycle_edge + 2 - zero;
      end
      axi_drive_point();
      if (address_done)
        s_axi_arvalid = 1'b0;
    end

    // AXI reset, pin low for four AXI cycles
    axi_rst_n = 1'b0;
    s_axi_arvalid = 1'b0;
    while (!axi_in_reset) begin
      axi_sample_point();
      if (s_axi_rvalid)
        answered = 1'b1;
    end
    wait_edge(zero + 16);
    axi_rst_n = 1'b1;
    wait_edge(zero + 20);
    read_busy = 1'b0;
    if (axi_enter != zero + 12 || axi_in_reset || axi_zero != zero + 20)
      error($sformatf("bench reset model: AXI reset from edge %0d to %0d, expected %0d to %0d",
                      axi_enter, axi_zero, zero + 12, zero + 20));
    if (!address_done)
      error($sformatf("%s: read of entry %0d not taken before the AXI reset", what, READ_ENTRY));
    else if (answered)
      error($sformatf("%s: read of entry %0d taken in cycle %0d was answered before the AXI reset, so it did not wait",
                      what, READ_ENTRY, taken));

    // access of the later entry
    if (as_write) begin
      window_access_from(zero + presented, 1'b1, set_address(LATER_ENTRY) + 13'd4, 32'h3,
                         value, response, later_taken);
      if (response !== OKAY)
        error($sformatf("%s: answered %b", what, response));

      // Another entry is read before this one. A write answered before the
      // core served it could then land on that entry.
      set_read(READ_ENTRY, entry_value);
      if (entry_value !== READ_ENTRY_VALUE)
        error($sformatf("%s: entry %0d reads 0x%09x, expected 0x%09x", what, READ_ENTRY, entry_value, READ_ENTRY_VALUE));
      set_read(LATER_ENTRY, entry_value);
      if (entry_value !== 34'h3_0000_0000)
        error($sformatf("%s: entry %0d reads 0x%09x after the answer, expected 0x300000000 (staging cleared by the reset)",
                        what, LATER_ENTRY, entry_value));
    end else begin
      window_access_from(zero + presented, 1'b0, set_address(LATER_ENTRY), 32'h0,
                         value, response, later_taken);
      if (response !== OKAY || value !== LATER_ENTRY_VALUE[31:0])
        error($sformatf("%s: read of entry %0d taken in cycle %0d gave 0x%08x/%b, expected 0x%08x/%b",
                        what, LATER_ENTRY, later_taken - zero, value, response, LATER_ENTRY_VALUE[31:0], OKAY));
      axi_read(set_address(LATER_ENTRY) + 13'd4, value);
      if (value !== {30'b0, LATER_ENTRY_VALUE[33:32]})
        error($sformatf("%s: snapshot reads 0x%08x, expected 0x%08x", what, value, {30'b0, LATER_ENTRY_VALUE[33:32]}));
      set_read(READ_ENTRY, entry_value);
      if (entry_value !== READ_ENTRY_VALUE)
        error($sformatf("%s: entry %0d reads 0x%09x, expected 0x%09x", what, READ_ENTRY, entry_value, READ_ENTRY_VALUE));
    end
    expect_register(REG_ERRORS, 32'hFF00_0000, 32'h0, {what, ", write-back refused"});
    taken_cycle = later_taken - zero;
  endtask

  task automatic test_axi_reset_window_read();
    string  variant_name [3] = '{"+0 read behind a load", "+0 read behind a write-back", "+4 write behind a load"};
    longint first;
    longint taken;
    longint earliest;
    longint latest;

    // zone 3 active with its flag set
    set_write(READ_ENTRY, READ_ENTRY_VALUE);
    set_write(LATER_ENTRY, LATER_ENTRY_VALUE);
    axi_write(REG_ZONE, 32'd3);
    wait_loaded(3, "zone 3");
    first = edge_count + 20;
    play_random_sector(first, 256, 1'b1);
    wait_cycles(40);

    // offers from the end of the reset to well after the shift
    for (int variant = 0; variant < 3; variant++) begin
      earliest = -1;
      latest = -1;
      for (int presented = 20; presented <= 80; presented++) begin
        dropped_read_point(presented, variant == 1, variant == 2, taken);
        if (earliest < 0)
          earliest = taken;
        latest = taken;
      end
      note($sformatf("%s: offers in cycles 20 to 80 taken in cycles %0d to %0d", variant_name[variant], earliest, latest));
    end
  endtask

  // set window accesses cut by a core reset
  localparam int          SWEPT_ENTRY = 4 * 64 + 36;
  localparam int          SNAPSHOT_ENTRY = 4 * 64 + 37;
  localparam logic [33:0] SWEPT_OLD = 34'h1_4D2C_81A3;
  localparam logic [33:0] SWEPT_NEW = 34'h3_BEFC_9675;
  localparam logic [33:0] SNAPSHOT_OLD = 34'h2_7135_0C4E;

  function automatic string response_name(logic [1:0] response);
    if (response === OKAY)
      return "OKAY";
    if (response === SLVERR)
      return "SLVERR";
    return $sformatf("%b", response);
  endfunction

  // Cycle 0 is the offer of the access on an idle engine, or the handshake
  // of the ZONE write of 5 that it waits behind. The core reset pin is low
  // in cycles fall to fall + 5. The snapshot and the entry are read after
  // the reset.
  task automatic access_across_reset(input bit is_write, input bit behind_load, input int fall,
                                     output longint taken, output longint answered, output logic [1:0] response,
                                     output logic [31:0] rdata, output logic [1:0] snapshot,
                                     output logic [33:0] entry_value);
    logic [31:0] value;
    longint      zero;
    longint      taken_edge;
    bit          reset_done;

    // old entry, then staging or another snapshot
    set_write(SWEPT_ENTRY, SWEPT_OLD);
    if (is_write)
      axi_write(set_address(SWEPT_ENTRY), SWEPT_NEW[31:0]);
    else
      axi_read(set_address(SNAPSHOT_ENTRY), value);

    if (behind_load) begin
      axi_write(REG_ZONE, 32'd5);
      zero = last_aw_edge + 2;
    end else
      zero = axi_cycle_edge + 4;

    // reset pin beside the access
    reset_done = 1'b0;
    fork
      begin
        wait_edge(zero + fall);
        rst_n = 1'b0;
        wait_cycles(6);
        rst_n = 1'b1;
        while (core_in_reset)
          @(negedge clk);
        reset_done = 1'b1;
      end
    join_none
    if (is_write)
      window_access_from(behind_load ? zero + 4 : zero, 1'b1, set_address(SWEPT_ENTRY) + 13'd4,
                         {30'b0, SWEPT_NEW[33:32]}, rdata, response, taken_edge);
    else
      window_access_from(behind_load ? zero + 4 : zero, 1'b0, set_address(SWEPT_ENTRY), 32'h0,
                         rdata, response, taken_edge);
    answered = axi_cycle_edge - zero;
    taken = taken_edge - zero;
    while (!reset_done)
      @(negedge clk);
    if (core_enter != zero + fall + 2)
      error($sformatf("bench reset model: core entered reset at edge %0d, expected %0d", core_enter, zero + fall + 2));
    active_zone = 0;
    active_valid = 1'b0;

    // results after the reset
    snapshot = 2'bxx;
    if (!is_write) begin
      axi_read(set_address(SWEPT_ENTRY) + 13'd4, value);
      snapshot = value[1:0];
    end
    set_read(SWEPT_ENTRY, entry_value);
  endtask

  // The access is first made with the reset long after its answer, which
  // gives its handshake and answer cycles. The reset pin then falls in each
  // cycle from before the handshake, or from inside the load, to past the
  // answer.
  task automatic sweep_core_reset(input bit is_write, input bit behind_load);
    string       access_name [2] = '{"+0 read", "+4 write"};
    string       engine_name [2] = '{"on an idle engine", "behind a load"};
    string       reference_name [2] = '{"its offer", "the ZONE write"};
    string       what;
    string       point;
    string       outcomes;
    logic [31:0] rdata;
    logic [1:0]  response;
    logic [1:0]  snapshot;
    logic [33:0] entry_value;
    longint      handshake;
    longint      answer;
    longint      taken;
    longint      answered;
    int          first;
    int          last;
    int          refusals;

    what = $sformatf("%s %s", access_name[is_write], engine_name[behind_load]);

    // undisturbed access
    access_across_reset(is_write, behind_load, behind_load ? 120 : 60,
                        handshake, answer, response, rdata, snapshot, entry_value);
    if (response !== OKAY || (is_write ? entry_value !== SWEPT_NEW :
                              rdata !== SWEPT_OLD[31:0] || snapshot !== SWEPT_OLD[33:32]))
      error($sformatf("%s with no reset near it: %s, data 0x%08x, entry %0d reads 0x%09x",
                      what, response_name(response), rdata, SWEPT_ENTRY, entry_value));
    if (!behind_load && answer - handshake != (is_write ? 4 : 6))
      error($sformatf("%s answered %0d cycles after its handshake, expected %0d",
                      what, answer - handshake, is_write ? 4 : 6));
    note($sformatf("%s with no reset near it: taken %0d cycles after %s, answered %0d cycles after",
                   what, handshake, reference_name[behind_load], answer));

    // Cycles from here on count from the handshake edge.
    first = behind_load ? int'(answer - handshake) - 12 : -4;
    last = behind_load ? int'(answer - handshake) + 4 : 12;
    outcomes = "";
    refusals = 0;
    for (int fall = first; fall <= last; fall++) begin
      access_across_reset(is_write, behind_load, int'(handshake) + fall,
                          taken, answered, response, rdata, snapshot, entry_value);
      taken -= handshake;
      answered -= handshake;
      point = $sformatf("%s, reset pin low from cycle %0d", what, fall);
      if (is_write)
        note($sformatf("%s: taken in cycle %0d, %s in cycle %0d, entry 0x%09x",
                       point, taken, response_name(response), answered, entry_value));
      else
        note($sformatf("%s: taken in cycle %0d, %s in cycle %0d, data 0x%08x, snapshot %0d, entry 0x%09x",
                       point, taken, response_name(response), answered, rdata, snapshot, entry_value));
      if (response === OKAY)
        outcomes = {outcomes, "O"};
      else if (response === SLVERR)
        outcomes = {outcomes, "S"};
      else
        outcomes = {outcomes, "?"};

      if (response === SLVERR) begin
        refusals++;
        if (taken >= fall + 8)  // core out of reset
          error($sformatf("%s: taken in cycle %0d after the reset and answered SLVERR", point, taken));
      end else if (response !== OKAY)
        error($sformatf("%s: answered %b", point, response));

      if (is_write) begin
        if (response === OKAY && entry_value !== SWEPT_NEW)
          error($sformatf("%s: OKAY but entry %0d reads 0x%09x, expected the written 0x%09x",
                          point, SWEPT_ENTRY, entry_value, SWEPT_NEW));
        if (response === SLVERR && entry_value === SWEPT_NEW)
          error($sformatf("%s: SLVERR but entry %0d holds the written 0x%09x, expected its old 0x%09x",
                          point, SWEPT_ENTRY, entry_value, SWEPT_OLD));
        else if (response === SLVERR && entry_value !== SWEPT_OLD)
          error($sformatf("%s: SLVERR but entry %0d reads 0x%09x, expected its old 0x%09x",
                          point, SWEPT_ENTRY, entry_value, SWEPT_OLD));
      end else begin
        if (response === OKAY && (rdata !== SWEPT_OLD[31:0] || snapshot !== SWEPT_OLD[33:32]))
          error($sformatf("%s: OKAY with data 0x%08x and snapshot %0d, expected 0x%08x and %0d",
                          point, rdata, snapshot, SWEPT_OLD[31:0], SWEPT_OLD[33:32]));
        if (response === SLVERR && (rdata !== 32'h0 || snapshot !== SNAPSHOT_OLD[33:32]))
          error($sformatf("%s: SLVERR with data 0x%08x and snapshot %0d, expected 0 and the earlier snapshot %0d",
                          point, rdata, snapshot, SNAPSHOT_OLD[33:32]));
        if (entry_value !== SWEPT_OLD)
          error($sformatf("%s: entry %0d reads 0x%09x after a read, expected 0x%09x",
                          point, SWEPT_ENTRY, entry_value, SWEPT_OLD));
      end
    end
    note($sformatf("%s, reset pin low from cycle %0d to %0d: %s", what, first, last, outcomes));

    // A reset in mid-load must catch the access waiting.
    if (behind_load && refusals == 0)
      error($sformatf("%s: no reset in cycles %0d to %0d was answered SLVERR", what, first, last));
  endtask

  // Entry 292 is in set 4, which is never active or loaded, so only the set
  // window writes it. Each core reset makes zone 0 active with its flag clear.
  task automatic test_core_reset_window_sweep();
    set_write(SNAPSHOT_ENTRY, SNAPSHOT_OLD);
    sweep_core_reset(1'b1, 1'b0);
    sweep_core_reset(1'b1, 1'b1);
    sweep_core_reset(1'b0, 1'b0);
    sweep_core_reset(1'b0, 1'b1);
  endtask

  // MAIN
  initial begin : main
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if ($test$plusargs("seed")) begin
      int seed;
      void'($value$plusargs("seed=%d", seed));
      void'($urandom(seed));
    end

    // Both resets from time 0, released together.
    thru_on = 1'b1;
    wait_cycles(4);
    dec_check_on = 1'b1;
    wait_cycles(12);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    while (core_in_reset || axi_in_reset)
      @(negedge clk);
    wait_cycles(4);

    case (test_name)
      "workload":                test_workload();
      "adapt":                   run_case("adapt");
      "gap50":                   test_gap50();
      "backtoback":              run_case("backtoback");
      "extremes":                test_extremes();
      "markers":                 test_markers();
      "zones": begin
        test_zones();
        test_start_at_load_end();
      end
      "core_reset": begin
        test_core_reset();
        core_reset_pulse(12);
        test_core_reset_window_sweep();
      end
      "axi_reset":               test_axi_reset();
      "axi_collide":             test_axi_collide();
      "axi_reset_set_write": begin
        test_axi_reset_set_write();
        core_reset_pulse(12);
        test_axi_reset_window_read();
      end
      "axi_reset_dropped_write": test_axi_reset_dropped_write();
      "start_at_load_end":       test_start_at_load_end();
      "axi_reset_window_read":   test_axi_reset_window_read();
      "core_reset_window_sweep": test_core_reset_window_sweep();
      default:                   abort($sformatf("unknown test %s", test_name));
    endcase

    wait_plan_done();
    note($sformatf("%0d decision outputs and %0d through-bus words checked", dec_seen, thru_words));
    if (missing_outputs + unexpected_outputs != 0)
      note($sformatf("%0d missing and %0d unexpected decision outputs", missing_outputs, unexpected_outputs));
    if (error_count != 0)
      $display("BENCH FAIL %s: %0d errors", test_name, error_count);
    else
      $display("BENCH PASS");
    $finish;
  end

endmodule
