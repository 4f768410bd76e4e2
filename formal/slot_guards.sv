// Slot buffer write guards: the sample writer never writes the buffer that is being processed.
module slot_guards (
    input logic       clk,
    input logic       reset_n,
    input logic [1:0] buf_wr_en,
    input logic       slot0_processing,
    input logic       slot1_processing
);

    logic reset_seen = 1'b0;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            reset_seen <= 1'b1;
        end
    end

    // HELPER TERMS
    // Hierarchical names reach the sample writer, the parser and the sequencer from the top.
    logic [1:0] held_state;
    logic [1:0] decision_state;

    assign held_state = kingpost.u_smp_in.buf_state[kingpost.u_seq.processing_buf];
    assign decision_state = kingpost.u_smp_in.buf_state[kingpost.u_dec_in.decision_buf];

    always_comb begin
        if (reset_seen || !reset_n) begin
            // GUARDS
            slot0_write_free: assert (!(buf_wr_en[0] && slot0_processing));
            slot1_write_free: assert (!(buf_wr_en[1] && slot1_processing));

`ifndef GUARDS_ONLY
            // HELPERS
            write_not_processing_0: assert (!(buf_wr_en[0] && kingpost.u_smp_in.buf_state[0] == 2'd3));
            write_not_processing_1: assert (!(buf_wr_en[1] && kingpost.u_smp_in.buf_state[1] == 2'd3));
            sequencer_state_legal: assert (kingpost.u_seq.state <= 4'd9);
            lock_matches: assert (kingpost.u_dec_in.locked
                                  == (kingpost.u_seq.start_pending || kingpost.u_seq.processing));
            pending_not_processing: assert (!(kingpost.u_seq.start_pending && kingpost.u_seq.processing));
            processing_buffer_held: assert (!kingpost.u_seq.processing || held_state == 2'd3);
            pending_buffer_held: assert (!kingpost.u_seq.start_pending || held_state == 2'd3);
            decisions_unlocked: assert (kingpost.u_dec_in.state != 3'd3 || !kingpost.u_dec_in.locked);
            decision_buffer_waiting: assert (kingpost.u_dec_in.state != 3'd3 || decision_state == 2'd2);
`endif
        end
    end

endmodule

bind kingpost slot_guards u_slot_guards (.*);
