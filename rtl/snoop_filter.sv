module snoop_filter
  import slc_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,

  // issue and pipeline
  input  logic       issue_valid,
  input  line_key_t  issue_key,
  input  logic       s1_live,
  input  logic [5:0] s1_opcode,
  input  logic       look_valid,
  input  logic [5:0] look_opcode,
  input  logic [3:0] s1_self,
  input  logic [3:0] look_self,
  input  logic       slc_hit,
  input  logic       slc_alloc,

  // lookup results, third cycle
  output logic [3:0] sf_others,
  output logic       sf_present,
  output logic       sf_unique,
  output logic       sf_victim_valid,
  output line_key_t  sf_victim_key,
  output logic [3:0] sf_victim_presence,
  output logic       sf_victim_unique,

  output logic       ready,
  output logic       busy
);

  // filter entry: ns, tag PA[39:14], presence, unique
  typedef struct packed {
    logic        ns;
    logic [25:0] tag;
    logic [3:0]  presence;
    logic        unique_held;
  } filter_entry_t;

  logic         filter_ce;
  logic         filter_we;
  logic [7:0]   filter_addr;
  logic [255:0] filter_wdata;
  logic [255:0] filter_rdata;

  // a local copy of the reset, one cycle behind, as in the request pipeline
  logic unit_rst_n;

  always_ff @(posedge clk) begin
    unit_rst_n <= rst_n;
  end

  // initial sweep of the filter rows
  logic       init_active;
  logic [7:0] init_row;

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      init_active <= 1'b1;
      init_row <= '0;
    end else if (init_active) begin
      init_row <= init_row + 8'd1;
      if (init_row == 8'd255) begin
        init_active <= 1'b0;
      end
    end
  end

  assign ready = !init_active;

  // stage 1: row read, with the pending rewrite bypassed in
  line_key_t                s1_key;
  logic [7:0]               s1_set;
  logic [255:0]             s1_row;
  filter_entry_t [WAYS-1:0] s1_ways;
  logic [WAYS-1:0]          s1_match;
  logic [WAYS-1:0]          s1_empty;
  logic [2:0]               s1_hit_way;
  logic [2:0]               s1_empty_way;
  logic [2:0]               s1_victim_way;
  logic                     s1_allocating;
  logic [2:0]               round_robin;

  logic       write_valid;
  logic [7:0] write_set;
  logic [255:0] write_row;

  // loaded every cycle and read only under s1_live, which keeps the issue decision off its enables
  always_ff @(posedge clk) begin
    s1_key <= issue_key;
  end

  assign s1_set = s1_key.addr[13:6];
  assign s1_row = (write_valid && write_set == s1_set) ? write_row : filter_rdata;

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      s1_ways[w] = s1_row[32 * w +: 32];
      s1_empty[w] = s1_ways[w].presence == '0;
      s1_match[w] = !s1_empty[w] && s1_ways[w].ns == s1_key.ns && s1_ways[w].tag == s1_key.addr[39:14];
    end
  end

  always_comb begin
    s1_hit_way = '0;
    s1_empty_way = '0;
    for (int w = WAYS - 1; w >= 0; w--) begin
      if (s1_match[w]) begin
        s1_hit_way = 3'(w);
      end
      if (s1_empty[w]) begin
        s1_empty_way = 3'(w);
      end
    end
  end

  assign s1_victim_way = (|s1_empty) ? s1_empty_way : round_robin;
  assign s1_allocating = s1_live && !(|s1_match) &&
                         (s1_opcode == REQ_READ_SHARED || s1_opcode == REQ_READ_UNIQUE || s1_opcode == REQ_CLEAN_UNIQUE);

  // stage 2: lookup registers and victim register
  logic         sf_hit;
  logic [255:0] look_row;
  logic [2:0]   look_way;
  logic         look_full;
  line_key_t    look_key;

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      sf_victim_valid <= 1'b0;
    end else begin
      sf_victim_valid <= s1_allocating && !(|s1_empty);
    end
  end

  // a line is in at most one way, so the hit fields are and-or trees over the ways rather
  // than a select by the hit way
  logic [3:0] s1_others;
  logic       s1_present;
  logic       s1_unique;

  always_comb begin
    s1_others = '0;
    s1_present = 1'b0;
    s1_unique = 1'b0;
    for (int w = 0; w < WAYS; w++) begin
      if (s1_match[w]) begin
        s1_others = s1_others | (s1_ways[w].presence & ~s1_self);
        s1_present = s1_present | (|(s1_ways[w].presence & s1_self));
        s1_unique = s1_unique | s1_ways[w].unique_held;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (s1_live) begin
      sf_hit <= |s1_match;
      sf_others <= s1_others;
      sf_present <= s1_present;
      sf_unique <= s1_unique;
      look_way <= (|s1_match) ? s1_hit_way : s1_victim_way;
      look_full <= !(|s1_empty);
      look_row <= s1_row;
      look_key <= s1_key;
      sf_victim_key <= '{ns: s1_ways[s1_victim_way].ns, addr: {s1_ways[s1_victim_way].tag, s1_set}};
      sf_victim_presence <= s1_ways[s1_victim_way].presence;
      sf_victim_unique <= s1_ways[s1_victim_way].unique_held;
    end
  end

  // new entry for the requester
  logic          look_reads;
  logic          look_owns;
  logic [3:0]    look_others;
  logic          look_grant_unique;
  logic          look_write;
  filter_entry_t look_entry;
  filter_entry_t look_new_entry;

  assign look_others = sf_others;
  assign look_reads = look_opcode == REQ_READ_SHARED;
  assign look_owns = look_opcode == REQ_READ_UNIQUE || look_opcode == REQ_CLEAN_UNIQUE;
  assign look_grant_unique = look_reads && !slc_hit && !slc_alloc && look_others == '0;
  assign look_entry = look_row[32 * look_way +: 32];

  always_comb begin
    look_new_entry = look_entry;
    look_write = 1'b0;
    if (look_reads || look_owns) begin
      look_new_entry.ns = look_key.ns;
      look_new_entry.tag = look_key.addr[39:14];
      look_new_entry.presence = look_owns ? look_self : (look_others | look_self);
      look_new_entry.unique_held = look_owns || look_grant_unique;
      look_write = 1'b1;
    end else if (sf_hit) begin
      look_new_entry.presence = look_others;
      look_new_entry.unique_held = sf_unique && look_others != '0;
      look_write = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      write_valid <= 1'b0;
      round_robin <= '0;
    end else begin
      write_valid <= look_valid && look_write;
      if (look_valid && (look_reads || look_owns) && !sf_hit && look_full) begin
        round_robin <= round_robin + 3'd1;
      end
    end
  end

  // merge the entry with constant slices, because a part-select write at a variable offset
  // reaches the yosys netlist as a shift with x fill, which verilator then reads as zeros
  logic [255:0] look_new_row;

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      look_new_row[32 * w +: 32] = look_way == 3'(w) ? look_new_entry : look_row[32 * w +: 32];
    end
  end

  always_ff @(posedge clk) begin
    if (look_valid) begin
      write_set <= look_key.addr[13:6];
      write_row <= look_new_row;
    end
  end

  // filter macro
  always_comb begin
    filter_ce = 1'b0;
    filter_we = 1'b0;
    filter_addr = issue_key.addr[13:6];
    filter_wdata = write_row;
    if (init_active) begin
      filter_ce = 1'b1;
      filter_we = 1'b1;
      filter_addr = init_row;
      filter_wdata = '0;
    end else if (write_valid) begin
      filter_ce = 1'b1;
      filter_we = 1'b1;
      filter_addr = write_set;
    end else if (issue_valid) begin
      filter_ce = 1'b1;
    end
  end

  sram_256x256 u_filter (
    .clk   (clk),
    .ce    (filter_ce),
    .we    (filter_we),
    .addr  (filter_addr),
    .wdata (filter_wdata),
    .rdata (filter_rdata)
  );

  assign busy = init_active || s1_live || look_valid || write_valid;

endmodule
