// Kingpost-PIC channel tracker: stream front ends, processing core, memories and through bus.
module kingpost #(
    parameter int NUM_LANES = kp_pkg::NUM_LANES
) (
    input  logic         clk,
    input  logic         rst_n,

    input  logic [23:0]  smp_tdata,
    input  logic         smp_tvalid,
    input  logic         smp_tlast,
    output logic         smp_tready,

    input  logic [31:0]  dec_tdata,
    input  logic         dec_tvalid,
    input  logic         dec_tlast,
    output logic         dec_tready,

    output logic [31:0]  tap_tdata,
    output logic         tap_tvalid,
    output logic         tap_tlast,
    input  logic         tap_tready,

    input  logic [127:0] soft_in_data,
    input  logic         soft_in_valid,
    output logic [127:0] soft_out_data,
    output logic         soft_out_valid,

    input  logic         scan_en,
    input  logic         test_mode,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [7:0]   scan_in,      // reaches the chains once they are stitched
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [7:0]   scan_out
);

    import kp_pkg::CELLS;
    import kp_pkg::TAPS;
    import kp_pkg::ACC_WIDTH;
    import kp_pkg::CHIP_WIDTH;
    import kp_pkg::TAP_WIDTH;
    import kp_pkg::SAMPLE_WIDTH;
    import kp_pkg::WEIGHT_WIDTH;
    import kp_pkg::READ_CYCLES;
    import kp_pkg::REPLICA_DEPTH;
    import kp_pkg::CHIP_LAG;
    import kp_pkg::passes;

    localparam int PASSES = passes(NUM_LANES);

    // SCAN
    // The chains are stitched after placement.
    assign scan_out = '0;

    // RESET
    logic reset_n;

    kp_reset_sync u_reset_sync (
        .clk(clk),
        .rst_n_in(rst_n),
        .test_mode(test_mode),
        .rst_n_out(reset_n)
    );

    // THROUGH BUS
    kp_thru u_thru (
        .clk(clk),
        .rst_n(reset_n),
        .soft_in_data(soft_in_data),
        .soft_in_valid(soft_in_valid),
        .soft_out_data(soft_out_data),
        .soft_out_valid(soft_out_valid)
    );

    // SAMPLE WRITER
    logic [1:0]  buf_wr_en;
    logic [8:0]  buf_wr_addr;
    logic [63:0] buf_wr_data;
    logic        slot_waiting;
    logic        slot_waiting_buf;
    logic        slot_start;
    logic        slot_start_buf;
    logic        slot_free;
    logic        slot_free_buf;

    kp_smp_in u_smp_in (
        .clk(clk),
        .rst_n(reset_n),
        .smp_tdata(smp_tdata),
        .smp_tvalid(smp_tvalid),
        .smp_tlast(smp_tlast),
        .smp_tready(smp_tready),
        .buf_wr_en(buf_wr_en),
        .buf_wr_addr(buf_wr_addr),
        .buf_wr_data(buf_wr_data),
        .slot_waiting(slot_waiting),
        .slot_waiting_buf(slot_waiting_buf),
        .slot_start(slot_start),
        .slot_start_buf(slot_start_buf),
        .slot_free(slot_free),
        .slot_free_buf(slot_free_buf)
    );

    // STREAM PARSER
    logic [3:0]   cfg_mask;
    logic [1:0]   cfg_stages;
    logic [26:0]  cfg_weight;
    logic [19:0]  cfg_mid_gain;
    logic [31:0]  cfg_mid_shifts;
    logic [511:0] cfg_mid_code;
    logic [63:0]  cfg_scramble;
    logic [63:0]  cfg_norm_gain;
    logic [19:0]  cfg_norm_shift;
    logic [255:0] cfg_code_gain;
    logic [3:0]   load_flag;
    logic         parser_tmem_wr_en;
    logic [7:0]   parser_tmem_wr_addr;
    logic [31:0]  parser_tmem_wr_data;
    logic         decs_wr_en;
    logic [7:0]   decs_wr_addr;
    logic [31:0]  decs_wr_data;
    logic         slot_done;

    kp_dec_in u_dec_in (
        .clk(clk),
        .rst_n(reset_n),
        .dec_tdata(dec_tdata),
        .dec_tvalid(dec_tvalid),
        .dec_tlast(dec_tlast),
        .dec_tready(dec_tready),
        .cfg_mask(cfg_mask),
        .cfg_stages(cfg_stages),
        .cfg_weight(cfg_weight),
        .cfg_mid_gain(cfg_mid_gain),
        .cfg_mid_shifts(cfg_mid_shifts),
        .cfg_mid_code(cfg_mid_code),
        .cfg_scramble(cfg_scramble),
        .cfg_norm_gain(cfg_norm_gain),
        .cfg_norm_shift(cfg_norm_shift),
        .cfg_code_gain(cfg_code_gain),
        .load_flag(load_flag),
        .tmem_wr_en(parser_tmem_wr_en),
        .tmem_wr_addr(parser_tmem_wr_addr),
        .tmem_wr_data(parser_tmem_wr_data),
        .decs_wr_en(decs_wr_en),
        .decs_wr_addr(decs_wr_addr),
        .decs_wr_data(decs_wr_data),
        .slot_waiting(slot_waiting),
        .slot_waiting_buf(slot_waiting_buf),
        .slot_start(slot_start),
        .slot_start_buf(slot_start_buf),
        .slot_done(slot_done)
    );

    // SEQUENCER
    logic                     tap_start;
    logic [CELLS-1:0]         tap_mask;
    logic [1:0]               tap_stages;
    logic [15:0]              tap_slot;
    logic                     tap_busy;
    logic                     processing;
    logic                     processing_buf;
    logic                     read;
    logic [8:0]               read_addr;
    logic [1:0]               own_cell;
    logic [WEIGHT_WIDTH-1:0]  weight;
    logic                     chipgen_enable;
    logic                     req_valid;
    logic [1:0]               req_cell;
    logic [9:0]               req_chip;
    logic                     chip_shift;
    logic                     chip_clear;
    logic [NUM_LANES-1:0]     lane_issue;
    logic                     lane_correlate;
    logic [1:0]               lane_select;
    logic                     lane_first;
    logic                     lane_last;
    logic                     event_valid;
    logic                     event_correlate;
    logic [1:0]               event_pass;
    logic [1:0]               event_cell;
    logic                     event_odd;
    logic                     event_start;
    logic [1:0]               result_set;
    logic                     load;
    logic                     load_zero;
    logic [1:0]               load_cell;
    logic [1:0]               load_set;
    logic                     norm_busy;
    logic                     norm_clip;
    logic                     tap_clip;

    kp_seq #(
        .NUM_LANES(NUM_LANES)
    ) u_seq (
        .clk(clk),
        .rst_n(reset_n),
        .test_enable(scan_en),
        .slot_start(slot_start),
        .slot_start_buf(slot_start_buf),
        .load_flag(load_flag),
        .cfg_mask(cfg_mask),
        .cfg_stages(cfg_stages),
        .cfg_weight(cfg_weight),
        .slot_done(slot_done),
        .slot_free(slot_free),
        .slot_free_buf(slot_free_buf),
        .tap_start(tap_start),
        .tap_mask(tap_mask),
        .tap_stages(tap_stages),
        .tap_slot(tap_slot),
        .tap_busy(tap_busy),
        .processing(processing),
        .processing_buf(processing_buf),
        .read(read),
        .read_addr(read_addr),
        .own_cell(own_cell),
        .weight(weight),
        .chipgen_enable(chipgen_enable),
        .req_valid(req_valid),
        .req_cell(req_cell),
        .req_chip(req_chip),
        .chip_shift(chip_shift),
        .chip_clear(chip_clear),
        .lane_issue(lane_issue),
        .lane_correlate(lane_correlate),
        .lane_select(lane_select),
        .lane_first(lane_first),
        .lane_last(lane_last),
        .event_valid(event_valid),
        .event_correlate(event_correlate),
        .event_pass(event_pass),
        .event_cell(event_cell),
        .event_odd(event_odd),
        .event_start(event_start),
        .result_set(result_set),
        .load(load),
        .load_zero(load_zero),
        .load_cell(load_cell),
        .load_set(load_set),
        .norm_busy(norm_busy),
        .norm_clip(norm_clip),
        .tap_clip(tap_clip)
    );

    // CHIP GENERATOR
    logic                  chipgen_clk;
    logic                  decs_rd_en;
    logic [7:0]            decs_rd_addr;
    logic [31:0]           decs_rd_data;
    logic                  chip_valid;
    logic [CHIP_WIDTH-1:0] chip_i;
    logic [CHIP_WIDTH-1:0] chip_q;

    kp_clock_gate u_chipgen_gate (
        .clk(clk),
        .enable(chipgen_enable),
        .test_enable(scan_en),
        .gclk(chipgen_clk)
    );

    kp_chipgen u_chipgen (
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
        .decs_rd_en(decs_rd_en),
        .decs_rd_addr(decs_rd_addr),
        .decs_rd_data(decs_rd_data),
        .chip_valid(chip_valid),
        .chip_i(chip_i),
        .chip_q(chip_q)
    );

    // CHIP LINE
    logic [TAPS*2*CHIP_WIDTH-1:0] chip_positions;

    kp_chip_line u_chip_line (
        .clk(clk),
        .rst_n(reset_n),
        .test_enable(scan_en),
        .shift(chip_shift),
        .clear(chip_clear),
        .chip_i(chip_i),
        .chip_q(chip_q),
        .positions(chip_positions)
    );

    // REPLICA-SUM PIPELINE
    // The top byte of each sample word is zero by format.
    /* verilator lint_off UNUSEDSIGNAL */
    logic [63:0]                slot0_rdata;
    logic [63:0]                slot1_rdata;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [CELLS*64-1:0]        replica_rdata;
    logic [2*SAMPLE_WIDTH-1:0]  residual;
    logic                       residual_valid;
    logic                       residual_odd;

    kp_repsum u_repsum (
        .clk(clk),
        .rst_n(reset_n),
        .test_enable(scan_en),
        .read(read),
        .own_cell(own_cell),
        .active(cfg_mask),
        .slot_select(processing_buf),
        .weight(weight),
        .slot0_data({slot0_rdata[32 +: 2*SAMPLE_WIDTH], slot0_rdata[0 +: 2*SAMPLE_WIDTH]}),
        .slot1_data({slot1_rdata[32 +: 2*SAMPLE_WIDTH], slot1_rdata[0 +: 2*SAMPLE_WIDTH]}),
        .replica_data(replica_rdata),
        .residual(residual),
        .residual_valid(residual_valid),
        .residual_odd(residual_odd)
    );

    // LANES
    logic [TAPS*2*TAP_WIDTH-1:0]    taps;
    logic [NUM_LANES*ACC_WIDTH-1:0] sum_i;
    logic [NUM_LANES*ACC_WIDTH-1:0] sum_q;
    logic [NUM_LANES*ACC_WIDTH-1:0] result_i;
    logic [NUM_LANES*ACC_WIDTH-1:0] result_q;

    for (genvar l = 0; l < NUM_LANES; l++) begin : g_lane
        logic [PASSES*2*TAP_WIDTH-1:0]  lane_taps;
        logic [PASSES*2*CHIP_WIDTH-1:0] lane_chips;

        // Lane l serves taps l, l + L, l + 2L and so on.
        for (genvar p = 0; p < PASSES; p++) begin : g_tap
            if (p * NUM_LANES + l < TAPS) begin : g_used
                assign lane_taps[p*2*TAP_WIDTH +: 2*TAP_WIDTH] = taps[(p*NUM_LANES+l)*2*TAP_WIDTH +: 2*TAP_WIDTH];
                assign lane_chips[p*2*CHIP_WIDTH +: 2*CHIP_WIDTH] =
                    chip_positions[(p*NUM_LANES+l)*2*CHIP_WIDTH +: 2*CHIP_WIDTH];
            end else begin : g_unused
                assign lane_taps[p*2*TAP_WIDTH +: 2*TAP_WIDTH] = '0;
                assign lane_chips[p*2*CHIP_WIDTH +: 2*CHIP_WIDTH] = '0;
            end
        end

        kp_lane #(
            .PASSES(PASSES)
        ) u_lane (
            .clk(clk),
            .rst_n(reset_n),
            .test_enable(scan_en),
            .issue(lane_issue[l]),
            .correlate(lane_correlate),
            .select(lane_select),
            .first(lane_first),
            .last(lane_last),
            .residual(residual),
            .taps(lane_taps),
            .chips(lane_chips),
            .sum_i(sum_i[l*ACC_WIDTH +: ACC_WIDTH]),
            .sum_q(sum_q[l*ACC_WIDTH +: ACC_WIDTH]),
            .result_i(result_i[l*ACC_WIDTH +: ACC_WIDTH]),
            .result_q(result_q[l*ACC_WIDTH +: ACC_WIDTH])
        );
    end

    // NORMALIZER
    logic                    norm_tmem_enable;
    logic                    norm_tmem_write;
    logic [7:0]              norm_tmem_addr;
    logic [31:0]             norm_tmem_wdata;
    logic [31:0]             tmem_rdata;
    logic [CELLS-1:0]        replica_write;
    logic [8:0]              replica_addr;
    logic [63:0]             replica_wdata;

    kp_norm #(
        .NUM_LANES(NUM_LANES)
    ) u_norm (
        .clk(clk),
        .rst_n(reset_n),
        .test_enable(scan_en),
        .sum_i(sum_i),
        .sum_q(sum_q),
        .result_i(result_i),
        .result_q(result_q),
        .event_valid(event_valid),
        .event_correlate(event_correlate),
        .event_pass(event_pass),
        .event_cell(event_cell),
        .event_odd(event_odd),
        .event_start(event_start),
        .result_set(result_set),
        .load(load),
        .load_zero(load_zero),
        .load_cell(load_cell),
        .load_set(load_set),
        .cfg_norm_gain(cfg_norm_gain),
        .cfg_norm_shift(cfg_norm_shift),
        .tmem_enable(norm_tmem_enable),
        .tmem_write(norm_tmem_write),
        .tmem_addr(norm_tmem_addr),
        .tmem_wdata(norm_tmem_wdata),
        .tmem_rdata(tmem_rdata[2*TAP_WIDTH-1:0]),
        .replica_write(replica_write),
        .replica_addr(replica_addr),
        .replica_wdata(replica_wdata),
        .taps(taps),
        .clip(norm_clip),
        .busy(norm_busy)
    );

    // TAP WRITER
    logic       tmem_rd_req;
    logic [7:0] tmem_rd_addr;
    logic       tmem_rd_grant;

    kp_tap_out u_tap_out (
        .clk(clk),
        .rst_n(reset_n),
        .tap_tdata(tap_tdata),
        .tap_tvalid(tap_tvalid),
        .tap_tlast(tap_tlast),
        .tap_tready(tap_tready),
        .start(tap_start),
        .start_mask(tap_mask),
        .start_stages(tap_stages),
        .start_slot(tap_slot),
        .clip(tap_clip),
        .busy(tap_busy),
        .tmem_rd_req(tmem_rd_req),
        .tmem_rd_addr(tmem_rd_addr),
        .tmem_rd_grant(tmem_rd_grant),
        .tmem_rd_data(tmem_rdata)
    );

    // SLOT BUFFERS
    // Each buffer belongs to the sample writer unless it holds the slot being processed.
    logic       slot0_processing;
    logic       slot1_processing;
    logic [1:0] slot_enable;
    logic [1:0] slot_read;

    assign slot0_processing = processing && !processing_buf;
    assign slot1_processing = processing && processing_buf;
    assign slot_enable[0] = slot0_processing ? read : buf_wr_en[0];
    assign slot_enable[1] = slot1_processing ? read : buf_wr_en[1];
    assign slot_read[0] = slot0_processing && read;
    assign slot_read[1] = slot1_processing && read;

    kp_sram_512x64 u_slot0 (
        .clk(clk),
        .enable(slot_enable[0]),
        .write(!slot0_processing && buf_wr_en[0]),
        .read(slot_read[0]),
        .addr(slot0_processing ? read_addr : buf_wr_addr),
        .wdata(buf_wr_data),
        .rdata(slot0_rdata)
    );

    kp_sram_512x64 u_slot1 (
        .clk(clk),
        .enable(slot_enable[1]),
        .write(!slot1_processing && buf_wr_en[1]),
        .read(slot_read[1]),
        .addr(slot1_processing ? read_addr : buf_wr_addr),
        .wdata(buf_wr_data),
        .rdata(slot1_rdata)
    );

    // REPLICA MEMORIES
    // Correlation reads only the active cells' memories, and a convolution writes its own cell's.
    logic [CELLS-1:0] replica_read;
    logic [CELLS-1:0] replica_enable;

    assign replica_read = {CELLS{read}} & cfg_mask;
    assign replica_enable = replica_write | replica_read;

    kp_sram_512x64 u_rep0 (
        .clk(clk),
        .enable(replica_enable[0]),
        .write(replica_write[0]),
        .read(replica_read[0]),
        .addr(replica_write[0] ? replica_addr : read_addr),
        .wdata(replica_wdata),
        .rdata(replica_rdata[0 +: 64])
    );

    kp_sram_512x64 u_rep1 (
        .clk(clk),
        .enable(replica_enable[1]),
        .write(replica_write[1]),
        .read(replica_read[1]),
        .addr(replica_write[1] ? replica_addr : read_addr),
        .wdata(replica_wdata),
        .rdata(replica_rdata[64 +: 64])
    );

    kp_sram_512x64 u_rep2 (
        .clk(clk),
        .enable(replica_enable[2]),
        .write(replica_write[2]),
        .read(replica_read[2]),
        .addr(replica_write[2] ? replica_addr : read_addr),
        .wdata(replica_wdata),
        .rdata(replica_rdata[128 +: 64])
    );

    kp_sram_512x64 u_rep3 (
        .clk(clk),
        .enable(replica_enable[3]),
        .write(replica_write[3]),
        .read(replica_read[3]),
        .addr(replica_write[3] ? replica_addr : read_addr),
        .wdata(replica_wdata),
        .rdata(replica_rdata[192 +: 64])
    );

    // TAP MEMORY ARBITER
    // Parser writes come only outside the lock, and the tap writer waits for a free cycle.
    logic tmem_parser;
    logic tmem_norm;
    logic tmem_enable;
    logic tmem_write;
    logic [7:0] tmem_addr;
    logic [31:0] tmem_wdata;

    assign tmem_parser = parser_tmem_wr_en;
    assign tmem_norm = !tmem_parser && norm_tmem_enable;
    assign tmem_rd_grant = tmem_rd_req && !tmem_parser && !norm_tmem_enable;
    assign tmem_enable = tmem_parser || tmem_norm || tmem_rd_grant;
    assign tmem_write = tmem_parser || (tmem_norm && norm_tmem_write);
    assign tmem_addr = tmem_parser ? parser_tmem_wr_addr : (tmem_norm ? norm_tmem_addr : tmem_rd_addr);
    assign tmem_wdata = tmem_parser ? parser_tmem_wr_data : norm_tmem_wdata;

    kp_sram_256x32 u_taps (
        .clk(clk),
        .enable(tmem_enable),
        .write(tmem_write),
        .read(tmem_enable && !tmem_write),
        .addr(tmem_addr),
        .wdata(tmem_wdata),
        .rdata(tmem_rdata)
    );

    // DECISION MEMORY
    kp_sram_256x32 u_decs (
        .clk(clk),
        .enable(decs_wr_en || decs_rd_en),
        .write(decs_wr_en),
        .read(!decs_wr_en && decs_rd_en),
        .addr(decs_wr_en ? decs_wr_addr : decs_rd_addr),
        .wdata(decs_wr_data),
        .rdata(decs_rd_data)
    );

    // REPLICA READ PATH CHECKS
    // Both chips of every word reach the lane inputs REPLICA_DEPTH cycles after their read address,
    // in step with the chips of the chip generator.
    assert property (@(posedge clk) REPLICA_DEPTH <= 8 && CHIP_LAG >= 0 && READ_CYCLES == 2);
    assert property (@(posedge clk) disable iff (reset_n !== 1'b1) residual_valid == (lane_issue[0] && lane_correlate));
    assert property (@(posedge clk) disable iff (reset_n !== 1'b1) !residual_valid || (residual_odd == event_odd));
    assert property (@(posedge clk) disable iff (reset_n !== 1'b1) chip_valid == chip_shift);

    // MEMORY READ SPACING
    // A 512x64 read is timed over two cycles, so a macro that is read at one edge must stay idle at the
    // next, or its output would change before the capture registers take it. These checks and the
    // constraints' exception are written for READ_CYCLES = 2.
    slot0_idle_after_read: assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
        !$past(slot_enable[0] && slot_read[0]) || !slot_enable[0]);
    slot1_idle_after_read: assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
        !$past(slot_enable[1] && slot_read[1]) || !slot_enable[1]);

    for (genvar c = 0; c < CELLS; c++) begin : g_replica_spacing
        replica_idle_after_read: assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
            !$past(replica_enable[c] && replica_read[c]) || !replica_enable[c]);
    end

    // CAPTURE TIMING
    // Each capture register loads only at the second edge after a read of its own macro, which was idle
    // at the edge between. Its path from the macro outputs has two cycles in the constraints.
    slot0_capture_after_read: assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
        !u_repsum.load_slot0 || ($past(slot_enable[0] && slot_read[0], 2) && !$past(slot_enable[0])));
    slot1_capture_after_read: assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
        !u_repsum.load_slot1 || ($past(slot_enable[1] && slot_read[1], 2) && !$past(slot_enable[1])));

    for (genvar c = 0; c < CELLS; c++) begin : g_replica_capture
        replica_capture_after_read: assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
            !u_repsum.load_replica[c] || ($past(replica_enable[c] && replica_read[c], 2)
                                         && !$past(replica_enable[c])));
    end

    // SAMPLE READY
    // The writer's block is a register loaded with its next value, and must equal the state of the
    // buffer to fill (WAITING or PROCESSING) in every cycle.
    writer_blocked_registered: assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
        u_smp_in.writer_blocked == ((u_smp_in.buf_state[u_smp_in.fill_buf] == 2'd2)
                                    || (u_smp_in.buf_state[u_smp_in.fill_buf] == 2'd3)));

endmodule
