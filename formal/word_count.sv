// Word count of the replica writes: a clear one cycle late still gives address 0 to the first word.
module word_count_check (
    input logic       clk,
    input logic       unit_clk,
    input logic       rst_n,
    input logic       replica_valid,
    input logic       replica_start,
    input logic       replica_odd,
    input logic [8:0] word_count
);

    logic reset_seen = 1'b0;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            reset_seen <= 1'b1;
        end
    end

    // COUNT WITH THE CLEAR INVERTED
    logic [8:0] late_count;

    always_ff @(posedge unit_clk or negedge rst_n) begin
        if (!rst_n) begin
            late_count <= '0;
        end else if (!replica_valid && replica_start) begin
            late_count <= '0;
`ifdef COUNT_EVERY_CHIP
        end else if (replica_valid) begin
`else
        end else if (replica_valid && replica_odd) begin
`endif
            late_count <= late_count + 9'd1;
        end
    end

    // USE AS THE REPLICA WRITE ADDRESS
    always_comb begin
        if (reset_seen || !rst_n) begin
            count_same_at_write: assert (!(replica_valid && replica_odd) || late_count == word_count);
        end
    end

endmodule

bind kp_norm word_count_check u_word_count_check (.*);
