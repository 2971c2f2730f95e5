// Scan shift of the stitched markhor_hpe netlist: drives scan_in and prints scan_out every cycle
`timescale 1ns / 1ps

module tb_scan_shift;

  localparam real SCAN_PERIOD = 10.0;
  localparam int MAX_CYCLES = 4096;

  logic         clk_scan = 1'b0;
  logic [7:0]   scan_in = 8'd0;
  wire  [7:0]   scan_out;
  wire          ig_ready;
  wire          ig_phase;
  wire          cal_tx_valid;
  wire  [127:0] cal_tx_desc;
  wire          cal_rx_credit;
  wire          cal_link_up;
  wire          reg_ack;
  wire  [31:0]  reg_rdata;
  wire          reg_error;

  // Functional clocks stay low, so the four clock muxes pass clk_scan alone.
  markhor_hpe dut (
    .clk_core      (1'b0),
    .clk_reg       (1'b0),
    .clk_scan      (clk_scan),
    .rst_n         (1'b1),
    .rst_reg_n     (1'b1),
    .test_mode     (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .ig_valid      (2'd0),
    .ig_desc       (256'd0),
    .ig_ready      (ig_ready),
    .ig_phase      (ig_phase),
    .cal_tx_valid  (cal_tx_valid),
    .cal_tx_desc   (cal_tx_desc),
    .cal_tx_credit (1'b0),
    .cal_rx_valid  (1'b0),
    .cal_rx_desc   (128'd0),
    .cal_rx_credit (cal_rx_credit),
    .cal_link_up   (cal_link_up),
    .cal_peer_up   (1'b0),
    .reg_req       (1'b0),
    .reg_write     (1'b0),
    .reg_addr      (16'd0),
    .reg_wdata     (32'd0),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .reg_error     (reg_error)
  );

  logic [7:0] pattern [MAX_CYCLES];
  string      pattern_file;
  int         cycles;

  // Each cycle, scan_out is printed just before the rising edge that takes the cycle's scan_in.
  initial begin
    if (!$value$plusargs("patterns=%s", pattern_file) || !$value$plusargs("cycles=%d", cycles)) begin
      $display("SCAN error: +patterns= and +cycles= are needed");
      $finish;
    end
    if (cycles > MAX_CYCLES) begin
      $display("SCAN error: %0d cycles, at most %0d", cycles, MAX_CYCLES);
      $finish;
    end
    $readmemb(pattern_file, pattern, 0, cycles - 1);

    for (int cycle = 0; cycle < cycles; cycle++) begin
      scan_in = pattern[cycle];
      #(SCAN_PERIOD * 0.4);
      $display("SCAN %0d %b", cycle, scan_out);
      #(SCAN_PERIOD * 0.1);
      clk_scan = 1'b1;
      #(SCAN_PERIOD / 2.0);
      clk_scan = 1'b0;
    end
    $display("SCAN end %0d", cycles);
    $finish;
  end

endmodule
