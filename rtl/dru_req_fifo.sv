// Asynchronous request FIFO from clk_cxl into clk_core, 8 entries.
module dru_req_fifo
  import dru_pkg::*;
(
  // WRITE SIDE
  input  logic                wr_clk,
  input  logic                scan_en,
  input  logic                wr_reset,
  input  logic                wr_valid,
  output logic                wr_ready,
  input  logic [REQ_BITS-1:0] wr_data,
  output logic [3:0]          wr_used,   // entries as the write side sees them, 0 to 8

  // READ SIDE
  input  logic                rd_clk,
  input  logic                rd_reset,
  output logic                rd_valid,
  input  logic                rd_ready,
  output logic [REQ_BITS-1:0] rd_data
);

  localparam int DEPTH = 8;

  logic [REQ_BITS-1:0] entry [DEPTH];

  // POINTERS
  logic [3:0] wr_bin;
  logic [3:0] wr_gray;
  logic [3:0] wr_bin_next;
  logic [3:0] rd_gray_seen;
  logic [3:0] rd_bin_seen;
  logic       full;
  logic       push;
  logic [3:0] rd_bin;
  logic [3:0] rd_gray;
  logic [3:0] rd_bin_next;
  logic [3:0] wr_gray_seen;
  logic       pop;

  // WRITE POINTER
  dru_sync #(.WIDTH(4)) u_rd_gray_sync (
    .clk (wr_clk),
    .d   (rd_gray),
    .q   (rd_gray_seen)
  );

  assign full        = (wr_gray == {~rd_gray_seen[3:2], rd_gray_seen[1:0]});
  assign wr_ready    = ~full & ~wr_reset;
  assign push        = wr_valid & wr_ready;
  assign wr_bin_next = wr_bin + 4'd1;

  assign rd_bin_seen[3] = rd_gray_seen[3];
  assign rd_bin_seen[2] = rd_bin_seen[3] ^ rd_gray_seen[2];
  assign rd_bin_seen[1] = rd_bin_seen[2] ^ rd_gray_seen[1];
  assign rd_bin_seen[0] = rd_bin_seen[1] ^ rd_gray_seen[0];
  assign wr_used        = wr_bin - rd_bin_seen;

  always_ff @(posedge wr_clk) begin
    if (wr_reset) begin
      wr_bin  <= '0;
      wr_gray <= '0;
    end else if (push) begin
      wr_bin  <= wr_bin_next;
      wr_gray <= wr_bin_next ^ (wr_bin_next >> 1);
    end
  end

  // STORAGE
  // The words hold no reset. The read side can still pop for a cycle or two after the write
  // side enters reset, and clearing the words under it would hand it zeros. Each word has a clock
  // gate of its own that opens only in the cycle that writes it.
  logic [DEPTH-1:0] entry_load;
  logic [DEPTH-1:0] entry_clk;

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    assign entry_load[i] = push && wr_bin[2:0] == i[2:0];

    dru_clock_gate u_gate (
      .clk       (wr_clk),
      .enable    (entry_load[i]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk[i])
    );

    logic [REQ_BITS-1:0] word;

    always_ff @(posedge entry_clk[i]) begin
      word <= wr_data;
    end

    assign entry[i] = word;
  end

  // READ POINTER
  dru_sync #(.WIDTH(4)) u_wr_gray_sync (
    .clk (rd_clk),
    .d   (wr_gray),
    .q   (wr_gray_seen)
  );

  assign rd_valid    = (rd_gray != wr_gray_seen) & ~rd_reset;
  assign pop         = rd_valid & rd_ready;
  assign rd_bin_next = rd_bin + 4'd1;
  assign rd_data     = entry[rd_bin[2:0]];

  always_ff @(posedge rd_clk) begin
    if (rd_reset) begin
      rd_bin  <= '0;
      rd_gray <= '0;
    end else if (pop) begin
      rd_bin  <= rd_bin_next;
      rd_gray <= rd_bin_next ^ (rd_bin_next >> 1);
    end
  end

endmodule
