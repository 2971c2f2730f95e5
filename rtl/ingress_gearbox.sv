// Ingress gearbox from the west port to the merge.
// On clk_half we write up to two descriptors into a six-entry ring, descriptor
// 0 ahead of descriptor 1. On clk_core the ring's head is loaded into the
// new_desc register whenever that register is empty or being taken. ig_ready
// promises room for two at the next clk_half edge, counting the free entries
// with the read count as it stood one clk_core cycle before the edge.
module ingress_gearbox (
    input  logic         clk_half,
    input  logic         rst_half,
    input  logic         clk_core_g,
    input  logic         rst_core,
    input  logic         half_last,
    input  logic         port_open,
    input  logic         scan_en,
    input  logic [1:0]   ig_valid,
    input  logic [255:0] ig_desc,
    input  logic         init_done,
    input  logic         new_take,
    output logic         ig_ready,
    output logic         new_valid,
    output logic [127:0] new_desc
);

    // Six entries, not five. ig_ready is decided a clk_half cycle ahead on a
    // read count one clk_core cycle old, so after a refused edge five entries
    // can run dry one cycle before the next pair is readable.
    localparam int unsigned Entries = 6;

    logic [127:0] entry [Entries];
    logic [Entries-1:0] entry_write;
    logic [Entries-1:0] entry_clock;
    logic [Entries-1:0] entry_second;
    logic         ready_half;
    logic         take_first;
    logic         take_second;
    logic [2:0]   write_index;
    logic [2:0]   write_index_next;
    logic [2:0]   second_index;
    logic [2:0]   write_count;
    logic [2:0]   write_count_next;
    logic [2:0]   occupancy_next;
    logic [2:0]   read_index;
    logic [2:0]   read_index_next;
    logic [2:0]   read_count;
    logic [2:0]   read_count_next;
    logic [2:0]   read_count_view;
    logic         init_view;
    logic         load;
    logic         output_clock;

    // Ring index arithmetic
    function automatic logic [2:0] ring_step(input logic [2:0] index, input logic [1:0] step);
        logic [3:0] sum;
        sum = {1'b0, index} + {2'b00, step};
        if (sum >= 4'(Entries)) begin
            sum = sum - 4'(Entries);
        end
        return sum[2:0];
    endfunction

    // Half side: write
    // port_open can fall on a clk_half edge, so the write side takes ready_half
    // alone. The ring is reset at the next clk_half edge anyway.
    assign ig_ready = ready_half & port_open;
    assign take_first = ready_half & ig_valid[0];
    assign take_second = ready_half & ig_valid[1];
    assign second_index = ring_step(write_index, {1'b0, take_first});
    assign write_index_next = ring_step(write_index, {1'b0, take_first} + {1'b0, take_second});
    assign write_count_next = write_count + {2'b00, take_first} + {2'b00, take_second};
    assign occupancy_next = write_count_next - read_count_view;

    always_comb begin
        for (int k = 0; k < Entries; k++) begin
            entry_second[k] = take_second && second_index == 3'(k);
            entry_write[k] = entry_second[k] || (take_first && write_index == 3'(k));
        end
    end

    for (genvar k = 0; k < Entries; k++) begin : g_entry
        clock_gate u_entry_gate (
            .clk     (clk_half),
            .enable  (entry_write[k]),
            .scan_en (scan_en),
            .gclk    (entry_clock[k])
        );

        logic [127:0] word;

        always_ff @(posedge entry_clock[k]) begin
            if (entry_second[k]) begin
                word <= ig_desc[255:128];
            end else begin
                word <= ig_desc[127:0];
            end
        end

        assign entry[k] = word;
    end

    always_ff @(posedge clk_half) begin
        if (rst_half) begin
            write_index <= '0;
            write_count <= '0;
            ready_half <= 1'b0;
        end else begin
            write_index <= write_index_next;
            write_count <= write_count_next;
            ready_half <= init_view && occupancy_next <= 3'(Entries - 2);
        end
    end

    // Core side: read
    assign load = (write_count != read_count) && (!new_valid || new_take);
    assign read_index_next = load ? ring_step(read_index, 2'd1) : read_index;
    assign read_count_next = read_count + {2'b00, load};

    always_ff @(posedge clk_core_g) begin
        if (rst_core) begin
            read_index <= '0;
            read_count <= '0;
            new_valid <= 1'b0;
        end else begin
            read_index <= read_index_next;
            read_count <= read_count_next;
            if (load) begin
                new_valid <= 1'b1;
            end else if (new_take) begin
                new_valid <= 1'b0;
            end
        end
    end

    clock_gate u_output_gate (
        .clk     (clk_core_g),
        .enable  (load),
        .scan_en (scan_en),
        .gclk    (output_clock)
    );

    always_ff @(posedge output_clock) begin
        new_desc <= entry[read_index];
    end

    // Copies for the half side
    // A divided clock rises one delta after the clk_core flops in a zero-delay
    // simulation. These copies change only on clk_core edges that are not
    // clk_half edges, so simulation and silicon see the same values.
    always_ff @(posedge clk_core_g) begin
        if (rst_core) begin
            read_count_view <= '0;
            init_view <= 1'b0;
        end else if (!half_last) begin
            read_count_view <= read_count_next;
            init_view <= init_done;
        end
    end

endmodule
