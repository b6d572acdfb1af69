// Four-state reset testbench

`timescale 1ps/1ps

module fourstate_tb;

  import dpr_pkg::*;

  localparam time CLK_PERIOD = 1250;
  localparam time DRIVE_DELAY = CLK_PERIOD / 4;
  localparam time CHECK_DELAY = 3 * CLK_PERIOD / 4;
  localparam int RESET_CYCLES = 8;
  localparam int RUN_CYCLES = 1000;
  localparam int LISTED_FINDINGS = 20;

  // The pin register takes rst_n at the first edge and resets the block at the next,
  // so the outputs must be known from the check after the second edge.
  localparam int KNOWN_FROM_EDGE = 2;

  // AXI register offsets
  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_CONTROL = 12'h004;
  localparam logic [11:0] ADDRESS_COMMIT = 12'h008;
  localparam logic [11:0] ADDRESS_STATUS = 12'h00C;
  localparam logic [11:0] ADDRESS_ERROR = 12'h010;
  localparam logic [11:0] ADDRESS_FRAME_COUNT = 12'h014;
  localparam logic [11:0] ADDRESS_WIDTH = 12'h024;
  localparam logic [11:0] ADDRESS_HEIGHT = 12'h028;
  localparam logic [11:0] ADDRESS_UNUSED = 12'h7F0;

  // frame geometry, the reset values of WIDTH and HEIGHT
  localparam int FRAME_BEATS = 32;
  localparam int FRAME_ROWS = 4;

  logic                     clk = 1'b0;
  logic                     rst_n;
  logic                     pix_in_valid;
  logic                     pix_in_sof;
  logic                     pix_in_eol;
  logic                     pix_in_eof;
  logic [PIX_IN_BITS-1:0]   pix_in_data;
  logic                     pix_out_valid;
  logic                     pix_out_sof;
  logic                     pix_out_eol;
  logic                     pix_out_eof;
  logic [PIX_OUT_BITS-1:0]  pix_out_data;
  logic [AXI_ADDR_BITS-1:0] axi_awaddr;
  logic                     axi_awvalid;
  logic                     axi_awready;
  logic [31:0]              axi_wdata;
  logic [3:0]               axi_wstrb;
  logic                     axi_wvalid;
  logic                     axi_wready;
  logic [1:0]               axi_bresp;
  logic                     axi_bvalid;
  logic                     axi_bready;
  logic [AXI_ADDR_BITS-1:0] axi_araddr;
  logic                     axi_arvalid;
  logic                     axi_arready;
  logic [31:0]              axi_rdata;
  logic [1:0]               axi_rresp;
  logic                     axi_rvalid;
  logic                     axi_rready;
  logic                     scan_en;
  logic [SCAN_CHAINS-1:0]   scan_in;
  logic [SCAN_CHAINS-1:0]   scan_out;
  logic                     reg_clk_phase;

  cottbus_dpr dut (.*);

  always #(CLK_PERIOD / 2) clk = ~clk;

  // control outputs under check
  localparam int CONTROLS = 10;
  localparam string CONTROL_NAMES [CONTROLS] = '{
    "pix_out_valid", "pix_out_sof", "pix_out_eol", "pix_out_eof",
    "axi_awready", "axi_wready", "axi_bvalid", "axi_arready", "axi_rvalid",
    "reg_clk_phase"
  };
  localparam logic [CONTROLS-1:0] RESET_VALUES = 10'b0000000001;

  function automatic logic [CONTROLS-1:0] controls();
    return {pix_out_valid, pix_out_sof, pix_out_eol, pix_out_eof,
            axi_awready, axi_wready, axi_bvalid, axi_arready, axi_rvalid,
            reg_clk_phase};
  endfunction

  int edges = 0;
  int checked = 0;
  int unknown_count = 0;
  int reset_value_count = 0;
  bit in_reset = 1'b1;

  task automatic check_controls();
    logic [CONTROLS-1:0] value;
    value = controls();
    checked++;
    for (int i = 0; i < CONTROLS; i++) begin
      if ($isunknown(value[CONTROLS-1-i])) begin
        unknown_count++;
        if (unknown_count + reset_value_count <= LISTED_FINDINGS)
          $error("fourstate: unknown %s after edge %0d (%s)", CONTROL_NAMES[i], edges,
                 in_reset ? "in reset" : "after reset");
      end
      else if (in_reset && value[CONTROLS-1-i] !== RESET_VALUES[CONTROLS-1-i]) begin
        reset_value_count++;
        if (unknown_count + reset_value_count <= LISTED_FINDINGS)
          $error("fourstate: %s is %b in reset after edge %0d, expected %b", CONTROL_NAMES[i],
                 value[CONTROLS-1-i], edges, RESET_VALUES[CONTROLS-1-i]);
      end
    end
  endtask

  // Draw either X or a random value for every bit of an input.
  function automatic logic [63:0] x_or_random(int bits);
    logic [63:0] value;
    value = {$urandom, $urandom};
    for (int i = 0; i < bits; i++)
      if ($urandom_range(1))
        value[i] = 1'bx;
    return value;
  endfunction

  task automatic scramble_inputs();
    pix_in_valid = x_or_random(1);
    pix_in_sof = x_or_random(1);
    pix_in_eol = x_or_random(1);
    pix_in_eof = x_or_random(1);
    pix_in_data = x_or_random(PIX_IN_BITS);
    axi_awaddr = x_or_random(AXI_ADDR_BITS);
    axi_awvalid = x_or_random(1);
    axi_wdata = x_or_random(32);
    axi_wstrb = x_or_random(4);
    axi_wvalid = x_or_random(1);
    axi_bready = x_or_random(1);
    axi_araddr = x_or_random(AXI_ADDR_BITS);
    axi_arvalid = x_or_random(1);
    axi_rready = x_or_random(1);
    scan_in = x_or_random(SCAN_CHAINS);
  endtask

  // AXI master, on the edges that reg_clk_phase announces
  typedef struct {
    bit          write;
    logic [11:0] address;
    logic [31:0] data;
  } transfer_t;

  transfer_t transfers[$];
  bit axi_busy = 1'b0;
  bit aw_done;
  bit w_done;
  bit enabled = 1'b0;
  int responses = 0;

  task automatic axi_idle();
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_arvalid = 1'b0;
    axi_awaddr = 'x;
    axi_wdata = 'x;
    axi_wstrb = 'x;
    axi_araddr = 'x;
  endtask

  // Advance the master by one reg_clk edge, given what was seen before it.
  task automatic axi_step(logic awready, logic wready, logic bvalid, logic arready,
                          logic rvalid, logic bready, logic rready);
    transfer_t current;
    if (axi_busy) begin
      current = transfers[0];
      if (current.write) begin
        if (axi_awvalid && awready) begin
          aw_done = 1'b1;
          axi_awvalid = 1'b0;
          axi_awaddr = 'x;
        end
        if (axi_wvalid && wready) begin
          w_done = 1'b1;
          axi_wvalid = 1'b0;
          axi_wdata = 'x;
          axi_wstrb = 'x;
        end
        if (aw_done && w_done && bvalid && bready) begin
          if (current.address == ADDRESS_CONTROL)
            enabled = 1'b1;
          void'(transfers.pop_front());
          axi_busy = 1'b0;
          responses++;
        end
      end
      else begin
        if (axi_arvalid && arready) begin
          aw_done = 1'b1;
          axi_arvalid = 1'b0;
          axi_araddr = 'x;
        end
        if (aw_done && rvalid && rready) begin
          void'(transfers.pop_front());
          axi_busy = 1'b0;
          responses++;
        end
      end
    end
    if (!axi_busy && transfers.size() > 0) begin
      current = transfers[0];
      axi_busy = 1'b1;
      aw_done = 1'b0;
      w_done = 1'b0;
      if (current.write) begin
        axi_awaddr = current.address;
        axi_awvalid = 1'b1;
        axi_wdata = current.data;
        axi_wstrb = 4'hF;
        axi_wvalid = 1'b1;
      end
      else begin
        axi_araddr = current.address;
        axi_arvalid = 1'b1;
      end
    end
  endtask

  task automatic queue_transfers();
    transfers.push_back('{1'b0, ADDRESS_ID, 'x});
    transfers.push_back('{1'b1, ADDRESS_ERROR, 32'h3});
    transfers.push_back('{1'b1, ADDRESS_WIDTH, 32'd64});
    transfers.push_back('{1'b1, ADDRESS_HEIGHT, 32'd4});
    transfers.push_back('{1'b1, ADDRESS_COMMIT, 32'h1});
    transfers.push_back('{1'b0, ADDRESS_UNUSED, 'x});
    transfers.push_back('{1'b1, ADDRESS_CONTROL, 32'h1});
    transfers.push_back('{1'b0, ADDRESS_STATUS, 'x});
    repeat (6)
      transfers.push_back('{1'b0, ADDRESS_FRAME_COUNT, 'x});
    transfers.push_back('{1'b0, ADDRESS_STATUS, 'x});
  endtask

  // Pixel source: idle beats carry X, a frame of known beats once enabled.
  int beat = 0;
  int row = 0;
  bit frame_sent = 1'b0;

  task automatic pixel_step();
    bit send;
    send = enabled && !frame_sent && ($urandom_range(3) != 0);
    pix_in_valid = send;
    if (send) begin
      pix_in_sof = (row == 0 && beat == 0);
      pix_in_eol = (beat == FRAME_BEATS - 1);
      pix_in_eof = (row == FRAME_ROWS - 1 && beat == FRAME_BEATS - 1);
      pix_in_data = {$urandom, $urandom};
      beat++;
      if (beat == FRAME_BEATS) begin
        beat = 0;
        row++;
        if (row == FRAME_ROWS) begin
          frame_sent = 1'b1;
          $display("fourstate: frame of %0d rows sent by edge %0d", FRAME_ROWS, edges);
        end
      end
    end
    else begin
      pix_in_sof = 'x;
      pix_in_eol = 'x;
      pix_in_eof = 'x;
      pix_in_data = 'x;
    end
  endtask

  int output_beats = 0;

  always @(posedge clk)
    if (pix_out_valid === 1'b1)
      output_beats++;

  initial begin
    logic [CONTROLS-1:0] seen;
    logic phase;

    $display("fourstate: rst_n low for %0d cycles, other inputs X or random", RESET_CYCLES);

    // scan_en must be low and stable in functional operation, reset included
    scan_en = 1'b0;
    rst_n = 1'b0;
    scramble_inputs();
    seen = 'x;
    phase = 1'bx;

    for (int cycle = 1; cycle <= RESET_CYCLES + RUN_CYCLES; cycle++) begin
      @(posedge clk);
      edges = cycle;
      #(DRIVE_DELAY);

      // drive the inputs for the next edge
      if (cycle < RESET_CYCLES) begin
        scramble_inputs();
      end
      else if (cycle == RESET_CYCLES) begin
        rst_n = 1'b1;
        axi_idle();
        axi_bready = 1'b1;
        axi_rready = 1'b1;
        scan_in = '0;
        pixel_step();
        queue_transfers();
        $display("fourstate: rst_n released after edge %0d", edges);
      end
      else begin
        if (phase === 1'b1) begin
          axi_step(seen[5], seen[4], seen[3], seen[2], seen[1], axi_bready, axi_rready);
          axi_bready = $urandom_range(3) != 0;
          axi_rready = $urandom_range(3) != 0;
        end
        pixel_step();
      end

      // check the outputs late in the cycle
      #(CHECK_DELAY - DRIVE_DELAY);
      in_reset = cycle <= RESET_CYCLES;
      if (cycle >= KNOWN_FROM_EDGE)
        check_controls();
      seen = controls();
      phase = reg_clk_phase;
    end

    $display("fourstate: %0d checks, %0d AXI responses, %0d output beats", checked, responses,
             output_beats);
    if (responses == 0)
      $error("fourstate: the register port never answered");
    if (unknown_count != 0 || reset_value_count != 0)
      $fatal(1, "fourstate: FAIL, %0d unknown and %0d wrong reset values", unknown_count,
             reset_value_count);
    $display("fourstate: PASS");
    $finish;
  end

endmodule
