module reg_port
  import slc_pkg::*;
(
  input  logic                        reg_clk,
  input  logic                        reg_rst_n,
  input  logic                        clk,
  input  logic                        rst_n,

  // pins on reg_clk
  input  logic                        cfg_req,
  output logic                        cfg_ack,
  input  logic                        cfg_write,
  input  logic [7:0]                  cfg_addr,
  input  logic [31:0]                 cfg_wdata,
  output logic [31:0]                 cfg_rdata,

  // register file on clk
  output logic [6:0]                  node_id,
  output logic [CLUSTERS-1:0][6:0]    cluster_id,
  output logic [PARTITIONS-1:0][7:0]  part_mask,
  input  logic [EVENT_COUNTERS-1:0]   events,
  input  logic                        error_pair,
  input  logic                        slice_busy,
  input  logic [5:0]                  entries_in_use
);

  // reg_clk half
  logic        request_q;
  logic        forward_q;
  logic        ack_q;
  logic        done_sync;
  logic        main_up_sync;
  logic [31:0] read_hold;

  // the forward falls one reg_clk cycle after the ack, and only if the clk half was still up when the ack rose,
  // so that an access acknowledged just after an rst_n assertion is still forwarded at release and replayed there
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      request_q <= 1'b0;
      forward_q <= 1'b0;
      ack_q <= 1'b0;
      cfg_ack <= 1'b0;
    end else begin
      request_q <= cfg_req;
      ack_q <= cfg_ack;
      if (forward_q) begin
        forward_q <= !(cfg_ack && ack_q && main_up_sync);
      end else begin
        forward_q <= request_q && !cfg_ack && !done_sync;
      end
      if (cfg_ack) begin
        cfg_ack <= request_q || forward_q || done_sync;
      end else begin
        cfg_ack <= forward_q && done_sync && main_up_sync;
      end
    end
  end

  always_ff @(posedge reg_clk) begin
    if (!cfg_ack && forward_q && done_sync && main_up_sync) begin
      cfg_rdata <= read_hold;
    end
  end

  // crossings
  // the forward synchronizer has no rst_n, so a request held across a clk reset is still seen
  // after a reg_clk reset done_sync restarts low; the clk half has dropped done long before the next forward,
  // since reset_sync holds the reset for two reg_clk edges and the clk half needs four clk cycles
  logic forward_sync;
  logic reg_up;
  logic done_q;
  logic main_up;

  sync_2ff u_forward_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (forward_q),
    .q     (forward_sync)
  );

  // the reg_clk half's reset as the clk half sees it. forward_q holds its power-up value until reg_clk has had
  // an edge in reset, which may come after rst_n is released, so the clk half takes no forward while it is low.
  sync_2ff u_reg_up_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (reg_rst_n),
    .q     (reg_up)
  );

  sync_2ff u_done_sync (
    .clk   (reg_clk),
    .rst_n (reg_rst_n),
    .d     (done_q),
    .q     (done_sync)
  );

  sync_2ff u_main_up_sync (
    .clk   (reg_clk),
    .rst_n (reg_rst_n),
    .d     (main_up),
    .q     (main_up_sync)
  );

  // clk half up flag
  // held low for 32 clk cycles after rst_n so that reg_clk always samples the reset, and a replay has
  // settled read_hold before the reg_clk half can capture it
  logic [4:0] settle_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settle_count <= '0;
      main_up <= 1'b0;
    end else begin
      if (!main_up) begin
        settle_count <= settle_count + 5'd1;
      end
      main_up <= main_up || settle_count == '1;
    end
  end

  // clk half access
  // done is kept through rst_n while the forward stays high. if the forward is still high when the up flag
  // settles, the access was not acknowledged before the reset and is performed again from the captured fields
  logic        access_start;
  logic        access_replay;
  logic        replay_due;
  logic        access_pending;
  logic        access_write;
  logic [7:0]  access_addr;
  logic [7:0]  access_wdata;

  assign access_start = forward_sync && reg_up && !access_pending && !done_q;
  assign access_replay = replay_due && forward_sync && reg_up && !main_up && settle_count == '1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_pending <= 1'b0;
      done_q <= done_q && forward_sync;
      replay_due <= done_q && forward_sync;
    end else begin
      access_pending <= access_start || access_replay;
      if (access_replay || !forward_sync) begin
        replay_due <= 1'b0;
      end
      if (access_pending) begin
        done_q <= 1'b1;
      end else if (!forward_sync) begin
        done_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (access_start) begin
      access_write <= cfg_write;
      access_addr <= cfg_addr;
      access_wdata <= cfg_wdata[7:0];
    end
  end

  // address decode
  logic                      write_strobe;
  logic                      node_id_hit;
  logic                      cluster_hit;
  logic                      part_hit;
  logic                      count_hit;
  logic [EVENT_COUNTERS-1:0] count_clear;

  assign write_strobe = access_pending && access_write;
  assign node_id_hit = access_addr == REG_NODE_ID;
  assign cluster_hit = access_addr[7:2] == REG_CLUSTER_ID0[7:2];
  assign part_hit = access_addr[7:4] == REG_PART_MASK0[7:4];
  assign count_hit = access_addr[7:3] == REG_COUNT0[7:3];

  always_comb begin
    for (int i = 0; i < EVENT_COUNTERS; i++) begin
      count_clear[i] = write_strobe && count_hit && access_addr[2:0] == 3'(i);
    end
  end

  // control registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      node_id <= NODE_ID_RESET;
      for (int i = 0; i < CLUSTERS; i++) begin
        cluster_id[i] <= CLUSTER_ID_RESET[i*7 +: 7];
      end
      part_mask <= {PARTITIONS{PART_MASK_RESET}};
    end else if (write_strobe) begin
      if (node_id_hit) begin
        node_id <= access_wdata[6:0];
      end
      if (cluster_hit) begin
        cluster_id[access_addr[1:0]] <= access_wdata[6:0];
      end
      if (part_hit) begin
        part_mask[access_addr[3:0]] <= access_wdata[7:0];
      end
    end
  end

  // event counters
  // each counter is two halves, and the carry into the upper half is taken from flags set one count early,
  // to keep a 32-bit carry chain out of the cycle. The error counter can step by two, when an R beat and
  // a B response both carry an error.
  logic [EVENT_COUNTERS-1:0]        events_q;
  logic                             error_pair_q;
  logic [EVENT_COUNTERS-1:0]        count_double;
  logic [EVENT_COUNTERS-1:0][15:0]  count_step;
  logic [EVENT_COUNTERS-1:0][15:0]  count_low;
  logic [EVENT_COUNTERS-1:0][15:0]  count_high;
  logic [EVENT_COUNTERS-1:0]        low_full;
  logic [EVENT_COUNTERS-1:0]        low_near;

  always_comb begin
    for (int i = 0; i < EVENT_COUNTERS; i++) begin
      count_double[i] = i == EV_AXI_ERROR && error_pair_q;
      count_step[i] = count_double[i] ? 16'd2 : 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      events_q <= '0;
      error_pair_q <= 1'b0;
      count_low <= '0;
      count_high <= '0;
      low_full <= '0;
      low_near <= '0;
    end else begin
      events_q <= events;
      error_pair_q <= error_pair;
      for (int i = 0; i < EVENT_COUNTERS; i++) begin
        if (count_clear[i]) begin
          count_low[i] <= '0;
          count_high[i] <= '0;
          low_full[i] <= 1'b0;
          low_near[i] <= 1'b0;
        end else if (events_q[i]) begin
          count_low[i] <= count_low[i] + count_step[i];
          low_full[i] <= count_low[i] == 16'hffff - count_step[i];
          low_near[i] <= count_low[i] == 16'hfffe - count_step[i];
          if (low_full[i] || (count_double[i] && low_near[i])) begin
            count_high[i] <= count_high[i] + 16'd1;
          end
        end
      end
    end
  end

  // read data
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    if (access_addr == REG_ID) begin
      read_value = SLICE_ID_VALUE;
    end else if (access_addr == REG_STATUS) begin
      read_value = {18'b0, entries_in_use, 7'b0, slice_busy};
    end else if (node_id_hit) begin
      read_value = {25'b0, node_id};
    end else if (cluster_hit) begin
      read_value = {25'b0, cluster_id[access_addr[1:0]]};
    end else if (part_hit) begin
      read_value = {24'b0, part_mask[access_addr[3:0]]};
    end else if (count_hit) begin
      read_value = {count_high[access_addr[2:0]], count_low[access_addr[2:0]]};
    end
  end

  always_ff @(posedge clk) begin
    if (access_pending) begin
      read_hold <= access_write ? '0 : read_value;
    end
  end

endmodule
