module chi_link
  import slc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [CLUSTERS-1:0][6:0] cluster_id,

  // pins
  input  logic                  chi_rxreq_flitpend,
  input  logic                  chi_rxreq_flitv,
  input  logic [REQ_FLIT_W-1:0] chi_rxreq_flit,
  output logic                  chi_rxreq_lcrdv,
  input  logic                  chi_rxrsp_flitpend,
  input  logic                  chi_rxrsp_flitv,
  input  logic [RSP_FLIT_W-1:0] chi_rxrsp_flit,
  output logic                  chi_rxrsp_lcrdv,
  input  logic                  chi_rxdat_flitpend,
  input  logic                  chi_rxdat_flitv,
  input  logic [DAT_FLIT_W-1:0] chi_rxdat_flit,
  output logic                  chi_rxdat_lcrdv,
  output logic                  chi_txrsp_flitpend,
  output logic                  chi_txrsp_flitv,
  output logic [RSP_FLIT_W-1:0] chi_txrsp_flit,
  input  logic                  chi_txrsp_lcrdv,
  output logic                  chi_txsnp_flitpend,
  output logic                  chi_txsnp_flitv,
  output logic [SNP_FLIT_W-1:0] chi_txsnp_flit,
  input  logic                  chi_txsnp_lcrdv,
  output logic                  chi_txdat_flitpend,
  output logic                  chi_txdat_flitv,
  output logic [DAT_FLIT_W-1:0] chi_txdat_flit,
  input  logic                  chi_txdat_lcrdv,

  // request queue head, with its opcode decoded
  output logic                  req_valid,
  output chi_req_t              req_head,
  output logic                  req_known,
  output logic                  req_read,
  input  logic                  req_pop,

  // inbound responses, taken every cycle
  output logic                  rsp_valid,
  output chi_rsp_t              rsp,

  // inbound data beats, staged until popped, with the sender's cluster
  output logic                  dat_valid,
  output chi_dat_t              dat,
  output logic [1:0]            dat_cluster,
  input  logic                  dat_pop,

  // outbound responses and snoops
  input  logic                  txrsp_valid,
  input  chi_rsp_t              txrsp,
  output logic                  txrsp_ready,
  input  logic                  txsnp_valid,
  input  chi_snp_t              txsnp,
  output logic                  txsnp_ready,

  // outbound data into the txdat output register; the sender holds a credit
  input  logic                  txdat_valid,
  input  chi_dat_t              txdat,
  output logic [3:0]            txdat_credits,

  output logic                  busy
);

  localparam int DATA_INDEX_W = $clog2(RXDAT_CREDITS);

  chi_req_t rxreq_flit;
  chi_rsp_t rxrsp_flit;
  chi_dat_t rxdat_flit;

  assign rxreq_flit = chi_rxreq_flit;
  assign rxrsp_flit = chi_rxrsp_flit;
  assign rxdat_flit = chi_rxdat_flit;

  // link state
  logic       link_up;
  logic [2:0] rx_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_up <= 1'b0;
      rx_pending <= '0;
    end else begin
      link_up <= 1'b1;
      rx_pending <= {chi_rxreq_flitpend, chi_rxrsp_flitpend, chi_rxdat_flitpend};
    end
  end

  assign chi_txrsp_flitpend = link_up;
  assign chi_txsnp_flitpend = link_up;
  assign chi_txdat_flitpend = link_up;

  // request queue, a head register with a ring behind it
  // req_pop arrives late from the issue decision, so only the head and the ring's
  // pointers see it, each as a last select. The ring is written from the pins whether
  // or not it keeps the flit, into a slot that the credits keep free, and a flit that
  // finds the ring empty and the head free goes straight to the head, so it reaches the
  // head in one cycle.
  localparam int RING_DEPTH = REQ_QUEUE_DEPTH - 1;
  localparam int RING_INDEX_W = $clog2(RING_DEPTH);

  chi_req_t                  request_queue_head;
  chi_req_t [RING_DEPTH-1:0] request_queue_ring;
  logic                      request_head_valid;
  logic [RING_INDEX_W-1:0]   ring_read;
  logic [RING_INDEX_W-1:0]   ring_write;
  logic [RING_INDEX_W:0]     ring_count;
  logic [RING_INDEX_W:0]     ring_count_held;
  logic [RING_INDEX_W:0]     ring_count_freed;
  logic                      ring_empty;
  logic                      head_free;
  logic                      head_from_ring;
  logic                      head_from_pins;
  logic                      ring_push;
  logic                      request_push;
  logic                      request_recycle;

  function automatic logic [RING_INDEX_W-1:0] ring_next(input logic [RING_INDEX_W-1:0] index);
    ring_next = index == RING_INDEX_W'(RING_DEPTH - 1) ? '0 : index + 1'b1;
  endfunction

  assign request_push = chi_rxreq_flitv && rxreq_flit.opcode != REQ_LCRD_RETURN;
  assign ring_empty = ring_count == '0;
  assign head_free = !request_head_valid || req_pop;
  assign head_from_ring = head_free && !ring_empty;
  assign head_from_pins = head_free && ring_empty && request_push;
  assign ring_push = request_push && !head_from_pins;
  assign ring_count_held = ring_count + (RING_INDEX_W + 1)'(request_push);
  assign ring_count_freed = ring_empty ? '0 : ring_count_held - 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_head_valid <= 1'b0;
      ring_read <= '0;
      ring_write <= '0;
      ring_count <= '0;
      request_recycle <= 1'b0;
    end else begin
      request_head_valid <= !head_free || !ring_empty || request_push;
      if (head_from_ring) begin
        ring_read <= ring_next(ring_read);
      end
      if (ring_push) begin
        ring_write <= ring_next(ring_write);
      end
      ring_count <= head_free ? ring_count_freed : ring_count_held;
      request_recycle <= chi_rxreq_flitv && !request_push;
    end
  end

  // the issue decision reads the head's opcode early in its cycle, so the opcode is decoded as
  // the head is loaded
  chi_req_t head_next;

  assign head_next = ring_empty ? rxreq_flit : request_queue_ring[ring_read];

  always_ff @(posedge clk) begin
    if (chi_rxreq_flitv) begin
      request_queue_ring[ring_write] <= rxreq_flit;
    end
    if (head_free) begin
      request_queue_head <= head_next;
      req_read <= head_next.opcode == REQ_READ_SHARED || head_next.opcode == REQ_READ_UNIQUE;
      case (head_next.opcode)
        REQ_READ_SHARED,
        REQ_READ_UNIQUE,
        REQ_CLEAN_UNIQUE,
        REQ_EVICT,
        REQ_WRITE_EVICT_FULL,
        REQ_WRITE_BACK_FULL: req_known <= 1'b1;
        default: req_known <= 1'b0;
      endcase
    end
  end

  assign req_valid = request_head_valid;
  assign req_head = request_queue_head;

  // response stages
  // A response takes two registers on its way to the tracker, one at the pins and one
  // for the wire to the entries. Nothing stalls them, so the credit returns from the first.
  logic     rsp_passed;
  logic     rsp_pin_valid;
  chi_rsp_t rsp_pin;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_pin_valid <= 1'b0;
      rsp_valid <= 1'b0;
      rsp_passed <= 1'b0;
    end else begin
      rsp_pin_valid <= chi_rxrsp_flitv && rxrsp_flit.opcode != RSP_LCRD_RETURN;
      rsp_valid <= rsp_pin_valid;
      rsp_passed <= chi_rxrsp_flitv;
    end
  end

  always_ff @(posedge clk) begin
    if (chi_rxrsp_flitv) begin
      rsp_pin <= rxrsp_flit;
    end
    if (rsp_pin_valid) begin
      rsp <= rsp_pin;
    end
  end

  // data staging fifo
  chi_dat_t [RXDAT_CREDITS-1:0] data_fifo;
  logic [DATA_INDEX_W-1:0]      data_write_index;
  logic [DATA_INDEX_W-1:0]      data_read_index;
  logic [DATA_INDEX_W:0]        data_count;
  logic [DATA_INDEX_W:0]        data_count_next;
  logic                         data_push;
  logic                         data_recycle;

  assign data_push = chi_rxdat_flitv && rxdat_flit.opcode != DAT_LCRD_RETURN;
  assign data_count_next = data_count + (DATA_INDEX_W + 1)'(data_push) - (DATA_INDEX_W + 1)'(dat_pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_write_index <= '0;
      data_read_index <= '0;
      data_count <= '0;
      dat_valid <= 1'b0;
      data_recycle <= 1'b0;
    end else begin
      data_write_index <= data_write_index + DATA_INDEX_W'(data_push);
      data_read_index <= data_read_index + DATA_INDEX_W'(dat_pop);
      data_count <= data_count_next;
      dat_valid <= data_count_next != '0;
      data_recycle <= chi_rxdat_flitv && !data_push;
    end
  end

  always_ff @(posedge clk) begin
    if (chi_rxdat_flitv) begin
      data_fifo[data_write_index] <= rxdat_flit;
    end
  end

  // head header, loaded a cycle ahead
  // The tracker decodes the head's header in the cycle it pops it, so the header comes
  // from a register rather than through the fifo's read multiplexer. Data still does.
  localparam int DATA_HEADER_W = DAT_FLIT_W - 256;

  logic [DATA_INDEX_W-1:0]  data_read_next;
  logic [DATA_HEADER_W-1:0] data_header_next;
  logic [DATA_HEADER_W-1:0] data_header;

  assign data_read_next = data_read_index + DATA_INDEX_W'(dat_pop);
  assign data_header_next = data_count == (DATA_INDEX_W + 1)'(dat_pop)
                          ? rxdat_flit[DATA_HEADER_W-1:0]
                          : data_fifo[data_read_next][DATA_HEADER_W-1:0];

  // cluster of the head's sender, lowest match wins, none is cluster 0
  chi_dat_t   header_next;
  logic [1:0] cluster_next;

  assign header_next = {256'b0, data_header_next};

  always_comb begin
    cluster_next = 2'd0;
    for (int i = CLUSTERS - 1; i >= 0; i--) begin
      if (cluster_id[i] == header_next.srcid) begin
        cluster_next = 2'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    data_header <= data_header_next;
    dat_cluster <= cluster_next;
  end

  // head data, read through a one-hot select
  // The select is kept in four copies, each driving a quarter of the beat, so that the read
  // index does not fan out to every bit of the fifo through one buffer tree.
  localparam int DATA_COPIES = 4;
  localparam int DATA_SLICE = 256 / DATA_COPIES;

  logic [DATA_COPIES-1:0][RXDAT_CREDITS-1:0] data_read_select;
  logic [255:0]                              data_head;

  for (genvar copy = 0; copy < DATA_COPIES; copy++) begin : data_select
    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        data_read_select[copy] <= RXDAT_CREDITS'(1);
      end else if (dat_pop) begin
        data_read_select[copy] <= {data_read_select[copy][RXDAT_CREDITS-2:0], data_read_select[copy][RXDAT_CREDITS-1]};
      end
    end
  end

  always_comb begin
    data_head = '0;
    for (int copy = 0; copy < DATA_COPIES; copy++) begin
      for (int k = 0; k < RXDAT_CREDITS; k++) begin
        if (data_read_select[copy][k]) begin
          data_head[copy * DATA_SLICE +: DATA_SLICE] = data_head[copy * DATA_SLICE +: DATA_SLICE] |
                                                       data_fifo[k].data[copy * DATA_SLICE +: DATA_SLICE];
        end
      end
    end
  end

  assign dat = {data_head, data_header};

  // inbound credit grants, one per cycle
  logic [3:0] rxreq_owed;
  logic [2:0] rxrsp_owed;
  logic [2:0] rxdat_owed;
  logic       rxreq_grant;
  logic       rxrsp_grant;
  logic       rxdat_grant;

  assign rxreq_grant = rxreq_owed != '0;
  assign rxrsp_grant = rxrsp_owed != '0;
  assign rxdat_grant = rxdat_owed != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rxreq_owed <= 4'(REQ_QUEUE_DEPTH);
      rxrsp_owed <= 3'(RXRSP_CREDITS);
      rxdat_owed <= 3'(RXDAT_CREDITS);
      chi_rxreq_lcrdv <= 1'b0;
      chi_rxrsp_lcrdv <= 1'b0;
      chi_rxdat_lcrdv <= 1'b0;
    end else begin
      rxreq_owed <= rxreq_owed - 4'(rxreq_grant) + 4'(req_pop) + 4'(request_recycle);
      rxrsp_owed <= rxrsp_owed - 3'(rxrsp_grant) + 3'(rsp_passed);
      rxdat_owed <= rxdat_owed - 3'(rxdat_grant) + 3'(dat_pop) + 3'(data_recycle);
      chi_rxreq_lcrdv <= rxreq_grant;
      chi_rxrsp_lcrdv <= rxrsp_grant;
      chi_rxdat_lcrdv <= rxdat_grant;
    end
  end

  // outbound credits
  logic [3:0] txrsp_credits;
  logic [3:0] txrsp_credits_next;
  logic [3:0] txsnp_credits;
  logic [3:0] txsnp_credits_next;
  logic [3:0] txdat_credits_next;
  logic       txrsp_credit_in;
  logic       txsnp_credit_in;
  logic       txdat_credit_in;
  logic       txrsp_send;
  logic       txsnp_send;

  assign txrsp_send = txrsp_valid && txrsp_ready;
  assign txsnp_send = txsnp_valid && txsnp_ready;
  assign txrsp_credits_next = txrsp_credits + 4'(txrsp_credit_in) - 4'(txrsp_send);
  assign txsnp_credits_next = txsnp_credits + 4'(txsnp_credit_in) - 4'(txsnp_send);
  assign txdat_credits_next = txdat_credits + 4'(txdat_credit_in) - 4'(txdat_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      txrsp_credit_in <= 1'b0;
      txsnp_credit_in <= 1'b0;
      txdat_credit_in <= 1'b0;
      txrsp_credits <= '0;
      txsnp_credits <= '0;
      txdat_credits <= '0;
      txrsp_ready <= 1'b0;
      txsnp_ready <= 1'b0;
    end else begin
      txrsp_credit_in <= chi_txrsp_lcrdv;
      txsnp_credit_in <= chi_txsnp_lcrdv;
      txdat_credit_in <= chi_txdat_lcrdv;
      txrsp_credits <= txrsp_credits_next;
      txsnp_credits <= txsnp_credits_next;
      txdat_credits <= txdat_credits_next;
      txrsp_ready <= txrsp_credits_next != '0;
      txsnp_ready <= txsnp_credits_next != '0;
    end
  end

  // outbound flit registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chi_txrsp_flitv <= 1'b0;
      chi_txsnp_flitv <= 1'b0;
      chi_txdat_flitv <= 1'b0;
    end else begin
      chi_txrsp_flitv <= txrsp_send;
      chi_txsnp_flitv <= txsnp_send;
      chi_txdat_flitv <= txdat_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (txrsp_send) begin
      chi_txrsp_flit <= txrsp;
    end
    if (txsnp_send) begin
      chi_txsnp_flit <= txsnp;
    end
    if (txdat_valid) begin
      chi_txdat_flit <= txdat;
    end
  end

  // busy
  assign busy = req_valid
    || dat_valid
    || rsp_pin_valid
    || rsp_valid
    || rsp_passed
    || request_recycle
    || data_recycle
    || rx_pending != '0
    || rxreq_grant
    || rxrsp_grant
    || rxdat_grant
    || chi_rxreq_lcrdv
    || chi_rxrsp_lcrdv
    || chi_rxdat_lcrdv
    || txrsp_credit_in
    || txsnp_credit_in
    || txdat_credit_in
    || chi_txrsp_flitv
    || chi_txsnp_flitv
    || chi_txdat_flitv;

endmodule
