module bsa_xres
  import bsa_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,

  // run control
  input  logic                                   run,
  input  logic                                   stop,
  input  logic                                   lines_held,
  input  logic                                   write_room,
  output logic                                   busy,

  // snoop queue
  input  logic                                   snoop_valid,
  input  logic [1:0]                             snoop_index,
  input  logic                                   snoop_op,
  input  logic [LINE_BITS-1:0]                   snoop_addr,
  input  logic [SNOOP_ID_BITS-1:0]               snoop_id,
  output logic                                   snoop_take,
  output logic                                   decide_valid,
  output logic [1:0]                             decide_index,
  output logic                                   decide_done,
  output logic                                   decide_answer,
  output logic                                   decide_shared,
  output logic                                   decide_wait_entry,
  output logic [ENTRY_BITS-1:0]                  decide_entry,
  input  logic [SNOOP_QUEUE_DEPTH-1:0]           pending_ar_valid,
  input  logic [SNOOP_QUEUE_DEPTH-1:0]           pending_aw_valid,
  input  logic [SNOOP_QUEUE_DEPTH-1:0][LINE_BITS-1:0] pending_addr,
  input  logic [SNOOP_QUEUE_DEPTH-1:0]           pending_invalid,
  output logic                                   ar_before,
  output logic                                   aw_before,
  output logic                                   aw_overtakes,
  output logic                                   ar_stuck,
  output logic                                   aw_stuck,

  // ar and aw heads of the ace port
  input  logic                                   ar_valid,
  output logic                                   ar_ready,
  input  logic [LINE_BITS-1:0]                   ar_addr,
  input  logic [1:0]                             ar_kind,
  input  logic [ACE_ID_BITS-1:0]                 ar_id,
  input  logic                                   aw_valid,
  output logic                                   aw_ready,
  input  logic [LINE_BITS-1:0]                   aw_addr,
  input  logic                                   aw_kind,
  input  logic [ACE_ID_BITS-1:0]                 aw_id,
  input  logic                                   ar_held,
  input  logic                                   ar_second_any,
  input  logic                                   aw_held,

  // transient buffer
  output logic [LINE_BITS-1:0]                   snoop_match_addr,
  input  logic [TB_ENTRIES-1:0]                  snoop_match,
  input  logic                                   ar_match,
  input  logic                                   ar_match_home,
  input  logic                                   ar_tail_found,
  input  logic [ENTRY_BITS-1:0]                  ar_tail_entry,
  input  logic                                   aw_match,
  input  logic                                   aw_match_home,
  input  logic                                   aw_cross,
  input  logic [ENTRY_BITS-1:0]                  aw_cross_entry,
  input  logic                                   aw_cross_keep,
  input  logic [ENTRY_BITS-1:0]                  request_entry,
  input  logic [ENTRY_BITS-1:0]                  held_entry,
  input  logic                                   request_ok,
  input  logic                                   held_ok,
  input  logic                                   slot_ok,
  input  logic                                   down_ok,
  input  logic                                   snoop_entry_free,
  output logic                                   alloc_request,
  output logic [2:0]                             alloc_kind,
  output logic [LINE_BITS-1:0]                   alloc_addr,
  output logic [ACE_ID_BITS-1:0]                 alloc_id,
  output logic                                   alloc_unique,
  output logic                                   alloc_pred_found,
  output logic [ENTRY_BITS-1:0]                  alloc_pred,
  output logic                                   alloc_held,
  output logic                                   alloc_slot,
  output logic                                   alloc_cross,
  output logic                                   alloc_keep,
  output logic [ENTRY_BITS-1:0]                  alloc_keep_entry,
  output logic                                   dec_valid,
  output logic [ENTRY_BITS-1:0]                  dec_entry,
  output logic [2:0]                             dec_action,
  output logic [2:0]                             dec_way,
  output logic                                   dec_held_valid,
  output logic [ENTRY_BITS-1:0]                  dec_held_entry,
  output logic                                   dec_victim,
  output logic                                   dec_victim_unique,
  output logic [LINE_BITS-1:0]                   dec_victim_addr,
  input  logic                                   entry_op_valid,
  input  logic [ENTRY_BITS-1:0]                  entry_op_entry,
  input  logic [2:0]                             entry_op_kind,
  input  logic [LINE_BITS-1:0]                   entry_op_addr,
  input  logic [2:0]                             entry_op_way,
  input  logic [2:0]                             entry_op_state,
  output logic                                   entry_op_take,
  output logic                                   snoop_alloc,
  output logic                                   snoop_alloc_pin,
  output logic                                   snoop_alloc_unique,
  output logic [2:0]                             snoop_alloc_way,
  output logic                                   snoop_cancel,
  output logic [ENTRY_BITS-1:0]                  snoop_cancel_entry,
  input  logic [TB_ENTRIES-1:0]                  entry_parks,
  input  logic [TB_ENTRIES-1:0]                  entry_final_shared,
  input  logic [TB_ENTRIES-1:0]                  entry_unique_update,
  input  logic [TB_ENTRIES-1:0]                  entry_data,
  input  logic [TB_ENTRIES-1:0]                  entry_retire,
  input  logic [TB_ENTRIES-1:0][SLOT_BITS-1:0]   entry_slot,
  input  logic                                   requests_empty,

  // tag banks
  output logic [BANKS-1:0]                       bank_valid,
  input  logic [BANKS-1:0]                       bank_ready,
  input  logic [BANKS-1:0]                       bank_snoop_ready,
  output logic [BANKS-1:0][2:0]                  bank_kind,
  output logic [BANKS-1:0][SET_BITS-1:0]         bank_set,
  output logic [BANKS-1:0][TAG_BITS-1:0]         bank_tag,
  output logic [BANKS-1:0][2:0]                  bank_way,
  output logic [BANKS-1:0][2:0]                  bank_state,
  input  logic [BANKS-1:0]                       result_hit,
  input  logic [BANKS-1:0][2:0]                  result_state,
  input  logic [BANKS-1:0][2:0]                  result_way,
  input  logic [BANKS-1:0]                       result_write,
  input  logic [BANKS-1:0]                       result_victim,
  input  logic [BANKS-1:0][2:0]                  result_old_state,
  input  logic [BANKS-1:0][TAG_BITS-1:0]         result_victim_tag,
  input  logic [BANKS-1:0]                       result_retry,
  input  logic [BANKS-1:0]                       result_rematch,
  output logic [BANKS-1:0]                       snoop_commit,
  output logic                                   snoop_pin,

  // answers of snoops
  output logic                                   fast_valid,
  input  logic                                   fast_ready,
  output logic [SNOOP_ID_BITS-1:0]               fast_id,
  output logic                                   fast_shared,
  output logic                                   data_valid,
  output logic [SLOT_BITS-1:0]                   data_slot,
  output logic [SNOOP_ID_BITS-1:0]               data_id,
  output logic [LINE_BITS-1:0]                   snoop_entry_addr,
  output logic [SNOOP_ID_BITS-1:0]               snoop_entry_id,
  output logic                                   snoop_entry_invalid,

  // writes issued, in AW order, and where their W beats go
  output logic                                   write_issue,
  output logic [ENTRY_BITS-1:0]                  write_entry,
  output logic                                   beats_push,
  output logic [1:0]                             beats_mode,
  output logic [ENTRY_BITS-1:0]                  beats_entry
);

  // cluster lane ops
  localparam logic [1:0] CLUSTER_READ = 2'd0;
  localparam logic [1:0] CLUSTER_WRITE = 2'd1;
  localparam logic [1:0] CLUSTER_SWEEP = 2'd2;
  localparam logic [1:0] CLUSTER_CROSS = 2'd3;

  // where W beats go
  localparam logic [1:0] BEATS_OWN = 2'd0;
  localparam logic [1:0] BEATS_KEEP = 2'd1;
  localparam logic [1:0] BEATS_DROP = 2'd2;

  // entry kinds and decision actions of the transient buffer
  localparam logic [2:0] KIND_READ = 3'd0;
  localparam logic [2:0] KIND_CLEAN_UNIQUE = 3'd1;
  localparam logic [2:0] KIND_WRITE_BACK = 3'd2;
  localparam logic [2:0] DEC_REQUEST = 3'd0;
  localparam logic [2:0] DEC_RETRY = 3'd1;
  localparam logic [2:0] DEC_DIRECT = 3'd2;
  localparam logic [2:0] DEC_WRITE_DATA = 3'd3;
  localparam logic [2:0] DEC_BRESP = 3'd4;
  localparam logic [2:0] DEC_UPDATED = 3'd5;
  localparam logic [2:0] DEC_DIRECT_HELD = 3'd6;

  // ace read kinds
  localparam logic [1:0] READ_UNIQUE = 2'd1;
  localparam logic [1:0] READ_CLEAN_UNIQUE = 2'd2;

  function automatic logic [TB_ENTRIES-1:0] decode(input logic [ENTRY_BITS-1:0] index);
    logic [TB_ENTRIES-1:0] onehot;
    for (int i = 0; i < TB_ENTRIES; i++) begin
      onehot[i] = index == ENTRY_BITS'(i);
    end
    return onehot;
  endfunction

  // lane stages
  logic                        snoop_s2_valid;
  logic [1:0]                  snoop_s2_bank;
  logic [1:0]                  snoop_s2_index;
  logic                        snoop_s2_op;
  logic [LINE_BITS-1:0]        snoop_s2_addr;
  logic [SNOOP_ID_BITS-1:0]    snoop_s2_id;
  logic                        snoop_s3_valid;
  logic [1:0]                  snoop_s3_bank;
  logic [1:0]                  snoop_s3_index;
  logic                        snoop_s3_op;
  logic [LINE_BITS-1:0]        snoop_s3_addr;
  logic [SNOOP_ID_BITS-1:0]    snoop_s3_id;
  logic [TB_ENTRIES-1:0]       snoop_s3_match;
  logic                        snoop_s3_final_shared;
  logic [TB_ENTRIES-1:0]       snoop_s3_unique_update;
  logic                        snoop_s3_late;
  logic [ENTRY_BITS-1:0]       snoop_s3_late_entry;

  logic                        cluster_s2_valid;
  logic [1:0]                  cluster_s2_op;
  logic [1:0]                  cluster_s2_kind;
  logic [SET_BITS+1:0]         cluster_s2_addr;
  logic [ENTRY_BITS-1:0]       cluster_s2_entry;
  logic [ENTRY_BITS-1:0]       cluster_s2_held;
  logic                        cluster_s3_valid;
  logic [1:0]                  cluster_s3_op;
  logic [1:0]                  cluster_s3_kind;
  logic [SET_BITS+1:0]         cluster_s3_addr;
  logic [ENTRY_BITS-1:0]       cluster_s3_entry;
  logic [ENTRY_BITS-1:0]       cluster_s3_held;

  logic                        entry_s2_valid;
  logic                        entry_s2_retry;
  logic [SET_BITS+1:0]         entry_s2_addr;
  logic [ENTRY_BITS-1:0]       entry_s2_entry;
  logic [ENTRY_BITS-1:0]       entry_s2_held;
  logic                        entry_s3_valid;
  logic                        entry_s3_retry;
  logic [SET_BITS+1:0]         entry_s3_addr;
  logic [ENTRY_BITS-1:0]       entry_s3_entry;
  logic [ENTRY_BITS-1:0]       entry_s3_held;

  // the victim allocated at the last edge
  logic                        victim_last;
  logic [LINE_BITS-1:0]        victim_last_addr;
  logic [ENTRY_BITS-1:0]       victim_last_entry;

  // registered checks of the ar and aw heads
  logic                        ar_fresh;
  logic                        ar_snooped;
  logic                        aw_snooped;
  logic                        heads_same;
  logic                        ar_issued_last;
  logic                        aw_issued_last;
  logic                        ar_ahead;
  logic                        aw_ahead;

  // sweep
  logic                        sweeping;
  logic                        sweep_busy;
  logic [SET_BITS+1:0]         sweep_pointer;

  // an allocation of this set between its read and its write
  localparam int PLACE_BITS = SET_BITS + 2;

  function automatic logic allocation_ahead(
    input logic [PLACE_BITS-1:0] place,
    input logic                  c2_valid,
    input logic [1:0]            c2_op,
    input logic [1:0]            c2_kind,
    input logic [PLACE_BITS-1:0] c2_place,
    input logic                  c3_valid,
    input logic [1:0]            c3_op,
    input logic [1:0]            c3_kind,
    input logic [PLACE_BITS-1:0] c3_place,
    input logic                  e2_valid,
    input logic                  e2_retry,
    input logic [PLACE_BITS-1:0] e2_place,
    input logic                  e3_valid,
    input logic                  e3_retry,
    input logic [PLACE_BITS-1:0] e3_place
  );
    logic ahead;
    ahead = 1'b0;
    if (c2_valid && ((c2_op == CLUSTER_READ && c2_kind != READ_CLEAN_UNIQUE) || c2_op == CLUSTER_SWEEP)
        && c2_place == place) begin
      ahead = 1'b1;
    end
    if (c3_valid && ((c3_op == CLUSTER_READ && c3_kind != READ_CLEAN_UNIQUE) || c3_op == CLUSTER_SWEEP)
        && c3_place == place) begin
      ahead = 1'b1;
    end
    if (e2_valid && e2_retry && e2_place == place) begin
      ahead = 1'b1;
    end
    if (e3_valid && e3_retry && e3_place == place) begin
      ahead = 1'b1;
    end
    return ahead;
  endfunction

  // a head is issued only after a cycle unchanged, so its fields are
  // taken from these registers, off the read muxes of the port fifos
  logic [LINE_BITS-1:0]   ar_line;
  logic [1:0]             ar_read_kind;
  logic [ACE_ID_BITS-1:0] ar_read_id;
  logic [LINE_BITS-1:0]   aw_line;
  logic                   aw_write_kind;
  logic [ACE_ID_BITS-1:0] aw_write_id;

  always_ff @(posedge clk) begin
    ar_line <= ar_addr;
    ar_read_kind <= ar_kind;
    ar_read_id <= ar_id;
    aw_line <= aw_addr;
    aw_write_kind <= aw_kind;
    aw_write_id <= aw_id;
  end

  // snoop lane candidate
  logic snoop_want;

  assign snoop_want = run && snoop_valid;
  assign snoop_match_addr = snoop_addr;

  // cluster lane candidate: AR first, then AW, then the sweep
  logic                 ar_clear;
  logic                 aw_clear;
  logic                 ar_behind_write;
  logic                 ar_room;
  logic                 aw_room;
  logic                 ar_want;
  logic                 aw_want;
  logic                 cross_want;
  logic                 sweep_want;
  logic                 cluster_want;
  logic [1:0]           cluster_op;
  logic [LINE_BITS-1:0] cluster_addr;
  logic                 ar_allocates;
  logic [LINE_BITS-1:0] sweep_addr;

  assign ar_allocates = ar_read_kind != READ_CLEAN_UNIQUE;
  assign ar_clear = ar_fresh && !ar_match && !ar_snooped && !(aw_issued_last && heads_same) && !ar_ahead
                  && !ar_behind_write;
  assign aw_clear = aw_valid && !aw_match && !aw_cross && !aw_snooped && !(ar_issued_last && heads_same) && !aw_ahead;
  assign ar_room = request_ok && down_ok && (!ar_allocates || (held_ok && slot_ok));
  assign aw_room = request_ok && slot_ok && write_room;
  assign sweep_addr = {{(LINE_BITS - SET_BITS - 2){1'b0}}, sweep_pointer};

  // no AR or AW in the cycle after a victim, whose entry their match missed.
  // the port keeps an AR head valid until it is taken, so a fresh head is
  // valid, and offers an AW head only once it has stayed a cycle, so the
  // checks registered in that cycle are of this head
  assign ar_want = run && !victim_last && ar_clear && ar_room;
  assign aw_want = run && !victim_last && aw_clear && aw_room;
  // an AW meeting only an outstanding AC snoop of its line is answered at
  // once, because the cluster may hold that CR until the AW's B
  assign cross_want = run && !victim_last && aw_valid && aw_cross && !aw_match && !aw_snooped
                    && !(ar_issued_last && heads_same) && request_ok && write_room && !aw_ahead;

  // a sweep waits for an empty pipeline instead of comparing its set, which
  // keeps the pointer off the bank issue path; it only runs after a stop
  assign sweep_want = run && sweeping && !sweep_busy && !victim_last && held_ok && slot_ok
                    && !cluster_s2_valid && !cluster_s3_valid && !entry_s2_valid && !entry_s3_valid;

  // the head that turned valid first goes first, so neither channel can
  // hold the other back while entries free one at a time
  logic aw_first;

  always_comb begin
    cluster_want = 1'b1;
    cluster_op = CLUSTER_READ;
    cluster_addr = ar_line;
    if (ar_want && !(aw_first && (aw_want || cross_want))) begin
      cluster_op = CLUSTER_READ;
      cluster_addr = ar_line;
    end else if (aw_want) begin
      cluster_op = CLUSTER_WRITE;
      cluster_addr = aw_line;
    end else if (cross_want) begin
      cluster_op = CLUSTER_CROSS;
      cluster_addr = aw_line;
    end else if (sweep_want) begin
      cluster_op = CLUSTER_SWEEP;
      cluster_addr = sweep_addr;
    end else begin
      cluster_want = 1'b0;
    end
  end

  logic [1:0] cluster_kind;

  assign cluster_kind = (cluster_op == CLUSTER_WRITE) ? {1'b0, aw_write_kind} : ar_read_kind;

  // entry lane candidate; a retry takes a held entry, so it waits while the
  // cluster lane could take one too
  logic entry_want;
  logic entry_retry;

  assign entry_retry = entry_op_kind == TAG_READ;
  assign entry_want = run && entry_op_valid && (!entry_retry || (held_ok && slot_ok));

  // bank arbitration: snoop, then cluster, then entry
  logic [BANKS-1:0] snoop_sel;
  logic [BANKS-1:0] cluster_sel;
  logic [BANKS-1:0] entry_sel;
  logic             cluster_take;
  logic             entry_take;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      snoop_sel[b] = snoop_want && snoop_addr[1:0] == 2'(b);
      cluster_sel[b] = cluster_want && cluster_op != CLUSTER_CROSS && cluster_addr[1:0] == 2'(b) && !snoop_sel[b];
      entry_sel[b] = entry_want && entry_op_addr[1:0] == 2'(b) && !snoop_sel[b] && !cluster_sel[b];
      if (snoop_sel[b]) begin
        bank_kind[b] = snoop_op ? TAG_SNOOP_INVALID : TAG_SNOOP_SHARED;
        bank_set[b] = snoop_addr[SET_BITS+1:2];
        bank_tag[b] = snoop_addr[LINE_BITS-1:SET_BITS+2];
        bank_way[b] = '0;
        bank_state[b] = SHADOW_I;
      end else if (cluster_sel[b]) begin
        case (cluster_op)
          CLUSTER_READ: bank_kind[b] = ar_allocates ? TAG_READ : TAG_CLEAN_UNIQUE;
          CLUSTER_WRITE: bank_kind[b] = TAG_WRITE;
          default: bank_kind[b] = TAG_SWEEP;
        endcase
        bank_set[b] = cluster_addr[SET_BITS+1:2];
        bank_tag[b] = cluster_addr[LINE_BITS-1:SET_BITS+2];
        bank_way[b] = '0;
        bank_state[b] = SHADOW_I;
      end else begin
        bank_kind[b] = entry_op_kind;
        bank_set[b] = entry_op_addr[SET_BITS+1:2];
        bank_tag[b] = entry_op_addr[LINE_BITS-1:SET_BITS+2];
        bank_way[b] = entry_op_way;
        bank_state[b] = entry_op_state;
      end
    end
  end

  assign snoop_take = snoop_want && bank_snoop_ready[snoop_addr[1:0]];
  assign cluster_take = cluster_want
                      && (cluster_op == CLUSTER_CROSS || (!snoop_sel[cluster_addr[1:0]] && bank_ready[cluster_addr[1:0]]));
  assign entry_take = entry_want && !cluster_take && entry_sel[entry_op_addr[1:0]]
                    && bank_ready[entry_op_addr[1:0]];
  assign entry_op_take = entry_take;

  // a bank reads only what a lane takes
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_valid[b] = (snoop_take && snoop_addr[1:0] == 2'(b))
                   || (cluster_take && cluster_op != CLUSTER_CROSS && cluster_addr[1:0] == 2'(b))
                   || (entry_take && entry_op_addr[1:0] == 2'(b));
    end
  end

  logic ar_take;
  logic aw_take;
  logic sweep_take;
  logic cross_take;

  assign ar_take = cluster_take && cluster_op == CLUSTER_READ;
  assign cross_take = cluster_take && cluster_op == CLUSTER_CROSS;
  assign aw_take = cluster_take && (cluster_op == CLUSTER_WRITE || cluster_op == CLUSTER_CROSS);
  assign sweep_take = cluster_take && cluster_op == CLUSTER_SWEEP;
  assign ar_ready = ar_take;
  assign aw_ready = aw_take;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aw_first <= 1'b0;
    end else if (ar_take) begin
      aw_first <= 1'b1;
    end else if (aw_take) begin
      aw_first <= 1'b0;
    end else if (ar_valid != aw_valid) begin
      aw_first <= aw_valid;
    end
  end

  // allocation at issue
  always_comb begin
    alloc_request = ar_take || aw_take;
    alloc_kind = KIND_READ;
    alloc_addr = ar_line;
    alloc_id = ar_read_id;
    alloc_unique = ar_read_kind == READ_UNIQUE;
    alloc_pred_found = ar_take && ar_tail_found;
    alloc_pred = ar_tail_entry;
    alloc_held = (ar_take && ar_allocates) || sweep_take || (entry_take && entry_retry);
    alloc_slot = alloc_held || (aw_take && !cross_take);
    alloc_cross = cross_take;
    alloc_keep = cross_take && aw_write_kind == 1'b0 && aw_cross_keep;
    alloc_keep_entry = aw_cross_entry;
    if (ar_take && !ar_allocates) begin
      alloc_kind = KIND_CLEAN_UNIQUE;
    end
    if (aw_take) begin
      alloc_kind = KIND_WRITE_BACK;
      alloc_addr = aw_line;
      alloc_id = aw_write_id;
      alloc_unique = 1'b0;
    end
  end

  assign write_issue = aw_take;
  assign write_entry = request_entry;
  assign beats_push = aw_take && aw_write_kind == 1'b0;
  assign beats_mode = !cross_take ? BEATS_OWN : (alloc_keep ? BEATS_KEEP : BEATS_DROP);
  assign beats_entry = cross_take ? aw_cross_entry : request_entry;

  // a SNP_SHARED of a read whose COMP_ACK has been passed on and whose line
  // ends in S is answered shared at once, while the way may still be in R,
  // RS or RU until the update. other snoops still park on the entry
  logic [TB_ENTRIES-1:0] final_shared_hits;

  assign final_shared_hits = snoop_s2_op ? '0 : (snoop_match & entry_final_shared);

  // a CleanUnique entry after COMP_ACK, or after the RACK of one answered at
  // once, parks a snoop only where the tag holds the line; one that a
  // SNP_INVALID left in I is answered at once
  logic [TB_ENTRIES-1:0] unique_update_hits;

  assign unique_update_hits = snoop_match & entry_unique_update;

  // lane registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snoop_s2_valid <= 1'b0;
      snoop_s3_valid <= 1'b0;
      cluster_s2_valid <= 1'b0;
      cluster_s3_valid <= 1'b0;
      entry_s2_valid <= 1'b0;
      entry_s3_valid <= 1'b0;
    end else begin
      snoop_s2_valid <= snoop_take;
      snoop_s3_valid <= snoop_s2_valid;
      cluster_s2_valid <= cluster_take && !cross_take;
      cluster_s3_valid <= cluster_s2_valid;
      entry_s2_valid <= entry_take;
      entry_s3_valid <= entry_s2_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (snoop_take) begin
      snoop_s2_bank <= snoop_addr[1:0];
      snoop_s2_index <= snoop_index;
      snoop_s2_op <= snoop_op;
      snoop_s2_addr <= snoop_addr;
      snoop_s2_id <= snoop_id;
    end
    if (snoop_s2_valid) begin
      snoop_s3_bank <= snoop_s2_bank;
      snoop_s3_index <= snoop_s2_index;
      snoop_s3_op <= snoop_s2_op;
      snoop_s3_addr <= snoop_s2_addr;
      snoop_s3_id <= snoop_s2_id;
      snoop_s3_match <= snoop_match & ~entry_retire & ~final_shared_hits & ~unique_update_hits;
      snoop_s3_unique_update <= unique_update_hits & ~entry_retire;
      snoop_s3_final_shared <= final_shared_hits != '0;
      snoop_s3_late <= victim_last && victim_last_addr == snoop_s2_addr;
      snoop_s3_late_entry <= victim_last_entry;
    end
    if (cluster_take) begin
      cluster_s2_op <= cluster_op;
      cluster_s2_kind <= cluster_kind;
      cluster_s2_addr <= cluster_addr[SET_BITS+1:0];
      cluster_s2_entry <= request_entry;
      cluster_s2_held <= held_entry;
    end
    if (cluster_s2_valid) begin
      cluster_s3_op <= cluster_s2_op;
      cluster_s3_kind <= cluster_s2_kind;
      cluster_s3_addr <= cluster_s2_addr;
      cluster_s3_entry <= cluster_s2_entry;
      cluster_s3_held <= cluster_s2_held;
    end
    if (entry_take) begin
      entry_s2_retry <= entry_retry;
      entry_s2_addr <= entry_op_addr[SET_BITS+1:0];
      entry_s2_entry <= entry_op_entry;
      entry_s2_held <= held_entry;
    end
    if (entry_s2_valid) begin
      entry_s3_retry <= entry_s2_retry;
      entry_s3_addr <= entry_s2_addr;
      entry_s3_entry <= entry_s2_entry;
      entry_s3_held <= entry_s2_held;
    end
  end

  // cluster and entry decisions
  logic [1:0]           cluster_bank;
  logic [1:0]           entry_bank;
  logic                 retry_now;
  logic [1:0]           alloc_bank;
  logic [SET_BITS-1:0]  alloc_set;
  logic                 victim_now;

  assign cluster_bank = cluster_s3_addr[1:0];
  assign entry_bank = entry_s3_addr[1:0];

  always_comb begin
    dec_valid = 1'b0;
    dec_entry = cluster_s3_entry;
    dec_action = DEC_REQUEST;
    dec_way = result_way[cluster_bank];
    dec_held_valid = 1'b0;
    dec_held_entry = cluster_s3_held;
    victim_now = 1'b0;
    alloc_bank = cluster_bank;
    alloc_set = cluster_s3_addr[SET_BITS+1:2];
    retry_now = 1'b0;
    if (cluster_s3_valid) begin
      case (cluster_s3_op)
        CLUSTER_READ: begin
          dec_valid = 1'b1;
          if (cluster_s3_kind == READ_CLEAN_UNIQUE) begin
            if (!result_write[cluster_bank]) begin
              dec_action = DEC_DIRECT;
            end else if (result_state[cluster_bank] == SHADOW_U) begin
              dec_action = DEC_DIRECT_HELD;
            end else begin
              dec_action = DEC_REQUEST;
            end
          end else begin
            dec_held_valid = 1'b1;
            victim_now = result_victim[cluster_bank];
            retry_now = result_retry[cluster_bank];
            dec_action = retry_now ? DEC_RETRY : DEC_REQUEST;
          end
        end
        CLUSTER_WRITE: begin
          dec_valid = 1'b1;
          dec_action = (result_hit[cluster_bank] && result_state[cluster_bank] == SHADOW_U
                        && cluster_s3_kind[0] == 1'b0) ? DEC_WRITE_DATA : DEC_BRESP;
        end
        default: begin
          dec_held_valid = 1'b1;
          victim_now = result_victim[cluster_bank];
        end
      endcase
    end else if (entry_s3_valid) begin
      dec_valid = 1'b1;
      dec_entry = entry_s3_entry;
      dec_way = result_way[entry_bank];
      alloc_bank = entry_bank;
      alloc_set = entry_s3_addr[SET_BITS+1:2];
      if (entry_s3_retry) begin
        dec_held_valid = 1'b1;
        dec_held_entry = entry_s3_held;
        victim_now = result_victim[entry_bank];
        retry_now = result_retry[entry_bank];
        dec_action = retry_now ? DEC_RETRY : DEC_REQUEST;
      end else begin
        dec_action = DEC_UPDATED;
      end
    end
  end

  assign dec_victim = victim_now;
  assign dec_victim_unique = result_old_state[alloc_bank] == SHADOW_U;
  assign dec_victim_addr = {result_victim_tag[alloc_bank], alloc_set, alloc_bank};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      victim_last <= 1'b0;
    end else begin
      victim_last <= dec_held_valid && victim_now;
    end
  end

  always_ff @(posedge clk) begin
    if (dec_held_valid && victim_now) begin
      victim_last_addr <= dec_victim_addr;
      victim_last_entry <= dec_held_entry;
    end
  end

  // snoop decision
  logic [TB_ENTRIES-1:0] known;
  logic [TB_ENTRIES-1:0] known_parks;
  logic [TB_ENTRIES-1:0] known_data;
  logic                  snoop_hit;
  logic [2:0]            snoop_state;
  logic                  needs_ac;
  logic                  park;
  logic                  take_data;
  logic [ENTRY_BITS-1:0] park_entry;
  logic [ENTRY_BITS-1:0] data_entry;

  always_comb begin
    known = snoop_s3_match;
    if (snoop_hit) begin
      known = known | snoop_s3_unique_update;
    end
    if (snoop_s3_late) begin
      known = known | decode(snoop_s3_late_entry);
    end
    if (result_rematch[snoop_s3_bank]) begin
      known = known | decode(victim_last_entry);
    end
    known_parks = known & entry_parks;
    known_data = known & entry_data;
    park_entry = '0;
    data_entry = '0;
    for (int i = 0; i < TB_ENTRIES; i++) begin
      if (known_parks[i]) begin
        park_entry = park_entry | ENTRY_BITS'(i);
      end
      if (known_data[i]) begin
        data_entry = data_entry | ENTRY_BITS'(i);
      end
    end
  end

  assign snoop_hit = result_hit[snoop_s3_bank];
  assign snoop_state = result_state[snoop_s3_bank];
  assign needs_ac = snoop_hit && (snoop_s3_op || (snoop_state == SHADOW_U && !snoop_s3_final_shared));
  assign park = known_parks != '0;
  assign take_data = !park && known_data != '0;

  logic answer_now;
  logic ac_now;
  logic entry_wait;

  always_comb begin
    answer_now = snoop_s3_valid && !park && !take_data && !needs_ac;
    ac_now = snoop_s3_valid && !park && !take_data && needs_ac && snoop_entry_free;
    entry_wait = park;
    for (int b = 0; b < BANKS; b++) begin
      snoop_commit[b] = ac_now && snoop_s3_bank == 2'(b);
    end
  end

  assign snoop_pin = !snoop_s3_op;

  assign fast_valid = answer_now;
  assign fast_id = snoop_s3_id;
  assign fast_shared = (snoop_hit && !snoop_s3_op) || snoop_s3_final_shared;

  assign data_valid = snoop_s3_valid && take_data;
  assign data_slot = entry_slot[data_entry];
  assign data_id = snoop_s3_id;

  assign snoop_cancel = data_valid;
  assign snoop_cancel_entry = data_entry;

  assign snoop_alloc = ac_now;
  assign snoop_alloc_pin = !snoop_s3_op;
  assign snoop_alloc_unique = snoop_state == SHADOW_U;
  assign snoop_alloc_way = result_way[snoop_s3_bank];
  assign snoop_entry_addr = snoop_s3_addr;
  assign snoop_entry_id = snoop_s3_id;
  assign snoop_entry_invalid = snoop_s3_op;

  assign decide_valid = snoop_s3_valid;
  assign decide_index = snoop_s3_index;
  assign decide_done = (answer_now && fast_ready) || ac_now || data_valid;
  assign decide_answer = answer_now;
  assign decide_shared = fast_shared;
  assign decide_wait_entry = entry_wait;
  assign decide_entry = park_entry;

  // ar and aw checks, a cycle ahead of their use
  logic ar_pending_hit;
  logic aw_pending_hit;
  logic ar_ahead_next;
  logic aw_ahead_next;

  // the ops taken now are in S2 at the next edge and those in S2 in S3, so
  // the allocation check of a head that stays is exact one cycle early
  assign ar_ahead_next = allocation_ahead(ar_addr[PLACE_BITS-1:0],
                                          cluster_take && !cross_take, cluster_op, cluster_kind,
                                          cluster_addr[PLACE_BITS-1:0],
                                          cluster_s2_valid, cluster_s2_op, cluster_s2_kind, cluster_s2_addr,
                                          entry_take, entry_retry, entry_op_addr[PLACE_BITS-1:0],
                                          entry_s2_valid, entry_s2_retry, entry_s2_addr);
  assign aw_ahead_next = allocation_ahead(aw_addr[PLACE_BITS-1:0],
                                          cluster_take && !cross_take, cluster_op, cluster_kind,
                                          cluster_addr[PLACE_BITS-1:0],
                                          cluster_s2_valid, cluster_s2_op, cluster_s2_kind, cluster_s2_addr,
                                          entry_take, entry_retry, entry_op_addr[PLACE_BITS-1:0],
                                          entry_s2_valid, entry_s2_retry, entry_s2_addr);

  always_comb begin
    ar_pending_hit = 1'b0;
    aw_pending_hit = 1'b0;
    for (int q = 0; q < SNOOP_QUEUE_DEPTH; q++) begin
      if (pending_ar_valid[q] && pending_addr[q] == ar_addr) begin
        ar_pending_hit = 1'b1;
      end
      // a read of another line of the set sees the way that a SNP_INVALID
      // accepted before it frees, also while that snoop waits for a snoop
      // entry; the queue flags no SNP_INVALID that came after the read
      if (pending_ar_valid[q] && pending_invalid[q]
          && pending_addr[q][PLACE_BITS-1:0] == ar_addr[PLACE_BITS-1:0]) begin
        ar_pending_hit = 1'b1;
      end
      if (pending_aw_valid[q] && pending_addr[q] == aw_addr) begin
        aw_pending_hit = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ar_fresh <= 1'b0;
      ar_snooped <= 1'b0;
      aw_snooped <= 1'b0;
      heads_same <= 1'b0;
      ar_issued_last <= 1'b0;
      aw_issued_last <= 1'b0;
      ar_ahead <= 1'b0;
      aw_ahead <= 1'b0;
    end else begin
      ar_ahead <= ar_ahead_next;
      aw_ahead <= aw_ahead_next;
      ar_fresh <= ar_valid && !ar_take;
      ar_snooped <= ar_pending_hit;
      aw_snooped <= aw_pending_hit;
      // an AW head may be taken in the first cycle in which it is offered
      heads_same <= ar_valid && ar_addr == aw_addr;
      ar_issued_last <= ar_take;
      aw_issued_last <= aw_take;
    end
  end

  // a head that the port has held since before the cycle in which a snoop
  // was accepted is older than that snoop, and the snoop waits for it while
  // the head can be issued. A head blocked by an entry of its line that may
  // still wait on the home agent, or by entries and slots (stuck), lets the
  // snoop pass, whereas the W and B order fifos drain without it
  logic ar_held_old;
  logic aw_held_old;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ar_held_old <= 1'b0;
      aw_held_old <= 1'b0;
    end else begin
      // the AR behind an issued head was taken before any snoop that arrives next
      ar_held_old <= ar_held && (!ar_take || ar_second_any);
      aw_held_old <= aw_held && !aw_take;
    end
  end

  assign ar_before = ar_held && ar_held_old && !ar_match_home && ar_room;
  assign aw_before = aw_held && aw_held_old && !aw_match_home && aw_room;
  assign aw_overtakes = aw_held && aw_held_old && !aw_match && aw_room;
  assign ar_stuck = ar_held && ar_held_old && (ar_match_home || !ar_room);

  // an AR waits for an older AW head of its set, so that a WriteBack frees
  // its way before a younger read of the set chooses one
  logic aw_older;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aw_older <= 1'b0;
    end else if (!aw_held || aw_take || !ar_held || ar_take) begin
      aw_older <= 1'b0;
    end else if (!ar_held_old) begin
      aw_older <= aw_held_old;
    end
  end

  assign ar_behind_write = aw_older && aw_held && !aw_match
                         && aw_line[PLACE_BITS-1:0] == ar_line[PLACE_BITS-1:0];
  assign aw_stuck = aw_held && aw_held_old && (aw_match_home || !(request_ok && slot_ok));

  // sweep after stop, one set operation at a time
  // registered, as an AR or AW that turns valid meanwhile is not fresh and
  // then finds the sweep ahead of it in its set
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweeping <= 1'b0;
    end else begin
      sweeping <= stop && lines_held && requests_empty && !ar_valid && !aw_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_busy <= 1'b0;
      sweep_pointer <= '0;
    end else begin
      if (sweep_take) begin
        sweep_busy <= 1'b1;
      end else if (cluster_s3_valid && cluster_s3_op == CLUSTER_SWEEP) begin
        sweep_busy <= 1'b0;
        if (!victim_now) begin
          sweep_pointer <= sweep_pointer + 1'b1;
        end
      end
      if (!stop) begin
        sweep_pointer <= '0;
      end
    end
  end

  assign busy = snoop_s2_valid || snoop_s3_valid || cluster_s2_valid || cluster_s3_valid
              || entry_s2_valid || entry_s3_valid || sweep_busy;

  // checks wait for a first reset, as the partition's reset comes from a
  // register of the top that can start released
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  a_ar_kept : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) ar_fresh |-> ar_valid);
  a_aw_stayed : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    aw_valid |-> $stable(aw_addr));
  a_one_decision : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    !(cluster_s3_valid && entry_s3_valid));
  a_one_held : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    !((ar_take && ar_allocates) && sweep_take));
  // the decision inputs are only defined while a snoop is in S3
  a_snoop_fast : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    snoop_s3_valid |-> !(park && take_data));

endmodule
