module data_banks
  import slc_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // hit reads in fixed slots
  input  logic         hit_read_valid,
  input  logic [2:0]   hit_read_way,
  input  logic [6:0]   hit_read_set,
  output logic [255:0] hit_beat_data,

  // background reads and writes in free slots
  input  logic         bg_valid,
  input  logic         bg_write,
  input  logic [2:0]   bg_way,
  input  logic [6:0]   bg_set,
  output logic         bg_ready,
  input  logic [511:0] fill_line_data,
  output logic         bg_read_valid,
  output logic         bg_read_beat,
  output logic [255:0] bg_read_data,

  output logic         busy
);

  localparam int BANKS = 4;

  logic [2*BANKS-1:0]        macro_ce;
  logic [2*BANKS-1:0]        macro_we;
  logic [2*BANKS-1:0][7:0]   macro_addr;
  logic [2*BANKS-1:0][255:0] macro_rdata;

  logic [1:0] hit_bank;
  logic [7:0] hit_row;
  logic [1:0] bg_bank;
  logic [7:0] bg_row;
  logic       bg_start;

  // second half, one cycle behind the first
  logic       hit_second;
  logic [1:0] hit_second_bank;
  logic [7:0] hit_second_row;
  logic       bg_second;
  logic       bg_second_write;
  logic [1:0] bg_second_bank;
  logic [7:0] bg_second_row;

  // read data capture
  logic       hit_capture0;
  logic       hit_capture1;
  logic [1:0] hit_capture_bank;
  logic       bg_capture0;
  logic       bg_capture1;
  logic [1:0] bg_capture_bank;

  assign hit_bank = hit_read_way[2:1];
  assign hit_row = {hit_read_set, hit_read_way[0]};
  assign bg_bank = bg_way[2:1];
  assign bg_row = {bg_set, bg_way[0]};

  // a background op may not start on the bank that a hit starts on
  assign bg_ready = !bg_second && !(hit_read_valid && hit_bank == bg_bank);
  assign bg_start = bg_valid && bg_ready;

  // macro controls
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      macro_ce[2*b] = (hit_read_valid && hit_bank == 2'(b)) || (bg_start && bg_bank == 2'(b));
      macro_we[2*b] = bg_start && bg_write && bg_bank == 2'(b);
      macro_addr[2*b] = (hit_read_valid && hit_bank == 2'(b)) ? hit_row : bg_row;
      macro_ce[2*b+1] = (hit_second && hit_second_bank == 2'(b)) || (bg_second && bg_second_bank == 2'(b));
      macro_we[2*b+1] = bg_second && bg_second_write && bg_second_bank == 2'(b);
      macro_addr[2*b+1] = (hit_second && hit_second_bank == 2'(b)) ? hit_second_row : bg_second_row;
    end
  end

  sram_256x256 u_bank0_half0 (
    .clk   (clk),
    .ce    (macro_ce[0]),
    .we    (macro_we[0]),
    .addr  (macro_addr[0]),
    .wdata (fill_line_data[255:0]),
    .rdata (macro_rdata[0])
  );

  sram_256x256 u_bank0_half1 (
    .clk   (clk),
    .ce    (macro_ce[1]),
    .we    (macro_we[1]),
    .addr  (macro_addr[1]),
    .wdata (fill_line_data[511:256]),
    .rdata (macro_rdata[1])
  );

  sram_256x256 u_bank1_half0 (
    .clk   (clk),
    .ce    (macro_ce[2]),
    .we    (macro_we[2]),
    .addr  (macro_addr[2]),
    .wdata (fill_line_data[255:0]),
    .rdata (macro_rdata[2])
  );

  sram_256x256 u_bank1_half1 (
    .clk   (clk),
    .ce    (macro_ce[3]),
    .we    (macro_we[3]),
    .addr  (macro_addr[3]),
    .wdata (fill_line_data[511:256]),
    .rdata (macro_rdata[3])
  );

  sram_256x256 u_bank2_half0 (
    .clk   (clk),
    .ce    (macro_ce[4]),
    .we    (macro_we[4]),
    .addr  (macro_addr[4]),
    .wdata (fill_line_data[255:0]),
    .rdata (macro_rdata[4])
  );

  sram_256x256 u_bank2_half1 (
    .clk   (clk),
    .ce    (macro_ce[5]),
    .we    (macro_we[5]),
    .addr  (macro_addr[5]),
    .wdata (fill_line_data[511:256]),
    .rdata (macro_rdata[5])
  );

  sram_256x256 u_bank3_half0 (
    .clk   (clk),
    .ce    (macro_ce[6]),
    .we    (macro_we[6]),
    .addr  (macro_addr[6]),
    .wdata (fill_line_data[255:0]),
    .rdata (macro_rdata[6])
  );

  sram_256x256 u_bank3_half1 (
    .clk   (clk),
    .ce    (macro_ce[7]),
    .we    (macro_we[7]),
    .addr  (macro_addr[7]),
    .wdata (fill_line_data[511:256]),
    .rdata (macro_rdata[7])
  );

  // slot sequencing
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hit_second <= 1'b0;
      bg_second <= 1'b0;
      hit_capture0 <= 1'b0;
      hit_capture1 <= 1'b0;
      bg_capture0 <= 1'b0;
      bg_capture1 <= 1'b0;
    end else begin
      hit_second <= hit_read_valid;
      bg_second <= bg_start;
      hit_capture0 <= hit_read_valid;
      hit_capture1 <= hit_capture0;
      bg_capture0 <= bg_start && !bg_write;
      bg_capture1 <= bg_capture0;
    end
  end

  always_ff @(posedge clk) begin
    if (hit_read_valid) begin
      hit_second_bank <= hit_bank;
      hit_second_row <= hit_row;
      hit_capture_bank <= hit_bank;
    end
    if (bg_start) begin
      bg_second_write <= bg_write;
      bg_second_bank <= bg_bank;
      bg_second_row <= bg_row;
      bg_capture_bank <= bg_bank;
    end
  end

  // read selects, one-hot over columns and halves
  logic [BANKS-1:0][1:0] hit_select;
  logic [BANKS-1:0][1:0] bg_select;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      hit_select[b][0] = hit_capture0 && hit_capture_bank == 2'(b);
      hit_select[b][1] = hit_capture1 && !hit_capture0 && hit_capture_bank == 2'(b);
      bg_select[b][0] = bg_capture0 && !bg_capture1 && bg_capture_bank == 2'(b);
      bg_select[b][1] = bg_capture1 && bg_capture_bank == 2'(b);
    end
  end

  // column reads and chains
  // Each column selects between its own two arrays and ORs in the chain from its
  // neighbour, hits towards the array register in the west and background reads
  // towards the line buffers in the east. The links are AO221 cells instanced here
  // because synthesis otherwise folds the chains into one select over all eight
  // arrays, whose 2,048 inputs then cross the bank columns.
  logic [BANKS-1:0][255:0] hit_chain;
  logic [BANKS-1:0][255:0] bg_chain;

  assign hit_chain[BANKS-1] = ({256{hit_select[BANKS-1][0]}} & macro_rdata[2*BANKS-2])
                            | ({256{hit_select[BANKS-1][1]}} & macro_rdata[2*BANKS-1]);
  assign bg_chain[0] = ({256{bg_select[0][0]}} & macro_rdata[0])
                     | ({256{bg_select[0][1]}} & macro_rdata[1]);

  for (genvar b = 0; b < BANKS - 1; b++) begin : g_hit_link
    for (genvar i = 0; i < 256; i++) begin : g_bit
      AO221x2_ASAP7_75t_L u_link (
        .A1 (hit_select[b][0]),
        .A2 (macro_rdata[2*b][i]),
        .B1 (hit_select[b][1]),
        .B2 (macro_rdata[2*b+1][i]),
        .C  (hit_chain[b+1][i]),
        .Y  (hit_chain[b][i])
      );
    end
  end

  for (genvar b = 1; b < BANKS; b++) begin : g_bg_link
    for (genvar i = 0; i < 256; i++) begin : g_bit
      AO221x2_ASAP7_75t_L u_link (
        .A1 (bg_select[b][0]),
        .A2 (macro_rdata[2*b][i]),
        .B1 (bg_select[b][1]),
        .B2 (macro_rdata[2*b+1][i]),
        .C  (bg_chain[b-1][i]),
        .Y  (bg_chain[b][i])
      );
    end
  end

  // array register for hit beats
  always_ff @(posedge clk) begin
    if (hit_capture0 || hit_capture1) begin
      hit_beat_data <= hit_chain[0];
    end
  end

  // background read beats go straight to the buffers
  assign bg_read_valid = bg_capture0 || bg_capture1;
  assign bg_read_beat = bg_capture1;
  assign bg_read_data = bg_chain[BANKS-1];

  assign busy = hit_second || hit_capture0 || hit_capture1 || bg_second || bg_capture0 || bg_capture1;

endmodule
