// Directed testbench of the two-cycle read path, played from the vectors in tests/cases/readpath.
module kp_readpath_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // SIZES AND LIMITS
  localparam int STEP_MAX = 64;
  localparam int SMP_MAX = 16384;
  localparam int DEC_MAX = 4096;
  localparam int TAP_MAX = 2048;
  localparam int CONV_MAX = 2048;
  localparam int QUEUE = 4;
  localparam int LANES = kp_pkg::NUM_LANES;
  localparam int TAPS = 16;
  localparam int CHIPS = 864;
  localparam longint SLACK = 8;             // cycles between the end of a slot's last phase and its tap header
  localparam int QUIET = 2000;
  localparam int SHOWN_FAILS = 30;
  localparam logic [63:0] EMPTY = '1;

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
  real period_ns = 7.142;
  real high_ns;
  real low_ns;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 7.142;
    low_ns = $floor(period_ns * 500.0) / 1000.0;
    high_ns = period_ns - low_ns;
    forever begin
      #(low_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  end

  // RUN STATE
  string test_name = "";
  int unsigned rng_state = 32'h2545_F491;
  longint cycle = 0;
  longint watchdog_cycles = 1_000_000;
  int fail_count = 0;

  function automatic int unsigned rand32();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 17;
    rng_state ^= rng_state << 5;
    return rng_state;
  endfunction

  function automatic bit chance(int percent);
    return (rand32() % 100) < percent;
  endfunction

  function automatic void fail(string what);
    fail_count++;
    if (fail_count <= SHOWN_FAILS) $display("READPATH FAIL cycle %0d test %s: %s", cycle, test_name, what);
    else if (fail_count == SHOWN_FAILS + 1) $display("READPATH FAIL test %s: further failures not shown", test_name);
  endfunction

  // STIMULUS STATE
  bit play_on = 1'b0;
  int sample_step = 0;
  int sample_word = 0;
  int dec_step = 0;
  int dec_word_index = 0;
  longint dec_ready_at = -1;
  int smp_gap_pct = 0;                      // gaps in the sample stream
  int dec_gap_pct = 0;
  int dec_delay = 0;                        // cycles before a decision group, at most
  int tap_stall_pct = 0;                    // tap_tready low while the tap stream runs
  int tap_mode = 0;                         // 0 always ready, 1 held from each header until the next last stage waits
  int hold_extra = 0;
  longint hold_until = -1;

  // VECTORS
  logic [63:0] step_mem [0:STEP_MAX];
  logic [63:0] smp_mem [0:SMP_MAX];
  logic [63:0] dec_mem [0:DEC_MAX];
  logic [63:0] tap_mem [0:TAP_MAX];
  logic [63:0] conv_mem [0:CONV_MAX];
  int step_kind [0:STEP_MAX-1];
  int step_len [0:STEP_MAX-1];
  int step_base [0:STEP_MAX-1];
  bit step_done [0:STEP_MAX-1];
  int n_steps = 0;
  int n_tap = 0;
  int n_conv_words = 0;
  string case_name = "";

  logic [63:0] file_mem [0:SMP_MAX];

  function automatic int read_vectors(string path, int limit);
    int count;
    for (int i = 0; i <= SMP_MAX; i++) file_mem[i] = EMPTY;
    $readmemh(path, file_mem);
    if (file_mem[0] === EMPTY || $isunknown(file_mem[0]) || file_mem[0] > 64'(limit)) begin
      fail($sformatf("vector file %s is missing or has a bad count line", path));
      return -1;
    end
    count = int'(file_mem[0]);
    for (int i = 1; i <= count; i++) begin
      if (file_mem[i] === EMPTY || $isunknown(file_mem[i])) begin
        fail($sformatf("vector file %s holds fewer than its %0d lines", path, count));
        return -1;
      end
    end
    if (file_mem[count + 1] !== EMPTY) begin
      fail($sformatf("vector file %s holds more than its %0d lines", path, count));
      return -1;
    end
    return count;
  endfunction

  function automatic int load_file(string path, int limit, int which);
    int count;
    count = read_vectors(path, limit);
    for (int i = 0; i <= limit; i++) begin
      case (which)
        0: step_mem[i] = file_mem[i];
        1: smp_mem[i] = file_mem[i];
        2: dec_mem[i] = file_mem[i];
        3: tap_mem[i] = file_mem[i];
        default: conv_mem[i] = file_mem[i];
      endcase
    end
    return count;
  endfunction

  function automatic bit load_case(string name);
    string base;
    int n_smp;
    int n_dec;
    int smp_at;
    int dec_at;
    base = {"tests/cases/readpath/", name, "/"};
    case_name = name;
    n_steps = load_file({base, "steps.hex"}, STEP_MAX, 0);
    n_smp = load_file({base, "smp.hex"}, SMP_MAX, 1);
    n_dec = load_file({base, "dec.hex"}, DEC_MAX, 2);
    n_tap = load_file({base, "tap.hex"}, TAP_MAX, 3);
    n_conv_words = load_file({base, "conv.hex"}, CONV_MAX, 4);
    if (n_steps < 0 || n_smp < 0 || n_dec < 0 || n_tap < 0 || n_conv_words < 0) return 0;
    smp_at = 1;
    dec_at = 1;
    for (int i = 0; i < n_steps; i++) begin
      step_kind[i] = int'(step_mem[i + 1][31]);
      step_len[i] = int'(step_mem[i + 1][23:0]);
      step_base[i] = step_kind[i] == 1 ? dec_at : smp_at;
      step_done[i] = 1'b0;
      if (step_kind[i] == 1) dec_at += step_len[i];
      else smp_at += step_len[i];
    end
    if (smp_at != n_smp + 1 || dec_at != n_dec + 1 || n_conv_words % TAPS != 0) begin
      fail($sformatf("case %s: the steps cover %0d samples and %0d decision words, the files hold %0d and %0d",
                     name, smp_at - 1, dec_at - 1, n_smp, n_dec));
      return 0;
    end
    return 1;
  endfunction

  // CHECK COUNTS
  // A test names the counts that must be nonzero at its end, so that a check which never ran fails it.
  int n_tap_words = 0;
  int n_headers = 0;
  int n_started = 0;
  int n_unpaired = 0;
  int n_long_samples = 0;
  int n_ready_checked = 0;
  int n_conv_items = 0;
  int n_conv_phases = 0;
  int n_conv_loads = 0;
  int n_captures = 0;
  int n_releases = 0;
  int n_tap_stalls = 0;
  int n_smp_waits = 0;
  int n_smp_gaps = 0;
  int n_dec_waits = 0;
  int n_stage_waits = 0;

  // RESET MODEL
  // The internal reset releases at the second edge that samples rst_n high.
  bit sync1 = 1'b0;
  bit sync2 = 1'b0;
  bit in_reset = 1'b1;

  // HANDSHAKES AT THE LAST EDGE
  bit smp_moved = 1'b0;
  bit dec_moved = 1'b0;

  // PORT MODEL OF THE WRITER AND THE PARSER
  bit writer_discard = 1'b1;
  int writer_count = 0;
  int held = 0;                             // complete slots in the buffers, waiting or in processing
  int waiting = 0;                          // complete slots without decisions
  int started = 0;                          // slots started whose header has not shown
  logic [3:0] started_mask [0:QUEUE-1];
  logic [1:0] started_stages [0:QUEUE-1];
  logic [15:0] started_number [0:QUEUE-1];
  logic [3:0] cfg_mask = '0;
  logic [1:0] cfg_stages = 2'd1;
  logic [15:0] slot_number = '0;
  bit parse_open = 1'b0;
  logic [3:0] parse_type = '0;
  int parse_length = 0;
  int parse_cells = 0;
  bit parse_paired = 1'b0;
  longint lock_from = -1;                   // first cycle in which dec_tready must be low
  longint header_cycle = -1;
  longint full_since = -1;                  // both buffers held since this cycle
  longint rise_cycle = -1;                  // smp_tready rose while both buffers were held
  bit long_run = 1'b0;

  // TAP STREAM STATE
  int exp_index = 0;
  bit packet_open = 1'b0;
  int packet_left = 0;
  bit tap_stalled = 1'b0;
  logic [32:0] tap_held = '0;

  function automatic void start_slot();
    if (started >= QUEUE || waiting == 0) begin
      fail("port model: a slot starts with none waiting");
      return;
    end
    started_mask[started] = cfg_mask;
    started_stages[started] = cfg_stages;
    started_number[started] = slot_number;
    started++;
    waiting--;
    slot_number++;
    n_started++;
    lock_from = cycle + 1;
  endfunction

  function automatic void dec_word(logic [31:0] data, logic last);
    if (!parse_open) begin
      parse_type = data[31:28];
      parse_length = 0;
      parse_paired = waiting > 0;
      parse_cells = $countones(cfg_mask);
    end else if (parse_type == 4'h1 && data[31:24] == 8'h00) begin
      cfg_mask = data[3:0];
      cfg_stages = data[5:4] == 2'b00 ? 2'd1 : data[5:4];
    end
    parse_length++;
    parse_open = !last;
    if (!last || parse_type != 4'h2) return;
    if (!parse_paired) n_unpaired++;
    else if (parse_length == 1 + 44 * parse_cells) start_slot();
  endfunction

  function automatic void smp_word(logic last);
    if (long_run) n_long_samples++;
    if (writer_discard) begin
      if (last) begin
        writer_discard = 1'b0;
        writer_count = 0;
      end
      return;
    end
    writer_count++;
    if (last && writer_count == CHIPS) begin
      if (held >= 2) fail("port model: a sample moved with both slot buffers holding complete slots");
      held++;
      waiting++;
      if (held == 2) full_since = cycle + 1;
    end
    if (last) writer_count = 0;
    else if (writer_count == CHIPS) begin
      writer_discard = 1'b1;
      writer_count = 0;
    end
  endfunction

  // A slot leaves the buffers at the end of its last phase, which the ports show as its tap header.
  function automatic void header_event(logic [31:0] header);
    n_headers++;
    header_cycle = cycle;
    if (started == 0) begin
      fail($sformatf("tap header %h with no slot started", header));
      return;
    end
    if (header[31:28] != 4'hA || header[27:24] != started_mask[0] || header[21:20] != started_stages[0]
        || header[15:0] != started_number[0])
      fail($sformatf("tap header %h: expected mask %h, %0d stages, slot %0d", header, started_mask[0],
                     started_stages[0], started_number[0]));
    for (int i = 1; i < started; i++) begin
      started_mask[i - 1] = started_mask[i];
      started_stages[i - 1] = started_stages[i];
      started_number[i - 1] = started_number[i];
    end
    started--;
    if (held == 2 && rise_cycle >= 0 && cycle - rise_cycle > SLACK)
      fail($sformatf("smp_tready rose %0d cycles before the tap header of the slot that freed its buffer",
                     cycle - rise_cycle));
    held--;
    full_since = -1;
  endfunction

  // Judged on the values that an edge samples, after the words that moved at it. A wrong ready is
  // reported once until it is right again.
  bit smp_reported = 1'b0;
  bit dec_reported = 1'b0;

  function automatic void check_ready_rules();
    bit smp_wrong;
    bit dec_wrong;
    n_ready_checked++;
    smp_wrong = 1'b0;
    if (held >= 2 && full_since >= 0 && cycle >= full_since) begin
      if (smp_tready === 1'b1 && rise_cycle < 0) rise_cycle = cycle;
      if (rise_cycle >= 0 && smp_tready !== 1'b1) begin
        smp_wrong = 1'b1;
        if (!smp_reported) fail("smp_tready fell again before the buffer that it was freed for was filled");
      end
    end else if (held < 2 && smp_tready !== 1'b1 && (header_cycle < 0 || cycle - header_cycle > SLACK)) begin
      smp_wrong = 1'b1;
      if (!smp_reported) fail($sformatf("smp_tready %b with a slot buffer free", smp_tready));
    end
    if (held < 2) rise_cycle = -1;
    smp_reported = smp_wrong;

    dec_wrong = 1'b0;
    if (started > 0 && lock_from >= 0 && cycle >= lock_from && dec_tready !== 1'b0) begin
      dec_wrong = 1'b1;
      if (!dec_reported) fail("dec_tready high inside the lock of a slot with no tap header yet");
    end
    if (started == 0 && dec_tready !== 1'b1 && (header_cycle < 0 || cycle - header_cycle > SLACK)) begin
      dec_wrong = 1'b1;
      if (!dec_reported) fail($sformatf("dec_tready %b outside the lock", dec_tready));
    end
    dec_reported = dec_wrong;
  endfunction

  function automatic void tap_word(logic [31:0] data, logic last);
    logic [32:0] expected;
    if (!packet_open) begin
      packet_left = 16 * $countones(data[27:24]);
      packet_open = packet_left > 0;
    end else begin
      packet_left--;
      packet_open = packet_left > 0;
    end
    if (exp_index >= n_tap) begin
      if (exp_index == n_tap)
        fail($sformatf("case %s: tap word %h beyond the %0d expected", case_name, {last, data}, n_tap));
      exp_index++;
      return;
    end
    expected = tap_mem[exp_index + 1][32:0];
    if ({last, data} !== expected)
      fail($sformatf("case %s tap word %0d: expected %h, seen %h", case_name, exp_index, expected, {last, data}));
    else n_tap_words++;
    exp_index++;
  endfunction

  // CONVOLUTION TAPS
  // Each convolution item is checked in the cycle in which its lanes load their operands, against the
  // model's taps for that phase, which catches a tap-file load that overwrites a tap the lanes still need.
  int conv_phase = -1;
  int conv_phase_items = 0;
  bit conv_phase_wrong = 1'b0;              // one wrong operand is reported for each phase
  int n_conv_wrong = 0;
  longint conv_last_item = -1;              // load edge of the last convolution item
  bit corr_since = 1'b1;                    // a correlation item came after the last convolution item
  bit watch_tap0 = 1'b0;
  logic [23:0] tap0_before = '0;
  longint tap0_change = -1;
  longint tap0_gap_min = -1;
  longint tap0_gap_max = -1;

  // The edges from the previous cell's last item until the lanes first see the next cell's tap 0.
  function automatic void time_tap_load(longint previous_last);
    longint gap;
    if (tap0_change < 0) return;
    gap = tap0_change - previous_last;
    n_conv_loads++;
    if (tap0_gap_min < 0 || gap < tap0_gap_min) tap0_gap_min = gap;
    if (gap > tap0_gap_max) tap0_gap_max = gap;
    tap0_change = -1;
  endfunction

  function automatic void check_convolution();
    int tap;
    logic [23:0] seen;
    logic [31:0] expected;
    if (watch_tap0 && dut.taps[23:0] !== tap0_before) begin
      watch_tap0 = 1'b0;
      tap0_change = cycle;
    end
    if (dut.load === 1'b1 && !corr_since && conv_phase >= 0 && (conv_phase + 1) * TAPS < n_conv_words) begin
      tap0_before = conv_mem[conv_phase * TAPS + 1][23:0];
      watch_tap0 = tap0_before != conv_mem[(conv_phase + 1) * TAPS + 1][23:0];
      tap0_change = -1;
    end
    if (dut.lane_issue[0] !== 1'b1) return;
    if (dut.lane_correlate === 1'b1) begin
      corr_since = 1'b1;
      watch_tap0 = 1'b0;
      tap0_change = -1;
      return;
    end
    if (dut.event_start === 1'b1 && dut.lane_first === 1'b1) begin
      if (!corr_since && conv_phase >= 0) time_tap_load(conv_last_item);
      conv_phase++;
      conv_phase_items = 0;
      conv_phase_wrong = 1'b0;
      n_conv_phases++;
      if (conv_phase * TAPS >= n_conv_words) begin
        fail($sformatf("convolution phase %0d beyond the %0d that the model runs", conv_phase, n_conv_words / TAPS));
        return;
      end
      if (conv_mem[conv_phase * TAPS + 1][31:30] != 2'(dut.event_cell))
        fail($sformatf("convolution phase %0d: cell %0d, the model convolves cell %0d", conv_phase, dut.event_cell,
                       conv_mem[conv_phase * TAPS + 1][31:30]));
    end
    corr_since = 1'b0;
    if (conv_phase < 0 || conv_phase * TAPS >= n_conv_words) return;
    conv_phase_items++;
    conv_last_item = cycle;
    for (int l = 0; l < LANES; l++) begin
      if (dut.lane_issue[l] !== 1'b1) continue;
      tap = int'(dut.lane_select) * LANES + l;
      if (tap >= TAPS) continue;
      seen = dut.taps[tap * 24 +: 24];
      expected = conv_mem[conv_phase * TAPS + tap + 1][31:0];
      n_conv_items++;
      if (seen !== expected[23:0]) begin
        n_conv_wrong++;
        if (!conv_phase_wrong)
          fail($sformatf("convolution phase %0d (cell %0d), item %0d: lane %0d takes tap %0d as %h, the model's is %h",
                         conv_phase, expected[31:30], conv_phase_items - 1, l, tap, seen, expected[23:0]));
        conv_phase_wrong = 1'b1;
      end
    end
  endfunction

  // CAPTURES AND READS
  // The macro model leaves its output unknown until the edge after a read, and after an access at that
  // edge, so a capture register that holds an unknown word was loaded too early or after a cut read.
  logic [5:0] read_now;
  logic [5:0] read_before = '0;
  logic [5:0] read_before2 = '0;
  logic [5:0] access_now;
  logic [5:0] load_before = '0;
  longint last_slot_read [0:1];
  longint last_slot_write [0:1];
  bit release_open = 1'b0;
  int release_buffer = 0;
  longint release_read = -1;
  longint release_rise = -1;

  function automatic void check_captures();
    logic [5:0] load_now;
    read_now = {dut.replica_enable & dut.replica_read, dut.slot_enable & dut.slot_read};
    access_now = {dut.replica_enable, dut.slot_enable};
    load_now = {dut.u_repsum.load_replica, dut.u_repsum.load_slot1, dut.u_repsum.load_slot0};

    for (int m = 0; m < 6; m++) begin
      if (read_before[m] && access_now[m] === 1'b1)
        fail($sformatf("macro %0d accessed at the edge after a read", m));
      if (load_now[m] === 1'b1 && read_before2[m] !== 1'b1)
        fail($sformatf("capture of macro %0d loads without a read two edges before", m));
    end

    if (load_before[0] && $isunknown(dut.u_repsum.capture_slot0))
      fail("capture_slot0 took an unsettled word of u_slot0");
    if (load_before[1] && $isunknown(dut.u_repsum.capture_slot1))
      fail("capture_slot1 took an unsettled word of u_slot1");
    for (int c = 0; c < 4; c++) begin
      if (load_before[2 + c] && $isunknown(dut.u_repsum.capture_replica[c]))
        fail($sformatf("capture_replica[%0d] took an unsettled word of u_rep%0d", c, c));
    end
    for (int m = 0; m < 6; m++) if (load_before[m]) n_captures++;

    for (int b = 0; b < 2; b++) begin
      if (read_now[b] === 1'b1) last_slot_read[b] = cycle;
      if (dut.slot_enable[b] === 1'b1 && read_now[b] !== 1'b1) last_slot_write[b] = cycle;
    end

    read_before2 = read_before;
    read_before = read_now;
    load_before = load_now;
  endfunction

  // BACK-PRESSURE
  // Stalled handshakes on each stream, counted while a slot is processed.
  function automatic void count_stalls();
    if (dut.processing !== 1'b1) return;
    if (tap_tvalid === 1'b1 && !tap_tready) n_tap_stalls++;
    if (smp_tvalid && smp_tready === 1'b0) n_smp_waits++;
    if (!smp_tvalid && !writer_discard && sample_step < n_steps) n_smp_gaps++;
    if (dec_tvalid && dec_tready === 1'b0) n_dec_waits++;
  endfunction

  // RELEASE OF A SLOT BUFFER
  // With both buffers held and a sample waiting, the buffer that processing frees must take that sample
  // in the cycle after the sequencer frees it, and no write may reach it before its last read is captured.
  longint freed_at = -1;

  function automatic void watch_release(bit full_before);
    if (full_before && !release_open && smp_tvalid && smp_tready === 1'b1) begin
      release_open = 1'b1;
      release_buffer = dut.processing_buf;
      release_read = last_slot_read[release_buffer];
      release_rise = cycle;
      if (cycle - freed_at != 1)
        fail($sformatf("smp_tready rose %0d cycles after the sequencer freed slot buffer %0d, not 1", cycle - freed_at,
                       release_buffer));
    end
    if (dut.slot_free === 1'b1) freed_at = cycle;
    if (release_open && last_slot_write[release_buffer] > release_read) begin
      release_open = 1'b0;
      n_releases++;
      $display("release of slot buffer %0d: last read at cycle %0d, ", release_buffer, release_read,
               "buffer free and first sample %0d cycles later, ", release_rise - release_read,
               "tap header %0d, first write %0d", header_cycle - release_read,
               last_slot_write[release_buffer] - release_read);
      if (last_slot_write[release_buffer] - release_read < 2)
        fail($sformatf("slot buffer %0d written %0d cycle after its last read", release_buffer,
                       last_slot_write[release_buffer] - release_read));
    end
  endfunction

  // MONITOR
  // Everything is judged at the rising edge, on the values that the edge samples; inputs change at the falling edge.
  always @(posedge clk) begin : monitor
    bit reset_before;
    bit full_before;
    bit smp_move;
    bit dec_move;
    bit tap_move;
    cycle++;
    reset_before = in_reset;
    sync2 = sync1;
    sync1 = rst_n === 1'b1;
    in_reset = !sync2;
    full_before = held >= 2;

    smp_move = smp_tvalid && smp_tready === 1'b1;
    dec_move = dec_tvalid && dec_tready === 1'b1;
    tap_move = tap_tvalid === 1'b1 && tap_tready;

    if (!reset_before) begin
      if ($isunknown({smp_tready, dec_tready, tap_tvalid}))
        fail($sformatf("unknown handshake output: smp_tready %b dec_tready %b tap_tvalid %b", smp_tready, dec_tready,
                       tap_tvalid));
      if (tap_stalled && (tap_tvalid !== 1'b1 || {tap_tlast, tap_tdata} !== tap_held))
        fail($sformatf("tap word changed while stalled: %h to %b %h", tap_held, tap_tvalid, {tap_tlast, tap_tdata}));
      if (tap_tvalid === 1'b1 && !packet_open && !tap_stalled) header_event(tap_tdata);
      check_ready_rules();
      check_convolution();
      count_stalls();
      check_captures();
      watch_release(full_before);
      if (dut.u_seq.state == 4'd6 && dut.u_seq.next == 2'd1 && dut.u_seq.last_stage && dut.tap_busy
          && dut.u_seq.pipeline_empty && !dut.norm_busy)
        n_stage_waits++;
      if (tap_move) tap_word(tap_tdata, tap_tlast);
      if (dec_move) dec_word(dec_tdata, dec_tlast);
      if (smp_move) smp_word(smp_tlast);
      tap_stalled = tap_tvalid === 1'b1 && !tap_tready;
      tap_held = {tap_tlast, tap_tdata};
    end

    smp_moved = smp_move;
    dec_moved = dec_move;

    if (cycle >= watchdog_cycles) begin
      fail($sformatf("watchdog after %0d cycles", cycle));
      finish_run();
    end
  end

  // DRIVERS
  function automatic int next_step(int from, int kind);
    for (int i = from; i < n_steps; i++) if (step_kind[i] == kind) return i;
    return n_steps;
  endfunction

  function automatic bit steps_done_before(int step, int kind);
    for (int i = 0; i < step; i++) if (step_kind[i] == kind && !step_done[i]) return 0;
    return 1;
  endfunction

  function automatic void drive_samples();
    logic [63:0] word;
    if (smp_tvalid && smp_moved) begin
      smp_tvalid = 1'b0;
      sample_word++;
      if (sample_word >= step_len[sample_step]) begin
        step_done[sample_step] = 1'b1;
        sample_step = next_step(sample_step + 1, 0);
        sample_word = 0;
      end
    end
    long_run = sample_step < n_steps && step_len[sample_step] == 2 * CHIPS;
    if (smp_tvalid || !play_on || sample_step >= n_steps) return;
    if (sample_word == step_len[sample_step] - 1 && !steps_done_before(sample_step, 1)) return;
    if (chance(smp_gap_pct)) return;
    word = smp_mem[step_base[sample_step] + sample_word];
    smp_tdata = word[23:0];
    smp_tlast = word[24];
    smp_tvalid = 1'b1;
  endfunction

  function automatic void drive_decisions();
    logic [63:0] word;
    if (dec_tvalid && dec_moved) begin
      dec_tvalid = 1'b0;
      dec_word_index++;
      if (dec_word_index >= step_len[dec_step]) begin
        step_done[dec_step] = 1'b1;
        dec_step = next_step(dec_step + 1, 1);
        dec_word_index = 0;
        dec_ready_at = -1;
      end
    end
    if (dec_tvalid || !play_on || dec_step >= n_steps) return;
    if (dec_word_index == 0) begin
      if (!steps_done_before(dec_step, 0)) return;
      if (dec_ready_at < 0) dec_ready_at = cycle + (dec_delay > 0 ? longint'(rand32() % dec_delay) : 0);
      if (cycle < dec_ready_at) return;
    end
    if (chance(dec_gap_pct)) return;
    word = dec_mem[step_base[dec_step] + dec_word_index];
    dec_tdata = word[31:0];
    dec_tlast = word[32];
    dec_tvalid = 1'b1;
  endfunction

  // Mode 1 holds each tap header until the next slot's last stage has waited for it a while, or until no
  // further slot can start, and then takes the packet.
  bit releasing = 1'b0;
  bit packet_seen = 1'b0;

  function automatic void drive_taps();
    bit stall;
    stall = chance(tap_stall_pct);
    if (tap_mode != 1) begin
      tap_tready = !stall;
      return;
    end
    if (releasing && packet_open) packet_seen = 1'b1;
    if (releasing && packet_seen && !packet_open) begin
      releasing = 1'b0;
      packet_seen = 1'b0;
    end
    if (!releasing && tap_tvalid === 1'b1) begin
      if (hold_until < 0 && dut.u_seq.state == 4'd6 && dut.u_seq.next == 2'd1 && dut.u_seq.last_stage
          && dut.tap_busy)
        hold_until = cycle + 1 + (hold_extra > 0 ? longint'(rand32() % hold_extra) : 0);
      if (hold_until < 0 && dec_step >= n_steps && started == 0) hold_until = cycle + 200;
      if (hold_until >= 0 && cycle >= hold_until) begin
        releasing = 1'b1;
        hold_until = -1;
      end
    end
    tap_tready = releasing && !stall;
  endfunction

  function automatic void drive();
    soft_in_valid = chance(50);
    soft_in_data = {rand32(), rand32(), rand32(), rand32()};
    drive_samples();
    drive_decisions();
    drive_taps();
  endfunction

  task automatic tick();
    @(negedge clk);
    drive();
  endtask

  function automatic bit players_done();
    return sample_step >= n_steps && dec_step >= n_steps && !smp_tvalid && !dec_tvalid;
  endfunction

  // RUN STEPS
  task automatic power_up();
    rst_n = 1'b0;
    repeat (4) tick();
    rst_n = 1'b1;
    repeat (3) tick();
  endtask

  task automatic play_case(string name);
    int waited;
    if (!load_case(name)) finish_run();
    sample_step = next_step(0, 0);
    sample_word = 0;
    dec_step = next_step(0, 1);
    dec_word_index = 0;
    dec_ready_at = -1;
    exp_index = 0;
    play_on = 1'b1;
    waited = 0;
    while (!players_done() || exp_index < n_tap) begin
      tick();
      if (++waited > 600_000) begin
        fail($sformatf("case %s: %0d of %0d tap words after %0d cycles, sample step %0d and decision step %0d of %0d",
                       case_name, exp_index, n_tap, waited, sample_step, dec_step, n_steps));
        finish_run();
      end
    end
    tap_mode = 0;
    repeat (QUIET) tick();
    if (started != 0) fail($sformatf("case %s: %0d slots without their tap packet", case_name, started));
    if (conv_phase + 1 != n_conv_words / TAPS)
      fail($sformatf("case %s: %0d convolution phases ran, the model runs %0d", case_name, conv_phase + 1,
                     n_conv_words / TAPS));
    $display("case %s: %0d of %0d tap words, %0d slots, %0d cycles", case_name, n_tap_words, n_tap, n_started, cycle);
  endtask

  // END OF A RUN
  function automatic void require(string what, int count);
    if (count <= 0) fail($sformatf("no %s: the check never ran", what));
  endfunction

  task automatic finish_run();
    $display("checked: %0d tap words, %0d headers, %0d ready cycles, %0d captures, ", n_tap_words, n_headers,
             n_ready_checked, n_captures, "%0d convolution operands in %0d phases (%0d wrong)", n_conv_items,
             n_conv_phases, n_conv_wrong);
    $display("stalls while processing: tap stream %0d, sample waits %0d, sample gaps %0d, ", n_tap_stalls, n_smp_waits,
             n_smp_gaps, "decision waits %0d; last stage waiting for the tap stream %0d cycles", n_dec_waits,
             n_stage_waits);
    $display("tap file: %0d convolutions, %0d words written, %0d inside a convolution; fewest edges from a load's ",
             dut.u_tapfile_check.phases, dut.u_tapfile_check.writes, dut.u_tapfile_check.violations,
             "last write to its first item %0d, from a last item to the next load's first write %0d",
             dut.u_tapfile_check.before_first_min, dut.u_tapfile_check.after_last_min);
    if (n_conv_loads > 0)
      $display("tap-file loads between convolutions: %0d, ", n_conv_loads,
               "next cell's tap 0 first seen %0d to %0d edges after the last item", tap0_gap_min, tap0_gap_max);
    require("tap word", n_tap_words);
    require("capture", n_captures);
    require("convolution operand", n_conv_items);
    require("ready check", n_ready_checked);
    require("convolution judged by the tap-file check", int'(dut.u_tapfile_check.phases));
    require("tap-file write", int'(dut.u_tapfile_check.writes));
    if (dut.u_tapfile_check.violations > 0)
      fail($sformatf("tap file written at %0d edges while convolution items still took their taps",
                     dut.u_tapfile_check.violations));
    if (fail_count == 0) begin
      $display("READPATH PASS test %s", test_name);
      $finish;
    end
    $display("READPATH FAIL test %s: %0d failures", test_name, fail_count);
    $fatal(1, "test %s failed", test_name);
  endtask

  // TESTS
  initial begin
    for (int b = 0; b < 2; b++) begin
      last_slot_read[b] = -1;
      last_slot_write[b] = -1;
    end
    if (!$value$plusargs("test=%s", test_name)) test_name = "";
    // A broken copy runs without the RTL's own assertions, so that only the bench and its bound check judge it.
    if ($test$plusargs("bench_checks_only")) begin
      $assertoff(0, dut);
      $asserton(0, dut.u_tapfile_check);
    end
    $display("test %s, period %0.3f ns", test_name, period_ns);
    power_up();
    case (test_name)
      "release": begin
        play_case("release");
        if (n_releases < 4) fail($sformatf("%0d slot buffers freed with a sample waiting, 4 expected", n_releases));
      end
      "tapload": begin
        play_case("tapload");
        if (n_conv_loads < 30)
          fail($sformatf("%0d tap-file loads between convolutions timed, 30 expected", n_conv_loads));
        if (tap0_gap_min < 1) fail("the next cell's tap 0 reached the lanes with the previous cell's last item");
      end
      "backpressure": begin
        watchdog_cycles = 2_000_000;
        dec_delay = 3000;
        dec_gap_pct = 10;
        smp_gap_pct = 80;
        tap_stall_pct = 50;
        tap_mode = 1;
        hold_extra = 400;
        play_case("backpressure");
        require("tap stall while processing", n_tap_stalls);
        require("sample wait while processing", n_smp_waits);
        require("sample gap while processing", n_smp_gaps);
        require("decision wait under the lock", n_dec_waits);
        require("last stage waiting for the tap stream", n_stage_waits);
      end
      "longslot": begin
        play_case("longslot");
        if (n_long_samples != 2 * 2 * CHIPS)
          fail($sformatf("%0d samples of long slots moved, %0d expected", n_long_samples, 2 * 2 * CHIPS));
        if (n_unpaired != 2) fail($sformatf("%0d unpaired decision packets, 2 expected", n_unpaired));
      end
      default: fail($sformatf("no test named '%s'", test_name));
    endcase
    finish_run();
  end

endmodule
