// Register port: the clk_reg request/acknowledge handshake and the core-side registers.
// The clk_reg half answers ID and STATUS itself and forwards every other
// request as a level through a synchronizer. The core half captures the held
// address and data, carries out the access or table command and raises its
// acknowledge, holding the answer until the request has dropped. After
// rst_reg the clk_reg half waits until the core half is seen idle, so an
// answer to a command from before the reset can never complete a new request.
module register_port (
    input  logic         clk_reg_g,
    input  logic         rst_reg,
    input  logic         clk_core_g,
    input  logic         rst_core,
    input  logic         qtr_last,
    input  logic         scan_en,
    input  logic         reg_req,
    input  logic         reg_write,
    input  logic [15:0]  reg_addr,
    input  logic [31:0]  reg_wdata,
    output logic         reg_ack,
    output logic [31:0]  reg_rdata,
    output logic         reg_error,
    input  logic         init_done,
    input  logic         cmd_done,
    input  logic [127:0] cmd_rdata,
    input  logic         cmd_taken,
    input  logic         src_done,
    input  logic [63:0]  src_rdata,
    input  logic [31:0]  stat_event,
    input  logic [21:0]  stat_wait_cycles,
    input  logic [20:0]  stat_service_cycles,
    input  logic [31:0]  now,
    input  logic [31:0]  credit_status,
    output logic         cmd_valid,
    output logic         cmd_write,
    output logic [2:0]   cmd_table,
    output logic [9:0]   cmd_index,
    output logic [127:0] cmd_data,
    output logic         src_valid,
    output logic         src_write,
    output logic [9:0]   src_index,
    output logic [63:0]  src_data,
    output logic         gen_enable,
    output logic         seed_load,
    output logic [31:0]  seed_value
);

    localparam logic [31:0] IdValue = 32'h4D48_0001;
    localparam logic [31:0] SeedReset = 32'h5EED_0001;

    localparam logic [15:0] AddrId = 16'h0000;
    localparam logic [15:0] AddrStatus = 16'h0004;
    localparam logic [15:0] AddrControl = 16'h0008;
    localparam logic [15:0] AddrSeed = 16'h000C;
    localparam logic [15:0] AddrNow = 16'h0010;
    localparam logic [15:0] AddrCredits = 16'h0014;
    localparam logic [15:0] AddrCommand = 16'h0030;

    // clk_reg half

    typedef enum logic [1:0] {
        RegDrain,
        RegIdle,
        RegForward,
        RegAnswer
    } reg_state_t;

    reg_state_t  reg_state;
    logic [1:0]  drain_count;
    logic        core_req;
    logic        init_seen;
    logic        ack_seen;
    logic        busy_seen;
    logic        core_ack;
    logic        core_busy;
    logic [31:0] core_rdata;
    logic        core_error;
    logic        local_access;
    logic [31:0] local_rdata;

    sync_cell u_init_sync (
        .clk (clk_reg_g),
        .d   (init_done),
        .q   (init_seen)
    );

    sync_cell u_ack_sync (
        .clk (clk_reg_g),
        .d   (core_ack),
        .q   (ack_seen)
    );

    sync_cell u_busy_sync (
        .clk (clk_reg_g),
        .d   (core_busy),
        .q   (busy_seen)
    );

    // rst_reg_n reaches this half on the third clk_reg edge after it falls,
    // so a request counts only once it has been seen on three edges in a
    // row. A request raised at or after the fall of rst_reg_n is then never
    // forwarded ahead of the reset, and the drain cannot let it run twice.
    logic [1:0] request_history;
    logic       request_held;

    always_ff @(posedge clk_reg_g) begin
        if (rst_reg) begin
            request_history <= '0;
        end else begin
            request_history <= {request_history[0], reg_req};
        end
    end

    assign request_held = reg_req && request_history[0] && request_history[1];

    assign local_access = reg_addr == AddrId || reg_addr == AddrStatus;

    always_comb begin
        if (reg_write) begin
            local_rdata = '0;
        end else if (reg_addr == AddrId) begin
            local_rdata = IdValue;
        end else begin
            local_rdata = {31'd0, init_seen};
        end
    end

    always_ff @(posedge clk_reg_g) begin
        if (rst_reg) begin
            reg_state <= RegDrain;
            drain_count <= '0;
            core_req <= 1'b0;
            reg_ack <= 1'b0;
            reg_rdata <= '0;
            reg_error <= 1'b0;
        end else begin
            case (reg_state)
                // The core half may still hold a command from before the
                // reset. Its busy level needs up to three samples to show
                // here, so we want three idle samples in a row.
                RegDrain: begin
                    if (busy_seen || ack_seen) begin
                        drain_count <= '0;
                    end else if (drain_count == 2'd2) begin
                        reg_state <= RegIdle;
                    end else begin
                        drain_count <= drain_count + 2'd1;
                    end
                end

                RegIdle: begin
                    if (request_held) begin
                        if (local_access) begin
                            reg_ack <= 1'b1;
                            reg_rdata <= local_rdata;
                            reg_error <= reg_write;
                            reg_state <= RegAnswer;
                        end else if (!init_seen) begin
                            reg_ack <= 1'b1;
                            reg_error <= 1'b1;
                            reg_state <= RegAnswer;
                        end else if (!busy_seen && !ack_seen) begin
                            core_req <= 1'b1;
                            reg_state <= RegForward;
                        end
                    end
                end

                // rst_n may cut a command that the core half holds. We answer
                // it with reg_error as soon as initialization done is seen to
                // fall, because the core half will never acknowledge it.
                RegForward: begin
                    if (!init_seen) begin
                        core_req <= 1'b0;
                        reg_ack <= 1'b1;
                        reg_error <= 1'b1;
                        reg_state <= RegAnswer;
                    end else if (ack_seen) begin
                        core_req <= 1'b0;
                        reg_ack <= 1'b1;
                        reg_rdata <= core_rdata;
                        reg_error <= core_error;
                        reg_state <= RegAnswer;
                    end
                end

                RegAnswer: begin
                    if (!reg_req) begin
                        reg_ack <= 1'b0;
                        reg_rdata <= '0;
                        reg_error <= 1'b0;
                        reg_state <= RegIdle;
                    end
                end

                default: begin
                    reg_state <= RegDrain;
                end
            endcase
        end
    end

    // Core half

    typedef enum logic [2:0] {
        CoreIdle,
        CoreDecode,
        CoreTable,
        CoreTableWait,
        CoreSource,
        CoreSourceEnd,
        CoreAck
    } core_state_t;

    core_state_t core_state;
    logic         request_seen;
    logic         take;
    logic         request_clock;
    logic [15:0]  request_addr;
    logic         request_write;
    logic [31:0]  request_data;
    logic         address_aligned;
    logic         is_control;
    logic         is_seed;
    logic         is_now;
    logic         is_credits;
    logic         is_data;
    logic         is_command;
    logic         is_counter;
    logic [2:0]   table_number;
    logic [9:0]   table_index;
    logic         table_write;
    logic         table_legal;
    logic         decode_error;
    logic         decode_ok;
    logic [31:0]  decode_rdata;
    logic [31:0]  staging [4];
    logic [3:0]   staging_write;
    logic [3:0]   staging_clock;
    logic         staging_load;
    logic [127:0] staging_result;
    logic         response_load;
    logic [31:0]  response_rdata;
    logic         response_error;
    logic         control_enable;
    logic         source_finished;
    logic [31:0]  counter [32];
    logic [31:0]  counter_event;
    logic [31:0]  counter_clear;

    sync_cell u_req_sync (
        .clk (clk_core_g),
        .d   (core_req),
        .q   (request_seen)
    );

    assign take = core_state == CoreIdle && request_seen;

    // Request capture
    // The manager holds address, data and write until the acknowledge, so
    // they are stable when the synchronized request is seen.
    clock_gate u_request_gate (
        .clk     (clk_core_g),
        .enable  (take),
        .scan_en (scan_en),
        .gclk    (request_clock)
    );

    always_ff @(posedge request_clock) begin
        request_addr <= reg_addr;
        request_write <= reg_write;
        request_data <= reg_wdata;
    end

    // Address decode
    assign address_aligned = request_addr[1:0] == 2'd0;
    assign is_control = request_addr == AddrControl;
    assign is_seed = request_addr == AddrSeed;
    assign is_now = request_addr == AddrNow;
    assign is_credits = request_addr == AddrCredits;
    assign is_data = address_aligned && request_addr[15:4] == 12'h002;
    assign is_command = request_addr == AddrCommand;
    assign is_counter = address_aligned && request_addr[15:7] == 9'h002;

    // Table command fields
    assign table_write = request_data[31];
    assign table_number = request_data[18:16];
    assign table_index = request_data[9:0];

    always_comb begin
        case (table_number)
            3'd0: table_legal = 1'b1;
            3'd1: table_legal = ~table_index[9];
            3'd2: table_legal = ~table_index[9];
            3'd3: table_legal = ~table_write && table_index[9:7] == 3'd0;
            3'd4: table_legal = 1'b1;
            default: table_legal = 1'b0;
        endcase
    end

    always_comb begin
        if (!init_done) begin
            decode_error = 1'b1;
        end else if (is_control || is_seed || is_data || is_counter) begin
            decode_error = 1'b0;
        end else if (is_now || is_credits) begin
            decode_error = request_write;
        end else if (is_command) begin
            decode_error = ~request_write | ~table_legal;
        end else begin
            decode_error = 1'b1;
        end
    end

    assign decode_ok = core_state == CoreDecode && !decode_error;

    always_comb begin
        if (request_write) begin
            decode_rdata = '0;
        end else if (is_control) begin
            decode_rdata = {31'd0, control_enable};
        end else if (is_seed) begin
            decode_rdata = seed_value;
        end else if (is_now) begin
            decode_rdata = now;
        end else if (is_credits) begin
            decode_rdata = credit_status;
        end else if (is_data) begin
            decode_rdata = staging[request_addr[3:2]];
        end else begin
            decode_rdata = counter[request_addr[6:2]];
        end
    end

    // Command sequencing
    assign source_finished = core_state == CoreSourceEnd && !src_done;

    always_ff @(posedge clk_core_g) begin
        if (rst_core) begin
            core_state <= CoreIdle;
            core_busy <= 1'b0;
            core_ack <= 1'b0;
            cmd_valid <= 1'b0;
            src_valid <= 1'b0;
        end else begin
            case (core_state)
                CoreIdle: begin
                    if (take) begin
                        core_busy <= 1'b1;
                        core_state <= CoreDecode;
                    end
                end

                CoreDecode: begin
                    if (decode_ok && is_command && table_number == 3'd4) begin
                        core_state <= CoreSource;
                    end else if (decode_ok && is_command) begin
                        cmd_valid <= 1'b1;
                        core_state <= CoreTable;
                    end else begin
                        core_ack <= 1'b1;
                        core_state <= CoreAck;
                    end
                end

                CoreTable: begin
                    if (cmd_taken) begin
                        cmd_valid <= 1'b0;
                        core_state <= CoreTableWait;
                    end
                end

                CoreTableWait: begin
                    if (cmd_done) begin
                        core_ack <= 1'b1;
                        core_state <= CoreAck;
                    end
                end

                // src_valid moves only on clk_core edges that are not clk_qtr
                // edges, so the generator sees the same level in simulation
                // as in silicon.
                CoreSource: begin
                    if (!qtr_last) begin
                        if (!src_valid) begin
                            src_valid <= 1'b1;
                        end else if (src_done) begin
                            src_valid <= 1'b0;
                            core_state <= CoreSourceEnd;
                        end
                    end
                end

                CoreSourceEnd: begin
                    if (!src_done) begin
                        core_ack <= 1'b1;
                        core_state <= CoreAck;
                    end
                end

                CoreAck: begin
                    if (!request_seen) begin
                        core_busy <= 1'b0;
                        core_ack <= 1'b0;
                        core_state <= CoreIdle;
                    end
                end

                default: begin
                    core_state <= CoreIdle;
                end
            endcase
        end
    end

    assign cmd_write = table_write;
    assign cmd_table = table_number;
    assign cmd_index = table_index;
    assign cmd_data = {staging[3], staging[2], staging[1], staging[0]};
    assign src_write = table_write;
    assign src_index = table_index;
    assign src_data = {staging[1], staging[0]};

    // Answer held for the clk_reg half
    assign response_load = (core_state == CoreDecode && !(decode_ok && is_command))
                        || (core_state == CoreTableWait && cmd_done)
                        || source_finished;

    always_comb begin
        if (core_state == CoreDecode) begin
            response_rdata = decode_error ? 32'd0 : decode_rdata;
            response_error = decode_error;
        end else begin
            response_rdata = '0;
            response_error = 1'b0;
        end
    end

    always_ff @(posedge clk_core_g) begin
        if (response_load) begin
            core_rdata <= response_rdata;
            core_error <= response_error;
        end
    end

    // Staging registers
    // A read of a 64-bit table clears DATA2 and DATA3.
    always_comb begin
        if (core_state == CoreSource) begin
            staging_result = {64'd0, src_rdata};
        end else if (table_number[1]) begin
            staging_result = {64'd0, cmd_rdata[63:0]};
        end else begin
            staging_result = cmd_rdata;
        end
    end

    assign staging_load = !table_write
                       && ((core_state == CoreTableWait && cmd_done)
                        || (core_state == CoreSource && !qtr_last && src_valid && src_done));

    for (genvar n = 0; n < 4; n++) begin : g_staging
        assign staging_write[n] = rst_core
                               || staging_load
                               || (decode_ok && request_write && is_data && request_addr[3:2] == 2'(n));

        clock_gate u_staging_gate (
            .clk     (clk_core_g),
            .enable  (staging_write[n]),
            .scan_en (scan_en),
            .gclk    (staging_clock[n])
        );

        logic [31:0] word;

        always_ff @(posedge staging_clock[n]) begin
            if (rst_core) begin
                word <= '0;
            end else if (staging_load) begin
                word <= staging_result[32 * n +: 32];
            end else begin
                word <= request_data;
            end
        end

        assign staging[n] = word;
    end

    // CONTROL and SEED
    always_ff @(posedge clk_core_g) begin
        if (rst_core) begin
            control_enable <= 1'b0;
            seed_value <= SeedReset;
            seed_load <= 1'b0;
        end else begin
            seed_load <= decode_ok && request_write && is_seed;
            if (decode_ok && request_write && is_control) begin
                control_enable <= request_data[0];
            end
            if (decode_ok && request_write && is_seed) begin
                seed_value <= request_data;
            end
        end
    end

    // The generator copy follows CONTROL on clk_core edges that are not
    // clk_qtr edges, for the same reason as src_valid.
    always_ff @(posedge clk_core_g) begin
        if (rst_core) begin
            gen_enable <= 1'b0;
        end else if (!qtr_last) begin
            gen_enable <= control_enable;
        end
    end

    // Statistics counters
    // SWEEPS and SERVICE_WRITES are clk_qtr pulses, counted in the last
    // clk_core cycle of their clk_qtr cycle. Source commands are counted
    // here with the table commands that the pipeline reports.
    always_comb begin
        counter_event = stat_event;
        counter_event[12] = stat_event[12] | source_finished;
        counter_event[25] = stat_event[25] & qtr_last;
        counter_event[26] = stat_event[26] & qtr_last;
        for (int n = 0; n < 32; n++) begin
            counter_clear[n] = decode_ok && request_write && is_counter && request_addr[6:2] == 5'(n);
        end
    end

    always_ff @(posedge clk_core_g) begin
        for (int n = 0; n < 32; n++) begin
            if (rst_core || counter_clear[n]) begin
                counter[n] <= '0;
            end else if (counter_event[n]) begin
                if (n == 23) begin
                    counter[n] <= counter[n] + {10'd0, stat_wait_cycles};
                end else if (n == 24) begin
                    counter[n] <= counter[n] + {11'd0, stat_service_cycles};
                end else begin
                    counter[n] <= counter[n] + 32'd1;
                end
            end
        end
    end

endmodule
