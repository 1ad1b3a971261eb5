module bsa_ace_wbuf
  import bsa_pkg::*;
#(
  parameter int DEPTH = 3
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 in_valid,
  output logic                 in_ready,
  input  logic [DATA_BITS-1:0] in_data,
  input  logic                 in_strobe_full,
  output logic                 out_valid,
  input  logic                 out_ready,
  output logic [DATA_BITS-1:0] out_data,
  input  logic [$clog2(DEPTH + 1)-1:0] pair_skip,
  output logic                 pair_valid,
  output logic                 pair_full
);

  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);
  localparam logic [POINTER_BITS-1:0] LAST_POINTER = POINTER_BITS'(DEPTH - 1);
  localparam logic [COUNT_BITS-1:0] FULL_COUNT = COUNT_BITS'(DEPTH);

  logic [POINTER_BITS-1:0]   write_pointer;
  logic [POINTER_BITS-1:0]   read_pointer;
  logic [POINTER_BITS-1:0]   first_pointer;
  logic [POINTER_BITS-1:0]   second_pointer;
  logic [COUNT_BITS-1:0] count;
  logic [COUNT_BITS-1:0] count_next;
  logic                  in_fire;
  logic                  out_fire;
  logic [DATA_BITS-1:0]  data [DEPTH];
  logic [DEPTH-1:0]      strobe_full;

  assign in_fire = in_valid & in_ready;
  assign out_fire = out_valid & out_ready;

  always_comb begin
    count_next = count;
    if (in_fire && !out_fire) begin
      count_next = count + 1'b1;
    end
    if (out_fire && !in_fire) begin
      count_next = count - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      write_pointer <= '0;
      read_pointer <= '0;
      in_ready <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      count <= count_next;
      in_ready <= count_next != FULL_COUNT;
      out_valid <= count_next != '0;
      if (in_fire) begin
        write_pointer <= (write_pointer == LAST_POINTER) ? '0 : write_pointer + 1'b1;
      end
      if (out_fire) begin
        read_pointer <= (read_pointer == LAST_POINTER) ? '0 : read_pointer + 1'b1;
      end
    end
  end

  // storage
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic                 load;
    logic                 gated_clk;
    logic [DATA_BITS-1:0] stored_data;
    logic                 stored_full;

    assign load = in_fire && (write_pointer == POINTER_BITS'(i));
    assign data[i] = stored_data;
    assign strobe_full[i] = stored_full;

    bsa_clock_gate u_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      stored_data <= in_data;
      stored_full <= in_strobe_full;
    end
  end

  // the two beats of a line behind pair_skip beats
  function automatic logic [POINTER_BITS-1:0] advance(input logic [POINTER_BITS-1:0] pointer,
                                                      input logic [COUNT_BITS-1:0] step);
    logic [COUNT_BITS:0] sum;
    sum = (COUNT_BITS + 1)'(pointer) + (COUNT_BITS + 1)'(step);
    if (sum >= (COUNT_BITS + 1)'(DEPTH)) begin
      sum = sum - (COUNT_BITS + 1)'(DEPTH);
    end
    return POINTER_BITS'(sum);
  endfunction

  assign first_pointer = advance(read_pointer, pair_skip);
  assign second_pointer = advance(first_pointer, COUNT_BITS'(1));
  assign pair_valid = ((COUNT_BITS + 1)'(count) >= (COUNT_BITS + 1)'(pair_skip) + (COUNT_BITS + 1)'(2));

  always_comb begin
    out_data = '0;
    pair_full = 1'b0;
    for (int i = 0; i < DEPTH; i++) begin
      if (read_pointer == POINTER_BITS'(i)) begin
        out_data = data[i];
      end
      if (first_pointer == POINTER_BITS'(i)) begin
        pair_full = strobe_full[i];
      end
    end
    for (int i = 0; i < DEPTH; i++) begin
      if (second_pointer == POINTER_BITS'(i)) begin
        pair_full = pair_full & strobe_full[i];
      end
    end
  end

endmodule
