module req_pipe
  import slc_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,

  // request queue head
  input  logic                       req_valid,
  input  chi_req_t                   req_head,
  input  logic                       req_known,
  input  logic                       req_read,
  output logic                       req_pop,

  // replays and issue conditions from the tracker
  input  logic                       replay_valid,
  input  logic [1:0]                 replay_kind,
  input  chi_req_t                   replay_req,
  input  logic [2:0]                 replay_way,
  input  logic                       replay_dirty,
  input  logic                       entries_ok_new,
  input  logic                       entries_ok_replay,
  input  logic                       credits_ok,
  input  logic                       filter_ready,

  // issue
  output logic                       issue_valid,
  output logic                       issue_replay,
  output line_key_t                  issue_key,
  input  logic                       issue_chained,
  input  logic [WAYS-1:0]            lock_mask,

  // registers
  input  logic [PARTITIONS-1:0][7:0] part_mask,
  input  logic [CLUSTERS-1:0][6:0]   cluster_id,

  // second and third cycles, for the filter
  output logic                       filter_s1_live,
  output logic                       filter_look_valid,
  output logic [5:0]                 s1_opcode,

  // lookup results, third cycle
  output logic                       look_valid,
  output logic [5:0]                 look_opcode,
  output logic [3:0]                 s1_self,
  output logic [3:0]                 look_self,
  output logic                       slc_hit,
  output logic [2:0]                 slc_hit_way,
  output logic                       slc_hit_dirty,
  output logic                       slc_alloc,
  output logic [2:0]                 slc_victim_way,
  output logic                       slc_victim_dirty,
  output line_key_t                  slc_victim_key,
  input  logic [3:0]                 sf_others,
  input  logic                       sf_present,
  input  logic                       sf_unique,

  // data bank hit read
  output logic                       hit_read_valid,
  output logic [2:0]                 hit_read_way,
  output logic [6:0]                 hit_read_set,

  output logic                       busy
);

  localparam logic [1:0] REPLAY_LOOKUP = 2'd0;
  localparam logic [1:0] REPLAY_RELEASE = 2'd1;
  localparam logic [1:0] REPLAY_INSTALL = 2'd2;

  // tag entry: valid, dirty, ns, tag PA[39:13], two zero bits
  typedef struct packed {
    logic        valid;
    logic        dirty;
    logic        ns;
    logic [26:0] tag;
    logic [1:0]  zero;
  } tag_entry_t;

  logic [3:0]        tag_ce;
  logic [3:0]        tag_we;
  logic [6:0]        tag_addr;
  logic [63:0]       tag_wdata;
  logic [3:0][63:0]  tag_rdata;

  // a local copy of the reset, one cycle behind, so that the pseudo-lru bits are reset from a
  // register beside them rather than from the reset synchronizer
  logic unit_rst_n;

  always_ff @(posedge clk) begin
    unit_rst_n <= rst_n;
  end

  // initial sweep of the tag rows
  logic       init_active;
  logic [6:0] init_row;

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      init_active <= 1'b1;
      init_row <= '0;
    end else if (init_active) begin
      init_row <= init_row + 7'd1;
      if (init_row == 7'd127) begin
        init_active <= 1'b0;
      end
    end
  end

  // issue rule: never one or three cycles after an issue
  logic [2:0] issue_history;
  logic       issue_blocked;
  logic       replay_read;
  logic       head_ok;
  logic       replay_ok;
  logic       head_drop;
  chi_req_t   issue_req;
  logic       issue_lookup;
  logic       issue_install;
  logic       issue_release;

  assign issue_blocked = issue_history[0] || issue_history[2] || init_active || !filter_ready;

  assign replay_read = replay_req.opcode == REQ_READ_SHARED || replay_req.opcode == REQ_READ_UNIQUE;
  assign head_ok = req_valid && req_known && entries_ok_new && (credits_ok || !req_read);
  assign replay_ok = replay_kind != REPLAY_LOOKUP || (entries_ok_replay && (credits_ok || !replay_read));

  // replays go first; unknown opcodes leave the queue without an entry
  assign issue_valid = !issue_blocked && (replay_valid ? replay_ok : head_ok);
  assign issue_replay = replay_valid;
  assign head_drop = req_valid && !req_known && !replay_valid;
  assign req_pop = (issue_valid && !replay_valid) || head_drop;
  assign issue_req = replay_valid ? replay_req : req_head;
  assign issue_key = '{ns: issue_req.ns, addr: issue_req.addr};
  assign issue_lookup = issue_valid && (!replay_valid || replay_kind == REPLAY_LOOKUP);
  assign issue_install = issue_valid && replay_valid && replay_kind == REPLAY_INSTALL;
  assign issue_release = issue_valid && replay_valid && replay_kind == REPLAY_RELEASE;

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      issue_history <= '0;
    end else begin
      issue_history <= {issue_history[1:0], issue_valid};
    end
  end

  // stage 1: rows read
  logic       s1_valid;
  logic       s1_install;
  logic       s1_release;
  logic [2:0] s1_install_way;
  logic       s1_install_dirty;
  chi_req_t   s1_req;
  logic [1:0] s1_cluster;

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      s1_valid <= 1'b0;
      s1_install <= 1'b0;
      s1_release <= 1'b0;
    end else begin
      s1_valid <= issue_lookup;
      s1_install <= issue_install;
      s1_release <= issue_release;
    end
  end

  // the partition mask and a one-hot set are taken at issue, so that the cycle-2 victim choice
  // reads the mask and the pseudo-lru bits without a wide select
  logic [7:0]          s1_part_mask;
  logic [SLC_SETS-1:0] s1_set_select;

  // loaded every cycle, because the late issue decision would otherwise enable every bit, and
  // nothing reads them unless s1_valid or s1_install is set
  always_ff @(posedge clk) begin
    s1_req <= issue_req;
    s1_part_mask <= part_mask[issue_req.part_id];
    s1_set_select <= SLC_SETS'(1) << issue_req.addr[12:6];
    s1_install_way <= replay_way;
    s1_install_dirty <= replay_dirty;
  end

  // a release pass goes through the filter alone and drops its requester from the line's presence
  logic s1_live;

  assign s1_live = s1_valid && !issue_chained;
  assign filter_s1_live = s1_live || s1_release;
  assign s1_opcode = s1_req.opcode;

  // cluster of the requester, lowest match wins, none is cluster 0
  always_comb begin
    s1_cluster = 2'd0;
    for (int i = CLUSTERS - 1; i >= 0; i--) begin
      if (cluster_id[i] == s1_req.srcid) begin
        s1_cluster = 2'(i);
      end
    end
  end

  assign s1_self = 4'b1 << s1_cluster;

  // rewrite register, written in the fourth cycle
  logic        write_valid;
  logic [1:0]  write_macro;
  logic [6:0]  write_set;
  logic [63:0] write_row;

  // rows with the pending rewrite bypassed in
  logic [6:0]                  s1_set;
  logic [3:0][63:0]            s1_rows;
  tag_entry_t [WAYS-1:0]       s1_ways;
  logic [WAYS-1:0]             s1_match;
  logic [WAYS-1:0]             s1_valid_ways;
  logic                        s1_hit;
  logic [2:0]                  s1_hit_way;

  assign s1_set = s1_req.addr[12:6];

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      s1_rows[m] = tag_rdata[m];
      if (write_valid && write_set == s1_set && write_macro == 2'(m)) begin
        s1_rows[m] = write_row;
      end
    end
    for (int w = 0; w < WAYS; w++) begin
      s1_ways[w] = s1_rows[w / 2][32 * (w % 2) +: 32];
      s1_valid_ways[w] = s1_ways[w].valid;
      s1_match[w] = s1_ways[w].valid && s1_ways[w].ns == s1_req.ns && s1_ways[w].tag == s1_req.addr[39:13];
    end
  end

  always_comb begin
    s1_hit_way = '0;
    for (int w = WAYS - 1; w >= 0; w--) begin
      if (s1_match[w]) begin
        s1_hit_way = 3'(w);
      end
    end
  end

  assign s1_hit = |s1_match;

  // victim: allowed and unlocked, an invalid way first, else pseudo-lru
  logic [SLC_SETS-1:0][6:0] plru;
  logic [6:0]               s1_plru;
  logic [WAYS-1:0]          s1_allowed;
  logic [WAYS-1:0]          s1_empty;
  logic [2:0]               s1_empty_way;
  logic [2:0]               s1_tree_way;
  logic [2:0]               s1_victim_way;
  logic                     s1_victim_ok;
  logic [2:0]               s1_touch_way;

  always_comb begin
    s1_plru = '0;
    for (int k = 0; k < SLC_SETS; k++) begin
      s1_plru = s1_plru | (s1_set_select[k] ? plru[k] : 7'd0);
    end
  end
  assign s1_allowed = s1_part_mask & ~lock_mask;
  assign s1_empty = s1_allowed & ~s1_valid_ways;
  assign s1_victim_ok = |s1_allowed;

  always_comb begin
    s1_empty_way = '0;
    for (int w = WAYS - 1; w >= 0; w--) begin
      if (s1_empty[w]) begin
        s1_empty_way = 3'(w);
      end
    end
  end

  // each tree bit points to the less recent half, and a half with no allowed way is skipped
  logic [3:0] quarter_ok;

  always_comb begin
    logic [1:0] pair;
    quarter_ok[0] = |s1_allowed[1:0];
    quarter_ok[1] = |s1_allowed[3:2];
    quarter_ok[2] = |s1_allowed[5:4];
    quarter_ok[3] = |s1_allowed[7:6];
    s1_tree_way[2] = (quarter_ok[2] || quarter_ok[3]) && (s1_plru[0] || !(quarter_ok[0] || quarter_ok[1]));
    s1_tree_way[1] = quarter_ok[{s1_tree_way[2], 1'b1}] && (s1_plru[1 + s1_tree_way[2]] || !quarter_ok[{s1_tree_way[2], 1'b0}]);
    pair = s1_tree_way[2:1];
    s1_tree_way[0] = s1_allowed[{pair, 1'b1}] && (s1_plru[3 + pair] || !s1_allowed[{pair, 1'b0}]);
  end

  // victim entry, picked down the tree with every pair and half chosen at once, so that the
  // select does not wait for the whole victim way. Only the tree's pick is kept. When an allowed
  // way is invalid it becomes the victim instead, and an invalid victim's key and dirty bit are
  // never read.
  tag_entry_t [3:0] pair_entry;
  tag_entry_t [1:0] half_entry;
  tag_entry_t       s1_tree_entry;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      pair_entry[p] = (s1_allowed[2*p+1] && (s1_plru[3+p] || !s1_allowed[2*p])) ? s1_ways[2*p+1] : s1_ways[2*p];
    end
    for (int h = 0; h < 2; h++) begin
      half_entry[h] = (quarter_ok[2*h+1] && (s1_plru[1+h] || !quarter_ok[2*h])) ? pair_entry[2*h+1] : pair_entry[2*h];
    end
    s1_tree_entry = s1_tree_way[2] ? half_entry[1] : half_entry[0];
  end

  assign s1_victim_way = (|s1_empty) ? s1_empty_way : s1_tree_way;
  assign s1_touch_way = s1_install ? s1_install_way : (s1_hit ? s1_hit_way : s1_victim_way);

  // stage 2: decisions and new rows
  logic       look_hit_dirty;
  logic       look_install;
  logic       look_release;
  logic       look_install_dirty;
  logic [2:0] look_touch_way;
  logic [3:0][63:0] look_rows;
  logic [63:0] look_row;
  logic       look_victim_ok;
  logic       look_victim_valid;
  line_key_t  look_key;
  tag_entry_t look_victim_entry;

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      look_valid <= 1'b0;
      look_install <= 1'b0;
      look_release <= 1'b0;
    end else begin
      look_valid <= s1_live;
      look_install <= s1_install;
      look_release <= s1_release;
    end
  end

  assign filter_look_valid = look_valid || look_release;

  always_ff @(posedge clk) begin
    if (s1_valid || s1_install || s1_release) begin
      look_install_dirty <= s1_install_dirty;
      look_opcode <= s1_req.opcode;
      look_self <= s1_self;
      look_key <= '{ns: s1_req.ns, addr: s1_req.addr};
      slc_hit <= s1_hit;
      slc_hit_way <= s1_hit_way;
      look_hit_dirty <= s1_ways[s1_hit_way].dirty;
      look_victim_ok <= s1_victim_ok;
      slc_victim_way <= s1_victim_way;
      look_victim_valid <= !(|s1_empty);
      look_victim_entry <= s1_tree_entry;
      look_touch_way <= s1_touch_way;
      look_rows <= s1_rows;
    end
  end

  // Every row is kept and the touched one is picked here, because the touched
  // way settles at the end of the compare and victim choice.
  assign look_row = look_rows[look_touch_way[2:1]];

  assign slc_hit_dirty = look_hit_dirty;

  // victim register, compared by the next issue
  assign slc_victim_dirty = look_valid && look_victim_ok && !slc_hit && look_victim_valid && look_victim_entry.dirty;
  assign slc_victim_key = '{ns: look_victim_entry.ns, addr: {look_victim_entry.tag, look_key.addr[12:6]}};

  logic       look_rs;
  logic       look_ru;
  logic       look_cu;
  logic       look_wbf;
  logic       look_wef;
  logic       look_present;
  logic       look_others;
  logic       look_holder_unique;
  logic       look_fast;
  logic       look_tag_write;
  tag_entry_t look_old_entry;
  tag_entry_t look_new_entry;
  logic [63:0] look_new_row;

  assign look_rs = look_opcode == REQ_READ_SHARED;
  assign look_ru = look_opcode == REQ_READ_UNIQUE;
  assign look_cu = look_opcode == REQ_CLEAN_UNIQUE;
  assign look_wbf = look_opcode == REQ_WRITE_BACK_FULL;
  assign look_wef = look_opcode == REQ_WRITE_EVICT_FULL;
  assign look_present = sf_present;
  assign look_others = |sf_others;
  assign look_holder_unique = look_others && sf_unique;

  assign slc_alloc = look_valid && !slc_hit && look_victim_ok && (look_rs || ((look_wbf || look_wef) && look_present));

  // new tag entry for the touched way
  // a write or snooped fill leaves the way invalid here, because its dirty state is known only
  // when the data arrives; an install pass writes the tag after the bank write
  always_comb begin
    look_old_entry = look_touch_way[0] ? look_row[63:32] : look_row[31:0];
    look_new_entry = look_old_entry;
    look_tag_write = 1'b0;
    if (look_install) begin
      look_new_entry.valid = 1'b1;
      look_new_entry.dirty = look_install_dirty || (look_old_entry.valid && look_old_entry.dirty);
      look_new_entry.ns = look_key.ns;
      look_new_entry.tag = look_key.addr[39:13];
      look_new_entry.zero = '0;
      look_tag_write = 1'b1;
    end else if (slc_alloc && (look_wbf || look_wef || look_holder_unique)) begin
      look_new_entry = '0;
      look_tag_write = 1'b1;
    end else if (slc_alloc) begin
      look_new_entry.valid = 1'b1;
      look_new_entry.dirty = 1'b0;
      look_new_entry.ns = look_key.ns;
      look_new_entry.tag = look_key.addr[39:13];
      look_new_entry.zero = '0;
      look_tag_write = 1'b1;
    end else if (slc_hit && (look_ru || look_cu)) begin
      look_new_entry.valid = 1'b0;
      look_tag_write = 1'b1;
    end

    // write the half through constant slices, because a part-select write at a variable offset
    // reaches the yosys netlist as a shift with x fill, which verilator reads as zeros
    look_new_row = look_row;
    if (look_touch_way[0]) begin
      look_new_row[63:32] = look_new_entry;
    end else begin
      look_new_row[31:0] = look_new_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= (look_valid || look_install) && look_tag_write;
    end
  end

  always_ff @(posedge clk) begin
    if (look_valid || look_install) begin
      write_macro <= look_touch_way[2:1];
      write_set <= look_key.addr[12:6];
      write_row <= look_new_row;
    end
  end

  // pseudo-lru update on a hit or a fill. A write miss touches its victim way even when the
  // filter shows that it will not allocate, which keeps the filter result off this enable.
  logic look_plru_touch;

  assign look_plru_touch = look_valid && ((slc_hit && look_rs) || (!slc_hit && look_victim_ok && (look_rs || look_wbf || look_wef)));

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      plru <= '0;
    end else if (look_plru_touch) begin
      plru[look_key.addr[12:6]][0] <= !look_touch_way[2];
      plru[look_key.addr[12:6]][1 + look_touch_way[2]] <= !look_touch_way[1];
      plru[look_key.addr[12:6]][3 + look_touch_way[2:1]] <= !look_touch_way[0];
    end
  end

  // fast hits read the banks in fixed slots
  assign look_fast = look_valid && slc_hit && ((look_rs && !look_holder_unique) || (look_ru && !look_others));
  assign hit_read_valid = look_fast;
  assign hit_read_way = slc_hit_way;
  assign hit_read_set = look_key.addr[12:6];

  // tag macros
  always_comb begin
    tag_ce = '0;
    tag_we = '0;
    tag_addr = issue_key.addr[12:6];
    tag_wdata = write_row;
    if (init_active) begin
      tag_ce = '1;
      tag_we = '1;
      tag_addr = init_row;
      tag_wdata = '0;
    end else if (write_valid) begin
      tag_ce[write_macro] = 1'b1;
      tag_we[write_macro] = 1'b1;
      tag_addr = write_set;
    end else if (issue_lookup || issue_install) begin
      tag_ce = '1;
    end
  end

  sram_128x64 u_tag0 (
    .clk   (clk),
    .ce    (tag_ce[0]),
    .we    (tag_we[0]),
    .addr  (tag_addr),
    .wdata (tag_wdata),
    .rdata (tag_rdata[0])
  );

  sram_128x64 u_tag1 (
    .clk   (clk),
    .ce    (tag_ce[1]),
    .we    (tag_we[1]),
    .addr  (tag_addr),
    .wdata (tag_wdata),
    .rdata (tag_rdata[1])
  );

  sram_128x64 u_tag2 (
    .clk   (clk),
    .ce    (tag_ce[2]),
    .we    (tag_we[2]),
    .addr  (tag_addr),
    .wdata (tag_wdata),
    .rdata (tag_rdata[2])
  );

  sram_128x64 u_tag3 (
    .clk   (clk),
    .ce    (tag_ce[3]),
    .we    (tag_we[3]),
    .addr  (tag_addr),
    .wdata (tag_wdata),
    .rdata (tag_rdata[3])
  );

  assign busy = init_active || |issue_history || s1_valid || s1_install || s1_release || look_valid || look_install ||
                look_release || write_valid;

endmodule
