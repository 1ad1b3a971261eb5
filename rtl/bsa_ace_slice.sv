module bsa_ace_slice #(
  parameter int WIDTH = 8,
  parameter bit GATED = 1'b0,
  parameter bit SPARE = 1'b1
) (
  input  logic             clk,
  input  logic             rst_n,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic             scan_en,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             in_fire;
  logic             out_fire;
  logic             spare_valid;
  logic             main_load;
  logic             spare_load;
  logic [WIDTH-1:0] main_next;
  logic [WIDTH-1:0] spare_data;

  // out_ready is a late port input, so it only steers the loads
  assign in_ready = !spare_valid;
  assign in_fire = in_valid && !spare_valid;
  assign out_fire = out_valid && out_ready;
  assign main_load = spare_valid ? out_fire : (in_fire && (!out_valid || out_fire));
  assign spare_load = in_fire && out_valid && !out_fire;
  assign main_next = spare_valid ? spare_data : in_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (main_load) begin
      out_valid <= 1'b1;
    end else if (out_fire) begin
      out_valid <= 1'b0;
    end
  end

  // spare
  if (SPARE) begin : g_spare
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        spare_valid <= 1'b0;
      end else if (spare_load) begin
        spare_valid <= 1'b1;
      end else if (out_fire) begin
        spare_valid <= 1'b0;
      end
    end

    if (GATED) begin : g_gated
      logic spare_clk;

      bsa_clock_gate u_spare_gate (
        .clk         (clk),
        .enable      (spare_load),
        .test_enable (scan_en),
        .gated_clk   (spare_clk)
      );

      always_ff @(posedge spare_clk) begin
        spare_data <= in_data;
      end
    end else begin : g_plain
      always_ff @(posedge clk) begin
        if (spare_load) begin
          spare_data <= in_data;
        end
      end
    end
  end else begin : g_no_spare
    // the source offers a beat only when it can be shown in the next cycle,
    // so a spare register would never load
    assign spare_valid = 1'b0;
    assign spare_data = '0;

    logic reset_seen = 1'b0;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        reset_seen <= 1'b1;
      end
    end

    a_no_spare_load : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
      !spare_load);
  end

  // main
  if (GATED) begin : g_gated
    logic main_clk;

    // the gate opens in reset too, so that the port shows no unknown payload
    bsa_clock_gate u_main_gate (
      .clk         (clk),
      .enable      (main_load || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (main_clk)
    );

    always_ff @(posedge main_clk) begin
      if (!rst_n) begin
        out_data <= '0;
      end else begin
        out_data <= main_next;
      end
    end
  end else begin : g_plain
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        out_data <= '0;
      end else if (main_load) begin
        out_data <= main_next;
      end
    end
  end

endmodule
