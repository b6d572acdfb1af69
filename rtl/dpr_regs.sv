// Register port

module dpr_regs
  import dpr_pkg::*;
(
  input  logic                      reg_clk,
  input  logic                      rst,

  // AXI4-Lite subordinate
  input  logic [AXI_ADDR_BITS-1:0]  axi_awaddr,
  input  logic                      axi_awvalid,
  output logic                      axi_awready,
  input  logic [31:0]               axi_wdata,
  input  logic [3:0]                axi_wstrb,
  input  logic                      axi_wvalid,
  output logic                      axi_wready,
  output logic [1:0]                axi_bresp,
  output logic                      axi_bvalid,
  input  logic                      axi_bready,
  input  logic [AXI_ADDR_BITS-1:0]  axi_araddr,
  input  logic                      axi_arvalid,
  output logic                      axi_arready,
  output logic [31:0]               axi_rdata,
  output logic [1:0]                axi_rresp,
  output logic                      axi_rvalid,
  input  logic                      axi_rready,

  // control
  output logic                      enable,

  // staged set and commit request
  output logic [12:0]               staged_first_column,
  output logic [9:0]                staged_width,
  output logic [15:0]               staged_height,
  output logic [3:0]                staged_disparity_threshold,
  output logic [3:0]                staged_confidence_threshold,
  output logic [3:0]                staged_confidence_shift,
  output logic [15:0]               staged_epsilon,
  output logic [4:0]                staged_blend,
  output logic                      commit_toggle,
  input  logic                      commit_ack,

  // error clear request
  output logic                      clear_toggle,
  output logic [1:0]                clear_mask,
  input  logic                      clear_ack,

  // table command request
  output logic                      table_toggle,
  output logic                      table_request_write,
  output logic [8:0]                table_request_point,
  output logic [127:0]              table_request_data,
  input  logic                      table_ack,
  input  logic                      table_error,
  input  logic [127:0]              table_response_data,

  // core status levels
  input  logic                      commit_pending,
  input  logic                      frame_active,
  input  logic                      flush_active,
  input  logic [1:0]                errors,
  input  logic [15:0]               frame_count,
  input  logic [12:0]               active_first_column,
  input  logic [9:0]                active_width,
  input  logic [15:0]               active_height
);

  // register map, word addresses
  localparam logic [9:0] ADDRESS_ID                  = 10'h000;
  localparam logic [9:0] ADDRESS_CONTROL             = 10'h001;
  localparam logic [9:0] ADDRESS_COMMIT              = 10'h002;
  localparam logic [9:0] ADDRESS_STATUS              = 10'h003;
  localparam logic [9:0] ADDRESS_ERROR               = 10'h004;
  localparam logic [9:0] ADDRESS_FRAME_COUNT         = 10'h005;
  localparam logic [9:0] ADDRESS_FIRST_COLUMN        = 10'h008;
  localparam logic [9:0] ADDRESS_WIDTH               = 10'h009;
  localparam logic [9:0] ADDRESS_HEIGHT              = 10'h00A;
  localparam logic [9:0] ADDRESS_DISPARITY_THRESHOLD = 10'h00B;
  localparam logic [9:0] ADDRESS_CONFIDENCE          = 10'h00C;
  localparam logic [9:0] ADDRESS_FILTER              = 10'h00D;
  localparam logic [9:0] ADDRESS_TABLE_POINT         = 10'h010;
  localparam logic [9:0] ADDRESS_TABLE_DATA0         = 10'h011;
  localparam logic [9:0] ADDRESS_TABLE_DATA1         = 10'h012;
  localparam logic [9:0] ADDRESS_TABLE_DATA2         = 10'h013;
  localparam logic [9:0] ADDRESS_TABLE_DATA3         = 10'h014;
  localparam logic [9:0] ADDRESS_TABLE_COMMAND       = 10'h015;
  localparam logic [9:0] ADDRESS_ACTIVE_FIRST_COLUMN = 10'h018;
  localparam logic [9:0] ADDRESS_ACTIVE_WIDTH        = 10'h019;
  localparam logic [9:0] ADDRESS_ACTIVE_HEIGHT       = 10'h01A;

  localparam logic [31:0] BLOCK_ID = 32'h4450_5201;

  localparam logic [1:0] RESPONSE_OKAY   = 2'b00;
  localparam logic [1:0] RESPONSE_SLVERR = 2'b10;

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_WRITE_ACCEPT,
    STATE_WRITE_EXECUTE,
    STATE_WRITE_WAIT,
    STATE_WRITE_RESPONSE,
    STATE_READ_ACCEPT,
    STATE_READ_EXECUTE,
    STATE_READ_RESPONSE
  } state_t;

  typedef enum logic [1:0] {
    WAIT_COMMIT,
    WAIT_CLEAR,
    WAIT_TABLE
  } wait_t;

  state_t       state;
  wait_t        wait_kind;
  logic [9:0]   request_address;
  logic [31:0]  request_data;
  logic [3:0]   request_strobe;
  logic [31:0]  strobe_mask;
  logic [31:0]  read_value;
  logic [31:0]  write_value;
  logic         unused_address_bits;
  logic         read_decoded;
  logic [31:0]  table_data [4];
  logic         commit_refused;
  logic [13:0]  stripe_end;
  logic         ack_arrived;

  // byte lanes of the captured write
  assign strobe_mask = {{8{request_strobe[3]}}, {8{request_strobe[2]}},
                        {8{request_strobe[1]}}, {8{request_strobe[0]}}};

  // Merge the written bytes into the current value, which the read decode gives.
  assign write_value = (read_value & ~strobe_mask) | (request_data & strobe_mask);

  assign unused_address_bits = ^{axi_awaddr[1:0], axi_araddr[1:0]};

  // check the staged set
  assign stripe_end = {1'b0, staged_first_column} + {4'b0, staged_width};

  assign commit_refused = staged_first_column[0]
                        | staged_width[0]
                        | (staged_width < 10'd64)
                        | (staged_width > 10'd512)
                        | staged_height[0]
                        | (staged_height < 16'd4)
                        | (stripe_end > 14'd8192)
                        | (staged_blend > 5'd16);

  // match the outstanding command's acknowledge
  always_comb begin
    case (wait_kind)
      WAIT_COMMIT: ack_arrived = (commit_ack == commit_toggle);
      WAIT_CLEAR:  ack_arrived = (clear_ack == clear_toggle);
      default:     ack_arrived = (table_ack == table_toggle);
    endcase
  end

  // decode the read
  always_comb begin
    read_value = '0;
    read_decoded = 1'b1;
    case (request_address)
      ADDRESS_ID:                  read_value = BLOCK_ID;
      ADDRESS_CONTROL:             read_value[0] = enable;
      ADDRESS_COMMIT:              read_value = '0;
      ADDRESS_STATUS:              read_value[2:0] = {flush_active, frame_active, commit_pending};
      ADDRESS_ERROR:               read_value[1:0] = errors;
      ADDRESS_FRAME_COUNT:         read_value[15:0] = frame_count;
      ADDRESS_FIRST_COLUMN:        read_value[12:0] = staged_first_column;
      ADDRESS_WIDTH:               read_value[9:0] = staged_width;
      ADDRESS_HEIGHT:              read_value[15:0] = staged_height;
      ADDRESS_DISPARITY_THRESHOLD: read_value[3:0] = staged_disparity_threshold;
      ADDRESS_CONFIDENCE:          read_value[11:0] = {staged_confidence_shift, 4'b0, staged_confidence_threshold};
      ADDRESS_FILTER:              read_value[20:0] = {staged_blend, staged_epsilon};
      ADDRESS_TABLE_POINT:         read_value[8:0] = table_request_point;
      ADDRESS_TABLE_DATA0:         read_value = table_data[0];
      ADDRESS_TABLE_DATA1:         read_value = table_data[1];
      ADDRESS_TABLE_DATA2:         read_value = table_data[2];
      ADDRESS_TABLE_DATA3:         read_value = table_data[3];
      ADDRESS_TABLE_COMMAND:       read_value = '0;
      ADDRESS_ACTIVE_FIRST_COLUMN: read_value[12:0] = active_first_column;
      ADDRESS_ACTIVE_WIDTH:        read_value[9:0] = active_width;
      ADDRESS_ACTIVE_HEIGHT:       read_value[15:0] = active_height;
      default:                     read_decoded = 1'b0;
    endcase
  end

  assign table_request_data = {table_data[3], table_data[2], table_data[1], table_data[0]};

  // serve one transfer at a time
  always_ff @(posedge reg_clk) begin
    if (rst) begin
      state <= STATE_IDLE;
      wait_kind <= WAIT_COMMIT;
      request_address <= '0;
      request_data <= '0;
      request_strobe <= '0;
      axi_awready <= 1'b0;
      axi_wready <= 1'b0;
      axi_arready <= 1'b0;
      axi_bvalid <= 1'b0;
      axi_bresp <= RESPONSE_OKAY;
      axi_rvalid <= 1'b0;
      axi_rresp <= RESPONSE_OKAY;
      axi_rdata <= '0;
      enable <= 1'b0;
      staged_first_column <= 13'd0;
      staged_width <= 10'd64;
      staged_height <= 16'd4;
      staged_disparity_threshold <= 4'd2;
      staged_confidence_threshold <= 4'd4;
      staged_confidence_shift <= 4'd4;
      staged_epsilon <= 16'd256;
      staged_blend <= 5'd16;
      commit_toggle <= 1'b0;
      clear_toggle <= 1'b0;
      clear_mask <= 2'b00;
      table_toggle <= 1'b0;
      table_request_write <= 1'b0;
      table_request_point <= '0;
      table_data[0] <= '0;
      table_data[1] <= '0;
      table_data[2] <= '0;
      table_data[3] <= '0;
    end else begin
      case (state)

        // pick one transfer, the write first
        STATE_IDLE: begin
          if (axi_awvalid && axi_wvalid) begin
            axi_awready <= 1'b1;
            axi_wready <= 1'b1;
            state <= STATE_WRITE_ACCEPT;
          end else if (axi_arvalid) begin
            axi_arready <= 1'b1;
            state <= STATE_READ_ACCEPT;
          end
        end

        // take address, data and strobes together
        STATE_WRITE_ACCEPT: begin
          if (axi_awvalid && axi_wvalid) begin
            axi_awready <= 1'b0;
            axi_wready <= 1'b0;
            request_address <= axi_awaddr[AXI_ADDR_BITS-1:2];
            request_data <= axi_wdata;
            request_strobe <= axi_wstrb;
            state <= STATE_WRITE_EXECUTE;
          end
        end

        // apply the write or send its command
        STATE_WRITE_EXECUTE: begin
          axi_bresp <= RESPONSE_OKAY;
          state <= STATE_WRITE_RESPONSE;
          axi_bvalid <= 1'b1;
          case (request_address)
            ADDRESS_ID,
            ADDRESS_STATUS,
            ADDRESS_FRAME_COUNT,
            ADDRESS_ACTIVE_FIRST_COLUMN,
            ADDRESS_ACTIVE_WIDTH,
            ADDRESS_ACTIVE_HEIGHT: begin
            end
            ADDRESS_CONTROL: begin
              if (request_strobe[0]) begin
                enable <= request_data[0];
              end
            end
            ADDRESS_COMMIT: begin
              if (request_strobe[0] && request_data[0]) begin
                if (commit_refused) begin
                  axi_bresp <= RESPONSE_SLVERR;
                end else begin
                  commit_toggle <= ~commit_toggle;
                  wait_kind <= WAIT_COMMIT;
                  axi_bvalid <= 1'b0;
                  state <= STATE_WRITE_WAIT;
                end
              end
            end
            ADDRESS_ERROR: begin
              if (request_strobe[0] && (request_data[1:0] != 2'b00)) begin
                clear_mask <= request_data[1:0];
                clear_toggle <= ~clear_toggle;
                wait_kind <= WAIT_CLEAR;
                axi_bvalid <= 1'b0;
                state <= STATE_WRITE_WAIT;
              end
            end
            ADDRESS_FIRST_COLUMN: begin
              staged_first_column <= write_value[12:0];
            end
            ADDRESS_WIDTH: begin
              staged_width <= write_value[9:0];
            end
            ADDRESS_HEIGHT: begin
              staged_height <= write_value[15:0];
            end
            ADDRESS_DISPARITY_THRESHOLD: begin
              staged_disparity_threshold <= write_value[3:0];
            end
            ADDRESS_CONFIDENCE: begin
              staged_confidence_threshold <= write_value[3:0];
              staged_confidence_shift <= write_value[11:8];
            end
            ADDRESS_FILTER: begin
              staged_epsilon <= write_value[15:0];
              staged_blend <= write_value[20:16];
            end
            ADDRESS_TABLE_POINT: begin
              table_request_point <= write_value[8:0];
            end
            ADDRESS_TABLE_DATA0: begin
              table_data[0] <= write_value;
            end
            ADDRESS_TABLE_DATA1: begin
              table_data[1] <= write_value;
            end
            ADDRESS_TABLE_DATA2: begin
              table_data[2] <= write_value;
            end
            ADDRESS_TABLE_DATA3: begin
              table_data[3] <= write_value;
            end
            ADDRESS_TABLE_COMMAND: begin
              if (request_strobe[0] && request_data[0] && request_data[1]) begin
                axi_bresp <= RESPONSE_SLVERR;
              end else if (request_strobe[0] && (request_data[0] || request_data[1])) begin
                table_request_write <= request_data[0];
                table_toggle <= ~table_toggle;
                wait_kind <= WAIT_TABLE;
                axi_bvalid <= 1'b0;
                state <= STATE_WRITE_WAIT;
              end
            end
            default: begin
              axi_bresp <= RESPONSE_SLVERR;
            end
          endcase
        end

        // hold the response until the core has acted
        STATE_WRITE_WAIT: begin
          if (ack_arrived) begin
            axi_bvalid <= 1'b1;
            state <= STATE_WRITE_RESPONSE;
            if (wait_kind == WAIT_TABLE && table_error) begin
              axi_bresp <= RESPONSE_SLVERR;
            end else begin
              axi_bresp <= RESPONSE_OKAY;
            end
            if (wait_kind == WAIT_TABLE && !table_error && !table_request_write) begin
              table_data[0] <= table_response_data[31:0];
              table_data[1] <= table_response_data[63:32];
              table_data[2] <= table_response_data[95:64];
              table_data[3] <= table_response_data[127:96];
            end
          end
        end

        STATE_WRITE_RESPONSE: begin
          if (axi_bready) begin
            axi_bvalid <= 1'b0;
            state <= STATE_IDLE;
          end
        end

        STATE_READ_ACCEPT: begin
          if (axi_arvalid) begin
            axi_arready <= 1'b0;
            request_address <= axi_araddr[AXI_ADDR_BITS-1:2];
            state <= STATE_READ_EXECUTE;
          end
        end

        STATE_READ_EXECUTE: begin
          axi_rdata <= read_value;
          axi_rresp <= read_decoded ? RESPONSE_OKAY : RESPONSE_SLVERR;
          axi_rvalid <= 1'b1;
          state <= STATE_READ_RESPONSE;
        end

        STATE_READ_RESPONSE: begin
          if (axi_rready) begin
            axi_rvalid <= 1'b0;
            state <= STATE_IDLE;
          end
        end

        default: begin
          state <= STATE_IDLE;
        end

      endcase
    end
  end

endmodule
