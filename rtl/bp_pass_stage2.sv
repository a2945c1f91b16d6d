module bp_pass_stage2 #(
  parameter int GROUPS = 32
) (
  input  logic          clk,
  input  logic          scan_en,
  input  logic          valid_in,
  input  logic [1023:0] data_in,
  output logic          valid_out,
  output logic [1023:0] data_out
);

  localparam int GROUP_WIDTH = 1024 / GROUPS;

  always_ff @(posedge clk) begin
    valid_out <= valid_in;
  end

  // data holds the last valid beat, gated by the registered stage 1 valid
  for (genvar g = 0; g < GROUPS; g++) begin : group
    logic                   gated_clk;
    logic [GROUP_WIDTH-1:0] data_q;

    bp_clock_gate u_gate (
      .clk         (clk),
      .enable      (valid_in),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      data_q <= data_in[GROUP_WIDTH*g +: GROUP_WIDTH];
    end

    assign data_out[GROUP_WIDTH*g +: GROUP_WIDTH] = data_q;
  end

endmodule
