module bsa_acc
  import bsa_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [5:0]           scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [5:0]           scan_out,

  // boundary channels from the cpu port
  input  logic                 home_snp_valid,
  input  logic                 home_snp_op,
  input  logic [37:0]          home_snp_addr,
  input  logic [7:0]           home_snp_id,
  output logic                 home_snp_credit,

  input  logic                 home_dat_valid,
  input  logic [1:0]           home_dat_kind,
  input  logic [5:0]           home_dat_id,
  input  logic [255:0]         home_dat_data,
  input  logic                 home_dat_last,
  output logic                 home_dat_credit,

  // boundary channels to the cpu port
  output logic                 home_req_valid,
  output logic [1:0]           home_req_op,
  output logic [37:0]          home_req_addr,
  output logic [5:0]           home_req_id,
  input  logic                 home_req_credit,

  output logic                 home_rsp_valid,
  output logic [1:0]           home_rsp_kind,
  output logic [7:0]           home_rsp_id,
  output logic                 home_rsp_has_data,
  output logic                 home_rsp_shared,
  output logic [255:0]         home_rsp_data,
  output logic                 home_rsp_last,
  input  logic                 home_rsp_credit,

  // control and status
  input  logic                 ctl_stop,
  input  logic                 ctl_parity_check,
  input  logic                 ctl_parity_inject,
  input  logic                 ctl_bist_start,
  output logic                 sts_ready,
  output logic                 sts_idle,
  output logic [13:0]          sts_valid_lines,
  output logic                 sts_parity_event,
  output logic [9:0]           sts_parity_where,
  output logic                 sts_protocol_event,
  output logic                 sts_snoop_event,
  output logic                 sts_ac_event,
  output logic [2:0]           sts_tag_accesses,
  output logic [2:0]           sts_tag_waiting,
  output logic                 sts_bist_busy,
  output logic                 sts_bist_done,
  output logic                 sts_bist_pass,
  output logic [9:0]           sts_bist_fail,

  // ace read address
  input  logic                 ace_arvalid,
  output logic                 ace_arready,
  input  logic [5:0]           ace_arid,
  input  logic [43:0]          ace_araddr,
  input  logic [7:0]           ace_arlen,
  input  logic [2:0]           ace_arsize,
  input  logic [1:0]           ace_arburst,
  input  logic                 ace_arlock,
  input  logic [3:0]           ace_arsnoop,
  input  logic [1:0]           ace_ardomain,
  input  logic [1:0]           ace_arbar,

  // ace write address
  input  logic                 ace_awvalid,
  output logic                 ace_awready,
  input  logic [5:0]           ace_awid,
  input  logic [43:0]          ace_awaddr,
  input  logic [7:0]           ace_awlen,
  input  logic [2:0]           ace_awsize,
  input  logic [1:0]           ace_awburst,
  input  logic                 ace_awlock,
  input  logic [2:0]           ace_awsnoop,
  input  logic [1:0]           ace_awdomain,
  input  logic [1:0]           ace_awbar,

  // ace write data
  input  logic                 ace_wvalid,
  output logic                 ace_wready,
  input  logic [255:0]         ace_wdata,
  input  logic [31:0]          ace_wstrb,
  input  logic                 ace_wlast,

  // ace read data
  output logic                 ace_rvalid,
  input  logic                 ace_rready,
  output logic [5:0]           ace_rid,
  output logic [255:0]         ace_rdata,
  output logic [3:0]           ace_rresp,
  output logic                 ace_rlast,

  // ace write response
  output logic                 ace_bvalid,
  input  logic                 ace_bready,
  output logic [5:0]           ace_bid,
  output logic [1:0]           ace_bresp,

  // ace snoop
  output logic                 ace_acvalid,
  input  logic                 ace_acready,
  output logic [43:0]          ace_acaddr,
  output logic [3:0]           ace_acsnoop,
  input  logic                 ace_crvalid,
  output logic                 ace_crready,
  input  logic [4:0]           ace_crresp,
  input  logic                 ace_cdvalid,
  output logic                 ace_cdready,
  input  logic [255:0]         ace_cddata,
  input  logic                 ace_cdlast,

  // ace acknowledges
  input  logic                 ace_rack,
  input  logic                 ace_wack
);

  localparam int DN_TAG_BITS = 1 + ENTRY_BITS + ACE_ID_BITS + 4;
  localparam int UP_TAG_BITS = 2 + SNOOP_ID_BITS + 2 + ENTRY_BITS;
  localparam int DAT_WIDTH = 2 + ENTRY_BITS + DATA_BITS + 1;
  localparam int REQ_WIDTH = 2 + LINE_BITS + ENTRY_BITS;
  localparam int RSP_WIDTH = 2 + SNOOP_ID_BITS + 1 + 1 + DATA_BITS + 1;

  // scan chains are stitched in the layout
  assign scan_out = '0;

  // stop request, registered again at the boundary
  logic stop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stop <= 1'b0;
    end else begin
      stop <= ctl_stop;
    end
  end

  // memory bist, then a clear of the tag srams
  logic                  bist_busy;
  logic                  bist_busy_q;
  logic                  bist_sel;
  logic                  bist_ce;
  logic                  bist_we;
  logic [7:0]            bist_addr;
  logic                  bist_pattern;
  logic                  bist_check;
  logic                  bist_expect;
  logic                  bist_clear;
  logic [SRAM_COUNT-1:0] bist_fail;
  logic                  tag_clear;
  logic                  start_q;
  logic                  accepting;
  logic                  accepting_q;
  logic                  bist_start;
  logic                  run;

  // the start is registered, so no port reaches sts_ready without a flop. a start is dropped
  // when the ace port may have taken an AR or AW in its cycle or the one before
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_q <= 1'b0;
      accepting <= 1'b0;
      accepting_q <= 1'b0;
    end else begin
      start_q <= ctl_bist_start;
      accepting <= run && !stop;
      accepting_q <= accepting;
    end
  end

  assign bist_start = start_q && !accepting && !accepting_q;

  bsa_mbist u_mbist (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (bist_start),
    .busy         (bist_busy),
    .done         (sts_bist_done),
    .pass         (sts_bist_pass),
    .fail         (sts_bist_fail),
    .bist_sel     (bist_sel),
    .bist_ce      (bist_ce),
    .bist_we      (bist_we),
    .bist_addr    (bist_addr),
    .bist_pattern (bist_pattern),
    .bist_check   (bist_check),
    .bist_expect  (bist_expect),
    .bist_clear   (bist_clear),
    .bist_fail_in (bist_fail)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_busy_q <= 1'b0;
    end else begin
      bist_busy_q <= bist_busy;
    end
  end

  assign tag_clear = bist_busy_q && !bist_busy;
  assign sts_bist_busy = bist_busy;

  // boundary channels
  logic                   snoop_valid;
  logic [1:0]             snoop_index;
  logic                   snoop_op;
  logic [LINE_BITS-1:0]   snoop_addr;
  logic [SNOOP_ID_BITS-1:0] snoop_id;
  logic                   snoop_take;
  logic                   decide_valid;
  logic [1:0]             decide_index;
  logic                   decide_done;
  logic                   decide_answer;
  logic                   decide_shared;
  logic                   decide_wait_entry;
  logic [ENTRY_BITS-1:0]  decide_entry;
  logic [2:0]             decide_way;
  logic                   answer_valid;
  logic [SNOOP_ID_BITS-1:0] answer_id;
  logic                   answer_shared;
  logic [1:0]             answer_bank;
  logic [SET_BITS-1:0]    answer_set;
  logic [2:0]             answer_way;
  logic                   answer_take;
  logic [SNOOP_QUEUE_DEPTH-1:0] queue_pin_valid;
  logic [SNOOP_QUEUE_DEPTH-1:0][1:0] queue_pin_bank;
  logic [SNOOP_QUEUE_DEPTH-1:0][SET_BITS-1:0] queue_pin_set;
  logic [SNOOP_QUEUE_DEPTH-1:0][2:0] queue_pin_way;
  logic [SNOOP_QUEUE_DEPTH-1:0] pending_ar_valid;
  logic [SNOOP_QUEUE_DEPTH-1:0] pending_aw_valid;
  logic                   ar_before;
  logic                   aw_before;
  logic                   aw_overtakes;
  logic                   ar_stuck;
  logic                   aw_stuck;
  logic                   ar_second_held;
  logic                   ar_second_any;
  logic [LINE_BITS-1:0]   ar_second_line;
  logic                   aw_second_held;
  logic [LINE_BITS-1:0]   aw_second_line;
  logic                   ar_pop;
  logic                   aw_pop;
  logic [1:0]             port_reads;
  logic [1:0]             port_writes;
  logic                   accept_ok;
  logic                   aw_new_back;
  logic                   aw_second_back;
  logic                   aw_cross_ok;
  logic                   ar_held;
  logic                   aw_held;
  logic [LINE_BITS-1:0]   ar_addr;
  logic [LINE_BITS-1:0]   aw_addr;
  logic [SNOOP_QUEUE_DEPTH-1:0][LINE_BITS-1:0] pending_addr;
  logic [SNOOP_QUEUE_DEPTH-1:0] pending_invalid;
  logic                   snoops_busy;
  logic [TB_ENTRIES-1:0]  entry_parks;
  logic                   snoop_entry_free;

  bsa_snoop_queue u_snoop_queue (
    .clk               (clk),
    .rst_n             (rst_n),
    .in_valid          (home_snp_valid),
    .in_op             (home_snp_op),
    .in_addr           (home_snp_addr),
    .in_id             (home_snp_id),
    .credit            (home_snp_credit),
    .issue_valid       (snoop_valid),
    .issue_index       (snoop_index),
    .issue_op          (snoop_op),
    .issue_addr        (snoop_addr),
    .issue_id          (snoop_id),
    .issue_take        (snoop_take),
    .decide_valid      (decide_valid),
    .decide_index      (decide_index),
    .decide_done       (decide_done),
    .decide_answer     (decide_answer),
    .decide_shared     (decide_shared),
    .decide_wait_entry (decide_wait_entry),
    .decide_entry      (decide_entry),
    .decide_way        (decide_way),
    .entry_parks       (entry_parks),
    .snoop_entry_free  (snoop_entry_free),
    .answer_valid      (answer_valid),
    .answer_id         (answer_id),
    .answer_shared     (answer_shared),
    .answer_bank       (answer_bank),
    .answer_set        (answer_set),
    .answer_way        (answer_way),
    .answer_take       (answer_take),
    .pin_valid         (queue_pin_valid),
    .pin_bank          (queue_pin_bank),
    .pin_set           (queue_pin_set),
    .pin_way           (queue_pin_way),
    .ar_before         (ar_before),
    .ar_addr           (ar_addr),
    .aw_before         (aw_before),
    .aw_overtakes      (aw_overtakes),
    .aw_addr           (aw_addr),
    .ar_second_held    (ar_second_held),
    .ar_second_line    (ar_second_line),
    .aw_second_held    (aw_second_held),
    .aw_second_line    (aw_second_line),
    .ar_pop            (ar_pop),
    .aw_pop            (aw_pop),
    .ar_stuck          (ar_stuck),
    .aw_stuck          (aw_stuck),
    .pending_ar_valid  (pending_ar_valid),
    .pending_aw_valid  (pending_aw_valid),
    .pending_addr      (pending_addr),
    .pending_invalid   (pending_invalid),
    .busy              (snoops_busy)
  );

  logic                   dat_valid;
  logic                   dat_ready;
  logic [1:0]             dat_kind;
  logic [ENTRY_BITS-1:0]  dat_id;
  logic [DATA_BITS-1:0]   dat_data;
  logic                   dat_last;
  logic                   dat_rx_valid;
  logic                   dat_rx_ready;
  logic [DAT_WIDTH-1:0]   dat_rx_data;

  bsa_credit_rx #(
    .WIDTH (DAT_WIDTH),
    .DEPTH (CREDITS)
  ) u_dat_rx (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (home_dat_valid),
    .in_data   ({home_dat_kind, home_dat_id, home_dat_data, home_dat_last}),
    .out_valid (dat_rx_valid),
    .out_ready (dat_rx_ready),
    .out_data  (dat_rx_data),
    .credit    (home_dat_credit)
  );

  // the cpu port drops a completion beat that finds no credit, so credits
  // must come back at the full beat rate. The two beats of a CleanUnique
  // answer hold the down fifo input, and completion beats wait here
  // meanwhile instead of in the credit fifo.
  bsa_ace_fifo #(
    .WIDTH (DAT_WIDTH),
    .DEPTH (4),
    .GATED (1'b1)
  ) u_dat_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .hold      (1'b0),
    .in_valid  (dat_rx_valid),
    .in_ready  (dat_rx_ready),
    .in_data   (dat_rx_data),
    .out_valid (dat_valid),
    .out_ready (dat_ready),
    .out_data  ({dat_kind, dat_id, dat_data, dat_last})
  );

  logic                   req_tx_valid;
  logic                   req_tx_ready;
  logic [1:0]             req_tx_op;
  logic [LINE_BITS-1:0]   req_tx_addr;
  logic [ENTRY_BITS-1:0]  req_tx_id;

  bsa_credit_tx #(
    .WIDTH (REQ_WIDTH)
  ) u_req_tx (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .hold      (1'b0),
    .in_valid  (req_tx_valid),
    .in_ready  (req_tx_ready),
    .in_data   ({req_tx_op, req_tx_addr, req_tx_id}),
    .out_valid (home_req_valid),
    .out_data  ({home_req_op, home_req_addr, home_req_id}),
    .credit    (home_req_credit)
  );

  logic                     rsp_tx_valid;
  logic                     rsp_tx_ready;
  logic [1:0]               rsp_tx_kind;
  logic [SNOOP_ID_BITS-1:0] rsp_tx_id;
  logic                     rsp_tx_has_data;
  logic                     rsp_tx_shared;
  logic [DATA_BITS-1:0]     rsp_tx_data;
  logic                     rsp_tx_last;

  // the fast snoop answer is decided in the cycle before this register
  bsa_credit_tx #(
    .WIDTH (RSP_WIDTH)
  ) u_rsp_tx (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .hold      (1'b0),
    .in_valid  (rsp_tx_valid),
    .in_ready  (rsp_tx_ready),
    .in_data   ({rsp_tx_kind, rsp_tx_id, rsp_tx_has_data, rsp_tx_shared, rsp_tx_data, rsp_tx_last}),
    .out_valid (home_rsp_valid),
    .out_data  ({home_rsp_kind, home_rsp_id, home_rsp_has_data, home_rsp_shared, home_rsp_data, home_rsp_last}),
    .credit    (home_rsp_credit)
  );

  // ace port
  logic                   ar_valid;
  logic                   ar_ready;
  logic [1:0]             ar_kind;
  logic [ACE_ID_BITS-1:0] ar_id;
  logic                   aw_valid;
  logic                   aw_ready;
  logic                   aw_kind;
  logic [ACE_ID_BITS-1:0] aw_id;
  logic                   w_data_valid;
  logic                   w_data_ready;
  logic [DATA_BITS-1:0]   w_data_data;
  logic                   w_data_last;
  logic                   r_line_valid;
  logic                   r_line_ready;
  logic [DATA_BITS-1:0]   r_line_data;
  logic                   r_line_last;
  logic [ACE_ID_BITS-1:0] r_line_id;
  logic [3:0]             r_line_resp;
  logic [ENTRY_BITS-1:0]  r_line_entry;
  logic                   r_single_valid;
  logic                   r_single_ready;
  logic [ACE_ID_BITS-1:0] r_single_id;
  logic [3:0]             r_single_resp;
  logic [ENTRY_BITS-1:0]  r_single_entry;
  logic                   rack_valid;
  logic [ENTRY_BITS-1:0]  rack_entry;
  logic                   b_rsp_valid;
  logic                   b_rsp_ready;
  logic [ACE_ID_BITS-1:0] b_rsp_id;
  logic [1:0]             b_rsp_resp;
  logic [ENTRY_BITS-1:0]  b_rsp_entry;
  logic                   b_rsp_has_entry;
  logic                   wack_valid;
  logic [ENTRY_BITS-1:0]  wack_entry;
  logic                   ac_req_valid;
  logic                   ac_req_ready;
  logic [ADDR_BITS-1:0]   ac_req_addr;
  logic [3:0]             ac_req_snoop;
  logic                   cr_rsp_valid;
  logic                   cr_rsp_ready;
  logic [4:0]             cr_rsp_resp;
  logic                   cd_data_valid;
  logic                   cd_data_ready;
  logic [DATA_BITS-1:0]   cd_data_data;
  logic                   cd_data_last;
  logic                   ace_idle;

  bsa_ace_port u_ace (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .ace_arvalid     (ace_arvalid),
    .ace_arready     (ace_arready),
    .ace_arid        (ace_arid),
    .ace_araddr      (ace_araddr),
    .ace_arlen       (ace_arlen),
    .ace_arsize      (ace_arsize),
    .ace_arburst     (ace_arburst),
    .ace_arlock      (ace_arlock),
    .ace_arsnoop     (ace_arsnoop),
    .ace_ardomain    (ace_ardomain),
    .ace_arbar       (ace_arbar),
    .ace_awvalid     (ace_awvalid),
    .ace_awready     (ace_awready),
    .ace_awid        (ace_awid),
    .ace_awaddr      (ace_awaddr),
    .ace_awlen       (ace_awlen),
    .ace_awsize      (ace_awsize),
    .ace_awburst     (ace_awburst),
    .ace_awlock      (ace_awlock),
    .ace_awsnoop     (ace_awsnoop),
    .ace_awdomain    (ace_awdomain),
    .ace_awbar       (ace_awbar),
    .ace_wvalid      (ace_wvalid),
    .ace_wready      (ace_wready),
    .ace_wdata       (ace_wdata),
    .ace_wstrb       (ace_wstrb),
    .ace_wlast       (ace_wlast),
    .ace_rvalid      (ace_rvalid),
    .ace_rready      (ace_rready),
    .ace_rid         (ace_rid),
    .ace_rdata       (ace_rdata),
    .ace_rresp       (ace_rresp),
    .ace_rlast       (ace_rlast),
    .ace_bvalid      (ace_bvalid),
    .ace_bready      (ace_bready),
    .ace_bid         (ace_bid),
    .ace_bresp       (ace_bresp),
    .ace_acvalid     (ace_acvalid),
    .ace_acready     (ace_acready),
    .ace_acaddr      (ace_acaddr),
    .ace_acsnoop     (ace_acsnoop),
    .ace_crvalid     (ace_crvalid),
    .ace_crready     (ace_crready),
    .ace_crresp      (ace_crresp),
    .ace_cdvalid     (ace_cdvalid),
    .ace_cdready     (ace_cdready),
    .ace_cddata      (ace_cddata),
    .ace_cdlast      (ace_cdlast),
    .ace_rack        (ace_rack),
    .ace_wack        (ace_wack),
    .ar_req_valid    (ar_valid),
    .ar_req_ready    (ar_ready),
    .ar_req_addr     (ar_addr),
    .ar_req_kind     (ar_kind),
    .ar_req_id       (ar_id),
    .aw_req_valid    (aw_valid),
    .aw_req_ready    (aw_ready),
    .aw_req_addr     (aw_addr),
    .aw_req_kind     (aw_kind),
    .aw_req_id       (aw_id),
    .w_data_valid    (w_data_valid),
    .w_data_ready    (w_data_ready),
    .w_data_data     (w_data_data),
    .w_data_last     (w_data_last),
    .r_line_valid    (r_line_valid),
    .r_line_ready    (r_line_ready),
    .r_line_data     (r_line_data),
    .r_line_last     (r_line_last),
    .r_line_id       (r_line_id),
    .r_line_resp     (r_line_resp),
    .r_line_entry    (r_line_entry),
    .r_single_valid  (r_single_valid),
    .r_single_ready  (r_single_ready),
    .r_single_id     (r_single_id),
    .r_single_resp   (r_single_resp),
    .r_single_entry  (r_single_entry),
    .rack_valid      (rack_valid),
    .rack_entry      (rack_entry),
    .b_rsp_valid     (b_rsp_valid),
    .b_rsp_ready     (b_rsp_ready),
    .b_rsp_id        (b_rsp_id),
    .b_rsp_resp      (b_rsp_resp),
    .b_rsp_entry     (b_rsp_entry),
    .b_rsp_has_entry (b_rsp_has_entry),
    .wack_valid      (wack_valid),
    .wack_entry      (wack_entry),
    .ac_req_valid    (ac_req_valid),
    .ac_req_ready    (ac_req_ready),
    .ac_req_addr     (ac_req_addr),
    .ac_req_snoop    (ac_req_snoop),
    .cr_rsp_valid    (cr_rsp_valid),
    .cr_rsp_ready    (cr_rsp_ready),
    .cr_rsp_resp     (cr_rsp_resp),
    .cd_data_valid   (cd_data_valid),
    .cd_data_ready   (cd_data_ready),
    .cd_data_data    (cd_data_data),
    .cd_data_last    (cd_data_last),
    .stop            (stop || !run),
    .idle            (ace_idle),
    .ar_held         (ar_held),
    .aw_held         (aw_held),
    .ar_second_held  (ar_second_held),
    .ar_second_any   (ar_second_any),
    .ar_second_line  (ar_second_line),
    .aw_second_held  (aw_second_held),
    .aw_second_line  (aw_second_line),
    .ar_pop          (ar_pop),
    .aw_pop          (aw_pop),
    .ar_bound        (port_reads),
    .aw_bound        (port_writes),
    .accept_ok       (accept_ok),
    .aw_cross_ok     (aw_cross_ok),
    .aw_new_back     (aw_new_back),
    .aw_second_back  (aw_second_back)
  );

  // tag banks
  logic [BANKS-1:0]                   bank_valid;
  logic [BANKS-1:0]                   bank_ready;
  logic [BANKS-1:0]                   bank_snoop_ready;
  logic [BANKS-1:0][2:0]              bank_kind;
  logic [BANKS-1:0][SET_BITS-1:0]     bank_set;
  logic [BANKS-1:0][TAG_BITS-1:0]     bank_tag;
  logic [BANKS-1:0][2:0]              bank_way;
  logic [BANKS-1:0][2:0]              bank_state;
  logic [BANKS-1:0]                   bank_clear_done;
  logic [BANKS-1:0][SET_BITS-1:0]     result_set;
  logic [BANKS-1:0]                   result_hit;
  logic [BANKS-1:0][2:0]              result_state;
  logic [BANKS-1:0][2:0]              result_way;
  logic [BANKS-1:0][2:0]              result_match_way;
  logic [BANKS-1:0]                   result_write;
  logic [BANKS-1:0]                   result_victim;
  logic [BANKS-1:0][2:0]              result_old_state;
  logic [BANKS-1:0][TAG_BITS-1:0]     result_victim_tag;
  logic [BANKS-1:0]                   result_retry;
  logic [BANKS-1:0]                   result_rematch;
  logic [BANKS-1:0][3:0]              result_parity_errors;
  logic [BANKS-1:0]                   snoop_commit;
  logic                               snoop_pin;
  logic [BANKS-1:0]                   count_up;
  logic [BANKS-1:0]                   count_down;
  logic [BANKS-1:0]                   bank_access;
  logic [BANKS-1:0]                   bank_waiting;
  logic [TB_SNOOP_RESERVE-1:0]        pin_valid;
  logic [TB_SNOOP_RESERVE-1:0][1:0]   pin_bank;
  logic [TB_SNOOP_RESERVE-1:0][SET_BITS-1:0] pin_set;
  logic [TB_SNOOP_RESERVE-1:0][2:0]   pin_way;
  logic [CREDITS-1:0]                 sent_pin_valid;
  logic [CREDITS-1:0][1:0]            sent_pin_bank;
  logic [CREDITS-1:0][SET_BITS-1:0]   sent_pin_set;
  logic [CREDITS-1:0][2:0]            sent_pin_way;

  // pins of snoop entries, snoop queue slots and home_rsp beats
  logic [TAG_PINS-1:0]                tag_pin_valid;
  logic [TAG_PINS-1:0][1:0]           tag_pin_bank;
  logic [TAG_PINS-1:0][SET_BITS-1:0]  tag_pin_set;
  logic [TAG_PINS-1:0][2:0]           tag_pin_way;

  assign tag_pin_valid = {sent_pin_valid, queue_pin_valid, pin_valid};
  assign tag_pin_bank = {sent_pin_bank, queue_pin_bank, pin_bank};
  assign tag_pin_set = {sent_pin_set, queue_pin_set, pin_set};
  assign tag_pin_way = {sent_pin_way, queue_pin_way, pin_way};

  for (genvar b = 0; b < BANKS; b++) begin : u_bank
    logic [TAG_PINS-1:0] pin_here;

    always_comb begin
      for (int p = 0; p < TAG_PINS; p++) begin
        pin_here[p] = tag_pin_valid[p] && tag_pin_bank[p] == 2'(b);
      end
    end

    bsa_tag_bank u_tag (
      .clk                  (clk),
      .rst_n                (rst_n),
      .scan_en              (scan_en),
      .clear                (tag_clear),
      .ready                (bank_clear_done[b]),
      .parity_check         (ctl_parity_check),
      .parity_inject        (ctl_parity_inject),
      .pin_valid            (pin_here),
      .pin_set              (tag_pin_set),
      .pin_way              (tag_pin_way),
      .op_valid             (bank_valid[b]),
      .op_ready             (bank_ready[b]),
      .snoop_ready          (bank_snoop_ready[b]),
      .op_kind              (bank_kind[b]),
      .op_set               (bank_set[b]),
      .op_tag               (bank_tag[b]),
      .op_way               (bank_way[b]),
      .op_state             (bank_state[b]),
      .result_set           (result_set[b]),
      .result_hit           (result_hit[b]),
      .result_state         (result_state[b]),
      .result_way           (result_way[b]),
      .result_match_way     (result_match_way[b]),
      .result_write         (result_write[b]),
      .result_victim        (result_victim[b]),
      .result_old_state     (result_old_state[b]),
      .result_victim_tag    (result_victim_tag[b]),
      .result_retry         (result_retry[b]),
      .result_rematch       (result_rematch[b]),
      .result_parity_errors (result_parity_errors[b]),
      .snoop_commit         (snoop_commit[b]),
      .snoop_pin            (snoop_pin),
      .count_up             (count_up[b]),
      .count_down           (count_down[b]),
      .access               (bank_access[b]),
      .waiting              (bank_waiting[b]),
      .bist_sel             (bist_sel),
      .bist_ce              (bist_ce),
      .bist_we              (bist_we),
      .bist_addr            (bist_addr),
      .bist_pattern         (bist_pattern),
      .bist_check           (bist_check),
      .bist_expect          (bist_expect),
      .bist_clear           (bist_clear),
      .bist_fail            (bist_fail[2*b+1:2*b])
    );
  end

  // not ready from a bist start until its tag clear ends
  assign run = (bank_clear_done == '1) && !bist_busy && !bist_busy_q && !bist_start;
  assign sts_ready = run;

  // transient buffer
  logic [TB_ENTRIES-1:0]  snoop_match;
  logic                   ar_match;
  logic                   ar_match_home;
  logic                   ar_tail_found;
  logic [ENTRY_BITS-1:0]  ar_tail_entry;
  logic                   aw_match;
  logic                   aw_match_home;
  logic                   aw_cross;
  logic [ENTRY_BITS-1:0]  aw_cross_entry;
  logic                   aw_cross_keep;
  logic                   alloc_cross;
  logic                   alloc_keep;
  logic [ENTRY_BITS-1:0]  alloc_keep_entry;
  logic                   dec_victim_unique;
  logic                   snoop_alloc_unique;
  logic                   w_kept;
  logic [ENTRY_BITS-1:0]  w_kept_entry;
  logic                   kept_valid;
  logic [ENTRY_BITS-1:0]  kept_entry;
  logic                   kept_take;
  logic [TB_ENTRIES-1:0]  entry_keep_cd;
  logic                   beats_push;
  logic [1:0]             beats_mode;
  logic [ENTRY_BITS-1:0]  beats_entry;
  logic [ENTRY_BITS-1:0]  request_entry;
  logic [ENTRY_BITS-1:0]  held_entry;
  logic                   request_ok;
  logic                   held_ok;
  logic                   slot_ok;
  logic                   down_ok;
  logic                   alloc_request;
  logic [2:0]             alloc_kind;
  logic [LINE_BITS-1:0]   alloc_addr;
  logic [ACE_ID_BITS-1:0] alloc_id;
  logic                   alloc_unique;
  logic                   alloc_pred_found;
  logic [ENTRY_BITS-1:0]  alloc_pred;
  logic                   alloc_held;
  logic                   alloc_slot;
  logic                   dec_valid;
  logic [ENTRY_BITS-1:0]  dec_entry;
  logic [2:0]             dec_action;
  logic [2:0]             dec_way;
  logic                   dec_held_valid;
  logic [ENTRY_BITS-1:0]  dec_held_entry;
  logic                   dec_victim;
  logic [LINE_BITS-1:0]   dec_victim_addr;
  logic                   entry_op_valid;
  logic [ENTRY_BITS-1:0]  entry_op_entry;
  logic [2:0]             entry_op_kind;
  logic [LINE_BITS-1:0]   entry_op_addr;
  logic [2:0]             entry_op_way;
  logic [2:0]             entry_op_state;
  logic                   entry_op_take;
  logic                   snoop_alloc;
  logic                   snoop_alloc_pin;
  logic [2:0]             snoop_alloc_way;
  logic [LINE_BITS-1:0]   snoop_alloc_addr;

  assign decide_way = result_match_way[snoop_alloc_addr[1:0]];

  logic [SNOOP_ID_BITS-1:0] snoop_alloc_id;
  logic                   snoop_alloc_invalid;
  logic                   snoop_cancel;
  logic [ENTRY_BITS-1:0]  snoop_cancel_entry;
  logic [LINE_BITS-1:0]   snoop_match_addr;
  logic                   req_take;
  logic                   dat_read;
  logic                   dat_line;
  logic                   dat_comp;
  logic [ENTRY_BITS-1:0]  dat_entry;
  logic                   dat_unique;
  logic                   token_valid;
  logic [ENTRY_BITS-1:0]  token_entry;
  logic                   token_take;
  logic                   rsp_valid;
  logic [1:0]             rsp_kind;
  logic [SNOOP_ID_BITS-1:0] rsp_id;
  logic                   rsp_shared;
  logic [1:0]             rsp_bank;
  logic [SET_BITS-1:0]    rsp_set;
  logic [2:0]             rsp_way;
  logic                   rsp_take;
  logic                   wbdata_valid;
  logic [ENTRY_BITS-1:0]  wbdata_entry;
  logic [SLOT_BITS-1:0]   wbdata_slot;
  logic                   wbdata_take;
  logic                   upout_done;
  logic [ENTRY_BITS-1:0]  upout_entry;
  logic                   left_valid;
  logic [ENTRY_BITS-1:0]  left_entry;
  logic                   w_done;
  logic [ENTRY_BITS-1:0]  w_entry;
  logic                   b_take;
  logic [ENTRY_BITS-1:0]  b_entry;
  logic                   ac_valid;
  logic [ENTRY_BITS-1:0]  ac_entry;
  logic [LINE_BITS-1:0]   ac_addr;
  logic [3:0]             ac_snoop;
  logic                   ac_take;
  logic                   cr_valid;
  logic [ENTRY_BITS-1:0]  cr_entry;
  logic                   cr_data;
  logic                   cd_done;
  logic [ENTRY_BITS-1:0]  cd_entry;
  logic                   slot_release;
  logic [SLOT_BITS-1:0]   slot_release_index;
  logic                   down_leave;
  logic [TB_ENTRIES-1:0]  entry_data;
  logic [TB_ENTRIES-1:0]  entry_final_shared;
  logic [TB_ENTRIES-1:0]  entry_unique_update;
  logic [TB_ENTRIES-1:0]  entry_wait_read;
  logic [TB_ENTRIES-1:0]  entry_wait_unique;
  logic [TB_ENTRIES-1:0]  entry_wait_comp;
  logic [TB_ENTRIES-1:0]  entry_write_data;
  logic [TB_ENTRIES-1:0]  entry_bresp;
  logic [TB_ENTRIES-1:0][ACE_ID_BITS-1:0] entry_id;
  logic [TB_ENTRIES-1:0][SLOT_BITS-1:0]   entry_slot;
  logic [TB_ENTRIES-1:0]  entry_shared;
  logic [TB_SNOOP_RESERVE-1:0][SNOOP_ID_BITS-1:0] snoop_entry_id;
  logic [TB_ENTRIES-1:0]  entry_retire;
  logic                   tbuf_empty;
  logic                   requests_empty;
  logic                   req_valid;
  logic [ENTRY_BITS-1:0]  req_entry;
  logic [1:0]             req_op;
  logic [LINE_BITS-1:0]   req_addr;

  bsa_tbuf u_tbuf (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .snoop_match_addr    (snoop_match_addr),
    .snoop_match         (snoop_match),
    .ar_match_addr       (ar_addr),
    .ar_match_id         (ar_id),
    .ar_match            (ar_match),
    .ar_match_home       (ar_match_home),
    .ar_tail_found       (ar_tail_found),
    .ar_tail_entry       (ar_tail_entry),
    .aw_match_addr       (aw_addr),
    .aw_match            (aw_match),
    .aw_match_home       (aw_match_home),
    .aw_cross            (aw_cross),
    .aw_cross_entry      (aw_cross_entry),
    .aw_cross_keep       (aw_cross_keep),
    .aw_accepted         (aw_new_back),
    .aw_accepted_line    (aw_second_line),
    .aw_head_held        (aw_held),
    .aw_head_evict       (aw_kind),
    .aw_second_back      (aw_second_back),
    .aw_shown_valid      (ace_awvalid),
    .aw_shown_ready      (ace_awready),
    .aw_shown_line       (ace_awaddr[ADDR_BITS-1:6]),
    .aw_cross_ok         (aw_cross_ok),
    .request_entry       (request_entry),
    .held_entry          (held_entry),
    .request_ok          (request_ok),
    .held_ok             (held_ok),
    .slot_ok             (slot_ok),
    .down_ok             (down_ok),
    .port_reads          (port_reads),
    .port_writes         (port_writes),
    .accept_ok           (accept_ok),
    .snoop_entry_free    (snoop_entry_free),
    .alloc_request       (alloc_request),
    .alloc_kind          (alloc_kind),
    .alloc_addr          (alloc_addr),
    .alloc_id            (alloc_id),
    .alloc_unique        (alloc_unique),
    .alloc_pred_found    (alloc_pred_found),
    .alloc_pred          (alloc_pred),
    .alloc_held          (alloc_held),
    .alloc_slot          (alloc_slot),
    .alloc_cross         (alloc_cross),
    .alloc_keep          (alloc_keep),
    .alloc_keep_entry    (alloc_keep_entry),
    .dec_valid           (dec_valid),
    .dec_entry           (dec_entry),
    .dec_action          (dec_action),
    .dec_way             (dec_way),
    .dec_held_valid      (dec_held_valid),
    .dec_held_entry      (dec_held_entry),
    .dec_victim          (dec_victim),
    .dec_victim_unique   (dec_victim_unique),
    .dec_victim_addr     (dec_victim_addr),
    .entry_op_valid      (entry_op_valid),
    .entry_op_entry      (entry_op_entry),
    .entry_op_kind       (entry_op_kind),
    .entry_op_addr       (entry_op_addr),
    .entry_op_way        (entry_op_way),
    .entry_op_state      (entry_op_state),
    .entry_op_take       (entry_op_take),
    .snoop_alloc         (snoop_alloc),
    .snoop_alloc_addr    (snoop_alloc_addr),
    .snoop_alloc_id      (snoop_alloc_id),
    .snoop_alloc_invalid (snoop_alloc_invalid),
    .snoop_alloc_pin     (snoop_alloc_pin),
    .snoop_alloc_unique  (snoop_alloc_unique),
    .snoop_alloc_way     (snoop_alloc_way),
    .snoop_cancel        (snoop_cancel),
    .snoop_cancel_entry  (snoop_cancel_entry),
    .req_take            (req_take),
    .dat_read            (dat_read),
    .dat_line            (dat_line),
    .dat_comp            (dat_comp),
    .dat_entry           (dat_entry),
    .dat_unique          (dat_unique),
    .token_take          (token_take),
    .rack_valid          (rack_valid),
    .rack_entry          (rack_entry),
    .rsp_take            (rsp_take),
    .wbdata_take         (wbdata_take),
    .upout_done          (upout_done),
    .upout_entry         (upout_entry),
    .left_valid          (left_valid),
    .left_entry          (left_entry),
    .w_done              (w_done),
    .w_entry             (w_entry),
    .w_kept              (w_kept),
    .w_kept_entry        (w_kept_entry),
    .b_take              (b_take),
    .b_entry             (b_entry),
    .wack_valid          (wack_valid),
    .wack_entry          (wack_entry),
    .ac_take             (ac_take),
    .cr_valid            (cr_valid),
    .cr_entry            (cr_entry),
    .cr_data             (cr_data),
    .cd_done             (cd_done),
    .cd_entry            (cd_entry),
    .slot_release        (slot_release),
    .slot_release_index  (slot_release_index),
    .down_leave          (down_leave),
    .req_valid           (req_valid),
    .req_entry           (req_entry),
    .req_op              (req_op),
    .req_addr            (req_addr),
    .rsp_valid           (rsp_valid),
    .rsp_kind            (rsp_kind),
    .rsp_id              (rsp_id),
    .rsp_shared          (rsp_shared),
    .rsp_bank            (rsp_bank),
    .rsp_set             (rsp_set),
    .rsp_way             (rsp_way),
    .wbdata_valid        (wbdata_valid),
    .wbdata_entry        (wbdata_entry),
    .wbdata_slot         (wbdata_slot),
    .kept_valid          (kept_valid),
    .kept_entry          (kept_entry),
    .kept_take           (kept_take),
    .ac_shown_valid      (ace_acvalid),
    .ac_shown_ready      (ace_acready),
    .ac_valid            (ac_valid),
    .ac_entry            (ac_entry),
    .ac_addr             (ac_addr),
    .ac_snoop            (ac_snoop),
    .token_valid         (token_valid),
    .token_entry         (token_entry),
    .entry_parks         (entry_parks),
    .entry_final_shared  (entry_final_shared),
    .entry_unique_update (entry_unique_update),
    .entry_data          (entry_data),
    .entry_wait_read     (entry_wait_read),
    .entry_wait_unique   (entry_wait_unique),
    .entry_wait_comp     (entry_wait_comp),
    .entry_write_data    (entry_write_data),
    .entry_bresp         (entry_bresp),
    .entry_keep_cd       (entry_keep_cd),
    .entry_id            (entry_id),
    .entry_slot          (entry_slot),
    .entry_shared        (entry_shared),
    .snoop_entry_id      (snoop_entry_id),
    .pin_valid           (pin_valid),
    .pin_bank            (pin_bank),
    .pin_set             (pin_set),
    .pin_way             (pin_way),
    .empty               (tbuf_empty),
    .requests_empty      (requests_empty),
    .entry_retire        (entry_retire)
  );

  // resolver
  logic                   fast_valid;
  logic                   fast_ready;
  logic [SNOOP_ID_BITS-1:0] fast_id;
  logic                   fast_shared;
  logic                   data_valid;
  logic [SLOT_BITS-1:0]   data_slot;
  logic [SNOOP_ID_BITS-1:0] data_id;
  logic                   write_issue;
  logic [ENTRY_BITS-1:0]  write_entry;
  logic                   write_room;
  logic                   resolver_busy;
  logic [13:0]            valid_lines;

  bsa_xres u_xres (
    .clk                 (clk),
    .rst_n               (rst_n),
    .run                 (run),
    .stop                (stop),
    .lines_held          (valid_lines != '0),
    .write_room          (write_room),
    .busy                (resolver_busy),
    .snoop_valid         (snoop_valid),
    .snoop_index         (snoop_index),
    .snoop_op            (snoop_op),
    .snoop_addr          (snoop_addr),
    .snoop_id            (snoop_id),
    .snoop_take          (snoop_take),
    .decide_valid        (decide_valid),
    .decide_index        (decide_index),
    .decide_done         (decide_done),
    .decide_answer       (decide_answer),
    .decide_shared       (decide_shared),
    .decide_wait_entry   (decide_wait_entry),
    .decide_entry        (decide_entry),
    .pending_ar_valid    (pending_ar_valid),
    .pending_aw_valid    (pending_aw_valid),
    .ar_before           (ar_before),
    .aw_before           (aw_before),
    .aw_overtakes        (aw_overtakes),
    .ar_stuck            (ar_stuck),
    .aw_stuck            (aw_stuck),
    .ar_held             (ar_held),
    .ar_second_any       (ar_second_any),
    .aw_held             (aw_held),
    .pending_addr        (pending_addr),
    .pending_invalid     (pending_invalid),
    .ar_valid            (ar_valid),
    .ar_ready            (ar_ready),
    .ar_addr             (ar_addr),
    .ar_kind             (ar_kind),
    .ar_id               (ar_id),
    .aw_valid            (aw_valid),
    .aw_ready            (aw_ready),
    .aw_addr             (aw_addr),
    .aw_kind             (aw_kind),
    .aw_id               (aw_id),
    .snoop_match_addr    (snoop_match_addr),
    .snoop_match         (snoop_match),
    .ar_match            (ar_match),
    .ar_match_home       (ar_match_home),
    .ar_tail_found       (ar_tail_found),
    .ar_tail_entry       (ar_tail_entry),
    .aw_match            (aw_match),
    .aw_match_home       (aw_match_home),
    .aw_cross            (aw_cross),
    .aw_cross_entry      (aw_cross_entry),
    .aw_cross_keep       (aw_cross_keep),
    .request_entry       (request_entry),
    .held_entry          (held_entry),
    .request_ok          (request_ok),
    .held_ok             (held_ok),
    .slot_ok             (slot_ok),
    .down_ok             (down_ok),
    .snoop_entry_free    (snoop_entry_free),
    .alloc_request       (alloc_request),
    .alloc_kind          (alloc_kind),
    .alloc_addr          (alloc_addr),
    .alloc_id            (alloc_id),
    .alloc_unique        (alloc_unique),
    .alloc_pred_found    (alloc_pred_found),
    .alloc_pred          (alloc_pred),
    .alloc_held          (alloc_held),
    .alloc_slot          (alloc_slot),
    .alloc_cross         (alloc_cross),
    .alloc_keep          (alloc_keep),
    .alloc_keep_entry    (alloc_keep_entry),
    .dec_valid           (dec_valid),
    .dec_entry           (dec_entry),
    .dec_action          (dec_action),
    .dec_way             (dec_way),
    .dec_held_valid      (dec_held_valid),
    .dec_held_entry      (dec_held_entry),
    .dec_victim          (dec_victim),
    .dec_victim_unique   (dec_victim_unique),
    .dec_victim_addr     (dec_victim_addr),
    .entry_op_valid      (entry_op_valid),
    .entry_op_entry      (entry_op_entry),
    .entry_op_kind       (entry_op_kind),
    .entry_op_addr       (entry_op_addr),
    .entry_op_way        (entry_op_way),
    .entry_op_state      (entry_op_state),
    .entry_op_take       (entry_op_take),
    .snoop_alloc         (snoop_alloc),
    .snoop_alloc_pin     (snoop_alloc_pin),
    .snoop_alloc_unique  (snoop_alloc_unique),
    .snoop_alloc_way     (snoop_alloc_way),
    .snoop_cancel        (snoop_cancel),
    .snoop_cancel_entry  (snoop_cancel_entry),
    .entry_parks         (entry_parks),
    .entry_final_shared  (entry_final_shared),
    .entry_unique_update (entry_unique_update),
    .entry_data          (entry_data),
    .entry_retire        (entry_retire),
    .entry_slot          (entry_slot),
    .requests_empty      (requests_empty),
    .bank_valid          (bank_valid),
    .bank_ready          (bank_ready),
    .bank_snoop_ready    (bank_snoop_ready),
    .bank_kind           (bank_kind),
    .bank_set            (bank_set),
    .bank_tag            (bank_tag),
    .bank_way            (bank_way),
    .bank_state          (bank_state),
    .result_hit          (result_hit),
    .result_state        (result_state),
    .result_way          (result_way),
    .result_write        (result_write),
    .result_victim       (result_victim),
    .result_old_state    (result_old_state),
    .result_victim_tag   (result_victim_tag),
    .result_retry        (result_retry),
    .result_rematch      (result_rematch),
    .snoop_commit        (snoop_commit),
    .snoop_pin           (snoop_pin),
    .fast_valid          (fast_valid),
    .fast_ready          (fast_ready),
    .fast_id             (fast_id),
    .fast_shared         (fast_shared),
    .data_valid          (data_valid),
    .data_slot           (data_slot),
    .data_id             (data_id),
    .snoop_entry_addr    (snoop_alloc_addr),
    .snoop_entry_id      (snoop_alloc_id),
    .snoop_entry_invalid (snoop_alloc_invalid),
    .write_issue         (write_issue),
    .write_entry         (write_entry),
    .beats_push          (beats_push),
    .beats_mode          (beats_mode),
    .beats_entry         (beats_entry)
  );

  // data buffer
  logic                   dn_in_valid;
  logic                   dn_in_ready;
  logic [DATA_BITS-1:0]   dn_in_data;
  logic                   dn_in_last;
  logic [DN_TAG_BITS-1:0] dn_in_tag;
  logic                   dn_out_valid;
  logic                   dn_out_ready;
  logic                   dn_out_last;
  logic [DN_TAG_BITS-1:0] dn_out_tag;
  logic [SLOT_BITS:0]     dn_lines;
  logic                   up_wr_valid;
  logic                   up_wr_ready;
  logic                   up_send_ready;
  logic [SLOT_BITS-1:0]   up_wr_slot;
  logic [DATA_BITS-1:0]   up_wr_data;
  logic                   up_wr_last;
  logic                   up_wr_send;
  logic [UP_TAG_BITS-1:0] up_wr_tag;
  logic                   up_send_valid;
  logic [SLOT_BITS-1:0]   up_send_slot;
  logic [UP_TAG_BITS-1:0] up_send_tag;
  logic                   up_out_valid;
  logic                   up_out_ready;
  logic [DATA_BITS-1:0]   up_out_data;
  logic                   up_out_last;
  logic [UP_TAG_BITS-1:0] up_out_tag;
  logic [SLOT_BITS-1:0]   up_out_slot;

  bsa_dbuf #(
    .DN_TAG_BITS (DN_TAG_BITS),
    .UP_TAG_BITS (UP_TAG_BITS)
  ) u_dbuf (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .dn_in_valid   (dn_in_valid),
    .dn_in_ready   (dn_in_ready),
    .dn_in_data    (dn_in_data),
    .dn_in_last    (dn_in_last),
    .dn_in_tag     (dn_in_tag),
    .dn_out_valid  (dn_out_valid),
    .dn_out_ready  (dn_out_ready),
    .dn_out_data   (r_line_data),
    .dn_out_last   (dn_out_last),
    .dn_out_tag    (dn_out_tag),
    .dn_lines      (dn_lines),
    .up_wr_valid   (up_wr_valid),
    .up_wr_ready   (up_wr_ready),
    .up_wr_slot    (up_wr_slot),
    .up_wr_data    (up_wr_data),
    .up_wr_last    (up_wr_last),
    .up_wr_send    (up_wr_send),
    .up_wr_tag     (up_wr_tag),
    .up_send_valid (up_send_valid),
    .up_send_ready (up_send_ready),
    .up_send_slot  (up_send_slot),
    .up_send_tag   (up_send_tag),
    .up_out_valid  (up_out_valid),
    .up_out_ready  (up_out_ready),
    .up_out_data   (up_out_data),
    .up_out_last   (up_out_last),
    .up_out_tag    (up_out_tag),
    .up_out_slot   (up_out_slot),
    .bist_sel      (bist_sel),
    .bist_ce       (bist_ce),
    .bist_we       (bist_we),
    .bist_addr     (bist_addr),
    .bist_pattern  (bist_pattern),
    .bist_check    (bist_check),
    .bist_expect   (bist_expect),
    .bist_clear    (bist_clear),
    .bist_fail     (bist_fail[9:8])
  );

  // checks wait for a first reset, as the partition's reset comes from a
  // register of the top that can start released
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // the up slots take every write and send, so no path waits on them
  a_up_ready : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    up_wr_ready && up_send_ready);

  // channel engines
  logic protocol_event;
  logic snoop_event;
  logic ac_event;
  logic transfer_busy;

  bsa_transfer #(
    .DN_TAG_BITS (DN_TAG_BITS),
    .UP_TAG_BITS (UP_TAG_BITS)
  ) u_transfer (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .dat_valid          (dat_valid),
    .dat_ready          (dat_ready),
    .dat_kind           (dat_kind),
    .dat_id             (dat_id),
    .dat_data           (dat_data),
    .dat_last           (dat_last),
    .protocol_event     (protocol_event),
    .home_req_valid     (req_tx_valid),
    .home_req_ready     (req_tx_ready),
    .home_req_op        (req_tx_op),
    .home_req_addr      (req_tx_addr),
    .home_req_id        (req_tx_id),
    .home_rsp_valid     (rsp_tx_valid),
    .home_rsp_ready     (rsp_tx_ready),
    .home_rsp_kind      (rsp_tx_kind),
    .home_rsp_id        (rsp_tx_id),
    .home_rsp_has_data  (rsp_tx_has_data),
    .home_rsp_shared    (rsp_tx_shared),
    .home_rsp_data      (rsp_tx_data),
    .home_rsp_last      (rsp_tx_last),
    .home_rsp_credit    (home_rsp_credit),
    .snoop_event        (snoop_event),
    .ac_event           (ac_event),
    .entry_wait_read    (entry_wait_read),
    .entry_wait_unique  (entry_wait_unique),
    .entry_wait_comp    (entry_wait_comp),
    .entry_write_data   (entry_write_data),
    .entry_bresp        (entry_bresp),
    .entry_keep_cd      (entry_keep_cd),
    .entry_id           (entry_id),
    .entry_slot         (entry_slot),
    .entry_shared       (entry_shared),
    .snoop_entry_id     (snoop_entry_id),
    .snoop_entry_bank   (pin_bank),
    .snoop_entry_set    (pin_set),
    .snoop_entry_way    (pin_way),
    .req_valid          (req_valid),
    .req_entry          (req_entry),
    .req_op             (req_op),
    .req_addr           (req_addr),
    .req_take           (req_take),
    .rsp_valid          (rsp_valid),
    .rsp_kind           (rsp_kind),
    .rsp_id             (rsp_id),
    .rsp_shared         (rsp_shared),
    .rsp_bank           (rsp_bank),
    .rsp_set            (rsp_set),
    .rsp_way            (rsp_way),
    .rsp_take           (rsp_take),
    .wbdata_valid       (wbdata_valid),
    .wbdata_entry       (wbdata_entry),
    .wbdata_slot        (wbdata_slot),
    .wbdata_take        (wbdata_take),
    .ac_valid           (ac_valid),
    .ac_entry           (ac_entry),
    .ac_addr            (ac_addr),
    .ac_snoop           (ac_snoop),
    .ac_take            (ac_take),
    .kept_valid         (kept_valid),
    .kept_entry         (kept_entry),
    .kept_take          (kept_take),
    .token_valid        (token_valid),
    .token_entry        (token_entry),
    .token_take         (token_take),
    .dat_read           (dat_read),
    .dat_line           (dat_line),
    .dat_comp           (dat_comp),
    .dat_entry          (dat_entry),
    .dat_unique         (dat_unique),
    .upout_done         (upout_done),
    .upout_entry        (upout_entry),
    .left_valid         (left_valid),
    .left_entry         (left_entry),
    .slot_release       (slot_release),
    .slot_release_index (slot_release_index),
    .down_leave         (down_leave),
    .w_done             (w_done),
    .w_entry            (w_entry),
    .w_kept             (w_kept),
    .w_kept_entry       (w_kept_entry),
    .b_take             (b_take),
    .b_entry            (b_entry),
    .cr_valid           (cr_valid),
    .cr_entry           (cr_entry),
    .cr_data            (cr_data),
    .cd_done            (cd_done),
    .cd_entry           (cd_entry),
    .write_issue        (write_issue),
    .write_entry        (write_entry),
    .beats_push         (beats_push),
    .beats_mode         (beats_mode),
    .beats_entry        (beats_entry),
    .write_room         (write_room),
    .fast_valid         (fast_valid),
    .fast_ready         (fast_ready),
    .fast_id            (fast_id),
    .fast_shared        (fast_shared),
    .fast_bank          (snoop_alloc_addr[1:0]),
    .fast_set           (snoop_alloc_addr[SET_BITS+1:2]),
    .fast_way           (decide_way),
    .answer_valid       (answer_valid),
    .answer_id          (answer_id),
    .answer_shared      (answer_shared),
    .answer_bank        (answer_bank),
    .answer_set         (answer_set),
    .answer_way         (answer_way),
    .answer_take        (answer_take),
    .pin_valid          (sent_pin_valid),
    .pin_bank           (sent_pin_bank),
    .pin_set            (sent_pin_set),
    .pin_way            (sent_pin_way),
    .data_valid         (data_valid),
    .data_slot          (data_slot),
    .data_id            (data_id),
    .dn_in_valid        (dn_in_valid),
    .dn_in_ready        (dn_in_ready),
    .dn_in_data         (dn_in_data),
    .dn_in_last         (dn_in_last),
    .dn_in_tag          (dn_in_tag),
    .dn_out_valid       (dn_out_valid),
    .dn_out_ready       (dn_out_ready),
    .dn_out_last        (dn_out_last),
    .dn_out_tag         (dn_out_tag),
    .up_wr_valid        (up_wr_valid),
    .up_wr_slot         (up_wr_slot),
    .up_wr_data         (up_wr_data),
    .up_wr_last         (up_wr_last),
    .up_wr_send         (up_wr_send),
    .up_wr_tag          (up_wr_tag),
    .up_send_valid      (up_send_valid),
    .up_send_slot       (up_send_slot),
    .up_send_tag        (up_send_tag),
    .up_out_valid       (up_out_valid),
    .up_out_ready       (up_out_ready),
    .up_out_data        (up_out_data),
    .up_out_last        (up_out_last),
    .up_out_tag         (up_out_tag),
    .up_out_slot        (up_out_slot),
    .w_data_valid       (w_data_valid),
    .w_data_ready       (w_data_ready),
    .w_data_data        (w_data_data),
    .w_data_last        (w_data_last),
    .r_line_valid       (r_line_valid),
    .r_line_ready       (r_line_ready),
    .r_line_last        (r_line_last),
    .r_line_id          (r_line_id),
    .r_line_resp        (r_line_resp),
    .r_line_entry       (r_line_entry),
    .r_single_valid     (r_single_valid),
    .r_single_ready     (r_single_ready),
    .r_single_id        (r_single_id),
    .r_single_resp      (r_single_resp),
    .r_single_entry     (r_single_entry),
    .b_rsp_valid        (b_rsp_valid),
    .b_rsp_ready        (b_rsp_ready),
    .b_rsp_id           (b_rsp_id),
    .b_rsp_resp         (b_rsp_resp),
    .b_rsp_entry        (b_rsp_entry),
    .b_rsp_has_entry    (b_rsp_has_entry),
    .ac_req_valid       (ac_req_valid),
    .ac_req_ready       (ac_req_ready),
    .ac_req_addr        (ac_req_addr),
    .ac_req_snoop       (ac_req_snoop),
    .cr_rsp_valid       (cr_rsp_valid),
    .cr_rsp_ready       (cr_rsp_ready),
    .cr_rsp_resp        (cr_rsp_resp),
    .cd_data_valid      (cd_data_valid),
    .cd_data_ready      (cd_data_ready),
    .cd_data_data       (cd_data_data),
    .cd_data_last       (cd_data_last),
    .busy               (transfer_busy)
  );

  // valid lines, from the decisions of the last cycle
  logic [BANKS-1:0] counted_up;
  logic [BANKS-1:0] counted_down;
  logic [2:0]       lines_up;
  logic [2:0]       lines_down;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      counted_up <= '0;
      counted_down <= '0;
    end else begin
      counted_up <= count_up;
      counted_down <= count_down;
    end
  end

  always_comb begin
    lines_up = '0;
    lines_down = '0;
    for (int b = 0; b < BANKS; b++) begin
      lines_up = lines_up + 3'(counted_up[b]);
      lines_down = lines_down + 3'(counted_down[b]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_lines <= '0;
    end else if (tag_clear) begin
      valid_lines <= '0;
    end else begin
      valid_lines <= valid_lines + 14'(lines_up) - 14'(lines_down);
    end
  end

  assign sts_valid_lines = valid_lines;

  // parity errors, one pulse for each failing way
  logic [7:0] parity_owed;
  logic [5:0] parity_new;
  logic [9:0] parity_where;

  always_comb begin
    parity_new = '0;
    for (int b = 0; b < BANKS; b++) begin
      parity_new = parity_new + 6'(result_parity_errors[b]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      parity_owed <= '0;
      parity_where <= '0;
      sts_parity_event <= 1'b0;
    end else begin
      parity_owed <= parity_owed + 8'(parity_new) - 8'(parity_owed != '0);
      sts_parity_event <= parity_owed != '0;
      for (int b = 0; b < BANKS; b++) begin
        if (result_parity_errors[b] != '0) begin
          parity_where <= {2'(b), result_set[b]};
        end
      end
    end
  end

  assign sts_parity_where = parity_where;

  // events and activity, registered
  logic [2:0] accesses;
  logic [2:0] waiting;

  always_comb begin
    accesses = '0;
    waiting = '0;
    for (int b = 0; b < BANKS; b++) begin
      accesses = accesses + 3'(bank_access[b]);
      waiting = waiting + 3'(bank_waiting[b]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sts_protocol_event <= 1'b0;
      sts_snoop_event <= 1'b0;
      sts_ac_event <= 1'b0;
      sts_tag_accesses <= '0;
      sts_tag_waiting <= '0;
      sts_idle <= 1'b0;
    end else begin
      sts_protocol_event <= protocol_event;
      sts_snoop_event <= snoop_event;
      sts_ac_event <= ac_event;
      sts_tag_accesses <= bist_busy ? '0 : accesses;
      sts_tag_waiting <= bist_busy ? '0 : waiting;
      sts_idle <= valid_lines == '0 && tbuf_empty && !snoops_busy && !resolver_busy && !transfer_busy
                && ace_idle && !dat_valid && !dat_rx_valid && !home_rsp_valid && !home_req_valid && dn_lines == '0 && !up_out_valid;
    end
  end

endmodule
