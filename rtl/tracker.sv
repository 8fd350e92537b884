module tracker
  import slc_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic [6:0]                node_id,
  input  logic [CLUSTERS-1:0][6:0]  cluster_id,

  // issue
  input  chi_req_t                  req_head,
  input  logic                      issue_valid,
  input  logic                      issue_replay,
  output logic                      replay_valid,
  output logic [1:0]                replay_kind,
  output chi_req_t                  replay_req,
  output logic [2:0]                replay_way,
  output logic                      replay_dirty,
  output logic                      entries_ok_new,
  output logic                      entries_ok_replay,
  output logic                      credits_ok,
  output logic                      issue_chained,
  output logic [WAYS-1:0]           lock_mask,

  // lookup results, third cycle
  input  logic                      look_valid,
  input  logic [5:0]                look_opcode,
  input  logic                      slc_hit,
  input  logic [2:0]                slc_hit_way,
  input  logic                      slc_hit_dirty,
  input  logic                      slc_alloc,
  input  logic [2:0]                slc_victim_way,
  input  logic                      slc_victim_dirty,
  input  line_key_t                 slc_victim_key,
  input  logic [3:0]                sf_others,
  input  logic                      sf_present,
  input  logic                      sf_unique,
  input  logic                      sf_victim_valid,
  input  line_key_t                 sf_victim_key,
  input  logic [3:0]                sf_victim_presence,
  input  logic                      sf_victim_unique,

  // chi link
  input  logic                      rsp_valid,
  input  chi_rsp_t                  rsp,
  input  logic                      dat_valid,
  input  chi_dat_t                  dat,
  input  logic [1:0]                dat_cluster,
  output logic                      dat_pop,
  output logic                      txrsp_valid,
  output chi_rsp_t                  txrsp,
  input  logic                      txrsp_ready,
  output logic                      txsnp_valid,
  output chi_snp_t                  txsnp,
  input  logic                      txsnp_ready,
  output logic                      txdat_valid,
  output chi_dat_t                  txdat,
  input  logic [3:0]                txdat_credits,

  // data banks
  input  logic [255:0]              hit_beat_data,
  output logic                      bg_valid,
  output logic                      bg_write,
  output logic [2:0]                bg_way,
  output logic [6:0]                bg_set,
  input  logic                      bg_ready,
  input  logic                      bg_read_valid,
  input  logic                      bg_read_beat,
  input  logic [255:0]              bg_read_data,

  // line buffers
  output logic                      fill_rxdat_we,
  output logic [1:0]                fill_rxdat_index,
  output logic                      fill_rxdat_beat,
  output logic [255:0]              fill_rxdat_data,
  output logic                      fill_axi_we,
  output logic [1:0]                fill_axi_index,
  output logic                      fill_axi_beat,
  output logic                      wb_rxdat_we,
  output logic [1:0]                wb_rxdat_index,
  output logic                      wb_rxdat_beat,
  output logic                      wb_bank_we,
  output logic [1:0]                wb_bank_index,
  output logic                      wb_bank_beat,
  output logic [1:0]                fill_line_index,
  output logic [1:0]                fill_beat_index,
  output logic                      fill_beat_sel,
  input  logic [255:0]              fill_beat_data,

  // axi master
  output logic                      ar_valid,
  output line_key_t                 ar_key,
  input  logic                      ar_ready,
  output logic                      r_reserve,
  input  logic                      r_valid,
  input  logic                      r_beat,
  input  logic                      r_error,
  output logic                      aw_valid,
  output logic [AXI_ID_W-1:0]       aw_id,
  output line_key_t                 aw_key,
  output logic [1:0]                aw_buffer,
  input  logic                      aw_ready,
  input  logic                      wb_release_valid,
  input  logic [1:0]                wb_release_index,
  input  logic                      b_valid,
  input  logic [AXI_ID_W-1:0]       b_id,
  input  logic                      b_error,

  // status
  output logic [EVENT_COUNTERS-1:0] events,
  output logic                      error_pair,
  output logic                      entries_active,
  output logic [5:0]                entries_in_use,
  output logic                      buffers_busy,
  output logic                      link_due,
  output logic                      busy
);

  localparam int N = TRACKER_ENTRIES;
  localparam int EB = ENTRY_BITS;

  localparam logic [1:0] KIND_REQUEST = 2'd0;
  localparam logic [1:0] KIND_FILTER_VICTIM = 2'd1;
  localparam logic [1:0] KIND_SLC_VICTIM = 2'd2;

  localparam logic [1:0] REPLAY_LOOKUP = 2'd0;
  localparam logic [1:0] REPLAY_RELEASE = 2'd1;
  localparam logic [1:0] REPLAY_INSTALL = 2'd2;

  localparam logic [1:0] DEST_DISCARD = 2'd0;
  localparam logic [1:0] DEST_FILL = 2'd1;
  localparam logic [1:0] DEST_WB = 2'd2;

  // a local copy of the reset, one cycle behind, so that the tracker's reset tree starts beside
  // it rather than at the reset synchronizer
  logic unit_rst_n;

  always_ff @(posedge clk) begin
    unit_rst_n <= rst_n;
  end

  function automatic logic [1:0] cluster_of(input logic [6:0] id, input logic [CLUSTERS-1:0][6:0] table_id);
    cluster_of = 2'd0;
    for (int i = CLUSTERS - 1; i >= 0; i--) begin
      if (table_id[i] == id) begin
        cluster_of = 2'(i);
      end
    end
  endfunction

  // lowest set bit as a tree of pairs, and zero for an empty vector
  function automatic logic [EB-1:0] first_index(input logic [N-1:0] vector);
    logic [(1 << EB)-1:0]         any;
    logic [(1 << EB)-1:0][EB-1:0] index;
    any = (1 << EB)'(vector);
    index = '0;
    for (int level = 0; level < EB; level++) begin
      for (int k = 0; k < (1 << (EB - level - 1)); k++) begin
        index[k] = (any[2*k] || !any[2*k+1]) ? index[2*k] : (index[2*k+1] | EB'(1 << level));
        any[k] = any[2*k] || any[2*k+1];
      end
    end
    first_index = index[0];
  endfunction

  // lowest set bit as a one-hot vector, for selects that are and-or trees
  function automatic logic [N-1:0] first_one_hot(input logic [N-1:0] vector);
    for (int i = 0; i < N; i++) begin
      first_one_hot[i] = vector[i] && !(|(vector & ((N'(1) << i) - N'(1))));
    end
  endfunction

  function automatic logic [1:0] first_free(input logic [3:0] busy_vector);
    first_free = 2'd0;
    for (int i = 3; i >= 0; i--) begin
      if (!busy_vector[i]) begin
        first_free = 2'(i);
      end
    end
  endfunction

  // entry state
  logic [N-1:0]            valid;
  logic [N-1:0]            reserved;
  logic [N-1:0][1:0]       kind;
  line_key_t [N-1:0]       key;
  logic [N-1:0][5:0]       opcode;
  logic [N-1:0][6:0]       srcid;
  logic [N-1:0][7:0]       txnid;
  logic [N-1:0][3:0]       part_id;
  logic [N-1:0]            waiting;
  logic [N-1:0][N-1:0]     wait_vector;
  logic [N-1:0]            replay_ready;
  logic [N-1:0]            looking;
  logic [N-1:0]            hold;

  // snoops
  logic [N-1:0]            snp_todo;
  logic [N-1:0][4:0]       snp_opcode;
  logic [N-1:0][3:0]       snp_targets;
  logic [N-1:0][3:0]       snp_pending;
  logic [N-1:0][3:0]       snp_seen;
  logic [N-1:0]            snp_fill_any;
  logic [N-1:0]            snp_wb_dirty;
  logic [N-1:0]            snp_data_kept;

  // buffers
  logic [N-1:0]            need_fill;
  logic [N-1:0]            has_fill;
  logic [N-1:0][1:0]       fill_index;
  logic [N-1:0][1:0]       fill_beats;
  logic [N-1:0]            need_wb;
  logic [N-1:0]            has_wb;
  logic [N-1:0][1:0]       wb_index;
  logic [N-1:0][1:0]       wb_beats;
  logic [3:0]              fill_busy;
  logic [3:0]              wb_busy;

  // data movement and responses
  logic [N-1:0]            readout_todo;
  logic [N-1:0]            readout_busy;
  logic [N-1:0]            readout_to_fill;
  logic [N-1:0]            ar_todo;
  logic [N-1:0]            ar_busy;
  logic [N-1:0]            compdata_todo;
  logic [N-1:0][2:0]       resp;
  logic [N-1:0]            fill_write_todo;
  logic [N-1:0]            fill_write_busy;
  logic [N-1:0]            victim_wait;
  logic [N-1:0][EB-1:0]    victim_index;
  logic [N-1:0]            aw_todo;
  logic [N-1:0]            b_wait;
  logic [N-1:0]            rsp_todo;
  logic [N-1:0]            rsp_busy;
  logic [N-1:0]            compack_wait;
  logic [N-1:0]            write_wait;
  logic [N-1:0]            write_seen;
  logic [N-1:0][1:0]       write_dest;
  logic [N-1:0]            fill_new;
  logic [N-1:0]            old_dirty;
  logic [N-1:0]            install_todo;
  logic [N-1:0]            install_busy;
  logic [N-1:0]            release_todo;
  logic [N-1:0]            release_busy;
  logic [N-1:0]            install_dirty;
  logic [N-1:0]            lock;
  logic [N-1:0][2:0]       way;

  // work left in each entry
  logic [N-1:0] started;
  logic [N-1:0] snoops_done;
  logic [N-1:0] buffers_ready;
  logic [N-1:0] sending;
  logic [N-1:0] fill_work;
  logic [N-1:0] fill_done;
  logic [N-1:0] wb_done;
  logic [N-1:0] other_work;
  logic [N-1:0] retire;
  logic [N-1:0] released;
  logic [N-1:0] ar_cancel;
  logic [N-1:0] fill_drop;
  logic [N-1:0] install_request;
  logic [N-1:0] release_request;

  // free entries, picked a cycle ahead
  logic [N-1:0]   free;
  logic [EB-1:0]  pick_first;
  logic [EB-1:0]  pick_second;
  logic [EB-1:0]  pick_third;
  logic [1:0]     free_count;
  logic [EB-1:0]  pick_a;
  logic [EB-1:0]  pick_b;
  logic [EB-1:0]  pick_c;

  assign free = ~valid & ~reserved;

  always_comb begin
    logic [N-1:0] rest_second;
    logic [N-1:0] rest_third;
    pick_first = first_index(free);
    rest_second = free;
    rest_second[pick_first] = 1'b0;
    pick_second = first_index(rest_second);
    rest_third = rest_second;
    rest_third[pick_second] = 1'b0;
    pick_third = first_index(rest_third);
  end

  // free entries, counted up to three
  always_comb begin
    logic [(1 << EB)-1:0][1:0] count;
    for (int k = 0; k < (1 << EB); k++) begin
      count[k] = k < N ? 2'(free[k % N]) : 2'd0;
    end
    for (int level = 0; level < EB; level++) begin
      for (int k = 0; k < (1 << (EB - level - 1)); k++) begin
        count[k] = (3'(count[2*k]) + 3'(count[2*k+1]) >= 3'd3) ? 2'd3 : count[2*k] + count[2*k+1];
      end
    end
    free_count = count[0];
  end

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      entries_ok_new <= 1'b0;
      entries_ok_replay <= 1'b0;
    end else begin
      entries_ok_new <= free_count == 2'd3;
      entries_ok_replay <= free_count >= 2'd2;
    end
  end

  always_ff @(posedge clk) begin
    pick_a <= pick_first;
    pick_b <= pick_second;
    pick_c <= pick_third;
  end

  // issue
  logic           issue_new;
  logic           issue_lookup;
  logic           issue_read;
  chi_req_t       issue_req;
  line_key_t      issue_key;
  logic [EB-1:0]  replay_index;
  logic           issue_install;
  logic           issue_release;
  logic [EB-1:0]  issue_entry;
  logic [EB-1:0]  filter_victim_entry;
  logic [EB-1:0]  slc_victim_entry;

  assign issue_new = issue_valid && !issue_replay;
  assign issue_lookup = issue_valid && (!issue_replay || replay_kind == REPLAY_LOOKUP);
  assign issue_install = issue_valid && issue_replay && replay_kind == REPLAY_INSTALL;
  assign issue_release = issue_valid && issue_replay && replay_kind == REPLAY_RELEASE;
  assign issue_req = issue_replay ? replay_req : req_head;
  assign issue_key = '{ns: issue_req.ns, addr: issue_req.addr};
  assign issue_read = issue_req.opcode == REQ_READ_SHARED || issue_req.opcode == REQ_READ_UNIQUE;
  assign issue_entry = issue_replay ? replay_index : pick_a;
  assign filter_victim_entry = issue_replay ? pick_a : pick_b;
  assign slc_victim_entry = issue_replay ? pick_b : pick_c;

  // pipeline of issued requests
  logic           s1_valid;
  logic           s1_read;
  logic [EB-1:0]  s1_entry;
  logic [EB-1:0]  s1_filter_victim;
  logic [EB-1:0]  s1_slc_victim;
  logic [6:0]     s1_srcid;
  logic [7:0]     s1_txnid;
  logic [6:0]     s1_set;
  logic           s2_valid;
  logic           s2_read;
  logic [EB-1:0]  s2_entry;
  logic [EB-1:0]  s2_filter_victim;
  logic [EB-1:0]  s2_slc_victim;
  logic [6:0]     s2_srcid;
  logic [7:0]     s2_txnid;
  logic [6:0]     look_set;
  logic           s3_hold;
  logic [EB-1:0]  s3_entry;
  logic [2:0]     install_stage;
  logic [2:0]     release_stage;
  logic [EB-1:0]  pass_entry [3];

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
    end else begin
      s1_valid <= issue_lookup;
      s2_valid <= s1_valid;
    end
  end

  // an install pass writes its tag row, and a release pass its filter row, in the fourth cycle
  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      install_stage <= '0;
      release_stage <= '0;
    end else begin
      install_stage <= {install_stage[1:0], issue_install};
      release_stage <= {release_stage[1:0], issue_release};
    end
  end

  always_ff @(posedge clk) begin
    pass_entry[0] <= replay_index;
    pass_entry[1] <= pass_entry[0];
    pass_entry[2] <= pass_entry[1];
  end

  always_ff @(posedge clk) begin
    s1_read <= issue_read;
    s1_entry <= issue_entry;
    s1_filter_victim <= filter_victim_entry;
    s1_slc_victim <= slc_victim_entry;
    s1_srcid <= issue_req.srcid;
    s1_txnid <= issue_req.txnid;
    s1_set <= issue_key.addr[12:6];
    s2_read <= s1_read;
    s2_entry <= s1_entry;
    s2_filter_victim <= s1_filter_victim;
    s2_slc_victim <= s1_slc_victim;
    s2_srcid <= s1_srcid;
    s2_txnid <= s1_txnid;
    look_set <= s1_set;
  end

  // victims of the request issued two cycles earlier become entries now
  logic filter_victim_create;
  logic slc_victim_create;

  assign filter_victim_create = sf_victim_valid;
  assign slc_victim_create = slc_alloc && slc_victim_dirty;

  // the queue head is matched against every entry in cycle 1, and each new eviction against
  // every entry as it is created, so that no entry comparator has a multiplexed input
  line_key_t    head_key;
  line_key_t    replay_key;
  logic [N-1:0] match_head;
  logic [N-1:0] match_filter_entries;
  logic [N-1:0] match_slc_entries;
  logic [N-1:0] active;
  logic [N-1:0] eviction;
  logic [N-1:0] passable;
  logic [N-1:0] match_issue;
  logic         match_filter_victim;
  logic         match_slc_victim;
  logic [N-1:0] victim_vector;
  logic [N-1:0] chain_vector;
  logic [N-1:0] hold_vector;
  logic [N-1:0] filter_add;
  logic [N-1:0] slc_add;
  logic [N-1:0] issue_vector;
  logic [N-1:0] fresh;
  logic [N-1:0] waiting_now;
  logic [N-1:0] looking_now;

  assign head_key = '{ns: req_head.ns, addr: req_head.addr};
  assign replay_key = '{ns: replay_req.ns, addr: replay_req.addr};
  assign active = valid & ~waiting_now & ~replay_ready;

  // a filter victim is compared with the entries as it is created, and the result is used a
  // cycle later. Of the entries whose line changes at that edge, a request issued then waits for
  // the victim through issue_vector, and a dirty slc victim created then is compared here.
  logic [N-1:0] match_filter_later;
  logic         slc_victim_same_line;

  assign slc_victim_same_line = slc_victim_create && slc_victim_key == sf_victim_key;

  always_ff @(posedge clk) begin
    for (int i = 0; i < N; i++) begin
      match_filter_later[i] <= (valid[i] && key[i] == sf_victim_key) || (slc_victim_same_line && s2_slc_victim == EB'(i));
    end
  end

  always_comb begin
    for (int i = 0; i < N; i++) begin
      match_head[i] = valid[i] && key[i] == head_key;
      match_filter_entries[i] = match_filter_later[i];
      match_slc_entries[i] = valid[i] && key[i] == slc_victim_key;
      eviction[i] = kind[i] != KIND_REQUEST;
    end
  end

  // a new request waits for every entry on its line, waiting ones included, to keep arrival
  // order. A request already waiting when an eviction of its line is created also waits for
  // the eviction, because the line has left the arrays.
  always_comb begin
    for (int i = 0; i < N; i++) begin
      match_issue[i] = match_head[i] && !(req_head.opcode == REQ_READ_SHARED && passable[i]);
    end
  end

  // victims of the request issued two cycles earlier are not entries yet. Each victim is compared
  // with the head and with the replay, and the late issue_replay picks a result. The pick is an
  // and-or rather than a multiplexer, so that synthesis does not share one comparator.
  logic filter_victim_head;
  logic filter_victim_replay;
  logic slc_victim_head;
  logic slc_victim_replay;

  assign filter_victim_head = sf_victim_key == head_key;
  assign filter_victim_replay = sf_victim_key == replay_key;
  assign slc_victim_head = slc_victim_key == head_key;
  assign slc_victim_replay = slc_victim_key == replay_key;
  assign match_filter_victim = filter_victim_create &&
                               ((issue_replay && filter_victim_replay) || (!issue_replay && filter_victim_head));
  assign match_slc_victim = slc_victim_create &&
                            ((issue_replay && slc_victim_replay) || (!issue_replay && slc_victim_head));

  always_comb begin
    victim_vector = '0;
    if (match_filter_victim) begin
      victim_vector[s2_filter_victim] = 1'b1;
    end
    if (match_slc_victim) begin
      victim_vector[s2_slc_victim] = 1'b1;
    end
  end

  // a match on an entry that retires in the same cycle is dropped, to avoid a lost wakeup
  assign chain_vector = (issue_replay ? '0 : match_issue & ~retire) | victim_vector;

  // a dirty slc victim is matched against the entries as it is created, and the waiting entries
  // on its line take it a cycle later, so that the comparators end at a register. No entry is
  // released in the cycle of the match, which keeps every entry that was waiting then still
  // waiting, or ready to replay, when the victim is added. An entry issued in that cycle takes
  // the victim through issue_vector instead.
  logic [N-1:0]  slc_match_later;
  logic          slc_add_pending;
  logic [EB-1:0] slc_add_entry;

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      slc_add_pending <= 1'b0;
    end else begin
      slc_add_pending <= slc_victim_create;
    end
  end

  always_ff @(posedge clk) begin
    slc_match_later <= match_slc_entries;
    slc_add_entry <= s2_slc_victim;
  end

  // a filter victim waits for the issued entries on its line, and waiting entries for it
  always_comb begin
    for (int i = 0; i < N; i++) begin
      hold_vector[i] = match_filter_entries[i] && active[i] && EB'(i) != s3_entry && !retire[i];
      filter_add[i] = s3_hold && match_filter_entries[i] && (waiting_now[i] || replay_ready[i]);
      slc_add[i] = slc_add_pending && slc_match_later[i] && (waiting[i] || replay_ready[i]);
    end
  end

  // the chain vector goes into one register, and the issued entry takes it a cycle later,
  // so that the match drives no per-entry fanout and no reduction in the issue cycle
  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      issue_vector <= '0;
    end else begin
      issue_vector <= issue_lookup ? chain_vector : '0;
    end
  end

  assign issue_chained = |issue_vector;

  // the entry in s1, one-hot and registered, so that the per-entry conditions below start
  // from flip-flops rather than from a decode of s1_entry
  logic [N-1:0] s1_fresh;

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      s1_fresh <= '0;
    end else begin
      for (int i = 0; i < N; i++) begin
        s1_fresh[i] <= issue_lookup && issue_entry == EB'(i);
      end
    end
  end

  always_comb begin
    for (int i = 0; i < N; i++) begin
      fresh[i] = s1_fresh[i];
      waiting_now[i] = waiting[i] || (fresh[i] && issue_chained);
      looking_now[i] = looking[i] || (fresh[i] && !issue_chained);
    end
  end

  // lookup decisions for the request issued two cycles earlier
  logic [3:0] look_others;
  logic       look_unique_holder;
  logic       look_present;
  logic       look_rs;
  logic       look_ru;
  logic       look_cu;
  logic       look_wbf;
  logic       look_wef;
  logic       look_evict;
  logic       look_fast;

  assign look_others = sf_others;
  assign look_unique_holder = sf_unique && look_others != '0;
  assign look_present = sf_present;
  assign look_rs = look_opcode == REQ_READ_SHARED;
  assign look_ru = look_opcode == REQ_READ_UNIQUE;
  assign look_cu = look_opcode == REQ_CLEAN_UNIQUE;
  assign look_wbf = look_opcode == REQ_WRITE_BACK_FULL;
  assign look_wef = look_opcode == REQ_WRITE_EVICT_FULL;
  assign look_evict = look_opcode == REQ_EVICT;
  assign look_fast = look_valid && slc_hit && ((look_rs && !look_unique_holder) || (look_ru && look_others == '0));

  // way locks in the issued set, gathered for the head and the replay alike
  logic [WAYS-1:0] lock_head;
  logic [WAYS-1:0] lock_replay;
  logic [WAYS-1:0] lock_look;
  logic [WAYS-1:0] lock_gather;
  logic [6:0]      head_set;
  logic [6:0]      replay_set;
  logic            look_write_hit;

  assign head_set = head_key.addr[12:6];
  assign replay_set = replay_key.addr[12:6];
  assign look_write_hit = look_opcode != REQ_READ_SHARED && look_opcode != REQ_EVICT;

  always_comb begin
    lock_head = '0;
    lock_replay = '0;
    for (int i = 0; i < N; i++) begin
      if (valid[i] && lock[i] && key[i].addr[12:6] == head_set) begin
        lock_head[way[i]] = 1'b1;
      end
      if (valid[i] && lock[i] && key[i].addr[12:6] == replay_set) begin
        lock_replay[way[i]] = 1'b1;
      end
    end
    lock_look = '0;
    if (look_valid && slc_alloc) begin
      lock_look[slc_victim_way] = 1'b1;
    end
    if (look_valid && slc_hit && look_write_hit) begin
      lock_look[slc_hit_way] = 1'b1;
    end
    if ((issue_replay && look_set != replay_set) || (!issue_replay && look_set != head_set)) begin
      lock_look = '0;
    end
    lock_gather = (issue_replay ? lock_replay : lock_head) | lock_look;
  end

  always_ff @(posedge clk) begin
    lock_mask <= lock_gather;
  end

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      s3_hold <= 1'b0;
    end else begin
      s3_hold <= filter_victim_create;
    end
  end

  always_ff @(posedge clk) begin
    s3_entry <= s2_filter_victim;
  end

  // replay candidate, registered a cycle ahead
  logic [EB-1:0] replay_next;

  // install and release passes are registered before the pick, and one just issued is masked so
  // that it is not offered twice. An entry with both goes to install first.
  logic [N-1:0] install_ready;
  logic [N-1:0] release_ready;
  logic [N-1:0] release_only;
  logic [N-1:0] pass_ready;

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      install_ready <= '0;
      release_ready <= '0;
    end else begin
      for (int i = 0; i < N; i++) begin
        install_ready[i] <= install_request[i] && !(issue_install && issue_entry == EB'(i));
        release_ready[i] <= release_request[i] && !(issue_release && issue_entry == EB'(i));
      end
    end
  end

  assign release_only = release_ready & ~install_ready;
  assign pass_ready = replay_ready | install_ready | release_ready;

  // an eviction may send a ready entry back to waiting in this cycle, or in the next for a dirty
  // slc victim, so no replay is offered until it has
  assign replay_next = first_index(pass_ready);

  // replay fields picked through and-or trees
  logic [N-1:0] replay_pick;
  logic         replay_lookup;
  logic         replay_install;
  logic [2:0]   replay_pick_way;
  logic         replay_pick_dirty;
  logic [3:0]   replay_pick_part;
  line_key_t    replay_pick_key;
  logic [5:0]   replay_pick_opcode;
  logic [7:0]   replay_pick_txnid;
  logic [6:0]   replay_pick_srcid;

  assign replay_pick = first_one_hot(pass_ready);

  // a release pass carries the snooped cluster as its requester, as an Evict of its own would
  logic [N-1:0][6:0] holder_id;

  always_comb begin
    for (int i = 0; i < N; i++) begin
      holder_id[i] = '0;
      for (int c = 0; c < CLUSTERS; c++) begin
        holder_id[i] = holder_id[i] | (snp_targets[i][c] ? cluster_id[c] : 7'd0);
      end
    end
  end

  always_comb begin
    replay_lookup = 1'b0;
    replay_install = 1'b0;
    replay_pick_way = '0;
    replay_pick_dirty = 1'b0;
    replay_pick_part = '0;
    replay_pick_key = '0;
    replay_pick_opcode = '0;
    replay_pick_txnid = '0;
    replay_pick_srcid = '0;
    for (int i = 0; i < N; i++) begin
      if (replay_pick[i]) begin
        replay_lookup = replay_lookup | replay_ready[i];
        replay_install = replay_install | install_ready[i];
        replay_pick_way = replay_pick_way | way[i];
        replay_pick_dirty = replay_pick_dirty | install_dirty[i];
        replay_pick_part = replay_pick_part | part_id[i];
        replay_pick_key = replay_pick_key | key[i];
        replay_pick_opcode = replay_pick_opcode | (release_only[i] ? REQ_EVICT : opcode[i]);
        replay_pick_txnid = replay_pick_txnid | txnid[i];
        replay_pick_srcid = replay_pick_srcid | (release_only[i] ? holder_id[i] : srcid[i]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      replay_valid <= 1'b0;
    end else begin
      replay_valid <= |pass_ready && !s3_hold && !slc_victim_create && !slc_add_pending;
    end
  end

  always_ff @(posedge clk) begin
    replay_index <= replay_next;
    replay_kind <= replay_lookup ? REPLAY_LOOKUP : replay_install ? REPLAY_INSTALL : REPLAY_RELEASE;
    replay_way <= replay_pick_way;
    replay_dirty <= replay_pick_dirty;
    replay_req.part_id <= replay_pick_part;
    replay_req.ns <= replay_pick_key.ns;
    replay_req.addr <= replay_pick_key.addr;
    replay_req.opcode <= replay_pick_opcode;
    replay_req.txnid <= replay_pick_txnid;
    replay_req.srcid <= replay_pick_srcid;
    replay_req.tgtid <= node_id;
  end


  // txdat credits held, less the beats promised
  logic [2:0]  issue_history;
  logic [4:0]  promised;
  logic [4:0]  promised_next;
  logic [4:0]  credits_held;
  logic [4:0]  credits_free;
  logic [2:0]  fast_history;
  logic        hit_beat0;
  logic        hit_beat1;
  logic        send_start;
  logic        send_second;
  logic        send_third;
  logic        release_credits;

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      issue_history <= '0;
    end else begin
      issue_history <= {issue_history[1:0], issue_valid};
    end
  end

  assign credits_held = {1'b0, txdat_credits};
  assign credits_free = credits_held - promised;

  // formed from the two registers every cycle rather than registered, because the
  // credit count in chi_link moves while this unit's clock is stopped
  assign credits_ok = send_start ? credits_free >= 5'd4 : credits_free >= 5'd2;
  assign hit_beat0 = fast_history[1];
  assign hit_beat1 = fast_history[2];
  assign release_credits = s2_valid && s2_read && !look_fast;

  always_comb begin
    promised_next = promised;
    if (issue_valid && issue_read && issue_lookup) begin
      promised_next = promised_next + 5'd2;
    end
    if (release_credits) begin
      promised_next = promised_next - 5'd2;
    end
    if (hit_beat0 || hit_beat1 || send_second || send_third) begin
      promised_next = promised_next - 5'd1;
    end
    if (send_start) begin
      promised_next = promised_next + 5'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      promised <= '0;
      fast_history <= '0;
    end else begin
      promised <= promised_next;
      fast_history <= {fast_history[1:0], look_fast};
    end
  end

  // header of a hit, shifted along with its beats
  logic [6:0]    hit_srcid [3];
  logic [7:0]    hit_txnid [3];
  logic [EB-1:0] hit_entry [3];
  logic [2:0]    hit_resp [3];

  always_ff @(posedge clk) begin
    hit_srcid[0] <= s2_srcid;
    hit_txnid[0] <= s2_txnid;
    hit_entry[0] <= s2_entry;
    hit_resp[0] <= look_rs ? RESP_SC : (slc_hit_dirty ? RESP_UD_PD : RESP_UC);
    for (int k = 1; k < 3; k++) begin
      hit_srcid[k] <= hit_srcid[k-1];
      hit_txnid[k] <= hit_txnid[k-1];
      hit_entry[k] <= hit_entry[k-1];
      hit_resp[k] <= hit_resp[k-1];
    end
  end

  // compdata from a fill buffer, in slots that hits leave free
  // A send reads its beats in the cycle it starts and the next, and each beat leaves a cycle
  // later through send_data, so that the fill buffer read ends at a register rather than at the
  // txdat flit. Its beats then fall on the hit beats of lookups in the send's own cycle and the
  // two before it. A read in the lookup stage blocks the start, because look_fast is too late
  // for the credit check that follows send_start.
  logic [N-1:0]  send_request;
  logic [N-1:0]  send_ready_entries;
  logic          send_candidate;
  logic [EB-1:0] send_entry;
  logic [1:0]    send_fill;
  logic [6:0]    send_srcid;
  logic [7:0]    send_txnid;
  logic [2:0]    send_resp;
  logic          send_slot_free;
  logic          send_credits;

  assign send_slot_free = fast_history[1:0] == '0 && !(s2_valid && s2_read);
  // a read that issues beside a starting send needs two more credits, so it waits instead.
  // Holding the send back for four credits would hang it when the crosspoint grants fewer.
  assign send_credits = credits_free >= 5'd2;
  assign send_start = send_candidate && !send_second && send_slot_free && send_credits;

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      send_candidate <= 1'b0;
      send_second <= 1'b0;
      send_third <= 1'b0;
    end else begin
      send_second <= send_start;
      send_third <= send_second;
      if (send_start) begin
        send_candidate <= 1'b0;
      end else if (!send_candidate && !send_second) begin
        send_candidate <= |send_ready_entries;
      end
    end
  end

  // registered like the other picks; an entry is not offered again before its compdata_todo
  // has cleared, because no candidate is loaded in the two cycles of a send
  logic [EB-1:0] send_next;
  logic [N-1:0]  send_pick;
  logic [1:0]    send_pick_fill;
  logic [6:0]    send_pick_srcid;
  logic [7:0]    send_pick_txnid;
  logic [2:0]    send_pick_resp;
  logic          send_beat;

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      send_ready_entries <= '0;
    end else begin
      send_ready_entries <= send_request;
    end
  end

  assign send_next = first_index(send_ready_entries);
  assign send_pick = first_one_hot(send_ready_entries);

  // send fields picked through and-or trees
  always_comb begin
    send_pick_fill = '0;
    send_pick_srcid = '0;
    send_pick_txnid = '0;
    send_pick_resp = '0;
    for (int i = 0; i < N; i++) begin
      if (send_pick[i]) begin
        send_pick_fill = send_pick_fill | fill_index[i];
        send_pick_srcid = send_pick_srcid | srcid[i];
        send_pick_txnid = send_pick_txnid | txnid[i];
        send_pick_resp = send_pick_resp | resp[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!send_candidate && !send_second) begin
      send_entry <= send_next;
      send_fill <= send_pick_fill;
      send_srcid <= send_pick_srcid;
      send_txnid <= send_pick_txnid;
      send_resp <= send_pick_resp;
    end
  end

  // the beat select is a copy of send_second that drives only the buffer read. It has no reset,
  // which keeps synthesis from merging it with send_second.
  always_ff @(posedge clk) begin
    send_beat <= send_start;
  end

  assign fill_beat_index = send_fill;
  assign fill_beat_sel = send_beat;

  logic [255:0] send_data;

  always_ff @(posedge clk) begin
    send_data <= fill_beat_data;
  end

  // select of the txdat data, a cycle ahead, in four copies that each drive a quarter of the beat
  localparam int TXDAT_COPIES = 4;
  localparam int TXDAT_SLICE = 256 / TXDAT_COPIES;

  logic [TXDAT_COPIES-1:0] txdat_hit;

  for (genvar copy = 0; copy < TXDAT_COPIES; copy++) begin : txdat_select
    (* keep *)
    always_ff @(posedge clk) begin
      if (!unit_rst_n) begin
        txdat_hit[copy] <= 1'b0;
      end else begin
        txdat_hit[copy] <= fast_history[0] || fast_history[1];
      end
    end
  end

  always_comb begin
    txdat_valid = hit_beat0 || hit_beat1 || send_second || send_third;
    txdat.opcode = DAT_COMP_DATA;
    txdat.home_nid = node_id;
    txdat.srcid = node_id;
    for (int copy = 0; copy < TXDAT_COPIES; copy++) begin
      txdat.data[copy * TXDAT_SLICE +: TXDAT_SLICE] = txdat_hit[copy] ? hit_beat_data[copy * TXDAT_SLICE +: TXDAT_SLICE]
                                                                      : send_data[copy * TXDAT_SLICE +: TXDAT_SLICE];
    end
    if (txdat_hit[0]) begin
      txdat.data_id = hit_beat1 ? 2'd2 : 2'd0;
      txdat.dbid = 8'(hit_entry[hit_beat1 ? 2 : 1]);
      txdat.resp = hit_resp[hit_beat1 ? 2 : 1];
      txdat.txnid = hit_txnid[hit_beat1 ? 2 : 1];
      txdat.tgtid = hit_srcid[hit_beat1 ? 2 : 1];
    end else begin
      txdat.data_id = send_third ? 2'd2 : 2'd0;
      txdat.dbid = 8'(send_entry);
      txdat.resp = send_resp;
      txdat.txnid = send_txnid;
      txdat.tgtid = send_srcid;
    end
  end

  // buffer grants, one of each kind a cycle
  logic [N-1:0]  fill_request;
  logic [N-1:0]  wb_request;
  logic          fill_grant;
  logic [N-1:0]  fill_grant_entries;
  logic [1:0]    fill_grant_index;
  logic          wb_grant;
  logic [N-1:0]  wb_grant_entries;
  logic [1:0]    wb_grant_index;
  logic          r_pool_take;
  logic [N-1:0]  pair_request;
  logic          fill_open;
  logic          wb_open;
  logic          pair_grant;

  // an entry that needs both kinds takes them in the same cycle, so that no entry holds one
  // buffer while it waits for the other. The requests are formed in this cycle, so each
  // entry's grant is one bit of a one-hot pick rather than a compare with an encoded index.
  assign fill_open = !(&fill_busy) && !r_pool_take;
  assign wb_open = !(&wb_busy);
  assign pair_grant = |pair_request && fill_open && wb_open;
  assign fill_grant_entries = pair_grant ? first_one_hot(pair_request) :
                              fill_open ? first_one_hot(fill_request & ~pair_request) : '0;
  assign wb_grant_entries = pair_grant ? first_one_hot(pair_request) :
                            wb_open ? first_one_hot(wb_request & ~pair_request) : '0;
  assign fill_grant = fill_open && |(fill_request & (wb_open ? '1 : ~wb_request));
  assign fill_grant_index = first_free(fill_busy);
  assign wb_grant = wb_open && |(wb_request & (fill_open ? '1 : ~fill_request));
  assign wb_grant_index = first_free(wb_busy);

  // outbound responses and snoops
  logic [N-1:0]  rsp_request;
  logic [N-1:0]  snp_request;
  logic          rsp_load;
  logic [EB-1:0] rsp_entry;
  logic [N-1:0]  rsp_pick;
  logic          snp_load;
  logic [EB-1:0] snp_entry;

  // every per-entry request below is registered before its pick, so that the pick starts from
  // flip-flops. The entry just picked is masked, and a request stays raised until it is picked.
  logic [N-1:0] rsp_ready_entries;
  logic [N-1:0] snp_ready_entries;

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      rsp_ready_entries <= '0;
      snp_ready_entries <= '0;
    end else begin
      for (int i = 0; i < N; i++) begin
        rsp_ready_entries[i] <= rsp_request[i] && !(rsp_load && rsp_pick[i]);
        snp_ready_entries[i] <= snp_request[i] && !(snp_load && snp_entry == EB'(i));
      end
    end
  end

  assign rsp_load = |rsp_ready_entries && (!txrsp_valid || txrsp_ready);
  assign rsp_entry = first_index(rsp_ready_entries);
  assign rsp_pick = first_one_hot(rsp_ready_entries);
  assign snp_load = |snp_ready_entries && (!txsnp_valid || txsnp_ready);
  assign snp_entry = first_index(snp_ready_entries);

  // snoop fields picked through and-or trees
  logic [N-1:0] snp_pick;
  logic [3:0]   snp_pick_targets;
  line_key_t    snp_pick_key;
  logic [4:0]   snp_pick_opcode;

  assign snp_pick = first_one_hot(snp_ready_entries);

  always_comb begin
    snp_pick_targets = '0;
    snp_pick_key = '0;
    snp_pick_opcode = '0;
    for (int i = 0; i < N; i++) begin
      if (snp_pick[i]) begin
        snp_pick_targets = snp_pick_targets | snp_targets[i];
        snp_pick_key = snp_pick_key | key[i];
        snp_pick_opcode = snp_pick_opcode | snp_opcode[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      txrsp_valid <= 1'b0;
      txsnp_valid <= 1'b0;
    end else begin
      if (rsp_load) begin
        txrsp_valid <= 1'b1;
      end else if (txrsp_ready) begin
        txrsp_valid <= 1'b0;
      end
      if (snp_load) begin
        txsnp_valid <= 1'b1;
      end else if (txsnp_ready) begin
        txsnp_valid <= 1'b0;
      end
    end
  end

  // response fields picked through and-or trees
  logic [EB-1:0] txrsp_entry;
  logic [6:0]    rsp_tgtid;
  logic [7:0]    rsp_txnid;
  logic          rsp_write;
  logic          rsp_clean_unique;

  always_comb begin
    rsp_tgtid = '0;
    rsp_txnid = '0;
    rsp_write = 1'b0;
    rsp_clean_unique = 1'b0;
    for (int i = 0; i < N; i++) begin
      if (rsp_pick[i]) begin
        rsp_tgtid = rsp_tgtid | srcid[i];
        rsp_txnid = rsp_txnid | txnid[i];
        rsp_write = rsp_write | opcode[i] == REQ_WRITE_BACK_FULL | opcode[i] == REQ_WRITE_EVICT_FULL;
        rsp_clean_unique = rsp_clean_unique | opcode[i] == REQ_CLEAN_UNIQUE;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rsp_load) begin
      txrsp_entry <= rsp_entry;
      txrsp.tgtid <= rsp_tgtid;
      txrsp.srcid <= node_id;
      txrsp.txnid <= rsp_txnid;
      txrsp.dbid <= 8'(rsp_entry);
      txrsp.opcode <= rsp_write ? RSP_COMP_DBID_RESP : RSP_COMP;
      txrsp.resp <= (!rsp_write && rsp_clean_unique) ? RESP_UC : RESP_I;
    end
    if (snp_load) begin
      txsnp.targets <= snp_pick_targets;
      txsnp.ns <= snp_pick_key.ns;
      txsnp.addr <= snp_pick_key.addr;
      txsnp.opcode <= snp_pick_opcode;
      txsnp.txnid <= 8'(snp_entry);
      txsnp.srcid <= node_id;
    end
  end

  // axi requests
  logic [N-1:0]  ar_request;
  logic [N-1:0]  aw_request;
  logic          ar_load;
  logic [EB-1:0] ar_entry;
  logic          aw_load;
  logic [EB-1:0] aw_entry;

  logic [N-1:0] ar_ready_entries;
  logic [N-1:0] aw_ready_entries;

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      ar_ready_entries <= '0;
      aw_ready_entries <= '0;
    end else begin
      for (int i = 0; i < N; i++) begin
        ar_ready_entries[i] <= ar_request[i] && !(ar_load && ar_entry == EB'(i));
        aw_ready_entries[i] <= aw_request[i] && !(aw_load && aw_entry == EB'(i));
      end
    end
  end

  assign ar_load = |ar_ready_entries && (!ar_valid || ar_ready);
  assign ar_entry = first_index(ar_ready_entries);

  logic [N-1:0] ar_pick;
  line_key_t    ar_pick_key;

  assign ar_pick = first_one_hot(ar_ready_entries);

  always_comb begin
    ar_pick_key = '0;
    for (int i = 0; i < N; i++) begin
      if (ar_pick[i]) begin
        ar_pick_key = ar_pick_key | key[i];
      end
    end
  end
  assign aw_load = |aw_ready_entries && (!aw_valid || aw_ready);
  assign aw_entry = first_index(aw_ready_entries);

  logic [N-1:0] aw_pick;
  line_key_t    aw_pick_key;

  assign aw_pick = first_one_hot(aw_ready_entries);

  always_comb begin
    aw_pick_key = '0;
    for (int i = 0; i < N; i++) begin
      if (aw_pick[i]) begin
        aw_pick_key = aw_pick_key | key[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      ar_valid <= 1'b0;
      aw_valid <= 1'b0;
    end else begin
      if (ar_load) begin
        ar_valid <= 1'b1;
      end else if (ar_ready) begin
        ar_valid <= 1'b0;
      end
      if (aw_load) begin
        aw_valid <= 1'b1;
      end else if (aw_ready) begin
        aw_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (ar_load) begin
      ar_key <= ar_pick_key;
    end
    if (aw_load) begin
      aw_id <= AXI_ID_W'(aw_entry);
      aw_key <= aw_pick_key;
      aw_buffer <= wb_index[aw_entry];
    end
  end

  // every read uses one axi id, so read data returns in ar order and is never interleaved
  logic [N-1:0][EB-1:0] read_order;
  logic [EB-1:0]        read_head;
  logic [EB-1:0]        read_tail;
  logic [EB:0]          reads_waiting;
  logic                 r_first;
  logic [EB-1:0]        r_entry;

  assign r_first = r_valid && !r_beat;
  assign r_entry = read_order[read_head];

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      read_head <= '0;
      read_tail <= '0;
      reads_waiting <= '0;
    end else begin
      if (ar_load) begin
        read_tail <= read_tail == EB'(N - 1) ? '0 : read_tail + 1'b1;
      end
      if (r_valid && r_beat) begin
        read_head <= read_head == EB'(N - 1) ? '0 : read_head + 1'b1;
      end
      reads_waiting <= reads_waiting + (EB + 1)'(ar_load) - (EB + 1)'(r_first);
    end
  end

  always_ff @(posedge clk) begin
    if (ar_load) begin
      read_order[read_tail] <= ar_entry;
    end
  end

  // fill buffers held for the first beats of the next read bursts. axi_rready is raised only
  // against a buffer held here, so read data never waits for a buffer that waits for read
  // data. Two are held so that back-to-back bursts need no gap.
  logic [1:0]      r_pool_count;
  logic [1:0][1:0] r_pool_index;
  logic [1:0]      r_burst_buffer;

  assign r_pool_take = r_pool_count != 2'd2 && (EB + 1)'(r_pool_count) < reads_waiting && !(&fill_busy);

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      r_pool_count <= '0;
      r_reserve <= 1'b0;
    end else begin
      r_pool_count <= r_pool_count + 2'(r_pool_take) - 2'(r_first);
      r_reserve <= r_pool_take;
    end
  end

  always_ff @(posedge clk) begin
    if (r_first) begin
      r_pool_index[0] <= r_pool_index[1];
      r_burst_buffer <= r_pool_index[0];
    end
    if (r_pool_take) begin
      r_pool_index[r_pool_count - 2'(r_first)] <= fill_grant_index;
    end
  end

  assign fill_axi_we = r_valid;
  assign fill_axi_index = r_beat ? r_burst_buffer : r_pool_index[0];
  assign fill_axi_beat = r_beat;

  // background bank operations: fill writes and readouts
  logic [N-1:0]  bank_request;
  logic          bank_load;
  logic [EB-1:0] bank_entry;
  logic          bank_accept;
  logic          bg_to_fill;
  logic [1:0]    bg_buffer;
  logic [EB-1:0] bg_entry;
  logic          write_second;
  logic          read_to_fill;
  logic [1:0]    read_buffer;
  logic [EB-1:0] read_entry;
  logic          readout_done;

  logic [N-1:0] bank_ready_entries;

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      bank_ready_entries <= '0;
    end else begin
      for (int i = 0; i < N; i++) begin
        bank_ready_entries[i] <= bank_request[i] && !(bank_load && bank_entry == EB'(i));
      end
    end
  end

  assign bank_load = |bank_ready_entries && !bg_valid;
  assign bank_entry = first_index(bank_ready_entries);
  assign bank_accept = bg_valid && bg_ready;

  // bank operation fields picked through and-or trees
  logic [N-1:0] bank_pick;
  logic         bank_pick_write;
  logic         bank_pick_to_fill;
  logic [2:0]   bank_pick_way;
  logic [6:0]   bank_pick_set;
  logic [1:0]   bank_pick_fill;
  logic [1:0]   bank_pick_wb;

  assign bank_pick = first_one_hot(bank_ready_entries);

  always_comb begin
    bank_pick_write = 1'b0;
    bank_pick_to_fill = 1'b0;
    bank_pick_way = '0;
    bank_pick_set = '0;
    bank_pick_fill = '0;
    bank_pick_wb = '0;
    for (int i = 0; i < N; i++) begin
      if (bank_pick[i]) begin
        bank_pick_write = bank_pick_write | fill_write_todo[i];
        bank_pick_to_fill = bank_pick_to_fill | fill_write_todo[i] | readout_to_fill[i];
        bank_pick_way = bank_pick_way | way[i];
        bank_pick_set = bank_pick_set | key[i].addr[12:6];
        bank_pick_fill = bank_pick_fill | fill_index[i];
        bank_pick_wb = bank_pick_wb | wb_index[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      bg_valid <= 1'b0;
      write_second <= 1'b0;
    end else begin
      if (bank_load) begin
        bg_valid <= 1'b1;
      end else if (bank_accept) begin
        bg_valid <= 1'b0;
      end
      write_second <= bank_accept && bg_write;
    end
  end

  always_ff @(posedge clk) begin
    if (bank_load) begin
      bg_entry <= bank_entry;
      bg_write <= bank_pick_write;
      bg_way <= bank_pick_way;
      bg_set <= bank_pick_set;
      bg_to_fill <= bank_pick_to_fill;
      bg_buffer <= bank_pick_to_fill ? bank_pick_fill : bank_pick_wb;
    end
    if (bank_accept && !bg_write) begin
      read_to_fill <= bg_to_fill;
      read_buffer <= bg_buffer;
      read_entry <= bg_entry;
    end
  end

  // bg_buffer still names the written line in the second cycle of a write, because the next
  // background operation can load only after bg_valid has fallen
  assign fill_line_index = bg_buffer;
  assign readout_done = bg_read_valid && bg_read_beat;

  // inbound data: readouts into a fill buffer take the rxdat port first
  logic          dat_take;
  logic [EB-1:0] dat_entry;
  logic          dat_in_range;
  logic          dat_beat;
  logic          dat_dirty;
  logic          dat_to_fill;
  logic          dat_to_wb;

  assign dat_entry = dat.txnid[EB-1:0];
  assign dat_in_range = dat.txnid < 8'(N);
  assign dat_take = dat_valid && !(bg_read_valid && read_to_fill);
  assign dat_pop = dat_take;
  assign dat_beat = dat.data_id[1];
  assign dat_dirty = dat.resp[2];

  // destinations by entry, formed from registers alone so that the head's entry
  // number selects one bit of each
  logic [N-1:0] snoop_fill_ready;
  logic [N-1:0] snoop_wb_ready;
  logic [N-1:0] write_fill_ready;
  logic [N-1:0] write_wb_ready;

  always_comb begin
    for (int i = 0; i < N; i++) begin
      snoop_fill_ready[i] = valid[i] && has_fill[i] && snp_fill_any[i];
      snoop_wb_ready[i] = valid[i] && has_wb[i] && snp_wb_dirty[i];
      write_fill_ready[i] = valid[i] && write_wait[i] && write_dest[i] == DEST_FILL;
      write_wb_ready[i] = valid[i] && write_wait[i] && write_dest[i] == DEST_WB;
    end
  end

  always_comb begin
    dat_to_fill = 1'b0;
    dat_to_wb = 1'b0;
    if (dat_take && dat_in_range && dat.opcode == DAT_SNP_RESP_DATA) begin
      dat_to_fill = snoop_fill_ready[dat_entry];
      dat_to_wb = snoop_wb_ready[dat_entry] && dat_dirty;
    end
    if (dat_take && dat_in_range && dat.opcode == DAT_COPY_BACK_WR_DATA) begin
      dat_to_fill = write_fill_ready[dat_entry] && dat.resp != RESP_I;
      dat_to_wb = write_wb_ready[dat_entry] && dat_dirty;
    end
  end

  // the same decisions entry by entry, so that an entry's update selects none of the others' state
  logic [N-1:0] dat_here;
  logic [N-1:0] dat_snoop_entry;
  logic [N-1:0] dat_write_entry;
  logic [N-1:0] dat_fill_entry;
  logic [N-1:0] dat_wb_entry;

  always_comb begin
    for (int i = 0; i < N; i++) begin
      dat_here[i] = dat_take && dat.txnid == 8'(i);
      dat_snoop_entry[i] = dat_here[i] && valid[i] && dat.opcode == DAT_SNP_RESP_DATA;
      dat_write_entry[i] = dat_here[i] && valid[i] && dat.opcode == DAT_COPY_BACK_WR_DATA && write_wait[i];
      dat_fill_entry[i] = (dat_snoop_entry[i] && snoop_fill_ready[i]) ||
                          (dat_write_entry[i] && write_fill_ready[i] && dat.resp != RESP_I);
      dat_wb_entry[i] = ((dat_snoop_entry[i] && snoop_wb_ready[i]) || (dat_write_entry[i] && write_wb_ready[i])) && dat_dirty;
    end
  end

  // readout data select, registered a cycle ahead
  // It copies bg_read_valid && read_to_fill from the bank handshake, so that the
  // select of the wide data multiplexer starts at a register of its own near it.
  logic bank_fill_first;
  logic bank_fill_select;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_fill_first <= 1'b0;
      bank_fill_select <= 1'b0;
    end else begin
      bank_fill_first <= bank_accept && !bg_write && bg_to_fill;
      bank_fill_select <= (bank_accept && !bg_write && bg_to_fill) || bank_fill_first;
    end
  end

  assign fill_rxdat_we = (bg_read_valid && read_to_fill) || dat_to_fill;
  assign fill_rxdat_index = (bg_read_valid && read_to_fill) ? read_buffer : fill_index[dat_entry];
  assign fill_rxdat_beat = (bg_read_valid && read_to_fill) ? bg_read_beat : dat_beat;
  assign fill_rxdat_data = bank_fill_select ? bg_read_data : dat.data;
  assign wb_rxdat_we = dat_to_wb;
  assign wb_rxdat_index = wb_index[dat_entry];
  assign wb_rxdat_beat = dat_beat;
  assign wb_bank_we = bg_read_valid && !read_to_fill;
  assign wb_bank_index = read_buffer;
  assign wb_bank_beat = bg_read_beat;

  // inbound responses and axi beats
  logic [EB-1:0] b_entry;

  // responses are decoded into per-entry strobes a cycle before they are used, because the
  // response register sits at the west edge
  logic [N-1:0] compack_in;
  logic [N-1:0] snpresp_in;
  logic         snpresp_invalid;
  logic [3:0]   rsp_cluster;

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      compack_in <= '0;
      snpresp_in <= '0;
    end else begin
      for (int i = 0; i < N; i++) begin
        compack_in[i] <= rsp_valid && rsp.opcode == RSP_COMP_ACK && rsp.txnid == 8'(i);
        snpresp_in[i] <= rsp_valid && rsp.opcode == RSP_SNP_RESP && rsp.txnid == 8'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    snpresp_invalid <= rsp.resp == RESP_I;
  end

  always_ff @(posedge clk) begin
    rsp_cluster <= 4'b1 << cluster_of(rsp.srcid, cluster_id);
  end
  assign b_entry = b_id[EB-1:0];

  // per-entry conditions
  always_comb begin
    for (int i = 0; i < N; i++) begin
      // an entry in s1 is waiting or looking, whichever its chain says
      started[i] = valid[i] && !waiting[i] && !looking[i] && !fresh[i] && !replay_ready[i] && !hold[i];
      snoops_done[i] = !snp_todo[i] && snp_pending[i] == '0;
      buffers_ready[i] = (!need_fill[i] || has_fill[i]) && (!need_wb[i] || has_wb[i]);
      sending[i] = send_second && send_entry == EB'(i);
      fill_work[i] = !snoops_done[i] || readout_todo[i] || readout_busy[i] || ar_todo[i] || ar_busy[i] ||
                     compdata_todo[i] || sending[i] || fill_write_todo[i] || fill_write_busy[i] || write_wait[i];
      fill_done[i] = started[i] && has_fill[i] && !fill_work[i];
      wb_done[i] = started[i] && has_wb[i] && !aw_todo[i] && snoops_done[i] && !readout_todo[i] && !readout_busy[i] &&
                   !write_wait[i];
      other_work[i] = fill_work[i] || aw_todo[i] || b_wait[i] || rsp_todo[i] || rsp_busy[i] || install_todo[i] || install_busy[i] ||
                      release_todo[i] || release_busy[i];
      retire[i] = started[i] && !other_work[i] && !compack_wait[i];
      passable[i] = started[i] && kind[i] == KIND_REQUEST && opcode[i] == REQ_READ_SHARED && resp[i] == RESP_SC &&
                    !other_work[i] && compack_wait[i];
      ar_cancel[i] = started[i] && ar_todo[i] && snoops_done[i] && snp_data_kept[i];

      install_request[i] = started[i] && install_todo[i] && !fill_write_todo[i] && !fill_write_busy[i] &&
                           !write_wait[i] && snoops_done[i] && !ar_todo[i] && !ar_busy[i];
      release_request[i] = started[i] && release_todo[i];
      fill_request[i] = started[i] && need_fill[i] && !has_fill[i] && !ar_busy[i] && !(ar_todo[i] && snoops_done[i]);
      fill_drop[i] = started[i] && has_fill[i] && ar_todo[i] && snoops_done[i] && !snp_data_kept[i];
      wb_request[i] = started[i] && need_wb[i] && !has_wb[i];
      pair_request[i] = fill_request[i] && wb_request[i];
      snp_request[i] = started[i] && snp_todo[i] && buffers_ready[i];
      rsp_request[i] = started[i] && rsp_todo[i] && buffers_ready[i] && snoops_done[i] && !readout_todo[i] && !readout_busy[i];
      ar_request[i] = started[i] && ar_todo[i] && snoops_done[i] && !has_fill[i] && !snp_data_kept[i];
      aw_request[i] = started[i] && aw_todo[i] && has_wb[i] && wb_beats[i] == 2'b11;
      send_request[i] = started[i] && compdata_todo[i] && fill_beats[i] == 2'b11 && snoops_done[i] &&
                        !ar_todo[i] && !ar_busy[i] && !readout_todo[i] && !readout_busy[i];
      bank_request[i] = started[i] &&
                        ((fill_write_todo[i] && fill_beats[i] == 2'b11 && !victim_wait[i] && snoops_done[i] &&
                          !ar_todo[i] && !ar_busy[i] && !write_wait[i]) ||
                         (readout_todo[i] && (readout_to_fill[i] ? has_fill[i] : has_wb[i])));
    end
  end

  always_comb begin
    for (int i = 0; i < N; i++) begin
      released[i] = waiting[i] && wait_vector[i] == '0 && !slc_victim_create;
    end
  end

  // a cluster that answers a SnpShared with state I leaves a filter eviction of the line as well
  // as the filter row, since the eviction took its targets from the row before the release pass:
  // at the eviction's creation if that release is due or under way, in the cycle after it
  // through the creation's match, and later through the eviction's wait vector, which holds the
  // ReadShared until it retires after its release pass
  logic [N-1:0]      release_now;
  logic [3:0]        release_create_mask;
  logic [3:0]        release_hold_mask;
  logic [N-1:0][3:0] release_wait_mask;

  always_comb begin
    release_create_mask = '0;
    release_hold_mask = '0;
    for (int i = 0; i < N; i++) begin
      release_now[i] = snp_opcode[i] == SNP_SHARED && ((snpresp_in[i] && snpresp_invalid) ||
                                                       (dat_snoop_entry[i] && dat.resp[1:0] == 2'b00));
      if (valid[i] && key[i] == sf_victim_key && (release_todo[i] || release_busy[i] || release_now[i])) begin
        release_create_mask = release_create_mask | snp_targets[i];
      end
      if (match_filter_entries[i] && release_now[i]) begin
        release_hold_mask = release_hold_mask | snp_targets[i];
      end
    end
    for (int j = 0; j < N; j++) begin
      release_wait_mask[j] = '0;
      for (int i = 0; i < N; i++) begin
        if (wait_vector[j][i] && release_now[i]) begin
          release_wait_mask[j] = release_wait_mask[j] | snp_targets[i];
        end
      end
    end
  end

  // wait vectors: loaded at issue, cleared entry by entry as entries retire, and added to by
  // new evictions. A waiting ReadShared also drops an earlier ReadShared once that one only
  // awaits its CompAck, as it would have at issue.
  logic [N-1:0][N-1:0] wait_next;
  logic [N-1:0]        waits_as_reader;

  always_comb begin
    for (int i = 0; i < N; i++) begin
      waits_as_reader[i] = kind[i] == KIND_REQUEST && opcode[i] == REQ_READ_SHARED;
      if (fresh[i]) begin
        wait_next[i] = issue_vector & ~retire;
      end else if (s3_hold && s3_entry == EB'(i)) begin
        wait_next[i] = hold_vector;
      end else begin
        wait_next[i] = wait_vector[i] & ~retire & ~(waits_as_reader[i] ? passable : '0);
      end
      for (int j = 0; j < N; j++) begin
        if ((filter_add[i] && s3_entry == EB'(j)) || (slc_add[i] && slc_add_entry == EB'(j))) begin
          wait_next[i][j] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    wait_vector <= wait_next;
  end

  // entry updates
  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      valid <= '0;
      reserved <= '0;
      waiting <= '0;
      replay_ready <= '0;
      looking <= '0;
      hold <= '0;
      snp_todo <= '0;
      snp_pending <= '0;
      need_fill <= '0;
      has_fill <= '0;
      need_wb <= '0;
      has_wb <= '0;
      readout_todo <= '0;
      readout_busy <= '0;
      ar_todo <= '0;
      ar_busy <= '0;
      compdata_todo <= '0;
      fill_write_todo <= '0;
      fill_write_busy <= '0;
      victim_wait <= '0;
      aw_todo <= '0;
      b_wait <= '0;
      rsp_todo <= '0;
      rsp_busy <= '0;
      compack_wait <= '0;
      write_wait <= '0;
      install_todo <= '0;
      install_busy <= '0;
      release_todo <= '0;
      release_busy <= '0;
      lock <= '0;
    end else begin
      for (int i = 0; i < N; i++) begin

        // retire and wake the chain
        if (retire[i]) begin
          valid[i] <= 1'b0;
          has_fill[i] <= 1'b0;
          need_fill[i] <= 1'b0;
          has_wb[i] <= 1'b0;
          need_wb[i] <= 1'b0;
          lock[i] <= 1'b0;
        end
        if (released[i]) begin
          waiting[i] <= 1'b0;
          replay_ready[i] <= !eviction[i];
        end

        // buffers no longer needed
        if (fill_done[i]) begin
          has_fill[i] <= 1'b0;
          need_fill[i] <= 1'b0;
        end
        if (fill_drop[i]) begin
          has_fill[i] <= 1'b0;
        end
        if (wb_done[i]) begin
          has_wb[i] <= 1'b0;
          need_wb[i] <= 1'b0;
        end

        // install pass
        if (issue_install && issue_entry == EB'(i)) begin
          install_todo[i] <= 1'b0;
          install_busy[i] <= 1'b1;
        end
        if (install_stage[2] && pass_entry[2] == EB'(i)) begin
          install_busy[i] <= 1'b0;
          lock[i] <= 1'b0;
        end

        // release pass
        if (issue_release && issue_entry == EB'(i)) begin
          release_todo[i] <= 1'b0;
          release_busy[i] <= 1'b1;
        end
        if (release_stage[2] && pass_entry[2] == EB'(i)) begin
          release_busy[i] <= 1'b0;
        end

        // issue of a new request or a replay
        if (issue_lookup && issue_entry == EB'(i)) begin
          replay_ready[i] <= 1'b0;
          if (issue_new) begin
            valid[i] <= 1'b1;
            kind[i] <= KIND_REQUEST;
            key[i] <= issue_key;
            opcode[i] <= req_head.opcode;
            srcid[i] <= req_head.srcid;
            txnid[i] <= req_head.txnid;
            part_id[i] <= req_head.part_id;
            snp_todo[i] <= 1'b0;
            snp_pending[i] <= '0;
            need_fill[i] <= 1'b0;
            need_wb[i] <= 1'b0;
            readout_todo[i] <= 1'b0;
            ar_todo[i] <= 1'b0;
            compdata_todo[i] <= 1'b0;
            fill_write_todo[i] <= 1'b0;
            victim_wait[i] <= 1'b0;
            aw_todo[i] <= 1'b0;
            rsp_todo[i] <= 1'b0;
            compack_wait[i] <= 1'b0;
            write_wait[i] <= 1'b0;
            install_todo[i] <= 1'b0;
            lock[i] <= 1'b0;
          end
        end
        if (fresh[i]) begin
          if (issue_chained) begin
            waiting[i] <= 1'b1;
          end else begin
            looking[i] <= 1'b1;
          end
        end

        // reservations for the victims that the lookup may create
        if (issue_lookup && (filter_victim_entry == EB'(i) || slc_victim_entry == EB'(i))) begin
          reserved[i] <= 1'b1;
        end
        if (s2_valid && (s2_filter_victim == EB'(i) || s2_slc_victim == EB'(i))) begin
          reserved[i] <= 1'b0;
        end

        // lookup result
        if (look_valid && s2_entry == EB'(i)) begin
          looking[i] <= 1'b0;
          snp_fill_any[i] <= 1'b0;
          snp_wb_dirty[i] <= 1'b0;
          snp_data_kept[i] <= 1'b0;
          snp_targets[i] <= look_others;
          write_dest[i] <= DEST_DISCARD;
          fill_new[i] <= slc_alloc;
          old_dirty[i] <= slc_hit_dirty;
          install_dirty[i] <= 1'b0;
          victim_wait[i] <= slc_alloc && slc_victim_dirty;
          victim_index[i] <= s2_slc_victim;
          readout_to_fill[i] <= look_ru;
          resp[i] <= RESP_SC;
          if (look_rs) begin
            compack_wait[i] <= 1'b1;
            if (look_unique_holder) begin
              snp_todo[i] <= 1'b1;
              snp_opcode[i] <= SNP_SHARED;
              snp_fill_any[i] <= 1'b1;
              snp_wb_dirty[i] <= !slc_alloc;
              need_fill[i] <= 1'b1;
              need_wb[i] <= !slc_alloc;
              ar_todo[i] <= 1'b1;
              compdata_todo[i] <= 1'b1;
              fill_write_todo[i] <= slc_alloc;
              install_todo[i] <= slc_alloc;
              lock[i] <= slc_alloc;
              way[i] <= slc_victim_way;
            end else if (!slc_hit) begin
              need_fill[i] <= 1'b1;
              ar_todo[i] <= 1'b1;
              compdata_todo[i] <= 1'b1;
              resp[i] <= (slc_alloc || look_others != '0) ? RESP_SC : RESP_UC;
              fill_write_todo[i] <= slc_alloc;
              lock[i] <= slc_alloc;
              way[i] <= slc_victim_way;
            end
          end
          if (look_ru) begin
            compack_wait[i] <= 1'b1;
            resp[i] <= (slc_hit && slc_hit_dirty) ? RESP_UD_PD : RESP_UC;
            snp_todo[i] <= look_others != '0;
            snp_opcode[i] <= SNP_UNIQUE;
            if (!slc_hit) begin
              snp_fill_any[i] <= 1'b1;
              need_fill[i] <= 1'b1;
              ar_todo[i] <= 1'b1;
              compdata_todo[i] <= 1'b1;
            end else if (look_others != '0) begin
              need_fill[i] <= 1'b1;
              readout_todo[i] <= 1'b1;
              compdata_todo[i] <= 1'b1;
              lock[i] <= 1'b1;
              way[i] <= slc_hit_way;
            end
          end
          if (look_cu) begin
            rsp_todo[i] <= 1'b1;
            compack_wait[i] <= 1'b1;
            snp_todo[i] <= look_others != '0;
            snp_opcode[i] <= SNP_UNIQUE;
            snp_wb_dirty[i] <= look_unique_holder;
            need_wb[i] <= look_unique_holder || (slc_hit && slc_hit_dirty);
            if (slc_hit && slc_hit_dirty) begin
              readout_todo[i] <= 1'b1;
              aw_todo[i] <= 1'b1;
              lock[i] <= 1'b1;
              way[i] <= slc_hit_way;
            end
          end
          if (look_wbf || look_wef) begin
            rsp_todo[i] <= 1'b1;
            write_wait[i] <= 1'b1;
            write_seen[i] <= 1'b0;
            if (look_present && (slc_hit || slc_alloc)) begin
              write_dest[i] <= DEST_FILL;
              need_fill[i] <= 1'b1;
              fill_write_todo[i] <= 1'b1;
              install_todo[i] <= slc_alloc;
              lock[i] <= 1'b1;
              way[i] <= slc_hit ? slc_hit_way : slc_victim_way;
            end else if (look_present) begin
              write_dest[i] <= DEST_WB;
              need_wb[i] <= 1'b1;
            end
          end
          if (look_evict) begin
            rsp_todo[i] <= 1'b1;
          end
        end

        // filter victim: snoop once the line has no active entry
        if (filter_victim_create && s2_filter_victim == EB'(i)) begin
          valid[i] <= 1'b1;
          kind[i] <= KIND_FILTER_VICTIM;
          key[i] <= sf_victim_key;
          opcode[i] <= '0;
          hold[i] <= 1'b1;
          install_todo[i] <= 1'b0;
          snp_todo[i] <= 1'b1;
          snp_opcode[i] <= SNP_CLEAN_INVALID;
          snp_targets[i] <= sf_victim_presence & ~release_create_mask;
          snp_pending[i] <= '0;
          snp_fill_any[i] <= 1'b0;
          snp_wb_dirty[i] <= 1'b1;
          snp_data_kept[i] <= 1'b0;
          need_fill[i] <= 1'b0;
          need_wb[i] <= sf_victim_unique;
          readout_todo[i] <= 1'b0;
          ar_todo[i] <= 1'b0;
          compdata_todo[i] <= 1'b0;
          fill_write_todo[i] <= 1'b0;
          victim_wait[i] <= 1'b0;
          aw_todo[i] <= 1'b0;
          rsp_todo[i] <= 1'b0;
          compack_wait[i] <= 1'b0;
          write_wait[i] <= 1'b0;
          lock[i] <= 1'b0;
          resp[i] <= RESP_I;
        end

        // dirty slc victim: read out, then written to memory
        // the reserved entry takes the victim's line and way whether or not the victim is created,
        // which keeps the late create decision off their enables
        if (s2_valid && s2_slc_victim == EB'(i)) begin
          key[i] <= slc_victim_key;
          way[i] <= slc_victim_way;
        end
        if (slc_victim_create && s2_slc_victim == EB'(i)) begin
          valid[i] <= 1'b1;
          kind[i] <= KIND_SLC_VICTIM;
          install_todo[i] <= 1'b0;
          opcode[i] <= '0;
          snp_todo[i] <= 1'b0;
          snp_pending[i] <= '0;
          snp_data_kept[i] <= 1'b0;
          need_fill[i] <= 1'b0;
          need_wb[i] <= 1'b1;
          readout_todo[i] <= 1'b1;
          readout_to_fill[i] <= 1'b0;
          ar_todo[i] <= 1'b0;
          compdata_todo[i] <= 1'b0;
          fill_write_todo[i] <= 1'b0;
          victim_wait[i] <= 1'b0;
          aw_todo[i] <= 1'b1;
          rsp_todo[i] <= 1'b0;
          compack_wait[i] <= 1'b0;
          write_wait[i] <= 1'b0;
          lock[i] <= 1'b1;
          resp[i] <= RESP_I;
        end

        // filter victim match, one cycle after creation
        if (s3_hold && s3_entry == EB'(i)) begin
          hold[i] <= 1'b0;
          if (|hold_vector) begin
            waiting[i] <= 1'b1;
          end
        end

        // a new eviction of the line of a waiting request
        if (filter_add[i] || slc_add[i]) begin
          waiting[i] <= 1'b1;
          replay_ready[i] <= 1'b0;
        end

        // buffer grants
        if (fill_grant_entries[i]) begin
          has_fill[i] <= 1'b1;
          fill_index[i] <= fill_grant_index;
          fill_beats[i] <= '0;
        end
        if (wb_grant_entries[i]) begin
          has_wb[i] <= 1'b1;
          wb_index[i] <= wb_grant_index;
          wb_beats[i] <= '0;
        end

        // flits and axi requests leave
        if (snp_load && snp_entry == EB'(i)) begin
          snp_todo[i] <= 1'b0;
          snp_pending[i] <= snp_targets[i];
          snp_seen[i] <= '0;
        end
        // an entry stays until its response has left, so that a later request on the line waits for it
        if (txrsp_valid && txrsp_ready && txrsp_entry == EB'(i)) begin
          rsp_busy[i] <= 1'b0;
        end
        if (rsp_load && rsp_pick[i]) begin
          rsp_todo[i] <= 1'b0;
          rsp_busy[i] <= 1'b1;
        end
        if (ar_load && ar_entry == EB'(i)) begin
          ar_todo[i] <= 1'b0;
          ar_busy[i] <= 1'b1;
        end
        if (ar_cancel[i]) begin
          ar_todo[i] <= 1'b0;
        end
        if (aw_load && aw_entry == EB'(i)) begin
          aw_todo[i] <= 1'b0;
          b_wait[i] <= 1'b1;
          has_wb[i] <= 1'b0;
          need_wb[i] <= 1'b0;
        end
        if (send_start && send_entry == EB'(i)) begin
          compdata_todo[i] <= 1'b0;
        end

        // bank operations
        if (bank_load && bank_entry == EB'(i)) begin
          if (fill_write_todo[i]) begin
            fill_write_todo[i] <= 1'b0;
            fill_write_busy[i] <= 1'b1;
          end else begin
            readout_todo[i] <= 1'b0;
            readout_busy[i] <= 1'b1;
          end
        end
        // taken from write_second, because bg_ready waits for the lookup's hit read
        if (write_second && bg_entry == EB'(i)) begin
          fill_write_busy[i] <= 1'b0;
          lock[i] <= install_todo[i];
        end
        if (bg_read_valid && read_entry == EB'(i)) begin
          if (read_to_fill) begin
            fill_beats[i][bg_read_beat] <= 1'b1;
          end else begin
            wb_beats[i][bg_read_beat] <= 1'b1;
          end
          if (bg_read_beat) begin
            readout_busy[i] <= 1'b0;
            lock[i] <= 1'b0;
          end
        end
        if (readout_done && victim_wait[i] && victim_index[i] == read_entry) begin
          victim_wait[i] <= 1'b0;
        end

        // inbound responses
        if (compack_in[i]) begin
          compack_wait[i] <= 1'b0;
        end
        if (snpresp_in[i]) begin
          snp_pending[i] <= snp_pending[i] & ~rsp_cluster;
        end

        // a cluster left in state I by a SnpShared leaves the filter in a release pass, and a
        // waiting filter eviction of the line
        if (release_now[i]) begin
          release_todo[i] <= 1'b1;
        end
        if (valid[i] && kind[i] == KIND_FILTER_VICTIM && snp_todo[i]) begin
          if (s3_hold && s3_entry == EB'(i)) begin
            snp_targets[i] <= snp_targets[i] & ~release_hold_mask;
          end else begin
            snp_targets[i] <= snp_targets[i] & ~release_wait_mask[i];
          end
        end

        // inbound data
        if (dat_fill_entry[i]) begin
          fill_beats[i][dat_beat] <= 1'b1;
        end
        if (dat_wb_entry[i]) begin
          wb_beats[i][dat_beat] <= 1'b1;
          aw_todo[i] <= 1'b1;
        end
        if (dat_snoop_entry[i]) begin
          if (dat_fill_entry[i]) begin
            snp_data_kept[i] <= 1'b1;
            if (opcode[i] == REQ_READ_UNIQUE && dat_dirty) begin
              resp[i] <= RESP_UD_PD;
            end
          end

          // a readshared fills only dirty snoop data
          if (opcode[i] == REQ_READ_SHARED) begin
            if (dat_dirty) begin
              install_dirty[i] <= 1'b1;
            end else begin
              fill_write_todo[i] <= 1'b0;
              install_todo[i] <= 1'b0;
              lock[i] <= 1'b0;
            end
          end
          if (snp_seen[i][dat_cluster]) begin
            snp_seen[i][dat_cluster] <= 1'b0;
            snp_pending[i][dat_cluster] <= 1'b0;
          end else begin
            snp_seen[i][dat_cluster] <= 1'b1;
          end
        end
        if (dat_write_entry[i]) begin
          if (write_seen[i]) begin
            write_seen[i] <= 1'b0;
            write_wait[i] <= 1'b0;
            if (write_dest[i] == DEST_FILL && dat.resp == RESP_I) begin
              fill_write_todo[i] <= 1'b0;
              install_todo[i] <= 1'b0;
              lock[i] <= 1'b0;
            end else if (write_dest[i] == DEST_FILL && !fill_new[i]) begin
              install_todo[i] <= dat_dirty && !old_dirty[i];
              install_dirty[i] <= 1'b1;
            end else begin
              install_dirty[i] <= dat_dirty;
            end
          end else begin
            write_seen[i] <= 1'b1;
          end
        end

        // axi beats and responses
        if (r_first && r_entry == EB'(i)) begin
          has_fill[i] <= 1'b1;
          fill_index[i] <= r_pool_index[0];
          fill_beats[i] <= 2'b01;
        end
        if (r_valid && r_beat && r_entry == EB'(i)) begin
          fill_beats[i][1] <= 1'b1;
          ar_busy[i] <= 1'b0;
        end
        if (b_valid && b_entry == EB'(i)) begin
          b_wait[i] <= 1'b0;
        end
      end
    end
  end

  // buffer ownership
  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      fill_busy <= '0;
      wb_busy <= '0;
    end else begin
      for (int i = 0; i < N; i++) begin
        if (has_fill[i] && (fill_done[i] || fill_drop[i] || retire[i])) begin
          fill_busy[fill_index[i]] <= 1'b0;
        end
        if (has_wb[i] && (wb_done[i] || retire[i])) begin
          wb_busy[wb_index[i]] <= 1'b0;
        end
      end
      if (wb_release_valid) begin
        wb_busy[wb_release_index] <= 1'b0;
      end
      if (fill_grant || r_pool_take) begin
        fill_busy[fill_grant_index] <= 1'b1;
      end
      if (wb_grant) begin
        wb_busy[wb_grant_index] <= 1'b1;
      end
    end
  end

  // events and status
  logic [5:0] valid_count;

  // adder tree over the entries
  always_comb begin
    logic [(1 << EB)-1:0][5:0] sum;
    for (int k = 0; k < (1 << EB); k++) begin
      sum[k] = k < N ? 6'(valid[k % N]) : 6'd0;
    end
    for (int level = 0; level < EB; level++) begin
      for (int k = 0; k < (1 << (EB - level - 1)); k++) begin
        sum[k] = sum[2*k] + sum[2*k+1];
      end
    end
    valid_count = sum[0];
  end

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      events <= '0;
      error_pair <= 1'b0;
      entries_in_use <= '0;
      entries_active <= 1'b0;
    end else begin
      events[EV_HIT] <= look_valid && !look_evict && slc_hit;
      events[EV_MISS] <= look_valid && !look_evict && !slc_hit;
      events[EV_FILL] <= bank_accept && bg_write && fill_new[bg_entry];
      events[EV_SNOOP] <= txsnp_valid && txsnp_ready;
      events[EV_SF_EVICT] <= filter_victim_create;
      events[EV_AXI_READ] <= 1'b0;
      events[EV_AXI_WRITE] <= 1'b0;
      events[EV_AXI_ERROR] <= (r_valid && r_error) || (b_valid && b_error);
      error_pair <= r_valid && r_error && b_valid && b_error;
      entries_in_use <= valid_count;
      entries_active <= |valid;
    end
  end

  assign buffers_busy = |fill_busy || |wb_busy;
  // flits for the link in this cycle, from registers only
  assign link_due = txrsp_valid || txsnp_valid || |fast_history || send_candidate || send_second || send_third;

  assign busy = |valid || |compack_in || |snpresp_in || |reserved || s1_valid || s2_valid || s3_hold || slc_add_pending || replay_valid || |issue_history ||
                txrsp_valid || txsnp_valid || ar_valid || aw_valid || bg_valid || write_second ||
                send_candidate || send_second || send_third || |fast_history || promised != '0 || |events || entries_active;

endmodule
