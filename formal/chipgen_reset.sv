// Chip generator beside a copy whose stage-2 valid has no reset, both fed from the same inputs.
module chipgen_reset (
    input logic         clk,
    input logic         chipgen_clk,
    input logic         reset_n,
    input logic [19:0]  cfg_mid_gain,
    input logic [31:0]  cfg_mid_shifts,
    input logic [511:0] cfg_mid_code,
    input logic [63:0]  cfg_scramble,
    input logic [255:0] cfg_code_gain,
    input logic         req_valid,
    input logic [1:0]   req_cell,
    input logic [9:0]   req_chip,
    input logic         decs_rd_en,
    input logic [7:0]   decs_rd_addr,
    input logic [31:0]  decs_rd_data,
    input logic [5:0]   chip_i,
    input logic [5:0]   chip_q
);

    logic reset_seen = 1'b0;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            reset_seen <= 1'b1;
        end
    end

    // COPY WITHOUT THE RESET
    logic       copy_rd_en;
    logic [7:0] copy_rd_addr;
    logic       copy_valid;
    logic [5:0] copy_i;
    logic [5:0] copy_q;

    kp_chipgen_no_reset u_copy (
        .clk(chipgen_clk),
        .rst_n(reset_n),
        .cfg_mid_gain(cfg_mid_gain),
        .cfg_mid_shifts(cfg_mid_shifts),
        .cfg_mid_code(cfg_mid_code),
        .cfg_scramble(cfg_scramble),
        .cfg_code_gain(cfg_code_gain),
        .req_valid(req_valid),
        .req_cell(req_cell),
        .req_chip(req_chip),
        .decs_rd_en(copy_rd_en),
        .decs_rd_addr(copy_rd_addr),
        .decs_rd_data(decs_rd_data),
        .chip_valid(copy_valid),
        .chip_i(copy_i),
        .chip_q(copy_q)
    );

    // OUTPUTS BUT THE VALID
    // chip_valid drives only the read-path assertion, which is left out here.
    always_comb begin
        if (reset_seen || !reset_n) begin
            chips_same: assert (copy_i == chip_i && copy_q == chip_q);
            reads_same: assert (copy_rd_en == decs_rd_en && (!decs_rd_en || copy_rd_addr == decs_rd_addr));
        end
    end

endmodule

bind kingpost chipgen_reset u_chipgen_reset (.*);
