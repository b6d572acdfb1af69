// ECO 1 netlist patch: the logic that the defocused-quad count adds to the routed
// release 1.0 netlist, with the release's nets as its ports
//
// The ECO stage (flow/eco1.tcl) places these cells beside the logic that they join and
// connects the ports to the release's nets, found by name:
//   - register outputs are the scan flops' inverting outputs (QN), hence the _n ports;
//   - rst and advance are taps of the reset and advance buffer trees of true polarity;
//   - *_next are the nets that the release drives into the D pins of the register
//     port's read data and response registers, and *_next_eco are driven into those D
//     pins instead.
// The counter and the snapshot are dpr_defocus_count of the patched RTL, so that both
// netlists hold the same registers under the same names.
module dpr_eco1_patch (
  input  logic        clk,
  input  logic        rst,
  input  logic        advance,

  // line buffer stage L beat: valid, out_valid, out_row_odd, out_sof (QN)
  input  logic        beat_l_valid_n,
  input  logic        beat_l_out_valid_n,
  input  logic        beat_l_out_row_odd_n,
  input  logic        beat_l_out_sof_n,
  // the search result's flag and the output frame end register (QN)
  input  logic        result_flag_n,
  input  logic        pix_out_eof_n,

  // register port state and request address (QN)
  input  logic [2:0]  state_n,
  input  logic [9:0]  request_address_n,

  // next values of the read data and error responses, as release 1.0 computes them
  input  logic [22:0] rdata_next,
  input  logic        rresp_error_next,
  input  logic        bresp_error_next,

  // next values of release 1.1
  output logic [22:0] rdata_next_eco,
  output logic        rresp_error_next_eco,
  output logic        bresp_error_next_eco
);

  // register port states that take a read's data and a write's response
  localparam logic [2:0] STATE_WRITE_EXECUTE = 3'd2;
  localparam logic [2:0] STATE_READ_EXECUTE  = 3'd6;

  // word addresses of ID and DEFOCUS_COUNT
  localparam logic [9:0] ADDRESS_ID            = 10'h000;
  localparam logic [9:0] ADDRESS_DEFOCUS_COUNT = 10'h01B;

  logic [22:0] defocus_count;

  dpr_defocus_count u_eco1_defocus (
    .clk           (clk),
    .rst           (rst),
    .advance       (advance),
    .result_store  (~beat_l_valid_n & ~beat_l_out_valid_n & beat_l_out_row_odd_n),
    .result_first  (~beat_l_out_sof_n),
    .result_flag   (~result_flag_n),
    .frame_done    (~pix_out_eof_n),
    .defocus_count (defocus_count)
  );

  logic [2:0] state;
  logic [9:0] request_address;
  logic       read_execute;
  logic       write_execute;
  logic       read_count;
  logic       read_id;

  assign state = ~state_n;
  assign request_address = ~request_address_n;

  // the read data register loads in READ_EXECUTE out of reset
  assign read_execute = ~rst & (state == STATE_READ_EXECUTE);
  assign write_execute = (state == STATE_WRITE_EXECUTE);
  assign read_count = read_execute & (request_address == ADDRESS_DEFOCUS_COUNT);
  assign read_id = read_execute & (request_address == ADDRESS_ID);

  // DEFOCUS_COUNT reads the count (release 1.0 gives 0 there); ID 0x44505201 becomes
  // 0x44505202
  always_comb begin
    rdata_next_eco = rdata_next | (defocus_count & {23{read_count}});
    rdata_next_eco[0] = (rdata_next[0] & ~read_id) | (defocus_count[0] & read_count);
    rdata_next_eco[1] = rdata_next[1] | read_id | (defocus_count[1] & read_count);
  end

  // DEFOCUS_COUNT is decoded: a read and a write of it return OKAY
  assign rresp_error_next_eco = rresp_error_next & ~(read_execute & (request_address == ADDRESS_DEFOCUS_COUNT));
  assign bresp_error_next_eco = bresp_error_next & ~(write_execute & (request_address == ADDRESS_DEFOCUS_COUNT));

endmodule
