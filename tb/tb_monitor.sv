`timescale 1ns / 1ps

module tb_monitor
  import bsa_tb_pkg::*;
  import bsa_ref_pkg::*;
(
  input logic         clk,
  input logic         rst_n,
  input logic         pwr_acc_stop,
  input logic         pwr_acc_idle,
  input logic         pwr_iso_en,
  input logic         pwr_acc_rst_n,
  input logic [7:0]   scan_out,
  input logic         cpu_req_valid,
  input logic         cpu_req_ready,
  input logic [1:0]   cpu_req_op,
  input logic [37:0]  cpu_req_addr,
  input logic [5:0]   cpu_req_id,
  input logic         cpu_snp_valid,
  input logic         cpu_snp_ready,
  input logic         cpu_snp_op,
  input logic [37:0]  cpu_snp_addr,
  input logic [7:0]   cpu_snp_id,
  input logic         cpu_rsp_valid,
  input logic         cpu_rsp_ready,
  input logic [1:0]   cpu_rsp_kind,
  input logic [7:0]   cpu_rsp_id,
  input logic         cpu_rsp_has_data,
  input logic         cpu_rsp_shared,
  input logic [255:0] cpu_rsp_data,
  input logic         cpu_rsp_last,
  input logic         cpu_dat_valid,
  input logic         cpu_dat_ready,
  input logic [1:0]   cpu_dat_kind,
  input logic [5:0]   cpu_dat_id,
  input logic [255:0] cpu_dat_data,
  input logic         cpu_dat_last,
  input logic         ace_arvalid,
  input logic         ace_arready,
  input logic [5:0]   ace_arid,
  input logic [43:0]  ace_araddr,
  input logic [7:0]   ace_arlen,
  input logic [2:0]   ace_arsize,
  input logic [1:0]   ace_arburst,
  input logic         ace_arlock,
  input logic [3:0]   ace_arsnoop,
  input logic [1:0]   ace_ardomain,
  input logic [1:0]   ace_arbar,
  input logic         ace_awvalid,
  input logic         ace_awready,
  input logic [5:0]   ace_awid,
  input logic [43:0]  ace_awaddr,
  input logic [7:0]   ace_awlen,
  input logic [2:0]   ace_awsize,
  input logic [1:0]   ace_awburst,
  input logic         ace_awlock,
  input logic [2:0]   ace_awsnoop,
  input logic [1:0]   ace_awdomain,
  input logic [1:0]   ace_awbar,
  input logic         ace_wvalid,
  input logic         ace_wready,
  input logic [255:0] ace_wdata,
  input logic [31:0]  ace_wstrb,
  input logic         ace_wlast,
  input logic         ace_rvalid,
  input logic         ace_rready,
  input logic [5:0]   ace_rid,
  input logic [255:0] ace_rdata,
  input logic [3:0]   ace_rresp,
  input logic         ace_rlast,
  input logic         ace_bvalid,
  input logic         ace_bready,
  input logic [5:0]   ace_bid,
  input logic [1:0]   ace_bresp,
  input logic         ace_acvalid,
  input logic         ace_acready,
  input logic [43:0]  ace_acaddr,
  input logic [3:0]   ace_acsnoop,
  input logic         ace_crvalid,
  input logic         ace_crready,
  input logic [4:0]   ace_crresp,
  input logic         ace_cdvalid,
  input logic         ace_cdready,
  input logic [255:0] ace_cddata,
  input logic         ace_cdlast,
  input logic         ace_rack,
  input logic         ace_wack
);

  bsa_ref sb = new();

  // channel payloads as one vector each, for the stability rule
  localparam int REQ_W = 2 + 38 + 6;
  localparam int RSP_W = 2 + 8 + 1 + 1 + 256 + 1;
  localparam int SNP_W = 1 + 38 + 8;
  localparam int DAT_W = 2 + 6 + 256 + 1;
  localparam int AR_W = 6 + 44 + 8 + 3 + 2 + 1 + 4 + 2 + 2;
  localparam int AW_W = 6 + 44 + 8 + 3 + 2 + 1 + 3 + 2 + 2;
  localparam int W_W = 256 + 32 + 1;
  localparam int R_W = 6 + 256 + 4 + 1;
  localparam int B_W = 6 + 2;
  localparam int AC_W = 44 + 4;
  localparam int CR_W = 5;
  localparam int CD_W = 256 + 1;

  typedef struct {
    logic rst_n, stop, idle, iso, acc_rst_n;
    logic [7:0] scan_out;
    logic [NCH-1:0] valid, ready;
    logic [REQ_W-1:0] req;
    logic [RSP_W-1:0] rsp;
    logic [SNP_W-1:0] snp;
    logic [DAT_W-1:0] dat;
    logic [AR_W-1:0] ar;
    logic [AW_W-1:0] aw;
    logic [W_W-1:0] w;
    logic [R_W-1:0] r;
    logic [B_W-1:0] b;
    logic [AC_W-1:0] ac;
    logic [CR_W-1:0] cr;
    logic [CD_W-1:0] cd;
    logic rack, wack;
  } sample_t;

  sample_t s;
  sample_t p;

  always @(negedge clk) begin
    s.rst_n <= rst_n;
    s.stop <= pwr_acc_stop;
    s.idle <= pwr_acc_idle;
    s.iso <= pwr_iso_en;
    s.acc_rst_n <= pwr_acc_rst_n;
    s.scan_out <= scan_out;
    s.valid <= {ace_cdvalid, ace_crvalid, ace_acvalid, ace_bvalid, ace_rvalid, ace_wvalid, ace_awvalid,
                ace_arvalid, cpu_dat_valid, cpu_snp_valid, cpu_rsp_valid, cpu_req_valid};
    s.ready <= {ace_cdready, ace_crready, ace_acready, ace_bready, ace_rready, ace_wready, ace_awready,
                ace_arready, cpu_dat_ready, cpu_snp_ready, cpu_rsp_ready, cpu_req_ready};
    s.req <= {cpu_req_op, cpu_req_addr, cpu_req_id};
    s.rsp <= {cpu_rsp_kind, cpu_rsp_id, cpu_rsp_has_data, cpu_rsp_shared, cpu_rsp_data, cpu_rsp_last};
    s.snp <= {cpu_snp_op, cpu_snp_addr, cpu_snp_id};
    s.dat <= {cpu_dat_kind, cpu_dat_id, cpu_dat_data, cpu_dat_last};
    s.ar <= {ace_arid, ace_araddr, ace_arlen, ace_arsize, ace_arburst, ace_arlock, ace_arsnoop,
             ace_ardomain, ace_arbar};
    s.aw <= {ace_awid, ace_awaddr, ace_awlen, ace_awsize, ace_awburst, ace_awlock, ace_awsnoop,
             ace_awdomain, ace_awbar};
    s.w <= {ace_wdata, ace_wstrb, ace_wlast};
    s.r <= {ace_rid, ace_rdata, ace_rresp, ace_rlast};
    s.b <= {ace_bid, ace_bresp};
    s.ac <= {ace_acaddr, ace_acsnoop};
    s.cr <= ace_crresp;
    s.cd <= {ace_cddata, ace_cdlast};
    s.rack <= ace_rack;
    s.wack <= ace_wack;
  end

  // judging starts once rst_n has acted
  bit armed;
  bit in_reset_before;
  longint release_cycle = -1;
  longint acc_release_cycle = -1;
  int holding;
  longint acc_up_since = -1;
  longint stop_since = -1;
  longint last_snoop_cycle = -100;
  bit ignored_reset;
  line_t last_ac_line;
  longint ac_count;
  int accepted_acc_resets;
  longint transfers[NCH];
  string names[NCH] = '{"cpu_req", "cpu_rsp", "cpu_snp", "cpu_dat", "ace_ar", "ace_aw", "ace_w", "ace_r",
                        "ace_b", "ace_ac", "ace_cr", "ace_cd"};

  // windows and figures
  bit window_on;
  longint window_start;
  longint window_cycles;
  longint cpu_data_beats;
  longint ace_data_beats;
  longint rsp_data_beats_total;

  // fast-path latency
  typedef struct {
    int tag;
    longint t0;
    bit contention;
    bit seen;
  } fast_t;
  fast_t fast_q[$];
  localparam int SNOOP_ENTRIES = 4;
  bit snoop_ac_sent[int];
  longint fast_checked;
  longint fast_exempt;
  longint fast_failed;
  int fast_worst;
  bit check_first_cycle_snoop;
  bit check_first_cycle_dat;

  // +trace_line=HEX prints every transfer of one line
  bit tracing;
  bit trace_all;
  line_t trace_line;
  initial begin
    trace_all = $test$plusargs("trace_all");
    tracing = $value$plusargs("trace_line=%h", trace_line) || trace_all;
  end

  function automatic void trace(line_t line, string what);
    if (tracing && (trace_all || line == trace_line))
      note($sformatf("trace %h: %s", line, what));
  endfunction

  function automatic bit hs(sample_t x, int ch);
    return x.valid[ch] === 1 && x.ready[ch] === 1;
  endfunction

  function automatic void clear_counts();
    foreach (transfers[i])
      transfers[i] = 0;
  endfunction

  function automatic void start_window();
    window_on = 1;
    window_start = cycle;
    cpu_data_beats = 0;
    ace_data_beats = 0;
  endfunction

  function automatic void stop_window();
    window_on = 0;
    window_cycles = cycle - window_start;
  endfunction

  // a test sets side_held while it keeps the accelerator side down on
  // purpose, with a BIST started while the tags clear after a reset
  bit side_held;

  function automatic bit acc_up();
    return !side_held && acc_up_since >= 0 && cycle - acc_up_since > 300;
  endfunction

  // output channel rules

  function automatic void stable(int ch, logic [511:0] now_payload, logic [511:0] before_payload, bit output_side);
    if (p.valid[ch] === 1 && p.ready[ch] !== 1) begin
      if (s.valid[ch] !== 1)
        fail($sformatf("%s: valid fell before the transfer (%s)", names[ch], output_side ? "agent" : "bench"));
      else if (now_payload !== before_payload)
        fail($sformatf("%s: payload changed before the transfer (%s)", names[ch], output_side ? "agent" : "bench"));
    end
  endfunction

  function automatic void channel_rules();
    stable(CH_REQ, 512'(s.req), 512'(p.req), 1);
    stable(CH_RSP, 512'(s.rsp), 512'(p.rsp), 1);
    stable(CH_R, 512'(s.r), 512'(p.r), 1);
    stable(CH_B, 512'(s.b), 512'(p.b), 1);
    stable(CH_AC, 512'(s.ac), 512'(p.ac), 1);
    stable(CH_SNP, 512'(s.snp), 512'(p.snp), 0);
    stable(CH_DAT, 512'(s.dat), 512'(p.dat), 0);
    // a powered-down cluster drives anything while isolated
    if (s.iso === 1 || p.iso === 1)
      return;
    stable(CH_AR, 512'(s.ar), 512'(p.ar), 0);
    stable(CH_AW, 512'(s.aw), 512'(p.aw), 0);
    stable(CH_W, 512'(s.w), 512'(p.w), 0);
    stable(CH_CR, 512'(s.cr), 512'(p.cr), 0);
    stable(CH_CD, 512'(s.cd), 512'(p.cd), 0);
  endfunction

  function automatic void known_outputs();
    logic [NCH-1:0] out_valid = s.valid & 12'b0011_1000_0011;
    logic [NCH-1:0] out_ready = s.ready & 12'b1100_0111_1100;
    if ($isunknown(out_valid) || $isunknown(out_ready) || $isunknown(s.idle))
      fail($sformatf("unknown valid, ready or idle output (valid %b ready %b)", s.valid, s.ready));
    if (s.valid[CH_REQ] === 1 && $isunknown(s.req))
      fail("cpu_req payload unknown while valid");
    if (s.valid[CH_RSP] === 1 && $isunknown(s.rsp))
      fail("cpu_rsp payload unknown while valid");
    if (s.valid[CH_R] === 1 && $isunknown(s.r))
      fail("ace_r payload unknown while valid");
    if (s.valid[CH_B] === 1 && $isunknown(s.b))
      fail("ace_b payload unknown while valid");
    if (s.valid[CH_AC] === 1 && $isunknown(s.ac))
      fail("ace_ac payload unknown while valid");
  endfunction

  function automatic void reset_outputs();
    if (s.valid[CH_REQ] !== 0 || s.ready[CH_SNP] !== 0 || s.valid[CH_RSP] !== 0 || s.ready[CH_DAT] !== 0
        || s.ready[CH_AR] !== 0 || s.ready[CH_AW] !== 0 || s.ready[CH_W] !== 0 || s.valid[CH_R] !== 0
        || s.valid[CH_B] !== 0 || s.valid[CH_AC] !== 0 || s.ready[CH_CR] !== 0 || s.ready[CH_CD] !== 0)
      fail($sformatf("valid or ready output not 0 while rst_n is low (valid %b ready %b)", s.valid, s.ready));
  endfunction

  function automatic void clamps();
    logic [R_W-1:0] r_out = s.r;
    if (s.ready[CH_AR] !== 0 || s.ready[CH_AW] !== 0 || s.ready[CH_W] !== 0)
      fail("ACE address or write ready not clamped to 0 while isolated");
    if (s.valid[CH_R] !== 0 || r_out !== '0)
      fail($sformatf("ace_r not clamped to 0 while isolated (valid %b)", s.valid[CH_R]));
    if (s.valid[CH_B] !== 0 || s.b !== '0)
      fail("ace_b not clamped to 0 while isolated");
    if (s.valid[CH_AC] !== 0 || s.ac !== '0)
      fail("ace_ac not clamped to 0 while isolated");
    if (s.ready[CH_CR] !== 0 || s.ready[CH_CD] !== 0)
      fail("ace_crready or ace_cdready not clamped to 0 while isolated");
    if (s.scan_out[5:0] !== 6'b0)
      fail($sformatf("scan_out[5:0] = %b while isolated", s.scan_out[5:0]));
    if (s.idle !== 1)
      fail("pwr_acc_idle is not 1 while isolated");
  endfunction

  // transfers into the scoreboard: outputs first, since nothing that enters
  // at this edge can have caused them, and responses ahead of requests, since
  // an entry number freed by COMP_ACK or WB_DATA may be reused at that edge

  function automatic void transfers_to_scoreboard();
    if (tracing && s.valid[CH_REQ] === 1 && (p.valid[CH_REQ] !== 1 || p.ready[CH_REQ] === 1))
      trace(s.req[43:6], $sformatf("cpu_req valid, op %0d entry %0d", s.req[45:44], s.req[5:0]));
    if (hs(s, CH_RSP)) begin
      logic [1:0] kind;
      logic [7:0] id;
      logic has_data, shared, last;
      logic [255:0] data;
      {kind, id, has_data, shared, data, last} = s.rsp;
      if (tracing)
        trace(kind == SNP_RESP && sb.snoops.exists(id) ? sb.snoops[id].line
              : sb.by_id.exists(id) ? sb.by_id[id].line : '1,
              $sformatf("cpu_rsp kind %0d id %h data %0d shared %0d last %0d", kind, id, has_data, shared, last));
      sb.rsp(kind, id, has_data, shared, data, last);
      if (kind == SNP_RESP && !sb.snoops.exists(id))
        snoop_ac_sent.delete(id);
      if (has_data) begin
        rsp_data_beats_total++;
        if (window_on)
          cpu_data_beats++;
      end
      fast_rsp(kind, id);
    end
    if (hs(s, CH_REQ)) begin
      logic [1:0] op;
      logic [37:0] line;
      logic [5:0] id;
      {op, line, id} = s.req;
      trace(line, $sformatf("cpu_req op %0d entry %0d", op, id));
      sb.req(op, line, id);
    end
    if (hs(s, CH_R)) begin
      logic [5:0] id;
      logic [255:0] data;
      logic [3:0] resp;
      logic last;
      tb_entry rd;
      {id, data, resp, last} = s.r;
      rd = sb.r(id, data, resp, last);
      if (tracing && rd != null)
        trace(rd.line, $sformatf("ace_r id %0d resp %b last %0d", id, resp, last));
      if (window_on && rd != null && rd.r_known && !rd.unsupported)
        ace_data_beats++;
    end
    if (hs(s, CH_B)) begin
      logic [5:0] id;
      logic [1:0] resp;
      {id, resp} = s.b;
      if (tracing)
        foreach (sb.writes[i])
          if (sb.writes[i].axi_id == id && !sb.writes[i].b_done) begin
            trace(sb.writes[i].line, $sformatf("ace_b id %0d resp %0d", id, resp));
            break;
          end
      sb.b(id, resp);
    end
    if (hs(s, CH_AC)) begin
      logic [43:0] addr;
      logic [3:0] snoop;
      {addr, snoop} = s.ac;
      trace(addr[43:6], $sformatf("ace_ac %b state %0d", snoop, sb.state(addr[43:6])));
      sb.ac(addr, snoop);
      begin
        tb_snoop sn = sb.snoop_on(addr[43:6]);
        if (sn != null && sn.state == SN_CR)
          snoop_ac_sent[sn.tag] = 1;
      end
      last_ac_line = addr[43:6];
      ac_count++;
    end
    if (hs(s, CH_SNP)) begin
      logic op;
      logic [37:0] line;
      logic [7:0] tag;
      tb_snoop sn;
      bit behind;
      {op, line, tag} = s.snp;
      trace(line, $sformatf("cpu_snp op %0d tag %h state %0d", op, tag, sb.state(line)));
      behind = snoops_short_of_entries();
      sn = sb.snoop(op, line, tag);
      if (sn.fast && acc_up() && !s.stop && !s.iso)
        fast_q.push_back('{tag, cycle, cycle - last_snoop_cycle <= 3 || behind, 0});
      last_snoop_cycle = cycle;
    end
    if (hs(s, CH_AR)) begin
      logic [5:0] id;
      logic [43:0] addr;
      logic [7:0] len;
      logic [2:0] size;
      logic [1:0] burst, domain, bar;
      logic lock;
      logic [3:0] snoop;
      {id, addr, len, size, burst, lock, snoop, domain, bar} = s.ar;
      trace(addr[43:6], $sformatf("ace_ar %b id %0d state %0d", snoop, id, sb.state(addr[43:6])));
      void'(sb.ar(id, addr, snoop, len, size, burst, lock, bar, domain));
    end
    if (hs(s, CH_AW)) begin
      logic [5:0] id;
      logic [43:0] addr;
      logic [7:0] len;
      logic [2:0] size;
      logic [1:0] burst, domain, bar;
      logic lock;
      logic [2:0] snoop;
      {id, addr, len, size, burst, lock, snoop, domain, bar} = s.aw;
      trace(addr[43:6], $sformatf("ace_aw %b id %0d state %0d", snoop, id, sb.state(addr[43:6])));
      void'(sb.aw(id, addr, snoop, len, size, burst, lock, bar, domain));
    end
    if (hs(s, CH_W)) begin
      logic [255:0] data;
      logic [31:0] strb;
      logic last;
      {data, strb, last} = s.w;
      sb.w(data, strb, last);
    end
    if (hs(s, CH_DAT)) begin
      logic [1:0] kind;
      logic [5:0] id;
      logic [255:0] data;
      logic last;
      {kind, id, data, last} = s.dat;
      if (tracing && sb.by_id.exists(id))
        trace(sb.by_id[id].line, $sformatf("cpu_dat kind %0d entry %0d last %0d", kind, id, last));
      sb.dat(kind, id, data, last);
    end
    if (hs(s, CH_CR)) begin
      if (tracing && sb.ac_order.size() > 0)
        trace(sb.ac_order[0].sn != null ? sb.ac_order[0].sn.line : sb.ac_order[0].v.line,
              $sformatf("ace_cr %b", s.cr));
      sb.cr(s.cr);
    end
    if (hs(s, CH_CD)) begin
      logic [255:0] data;
      logic last;
      {data, last} = s.cd;
      sb.cd(data, last);
    end
    if (s.rack === 1 && s.iso !== 1)
      sb.rack();
    if (s.wack === 1 && s.iso !== 1)
      sb.wack();
  endfunction

  // more unanswered snoops on the AC path than snoop entries means that one
  // of them waits at the head of the snoop channel, which holds back every
  // snoop behind it. A snoop entry kept after its SNP_RESP until a crossing
  // write's WACK is not counted, although the interface counts it as not
  // free, so a wait for such an entry is not exempt
  function automatic bit snoops_short_of_entries();
    int on_ac_path = 0;
    foreach (sb.snoops[t])
      if (sb.snoops[t].state == SN_AC || snoop_ac_sent.exists(t))
        on_ac_path++;
    return on_ac_path > SNOOP_ENTRIES;
  endfunction

  function automatic void fast_rsp(int kind, int id);
    foreach (fast_q[i])
      if (kind == SNP_RESP && fast_q[i].tag == id) begin
        int latency = int'(cycle - fast_q[i].t0);
        fast_checked++;
        if (latency > fast_worst)
          fast_worst = latency;
        fast_q.delete(i);
        return;
      end
  endfunction

  // a fast-path snoop without contention has its SNP_RESP valid at most six
  // edges after the handshake; another response on the port or ready low
  // in between counts as contention
  function automatic void fast_bound();
    for (int i = 0; i < fast_q.size(); i++) begin
      longint age = cycle - fast_q[i].t0;
      bit seen = 0;
      logic [1:0] kind;
      logic [7:0] id;
      if (age <= 0 || fast_q[i].seen)
        continue;
      kind = s.rsp[RSP_W-1 -: 2];
      id = s.rsp[RSP_W-3 -: 8];
      if (s.valid[CH_RSP] === 1 && kind == SNP_RESP && id == fast_q[i].tag)
        seen = 1;
      if (!seen && (s.ready[CH_RSP] !== 1 || s.valid[CH_RSP] === 1))
        fast_q[i].contention = 1;
      if (seen) begin
        fast_q[i].seen = 1;
        continue;
      end
      if (age >= FAST_BOUND) begin
        if (fast_q[i].contention)
          fast_exempt++;
        else begin
          fast_failed++;
          a_fast_path: assert (0)
            else fail($sformatf("fast-path snoop tag %h: no SNP_RESP valid within %0d cycles of its handshake",
                                fast_q[i].tag, FAST_BOUND));
        end
        fast_q.delete(i);
        i--;
      end
    end
  endfunction

  // ACE: no AC snoop of a line is presented between the R of a transaction
  // to that line and its RACK, or between its B and its WACK. An AC snoop
  // presented at the edge of the R or B counts, one at the edge of the RACK
  // or WACK does not.
  function automatic void ack_rule();
    line_t line;
    if (s.valid[CH_AC] !== 1 || (p.valid[CH_AC] === 1 && p.ready[CH_AC] !== 1))
      return;
    line = s.ac[AC_W-1 -: 38];
    foreach (sb.rack_order[i])
      if (sb.rack_order[i].line == line && !sb.rack_order[i].unsupported) begin
        a_snoop_before_rack: assert (0)
          else fail($sformatf("AC snoop %b of line %h presented after the R of its read (ID %0d) and before its RACK",
                              s.ac[3:0], line, sb.rack_order[i].axi_id));
      end
    foreach (sb.wack_order[i])
      if (sb.wack_order[i].line == line && !sb.wack_order[i].unsupported) begin
        a_snoop_before_wack: assert (0)
          else fail($sformatf("AC snoop %b of line %h presented after the B of its write (ID %0d) and before its WACK",
                              s.ac[3:0], line, sb.wack_order[i].axi_id));
      end
  endfunction

  // progress: while the scoreboard holds a transaction or the bench holds a
  // valid input, some channel must transfer within stall_limit cycles. the
  // accelerator side waits by design while pwr_acc_idle is 1 (bist, clear)
  int stall_limit = 2000;
  longint last_move = -1;
  bit stalled;
  initial void'($value$plusargs("stall_cycles=%d", stall_limit));

  function automatic void progress();
    bit moved = s.rack === 1 || s.wack === 1 || s.iso === 1 || s.idle === 1 || p.rst_n !== 1;
    bit waiting = !sb.idle() || |(s.valid & 12'b1100_0111_1100) === 1;
    foreach (transfers[i])
      if (hs(s, i))
        moved = 1;
    if (moved || !waiting || last_move < 0) begin
      last_move = cycle;
      return;
    end
    if (!stalled && cycle - last_move >= stall_limit) begin
      stalled = 1;
      fail($sformatf("no transfer on any channel for %0d cycles while transactions are open (valid %b ready %b)",
                     stall_limit, s.valid, s.ready));
    end
  endfunction

  // a snoop taken at the release edge has already used the first cycle, and
  // its answer in the cpu_rsp port register holds ready low for one cycle
  function automatic bit answering_first_snoop();
    return hs(p, CH_SNP) && s.valid[CH_RSP] === 1 && s.rsp[RSP_W-1 -: 2] == SNP_RESP
           && s.rsp[RSP_W-3 -: 8] == p.snp[7:0];
  endfunction

  // pwr_acc_idle that has fallen with pwr_acc_stop and pwr_iso_en low stays
  // low until one of them rises or a reset acts, since it rises only in
  // power-down or after a reset (a BIST can start only while it is 1)
  longint idle_fell = -1;
  longint last_idle_fall = -1;

  function automatic void idle_stays_low();
    if (s.rst_n === 1 && p.rst_n === 1 && p.idle === 1 && s.idle === 0)
      last_idle_fall = cycle;
    if (s.rst_n !== 1 || s.stop !== 0 || s.iso !== 0 || s.acc_rst_n !== 1) begin
      idle_fell = -1;
      return;
    end
    if (p.rst_n === 1 && p.idle === 1 && s.idle === 0)
      idle_fell = cycle;
    else if (idle_fell >= 0 && s.idle === 1) begin
      fail($sformatf("pwr_acc_idle rose again %0d cycles after it fell, with pwr_acc_stop and pwr_iso_en low and no reset",
                     cycle - idle_fell));
      idle_fell = -1;
    end
  endfunction

  // one cycle, at the clock edge

  function automatic void step();
    if (armed) begin
      if (s.rst_n === 0 && in_reset_before)
        reset_outputs();
      if (s.rst_n === 1 && p.rst_n === 1) begin
        known_outputs();
        channel_rules();
        if (s.ready[CH_DAT] !== 1)
          fail("cpu_dat_ready is not 1 while the agent is out of reset");
        if (s.iso === 1)
          clamps();
        if (s.stop === 1 && stop_since >= 0 && cycle - stop_since > 4 && (s.ready[CH_AR] === 1 || s.ready[CH_AW] === 1))
          fail("ACE port accepts AR or AW while pwr_acc_stop is 1");
        if (check_first_cycle_snoop && release_cycle == cycle - 1 && s.ready[CH_SNP] !== 1)
          fail("cpu_snp_ready is not 1 in the first cycle after rst_n is released");
        if (check_first_cycle_snoop && acc_release_cycle == cycle - 1 && s.ready[CH_SNP] !== 1 && !answering_first_snoop())
          fail("cpu_snp_ready is not 1 in the first cycle after pwr_acc_rst_n is released");
        if (s.stop === 1 && s.idle === 1 && p.idle !== 1)
          sb.flushed();
        // the agent holds something that the scoreboard knows of
        if (sb.reads.size() + sb.writes.size() + sb.victims.size() + sb.sure_lines() > 0)
          holding++;
        else
          holding = 0;
        if (acc_up() && s.idle === 1)
          fail("pwr_acc_idle is 1 in normal operation");
        if (release_cycle >= 0 && cycle - release_cycle > 4 && cycle - release_cycle < 200 && s.idle !== 1)
          fail("pwr_acc_idle is not 1 while the tags clear after rst_n");
        if (holding > 4 && s.idle === 1 && s.iso !== 1)
          fail($sformatf("pwr_acc_idle is 1 while the agent holds %0d lines and %0d transactions", sb.sure_lines(),
                         sb.reads.size() + sb.writes.size() + sb.victims.size()));
      end
      // the edge that first samples rst_n high can already carry a transfer
      if (s.rst_n === 1) begin
        transfers_to_scoreboard();
        fast_bound();
        ack_rule();
        progress();
        foreach (transfers[i])
          if (hs(s, i))
            transfers[i]++;
      end
      if (s.rst_n === 1 && p.rst_n === 0)
        release_cycle = cycle;
      if (s.rst_n === 1 && s.acc_rst_n === 1 && p.acc_rst_n === 0)
        acc_release_cycle = cycle;
    end
    if (s.rst_n === 0) begin
      if (armed && !sb.idle() && !in_reset_before)
        fail("rst_n asserted while the scoreboard holds transactions (bench)");
      sb.reset();
      fast_q.delete();
      snoop_ac_sent.delete();
      armed = 1;
    end
    in_reset_before = s.rst_n === 0;
    if (s.acc_rst_n === 0 && s.rst_n === 1 && armed) begin
      if (s.idle === 1) begin
        if (p.acc_rst_n !== 0) begin
          if (sb.reads.size() + sb.writes.size() + sb.victims.size() != 0 || sb.valid_lines() != 0)
            fail("pwr_acc_rst_n accepted while the scoreboard holds lines or transactions");
          accepted_acc_resets++;
        end
      end else
        ignored_reset = 1;
    end
    if (s.rst_n === 1 && s.acc_rst_n === 1 && s.stop === 0 && s.iso === 0) begin
      if (acc_up_since < 0)
        acc_up_since = cycle;
    end else
      acc_up_since = -1;
    if (s.stop === 1) begin
      if (stop_since < 0)
        stop_since = cycle;
    end else
      stop_since = -1;
    if (armed)
      idle_stays_low();
    sb.stopping = s.stop === 1;
    p = s;
  endfunction

endmodule
