// the bench as it stands, with its dut traced into a SAIF file named by +saif
module power_trace;

  slc_tb bench ();

  initial begin
    string file;
    if (!$value$plusargs("saif=%s", file)) begin
      $fatal(1, "power_trace needs +saif=FILE");
    end
    $dumpfile(file);
    $dumpvars(0, bench.dut);
  end

endmodule
