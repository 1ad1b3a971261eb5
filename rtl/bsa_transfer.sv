module bsa_transfer
  import bsa_pkg::*;
#(
  parameter int DN_TAG_BITS = 17,
  parameter int UP_TAG_BITS = 18
) (
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   scan_en,

  // completions from the cpu port
  input  logic                                   dat_valid,
  output logic                                   dat_ready,
  input  logic [1:0]                             dat_kind,
  input  logic [ENTRY_BITS-1:0]                  dat_id,
  input  logic [DATA_BITS-1:0]                   dat_data,
  input  logic                                   dat_last,
  output logic                                   protocol_event,

  // requests and responses to the cpu port
  output logic                                   home_req_valid,
  input  logic                                   home_req_ready,
  output logic [1:0]                             home_req_op,
  output logic [LINE_BITS-1:0]                   home_req_addr,
  output logic [ENTRY_BITS-1:0]                  home_req_id,
  output logic                                   home_rsp_valid,
  input  logic                                   home_rsp_ready,
  output logic [1:0]                             home_rsp_kind,
  output logic [SNOOP_ID_BITS-1:0]               home_rsp_id,
  output logic                                   home_rsp_has_data,
  output logic                                   home_rsp_shared,
  output logic [DATA_BITS-1:0]                   home_rsp_data,
  output logic                                   home_rsp_last,
  input  logic                                   home_rsp_credit,
  output logic                                   snoop_event,
  output logic                                   ac_event,

  // transient buffer contents
  input  logic [TB_ENTRIES-1:0]                  entry_wait_read,
  input  logic [TB_ENTRIES-1:0]                  entry_wait_unique,
  input  logic [TB_ENTRIES-1:0]                  entry_wait_comp,
  input  logic [TB_ENTRIES-1:0]                  entry_write_data,
  input  logic [TB_ENTRIES-1:0]                  entry_bresp,
  input  logic [TB_ENTRIES-1:0]                  entry_keep_cd,
  input  logic [TB_ENTRIES-1:0][ACE_ID_BITS-1:0] entry_id,
  input  logic [TB_ENTRIES-1:0][SLOT_BITS-1:0]   entry_slot,
  input  logic [TB_ENTRIES-1:0]                  entry_shared,
  input  logic [TB_SNOOP_RESERVE-1:0][SNOOP_ID_BITS-1:0] snoop_entry_id,
  input  logic [TB_SNOOP_RESERVE-1:0][1:0]       snoop_entry_bank,
  input  logic [TB_SNOOP_RESERVE-1:0][SET_BITS-1:0] snoop_entry_set,
  input  logic [TB_SNOOP_RESERVE-1:0][2:0]       snoop_entry_way,

  // transient buffer pickers and events
  input  logic                                   req_valid,
  input  logic [ENTRY_BITS-1:0]                  req_entry,
  input  logic [1:0]                             req_op,
  input  logic [LINE_BITS-1:0]                   req_addr,
  output logic                                   req_take,
  input  logic                                   rsp_valid,
  input  logic [1:0]                             rsp_kind,
  input  logic [SNOOP_ID_BITS-1:0]               rsp_id,
  input  logic                                   rsp_shared,
  input  logic [1:0]                             rsp_bank,
  input  logic [SET_BITS-1:0]                    rsp_set,
  input  logic [2:0]                             rsp_way,
  output logic                                   rsp_take,
  input  logic                                   wbdata_valid,
  input  logic [ENTRY_BITS-1:0]                  wbdata_entry,
  input  logic [SLOT_BITS-1:0]                   wbdata_slot,
  output logic                                   wbdata_take,
  input  logic                                   ac_valid,
  input  logic [ENTRY_BITS-1:0]                  ac_entry,
  input  logic [LINE_BITS-1:0]                   ac_addr,
  input  logic [3:0]                             ac_snoop,
  output logic                                   ac_take,
  input  logic                                   kept_valid,
  input  logic [ENTRY_BITS-1:0]                  kept_entry,
  output logic                                   kept_take,
  input  logic                                   token_valid,
  input  logic [ENTRY_BITS-1:0]                  token_entry,
  output logic                                   token_take,
  output logic                                   dat_read,
  output logic                                   dat_line,
  output logic                                   dat_comp,
  output logic [ENTRY_BITS-1:0]                  dat_entry,
  output logic                                   dat_unique,
  output logic                                   upout_done,
  output logic [ENTRY_BITS-1:0]                  upout_entry,
  output logic                                   left_valid,
  output logic [ENTRY_BITS-1:0]                  left_entry,
  output logic                                   slot_release,
  output logic [SLOT_BITS-1:0]                   slot_release_index,
  output logic                                   down_leave,
  output logic                                   w_done,
  output logic [ENTRY_BITS-1:0]                  w_entry,
  output logic                                   w_kept,
  output logic [ENTRY_BITS-1:0]                  w_kept_entry,
  output logic                                   b_take,
  output logic [ENTRY_BITS-1:0]                  b_entry,
  output logic                                   cr_valid,
  output logic [ENTRY_BITS-1:0]                  cr_entry,
  output logic                                   cr_data,
  output logic                                   cd_done,
  output logic [ENTRY_BITS-1:0]                  cd_entry,

  // writes in AW order
  input  logic                                   write_issue,
  input  logic [ENTRY_BITS-1:0]                  write_entry,
  input  logic                                   beats_push,
  input  logic [1:0]                             beats_mode,
  input  logic [ENTRY_BITS-1:0]                  beats_entry,
  output logic                                   write_room,

  // snoop answers
  input  logic                                   fast_valid,
  output logic                                   fast_ready,
  input  logic [SNOOP_ID_BITS-1:0]               fast_id,
  input  logic                                   fast_shared,
  input  logic [1:0]                             fast_bank,
  input  logic [SET_BITS-1:0]                    fast_set,
  input  logic [2:0]                             fast_way,
  input  logic                                   answer_valid,
  input  logic [SNOOP_ID_BITS-1:0]               answer_id,
  input  logic                                   answer_shared,
  input  logic [1:0]                             answer_bank,
  input  logic [SET_BITS-1:0]                    answer_set,
  input  logic [2:0]                             answer_way,
  output logic                                   answer_take,
  input  logic                                   data_valid,
  input  logic [SLOT_BITS-1:0]                   data_slot,
  input  logic [SNOOP_ID_BITS-1:0]               data_id,

  // ways named by a COMP_ACK or shared SNP_RESP that has not left cpu_rsp
  output logic [CREDITS-1:0]                     pin_valid,
  output logic [CREDITS-1:0][1:0]                pin_bank,
  output logic [CREDITS-1:0][SET_BITS-1:0]       pin_set,
  output logic [CREDITS-1:0][2:0]                pin_way,

  // data buffer
  output logic                                   dn_in_valid,
  input  logic                                   dn_in_ready,
  output logic [DATA_BITS-1:0]                   dn_in_data,
  output logic                                   dn_in_last,
  output logic [DN_TAG_BITS-1:0]                 dn_in_tag,
  input  logic                                   dn_out_valid,
  output logic                                   dn_out_ready,
  input  logic                                   dn_out_last,
  input  logic [DN_TAG_BITS-1:0]                 dn_out_tag,
  output logic                                   up_wr_valid,
  output logic [SLOT_BITS-1:0]                   up_wr_slot,
  output logic [DATA_BITS-1:0]                   up_wr_data,
  output logic                                   up_wr_last,
  output logic                                   up_wr_send,
  output logic [UP_TAG_BITS-1:0]                 up_wr_tag,
  output logic                                   up_send_valid,
  output logic [SLOT_BITS-1:0]                   up_send_slot,
  output logic [UP_TAG_BITS-1:0]                 up_send_tag,
  input  logic                                   up_out_valid,
  output logic                                   up_out_ready,
  input  logic [DATA_BITS-1:0]                   up_out_data,
  input  logic                                   up_out_last,
  input  logic [UP_TAG_BITS-1:0]                 up_out_tag,
  input  logic [SLOT_BITS-1:0]                   up_out_slot,

  // ace port
  input  logic                                   w_data_valid,
  output logic                                   w_data_ready,
  input  logic [DATA_BITS-1:0]                   w_data_data,
  input  logic                                   w_data_last,
  output logic                                   r_line_valid,
  input  logic                                   r_line_ready,
  output logic                                   r_line_last,
  output logic [ACE_ID_BITS-1:0]                 r_line_id,
  output logic [3:0]                             r_line_resp,
  output logic [ENTRY_BITS-1:0]                  r_line_entry,
  output logic                                   r_single_valid,
  input  logic                                   r_single_ready,
  output logic [ACE_ID_BITS-1:0]                 r_single_id,
  output logic [3:0]                             r_single_resp,
  output logic [ENTRY_BITS-1:0]                  r_single_entry,
  output logic                                   b_rsp_valid,
  input  logic                                   b_rsp_ready,
  output logic [ACE_ID_BITS-1:0]                 b_rsp_id,
  output logic [1:0]                             b_rsp_resp,
  output logic [ENTRY_BITS-1:0]                  b_rsp_entry,
  output logic                                   b_rsp_has_entry,
  output logic                                   ac_req_valid,
  input  logic                                   ac_req_ready,
  output logic [ADDR_BITS-1:0]                   ac_req_addr,
  output logic [3:0]                             ac_req_snoop,
  input  logic                                   cr_rsp_valid,
  output logic                                   cr_rsp_ready,
  input  logic [4:0]                             cr_rsp_resp,
  input  logic                                   cd_data_valid,
  output logic                                   cd_data_ready,
  input  logic [DATA_BITS-1:0]                   cd_data_data,
  input  logic                                   cd_data_last,

  output logic                                   busy
);

  localparam int G = TB_ENTRIES - TB_SNOOP_RESERVE;
  localparam int INDEX_BITS = $clog2(TB_ENTRIES);
  localparam int AC_DEPTH = 8;
  localparam int W_DEPTH = 4;

  // down tag: single answer, entry, ARID, RRESP
  typedef struct packed {
    logic                   single;
    logic [ENTRY_BITS-1:0]  entry;
    logic [ACE_ID_BITS-1:0] id;
    logic [3:0]             resp;
  } down_tag_t;

  // up tag: response kind, id, shared, whether the entry hears of it
  typedef struct packed {
    logic [1:0]               kind;
    logic [SNOOP_ID_BITS-1:0] id;
    logic                     shared;
    logic                     notify;
    logic [ENTRY_BITS-1:0]    entry;
  } up_tag_t;

  // entry numbers above the buffer never reach an index
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [INDEX_BITS-1:0] index(input logic [ENTRY_BITS-1:0] entry);
    return INDEX_BITS'(entry);
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // completion intake
  logic       dat_busy;
  logic       dat_drop;
  logic       dat_expected;
  logic       dat_is_data;
  logic       dat_in_range;
  logic [INDEX_BITS-1:0] dat_index;
  down_tag_t  dat_tag;
  logic [ENTRY_BITS-1:0] token_hold;
  down_tag_t  token_tag;
  logic       token_busy;
  logic       token_second;
  logic       dat_first;
  logic       dat_pass;

  assign dat_is_data = dat_kind != DAT_COMP;
  assign dat_in_range = dat_id < ENTRY_BITS'(TB_ENTRIES);
  assign dat_index = index(dat_id);

  always_comb begin
    dat_expected = 1'b0;
    if (dat_in_range) begin
      if (dat_is_data) begin
        dat_expected = entry_wait_read[dat_index]
                     && (entry_wait_unique[dat_index] ? (dat_kind != DAT_S) : (dat_kind != DAT_M));
      end else begin
        dat_expected = entry_wait_comp[dat_index];
      end
    end
  end

  // a beat with no line open starts a completion
  assign dat_first = dat_valid && !dat_busy && !dat_drop && !token_busy;

  always_comb begin
    dat_tag.single = 1'b0;
    dat_tag.entry = dat_id;
    dat_tag.id = entry_id[dat_index];
    dat_tag.resp = {dat_kind == DAT_S, dat_kind == DAT_M, RESP_OKAY};
    token_tag.single = 1'b1;
    token_tag.entry = token_hold;
    token_tag.id = entry_id[index(token_hold)];
    token_tag.resp = {2'b00, RESP_OKAY};
  end

  // the pass of a data beat into the down fifo
  assign dat_pass = dat_valid && dat_is_data && !dat_drop && !token_busy
                  && (dat_busy || (dat_first && dat_expected));

  logic token_start;

  assign token_start = token_valid && !token_busy && !dat_busy && !dat_valid;

  always_comb begin
    dn_in_valid = 1'b0;
    dn_in_data = dat_data;
    dn_in_last = dat_last;
    dn_in_tag = dat_tag;
    if (token_busy) begin
      dn_in_valid = 1'b1;
      dn_in_data = '0;
      dn_in_last = token_second;
      dn_in_tag = token_tag;
    end else if (dat_pass) begin
      dn_in_valid = 1'b1;
    end
  end

  always_comb begin
    dat_ready = 1'b0;
    if (dat_valid && !token_busy) begin
      if (dat_drop || (dat_first && !dat_expected)) begin
        dat_ready = 1'b1;
      end else if (dat_first && !dat_is_data) begin
        dat_ready = 1'b1;
      end else if (dat_pass) begin
        dat_ready = dn_in_ready;
      end
    end
  end

  assign dat_read = dat_first && dat_expected && dat_is_data && dn_in_ready;
  assign dat_line = dat_pass && dat_busy && dat_last && dn_in_ready;
  assign dat_comp = dat_first && dat_expected && !dat_is_data;
  assign dat_entry = dat_id;
  assign dat_unique = dat_kind != DAT_S;
  assign protocol_event = (dat_first && !dat_expected) || cr_error;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dat_busy <= 1'b0;
      dat_drop <= 1'b0;
      token_busy <= 1'b0;
      token_second <= 1'b0;
    end else begin
      if (dat_valid && dat_ready) begin
        dat_busy <= dat_pass && !dat_last;
        dat_drop <= (dat_drop || (dat_first && !dat_expected)) && !dat_last;
      end
      if (token_start) begin
        token_busy <= 1'b1;
        token_second <= 1'b0;
      end else if (token_busy && dn_in_ready) begin
        token_second <= !token_second;
        token_busy <= !token_second;
      end
    end
  end


  always_ff @(posedge clk) begin
    if (token_start) begin
      token_hold <= token_entry;
    end
  end

  assign token_take = token_start;

  // down fifo to R; a single answer drops its second beat
  down_tag_t out_tag;

  assign out_tag = dn_out_tag;
  assign r_line_valid = dn_out_valid && !out_tag.single;
  assign r_line_last = dn_out_last;
  assign r_line_id = out_tag.id;
  assign r_line_resp = out_tag.resp;
  assign r_line_entry = out_tag.entry;
  assign r_single_valid = dn_out_valid && out_tag.single && !dn_out_last;
  assign r_single_id = out_tag.id;
  assign r_single_resp = out_tag.resp;
  assign r_single_entry = out_tag.entry;
  assign dn_out_ready = out_tag.single ? (dn_out_last || r_single_ready) : r_line_ready;
  assign down_leave = dn_out_valid && dn_out_ready && dn_out_last;

  // requests
  assign home_req_valid = req_valid;
  assign home_req_op = req_op;
  assign home_req_addr = req_addr;
  assign home_req_id = req_entry;
  assign req_take = req_valid && home_req_ready;

  // upward sends: a snoop answered from an entry's data goes first
  up_tag_t data_tag;
  up_tag_t wbdata_tag;

  always_comb begin
    data_tag.kind = RSP_SNP_RESP;
    data_tag.id = data_id;
    data_tag.shared = 1'b0;
    data_tag.notify = 1'b0;
    data_tag.entry = '0;
    wbdata_tag.kind = RSP_WB_DATA;
    wbdata_tag.id = SNOOP_ID_BITS'(wbdata_entry);
    wbdata_tag.shared = 1'b0;
    wbdata_tag.notify = 1'b1;
    wbdata_tag.entry = wbdata_entry;
  end

  up_tag_t kept_tag;

  always_comb begin
    kept_tag.kind = RSP_SNP_RESP;
    kept_tag.id = snoop_entry_id[2'(kept_entry - ENTRY_BITS'(G))];
    kept_tag.shared = entry_shared[index(kept_entry)];
    kept_tag.notify = 1'b1;
    kept_tag.entry = kept_entry;
  end

  always_comb begin
    up_send_valid = data_valid || wbdata_valid || kept_valid;
    up_send_slot = entry_slot[index(kept_entry)];
    up_send_tag = kept_tag;
    if (data_valid) begin
      up_send_slot = data_slot;
      up_send_tag = data_tag;
    end else if (wbdata_valid) begin
      up_send_slot = wbdata_slot;
      up_send_tag = wbdata_tag;
    end
  end

  assign wbdata_take = wbdata_valid && !data_valid;
  assign kept_take = kept_valid && !data_valid && !wbdata_valid;

  // CD lines of snoop entries go to home_rsp directly: beat 0 waits in a
  // register for beat 1, so the line leaves in two cycles in a row and the
  // single port of the up data buffer is left to WriteBack and victim data
  logic                  cd_head_valid;
  logic                  cd_head_drop;
  logic [ENTRY_BITS-1:0] cd_head;
  logic                  cd_direct;
  logic                  cd_catch;
  logic                  cd_line_ready;
  logic                  cd_hold_valid;
  logic [DATA_BITS-1:0]  cd_hold_data;
  logic                  cd_open;
  logic                  cd_second;
  logic                  send_cd;
  logic                  prefer_cd;

  assign cd_direct = cd_head_valid && !cd_head_drop && index(cd_head) >= INDEX_BITS'(G);
  assign cd_catch = cd_direct && !cd_hold_valid && cd_data_valid;
  assign cd_line_ready = cd_direct && cd_hold_valid && !cd_open && cd_data_valid;
  assign cd_second = cd_open && cd_data_valid && home_rsp_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cd_hold_valid <= 1'b0;
      cd_open <= 1'b0;
    end else begin
      if (cd_catch) begin
        cd_hold_valid <= 1'b1;
      end else if (cd_second) begin
        cd_hold_valid <= 1'b0;
      end
      if (send_cd) begin
        cd_open <= 1'b1;
      end else if (cd_second) begin
        cd_open <= 1'b0;
      end
    end
  end

  bsa_data_reg #(
    .WIDTH (DATA_BITS)
  ) u_cd_hold (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (cd_catch),
    .d       (cd_data_data),
    .q       (cd_hold_data)
  );

  // home_rsp: the second beat of a line, a fast snoop answer, then queued
  // answers and lines taking turns
  up_tag_t up_tag;
  logic    line_open;
  logic    prefer_line;
  logic    send_second;
  logic    send_fast;
  logic    send_answer;
  logic    send_rsp;
  logic    send_line;
  logic    quiet_ready;

  assign up_tag = up_out_tag;
  assign send_second = line_open && up_out_valid;
  assign fast_ready = home_rsp_ready && !line_open && !cd_open;
  assign send_fast = fast_valid && fast_ready;
  assign quiet_ready = home_rsp_ready && !line_open && !cd_open && !fast_valid;

  always_comb begin
    send_answer = 1'b0;
    send_rsp = 1'b0;
    send_line = 1'b0;
    send_cd = 1'b0;
    if (quiet_ready) begin
      if ((up_out_valid || cd_line_ready) && (prefer_line || (!answer_valid && !rsp_valid))) begin
        if (cd_line_ready && (prefer_cd || !up_out_valid)) begin
          send_cd = 1'b1;
        end else begin
          send_line = 1'b1;
        end
      end else if (answer_valid) begin
        send_answer = 1'b1;
      end else if (rsp_valid) begin
        send_rsp = 1'b1;
      end
    end
  end

  assign answer_take = send_answer;
  assign rsp_take = send_rsp;
  assign up_out_ready = home_rsp_ready && (send_second || send_line);

  always_comb begin
    home_rsp_valid = (send_second && home_rsp_ready) || send_line || send_fast || send_answer || send_rsp
                   || send_cd || cd_second;
    home_rsp_kind = RSP_SNP_RESP;
    home_rsp_id = '0;
    home_rsp_has_data = 1'b0;
    home_rsp_shared = 1'b0;
    home_rsp_data = '0;
    home_rsp_last = 1'b1;
    if (send_second || send_line) begin
      home_rsp_kind = up_tag.kind;
      home_rsp_id = up_tag.id;
      home_rsp_has_data = 1'b1;
      home_rsp_shared = up_tag.shared;
      home_rsp_data = up_out_data;
      home_rsp_last = up_out_last;
    end else if (send_cd || cd_second) begin
      home_rsp_id = snoop_entry_id[2'(cd_head - ENTRY_BITS'(G))];
      home_rsp_has_data = 1'b1;
      home_rsp_shared = entry_shared[index(cd_head)];
      home_rsp_data = cd_second ? cd_data_data : cd_hold_data;
      home_rsp_last = cd_second;
    end else if (fast_valid) begin
      home_rsp_id = fast_id;
      home_rsp_shared = fast_shared;
    end else if (send_answer) begin
      home_rsp_id = answer_id;
      home_rsp_shared = answer_shared;
    end else begin
      home_rsp_kind = rsp_kind;
      home_rsp_id = rsp_id;
      home_rsp_shared = rsp_shared;
    end
  end

  logic line_leaves;

  assign line_leaves = up_out_valid && up_out_ready && up_out_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_open <= 1'b0;
      prefer_line <= 1'b0;
      prefer_cd <= 1'b0;
    end else begin
      if (up_out_valid && up_out_ready) begin
        line_open <= !up_out_last;
      end
      if (send_line || send_cd) begin
        prefer_line <= 1'b0;
      end else if (send_answer || send_rsp) begin
        prefer_line <= 1'b1;
      end
      if (send_cd) begin
        prefer_cd <= 1'b0;
      end else if (send_line) begin
        prefer_cd <= 1'b1;
      end
    end
  end

  assign upout_done = (line_leaves && up_tag.notify) || cd_second;
  assign upout_entry = cd_second ? cd_head : up_tag.entry;

  // the cpu port may still queue a beat that was sent, and the home agent
  // takes an entry number as free only once COMP_ACK or WB_DATA has reached
  // it, so the entry is freed when the credit of its last beat returns
  logic [CREDITS-1:0]                 sent_notify;
  logic [CREDITS-1:0][ENTRY_BITS-1:0] sent_entry;
  logic [1:0]                         sent_write;
  logic [1:0]                         sent_read;
  logic                               beat_notify;
  logic [ENTRY_BITS-1:0]              beat_entry;

  always_comb begin
    beat_notify = 1'b0;
    beat_entry = rsp_id[ENTRY_BITS-1:0];
    if (send_rsp) begin
      beat_notify = rsp_kind != RSP_SNP_RESP;
    end else if (line_leaves) begin
      beat_notify = up_tag.kind == RSP_WB_DATA;
      beat_entry = up_tag.entry;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sent_write <= '0;
      sent_read <= '0;
    end else begin
      if (home_rsp_valid) begin
        sent_write <= sent_write + 1'b1;
      end
      if (home_rsp_credit) begin
        sent_read <= sent_read + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (home_rsp_valid) begin
      sent_notify[sent_write] <= beat_notify;
      sent_entry[sent_write] <= beat_entry;
    end
  end

  // a COMP_ACK or a SNP_RESP with shared set leaves its line held, and no
  // victim may be taken from that way until the beat has left cpu_rsp. The
  // source of any other beat follows registers and the pickers, so that the
  // decision of a fast answer only selects last.
  logic                stream_first;
  logic                stream_cd;
  logic                fast_beat;
  logic [1:0]          line_snoop;
  logic [1:0]          cd_snoop;
  logic                other_pin;
  logic [1:0]          other_bank;
  logic [SET_BITS-1:0] other_set;
  logic [2:0]          other_way;
  logic                beat_pin;
  logic [1:0]          beat_bank;
  logic [SET_BITS-1:0] beat_set;
  logic [2:0]          beat_way;

  assign stream_first = (up_out_valid || cd_line_ready) && (prefer_line || (!answer_valid && !rsp_valid));
  assign stream_cd = cd_open || (stream_first && cd_line_ready && (prefer_cd || !up_out_valid));
  assign fast_beat = fast_valid && !line_open && !cd_open;
  assign line_snoop = 2'(up_tag.entry - ENTRY_BITS'(G));
  assign cd_snoop = 2'(cd_head - ENTRY_BITS'(G));

  always_comb begin
    other_pin = rsp_kind == RSP_COMP_ACK || (rsp_kind == RSP_SNP_RESP && rsp_shared);
    other_bank = rsp_bank;
    other_set = rsp_set;
    other_way = rsp_way;
    if (line_open || (stream_first && !stream_cd)) begin
      other_pin = up_tag.kind == RSP_SNP_RESP && up_tag.shared;
      other_bank = snoop_entry_bank[line_snoop];
      other_set = snoop_entry_set[line_snoop];
      other_way = snoop_entry_way[line_snoop];
    end else if (stream_cd) begin
      other_pin = entry_shared[index(cd_head)];
      other_bank = snoop_entry_bank[cd_snoop];
      other_set = snoop_entry_set[cd_snoop];
      other_way = snoop_entry_way[cd_snoop];
    end else if (answer_valid) begin
      other_pin = answer_shared;
      other_bank = answer_bank;
      other_set = answer_set;
      other_way = answer_way;
    end
  end

  assign beat_pin = fast_beat ? fast_shared : other_pin;
  assign beat_bank = fast_beat ? fast_bank : other_bank;
  assign beat_set = fast_beat ? fast_set : other_set;
  assign beat_way = fast_beat ? fast_way : other_way;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_valid <= '0;
    end else begin
      if (home_rsp_credit) begin
        pin_valid[sent_read] <= 1'b0;
      end
      if (home_rsp_valid) begin
        pin_valid[sent_write] <= beat_pin;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (home_rsp_valid) begin
      pin_bank[sent_write] <= beat_bank;
      pin_set[sent_write] <= beat_set;
      pin_way[sent_write] <= beat_way;
    end
  end

  assign left_valid = home_rsp_credit && sent_notify[sent_read];
  assign left_entry = sent_entry[sent_read];
  assign slot_release = line_leaves;
  assign slot_release_index = up_out_slot;
  assign snoop_event = (home_rsp_valid && home_rsp_ready && home_rsp_last && home_rsp_kind == RSP_SNP_RESP);

  // writes in AW order: W beats and B responses
  localparam logic [1:0] BEATS_OWN = 2'd0;
  localparam logic [1:0] BEATS_KEEP = 2'd1;

  logic                  w_head_valid;
  logic [1:0]            w_head_mode;
  logic [ENTRY_BITS-1:0] w_head;
  logic [ENTRY_BITS-1:0] w_head_write;
  logic                  w_push_ready;
  logic                  w_pop;
  logic                  b_head_valid;
  logic [ENTRY_BITS-1:0] b_head;
  logic                  b_push_ready;

  bsa_ace_fifo #(
    .WIDTH (2 + 2 * ENTRY_BITS),
    .DEPTH (W_DEPTH),
    .GATED (1'b0)
  ) u_w_order (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .hold      (1'b0),
    .in_valid  (beats_push),
    .in_ready  (w_push_ready),
    .in_data   ({beats_mode, beats_entry, write_entry}),
    .out_valid (w_head_valid),
    .out_ready (w_pop),
    .out_data  ({w_head_mode, w_head, w_head_write})
  );

  bsa_ace_fifo #(
    .WIDTH (ENTRY_BITS),
    .DEPTH (TB_ENTRIES),
    .GATED (1'b0)
  ) u_b_order (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .hold      (1'b0),
    .in_valid  (write_issue),
    .in_ready  (b_push_ready),
    .in_data   (write_entry),
    .out_valid (b_head_valid),
    .out_ready (b_take),
    .out_data  (b_head)
  );

  assign write_room = w_push_ready && b_push_ready;

  // the beats of a WriteBack go to its own slot, to the slot of the AC
  // snoop that it crossed, or nowhere
  logic w_keep;
  logic w_drop;
  logic cd_owner;
  logic w_owner;

  always_comb begin
    w_keep = 1'b0;
    w_drop = 1'b0;
    if (w_head_valid) begin
      if (w_head_mode == BEATS_OWN) begin
        w_keep = entry_write_data[index(w_head)];
        w_drop = entry_bresp[index(w_head)];
      end else if (w_head_mode == BEATS_KEEP) begin
        w_keep = 1'b1;
      end else begin
        w_drop = 1'b1;
      end
    end
  end

  // CD and W beats share the up slot writes, a line at a time
  logic                  cd_take;
  logic                  cd_write;
  logic                  w_write;
  up_tag_t               cd_tag;

  always_comb begin
    cd_take = cd_head_valid && cd_data_valid && !w_owner && !cd_direct;
    cd_write = cd_take && !cd_head_drop;
    w_write = !cd_take && !cd_owner && w_data_valid && w_keep;
  end

  assign w_data_ready = w_write || (w_data_valid && w_drop && !cd_owner && !cd_take);
  assign w_pop = w_data_valid && w_data_ready && w_data_last;
  assign w_done = w_write && w_data_last && w_head_mode == BEATS_OWN;
  assign w_entry = w_head;
  assign w_kept = w_write && w_data_last && w_head_mode == BEATS_KEEP;
  assign w_kept_entry = w_head;

  always_comb begin
    cd_tag.kind = RSP_SNP_RESP;
    cd_tag.id = snoop_entry_id[2'(cd_head - ENTRY_BITS'(G))];
    cd_tag.shared = entry_shared[index(cd_head)];
    cd_tag.notify = 1'b1;
    cd_tag.entry = cd_head;
  end

  always_comb begin
    up_wr_valid = cd_write || w_write;
    up_wr_slot = cd_write ? entry_slot[index(cd_head)] : entry_slot[index(w_head)];
    up_wr_data = cd_write ? cd_data_data : w_data_data;
    up_wr_last = cd_write ? cd_data_last : w_data_last;
    up_wr_send = cd_write && index(cd_head) >= INDEX_BITS'(G);
    up_wr_tag = cd_tag;
  end

  assign cd_data_ready = cd_take || cd_catch || cd_second;
  assign cd_done = (cd_write && cd_data_last) || cd_catch;
  assign cd_entry = cd_head;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cd_owner <= 1'b0;
      w_owner <= 1'b0;
    end else begin
      if (cd_take) begin
        cd_owner <= !cd_data_last;
      end
      if (w_data_valid && w_data_ready) begin
        w_owner <= !w_data_last;
      end
    end
  end

  // B in AW order
  // B is offered from a register. A head whose B may leave stays so until
  // it is taken, and the cycle after a take offers nothing.
  logic b_head_ready;

  assign b_head_ready = b_head_valid && entry_bresp[index(b_head)]
                      && !(w_head_valid && w_head_write == b_head);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_rsp_valid <= 1'b0;
    end else begin
      b_rsp_valid <= b_head_ready && !b_take;
    end
  end

  always_ff @(posedge clk) begin
    b_rsp_id <= entry_id[index(b_head)];
    b_rsp_entry <= b_head;
  end

  assign b_rsp_resp = RESP_OKAY;
  assign b_rsp_has_entry = 1'b1;
  assign b_take = b_rsp_valid && b_rsp_ready;
  assign b_entry = b_rsp_entry;

  // AC snoops and their responses, in AC order
  logic                  ac_push_ready;
  logic                  ac_head_valid;
  logic [ENTRY_BITS-1:0] ac_head;
  logic                  cd_push_ready;
  logic                  cr_error;
  logic                  cr_fire;

  assign ac_req_valid = ac_valid && ac_push_ready;
  assign ac_req_addr = {ac_addr, 6'b0};
  assign ac_req_snoop = ac_snoop;
  assign ac_take = ac_req_valid && ac_req_ready;
  assign ac_event = ac_take;

  bsa_ace_fifo #(
    .WIDTH (ENTRY_BITS),
    .DEPTH (AC_DEPTH),
    .GATED (1'b0)
  ) u_ac_order (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .hold      (1'b0),
    .in_valid  (ac_take),
    .in_ready  (ac_push_ready),
    .in_data   (ac_entry),
    .out_valid (ac_head_valid),
    .out_ready (cr_fire),
    .out_data  (ac_head)
  );

  assign cr_rsp_ready = ac_head_valid && cd_push_ready;
  assign cr_fire = cr_rsp_valid && cr_rsp_ready;
  assign cr_error = cr_fire && cr_rsp_resp[CR_ERROR];
  assign cr_valid = cr_fire;
  assign cr_entry = ac_head;
  assign cr_data = cr_rsp_resp[CR_DATA_TRANSFER] && !cr_rsp_resp[CR_ERROR];

  // every CR response with DataTransfer has CD beats, also one with Error,
  // whose beats are dropped as are those of a victim that was not unique
  bsa_ace_fifo #(
    .WIDTH (1 + ENTRY_BITS),
    .DEPTH (AC_DEPTH),
    .GATED (1'b0)
  ) u_cd_order (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .hold      (1'b0),
    .in_valid  (cr_fire && cr_rsp_resp[CR_DATA_TRANSFER]),
    .in_ready  (cd_push_ready),
    .in_data   ({cr_rsp_resp[CR_ERROR] || !entry_keep_cd[index(ac_head)], ac_head}),
    .out_valid (cd_head_valid),
    .out_ready ((cd_take && cd_data_last) || cd_second),
    .out_data  ({cd_head_drop, cd_head})
  );

  assign busy = dat_busy || dat_drop || token_busy || line_open || w_head_valid || b_head_valid
              || ac_head_valid || cd_head_valid || cd_owner || w_owner || cd_hold_valid || cd_open;

  // checks wait for a first reset, as the partition's reset comes from a
  // register of the top that can start released
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  a_down_room : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) dat_read |-> dn_in_ready);
  a_b_order_room : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    write_issue |-> b_push_ready);

endmodule
