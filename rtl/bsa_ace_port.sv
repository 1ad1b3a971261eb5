module bsa_ace_port
  import bsa_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // ace read address
  input  logic                   ace_arvalid,
  output logic                   ace_arready,
  input  logic [ACE_ID_BITS-1:0] ace_arid,
  input  logic [ADDR_BITS-1:0]   ace_araddr,
  input  logic [7:0]             ace_arlen,
  input  logic [2:0]             ace_arsize,
  input  logic [1:0]             ace_arburst,
  input  logic                   ace_arlock,
  input  logic [3:0]             ace_arsnoop,
  input  logic [1:0]             ace_ardomain,
  input  logic [1:0]             ace_arbar,

  // ace write address
  input  logic                   ace_awvalid,
  output logic                   ace_awready,
  input  logic [ACE_ID_BITS-1:0] ace_awid,
  input  logic [ADDR_BITS-1:0]   ace_awaddr,
  input  logic [7:0]             ace_awlen,
  input  logic [2:0]             ace_awsize,
  input  logic [1:0]             ace_awburst,
  input  logic                   ace_awlock,
  input  logic [2:0]             ace_awsnoop,
  input  logic [1:0]             ace_awdomain,
  input  logic [1:0]             ace_awbar,

  // ace write data
  input  logic                   ace_wvalid,
  output logic                   ace_wready,
  input  logic [DATA_BITS-1:0]   ace_wdata,
  input  logic [31:0]            ace_wstrb,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                   ace_wlast,
  /* verilator lint_on UNUSEDSIGNAL */

  // ace read data
  output logic                   ace_rvalid,
  input  logic                   ace_rready,
  output logic [ACE_ID_BITS-1:0] ace_rid,
  output logic [DATA_BITS-1:0]   ace_rdata,
  output logic [3:0]             ace_rresp,
  output logic                   ace_rlast,

  // ace write response
  output logic                   ace_bvalid,
  input  logic                   ace_bready,
  output logic [ACE_ID_BITS-1:0] ace_bid,
  output logic [1:0]             ace_bresp,

  // ace snoop
  output logic                   ace_acvalid,
  input  logic                   ace_acready,
  output logic [ADDR_BITS-1:0]   ace_acaddr,
  output logic [3:0]             ace_acsnoop,
  input  logic                   ace_crvalid,
  output logic                   ace_crready,
  input  logic [4:0]             ace_crresp,
  input  logic                   ace_cdvalid,
  output logic                   ace_cdready,
  input  logic [DATA_BITS-1:0]   ace_cddata,
  input  logic                   ace_cdlast,

  // ace acknowledges
  input  logic                   ace_rack,
  input  logic                   ace_wack,

  // reads to the core
  output logic                   ar_req_valid,
  input  logic                   ar_req_ready,
  output logic [LINE_BITS-1:0]   ar_req_addr,
  output logic [1:0]             ar_req_kind,
  output logic [ACE_ID_BITS-1:0] ar_req_id,

  // writes to the core
  output logic                   aw_req_valid,
  input  logic                   aw_req_ready,
  output logic [LINE_BITS-1:0]   aw_req_addr,
  output logic                   aw_req_kind,
  output logic [ACE_ID_BITS-1:0] aw_req_id,

  output logic                   w_data_valid,
  input  logic                   w_data_ready,
  output logic [DATA_BITS-1:0]   w_data_data,
  output logic                   w_data_last,

  // read responses from the core
  input  logic                   r_line_valid,
  output logic                   r_line_ready,
  input  logic [DATA_BITS-1:0]   r_line_data,
  input  logic                   r_line_last,
  input  logic [ACE_ID_BITS-1:0] r_line_id,
  input  logic [3:0]             r_line_resp,
  input  logic [ENTRY_BITS-1:0]  r_line_entry,

  input  logic                   r_single_valid,
  output logic                   r_single_ready,
  input  logic [ACE_ID_BITS-1:0] r_single_id,
  input  logic [3:0]             r_single_resp,
  input  logic [ENTRY_BITS-1:0]  r_single_entry,

  output logic                   rack_valid,
  output logic [ENTRY_BITS-1:0]  rack_entry,

  // write responses from the core
  input  logic                   b_rsp_valid,
  output logic                   b_rsp_ready,
  input  logic [ACE_ID_BITS-1:0] b_rsp_id,
  input  logic [1:0]             b_rsp_resp,
  input  logic [ENTRY_BITS-1:0]  b_rsp_entry,
  input  logic                   b_rsp_has_entry,

  output logic                   wack_valid,
  output logic [ENTRY_BITS-1:0]  wack_entry,

  // snoops
  input  logic                   ac_req_valid,
  output logic                   ac_req_ready,
  input  logic [ADDR_BITS-1:0]   ac_req_addr,
  input  logic [3:0]             ac_req_snoop,

  output logic                   cr_rsp_valid,
  input  logic                   cr_rsp_ready,
  output logic [4:0]             cr_rsp_resp,

  output logic                   cd_data_valid,
  input  logic                   cd_data_ready,
  output logic [DATA_BITS-1:0]   cd_data_data,
  output logic                   cd_data_last,

  // control
  input  logic                   stop,
  output logic                   idle,

  // supported heads that the port holds, taken or not yet presented, the
  // younger entry behind each, and the cycles in which a head leaves
  output logic                   ar_held,
  output logic                   aw_held,
  output logic                   ar_second_held,
  output logic                   ar_second_any,
  output logic [LINE_BITS-1:0]   ar_second_line,
  output logic                   aw_second_held,
  output logic [LINE_BITS-1:0]   aw_second_line,
  output logic                   ar_pop,
  output logic                   aw_pop,
  output logic [1:0]             ar_bound,
  output logic [1:0]             aw_bound,
  input  logic                   accept_ok,
  input  logic                   aw_cross_ok,

  // a WriteBack accepted at the last edge, whose line is aw_second_line,
  // and a WriteBack held behind the head on that line
  output logic                   aw_new_back,
  output logic                   aw_second_back
);

  // read and write kinds toward the core
  localparam logic [1:0] READ_SHARED = 2'd0;
  localparam logic [1:0] READ_UNIQUE = 2'd1;
  localparam logic [1:0] READ_CLEAN_UNIQUE = 2'd2;
  localparam logic WRITE_BACK = 1'b0;
  localparam logic WRITE_EVICT = 1'b1;

  // supported transaction form
  localparam logic [2:0] SIZE_32_BYTES = 3'd5;
  localparam logic [1:0] BURST_INCR = 2'b01;
  localparam logic [1:0] BURST_WRAP = 2'b10;
  localparam logic [1:0] DOMAIN_INNER = 2'b01;
  localparam logic [1:0] DOMAIN_OUTER = 2'b10;

  // sizing
  localparam int ACK_DEPTH = 8;
  localparam int W_DEPTH = 4;
  localparam int W_COUNT_BITS = $clog2(W_DEPTH + 1);
  localparam int COUNT_BITS = 4;

  // read channel owner
  localparam logic [1:0] OWNER_NONE = 2'd0;
  localparam logic [1:0] OWNER_ERROR = 2'd1;
  localparam logic [1:0] OWNER_LINE = 2'd2;

  // write address head
  localparam logic [1:0] AW_HEAD = 2'd0;
  localparam logic [1:0] AW_DROP = 2'd1;
  localparam logic [1:0] AW_ERROR = 2'd2;

  typedef struct packed {
    logic [ACE_ID_BITS-1:0] id;
    logic [LINE_BITS-1:0]   line;
    logic [7:0]             len;
    logic                   supported;
    logic [1:0]             kind;
  } ar_entry_t;

  typedef struct packed {
    logic [ACE_ID_BITS-1:0] id;
    logic [LINE_BITS-1:0]   line;
    logic [7:0]             len;
    logic                   supported;
    logic                   kind;
    logic                   no_data;
  } aw_entry_t;

  typedef struct packed {
    logic [ACE_ID_BITS-1:0] id;
    logic [3:0]             resp;
    logic                   last;
    logic [DATA_BITS-1:0]   data;
  } r_beat_t;

  typedef struct packed {
    logic [ACE_ID_BITS-1:0] id;
    logic [1:0]             resp;
  } b_beat_t;

  typedef struct packed {
    logic [ADDR_BITS-1:0] addr;
    logic [3:0]           snoop;
  } ac_beat_t;

  typedef struct packed {
    logic                  has_entry;
    logic [ENTRY_BITS-1:0] entry;
  } ack_t;

  // the address checks sit in front of the edge registers to keep them
  // narrow, which costs a few gates of the input budget
  logic       ar_snoop_ok;
  logic [1:0] ar_kind;
  logic       ar_supported;
  ar_entry_t  ar_in;

  always_comb begin
    ar_snoop_ok = 1'b1;
    ar_kind = READ_SHARED;
    case (ace_arsnoop)
      AR_READ_SHARED, AR_READ_CLEAN, AR_READ_NOT_SHARED_DIRTY: ar_kind = READ_SHARED;
      AR_READ_UNIQUE: ar_kind = READ_UNIQUE;
      AR_CLEAN_UNIQUE: ar_kind = READ_CLEAN_UNIQUE;
      default: ar_snoop_ok = 1'b0;
    endcase
  end

  assign ar_supported = ar_snoop_ok
                      && (ace_arlen == 8'd1)
                      && (ace_arsize == SIZE_32_BYTES)
                      && ((ace_arburst == BURST_INCR) || (ace_arburst == BURST_WRAP))
                      && (ace_araddr[5:0] == '0)
                      && !ace_arlock
                      && (ace_arbar == '0)
                      && ((ace_ardomain == DOMAIN_INNER) || (ace_ardomain == DOMAIN_OUTER));

  assign ar_in.id = ace_arid;
  assign ar_in.line = ace_araddr[ADDR_BITS-1:6];
  assign ar_in.len = ace_arlen;
  assign ar_in.supported = ar_supported;
  assign ar_in.kind = ar_kind;

  logic      aw_snoop_ok;
  logic      aw_supported;
  aw_entry_t aw_in;

  assign aw_snoop_ok = (ace_awsnoop == AW_WRITE_BACK) || (ace_awsnoop == AW_EVICT);
  assign aw_supported = aw_snoop_ok
                      && (ace_awlen == 8'd1)
                      && (ace_awsize == SIZE_32_BYTES)
                      && ((ace_awburst == BURST_INCR) || (ace_awburst == BURST_WRAP))
                      && (ace_awaddr[5:0] == '0)
                      && !ace_awlock
                      && (ace_awbar == '0)
                      && ((ace_awdomain == DOMAIN_INNER) || (ace_awdomain == DOMAIN_OUTER));

  assign aw_in.id = ace_awid;
  assign aw_in.line = ace_awaddr[ADDR_BITS-1:6];
  assign aw_in.len = ace_awlen;
  assign aw_in.supported = aw_supported;
  assign aw_in.kind = (ace_awsnoop == AW_EVICT) ? WRITE_EVICT : WRITE_BACK;

  // an Evict or a barrier carries no W beats, even when it is refused
  assign aw_in.no_data = (ace_awsnoop == AW_EVICT) || (ace_awbar != '0);

  // edge registers
  ar_entry_t ar_head;
  logic      ar_head_valid;
  logic      ar_head_ready;

  bsa_ace_fifo #(
    .WIDTH ($bits(ar_entry_t)),
    .DEPTH (2),
    .GATED (1'b1)
  ) u_ar_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .hold      (stop || !accept_ok),
    .in_valid  (ace_arvalid),
    .in_ready  (ace_arready),
    .in_data   (ar_in),
    .out_valid (ar_head_valid),
    .out_ready (ar_head_ready),
    .out_data  (ar_head)
  );

  aw_entry_t aw_head;
  logic      aw_head_valid;
  logic      aw_head_ready;

  bsa_ace_fifo #(
    .WIDTH ($bits(aw_entry_t)),
    .DEPTH (2),
    .GATED (1'b1)
  ) u_aw_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .hold      (stop || !(accept_ok || aw_cross_ok)),
    .in_valid  (ace_awvalid),
    .in_ready  (ace_awready),
    .in_data   (aw_in),
    .out_valid (aw_head_valid),
    .out_ready (aw_head_ready),
    .out_data  (aw_head)
  );

  // beats are counted against the AW length, so wlast is left unused
  logic                    w_head_valid;
  logic                    w_head_ready;
  logic [DATA_BITS-1:0]    w_head_data;
  logic [W_COUNT_BITS-1:0] w_owed;
  logic                    w_pair;
  logic                    w_pair_full;

  bsa_ace_wbuf #(
    .DEPTH (W_DEPTH)
  ) u_w_buf (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .in_valid       (ace_wvalid),
    .in_ready       (ace_wready),
    .in_data        (ace_wdata),
    .in_strobe_full (&ace_wstrb),
    .out_valid      (w_head_valid),
    .out_ready      (w_head_ready),
    .out_data       (w_head_data),
    .pair_skip      (w_owed),
    .pair_valid     (w_pair),
    .pair_full      (w_pair_full)
  );

  bsa_ace_fifo #(
    .WIDTH (5),
    .DEPTH (2),
    .GATED (1'b0)
  ) u_cr_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .hold      (1'b0),
    .in_valid  (ace_crvalid),
    .in_ready  (ace_crready),
    .in_data   (ace_crresp),
    .out_valid (cr_rsp_valid),
    .out_ready (cr_rsp_ready),
    .out_data  (cr_rsp_resp)
  );

  bsa_ace_fifo #(
    .WIDTH (DATA_BITS + 1),
    .DEPTH (2),
    .GATED (1'b1)
  ) u_cd_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .hold      (1'b0),
    .in_valid  (ace_cdvalid),
    .in_ready  (ace_cdready),
    .in_data   ({ace_cdlast, ace_cddata}),
    .out_valid (cd_data_valid),
    .out_ready (cd_data_ready),
    .out_data  ({cd_data_last, cd_data_data})
  );

  // acknowledges
  logic rack_seen;
  logic wack_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rack_seen <= 1'b0;
      wack_seen <= 1'b0;
    end else begin
      rack_seen <= ace_rack;
      wack_seen <= ace_wack;
    end
  end

  // outstanding counts per id
  logic read_id_zero;
  logic read_id_full;
  logic read_done;
  logic [ACE_ID_BITS-1:0] read_done_id;
  logic ar_req_fire;

  bsa_ace_idcount #(
    .COUNT_BITS (COUNT_BITS)
  ) u_read_count (
    .clk        (clk),
    .rst_n      (rst_n),
    .inc        (ar_req_fire),
    .inc_id     (ar_head.id),
    .dec        (read_done),
    .dec_id     (read_done_id),
    .query_id   (ar_head.id),
    .query_zero (read_id_zero),
    .query_full (read_id_full)
  );

  logic write_id_zero;
  logic write_id_full;
  logic b_core_fire;
  logic aw_req_fire;

  bsa_ace_idcount #(
    .COUNT_BITS (COUNT_BITS)
  ) u_write_count (
    .clk        (clk),
    .rst_n      (rst_n),
    .inc        (aw_req_fire),
    .inc_id     (aw_head.id),
    .dec        (b_core_fire),
    .dec_id     (b_rsp_id),
    .query_id   (aw_head.id),
    .query_zero (write_id_zero),
    .query_full (write_id_full)
  );

  // the count of the head's id is registered, so a new head waits a cycle
  // to keep the lookup off the core's paths; a stale flag is only ever too
  // cautious, because nothing else raises the count of an id at the head
  logic ar_settled;
  logic read_head_zero;
  logic read_head_full;
  logic write_head_zero;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ar_settled <= 1'b0;
      read_head_zero <= 1'b0;
      read_head_full <= 1'b0;
      write_head_zero <= 1'b0;
    end else begin
      ar_settled <= ar_head_valid && !ar_head_ready;
      read_head_zero <= read_id_zero;
      read_head_full <= read_id_full;
      write_head_zero <= write_id_zero;
    end
  end

  // reads to the core
  logic read_error_valid;
  logic read_error_fire;
  logic read_error_last;

  assign ar_req_valid = ar_head_valid && ar_settled && ar_head.supported && !read_head_full;
  assign ar_req_addr = ar_head.line;
  assign ar_req_kind = ar_head.kind;
  assign ar_req_id = ar_head.id;
  assign ar_req_fire = ar_req_valid && ar_req_ready;
  assign ar_head_ready = ar_req_fire || (read_error_fire && read_error_last);

  // an unsupported read leaves only behind every read of its id
  assign read_error_valid = ar_head_valid && ar_settled && !ar_head.supported && read_head_zero;

  // read data channel
  logic [1:0] r_owner;
  logic [7:0] read_error_beat;
  logic       r_slice_ready;
  logic       rack_push_ready;
  logic       r_open;
  logic       r_error_turn;
  logic       r_line_fire;
  logic       r_single_fire;
  logic       r_fire;
  r_beat_t    r_beat;
  logic       rack_push;
  ack_t       rack_in;

  // an error response that waits goes first at the next boundary, so no
  // later read of its id can pass it
  assign r_open = r_slice_ready && rack_push_ready;
  assign r_error_turn = (r_owner == OWNER_ERROR) || ((r_owner == OWNER_NONE) && read_error_valid);
  assign r_line_ready = r_open
                      && ((r_owner == OWNER_LINE) || ((r_owner == OWNER_NONE) && !read_error_valid));
  assign r_single_ready = r_open && (r_owner == OWNER_NONE) && !read_error_valid && !r_line_valid;

  assign r_line_fire = r_line_valid && r_line_ready;
  assign r_single_fire = r_single_valid && r_single_ready;
  assign read_error_fire = r_open && r_error_turn && read_error_valid;
  assign read_error_last = read_error_beat == ar_head.len;
  assign r_fire = r_line_fire || r_single_fire || read_error_fire;

  always_comb begin
    r_beat.id = ar_head.id;
    r_beat.resp = {2'b00, RESP_SLVERR};
    r_beat.last = read_error_last;
    r_beat.data = '0;
    if (r_line_fire) begin
      r_beat.id = r_line_id;
      r_beat.resp = r_line_resp;
      r_beat.last = r_line_last;
      r_beat.data = r_line_data;
    end else if (r_single_fire) begin
      r_beat.id = r_single_id;
      r_beat.resp = r_single_resp;
      r_beat.last = 1'b1;
    end
  end

  assign read_done = (r_line_fire && r_line_last) || r_single_fire;
  assign read_done_id = r_line_fire ? r_line_id : r_single_id;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r_owner <= OWNER_NONE;
      read_error_beat <= '0;
    end else begin
      if (r_line_fire) begin
        r_owner <= r_line_last ? OWNER_NONE : OWNER_LINE;
      end
      if (read_error_fire) begin
        r_owner <= read_error_last ? OWNER_NONE : OWNER_ERROR;
        read_error_beat <= read_error_last ? '0 : read_error_beat + 1'b1;
      end
    end
  end

  bsa_ace_slice #(
    .WIDTH ($bits(r_beat_t)),
    .GATED (1'b1)
  ) u_r_slice (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (r_fire),
    .in_ready  (r_slice_ready),
    .in_data   (r_beat),
    .out_valid (ace_rvalid),
    .out_ready (ace_rready),
    .out_data  ({ace_rid, ace_rresp, ace_rlast, ace_rdata})
  );

  // read acknowledges, in the order of the responses
  logic rack_head_valid;
  ack_t rack_head;

  assign rack_push = read_done || (read_error_fire && read_error_last);
  assign rack_in.has_entry = !read_error_fire;
  assign rack_in.entry = r_line_fire ? r_line_entry : r_single_entry;

  bsa_ace_fifo #(
    .WIDTH ($bits(ack_t)),
    .DEPTH (ACK_DEPTH),
    .GATED (1'b0)
  ) u_rack_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .hold      (1'b0),
    .in_valid  (rack_push),
    .in_ready  (rack_push_ready),
    .in_data   (rack_in),
    .out_valid (rack_head_valid),
    .out_ready (rack_seen),
    .out_data  (rack_head)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rack_valid <= 1'b0;
    end else begin
      rack_valid <= rack_seen && rack_head_valid && rack_head.has_entry;
    end
  end

  always_ff @(posedge clk) begin
    rack_entry <= rack_head.entry;
  end

  // checks wait for a first reset, as the partition's reset comes from a
  // register of the top that can start released
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // the cluster acknowledges only responses that it has received
  a_rack_expected : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    !rack_seen || rack_head_valid);

  // writes to the core
  logic [1:0] aw_state;
  logic       aw_offer;
  logic       aw_back_fire;
  logic [7:0] w_beat;
  logic       aw_back;
  logic       aw_evict;
  logic       aw_decided;
  logic       aw_to_error;
  logic       w_drop_fire;
  logic       w_drop_last;
  logic       w_data_fire;
  logic       write_error_valid;
  logic       write_error_fire;

  // a WriteBack is decided only when both of its beats are in, since a
  // strobe low turns it into an error. Its beats are the pair behind the
  // beats of WriteBacks already issued (w_owed), which the core takes in
  // AW order, so a WriteBack may be issued while those are still in.
  assign aw_back = aw_head_valid && aw_head.supported && (aw_head.kind == WRITE_BACK);
  assign aw_evict = aw_head_valid && aw_head.supported && (aw_head.kind == WRITE_EVICT);
  assign aw_decided = aw_back && w_pair;

  // a head is offered from a register once it has stayed a cycle, so the
  // resolver's checks of the previous cycle are of this head. Its pair
  // cannot leave meanwhile, and the count of its id cannot rise.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aw_offer <= 1'b0;
    end else begin
      aw_offer <= (aw_state == AW_HEAD)
                && !aw_head_ready
                && (aw_evict || (aw_decided && w_pair_full))
                && !write_id_full;
    end
  end

  assign aw_req_valid = aw_offer;
  assign aw_req_addr = aw_head.line;
  assign aw_req_kind = aw_head.kind;
  assign aw_req_id = aw_head.id;
  assign aw_req_fire = aw_req_valid && aw_req_ready;
  assign aw_back_fire = aw_req_fire && (aw_head.kind == WRITE_BACK);

  // a refused AW drops beats from the head, so it waits for the issued ones
  assign aw_to_error = (aw_state == AW_HEAD) && (w_owed == '0)
                     && ((aw_head_valid && !aw_head.supported) || (aw_decided && !w_pair_full));

  assign w_data_valid = (w_owed != '0) && w_head_valid;
  assign w_data_data = w_head_data;
  assign w_data_last = w_beat[0];
  assign w_data_fire = w_data_valid && w_data_ready;

  assign w_drop_fire = (aw_state == AW_DROP) && w_head_valid;
  assign w_drop_last = w_beat == aw_head.len;
  assign w_head_ready = w_data_fire || w_drop_fire;

  assign write_error_valid = (aw_state == AW_ERROR) && write_head_zero;
  assign aw_head_ready = aw_req_fire || write_error_fire;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aw_state <= AW_HEAD;
      w_owed <= '0;
      w_beat <= '0;
    end else begin
      case (aw_state)
        AW_HEAD: begin
          if (aw_to_error && aw_head.no_data) begin
            aw_state <= AW_ERROR;
          end else if (aw_to_error) begin
            aw_state <= AW_DROP;
          end
        end
        AW_DROP: begin
          if (w_drop_fire && w_drop_last) begin
            aw_state <= AW_ERROR;
          end
        end
        default: begin
          if (write_error_fire) begin
            aw_state <= AW_HEAD;
          end
        end
      endcase
      w_owed <= w_owed + {aw_back_fire, 1'b0} - W_COUNT_BITS'(w_data_fire);
      if (w_data_fire || w_drop_fire) begin
        w_beat <= ((w_data_fire && w_data_last) || (w_drop_fire && w_drop_last)) ? '0 : w_beat + 1'b1;
      end
    end
  end

  // write response channel
  logic    b_slice_ready;
  logic    wack_push_ready;
  logic    b_open;
  b_beat_t b_beat;
  ack_t    wack_in;

  assign b_open = b_slice_ready && wack_push_ready;
  assign write_error_fire = b_open && write_error_valid;
  assign b_rsp_ready = b_open && !write_error_valid;
  assign b_core_fire = b_rsp_valid && b_rsp_ready;

  assign b_beat.id = write_error_valid ? aw_head.id : b_rsp_id;
  assign b_beat.resp = write_error_valid ? RESP_SLVERR : b_rsp_resp;

  bsa_ace_slice #(
    .WIDTH ($bits(b_beat_t)),
    .GATED (1'b0)
  ) u_b_slice (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (write_error_fire || b_core_fire),
    .in_ready  (b_slice_ready),
    .in_data   (b_beat),
    .out_valid (ace_bvalid),
    .out_ready (ace_bready),
    .out_data  ({ace_bid, ace_bresp})
  );

  // write acknowledges, in the order of the responses
  logic wack_head_valid;
  ack_t wack_head;

  assign wack_in.has_entry = !write_error_valid && b_rsp_has_entry;
  assign wack_in.entry = b_rsp_entry;

  bsa_ace_fifo #(
    .WIDTH ($bits(ack_t)),
    .DEPTH (ACK_DEPTH),
    .GATED (1'b0)
  ) u_wack_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .hold      (1'b0),
    .in_valid  (write_error_fire || b_core_fire),
    .in_ready  (wack_push_ready),
    .in_data   (wack_in),
    .out_valid (wack_head_valid),
    .out_ready (wack_seen),
    .out_data  (wack_head)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wack_valid <= 1'b0;
    end else begin
      wack_valid <= wack_seen && wack_head_valid && wack_head.has_entry;
    end
  end

  always_ff @(posedge clk) begin
    wack_entry <= wack_head.entry;
  end

  a_wack_expected : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    !wack_seen || wack_head_valid);

  // snoop address
  ac_beat_t ac_beat;

  assign ac_beat.addr = ac_req_addr;
  assign ac_beat.snoop = ac_req_snoop;

  bsa_ace_slice #(
    .WIDTH ($bits(ac_beat_t)),
    .GATED (1'b1),
    .SPARE (1'b0)
  ) u_ac_slice (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (ac_req_valid),
    .in_ready  (ac_req_ready),
    .in_data   (ac_beat),
    .out_valid (ace_acvalid),
    .out_ready (ace_acready),
    .out_data  ({ace_acaddr, ace_acsnoop})
  );

  // heads that the core orders new snoops behind
  assign ar_held = ar_head_valid && ar_head.supported;
  assign aw_held = aw_head_valid && aw_head.supported && (aw_state == AW_HEAD);

  // with two entries in a fifo the younger one is the last accepted
  logic [1:0] ar_count;
  logic [1:0] aw_count;
  logic       ar_last_supported;
  logic       aw_last_supported;
  logic       aw_last_back;
  logic       ar_last_new;
  logic       aw_last_new;

  assign ar_pop = ar_head_valid && ar_head_ready;
  assign aw_pop = aw_head_valid && aw_head_ready;
  // entries held at the next edge at most, from registers only; ready is
  // low when a fifo is full, so the sum fits
  assign ar_bound = ar_count + 2'(ace_arready);
  assign aw_bound = aw_count + 2'(ace_awready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ar_count <= '0;
      aw_count <= '0;
      ar_last_new <= 1'b0;
      aw_last_new <= 1'b0;
    end else begin
      ar_count <= ar_count + 2'(ace_arvalid && ace_arready) - 2'(ar_pop);
      aw_count <= aw_count + 2'(ace_awvalid && ace_awready) - 2'(aw_pop);
      ar_last_new <= ace_arvalid && ace_arready;
      aw_last_new <= ace_awvalid && ace_awready;
    end
  end

  always_ff @(posedge clk) begin
    if (ace_arvalid && ace_arready) begin
      ar_second_line <= ar_in.line;
      ar_last_supported <= ar_in.supported;
    end
    if (ace_awvalid && ace_awready) begin
      aw_second_line <= aw_in.line;
      aw_last_supported <= aw_in.supported;
      aw_last_back <= aw_in.supported && (aw_in.kind == WRITE_BACK);
    end
  end

  // an entry accepted at the last edge came with a snoop accepted then,
  // which is ordered first
  assign ar_second_held = ar_count == 2'd2 && ar_last_supported && !ar_last_new;
  assign ar_second_any = ar_count == 2'd2 && ar_last_supported;
  assign aw_second_held = aw_count == 2'd2 && aw_last_supported && !aw_last_new;
  assign aw_new_back = aw_last_new && aw_last_back;
  assign aw_second_back = aw_second_held && aw_last_back;

  // nothing held in the port
  assign idle = !ar_head_valid
              && !aw_head_valid
              && !w_head_valid
              && (w_owed == '0)
              && (aw_state == AW_HEAD)
              && (r_owner == OWNER_NONE)
              && !ace_rvalid
              && !ace_bvalid
              && !ace_acvalid
              && !cr_rsp_valid
              && !cd_data_valid
              && !rack_head_valid
              && !wack_head_valid
              && !rack_seen
              && !wack_seen;

endmodule
