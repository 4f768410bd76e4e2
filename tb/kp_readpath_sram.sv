// Model of the 512x64 macro at 140 MHz for the read path testbench, whose read word settles only after the next edge.
module RM_IHPSG13_1P_512x64_c2_bm_bist (
    input  logic        A_CLK,
    input  logic        A_MEN,
    input  logic        A_WEN,
    input  logic        A_REN,
    input  logic [8:0]  A_ADDR,
    input  logic [63:0] A_DIN,
    input  logic        A_DLY,
    output logic [63:0] A_DOUT,
    input  logic [63:0] A_BM,
    input  logic        A_BIST_CLK,
    input  logic        A_BIST_EN,
    input  logic        A_BIST_MEN,
    input  logic        A_BIST_WEN,
    input  logic        A_BIST_REN,
    input  logic [8:0]  A_BIST_ADDR,
    input  logic [63:0] A_BIST_DIN,
    input  logic [63:0] A_BIST_BM
);

    logic [63:0] memory [512];
    logic [63:0] word;          // word of the read at the last edge
    logic        settling;      // read at the last edge, output still changing

    // At the slow corner the read does not settle within a period, so the output is unknown from the read
    // edge to the next edge and shows the word after it. An access at that next edge cuts the read short
    // and leaves the output unknown until the next read settles.
    always @(posedge A_CLK) begin
        if (A_MEN === 1'b1 && A_WEN === 1'b1) begin
            memory[A_ADDR] <= (memory[A_ADDR] & ~A_BM) | (A_DIN & A_BM);
        end

        if (A_MEN === 1'b1 && A_REN === 1'b1) begin
            word <= (A_WEN === 1'b1) ? 'x : memory[A_ADDR];
            settling <= 1'b1;
            A_DOUT <= 'x;
        end else begin
            settling <= 1'b0;
            if (settling === 1'b1) begin
                A_DOUT <= (A_MEN === 1'b0) ? word : 'x;
            end
        end
    end

endmodule
