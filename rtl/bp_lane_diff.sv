module bp_lane_diff #(
  parameter int LANES = 4
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,

  input  logic                   interp_valid,
  input  logic [LANES-1:0][43:6] value_sum,
  input  logic [LANES-1:0][43:6] value_carry,
  input  logic [LANES-1:0]       value_low_carry,
  input  logic                   difference_enable,
  output logic [LANES-1:0][31:0] difference
);

  logic [LANES-1:0][37:0] resolved;
  logic [LANES-1:0][31:0] waiting;
  logic [37:0]            successor_sum;
  logic [37:0]            successor_carry;
  logic [37:0]            subtrahend;
  logic [37:0]            successor;
  logic                   waiting_clk;
  logic                   difference_clk;

  // f is resolved on its way into the waiting register
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      resolved[lane] = value_sum[lane] + value_carry[lane] + 38'(value_low_carry[lane]);
    end
  end

  bp_clock_gate u_waiting_gate (
    .clk         (clk),
    .enable      (interp_valid || rst),
    .test_enable (scan_en),
    .gated_clk   (waiting_clk)
  );

  always_ff @(posedge waiting_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      waiting[lane] <= resolved[lane][37:6];
    end
  end

  // the last lane takes lane 0 of the successor still in carry-save form, one carry-save level then one adder
  assign subtrahend = ~{waiting[LANES - 1], 6'd0};
  assign successor_sum = value_sum[0] ^ value_carry[0] ^ subtrahend;
  assign successor_carry = {(value_sum[0][42:6] & value_carry[0][42:6]) | (value_sum[0][42:6] & subtrahend[36:0]) | (value_carry[0][42:6] & subtrahend[36:0]), 1'b1};
  assign successor = successor_sum + successor_carry + 38'(value_low_carry[0]);

  bp_clock_gate u_difference_gate (
    .clk         (clk),
    .enable      (difference_enable || rst),
    .test_enable (scan_en),
    .gated_clk   (difference_clk)
  );

  always_ff @(posedge difference_clk) begin
    for (int lane = 0; lane < LANES - 1; lane++) begin
      difference[lane] <= waiting[lane + 1] - waiting[lane];
    end
    difference[LANES - 1] <= successor[37:6];
  end

endmodule
