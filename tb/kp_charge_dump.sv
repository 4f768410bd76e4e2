// One stretch of a testbench run for the busy-cycle charge, dumped or counted, after which the run ends.
module kp_charge_dump;
  timeunit 1ns;
  timeprecision 1ps;

  longint from_ps;
  longint to_ps;
  bit dump;

  // The simulator's own dump option writes every scope far faster than $dumpvars from here can write the
  // netlist's nets alone, so this module only switches that dump off and on.
  initial begin
    if (!$value$plusargs("charge_from_ps=%d", from_ps) || !$value$plusargs("charge_to_ps=%d", to_ps)
        || from_ps < 0 || to_ps <= from_ps) begin
      $display("CHARGE FAIL plusargs charge_from_ps and charge_to_ps missing or out of order");
      $finish;
    end
    dump = $test$plusargs("charge_dump");
    if (dump) $dumpoff;
    #(from_ps * 1ps);
    if (dump) $dumpon;
    $display("CHARGE FROM %0d ps", from_ps);
    #((to_ps - from_ps) * 1ps);
    if (dump) $dumpoff;
    $display("CHARGE TO %0d ps", to_ps);
    $finish;
  end
endmodule

bind kingpost_tb kp_charge_dump u_charge_dump ();
