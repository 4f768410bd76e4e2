// Replica-sum pipeline forming each chip's residual from the slot buffer and the four replica memories.
module kp_repsum
    import kp_pkg::*;
(
    input  logic                          clk,
    input  logic                          rst_n,
    input  logic                          test_enable,
    input  logic                          read,          // word read issued by the sequencer (cycle 0)
    input  logic [1:0]                    own_cell,      // correlated cell of that word
    input  logic [CELLS-1:0]              active,
    input  logic                          slot_select,   // processing slot buffer
    input  logic [WEIGHT_WIDTH-1:0]       weight,
    input  logic [47:0]                   slot0_data,    // samples of the even and odd chip
    input  logic [47:0]                   slot1_data,
    input  logic [CELLS*64-1:0]           replica_data,
    output logic [2*SAMPLE_WIDTH-1:0]     residual,
    output logic                          residual_valid,
    output logic                          residual_odd
);

    // UNIT CLOCK
    logic                   unit_clk;
    logic [READ_CYCLES-1:0] read_cycle;     // bit k: cycle k + 1 of a read
    logic                   read_done;      // last cycle of a read, the capture loads at its end
    logic                   even_next;      // capture holds a new word (cycle 3)
    logic                   odd_next;       // capture holds its odd chip for transport (cycle 4)
    logic                   transport_valid;
    logic                   transport_odd;
    logic                   sum_valid;
    logic                   sum_odd;
    logic                   stage_valid;
    logic                   stage_odd;

    kp_clock_gate u_gate (
        .clk(clk),
        .enable(read || (|read_cycle) || even_next || odd_next || transport_valid || sum_valid || stage_valid),
        .test_enable(test_enable),
        .gclk(unit_clk)
    );

    always_ff @(posedge unit_clk or negedge rst_n) begin
        if (!rst_n) begin
            read_cycle <= '0;
            even_next <= 1'b0;
            odd_next <= 1'b0;
        end else begin
            read_cycle[0] <= read;
            for (int k = 1; k < READ_CYCLES; k++) begin
                read_cycle[k] <= read_cycle[k-1];
            end
            even_next <= read_done;
            odd_next <= even_next;
        end
    end

    assign read_done = read_cycle[READ_CYCLES-1];

    // CAPTURE, CYCLE 3
    // Macro outputs go straight into these registers, which sit at the macro pins and hold the
    // word for two cycles. They load at the second edge after the read edge, and the constraints
    // give the path from the macro outputs two cycles. That holds only because a macro is never
    // accessed in the cycle after its read, so its output stays put until the capture.
    logic             load_slot0;
    logic             load_slot1;
    logic [CELLS-1:0] load_replica;
    logic [47:0]      capture_slot0;
    logic [47:0]      capture_slot1;
    logic [63:0]      capture_replica [CELLS];
    logic [1:0]       read_cell;
    logic [1:0]       capture_cell;
    logic             read_slot;
    logic             capture_slot;

    always_ff @(posedge unit_clk or negedge rst_n) begin
        if (!rst_n) begin
            read_cell <= '0;
            read_slot <= 1'b0;
        end else if (read) begin
            read_cell <= own_cell;
            read_slot <= slot_select;
        end
    end

    always_ff @(posedge unit_clk or negedge rst_n) begin
        if (!rst_n) begin
            capture_cell <= '0;
            capture_slot <= 1'b0;
        end else if (read_done) begin
            capture_cell <= read_cell;
            capture_slot <= read_slot;
        end
    end

    assign load_slot0 = read_done && !read_slot;
    assign load_slot1 = read_done && read_slot;
    assign load_replica = {CELLS{read_done}} & active;

    always_ff @(posedge unit_clk or negedge rst_n) begin
        if (!rst_n) begin
            capture_slot0 <= '0;
        end else if (load_slot0) begin
            capture_slot0 <= slot0_data;
        end
    end

    always_ff @(posedge unit_clk or negedge rst_n) begin
        if (!rst_n) begin
            capture_slot1 <= '0;
        end else if (load_slot1) begin
            capture_slot1 <= slot1_data;
        end
    end

    for (genvar c = 0; c < CELLS; c++) begin : g_capture
        always_ff @(posedge unit_clk or negedge rst_n) begin
            if (!rst_n) begin
                capture_replica[c] <= '0;
            end else if (load_replica[c]) begin
                capture_replica[c] <= replica_data[64*c +: 64];
            end
        end
    end

    // TRANSPORT, CYCLE 4
    // The own replica is dropped here together with the inactive ones, whose memories were not read.
    logic [47:0]                  capture_sample;
    logic [2*SAMPLE_WIDTH-1:0]    sample_half;
    logic [2*SAMPLE_WIDTH-1:0]    transport_sample;
    logic [2*REPLICA_WIDTH-1:0]   transport_replica [CELLS];
    logic                         transport_load;

    assign transport_load = even_next || odd_next;
    assign capture_sample = capture_slot ? capture_slot1 : capture_slot0;
    assign sample_half = odd_next ? capture_sample[47:24] : capture_sample[23:0];

    always_ff @(posedge unit_clk or negedge rst_n) begin
        if (!rst_n) begin
            transport_valid <= 1'b0;
            transport_odd <= 1'b0;
        end else begin
            transport_valid <= transport_load;
            transport_odd <= odd_next;
        end
    end

    always_ff @(posedge unit_clk or negedge rst_n) begin
        if (!rst_n) begin
            transport_sample <= '0;
        end else if (transport_load) begin
            transport_sample <= sample_half;
        end
    end

    for (genvar c = 0; c < CELLS; c++) begin : g_transport
        logic keep;

        assign keep = active[c] && (capture_cell != 2'(c));

        always_ff @(posedge unit_clk or negedge rst_n) begin
            if (!rst_n) begin
                transport_replica[c] <= '0;
            end else if (transport_load) begin
                if (!keep) begin
                    transport_replica[c] <= '0;
                end else if (odd_next) begin
                    transport_replica[c] <= capture_replica[c][63:32];
                end else begin
                    transport_replica[c] <= capture_replica[c][31:0];
                end
            end
        end
    end

    // REPLICA SUM, CYCLE 5
    // The negated sum of the other cells' replicas, -(Z - z_c).
    logic signed [OTHERS_WIDTH-1:0] negated_i;
    logic signed [OTHERS_WIDTH-1:0] negated_q;
    logic signed [OTHERS_WIDTH-1:0] others_i;
    logic signed [OTHERS_WIDTH-1:0] others_q;
    logic [2*SAMPLE_WIDTH-1:0]      sum_sample;

    always_comb begin
        negated_i = '0;
        negated_q = '0;
        for (int c = 0; c < CELLS; c++) begin
            negated_i = negated_i - OTHERS_WIDTH'($signed(transport_replica[c][2*REPLICA_WIDTH-1:REPLICA_WIDTH]));
            negated_q = negated_q - OTHERS_WIDTH'($signed(transport_replica[c][REPLICA_WIDTH-1:0]));
        end
    end

    always_ff @(posedge unit_clk or negedge rst_n) begin
        if (!rst_n) begin
            sum_valid <= 1'b0;
            sum_odd <= 1'b0;
        end else begin
            sum_valid <= transport_valid;
            sum_odd <= transport_odd;
        end
    end

    always_ff @(posedge unit_clk or negedge rst_n) begin
        if (!rst_n) begin
            others_i <= '0;
            others_q <= '0;
            sum_sample <= '0;
        end else if (transport_valid) begin
            others_i <= negated_i;
            others_q <= negated_q;
            sum_sample <= transport_sample;
        end
    end

    // WEIGHTING AND RESIDUAL, CYCLE 6
    // r = sat12(y - rnd(w d, 8)) with d = -others is formed as one sum, floor((256 y + w others + 128
    // - [others <= 0]) / 256), so that rounding, subtraction and the product share one carry chain.
    localparam int WIDE = 2*SAMPLE_WIDTH + 4;

    function automatic logic [SAMPLE_WIDTH-1:0] weigh(input logic signed [SAMPLE_WIDTH-1:0] sample,
                                                      input logic signed [OTHERS_WIDTH-1:0] others,
                                                      input logic [WEIGHT_WIDTH-1:0] scale);
        logic signed [WIDE-1:0]   rounding;
        logic signed [WIDE-1:0]   total;
        logic signed [WIDE-9:0]   value;
        rounding = (others <= 0) ? WIDE'(127) : WIDE'(128);
        total = (WIDE'(sample) <<< 8) + WIDE'(others) * WIDE'($signed({1'b0, scale})) + rounding;
        value = (WIDE-8)'(total >>> 8);
        if (value > (WIDE-8)'(2047)) begin
            return 12'h7FF;
        end else if (value < -(WIDE-8)'(2048)) begin
            return 12'h800;
        end
        return value[SAMPLE_WIDTH-1:0];
    endfunction

    logic [2*SAMPLE_WIDTH-1:0] stage_residual;
    logic [WEIGHT_WIDTH-1:0]   stage_weight;

    // The weight holds for a whole stage, so a local copy keeps the sequencer out of this path.
    always_ff @(posedge unit_clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_weight <= '0;
        end else if (read) begin
            stage_weight <= weight;
        end
    end

    always_ff @(posedge unit_clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_valid <= 1'b0;
            stage_odd <= 1'b0;
        end else begin
            stage_valid <= sum_valid;
            stage_odd <= sum_odd;
        end
    end

    always_ff @(posedge unit_clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_residual <= '0;
        end else if (sum_valid) begin
            stage_residual[2*SAMPLE_WIDTH-1:SAMPLE_WIDTH] <= weigh(sum_sample[2*SAMPLE_WIDTH-1:SAMPLE_WIDTH], others_i,
                                                                   stage_weight);
            stage_residual[SAMPLE_WIDTH-1:0] <= weigh(sum_sample[SAMPLE_WIDTH-1:0], others_q, stage_weight);
        end
    end

    assign residual = stage_residual;
    assign residual_valid = stage_valid;
    assign residual_odd = stage_odd;

endmodule
