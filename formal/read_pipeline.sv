// Read pipeline of the 512x64 macros in the whole block: no port reaches a word between its read and the lanes.
module read_pipeline (
    input logic                              clk,
    input logic                              reset_n,
    input logic                              read,
    input logic [1:0]                        slot_enable,
    input logic [1:0]                        slot_read,
    input logic [3:0]                        replica_enable,
    input logic [3:0]                        replica_read,
    input logic [3:0]                        cfg_mask,
    input logic                              residual_valid,
    input logic                              residual_odd,
    input logic [kp_pkg::NUM_LANES-1:0]      lane_issue,
    input logic                              lane_correlate
);

    localparam logic [3:0] RUN_CORR = 4'd4;

    logic reset_seen = 1'b0;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            reset_seen <= 1'b1;
        end
    end

    // HISTORY
    // Cleared by the reset, which also empties the pipeline.
    logic [5:0] macro_read;
    logic [5:0] macro_read_1 = '0;
    logic [5:0] macro_read_2 = '0;
    logic [7:1] read_history = '0;
    logic [3:0] mask_before = '0;
    logic       corr_before = 1'b0;
    logic       corr_end_before = 1'b0;
    logic       read_before = 1'b0;

    assign macro_read = {replica_enable & replica_read, slot_enable & slot_read};

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            macro_read_1 <= '0;
            macro_read_2 <= '0;
            read_history <= '0;
        end else begin
            macro_read_1 <= macro_read;
            macro_read_2 <= macro_read_1;
            read_history <= {read_history[6:1], read};
        end
        mask_before <= cfg_mask;
        corr_before <= reset_n && kingpost.u_seq.state == RUN_CORR;
        corr_end_before <= kingpost.u_seq.last_chip && kingpost.u_seq.last_select;
        read_before <= read;
    end

    logic [5:0] load;

    assign load = {kingpost.u_repsum.load_replica, kingpost.u_repsum.load_slot1, kingpost.u_repsum.load_slot0};

    always_comb begin
        if (reset_seen && reset_n) begin
            // CAPTURE
            // Each capture register loads at the second edge after a read of its own macro, and only then.
            capture_of_read: assert (load == macro_read_2);

            // SELECTION
            // The active mask chooses the replicas at the read, the capture and the transport of both chips.
            mask_held: assert (!(|read_history[4:1]) || cfg_mask == mask_before);

            // DEPTH
            residual_at_depth: assert (residual_valid == (read_history[6] || read_history[7]));
            odd_at_depth: assert (residual_odd == read_history[7]);
            lanes_take_residual: assert (residual_valid == (lane_issue[0] && lane_correlate));

            // CORRELATION PHASE
            // Once started, a phase steps one chip a cycle to its end and reads every other cycle.
            phase_runs: assert (!(corr_before && !corr_end_before) || kingpost.u_seq.state == RUN_CORR);
            reads_alternate: assert (!(corr_before && kingpost.u_seq.state == RUN_CORR) || read != read_before);

`ifndef PIPELINE_ONLY
            // HELPERS
            // The lock covers a slot from its start to the end of its processing, and processing lasts
            // until the pipeline is empty.
            lock_matches: assert (kingpost.u_dec_in.locked
                                  == (kingpost.u_seq.start_pending || kingpost.u_seq.processing));
            pending_not_processing: assert (!(kingpost.u_seq.start_pending && kingpost.u_seq.processing));
            sequencer_state_legal: assert (kingpost.u_seq.state <= 4'd9);
            flight_while_processing: assert (!(|read_history[4:1]) || kingpost.u_seq.processing);
`endif
        end
    end

endmodule

bind kingpost read_pipeline u_read_pipeline (.*);
