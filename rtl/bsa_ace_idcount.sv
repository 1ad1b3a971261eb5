module bsa_ace_idcount
  import bsa_pkg::*;
#(
  parameter int COUNT_BITS = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   inc,
  input  logic [ACE_ID_BITS-1:0] inc_id,
  input  logic                   dec,
  input  logic [ACE_ID_BITS-1:0] dec_id,
  input  logic [ACE_ID_BITS-1:0] query_id,
  output logic                   query_zero,
  output logic                   query_full
);

  localparam int IDS = 2 ** ACE_ID_BITS;

  logic [COUNT_BITS-1:0] count [IDS];

  // checks wait for a first reset, as the partition's reset comes from a
  // register of the top that can start released
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  for (genvar i = 0; i < IDS; i++) begin : g_id
    logic                  up;
    logic                  down;
    logic [COUNT_BITS-1:0] value;

    assign up = inc && (inc_id == ACE_ID_BITS'(i));
    assign down = dec && (dec_id == ACE_ID_BITS'(i));
    assign count[i] = value;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        value <= '0;
      end else if (up && !down) begin
        value <= value + 1'b1;
      end else if (down && !up) begin
        value <= value - 1'b1;
      end
    end

    // a response without a request, or a request past the saturation stall
    a_no_underflow : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
      !down || up || (value != '0));
    a_no_overflow : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
      !up || down || (value != '1));
  end

  assign query_zero = count[query_id] == '0;
  assign query_full = &count[query_id];

endmodule
