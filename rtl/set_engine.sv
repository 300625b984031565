// Set load, swap and write-back engine with the two set memories.
module set_engine (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        sector_start,      // accepted start, cycle c+1
  input  logic        no_flight,
  input  logic        zone_pulse,        // commands, axi_clk wide
  input  logic [2:0]  zone_value,
  input  logic        writeback_pulse,
  input  logic        read_pulse,
  input  logic        write_pulse,
  input  logic [8:0]  entry,
  input  logic [33:0] entry_data,
  output logic        access_done,
  output logic        access_waiting,    // set read or write taken, not yet finished
  output logic [33:0] read_data,
  output logic        swap_ready,
  output logic        refused,
  output logic        busy,
  output logic [31:0] zone_status,
  output logic        set_shift,
  output logic        set_copy,
  output logic [33:0] lo_set_in,
  output logic [33:0] hi_set_in,
  input  logic [33:0] lo_set_out,
  input  logic [33:0] hi_set_out
);

  // The first write-back shift reaches the tiles 24 cycles after the start sample.
  localparam logic [4:0] WRITEBACK_DELAY = 5'd21;

  typedef enum logic [2:0] {
    IDLE,
    LOAD,
    DRAIN,
    COPY,
    WRITEBACK,
    READ,
    READ_DATA
  } mode_t;

  mode_t       mode;
  logic [4:0]  position;
  logic [2:0]  load_zone;
  logic [2:0]  active_zone;
  logic        active_valid;
  logic        request_waiting;
  logic [2:0]  request_zone;
  logic [2:0]  last_zone;
  logic        loaded;
  logic [2:0]  loaded_zone;
  logic        writeback_pending;
  logic [4:0]  writeback_delay;
  logic [2:0]  writeback_zone;
  logic        read_waiting;
  logic        write_waiting;
  logic        load_issue;
  logic        load_read;
  logic        read_chain;

  logic        zone_seen;
  logic        writeback_seen;
  logic        read_seen;
  logic        write_seen;
  logic        zone_fire;
  logic        writeback_fire;
  logic        read_fire;
  logic        write_fire;

  logic        swap;
  logic        command_ok;
  logic        start_writeback;
  logic        serve_read;
  logic        serve_write;
  logic        serve_request;
  logic        idle;

  logic [2:0]  entry_set;
  logic        entry_chain;              // 0 lo, 1 hi
  logic [7:0]  entry_address;
  logic [2:0]  entry_place;

  logic        lo_ce;
  logic        lo_we;
  logic [7:0]  lo_address;
  logic [33:0] lo_wdata;
  logic [33:0] lo_rdata;
  logic        hi_ce;
  logic        hi_we;
  logic [7:0]  hi_address;
  logic [33:0] hi_wdata;
  logic [33:0] hi_rdata;

  // COMMAND EDGES
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      zone_seen <= 1'b0;
      writeback_seen <= 1'b0;
      read_seen <= 1'b0;
      write_seen <= 1'b0;
    end else begin
      zone_seen <= zone_pulse;
      writeback_seen <= writeback_pulse;
      read_seen <= read_pulse;
      write_seen <= write_pulse;
    end
  end

  assign zone_fire = zone_pulse & ~zone_seen;
  assign writeback_fire = writeback_pulse & ~writeback_seen;
  assign read_fire = read_pulse & ~read_seen;
  assign write_fire = write_pulse & ~write_seen;

  // SET-WINDOW REQUEST
  // The core keeps its own copy of the entry and data, so an AXI reset while
  // the access waits behind a shift cannot change what is written.
  logic [8:0]  held_entry;
  logic [33:0] held_data;

  always_ff @(posedge clk) begin
    if (read_fire || write_fire) begin
      held_entry <= entry;
      held_data <= entry_data;
    end
  end

  // ENTRY MAP
  // Chain lo runs through tiles 9 6 4 10 8 11 0 2, chain hi through 5 7 13 14 1 15 12 3.
  assign entry_set = held_entry[8:6];

  always_comb begin
    case (held_entry[5:2])
      4'd0: {entry_chain, entry_place} = {1'b0, 3'd6};
      4'd1: {entry_chain, entry_place} = {1'b1, 3'd4};
      4'd2: {entry_chain, entry_place} = {1'b0, 3'd7};
      4'd3: {entry_chain, entry_place} = {1'b1, 3'd7};
      4'd4: {entry_chain, entry_place} = {1'b0, 3'd2};
      4'd5: {entry_chain, entry_place} = {1'b1, 3'd0};
      4'd6: {entry_chain, entry_place} = {1'b0, 3'd1};
      4'd7: {entry_chain, entry_place} = {1'b1, 3'd1};
      4'd8: {entry_chain, entry_place} = {1'b0, 3'd4};
      4'd9: {entry_chain, entry_place} = {1'b0, 3'd0};
      4'd10: {entry_chain, entry_place} = {1'b0, 3'd3};
      4'd11: {entry_chain, entry_place} = {1'b0, 3'd5};
      4'd12: {entry_chain, entry_place} = {1'b1, 3'd6};
      4'd13: {entry_chain, entry_place} = {1'b1, 3'd2};
      4'd14: {entry_chain, entry_place} = {1'b1, 3'd3};
      default: {entry_chain, entry_place} = {1'b1, 3'd5};
    endcase
  end

  assign entry_address = {entry_set, entry_place, held_entry[1:0]};

  // ARBITRATION
  // A swap holds every other engine decision for its cycle. A loaded set is
  // not swapped in while a request or a write to that set waits: both are
  // served in the first idle cycle and replace the set, so a start in that
  // cycle, the one after a load ends among them, keeps the active set.
  assign idle = (mode == IDLE);
  assign swap_ready = loaded & ~request_waiting & ~(write_waiting & (entry_set == loaded_zone));
  assign swap = sector_start & swap_ready;
  assign busy = request_waiting | loaded | writeback_pending | (writeback_delay != 5'd0) | (mode == LOAD) | (mode == DRAIN) | (mode == COPY) | (mode == WRITEBACK);
  assign command_ok = no_flight & active_valid & ~busy & idle;
  assign refused = writeback_fire & ~command_ok;
  assign start_writeback = idle & ~swap & writeback_pending & (writeback_delay == 5'd0);
  assign serve_write = idle & ~swap & ~start_writeback & write_waiting;
  assign serve_read = idle & ~swap & ~start_writeback & ~write_waiting & read_waiting;
  assign serve_request = idle & ~swap & ~writeback_pending & (writeback_delay == 5'd0) & ~write_waiting & ~read_waiting & ~zone_fire & request_waiting;

  // The AXI side takes no set-window transfer while an earlier one is still
  // in the core, since the core keeps one entry, one data word and one done
  // flag. After an AXI reset the earlier one can still be waiting or reading.
  assign access_waiting = write_waiting | read_waiting | (mode == READ) | (mode == READ_DATA);

  // ZONE STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_zone <= 3'd0;
      active_valid <= 1'b0;
      request_waiting <= 1'b0;
      request_zone <= 3'd0;
      last_zone <= 3'd0;
      loaded <= 1'b0;
      loaded_zone <= 3'd0;
      writeback_pending <= 1'b0;
      writeback_delay <= 5'd0;
      writeback_zone <= 3'd0;
    end else begin
      if (writeback_delay != 5'd0) begin
        writeback_delay <= writeback_delay - 5'd1;
      end

      // Every swap holds the shadow banks for the delay, written back or not,
      // because the old sector's updates land there until then.
      if (swap) begin
        active_zone <= loaded_zone;
        active_valid <= 1'b1;
        loaded <= 1'b0;
        writeback_delay <= WRITEBACK_DELAY;
        if (active_valid) begin
          writeback_pending <= 1'b1;
          writeback_zone <= active_zone;
        end
      end

      if (start_writeback) begin
        writeback_pending <= 1'b0;
      end

      if (writeback_fire && command_ok) begin
        writeback_zone <= active_zone;
      end

      if (serve_write) begin
        if (entry_set == active_zone) begin
          active_valid <= 1'b0;
        end
        if (writeback_pending && entry_set == writeback_zone) begin
          writeback_pending <= 1'b0;
        end
        if (loaded && entry_set == loaded_zone) begin
          loaded <= 1'b0;
          if (!request_waiting && !zone_fire) begin
            request_waiting <= 1'b1;
            request_zone <= loaded_zone;
          end
        end
      end

      if (serve_request) begin
        request_waiting <= 1'b0;
        loaded <= 1'b0;
      end

      if (mode == DRAIN && !load_issue && !load_read && set_shift) begin
        loaded <= 1'b1;
        loaded_zone <= load_zone;
      end

      if (zone_fire) begin
        request_waiting <= 1'b1;
        request_zone <= zone_value;
        last_zone <= zone_value;
      end
    end
  end

  // SEQUENCER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mode <= IDLE;
      position <= 5'd0;
      load_zone <= 3'd0;
      read_waiting <= 1'b0;
      write_waiting <= 1'b0;
      // A core reset keeps the done flag, so that a write that has reached
      // the memory enables, or a read whose data is taken, is answered OKAY.
      // A new request clears it in reset too; its pulse lasts two cycles and
      // ends before the AXI side first samples the flag.
      if (read_pulse || write_pulse) begin
        access_done <= 1'b0;
      end
      set_copy <= 1'b0;
      set_shift <= 1'b0;
      load_issue <= 1'b0;
      load_read <= 1'b0;
      lo_ce <= 1'b0;
      lo_we <= 1'b0;
      hi_ce <= 1'b0;
      hi_we <= 1'b0;
    end else begin
      lo_ce <= 1'b0;
      lo_we <= 1'b0;
      hi_ce <= 1'b0;
      hi_we <= 1'b0;
      set_copy <= 1'b0;
      load_issue <= 1'b0;
      load_read <= load_issue;
      set_shift <= load_read;

      if (read_fire) begin
        read_waiting <= 1'b1;
        access_done <= 1'b0;
      end
      if (write_fire) begin
        write_waiting <= 1'b1;
        access_done <= 1'b0;
      end

      case (mode)
        IDLE: begin
          if (writeback_fire && command_ok) begin
            set_copy <= 1'b1;
            mode <= COPY;
          end else if (start_writeback) begin
            set_shift <= 1'b1;
            position <= 5'd31;
            mode <= WRITEBACK;
          end else if (serve_write) begin
            write_waiting <= 1'b0;
            access_done <= 1'b1;
            lo_ce <= ~entry_chain;
            lo_we <= ~entry_chain;
            hi_ce <= entry_chain;
            hi_we <= entry_chain;
          end else if (serve_read) begin
            read_waiting <= 1'b0;
            lo_ce <= ~entry_chain;
            hi_ce <= entry_chain;
            mode <= READ;
          end else if (serve_request) begin
            if (request_zone != active_zone || !active_valid) begin
              load_zone <= request_zone;
              position <= 5'd31;
              mode <= LOAD;
            end
          end
        end

        LOAD: begin
          lo_ce <= 1'b1;
          hi_ce <= 1'b1;
          load_issue <= 1'b1;
          position <= position - 5'd1;
          if (position == 5'd0) begin
            mode <= DRAIN;
          end
        end

        DRAIN: begin
          if (!load_issue && !load_read && set_shift) begin
            mode <= IDLE;
          end
        end

        COPY: begin
          set_shift <= 1'b1;
          position <= 5'd31;
          mode <= WRITEBACK;
        end

        WRITEBACK: begin
          lo_ce <= 1'b1;
          lo_we <= 1'b1;
          hi_ce <= 1'b1;
          hi_we <= 1'b1;
          position <= position - 5'd1;
          if (position == 5'd0) begin
            mode <= IDLE;
          end else begin
            set_shift <= 1'b1;
          end
        end

        READ: begin
          mode <= READ_DATA;
        end

        default: begin
          access_done <= 1'b1;
          mode <= IDLE;
        end
      endcase
    end
  end

  // MEMORY ADDRESS AND DATA
  always_ff @(posedge clk) begin
    if (mode == IDLE) begin
      lo_address <= entry_address;
      hi_address <= entry_address;
      lo_wdata <= held_data;
      hi_wdata <= held_data;
    end else if (mode == WRITEBACK) begin
      lo_address <= {writeback_zone, position};
      hi_address <= {writeback_zone, position};
      lo_wdata <= lo_set_out;
      hi_wdata <= hi_set_out;
    end else begin
      lo_address <= {load_zone, position};
      hi_address <= {load_zone, position};
    end
  end

  always_ff @(posedge clk) begin
    if (serve_read) begin
      read_chain <= entry_chain;
    end
    if (mode == READ_DATA) begin
      read_data <= read_chain ? hi_rdata : lo_rdata;
    end
    lo_set_in <= lo_rdata;
    hi_set_in <= hi_rdata;
  end

  set_ram u_lo_ram (
    .clk   (clk),
    .ce    (lo_ce),
    .we    (lo_we),
    .addr  (lo_address),
    .wdata (lo_wdata),
    .rdata (lo_rdata)
  );

  set_ram u_hi_ram (
    .clk   (clk),
    .ce    (hi_ce),
    .we    (hi_we),
    .addr  (hi_address),
    .wdata (hi_wdata),
    .rdata (hi_rdata)
  );

  // READ-OUT OF THE ZONE REGISTER
  assign zone_status = {17'd0, writeback_pending | (mode == COPY) | (mode == WRITEBACK), loaded, request_waiting, 1'b0, last_zone, 3'd0, active_valid, 1'b0, active_zone};

endmodule
