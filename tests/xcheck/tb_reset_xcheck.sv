// Four-state reset check of markhor_hpe under Icarus, for the RTL and for netlists
`timescale 1ns / 1fs

module tb_reset_xcheck;

  localparam real CORE_PERIOD = 1.06666;
  localparam real REG_PERIOD = 20.0;
  localparam int RESET_CYCLES = 8;
  localparam int REG_RESET_CYCLES = 3;
  localparam int SETTLE_CYCLES = 70;
  localparam int LAST_CYCLE = 1400;
  localparam int CONTROLS = 8;
  localparam int SIGNALS = 10;

  logic         clk_core = 1'b0;
  logic         clk_reg = 1'b0;
  logic         clk_scan = 1'b0;
  logic         rst_n = 1'b0;
  logic         rst_reg_n = 1'b0;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = 8'd0;
  wire  [7:0]   scan_out;
  logic [1:0]   ig_valid = 2'd0;
  logic [255:0] ig_desc = 256'd0;
  wire          ig_ready;
  wire          ig_phase;
  wire          cal_tx_valid;
  wire  [127:0] cal_tx_desc;
  logic         cal_tx_credit = 1'b0;
  logic         cal_rx_valid = 1'b0;
  logic [127:0] cal_rx_desc = 128'd0;
  wire          cal_rx_credit;
  wire          cal_link_up;
  logic         cal_peer_up = 1'b1;
  logic         reg_req = 1'b0;
  logic         reg_write = 1'b0;
  logic [15:0]  reg_addr = 16'd0;
  logic [31:0]  reg_wdata = 32'd0;
  wire          reg_ack;
  wire  [31:0]  reg_rdata;
  wire          reg_error;

  markhor_hpe dut (
    .clk_core      (clk_core),
    .clk_reg       (clk_reg),
    .clk_scan      (clk_scan),
    .rst_n         (rst_n),
    .rst_reg_n     (rst_reg_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .ig_valid      (ig_valid),
    .ig_desc       (ig_desc),
    .ig_ready      (ig_ready),
    .ig_phase      (ig_phase),
    .cal_tx_valid  (cal_tx_valid),
    .cal_tx_desc   (cal_tx_desc),
    .cal_tx_credit (cal_tx_credit),
    .cal_rx_valid  (cal_rx_valid),
    .cal_rx_desc   (cal_rx_desc),
    .cal_rx_credit (cal_rx_credit),
    .cal_link_up   (cal_link_up),
    .cal_peer_up   (cal_peer_up),
    .reg_req       (reg_req),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .reg_error     (reg_error)
  );

  // clocks
  always #(CORE_PERIOD / 2.0) clk_core = ~clk_core;
  always #(REG_PERIOD / 2.0) clk_reg = ~clk_reg;

  // resets, released on falling edges
  int cycle = -RESET_CYCLES;

  initial begin
    repeat (RESET_CYCLES) @(posedge clk_core);
    @(negedge clk_core);
    rst_n = 1'b1;
  end

  initial begin
    repeat (REG_RESET_CYCLES) @(posedge clk_reg);
    @(negedge clk_reg);
    rst_reg_n = 1'b1;
  end

  always @(posedge clk_core) begin
    cycle <= cycle + 1;
  end

  // samples
  string names [SIGNALS];
  logic  unknown [SIGNALS];
  logic  valid [SIGNALS];
  int    unknown_edges [SIGNALS];
  int    invalid_edges [SIGNALS];
  int    first_cycle [SIGNALS];
  int    last_unknown [SIGNALS];
  int    edges = 0;
  logic [7:0] scan_unknown = 8'd0;
  int    link_up_cycle = -1;

  initial begin
    names[0] = "ig_ready";
    names[1] = "ig_phase";
    names[2] = "cal_tx_valid";
    names[3] = "cal_rx_credit";
    names[4] = "cal_link_up";
    names[5] = "reg_ack";
    names[6] = "reg_error";
    names[7] = "scan_out";
    names[8] = "cal_tx_desc";
    names[9] = "reg_rdata";
    for (int i = 0; i < SIGNALS; i++) begin
      unknown_edges[i] = 0;
      invalid_edges[i] = 0;
      first_cycle[i] = -1;
      last_unknown[i] = -RESET_CYCLES - 1;
    end
  end

  // A data output is only judged while its valid says so; the other edges are counted apart.
  always @(clk_core) begin
    unknown[0] = $isunknown(ig_ready);
    unknown[1] = $isunknown(ig_phase);
    unknown[2] = $isunknown(cal_tx_valid);
    unknown[3] = $isunknown(cal_rx_credit);
    unknown[4] = $isunknown(cal_link_up);
    unknown[5] = $isunknown(reg_ack);
    unknown[6] = $isunknown(reg_error);
    unknown[7] = $isunknown(scan_out);
    unknown[8] = $isunknown(cal_tx_desc);
    unknown[9] = $isunknown(reg_rdata);
    for (int i = 0; i < SIGNALS; i++) begin
      if (unknown[i]) begin
        last_unknown[i] = cycle;
      end
    end
    if (cycle >= SETTLE_CYCLES && cycle <= LAST_CYCLE) begin
      for (int i = 0; i < CONTROLS; i++) begin
        valid[i] = 1'b1;
      end
      valid[8] = cal_tx_valid !== 1'b0;
      valid[9] = reg_ack !== 1'b0;
      edges++;
      for (int b = 0; b < 8; b++) begin
        if ($isunknown(scan_out[b])) begin
          scan_unknown[b] = 1'b1;
        end
      end
      for (int i = 0; i < SIGNALS; i++) begin
        if (unknown[i] && valid[i]) begin
          unknown_edges[i]++;
          if (first_cycle[i] < 0) begin
            first_cycle[i] = cycle;
          end
        end else if (unknown[i]) begin
          invalid_edges[i]++;
        end
      end
      if (link_up_cycle < 0 && cal_link_up === 1'b1) begin
        link_up_cycle = cycle;
      end
    end
  end

  // report
  initial begin
    wait (cycle == LAST_CYCLE + 1);
    for (int i = 0; i < SIGNALS; i++) begin
      $display("XCHECK signal %s %s unknown %0d first %0d invalid_unknown %0d known_from %0d",
               names[i], i < CONTROLS ? "control" : "data", unknown_edges[i], first_cycle[i], invalid_edges[i],
               last_unknown[i] + 1);
    end
    $display("XCHECK scan_out_bits %b", scan_unknown);
    $display("XCHECK link_up %0d", link_up_cycle);
    $display("XCHECK end edges %0d cycles %0d to %0d", edges, SETTLE_CYCLES, LAST_CYCLE);
    $finish;
  end

endmodule
