package slc_tb_pkg;

  import slc_pkg::*;
  import slc_ref_pkg::*;

  localparam int ERROR_LIMIT = 20;

  coherence_model golden;
  int errors;
  int error_limit = ERROR_LIMIT;
  string test_name;

  // events seen at the pins
  int unsigned snoops_seen;
  int unsigned evictions_seen;
  int unsigned axi_reads_seen;
  int unsigned axi_writes_seen;
  int unsigned axi_errors_sent;

  // entry indexes in use
  int entry_uses [TRACKER_ENTRIES];
  line_key_t entry_line [TRACKER_ENTRIES];

  // per-line traffic in flight
  int reads_waiting [line_key_t];
  int reads_fetched [line_key_t];
  int writes_in_flight [line_key_t];
  int snoop_answers_due [line_key_t];

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL %0t ps [%s] %s", $time, test_name, message);
    if (errors >= error_limit) begin
      $display("BENCH FAIL stopping after %0d errors", errors);
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("%0t ps [%s] %s", $time, test_name, message);
  endfunction

  function automatic void bench_reset();
    for (int i = 0; i < TRACKER_ENTRIES; i++) begin
      entry_uses[i] = 0;
    end
    reads_waiting.delete();
    reads_fetched.delete();
    writes_in_flight.delete();
    snoop_answers_due.delete();
  endfunction

  function automatic void clear_events();
    snoops_seen = 0;
    evictions_seen = 0;
    axi_reads_seen = 0;
    axi_writes_seen = 0;
    axi_errors_sent = 0;
  endfunction

  // an entry index serves one line at a time
  function automatic void entry_begin(int unsigned index, line_key_t line, string purpose);
    if (index >= TRACKER_ENTRIES) begin
      fail($sformatf("%s uses entry %0d, beyond the %0d tracker entries", purpose, index, TRACKER_ENTRIES));
      return;
    end
    if (entry_uses[index] > 0 && entry_line[index] != line) begin
      fail($sformatf("%s uses entry %0d for %s while it still serves %s", purpose, index, line_name(line), line_name(entry_line[index])));
    end
    entry_uses[index]++;
    entry_line[index] = line;
  endfunction

  function automatic void entry_end(int unsigned index);
    if (index < TRACKER_ENTRIES && entry_uses[index] > 0) begin
      entry_uses[index]--;
    end
  endfunction

  function automatic int entries_in_use();
    int count;
    count = 0;
    for (int i = 0; i < TRACKER_ENTRIES; i++) begin
      count += int'(entry_uses[i] > 0);
    end
    return count;
  endfunction

  function automatic line_key_t make_line(logic ns, logic [39:0] address);
    line_key_t line;
    line.ns = ns;
    line.addr = address[39:6];
    return line;
  endfunction

endpackage
