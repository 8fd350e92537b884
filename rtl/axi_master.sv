module axi_master
  import slc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // pins
  output logic [AXI_ID_W-1:0]   axi_awid,
  output logic [39:0]           axi_awaddr,
  output logic [7:0]            axi_awlen,
  output logic [2:0]            axi_awsize,
  output logic [1:0]            axi_awburst,
  output logic [2:0]            axi_awprot,
  output logic                  axi_awvalid,
  input  logic                  axi_awready,
  output logic [255:0]          axi_wdata,
  output logic [31:0]           axi_wstrb,
  output logic                  axi_wlast,
  output logic                  axi_wvalid,
  input  logic                  axi_wready,
  input  logic [AXI_ID_W-1:0]   axi_bid,
  input  logic [1:0]            axi_bresp,
  input  logic                  axi_bvalid,
  output logic                  axi_bready,
  output logic [AXI_ID_W-1:0]   axi_arid,
  output logic [39:0]           axi_araddr,
  output logic [7:0]            axi_arlen,
  output logic [2:0]            axi_arsize,
  output logic [1:0]            axi_arburst,
  output logic [2:0]            axi_arprot,
  output logic                  axi_arvalid,
  input  logic                  axi_arready,
  input  logic [AXI_ID_W-1:0]   axi_rid,
  input  logic [255:0]          axi_rdata,
  input  logic [1:0]            axi_rresp,
  input  logic                  axi_rlast,
  input  logic                  axi_rvalid,
  output logic                  axi_rready,

  // read requests
  input  logic                  ar_valid,
  input  line_key_t             ar_key,
  output logic                  ar_ready,

  // read data beats, registered at the pins, and a fill buffer held for each next burst
  input  logic                  r_reserve,
  output logic                  r_valid,
  output logic                  r_beat,
  output logic [255:0]          r_data,
  output logic                  r_error,

  // write requests, data in a writeback buffer
  input  logic                  aw_valid,
  input  logic [AXI_ID_W-1:0]   aw_id,
  input  line_key_t             aw_key,
  input  logic [1:0]            aw_buffer,
  output logic                  aw_ready,

  // writeback buffer read for w
  output logic [1:0]            wb_read_index,
  output logic                  wb_read_beat,
  input  logic [255:0]          wb_read_data,
  output logic                  wb_release_valid,
  output logic [1:0]            wb_release_index,

  // write responses
  output logic                  b_valid,
  output logic [AXI_ID_W-1:0]   b_id,
  output logic                  b_error,

  output logic                  responses_due,
  output logic                  ar_transfer,
  output logic                  aw_transfer,
  output logic                  busy
);

  localparam int QUEUE_INDEX_W = $clog2(WB_BUFFERS);

  // ready and valid state
  logic link_up;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_up <= 1'b0;
    end else begin
      link_up <= 1'b1;
    end
  end

  assign axi_bready = link_up;

  // fixed burst fields
  assign axi_arlen = AXI_LEN;
  assign axi_arsize = AXI_SIZE;
  assign axi_arburst = AXI_BURST_INCR;
  assign axi_awlen = AXI_LEN;
  assign axi_awsize = AXI_SIZE;
  assign axi_awburst = AXI_BURST_INCR;
  assign axi_wstrb = '1;

  // read address, pin register and one held request
  // ar_ready comes from the held request rather than from axi_arready, so the pin never reaches the tracker
  logic                ar_held;
  line_key_t           ar_held_key;
  logic                ar_slot_free;
  logic                ar_load;
  line_key_t           ar_next_key;

  assign axi_arid = '0;
  assign ar_ready = !ar_held;
  assign ar_slot_free = !axi_arvalid || axi_arready;
  assign ar_load = ar_slot_free && (ar_held || ar_valid);
  assign ar_next_key = ar_held ? ar_held_key : ar_key;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axi_arvalid <= 1'b0;
      ar_held <= 1'b0;
    end else begin
      if (ar_slot_free) begin
        axi_arvalid <= ar_held || ar_valid;
      end
      ar_held <= !ar_slot_free && (ar_held || ar_valid);
    end
  end

  always_ff @(posedge clk) begin
    if (ar_valid && !ar_held) begin
      ar_held_key <= ar_key;
    end
    if (ar_load) begin
      axi_araddr <= {ar_next_key.addr, 6'b0};
      axi_arprot <= {1'b0, ar_next_key.ns, 1'b0};
    end
  end

  // write address, same structure
  logic                aw_held;
  logic [AXI_ID_W-1:0] aw_held_id;
  line_key_t           aw_held_key;
  logic                aw_slot_free;
  logic                aw_load;
  logic [AXI_ID_W-1:0] aw_next_id;
  line_key_t           aw_next_key;

  assign aw_ready = !aw_held;
  assign aw_slot_free = !axi_awvalid || axi_awready;
  assign aw_load = aw_slot_free && (aw_held || aw_valid);
  assign aw_next_id = aw_held ? aw_held_id : aw_id;
  assign aw_next_key = aw_held ? aw_held_key : aw_key;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axi_awvalid <= 1'b0;
      aw_held <= 1'b0;
    end else begin
      if (aw_slot_free) begin
        axi_awvalid <= aw_held || aw_valid;
      end
      aw_held <= !aw_slot_free && (aw_held || aw_valid);
    end
  end

  always_ff @(posedge clk) begin
    if (aw_valid && !aw_held) begin
      aw_held_id <= aw_id;
      aw_held_key <= aw_key;
    end
    if (aw_load) begin
      axi_awid <= aw_next_id;
      axi_awaddr <= {aw_next_key.addr, 6'b0};
      axi_awprot <= {1'b0, aw_next_key.ns, 1'b0};
    end
  end

  // writeback buffers in aw order
  logic [WB_BUFFERS-1:0][1:0]  write_queue;
  logic [QUEUE_INDEX_W-1:0]    write_head;
  logic [QUEUE_INDEX_W-1:0]    write_tail;
  logic [QUEUE_INDEX_W:0]      write_count;
  logic [QUEUE_INDEX_W:0]      write_count_kept;
  logic [QUEUE_INDEX_W:0]      write_count_popped;
  logic                        write_waiting;
  logic                        write_push;
  logic                        write_pop;
  logic                        write_beat;
  logic                        w_load;
  logic [QUEUE_INDEX_W-1:0]    write_head_next;
  logic [1:0]                  write_head_buffer;

  assign write_push = aw_valid && aw_ready;
  assign write_pop = w_load && write_beat;
  assign write_count_kept = write_count + (QUEUE_INDEX_W + 1)'(write_push);
  assign write_count_popped = write_count_kept - 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_head <= '0;
      write_tail <= '0;
      write_count <= '0;
      write_waiting <= 1'b0;
    end else begin
      write_head <= write_head + QUEUE_INDEX_W'(write_pop);
      write_tail <= write_tail + QUEUE_INDEX_W'(write_push);
      write_count <= write_pop ? write_count_popped : write_count_kept;
      write_waiting <= write_pop ? write_count_popped != '0 : write_count_kept != '0;
    end
  end

  always_ff @(posedge clk) begin
    if (write_push) begin
      write_queue[write_tail] <= aw_buffer;
    end
  end

  // the head's buffer is kept in a register of its own, so that the read select of the
  // writeback buffers starts at a flip-flop. A push into the slot that becomes the head is
  // taken from aw_buffer.
  logic [1:0] head_buffer_kept;
  logic [1:0] head_buffer_popped;

  assign write_head_next = write_head + 1'b1;
  assign head_buffer_kept = (write_push && write_tail == write_head) ? aw_buffer : write_queue[write_head];
  assign head_buffer_popped = (write_push && write_tail == write_head_next) ? aw_buffer : write_queue[write_head_next];

  always_ff @(posedge clk) begin
    write_head_buffer <= write_pop ? head_buffer_popped : head_buffer_kept;
  end

  // write data stage
  // Beat 0 of every burst waits in beat_data[0] and beat 1 in beat_data[1], and axi_wlast
  // selects the one on the pins. A beat is loaded from the head buffer only into the register
  // that is off the pins, on registered state alone, so axi_wready reaches no more than the
  // selects and the flags below. The pins move to the other register when it holds a beat and
  // the shown one is accepted or was accepted earlier, so an accepted beat stays on the pins
  // while axi_wvalid is low.
  localparam int SELECT_COPIES = 8;
  localparam int SELECT_BITS = 256 / SELECT_COPIES;

  logic [1:0][255:0]          beat_data;
  logic [1:0]                 beat_full;
  logic [1:0]                 beat_loaded;
  logic [SELECT_COPIES-1:0]   wdata_select;
  logic                       w_taken;
  logic                       w_advance;

  assign wb_read_index = write_head_buffer;
  assign wb_read_beat = write_beat;
  assign w_load = write_waiting && !beat_full[write_beat];
  assign beat_loaded = {w_load && write_beat, w_load && !write_beat};
  assign w_taken = axi_wvalid && axi_wready;
  assign w_advance = (w_taken || !axi_wvalid) && (beat_full[!axi_wlast] || beat_loaded[!axi_wlast]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_beat <= 1'b0;
      beat_full <= '0;
      axi_wvalid <= 1'b0;
      wb_release_valid <= 1'b0;
    end else begin
      if (w_load) begin
        write_beat <= !write_beat;
      end
      for (int beat = 0; beat < 2; beat++) begin
        if (beat_loaded[beat]) begin
          beat_full[beat] <= 1'b1;
        end else if (w_taken && axi_wlast == 1'(beat)) begin
          beat_full[beat] <= 1'b0;
        end
      end
      axi_wvalid <= w_advance || (axi_wvalid && !axi_wready);
      wb_release_valid <= w_taken && axi_wlast;
    end
  end

  // The selects start on beat 1, so that the first beat after reset is also loaded off the pins.
  // The copies, 32 pins each, are written as toggles, because synthesis merges copies that share
  // a next state and would put axi_wready on the enable of a clock gate.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axi_wlast <= 1'b1;
      wdata_select <= '1;
    end else begin
      axi_wlast <= axi_wlast ^ w_advance;
      wdata_select <= wdata_select ^ {SELECT_COPIES{w_advance}};
    end
  end

  always_ff @(posedge clk) begin
    for (int beat = 0; beat < 2; beat++) begin
      if (beat_loaded[beat]) begin
        beat_data[beat] <= wb_read_data;
      end
    end
    if (beat_loaded[1]) begin
      wb_release_index <= write_head_buffer;
    end
  end

  for (genvar part = 0; part < SELECT_COPIES; part++) begin : g_wdata
    assign axi_wdata[part * SELECT_BITS +: SELECT_BITS] = wdata_select[part]
      ? beat_data[1][part * SELECT_BITS +: SELECT_BITS]
      : beat_data[0][part * SELECT_BITS +: SELECT_BITS];
  end

  // read data, taken a burst at a time against the held fill buffers
  logic       r_take;
  logic       r_inside;
  logic       r_inside_next;
  logic [1:0] r_lines;
  logic [1:0] r_lines_next;

  assign r_take = axi_rvalid && axi_rready;
  assign r_inside_next = r_take ? !axi_rlast : r_inside;
  assign r_lines_next = r_lines + 2'(r_reserve) - 2'(r_take && !r_inside);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r_valid <= 1'b0;
      r_inside <= 1'b0;
      r_lines <= '0;
      axi_rready <= 1'b0;
    end else begin
      r_valid <= r_take;
      r_inside <= r_inside_next;
      r_lines <= r_lines_next;
      axi_rready <= r_inside_next || r_lines_next != '0;
    end
  end

  always_ff @(posedge clk) begin
    if (r_take) begin
      r_beat <= axi_rlast;
      r_error <= axi_rresp[1];
    end
  end

  // The data register loads in every cycle, because its users read it only
  // with r_valid. An enable from axi_rvalid would fan out to all 256 bits.
  always_ff @(posedge clk) begin
    r_data <= axi_rdata;
  end

  // write response
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_valid <= 1'b0;
    end else begin
      b_valid <= axi_bvalid && axi_bready;
    end
  end

  always_ff @(posedge clk) begin
    if (axi_bvalid && axi_bready) begin
      b_id <= axi_bid;
      b_error <= axi_bresp[1];
    end
  end

  // address transfers on the pins, for the event counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ar_transfer <= 1'b0;
      aw_transfer <= 1'b0;
    end else begin
      ar_transfer <= axi_arvalid && axi_arready;
      aw_transfer <= axi_awvalid && axi_awready;
    end
  end

  // busy
  assign busy = axi_arvalid
    || ar_transfer
    || aw_transfer
    || ar_held
    || axi_awvalid
    || aw_held
    || write_waiting
    || axi_wvalid
    || wb_release_valid
    || r_valid
    || r_inside
    || r_lines != '0
    || b_valid;

  // bursts and writes that memory still owes a response
  // The count holds the unit's gate open for R and B beats, whose pins arrive too late for the gate.
  // The handshakes are registered before they are counted, because the pins also arrive too late
  // for the adders. In the cycle after an address is taken the gate is open on the valid that the
  // unit held, and responses_due takes over a cycle later. While a registered last beat waits to be
  // counted, the count is one too high, so the gate stays open a cycle longer.
  localparam int OPEN_W = $clog2(TRACKER_ENTRIES + 1);

  logic              ar_taken;
  logic              r_last_taken;
  logic              aw_taken;
  logic              b_taken;
  logic [OPEN_W-1:0] reads_open;
  logic [OPEN_W-1:0] reads_open_next;
  logic [OPEN_W-1:0] writes_open;
  logic [OPEN_W-1:0] writes_open_next;

  assign reads_open_next = reads_open + OPEN_W'(ar_taken) - OPEN_W'(r_last_taken);
  assign writes_open_next = writes_open + OPEN_W'(aw_taken) - OPEN_W'(b_taken);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ar_taken <= 1'b0;
      r_last_taken <= 1'b0;
      aw_taken <= 1'b0;
      b_taken <= 1'b0;
      reads_open <= '0;
      writes_open <= '0;
      responses_due <= 1'b0;
    end else begin
      ar_taken <= axi_arvalid && axi_arready;
      r_last_taken <= axi_rvalid && axi_rready && axi_rlast;
      aw_taken <= axi_awvalid && axi_awready;
      b_taken <= axi_bvalid && axi_bready;
      reads_open <= reads_open_next;
      writes_open <= writes_open_next;
      responses_due <= reads_open_next != '0 || writes_open_next != '0;
    end
  end

endmodule
