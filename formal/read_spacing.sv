// Read spacing of the sequencer: a slot buffer or replica memory that it reads is left idle at the next edge.
module read_spacing (
    input logic clk,
    input logic rst_n,
    input logic read,
    input logic processing
);

    logic reset_seen = 1'b0;
    logic read_before = 1'b0;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            reset_seen <= 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        read_before <= read;
    end

    // EDGE AFTER A READ
    // While processing, a slot buffer's enable is the read itself, so a low read keeps that buffer
    // idle. Once processing ends the buffer goes back to the sample writer.
    always_comb begin
        if (reset_seen && rst_n && read_before) begin
            no_read_after_read: assert (!read);
            processing_after_read: assert (processing);
        end
    end

endmodule

bind kp_seq read_spacing u_read_spacing (.*);
