module bp_pop_control (
  input  logic         clk,
  input  logic         reset_in,

  input  logic [7:0]   report,

  input  logic [7:0]   cfg_valid,
  input  logic         cfg_enable,
  input  logic [7:0]   cfg_groups_m1,
  input  logic [9:0]   cfg_rows_m1,

  input  logic         head_valid,
  input  logic         head_last,
  output logic         head_take,

  input  logic         fifo_read,

  output logic [7:0]   pop,
  output logic         result_valid,
  output logic         result_last,
  output logic         took,
  output logic         tlast_error
);

  localparam int OUTPUT_DEPTH = 16;

  logic            reset_local;
  logic [7:0][4:0] credit;
  logic [7:0]      has_credit;
  logic [4:0]      reserved;

  logic            current_valid;
  logic [7:0]      current_enable;
  logic [7:0]      current_groups_m1;
  logic [9:0]      current_rows_m1;
  logic            next_valid;
  logic [7:0]      next_enable;
  logic [7:0]      next_groups_m1;
  logic [9:0]      next_rows_m1;
  logic [7:0]      group_count;
  logic [9:0]      row_count;

  logic            take_next;
  logic            fire;
  logic [7:0]      pop_now;
  logic            row_last;
  logic            pass_last;

  always_ff @(posedge clk) begin
    reset_local <= reset_in;
  end

  // pop decision
  always_comb begin
    for (int e = 0; e < 8; e++) begin
      has_credit[e] = credit[e] != 5'd0;
    end
  end

  assign fire = current_valid && head_valid && reserved != OUTPUT_DEPTH[4:0] && (has_credit | ~current_enable) == 8'hff;
  assign pop_now = fire ? current_enable : 8'd0;
  assign head_take = fire;
  assign row_last = group_count == current_groups_m1;
  assign pass_last = row_last && row_count == current_rows_m1;
  assign take_next = !current_valid && next_valid;

  always_ff @(posedge clk) begin
    if (reset_local) begin
      pop <= '0;
      result_valid <= 1'b0;
      result_last <= 1'b0;
      took <= 1'b0;
    end else begin
      pop <= pop_now;
      result_valid <= fire;
      result_last <= fire && pass_last;
      took <= take_next;
    end
  end

  // credits: reports received less pops sent
  always_ff @(posedge clk) begin
    if (reset_local) begin
      credit <= '0;
    end else begin
      for (int e = 0; e < 8; e++) begin
        credit[e] <= credit[e] + {4'd0, report[e]} - {4'd0, pop_now[e]};
      end
    end
  end

  // output fifo words reserved from the pop until the read
  // both next values are formed ahead of fifo_read, which arrives late from m_vox_tready
  logic [4:0] reserved_more;
  logic [4:0] reserved_less;

  assign reserved_more = reserved + {4'd0, fire};
  assign reserved_less = reserved + {4'd0, fire} - 5'd1;

  always_ff @(posedge clk) begin
    if (reset_local) begin
      reserved <= '0;
    end else begin
      if (fifo_read) begin
        reserved <= reserved_less;
      end else begin
        reserved <= reserved_more;
      end
    end
  end

  // next set, collected from the configuration beats
  always_ff @(posedge clk) begin
    if (reset_local) begin
      next_valid <= 1'b0;
    end else if (cfg_valid[7]) begin
      next_valid <= 1'b1;
    end else if (take_next) begin
      next_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < 8; e++) begin
      if (cfg_valid[e]) begin
        next_enable[e] <= cfg_enable;
      end
    end
    if (cfg_valid[7]) begin
      next_groups_m1 <= cfg_groups_m1;
      next_rows_m1 <= cfg_rows_m1;
    end
  end

  // current pass and its count
  always_ff @(posedge clk) begin
    if (reset_local) begin
      current_valid <= 1'b0;
    end else if (take_next) begin
      current_valid <= 1'b1;
    end else if (fire && pass_last) begin
      current_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (take_next) begin
      current_enable <= next_enable;
      current_groups_m1 <= next_groups_m1;
      current_rows_m1 <= next_rows_m1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_local) begin
      group_count <= '0;
      row_count <= '0;
    end else if (fire) begin
      if (row_last) begin
        group_count <= '0;
        row_count <= pass_last ? 10'd0 : row_count + 10'd1;
      end else begin
        group_count <= group_count + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset_local) begin
      tlast_error <= 1'b0;
    end else if (fire && head_last != pass_last) begin
      tlast_error <= 1'b1;
    end
  end

  // assertions
  logic checking;

  bp_check_enable u_check (
    .clk    (clk),
    .reset  (reset_local),
    .enable (checking)
  );

  for (genvar e = 0; e < 8; e++) begin : check
    credit_never_negative: assert property (@(posedge clk) disable iff (!checking || reset_local) !(credit[e] == 5'd0 && pop_now[e] && !report[e]));
    pop_with_credit: assert property (@(posedge clk) disable iff (!checking || reset_local) !pop_now[e] || has_credit[e]);
  end

endmodule
