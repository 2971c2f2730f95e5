// One generator lane: source update, lane LFSR and the hop's service time.
// The lane sees the word its memory returned in the two write-back cycles of a
// hop. In the first it updates sources 0 and 1 and keeps the link rate's high
// byte and the weight of the sources left on. In the second it updates sources
// 2 and 3 and computes the service time from the whole weight sum.
module generator_lane #(
    parameter logic [15:0] SEED = 16'hACE1
) (
    input  logic        clk,
    input  logic        rst,
    input  logic        scan_en,
    input  logic        update_first,
    input  logic        update_second,
    input  logic [63:0] read_word,
    output logic [63:0] write_word,
    output logic [15:0] service
);

    logic        work_clock;
    logic [15:0] lfsr;
    logic [15:0] lfsr_middle;
    logic [15:0] lfsr_next;
    logic [7:0]  rate_high;
    logic [8:0]  weight_first;
    logic [27:0] low_source;
    logic [27:0] high_source;
    logic [8:0]  weight_pair;
    logic [8:0]  weight_sum;
    logic [15:0] rate;
    logic [14:0] scaled;
    logic [1:0]  shift;
    logic [4:0]  exponent;
    logic [11:0] mantissa;

    function automatic logic [15:0] lfsr_step(input logic [15:0] value);
        return {value[0] ^ value[2] ^ value[3] ^ value[5], value[15:1]};
    endfunction

    function automatic logic [27:0] source_update(input logic [27:0] source, input logic [11:0] random);
        logic [3:0]  code;
        logic [11:0] mask;
        logic [27:0] result;
        result = source;
        if (source[11:0] == 12'd0) begin
            result[27] = ~source[27];
            if (result[27]) begin
                code = source[19:16];
            end else begin
                code = source[15:12];
            end
            if (code >= 4'd12) begin
                mask = 12'hFFF;
            end else begin
                mask = (12'd1 << code) - 12'd1;
            end
            result[11:0] = random & mask;
        end else begin
            result[11:0] = source[11:0] - 12'd1;
        end
        return result;
    endfunction

    function automatic logic [8:0] weight_on(input logic [7:0] on_weight);
        return on_weight[7] ? {2'b00, on_weight[6:0]} : 9'd0;
    endfunction

    // Two sources per write-back, low one first
    assign lfsr_middle = lfsr_step(lfsr);
    assign lfsr_next = lfsr_step(lfsr_middle);
    assign low_source = source_update(read_word[27:0], lfsr[11:0]);
    assign high_source = source_update(read_word[55:28], lfsr_middle[11:0]);
    assign write_word = {read_word[63:56], high_source, low_source};
    assign weight_pair = weight_on(low_source[27:20]) + weight_on(high_source[27:20]);

    // Working registers
    clock_gate u_work_gate (
        .clk     (clk),
        .enable  (rst | update_first | update_second),
        .scan_en (scan_en),
        .gclk    (work_clock)
    );

    always_ff @(posedge work_clock) begin
        if (rst) begin
            lfsr <= SEED;
        end else begin
            lfsr <= lfsr_next;
        end
        if (update_first) begin
            rate_high <= read_word[63:56];
            weight_first <= weight_pair;
        end
    end

    // Service time: m x (128 + S) / 128, normalized to a 12-bit mantissa
    assign rate = {rate_high, read_word[63:56]};
    assign weight_sum = weight_first + weight_pair;
    assign scaled = 15'(({10'd0, rate[11:0]} * (22'd128 + {13'd0, weight_sum})) >> 7);

    always_comb begin
        if (scaled[14]) begin
            shift = 2'd3;
        end else if (scaled[13]) begin
            shift = 2'd2;
        end else if (scaled[12]) begin
            shift = 2'd1;
        end else begin
            shift = 2'd0;
        end
    end

    assign exponent = {1'b0, rate[15:12]} + {3'b000, shift};
    assign mantissa = 12'(scaled >> shift);

    always_comb begin
        if (rate == 16'd0) begin
            service = 16'd0;
        end else if (exponent[4]) begin
            service = 16'hFFFF;
        end else begin
            service = {exponent[3:0], mantissa};
        end
    end

endmodule
