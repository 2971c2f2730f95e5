// Clock dividers, scan clock muxes, reset synchronizers and the reset sequencer.
// The two divider flops run on the clk_core trunk ahead of the core mux and are
// copies of a phase counter kept on clk_core_g, which also gives the
// half_last and qtr_last flags. The sequencer counts clk_core cycles from the
// synchronized rise of rst_n, lets the dividers run from the 8th edge and drops
// the three domain resets so that every domain first runs on the 64th edge,
// which is a clk_qtr rising edge.
module clock_reset (
    input  logic clk_core,
    input  logic clk_reg,
    input  logic clk_scan,
    input  logic rst_n,
    input  logic rst_reg_n,
    input  logic test_mode,
    output logic clk_core_g,
    output logic clk_half,
    output logic clk_qtr,
    output logic clk_reg_g,
    output logic rst_core,
    output logic rst_half,
    output logic rst_qtr,
    output logic rst_reg,
    output logic half_last,
    output logic qtr_last,
    output logic port_open,
    output logic port_phase
);

    logic       core_reset_n;
    logic       reg_reset_n;
    logic [3:0] low_history;
    logic       stopping;
    logic [6:0] count;
    logic       hold;
    logic       hold_next;
    logic       domain_reset_next;
    logic       phase_half;
    logic       phase_qtr;
    logic       phase_half_next;
    logic       phase_qtr_next;
    logic       divider_half;
    logic       divider_qtr;

    // Functional roots
    clock_mux u_core_mux (
        .clk_func    (clk_core),
        .clk_test    (clk_scan),
        .select_test (test_mode),
        .clk_out     (clk_core_g)
    );

    clock_mux u_half_mux (
        .clk_func    (divider_half),
        .clk_test    (clk_scan),
        .select_test (test_mode),
        .clk_out     (clk_half)
    );

    clock_mux u_qtr_mux (
        .clk_func    (divider_qtr),
        .clk_test    (clk_scan),
        .select_test (test_mode),
        .clk_out     (clk_qtr)
    );

    clock_mux u_reg_mux (
        .clk_func    (clk_reg),
        .clk_test    (clk_scan),
        .select_test (test_mode),
        .clk_out     (clk_reg_g)
    );

    // Reset synchronizers
    reset_sync u_core_reset_sync (
        .clk         (clk_core_g),
        .reset_in_n  (rst_n),
        .reset_out_n (core_reset_n)
    );

    reset_sync u_reg_reset_sync (
        .clk         (clk_reg_g),
        .reset_in_n  (rst_reg_n),
        .reset_out_n (reg_reset_n)
    );

    assign rst_reg = ~reg_reset_n;

    // Sequencer count, 0 while in reset, then up to 64
    always_ff @(posedge clk_core_g) begin
        if (!core_reset_n) begin
            count <= '0;
        end else if (count != 7'd64) begin
            count <= count + 7'd1;
        end
    end

    // We stop the dividers only after rst_n has been low for four samples.
    // By then the half and quarter domains have seen their reset on at least
    // one clk_qtr edge, so ig_ready and the lanes are parked before their
    // clocks stop.
    always_ff @(posedge clk_core_g) begin
        low_history <= {low_history[2:0], ~core_reset_n};
    end

    assign stopping = &low_history;

    always_comb begin
        if (core_reset_n) begin
            hold_next = count < 7'd6;
        end else begin
            hold_next = hold | stopping;
        end
    end

    always_ff @(posedge clk_core_g) begin
        hold <= hold_next;
    end

    // Phase counter: both dividers rise together, clk_qtr on every other clk_half edge
    always_comb begin
        if (hold) begin
            phase_half_next = 1'b0;
            phase_qtr_next = 1'b0;
        end else begin
            phase_half_next = ~phase_half;
            phase_qtr_next = phase_qtr ^ ~phase_half;
        end
    end

    always_ff @(posedge clk_core_g) begin
        phase_half <= phase_half_next;
        phase_qtr <= phase_qtr_next;
        half_last <= ~hold_next & ~phase_half_next;
        qtr_last <= ~hold_next & ~phase_half_next & ~phase_qtr_next;
    end

    // West port copies
    // The dividers run on for a few cycles after rst_n so that the half and
    // quarter domains see their reset, but the parser must see the engine
    // stop at once. These low-fanout copies close the port on the edge that
    // asserts rst_core and keep ig_phase at 0 until the dividers restart.
    always_ff @(posedge clk_core_g) begin
        port_open <= ~domain_reset_next;
        port_phase <= core_reset_n & ~hold_next & ~phase_half_next;
    end

    // Divider flops on the trunk, not on any scan chain
    always_ff @(posedge clk_core) begin
        divider_half <= phase_half_next;
        divider_qtr <= phase_qtr_next;
    end

    // Domain resets
    // All three fall at the 63rd edge, which is not a divided edge. The
    // divided clocks are made by flops, so in a zero-delay simulation they
    // rise one delta after clk_core flops have updated. A signal that never
    // changes on a divided edge reads the same in simulation as in silicon.
    assign domain_reset_next = ~core_reset_n | (count < 7'd62);

    always_ff @(posedge clk_core_g) begin
        rst_core <= domain_reset_next;
        if (!half_last) begin
            rst_half <= domain_reset_next;
            rst_qtr <= domain_reset_next;
        end
    end

endmodule
