module bsa_dbuf
  import bsa_pkg::*;
#(
  parameter int DN_TAG_BITS = 16,
  parameter int UP_TAG_BITS = 16
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // down, line fifo toward the cluster
  input  logic                   dn_in_valid,
  output logic                   dn_in_ready,
  input  logic [DATA_BITS-1:0]   dn_in_data,
  input  logic                   dn_in_last,
  input  logic [DN_TAG_BITS-1:0] dn_in_tag,
  output logic                   dn_out_valid,
  input  logic                   dn_out_ready,
  output logic [DATA_BITS-1:0]   dn_out_data,
  output logic                   dn_out_last,
  output logic [DN_TAG_BITS-1:0] dn_out_tag,
  output logic [SLOT_BITS:0]     dn_lines,

  // up, slot-addressed toward the home agent
  input  logic                   up_wr_valid,
  output logic                   up_wr_ready,
  input  logic [SLOT_BITS-1:0]   up_wr_slot,
  input  logic [DATA_BITS-1:0]   up_wr_data,
  input  logic                   up_wr_last,
  input  logic                   up_wr_send,
  input  logic [UP_TAG_BITS-1:0] up_wr_tag,
  input  logic                   up_send_valid,
  output logic                   up_send_ready,
  input  logic [SLOT_BITS-1:0]   up_send_slot,
  input  logic [UP_TAG_BITS-1:0] up_send_tag,
  output logic                   up_out_valid,
  input  logic                   up_out_ready,
  output logic [DATA_BITS-1:0]   up_out_data,
  output logic                   up_out_last,
  output logic [UP_TAG_BITS-1:0] up_out_tag,
  output logic [SLOT_BITS-1:0]   up_out_slot,

  // bist
  input  logic                   bist_sel,
  input  logic                   bist_ce,
  input  logic                   bist_we,
  input  logic [7:0]             bist_addr,
  input  logic                   bist_pattern,
  input  logic                   bist_check,
  input  logic                   bist_expect,
  input  logic                   bist_clear,
  output logic [1:0]             bist_fail
);

  localparam int WORD_BITS = SLOT_BITS + 1;
  localparam int DN_STAGE_BITS = DN_TAG_BITS + 1 + DATA_BITS;
  localparam int UP_META_BITS = SLOT_BITS + UP_TAG_BITS + 1;
  localparam int UP_STAGE_BITS = UP_META_BITS + DATA_BITS;
  localparam int UP_FILL_BITS = DATA_BITS + SLOT_BITS + 2 + UP_TAG_BITS;
  localparam int UP_HOLD_BITS = DATA_BITS + SLOT_BITS + 1 + UP_TAG_BITS;
  localparam int UP_ENTRY_BITS = SLOT_BITS + UP_TAG_BITS;

  // down

  logic                     dn_take;
  logic                     dn_open_q;
  logic [SLOT_BITS-1:0]     dn_tail_q;
  logic [SLOT_BITS:0]       dn_lines_q;
  logic [DN_TAG_BITS-1:0]   dn_tag [LINE_SLOTS];

  logic                     dn_fill_valid_q;
  logic [DATA_BITS-1:0]     dn_fill_data;
  logic [WORD_BITS:0]       dn_write_q;
  logic [WORD_BITS:0]       dn_read_q;
  logic                     dn_reading_q;
  logic [WORD_BITS-1:0]     dn_read_word_q;

  logic                     dn_pending;
  logic                     dn_credit;
  logic                     dn_bypass;
  logic                     dn_write;
  logic                     dn_read;
  logic [DATA_BITS-1:0]     dn_ram_rdata;

  logic                     dn_push;
  logic [WORD_BITS-1:0]     dn_push_word;
  logic [DN_STAGE_BITS-1:0] dn_push_data;
  logic [DN_STAGE_BITS-1:0] dn_stage_data;
  logic [1:0]               dn_stage_count;
  logic                     dn_leave;

  // input side, lines counted from beat 0 in to beat 1 out
  assign dn_in_ready = !dn_lines_q[SLOT_BITS] || dn_open_q;
  assign dn_take = dn_in_valid && dn_in_ready;
  assign dn_leave = dn_out_valid && dn_out_ready && dn_out_last;
  assign dn_lines = dn_lines_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dn_open_q <= 1'b0;
      dn_tail_q <= '0;
      dn_lines_q <= '0;
    end else begin
      if (dn_take) begin
        dn_open_q <= !dn_in_last;
        dn_tail_q <= dn_tail_q + SLOT_BITS'(dn_in_last);
      end
      if (dn_take && !dn_in_last && !dn_leave) begin
        dn_lines_q <= dn_lines_q + 1'b1;
      end else if (dn_leave && !(dn_take && !dn_in_last)) begin
        dn_lines_q <= dn_lines_q - 1'b1;
      end
    end
  end

  // line tags, written with beat 0
  for (genvar s = 0; s < LINE_SLOTS; s++) begin : g_dn_tag
    logic gated_clk;
    logic [DN_TAG_BITS-1:0] value;

    bsa_clock_gate u_gate (
      .clk         (clk),
      .enable      (dn_take && !dn_in_last && dn_tail_q == SLOT_BITS'(s)),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      value <= dn_in_tag;
    end

    assign dn_tag[s] = value;
  end

  // fill register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dn_fill_valid_q <= 1'b0;
    end else begin
      dn_fill_valid_q <= dn_take;
    end
  end

  bsa_data_reg #(
    .WIDTH (DATA_BITS)
  ) u_dn_fill (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (dn_take),
    .d       (dn_in_data),
    .q       (dn_fill_data)
  );

  // the fill beat goes into the sram or past it in the next cycle. It may
  // pass only when nothing older is inside, and reads take the cycles
  // without a write.
  assign dn_pending = dn_read_q != dn_write_q;
  assign dn_credit = dn_stage_count == 2'd0 || (dn_stage_count == 2'd1 && !dn_reading_q);
  assign dn_bypass = dn_fill_valid_q && !dn_pending && !dn_reading_q && dn_stage_count != 2'd2;
  assign dn_write = dn_fill_valid_q && !dn_bypass;
  assign dn_read = !dn_fill_valid_q && dn_pending && dn_credit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dn_write_q <= '0;
      dn_read_q <= '0;
      dn_reading_q <= 1'b0;
    end else begin
      dn_write_q <= dn_write_q + (WORD_BITS + 1)'(dn_fill_valid_q);
      dn_read_q <= dn_read_q + (WORD_BITS + 1)'(dn_bypass || dn_read);
      dn_reading_q <= dn_read;
    end
  end

  always_ff @(posedge clk) begin
    dn_read_word_q <= dn_read_q[WORD_BITS-1:0];
  end

  bsa_sram_64x256 u_ram_down (
    .clk          (clk),
    .rst_n        (rst_n),
    .ce           (dn_write || dn_read),
    .we           (dn_write),
    .addr         (dn_write ? dn_write_q[WORD_BITS-1:0] : dn_read_q[WORD_BITS-1:0]),
    .wdata        (dn_fill_data),
    .rdata        (dn_ram_rdata),
    .bist_sel     (bist_sel),
    .bist_ce      (bist_ce),
    .bist_we      (bist_we),
    .bist_addr    (bist_addr),
    .bist_pattern (bist_pattern),
    .bist_check   (bist_check),
    .bist_expect  (bist_expect),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail[0])
  );

  // output stage
  assign dn_push = dn_reading_q || dn_bypass;
  assign dn_push_word = dn_reading_q ? dn_read_word_q : dn_write_q[WORD_BITS-1:0];
  assign dn_push_data = {
    dn_tag[dn_push_word[WORD_BITS-1:1]],
    dn_push_word[0],
    dn_reading_q ? dn_ram_rdata : dn_fill_data
  };

  bsa_dbuf_stage #(
    .WIDTH (DN_STAGE_BITS)
  ) u_dn_stage (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (dn_push),
    .push_data (dn_push_data),
    .out_valid (dn_out_valid),
    .out_ready (dn_out_ready),
    .out_data  (dn_stage_data),
    .count     (dn_stage_count)
  );

  assign {dn_out_tag, dn_out_last, dn_out_data} = dn_stage_data;

  // up

  logic                     up_fill_valid_q;
  logic [DATA_BITS-1:0]     up_fill_data;
  logic [SLOT_BITS-1:0]     up_fill_slot;
  logic                     up_fill_beat;
  logic                     up_fill_send;
  logic [UP_TAG_BITS-1:0]   up_fill_tag;
  logic                     up_send_valid_q;
  logic [SLOT_BITS-1:0]     up_send_slot_q;
  logic [UP_TAG_BITS-1:0]   up_send_tag_q;

  logic                     up_hold_valid_q;
  logic                     up_hold_bypass_q;
  logic [DATA_BITS-1:0]     up_hold_data;
  logic [SLOT_BITS-1:0]     up_hold_slot;
  logic                     up_hold_beat;
  logic [UP_TAG_BITS-1:0]   up_hold_tag;
  logic                     up_hold_done;
  logic                     up_line_free;
  logic                     up_bypass_first;
  logic                     up_bypass_second;
  logic                     up_push_hold;
  logic                     up_write;

  logic                     up_queue_wr;
  logic                     up_queue_send;
  logic [SLOT_BITS:0]       up_queue_head_q;
  logic [SLOT_BITS:0]       up_queue_tail_q;
  logic [SLOT_BITS-1:0]     up_queue_next;
  logic [UP_ENTRY_BITS-1:0] up_queue [LINE_SLOTS];
  logic                     up_queued;
  logic [SLOT_BITS-1:0]     up_head_slot;
  logic [UP_TAG_BITS-1:0]   up_head_tag;
  logic                     up_queue_pop;

  logic                     up_credit;
  logic                     up_read;
  logic                     up_beat_q;
  logic                     up_reading_q;
  logic [UP_META_BITS-1:0]  up_read_meta_q;
  logic [DATA_BITS-1:0]     up_ram_rdata;

  logic                     up_push;
  logic [UP_STAGE_BITS-1:0] up_push_data;
  logic [UP_STAGE_BITS-1:0] up_stage_data;
  logic [1:0]               up_stage_count;

  // writes always find the port, so both inputs are always ready
  assign up_wr_ready = 1'b1;
  assign up_send_ready = 1'b1;

  // input registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      up_fill_valid_q <= 1'b0;
      up_send_valid_q <= 1'b0;
    end else begin
      up_fill_valid_q <= up_wr_valid;
      up_send_valid_q <= up_send_valid;
    end
  end

  bsa_data_reg #(
    .WIDTH (UP_FILL_BITS)
  ) u_up_fill (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (up_wr_valid),
    .d       ({up_wr_data, up_wr_slot, up_wr_last, up_wr_send, up_wr_tag}),
    .q       ({up_fill_data, up_fill_slot, up_fill_beat, up_fill_send, up_fill_tag})
  );

  always_ff @(posedge clk) begin
    up_send_slot_q <= up_send_slot;
    up_send_tag_q <= up_send_tag;
  end

  // beat 0 waits in the hold register for its beat 1, which tells whether
  // the line is sent at once and may pass the sram. Any other beat that
  // arrives behind it pushes it into the sram.
  assign up_hold_done = up_hold_valid_q && (up_hold_beat || up_fill_valid_q);
  assign up_line_free = !up_queued && !up_send_valid_q && !up_reading_q && up_stage_count == 2'd0;
  assign up_bypass_first = up_hold_valid_q && !up_hold_beat && up_fill_valid_q && up_fill_beat && up_fill_send && up_fill_slot == up_hold_slot && up_line_free;
  assign up_bypass_second = up_hold_valid_q && up_hold_beat && up_hold_bypass_q;
  assign up_push_hold = up_bypass_first || up_bypass_second;
  assign up_write = up_hold_done && !up_push_hold;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      up_hold_valid_q <= 1'b0;
      up_hold_bypass_q <= 1'b0;
    end else begin
      up_hold_valid_q <= up_fill_valid_q || (up_hold_valid_q && !up_hold_done);
      if (up_fill_valid_q) begin
        up_hold_bypass_q <= up_bypass_first;
      end
    end
  end

  bsa_data_reg #(
    .WIDTH (UP_HOLD_BITS)
  ) u_up_hold (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (up_fill_valid_q),
    .d       ({up_fill_data, up_fill_slot, up_fill_beat, up_fill_tag}),
    .q       ({up_hold_data, up_hold_slot, up_hold_beat, up_hold_tag})
  );

  // the send queue keeps handshake order, one cycle late, and a line sent
  // with its last beat goes ahead of an up_send taken in the same cycle.
  // A line that passes the sram is written at the tail but not counted,
  // which keeps the bypass decision off the entry enables. When a line
  // becomes visible in the queue, its beat 1 is written already or is
  // being written from the hold register, so no read can overtake it.
  assign up_queue_wr = up_fill_valid_q && up_fill_beat && up_fill_send;
  assign up_queue_send = up_send_valid_q;
  assign up_queue_next = up_queue_tail_q[SLOT_BITS-1:0] + SLOT_BITS'(up_queue_wr);

  for (genvar e = 0; e < LINE_SLOTS; e++) begin : g_up_queue
    logic gated_clk;
    logic take_wr;
    logic take_send;
    logic [UP_ENTRY_BITS-1:0] value;

    assign take_wr = up_queue_wr && up_queue_tail_q[SLOT_BITS-1:0] == SLOT_BITS'(e);
    assign take_send = up_queue_send && up_queue_next == SLOT_BITS'(e);

    bsa_clock_gate u_gate (
      .clk         (clk),
      .enable      (take_wr || take_send),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      value <= take_wr ? {up_fill_slot, up_fill_tag} : {up_send_slot_q, up_send_tag_q};
    end

    assign up_queue[e] = value;
  end

  assign up_queued = up_queue_head_q != up_queue_tail_q;
  assign {up_head_slot, up_head_tag} = up_queue[up_queue_head_q[SLOT_BITS-1:0]];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      up_queue_head_q <= '0;
      up_queue_tail_q <= '0;
    end else begin
      up_queue_head_q <= up_queue_head_q + (SLOT_BITS + 1)'(up_queue_pop);
      if (!up_bypass_first) begin
        up_queue_tail_q <= up_queue_tail_q + (SLOT_BITS + 1)'(up_queue_wr) + (SLOT_BITS + 1)'(up_queue_send);
      end
    end
  end

  // reads of the queue head use the cycles in which the hold register
  // neither writes nor passes a beat. A stream of WriteBack lines, each
  // written and read through the one port, leaves no cycle idle, so the
  // stage has a third entry to let reads follow each other.
  assign up_credit = up_stage_count < 2'd2 || (up_stage_count == 2'd2 && !up_reading_q);
  assign up_read = !up_hold_done && up_queued && up_credit;
  assign up_queue_pop = up_read && up_beat_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      up_beat_q <= 1'b0;
      up_reading_q <= 1'b0;
    end else begin
      up_beat_q <= up_beat_q ^ up_read;
      up_reading_q <= up_read;
    end
  end

  always_ff @(posedge clk) begin
    up_read_meta_q <= {up_head_slot, up_head_tag, up_beat_q};
  end

  bsa_sram_64x256 u_ram_up (
    .clk          (clk),
    .rst_n        (rst_n),
    .ce           (up_write || up_read),
    .we           (up_write),
    .addr         (up_write ? {up_hold_slot, up_hold_beat} : {up_head_slot, up_beat_q}),
    .wdata        (up_hold_data),
    .rdata        (up_ram_rdata),
    .bist_sel     (bist_sel),
    .bist_ce      (bist_ce),
    .bist_we      (bist_we),
    .bist_addr    (bist_addr),
    .bist_pattern (bist_pattern),
    .bist_check   (bist_check),
    .bist_expect  (bist_expect),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail[1])
  );

  // output stage, where beat 0 of a passing line takes the tag of beat 1
  assign up_push = up_reading_q || up_push_hold;
  assign up_push_data = up_reading_q
    ? {up_read_meta_q, up_ram_rdata}
    : {up_hold_slot, up_hold_beat ? up_hold_tag : up_fill_tag, up_hold_beat, up_hold_data};

  bsa_dbuf_stage #(
    .WIDTH (UP_STAGE_BITS),
    .DEPTH (3)
  ) u_up_stage (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (up_push),
    .push_data (up_push_data),
    .out_valid (up_out_valid),
    .out_ready (up_out_ready),
    .out_data  (up_stage_data),
    .count     (up_stage_count)
  );

  assign {up_out_slot, up_out_tag, up_out_last, up_out_data} = up_stage_data;

  // checks wait for a first reset, as the partition's reset comes from a
  // register of the top that can start released
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // checks

  dn_one_push: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    !(dn_reading_q && dn_bypass));
  up_one_push: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    !(up_reading_q && up_push_hold));
  dn_no_overrun: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    !(dn_take && !dn_in_last && dn_lines_q[SLOT_BITS]));
  up_queue_bound: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    (up_queue_tail_q - up_queue_head_q) <= (SLOT_BITS + 1)'(LINE_SLOTS));

endmodule
