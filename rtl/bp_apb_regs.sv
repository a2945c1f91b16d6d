module bp_apb_regs (
  input  logic              pclk,
  input  logic              reset,
  input  logic              scan_en,

  input  logic              psel,
  input  logic              penable,
  input  logic              pwrite,
  input  logic [11:0]       paddr,
  input  logic [31:0]       pwdata,
  output logic [31:0]       prdata,
  output logic              pready,
  output logic              pslverr,

  input  logic              core_ack,
  input  logic              core_root,
  input  logic [10:0]       core_status,
  output logic              ack_sync,
  output logic              request,
  output logic [7:0][112:0] shadow_engine,
  output logic [17:0]       shadow_image
);

  logic            core_reset_seen;
  logic [10:0]     status_sync;

  logic [7:0]      groups_m1;
  logic [9:0]      rows_m1;
  logic [7:0][31:0] row_start;
  logic [7:0][31:0] row_step;
  logic [7:0][31:0] vox_step;
  logic [7:0][15:0] weight;
  logic [7:0]      enable;
  logic            core_reset_flag;
  logic            pending;

  logic            setup;
  logic            write;
  logic            commit;
  logic            clear_core_reset;
  logic            ctrl_hit;
  logic            status_hit;
  logic            image_hit;
  logic            engine_hit;
  logic [2:0]      engine_index;
  logic [2:0]      field;
  logic            address_valid;
  logic            refuse;
  logic [31:0]     read_value;
  logic [31:0]     engine_value;
  logic            shadow_clk;

  // crossings from the core
  bp_sync #(
    .WIDTH (1)
  ) u_ack_sync (
    .clk      (pclk),
    .async_in (core_ack),
    .sync_out (ack_sync)
  );

  bp_sync #(
    .WIDTH (1)
  ) u_root_sync (
    .clk      (pclk),
    .async_in (core_root),
    .sync_out (core_reset_seen)
  );

  bp_sync #(
    .WIDTH (11)
  ) u_status_sync (
    .clk      (pclk),
    .async_in (core_status),
    .sync_out (status_sync)
  );

  // address decode
  assign ctrl_hit = paddr == 12'h000;
  assign status_hit = paddr == 12'h004;
  assign image_hit = paddr == 12'h008;
  assign engine_index = paddr[7:5];
  assign field = paddr[4:2];
  assign engine_hit = paddr[11:8] == 4'h1 && paddr[1:0] == 2'b00 && field <= 3'd4;
  assign address_valid = ctrl_hit || status_hit || image_hit || engine_hit;

  assign pending = request || ack_sync;
  assign refuse = !address_valid || (pwrite && ctrl_hit && pwdata[0] && pending);

  always_comb begin
    case (field)
      3'd0: engine_value = row_start[engine_index];
      3'd1: engine_value = row_step[engine_index];
      3'd2: engine_value = vox_step[engine_index];
      3'd3: engine_value = {16'd0, weight[engine_index]};
      default: engine_value = {31'd0, enable[engine_index]};
    endcase
  end

  always_comb begin
    read_value = '0;
    if (status_hit) begin
      read_value = {16'd0, status_sync[10:3], 3'd0, status_sync[2:0], core_reset_flag, pending};
    end else if (image_hit) begin
      read_value = {6'd0, rows_m1, 8'd0, groups_m1};
    end else if (engine_hit) begin
      read_value = engine_value;
    end
  end

  // read data and error are taken in the setup cycle
  // an access set up in reset waits for pready, so they are also taken in each
  // selected reset cycle, and the last of these gives what the access returns
  assign setup = psel && !penable;

  always_ff @(posedge pclk) begin
    if (setup || (reset && psel)) begin
      prdata <= pwrite ? 32'd0 : read_value;
      pslverr <= refuse;
    end else if (reset) begin
      prdata <= '0;
      pslverr <= 1'b0;
    end
  end

  assign pready = !reset;

  // writes at the end of the access cycle
  assign write = psel && penable && pwrite && !pslverr && !reset;
  assign commit = write && ctrl_hit && pwdata[0];
  assign clear_core_reset = write && status_hit && pwdata[1];

  always_ff @(posedge pclk) begin
    if (reset) begin
      groups_m1 <= '0;
      rows_m1 <= '0;
    end else if (write && image_hit) begin
      groups_m1 <= pwdata[7:0];
      rows_m1 <= pwdata[25:16];
    end
  end

  always_ff @(posedge pclk) begin
    if (reset) begin
      row_start <= '0;
      row_step <= '0;
      vox_step <= '0;
      weight <= '0;
      enable <= '0;
    end else if (write && engine_hit) begin
      case (field)
        3'd0: row_start[engine_index] <= pwdata;
        3'd1: row_step[engine_index] <= pwdata;
        3'd2: vox_step[engine_index] <= pwdata;
        3'd3: weight[engine_index] <= pwdata[15:0];
        default: enable[engine_index] <= pwdata[0];
      endcase
    end
  end

  // request side of the commit handshake
  always_ff @(posedge pclk) begin
    if (reset) begin
      request <= 1'b0;
    end else if (core_reset_seen) begin
      request <= 1'b0;
    end else if (commit) begin
      request <= 1'b1;
    end else if (ack_sync) begin
      request <= 1'b0;
    end
  end

  always_ff @(posedge pclk) begin
    if (reset) begin
      core_reset_flag <= 1'b0;
    end else if (core_reset_seen) begin
      core_reset_flag <= 1'b1;
    end else if (clear_core_reset) begin
      core_reset_flag <= 1'b0;
    end
  end

  // the shadow takes no reset and its gate has no reset override, so an
  // apb reset leaves a set that the core may still be copying intact
  bp_clock_gate u_shadow_gate (
    .clk         (pclk),
    .enable      (commit),
    .test_enable (scan_en),
    .gated_clk   (shadow_clk)
  );

  always_ff @(posedge shadow_clk) begin
    for (int e = 0; e < 8; e++) begin
      shadow_engine[e] <= {enable[e], weight[e], vox_step[e], row_step[e], row_start[e]};
    end
    shadow_image <= {rows_m1, groups_m1};
  end

endmodule
