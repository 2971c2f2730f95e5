// Two-flop synchronizer
module sync_cell (
    input  logic clk,
    input  logic d,
    output logic q
);

    // QN outputs, so the two inversions cancel
    logic first_n;

    DFFHQNx1_ASAP7_75t_L u_first (
        .CLK (clk),
        .D   (d),
        .QN  (first_n)
    );

    DFFHQNx1_ASAP7_75t_L u_second (
        .CLK (clk),
        .D   (first_n),
        .QN  (q)
    );

endmodule
