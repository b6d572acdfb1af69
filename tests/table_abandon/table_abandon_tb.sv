// Table commands after an abandoned frame

`timescale 1ns/1ps

package table_abandon_pkg;

  import dpr_tb_pkg::*;

  // sweeps
  localparam int SWEEP_WRITE = 0;
  localparam int SWEEP_READ = 1;
  localparam int SWEEP_STATUS = 2;
  localparam int SWEEPS = 3;
  localparam int GAP_COUNT = 4;
  localparam int GAP_LENGTHS [GAP_COUNT] = '{0, 1, 3, 8};
  localparam int LEAD_FIRST = -12;
  localparam int LEAD_LAST = 3;

  // Offsets are counted from the cycle of the abandoning beat to the handshake.
  localparam int OFFSET_FIRST = -12;
  localparam int OFFSETS = 28;
  localparam int COVER_FIRST = -6;
  localparam int COVER_LAST = 6;

  // The frame's last beat leaves the table stage at most two cycles after the abandon,
  // and the core cannot act on a command before its handshake, so a command accepted
  // at the port this many cycles after the abandoning beat meets no active frame.
  localparam int FREE_FROM = 4;

  localparam int TARGET_POINT = 300;
  localparam int REFUSED = 1;
  localparam int ACCEPTED = 2;

  int sweep_slot;
  int abandon_beat;
  int trial_count;
  int outcome [SWEEPS][GAP_COUNT][OFFSETS];

  class table_abandon;

    static function automatic string sweep_name(input int sweep);
      case (sweep)
        SWEEP_WRITE: return "table write";
        SWEEP_READ: return "table read";
        default: return "STATUS read";
      endcase
    endfunction

    static function automatic string outcome_name(input int sweep, input int value);
      case (value)
        REFUSED: return sweep == SWEEP_STATUS ? "FRAME_ACTIVE 1" : "SLVERR";
        ACCEPTED: return sweep == SWEEP_STATUS ? "FRAME_ACTIVE 0" : "OKAY";
        0: return "not seen";
        default: return "both";
      endcase
    endfunction

    // Sets up the design bench's state as its own main task does.
    static function automatic void setup();
      int seed;
      cycle = 0;
      error_count = 0;
      case_total = 0;
      reset_left = 0;
      random_start = 1'b0;
      noise_reset_left = 0;
      reset_history = 8'hFF;
      reset_checks_armed = 1'b0;
      since_release = -1;
      phase_previous = 1'b0;
      reset_window_reported = 1'b0;
      pix_next_set = 1'b0;
      pixel_noise = 1'b0;
      master_request = 1'b0;
      master_done = 1'b0;
      master_ready_delay = 0;
      master_request_hold = -1;
      master_holding = 1'b0;
      axi_lock = 1'b0;
      master_busy = 1'b0;
      master_need_aw = 1'b0;
      master_need_w = 1'b0;
      master_need_ar = 1'b0;
      master_need_b = 1'b0;
      master_need_r = 1'b0;
      master_write_open = 1'b0;
      master_read_open = 1'b0;
      master_b_stalled = 1'b0;
      master_r_stalled = 1'b0;
      master_apply = 1'b0;
      master_result = '0;
      monitor_armed = 1'b0;
      monitor_frame = -1;
      frame_serial = 0;
      sof_driven_frame = -1;
      reference_excess = -1;
      blanking_cycles = 0;
      sequence_length = 0;
      watchdog_limit = 400000;
      for (int i = 0; i < TABLE_POINTS; i++) begin
        table_known[i] = 1'b0;
        table_shadow[i] = '0;
      end
      for (int i = 0; i < RECORDS; i++) begin
        record_done[i] = 1'b0;
        record_abandoned[i] = 1'b0;
        record_out_count[i] = 0;
        record_store[i] = STORE_OFF;
      end
      store_frame = -1;
      store_writes = 0;
      store_compared = 0;
      store_total = 0;
      store_frames = 0;
      if (!$value$plusargs("cases=%s", case_folder))
        case_folder = "build/eco2/src/tests/cases";
      case_folder = {case_folder, "/"};
      defocus_from.delete();
      defocus_value.delete();
      defocus_frame.delete();
      defocus_what.delete();
      defocus_reads = 0;
      count_read_cycle = -1;
      ready_reads = 0;
      ready_set_reads = 0;
      frame_count_reads = 1'b1;
      count_timing_loaded = 1'b0;
      test_name = "table_abandon";
      if (!$value$plusargs("seed=%d", seed))
        seed = 1;
      random_state = 32'h2545_F491 ^ (32'(seed) * 32'h9E37_79B9);
      if (random_state == 0)
        random_state = 32'h1;
      trial_count = 0;
      foreach (outcome[sweep, gap, offset])
        outcome[sweep][gap][offset] = 0;
      dpr_bench::note($sformatf("test table_abandon, seed %0d, clock period %0.3f ns", seed, period_ns));
    endfunction

    // Sends the frame up to the beat that ends row 1 early, which abandons it. That beat
    // follows the one before it after the given gap, and the rest of the frame is back
    // to back from the current cycle.
    static task automatic send_abandoned(input int gap, input longint planned, output logic phase);
      int pairs;
      pairs = case_pairs[sweep_slot];
      for (int beat = 0; beat <= abandon_beat; beat++) begin
        if (beat == abandon_beat)
          dpr_bench::wait_cycles(gap);
        if (beat > 0)
          @(negedge clk);
        dpr_bench::put_beat(beat == 0, beat % pairs == pairs - 1 || beat == abandon_beat, 1'b0,
                            case_input[sweep_slot][dpr_bench::stored_beat(sweep_slot, beat)]);
      end
      phase = reg_clk_phase;
      if (cycle != planned)
        dpr_bench::fail($sformatf("abandoning beat driven in cycle %0d, planned for %0d", cycle, planned));
    endtask

    // One abandoned frame with one command or read. The command thread asks the master
    // for the transfer lead cycles after the abandoning beat.
    static task automatic trial(input int sweep, input int gap, input int lead, input logic phase);
      logic [127:0] staged;
      logic [127:0] seen;
      logic [127:0] expected;
      logic [31:0] status;
      logic beat_phase;
      transfer_t result;
      longint start_cycle;
      longint abandon_cycle;
      longint handshake;
      longint answered;
      int offset;
      bit accepted;
      string label;

      // stage the point and data
      staged = ~table_shadow[TARGET_POINT];
      if (sweep != SWEEP_STATUS)
        dpr_bench::table_stage(TARGET_POINT, staged);

      // put the abandoning beat on the chosen phase
      dpr_bench::align_phase(phase ^ logic'((abandon_beat + GAP_LENGTHS[gap]) % 2));
      start_cycle = cycle;
      abandon_cycle = start_cycle + longint'(abandon_beat + GAP_LENGTHS[gap]);
      fork
        send_abandoned(GAP_LENGTHS[gap], abandon_cycle, beat_phase);
        begin
          dpr_bench::wait_until(abandon_cycle + longint'(lead));
          case (sweep)
            SWEEP_WRITE:
              dpr_bench::transfer(TRANSFER_WRITE_READ, ADDR_TABLE_COMMAND, COMMAND_WRITE, 4'hF,
                                  ADDR_STATUS, result);
            SWEEP_READ:
              dpr_bench::transfer(TRANSFER_WRITE_READ, ADDR_TABLE_COMMAND, COMMAND_READ, 4'hF,
                                  ADDR_TABLE_DATA0, result);
            default:
              dpr_bench::transfer(TRANSFER_READ, 12'h0, 32'h0, 4'h0, ADDR_STATUS, result);
          endcase
        end
      join
      trial_count++;

      handshake = sweep == SWEEP_STATUS ? result.ar_cycle : result.aw_cycle;
      answered = sweep == SWEEP_STATUS ? result.r_cycle : result.b_cycle;
      offset = int'(handshake - abandon_cycle);
      label = $sformatf("%s %0d cycles after the abandoning beat (cycle %0d, phase %0d, gap %0d)",
                        sweep_name(sweep), offset, abandon_cycle, beat_phase, GAP_LENGTHS[gap]);
      if (result.status != STATUS_DONE || handshake < 0) begin
        dpr_bench::fail($sformatf("%s: transfer did not complete", label));
        return;
      end
      if (beat_phase !== phase)
        dpr_bench::fail($sformatf("%s: bench placed the abandoning beat on the wrong phase", label));
      if (sweep == SWEEP_STATUS)
        accepted = !result.rdata[FRAME_ACTIVE];
      else begin
        if (result.bresp != OKAY && result.bresp != SLVERR)
          dpr_bench::fail($sformatf("%s: response %s", label, dpr_bench::response_name(result.bresp)));
        accepted = result.bresp == OKAY;
      end
      dpr_bench::note($sformatf("%s: %s", label, outcome_name(sweep, accepted ? ACCEPTED : REFUSED)));

      // bounds that hold whatever the gap
      if (accepted && answered <= abandon_cycle)
        dpr_bench::fail($sformatf("%s: %s answered in cycle %0d, while the frame was still open", label,
                                  outcome_name(sweep, ACCEPTED), answered));
      if (!accepted && offset >= FREE_FROM)
        dpr_bench::fail($sformatf("%s: %s, but the frame's last beat has left the table stage", label,
                                  outcome_name(sweep, REFUSED)));
      if (sweep == SWEEP_WRITE && accepted && result.rdata[FRAME_ACTIVE])
        dpr_bench::fail($sformatf("%s: FRAME_ACTIVE set after an accepted table command", label));
      if (offset >= OFFSET_FIRST && offset < OFFSET_FIRST + OFFSETS)
        outcome[sweep][gap][offset - OFFSET_FIRST] |= accepted ? ACCEPTED : REFUSED;

      // check the abandon itself
      dpr_bench::wait_cycles(16);
      dpr_bench::check_errors(ERROR_MARKER, label);
      dpr_bench::clear_errors();
      dpr_bench::read_status(status);
      if (status[FLUSH_ACTIVE:FRAME_ACTIVE] != 2'b00)
        dpr_bench::fail($sformatf("%s: STATUS 0x%01h once the frame has gone", label, status[3:0]));

      // check what the command did
      case (sweep)
        SWEEP_WRITE: begin
          expected = accepted ? staged : table_shadow[TARGET_POINT];
          dpr_bench::table_read(TARGET_POINT, seen);
          if (seen !== expected)
            dpr_bench::fail($sformatf("%s: point %0d reads %032h after %s, expected %032h", label,
                                      TARGET_POINT, seen, outcome_name(sweep, accepted ? ACCEPTED : REFUSED),
                                      expected));
          table_shadow[TARGET_POINT] = seen;
        end
        SWEEP_READ: begin
          expected = accepted ? table_shadow[TARGET_POINT] : staged;
          if (result.rdata !== expected[31:0])
            dpr_bench::fail($sformatf("%s: TABLE_DATA0 read with the command returned 0x%08h, expected 0x%08h",
                                      label, result.rdata, expected[31:0]));
          for (int i = 0; i < 4; i++)
            dpr_bench::reg_read(ADDR_TABLE_DATA0 + 12'(4 * i), seen[32 * i +: 32]);
          if (seen !== expected)
            dpr_bench::fail($sformatf("%s: TABLE_DATA holds %032h after %s, expected %032h", label, seen,
                                      outcome_name(sweep, accepted ? ACCEPTED : REFUSED), expected));
        end
        default: begin
        end
      endcase
    endtask

    // Compares each gap's outcomes with those of beats back to back. The datapath moves
    // only on beats, so the last beat leaves the table stage with the same beats after the
    // abandon, and a gap before the abandoning beat must not change any outcome.
    static function automatic void judge();
      int value;
      int back_to_back;
      int refused_last;
      int accepted_first;
      for (int sweep = 0; sweep < SWEEPS; sweep++) begin
        for (int gap = 0; gap < GAP_COUNT; gap++) begin
          refused_last = OFFSET_FIRST - 1;
          accepted_first = OFFSET_FIRST + OFFSETS;
          for (int offset = OFFSET_FIRST; offset < OFFSET_FIRST + OFFSETS; offset++) begin
            value = outcome[sweep][gap][offset - OFFSET_FIRST];
            back_to_back = outcome[sweep][0][offset - OFFSET_FIRST];
            if (value == 0 && offset >= COVER_FIRST && offset <= COVER_LAST)
              dpr_bench::fail($sformatf("table_abandon: %s, gap %0d: no handshake %0d cycles after the abandoning beat",
                                        sweep_name(sweep), GAP_LENGTHS[gap], offset));
            if (value == (REFUSED | ACCEPTED))
              dpr_bench::fail($sformatf("table_abandon: %s, gap %0d: both outcomes %0d cycles after the abandoning beat",
                                        sweep_name(sweep), GAP_LENGTHS[gap], offset));
            if ((value & REFUSED) != 0 && offset > refused_last)
              refused_last = offset;
            if ((value & ACCEPTED) != 0 && offset < accepted_first)
              accepted_first = offset;
            if (gap > 0 && value != 0 && back_to_back != 0 && value != back_to_back)
              dpr_bench::fail($sformatf("table_abandon: %s %0d cycles after the abandoning beat gives %s after a %0d-cycle gap inside the row, %s with beats back to back",
                                        sweep_name(sweep), offset, outcome_name(sweep, value), GAP_LENGTHS[gap],
                                        outcome_name(sweep, back_to_back)));
          end
          if (refused_last >= accepted_first)
            dpr_bench::fail($sformatf("table_abandon: %s, gap %0d: %s up to %0d cycles after the abandoning beat, %s from %0d",
                                      sweep_name(sweep), GAP_LENGTHS[gap], outcome_name(sweep, REFUSED), refused_last,
                                      outcome_name(sweep, ACCEPTED), accepted_first));
          $display("table_abandon: %s, gap %0d: %s up to %0d cycles after the abandoning beat, %s from %0d",
                   sweep_name(sweep), GAP_LENGTHS[gap], outcome_name(sweep, REFUSED), refused_last,
                   outcome_name(sweep, ACCEPTED), accepted_first);
        end
      end
    endfunction

    static task automatic main();
      int id;
      setup();
      @(negedge clk);
      dpr_bench::start_block();
      dpr_bench::load_case("small", sweep_slot);
      abandon_beat = case_pairs[sweep_slot] + 12;
      dpr_bench::table_load(sweep_slot);
      dpr_bench::commit_case(sweep_slot);
      dpr_bench::enable_frames();
      dpr_bench::run_frame(sweep_slot, GAP_NONE, "frame before the sweeps", id);
      dpr_bench::table_write(TARGET_POINT, {dpr_bench::random_word(), dpr_bench::random_word(),
                                            dpr_bench::random_word(), dpr_bench::random_word()});

      // sweep each kind over the gaps, the leads and both phases
      for (int sweep = 0; sweep < SWEEPS; sweep++)
        for (int gap = 0; gap < GAP_COUNT; gap++)
          for (int lead = LEAD_FIRST; lead <= LEAD_LAST; lead++)
            for (int phase = 0; phase < 2; phase++)
              trial(sweep, gap, lead, logic'(phase));
      $display("table_abandon: %0d abandoned frames, each ended early in row 1 at pair %0d",
               trial_count, abandon_beat - case_pairs[sweep_slot]);
      judge();

      dpr_bench::table_check(TARGET_POINT, "point after the sweeps");
      dpr_bench::run_frame(sweep_slot, GAP_NONE, "frame after the sweeps", id);
      dpr_bench::wait_cycles(4);
      dpr_bench::finish_bench();
    endtask

  endclass

endpackage

module table_abandon_tb;

  import dpr_tb_pkg::*;

  // copies of the bench package's inputs, as in the design's bench
  logic rst_n_drive;
  logic pix_in_valid_drive;
  logic pix_in_sof_drive;
  logic pix_in_eol_drive;
  logic pix_in_eof_drive;
  logic [47:0] pix_in_data_drive;
  logic [11:0] axi_awaddr_drive;
  logic axi_awvalid_drive;
  logic [31:0] axi_wdata_drive;
  logic [3:0] axi_wstrb_drive;
  logic axi_wvalid_drive;
  logic axi_bready_drive;
  logic [11:0] axi_araddr_drive;
  logic axi_arvalid_drive;
  logic axi_rready_drive;
  logic scan_en_drive;
  logic [7:0] scan_in_drive;

  task automatic copy_inputs();
    rst_n_drive = dpr_tb_pkg::rst_n;
    pix_in_valid_drive = dpr_tb_pkg::pix_in_valid;
    pix_in_sof_drive = dpr_tb_pkg::pix_in_sof;
    pix_in_eol_drive = dpr_tb_pkg::pix_in_eol;
    pix_in_eof_drive = dpr_tb_pkg::pix_in_eof;
    pix_in_data_drive = dpr_tb_pkg::pix_in_data;
    axi_awaddr_drive = dpr_tb_pkg::axi_awaddr;
    axi_awvalid_drive = dpr_tb_pkg::axi_awvalid;
    axi_wdata_drive = dpr_tb_pkg::axi_wdata;
    axi_wstrb_drive = dpr_tb_pkg::axi_wstrb;
    axi_wvalid_drive = dpr_tb_pkg::axi_wvalid;
    axi_bready_drive = dpr_tb_pkg::axi_bready;
    axi_araddr_drive = dpr_tb_pkg::axi_araddr;
    axi_arvalid_drive = dpr_tb_pkg::axi_arvalid;
    axi_rready_drive = dpr_tb_pkg::axi_rready;
    scan_en_drive = dpr_tb_pkg::scan_en;
    scan_in_drive = dpr_tb_pkg::scan_in;
  endtask

  cottbus_dpr dut (
    .clk(dpr_tb_pkg::clk),
    .rst_n(rst_n_drive),
    .pix_in_valid(pix_in_valid_drive),
    .pix_in_sof(pix_in_sof_drive),
    .pix_in_eol(pix_in_eol_drive),
    .pix_in_eof(pix_in_eof_drive),
    .pix_in_data(pix_in_data_drive),
    .pix_out_valid(dpr_tb_pkg::pix_out_valid),
    .pix_out_sof(dpr_tb_pkg::pix_out_sof),
    .pix_out_eol(dpr_tb_pkg::pix_out_eol),
    .pix_out_eof(dpr_tb_pkg::pix_out_eof),
    .pix_out_data(dpr_tb_pkg::pix_out_data),
    .axi_awaddr(axi_awaddr_drive),
    .axi_awvalid(axi_awvalid_drive),
    .axi_awready(dpr_tb_pkg::axi_awready),
    .axi_wdata(axi_wdata_drive),
    .axi_wstrb(axi_wstrb_drive),
    .axi_wvalid(axi_wvalid_drive),
    .axi_wready(dpr_tb_pkg::axi_wready),
    .axi_bresp(dpr_tb_pkg::axi_bresp),
    .axi_bvalid(dpr_tb_pkg::axi_bvalid),
    .axi_bready(axi_bready_drive),
    .axi_araddr(axi_araddr_drive),
    .axi_arvalid(axi_arvalid_drive),
    .axi_arready(dpr_tb_pkg::axi_arready),
    .axi_rdata(dpr_tb_pkg::axi_rdata),
    .axi_rresp(dpr_tb_pkg::axi_rresp),
    .axi_rvalid(dpr_tb_pkg::axi_rvalid),
    .axi_rready(axi_rready_drive),
    .scan_en(scan_en_drive),
    .scan_in(scan_in_drive),
    .scan_out(dpr_tb_pkg::scan_out),
    .reg_clk_phase(dpr_tb_pkg::reg_clk_phase)
  );

  // generate the clock
  initial begin
    period_ns = 1.25;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever begin
      #(period_ns / 2.0) clk = 1'b1;
      #(period_ns / 2.0) clk = 1'b0;
    end
  end

  always @(posedge clk)
    cycle = cycle + 1;

  // drive the inputs an eighth of a period after the falling edge
  initial begin
    dpr_bench::drive_idle_inputs();
    copy_inputs();
    forever begin
      @(negedge clk);
      #(period_ns / 8.0);
      dpr_bench::service_cycle();
      copy_inputs();
    end
  end

  initial
    table_abandon_pkg::table_abandon::main();

endmodule
