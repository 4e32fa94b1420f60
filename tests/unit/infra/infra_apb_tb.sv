// Unit testbench of the APB registers and the core control.
module infra_apb_tb;
  import dru_pkg::*;

  // CLOCKS
  logic pclk     = 1'b0;
  logic clk_core = 1'b0;
  real  core_half_ns = 0.5;

  always #(5.0)          pclk     = ~pclk;
  always #(core_half_ns) clk_core = ~clk_core;

  // RESETS
  logic presetn    = 1'b0;
  logic rst_core_n = 1'b0;
  logic apb_reset;
  logic core_reset;

  dru_reset_sync u_apb_reset_sync  (.clk(pclk),     .scan_mode(1'b0), .rst_n(presetn),    .reset(apb_reset));
  dru_reset_sync u_core_reset_sync (.clk(clk_core), .scan_mode(1'b0), .rst_n(rst_core_n), .reset(core_reset));

  // DESIGN
  logic                 apb_psel    = 1'b0;
  logic                 apb_penable = 1'b0;
  logic                 apb_pwrite  = 1'b0;
  logic [11:0]          apb_paddr   = '0;
  logic [31:0]          apb_pwdata  = '0;
  logic [3:0]           apb_pstrb   = '0;
  logic [31:0]          apb_prdata;
  logic                 apb_pready;
  logic                 apb_pslverr;
  logic                 cfg_enable;
  logic [ADDR_BITS-1:0] cfg_table_base;
  logic                 cfg_inval_req;
  logic                 cfg_inval_all;
  logic [PAGE_BITS-1:0] cfg_inval_page;
  logic                 cfg_inval_ack;
  logic                 cfg_enabled;
  logic                 snap_req;
  logic                 snap_ack;
  logic [5:0][31:0]     snapshot;
  logic                 enable;
  logic [ADDR_BITS-1:0] table_base;
  logic                 inval_req;
  logic                 inval_all;
  logic [PAGE_BITS-1:0] inval_page;
  logic                 inval_ack = 1'b0;
  logic                 count_req = 1'b0;
  logic                 count_hit = 1'b0;
  logic                 count_miss = 1'b0;
  logic [ENGINES-1:0]   count_err = '0;
  logic                 count_badtag = 1'b0;
  logic                 count_line = 1'b0;

  dru_apb_regs u_apb_regs (
    .clk         (pclk),
    .scan_en     (1'b0),
    .reset       (apb_reset),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_pstrb   (apb_pstrb),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .enable      (cfg_enable),
    .table_base  (cfg_table_base),
    .inval_req   (cfg_inval_req),
    .inval_all   (cfg_inval_all),
    .inval_page  (cfg_inval_page),
    .snap_req    (snap_req),
    .inval_ack   (cfg_inval_ack),
    .enabled     (cfg_enabled),
    .snap_ack    (snap_ack),
    .snapshot    (snapshot)
  );

  dru_core_ctrl u_core_ctrl (
    .clk            (clk_core),
    .scan_en        (1'b0),
    .reset          (core_reset),
    .cfg_enable     (cfg_enable),
    .cfg_table_base (cfg_table_base),
    .cfg_inval_req  (cfg_inval_req),
    .cfg_inval_all  (cfg_inval_all),
    .cfg_inval_page (cfg_inval_page),
    .snap_req       (snap_req),
    .cfg_enabled    (cfg_enabled),
    .cfg_inval_ack  (cfg_inval_ack),
    .snap_ack       (snap_ack),
    .snapshot       (snapshot),
    .enable         (enable),
    .table_base     (table_base),
    .inval_req      (inval_req),
    .inval_all      (inval_all),
    .inval_page     (inval_page),
    .inval_ack      (inval_ack),
    .count_req      (count_req),
    .count_hit      (count_hit),
    .count_miss     (count_miss),
    .count_err      (count_err),
    .count_badtag   (count_badtag),
    .count_line     (count_line)
  );

  int errors = 0;

  task automatic fail(input string text);
    $display("BENCH FAIL: %s", text);
    errors++;
  endtask

  // METADATA CACHE STAND-IN
  // Acknowledges an invalidation after inval_cycles and records each command.
  int          inval_cycles = 40;
  int          inval_count = 0;
  int          inval_timer = 0;
  logic        last_all;
  logic [31:0] last_page;

  always @(posedge clk_core) begin
    if (core_reset) begin
      inval_ack   <= 1'b0;
      inval_timer <= 0;
    end else if (inval_req && !inval_ack) begin
      if (inval_timer == 0) begin
        inval_count <= inval_count + 1;
        last_all    <= inval_all;
        last_page   <= inval_page;
      end else if (inval_all !== last_all || inval_page !== last_page) begin
        fail("invalidation command changed while requested");
      end
      inval_timer <= inval_timer + 1;
      if (inval_timer >= inval_cycles)
        inval_ack <= 1'b1;
    end else if (!inval_req) begin
      inval_ack   <= 1'b0;
      inval_timer <= 0;
    end
  end

  // APB REQUESTER
  int last_waits;

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            input logic [3:0] strobe, output logic [31:0] read_data, output bit error);
    @(posedge pclk);
    #(1.0);
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = data;
    apb_pstrb   = write ? strobe : 4'h0;
    @(posedge pclk);
    #(1.0);
    apb_penable = 1'b1;
    last_waits  = 0;
    while (1) begin
      @(posedge pclk);
      if (apb_pready)
        break;
      last_waits++;
      if (last_waits > 200) begin
        fail($sformatf("no pready at 0x%03x", address));
        break;
      end
    end
    read_data = apb_prdata;
    error     = apb_pslverr;
    #(1.0);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic write_reg(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe = 4'hF);
    logic [31:0] unused;
    bit          error;
    apb_access(1'b1, address, data, strobe, unused, error);
    if (error)
      fail($sformatf("pslverr on write to 0x%03x", address));
  endtask

  task automatic check_reg(input logic [11:0] address, input logic [31:0] expected, input string text);
    logic [31:0] value;
    bit          error;
    apb_access(1'b0, address, 32'h0, 4'h0, value, error);
    if (error)
      fail($sformatf("pslverr on read of 0x%03x", address));
    if (value !== expected)
      fail($sformatf("%s: 0x%03x reads 0x%08x, expected 0x%08x", text, address, value, expected));
  endtask

  task automatic check_unmapped(input logic [11:0] address);
    logic [31:0] value;
    bit          error;
    apb_access(1'b0, address, 32'h0, 4'h0, value, error);
    if (!error)
      fail($sformatf("no pslverr on read of 0x%03x", address));
    apb_access(1'b1, address, 32'hFFFF_FFFF, 4'hF, value, error);
    if (!error)
      fail($sformatf("no pslverr on write of 0x%03x", address));
  endtask

  task automatic wait_idle();
    logic [31:0] value;
    bit          error;
    repeat (100) begin
      apb_access(1'b0, 12'h010, 32'h0, 4'h0, value, error);
      if (!value[1])
        return;
    end
    fail("inval_busy never fell");
  endtask

  // EVENT PULSES
  int pulses[6];

  task automatic send_events(input int cycles);
    for (int i = 0; i < cycles; i++) begin
      @(posedge clk_core);
      #(0.1);
      count_req    = $urandom_range(1);
      count_hit    = $urandom_range(1);
      count_miss   = $urandom_range(1);
      count_err    = ENGINES'($urandom);
      count_badtag = $urandom_range(1);
      count_line   = $urandom_range(1);
      pulses[0] += int'(count_req);
      pulses[1] += int'(count_hit);
      pulses[2] += int'(count_miss);
      pulses[3] += $countones(count_err);
      pulses[4] += int'(count_badtag);
      pulses[5] += int'(count_line);
    end
    @(posedge clk_core);
    #(0.1);
    {count_req, count_hit, count_miss, count_err, count_badtag, count_line} = '0;
  endtask

  task automatic check_counters(input string text);
    for (int i = 0; i < 6; i++) begin
      check_reg(12'h020 + 12'(4 * i), pulses[i], text);
      if (last_waits == 0)
        fail("a counter read had no wait state");
    end
  endtask

  task automatic core_reset_pulse(input real length = 16.0);
    rst_core_n = 1'b0;
    #(length);
    rst_core_n = 1'b1;
    #(5.0);
    for (int i = 0; i < 6; i++)
      pulses[i] = 0;
  endtask

  // COUNTER READ ACROSS A CORE RESET
  // The read returns the count from before the reset if the core took its snapshot no later than
  // the edge that raised core_reset, and 0 otherwise. Only the first snap_ack of the read counts,
  // because a core that drops its acknowledge in reset may raise it again for the same request.
  realtime snap_ack_at     = -1.0;
  realtime core_reset_at   = -1.0;
  realtime core_release_at = -1.0;
  int      reads_kept      = 0;
  int      reads_cleared   = 0;

  always @(posedge snap_ack)
    if (snap_ack_at < 0.0)
      snap_ack_at = $realtime;

  always @(posedge core_reset)
    core_reset_at = $realtime;

  always @(negedge core_reset)
    core_release_at = $realtime;

  task automatic read_across_reset(input int index, input real offset, input real length);
    logic [31:0] value;
    logic [31:0] expected;
    bit          error;
    int          old_count;
    bit          taken_before;

    old_count     = pulses[index];
    snap_ack_at   = -1.0;
    core_reset_at = -1.0;
    fork
      apb_access(1'b0, 12'h020 + 12'(4 * index), 32'h0, 4'h0, value, error);
      begin
        @(posedge apb_penable);
        #(offset);
        core_reset_pulse(length);
      end
    join

    taken_before = (snap_ack_at >= 0.0 && snap_ack_at <= core_reset_at);
    expected     = taken_before ? old_count : 32'h0;
    if (taken_before)
      reads_kept++;
    else
      reads_cleared++;
    if (error || value !== expected)
      fail($sformatf("counter %0d read with a %0.1f ns core reset %0.2f ns into the access gave 0x%08x, expected 0x%08x (snap_ack at %0.3f, core_reset at %0.3f)",
                     index, length, offset, value, expected, snap_ack_at, core_reset_at));
    if (!taken_before && snap_ack_at <= core_release_at)
      fail($sformatf("counter %0d read acknowledged at %0.3f ns with the core in reset until %0.3f ns",
                     index, snap_ack_at, core_release_at));
  endtask

  // WATCHDOG
  initial begin
    #(2000000.0);
    $display("BENCH FAIL: watchdog");
    $finish;
  end

  // RUNS
  string test;
  int    seed;
  int    core_ps;
  logic  checking = 1'b0;

  initial begin
    logic [31:0] value;
    bit          error;
    if (!$value$plusargs("test=%s", test))
      test = "regs";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("core_ps=%d", core_ps))
      core_ps = 1000;
    void'($urandom(seed));
    core_half_ns = core_ps / 2000.0;

    #(43.0);
    presetn    = 1'b1;
    rst_core_n = 1'b1;
    #(30.0);
    inval_count = 0;
    checking    = 1'b1;

    case (test)
      "regs": begin
        check_reg(12'h000, 32'h4452_0001, "ID");
        check_reg(12'h004, 32'h0, "CTRL at reset");
        check_reg(12'h008, 32'h0, "TABLE_BASE_LO at reset");
        check_reg(12'h00C, 32'h0, "TABLE_BASE_HI at reset");
        check_reg(12'h010, 32'(ENGINES) << 4, "STATUS at reset");
        check_reg(12'h014, 32'h0, "INVAL_PAGE at reset");
        check_reg(12'h018, 32'h0, "INVAL_CMD");
        for (int i = 0; i < 6; i++)
          check_reg(12'h020 + 12'(4 * i), 32'h0, "counter at reset");

        // byte strobes
        write_reg(12'h008, 32'h1122_3344);
        check_reg(12'h008, 32'h1122_3344, "TABLE_BASE_LO");
        write_reg(12'h008, 32'hAABB_CCDD, 4'b0101);
        check_reg(12'h008, 32'h11BB_33DD, "TABLE_BASE_LO with pstrb 0101");
        write_reg(12'h00C, 32'hFFFF_FFFF, 4'b1110);
        check_reg(12'h00C, 32'h0, "TABLE_BASE_HI without byte 0");
        write_reg(12'h00C, 32'hFFFF_FFFF, 4'b0001);
        check_reg(12'h00C, 32'h3, "TABLE_BASE_HI");
        write_reg(12'h014, 32'hCAFE_F00D, 4'b1010);
        check_reg(12'h014, 32'hCA00_F000, "INVAL_PAGE with pstrb 1010");
        write_reg(12'h004, 32'hFFFF_FFFE);
        check_reg(12'h004, 32'h0, "CTRL takes only bit 0");
        write_reg(12'h004, 32'h1, 4'b1110);
        check_reg(12'h004, 32'h0, "CTRL without byte 0");

        // read-only registers ignore writes without an error
        write_reg(12'h000, 32'h0);
        check_reg(12'h000, 32'h4452_0001, "ID after a write");
        write_reg(12'h010, 32'hFFFF_FFFF);
        check_reg(12'h010, 32'(ENGINES) << 4, "STATUS after a write");
        write_reg(12'h024, 32'h1234);
        check_reg(12'h024, 32'h0, "CNT_HIT after a write");

        // unmapped addresses
        check_unmapped(12'h01C);
        check_unmapped(12'h038);
        check_unmapped(12'h001);
        check_unmapped(12'h022);
        check_unmapped(12'h040);
        check_unmapped(12'h420);
        check_unmapped(12'hFFC);

        // no wait state outside the counters
        check_reg(12'h014, 32'hCA00_F000, "INVAL_PAGE");
        if (last_waits != 0)
          fail("a register read had wait states");
      end

      "enable": begin
        write_reg(12'h008, 32'h8765_4321);
        write_reg(12'h00C, 32'h2);
        write_reg(12'h004, 32'h1);
        #(40.0);
        if (!enable || table_base !== 34'h2_8765_4321)
          fail($sformatf("core enable %0d, base 0x%09x", enable, table_base));
        check_reg(12'h010, (32'(ENGINES) << 4) | 32'h1, "STATUS.enabled");

        // the captured base holds while enable is set
        write_reg(12'h008, 32'h0);
        #(40.0);
        if (table_base !== 34'h2_8765_4321)
          fail("table base followed a write while enabled");

        // a core reset keeps the configuration, and the core captures it again
        write_reg(12'h008, 32'h0000_0042);
        core_reset_pulse();
        #(40.0);
        if (!enable || table_base !== 34'h2_0000_0042)
          fail($sformatf("after a core reset: enable %0d, base 0x%09x", enable, table_base));

        write_reg(12'h004, 32'h0);
        #(40.0);
        if (enable)
          fail("core enable did not fall");
        check_reg(12'h010, 32'(ENGINES) << 4, "STATUS.enabled after disable");

        // presetn clears enable
        write_reg(12'h004, 32'h1);
        #(40.0);
        presetn = 1'b0;
        #(40.0);
        presetn = 1'b1;
        #(40.0);
        if (enable)
          fail("enable survived presetn");
        check_reg(12'h004, 32'h0, "CTRL after presetn");
      end

      "inval": begin
        write_reg(12'h014, 32'h0012_3456);
        write_reg(12'h018, 32'h1);
        check_reg(12'h010, (32'(ENGINES) << 4) | 32'h2, "STATUS.inval_busy");
        // ignored while busy, and INVAL_PAGE may change under a running command
        write_reg(12'h018, 32'h2);
        write_reg(12'h014, 32'h0000_0777);
        wait_idle();
        if (inval_count != 1 || last_all !== 1'b0 || last_page !== 32'h0012_3456)
          fail($sformatf("page command: %0d commands, all %0d, page 0x%08x", inval_count, last_all, last_page));
        write_reg(12'h018, 32'h2);
        wait_idle();
        if (inval_count != 2 || last_all !== 1'b1)
          fail("whole-table command not seen");
        write_reg(12'h018, 32'h0);
        #(200.0);
        if (inval_count != 2)
          fail("INVAL_CMD of 0 started a command");
        write_reg(12'h018, 32'h3);
        wait_idle();
        if (inval_count != 3 || last_all !== 1'b1)
          fail("page and all together must run the whole table");
        check_reg(12'h018, 32'h0, "INVAL_CMD");

        // presetn in mid-command: the command completes, and a later one is not taken as done by it
        inval_cycles = 400;
        write_reg(12'h014, 32'h0000_0AAA);
        write_reg(12'h018, 32'h1);
        #(60.0);
        presetn = 1'b0;
        #(40.0);
        presetn = 1'b1;
        #(30.0);
        write_reg(12'h014, 32'h0000_0BBB);
        write_reg(12'h018, 32'h1);
        wait_idle();
        if (inval_count != 5 || last_page !== 32'h0000_0BBB)
          fail($sformatf("after presetn: %0d commands, last page 0x%08x", inval_count, last_page));
        inval_cycles = 40;

        // a core reset during a command reruns it
        write_reg(12'h014, 32'h0000_0CCC);
        write_reg(12'h018, 32'h1);
        #(20.0);
        core_reset_pulse();
        wait_idle();
        if (inval_count != 7 || last_page !== 32'h0000_0CCC)
          fail($sformatf("after a core reset: %0d commands, last page 0x%08x", inval_count, last_page));
      end

      "counters": begin
        for (int round = 0; round < 4; round++) begin
          send_events($urandom_range(20, 300));
          check_counters("counter");
        end

        // core resets at random points of a read
        for (int round = 0; round < 24; round++) begin
          send_events(50);
          read_across_reset(round % 6, real'($urandom_range(0, 40)) + 0.3, 16.0);
        end
        check_counters("counter after core resets");
      end

      "snapshot_sweep": begin
        // rst_core_n falls at every offset from the first access cycle to past the end of the read.
        // The step is below a clk_core period, so each length meets every core edge of the read.
        int round = 0;
        for (real length = 16.0; length <= 40.0; length += 1.0) begin
          for (real offset = 0.0; offset <= 50.0; offset += 0.3) begin
            send_events(20);
            read_across_reset(round % 6, offset, length);
            round++;
          end
        end
        $display("snapshot sweep: %0d reads kept the count, %0d read 0", reads_kept, reads_cleared);
        check_counters("counter after the sweep");
      end

      "inval_sweep": begin
        // presetn at every offset of a command, from its INVAL_CMD write to past its end
        int in_command = 0;
        for (real offset = 0.0; offset <= 130.0; offset += 0.3) begin
          write_reg(12'h014, 32'($urandom_range(1, 32'h00FF_FFFF)));
          fork
            begin
              write_reg(12'h018, 32'($urandom_range(1, 2)));
              wait_idle();
            end
            begin
              @(posedge apb_penable);
              #(offset);
              presetn = 1'b0;
              fork
                #(40.0);
                begin
                  @(posedge apb_reset);
                  @(posedge pclk);
                  in_command += int'(u_core_ctrl.inval_req_seen);
                end
              join
              presetn = 1'b1;
            end
          join
        end
        $display("inval sweep: %0d APB resets met the core's inval_req high", in_command);

        // a command after the sweep runs with its own page
        write_reg(12'h014, 32'h0000_0DDD);
        write_reg(12'h018, 32'h1);
        wait_idle();
        if (last_all !== 1'b0 || last_page !== 32'h0000_0DDD)
          fail($sformatf("command after the sweep: all %0d, page 0x%08x", last_all, last_page));
      end

      "core_held": begin
        // A counter read issued while the core is held in reset waits for the core and then reads
        // the cleared counters, even with events counted right after the release.
        for (int index = 0; index < 6; index++) begin
          real released_at;
          real done_at;
          send_events(50);
          rst_core_n = 1'b0;
          #(30.0);
          fork
            begin
              apb_access(1'b0, 12'h020 + 12'(4 * index), 32'h0, 4'h0, value, error);
              done_at = $realtime;
            end
            begin
              #(100.0);
              rst_core_n  = 1'b1;
              released_at = $realtime;
              #(5.0);
              for (int i = 0; i < 6; i++)
                pulses[i] = 0;
              send_events(80);
            end
          join
          if (error || value !== 32'h0)
            fail($sformatf("counter %0d read during a core reset gave 0x%08x", index, value));
          if (done_at < released_at)
            fail($sformatf("counter %0d read ended with the core in reset", index));
        end
        check_counters("counter after reads in core reset");
      end

      default:
        fail($sformatf("unknown test %s", test));
    endcase

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

  // A core reset clears enabled and inval_ack. The check starts one edge into the reset, because the
  // flops take their reset values at that edge. snap_ack is left out because it keeps its state
  // through a core reset.
  logic core_reset_taken = 1'b0;

  always @(posedge clk_core) begin
    if (core_reset_taken && core_reset && (cfg_enabled || cfg_inval_ack))
      fail($sformatf("core acknowledges %b%b during core reset", cfg_enabled, cfg_inval_ack));
    core_reset_taken <= core_reset;
  end

  // SNAPSHOT HELD FOR count_data
  // count_data loads on snap_req & snap_ack_seen, so the snapshot must not change while both are
  // high. A change in the same time step as the window opens or closes counts as inside, because
  // the order of processes within a step is the simulator's choice.
  logic    snap_window;
  realtime snap_window_at = -1.0;
  realtime snapshot_at    = -1.0;

  assign snap_window = snap_req & u_apb_regs.snap_ack_seen;

  always @(snap_window) begin
    if (checking && snap_window && snapshot_at == $realtime)
      fail($sformatf("snapshot changed at %0.3f ns as snap_ack_seen rose", $realtime));
    snap_window_at = $realtime;
  end

  always @(snapshot) begin
    if (checking && (snap_window || snap_window_at == $realtime))
      fail($sformatf("snapshot changed at %0.3f ns with snap_req and snap_ack_seen high", $realtime));
    snapshot_at = $realtime;
  end

  // COMMAND HELD FOR THE CORE
  // The core takes inval_all and inval_page on its synchronized inval_req, so they must not change
  // while that is high, with the same rule for a change in the step that it rises or falls.
  logic    command_window;
  realtime command_window_at = -1.0;
  realtime command_at        = -1.0;

  assign command_window = u_core_ctrl.inval_req_seen;

  always @(command_window) begin
    if (checking && command_window && command_at == $realtime)
      fail($sformatf("inval command changed at %0.3f ns as the core's inval_req rose", $realtime));
    command_window_at = $realtime;
  end

  always @(cfg_inval_all or cfg_inval_page) begin
    if (checking && (command_window || command_window_at == $realtime))
      fail($sformatf("inval command changed at %0.3f ns to all %0d, page 0x%08x with the core's inval_req high",
                     $realtime, cfg_inval_all, cfg_inval_page));
    command_at = $realtime;
  end

  // pready is low while the APB reset is applied
  always @(posedge pclk) begin
    if (apb_reset && apb_pready)
      fail("pready high during presetn");
  end

endmodule
