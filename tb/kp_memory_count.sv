// Edges of each memory clock over the power window, counted by the enables that each edge samples.
module kp_memory_edges (
    input logic       clock,
    input logic [2:0] enables      // A_MEN, A_WEN, A_REN
);
  timeunit 1ns;
  timeprecision 1ps;

  longint from_ps = -1;
  longint to_ps = -1;
  longint rises [8];
  longint falls [8];
  longint unknown;

  // The enables change in the same time step as the clock that loads them, so an edge takes the value
  // that they held before its time step, as a waveform shows it.
  logic [2:0] earlier;
  logic [2:0] latest;
  longint changed_ps = -1;

  initial begin
    foreach (rises[state]) begin
      rises[state] = 0;
      falls[state] = 0;
    end
    unknown = 0;
    latest = enables;
    earlier = enables;
  end

  always @(enables) begin
    if (longint'($realtime * 1000) != changed_ps) earlier = latest;
    latest = enables;
    changed_ps = longint'($realtime * 1000);
  end

  function automatic logic [2:0] sampled();
    return (changed_ps == longint'($realtime * 1000)) ? earlier : latest;
  endfunction

  function automatic bit inside_window();
    longint at_ps;
    at_ps = longint'($realtime * 1000);
    return from_ps >= 0 && at_ps >= from_ps && at_ps < to_ps;
  endfunction

  always @(posedge clock) begin
    if (inside_window()) begin
      if ($isunknown(sampled())) unknown++;
      else rises[sampled()]++;
    end
  end

  always @(negedge clock) begin
    if (inside_window()) begin
      if ($isunknown(sampled())) unknown++;
      else falls[sampled()]++;
    end
  end

  function automatic string counts(string name);
    string line;
    line = $sformatf("MEMORY %s unknown %0d rise", name, unknown);
    foreach (rises[state]) line = {line, $sformatf(" %0d", rises[state])};
    line = {line, " fall"};
    foreach (falls[state]) line = {line, $sformatf(" %0d", falls[state])};
    return line;
  endfunction
endmodule

module kp_memory_count;
  timeunit 1ns;
  timeprecision 1ps;

  longint from_ps;
  longint to_ps;

  // MEMORY PINS
  // The names are the routed netlist's, so this counts only in a gate-level run.
  kp_memory_edges u_slot0 (
      .clock(kingpost_tb.dut.\u_slot0.u_mem .A_CLK),
      .enables({kingpost_tb.dut.\u_slot0.u_mem .A_MEN, kingpost_tb.dut.\u_slot0.u_mem .A_WEN,
                kingpost_tb.dut.\u_slot0.u_mem .A_REN}));
  kp_memory_edges u_slot1 (
      .clock(kingpost_tb.dut.\u_slot1.u_mem .A_CLK),
      .enables({kingpost_tb.dut.\u_slot1.u_mem .A_MEN, kingpost_tb.dut.\u_slot1.u_mem .A_WEN,
                kingpost_tb.dut.\u_slot1.u_mem .A_REN}));
  kp_memory_edges u_rep0 (
      .clock(kingpost_tb.dut.\u_rep0.u_mem .A_CLK),
      .enables({kingpost_tb.dut.\u_rep0.u_mem .A_MEN, kingpost_tb.dut.\u_rep0.u_mem .A_WEN,
                kingpost_tb.dut.\u_rep0.u_mem .A_REN}));
  kp_memory_edges u_rep1 (
      .clock(kingpost_tb.dut.\u_rep1.u_mem .A_CLK),
      .enables({kingpost_tb.dut.\u_rep1.u_mem .A_MEN, kingpost_tb.dut.\u_rep1.u_mem .A_WEN,
                kingpost_tb.dut.\u_rep1.u_mem .A_REN}));
  kp_memory_edges u_rep2 (
      .clock(kingpost_tb.dut.\u_rep2.u_mem .A_CLK),
      .enables({kingpost_tb.dut.\u_rep2.u_mem .A_MEN, kingpost_tb.dut.\u_rep2.u_mem .A_WEN,
                kingpost_tb.dut.\u_rep2.u_mem .A_REN}));
  kp_memory_edges u_rep3 (
      .clock(kingpost_tb.dut.\u_rep3.u_mem .A_CLK),
      .enables({kingpost_tb.dut.\u_rep3.u_mem .A_MEN, kingpost_tb.dut.\u_rep3.u_mem .A_WEN,
                kingpost_tb.dut.\u_rep3.u_mem .A_REN}));
  kp_memory_edges u_taps (
      .clock(kingpost_tb.dut.\u_taps.u_mem .A_CLK),
      .enables({kingpost_tb.dut.\u_taps.u_mem .A_MEN, kingpost_tb.dut.\u_taps.u_mem .A_WEN,
                kingpost_tb.dut.\u_taps.u_mem .A_REN}));
  kp_memory_edges u_decs (
      .clock(kingpost_tb.dut.\u_decs.u_mem .A_CLK),
      .enables({kingpost_tb.dut.\u_decs.u_mem .A_MEN, kingpost_tb.dut.\u_decs.u_mem .A_WEN,
                kingpost_tb.dut.\u_decs.u_mem .A_REN}));

  // WINDOW
  // Without the window the run goes on uncounted, as the charge runs take this file list too.
  initial begin
    if ($value$plusargs("memory_from_ps=%d", from_ps) && $value$plusargs("memory_to_ps=%d", to_ps)) begin
      if (from_ps < 0 || to_ps <= from_ps) begin
        $display("MEMORY FAIL window %0d to %0d ps out of order", from_ps, to_ps);
        $finish;
      end
      {u_slot0.from_ps, u_slot1.from_ps, u_rep0.from_ps, u_rep1.from_ps} = {4{from_ps}};
      {u_rep2.from_ps, u_rep3.from_ps, u_taps.from_ps, u_decs.from_ps} = {4{from_ps}};
      {u_slot0.to_ps, u_slot1.to_ps, u_rep0.to_ps, u_rep1.to_ps} = {4{to_ps}};
      {u_rep2.to_ps, u_rep3.to_ps, u_taps.to_ps, u_decs.to_ps} = {4{to_ps}};
      #(to_ps * 1ps);
      $display("MEMORY WINDOW %0d %0d ps", from_ps, to_ps);
      $display(u_slot0.counts("u_slot0.u_mem"));
      $display(u_slot1.counts("u_slot1.u_mem"));
      $display(u_rep0.counts("u_rep0.u_mem"));
      $display(u_rep1.counts("u_rep1.u_mem"));
      $display(u_rep2.counts("u_rep2.u_mem"));
      $display(u_rep3.counts("u_rep3.u_mem"));
      $display(u_taps.counts("u_taps.u_mem"));
      $display(u_decs.counts("u_decs.u_mem"));
    end
  end
endmodule

bind kingpost_tb kp_memory_count u_memory_count ();
