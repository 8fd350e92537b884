module axi_memory
  import slc_pkg::*;
  import slc_ref_pkg::*;
  import slc_tb_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic [AXI_ID_W-1:0]   awid,
  input  logic [39:0]           awaddr,
  input  logic [7:0]            awlen,
  input  logic [2:0]            awsize,
  input  logic [1:0]            awburst,
  input  logic [2:0]            awprot,
  input  logic                  awvalid,
  output logic                  awready,

  input  logic [255:0]          wdata,
  input  logic [31:0]           wstrb,
  input  logic                  wlast,
  input  logic                  wvalid,
  output logic                  wready,

  output logic [AXI_ID_W-1:0]   bid,
  output logic [1:0]            bresp,
  output logic                  bvalid,
  input  logic                  bready,

  input  logic [AXI_ID_W-1:0]   arid,
  input  logic [39:0]           araddr,
  input  logic [7:0]            arlen,
  input  logic [2:0]            arsize,
  input  logic [1:0]            arburst,
  input  logic [2:0]            arprot,
  input  logic                  arvalid,
  output logic                  arready,

  output logic [AXI_ID_W-1:0]   rid,
  output logic [255:0]          rdata,
  output logic [1:0]            rresp,
  output logic                  rlast,
  output logic                  rvalid,
  input  logic                  rready
);

  localparam int SETTLE_CYCLES = 6;
  localparam logic [1:0] SLVERR = 2'b10;

  typedef struct {
    int           id;
    line_key_t    line;
    longint       due;
    bit           error;
  } burst_t;

  typedef struct packed {
    logic [AXI_ID_W-1:0] id;
    logic [39:0]         addr;
    logic [7:0]          len;
    logic [2:0]          size;
    logic [1:0]          burst;
    logic [2:0]          prot;
  } address_t;

  typedef struct packed {
    logic [255:0]        data;
    logic [31:0]         strb;
    logic                last;
  } write_beat_t;

  // test controls
  int           ready_percent;
  int           read_latency_min;
  int           read_latency_max;
  int           write_latency_min;
  int           write_latency_max;
  bit           hold_reads;
  bit           data_gaps;
  int           read_error_every;
  int           write_error_every;
  bit           interleave;
  bit           first_beats_first;
  int           gather_reads;
  int           gather_timeout;
  bit           hold_aw;
  bit           hold_ar;
  bit           errors_on_both_beats;
  bit           b_with_read_error;

  // results
  int           reads_outstanding;
  int           reads_outstanding_max;
  int           errors_together;

  burst_t       reads [$];
  burst_t       writes [$];
  burst_t       responses [$];
  logic [255:0] write_data [$];
  int           write_beats_seen;
  bit           read_active;
  burst_t       read_current;
  bit           read_second;
  bit           response_active;
  burst_t       response_current;
  int           read_count;
  int           write_count;
  burst_t       started [$];
  bit           beat_driven;
  burst_t       beat_burst;
  bit           beat_second;

  longint       now;
  longint       reset_edges;
  longint       cycles_up;
  address_t     last_aw;
  address_t     last_ar;
  write_beat_t  last_w;
  bit           have_aw;
  bit           have_ar;
  bit           have_w;
  bit           aw_stalled;
  bit           ar_stalled;
  bit           w_stalled;
  address_t     stalled_aw;
  address_t     stalled_ar;
  write_beat_t  stalled_w;

  initial begin
    ready_percent = 100;
    read_latency_min = 4;
    read_latency_max = 12;
    write_latency_min = 2;
    write_latency_max = 8;
    hold_reads = 0;
    data_gaps = 0;
    read_error_every = 0;
    write_error_every = 0;
    interleave = 0;
    first_beats_first = 0;
    gather_reads = 0;
    gather_timeout = 200;
    hold_aw = 0;
    hold_ar = 0;
    errors_on_both_beats = 0;
    b_with_read_error = 0;
    reads_outstanding_max = 0;
    errors_together = 0;
    now = 0;
    reset_edges = 0;
    awready = 1'b0;
    wready = 1'b0;
    arready = 1'b0;
    bvalid = 1'b0;
    bid = '0;
    bresp = '0;
    rvalid = 1'b0;
    rid = '0;
    rdata = '0;
    rresp = '0;
    rlast = 1'b0;
    clear_state();
  end

  function automatic void clear_state();
    reads.delete();
    writes.delete();
    responses.delete();
    write_data.delete();
    write_beats_seen = 0;
    read_active = 0;
    read_second = 0;
    response_active = 0;
    read_count = 0;
    write_count = 0;
    started.delete();
    beat_driven = 0;
    beat_second = 0;
    reads_outstanding = 0;
    cycles_up = 0;
    have_aw = 0;
    have_ar = 0;
    have_w = 0;
    aw_stalled = 0;
    ar_stalled = 0;
    w_stalled = 0;
  endfunction

  function automatic bit quiet();
    return reads.size() == 0 && writes.size() == 0 && responses.size() == 0 && write_data.size() == 0 && !read_active && !response_active && started.size() == 0 && !beat_driven;
  endfunction

  function automatic longint latency(int low, int high);
    if (high <= low) begin
      return longint'(low);
    end
    return longint'($urandom_range(high, low));
  endfunction

  function automatic line_key_t line_of(logic [39:0] addr, logic [2:0] prot);
    line_key_t line;
    line.ns = prot[1];
    line.addr = addr[39:6];
    return line;
  endfunction

  function automatic bit reading(line_key_t line);
    foreach (reads[i]) begin
      if (reads[i].line == line) begin
        return 1;
      end
    end
    foreach (started[i]) begin
      if (started[i].line == line) begin
        return 1;
      end
    end
    return (read_active && read_current.line == line) || (beat_driven && beat_burst.line == line);
  endfunction

  function automatic string address_problem(address_t a);
    if (a.len != AXI_LEN || a.size != AXI_SIZE || a.burst != AXI_BURST_INCR) begin
      return $sformatf("len %0d size %0d burst %0d", a.len, a.size, a.burst);
    end
    if (a.addr[5:0] != 6'd0) begin
      return $sformatf("address %h not line aligned", a.addr);
    end
    if (a.prot[0] != 1'b0 || a.prot[2] != 1'b0) begin
      return $sformatf("prot %b", a.prot);
    end
    return "";
  endfunction

  function automatic void take_read(address_t a);
    burst_t burst;
    string problem;
    line_key_t line;
    int waiting;
    int fetched;
    line = line_of(a.addr, a.prot);
    problem = address_problem(a);
    if (problem != "") begin
      fail($sformatf("AXI read %s: %s", line_name(line), problem));
    end
    if (writes_in_flight.exists(line) && writes_in_flight[line] > 0) begin
      fail($sformatf("AXI read of %s while a write to it is in flight", line_name(line)));
    end
    if (reading(line)) begin
      fail($sformatf("second AXI read of %s while one is in flight", line_name(line)));
    end
    if (a.id != '0) begin
      fail($sformatf("AXI read %s with ARID %0d, expected 0", line_name(line), a.id));
    end
    waiting = reads_waiting.exists(line) ? reads_waiting[line] : 0;
    fetched = reads_fetched.exists(line) ? reads_fetched[line] : 0;
    if (fetched >= waiting) begin
      fail($sformatf("AXI read of %s that no outstanding read needs", line_name(line)));
    end
    reads_fetched[line] = fetched + 1;
    axi_reads_seen++;
    read_count++;
    burst.id = int'(a.id);
    burst.line = line;
    burst.due = now + latency(read_latency_min, read_latency_max);
    burst.error = read_error_every > 0 && read_count % read_error_every == 0;
    reads.push_back(burst);
    reads_outstanding++;
    if (reads_outstanding > reads_outstanding_max) begin
      reads_outstanding_max = reads_outstanding;
    end
  endfunction

  // bursts of one ID return in order, and bursts of different IDs may interleave beat by beat
  function automatic bit oldest_of_id(int index);
    foreach (started[i]) begin
      if (started[i].id == reads[index].id) begin
        return 0;
      end
    end
    if (beat_driven && beat_burst.id == reads[index].id) begin
      return 0;
    end
    for (int i = 0; i < index; i++) begin
      if (reads[i].id == reads[index].id) begin
        return 0;
      end
    end
    return 1;
  endfunction

  function automatic int pick_read();
    int count;
    int choice;
    count = 0;
    foreach (reads[i]) begin
      if (reads[i].due <= now && oldest_of_id(i)) begin
        count++;
      end
    end
    if (count == 0) begin
      return -1;
    end
    choice = int'($urandom_range(count - 1, 0));
    foreach (reads[i]) begin
      if (reads[i].due <= now && oldest_of_id(i)) begin
        if (choice == 0) begin
          return i;
        end
        choice--;
      end
    end
    return -1;
  endfunction

  function automatic void pick_beat();
    int fresh [$];
    int choice;
    longint first_due;
    beat_driven = 0;
    if (hold_reads) begin
      return;
    end
    foreach (reads[i]) begin
      if (reads[i].due <= now && oldest_of_id(i)) begin
        fresh.push_back(i);
        first_due = fresh.size() == 1 || reads[i].due < first_due ? reads[i].due : first_due;
      end
    end

    // hold back the first beats until several bursts can start together
    if (gather_reads > 0 && started.size() == 0 && fresh.size() > 0 && fresh.size() < gather_reads && now - first_due < gather_timeout) begin
      return;
    end
    if (fresh.size() > 0 && (first_beats_first || started.size() == 0 || $urandom_range(1, 0) == 0)) begin
      choice = fresh[$urandom_range(fresh.size() - 1, 0)];
      beat_burst = reads[choice];
      reads.delete(choice);
      beat_second = 0;
      beat_driven = 1;
      if (beat_burst.error) begin
        axi_errors_sent += errors_on_both_beats ? 2 : 1;
      end
    end else if (started.size() > 0) begin
      choice = $urandom_range(started.size() - 1, 0);
      beat_burst = started[choice];
      started.delete(choice);
      beat_second = 1;
      beat_driven = 1;
    end
  endfunction

  function automatic void take_write(address_t a);
    burst_t burst;
    string problem;
    line_key_t line;
    line = line_of(a.addr, a.prot);
    problem = address_problem(a);
    if (problem != "") begin
      fail($sformatf("AXI write %s: %s", line_name(line), problem));
    end
    if (writes_in_flight.exists(line) && writes_in_flight[line] > 0) begin
      fail($sformatf("second AXI write to %s while one is in flight", line_name(line)));
    end
    if (reading(line)) begin
      fail($sformatf("AXI write to %s while a read of it is in flight", line_name(line)));
    end
    writes_in_flight[line] = 1;
    if (a.id >= TRACKER_ENTRIES) begin
      fail($sformatf("AXI write %s with AWID %0d beyond the tracker", line_name(line), a.id));
    end
    entry_begin(a.id, line, "AXI write");
    axi_writes_seen++;
    write_count++;
    burst.id = int'(a.id);
    burst.line = line;
    burst.due = 0;
    burst.error = write_error_every > 0 && write_count % write_error_every == 0;
    writes.push_back(burst);
  endfunction

  function automatic void take_beat(write_beat_t beat);
    if (beat.strb != '1) begin
      fail($sformatf("AXI write strobe %h", beat.strb));
    end
    if (beat.last != write_beats_seen[0]) begin
      fail($sformatf("AXI WLAST %b on beat %0d of a burst", beat.last, write_beats_seen % 2));
    end
    write_beats_seen++;
    write_data.push_back(beat.data);
  endfunction

  // a burst is written once its address and both beats are in
  function automatic void complete_writes();
    burst_t burst;
    logic [255:0] low;
    logic [255:0] high;
    string problem;
    while (writes.size() > 0 && write_data.size() >= 2) begin
      burst = writes.pop_front();
      low = write_data.pop_front();
      high = write_data.pop_front();
      problem = golden.memory_written(burst.line, {high, low});
      if (problem != "") begin
        fail($sformatf("AXI write ID %0d %s: %s", burst.id, line_name(burst.line), problem));
      end
      burst.due = now + latency(write_latency_min, write_latency_max);
      responses.push_back(burst);
    end
  endfunction

  function automatic void check_reset_outputs();
    if (awvalid || wvalid || arvalid || bready || rready) begin
      fail($sformatf("AXI valid or ready high in reset (aw %b w %b ar %b bready %b rready %b)", awvalid, wvalid, arvalid, bready, rready));
    end
  endfunction

  function automatic void check_channels(address_t aw, address_t ar, write_beat_t w);
    if ($isunknown({awvalid, wvalid, arvalid, bready, rready})) begin
      fail("AXI valid or ready unknown out of reset");
    end
    if (!bready) begin
      fail("BREADY low out of reset");
    end
    if (rvalid && !rready && (interleave ? beat_driven && beat_second : read_active && read_second)) begin
      fail("RREADY low within a read burst");
    end
    if (aw_stalled && (!awvalid || aw != stalled_aw)) begin
      fail("AW changed before it was accepted");
    end
    if (ar_stalled && (!arvalid || ar != stalled_ar)) begin
      fail("AR changed before it was accepted");
    end
    if (w_stalled && (!wvalid || w != stalled_w)) begin
      fail("W changed before it was accepted");
    end
    if (!awvalid && have_aw && aw != last_aw) begin
      fail("AW payload changed without a transfer");
    end
    if (!arvalid && have_ar && ar != last_ar) begin
      fail("AR payload changed without a transfer");
    end
    if (!wvalid && have_w && w != last_w) begin
      fail("W payload changed without a transfer");
    end
  endfunction

  function automatic int pick_due(ref burst_t queue [$]);
    int count;
    int choice;
    count = 0;
    foreach (queue[i]) begin
      if (queue[i].due <= now) begin
        count++;
      end
    end
    if (count == 0) begin
      return -1;
    end
    choice = int'($urandom_range(count - 1, 0));
    foreach (queue[i]) begin
      if (queue[i].due <= now) begin
        if (choice == 0) begin
          return i;
        end
        choice--;
      end
    end
    return -1;
  endfunction

  always @(posedge clk) begin
    address_t aw;
    address_t ar;
    write_beat_t w;
    line_data_t data;
    int index;
    logic next_awready;
    logic next_wready;
    logic next_arready;
    bit error_beat_next;

    now++;
    error_beat_next = 0;
    aw = {awid, awaddr, awlen, awsize, awburst, awprot};
    ar = {arid, araddr, arlen, arsize, arburst, arprot};
    w = {wdata, wstrb, wlast};

    if (!rst_n) begin
      reset_edges++;
      if (reset_edges >= 2) begin
        check_reset_outputs();
      end
      clear_state();
      awready <= 1'b0;
      wready <= 1'b0;
      arready <= 1'b0;
      bvalid <= 1'b0;
      rvalid <= 1'b0;
    end else begin
      reset_edges = 0;
      cycles_up++;
      if (cycles_up > SETTLE_CYCLES) begin
        check_channels(aw, ar, w);
      end
      if (bvalid && bready && bresp[1] && rvalid && rready && rresp[1]) begin
        errors_together++;
      end

      // requests from the slice
      aw_stalled = awvalid && !awready;
      ar_stalled = arvalid && !arready;
      w_stalled = wvalid && !wready;
      stalled_aw = aw;
      stalled_ar = ar;
      stalled_w = w;
      if (awvalid && awready) begin
        take_write(aw);
        last_aw = aw;
        have_aw = 1;
      end
      if (wvalid && wready) begin
        take_beat(w);
        last_w = w;
        have_w = 1;
      end
      if (arvalid && arready) begin
        take_read(ar);
        last_ar = ar;
        have_ar = 1;
      end
      complete_writes();

      // write responses
      if (response_active && bready) begin
        writes_in_flight.delete(response_current.line);
        entry_end(response_current.id);
        response_active = 0;
      end
      if (!response_active && !b_with_read_error) begin
        index = pick_due(responses);
        if (index >= 0) begin
          response_current = responses[index];
          responses.delete(index);
          response_active = 1;
          if (response_current.error) begin
            axi_errors_sent++;
          end
        end
      end
      bvalid <= response_active;
      if (response_active) begin
        bid <= AXI_ID_W'(response_current.id);
        bresp <= response_current.error ? SLVERR : 2'b00;
      end

      // read data, two beats a burst
      if (interleave) begin
        if (beat_driven && rvalid && rready) begin
          if (beat_second) begin
            reads_outstanding--;
          end else begin
            started.push_back(beat_burst);
          end
          beat_driven = 0;
        end
        if (!beat_driven) begin
          pick_beat();
        end
        if (beat_driven) begin
          data = golden.memory_value(beat_burst.line);
          rvalid <= 1'b1;
          rid <= AXI_ID_W'(beat_burst.id);
          rdata <= beat_second ? data[511:256] : data[255:0];
          rlast <= beat_second;
          rresp <= (beat_second || errors_on_both_beats) && beat_burst.error ? SLVERR : 2'b00;
        end else begin
          rvalid <= 1'b0;
        end
      end else begin
        if (read_active && rvalid && rready) begin
          if (read_second) begin
            read_active = 0;
            read_second = 0;
            reads_outstanding--;
          end else begin
            read_second = 1;
          end
        end
        if (!read_active && !hold_reads) begin
          index = pick_read();
          if (index >= 0) begin
            read_current = reads[index];
            reads.delete(index);
            read_active = 1;
            read_second = 0;
            if (read_current.error) begin
              axi_errors_sent += errors_on_both_beats ? 2 : 1;
            end
          end
        end
        if (read_active && ((rvalid && !rready) || !(data_gaps && $urandom_range(3, 0) == 0))) begin
          data = golden.memory_value(read_current.line);
          rvalid <= 1'b1;
          rid <= AXI_ID_W'(read_current.id);
          rdata <= read_second ? data[511:256] : data[255:0];
          rlast <= read_second;
          rresp <= (read_second || errors_on_both_beats) && read_current.error ? SLVERR : 2'b00;
          error_beat_next = read_second && read_current.error;
        end else begin
          rvalid <= 1'b0;
        end
      end

      // a held write response goes out beside the last beat of a read that carries an error, a
      // beat the slice must take at once
      if (b_with_read_error && !response_active && error_beat_next) begin
        index = pick_due(responses);
        if (index >= 0) begin
          response_current = responses[index];
          responses.delete(index);
          response_active = 1;
          if (response_current.error) begin
            axi_errors_sent++;
          end
          bvalid <= 1'b1;
          bid <= AXI_ID_W'(response_current.id);
          bresp <= response_current.error ? SLVERR : 2'b00;
        end
      end

      next_awready = $urandom_range(99, 0) < ready_percent;
      next_wready = $urandom_range(99, 0) < ready_percent;
      next_arready = $urandom_range(99, 0) < ready_percent;
      awready <= next_awready && !hold_aw;
      wready <= next_wready;
      arready <= next_arready && !hold_ar;
    end
  end

endmodule
