`timescale 1ns / 1ps

// Runs the slice's bench and dumps the slice's nets between two times given in ns.
module power_trace;

  dbe_slice_tb bench ();

  initial begin
    longint from_ns;
    longint to_ns;
    string dump;
    if ($value$plusargs("trace_from_ns=%d", from_ns) && $value$plusargs("trace_to_ns=%d", to_ns)
        && $value$plusargs("trace_file=%s", dump)) begin
      #(from_ns);
      $dumpfile(dump);
      $dumpvars(1, bench.dut);
      #(to_ns - from_ns);
      $dumpflush;
      $display("TRACE %0d %0d", from_ns, to_ns);
      $finish;
    end
  end

endmodule
