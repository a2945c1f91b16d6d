module bp_pop_stage #(
  parameter int COLUMN = 1
) (
  input  logic              clk,
  input  logic              reset_in,
  input  logic [COLUMN:0]   pop_in,
  output logic [COLUMN-1:0] pop_west,
  output logic              pop_engine
);

  logic                  reset_local;
  logic [COLUMN:0]       west_q;
  logic [2*COLUMN-1:0]   hold;

  always_ff @(posedge clk) begin
    reset_local <= reset_in;
  end

  // pops run west first, then wait here until this column's turn
  always_ff @(posedge clk) begin
    if (reset_local) begin
      west_q <= '0;
      hold <= '0;
    end else begin
      west_q <= pop_in;
      hold <= {hold[2*COLUMN-2:0], west_q[COLUMN]};
    end
  end

  assign pop_west = west_q[COLUMN-1:0];
  assign pop_engine = hold[2*COLUMN-1];

endmodule
