// Free models of the SRAM macros and the clock gate cell for the property checks.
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

    // The output changes only at an enabled read, as in the macro's own model, and takes any value
    // there, so that no proof rests on the memory contents. FREE_MEMORY_OUTPUT lets it change in
    // every cycle instead.
    (* anyseq *) logic [63:0] fresh;

`ifdef FREE_MEMORY_OUTPUT
    assign A_DOUT = fresh;
`else
    always_ff @(posedge A_CLK) begin
        if (A_MEN && A_REN) begin
            A_DOUT <= fresh;
        end
    end
`endif

endmodule

module RM_IHPSG13_1P_256x32_c2_bm_bist (
    input  logic        A_CLK,
    input  logic        A_MEN,
    input  logic        A_WEN,
    input  logic        A_REN,
    input  logic [7:0]  A_ADDR,
    input  logic [31:0] A_DIN,
    input  logic        A_DLY,
    output logic [31:0] A_DOUT,
    input  logic [31:0] A_BM,
    input  logic        A_BIST_CLK,
    input  logic        A_BIST_EN,
    input  logic        A_BIST_MEN,
    input  logic        A_BIST_WEN,
    input  logic        A_BIST_REN,
    input  logic [7:0]  A_BIST_ADDR,
    input  logic [31:0] A_BIST_DIN,
    input  logic [31:0] A_BIST_BM
);

    (* anyseq *) logic [31:0] fresh;

`ifdef FREE_MEMORY_OUTPUT
    assign A_DOUT = fresh;
`else
    always_ff @(posedge A_CLK) begin
        if (A_MEN && A_REN) begin
            A_DOUT <= fresh;
        end
    end
`endif

endmodule

// Kept as a cell, so that the preparation script can turn each gated clock into an enable.
(* blackbox *)
module sg13g2_slgcp_1 (
    input  logic GATE,
    input  logic SCE,
    input  logic CLK,
    output logic GCLK
);
endmodule
