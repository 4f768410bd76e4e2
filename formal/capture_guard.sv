// Capture enable of slot buffer 0: a load in any other cycle would take the word the transport stage uses.
module capture_guard (
    input logic        clk,
    input logic        unit_clk,
    input logic        rst_n,
    input logic        read,
    input logic        read_done,
    input logic        read_slot,
    input logic        even_next,
    input logic        odd_next,
    input logic        capture_slot,
    input logic [47:0] slot0_data,
    input logic [47:0] capture_slot0
);

    logic reset_seen = 1'b0;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            reset_seen <= 1'b1;
        end
    end

    // LOAD WITHOUT THE GUARD
    logic [47:0] unguarded_slot0;

    always_ff @(posedge unit_clk or negedge rst_n) begin
        if (!rst_n) begin
            unguarded_slot0 <= '0;
        end else if (!read_slot) begin
            unguarded_slot0 <= slot0_data;
        end
    end

    // USE IN THE TRANSPORT STAGE
    always_comb begin
        if (reset_seen || !rst_n) begin
            capture_same_at_use: assert (!((even_next || odd_next) && !capture_slot)
                                         || unguarded_slot0 == capture_slot0);
        end
    end

endmodule

bind kp_repsum capture_guard u_capture_guard (.*);
