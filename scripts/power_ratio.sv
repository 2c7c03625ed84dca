`timescale 1ns/1ps

module power_ratio;

  clu_tb bench ();

  string dump;
  real from_ns;
  real to_ns;

  // The dump starts at the window and runs on to the end of the test, so that
  // the bench still judges the whole run. The driver cuts it at to_ns.
  initial begin
    if ($value$plusargs("dump=%s", dump)) begin
      if (!$value$plusargs("from_ns=%f", from_ns)) $fatal(1, "power_ratio: +dump without +from_ns");
      if (!$value$plusargs("to_ns=%f", to_ns)) $fatal(1, "power_ratio: +dump without +to_ns");
      if (to_ns <= from_ns) $fatal(1, "power_ratio: window %0.3f to %0.3f ns is empty", from_ns, to_ns);
      #(from_ns);
      $dumpfile(dump);
      $dumpvars;
    end
  end

endmodule
