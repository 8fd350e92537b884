module chi_mesh
  import slc_pkg::*;
  import slc_ref_pkg::*;
  import slc_tb_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic [6:0]                    node_id,
  input  logic [CLUSTERS-1:0][6:0]      cluster_id,

  output logic                          rxreq_flitpend,
  output logic                          rxreq_flitv,
  output logic [REQ_FLIT_W-1:0]         rxreq_flit,
  input  logic                          rxreq_lcrdv,

  output logic                          rxrsp_flitpend,
  output logic                          rxrsp_flitv,
  output logic [RSP_FLIT_W-1:0]         rxrsp_flit,
  input  logic                          rxrsp_lcrdv,

  output logic                          rxdat_flitpend,
  output logic                          rxdat_flitv,
  output logic [DAT_FLIT_W-1:0]         rxdat_flit,
  input  logic                          rxdat_lcrdv,

  input  logic                          txrsp_flitpend,
  input  logic                          txrsp_flitv,
  input  logic [RSP_FLIT_W-1:0]         txrsp_flit,
  output logic                          txrsp_lcrdv,

  input  logic                          txsnp_flitpend,
  input  logic                          txsnp_flitv,
  input  logic [SNP_FLIT_W-1:0]         txsnp_flit,
  output logic                          txsnp_lcrdv,

  input  logic                          txdat_flitpend,
  input  logic                          txdat_flitv,
  input  logic [DAT_FLIT_W-1:0]         txdat_flit,
  output logic                          txdat_lcrdv
);

  localparam int RX_REQ = 0;
  localparam int RX_RSP = 1;
  localparam int RX_DAT = 2;
  localparam int TX_RSP = 0;
  localparam int TX_SNP = 1;
  localparam int TX_DAT = 2;
  localparam int RX_CREDIT_MAX [3] = '{REQ_QUEUE_DEPTH, RXRSP_CREDITS, RXDAT_CREDITS};
  localparam int SETTLE_CYCLES = 6;

  typedef logic [14:0] txn_key_t;

  typedef enum int {
    AFTER_NOTHING,
    AFTER_COMP_ACK,
    AFTER_SNOOP_ANSWER,
    AFTER_WRITE_DATA
  } after_t;

  typedef struct {
    int           cluster;
    logic [6:0]   srcid;
    logic [7:0]   txnid;
    logic [5:0]   opcode;
    line_key_t    line;
    logic [3:0]   part_id;
    bit           measured;
    bit           held;
    bit           sent;
    bit           answered;
    longint       ready_cycle;
    longint       sent_cycle;
    longint       beat0_cycle;
    logic [7:0]   dbid;
  } transaction_t;

  typedef struct {
    chi_rsp_t     flit;
    longint       ready_cycle;
    after_t       after;
    txn_key_t     key;
    line_key_t    line;
    int           entry;
  } rsp_item_t;

  typedef struct {
    chi_dat_t     beat0;
    chi_dat_t     beat1;
    longint       ready_cycle;
    after_t       after;
    txn_key_t     key;
    line_key_t    line;
    int           entry;
  } dat_item_t;

  typedef struct {
    chi_dat_t     flit;
    longint       ready_cycle;
    int           pair;
  } beat_t;

  // test controls
  int           credit_limit [3];
  int           credit_return_delay [3];
  int           request_gap;
  int           answer_delay_min;
  int           answer_delay_max;
  int           comp_ack_delay_max;
  bit           data_gaps;
  bit           forget_shared;
  bit           varied_answers;
  bit           dataless_answers;
  bit           hold_comp_ack [holding_key_t];
  int           late_comp_ack [holding_key_t];
  bit           give_up_on_snoop [holding_key_t];

  // results
  int unsigned  completed;
  int           latency_max;
  int unsigned  measured_lines;
  longint       window_first;
  longint       window_last;
  int           rx_grants [3];
  longint       rx_first_grant [3];
  longint       rx_last_grant [3];
  int           rx_credits [3];
  int           tx_flits [3];

  // bookkeeping
  transaction_t book [txn_key_t];
  txn_key_t     request_queue [$];
  logic [5:0]   spare_request_queue [$];
  rsp_item_t    rsp_queue [$];
  beat_t        beat_queue [$];
  dat_item_t    pairs [int];
  int           beats_left [int];
  int           next_pair;
  bit           line_busy [holding_key_t];
  bit           ack_owed [holding_key_t];
  logic [2:0]   result_resp [txn_key_t];
  int           snoop_waiting [int];
  int           snoop_entry_for_line [line_key_t];
  logic [7:0]   next_txnid [CLUSTERS];

  int           credits_held [3];
  longint       buffer_free_at [3][$];
  bit           link_up;
  longint       now;
  longint       reset_edges;
  longint       cycles_up;
  longint       last_request_cycle;


  bit           beat1_expected;
  chi_dat_t     beat0_flit;
  txn_key_t     beat0_key;
  bit           beat0_known;

  chi_rsp_t     last_txrsp;
  chi_snp_t     last_txsnp;
  chi_dat_t     last_txdat;
  bit           have_last [3];

  initial begin
    for (int ch = 0; ch < 3; ch++) begin
      credit_limit[ch] = TX_CREDIT_MAX;
      credit_return_delay[ch] = 2;
    end
    request_gap = 1;
    answer_delay_min = 0;
    answer_delay_max = 0;
    comp_ack_delay_max = 0;
    data_gaps = 0;
    forget_shared = 0;
    varied_answers = 0;
    dataless_answers = 0;
    now = 0;
    reset_edges = 0;
    rxreq_flitpend = 1'b0;
    rxreq_flitv = 1'b0;
    rxreq_flit = '0;
    rxrsp_flitpend = 1'b0;
    rxrsp_flitv = 1'b0;
    rxrsp_flit = '0;
    rxdat_flitpend = 1'b0;
    rxdat_flitv = 1'b0;
    rxdat_flit = '0;
    txrsp_lcrdv = 1'b0;
    txsnp_lcrdv = 1'b0;
    txdat_lcrdv = 1'b0;
    clear_state();
    clear_results();
  end

  function automatic void clear_state();
    book.delete();
    request_queue.delete();
    spare_request_queue.delete();
    rsp_queue.delete();
    beat_queue.delete();
    pairs.delete();
    beats_left.delete();
    next_pair = 0;
    line_busy.delete();
    ack_owed.delete();
    result_resp.delete();
    snoop_waiting.delete();
    snoop_entry_for_line.delete();
    for (int c = 0; c < CLUSTERS; c++) begin
      next_txnid[c] = 8'(c * 64);
    end
    for (int ch = 0; ch < 3; ch++) begin
      credits_held[ch] = 0;
      buffer_free_at[ch].delete();
      rx_credits[ch] = 0;
      rx_grants[ch] = 0;
      rx_first_grant[ch] = -1;
      rx_last_grant[ch] = -1;
      have_last[ch] = 0;
      tx_flits[ch] = 0;
    end
    link_up = 0;
    cycles_up = 0;
    last_request_cycle = -100;
    beat1_expected = 0;
    beat0_known = 0;
  endfunction

  function automatic void clear_results();
    completed = 0;
    latency_max = 0;
    measured_lines = 0;
    window_first = -1;
    window_last = -1;
  endfunction

  function automatic int cluster_of_srcid(logic [6:0] srcid);
    for (int c = 0; c < CLUSTERS; c++) begin
      if (cluster_id[c] == srcid) begin
        return c;
      end
    end
    return 0;
  endfunction

  function automatic bit is_read(logic [5:0] opcode);
    return opcode inside {REQ_READ_SHARED, REQ_READ_UNIQUE};
  endfunction

  function automatic bit is_write(logic [5:0] opcode);
    return opcode inside {REQ_WRITE_BACK_FULL, REQ_WRITE_EVICT_FULL};
  endfunction

  function automatic string opcode_name(logic [5:0] opcode);
    case (opcode)
      REQ_READ_SHARED: return "ReadShared";
      REQ_READ_UNIQUE: return "ReadUnique";
      REQ_CLEAN_UNIQUE: return "CleanUnique";
      REQ_EVICT: return "Evict";
      REQ_WRITE_EVICT_FULL: return "WriteEvictFull";
      REQ_WRITE_BACK_FULL: return "WriteBackFull";
      default: return $sformatf("opcode %0h", opcode);
    endcase
  endfunction

  function automatic string describe(txn_key_t key);
    transaction_t t;
    t = book[key];
    return $sformatf("%s %s from cluster %0d txnid %0h", opcode_name(t.opcode), line_name(t.line), t.cluster, t.txnid);
  endfunction

  function automatic void count_add(ref int counts [line_key_t], input line_key_t line, input int amount);
    if (counts.exists(line)) begin
      counts[line] += amount;
    end else begin
      counts[line] = amount;
    end
  endfunction

  function automatic int count_get(ref int counts [line_key_t], input line_key_t line);
    if (counts.exists(line)) begin
      return counts[line];
    end
    return 0;
  endfunction

  // requests from the tests
  function automatic txn_key_t request_as(int cluster, logic [6:0] srcid, logic [5:0] opcode, line_key_t line, logic [3:0] part_id, bit measured, bit held, longint ready_cycle);
    transaction_t t;
    txn_key_t key;
    holding_key_t slot;
    slot = golden.holding(cluster, line);
    if (line_busy.exists(slot)) begin
      fail($sformatf("bench error: cluster %0d already has a request for %s", cluster, line_name(line)));
    end
    for (int tries = 0; tries < 256; tries++) begin
      key = {srcid, next_txnid[cluster]};
      next_txnid[cluster]++;
      if (!book.exists(key)) begin
        break;
      end
    end
    t.cluster = cluster;
    t.srcid = srcid;
    t.txnid = key[7:0];
    t.opcode = opcode;
    t.line = line;
    t.part_id = part_id;
    t.measured = measured;
    t.held = held;
    t.sent = 0;
    t.answered = 0;
    t.ready_cycle = ready_cycle;
    t.sent_cycle = -1;
    t.beat0_cycle = -1;
    t.dbid = '0;
    book[key] = t;
    request_queue.push_back(key);
    line_busy[slot] = 1;
    if (opcode == REQ_EVICT) begin
      golden.set_state(cluster, line, HOLD_I);
    end
    return key;
  endfunction

  function automatic txn_key_t request(int cluster, logic [5:0] opcode, line_key_t line, logic [3:0] part_id);
    return request_as(cluster, cluster_id[cluster], opcode, line, part_id, 0, 0, now);
  endfunction

  function automatic txn_key_t request_held(int cluster, logic [5:0] opcode, line_key_t line, logic [3:0] part_id);
    return request_as(cluster, cluster_id[cluster], opcode, line, part_id, 0, 1, now);
  endfunction

  function automatic void release_request(txn_key_t key);
    if (book.exists(key)) begin
      book[key].held = 0;
    end
  endfunction

  // inbound credit returns
  function automatic void send_credit_returns();
    rsp_item_t rsp_item;
    dat_item_t dat_item;
    spare_request_queue.push_back(REQ_LCRD_RETURN);
    rsp_item.flit = '0;
    rsp_item.flit.opcode = RSP_LCRD_RETURN;
    rsp_item.flit.tgtid = node_id;
    rsp_item.flit.srcid = cluster_id[0];
    rsp_item.ready_cycle = now;
    rsp_item.after = AFTER_NOTHING;
    rsp_queue.push_back(rsp_item);
    dat_item.beat0 = '0;
    dat_item.beat0.opcode = DAT_LCRD_RETURN;
    dat_item.beat0.tgtid = node_id;
    dat_item.beat0.srcid = cluster_id[0];
    dat_item.beat1 = dat_item.beat0;
    dat_item.ready_cycle = now;
    dat_item.after = AFTER_NOTHING;
    dat_item.entry = -1;
    queue_data(dat_item);
  endfunction

  function automatic int queued();
    return request_queue.size();
  endfunction

  function automatic bit busy(int cluster, line_key_t line);
    return line_busy.exists(golden.holding(cluster, line));
  endfunction

  function automatic bit done(txn_key_t key);
    return !book.exists(key);
  endfunction

  function automatic bit answered(txn_key_t key);
    transaction_t t;
    if (!book.exists(key)) begin
      return 1;
    end
    t = book[key];
    return t.answered;
  endfunction

  function automatic bit quiet();
    return book.size() == 0 && request_queue.size() == 0 && spare_request_queue.size() == 0 && rsp_queue.size() == 0 && beat_queue.size() == 0;
  endfunction

  function automatic void report_outstanding();
    foreach (book[key]) begin
      note($sformatf("outstanding: %s sent %b answered %b", describe(key), book[key].sent, book[key].answered));
    end
  endfunction

  function automatic void store(int cluster, line_key_t line);
    string problem;
    line_data_t unused;
    if (busy(cluster, line)) begin
      fail($sformatf("bench error: store by cluster %0d to %s while a request is outstanding", cluster, line_name(line)));
    end
    unused = golden.store(cluster, line, problem);
    if (problem != "") begin
      fail($sformatf("cluster %0d %s: %s", cluster, line_name(line), problem));
    end
  endfunction

  function automatic void drop(int cluster, line_key_t line);
    if (golden.state(cluster, line) inside {HOLD_SC, HOLD_UC}) begin
      golden.set_state(cluster, line, HOLD_I);
    end
  endfunction

  function automatic int comp_ack_lateness(holding_key_t slot);
    return late_comp_ack.exists(slot) ? late_comp_ack[slot] : 0;
  endfunction

  function automatic int random_delay(int limit);
    if (limit <= 0) begin
      return 0;
    end
    return int'($urandom_range(limit, 0));
  endfunction

  // outbound flits from the slice
  function automatic void take_txdat(chi_dat_t flit);
    transaction_t t;
    txn_key_t key;
    line_data_t data;
    string problem;
    holding_key_t slot;
    rsp_item_t ack;

    if (beat1_expected) begin
      beat1_expected = 0;
      if (flit.data_id != 2'd2) begin
        fail($sformatf("CompData second beat has data_id %0d", flit.data_id));
      end
      if (flit.tgtid != beat0_flit.tgtid || flit.txnid != beat0_flit.txnid || flit.dbid != beat0_flit.dbid || flit.resp != beat0_flit.resp || flit.opcode != beat0_flit.opcode || flit.srcid != beat0_flit.srcid || flit.home_nid != beat0_flit.home_nid) begin
        fail($sformatf("CompData beats differ in their header: %h then %h", beat0_flit[DAT_FLIT_W-257:0], flit[DAT_FLIT_W-257:0]));
      end
      if (!beat0_known) begin
        return;
      end
      key = beat0_key;
      t = book[key];
      data = {flit.data, beat0_flit.data};
      problem = golden.read_granted(t.cluster, t.line, t.opcode, beat0_flit.resp, data);
      if (problem != "") begin
        fail($sformatf("%s: %s", describe(key), problem));
      end
      if (count_get(snoop_answers_due, t.line) > 0) begin
        fail($sformatf("%s answered before every snoop answer for the line reached the slice", describe(key)));
      end
      if (count_get(reads_fetched, t.line) > 0) begin
        count_add(reads_fetched, t.line, -1);
      end
      count_add(reads_waiting, t.line, -1);
      if (snoop_entry_for_line.exists(t.line)) begin
        if (t.opcode == REQ_READ_SHARED && beat0_flit.resp != RESP_SC) begin
          fail($sformatf("%s snooped but answered resp %0d", describe(key), beat0_flit.resp));
        end
        if (snoop_entry_for_line[t.line] != int'(beat0_flit.dbid)) begin
          fail($sformatf("%s: CompData dbid %0d but its snoop carried txnid %0d", describe(key), beat0_flit.dbid, snoop_entry_for_line[t.line]));
        end
        snoop_entry_for_line.delete(t.line);
      end
      if (t.measured) begin
        latency_max = int'(t.beat0_cycle - t.sent_cycle) > latency_max ? int'(t.beat0_cycle - t.sent_cycle) : latency_max;
        measured_lines++;
        if (window_first < 0 || t.beat0_cycle < window_first) begin
          window_first = t.beat0_cycle;
        end
        if (now - 1 > window_last) begin
          window_last = now - 1;
        end
      end
      book[key].answered = 1;
      result_resp[key] = beat0_flit.resp;
      slot = golden.holding(t.cluster, t.line);
      ack_owed[slot] = 1;
      ack.flit = '0;
      ack.flit.opcode = RSP_COMP_ACK;
      ack.flit.txnid = beat0_flit.dbid;
      ack.flit.srcid = t.srcid;
      ack.flit.tgtid = node_id;
      ack.ready_cycle = now + random_delay(comp_ack_delay_max) + comp_ack_lateness(slot);
      ack.after = AFTER_COMP_ACK;
      ack.key = key;
      ack.line = t.line;
      ack.entry = int'(beat0_flit.dbid);
      rsp_queue.push_back(ack);
      return;
    end

    beat1_expected = 1;
    beat0_flit = flit;
    beat0_known = 0;
    key = {flit.tgtid, flit.txnid};
    if (flit.opcode != DAT_COMP_DATA) begin
      fail($sformatf("TXDAT opcode %0h", flit.opcode));
      return;
    end
    if (flit.data_id != 2'd0) begin
      fail($sformatf("CompData first beat has data_id %0d", flit.data_id));
    end
    if (flit.srcid != node_id || flit.home_nid != node_id) begin
      fail($sformatf("CompData srcid %0h home_nid %0h, node ID is %0h", flit.srcid, flit.home_nid, node_id));
    end
    if (!book.exists(key)) begin
      fail($sformatf("CompData to srcid %0h txnid %0h that has no read outstanding", flit.tgtid, flit.txnid));
      return;
    end
    t = book[key];
    if (!is_read(t.opcode) || !t.sent || t.answered) begin
      fail($sformatf("CompData for %s, which expects none", describe(key)));
      return;
    end
    entry_begin(flit.dbid, t.line, "CompData");
    book[key].beat0_cycle = now - 1;
    book[key].dbid = flit.dbid;
    beat0_key = key;
    beat0_known = 1;
  endfunction

  function automatic void take_txrsp(chi_rsp_t flit);
    transaction_t t;
    txn_key_t key;
    string problem;
    dat_item_t item;
    logic [2:0] resp;
    line_data_t data;
    rsp_item_t ack;

    if (flit.srcid != node_id) begin
      fail($sformatf("TXRSP srcid %0h, node ID is %0h", flit.srcid, node_id));
    end
    key = {flit.tgtid, flit.txnid};
    if (!(flit.opcode inside {RSP_COMP, RSP_COMP_DBID_RESP})) begin
      fail($sformatf("TXRSP opcode %0h", flit.opcode));
      return;
    end
    if (!book.exists(key)) begin
      fail($sformatf("TXRSP opcode %0h to srcid %0h txnid %0h that has nothing outstanding", flit.opcode, flit.tgtid, flit.txnid));
      return;
    end
    t = book[key];
    if (!t.sent || t.answered) begin
      fail($sformatf("response to %s, which expects none now", describe(key)));
      return;
    end

    if (flit.opcode == RSP_COMP_DBID_RESP) begin
      if (!is_write(t.opcode)) begin
        fail($sformatf("CompDBIDResp to %s", describe(key)));
        return;
      end
      if (flit.resp != RESP_I) begin
        fail($sformatf("CompDBIDResp to %s with resp %0d", describe(key), flit.resp));
      end
      entry_begin(flit.dbid, t.line, "CompDBIDResp");
      golden.write_released(t.cluster, t.line, resp, data);
      book[key].answered = 1;
      book[key].dbid = flit.dbid;
      item.beat0 = '0;
      item.beat0.opcode = DAT_COPY_BACK_WR_DATA;
      item.beat0.txnid = flit.dbid;
      item.beat0.srcid = t.srcid;
      item.beat0.tgtid = node_id;
      item.beat0.home_nid = node_id;
      item.beat0.resp = resp;
      item.beat0.data_id = 2'd0;
      item.beat0.data = data[255:0];
      item.beat1 = item.beat0;
      item.beat1.data_id = 2'd2;
      item.beat1.data = data[511:256];
      item.ready_cycle = now + answer_delay_min + random_delay(answer_delay_max);
      item.after = AFTER_WRITE_DATA;
      item.key = key;
      item.line = t.line;
      item.entry = int'(flit.dbid);
      queue_data(item);
      return;
    end

    if (!(t.opcode inside {REQ_CLEAN_UNIQUE, REQ_EVICT})) begin
      fail($sformatf("Comp to %s", describe(key)));
      return;
    end
    result_resp[key] = flit.resp;
    problem = golden.dataless_granted(t.cluster, t.line, t.opcode, flit.resp);
    if (problem != "") begin
      fail($sformatf("%s: %s", describe(key), problem));
    end
    if (count_get(snoop_answers_due, t.line) > 0) begin
      fail($sformatf("%s answered before every snoop answer for the line reached the slice", describe(key)));
    end
    if (t.opcode == REQ_EVICT) begin
      entry_begin(flit.dbid, t.line, "Comp");
      entry_end(flit.dbid);
      finish_transaction(key);
      return;
    end
    if (snoop_entry_for_line.exists(t.line)) begin
      if (snoop_entry_for_line[t.line] != int'(flit.dbid)) begin
        fail($sformatf("%s: Comp dbid %0d but its snoop carried txnid %0d", describe(key), flit.dbid, snoop_entry_for_line[t.line]));
      end
      snoop_entry_for_line.delete(t.line);
    end
    entry_begin(flit.dbid, t.line, "Comp");
    book[key].answered = 1;
    book[key].dbid = flit.dbid;
    ack_owed[golden.holding(t.cluster, t.line)] = 1;
    ack.flit = '0;
    ack.flit.opcode = RSP_COMP_ACK;
    ack.flit.txnid = flit.dbid;
    ack.flit.srcid = t.srcid;
    ack.flit.tgtid = node_id;
    ack.ready_cycle = now + random_delay(comp_ack_delay_max) + comp_ack_lateness(golden.holding(t.cluster, t.line));
    ack.after = AFTER_COMP_ACK;
    ack.key = key;
    ack.line = t.line;
    ack.entry = int'(flit.dbid);
    rsp_queue.push_back(ack);
  endfunction

  function automatic void take_txsnp(chi_snp_t flit);
    line_key_t line;
    string problem;
    logic [CLUSTERS-1:0] requesting;
    hold_t held_now;
    hold_t next;
    rsp_item_t answer;
    dat_item_t answer_data;
    line_data_t data;
    int targets;
    bit with_data;
    bit keep_shared;

    line.ns = flit.ns;
    line.addr = flit.addr;
    if (flit.srcid != node_id) begin
      fail($sformatf("snoop srcid %0h, node ID is %0h", flit.srcid, node_id));
    end
    if (!(flit.opcode inside {SNP_SHARED, SNP_UNIQUE, SNP_CLEAN_INVALID})) begin
      fail($sformatf("snoop opcode %0h", flit.opcode));
      return;
    end
    requesting = '0;
    foreach (book[key]) begin
      transaction_t t;
      t = book[key];
      if (t.line == line && t.sent && !t.answered && t.opcode inside {REQ_READ_UNIQUE, REQ_CLEAN_UNIQUE}) begin
        requesting[t.cluster] = 1'b1;
      end
    end
    problem = golden.snoop_targets_problem(line, flit.opcode, flit.targets, requesting);
    if (problem != "") begin
      fail($sformatf("snoop opcode %0h txnid %0h for %s: %s", flit.opcode, flit.txnid, line_name(line), problem));
    end
    snoops_seen++;
    if (flit.opcode == SNP_CLEAN_INVALID) begin
      evictions_seen++;
    end else begin
      snoop_entry_for_line[line] = int'(flit.txnid);
    end
    entry_begin(flit.txnid, line, "snoop");

    targets = 0;
    for (int c = 0; c < CLUSTERS; c++) begin
      if (!flit.targets[c]) begin
        continue;
      end
      targets++;
      if (ack_owed.exists(golden.holding(c, line))) begin
        fail($sformatf("snoop for %s reached cluster %0d before its CompAck for the line", line_name(line), c));
      end
      if (flit.opcode == SNP_SHARED && clean_unique_waiting(c, line)) begin
        fail($sformatf("SnpShared for %s reached cluster %0d before the Comp of its CleanUnique", line_name(line), c));
      end
      held_now = golden.state(c, line);
      data = golden.coherent_value(line);
      answer.flit = '0;
      answer.flit.opcode = RSP_SNP_RESP;
      answer.flit.txnid = flit.txnid;
      answer.flit.srcid = cluster_id[c];
      answer.flit.tgtid = flit.srcid;
      answer.ready_cycle = now + answer_delay_min + random_delay(answer_delay_max);
      answer.after = AFTER_SNOOP_ANSWER;
      answer.line = line;
      answer.entry = int'(flit.txnid);
      answer_data.beat0 = '0;
      answer_data.beat0.opcode = DAT_SNP_RESP_DATA;
      answer_data.beat0.txnid = flit.txnid;
      answer_data.beat0.srcid = cluster_id[c];
      answer_data.beat0.tgtid = flit.srcid;
      answer_data.beat0.home_nid = flit.srcid;
      answer_data.beat0.data_id = 2'd0;
      answer_data.beat0.data = data[255:0];
      answer_data.beat1 = answer_data.beat0;
      answer_data.beat1.data_id = 2'd2;
      answer_data.beat1.data = data[511:256];
      answer_data.ready_cycle = answer.ready_cycle;
      answer_data.after = AFTER_SNOOP_ANSWER;
      answer_data.line = line;
      answer_data.entry = int'(flit.txnid);
      // a unique holder may keep a shared copy or not, and send clean data or not
      with_data = held_now == HOLD_UD || (held_now == HOLD_UC && !dataless_answers && (flit.opcode == SNP_SHARED || varied_answers) && !(varied_answers && $urandom_range(1, 0) == 0));
      keep_shared = flit.opcode == SNP_SHARED && held_now != HOLD_I && !(varied_answers && held_now != HOLD_SC && $urandom_range(3, 0) == 0);
      if (give_up_on_snoop.exists(golden.holding(c, line))) begin
        keep_shared = 0;
      end
      next = keep_shared ? HOLD_SC : HOLD_I;
      if (with_data) begin
        answer_data.beat0.resp = held_now == HOLD_UD ? (keep_shared ? RESP_SC_PD : RESP_I_PD) : (keep_shared ? RESP_SC : RESP_I);
      end else begin
        answer.flit.resp = keep_shared ? RESP_SC : RESP_I;
      end
      answer_data.beat1.resp = answer_data.beat0.resp;
      if (with_data) begin
        queue_data(answer_data);
      end else begin
        rsp_queue.push_back(answer);
      end
      golden.snooped(c, line, flit.opcode, next);
      count_add(snoop_answers_due, line, 1);
    end
    if (flit.opcode == SNP_CLEAN_INVALID) begin
      golden.evicted(line);
    end
    if (snoop_waiting.exists(int'(flit.txnid))) begin
      snoop_waiting[int'(flit.txnid)] += targets;
    end else begin
      snoop_waiting[int'(flit.txnid)] = targets;
    end
  endfunction

  // a cluster with a CleanUnique still unanswered holds the line SC, so SnpShared has no reason to reach it
  function automatic bit clean_unique_waiting(int cluster, line_key_t line);
    foreach (book[key]) begin
      if (book[key].cluster == cluster && book[key].line == line && book[key].opcode == REQ_CLEAN_UNIQUE && book[key].sent && !book[key].answered) begin
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic void finish_transaction(txn_key_t key);
    transaction_t t;
    holding_key_t slot;
    t = book[key];
    slot = golden.holding(t.cluster, t.line);
    line_busy.delete(slot);
    ack_owed.delete(slot);
    book.delete(key);
    completed++;
  endfunction

  function automatic void after_sent(after_t after, txn_key_t key, line_key_t line, int entry);
    transaction_t t;
    case (after)
      AFTER_COMP_ACK: begin
        t = book[key];
        entry_end(entry);
        if (forget_shared && golden.state(t.cluster, t.line) == HOLD_SC) begin
          golden.set_state(t.cluster, t.line, HOLD_I);
        end
        finish_transaction(key);
      end
      AFTER_WRITE_DATA: begin
        entry_end(entry);
        finish_transaction(key);
      end
      AFTER_SNOOP_ANSWER: begin
        count_add(snoop_answers_due, line, -1);
        if (snoop_waiting.exists(entry)) begin
          snoop_waiting[entry]--;
          if (snoop_waiting[entry] == 0) begin
            snoop_waiting.delete(entry);
            entry_end(entry);
          end
        end
      end
      default: begin
      end
    endcase
  endfunction

  // output rules and credits
  function automatic void check_outputs();
    if (reset_edges >= 2) begin
      if (txrsp_flitv || txsnp_flitv || txdat_flitv || rxreq_lcrdv || rxrsp_lcrdv || rxdat_lcrdv) begin
        fail($sformatf("CHI valid or lcrdv high in reset (txrsp %b txsnp %b txdat %b lcrdv %b%b%b)", txrsp_flitv, txsnp_flitv, txdat_flitv, rxreq_lcrdv, rxrsp_lcrdv, rxdat_lcrdv));
      end
      if (txrsp_flitpend || txsnp_flitpend || txdat_flitpend) begin
        fail("outbound flitpend high in reset");
      end
      return;
    end
    if (reset_edges > 0 || cycles_up < SETTLE_CYCLES) begin
      return;
    end
    if (!(txrsp_flitpend && txsnp_flitpend && txdat_flitpend)) begin
      fail($sformatf("outbound flitpend low out of reset (rsp %b snp %b dat %b)", txrsp_flitpend, txsnp_flitpend, txdat_flitpend));
    end
    if (!txrsp_flitv && have_last[TX_RSP] && txrsp_flit != last_txrsp) begin
      fail("TXRSP flit changed without flitv");
    end
    if (!txsnp_flitv && have_last[TX_SNP] && txsnp_flit != last_txsnp) begin
      fail("TXSNP flit changed without flitv");
    end
    if (!txdat_flitv && have_last[TX_DAT] && txdat_flit != last_txdat) begin
      fail("TXDAT flit changed without flitv");
    end
    if ($isunknown({txrsp_flitv, txsnp_flitv, txdat_flitv, rxreq_lcrdv, rxrsp_lcrdv, rxdat_lcrdv})) begin
      fail("CHI valid or lcrdv unknown out of reset");
    end
  endfunction

  function automatic void take_credit(int ch, string name);
    if (credits_held[ch] == 0) begin
      fail($sformatf("%s flit sent without a credit", name));
    end else begin
      credits_held[ch]--;
    end
    buffer_free_at[ch].push_back(now - 1 + credit_return_delay[ch]);
    tx_flits[ch]++;
  endfunction

  function automatic bit grant_credit(int ch);
    int busy_buffers;
    while (buffer_free_at[ch].size() > 0 && buffer_free_at[ch][0] <= now) begin
      void'(buffer_free_at[ch].pop_front());
    end
    busy_buffers = buffer_free_at[ch].size();
    if (link_up && credits_held[ch] + busy_buffers < credit_limit[ch]) begin
      credits_held[ch]++;
      return 1;
    end
    return 0;
  endfunction

  function automatic void take_rx_credit(int ch, logic lcrdv);
    if (!lcrdv) begin
      return;
    end
    link_up = 1;
    rx_grants[ch]++;
    if (rx_first_grant[ch] < 0) begin
      rx_first_grant[ch] = now - 1;
    end
    rx_last_grant[ch] = now - 1;
    rx_credits[ch]++;
    if (rx_credits[ch] > RX_CREDIT_MAX[ch]) begin
      fail($sformatf("inbound channel %0d granted %0d credits, more than its %0d", ch, rx_credits[ch], RX_CREDIT_MAX[ch]));
    end
  endfunction

  function automatic int pick_request();
    for (int i = 0; i < request_queue.size(); i++) begin
      if (!book[request_queue[i]].held && book[request_queue[i]].ready_cycle <= now) begin
        return i;
      end
    end
    return -1;
  endfunction

  function automatic int pick_rsp();
    for (int i = 0; i < rsp_queue.size(); i++) begin
      if (rsp_queue[i].ready_cycle > now) begin
        continue;
      end
      if (rsp_queue[i].after == AFTER_COMP_ACK && hold_comp_ack.exists(golden.holding(book[rsp_queue[i].key].cluster, rsp_queue[i].line))) begin
        continue;
      end
      return i;
    end
    return -1;
  endfunction

  // beats of one message may come in either order and interleave with others
  function automatic void queue_data(dat_item_t item);
    beat_t first;
    beat_t second;
    first.flit = item.beat0;
    first.ready_cycle = item.ready_cycle;
    first.pair = next_pair;
    second = first;
    second.flit = item.beat1;
    if (data_gaps && $urandom_range(3, 0) == 0) begin
      beat_queue.push_back(second);
      beat_queue.push_back(first);
    end else begin
      beat_queue.push_back(first);
      beat_queue.push_back(second);
    end
    pairs[next_pair] = item;
    beats_left[next_pair] = 2;
    next_pair++;
  endfunction

  function automatic int pick_beat();
    int ready [$];
    foreach (beat_queue[i]) begin
      if (beat_queue[i].ready_cycle <= now) begin
        ready.push_back(i);
      end
    end
    if (ready.size() == 0) begin
      return -1;
    end
    if (data_gaps) begin
      return ready[$urandom_range(ready.size() - 1, 0)];
    end
    return ready[0];
  endfunction

  always @(posedge clk) begin
    logic next_req_v;
    logic [REQ_FLIT_W-1:0] next_req;
    logic next_rsp_v;
    logic [RSP_FLIT_W-1:0] next_rsp;
    logic next_dat_v;
    logic [DAT_FLIT_W-1:0] next_dat;
    logic [2:0] next_lcrdv;
    chi_req_t req;
    int index;
    txn_key_t key;
    rsp_item_t rsp_item;
    beat_t beat;

    now++;
    next_req_v = 1'b0;
    next_req = rxreq_flit;
    next_rsp_v = 1'b0;
    next_rsp = rxrsp_flit;
    next_dat_v = 1'b0;
    next_dat = rxdat_flit;
    next_lcrdv = '0;

    if (!rst_n) begin
      reset_edges++;
      check_outputs();
      clear_state();
      rxreq_flitpend <= 1'b0;
      rxrsp_flitpend <= 1'b0;
      rxdat_flitpend <= 1'b0;
    end else begin
      reset_edges = 0;
      cycles_up++;
      check_outputs();

      // sample the slice
      if (txdat_flitv) begin
        take_credit(TX_DAT, "TXDAT");
        take_txdat(chi_dat_t'(txdat_flit));
        last_txdat = txdat_flit;
        have_last[TX_DAT] = 1;
      end else if (beat1_expected) begin
        beat1_expected = 0;
        fail("CompData second beat missing in the cycle after the first");
      end
      if (txrsp_flitv) begin
        take_credit(TX_RSP, "TXRSP");
        take_txrsp(chi_rsp_t'(txrsp_flit));
        last_txrsp = txrsp_flit;
        have_last[TX_RSP] = 1;
      end
      if (txsnp_flitv) begin
        take_credit(TX_SNP, "TXSNP");
        take_txsnp(chi_snp_t'(txsnp_flit));
        last_txsnp = txsnp_flit;
        have_last[TX_SNP] = 1;
      end
      take_rx_credit(RX_REQ, rxreq_lcrdv);
      take_rx_credit(RX_RSP, rxrsp_lcrdv);
      take_rx_credit(RX_DAT, rxdat_lcrdv);

      // request channel
      if (rxreq_flitpend && rx_credits[RX_REQ] > 0 && now >= last_request_cycle + request_gap) begin
        if (spare_request_queue.size() > 0) begin
          req = '0;
          req.opcode = spare_request_queue.pop_front();
          req.tgtid = node_id;
          req.srcid = cluster_id[0];
          next_req_v = 1'b1;
          next_req = req;
        end else begin
          index = pick_request();
          if (index >= 0) begin
            key = request_queue[index];
            request_queue.delete(index);
            req.part_id = book[key].part_id;
            req.ns = book[key].line.ns;
            req.addr = book[key].line.addr;
            req.opcode = book[key].opcode;
            req.txnid = book[key].txnid;
            req.srcid = book[key].srcid;
            req.tgtid = node_id;
            book[key].sent = 1;
            book[key].sent_cycle = now;
            if (is_read(book[key].opcode)) begin
              count_add(reads_waiting, book[key].line, 1);
            end
            next_req_v = 1'b1;
            next_req = req;
          end
        end
        if (next_req_v) begin
          rx_credits[RX_REQ]--;
          last_request_cycle = now;
        end
      end
      rxreq_flitpend <= spare_request_queue.size() > 0 || request_queue.size() > 0 || next_req_v;

      // response channel
      if (rxrsp_flitpend && rx_credits[RX_RSP] > 0) begin
        index = pick_rsp();
        if (index >= 0) begin
          rsp_item = rsp_queue[index];
          rsp_queue.delete(index);
          next_rsp_v = 1'b1;
          next_rsp = rsp_item.flit;
          rx_credits[RX_RSP]--;
          after_sent(rsp_item.after, rsp_item.key, rsp_item.line, rsp_item.entry);
        end
      end
      rxrsp_flitpend <= rsp_queue.size() > 0 || next_rsp_v;

      // data channel
      if (rxdat_flitpend && rx_credits[RX_DAT] > 0 && !(data_gaps && $urandom_range(3, 0) == 0)) begin
        index = pick_beat();
        if (index >= 0) begin
          beat = beat_queue[index];
          beat_queue.delete(index);
          next_dat_v = 1'b1;
          next_dat = beat.flit;
          rx_credits[RX_DAT]--;
          beats_left[beat.pair]--;
          if (beats_left[beat.pair] == 0) begin
            after_sent(pairs[beat.pair].after, pairs[beat.pair].key, pairs[beat.pair].line, pairs[beat.pair].entry);
            pairs.delete(beat.pair);
            beats_left.delete(beat.pair);
          end
        end
      end
      rxdat_flitpend <= beat_queue.size() > 0 || next_dat_v;

      // credits to the slice
      next_lcrdv[TX_RSP] = grant_credit(TX_RSP);
      next_lcrdv[TX_SNP] = grant_credit(TX_SNP);
      next_lcrdv[TX_DAT] = grant_credit(TX_DAT);
    end

    rxreq_flitv <= next_req_v;
    rxreq_flit <= next_req;
    rxrsp_flitv <= next_rsp_v;
    rxrsp_flit <= next_rsp;
    rxdat_flitv <= next_dat_v;
    rxdat_flit <= next_dat;
    txrsp_lcrdv <= next_lcrdv[TX_RSP];
    txsnp_lcrdv <= next_lcrdv[TX_SNP];
    txdat_lcrdv <= next_lcrdv[TX_DAT];
  end

endmodule
