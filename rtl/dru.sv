// Top level of the decompress and reorder unit.
module dru
  import dru_pkg::*;
(
  // CLOCKS AND RESETS
  input  logic                 clk_core,
  input  logic                 rst_core_n,
  input  logic                 clk_cxl,
  input  logic                 rst_cxl_n,
  input  logic                 pclk,
  input  logic                 presetn,

  // HOST REQUEST
  input  logic                 host_req_valid,
  output logic                 host_req_ready,
  input  logic [7:0]           host_req_tag,
  input  logic [31:0]          host_req_page,
  input  logic [1:0]           host_req_seg,

  // HOST RESPONSE
  output logic                 host_rsp_valid,
  input  logic                 host_rsp_ready,
  output logic [7:0]           host_rsp_tag,
  output logic [3:0]           host_rsp_line,
  output logic                 host_rsp_beat,
  output logic                 host_rsp_last,
  output logic                 host_rsp_poison,
  output logic [255:0]         host_rsp_data,

  // MEMORY PORT
  output logic                 mem_req_valid,
  input  logic                 mem_req_ready,
  output logic [33:0]          mem_req_addr,
  output logic [7:0]           mem_req_tag,
  input  logic                 mem_rsp_valid,
  input  logic [7:0]           mem_rsp_tag,
  input  logic                 mem_rsp_beat,
  input  logic [255:0]         mem_rsp_data,

  // APB4
  input  logic                 apb_psel,
  input  logic                 apb_penable,
  input  logic                 apb_pwrite,
  input  logic [11:0]          apb_paddr,
  input  logic [31:0]          apb_pwdata,
  input  logic [3:0]           apb_pstrb,
  input  logic [2:0]           apb_pprot,
  output logic [31:0]          apb_prdata,
  output logic                 apb_pready,
  output logic                 apb_pslverr,

  // SCAN
  input  logic                 scan_en,
  input  logic                 scan_mode,
  input  logic [31:0]          scan_in,
  output logic [31:0]          scan_out
);

  // RESET SYNCHRONIZERS
  logic core_reset;
  logic cxl_reset;
  logic apb_reset;
  logic core_reset_cxl;
  logic cxl_reset_core;

  dru_reset_sync u_core_reset_sync (
    .clk       (clk_core),
    .scan_mode (scan_mode),
    .rst_n     (rst_core_n),
    .reset     (core_reset)
  );

  dru_reset_sync u_cxl_reset_sync (
    .clk       (clk_cxl),
    .scan_mode (scan_mode),
    .rst_n     (rst_cxl_n),
    .reset     (cxl_reset)
  );

  dru_reset_sync u_apb_reset_sync (
    .clk       (pclk),
    .scan_mode (scan_mode),
    .rst_n     (presetn),
    .reset     (apb_reset)
  );

  dru_reset_sync u_core_reset_cxl_sync (
    .clk       (clk_cxl),
    .scan_mode (scan_mode),
    .rst_n     (rst_core_n),
    .reset     (core_reset_cxl)
  );

  dru_reset_sync u_cxl_reset_core_sync (
    .clk       (clk_core),
    .scan_mode (scan_mode),
    .rst_n     (rst_cxl_n),
    .reset     (cxl_reset_core)
  );

  // MEMORY PORT RESET
  // mem_req_valid is closed by a synchronizer of its own beside the port. The core reset reaches the
  // port through the test-mode bypass and its tree, which leave no room in the port's budget at 833 ps.
  // Both synchronizers take the same pin on the same clock.
  logic memory_port_reset;

  dru_sync u_memory_port_reset (
    .clk (clk_core),
    .d   (~rst_core_n),
    .q   (memory_port_reset)
  );

  // FIFO SIDE RESETS
  // Each side of a FIFO is held while either domain is in reset, so neither side
  // restarts against a stale pointer of the other.
  logic fifo_reset_cxl;
  logic fifo_reset_core;

  assign fifo_reset_cxl  = cxl_reset | core_reset_cxl;
  assign fifo_reset_core = core_reset | cxl_reset_core;

  // HOST PORT
  logic                req_wr_valid;
  logic                req_wr_ready;
  logic [REQ_BITS-1:0] req_wr_data;
  logic [3:0]          req_wr_used;
  logic                rsp_rd_valid;
  logic                rsp_rd_ready;
  logic [RSP_BITS-1:0] rsp_rd_data;

  dru_host_if u_host_if (
    .clk             (clk_cxl),
    .scan_en         (scan_en),
    .reset           (cxl_reset),
    .req_fifo_reset  (fifo_reset_cxl),
    .scan_mode       (scan_mode),
    .host_req_valid  (host_req_valid),
    .host_req_ready  (host_req_ready),
    .host_req_tag    (host_req_tag),
    .host_req_page   (host_req_page),
    .host_req_seg    (host_req_seg),
    .host_rsp_valid  (host_rsp_valid),
    .host_rsp_ready  (host_rsp_ready),
    .host_rsp_tag    (host_rsp_tag),
    .host_rsp_line   (host_rsp_line),
    .host_rsp_beat   (host_rsp_beat),
    .host_rsp_last   (host_rsp_last),
    .host_rsp_poison (host_rsp_poison),
    .host_rsp_data   (host_rsp_data),
    .wr_valid        (req_wr_valid),
    .wr_ready        (req_wr_ready),
    .wr_data         (req_wr_data),
    .wr_used         (req_wr_used),
    .rd_valid        (rsp_rd_valid),
    .rd_ready        (rsp_rd_ready),
    .rd_data         (rsp_rd_data)
  );

  // REQUEST FIFO
  logic                req_valid;
  logic                req_ready;
  logic [REQ_BITS-1:0] req_data;

  dru_req_fifo u_req_fifo (
    .wr_clk   (clk_cxl),
    .scan_en  (scan_en),
    .wr_reset (fifo_reset_cxl),
    .wr_valid (req_wr_valid),
    .wr_ready (req_wr_ready),
    .wr_data  (req_wr_data),
    .wr_used  (req_wr_used),
    .rd_clk   (clk_core),
    .rd_reset (fifo_reset_core),
    .rd_valid (req_valid),
    .rd_ready (req_ready),
    .rd_data  (req_data)
  );

  // METADATA CACHE
  logic                  lookup_valid;
  logic                  lookup_ready;
  logic [TAG_BITS-1:0]   lookup_tag;
  logic [1:0]            lookup_seg;
  logic [ENTRY_BITS-1:0] lookup_entry;
  logic                  lookup_discard;
  logic                  fill_req_valid;
  logic                  fill_req_ready;
  logic [ADDR_BITS-1:0]  fill_req_addr;
  logic [3:0]            fill_req_mshr;
  logic                  fill_rsp_valid;
  logic [3:0]            fill_rsp_mshr;
  logic                  fill_rsp_beat;
  logic [BEAT_BITS-1:0]  fill_rsp_data;
  logic                  enable;
  logic [ADDR_BITS-1:0]  table_base;
  logic                  inval_req;
  logic                  inval_all;
  logic [PAGE_BITS-1:0]  inval_page;
  logic                  inval_ack;
  logic                  fetch_idle;
  logic                  dispatch_idle;
  logic                  count_req;
  logic                  count_hit;
  logic                  count_miss;

  dru_meta_cache u_meta_cache (
    .clk            (clk_core),
    .reset          (core_reset),
    .scan_en        (scan_en),
    .cxl_reset      (cxl_reset_core),
    .req_valid      (req_valid),
    .req_ready      (req_ready),
    .req_data       (req_data),
    .lookup_valid   (lookup_valid),
    .lookup_ready   (lookup_ready),
    .lookup_tag     (lookup_tag),
    .lookup_seg     (lookup_seg),
    .lookup_entry   (lookup_entry),
    .lookup_discard (lookup_discard),
    .fill_req_valid (fill_req_valid),
    .fill_req_ready (fill_req_ready),
    .fill_req_addr  (fill_req_addr),
    .fill_req_mshr  (fill_req_mshr),
    .fill_rsp_valid (fill_rsp_valid),
    .fill_rsp_mshr  (fill_rsp_mshr),
    .fill_rsp_beat  (fill_rsp_beat),
    .fill_rsp_data  (fill_rsp_data),
    .enable         (enable),
    .table_base     (table_base),
    .inval_req      (inval_req),
    .inval_all      (inval_all),
    .inval_page     (inval_page),
    .inval_ack      (inval_ack),
    .fetch_idle     (fetch_idle),
    .dispatch_idle  (dispatch_idle),
    .count_req      (count_req),
    .count_hit      (count_hit),
    .count_miss     (count_miss)
  );

  // DISPATCH
  logic                 desc_valid;
  logic                 desc_ready;
  logic [1:0]           desc_engine;
  logic [ADDR_BITS-1:0] desc_addr;
  logic [4:0]           desc_chunks;
  logic                 desc_raw;
  logic [TAG_BITS-1:0]  desc_tag;
  logic                 desc_discard;
  logic [ENGINES-1:0]   engine_room;

  dru_dispatch u_dispatch (
    .clk            (clk_core),
    .scan_en        (scan_en),
    .reset          (core_reset),
    .cxl_reset      (cxl_reset_core),
    .lookup_valid   (lookup_valid),
    .lookup_ready   (lookup_ready),
    .lookup_tag     (lookup_tag),
    .lookup_seg     (lookup_seg),
    .lookup_entry   (lookup_entry),
    .lookup_discard (lookup_discard),
    .desc_valid     (desc_valid),
    .desc_ready     (desc_ready),
    .desc_engine    (desc_engine),
    .desc_addr      (desc_addr),
    .desc_chunks    (desc_chunks),
    .desc_raw       (desc_raw),
    .desc_tag       (desc_tag),
    .desc_discard   (desc_discard),
    .engine_room    (engine_room),
    .dispatch_idle  (dispatch_idle)
  );

  // FETCH
  logic [ENGINES-1:0]                seg_valid;
  logic [ENGINES-1:0]                seg_ready;
  logic [ENGINES-1:0]                seg_raw;
  logic [ENGINES-1:0][TAG_BITS-1:0]  seg_tag;
  logic [ENGINES-1:0][4:0]           seg_chunks;
  logic [ENGINES-1:0]                seg_discard;
  logic [ENGINES-1:0]                beat_valid;
  logic [ENGINES-1:0]                beat_ready;
  logic [ENGINES-1:0][BEAT_BITS-1:0] beat_data;
  logic                              count_badtag;

  dru_fetch u_fetch (
    .clk            (clk_core),
    .reset          (core_reset),
    .port_reset     (memory_port_reset),
    .scan_en        (scan_en),
    .cxl_reset      (cxl_reset_core),
    .mem_req_valid  (mem_req_valid),
    .mem_req_ready  (mem_req_ready),
    .mem_req_addr   (mem_req_addr),
    .mem_req_tag    (mem_req_tag),
    .mem_rsp_valid  (mem_rsp_valid),
    .mem_rsp_tag    (mem_rsp_tag),
    .mem_rsp_beat   (mem_rsp_beat),
    .mem_rsp_data   (mem_rsp_data),
    .desc_valid     (desc_valid),
    .desc_ready     (desc_ready),
    .desc_engine    (desc_engine),
    .desc_addr      (desc_addr),
    .desc_chunks    (desc_chunks),
    .desc_raw       (desc_raw),
    .desc_tag       (desc_tag),
    .desc_discard   (desc_discard),
    .engine_room    (engine_room),
    .fill_req_valid (fill_req_valid),
    .fill_req_ready (fill_req_ready),
    .fill_req_addr  (fill_req_addr),
    .fill_req_mshr  (fill_req_mshr),
    .fill_rsp_valid (fill_rsp_valid),
    .fill_rsp_mshr  (fill_rsp_mshr),
    .fill_rsp_beat  (fill_rsp_beat),
    .fill_rsp_data  (fill_rsp_data),
    .seg_valid      (seg_valid),
    .seg_ready      (seg_ready),
    .seg_raw        (seg_raw),
    .seg_tag        (seg_tag),
    .seg_chunks     (seg_chunks),
    .seg_discard    (seg_discard),
    .beat_valid     (beat_valid),
    .beat_ready     (beat_ready),
    .beat_data      (beat_data),
    .fetch_idle     (fetch_idle),
    .count_badtag   (count_badtag)
  );

  // ENGINES
  logic [ENGINES-1:0]                line_valid;
  logic [ENGINES-1:0]                line_ready;
  logic [ENGINES-1:0][LINE_BITS-1:0] line_data;
  logic [ENGINES-1:0][TAG_BITS-1:0]  line_tag;
  logic [ENGINES-1:0][3:0]           line_index;
  logic [ENGINES-1:0]                line_poison;
  logic [ENGINES-1:0]                line_discard;
  logic [ENGINES-1:0]                count_err;

  for (genvar i = 0; i < ENGINES; i++) begin : g_engine
    dru_engine u_engine (
      .clk          (clk_core),
      .reset        (core_reset),
      .scan_en      (scan_en),
      .cxl_reset    (cxl_reset_core),
      .seg_valid    (seg_valid[i]),
      .seg_ready    (seg_ready[i]),
      .seg_raw      (seg_raw[i]),
      .seg_tag      (seg_tag[i]),
      .seg_chunks   (seg_chunks[i]),
      .seg_discard  (seg_discard[i]),
      .beat_valid   (beat_valid[i]),
      .beat_ready   (beat_ready[i]),
      .beat_data    (beat_data[i]),
      .line_valid   (line_valid[i]),
      .line_ready   (line_ready[i]),
      .line_data    (line_data[i]),
      .line_tag     (line_tag[i]),
      .line_index   (line_index[i]),
      .line_poison  (line_poison[i]),
      .line_discard (line_discard[i]),
      .count_err    (count_err[i])
    );
  end

  // RESPONSE MUX
  logic                rsp_wr_valid;
  logic                rsp_wr_ready;
  logic [RSP_BITS-1:0] rsp_wr_data;
  logic                count_line;

  dru_rsp_mux u_rsp_mux (
    .clk          (clk_core),
    .scan_en      (scan_en),
    .reset        (core_reset),
    .cxl_reset    (cxl_reset_core),
    .line_valid   (line_valid),
    .line_ready   (line_ready),
    .line_data    (line_data),
    .line_tag     (line_tag),
    .line_index   (line_index),
    .line_poison  (line_poison),
    .line_discard (line_discard),
    .wr_valid     (rsp_wr_valid),
    .wr_ready     (rsp_wr_ready),
    .wr_data      (rsp_wr_data),
    .count_line   (count_line)
  );

  // RESPONSE FIFO
  dru_rsp_fifo u_rsp_fifo (
    .wr_clk   (clk_core),
    .wr_reset (fifo_reset_core),
    .wr_valid (rsp_wr_valid),
    .wr_ready (rsp_wr_ready),
    .wr_data  (rsp_wr_data),
    .scan_en  (scan_en),
    .rd_clk   (clk_cxl),
    .rd_reset (fifo_reset_cxl),
    .rd_valid (rsp_rd_valid),
    .rd_ready (rsp_rd_ready),
    .rd_data  (rsp_rd_data)
  );

  // CORE CONTROL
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

  dru_core_ctrl u_core_ctrl (
    .clk            (clk_core),
    .scan_en        (scan_en),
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

  // APB REGISTERS
  dru_apb_regs u_apb_regs (
    .clk         (pclk),
    .scan_en     (scan_en),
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

  // SCAN
  // The layout stitches the chains between scan_in and scan_out. apb_pprot is not used.
  assign scan_out = '0;

endmodule
