// Macro clock, access and write probe of the wide-stripe part

`timescale 1ns/1ps

package dpr_wide_probe_pkg;

  localparam int KIND_TABLE = 0;
  localparam int KIND_LINE = 1;
  localparam int NO_ROW = -1;
  localparam int SLOTS = 5;
  localparam int HALVES = 2;
  localparam int HALF_PAIRS = 256;

  // A beat on the pins in cycle c reads the tables in cycle c + 2: input register,
  // descriptor, then the read.
  localparam int TABLE_STAGE = 2;

  typedef struct {
    int edges;
    int accesses;
    int idle_edges;
    int writes;
    int out_of_order;
    longint first_cycle;
  } bucket_t;

  typedef struct {
    longint cycle;
    int row;
    int pair;
    int address;
    bit write;
  } access_t;

  // Position of "u_row_<slot>_low" or "u_row_<slot>_high" in a probe's path, as slot
  // * 2 + half, or -1. A netlist keeps the name inside an escaped instance name.
  function automatic int line_place(input string path);
    string digit;
    for (int i = 0; i + 10 < path.len(); i++) begin
      if (path.substr(i, i + 5) != "u_row_")
        continue;
      digit = path.substr(i + 6, i + 6);
      if (digit < "0" || digit > "4")
        continue;
      if (path.substr(i + 7, i + 10) == "_low")
        return digit.atoi() * HALVES;
      if (i + 11 < path.len() && path.substr(i + 7, i + 11) == "_high")
        return digit.atoi() * HALVES + 1;
    end
    return -1;
  endfunction

  // Every change of a record goes through its own methods: Verilator 5.046 dropped a
  // process whose only writes went through a local class handle.
  class probe_record;
    string path;
    int kind;
    int slot;
    int half;
    bit access;
    bit write;
    int address;
    logic [63:0] word;
    int cycle_edges;
    int cycle_idle_edges;
    bucket_t rows [int];
    int runs;
    int last_address;
    access_t row_log [$];
    access_t port_log [$];
    int edges;
    int accesses;
    int idle_edges;
    int shift_edges;
    int clock_low_edges;

    // the line macro's access in the cycle booked last
    bit booked;
    bit booked_write;
    int booked_address;
    logic [63:0] booked_word;

    function new(input string probe_path, input int probe_kind);
      int place;
      path = probe_path;
      kind = probe_kind;
      slot = -1;
      half = -1;
      if (kind == KIND_LINE) begin
        place = line_place(probe_path);
        if (place >= 0) begin
          slot = place / HALVES;
          half = place % HALVES;
        end
      end
      access = 1'b0;
      cycle_edges = 0;
      cycle_idle_edges = 0;
      runs = 0;
      last_address = -1;
      edges = 0;
      accesses = 0;
      idle_edges = 0;
      shift_edges = 0;
      clock_low_edges = 0;
      booked = 1'b0;
    endfunction

    // Samples the macro pins at a rising edge of the free-running clock.
    function void sample(input bit pin_access, input bit pin_write, input int pin_address,
                         input logic [63:0] pin_word);
      access = pin_access;
      write = pin_write;
      address = pin_address;
      word = pin_word;
    endfunction

    // Counts an edge at the macro's clock pin, apart from the others in scan shift. An
    // edge that does not come with a rising edge of the free-running clock is counted
    // once more on its own.
    function void clock_edge(input bit enabled, input bit clock_high, input bit shift);
      if (!clock_high)
        clock_low_edges++;
      if (shift)
        shift_edges++;
      else begin
        cycle_edges++;
        if (!enabled)
          cycle_idle_edges++;
      end
    endfunction

    // Books one cycle of the free-running clock: the access taken at the rising edge
    // that ended it, and the edges seen at the macro's clock pin in it.
    function void take_cycle(input int row, input int pair, input longint cycle);
      access_t entry;
      booked = access && kind == KIND_LINE;
      booked_write = write;
      booked_address = address;
      booked_word = word;
      if (access || cycle_edges > 0) begin

        // find the row
        if (kind == KIND_LINE) begin
          if (access && address == 0)
            runs++;
          row = runs;
        end
        if (!rows.exists(row))
          rows[row] = '{0, 0, 0, 0, 0, cycle};

        // count edges and accesses
        rows[row].edges += cycle_edges;
        rows[row].idle_edges += cycle_idle_edges;
        edges += cycle_edges;
        idle_edges += cycle_idle_edges;
        if (access) begin
          rows[row].accesses++;
          accesses++;
          if (write)
            rows[row].writes++;
          if (kind == KIND_LINE && address != 0 && address != last_address + 1)
            rows[row].out_of_order++;
          last_address = address;

          // log table accesses for the address checks
          if (kind == KIND_TABLE) begin
            entry = '{cycle, row, pair, address, write};
            if (row == NO_ROW)
              port_log.push_back(entry);
            else
              row_log.push_back(entry);
          end
        end
      end
      access = 1'b0;
      cycle_edges = 0;
      cycle_idle_edges = 0;
    endfunction

    // Drops the cycle, before the bench arms the probes.
    function void discard();
      access = 1'b0;
      booked = 1'b0;
      cycle_edges = 0;
      cycle_idle_edges = 0;
    endfunction

    // Moves the logged accesses of a row out of the log.
    function void take_row(input int row, output access_t seen [$]);
      access_t rest [$];
      seen.delete();
      foreach (row_log[i]) begin
        if (row_log[i].row == row)
          seen.push_back(row_log[i]);
        else
          rest.push_back(row_log[i]);
      end
      row_log = rest;
    endfunction

    function void clear_port_log();
      port_log.delete();
    endfunction
  endclass

  // The bench names the row and pair of the beat on the pins in each cycle, and a table
  // probe books an access to the beat that was there TABLE_STAGE cycles before. The
  // line-buffer stage moves only with later beats, so a line-buffer probe starts a new
  // row at each access of address 0 instead, and the bench follows the writes of a
  // frame in order.
  bit armed;
  bit scan_shift;
  longint stamp;
  int pin_row [TABLE_STAGE + 1];
  int pin_pair [TABLE_STAGE + 1];

  probe_record probes [$];

  // Forced defocused-quad count: the bench asks for the running count to be set to
  // count_target at the next falling edge of clk, and the forcing module returns the
  // count it replaced.
  bit count_request;
  bit count_done;
  longint count_target;
  longint count_before;
  longint count_cycle;

  function automatic int add_probe(input string path, input int kind);
    probe_record record;
    record = new(path, kind);
    probes.push_back(record);
    return probes.size() - 1;
  endfunction

  // Shifts the pin history by one cycle. The bench calls it once a cycle, after it has
  // driven the pins.
  function automatic void next_cycle(input longint now, input int row, input int pair);
    for (int i = TABLE_STAGE; i > 0; i--) begin
      pin_row[i] = pin_row[i - 1];
      pin_pair[i] = pin_pair[i - 1];
    end
    pin_row[0] = row;
    pin_pair[0] = pair;
    stamp = now;
  endfunction

  // Books a cycle of one probe, once the probe is armed.
  function automatic void take_cycle(input int index);
    if (armed)
      probes[index].take_cycle(pin_row[TABLE_STAGE], pin_pair[TABLE_STAGE], stamp);
    else
      probes[index].discard();
  endfunction

endpackage

module dpr_wide_probe #(
  parameter int KIND = dpr_wide_probe_pkg::KIND_TABLE
) (
  input logic        clk,
  input logic        ce,
  input logic        we,
  input logic [7:0]  address,
  input logic [63:0] word
);

  int index;

  initial
    index = dpr_wide_probe_pkg::add_probe($sformatf("%m"), KIND);

  // sample the pins at the bench's free-running clock
  always @(posedge dpr_tb_pkg::clk)
    dpr_wide_probe_pkg::probes[index].sample(ce === 1'b1, we === 1'b1, int'(address), word);

  // count edges at the macro's clock pin
  always @(posedge clk)
    dpr_wide_probe_pkg::probes[index].clock_edge(ce === 1'b1, dpr_tb_pkg::clk === 1'b1, dpr_wide_probe_pkg::scan_shift);

  // Book the cycle at the falling edge, because the edge at the macro's clock pin and the
  // sample at the free-running clock fall in one time step, in either order.
  always @(negedge dpr_tb_pkg::clk)
    dpr_wide_probe_pkg::take_cycle(index);

endmodule

bind fakeram_256x128 dpr_wide_probe #(.KIND(dpr_wide_probe_pkg::KIND_TABLE)) wide_probe (
  .clk     (clk),
  .ce      (ce_in),
  .we      (we_in),
  .address (addr_in),
  .word    (wd_in[63:0])
);

bind fakeram_256x64 dpr_wide_probe #(.KIND(dpr_wide_probe_pkg::KIND_LINE)) wide_probe (
  .clk     (clk),
  .ce      (ce_in),
  .we      (we_in),
  .address (addr_in),
  .word    (wd_in)
);
