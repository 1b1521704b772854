// Workload activity of the netlist over one window, for the power ratio
`timescale 1ns/1ps
module power_window;

  cde_tb tb ();

  real from_ns;
  real to_ns;
  string file;

  // The run ends with the window: the netlist's outputs were checked in the
  // full run before, and dumping on would only grow the file.
  initial begin
    if (!$value$plusargs("dump_from_ns=%f", from_ns) || !$value$plusargs("dump_to_ns=%f", to_ns)
        || !$value$plusargs("dump_file=%s", file) || to_ns <= from_ns) begin
      $display("WINDOW FAIL no window given");
      $finish;
    end
    $dumpfile(file);
    #(from_ns);
    $dumpvars(0, tb.dut);
    #(to_ns - from_ns);
    $dumpflush;
    $display("WINDOW %0.1f to %0.1f ns dumped", from_ns, to_ns);
    $finish;
  end

endmodule
