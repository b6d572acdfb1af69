// Macro clock and access probe

`timescale 1ns/1ps

package dpr_macro_probe_pkg;

  localparam int KIND_TABLE = 0;
  localparam int KIND_LINE = 1;
  localparam int NO_ROW = -1;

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

  // Every change of a record goes through its own methods: Verilator 5.046 dropped a
  // process whose only writes went through a local class handle.
  class probe_record;
    string path;
    int kind;
    bit access;
    bit write;
    int address;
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

    function new(input string probe_path, input int probe_kind);
      path = probe_path;
      kind = probe_kind;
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
    endfunction

    // Samples the macro pins at a rising edge of the free-running clock.
    function void sample(input bit pin_access, input bit pin_write, input int pin_address);
      access = pin_access;
      write = pin_write;
      address = pin_address;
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
  // row at each access of address 0 instead.
  bit armed;
  bit scan_shift;
  longint stamp;
  int pin_row [TABLE_STAGE + 1];
  int pin_pair [TABLE_STAGE + 1];

  probe_record probes [$];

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

module dpr_macro_probe #(
  parameter int KIND = dpr_macro_probe_pkg::KIND_TABLE
) (
  input logic       clk,
  input logic       ce,
  input logic       we,
  input logic [7:0] address
);

  int index;

  initial
    index = dpr_macro_probe_pkg::add_probe($sformatf("%m"), KIND);

  // sample the pins at the bench's free-running clock
  always @(posedge dpr_tb_pkg::clk)
    dpr_macro_probe_pkg::probes[index].sample(ce === 1'b1, we === 1'b1, int'(address));

  // count edges at the macro's clock pin
  always @(posedge clk)
    dpr_macro_probe_pkg::probes[index].clock_edge(ce === 1'b1, dpr_tb_pkg::clk === 1'b1, dpr_macro_probe_pkg::scan_shift);

  // Book the cycle at the falling edge, because the edge at the macro's clock pin and the
  // sample at the free-running clock fall in one time step, in either order.
  always @(negedge dpr_tb_pkg::clk)
    dpr_macro_probe_pkg::take_cycle(index);

endmodule

bind fakeram_256x128 dpr_macro_probe #(.KIND(dpr_macro_probe_pkg::KIND_TABLE)) macro_probe (
  .clk     (clk),
  .ce      (ce_in),
  .we      (we_in),
  .address (addr_in)
);

bind fakeram_256x64 dpr_macro_probe #(.KIND(dpr_macro_probe_pkg::KIND_LINE)) macro_probe (
  .clk     (clk),
  .ce      (ce_in),
  .we      (we_in),
  .address (addr_in)
);
