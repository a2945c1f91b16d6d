module bp_reset_core (
  input  logic clk,
  input  logic rst_n,
  input  logic request_sync,
  output logic root,
  output logic reset_stage
);

  logic       released;
  logic [5:0] count;
  logic       stage1;
  logic       stage2;

  bp_sync #(
    .WIDTH (1)
  ) u_sync (
    .clk      (clk),
    .async_in (rst_n),
    .sync_out (released)
  );

  // stretch, then hold while a commit request is still up
  // the stretch outlasts three pclk periods, so that a request left unknown at power-on
  // has been dropped by the apb side, which sees this root, before the root looks at it
  always_ff @(posedge clk) begin
    if (!released) begin
      count <= 6'd63;
    end else if (count != 6'd0) begin
      count <= count - 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    root <= !released || count != 6'd0 || (root && request_sync);
  end

  // distribution, each unit adds its own third stage
  always_ff @(posedge clk) begin
    stage1 <= root;
    stage2 <= stage1;
  end

  assign reset_stage = stage2;

endmodule
