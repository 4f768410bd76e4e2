// Tap-file hold during a convolution, bound into kingpost by the read path testbench.
module kp_tapfile_check #(
    parameter int LANES = kp_pkg::NUM_LANES
) (
    input logic             clk,
    input logic             reset_n,
    input logic [LANES-1:0] lane_issue,
    input logic             lane_correlate,
    input logic             lane_first,
    input logic             event_start,
    input logic             chip_clear,
    input logic             file_write      // normalizer writes one tap-file word at this edge
);

    // CONVOLUTION ITEMS AT THE LANES
    logic item;
    logic first_item;
    logic last_item;

    assign item = (|lane_issue) && !lane_correlate;
    assign first_item = item && event_start && lane_first;
    assign last_item = item && chip_clear;

    // A phase is open from the edge of its first item to the edge of its last.
    logic phase_open;

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            phase_open <= 1'b0;
        end else if (first_item) begin
            phase_open <= 1'b1;
        end else if (last_item) begin
            phase_open <= 1'b0;
        end
    end

    // HOLD RULE
    // The lanes take their operands at the edge, before a write at that edge lands. So the last item may
    // share its edge with the next load's first write, but the first item may not share one with its
    // own load's last write.
    int unsigned violations = 0;

    tap_file_held: assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
        !(file_write && (first_item || (phase_open && !last_item))))
        else begin
            violations++;
            $error("tap file written while convolution items still take their taps (first item %b, last item %b)",
                   $sampled(first_item), $sampled(last_item));
        end

    // COUNTS
    // Phases and writes judged, and the fewest edges from a load's last write to its first item and from a
    // last item to the next load's first write. The second is negative where that load began too early.
    int unsigned phases = 0;
    int unsigned writes = 0;
    int          edge_count = 0;
    int          first_item_edge = -1;
    int          last_item_edge = -1;
    int          last_write_edge = -1;
    int          load_first_edge = -1;
    int          before_first_min = -1;
    int          after_last_min = 0;
    bit          after_last_seen = 1'b0;
    bit          after_last_open = 1'b0;
    bit          write_before = 1'b0;

    function automatic void note_after_last(int edges);
        if (!after_last_seen || edges < after_last_min) after_last_min = edges;
        after_last_seen = 1'b1;
    endfunction

    always @(posedge clk) begin
        if (reset_n === 1'b1) begin
            edge_count++;
            if (file_write && !write_before) load_first_edge = edge_count;
            if (first_item) begin
                phases++;
                first_item_edge = edge_count;
                if (file_write) begin
                    before_first_min = 0;
                end else if (last_write_edge >= 0
                             && (before_first_min < 0 || edge_count - last_write_edge < before_first_min)) begin
                    before_first_min = edge_count - last_write_edge;
                end
            end
            if (last_item) begin
                last_item_edge = edge_count;
                after_last_open = load_first_edge <= first_item_edge;
                if (!after_last_open) note_after_last(load_first_edge - edge_count);
            end else if (after_last_open && file_write && !write_before) begin
                note_after_last(edge_count - last_item_edge);
                after_last_open = 1'b0;
            end
            if (file_write) begin
                writes++;
                last_write_edge = edge_count;
            end
            write_before = file_write;
        end else begin
            after_last_open = 1'b0;
            last_write_edge = -1;
            load_first_edge = -1;
            write_before = 1'b0;
        end
    end

endmodule

bind kingpost kp_tapfile_check #(
    .LANES(NUM_LANES)
) u_tapfile_check (
    .clk(clk),
    .reset_n(reset_n),
    .lane_issue(lane_issue),
    .lane_correlate(lane_correlate),
    .lane_first(lane_first),
    .event_start(event_start),
    .chip_clear(chip_clear),
    .file_write(u_norm.capture_valid)
);
