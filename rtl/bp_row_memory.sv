module bp_row_memory #(
  parameter int LANES = 4
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,
  input  logic                   active_half,

  input  logic                   load_valid,
  input  logic [7:0]             load_address,
  input  logic [255:0]           load_data,

  input  logic [3:0]             read_enable,
  input  logic [3:0][7:0]        read_address,
  input  logic                   read_half,

  input  logic [LANES-1:0][7:0]  gather_select,
  input  logic [LANES-1:0]       gather_enable,
  output logic [LANES-1:0][31:0] lane_low,
  output logic [LANES-1:0][31:0] lane_high
);

  localparam int BANKS = 4;

  logic [1:0][BANKS-1:0]       macro_read;
  logic [1:0][BANKS-1:0]       macro_write;
  logic [1:0][BANKS-1:0]       macro_enable;
  logic [1:0][BANKS-1:0][7:0]  macro_address;
  logic [1:0][BANKS-1:0][31:0] read_low;
  logic [1:0][BANKS-1:0][31:0] read_high;

  // address and write select by half
  for (genvar half = 0; half < 2; half++) begin : g_half
    for (genvar index = 0; index < BANKS; index++) begin : g_bank
      assign macro_write[half][index] = load_valid && (active_half != 1'(half));
      assign macro_read[half][index] = read_enable[index] && (read_half == 1'(half));
      assign macro_enable[half][index] = macro_write[half][index] || macro_read[half][index];
      assign macro_address[half][index] = (active_half == 1'(half)) ? read_address[index] : load_address;
    end
  end

  // macros
  bp_sram_256x32 u_sram_a0_lo (
    .clk          (clk),
    .test_enable  (scan_en),
    .chip_enable  (macro_enable[0][0]),
    .write_enable (macro_write[0][0]),
    .address      (macro_address[0][0]),
    .write_data   (load_data[31:0]),
    .read_data    (read_low[0][0])
  );

  bp_sram_256x32 u_sram_a0_hi (
    .clk          (clk),
    .test_enable  (scan_en),
    .chip_enable  (macro_enable[0][0]),
    .write_enable (macro_write[0][0]),
    .address      (macro_address[0][0]),
    .write_data   (load_data[63:32]),
    .read_data    (read_high[0][0])
  );

  bp_sram_256x32 u_sram_a1_lo (
    .clk          (clk),
    .test_enable  (scan_en),
    .chip_enable  (macro_enable[0][1]),
    .write_enable (macro_write[0][1]),
    .address      (macro_address[0][1]),
    .write_data   (load_data[95:64]),
    .read_data    (read_low[0][1])
  );

  bp_sram_256x32 u_sram_a1_hi (
    .clk          (clk),
    .test_enable  (scan_en),
    .chip_enable  (macro_enable[0][1]),
    .write_enable (macro_write[0][1]),
    .address      (macro_address[0][1]),
    .write_data   (load_data[127:96]),
    .read_data    (read_high[0][1])
  );

  bp_sram_256x32 u_sram_a2_lo (
    .clk          (clk),
    .test_enable  (scan_en),
    .chip_enable  (macro_enable[0][2]),
    .write_enable (macro_write[0][2]),
    .address      (macro_address[0][2]),
    .write_data   (load_data[159:128]),
    .read_data    (read_low[0][2])
  );

  bp_sram_256x32 u_sram_a2_hi (
    .clk          (clk),
    .test_enable  (scan_en),
    .chip_enable  (macro_enable[0][2]),
    .write_enable (macro_write[0][2]),
    .address      (macro_address[0][2]),
    .write_data   (load_data[191:160]),
    .read_data    (read_high[0][2])
  );

  bp_sram_256x32 u_sram_a3_lo (
    .clk          (clk),
    .test_enable  (scan_en),
    .chip_enable  (macro_enable[0][3]),
    .write_enable (macro_write[0][3]),
    .address      (macro_address[0][3]),
    .write_data   (load_data[223:192]),
    .read_data    (read_low[0][3])
  );

  bp_sram_256x32 u_sram_a3_hi (
    .clk          (clk),
    .test_enable  (scan_en),
    .chip_enable  (macro_enable[0][3]),
    .write_enable (macro_write[0][3]),
    .address      (macro_address[0][3]),
    .write_data   (load_data[255:224]),
    .read_data    (read_high[0][3])
  );

  bp_sram_256x32 u_sram_b0_lo (
    .clk          (clk),
    .test_enable  (scan_en),
    .chip_enable  (macro_enable[1][0]),
    .write_enable (macro_write[1][0]),
    .address      (macro_address[1][0]),
    .write_data   (load_data[31:0]),
    .read_data    (read_low[1][0])
  );

  bp_sram_256x32 u_sram_b0_hi (
    .clk          (clk),
    .test_enable  (scan_en),
    .chip_enable  (macro_enable[1][0]),
    .write_enable (macro_write[1][0]),
    .address      (macro_address[1][0]),
    .write_data   (load_data[63:32]),
    .read_data    (read_high[1][0])
  );

  bp_sram_256x32 u_sram_b1_lo (
    .clk          (clk),
    .test_enable  (scan_en),
    .chip_enable  (macro_enable[1][1]),
    .write_enable (macro_write[1][1]),
    .address      (macro_address[1][1]),
    .write_data   (load_data[95:64]),
    .read_data    (read_low[1][1])
  );

  bp_sram_256x32 u_sram_b1_hi (
    .clk          (clk),
    .test_enable  (scan_en),
    .chip_enable  (macro_enable[1][1]),
    .write_enable (macro_write[1][1]),
    .address      (macro_address[1][1]),
    .write_data   (load_data[127:96]),
    .read_data    (read_high[1][1])
  );

  bp_sram_256x32 u_sram_b2_lo (
    .clk          (clk),
    .test_enable  (scan_en),
    .chip_enable  (macro_enable[1][2]),
    .write_enable (macro_write[1][2]),
    .address      (macro_address[1][2]),
    .write_data   (load_data[159:128]),
    .read_data    (read_low[1][2])
  );

  bp_sram_256x32 u_sram_b2_hi (
    .clk          (clk),
    .test_enable  (scan_en),
    .chip_enable  (macro_enable[1][2]),
    .write_enable (macro_write[1][2]),
    .address      (macro_address[1][2]),
    .write_data   (load_data[191:160]),
    .read_data    (read_high[1][2])
  );

  bp_sram_256x32 u_sram_b3_lo (
    .clk          (clk),
    .test_enable  (scan_en),
    .chip_enable  (macro_enable[1][3]),
    .write_enable (macro_write[1][3]),
    .address      (macro_address[1][3]),
    .write_data   (load_data[223:192]),
    .read_data    (read_low[1][3])
  );

  bp_sram_256x32 u_sram_b3_hi (
    .clk          (clk),
    .test_enable  (scan_en),
    .chip_enable  (macro_enable[1][3]),
    .write_enable (macro_write[1][3]),
    .address      (macro_address[1][3]),
    .write_data   (load_data[255:224]),
    .read_data    (read_high[1][3])
  );

  // gather and lane data
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [63:0] gathered;
    logic [63:0] data;
    logic        lane_clk;

    always_comb begin
      gathered = '0;
      for (int half = 0; half < 2; half++) begin
        for (int index = 0; index < BANKS; index++) begin
          if (gather_select[lane][half * BANKS + index]) begin
            gathered = gathered | {read_high[half][index], read_low[half][index]};
          end
        end
      end
    end

    // the gate holds a lane served early in a stalled group, so the read path has no hold mux
    bp_clock_gate u_lane_gate (
      .clk         (clk),
      .enable      (gather_enable[lane] || rst),
      .test_enable (scan_en),
      .gated_clk   (lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      data <= gathered;
    end

    assign lane_high[lane] = data[63:32];
    assign lane_low[lane] = data[31:0];
  end


  // assertions
  logic checking;

  bp_check_enable u_check (
    .clk    (clk),
    .reset  (rst),
    .enable (checking)
  );

  always_ff @(posedge clk) begin
    if (checking && !rst) begin
      for (int half = 0; half < 2; half++) begin
        for (int index = 0; index < BANKS; index++) begin
          assert (!(macro_write[half][index] && macro_read[half][index]));
          assert (!(macro_write[half][index] && active_half == 1'(half)));
          assert (!(macro_read[half][index] && active_half != 1'(half)));
        end
      end
    end
  end

endmodule
