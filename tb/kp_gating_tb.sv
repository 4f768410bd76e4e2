// Clock-gating check: every unit clock is still and every memory disabled while the block is idle.
module kp_gating_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam real PERIOD_NS = 8.695;
  localparam int RESET_CYCLES = 4;
  localparam int QUIET_CYCLES = 1500;       // length of each idle window
  localparam int SETTLE_CYCLES = 16;        // from the event that ends the work to the window
  localparam int WATCHDOG_CYCLES = 60000;
  localparam int CLOCKS = 13;
  localparam int MEMORIES = 8;
  localparam int WINDOWS = 6;

  // DUT PORTS
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [23:0] smp_tdata = '0;
  logic smp_tvalid = 1'b0;
  logic smp_tlast = 1'b0;
  wire smp_tready;
  logic [31:0] dec_tdata = '0;
  logic dec_tvalid = 1'b0;
  logic dec_tlast = 1'b0;
  wire dec_tready;
  wire [31:0] tap_tdata;
  wire tap_tvalid;
  wire tap_tlast;
  logic tap_tready = 1'b1;
  logic [127:0] soft_in_data = '0;
  logic soft_in_valid = 1'b0;
  wire [127:0] soft_out_data;
  wire soft_out_valid;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;

  kingpost dut (
    .clk(clk),
    .rst_n(rst_n),
    .smp_tdata(smp_tdata),
    .smp_tvalid(smp_tvalid),
    .smp_tlast(smp_tlast),
    .smp_tready(smp_tready),
    .dec_tdata(dec_tdata),
    .dec_tvalid(dec_tvalid),
    .dec_tlast(dec_tlast),
    .dec_tready(dec_tready),
    .tap_tdata(tap_tdata),
    .tap_tvalid(tap_tvalid),
    .tap_tlast(tap_tlast),
    .tap_tready(tap_tready),
    .soft_in_data(soft_in_data),
    .soft_in_valid(soft_in_valid),
    .soft_out_data(soft_out_data),
    .soft_out_valid(soft_out_valid),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // CLOCK
  initial forever begin
    #(PERIOD_NS / 2.0) clk = 1'b1;
    #(PERIOD_NS / 2.0) clk = 1'b0;
  end

  // WINDOWS
  // What may run in each window: the unit clocks never while the block is idle, and during
  // processing the replica memories of the inactive cells stay disabled.
  typedef enum int {
    NONE,
    IDLE,         // configured, only the through bus runs
    SAMPLES,      // a slot is written into a buffer
    DECISIONS,    // its decision packet, up to the word that starts it
    PROCESSING,   // from that word to the last word of the tap packet
    BETWEEN       // after the tap packet, only the through bus runs
  } window_t;

  window_t window = NONE;
  string window_name [WINDOWS] = '{"none", "idle", "samples", "decisions", "processing", "between"};
  string clock_name [CLOCKS] = '{"u_seq.u_gate", "u_chipgen_gate", "u_chip_line.u_gate", "u_repsum.u_gate",
                                 "u_norm.u_gate", "g_lane[0].u_lane.u_gate", "g_lane[1].u_lane.u_gate",
                                 "g_lane[2].u_lane.u_gate", "g_lane[3].u_lane.u_gate", "g_lane[4].u_lane.u_gate",
                                 "g_lane[5].u_lane.u_gate", "g_lane[6].u_lane.u_gate", "g_lane[7].u_lane.u_gate"};
  string memory_name [MEMORIES] = '{"u_slot0", "u_slot1", "u_rep0", "u_rep1", "u_rep2", "u_rep3", "u_taps",
                                    "u_decs"};

  localparam logic [3:0] ACTIVE_CELLS = 4'b0101;
  localparam logic [1:0] STAGES = 2'd2;

  // A memory that must stay disabled in the window; the slot buffers may take sample writes.
  function automatic bit memory_off(window_t w, int m);
    case (w)
      IDLE, BETWEEN: return 1'b1;
      SAMPLES, DECISIONS: return m >= 2 && !(w == DECISIONS && m == 7);
      PROCESSING: return m >= 2 && m <= 5 && !ACTIVE_CELLS[m - 2];
      default: return 1'b0;
    endcase
  endfunction

  function automatic bit clock_still(window_t w);
    return w == IDLE || w == SAMPLES || w == DECISIONS || w == BETWEEN;
  endfunction

  // COUNTS
  longint cycles [WINDOWS];
  longint clock_edges [WINDOWS][CLOCKS];
  longint memory_on [WINDOWS][MEMORIES];
  longint memory_idle_on [WINDOWS][MEMORIES];   // enabled with neither read nor write

  initial begin
    for (int w = 0; w < WINDOWS; w++) begin
      cycles[w] = 0;
      for (int k = 0; k < CLOCKS; k++) clock_edges[w][k] = 0;
      for (int m = 0; m < MEMORIES; m++) begin
        memory_on[w][m] = 0;
        memory_idle_on[w][m] = 0;
      end
    end
  end

  always @(posedge dut.u_seq.u_gate.gclk) clock_edges[window][0]++;
  always @(posedge dut.u_chipgen_gate.gclk) clock_edges[window][1]++;
  always @(posedge dut.u_chip_line.u_gate.gclk) clock_edges[window][2]++;
  always @(posedge dut.u_repsum.u_gate.gclk) clock_edges[window][3]++;
  always @(posedge dut.u_norm.u_gate.gclk) clock_edges[window][4]++;
  always @(posedge dut.g_lane[0].u_lane.u_gate.gclk) clock_edges[window][5]++;
  always @(posedge dut.g_lane[1].u_lane.u_gate.gclk) clock_edges[window][6]++;
  always @(posedge dut.g_lane[2].u_lane.u_gate.gclk) clock_edges[window][7]++;
  always @(posedge dut.g_lane[3].u_lane.u_gate.gclk) clock_edges[window][8]++;
  always @(posedge dut.g_lane[4].u_lane.u_gate.gclk) clock_edges[window][9]++;
  always @(posedge dut.g_lane[5].u_lane.u_gate.gclk) clock_edges[window][10]++;
  always @(posedge dut.g_lane[6].u_lane.u_gate.gclk) clock_edges[window][11]++;
  always @(posedge dut.g_lane[7].u_lane.u_gate.gclk) clock_edges[window][12]++;

  // Memory pins as each clock edge samples them
  wire [MEMORIES-1:0] enable = {dut.u_decs.u_mem.A_MEN, dut.u_taps.u_mem.A_MEN, dut.u_rep3.u_mem.A_MEN,
                                dut.u_rep2.u_mem.A_MEN, dut.u_rep1.u_mem.A_MEN, dut.u_rep0.u_mem.A_MEN,
                                dut.u_slot1.u_mem.A_MEN, dut.u_slot0.u_mem.A_MEN};
  wire [MEMORIES-1:0] access = {dut.u_decs.u_mem.A_WEN | dut.u_decs.u_mem.A_REN,
                                dut.u_taps.u_mem.A_WEN | dut.u_taps.u_mem.A_REN,
                                dut.u_rep3.u_mem.A_WEN | dut.u_rep3.u_mem.A_REN,
                                dut.u_rep2.u_mem.A_WEN | dut.u_rep2.u_mem.A_REN,
                                dut.u_rep1.u_mem.A_WEN | dut.u_rep1.u_mem.A_REN,
                                dut.u_rep0.u_mem.A_WEN | dut.u_rep0.u_mem.A_REN,
                                dut.u_slot1.u_mem.A_WEN | dut.u_slot1.u_mem.A_REN,
                                dut.u_slot0.u_mem.A_WEN | dut.u_slot0.u_mem.A_REN};

  longint cycle = 0;

  always @(posedge clk) begin
    cycle++;
    cycles[window]++;
    for (int m = 0; m < MEMORIES; m++) begin
      if (enable[m] !== 1'b0) memory_on[window][m]++;
      if (enable[m] !== 1'b0 && access[m] !== 1'b1) memory_idle_on[window][m]++;
    end
    if (cycle > WATCHDOG_CYCLES) begin
      $error("GATING FAIL watchdog after %0d cycles in window %s", cycle, window_name[window]);
      $finish;
    end
  end

  // STIMULUS
  // Inputs change at the falling edge. The through bus runs in every cycle.
  int unsigned rng_state = 32'h6d2b_79f5;

  function automatic int unsigned rand32();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 17;
    rng_state ^= rng_state << 5;
    return rng_state;
  endfunction

  always @(negedge clk) begin
    soft_in_valid <= rand32() % 2 == 0;
    soft_in_data <= {rand32(), rand32(), rand32(), rand32()};
  end

  // Each transfer starts and ends at a falling edge. A ready output changes only at rising edges, so the
  // value seen at the falling edge is the one that the next rising edge samples.
  task automatic send_word(logic [31:0] data, logic last);
    dec_tdata = data;
    dec_tlast = last;
    dec_tvalid = 1'b1;
    while (dec_tready !== 1'b1) @(negedge clk);
    @(negedge clk);
    dec_tvalid = 1'b0;
  endtask

  task automatic send_sample(logic [23:0] data, logic last);
    smp_tdata = data;
    smp_tlast = last;
    smp_tvalid = 1'b1;
    while (smp_tready !== 1'b1) @(negedge clk);
    @(negedge clk);
    smp_tvalid = 1'b0;
  endtask

  task automatic configure();
    send_word(32'h1000_0000, 1'b0);
    send_word({8'h00, 18'h0, STAGES, ACTIVE_CELLS}, 1'b0);
    send_word({8'h01, 24'd128}, 1'b0);
    send_word({8'h02, 24'd192}, 1'b0);
    for (int c = 0; c < 4; c++) begin
      if (!ACTIVE_CELLS[c]) continue;
      send_word({8'(8'h10 + 16 * c), 8'h00, 8'hB5, 8'h06}, 1'b0);
      for (int i = 0; i < 8; i++) send_word({8'(8'h11 + 16 * c + i), 8'h00, 16'(rand32())}, 1'b0);
      send_word({8'(8'h19 + 16 * c), 8'h00, 16'(rand32())}, 1'b0);
      send_word({8'(8'h1A + 16 * c), 8'h0C, 16'd700}, 1'b0);
      for (int i = 0; i < 4; i++) send_word({8'(8'h1B + 16 * c + i), 8'h00, 16'h3232}, 1'b0);
    end
    send_word({8'hFF, 24'h0}, 1'b1);
  endtask

  task automatic quiet(window_t w);
    repeat (SETTLE_CYCLES) @(negedge clk);
    window = w;
    repeat (QUIET_CYCLES) @(negedge clk);
    window = NONE;
  endtask

  // CHECK
  int faults = 0;

  function automatic void fault(string what);
    faults++;
    $error("GATING FAIL %s", what);
  endfunction

  function automatic void judge();
    longint edges;
    for (int w = 1; w < WINDOWS; w++) begin
      edges = 0;
      for (int k = 0; k < CLOCKS; k++) edges += clock_edges[w][k];
      $display("gating: %s window, %0d cycles, %0d unit clock edges", window_name[w], cycles[w], edges);
      for (int k = 0; k < CLOCKS; k++)
        if (clock_still(window_t'(w)) && clock_edges[w][k] != 0)
          fault($sformatf("%s: clock of %s ran on %0d edges", window_name[w], clock_name[k], clock_edges[w][k]));
      for (int m = 0; m < MEMORIES; m++) begin
        if (memory_off(window_t'(w), m) && memory_on[w][m] != 0)
          fault($sformatf("%s: A_MEN of %s high in %0d cycles", window_name[w], memory_name[m], memory_on[w][m]));
        if (memory_idle_on[w][m] != 0)
          fault($sformatf("%s: A_MEN of %s high without a read or write in %0d cycles", window_name[w],
                          memory_name[m], memory_idle_on[w][m]));
      end
    end

    // The probes must see the work of the slot.
    for (int k = 0; k < CLOCKS; k++)
      if (clock_edges[PROCESSING][k] == 0) fault($sformatf("processing: clock of %s never ran", clock_name[k]));
    for (int m = 0; m < MEMORIES; m++)
      if (!memory_off(PROCESSING, m) && m != 1 && memory_on[PROCESSING][m] == 0)
        fault($sformatf("processing: %s never enabled", memory_name[m]));
    if (memory_on[SAMPLES][0] == 0) fault("samples: u_slot0 never written");
    if (memory_on[DECISIONS][7] == 0) fault("decisions: u_decs never written");
    if (cycles[IDLE] < QUIET_CYCLES || cycles[BETWEEN] < QUIET_CYCLES || cycles[PROCESSING] == 0)
      fault("a window is shorter than planned");
  endfunction

  // RUN
  int tap_words = 0;

  initial begin
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);
    configure();
    quiet(IDLE);

    // A first short slot is dropped after reset, then one whole slot.
    for (int n = 0; n < 3; n++) send_sample(24'(rand32()), n == 2);
    window = SAMPLES;
    for (int n = 0; n < 864; n++) send_sample(24'(rand32()), n == 863);
    window = DECISIONS;
    send_word(32'h2000_0000, 1'b0);
    for (int n = 0; n < 44 * $countones(ACTIVE_CELLS); n++) begin
      if (n == 44 * $countones(ACTIVE_CELLS) - 1) window = PROCESSING;
      send_word(rand32(), n == 44 * $countones(ACTIVE_CELLS) - 1);
    end

    forever begin
      @(negedge clk);
      if (tap_tvalid === 1'b1 && tap_tready) begin
        tap_words++;
        if (tap_tlast === 1'b1) break;
      end
    end
    @(negedge clk);
    window = NONE;
    quiet(BETWEEN);

    judge();
    $display("gating: %0d tap words, %0d faults", tap_words, faults);
    if (tap_words != 1 + 16 * $countones(ACTIVE_CELLS)) fault($sformatf("tap packet of %0d words", tap_words));
    if (faults == 0) $display("GATING PASS");
    else $error("GATING FAIL: %0d faults", faults);
    $finish;
  end

endmodule
