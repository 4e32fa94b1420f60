module scan_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 32;
  localparam real PERIOD_NS = 10.0;

  // TESTER CLOCK
  // All three clocks come from the tester at one period and phase in the shift mode.
  logic tester_clock = 0;

  always #(PERIOD_NS / 2.0) tester_clock = ~tester_clock;

  // PORTS
  logic [31:0] scan_in = '0;
  logic [31:0] scan_out;

  dru dut (
    .clk_core        (tester_clock),
    .rst_core_n      (1'b1),
    .clk_cxl         (tester_clock),
    .rst_cxl_n       (1'b1),
    .pclk            (tester_clock),
    .presetn         (1'b1),
    .host_req_valid  (1'b0),
    .host_req_ready  (),
    .host_req_tag    (8'd0),
    .host_req_page   (32'd0),
    .host_req_seg    (2'd0),
    .host_rsp_valid  (),
    .host_rsp_ready  (1'b0),
    .host_rsp_tag    (),
    .host_rsp_line   (),
    .host_rsp_beat   (),
    .host_rsp_last   (),
    .host_rsp_poison (),
    .host_rsp_data   (),
    .mem_req_valid   (),
    .mem_req_ready   (1'b0),
    .mem_req_addr    (),
    .mem_req_tag     (),
    .mem_rsp_valid   (1'b0),
    .mem_rsp_tag     (8'd0),
    .mem_rsp_beat    (1'b0),
    .mem_rsp_data    (256'd0),
    .apb_psel        (1'b0),
    .apb_penable     (1'b0),
    .apb_pwrite      (1'b0),
    .apb_paddr       (12'd0),
    .apb_pwdata      (32'd0),
    .apb_pstrb       (4'd0),
    .apb_pprot       (3'd0),
    .apb_prdata      (),
    .apb_pready      (),
    .apb_pslverr     (),
    .scan_en         (1'b1),
    .scan_mode       (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // PATTERNS
  // Each chain gets alternating bits, a walking one, a walking zero and a pseudo-random stretch, so that a
  // chain that is short, long, stuck or inverted shows a mismatch.
  int chain_length [CHAINS];
  int stretch;

  function automatic logic pattern_bit(int chain, int index);
    int          phase;
    int          offset;
    logic [31:0] hash;
    phase = index / stretch;
    offset = index % stretch;
    case (phase)
      0: return logic'((offset + chain) & 1);
      1: return logic'(offset % 23 == chain % 23);
      2: return logic'(offset % 29 != chain % 29);
      default: begin
        hash = 32'(offset) * 32'h9E37_79B1 ^ 32'(chain + 1) * 32'h85EB_CA6B;
        hash = hash ^ (hash >> 15);
        hash = hash * 32'h2C1B_3C6D;
        hash = hash ^ (hash >> 12);
        return hash[7];
      end
    endcase
  endfunction

  // SHIFT
  // Every flop inverts (QN into the next SI), so a bit taken at edge t leaves the chain after edge
  // t + length - 1, inverted when the length is odd.
  int checked [CHAINS];
  int mismatches [CHAINS];

  initial begin
    int chains;
    int longest;
    int pattern_bits;
    int source;
    logic expected;

    if (!$value$plusargs("chains=%d", chains) || chains != CHAINS) begin
      $display("SCAN FAIL bench expects +chains=%0d", CHAINS);
      $fatal(1, "chain count");
    end
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), chain_length[chain]) || chain_length[chain] < 1) begin
        $display("SCAN FAIL no length for chain %0d", chain);
        $fatal(1, "chain length");
      end
      longest = chain_length[chain] > longest ? chain_length[chain] : longest;
      checked[chain] = 0;
      mismatches[chain] = 0;
    end
    stretch = longest + 16;
    pattern_bits = 4 * stretch;

    for (int edge_index = 0; edge_index <= pattern_bits + longest; edge_index++) begin
      @(negedge tester_clock);

      // Compare what the previous edge shifted out
      for (int chain = 0; chain < CHAINS && edge_index > 0; chain++) begin
        source = edge_index - chain_length[chain];
        if (source >= 0 && source < pattern_bits) begin
          expected = pattern_bit(chain, source) ^ logic'(chain_length[chain] & 1);
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (mismatches[chain] <= 4)
              $display("SCAN mismatch chain %0d bit %0d: got %b, expected %b", chain, source, scan_out[chain], expected);
          end
        end
      end

      // Bits for the next edge
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = edge_index < pattern_bits ? pattern_bit(chain, edge_index) : 1'b0;
    end

    for (int chain = 0; chain < CHAINS; chain++)
      $display("SCAN chain %0d length %0d checked %0d mismatches %0d", chain, chain_length[chain], checked[chain], mismatches[chain]);
    if (mismatches.sum() == 0)
      $display("SCAN PASS %0d chains, %0d bits each", CHAINS, pattern_bits);
    else begin
      $display("SCAN FAIL %0d mismatches", mismatches.sum());
      $fatal(1, "scan shift mismatches");
    end
    $finish;
  end

endmodule
