module bsa_credit_tx #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             hold,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             credit
);

  localparam int COUNT_BITS = $clog2(bsa_pkg::CREDITS + 1);
  localparam logic [COUNT_BITS-1:0] FULL = COUNT_BITS'(bsa_pkg::CREDITS);

  logic [COUNT_BITS-1:0] count;
  logic                  send;

  // a beat taken while held is dropped
  assign in_ready = (count != '0);
  assign send = in_valid & in_ready & ~hold;

  // credit count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= FULL;
    end else if (hold) begin
      count <= FULL;
    end else if (send && !credit) begin
      count <= count - 1'b1;
    end else if (credit && !send) begin
      count <= count + 1'b1;
    end
  end

  // beat register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= send;
    end
  end

  bsa_data_reg #(
    .WIDTH (WIDTH)
  ) u_data (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (send),
    .d       (in_data),
    .q       (out_data)
  );

  // checks wait for a first reset, as the partition's reset comes from a
  // register of the top that can start released
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  a_credit_overflow : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    hold || !credit || count != FULL);

endmodule
