// =============================================================================
// power_tb.sv : testbench wrapper that ends a power window
// =============================================================================

`timescale 1ns/1ps

module power_tb;

  fdeq_tb bench ();

  real to_ns = 0.0;

  // The simulator writes activity from the window's start. The run ends at
  // the window's end, so that the bench's own checks after it are not
  // counted, and its error and idle-enable counts are printed here.
  initial begin
    if (!$value$plusargs("power_to_ns=%f", to_ns)) begin
      $display("power_tb: FAIL, no +power_to_ns given");
      $fatal(1);
    end
    #(to_ns);
    $display("power_tb: window ends at %0.1f ns, bench errors %0d, idle cycles %0d, SRAM enables on them %0d",
             $realtime, fdeq_tb_pkg::fdeq_report::error_count, bench.idle_cycles, bench.idle_enables);
    $finish;
  end

endmodule
