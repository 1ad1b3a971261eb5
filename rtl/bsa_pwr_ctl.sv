module bsa_pwr_ctl (
  input  logic clk,
  input  logic rst_n,

  input  logic pwr_acc_stop,
  input  logic pwr_iso_en,
  input  logic pwr_acc_rst_n,
  output logic pwr_acc_idle,

  input  logic sts_ready,
  input  logic sts_idle,
  input  logic sts_bist_busy,
  input  logic inside_empty,
  input  logic boundary_empty,
  input  logic bist_request,

  output logic ctl_stop,
  output logic ctl_bist_start,
  output logic acc_rst_n,
  output logic ace_enable,
  output logic acc_hold,
  output logic local_mode,
  output logic ignored_reset
);

  logic acc_reset;
  logic to_local;
  logic to_run;

  // stop request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctl_stop <= 1'b0;
    end else begin
      ctl_stop <= pwr_acc_stop;
    end
  end

  // partition reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acc_reset <= 1'b1;
    end else begin
      acc_reset <= ~pwr_acc_rst_n & (pwr_acc_idle | acc_reset);
    end
  end

  assign acc_rst_n = ~acc_reset;

  // a copy of the partition reset for the ace port outputs, which stand at
  // the far edge of the die; the copy is placed beside them
  logic ace_reset;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ace_reset <= 1'b1;
    end else begin
      ace_reset <= ~pwr_acc_rst_n & (pwr_acc_idle | acc_reset);
    end
  end

  assign ace_enable = ~ace_reset;
  assign ignored_reset = ~pwr_acc_rst_n & ~pwr_acc_idle & ~acc_reset;

  // credit senders held while the partition cannot take beats
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acc_hold <= 1'b1;
    end else begin
      acc_hold <= acc_reset | pwr_iso_en | ~sts_ready;
    end
  end

  // run or local snoop responder
  assign to_local = acc_reset | pwr_iso_en | ~sts_ready | (ctl_stop & sts_idle);
  assign to_run = sts_ready & ~ctl_stop & ~pwr_iso_en & ~acc_reset & ~ctl_bist_start;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      local_mode <= 1'b1;
    end else if (local_mode) begin
      local_mode <= ~to_run;
    end else begin
      local_mode <= to_local;
    end
  end

  assign pwr_acc_idle = local_mode & inside_empty & boundary_empty;

  // bist start
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctl_bist_start <= 1'b0;
    end else begin
      ctl_bist_start <= bist_request & pwr_acc_idle & ~acc_reset & ~sts_bist_busy;
    end
  end

  // acc_hold must imply local_mode so that no snoop is forwarded into a held sender
  a_hold_local : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !acc_hold || local_mode);

endmodule
