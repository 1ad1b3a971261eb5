`timescale 1ns / 1ps

module tb_cluster
  import bsa_tb_pkg::*;
(
  input  logic         clk,
  output logic         ace_arvalid,
  input  logic         ace_arready,
  output logic [5:0]   ace_arid,
  output logic [43:0]  ace_araddr,
  output logic [7:0]   ace_arlen,
  output logic [2:0]   ace_arsize,
  output logic [1:0]   ace_arburst,
  output logic         ace_arlock,
  output logic [3:0]   ace_arsnoop,
  output logic [1:0]   ace_ardomain,
  output logic [1:0]   ace_arbar,
  output logic         ace_awvalid,
  input  logic         ace_awready,
  output logic [5:0]   ace_awid,
  output logic [43:0]  ace_awaddr,
  output logic [7:0]   ace_awlen,
  output logic [2:0]   ace_awsize,
  output logic [1:0]   ace_awburst,
  output logic         ace_awlock,
  output logic [2:0]   ace_awsnoop,
  output logic [1:0]   ace_awdomain,
  output logic [1:0]   ace_awbar,
  output logic         ace_wvalid,
  input  logic         ace_wready,
  output logic [255:0] ace_wdata,
  output logic [31:0]  ace_wstrb,
  output logic         ace_wlast,
  input  logic         ace_rvalid,
  output logic         ace_rready,
  input  logic [5:0]   ace_rid,
  input  logic [255:0] ace_rdata,
  input  logic [3:0]   ace_rresp,
  input  logic         ace_rlast,
  input  logic         ace_bvalid,
  output logic         ace_bready,
  input  logic [5:0]   ace_bid,
  input  logic [1:0]   ace_bresp,
  input  logic         ace_acvalid,
  output logic         ace_acready,
  input  logic [43:0]  ace_acaddr,
  input  logic [3:0]   ace_acsnoop,
  output logic         ace_crvalid,
  input  logic         ace_crready,
  output logic [4:0]   ace_crresp,
  output logic         ace_cdvalid,
  input  logic         ace_cdready,
  output logic [255:0] ace_cddata,
  output logic         ace_cdlast,
  output logic         ace_rack,
  output logic         ace_wack
);

  typedef struct {
    int id;
    bit [43:0] addr;
    int snoop;
    int len;
    int size;
    int burst;
    int lock;
    int bar;
    int domain;
  } ax_t;

  typedef struct {
    int id;
    line_t line;
    int snoop;
    bit unsupported;
    int beats;
  } out_t;

  typedef struct {
    ax_t ax;
    int wbeats;
    beat_t d0;
    beat_t d1;
    bit [31:0] strb1;
    int w_delay;
    bit w_queued;
  } aw_t;

  typedef struct {
    beat_t data;
    bit [31:0] strb;
    bit last;
    longint not_before;
  } w_t;

  typedef struct {
    int resp;
    line_t line;
    beat_t d0;
    beat_t d1;
    longint ready_at;
    bit held;
    int snoop;
    bit handed;
  } cr_t;

  typedef struct {
    beat_t data;
    bit last;
  } cd_t;

  // knobs
  int ar_valid_pct = 100;
  int aw_valid_pct = 100;
  int w_valid_pct = 100;
  int cd_valid_pct = 100;
  int r_ready_pct = 100;
  int b_ready_pct = 100;
  int ac_ready_pct = 100;
  int cr_delay_min = 0;
  int cr_delay_max = 0;
  int ack_delay_min = 0;
  int ack_delay_max = 0;
  int w_delay_max = 0;
  int rate_pct = 0;
  int max_out = 16;
  int cool_cycles = 16;
  int ids = 8;
  int w_read = 45;
  int w_store = 25;
  int w_writeback = 15;
  int w_evict = 5;
  int w_drop = 5;
  int w_upgrade = 5;
  int keep_shared_pct = 50;
  int clean_data_pct = 30;
  int hold_cr_pct = 40;
  int keep_dirty_pct = 10;
  int wack_extra = 0;
  bit hand_over;
  int hand_over_delay = 24;
  bit hand_over_taken;
  bit no_drop;
  bit auto_store;
  int auto_store_pct = 100;
  line_t dirty[$];
  line_t clean[$];
  bit random_on;
  bit junk;
  int cr_error_next;
  int cr_error_data_next;
  bit w_ahead;
  line_t pool[$];

  // cache
  int cst[line_t];
  int unsigned cval[line_t];
  bit busy[line_t];
  longint cool[line_t];

  // channels
  ax_t ar_q[$];
  aw_t aw_q[$];
  w_t w_q[$];
  cr_t cr_q[$];
  cd_t cd_q[$];
  out_t rd_out[$];
  out_t wr_out[$];
  longint rack_due[$];
  longint wack_due[$];
  bit ar_driving;
  bit aw_driving;
  bit w_driving;
  bit cr_driving;
  bit cd_driving;
  int r_count;
  int r_id;
  beat_t r_first;
  bit r_open;

  // counts
  longint n_ar;
  longint n_aw;
  longint n_w;
  longint n_r;
  longint n_b;
  longint n_ac;
  longint n_cr;
  longint n_cd;
  longint n_stores;
  longint n_held_cr;
  longint n_r_data_beats;

  // samples before the edge
  logic s_arvalid, s_arready, s_awvalid, s_awready, s_wvalid, s_wready;
  logic s_rvalid, s_rready, s_rlast, s_bvalid, s_bready, s_acvalid, s_acready;
  logic s_crvalid, s_crready, s_cdvalid, s_cdready;
  logic [5:0] s_rid, s_bid;
  logic [255:0] s_rdata;
  logic [3:0] s_rresp, s_acsnoop;
  logic [1:0] s_bresp;
  logic [43:0] s_acaddr;

  always @(negedge clk) begin
    s_arvalid <= ace_arvalid;
    s_arready <= ace_arready;
    s_awvalid <= ace_awvalid;
    s_awready <= ace_awready;
    s_wvalid <= ace_wvalid;
    s_wready <= ace_wready;
    s_rvalid <= ace_rvalid;
    s_rready <= ace_rready;
    s_rid <= ace_rid;
    s_rdata <= ace_rdata;
    s_rresp <= ace_rresp;
    s_rlast <= ace_rlast;
    s_bvalid <= ace_bvalid;
    s_bready <= ace_bready;
    s_bid <= ace_bid;
    s_bresp <= ace_bresp;
    s_acvalid <= ace_acvalid;
    s_acready <= ace_acready;
    s_acaddr <= ace_acaddr;
    s_acsnoop <= ace_acsnoop;
    s_crvalid <= ace_crvalid;
    s_crready <= ace_crready;
    s_cdvalid <= ace_cdvalid;
    s_cdready <= ace_cdready;
  end

  initial begin
    quiet();
    void'($value$plusargs("hold_cr_pct=%d", hold_cr_pct));
    void'($value$plusargs("hand_over_delay=%d", hand_over_delay));
  end

  function automatic void quiet();
    ace_arvalid = 0;
    ace_arid = '0;
    ace_araddr = '0;
    ace_arlen = '0;
    ace_arsize = '0;
    ace_arburst = '0;
    ace_arlock = 0;
    ace_arsnoop = '0;
    ace_ardomain = '0;
    ace_arbar = '0;
    ace_awvalid = 0;
    ace_awid = '0;
    ace_awaddr = '0;
    ace_awlen = '0;
    ace_awsize = '0;
    ace_awburst = '0;
    ace_awlock = 0;
    ace_awsnoop = '0;
    ace_awdomain = '0;
    ace_awbar = '0;
    ace_wvalid = 0;
    ace_wdata = '0;
    ace_wstrb = '0;
    ace_wlast = 0;
    ace_rready = 0;
    ace_bready = 0;
    ace_acready = 0;
    ace_crvalid = 0;
    ace_crresp = '0;
    ace_cdvalid = 0;
    ace_cddata = '0;
    ace_cdlast = 0;
    ace_rack = 0;
    ace_wack = 0;
  endfunction

  function automatic int state_of(line_t line);
    return cst.exists(line) ? cst[line] : L_I;
  endfunction

  function automatic bit line_busy(line_t line);
    return busy.exists(line) && busy[line];
  endfunction

  function automatic bit line_free(line_t line);
    return !line_busy(line) && (!cool.exists(line) || cool[line] <= cycle);
  endfunction

  function automatic void set_line(line_t line, int st);
    if (st == L_I)
      cst.delete(line);
    else
      cst[line] = st;
  endfunction

  function automatic int outstanding();
    return rd_out.size() + wr_out.size() + ar_q.size() + aw_q.size();
  endfunction

  function automatic bit idle();
    return outstanding() == 0 && w_q.size() == 0 && cr_q.size() == 0 && cd_q.size() == 0
           && rack_due.size() == 0 && wack_due.size() == 0 && !ar_driving && !aw_driving
           && !w_driving && !cr_driving && !cd_driving;
  endfunction

  function automatic void clear();
    ar_q.delete();
    aw_q.delete();
    w_q.delete();
    cr_q.delete();
    cd_q.delete();
    rd_out.delete();
    wr_out.delete();
    rack_due.delete();
    wack_due.delete();
    busy.delete();
    ar_driving = 0;
    aw_driving = 0;
    w_driving = 0;
    cr_driving = 0;
    cd_driving = 0;
    r_open = 0;
    quiet();
  endfunction

  function automatic void forget();
    cst.delete();
    cval.delete();
    cool.delete();
  endfunction

  // transactions from the test

  function automatic void raw_ar(int id, bit [43:0] addr, int snoop, int len = 1, int size = 5,
                                 int burst = 1, int lock = 0, int bar = 0, int domain = 1);
    ar_q.push_back('{id, addr, snoop, len, size, burst, lock, bar, domain});
  endfunction

  function automatic void read(line_t line, int snoop, int id);
    busy[line] = 1;
    raw_ar(id, {line, 6'd0}, snoop, 1, 5, chance(30) ? 2 : 1, 0, 0, chance(30) ? 2 : 1);
  endfunction

  function automatic void raw_aw(int id, bit [43:0] addr, int snoop, int len, int wbeats, beat_t d0 = '0,
                                 beat_t d1 = '0, bit [31:0] strb1 = '1, int w_delay = 0, int size = 5,
                                 int burst = 1, int lock = 0, int bar = 0, int domain = 1);
    aw_q.push_back('{'{id, addr, snoop, len, size, burst, lock, bar, domain}, wbeats, d0, d1, strb1, w_delay,
                     w_ahead});
    // w_ahead offers the W beats at once, ahead of their AW
    if (w_ahead)
      push_w(aw_q[$]);
  endfunction

  function automatic void push_w(aw_t a);
    for (int i = 0; i < a.wbeats; i++)
      w_q.push_back('{i == 0 ? a.d0 : i == 1 ? a.d1 : beat_t'(i), i == a.wbeats - 1 ? a.strb1 : '1,
                      i == a.wbeats - 1, cycle + a.w_delay});
  endfunction

  function automatic void write_back(line_t line, int id, int w_delay = 0, bit bad_strobe = 0);
    int unsigned v = cval.exists(line) ? cval[line] : 0;
    busy[line] = 1;
    raw_aw(id, {line, 6'd0}, AW_WRITEBACK, 1, 2, line_beat(line, v, 0), line_beat(line, v, 1),
           bad_strobe ? 32'hffff_fffe : '1, w_delay, 5, chance(30) ? 2 : 1, 0, 0, chance(30) ? 2 : 1);
  endfunction

  function automatic void evict(line_t line, int id);
    busy[line] = 1;
    raw_aw(id, {line, 6'd0}, AW_EVICT, 1, 0, '0, '0, '1, 0, 5, chance(30) ? 2 : 1, 0, 0, chance(30) ? 2 : 1);
  endfunction

  function automatic void store(line_t line);
    if (!(state_of(line) inside {L_UC, L_UD})) begin
      fail($sformatf("cluster: store to line %h that it does not hold unique (bench)", line));
      return;
    end
    cval[line] = bump(line);
    cst[line] = L_UD;
    n_stores++;
  endfunction

  function automatic void drop(line_t line);
    if (state_of(line) inside {L_SC, L_UC})
      set_line(line, L_I);
  endfunction

  // ACE lets a master move a line from UniqueClean to SharedClean silently
  function automatic void share_silently(line_t line);
    if (state_of(line) == L_UC)
      cst[line] = L_SC;
  endfunction

  // write back dirty lines and evict or drop clean ones
  function automatic void flush();
    line_t lines[$];
    foreach (cst[l])
      if (!line_busy(l))
        lines.push_back(l);
    foreach (lines[n])
      case (cst[lines[n]])
        L_UD, L_SD: write_back(lines[n], n % ids);
        default: if (n % 3 == 0 && !no_drop) drop(lines[n]); else evict(lines[n], n % ids);
      endcase
  endfunction

  function automatic int count_state(int st);
    int n = 0;
    foreach (cst[l])
      if (cst[l] == st)
        n++;
    return n;
  endfunction

  // random traffic

  function automatic void random_op();
    line_t line;
    int st;
    int pick;
    int total;
    int id = below(ids);
    bit found = 0;
    for (int tries = 0; tries < 8; tries++) begin
      line = pool[below(pool.size())];
      if (line_free(line)) begin
        found = 1;
        break;
      end
    end
    if (!found)
      return;
    st = state_of(line);
    case (st)
      L_I: begin
        pick = below(10);
        read(line, pick < 4 ? AR_READ_SHARED : pick < 5 ? AR_READ_CLEAN : pick < 6 ? AR_READ_NSD
                   : AR_READ_UNIQUE, id);
      end
      L_SC, L_SD: begin
        total = w_upgrade + w_evict + w_drop + w_writeback;
        pick = below(total);
        if (pick < w_upgrade)
          read(line, chance(70) ? AR_CLEAN_UNIQUE : AR_READ_UNIQUE, id);
        else if (st == L_SD)
          write_back(line, id, below(w_delay_max + 1));
        else if (pick < w_upgrade + w_evict)
          evict(line, id);
        else if (!no_drop)
          drop(line);
      end
      default: begin
        total = w_store + w_writeback + w_evict + w_drop;
        pick = below(total);
        if (pick < w_store)
          store(line);
        else if (st == L_UD || pick < w_store + w_writeback)
          begin
            if (st == L_UD)
              write_back(line, id, below(w_delay_max + 1));
            else
              evict(line, id);
          end
        else if (pick < w_store + w_writeback + w_evict || no_drop)
          evict(line, id);
        else
          drop(line);
      end
    endcase
  endfunction

  function automatic bit write_pending(line_t line);
    foreach (aw_q[i])
      if (aw_q[i].ax.addr[43:6] == line)
        return 1;
    foreach (wr_out[i])
      if (wr_out[i].line == line && !wr_out[i].unsupported)
        return 1;
    return 0;
  endfunction

  // snoop answer from the cache state; a snoop of a line that is being
  // written back may instead wait for the write's B, as ACE allows, and then
  // find the line gone
  function automatic void answer(line_t line, int snoop, bit may_hold = 1);
    int st = state_of(line);
    int resp = 0;
    int unsigned v = cval.exists(line) ? cval[line] : 0;
    // a line handed over to a WriteBack sent after the AC snoop gets a CR
    // without data, hand_over_delay cycles after the AW
    if (may_hold && hand_over && write_pending(line) && !write_taken(line)) begin
      cr_q.push_back('{st inside {L_UD, L_UC} ? CR_WAS_UNIQUE : 0, line, '0, '0, 0, 1, snoop, 1});
      n_held_cr++;
      return;
    end
    // with hand_over_taken, a line whose WriteBack has already been taken is
    // handed over too, hand_over_delay cycles after the AC snoop
    if (may_hold && hand_over_taken && write_taken(line)) begin
      cr_q.push_back('{0, line, '0, '0, cycle + hand_over_delay, 0, snoop, 0});
      n_held_cr++;
      return;
    end
    if (may_hold && write_pending(line) && chance(hold_cr_pct)) begin
      cr_q.push_back('{0, line, '0, '0, 0, 1, snoop, 0});
      n_held_cr++;
      return;
    end
    // an error with DataTransfer still sends its two CD beats
    if (cr_error_data_next > 0) begin
      cr_error_data_next--;
      resp = CR_DATA | CR_ERROR | (st inside {L_UD, L_UC} ? CR_WAS_UNIQUE : 0);
      if (snoop == AC_CLEAN_INVALID)
        set_line(line, L_I);
    end else if (cr_error_next > 0) begin
      cr_error_next--;
      resp = CR_ERROR;
    end else if (snoop == AC_READ_SHARED) begin
      case (st)
        L_UD: begin
          if (chance(keep_dirty_pct)) begin
            resp = CR_DATA | CR_IS_SHARED | CR_WAS_UNIQUE;
            set_line(line, L_SD);
          end else if (chance(keep_shared_pct)) begin
            resp = CR_DATA | CR_PASS_DIRTY | CR_IS_SHARED | CR_WAS_UNIQUE;
            set_line(line, L_SC);
          end else begin
            resp = CR_DATA | CR_PASS_DIRTY | CR_WAS_UNIQUE;
            set_line(line, L_I);
          end
        end
        L_UC: begin
          resp = CR_WAS_UNIQUE | (chance(clean_data_pct) ? CR_DATA : 0);
          if (chance(keep_shared_pct)) begin
            resp |= CR_IS_SHARED;
            set_line(line, L_SC);
          end else
            set_line(line, L_I);
        end
        L_SD: begin
          resp = CR_DATA | CR_PASS_DIRTY | CR_IS_SHARED;
          set_line(line, L_SC);
        end
        L_SC: resp = CR_IS_SHARED;
        default: resp = 0;
      endcase
    end else if (snoop == AC_CLEAN_INVALID) begin
      case (st)
        L_UD, L_SD: resp = CR_DATA | CR_PASS_DIRTY | (st == L_UD ? CR_WAS_UNIQUE : 0);
        L_UC: resp = CR_WAS_UNIQUE | (chance(clean_data_pct) ? CR_DATA : 0);
        L_SC: resp = chance(clean_data_pct / 3) ? CR_DATA : 0;
        default: resp = 0;
      endcase
      set_line(line, L_I);
    end else
      fail($sformatf("cluster: AC snoop type %b", 4'(snoop)));
    cr_q.push_back('{resp, line, line_beat(line, v, 0), line_beat(line, v, 1),
                     cycle + between(cr_delay_min, cr_delay_max), 0, snoop, 0});
  endfunction

  function automatic bit write_taken(line_t line);
    foreach (wr_out[i])
      if (wr_out[i].line == line && !wr_out[i].unsupported)
        return 1;
    return 0;
  endfunction

  function automatic void release_handed(line_t line);
    foreach (cr_q[i])
      if (cr_q[i].held && cr_q[i].handed && cr_q[i].line == line) begin
        cr_q[i].held = 0;
        cr_q[i].ready_at = cycle + hand_over_delay;
      end
  endfunction

  function automatic void release_held(line_t line);
    foreach (cr_q[i])
      if (cr_q[i].held && !cr_q[i].handed && cr_q[i].line == line) begin
        cr_t c;
        answer(line, cr_q[i].snoop, 0);
        c = cr_q.pop_back();
        c.ready_at = cycle;
        cr_q[i] = c;
      end
  endfunction

  // R and B

  function automatic void r_line(int id, beat_t d0, beat_t d1, int resp, int beats);
    out_t o;
    int k = -1;
    foreach (rd_out[i])
      if (rd_out[i].id == id) begin
        k = i;
        break;
      end
    if (k < 0) begin
      fail($sformatf("cluster: R of ID %0d with no read outstanding", id));
      return;
    end
    o = rd_out[k];
    rd_out.delete(k);
    rack_due.push_back(cycle + ack_delay_min + below(ack_delay_max + 1));
    if (!o.unsupported)
      cool[o.line] = cycle + cool_cycles;
    busy[o.line] = 0;
    if (o.unsupported) begin
      if (beats != o.beats || resp[1:0] != RESP_SLVERR)
        fail($sformatf("cluster: unsupported read of ID %0d got %0d beats RRESP %b", id, beats, 4'(resp)));
      return;
    end
    if (resp[1:0] != RESP_OKAY) begin
      fail($sformatf("cluster: read of line %h ID %0d got RRESP %b", o.line, id, 4'(resp)));
      return;
    end
    if (o.snoop == AR_CLEAN_UNIQUE) begin
      if (beats != 1)
        fail($sformatf("cluster: CleanUnique of line %h got %0d beats", o.line, beats));
      case (state_of(o.line))
        L_SC: cst[o.line] = L_UC;
        L_SD: cst[o.line] = L_UD;
        default: ;
      endcase
      return;
    end
    if (beats != 2) begin
      fail($sformatf("cluster: read of line %h ID %0d got %0d beats", o.line, id, beats));
      return;
    end
    if (resp[3] && o.snoop == AR_READ_UNIQUE)
      fail($sformatf("cluster: ReadUnique of line %h answered IsShared", o.line));
    if (state_of(o.line) != L_I && o.snoop != AR_READ_UNIQUE)
      fail($sformatf("cluster: read of line %h that it still holds (bench)", o.line));
    if (check_line("cluster: read data", o.line, d0, d1)) begin
      cval[o.line] = beat_version(d0);
      n_r_data_beats += 2;
    end
    cst[o.line] = resp[3] ? (resp[2] ? L_SD : L_SC) : (resp[2] ? L_UD : L_UC);
    if (auto_store && !resp[3]) begin
      if (chance(auto_store_pct)) begin
        store(o.line);
        dirty.push_back(o.line);
      end else
        clean.push_back(o.line);
    end
  endfunction

  function automatic void b_done(int id, int resp);
    out_t o;
    int k = -1;
    foreach (wr_out[i])
      if (wr_out[i].id == id) begin
        k = i;
        break;
      end
    if (k < 0) begin
      fail($sformatf("cluster: B of ID %0d with no write outstanding", id));
      return;
    end
    o = wr_out[k];
    wr_out.delete(k);
    wack_due.push_back(cycle + below(ack_delay_max + 1) + wack_extra);
    busy[o.line] = 0;
    if (!o.unsupported && resp == RESP_OKAY)
      set_line(o.line, L_I);
    release_held(o.line);
    if (!o.unsupported)
      cool[o.line] = cycle + cool_cycles;
  endfunction

  // one cycle, at the clock edge

  function automatic void step(bit active);
    if (junk) begin
      {ace_arvalid, ace_awvalid, ace_wvalid, ace_rready, ace_bready, ace_acready} = 6'(rand32());
      {ace_crvalid, ace_cdvalid, ace_rack, ace_wack, ace_arlock, ace_awlock} = 6'(rand32());
      ace_araddr = {rand32(), rand32()};
      ace_awaddr = {rand32(), rand32()};
      ace_arsnoop = 4'(rand32());
      ace_awsnoop = 3'(rand32());
      ace_arid = 6'(rand32());
      ace_awid = 6'(rand32());
      ace_wdata = {8{rand32()}};
      ace_cddata = {8{rand32()}};
      ace_crresp = 5'(rand32());
      return;
    end
    if (!active) begin
      ace_rready = 0;
      ace_bready = 0;
      ace_acready = 0;
      ace_rack = 0;
      ace_wack = 0;
      return;
    end

    // transfers at this edge
    if (s_arvalid === 1 && s_arready === 1) begin
      ax_t a = ar_q.pop_front();
      bit ok = a.snoop inside {AR_READ_SHARED, AR_READ_CLEAN, AR_READ_NSD, AR_READ_UNIQUE, AR_CLEAN_UNIQUE}
               && a.len == 1 && a.size == 5 && a.burst inside {1, 2}
               && a.addr[5:0] == 0 && a.lock == 0 && a.bar == 0 && a.domain inside {1, 2};
      rd_out.push_back('{a.id, line_t'(a.addr[43:6]), a.snoop, !ok, a.len + 1});
      ar_driving = 0;
      n_ar++;
    end
    if (s_awvalid === 1 && s_awready === 1) begin
      aw_t a = aw_q.pop_front();
      bit ok = a.ax.snoop inside {AW_WRITEBACK, AW_EVICT} && a.ax.len == 1 && a.ax.size == 5
               && a.ax.burst inside {1, 2} && a.ax.addr[5:0] == 0 && a.ax.lock == 0 && a.ax.bar == 0
               && a.ax.domain inside {1, 2};
      line_t line = a.ax.addr[43:6];
      // the line keeps answering snoops until B, since the agent may have
      // ordered a snoop ahead of this write
      wr_out.push_back('{a.ax.id, line, ok ? a.ax.snoop : -1, !ok, a.wbeats});
      if (!a.w_queued)
        push_w(a);
      aw_driving = 0;
      n_aw++;
      if (ok)
        release_handed(line);
    end
    if (s_wvalid === 1 && s_wready === 1) begin
      void'(w_q.pop_front());
      w_driving = 0;
      n_w++;
    end
    if (s_rvalid === 1 && s_rready === 1) begin
      n_r++;
      if (!r_open) begin
        r_open = 1;
        r_id = s_rid;
        r_count = 0;
        r_first = s_rdata;
      end else if (s_rid != r_id)
        fail($sformatf("cluster: R of ID %0d interleaved with ID %0d", s_rid, r_id));
      r_count++;
      if (s_rlast) begin
        r_open = 0;
        r_line(r_id, r_first, s_rdata, s_rresp, r_count);
      end
    end
    if (s_bvalid === 1 && s_bready === 1) begin
      n_b++;
      b_done(s_bid, s_bresp);
    end
    if (s_acvalid === 1 && s_acready === 1) begin
      n_ac++;
      answer(s_acaddr[43:6], s_acsnoop);
    end
    if (s_crvalid === 1 && s_crready === 1) begin
      cr_t c = cr_q.pop_front();
      cr_driving = 0;
      n_cr++;
      if (c.resp & CR_DATA) begin
        cd_q.push_back('{c.d0, 0});
        cd_q.push_back('{c.d1, 1});
      end
    end
    if (s_cdvalid === 1 && s_cdready === 1) begin
      void'(cd_q.pop_front());
      cd_driving = 0;
      n_cd++;
    end

    if (random_on && pool.size() > 0 && outstanding() < max_out && chance(rate_pct))
      random_op();

    // drive the channels
    if (!ar_driving && ar_q.size() > 0 && chance(ar_valid_pct))
      ar_driving = 1;
    ace_arvalid = ar_driving;
    if (ar_driving) begin
      ace_arid = 6'(ar_q[0].id);
      ace_araddr = ar_q[0].addr;
      ace_arlen = 8'(ar_q[0].len);
      ace_arsize = 3'(ar_q[0].size);
      ace_arburst = 2'(ar_q[0].burst);
      ace_arlock = ar_q[0].lock[0];
      ace_arsnoop = 4'(ar_q[0].snoop);
      ace_ardomain = 2'(ar_q[0].domain);
      ace_arbar = 2'(ar_q[0].bar);
    end
    if (!aw_driving && aw_q.size() > 0 && chance(aw_valid_pct))
      aw_driving = 1;
    ace_awvalid = aw_driving;
    if (aw_driving) begin
      ace_awid = 6'(aw_q[0].ax.id);
      ace_awaddr = aw_q[0].ax.addr;
      ace_awlen = 8'(aw_q[0].ax.len);
      ace_awsize = 3'(aw_q[0].ax.size);
      ace_awburst = 2'(aw_q[0].ax.burst);
      ace_awlock = aw_q[0].ax.lock[0];
      ace_awsnoop = 3'(aw_q[0].ax.snoop);
      ace_awdomain = 2'(aw_q[0].ax.domain);
      ace_awbar = 2'(aw_q[0].ax.bar);
    end
    if (!w_driving && w_q.size() > 0 && w_q[0].not_before <= cycle && chance(w_valid_pct))
      w_driving = 1;
    ace_wvalid = w_driving;
    if (w_driving) begin
      ace_wdata = w_q[0].data;
      ace_wstrb = w_q[0].strb;
      ace_wlast = w_q[0].last;
    end
    if (!cr_driving && cr_q.size() > 0 && !cr_q[0].held && cr_q[0].ready_at <= cycle)
      cr_driving = 1;
    ace_crvalid = cr_driving;
    if (cr_driving)
      ace_crresp = 5'(cr_q[0].resp);
    if (!cd_driving && cd_q.size() > 0 && chance(cd_valid_pct))
      cd_driving = 1;
    ace_cdvalid = cd_driving;
    if (cd_driving) begin
      ace_cddata = cd_q[0].data;
      ace_cdlast = cd_q[0].last;
    end
    ace_rready = chance(r_ready_pct);
    ace_bready = chance(b_ready_pct);
    ace_acready = chance(ac_ready_pct);
    ace_rack = 0;
    if (rack_due.size() > 0 && rack_due[0] <= cycle) begin
      void'(rack_due.pop_front());
      ace_rack = 1;
    end
    ace_wack = 0;
    if (wack_due.size() > 0 && wack_due[0] <= cycle) begin
      void'(wack_due.pop_front());
      ace_wack = 1;
    end
  endfunction

endmodule
