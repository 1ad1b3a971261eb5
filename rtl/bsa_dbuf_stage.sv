module bsa_dbuf_stage #(
  parameter int WIDTH = 1,
  parameter int DEPTH = 2
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             push,
  input  logic [WIDTH-1:0] push_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data,
  output logic [1:0]       count
);

  // count has two bits, so DEPTH is 2 or 3
  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam logic [POINTER_BITS-1:0] LAST_POINTER = POINTER_BITS'(DEPTH - 1);

  logic [POINTER_BITS-1:0] write_ptr;
  logic [POINTER_BITS-1:0] read_ptr;
  logic                    pop;
  logic [WIDTH-1:0]        entry [DEPTH];

  assign pop = out_valid & out_ready;

  // each entry behind its own clock gate
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic gated_clk;
    logic [WIDTH-1:0] value;

    bsa_clock_gate u_gate (
      .clk         (clk),
      .enable      (push && write_ptr == POINTER_BITS'(e)),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      value <= push_data;
    end

    assign entry[e] = value;
  end

  // pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      count <= 2'd0;
    end else begin
      if (push) begin
        write_ptr <= (write_ptr == LAST_POINTER) ? '0 : write_ptr + 1'b1;
      end
      if (pop) begin
        read_ptr <= (read_ptr == LAST_POINTER) ? '0 : read_ptr + 1'b1;
      end
      if (push && !pop) begin
        count <= count + 2'd1;
      end else if (pop && !push) begin
        count <= count - 2'd1;
      end
    end
  end

  assign out_valid = count != 2'd0;
  assign out_data = entry[read_ptr];

  // checks wait for a first reset, as the partition's reset comes from a
  // register of the top that can start released
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  no_overflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    !(push && count == 2'(DEPTH) && !pop));

endmodule
