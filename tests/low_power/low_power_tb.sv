// Table reads and gated macro clocks

`timescale 1ns/1ps

package low_power_pkg;

  import dpr_tb_pkg::*;

  localparam int TABLE_EVEN = 0;
  localparam int TABLE_ODD = 1;
  localparam int LINE_BUFFERS = 5;
  localparam int REPORT_LIMIT = 3;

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
  longint frame_sof [$];
  longint frame_end [$];
  int frame_state [$];
  bit frame_clean [$];
  int frame_first_row [$];
  int frame_rows [$];
  int frames_checked;
  bit reset_since_frame;

  // rows seen at the pins, by serial number
  int row_frame [$];
  int row_number [$];
  int row_beats [$];

  // beat on the pins
  int tag_frame;
  int tag_beat;

  // probes by role
  int table_candidate [$];
  int table_probe [2];
  int line_probe [$];
  int line_checked [$];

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
  int wide_rows;
  int line_rows;
  int port_accesses;
  int port_commands;
  int sweep_outcome [2][SWEEP_OFFSETS];

  // scan_en held high on top of the design bench's drive
  bit scan_request;

  class low_power;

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
      watchdog_limit = 150000;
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
      test_name = "low_power";
      if (!$value$plusargs("seed=%d", seed))
        seed = 1;
      random_state = 32'h2545_F491 ^ (32'(seed) * 32'h9E37_79B9);
      if (random_state == 0)
        random_state = 32'h1;

      // clear the own state
      frames_checked = 0;
      reset_since_frame = 1'b0;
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
      wide_rows = 0;
      line_rows = 0;
      port_accesses = 0;
      port_commands = 0;
      foreach (sweep_outcome[phase, offset])
        sweep_outcome[phase][offset] = 0;
      scan_request = 1'b0;
      dpr_macro_probe_pkg::scan_shift = 1'b0;
      for (int i = 0; i <= dpr_macro_probe_pkg::TABLE_STAGE; i++)
        dpr_macro_probe_pkg::next_cycle(0, dpr_macro_probe_pkg::NO_ROW, 0);
      dpr_bench::note($sformatf("test low_power, seed %0d, clock period %0.3f ns", seed, period_ns));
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

    // Sorts the bound probes into tables and line buffers.
    static function automatic void find_probes();
      dpr_macro_probe_pkg::probe_record probe;
      for (int i = 0; i < dpr_macro_probe_pkg::probes.size(); i++) begin
        probe = dpr_macro_probe_pkg::probes[i];
        if (probe.kind == dpr_macro_probe_pkg::KIND_TABLE)
          table_candidate.push_back(i);
        else begin
          line_probe.push_back(i);
          line_checked.push_back(-1);
        end
      end
      dpr_bench::note($sformatf("low_power: %0d probes in fakeram_256x128, %0d in fakeram_256x64",
                                table_candidate.size(), line_probe.size()));
      if (table_candidate.size() != 2 || line_probe.size() != LINE_BUFFERS) begin
        dpr_bench::fail($sformatf("low_power: %0d table and %0d line-buffer probes bound, 2 and %0d expected",
                                  table_candidate.size(), line_probe.size(), LINE_BUFFERS));
        finish();
      end
    endfunction

    // Per cycle, after the bench has driven the pins: name the beat for the probes, and
    // follow the frames and the table commands.
    static function automatic void observe_cycle();
      int row;
      int pair;
      int slot;
      row = dpr_macro_probe_pkg::NO_ROW;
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
      dpr_macro_probe_pkg::next_cycle(cycle, row, pair);
      if (pix_out_valid === 1'b1 && pix_out_eof === 1'b1)
        output_ended();
      watch_port();
    endfunction

    static function automatic void reset_seen();
      for (int f = 0; f < frame_state.size(); f++)
        if (frame_state[f] == FRAME_OPEN || frame_state[f] == FRAME_SENT)
          frame_state[f] = FRAME_ABANDONED;
      tag_frame = -1;
      reset_since_frame = 1'b1;
      port_point = '0;
      port_command_open = 1'b0;
    endfunction

    // A frame start abandons the frame still being sent.
    static function automatic void frame_started();
      int frame;
      if (tag_frame >= 0)
        frame_state[tag_frame] = FRAME_ABANDONED;
      tag_frame = -1;
      if (sof_driven_frame < 0) begin
        dpr_bench::fail("low_power: pix_in_sof from no frame of the bench");
        return;
      end
      frame = frame_id.size();
      frame_id.push_back(sof_driven_frame);
      frame_slot.push_back(record_slot[sof_driven_frame % RECORDS]);
      frame_sof.push_back(cycle);
      frame_end.push_back(-1);
      frame_state.push_back(FRAME_OPEN);
      frame_clean.push_back(frame == 0 || reset_since_frame || frame_state[frame - 1] == FRAME_ENDED);
      frame_first_row.push_back(row_frame.size());
      frame_rows.push_back(0);
      reset_since_frame = 1'b0;
      tag_frame = frame;
      tag_beat = 0;
    endfunction

    static function automatic void output_ended();
      for (int f = 0; f < frame_state.size(); f++) begin
        if (frame_state[f] == FRAME_SENT) begin
          frame_state[f] = FRAME_ENDED;
          frame_end[f] = cycle;
          return;
        end
      end
      dpr_bench::fail("low_power: pix_out_eof while no frame was sent whole");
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
      dpr_macro_probe_pkg::probe_record candidate [2];
      dpr_macro_probe_pkg::probe_record probe [2];
      dpr_macro_probe_pkg::access_t entry;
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
        candidate[0] = dpr_macro_probe_pkg::probes[table_candidate[0]];
        candidate[1] = dpr_macro_probe_pkg::probes[table_candidate[1]];
        found = -1;
        if (candidate[0].port_log.size() == 1 && candidate[1].port_log.size() == 0)
          found = 0;
        if (candidate[1].port_log.size() == 1 && candidate[0].port_log.size() == 0)
          found = 1;
        if (found >= 0) begin
          table_probe[table_index] = table_candidate[found];
          table_probe[1 - table_index] = table_candidate[1 - found];
          dpr_bench::note($sformatf("low_power: %s table %s", table_name(table_index), candidate[found].path));
          dpr_bench::note($sformatf("low_power: %s table %s", table_name(1 - table_index), candidate[1 - found].path));
        end
      end
      if (table_probe[TABLE_EVEN] < 0) begin
        dpr_bench::fail($sformatf("low_power: %s: the tables cannot be told apart by their accesses", what));
        return;
      end
      probe[TABLE_EVEN] = dpr_macro_probe_pkg::probes[table_probe[TABLE_EVEN]];
      probe[TABLE_ODD] = dpr_macro_probe_pkg::probes[table_probe[TABLE_ODD]];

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
      dpr_macro_probe_pkg::probe_record probe;
      dpr_macro_probe_pkg::bucket_t bucket;
      probe = dpr_macro_probe_pkg::probes[table_probe[table_index]];
      if (port_clock_reported || !probe.rows.exists(dpr_macro_probe_pkg::NO_ROW))
        return;
      bucket = probe.rows[dpr_macro_probe_pkg::NO_ROW];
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
      dpr_macro_probe_pkg::probe_record probe;
      dpr_macro_probe_pkg::access_t seen [$];
      dpr_macro_probe_pkg::bucket_t bucket;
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
      probe = dpr_macro_probe_pkg::probes[table_probe[table_index]];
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

    // Checks the line-buffer rows of a frame that ended and started clean: HEIGHT + 2
    // rows (the flush rows included) of one access per beat at the pair address, each
    // row written into one buffer, in turn over the five.
    static function automatic void check_line_frame(input int frame);
      dpr_macro_probe_pkg::probe_record probe;
      int runs [int];
      int found_runs;
      int run;
      int writer [$];
      int slot;
      int expected_rows;
      int pairs;
      int writes;
      int found;
      int count;
      string where;
      slot = frame_slot[frame];
      pairs = case_pairs[slot];
      expected_rows = case_height[slot] + 2;
      where = $sformatf("line buffers, %s", frame_name(frame));

      // take each buffer's rows that start within the frame, by buffer and row
      for (int k = 0; k < LINE_BUFFERS; k++) begin
        probe = dpr_macro_probe_pkg::probes[line_probe[k]];
        found_runs = 0;
        foreach (probe.rows[key]) begin
          if (key > 0 && probe.rows[key].first_cycle >= frame_sof[frame] && probe.rows[key].first_cycle <= frame_end[frame]) begin
            runs[k * 65536 + found_runs] = key;
            found_runs++;
          end
        end
        if (found_runs != expected_rows) begin
          dpr_bench::fail($sformatf("%s: %0d rows at %s, expected %0d", where, found_runs, probe.path,
                                    expected_rows));
          return;
        end
      end

      // check each row
      for (int i = 0; i < expected_rows; i++) begin
        found = -1;
        count = 0;
        for (int k = 0; k < LINE_BUFFERS; k++) begin
          probe = dpr_macro_probe_pkg::probes[line_probe[k]];
          run = runs[k * 65536 + i];
          if (probe.rows[run].accesses != pairs || probe.rows[run].out_of_order != 0) begin
            dpr_bench::fail($sformatf("%s row %0d: %0d accesses, %0d out of pair order, at %s; expected %0d in order",
                                      where, i, probe.rows[run].accesses, probe.rows[run].out_of_order,
                                      probe.path, pairs));
            return;
          end
          writes = probe.rows[run].writes;
          if (writes == pairs) begin
            found = k;
            count++;
          end
          else if (writes != 0) begin
            dpr_bench::fail($sformatf("%s row %0d: %0d writes of %0d accesses at %s", where, i, writes, pairs,
                                      probe.path));
            return;
          end
        end
        if (count != 1) begin
          dpr_bench::fail($sformatf("%s row %0d: written into %0d buffers, expected one", where, i, count));
          return;
        end
        if (i >= LINE_BUFFERS && found != writer[i - LINE_BUFFERS]) begin
          dpr_bench::fail($sformatf("%s row %0d: written into another buffer than row %0d", where, i, i - LINE_BUFFERS));
          return;
        end
        for (int j = 0; j < i && j < LINE_BUFFERS; j++)
          if (i < LINE_BUFFERS && writer[j] == found) begin
            dpr_bench::fail($sformatf("%s row %0d: written into the buffer of row %0d", where, i, j));
            return;
          end
        writer.push_back(found);
      end
      line_rows += expected_rows;
    endfunction

    // Checks the clock edges of every line-buffer row that has ended, or of all at the end.
    static function automatic void check_line_runs(input bit final_check);
      dpr_macro_probe_pkg::probe_record probe;
      dpr_macro_probe_pkg::bucket_t bucket;
      int reported;
      for (int k = 0; k < line_probe.size(); k++) begin
        probe = dpr_macro_probe_pkg::probes[line_probe[k]];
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
          dpr_bench::fail("low_power: frames ran before any table command named the tables");
        return;
      end
      while (frames_checked < frame_state.size()) begin
        if (frame_state[frames_checked] != FRAME_ENDED && frame_state[frames_checked] != FRAME_ABANDONED) begin
          if (!final_check)
            break;
          dpr_bench::fail($sformatf("low_power: %s neither ended nor was abandoned", frame_name(frames_checked)));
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
            wide_rows++;
        end
        for (int t = 0; t < 2; t++) begin
          reads[t] = table_reads[t] - reads[t];
          if (failed[t] > REPORT_LIMIT)
            dpr_bench::fail($sformatf("table reads: %s table, %s: %0d more rows fail", table_name(t),
                                      frame_name(frames_checked), failed[t] - REPORT_LIMIT));
        end

        // line buffers of a whole frame
        if (frame_state[frames_checked] == FRAME_ENDED && frame_clean[frames_checked])
          check_line_frame(frames_checked);
        outcome = "abandoned";
        if (frame_state[frames_checked] == FRAME_ENDED)
          outcome = "ended";
        if (frame_state[frames_checked] == FRAME_ENDED && frame_clean[frames_checked])
          outcome = $sformatf("%s, line buffers %0d rows of %0d", outcome, case_height[slot] + 2, case_pairs[slot]);
        dpr_bench::note($sformatf("low_power: %s, %0d rows, %0d beats, table reads even %0d odd %0d, %s",
                                  frame_name(frames_checked), frame_rows[frames_checked], beats,
                                  reads[TABLE_EVEN], reads[TABLE_ODD], outcome));
        frames_checked++;
      end
      check_line_runs(final_check);
    endfunction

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

    // Case 1: the wrappers hold a word from a register-port read of the frame's first
    // point, or a stale word at its address, when the frame starts.
    static task automatic port_then_frame();
      int slot;
      int first;
      dpr_bench::load_case("medium", slot);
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

    // Case 2: a frame start cuts a frame inside row 1 before either table's address has
    // moved on, so the new frame starts on the points where the cut row ended.
    static task automatic row_on_last_point();
      int slot;
      int cut;
      int id;
      dpr_bench::load_case("small", slot);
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

    // Case 3: a reset inside row 1 of a frame, then a frame; ENABLE cleared inside row 1
    // of a frame, then a frame.
    static task automatic reset_and_abandon();
      int slot;
      int cut;
      longint release_cycle;
      dpr_bench::load_case("medium", slot);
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

    // Case 4: one table command at each offset from a frame's first beat, on both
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
      dpr_bench::load_case("borders", slot);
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

    // Case 5: stripes at several first columns and widths, back to back, with the
    // design bench's sequence (tables loaded during the flush, commits during frames).
    static task automatic stripes();
      int slot;
      sequence_length = 0;
      dpr_bench::load_case("small", slot);
      dpr_bench::add_frame(slot, GAP_NONE, 0);
      dpr_bench::load_case("borders", slot);
      dpr_bench::add_frame(slot, GAP_RANDOM, 0);
      dpr_bench::load_case("limits", slot);
      dpr_bench::add_frame(slot, GAP_BLANKING, 12);
      dpr_bench::load_case("extremes", slot);
      dpr_bench::add_frame(slot, GAP_NONE, 0);
      dpr_bench::load_case("edge_tail", slot);
      dpr_bench::add_frame(slot, GAP_RANDOM, 0);
      dpr_bench::load_case("small", slot);
      dpr_bench::add_frame(slot, GAP_NONE, 0);
      dpr_bench::load_case("wide", slot);
      dpr_bench::add_frame(slot, GAP_NONE, 0);
      dpr_bench::load_case("defocus_none", slot);
      dpr_bench::add_frame(slot, GAP_BLANKING, 5);
      dpr_bench::load_case("flat", slot);
      dpr_bench::add_frame(slot, GAP_RANDOM, 0);
      dpr_bench::load_case("medium", slot);
      dpr_bench::add_frame(slot, GAP_NONE, 0);
      dpr_bench::run_sequence("stripes");
      check_probes();
    endtask

    // Case 6: scan shift with the design's clock running. Every clock gate is open in
    // shift, so every macro clock pin must see an edge in each shift cycle.
    static task automatic scan_shift();
      dpr_macro_probe_pkg::probe_record probe;
      longint release_cycle;
      int failed;

      // shift, with the probes' booking held until the reset after it
      dpr_macro_probe_pkg::armed = 1'b0;
      dpr_macro_probe_pkg::scan_shift = 1'b1;
      scan_request = 1'b1;
      dpr_bench::wait_cycles(SHIFT_CYCLES);
      scan_request = 1'b0;
      dpr_macro_probe_pkg::scan_shift = 1'b0;

      // Reset after the shift, because a shift leaves the registers of a netlist in any
      // state and its macros may be accessed meanwhile.
      dpr_bench::reset_pulse(RESET_CYCLES, release_cycle);
      dpr_bench::wait_cycles(4);
      dpr_macro_probe_pkg::armed = 1'b1;

      // one edge per shift cycle at every macro
      failed = 0;
      foreach (dpr_macro_probe_pkg::probes[i]) begin
        probe = dpr_macro_probe_pkg::probes[i];
        if (probe.shift_edges != SHIFT_CYCLES) begin
          failed++;
          dpr_bench::fail($sformatf("scan shift: %s: %0d edges at the clock pin in %0d cycles of scan shift",
                                    probe.path, probe.shift_edges, SHIFT_CYCLES));
        end
      end
      $display("scan shift: %0d cycles with scan_en high, %0d of %0d macro clock pins with an edge in each",
               SHIFT_CYCLES, dpr_macro_probe_pkg::probes.size() - failed, dpr_macro_probe_pkg::probes.size());
    endtask

    // Ends the run with the checks that need every frame.
    static function automatic void finish();
      dpr_macro_probe_pkg::probe_record probe;
      int rule_reads;
      check_frames(1'b1);
      if (table_probe[TABLE_EVEN] >= 0) begin
        for (int t = 0; t < 2; t++) begin
          probe = dpr_macro_probe_pkg::probes[table_probe[t]];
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
        dpr_bench::fail("low_power: the tables were never named, no table command completed");
      foreach (dpr_macro_probe_pkg::probes[i]) begin
        probe = dpr_macro_probe_pkg::probes[i];
        if (probe.idle_edges > 0 || probe.edges != probe.accesses)
          dpr_bench::fail($sformatf("macro clock: %s: %0d edges at the clock pin for %0d accesses over the run, %0d while ce_in is low",
                                    probe.path, probe.edges, probe.accesses, probe.idle_edges));
        if (probe.clock_low_edges > 0)
          dpr_bench::fail($sformatf("macro clock: %s: %0d edges at the clock pin while clk is low",
                                    probe.path, probe.clock_low_edges));
      end
      if (rows_checked == 0 || line_rows == 0 || wide_rows == 0)
        dpr_bench::fail($sformatf("low_power: %0d table rows, %0d of 512 columns, and %0d line-buffer rows checked",
                                  rows_checked, wide_rows, line_rows));

      // report
      $display("low_power: %0d frames, %0d rows with %0d beats at the table stage, %0d of them 512-column rows",
               frame_state.size(), rows_checked, beats_read, wide_rows);
      $display("low_power: table reads at beats: even %0d, odd %0d, where a read at every beat would make %0d each",
               table_reads[TABLE_EVEN], table_reads[TABLE_ODD], beats_read);
      $display("low_power: %0d table commands with %0d table accesses outside frames", port_commands, port_accesses);
      $display("low_power: %0d line-buffer rows checked whole; every probe: clock edges equal accesses, none while ce_in or clk is low",
               line_rows);
      foreach (dpr_macro_probe_pkg::probes[i]) begin
        probe = dpr_macro_probe_pkg::probes[i];
        $display("low_power: %s: %0d accesses, %0d clock edges", probe.path, probe.accesses, probe.edges);
      end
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
      dpr_macro_probe_pkg::armed = 1'b1;
      port_then_frame();
      row_on_last_point();
      reset_and_abandon();
      first_beat_sweep();
      stripes();
      dpr_bench::wait_cycles(4);
      scan_shift();
      finish();
    endtask

  endclass

endpackage

module low_power_tb;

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
    scan_en_drive = dpr_tb_pkg::scan_en | low_power_pkg::scan_request;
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
      low_power_pkg::low_power::observe_cycle();
      copy_inputs();
    end
  end

  initial
    low_power_pkg::low_power::main();

endmodule
