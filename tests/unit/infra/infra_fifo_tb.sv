// Unit testbench of both asynchronous FIFOs and their reset scheme.
module infra_fifo_tb;
  import dru_pkg::*;

  // CLOCKS
  logic clk_core = 1'b0;
  logic clk_cxl  = 1'b0;
  real  core_half_ns = 0.5;
  real  cxl_half_ns  = 0.5;

  always #(core_half_ns) clk_core = ~clk_core;
  always #(cxl_half_ns)  clk_cxl  = ~clk_cxl;

  // RESETS AS IN THE TOP LEVEL
  logic rst_core_n = 1'b0;
  logic rst_cxl_n  = 1'b0;
  logic core_reset;
  logic cxl_reset;
  logic core_reset_cxl;
  logic cxl_reset_core;
  logic fifo_reset_cxl;
  logic fifo_reset_core;

  dru_reset_sync u_core_reset_sync     (.clk(clk_core), .scan_mode(1'b0), .rst_n(rst_core_n), .reset(core_reset));
  dru_reset_sync u_cxl_reset_sync      (.clk(clk_cxl),  .scan_mode(1'b0), .rst_n(rst_cxl_n),  .reset(cxl_reset));
  dru_reset_sync u_core_reset_cxl_sync (.clk(clk_cxl),  .scan_mode(1'b0), .rst_n(rst_core_n), .reset(core_reset_cxl));
  dru_reset_sync u_cxl_reset_core_sync (.clk(clk_core), .scan_mode(1'b0), .rst_n(rst_cxl_n),  .reset(cxl_reset_core));

  assign fifo_reset_cxl  = cxl_reset | core_reset_cxl;
  assign fifo_reset_core = core_reset | cxl_reset_core;

  // REQUEST FIFO, CXL TO CORE
  logic                req_wr_valid;
  logic                req_wr_ready;
  logic [REQ_BITS-1:0] req_wr_data;
  logic [3:0]          req_wr_used;
  logic                req_rd_valid;
  logic                req_rd_ready;
  logic [REQ_BITS-1:0] req_rd_data;

  dru_req_fifo u_req_fifo (
    .wr_clk   (clk_cxl),
    .scan_en  (1'b0),
    .wr_reset (fifo_reset_cxl),
    .wr_valid (req_wr_valid),
    .wr_ready (req_wr_ready),
    .wr_data  (req_wr_data),
    .wr_used  (req_wr_used),
    .rd_clk   (clk_core),
    .rd_reset (fifo_reset_core),
    .rd_valid (req_rd_valid),
    .rd_ready (req_rd_ready),
    .rd_data  (req_rd_data)
  );

  // RESPONSE FIFO, CORE TO CXL
  logic                rsp_wr_valid;
  logic                rsp_wr_ready;
  logic [RSP_BITS-1:0] rsp_wr_data;
  logic                rsp_rd_valid;
  logic                rsp_rd_ready;
  logic [RSP_BITS-1:0] rsp_rd_data;

  dru_rsp_fifo u_rsp_fifo (
    .wr_clk   (clk_core),
    .scan_en  (1'b0),
    .wr_reset (fifo_reset_core),
    .wr_valid (rsp_wr_valid),
    .wr_ready (rsp_wr_ready),
    .wr_data  (rsp_wr_data),
    .rd_clk   (clk_cxl),
    .rd_reset (fifo_reset_cxl),
    .rd_valid (rsp_rd_valid),
    .rd_ready (rsp_rd_ready),
    .rd_data  (rsp_rd_data)
  );

  // AGENTS
  logic writing = 1'b0;
  int   valid_percent = 70;
  int   ready_percent = 70;
  int   req_errors;
  int   req_pushed;
  int   req_popped;
  int   req_last;
  int   rsp_errors;
  int   rsp_pushed;
  int   rsp_popped;
  int   rsp_last;

  infra_fifo_agent #(.WIDTH(REQ_BITS), .NAME("request")) u_req_agent (
    .wr_clk (clk_cxl), .wr_reset (fifo_reset_cxl), .wr_valid (req_wr_valid), .wr_ready (req_wr_ready),
    .wr_data (req_wr_data), .rd_clk (clk_core), .rd_reset (fifo_reset_core), .rd_valid (req_rd_valid),
    .rd_ready (req_rd_ready), .rd_data (req_rd_data), .writing (writing), .valid_percent (valid_percent),
    .ready_percent (ready_percent), .errors (req_errors), .pushed (req_pushed), .popped (req_popped),
    .last_seq (req_last)
  );

  infra_fifo_agent #(.WIDTH(RSP_BITS), .NAME("response")) u_rsp_agent (
    .wr_clk (clk_core), .wr_reset (fifo_reset_core), .wr_valid (rsp_wr_valid), .wr_ready (rsp_wr_ready),
    .wr_data (rsp_wr_data), .rd_clk (clk_cxl), .rd_reset (fifo_reset_cxl), .rd_valid (rsp_rd_valid),
    .rd_ready (rsp_rd_ready), .rd_data (rsp_rd_data), .writing (writing), .valid_percent (valid_percent),
    .ready_percent (ready_percent), .errors (rsp_errors), .pushed (rsp_pushed), .popped (rsp_popped),
    .last_seq (rsp_last)
  );

  // OVERLAP OF EACH RESET PULSE ON BOTH SIDES
  logic req_overlap;
  logic rsp_overlap;
  int   bench_errors = 0;

  always @(posedge clk_core or posedge clk_cxl) begin
    if (fifo_reset_cxl && fifo_reset_core) begin
      req_overlap <= 1'b1;
      rsp_overlap <= 1'b1;
    end
  end

  // Pulse one or both reset pins for length_ns, then check that both sides of both FIFOs saw it together.
  task automatic pulse(input bit core, input bit cxl, input real length_ns);
    req_overlap = 1'b0;
    rsp_overlap = 1'b0;
    if (core)
      rst_core_n = 1'b0;
    if (cxl)
      rst_cxl_n = 1'b0;
    #(length_ns);
    rst_core_n = 1'b1;
    rst_cxl_n  = 1'b1;
    #(8.0);
    if (!req_overlap || !rsp_overlap) begin
      $display("BENCH FAIL: a %0.1f ns reset did not hold both sides of a FIFO together", length_ns);
      bench_errors++;
    end
  endtask

  // Wait until both FIFOs are drained, then every word pushed since the last reset must be out.
  task automatic drain_and_check(input bit exact);
    writing       = 1'b0;
    ready_percent = 100;
    #(200.0);
    if (u_req_agent.next_seq > u_req_agent.floor_seq && req_last != int'(u_req_agent.next_seq) - 1) begin
      $display("BENCH FAIL: request FIFO lost words (last out %0d, last in %0d)", req_last, u_req_agent.next_seq - 1);
      bench_errors++;
    end
    if (u_rsp_agent.next_seq > u_rsp_agent.floor_seq && rsp_last != int'(u_rsp_agent.next_seq) - 1) begin
      $display("BENCH FAIL: response FIFO lost words (last out %0d, last in %0d)", rsp_last, u_rsp_agent.next_seq - 1);
      bench_errors++;
    end
    if (exact && (req_popped != req_pushed || rsp_popped != rsp_pushed)) begin
      $display("BENCH FAIL: counts differ (request %0d/%0d, response %0d/%0d)",
               req_pushed, req_popped, rsp_pushed, rsp_popped);
      bench_errors++;
    end
  endtask

  // WATCHDOG
  initial begin
    #(200000.0);
    $display("BENCH FAIL: watchdog");
    $finish;
  end

  // RUNS
  string test;
  int    seed;
  int    core_ps;

  initial begin
    if (!$value$plusargs("test=%s", test))
      test = "plain";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("core_ps=%d", core_ps))
      core_ps = 1000;
    void'($urandom(seed));
    core_half_ns = core_ps / 2000.0;
    cxl_half_ns  = 0.5;

    #(20.3);
    rst_core_n = 1'b1;
    rst_cxl_n  = 1'b1;
    #(10.0);
    writing = 1'b1;

    case (test)
      "plain": begin
        repeat (8) begin
          valid_percent = $urandom_range(10, 100);
          ready_percent = $urandom_range(10, 100);
          #(1000.0);
        end
        drain_and_check(1'b1);
      end
      "reset": begin
        // minimum length and random phase, each pin alone and both together
        for (int round = 0; round < 60; round++) begin
          valid_percent = $urandom_range(30, 100);
          ready_percent = $urandom_range(10, 100);
          writing = 1'b1;
          #($urandom_range(5, 120) + $urandom_range(0, 999) / 1000.0);
          case (round % 3)
            0: pulse(1'b1, 1'b0, 16.0);
            1: pulse(1'b0, 1'b1, 16.0);
            default: pulse(1'b1, 1'b1, 16.0);
          endcase
          if (round % 10 == 9)
            drain_and_check(1'b0);
        end
        drain_and_check(1'b0);
      end
      "short": begin
        // below the minimum: the check must fail, which proves the overlap check can see it
        #(50.0);
        pulse(1'b1, 1'b0, 0.7);
      end
      default: begin
        $display("BENCH FAIL: unknown test %s", test);
        bench_errors++;
      end
    endcase

    $display("request FIFO: %0d in, %0d out; response FIFO: %0d in, %0d out",
             req_pushed, req_popped, rsp_pushed, rsp_popped);
    if (req_popped == 0 || rsp_popped == 0)
      bench_errors++;
    if (bench_errors == 0 && req_errors == 0 && rsp_errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
