module bsa
  import bsa_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     cfg_clk,
  input  logic                     cfg_rst_n,
  input  logic                     pwr_acc_stop,
  output logic                     pwr_acc_idle,
  input  logic                     pwr_iso_en,
  input  logic                     pwr_acc_rst_n,
  input  logic                     scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0]   scan_out,

  output logic                     cpu_req_valid,
  input  logic                     cpu_req_ready,
  output logic [1:0]               cpu_req_op,
  output logic [LINE_BITS-1:0]     cpu_req_addr,
  output logic [ENTRY_BITS-1:0]    cpu_req_id,
  input  logic                     cpu_snp_valid,
  output logic                     cpu_snp_ready,
  input  logic                     cpu_snp_op,
  input  logic [LINE_BITS-1:0]     cpu_snp_addr,
  input  logic [SNOOP_ID_BITS-1:0] cpu_snp_id,
  output logic                     cpu_rsp_valid,
  input  logic                     cpu_rsp_ready,
  output logic [1:0]               cpu_rsp_kind,
  output logic [SNOOP_ID_BITS-1:0] cpu_rsp_id,
  output logic                     cpu_rsp_has_data,
  output logic                     cpu_rsp_shared,
  output logic [DATA_BITS-1:0]     cpu_rsp_data,
  output logic                     cpu_rsp_last,
  input  logic                     cpu_dat_valid,
  output logic                     cpu_dat_ready,
  input  logic [1:0]               cpu_dat_kind,
  input  logic [ENTRY_BITS-1:0]    cpu_dat_id,
  input  logic [DATA_BITS-1:0]     cpu_dat_data,
  input  logic                     cpu_dat_last,

  input  logic                     ace_arvalid,
  output logic                     ace_arready,
  input  logic [ACE_ID_BITS-1:0]   ace_arid,
  input  logic [ADDR_BITS-1:0]     ace_araddr,
  input  logic [7:0]               ace_arlen,
  input  logic [2:0]               ace_arsize,
  input  logic [1:0]               ace_arburst,
  input  logic                     ace_arlock,
  input  logic [3:0]               ace_arsnoop,
  input  logic [1:0]               ace_ardomain,
  input  logic [1:0]               ace_arbar,
  input  logic                     ace_awvalid,
  output logic                     ace_awready,
  input  logic [ACE_ID_BITS-1:0]   ace_awid,
  input  logic [ADDR_BITS-1:0]     ace_awaddr,
  input  logic [7:0]               ace_awlen,
  input  logic [2:0]               ace_awsize,
  input  logic [1:0]               ace_awburst,
  input  logic                     ace_awlock,
  input  logic [2:0]               ace_awsnoop,
  input  logic [1:0]               ace_awdomain,
  input  logic [1:0]               ace_awbar,
  input  logic                     ace_wvalid,
  output logic                     ace_wready,
  input  logic [DATA_BITS-1:0]     ace_wdata,
  input  logic [DATA_BITS/8-1:0]   ace_wstrb,
  input  logic                     ace_wlast,
  output logic                     ace_rvalid,
  input  logic                     ace_rready,
  output logic [ACE_ID_BITS-1:0]   ace_rid,
  output logic [DATA_BITS-1:0]     ace_rdata,
  output logic [3:0]               ace_rresp,
  output logic                     ace_rlast,
  output logic                     ace_bvalid,
  input  logic                     ace_bready,
  output logic [ACE_ID_BITS-1:0]   ace_bid,
  output logic [1:0]               ace_bresp,
  output logic                     ace_acvalid,
  input  logic                     ace_acready,
  output logic [ADDR_BITS-1:0]     ace_acaddr,
  output logic [3:0]               ace_acsnoop,
  input  logic                     ace_crvalid,
  output logic                     ace_crready,
  input  logic [4:0]               ace_crresp,
  input  logic                     ace_cdvalid,
  output logic                     ace_cdready,
  input  logic [DATA_BITS-1:0]     ace_cddata,
  input  logic                     ace_cdlast,
  input  logic                     ace_rack,
  input  logic                     ace_wack,

  input  logic                     cfg_req,
  output logic                     cfg_ack,
  input  logic                     cfg_we,
  input  logic [5:0]               cfg_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]              cfg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]              cfg_rdata
);

  localparam int HOME_REQ_BITS = 1 + 2 + LINE_BITS + ENTRY_BITS;
  localparam int HOME_RSP_BITS = 1 + 2 + SNOOP_ID_BITS + 3 + DATA_BITS;
  localparam int STATUS_BITS = 48;
  localparam int ACE_OUT_BITS = 3 + (1 + ACE_ID_BITS + DATA_BITS + 4 + 1) + (1 + ACE_ID_BITS + 2)
                                + (1 + ADDR_BITS + 4) + 2;

  // partition outputs before the clamps
  logic                     acc_home_snp_credit;
  logic                     acc_home_dat_credit;
  logic                     acc_home_req_valid;
  logic [1:0]               acc_home_req_op;
  logic [LINE_BITS-1:0]     acc_home_req_addr;
  logic [ENTRY_BITS-1:0]    acc_home_req_id;
  logic                     acc_home_rsp_valid;
  logic [1:0]               acc_home_rsp_kind;
  logic [SNOOP_ID_BITS-1:0] acc_home_rsp_id;
  logic                     acc_home_rsp_has_data;
  logic                     acc_home_rsp_shared;
  logic [DATA_BITS-1:0]     acc_home_rsp_data;
  logic                     acc_home_rsp_last;
  logic                     acc_sts_ready;
  logic                     acc_sts_idle;
  logic [13:0]              acc_sts_valid_lines;
  logic                     acc_sts_parity_event;
  logic [9:0]               acc_sts_parity_where;
  logic                     acc_sts_protocol_event;
  logic                     acc_sts_snoop_event;
  logic                     acc_sts_ac_event;
  logic [2:0]               acc_sts_tag_accesses;
  logic [2:0]               acc_sts_tag_waiting;
  logic                     acc_sts_bist_busy;
  logic                     acc_sts_bist_done;
  logic                     acc_sts_bist_pass;
  logic [9:0]               acc_sts_bist_fail;
  logic                     acc_ace_arready;
  logic                     acc_ace_awready;
  logic                     acc_ace_wready;
  logic                     acc_ace_rvalid;
  logic [ACE_ID_BITS-1:0]   acc_ace_rid;
  logic [DATA_BITS-1:0]     acc_ace_rdata;
  logic [3:0]               acc_ace_rresp;
  logic                     acc_ace_rlast;
  logic                     acc_ace_bvalid;
  logic [ACE_ID_BITS-1:0]   acc_ace_bid;
  logic [1:0]               acc_ace_bresp;
  logic                     acc_ace_acvalid;
  logic [ADDR_BITS-1:0]     acc_ace_acaddr;
  logic [3:0]               acc_ace_acsnoop;
  logic                     acc_ace_crready;
  logic                     acc_ace_cdready;
  logic [ACC_SCAN_CHAINS-1:0] acc_scan_out;

  // ace handshakes between the clamps and the ports
  logic                     clamped_arready;
  logic                     clamped_awready;
  logic                     clamped_wready;
  logic                     clamped_rvalid;
  logic                     clamped_bvalid;
  logic                     clamped_acvalid;
  logic                     clamped_crready;
  logic                     clamped_cdready;

  // the same outputs after the clamps
  logic                     home_snp_credit;
  logic                     home_dat_credit;
  logic                     home_req_valid;
  logic [1:0]               home_req_op;
  logic [LINE_BITS-1:0]     home_req_addr;
  logic [ENTRY_BITS-1:0]    home_req_id;
  logic                     home_rsp_valid;
  logic [1:0]               home_rsp_kind;
  logic [SNOOP_ID_BITS-1:0] home_rsp_id;
  logic                     home_rsp_has_data;
  logic                     home_rsp_shared;
  logic [DATA_BITS-1:0]     home_rsp_data;
  logic                     home_rsp_last;
  logic                     sts_ready;
  logic                     sts_idle;
  logic [13:0]              sts_valid_lines;
  logic                     sts_parity_event;
  logic [9:0]               sts_parity_where;
  logic                     sts_protocol_event;
  logic                     sts_snoop_event;
  logic                     sts_ac_event;
  logic [2:0]               sts_tag_accesses;
  logic [2:0]               sts_tag_waiting;
  logic                     sts_bist_busy;
  logic                     sts_bist_done;
  logic                     sts_bist_pass;
  logic [9:0]               sts_bist_fail;

  // top to partition
  logic                     home_snp_valid;
  logic                     home_snp_op;
  logic [LINE_BITS-1:0]     home_snp_addr;
  logic [SNOOP_ID_BITS-1:0] home_snp_id;
  logic                     home_dat_valid;
  logic [1:0]               home_dat_kind;
  logic [ENTRY_BITS-1:0]    home_dat_id;
  logic [DATA_BITS-1:0]     home_dat_data;
  logic                     home_dat_last;
  logic                     home_req_credit;
  logic                     home_rsp_credit;
  logic                     ctl_stop;
  logic                     ctl_parity_check;
  logic                     ctl_parity_inject;
  logic                     ctl_bist_start;
  logic                     acc_rst_n;
  logic                     ace_enable;

  // between the top units
  logic                     acc_hold;
  logic                     local_mode;
  logic                     inside_empty;
  logic                     boundary_empty;
  logic                     local_snoop;
  logic                     dat_dropped;
  logic                     bist_request;
  logic                     ignored_reset;

  // partition
  bsa_acc u_acc (
    .clk                (clk),
    .rst_n              (acc_rst_n),
    .scan_en            (scan_en),
    .scan_in            (scan_in[ACC_SCAN_CHAINS-1:0]),
    .scan_out           (acc_scan_out),

    .home_snp_valid     (home_snp_valid),
    .home_snp_op        (home_snp_op),
    .home_snp_addr      (home_snp_addr),
    .home_snp_id        (home_snp_id),
    .home_snp_credit    (acc_home_snp_credit),
    .home_dat_valid     (home_dat_valid),
    .home_dat_kind      (home_dat_kind),
    .home_dat_id        (home_dat_id),
    .home_dat_data      (home_dat_data),
    .home_dat_last      (home_dat_last),
    .home_dat_credit    (acc_home_dat_credit),
    .home_req_valid     (acc_home_req_valid),
    .home_req_op        (acc_home_req_op),
    .home_req_addr      (acc_home_req_addr),
    .home_req_id        (acc_home_req_id),
    .home_req_credit    (home_req_credit),
    .home_rsp_valid     (acc_home_rsp_valid),
    .home_rsp_kind      (acc_home_rsp_kind),
    .home_rsp_id        (acc_home_rsp_id),
    .home_rsp_has_data  (acc_home_rsp_has_data),
    .home_rsp_shared    (acc_home_rsp_shared),
    .home_rsp_data      (acc_home_rsp_data),
    .home_rsp_last      (acc_home_rsp_last),
    .home_rsp_credit    (home_rsp_credit),

    .ctl_stop           (ctl_stop),
    .ctl_parity_check   (ctl_parity_check),
    .ctl_parity_inject  (ctl_parity_inject),
    .ctl_bist_start     (ctl_bist_start),
    .sts_ready          (acc_sts_ready),
    .sts_idle           (acc_sts_idle),
    .sts_valid_lines    (acc_sts_valid_lines),
    .sts_parity_event   (acc_sts_parity_event),
    .sts_parity_where   (acc_sts_parity_where),
    .sts_protocol_event (acc_sts_protocol_event),
    .sts_snoop_event    (acc_sts_snoop_event),
    .sts_ac_event       (acc_sts_ac_event),
    .sts_tag_accesses   (acc_sts_tag_accesses),
    .sts_tag_waiting    (acc_sts_tag_waiting),
    .sts_bist_busy      (acc_sts_bist_busy),
    .sts_bist_done      (acc_sts_bist_done),
    .sts_bist_pass      (acc_sts_bist_pass),
    .sts_bist_fail      (acc_sts_bist_fail),

    .ace_arvalid        (ace_arvalid),
    .ace_arready        (acc_ace_arready),
    .ace_arid           (ace_arid),
    .ace_araddr         (ace_araddr),
    .ace_arlen          (ace_arlen),
    .ace_arsize         (ace_arsize),
    .ace_arburst        (ace_arburst),
    .ace_arlock         (ace_arlock),
    .ace_arsnoop        (ace_arsnoop),
    .ace_ardomain       (ace_ardomain),
    .ace_arbar          (ace_arbar),
    .ace_awvalid        (ace_awvalid),
    .ace_awready        (acc_ace_awready),
    .ace_awid           (ace_awid),
    .ace_awaddr         (ace_awaddr),
    .ace_awlen          (ace_awlen),
    .ace_awsize         (ace_awsize),
    .ace_awburst        (ace_awburst),
    .ace_awlock         (ace_awlock),
    .ace_awsnoop        (ace_awsnoop),
    .ace_awdomain       (ace_awdomain),
    .ace_awbar          (ace_awbar),
    .ace_wvalid         (ace_wvalid),
    .ace_wready         (acc_ace_wready),
    .ace_wdata          (ace_wdata),
    .ace_wstrb          (ace_wstrb),
    .ace_wlast          (ace_wlast),
    .ace_rvalid         (acc_ace_rvalid),
    .ace_rready         (ace_rready),
    .ace_rid            (acc_ace_rid),
    .ace_rdata          (acc_ace_rdata),
    .ace_rresp          (acc_ace_rresp),
    .ace_rlast          (acc_ace_rlast),
    .ace_bvalid         (acc_ace_bvalid),
    .ace_bready         (ace_bready),
    .ace_bid            (acc_ace_bid),
    .ace_bresp          (acc_ace_bresp),
    .ace_acvalid        (acc_ace_acvalid),
    .ace_acready        (ace_acready),
    .ace_acaddr         (acc_ace_acaddr),
    .ace_acsnoop        (acc_ace_acsnoop),
    .ace_crvalid        (ace_crvalid),
    .ace_crready        (acc_ace_crready),
    .ace_crresp         (ace_crresp),
    .ace_cdvalid        (ace_cdvalid),
    .ace_cdready        (acc_ace_cdready),
    .ace_cddata         (ace_cddata),
    .ace_cdlast         (ace_cdlast),
    .ace_rack           (ace_rack),
    .ace_wack           (ace_wack)
  );

  // isolation clamps on every partition output
  bsa_iso_clamp #(
    .WIDTH (2),
    .VALUE (1'b0)
  ) u_clamp_credit (
    .iso (pwr_iso_en),
    .d   ({acc_home_snp_credit, acc_home_dat_credit}),
    .q   ({home_snp_credit, home_dat_credit})
  );

  bsa_iso_clamp #(
    .WIDTH (HOME_REQ_BITS),
    .VALUE (1'b0)
  ) u_clamp_home_req (
    .iso (pwr_iso_en),
    .d   ({acc_home_req_valid, acc_home_req_op, acc_home_req_addr, acc_home_req_id}),
    .q   ({home_req_valid, home_req_op, home_req_addr, home_req_id})
  );

  bsa_iso_clamp #(
    .WIDTH (HOME_RSP_BITS),
    .VALUE (1'b0)
  ) u_clamp_home_rsp (
    .iso (pwr_iso_en),
    .d   ({acc_home_rsp_valid, acc_home_rsp_kind, acc_home_rsp_id, acc_home_rsp_has_data,
           acc_home_rsp_shared, acc_home_rsp_last, acc_home_rsp_data}),
    .q   ({home_rsp_valid, home_rsp_kind, home_rsp_id, home_rsp_has_data,
           home_rsp_shared, home_rsp_last, home_rsp_data})
  );

  bsa_iso_clamp #(
    .WIDTH (STATUS_BITS),
    .VALUE (1'b0)
  ) u_clamp_status (
    .iso (pwr_iso_en),
    .d   ({acc_sts_ready, acc_sts_valid_lines, acc_sts_parity_event, acc_sts_parity_where,
           acc_sts_protocol_event, acc_sts_snoop_event, acc_sts_ac_event, acc_sts_tag_accesses,
           acc_sts_tag_waiting, acc_sts_bist_busy, acc_sts_bist_done, acc_sts_bist_pass,
           acc_sts_bist_fail}),
    .q   ({sts_ready, sts_valid_lines, sts_parity_event, sts_parity_where,
           sts_protocol_event, sts_snoop_event, sts_ac_event, sts_tag_accesses,
           sts_tag_waiting, sts_bist_busy, sts_bist_done, sts_bist_pass,
           sts_bist_fail})
  );

  // a powered-down partition reads as idle
  bsa_iso_clamp #(
    .WIDTH (1),
    .VALUE (1'b1)
  ) u_clamp_idle (
    .iso (pwr_iso_en),
    .d   (acc_sts_idle),
    .q   (sts_idle)
  );

  bsa_iso_clamp #(
    .WIDTH (ACE_OUT_BITS),
    .VALUE (1'b0)
  ) u_clamp_ace (
    .iso (pwr_iso_en),
    .d   ({acc_ace_arready, acc_ace_awready, acc_ace_wready,
           acc_ace_rvalid, acc_ace_rid, acc_ace_rdata, acc_ace_rresp, acc_ace_rlast,
           acc_ace_bvalid, acc_ace_bid, acc_ace_bresp,
           acc_ace_acvalid, acc_ace_acaddr, acc_ace_acsnoop,
           acc_ace_crready, acc_ace_cdready}),
    .q   ({clamped_arready, clamped_awready, clamped_wready,
           clamped_rvalid, ace_rid, ace_rdata, ace_rresp, ace_rlast,
           clamped_bvalid, ace_bid, ace_bresp,
           clamped_acvalid, ace_acaddr, ace_acsnoop,
           clamped_crready, clamped_cdready})
  );

  // the partition reset is registered and acts one edge after rst_n, so the
  // handshakes are held low here from that register as well
  assign ace_arready = clamped_arready & ace_enable;
  assign ace_awready = clamped_awready & ace_enable;
  assign ace_wready = clamped_wready & ace_enable;
  assign ace_rvalid = clamped_rvalid & ace_enable;
  assign ace_bvalid = clamped_bvalid & ace_enable;
  assign ace_acvalid = clamped_acvalid & ace_enable;
  assign ace_crready = clamped_crready & ace_enable;
  assign ace_cdready = clamped_cdready & ace_enable;

  bsa_iso_clamp #(
    .WIDTH (ACC_SCAN_CHAINS),
    .VALUE (1'b0)
  ) u_clamp_scan (
    .iso (pwr_iso_en),
    .d   (acc_scan_out),
    .q   (scan_out[ACC_SCAN_CHAINS-1:0])
  );

  // the two top-level chains are stitched in the flow
  assign scan_out[SCAN_CHAINS-1:ACC_SCAN_CHAINS] = '0;

  // cpu side
  bsa_cpu_port u_cpu (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .cpu_req_valid     (cpu_req_valid),
    .cpu_req_ready     (cpu_req_ready),
    .cpu_req_op        (cpu_req_op),
    .cpu_req_addr      (cpu_req_addr),
    .cpu_req_id        (cpu_req_id),
    .cpu_snp_valid     (cpu_snp_valid),
    .cpu_snp_ready     (cpu_snp_ready),
    .cpu_snp_op        (cpu_snp_op),
    .cpu_snp_addr      (cpu_snp_addr),
    .cpu_snp_id        (cpu_snp_id),
    .cpu_rsp_valid     (cpu_rsp_valid),
    .cpu_rsp_ready     (cpu_rsp_ready),
    .cpu_rsp_kind      (cpu_rsp_kind),
    .cpu_rsp_id        (cpu_rsp_id),
    .cpu_rsp_has_data  (cpu_rsp_has_data),
    .cpu_rsp_shared    (cpu_rsp_shared),
    .cpu_rsp_data      (cpu_rsp_data),
    .cpu_rsp_last      (cpu_rsp_last),
    .cpu_dat_valid     (cpu_dat_valid),
    .cpu_dat_ready     (cpu_dat_ready),
    .cpu_dat_kind      (cpu_dat_kind),
    .cpu_dat_id        (cpu_dat_id),
    .cpu_dat_data      (cpu_dat_data),
    .cpu_dat_last      (cpu_dat_last),
    .home_snp_valid    (home_snp_valid),
    .home_snp_op       (home_snp_op),
    .home_snp_addr     (home_snp_addr),
    .home_snp_id       (home_snp_id),
    .home_snp_credit   (home_snp_credit),
    .home_dat_valid    (home_dat_valid),
    .home_dat_kind     (home_dat_kind),
    .home_dat_id       (home_dat_id),
    .home_dat_data     (home_dat_data),
    .home_dat_last     (home_dat_last),
    .home_dat_credit   (home_dat_credit),
    .home_req_valid    (home_req_valid),
    .home_req_op       (home_req_op),
    .home_req_addr     (home_req_addr),
    .home_req_id       (home_req_id),
    .home_req_credit   (home_req_credit),
    .home_rsp_valid    (home_rsp_valid),
    .home_rsp_kind     (home_rsp_kind),
    .home_rsp_id       (home_rsp_id),
    .home_rsp_has_data (home_rsp_has_data),
    .home_rsp_shared   (home_rsp_shared),
    .home_rsp_data     (home_rsp_data),
    .home_rsp_last     (home_rsp_last),
    .home_rsp_credit   (home_rsp_credit),
    .acc_hold          (acc_hold),
    .local_mode        (local_mode),
    .inside_empty      (inside_empty),
    .boundary_empty    (boundary_empty),
    .local_snoop       (local_snoop),
    .dat_dropped       (dat_dropped)
  );

  // power control
  bsa_pwr_ctl u_pwr (
    .clk            (clk),
    .rst_n          (rst_n),
    .pwr_acc_stop   (pwr_acc_stop),
    .pwr_iso_en     (pwr_iso_en),
    .pwr_acc_rst_n  (pwr_acc_rst_n),
    .pwr_acc_idle   (pwr_acc_idle),
    .sts_ready      (sts_ready),
    .sts_idle       (sts_idle),
    .sts_bist_busy  (sts_bist_busy),
    .inside_empty   (inside_empty),
    .boundary_empty (boundary_empty),
    .bist_request   (bist_request),
    .ctl_stop       (ctl_stop),
    .ctl_bist_start (ctl_bist_start),
    .acc_rst_n      (acc_rst_n),
    .ace_enable     (ace_enable),
    .acc_hold       (acc_hold),
    .local_mode     (local_mode),
    .ignored_reset  (ignored_reset)
  );

  // registers
  bsa_cfg_port u_cfg (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .cfg_clk            (cfg_clk),
    .cfg_rst_n          (cfg_rst_n),
    .cfg_req            (cfg_req),
    .cfg_ack            (cfg_ack),
    .cfg_we             (cfg_we),
    .cfg_addr           (cfg_addr),
    .cfg_wdata          (cfg_wdata[2:0]),
    .cfg_rdata          (cfg_rdata),
    .ctl_parity_check   (ctl_parity_check),
    .ctl_parity_inject  (ctl_parity_inject),
    .bist_request       (bist_request),
    .sts_ready          (sts_ready),
    .sts_valid_lines    (sts_valid_lines),
    .sts_parity_event   (sts_parity_event),
    .sts_parity_where   (sts_parity_where),
    .sts_protocol_event (sts_protocol_event),
    .sts_snoop_event    (sts_snoop_event),
    .sts_ac_event       (sts_ac_event),
    .sts_tag_accesses   (sts_tag_accesses),
    .sts_tag_waiting    (sts_tag_waiting),
    .sts_bist_busy      (sts_bist_busy),
    .sts_bist_done      (sts_bist_done),
    .sts_bist_pass      (sts_bist_pass),
    .sts_bist_fail      (sts_bist_fail),
    .ctl_stop           (ctl_stop),
    .pwr_acc_idle       (pwr_acc_idle),
    .pwr_iso_en         (pwr_iso_en),
    .ignored_reset      (ignored_reset),
    .local_snoop        (local_snoop),
    .dat_dropped        (dat_dropped)
  );

endmodule
