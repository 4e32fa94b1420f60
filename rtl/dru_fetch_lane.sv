// Descriptor queue, slot ring, read issue and beat staging of one engine in the fetch unit.
module dru_fetch_lane
  import dru_pkg::*;
#(
  parameter int ENGINE     = 0,
  parameter int LEAD_START = 96,
  parameter int LEAD_MIN   = 24
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,
  input  logic                  cxl_reset,

  // DESCRIPTOR
  input  logic                  desc_push,
  input  logic [ADDR_BITS-1:0]  desc_addr,
  input  logic [4:0]            desc_chunks,
  input  logic                  desc_raw,
  input  logic [TAG_BITS-1:0]   desc_tag,
  input  logic                  desc_discard,
  output logic                  room,
  output logic                  spare,            // room for one more beyond the next
  output logic                  held,

  // READ ISSUE
  output logic                  issue_request,
  output logic [ADDR_BITS-1:0]  issue_addr,
  output logic [6:0]            issue_slot,
  input  logic                  issue_grant,

  // RETURN REGISTER
  input  logic                  return_valid,     // chunk beat for a slot of this engine
  input  logic [$clog2(SLOTS_PER_ENGINE)-1:0] return_slot,
  input  logic                  return_beat,
  input  logic [BEAT_BITS-1:0]  return_data,
  output logic                  buffer_write,

  // CHUNK BUFFER
  output logic                  read_request,
  output logic [7:0]            read_row,
  input  logic                  read_grant,
  input  logic [BEAT_BITS-1:0]  buffer_data,

  // ENGINE
  output logic                  seg_valid,
  input  logic                  seg_ready,
  output logic                  seg_raw,
  output logic [TAG_BITS-1:0]   seg_tag,
  output logic [4:0]            seg_chunks,
  output logic                  seg_discard,
  output logic                  beat_valid,
  input  logic                  beat_ready,
  output logic [BEAT_BITS-1:0]  beat_data
);

  localparam int SLOT_BITS   = $clog2(SLOTS_PER_ENGINE);
  localparam int ENGINE_BITS = 7 - SLOT_BITS;
  localparam logic [ENGINE_BITS-1:0] ENGINE_FIELD = ENGINE_BITS'(ENGINE);

  // Three descriptors of at most 16 chunks fit a ring of 64 slots, so the
  // queue bounds the ring and issue needs no slot check.
  localparam int QUEUE = (SLOTS_PER_ENGINE >= 48) ? 3 : 2;
  localparam int WRAP  = 2 * QUEUE;

  // Queue pointers count modulo twice the depth, so equal pointers mean empty.
  function automatic logic [2:0] advance(logic [2:0] pointer);
    return (pointer == 3'(WRAP - 1)) ? 3'd0 : pointer + 3'd1;
  endfunction

  function automatic logic [1:0] entry_of(logic [2:0] pointer);
    return (pointer >= 3'(QUEUE)) ? 2'(pointer - 3'(QUEUE)) : 2'(pointer);
  endfunction

  // A compressed segment expands to 1,024 bytes whatever its length, so each
  // of its n chunks stands for about 128 / n cycles of the engine. A raw chunk
  // passes in two cycles, one per beat.
  function automatic logic [7:0] chunk_weight(logic [4:0] chunks, logic raw);
    if (raw) begin
      return 8'd2;
    end
    case (chunks)
      5'd1:    return 8'd128;
      5'd2:    return 8'd64;
      5'd3:    return 8'd43;
      5'd4:    return 8'd32;
      5'd5:    return 8'd26;
      5'd6:    return 8'd21;
      5'd7:    return 8'd18;
      5'd8:    return 8'd16;
      5'd9:    return 8'd14;
      5'd10:   return 8'd13;
      5'd11:   return 8'd12;
      5'd12:   return 8'd11;
      5'd13:   return 8'd10;
      5'd14:   return 8'd9;
      5'd15:   return 8'd9;
      default: return 8'd8;
    endcase
  endfunction

  // DESCRIPTOR QUEUE
  logic [ADDR_BITS-1:0] entry_addr [QUEUE];    // next chunk to read
  logic [4:0]           entry_left [QUEUE];    // reads not yet issued
  logic [4:0]           entry_chunks [QUEUE];
  logic [7:0]           entry_weight [QUEUE];
  logic [QUEUE-1:0]     entry_raw;
  logic [TAG_BITS-1:0]  entry_tag [QUEUE];
  logic [QUEUE-1:0]     entry_discard;

  logic [2:0] write_pointer;
  logic [2:0] issue_pointer;
  logic [2:0] seg_pointer;
  logic [2:0] head_pointer;
  logic [2:0] queue_count;
  logic [1:0] write_entry;
  logic [1:0] issue_entry;
  logic [1:0] seg_entry;
  logic [1:0] oldest_entry;

  assign write_entry      = entry_of(write_pointer);
  assign issue_entry      = entry_of(issue_pointer);
  assign seg_entry        = entry_of(seg_pointer);
  assign oldest_entry     = entry_of(head_pointer);
  assign queue_count      = (write_pointer >= head_pointer) ? write_pointer - head_pointer
                                                            : write_pointer + 3'(WRAP) - head_pointer;
  assign room             = queue_count < 3'(QUEUE);
  assign spare            = queue_count < 3'(QUEUE - 1);
  assign held             = write_pointer != head_pointer;

  // READ ISSUE
  // Each entry and the incoming descriptor have their own incrementer, so the
  // grant only selects a value that is already there.
  logic                 pending;
  logic                 bypass;
  logic [4:0]           issue_left;
  logic                 last_read;
  logic [ADDR_BITS-1:0] entry_next [QUEUE];
  logic [ADDR_BITS-1:0] desc_next;
  logic [SLOT_BITS:0]   alloc_pointer;
  logic [8:0]           lead;             // engine cycles of the chunks issued and not yet taken
  logic [7:0]           lead_target;
  logic                 lead_open;

  assign lead_open     = lead < {1'b0, lead_target};
  assign pending       = issue_pointer != write_pointer;
  assign bypass        = desc_push & ~pending;
  assign issue_request = (pending | desc_push) & lead_open;
  assign issue_addr    = pending ? entry_addr[issue_entry] : desc_addr;
  assign issue_left    = pending ? entry_left[issue_entry] : desc_chunks;
  assign last_read     = issue_left == 5'd1;
  assign desc_next     = desc_addr + ADDR_BITS'(1);
  assign issue_slot    = {ENGINE_FIELD, alloc_pointer[SLOT_BITS-1:0]};

  for (genvar q = 0; q < QUEUE; q++) begin : g_next
    assign entry_next[q] = entry_addr[q] + ADDR_BITS'(1);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      issue_pointer <= '0;
      alloc_pointer <= '0;
      entry_discard <= '0;
      for (int k = 0; k < QUEUE; k++) begin
        entry_addr[k] <= '0;
        entry_left[k] <= '0;
      end
    end else begin
      entry_discard <= entry_discard | {QUEUE{cxl_reset}};

      if (desc_push) begin
        entry_addr[write_entry]    <= (bypass & issue_grant) ? desc_next : desc_addr;
        entry_left[write_entry]    <= (bypass & issue_grant) ? desc_chunks - 5'd1 : desc_chunks;
        entry_discard[write_entry] <= desc_discard | cxl_reset;
        write_pointer              <= advance(write_pointer);
      end

      if (issue_grant & pending) begin
        entry_addr[issue_entry] <= entry_next[issue_entry];
        entry_left[issue_entry] <= issue_left - 5'd1;
      end

      if (issue_grant & last_read) begin
        issue_pointer <= advance(issue_pointer);
      end

      if (issue_grant) begin
        alloc_pointer <= alloc_pointer + 1'b1;
      end
    end
  end

  // DESCRIPTOR FIELDS
  // Fields that only a push writes sit behind one gate per entry. The gate
  // also opens in reset, because the fields keep their synchronous clear.
  logic [QUEUE-1:0] entry_load;
  logic [QUEUE-1:0] entry_clk;

  for (genvar q = 0; q < QUEUE; q++) begin : g_entry
    assign entry_load[q] = reset | (desc_push & (write_entry == 2'(q)));

    dru_clock_gate u_gate (
      .clk       (clk),
      .enable    (entry_load[q]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk[q])
    );

    logic [4:0]          chunks;
    logic [7:0]          weight;
    logic                raw;
    logic [TAG_BITS-1:0] tag;

    always_ff @(posedge entry_clk[q]) begin
      if (reset) begin
        chunks <= '0;
        weight <= '0;
        raw    <= 1'b0;
        tag    <= '0;
      end else begin
        chunks <= desc_chunks;
        weight <= chunk_weight(desc_chunks, desc_raw);
        raw    <= desc_raw;
        tag    <= desc_tag;
      end
    end

    assign entry_chunks[q] = chunks;
    assign entry_weight[q] = weight;
    assign entry_raw[q]    = raw;
    assign entry_tag[q]    = tag;
  end

  // SEGMENT HAND-OVER
  logic [SLOT_BITS:0] seg_end;    // ring position after the last slot of the segments handed over

  assign seg_valid   = seg_pointer != write_pointer;
  assign seg_raw     = entry_raw[seg_entry];
  assign seg_tag     = entry_tag[seg_entry];
  assign seg_chunks  = entry_chunks[seg_entry];
  assign seg_discard = entry_discard[seg_entry] | cxl_reset;

  always_ff @(posedge clk) begin
    if (reset) begin
      seg_pointer <= '0;
      seg_end     <= '0;
    end else if (seg_valid & seg_ready) begin
      seg_pointer <= advance(seg_pointer);
      seg_end     <= seg_end + (SLOT_BITS + 1)'(seg_chunks);
    end
  end

  // BEAT POINTER
  logic [SLOT_BITS+1:0] beat_pointer;     // {ring position, beat} of the next beat for the engine
  logic [SLOT_BITS:0]   beat_position;
  logic [SLOT_BITS-1:0] beat_slot;
  logic                 beat_half;
  logic [1:0]           head_entry;
  logic                 live;
  logic                 taken;
  logic                 slot_free;

  assign beat_position = beat_pointer[SLOT_BITS:0];
  assign beat_slot     = beat_pointer[SLOT_BITS:1];
  assign beat_half     = beat_pointer[0];
  assign head_entry    = beat_pointer[1:0];
  assign live          = beat_pointer[SLOT_BITS+1:1] != seg_end;
  assign slot_free     = taken & beat_half;

  always_ff @(posedge clk) begin
    if (reset) begin
      beat_pointer <= '0;
    end else if (taken) begin
      beat_pointer <= beat_pointer + 1'b1;
    end
  end

  // RETURN ROUTING
  // The four beats from beat_pointer on are staged in flops, in the entry
  // given by the low two bits of their position. A return further ahead goes
  // to the chunk buffer. The choice uses the position alone, so the bank
  // write never waits for the engine.
  logic [SLOT_BITS:0] return_position;
  logic [SLOT_BITS:0] return_offset;
  logic               in_window;
  logic [1:0]         return_entry;
  logic               straight_hit;
  logic               straight;
  logic               stage_write;

  assign return_position = {return_slot, return_beat};
  assign return_offset   = return_position - beat_position;
  assign in_window       = return_offset < (SLOT_BITS + 1)'(4);
  assign return_entry    = return_position[1:0];
  assign buffer_write    = return_valid & ~in_window;
  assign straight_hit    = return_valid & live & (return_position == beat_position);
  assign straight        = straight_hit & beat_ready;
  assign stage_write     = return_valid & in_window & ~straight;

  // STAGING
  logic [3:0]                stage_valid;
  logic [BEAT_BITS-1:0]      stage_data [4];
  logic                      stage_hit;
  logic                      fill_valid;        // chunk buffer data for this lane is on the read port
  logic [1:0]                fill_entry;

  assign stage_hit  = stage_valid[head_entry] & live;
  assign beat_valid = stage_hit | straight_hit;
  assign beat_data  = stage_hit ? stage_data[head_entry] : return_data;
  assign taken      = beat_valid & beat_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= '0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        if ((stage_write & (return_entry == 2'(k))) | (fill_valid & (fill_entry == 2'(k)))) begin
          stage_valid[k] <= 1'b1;
        end else if (taken & (head_entry == 2'(k))) begin
          stage_valid[k] <= 1'b0;
        end
      end
    end
  end

  // Each entry's gate opens for any return of the lane to that entry and for
  // a buffer read into it. The window and straight-path decisions stay on the
  // data side, because they run through the position compare and beat_ready,
  // which is too late for the gate's enable.
  logic [3:0] stage_open;
  logic [3:0] stage_clk;

  for (genvar k = 0; k < 4; k++) begin : g_stage
    logic fill_here;
    logic return_here;

    assign fill_here     = fill_valid & (fill_entry == 2'(k));
    assign return_here   = return_valid & (return_entry == 2'(k));
    assign stage_open[k] = fill_here | return_here;

    dru_clock_gate u_gate (
      .clk       (clk),
      .enable    (stage_open[k]),
      .scan_en   (scan_en),
      .gated_clk (stage_clk[k])
    );

    logic [BEAT_BITS-1:0] beat;

    always_ff @(posedge stage_clk[k]) begin
      if (fill_here) begin
        beat <= buffer_data;
      end else if (return_here & stage_write) begin
        beat <= return_data;
      end
    end

    assign stage_data[k] = beat;
  end

  // SLOT STATE
  // An arrival bit marks a beat that is in the chunk buffer. A freed slot is
  // cleared one edge later, which keeps the engine handshake out of the slot
  // decoders. No read of the slot can return before then.
  logic [SLOTS_PER_ENGINE-1:0] arrived0;
  logic [SLOTS_PER_ENGINE-1:0] arrived1;
  logic                        clear_valid;
  logic [SLOT_BITS-1:0]        clear_slot;

  always_ff @(posedge clk) begin
    if (reset) begin
      clear_valid <= 1'b0;
      clear_slot  <= '0;
      arrived0    <= '0;
      arrived1    <= '0;
    end else begin
      clear_valid <= slot_free;
      clear_slot  <= beat_slot;
      for (int s = 0; s < SLOTS_PER_ENGINE; s++) begin
        if (clear_valid & (clear_slot == SLOT_BITS'(s))) begin
          arrived0[s] <= 1'b0;
          arrived1[s] <= 1'b0;
        end else if (buffer_write & (return_slot == SLOT_BITS'(s))) begin
          if (return_beat) begin
            arrived1[s] <= 1'b1;
          end else begin
            arrived0[s] <= 1'b1;
          end
        end
      end
    end
  end

  // BUFFER PREFETCH
  // When the engine takes a beat, the beat four positions on enters the
  // window in the entry just freed. If it is in the chunk buffer it is
  // marked for a read, which any cycle without a return write can serve
  // ahead of the engine's need.
  logic [3:0]                  fetch_wait;
  logic [3:0][SLOT_BITS:0]     fetch_position;
  logic [SLOT_BITS-1:0]        enter_slot;
  logic                        enter_kept;
  logic                        enter_written;
  logic                        enter_buffered;
  logic [1:0]                  fetch_pick;

  assign enter_slot     = beat_slot + SLOT_BITS'(2);
  assign enter_kept     = (beat_half ? arrived1[enter_slot] : arrived0[enter_slot]) & ~(clear_valid & (clear_slot == enter_slot));
  assign enter_written  = buffer_write & (return_slot == enter_slot) & (return_beat == beat_half);
  assign enter_buffered = enter_kept | enter_written;

  // Oldest waiting entry first, counted from the head of the window.
  always_comb begin
    logic found;
    fetch_pick = head_entry;
    found      = 1'b0;
    for (int k = 0; k < 4; k++) begin
      if (!found && fetch_wait[2'(head_entry + 2'(k))]) begin
        fetch_pick = 2'(head_entry + 2'(k));
        found      = 1'b1;
      end
    end
  end

  assign read_request = |fetch_wait;
  assign read_row     = {ENGINE_FIELD, fetch_position[fetch_pick]};

  always_ff @(posedge clk) begin
    if (reset) begin
      fetch_wait     <= '0;
      fetch_position <= '0;
      fill_valid     <= 1'b0;
      fill_entry     <= '0;
    end else begin
      fill_valid <= read_grant;
      if (read_grant) begin
        fill_entry <= fetch_pick;
      end
      for (int k = 0; k < 4; k++) begin
        if (taken & enter_buffered & (head_entry == 2'(k))) begin
          fetch_wait[k]     <= 1'b1;
          fetch_position[k] <= {enter_slot, beat_half};
        end else if (read_grant & (fetch_pick == 2'(k))) begin
          fetch_wait[k] <= 1'b0;
        end
      end
    end
  end

  // QUEUE HEAD
  logic [4:0] head_taken;    // chunks of the head segment fully taken

  always_ff @(posedge clk) begin
    if (reset) begin
      head_pointer <= '0;
      head_taken   <= '0;
    end else if (slot_free) begin
      if (head_taken == entry_chunks[oldest_entry] - 5'd1) begin
        head_pointer <= advance(head_pointer);
        head_taken   <= '0;
      end else begin
        head_taken <= head_taken + 5'd1;
      end
    end
  end

  // ISSUE LEAD
  logic [7:0] issue_weight;
  logic [7:0] take_weight;

  assign issue_weight = pending ? entry_weight[issue_entry] : chunk_weight(desc_chunks, desc_raw);
  assign take_weight  = entry_weight[oldest_entry];

  always_ff @(posedge clk) begin
    if (reset) begin
      lead <= '0;
    end else begin
      lead <= lead + (issue_grant ? 9'(issue_weight) : 9'd0) - (slot_free ? 9'(take_weight) : 9'd0);
    end
  end

  // LEAD TARGET
  // The lead has to cover the memory latency, which the unit does not know.
  // A cycle in which the engine waits for a beat that is still in flight
  // raises the target, and a return that lands beyond the staging window
  // lowers it, so each lane settles where its returns just fit the window.
  // The target keeps two fraction bits. While the oldest segment is raw a
  // step is a quarter cycle, because its chunks weigh a quarter of a
  // compressed chunk and nearly every raw return lands beyond the window.
  logic       late;
  logic       early;
  logic       head_buffered;
  logic [9:0] target_fine;
  logic [9:0] target_step;

  assign head_buffered = fetch_wait[head_entry] | (fill_valid & (fill_entry == head_entry));
  assign late          = beat_ready & live & ~beat_valid & ~head_buffered;
  assign early         = buffer_write;
  assign target_step   = entry_raw[oldest_entry] ? 10'd1 : 10'd4;
  assign lead_target   = target_fine[9:2];

  always_ff @(posedge clk) begin
    if (reset) begin
      target_fine <= 10'(LEAD_START * 4);
    end else if (late & ~early) begin
      if (target_fine <= 10'(255 * 4) - target_step) begin
        target_fine <= target_fine + target_step;
      end
    end else if (early & ~late) begin
      if (target_fine >= 10'(LEAD_MIN * 4) + target_step) begin
        target_fine <= target_fine - target_step;
      end
    end
  end

  // CHECKS
`ifndef SYNTHESIS
  // Checks start after the first synchronized reset, because the flops power up in any state.
  logic armed;

  initial armed = 1'b0;

  always @(posedge clk) begin
    if (reset)
      armed <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!reset && armed) begin
      assert (!stage_write || !stage_valid[return_entry])
        else $error("engine %0d return staged over a waiting beat", ENGINE);
      assert (!fill_valid || !stage_valid[fill_entry])
        else $error("engine %0d buffer read staged over a waiting beat", ENGINE);
      assert (!desc_push || (desc_chunks != 5'd0 && desc_chunks <= 5'd16))
        else $error("engine %0d descriptor with %0d chunks", ENGINE, desc_chunks);
      assert ((alloc_pointer - beat_pointer[SLOT_BITS+1:1]) <= (SLOT_BITS + 1)'(SLOTS_PER_ENGINE))
        else $error("engine %0d slot ring overrun", ENGINE);
    end
  end
`endif

endmodule
