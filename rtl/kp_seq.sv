// Sequencer issuing the phases of a slot, one chip or sub-cycle item a cycle.
module kp_seq
    import kp_pkg::CELLS, kp_pkg::TAPS, kp_pkg::WEIGHT_WIDTH, kp_pkg::CHIPS, kp_pkg::LANE_LOAD, kp_pkg::TAP_LOAD_CYCLES, kp_pkg::CHIP_LAG, kp_pkg::passes;
#(
    parameter int NUM_LANES = kp_pkg::NUM_LANES
) (
    input  logic                       clk,
    input  logic                       rst_n,
    input  logic                       test_enable,

    // slot control
    input  logic                       slot_start,
    input  logic                       slot_start_buf,
    input  logic [CELLS-1:0]           load_flag,
    input  logic [CELLS-1:0]           cfg_mask,
    input  logic [1:0]                 cfg_stages,
    input  logic [3*WEIGHT_WIDTH-1:0]  cfg_weight,
    output logic                       slot_done,
    output logic                       slot_free,
    output logic                       slot_free_buf,
    output logic                       tap_start,
    output logic [CELLS-1:0]           tap_mask,
    output logic [1:0]                 tap_stages,
    output logic [15:0]                tap_slot,
    input  logic                       tap_busy,

    // memory reads (cycle 0 of the replica read path)
    output logic                       processing,
    output logic                       processing_buf,
    output logic                       read,
    output logic [8:0]                 read_addr,
    output logic [1:0]                 own_cell,
    output logic [WEIGHT_WIDTH-1:0]    weight,

    // chip generator
    output logic                       chipgen_enable,
    output logic                       req_valid,
    output logic [1:0]                 req_cell,
    output logic [9:0]                 req_chip,

    // chip line and lanes, at lane load time
    output logic                       chip_shift,
    output logic                       chip_clear,
    output logic [NUM_LANES-1:0]       lane_issue,
    output logic                       lane_correlate,
    output logic [1:0]                 lane_select,
    output logic                       lane_first,
    output logic                       lane_last,

    // normalizer
    output logic                       event_valid,
    output logic                       event_correlate,
    output logic [1:0]                 event_pass,
    output logic [1:0]                 event_cell,
    output logic                       event_odd,
    output logic                       event_start,
    output logic [1:0]                 result_set,
    output logic                       load,
    output logic                       load_zero,
    output logic [1:0]                 load_cell,
    output logic [1:0]                 load_set,
    input  logic                       norm_busy,
    input  logic                       norm_clip,
    output logic                       tap_clip
);

    localparam int PASSES = passes(NUM_LANES);
    localparam logic [1:0] LAST_SELECT = 2'(PASSES - 1);
    localparam logic [9:0] LAST_CHIP = 10'(CHIPS - 1);
    // The first item may issue this many cycles after the load command, so that it reaches the
    // lanes just as the tap file is complete.
    localparam int LOAD_LEAD = TAP_LOAD_CYCLES - LANE_LOAD;
    // Between two convolutions the next tap-file load overwrites tap 0 at the end of its fourth cycle, so
    // it starts only when the last item of the previous cell reaches the lanes by then.
    localparam int GAP_CYCLES = LANE_LOAD - 4;

    function automatic logic [1:0] first_cell(input logic [CELLS-1:0] mask);
        first_cell = '0;
        for (int c = CELLS - 1; c >= 0; c--) begin
            if (mask[c]) begin
                first_cell = 2'(c);
            end
        end
    endfunction

    // Cells above the given one that the mask holds.
    function automatic logic [CELLS-1:0] cells_above(input logic [CELLS-1:0] mask, input logic [1:0] lowest);
        for (int c = 0; c < CELLS; c++) begin
            cells_above[c] = mask[c] && (c > int'(lowest));
        end
    endfunction

    // WAKE-UP
    // These few registers run on the free clock and take what the parser changes at slot start.
    logic             start_pending;
    logic [CELLS-1:0] seed_loaded;
    logic             take;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            start_pending <= 1'b0;
        end else if (slot_start) begin
            start_pending <= 1'b1;
        end else if (take) begin
            start_pending <= 1'b0;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            seed_loaded <= '0;
            processing_buf <= 1'b0;
        end else if (slot_start) begin
            seed_loaded <= load_flag;
            processing_buf <= slot_start_buf;
        end
    end

    // UNIT CLOCK
    typedef enum logic [3:0] {
        IDLE,
        LOAD,
        LOAD_WAIT,
        RUN_CONV,
        RUN_CORR,
        GAP,
        DRAIN,
        FINISH,
        EMPTY,
        HOLD
    } state_t;

    typedef enum logic [1:0] {
        NEXT_CONV,
        NEXT_CORR,
        NEXT_END
    } next_t;

    state_t state;
    logic   seq_clk;

    kp_clock_gate u_gate (
        .clk(clk),
        .enable(start_pending || (state != IDLE)),
        .test_enable(test_enable),
        .gclk(seq_clk)
    );

    assign take = start_pending && (state == IDLE);

    // PHASE STATE
    next_t            next;
    logic [1:0]       stage;
    logic [1:0]       phase_cell;
    logic [1:0]       select;       // pass in correlation, sub-cycle in convolution
    logic [9:0]       chip;
    logic [3:0]       wait_count;
    logic [CELLS-1:0] final_valid;
    logic [15:0]      slot_number;
    logic [1:0]       stages;
    logic             last_stage;
    logic [CELLS-1:0] later_cells;
    logic             last_chip;
    logic             last_select;
    logic             pipeline_empty;
    logic             finish;
    logic             release_slot;
    logic [CELLS-1:0] slot_mask;
    logic [1:0]       slot_stages;
    logic             drained;

    assign stages = cfg_stages;
    assign last_stage = stage == stages;
    assign later_cells = cells_above(cfg_mask, phase_cell);
    assign last_chip = chip == LAST_CHIP;
    // Sub-cycles run 1, 2, .., P-1 and then 0, so that the chip arrives with the last one.
    assign last_select = (state == RUN_CORR) ? (select == LAST_SELECT) : (select == 2'd0);
    assign finish = ((state == FINISH) || (state == HOLD)) && !tap_busy;
    assign release_slot = ((state == FINISH) && !tap_busy) || (state == EMPTY);
    assign drained = pipeline_empty && !norm_busy && ((next != NEXT_CORR) || !last_stage || !tap_busy);

    always_ff @(posedge seq_clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            next <= NEXT_CONV;
            stage <= '0;
            phase_cell <= '0;
            select <= '0;
            chip <= '0;
            wait_count <= '0;
        end else begin
            case (state)
                IDLE: begin
                    if (take) begin
                        stage <= '0;
                        phase_cell <= first_cell(cfg_mask);
                        state <= (cfg_mask == '0) ? EMPTY : LOAD;
                    end
                end

                LOAD: begin
                    wait_count <= 4'(LOAD_LEAD - 2);
                    state <= LOAD_WAIT;
                end

                LOAD_WAIT: begin
                    wait_count <= wait_count - 4'd1;
                    if (wait_count == '0) begin
                        chip <= '0;
                        select <= (PASSES > 1) ? 2'd1 : 2'd0;
                        state <= RUN_CONV;
                    end
                end

                RUN_CONV: begin
                    select <= (select == LAST_SELECT) ? 2'd0 : ((select == 2'd0) ? 2'd1 : select + 2'd1);
                    if (select == 2'd0) begin
                        chip <= chip + 10'd1;
                    end
                    if (select == 2'd0 && last_chip) begin
                        if (later_cells != '0) begin
                            phase_cell <= first_cell(later_cells);
                            wait_count <= 4'(GAP_CYCLES - 1);
                            state <= GAP;
                        end else begin
                            stage <= stage + 2'd1;
                            phase_cell <= first_cell(cfg_mask);
                            next <= NEXT_CORR;
                            state <= DRAIN;
                        end
                    end
                end

                GAP: begin
                    wait_count <= wait_count - 4'd1;
                    if (wait_count == '0) begin
                        state <= LOAD;
                    end
                end

                RUN_CORR: begin
                    chip <= last_chip ? '0 : chip + 10'd1;
                    if (last_chip) begin
                        select <= last_select ? '0 : select + 2'd1;
                    end
                    if (last_chip && last_select) begin
                        if (later_cells != '0) begin
                            phase_cell <= first_cell(later_cells);
                        end else begin
                            phase_cell <= first_cell(cfg_mask);
                            next <= last_stage ? NEXT_END : NEXT_CONV;
                            state <= DRAIN;
                        end
                    end
                end

                DRAIN: begin
                    if (drained) begin
                        chip <= '0;
                        select <= '0;
                        case (next)
                            NEXT_CORR: state <= RUN_CORR;
                            NEXT_CONV: state <= LOAD;
                            default: state <= FINISH;
                        endcase
                    end
                end

                FINISH, HOLD: begin
                    if (!tap_busy) begin
                        state <= IDLE;
                    end
                end

                // A slot with no active cell ends at once, and its packet waits for the previous one.
                EMPTY: begin
                    state <= HOLD;
                end

                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // SLOT END
    always_ff @(posedge seq_clk or negedge rst_n) begin
        if (!rst_n) begin
            final_valid <= '0;
            slot_number <= '0;
        end else if (finish) begin
            final_valid <= final_valid | slot_mask;
            slot_number <= slot_number + 16'd1;
        end
    end

    always_ff @(posedge seq_clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_mask <= '0;
            slot_stages <= '0;
        end else if (take) begin
            slot_mask <= cfg_mask;
            slot_stages <= cfg_stages;
        end
    end

    assign slot_done = release_slot;
    assign slot_free = release_slot;
    assign slot_free_buf = processing_buf;
    assign tap_start = finish;
    assign tap_mask = slot_mask;
    assign tap_stages = slot_stages;
    assign tap_slot = slot_number;
    assign tap_clip = norm_clip && last_stage;
    assign processing = (state != IDLE) && (state != HOLD);

    // TAP-FILE LOAD
    // The initial convolution starts from the loaded taps, else the latest final taps, else zero.
    assign load = state == LOAD;
    assign load_cell = phase_cell;
    assign load_set = (stage != '0) ? stage : (seed_loaded[phase_cell] ? 2'd3 : 2'd0);
    assign load_zero = (stage == '0) && !seed_loaded[phase_cell] && !final_valid[phase_cell];
    assign result_set = last_stage ? 2'd0 : stage;

    always_comb begin
        case (stage)
            2'd2: weight = cfg_weight[WEIGHT_WIDTH +: WEIGHT_WIDTH];
            2'd3: weight = cfg_weight[2*WEIGHT_WIDTH +: WEIGHT_WIDTH];
            default: weight = cfg_weight[0 +: WEIGHT_WIDTH];
        endcase
    end

    // ISSUE, CYCLE 0
    logic       issue_valid;
    logic       issue_correlate;
    logic       issue_chip;

    assign issue_valid = (state == RUN_CORR) || (state == RUN_CONV);
    assign issue_correlate = state == RUN_CORR;
    assign issue_chip = issue_valid && (issue_correlate || (select == 2'd0));

    assign read = issue_valid && issue_correlate && !chip[0];
    assign read_addr = chip[9:1];
    assign own_cell = phase_cell;

    // ITEM TAGS
    // Tags follow each item to the cycle in which the lanes load it.
    typedef struct packed {
        logic       valid;
        logic       correlate;
        logic [1:0] select;
        logic       first;
        logic       last;
        logic       chip;
        logic       chip_last;
        logic       report;
        logic [1:0] phase_cell;
        logic       odd;
        logic       start;
    } tag_t;

    tag_t issue_tag;
    tag_t tags [LANE_LOAD];

    always_comb begin
        issue_tag.valid = issue_valid;
        issue_tag.correlate = issue_correlate;
        issue_tag.select = select;
        issue_tag.first = issue_correlate ? (chip == '0) : (select == ((PASSES > 1) ? 2'd1 : 2'd0));
        issue_tag.last = issue_correlate && last_chip;
        issue_tag.chip = issue_chip;
        issue_tag.chip_last = issue_chip && last_chip;
        issue_tag.report = issue_valid && (issue_correlate ? last_chip : (select == 2'd0));
        issue_tag.phase_cell = phase_cell;
        issue_tag.odd = chip[0];
        issue_tag.start = chip == '0;
    end

    always_ff @(posedge seq_clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int k = 0; k < LANE_LOAD; k++) begin
                tags[k] <= '0;
            end
        end else begin
            tags[0] <= issue_tag;
            for (int k = 1; k < LANE_LOAD; k++) begin
                tags[k] <= tags[k-1];
            end
        end
    end

    always_comb begin
        pipeline_empty = !issue_valid;
        for (int k = 0; k < LANE_LOAD; k++) begin
            pipeline_empty = pipeline_empty && !tags[k].valid;
        end
    end

    assign chipgen_enable = !pipeline_empty;

    // LANE REGISTERS
    // One register per lane, loaded a cycle ahead, gives that lane's clock enable and isolation.
    for (genvar l = 0; l < NUM_LANES; l++) begin : g_lane_issue
        logic in_range;

        assign in_range = (int'(tags[LANE_LOAD-2].select) * NUM_LANES + l) < TAPS;

        always_ff @(posedge seq_clk or negedge rst_n) begin
            if (!rst_n) begin
                lane_issue[l] <= 1'b0;
            end else begin
                lane_issue[l] <= tags[LANE_LOAD-2].valid && in_range;
            end
        end
    end

    // LANE LOAD CYCLE
    tag_t lane_tag;

    assign lane_tag = tags[LANE_LOAD-1];
    assign lane_correlate = lane_tag.correlate;
    assign lane_select = lane_tag.select;
    assign lane_first = lane_tag.first;
    assign lane_last = lane_tag.last;
    assign chip_shift = lane_tag.valid && lane_tag.chip;
    assign chip_clear = lane_tag.chip_last;
    assign event_valid = lane_tag.valid && lane_tag.report;
    assign event_correlate = lane_tag.correlate;
    assign event_pass = lane_tag.select;
    assign event_cell = lane_tag.phase_cell;
    assign event_odd = lane_tag.odd;
    assign event_start = lane_tag.start;

    // CHIP REQUESTS
    if (CHIP_LAG == 0) begin : g_request_now
        assign req_valid = issue_chip;
        assign req_cell = phase_cell;
        assign req_chip = chip;
    end else begin : g_request_later
        logic       lag_valid [CHIP_LAG];
        logic [1:0] lag_cell [CHIP_LAG];
        logic [9:0] lag_chip [CHIP_LAG];

        always_ff @(posedge seq_clk or negedge rst_n) begin
            if (!rst_n) begin
                for (int k = 0; k < CHIP_LAG; k++) begin
                    lag_valid[k] <= 1'b0;
                    lag_cell[k] <= '0;
                    lag_chip[k] <= '0;
                end
            end else begin
                lag_valid[0] <= issue_chip;
                lag_cell[0] <= phase_cell;
                lag_chip[0] <= chip;
                for (int k = 1; k < CHIP_LAG; k++) begin
                    lag_valid[k] <= lag_valid[k-1];
                    lag_cell[k] <= lag_cell[k-1];
                    lag_chip[k] <= lag_chip[k-1];
                end
            end
        end

        assign req_valid = lag_valid[CHIP_LAG-1];
        assign req_cell = lag_cell[CHIP_LAG-1];
        assign req_chip = lag_chip[CHIP_LAG-1];
    end

endmodule
