// Cross-traffic generator: four lanes that sweep their source memories on clk_qtr.
// After reset the lanes write zeros to every source word and service word, then
// wait for the enable. A sweep reads and writes back each of the 256 words of a
// lane in 512 cycles and writes one service word per hop, followed by three
// spare cycles that are the only place for a register source command while the
// lanes run. A stopped generator serves a source command at once.
module generator (
    input  logic        clk_qtr,
    input  logic        rst_qtr,
    input  logic        scan_en,
    input  logic        gen_enable,
    input  logic        src_valid,
    input  logic        src_write,
    input  logic [9:0]  src_index,
    input  logic [63:0] src_data,
    input  logic [63:0] src_rd0,
    input  logic [63:0] src_rd1,
    input  logic [63:0] src_rd2,
    input  logic [63:0] src_rd3,
    output logic [3:0]  src_ce,
    output logic [3:0]  src_we,
    output logic [7:0]  src_addr0,
    output logic [7:0]  src_addr1,
    output logic [7:0]  src_addr2,
    output logic [7:0]  src_addr3,
    output logic [63:0] src_wd0,
    output logic [63:0] src_wd1,
    output logic [63:0] src_wd2,
    output logic [63:0] src_wd3,
    output logic        svc_wen,
    output logic [6:0]  svc_waddr,
    output logic [63:0] svc_wdata,
    output logic        src_done,
    output logic [63:0] src_rdata,
    output logic        lanes_clear_done,
    output logic        sweep_pulse,
    output logic        service_write_pulse
);

    localparam logic [63:0] Seeds = {16'hD00D, 16'hC0DE, 16'hBEEF, 16'hACE1};
    localparam logic [9:0]  LastCycle = 10'd514;

    logic        clearing;
    logic [7:0]  clear_count;
    logic        clear_access;
    logic        running;
    logic [9:0]  sweep_count;
    logic        sweep_access;
    logic        spare;
    logic        command_access;
    logic        command_capture;
    logic        sweep_start;
    logic        update_first;
    logic        update_second;
    logic        service_load;
    logic        service_clock;
    logic        capture_clock;
    logic [1:0]  command_lane;
    logic [63:0] read_word [4];
    logic [63:0] write_word [4];
    logic [15:0] service [4];
    logic [7:0]  address [4];
    logic [63:0] write_data [4];

    assign read_word[0] = src_rd0;
    assign read_word[1] = src_rd1;
    assign read_word[2] = src_rd2;
    assign read_word[3] = src_rd3;

    // Cycle classes
    assign clear_access = clearing & ~rst_qtr;
    assign sweep_access = running & ~sweep_count[9];
    assign spare = running & sweep_count[9];
    assign command_lane = src_index[9:8];
    assign command_access = src_valid & ~src_done & ~command_capture & (spare | (~running & ~clearing));
    assign sweep_start = ~running & ~clearing & gen_enable & ~command_access;
    assign update_first = sweep_access & (sweep_count[1:0] == 2'd1);
    assign update_second = sweep_access & (sweep_count[1:0] == 2'd3);

    // Post-reset clear, one word per lane per cycle
    always_ff @(posedge clk_qtr) begin
        if (rst_qtr) begin
            clearing <= 1'b1;
            clear_count <= '0;
            lanes_clear_done <= 1'b0;
        end else if (clearing) begin
            clear_count <= clear_count + 8'd1;
            if (clear_count == 8'd255) begin
                clearing <= 1'b0;
                lanes_clear_done <= 1'b1;
            end
        end
    end

    // Sweep counter
    always_ff @(posedge clk_qtr) begin
        if (rst_qtr) begin
            running <= 1'b0;
            sweep_count <= '0;
            sweep_pulse <= 1'b0;
        end else begin
            sweep_pulse <= running && sweep_count == LastCycle;
            if (sweep_start) begin
                running <= 1'b1;
                sweep_count <= '0;
            end else if (running) begin
                if (sweep_count == LastCycle) begin
                    running <= gen_enable;
                    sweep_count <= '0;
                end else begin
                    sweep_count <= sweep_count + 10'd1;
                end
            end
        end
    end

    // Lanes
    for (genvar k = 0; k < 4; k++) begin : g_lane
        generator_lane #(
            .SEED (Seeds[16 * k +: 16])
        ) u_lane (
            .clk           (clk_qtr),
            .rst           (rst_qtr),
            .scan_en       (scan_en),
            .update_first  (update_first),
            .update_second (update_second),
            .read_word     (read_word[k]),
            .write_word    (write_word[k]),
            .service       (service[k])
        );

        always_comb begin
            if (clear_access) begin
                address[k] = clear_count;
                write_data[k] = '0;
            end else if (command_access) begin
                address[k] = src_index[7:0];
                write_data[k] = src_data;
            end else begin
                address[k] = sweep_count[8:1];
                write_data[k] = write_word[k];
            end
        end

        assign src_ce[k] = clear_access | sweep_access | (command_access & (command_lane == 2'(k)));
        assign src_we[k] = clear_access | (sweep_access & sweep_count[0]) | (command_access & src_write);
    end

    assign src_addr0 = address[0];
    assign src_addr1 = address[1];
    assign src_addr2 = address[2];
    assign src_addr3 = address[3];
    assign src_wd0 = write_data[0];
    assign src_wd1 = write_data[1];
    assign src_wd2 = write_data[2];
    assign src_wd3 = write_data[3];

    // Source command: access, then capture and done
    always_ff @(posedge clk_qtr) begin
        if (rst_qtr) begin
            command_capture <= 1'b0;
            src_done <= 1'b0;
        end else begin
            command_capture <= command_access;
            if (command_capture) begin
                src_done <= 1'b1;
            end else if (!src_valid) begin
                src_done <= 1'b0;
            end
        end
    end

    clock_gate u_capture_gate (
        .clk     (clk_qtr),
        .enable  (command_capture & ~src_write),
        .scan_en (scan_en),
        .gclk    (capture_clock)
    );

    always_ff @(posedge capture_clock) begin
        src_rdata <= read_word[command_lane];
    end

    // Service-table write registers
    assign service_load = (clear_access & ~clear_count[7]) | update_second;

    always_ff @(posedge clk_qtr) begin
        if (rst_qtr) begin
            svc_wen <= 1'b0;
            service_write_pulse <= 1'b0;
        end else begin
            svc_wen <= service_load;
            service_write_pulse <= update_second;
        end
    end

    clock_gate u_service_gate (
        .clk     (clk_qtr),
        .enable  (service_load),
        .scan_en (scan_en),
        .gclk    (service_clock)
    );

    always_ff @(posedge service_clock) begin
        if (clearing) begin
            svc_waddr <= clear_count[6:0];
            svc_wdata <= '0;
        end else begin
            svc_waddr <= sweep_count[8:2];
            svc_wdata <= {service[3], service[2], service[1], service[0]};
        end
    end

endmodule
