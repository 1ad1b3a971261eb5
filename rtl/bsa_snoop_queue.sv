module bsa_snoop_queue
  import bsa_pkg::*;
(
  input  logic                                         clk,
  input  logic                                         rst_n,

  // boundary channel from the cpu port
  input  logic                                         in_valid,
  input  logic                                         in_op,
  input  logic [LINE_BITS-1:0]                         in_addr,
  input  logic [SNOOP_ID_BITS-1:0]                     in_id,
  output logic                                         credit,

  // oldest snoop to look up
  output logic                                         issue_valid,
  output logic [1:0]                                   issue_index,
  output logic                                         issue_op,
  output logic [LINE_BITS-1:0]                         issue_addr,
  output logic [SNOOP_ID_BITS-1:0]                     issue_id,
  input  logic                                         issue_take,

  // outcome of a lookup
  input  logic                                         decide_valid,
  input  logic [1:0]                                   decide_index,
  input  logic                                         decide_done,
  input  logic                                         decide_answer,
  input  logic                                         decide_shared,
  input  logic                                         decide_wait_entry,
  input  logic [ENTRY_BITS-1:0]                        decide_entry,
  input  logic [2:0]                                   decide_way,

  // parked snoops look again once their entry has moved on
  input  logic [TB_ENTRIES-1:0]                        entry_parks,
  input  logic                                         snoop_entry_free,

  // answers without data
  output logic                                         answer_valid,
  output logic [SNOOP_ID_BITS-1:0]                     answer_id,
  output logic                                         answer_shared,
  output logic [1:0]                                   answer_bank,
  output logic [SET_BITS-1:0]                          answer_set,
  output logic [2:0]                                   answer_way,
  input  logic                                         answer_take,

  // ways held for a snoop that waits for its answer to leave or for a
  // snoop entry
  output logic [SNOOP_QUEUE_DEPTH-1:0]                 pin_valid,
  output logic [SNOOP_QUEUE_DEPTH-1:0][1:0]            pin_bank,
  output logic [SNOOP_QUEUE_DEPTH-1:0][SET_BITS-1:0]   pin_set,
  output logic [SNOOP_QUEUE_DEPTH-1:0][2:0]            pin_way,

  // AR and AW entries of the port that arrived before a new snoop
  input  logic                                         ar_before,
  input  logic [LINE_BITS-1:0]                         ar_addr,
  input  logic                                         aw_before,
  input  logic                                         aw_overtakes,
  input  logic [LINE_BITS-1:0]                         aw_addr,
  input  logic                                         ar_second_held,
  input  logic [LINE_BITS-1:0]                         ar_second_line,
  input  logic                                         aw_second_held,
  input  logic [LINE_BITS-1:0]                         aw_second_line,
  input  logic                                         ar_pop,
  input  logic                                         aw_pop,
  input  logic                                         ar_stuck,
  input  logic                                         aw_stuck,

  // snoops that an AR or AW must wait for
  output logic [SNOOP_QUEUE_DEPTH-1:0]                 pending_ar_valid,
  output logic [SNOOP_QUEUE_DEPTH-1:0]                 pending_aw_valid,
  output logic [SNOOP_QUEUE_DEPTH-1:0][LINE_BITS-1:0]  pending_addr,
  output logic [SNOOP_QUEUE_DEPTH-1:0]                 pending_invalid,
  output logic                                         busy
);

  localparam int DEPTH = SNOOP_QUEUE_DEPTH;
  localparam int TB_INDEX_BITS = $clog2(TB_ENTRIES);

  typedef enum logic [2:0] {
    SLOT_FREE,
    SLOT_WAIT,
    SLOT_PIPE,
    SLOT_PARK,
    SLOT_ANSWER
  } status_t;

  status_t [DEPTH-1:0]                   status;
  logic [DEPTH-1:0][LINE_BITS-1:0]       addr;
  logic [DEPTH-1:0][SNOOP_ID_BITS-1:0]   id;
  logic [DEPTH-1:0]                      op;
  logic [DEPTH-1:0]                      shared;
  logic [DEPTH-1:0]                      wait_snoop_entry;
  logic [DEPTH-1:0][ENTRY_BITS-1:0]      wait_entry;
  logic [DEPTH-1:0]                      looked_up;
  logic [DEPTH-1:0][1:0]                 reads_ahead;
  logic [DEPTH-1:0]                      pinned;
  logic [DEPTH-1:0][2:0]                 way;

  // older[i][j]: slot j holds a snoop that arrived before slot i's
  logic [DEPTH-1:0][DEPTH-1:0]           older;

  // arrival into the lowest free slot
  logic [DEPTH-1:0] free_slots;
  logic [DEPTH-1:0] arrive;

  always_comb begin
    arrive = '0;
    for (int i = DEPTH - 1; i >= 0; i--) begin
      free_slots[i] = status[i] == SLOT_FREE;
    end
    for (int i = DEPTH - 1; i >= 0; i--) begin
      if (free_slots[i]) begin
        arrive = '0;
        arrive[i] = in_valid;
      end
    end
  end

  // only a snoop that waits for a snoop entry, or one ready to issue, holds
  // back the snoops behind it. The oldest waiting snoop is picked from the
  // next state and registered, which keeps the queue logic off the issue
  // paths into the banks.
  status_t [DEPTH-1:0]         status_next;
  logic [DEPTH-1:0][DEPTH-1:0] older_next;
  logic [DEPTH-1:0]            held_next;
  logic [DEPTH-1:0]            entry_wait_next;
  logic [DEPTH-1:0]            behind_entry_wait;
  logic [DEPTH-1:0]            eligible_next;
  logic [1:0]                  arrival_index;
  logic                        arrival_first;
  logic [1:0]                  arrival_behind_ar;
  logic [1:0]                  arrival_behind_aw;
  logic [DEPTH-1:0][1:0]       behind_ar;
  logic [DEPTH-1:0][1:0]       behind_aw;
  logic [DEPTH-1:0][1:0]       behind_ar_next;
  logic [DEPTH-1:0][1:0]       behind_aw_next;
  logic [DEPTH-1:0]            leave;
  logic [DEPTH-1:0]            overtaken;
  logic [1:0]                  arrival_reads;

  // a snoop waits behind the older AR or AW entries of its line in the
  // port, counted as the heads that must leave first; a stuck head lets it
  // pass, since it may wait on the home agent
  always_comb begin
    // a WriteBack or Evict head that no entry holds also goes ahead of a
    // waiting or parked snoop of its line, because the cluster may hold the
    // CR of an older AC snoop until that write's B. Such a snoop has changed
    // nothing yet. The one at the issue register keeps its turn, and so does
    // one back from parking on an entry unless a snoop that waits for a
    // snoop entry holds it back. While parked it stays open to the write,
    // which then crosses the AC snoop of the entry, since any other entry of
    // the line holds the write back.
    for (int i = 0; i < DEPTH; i++) begin
      behind_entry_wait[i] = 1'b0;
      for (int j = 0; j < DEPTH; j++) begin
        if (older[i][j] && status[j] == SLOT_PARK && wait_snoop_entry[j]) begin
          behind_entry_wait[i] = 1'b1;
        end
      end
    end
    for (int i = 0; i < DEPTH; i++) begin
      overtaken[i] = aw_overtakes && !aw_pop && aw_addr == addr[i] && behind_aw[i] == '0
                   && (status[i] == SLOT_PARK
                       || (status[i] == SLOT_WAIT && !(issue_valid && issue_index == 2'(i))
                           && (!looked_up[i] || behind_entry_wait[i])));
    end
    arrival_behind_ar = '0;
    if (ar_stuck) begin
      arrival_behind_ar = '0;
    end else if (ar_second_held && ar_second_line == in_addr) begin
      arrival_behind_ar = 2'd2;
    end else if (ar_before && ar_addr == in_addr) begin
      arrival_behind_ar = 2'd1;
    end
    arrival_behind_aw = '0;
    if (aw_stuck) begin
      arrival_behind_aw = '0;
    end else if (aw_second_held && aw_second_line == in_addr) begin
      arrival_behind_aw = 2'd2;
    end else if (aw_before && aw_addr == in_addr) begin
      arrival_behind_aw = 2'd1;
    end
    for (int i = 0; i < DEPTH; i++) begin
      if (arrive[i]) begin
        behind_ar_next[i] = arrival_behind_ar - 2'((arrival_behind_ar != '0) && ar_pop);
      end else if (ar_stuck) begin
        behind_ar_next[i] = '0;
      end else begin
        behind_ar_next[i] = behind_ar[i] - 2'((behind_ar[i] != '0) && ar_pop);
      end
      if (arrive[i]) begin
        behind_aw_next[i] = arrival_behind_aw - 2'((arrival_behind_aw != '0) && aw_pop);
      end else if (aw_stuck) begin
        behind_aw_next[i] = '0;
      end else if (overtaken[i]) begin
        behind_aw_next[i] = 2'd1;
      end else begin
        behind_aw_next[i] = behind_aw[i] - 2'((behind_aw[i] != '0) && aw_pop);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      behind_ar <= '0;
      behind_aw <= '0;
    end else begin
      behind_ar <= behind_ar_next;
      behind_aw <= behind_aw_next;
    end
  end

  // reads that the port held when a snoop arrived, stuck or not. Only a
  // SNP_INVALID with none of them left holds back the AR head of its set,
  // so that a read never waits for a later snoop.
  always_comb begin
    arrival_reads = '0;
    if (ar_second_held) begin
      arrival_reads = 2'd2;
    end else if (ar_before || ar_stuck) begin
      arrival_reads = 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reads_ahead <= '0;
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        if (arrive[i]) begin
          reads_ahead[i] <= arrival_reads - 2'((arrival_reads != '0) && ar_pop);
        end else begin
          reads_ahead[i] <= reads_ahead[i] - 2'((reads_ahead[i] != '0) && ar_pop);
        end
      end
    end
  end

  // a snoop that stays is eligible when no older one holds it back; an
  // arriving snoop is younger than all of them, so it is eligible when none
  // holds, and in_valid only selects at the end
  always_comb begin
    arrival_index = '0;
    for (int i = DEPTH - 1; i >= 0; i--) begin
      if (free_slots[i]) begin
        arrival_index = 2'(i);
      end
    end
    for (int i = 0; i < DEPTH; i++) begin
      entry_wait_next[i] = (decide_valid && decide_index == 2'(i)) ? !decide_wait_entry : wait_snoop_entry[i];
      held_next[i] = status[i] != SLOT_FREE
                   && ((status_next[i] == SLOT_PARK && entry_wait_next[i])
                       || (status_next[i] == SLOT_WAIT && behind_ar_next[i] == '0 && behind_aw_next[i] == '0));
    end
    for (int i = 0; i < DEPTH; i++) begin
      eligible_next[i] = status[i] != SLOT_FREE && status_next[i] == SLOT_WAIT
                       && behind_ar_next[i] == '0 && behind_aw_next[i] == '0;
      for (int j = 0; j < DEPTH; j++) begin
        if (older[i][j] && !leave[j] && held_next[j]) begin
          eligible_next[i] = 1'b0;
        end
      end
    end
    arrival_first = held_next == '0 && free_slots != '0 && arrival_behind_ar == '0 && arrival_behind_aw == '0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      issue_index <= '0;
    end else begin
      issue_valid <= eligible_next != '0 || (in_valid && arrival_first);
      issue_index <= arrival_index;
      for (int i = 0; i < DEPTH; i++) begin
        if (eligible_next[i]) begin
          issue_index <= 2'(i);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    issue_op <= in_op;
    issue_addr <= in_addr;
    issue_id <= in_id;
    for (int i = 0; i < DEPTH; i++) begin
      if (eligible_next[i]) begin
        issue_op <= op[i];
        issue_addr <= addr[i];
        issue_id <= id[i];
      end
    end
  end

  // answers leave in slot order
  logic [DEPTH-1:0] answer_slots;
  logic [1:0]       answer_index;

  always_comb begin
    answer_index = '0;
    for (int i = DEPTH - 1; i >= 0; i--) begin
      answer_slots[i] = status[i] == SLOT_ANSWER;
      if (answer_slots[i]) begin
        answer_index = 2'(i);
      end
    end
  end

  assign answer_valid = answer_slots != '0;
  assign answer_id = id[answer_index];
  assign answer_shared = shared[answer_index];
  assign answer_bank = pin_bank[answer_index];
  assign answer_set = pin_set[answer_index];
  assign answer_way = way[answer_index];

  // slots
  for (genvar i = 0; i < DEPTH; i++) begin : g_slot
    logic decided;
    logic wake;

    assign decided = decide_valid && decide_index == 2'(i);
    assign wake = wait_snoop_entry[i] ? snoop_entry_free : !entry_parks[TB_INDEX_BITS'(wait_entry[i])];
    assign leave[i] = (decided && decide_done) || (answer_take && answer_index == 2'(i));

    always_comb begin
      status_next[i] = status[i];
      case (status[i])
        SLOT_FREE: begin
          if (arrive[i]) begin
            status_next[i] = SLOT_WAIT;
          end
        end
        SLOT_WAIT: begin
          if (issue_take && issue_index == 2'(i)) begin
            status_next[i] = SLOT_PIPE;
          end
        end
        SLOT_PIPE: begin
          if (decided) begin
            if (decide_done) begin
              status_next[i] = SLOT_FREE;
            end else if (decide_answer) begin
              status_next[i] = SLOT_ANSWER;
            end else begin
              status_next[i] = SLOT_PARK;
            end
          end
        end
        SLOT_PARK: begin
          if (wake) begin
            status_next[i] = SLOT_WAIT;
          end
        end
        default: begin
          if (answer_take && answer_index == 2'(i)) begin
            status_next[i] = SLOT_FREE;
          end
        end
      endcase
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        status[i] <= SLOT_FREE;
      end else begin
        status[i] <= status_next[i];
      end
    end

    // boundary register of the snoop
    always_ff @(posedge clk) begin
      if (arrive[i]) begin
        addr[i] <= in_addr;
        id[i] <= in_id;
        op[i] <= in_op;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        shared[i] <= 1'b0;
        wait_snoop_entry[i] <= 1'b0;
        wait_entry[i] <= '0;
      end else if (decided) begin
        shared[i] <= decide_shared;
        wait_snoop_entry[i] <= !decide_wait_entry;
        wait_entry[i] <= decide_entry;
      end
    end

    // parked on an entry at its last lookup
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        looked_up[i] <= 1'b0;
      end else if (arrive[i]) begin
        looked_up[i] <= 1'b0;
      end else if (decided) begin
        looked_up[i] <= decide_wait_entry;
      end
    end

    // a snoop that answers shared or waits for a snoop entry keeps its
    // line held, so its way is pinned until the slot is freed
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pinned[i] <= 1'b0;
      end else if (arrive[i]) begin
        pinned[i] <= 1'b0;
      end else if (decided) begin
        pinned[i] <= decide_answer ? decide_shared : !decide_wait_entry;
      end
    end

    always_ff @(posedge clk) begin
      if (decided) begin
        way[i] <= decide_way;
      end
    end

    assign pin_valid[i] = pinned[i] && status[i] != SLOT_FREE;
    assign pin_bank[i] = addr[i][1:0];
    assign pin_set[i] = addr[i][SET_BITS+1:2];
    assign pin_way[i] = way[i];

    // age against every other slot
    for (genvar j = 0; j < DEPTH; j++) begin : g_age
      if (i == j) begin : g_self
        assign older[i][j] = 1'b0;
        assign older_next[i][j] = 1'b0;
      end else begin : g_other
        always_comb begin
          older_next[i][j] = older[i][j];
          if (arrive[i]) begin
            older_next[i][j] = status[j] != SLOT_FREE && !leave[j];
          end else if (leave[j]) begin
            older_next[i][j] = 1'b0;
          end
        end

        always_ff @(posedge clk) begin
          if (!rst_n) begin
            older[i][j] <= 1'b0;
          end else begin
            older[i][j] <= older_next[i][j];
          end
        end
      end
    end

    assign pending_ar_valid[i] = (status[i] == SLOT_WAIT || status[i] == SLOT_PIPE || status[i] == SLOT_PARK)
                               && behind_ar[i] == '0;
    assign pending_aw_valid[i] = (status[i] == SLOT_WAIT || status[i] == SLOT_PIPE || status[i] == SLOT_PARK)
                               && behind_aw[i] == '0;
    assign pending_addr[i] = addr[i];
    assign pending_invalid[i] = op[i] == SNP_INVALID && reads_ahead[i] == '0;
  end

  // a slot can leave by its decision and another by its answer in one
  // cycle, so credits owed are counted and returned one a cycle
  logic [2:0] owed;
  logic [1:0] leaving;

  always_comb begin
    leaving = '0;
    for (int i = 0; i < DEPTH; i++) begin
      leaving = leaving + 2'(leave[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owed <= '0;
      credit <= 1'b0;
    end else begin
      owed <= owed + 3'(leaving) - 3'((owed != '0) || (leaving != '0));
      credit <= (owed != '0) || (leaving != '0);
    end
  end

  assign busy = free_slots != '1;

  // checks wait for a first reset, as the partition's reset comes from a
  // register of the top that can start released
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  a_room : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) in_valid |-> free_slots != '0);

endmodule
