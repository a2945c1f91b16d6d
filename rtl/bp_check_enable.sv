module bp_check_enable (
  input  logic clk,
  input  logic reset,
  output logic enable
);

  // assertions judge state only after a reset held for four cycles. The two
  // registers start at zero by declaration, so that no random start can arm
  // them, and they feed nothing but assertions.
  logic [1:0] held = 2'd0;
  logic       armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!reset) begin
      held <= 2'd0;
    end else if (held != 2'd3) begin
      held <= held + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset && held == 2'd3) begin
      armed <= 1'b1;
    end
  end

  assign enable = armed;

endmodule
