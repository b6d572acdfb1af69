// Cottbus-DPR testbench package

package dpr_tb_pkg;

  // register offsets
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CONTROL = 12'h004;
  localparam logic [11:0] ADDR_COMMIT = 12'h008;
  localparam logic [11:0] ADDR_STATUS = 12'h00C;
  localparam logic [11:0] ADDR_ERROR = 12'h010;
  localparam logic [11:0] ADDR_FRAME_COUNT = 12'h014;
  localparam logic [11:0] ADDR_FIRST_COLUMN = 12'h020;
  localparam logic [11:0] ADDR_WIDTH = 12'h024;
  localparam logic [11:0] ADDR_HEIGHT = 12'h028;
  localparam logic [11:0] ADDR_DISPARITY_THRESHOLD = 12'h02C;
  localparam logic [11:0] ADDR_CONFIDENCE = 12'h030;
  localparam logic [11:0] ADDR_FILTER = 12'h034;
  localparam logic [11:0] ADDR_TABLE_POINT = 12'h040;
  localparam logic [11:0] ADDR_TABLE_DATA0 = 12'h044;
  localparam logic [11:0] ADDR_TABLE_COMMAND = 12'h054;
  localparam logic [11:0] ADDR_ACTIVE_FIRST_COLUMN = 12'h060;
  localparam logic [11:0] ADDR_ACTIVE_WIDTH = 12'h064;
  localparam logic [11:0] ADDR_ACTIVE_HEIGHT = 12'h068;
  localparam logic [31:0] ID_VALUE = 32'h4450_5201;

  // register bits
  localparam int COMMIT_PENDING = 0;
  localparam int FRAME_ACTIVE = 1;
  localparam int FLUSH_ACTIVE = 2;
  localparam logic [31:0] ERROR_MARKER = 32'h1;
  localparam logic [31:0] ERROR_FLUSH_INPUT = 32'h2;
  localparam logic [31:0] COMMAND_WRITE = 32'h1;
  localparam logic [31:0] COMMAND_READ = 32'h2;

  // register kinds
  localparam int KIND_RO = 0;
  localparam int KIND_RW = 1;
  localparam int KIND_W1C = 2;
  localparam int REGISTER_COUNT = 19;

  // responses and transfers
  localparam logic [1:0] OKAY = 2'd0;
  localparam logic [1:0] SLVERR = 2'd2;
  localparam int TRANSFER_WRITE = 0;
  localparam int TRANSFER_READ = 1;
  localparam int TRANSFER_WRITE_READ = 2;
  localparam int STATUS_DONE = 0;
  localparam int STATUS_TIMEOUT = 1;
  localparam int STATUS_ABORTED = 2;
  localparam int MASTER_TIMEOUT = 256;

  // gap patterns of the pixel driver
  localparam int GAP_NONE = 0;
  localparam int GAP_RANDOM = 1;
  localparam int GAP_BLANKING = 2;
  localparam int GAP_LONG = 3;

  // sizes and limits
  localparam int MAX_CASES = 12;
  localparam int MAX_BEATS = 4096;
  localparam int TABLE_POINTS = 512;
  localparam int RECORDS = 4;
  localparam int RESET_CYCLES = 8;
  localparam int LATENCY_EXCESS_LIMIT = 40;
  localparam int ERROR_LIMIT = 40;
  localparam logic [63:0] SENTINEL = 64'hFEED_0000_0000_0000;

  // line-buffer word and the following of its writes
  localparam int DISPARITY_LSB = 52;
  localparam int STORE_OFF = 0;
  localparam int STORE_ARMED = 1;
  localparam int STORE_FOLLOWING = 2;
  localparam int STORE_DONE = 3;
  localparam int STORE_DROPPED = 4;

  typedef struct packed {
    int status;
    logic [1:0] bresp;
    logic [1:0] rresp;
    logic [31:0] rdata;
    longint request_cycle;
    longint aw_cycle;
    longint ar_cycle;
    longint b_cycle;
    longint r_cycle;
    longint done_cycle;
  } transfer_t;

  // design ports, connected to the design in the testbench module
  logic clk;
  logic rst_n;
  logic pix_in_valid;
  logic pix_in_sof;
  logic pix_in_eol;
  logic pix_in_eof;
  logic [47:0] pix_in_data;
  logic pix_out_valid;
  logic pix_out_sof;
  logic pix_out_eol;
  logic pix_out_eof;
  logic [35:0] pix_out_data;
  logic [11:0] axi_awaddr;
  logic axi_awvalid;
  logic axi_awready;
  logic [31:0] axi_wdata;
  logic [3:0] axi_wstrb;
  logic axi_wvalid;
  logic axi_wready;
  logic [1:0] axi_bresp;
  logic axi_bvalid;
  logic axi_bready;
  logic [11:0] axi_araddr;
  logic axi_arvalid;
  logic axi_arready;
  logic [31:0] axi_rdata;
  logic [1:0] axi_rresp;
  logic axi_rvalid;
  logic axi_rready;
  logic scan_en;
  logic [7:0] scan_in;
  logic [7:0] scan_out;
  logic reg_clk_phase;

  // run state
  real period_ns;
  longint cycle;
  longint watchdog_limit;
  int error_count;
  int unsigned random_state;
  string test_name;

  // monitor and frame records
  bit monitor_armed;
  int expected_frames [$];
  int monitor_frame;
  int pending_abandoned = -1;
  int frame_serial;
  int sof_driven_frame;

  // one record per frame, indexed by frame number modulo RECORDS
  int record_slot [RECORDS];
  int record_gap_mode [RECORDS];
  longint record_in_cycle [RECORDS][MAX_BEATS];
  longint record_out_cycle [RECORDS][MAX_BEATS];
  longint record_sof_cycle [RECORDS];
  longint record_last_in_cycle [RECORDS];
  longint record_error_cycle [RECORDS];
  logic record_error_phase [RECORDS];
  logic record_sof_phase [RECORDS];
  int record_out_count [RECORDS];
  int record_mismatches [RECORDS];
  int record_late_beats [RECORDS];
  bit record_done [RECORDS];
  bit record_abandoned [RECORDS];
  longint record_allowed [RECORDS];
  longint record_last_out_cycle [RECORDS];
  longint record_longest_period [RECORDS];

  // table contents as written
  logic [127:0] table_shadow [TABLE_POINTS];
  bit table_known [TABLE_POINTS];

  // driver and sequence settings
  int blanking_cycles;
  int reference_excess;
  int sequence_slot [16];
  int sequence_mode [16];
  int sequence_blank [16];
  int sequence_length;

  // test cases
  string case_name [MAX_CASES];
  int case_total;
  logic [31:0] case_config [MAX_CASES][8];
  logic [127:0] case_table [MAX_CASES][TABLE_POINTS];
  logic [47:0] case_input [MAX_CASES][MAX_BEATS];
  logic [35:0] case_expected [MAX_CASES][MAX_BEATS];
  logic [4:0] case_disparity [MAX_CASES][MAX_BEATS / 2];
  int case_first_column [MAX_CASES];
  int case_width [MAX_CASES];
  int case_height [MAX_CASES];
  int case_pairs [MAX_CASES];
  int case_beats [MAX_CASES];

  string path_list [5] = '{"config.hex", "table.hex", "input.hex", "expected.hex", "disparity.hex"};
  logic [63:0] scratch_words [MAX_BEATS];
  logic [135:0] scratch_points [TABLE_POINTS];

  // stored disparity check, active when the line-buffer probe is built in
  int store_probes = 0;
  int record_store [RECORDS];
  int store_frame = -1;
  int store_writes;
  int store_compared;
  int store_total;
  int store_frames;

  // reset control
  int reset_left;
  bit random_start;
  int noise_reset_left;
  logic [7:0] reset_history;
  bit reset_checks_armed;
  int since_release;
  logic phase_previous;
  bit reset_window_reported;

  // pixel input requests
  bit pix_next_set;
  logic pix_next_sof;
  logic pix_next_eol;
  logic pix_next_eof;
  logic [47:0] pix_next_data;
  bit pixel_noise;

  // register port master
  bit master_request;
  int master_kind;
  logic [11:0] master_write_address;
  logic [31:0] master_write_data;
  logic [3:0] master_write_strobe;
  logic [11:0] master_read_address;
  bit master_done;
  transfer_t master_result;
  int master_ready_delay;
  bit axi_lock;

  bit master_busy;
  bit master_need_aw;
  bit master_need_w;
  bit master_need_ar;
  bit master_need_b;
  bit master_need_r;
  bit master_write_open;
  bit master_read_open;
  int master_age;
  int master_b_hold;
  int master_r_hold;
  int master_request_hold;
  bit master_holding;
  bit master_b_stalled;
  bit master_r_stalled;
  logic [1:0] master_stalled_bresp;
  logic [1:0] master_stalled_rresp;
  logic [31:0] master_stalled_rdata;
  bit master_apply;
  logic next_awvalid;
  logic next_wvalid;
  logic next_arvalid;
  logic next_bready;
  logic next_rready;
  logic [11:0] next_awaddr;
  logic [11:0] next_araddr;
  logic [31:0] next_wdata;
  logic [3:0] next_wstrb;

  // Every task and function of the bench is a static method, so the simulator compiles
  // each once instead of expanding it at every call.
  class dpr_bench;

    static function automatic void drive_idle_inputs();
      rst_n = 1'b0;
      pix_in_valid = 1'b0;
      pix_in_sof = 1'b0;
      pix_in_eol = 1'b0;
      pix_in_eof = 1'b0;
      pix_in_data = '0;
      axi_awaddr = '0;
      axi_awvalid = 1'b0;
      axi_wdata = '0;
      axi_wstrb = '0;
      axi_wvalid = 1'b0;
      axi_bready = 1'b0;
      axi_araddr = '0;
      axi_arvalid = 1'b0;
      axi_rready = 1'b0;
      scan_en = 1'b0;
      scan_in = '0;
    endfunction

    static function automatic void finish_bench();
      if (store_probes == 0)
        $display("stored disparity: not checked, the line-buffer probe is not built in");
      else begin
        $display("stored disparity: %0d fields compared, %0d frames followed to the end, %0d probes",
                 store_total, store_frames, store_probes);
        if (store_total == 0) begin
          error_count++;
          $display("ERROR [cycle %0d] stored disparity: no field was compared", cycle);
        end
        if (store_frame >= 0 && record_store[store_frame % RECORDS] == STORE_FOLLOWING) begin
          error_count++;
          $display("ERROR [cycle %0d] stored disparity: frame %0d wrote %0d of its %0d line-buffer words by the end of the run",
                   cycle, store_frame, store_writes, store_words(record_slot[store_frame % RECORDS]));
        end
      end
      if (error_count == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL (%0d errors)", error_count);
      $finish;
    endfunction

    static function automatic void fail(input string message);
      error_count++;
      $display("ERROR [cycle %0d] %s", cycle, message);
      if (error_count >= ERROR_LIMIT) begin
        $display("stopping after %0d errors", error_count);
        finish_bench();
      end
    endfunction

    static function automatic void note(input string message);
      $display("[cycle %0d] %s", cycle, message);
    endfunction

    static function automatic int unsigned random_word();
      random_state ^= random_state << 13;
      random_state ^= random_state >> 17;
      random_state ^= random_state << 5;
      return random_state;
    endfunction

    static function automatic int random_range(input int low, input int high);
      return low + int'(random_word() % (high - low + 1));
    endfunction

    static function automatic string response_name(input logic [1:0] response);
      case (response)
        OKAY: return "OKAY";
        SLVERR: return "SLVERR";
        default: return $sformatf("resp %0d", response);
      endcase
    endfunction

    static function automatic bit file_present(input string path);
      int descriptor;
      descriptor = $fopen(path, "r");
      if (descriptor == 0)
        return 1'b0;
      $fclose(descriptor);
      return 1'b1;
    endfunction

    static function automatic bit words_loaded(input string path, input int count);
      for (int i = 0; i < count; i++) begin
        if (scratch_words[i] == SENTINEL) begin
          fail($sformatf("%s holds %0d words, %0d expected", path, i, count));
          return 1'b0;
        end
      end
      return 1'b1;
    endfunction

    static task automatic load_case(input string name, output int slot);
      string folder;
      string path;
      int beats;
      for (int i = 0; i < case_total; i++) begin
        if (case_name[i] == name) begin
          slot = i;
          return;
        end
      end
      slot = case_total;
      case_total++;
      case_name[slot] = name;
      folder = {"tests/cases/", name, "/"};
      foreach (path_list[i]) begin
        path = {folder, path_list[i]};
        if (!file_present(path)) begin
          fail($sformatf("case file %s cannot be opened", path));
          finish_bench();
        end
      end

      // read the register set
      for (int i = 0; i < 8; i++)
        scratch_words[i] = SENTINEL;
      $readmemh({folder, "config.hex"}, scratch_words, 0, 7);
      if (!words_loaded({folder, "config.hex"}, 8))
        finish_bench();
      for (int i = 0; i < 8; i++)
        case_config[slot][i] = scratch_words[i][31:0];
      case_first_column[slot] = int'(case_config[slot][0]);
      case_width[slot] = int'(case_config[slot][1]);
      case_height[slot] = int'(case_config[slot][2]);
      case_pairs[slot] = case_width[slot] / 2;
      beats = case_pairs[slot] * case_height[slot];
      case_beats[slot] = beats;
      if (case_width[slot] < 64 || case_width[slot] > 512 || case_width[slot] % 2 != 0
          || case_height[slot] < 4 || case_height[slot] % 2 != 0 || beats > MAX_BEATS) begin
        fail($sformatf("case %s has a geometry that the bench cannot send (%0d x %0d)",
                       name, case_width[slot], case_height[slot]));
        finish_bench();
      end

      // read the frame and its expected output
      for (int i = 0; i < beats; i++)
        scratch_words[i] = SENTINEL;
      $readmemh({folder, "input.hex"}, scratch_words, 0, beats - 1);
      if (!words_loaded({folder, "input.hex"}, beats))
        finish_bench();
      for (int i = 0; i < beats; i++)
        case_input[slot][i] = scratch_words[i][47:0];
      for (int i = 0; i < beats; i++)
        scratch_words[i] = SENTINEL;
      $readmemh({folder, "expected.hex"}, scratch_words, 0, beats - 1);
      if (!words_loaded({folder, "expected.hex"}, beats))
        finish_bench();
      for (int i = 0; i < beats; i++)
        case_expected[slot][i] = scratch_words[i][35:0];

      // read the chosen disparity of every quad
      for (int i = 0; i < beats / 2; i++)
        scratch_words[i] = SENTINEL;
      $readmemh({folder, "disparity.hex"}, scratch_words, 0, beats / 2 - 1);
      if (!words_loaded({folder, "disparity.hex"}, beats / 2))
        finish_bench();
      for (int i = 0; i < beats / 2; i++) begin
        if (scratch_words[i][63:5] != 0) begin
          fail($sformatf("%sdisparity.hex line %0d does not fit 5 bits", folder, i + 2));
          finish_bench();
        end
        case_disparity[slot][i] = scratch_words[i][4:0];
      end

      // read the shading table
      for (int i = 0; i < TABLE_POINTS; i++)
        scratch_points[i] = {8'hFF, 128'h0};
      $readmemh({folder, "table.hex"}, scratch_points);
      for (int i = 0; i < TABLE_POINTS; i++) begin
        if (scratch_points[i][135:128] != 8'h00) begin
          fail($sformatf("%stable.hex holds %0d points, 512 expected", folder, i));
          finish_bench();
        end
        case_table[slot][i] = scratch_points[i][127:0];
      end
      note($sformatf("case %s: %0d x %0d from column %0d, %0d beats", name,
                     case_width[slot], case_height[slot], case_first_column[slot], beats));
    endtask

    static function automatic int first_point(input int slot);
      return case_first_column[slot] >> 4;
    endfunction

    static function automatic int last_point(input int slot);
      int point;
      point = ((case_first_column[slot] + case_width[slot] - 1) >> 4) + 1;
      return point > TABLE_POINTS - 1 ? TABLE_POINTS - 1 : point;
    endfunction

    static task automatic service_cycle();
      // drive the reset pin
      if (random_start) begin
        if (noise_reset_left > 0) begin
          rst_n = 1'b0;
          noise_reset_left--;
        end
        else if (random_range(0, 15) == 0) begin
          rst_n = 1'b0;
          noise_reset_left = random_range(0, 11);
        end
        else
          rst_n = 1'b1;
      end
      else if (reset_left > 0) begin
        rst_n = 1'b0;
        reset_left--;
      end
      else
        rst_n = 1'b1;
      reset_history = {reset_history[6:0], rst_n};

      // drive the pixel input
      if (random_start || pixel_noise) begin
        pix_in_valid = random_word() % 2 == 0;
        pix_in_sof = random_word() % 4 == 0;
        pix_in_eol = random_word() % 4 == 0;
        pix_in_eof = random_word() % 4 == 0;
        pix_in_data = {random_word(), random_word()};
      end
      else if (pix_next_set) begin
        pix_in_valid = 1'b1;
        pix_in_sof = pix_next_sof;
        pix_in_eol = pix_next_eol;
        pix_in_eof = pix_next_eof;
        pix_in_data = pix_next_data;
        pix_next_set = 1'b0;
      end
      else begin
        // markers and data are read only with pix_in_valid, so drive noise on them
        pix_in_valid = 1'b0;
        pix_in_sof = random_word() % 2 == 0;
        pix_in_eol = random_word() % 2 == 0;
        pix_in_eof = random_word() % 2 == 0;
        pix_in_data = {random_word(), random_word()};
      end

      // drive scan and the register port
      scan_en = random_start ? random_word() % 2 == 0 : 1'b0;
      scan_in = random_word();
      if (random_start) begin
        axi_awaddr = random_word();
        axi_awvalid = random_word() % 2 == 0;
        axi_wdata = random_word();
        axi_wstrb = random_word();
        axi_wvalid = random_word() % 2 == 0;
        axi_bready = random_word() % 2 == 0;
        axi_araddr = random_word();
        axi_arvalid = random_word() % 2 == 0;
        axi_rready = random_word() % 2 == 0;
      end
      else if (master_apply) begin
        axi_awvalid = next_awvalid;
        axi_awaddr = next_awaddr;
        axi_wvalid = next_wvalid;
        axi_wdata = next_wdata;
        axi_wstrb = next_wstrb;
        axi_arvalid = next_arvalid;
        axi_araddr = next_araddr;
        axi_bready = next_bready;
        axi_rready = next_rready;
        master_apply = 1'b0;
      end

      check_reset_outputs();
      if (monitor_armed && reset_history[2])
        monitor_cycle();
      if (!random_start) begin
        if (master_need_b && axi_bvalid && master_result.b_cycle < 0)
          master_result.b_cycle = cycle;
        if (master_need_r && axi_rvalid && master_result.r_cycle < 0)
          master_result.r_cycle = cycle;
        if (reg_clk_phase)
          master_edge();
      end

      if (cycle >= watchdog_limit) begin
        fail($sformatf("watchdog: the run did not end within %0d cycles", watchdog_limit));
        $display("BENCH FAIL (watchdog)");
        $finish;
      end
    endtask

    // Bit k of reset_history is rst_n in cycle c-k. The pin register and the reset it
    // drives add one cycle each, so the reset values show from the second cycle after
    // rst_n falls up to the cycle that ends at e1, and the phase goes low in the next.
    static function automatic void check_reset_outputs();
      bit acting;
      bit last_cycle;
      acting = !reset_history[1] && !reset_history[2];
      last_cycle = reset_history[1] && !reset_history[2];
      if (!reset_history[0] && reset_history[1] && !random_start) begin
        reset_window_reported = 1'b0;
        monitor_abandon_all(cycle + 1);
      end
      if (!reset_checks_armed) begin
        phase_previous = reg_clk_phase;
        return;
      end

      if (acting || last_cycle) begin
        if (!reset_window_reported) begin
          if (pix_out_valid || pix_out_sof || pix_out_eol || pix_out_eof) begin
            fail("pixel output valid or marker high during reset");
            reset_window_reported = 1'b1;
          end
          if (axi_awready || axi_wready || axi_arready || axi_bvalid || axi_rvalid) begin
            fail("register port ready or valid high during reset");
            reset_window_reported = 1'b1;
          end
          if (axi_bresp != 0 || axi_rresp != 0 || axi_rdata != 0) begin
            fail("register port response or read data not 0 during reset");
            reset_window_reported = 1'b1;
          end
          if (acting && !reg_clk_phase) begin
            fail("reg_clk_phase low during reset");
            reset_window_reported = 1'b1;
          end
          if (last_cycle && reg_clk_phase) begin
            fail("reg_clk_phase high in the cycle that ends at e2");
            reset_window_reported = 1'b1;
          end
        end
        since_release = acting ? -1 : 0;
        if (last_cycle)
          monitor_armed = 1'b1;
      end
      else if (!reset_history[1]) begin
        // rst_n has just fallen and the reset does not act yet
        since_release = -1;
      end
      else if (since_release >= 0) begin
        since_release++;
        if (reg_clk_phase == phase_previous && !reset_window_reported) begin
          fail($sformatf("reg_clk_phase stays at %0d for two cycles, %0d cycles after e1",
                         reg_clk_phase, since_release));
          reset_window_reported = 1'b1;
        end
        if (since_release <= 1 && (axi_awready || axi_wready || axi_arready))
          fail("register port ready before e3");
      end
      phase_previous = reg_clk_phase;
    endfunction

    // The master samples the port here, before the edge that ends this cycle, and its new
    // outputs are applied in the next cycle, as a master on the gated clock would.
    static function automatic void master_edge();
      bit aw_handshake;
      bit w_handshake;
      bit ar_handshake;
      bit b_handshake;
      bit r_handshake;

      // reset the master with the block
      if (!rst_n) begin
        if (master_busy || master_request) begin
          master_busy = 1'b0;
          master_request = 1'b0;
          master_result.status = STATUS_ABORTED;
          master_result.done_cycle = cycle;
          master_done = 1'b1;
        end
        master_need_aw = 1'b0;
        master_need_w = 1'b0;
        master_need_ar = 1'b0;
        master_need_b = 1'b0;
        master_need_r = 1'b0;
        master_write_open = 1'b0;
        master_read_open = 1'b0;
        master_b_stalled = 1'b0;
        master_r_stalled = 1'b0;
        next_awvalid = 1'b0;
        next_wvalid = 1'b0;
        next_arvalid = 1'b0;
        next_bready = 1'b0;
        next_rready = 1'b0;
        next_awaddr = '0;
        next_araddr = '0;
        next_wdata = '0;
        next_wstrb = '0;
        master_apply = 1'b1;
        return;
      end

      // check the responses against the transfers in flight
      if (monitor_armed) begin
        if (axi_bvalid && !master_write_open)
          fail("axi_bvalid without an accepted write");
        if (axi_rvalid && !master_read_open)
          fail("axi_rvalid without an accepted read");
        if (master_b_stalled && (!axi_bvalid || axi_bresp != master_stalled_bresp))
          fail("write response changed or dropped before axi_bready");
        if (master_r_stalled && (!axi_rvalid || axi_rresp != master_stalled_rresp
                                 || axi_rdata != master_stalled_rdata))
          fail("read response changed or dropped before axi_rready");
        if (axi_awvalid && axi_wvalid && (axi_awready != axi_wready))
          fail("write address and data accepted in different cycles");
      end
      master_b_stalled = axi_bvalid && !axi_bready;
      master_r_stalled = axi_rvalid && !axi_rready;
      master_stalled_bresp = axi_bresp;
      master_stalled_rresp = axi_rresp;
      master_stalled_rdata = axi_rdata;

      // take the handshakes of this edge
      aw_handshake = axi_awvalid && axi_awready;
      w_handshake = axi_wvalid && axi_wready;
      ar_handshake = axi_arvalid && axi_arready;
      b_handshake = axi_bvalid && axi_bready;
      r_handshake = axi_rvalid && axi_rready;
      if (aw_handshake) begin
        master_need_aw = 1'b0;
        master_write_open = 1'b1;
        master_result.aw_cycle = cycle;
      end
      if (w_handshake)
        master_need_w = 1'b0;
      if (ar_handshake) begin
        master_need_ar = 1'b0;
        master_read_open = 1'b1;
        master_result.ar_cycle = cycle;
      end
      if (b_handshake && master_write_open) begin
        master_result.bresp = axi_bresp;
        master_need_b = 1'b0;
        master_write_open = 1'b0;
      end
      if (r_handshake && master_read_open) begin
        master_result.rresp = axi_rresp;
        master_result.rdata = axi_rdata;
        master_need_r = 1'b0;
        master_read_open = 1'b0;
      end

      // finish or time out the transfer
      if (master_busy && !master_need_aw && !master_need_w && !master_need_ar
          && !master_need_b && !master_need_r) begin
        master_busy = 1'b0;
        master_result.status = STATUS_DONE;
        master_result.done_cycle = cycle;
        master_done = 1'b1;
      end
      if (master_busy) begin
        master_age++;
        if (master_age > MASTER_TIMEOUT) begin
          fail($sformatf("register transfer timed out (write 0x%03h, read 0x%03h)",
                         master_write_address, master_read_address));
          master_busy = 1'b0;
          master_need_aw = 1'b0;
          master_need_w = 1'b0;
          master_need_ar = 1'b0;
          master_need_b = 1'b0;
          master_need_r = 1'b0;
          master_result.status = STATUS_TIMEOUT;
          master_result.done_cycle = cycle;
          master_done = 1'b1;
        end
      end

      // start the next transfer
      if (!master_busy && master_request) begin
        master_request = 1'b0;
        master_busy = 1'b1;
        master_age = 0;
        master_result.status = STATUS_DONE;
        master_result.bresp = 2'bxx;
        master_result.rresp = 2'bxx;
        master_result.rdata = 'x;
        master_result.request_cycle = cycle;
        master_result.aw_cycle = -1;
        master_result.ar_cycle = -1;
        master_result.b_cycle = -1;
        master_result.r_cycle = -1;
        master_result.done_cycle = -1;
        master_need_aw = master_kind != TRANSFER_READ;
        master_need_w = master_kind != TRANSFER_READ;
        master_need_b = master_kind != TRANSFER_READ;
        master_need_ar = master_kind != TRANSFER_WRITE;
        master_need_r = master_kind != TRANSFER_WRITE;
        master_holding = master_request_hold >= 0;
        if (master_holding) begin
          master_b_hold = master_request_hold;
          master_r_hold = master_request_hold;
        end
        else begin
          master_b_hold = master_ready_delay > 0 ? random_range(0, master_ready_delay) : 0;
          master_r_hold = master_ready_delay > 0 ? random_range(0, master_ready_delay) : 0;
        end
      end

      // set the outputs for the next register clock cycle
      next_awvalid = master_busy && master_need_aw;
      next_wvalid = master_busy && master_need_w;
      next_arvalid = master_busy && master_need_ar;
      next_awaddr = next_awvalid ? master_write_address : 12'(random_word());
      next_wdata = next_wvalid ? master_write_data : random_word();
      next_wstrb = next_wvalid ? master_write_strobe : 4'(random_word());
      next_araddr = next_arvalid ? master_read_address : 12'(random_word());
      if (master_need_b) begin
        next_bready = master_b_hold == 0;
        if (axi_bvalid && master_b_hold > 0)
          master_b_hold--;
      end
      else
        next_bready = master_ready_delay > 0 ? random_word() % 2 == 0 : 1'b1;
      if (master_need_r) begin
        next_rready = master_r_hold == 0;
        if (axi_rvalid && master_r_hold > 0)
          master_r_hold--;
      end
      else
        next_rready = master_ready_delay > 0 ? random_word() % 2 == 0 : 1'b1;
      master_apply = 1'b1;
    endfunction

    static function automatic string beat_fields(input logic [35:0] beat);
      return $sformatf("conf1 %0d sum1 %0d conf0 %0d sum0 %0d",
                       beat[35:32], beat[31:18], beat[17:14], beat[13:0]);
    endfunction

    static function automatic void monitor_cycle();
      int index;
      int slot;
      int position;
      int pairs;
      int beats;
      logic expected_eol;
      logic expected_eof;

      if (!pix_out_valid) begin
        if (pix_out_sof || pix_out_eol || pix_out_eof)
          fail("pix_out marker high while pix_out_valid is low");
        return;
      end

      // start an output frame
      if (pix_out_sof) begin
        if (monitor_frame >= 0) begin
          index = monitor_frame % RECORDS;
          if (!record_done[index] && !record_abandoned[index])
            fail($sformatf("output frame %0d cut short after %0d beats by a new pix_out_sof",
                           monitor_frame, record_out_count[index]));
        end
        // an abandoned frame may still start its output within the allowed cycles
        if (expected_frames.size() == 0 && pending_abandoned >= 0
            && cycle <= record_allowed[pending_abandoned % RECORDS]
            && record_out_count[pending_abandoned % RECORDS] == 0)
          expected_frames.push_back(pending_abandoned);
        if (expected_frames.size() == 0) begin
          fail("pix_out_sof with no input frame started");
          monitor_frame = -2;
          return;
        end
        monitor_frame = expected_frames.pop_front();
      end
      else if (monitor_frame == -1) begin
        fail("output beat outside a frame");
        monitor_frame = -2;
        return;
      end
      if (monitor_frame < 0)
        return;

      index = monitor_frame % RECORDS;
      slot = record_slot[index];
      pairs = case_pairs[slot];
      beats = case_beats[slot];
      position = record_out_count[index];
      if (record_abandoned[index] && cycle > record_allowed[index]) begin
        record_late_beats[index]++;
        if (record_late_beats[index] == 1)
          fail($sformatf("frame %0d: output beat %0d (row %0d pair %0d) in cycle %0d, after the frame was abandoned with output allowed up to cycle %0d",
                         monitor_frame, position, position / pairs, position % pairs, cycle,
                         record_allowed[index]));
      end
      if (position >= beats) begin
        fail($sformatf("frame %0d sends more than its %0d beats", monitor_frame, beats));
        monitor_frame = -2;
        return;
      end

      // check markers and data
      expected_eol = position % pairs == pairs - 1;
      expected_eof = position == beats - 1;
      if (pix_out_sof != (position == 0) || pix_out_eol != expected_eol || pix_out_eof != expected_eof)
        fail($sformatf("frame %0d row %0d pair %0d: markers sof %0d eol %0d eof %0d, expected %0d %0d %0d",
                       monitor_frame, position / pairs, position % pairs, pix_out_sof, pix_out_eol,
                       pix_out_eof, position == 0, expected_eol, expected_eof));
      if (pix_out_data != case_expected[slot][position]) begin
        record_mismatches[index]++;
        if (record_mismatches[index] <= 4)
          fail($sformatf("%s row %0d pair %0d: got %s, expected %s", case_name[slot],
                         position / pairs, position % pairs, beat_fields(pix_out_data),
                         beat_fields(case_expected[slot][position])));
      end
      record_out_cycle[index][position] = cycle;
      record_last_out_cycle[index] = cycle;
      record_out_count[index]++;
      if (pix_out_eof) begin
        record_done[index] = 1'b1;
        monitor_frame = -1;
      end
    endfunction

    // Beats of the frame up to allowed_until are still compared; any later one is an error.
    static function automatic void abandon_frame(input int id, input longint allowed_until);
      int index;
      index = id % RECORDS;
      record_abandoned[index] = 1'b1;
      record_allowed[index] = allowed_until;
      if (record_out_count[index] > 0 && record_last_out_cycle[index] > allowed_until
          && record_late_beats[index] == 0) begin
        record_late_beats[index] = 1;
        fail($sformatf("frame %0d sent output beats up to cycle %0d, after it was abandoned with output allowed up to cycle %0d",
                       id, record_last_out_cycle[index], allowed_until));
      end
      foreach (expected_frames[i]) begin
        if (expected_frames[i] == id) begin
          expected_frames.delete(i);
          pending_abandoned = id;
          break;
        end
      end
      store_drop(id);
    endfunction

    static function automatic void monitor_abandon_all(input longint allowed_until);
      if (monitor_frame >= 0) begin
        record_abandoned[monitor_frame % RECORDS] = 1'b1;
        record_allowed[monitor_frame % RECORDS] = allowed_until;
      end
      foreach (expected_frames[i])
        record_abandoned[expected_frames[i] % RECORDS] = 1'b1;
      expected_frames.delete();
      store_drop(-1);
    endfunction

    // K of the line-buffer scheme: the result of quad (j, q) is stored at pair q + K
    static function automatic int search_delay(input int slot);
      return (int'(case_config[slot][6]) - 1) / 2 + 12;
    endfunction

    static function automatic int store_words(input int slot);
      return (case_height[slot] + 2) * case_pairs[slot];
    endfunction

    // Follow the line-buffer writes of a frame that is sent whole and without errors
    static function automatic void store_arm(input int id);
      if (store_probes == 0)
        return;
      if (store_frame >= 0) begin
        fail($sformatf("stored disparity: frame %0d wrote %0d of its %0d line-buffer words before frame %0d started",
                       store_frame, store_writes, store_words(record_slot[store_frame % RECORDS]), id));
        record_store[store_frame % RECORDS] = STORE_DROPPED;
      end
      store_frame = id;
      store_writes = 0;
      store_compared = 0;
      record_store[id % RECORDS] = STORE_ARMED;
    endfunction

    // stop following an abandoned frame, or any frame with id -1
    static function automatic void store_drop(input int id);
      if (store_frame < 0 || (id >= 0 && store_frame != id))
        return;
      record_store[store_frame % RECORDS] = STORE_DROPPED;
      store_frame = -1;
    endfunction

    // Called by the probe in every 256x64 macro for each write. The words of a frame
    // arrive in row order, flush rows included, and every even row r from 2 stores
    // D((r - 2) / 2, q) at pair q + K.
    static function automatic void store_write(input logic [7:0] address, input logic [63:0] word);
      int index;
      int slot;
      int pairs;
      int row;
      int pair;
      int quad_row;
      int quad;
      logic [4:0] expected;
      logic [4:0] seen;
      if (store_frame < 0)
        return;
      index = store_frame % RECORDS;
      slot = record_slot[index];
      pairs = case_pairs[slot];

      // Skip the beats of an interrupted frame that are still in the pipeline. A pair 0
      // in row 0 starts the frame again, because one of them may be a pair 0 too.
      if (record_store[index] == STORE_ARMED || (store_writes < pairs && address == 8'd0)) begin
        if (address != 8'd0)
          return;
        record_store[index] = STORE_FOLLOWING;
        store_writes = 0;
      end

      // place the word in the frame
      row = store_writes / pairs;
      pair = store_writes % pairs;
      if (int'(address) != pair) begin
        fail($sformatf("stored disparity: frame %0d (%s) wrote pair %0d where row %0d pair %0d was due",
                       store_frame, case_name[slot], address, row, pair));
        store_drop(store_frame);
        return;
      end

      // compare the disparity field
      if (row % 2 == 0 && row >= 2 && pair >= search_delay(slot)) begin
        quad_row = row / 2 - 1;
        quad = pair - search_delay(slot);
        expected = case_disparity[slot][quad_row * pairs + quad];
        seen = word[DISPARITY_LSB +: 5];
        if (seen !== expected) begin
          error_count++;
          $error("[cycle %0d] stored disparity: frame %0d (%s) quad row %0d quad %0d, line-buffer row %0d pair %0d: expected %0d, seen %0d",
                 cycle, store_frame, case_name[slot], quad_row, quad, row, pair,
                 $signed(expected), $signed(seen));
          finish_bench();
        end
        store_compared++;
        store_total++;
      end

      // close the frame after its second flush row
      store_writes++;
      if (store_writes == store_words(slot)) begin
        note($sformatf("stored disparity: frame %0d (%s), all %0d fields match", store_frame,
                       case_name[slot], store_compared));
        record_store[index] = STORE_DONE;
        store_frames++;
        store_frame = -1;
      end
    endfunction

    static task automatic wait_cycles(input int count);
      repeat (count) @(negedge clk);
    endtask

    static task automatic wait_until(input longint target);
      while (cycle < target)
        @(negedge clk);
    endtask

    // Returns in a cycle whose reg_clk_phase is the given one.
    static task automatic align_phase(input logic phase);
      while (reg_clk_phase !== phase)
        @(negedge clk);
    endtask

    static task automatic reset_pulse(input int length, output longint release_cycle);
      reset_left = length;
      wait_cycles(length);
      release_cycle = cycle;
    endtask

    static task automatic transfer(input int kind, input logic [11:0] write_address,
                            input logic [31:0] write_data, input logic [3:0] write_strobe,
                            input logic [11:0] read_address, output transfer_t result);
      transfer_held(kind, write_address, write_data, write_strobe, read_address, -1, result);
    endtask

    // With hold 0 or more, bready and rready stay low for that many register clock
    // cycles of a valid response.
    static task automatic transfer_held(input int kind, input logic [11:0] write_address,
                                 input logic [31:0] write_data, input logic [3:0] write_strobe,
                                 input logic [11:0] read_address, input int hold,
                                 output transfer_t result);
      while (axi_lock)
        @(negedge clk);
      axi_lock = 1'b1;
      master_request_hold = hold;
      master_kind = kind;
      master_write_address = write_address;
      master_write_data = write_data;
      master_write_strobe = write_strobe;
      master_read_address = read_address;
      master_done = 1'b0;
      master_request = 1'b1;
      while (!master_done)
        @(negedge clk);
      result = master_result;
      axi_lock = 1'b0;
    endtask

    // Returns once the held transfer in flight shows its response.
    static task automatic wait_held_response();
      while (!(master_busy && master_holding
               && (master_need_r ? master_result.r_cycle >= 0 : master_result.b_cycle >= 0)))
        @(negedge clk);
    endtask

    // A held response must be valid before the event and taken well after it, and
    // hold the value that it showed first.
    static function automatic void check_held(input int kind, input transfer_t result,
                                              input longint event_cycle, input logic [31:0] expected,
                                              input string what);
      longint valid_cycle;
      logic [31:0] value;
      if (result.status != STATUS_DONE)
        return;
      valid_cycle = kind == TRANSFER_WRITE ? result.b_cycle : result.r_cycle;
      value = kind == TRANSFER_WRITE ? 32'(result.bresp) : result.rdata;
      if (valid_cycle < 0 || valid_cycle >= event_cycle || result.done_cycle <= event_cycle + 8)
        fail($sformatf("%s: response valid in cycle %0d and taken in %0d, not held over the event in %0d",
                       what, valid_cycle, result.done_cycle, event_cycle));
      if (kind != TRANSFER_WRITE && result.rresp != OKAY)
        fail($sformatf("%s: read returned %s", what, response_name(result.rresp)));
      if (value !== expected)
        fail($sformatf("%s: returned 0x%08h, expected 0x%08h from before the event", what, value,
                       expected));
      else
        note($sformatf("%s: held from cycle %0d to %0d over the event in %0d", what, valid_cycle,
                       result.done_cycle, event_cycle));
    endfunction

    static task automatic write_response(input logic [11:0] address, input logic [31:0] data,
                                  input logic [3:0] strobe, output transfer_t result);
      transfer(TRANSFER_WRITE, address, data, strobe, 12'h0, result);
    endtask

    static task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
      transfer_t result;
      transfer(TRANSFER_WRITE, address, data, 4'hF, 12'h0, result);
      if (result.status == STATUS_DONE && result.bresp != OKAY)
        fail($sformatf("write of 0x%08h to 0x%03h returned %s", data, address,
                       response_name(result.bresp)));
    endtask

    static task automatic reg_write_expect(input logic [11:0] address, input logic [31:0] data,
                                    input logic [3:0] strobe, input logic [1:0] response,
                                    input string what);
      transfer_t result;
      transfer(TRANSFER_WRITE, address, data, strobe, 12'h0, result);
      if (result.status == STATUS_DONE && result.bresp != response)
        fail($sformatf("%s: write of 0x%08h to 0x%03h returned %s, expected %s", what, data,
                       address, response_name(result.bresp), response_name(response)));
    endtask

    static task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
      transfer_t result;
      transfer(TRANSFER_READ, 12'h0, 32'h0, 4'h0, address, result);
      if (result.status == STATUS_DONE && result.rresp != OKAY)
        fail($sformatf("read of 0x%03h returned %s", address, response_name(result.rresp)));
      data = result.rdata;
    endtask

    static task automatic check_register(input logic [11:0] address, input logic [31:0] expected,
                                  input string what);
      logic [31:0] data;
      reg_read(address, data);
      if (data !== expected)
        fail($sformatf("%s: 0x%03h reads 0x%08h, expected 0x%08h", what, address, data, expected));
    endtask

    static task automatic read_status(output logic [31:0] status);
      reg_read(ADDR_STATUS, status);
    endtask

    static task automatic check_errors(input logic [31:0] expected, input string what);
      check_register(ADDR_ERROR, expected, $sformatf("%s: ERROR", what));
    endtask

    static task automatic clear_errors();
      reg_write(ADDR_ERROR, 32'h3);
      check_register(ADDR_ERROR, 32'h0, "ERROR after write-one-to-clear");
    endtask

    static task automatic read_frame_count(output int count);
      logic [31:0] data;
      reg_read(ADDR_FRAME_COUNT, data);
      count = int'(data);
    endtask

    // register map: name, offset, kind, implemented bits, reset value
    static function automatic void register_info(input int index, output string name,
                                          output logic [11:0] address, output int kind,
                                          output logic [31:0] mask, output logic [31:0] reset_value);
      case (index)
        0: begin name = "ID"; address = ADDR_ID; kind = KIND_RO; mask = 32'hFFFF_FFFF; reset_value = ID_VALUE; end
        1: begin name = "CONTROL"; address = ADDR_CONTROL; kind = KIND_RW; mask = 32'h1; reset_value = 32'h0; end
        2: begin name = "STATUS"; address = ADDR_STATUS; kind = KIND_RO; mask = 32'h7; reset_value = 32'h0; end
        3: begin name = "ERROR"; address = ADDR_ERROR; kind = KIND_W1C; mask = 32'h3; reset_value = 32'h0; end
        4: begin name = "FRAME_COUNT"; address = ADDR_FRAME_COUNT; kind = KIND_RO; mask = 32'hFFFF; reset_value = 32'h0; end
        5: begin name = "FIRST_COLUMN"; address = ADDR_FIRST_COLUMN; kind = KIND_RW; mask = 32'h1FFF; reset_value = 32'h0; end
        6: begin name = "WIDTH"; address = ADDR_WIDTH; kind = KIND_RW; mask = 32'h3FF; reset_value = 32'd64; end
        7: begin name = "HEIGHT"; address = ADDR_HEIGHT; kind = KIND_RW; mask = 32'hFFFF; reset_value = 32'd4; end
        8: begin name = "DISPARITY_THRESHOLD"; address = ADDR_DISPARITY_THRESHOLD; kind = KIND_RW; mask = 32'hF; reset_value = 32'd2; end
        9: begin name = "CONFIDENCE"; address = ADDR_CONFIDENCE; kind = KIND_RW; mask = 32'hF0F; reset_value = 32'h404; end
        10: begin name = "FILTER"; address = ADDR_FILTER; kind = KIND_RW; mask = 32'h1F_FFFF; reset_value = 32'h10_0100; end
        11: begin name = "TABLE_POINT"; address = ADDR_TABLE_POINT; kind = KIND_RW; mask = 32'h1FF; reset_value = 32'h0; end
        12: begin name = "TABLE_DATA0"; address = 12'h044; kind = KIND_RW; mask = 32'hFFFF_FFFF; reset_value = 32'h0; end
        13: begin name = "TABLE_DATA1"; address = 12'h048; kind = KIND_RW; mask = 32'hFFFF_FFFF; reset_value = 32'h0; end
        14: begin name = "TABLE_DATA2"; address = 12'h04C; kind = KIND_RW; mask = 32'hFFFF_FFFF; reset_value = 32'h0; end
        15: begin name = "TABLE_DATA3"; address = 12'h050; kind = KIND_RW; mask = 32'hFFFF_FFFF; reset_value = 32'h0; end
        16: begin name = "ACTIVE_FIRST_COLUMN"; address = ADDR_ACTIVE_FIRST_COLUMN; kind = KIND_RO; mask = 32'h1FFF; reset_value = 32'h0; end
        17: begin name = "ACTIVE_WIDTH"; address = ADDR_ACTIVE_WIDTH; kind = KIND_RO; mask = 32'h3FF; reset_value = 32'd64; end
        default: begin name = "ACTIVE_HEIGHT"; address = ADDR_ACTIVE_HEIGHT; kind = KIND_RO; mask = 32'hFFFF; reset_value = 32'd4; end
      endcase
    endfunction

    static function automatic bit address_mapped(input logic [11:0] address);
      string name;
      logic [11:0] register_address;
      int kind;
      logic [31:0] mask;
      logic [31:0] reset_value;
      if (address == ADDR_COMMIT || address == ADDR_TABLE_COMMAND)
        return 1'b1;
      for (int i = 0; i < REGISTER_COUNT; i++) begin
        register_info(i, name, register_address, kind, mask, reset_value);
        if (register_address == address)
          return 1'b1;
      end
      return 1'b0;
    endfunction

    static task automatic check_reset_values(input string when);
      string name;
      logic [11:0] address;
      int kind;
      logic [31:0] mask;
      logic [31:0] reset_value;
      for (int i = 0; i < REGISTER_COUNT; i++) begin
        register_info(i, name, address, kind, mask, reset_value);
        check_register(address, reset_value, $sformatf("%s reset value %s", name, when));
      end
      note($sformatf("every register holds its reset value %s", when));
    endtask

    static task automatic stage_case(input int slot);
      reg_write(ADDR_FIRST_COLUMN, case_config[slot][0]);
      reg_write(ADDR_WIDTH, case_config[slot][1]);
      reg_write(ADDR_HEIGHT, case_config[slot][2]);
      reg_write(ADDR_DISPARITY_THRESHOLD, case_config[slot][3]);
      reg_write(ADDR_CONFIDENCE, case_config[slot][4]);
      reg_write(ADDR_FILTER, case_config[slot][5]);
    endtask

    static task automatic commit_case(input int slot);
      stage_case(slot);
      reg_write_expect(ADDR_COMMIT, 32'h1, 4'hF, OKAY, $sformatf("commit of %s", case_name[slot]));
    endtask

    static task automatic check_active(input int first_column, input int width, input int height,
                                input string what);
      check_register(ADDR_ACTIVE_FIRST_COLUMN, first_column, $sformatf("%s: ACTIVE_FIRST_COLUMN", what));
      check_register(ADDR_ACTIVE_WIDTH, width, $sformatf("%s: ACTIVE_WIDTH", what));
      check_register(ADDR_ACTIVE_HEIGHT, height, $sformatf("%s: ACTIVE_HEIGHT", what));
    endtask

    static task automatic check_active_case(input int slot, input string what);
      check_active(case_first_column[slot], case_width[slot], case_height[slot], what);
    endtask

    static task automatic table_stage(input int point, input logic [127:0] value);
      reg_write(ADDR_TABLE_POINT, point);
      for (int i = 0; i < 4; i++)
        reg_write(ADDR_TABLE_DATA0 + 12'(4 * i), value[32 * i +: 32]);
    endtask

    static task automatic table_write(input int point, input logic [127:0] value);
      table_stage(point, value);
      reg_write_expect(ADDR_TABLE_COMMAND, COMMAND_WRITE, 4'hF, OKAY,
                       $sformatf("table write of point %0d", point));
      table_shadow[point] = value;
      table_known[point] = 1'b1;
    endtask

    static task automatic table_read(input int point, output logic [127:0] value);
      reg_write(ADDR_TABLE_POINT, point);
      reg_write_expect(ADDR_TABLE_COMMAND, COMMAND_READ, 4'hF, OKAY,
                       $sformatf("table read of point %0d", point));
      for (int i = 0; i < 4; i++)
        reg_read(ADDR_TABLE_DATA0 + 12'(4 * i), value[32 * i +: 32]);
    endtask

    static task automatic table_check(input int point, input string what);
      logic [127:0] value;
      table_read(point, value);
      if (value !== table_shadow[point])
        fail($sformatf("%s: point %0d reads %032h, expected %032h", what, point, value,
                       table_shadow[point]));
    endtask

    static function automatic bit table_matches(input int slot);
      for (int point = first_point(slot); point <= last_point(slot); point++)
        if (!table_known[point] || table_shadow[point] !== case_table[slot][point])
          return 1'b0;
      return 1'b1;
    endfunction

    // Writes only the points that the case reads and the table does not hold yet.
    static task automatic table_load(input int slot);
      int written;
      written = 0;
      for (int point = first_point(slot); point <= last_point(slot); point++) begin
        if (!table_known[point] || table_shadow[point] !== case_table[slot][point]) begin
          table_write(point, case_table[slot][point]);
          written++;
        end
      end
      if (written > 0)
        note($sformatf("table: %0d points of %s written (points %0d to %0d)", written,
                       case_name[slot], first_point(slot), last_point(slot)));
    endtask

    static task automatic put_beat(input logic sof, input logic eol, input logic eof,
                            input logic [47:0] data);
      pix_next_set = 1'b1;
      pix_next_sof = sof;
      pix_next_eol = eol;
      pix_next_eof = eof;
      pix_next_data = data;
    endtask

    static function automatic int gap_before(input int mode, input bit row_start);
      case (mode)
        GAP_RANDOM:
          if (row_start)
            return random_range(0, 1) == 1 ? random_range(1, 24) : 0;
          else
            return random_range(0, 3) == 0 ? random_range(1, 4) : 0;
        GAP_BLANKING:
          return row_start ? blanking_cycles : 0;
        GAP_LONG:
          if (row_start)
            return random_range(40, 400);
          else
            return random_range(0, 31) == 0 ? random_range(20, 200) : 0;
        default:
          return 0;
      endcase
    endfunction

    // Sends beats 0 to limit-1 of a case's frame with markers from its geometry. The beat
    // numbered bad_beat has its {sof, eol, eof} flipped by flip. With start_now the first
    // beat goes into the current cycle, else into the next.
    static task automatic send_frame(input int slot, input int gap_mode, input bit start_now,
                              input int bad_beat, input logic [2:0] flip, input int limit,
                              input bit expect_output, output int id);
      int pairs;
      int beats;
      int sent;
      int index;
      int gap;
      logic [2:0] markers;
      longint row_start_cycle;
      pairs = case_pairs[slot];
      beats = case_beats[slot];
      sent = (limit >= 0 && limit < beats) ? limit : beats;
      id = frame_serial;
      frame_serial++;
      index = id % RECORDS;
      record_slot[index] = slot;
      record_gap_mode[index] = gap_mode;
      record_out_count[index] = 0;
      record_mismatches[index] = 0;
      record_late_beats[index] = 0;
      record_done[index] = 1'b0;
      record_abandoned[index] = 1'b0;
      record_allowed[index] = 0;
      record_store[index] = STORE_OFF;
      record_last_out_cycle[index] = -1;
      record_error_cycle[index] = -1;
      record_longest_period[index] = pairs;
      row_start_cycle = 0;

      for (int beat = 0; beat < sent; beat++) begin
        gap = beat == 0 ? 0 : gap_before(gap_mode, beat % pairs == 0);
        wait_cycles(gap);
        if (!(beat == 0 && start_now))
          @(negedge clk);
        markers = {beat == 0, beat % pairs == pairs - 1, beat == beats - 1};
        if (beat == bad_beat)
          markers ^= flip;
        put_beat(markers[2], markers[1], markers[0], case_input[slot][beat]);
        record_in_cycle[index][beat] = cycle;
        if (beat % pairs == 0) begin
          if (beat > 0 && cycle - row_start_cycle > record_longest_period[index])
            record_longest_period[index] = cycle - row_start_cycle;
          row_start_cycle = cycle;
        end
        if (beat == 0) begin
          record_sof_cycle[index] = cycle;
          record_sof_phase[index] = reg_clk_phase;
          sof_driven_frame = id;
          if (expect_output)
            expected_frames.push_back(id);
          if (expect_output && bad_beat < 0 && sent == beats)
            store_arm(id);
        end
        if (beat == bad_beat) begin
          record_error_cycle[index] = cycle;
          record_error_phase[index] = reg_clk_phase;
        end
      end
      record_last_in_cycle[index] = cycle;
    endtask

    static task automatic wait_sof_driven(input int id);
      while (sof_driven_frame < id)
        @(negedge clk);
    endtask

    // Returns at the falling edge inside the cycle that carries pix_out_eof.
    static task automatic wait_output_eof(input int id);
      longint deadline;
      int index;
      index = id % RECORDS;
      deadline = record_last_in_cycle[index] + 3 * record_longest_period[index] + 400;
      while (cycle < deadline) begin
        @(negedge clk);
        if (pix_out_valid && pix_out_eof)
          return;
      end
      fail($sformatf("frame %0d (%s): no pix_out_eof within %0d cycles of its last input beat",
                     id, case_name[record_slot[index]], deadline - record_last_in_cycle[index]));
    endtask

    static task automatic wait_frame_done(input int id);
      longint deadline;
      int index;
      index = id % RECORDS;
      deadline = record_last_in_cycle[index] + 3 * record_longest_period[index] + 400;
      while (!record_done[index] && cycle < deadline)
        @(negedge clk);
    endtask

    // Checks the count and the comparison of a frame whose output has ended.
    static task automatic check_frame(input int id, input string label);
      int index;
      int slot;
      wait_frame_done(id);
      index = id % RECORDS;
      slot = record_slot[index];
      if (!record_done[index])
        fail($sformatf("%s: frame %0d (%s) did not end, %0d of %0d beats seen", label, id,
                       case_name[slot], record_out_count[index], case_beats[slot]));
      else if (record_out_count[index] != case_beats[slot])
        fail($sformatf("%s: frame %0d (%s) sent %0d beats, expected %0d", label, id,
                       case_name[slot], record_out_count[index], case_beats[slot]));
      else if (record_mismatches[index] > 0)
        fail($sformatf("%s: frame %0d (%s) has %0d mismatching beats", label, id,
                       case_name[slot], record_mismatches[index]));
      else
        note($sformatf("%s: %s %0d x %0d, all %0d output beats match", label, case_name[slot],
                       case_width[slot], case_height[slot], case_beats[slot]));
      if (record_store[index] == STORE_ARMED || record_store[index] == STORE_FOLLOWING)
        fail($sformatf("%s: frame %0d (%s) wrote %0d of its %0d line-buffer words", label, id,
                       case_name[slot], store_frame == id ? store_writes : 0, store_words(slot)));
    endtask

    static task automatic run_frame(input int slot, input int gap_mode, input string label,
                             output int id);
      send_frame(slot, gap_mode, 1'b0, -1, 3'b000, -1, 1'b1, id);
      wait_output_eof(id);
      check_frame(id, label);
    endtask

    static function automatic bit frame_complete(input int id);
      int index;
      index = id % RECORDS;
      return record_done[index] && record_out_count[index] == case_beats[record_slot[index]];
    endfunction

    // With rows of back-to-back beats, every output beat leaves two line periods plus
    // LATENCY_EXCESS after its input beat.
    static task automatic check_uniform_latency(input int id, input string label, output int excess);
      int index;
      int slot;
      int pairs;
      int height;
      longint period;
      longint value;
      longint low;
      longint high;
      int low_beat;
      int high_beat;
      index = id % RECORDS;
      slot = record_slot[index];
      pairs = case_pairs[slot];
      height = case_height[slot];
      period = record_in_cycle[index][pairs] - record_in_cycle[index][0];
      excess = -1;
      if (!frame_complete(id)) begin
        fail($sformatf("%s: latency not measured, the frame is incomplete", label));
        return;
      end
      for (int row = 0; row < height; row++) begin
        if (row > 0 && record_in_cycle[index][row * pairs] - record_in_cycle[index][(row - 1) * pairs] != period) begin
          fail($sformatf("%s: bench sent rows with unequal line periods", label));
          return;
        end
        if (record_in_cycle[index][row * pairs + pairs - 1] - record_in_cycle[index][row * pairs] != pairs - 1) begin
          fail($sformatf("%s: bench sent a row with gaps", label));
          return;
        end
      end
      low = 1 << 30;
      high = -(1 << 30);
      low_beat = 0;
      high_beat = 0;
      for (int beat = 0; beat < case_beats[slot]; beat++) begin
        value = record_out_cycle[index][beat] - record_in_cycle[index][beat] - 2 * period;
        if (value < low) begin
          low = value;
          low_beat = beat;
        end
        if (value > high) begin
          high = value;
          high_beat = beat;
        end
      end
      excess = int'(high);
      if (low != high)
        fail($sformatf("%s: latency excess varies from %0d cycles (row %0d pair %0d) to %0d (row %0d pair %0d)",
                       label, low, low_beat / pairs, low_beat % pairs, high, high_beat / pairs,
                       high_beat % pairs));
      if (high > LATENCY_EXCESS_LIMIT)
        fail($sformatf("%s: latency excess %0d cycles exceeds %0d (row %0d pair %0d)", label, high,
                       LATENCY_EXCESS_LIMIT, high_beat / pairs, high_beat % pairs));
      if (reference_excess >= 0 && high != reference_excess)
        fail($sformatf("%s: latency excess %0d cycles differs from %0d in an earlier frame", label,
                       high, reference_excess));
      if (reference_excess < 0)
        reference_excess = excess;
      note($sformatf("%s: line period %0d, latency excess %0d cycles on every beat, last two rows included",
                     label, period, high));
    endtask

    // With gaps, a row whose next-but-two row does not start within LATENCY_EXCESS
    // of the end of the row two below it completes on its own by then, and the flush
    // rows follow the measured line period.
    static task automatic check_gap_latency(input int id, input string label);
      int index;
      int slot;
      int pairs;
      int height;
      int bound_excess;
      longint measured;
      longint flush_start;
      longint row_end;
      longint limit;
      longint worst;
      longint next_start;
      int late_rows;
      index = id % RECORDS;
      slot = record_slot[index];
      pairs = case_pairs[slot];
      height = case_height[slot];
      bound_excess = reference_excess >= 0 ? reference_excess : LATENCY_EXCESS_LIMIT;
      worst = -(1 << 30);
      late_rows = 0;
      measured = record_in_cycle[index][(height - 1) * pairs] - record_in_cycle[index][(height - 2) * pairs];
      if (measured > 65535)
        measured = 65535;
      flush_start = record_in_cycle[index][(height - 1) * pairs] + measured;
      for (int row = 0; row < height - 2; row++) begin
        row_end = record_out_cycle[index][row * pairs + pairs - 1];
        limit = record_in_cycle[index][(row + 2) * pairs + pairs - 1] + bound_excess;
        next_start = (row + 3 < height) ? record_in_cycle[index][(row + 3) * pairs] : flush_start;
        // the next row's beats take over from the padding and may hold in their gaps
        if (next_start <= limit)
          continue;
        if (row_end - limit > worst)
          worst = row_end - limit;
        if (row_end > limit)
          late_rows++;
        if (row_end > limit && late_rows <= 3)
          fail($sformatf("%s: output row %0d ends in cycle %0d, %0d cycles after the last beat of input row %0d (cycle %0d)",
                         label, row, row_end, row_end - limit + bound_excess, row + 2,
                         limit - bound_excess));
      end
      if (record_in_cycle[index][height * pairs - 1] < flush_start) begin
        for (int row = height - 2; row < height; row++) begin
          row_end = record_out_cycle[index][row * pairs + pairs - 1];
          limit = flush_start + (row - height + 2) * measured + pairs - 1 + bound_excess;
          if (row_end - limit > worst)
            worst = row_end - limit;
          if (row_end > limit)
            late_rows++;
          if (row_end > limit && late_rows <= 3)
            fail($sformatf("%s: output row %0d ends %0d cycles after its flush row", label, row,
                           row_end - limit + bound_excess));
        end
      end
      if (late_rows > 3)
        fail($sformatf("%s: %0d output rows in all end late", label, late_rows));
      if (late_rows == 0)
        note($sformatf("%s: every row complete within %0d cycles of the row two below it (slack %0d)",
                       label, bound_excess, -worst));
    endtask

    static task automatic check_latency(input int id, input string label);
      int excess;
      if (!frame_complete(id))
        return;
      if (record_gap_mode[id % RECORDS] == GAP_NONE || record_gap_mode[id % RECORDS] == GAP_BLANKING)
        check_uniform_latency(id, label, excess);
      else
        check_gap_latency(id, label);
    endtask

    static function automatic string gap_name(input int mode, input int blank);
      case (mode)
        GAP_NONE: return "lines back to back";
        GAP_RANDOM: return "random gaps";
        GAP_BLANKING: return $sformatf("line blanking %0d", blank);
        default: return "long gaps";
      endcase
    endfunction

    static task automatic add_frame(input int slot, input int mode, input int blank);
      sequence_slot[sequence_length] = slot;
      sequence_mode[sequence_length] = mode;
      sequence_blank[sequence_length] = blank;
      sequence_length++;
    endtask

    // Sends the frames of the sequence, each right after the pix_out_eof of the one before
    // unless the table must change between them. The next register set is committed while
    // a frame runs, after its pix_in_sof.
    static task automatic run_sequence(input string label);
      int id;
      int previous_id;
      int next_id;
      int count;
      string frame_label;
      string previous_label;
      read_frame_count(count);
      for (int i = sequence_length - 1; i >= 0; i--)
        table_load(sequence_slot[i]);
      commit_case(sequence_slot[0]);
      previous_id = -1;
      for (int i = 0; i < sequence_length; i++) begin
        if (!table_matches(sequence_slot[i]))
          table_load(sequence_slot[i]);
        blanking_cycles = sequence_blank[i];
        frame_label = $sformatf("%s frame %0d (%s)", label, i,
                                gap_name(sequence_mode[i], sequence_blank[i]));
        next_id = frame_serial;
        fork
          begin
            send_frame(sequence_slot[i], sequence_mode[i], 1'b0, -1, 3'b000, -1, 1'b1, id);

            // load the table of the next frame during the flush, which reads no table point
            fork
              wait_output_eof(id);
              if (i + 1 < sequence_length && !table_matches(sequence_slot[i + 1])) begin
                wait_cycles(8);
                note($sformatf("%s: table of the next frame written during the flush", frame_label));
                table_load(sequence_slot[i + 1]);
              end
            join
          end
          begin
            logic [31:0] status;
            int now;
            wait_sof_driven(next_id);

            // check the frame before while this one runs
            if (previous_id >= 0) begin
              note($sformatf("%s: pix_in_sof %0d cycles after the pix_out_eof of the frame before",
                             frame_label,
                             record_sof_cycle[next_id % RECORDS] - record_last_out_cycle[previous_id % RECORDS]));
              check_frame(previous_id, previous_label);
              check_latency(previous_id, previous_label);
            end

            // check the frame start and commit the set of the next frame
            read_frame_count(now);
            if (now != count + i + 1)
              fail($sformatf("%s: FRAME_COUNT %0d, expected %0d", frame_label, now, count + i + 1));
            check_active_case(sequence_slot[i], frame_label);
            read_status(status);
            if (status[COMMIT_PENDING])
              fail($sformatf("%s: COMMIT_PENDING still set after the frame start", frame_label));
            if (i + 1 < sequence_length) begin
              commit_case(sequence_slot[i + 1]);
              read_status(status);
              if (!status[COMMIT_PENDING])
                fail($sformatf("%s: COMMIT_PENDING clear after a commit during the frame", frame_label));
            end
          end
        join
        previous_id = id;
        previous_label = frame_label;
      end
      check_frame(previous_id, previous_label);
      check_latency(previous_id, previous_label);
      check_errors(32'h0, label);
    endtask

    static task automatic start_block();
      longint release_cycle;
      reset_checks_armed = 1'b1;
      reset_pulse(RESET_CYCLES, release_cycle);
      wait_cycles(4);
      note("reset released");
    endtask

    static task automatic enable_frames();
      reg_write(ADDR_CONTROL, 32'h1);
    endtask

    static task automatic test_workload();
      int slot;
      int first_frame;
      int second_frame;
      int excess;
      int index;
      longint span;
      load_case("workload", slot);
      table_load(slot);
      commit_case(slot);
      enable_frames();

      // run two frames, the second right after pix_out_eof of the first
      note("workload: first frame, lines back to back");
      send_frame(slot, GAP_NONE, 1'b0, -1, 3'b000, -1, 1'b1, first_frame);
      wait_output_eof(first_frame);
      note("workload: second frame from the cycle after pix_out_eof");
      send_frame(slot, GAP_NONE, 1'b0, -1, 3'b000, -1, 1'b1, second_frame);
      check_frame(first_frame, "workload frame 0");
      wait_output_eof(second_frame);
      check_frame(second_frame, "workload frame 1");

      // report throughput and latency of the first frame
      check_uniform_latency(first_frame, "workload frame 0", excess);
      check_uniform_latency(second_frame, "workload frame 1", excess);
      index = first_frame % RECORDS;
      span = record_out_cycle[index][case_beats[slot] - 1] - record_out_cycle[index][0] + 1;
      note($sformatf("workload: %0d output beats in %0d cycles", case_beats[slot], span));
      if (span != case_beats[slot])
        fail($sformatf("workload: output beats spread over %0d cycles, expected one beat per cycle",
                       span));
      check_register(ADDR_FRAME_COUNT, 32'd2, "workload FRAME_COUNT");
      check_errors(32'h0, "workload");
      check_register(ADDR_STATUS, 32'h0, "workload STATUS at the end");
      $display("FIGURE pixels_per_kcycle %0d", (2 * case_beats[slot] * 1000) / span);
      $display("FIGURE latency_excess_cycles %0d", reference_excess);
    endtask

    static task automatic test_frames();
      int small_slot;
      int medium_slot;
      int flat_slot;
      int extremes_slot;
      int limits_slot;
      load_case("small", small_slot);
      load_case("medium", medium_slot);
      load_case("flat", flat_slot);
      load_case("extremes", extremes_slot);
      load_case("limits", limits_slot);
      enable_frames();
      sequence_length = 0;
      add_frame(small_slot, GAP_NONE, 0);
      add_frame(medium_slot, GAP_RANDOM, 0);
      add_frame(flat_slot, GAP_BLANKING, 20);
      add_frame(extremes_slot, GAP_LONG, 0);
      add_frame(limits_slot, GAP_BLANKING, 5);
      add_frame(medium_slot, GAP_NONE, 0);
      add_frame(small_slot, GAP_BLANKING, 40);
      add_frame(flat_slot, GAP_RANDOM, 0);
      run_sequence("frames");
    endtask

    static task automatic test_edges();
      int wide_slot;
      int edge_tail_slot;
      int borders_slot;
      int small_slot;
      load_case("wide", wide_slot);
      load_case("edge_tail", edge_tail_slot);
      load_case("borders", borders_slot);
      load_case("small", small_slot);
      enable_frames();
      sequence_length = 0;
      add_frame(wide_slot, GAP_NONE, 0);
      add_frame(edge_tail_slot, GAP_LONG, 0);
      add_frame(wide_slot, GAP_BLANKING, 7);
      add_frame(borders_slot, GAP_BLANKING, 11);
      add_frame(small_slot, GAP_NONE, 0);
      add_frame(edge_tail_slot, GAP_NONE, 0);
      run_sequence("edges");
    endtask

    static task automatic test_gaps();
      int small_slot;
      int medium_slot;
      int ties_slot;
      int borders_slot;
      load_case("small", small_slot);
      load_case("medium", medium_slot);
      load_case("ties", ties_slot);
      load_case("borders", borders_slot);
      enable_frames();
      sequence_length = 0;
      add_frame(small_slot, GAP_NONE, 0);
      add_frame(small_slot, GAP_RANDOM, 0);
      add_frame(medium_slot, GAP_RANDOM, 0);
      add_frame(medium_slot, GAP_LONG, 0);
      add_frame(small_slot, GAP_LONG, 0);
      add_frame(ties_slot, GAP_RANDOM, 0);
      add_frame(borders_slot, GAP_RANDOM, 0);
      add_frame(medium_slot, GAP_RANDOM, 0);
      run_sequence("gaps");
    endtask

    static task automatic test_registers();
      string name;
      logic [11:0] address;
      int kind;
      logic [31:0] mask;
      logic [31:0] reset_value;
      logic [31:0] shadow [REGISTER_COUNT];
      logic [31:0] data;
      logic [31:0] value;
      logic [3:0] strobe;
      transfer_t result;
      int small_slot;
      int id;
      int unmapped;

      check_reset_values("after reset");
      for (int i = 0; i < REGISTER_COUNT; i++)
        register_info(i, name, address, kind, mask, shadow[i]);

      // read the write-only registers
      transfer(TRANSFER_READ, 12'h0, 32'h0, 4'h0, ADDR_COMMIT, result);
      if (result.rresp != OKAY)
        fail($sformatf("read of COMMIT returned %s", response_name(result.rresp)));
      transfer(TRANSFER_READ, 12'h0, 32'h0, 4'h0, ADDR_TABLE_COMMAND, result);
      if (result.rresp != OKAY)
        fail($sformatf("read of TABLE_COMMAND returned %s", response_name(result.rresp)));

      // write every RW register byte by byte
      for (int pass = 0; pass < 8; pass++) begin
        for (int i = 0; i < REGISTER_COUNT; i++) begin
          register_info(i, name, address, kind, mask, reset_value);
          if (kind != KIND_RW)
            continue;
          value = random_word();
          strobe = pass == 0 ? 4'hF : pass == 1 ? 4'h0 : 4'(random_word());
          reg_write_expect(address, value, strobe, OKAY, name);
          for (int b = 0; b < 4; b++)
            if (strobe[b])
              shadow[i][8 * b +: 8] = value[8 * b +: 8] & mask[8 * b +: 8];
          check_register(address, shadow[i], $sformatf("%s after a write with strobes %04b", name, strobe));
        end
      end
      note("every RW register takes byte-strobed writes and reads back");

      // write the read-only registers
      for (int i = 0; i < REGISTER_COUNT; i++) begin
        register_info(i, name, address, kind, mask, reset_value);
        if (kind != KIND_RO)
          continue;
        reg_write_expect(address, random_word(), 4'hF, OKAY, $sformatf("write to read-only %s", name));
        check_register(address, shadow[i], $sformatf("%s after a write to it", name));
      end
      note("writes to read-only registers are ignored with OKAY");

      // access bits 1:0 of the address are ignored
      for (int low = 1; low < 4; low++) begin
        check_register(ADDR_ID + 12'(low), ID_VALUE, $sformatf("ID at offset %0d", low));
        value = random_word() & 32'h1FF;
        reg_write(ADDR_TABLE_POINT + 12'(low), value);
        shadow[11] = value;
        check_register(ADDR_TABLE_POINT, value, $sformatf("TABLE_POINT written at offset %0d", low));
      end

      // the unmapped addresses
      table_write(7, {random_word(), random_word(), random_word(), random_word()});
      reg_write(ADDR_TABLE_POINT, 32'd7);
      shadow[11] = 32'd7;
      for (int i = 12; i < 16; i++) begin
        register_info(i, name, address, kind, mask, reset_value);
        reg_read(address, shadow[i]);
      end
      unmapped = 0;
      for (int word = 0; word < 1024; word++) begin
        address = 12'(4 * word);
        if (address_mapped(address))
          continue;
        unmapped++;
        transfer(TRANSFER_READ, 12'h0, 32'h0, 4'h0, address, result);
        if (result.rresp != SLVERR || result.rdata != 32'h0)
          fail($sformatf("read of unmapped 0x%03h returned %s with 0x%08h", address,
                         response_name(result.rresp), result.rdata));
        write_response(address, 32'hFFFF_FFFF, 4'hF, result);
        if (result.bresp != SLVERR)
          fail($sformatf("write to unmapped 0x%03h returned %s", address, response_name(result.bresp)));
      end
      for (int i = 0; i < REGISTER_COUNT; i++) begin
        register_info(i, name, address, kind, mask, reset_value);
        check_register(address, shadow[i], $sformatf("%s after writes to unmapped addresses", name));
      end
      table_check(7, "table point after writes to unmapped addresses");
      for (int i = 12; i < 16; i++)
        shadow[i] = table_shadow[7][32 * (i - 12) +: 32];
      note($sformatf("%0d unmapped addresses return SLVERR and change nothing", unmapped));

      // write and read presented in the same cycle
      for (int i = 0; i < REGISTER_COUNT; i++) begin
        register_info(i, name, address, kind, mask, reset_value);
        if (kind != KIND_RW)
          continue;
        value = random_word();
        transfer(TRANSFER_WRITE_READ, address, value, 4'hF, address, result);
        shadow[i] = value & mask;
        if (result.bresp != OKAY || result.rresp != OKAY || result.rdata != shadow[i])
          fail($sformatf("%s: write and read in one cycle returned %s/%s with 0x%08h, expected 0x%08h",
                         name, response_name(result.bresp), response_name(result.rresp),
                         result.rdata, shadow[i]));
      end
      transfer(TRANSFER_WRITE_READ, 12'h018, 32'h1, 4'hF, ADDR_ID, result);
      if (result.bresp != SLVERR || result.rresp != OKAY || result.rdata != ID_VALUE)
        fail("unmapped write with a read of ID in one cycle answered wrongly");
      transfer(TRANSFER_WRITE_READ, ADDR_TABLE_POINT, 32'h155, 4'hF, 12'h018, result);
      shadow[11] = 32'h155;
      if (result.bresp != OKAY || result.rresp != SLVERR || result.rdata != 32'h0)
        fail("write with an unmapped read in one cycle answered wrongly");
      note("a write and a read in one cycle: the read returns the written value");

      // responses held while bready and rready stay low
      master_ready_delay = 4;
      for (int i = 0; i < 24; i++) begin
        register_info(i % REGISTER_COUNT, name, address, kind, mask, reset_value);
        if (kind == KIND_RW) begin
          value = random_word();
          shadow[i % REGISTER_COUNT] = value & mask;
          reg_write(address, value);
        end
        check_register(address, shadow[i % REGISTER_COUNT], $sformatf("%s with response back-pressure", name));
      end
      master_ready_delay = 0;
      note("responses wait for bready and rready");

      // each RW register keeps its value over writes and reads of the others
      for (int i = 0; i < REGISTER_COUNT; i++) begin
        register_info(i, name, address, kind, mask, reset_value);
        if (kind != KIND_RW)
          continue;
        for (int j = 0; j < REGISTER_COUNT; j++) begin
          string other_name;
          logic [11:0] other_address;
          int other_kind;
          logic [31:0] other_mask;
          register_info(j, other_name, other_address, other_kind, other_mask, reset_value);
          if (j == i || other_kind != KIND_RW)
            continue;
          value = random_word();
          reg_write(address, value);
          shadow[i] = value & mask;
          reg_write(other_address, ~value);
          shadow[j] = ~value & other_mask;
          for (int k = 0; k < 3; k++) begin
            check_register(address, shadow[i], $sformatf("%s, read %0d after a write to %s", name,
                                                         k, other_name));
            check_register(other_address, shadow[j], $sformatf("%s after its write", other_name));
          end
        end
      end
      note("every RW register keeps its value over writes and reads of the others");

      // sticky errors and write-one-to-clear
      load_case("small", small_slot);
      reg_write(ADDR_CONTROL, 32'h1);
      table_load(small_slot);
      commit_case(small_slot);
      @(negedge clk);
      put_beat(1'b0, 1'b0, 1'b0, 48'h0);
      wait_cycles(4);
      check_errors(ERROR_MARKER, "beat without pix_in_sof outside a frame");
      send_frame(small_slot, GAP_NONE, 1'b0, -1, 3'b000, -1, 1'b1, id);
      wait_cycles(8);
      put_beat(1'b0, 1'b0, 1'b0, 48'h0);
      read_status(data);
      if (data != 32'h4)
        fail($sformatf("STATUS 0x%08h during the frame flush, expected FLUSH_ACTIVE alone", data));
      wait_output_eof(id);
      check_frame(id, "registers frame");
      wait_cycles(2);
      check_register(ADDR_STATUS, 32'h0, "STATUS after the frame");
      check_errors(ERROR_MARKER | ERROR_FLUSH_INPUT, "beat during the frame flush");
      reg_write_expect(ADDR_ERROR, 32'h3, 4'h0, OKAY, "ERROR without strobes");
      check_errors(32'h3, "after a write without strobes");
      reg_write(ADDR_ERROR, 32'h2);
      check_errors(ERROR_MARKER, "after writing 1 to FLUSH_INPUT");
      reg_write(ADDR_ERROR, 32'hFFFF_FFFC);
      check_errors(ERROR_MARKER, "after writing 0 to both bits");
      reg_write(ADDR_ERROR, 32'h1);
      check_errors(32'h0, "after writing 1 to MARKER");
      check_register(ADDR_FRAME_COUNT, 32'h1, "FRAME_COUNT after one frame");
      note("ERROR bits are sticky and clear on a written 1");
      held_responses(small_slot);
      check_register(ADDR_FRAME_COUNT, 32'd4, "FRAME_COUNT after four frames");
      check_errors(32'h0, "registers");
    endtask

    // Holds bready or rready low while the register behind the response changes: the
    // response must keep the value that it showed first.
    static task automatic held_responses(input int slot);
      int next_id;
      int id;
      int index;
      int count;
      int beats;
      logic [31:0] data;
      transfer_t result;
      longint event_cycle;
      beats = case_beats[slot];

      // FRAME_COUNT over a frame start, STATUS over its last beat and its pix_out_eof
      read_frame_count(count);
      next_id = frame_serial;
      index = next_id % RECORDS;
      fork
        begin
          wait_held_response();
          send_frame(slot, GAP_NONE, 1'b0, -1, 3'b000, -1, 1'b1, id);
          wait_output_eof(id);
        end
        begin
          transfer_held(TRANSFER_READ, 12'h0, 32'h0, 4'h0, ADDR_FRAME_COUNT, 24, result);
          check_held(TRANSFER_READ, result, record_sof_cycle[index], count,
                     "FRAME_COUNT read held over a frame start");
          wait_until(record_sof_cycle[index] + beats - 24);
          transfer_held(TRANSFER_READ, 12'h0, 32'h0, 4'h0, ADDR_STATUS, 32, result);
          check_held(TRANSFER_READ, result, record_sof_cycle[index] + beats - 1, 32'h2,
                     "STATUS read held over the pix_in_eof beat");
          wait_until(record_sof_cycle[index] + beats + 30);
          transfer_held(TRANSFER_READ, 12'h0, 32'h0, 4'h0, ADDR_STATUS, 96, result);
          wait_frame_done(next_id);
          check_held(TRANSFER_READ, result, record_last_out_cycle[index], 32'h4,
                     "STATUS read held over pix_out_eof");
        end
      join
      check_frame(id, "frame under held reads");
      check_register(ADDR_FRAME_COUNT, count + 1, "FRAME_COUNT after the held read");
      check_register(ADDR_STATUS, 32'h0, "STATUS after the held reads");

      // ERROR over a marker error
      check_errors(32'h0, "before the held read");
      fork
        transfer_held(TRANSFER_READ, 12'h0, 32'h0, 4'h0, ADDR_ERROR, 24, result);
        begin
          wait_held_response();
          @(negedge clk);
          put_beat(1'b0, 1'b0, 1'b0, {random_word(), random_word()});
          event_cycle = cycle;
        end
      join
      check_held(TRANSFER_READ, result, event_cycle, 32'h0, "ERROR read held over a marker error");
      check_errors(ERROR_MARKER, "beat without pix_in_sof under a held read");
      clear_errors();

      // a commit's OKAY over the frame start that takes it
      next_id = frame_serial;
      fork
        transfer_held(TRANSFER_WRITE, ADDR_COMMIT, 32'h1, 4'hF, 12'h0, 24, result);
        begin
          wait_held_response();
          send_frame(slot, GAP_NONE, 1'b0, -1, 3'b000, -1, 1'b1, id);
        end
      join
      check_held(TRANSFER_WRITE, result, record_sof_cycle[next_id % RECORDS], 32'(OKAY),
                 "commit response held over a frame start");
      read_status(data);
      if (data[COMMIT_PENDING])
        fail("COMMIT_PENDING set after a frame start that followed the commit's response");
      wait_output_eof(id);
      check_frame(id, "frame that took a held commit");

      // a refused table command's SLVERR over the end of the frame
      next_id = frame_serial;
      index = next_id % RECORDS;
      fork
        begin
          send_frame(slot, GAP_NONE, 1'b0, -1, 3'b000, -1, 1'b1, id);
          wait_output_eof(id);
        end
        begin
          wait_sof_driven(next_id);
          wait_until(record_sof_cycle[index] + beats - 48);
          transfer_held(TRANSFER_WRITE, ADDR_TABLE_COMMAND, COMMAND_READ, 4'hF, 12'h0, 48, result);
          check_held(TRANSFER_WRITE, result, record_sof_cycle[index] + beats - 1, 32'(SLVERR),
                     "refused table command response held over the pix_in_eof beat");
        end
      join
      check_frame(id, "frame under a held table command");
      note("held responses keep their value while the registers change");
    endtask

    static task automatic test_table();
      int next_id;
      int medium_slot;
      int second_slot;
      int small_slot;
      int id;
      int point;
      int target;
      int count;
      logic [127:0] value;
      logic [127:0] other;
      logic [127:0] read_value;
      logic [31:0] data;
      transfer_t result;
      longint latest_refused;
      longint earliest_accepted;
      longint eof_cycle;
      longint relative;
      string outcome;
      load_case("medium", medium_slot);
      load_case("second_table", second_slot);
      load_case("small", small_slot);
      enable_frames();

      // write and read single points
      for (int i = 0; i < 16; i++) begin
        point = i < 2 ? i * 511 : random_range(0, 511);
        table_write(point, {random_word(), random_word(), random_word(), random_word()});
        table_check(point, "point read back");
      end
      note("single points write and read back");

      // a command executes once: later register writes are not overwritten or stored again
      point = 300;
      value = {random_word(), random_word(), random_word(), random_word()};
      other = ~value;
      table_write(point, value);
      table_write(point + 1, other);
      reg_write(ADDR_TABLE_POINT, point + 1);
      reg_write(ADDR_TABLE_DATA0, 32'h1234_5678);
      table_check(point, "point after a write and a new TABLE_POINT");
      table_check(point + 1, "next point after a write and a new TABLE_POINT");
      reg_write(ADDR_TABLE_POINT, point);
      reg_write_expect(ADDR_TABLE_COMMAND, COMMAND_READ, 4'hF, OKAY, "table read");
      reg_write(ADDR_TABLE_DATA0, 32'hCAFE_F00D);
      reg_write(ADDR_TABLE_POINT, point + 1);
      wait_cycles(6);
      check_register(ADDR_TABLE_DATA0, 32'hCAFE_F00D, "TABLE_DATA0 written after a table read");
      for (int i = 1; i < 4; i++)
        check_register(ADDR_TABLE_DATA0 + 12'(4 * i), value[32 * i +: 32], "TABLE_DATA after a table read");
      note("a table command acts once");

      // both bits, neither bit and no strobes
      table_stage(point, other);
      reg_write_expect(ADDR_TABLE_COMMAND, 32'h3, 4'hF, SLVERR, "TABLE_COMMAND with both bits");
      reg_write_expect(ADDR_TABLE_COMMAND, 32'h0, 4'hF, OKAY, "TABLE_COMMAND with neither bit");
      reg_write_expect(ADDR_TABLE_COMMAND, 32'h100, 4'hF, OKAY, "TABLE_COMMAND with bits outside the command");
      reg_write_expect(ADDR_TABLE_COMMAND, COMMAND_WRITE, 4'h0, OKAY, "TABLE_COMMAND without strobes");
      for (int i = 0; i < 4; i++)
        check_register(ADDR_TABLE_DATA0 + 12'(4 * i), other[32 * i +: 32], "TABLE_DATA after refused commands");
      table_check(point, "point after refused and empty commands");
      reg_write(ADDR_TABLE_POINT, point + 1);
      reg_write_expect(ADDR_TABLE_COMMAND, 32'h3, 4'hF, SLVERR, "TABLE_COMMAND with both bits");
      for (int i = 0; i < 4; i++)
        check_register(ADDR_TABLE_DATA0 + 12'(4 * i), table_shadow[point][32 * i +: 32],
                       "TABLE_DATA after a refused command");
      note("both command bits give SLVERR and change nothing; neither bit does nothing");

      // overwrite every point with one table, then with another
      note("writing all 512 points of the medium table");
      for (int k = 0; k < TABLE_POINTS; k++)
        table_write(k, case_table[medium_slot][k]);
      commit_case(medium_slot);
      run_frame(medium_slot, GAP_NONE, "table medium", id);
      note("overwriting all 512 points with the second table");
      for (int k = 0; k < TABLE_POINTS; k++)
        table_write(k, case_table[second_slot][k]);
      count = 0;
      for (int k = 0; k < TABLE_POINTS; k++) begin
        table_read(k, read_value);
        if (read_value !== table_shadow[k]) begin
          count++;
          if (count <= 4)
            fail($sformatf("point %0d reads %032h after the overwrite, expected %032h", k,
                           read_value, table_shadow[k]));
        end
      end
      note($sformatf("all 512 points read back after the overwrite, %0d differ", count));
      commit_case(second_slot);
      run_frame(second_slot, GAP_NONE, "table second_table", id);

      // table commands during a frame
      blanking_cycles = 30;
      target = last_point(second_slot) - 1;
      value = ~table_shadow[target];
      next_id = frame_serial;
      fork
        send_frame(second_slot, GAP_BLANKING, 1'b0, -1, 3'b000, -1, 1'b1, id);
        begin
          wait_sof_driven(next_id);
          wait_cycles(4);
          table_stage(target, value);
          read_status(data);
          if (!data[FRAME_ACTIVE])
            fail("STATUS.FRAME_ACTIVE clear during a frame");
          reg_write_expect(ADDR_TABLE_COMMAND, COMMAND_WRITE, 4'hF, SLVERR, "table write during a frame");
          reg_write_expect(ADDR_TABLE_COMMAND, COMMAND_READ, 4'hF, SLVERR, "table read during a frame");
          for (int i = 0; i < 4; i++)
            check_register(ADDR_TABLE_DATA0 + 12'(4 * i), value[32 * i +: 32], "TABLE_DATA after a refused read");
        end
      join
      wait_output_eof(id);
      check_frame(id, "table frame with refused commands");
      table_check(target, "point after a refused write during a frame");
      note("table commands during a frame return SLVERR and change nothing");

      // table commands around the last beat of a frame
      table_load(small_slot);
      commit_case(small_slot);
      target = last_point(small_slot) - 1;
      latest_refused = -1000;
      earliest_accepted = 1000;
      for (int trial = 0; trial < 44; trial++) begin
        int delay;
        delay = trial / 2 - 8;
        value = ~case_table[small_slot][target];
        table_stage(target, value);
        align_phase(logic'(trial % 2));
        next_id = frame_serial;
        fork
          begin
            send_frame(small_slot, GAP_NONE, 1'b1, -1, 3'b000, -1, 1'b1, id);
            wait_output_eof(id);
          end
          begin
            wait_sof_driven(next_id);
            eof_cycle = record_sof_cycle[next_id % RECORDS] + case_beats[small_slot] - 1;
            wait_until(eof_cycle + delay);
            transfer(TRANSFER_WRITE_READ, ADDR_TABLE_COMMAND, COMMAND_WRITE, 4'hF, ADDR_STATUS, result);
          end
        join
        check_frame(id, $sformatf("table frame %0d around eof", trial));
        relative = result.aw_cycle - eof_cycle;
        outcome = $sformatf("table write accepted %0d cycles after the eof beat: %s, then STATUS 0x%01h",
                            relative, response_name(result.bresp), result.rdata[2:0]);
        note(outcome);
        if (relative <= 0 && result.bresp != SLVERR)
          fail($sformatf("%s, expected SLVERR while the frame is active", outcome));
        if (relative >= 12 && result.bresp != OKAY)
          fail($sformatf("%s, expected OKAY during the flush", outcome));
        if (relative >= 12 && relative < 2 * case_pairs[small_slot] && !result.rdata[FLUSH_ACTIVE])
          fail($sformatf("%s, expected FLUSH_ACTIVE", outcome));
        if (result.bresp == OKAY && result.rdata[FRAME_ACTIVE])
          fail($sformatf("%s, FRAME_ACTIVE set after an accepted table command", outcome));
        if (result.bresp == OKAY) begin
          table_shadow[target] = value;
          if (relative < earliest_accepted)
            earliest_accepted = relative;
        end
        else if (relative > latest_refused)
          latest_refused = relative;
        table_check(target, "point after a command around eof");
        if (result.bresp == OKAY)
          table_write(target, case_table[small_slot][target]);
      end
      if (latest_refused >= earliest_accepted)
        fail($sformatf("table commands refused up to %0d cycles after eof but accepted from %0d",
                       latest_refused, earliest_accepted));
      else
        note($sformatf("table commands refused up to %0d cycles after the eof beat, accepted from %0d on",
                       latest_refused, earliest_accepted));
    endtask

    static task automatic test_commit();
      int next_id;
      int small_slot;
      int medium_slot;
      int id;
      int count;
      int now;
      int shifted;
      int old_column;
      int new_column;
      int taken_count;
      int pending_count;
      int either_count;
      logic [31:0] status;
      logic [31:0] column;
      transfer_t result;
      bit taken;
      longint start;
      longint sof_cycle;
      longint first_handshake;
      longint first_response;
      string label;
      load_case("small", small_slot);
      load_case("medium", medium_slot);
      table_load(small_slot);
      table_load(medium_slot);
      enable_frames();

      // first frame takes the committed set
      commit_case(small_slot);
      check_register(ADDR_STATUS, 32'h1, "STATUS after a commit");
      check_active(0, 64, 4, "active set before the first frame");
      run_frame(small_slot, GAP_NONE, "commit first frame", id);
      check_active_case(small_slot, "after the first frame");
      check_register(ADDR_STATUS, 32'h0, "STATUS after the first frame");

      // a pending set waits for the frame start; staged writes and a commit during the frame
      blanking_cycles = 30;
      commit_case(medium_slot);
      check_active_case(small_slot, "after a commit, before the next frame");
      next_id = frame_serial;
      fork
        send_frame(medium_slot, GAP_BLANKING, 1'b0, -1, 3'b000, -1, 1'b1, id);
        begin
          wait_sof_driven(next_id);
          check_register(ADDR_STATUS, 32'h2, "STATUS after the frame start");
          check_active_case(medium_slot, "after the frame start");
          reg_write(ADDR_FIRST_COLUMN, 32'd2048);
          reg_write(ADDR_WIDTH, 32'd96);
          reg_write(ADDR_HEIGHT, 32'd6);
          reg_write(ADDR_DISPARITY_THRESHOLD, 32'd0);
          reg_write(ADDR_CONFIDENCE, 32'h400);
          reg_write(ADDR_FILTER, 32'h000B_0000);
          wait_cycles(20);
          commit_case(small_slot);
          check_register(ADDR_STATUS, 32'h3, "STATUS after a commit during a frame");
          check_active_case(medium_slot, "after a commit during a frame");
        end
      join
      wait_output_eof(id);
      check_frame(id, "commit frame with staged writes and a commit");

      // staged writes after a commit do not reach the committed set
      reg_write(ADDR_FIRST_COLUMN, 32'd1000);
      reg_write(ADDR_WIDTH, 32'd128);
      reg_write(ADDR_HEIGHT, 32'd8);
      reg_write(ADDR_FILTER, 32'h0009_0028);
      run_frame(small_slot, GAP_NONE, "commit frame after staged writes", id);
      check_active_case(small_slot, "staged writes after a commit");
      check_register(ADDR_WIDTH, 32'd128, "staged WIDTH reads back the staged value");
      check_register(ADDR_FIRST_COLUMN, 32'd1000, "staged FIRST_COLUMN reads back the staged value");

      // refused register sets
      commit_case(medium_slot);
      refuse_commit(ADDR_FIRST_COLUMN, 32'd1, "odd FIRST_COLUMN", small_slot);
      refuse_commit(ADDR_WIDTH, 32'd65, "odd WIDTH", small_slot);
      refuse_commit(ADDR_WIDTH, 32'd62, "WIDTH below 64", small_slot);
      refuse_commit(ADDR_WIDTH, 32'd0, "WIDTH 0", small_slot);
      refuse_commit(ADDR_WIDTH, 32'd514, "WIDTH above 512", small_slot);
      refuse_commit(ADDR_WIDTH, 32'd1022, "WIDTH 1022", small_slot);
      refuse_commit(ADDR_HEIGHT, 32'd5, "odd HEIGHT", small_slot);
      refuse_commit(ADDR_HEIGHT, 32'd2, "HEIGHT below 4", small_slot);
      refuse_commit(ADDR_HEIGHT, 32'd0, "HEIGHT 0", small_slot);
      refuse_commit(ADDR_HEIGHT, 32'd65535, "HEIGHT 65535", small_slot);
      refuse_commit(ADDR_FILTER, 32'h0011_0100, "BLEND 17", small_slot);
      refuse_commit(ADDR_FILTER, 32'h001F_0100, "BLEND 31", small_slot);
      reg_write(ADDR_WIDTH, 32'd512);
      refuse_commit(ADDR_FIRST_COLUMN, 32'd7682, "FIRST_COLUMN + WIDTH = 8194", small_slot);
      reg_write(ADDR_WIDTH, 32'd64);
      refuse_commit(ADDR_FIRST_COLUMN, 32'd8130, "FIRST_COLUMN + WIDTH = 8194", small_slot);
      check_register(ADDR_STATUS, 32'h1, "STATUS after refused commits");
      run_frame(medium_slot, GAP_NONE, "commit frame after refused commits", id);
      check_active_case(medium_slot, "after refused commits");
      check_register(ADDR_STATUS, 32'h0, "STATUS after that frame");
      note("refused register sets return SLVERR and leave the pending set");

      // legal limits
      accept_commit(7680, 512, 4, 32'h0010_0100, "FIRST_COLUMN + WIDTH = 8192");
      accept_commit(8128, 64, 65534, 32'h0010_FFFF, "HEIGHT 65534 at the last column");
      accept_commit(0, 64, 4, 32'h0010_0000, "smallest frame with BLEND 16");
      note("register sets at the limits are accepted");

      // commit around the frame start; small with FIRST_COLUMN moved by 2048 columns reads
      // a copy of its table points, so both sets give the same output
      shifted = case_first_column[small_slot] + 2048;
      for (int point = first_point(small_slot); point <= last_point(small_slot); point++)
        table_write(point + 128, table_shadow[point]);
      commit_case(small_slot);
      run_frame(small_slot, GAP_NONE, "commit set before the sweep", id);
      old_column = case_first_column[small_slot];
      reg_write(ADDR_FIRST_COLUMN, shifted);
      align_phase(1'b1);
      start = cycle;
      transfer(TRANSFER_WRITE, ADDR_COMMIT, 32'h1, 4'hF, 12'h0, result);
      if (result.bresp != OKAY)
        fail("commit of the moved column refused");
      first_handshake = result.aw_cycle - start;
      first_response = result.b_cycle - start;
      note($sformatf("a commit is accepted %0d cycles and answered %0d cycles after it is requested",
                     first_handshake, first_response));
      run_frame(small_slot, GAP_NONE, "commit frame with the moved column", id);
      check_register(ADDR_ACTIVE_FIRST_COLUMN, shifted, "moved column taken");
      old_column = shifted;
      taken_count = 0;
      pending_count = 0;
      either_count = 0;
      for (int offset = int'(first_handshake) - 3; offset <= int'(first_response) + 4; offset++) begin
        new_column = old_column == shifted ? case_first_column[small_slot] : shifted;
        reg_write(ADDR_FIRST_COLUMN, new_column);
        read_frame_count(count);
        align_phase(1'b1);
        start = cycle;
        fork
          begin
            if (offset < 0)
              wait_cycles(-offset);
            transfer(TRANSFER_WRITE, ADDR_COMMIT, 32'h1, 4'hF, 12'h0, result);
          end
          begin
            if (offset > 0)
              wait_cycles(offset);
            send_frame(small_slot, GAP_NONE, 1'b1, -1, 3'b000, -1, 1'b1, id);
          end
        join
        sof_cycle = record_sof_cycle[id % RECORDS];
        read_status(status);
        reg_read(ADDR_ACTIVE_FIRST_COLUMN, column);
        read_frame_count(now);
        taken = column == new_column;
        label = $sformatf("commit accepted %0d and answered %0d cycles from the sof (sof on phase %0d)",
                          result.aw_cycle - sof_cycle, result.b_cycle - sof_cycle,
                          record_sof_phase[id % RECORDS]);
        note($sformatf("%s: %s", label, taken ? "taken by this frame" : "pending for the next"));
        if (result.bresp != OKAY)
          fail($sformatf("%s: commit refused", label));
        if (column != new_column && column != old_column)
          fail($sformatf("%s: ACTIVE_FIRST_COLUMN %0d is neither set", label, column));
        if (status[COMMIT_PENDING] == taken)
          fail($sformatf("%s: COMMIT_PENDING %0d does not match ACTIVE_FIRST_COLUMN %0d", label,
                         status[COMMIT_PENDING], column));
        if (now != count + 1)
          fail($sformatf("%s: FRAME_COUNT went from %0d to %0d", label, count, now));
        if (sof_cycle <= result.aw_cycle && taken)
          fail($sformatf("%s: a commit accepted after the sof was taken by that frame", label));
        if (sof_cycle > result.b_cycle && !taken)
          fail($sformatf("%s: a commit answered before the sof was not taken by that frame", label));
        if (sof_cycle <= result.aw_cycle)
          pending_count++;
        else if (sof_cycle > result.b_cycle)
          taken_count++;
        else
          either_count++;
        wait_output_eof(id);
        check_frame(id, label);
        if (!taken) begin
          run_frame(small_slot, GAP_NONE, "commit frame after a pending commit", id);
          check_register(ADDR_ACTIVE_FIRST_COLUMN, new_column, "pending set taken by the next frame");
          check_register(ADDR_STATUS, 32'h0, "STATUS after the pending set was taken");
        end
        old_column = new_column;
      end
      if (pending_count == 0 || taken_count == 0 || either_count == 0)
        fail($sformatf("the sweep missed a case: %0d before, %0d between and %0d after the response",
                       pending_count, either_count, taken_count));
      else
        note($sformatf("sof before the commit in %0d trials, between handshake and response in %0d, after it in %0d",
                       pending_count, either_count, taken_count));
      check_errors(32'h0, "commit");
    endtask

    static task automatic refuse_commit(input logic [11:0] address, input logic [31:0] value,
                                 input string what, input int active_slot);
      logic [31:0] saved;
      reg_read(address, saved);
      reg_write(address, value);
      reg_write_expect(ADDR_COMMIT, 32'h1, 4'hF, SLVERR, $sformatf("commit with %s", what));
      check_register(ADDR_STATUS, 32'h1, $sformatf("STATUS after a refused commit with %s", what));
      check_active_case(active_slot, $sformatf("after a refused commit with %s", what));
      reg_write(address, saved);
    endtask

    static task automatic accept_commit(input int first_column, input int width, input int height,
                                 input logic [31:0] filter, input string what);
      reg_write(ADDR_FIRST_COLUMN, first_column);
      reg_write(ADDR_WIDTH, width);
      reg_write(ADDR_HEIGHT, height);
      reg_write(ADDR_FILTER, filter);
      reg_write_expect(ADDR_COMMIT, 32'h1, 4'hF, OKAY, $sformatf("commit with %s", what));
    endtask

    // Reads STATUS back to back from the pix_in_eof beat of a frame to a few cycles after
    // its pix_out_eof. A read returns the level of a cycle from the one in which it is
    // presented to the one in which its data is valid.
    static task automatic watch_flush(input int id, input int delay, input string label);
      int index;
      int during;
      int after;
      longint eof_cycle;
      longint out_eof_cycle;
      longint deadline;
      longint presented [$];
      longint answered [$];
      logic [31:0] values [$];
      transfer_t result;
      index = id % RECORDS;
      eof_cycle = record_last_in_cycle[index];
      deadline = eof_cycle + 3 * record_longest_period[index] + 400;
      wait_cycles(delay);
      while ((!record_done[index] || cycle < record_last_out_cycle[index] + 12) && cycle < deadline) begin
        transfer(TRANSFER_READ, 12'h0, 32'h0, 4'h0, ADDR_STATUS, result);
        presented.push_back(result.request_cycle + 1);
        answered.push_back(result.r_cycle);
        values.push_back(result.rdata);
      end
      if (!record_done[index]) begin
        fail($sformatf("%s: STATUS not judged, the flush sent no pix_out_eof", label));
        return;
      end
      out_eof_cycle = record_last_out_cycle[index];
      during = 0;
      after = 0;
      foreach (values[i]) begin
        if (presented[i] >= eof_cycle + 3 && answered[i] <= out_eof_cycle) begin
          during++;
          if (!values[i][FLUSH_ACTIVE])
            fail($sformatf("%s: STATUS 0x%01h read in cycles %0d to %0d, during the flush from %0d to pix_out_eof in %0d",
                           label, values[i][2:0], presented[i], answered[i], eof_cycle, out_eof_cycle));
          if (presented[i] >= eof_cycle + 12 && values[i][FRAME_ACTIVE])
            fail($sformatf("%s: FRAME_ACTIVE read in cycles %0d to %0d, during the flush", label,
                           presented[i], answered[i]));
        end
        else if (presented[i] > out_eof_cycle) begin
          after++;
          if (values[i][FLUSH_ACTIVE])
            fail($sformatf("%s: FLUSH_ACTIVE read in cycles %0d to %0d, after pix_out_eof in %0d",
                           label, presented[i], answered[i], out_eof_cycle));
        end
      end
      note($sformatf("%s: %0d reads of STATUS in the flush and %0d after it, answered up to %0d cycles before pix_out_eof and presented from %0d cycles after it",
                     label, during, after, out_eof_cycle - last_answer_before(answered, out_eof_cycle),
                     first_presented_after(presented, out_eof_cycle) - out_eof_cycle));
      if (during < 4 || after == 0)
        fail($sformatf("%s: too few reads around the flush", label));
    endtask

    static function automatic longint last_answer_before(input longint answered [$], input longint limit);
      longint latest;
      latest = -1;
      foreach (answered[i])
        if (answered[i] <= limit && answered[i] > latest)
          latest = answered[i];
      return latest;
    endfunction

    static function automatic longint first_presented_after(input longint presented [$], input longint limit);
      longint earliest;
      earliest = limit + (1 << 30);
      foreach (presented[i])
        if (presented[i] > limit && presented[i] < earliest)
          earliest = presented[i];
      return earliest;
    endfunction

    // Sends a frame with one marker error on the given reg_clk phase, checks that the
    // output stops and MARKER is set, and then sends a good frame.
    static task automatic marker_case(input int slot, input string what, input int bad_beat,
                               input logic [2:0] flip, input int limit, input logic phase);
      int id;
      int count;
      int index;
      longint error_cycle;
      string label;
      read_frame_count(count);
      align_phase(phase ^ logic'(bad_beat % 2));
      send_frame(slot, GAP_NONE, 1'b1, bad_beat, flip, limit, 1'b1, id);
      index = id % RECORDS;
      error_cycle = record_error_cycle[index];
      label = $sformatf("%s on phase %0d", what, record_error_phase[index]);
      if (record_error_phase[index] != phase)
        fail($sformatf("%s: bench placed the error on the wrong phase", label));
      abandon_frame(id, error_cycle + 2);
      wait_until(error_cycle + 3 * case_pairs[slot] + 60);
      note($sformatf("%s: error beat in cycle %0d, %0d output beats, the last in cycle %0d", label,
                     error_cycle, record_out_count[index], record_last_out_cycle[index]));
      check_errors(ERROR_MARKER, label);
      check_register(ADDR_STATUS, 32'h0, $sformatf("%s: STATUS", label));
      check_register(ADDR_FRAME_COUNT, count + 1, $sformatf("%s: FRAME_COUNT", label));
      clear_errors();
      run_frame(slot, GAP_NONE, $sformatf("frame after %s", label), id);
    endtask

    static task automatic test_errors();
      int next_id;
      int small_slot;
      int first_frame;
      int second_frame;
      int id;
      int count;
      int pairs;
      int beats;
      logic [127:0] value;
      transfer_t result;
      load_case("small", small_slot);
      pairs = case_pairs[small_slot];
      beats = case_beats[small_slot];
      table_load(small_slot);
      commit_case(small_slot);
      enable_frames();
      run_frame(small_slot, GAP_NONE, "errors first frame", id);

      // marker errors on both phases
      for (int phase = 0; phase < 2; phase++) begin
        marker_case(small_slot, "missing eol", 3 * pairs - 1, 3'b010, 3 * pairs, phase);
        marker_case(small_slot, "missing eol, rest of the frame sent", 3 * pairs - 1, 3'b010, -1, phase);
        marker_case(small_slot, "eol early", 2 * pairs + 5, 3'b010, 2 * pairs + 6, phase);
        marker_case(small_slot, "eof at the end of row 1", 2 * pairs - 1, 3'b001, 2 * pairs, phase);
        marker_case(small_slot, "eof inside the last row", beats - 3, 3'b001, beats - 2, phase);
        marker_case(small_slot, "eof missing", beats - 1, 3'b001, -1, phase);

        // sof inside a frame starts a new one
        read_frame_count(count);
        align_phase(phase ^ logic'((3 * pairs + 10) % 2));
        send_frame(small_slot, GAP_NONE, 1'b1, -1, 3'b000, 3 * pairs + 10, 1'b1, first_frame);
        next_id = frame_serial;
        fork
          send_frame(small_slot, GAP_NONE, 1'b0, -1, 3'b000, -1, 1'b1, second_frame);
          begin
            wait_sof_driven(next_id);
            abandon_frame(first_frame, record_sof_cycle[next_id % RECORDS] + 2);
          end
        join
        if (record_sof_phase[second_frame % RECORDS] != phase)
          fail("bench placed the resynchronising sof on the wrong phase");
        wait_output_eof(second_frame);
        check_frame(second_frame, $sformatf("frame started by a sof inside a frame, phase %0d", phase));
        check_errors(ERROR_MARKER, "sof inside a frame");
        check_register(ADDR_FRAME_COUNT, count + 2, "FRAME_COUNT after a sof inside a frame");
        clear_errors();

        // beat without sof outside a frame
        read_frame_count(count);
        align_phase(phase);
        put_beat(1'b0, random_word() % 2 == 0, 1'b0, {random_word(), random_word()});
        wait_cycles(3 * pairs);
        check_errors(ERROR_MARKER, $sformatf("beat without sof outside a frame, phase %0d", phase));
        check_register(ADDR_FRAME_COUNT, count, "FRAME_COUNT after a beat without sof");
        clear_errors();
      end

      // input while ENABLE is 0
      read_frame_count(count);
      reg_write(ADDR_CONTROL, 32'h0);
      send_frame(small_slot, GAP_NONE, 1'b0, -1, 3'b000, -1, 1'b0, id);
      for (int i = 0; i < 8; i++) begin
        @(negedge clk);
        put_beat(random_word() % 2 == 0, random_word() % 2 == 0, random_word() % 2 == 0,
                 {random_word(), random_word()});
      end
      wait_cycles(3 * pairs + 60);
      check_errors(32'h0, "input while ENABLE is 0");
      check_register(ADDR_FRAME_COUNT, count, "FRAME_COUNT after input while ENABLE is 0");
      check_register(ADDR_STATUS, 32'h0, "STATUS after input while ENABLE is 0");
      enable_frames();
      note("input while ENABLE is 0 is ignored without an error");

      // sof during the flush, then the first sof after it
      read_frame_count(count);
      send_frame(small_slot, GAP_NONE, 1'b0, -1, 3'b000, -1, 1'b1, first_frame);
      wait_cycles(10);
      send_frame(small_slot, GAP_NONE, 1'b0, -1, 3'b000, 4, 1'b0, id);
      wait_output_eof(first_frame);
      run_frame(small_slot, GAP_NONE, "frame right after a flush with a sof in it", second_frame);
      check_frame(first_frame, "frame with a sof during its flush");
      check_errors(ERROR_FLUSH_INPUT, "sof during the flush");
      check_register(ADDR_FRAME_COUNT, count + 2, "FRAME_COUNT after a sof during the flush");
      clear_errors();

      // beat in the first flush cycle
      send_frame(small_slot, GAP_NONE, 1'b0, -1, 3'b000, -1, 1'b1, first_frame);
      @(negedge clk);
      put_beat(1'b0, 1'b0, 1'b0, 48'h0);
      wait_output_eof(first_frame);
      check_frame(first_frame, "frame with a beat in the first flush cycle");
      wait_cycles(2);
      check_errors(ERROR_FLUSH_INPUT, "beat in the first flush cycle");
      clear_errors();

      // sof in the pix_out_eof cycle is dropped, the sof one cycle later starts a frame
      read_frame_count(count);
      send_frame(small_slot, GAP_NONE, 1'b0, -1, 3'b000, -1, 1'b1, first_frame);
      wait_output_eof(first_frame);
      put_beat(1'b1, 1'b0, 1'b0, case_input[small_slot][0]);
      send_frame(small_slot, GAP_NONE, 1'b0, -1, 3'b000, -1, 1'b1, second_frame);
      check_frame(first_frame, "frame with a sof in its pix_out_eof cycle");
      wait_output_eof(second_frame);
      check_frame(second_frame, "frame from the cycle after pix_out_eof");
      check_errors(ERROR_FLUSH_INPUT, "sof in the pix_out_eof cycle");
      check_register(ADDR_FRAME_COUNT, count + 2, "FRAME_COUNT after a sof in the pix_out_eof cycle");
      clear_errors();

      // line blanking longer than the padding: input between the rows of the flush
      for (int trial = 0; trial < 8; trial++) begin
        int place;
        longint first_flush_row;
        longint period;
        string label;
        place = trial % 4;
        blanking_cycles = trial < 4 ? 60 : 100;
        case (place)
          0: label = "sof before the first flush row";
          1: label = "beat without sof before the second flush row";
          2: label = "sof before the second flush row";
          default: label = "sof in the pix_out_eof cycle";
        endcase
        label = $sformatf("%s, line blanking %0d", label, blanking_cycles);
        read_frame_count(count);
        align_phase(logic'(trial % 2));
        send_frame(small_slot, GAP_BLANKING, 1'b1, -1, 3'b000, -1, 1'b1, first_frame);
        period = record_in_cycle[first_frame % RECORDS][beats - pairs]
               - record_in_cycle[first_frame % RECORDS][beats - 2 * pairs];
        first_flush_row = record_in_cycle[first_frame % RECORDS][beats - pairs] + period;
        fork
          watch_flush(first_frame, 2 * (trial % 5), label);
          begin
            if (place == 0)
              wait_until(first_flush_row - 4);
            else if (place < 3)
              wait_until(first_flush_row + period - 4);
            else
              wait_output_eof(first_frame);
            put_beat(place != 1, place == 1, 1'b0, case_input[small_slot][place == 1 ? 1 : 0]);
            if (place == 3)
              send_frame(small_slot, GAP_NONE, 1'b0, -1, 3'b000, -1, 1'b1, second_frame);
            else
              wait_output_eof(first_frame);
          end
        join
        check_frame(first_frame, $sformatf("frame with a %s", label));
        check_errors(ERROR_FLUSH_INPUT, label);
        if (place == 3) begin
          wait_output_eof(second_frame);
          check_frame(second_frame, "frame from the cycle after pix_out_eof of a blanked frame");
        end
        check_register(ADDR_FRAME_COUNT, count + (place == 3 ? 2 : 1), $sformatf("FRAME_COUNT after a %s", label));
        clear_errors();
      end

      // beats without sof after a flush with dropped input
      send_frame(small_slot, GAP_NONE, 1'b0, -1, 3'b000, -1, 1'b1, first_frame);
      wait_cycles(5);
      put_beat(1'b1, 1'b0, 1'b0, case_input[small_slot][0]);
      wait_output_eof(first_frame);
      check_frame(first_frame, "frame with a sof in its flush");
      wait_cycles(3);
      send_frame(small_slot, GAP_NONE, 1'b0, 0, 3'b100, -1, 1'b0, id);
      wait_cycles(3 * pairs + 60);
      check_errors(ERROR_MARKER | ERROR_FLUSH_INPUT, "frame without sof after a flush");
      clear_errors();
      run_frame(small_slot, GAP_NONE, "frame after input ignored", id);

      // truncated frame, then a table command
      value = {random_word(), random_word(), random_word(), random_word()};
      table_stage(400, value);
      send_frame(small_slot, GAP_NONE, 1'b0, 2 * pairs - 1, 3'b001, 2 * pairs, 1'b1, id);
      abandon_frame(id, record_error_cycle[id % RECORDS] + 2);
      wait_until(record_error_cycle[id % RECORDS] + 4);
      transfer(TRANSFER_WRITE_READ, ADDR_TABLE_COMMAND, COMMAND_WRITE, 4'hF, ADDR_STATUS, result);
      note($sformatf("table write %0d cycles after the early eof: %s, STATUS 0x%01h",
                     result.aw_cycle - record_error_cycle[id % RECORDS],
                     response_name(result.bresp), result.rdata[2:0]));
      if (result.bresp != OKAY)
        fail("table write after a truncated frame refused");
      else begin
        table_shadow[400] = value;
        table_known[400] = 1'b1;
      end
      if (result.rdata[2:1] != 2'b00)
        fail("frame or flush active after a truncated frame");
      table_check(400, "point written after a truncated frame");
      check_errors(ERROR_MARKER, "truncated frame");
      clear_errors();
      run_frame(small_slot, GAP_NONE, "frame after a truncated frame", id);

      // ENABLE cleared during a frame
      value = {random_word(), random_word(), random_word(), random_word()};
      table_stage(401, value);
      read_frame_count(count);
      next_id = frame_serial;
      fork
        send_frame(small_slot, GAP_NONE, 1'b0, -1, 3'b000, -1, 1'b1, id);
        begin
          wait_sof_driven(next_id);
          wait_cycles(3 * pairs);
          write_response(ADDR_CONTROL, 32'h0, 4'hF, result);
          abandon_frame(next_id, result.b_cycle + 2);
          transfer(TRANSFER_WRITE_READ, ADDR_TABLE_COMMAND, COMMAND_WRITE, 4'hF, ADDR_STATUS, result);
          if (result.bresp != OKAY)
            fail("table write right after ENABLE was cleared during a frame refused");
          else begin
            table_shadow[401] = value;
            table_known[401] = 1'b1;
          end
          if (result.rdata[2:1] != 2'b00)
            fail("frame or flush active after ENABLE was cleared");
        end
      join
      wait_cycles(3 * pairs + 60);
      note($sformatf("ENABLE cleared during a frame: output stopped after %0d beats",
                     record_out_count[id % RECORDS]));
      check_errors(32'h0, "ENABLE cleared during a frame");
      check_register(ADDR_FRAME_COUNT, count + 1, "FRAME_COUNT after ENABLE was cleared");
      table_check(401, "point written after ENABLE was cleared");
      enable_frames();
      run_frame(small_slot, GAP_NONE, "frame after ENABLE was set again", id);
      check_errors(32'h0, "errors");
    endtask

    // Resets the block at the minimum length, presents a read of ID in the first reg_clk
    // cycle after the reset, and checks the register values and the kept table point.
    static task automatic reset_and_check(input string when, input int kept_point);
      longint release_cycle;
      transfer_t result;
      reset_pulse(RESET_CYCLES, release_cycle);
      transfer(TRANSFER_READ, 12'h0, 32'h0, 4'h0, ADDR_ID, result);
      if (result.rresp != OKAY || result.rdata != ID_VALUE)
        fail($sformatf("reset %s: first read of ID returned %s with 0x%08h", when,
                       response_name(result.rresp), result.rdata));
      if (result.request_cycle != release_cycle)
        fail($sformatf("reset %s: bench presented the first read %0d cycles after e1", when,
                       result.request_cycle - release_cycle));
      if (result.ar_cycle < release_cycle + 4)
        fail($sformatf("reset %s: read accepted at e%0d, before e5", when,
                       result.ar_cycle - release_cycle + 1));
      note($sformatf("reset %s: read presented from e1, accepted at e%0d", when,
                     result.ar_cycle - release_cycle + 1));
      check_reset_values(when);
      if (kept_point >= 0)
        table_check(kept_point, $sformatf("table point kept through reset %s", when));
    endtask

    static task automatic test_reset();
      string kind_name;
      int next_id;
      int small_slot;
      int id;
      int length;
      logic [127:0] value;
      transfer_t result;
      longint start;

      // random start state: random inputs, scan shifts and short resets
      note("random inputs and reset pulses before the first reset");
      random_start = 1'b1;
      wait_cycles(300);
      random_start = 1'b0;
      pixel_noise = 1'b1;
      master_apply = 1'b1;
      next_awvalid = 1'b0;
      next_wvalid = 1'b0;
      next_arvalid = 1'b0;
      next_bready = 1'b0;
      next_rready = 1'b0;
      wait_cycles(3);
      reset_checks_armed = 1'b1;
      reset_and_check("from a random start", -1);
      wait_cycles(40);
      check_errors(32'h0, "random input while ENABLE is 0");
      pixel_noise = 1'b0;

      // frame right after
      load_case("small", small_slot);
      table_load(small_slot);
      commit_case(small_slot);
      enable_frames();
      run_frame(small_slot, GAP_NONE, "frame after the first reset", id);
      value = {random_word(), random_word(), random_word(), random_word()};
      table_write(300, value);

      // reset in the middle of a frame
      next_id = frame_serial;
      fork
        send_frame(small_slot, GAP_NONE, 1'b0, -1, 3'b000, -1, 1'b1, id);
        begin
          wait_sof_driven(next_id);
          wait_cycles(3 * case_pairs[small_slot] + 3);
          reset_and_check("in the middle of a frame", 300);
        end
      join
      wait_cycles(2 * case_pairs[small_slot] + 60);
      check_errors(32'h0, "input after a reset in the middle of a frame");
      note($sformatf("frame cut by reset: %0d output beats before the reset",
                     record_out_count[id % RECORDS]));
      table_load(small_slot);
      commit_case(small_slot);
      enable_frames();
      run_frame(small_slot, GAP_NONE, "frame after a reset in the middle of a frame", id);

      // reset during the flush
      send_frame(small_slot, GAP_NONE, 1'b0, -1, 3'b000, -1, 1'b1, id);
      wait_cycles(case_pairs[small_slot] + 5);
      reset_and_check("during the frame flush", 300);
      table_load(small_slot);
      commit_case(small_slot);
      enable_frames();
      run_frame(small_slot, GAP_NONE, "frame after a reset during the flush", id);

      // reset in each cycle of a write and of a read
      for (int kind = 0; kind < 2; kind++) begin
        if (kind == 0)
          kind_name = "write";
        else
          kind_name = "read";
        align_phase(1'b1);
        start = cycle;
        if (kind == 0)
          transfer(TRANSFER_WRITE, ADDR_WIDTH, 32'd128, 4'hF, 12'h0, result);
        else
          transfer(TRANSFER_READ, 12'h0, 32'h0, 4'h0, ADDR_ID, result);
        length = int'(result.done_cycle - start) + 2;
        note($sformatf("a %s takes %0d cycles from request to response", kind_name,
                       result.done_cycle - start));
        for (int offset = 0; offset <= length; offset++) begin
          align_phase(1'b1);
          fork
            begin
              if (kind == 0)
                transfer(TRANSFER_WRITE, ADDR_WIDTH, 32'd128, 4'hF, 12'h0, result);
              else
                transfer(TRANSFER_READ, 12'h0, 32'h0, 4'h0, ADDR_ID, result);
            end
            begin
              wait_cycles(offset);
              reset_and_check($sformatf("%0d cycles into a %s", offset, kind_name), -1);
            end
          join
        end
      end

      // frame after all of it
      table_load(small_slot);
      commit_case(small_slot);
      enable_frames();
      run_frame(small_slot, GAP_NONE, "frame after the resets", id);
      check_errors(32'h0, "reset");
    endtask

    // Runs the test named by +test
    static task automatic main();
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

      if (!$value$plusargs("test=%s", test_name))
        test_name = "workload";
      if (!$value$plusargs("seed=%d", seed))
        seed = 1;
      random_state = 32'h2545_F491 ^ (32'(seed) * 32'h9E37_79B9);
      if (random_state == 0)
        random_state = 32'h1;
      note($sformatf("test %s, seed %0d, clock period %0.3f ns", test_name, seed, period_ns));

      @(negedge clk);
      case (test_name)
        "workload": begin
          watchdog_limit = 40000;
          start_block();
          test_workload();
        end
        "frames": begin
          watchdog_limit = 60000;
          start_block();
          test_frames();
        end
        "registers": begin
          watchdog_limit = 60000;
          start_block();
          test_registers();
        end
        "table": begin
          watchdog_limit = 200000;
          start_block();
          test_table();
        end
        "commit": begin
          watchdog_limit = 60000;
          start_block();
          test_commit();
        end
        "edges": begin
          watchdog_limit = 60000;
          start_block();
          test_edges();
        end
        "errors": begin
          watchdog_limit = 60000;
          start_block();
          test_errors();
        end
        "reset": begin
          watchdog_limit = 60000;
          test_reset();
        end
        "gaps": begin
          watchdog_limit = 80000;
          start_block();
          test_gaps();
        end
        default:
          fail($sformatf("unknown test %s", test_name));
      endcase
      wait_cycles(4);
      finish_bench();
    endtask

  endclass

endpackage
