module bp_row_sum (
  input  logic         clk,
  input  logic [127:0] sum_in,
  input  logic [127:0] word_in,
  output logic [127:0] sum_out
);

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      sum_out[32*i +: 32] <= sum_in[32*i +: 32] + word_in[32*i +: 32];
    end
  end

endmodule
