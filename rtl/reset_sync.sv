// Reset synchronizer, synchronous sampling of a raw active-low reset
module reset_sync (
    input  logic clk,
    input  logic reset_in_n,
    output logic reset_out_n
);

    sync_cell u_sync (
        .clk (clk),
        .d   (reset_in_n),
        .q   (reset_out_n)
    );

endmodule
