// AXI4-Lite slave and register file on axi_clk.
module axi_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_rst_n,
  input  logic        awvalid,
  output logic        awready,
  input  logic [12:0] awaddr,
  input  logic        wvalid,
  output logic        wready,
  input  logic [31:0] wdata,
  output logic        bvalid,
  input  logic        bready,
  output logic [1:0]  bresp,
  input  logic        arvalid,
  output logic        arready,
  input  logic [12:0] araddr,
  output logic        rvalid,
  input  logic        rready,
  output logic [31:0] rdata,
  output logic [1:0]  rresp,
  output logic [5:0]  tap_h0,
  output logic [7:0]  tap_h1,
  output logic [7:0]  tap_h2,
  output logic        zone_pulse,
  output logic [2:0]  zone_value,
  output logic        writeback_pulse,
  output logic        clear_pulse,
  output logic        read_pulse,
  output logic        write_pulse,
  output logic [8:0]  entry,
  output logic [33:0] entry_data,
  input  logic        access_done,
  input  logic        access_waiting,
  input  logic [33:0] read_data,
  input  logic [31:0] zone_status,
  input  logic        sector_open,
  input  logic        no_flight,
  input  logic        engine_busy,
  input  logic [31:0] errors,
  input  logic [31:0] sectors
);

  localparam logic [31:0] ID_VALUE = 32'h4E504D4C;
  localparam logic [31:0] TARGET_RESET = 32'h00F8200C;
  localparam logic [31:0] TARGET_MASK = 32'h00FFFF3F;
  localparam logic [1:0]  OKAY = 2'b00;
  localparam logic [1:0]  SLVERR = 2'b10;

  typedef enum logic [2:0] {
    IDLE,
    WRITE_TAKE,
    WRITE_WAIT,
    WRITE_RESPONSE,
    READ_TAKE,
    READ_WAIT,
    READ_RESPONSE
  } state_t;

  state_t      state;
  logic        awready_reg;
  logic        wready_reg;
  logic        arready_reg;
  logic [31:0] target;
  logic [31:0] staging;
  logic [1:0]  snapshot;
  logic [15:0] product_h1;
  logic [15:0] product_h2;
  logic [15:0] round_h1;
  logic [15:0] round_h2;
  logic [31:0] register_value;
  logic        register_mapped;

  // Ready is withdrawn at once while the core is in reset.
  assign awready = awready_reg & core_rst_n;
  assign wready = wready_reg & core_rst_n;
  assign arready = arready_reg & core_rst_n;

  // TAP LEVELS FROM THE WRITE DATA
  assign product_h1 = {{8{wdata[15]}}, wdata[15:8]} * {10'd0, wdata[5:0]};
  assign product_h2 = {{8{wdata[23]}}, wdata[23:16]} * {10'd0, wdata[5:0]};
  assign round_h1 = product_h1 + 16'd32;
  assign round_h2 = product_h2 + 16'd32;

  // READ MUX
  always_comb begin
    register_mapped = 1'b1;
    case (araddr[11:2])
      10'd0: register_value = ID_VALUE;
      10'd1: register_value = target;
      10'd2: register_value = zone_status;
      10'd3: register_value = 32'd0;
      10'd4: register_value = {28'd0, engine_busy, no_flight, sector_open, ~core_rst_n};
      10'd5: register_value = errors;
      10'd6: register_value = sectors;
      default: begin
        register_value = 32'd0;
        register_mapped = 1'b0;
      end
    endcase
  end

  // TRANSFER SEQUENCE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      awready_reg <= 1'b0;
      wready_reg <= 1'b0;
      arready_reg <= 1'b0;
      bvalid <= 1'b0;
      bresp <= OKAY;
      rvalid <= 1'b0;
      rresp <= OKAY;
      rdata <= 32'd0;
      target <= TARGET_RESET;
      tap_h0 <= 6'd12;
      tap_h1 <= 8'd6;
      tap_h2 <= 8'hff;
      staging <= 32'd0;
      snapshot <= 2'd0;
      zone_pulse <= 1'b0;
      zone_value <= 3'd0;
      writeback_pulse <= 1'b0;
      clear_pulse <= 1'b0;
      read_pulse <= 1'b0;
      write_pulse <= 1'b0;
      entry <= 9'd0;
      entry_data <= 34'd0;
    end else begin
      zone_pulse <= 1'b0;
      writeback_pulse <= 1'b0;
      clear_pulse <= 1'b0;
      read_pulse <= 1'b0;
      write_pulse <= 1'b0;

      case (state)
        // A set read or write can still be in the core after an AXI reset.
        // Set-window transfers are held until it is finished, because the core
        // keeps one copy of the entry and data and one done flag, which a new
        // access would take over.
        IDLE: begin
          if (core_rst_n && awvalid && wvalid) begin
            if (!(awaddr[12] && access_waiting)) begin
              awready_reg <= 1'b1;
              wready_reg <= 1'b1;
              state <= WRITE_TAKE;
            end
          end else if (core_rst_n && arvalid && !(araddr[12] && access_waiting)) begin
            arready_reg <= 1'b1;
            state <= READ_TAKE;
          end
        end

        // The transfer is taken at the handshake only. A master in reset drops
        // its valids while this domain still waits for its synchronizer; the
        // offer then ends with no effect and no response.
        WRITE_TAKE: begin
          awready_reg <= 1'b0;
          wready_reg <= 1'b0;
          if (!core_rst_n || !(awvalid && wvalid)) begin
            state <= IDLE;
          end else if (awaddr[12]) begin
            if (awaddr[2]) begin
              write_pulse <= 1'b1;
              entry <= awaddr[11:3];
              entry_data <= {wdata[1:0], staging};
              state <= WRITE_WAIT;
            end else begin
              staging <= wdata;
              bvalid <= 1'b1;
              bresp <= OKAY;
              state <= WRITE_RESPONSE;
            end
          end else begin
            bvalid <= 1'b1;
            bresp <= OKAY;
            state <= WRITE_RESPONSE;
            case (awaddr[11:2])
              10'd0: ;
              10'd1: begin
                target <= wdata & TARGET_MASK;
                tap_h0 <= wdata[5:0];
                tap_h1 <= round_h1[13:6];
                tap_h2 <= round_h2[13:6];
              end
              10'd2: begin
                zone_pulse <= 1'b1;
                zone_value <= wdata[2:0];
              end
              10'd3: writeback_pulse <= wdata[0];
              10'd4: ;
              10'd5: clear_pulse <= 1'b1;
              10'd6: ;
              default: bresp <= SLVERR;
            endcase
          end
        end

        // The core clears its done flag before the first sample in this state.
        WRITE_WAIT: begin
          if (access_done) begin
            bvalid <= 1'b1;
            bresp <= OKAY;
            state <= WRITE_RESPONSE;
          end else if (!core_rst_n) begin
            bvalid <= 1'b1;
            bresp <= SLVERR;
            state <= WRITE_RESPONSE;
          end
        end

        WRITE_RESPONSE: begin
          if (bready) begin
            bvalid <= 1'b0;
            state <= IDLE;
          end
        end

        READ_TAKE: begin
          arready_reg <= 1'b0;
          if (!core_rst_n || !arvalid) begin
            state <= IDLE;
          end else if (araddr[12]) begin
            if (araddr[2]) begin
              rvalid <= 1'b1;
              rresp <= OKAY;
              rdata <= {30'd0, snapshot};
              state <= READ_RESPONSE;
            end else begin
              read_pulse <= 1'b1;
              entry <= araddr[11:3];
              state <= READ_WAIT;
            end
          end else begin
            rvalid <= 1'b1;
            rresp <= register_mapped ? OKAY : SLVERR;
            rdata <= register_value;
            state <= READ_RESPONSE;
          end
        end

        READ_WAIT: begin
          if (access_done) begin
            rvalid <= 1'b1;
            rresp <= OKAY;
            rdata <= read_data[31:0];
            snapshot <= read_data[33:32];
            state <= READ_RESPONSE;
          end else if (!core_rst_n) begin
            rvalid <= 1'b1;
            rresp <= SLVERR;
            rdata <= 32'd0;
            state <= READ_RESPONSE;
          end
        end

        default: begin
          if (rready) begin
            rvalid <= 1'b0;
            state <= IDLE;
          end
        end
      endcase
    end
  end

endmodule
