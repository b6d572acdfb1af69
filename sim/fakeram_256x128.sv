// Simulation model of fakeram_256x128

module fakeram_256x128 #(
  parameter int BITS = 128,
  parameter int WORD_DEPTH = 256,
  parameter int ADDR_WIDTH = 8,
  parameter bit corrupt_mem_on_X_p = 1'b1
) (
  output logic [BITS-1:0]       rd_out,
  input  logic [ADDR_WIDTH-1:0] addr_in,
  input  logic                  we_in,
  input  logic [BITS-1:0]       wd_in,
  input  logic                  clk,
  input  logic                  ce_in
);

  logic [BITS-1:0] mem [WORD_DEPTH];

  always_ff @(posedge clk) begin
    if (ce_in) begin
      // corrupt the array on an unknown write enable or address, as the macro would
      if (corrupt_mem_on_X_p && ((^we_in === 1'bx) || (^addr_in === 1'bx))) begin
        for (int j = 0; j < WORD_DEPTH; j++)
          mem[j] <= 'x;
      end
      else if (we_in) begin
        mem[addr_in] <= wd_in;
      end

      // read the old word, also at a write
      rd_out <= mem[addr_in];
    end
    else begin
      rd_out <= 'x;
    end
  end

endmodule
