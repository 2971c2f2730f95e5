// Recirculation buffer: a ring of descriptor registers, each written through its own clock gate.
module recirc_buffer #(
  parameter int DEPTH = 16
) (
  input  logic         clk_core_g,
  input  logic         rst_core,
  input  logic         scan_en,
  input  logic         push,
  input  logic [127:0] push_desc,
  input  logic         pop,
  output logic [127:0] head_desc,
  output logic [4:0]   count
);

  localparam logic [3:0] LAST = 4'(DEPTH - 1);

  logic [3:0] write_ptr;
  logic [3:0] read_ptr;

  always_ff @(posedge clk_core_g) begin
    if (rst_core) begin
      write_ptr <= 4'd0;
      read_ptr <= 4'd0;
      count <= 5'd0;
    end else begin
      if (push) begin
        write_ptr <= (write_ptr == LAST) ? 4'd0 : write_ptr + 4'd1;
      end
      if (pop) begin
        read_ptr <= (read_ptr == LAST) ? 4'd0 : read_ptr + 4'd1;
      end
      count <= count + 5'(push) - 5'(pop);
    end
  end

  // entries
  logic [127:0] entries [DEPTH];

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic         entry_clk;
    logic [127:0] value;

    clock_gate u_gate (
      .clk     (clk_core_g),
      .enable  (push && write_ptr == 4'(i)),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= push_desc;
    end

    assign entries[i] = value;
  end

  assign head_desc = entries[read_ptr];

endmodule
