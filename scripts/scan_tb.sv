`timescale 1ns / 1ps

module scan_tb;

  logic        clk;
  logic        reg_clk;
  logic        rst_n;
  logic        reg_rst_n;
  logic        scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  // functional inputs are left open, since shift ignores D
  slc_slice dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .reg_clk   (reg_clk),
    .reg_rst_n (reg_rst_n),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // Only the clock named by +domain is pulsed, so a chain shifts only if
  // every flop on it is in that domain. Each line gives scan_in before an edge
  // and scan_out after it.
  initial begin
    int cycles;
    string domain;
    if (!$value$plusargs("cycles=%d", cycles) || !$value$plusargs("domain=%s", domain)) begin
      $fatal(1, "scan_tb needs +cycles and +domain");
    end
    clk = 1'b0;
    reg_clk = 1'b0;
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    scan_en = 1'b1;
    scan_in = '0;
    #5;
    for (int k = 0; k < cycles; k++) begin
      scan_in = 16'($urandom);
      #5;
      if (domain == "clk") begin
        clk = 1'b1;
      end else begin
        reg_clk = 1'b1;
      end
      #5;
      clk = 1'b0;
      reg_clk = 1'b0;
      $display("shift %b %b", scan_in, scan_out);
    end
    $finish;
  end

endmodule
