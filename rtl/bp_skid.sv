module bp_skid #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             reset_in,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  input  logic             out_take,
  output logic [WIDTH-1:0] out_data
);

  logic             reset_local;
  logic [1:0]       count;
  logic [1:0]       count_next;
  logic [1:0]       remaining;
  logic             accept;
  logic [WIDTH-1:0] head;
  logic [WIDTH-1:0] tail;

  always_ff @(posedge clk) begin
    reset_local <= reset_in;
  end

  assign accept = in_valid && in_ready;
  assign remaining = count - {1'b0, out_take};
  assign count_next = remaining + {1'b0, accept};

  // ready is registered, so it reflects the count after this cycle
  always_ff @(posedge clk) begin
    if (reset_local) begin
      count <= '0;
      in_ready <= 1'b0;
    end else begin
      count <= count_next;
      in_ready <= count_next != 2'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (out_take && count == 2'd2) begin
      head <= tail;
    end else if (accept && remaining == 2'd0) begin
      head <= in_data;
    end
  end

  always_ff @(posedge clk) begin
    if (accept && remaining == 2'd1) begin
      tail <= in_data;
    end
  end

  assign out_valid = count != 2'd0;
  assign out_data = head;

endmodule
