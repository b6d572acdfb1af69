// Pipelined argmin

module dpr_argmin #(
  parameter int COUNT = 13,
  parameter int BITS = 17,
  parameter int INDEX_BITS = 5
) (
  input  logic                        clk,
  input  logic                        advance,
  input  logic [COUNT-1:0][BITS-1:0]  values,
  output logic [BITS-1:0]             minimum,
  output logic [INDEX_BITS-1:0]       index
);

  localparam int GROUP = 4;
  localparam int GROUPS = (COUNT + GROUP - 1) / GROUP;

  logic [GROUPS-1:0][BITS-1:0]       group_minimum;
  logic [GROUPS-1:0][INDEX_BITS-1:0] group_index;
  logic [GROUPS-1:0][BITS-1:0]       group_minimum_q;
  logic [GROUPS-1:0][INDEX_BITS-1:0] group_index_q;
  logic [BITS-1:0]                   final_minimum;
  logic [INDEX_BITS-1:0]             final_index;

  // reduce groups of four, first stage
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    localparam int FIRST = g * GROUP;
    localparam int SIZE = (COUNT - FIRST < GROUP) ? COUNT - FIRST : GROUP;

    logic [SIZE-1:0][INDEX_BITS-1:0] indexes;

    for (genvar k = 0; k < SIZE; k++) begin : g_index
      assign indexes[k] = INDEX_BITS'(FIRST + k);
    end

    dpr_argmin_select #(
      .COUNT      (SIZE),
      .BITS       (BITS),
      .INDEX_BITS (INDEX_BITS)
    ) u_select (
      .values  (values[FIRST +: SIZE]),
      .indexes (indexes),
      .minimum (group_minimum[g]),
      .index   (group_index[g])
    );
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      group_minimum_q <= group_minimum;
      group_index_q <= group_index;
    end
  end

  // reduce the group winners, second stage
  dpr_argmin_select #(
    .COUNT      (GROUPS),
    .BITS       (BITS),
    .INDEX_BITS (INDEX_BITS)
  ) u_final (
    .values  (group_minimum_q),
    .indexes (group_index_q),
    .minimum (final_minimum),
    .index   (final_index)
  );

  always_ff @(posedge clk) begin
    if (advance) begin
      minimum <= final_minimum;
      index <= final_index;
    end
  end

endmodule
