module line_buffers
  import slc_pkg::*;
(
  input  logic         clk,

  // fill buffer writes, one beat from rxdat and one from axi r
  input  logic         fill_rxdat_we,
  input  logic [1:0]   fill_rxdat_index,
  input  logic         fill_rxdat_beat,
  input  logic [255:0] fill_rxdat_data,
  input  logic         fill_axi_we,
  input  logic [1:0]   fill_axi_index,
  input  logic         fill_axi_beat,
  input  logic [255:0] fill_axi_data,

  // writeback buffer writes, one beat from rxdat and one half line from a bank
  input  logic         wb_rxdat_we,
  input  logic [1:0]   wb_rxdat_index,
  input  logic         wb_rxdat_beat,
  input  logic [255:0] wb_rxdat_data,
  input  logic         wb_bank_we,
  input  logic [1:0]   wb_bank_index,
  input  logic         wb_bank_beat,
  input  logic [255:0] wb_bank_data,

  // fill buffer reads, a whole line for the banks and a beat for txdat
  input  logic [1:0]   fill_line_index,
  output logic [511:0] fill_line_data,
  input  logic [1:0]   fill_beat_index,
  input  logic         fill_beat_sel,
  output logic [255:0] fill_beat_data,

  // writeback buffer read for axi w
  input  logic [1:0]   wb_read_index,
  input  logic         wb_read_beat,
  output logic [255:0] wb_read_data
);

  logic [FILL_BUFFERS-1:0][1:0][255:0] fill_store;
  logic [WB_BUFFERS-1:0][1:0][255:0]   wb_store;

  // write staging
  // Every write lands a cycle after it is presented, so the buffer choice and the wide
  // data both start from a register. No reader sees the delay, because a beat is read
  // no sooner than two cycles after its write is presented, and the four ports keep
  // their order because they share it. A write held over a closed clock gate lands at
  // the next enabled edge, and the gate is open while any buffer is owned.
  logic [FILL_BUFFERS-1:0][1:0] fill_rxdat_select;
  logic [FILL_BUFFERS-1:0][1:0] fill_axi_select;
  logic [WB_BUFFERS-1:0][1:0]   wb_rxdat_select;
  logic [WB_BUFFERS-1:0][1:0]   wb_bank_select;
  logic [255:0]                 fill_rxdat_staged;
  logic [255:0]                 fill_axi_staged;
  logic [255:0]                 wb_rxdat_staged;
  logic [255:0]                 wb_bank_staged;

  always_ff @(posedge clk) begin
    for (int index = 0; index < FILL_BUFFERS; index++) begin
      for (int beat = 0; beat < 2; beat++) begin
        fill_rxdat_select[index][beat] <= fill_rxdat_we && fill_rxdat_index == 2'(index) && fill_rxdat_beat == 1'(beat);
        fill_axi_select[index][beat] <= fill_axi_we && fill_axi_index == 2'(index) && fill_axi_beat == 1'(beat);
      end
    end
    for (int index = 0; index < WB_BUFFERS; index++) begin
      for (int beat = 0; beat < 2; beat++) begin
        wb_rxdat_select[index][beat] <= wb_rxdat_we && wb_rxdat_index == 2'(index) && wb_rxdat_beat == 1'(beat);
        wb_bank_select[index][beat] <= wb_bank_we && wb_bank_index == 2'(index) && wb_bank_beat == 1'(beat);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fill_rxdat_we) begin
      fill_rxdat_staged <= fill_rxdat_data;
    end
    if (fill_axi_we) begin
      fill_axi_staged <= fill_axi_data;
    end
    if (wb_rxdat_we) begin
      wb_rxdat_staged <= wb_rxdat_data;
    end
    if (wb_bank_we) begin
      wb_bank_staged <= wb_bank_data;
    end
  end

  // fill buffer writes
  always_ff @(posedge clk) begin
    for (int index = 0; index < FILL_BUFFERS; index++) begin
      for (int beat = 0; beat < 2; beat++) begin
        if (fill_rxdat_select[index][beat]) begin
          fill_store[index][beat] <= fill_rxdat_staged;
        end else if (fill_axi_select[index][beat]) begin
          fill_store[index][beat] <= fill_axi_staged;
        end
      end
    end
  end

  // writeback buffer writes
  always_ff @(posedge clk) begin
    for (int index = 0; index < WB_BUFFERS; index++) begin
      for (int beat = 0; beat < 2; beat++) begin
        if (wb_rxdat_select[index][beat]) begin
          wb_store[index][beat] <= wb_rxdat_staged;
        end else if (wb_bank_select[index][beat]) begin
          wb_store[index][beat] <= wb_bank_staged;
        end
      end
    end
  end

  // reads
  // The banks write a line's second half a cycle after its first, from the same buffer,
  // so that half is read into a register in the first cycle and kept off the index path.
  logic [255:0] fill_line_second;

  always_ff @(posedge clk) begin
    fill_line_second <= fill_store[fill_line_index][1];
  end

  assign fill_line_data = {fill_line_second, fill_store[fill_line_index][0]};
  assign fill_beat_data = fill_store[fill_beat_index][fill_beat_sel];
  assign wb_read_data = wb_store[wb_read_index][wb_read_beat];

endmodule
