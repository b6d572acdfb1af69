// Stream control

module dpr_stream_control
  import dpr_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,

  // pixel input
  input  logic                    pix_in_valid,
  input  logic                    pix_in_sof,
  input  logic                    pix_in_eol,
  input  logic                    pix_in_eof,
  input  logic [PIX_IN_BITS-1:0]  pix_in_data,

  // stage 1
  output logic                    advance,
  output dpr_beat_t               beat1,
  output logic [PIX_IN_BITS-1:0]  pixels1,

  // live output role at stage OUTPUT_STAGE-1
  output logic                    out_live,

  // active set for the datapath
  output logic [12:0]             first_column,
  output logic [8:0]              pairs,
  output logic [3:0]              disparity_threshold,
  output logic [3:0]              confidence_threshold,
  output logic [3:0]              confidence_shift,
  output logic [15:0]             epsilon,
  output logic [4:0]              blend,

  // table engine to shading
  output logic                    table_access,
  output logic                    table_write,
  output logic [8:0]              table_point,
  output logic [127:0]            table_write_data,
  input  logic [127:0]            table_read_data,

  // register port control
  input  logic                    enable,

  // register port staged set and commit
  input  logic [12:0]             staged_first_column,
  input  logic [9:0]              staged_width,
  input  logic [15:0]             staged_height,
  input  logic [3:0]              staged_disparity_threshold,
  input  logic [3:0]              staged_confidence_threshold,
  input  logic [3:0]              staged_confidence_shift,
  input  logic [15:0]             staged_epsilon,
  input  logic [4:0]              staged_blend,
  input  logic                    commit_toggle,
  output logic                    commit_ack,

  // register port error clear
  input  logic                    clear_toggle,
  input  logic [1:0]              clear_mask,
  output logic                    clear_ack,

  // register port table command
  input  logic                    table_toggle,
  input  logic                    table_request_write,
  input  logic [8:0]              table_request_point,
  input  logic [127:0]            table_request_data,
  output logic                    table_ack,
  output logic                    table_error,
  output logic [127:0]            table_response_data,

  // register port status levels
  output logic                    commit_pending,
  output logic                    frame_active,
  output logic                    flush_active,
  output logic [1:0]              errors,
  output logic [15:0]             frame_count,
  output logic [12:0]             active_first_column,
  output logic [9:0]              active_width,
  output logic [15:0]             active_height
);

  // A row's last output role rides on the SEARCH_DELAY-th beat after the row and
  // needs OUTPUT_STAGE-2 further beats to reach the output register (PAD_BEATS).
  localparam int PAD_BITS = $clog2(PAD_BEATS + 1);

  // padding that pushes an abandoned frame out of the table stages
  localparam int ABANDON_PAD = 2;

  localparam int HISTORY = SEARCH_DELAY;

  typedef enum logic [1:0] {
    ENGINE_IDLE,
    ENGINE_ACCESS,
    ENGINE_WAIT,
    ENGINE_CAPTURE
  } engine_t;

  // stage 0
  logic                    in_valid_q;
  logic                    in_sof_q;
  logic                    in_eol_q;
  logic                    in_eof_q;
  logic [PIX_IN_BITS-1:0]  in_data_q;
  logic                    enable_q;

  // committed and active sets
  logic [12:0]             committed_first_column;
  logic [9:0]              committed_width;
  logic [15:0]             committed_height;
  logic [3:0]              committed_disparity_threshold;
  logic [3:0]              committed_confidence_threshold;
  logic [3:0]              committed_confidence_shift;
  logic [15:0]             committed_epsilon;
  logic [4:0]              committed_blend;
  logic [7:0]              pairs_last;
  logic [7:0]              pairs_penultimate;
  logic [7:0]              tail_start;
  logic [15:0]             height_last;
  logic [15:0]             height_penultimate;

  // frame state
  logic                    frame_open;
  logic [7:0]              in_pair;
  logic [15:0]             in_row;
  logic [2:0]              in_slot;
  logic                    in_pair_first;
  logic                    in_pair_last;
  logic                    in_row_last;
  logic [PAD_BITS-1:0]     pad_remaining;
  logic [HISTORY-1:0]      history;
  logic [7:0]              out_pair;
  logic [15:0]             out_row;
  logic [OUTPUT_STAGE-1:2] live;
  logic                    table_stage_2;
  logic                    table_stage_3;
  logic [15:0]             period_count;
  logic [15:0]             period_target;
  logic                    period_reached;

  // flush state
  logic                    flush_window;
  logic                    flush_wait;
  logic                    flush_running;
  logic                    flush_second;
  logic                    flush_tail;
  logic [2:0]              flush_end;

  // table engine
  engine_t                 engine_state;

  // stage 0 decisions
  logic                    beat_present;
  logic                    sof_beat;
  logic                    start;
  logic                    start_clean;
  logic                    continue_beat;
  logic                    stray_beat;
  logic                    markers_ok;
  logic                    count;
  logic                    accept;
  logic                    eof_accept;
  logic                    marker_event;
  logic                    flush_input_event;
  logic                    abandon;
  logic                    flush_row_start;
  logic                    flush_emit;
  logic                    role_emit;
  logic                    pad_active;
  logic                    emit;
  logic                    last_pad;
  logic                    row_begin;

  // emitted beat roles
  logic [15:0]             role_row;
  logic [7:0]              role_pair;
  logic [2:0]              role_slot;
  logic                    role_pair_first;
  logic                    role_pair_last;
  logic                    out_shift;
  logic                    out_tail_now;
  logic [4:0]              tail_index_now;

  // next states for the table stage occupancy
  logic                    frame_open_next;
  logic                    table_stage_1_next;
  logic                    table_stage_2_next;
  logic                    table_stage_3_next;

  // register port requests
  logic                    commit_request;
  logic                    clear_request;
  logic                    table_request;
  logic                    table_busy;

  // register the input pins
  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid_q <= 1'b0;
      enable_q <= 1'b0;
    end else begin
      in_valid_q <= pix_in_valid;
      enable_q <= enable;
    end
  end

  always_ff @(posedge clk) begin
    in_sof_q <= pix_in_sof;
    in_eol_q <= pix_in_eol;
    in_eof_q <= pix_in_eof;
    in_data_q <= pix_in_data;
  end

  // classify the beat at stage 0
  assign beat_present = in_valid_q & enable_q;
  assign flush_input_event = beat_present & flush_window;
  assign sof_beat = beat_present & ~flush_window & in_sof_q;
  assign continue_beat = beat_present & ~flush_window & ~in_sof_q & frame_open;
  assign stray_beat = beat_present & ~flush_window & ~in_sof_q & ~frame_open;
  assign start = sof_beat;
  assign start_clean = sof_beat & ~in_eol_q & ~in_eof_q;

  // check the markers against the counts
  assign markers_ok = (in_eol_q == in_pair_last) & (in_eof_q == (in_pair_last & in_row_last));

  assign accept = start_clean | (continue_beat & markers_ok);
  assign eof_accept = continue_beat & markers_ok & in_pair_last & in_row_last;

  assign marker_event = (sof_beat & frame_open)
                      | (sof_beat & (in_eol_q | in_eof_q))
                      | (continue_beat & ~markers_ok)
                      | stray_beat;

  assign abandon = (frame_open & ~enable_q)
                 | (sof_beat & frame_open)
                 | (sof_beat & (in_eol_q | in_eof_q))
                 | (continue_beat & ~markers_ok);

  // Choose the beat for stage 1. A beat that fails the marker check still
  // leaves as a padding beat, so emit and the counters do not wait for the check.
  assign flush_row_start = flush_wait & period_reached;
  assign flush_emit = flush_running | flush_row_start;
  assign count = start | continue_beat | flush_emit;
  assign role_emit = accept | flush_emit;
  assign pad_active = (pad_remaining != '0);
  assign emit = count | pad_active | (frame_open & ~enable_q);
  assign last_pad = flush_tail & (pad_remaining == PAD_BITS'(1));

  // assign the input role
  assign role_row = start ? 16'd0 : in_row;
  assign role_pair = start ? 8'd0 : in_pair;
  assign role_slot = start ? 3'd0 : in_slot;
  assign role_pair_first = start | in_pair_first;
  assign role_pair_last = ~start & in_pair_last;
  assign row_begin = count & role_pair_first;

  // take the output role from SEARCH_DELAY beats back
  assign out_shift = emit & history[HISTORY-1];
  assign out_tail_now = (out_pair >= tail_start);
  assign tail_index_now = 5'(out_pair - tail_start);

  // load the stage-1 register
  always_ff @(posedge clk) begin
    if (rst) begin
      beat1 <= '0;
    end else begin
      beat1.valid <= emit;
      if (emit) begin
        beat1.in_valid <= role_emit;
        beat1.in_flush <= flush_emit;
        beat1.row <= role_row;
        beat1.pair <= role_pair;
        beat1.pair_first <= role_pair_first;
        beat1.pair_last <= role_pair_last;
        beat1.slot <= role_slot;
        beat1.out_valid <= history[HISTORY-1] & ~abandon;
        beat1.out_row_odd <= out_row[0];
        beat1.out_pair <= out_pair;
        beat1.out_tail <= out_tail_now;
        beat1.tail_index <= tail_index_now;
        beat1.out_sof <= history[HISTORY-1] & ~abandon & (out_row == 16'd0) & (out_pair == 8'd0);
        beat1.out_eol <= history[HISTORY-1] & ~abandon & (out_pair == pairs_last);
        beat1.out_eof <= history[HISTORY-1] & ~abandon & (out_pair == pairs_last) & (out_row == height_last);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid_q) begin
      pixels1 <= in_data_q;
    end
  end

  assign advance = beat1.valid;

  // Count rows and pairs. After a marker error the counts are left as they
  // are, because the next frame start overrides them.
  always_ff @(posedge clk) begin
    if (rst) begin
      in_pair <= '0;
      in_row <= '0;
      in_slot <= '0;
      in_pair_first <= 1'b1;
      in_pair_last <= 1'b0;
      in_row_last <= 1'b0;
    end else if (count) begin
      if (role_pair_last) begin
        in_pair <= 8'd0;
        in_row <= role_row + 16'd1;
        in_slot <= (role_slot == 3'd4) ? 3'd0 : role_slot + 3'd1;
        in_pair_first <= 1'b1;
        in_pair_last <= 1'b0;
        in_row_last <= (in_row == height_penultimate);
      end else begin
        in_pair <= role_pair + 8'd1;
        in_row <= role_row;
        in_slot <= role_slot;
        in_pair_first <= 1'b0;
        in_pair_last <= ~start & (in_pair == pairs_penultimate);
        in_row_last <= ~start & in_row_last;
      end
    end
  end

  // open and close the frame
  always_ff @(posedge clk) begin
    if (rst) begin
      frame_open <= 1'b0;
    end else begin
      frame_open <= frame_open_next;
    end
  end

  always_comb begin
    frame_open_next = frame_open;
    if (start_clean) begin
      frame_open_next = 1'b1;
    end else if (abandon || eof_accept) begin
      frame_open_next = 1'b0;
    end
  end

  // count padding beats
  always_ff @(posedge clk) begin
    if (rst) begin
      pad_remaining <= '0;
    end else if (abandon) begin
      pad_remaining <= PAD_BITS'(ABANDON_PAD - 1);
    end else if (count && role_pair_last) begin
      pad_remaining <= PAD_BITS'(PAD_BEATS);
    end else if (row_begin) begin
      // A new row takes over from padding; a gap inside it must hold the pipeline.
      pad_remaining <= '0;
    end else if (emit && pad_active) begin
      pad_remaining <= pad_remaining - PAD_BITS'(1);
    end
  end

  // remember which recent beats produce an output
  always_ff @(posedge clk) begin
    if (rst || abandon) begin
      history <= '0;
    end else if (emit) begin
      history <= {history[HISTORY-2:0], role_emit & (role_row[15:1] != 15'd0)};
    end
  end

  // count output roles
  always_ff @(posedge clk) begin
    if (rst || start) begin
      out_pair <= '0;
      out_row <= '0;
    end else if (out_shift) begin
      if (out_pair == pairs_last) begin
        out_pair <= 8'd0;
        out_row <= out_row + 16'd1;
      end else begin
        out_pair <= out_pair + 8'd1;
      end
    end
  end

  // Clear the live bit of every beat in flight when a frame is abandoned, so
  // that the output register drops their output roles.
  always_ff @(posedge clk) begin
    if (rst || abandon) begin
      live <= '0;
    end else if (advance) begin
      live <= {live[OUTPUT_STAGE-2:2], 1'b1};
    end
  end

  // Also drop the beat that leaves in the abandoning cycle itself.
  assign out_live = live[OUTPUT_STAGE-1] & ~abandon;

  // track input beats in the table stages
  assign table_stage_1_next = accept;
  assign table_stage_2_next = advance ? (beat1.in_valid & ~beat1.in_flush) : table_stage_2;
  assign table_stage_3_next = advance ? table_stage_2 : table_stage_3;

  always_ff @(posedge clk) begin
    if (rst) begin
      table_stage_2 <= 1'b0;
      table_stage_3 <= 1'b0;
      frame_active <= 1'b0;
    end else begin
      table_stage_2 <= table_stage_2_next;
      table_stage_3 <= table_stage_3_next;
      frame_active <= frame_open_next | table_stage_1_next | table_stage_2_next | table_stage_3_next;
    end
  end

  // Measure the line period from row HEIGHT-2 to HEIGHT-1. The compare is
  // registered, so it looks one count ahead.
  always_ff @(posedge clk) begin
    if (rst) begin
      period_count <= '0;
      period_target <= '0;
      period_reached <= 1'b0;
    end else begin
      if (row_begin) begin
        period_count <= 16'd1;
      end else if (period_count != 16'hFFFF) begin
        period_count <= period_count + 16'd1;
      end
      if (continue_beat && in_pair_first && in_row_last) begin
        period_target <= period_count - 16'd1;
      end
      period_reached <= ~row_begin & (period_count >= period_target);
    end
  end

  // run the frame flush
  always_ff @(posedge clk) begin
    if (rst) begin
      flush_window <= 1'b0;
      flush_active <= 1'b0;
      flush_wait <= 1'b0;
      flush_running <= 1'b0;
      flush_second <= 1'b0;
      flush_tail <= 1'b0;
      flush_end <= '0;
    end else begin
      flush_end <= {flush_end[1:0], last_pad};

      if (eof_accept) begin
        flush_window <= 1'b1;
        flush_active <= 1'b1;
        flush_wait <= 1'b1;
        flush_second <= 1'b0;
      end

      if (flush_row_start) begin
        flush_wait <= 1'b0;
        flush_running <= 1'b1;
      end

      if (flush_emit && role_pair_last) begin
        flush_running <= 1'b0;
        flush_second <= 1'b1;
        if (flush_second) begin
          flush_tail <= 1'b1;
        end else begin
          flush_wait <= 1'b1;
        end
      end

      if (last_pad) begin
        flush_tail <= 1'b0;
      end

      // End the flush in the cycle after pix_out_eof, which leaves two cycles
      // after the last padding beat is chosen.
      if (flush_end[1]) begin
        flush_active <= 1'b0;
      end
      if (flush_end[2]) begin
        flush_window <= 1'b0;
      end
    end
  end

  // set and clear the sticky errors
  assign clear_request = (clear_toggle != clear_ack);

  always_ff @(posedge clk) begin
    if (rst) begin
      errors <= '0;
      clear_ack <= 1'b0;
    end else begin
      errors <= (errors & ~(clear_request ? clear_mask : 2'b00)) | {flush_input_event, marker_event};
      clear_ack <= clear_toggle;
    end
  end

  // count frame starts
  always_ff @(posedge clk) begin
    if (rst) begin
      frame_count <= '0;
    end else if (start) begin
      frame_count <= frame_count + 16'd1;
    end
  end

  // take a commit
  assign commit_request = (commit_toggle != commit_ack);

  always_ff @(posedge clk) begin
    if (rst) begin
      commit_ack <= 1'b0;
      commit_pending <= 1'b0;
      committed_first_column <= 13'd0;
      committed_width <= 10'd64;
      committed_height <= 16'd4;
      committed_disparity_threshold <= 4'd2;
      committed_confidence_threshold <= 4'd4;
      committed_confidence_shift <= 4'd4;
      committed_epsilon <= 16'd256;
      committed_blend <= 5'd16;
    end else begin
      commit_ack <= commit_toggle;
      commit_pending <= commit_request | (commit_pending & ~start);
      if (commit_request) begin
        committed_first_column <= staged_first_column;
        committed_width <= staged_width;
        committed_height <= staged_height;
        committed_disparity_threshold <= staged_disparity_threshold;
        committed_confidence_threshold <= staged_confidence_threshold;
        committed_confidence_shift <= staged_confidence_shift;
        committed_epsilon <= staged_epsilon;
        committed_blend <= staged_blend;
      end
    end
  end

  // take the committed set at a frame start
  always_ff @(posedge clk) begin
    if (rst) begin
      active_first_column <= 13'd0;
      active_width <= 10'd64;
      active_height <= 16'd4;
      disparity_threshold <= 4'd2;
      confidence_threshold <= 4'd4;
      confidence_shift <= 4'd4;
      epsilon <= 16'd256;
      blend <= 5'd16;
      pairs_last <= 8'd31;
      pairs_penultimate <= 8'd30;
      tail_start <= 8'(32 - SEARCH_DELAY);
      height_last <= 16'd3;
      height_penultimate <= 16'd2;
    end else if (start && commit_pending) begin
      active_first_column <= committed_first_column;
      active_width <= committed_width;
      active_height <= committed_height;
      disparity_threshold <= committed_disparity_threshold;
      confidence_threshold <= committed_confidence_threshold;
      confidence_shift <= committed_confidence_shift;
      epsilon <= committed_epsilon;
      blend <= committed_blend;
      pairs_last <= committed_width[8:1] - 8'd1;
      pairs_penultimate <= committed_width[8:1] - 8'd2;
      tail_start <= committed_width[8:1] - 8'(SEARCH_DELAY);
      height_last <= committed_height - 16'd1;
      height_penultimate <= committed_height - 16'd2;
    end
  end

  assign first_column = active_first_column;
  assign pairs = active_width[9:1];

  // run table commands
  assign table_request = (table_toggle != table_ack);
  assign table_busy = frame_active | start;
  assign table_point = table_request_point;
  assign table_write_data = table_request_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      engine_state <= ENGINE_IDLE;
      table_access <= 1'b0;
      table_write <= 1'b0;
      table_ack <= 1'b0;
      table_error <= 1'b0;
    end else begin
      case (engine_state)
        ENGINE_IDLE: begin
          if (table_request) begin
            if (table_busy) begin
              table_error <= 1'b1;
              table_ack <= table_toggle;
            end else begin
              table_access <= 1'b1;
              table_write <= table_request_write;
              engine_state <= ENGINE_ACCESS;
            end
          end
        end
        ENGINE_ACCESS: begin
          table_access <= 1'b0;
          if (table_write) begin
            table_error <= 1'b0;
            table_ack <= table_toggle;
            engine_state <= ENGINE_IDLE;
          end else begin
            engine_state <= ENGINE_WAIT;
          end
        end
        ENGINE_WAIT: begin
          engine_state <= ENGINE_CAPTURE;
        end
        default: begin
          table_error <= 1'b0;
          table_ack <= table_toggle;
          engine_state <= ENGINE_IDLE;
        end
      endcase
    end
  end

  // capture read data two cycles after the access
  always_ff @(posedge clk) begin
    if (engine_state == ENGINE_CAPTURE) begin
      table_response_data <= table_read_data;
    end
  end

endmodule
