// Constants shared by the Kingpost-PIC units.
package kp_pkg;

    // LANES
    localparam int NUM_LANES = 8;

    // SLOT
    localparam int CELLS = 4;
    localparam int TAPS = 16;
    localparam int CHIPS = 864;

    // NUMBER WIDTHS
    localparam int SAMPLE_WIDTH = 12;
    localparam int CHIP_WIDTH = 6;
    localparam int TAP_WIDTH = 12;
    localparam int REPLICA_WIDTH = 16;
    localparam int ACC_WIDTH = 28;
    localparam int PRODUCT_WIDTH = 18;   // one part of a residual or tap times a chip
    localparam int CONV_WIDTH = 22;      // holds 16 x 2 x 2048 x 31
    localparam int OTHERS_WIDTH = 18;    // sum of three replicas
    localparam int WEIGHT_WIDTH = 9;
    localparam int GAIN_WIDTH = 16;
    localparam int SHIFT_WIDTH = 5;

    // REPLICA READ PATH
    // Cycles of a 512x64 read. The capture registers load at the READ_CYCLES-th edge after the read edge.
    localparam int READ_CYCLES = 2;
    // Cycles from a word's read address to the lane input register holding its odd chip: the read, then
    // capture, transport, sum, weighting and lane input for the even chip, and one more for the odd chip.
    localparam int REPLICA_DEPTH = READ_CYCLES + 6;
    localparam int CHIPGEN_LATENCY = 5;
    // A chip issued in cycle t is loaded into the lane inputs at the end of cycle t + LANE_LOAD.
    localparam int LANE_LOAD = REPLICA_DEPTH - 2;
    // Cycles from a chip's issue to its chip generator request.
    localparam int CHIP_LAG = LANE_LOAD - CHIPGEN_LATENCY;

    // TAP FILE
    // Cycles from a tap-file load command until all 16 taps can be read.
    localparam int TAP_LOAD_CYCLES = 19;

    function automatic int passes(input int lanes);
        return (TAPS + lanes - 1) / lanes;
    endfunction

endpackage
