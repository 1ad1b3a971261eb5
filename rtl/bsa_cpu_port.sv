module bsa_cpu_port
  import bsa_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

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

  output logic                     home_snp_valid,
  output logic                     home_snp_op,
  output logic [LINE_BITS-1:0]     home_snp_addr,
  output logic [SNOOP_ID_BITS-1:0] home_snp_id,
  input  logic                     home_snp_credit,

  output logic                     home_dat_valid,
  output logic [1:0]               home_dat_kind,
  output logic [ENTRY_BITS-1:0]    home_dat_id,
  output logic [DATA_BITS-1:0]     home_dat_data,
  output logic                     home_dat_last,
  input  logic                     home_dat_credit,

  input  logic                     home_req_valid,
  input  logic [1:0]               home_req_op,
  input  logic [LINE_BITS-1:0]     home_req_addr,
  input  logic [ENTRY_BITS-1:0]    home_req_id,
  output logic                     home_req_credit,

  input  logic                     home_rsp_valid,
  input  logic [1:0]               home_rsp_kind,
  input  logic [SNOOP_ID_BITS-1:0] home_rsp_id,
  input  logic                     home_rsp_has_data,
  input  logic                     home_rsp_shared,
  input  logic [DATA_BITS-1:0]     home_rsp_data,
  input  logic                     home_rsp_last,
  output logic                     home_rsp_credit,

  input  logic                     acc_hold,
  input  logic                     local_mode,
  output logic                     inside_empty,
  output logic                     boundary_empty,
  output logic                     local_snoop,
  output logic                     dat_dropped
);

  localparam int SNOOP_BITS = 1 + LINE_BITS + SNOOP_ID_BITS;
  localparam int COMPLETION_BITS = 2 + ENTRY_BITS + DATA_BITS + 1;
  localparam int REQUEST_BITS = 2 + LINE_BITS + ENTRY_BITS;
  localparam int RESPONSE_BITS = 2 + SNOOP_ID_BITS + 3 + DATA_BITS;
  localparam int QUEUE_DEPTH = CREDITS - 1;
  localparam int POINTER_BITS = $clog2(QUEUE_DEPTH);
  localparam int QUEUE_COUNT_BITS = $clog2(QUEUE_DEPTH + 1);
  localparam logic [POINTER_BITS-1:0] LAST = POINTER_BITS'(QUEUE_DEPTH - 1);
  localparam int INSIDE_BITS = SNOOP_ID_BITS + 1;

  logic                        alive;
  logic                        snoop_credit_ready;
  logic                        completion_credit_ready;
  logic                        forward_open;
  logic                        local_open;
  logic                        forward_take;
  logic                        local_take;
  logic                        snoop_answered;
  logic [INSIDE_BITS-1:0]      snoops_inside;

  logic                        rsp_valid;
  logic                        rsp_from_acc;
  logic                        rsp_pop;
  logic                        port_free;
  logic                        queue_any;
  logic                        load_local;
  logic                        load_queue;
  logic                        load_bypass;
  logic                        port_load;
  logic                        queue_write;
  logic                        acc_open;
  logic [RESPONSE_BITS-1:0]    incoming;
  logic [RESPONSE_BITS-1:0]    local_response;
  logic [RESPONSE_BITS-1:0]    port_next;
  logic [RESPONSE_BITS-1:0]    queue_entry [QUEUE_DEPTH];
  logic [RESPONSE_BITS-1:0]    queue_head;
  logic [POINTER_BITS-1:0]     write_pointer;
  logic [POINTER_BITS-1:0]     read_pointer;
  logic [QUEUE_COUNT_BITS-1:0] queued;

  // out of reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alive <= 1'b0;
    end else begin
      alive <= 1'b1;
    end
  end

  // snoops: forward on a credit, or answer here while the partition is out of use.
  // a local answer waits until no partition beat is queued or half sent, and forwarding waits
  // until the local answer has left the port, so the response credits always find room
  assign forward_open = alive & ~local_mode & ~(rsp_valid & ~rsp_from_acc);
  assign local_open = alive & local_mode & inside_empty & ~rsp_valid & ~queue_any & ~acc_open;
  assign cpu_snp_ready = (forward_open & snoop_credit_ready) | local_open;
  assign forward_take = cpu_snp_valid & forward_open & snoop_credit_ready;
  assign local_take = cpu_snp_valid & local_open;
  assign local_snoop = local_take;

  bsa_credit_tx #(
    .WIDTH (SNOOP_BITS)
  ) u_snoop_tx (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .hold      (acc_hold),
    .in_valid  (cpu_snp_valid & forward_open),
    .in_ready  (snoop_credit_ready),
    .in_data   ({cpu_snp_op, cpu_snp_addr, cpu_snp_id}),
    .out_valid (home_snp_valid),
    .out_data  ({home_snp_op, home_snp_addr, home_snp_id}),
    .credit    (home_snp_credit)
  );

  // snoops inside the partition
  assign snoop_answered = home_rsp_valid & home_rsp_last & (home_rsp_kind == RSP_SNP_RESP);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snoops_inside <= '0;
      inside_empty <= 1'b1;
    end else if (forward_take && !snoop_answered) begin
      snoops_inside <= snoops_inside + 1'b1;
      inside_empty <= 1'b0;
    end else if (snoop_answered && !forward_take) begin
      snoops_inside <= snoops_inside - 1'b1;
      inside_empty <= (snoops_inside == INSIDE_BITS'(1));
    end
  end

  // completions
  assign cpu_dat_ready = alive;
  assign dat_dropped = cpu_dat_valid & cpu_dat_last & alive & (acc_hold | ~completion_credit_ready);

  bsa_credit_tx #(
    .WIDTH (COMPLETION_BITS)
  ) u_completion_tx (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .hold      (acc_hold),
    .in_valid  (cpu_dat_valid & alive),
    .in_ready  (completion_credit_ready),
    .in_data   ({cpu_dat_kind, cpu_dat_id, cpu_dat_data, cpu_dat_last}),
    .out_valid (home_dat_valid),
    .out_data  ({home_dat_kind, home_dat_id, home_dat_data, home_dat_last}),
    .credit    (home_dat_credit)
  );

  // requests
  bsa_credit_rx #(
    .WIDTH      (REQUEST_BITS),
    .RESET_HEAD (1'b1)
  ) u_request_rx (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (home_req_valid),
    .in_data   ({home_req_op, home_req_addr, home_req_id}),
    .out_valid (cpu_req_valid),
    .out_ready (cpu_req_ready),
    .out_data  ({cpu_req_op, cpu_req_addr, cpu_req_id}),
    .credit    (home_req_credit)
  );

  // responses: the port register heads the queue, and an idle queue loads it straight from the partition
  assign rsp_pop = rsp_valid & cpu_rsp_ready;
  assign port_free = ~rsp_valid | rsp_pop;
  assign queue_any = (queued != '0);
  assign load_local = local_take;
  assign load_queue = port_free & queue_any;
  assign load_bypass = port_free & ~queue_any & home_rsp_valid & ~local_take;
  assign port_load = load_local | load_queue | load_bypass;
  assign queue_write = home_rsp_valid & ~load_bypass;

  assign incoming = {home_rsp_kind, home_rsp_id, home_rsp_has_data, home_rsp_shared, home_rsp_last,
                     home_rsp_data};
  assign local_response = {RSP_SNP_RESP, cpu_snp_id, 1'b0, 1'b0, 1'b1, {DATA_BITS{1'b0}}};

  always_comb begin
    queue_head = queue_entry[0];
    for (int i = 1; i < QUEUE_DEPTH; i++) begin
      if (read_pointer == POINTER_BITS'(i)) begin
        queue_head = queue_entry[i];
      end
    end
  end

  always_comb begin
    if (!rst_n) begin
      port_next = '0;
    end else if (load_local) begin
      port_next = local_response;
    end else if (queue_any) begin
      port_next = queue_head;
    end else begin
      port_next = incoming;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
      rsp_from_acc <= 1'b0;
    end else if (port_free) begin
      rsp_valid <= port_load;
      rsp_from_acc <= load_queue | load_bypass;
    end
  end

  bsa_data_reg #(
    .WIDTH (RESPONSE_BITS)
  ) u_port (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (port_load | ~rst_n),
    .d       (port_next),
    .q       ({cpu_rsp_kind, cpu_rsp_id, cpu_rsp_has_data, cpu_rsp_shared, cpu_rsp_last, cpu_rsp_data})
  );

  assign cpu_rsp_valid = rsp_valid;

  // a partition response that has begun keeps the port until its last beat
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acc_open <= 1'b0;
    end else if (home_rsp_valid) begin
      acc_open <= ~home_rsp_last;
    end
  end

  // response queue
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      queued <= '0;
    end else begin
      if (queue_write) begin
        write_pointer <= (write_pointer == LAST) ? '0 : write_pointer + 1'b1;
      end
      if (load_queue) begin
        read_pointer <= (read_pointer == LAST) ? '0 : read_pointer + 1'b1;
      end
      if (queue_write && !load_queue) begin
        queued <= queued + 1'b1;
      end else if (load_queue && !queue_write) begin
        queued <= queued - 1'b1;
      end
    end
  end

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_queue
    bsa_data_reg #(
      .WIDTH (RESPONSE_BITS)
    ) u_entry (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (queue_write && write_pointer == POINTER_BITS'(i)),
      .d       (incoming),
      .q       (queue_entry[i])
    );
  end

  // credit for every partition beat that leaves the port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      home_rsp_credit <= 1'b0;
    end else begin
      home_rsp_credit <= rsp_pop & rsp_from_acc;
    end
  end

  // no partition request or response beat on its way or held here, and no credit on its way
  // back, so every credit is home. registered, since the partition's valids arrive late
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      boundary_empty <= 1'b1;
    end else begin
      boundary_empty <= ~home_req_valid & ~cpu_req_valid & ~home_req_credit & ~home_rsp_valid & ~queue_any
                        & ~acc_open & ~(rsp_valid & rsp_from_acc) & ~home_rsp_credit;
    end
  end

  a_forward_held : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !forward_take || !acc_hold);
  a_queue_overflow : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !queue_write || load_queue || queued != QUEUE_COUNT_BITS'(QUEUE_DEPTH));
  a_inside_underflow : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !snoop_answered || !inside_empty);

endmodule
