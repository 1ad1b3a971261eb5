module bsa_cfg_port
  import bsa_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  input  logic        cfg_req,
  output logic        cfg_ack,
  input  logic        cfg_we,
  input  logic [5:0]  cfg_addr,
  input  logic [2:0]  cfg_wdata,
  output logic [31:0] cfg_rdata,

  output logic        ctl_parity_check,
  output logic        ctl_parity_inject,
  output logic        bist_request,

  input  logic        sts_ready,
  input  logic [13:0] sts_valid_lines,
  input  logic        sts_parity_event,
  input  logic [9:0]  sts_parity_where,
  input  logic        sts_protocol_event,
  input  logic        sts_snoop_event,
  input  logic        sts_ac_event,
  input  logic [2:0]  sts_tag_accesses,
  input  logic [2:0]  sts_tag_waiting,
  input  logic        sts_bist_busy,
  input  logic        sts_bist_done,
  input  logic        sts_bist_pass,
  input  logic [9:0]  sts_bist_fail,

  input  logic        ctl_stop,
  input  logic        pwr_acc_idle,
  input  logic        pwr_iso_en,
  input  logic        ignored_reset,
  input  logic        local_snoop,
  input  logic        dat_dropped
);

  logic        request;
  logic        capture;
  logic        pending;
  logic        ack;
  logic        command_we;
  logic [5:0]  command_addr;
  logic [2:0]  command_wdata;
  logic        write;
  logic        read;
  logic [31:0] read_value;

  logic        ignored_seen;
  logic        parity_event;
  logic [1:0]  protocol_events;
  logic [1:0]  snoop_events;
  logic        ac_event;
  logic [2:0]  tag_accesses;
  logic [2:0]  tag_waiting;
  logic [1:0]  protocol_step;
  logic [1:0]  snoop_step;

  logic [15:0] parity_errors;
  logic [15:0] protocol_errors;
  logic [31:0] snoops;
  logic [31:0] ac_snoops;
  logic [31:0] tag_access_count;
  logic [31:0] tag_waiting_count;

  // request into clk. the synchroniser is left out of rst_n, so that an access held by the
  // master across rst_n is seen throughout and is neither lost nor performed twice
  bsa_sync u_request_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (cfg_req),
    .q     (request)
  );

  // handshake: capture, access, acknowledge
  assign capture = request & ~pending & ~ack;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
      ack <= ack & request;
    end else begin
      pending <= capture;
      if (pending) begin
        ack <= 1'b1;
      end else if (!request) begin
        ack <= 1'b0;
      end
    end
  end

  // command held by the master while cfg_req is high, only CONTROL takes data bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_we <= 1'b0;
      command_addr <= '0;
      command_wdata <= '0;
    end else if (capture) begin
      command_we <= cfg_we;
      command_addr <= cfg_addr;
      command_wdata <= cfg_wdata;
    end
  end

  assign write = pending & command_we;
  assign read = pending & ~command_we;

  // acknowledge into cfg_clk
  bsa_sync u_ack_sync (
    .clk   (cfg_clk),
    .rst_n (cfg_rst_n),
    .d     (ack),
    .q     (cfg_ack)
  );

  // control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctl_parity_check <= 1'b1;
      ctl_parity_inject <= 1'b0;
      bist_request <= 1'b0;
    end else begin
      bist_request <= write & (command_addr == REG_CONTROL) & command_wdata[2];
      if (write && command_addr == REG_CONTROL) begin
        ctl_parity_check <= command_wdata[0];
        ctl_parity_inject <= command_wdata[1];
      end
    end
  end

  // an ignored reset in the same cycle as the clearing write stays visible
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ignored_seen <= 1'b0;
    end else if (ignored_reset) begin
      ignored_seen <= 1'b1;
    end else if (write && command_addr == REG_STATUS) begin
      ignored_seen <= 1'b0;
    end
  end

  // events registered at the partition boundary
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      parity_event <= 1'b0;
      protocol_events <= '0;
      snoop_events <= '0;
      ac_event <= 1'b0;
      tag_accesses <= '0;
      tag_waiting <= '0;
    end else begin
      parity_event <= sts_parity_event;
      protocol_events <= {sts_protocol_event, dat_dropped};
      snoop_events <= {sts_snoop_event, local_snoop};
      ac_event <= sts_ac_event;
      tag_accesses <= sts_tag_accesses;
      tag_waiting <= sts_tag_waiting;
    end
  end

  assign protocol_step = {1'b0, protocol_events[1]} + {1'b0, protocol_events[0]};
  assign snoop_step = {1'b0, snoop_events[1]} + {1'b0, snoop_events[0]};

  // counters
  bsa_event_counter #(
    .WIDTH     (16),
    .STEP_BITS (1),
    .SATURATE  (1'b1)
  ) u_parity_errors (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .clear   (write && command_addr == REG_PARITY_ERRORS),
    .step    (parity_event),
    .count   (parity_errors)
  );

  bsa_event_counter #(
    .WIDTH     (16),
    .STEP_BITS (2),
    .SATURATE  (1'b1)
  ) u_protocol_errors (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .clear   (write && command_addr == REG_PROTOCOL_ERRORS),
    .step    (protocol_step),
    .count   (protocol_errors)
  );

  bsa_event_counter #(
    .WIDTH     (32),
    .STEP_BITS (2),
    .SATURATE  (1'b0)
  ) u_snoops (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .clear   (1'b0),
    .step    (snoop_step),
    .count   (snoops)
  );

  bsa_event_counter #(
    .WIDTH     (32),
    .STEP_BITS (1),
    .SATURATE  (1'b0)
  ) u_ac_snoops (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .clear   (1'b0),
    .step    (ac_event),
    .count   (ac_snoops)
  );

  bsa_event_counter #(
    .WIDTH     (32),
    .STEP_BITS (3),
    .SATURATE  (1'b0)
  ) u_tag_accesses (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .clear   (write && command_addr == REG_TAG_ACCESSES),
    .step    (tag_accesses),
    .count   (tag_access_count)
  );

  bsa_event_counter #(
    .WIDTH     (32),
    .STEP_BITS (3),
    .SATURATE  (1'b0)
  ) u_tag_waiting (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .clear   (write && command_addr == REG_TAG_ACCESSES),
    .step    (tag_waiting),
    .count   (tag_waiting_count)
  );

  // read data
  always_comb begin
    read_value = '0;
    case (command_addr)
      REG_ID: read_value = BSA_ID;
      REG_CONTROL: read_value[1:0] = {ctl_parity_inject, ctl_parity_check};
      REG_STATUS: read_value[7:0] = {ignored_seen, sts_bist_pass, sts_bist_done, sts_bist_busy,
                                     pwr_iso_en, pwr_acc_idle, ctl_stop, sts_ready};
      REG_VALID_LINES: read_value[13:0] = sts_valid_lines;
      REG_PARITY_ERRORS: read_value[15:0] = parity_errors;
      REG_PARITY_WHERE: read_value[9:0] = sts_parity_where;
      REG_PROTOCOL_ERRORS: read_value[15:0] = protocol_errors;
      REG_BIST_FAIL: read_value[9:0] = sts_bist_fail;
      REG_TB_ENTRIES: read_value = TB_ENTRIES;
      REG_SNOOPS: read_value = snoops;
      REG_AC_SNOOPS: read_value = ac_snoops;
      REG_TAG_ACCESSES: read_value = tag_access_count;
      REG_TAG_WAITING: read_value = tag_waiting_count;
      default: read_value = '0;
    endcase
  end

  // the read data stays still from the access until the next request, so it needs no
  // synchroniser. it is left out of rst_n, so an acknowledged read keeps its data through a
  // reset, and cfg_ack gates it to 0 between accesses
  logic [31:0] read_data;

  bsa_data_reg #(
    .WIDTH (32)
  ) u_read_data (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (read),
    .d       (read_value),
    .q       (read_data)
  );

  assign cfg_rdata = read_data & {32{cfg_ack}};

endmodule
