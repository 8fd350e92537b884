module slc_slice
  import slc_pkg::*;
(
  // clocks and resets
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  reg_clk,
  input  logic                  reg_rst_n,

  // chi inbound request
  input  logic                  chi_rxreq_flitpend,
  input  logic                  chi_rxreq_flitv,
  input  logic [REQ_FLIT_W-1:0] chi_rxreq_flit,
  output logic                  chi_rxreq_lcrdv,

  // chi inbound response
  input  logic                  chi_rxrsp_flitpend,
  input  logic                  chi_rxrsp_flitv,
  input  logic [RSP_FLIT_W-1:0] chi_rxrsp_flit,
  output logic                  chi_rxrsp_lcrdv,

  // chi inbound data
  input  logic                  chi_rxdat_flitpend,
  input  logic                  chi_rxdat_flitv,
  input  logic [DAT_FLIT_W-1:0] chi_rxdat_flit,
  output logic                  chi_rxdat_lcrdv,

  // chi outbound response
  output logic                  chi_txrsp_flitpend,
  output logic                  chi_txrsp_flitv,
  output logic [RSP_FLIT_W-1:0] chi_txrsp_flit,
  input  logic                  chi_txrsp_lcrdv,

  // chi outbound snoop
  output logic                  chi_txsnp_flitpend,
  output logic                  chi_txsnp_flitv,
  output logic [SNP_FLIT_W-1:0] chi_txsnp_flit,
  input  logic                  chi_txsnp_lcrdv,

  // chi outbound data
  output logic                  chi_txdat_flitpend,
  output logic                  chi_txdat_flitv,
  output logic [DAT_FLIT_W-1:0] chi_txdat_flit,
  input  logic                  chi_txdat_lcrdv,

  // axi write address
  output logic [AXI_ID_W-1:0]   axi_awid,
  output logic [39:0]           axi_awaddr,
  output logic [7:0]            axi_awlen,
  output logic [2:0]            axi_awsize,
  output logic [1:0]            axi_awburst,
  output logic [2:0]            axi_awprot,
  output logic                  axi_awvalid,
  input  logic                  axi_awready,

  // axi write data
  output logic [255:0]          axi_wdata,
  output logic [31:0]           axi_wstrb,
  output logic                  axi_wlast,
  output logic                  axi_wvalid,
  input  logic                  axi_wready,

  // axi write response
  input  logic [AXI_ID_W-1:0]   axi_bid,
  input  logic [1:0]            axi_bresp,
  input  logic                  axi_bvalid,
  output logic                  axi_bready,

  // axi read address
  output logic [AXI_ID_W-1:0]   axi_arid,
  output logic [39:0]           axi_araddr,
  output logic [7:0]            axi_arlen,
  output logic [2:0]            axi_arsize,
  output logic [1:0]            axi_arburst,
  output logic [2:0]            axi_arprot,
  output logic                  axi_arvalid,
  input  logic                  axi_arready,

  // axi read data
  input  logic [AXI_ID_W-1:0]   axi_rid,
  input  logic [255:0]          axi_rdata,
  input  logic [1:0]            axi_rresp,
  input  logic                  axi_rlast,
  input  logic                  axi_rvalid,
  output logic                  axi_rready,

  // register port on reg_clk
  input  logic                  cfg_req,
  output logic                  cfg_ack,
  input  logic                  cfg_write,
  input  logic [7:0]            cfg_addr,
  input  logic [31:0]           cfg_wdata,
  output logic [31:0]           cfg_rdata,

  // scan, stitched after placement
  input  logic                  scan_en,
  input  logic [15:0]           scan_in,
  output logic [15:0]           scan_out
);

  // resets
  logic rst_n_sync;
  logic reg_rst_n_sync;

  reset_sync u_rst_sync (
    .clk    (clk),
    .arst_n (rst_n),
    .rst_n  (rst_n_sync)
  );

  reset_sync u_reg_rst_sync (
    .clk    (reg_clk),
    .arst_n (reg_rst_n),
    .rst_n  (reg_rst_n_sync)
  );

  // A synchronizer of their own opens the unit gates at once when rst_n asserts.
  // rst_n_sync reaches every unit register and arrives at the gates too late.
  logic gate_rst_n;

  reset_sync u_gate_rst_sync (
    .clk    (clk),
    .arst_n (rst_n),
    .rst_n  (gate_rst_n)
  );

  // reset hold for the gates
  // Every gate stays open through reset and two cycles beyond, so that each unit is reset and
  // leaves reset on a clock edge. gate_rst_n opens the gates at once, and a register for each
  // gate holds them open until rst_n_sync has released. The registers are kept apart in
  // synthesis so that each is placed beside its gate.
  localparam int GATES = 7;

  logic [GATES-1:0] reset_hold;
  logic [GATES-1:0] reset_held;
  logic             reset_settled;

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      reset_settled <= 1'b0;
    end else begin
      reset_settled <= 1'b1;
    end
  end

  for (genvar gate = 0; gate < GATES; gate++) begin : gate_reset
    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n_sync) begin
        reset_held[gate] <= 1'b1;
      end else begin
        reset_held[gate] <= !reset_settled;
      end
    end
  end

  // one bit a gate, in the order of the unit clocks below
  assign reset_hold = {GATES{!gate_rst_n}} | reset_held;

  // unit clocks
  logic clk_chi_link;
  logic clk_req_pipe;
  logic clk_snoop_filter;
  logic clk_data_banks;
  logic clk_tracker;
  logic clk_line_buffers;
  logic clk_axi_master;

  logic chi_link_busy;
  logic req_pipe_busy;
  logic snoop_filter_busy;
  logic data_banks_busy;
  logic tracker_busy;
  logic tracker_link_due;
  logic buffers_busy;
  logic axi_master_busy;

  logic chi_link_enable;
  logic req_pipe_enable;
  logic snoop_filter_enable;
  logic data_banks_enable;
  logic tracker_enable;
  logic line_buffers_enable;
  logic axi_master_enable;

  // register file
  logic [6:0]                 node_id;
  logic [CLUSTERS-1:0][6:0]   cluster_id;
  logic [PARTITIONS-1:0][7:0] part_mask;
  logic [EVENT_COUNTERS-1:0]  tracker_events;
  logic [EVENT_COUNTERS-1:0]  events;
  logic                       error_pair;
  logic                       ar_transfer;
  logic                       aw_transfer;
  logic                       slice_busy;
  logic [5:0]                 entries_in_use;
  logic                       entries_active;

  // request queue and inbound channels
  logic     req_valid;
  chi_req_t req_head;
  logic     req_known;
  logic     req_read;
  logic     req_pop;
  logic     rsp_valid;
  chi_rsp_t rsp;
  logic     dat_valid;
  chi_dat_t dat;
  logic [1:0] dat_cluster;
  logic     dat_pop;

  // outbound channels
  logic     txrsp_valid;
  chi_rsp_t txrsp;
  logic     txrsp_ready;
  logic     txsnp_valid;
  chi_snp_t txsnp;
  logic     txsnp_ready;
  logic     txdat_valid;
  chi_dat_t txdat;
  logic [3:0] txdat_credits;

  // issue
  logic      issue_valid;
  logic      issue_replay;
  line_key_t issue_key;
  logic      issue_chained;
  logic      replay_valid;
  logic [1:0] replay_kind;
  logic [2:0] replay_way;
  logic      replay_dirty;
  chi_req_t  replay_req;
  logic      entries_ok_new;
  logic      entries_ok_replay;
  logic      credits_ok;
  logic [WAYS-1:0] lock_mask;
  logic      filter_ready;
  logic      filter_s1_live;
  logic      filter_look_valid;
  logic [5:0] s1_opcode;

  // lookup results
  logic       look_valid;
  logic [5:0] look_opcode;
  logic [3:0] s1_self;
  logic [3:0] look_self;
  logic       slc_hit;
  logic [2:0] slc_hit_way;
  logic       slc_hit_dirty;
  logic       slc_alloc;
  logic [2:0] slc_victim_way;
  logic       slc_victim_dirty;
  line_key_t  slc_victim_key;
  logic [3:0] sf_others;
  logic       sf_present;
  logic       sf_unique;
  logic       sf_victim_valid;
  line_key_t  sf_victim_key;
  logic [3:0] sf_victim_presence;
  logic       sf_victim_unique;

  // data banks
  logic         hit_read_valid;
  logic [2:0]   hit_read_way;
  logic [6:0]   hit_read_set;
  logic [255:0] hit_beat_data;
  logic         bg_valid;
  logic         bg_write;
  logic [2:0]   bg_way;
  logic [6:0]   bg_set;
  logic         bg_ready;
  logic         bg_read_valid;
  logic         bg_read_beat;
  logic [255:0] bg_read_data;

  // line buffers
  logic         fill_rxdat_we;
  logic [1:0]   fill_rxdat_index;
  logic         fill_rxdat_beat;
  logic [255:0] fill_rxdat_data;
  logic         fill_axi_we;
  logic [1:0]   fill_axi_index;
  logic         fill_axi_beat;
  logic         wb_rxdat_we;
  logic [1:0]   wb_rxdat_index;
  logic         wb_rxdat_beat;
  logic         wb_bank_we;
  logic [1:0]   wb_bank_index;
  logic         wb_bank_beat;
  logic [1:0]   fill_line_index;
  logic [511:0] fill_line_data;
  logic [1:0]   fill_beat_index;
  logic         fill_beat_sel;
  logic [255:0] fill_beat_data;
  logic [1:0]   wb_read_index;
  logic         wb_read_beat;
  logic [255:0] wb_read_data;

  // axi master
  logic                ar_valid;
  line_key_t           ar_key;
  logic                ar_ready;
  logic                r_valid;
  logic                r_reserve;
  logic                r_beat;
  logic [255:0]        r_data;
  logic                r_error;
  logic                aw_valid;
  logic [AXI_ID_W-1:0] aw_id;
  line_key_t           aw_key;
  logic [1:0]          aw_buffer;
  logic                aw_ready;
  logic                wb_release_valid;
  logic [1:0]          wb_release_index;
  logic                b_valid;
  logic [AXI_ID_W-1:0] b_id;
  logic                b_error;

  // gate enables, held on through reset
  // The gates stand at the root of the tree and see their clock about 600 ps ahead of the
  // unit registers, so every enable is a short OR of registers.
  logic       flit_pending;
  logic [2:0] credit_pins;
  logic [2:0] credit_held;
  logic [2:0] credit_to_link;
  logic       axi_responses_due;

  // inbound flits, a cycle ahead
  always_ff @(posedge clk) begin
    flit_pending <= chi_rxreq_flitpend | chi_rxrsp_flitpend | chi_rxdat_flitpend;
  end

  // outbound credits that find the link stopped
  // A credit that arrives while the link's gate is closed is held and passed on at the next
  // edge, which it opens. One held credit a channel is enough, because the gate stays open
  // while one is held and the link then takes the held credit and the pin together.
  assign credit_pins = {chi_txrsp_lcrdv, chi_txsnp_lcrdv, chi_txdat_lcrdv};
  assign credit_to_link = credit_pins | credit_held;

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      credit_held <= '0;
    end else begin
      credit_held <= credit_pins & (credit_held | {3{!chi_link_enable}});
    end
  end

  // Each gate's enable is the unit's work of the cycle before, held in a register, with
  // the arrivals of this cycle. A unit's busy flags are a wide reduction, and the gates
  // see their clock about 600 ps ahead of the unit's registers, so the reduction cannot
  // reach a gate within the cycle. Work that a unit holds now was held or arrived in the
  // cycle before, or was left by reset, so the gate is open in every cycle in which the
  // unit has work. It stays open one cycle longer when the unit goes idle.
  logic [GATES-1:0] unit_work;
  logic [GATES-1:0] unit_arrivals;
  logic [GATES-1:0] unit_held;

  assign unit_work = {axi_master_busy,
                      buffers_busy,
                      tracker_busy,
                      data_banks_busy,
                      snoop_filter_busy,
                      req_pipe_busy,
                      chi_link_busy};

  assign unit_arrivals[0] = tracker_link_due
                          | flit_pending
                          | (|credit_held);

  assign unit_arrivals[1] = req_valid
                          | replay_valid;

  assign unit_arrivals[2] = req_valid
                          | replay_valid;

  assign unit_arrivals[3] = look_valid
                          | bg_valid;

  assign unit_arrivals[4] = req_valid
                          | rsp_valid
                          | dat_valid
                          | r_valid
                          | b_valid
                          | wb_release_valid;

  assign unit_arrivals[5] = dat_valid
                          | r_valid
                          | bg_read_valid;

  assign unit_arrivals[6] = ar_valid
                          | r_reserve
                          | aw_valid
                          | axi_responses_due;

  for (genvar gate = 0; gate < GATES; gate++) begin : gate_hold
    (* keep *)
    always_ff @(posedge clk) begin
      unit_held[gate] <= unit_work[gate] | unit_arrivals[gate] | reset_hold[gate];
    end
  end

  assign chi_link_enable = unit_held[0] | unit_arrivals[0] | reset_hold[0];
  assign req_pipe_enable = unit_held[1] | unit_arrivals[1] | reset_hold[1];
  assign snoop_filter_enable = unit_held[2] | unit_arrivals[2] | reset_hold[2];
  assign data_banks_enable = unit_held[3] | unit_arrivals[3] | reset_hold[3];
  assign tracker_enable = unit_held[4] | unit_arrivals[4] | reset_hold[4];
  assign line_buffers_enable = unit_held[5] | unit_arrivals[5] | reset_hold[5];
  assign axi_master_enable = unit_held[6] | unit_arrivals[6] | reset_hold[6];

  clock_gate u_cg_chi_link (
    .clk     (clk),
    .enable  (chi_link_enable),
    .scan_en (scan_en),
    .gclk    (clk_chi_link)
  );

  clock_gate u_cg_req_pipe (
    .clk     (clk),
    .enable  (req_pipe_enable),
    .scan_en (scan_en),
    .gclk    (clk_req_pipe)
  );

  clock_gate u_cg_snoop_filter (
    .clk     (clk),
    .enable  (snoop_filter_enable),
    .scan_en (scan_en),
    .gclk    (clk_snoop_filter)
  );

  clock_gate u_cg_tracker (
    .clk     (clk),
    .enable  (tracker_enable),
    .scan_en (scan_en),
    .gclk    (clk_tracker)
  );

  clock_gate u_cg_data_banks (
    .clk     (clk),
    .enable  (data_banks_enable),
    .scan_en (scan_en),
    .gclk    (clk_data_banks)
  );

  clock_gate u_cg_line_buffers (
    .clk     (clk),
    .enable  (line_buffers_enable),
    .scan_en (scan_en),
    .gclk    (clk_line_buffers)
  );

  clock_gate u_cg_axi_master (
    .clk     (clk),
    .enable  (axi_master_enable),
    .scan_en (scan_en),
    .gclk    (clk_axi_master)
  );

  // units
  chi_link u_chi_link (
    .clk                (clk_chi_link),
    .rst_n              (rst_n_sync),
    .cluster_id         (cluster_id),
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
    .chi_txrsp_lcrdv    (credit_to_link[2]),
    .chi_txsnp_flitpend (chi_txsnp_flitpend),
    .chi_txsnp_flitv    (chi_txsnp_flitv),
    .chi_txsnp_flit     (chi_txsnp_flit),
    .chi_txsnp_lcrdv    (credit_to_link[1]),
    .chi_txdat_flitpend (chi_txdat_flitpend),
    .chi_txdat_flitv    (chi_txdat_flitv),
    .chi_txdat_flit     (chi_txdat_flit),
    .chi_txdat_lcrdv    (credit_to_link[0]),
    .req_valid          (req_valid),
    .req_head           (req_head),
    .req_known          (req_known),
    .req_read           (req_read),
    .req_pop            (req_pop),
    .rsp_valid          (rsp_valid),
    .rsp                (rsp),
    .dat_valid          (dat_valid),
    .dat                (dat),
    .dat_cluster        (dat_cluster),
    .dat_pop            (dat_pop),
    .txrsp_valid        (txrsp_valid),
    .txrsp              (txrsp),
    .txrsp_ready        (txrsp_ready),
    .txsnp_valid        (txsnp_valid),
    .txsnp              (txsnp),
    .txsnp_ready        (txsnp_ready),
    .txdat_valid        (txdat_valid),
    .txdat              (txdat),
    .txdat_credits      (txdat_credits),
    .busy               (chi_link_busy)
  );

  req_pipe u_req_pipe (
    .clk               (clk_req_pipe),
    .rst_n             (rst_n_sync),
    .req_valid         (req_valid),
    .req_head          (req_head),
    .req_known         (req_known),
    .req_read          (req_read),
    .req_pop           (req_pop),
    .replay_valid      (replay_valid),
    .replay_kind       (replay_kind),
    .replay_req        (replay_req),
    .replay_way        (replay_way),
    .replay_dirty      (replay_dirty),
    .entries_ok_new    (entries_ok_new),
    .entries_ok_replay (entries_ok_replay),
    .credits_ok        (credits_ok),
    .filter_ready      (filter_ready),
    .issue_valid       (issue_valid),
    .issue_replay      (issue_replay),
    .issue_key         (issue_key),
    .issue_chained     (issue_chained),
    .lock_mask         (lock_mask),
    .part_mask         (part_mask),
    .cluster_id        (cluster_id),
    .filter_s1_live    (filter_s1_live),
    .filter_look_valid (filter_look_valid),
    .s1_opcode         (s1_opcode),
    .look_valid        (look_valid),
    .look_opcode       (look_opcode),
    .s1_self           (s1_self),
    .look_self         (look_self),
    .slc_hit           (slc_hit),
    .slc_hit_way       (slc_hit_way),
    .slc_hit_dirty     (slc_hit_dirty),
    .slc_alloc         (slc_alloc),
    .slc_victim_way    (slc_victim_way),
    .slc_victim_dirty  (slc_victim_dirty),
    .slc_victim_key    (slc_victim_key),
    .sf_others         (sf_others),
    .sf_present        (sf_present),
    .sf_unique         (sf_unique),
    .hit_read_valid    (hit_read_valid),
    .hit_read_way      (hit_read_way),
    .hit_read_set      (hit_read_set),
    .busy              (req_pipe_busy)
  );

  snoop_filter u_snoop_filter (
    .clk                (clk_snoop_filter),
    .rst_n              (rst_n_sync),
    .issue_valid        (issue_valid),
    .issue_key          (issue_key),
    .s1_live            (filter_s1_live),
    .s1_opcode          (s1_opcode),
    .look_valid         (filter_look_valid),
    .look_opcode        (look_opcode),
    .s1_self            (s1_self),
    .look_self          (look_self),
    .slc_hit            (slc_hit),
    .slc_alloc          (slc_alloc),
    .sf_others          (sf_others),
    .sf_present         (sf_present),
    .sf_unique          (sf_unique),
    .sf_victim_valid    (sf_victim_valid),
    .sf_victim_key      (sf_victim_key),
    .sf_victim_presence (sf_victim_presence),
    .sf_victim_unique   (sf_victim_unique),
    .ready              (filter_ready),
    .busy               (snoop_filter_busy)
  );

  tracker u_tracker (
    .clk                (clk_tracker),
    .rst_n              (rst_n_sync),
    .node_id            (node_id),
    .cluster_id         (cluster_id),
    .req_head           (req_head),
    .issue_valid        (issue_valid),
    .issue_replay       (issue_replay),
    .replay_valid       (replay_valid),
    .replay_kind        (replay_kind),
    .replay_req         (replay_req),
    .replay_way         (replay_way),
    .replay_dirty       (replay_dirty),
    .entries_ok_new     (entries_ok_new),
    .entries_ok_replay  (entries_ok_replay),
    .credits_ok         (credits_ok),
    .issue_chained      (issue_chained),
    .lock_mask          (lock_mask),
    .look_valid         (look_valid),
    .look_opcode        (look_opcode),
    .slc_hit            (slc_hit),
    .slc_hit_way        (slc_hit_way),
    .slc_hit_dirty      (slc_hit_dirty),
    .slc_alloc          (slc_alloc),
    .slc_victim_way     (slc_victim_way),
    .slc_victim_dirty   (slc_victim_dirty),
    .slc_victim_key     (slc_victim_key),
    .sf_others          (sf_others),
    .sf_present         (sf_present),
    .sf_unique          (sf_unique),
    .sf_victim_valid    (sf_victim_valid),
    .sf_victim_key      (sf_victim_key),
    .sf_victim_presence (sf_victim_presence),
    .sf_victim_unique   (sf_victim_unique),
    .rsp_valid          (rsp_valid),
    .rsp                (rsp),
    .dat_valid          (dat_valid),
    .dat                (dat),
    .dat_cluster        (dat_cluster),
    .dat_pop            (dat_pop),
    .txrsp_valid        (txrsp_valid),
    .txrsp              (txrsp),
    .txrsp_ready        (txrsp_ready),
    .txsnp_valid        (txsnp_valid),
    .txsnp              (txsnp),
    .txsnp_ready        (txsnp_ready),
    .txdat_valid        (txdat_valid),
    .txdat              (txdat),
    .txdat_credits      (txdat_credits),
    .hit_beat_data      (hit_beat_data),
    .bg_valid           (bg_valid),
    .bg_write           (bg_write),
    .bg_way             (bg_way),
    .bg_set             (bg_set),
    .bg_ready           (bg_ready),
    .bg_read_valid      (bg_read_valid),
    .bg_read_beat       (bg_read_beat),
    .bg_read_data       (bg_read_data),
    .fill_rxdat_we      (fill_rxdat_we),
    .fill_rxdat_index   (fill_rxdat_index),
    .fill_rxdat_beat    (fill_rxdat_beat),
    .fill_rxdat_data    (fill_rxdat_data),
    .fill_axi_we        (fill_axi_we),
    .fill_axi_index     (fill_axi_index),
    .fill_axi_beat      (fill_axi_beat),
    .wb_rxdat_we        (wb_rxdat_we),
    .wb_rxdat_index     (wb_rxdat_index),
    .wb_rxdat_beat      (wb_rxdat_beat),
    .wb_bank_we         (wb_bank_we),
    .wb_bank_index      (wb_bank_index),
    .wb_bank_beat       (wb_bank_beat),
    .fill_line_index    (fill_line_index),
    .fill_beat_index    (fill_beat_index),
    .fill_beat_sel      (fill_beat_sel),
    .fill_beat_data     (fill_beat_data),
    .ar_valid           (ar_valid),
    .ar_key             (ar_key),
    .ar_ready           (ar_ready),
    .r_valid            (r_valid),
    .r_reserve          (r_reserve),
    .r_beat             (r_beat),
    .r_error            (r_error),
    .aw_valid           (aw_valid),
    .aw_id              (aw_id),
    .aw_key             (aw_key),
    .aw_buffer          (aw_buffer),
    .aw_ready           (aw_ready),
    .wb_release_valid   (wb_release_valid),
    .wb_release_index   (wb_release_index),
    .b_valid            (b_valid),
    .b_id               (b_id),
    .b_error            (b_error),
    .events             (tracker_events),
    .error_pair         (error_pair),
    .entries_active     (entries_active),
    .entries_in_use     (entries_in_use),
    .buffers_busy       (buffers_busy),
    .link_due           (tracker_link_due),
    .busy               (tracker_busy)
  );

  data_banks u_data_banks (
    .clk            (clk_data_banks),
    .rst_n          (rst_n_sync),
    .hit_read_valid (hit_read_valid),
    .hit_read_way   (hit_read_way),
    .hit_read_set   (hit_read_set),
    .hit_beat_data  (hit_beat_data),
    .bg_valid       (bg_valid),
    .bg_write       (bg_write),
    .bg_way         (bg_way),
    .bg_set         (bg_set),
    .bg_ready       (bg_ready),
    .fill_line_data (fill_line_data),
    .bg_read_valid  (bg_read_valid),
    .bg_read_beat   (bg_read_beat),
    .bg_read_data   (bg_read_data),
    .busy           (data_banks_busy)
  );

  line_buffers u_line_buffers (
    .clk              (clk_line_buffers),
    .fill_rxdat_we    (fill_rxdat_we),
    .fill_rxdat_index (fill_rxdat_index),
    .fill_rxdat_beat  (fill_rxdat_beat),
    .fill_rxdat_data  (fill_rxdat_data),
    .fill_axi_we      (fill_axi_we),
    .fill_axi_index   (fill_axi_index),
    .fill_axi_beat    (fill_axi_beat),
    .fill_axi_data    (r_data),
    .wb_rxdat_we      (wb_rxdat_we),
    .wb_rxdat_index   (wb_rxdat_index),
    .wb_rxdat_beat    (wb_rxdat_beat),
    .wb_rxdat_data    (dat.data),
    .wb_bank_we       (wb_bank_we),
    .wb_bank_index    (wb_bank_index),
    .wb_bank_beat     (wb_bank_beat),
    .wb_bank_data     (bg_read_data),
    .fill_line_index  (fill_line_index),
    .fill_line_data   (fill_line_data),
    .fill_beat_index  (fill_beat_index),
    .fill_beat_sel    (fill_beat_sel),
    .fill_beat_data   (fill_beat_data),
    .wb_read_index    (wb_read_index),
    .wb_read_beat     (wb_read_beat),
    .wb_read_data     (wb_read_data)
  );

  axi_master u_axi_master (
    .clk              (clk_axi_master),
    .rst_n            (rst_n_sync),
    .axi_awid         (axi_awid),
    .axi_awaddr       (axi_awaddr),
    .axi_awlen        (axi_awlen),
    .axi_awsize       (axi_awsize),
    .axi_awburst      (axi_awburst),
    .axi_awprot       (axi_awprot),
    .axi_awvalid      (axi_awvalid),
    .axi_awready      (axi_awready),
    .axi_wdata        (axi_wdata),
    .axi_wstrb        (axi_wstrb),
    .axi_wlast        (axi_wlast),
    .axi_wvalid       (axi_wvalid),
    .axi_wready       (axi_wready),
    .axi_bid          (axi_bid),
    .axi_bresp        (axi_bresp),
    .axi_bvalid       (axi_bvalid),
    .axi_bready       (axi_bready),
    .axi_arid         (axi_arid),
    .axi_araddr       (axi_araddr),
    .axi_arlen        (axi_arlen),
    .axi_arsize       (axi_arsize),
    .axi_arburst      (axi_arburst),
    .axi_arprot       (axi_arprot),
    .axi_arvalid      (axi_arvalid),
    .axi_arready      (axi_arready),
    .axi_rid          (axi_rid),
    .axi_rdata        (axi_rdata),
    .axi_rresp        (axi_rresp),
    .axi_rlast        (axi_rlast),
    .axi_rvalid       (axi_rvalid),
    .axi_rready       (axi_rready),
    .ar_valid         (ar_valid),
    .ar_key           (ar_key),
    .ar_ready         (ar_ready),
    .r_valid          (r_valid),
    .r_reserve        (r_reserve),
    .r_beat           (r_beat),
    .r_data           (r_data),
    .r_error          (r_error),
    .aw_valid         (aw_valid),
    .aw_id            (aw_id),
    .aw_key           (aw_key),
    .aw_buffer        (aw_buffer),
    .aw_ready         (aw_ready),
    .wb_read_index    (wb_read_index),
    .wb_read_beat     (wb_read_beat),
    .wb_read_data     (wb_read_data),
    .wb_release_valid (wb_release_valid),
    .wb_release_index (wb_release_index),
    .b_valid          (b_valid),
    .b_id             (b_id),
    .b_error          (b_error),
    .responses_due    (axi_responses_due),
    .ar_transfer      (ar_transfer),
    .aw_transfer      (aw_transfer),
    .busy             (axi_master_busy)
  );

  // AXI address transfers are counted at the pins
  always_comb begin
    events = tracker_events;
    events[EV_AXI_READ] = ar_transfer;
    events[EV_AXI_WRITE] = aw_transfer;
  end

  assign slice_busy = entries_active | req_valid | buffers_busy | !filter_ready;

  reg_port u_reg_port (
    .reg_clk        (reg_clk),
    .reg_rst_n      (reg_rst_n_sync),
    .clk            (clk),
    .rst_n          (rst_n_sync),
    .cfg_req        (cfg_req),
    .cfg_ack        (cfg_ack),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_rdata      (cfg_rdata),
    .node_id        (node_id),
    .cluster_id     (cluster_id),
    .part_mask      (part_mask),
    .events         (events),
    .error_pair     (error_pair),
    .slice_busy     (slice_busy),
    .entries_in_use (entries_in_use)
  );

  assign scan_out = '0;

endmodule
