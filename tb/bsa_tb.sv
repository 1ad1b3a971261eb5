`timescale 1ns / 1ps

module bsa_tb;
  import bsa_tb_pkg::*;
  import bsa_ref_pkg::*;

  // inputs are driven this long after the rising edge, outputs are sampled
  // at the falling edge
  localparam realtime PIN_SKEW = 0.05ns;
  localparam realtime MODEL_SKEW = 0.1ns;

  realtime period = 1.25ns;
  longint watchdog_cycles = 150000;

  logic clk = 0;
  logic cfg_clk = 0;
  logic rst_n;
  logic cfg_rst_n;
  logic pwr_acc_stop;
  logic pwr_acc_idle;
  logic pwr_iso_en;
  logic pwr_acc_rst_n;
  logic scan_en;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  logic cpu_req_valid, cpu_req_ready;
  logic [1:0] cpu_req_op;
  logic [37:0] cpu_req_addr;
  logic [5:0] cpu_req_id;
  logic cpu_snp_valid, cpu_snp_ready, cpu_snp_op;
  logic [37:0] cpu_snp_addr;
  logic [7:0] cpu_snp_id;
  logic cpu_rsp_valid, cpu_rsp_ready;
  logic [1:0] cpu_rsp_kind;
  logic [7:0] cpu_rsp_id;
  logic cpu_rsp_has_data, cpu_rsp_shared, cpu_rsp_last;
  logic [255:0] cpu_rsp_data;
  logic cpu_dat_valid, cpu_dat_ready, cpu_dat_last;
  logic [1:0] cpu_dat_kind;
  logic [5:0] cpu_dat_id;
  logic [255:0] cpu_dat_data;

  logic ace_arvalid, ace_arready, ace_arlock;
  logic [5:0] ace_arid;
  logic [43:0] ace_araddr;
  logic [7:0] ace_arlen;
  logic [2:0] ace_arsize;
  logic [1:0] ace_arburst, ace_ardomain, ace_arbar;
  logic [3:0] ace_arsnoop;
  logic ace_awvalid, ace_awready, ace_awlock;
  logic [5:0] ace_awid;
  logic [43:0] ace_awaddr;
  logic [7:0] ace_awlen;
  logic [2:0] ace_awsize, ace_awsnoop;
  logic [1:0] ace_awburst, ace_awdomain, ace_awbar;
  logic ace_wvalid, ace_wready, ace_wlast;
  logic [255:0] ace_wdata;
  logic [31:0] ace_wstrb;
  logic ace_rvalid, ace_rready, ace_rlast;
  logic [5:0] ace_rid;
  logic [255:0] ace_rdata;
  logic [3:0] ace_rresp;
  logic ace_bvalid, ace_bready;
  logic [5:0] ace_bid;
  logic [1:0] ace_bresp;
  logic ace_acvalid, ace_acready;
  logic [43:0] ace_acaddr;
  logic [3:0] ace_acsnoop;
  logic ace_crvalid, ace_crready;
  logic [4:0] ace_crresp;
  logic ace_cdvalid, ace_cdready, ace_cdlast;
  logic [255:0] ace_cddata;
  logic ace_rack, ace_wack;

  logic cfg_req, cfg_ack, cfg_we;
  logic [5:0] cfg_addr;
  logic [31:0] cfg_wdata, cfg_rdata;

  bsa dut (.*);

  tb_home u_home (.*);
  tb_cluster u_cluster (.*);
  tb_cfg u_cfg (.*);
  tb_monitor u_monitor (.*);

  bsa_ref sb;

  // clocks

  initial begin
    real ns;
    if ($value$plusargs("period_ns=%f", ns))
      period = ns * 1ns;
    forever begin
      #(period / 2) clk = 1;
      #(period / 2) clk = 0;
    end
  end

  // cfg_clk runs at 10 ns with a phase that does not divide the main clock
  initial begin
    #3.37ns;
    forever begin
      #5ns cfg_clk = 1;
      #5ns cfg_clk = 0;
    end
  end

  // every model acts once per cycle, in a fixed order

  initial begin
    sb = u_monitor.sb;
    forever begin
      @(posedge clk);
      #MODEL_SKEW;
      cycle++;
      u_monitor.step();
      u_home.step(rst_n === 1);
      u_cluster.step(rst_n === 1);
    end
  end

  initial begin
    longint limit;
    if ($value$plusargs("watchdog_cycles=%d", limit))
      watchdog_cycles = limit;
    wait (cycle > watchdog_cycles);
    fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, watchdog_cycles));
    sb.report_outstanding(0);
    $display("BENCH FAIL");
    $error("watchdog");
    $finish;
  end

  // a run that the monitor finds stalled ends at once
  initial begin
    wait (u_monitor.stalled);
    sb.report_outstanding(0);
    $display("BENCH FAIL");
    $error("stalled");
    $finish;
  end

  // helpers

  task automatic cycles(int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic pins_edge();
    @(posedge clk);
    #PIN_SKEW;
  endtask

  task automatic reg_read(int num, output bit [31:0] data);
    u_cfg.read(num, data);
  endtask

  task automatic reg_write(int num, bit [31:0] data);
    u_cfg.write(num, data);
  endtask

  task automatic reg_expect(int num, bit [31:0] want, bit [31:0] mask = '1, string what = "");
    u_cfg.expect_value(num, want, mask, what);
  endtask

  function automatic bit everything_quiet();
    return u_cluster.idle() && u_home.idle() && sb.idle();
  endfunction

  task automatic wait_quiet(int limit = 20000, string what = "traffic to drain");
    int calm = 0;
    int n = 0;
    while (calm < 16) begin
      @(posedge clk);
      n++;
      calm = everything_quiet() ? calm + 1 : 0;
      if (n > limit) begin
        fail($sformatf("timeout waiting for %s (cluster %0d home %0d scoreboard %0d)", what,
                       u_cluster.idle(), u_home.idle(), sb.idle()));
        sb.report_outstanding(0);
        if (!u_home.idle()) begin
          note($sformatf("home: %0d pending, %0d requests, %0d snoops active", u_home.pending.size(),
                         u_home.active_req.num(), u_home.active_snp.num()));
          foreach (u_home.pending[i])
            note($sformatf("home: pending kind %0d line %h entry %0d, line busy %0d", u_home.pending[i].kind,
                           u_home.pending[i].line, u_home.pending[i].id, u_home.line_busy(u_home.pending[i].line)));
        end
        if (!u_cluster.idle())
          note($sformatf("cluster: %0d AR %0d AW %0d W queued, %0d reads %0d writes outstanding",
                         u_cluster.ar_q.size(), u_cluster.aw_q.size(), u_cluster.w_q.size(),
                         u_cluster.rd_out.size(), u_cluster.wr_out.size()));
        return;
      end
    end
  endtask

  task automatic wait_until_ready(int limit = 4000);
    bit [31:0] st;
    int n = 0;
    do begin
      reg_read(REG_STATUS, st);
      n++;
      if (n * 80 > limit) begin
        fail($sformatf("STATUS.READY not 1 after %0d cycles (STATUS %h)", limit, st));
        return;
      end
    end while (!st[ST_READY]);
  endtask

  task automatic wait_idle_pin(bit level, int limit, string what);
    int n = 0;
    while (pwr_acc_idle !== level) begin
      @(posedge clk);
      n++;
      if (n > limit) begin
        fail($sformatf("pwr_acc_idle not %0d after %0d cycles (%s)", level, limit, what));
        return;
      end
    end
  endtask

  function automatic void quiet_knobs();
    u_home.req_ready_pct = 100;
    u_home.rsp_ready_pct = 100;
    u_home.snp_valid_pct = 100;
    u_home.dat_valid_pct = 100;
    u_home.delay_min = 0;
    u_home.delay_max = 0;
    u_home.probe_pct = 0;
    u_home.c_enable = 0;
    u_home.grant_e_pct = 50;
    u_home.grant_m_pct = 30;
    u_cluster.ar_valid_pct = 100;
    u_cluster.aw_valid_pct = 100;
    u_cluster.w_valid_pct = 100;
    u_cluster.cd_valid_pct = 100;
    u_cluster.r_ready_pct = 100;
    u_cluster.b_ready_pct = 100;
    u_cluster.ac_ready_pct = 100;
    u_cluster.cr_delay_min = 0;
    u_cluster.cr_delay_max = 0;
    u_cluster.ack_delay_min = 0;
    u_cluster.ack_delay_max = 0;
    u_cluster.w_delay_max = 0;
    u_cluster.random_on = 0;
    u_cluster.auto_store = 0;
  endfunction

  function automatic void make_pool(int banks, int sets, int tags, int set_base = 0, int tag_base = 1);
    u_cluster.pool.delete();
    u_home.pool.delete();
    for (int t = 0; t < tags; t++)
      for (int s = 0; s < sets; s++)
        for (int b = 0; b < banks; b++) begin
          line_t line = line_of(b, (set_base + s * 37) % 256, tag_base + t);
          u_cluster.pool.push_back(line);
          u_home.pool.push_back(line);
        end
  endfunction

  function automatic void randomize_knobs(int level);
    u_home.req_ready_pct = level > 0 ? between(30, 100) : 100;
    u_home.rsp_ready_pct = level > 0 ? between(30, 100) : 100;
    u_home.snp_valid_pct = level > 0 ? between(30, 100) : 100;
    u_home.dat_valid_pct = level > 0 ? between(40, 100) : 100;
    u_home.delay_min = 0;
    u_home.delay_max = level > 0 ? between(0, 30) : 0;
    u_cluster.ar_valid_pct = level > 0 ? between(30, 100) : 100;
    u_cluster.aw_valid_pct = level > 0 ? between(30, 100) : 100;
    u_cluster.w_valid_pct = level > 0 ? between(30, 100) : 100;
    u_cluster.cd_valid_pct = level > 0 ? between(30, 100) : 100;
    u_cluster.r_ready_pct = level > 0 ? between(30, 100) : 100;
    u_cluster.b_ready_pct = level > 0 ? between(30, 100) : 100;
    u_cluster.ac_ready_pct = level > 0 ? between(30, 100) : 100;
    u_cluster.cr_delay_max = level > 0 ? between(0, 12) : 0;
    u_cluster.ack_delay_max = level > 0 ? between(0, 6) : 0;
    u_cluster.w_delay_max = level > 0 ? between(0, 10) : 0;
  endfunction

  // snoop a line from the CPU side, as the other requester taking it
  function automatic void cpu_takes(line_t line, bit unique_copy, int delay = 0);
    void'(u_home.c_request(unique_copy ? C_RD_UNIQUE : C_RD_SHARED, line, delay, 1));
  endfunction

  // start-up

  task automatic power_on_reset();
    bit [31:0] value;
    rst_n = 0;
    cfg_rst_n = 0;
    pwr_acc_rst_n = 0;
    pwr_acc_stop = 0;
    pwr_iso_en = 0;
    scan_en = 0;
    scan_in = '0;
    repeat (4) @(posedge cfg_clk);
    cycles(8);
    pins_edge();
    pwr_acc_rst_n = 1;
    rst_n = 1;
    @(posedge cfg_clk);
    #1ns;
    cfg_rst_n = 1;
    wait_until_ready();
    reg_read(REG_TB_ENTRIES, value);
    if (value < 7 || value > 64) begin
      fail($sformatf("TB_ENTRIES reads %0d", value));
      value = 32;
    end
    sb.tb_entries = value;
    note($sformatf("TB_ENTRIES %0d", value));
  endtask

  // end of every test: the cluster writes back and drops what it holds, the
  // CPU takes every line, and memory must hold the latest value of each

  task automatic end_checks(bit counters = 1, bit power_down = 0);
    bit [31:0] value;
    u_cluster.random_on = 0;
    u_home.c_enable = 0;
    wait_quiet(40000, "traffic to end");
    if (power_down)
      drop_clean_lines();
    u_cluster.flush();
    wait_quiet(40000, "the cluster flush");
    if (power_down)
      idle_after_flush();
    u_home.sweep();
    wait_quiet(80000, "the CPU sweep");
    u_home.check_memory();
    if (!sb.idle())
      sb.report_outstanding(0);
    // a line left S or I by a write that crossed its snoop counts either way
    reg_read(REG_VALID_LINES, value);
    if (value > sb.valid_lines() || value < sb.valid_lines() - sb.loose.num())
      fail($sformatf("VALID_LINES reads %0d, the shadow tag holds %0d lines (%0d of them S or I)", value,
                     sb.valid_lines(), sb.loose.num()));
    if (counters) begin
      reg_expect(REG_PROTOCOL_ERRORS, sb.protocol_errors, 32'hffff, " (PROTOCOL_ERRORS)");
      reg_expect(REG_SNOOPS, sb.snoops_answered, '1, " (SNOOPS)");
      reg_expect(REG_AC_SNOOPS, sb.ac_sent, '1, " (AC_SNOOPS)");
    end
    report_counts();
  endtask

  // clean lines leave the cluster silently, so that the flush eviction has
  // a victim for each of them
  function automatic void drop_clean_lines();
    line_t lines[$];
    foreach (u_cluster.cst[l])
      if (u_cluster.cst[l] inside {L_SC, L_UC} && !u_cluster.line_busy(l))
        lines.push_back(l);
    foreach (lines[n])
      u_cluster.drop(lines[n]);
  endfunction

  // power-down after the run: the flush eviction must clear every way and
  // every transient entry must be free, or pwr_acc_idle stays low. The CR
  // responses are held back, so that the flush evictions occupy entries
  // down to the lowest ones.
  task automatic idle_after_flush();
    int lines = sb.valid_lines();
    u_cluster.cr_delay_min = 120;
    u_cluster.cr_delay_max = 200;
    pins_edge();
    pwr_acc_stop = 1;
    wait_idle_pin(1, 20000 + lines * 40, "after pwr_acc_stop at the end of the run");
    wait_quiet(4000, "the flush evictions");
    u_cluster.cr_delay_min = 0;
    u_cluster.cr_delay_max = 0;
    if (sb.valid_lines() != 0)
      fail($sformatf("pwr_acc_idle rose while the shadow tag holds %0d lines", sb.valid_lines()));
    reg_expect(REG_VALID_LINES, 0, 32'h3fff, " (after the flush eviction at the end of the run)");
    note($sformatf("flush eviction of %0d lines at the end of the run", lines));
  endtask

  // a run fails when it never made a meeting that it is there to make
  function automatic void require(string what, int least = 1);
    if (sb.hit(what) < least)
      fail($sformatf("the run made \"%s\" %0d times, it must make it at least %0d times", what, sb.hit(what),
                     least));
  endfunction

  function automatic void report_counts();
    string text = "transfers:";
    foreach (u_monitor.transfers[i])
      text = {text, $sformatf(" %s %0d", u_monitor.names[i], u_monitor.transfers[i])};
    note(text);
    note($sformatf("cluster stores %0d, register accesses %0d (cfg_ack at most %0d cycles after cfg_req, %0d falling edges for the whole access)",
                   u_cluster.n_stores, u_cfg.n_access, u_cfg.longest, u_cfg.longest_full));
    note({"meetings:", sb.coverage()});
  endfunction

  // run: workload

  task automatic test_workload();
    longint warm = 1500;
    longint window = 6000;
    line_t next_line = line_of(0, 0, 100);
    int k = 0;
    bit [31:0] accesses, waiting;
    real cpu_gbps, ace_gbps;
    quiet_knobs();
    u_home.grant_e_pct = 100;
    u_home.grant_m_pct = 0;
    u_cluster.auto_store = 1;
    fork
      begin
        cycles(warm - 200);
        reg_write(REG_TAG_ACCESSES, 0);
      end
      begin
        cycles(warm);
        u_monitor.start_window();
        cycles(window);
        u_monitor.stop_window();
      end
      begin
        longint stop_at = cycle + warm + window + 50;
        while (cycle < stop_at) begin
          @(posedge clk);
          if (u_cluster.rd_out.size() + u_cluster.ar_q.size() < 24 && u_cluster.ar_q.size() < 2) begin
            u_cluster.read(next_line, AR_READ_UNIQUE, k % 16);
            next_line++;
            k++;
          end
          if (u_cluster.dirty.size() > 0 && u_cluster.aw_q.size() < 2 && u_cluster.wr_out.size() < 16
              && k % 2 == 0) begin
            line_t line = u_cluster.dirty.pop_front();
            u_cluster.write_back(line, k % 16);
          end else if (u_cluster.dirty.size() > 0 && u_home.outstanding_snoops() < 12) begin
            line_t line = u_cluster.dirty.pop_front();
            cpu_takes(line, 1);
          end
        end
      end
    join
    wait_quiet(20000, "the workload to drain");
    reg_read(REG_TAG_ACCESSES, accesses);
    reg_read(REG_TAG_WAITING, waiting);
    cpu_gbps = real'(u_monitor.cpu_data_beats) * 32.0 / (real'(u_monitor.window_cycles) * period / 1ns);
    ace_gbps = real'(u_monitor.ace_data_beats) * 32.0 / (real'(u_monitor.window_cycles) * period / 1ns);
    note($sformatf("reads, WriteBacks and snoops: %0.2f GB/s toward the home agent, %0.2f GB/s toward the cluster",
                   cpu_gbps, ace_gbps));
    writeback_phases(cpu_gbps, ace_gbps);
    $display("FIGURE cpu_fwd_gbps %0.2f", cpu_gbps);
    $display("FIGURE ace_fwd_gbps %0.2f", ace_gbps);
    if (waiting == 0) begin
      fail("TAG_WAITING reads 0 after the workload");
      $display("FIGURE tag_ops_per_bank_cycle 0");
    end else
      $display("FIGURE tag_ops_per_bank_cycle %0.3f", real'(accesses) / real'(waiting));
    note($sformatf("window %0d cycles: %0d cpu_rsp data beats, %0d ace_r data beats; TAG_ACCESSES %0d TAG_WAITING %0d",
                   u_monitor.window_cycles, u_monitor.cpu_data_beats, u_monitor.ace_data_beats, accesses, waiting));
    u_cluster.auto_store = 0;
    end_checks();
  endtask

  // A WriteBack stream, then reads beside WriteBacks, of lines in all four
  // banks. AW and W beats are always offered (the W beats ahead of their
  // AW), the home agent sends COMP two cycles after each request and every
  // ready is high. Each port must move a line every four cycles, 12.8 GB/s
  // at 800 MHz, and the figures of the run are the worst phase.
  task automatic writeback_phases(inout real cpu_gbps, inout real ace_gbps);
    real target = 64.0 / (4.0 * period / 1ns);
    real stream_cpu, stream_ace, mixed_cpu, mixed_ace;
    writeback_stream(0, line_of(0, 0, 400), stream_cpu, stream_ace);
    writeback_stream(1, line_of(0, 0, 420), mixed_cpu, mixed_ace);
    note($sformatf("WriteBack stream: %0.2f GB/s toward the home agent", stream_cpu));
    note($sformatf("reads and WriteBacks: %0.2f GB/s toward the home agent, %0.2f GB/s toward the cluster",
                   mixed_cpu, mixed_ace));
    if (stream_cpu < target)
      fail($sformatf("WriteBack stream: %0.2f GB/s toward the home agent, below %0.1f GB/s", stream_cpu, target));
    if (mixed_cpu < target || mixed_ace < target)
      fail($sformatf("reads and WriteBacks: %0.2f GB/s toward the home agent and %0.2f GB/s toward the cluster, below %0.1f GB/s",
                     mixed_cpu, mixed_ace, target));
    if (stream_cpu < cpu_gbps)
      cpu_gbps = stream_cpu;
    if (mixed_cpu < cpu_gbps)
      cpu_gbps = mixed_cpu;
    if (mixed_ace < ace_gbps)
      ace_gbps = mixed_ace;
  endtask

  task automatic writeback_stream(bit with_reads, line_t first, output real cpu_gbps, output real ace_gbps);
    longint warm = 400;
    longint window = 3000;
    int stock = with_reads ? 200 : int'((warm + window) / 4) + 150;
    line_t next_line = first;
    int k = 0;
    longint stop_at;
    quiet_knobs();
    u_home.grant_e_pct = 100;
    u_home.grant_m_pct = 0;
    u_cluster.auto_store = 1;
    u_cluster.dirty.delete();

    // dirty lines to write back
    while (u_cluster.dirty.size() + u_cluster.rd_out.size() + u_cluster.ar_q.size() < stock) begin
      @(posedge clk);
      if (u_cluster.rd_out.size() + u_cluster.ar_q.size() < 24 && u_cluster.ar_q.size() < 2) begin
        u_cluster.read(next_line, AR_READ_UNIQUE, k % 16);
        next_line++;
        k++;
      end
    end
    wait_quiet(8000, "the dirty lines of a WriteBack stream");

    // the stream
    u_home.delay_min = 2;
    u_home.delay_max = 2;
    u_cluster.w_ahead = 1;
    stop_at = cycle + warm + window + 20;
    fork
      begin
        cycles(warm);
        u_monitor.start_window();
        cycles(window);
        u_monitor.stop_window();
      end
      while (cycle < stop_at) begin
        @(posedge clk);
        if (with_reads && u_cluster.rd_out.size() + u_cluster.ar_q.size() < 24 && u_cluster.ar_q.size() < 2) begin
          u_cluster.read(next_line, AR_READ_UNIQUE, k % 16);
          next_line++;
        end
        if (u_cluster.dirty.size() > 0 && u_cluster.aw_q.size() < 2 && u_cluster.wr_out.size() < 16)
          u_cluster.write_back(u_cluster.dirty.pop_front(), k % 16);
        k++;
      end
    join
    u_cluster.auto_store = 0;
    wait_quiet(8000, "a WriteBack stream to drain");
    u_cluster.w_ahead = 0;
    u_home.delay_min = 0;
    u_home.delay_max = 0;
    cpu_gbps = real'(u_monitor.cpu_data_beats) * 32.0 / (real'(u_monitor.window_cycles) * period / 1ns);
    ace_gbps = real'(u_monitor.ace_data_beats) * 32.0 / (real'(u_monitor.window_cycles) * period / 1ns);
    while (u_cluster.dirty.size() > 0)
      u_cluster.write_back(u_cluster.dirty.pop_front(), 0);
    wait_quiet(8000, "the last dirty lines");
  endtask

  // fills and evicts of one bank beside a fast-path snoop
  // the reads of eight sets and the evicts of the bank's last eight keep
  // the bank busy in most cycles, which often leaves both buffered words
  // of one sram holding other sets than the deciding one. RACK is held
  // back so that no COMP_ACK shares cpu_rsp with a snoop, and each bank
  // meets its snoop in all four phases of that access pattern. Empty sets
  // put the fills into way 0 (sram 0), sets that hold four to six lines
  // mostly into ways 4 to 7 (sram 1).
  task automatic buffer_rounds(int rounds, bit empty_sets, line_t quiet_lines[$]);
    line_t fills[4][$];
    longint checked = u_monitor.fast_checked;
    longint exempt = u_monitor.fast_exempt;
    u_cluster.ack_delay_min = 40;
    for (int round = 0; round < rounds; round++) begin
      int bank = round % 4;
      int tag = empty_sets ? 70 + round : 70 + rounds + round;
      line_t lines[$];

      for (int n = 0; n < 256 && lines.size() < 8; n++) begin
        line_t line = line_of(bank, (round * 5 + n * 37) % 256, tag);
        int held = sb.occupancy(set_key(line));
        bit evicted = 0;
        foreach (fills[bank][i])
          if (set_key(fills[bank][i]) == set_key(line))
            evicted = 1;
        if (!evicted && (empty_sets ? held == 0 : held inside {[4:6]}))
          lines.push_back(line);
      end
      if (lines.size() < 8)
        fail($sformatf("only %0d sets of bank %0d fit round %0d of the fills and evicts", lines.size(), bank, round));

      foreach (lines[n]) begin
        u_cluster.read(lines[n], AR_READ_SHARED, n);
        if (n < fills[bank].size())
          u_cluster.evict(fills[bank][n], n);
      end
      fills[bank] = lines;
      cpu_takes(quiet_lines[bank + 4 * below(16)], 0, 8 + bank + 5 * (round / 4 % 4));
      wait_quiet(4000, "the fills and evicts of a round");
    end
    u_cluster.ack_delay_min = 0;

    // every snoop of the rounds judged, none exempt
    if (u_monitor.fast_checked - checked != rounds || u_monitor.fast_exempt != exempt)
      fail($sformatf("%0d of the %0d snoops beside fills and evicts were answered within the bound, %0d exempt for contention",
                     u_monitor.fast_checked - checked, rounds, u_monitor.fast_exempt - exempt));
  endtask

  function automatic bit home_has_request(line_t line);
    foreach (u_home.active_req[id])
      if (u_home.active_req[id].line == line)
        return 1;
    return 0;
  endfunction

  // Fast-path snoops behind a snoop that waits for an AR or AW of its own
  // line in the ACE port, or that arrives after COMP_ACK and is passed by
  // an Evict of its line. Neither waits for a snoop entry, so the fast-path
  // snoop must be answered within the bound, and none may be exempt.
  task automatic fast_behind_waiting_snoops();
    longint checked = u_monitor.fast_checked;
    longint exempt = u_monitor.fast_exempt;
    line_t line = line_of(3, 203, 1343);
    int n = 0;

    // an AR of the line held in the port behind a refused read of 256 beats
    u_cluster.r_ready_pct = 25;
    u_cluster.raw_ar(5, {line_of(3, 205, 1345), 6'd0}, AR_READ_SHARED, 255);
    u_cluster.read(line, AR_READ_SHARED, 6);
    wait_address(0, line);
    cycles(6);
    cpu_takes(line, 0);
    cycles(6);
    cpu_takes(line_of(3, 204, 1344), 0);
    wait_quiet(4000, "a snoop behind a read held in the port");
    u_cluster.r_ready_pct = 100;
    u_cluster.drop(line);

    // a WriteBack whose W beats the cluster holds back
    line = line_of(1, 201, 1341);
    u_home.grant_e_pct = 100;
    fill_line(line, AR_READ_UNIQUE, 1);
    @(posedge clk);
    u_cluster.write_back(line, 2, 40);
    wait_address(1, line);
    cycles(4);
    cpu_takes(line, 1);
    cycles(5);
    cpu_takes(line_of(1, 202, 1342), 0);
    wait_quiet(4000, "a snoop behind a WriteBack that waits for its W beats");

    // a snoop one cycle after COMP_ACK, and an Evict of its line three
    // cycles after the snoop. The RACKs of eight reads come on consecutive
    // cycles, and the snoop is of the line acknowledged last.
    u_home.grant_e_pct = 0;
    u_cluster.ack_delay_min = 1000;
    for (int i = 0; i < 8; i++)
      u_cluster.read(line_of(i % 4, 200 + i / 4, 1340), AR_READ_SHARED, i);
    while (sb.rack_order.size() < 8 && n < 400) begin
      @(posedge clk);
      n++;
    end
    if (sb.rack_order.size() == 0) begin
      fail("no R of eight reads within 400 cycles");
      return;
    end
    line = sb.rack_order[sb.rack_order.size() - 1].line;
    cpu_takes(line, 0);
    foreach (u_cluster.rack_due[i])
      u_cluster.rack_due[i] = cycle;
    u_cluster.ack_delay_min = 0;
    n = 0;
    do begin
      @(negedge clk);
      n++;
    end while (!(cpu_snp_valid === 1 && cpu_snp_ready === 1 && cpu_snp_addr == line) && n < 400);
    cycles(3);
    u_cluster.evict(line, 3);
    wait_quiet(4000, "a snoop after COMP_ACK and an Evict of its line");
    for (int i = 0; i < 8; i++)
      u_cluster.drop(line_of(i % 4, 200 + i / 4, 1340));

    if (u_monitor.fast_checked - checked != 3 || u_monitor.fast_exempt != exempt)
      fail($sformatf("%0d of the 3 fast-path snoops behind waiting snoops were answered within the bound, %0d exempt for contention",
                     u_monitor.fast_checked - checked, u_monitor.fast_exempt - exempt));
  endtask

  function automatic bit awaits_rack(line_t line);
    foreach (sb.rack_order[i])
      if (sb.rack_order[i].line == line)
        return 1;
    return 0;
  endfunction

  task automatic release_line(line_t line);
    foreach (u_home.pending[i])
      if (u_home.pending[i].line == line)
        u_home.pending[i].eligible = cycle;
  endtask

  // A CleanUnique of a line in S sends its request, and a SNP_INVALID of the
  // line passes it at the home agent, so that it ends in I. Eight reads of
  // its bank hold entries 0 to 7, and the RACKs of all nine come on
  // consecutive cycles, those of the first reads ahead of the CleanUnique's.
  // A SNP_SHARED of the line follows gap cycles after the CleanUnique's
  // COMP_ACK and finds the line in I. It must be judged against the bound,
  // so every COMP_ACK behind the CleanUnique's has to leave before it.
  task automatic fast_after_clean_unique(int gap, int ahead, int tag);
    longint checked = u_monitor.fast_checked;
    longint exempt = u_monitor.fast_exempt;
    line_t line = line_of(2, 210, tag);
    line_t others[$];
    longint seen;
    int entry = -1;
    int n = 0;
    u_home.grant_e_pct = 0;
    fill_line(line, AR_READ_SHARED, 0);

    // eight reads and the CleanUnique wait for their completions
    u_home.delay_min = 5000;
    u_home.delay_max = 5000;
    u_cluster.ack_delay_min = 1000;
    seen = u_home.n_req;
    for (int i = 0; i < 8; i++) begin
      others.push_back(line_of(2, 211 + i, tag));
      u_cluster.read(others[i], AR_READ_SHARED, i);
    end
    while (u_home.n_req < seen + 8 && n < 400) begin
      @(posedge clk);
      n++;
    end
    u_cluster.read(line, AR_CLEAN_UNIQUE, 8);
    n = 0;
    do begin
      @(negedge clk);
      n++;
    end while (!(cpu_req_valid === 1 && cpu_req_ready === 1 && cpu_req_op == 2'(CLEAN_UNIQUE)
                 && cpu_req_addr == line) && n < 400);
    if (n >= 400) begin
      fail($sformatf("no CLEAN_UNIQUE of line %h within 400 cycles", line));
      return;
    end
    entry = cpu_req_id;
    cpu_takes(line, 1, 2);
    wait_snoop_answer(line);
    u_home.delay_min = 0;
    u_home.delay_max = 0;

    // the reads ahead, then the others once the CleanUnique's R is out
    for (int i = 0; i < ahead; i++)
      release_line(others[i]);
    release_line(line);
    n = 0;
    while (!awaits_rack(line) && sb.rack_order.size() < 8 && n < 400) begin
      @(posedge clk);
      n++;
    end
    for (int i = ahead; i < 8; i++)
      release_line(others[i]);

    // the agent may hold an R until earlier RACKs come, so the RACKs go once
    // eight R are in and a later R joins them
    n = 0;
    while (sb.rack_order.size() < 8 && n < 400) begin
      @(posedge clk);
      n++;
    end
    cycles(4);
    foreach (u_cluster.rack_due[i])
      u_cluster.rack_due[i] = cycle;
    u_cluster.ack_delay_min = 0;
    n = 0;
    do begin
      @(negedge clk);
      n++;
    end while (!(cpu_rsp_valid === 1 && cpu_rsp_ready === 1 && cpu_rsp_kind == 2'(COMP_ACK)
                 && cpu_rsp_id == 8'(entry)) && n < 400);
    if (n >= 400)
      fail($sformatf("no COMP_ACK of entry %0d within 400 cycles", entry));
    cpu_takes(line, 0, gap);
    wait_quiet(4000, "a snoop after the COMP_ACK of a CleanUnique that ended in I");
    foreach (others[i])
      u_cluster.drop(others[i]);

    if (u_monitor.fast_checked - checked != 1 || u_monitor.fast_exempt != exempt)
      fail($sformatf("the fast-path snoop %0d cycles after the COMP_ACK of a CleanUnique: %0d answered within the bound, %0d exempt for contention",
                     gap, u_monitor.fast_checked - checked, u_monitor.fast_exempt - exempt));
  endtask

  // run: latency

  task automatic test_latency();
    line_t shared_lines[$];
    line_t quiet_lines[$];
    line_t next_line = line_of(0, 0, 300);
    int k = 0;
    quiet_knobs();
    u_home.grant_e_pct = 0;
    u_home.grant_m_pct = 0;
    for (int i = 0; i < 64; i++) begin
      line_t line = line_of(i % 4, (i * 11) % 256, 50);
      shared_lines.push_back(line);
      u_cluster.read(line, AR_READ_SHARED, i % 8);
      quiet_lines.push_back(line_of(i % 4, (i * 13 + 5) % 256, 60));
    end
    wait_quiet(20000, "the shared fills");
    buffer_rounds(16, 1, quiet_lines);
    u_home.grant_e_pct = 100;
    u_cluster.auto_store = 1;
    u_cluster.auto_store_pct = 75;
    repeat (14000) begin
      @(posedge clk);
      k++;
      if (u_cluster.rd_out.size() + u_cluster.ar_q.size() < 8 && u_cluster.ar_q.size() < 2 && k % 3 == 0) begin
        u_cluster.read(next_line, AR_READ_UNIQUE, k % 8);
        next_line++;
      end
      if (u_cluster.dirty.size() > 0 && u_cluster.aw_q.size() < 2)
        u_cluster.write_back(u_cluster.dirty.pop_front(), k % 8);
      else if (u_cluster.clean.size() > 0 && u_cluster.aw_q.size() < 2)
        u_cluster.evict(u_cluster.clean.pop_front(), k % 8);
      if (k % 9 == 0) begin
        line_t line = k % 18 == 0 ? shared_lines[below(shared_lines.size())] : quiet_lines[below(quiet_lines.size())];
        if (!u_home.line_busy(line))
          cpu_takes(line, 0);
      end
    end
    u_cluster.auto_store = 0;
    u_cluster.auto_store_pct = 100;
    wait_quiet(20000, "the latency traffic to drain");

    buffer_rounds(16, 0, quiet_lines);
    fast_behind_waiting_snoops();
    fast_after_clean_unique(8, 1, 1360);
    fast_after_clean_unique(3, 8, 1361);

    note($sformatf("fast-path snoops: %0d within the bound, %0d exempt for contention, %0d late, worst %0d cycles",
                   u_monitor.fast_checked, u_monitor.fast_exempt, u_monitor.fast_failed, u_monitor.fast_worst));
    $display("FIGURE fast_snoop_worst_cycles %0d", u_monitor.fast_worst);
    if (u_monitor.fast_checked < 1000)
      fail($sformatf("only %0d fast-path snoops were checked against the bound", u_monitor.fast_checked));
    end_checks();
  endtask

  // run: crossing

  function automatic line_t cross_line(int n);
    return line_of(n % 4, 16 + n, 200 + n);
  endfunction

  task automatic fill_line(line_t line, int snoop, bit dirty, int id = 0);
    u_cluster.read(line, snoop, id);
    wait_quiet(4000, "a fill");
    if (dirty)
      u_cluster.store(line);
  endtask

  function automatic bit home_has_writeback(line_t line);
    foreach (u_home.active_req[id])
      if (u_home.active_req[id].line == line && u_home.active_req[id].kind == A_WRITEBACK)
        return 1;
    return 0;
  endfunction

  // a WriteBack meets a snoop; offset is the snoop's cycle after the AW, or
  // after the WRITEBACK on cpu_req with after_request
  task automatic cross_writeback(int n, int offset, int w_delay, int home_delay, bit invalidating,
                                 bit after_request = 0);
    line_t line = cross_line(n);
    int waited = 0;
    u_home.grant_e_pct = 100;
    fill_line(line, AR_READ_UNIQUE, 1);
    u_home.delay_min = home_delay;
    u_home.delay_max = home_delay;
    @(posedge clk);
    if (offset < 0) begin
      cpu_takes(line, invalidating);
      cycles(-offset);
      u_cluster.write_back(line, 1, w_delay);
    end else begin
      u_cluster.write_back(line, 1, w_delay);
      while (after_request && !home_has_writeback(line) && waited < 200) begin
        @(posedge clk);
        waited++;
      end
      cycles(offset);
      cpu_takes(line, invalidating);
    end
    wait_quiet(4000, "a WriteBack crossing");
    u_home.delay_min = 0;
    u_home.delay_max = 0;
    // the CPU stores and evicts, then the cluster reads the line again
    void'(u_home.c_request(C_RD_UNIQUE, line));
    void'(u_home.c_request(C_WRITE, line));
    void'(u_home.c_request(C_EVICT, line));
    wait_quiet(4000, "the CPU store");
    fill_line(line, AR_READ_SHARED, 0);
    u_cluster.drop(line);
  endtask

  task automatic cross_clean_unique(int n, int offset, int home_delay);
    line_t line = cross_line(n);
    u_home.grant_e_pct = 0;
    fill_line(line, AR_READ_SHARED, 0);
    u_home.delay_min = home_delay;
    u_home.delay_max = home_delay;
    @(posedge clk);
    if (offset < 0) begin
      cpu_takes(line, 1);
      cycles(-offset);
      u_cluster.read(line, AR_CLEAN_UNIQUE, 2);
    end else begin
      u_cluster.read(line, AR_CLEAN_UNIQUE, 2);
      cycles(offset);
      cpu_takes(line, 1);
    end
    wait_quiet(4000, "a CleanUnique crossing");
    u_home.delay_min = 0;
    u_home.delay_max = 0;
    if (u_cluster.state_of(line) == L_UC) begin
      u_cluster.store(line);
      u_cluster.write_back(line, 2);
    end else
      fill_line(line, AR_READ_UNIQUE, 1);
    wait_quiet(4000, "the store after CleanUnique");
  endtask

  // a read of a line that the cluster dropped meets a snoop, in either home order
  task automatic cross_read(int n, int offset, bit read_first_at_home, bit unique_before);
    line_t line = cross_line(n);
    u_home.grant_e_pct = unique_before ? 100 : 0;
    fill_line(line, unique_before ? AR_READ_UNIQUE : AR_READ_SHARED, 0);
    u_cluster.drop(line);
    u_home.delay_min = read_first_at_home ? 0 : 30;
    u_home.delay_max = read_first_at_home ? 0 : 30;
    u_home.grant_e_pct = 50;
    @(posedge clk);
    u_cluster.read(line, n % 2 ? AR_READ_UNIQUE : AR_READ_SHARED, 3);
    cycles(offset);
    cpu_takes(line, 1);
    wait_quiet(4000, "a read crossing");
    u_home.delay_min = 0;
    u_home.delay_max = 0;
    u_cluster.drop(line);
    if (u_cluster.state_of(line) == L_UD)
      u_cluster.write_back(line, 3);
    wait_quiet(4000, "the line to leave");
  endtask

  // a read waits behind an older read of its ID and meets a snoop
  task automatic cross_unsent_read(int n);
    line_t line = cross_line(n);
    line_t older = cross_line(n + 40);
    u_home.grant_e_pct = 0;
    fill_line(line, AR_READ_SHARED, 0);
    u_cluster.drop(line);
    u_home.delay_min = 40;
    u_home.delay_max = 40;
    @(posedge clk);
    u_cluster.read(older, AR_READ_SHARED, 5);
    u_cluster.read(line, AR_READ_SHARED, 5);
    cycles(12);
    cpu_takes(line, 1);
    wait_quiet(4000, "an unsent read crossing");
    u_home.delay_min = 0;
    u_home.delay_max = 0;
  endtask

  // an AR or AW waits behind a snoop whose AC answer is slow
  task automatic cross_behind_snoop(int n, bit use_ar);
    line_t line = cross_line(n);
    u_home.grant_e_pct = 100;
    fill_line(line, AR_READ_UNIQUE, 0);
    u_cluster.cr_delay_min = 20;
    u_cluster.cr_delay_max = 20;
    u_cluster.keep_shared_pct = 100;
    u_cluster.keep_dirty_pct = 0;
    @(posedge clk);
    if (use_ar) begin
      u_cluster.drop(line);
      cpu_takes(line, 1);
      cycles(2);
      u_cluster.read(line, AR_READ_SHARED, 4);
    end else begin
      cpu_takes(line, 0);
      cycles(2);
      u_cluster.evict(line, 4);
    end
    wait_quiet(4000, "an access behind a snoop");
    u_cluster.cr_delay_min = 0;
    u_cluster.cr_delay_max = 0;
    u_cluster.keep_shared_pct = 50;
    u_cluster.keep_dirty_pct = 10;
    u_cluster.drop(line);
  endtask

  // WriteBack sent as the AC snoop of a CPU snoop arrives
  task automatic cross_ac_writeback(int n, bit invalidating, bit hand_over, int w_delay, bit shared_dirty = 0);
    line_t line = cross_line(n);
    int hold_pct = u_cluster.hold_cr_pct;
    int keep_pct = u_cluster.keep_dirty_pct;
    u_home.grant_e_pct = 100;
    fill_line(line, AR_READ_UNIQUE, 1);
    if (shared_dirty) begin
      u_cluster.keep_dirty_pct = 100;
      cpu_takes(line, 0);
      wait_quiet(4000, "a ReadShared that leaves the line SharedDirty");
    end
    u_cluster.keep_dirty_pct = 0;
    u_cluster.hand_over = hand_over;
    u_cluster.hold_cr_pct = hand_over ? 0 : 100;
    cpu_takes(line, invalidating);
    write_back_on_ac(line, w_delay);
    wait_quiet(4000, "a WriteBack behind an AC snoop");
    u_cluster.hand_over = 0;
    u_cluster.hold_cr_pct = hold_pct;
    u_cluster.keep_dirty_pct = keep_pct;
    fill_line(line, AR_READ_SHARED, 0);
    u_cluster.drop(line);
  endtask

  // a line of all ones waits for the next AC snoop of any line
  task automatic write_back_on_ac(inout line_t line, input int w_delay);
    int waited = 0;
    do begin
      @(negedge clk);
      waited++;
    end while (!(ace_acvalid === 1 && ace_acready === 1 && (line == '1 || ace_acaddr[43:6] == line))
               && waited < 2000);
    if (waited >= 2000) begin
      fail($sformatf("no AC snoop of line %h (bench)", line));
      return;
    end
    line = ace_acaddr[43:6];
    if (u_cluster.state_of(line) inside {L_UD, L_SD})
      u_cluster.write_back(line, 1, w_delay);
    else
      fail($sformatf("line %h of the AC snoop is not dirty in the cluster (bench)", line));
  endtask

  // fill a set, leaving free ways
  task automatic fill_set(int bank, int set, int count, int tag_base, bit dirty);
    u_home.grant_e_pct = dirty ? 100 : 0;
    for (int t = 0; t < count; t++)
      u_cluster.read(line_of(bank, set, tag_base + t), dirty ? AR_READ_UNIQUE : AR_READ_SHARED, t % 4);
    wait_quiet(8000, "a set fill");
    if (dirty)
      for (int t = 0; t < count; t++)
        u_cluster.store(line_of(bank, set, tag_base + t));
  endtask

  // every line of a set answers as the shadow tag says
  task automatic probe_set(int bank, int set, int tag_base, int count);
    for (int t = 0; t < count; t++)
      cpu_takes(line_of(bank, set, tag_base + t), 0);
    wait_quiet(8000, "the set probes");
  endtask

  task automatic cross_ar_aw_same_cycle(int bank, int set);
    line_t dirty_line = line_of(bank, set, 500);
    fill_set(bank, set, 7, 501, 0);
    u_home.grant_e_pct = 100;
    fill_line(dirty_line, AR_READ_UNIQUE, 1);
    @(posedge clk);
    u_cluster.read(line_of(bank, set, 520), AR_READ_SHARED, 6);
    u_cluster.write_back(dirty_line, 6);
    wait_quiet(4000, "AR and AW in one cycle");
    probe_set(bank, set, 500, 21);
  endtask

  task automatic back_to_back_fills(int bank, int set, int prefill, int tag_base);
    fill_set(bank, set, prefill, tag_base, 0);
    @(posedge clk);
    u_cluster.read(line_of(bank, set, tag_base + prefill), AR_READ_SHARED, 1);
    u_cluster.read(line_of(bank, set, tag_base + prefill + 1), AR_READ_SHARED, 2);
    @(posedge clk);
    u_cluster.read(line_of(bank, set, tag_base + prefill + 2), AR_READ_SHARED, 3);
    wait_quiet(4000, "back-to-back fills");
    probe_set(bank, set, tag_base, prefill + 3);
  endtask

  // the falling edge before the next AR or AW transfer of a line, or B of an ID
  task automatic wait_address(bit write, line_t line, int limit = 400);
    int n = 0;
    do begin
      @(negedge clk);
      n++;
    end while (!(write ? ace_awvalid === 1 && ace_awready === 1 && ace_awaddr[43:6] == line
                       : ace_arvalid === 1 && ace_arready === 1 && ace_araddr[43:6] == line) && n < limit);
    if (n >= limit)
      fail($sformatf("no %s transfer of line %h within %0d cycles", write ? "AW" : "AR", line, limit));
  endtask

  task automatic wait_r_transfer(int id, int limit = 400);
    int n = 0;
    do begin
      @(negedge clk);
      n++;
    end while (!(ace_rvalid === 1 && ace_rready === 1 && ace_rlast === 1 && ace_rid == 6'(id)) && n < limit);
    if (n >= limit)
      fail($sformatf("no R of ID %0d within %0d cycles", id, limit));
  endtask

  task automatic wait_b_transfer(int id, int limit = 400);
    int n = 0;
    do begin
      @(negedge clk);
      n++;
    end while (!(ace_bvalid === 1 && ace_bready === 1 && ace_bid == 6'(id)) && n < limit);
    if (n >= limit)
      fail($sformatf("no B of ID %0d within %0d cycles", id, limit));
  endtask

  // The cluster holds ACREADY low while the CPU snoop of a dirty line goes
  // through the queue, the tag lookup and the snoop entry, and writes the
  // line back offset cycles after the snoop. Its AW is taken before the CR
  // response, so it crosses the AC snoop. The cluster hands the line over
  // with a CR without data one cycle after the AC snoop, and the W beats
  // come w_delay cycles after the AW, so the SNP_RESP must carry them.
  task automatic cross_taken_writeback(int n, int offset, int w_delay, bit invalidating);
    line_t line = cross_line(n);
    int usual = u_cluster.hand_over_delay;
    u_home.grant_e_pct = 100;
    fill_line(line, AR_READ_UNIQUE, 1);
    u_cluster.ac_ready_pct = 0;
    u_cluster.hand_over_taken = 1;
    u_cluster.hand_over_delay = 1;
    @(posedge clk);
    cpu_takes(line, invalidating);
    cycles(offset);
    u_cluster.write_back(line, 1, w_delay);
    wait_address(1, line);
    cycles(3);
    u_cluster.ac_ready_pct = 100;
    wait_quiet(4000, "a WriteBack taken ahead of the AC snoop of its line");
    u_cluster.hand_over_taken = 0;
    u_cluster.hand_over_delay = usual;
  endtask

  // A CleanUnique of a line in U is answered at once, while the cluster
  // holds the line SharedClean after a silent move from UniqueClean. A CPU
  // snoop of the line follows offset cycles after the AR, and RACK comes
  // rack_delay cycles after the R, so the AC snoop must wait for the RACK.
  task automatic cross_direct_clean_unique(int n, int offset, int rack_delay, bit invalidating);
    line_t line = cross_line(n);
    u_home.grant_e_pct = 100;
    u_home.grant_m_pct = 0;
    fill_line(line, AR_READ_UNIQUE, 0);
    u_home.grant_m_pct = 30;
    u_cluster.share_silently(line);
    u_cluster.ack_delay_min = rack_delay;
    @(posedge clk);
    u_cluster.read(line, AR_CLEAN_UNIQUE, 2);
    cycles(offset);
    cpu_takes(line, invalidating);
    wait_quiet(4000, "a snoop beside a CleanUnique answered at once");
    u_cluster.ack_delay_min = 0;
    u_cluster.drop(line);
  endtask

  // Two dirty lines are snooped with SNP_INVALID while the cluster holds
  // ACREADY low, so the AC snoop of the second waits behind that of the
  // first. The cluster writes the second line back offset cycles after its
  // snoop, crossing an AC snoop that has not been presented, raises ACREADY
  // after the B and sends WACK 40 cycles after it. The AC snoop of the
  // second line must wait for the WACK.
  task automatic cross_write_before_wack(int n, int offset, bit evict);
    line_t first = cross_line(n);
    line_t second = cross_line(n + 1);
    u_home.grant_e_pct = 100;
    fill_line(first, AR_READ_UNIQUE, 1);
    fill_line(second, AR_READ_UNIQUE, !evict);
    u_cluster.ac_ready_pct = 0;
    u_cluster.wack_extra = 40;
    @(posedge clk);
    cpu_takes(first, 1);
    cycles(4);
    cpu_takes(second, 1);
    cycles(offset);
    if (evict)
      u_cluster.evict(second, 1);
    else
      u_cluster.write_back(second, 1);
    wait_b_transfer(1);
    u_cluster.ac_ready_pct = 100;
    wait_quiet(4000, "a write crossing an AC snoop that waits to be presented");
    u_cluster.wack_extra = 0;
  endtask

  task automatic wait_ac_valid(line_t line, int limit = 400);
    int n = 0;
    do begin
      @(negedge clk);
      n++;
    end while (!(ace_acvalid === 1 && ace_acaddr[43:6] == line) && n < limit);
    if (n >= limit)
      fail($sformatf("no AC snoop of line %h within %0d cycles", line, limit));
  endtask

  task automatic wait_snoop_answer(line_t line, int limit = 400);
    int n = 0;
    do begin
      @(negedge clk);
      n++;
    end while (!(cpu_rsp_valid === 1 && cpu_rsp_ready === 1 && cpu_rsp_last === 1 && cpu_rsp_kind == 2'(SNP_RESP)
                 && sb.snoops.exists(cpu_rsp_id) && sb.snoops[cpu_rsp_id].line == line) && n < limit);
    if (n >= limit)
      fail($sformatf("no SNP_RESP of line %h within %0d cycles", line, limit));
  endtask

  // The AC ReadShared of a SNP_SHARED of a unique line waits with ACREADY
  // low, and the cluster evicts or writes the line back in the next cycle,
  // crossing it. ACREADY rises after the B, and WACK comes 60 cycles after
  // the B.
  task automatic crossed_before_wack(line_t line, bit evict);
    u_home.grant_e_pct = 100;
    u_home.grant_m_pct = 0;
    fill_line(line, AR_READ_UNIQUE, !evict);
    u_home.grant_m_pct = 30;
    u_cluster.ac_ready_pct = 0;
    u_cluster.wack_extra = 60;
    @(posedge clk);
    cpu_takes(line, 0);
    wait_ac_valid(line);
    if (evict)
      u_cluster.evict(line, 1);
    else
      u_cluster.write_back(line, 1);
    wait_b_transfer(1);
    u_cluster.ac_ready_pct = 100;
  endtask

  // a SNP_INVALID two cycles after the answer, whose AC snoop must wait for
  // the WACK
  task automatic snoop_between_b_and_wack(int n, bit evict);
    line_t line = cross_line(n);
    crossed_before_wack(line, evict);
    wait_snoop_answer(line);
    cpu_takes(line, 1, 2);
    wait_quiet(4000, "a snoop between the B and WACK of a crossing write");
    u_cluster.wack_extra = 0;
  endtask

  // reads of new lines of the full set from the B on, which may not evict
  // the line before the WACK
  task automatic reads_between_b_and_wack(int bank, int set, int tag_base, bit evict);
    line_t line = line_of(bank, set, tag_base);
    if (sb.occupancy(set_key(line)) != 0)
      fail($sformatf("bank %0d set %0d is not empty: %s (bench)", bank, set, sb.set_text(set_key(line))));
    fill_set(bank, set, 7, tag_base + 1, 0);
    crossed_before_wack(line, evict);
    u_cluster.ack_delay_min = 100;
    for (int t = 0; t < 8; t++) begin
      u_cluster.read(line_of(bank, set, tag_base + 8 + t), AR_READ_SHARED, 8 + t);
      cycles(5);
    end
    wait_quiet(4000, "reads between the B and WACK of a crossing write");
    u_cluster.ack_delay_min = 0;
    u_cluster.wack_extra = 0;
    probe_set(bank, set, tag_base, 16);
  endtask

  task automatic test_crossing();
    int n = 0;
    quiet_knobs();
    u_cluster.keep_dirty_pct = 0;
    // snoop against WriteBack: before its W beats, with its data, snoop first
    for (int offset = -1; offset <= 2; offset++) begin
      cross_writeback(n++, offset, 12, 0, 1);
      cross_writeback(n++, offset, 12, 0, 0);
      cross_writeback(n++, offset + 4, 0, 30, 1);
      cross_writeback(n++, offset + 4, 0, 30, 0);
      if (offset >= 0) begin
        cross_writeback(n++, offset, 0, 30, 1, 1);
        cross_writeback(n++, offset, 0, 30, 0, 1);
      end
    end
    note("crossing: WriteBack done");
    for (int offset = -1; offset <= 3; offset++) begin
      cross_clean_unique(n++, offset, 0);
      cross_clean_unique(n++, offset, 20);
    end
    note("crossing: CleanUnique done");
    for (int offset = 0; offset <= 2; offset++) begin
      cross_read(n++, offset, 0, 0);
      cross_read(n++, offset, 0, 1);
      cross_read(n++, offset, 1, 0);
      cross_read(n++, offset, 1, 1);
    end
    cross_unsent_read(n++);
    note("crossing: reads done");
    cross_behind_snoop(n++, 1);
    cross_behind_snoop(n++, 0);
    n = 160;
    for (int mode = 0; mode < 8; mode++)
      cross_ac_writeback(n++, mode % 2, mode / 2 % 2, mode / 4 ? 16 : 0);
    cross_ac_writeback(n++, 1, 0, 0, 1);
    cross_ac_writeback(n++, 1, 1, 12, 1);
    u_home.rsp_ready_pct = 20;
    cross_ac_writeback(n++, 1, 0, 0);
    cross_ac_writeback(n++, 0, 1, 12);
    u_home.rsp_ready_pct = 100;
    // the CR without data comes ahead of the W beats that stand in for it
    for (int delay = 1; delay <= 7; delay += 3) begin
      int usual = u_cluster.hand_over_delay;
      u_cluster.hand_over_delay = delay;
      cross_ac_writeback(n++, 0, 1, 12);
      cross_ac_writeback(n++, 1, 1, 16);
      cross_ac_writeback(n++, 1, 1, 12, 1);
      u_cluster.hand_over_delay = usual;
    end
    // cancelled WriteBack, WACK after WB_DATA
    u_cluster.wack_extra = 60;
    cross_writeback(n++, 4, 0, 30, 1);
    cross_writeback(n++, 5, 0, 30, 0);
    u_cluster.wack_extra = 0;
    note("crossing: WriteBack behind an AC snoop done");
    for (int b = 0; b < 4; b++)
      cross_ar_aw_same_cycle(b, 100 + b);
    for (int b = 0; b < 4; b++) begin
      back_to_back_fills(b, 140 + b, 0, 600);
      back_to_back_fills(b, 150 + b, 6, 600);
    end
    note("crossing: one-set cases done");
    n = 200;
    for (int offset = 2; offset <= 8; offset++) begin
      cross_direct_clean_unique(n++, offset, 1, 0);
      cross_direct_clean_unique(n++, offset, 12, offset % 2);
    end
    for (int mode = 0; mode < 4; mode++) begin
      cross_write_before_wack(n, mode / 2 ? 8 : 5, mode % 2);
      n += 2;
    end
    // a WriteBack taken ahead of the snoop entry, as it is made, and after
    for (int offset = 0; offset <= 5; offset++)
      for (int mode = 0; mode < 6; mode++)
        cross_taken_writeback(n++, offset, mode < 2 ? 0 : mode < 4 ? 2 : 8, mode % 2);
    for (int mode = 0; mode < 2; mode++)
      snoop_between_b_and_wack(n++, mode);
    for (int mode = 0; mode < 2; mode++)
      reads_between_b_and_wack(mode * 2, 124 + mode, 1500, mode);
    note("crossing: writes and snoops beside RACK and WACK done");
    end_checks(1, 1);
    require("snoop waits for WriteBack beats", 4);
    require("snoop cancels a sent WriteBack", 2);
    require("snoop meets a CleanUnique waiting", 2);
    require("CleanUnique invalidated while waiting");
    require("CleanUnique in I");
    require("snoop meets a read waiting", 6);
    require("AR behind a snoop");
    require("AW crosses an AC snoop", 4);
    require("W beats answer a snoop", 6);
    require("CR before the kept W beats of a snoop", 6);
    require("read into a full set", 4);
  endtask

  // run: sets

  task automatic test_sets();
    quiet_knobs();
    for (int b = 0; b < 4; b++) begin
      int set = 60 + b * 3;
      line_t dropped = line_of(b, set, 700);
      // eight lines, one dropped silently and the rest dirty or shared
      fill_set(b, set, 1, 700, 0);
      u_cluster.drop(dropped);
      fill_set(b, set, 4, 701, 1);
      fill_set(b, set, 3, 705, 0);
      // sixteen more reads walk the victim pointer over every way
      for (int t = 0; t < 16; t++) begin
        u_cluster.read(line_of(b, set, 710 + t), t % 2 ? AR_READ_UNIQUE : AR_READ_SHARED, t % 4);
        if (t % 4 == 3)
          wait_quiet(8000, "victim evictions");
      end
      wait_quiet(8000, "victim evictions");
      probe_set(b, set, 700, 26);
      // back-to-back allocations into a full set
      @(posedge clk);
      u_cluster.read(line_of(b, set, 740), AR_READ_SHARED, 1);
      u_cluster.read(line_of(b, set, 741), AR_READ_SHARED, 2);
      @(posedge clk);
      u_cluster.read(line_of(b, set, 742), AR_READ_UNIQUE, 3);
      wait_quiet(8000, "back-to-back allocations");
      probe_set(b, set, 700, 43);
    end
    // a snoop meets a victim eviction before its CR and while it holds dirty data
    for (int b = 0; b < 4; b++)
      for (int mode = 0; mode < 2; mode++) begin
        int set = 90 + b * 2 + mode;
        longint seen;
        line_t victim;
        fill_set(b, set, 8, 800, 1);
        u_cluster.cr_delay_min = mode ? 0 : 20;
        u_cluster.cr_delay_max = mode ? 0 : 20;
        u_home.delay_min = mode ? 30 : 0;
        u_home.delay_max = mode ? 30 : 0;
        seen = u_monitor.ac_count;
        u_cluster.read(line_of(b, set, 820), AR_READ_SHARED, 0);
        while (u_monitor.ac_count == seen)
          @(posedge clk);
        victim = u_monitor.last_ac_line;
        if (mode)
          cycles(6);
        cpu_takes(victim, 1);
        wait_quiet(8000, "a snoop against a victim eviction");
        u_cluster.cr_delay_min = 0;
        u_cluster.cr_delay_max = 0;
        u_home.delay_min = 0;
        u_home.delay_max = 0;
        probe_set(b, set, 800, 21);
      end
    for (int b = 0; b < 4; b++)
      read_into_held_set(b, 120 + b, 870);
    for (int b = 0; b < 4; b++) begin
      victim_meets_writeback(b, 130 + b, b % 2, b < 2 ? 0 : 16);
      victim_meets_writeback(b, 134 + b, (b + 1) % 2, 12);
    end
    for (int b = 0; b < 4; b++) begin
      int usual = u_cluster.hand_over_delay;
      u_cluster.hand_over_delay = 1 + b * 2;
      victim_meets_writeback(b, 138 + b, 1, b % 2 ? 16 : 12);
      u_cluster.hand_over_delay = usual;
    end
    victims_in_low_entries();
    retry_victim_low_entry();
    for (int k = 0; k < 4; k++)
      victim_write_before_wack(k, 216 + k, k % 2);
    for (int k = 0; k < 18; k++)
      victim_taken_writeback(k % 4, 220 + k, k / 3, k % 3 == 0 ? 0 : k % 3 == 1 ? 2 : 8);
    clean_unique_beside_victims(1, 244, 1400);
    end_checks(1, 1);
    require("victim eviction", 64);
    require("victim write-back", 16);
    require("read into a full set", 64);
    require("snoop waits for a victim's CR", 4);
    require("snoop cancels a victim write-back", 4);
    require("W beats answer a victim eviction", 6);
    require("CR before the kept W beats of a victim", 4);
  endtask

  // victim evictions down to the low general entries
  // A victim takes the highest free general entry and keeps it until its line
  // has left, while the read that made it can finish. Slow CRs on 28 full sets
  // therefore fill the entries from the top down to about entry 4. The sets
  // are dirty and clean unique in pairs, so that victims two entries apart
  // differ in whether their CR carries data.
  task automatic victims_in_low_entries();
    int sets = 28;
    longint seen;
    for (int s = 0; s < sets; s++) begin
      u_home.grant_e_pct = 100;
      for (int t = 0; t < 8; t++)
        u_cluster.read(line_of(s % 4, 150 + s / 4, 1100 + t), AR_READ_UNIQUE, t % 4);
      wait_quiet(8000, "a unique set fill");
      if ((s / 2) % 2 == 0)
        for (int t = 0; t < 8; t++)
          u_cluster.store(line_of(s % 4, 150 + s / 4, 1100 + t));
    end
    u_cluster.cr_delay_min = 150;
    u_cluster.cr_delay_max = 150;
    seen = u_monitor.ac_count;
    for (int s = 0; s < sets; s++)
      u_cluster.read(line_of(s % 4, 150 + s / 4, 1108), AR_READ_SHARED, s % 8);
    wait_quiet(8000, "victims in the low entries");
    u_cluster.cr_delay_min = 0;
    u_cluster.cr_delay_max = 0;
    if (u_monitor.ac_count - seen != sets)
      fail($sformatf("%0d AC snoops for %0d reads into full sets", u_monitor.ac_count - seen, sets));
  endtask

  // A victim entry below entry 4. The port takes an AR only with five general
  // entries free, so a read's victim never gets lower, but a read that
  // retries takes its victim entry with one free. Reads of another set hold
  // entries 0 to 3 while eight reads into one set and a ninth, which must
  // retry, take the entries above them. Slow victims of reads into the full
  // sets of the last step take the entries from 27 down, and entries 0 to 3
  // are freed so that the victims go on down to entry 4. The first of the
  // eight reads then gets its data and is stored into, and the retry evicts
  // that line into the highest free entry while the read's own entry is
  // still in use.
  task automatic retry_victim_low_entry();
    line_t blockers[$];
    line_t waiting[$];
    line_t retried = line_of(1, 170, 1218);
    int full_sets = 20;
    int entry = -1;
    longint seen;
    u_home.grant_e_pct = 100;
    u_home.delay_min = 5000;
    u_home.delay_max = 5000;
    seen = u_home.n_req;
    for (int i = 0; i < 4; i++) begin
      blockers.push_back(line_of(2, 171, 1200 + i));
      u_cluster.read(blockers[i], AR_READ_SHARED, 20 + i);
    end
    for (int n = 0; n < 400 && u_home.n_req < seen + 4; n++)
      @(posedge clk);
    for (int i = 0; i < 8; i++) begin
      waiting.push_back(line_of(1, 170, 1210 + i));
      u_cluster.read(waiting[i], AR_READ_UNIQUE, 24 + i);
    end
    for (int n = 0; n < 400 && u_home.n_req < seen + 12; n++)
      @(posedge clk);
    u_cluster.read(retried, AR_READ_SHARED, 32);
    cycles(40);

    // victims from the top down to the entries above the retrying read
    u_home.delay_min = 0;
    u_home.delay_max = 0;
    u_cluster.cr_delay_min = 800;
    u_cluster.cr_delay_max = 800;
    for (int s = 0; s < full_sets; s++)
      u_cluster.read(line_of(s % 4, 150 + s / 4, 1109), AR_READ_SHARED, 40 + s);
    cycles(300);
    foreach (u_home.pending[i])
      foreach (blockers[k])
        if (u_home.pending[i].line == blockers[k])
          u_home.pending[i].eligible = cycle;
    cycles(200);

    // the first waiting read settles and the retry evicts its line
    u_cluster.cr_delay_min = 0;
    u_cluster.cr_delay_max = 0;
    foreach (u_home.pending[i])
      if (u_home.pending[i].line == waiting[0])
        u_home.pending[i].eligible = cycle;
    for (int n = 0; n < 400 && !(u_cluster.state_of(waiting[0]) inside {L_UC, L_UD}); n++)
      @(posedge clk);
    u_cluster.store(waiting[0]);
    for (int n = 0; n < 2000 && entry < 0; n++) begin
      pins_edge();
      if (cpu_req_valid && cpu_req_ready && cpu_req_op == WRITEBACK && cpu_req_addr == waiting[0])
        entry = cpu_req_id;
    end
    note($sformatf("the retry's victim was written back from entry %0d", entry));
    foreach (u_home.pending[i])
      u_home.pending[i].eligible = cycle;
    wait_quiet(8000, "a retry's victim in a low entry");
    foreach (waiting[i])
      u_cluster.drop(waiting[i]);
    foreach (blockers[i])
      u_cluster.drop(blockers[i]);
  endtask

  // reads into a set whose ways all wait for completions
  task automatic read_into_held_set(int bank, int set, int tag_base);
    u_home.grant_e_pct = 50;
    u_home.delay_min = 150;
    u_home.delay_max = 150;
    for (int t = 0; t < 8; t++)
      u_cluster.read(line_of(bank, set, tag_base + t), t % 2 ? AR_READ_UNIQUE : AR_READ_SHARED, t);
    cycles(40);
    u_home.delay_min = 0;
    u_home.delay_max = 0;
    u_cluster.read(line_of(bank, set, tag_base + 8), AR_READ_SHARED, 8);
    u_cluster.read(line_of(bank, set, tag_base + 9), AR_READ_UNIQUE, 9);
    cycles(30);
    u_cluster.read(line_of(bank, set, tag_base + 10), AR_READ_SHARED, 10);
    cycles(7);
    u_cluster.read(line_of(bank, set, tag_base + 11), AR_READ_SHARED, 11);
    wait_quiet(8000, "reads into a set of waiting reads");
    probe_set(bank, set, tag_base, 12);
  endtask

  // dirty victim written back as its AC snoop arrives
  task automatic victim_meets_writeback(int bank, int set, bit hand_over, int w_delay);
    int hold_pct = u_cluster.hold_cr_pct;
    line_t victim = '1;
    fill_set(bank, set, 8, 850, 1);
    u_cluster.hand_over = hand_over;
    u_cluster.hold_cr_pct = hand_over ? 0 : 100;
    u_cluster.read(line_of(bank, set, 860), AR_READ_SHARED, 0);
    write_back_on_ac(victim, w_delay);
    wait_quiet(8000, "a victim eviction crossing a WriteBack");
    u_cluster.hand_over = 0;
    u_cluster.hold_cr_pct = hold_pct;
    probe_set(bank, set, 850, 11);
  endtask

  // A full set whose only possible victim is the line of tag_base: the
  // other seven ways hold reads whose completions the home agent keeps back
  // until release_completions.
  task automatic set_with_one_victim(int bank, int set, int tag_base, bit dirty);
    longint seen;
    if (sb.occupancy(set_key(line_of(bank, set, tag_base))) != 0)
      fail($sformatf("bank %0d set %0d is not empty: %s (bench)", bank, set, sb.set_text(set_key(line_of(bank, set, 0)))));
    u_home.grant_e_pct = 100;
    fill_line(line_of(bank, set, tag_base), AR_READ_UNIQUE, dirty);
    u_home.delay_min = 1500;
    u_home.delay_max = 1500;
    seen = u_home.n_req;
    for (int t = 1; t < 8; t++)
      u_cluster.read(line_of(bank, set, tag_base + t), AR_READ_SHARED, t);
    for (int n = 0; n < 400 && u_home.n_req < seen + 7; n++)
      @(posedge clk);
    u_home.delay_min = 0;
    u_home.delay_max = 0;
  endtask

  // whether a request of a line is sent within limit cycles
  task automatic wait_request(int op, line_t line, int limit, output bit seen);
    seen = 0;
    for (int n = 0; n < limit && !seen; n++) begin
      @(negedge clk);
      seen = cpu_req_valid === 1 && cpu_req_ready === 1 && cpu_req_op == 2'(op) && cpu_req_addr == line;
    end
  endtask

  function automatic void release_completions();
    foreach (u_home.pending[i])
      u_home.pending[i].eligible = cycle;
  endfunction

  // A read into a set whose only victim is a dirty line, and a WriteBack of
  // that line offset cycles after the AR, while the cluster holds ACREADY
  // low until three cycles after the AW. The AW is taken before the CR
  // response, which hands the line over without data, so the eviction must
  // send WRITEBACK with the W beats.
  task automatic victim_taken_writeback(int bank, int set, int offset, int w_delay);
    line_t victim = line_of(bank, set, 880);
    int usual = u_cluster.hand_over_delay;
    bit sent;
    set_with_one_victim(bank, set, 880, 1);
    u_cluster.ac_ready_pct = 0;
    u_cluster.hand_over_taken = 1;
    u_cluster.hand_over_delay = 1;
    @(posedge clk);
    u_cluster.read(line_of(bank, set, 888), AR_READ_SHARED, 0);
    cycles(offset);
    u_cluster.write_back(victim, 1, w_delay);
    wait_address(1, victim);
    cycles(3);
    u_cluster.ac_ready_pct = 100;
    wait_request(WRITEBACK, victim, 200, sent);
    if (!sent)
      fail($sformatf("no WRITEBACK of victim line %h, whose WriteBack was taken %0d cycles after the read with its W beats %0d cycles after the AW",
                     victim, offset, w_delay));
    release_completions();
    wait_quiet(8000, "a victim eviction crossing a WriteBack taken ahead of it");
    u_cluster.hand_over_taken = 0;
    u_cluster.hand_over_delay = usual;
    probe_set(bank, set, 880, 9);
  endtask

  // The AC snoop of a victim waits behind that of a CPU snoop while the
  // cluster holds ACREADY low, and the cluster writes the victim back or
  // evicts it, crossing an AC snoop that has not been presented. ACREADY
  // rises after the B and WACK comes 40 cycles after it, so the victim's AC
  // snoop must wait for the WACK.
  task automatic victim_write_before_wack(int bank, int set, bit evict);
    line_t victim = line_of(bank, set, 890);
    line_t snooped = line_of((bank + 1) % 4, set, 899);
    u_home.grant_e_pct = 100;
    fill_line(snooped, AR_READ_UNIQUE, 1);
    set_with_one_victim(bank, set, 890, !evict);
    u_cluster.ac_ready_pct = 0;
    u_cluster.wack_extra = 40;
    @(posedge clk);
    cpu_takes(snooped, 1);
    cycles(4);
    u_cluster.read(line_of(bank, set, 898), AR_READ_SHARED, 0);
    cycles(12);
    if (evict)
      u_cluster.evict(victim, 1);
    else
      u_cluster.write_back(victim, 1);
    wait_b_transfer(1);
    u_cluster.ac_ready_pct = 100;
    cycles(60);
    release_completions();
    wait_quiet(8000, "a victim eviction crossed before its AC snoop is presented");
    u_cluster.wack_extra = 0;
    probe_set(bank, set, 890, 9);
  endtask

  // A CleanUnique of a line in U, which the cluster holds SharedClean, is
  // answered at once in a full set of plain lines, and the cluster holds its
  // RACK for 300 cycles. From the R on, a read of a new line of the set comes
  // every 10 cycles. The line may not be a victim before that RACK, so the
  // reads take the other ways or wait.
  task automatic clean_unique_beside_victims(int bank, int set, int tag_base);
    line_t line = line_of(bank, set, tag_base);
    if (sb.occupancy(set_key(line)) != 0)
      fail($sformatf("bank %0d set %0d is not empty: %s (bench)", bank, set, sb.set_text(set_key(line))));
    fill_set(bank, set, 7, tag_base + 1, 0);
    u_home.grant_e_pct = 100;
    u_home.grant_m_pct = 0;
    fill_line(line, AR_READ_UNIQUE, 0);
    u_home.grant_e_pct = 0;
    u_home.grant_m_pct = 30;
    u_cluster.share_silently(line);
    u_cluster.ack_delay_min = 300;
    @(posedge clk);
    u_cluster.read(line, AR_CLEAN_UNIQUE, 9);
    wait_r_transfer(9);

    for (int t = 0; t < 9; t++) begin
      u_cluster.read(line_of(bank, set, tag_base + 8 + t), AR_READ_SHARED, 10 + t);
      cycles(10);
    end
    wait_quiet(8000, "reads beside a CleanUnique answered at once");
    u_cluster.ack_delay_min = 0;
    probe_set(bank, set, tag_base, 17);
  endtask

  // run: order

  task automatic test_order();
    line_t a, b;
    quiet_knobs();
    u_cluster.r_ready_pct = 30;
    u_home.delay_min = 0;
    u_home.delay_max = 25;
    // same-ID reads with R back-pressure, completions out of order
    for (int round = 0; round < 40; round++) begin
      for (int i = 0; i < 8; i++)
        u_cluster.read(line_of(i % 4, round, 900 + i), i % 3 == 0 ? AR_READ_UNIQUE : AR_READ_SHARED, i % 2);
      if (round % 4 == 3)
        u_cluster.r_ready_pct = 5;
      wait_quiet(8000, "same-ID reads");
      u_cluster.r_ready_pct = 30;
      for (int i = 0; i < 8; i++)
        u_cluster.drop(line_of(i % 4, round, 900 + i));
      for (int i = 0; i < 8; i++)
        if (u_cluster.state_of(line_of(i % 4, round, 900 + i)) != L_I)
          u_cluster.evict(line_of(i % 4, round, 900 + i), 7);
      wait_quiet(8000, "the order lines to leave");
    end
    u_cluster.r_ready_pct = 100;
    u_home.delay_max = 0;
    held_reads();
    // two requesters read A and B with one ID each, in opposite orders
    for (int round = 0; round < 8; round++) begin
      a = line_of(round % 4, 200 + round, 950);
      b = line_of((round + 1) % 4, 210 + round, 951);
      order_deadlock(a, b, round);
    end
    reads_beside_snoops();
    snoops_behind_parked();
    write_backs_behind_held_rsp();
    deepest_read();
    deepest_entries();
    held_b_responses();
    writebacks_beside_held_reads(1, 1);
    writebacks_beside_held_reads(6, 2);
    victim_beside_held_reads();
    read_behind_later_invalid(0);
    three_sets_random(6000);
    end_checks(1, 1);
  endtask

  // The home agent holds every completion while 30 reads wait at the ACE
  // port, which then takes no more AR. Dirty lines are written back and
  // snooped with SNP_INVALID, and the cluster holds the CR response of each
  // line that it writes back until that write's B. A write that crosses an
  // AC snoop needs no entry, so every snoop must be answered while the
  // completions are still held.
  task automatic writebacks_beside_held_reads(int snooped, int written);
    line_t lines[$];
    home_txn snoops[$];
    longint seen;
    int hold_pct = u_cluster.hold_cr_pct;
    int open = 0;
    int n = 0;
    u_home.grant_e_pct = 100;
    for (int i = 0; i < snooped; i++) begin
      lines.push_back(line_of(i % 4, 110 + i / 4, 1330));
      u_cluster.read(lines[i], AR_READ_UNIQUE, i);
    end
    wait_quiet(4000, "the lines to be written back and snooped");
    foreach (lines[i])
      u_cluster.store(lines[i]);
    u_home.delay_min = 20000;
    u_home.delay_max = 20000;
    seen = u_home.n_req;
    for (int i = 0; i < 30; i++)
      u_cluster.read(line_of(i % 4, 112 + i / 4, 1331), AR_READ_SHARED, i);
    while (u_home.n_req < seen + sb.tb_entries - 8 && n < 400) begin
      @(posedge clk);
      n++;
    end
    cycles(20);
    u_cluster.hold_cr_pct = 100;
    for (int i = 0; i < written; i++)
      u_cluster.write_back(lines[i], 40 + i);
    cycles(30);
    foreach (lines[i])
      snoops.push_back(u_home.c_request(C_RD_UNIQUE, lines[i], 0, 1));
    n = 0;
    do begin
      @(posedge clk);
      n++;
      open = 0;
      foreach (snoops[i])
        if (!snoops[i].done)
          open++;
    end while (open > 0 && n < 600);
    if (open > 0)
      fail($sformatf("%0d of %0d snoops beside %0d WriteBacks unanswered after %0d cycles while the home agent holds %0d completions",
                     open, snooped, written, n, u_home.n_req - seen));
    u_cluster.hold_cr_pct = hold_pct;
    u_home.delay_min = 0;
    u_home.delay_max = 0;
    release_completions();
    wait_quiet(8000, "the reads held beside the WriteBacks");
    for (int i = 0; i < 30; i++)
      u_cluster.drop(line_of(i % 4, 112 + i / 4, 1331));
  endtask

  // As above with the 24th read going into a full set of dirty lines. The
  // cluster writes the victim back as its AC snoop arrives and holds the CR
  // response until the B, so the eviction's WRITEBACK must leave while the
  // completions are still held.
  task automatic victim_beside_held_reads();
    line_t victim = '1;
    longint seen;
    int hold_pct = u_cluster.hold_cr_pct;
    int n = 0;
    int last = sb.tb_entries - 9;
    int set = 120;
    bit sent;
    while (set < 255 && sb.occupancy(set_key(line_of(3, set, 1335))) > 0)
      set++;
    fill_set(3, set, 8, 1335, 1);
    u_home.delay_min = 20000;
    u_home.delay_max = 20000;
    seen = u_home.n_req;
    for (int i = 0; i < last; i++)
      u_cluster.read(line_of(i % 4, 112 + i / 4, 1331), AR_READ_SHARED, i);
    while (u_home.n_req < seen + last && n < 400) begin
      @(posedge clk);
      n++;
    end
    cycles(20);
    u_cluster.hold_cr_pct = 100;
    u_cluster.read(line_of(3, set, 1343), AR_READ_SHARED, last);
    for (int i = last + 1; i < 30; i++)
      u_cluster.read(line_of(i % 4, 112 + i / 4, 1331), AR_READ_SHARED, i);
    write_back_on_ac(victim, 0);
    wait_request(WRITEBACK, victim, 600, sent);
    if (!sent)
      fail($sformatf("no WRITEBACK of victim line %h, written back as its AC snoop arrived, within 600 cycles while the home agent holds %0d completions",
                     victim, u_home.n_req - seen));
    u_cluster.hold_cr_pct = hold_pct;
    u_home.delay_min = 0;
    u_home.delay_max = 0;
    release_completions();
    wait_quiet(8000, "the reads held beside a victim's WriteBack");
    for (int i = 0; i < 30; i++)
      u_cluster.drop(line_of(i % 4, 112 + i / 4, 1331));
    u_cluster.drop(line_of(3, set, 1343));
    probe_set(3, set, 1335, 9);
  endtask

  // Deadlock of a read with a later SNP_INVALID of its set. A WriteBack of
  // one line of a full set waits in the ACE port for its W beats, and the
  // read of a ninth line of the set waits behind it at the head of the AR
  // channel. A read of a line of another set, a snoop of that line, which
  // waits for its AR in the port, and a SNP_INVALID of a line of the full
  // set follow. The SNP_INVALID came after the read, so the read must not
  // wait for it.
  task automatic read_behind_later_invalid(int bank);
    int set = 0;
    line_t ninth;
    line_t other;
    while (set < 255 && sb.occupancy(set_key(line_of(bank, set, 1340))) > 0)
      set++;
    ninth = line_of(bank, set, 1348);
    other = line_of((bank + 2) % 4, set, 1349);
    fill_set(bank, set, 8, 1340, 1);
    @(posedge clk);
    u_cluster.write_back(line_of(bank, set, 1340), 1, 30);
    cycles(2);
    u_cluster.read(ninth, AR_READ_UNIQUE, 2);
    cycles(6);
    u_cluster.read(other, AR_READ_CLEAN, 3);
    wait_address(0, other);
    cpu_takes(other, 0);
    cycles(1);
    cpu_takes(line_of(bank, set, 1341), 1);
    wait_quiet(4000, "a read and a later SNP_INVALID of its set");
    u_cluster.drop(ninth);
    u_cluster.drop(other);
  endtask

  // Random reads, upgrades, silent drops and CPU snoops on three sets of
  // one bank, with victim evictions. The cluster makes no WriteBack or
  // Evict, since a write of a line or set that a snoop or read passes meets
  // the open bench errors of misses 8 and 9.
  task automatic three_sets_random(int run_cycles);
    int weights[4] = '{u_cluster.w_store, u_cluster.w_writeback, u_cluster.w_evict, u_cluster.keep_dirty_pct};
    quiet_knobs();
    make_pool(1, 3, 12, 5, 1360);
    u_cluster.w_store = 0;
    u_cluster.w_writeback = 0;
    u_cluster.w_evict = 0;
    u_cluster.keep_dirty_pct = 0;
    u_cluster.rate_pct = 60;
    u_cluster.max_out = 12;
    u_cluster.ids = 8;
    u_cluster.random_on = 1;
    u_home.c_enable = 1;
    u_home.c_rate_pct = 30;
    u_home.probe_pct = 30;
    u_home.grant_e_pct = 60;
    u_home.grant_m_pct = 0;
    cycles(run_cycles);
    u_cluster.random_on = 0;
    u_home.c_enable = 0;
    wait_quiet(20000, "the traffic on three sets");
    quiet_knobs();
    {u_cluster.w_store, u_cluster.w_writeback, u_cluster.w_evict, u_cluster.keep_dirty_pct} =
      {weights[0], weights[1], weights[2], weights[3]};
  endtask

  // Evicts pile up behind a held B channel and drain one B at a time. Each
  // pass of 23 Evicts moves the B order by an odd count, and the hold is an
  // even or odd number of cycles, so that the positions of the B order reach
  // the head in both cycle parities with younger Evicts whose B may also
  // leave.
  task automatic held_b_responses();
    for (int pass = 0; pass < 8; pass++) begin
      int count = 23;
      u_home.grant_e_pct = 0;
      for (int i = 0; i < count; i++)
        u_cluster.read(line_of(i % 4, 170 + pass, 1200 + i / 4), AR_READ_SHARED, i % 8);
      wait_quiet(8000, "the lines to evict behind a held B");
      u_cluster.b_ready_pct = 0;
      for (int i = 0; i < count; i++)
        u_cluster.evict(line_of(i % 4, 170 + pass, 1200 + i / 4), i % 8);
      cycles(200 + (pass / 2) % 2);
      u_cluster.b_ready_pct = 100;
      wait_quiet(8000, "Evicts behind a held B");
    end
  endtask

  // reads of every ID while all the snoop entries wait for slow CRs; a snoop
  // entry is never the last read of an ID
  task automatic reads_beside_snoops();
    u_home.grant_e_pct = 100;
    for (int round = 0; round < 4; round++) begin
      for (int i = 0; i < 4; i++)
        u_cluster.read(line_of(i, 180 + round, 970), AR_READ_UNIQUE, i);
      wait_quiet(4000, "the lines to be snooped");
      u_cluster.cr_delay_min = 60;
      u_cluster.cr_delay_max = 60;
      for (int i = 0; i < 4; i++)
        cpu_takes(line_of(i, 180 + round, 970), 1);
      cycles(12);
      for (int i = 0; i < 16; i++)
        u_cluster.read(line_of(i % 4, 190 + round, 971 + i / 4), AR_READ_SHARED, round * 16 + i);
      wait_quiet(4000, "reads beside snoops");
      u_cluster.cr_delay_min = 0;
      u_cluster.cr_delay_max = 0;
      for (int i = 0; i < 16; i++)
        u_cluster.drop(line_of(i % 4, 190 + round, 971 + i / 4));
    end
  endtask

  // four AC snoops hold every snoop entry and two more park. When the first
  // entry frees, the first of the two takes it and leaves its queue slot,
  // and the second parks again. A snoop that arrives in the freed slot is
  // held back behind the parked one, which must still go first when
  // entries free.
  task automatic snoops_behind_parked();
    line_t held[$];
    line_t first = line_of(0, 120, 975);
    line_t second = line_of(1, 120, 975);
    line_t late = line_of(2, 121, 976);
    home_txn late_read;
    u_home.grant_e_pct = 100;
    for (int i = 0; i < 4; i++) begin
      held.push_back(line_of(i, 122, 977));
      u_cluster.read(held[i], AR_READ_UNIQUE, i);
    end
    u_cluster.read(first, AR_READ_UNIQUE, 4);
    u_cluster.read(second, AR_READ_UNIQUE, 5);
    wait_quiet(4000, "the lines to be snooped");

    u_cluster.cr_delay_min = 60;
    u_cluster.cr_delay_max = 60;
    cpu_takes(held[0], 1);
    cycles(30);
    u_cluster.cr_delay_min = 300;
    u_cluster.cr_delay_max = 300;
    for (int i = 1; i < 4; i++)
      cpu_takes(held[i], 1);
    cycles(8);
    cpu_takes(first, 1);
    cpu_takes(second, 1);
    cycles(100);
    late_read = u_home.c_request(C_RD_SHARED, late, 0, 1);

    // the late snoop came long after the second one parked, so it stays
    // held back until that one has its snoop entry
    cycles(60);
    if (!late_read.started || late_read.done)
      fail($sformatf("the snoop of line %h, accepted behind a snoop that waits for a snoop entry, was %s",
                     late, late_read.started ? "answered first" : "never sent"));
    wait_quiet(4000, "the snoops behind a parked snoop");
    u_cluster.cr_delay_min = 0;
    u_cluster.cr_delay_max = 0;
  endtask

  // WriteBacks whose WACK comes while their WB_DATA waits for cpu_rsp. An
  // entry is free only when both are done, so the read that follows must
  // not reuse the entry number of any of them.
  task automatic write_backs_behind_held_rsp();
    line_t lines[$];
    line_t behind = line_of(0, 70, 991);
    u_home.grant_e_pct = 100;
    for (int i = 0; i < 6; i++) begin
      lines.push_back(line_of(i % 4, 60 + i, 990));
      u_cluster.read(lines[i], AR_READ_UNIQUE, i);
    end
    wait_quiet(4000, "the lines to be written back");
    foreach (lines[i])
      u_cluster.store(lines[i]);
    u_cluster.wack_extra = 40;
    u_home.rsp_ready_pct = 0;
    foreach (lines[i])
      u_cluster.write_back(lines[i], i);
    cycles(150);
    u_cluster.read(behind, AR_READ_SHARED, 7);
    cycles(150);
    u_home.rsp_ready_pct = 100;
    wait_quiet(4000, "the WriteBacks behind a held cpu_rsp");
    u_cluster.wack_extra = 0;
    u_cluster.drop(behind);
  endtask

  // WriteBacks hold every general entry but five while the home agent holds
  // their COMP, and then an AR and an AW come in one cycle. The port may take
  // both, so the pair gets the last entries that requests can reach, and the
  // WriteBack's data must still be its own. Four victims with slow CRs come
  // first, so that the entry the WriteBack gets has last held a victim and
  // its data slot, which an earlier WriteBack's data fills by then.
  task automatic deepest_entries();
    line_t dirty[$];
    line_t fresh = line_of(2, 75, 993);
    int fill = sb.tb_entries - 9;
    longint seen;
    string taken = "";
    fill_set(2, 88, 8, 1020, 0);
    u_cluster.cr_delay_min = 100;
    u_cluster.cr_delay_max = 100;
    for (int i = 0; i < 4; i++)
      u_cluster.read(line_of(2, 88, 1028 + i), AR_READ_SHARED, 12 + i);
    wait_quiet(4000, "four victims at once");
    u_cluster.cr_delay_min = 0;
    u_cluster.cr_delay_max = 0;
    for (int i = 0; i < 12; i++)
      u_cluster.drop(line_of(2, 88, 1020 + i));
    u_home.grant_e_pct = 100;
    for (int i = 0; i <= fill; i++) begin
      dirty.push_back(line_of(i % 4, 76 + i / 4, 992));
      u_cluster.read(dirty[i], AR_READ_UNIQUE, i % 8);
    end
    wait_quiet(4000, "the lines to be written back");
    foreach (dirty[i])
      u_cluster.store(dirty[i]);
    u_home.delay_min = 600;
    u_home.delay_max = 600;
    seen = u_home.n_req;
    for (int i = 0; i < fill; i++)
      u_cluster.write_back(dirty[i], i % 8);
    for (int n = 0; n < 400 && u_home.n_req < seen + fill; n++)
      @(posedge clk);
    cycles(8);
    u_cluster.read(fresh, AR_READ_SHARED, 9);
    u_cluster.write_back(dirty[fill], 10);
    cycles(100);
    foreach (u_home.active_req[id])
      if (id >= fill)
        taken = {taken, $sformatf(" %0d", id)};
    note($sformatf("the AR and AW behind %0d WriteBacks took entries%s", fill, taken));
    u_home.delay_min = 0;
    u_home.delay_max = 0;
    foreach (u_home.pending[i])
      u_home.pending[i].eligible = cycle;
    wait_quiet(8000, "the WriteBacks in the deepest entries");
    u_cluster.drop(fresh);
  endtask

  // A read in the last entry that requests reach. WriteBacks and then seven
  // reads into one set of bank 1 hold entries 0 to 22. The AR of the next
  // AR and AW pair is to a line that the cluster dropped silently and the
  // CPU now snoops, so it waits behind that snoop while the AW takes entry
  // 23, and then gets entry 24. Its COMP_ACK waits at cpu_rsp while the
  // seven reads still wait for data, and a read into the full set must
  // retry: the way of entry 24's line stays pinned until the COMP_ACK has
  // left.
  task automatic deepest_read();
    line_t dirty[$];
    line_t crowd[$];
    line_t last = line_of(1, 84, 995);
    line_t extra = line_of(1, 84, 996);
    int spread = 7;
    int writes = sb.tb_entries - 9 - spread;
    int entry = -1;
    longint seen;
    int n = 0;
    bit sent = 0;
    u_home.grant_e_pct = 100;
    for (int i = 0; i <= writes; i++) begin
      dirty.push_back(line_of(i % 4, 100 + i / 4, 994));
      u_cluster.read(dirty[i], AR_READ_UNIQUE, i % 8);
    end
    u_cluster.read(last, AR_READ_UNIQUE, 8);
    wait_quiet(4000, "the lines to be written back");
    foreach (dirty[i])
      u_cluster.store(dirty[i]);
    u_cluster.drop(last);
    u_home.delay_min = 5000;
    u_home.delay_max = 5000;
    seen = u_home.n_req;
    for (int i = 0; i < writes; i++)
      u_cluster.write_back(dirty[i], i % 8);
    for (int m = 0; m < 400 && u_home.n_req < seen + writes; m++)
      @(posedge clk);
    for (int i = 0; i < spread; i++) begin
      crowd.push_back(line_of(1, 84, 997 + i));
      u_cluster.read(crowd[i], AR_READ_SHARED, 11 + i % 4);
    end
    for (int m = 0; m < 400 && u_home.n_req < seen + writes + spread; m++)
      @(posedge clk);
    cycles(8);
    u_cluster.cr_delay_min = 60;
    u_cluster.cr_delay_max = 60;
    cpu_takes(last, 1);
    while (!(ace_acvalid === 1 && ace_acaddr[43:6] == last) && n < 200) begin
      pins_edge();
      n++;
    end
    if (n >= 200)
      fail($sformatf("no AC snoop of line %h within %0d cycles of the CPU's snoop", last, n));
    cycles(4);
    u_cluster.read(last, AR_READ_SHARED, 15);
    u_cluster.write_back(dirty[writes], 10);
    cycles(150);
    u_cluster.cr_delay_min = 0;
    u_cluster.cr_delay_max = 0;
    foreach (u_home.active_req[id])
      if (u_home.active_req[id].line == last)
        entry = id;
    note($sformatf("the AR behind %0d WriteBacks, %0d reads, an AW and a snoop took entry %0d", writes, spread,
                   entry));

    // five WriteBacks finish, so that the port takes an AR again
    foreach (u_home.pending[i])
      if (u_home.pending[i].id < 5)
        u_home.pending[i].eligible = cycle;
    cycles(200);

    // the read's COMP_ACK waits at cpu_rsp
    u_home.rsp_ready_pct = 0;
    foreach (u_home.pending[i])
      if (u_home.pending[i].line == last)
        u_home.pending[i].eligible = cycle;
    n = 0;
    while (!sent && n < 400) begin
      pins_edge();
      n++;
      sent = cpu_rsp_valid && cpu_rsp_kind == COMP_ACK && cpu_rsp_id == 8'(entry);
    end
    if (!sent)
      fail($sformatf("no COMP_ACK for entry %0d at cpu_rsp within %0d cycles of its data", entry, n));
    cycles(20);
    u_cluster.read(extra, AR_READ_SHARED, 7);
    cycles(150);

    u_home.rsp_ready_pct = 100;
    u_home.delay_min = 0;
    u_home.delay_max = 0;
    foreach (u_home.pending[i])
      u_home.pending[i].eligible = cycle;
    wait_quiet(8000, "the read in the deepest entry");
    u_cluster.drop(last);
    u_cluster.drop(extra);
    foreach (crowd[i])
      u_cluster.drop(crowd[i]);
  endtask

  // the home agent holds every completion while the cluster fills the
  // transient buffer with reads; snoops that need the cluster must still be
  // answered, since neither wait may depend on a completion
  task automatic held_reads();
    line_t unique_lines[$];
    int n = 0;
    u_home.grant_e_pct = 100;
    for (int i = 0; i < 8; i++) begin
      unique_lines.push_back(line_of(i % 4, 230 + i, 960));
      u_cluster.read(unique_lines[i], AR_READ_UNIQUE, i);
    end
    wait_quiet(4000, "the lines to be snooped later");
    u_home.delay_min = 600;
    u_home.delay_max = 600;
    for (int i = 0; i < 2 * sb.tb_entries; i++)
      u_cluster.read(line_of(i % 4, 240 + i / 4, 961), AR_READ_SHARED, 8 + i % 8);
    cycles(100);
    foreach (unique_lines[i])
      cpu_takes(unique_lines[i], i % 2);
    while (u_home.outstanding_snoops() > 0 && n < 400) begin
      @(posedge clk);
      n++;
    end
    if (u_home.outstanding_snoops() > 0)
      fail($sformatf("%0d snoops unanswered after %0d cycles while the home agent holds its completions",
                     u_home.outstanding_snoops(), n));
    u_home.delay_min = 0;
    u_home.delay_max = 0;
    foreach (u_home.pending[i])
      u_home.pending[i].eligible = cycle;
    wait_quiet(8000, "the held reads");
    for (int i = 0; i < 2 * sb.tb_entries; i++)
      u_cluster.drop(line_of(i % 4, 240 + i / 4, 961));
  endtask

  task automatic order_deadlock(line_t a, line_t b, int round);
    u_home.order_pair(a, b, 30 + round * 3);
    u_cluster.read(a, AR_READ_SHARED, 9);
    u_cluster.read(b, round % 2 ? AR_READ_UNIQUE : AR_READ_SHARED, 9);
    wait_quiet(4000, "the same-ID pair");
    u_cluster.drop(a);
    u_cluster.drop(b);
    if (u_cluster.state_of(b) != L_I)
      u_cluster.evict(b, 9);
    wait_quiet(4000, "the pair to leave");
  endtask

  // run: backpressure and random

  task automatic random_traffic(int run_cycles, int level, bit crowded);
    quiet_knobs();
    randomize_knobs(level);
    if (crowded)
      make_pool(4, 2, 11, 30, 40);
    else
      make_pool(4, 24, 5, 7, 20);
    u_cluster.rate_pct = between(30, 90);
    u_cluster.max_out = between(4, 32);
    u_cluster.ids = between(1, 16);
    u_cluster.w_delay_max = level > 0 ? u_cluster.w_delay_max : 0;
    u_cluster.random_on = 1;
    u_home.c_enable = 1;
    u_home.c_rate_pct = between(5, 30);
    u_home.probe_pct = between(0, 20);
    u_home.grant_e_pct = between(20, 80);
    u_home.grant_m_pct = between(0, 50);
    note($sformatf("cluster rate %0d max %0d ids %0d; home CPU rate %0d probes %0d delay up to %0d",
                   u_cluster.rate_pct, u_cluster.max_out, u_cluster.ids, u_home.c_rate_pct, u_home.probe_pct,
                   u_home.delay_max));
    for (int n = 0; n < run_cycles; n += 2000) begin
      cycles(2000);
      if (level > 1)
        randomize_knobs(level);
    end
    end_checks(1, 1);
  endtask

  task automatic test_backpressure();
    random_traffic(20000, 2, 0);
    foreach (u_monitor.transfers[i])
      if (u_monitor.transfers[i] == 0 && i != CH_AC && i != CH_CR && i != CH_CD)
        fail($sformatf("channel %s saw no transfer", u_monitor.names[i]));
  endtask

  // run: resets

  task automatic test_resets();
    bit [31:0] value;
    longint released;
    quiet_knobs();
    make_pool(4, 16, 4, 3, 30);
    // pwr_acc_rst_n alone in traffic is ignored and counted
    randomize_knobs(1);
    u_cluster.rate_pct = 60;
    u_cluster.random_on = 1;
    u_home.c_enable = 1;
    u_home.c_rate_pct = 15;
    cycles(3000);
    pins_edge();
    pwr_acc_rst_n = 0;
    cycles(10);
    pins_edge();
    pwr_acc_rst_n = 1;
    cycles(2000);
    if (!u_monitor.ignored_reset)
      fail("pwr_acc_rst_n was never asserted while pwr_acc_idle was 0 (bench)");
    reg_expect(REG_STATUS, 1 << ST_IGNORED_RESET, 1 << ST_IGNORED_RESET, " (IGNORED_RESET after a refused reset)");
    reg_write(REG_STATUS, 0);
    reg_expect(REG_STATUS, 0, 1 << ST_IGNORED_RESET, " (IGNORED_RESET after clearing)");
    u_monitor.ignored_reset = 0;

    // cfg_rst_n alone in traffic, then an access in its first cycle
    reg_write(REG_CONTROL, 0);
    @(posedge cfg_clk);
    #1ns;
    cfg_rst_n = 0;
    u_cfg.cfg_we = 0;
    u_cfg.cfg_addr = REG_CONTROL;
    repeat (6) @(posedge cfg_clk);
    #1ns;
    cfg_rst_n = 1;
    u_cfg.cfg_req = 1;
    begin
      int n = 0;
      while (cfg_ack !== 1 && n < 32) begin
        @(negedge cfg_clk);
        n++;
      end
      if (cfg_ack !== 1)
        fail("register read presented in the first cycle after cfg_rst_n was not acknowledged");
      else if (u_cfg.ack_delay(n) > u_cfg.limit)
        fail($sformatf("register read after cfg_rst_n: cfg_ack %0d cfg_clk cycles after cfg_req was sampled",
                       u_cfg.ack_delay(n)));
      if (cfg_rdata !== 32'h0)
        fail($sformatf("CONTROL reads %h after cfg_rst_n, expected the value written before it (0)", cfg_rdata));
      @(posedge cfg_clk);
      #1ns;
      u_cfg.cfg_req = 0;
      n = 0;
      while (cfg_ack !== 0 && n < 32) begin
        @(negedge cfg_clk);
        n++;
      end
    end
    reg_write(REG_CONTROL, 1);
    cycles(2000);

    // rst_n only with no transaction, a register write pending across its
    // release, and a snoop and a completion in the first cycle after it
    u_cluster.random_on = 0;
    u_home.c_enable = 0;
    wait_quiet(20000, "traffic before rst_n");
    u_cluster.flush();
    wait_quiet(20000, "the flush before rst_n");
    u_cluster.forget();
    u_home.forget_agent();
    pins_edge();
    rst_n = 0;
    fork
      begin
        bit [31:0] unused;
        cycles(4);
        u_cfg.access(1, REG_CONTROL, 0, unused, 400);
      end
      begin
        cycles(40);
        quiet_knobs();
        u_home.snp_valid_pct = 100;
        void'(u_home.c_request(C_RD_SHARED, line_of(1, 2, 3), 0, 1));
        u_home.inject_dat(COMP, 5);
        u_monitor.check_first_cycle_snoop = 1;
        pins_edge();
        rst_n = 1;
        released = cycle;
      end
    join
    wait_quiet(2000, "the first snoop after rst_n");
    u_monitor.check_first_cycle_snoop = 0;
    // the tag counters restart at rst_n, and take at most four counts a cycle
    begin
      bit [31:0] accesses, waiting;
      longint since;
      reg_read(REG_TAG_ACCESSES, accesses);
      reg_read(REG_TAG_WAITING, waiting);
      since = cycle - released;
      if (accesses > 4 * since || waiting > 4 * since)
        fail($sformatf("TAG_ACCESSES %0d and TAG_WAITING %0d, %0d cycles after rst_n", accesses, waiting, since));
      note($sformatf("TAG_ACCESSES %0d and TAG_WAITING %0d, %0d cycles after rst_n", accesses, waiting, since));
    end
    sb.protocol_errors++;
    reg_expect(REG_CONTROL, 0, 32'h3, " (write pending across the rst_n release)");
    reg_expect(REG_PROTOCOL_ERRORS, 1, 32'hffff, " (completion in the first cycle after rst_n)");
    reg_write(REG_PROTOCOL_ERRORS, 0);
    sb.protocol_errors = 0;
    reg_write(REG_CONTROL, 1);
    wait_until_ready();
    u_cluster.random_on = 1;
    u_home.c_enable = 1;
    cycles(3000);
    stray_completions_after_reset();
    bist_after_reset(0);
    bist_after_reset(1);
    register_read_across_reset();
    answers_held_across_reset(3, 0);
    answers_held_across_reset(4, 0);
    end_checks();
  endtask

  // rst_n may be asserted only with no transaction open
  task automatic quiet_before_reset();
    u_cluster.random_on = 0;
    u_home.c_enable = 0;
    wait_quiet(20000, "traffic before rst_n");
    u_cluster.flush();
    wait_quiet(20000, "the flush before rst_n");
    u_cluster.forget();
    u_home.forget_agent();
  endtask

  task automatic pulse_rst_n(int low_cycles);
    pins_edge();
    rst_n = 0;
    cycles(low_cycles - 1);
    pins_edge();
    rst_n = 1;
  endtask

  // A completion of two beats for an entry that waits for none is one
  // protocol error, in the first cycle after rst_n, during the tag clear
  // and in normal operation alike.
  task automatic stray_completions_after_reset();
    bit [31:0] counted;
    quiet_before_reset();
    pins_edge();
    rst_n = 0;
    cycles(4);
    u_home.inject_dat(DATA_E, 9);
    pins_edge();
    rst_n = 1;
    cycles(40);
    reg_expect(REG_PROTOCOL_ERRORS, 1, 32'hffff, " (a completion of two beats in the first cycle after rst_n)");
    if (pwr_acc_idle !== 1)
      fail("pwr_acc_idle is 0 before the tag clear after rst_n has ended (bench)");
    reg_read(REG_PROTOCOL_ERRORS, counted);
    u_home.inject_dat(DATA_S, 10);
    cycles(20);
    reg_expect(REG_PROTOCOL_ERRORS, counted + 1, 32'hffff, " (a completion of two beats during the tag clear)");
    wait_until_ready();
    reg_read(REG_PROTOCOL_ERRORS, counted);
    u_home.inject_dat(DATA_E, 11);
    cycles(20);
    reg_expect(REG_PROTOCOL_ERRORS, counted + 1, 32'hffff, " (a completion of two beats in normal operation)");
    reg_write(REG_PROTOCOL_ERRORS, 0);
    sb.protocol_errors = 0;
  endtask

  // BIST_START 20 cycles after rst_n, while the tags clear, or just before
  // that clear ends. The tags are cleared again after the BIST, so
  // pwr_acc_idle stays 1 until READY, and an AR that the cluster offers all
  // along waits for it.
  task automatic bist_after_reset(bit at_clear_end);
    line_t line = line_of(2, 91, 32 + at_clear_end);
    longint released;
    longint request_at = -1;
    longint accepted = -1;
    longint seen;
    bit watched = 0;
    bit [31:0] value;
    int n = 0;
    quiet_before_reset();
    pulse_rst_n(4);
    released = cycle;
    seen = u_monitor.transfers[CH_AR];
    u_cluster.read(line, AR_READ_SHARED, 3);
    fork
      begin
        while (accepted < 0 && cycle - released < 20000) begin
          @(posedge clk);
          if (u_monitor.transfers[CH_AR] != seen)
            accepted = cycle;
        end
        watched = 1;
      end
      begin
        while (cfg_req !== 1)
          @(posedge clk);
        request_at = cycle - released;
      end
    join_none
    // cfg_req rises 16 to 23 cycles after this wait
    while (cycle - released < (at_clear_end ? 224 : 0))
      @(posedge cfg_clk);
    u_monitor.side_held = 1;
    reg_write(REG_CONTROL, 32'h5);
    note($sformatf("BIST_START requested %0d cycles after rst_n", request_at));
    do begin
      reg_read(REG_STATUS, value);
      n++;
    end while (!value[ST_BIST_DONE] && n < 400);
    if (!value[ST_BIST_DONE])
      fail($sformatf("BIST_START %0d cycles after rst_n was not taken (STATUS %h, bench)", request_at, value));
    else if (!value[ST_BIST_PASS])
      fail($sformatf("BIST_PASS is 0 after a BIST started %0d cycles after rst_n (STATUS %h)", request_at, value));
    wait_until_ready();
    u_monitor.side_held = 0;
    wait_quiet(4000, "the read offered during a BIST after rst_n");
    while (!watched)
      @(posedge clk);
    if (accepted < 0)
      fail("the ACE port takes no AR after a BIST that followed rst_n");
    else if (accepted < u_monitor.last_idle_fall - 2)
      fail($sformatf("AR accepted %0d cycles before pwr_acc_idle fell after the tag clear that follows the BIST",
                     u_monitor.last_idle_fall - accepted));
    u_cluster.drop(line);
    u_cluster.random_on = 1;
    u_home.c_enable = 1;
    cycles(1000);
  endtask

  // rst_n held low for two cycles during a register read of ID, 12 to 27
  // cycles after cfg_req rose, which covers two cfg_clk periods around the
  // acknowledge. The read returns the ID, and cfg_rdata holds it while
  // cfg_ack is high.
  task automatic register_read_across_reset();
    bit [31:0] value;
    quiet_before_reset();
    for (int offset = 12; offset < 28; offset++) begin
      int seen = errors;
      fork
        u_cfg.access(0, REG_ID, '0, value, 400);
        begin
          while (cfg_req !== 1)
            @(posedge clk);
          cycles(offset - 1);
          pulse_rst_n(2);
        end
      join
      if (value !== ID_VALUE)
        fail($sformatf("register read of ID with rst_n low %0d cycles after cfg_req rose returns %h", offset, value));
      wait_until_ready();
      if (errors != seen)
        note($sformatf("the errors above came with rst_n low %0d cycles after cfg_req rose", offset));
    end
    u_cluster.random_on = 1;
    u_home.c_enable = 1;
    cycles(1000);
  endtask

  // Snoop answers wait in the CPU port with cpu_rsp_ready low while the
  // accelerator side stops and pwr_acc_rst_n is asserted for three cycles,
  // or across a power cycle. The partition must not lose the credits of
  // those answers: eight later snoops, sent while cpu_rsp_ready is low
  // again, must all be answered. Lines that the cluster dropped silently
  // keep the partition busy with its flush eviction while the snoops come.
  task automatic answers_held_across_reset(int held, bit power_cycle);
    home_txn early[$];
    home_txn later[$];
    longint snoops_before;
    int tag = 1300 + held + 4 * power_cycle;
    int lines;
    int n = 0;
    int unanswered = 0;
    u_cluster.random_on = 0;
    u_home.c_enable = 0;
    wait_quiet(20000, "traffic before the stop");
    u_cluster.flush();
    wait_quiet(20000, "the flush before the stop");
    u_home.grant_e_pct = 50;
    for (int i = 0; i < 8; i++)
      u_cluster.read(line_of(i % 4, 60 + i, tag), AR_READ_SHARED, i);
    wait_quiet(4000, "the lines to drop");
    for (int i = 0; i < 8; i++)
      u_cluster.drop(line_of(i % 4, 60 + i, tag));

    u_home.rsp_ready_pct = 0;
    snoops_before = u_monitor.transfers[CH_SNP];
    lines = sb.valid_lines();
    pins_edge();
    pwr_acc_stop = 1;
    for (int i = 0; i < held; i++)
      early.push_back(u_home.c_request(C_RD_SHARED, line_of(i % 4, 70 + i, tag), 3 * i, 1));
    // the flush eviction, and then pwr_acc_idle if it does not wait for the answers
    while (sb.valid_lines() > 0 && n < 20000 + lines * 40) begin
      @(posedge clk);
      n++;
    end
    n = 0;
    while (pwr_acc_idle !== 1 && n < 200) begin
      @(posedge clk);
      n++;
    end
    note($sformatf("pwr_acc_idle %0d after the flush eviction of %0d lines, with %0d snoop answers waiting at cpu_rsp",
                   pwr_acc_idle, lines, u_monitor.transfers[CH_SNP] - snoops_before));
    // isolation only once the side is idle
    if (power_cycle && pwr_acc_idle !== 1) begin
      u_home.rsp_ready_pct = 100;
      wait_idle_pin(1, 2000, "after the held answers left");
    end
    if (power_cycle) begin
      pins_edge();
      pwr_iso_en = 1;
      cycles(3);
    end
    pins_edge();
    pwr_acc_rst_n = 0;
    if (power_cycle) begin
      cycles(8);
      pins_edge();
      pwr_iso_en = 0;
      cycles(4);
    end else
      cycles(2);
    pins_edge();
    pwr_acc_rst_n = 1;
    u_home.rsp_ready_pct = 100;
    cycles(2);
    pins_edge();
    pwr_acc_stop = 0;
    wait_idle_pin(0, 2000, "after pwr_acc_stop fell behind held snoop answers");
    wait_until_ready();

    u_home.rsp_ready_pct = 0;
    for (int i = 0; i < 8; i++)
      later.push_back(u_home.c_request(C_RD_SHARED, line_of(i % 4, 80 + i, tag), 0, 1));
    cycles(100);
    u_home.rsp_ready_pct = 100;
    cycles(2000);
    foreach (early[i])
      if (!early[i].done)
        unanswered++;
    if (unanswered > 0)
      fail($sformatf("%0d of the %0d snoops whose answers waited at cpu_rsp have no SNP_RESP", unanswered, held));
    unanswered = 0;
    foreach (later[i])
      if (!later[i].done)
        unanswered++;
    if (unanswered > 0)
      fail($sformatf("%0d of the 8 snoops after the partition reset have no SNP_RESP 2000 cycles later", unanswered));
    wait_quiet(4000, "the snoops after held answers");
    reg_write(REG_STATUS, 0);
    u_monitor.ignored_reset = 0;
    u_cluster.random_on = 1;
    u_home.c_enable = 1;
    cycles(1000);
  endtask

  // run: power

  // +ram_fault names an SRAM model whose read bit 0 is stuck at 0 in every
  // instance for the first +ram_fault_cycles cycles. The accelerator side is
  // stopped while still empty, and the BIST inside that window must end with
  // BIST_PASS 0 and those SRAMs in BIST_FAIL. The side is then reset and
  // powered up as after a power-down, and the BIST later in the run, after
  // the window, must pass.
  task automatic faulty_bist();
    string model;
    int fault_cycles;
    bit [31:0] want;
    bit [31:0] value;
    int n = 0;
    if (!$value$plusargs("ram_fault=%s", model) || !$value$plusargs("ram_fault_cycles=%d", fault_cycles)) begin
      fail("the power run needs +ram_fault and +ram_fault_cycles");
      return;
    end
    case (model)
      "fakeram_256x128": want = 32'h0ff;
      "fakeram7_64x256": want = 32'h300;
      default: begin
        fail($sformatf("+ram_fault names no SRAM model of the agent (%s)", model));
        return;
      end
    endcase
    pins_edge();
    pwr_acc_stop = 1;
    wait_idle_pin(1, 2000, "after pwr_acc_stop with no line held");
    reg_write(REG_CONTROL, 32'h5);
    do begin
      reg_read(REG_STATUS, value);
      n++;
    end while (!value[ST_BIST_DONE] && n < 100);
    if (!value[ST_BIST_DONE])
      fail("BIST_DONE not set after a BIST start with a faulty SRAM");
    else if (value[ST_BIST_PASS])
      fail($sformatf("BIST_PASS is 1 with read bit 0 of %s stuck at 0 (STATUS %h)", model, value));
    reg_expect(REG_BIST_FAIL, want, '1, $sformatf(" (BIST_FAIL with read bit 0 of %s stuck at 0)", model));
    if (cycle >= fault_cycles)
      fail($sformatf("the BIST with a faulty SRAM ended at cycle %0d, after the fault window of %0d cycles",
                     cycle, fault_cycles));
    note($sformatf("BIST with %s faulty finished after about %0d register reads", model, n));
    while (cycle <= fault_cycles)
      @(posedge clk);

    // power-up
    pins_edge();
    pwr_iso_en = 1;
    cycles(3);
    pins_edge();
    pwr_acc_rst_n = 0;
    cycles(8);
    pins_edge();
    pwr_iso_en = 0;
    cycles(4);
    pins_edge();
    pwr_acc_rst_n = 1;
    cycles(2);
    pins_edge();
    pwr_acc_stop = 0;
    wait_idle_pin(0, 2000, "after the power-up that follows the BIST with a faulty SRAM");
    wait_until_ready();
  endtask

  task automatic test_power();
    bit [31:0] value;
    faulty_bist();
    quiet_knobs();
    make_pool(4, 16, 4, 9, 40);
    randomize_knobs(1);
    u_cluster.rate_pct = 50;
    u_cluster.random_on = 1;
    u_home.c_enable = 1;
    u_home.c_rate_pct = 25;
    u_home.probe_pct = 50;
    cycles(4000);

    // BIST start while busy is refused
    reg_write(REG_CONTROL, 32'h5);
    cycles(200);
    reg_expect(REG_STATUS, 0, (1 << ST_BIST_BUSY) | (1 << ST_BIST_DONE), " (BIST start while busy)");
    reg_expect(REG_CONTROL, 1, 32'h7, " (CONTROL after a refused BIST start)");
    cycles(1000);

    // power-down with snoops in flight
    u_cluster.random_on = 0;
    wait_quiet(20000, "cluster traffic before the flush");
    u_home.c_enable = 1;
    u_cluster.flush();
    wait_quiet(20000, "the cluster flush");
    note($sformatf("power-down with %0d lines in the shadow tag", sb.valid_lines()));
    pins_edge();
    pwr_acc_stop = 1;
    wait_idle_pin(1, 30000, "after pwr_acc_stop");
    u_home.c_enable = 0;
    wait_quiet(4000, "snoops after idle");
    u_home.c_enable = 1;
    if (sb.valid_lines() != 0)
      fail($sformatf("pwr_acc_idle rose while the shadow tag holds %0d lines", sb.valid_lines()));
    reg_expect(REG_VALID_LINES, 0, 32'h3fff, " (after power-down)");
    reg_expect(REG_STATUS, (1 << ST_IDLE) | (1 << ST_STOPPED), (1 << ST_IDLE) | (1 << ST_ISOLATED) | (1 << ST_STOPPED),
               " (stopped and idle, not isolated)");

    // memory BIST while idle
    reg_write(REG_CONTROL, 32'h5);
    begin
      int n = 0;
      do begin
        reg_read(REG_STATUS, value);
        n++;
      end while (!value[ST_BIST_DONE] && n < 2000);
      if (!value[ST_BIST_DONE])
        fail("BIST_DONE not set after a BIST start while idle");
      else if (!value[ST_BIST_PASS])
        fail($sformatf("BIST_PASS is 0 (STATUS %h)", value));
      note($sformatf("BIST finished after about %0d register reads", n));
    end
    reg_expect(REG_BIST_FAIL, 0, '1, " (BIST_FAIL)");
    cycles(400);

    // isolation, reset of the accelerator side, and the clamps
    pins_edge();
    pwr_iso_en = 1;
    cycles(3);
    pins_edge();
    pwr_acc_rst_n = 0;
    cycles(2);
    u_cluster.junk = 1;
    reg_write(REG_CONTROL, 32'h5);
    cycles(600);
    reg_expect(REG_STATUS, (1 << ST_ISOLATED) | (1 << ST_IDLE), (1 << ST_ISOLATED) | (1 << ST_IDLE) | (1 << ST_BIST_BUSY),
               " (isolated)");

    // power-up
    u_cluster.junk = 0;
    u_cluster.clear();
    cycles(4);
    pins_edge();
    pwr_iso_en = 0;
    cycles(20);
    u_monitor.check_first_cycle_snoop = 1;
    pins_edge();
    pwr_acc_rst_n = 1;
    begin
      longint released = cycle;
      longint seen;
      cycles(2);
      pins_edge();
      pwr_acc_stop = 0;
      seen = u_monitor.transfers[CH_AR];
      u_cluster.read(line_of(2, 77, 41), AR_READ_SHARED, 0);
      while (u_monitor.transfers[CH_AR] == seen && cycle - released < 3000)
        @(posedge clk);
      if (cycle - released < 256)
        fail($sformatf("AR accepted %0d cycles after the accelerator reset, inside the 256-cycle tag clear",
                       cycle - released));
      if (u_monitor.transfers[CH_AR] == seen)
        fail("ACE port accepts no AR after power-up");
    end
    u_monitor.check_first_cycle_snoop = 0;
    wait_idle_pin(0, 2000, "after power-up");
    wait_until_ready();
    if (u_monitor.ignored_reset)
      fail("pwr_acc_rst_n was asserted while pwr_acc_idle was 0 (bench)");
    if (u_monitor.accepted_acc_resets == 0)
      fail("pwr_acc_rst_n was never accepted (bench)");
    reg_expect(REG_STATUS, 1 << ST_READY, (1 << ST_IGNORED_RESET) | (1 << ST_ISOLATED) | (1 << ST_STOPPED)
               | (1 << ST_READY) | (1 << ST_IDLE), " (after power-up)");

    // traffic again
    u_cluster.random_on = 1;
    cycles(4000);
    answers_held_across_reset(4, 1);
    end_checks();
    require("flush eviction");
  endtask

  // run: regs

  task automatic test_regs();
    bit [31:0] value;
    bit [31:0] reset_values[13];
    line_t line;
    quiet_knobs();
    reg_expect(REG_ID, ID_VALUE);
    reg_expect(REG_CONTROL, 1, '1, " (reset value)");
    reg_expect(REG_STATUS, 1 << ST_READY, '1 & ~(1 << ST_IDLE) & ~(1 << ST_STOPPED), " (after reset)");
    reg_expect(REG_VALID_LINES, 0);
    reg_expect(REG_PARITY_ERRORS, 0);
    reg_expect(REG_PROTOCOL_ERRORS, 0);
    reg_expect(REG_BIST_FAIL, 0);
    reg_expect(REG_TB_ENTRIES, sb.tb_entries);
    reg_expect(REG_SNOOPS, 0);
    reg_expect(REG_AC_SNOOPS, 0);
    for (int num = 13; num < 64; num++) begin
      reg_write(num, '1);
      reg_expect(num, 0, '1, " (unlisted)");
    end
    for (int num = 0; num < 13; num++)
      reg_read(num, reset_values[num]);
    foreach (reset_values[num])
      if (num inside {REG_ID, REG_VALID_LINES, REG_PARITY_WHERE, REG_BIST_FAIL, REG_TB_ENTRIES, REG_SNOOPS,
                      REG_AC_SNOOPS}) begin
        reg_write(num, ~reset_values[num]);
        reg_expect(num, reset_values[num], '1, " (read-only after a write)");
      end
    reg_write(REG_CONTROL, 32'hffff_fff8);
    reg_expect(REG_CONTROL, 0, '1, " (unlisted CONTROL bits)");
    reg_write(REG_CONTROL, 3);
    reg_expect(REG_CONTROL, 3);
    reg_write(REG_CONTROL, 1);
    reg_expect(REG_CONTROL, 1);

    // counters against the scoreboard
    make_pool(4, 8, 4, 11, 70);
    randomize_knobs(0);
    u_cluster.rate_pct = 40;
    u_cluster.random_on = 1;
    u_home.c_enable = 1;
    u_home.c_rate_pct = 20;
    cycles(3000);
    u_cluster.random_on = 0;
    u_home.c_enable = 0;
    wait_quiet(20000, "register traffic");
    reg_expect(REG_SNOOPS, sb.snoops_answered, '1, " (SNOOPS)");
    reg_expect(REG_AC_SNOOPS, sb.ac_sent, '1, " (AC_SNOOPS)");
    reg_expect(REG_VALID_LINES, sb.valid_lines(), '1, " (VALID_LINES)");
    reg_read(REG_TAG_ACCESSES, value);
    if (value == 0)
      fail("TAG_ACCESSES reads 0 after traffic");
    reg_write(REG_TAG_ACCESSES, 32'h1234);
    reg_expect(REG_TAG_ACCESSES, 0, '1, " (after a write)");
    reg_expect(REG_TAG_WAITING, 0, '1, " (after a write to TAG_ACCESSES)");

    // parity: a fill with inverted parity is a miss while checking is on
    line = line_of(3, 201, 77);
    reg_write(REG_CONTROL, 3);
    u_home.grant_e_pct = 0;
    fill_line(line, AR_READ_SHARED, 0);
    reg_write(REG_CONTROL, 1);
    sb.poison(line, 1);
    cpu_takes(line, 0);
    wait_quiet(2000, "the snoop of a line with bad parity");
    reg_expect(REG_PARITY_ERRORS, sb.parity_errors, '1, " (PARITY_ERRORS)");
    reg_expect(REG_PARITY_WHERE, {line[1:0], line[9:2]}, '1, " (PARITY_WHERE)");

    // lookups without an error leave PARITY_WHERE alone
    for (int bank = 0; bank < 4; bank++)
      cpu_takes(line_of(bank, 90 + bank, 79), 0);
    wait_quiet(2000, "snoops of lines with good parity");
    reg_expect(REG_PARITY_WHERE, {line[1:0], line[9:2]}, '1, " (PARITY_WHERE after lookups without an error)");
    reg_write(REG_CONTROL, 0);
    sb.parity_check = 0;
    cpu_takes(line, 0);
    wait_quiet(2000, "the snoop with parity checking off");
    u_cluster.evict(line, 0);
    wait_quiet(2000, "the Evict of the line with bad parity");
    reg_write(REG_CONTROL, 1);
    sb.parity_check = 1;
    sb.poison(line, 0);
    cpu_takes(line, 0);
    wait_quiet(2000, "the snoop after the Evict");
    reg_expect(REG_PARITY_ERRORS, sb.parity_errors, 32'hffff, " (PARITY_ERRORS after the Evict)");
    reg_write(REG_PARITY_ERRORS, 0);
    sb.parity_errors = 0;
    reg_expect(REG_PARITY_ERRORS, 0, 32'hffff, " (after a write)");

    // protocol errors: unexpected completions and an AC error
    u_home.inject_dat(COMP, 17);
    wait_quiet(2000, "an unexpected completion");
    u_home.inject_dat(COMP, 45);
    u_home.inject_dat(DATA_E, 63);
    wait_quiet(2000, "completions beyond the last entry number");
    line = line_of(0, 33, 78);
    u_home.delay_min = 60;
    u_home.delay_max = 60;
    u_cluster.read(line, AR_READ_SHARED, 2);
    wait (u_home.pending.size() > 0);
    cycles(4);
    u_home.inject_dat(DATA_M, u_home.pending[0].id);
    cycles(4);
    u_home.inject_dat(COMP, u_home.pending[0].id);
    wait_quiet(2000, "completions of the wrong kind");
    u_home.grant_e_pct = 100;
    u_home.delay_min = 0;
    u_home.delay_max = 0;
    // the line is clean, since an AC answer with Error loses its data
    fill_line(line_of(1, 33, 78), AR_READ_UNIQUE, 0);
    u_cluster.cr_error_next = 1;
    cpu_takes(line_of(1, 33, 78), 1);
    wait_quiet(2000, "an AC answer with Error");
    reg_expect(REG_PROTOCOL_ERRORS, sb.protocol_errors, '1, " (PROTOCOL_ERRORS)");
    if (sb.protocol_errors != 6)
      fail($sformatf("the scoreboard counted %0d protocol errors, the test made 6 (bench)", sb.protocol_errors));
    reg_write(REG_PROTOCOL_ERRORS, 7);
    sb.protocol_errors = 0;
    reg_expect(REG_PROTOCOL_ERRORS, 0, 32'hffff, " (after a write)");

    // unsupported transactions get SLVERR
    u_cluster.raw_ar(1, {line_of(0, 40, 79), 6'd0}, 4'b0000);
    u_cluster.raw_ar(1, {line_of(1, 40, 79), 6'd0}, AR_READ_SHARED, 3);
    u_cluster.raw_ar(2, {line_of(2, 40, 79), 6'd0}, AR_READ_SHARED, 1, 4);
    u_cluster.raw_ar(2, {line_of(3, 40, 79), 6'd0}, AR_READ_UNIQUE, 1, 5, 0);
    u_cluster.raw_ar(3, {line_of(0, 41, 79), 6'd32}, AR_READ_SHARED);
    u_cluster.raw_ar(3, {line_of(1, 41, 79), 6'd0}, AR_READ_SHARED, 1, 5, 1, 1);
    u_cluster.raw_ar(4, {line_of(2, 41, 79), 6'd0}, AR_READ_SHARED, 1, 5, 1, 0, 1);
    u_cluster.raw_ar(4, {line_of(3, 41, 79), 6'd0}, AR_READ_SHARED, 1, 5, 1, 0, 0, 0);
    u_cluster.raw_ar(5, {line_of(0, 42, 79), 6'd0}, AR_READ_CLEAN, 1, 5, 1, 0, 0, 3);
    u_cluster.raw_ar(5, {line_of(1, 42, 79), 6'd0}, AR_CLEAN_UNIQUE, 0);
    u_cluster.raw_aw(1, {line_of(2, 42, 79), 6'd0}, 3'b000, 1, 2);
    u_cluster.raw_aw(1, {line_of(3, 42, 79), 6'd0}, AW_WRITEBACK, 3, 4);
    u_cluster.raw_aw(2, {line_of(0, 43, 79), 6'd0}, AW_EVICT, 1, 0, '0, '0, '1, 0, 5, 1, 0, 0, 3);
    u_cluster.raw_aw(2, {line_of(1, 43, 79), 6'd0}, AW_WRITEBACK, 1, 2, '0, '0, '1, 0, 5, 0);
    wait_quiet(4000, "unsupported transactions");

    // SLVERR behind writes and reads of its ID
    line = line_of(3, 45, 79);
    fill_line(line, AR_READ_UNIQUE, 1);
    u_cluster.b_ready_pct = 15;
    u_cluster.r_ready_pct = 15;
    u_cluster.write_back(line, 6, 20);
    u_cluster.raw_aw(6, {line_of(1, 46, 79), 6'd0}, AW_EVICT, 1, 0, '0, '0, '1, 0, 5, 1, 0, 0, 3);
    u_cluster.raw_aw(6, {line_of(0, 46, 79), 6'd0}, 3'b000, 1, 2);
    u_cluster.raw_aw(6, {line_of(2, 46, 79), 6'd0}, AW_WRITEBACK, 1, 2, '0, '0, '1, 0, 5, 1, 1);
    u_cluster.read(line_of(3, 46, 79), AR_READ_SHARED, 6);
    u_cluster.raw_ar(6, {line_of(0, 47, 79), 6'd0}, AR_READ_SHARED, 3);
    u_cluster.raw_ar(6, {line_of(1, 47, 79), 6'd0}, AR_READ_UNIQUE, 1, 5, 3);
    wait_quiet(4000, "refused transactions behind their ID");
    u_cluster.b_ready_pct = 100;
    u_cluster.r_ready_pct = 100;

    every_id();

    // a WriteBack with a strobe low leaves its line unique
    line = line_of(2, 44, 79);
    fill_line(line, AR_READ_UNIQUE, 1);
    u_cluster.write_back(line, 3, 0, 1);
    wait_quiet(2000, "a WriteBack with a strobe low");
    if (sb.state(line) != ST_U)
      fail("bench: the line of a refused WriteBack left state U in the scoreboard");
    cpu_takes(line, 1);
    wait_quiet(2000, "the snoop of the refused WriteBack's line");
    clean_unique_line_length();
    cr_error_with_data();
    end_checks();
  endtask

  // A CleanUnique carries the line's length (ARLEN 1, ARSIZE 5) although no
  // data moves, and upgrades a shared line with one R beat. Without that
  // length it is refused.
  task automatic clean_unique_line_length();
    line_t line = line_of(3, 36, 78);
    line_t short_line = line_of(0, 36, 78);
    longint requests;
    u_home.grant_e_pct = 0;
    fill_line(line, AR_READ_SHARED, 0);
    fill_line(short_line, AR_READ_SHARED, 0);
    requests = u_home.n_req;
    u_cluster.raw_ar(4, {line, 6'd0}, AR_CLEAN_UNIQUE, 1, 5, 1, 0, 0, 1);
    wait_quiet(2000, "a CleanUnique with ARLEN 1");
    if (u_cluster.state_of(line) != L_UC || sb.state(line) != ST_U || u_home.n_req != requests + 1)
      fail($sformatf("CleanUnique with ARLEN 1 of line %h in S: cluster state %0d, shadow state %0d, %0d requests",
                     line, u_cluster.state_of(line), sb.state(line), u_home.n_req - requests));
    else begin
      u_cluster.store(line);
      u_cluster.write_back(line, 4);
      wait_quiet(2000, "the WriteBack after a CleanUnique");
    end
    requests = u_home.n_req;
    u_cluster.raw_ar(4, {short_line, 6'd0}, AR_CLEAN_UNIQUE, 0, 5, 1, 0, 0, 1);
    wait_quiet(2000, "a CleanUnique with ARLEN 0");
    if (u_cluster.state_of(short_line) != L_SC || sb.state(short_line) != ST_S || u_home.n_req != requests)
      fail($sformatf("CleanUnique with ARLEN 0 of line %h in S: cluster state %0d, shadow state %0d, %0d requests",
                     short_line, u_cluster.state_of(short_line), sb.state(short_line), u_home.n_req - requests));
    u_cluster.drop(short_line);
    u_home.grant_e_pct = 100;
  endtask

  // An AC answer with Error and DataTransfer (10011) to a CleanInvalid of a
  // UniqueClean line, four cycles after the AC snoop. Its two CD beats must
  // be taken and dropped, the snoop answered without data and the error
  // counted once. A snoop with data behind it must not wait.
  task automatic cr_error_with_data();
    line_t line = line_of(2, 35, 78);
    line_t dirty_line = line_of(3, 35, 78);
    bit [31:0] counted;
    longint cr_seen;
    longint cd_seen;
    int n = 0;
    int grant_m = u_home.grant_m_pct;
    u_home.grant_e_pct = 100;
    u_home.grant_m_pct = 0;
    fill_line(line, AR_READ_UNIQUE, 0);
    fill_line(dirty_line, AR_READ_UNIQUE, 1);
    u_home.grant_m_pct = grant_m;
    reg_read(REG_PROTOCOL_ERRORS, counted);
    u_cluster.cr_delay_min = 4;
    u_cluster.cr_delay_max = 4;
    u_cluster.cr_error_data_next = 1;
    cr_seen = u_monitor.transfers[CH_CR];
    cd_seen = u_monitor.transfers[CH_CD];
    cpu_takes(line, 1);
    while (u_monitor.transfers[CH_CR] == cr_seen && n < 200) begin
      @(posedge clk);
      n++;
    end
    n = 0;
    while (u_monitor.transfers[CH_CD] < cd_seen + 2 && n < 50) begin
      @(posedge clk);
      n++;
    end
    if (u_monitor.transfers[CH_CD] < cd_seen + 2)
      fail($sformatf("%0d of the 2 CD beats of a CR response 10011 taken within 50 cycles of the CR (ace_cdready %b)",
                     u_monitor.transfers[CH_CD] - cd_seen, ace_cdready));
    wait_quiet(2000, "the snoop answered after a CR with Error and DataTransfer");
    u_cluster.cr_delay_min = 0;
    u_cluster.cr_delay_max = 0;
    cpu_takes(dirty_line, 1);
    wait_quiet(2000, "a snoop with data after a CR with Error and DataTransfer");
    reg_expect(REG_PROTOCOL_ERRORS, counted + 1, 32'hffff, " (one more after a CR response 10011)");
  endtask

  // every ACE ID has six WriteBacks and a read outstanding, with B held back
  // and slow completions, when a refused AW and AR of the same ID arrive,
  // whose SLVERR must wait for them. The reads' lines have tags with every
  // other bit set and are snooped together at the end, so that the snoops
  // wait in the queue with each address bit 1 in some of them.
  task automatic every_id();
    line_t wide_lines[$];
    u_home.grant_e_pct = 100;
    for (int id = 0; id < 64; id++) begin
      int pattern = id % 2 ? 28'haaa_aaaa : 28'h555_5555;
      line_t read_line = line_of(id % 4, 250 + id % 6, pattern ^ id);
      line_t lines[$];
      lines.delete();
      for (int k = 0; k < 6; k++)
        lines.push_back(line_of(k % 4, 200 + id % 48, (k < 4 ? 900 : 1100) + id));
      foreach (lines[k])
        u_cluster.read(lines[k], AR_READ_UNIQUE, id);
      wait_quiet(4000, "the fills of one ID");
      u_home.delay_min = 20;
      u_home.delay_max = 20;
      u_cluster.b_ready_pct = 0;
      foreach (lines[k]) begin
        u_cluster.store(lines[k]);
        u_cluster.write_back(lines[k], id);
      end
      u_cluster.raw_aw(id, {line_of(id % 4, 42, 79), 6'd0}, 3'b000, 1, 2);
      u_cluster.read(read_line, AR_READ_SHARED, id);
      u_cluster.raw_ar(id, {line_of(id % 4, 40, 79), 6'd0}, 4'b0000);
      cycles(80);
      u_cluster.b_ready_pct = 100;
      wait_quiet(4000, "the transactions of one ID");
      u_home.delay_min = 0;
      u_home.delay_max = 0;
      wide_lines.push_back(read_line);
    end
    foreach (wide_lines[i])
      cpu_takes(wide_lines[i], i % 2);
    wait_quiet(8000, "the snoops of lines with wide tags");
  endtask

  // run: sequence

  bit test_started;
  bit test_done;
  int test_seed;

  initial begin
    string name;
    int seed;
    seed = 1;
    if (!$value$plusargs("test=%s", name))
      name = "random";
    void'($value$plusargs("seed=%d", seed));
    test_name = name;
    test_seed = seed;
    seed_random(seed * 1000 + name.len());
    rst_n = 0;
    cfg_rst_n = 0;
    pwr_acc_rst_n = 0;
    pwr_acc_stop = 0;
    pwr_iso_en = 0;
    scan_en = 0;
    scan_in = '0;
    note($sformatf("test %s seed %0d clk period %0.3f ns", name, seed, period / 1ns));
    if (!(name inside {"workload", "latency", "crossing", "sets", "order", "backpressure", "resets", "power",
                       "regs", "random"})) begin
      fail($sformatf("unknown test %s", name));
      test_done = 1;
    end
    else begin
      power_on_reset();
      test_started = 1;
    end
    wait (test_done);
    if (errors == 0)
      $display("BENCH PASS");
    else begin
      $display("BENCH FAIL (%0d errors)", errors);
      $error("test %s failed with %0d errors", name, errors);
    end
    $finish;
  end

  // each test runs in a process of its own, since the tasks are inlined and one process holding
  // every test compiles into a single function too large for the C++ compiler to build in time

  initial begin
    wait (test_started);
    if (test_name == "workload") begin
      test_workload();
      test_done = 1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "latency") begin
      test_latency();
      test_done = 1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "crossing") begin
      test_crossing();
      test_done = 1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "sets") begin
      test_sets();
      test_done = 1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "order") begin
      test_order();
      test_done = 1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "backpressure") begin
      test_backpressure();
      test_done = 1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "resets") begin
      test_resets();
      test_done = 1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "power") begin
      test_power();
      test_done = 1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "regs") begin
      test_regs();
      test_done = 1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "random") begin
      random_traffic(30000, 1, test_seed % 3 == 0);
      test_done = 1;
    end
  end

endmodule
