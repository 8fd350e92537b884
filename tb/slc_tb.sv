module slc_tb;

  import slc_pkg::*;
  import slc_ref_pkg::*;
  import slc_tb_pkg::*;

  localparam real REG_PERIOD_NS = 10.0;
  localparam real WATCHDOG_NS = 400000.0;
  localparam real REVIEW_WATCHDOG_NS = 1000000.0;
  localparam real REVIEW_REG_CLK_DELAY_NS = 2.5;
  localparam int QUIET_TIMEOUT = 20000;
  localparam int TX_RSP = 0;
  localparam int TX_SNP = 1;
  localparam int TX_DAT = 2;
  localparam int RX_MAX [3] = '{REQ_QUEUE_DEPTH, RXRSP_CREDITS, RXDAT_CREDITS};

  real period_ns;
  logic clk;
  logic reg_clk;
  logic rst_n;
  logic reg_rst_n;

  // register mirror
  logic [6:0] node_id;
  logic [CLUSTERS-1:0][6:0] cluster_id;
  logic [7:0] part_mask [PARTITIONS];

  line_key_t pool [$];
  bit traffic_running;

  // chi
  logic                  chi_rxreq_flitpend;
  logic                  chi_rxreq_flitv;
  logic [REQ_FLIT_W-1:0] chi_rxreq_flit;
  logic                  chi_rxreq_lcrdv;
  logic                  chi_rxrsp_flitpend;
  logic                  chi_rxrsp_flitv;
  logic [RSP_FLIT_W-1:0] chi_rxrsp_flit;
  logic                  chi_rxrsp_lcrdv;
  logic                  chi_rxdat_flitpend;
  logic                  chi_rxdat_flitv;
  logic [DAT_FLIT_W-1:0] chi_rxdat_flit;
  logic                  chi_rxdat_lcrdv;
  logic                  chi_txrsp_flitpend;
  logic                  chi_txrsp_flitv;
  logic [RSP_FLIT_W-1:0] chi_txrsp_flit;
  logic                  chi_txrsp_lcrdv;
  logic                  chi_txsnp_flitpend;
  logic                  chi_txsnp_flitv;
  logic [SNP_FLIT_W-1:0] chi_txsnp_flit;
  logic                  chi_txsnp_lcrdv;
  logic                  chi_txdat_flitpend;
  logic                  chi_txdat_flitv;
  logic [DAT_FLIT_W-1:0] chi_txdat_flit;
  logic                  chi_txdat_lcrdv;

  // axi
  logic [AXI_ID_W-1:0]   axi_awid;
  logic [39:0]           axi_awaddr;
  logic [7:0]            axi_awlen;
  logic [2:0]            axi_awsize;
  logic [1:0]            axi_awburst;
  logic [2:0]            axi_awprot;
  logic                  axi_awvalid;
  logic                  axi_awready;
  logic [255:0]          axi_wdata;
  logic [31:0]           axi_wstrb;
  logic                  axi_wlast;
  logic                  axi_wvalid;
  logic                  axi_wready;
  logic [AXI_ID_W-1:0]   axi_bid;
  logic [1:0]            axi_bresp;
  logic                  axi_bvalid;
  logic                  axi_bready;
  logic [AXI_ID_W-1:0]   axi_arid;
  logic [39:0]           axi_araddr;
  logic [7:0]            axi_arlen;
  logic [2:0]            axi_arsize;
  logic [1:0]            axi_arburst;
  logic [2:0]            axi_arprot;
  logic                  axi_arvalid;
  logic                  axi_arready;
  logic [AXI_ID_W-1:0]   axi_rid;
  logic [255:0]          axi_rdata;
  logic [1:0]            axi_rresp;
  logic                  axi_rlast;
  logic                  axi_rvalid;
  logic                  axi_rready;

  // registers
  logic                  cfg_req;
  logic                  cfg_ack;
  logic                  cfg_write;
  logic [7:0]            cfg_addr;
  logic [31:0]           cfg_wdata;
  logic [31:0]           cfg_rdata;

  logic                  scan_en;
  logic [15:0]           scan_in;
  logic [15:0]           scan_out;

  slc_slice dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .reg_clk            (reg_clk),
    .reg_rst_n          (reg_rst_n),
    .chi_rxreq_flitpend (chi_rxreq_flitpend),
    .chi_rxreq_flitv    (chi_rxreq_flitv),
    .chi_rxreq_flit     (chi_rxreq_flit),
    .chi_rxreq_lcrdv    (chi_rxreq_lcrdv),
    .chi_rxrsp_flitpend (chi_rxrsp_flitpend),
    .chi_rxrsp_flitv    (chi_rxrsp_flitv),
    .chi_rxrsp_flit     (chi_rxrsp_flit),
    .chi_rxrsp_lcrdv    (chi_rxrsp_lcrdv),
    .chi_rxdat_flitpend (chi_rxdat_flitpend),
    .chi_rxdat_flitv    (chi_rxdat_flitv),
    .chi_rxdat_flit     (chi_rxdat_flit),
    .chi_rxdat_lcrdv    (chi_rxdat_lcrdv),
    .chi_txrsp_flitpend (chi_txrsp_flitpend),
    .chi_txrsp_flitv    (chi_txrsp_flitv),
    .chi_txrsp_flit     (chi_txrsp_flit),
    .chi_txrsp_lcrdv    (chi_txrsp_lcrdv),
    .chi_txsnp_flitpend (chi_txsnp_flitpend),
    .chi_txsnp_flitv    (chi_txsnp_flitv),
    .chi_txsnp_flit     (chi_txsnp_flit),
    .chi_txsnp_lcrdv    (chi_txsnp_lcrdv),
    .chi_txdat_flitpend (chi_txdat_flitpend),
    .chi_txdat_flitv    (chi_txdat_flitv),
    .chi_txdat_flit     (chi_txdat_flit),
    .chi_txdat_lcrdv    (chi_txdat_lcrdv),
    .axi_awid           (axi_awid),
    .axi_awaddr         (axi_awaddr),
    .axi_awlen          (axi_awlen),
    .axi_awsize         (axi_awsize),
    .axi_awburst        (axi_awburst),
    .axi_awprot         (axi_awprot),
    .axi_awvalid        (axi_awvalid),
    .axi_awready        (axi_awready),
    .axi_wdata          (axi_wdata),
    .axi_wstrb          (axi_wstrb),
    .axi_wlast          (axi_wlast),
    .axi_wvalid         (axi_wvalid),
    .axi_wready         (axi_wready),
    .axi_bid            (axi_bid),
    .axi_bresp          (axi_bresp),
    .axi_bvalid         (axi_bvalid),
    .axi_bready         (axi_bready),
    .axi_arid           (axi_arid),
    .axi_araddr         (axi_araddr),
    .axi_arlen          (axi_arlen),
    .axi_arsize         (axi_arsize),
    .axi_arburst        (axi_arburst),
    .axi_arprot         (axi_arprot),
    .axi_arvalid        (axi_arvalid),
    .axi_arready        (axi_arready),
    .axi_rid            (axi_rid),
    .axi_rdata          (axi_rdata),
    .axi_rresp          (axi_rresp),
    .axi_rlast          (axi_rlast),
    .axi_rvalid         (axi_rvalid),
    .axi_rready         (axi_rready),
    .cfg_req            (cfg_req),
    .cfg_ack            (cfg_ack),
    .cfg_write          (cfg_write),
    .cfg_addr           (cfg_addr),
    .cfg_wdata          (cfg_wdata),
    .cfg_rdata          (cfg_rdata),
    .scan_en            (scan_en),
    .scan_in            (scan_in),
    .scan_out           (scan_out)
  );

  chi_mesh u_mesh (
    .clk            (clk),
    .rst_n          (rst_n),
    .node_id        (node_id),
    .cluster_id     (cluster_id),
    .rxreq_flitpend (chi_rxreq_flitpend),
    .rxreq_flitv    (chi_rxreq_flitv),
    .rxreq_flit     (chi_rxreq_flit),
    .rxreq_lcrdv    (chi_rxreq_lcrdv),
    .rxrsp_flitpend (chi_rxrsp_flitpend),
    .rxrsp_flitv    (chi_rxrsp_flitv),
    .rxrsp_flit     (chi_rxrsp_flit),
    .rxrsp_lcrdv    (chi_rxrsp_lcrdv),
    .rxdat_flitpend (chi_rxdat_flitpend),
    .rxdat_flitv    (chi_rxdat_flitv),
    .rxdat_flit     (chi_rxdat_flit),
    .rxdat_lcrdv    (chi_rxdat_lcrdv),
    .txrsp_flitpend (chi_txrsp_flitpend),
    .txrsp_flitv    (chi_txrsp_flitv),
    .txrsp_flit     (chi_txrsp_flit),
    .txrsp_lcrdv    (chi_txrsp_lcrdv),
    .txsnp_flitpend (chi_txsnp_flitpend),
    .txsnp_flitv    (chi_txsnp_flitv),
    .txsnp_flit     (chi_txsnp_flit),
    .txsnp_lcrdv    (chi_txsnp_lcrdv),
    .txdat_flitpend (chi_txdat_flitpend),
    .txdat_flitv    (chi_txdat_flitv),
    .txdat_flit     (chi_txdat_flit),
    .txdat_lcrdv    (chi_txdat_lcrdv)
  );

  axi_memory u_memory (
    .clk     (clk),
    .rst_n   (rst_n),
    .awid    (axi_awid),
    .awaddr  (axi_awaddr),
    .awlen   (axi_awlen),
    .awsize  (axi_awsize),
    .awburst (axi_awburst),
    .awprot  (axi_awprot),
    .awvalid (axi_awvalid),
    .awready (axi_awready),
    .wdata   (axi_wdata),
    .wstrb   (axi_wstrb),
    .wlast   (axi_wlast),
    .wvalid  (axi_wvalid),
    .wready  (axi_wready),
    .bid     (axi_bid),
    .bresp   (axi_bresp),
    .bvalid  (axi_bvalid),
    .bready  (axi_bready),
    .arid    (axi_arid),
    .araddr  (axi_araddr),
    .arlen   (axi_arlen),
    .arsize  (axi_arsize),
    .arburst (axi_arburst),
    .arprot  (axi_arprot),
    .arvalid (axi_arvalid),
    .arready (axi_arready),
    .rid     (axi_rid),
    .rdata   (axi_rdata),
    .rresp   (axi_rresp),
    .rlast   (axi_rlast),
    .rvalid  (axi_rvalid),
    .rready  (axi_rready)
  );

  reg_driver u_reg (
    .reg_clk   (reg_clk),
    .reg_rst_n (reg_rst_n),
    .rst_n     (rst_n),
    .cfg_req   (cfg_req),
    .cfg_ack   (cfg_ack),
    .cfg_write (cfg_write),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .cfg_rdata (cfg_rdata)
  );

  // clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.06667;
    end
    clk = 1'b0;
    forever begin
      #(period_ns / 2.0) clk = ~clk;
    end
  end

  // In the review run reg_clk's first edge comes at 10 ns, 9.5 ns after clk's, so that the clk half
  // is out of reset before the register half has seen an edge.
  initial begin
    reg_clk = 1'b0;
    #(REG_PERIOD_NS / 4.0);
    if ($test$plusargs("test=review")) begin
      #(REVIEW_REG_CLK_DELAY_NS);
    end
    forever begin
      #(REG_PERIOD_NS / 2.0) reg_clk = ~reg_clk;
    end
  end

  initial begin
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    mirror_reset();
  end

  // common steps
  task automatic cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  function automatic void mirror_reset();
    node_id = NODE_ID_RESET;
    for (int c = 0; c < CLUSTERS; c++) begin
      cluster_id[c] = CLUSTER_ID_RESET[c*7 +: 7];
    end
    for (int p = 0; p < PARTITIONS; p++) begin
      part_mask[p] = PART_MASK_RESET;
    end
  endfunction

  function automatic void forget_system();
    golden.reset();
    bench_reset();
    clear_events();
    mirror_reset();
  endfunction

  task automatic wait_link();
    for (int i = 0; i < 2000; i++) begin
      @(posedge clk);
      if (u_mesh.rx_credits[0] == REQ_QUEUE_DEPTH) begin
        return;
      end
    end
    fail($sformatf("request credits not granted after reset (%0d of %0d)", u_mesh.rx_credits[0], REQ_QUEUE_DEPTH));
  endtask

  // both resets, asserted between clock edges, so that the monitors and the slice see the same
  // first edge in reset
  task automatic reset_all();
    #(period_ns * 0.3);
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    cycles(8);
    forget_system();
    @(posedge reg_clk);
    @(posedge reg_clk);
    #(REG_PERIOD_NS * 0.3) reg_rst_n = 1'b1;
    @(posedge clk);
    #(period_ns * 0.4) rst_n = 1'b1;
    wait_link();
  endtask

  // rst_n alone, off the clock edges
  task automatic main_reset_assert();
    #(period_ns * 0.3) rst_n = 1'b0;
    forget_system();
  endtask

  task automatic main_reset_release();
    @(posedge clk);
    #(period_ns * 0.6) rst_n = 1'b1;
  endtask

  task automatic wait_quiet(string what);
    int calm;
    calm = 0;
    for (int i = 0; i < QUIET_TIMEOUT; i++) begin
      @(posedge clk);
      calm = u_mesh.quiet() && u_memory.quiet() ? calm + 1 : 0;
      if (calm >= 8) begin
        return;
      end
    end
    fail($sformatf("%s: traffic did not finish in %0d cycles (%0d requests outstanding, %0d queued, memory quiet %b)", what, QUIET_TIMEOUT, u_mesh.book.size(), u_mesh.queued(), u_memory.quiet()));
    u_mesh.report_outstanding();
  endtask

  task automatic wait_done(logic [14:0] key, string what);
    for (int i = 0; i < QUIET_TIMEOUT; i++) begin
      if (u_mesh.done(key)) begin
        return;
      end
      @(posedge clk);
    end
    fail($sformatf("%s did not complete", what));
  endtask

  task automatic wait_answered(logic [14:0] key, string what);
    for (int i = 0; i < QUIET_TIMEOUT; i++) begin
      if (u_mesh.answered(key)) begin
        return;
      end
      @(posedge clk);
    end
    fail($sformatf("%s got no answer", what));
  endtask

  task automatic wait_free(int cluster, line_key_t line);
    for (int i = 0; i < QUIET_TIMEOUT; i++) begin
      if (!u_mesh.busy(cluster, line)) begin
        return;
      end
      @(posedge clk);
    end
    fail($sformatf("cluster %0d stuck on %s", cluster, line_name(line)));
  endtask

  task automatic transact(int cluster, logic [5:0] opcode, line_key_t line, logic [3:0] part_id, output logic [2:0] resp);
    logic [14:0] key;
    wait_free(cluster, line);
    key = u_mesh.request(cluster, opcode, line, part_id);
    wait_done(key, $sformatf("%s of %s by cluster %0d", u_mesh.opcode_name(opcode), line_name(line), cluster));
    resp = u_mesh.result_resp.exists(key) ? u_mesh.result_resp[key] : 3'b000;
  endtask

  task automatic transact_quietly(int cluster, logic [5:0] opcode, line_key_t line, logic [3:0] part_id);
    logic [2:0] resp;
    transact(cluster, opcode, line, part_id, resp);
  endtask

  task automatic write_register(logic [7:0] addr, logic [31:0] value);
    u_reg.write(addr, value);
    if (addr == REG_NODE_ID) begin
      node_id = value[6:0];
    end
    if (addr >= REG_CLUSTER_ID0 && addr < REG_CLUSTER_ID0 + CLUSTERS) begin
      cluster_id[addr - REG_CLUSTER_ID0] = value[6:0];
    end
    if (addr >= REG_PART_MASK0 && addr < REG_PART_MASK0 + PARTITIONS) begin
      part_mask[addr - REG_PART_MASK0] = value[7:0];
    end
  endtask

  function automatic logic [31:0] mirrored(logic [7:0] addr);
    if (addr == REG_ID) begin
      return SLICE_ID_VALUE;
    end
    if (addr == REG_NODE_ID) begin
      return 32'(node_id);
    end
    if (addr >= REG_CLUSTER_ID0 && addr < REG_CLUSTER_ID0 + CLUSTERS) begin
      return 32'(cluster_id[addr - REG_CLUSTER_ID0]);
    end
    if (addr >= REG_PART_MASK0 && addr < REG_PART_MASK0 + PARTITIONS) begin
      return 32'(part_mask[addr - REG_PART_MASK0]);
    end
    return 32'd0;
  endfunction

  task automatic expect_configuration(string when);
    u_reg.expect_value(REG_ID, SLICE_ID_VALUE, when);
    u_reg.expect_value(REG_NODE_ID, mirrored(REG_NODE_ID), when);
    for (int c = 0; c < CLUSTERS; c++) begin
      u_reg.expect_value(REG_CLUSTER_ID0 + 8'(c), mirrored(REG_CLUSTER_ID0 + 8'(c)), when);
    end
    for (int p = 0; p < PARTITIONS; p++) begin
      u_reg.expect_value(REG_PART_MASK0 + 8'(p), mirrored(REG_PART_MASK0 + 8'(p)), when);
    end
  endtask

  task automatic expect_lookups(logic [31:0] hits, logic [31:0] misses, logic [31:0] fills, string when);
    u_reg.expect_value(REG_COUNT0 + 8'(EV_HIT), hits, {when, ", hits"});
    u_reg.expect_value(REG_COUNT0 + 8'(EV_MISS), misses, {when, ", misses"});
    u_reg.expect_value(REG_COUNT0 + 8'(EV_FILL), fills, {when, ", fills"});
  endtask

  task automatic expect_counters(string when);
    u_reg.expect_value(REG_COUNT0 + 8'(EV_SNOOP), snoops_seen, {when, ", snoops"});
    u_reg.expect_value(REG_COUNT0 + 8'(EV_SF_EVICT), evictions_seen, {when, ", filter evictions"});
    u_reg.expect_value(REG_COUNT0 + 8'(EV_AXI_READ), axi_reads_seen, {when, ", AXI reads"});
    u_reg.expect_value(REG_COUNT0 + 8'(EV_AXI_WRITE), axi_writes_seen, {when, ", AXI writes"});
    u_reg.expect_value(REG_COUNT0 + 8'(EV_AXI_ERROR), axi_errors_sent, {when, ", AXI errors"});
  endtask

  task automatic final_checks();
    wait_quiet("end of run");
    cycles(40);
    for (int ch = 0; ch < 3; ch++) begin
      if (u_mesh.rx_credits[ch] != RX_MAX[ch]) begin
        fail($sformatf("inbound channel %0d holds %0d credits at rest, expected %0d", ch, u_mesh.rx_credits[ch], RX_MAX[ch]));
      end
    end
    if (entries_in_use() != 0) begin
      fail($sformatf("%0d tracker entries still in use at the pins", entries_in_use()));
    end
    if (golden.owed.size() != 0) begin
      fail($sformatf("%0d dirty lines never written to memory after CleanUnique", golden.owed.size()));
    end
    u_reg.expect_value(REG_STATUS, 32'd0, "status at rest");
    expect_counters("end of run");
    note($sformatf("%0d requests completed, %0d snoops, %0d filter evictions, %0d AXI reads, %0d AXI writes, %0d AXI errors", u_mesh.completed, snoops_seen, evictions_seen, axi_reads_seen, axi_writes_seen, axi_errors_sent));
  endtask

  // filter set PA[13:6], SLC set PA[12:6]
  function automatic line_key_t line_at(logic ns, int tag, int filter_set);
    logic [39:0] address;
    address = {26'(tag), 8'(filter_set), 6'b0};
    return make_line(ns, address);
  endfunction

  function automatic int pick(int low, int high);
    return int'($urandom_range(high, low));
  endfunction

  // cluster behaviour for random traffic
  task automatic random_action(int cluster, line_key_t line, logic [3:0] part_id);
    int roll;
    logic [14:0] key;
    roll = pick(0, 99);
    case (golden.state(cluster, line))
      HOLD_I: begin
        key = u_mesh.request(cluster, roll < 60 ? REQ_READ_SHARED : REQ_READ_UNIQUE, line, part_id);
      end
      HOLD_SC: begin
        if (roll < 30) begin
          key = u_mesh.request(cluster, REQ_CLEAN_UNIQUE, line, part_id);
        end else if (roll < 55) begin
          key = u_mesh.request(cluster, REQ_EVICT, line, part_id);
        end else if (roll < 80) begin
          u_mesh.drop(cluster, line);
        end else begin
          key = u_mesh.request(cluster, REQ_WRITE_EVICT_FULL, line, part_id);
        end
      end
      HOLD_UC: begin
        if (roll < 40) begin
          u_mesh.store(cluster, line);
        end else if (roll < 50) begin
          u_mesh.drop(cluster, line);
        end else if (roll < 60) begin
          key = u_mesh.request(cluster, REQ_WRITE_EVICT_FULL, line, part_id);
        end else if (roll < 80) begin
          key = u_mesh.request(cluster, REQ_WRITE_BACK_FULL, line, part_id);
        end else begin
          key = u_mesh.request(cluster, REQ_EVICT, line, part_id);
        end
      end
      default: begin
        if (roll < 50) begin
          u_mesh.store(cluster, line);
        end else begin
          key = u_mesh.request(cluster, REQ_WRITE_BACK_FULL, line, part_id);
        end
      end
    endcase
  endtask

  task automatic random_traffic(int steps, int percent, int partitions);
    int cluster;
    line_key_t line;
    traffic_running = 1;
    for (int step = 0; step < steps && rst_n; step++) begin
      @(posedge clk);
      if (!rst_n || pick(0, 99) >= percent || u_mesh.queued() > 6) begin
        continue;
      end
      cluster = pick(0, CLUSTERS - 1);
      line = pool[pick(0, pool.size() - 1)];
      if (!u_mesh.busy(cluster, line)) begin
        random_action(cluster, line, 4'(pick(0, partitions - 1)));
      end
    end
    traffic_running = 0;
  endtask

  // drain and read back
  task automatic release_all(line_key_t lines [$]);
    logic [14:0] key;
    for (int c = 0; c < CLUSTERS; c++) begin
      foreach (lines[i]) begin
        wait_free(c, lines[i]);
        case (golden.state(c, lines[i]))
          HOLD_UD: key = u_mesh.request(c, REQ_WRITE_BACK_FULL, lines[i], 4'd0);
          HOLD_UC: key = u_mesh.request(c, REQ_WRITE_EVICT_FULL, lines[i], 4'd0);
          HOLD_SC: key = u_mesh.request(c, REQ_EVICT, lines[i], 4'd0);
          default: begin
          end
        endcase
      end
    end
    wait_quiet("release");
  endtask

  task automatic read_back(line_key_t lines [$]);
    foreach (lines[i]) begin
      transact_quietly(i % CLUSTERS, REQ_READ_SHARED, lines[i], 4'd0);
      transact_quietly(i % CLUSTERS, REQ_EVICT, lines[i], 4'd0);
    end
    wait_quiet("read back");
  endtask

  function automatic void build_pool();
    pool.delete();
    for (int t = 1; t <= 12; t++) begin
      pool.push_back(line_at(t % 5 == 0, 'h40 + t, 'h25));
    end
    pool.push_back(line_at(1'b1, 'h41, 'h25));
    for (int t = 1; t <= 4; t++) begin
      pool.push_back(line_at(1'b0, 'h80 + t, 'ha5));
    end
    for (int t = 1; t <= 4; t++) begin
      pool.push_back(line_at(1'b0, 'hc0 + t, 'h10 + t * 7));
    end
  endfunction

  task automatic randomise_environment();
    u_mesh.answer_delay_max = 12;
    u_mesh.comp_ack_delay_max = 6;
    u_mesh.data_gaps = 1;
    u_mesh.varied_answers = 1;
    u_mesh.credit_limit[TX_RSP] = pick(3, 15);
    u_mesh.credit_limit[TX_SNP] = pick(2, 15);
    u_mesh.credit_limit[TX_DAT] = pick(2, 15);
    for (int ch = 0; ch < 3; ch++) begin
      u_mesh.credit_return_delay[ch] = pick(1, 5);
    end
    u_memory.ready_percent = 70;
    u_memory.read_latency_min = 4;
    u_memory.read_latency_max = 60;
    u_memory.write_latency_min = 2;
    u_memory.write_latency_max = 40;
    u_memory.data_gaps = 1;
    u_memory.read_error_every = 37;
    u_memory.write_error_every = 23;
  endtask

  task automatic set_partitions();
    write_register(REG_PART_MASK0 + 8'd1, 32'h0f);
    write_register(REG_PART_MASK0 + 8'd2, 32'h30);
    write_register(REG_PART_MASK0 + 8'd3, 32'h00);
  endtask

  // warm lines into the SLC
  task automatic warm(line_key_t lines [$], logic [3:0] part_id);
    logic [14:0] key;
    u_mesh.forget_shared = 1;
    foreach (lines[i]) begin
      wait_free(i % CLUSTERS, lines[i]);
      while (u_mesh.queued() > 4) begin
        @(posedge clk);
      end
      key = u_mesh.request(i % CLUSTERS, REQ_READ_SHARED, lines[i], part_id);
    end
    wait_quiet("warm-up");
  endtask

  task automatic expect_reads(int unsigned start, int unsigned count, string what);
    if (axi_reads_seen - start != count) begin
      fail($sformatf("%s: %0d AXI reads, expected %0d", what, axi_reads_seen - start, count));
    end
  endtask

  task automatic expect_writes(int unsigned start, int unsigned count, string what);
    if (axi_writes_seen - start != count) begin
      fail($sformatf("%s: %0d AXI writes, expected %0d", what, axi_writes_seen - start, count));
    end
  endtask

  task automatic expect_resp(logic [2:0] resp, logic [2:0] expected, string what);
    if (resp != expected) begin
      fail($sformatf("%s: resp %0d, expected %0d", what, resp, expected));
    end
  endtask

  // runs
  task automatic test_workload();
    line_key_t lines [$];
    int unsigned reads_start;
    int hits;
    int cluster;
    logic [14:0] key;
    real gbps;

    u_mesh.credit_limit[TX_DAT] = 10;
    u_mesh.credit_return_delay[TX_DAT] = 2;
    u_mesh.request_gap = 2;
    reset_all();
    for (int i = 0; i < 64; i++) begin
      lines.push_back(line_at(1'b0, 'h100 + i, i * 4));
    end
    warm(lines, 4'd0);
    expect_lookups(0, 64, 64, "after warm-up");

    hits = 288;
    reads_start = axi_reads_seen;
    u_mesh.clear_results();
    for (int k = 0; k < hits; k++) begin
      cluster = k % CLUSTERS;
      wait_free(cluster, lines[k % 64]);
      while (u_mesh.queued() > 4) begin
        @(posedge clk);
      end
      key = u_mesh.request_as(cluster, cluster_id[cluster], REQ_READ_SHARED, lines[k % 64], 4'd0, k >= 16 && k < hits - 16, 1'b0, u_mesh.now);
    end
    wait_quiet("hit window");
    expect_reads(reads_start, 0, "all-hit window");
    expect_lookups(288, 64, 64, "after the hit window");
    if (u_mesh.measured_lines != hits - 32) begin
      fail($sformatf("%0d of %0d measured hits completed", u_mesh.measured_lines, hits - 32));
    end
    gbps = real'(u_mesh.measured_lines) * 64.0 / real'(u_mesh.window_last - u_mesh.window_first + 1) * 0.9375;
    note($sformatf("%0d hits in cycles %0d to %0d", u_mesh.measured_lines, u_mesh.window_first, u_mesh.window_last));
    $display("FIGURE hit_gbps %.2f", gbps);
    $display("FIGURE hit_latency_cycles %0d", u_mesh.latency_max);

    // mixed traffic for power
    u_mesh.forget_shared = 0;
    u_mesh.request_gap = 1;
    pool.delete();
    for (int t = 0; t < 10; t++) begin
      pool.push_back(line_at(1'b0, 'h300 + t, 'h31));
    end
    for (int t = 0; t < 6; t++) begin
      pool.push_back(line_at(1'b0, 'h340 + t, 'h5a + t));
    end
    random_traffic(1500, 40, 1);
    release_all(pool);
    read_back(pool);
    final_checks();
  endtask

  task automatic test_latency();
    line_key_t lines [$];
    int gaps [12] = '{2, 3, 2, 5, 2, 2, 3, 4, 2, 3, 6, 7};
    longint ready;
    logic [14:0] key;
    int unsigned reads_start;

    reset_all();
    for (int i = 0; i < 48; i++) begin
      lines.push_back(line_at(i % 7 == 3, 'h200 + i, i * 5 + 1));
    end
    warm(lines, 4'd0);
    expect_lookups(0, 48, 48, "after warm-up");
    u_mesh.clear_results();
    reads_start = axi_reads_seen;
    ready = u_mesh.now + 4;
    for (int k = 0; k < 48; k++) begin
      ready += gaps[k % 12];
      key = u_mesh.request_as(k % CLUSTERS, cluster_id[k % CLUSTERS], REQ_READ_SHARED, lines[k], 4'd0, 1'b1, 1'b0, ready);
    end
    wait_quiet("latency hits");
    expect_reads(reads_start, 0, "latency hits");
    expect_lookups(48, 48, 48, "after the hits");
    if (u_mesh.measured_lines != 48) begin
      fail($sformatf("%0d of 48 measured hits completed", u_mesh.measured_lines));
    end
    $display("FIGURE hit_latency_cycles %0d", u_mesh.latency_max);
    final_checks();
  endtask

  task automatic expect_idle_link(string when);
    for (int ch = 0; ch < 3; ch++) begin
      if (u_mesh.rx_grants[ch] != RX_MAX[ch]) begin
        fail($sformatf("%s: inbound channel %0d granted %0d credits, expected %0d", when, ch, u_mesh.rx_grants[ch], RX_MAX[ch]));
      end else if (u_mesh.rx_last_grant[ch] - u_mesh.rx_first_grant[ch] != RX_MAX[ch] - 1) begin
        fail($sformatf("%s: inbound channel %0d credits granted over cycles %0d to %0d, not one a cycle", when, ch, u_mesh.rx_first_grant[ch], u_mesh.rx_last_grant[ch]));
      end
      if (u_mesh.tx_flits[ch] != 0) begin
        fail($sformatf("%s: %0d flits sent on outbound channel %0d", when, u_mesh.tx_flits[ch], ch));
      end
    end
    if (axi_reads_seen != 0 || axi_writes_seen != 0) begin
      fail($sformatf("%s: %0d AXI reads and %0d writes", when, axi_reads_seen, axi_writes_seen));
    end
  endtask

  task automatic test_idle();
    reset_all();
    cycles(1500);
    expect_idle_link("after reset");
    u_reg.expect_value(REG_ID, SLICE_ID_VALUE, "idle");
    u_reg.expect_value(REG_STATUS, 32'd0, "idle status");
    main_reset_assert();
    cycles(20);
    main_reset_release();
    cycles(1500);
    expect_idle_link("after a second reset");
    u_reg.expect_value(REG_STATUS, 32'd0, "idle status after the second reset");
    expect_counters("idle");
  endtask

  task automatic test_random();
    reset_all();
    randomise_environment();
    set_partitions();
    build_pool();
    random_traffic(9000, 35, 4);
    release_all(pool);
    read_back(pool);
    final_checks();
  endtask

  // filter eviction of a held line
  task automatic evict_from_filter(int owner, line_key_t line, int first_tag, string what);
    line_key_t filler;
    int filter_set;
    filter_set = int'(line.addr[13:6]);
    for (int t = 0; t < 24; t++) begin
      if (golden.state(owner, line) == HOLD_I) begin
        return;
      end
      filler = line_at(1'b0, first_tag + t, filter_set);
      transact_quietly(1 + t % 3, REQ_READ_SHARED, filler, 4'd0);
    end
    cycles(100);
    if (golden.state(owner, line) != HOLD_I) begin
      fail($sformatf("%s: 24 lines in filter set %02h did not evict %s", what, filter_set, line_name(line)));
    end
  endtask

  task automatic test_races();
    line_key_t lines [$];
    line_key_t a;
    line_key_t p;
    line_key_t q;
    logic [14:0] key;
    logic [14:0] fill_key;
    logic [14:0] keys [$];
    logic [2:0] resp;
    int unsigned reads_start;
    int unsigned writes_start;
    int unsigned evictions_start;
    longint ready;

    reset_all();
    write_register(REG_PART_MASK0 + 8'd1, 32'h00);
    write_register(REG_PART_MASK0 + 8'd5, 32'h01);
    write_register(REG_PART_MASK0 + 8'd6, 32'h02);
    u_memory.read_latency_min = 6;
    u_memory.read_latency_max = 6;

    // same line back to back
    for (int i = 0; i < 8; i++) begin
      lines.push_back(line_at(1'b0, 'h500 + i, 'h40 + i));
    end
    warm(lines, 4'd0);
    u_mesh.forget_shared = 0;
    a = line_at(1'b0, 'h520, 'h60);
    u_memory.read_latency_min = 200;
    u_memory.read_latency_max = 200;
    keys.delete();
    keys.push_back(u_mesh.request(0, REQ_READ_SHARED, a, 4'd0));
    keys.push_back(u_mesh.request(1, REQ_READ_SHARED, a, 4'd0));
    for (int i = 0; i < 8; i++) begin
      key = u_mesh.request(2 + i % 2, REQ_READ_SHARED, lines[i], 4'd0);
    end
    cycles(120);
    if (u_mesh.answered(keys[0]) || u_mesh.answered(keys[1])) begin
      fail("same-line reads answered before memory returned the line");
    end
    for (int i = 0; i < 8; i++) begin
      if (u_mesh.busy(2 + i % 2, lines[i])) begin
        fail($sformatf("hit on %s held behind a same-line miss", line_name(lines[i])));
      end
    end
    wait_quiet("same line back to back");
    u_memory.read_latency_min = 6;
    u_memory.read_latency_max = 6;

    // same set, both issue phases
    for (int gap = 2; gap <= 4; gap++) begin
      p = line_at(1'b0, 'h600 + gap, 'h70 + gap);
      q = line_at(1'b0, 'h610 + gap, 'h70 + gap);
      ready = u_mesh.now + 4;
      key = u_mesh.request_as(0, cluster_id[0], REQ_READ_SHARED, p, 4'd0, 1'b0, 1'b0, ready);
      key = u_mesh.request_as(1, cluster_id[1], REQ_READ_SHARED, q, 4'd0, 1'b0, 1'b0, ready + gap);
      wait_quiet("same set");
      reads_start = axi_reads_seen;
      transact_quietly(3, REQ_READ_SHARED, p, 4'd0);
      transact_quietly(3, REQ_READ_SHARED, q, 4'd0);
      expect_reads(reads_start, 0, $sformatf("rereads of two lines filled %0d cycles apart", gap));
      transact_quietly(2, REQ_READ_UNIQUE, p, 4'd0);
      transact_quietly(2, REQ_READ_UNIQUE, q, 4'd0);
      if (golden.state(0, p) != HOLD_I || golden.state(1, q) != HOLD_I) begin
        fail($sformatf("ReadUnique did not snoop the first readers of lines filled %0d cycles apart", gap));
      end
      transact_quietly(2, REQ_EVICT, p, 4'd0);
      transact_quietly(2, REQ_EVICT, q, 4'd0);
    end

    // fill against filter eviction
    a = line_at(1'b0, 'h700, 'h90);
    u_mesh.hold_comp_ack[golden.holding(0, a)] = 1;
    key = u_mesh.request(0, REQ_READ_SHARED, a, 4'd0);
    wait_answered(key, "fill held at CompAck");
    for (int t = 0; t < 12; t++) begin
      key = u_mesh.request(1 + t % 3, REQ_READ_SHARED, line_at(1'b0, 'h710 + t, 'h90), 4'd0);
      cycles(10);
    end
    cycles(300);
    u_mesh.hold_comp_ack.delete();
    wait_quiet("fill against filter eviction");

    // write data crossing a snoop
    a = line_at(1'b0, 'h800, 'hb0);
    transact(0, REQ_READ_UNIQUE, a, 4'd0, resp);
    u_mesh.store(0, a);
    key = u_mesh.request_held(0, REQ_WRITE_BACK_FULL, a, 4'd0);
    evict_from_filter(0, a, 'h810, "write crossing a snoop");
    cycles(200);
    writes_start = axi_writes_seen;
    u_mesh.release_request(key);
    wait_quiet("write crossing a snoop");
    expect_writes(writes_start, 0, "data sent with state I");
    transact_quietly(2, REQ_READ_SHARED, a, 4'd0);

    // the discarded write left the other filter entries of its set in place
    for (int t = 0; t < 24; t++) begin
      p = line_at(1'b0, 'h810 + t, 'hb0);
      if (golden.holders(p) != 0) begin
        transact_quietly(0, REQ_READ_UNIQUE, p, 4'd0);
      end
    end

    // stored data forwarded
    a = line_at(1'b0, 'h900, 'hc0);
    transact(0, REQ_READ_UNIQUE, a, 4'd0, resp);
    u_mesh.store(0, a);
    reads_start = axi_reads_seen;
    transact(1, REQ_READ_UNIQUE, a, 4'd0, resp);
    expect_resp(resp, RESP_UD_PD, "ReadUnique of a line another cluster stored");
    expect_reads(reads_start, 0, "ReadUnique served by snoop data");

    // CleanUnique of a dirty SLC line
    transact_quietly(1, REQ_WRITE_BACK_FULL, a, 4'd0);
    transact(2, REQ_READ_SHARED, a, 4'd0, resp);
    writes_start = axi_writes_seen;
    transact(2, REQ_CLEAN_UNIQUE, a, 4'd0, resp);
    expect_writes(writes_start, 1, "CleanUnique of a dirty SLC line");
    transact_quietly(2, REQ_EVICT, a, 4'd0);
    transact_quietly(3, REQ_READ_SHARED, a, 4'd0);

    // dirty snoop data with no way
    a = line_at(1'b0, 'h980, 'hc8);
    transact(0, REQ_READ_UNIQUE, a, 4'd0, resp);
    u_mesh.store(0, a);
    writes_start = axi_writes_seen;
    transact(1, REQ_READ_SHARED, a, 4'd1, resp);
    wait_quiet("dirty snoop data with no way");
    expect_writes(writes_start, 1, "dirty snoop data with no way free");

    // fill, store, filter eviction, reread
    a = line_at(1'b0, 'ha00, 'hd0);
    transact(0, REQ_READ_SHARED, a, 4'd0, resp);
    expect_resp(resp, RESP_SC, "ReadShared miss that fills");
    transact(0, REQ_CLEAN_UNIQUE, a, 4'd0, resp);
    u_mesh.store(0, a);
    evict_from_filter(0, a, 'ha10, "store then filter eviction");
    transact_quietly(1, REQ_READ_SHARED, a, 4'd0);

    // fill waiting for a busy bank
    lines.delete();
    for (int i = 0; i < 16; i++) begin
      lines.push_back(line_at(1'b0, 'hb00 + i, 'h10 + i));
    end
    warm(lines, 4'd6);
    p = line_at(1'b0, 'hb40, 'he0);
    q = line_at(1'b0, 'hb41, 'he0);
    u_mesh.forget_shared = 1;
    transact_quietly(0, REQ_READ_SHARED, p, 4'd5);
    for (int k = 0; k < 48; k++) begin
      key = u_mesh.request(2 + k % 2, REQ_READ_SHARED, lines[k % 16], 4'd0);
      if (k == 6) begin
        fill_key = u_mesh.request(1, REQ_READ_SHARED, q, 4'd5);
      end
      if (k == 8) begin
        wait_answered(fill_key, "fill during the hit stream");
        key = u_mesh.request(0, REQ_READ_SHARED, q, 4'd0);
      end
      while (u_mesh.queued() > 2) begin
        @(posedge clk);
      end
      wait_free(2 + (k + 1) % 2, lines[(k + 1) % 16]);
    end
    wait_quiet("fill against a busy bank");
    u_mesh.forget_shared = 0;

    // CleanUnique held at CompAck
    a = line_at(1'b0, 'hd00, 'h22);
    transact_quietly(0, REQ_READ_SHARED, a, 4'd0);
    transact_quietly(1, REQ_READ_SHARED, a, 4'd0);
    u_mesh.hold_comp_ack[golden.holding(0, a)] = 1;
    key = u_mesh.request(0, REQ_CLEAN_UNIQUE, a, 4'd0);
    wait_answered(key, "CleanUnique held at CompAck");
    fill_key = u_mesh.request(2, REQ_READ_SHARED, a, 4'd0);
    cycles(300);
    if (u_mesh.answered(fill_key)) begin
      fail("ReadShared answered while a CleanUnique of its line awaited CompAck");
    end
    u_mesh.hold_comp_ack.delete();
    wait_quiet("CleanUnique held at CompAck");
    transact_quietly(3, REQ_READ_SHARED, a, 4'd0);

    // CleanUnique racing a ReadShared
    for (int gap = 0; gap < 4; gap++) begin
      a = line_at(1'b0, 'hd10 + gap, 'h24 + gap);
      transact_quietly(0, REQ_READ_SHARED, a, 4'd0);
      transact_quietly(1, REQ_READ_SHARED, a, 4'd0);
      ready = u_mesh.now + 4;
      key = u_mesh.request_as(0, cluster_id[0], REQ_CLEAN_UNIQUE, a, 4'd0, 1'b0, 1'b0, ready);
      key = u_mesh.request_as(2, cluster_id[2], REQ_READ_SHARED, a, 4'd0, 1'b0, 1'b0, ready + gap);
      wait_quiet("CleanUnique racing a ReadShared");
      if (golden.state(0, a) == HOLD_UC) begin
        u_mesh.store(0, a);
      end
      transact_quietly(3, REQ_READ_SHARED, a, 4'd0);
    end

    // clean write over a dirty SLC line
    a = line_at(1'b0, 'hd20, 'h2a);
    transact(1, REQ_READ_UNIQUE, a, 4'd0, resp);
    u_mesh.store(1, a);
    transact(0, REQ_READ_SHARED, a, 4'd5, resp);
    transact_quietly(1, REQ_WRITE_BACK_FULL, a, 4'd5);
    transact_quietly(0, REQ_EVICT, a, 4'd0);
    writes_start = axi_writes_seen;
    transact_quietly(2, REQ_READ_SHARED, line_at(1'b0, 'hd21, 'h2a), 4'd5);
    wait_quiet("clean write over a dirty SLC line");
    expect_writes(writes_start, 1, "dirty line replaced after a clean write hit it");
    transact_quietly(3, REQ_READ_SHARED, a, 4'd0);

    // filter eviction while a hit awaits CompAck
    // new lines go on into the set until eight other lines have been evicted, because the pointer
    // then has passed every way, and a freed way takes the next line without an eviction
    a = line_at(1'b0, 'hd30, 'h2c);
    transact(1, REQ_READ_UNIQUE, a, 4'd0, resp);
    u_mesh.store(1, a);
    transact_quietly(1, REQ_WRITE_BACK_FULL, a, 4'd5);
    u_mesh.hold_comp_ack[golden.holding(0, a)] = 1;
    key = u_mesh.request(0, REQ_READ_SHARED, a, 4'd0);
    wait_answered(key, "hit held at CompAck");
    evictions_start = evictions_seen;
    for (int t = 0; t < 40 && evictions_seen - evictions_start < 8; t++) begin
      key = u_mesh.request(1 + t % 3, REQ_READ_SHARED, line_at(1'b0, 'hd80 + t, 'h2c), 4'd5);
      cycles(12);
    end
    cycles(300);
    note($sformatf("%0d filter evictions in the set of %s while its CompAck was withheld", evictions_seen - evictions_start, line_name(a)));
    u_mesh.hold_comp_ack.delete();
    wait_quiet("filter eviction while a hit awaits CompAck");
    for (int t = 0; t < 40 && golden.state(0, a) != HOLD_I; t++) begin
      transact_quietly(1 + t % 3, REQ_READ_SHARED, line_at(1'b0, 'hdf0 + t, 'h2c), 4'd5);
    end
    if (golden.state(0, a) != HOLD_I) begin
      fail($sformatf("%s not evicted after %0d filter evictions in its set", line_name(a), evictions_seen - evictions_start));
    end

    // chained requests and a filter eviction of their line
    a = line_at(1'b0, 'hd60, 'h2e);
    u_mesh.hold_comp_ack[golden.holding(0, a)] = 1;
    key = u_mesh.request(0, REQ_READ_SHARED, a, 4'd0);
    wait_answered(key, "first request of a chain");
    key = u_mesh.request(1, REQ_READ_SHARED, a, 4'd0);
    key = u_mesh.request(2, REQ_READ_UNIQUE, a, 4'd0);
    key = u_mesh.request(3, REQ_READ_SHARED, a, 4'd0);
    cycles(20);
    evictions_start = evictions_seen;
    for (int t = 0; t < 40 && evictions_seen - evictions_start < 8; t++) begin
      key = u_mesh.request(1 + t % 3, REQ_READ_SHARED, line_at(1'b0, 'hdc0 + t, 'h2e), 4'd0);
      cycles(12);
    end
    cycles(200);
    u_mesh.hold_comp_ack.delete();
    wait_quiet("chained requests and a filter eviction");

    // request right behind the fill that evicts its dirty line
    for (int gap = 1; gap <= 3; gap++) begin
      p = line_at(1'b0, 'hf80 + gap * 2, 'h3c + gap);
      q = line_at(1'b0, 'hf81 + gap * 2, 'h3c + gap);
      transact(3, REQ_READ_UNIQUE, p, 4'd0, resp);
      u_mesh.store(3, p);
      transact_quietly(3, REQ_WRITE_BACK_FULL, p, 4'd5);
      cycles(30);
      ready = u_mesh.now + 4;
      key = u_mesh.request_as(2, cluster_id[2], REQ_READ_SHARED, q, 4'd5, 1'b0, 1'b0, ready);
      key = u_mesh.request_as(1, cluster_id[1], REQ_READ_SHARED, p, 4'd0, 1'b0, 1'b0, ready + gap);
      wait_quiet("request behind the eviction of its dirty line");
    end

    // a replayed request keeps its own partition
    // reads held at CompAck fill the tracker step by step, so that the replay comes from entries across it
    for (int depth = 0; depth <= 18; depth++) begin
      a = line_at(1'b0, 'h1000 + depth, 'h3a);
      transact(0, REQ_READ_UNIQUE, a, 4'd0, resp);
      u_mesh.store(0, a);
      for (int i = 0; i < depth; i++) begin
        p = line_at(1'b0, 'h1100 + depth * 32 + i, 'h50 + i);
        u_mesh.hold_comp_ack[golden.holding(3, p)] = 1;
        key = u_mesh.request(3, REQ_READ_SHARED, p, 4'd0);
      end
      u_mesh.hold_comp_ack[golden.holding(2, a)] = 1;
      key = u_mesh.request(2, REQ_READ_UNIQUE, a, 4'd0);
      wait_answered(key, "ReadUnique held at CompAck");
      fill_key = u_mesh.request(1, REQ_READ_SHARED, a, 4'd1);
      cycles(10);
      key = u_mesh.request(2, REQ_READ_SHARED, line_at(1'b0, 'h1020 + depth, 'h3b), 4'd0);
      cycles(40);
      writes_start = axi_writes_seen;
      u_mesh.hold_comp_ack.delete();
      wait_done(fill_key, "ReadShared of partition 1 behind a ReadUnique");
      wait_quiet("replay in partition 1");
      expect_writes(writes_start, 1, $sformatf("dirty snoop data for a replayed ReadShared of a partition with no way, %0d reads open", depth));
    end

    // chains over the whole tracker
    lines.delete();
    for (int i = 0; i < 8; i++) begin
      a = line_at(1'b0, 'he00 + i, 'h32 + i);
      lines.push_back(a);
      transact(3, REQ_READ_UNIQUE, a, 4'd0, resp);
      u_mesh.store(3, a);
      u_mesh.hold_comp_ack[golden.holding(0, a)] = 1;
    end
    keys.delete();
    foreach (lines[i]) begin
      keys.push_back(u_mesh.request(0, REQ_READ_SHARED, lines[i], 4'd0));
    end
    foreach (keys[i]) begin
      wait_answered(keys[i], "ReadShared that opens a chain");
    end
    foreach (lines[i]) begin
      key = u_mesh.request(1, REQ_READ_SHARED, lines[i], 4'd0);
      key = u_mesh.request(3, REQ_WRITE_BACK_FULL, lines[i], 4'd0);
      key = u_mesh.request(2, REQ_READ_UNIQUE, lines[i], 4'd0);
    end
    cycles(400);
    u_mesh.hold_comp_ack.delete();
    wait_quiet("chains over the whole tracker");
    final_checks();
  endtask

  task automatic test_credits();
    line_key_t lines [$];
    line_key_t a;
    logic [14:0] keys [$];
    logic [14:0] key;
    logic [14:0] write_key;
    logic [2:0] resp;
    int finished;

    reset_all();
    for (int i = 0; i < 16; i++) begin
      lines.push_back(line_at(1'b0, 'hc00 + i, 'h20 + i));
    end
    warm(lines, 4'd0);
    u_mesh.forget_shared = 0;
    cycles(50);

    // data credits withheld
    u_mesh.credit_limit[TX_DAT] = 0;
    keys.delete();
    for (int i = 0; i < 12; i++) begin
      keys.push_back(u_mesh.request(i % CLUSTERS, REQ_READ_SHARED, lines[i], 4'd0));
    end
    cycles(400);
    finished = 0;
    foreach (keys[i]) begin
      finished += int'(u_mesh.done(keys[i]));
    end
    if (finished != 7) begin
      fail($sformatf("%0d of 12 reads finished on 15 data credits, expected 7", finished));
    end
    for (int limit = 1; limit <= 15; limit++) begin
      u_mesh.credit_limit[TX_DAT] = limit;
      cycles(30);
    end
    wait_quiet("data credits released");
    release_all(lines);

    // response credits withheld
    cycles(50);
    u_mesh.credit_limit[TX_RSP] = 0;
    keys.delete();
    for (int i = 0; i < 16; i++) begin
      keys.push_back(u_mesh.request(i % CLUSTERS, REQ_READ_SHARED, lines[i], 4'd0));
    end
    cycles(300);
    foreach (keys[i]) begin
      if (!u_mesh.answered(keys[i])) begin
        fail("read not answered while only responses were short of credits");
      end
    end
    u_mesh.credit_limit[TX_RSP] = 1;
    cycles(100);
    u_mesh.credit_limit[TX_RSP] = 15;
    wait_quiet("response credits released");
    cycles(50);
    keys.delete();
    for (int i = 0; i < 16; i++) begin
      keys.push_back(u_mesh.request(i % CLUSTERS, REQ_EVICT, lines[i], 4'd0));
    end
    u_mesh.credit_limit[TX_RSP] = 0;
    cycles(300);
    finished = 0;
    foreach (keys[i]) begin
      finished += int'(u_mesh.done(keys[i]));
    end
    if (finished != 15) begin
      fail($sformatf("%0d of 16 Evicts finished on 15 response credits", finished));
    end
    u_mesh.credit_limit[TX_RSP] = 2;
    wait_quiet("Comp after response credits released");
    u_mesh.credit_limit[TX_RSP] = 15;

    // snoop credits withheld
    for (int i = 0; i < 16; i++) begin
      keys.push_back(u_mesh.request(0, REQ_READ_SHARED, lines[i], 4'd0));
    end
    wait_quiet("shared copies");
    cycles(50);
    cycles(20);
    u_mesh.credit_limit[TX_SNP] = 0;
    for (int i = 0; i < 16; i++) begin
      keys.push_back(u_mesh.request(1, REQ_READ_UNIQUE, lines[i], 4'd0));
    end
    cycles(400);
    finished = 0;
    foreach (lines[i]) begin
      finished += int'(golden.state(0, lines[i]) == HOLD_I);
    end
    if (finished != 15) begin
      fail($sformatf("%0d of 16 lines snooped on 15 snoop credits", finished));
    end
    u_mesh.credit_limit[TX_SNP] = 1;
    cycles(100);
    u_mesh.credit_limit[TX_SNP] = 15;
    wait_quiet("snoop credits released");
    for (int i = 0; i < 16; i++) begin
      if (golden.state(1, lines[i]) == HOLD_I || golden.state(0, lines[i]) != HOLD_I) begin
        fail($sformatf("ReadUnique of %s did not leave cluster 1 the only holder", line_name(lines[i])));
      end
    end
    release_all(lines);

    // misses on two and three data credits
    // the slice keeps the credits it already holds, so hits use them up before the misses start
    for (int limit = 2; limit <= 3; limit++) begin
      u_mesh.credit_limit[TX_DAT] = limit;
      for (int i = 0; i < 8; i++) begin
        keys.push_back(u_mesh.request(i % CLUSTERS, REQ_READ_SHARED, lines[i], 4'd0));
      end
      wait_quiet($sformatf("hits on %0d data credits", limit));
      for (int i = 0; i < 12; i++) begin
        keys.push_back(u_mesh.request(i % CLUSTERS, REQ_READ_SHARED, line_at(1'b0, 'hc40 + limit * 16 + i, 'h60 + i), 4'd0));
        keys.push_back(u_mesh.request((i + 1) % CLUSTERS, REQ_READ_SHARED, lines[i], 4'd0));
      end
      wait_quiet($sformatf("misses and hits on %0d data credits", limit));
      release_all(lines);
    end
    u_mesh.credit_limit[TX_DAT] = 15;

    // replayed hit waits for data credits
    a = line_at(1'b0, 'hc80, 'h70);
    transact(0, REQ_READ_UNIQUE, a, 4'd0, resp);
    u_mesh.store(0, a);
    u_mesh.answer_delay_min = 200;
    write_key = u_mesh.request(0, REQ_WRITE_BACK_FULL, a, 4'd0);
    wait_answered(write_key, "WriteBackFull with its data held back");
    key = u_mesh.request(1, REQ_READ_SHARED, a, 4'd0);
    cycles(20);
    u_mesh.credit_limit[TX_DAT] = 0;
    for (int i = 0; i < 8 && u_mesh.credits_held[TX_DAT] >= 2; i++) begin
      transact_quietly(2, REQ_READ_SHARED, lines[i], 4'd0);
    end
    wait_done(write_key, "WriteBackFull with its data held back");
    cycles(100);
    if (u_mesh.answered(key)) begin
      fail("ReadShared replayed behind a write and answered with fewer than two data credits");
    end
    u_mesh.answer_delay_min = 0;
    u_mesh.credit_limit[TX_DAT] = 15;
    wait_quiet("replayed hit short of data credits");
    release_all(lines);

    // inbound credit returns
    u_mesh.send_credit_returns();
    wait_quiet("credit returns");
    read_back(lines);
    final_checks();
  endtask

  task automatic test_masks();
    line_key_t a;
    line_key_t lines [$];
    logic [2:0] resp;
    int unsigned reads_start;
    int unsigned writes_start;
    logic [14:0] key;

    reset_all();
    write_register(REG_PART_MASK0 + 8'd1, 32'h00);
    write_register(REG_PART_MASK0 + 8'd2, 32'h01);
    write_register(REG_PART_MASK0 + 8'd3, 32'h80);

    // mask 0 reads
    a = line_at(1'b0, 'hd00, 'h33);
    reads_start = axi_reads_seen;
    transact(0, REQ_READ_SHARED, a, 4'd1, resp);
    expect_resp(resp, RESP_UC, "ReadShared miss that cannot allocate");
    transact_quietly(0, REQ_EVICT, a, 4'd1);
    transact_quietly(1, REQ_READ_SHARED, a, 4'd0);
    expect_reads(reads_start, 2, "reread of a line that mask 0 kept out");
    transact_quietly(1, REQ_EVICT, a, 4'd0);

    // mask 0 writebacks
    writes_start = axi_writes_seen;
    for (int i = 0; i < 6; i++) begin
      a = line_at(1'b0, 'hd10 + i, 'h34 + i);
      transact(i % CLUSTERS, REQ_READ_UNIQUE, a, 4'd1, resp);
      u_mesh.store(i % CLUSTERS, a);
      transact(i % CLUSTERS, REQ_WRITE_BACK_FULL, a, 4'd1, resp);
    end
    wait_quiet("writebacks with mask 0");
    expect_writes(writes_start, 6, "dirty writebacks with mask 0");

    // one-way mask
    lines.delete();
    u_mesh.forget_shared = 1;
    for (int i = 0; i < 9; i++) begin
      lines.push_back(line_at(1'b0, 'hd40 + i, 'h44));
      transact_quietly(i % CLUSTERS, REQ_READ_SHARED, lines[i], 4'd2);
    end
    reads_start = axi_reads_seen;
    transact_quietly(0, REQ_READ_SHARED, lines[8], 4'd2);
    expect_reads(reads_start, 0, "last line filled into a one-way partition");
    for (int i = 0; i < 8; i++) begin
      transact_quietly(1, REQ_READ_SHARED, lines[i], 4'd2);
    end
    expect_reads(reads_start, 8, "lines displaced from a one-way partition");
    u_mesh.forget_shared = 0;

    // one-way mask, dirty victim
    writes_start = axi_writes_seen;
    for (int i = 0; i < 2; i++) begin
      a = line_at(1'b0, 'hd60 + i, 'h46);
      transact(2, REQ_READ_UNIQUE, a, 4'd3, resp);
      u_mesh.store(2, a);
      transact(2, REQ_WRITE_BACK_FULL, a, 4'd3, resp);
    end
    wait_quiet("dirty victim");
    expect_writes(writes_start, 1, "dirty victim of a one-way partition");

    // every way locked
    a = line_at(1'b0, 'hd80, 'h48);
    transact(3, REQ_READ_UNIQUE, a, 4'd1, resp);
    u_mesh.store(3, a);
    u_memory.hold_reads = 1;
    for (int i = 0; i < 8; i++) begin
      key = u_mesh.request(i % 3, REQ_READ_SHARED, line_at(1'b0, 'hd90 + i, 'h48), 4'd0);
    end
    cycles(60);
    writes_start = axi_writes_seen;
    key = u_mesh.request(3, REQ_WRITE_BACK_FULL, a, 4'd0);
    cycles(200);
    expect_writes(writes_start, 1, "writeback to a set with every way locked");
    if (!u_mesh.done(key)) begin
      fail("writeback to a set with every way locked did not finish while the fills waited");
    end
    key = u_mesh.request(3, REQ_READ_SHARED, line_at(1'b0, 'hda0, 'h48), 4'd0);
    cycles(50);
    u_memory.hold_reads = 0;
    wait_done(key, "read to a set with every way locked");
    expect_resp(u_mesh.result_resp[key], RESP_UC, "ReadShared to a set with every way locked");
    wait_quiet("locked set");

    // writebacks beyond the buffers
    lines.delete();
    for (int i = 0; i < 8; i++) begin
      a = line_at(1'b0, 'hdc0 + i, 'h4a + i);
      lines.push_back(a);
      transact(i % CLUSTERS, REQ_READ_UNIQUE, a, 4'd1, resp);
      u_mesh.store(i % CLUSTERS, a);
    end
    u_memory.write_latency_min = 150;
    u_memory.write_latency_max = 150;
    u_memory.ready_percent = 25;
    writes_start = axi_writes_seen;
    foreach (lines[i]) begin
      key = u_mesh.request(i % CLUSTERS, REQ_WRITE_BACK_FULL, lines[i], 4'd1);
    end
    wait_quiet("writebacks beyond the buffers");
    expect_writes(writes_start, 8, "dirty writebacks that no way can take");
    u_memory.ready_percent = 100;
    u_memory.write_latency_min = 2;
    u_memory.write_latency_max = 8;

    // a readout into the third writeback buffer
    // Two writebacks with their data held back take two buffers. A hit held at CompAck comes first,
    // second or third among them and is let go just before the CleanUnique, whose dirty SLC copy
    // is then read out into a third buffer.
    for (int place = 0; place < 3; place++) begin
      line_key_t dirty;
      line_key_t held;
      line_key_t written [2];
      logic [14:0] held_key;
      int writer;
      dirty = line_at(1'b0, 'hde0 + place, 'h58 + place);
      held = line_at(1'b0, 'hde8 + place, 'h5c + place);
      transact(3, REQ_READ_UNIQUE, dirty, 4'd0, resp);
      u_mesh.store(3, dirty);
      transact_quietly(3, REQ_WRITE_BACK_FULL, dirty, 4'd0);
      transact_quietly(2, REQ_READ_SHARED, dirty, 4'd0);
      transact_quietly(2, REQ_READ_SHARED, held, 4'd0);
      for (int w = 0; w < 2; w++) begin
        written[w] = line_at(1'b0, 'hdf0 + place * 2 + w, 'h60 + place * 2 + w);
        transact(w, REQ_READ_UNIQUE, written[w], 4'd1, resp);
        u_mesh.store(w, written[w]);
      end
      cycles(50);
      writes_start = axi_writes_seen;
      u_mesh.answer_delay_min = 200;
      u_mesh.hold_comp_ack[golden.holding(3, held)] = 1;
      writer = 0;
      for (int k = 0; k < 3; k++) begin
        if (k == place) begin
          held_key = u_mesh.request(3, REQ_READ_SHARED, held, 4'd0);
          wait_answered(held_key, "hit held at CompAck");
        end else begin
          key = u_mesh.request(writer, REQ_WRITE_BACK_FULL, written[writer], 4'd1);
          wait_answered(key, "WriteBackFull with its data held back");
          writer++;
        end
      end
      u_mesh.hold_comp_ack.delete();
      wait_done(held_key, "hit held at CompAck");
      cycles(20);
      transact(2, REQ_CLEAN_UNIQUE, dirty, 4'd0, resp);
      expect_resp(resp, RESP_UC, "CleanUnique of a dirty SLC line");
      u_mesh.answer_delay_min = 0;
      wait_quiet("readout into the third writeback buffer");
      expect_writes(writes_start, 3, "two writebacks and a CleanUnique of a dirty SLC line");
      transact_quietly(2, REQ_EVICT, dirty, 4'd0);
      transact_quietly(3, REQ_EVICT, held, 4'd0);
    end

    // one line per way and set bit
    // every line has its own tag, so that a tag row read from the wrong set never matches
    lines.delete();
    for (int way = 0; way < 8; way++) begin
      line_key_t way_lines [$];
      write_register(REG_PART_MASK0 + 8'd4, 32'(1 << way));
      for (int bit_index = -1; bit_index < 7; bit_index++) begin
        int set;
        set = bit_index < 0 ? 0 : 1 << bit_index;
        way_lines.push_back(line_at(1'b0, 'he40 + way * 8 + bit_index + 1, set | (way % 2) << 7));
      end
      warm(way_lines, 4'd4);
      lines = {lines, way_lines};
    end
    reads_start = axi_reads_seen;
    warm(lines, 4'd0);
    expect_reads(reads_start, 0, "reread of lines placed one per way and set bit");
    u_mesh.forget_shared = 0;
    final_checks();
  endtask

  task automatic test_reset_main();
    line_key_t fresh;
    logic [31:0] rdata;
    logic [14:0] key;
    bit ok;

    reset_all();
    randomise_environment();
    u_memory.read_error_every = 0;
    u_memory.write_error_every = 0;
    set_partitions();
    write_register(REG_NODE_ID, 32'h2a);
    write_register(REG_CLUSTER_ID0 + 8'd2, 32'h45);
    build_pool();

    // write pending across rst_n
    fork
      random_traffic(100000, 35, 4);
    join_none
    cycles(1200);
    @(posedge reg_clk);
    u_reg.raise(1'b1, REG_PART_MASK0 + 8'd5, 32'h3c);
    #2.0;
    main_reset_assert();
    cycles(40);
    if (traffic_running) begin
      fail("bench error: traffic still running in reset");
    end
    if (u_reg.acks_in_main_reset != 0 || cfg_ack) begin
      fail("register access acknowledged while rst_n was asserted");
    end
    main_reset_release();
    fresh = line_at(1'b0, 'he00, 'h52);
    key = u_mesh.request(0, REQ_READ_SHARED, fresh, 4'd0);
    u_reg.wait_ack(1'b1, rdata, ok);
    if (!ok) begin
      fail("register write pending across rst_n not acknowledged after release");
    end
    u_reg.lower();
    u_reg.wait_ack(1'b0, rdata, ok);
    part_mask[5] = 8'h3c;
    wait_done(key, "first request after rst_n");
    expect_configuration("after rst_n");

    // read pending across rst_n
    write_register(REG_NODE_ID, 32'h2b);
    @(posedge reg_clk);
    u_reg.raise(1'b0, REG_NODE_ID, 32'd0);
    #2.0;
    main_reset_assert();
    cycles(30);
    main_reset_release();
    u_reg.wait_ack(1'b1, rdata, ok);
    if (!ok || rdata != 32'(NODE_ID_RESET)) begin
      fail($sformatf("read pending across rst_n returned %h (ack %b), expected the reset value %h", rdata, ok, NODE_ID_RESET));
    end
    u_reg.lower();
    u_reg.wait_ack(1'b0, rdata, ok);
    wait_link();
    u_mesh.forget_shared = 0;
    u_mesh.credit_limit[TX_RSP] = 15;
    u_mesh.credit_limit[TX_SNP] = 15;
    u_mesh.credit_limit[TX_DAT] = 15;
    random_traffic(800, 30, 1);
    release_all(pool);
    read_back(pool);
    final_checks();
  endtask

  task automatic test_reset_reg();
    logic [31:0] rdata;
    bit ok;

    reset_all();
    randomise_environment();
    set_partitions();
    write_register(REG_NODE_ID, 32'h2a);
    build_pool();
    fork
      random_traffic(6000, 30, 4);
    join_none

    // request withdrawn in reset
    cycles(300);
    #1.3 reg_rst_n = 1'b0;
    repeat (3) @(posedge reg_clk);
    u_reg.raise(1'b1, REG_PART_MASK0 + 8'd15, 32'h5a);
    repeat (5) @(posedge reg_clk);
    u_reg.lower();
    repeat (3) @(posedge reg_clk);
    #1.7 reg_rst_n = 1'b1;
    u_reg.expect_value(REG_PART_MASK0 + 8'd15, 32'hff, "request withdrawn in register reset");

    // request held across reset
    @(posedge reg_clk);
    u_reg.raise(1'b1, REG_PART_MASK0 + 8'd14, 32'ha5);
    #1.0 reg_rst_n = 1'b0;
    repeat (6) @(posedge reg_clk);
    #3.0 reg_rst_n = 1'b1;
    u_reg.wait_ack(1'b1, rdata, ok);
    if (!ok) begin
      fail("request held across the register reset not acknowledged");
    end
    u_reg.lower();
    u_reg.wait_ack(1'b0, rdata, ok);
    part_mask[14] = 8'ha5;

    // reset asserted while cfg_ack is high
    // cfg_ack must be low after the first reg_clk edge in reset, which a synchronizer that
    // asserts on a clock edge rather than at once cannot give. The request stays high, so it is
    // performed again after release.
    @(posedge reg_clk);
    u_reg.raise(1'b1, REG_PART_MASK0 + 8'd13, 32'h69);
    u_reg.wait_ack(1'b1, rdata, ok);
    if (!ok) begin
      fail("write before the register reset not acknowledged");
    end
    #3.7 reg_rst_n = 1'b0;
    @(posedge reg_clk);
    #0.5;
    if (cfg_ack !== 1'b0) begin
      fail("cfg_ack still high after the first reg_clk edge with reg_rst_n asserted");
    end
    repeat (4) @(posedge reg_clk);
    #2.9 reg_rst_n = 1'b1;
    u_reg.wait_ack(1'b1, rdata, ok);
    if (!ok) begin
      fail("write held high across the register reset not acknowledged again after release");
    end
    u_reg.lower();
    u_reg.wait_ack(1'b0, rdata, ok);
    part_mask[13] = 8'h69;

    // first cycle after release
    #1.1 reg_rst_n = 1'b0;
    repeat (4) @(posedge reg_clk);
    #4.0 reg_rst_n = 1'b1;
    @(posedge reg_clk);
    u_reg.raise(1'b0, REG_NODE_ID, 32'd0);
    u_reg.wait_ack(1'b1, rdata, ok);
    if (!ok || rdata != 32'h2a) begin
      fail($sformatf("first read after the register reset returned %h (ack %b), expected 2a", rdata, ok));
    end
    u_reg.lower();
    u_reg.wait_ack(1'b0, rdata, ok);
    expect_configuration("after the register resets");

    wait (!traffic_running);
    release_all(pool);
    read_back(pool);
    final_checks();
  endtask

  task automatic test_registers();
    logic [7:0] unmapped [$] = '{8'h03, 8'h08, 8'h0c, 8'h0f, 8'h28, 8'h2f, 8'h30, 8'h40, 8'h7f, 8'h80, 8'hc5, 8'hff};
    line_key_t lines [$];
    line_key_t a;
    logic [14:0] key;
    logic [2:0] resp;
    int count;

    reset_all();

    // reset values
    expect_configuration("reset value");
    u_reg.expect_value(REG_STATUS, 32'd0, "status after reset");
    for (int i = 0; i < EVENT_COUNTERS; i++) begin
      u_reg.expect_value(REG_COUNT0 + 8'(i), 32'd0, "counter after reset");
    end
    foreach (unmapped[i]) begin
      u_reg.expect_value(unmapped[i], 32'd0, "unmapped");
    end

    // field widths and read-only
    for (int pass = 0; pass < 3; pass++) begin
      logic [31:0] pattern;
      pattern = pass == 0 ? 32'hffff_ffff : (pass == 1 ? 32'h0000_0000 : 32'h5555_aa2a);
      write_register(REG_ID, pattern);
      write_register(REG_STATUS, pattern);
      write_register(REG_NODE_ID, pattern);
      for (int c = 0; c < CLUSTERS; c++) begin
        write_register(REG_CLUSTER_ID0 + 8'(c), pattern ^ 32'(c * 9));
      end
      for (int p = 0; p < PARTITIONS; p++) begin
        write_register(REG_PART_MASK0 + 8'(p), pattern ^ 32'(p * 37));
      end
      foreach (unmapped[i]) begin
        u_reg.write(unmapped[i], pattern);
      end
      expect_configuration($sformatf("write pattern %h", pattern));
      u_reg.expect_value(REG_STATUS, 32'd0, "status after writes");
      foreach (unmapped[i]) begin
        u_reg.expect_value(unmapped[i], 32'd0, "unmapped after a write");
      end
    end

    // new node IDs in use
    write_register(REG_NODE_ID, 32'h2a);
    write_register(REG_CLUSTER_ID0 + 8'd0, 32'h11);
    write_register(REG_CLUSTER_ID0 + 8'd1, 32'h22);
    write_register(REG_CLUSTER_ID0 + 8'd2, 32'h33);
    write_register(REG_CLUSTER_ID0 + 8'd3, 32'h44);
    for (int p = 0; p < PARTITIONS; p++) begin
      write_register(REG_PART_MASK0 + 8'(p), 32'hff);
    end
    for (int i = 0; i < 8; i++) begin
      a = line_at(1'b0, 'hf00 + i, 'h60 + i);
      transact_quietly(i % CLUSTERS, REQ_READ_SHARED, a, 4'(i));
      transact_quietly((i + 1) % CLUSTERS, REQ_READ_UNIQUE, a, 4'(i));
      u_mesh.store((i + 1) % CLUSTERS, a);
      transact_quietly((i + 2) % CLUSTERS, REQ_READ_SHARED, a, 4'(i));
    end
    a = line_at(1'b1, 'hf10, 'h70);
    key = u_mesh.request_as(0, 7'h55, REQ_READ_SHARED, a, 4'd0, 1'b0, 1'b0, u_mesh.now);
    wait_done(key, "ReadShared from an unknown SrcID");
    transact_quietly(1, REQ_READ_UNIQUE, a, 4'd0);
    wait_quiet("node IDs");
    expect_counters("after traffic with new node IDs");

    // status under load
    u_memory.hold_reads = 1;
    for (int i = 0; i < 3; i++) begin
      key = u_mesh.request(i, REQ_READ_SHARED, line_at(1'b0, 'hf20 + i, 'h78 + i), 4'd0);
    end
    cycles(100);
    u_reg.expect_value(REG_STATUS, 32'h0000_0301, "status with three reads waiting");
    u_memory.hold_reads = 0;
    wait_quiet("status");
    u_reg.expect_value(REG_STATUS, 32'd0, "status at rest");

    // a hit awaiting CompAck holds an entry and no buffer
    a = line_at(1'b0, 'hf30, 'h7c);
    transact_quietly(0, REQ_READ_SHARED, a, 4'd0);
    cycles(50);
    u_mesh.hold_comp_ack[golden.holding(1, a)] = 1;
    key = u_mesh.request(1, REQ_READ_SHARED, a, 4'd0);
    wait_answered(key, "hit held at CompAck");
    u_reg.expect_value(REG_STATUS, 32'h0000_0101, "status with a hit awaiting CompAck");
    u_mesh.hold_comp_ack.delete();
    wait_quiet("hit held at CompAck");
    u_reg.expect_value(REG_STATUS, 32'd0, "status after the CompAck");

    // event counters
    for (int i = 0; i < EVENT_COUNTERS; i++) begin
      u_reg.write(REG_COUNT0 + 8'(i), 32'hdead_beef);
      u_reg.expect_value(REG_COUNT0 + 8'(i), 32'd0, "counter after a clearing write");
    end
    clear_events();
    lines.delete();
    for (int i = 0; i < 10; i++) begin
      lines.push_back(line_at(1'b0, 'hf40 + i, 'h80 + i));
    end
    u_memory.read_error_every = 4;
    warm(lines, 4'd0);
    u_memory.read_error_every = 0;
    warm(lines, 4'd0);
    expect_lookups(10, 10, 10, "ten misses then ten hits");
    write_register(REG_PART_MASK0 + 8'd1, 32'h00);
    u_memory.write_error_every = 1;
    a = line_at(1'b0, 'hf60, 'h90);
    transact(0, REQ_READ_UNIQUE, a, 4'd0, resp);
    u_mesh.store(0, a);
    transact(0, REQ_WRITE_BACK_FULL, a, 4'd1, resp);
    wait_quiet("write error");
    u_memory.write_error_every = 0;
    expect_counters("counters");
    count = int'(axi_reads_seen);
    u_reg.write(REG_COUNT0 + 8'(EV_AXI_READ), 32'd0);
    u_reg.expect_value(REG_COUNT0 + 8'(EV_AXI_READ), 32'd0, "AXI reads after a clearing write");
    u_reg.expect_value(REG_COUNT0 + 8'(EV_AXI_WRITE), axi_writes_seen, "AXI writes left alone");
    axi_reads_seen = 0;
    if (count == 0) begin
      fail("no AXI reads counted by the bench");
    end
    final_checks();
  endtask

  // review cases, each after its own reset
  localparam int CASE_ERROR_LIMIT = 8;
  localparam int CASE_CYCLE_LIMIT = 60000;

  task automatic default_environment();
    for (int ch = 0; ch < 3; ch++) begin
      u_mesh.credit_limit[ch] = TX_CREDIT_MAX;
      u_mesh.credit_return_delay[ch] = 2;
    end
    u_mesh.request_gap = 1;
    u_mesh.answer_delay_min = 0;
    u_mesh.answer_delay_max = 0;
    u_mesh.comp_ack_delay_max = 0;
    u_mesh.data_gaps = 0;
    u_mesh.forget_shared = 0;
    u_mesh.varied_answers = 0;
    u_mesh.dataless_answers = 0;
    u_mesh.hold_comp_ack.delete();
    u_mesh.late_comp_ack.delete();
    u_mesh.give_up_on_snoop.delete();
    u_memory.ready_percent = 100;
    u_memory.read_latency_min = 4;
    u_memory.read_latency_max = 12;
    u_memory.write_latency_min = 2;
    u_memory.write_latency_max = 8;
    u_memory.hold_reads = 0;
    u_memory.data_gaps = 0;
    u_memory.read_error_every = 0;
    u_memory.write_error_every = 0;
    u_memory.interleave = 0;
    u_memory.first_beats_first = 0;
    u_memory.gather_reads = 0;
    u_memory.hold_aw = 0;
    u_memory.hold_ar = 0;
    u_memory.errors_on_both_beats = 0;
    u_memory.b_with_read_error = 0;
  endtask

  // these live in the module because Verilator loses a task's own variables in the processes it forks
  int case_index;
  int case_start;

  task automatic review_case(int index, string name);
    case_index = index;
    case_start = errors;
    test_name = {"review ", name};
    default_environment();
    fork
      review_body(case_index);
      wait (errors - case_start >= CASE_ERROR_LIMIT);
      begin
        cycles(CASE_CYCLE_LIMIT);
        fail($sformatf("sub-case still running after %0d cycles", CASE_CYCLE_LIMIT));
      end
    join_any
    disable fork;
    if (errors == case_start) begin
      $display("CASE %s PASS", name);
    end else begin
      $display("CASE %s FAIL %0d errors", name, errors - case_start);
    end
  endtask

  task automatic review_body(int index);
    case (index)
      0: review_power_up_without_request();
      1: review_power_up();
      2: review_reset_mid_traffic();
      3: review_eviction_overtake_filter();
      4: review_eviction_overtake_victim();
      5: review_snoop_waits_every_ack();
      6: review_eviction_waits_every_ack();
      7: review_false_tag_discarded_write();
      8: review_false_tag_write_state_i();
      9: review_false_tag_clean_snoop();
      10: review_unique_hit_sharer();
      11: review_unique_hit_sharer_refill();
      12: review_miss_interleave();
      13: review_miss_stream();
      14: review_no_way_snooped_reads();
      15: review_shared_snoop_final_state_i();
      16: review_read_shared_passes_waiting();
      17: review_axi_counts_at_transfer();
      18: review_axi_errors_same_cycle();
      19: review_readout_across_tracker();
      20: review_eviction_after_shared_state_i();
      default: fail($sformatf("no review case %0d", index));
    endcase
  endtask

  // power_up_without_request runs first, because it needs the power-up state of the register port
  task automatic test_review();
    string names [21] = '{"power_up_without_request", "power_up", "reset_mid_traffic", "eviction_overtake_filter",
      "eviction_overtake_victim", "snoop_waits_every_ack", "eviction_waits_every_ack", "false_tag_discarded_write",
      "false_tag_write_state_i", "false_tag_clean_snoop", "unique_hit_sharer", "unique_hit_sharer_refill",
      "miss_interleave", "miss_stream", "no_way_snooped_reads", "shared_snoop_final_state_i",
      "read_shared_passes_waiting", "axi_counts_at_transfer", "axi_errors_same_cycle",
      "readout_across_tracker", "eviction_after_shared_state_i"};
    error_limit = 200;
    foreach (names[i]) begin
      review_case(i, names[i]);
    end
    test_name = "review";
  endtask

  // nothing leaves the slice until the tag clear after reset has ended
  task automatic expect_cleared_first(logic [14:0] key, longint released, string what);
    int unsigned reads_start;
    int unsigned writes_start;
    reads_start = axi_reads_seen;
    writes_start = axi_writes_seen;
    while (u_mesh.now - released < 256) begin
      @(posedge clk);
      if (u_mesh.tx_flits[TX_RSP] + u_mesh.tx_flits[TX_SNP] + u_mesh.tx_flits[TX_DAT] != 0 || axi_reads_seen != reads_start || axi_writes_seen != writes_start) begin
        fail($sformatf("%s: CHI flit or AXI request %0d cycles after rst_n rose, before the 256-cycle tag clear could end", what, u_mesh.now - released));
        break;
      end
    end
    wait_answered(key, what);
  endtask

  // way 0 of the other line's SLC set keeps that line's data with its tag invalid
  task automatic stale_way(line_key_t other);
    transact_quietly(2, REQ_READ_SHARED, other, 4'd5);
    transact_quietly(3, REQ_READ_UNIQUE, other, 4'd0);
  endtask

  task automatic fill_filter_set(line_key_t line, int first_tag);
    for (int t = 0; t < 15; t++) begin
      transact_quietly(2 + t % 2, REQ_READ_SHARED, line_at(1'b0, first_tag + t, int'(line.addr[13:6])), 4'd0);
    end
  endtask

  // the eviction leaves the slice only after the CompAck it waits for
  task automatic expect_evicted(line_key_t line, cluster_mask_t clusters, string what);
    for (int i = 0; i < 2000 && (golden.holders(line) & clusters) != 0; i++) begin
      @(posedge clk);
    end
    if ((golden.holders(line) & clusters) != 0) begin
      fail($sformatf("%s: 15 lines in its filter set did not evict %s from cluster mask %b", what, line_name(line), golden.holders(line) & clusters));
    end
  endtask

  task automatic wait_done_quietly(logic [14:0] key, int limit);
    for (int i = 0; i < limit && !u_mesh.done(key); i++) begin
      @(posedge clk);
    end
  endtask

  task automatic review_power_up();
    line_key_t lines [$];
    line_key_t first;
    logic [14:0] key;
    logic [2:0] resp;
    longint released;
    int unsigned reads_start;

    // the run is started with +verilator+rand+reset+2, so the macros power up with random rows
    #(period_ns * 0.3);
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    cycles(8);
    forget_system();
    @(posedge reg_clk);
    @(posedge reg_clk);
    #(REG_PERIOD_NS * 0.3) reg_rst_n = 1'b1;
    @(posedge clk);
    #(period_ns * 0.4) rst_n = 1'b1;
    released = u_mesh.now;
    first = line_at(1'b0, 'h2000, 'h11);
    key = u_mesh.request(0, REQ_READ_SHARED, first, 4'd0);
    expect_cleared_first(key, released, "first request after power-up");
    wait_quiet("first request after power-up");

    reads_start = axi_reads_seen;
    for (int i = 0; i < 64; i++) begin
      lines.push_back(line_at(1'b0, 'h2010 + i, i * 4 + 2));
    end
    warm(lines, 4'd0);
    expect_reads(reads_start, 64, "first reads of 64 lines after power-up");
    for (int t = 0; t < 12; t++) begin
      transact_quietly(t % CLUSTERS, REQ_READ_SHARED, line_at(1'b0, 'h2060 + t, 'h91), 4'd0);
    end
    for (int i = 0; i < 8; i++) begin
      transact(i % CLUSTERS, REQ_READ_UNIQUE, lines[i], 4'd0, resp);
      u_mesh.store(i % CLUSTERS, lines[i]);
      transact_quietly(i % CLUSTERS, REQ_WRITE_BACK_FULL, lines[i], 4'd0);
    end
    read_back(lines);
    final_checks();
  endtask

  task automatic review_reset_mid_traffic();
    line_key_t stale;
    line_key_t pending;
    line_key_t dirty;
    line_key_t owned;
    logic [14:0] key;
    logic [2:0] resp;
    longint released;
    int unsigned reads_start;

    reset_all();
    write_register(REG_PART_MASK0 + 8'd5, 32'h01);
    stale = line_at(1'b0, 'h2100, 'h21);
    pending = line_at(1'b0, 'h2101, 'ha1);
    dirty = line_at(1'b0, 'h2102, 'h23);
    owned = line_at(1'b0, 'h2103, 'h24);
    stale_way(stale);
    transact(1, REQ_READ_UNIQUE, dirty, 4'd0, resp);
    u_mesh.store(1, dirty);
    transact_quietly(1, REQ_WRITE_BACK_FULL, dirty, 4'd0);
    transact_quietly(0, REQ_READ_UNIQUE, owned, 4'd0);

    // reset with a fill's AXI read outstanding
    u_memory.hold_reads = 1;
    reads_start = axi_reads_seen;
    key = u_mesh.request(0, REQ_READ_SHARED, pending, 4'd5);
    for (int i = 0; i < 6; i++) begin
      key = u_mesh.request(1 + i % 3, REQ_READ_SHARED, line_at(1'b0, 'h2110 + i, 'h30 + i), 4'd0);
    end
    for (int i = 0; i < 400 && !(reads_fetched.exists(pending) && reads_fetched[pending] > 0); i++) begin
      @(posedge clk);
    end
    if (!(reads_fetched.exists(pending) && reads_fetched[pending] > 0)) begin
      fail($sformatf("no AXI read of %s before the reset", line_name(pending)));
    end
    cycles(3);
    main_reset_assert();
    cycles(20);
    u_memory.hold_reads = 0;
    main_reset_release();
    released = u_mesh.now;
    key = u_mesh.request(1, REQ_READ_SHARED, pending, 4'd0);
    expect_cleared_first(key, released, "first request after rst_n");
    wait_done(key, "read of a line whose fill was cut by rst_n");
    transact_quietly(2, REQ_READ_SHARED, dirty, 4'd0);
    transact_quietly(1, REQ_READ_UNIQUE, owned, 4'd0);
    transact_quietly(3, REQ_READ_SHARED, stale, 4'd0);
    final_checks();
  endtask

  task automatic review_eviction_overtake_filter();
    line_key_t line;
    logic [14:0] owner_key;
    logic [14:0] reader_key;

    reset_all();
    line = line_at(1'b0, 'h2200, 'h40);
    u_mesh.hold_comp_ack[golden.holding(0, line)] = 1;
    owner_key = u_mesh.request(0, REQ_READ_UNIQUE, line, 4'd0);
    wait_answered(owner_key, "ReadUnique held at CompAck");
    reader_key = u_mesh.request(1, REQ_READ_SHARED, line, 4'd0);
    cycles(20);
    fill_filter_set(line, 'h2210);
    cycles(50);
    if (u_mesh.answered(reader_key)) begin
      fail("ReadShared answered while the ReadUnique before it awaited CompAck");
    end

    // the owner writes the line as soon as its CompAck has gone
    u_mesh.hold_comp_ack.delete();
    wait_done_quietly(owner_key, 2000);
    if (golden.state(0, line) == HOLD_UC) begin
      u_mesh.store(0, line);
    end else begin
      fail($sformatf("owner of %s lost its copy before it sent CompAck", line_name(line)));
    end
    for (int i = 0; i < QUIET_TIMEOUT && !u_mesh.answered(reader_key); i++) begin
      @(posedge clk);
    end
    if (golden.state(0, line) != HOLD_I) begin
      fail($sformatf("ReadShared of %s answered before the filter eviction invalidated the owner's copy", line_name(line)));
    end
    wait_done(reader_key, "ReadShared behind the ReadUnique");
    expect_evicted(line, 4'b0001, "filter eviction against a waiting request");
    final_checks();
  endtask

  // a ReadShared of cluster 3 held at CompAck
  task automatic held_read(line_key_t line, output logic [14:0] key);
    u_mesh.hold_comp_ack[golden.holding(3, line)] = 1;
    key = u_mesh.request(3, REQ_READ_SHARED, line, 4'd0);
    wait_answered(key, "read held at CompAck");
  endtask

  // reads held at CompAck before and after the hit shift the tracker entries of the victim and of
  // the waiting ReadUnique. Those after it are let go before the fill, and the others at the end.
  task automatic overtake_victim_once(int step, int leading, int trailing);
    line_key_t line;
    line_key_t other;
    logic [14:0] reader_key;
    logic [14:0] writer_key;
    line_key_t late [$];
    logic [14:0] key;
    logic [14:0] late_keys [$];
    logic [2:0] resp;
    int unsigned writes_start;

    line = line_at(1'b0, 'h2300 + step * 2, 'h44 + step);
    other = line_at(1'b0, 'h2301 + step * 2, 'hc4 + step);
    transact(3, REQ_READ_UNIQUE, line, 4'd0, resp);
    u_mesh.store(3, line);
    transact_quietly(3, REQ_WRITE_BACK_FULL, line, 4'd5);
    for (int i = 0; i < leading; i++) begin
      held_read(line_at(1'b0, 'h2400 + step * 32 + i, (step * 21 + i) % 64), key);
    end

    // a hit waits for CompAck and a ReadUnique waits behind it
    u_mesh.hold_comp_ack[golden.holding(0, line)] = 1;
    reader_key = u_mesh.request(0, REQ_READ_SHARED, line, 4'd0);
    wait_answered(reader_key, "hit held at CompAck");
    for (int i = leading; i < leading + trailing; i++) begin
      late.push_back(line_at(1'b0, 'h2400 + step * 32 + i, (step * 21 + i) % 64));
      held_read(late[$], key);
      late_keys.push_back(key);
    end
    writer_key = u_mesh.request(1, REQ_READ_UNIQUE, line, 4'd0);
    cycles(20);
    foreach (late[i]) begin
      u_mesh.hold_comp_ack.delete(golden.holding(3, late[i]));
    end
    foreach (late_keys[i]) begin
      wait_done(late_keys[i], "read let go after the ReadUnique");
    end

    // the only way of partition 5 holds the dirty line
    writes_start = axi_writes_seen;
    key = u_mesh.request(2, REQ_READ_SHARED, other, 4'd5);
    wait_done(key, "fill that replaces the dirty line");
    cycles(30);
    expect_writes(writes_start, 1, $sformatf("dirty line replaced in the only way of its partition, %0d and %0d reads held", leading, trailing));
    u_mesh.hold_comp_ack.delete();
    wait_done(writer_key, "ReadUnique behind the hit");
    wait_quiet("dirty victim against a waiting request");
  endtask

  task automatic review_eviction_overtake_victim();
    reset_all();
    write_register(REG_PART_MASK0 + 8'd5, 32'h01);
    u_memory.write_latency_min = 300;
    u_memory.write_latency_max = 300;
    overtake_victim_once(0, 0, 0);

    // the tracker is filled up to the ReadUnique, which waits with the fewest entries left free,
    // and the victim moves up step by step
    for (int leading = 0; leading <= TRACKER_ENTRIES - 7; leading++) begin
      overtake_victim_once(leading + 1, leading, TRACKER_ENTRIES - 4 - leading);
    end
    final_checks();
  endtask

  // two shared readers whose CompAcks are both withheld, the second one passed the first
  task automatic two_shared_readers(line_key_t line, string what);
    logic [14:0] first_key;
    logic [14:0] second_key;
    u_mesh.hold_comp_ack[golden.holding(0, line)] = 1;
    u_mesh.hold_comp_ack[golden.holding(1, line)] = 1;
    first_key = u_mesh.request(0, REQ_READ_SHARED, line, 4'd0);
    wait_answered(first_key, {what, ", first ReadShared"});
    second_key = u_mesh.request(1, REQ_READ_SHARED, line, 4'd0);
    for (int i = 0; i < 200 && !u_mesh.answered(second_key); i++) begin
      @(posedge clk);
    end
    if (!u_mesh.answered(second_key)) begin
      note($sformatf("%s: the second ReadShared waits for the first one's CompAck", what));
    end
  endtask

  // CompAcks come back one at a time, the later one after a long wait
  task automatic release_readers(line_key_t line, int first_cluster);
    u_mesh.hold_comp_ack.delete(golden.holding(first_cluster, line));
    cycles(300);
    u_mesh.hold_comp_ack.delete(golden.holding(1 - first_cluster, line));
  endtask

  task automatic review_snoop_waits_every_ack();
    line_key_t line;
    logic [14:0] unique_key;

    reset_all();
    for (int order = 0; order < 2; order++) begin
      line = line_at(1'b0, 'h2400 + order, 'h48 + order);
      two_shared_readers(line, $sformatf("CompAck order %0d", order));
      unique_key = u_mesh.request(2, REQ_READ_UNIQUE, line, 4'd0);
      cycles(100);
      if (u_mesh.answered(unique_key)) begin
        fail("ReadUnique answered while both ReadShared requests of its line awaited CompAck");
      end
      release_readers(line, order);
      wait_quiet("ReadUnique behind two shared readers");
      if (golden.state(2, line) != HOLD_UC || golden.state(0, line) != HOLD_I || golden.state(1, line) != HOLD_I) begin
        fail($sformatf("after the ReadUnique clusters 0 to 2 hold %s %s %s", hold_name(golden.state(0, line)), hold_name(golden.state(1, line)), hold_name(golden.state(2, line))));
      end
    end
    final_checks();
  endtask

  task automatic review_eviction_waits_every_ack();
    line_key_t line;

    reset_all();
    for (int order = 0; order < 2; order++) begin
      line = line_at(1'b0, 'h2500 + order * 'h20, 'h4c + order);
      two_shared_readers(line, $sformatf("CompAck order %0d", order));
      fill_filter_set(line, 'h2510 + order * 'h20);
      cycles(100);
      release_readers(line, order);
      expect_evicted(line, 4'b0011, "filter eviction behind two shared readers");
      wait_quiet("filter eviction behind two shared readers");
    end
    final_checks();
  endtask

  // the owner gives up its copy to a SnpShared, and its WriteBackFull follows with state I
  task automatic review_false_tag_discarded_write();
    line_key_t stale;
    line_key_t line;
    logic [14:0] write_key;
    logic [2:0] resp;
    int unsigned writes_start;

    reset_all();
    write_register(REG_PART_MASK0 + 8'd1, 32'h00);
    write_register(REG_PART_MASK0 + 8'd5, 32'h01);
    stale = line_at(1'b0, 'h2600, 'h50);
    line = line_at(1'b0, 'h2601, 'hd0);
    stale_way(stale);
    transact(0, REQ_READ_UNIQUE, line, 4'd0, resp);
    u_mesh.store(0, line);
    u_mesh.give_up_on_snoop[golden.holding(0, line)] = 1;
    write_key = u_mesh.request_held(0, REQ_WRITE_BACK_FULL, line, 4'd5);
    writes_start = axi_writes_seen;
    transact(1, REQ_READ_SHARED, line, 4'd1, resp);
    expect_resp(resp, RESP_SC, "ReadShared that snooped a dirty owner");
    u_mesh.release_request(write_key);
    wait_done(write_key, "WriteBackFull after its owner gave up the line");
    wait_quiet("discarded write");
    expect_writes(writes_start, 1, "dirty snoop data with no way free, then a discarded write");
    transact_quietly(2, REQ_READ_SHARED, line, 4'd0);
    final_checks();
  endtask

  // the owner keeps SC after the snoop, drops it silently, and sends its write data with state I
  task automatic review_false_tag_write_state_i();
    line_key_t stale;
    line_key_t line;
    logic [14:0] write_key;
    logic [2:0] resp;
    int unsigned writes_start;

    reset_all();
    write_register(REG_PART_MASK0 + 8'd1, 32'h00);
    write_register(REG_PART_MASK0 + 8'd5, 32'h01);
    stale = line_at(1'b0, 'h2700, 'h54);
    line = line_at(1'b0, 'h2701, 'hd4);
    stale_way(stale);
    transact(0, REQ_READ_UNIQUE, line, 4'd0, resp);
    u_mesh.store(0, line);
    write_key = u_mesh.request_held(0, REQ_WRITE_BACK_FULL, line, 4'd5);
    writes_start = axi_writes_seen;
    transact(1, REQ_READ_SHARED, line, 4'd1, resp);
    if (golden.state(0, line) != HOLD_SC) begin
      fail($sformatf("bench error: snooped owner holds %s, not SC", hold_name(golden.state(0, line))));
    end
    u_mesh.drop(0, line);
    u_mesh.release_request(write_key);
    wait_done(write_key, "WriteBackFull sent with state I");
    wait_quiet("write with state I");
    expect_writes(writes_start, 1, "dirty snoop data with no way free, then a write with state I");
    transact_quietly(2, REQ_READ_SHARED, line, 4'd0);
    final_checks();
  endtask

  // a ReadShared that may fill gets clean data from the unique holder and fills nothing
  task automatic review_false_tag_clean_snoop();
    line_key_t stale;
    line_key_t line;
    logic [2:0] resp;
    int unsigned reads_start;

    reset_all();
    write_register(REG_PART_MASK0 + 8'd5, 32'h01);
    stale = line_at(1'b0, 'h2800, 'h58);
    line = line_at(1'b0, 'h2801, 'hd8);
    stale_way(stale);
    transact(0, REQ_READ_UNIQUE, line, 4'd0, resp);
    expect_resp(resp, RESP_UC, "ReadUnique miss with no other holder");
    reads_start = axi_reads_seen;
    transact(1, REQ_READ_SHARED, line, 4'd5, resp);
    expect_resp(resp, RESP_SC, "ReadShared that snooped a clean owner");
    expect_reads(reads_start, 0, "ReadShared served by clean snoop data");
    transact(2, REQ_READ_SHARED, line, 4'd0, resp);
    expect_reads(reads_start, 1, "ReadShared of a line that no way holds");
    final_checks();
  endtask

  // data and its sharer's snoop answer for a ReadUnique that hits
  task automatic review_unique_hit_sharer();
    line_key_t line;
    logic [2:0] resp;
    int unsigned reads_start;

    reset_all();
    write_register(REG_PART_MASK0 + 8'd5, 32'h01);
    line = line_at(1'b0, 'h2900, 'h5c);
    transact(0, REQ_READ_SHARED, line, 4'd5, resp);
    expect_resp(resp, RESP_SC, "ReadShared miss that fills");
    u_mesh.answer_delay_min = 200;
    reads_start = axi_reads_seen;
    transact(1, REQ_READ_UNIQUE, line, 4'd0, resp);
    expect_resp(resp, RESP_UC, "ReadUnique hit with a sharer");
    expect_reads(reads_start, 0, "ReadUnique hit with a sharer");
    final_checks();
  endtask

  task automatic review_unique_hit_sharer_refill();
    line_key_t line;
    line_key_t other;
    logic [14:0] key;
    logic [14:0] fill_key;
    logic [2:0] resp;
    int unsigned snoops_start;

    reset_all();
    write_register(REG_PART_MASK0 + 8'd5, 32'h01);
    line = line_at(1'b0, 'h2a00, 'h60);
    other = line_at(1'b0, 'h2a01, 'he0);
    transact(0, REQ_READ_SHARED, line, 4'd5, resp);
    u_mesh.answer_delay_min = 200;
    snoops_start = snoops_seen;
    key = u_mesh.request(1, REQ_READ_UNIQUE, line, 4'd0);
    for (int i = 0; i < 200 && snoops_seen == snoops_start; i++) begin
      @(posedge clk);
    end
    if (snoops_seen == snoops_start) begin
      fail($sformatf("no snoop for the ReadUnique of %s", line_name(line)));
    end

    // another line of the set may take the way while the snoop answer is awaited
    fill_key = u_mesh.request(2, REQ_READ_SHARED, other, 4'd5);
    wait_done(fill_key, "fill into the set while the ReadUnique waits");
    if (u_mesh.answered(key)) begin
      fail("ReadUnique answered before its snoop answer");
    end
    wait_done(key, "ReadUnique hit with a sharer");
    transact_quietly(3, REQ_READ_SHARED, other, 4'd0);
    final_checks();
  endtask

  // independent misses with memory interleaving the beats of different IDs
  task automatic review_miss_interleave();
    line_key_t lines [$];
    logic [14:0] keys [$];
    int unsigned reads_start;
    longint first;
    real gbps;

    reset_all();
    u_mesh.credit_limit[TX_DAT] = 10;
    u_mesh.credit_return_delay[TX_DAT] = 8;
    u_memory.interleave = 1;
    u_memory.first_beats_first = 1;
    u_memory.gather_reads = 8;
    u_memory.gather_timeout = 24;
    u_memory.read_latency_min = 95;
    u_memory.read_latency_max = 105;
    u_memory.reads_outstanding_max = 0;
    u_mesh.clear_results();
    for (int i = 0; i < 32; i++) begin
      lines.push_back(line_at(1'b0, 'h2b00 + i, i * 8 + 3));
    end
    reads_start = axi_reads_seen;
    first = u_mesh.now;
    foreach (lines[i]) begin
      keys.push_back(u_mesh.request_as(i % CLUSTERS, cluster_id[i % CLUSTERS], REQ_READ_SHARED, lines[i], 4'd0, 1'b1, 1'b0, u_mesh.now));
    end
    wait_quiet("32 read misses with interleaved read data");
    expect_reads(reads_start, 32, "32 read misses");
    if (u_mesh.measured_lines != 32) begin
      fail($sformatf("%0d of 32 read misses answered", u_mesh.measured_lines));
    end else begin
      gbps = 32.0 * 64.0 / real'(u_mesh.window_last - first + 1) * 0.9375;
      note($sformatf("32 misses answered in cycles %0d to %0d, at most %0d AXI reads outstanding", first, u_mesh.window_last, u_memory.reads_outstanding_max));
      $display("FIGURE miss_reads_outstanding %0d", u_memory.reads_outstanding_max);
      $display("FIGURE miss_gbps %.2f", gbps);
    end
    if (u_memory.reads_outstanding_max <= 4) begin
      fail($sformatf("at most %0d AXI reads outstanding for 32 independent misses, so the fill buffers still bound them", u_memory.reads_outstanding_max));
    end
    final_checks();
  endtask

  // sustained ReadShared misses to distinct lines, with memory about 100 cycles away
  // The first and last 64 misses are left out of the window, so that it holds only the steady
  // stream. Lines are spread over every filter set, so nothing is evicted.
  localparam int STREAM_LINES = 512;
  localparam int STREAM_EDGE = 64;

  task automatic review_miss_stream();
    line_key_t line;
    logic [14:0] key;
    int unsigned reads_start;
    longint first;
    longint outstanding [$];
    longint outstanding_sum;
    real gbps;
    real outstanding_mean;

    reset_all();
    u_mesh.credit_limit[TX_DAT] = 10;
    u_mesh.credit_return_delay[TX_DAT] = 2;
    u_memory.read_latency_min = 95;
    u_memory.read_latency_max = 105;
    u_memory.reads_outstanding_max = 0;
    u_mesh.clear_results();
    reads_start = axi_reads_seen;
    first = u_mesh.now;
    for (int i = 0; i < STREAM_LINES; i++) begin
      line = line_at(1'b0, 'h3000 + i / 256, i % 256);
      key = u_mesh.request_as(i % CLUSTERS, cluster_id[i % CLUSTERS], REQ_READ_SHARED, line, 4'd0,
                              i >= STREAM_EDGE && i < STREAM_LINES - STREAM_EDGE, 1'b0, u_mesh.now);
    end

    // AXI reads outstanding, cycle by cycle
    while (!(u_mesh.quiet() && u_memory.quiet()) && u_mesh.now - first < QUIET_TIMEOUT) begin
      @(posedge clk);
      outstanding.push_back(longint'(u_memory.reads_outstanding));
    end
    wait_quiet("sustained read misses");
    expect_reads(reads_start, STREAM_LINES, "sustained read misses");
    expect_lookups(0, STREAM_LINES, STREAM_LINES, "after the sustained misses");
    if (u_mesh.measured_lines != STREAM_LINES - 2 * STREAM_EDGE) begin
      fail($sformatf("%0d of %0d measured misses answered", u_mesh.measured_lines, STREAM_LINES - 2 * STREAM_EDGE));
    end else begin
      outstanding_sum = 0;
      for (longint c = u_mesh.window_first; c <= u_mesh.window_last && c - first <= outstanding.size(); c++) begin
        outstanding_sum += outstanding[c - first - 1];
      end
      gbps = real'(u_mesh.measured_lines) * 64.0 / real'(u_mesh.window_last - u_mesh.window_first + 1) * 0.9375;
      outstanding_mean = real'(outstanding_sum) / real'(u_mesh.window_last - u_mesh.window_first + 1);
      note($sformatf("%0d misses in cycles %0d to %0d, %0d tracker entries, %.1f AXI reads outstanding on average and %0d at most",
                     u_mesh.measured_lines, u_mesh.window_first, u_mesh.window_last, TRACKER_ENTRIES, outstanding_mean, u_memory.reads_outstanding_max));
      $display("FIGURE miss_stream_gbps %.2f", gbps);
      $display("FIGURE miss_stream_reads_outstanding %.1f", outstanding_mean);
    end
    if (u_memory.reads_outstanding_max <= FILL_BUFFERS) begin
      fail($sformatf("at most %0d AXI reads outstanding in a stream of independent misses", u_memory.reads_outstanding_max));
    end
    final_checks();
  endtask

  // The register pins rest at a write of 0x55 to NODE_ID with cfg_req low. rst_n is released after four
  // clk cycles and reg_rst_n after six reg_clk cycles, so the clk half runs before reg_clk's first edge.
  // Both resets fall just before clk's first edge, since a reset that is low from time zero gives the
  // synchronizers no edge to act on.
  task automatic review_power_up_without_request();
    #(period_ns * 0.1);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    u_reg.rest(1'b1, REG_NODE_ID, 32'h55);
    #(period_ns * 0.1);
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    repeat (4) @(posedge clk);
    #(period_ns * 0.4) rst_n = 1'b1;
    repeat (6) @(posedge reg_clk);
    #(REG_PERIOD_NS * 0.3) reg_rst_n = 1'b1;
    wait_link();
    if (u_reg.acks != 0) begin
      fail($sformatf("%0d cfg_ack pulses after power-up with cfg_req low", u_reg.acks));
    end
    expect_configuration("after power-up with cfg_req low");
  endtask

  // ReadShareds of partition 15, whose mask is 0, that must snoop the unique holder of their line
  localparam int NO_WAY_REQUESTS = 22;
  localparam int NO_WAY_WAIT = 3000;

  // Whether these requests can lock the slice up turns on the read latency to the cycle, so the list
  // runs with memory at 60, 59 and 61 cycles.
  task automatic review_no_way_snooped_reads();
    int latencies [3] = '{60, 59, 61};
    foreach (latencies[i]) begin
      no_way_reads_once(latencies[i]);
    end
  endtask

  task automatic no_way_reads_once(int latency);
    int at [NO_WAY_REQUESTS] = '{0, 3, 9, 13, 15, 17, 19, 23, 25, 27, 29, 31, 65, 71, 81, 87, 89, 90, 117, 119, 122, 127};
    int from [NO_WAY_REQUESTS] = '{2, 3, 3, 2, 1, 3, 1, 1, 3, 0, 3, 0, 3, 1, 0, 1, 2, 0, 1, 2, 2, 3};
    bit unique_read [NO_WAY_REQUESTS] = '{1, 0, 1, 0, 1, 0, 0, 0, 0, 0, 0, 0, 0, 0, 1, 0, 0, 0, 0, 0, 0, 0};
    bit ns [NO_WAY_REQUESTS] = '{1, 0, 1, 0, 0, 0, 0, 0, 1, 1, 0, 1, 1, 0, 0, 0, 1, 1, 1, 0, 1, 0};
    logic [33:0] addr [NO_WAY_REQUESTS] = '{34'h169197500, 34'h005886c08, 34'h1aeb35200, 34'h231463808, 34'h1df697d00,
      34'h25ed2e108, 34'h1a7ef4c88, 34'h038d1ed80, 34'h341467a08, 34'h2b2e9a688, 34'h038d1ed80, 34'h169197500,
      34'h180eb3688, 34'h231463808, 34'h1df697d00, 34'h25ed2e108, 34'h009efb600, 34'h341467a08, 34'h009efb600,
      34'h005886c08, 34'h180eb3688, 34'h1df697d00};
    logic [14:0] keys [$];
    logic [14:0] key;
    logic [31:0] status;
    line_key_t line;
    longint start;
    int open;
    int errors_before;

    errors_before = errors;
    reset_all();
    write_register(REG_PART_MASK0 + 8'd15, 32'h00);
    cycles(300);

    // AR to first R beat, and snoop to answer, counted from pins to pins
    u_memory.read_latency_min = latency - 1;
    u_memory.read_latency_max = latency - 1;
    u_mesh.answer_delay_min = 15;
    u_mesh.dataless_answers = 1;
    for (int ch = 0; ch < 3; ch++) begin
      u_mesh.credit_return_delay[ch] = 4;
    end

    start = u_mesh.now + 4;
    for (int i = 0; i < NO_WAY_REQUESTS; i++) begin
      line.ns = ns[i];
      line.addr = addr[i];
      keys.push_back(u_mesh.request_as(from[i], cluster_id[from[i]], unique_read[i] ? REQ_READ_UNIQUE : REQ_READ_SHARED,
                                       line, 4'd15, 1'b0, 1'b0, start + at[i]));
    end
    open = NO_WAY_REQUESTS;
    while (open > 0 && u_mesh.now < start + at[NO_WAY_REQUESTS - 1] + NO_WAY_WAIT) begin
      @(posedge clk);
      open = 0;
      foreach (keys[i]) begin
        open += int'(!u_mesh.answered(keys[i]));
      end
    end
    if (open > 0) begin
      u_reg.read(REG_STATUS, status);
      fail($sformatf("memory at %0d cycles: %0d of %0d requests on partition 15 unanswered %0d cycles after the last one arrived, STATUS %h",
                     latency, open, NO_WAY_REQUESTS, NO_WAY_WAIT, status));
    end

    // a miss on partition 0 must get through as well
    line = line_at(1'b0, 'h2c80, 'h66);
    key = u_mesh.request(0, REQ_READ_SHARED, line, 4'd0);
    for (int i = 0; i < NO_WAY_WAIT && !u_mesh.answered(key); i++) begin
      @(posedge clk);
    end
    if (!u_mesh.answered(key)) begin
      fail($sformatf("memory at %0d cycles: ReadShared miss of %s on partition 0 unanswered after %0d cycles", latency, line_name(line), NO_WAY_WAIT));
    end
    if (errors == errors_before) begin
      wait_quiet("reads on a partition that cannot allocate");
      final_checks();
    end
  endtask

  // the snooped owner gives up its copy, with SnpResp I, SnpRespData I or SnpRespData I_PD
  task automatic review_shared_snoop_final_state_i();
    string answers [3] = '{"SnpResp I", "SnpRespData I", "SnpRespData I_PD"};
    line_key_t line;
    logic [14:0] key;
    logic [2:0] resp;
    logic [3:0] targets;
    chi_snp_t snoop;
    bit seen;

    reset_all();
    for (int kind = 0; kind < 3; kind++) begin
      line = line_at(1'b0, 'h2d00 + kind, 'h68 + kind);
      transact(0, REQ_READ_UNIQUE, line, 4'd0, resp);
      expect_resp(resp, RESP_UC, "ReadUnique miss with no other holder");
      if (kind == 2) begin
        u_mesh.store(0, line);
      end
      u_mesh.dataless_answers = kind == 0;
      u_mesh.give_up_on_snoop[golden.holding(0, line)] = 1;
      transact(1, REQ_READ_SHARED, line, 4'd0, resp);
      expect_resp(resp, RESP_SC, $sformatf("ReadShared that snooped an owner answering %s", answers[kind]));
      u_mesh.give_up_on_snoop.delete();
      u_mesh.dataless_answers = 0;
      if (golden.state(0, line) != HOLD_I) begin
        fail($sformatf("bench error: snooped owner holds %s, not I", hold_name(golden.state(0, line))));
      end

      // only cluster 1 holds the line now
      seen = 0;
      targets = '0;
      key = u_mesh.request(2, REQ_READ_UNIQUE, line, 4'd0);
      for (int i = 0; i < QUIET_TIMEOUT && !u_mesh.done(key); i++) begin
        @(posedge clk);
        snoop = chi_snp_t'(chi_txsnp_flit);
        if (chi_txsnp_flitv && snoop.opcode == SNP_UNIQUE && snoop.ns == line.ns && snoop.addr == line.addr) begin
          seen = 1;
          targets = snoop.targets;
        end
      end
      wait_done(key, "ReadUnique after the owner gave up its copy");
      if (!seen) begin
        fail($sformatf("no SnpUnique for the ReadUnique of %s, which cluster 1 holds SC", line_name(line)));
      end else if (targets != 4'b0010) begin
        fail($sformatf("SnpUnique of %s has targets %b after the owner answered SnpShared with %s, expected 0010",
                       line_name(line), targets, answers[kind]));
      end
    end
    final_checks();
  endtask

  // a filter eviction decided while a SnpShared waits for its answer snoops only the clusters
  // left holding the line: the unique owner answers with state I 120 cycles after the snoop, and
  // a ReadShared of another line of the full filter set evicts the line in between
  task automatic review_eviction_after_shared_state_i();
    string answers [3] = '{"SnpResp I", "SnpRespData I", "SnpRespData I_PD"};
    line_key_t line;
    line_key_t other;
    logic [14:0] reader_key;
    logic [14:0] evictor_key;
    logic [2:0] resp;
    logic [3:0] targets;
    chi_snp_t snoop;
    bit shared_seen;
    bit evicted;
    int set;

    for (int kind = 0; kind < 3; kind++) begin
      // each kind starts after a reset, so that the filter's round-robin pointer picks way 0
      reset_all();
      set = 'h74 + kind;
      line = line_at(1'b0, 'h3100 + kind, set);
      transact(0, REQ_READ_UNIQUE, line, 4'd0, resp);
      expect_resp(resp, RESP_UC, "ReadUnique miss with no other holder");
      if (kind == 2) begin
        u_mesh.store(0, line);
      end
      for (int n = 1; n <= 7; n++) begin
        transact(3, REQ_READ_SHARED, line_at(1'b0, 'h3200 + 16 * kind + n, set), 4'd0, resp);
      end
      other = line_at(1'b0, 'h3200 + 16 * kind + 8, set);

      u_mesh.dataless_answers = kind == 0;
      u_mesh.give_up_on_snoop[golden.holding(0, line)] = 1;
      u_mesh.answer_delay_min = 120;
      shared_seen = 0;
      evicted = 0;
      targets = '0;
      evictor_key = '0;
      reader_key = u_mesh.request(1, REQ_READ_SHARED, line, 4'd0);
      for (int i = 0; i < QUIET_TIMEOUT && !(evicted && u_mesh.done(reader_key) && u_mesh.done(evictor_key)); i++) begin
        @(posedge clk);
        snoop = chi_snp_t'(chi_txsnp_flit);
        if (chi_txsnp_flitv && snoop.ns == line.ns && snoop.addr == line.addr) begin
          if (snoop.opcode == SNP_SHARED && !shared_seen) begin
            shared_seen = 1;
            // the ReadShared of the ninth line of the set looks up while the answer is held
            u_mesh.answer_delay_min = 0;
            evictor_key = u_mesh.request(2, REQ_READ_SHARED, other, 4'd0);
            u_mesh.answer_delay_min = 120;
          end else if (snoop.opcode == SNP_CLEAN_INVALID) begin
            evicted = 1;
            targets = snoop.targets;
          end
        end
      end
      u_mesh.answer_delay_min = 0;
      wait_done(reader_key, "ReadShared that snooped an owner answering late");
      if (shared_seen) begin
        wait_done(evictor_key, "ReadShared of a ninth line of the filter set");
      end
      wait_quiet("filter eviction after a SnpShared answered with state I");
      u_mesh.give_up_on_snoop.delete();
      u_mesh.dataless_answers = 0;
      if (!shared_seen) begin
        fail($sformatf("no SnpShared of %s for the ReadShared of cluster 1", line_name(line)));
      end else if (!evicted) begin
        fail($sformatf("no SnpCleanInvalid of %s after a ReadShared of another line of its full filter set", line_name(line)));
      end else if (targets != 4'b0010) begin
        fail($sformatf("SnpCleanInvalid of %s has targets %b after the owner answered SnpShared with %s, expected 0010",
                       line_name(line), targets, answers[kind]));
      end
    end
    final_checks();
  endtask

  // cluster 1's ReadShared arrives while cluster 0's still reads memory, and cluster 0 sends its
  // CompAck 300 cycles after its CompData
  task automatic review_read_shared_passes_waiting();
    line_key_t line;
    logic [14:0] first_key;
    logic [14:0] second_key;
    longint ready;

    reset_all();
    cycles(300);
    u_memory.read_latency_min = 40;
    u_memory.read_latency_max = 40;
    line = line_at(1'b0, 'h2e00, 'h6c);
    u_mesh.late_comp_ack[golden.holding(0, line)] = 300;
    ready = u_mesh.now + 4;
    first_key = u_mesh.request_as(0, cluster_id[0], REQ_READ_SHARED, line, 4'd0, 1'b0, 1'b0, ready);
    second_key = u_mesh.request_as(1, cluster_id[1], REQ_READ_SHARED, line, 4'd0, 1'b0, 1'b0, ready + 1);
    wait_answered(first_key, "first ReadShared");
    for (int i = 0; i < QUIET_TIMEOUT && !u_mesh.done(first_key) && !u_mesh.answered(second_key); i++) begin
      @(posedge clk);
    end
    if (!u_mesh.answered(second_key)) begin
      fail($sformatf("ReadShared of %s by cluster 1 still unanswered when cluster 0 sent its CompAck, 300 cycles after its CompData",
                     line_name(line)));
    end
    wait_quiet("ReadShared behind a ReadShared that awaits its CompAck");
    final_checks();
  endtask

  // AR and AW are counted when they transfer on the pins, so a clear before the transfer keeps the count
  task automatic review_axi_counts_at_transfer();
    line_key_t dirty;
    line_key_t fresh;
    logic [14:0] key;
    logic [2:0] resp;

    reset_all();
    write_register(REG_PART_MASK0 + 8'd15, 32'h00);
    dirty = line_at(1'b0, 'h2f00, 'h70);
    fresh = line_at(1'b0, 'h2f01, 'h71);
    transact(0, REQ_READ_UNIQUE, dirty, 4'd0, resp);
    u_mesh.store(0, dirty);
    wait_quiet("dirty line");

    // AW held back
    u_reg.write(REG_COUNT0 + 8'(EV_AXI_WRITE), 32'd0);
    axi_writes_seen = 0;
    u_memory.hold_aw = 1;
    key = u_mesh.request(0, REQ_WRITE_BACK_FULL, dirty, 4'd15);
    cycles(50);
    if (axi_awvalid !== 1'b1) begin
      fail("bench error: no AW waiting on the pins 50 cycles after a WriteBackFull that no way can take");
    end
    u_reg.expect_value(REG_COUNT0 + 8'(EV_AXI_WRITE), 32'd0, "AXI writes while the AW waits for axi_awready");
    u_reg.write(REG_COUNT0 + 8'(EV_AXI_WRITE), 32'd0);
    u_memory.hold_aw = 0;
    wait_quiet("AW let go");
    u_reg.expect_value(REG_COUNT0 + 8'(EV_AXI_WRITE), 32'd1, "AXI writes at idle, after a clear before the AW transfer");

    // AR held back
    u_reg.write(REG_COUNT0 + 8'(EV_AXI_READ), 32'd0);
    axi_reads_seen = 0;
    u_memory.hold_ar = 1;
    key = u_mesh.request(1, REQ_READ_SHARED, fresh, 4'd0);
    cycles(50);
    if (axi_arvalid !== 1'b1) begin
      fail("bench error: no AR waiting on the pins 50 cycles after a ReadShared miss");
    end
    u_reg.expect_value(REG_COUNT0 + 8'(EV_AXI_READ), 32'd0, "AXI reads while the AR waits for axi_arready");
    u_reg.write(REG_COUNT0 + 8'(EV_AXI_READ), 32'd0);
    u_memory.hold_ar = 0;
    wait_quiet("AR let go");
    u_reg.expect_value(REG_COUNT0 + 8'(EV_AXI_READ), 32'd1, "AXI reads at idle, after a clear before the AR transfer");
    final_checks();
  endtask

  // a B error in the cycle of an R error beat, after a WriteBackFull to memory and a ReadShared miss
  task automatic review_axi_errors_same_cycle();
    line_key_t dirty;
    line_key_t fresh;
    logic [14:0] key;
    logic [2:0] resp;
    longint ready;
    int together;

    reset_all();
    write_register(REG_PART_MASK0 + 8'd15, 32'h00);
    dirty = line_at(1'b0, 'h3000, 'h74);
    fresh = line_at(1'b0, 'h3001, 'h75);
    transact(0, REQ_READ_UNIQUE, dirty, 4'd0, resp);
    u_mesh.store(0, dirty);
    wait_quiet("dirty line");
    u_reg.write(REG_COUNT0 + 8'(EV_AXI_ERROR), 32'd0);
    axi_errors_sent = 0;

    together = u_memory.errors_together;
    u_memory.read_error_every = 1;
    u_memory.write_error_every = 1;
    u_memory.errors_on_both_beats = 1;
    u_memory.b_with_read_error = 1;
    u_memory.read_latency_min = 60;
    u_memory.read_latency_max = 60;
    ready = u_mesh.now + 4;
    key = u_mesh.request_as(0, cluster_id[0], REQ_WRITE_BACK_FULL, dirty, 4'd15, 1'b0, 1'b0, ready);
    key = u_mesh.request_as(1, cluster_id[1], REQ_READ_SHARED, fresh, 4'd0, 1'b0, 1'b0, ready);
    wait_quiet("write and read answered with errors");
    if (u_memory.errors_together == together) begin
      fail("bench error: the B error did not come in the cycle of an R error beat");
    end
    u_reg.expect_value(REG_COUNT0 + 8'(EV_AXI_ERROR), 32'd3, "AXI errors after two R error beats and a B error in the cycle of one");
    final_checks();
  endtask

  // CleanUnique of a dirty SLC line beside up to 21 ReadShareds of other lines held at CompAck
  localparam int READOUT_DEPTH_MAX = 21;
  localparam int READOUT_WAIT = 1000;

  // the held reads fill the tracker one entry at a time, so that the readout of the SLC copy is made
  // from entries across it. No other readout runs meanwhile, so none can end a readout that hangs.
  task automatic review_readout_across_tracker();
    line_key_t dirty;
    line_key_t held;
    logic [14:0] key;
    logic [2:0] resp;
    int unsigned writes_start;
    int errors_before;
    int next_set;

    errors_before = errors;
    reset_all();
    next_set = 'h7d;
    for (int depth = 0; depth <= READOUT_DEPTH_MAX && errors == errors_before; depth++) begin
      dirty = line_at(1'b0, 'h3100 + depth, 'h7c);
      transact(0, REQ_READ_UNIQUE, dirty, 4'd0, resp);
      u_mesh.store(0, dirty);
      transact_quietly(0, REQ_WRITE_BACK_FULL, dirty, 4'd0);
      transact(2, REQ_READ_SHARED, dirty, 4'd0, resp);
      expect_resp(resp, RESP_SC, "ReadShared hit of a dirty SLC line");

      // each held line has a filter set of its own, so that no filter eviction takes an entry
      for (int i = 0; i < depth; i++) begin
        held = line_at(1'b0, 'h3200 + depth, next_set);
        next_set = (next_set + 1) % SF_SETS;
        u_mesh.hold_comp_ack[golden.holding(3, held)] = 1;
        key = u_mesh.request(3, REQ_READ_SHARED, held, 4'd0);
        wait_answered(key, "ReadShared held at CompAck");
      end

      writes_start = axi_writes_seen;
      key = u_mesh.request(2, REQ_CLEAN_UNIQUE, dirty, 4'd0);
      for (int i = 0; i < READOUT_WAIT && !u_mesh.answered(key); i++) begin
        @(posedge clk);
      end
      if (!u_mesh.answered(key)) begin
        fail($sformatf("CleanUnique of dirty SLC line %s unanswered after %0d cycles, with %0d other reads held at CompAck",
                       line_name(dirty), READOUT_WAIT, depth));
      end
      u_mesh.hold_comp_ack.delete();
      wait_quiet("CleanUnique of a dirty SLC line after the held reads were let go");
      if (errors == errors_before) begin
        expect_writes(writes_start, 1, $sformatf("CleanUnique of a dirty SLC line, %0d other reads held", depth));
        transact_quietly(2, REQ_EVICT, dirty, 4'd0);
      end
    end
    if (errors == errors_before) begin
      final_checks();
    end
  endtask

  // the review run keeps going past a failing sub-case, so it gets a longer watchdog
  initial begin
    real limit;
    limit = $test$plusargs("test=review") ? REVIEW_WATCHDOG_NS : WATCHDOG_NS;
    #(limit);
    fail($sformatf("watchdog after %0.0f ns", limit));
    finish_run();
  end

  // run selection
  initial begin
    string name;
    int seed;
    golden = new();
    errors = 0;
    clear_events();
    bench_reset();
    if (!$value$plusargs("test=%s", name)) begin
      name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    test_name = name == "random" ? $sformatf("random seed %0d", seed) : name;
    void'($urandom(seed));

    case (name)
      "workload": test_workload();
      "latency": test_latency();
      "idle": test_idle();
      "random": test_random();
      "races": test_races();
      "credits": test_credits();
      "masks": test_masks();
      "reset_main": test_reset_main();
      "reset_reg": test_reset_reg();
      "registers": test_registers();
      "review": test_review();
      default: fail($sformatf("unknown run %s", name));
    endcase
    finish_run();
  end

  function automatic void finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  endfunction

endmodule
