module bsa_tbuf
  import bsa_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   scan_en,

  // match ports, registered
  input  logic [LINE_BITS-1:0]                   snoop_match_addr,
  output logic [TB_ENTRIES-1:0]                  snoop_match,
  input  logic [LINE_BITS-1:0]                   ar_match_addr,
  input  logic [ACE_ID_BITS-1:0]                 ar_match_id,
  output logic                                   ar_match,
  output logic                                   ar_match_home,
  output logic                                   ar_tail_found,
  output logic [ENTRY_BITS-1:0]                  ar_tail_entry,
  input  logic [LINE_BITS-1:0]                   aw_match_addr,
  output logic                                   aw_match,
  output logic                                   aw_match_home,
  output logic                                   aw_cross,
  output logic [ENTRY_BITS-1:0]                  aw_cross_entry,
  output logic                                   aw_cross_keep,

  // a WriteBack accepted by the port at the last edge, and the WriteBacks
  // that the port holds: its head, and the entry behind it on the last line
  input  logic                                   aw_accepted,
  input  logic [LINE_BITS-1:0]                   aw_accepted_line,
  input  logic                                   aw_head_held,
  input  logic                                   aw_head_evict,
  input  logic                                   aw_second_back,

  // an AW that the cluster shows on the ACE port and that was not taken
  input  logic                                   aw_shown_valid,
  input  logic                                   aw_shown_ready,
  input  logic [LINE_BITS-1:0]                   aw_shown_line,
  output logic                                   aw_cross_ok,

  // resources for the next issue
  output logic [ENTRY_BITS-1:0]                  request_entry,
  output logic [ENTRY_BITS-1:0]                  held_entry,
  output logic                                   request_ok,
  output logic                                   held_ok,
  output logic                                   slot_ok,
  output logic                                   down_ok,
  output logic                                   snoop_entry_free,

  // room for the AR and AW that the port holds and one more of each
  input  logic [1:0]                             port_reads,
  input  logic [1:0]                             port_writes,
  output logic                                   accept_ok,

  // allocation at issue
  input  logic                                   alloc_request,
  input  logic [2:0]                             alloc_kind,
  input  logic [LINE_BITS-1:0]                   alloc_addr,
  input  logic [ACE_ID_BITS-1:0]                 alloc_id,
  input  logic                                   alloc_unique,
  input  logic                                   alloc_pred_found,
  input  logic [ENTRY_BITS-1:0]                  alloc_pred,
  input  logic                                   alloc_held,
  input  logic                                   alloc_slot,
  input  logic                                   alloc_cross,
  input  logic                                   alloc_keep,
  input  logic [ENTRY_BITS-1:0]                  alloc_keep_entry,

  // decision of a cluster or entry op
  input  logic                                   dec_valid,
  input  logic [ENTRY_BITS-1:0]                  dec_entry,
  input  logic [2:0]                             dec_action,
  input  logic [2:0]                             dec_way,
  input  logic                                   dec_held_valid,
  input  logic [ENTRY_BITS-1:0]                  dec_held_entry,
  input  logic                                   dec_victim,
  input  logic                                   dec_victim_unique,
  input  logic [LINE_BITS-1:0]                   dec_victim_addr,

  // ops that entries issue into the banks
  output logic                                   entry_op_valid,
  output logic [ENTRY_BITS-1:0]                  entry_op_entry,
  output logic [2:0]                             entry_op_kind,
  output logic [LINE_BITS-1:0]                   entry_op_addr,
  output logic [2:0]                             entry_op_way,
  output logic [2:0]                             entry_op_state,
  input  logic                                   entry_op_take,

  // snoop decisions
  input  logic                                   snoop_alloc,
  input  logic [LINE_BITS-1:0]                   snoop_alloc_addr,
  input  logic [SNOOP_ID_BITS-1:0]               snoop_alloc_id,
  input  logic                                   snoop_alloc_invalid,
  input  logic                                   snoop_alloc_pin,
  input  logic                                   snoop_alloc_unique,
  input  logic [2:0]                             snoop_alloc_way,
  input  logic                                   snoop_cancel,
  input  logic [ENTRY_BITS-1:0]                  snoop_cancel_entry,

  // channel events
  input  logic                                   req_take,
  input  logic                                   dat_read,
  input  logic                                   dat_line,
  input  logic                                   dat_comp,
  input  logic [ENTRY_BITS-1:0]                  dat_entry,
  input  logic                                   dat_unique,
  input  logic                                   token_take,
  input  logic                                   rack_valid,
  input  logic [ENTRY_BITS-1:0]                  rack_entry,
  input  logic                                   rsp_take,
  input  logic                                   wbdata_take,
  input  logic                                   upout_done,
  input  logic [ENTRY_BITS-1:0]                  upout_entry,
  input  logic                                   left_valid,
  input  logic [ENTRY_BITS-1:0]                  left_entry,
  input  logic                                   w_done,
  input  logic [ENTRY_BITS-1:0]                  w_entry,
  input  logic                                   w_kept,
  input  logic [ENTRY_BITS-1:0]                  w_kept_entry,
  input  logic                                   b_take,
  input  logic [ENTRY_BITS-1:0]                  b_entry,
  input  logic                                   wack_valid,
  input  logic [ENTRY_BITS-1:0]                  wack_entry,
  input  logic                                   ac_take,
  input  logic                                   cr_valid,
  input  logic [ENTRY_BITS-1:0]                  cr_entry,
  input  logic                                   cr_data,
  input  logic                                   cd_done,
  input  logic [ENTRY_BITS-1:0]                  cd_entry,
  input  logic                                   slot_release,
  input  logic [SLOT_BITS-1:0]                   slot_release_index,
  input  logic                                   down_leave,

  // requests on home_req
  output logic                                   req_valid,
  output logic [ENTRY_BITS-1:0]                  req_entry,
  output logic [1:0]                             req_op,
  output logic [LINE_BITS-1:0]                   req_addr,

  // responses without data on home_rsp
  output logic                                   rsp_valid,
  output logic [1:0]                             rsp_kind,
  output logic [SNOOP_ID_BITS-1:0]               rsp_id,
  output logic                                   rsp_shared,
  output logic [1:0]                             rsp_bank,
  output logic [SET_BITS-1:0]                    rsp_set,
  output logic [2:0]                             rsp_way,

  // WB_DATA lines to queue
  output logic                                   wbdata_valid,
  output logic [ENTRY_BITS-1:0]                  wbdata_entry,
  output logic [SLOT_BITS-1:0]                   wbdata_slot,

  // snoop answers from W beats kept for an AC snoop
  output logic                                   kept_valid,
  output logic [ENTRY_BITS-1:0]                  kept_entry,
  input  logic                                   kept_take,

  // AC snoops, and the AC valid and ready of the ACE port
  input  logic                                   ac_shown_valid,
  input  logic                                   ac_shown_ready,
  output logic                                   ac_valid,
  output logic [ENTRY_BITS-1:0]                  ac_entry,
  output logic [LINE_BITS-1:0]                   ac_addr,
  output logic [3:0]                             ac_snoop,

  // CleanUnique answers to place in the down fifo
  output logic                                   token_valid,
  output logic [ENTRY_BITS-1:0]                  token_entry,

  // entry contents for the channels and the resolver
  output logic [TB_ENTRIES-1:0]                  entry_parks,
  output logic [TB_ENTRIES-1:0]                  entry_final_shared,
  output logic [TB_ENTRIES-1:0]                  entry_unique_update,
  output logic [TB_ENTRIES-1:0]                  entry_data,
  output logic [TB_ENTRIES-1:0]                  entry_wait_read,
  output logic [TB_ENTRIES-1:0]                  entry_wait_unique,
  output logic [TB_ENTRIES-1:0]                  entry_wait_comp,
  output logic [TB_ENTRIES-1:0]                  entry_write_data,
  output logic [TB_ENTRIES-1:0]                  entry_bresp,
  output logic [TB_ENTRIES-1:0]                  entry_keep_cd,
  output logic [TB_ENTRIES-1:0][ACE_ID_BITS-1:0] entry_id,
  output logic [TB_ENTRIES-1:0][SLOT_BITS-1:0]   entry_slot,
  output logic [TB_ENTRIES-1:0]                  entry_shared,
  output logic [TB_SNOOP_RESERVE-1:0][SNOOP_ID_BITS-1:0] snoop_entry_id,
  output logic [TB_SNOOP_RESERVE-1:0]            pin_valid,
  output logic [TB_SNOOP_RESERVE-1:0][1:0]       pin_bank,
  output logic [TB_SNOOP_RESERVE-1:0][SET_BITS-1:0] pin_set,
  output logic [TB_SNOOP_RESERVE-1:0][2:0]       pin_way,
  output logic                                   empty,
  output logic                                   requests_empty,
  output logic [TB_ENTRIES-1:0]                  entry_retire
);

  localparam int N = TB_ENTRIES;
  localparam int G = TB_ENTRIES - TB_SNOOP_RESERVE;
  localparam int SLOTS = LINE_SLOTS - UP_SNOOP_RESERVE;
  localparam int COUNT_BITS = $clog2(N + 1);
  localparam int INDEX_BITS = $clog2(N);
  localparam logic [N-1:0] SNOOP_MASK = ~((N)'((1 << G) - 1));

  // entry kinds
  localparam logic [2:0] KIND_READ = 3'd0;
  localparam logic [2:0] KIND_CLEAN_UNIQUE = 3'd1;
  localparam logic [2:0] KIND_WRITE_BACK = 3'd2;
  localparam logic [2:0] KIND_VICTIM = 3'd3;
  localparam logic [2:0] KIND_SNOOP = 3'd4;

  // decision actions
  localparam logic [2:0] DEC_REQUEST = 3'd0;
  localparam logic [2:0] DEC_RETRY = 3'd1;
  localparam logic [2:0] DEC_DIRECT = 3'd2;
  localparam logic [2:0] DEC_WRITE_DATA = 3'd3;
  localparam logic [2:0] DEC_BRESP = 3'd4;
  localparam logic [2:0] DEC_UPDATED = 3'd5;
  localparam logic [2:0] DEC_DIRECT_HELD = 3'd6;

  typedef enum logic [4:0] {
    HELD,
    LOOKUP,
    RETRY,
    RETRY_ISSUED,
    REQUEST,
    WAIT,
    TOKEN,
    DELIVERED,
    UPDATE,
    UPDATE_ISSUED,
    ACK,
    WDATA,
    WBDATA,
    WBOUT,
    BRESP,
    WACK,
    ACSEND,
    CRWAIT,
    CDWAIT,
    DATAOUT,
    RESPOND,
    KEEPWAIT,
    SENDKEPT,
    LEAVING,
    CROSSWACK
  } phase_t;

  // lowest set bit
  function automatic logic [N-1:0] lowest(input logic [N-1:0] v);
    return v & (~v + 1'b1);
  endfunction

  function automatic logic [ENTRY_BITS-1:0] encode(input logic [N-1:0] onehot);
    logic [ENTRY_BITS-1:0] index;
    index = '0;
    for (int i = 0; i < N; i++) begin
      if (onehot[i]) begin
        index = index | ENTRY_BITS'(i);
      end
    end
    return index;
  endfunction

  function automatic logic [N-1:0] decode(input logic [ENTRY_BITS-1:0] index);
    logic [N-1:0] onehot;
    for (int i = 0; i < N; i++) begin
      onehot[i] = index == ENTRY_BITS'(i);
    end
    return onehot;
  endfunction

  // entry state
  logic [N-1:0]                   valid;
  phase_t [N-1:0]                 phase;
  logic [N-1:0][2:0]              kind;
  logic [N-1:0][LINE_BITS-1:0]    addr;
  logic [N-1:0][ACE_ID_BITS-1:0]  ace_id;
  logic [N-1:0][2:0]              way;
  logic [N-1:0][SLOT_BITS-1:0]    slot;
  logic [N-1:0]                   read_unique;
  logic [N-1:0]                   cancel;
  logic [N-1:0]                   direct;
  logic [N-1:0]                   blocked;
  logic [N-1:0]                   tail;
  logic [N-1:0]                   delivered;
  logic [N-1:0]                   final_unique;
  logic [N-1:0]                   shared;
  logic [N-1:0]                   was_unique;
  logic [N-1:0]                   keeping;
  logic [N-1:0]                   kept;
  logic [N-1:0]                   crossed;
  logic [N-1:0]                   b_done;
  logic [N-1:0]                   w_acked;
  logic [N-1:0]                   ac_wait;
  logic [N-1:0][ENTRY_BITS-1:0]   ac_wait_write;
  logic [N-1:0]                   cross_open;
  logic [N-1:0]                   cross_hold;
  logic [N-1:0][ENTRY_BITS-1:0]   pred;
  logic [TB_SNOOP_RESERVE-1:0][SNOOP_ID_BITS-1:0] snoop_id;
  logic [TB_SNOOP_RESERVE-1:0]    snoop_invalid;
  logic [TB_SNOOP_RESERVE-1:0]    pinned;
  logic [N-1:0]                   out_pending;

  // address matches
  logic [N-1:0] matchable;
  logic [N-1:0] snoop_hits;
  logic [N-1:0] ar_hits;
  logic [N-1:0] aw_hits;
  logic [N-1:0] ac_out;
  logic [N-1:0] last_hits;
  logic [N-1:0] port_backs;
  logic [N-1:0] crossing;
  logic [N-1:0] tail_hits;
  logic [N-1:0] settled;

  // a read whose COMP_ACK has been sent, or an entry leaving, no longer
  // waits on the home agent; registered, a cycle late, which only delays
  // the snoop ordering that it allows
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settled <= '0;
    end else begin
      for (int i = 0; i < N; i++) begin
        settled[i] <= valid[i]
                    && (phase[i] == LEAVING
                        || ((kind[i] == KIND_READ || kind[i] == KIND_CLEAN_UNIQUE)
                            && (phase[i] == UPDATE || phase[i] == UPDATE_ISSUED)));
      end
    end
  end

  always_comb begin
    for (int i = 0; i < N; i++) begin
      matchable[i] = valid[i] && phase[i] != HELD;
      snoop_hits[i] = matchable[i] && addr[i] == snoop_match_addr;
      ar_hits[i] = matchable[i] && addr[i] == ar_match_addr;
      aw_hits[i] = matchable[i] && addr[i] == aw_match_addr;
      ac_out[i] = (kind[i] == KIND_SNOOP || kind[i] == KIND_VICTIM)
                && (phase[i] == ACSEND || phase[i] == CRWAIT || (phase[i] == KEEPWAIT && !keeping[i]));
      last_hits[i] = addr[i] == aw_accepted_line;
      port_backs[i] = ((aw_accepted || aw_second_back) && last_hits[i])
                    || (aw_head_held && !aw_head_evict && aw_hits[i]);
      crossing[i] = crossed[i] || (aw_accepted && ac_out[i] && was_unique[i] && last_hits[i]);
      tail_hits[i] = valid[i] && tail[i] && ace_id[i] == ar_match_id;
    end
  end

  // a WriteBack of the line accepted before the CR response of the entry's
  // AC snoop. Every one that the port holds is noted, also one accepted
  // before the entry was made. The note lasts only while the entry waits for
  // AC or CR, so that no allocation has to clear it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      crossed <= '0;
    end else begin
      crossed <= valid & ac_out & (crossed | (was_unique & port_backs));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snoop_match <= '0;
      ar_match <= 1'b0;
      ar_match_home <= 1'b0;
      aw_match <= 1'b0;
      aw_match_home <= 1'b0;
      aw_cross <= 1'b0;
      aw_cross_entry <= '0;
      aw_cross_keep <= 1'b0;
      ar_tail_found <= 1'b0;
      ar_tail_entry <= '0;
    end else begin
      snoop_match <= snoop_hits & ~entry_retire;
      ar_match <= ar_hits != '0;
      ar_match_home <= (ar_hits & ~settled) != '0;
      aw_match <= (aw_hits & ~ac_out) != '0;
      aw_match_home <= (aw_hits & ~ac_out & ~settled) != '0;
      aw_cross <= (aw_hits & ac_out & ~entry_retire) != '0;
      aw_cross_entry <= encode(aw_hits & ac_out);
      aw_cross_keep <= (aw_hits & ac_out & was_unique & ~keeping) != '0;
      ar_tail_found <= tail_hits != '0;
      ar_tail_entry <= encode(tail_hits);
    end
  end

  // free entries and slots
  logic [N-1:0]              general_free;
  logic [N-1:0]              request_pick;
  logic [N-1:0]              held_pick;
  logic [N-1:0]              snoop_pick;
  logic [COUNT_BITS-1:0]     free_count;
  logic [SLOTS-1:0]          slot_used;
  logic [SLOTS-1:0]          slot_pick;
  logic [SLOT_BITS:0]        slot_count;
  logic [SLOT_BITS:0]        down_reserved;

  always_comb begin
    general_free = '0;
    for (int i = 0; i < G; i++) begin
      general_free[i] = !valid[i];
    end
    request_pick = lowest(general_free);
    held_pick = '0;
    for (int i = 0; i < G; i++) begin
      if (general_free[i]) begin
        held_pick = '0;
        held_pick[i] = 1'b1;
      end
    end
    snoop_pick = '0;
    for (int i = N - 1; i >= G; i--) begin
      if (!valid[i]) begin
        snoop_pick = '0;
        snoop_pick[i] = 1'b1;
      end
    end
    free_count = '0;
    for (int i = 0; i < G; i++) begin
      free_count = free_count + COUNT_BITS'(general_free[i]);
    end
    slot_pick = '0;
    slot_count = '0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (!slot_used[s]) begin
        slot_pick = '0;
        slot_pick[s] = 1'b1;
      end
      slot_count = slot_count + (SLOT_BITS + 1)'(!slot_used[s]);
    end
  end

  assign request_entry = encode(request_pick);
  assign held_entry = encode(held_pick);
  assign snoop_entry_free = snoop_pick != '0;

  logic [SLOT_BITS-1:0] free_slot;

  always_comb begin
    free_slot = '0;
    for (int s = 0; s < SLOTS; s++) begin
      if (slot_pick[s]) begin
        free_slot = free_slot | SLOT_BITS'(s);
      end
    end
  end

  // the counts are a cycle old, so what was taken at the last edge is
  // subtracted; what was freed only makes them low
  logic [1:0] allocated;

  assign allocated = 2'(alloc_request) + 2'(alloc_held);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_ok <= 1'b0;
      held_ok <= 1'b0;
      slot_ok <= 1'b0;
    end else begin
      request_ok <= free_count >= COUNT_BITS'(TB_VICTIM_RESERVE + 1) + COUNT_BITS'(allocated);
      held_ok <= free_count >= COUNT_BITS'(1) + COUNT_BITS'(allocated);
      slot_ok <= slot_count >= (SLOT_BITS + 1)'(1) + (SLOT_BITS + 1)'(alloc_slot);
    end
  end
  assign down_ok = down_reserved < (SLOT_BITS + 1)'(LINE_SLOTS);

  logic down_take;

  assign down_take = alloc_request && (alloc_kind == KIND_READ || alloc_kind == KIND_CLEAN_UNIQUE);

  // the port takes a new AR or AW only while every request that it holds,
  // and one more on each channel, will find its entries, slots and lines;
  // a read counts twice, for the victim entry that it reserves
  logic [COUNT_BITS+1:0] entries_needed;
  logic [SLOT_BITS+1:0]  slots_needed;
  logic [SLOT_BITS+1:0]  lines_needed;

  assign entries_needed = (COUNT_BITS + 2)'(TB_VICTIM_RESERVE) + (COUNT_BITS + 2)'(allocated)
                        + (COUNT_BITS + 2)'({port_reads, 1'b0}) + (COUNT_BITS + 2)'(port_writes)
                        + (COUNT_BITS + 2)'(3);
  assign slots_needed = (SLOT_BITS + 2)'(alloc_slot) + (SLOT_BITS + 2)'(port_reads)
                      + (SLOT_BITS + 2)'(port_writes) + (SLOT_BITS + 2)'(2);
  assign lines_needed = (SLOT_BITS + 2)'(down_reserved) + (SLOT_BITS + 2)'(down_take)
                      + (SLOT_BITS + 2)'(port_reads) + (SLOT_BITS + 2)'(1);
  assign accept_ok = (COUNT_BITS + 2)'(free_count) >= entries_needed
                  && (SLOT_BITS + 2)'(slot_count) >= slots_needed
                  && lines_needed <= (SLOT_BITS + 2)'(LINE_SLOTS);

  // room for what the port holds and one more write alone, which a write
  // that crosses an AC snoop is let in with
  logic write_ok;

  assign write_ok = (COUNT_BITS + 2)'(free_count) + (COUNT_BITS + 2)'(2) >= entries_needed
                  && (SLOT_BITS + 2)'(slot_count) + (SLOT_BITS + 2)'(1) >= slots_needed;

  // the cluster may hold a CR response until the B of its own write of the
  // line, so an AW that it shows for a line with an AC snoop outstanding is
  // let in without the room for a further AR that accept_ok keeps. A shown
  // AW that was not taken at the last edge is still shown.
  logic                 shown_waits;
  logic [LINE_BITS-1:0] shown_line;
  logic [N-1:0]         shown_hits;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shown_waits <= 1'b0;
    end else begin
      shown_waits <= aw_shown_valid && !aw_shown_ready;
    end
  end

  bsa_data_reg #(
    .WIDTH (LINE_BITS)
  ) u_shown_line (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (aw_shown_valid),
    .d       (aw_shown_line),
    .q       (shown_line)
  );

  always_comb begin
    for (int i = 0; i < N; i++) begin
      shown_hits[i] = valid[i] && ac_out[i] && addr[i] == shown_line;
    end
  end

  assign aw_cross_ok = shown_waits && !aw_shown_ready && shown_hits != '0 && write_ok;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      down_reserved <= '0;
    end else begin
      down_reserved <= down_reserved + (SLOT_BITS + 1)'(down_take) - (SLOT_BITS + 1)'(down_leave);
    end
  end

  // slot ownership
  logic [SLOTS-1:0] slot_take;
  logic [SLOTS-1:0] slot_drop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_used <= '0;
    end else begin
      slot_used <= (slot_used | slot_take) & ~slot_drop;
    end
  end

  // pickers
  logic [N-1:0] req_ready_entries;
  logic [N-1:0] rsp_ready_entries;
  logic [N-1:0] wbdata_ready_entries;
  logic [N-1:0] ac_ready_entries;
  logic [N-1:0] token_ready_entries;
  logic [N-1:0] entry_op_ready_entries;
  logic [N-1:0] req_pick;
  logic [N-1:0] rsp_pick;
  logic [N-1:0] wbdata_pick;
  logic [N-1:0] ac_pick;
  logic [N-1:0] token_pick;
  logic [N-1:0] entry_op_pick;
  logic [2:0]   pick_kind;
  logic [LINE_BITS-1:0] pick_addr;
  logic [2:0]   pick_way;
  logic [2:0]   pick_state;
  logic [N-1:0] kept_ready_entries;
  logic [N-1:0] kept_pick;

  always_comb begin
    for (int i = 0; i < N; i++) begin
      req_ready_entries[i] = valid[i] && phase[i] == REQUEST && !blocked[i];
      rsp_ready_entries[i] = valid[i] && (phase[i] == ACK || phase[i] == RESPOND || (phase[i] == WBDATA && cancel[i]));
      wbdata_ready_entries[i] = valid[i] && phase[i] == WBDATA && !cancel[i];
      ac_ready_entries[i] = valid[i] && phase[i] == ACSEND && !ac_wait[i];
      token_ready_entries[i] = valid[i] && phase[i] == TOKEN && !blocked[i];
      entry_op_ready_entries[i] = valid[i] && (phase[i] == UPDATE || phase[i] == RETRY);
      kept_ready_entries[i] = valid[i] && phase[i] == SENDKEPT;
    end
    req_pick = lowest(req_ready_entries);
    rsp_pick = lowest(rsp_ready_entries);
    wbdata_pick = lowest(wbdata_ready_entries);
    token_pick = lowest(token_ready_entries);
    entry_op_pick = lowest(entry_op_ready_entries);
    kept_pick = lowest(kept_ready_entries);

    // snoop entries first, they hold a CPU snoop
    ac_pick = lowest(ac_ready_entries & SNOOP_MASK);
    if (ac_pick == '0) begin
      ac_pick = lowest(ac_ready_entries);
    end
  end

  always_comb begin
    req_op = REQ_RD_SHARED;
    req_addr = '0;
    rsp_kind = RSP_COMP_ACK;
    rsp_id = '0;
    rsp_shared = 1'b0;
    rsp_bank = '0;
    rsp_set = '0;
    rsp_way = '0;
    wbdata_slot = '0;
    ac_addr = '0;
    ac_snoop = AC_CLEAN_INVALID;
    pick_kind = TAG_UPDATE;
    pick_addr = '0;
    pick_way = '0;
    pick_state = SHADOW_S;
    for (int i = 0; i < N; i++) begin
      if (req_pick[i]) begin
        req_addr = req_addr | addr[i];
        case (kind[i])
          KIND_READ: req_op = read_unique[i] ? REQ_RD_UNIQUE : REQ_RD_SHARED;
          KIND_CLEAN_UNIQUE: req_op = REQ_CLEAN_UNIQUE;
          default: req_op = REQ_WRITEBACK;
        endcase
      end
      if (rsp_pick[i]) begin
        rsp_bank = rsp_bank | addr[i][1:0];
        rsp_set = rsp_set | addr[i][SET_BITS+1:2];
        rsp_way = rsp_way | way[i];
        if (phase[i] == ACK) begin
          rsp_kind = RSP_COMP_ACK;
          rsp_id = SNOOP_ID_BITS'(i);
        end else if (phase[i] == WBDATA) begin
          rsp_kind = RSP_WB_DATA;
          rsp_id = SNOOP_ID_BITS'(i);
        end else begin
          rsp_kind = RSP_SNP_RESP;
          rsp_shared = shared[i];
          if (SNOOP_MASK[i]) begin
            rsp_id = snoop_id[(i - G) % TB_SNOOP_RESERVE];
          end
        end
      end
      if (wbdata_pick[i]) begin
        wbdata_slot = wbdata_slot | slot[i];
      end
      if (ac_pick[i]) begin
        ac_addr = ac_addr | addr[i];
        if (SNOOP_MASK[i] && !snoop_invalid[(i - G) % TB_SNOOP_RESERVE]) begin
          ac_snoop = AC_READ_SHARED;
        end
      end
      if (entry_op_pick[i]) begin
        pick_addr = pick_addr | addr[i];
        pick_way = pick_way | way[i];
        pick_state = final_unique[i] ? SHADOW_U : SHADOW_S;
        if (phase[i] == RETRY) begin
          pick_kind = TAG_READ;
        end else if (kind[i] == KIND_CLEAN_UNIQUE && !direct[i]) begin
          pick_kind = TAG_UNIQUE_UPDATE;
        end
      end
    end
  end

  assign req_valid = req_pick != '0;
  assign req_entry = encode(req_pick);
  assign rsp_valid = rsp_pick != '0;
  assign wbdata_valid = wbdata_pick != '0;
  assign wbdata_entry = encode(wbdata_pick);
  // an AC snoop is offered only while the port shows none or the one shown
  // is taken, so that it is shown from the next cycle and never waits unseen
  // in the port. ACREADY is a late input and only gates the offer.
  assign ac_valid = ac_pick != '0 && (!ac_shown_valid || ac_shown_ready);
  assign ac_entry = encode(ac_pick);
  assign token_valid = token_pick != '0;
  assign token_entry = encode(token_pick);
  // the entry op is offered from a register. An offered entry keeps its
  // phase until it is taken, and the cycle after a take offers nothing, so
  // that the taken entry has left UPDATE or RETRY when the next pick is made.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_op_valid <= 1'b0;
    end else begin
      entry_op_valid <= !entry_op_take && entry_op_pick != '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!entry_op_take) begin
      entry_op_entry <= encode(entry_op_pick);
      entry_op_kind <= pick_kind;
      entry_op_addr <= pick_addr;
      entry_op_way <= pick_way;
      entry_op_state <= pick_state;
    end
  end
  assign kept_valid = kept_pick != '0;
  assign kept_entry = encode(kept_pick);

  // the whole line is in the down fifo: a read of the same id may go
  logic                  wake;
  logic [ENTRY_BITS-1:0] wake_entry;

  // registered, which releases the next read of the ID a cycle later and
  // keeps the completion intake off the entry registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wake <= 1'b0;
    end else begin
      wake <= dat_line || token_take;
    end
  end

  always_ff @(posedge clk) begin
    wake_entry <= dat_line ? dat_entry : token_entry;
  end

  logic pred_waits;

  assign pred_waits = alloc_pred_found
                    && !delivered[INDEX_BITS'(alloc_pred)]
                    && !(wake && wake_entry == alloc_pred);

  // one-hot events
  logic [N-1:0] request_hit;
  logic [N-1:0] held_hit;
  logic [N-1:0] snoop_hit;
  logic [N-1:0] dec_hit;
  logic [N-1:0] dec_held_hit;
  logic [N-1:0] entry_op_hit;
  logic [N-1:0] cancel_hit;
  logic [N-1:0] req_hit;
  logic [N-1:0] dat_hit;
  logic [N-1:0] token_hit;
  logic [N-1:0] rack_hit;
  logic [N-1:0] rsp_hit;
  logic [N-1:0] wbdata_hit;
  logic [N-1:0] upout_hit;
  logic [N-1:0] left_hit;
  logic [N-1:0] w_hit;
  logic [N-1:0] b_hit;
  logic [N-1:0] wack_hit;
  logic [N-1:0] ac_hit;
  logic [N-1:0] cr_hit;
  logic [N-1:0] cd_hit;
  logic [N-1:0] pred_hit;
  logic [N-1:0] keep_hit;
  logic [N-1:0] cross_hit;
  logic [N-1:0] kept_hit;
  logic [N-1:0] send_kept_hit;

  assign request_hit = alloc_request ? request_pick : '0;
  assign held_hit = alloc_held ? held_pick : '0;
  assign snoop_hit = snoop_alloc ? snoop_pick : '0;
  assign dec_hit = dec_valid ? decode(dec_entry) : '0;
  assign dec_held_hit = dec_held_valid ? decode(dec_held_entry) : '0;
  assign entry_op_hit = entry_op_take ? decode(entry_op_entry) : '0;
  assign cancel_hit = snoop_cancel ? decode(snoop_cancel_entry) : '0;
  assign req_hit = req_take ? req_pick : '0;
  assign dat_hit = (dat_read || dat_comp) ? decode(dat_entry) : '0;
  assign token_hit = token_take ? token_pick : '0;
  assign rack_hit = rack_valid ? decode(rack_entry) : '0;
  assign rsp_hit = rsp_take ? rsp_pick : '0;
  assign wbdata_hit = wbdata_take ? wbdata_pick : '0;
  assign upout_hit = upout_done ? decode(upout_entry) : '0;
  assign left_hit = left_valid ? decode(left_entry) : '0;
  assign w_hit = w_done ? decode(w_entry) : '0;
  assign b_hit = b_take ? decode(b_entry) : '0;
  assign wack_hit = wack_valid ? decode(wack_entry) : '0;
  assign ac_hit = ac_take ? ac_pick : '0;
  assign cr_hit = cr_valid ? decode(cr_entry) : '0;
  assign cd_hit = cd_done ? decode(cd_entry) : '0;
  assign pred_hit = (alloc_request && alloc_pred_found) ? decode(alloc_pred) : '0;
  assign keep_hit = alloc_keep ? decode(alloc_keep_entry) : '0;
  assign cross_hit = (alloc_request && alloc_cross) ? decode(alloc_keep_entry) : '0;
  assign kept_hit = w_kept ? decode(w_kept_entry) : '0;
  assign send_kept_hit = kept_take ? kept_pick : '0;

  // slot changes
  always_comb begin
    slot_take = '0;
    slot_drop = '0;
    if (alloc_slot) begin
      slot_take = slot_pick;
    end
    if (slot_release && slot_release_index < SLOT_BITS'(SLOTS)) begin
      slot_drop[slot_release_index] = 1'b1;
    end
    for (int i = 0; i < G; i++) begin
      // a slot given back unused
      if ((dec_held_hit[i] && !dec_victim)
          || (dec_hit[i] && dec_action == DEC_BRESP)
          || (cr_hit[i] && kind[i] == KIND_VICTIM && !(cr_data && was_unique[i]) && !keeping[i] && !crossing[i])) begin
        slot_drop[slot[i]] = 1'b1;
      end
    end
  end

  // entries
  for (genvar i = 0; i < N; i++) begin : g_entry
    localparam bit SNOOP_ENTRY = i >= G;

    logic     free_now;
    logic     load_request;
    logic     load_held;
    logic     load_victim;
    logic     load_snoop;
    logic     retire;
    assign load_request = request_hit[i];
    assign load_held = held_hit[i];
    assign load_victim = dec_held_hit[i] && dec_victim;
    assign load_snoop = snoop_hit[i];

    // retire: the entry is free after this edge
    always_comb begin
      retire = 1'b0;
      case (phase[i])
        HELD: retire = dec_held_hit[i] && !dec_victim;
        DELIVERED: retire = rack_hit[i] && direct[i] && !final_unique[i];
        UPDATE_ISSUED: retire = dec_hit[i] && dec_action == DEC_UPDATED && !(out_pending[i] && !left_hit[i]);
        WACK: retire = wack_hit[i] && !(out_pending[i] && !left_hit[i]);
        LEAVING: retire = left_hit[i];
        CRWAIT: retire = cr_hit[i] && kind[i] == KIND_VICTIM && !(cr_data && was_unique[i]) && !keeping[i]
                       && !crossing[i];
        DATAOUT: retire = upout_hit[i] && !cross_hold[i];
        RESPOND: retire = rsp_hit[i] && !cross_hold[i];
        CROSSWACK: retire = !cross_hold[i];
        default: retire = 1'b0;
      endcase
    end

    assign free_now = retire;
    assign entry_retire[i] = retire;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid[i] <= 1'b0;
        phase[i] <= HELD;
      end else if (load_request || load_held || load_snoop) begin
        valid[i] <= 1'b1;
        phase[i] <= load_request ? (alloc_cross ? BRESP : LOOKUP) : (load_held ? HELD : ACSEND);
      end else if (free_now) begin
        valid[i] <= 1'b0;
      end else if (valid[i]) begin
        case (phase[i])
          HELD: begin
            if (load_victim) begin
              phase[i] <= ACSEND;
            end
          end
          LOOKUP, RETRY_ISSUED: begin
            if (dec_hit[i]) begin
              case (dec_action)
                DEC_REQUEST: phase[i] <= REQUEST;
                DEC_RETRY: phase[i] <= RETRY;
                DEC_DIRECT, DEC_DIRECT_HELD: phase[i] <= TOKEN;
                DEC_WRITE_DATA: phase[i] <= WDATA;
                default: phase[i] <= BRESP;
              endcase
            end
          end
          RETRY: begin
            if (entry_op_hit[i]) begin
              phase[i] <= RETRY_ISSUED;
            end
          end
          REQUEST: begin
            if (req_hit[i]) begin
              phase[i] <= WAIT;
            end
          end
          WAIT: begin
            if (dat_hit[i]) begin
              if (kind[i] == KIND_READ) begin
                phase[i] <= DELIVERED;
              end else if (kind[i] == KIND_CLEAN_UNIQUE) begin
                phase[i] <= TOKEN;
              end else begin
                phase[i] <= WBDATA;
              end
            end
          end
          TOKEN: begin
            if (token_hit[i]) begin
              phase[i] <= DELIVERED;
            end
          end
          DELIVERED: begin
            if (rack_hit[i]) begin
              phase[i] <= direct[i] ? UPDATE : ACK;
            end
          end
          UPDATE: begin
            if (entry_op_hit[i]) begin
              phase[i] <= UPDATE_ISSUED;
            end
          end
          UPDATE_ISSUED: begin
            if (dec_hit[i] && dec_action == DEC_UPDATED) begin
              phase[i] <= LEAVING;
            end
          end
          ACK: begin
            if (rsp_hit[i]) begin
              phase[i] <= UPDATE;
            end
          end
          WDATA: begin
            if (w_hit[i]) begin
              phase[i] <= REQUEST;
            end
          end
          WBDATA: begin
            if (wbdata_hit[i]) begin
              phase[i] <= WBOUT;
            end else if (rsp_hit[i]) begin
              phase[i] <= (kind[i] == KIND_VICTIM || w_acked[i] || wack_hit[i]) ? LEAVING : WACK;
            end
          end
          WBOUT: begin
            if (upout_hit[i]) begin
              phase[i] <= (kind[i] == KIND_VICTIM || w_acked[i] || wack_hit[i]) ? LEAVING : WACK;
            end
          end
          WACK: begin
            if (wack_hit[i]) begin
              phase[i] <= LEAVING;
            end
          end
          BRESP: begin
            if (b_hit[i]) begin
              phase[i] <= WACK;
            end
          end
          ACSEND: begin
            if (ac_hit[i]) begin
              phase[i] <= CRWAIT;
            end
          end
          CRWAIT: begin
            if (cr_hit[i]) begin
              if (cr_data && (kind[i] == KIND_SNOOP || was_unique[i])) begin
                phase[i] <= CDWAIT;
              end else if (keeping[i] || crossing[i]) begin
                if (kept[i] || kept_hit[i]) begin
                  phase[i] <= (kind[i] == KIND_SNOOP) ? SENDKEPT : REQUEST;
                end else begin
                  phase[i] <= KEEPWAIT;
                end
              end else begin
                phase[i] <= RESPOND;
              end
            end
          end
          KEEPWAIT: begin
            if (kept_hit[i]) begin
              phase[i] <= (kind[i] == KIND_SNOOP) ? SENDKEPT : REQUEST;
            end
          end
          SENDKEPT: begin
            if (send_kept_hit[i]) begin
              phase[i] <= DATAOUT;
            end
          end
          DATAOUT: begin
            if (upout_hit[i]) begin
              phase[i] <= CROSSWACK;
            end
          end
          RESPOND: begin
            if (rsp_hit[i]) begin
              phase[i] <= CROSSWACK;
            end
          end

          CDWAIT: begin
            if (cd_hit[i]) begin
              phase[i] <= (kind[i] == KIND_SNOOP) ? DATAOUT : REQUEST;
            end
          end
          default: begin
          end
        endcase
      end
    end

    // contents
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        kind[i] <= KIND_READ;
        cancel[i] <= 1'b0;
        direct[i] <= 1'b0;
        blocked[i] <= 1'b0;
        tail[i] <= 1'b0;
        delivered[i] <= 1'b0;
        final_unique[i] <= 1'b0;
        shared[i] <= 1'b0;
        read_unique[i] <= 1'b0;
        was_unique[i] <= 1'b0;
        keeping[i] <= 1'b0;
        kept[i] <= 1'b0;
        b_done[i] <= 1'b0;
        w_acked[i] <= 1'b0;
        out_pending[i] <= 1'b0;
      end else begin
        if (load_request || load_held || load_snoop) begin
          keeping[i] <= 1'b0;
          kept[i] <= 1'b0;
          b_done[i] <= 1'b0;
          w_acked[i] <= 1'b0;
          out_pending[i] <= 1'b0;
        end else begin
          if ((rsp_hit[i] && phase[i] != RESPOND) || (upout_hit[i] && phase[i] == WBOUT)) begin
            out_pending[i] <= 1'b1;
          end else if (left_hit[i]) begin
            out_pending[i] <= 1'b0;
          end
          if (keep_hit[i]) begin
            keeping[i] <= 1'b1;
          end
          if (kept_hit[i]) begin
            kept[i] <= 1'b1;
          end
          if (b_hit[i]) begin
            b_done[i] <= 1'b1;
          end
          if (wack_hit[i]) begin
            w_acked[i] <= 1'b1;
          end
        end
        if (dec_held_hit[i]) begin
          was_unique[i] <= dec_victim_unique;
        end else if (load_snoop) begin
          was_unique[i] <= snoop_alloc_unique;
        end
        if (load_request) begin
          kind[i] <= alloc_kind;
          read_unique[i] <= alloc_unique;
          cancel[i] <= 1'b0;
          direct[i] <= 1'b0;
          blocked[i] <= (alloc_kind == KIND_READ || alloc_kind == KIND_CLEAN_UNIQUE) && pred_waits;
          tail[i] <= alloc_kind == KIND_READ || alloc_kind == KIND_CLEAN_UNIQUE;
          delivered[i] <= 1'b0;
          final_unique[i] <= 1'b0;
        end else if (load_held) begin
          kind[i] <= KIND_VICTIM;
          cancel[i] <= 1'b0;
          direct[i] <= 1'b0;
          blocked[i] <= 1'b0;
          tail[i] <= 1'b0;
        end else if (load_snoop) begin
          kind[i] <= KIND_SNOOP;
          cancel[i] <= 1'b0;
          direct[i] <= 1'b0;
          blocked[i] <= 1'b0;
          tail[i] <= 1'b0;
          shared[i] <= !snoop_alloc_invalid;
        end else begin
          if (free_now || pred_hit[i]) begin
            tail[i] <= 1'b0;
          end
          if (dec_hit[i] && (dec_action == DEC_DIRECT || dec_action == DEC_DIRECT_HELD)) begin
            direct[i] <= 1'b1;
          end
          if (dec_hit[i] && dec_action == DEC_DIRECT_HELD) begin
            final_unique[i] <= 1'b1;
          end
          if (cancel_hit[i]) begin
            cancel[i] <= 1'b1;
          end
          if (wake && blocked[i] && pred[i] == wake_entry) begin
            blocked[i] <= 1'b0;
          end
          if (wake && wake_entry == ENTRY_BITS'(i)) begin
            delivered[i] <= 1'b1;
          end
          if (dat_hit[i] && dat_read) begin
            final_unique[i] <= dat_unique;
          end
          if (dat_hit[i] && !dat_read && kind[i] == KIND_CLEAN_UNIQUE) begin
            final_unique[i] <= 1'b1;
          end
        end
      end
    end

    logic [LINE_BITS-1:0] addr_next;

    // a held entry takes the victim line at every decision, because the
    // victim choice is late and the entry leaves when there is none
    always_comb begin
      addr_next = snoop_alloc_addr;
      if (load_request) begin
        addr_next = alloc_addr;
      end else if (dec_held_hit[i]) begin
        addr_next = dec_victim_addr;
      end
    end

    bsa_data_reg #(
      .WIDTH (LINE_BITS)
    ) u_addr (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (load_request || dec_held_hit[i] || load_snoop),
      .d       (addr_next),
      .q       (addr[i])
    );

    always_ff @(posedge clk) begin
      if (load_request) begin
        ace_id[i] <= alloc_id;
        pred[i] <= alloc_pred;
      end
    end

    always_ff @(posedge clk) begin
      if (dec_hit[i] && (dec_action == DEC_REQUEST || dec_action == DEC_DIRECT_HELD)) begin
        way[i] <= dec_way;
      end else if (load_snoop) begin
        way[i] <= snoop_alloc_way;
      end
    end

    // an AC snoop that a write crossed before it was shown waits for the
    // WACK of that write, since the cluster may see no snoop of the line
    // between B and WACK; a later crossing write takes the wait over
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        ac_wait[i] <= 1'b0;
      end else if (load_request || load_held || load_snoop) begin
        ac_wait[i] <= 1'b0;
      end else if (cross_hit[i] && phase[i] == ACSEND && !ac_hit[i]) begin
        ac_wait[i] <= 1'b1;
      end else if (wack_valid && wack_entry == ac_wait_write[i]) begin
        ac_wait[i] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (cross_hit[i]) begin
        ac_wait_write[i] <= request_entry;
      end
    end

    // a ReadShared snoop leaves the line in S, so a snoop entry that a write
    // crossed stays, pinning the way and parking snoops of the line, until
    // that write's WACK: the cluster may see no snoop of the line between
    // B and WACK
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        cross_open[i] <= 1'b0;
      end else if (load_request || load_held || load_snoop) begin
        cross_open[i] <= 1'b0;
      end else if (cross_hit[i]) begin
        cross_open[i] <= 1'b1;
      end else if (wack_valid && wack_entry == ac_wait_write[i]) begin
        cross_open[i] <= 1'b0;
      end
    end

    assign cross_hold[i] = SNOOP_ENTRY && shared[i]
                         && (cross_hit[i] || (cross_open[i] && !(wack_valid && wack_entry == ac_wait_write[i])));

    if (SNOOP_ENTRY) begin : g_snoop
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          pinned[i - G] <= 1'b0;
        end else if (load_snoop) begin
          pinned[i - G] <= snoop_alloc_pin;
        end else if (free_now) begin
          pinned[i - G] <= 1'b0;
        end
      end

      always_ff @(posedge clk) begin
        if (load_snoop) begin
          snoop_id[i - G] <= snoop_alloc_id;
          snoop_invalid[i - G] <= snoop_alloc_invalid;
        end
      end

      assign slot[i] = SLOT_BITS'(SLOTS + i - G);
    end else begin : g_general
      always_ff @(posedge clk) begin
        if (((load_request && !alloc_held) || load_held) && alloc_slot) begin
          slot[i] <= free_slot;
        end
      end
    end

    // how a snoop treats the entry
    always_comb begin
      entry_parks[i] = 1'b0;
      entry_data[i] = 1'b0;
      if (valid[i]) begin
        case (kind[i])
          KIND_READ, KIND_CLEAN_UNIQUE: begin
            entry_parks[i] = phase[i] == LOOKUP || phase[i] == TOKEN || phase[i] == DELIVERED
                           || phase[i] == UPDATE || phase[i] == UPDATE_ISSUED || phase[i] == ACK;
          end
          KIND_WRITE_BACK: begin
            entry_parks[i] = phase[i] == LOOKUP || phase[i] == WDATA || phase[i] == WBDATA || phase[i] == WBOUT;
            entry_data[i] = (phase[i] == REQUEST || phase[i] == WAIT) && !cancel[i];
          end
          KIND_VICTIM: begin
            entry_parks[i] = phase[i] == ACSEND || phase[i] == CRWAIT || phase[i] == CDWAIT || phase[i] == KEEPWAIT
                           || phase[i] == WBDATA || phase[i] == WBOUT;
            entry_data[i] = (phase[i] == REQUEST || phase[i] == WAIT) && !cancel[i];
          end
          default: begin
            entry_parks[i] = phase[i] != HELD;
          end
        endcase
      end
    end

    // COMP_ACK passed on, the line ends in S
    assign entry_final_shared[i] = valid[i] && kind[i] == KIND_READ && !final_unique[i]
                                 && (phase[i] == UPDATE || phase[i] == UPDATE_ISSUED);

    // COMP_ACK passed on, or RACK of one answered at once; a snoop parks
    // only where the line is held
    assign entry_unique_update[i] = valid[i] && kind[i] == KIND_CLEAN_UNIQUE
                                  && (phase[i] == UPDATE || phase[i] == UPDATE_ISSUED);

    assign entry_wait_read[i] = valid[i] && phase[i] == WAIT && kind[i] == KIND_READ;
    assign entry_wait_unique[i] = read_unique[i];
    assign entry_wait_comp[i] = valid[i] && phase[i] == WAIT && kind[i] != KIND_READ;
    assign entry_write_data[i] = valid[i] && phase[i] == WDATA;
    assign entry_bresp[i] = valid[i] && kind[i] == KIND_WRITE_BACK && !b_done[i]
                          && (phase[i] == BRESP || phase[i] == REQUEST || phase[i] == WAIT || phase[i] == WBDATA
                              || phase[i] == WBOUT || phase[i] == WACK);
    assign entry_keep_cd[i] = kind[i] == KIND_SNOOP || was_unique[i];
    assign entry_id[i] = ace_id[i];
    assign entry_slot[i] = slot[i];
    assign entry_shared[i] = shared[i];
  end

  always_comb begin
    for (int p = 0; p < TB_SNOOP_RESERVE; p++) begin
      pin_valid[p] = valid[G + p] && pinned[p];
      pin_bank[p] = addr[G + p][1:0];
      pin_set[p] = addr[G + p][SET_BITS+1:2];
      pin_way[p] = way[G + p];
    end
  end

  assign snoop_entry_id = snoop_id;
  assign empty = valid == '0;
  always_comb begin
    requests_empty = 1'b1;
    for (int i = 0; i < G; i++) begin
      if (valid[i] && phase[i] != HELD && kind[i] != KIND_VICTIM) begin
        requests_empty = 1'b0;
      end
    end
  end

  // checks wait for a first reset, as the partition's reset comes from a
  // register of the top that can start released
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  a_one_alloc : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    (request_hit & held_hit) == '0);
  a_request_free : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    alloc_request |-> request_pick != '0);
  a_held_free : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    alloc_held |-> held_pick != '0);
  a_snoop_free : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    snoop_alloc |-> snoop_pick != '0);
  a_down_bound : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    down_reserved <= (SLOT_BITS + 1)'(LINE_SLOTS));

endmodule
