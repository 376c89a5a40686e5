// Workload activity dump
`timescale 1ns / 1ps

module psc_power_tb;

  psc_tb bench ();

  // Dump the nets of the design from a given time, so that the file holds the measured windows and little else.
  // The cells' inner signals are left out, because power takes the activity of each net to every pin on it.
  string dump_file;
  real dump_from_ns;

  initial begin
    dump_from_ns = 0.0;
    void'($value$plusargs("dump_from_ns=%f", dump_from_ns));
    if ($value$plusargs("dump=%s", dump_file)) begin
      #(dump_from_ns);
      $display("power: dumping bench.dut to %0s from %0.1f ns", dump_file, $realtime);
      $dumpfile(dump_file);
      $dumpvars(1, bench.dut);
    end
  end

endmodule
