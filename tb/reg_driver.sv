module reg_driver
  import slc_tb_pkg::*;
(
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        rst_n,
  output logic        cfg_req,
  input  logic        cfg_ack,
  output logic        cfg_write,
  output logic [7:0]  cfg_addr,
  output logic [31:0] cfg_wdata,
  input  logic [31:0] cfg_rdata
);

  localparam int ACK_CYCLES = 8;
  localparam int LONG_WAIT = 200;

  int unsigned acks;
  int unsigned acks_in_main_reset;
  longint reset_edges;
  bit started;
  logic ack_before;
  logic req_before;
  logic [31:0] rdata_before;
  bit rdata_known;

  initial begin
    cfg_req = 1'b0;
    cfg_write = 1'b0;
    cfg_addr = '0;
    cfg_wdata = '0;
    acks = 0;
    acks_in_main_reset = 0;
    reset_edges = 0;
    started = 0;
    rdata_known = 0;
    ack_before = 1'b0;
    req_before = 1'b0;
  end

  // handshake rules
  always @(posedge reg_clk) begin
    if (!reg_rst_n || !rst_n) begin
      rdata_known = 0;
    end
    if (!reg_rst_n) begin
      reset_edges++;
      if (reset_edges >= 2) begin
        started = 1;
        if (cfg_ack !== 1'b0) begin
          fail("cfg_ack not low in register reset");
        end
      end
    end else begin
      reset_edges = 0;
      if (started) begin
        if ($isunknown(cfg_ack)) begin
          fail("cfg_ack unknown");
        end
        if (cfg_ack && !ack_before) begin
          acks++;
          if (!req_before) begin
            fail("cfg_ack rose without a request");
          end
          if (!rst_n) begin
            acks_in_main_reset++;
          end
        end
        if (!cfg_ack && ack_before && req_before) begin
          fail("cfg_ack fell while cfg_req was high");
        end
        if (cfg_rdata !== rdata_before && !(cfg_ack && !ack_before) && rdata_known) begin
          fail($sformatf("cfg_rdata changed from %h to %h outside an acknowledge", rdata_before, cfg_rdata));
        end
      end
    end
    ack_before = cfg_ack;
    req_before = cfg_req;
    rdata_before = cfg_rdata;
    if (cfg_ack && reg_rst_n && rst_n) begin
      rdata_known = 1;
    end
  end

  task automatic raise(input bit write, input logic [7:0] addr, input logic [31:0] wdata);
    cfg_write <= write;
    cfg_addr <= addr;
    cfg_wdata <= wdata;
    cfg_req <= 1'b1;
  endtask

  task automatic lower();
    cfg_req <= 1'b0;
  endtask

  // fields that are don't-care while cfg_req stays low
  task automatic rest(input bit write, input logic [7:0] addr, input logic [31:0] wdata);
    cfg_req = 1'b0;
    cfg_write = write;
    cfg_addr = addr;
    cfg_wdata = wdata;
  endtask

  // the first edge waited for is the one that samples the new cfg_req
  task automatic wait_ack(input logic level, output logic [31:0] rdata, output bit ok, input int limit = LONG_WAIT);
    ok = 0;
    rdata = '0;
    for (int i = 0; i <= limit; i++) begin
      @(posedge reg_clk);
      if (cfg_ack === level) begin
        ok = 1;
        rdata = cfg_rdata;
        return;
      end
    end
  endtask

  task automatic access(input bit write, input logic [7:0] addr, input logic [31:0] wdata, output logic [31:0] rdata);
    logic [31:0] ignored;
    bit ok;
    @(posedge reg_clk);
    raise(write, addr, wdata);
    wait_ack(1'b1, rdata, ok, ACK_CYCLES);
    if (!ok) begin
      fail($sformatf("no cfg_ack within %0d reg_clk cycles for a %s of address %02h", ACK_CYCLES, write ? "write" : "read", addr));
    end else if (write && rdata !== 32'd0) begin
      fail($sformatf("cfg_rdata %h on a write to %02h", rdata, addr));
    end
    lower();
    wait_ack(1'b0, ignored, ok, ACK_CYCLES);
    if (!ok) begin
      fail($sformatf("cfg_ack still high %0d reg_clk cycles after the request fell (address %02h)", ACK_CYCLES, addr));
    end
  endtask

  task automatic read(input logic [7:0] addr, output logic [31:0] rdata);
    access(1'b0, addr, 32'd0, rdata);
  endtask

  task automatic write(input logic [7:0] addr, input logic [31:0] wdata);
    logic [31:0] ignored;
    access(1'b1, addr, wdata, ignored);
  endtask

  task automatic expect_value(input logic [7:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] rdata;
    read(addr, rdata);
    if (rdata !== expected) begin
      fail($sformatf("register %02h (%s) reads %h, expected %h", addr, what, rdata, expected));
    end
  endtask

endmodule
