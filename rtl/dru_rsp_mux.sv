// Round-robin merge of the engines' lines into the response FIFO.
module dru_rsp_mux
  import dru_pkg::*;
(
  input  logic                              clk,
  input  logic                              scan_en,
  input  logic                              reset,
  input  logic                              cxl_reset,

  // ENGINES
  input  logic [ENGINES-1:0]                line_valid,
  output logic [ENGINES-1:0]                line_ready,
  input  logic [ENGINES-1:0][LINE_BITS-1:0] line_data,
  input  logic [ENGINES-1:0][TAG_BITS-1:0]  line_tag,
  input  logic [ENGINES-1:0][3:0]           line_index,
  input  logic [ENGINES-1:0]                line_poison,
  input  logic [ENGINES-1:0]                line_discard,

  // RESPONSE FIFO
  output logic                              wr_valid,
  input  logic                              wr_ready,
  output logic [RSP_BITS-1:0]               wr_data,

  // STATUS
  output logic                              count_line
);

  // ARBITRATION
  // A discarded line needs no place in the line register, so every engine
  // that offers one has it taken in the same cycle.
  logic [ENGINES-1:0] drop;
  logic [ENGINES-1:0] request;
  logic [ENGINES-1:0] grant;
  logic [1:0]         last;
  logic               hold_valid;
  logic               write;
  logic               load_free;

  assign drop      = line_discard | {ENGINES{cxl_reset}};
  assign request   = line_valid & ~drop;
  assign write     = wr_valid & wr_ready;
  assign load_free = ~reset & (~hold_valid | write);

  always_comb begin
    logic found;
    grant = '0;
    found = 1'b0;
    for (int e = 0; e < ENGINES; e++) begin
      if (!found && e > int'(last) && request[e] && load_free) begin
        grant[e] = 1'b1;
        found = 1'b1;
      end
    end
    for (int e = 0; e < ENGINES; e++) begin
      if (!found && request[e] && load_free) begin
        grant[e] = 1'b1;
        found = 1'b1;
      end
    end
  end

  assign line_ready = grant | (drop & {ENGINES{~reset}});

  always_ff @(posedge clk) begin
    if (reset) begin
      last <= '0;
    end else begin
      for (int e = 0; e < ENGINES; e++) begin
        if (grant[e]) begin
          last <= 2'(e);
        end
      end
    end
  end

  // LINE REGISTER
  logic [RSP_BITS-1:0] selected;
  logic [RSP_BITS-1:0] hold_data;

  always_comb begin
    selected = '0;
    for (int e = 0; e < ENGINES; e++) begin
      if (grant[e]) begin
        selected = {line_poison[e], line_index[e], line_tag[e], line_data[e]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset | cxl_reset) begin
      hold_valid <= 1'b0;
    end else if (load_free) begin
      hold_valid <= |grant;
    end
  end

  logic hold_load;
  logic hold_clk;

  assign hold_load = |grant;

  dru_clock_gate u_hold_gate (
    .clk       (clk),
    .enable    (hold_load),
    .scan_en   (scan_en),
    .gated_clk (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_data <= selected;
  end

  assign wr_valid   = hold_valid & ~cxl_reset;
  assign wr_data    = hold_data;
  assign count_line = write;

endmodule
