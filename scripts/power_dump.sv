`timescale 1ns/1ps

module power_dump;

  real full_start_ns;
  real full_end_ns;
  real idle_start_ns;
  real idle_end_ns;
  string path;

  // the dump holds the two windows only, each opened with the values at its start
  initial begin
    if (!$value$plusargs("power_vcd=%s", path)
        || !$value$plusargs("full_start_ns=%f", full_start_ns) || !$value$plusargs("full_end_ns=%f", full_end_ns)
        || !$value$plusargs("idle_start_ns=%f", idle_start_ns) || !$value$plusargs("idle_end_ns=%f", idle_end_ns))
      $fatal(1, "power dump: +power_vcd and the four window times are needed");
    if (!(full_start_ns < full_end_ns && full_end_ns <= idle_start_ns && idle_start_ns < idle_end_ns))
      $fatal(1, "power dump: the windows are out of order");
    $dumpfile(path);
    $dumpvars(0, kahala_sched_tb.dut);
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
