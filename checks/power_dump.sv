// ============================================================================
// power_dump.sv : workload activity of the netlist in two windows
// ============================================================================

`timescale 1ns/1ps

module power_dump;

  demod_top_tb bench ();

  // Both windows go into one file with dumping off between them. The timer
  // reads each window by its times, inside the dumped span.
  initial begin
    real full_start_ns;
    real full_end_ns;
    real idle_start_ns;
    real idle_end_ns;
    string dump_file;
    if (!$value$plusargs("dump=%s", dump_file)
        || !$value$plusargs("full_start_ns=%f", full_start_ns)
        || !$value$plusargs("full_end_ns=%f", full_end_ns)
        || !$value$plusargs("idle_start_ns=%f", idle_start_ns)
        || !$value$plusargs("idle_end_ns=%f", idle_end_ns)) begin
      $display("DUMP FAIL give +dump= and the four window times");
      $finish;
    end
    // Nets of each netlist module only, without the cells' own insides
    $dumpfile(dump_file);
    $dumpvars(1, bench.dut);
    $dumpvars(1, bench.dut.u_ant0);
    $dumpvars(1, bench.dut.u_ant1);
    $dumpvars(1, bench.dut.u_ant2);
    $dumpvars(1, bench.dut.u_ant3);
    $dumpoff;
    #(full_start_ns);
    $dumpon;
    #(full_end_ns - full_start_ns);
    $dumpoff;
    #(idle_start_ns - full_end_ns);
    $dumpon;
    #(idle_end_ns - idle_start_ns);
    $dumpoff;
  end

endmodule
