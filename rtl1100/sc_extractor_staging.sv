// Staging queue of the extractor: up to eight entries of one map beat in, one out a cycle.
module sc_extractor_staging #(
  parameter int WIDTH = 66,
  parameter int ROWS  = 8     // rows of eight entries
) (
  input  logic                  clk,
  input  logic                  rst,

  // WRITE SIDE
  input  logic                  wr_valid,
  input  logic [3:0]            wr_count,    // set bits of lane_valid
  input  logic [7:0]            lane_valid,
  input  logic [7:0][2:0]       lane_pos,    // set bits of lane_valid below the lane
  input  logic [7:0][WIDTH-1:0] lane_data,

  // READ SIDE
  input  logic                  pop,
  output logic                  head_valid,
  output logic [WIDTH-1:0]      head,
  output logic [6:0]            free
);

  localparam int ROW_W = $clog2(ROWS);

  // The queue is eight banks of ROWS rows. Entry k of the queue sits in bank k % 8,
  // row k / 8, so the entries of one beat land in distinct banks.
  logic [ROW_W-1:0] wr_row_q;
  logic [2:0]       wr_bank_q;
  logic [ROW_W-1:0] rd_row_q;
  logic [2:0]       rd_bank_q;
  logic [6:0]       free_q;
  logic [ROW_W-1:0] wr_row_next;
  logic [ROW_W-1:0] rd_row_next;
  logic [3:0]       wr_bank_sum;

  assign wr_row_next = (wr_row_q == ROW_W'(ROWS - 1)) ? '0 : wr_row_q + ROW_W'(1);
  assign rd_row_next = (rd_row_q == ROW_W'(ROWS - 1)) ? '0 : rd_row_q + ROW_W'(1);
  assign wr_bank_sum = {1'b0, wr_bank_q} + wr_count;

  // BANK SELECTION
  logic [7:0][7:0]       bank_sel;
  logic [7:0]            bank_we;
  logic [7:0][ROW_W-1:0] bank_row;
  logic [7:0][WIDTH-1:0] bank_data;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      logic [2:0] offset;
      offset = 3'(b) - wr_bank_q;
      bank_data[b] = '0;
      for (int l = 0; l < 8; l++) begin
        bank_sel[b][l] = lane_valid[l] & (lane_pos[l] == offset);
        bank_data[b] = bank_data[b] | (lane_data[l] & {WIDTH{bank_sel[b][l]}});
      end
      bank_we[b] = wr_valid & (|bank_sel[b]);
      bank_row[b] = (3'(b) < wr_bank_q) ? wr_row_next : wr_row_q;
    end
  end

  // BANKS
  logic [7:0][WIDTH-1:0] bank_head;

  for (genvar b = 0; b < 8; b++) begin : g_bank
    logic [WIDTH-1:0] rows [ROWS];

    always_ff @(posedge clk) begin
      if (bank_we[b])
        rows[bank_row[b]] <= bank_data[b];
    end

    assign bank_head[b] = rows[rd_row_q];
  end

  // POINTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      wr_row_q  <= '0;
      wr_bank_q <= '0;
      rd_row_q  <= '0;
      rd_bank_q <= '0;
      free_q    <= 7'(8 * ROWS);
    end else begin
      if (wr_valid) begin
        wr_bank_q <= wr_bank_sum[2:0];
        if (wr_bank_sum[3])
          wr_row_q <= wr_row_next;
      end
      if (pop) begin
        rd_bank_q <= rd_bank_q + 3'd1;
        if (rd_bank_q == 3'd7)
          rd_row_q <= rd_row_next;
      end
      free_q <= free_q - (wr_valid ? 7'(wr_count) : 7'd0) + 7'(pop);
    end
  end

  assign head_valid = free_q != 7'(8 * ROWS);
  assign head       = bank_head[rd_bank_q];
  assign free       = free_q;

endmodule
