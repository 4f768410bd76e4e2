// Access spacing of one 512x64 macro in the whole block: an access at one edge leaves it idle at the next.
module macro_spacing (
    input logic       clk,
    input logic       reset_n,
    input logic [1:0] slot_enable,
    input logic [3:0] replica_enable
);

    // MACRO
    // 0 and 1 are the slot buffers, 2 to 5 the replica memories of cells 0 to 3.
    localparam int MACRO = `SPACING_MACRO;

    logic [5:0] enables;
    logic       enable;

    assign enables = {replica_enable, slot_enable};
    assign enable = enables[MACRO];

    logic reset_seen = 1'b0;
    logic enable_before = 1'b0;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            reset_seen <= 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        enable_before <= enable;
    end

    // EDGE AFTER AN ACCESS
    // A_MEN is the macro's only access enable, so a low enable leaves the macro idle at that edge.
    always_comb begin
        if (reset_seen && reset_n && enable_before) begin
            idle_after_access: assert (!enable);
        end
    end

endmodule

bind kingpost macro_spacing u_macro_spacing (.*);
