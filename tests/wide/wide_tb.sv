// Wide-stripe bench: table reads, macro clocks and line-buffer halves

`timescale 1ns/1ps

package wide_pkg;

  import dpr_tb_pkg::*;

  localparam int TABLE_EVEN = 0;
  localparam int TABLE_ODD = 1;
  localparam int SLOTS = dpr_wide_probe_pkg::SLOTS;
  localparam int HALVES = dpr_wide_probe_pkg::HALVES;
  localparam int HALF_PAIRS = dpr_wide_probe_pkg::HALF_PAIRS;
  localparam int LINE_MACROS = SLOTS * HALVES;
  localparam int REPORT_LIMIT = 3;
  localparam logic [31:0] WIDE_ID = 32'h4450_5204;

  // the cases that the part's own checks take by name
  localparam string CASE_WIDE = "wide_random";
  localparam string CASE_FLAGGED = "defocus_wide";

  // line-buffer words as the model gives them, mask above word, row by row
  localparam int WORDS_MAX = 16384;
  localparam logic [127:0] WORD_SENTINEL = {64'h0, 64'hFEED_0000_0000_0000};

  // following the writes of a frame
  localparam int FOLLOW_IDLE = 0;
  localparam int FOLLOW_ARMED = 1;
  localparam int FOLLOW_ON = 2;
  localparam int FOLLOW_DONE = 3;
  localparam int FOLLOW_DROPPED = 4;

  // forced count: set to this value in this row of the pins, so that the count passes
  // 2^23 in the frame
  localparam longint COUNT_TARGET = (64'd1 << 23) - 100;
  localparam int COUNT_ROW = 6;

  // frame states
  localparam int FRAME_OPEN = 0;
  localparam int FRAME_SENT = 1;
  localparam int FRAME_ENDED = 2;
  localparam int FRAME_ABANDONED = 3;

  // first-beat sweep: the command is asked for this many cycles from the first beat
  localparam int SWEEP_AHEAD = 20;
  localparam int SWEEP_LEAD_FIRST = -14;
  localparam int SWEEP_LEAD_LAST = 3;
  localparam int SWEEP_OFFSET_FIRST = -20;
  localparam int SWEEP_OFFSETS = 32;
  localparam int SWEEP_READ_EVEN = 0;
  localparam int SWEEP_READ_ODD = 1;
  localparam int SWEEP_WRITE = 2;
  localparam int REFUSED = 1;
  localparam int ACCEPTED = 2;
  localparam int FOREIGN_POINT = 200;

  // scan shift
  localparam int SHIFT_CYCLES = 8;

  // frames seen at the pins, in order
  int frame_id [$];
  int frame_slot [$];
  int frame_state [$];
  int frame_first_row [$];
  int frame_rows [$];
  int frames_checked;

  // rows seen at the pins, by serial number
  int row_frame [$];
  int row_number [$];
  int row_beats [$];

  // beat on the pins
  int tag_frame;
  int tag_beat;

  // probes by role: line_at[slot * HALVES + half]
  int table_candidate [$];
  int table_probe [2];
  int line_probe [$];
  int line_checked [$];
  int line_at [LINE_MACROS];

  // the model's line-buffer words of each case
  string words_folder;
  logic [127:0] case_words [MAX_CASES][$];
  logic [127:0] word_scratch [WORDS_MAX];

  // the writes of the frame being followed
  int follow_state;
  int follow_frame;
  int follow_writes;
  int follow_errors;
  int frame_words [$];
  int frame_restarts [$];

  // register port as seen at the pins
  logic [8:0] port_point;
  bit port_command_open;
  logic [1:0] port_command;
  logic [8:0] port_command_point;
  bit port_clock_reported;

  // totals
  int rows_checked;
  int beats_read;
  int table_reads [2];
  int half_rows;
  int wide_rows;
  int line_rows;
  int line_frames;
  int line_cycles;
  int line_cycle_errors;
  int words_checked;
  int macro_words [LINE_MACROS];
  int late_writes;
  int port_accesses;
  int port_commands;
  int sweep_outcome [2][SWEEP_OFFSETS];

  // scan_en held high on top of the design bench's drive
  bit scan_request;

  class wide;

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
      watchdog_limit = 600000;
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
      store_high_total = 0;
      store_frames = 0;
      if (!$value$plusargs("cases=%s", case_folder))
        case_folder = "build/wide/src/tests/cases";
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
      test_name = "wide";
      if (!$value$plusargs("seed=%d", seed))
        seed = 1;
      random_state = 32'h2545_F491 ^ (32'(seed) * 32'h9E37_79B9);
      if (random_state == 0)
        random_state = 32'h1;

      // clear the own state
      frames_checked = 0;
      tag_frame = -1;
      tag_beat = 0;
      table_probe[TABLE_EVEN] = -1;
      table_probe[TABLE_ODD] = -1;
      port_point = '0;
      port_command_open = 1'b0;
      port_clock_reported = 1'b0;
      rows_checked = 0;
      beats_read = 0;
      table_reads[TABLE_EVEN] = 0;
      table_reads[TABLE_ODD] = 0;
      half_rows = 0;
      wide_rows = 0;
      line_rows = 0;
      line_frames = 0;
      line_cycles = 0;
      line_cycle_errors = 0;
      words_checked = 0;
      foreach (macro_words[i])
        macro_words[i] = 0;
      late_writes = 0;
      follow_state = FOLLOW_IDLE;
      follow_frame = -1;
      follow_writes = 0;
      follow_errors = 0;
      if (!$value$plusargs("words=%s", words_folder))
        words_folder = "build/wide_bench/words";
      words_folder = {words_folder, "/"};
      for (int i = 0; i < LINE_MACROS; i++)
        line_at[i] = -1;
      port_accesses = 0;
      port_commands = 0;
      foreach (sweep_outcome[phase, offset])
        sweep_outcome[phase][offset] = 0;
      scan_request = 1'b0;
      dpr_wide_probe_pkg::scan_shift = 1'b0;
      dpr_wide_probe_pkg::count_request = 1'b0;
      dpr_wide_probe_pkg::count_done = 1'b0;
      for (int i = 0; i <= dpr_wide_probe_pkg::TABLE_STAGE; i++)
        dpr_wide_probe_pkg::next_cycle(0, dpr_wide_probe_pkg::NO_ROW, 0);
      dpr_bench::note($sformatf("test wide, seed %0d, clock period %0.3f ns", seed, period_ns));
    endfunction

    static function automatic string table_name(input int table_index);
      string name;
      name = "odd";
      if (table_index == TABLE_EVEN)
        name = "even";
      return name;
    endfunction

    static function automatic string access_name(input bit write);
      string name;
      name = "read";
      if (write)
        name = "write";
      return name;
    endfunction

    // Macro address of a table for a pair: the pair needs points k and k + 1, the even one
    // from the even table and the odd one from the odd table. The even address wraps to 0
    // past point 511, where that word is not used.
    static function automatic int table_address(input int table_index, input int first_column,
                                                input int pair);
      int half;
      half = first_column / 2 + pair;
      if (table_index == TABLE_EVEN)
        return ((half + 8) >> 4) & 255;
      return (half >> 4) & 255;
    endfunction

    static function automatic string frame_name(input int frame);
      int slot;
      slot = frame_slot[frame];
      return $sformatf("frame %0d (%s, %0d columns from %0d)", frame_id[frame], case_name[slot],
                       case_width[slot], case_first_column[slot]);
    endfunction

    static function automatic string half_name(input int half);
      string name;
      name = "low";
      if (half == 1)
        name = "high";
      return name;
    endfunction

    static function automatic string macro_name(input int slot, input int half);
      return $sformatf("u_row_%0d_%s", slot, half_name(half));
    endfunction

    // Sorts the bound probes into tables and line buffers, and names each line-buffer
    // macro by its slot and half from its instance name.
    static function automatic void find_probes();
      dpr_wide_probe_pkg::probe_record probe;
      int place;
      bit named;
      for (int i = 0; i < dpr_wide_probe_pkg::probes.size(); i++) begin
        probe = dpr_wide_probe_pkg::probes[i];
        if (probe.kind == dpr_wide_probe_pkg::KIND_TABLE)
          table_candidate.push_back(i);
        else begin
          line_probe.push_back(i);
          line_checked.push_back(-1);
          if (probe.slot < 0)
            dpr_bench::fail($sformatf("wide: %s is named after no slot and half", probe.path));
          else begin
            place = probe.slot * HALVES + probe.half;
            if (line_at[place] >= 0)
              dpr_bench::fail($sformatf("wide: %s and %s both hold %s", dpr_wide_probe_pkg::probes[line_at[place]].path,
                                        probe.path, macro_name(probe.slot, probe.half)));
            line_at[place] = i;
          end
        end
      end
      dpr_bench::note($sformatf("wide: %0d probes in fakeram_256x128, %0d in fakeram_256x64",
                                table_candidate.size(), line_probe.size()));
      named = 1'b1;
      for (int i = 0; i < LINE_MACROS; i++)
        named &= line_at[i] >= 0;
      if (table_candidate.size() != 2 || line_probe.size() != LINE_MACROS || !named) begin
        dpr_bench::fail($sformatf("wide: %0d table and %0d line-buffer probes bound, 2 and %0d expected, one for each slot and half",
                                  table_candidate.size(), line_probe.size(), LINE_MACROS));
        finish();
      end
    endfunction

    // Per cycle, after the bench has driven the pins: name the beat for the probes, and
    // follow the frames and the table commands.
    static function automatic void observe_cycle();
      int row;
      int pair;
      int slot;
      row = dpr_wide_probe_pkg::NO_ROW;
      pair = 0;
      if (rst_n !== 1'b1)
        reset_seen();
      else if (pix_in_valid === 1'b1) begin
        if (pix_in_sof === 1'b1)
          frame_started();
        if (tag_frame >= 0) begin
          slot = frame_slot[tag_frame];
          pair = tag_beat % case_pairs[slot];
          if (pair == 0) begin
            row_frame.push_back(tag_frame);
            row_number.push_back(tag_beat / case_pairs[slot]);
            row_beats.push_back(0);
            frame_rows[tag_frame]++;
          end
          row = row_frame.size() - 1;
          row_beats[row]++;
          tag_beat++;
          if (tag_beat == case_beats[slot]) begin
            frame_state[tag_frame] = FRAME_SENT;
            tag_frame = -1;
          end
        end
      end
      if (dpr_wide_probe_pkg::armed)
        line_cycle();
      dpr_wide_probe_pkg::next_cycle(cycle, row, pair);
      if (pix_out_valid === 1'b1 && pix_out_eof === 1'b1)
        output_ended();
      watch_port();
    endfunction

    static function automatic void reset_seen();
      for (int f = 0; f < frame_state.size(); f++)
        if (frame_state[f] == FRAME_OPEN || frame_state[f] == FRAME_SENT)
          frame_state[f] = FRAME_ABANDONED;
      tag_frame = -1;
      port_point = '0;
      port_command_open = 1'b0;
      if (follow_state != FOLLOW_IDLE && follow_state != FOLLOW_DONE)
        follow_state = FOLLOW_DROPPED;
    endfunction

    // A frame start abandons the frame still being sent.
    static function automatic void frame_started();
      int frame;
      if (tag_frame >= 0)
        frame_state[tag_frame] = FRAME_ABANDONED;
      tag_frame = -1;
      if (sof_driven_frame < 0) begin
        dpr_bench::fail("wide: pix_in_sof from no frame of the bench");
        return;
      end
      frame = frame_id.size();
      frame_id.push_back(sof_driven_frame);
      frame_slot.push_back(record_slot[sof_driven_frame % RECORDS]);
      frame_state.push_back(FRAME_OPEN);
      frame_first_row.push_back(row_frame.size());
      frame_rows.push_back(0);
      frame_words.push_back(0);
      frame_restarts.push_back(0);
      tag_frame = frame;
      tag_beat = 0;

      // follow the new frame's writes
      if (case_words[frame_slot[frame]].size() == 0)
        dpr_bench::fail($sformatf("line buffers: %s: the model's words of the case were not loaded", frame_name(frame)));
      follow_state = FOLLOW_ARMED;
      follow_frame = frame;
      follow_writes = 0;
      follow_errors = 0;
    endfunction

    static function automatic void output_ended();
      for (int f = 0; f < frame_state.size(); f++) begin
        if (frame_state[f] == FRAME_SENT) begin
          frame_state[f] = FRAME_ENDED;
          return;
        end
      end
      dpr_bench::fail("wide: pix_out_eof while no frame was sent whole");
    endfunction

    // Checks the line-buffer accesses of the cycle just booked: none, or exactly one
    // macro in each slot, all in one half at one address, and one of them written. The
    // write goes on to the frame's follower.
    static function automatic void line_cycle();
      dpr_wide_probe_pkg::probe_record probe;
      int accessed;
      int writes;
      int slots [SLOTS];
      int halves [HALVES];
      int address;
      bit same_address;
      string list;
      accessed = 0;
      writes = 0;
      same_address = 1'b1;
      address = -1;
      list = "";
      foreach (slots[s])
        slots[s] = 0;
      foreach (halves[h])
        halves[h] = 0;
      for (int i = 0; i < LINE_MACROS; i++) begin
        probe = dpr_wide_probe_pkg::probes[line_at[i]];
        if (!probe.booked)
          continue;
        accessed++;
        slots[probe.slot]++;
        halves[probe.half]++;
        if (address >= 0 && probe.booked_address != address)
          same_address = 1'b0;
        address = probe.booked_address;
        if (probe.booked_write)
          writes++;
        list = {list, $sformatf(" %s%s@%0d", macro_name(probe.slot, probe.half), probe.booked_write ? " write" : "",
                                probe.booked_address)};
      end
      if (accessed == 0)
        return;
      line_cycles++;
      if (accessed != SLOTS || slots[0] != 1 || slots[1] != 1 || slots[2] != 1 || slots[3] != 1 || slots[4] != 1
          || (halves[0] != 0 && halves[1] != 0) || !same_address || writes != 1) begin
        line_cycle_errors++;
        if (line_cycle_errors <= REPORT_LIMIT)
          dpr_bench::fail($sformatf("line buffers: cycle %0d: %0d macro accesses and %0d writes (%s), expected one access in each slot, in one half at one address, and one write",
                                    dpr_wide_probe_pkg::stamp, accessed, writes, list.substr(1, list.len() - 1)));
      end
      for (int i = 0; i < LINE_MACROS; i++) begin
        probe = dpr_wide_probe_pkg::probes[line_at[i]];
        if (probe.booked && probe.booked_write)
          follow_write(probe.slot, probe.half, probe.booked_address, probe.booked_word);
      end
    endfunction

    // Places a write in the frame being followed. The writes of a frame arrive in row
    // order, flush rows included, and row r goes into slot r mod 5, pair p into the
    // half p / 256 at address p mod 256. Writes before the frame's first pair 0 in slot
    // 0 are the pipeline's beats of a frame cut short, and so is the start of a row 0
    // that the frame's own pair 0 then overtakes.
    static function automatic void follow_write(input int slot, input int half, input int address,
                                                input logic [63:0] word);
      int frame;
      int case_slot;
      int pairs;
      int row;
      int pair;
      bit frame_start;
      logic [127:0] expected;
      frame_start = slot == 0 && half == 0 && address == 0;
      if (follow_state == FOLLOW_IDLE || follow_state == FOLLOW_DROPPED)
        return;
      frame = follow_frame;
      case_slot = frame_slot[frame];
      if (follow_state == FOLLOW_DONE) begin
        late_writes++;
        if (late_writes <= REPORT_LIMIT)
          dpr_bench::fail($sformatf("line buffers: %s: write of %s at address %0d after the frame's last row",
                                    frame_name(frame), macro_name(slot, half), address));
        return;
      end
      if (follow_state == FOLLOW_ARMED) begin
        if (!frame_start)
          return;
        follow_state = FOLLOW_ON;
      end
      pairs = case_pairs[case_slot];
      if (frame_start && follow_writes > 0 && follow_writes < pairs) begin
        frame_restarts[frame]++;
        follow_writes = 0;
      end

      // place the write
      row = follow_writes / pairs;
      pair = follow_writes % pairs;
      if (slot != row % SLOTS || half != pair / HALF_PAIRS || address != pair % HALF_PAIRS) begin
        dpr_bench::fail($sformatf("line buffers: %s row %0d pair %0d: written into %s at address %0d, expected %s at address %0d",
                                  frame_name(frame), row, pair, macro_name(slot, half), address,
                                  macro_name(row % SLOTS, pair / HALF_PAIRS), pair % HALF_PAIRS));
        follow_state = FOLLOW_DROPPED;
        return;
      end

      // compare the word with the model's
      expected = case_words[case_slot][follow_writes];
      if (((word ^ expected[63:0]) & expected[127:64]) !== 64'h0) begin
        follow_errors++;
        if (follow_errors <= REPORT_LIMIT)
          dpr_bench::fail($sformatf("line buffers: %s row %0d pair %0d, %s address %0d: word 0x%016h, the model gives 0x%016h under mask 0x%016h",
                                    frame_name(frame), row, pair, macro_name(slot, half), address, word,
                                    expected[63:0], expected[127:64]));
      end
      words_checked++;
      macro_words[slot * HALVES + half]++;
      follow_writes++;
      frame_words[frame] = follow_writes;
      if (follow_writes == (case_height[case_slot] + 2) * pairs)
        follow_state = FOLLOW_DONE;
    endfunction

    // Follows TABLE_POINT and TABLE_COMMAND at each reg_clk edge, and checks the table
    // accesses of each command at its response.
    static function automatic void watch_port();
      if (rst_n !== 1'b1 || reg_clk_phase !== 1'b1)
        return;
      if (axi_bvalid === 1'b1 && axi_bready === 1'b1 && port_command_open) begin
        port_command_open = 1'b0;
        command_done(axi_bresp);
      end
      if (axi_awvalid === 1'b1 && axi_awready === 1'b1 && axi_wvalid === 1'b1 && axi_wready === 1'b1) begin
        if (axi_awaddr[11:2] == ADDR_TABLE_POINT[11:2]) begin
          if (axi_wstrb[0])
            port_point[7:0] = axi_wdata[7:0];
          if (axi_wstrb[1])
            port_point[8] = axi_wdata[8];
        end
        else if (axi_awaddr[11:2] == ADDR_TABLE_COMMAND[11:2]) begin
          port_command_open = 1'b1;
          port_command = axi_wstrb[0] ? axi_wdata[1:0] : 2'b00;
          port_command_point = port_point;
        end
      end
    endfunction

    static function automatic void command_done(input logic [1:0] response);
      dpr_wide_probe_pkg::probe_record candidate [2];
      dpr_wide_probe_pkg::probe_record probe [2];
      dpr_wide_probe_pkg::access_t entry;
      string what;
      int expected;
      int total;
      int table_index;
      int found;
      expected = (response == OKAY && (port_command == 2'b01 || port_command == 2'b10)) ? 1 : 0;
      what = $sformatf("table command 0x%01h on point %0d, %s", port_command, port_command_point,
                       dpr_bench::response_name(response));
      table_index = int'(port_command_point[0]);

      // name the tables by the first access
      if (table_probe[TABLE_EVEN] < 0 && expected == 1) begin
        candidate[0] = dpr_wide_probe_pkg::probes[table_candidate[0]];
        candidate[1] = dpr_wide_probe_pkg::probes[table_candidate[1]];
        found = -1;
        if (candidate[0].port_log.size() == 1 && candidate[1].port_log.size() == 0)
          found = 0;
        if (candidate[1].port_log.size() == 1 && candidate[0].port_log.size() == 0)
          found = 1;
        if (found >= 0) begin
          table_probe[table_index] = table_candidate[found];
          table_probe[1 - table_index] = table_candidate[1 - found];
          dpr_bench::note($sformatf("wide: %s table %s", table_name(table_index), candidate[found].path));
          dpr_bench::note($sformatf("wide: %s table %s", table_name(1 - table_index), candidate[1 - found].path));
        end
      end
      if (table_probe[TABLE_EVEN] < 0) begin
        dpr_bench::fail($sformatf("wide: %s: the tables cannot be told apart by their accesses", what));
        return;
      end
      probe[TABLE_EVEN] = dpr_wide_probe_pkg::probes[table_probe[TABLE_EVEN]];
      probe[TABLE_ODD] = dpr_wide_probe_pkg::probes[table_probe[TABLE_ODD]];

      // compare with the command
      port_commands++;
      total = probe[TABLE_EVEN].port_log.size() + probe[TABLE_ODD].port_log.size();
      port_accesses += total;
      if (total != expected)
        dpr_bench::fail($sformatf("table reads: %s: %0d table accesses outside frames, expected %0d", what,
                                  total, expected));
      else if (expected == 1) begin
        if (probe[table_index].port_log.size() != 1)
          dpr_bench::fail($sformatf("table reads: %s: access in the %s table", what, table_name(1 - table_index)));
        else begin
          entry = probe[table_index].port_log[0];
          if (entry.address != int'(port_command_point[8:1]) || entry.write != (port_command == 2'b01))
            dpr_bench::fail($sformatf("table reads: %s: %s at address %0d, expected %s at %0d", what,
                                      access_name(entry.write), entry.address, access_name(port_command == 2'b01),
                                      port_command_point[8:1]));
        end
      end
      probe[TABLE_EVEN].clear_port_log();
      probe[TABLE_ODD].clear_port_log();

      // check the clock edges of the accesses outside frames
      for (int t = 0; t < 2; t++)
        check_port_clock(t, what);
    endfunction

    static function automatic void check_port_clock(input int table_index, input string what);
      dpr_wide_probe_pkg::probe_record probe;
      dpr_wide_probe_pkg::bucket_t bucket;
      probe = dpr_wide_probe_pkg::probes[table_probe[table_index]];
      if (port_clock_reported || !probe.rows.exists(dpr_wide_probe_pkg::NO_ROW))
        return;
      bucket = probe.rows[dpr_wide_probe_pkg::NO_ROW];
      if (bucket.idle_edges > 0) begin
        dpr_bench::fail($sformatf("macro clock: %s table outside frames, up to %s: %0d edges at the clock pin while ce_in is low",
                                  table_name(table_index), what, bucket.idle_edges));
        port_clock_reported = 1'b1;
      end
      if (bucket.edges != bucket.accesses) begin
        dpr_bench::fail($sformatf("macro clock: %s table outside frames, up to %s: %0d edges at the clock pin for %0d accesses",
                                  table_name(table_index), what, bucket.edges, bucket.accesses));
        port_clock_reported = 1'b1;
      end
    endfunction

    // Compares the reads of one table in one row with the rule: the row's first beat,
    // and each beat at which the table's address differs from the beat before.
    static function automatic bit check_table_row(input int row, input int table_index, input bit report);
      dpr_wide_probe_pkg::probe_record probe;
      dpr_wide_probe_pkg::access_t seen [$];
      dpr_wide_probe_pkg::bucket_t bucket;
      int expected_pair [$];
      int expected_address [$];
      int frame;
      int slot;
      int address;
      int previous;
      bit first_read;
      bit good;
      string where;
      string pairs;
      probe = dpr_wide_probe_pkg::probes[table_probe[table_index]];
      frame = row_frame[row];
      slot = frame_slot[frame];
      where = $sformatf("%s table, %s row %0d", table_name(table_index), frame_name(frame), row_number[row]);
      good = 1'b1;

      // apply the rule to the beats that reached the table stage
      previous = -1;
      for (int pair = 0; pair < row_beats[row]; pair++) begin
        address = table_address(table_index, case_first_column[slot], pair);
        if (pair == 0 || address != previous) begin
          expected_pair.push_back(pair);
          expected_address.push_back(address);
        end
        previous = address;
      end

      // take the row's accesses from the log
      probe.take_row(row, seen);
      table_reads[table_index] += seen.size();

      // compare
      first_read = 1'b0;
      pairs = "";
      foreach (seen[i]) begin
        if (seen[i].pair == 0)
          first_read = 1'b1;
        if (i < 8)
          pairs = {pairs, $sformatf(" %0d", seen[i].pair)};
      end
      if (!first_read) begin
        good = 1'b0;
        if (report)
          dpr_bench::fail($sformatf("table reads: %s: not read on the row's first beat, reads at pairs%s", where, pairs));
      end
      if (seen.size() != expected_pair.size()) begin
        good = 1'b0;
        if (report)
          dpr_bench::fail($sformatf("table reads: %s: %0d reads over %0d beats, the rule gives %0d", where,
                                    seen.size(), row_beats[row], expected_pair.size()));
      end
      else begin
        foreach (seen[i]) begin
          if (seen[i].pair != expected_pair[i] || seen[i].address != expected_address[i] || seen[i].write) begin
            good = 1'b0;
            if (report)
              dpr_bench::fail($sformatf("table reads: %s: %s %0d at pair %0d, address %0d, the rule gives a read at pair %0d, address %0d",
                                        where, access_name(seen[i].write), i, seen[i].pair, seen[i].address,
                                        expected_pair[i], expected_address[i]));
            break;
          end
        end
      end
      if (row_beats[row] == 256 && (seen.size() < 16 || seen.size() > 17)) begin
        good = 1'b0;
        if (report)
          dpr_bench::fail($sformatf("table reads: %s: %0d reads in a 512-column row, 16 or 17 expected", where,
                                    seen.size()));
      end
      if (row_beats[row] == 512 && (seen.size() < 32 || seen.size() > 33)) begin
        good = 1'b0;
        if (report)
          dpr_bench::fail($sformatf("table reads: %s: %0d reads in a 1,024-column row, 32 or 33 expected", where,
                                    seen.size()));
      end

      // check the clock edges of the row
      if (probe.rows.exists(row))
        bucket = probe.rows[row];
      else
        bucket = '{0, 0, 0, 0, 0, 0};
      if (bucket.idle_edges > 0) begin
        good = 1'b0;
        if (report)
          dpr_bench::fail($sformatf("macro clock: %s: %0d edges at the clock pin while ce_in is low", where,
                                    bucket.idle_edges));
      end
      if (bucket.edges != bucket.accesses) begin
        good = 1'b0;
        if (report)
          dpr_bench::fail($sformatf("macro clock: %s: %0d edges at the clock pin for %0d accesses", where,
                                    bucket.edges, bucket.accesses));
      end
      return good;
    endfunction

    // Checks the clock edges of every line-buffer row that has ended, or of all at the end.
    static function automatic void check_line_runs(input bit final_check);
      dpr_wide_probe_pkg::probe_record probe;
      dpr_wide_probe_pkg::bucket_t bucket;
      int reported;
      for (int k = 0; k < line_probe.size(); k++) begin
        probe = dpr_wide_probe_pkg::probes[line_probe[k]];
        reported = 0;
        foreach (probe.rows[run]) begin
          if (run <= line_checked[k] || (!final_check && run >= probe.runs))
            continue;
          bucket = probe.rows[run];
          if (bucket.idle_edges > 0 || bucket.edges != bucket.accesses || bucket.out_of_order > 0)
            reported++;
          if ((bucket.idle_edges > 0 || bucket.edges != bucket.accesses || bucket.out_of_order > 0)
              && reported <= REPORT_LIMIT) begin
            if (bucket.idle_edges > 0)
              dpr_bench::fail($sformatf("macro clock: %s, row from cycle %0d: %0d edges at the clock pin while ce_in is low",
                                        probe.path, bucket.first_cycle, bucket.idle_edges));
            if (bucket.edges != bucket.accesses)
              dpr_bench::fail($sformatf("macro clock: %s, row from cycle %0d: %0d edges at the clock pin for %0d accesses",
                                        probe.path, bucket.first_cycle, bucket.edges, bucket.accesses));
            if (bucket.out_of_order > 0)
              dpr_bench::fail($sformatf("line buffers: %s, row from cycle %0d: %0d accesses out of pair order",
                                        probe.path, bucket.first_cycle, bucket.out_of_order));
          end
          line_checked[k] = run;
        end
        if (reported > REPORT_LIMIT)
          dpr_bench::fail($sformatf("macro clock: %s: %0d more rows fail", probe.path, reported - REPORT_LIMIT));
      end
    endfunction

    // Checks every frame whose end is known, in order, or all of them at the end.
    static function automatic void check_frames(input bit final_check);
      int slot;
      int failed [2];
      int reads [2];
      int row;
      int beats;
      bit good;
      string outcome;
      if (table_probe[TABLE_EVEN] < 0) begin
        if (final_check || frame_state.size() > 0)
          dpr_bench::fail("wide: frames ran before any table command named the tables");
        return;
      end
      while (frames_checked < frame_state.size()) begin
        if (frame_state[frames_checked] != FRAME_ENDED && frame_state[frames_checked] != FRAME_ABANDONED) begin
          if (!final_check)
            break;
          dpr_bench::fail($sformatf("wide: %s neither ended nor was abandoned", frame_name(frames_checked)));
        end
        slot = frame_slot[frames_checked];

        // table reads of every row
        beats = 0;
        for (int t = 0; t < 2; t++) begin
          failed[t] = 0;
          reads[t] = table_reads[t];
        end
        for (int r = 0; r < frame_rows[frames_checked]; r++) begin
          row = frame_first_row[frames_checked] + r;
          for (int t = 0; t < 2; t++) begin
            good = check_table_row(row, t, failed[t] < REPORT_LIMIT);
            if (!good)
              failed[t]++;
          end
          rows_checked++;
          beats += row_beats[row];
          beats_read += row_beats[row];
          if (row_beats[row] == 256)
            half_rows++;
          if (row_beats[row] == 512)
            wide_rows++;
        end
        for (int t = 0; t < 2; t++) begin
          reads[t] = table_reads[t] - reads[t];
          if (failed[t] > REPORT_LIMIT)
            dpr_bench::fail($sformatf("table reads: %s table, %s: %0d more rows fail", table_name(t),
                                      frame_name(frames_checked), failed[t] - REPORT_LIMIT));
        end

        // every word of a frame that ended
        outcome = "abandoned";
        if (frame_state[frames_checked] == FRAME_ENDED) begin
          outcome = $sformatf("ended, line buffers %0d rows of %0d", case_height[slot] + 2, case_pairs[slot]);
          if (frame_words[frames_checked] != (case_height[slot] + 2) * case_pairs[slot])
            dpr_bench::fail($sformatf("line buffers: %s: %0d of its %0d words written in order", frame_name(frames_checked),
                                      frame_words[frames_checked], (case_height[slot] + 2) * case_pairs[slot]));
          else begin
            line_frames++;
            line_rows += case_height[slot] + 2;
          end
          if (frame_restarts[frames_checked] > 0)
            outcome = $sformatf("%s after %0d restarts at pair 0", outcome, frame_restarts[frames_checked]);
        end
        dpr_bench::note($sformatf("wide: %s, %0d rows, %0d beats, table reads even %0d odd %0d, %s",
                                  frame_name(frames_checked), frame_rows[frames_checked], beats,
                                  reads[TABLE_EVEN], reads[TABLE_ODD], outcome));
        frames_checked++;
      end
      check_line_runs(final_check);
    endfunction

    // Loads a case with the model's line-buffer words of its frame.
    static task automatic use_case(input string name, output int slot);
      string path;
      int count;
      bit known;
      known = 1'b0;
      for (int i = 0; i < case_total; i++)
        known |= case_name[i] == name;
      if (!known && case_total >= MAX_CASES) begin
        dpr_bench::fail($sformatf("wide: case %s would be case %0d, the bench holds %0d", name, case_total + 1, MAX_CASES));
        dpr_bench::finish_bench();
      end
      dpr_bench::load_case(name, slot);
      if (case_words[slot].size() > 0)
        return;
      path = {words_folder, name, "/line_words.hex"};
      count = (case_height[slot] + 2) * case_pairs[slot];
      if (!dpr_bench::file_present(path) || count > WORDS_MAX) begin
        dpr_bench::fail($sformatf("line buffers: the model's words %s cannot be read, %0d of at most %0d expected",
                                  path, count, WORDS_MAX));
        dpr_bench::finish_bench();
      end
      for (int i = 0; i < count; i++)
        word_scratch[i] = WORD_SENTINEL;
      $readmemh(path, word_scratch, 0, count - 1);
      for (int i = 0; i < count; i++) begin
        if (word_scratch[i] === WORD_SENTINEL) begin
          dpr_bench::fail($sformatf("line buffers: %s holds %0d words, %0d expected", path, i, count));
          dpr_bench::finish_bench();
        end
        case_words[slot].push_back(word_scratch[i]);
      end
    endtask

    // Runs the checks of the frames that have ended or were abandoned.
    static task automatic check_probes();
      dpr_bench::wait_cycles(4);
      check_frames(1'b0);
    endtask

    static task automatic run_checked(input int slot, input int gap_mode, input string label);
      int id;
      dpr_bench::run_frame(slot, gap_mode, label, id);
      check_probes();
    endtask

    // Writes FIRST_COLUMN and WIDTH over the staged set and commits it.
    static task automatic try_commit(input int first_column, input int width, input logic [1:0] response,
                                     input string what);
      transfer_t result;
      dpr_bench::reg_write(ADDR_FIRST_COLUMN, first_column);
      dpr_bench::reg_write(ADDR_WIDTH, width);
      dpr_bench::transfer(TRANSFER_WRITE, ADDR_COMMIT, 32'h1, 4'hF, 12'h0, result);
      if (result.status != STATUS_DONE || result.bresp !== response)
        dpr_bench::fail($sformatf("commit rule: %s (FIRST_COLUMN %0d, WIDTH %0d): commit answered %s, expected %s",
                                  what, first_column, width, dpr_bench::response_name(result.bresp),
                                  dpr_bench::response_name(response)));
      else
        dpr_bench::note($sformatf("commit rule: %s (FIRST_COLUMN %0d, WIDTH %0d): %s", what, first_column, width,
                                  dpr_bench::response_name(result.bresp)));
    endtask

    // Case 1: ID, the 11-bit width fields and the commit rule at 1,024 columns. A
    // commit only stages the set for the next frame start, so an accepted width shows in
    // ACTIVE_WIDTH after a frame.
    static task automatic commit_rule();
      int slot;
      int first;
      dpr_bench::check_register(ADDR_ID, WIDE_ID, "commit rule: ID");
      dpr_bench::reg_write(ADDR_WIDTH, 32'hFFFF_FFFF);
      dpr_bench::check_register(ADDR_WIDTH, 32'h7FF, "commit rule: WIDTH written with all ones");
      use_case(CASE_WIDE, slot);
      first = case_first_column[slot];
      if (case_width[slot] != 1024)
        dpr_bench::fail($sformatf("commit rule: case %s is %0d columns wide, 1,024 expected", CASE_WIDE, case_width[slot]));
      dpr_bench::table_load(slot);
      dpr_bench::stage_case(slot);
      try_commit(first, 1024, OKAY, "1,024 columns");
      try_commit(first, 1026, SLVERR, "1,026 columns");
      try_commit(first, 1023, SLVERR, "odd width");
      try_commit(first, 62, SLVERR, "62 columns");
      try_commit(first, 2048, SLVERR, "2,048 columns, 0 in bits 10:0");
      try_commit(7170, 1024, SLVERR, "1,024 columns past the sensor's last");
      try_commit(7168, 1024, OKAY, "the sensor's last 1,024 columns");
      try_commit(first, 578, OKAY, "578 columns");
      dpr_bench::commit_case(slot);
      dpr_bench::enable_frames();
      run_checked(slot, GAP_NONE, "commit rule: frame of 1,024 columns after the commits");
      dpr_bench::check_register(ADDR_ACTIVE_WIDTH, 32'd1024, "commit rule: ACTIVE_WIDTH after the frame");
      dpr_bench::check_register(ADDR_ACTIVE_FIRST_COLUMN, first, "commit rule: ACTIVE_FIRST_COLUMN after the frame");
      dpr_bench::check_errors(32'h0, "commit rule");
    endtask

    // Case 2: the wrappers hold a word from a register-port read of the frame's first
    // point, or a stale word at its address, when the frame starts.
    static task automatic port_then_frame();
      int slot;
      int first;
      use_case("medium", slot);
      dpr_bench::table_load(slot);
      dpr_bench::commit_case(slot);
      dpr_bench::enable_frames();
      run_checked(slot, GAP_NONE, "register port: frame before the table commands");

      // leave the inverse of each first word in its wrapper
      first = dpr_bench::first_point(slot);
      for (int point = first + 1; point >= first; point--) begin
        dpr_bench::table_write(point, ~case_table[slot][point]);
        dpr_bench::table_check(point, "register port: inverted point");
        dpr_bench::table_write(point, case_table[slot][point]);
      end
      dpr_bench::note($sformatf("register port: points %0d and %0d read back inverted and written again, the last read was point %0d",
                                first + 1, first, first));
      run_checked(slot, GAP_RANDOM, "register port: frame whose first words the wrappers hold inverted");

      // leave the right words in the wrappers
      dpr_bench::table_check(first + 1, "register port: point read before the frame");
      dpr_bench::table_check(first, "register port: point read before the frame");
      run_checked(slot, GAP_NONE, "register port: frame whose first point was read last");
      dpr_bench::check_errors(32'h0, "register port");
    endtask

    // Case 3: a frame start cuts a frame inside row 1 before either table's address has
    // moved on, so the new frame starts on the points where the cut row ended.
    static task automatic row_on_last_point();
      int slot;
      int cut;
      int id;
      use_case("small", slot);
      dpr_bench::table_load(slot);
      dpr_bench::commit_case(slot);
      dpr_bench::send_frame(slot, GAP_NONE, 1'b0, -1, 3'b000, case_pairs[slot] + 5, 1'b0, cut);
      dpr_bench::send_frame(slot, GAP_NONE, 1'b0, -1, 3'b000, -1, 1'b1, id);
      dpr_bench::wait_output_eof(id);
      dpr_bench::check_frame(id, "row on the last point: frame after a frame cut in row 1 at pair 4");
      check_probes();
      dpr_bench::check_errors(ERROR_MARKER, "row on the last point: the cut frame");
      dpr_bench::clear_errors();
    endtask

    // Case 4: a reset inside row 1 of a frame, then a frame; ENABLE cleared inside row 1
    // of a frame, then a frame.
    static task automatic reset_and_abandon();
      int slot;
      int cut;
      longint release_cycle;
      use_case("medium", slot);
      dpr_bench::table_load(slot);
      dpr_bench::commit_case(slot);

      // reset inside a row
      dpr_bench::send_frame(slot, GAP_NONE, 1'b0, -1, 3'b000, case_pairs[slot] + 3, 1'b0, cut);
      dpr_bench::wait_cycles(4);
      dpr_bench::reset_pulse(RESET_CYCLES, release_cycle);
      dpr_bench::wait_cycles(4);
      dpr_bench::note("reset: frame cut in row 1 at pair 2 by a reset");
      dpr_bench::commit_case(slot);
      dpr_bench::enable_frames();
      run_checked(slot, GAP_NONE, "reset: frame after a reset inside row 1");

      // ENABLE cleared inside a row
      dpr_bench::send_frame(slot, GAP_RANDOM, 1'b0, -1, 3'b000, case_pairs[slot] + 2, 1'b0, cut);
      dpr_bench::wait_cycles(4);
      dpr_bench::reg_write(ADDR_CONTROL, 32'h0);
      dpr_bench::enable_frames();
      dpr_bench::note("abandon: frame cut in row 1 at pair 1 by clearing ENABLE");
      run_checked(slot, GAP_RANDOM, "abandon: frame after ENABLE cleared inside row 1");
      dpr_bench::check_errors(32'h0, "reset and abandon");
    endtask

    // Case 5: a reset, ENABLE cleared and the next frame's start, each in the high half
    // of row 1 of a 1,024-column frame, and a frame after each. The cuts stay in row 1,
    // before the frame's first output beat.
    static task automatic high_half_abandon();
      int slot;
      int small_slot;
      int pairs;
      int cut;
      int id;
      longint release_cycle;
      use_case("small", small_slot);
      use_case(CASE_WIDE, slot);
      pairs = case_pairs[slot];
      dpr_bench::table_load(slot);
      dpr_bench::commit_case(slot);
      dpr_bench::enable_frames();

      // reset inside the high half
      dpr_bench::send_frame(slot, GAP_NONE, 1'b0, -1, 3'b000, pairs + 301, 1'b0, cut);
      dpr_bench::wait_cycles(4);
      dpr_bench::reset_pulse(RESET_CYCLES, release_cycle);
      dpr_bench::wait_cycles(4);
      dpr_bench::note("high half: frame cut in row 1 at pair 300 by a reset");

      // A frame without a commit takes the reset set, which is the geometry and the
      // registers of small.
      dpr_bench::check_register(ADDR_WIDTH, 32'd64, "high half: WIDTH after the reset");
      dpr_bench::check_active(0, 64, 4, "high half: the active set after the reset");
      dpr_bench::table_load(small_slot);
      dpr_bench::enable_frames();
      run_checked(small_slot, GAP_NONE, "high half: frame of the reset set after the reset");
      dpr_bench::check_active_case(small_slot, "high half: the reset set");
      dpr_bench::commit_case(slot);
      dpr_bench::enable_frames();
      run_checked(slot, GAP_NONE, "high half: frame after a reset at row 1 pair 300");

      // ENABLE cleared inside the high half
      dpr_bench::send_frame(slot, GAP_RANDOM, 1'b0, -1, 3'b000, pairs + 401, 1'b0, cut);
      dpr_bench::wait_cycles(4);
      dpr_bench::reg_write(ADDR_CONTROL, 32'h0);
      dpr_bench::enable_frames();
      dpr_bench::note("high half: frame cut in row 1 at pair 400 by clearing ENABLE");
      run_checked(slot, GAP_RANDOM, "high half: frame after ENABLE cleared at row 1 pair 400");
      dpr_bench::check_errors(32'h0, "high half: reset and ENABLE");

      // the next frame's start inside the high half
      dpr_bench::send_frame(slot, GAP_NONE, 1'b0, -1, 3'b000, pairs + 261, 1'b0, cut);
      dpr_bench::send_frame(slot, GAP_NONE, 1'b0, -1, 3'b000, -1, 1'b1, id);
      dpr_bench::wait_output_eof(id);
      dpr_bench::check_frame(id, "high half: frame after a frame cut in row 1 at pair 260");
      check_probes();
      dpr_bench::check_errors(ERROR_MARKER, "high half: the cut frame");
      dpr_bench::clear_errors();
    endtask

    // Case 6: DEFOCUS_COUNT past 2^23. In a frame that flags every quad, the running
    // count is set to COUNT_TARGET in row COUNT_ROW of the pins, so it carries into bit
    // 23 within the frame. The case's count is raised by the step for that frame, and
    // the design bench's own read after the frame compares it.
    static task automatic defocus_force();
      int slot;
      int id;
      longint step;
      longint expected;
      logic [23:0] model_count;
      logic [31:0] data;
      string label;
      use_case(CASE_FLAGGED, slot);
      model_count = case_defocus[slot];
      dpr_bench::table_load(slot);
      dpr_bench::commit_case(slot);
      step = 0;
      fork
        begin
          dpr_bench::send_frame(slot, GAP_NONE, 1'b0, -1, 3'b000, -1, 1'b1, id);
          dpr_bench::wait_output_eof(id);
        end
        begin
          while (!(tag_frame >= 0 && frame_slot[tag_frame] == slot && tag_beat >= COUNT_ROW * case_pairs[slot]))
            @(negedge clk);
          dpr_wide_probe_pkg::count_target = COUNT_TARGET;
          dpr_wide_probe_pkg::count_done = 1'b0;
          dpr_wide_probe_pkg::count_request = 1'b1;
          while (!dpr_wide_probe_pkg::count_done)
            @(negedge clk);
          step = COUNT_TARGET - dpr_wide_probe_pkg::count_before;
          case_defocus[slot] = model_count + step;
          dpr_bench::note($sformatf("defocus count: running count %0d set to %0d (0x%06h) in cycle %0d",
                                    dpr_wide_probe_pkg::count_before, COUNT_TARGET, COUNT_TARGET,
                                    dpr_wide_probe_pkg::count_cycle));
        end
      join
      label = $sformatf("defocus count: %s with the count forced in row %0d", case_name[slot], COUNT_ROW);
      dpr_bench::check_frame(id, label);
      check_probes();

      // read the count past bit 23
      expected = model_count + step;
      case_defocus[slot] = model_count;
      dpr_bench::reg_read(ADDR_DEFOCUS_COUNT, data);
      if (dpr_wide_probe_pkg::count_before <= 0 || expected < (64'd1 << 23) || expected >= (64'd1 << 24))
        dpr_bench::fail($sformatf("defocus count: the running count was %0d when forced, and %0d (0x%06h) does not cross bit 23 alone",
                                  dpr_wide_probe_pkg::count_before, expected, expected));
      else if (data !== 32'(expected))
        dpr_bench::fail($sformatf("defocus count: DEFOCUS_COUNT reads %0d (0x%06h), expected %0d (0x%06h), the model's %0d with %0d added in row %0d",
                                  data, data, expected, expected, model_count, step, COUNT_ROW));
      else
        dpr_bench::note($sformatf("defocus count: DEFOCUS_COUNT reads 0x%06h, bit 23 set, %0d quads above 2^23",
                                  data, expected - (64'd1 << 23)));

      // the next frame counts from 0 again
      run_checked(slot, GAP_NONE, "defocus count: frame after the forced count");
      dpr_bench::reg_read(ADDR_DEFOCUS_COUNT, data);
      if (data !== 32'(case_defocus[slot]))
        dpr_bench::fail($sformatf("defocus count: DEFOCUS_COUNT reads 0x%06h after the next frame, expected 0x%06h",
                                  data, case_defocus[slot]));
      dpr_bench::check_errors(32'h0, "defocus count");
    endtask

    // Case 7: one table command at each offset from a frame's first beat, on both
    // phases of reg_clk: reads that leave a foreign word in a wrapper, and writes of the
    // first point with its own value.
    static task automatic first_beat_sweep();
      int slot;
      int id;
      int kind;
      int trial;
      int point;
      int offset;
      int accepted_last;
      int refused_first;
      logic [31:0] command;
      logic [11:0] read_address;
      logic [127:0] value;
      logic sof_phase;
      longint start;
      longint sof;
      transfer_t result;
      string label;
      use_case("borders", slot);
      dpr_bench::table_load(slot);
      dpr_bench::table_write(FOREIGN_POINT, {dpr_bench::random_word(), dpr_bench::random_word(),
                                             dpr_bench::random_word(), dpr_bench::random_word()});
      dpr_bench::table_write(FOREIGN_POINT + 1, {dpr_bench::random_word(), dpr_bench::random_word(),
                                                 dpr_bench::random_word(), dpr_bench::random_word()});
      dpr_bench::commit_case(slot);
      run_checked(slot, GAP_NONE, "first-beat sweep: frame before the sweep");

      trial = 0;
      for (int lead = SWEEP_LEAD_FIRST; lead <= SWEEP_LEAD_LAST; lead++) begin
        for (int phase = 0; phase < 2; phase++) begin
          kind = trial % 3;
          trial++;

          // stage the command
          case (kind)
            SWEEP_READ_EVEN: point = FOREIGN_POINT;
            SWEEP_READ_ODD: point = FOREIGN_POINT + 1;
            default: point = dpr_bench::first_point(slot);
          endcase
          if (kind == SWEEP_WRITE) begin
            dpr_bench::table_stage(point, table_shadow[point]);
            command = COMMAND_WRITE;
            read_address = ADDR_STATUS;
          end
          else begin
            dpr_bench::reg_write(ADDR_TABLE_POINT, point);
            command = COMMAND_READ;
            read_address = ADDR_TABLE_DATA0;
          end

          // put the first beat on the chosen phase and the command around it
          dpr_bench::align_phase(logic'(phase) ^ logic'(SWEEP_AHEAD % 2));
          start = cycle;
          sof = start + SWEEP_AHEAD;
          fork
            begin
              dpr_bench::wait_until(sof - 1);
              dpr_bench::send_frame(slot, GAP_NONE, 1'b0, -1, 3'b000, -1, 1'b1, id);
              dpr_bench::wait_output_eof(id);
            end
            begin
              dpr_bench::wait_until(sof + lead);
              dpr_bench::transfer(TRANSFER_WRITE_READ, ADDR_TABLE_COMMAND, command, 4'hF, read_address, result);
            end
          join

          // check the command
          sof_phase = record_sof_phase[id % RECORDS];
          offset = int'(result.aw_cycle - record_sof_cycle[id % RECORDS]);
          label = $sformatf("first-beat sweep: table %s of point %0d %0d cycles from the first beat (phase %0d)",
                            access_name(kind == SWEEP_WRITE), point, offset, sof_phase);
          if (record_sof_cycle[id % RECORDS] != sof || sof_phase !== logic'(phase))
            dpr_bench::fail($sformatf("%s: bench put the first beat in cycle %0d on phase %0d, planned %0d on %0d",
                                      label, record_sof_cycle[id % RECORDS], sof_phase, sof, phase));
          if (result.status != STATUS_DONE || result.aw_cycle < 0)
            dpr_bench::fail($sformatf("%s: transfer did not complete", label));
          else if (result.bresp != OKAY && result.bresp != SLVERR)
            dpr_bench::fail($sformatf("%s: response %s", label, dpr_bench::response_name(result.bresp)));
          else begin
            if (kind != SWEEP_WRITE && result.bresp == OKAY && result.rdata !== table_shadow[point][31:0])
              dpr_bench::fail($sformatf("%s: TABLE_DATA0 0x%08h after the read, expected 0x%08h", label,
                                        result.rdata, table_shadow[point][31:0]));
            if (offset >= SWEEP_OFFSET_FIRST && offset < SWEEP_OFFSET_FIRST + SWEEP_OFFSETS)
              sweep_outcome[phase][offset - SWEEP_OFFSET_FIRST] |= result.bresp == OKAY ? ACCEPTED : REFUSED;
            dpr_bench::note($sformatf("%s: %s", label, dpr_bench::response_name(result.bresp)));
          end
          dpr_bench::check_frame(id, label);
          check_probes();
        end
      end

      // accepted before the first beat, refused from some offset on, on both phases
      for (int phase = 0; phase < 2; phase++) begin
        accepted_last = SWEEP_OFFSET_FIRST - 1;
        refused_first = SWEEP_OFFSET_FIRST + SWEEP_OFFSETS;
        for (int i = 0; i < SWEEP_OFFSETS; i++) begin
          if ((sweep_outcome[phase][i] & ACCEPTED) != 0)
            accepted_last = SWEEP_OFFSET_FIRST + i;
          if ((sweep_outcome[phase][i] & REFUSED) != 0 && refused_first == SWEEP_OFFSET_FIRST + SWEEP_OFFSETS)
            refused_first = SWEEP_OFFSET_FIRST + i;
        end
        $display("first-beat sweep: first beat on reg_clk phase %0d: table commands accepted up to %0d cycles from it, refused from %0d",
                 phase, accepted_last, refused_first);
        if (accepted_last < SWEEP_OFFSET_FIRST || refused_first >= SWEEP_OFFSET_FIRST + SWEEP_OFFSETS)
          dpr_bench::fail($sformatf("first-beat sweep: phase %0d did not see both outcomes", phase));
        else if (accepted_last > refused_first)
          dpr_bench::fail($sformatf("first-beat sweep: phase %0d: a command accepted %0d cycles from the first beat, after one refused at %0d",
                                    phase, accepted_last, refused_first));
        else if (accepted_last >= 2)
          dpr_bench::fail($sformatf("first-beat sweep: phase %0d: a command accepted %0d cycles after the first beat, when FRAME_ACTIVE is set",
                                    phase, accepted_last));
      end
      dpr_bench::check_errors(32'h0, "first-beat sweep");
    endtask

    // Case 8: stripes at several first columns and widths, back to back, with the
    // design bench's sequence (tables loaded during the flush, commits during frames).
    static task automatic stripes();
      int slot;
      sequence_length = 0;
      use_case("small", slot);
      dpr_bench::add_frame(slot, GAP_NONE, 0);
      use_case("borders", slot);
      dpr_bench::add_frame(slot, GAP_RANDOM, 0);
      use_case("limits", slot);
      dpr_bench::add_frame(slot, GAP_BLANKING, 12);
      use_case("extremes", slot);
      dpr_bench::add_frame(slot, GAP_NONE, 0);
      use_case("edge_tail", slot);
      dpr_bench::add_frame(slot, GAP_RANDOM, 0);
      use_case("small", slot);
      dpr_bench::add_frame(slot, GAP_NONE, 0);
      use_case("wide", slot);
      dpr_bench::add_frame(slot, GAP_NONE, 0);
      use_case("defocus_none", slot);
      dpr_bench::add_frame(slot, GAP_BLANKING, 5);
      use_case("flat", slot);
      dpr_bench::add_frame(slot, GAP_RANDOM, 0);
      use_case("medium", slot);
      dpr_bench::add_frame(slot, GAP_NONE, 0);
      dpr_bench::run_sequence("stripes");
      check_probes();
    endtask

    // Case 9: stripes that reach the high half, back to back in the same way: 1,024,
    // 1,022, 770 and 578 columns, a shift that changes at pair 256, the sensor's last
    // 1,024 columns and then 64 columns from 0, and 66 columns.
    static task automatic wide_stripes();
      int slot;
      sequence_length = 0;
      use_case("wide_random", slot);
      dpr_bench::add_frame(slot, GAP_NONE, 0);
      use_case("wide_1022", slot);
      dpr_bench::add_frame(slot, GAP_RANDOM, 0);
      use_case("wide_770", slot);
      dpr_bench::add_frame(slot, GAP_BLANKING, 12);
      use_case("wide_578", slot);
      dpr_bench::add_frame(slot, GAP_NONE, 0);
      use_case("half_seam", slot);
      dpr_bench::add_frame(slot, GAP_NONE, 0);
      use_case("wide_end", slot);
      dpr_bench::add_frame(slot, GAP_NONE, 0);
      use_case("small", slot);
      dpr_bench::add_frame(slot, GAP_NONE, 0);
      use_case("borders", slot);
      dpr_bench::add_frame(slot, GAP_RANDOM, 0);
      dpr_bench::run_sequence("wide stripes");
      check_probes();
    endtask

    // Case 10: scan shift with the design's clock running. Every clock gate is open in
    // shift, so every macro clock pin must see an edge in each shift cycle.
    static task automatic scan_shift();
      dpr_wide_probe_pkg::probe_record probe;
      longint release_cycle;
      int failed;

      // shift, with the probes' booking held until the reset after it
      dpr_wide_probe_pkg::armed = 1'b0;
      dpr_wide_probe_pkg::scan_shift = 1'b1;
      scan_request = 1'b1;
      dpr_bench::wait_cycles(SHIFT_CYCLES);
      scan_request = 1'b0;
      dpr_wide_probe_pkg::scan_shift = 1'b0;

      // Reset after the shift, because a shift leaves the registers of a netlist in any
      // state and its macros may be accessed meanwhile.
      dpr_bench::reset_pulse(RESET_CYCLES, release_cycle);
      dpr_bench::wait_cycles(4);
      dpr_wide_probe_pkg::armed = 1'b1;

      // one edge per shift cycle at every macro
      failed = 0;
      foreach (dpr_wide_probe_pkg::probes[i]) begin
        probe = dpr_wide_probe_pkg::probes[i];
        if (probe.shift_edges != SHIFT_CYCLES) begin
          failed++;
          dpr_bench::fail($sformatf("scan shift: %s: %0d edges at the clock pin in %0d cycles of scan shift",
                                    probe.path, probe.shift_edges, SHIFT_CYCLES));
        end
      end
      $display("scan shift: %0d cycles with scan_en high, %0d of %0d macro clock pins with an edge in each",
               SHIFT_CYCLES, dpr_wide_probe_pkg::probes.size() - failed, dpr_wide_probe_pkg::probes.size());
    endtask

    // Ends the run with the checks that need every frame.
    static function automatic void finish();
      dpr_wide_probe_pkg::probe_record probe;
      int rule_reads;
      check_frames(1'b1);
      if (table_probe[TABLE_EVEN] >= 0) begin
        for (int t = 0; t < 2; t++) begin
          probe = dpr_wide_probe_pkg::probes[table_probe[t]];
          if (probe.row_log.size() > 0)
            dpr_bench::fail($sformatf("table reads: %s table: %0d accesses at beats of no checked row, the first in cycle %0d",
                                      table_name(t), probe.row_log.size(), probe.row_log[0].cycle));
          if (probe.port_log.size() > 0)
            dpr_bench::fail($sformatf("table reads: %s table: %0d accesses outside frames with no table command, the first in cycle %0d",
                                      table_name(t), probe.port_log.size(), probe.port_log[0].cycle));
          check_port_clock(t, "the end");
        end
      end
      else
        dpr_bench::fail("wide: the tables were never named, no table command completed");
      foreach (dpr_wide_probe_pkg::probes[i]) begin
        probe = dpr_wide_probe_pkg::probes[i];
        if (probe.idle_edges > 0 || probe.edges != probe.accesses)
          dpr_bench::fail($sformatf("macro clock: %s: %0d edges at the clock pin for %0d accesses over the run, %0d while ce_in is low",
                                    probe.path, probe.edges, probe.accesses, probe.idle_edges));
        if (probe.clock_low_edges > 0)
          dpr_bench::fail($sformatf("macro clock: %s: %0d edges at the clock pin while clk is low",
                                    probe.path, probe.clock_low_edges));
      end
      if (line_cycle_errors > REPORT_LIMIT)
        dpr_bench::fail($sformatf("line buffers: %0d more cycles with the wrong macro accesses", line_cycle_errors - REPORT_LIMIT));
      if (late_writes > REPORT_LIMIT)
        dpr_bench::fail($sformatf("line buffers: %0d more writes after a frame's last row", late_writes - REPORT_LIMIT));
      for (int i = 0; i < LINE_MACROS; i++)
        if (macro_words[i] == 0)
          dpr_bench::fail($sformatf("line buffers: no word of a frame checked in %s", macro_name(i / HALVES, i % HALVES)));
      if (rows_checked == 0 || line_frames == 0 || half_rows == 0 || wide_rows == 0)
        dpr_bench::fail($sformatf("wide: %0d table rows, %0d of 512 and %0d of 1,024 columns, and %0d frames of line-buffer words checked",
                                  rows_checked, half_rows, wide_rows, line_frames));

      // report
      $display("wide: %0d frames, %0d rows with %0d beats at the table stage, %0d of them 512-column and %0d 1,024-column rows",
               frame_state.size(), rows_checked, beats_read, half_rows, wide_rows);
      $display("wide: table reads at beats: even %0d, odd %0d, where a read at every beat would make %0d each",
               table_reads[TABLE_EVEN], table_reads[TABLE_ODD], beats_read);
      $display("wide: %0d table commands with %0d table accesses outside frames", port_commands, port_accesses);
      $display("wide: %0d cycles of line-buffer accesses, each one macro per slot in one half",
               line_cycles);
      $display("wide: %0d frames and %0d line-buffer rows followed whole, %0d words against the model's",
               line_frames, line_rows, words_checked);
      $display("wide: every probe: clock edges equal accesses, none while ce_in or clk is low");
      foreach (dpr_wide_probe_pkg::probes[i]) begin
        probe = dpr_wide_probe_pkg::probes[i];
        $display("wide: %s: %0d accesses, %0d clock edges", probe.path, probe.accesses, probe.edges);
      end
      for (int i = 0; i < LINE_MACROS; i++)
        $display("wide: %s: %0d words checked", macro_name(i / HALVES, i % HALVES), macro_words[i]);
      if (error_count == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL (%0d errors)", error_count);
      $finish;
    endfunction

    static task automatic main();
      setup();
      @(negedge clk);
      dpr_bench::start_block();
      find_probes();
      dpr_wide_probe_pkg::armed = 1'b1;
      commit_rule();
      port_then_frame();
      row_on_last_point();
      reset_and_abandon();
      high_half_abandon();
      defocus_force();
      first_beat_sweep();
      stripes();
      wide_stripes();
      dpr_bench::wait_cycles(4);
      scan_shift();
      finish();
    endtask

  endclass

endpackage

module wide_tb;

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
    scan_en_drive = dpr_tb_pkg::scan_en | wide_pkg::scan_request;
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

  // drive the inputs an eighth of a period after the falling edge, then name the beat
  initial begin
    dpr_bench::drive_idle_inputs();
    copy_inputs();
    forever begin
      @(negedge clk);
      #(period_ns / 8.0);
      dpr_bench::service_cycle();
      wide_pkg::wide::observe_cycle();
      copy_inputs();
    end
  end

  initial
    wide_pkg::wide::main();

endmodule
