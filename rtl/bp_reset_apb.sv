module bp_reset_apb (
  input  logic pclk,
  input  logic presetn,
  input  logic ack_sync,
  output logic reset_local
);

  logic       released;
  logic [1:0] count;
  logic       root;

  bp_sync #(
    .WIDTH (1)
  ) u_sync (
    .clk      (pclk),
    .async_in (presetn),
    .sync_out (released)
  );

  // stretch, then hold while the core still acknowledges
  always_ff @(posedge pclk) begin
    if (!released) begin
      count <= 2'd3;
    end else if (count != 2'd0) begin
      count <= count - 2'd1;
    end
  end

  always_ff @(posedge pclk) begin
    root <= !released || count != 2'd0 || (root && ack_sync);
    reset_local <= root;
  end

endmodule
