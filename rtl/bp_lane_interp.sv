module bp_lane_interp (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        group_valid,
  input  logic [11:0] group_fraction,
  input  logic        group_high,

  input  logic        data_valid,
  input  logic [31:0] lane_low,
  input  logic [31:0] lane_high,

  input  logic        interp_valid,
  output logic [43:6] value_sum,
  output logic [43:6] value_carry,
  output logic        value_low_carry
);

  localparam int DIGITS = 7;

  // sign extension of every booth row is folded into this constant
  localparam logic [43:0] BIAS = -(44'h1555 << 18);

  function automatic logic [43:0] carry(input logic [43:0] a, input logic [43:0] b, input logic [43:0] c);
    return ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  logic [14:0]             fraction;
  logic [DIGITS-2:0]       digit_negative;
  logic [DIGITS-1:0]       digit_one;
  logic [DIGITS-2:0]       digit_two;
  logic                    high;
  logic [16:0]             delta;
  logic [DIGITS-1:0][18:0] booth;
  logic [DIGITS-1:0][18:0] row_bits;
  logic [DIGITS-2:0]       row_negative;
  logic [31:0]             base;
  logic [8:0][43:0]        row;
  logic [5:0][43:0]        first;
  logic [3:0][43:0]        second;
  logic [2:0][43:0]        third;
  logic [43:0]             reduced_sum;
  logic [43:0]             reduced_carry;
  logic [6:0]              reduced_low;
  logic                    interp_clk;
  logic                    value_clk;

  // radix-4 booth digits of the fraction, beside the lane data
  assign fraction = {2'b00, group_fraction, 1'b0};

  always_ff @(posedge clk) begin
    if (group_valid) begin
      for (int k = 0; k < DIGITS - 1; k++) begin
        digit_negative[k] <= fraction[2 * k + 2];
        digit_one[k] <= fraction[2 * k + 1] ^ fraction[2 * k];
        digit_two[k] <= (fraction[2 * k + 2] && !fraction[2 * k + 1] && !fraction[2 * k]) || (!fraction[2 * k + 2] && fraction[2 * k + 1] && fraction[2 * k]);
      end
      digit_one[DIGITS - 1] <= fraction[2 * DIGITS - 2];
      high <= group_high;
    end
  end

  // s3: sample and booth rows
  assign delta = lane_high[16:0] - lane_low[16:0];

  always_comb begin
    for (int k = 0; k < DIGITS - 1; k++) begin
      logic [18:0] multiple;
      multiple = '0;
      if (digit_one[k]) begin
        multiple = {{2{delta[16]}}, delta};
      end
      if (digit_two[k]) begin
        multiple = {delta[16], delta, 1'b0};
      end
      multiple = multiple ^ {19{digit_negative[k]}};
      booth[k] = {!multiple[18], multiple[17:0]};
    end
    // the top digit is 0 or 1
    booth[DIGITS - 1] = digit_one[DIGITS - 1] ? {!delta[16], delta[16], delta} : {1'b1, 18'd0};
  end

  bp_clock_gate u_interp_gate (
    .clk         (clk),
    .enable      (data_valid || rst),
    .test_enable (scan_en),
    .gated_clk   (interp_clk)
  );

  always_ff @(posedge interp_clk) begin
    row_bits <= booth;
    row_negative <= digit_negative;
    base <= high ? lane_high : lane_low;
  end

  // s4: base * 4096 + delta * fraction in carry-save form
  always_comb begin
    for (int k = 0; k < DIGITS; k++) begin
      row[k] = 44'(row_bits[k]) << (2 * k);
      if (k > 0) begin
        row[k] = row[k] | (44'(row_negative[k - 1]) << (2 * k - 2));
      end
    end
    row[7] = {base, 12'd0};
    row[8] = BIAS;
    for (int group = 0; group < 3; group++) begin
      first[2 * group] = row[3 * group] ^ row[3 * group + 1] ^ row[3 * group + 2];
      first[2 * group + 1] = carry(row[3 * group], row[3 * group + 1], row[3 * group + 2]);
    end
    for (int group = 0; group < 2; group++) begin
      second[2 * group] = first[3 * group] ^ first[3 * group + 1] ^ first[3 * group + 2];
      second[2 * group + 1] = carry(first[3 * group], first[3 * group + 1], first[3 * group + 2]);
    end
    third[0] = second[0] ^ second[1] ^ second[2];
    third[1] = carry(second[0], second[1], second[2]);
    third[2] = second[3];
    reduced_sum = third[0] ^ third[1] ^ third[2];
    reduced_carry = carry(third[0], third[1], third[2]);
    reduced_low = {1'b0, reduced_sum[5:0]} + {1'b0, reduced_carry[5:0]};
  end

  bp_clock_gate u_value_gate (
    .clk         (clk),
    .enable      (interp_valid || rst),
    .test_enable (scan_en),
    .gated_clk   (value_clk)
  );

  // the six low bits matter only by their carry
  always_ff @(posedge value_clk) begin
    value_sum <= reduced_sum[43:6];
    value_carry <= reduced_carry[43:6];
    value_low_carry <= reduced_low[6];
  end

endmodule
