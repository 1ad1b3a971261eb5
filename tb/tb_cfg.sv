`timescale 1ns / 1ps

module tb_cfg
  import bsa_tb_pkg::*;
(
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  output logic        cfg_req,
  input  logic        cfg_ack,
  output logic        cfg_we,
  output logic [5:0]  cfg_addr,
  output logic [31:0] cfg_wdata,
  input  logic [31:0] cfg_rdata
);

  localparam realtime SKEW = 0.5ns;

  bit busy;
  bit armed;
  // cfg_ack within 8 cycles of the edge that first samples cfg_req
  int limit = 8;
  int timeout = 64;
  longint n_access;
  int longest;
  int longest_full;

  // a reset of the cfg_clk side drops a request that is under way
  bit aborted;

  initial begin
    cfg_req = 0;
    cfg_we = 0;
    cfg_addr = '0;
    cfg_wdata = '0;
  end

  // cfg_ack is judged once cfg_rst_n has acted
  logic rst_seen;
  logic rst_low_before;
  always @(posedge cfg_clk) begin
    if (cfg_rst_n === 0)
      rst_seen <= 1;
    rst_low_before <= cfg_rst_n === 0;
  end
  always @(negedge cfg_clk)
    if (rst_seen && rst_low_before && cfg_rst_n === 0 && cfg_ack !== 0)
      fail("cfg_ack is not 0 while cfg_rst_n is low");

  // read data holds while cfg_ack is high, and cfg_ack rises only while
  // cfg_req is high
  logic ack_before;
  logic [31:0] rdata_before;
  always @(negedge cfg_clk) begin
    if (rst_seen && cfg_rst_n === 1 && ack_before === 1 && cfg_ack === 1 && cfg_we === 0
        && cfg_rdata !== rdata_before)
      fail($sformatf("cfg_rdata changed from %h to %h while cfg_ack is high (register %0d)", rdata_before,
                     cfg_rdata, cfg_addr));
    if (rst_seen && cfg_rst_n === 1 && ack_before === 0 && cfg_ack === 1 && cfg_req !== 1)
      fail($sformatf("cfg_ack rose while cfg_req is low (register %0d)", cfg_addr));
    ack_before <= cfg_ack;
    rdata_before <= cfg_rdata;
  end

  task automatic access(input bit we, input int num, input bit [31:0] wdata, output bit [31:0] rdata,
                        input int wait_limit = 0);
    int n;
    int full;
    bit seen;
    while (busy)
      @(posedge cfg_clk);
    busy = 1;
    aborted = 0;
    @(posedge cfg_clk);
    #SKEW;
    cfg_we = we;
    cfg_addr = 6'(num);
    cfg_wdata = wdata;
    @(posedge cfg_clk);
    #SKEW;
    cfg_req = 1;
    n = 0;
    seen = 0;
    rdata = '0;
    while (!seen) begin
      @(negedge cfg_clk);
      n++;
      if (cfg_ack === 1) begin
        seen = 1;
        rdata = cfg_rdata;
        if ($isunknown(cfg_rdata) && !we)
          fail($sformatf("register %0d read data has unknown bits", num));
      end else if (cfg_ack !== 0)
        fail("cfg_ack is unknown during an access");
      if (n > (wait_limit > 0 ? wait_limit : timeout)) begin
        fail($sformatf("register %0d access: no cfg_ack after %0d cfg_clk cycles", num, n));
        break;
      end
    end
    if (seen && wait_limit == 0 && ack_delay(n) > limit)
      fail($sformatf("register %0d: cfg_ack %0d cfg_clk cycles after cfg_req was sampled", num, ack_delay(n)));
    if (wait_limit == 0 && ack_delay(n) > longest)
      longest = ack_delay(n);
    @(posedge cfg_clk);
    #SKEW;
    cfg_req = 0;
    full = n;
    do begin
      @(negedge cfg_clk);
      full++;
      if (full > n + timeout) begin
        fail($sformatf("register %0d access: cfg_ack stays high after cfg_req fell", num));
        break;
      end
    end while (cfg_ack !== 0);
    if (wait_limit == 0 && full > longest_full)
      longest_full = full;
    n_access++;
    busy = 0;
  endtask

  // cfg_req is raised just after an edge, and cfg_ack is seen at the
  // falling edge that follows the edge that raised it
  function automatic int ack_delay(int falling_edges);
    return falling_edges - 2;
  endfunction

  task automatic read(input int num, output bit [31:0] data);
    access(0, num, '0, data);
  endtask

  task automatic write(input int num, input bit [31:0] data);
    bit [31:0] unused;
    access(1, num, data, unused);
  endtask

  task automatic expect_value(input int num, input bit [31:0] want, input bit [31:0] mask = '1,
                              input string what = "");
    bit [31:0] got;
    read(num, got);
    if ((got & mask) !== (want & mask))
      fail($sformatf("register %0d%s reads %h, expected %h (mask %h)", num, what, got, want, mask));
  endtask

endmodule
