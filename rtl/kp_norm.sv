// Tap normalizer, convolution tap file and replica writer, the processing side of the tap memory.
module kp_norm
    import kp_pkg::ACC_WIDTH, kp_pkg::CELLS, kp_pkg::GAIN_WIDTH, kp_pkg::SHIFT_WIDTH, kp_pkg::TAPS, kp_pkg::TAP_WIDTH, kp_pkg::CONV_WIDTH, kp_pkg::REPLICA_WIDTH;
#(
    parameter int NUM_LANES = kp_pkg::NUM_LANES
) (
    input  logic                              clk,
    input  logic                              rst_n,
    input  logic                              test_enable,

    // lane accumulators and correlation results
    input  logic [NUM_LANES*ACC_WIDTH-1:0]    sum_i,
    input  logic [NUM_LANES*ACC_WIDTH-1:0]    sum_q,
    input  logic [NUM_LANES*ACC_WIDTH-1:0]    result_i,
    input  logic [NUM_LANES*ACC_WIDTH-1:0]    result_q,

    // end of a correlation pass or a convolution chip, at lane load time
    input  logic                              event_valid,
    input  logic                              event_correlate,
    input  logic [1:0]                        event_pass,
    input  logic [1:0]                        event_cell,
    input  logic                              event_odd,
    input  logic                              event_start,
    input  logic [1:0]                        result_set,

    // tap-file load
    input  logic                              load,
    input  logic                              load_zero,
    input  logic [1:0]                        load_cell,
    input  logic [1:0]                        load_set,

    input  logic [CELLS*GAIN_WIDTH-1:0]       cfg_norm_gain,
    input  logic [CELLS*SHIFT_WIDTH-1:0]      cfg_norm_shift,

    // tap memory, processing port
    output logic                              tmem_enable,
    output logic                              tmem_write,
    output logic [7:0]                        tmem_addr,
    output logic [31:0]                       tmem_wdata,
    input  logic [2*TAP_WIDTH-1:0]            tmem_rdata,

    // replica memories, write side
    output logic [CELLS-1:0]                  replica_write,
    output logic [8:0]                        replica_addr,
    output logic [63:0]                       replica_wdata,

    output logic [TAPS*2*TAP_WIDTH-1:0]       taps,
    output logic                              clip,           // a tap part leaves the 12-bit range
    output logic                              busy
);

    // UNIT CLOCK
    logic unit_clk;
    logic activity;

    kp_clock_gate u_gate (
        .clk(clk),
        .enable(event_valid || load || activity),
        .test_enable(test_enable),
        .gclk(unit_clk)
    );

    // EVENT DELAY
    // A lane's accumulator holds its final sum three cycles after the lane loaded the last operand.
    logic [2:0] delay_valid;
    logic       delay_correlate [3];
    logic [1:0] delay_pass [3];
    logic [1:0] delay_cell [3];
    logic       delay_odd [3];
    logic       delay_start [3];

    always_ff @(posedge unit_clk or negedge rst_n) begin
        if (!rst_n) begin
            delay_valid <= '0;
        end else begin
            delay_valid <= {delay_valid[1:0], event_valid};
        end
    end

    always_ff @(posedge unit_clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int k = 0; k < 3; k++) begin
                delay_correlate[k] <= 1'b0;
                delay_pass[k] <= '0;
                delay_cell[k] <= '0;
                delay_odd[k] <= 1'b0;
                delay_start[k] <= 1'b0;
            end
        end else begin
            delay_correlate[0] <= event_correlate;
            delay_pass[0] <= event_pass;
            delay_cell[0] <= event_cell;
            delay_odd[0] <= event_odd;
            delay_start[0] <= event_start;
            for (int k = 1; k < 3; k++) begin
                delay_correlate[k] <= delay_correlate[k-1];
                delay_pass[k] <= delay_pass[k-1];
                delay_cell[k] <= delay_cell[k-1];
                delay_odd[k] <= delay_odd[k-1];
                delay_start[k] <= delay_start[k-1];
            end
        end
    end

    logic pass_done;
    logic chip_done;

    assign pass_done = delay_valid[2] && delay_correlate[2];
    assign chip_done = delay_valid[2] && !delay_correlate[2];

    // CONVOLUTION ADDER TREE
    // A convolution sum is bounded by 16 x 2 x 2048 x 31, so the low 22 bits of each lane add exactly.
    logic signed [CONV_WIDTH-1:0] lane_total_i;
    logic signed [CONV_WIDTH-1:0] lane_total_q;
    logic signed [CONV_WIDTH-1:0] tree_i;
    logic signed [CONV_WIDTH-1:0] tree_q;
    logic                         tree_valid;
    logic                         tree_odd;
    logic                         tree_start;
    logic [1:0]                   tree_cell;

    always_comb begin
        lane_total_i = '0;
        lane_total_q = '0;
        for (int l = 0; l < NUM_LANES; l++) begin
            lane_total_i = lane_total_i + sum_i[l*ACC_WIDTH +: CONV_WIDTH];
            lane_total_q = lane_total_q + sum_q[l*ACC_WIDTH +: CONV_WIDTH];
        end
    end

    always_ff @(posedge unit_clk or negedge rst_n) begin
        if (!rst_n) begin
            tree_valid <= 1'b0;
        end else begin
            tree_valid <= chip_done;
        end
    end

    always_ff @(posedge unit_clk or negedge rst_n) begin
        if (!rst_n) begin
            tree_i <= '0;
            tree_q <= '0;
            tree_odd <= 1'b0;
            tree_start <= 1'b0;
            tree_cell <= '0;
        end else if (chip_done) begin
            tree_i <= lane_total_i;
            tree_q <= lane_total_q;
            tree_odd <= delay_odd[2];
            tree_start <= delay_start[2];
            tree_cell <= delay_cell[2];
        end
    end

    // REPLICA ROUNDING
    function automatic logic [REPLICA_WIDTH-1:0] round_replica(input logic signed [CONV_WIDTH-1:0] value);
        logic signed [CONV_WIDTH-1:0] rounded;
        rounded = (value + CONV_WIDTH'(value < 0 ? 31 : 32)) >>> 6;
        if (rounded > CONV_WIDTH'(32767)) begin
            return 16'h7FFF;
        end else if (rounded < -CONV_WIDTH'(32768)) begin
            return 16'h8000;
        end
        return rounded[REPLICA_WIDTH-1:0];
    endfunction

    logic [2*REPLICA_WIDTH-1:0] replica_chip;
    logic [2*REPLICA_WIDTH-1:0] even_chip;
    logic                       replica_valid;
    logic                       replica_odd;
    logic                       replica_start;
    logic [1:0]                 replica_cell;

    always_ff @(posedge unit_clk or negedge rst_n) begin
        if (!rst_n) begin
            replica_valid <= 1'b0;
        end else begin
            replica_valid <= tree_valid;
        end
    end

    always_ff @(posedge unit_clk or negedge rst_n) begin
        if (!rst_n) begin
            replica_chip <= '0;
            replica_odd <= 1'b0;
            replica_start <= 1'b0;
            replica_cell <= '0;
        end else if (tree_valid) begin
            replica_chip <= {round_replica(tree_i), round_replica(tree_q)};
            replica_odd <= tree_odd;
            replica_start <= tree_start;
            replica_cell <= tree_cell;
        end
    end

    // REPLICA WORDS
    // The write goes out in the cycle the odd chip is rounded, straight from the registers.
    logic [8:0] word_count;

    always_ff @(posedge unit_clk or negedge rst_n) begin
        if (!rst_n) begin
            even_chip <= '0;
        end else if (replica_valid && !replica_odd) begin
            even_chip <= replica_chip;
        end
    end

    always_ff @(posedge unit_clk or negedge rst_n) begin
        if (!rst_n) begin
            word_count <= '0;
        end else if (replica_valid && replica_start) begin
            word_count <= '0;
        end else if (replica_valid && replica_odd) begin
            word_count <= word_count + 9'd1;
        end
    end

    always_comb begin
        for (int c = 0; c < CELLS; c++) begin
            replica_write[c] = replica_valid && replica_odd && (replica_cell == 2'(c));
        end
    end

    assign replica_addr = word_count;
    assign replica_wdata = {replica_chip, even_chip};

    // NORMALIZER SEQUENCE
    // After a pass, the results of its lanes go through the multiplier one part every other cycle,
    // I then Q, because the gain is taken a byte a cycle.
    logic                     norm_active;
    logic                     norm_second;     // second cycle of a part
    logic [3:0]               norm_index;      // lane and part
    logic [3:0]               norm_last;
    logic [1:0]               norm_cell;
    logic [1:0]               norm_pass;
    logic [GAIN_WIDTH-1:0]    norm_gain;
    logic [SHIFT_WIDTH-1:0]   norm_shift;
    int                       pass_lanes;

    always_comb begin
        pass_lanes = TAPS - int'(delay_pass[2]) * NUM_LANES;
        if (pass_lanes > NUM_LANES) begin
            pass_lanes = NUM_LANES;
        end
    end

    always_ff @(posedge unit_clk or negedge rst_n) begin
        if (!rst_n) begin
            norm_active <= 1'b0;
            norm_second <= 1'b0;
            norm_index <= '0;
        end else if (pass_done) begin
            norm_active <= 1'b1;
            norm_second <= 1'b0;
            norm_index <= '0;
        end else if (norm_active) begin
            norm_second <= !norm_second;
            if (norm_second) begin
                norm_active <= norm_index != norm_last;
                norm_index <= norm_index + 4'd1;
            end
        end
    end

    always_ff @(posedge unit_clk or negedge rst_n) begin
        if (!rst_n) begin
            norm_last <= '0;
            norm_cell <= '0;
            norm_pass <= '0;
            norm_gain <= '0;
            norm_shift <= '0;
        end else if (pass_done) begin
            norm_last <= 4'(2 * pass_lanes - 1);
            norm_cell <= delay_cell[2];
            norm_pass <= delay_pass[2];
            norm_gain <= cfg_norm_gain[GAIN_WIDTH*int'(delay_cell[2]) +: GAIN_WIDTH];
            norm_shift <= cfg_norm_shift[SHIFT_WIDTH*int'(delay_cell[2]) +: SHIFT_WIDTH];
        end
    end

    // MULTIPLIER INPUT
    logic                        in_valid;
    logic                        in_second;
    logic                        in_q;
    logic [3:0]                  in_tap;
    logic signed [ACC_WIDTH-1:0] in_value;
    logic [2:0]                  in_lane;
    logic                        in_load;

    assign in_lane = norm_index[3:1];
    assign in_load = norm_active && !norm_second;

    always_ff @(posedge unit_clk or negedge rst_n) begin
        if (!rst_n) begin
            in_valid <= 1'b0;
            in_second <= 1'b0;
        end else begin
            in_valid <= in_load;
            in_second <= in_valid;
        end
    end

    always_ff @(posedge unit_clk or negedge rst_n) begin
        if (!rst_n) begin
            in_q <= 1'b0;
            in_tap <= '0;
            in_value <= '0;
        end else if (in_load) begin
            in_q <= norm_index[0];
            in_tap <= 4'(int'(norm_pass) * NUM_LANES + int'(in_lane));
            in_value <= norm_index[0] ? result_q[int'(in_lane)*ACC_WIDTH +: ACC_WIDTH]
                                      : result_i[int'(in_lane)*ACC_WIDTH +: ACC_WIDTH];
        end
    end

    // PARTIAL PRODUCTS
    // The low byte of the gain is taken in the first cycle of a part and the high byte in the second.
    localparam int HALF_WIDTH = ACC_WIDTH + 9;
    localparam int FULL_WIDTH = ACC_WIDTH + GAIN_WIDTH + 1;

    logic [7:0]                   gain_byte;
    logic signed [HALF_WIDTH-1:0] byte_product;
    logic signed [HALF_WIDTH-1:0] half_low;
    logic signed [HALF_WIDTH-1:0] half_high;
    logic                         half_valid;
    logic                         half_q;
    logic                         half_negative;
    logic [3:0]                   half_tap;

    // The byte is chosen a cycle ahead to keep the select out of the multiplier path.
    always_ff @(posedge unit_clk or negedge rst_n) begin
        if (!rst_n) begin
            gain_byte <= '0;
        end else if (in_load) begin
            gain_byte <= norm_gain[7:0];
        end else if (in_valid) begin
            gain_byte <= norm_gain[15:8];
        end
    end

    assign byte_product = HALF_WIDTH'(in_value) * HALF_WIDTH'($signed({1'b0, gain_byte}));

    always_ff @(posedge unit_clk or negedge rst_n) begin
        if (!rst_n) begin
            half_low <= '0;
        end else if (in_valid) begin
            half_low <= byte_product;
        end
    end

    always_ff @(posedge unit_clk or negedge rst_n) begin
        if (!rst_n) begin
            half_valid <= 1'b0;
        end else begin
            half_valid <= in_second;
        end
    end

    always_ff @(posedge unit_clk or negedge rst_n) begin
        if (!rst_n) begin
            half_high <= '0;
            half_q <= 1'b0;
            half_negative <= 1'b0;
            half_tap <= '0;
        end else if (in_second) begin
            half_high <= byte_product;
            half_q <= in_q;
            half_negative <= in_value < 0;
            half_tap <= in_tap;
        end
    end

    // ROUNDING SUM
    // rnd(v, N) = (v + 2^(N-1) - [v < 0]) >> N, and v takes the sign of C because the gain is never negative.
    logic signed [FULL_WIDTH-1:0] bias;
    logic                         sum_valid;
    logic                         sum_q_part;
    logic [3:0]                   sum_tap;
    logic signed [FULL_WIDTH-1:0] rounded_sum;

    always_comb begin
        bias = '0;
        if (norm_shift != '0) begin
            bias = (FULL_WIDTH'(1) <<< (norm_shift - 5'd1)) - FULL_WIDTH'(half_negative);
        end
    end

    always_ff @(posedge unit_clk or negedge rst_n) begin
        if (!rst_n) begin
            sum_valid <= 1'b0;
        end else begin
            sum_valid <= half_valid;
        end
    end

    always_ff @(posedge unit_clk or negedge rst_n) begin
        if (!rst_n) begin
            sum_q_part <= 1'b0;
            sum_tap <= '0;
            rounded_sum <= '0;
        end else if (half_valid) begin
            sum_q_part <= half_q;
            sum_tap <= half_tap;
            rounded_sum <= (FULL_WIDTH'(half_high) <<< 8) + FULL_WIDTH'(half_low) + bias;
        end
    end

    // SHIFT AND SATURATE
    logic signed [FULL_WIDTH-1:0] shifted;
    logic [TAP_WIDTH-1:0]         tap_part;
    logic                         tap_valid;
    logic                         tap_q_part;
    logic [3:0]                   tap_index;
    logic [TAP_WIDTH-1:0]         tap_value;
    logic [TAP_WIDTH-1:0]         tap_i_part;

    logic                         clip_high;
    logic                         clip_low;

    assign shifted = rounded_sum >>> norm_shift;
    assign clip_high = shifted > FULL_WIDTH'(2047);
    assign clip_low = shifted < -FULL_WIDTH'(2048);
    assign clip = sum_valid && (clip_high || clip_low);

    always_comb begin
        if (clip_high) begin
            tap_part = 12'h7FF;
        end else if (clip_low) begin
            tap_part = 12'h800;
        end else begin
            tap_part = shifted[TAP_WIDTH-1:0];
        end
    end

    always_ff @(posedge unit_clk or negedge rst_n) begin
        if (!rst_n) begin
            tap_valid <= 1'b0;
        end else begin
            tap_valid <= sum_valid;
        end
    end

    always_ff @(posedge unit_clk or negedge rst_n) begin
        if (!rst_n) begin
            tap_q_part <= 1'b0;
            tap_index <= '0;
            tap_value <= '0;
        end else if (sum_valid) begin
            tap_q_part <= sum_q_part;
            tap_index <= sum_tap;
            tap_value <= tap_part;
        end
    end

    always_ff @(posedge unit_clk or negedge rst_n) begin
        if (!rst_n) begin
            tap_i_part <= '0;
        end else if (tap_valid && !tap_q_part) begin
            tap_i_part <= tap_value;
        end
    end

    logic tap_store;

    assign tap_store = tap_valid && tap_q_part;

    // TAP FILE LOAD
    // Tap k is read in cycle k + 1 after the command, captured from the memory a cycle later and
    // written into the file in cycle k + 3, so the file is complete after TAP_LOAD_CYCLES.
    logic       load_active;
    logic [3:0] load_index;
    logic       load_blank;
    logic [1:0] read_cell;
    logic [1:0] read_set;
    logic       read_done;
    logic [3:0] read_index;
    logic       capture_valid;
    logic [3:0] capture_index;
    logic       capture_blank;
    logic [2*TAP_WIDTH-1:0] capture_word;
    logic       load_read;

    assign load_read = load_active && !load_blank;

    always_ff @(posedge unit_clk or negedge rst_n) begin
        if (!rst_n) begin
            load_active <= 1'b0;
            load_index <= '0;
        end else if (load) begin
            load_active <= 1'b1;
            load_index <= '0;
        end else if (load_active) begin
            load_active <= load_index != 4'd15;
            load_index <= load_index + 4'd1;
        end
    end

    always_ff @(posedge unit_clk or negedge rst_n) begin
        if (!rst_n) begin
            load_blank <= 1'b0;
            read_cell <= '0;
            read_set <= '0;
        end else if (load) begin
            load_blank <= load_zero;
            read_cell <= load_cell;
            read_set <= load_set;
        end
    end

    always_ff @(posedge unit_clk or negedge rst_n) begin
        if (!rst_n) begin
            read_done <= 1'b0;
            read_index <= '0;
            capture_valid <= 1'b0;
            capture_index <= '0;
            capture_blank <= 1'b0;
        end else begin
            read_done <= load_active;
            read_index <= load_index;
            capture_valid <= read_done;
            capture_index <= read_index;
            capture_blank <= load_blank;
        end
    end

    // Memory read data goes straight into this register.
    always_ff @(posedge unit_clk or negedge rst_n) begin
        if (!rst_n) begin
            capture_word <= '0;
        end else if (read_done) begin
            capture_word <= tmem_rdata;
        end
    end

    logic [2*TAP_WIDTH-1:0] tap_file [TAPS];

    always_ff @(posedge unit_clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int k = 0; k < TAPS; k++) begin
                tap_file[k] <= '0;
            end
        end else if (capture_valid) begin
            tap_file[capture_index] <= capture_blank ? '0 : capture_word;
        end
    end

    always_comb begin
        for (int k = 0; k < TAPS; k++) begin
            taps[k*2*TAP_WIDTH +: 2*TAP_WIDTH] = tap_file[k];
        end
    end

    // TAP MEMORY PORT
    // The sequencer never overlaps a tap-file load with normalizer writes.
    assign tmem_enable = load_read || tap_store;
    assign tmem_write = tap_store;
    assign tmem_addr = tap_store ? {result_set, norm_cell, tap_index} : {read_set, read_cell, load_index};
    assign tmem_wdata = {8'h00, tap_i_part, tap_value};

    // ACTIVITY
    assign activity = (|delay_valid) || tree_valid || replica_valid || norm_active || in_valid || in_second
                      || half_valid || sum_valid || tap_valid || load_active || read_done || capture_valid;
    assign busy = activity;

endmodule
