module bp_pass_stage1 (
  input  logic          clk,
  input  logic          valid_in,
  input  logic [1023:0] data_in,
  output logic          valid_out,
  output logic [1023:0] data_out
);

  // no reset and no gate, because the bus has no ready and the input
  // budget leaves no time to spread valid to gates along the edge
  always_ff @(posedge clk) begin
    valid_out <= valid_in;
    data_out <= data_in;
  end

endmodule
