// Writer and checker for one asynchronous FIFO, with numbered words.
module infra_fifo_agent #(
  parameter int    WIDTH = 64,
  parameter string NAME  = "fifo"
) (
  input  logic             wr_clk,
  input  logic             wr_reset,
  output logic             wr_valid,
  input  logic             wr_ready,
  output logic [WIDTH-1:0] wr_data,
  input  logic             rd_clk,
  input  logic             rd_reset,
  input  logic             rd_valid,
  output logic             rd_ready,
  input  logic [WIDTH-1:0] rd_data,
  input  logic             writing,        // the writer may offer words
  input  int               valid_percent,
  input  int               ready_percent,
  output int               errors,
  output int               pushed,
  output int               popped,
  output int               last_seq
);

  function automatic logic [WIDTH-1:0] payload(int unsigned seq);
    logic [WIDTH-1:0] word;
    for (int bit_index = 0; bit_index < WIDTH; bit_index++) begin
      if (bit_index < 32)
        word[bit_index] = seq[bit_index];
      else
        word[bit_index] = ^((seq * 32'h9E37_79B1) & (32'h8000_0001 << (bit_index % 31))) ^ bit_index[0];
    end
    return word;
  endfunction

  int write_errors;
  int read_errors;

  assign errors = write_errors + read_errors;

  // WRITER
  int unsigned next_seq;

  initial begin
    wr_valid = 1'b0;
    wr_data  = '0;
    next_seq = 1;
    pushed   = 0;
    write_errors = 0;
  end

  always @(posedge wr_clk) begin
    if (wr_valid && wr_ready) begin
      pushed   <= pushed + 1;
      next_seq <= next_seq + 1;
    end
    if (!(wr_valid && !wr_ready) || wr_reset) begin
      // a new word, or a retry of one the FIFO did not take
      wr_valid <= writing && ($urandom_range(99) < valid_percent);
      wr_data  <= payload((wr_valid && wr_ready) ? next_seq + 1 : next_seq);
    end
    if (wr_reset && wr_ready) begin
      $display("BENCH FAIL %s: wr_ready high in reset", NAME);
      write_errors <= write_errors + 1;
    end
  end

  // OVERLAP OF THE TWO SIDES' RESETS
  int unsigned floor_seq;
  logic        reset_since_pop;

  always @(posedge rd_clk) begin
    if (wr_reset && rd_reset)
      floor_seq <= next_seq;
  end

  // READER
  initial begin
    rd_ready        = 1'b0;
    read_errors     = 0;
    popped          = 0;
    last_seq        = 0;
    floor_seq       = 0;
    reset_since_pop = 1'b1;
  end

  always @(posedge rd_clk) begin
    int unsigned seq;
    if (wr_reset || rd_reset)
      reset_since_pop <= 1'b1;
    if (rd_reset && rd_valid) begin
      $display("BENCH FAIL %s: rd_valid high in reset", NAME);
      read_errors <= read_errors + 1;
    end
    if (rd_valid && rd_ready) begin
      seq = rd_data[31:0];
      popped          <= popped + 1;
      last_seq        <= seq;
      reset_since_pop <= wr_reset || rd_reset;
      if (rd_data !== payload(seq)) begin
        $display("BENCH FAIL %s: word %0d corrupt", NAME, seq);
        read_errors <= read_errors + 1;
      end else if (!reset_since_pop && seq != last_seq + 1) begin
        $display("BENCH FAIL %s: word %0d after %0d without a reset", NAME, seq, last_seq);
        read_errors <= read_errors + 1;
      end else if (seq <= last_seq || seq < floor_seq) begin
        $display("BENCH FAIL %s: stale word %0d (last %0d, floor %0d)", NAME, seq, last_seq, floor_seq);
        read_errors <= read_errors + 1;
      end
    end
    rd_ready <= $urandom_range(99) < ready_percent;
  end

endmodule
