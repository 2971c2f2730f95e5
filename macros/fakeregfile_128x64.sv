// Simulation model of fakeregfile_128x64 with independent read and write clocks
module fakeregfile_128x64 (
    input  logic        rclk,
    input  logic        ren_in,
    input  logic [6:0]  raddr_in,
    output logic [63:0] rdata_out,
    input  logic        wclk,
    input  logic        wen_in,
    input  logic [6:0]  waddr_in,
    input  logic [63:0] wdata_in,
    input  logic [63:0] wmask_in
);

    logic [63:0] memory [128];
    logic [63:0] read_word;

    // A read and a write of one word on the same edge give an undefined word
    // in the macro, and we return all ones for it. Both clocks rise in one
    // high phase of rclk, so that phase is numbered and each side notes the
    // phase and address of its last access. Whichever side runs second in the
    // time step sees the other's note, which is why the notes are blocking.
    int unsigned phase;
    int unsigned read_phase;
    int unsigned write_phase;
    int unsigned clash_phase;
    logic [6:0]  read_address;
    logic [6:0]  write_address;
    logic        read_clash;

    initial begin
        phase = 0;
        read_phase = 0;
        write_phase = 32'hFFFF_FFFF;
        clash_phase = 32'hFFFF_FFFF;
        read_address = '0;
        write_address = '0;
        read_clash = 1'b0;
    end

    // verilator lint_off BLKSEQ

    always @(negedge rclk) begin
        phase <= phase + 1;
    end

    always @(posedge rclk) begin
        if (ren_in) begin
            read_phase = phase;
            read_address = raddr_in;
            read_word <= memory[raddr_in];
            read_clash <= write_phase == phase && write_address == raddr_in;
        end
    end

    always @(posedge wclk) begin
        if (wen_in) begin
            write_phase = phase;
            write_address = waddr_in;
            memory[waddr_in] <= (wdata_in & wmask_in) | (memory[waddr_in] & ~wmask_in);
            if (read_phase == phase && read_address == waddr_in) begin
                clash_phase <= phase;
            end
        end
    end

    // verilator lint_on BLKSEQ

    assign rdata_out = (read_clash || clash_phase == read_phase) ? '1 : read_word;

endmodule
