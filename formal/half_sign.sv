// Sign of a part: the value loaded before the part's second cycle is the one the rounding sum uses.
module half_sign (
    input logic                clk,
    input logic                unit_clk,
    input logic                rst_n,
    input logic                in_second,
    input logic                half_valid,
    input logic                half_negative,
    input logic signed [27:0]  in_value
);

    logic reset_seen = 1'b0;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            reset_seen <= 1'b1;
        end
    end

    // LOAD WITH THE ENABLE INVERTED
    logic inverted_negative;

    always_ff @(posedge unit_clk or negedge rst_n) begin
        if (!rst_n) begin
            inverted_negative <= 1'b0;
        end else if (!in_second) begin
            inverted_negative <= in_value < 0;
        end
    end

    // USE IN THE ROUNDING SUM
    always_comb begin
        if (reset_seen || !rst_n) begin
            sign_same_at_use: assert (!half_valid || inverted_negative == half_negative);
        end
    end

endmodule

bind kp_norm half_sign u_half_sign (.*);
