`timescale 1ns/1ps

// Locked testbench under a top that writes the netlist's activity to a VCD file.
module power_workload_top;

  belel_urx_tb bench ();

  string vcd_file = "activity.vcd";

  initial begin
    void'($value$plusargs("vcd=%s", vcd_file));
    $dumpfile(vcd_file);
    $dumpvars(0, bench.dut);
  end

endmodule
