// Descriptor queue, slot ring and beat delivery of one engine in the fetch unit.
module dru_fetch_lane
  import dru_pkg::*;
#(
  parameter int ENGINE        = 0,
  parameter int READ_INTERVAL = 10,
  parameter int CREDIT_MAX    = 2,
  parameter int STORED_MAX    = 2
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  cxl_reset,

  // DESCRIPTOR
  input  logic                  desc_push,
  input  logic [ADDR_BITS-1:0]  desc_addr,
  input  logic [4:0]            desc_chunks,
  input  logic                  desc_raw,
  input  logic [TAG_BITS-1:0]   desc_tag,
  input  logic                  desc_discard,
  output logic                  room,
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
  output logic                  straight,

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

  // DESCRIPTOR QUEUE
  logic [ADDR_BITS-1:0] entry_addr [2];    // next chunk to read
  logic [4:0]           entry_left [2];    // reads not yet issued
  logic [4:0]           entry_chunks [2];
  logic [1:0]           entry_raw;
  logic [TAG_BITS-1:0]  entry_tag [2];
  logic [1:0]           entry_discard;

  logic [1:0] write_pointer;
  logic [1:0] issue_pointer;
  logic [1:0] seg_pointer;
  logic [1:0] head_pointer;
  logic [1:0] queue_count;

  assign queue_count = write_pointer - head_pointer;
  assign room        = queue_count != 2'd2;
  assign held        = write_pointer != head_pointer;

  // READ ISSUE
  // Each entry and the incoming descriptor have their own incrementer, so the
  // grant only selects a value that is already there.
  logic                 pending;
  logic                 bypass;
  logic [4:0]           issue_left;
  logic                 last_read;
  logic [ADDR_BITS-1:0] entry_next [2];
  logic [ADDR_BITS-1:0] desc_next;
  logic [SLOT_BITS:0]   alloc_pointer;
  logic [$clog2(CREDIT_MAX+1)-1:0] credit;
  logic [5:0]           stored;           // beats of this engine waiting in the chunk buffer

  assign pending       = issue_pointer != write_pointer;
  assign bypass        = desc_push & ~pending;
  assign issue_request = (pending | desc_push) & (credit != '0) & (stored < 6'(STORED_MAX));
  assign issue_addr    = pending ? entry_addr[issue_pointer[0]] : desc_addr;
  assign issue_left    = pending ? entry_left[issue_pointer[0]] : desc_chunks;
  assign last_read     = issue_left == 5'd1;
  assign entry_next[0] = entry_addr[0] + ADDR_BITS'(1);
  assign entry_next[1] = entry_addr[1] + ADDR_BITS'(1);
  assign desc_next     = desc_addr + ADDR_BITS'(1);
  assign issue_slot    = {ENGINE_FIELD, alloc_pointer[SLOT_BITS-1:0]};

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      issue_pointer <= '0;
      alloc_pointer <= '0;
      entry_raw     <= '0;
      entry_discard <= '0;
      for (int k = 0; k < 2; k++) begin
        entry_addr[k]   <= '0;
        entry_left[k]   <= '0;
        entry_chunks[k] <= '0;
        entry_tag[k]    <= '0;
      end
    end else begin
      entry_discard <= entry_discard | {2{cxl_reset}};

      if (desc_push) begin
        entry_addr[write_pointer[0]]    <= (bypass & issue_grant) ? desc_next : desc_addr;
        entry_left[write_pointer[0]]    <= (bypass & issue_grant) ? desc_chunks - 5'd1 : desc_chunks;
        entry_chunks[write_pointer[0]]  <= desc_chunks;
        entry_raw[write_pointer[0]]     <= desc_raw;
        entry_tag[write_pointer[0]]     <= desc_tag;
        entry_discard[write_pointer[0]] <= desc_discard | cxl_reset;
        write_pointer                   <= write_pointer + 2'd1;
      end

      if (issue_grant & pending) begin
        entry_addr[issue_pointer[0]] <= entry_next[issue_pointer[0]];
        entry_left[issue_pointer[0]] <= issue_left - 5'd1;
      end

      if (issue_grant & last_read) begin
        issue_pointer <= issue_pointer + 2'd1;
      end

      if (issue_grant) begin
        alloc_pointer <= alloc_pointer + 1'b1;
      end
    end
  end

  // READ PACING
  // Reads are paced to the engine's raw copy rate, so a returned beat tends to
  // be the next one that the engine needs and goes straight to it. A read that
  // lands early costs a buffer write and a read, and the banks only have room
  // for one of these per beat at the full rate.
  logic [$clog2(READ_INTERVAL)-1:0] pace_count;
  logic                             tick;
  logic                             gain;

  assign tick = pace_count == ($clog2(READ_INTERVAL))'(READ_INTERVAL - 1);
  assign gain = tick & (credit != ($clog2(CREDIT_MAX+1))'(CREDIT_MAX));

  always_ff @(posedge clk) begin
    if (reset) begin
      pace_count <= '0;
      credit     <= ($clog2(CREDIT_MAX+1))'(CREDIT_MAX);
    end else begin
      pace_count <= tick ? '0 : pace_count + 1'b1;
      if (gain & ~issue_grant) begin
        credit <= credit + 1'b1;
      end else if (~gain & issue_grant) begin
        credit <= credit - 1'b1;
      end
    end
  end

  // SEGMENT HAND-OVER
  logic [SLOT_BITS:0] seg_end;    // ring position after the last slot of the segments handed over

  assign seg_valid   = seg_pointer != write_pointer;
  assign seg_raw     = entry_raw[seg_pointer[0]];
  assign seg_tag     = entry_tag[seg_pointer[0]];
  assign seg_chunks  = entry_chunks[seg_pointer[0]];
  assign seg_discard = entry_discard[seg_pointer[0]] | cxl_reset;

  always_ff @(posedge clk) begin
    if (reset) begin
      seg_pointer <= '0;
      seg_end     <= '0;
    end else if (seg_valid & seg_ready) begin
      seg_pointer <= seg_pointer + 2'd1;
      seg_end     <= seg_end + (SLOT_BITS + 1)'(seg_chunks);
    end
  end

  // BEAT DELIVERY
  logic [SLOTS_PER_ENGINE-1:0] arrived0;
  logic [SLOTS_PER_ENGINE-1:0] arrived1;
  logic [SLOT_BITS+1:0]        deliver_pointer;   // {ring position, beat} of the next beat to send
  logic [SLOT_BITS+1:0]        deliver_after;
  logic [SLOT_BITS+1:0]        take_pointer;      // {ring position, beat} of the next beat the engine takes
  logic [SLOT_BITS-1:0]        deliver_slot;
  logic                        deliver_beat;
  logic [SLOT_BITS-1:0]        take_slot;
  logic                        live;
  logic                        in_buffer;         // the beat at deliver_pointer is in the chunk buffer
  logic                        presented;         // buffer data for this engine is on the read port
  logic                        straight_hit;
  logic                        advance;
  logic                        taken;
  logic                        slot_free;
  logic                        clear_valid;
  logic [SLOT_BITS-1:0]        clear_slot;

  assign deliver_slot  = deliver_pointer[SLOT_BITS:1];
  assign deliver_beat  = deliver_pointer[0];
  assign deliver_after = deliver_pointer + 1'b1;
  assign take_slot     = take_pointer[SLOT_BITS:1];
  assign live          = deliver_pointer[SLOT_BITS+1:1] != seg_end;
  assign read_request  = live & in_buffer & beat_ready & ~presented;
  assign read_row      = {ENGINE_FIELD, deliver_slot, deliver_beat};

  assign straight_hit = return_valid & live & ~presented & (return_slot == deliver_slot) & (return_beat == deliver_beat);
  assign straight     = straight_hit & beat_ready;
  assign advance      = read_grant | straight;

  assign beat_valid = presented | straight_hit;
  assign beat_data  = presented ? buffer_data : return_data;
  assign taken      = beat_valid & beat_ready;
  assign slot_free  = taken & take_pointer[0];

  // Whether a beat is in the buffer is looked up one cycle ahead, for the
  // beat that deliver_pointer will point at, to keep the slot multiplexer out
  // of the bank arbitration. A slot that is cleared at this edge reads as
  // empty.
  function automatic logic buffered(logic [SLOT_BITS-1:0] slot, logic beat);
    logic kept;
    logic written;
    kept    = (beat ? arrived1[slot] : arrived0[slot]) & ~(clear_valid & (clear_slot == slot));
    written = return_valid & (return_slot == slot) & (return_beat == beat);
    return kept | written;
  endfunction

  always_ff @(posedge clk) begin
    if (reset) begin
      deliver_pointer <= '0;
      take_pointer    <= '0;
      presented       <= 1'b0;
      in_buffer       <= 1'b0;
    end else begin
      presented <= read_grant;

      if (advance) begin
        deliver_pointer <= deliver_after;
        in_buffer       <= buffered(deliver_after[SLOT_BITS:1], deliver_after[0]);
      end else begin
        in_buffer <= buffered(deliver_slot, deliver_beat);
      end

      if (taken) begin
        take_pointer <= take_pointer + 1'b1;
      end
    end
  end

  // A lane whose beats pile up in the buffer has fallen behind its returns,
  // so it issues nothing until it has caught up. Without this, beats that are
  // written and read back use up the banks and the lane never catches up.
  always_ff @(posedge clk) begin
    if (reset) begin
      stored <= '0;
    end else if (return_valid & ~straight & ~read_grant) begin
      stored <= stored + 6'd1;
    end else if (read_grant & ~(return_valid & ~straight)) begin
      stored <= stored - 6'd1;
    end
  end

  // SLOT STATE
  // A freed slot is cleared one edge later, which keeps the engine handshake
  // out of the slot decoders. No read of the slot can return before then.
  always_ff @(posedge clk) begin
    if (reset) begin
      clear_valid <= 1'b0;
      clear_slot  <= '0;
      arrived0    <= '0;
      arrived1    <= '0;
    end else begin
      clear_valid <= slot_free;
      clear_slot  <= take_slot;
      for (int s = 0; s < SLOTS_PER_ENGINE; s++) begin
        if (clear_valid & (clear_slot == SLOT_BITS'(s))) begin
          arrived0[s] <= 1'b0;
          arrived1[s] <= 1'b0;
        end else if (return_valid & (return_slot == SLOT_BITS'(s))) begin
          if (return_beat) begin
            arrived1[s] <= 1'b1;
          end else begin
            arrived0[s] <= 1'b1;
          end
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
      if (head_taken == entry_chunks[head_pointer[0]] - 5'd1) begin
        head_pointer <= head_pointer + 2'd1;
        head_taken   <= '0;
      end else begin
        head_taken <= head_taken + 5'd1;
      end
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!presented || beat_ready)
        else $error("engine %0d dropped beat_ready under a buffer read", ENGINE);
      assert (!desc_push || (desc_chunks != 5'd0 && desc_chunks <= 5'd16))
        else $error("engine %0d descriptor with %0d chunks", ENGINE, desc_chunks);
      assert ((alloc_pointer - take_pointer[SLOT_BITS+1:1]) <= (SLOT_BITS + 1)'(SLOTS_PER_ENGINE))
        else $error("engine %0d slot ring overrun", ENGINE);
    end
  end

endmodule
