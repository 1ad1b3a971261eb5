module bsa_credit_rx #(
  parameter int WIDTH = 1,
  parameter int DEPTH = bsa_pkg::CREDITS,
  parameter bit RESET_HEAD = 1'b0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data,
  output logic             credit
);

  // the head register drives the output, the other entries queue behind it
  localparam int SPARE = DEPTH - 1;
  localparam int POINTER_BITS = (SPARE > 1) ? $clog2(SPARE) : 1;
  localparam int COUNT_BITS = $clog2(SPARE + 1);
  localparam logic [POINTER_BITS-1:0] LAST = POINTER_BITS'(SPARE - 1);

  logic [WIDTH-1:0]        entry [SPARE];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [COUNT_BITS-1:0]   stored;
  logic                    pop;
  logic                    head_free;
  logic                    take_stored;
  logic                    bypass;
  logic                    write_entry;
  logic                    head_load;
  logic [WIDTH-1:0]        stored_head;
  logic [WIDTH-1:0]        head_data;

  assign pop = out_valid & out_ready;
  assign head_free = ~out_valid | pop;
  assign take_stored = head_free & (stored != '0);
  assign bypass = head_free & (stored == '0) & in_valid;
  assign write_entry = in_valid & ~bypass;
  assign head_load = take_stored | bypass;

  // head
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (head_free) begin
      out_valid <= head_load;
    end
  end

  // read mux without the unreachable pointer value
  always_comb begin
    stored_head = entry[0];
    for (int i = 1; i < SPARE; i++) begin
      if (read_pointer == POINTER_BITS'(i)) begin
        stored_head = entry[i];
      end
    end
  end

  assign head_data = take_stored ? stored_head : in_data;

  // a head that drives block ports is cleared in reset
  if (RESET_HEAD) begin : g_head_reset
    bsa_data_reg #(
      .WIDTH (WIDTH)
    ) u_head (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (head_load | ~rst_n),
      .d       (rst_n ? head_data : '0),
      .q       (out_data)
    );
  end else begin : g_head
    bsa_data_reg #(
      .WIDTH (WIDTH)
    ) u_head (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (head_load),
      .d       (head_data),
      .q       (out_data)
    );
  end

  // queue behind the head
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      stored <= '0;
    end else begin
      if (write_entry) begin
        write_pointer <= (write_pointer == LAST) ? '0 : write_pointer + 1'b1;
      end
      if (take_stored) begin
        read_pointer <= (read_pointer == LAST) ? '0 : read_pointer + 1'b1;
      end
      if (write_entry && !take_stored) begin
        stored <= stored + 1'b1;
      end else if (take_stored && !write_entry) begin
        stored <= stored - 1'b1;
      end
    end
  end

  for (genvar i = 0; i < SPARE; i++) begin : g_entry
    bsa_data_reg #(
      .WIDTH (WIDTH)
    ) u_entry (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (write_entry && write_pointer == POINTER_BITS'(i)),
      .d       (in_data),
      .q       (entry[i])
    );
  end

  // credit pulse
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit <= 1'b0;
    end else begin
      credit <= pop;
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

  a_entry_overflow : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    !write_entry || take_stored || stored != COUNT_BITS'(SPARE));

endmodule
