`timescale 1ns / 1ps

package bsa_ref_pkg;
  import bsa_tb_pkg::*;

  typedef enum int {E_READ, E_WRITE, E_VICTIM} entry_kind_e;
  typedef enum int {SN_WAIT, SN_AC, SN_CR, SN_CD, SN_WAIT_W, SN_RESP} snoop_state_e;
  localparam int ST_I = 0;
  localparam int ST_S = 1;
  localparam int ST_U = 2;

  typedef class tb_snoop;

  class tb_entry;
    entry_kind_e kind;
    longint seq;
    longint born;
    int axi_id;
    line_t line;
    int ace;
    bit unsupported;
    int op = -1;
    bit entry;
    bit looked_up;
    bit req_sent;
    int hw_id = -1;
    bit freed;
    // read
    bit has_data;
    bit completed;
    int r_beats;
    bit r_known;
    beat_t rdata[2];
    int rresp;
    int r_pos;
    int r_avail;
    bit r_done;
    bit rack_done;
    bit invalidated;
    bit at_once;
    // write
    int w_beats;
    int w_count;
    beat_t wdata[2];
    bit strobe_bad;
    int prev_state;
    bit comp;
    bit cancelled;
    bit wbdata_done;
    bit b_ready;
    int bresp;
    bit b_done;
    bit wack_done;
    tb_snoop crossed_sn;
    tb_entry crossed_v;
    // victim
    bit cr_done;
    bit keep;
    bit data_known;
    beat_t vdata[2];
    int cd_count;
    bit was_unique;
    tb_entry crossing;
  endclass

  class tb_snoop;
    int tag;
    int op;
    line_t line;
    longint born;
    snoop_state_e state;
    bit fast;
    bit from_tag;
    bit from_unique;
    bit unsure;
    int ac_type;
    bit exp_data;
    bit data_optional;
    bit either;
    bit exp_shared;
    bit exp_known;
    beat_t exp_beats[2];
    tb_entry cancelled;
    int cr;
    bit shared;
    bit keep;
    beat_t cd[2];
    int cd_count;
    tb_entry crossing;
    int found = -1;
    tb_entry overtaker;
  endclass

  // holder of one AC snoop in AC order: a snoop or a victim eviction
  class tb_ac_item;
    tb_snoop sn;
    tb_entry v;
  endclass

  typedef struct {
    beat_t data;
    bit [31:0] strb;
    bit last;
  } w_beat_t;

  typedef struct {
    beat_t data;
    bit last;
  } cd_beat_t;

  class bsa_ref;
    int tb_entries = 32;
    bit parity_check = 1;
    bit stopping;

    int shadow[line_t];
    bit reserved[line_t];
    int held_count[int];
    int owed[int];
    bit poisoned[line_t];
    tb_entry reads[$];
    tb_entry writes[$];
    tb_entry victims[$];
    tb_entry may_request[$];
    line_t unsure[$];
    tb_entry late[line_t];
    bit loose[line_t];
    tb_snoop snoops[int];
    tb_entry ar_wait[$];
    tb_entry aw_wait[$];
    tb_entry w_owner[$];
    w_beat_t w_early[$];
    tb_ac_item ac_order[$];
    tb_ac_item cd_owner[$];
    cd_beat_t cd_early[$];
    tb_entry r_busy;
    tb_entry rack_order[$];
    tb_entry wack_order[$];
    tb_entry by_id[int];
    bit dat_active;
    int dat_kind;
    int dat_id;
    int dat_count;
    beat_t dat_beats[2];
    bit rsp_active;
    int rsp_kind;
    int rsp_id;
    bit rsp_has_data;
    bit rsp_shared;
    beat_t rsp_first;
    longint seq;
    int hits[string];
    int protocol_errors;
    int parity_errors;
    int snoops_answered;
    int ac_sent;

    function new();
      reset();
    endfunction

    function void reset();
      shadow.delete();
      reserved.delete();
      held_count.delete();
      owed.delete();
      poisoned.delete();
      reads.delete();
      writes.delete();
      victims.delete();
      may_request.delete();
      unsure.delete();
      late.delete();
      loose.delete();
      snoops.delete();
      ar_wait.delete();
      aw_wait.delete();
      w_owner.delete();
      w_early.delete();
      ac_order.delete();
      cd_owner.delete();
      cd_early.delete();
      r_busy = null;
      rack_order.delete();
      wack_order.delete();
      by_id.delete();
      dat_active = 0;
      rsp_active = 0;
      protocol_errors = 0;
      parity_errors = 0;
      snoops_answered = 0;
      ac_sent = 0;
    endfunction

    // meetings seen, so that a run can show that it made them
    function void count(string what);
      if (!hits.exists(what))
        hits[what] = 0;
      hits[what]++;
    endfunction

    function int hit(string what);
      return hits.exists(what) ? hits[what] : 0;
    endfunction

    // shadow tag

    function int state(line_t line);
      return shadow.exists(line) ? shadow[line] : ST_I;
    endfunction

    function bit held(line_t line);
      return shadow.exists(line) || reserved.exists(line);
    endfunction

    function void account(line_t line, bit was_held);
      int key = set_key(line);
      bit after = held(line);
      if (!held_count.exists(key))
        held_count[key] = 0;
      if (after && !was_held)
        held_count[key]++;
      if (was_held && !after)
        held_count[key]--;
    endfunction

    function void set_state(line_t line, int st);
      bit was_held = held(line);
      late.delete(line);
      loose.delete(line);
      if (st == ST_I)
        shadow.delete(line);
      else
        shadow[line] = st;
      account(line, was_held);
    endfunction

    function void reserve(line_t line, bit on);
      bit was_held = held(line);
      if (on)
        reserved[line] = 1;
      else
        reserved.delete(line);
      account(line, was_held);
    endfunction

    // a read may be looked up ahead of a WriteBack or Evict of its set accepted
    // in the same or an earlier cycle, and then evicts a line, that write's
    // line among them, although the write would have freed a way (order free)
    function bit write_before_read(int key, line_t line);
      foreach (writes[i])
        if (set_key(writes[i].line) == key && !writes[i].req_sent && !writes[i].b_done)
          foreach (reads[j])
            if (set_key(reads[j].line) == key && reads[j].line != line && reads[j].born >= writes[i].born)
              return 1;
      return 0;
    endfunction

    function int occupancy(int key);
      return held_count.exists(key) ? held_count[key] : 0;
    endfunction

    function string set_text(int key);
      string text = "";
      foreach (shadow[l])
        if (set_key(l) == key)
          text = {text, $sformatf(" %h:%s", l, shadow[l] == ST_S ? "S" : "U")};
      foreach (reserved[l])
        if (set_key(l) == key)
          text = {text, $sformatf(" %h:read", l)};
      return text.len() > 0 ? text.substr(1, text.len() - 1) : "empty";
    endfunction

    function int valid_lines();
      return shadow.num();
    endfunction

    // a line that a crossing write left S or I is held in one order only
    function int sure_lines();
      return shadow.num() - loose.num();
    endfunction

    // the flush eviction before power-down takes every line that the agent
    // holds, so a line left S or I that it did not take was I
    function void flushed();
      line_t lines[$];
      foreach (loose[l])
        lines.push_back(l);
      foreach (lines[i]) begin
        count("line left S or I found I at power-down");
        set_state(lines[i], ST_I);
      end
    endfunction

    function int lookup(line_t line);
      int key = set_key(line);
      if (parity_check) begin
        foreach (poisoned[p])
          if (set_key(p) == key && shadow.exists(p))
            parity_errors++;
        if (poisoned.exists(line))
          return ST_I;
      end
      return state(line);
    endfunction

    function void poison(line_t line, bit on);
      if (on)
        poisoned[line] = 1;
      else
        poisoned.delete(line);
    endfunction

    // entries on a line

    function tb_entry read_entry(line_t line);
      foreach (reads[i])
        if (reads[i].entry && reads[i].looked_up && reads[i].line == line)
          return reads[i];
      return null;
    endfunction

    function tb_entry write_entry(line_t line);
      foreach (writes[i])
        if (writes[i].entry && !writes[i].freed && writes[i].line == line)
          return writes[i];
      return null;
    endfunction

    function tb_entry victim_entry(line_t line);
      foreach (victims[i])
        if (!victims[i].freed && victims[i].line == line)
          return victims[i];
      return null;
    endfunction

    function tb_snoop snoop_on(line_t line);
      foreach (snoops[t])
        if (snoops[t].line == line)
          return snoops[t];
      return null;
    endfunction

    function bit has_entry(line_t line);
      return read_entry(line) != null || write_entry(line) != null || victim_entry(line) != null;
    endfunction

    // a snoop whose answer is known no longer holds back an AR or AW, though
    // its SNP_RESP may still be waiting for cpu_rsp
    function bit line_blocked(line_t line);
      tb_snoop sn = snoop_on(line);
      return has_entry(line) || (sn != null && sn.state != SN_RESP);
    endfunction

    function string blocked_text(line_t line);
      tb_snoop sn = snoop_on(line);
      if (read_entry(line) != null)
        return "read entry";
      if (write_entry(line) != null)
        return "write entry";
      if (victim_entry(line) != null)
        return "victim entry";
      if (sn != null)
        return $sformatf("snoop tag %h %s", sn.tag, sn.state.name());
      return "not blocked";
    endfunction

    function void retry(line_t line);
      tb_snoop waiting[$];
      foreach (snoops[t])
        if (snoops[t].line == line && snoops[t].state == SN_WAIT)
          waiting.push_back(snoops[t]);
      foreach (waiting[i])
        snoop_try(waiting[i]);
      run_ar();
      run_aw();
    endfunction

    function void drop(ref tb_entry q[$], tb_entry e);
      foreach (q[i])
        if (q[i] == e) begin
          q.delete(i);
          return;
        end
    endfunction

    // reads from the cluster

    function tb_entry ar(int axi_id, bit [43:0] addr, int snoop, int len, int size, int burst,
                         int lock, int bar, int domain);
      tb_entry rd = new();
      bit ok;
      ok = snoop inside {AR_READ_SHARED, AR_READ_CLEAN, AR_READ_NSD, AR_READ_UNIQUE, AR_CLEAN_UNIQUE}
           && len == 1 && size == 5 && burst inside {1, 2}
           && addr[5:0] == 0 && lock == 0 && bar == 0 && domain inside {1, 2};
      seq++;
      rd.kind = E_READ;
      rd.seq = seq;
      rd.born = cycle;
      rd.axi_id = axi_id;
      rd.line = addr[43:6];
      rd.ace = snoop;
      rd.unsupported = !ok;
      if (!ok) begin
        rd.r_beats = len + 1;
        rd.rresp = RESP_SLVERR;
        rd.r_known = 1;
        rd.rdata[0] = '0;
        rd.rdata[1] = '0;
        rd.has_data = 1;
        rd.looked_up = 1;
      end
      reads.push_back(rd);
      if (ok) begin
        if (snoop_on(rd.line) != null)
          count("AR behind a snoop");
        else if (has_entry(rd.line))
          count("AR behind an entry");
        ar_wait.push_back(rd);
        run_ar();
      end
      return rd;
    endfunction

    function void run_ar();
      while (ar_wait.size() > 0 && !line_blocked(ar_wait[0].line))
        lookup_read(ar_wait.pop_front());
    endfunction

    function void lookup_read(tb_entry rd);
      int st;
      rd.looked_up = 1;
      st = lookup(rd.line);
      if (rd.ace == AR_CLEAN_UNIQUE) begin
        count(st == ST_S ? "CleanUnique in S" : st == ST_U ? "CleanUnique in U" : "CleanUnique in I");
        if (st != ST_S) begin
          rd.at_once = 1;
          rd.r_beats = 1;
          rd.rresp = RESP_OKAY;
          rd.r_known = 0;
          rd.has_data = 1;
          return;
        end
        rd.op = CLEAN_UNIQUE;
      end else begin
        rd.op = rd.ace == AR_READ_UNIQUE ? RD_UNIQUE : RD_SHARED;
        if (st == ST_I) begin
          int key = set_key(rd.line);
          if (occupancy(key) >= WAYS) begin
            count("read into a full set");
            if (!owed.exists(key))
              owed[key] = 0;
            owed[key]++;
          end
          reserve(rd.line, 1);
        end
      end
      rd.entry = 1;
    endfunction

    function bit older_reads_have_data(tb_entry rd);
      foreach (reads[i])
        if (reads[i].axi_id == rd.axi_id && reads[i].seq < rd.seq && !reads[i].has_data)
          return 0;
      return 1;
    endfunction

    function void read_completion(tb_entry rd, int kind, beat_t d0, beat_t d1);
      bit ok;
      case (rd.op)
        RD_SHARED: ok = kind inside {DATA_S, DATA_E};
        RD_UNIQUE: ok = kind inside {DATA_E, DATA_M};
        default: ok = kind == COMP;
      endcase
      if (!ok) begin
        protocol_errors++;
        return;
      end
      rd.completed = 1;
      rd.has_data = 1;
      reserve(rd.line, 0);
      if (rd.op == CLEAN_UNIQUE) begin
        rd.r_beats = 1;
        rd.rresp = RESP_OKAY;
        rd.r_known = 0;
        set_state(rd.line, rd.invalidated ? ST_I : ST_U);
        return;
      end
      rd.r_beats = 2;
      rd.r_known = 1;
      rd.rdata[0] = d0;
      rd.rdata[1] = d1;
      rd.rresp = RESP_OKAY | (kind == DATA_S ? R_IS_SHARED : 0) | (kind == DATA_M ? R_PASS_DIRTY : 0);
      set_state(rd.line, kind == DATA_S ? ST_S : ST_U);
    endfunction

    function void rack();
      tb_entry rd;
      if (rack_order.size() == 0) begin
        fail("RACK without a finished R response");
        return;
      end
      rd = rack_order.pop_front();
      rd.rack_done = 1;
      if (!rd.entry)
        drop(reads, rd);
    endfunction

    // writes from the cluster

    function tb_entry aw(int axi_id, bit [43:0] addr, int snoop, int len, int size, int burst,
                         int lock, int bar, int domain);
      tb_entry wr = new();
      bit ok;
      ok = snoop inside {AW_WRITEBACK, AW_EVICT} && len == 1 && size == 5 && burst inside {1, 2}
           && addr[5:0] == 0 && lock == 0 && bar == 0 && domain inside {1, 2};
      seq++;
      wr.kind = E_WRITE;
      wr.seq = seq;
      wr.born = cycle;
      wr.axi_id = axi_id;
      wr.line = addr[43:6];
      wr.ace = snoop;
      wr.unsupported = !ok;
      wr.looked_up = !ok;
      // a refused Evict or barrier has no W beats, whatever its length
      wr.w_beats = ok ? (snoop == AW_WRITEBACK ? 2 : 0) : ((snoop == AW_EVICT || bar != 0) ? 0 : len + 1);
      writes.push_back(wr);
      if (wr.w_beats > 0) begin
        w_owner.push_back(wr);
        while (w_early.size() > 0 && w_owner.size() > 0) begin
          w_beat_t b = w_early.pop_front();
          take_w(b.data, b.strb, b.last);
        end
      end
      if (ok) begin
        if (snoop_on(wr.line) != null)
          count("AW behind a snoop");
        else if (has_entry(wr.line))
          count("AW behind an entry");
        aw_wait.push_back(wr);
        run_aw();
      end else if (wr.w_count == wr.w_beats)
        w_done(wr);
      return wr;
    endfunction

    function void run_aw();
      while (aw_wait.size() > 0) begin
        tb_entry wr = aw_wait[0];
        tb_snoop sn = snoop_on(wr.line);
        tb_entry v = victim_entry(wr.line);
        if (sn != null && (sn.state == SN_AC || sn.state == SN_CR)) begin
          void'(aw_wait.pop_front());
          cross_write(wr, sn, null);
        end else if (v != null && !v.cr_done) begin
          void'(aw_wait.pop_front());
          cross_write(wr, null, v);
        end else if (line_blocked(wr.line))
          break;
        else
          lookup_write(aw_wait.pop_front());
      end
    endfunction

    // an AW that meets an outstanding AC snoop of its line is taken at once,
    // since the cluster may hold its CR response until the B
    function void cross_write(tb_entry wr, tb_snoop sn, tb_entry v);
      bit from_unique = sn != null ? sn.from_unique : v.was_unique;
      count("AW crosses an AC snoop");
      // the line is S after a ReadShared snoop, or I if the write is taken to
      // invalidate it; the next snoop of the line decides
      if (sn != null && sn.ac_type == AC_READ_SHARED && state(wr.line) == ST_S)
        loose[wr.line] = 1;
      wr.looked_up = 1;
      wr.crossed_sn = sn;
      wr.crossed_v = v;
      if (sn != null && sn.state == SN_AC && sn.overtaker == null)
        sn.overtaker = wr;
      if (wr.ace == AW_WRITEBACK && from_unique) begin
        if (sn != null && sn.crossing == null)
          sn.crossing = wr;
        if (v != null && v.crossing == null)
          v.crossing = wr;
      end
      if (wr.ace == AW_EVICT || wr.w_count == wr.w_beats || wr.b_done)
        wr.b_ready = 1;
      if (wr.w_count == wr.w_beats)
        crossing_beats_in(sn, v);
    endfunction

    function void crossing_beats_in(tb_snoop sn, tb_entry v);
      if (sn != null && sn.state == SN_WAIT_W) begin
        snoop_without_data(sn);
        run_ar();
      end
      if (v != null && v.cr_done && v.keep && !v.data_known && v.crossing != null)
        victim_without_data(v);
    endfunction

    // a write that waited for no AC snoop may have gone ahead of a snoop
    // of its line that is still waiting to be looked up. The AC snoop has
    // not left, so rewind the snoop, look up the write and try the snoop
    // again. A read or victim entry of the line would have held the write
    // back.
    function bit write_first(tb_snoop sn);
      tb_entry wr;
      if (sn == null || sn.state != SN_AC || sn.overtaker == null || sn.found < 0)
        return 0;
      wr = sn.overtaker;
      if (wr.crossed_sn != sn || read_entry(sn.line) != null || victim_entry(sn.line) != null)
        return 0;
      count(wr.ace == AW_EVICT ? "Evict ahead of a waiting snoop" : "WriteBack ahead of a waiting snoop");
      sn.overtaker = null;
      sn.crossing = null;
      wr.crossed_sn = null;
      set_state(sn.line, sn.found);
      lookup_write(wr);
      if (wr.entry && wr.freed) begin
        wr.freed = 0;
        writes.push_back(wr);
      end
      snoop_try(sn);
      sn.fast = 0;
      if (wr.entry && wr.wack_done && wr.cancelled && !wr.req_sent)
        free_write(wr);
      run_ar();
      run_aw();
      return 1;
    endfunction

    function void lookup_write(tb_entry wr);
      int st;
      tb_snoop sn = snoop_on(wr.line);
      wr.looked_up = 1;
      st = lookup(wr.line);
      wr.prev_state = st;
      // a snoop answered shared from the tag may still wait to be looked up
      if (sn != null && sn.state == SN_RESP && sn.from_tag && sn.exp_shared && sn.overtaker == null)
        sn.overtaker = wr;
      if (wr.ace == AW_EVICT) begin
        set_state(wr.line, ST_I);
        late[wr.line] = wr;
        wr.b_ready = 1;
        return;
      end
      wr.entry = st == ST_U;
      if (!wr.entry)
        count("WriteBack of a line in S or I");
      set_state(wr.line, ST_I);
      late[wr.line] = wr;
      if (wr.w_count == wr.w_beats)
        w_done(wr);
    endfunction

    function void w(beat_t data, bit [31:0] strb, bit last);
      if (w_owner.size() == 0) begin
        w_early.push_back('{data, strb, last});
        return;
      end
      take_w(data, strb, last);
    endfunction

    function void take_w(beat_t data, bit [31:0] strb, bit last);
      tb_entry wr = w_owner[0];
      if (wr.w_count < 2)
        wr.wdata[wr.w_count] = data;
      if (strb != '1)
        wr.strobe_bad = 1;
      wr.w_count++;
      if (last != (wr.w_count == wr.w_beats))
        fail($sformatf("WLAST on beat %0d of %0d (bench)", wr.w_count - 1, wr.w_beats));
      if (wr.w_count == wr.w_beats) begin
        void'(w_owner.pop_front());
        if (wr.looked_up)
          w_done(wr);
      end
    endfunction

    function void w_done(tb_entry wr);
      if (wr.unsupported) begin
        wr.b_ready = 1;
        wr.bresp = RESP_SLVERR;
        return;
      end
      if (wr.crossed_sn != null || wr.crossed_v != null) begin
        wr.b_ready = 1;
        crossing_beats_in(wr.crossed_sn, wr.crossed_v);
        return;
      end
      if (wr.strobe_bad) begin
        wr.bresp = RESP_SLVERR;
        wr.b_ready = 1;
        if (wr.entry) begin
          wr.entry = 0;
          wr.freed = 1;
        end
        set_state(wr.line, wr.prev_state);
      end else
        wr.b_ready = 1;
      retry(wr.line);
    endfunction

    function void wack();
      tb_entry wr;
      if (wack_order.size() == 0) begin
        fail("WACK without a B response");
        return;
      end
      wr = wack_order.pop_front();
      wr.wack_done = 1;
      if (!wr.entry || wr.wbdata_done || (wr.cancelled && !wr.req_sent))
        free_write(wr);
    endfunction

    function void free_write(tb_entry wr);
      wr.freed = 1;
      drop(writes, wr);
      if (wr.hw_id >= 0 && by_id.exists(wr.hw_id) && by_id[wr.hw_id] == wr)
        by_id.delete(wr.hw_id);
      if (wr.cancelled && !wr.req_sent)
        may_request.push_back(wr);
      retry(wr.line);
    endfunction

    // snoops from the home agent

    function tb_snoop snoop(int op, line_t line, int tag);
      tb_snoop sn = new();
      if (snoops.exists(tag))
        fail($sformatf("snoop tag %h already in use (bench)", tag));
      if (snoop_on(line) != null)
        fail($sformatf("second snoop to line %h (bench)", line));
      sn.tag = tag;
      sn.op = op;
      sn.line = line;
      sn.born = cycle;
      sn.state = SN_AC;
      snoops[tag] = sn;
      snoop_try(sn);
      return sn;
    endfunction

    function void snoop_try(tb_snoop sn);
      line_t line = sn.line;
      tb_entry rd = read_entry(line);
      tb_entry wr = write_entry(line);
      tb_entry v = victim_entry(line);
      int st;
      bit first = sn.state != SN_WAIT;
      sn.state = SN_WAIT;
      sn.from_tag = 0;
      if (rd != null && rd.completed) begin
        if (first)
          count("snoop meets a read that has its data");
        return;
      end
      if (rd != null && first)
        count(rd.op == CLEAN_UNIQUE ? "snoop meets a CleanUnique waiting" : "snoop meets a read waiting");
      if (wr != null) begin
        if (wr.w_count < wr.w_beats) begin
          if (first)
            count("snoop waits for WriteBack beats");
          return;
        end
        if (!wr.comp && !wr.cancelled) begin
          count(wr.req_sent ? "snoop cancels a sent WriteBack" : "snoop cancels an unsent WriteBack");
          cancel(wr, sn, wr.wdata[0], wr.wdata[1]);
          return;
        end
        if (wr.comp && !wr.wbdata_done)
          return;
      end
      if (v != null) begin
        if (!v.cr_done || (v.keep && !v.data_known)) begin
          if (first)
            count("snoop waits for a victim's CR");
          return;
        end
        if (v.data_known && v.comp && !v.wbdata_done)
          return;
        if (v.data_known && !v.comp && !v.cancelled) begin
          count("snoop cancels a victim write-back");
          cancel(v, sn, v.vdata[0], v.vdata[1]);
          return;
        end
      end
      sn.fast = rd == null && wr == null && v == null && !loose.exists(line);
      sn.either = loose.exists(line);
      st = lookup(line);
      if (st == ST_I || (st == ST_S && sn.op == SNP_SHARED)) begin
        sn.state = SN_RESP;
        sn.from_tag = 1;
        sn.exp_data = 0;
        sn.exp_shared = st == ST_S;
        return;
      end
      sn.fast = 0;
      sn.state = SN_AC;
      sn.found = st;
      sn.from_unique = st == ST_U;
      // the state after a ReadShared is S whatever the cluster keeps
      if (st == ST_U && sn.op == SNP_SHARED) begin
        sn.ac_type = AC_READ_SHARED;
        set_state(line, ST_S);
        return;
      end
      sn.ac_type = AC_CLEAN_INVALID;
      invalidate(line);
    endfunction

    function void invalidate(line_t line);
      tb_entry rd;
      set_state(line, ST_I);
      rd = read_entry(line);
      if (rd != null) begin
        reserve(line, 1);
        if (rd.op == CLEAN_UNIQUE) begin
          rd.invalidated = 1;
          count("CleanUnique invalidated while waiting");
        end
      end
    endfunction

    function void cancel(tb_entry e, tb_snoop sn, beat_t d0, beat_t d1);
      e.cancelled = 1;
      sn.cancelled = e;
      sn.state = SN_RESP;
      sn.exp_data = 1;
      sn.exp_shared = 0;
      sn.exp_known = 1;
      sn.exp_beats[0] = d0;
      sn.exp_beats[1] = d1;
    endfunction

    // AC, CR and CD

    // a write of the line that took the shadow state before a victim choice
    // could have been seen at the ports
    function tb_entry late_write(line_t line);
      tb_entry wr;
      if (!late.exists(line) || state(line) != ST_I)
        return null;
      wr = late[line];
      if (wr.prev_state == ST_I || (wr.entry && wr.req_sent))
        return null;
      return wr;
    endfunction

    function void ac(bit [43:0] addr, int snoop);
      line_t line = addr[43:6];
      tb_snoop sn = snoop_on(line);
      tb_ac_item item = new();
      tb_entry v;
      tb_entry rd;
      tb_entry wr;
      tb_snoop behind;
      tb_entry overtaken;
      int key;
      if (addr[5:0] != 0)
        fail($sformatf("AC address %h not line aligned", addr));
      // a write accepted just before the snoop may still have been in the
      // port, where a head stuck for lack of entries holds back no snoop; the
      // snoop then went first and the write crosses its AC snoop
      wr = late_write(line);
      if (sn != null && sn.state == SN_RESP && wr != null && !wr.req_sent && !wr.b_done
          && (sn.from_tag || sn.cancelled == wr) && wr.born <= sn.born && !stopping
          && !(owed.exists(set_key(line)) && owed[set_key(line)] > 0)
          && (wr.prev_state == ST_U || (wr.prev_state == ST_S && sn.op == SNP_INVALID))
          && snoop == (sn.op == SNP_SHARED ? AC_READ_SHARED : AC_CLEAN_INVALID)) begin
        count("snoop ahead of a write accepted before it");
        if (sn.cancelled == wr) begin
          wr.cancelled = 0;
          sn.cancelled = null;
        end
        wr.entry = 0;
        set_state(line, wr.prev_state);
        sn.state = SN_WAIT;
        snoop_try(sn);
        overtaken = wr;
      end
      // CleanInvalid where this snoop needs ReadShared: an eviction chosen
      // before the snoop arrived, which the snoop then waits for
      if (sn != null && sn.state == SN_AC && snoop == AC_CLEAN_INVALID && sn.ac_type == AC_READ_SHARED
          && (stopping || (owed.exists(set_key(line)) && owed[set_key(line)] > 0))) begin
        count("victim chosen ahead of a snoop of its line");
        set_state(line, ST_U);
        sn.state = SN_WAIT;
        behind = sn;
        sn = null;
      end
      // CleanInvalid after a snoop that the shadow tag answered: no victim is
      // taken while a snoop is in flight, so the eviction came first and the
      // snoop waits for its CR and then finds I
      if (sn != null && sn.state == SN_RESP && sn.from_tag && snoop == AC_CLEAN_INVALID
          && (stopping || (owed.exists(set_key(line)) && owed[set_key(line)] > 0))) begin
        count("victim chosen ahead of a snoop answered from the tag");
        sn.state = SN_WAIT;
        behind = sn;
        sn = null;
      end
      if (sn != null && sn.state == SN_AC) begin
        if (sn.either)
          loose.delete(line);
        if (snoop != sn.ac_type)
          fail($sformatf("AC snoop %b for line %h, expected %b", 4'(snoop), line, 4'(sn.ac_type)));
        sn.state = SN_CR;
        // an eviction chosen just before this snoop arrived looks the same at
        // the ports; remember the line until its debt or request settles it
        if (snoop == AC_CLEAN_INVALID && (stopping || (owed.exists(set_key(line)) && owed[set_key(line)] > 0))) begin
          unsure.push_back(line);
          sn.unsure = 1;
        end
        item.sn = sn;
        ac_order.push_back(item);
        ac_sent++;
        if (overtaken != null)
          cross_write(overtaken, sn, null);
        return;
      end
      rd = read_entry(line);
      if (rd != null && (rd.req_sent || write_entry(line) != null || victim_entry(line) != null))
        rd = null;
      wr = late_write(line);
      if (sn != null && sn.state != SN_WAIT)
        fail($sformatf("AC snoop %b for line %h, whose snoop (tag %h) needs none in its state (%s)", 4'(snoop),
                       line, sn.tag, sn.state.name()));
      else if (snoop != AC_CLEAN_INVALID)
        fail($sformatf("unexpected AC snoop %b for line %h", 4'(snoop), line));
      else if (state(line) == ST_I && wr == null)
        fail($sformatf("eviction of line %h that the shadow tag does not hold", line));
      else if (has_entry(line) && rd == null && wr == null)
        fail($sformatf("eviction of line %h that has a transient entry", line));
      // a CleanUnique answered at once holds its line until its RACK
      foreach (reads[i])
        if (reads[i].at_once && reads[i].line == line && reads[i].r_done && !reads[i].rack_done)
          fail($sformatf("eviction of line %h after the R of its CleanUnique answered at once (ID %0d) and before its RACK",
                         line, reads[i].axi_id));
      key = set_key(line);
      if (owed.exists(key) && owed[key] > 0) begin
        owed[key]--;
        if (owed[key] == 0)
          foreach (unsure[i])
            if (set_key(unsure[i]) == key) begin
              unsure.delete(i);
              break;
            end
      end
      else if (write_before_read(key, line))
        count("victim chosen ahead of an older write of its set");
      else if (!stopping)
        fail($sformatf("eviction of line %h from bank %0d set %0d, which has a free way (%s)",
                       line, line[1:0], line[9:2], set_text(key)));
      count(stopping ? "flush eviction" : "victim eviction");
      if (rd != null)
        count("victim chosen ahead of a read of its line");
      if (wr != null)
        count("victim chosen ahead of a write of its line");
      v = new();
      v.kind = E_VICTIM;
      v.line = line;
      v.born = cycle;
      v.was_unique = state(line) == ST_U || (wr != null && wr.prev_state == ST_U);
      set_state(line, ST_I);
      // a read of the line whose request has not left was looked up after
      // the victim choice, so it waits behind the eviction and finds I
      if (rd != null) begin
        if (rd.op == CLEAN_UNIQUE) begin
          rd.entry = 0;
          rd.op = -1;
          rd.r_beats = 1;
          rd.rresp = RESP_OKAY;
          rd.has_data = 1;
        end else begin
          reserve(line, 1);
          if (!owed.exists(key))
            owed[key] = 0;
          owed[key]++;
        end
      end
      // likewise a WriteBack or Evict that was looked up after the choice
      // crossed the eviction's AC snoop
      if (wr != null) begin
        late.delete(line);
        wr.prev_state = ST_I;
        wr.entry = 0;
        wr.b_ready = wr.b_done;
        cross_write(wr, null, v);
      end
      victims.push_back(v);
      // such a write whose WACK has come is done
      if (wr != null && wr.wack_done)
        free_write(wr);
      if (behind != null)
        snoop_try(behind);
      item.v = v;
      ac_order.push_back(item);
      ac_sent++;
    endfunction

    function void cr(int resp);
      tb_ac_item x;
      bit error;
      bit transfer;
      if (ac_order.size() == 0) begin
        fail("CR response without an AC snoop (bench)");
        return;
      end
      x = ac_order.pop_front();
      error = (resp & CR_ERROR) != 0;
      transfer = (resp & CR_DATA) != 0;
      if (error)
        protocol_errors++;
      if (x.sn != null) begin
        tb_snoop sn = x.sn;
        sn.shared = 0;
        if (sn.ac_type == AC_READ_SHARED)
          sn.shared = 1;
        sn.cr = resp;
        sn.keep = transfer && !error;
        // a victim of a line in S drops the cluster's data
        sn.data_optional = sn.unsure && !sn.from_unique && sn.keep;
        if (transfer) begin
          sn.state = SN_CD;
          want_cd(x);
        end else
          snoop_without_data(sn);
        run_ar();
        run_aw();
        return;
      end
      x.v.cr_done = 1;
      x.v.keep = transfer && !error && x.v.was_unique;
      if (transfer)
        want_cd(x);
      else
        victim_without_data(x.v);
    endfunction

    // an AC answer without data takes the W beats of a WriteBack that crossed
    // the AC snoop, when the line was in U
    function void snoop_without_data(tb_snoop sn);
      tb_entry wr = sn.crossing;
      sn.exp_shared = sn.shared;
      if (wr == null) begin
        sn.state = SN_RESP;
        sn.exp_data = 0;
      end else if (wr.w_count == wr.w_beats) begin
        count("W beats answer a snoop");
        sn.state = SN_RESP;
        sn.exp_data = 1;
        sn.exp_known = 1;
        sn.exp_beats = wr.wdata;
      end else begin
        count("CR before the kept W beats of a snoop");
        sn.state = SN_WAIT_W;
      end
    endfunction

    function void victim_without_data(tb_entry v);
      tb_entry wr = v.crossing;
      if (wr == null) begin
        free_victim(v);
        return;
      end
      v.keep = 1;
      if (wr.w_count == wr.w_beats) begin
        count("W beats answer a victim eviction");
        v.vdata = wr.wdata;
        v.data_known = 1;
        retry(v.line);
      end else
        count("CR before the kept W beats of a victim");
    endfunction

    function void want_cd(tb_ac_item x);
      cd_owner.push_back(x);
      while (cd_early.size() > 0 && cd_owner.size() > 0) begin
        cd_beat_t b = cd_early.pop_front();
        take_cd(b.data, b.last);
      end
    endfunction

    function void cd(beat_t data, bit last);
      if (cd_owner.size() == 0) begin
        cd_early.push_back('{data, last});
        return;
      end
      take_cd(data, last);
      run_ar();
      run_aw();
    endfunction

    function void take_cd(beat_t data, bit last);
      tb_ac_item x = cd_owner[0];
      int n;
      if (x.sn != null) begin
        x.sn.cd[x.sn.cd_count] = data;
        n = ++x.sn.cd_count;
      end else begin
        x.v.vdata[x.v.cd_count] = data;
        n = ++x.v.cd_count;
      end
      if (last != (n == 2))
        fail("CDLAST on the wrong beat (bench)");
      if (n < 2)
        return;
      void'(cd_owner.pop_front());
      if (x.sn != null) begin
        if (x.sn.keep) begin
          x.sn.state = SN_RESP;
          x.sn.exp_data = 1;
          x.sn.exp_shared = x.sn.shared;
          x.sn.exp_known = 1;
          x.sn.exp_beats = x.sn.cd;
        end else
          snoop_without_data(x.sn);
        return;
      end
      if (x.v.keep) begin
        x.v.data_known = 1;
        retry(x.v.line);
      end else
        victim_without_data(x.v);
    endfunction

    function void free_victim(tb_entry v);
      v.freed = 1;
      drop(victims, v);
      if (v.hw_id >= 0 && by_id.exists(v.hw_id) && by_id[v.hw_id] == v)
        by_id.delete(v.hw_id);
      if (v.cancelled && !v.req_sent)
        may_request.push_back(v);
      retry(v.line);
    endfunction

    // completions from the home agent

    function void dat(int kind, int id, beat_t data, bit last);
      int want;
      if (!dat_active) begin
        dat_active = 1;
        dat_kind = kind;
        dat_id = id;
        dat_count = 0;
      end
      if (dat_count < 2)
        dat_beats[dat_count] = data;
      if (dat_count == 0)
        first_beat(kind, id, data);
      dat_count++;
      if (!last)
        return;
      dat_active = 0;
      want = dat_kind == COMP ? 1 : 2;
      if (dat_count != want) begin
        protocol_errors++;
        return;
      end
      completion(dat_kind, dat_id, dat_beats[0], dat_beats[1]);
    endfunction

    // R may start as soon as the first beat of a data completion is in
    function void first_beat(int kind, int id, beat_t data);
      tb_entry x = by_id.exists(id) ? by_id[id] : null;
      if (x == null || x.kind != E_READ || !x.req_sent || x.completed)
        return;
      if (!((x.op == RD_SHARED && kind inside {DATA_S, DATA_E}) || (x.op == RD_UNIQUE && kind inside {DATA_E, DATA_M})))
        return;
      x.r_avail = 1;
      x.r_beats = 2;
      x.r_known = 1;
      x.rdata[0] = data;
      x.rresp = RESP_OKAY | (kind == DATA_S ? R_IS_SHARED : 0) | (kind == DATA_M ? R_PASS_DIRTY : 0);
    endfunction

    function void completion(int kind, int id, beat_t d0, beat_t d1);
      tb_entry x = by_id.exists(id) ? by_id[id] : null;
      if (x != null && x.kind == E_READ && x.req_sent && !x.completed) begin
        read_completion(x, kind, d0, d1);
        return;
      end
      if (x != null && x.kind != E_READ && x.req_sent && !x.comp && kind == COMP) begin
        x.comp = 1;
        return;
      end
      protocol_errors++;
    endfunction

    // outputs of the agent

    function void req(int op, line_t line, int id);
      tb_entry x;
      tb_snoop sn;
      if (id >= tb_entries)
        fail($sformatf("request entry number %0d beyond TB_ENTRIES %0d", id, tb_entries));
      if (by_id.exists(id))
        fail($sformatf("request line %h reuses entry number %0d, still in use for line %h",
                       line, id, by_id[id].line));
      // the request of a WriteBack that went ahead of a waiting snoop; an
      // unsettled eviction of the line would match too, so look first
      sn = snoop_on(line);
      if (op == WRITEBACK && sn != null && sn.state == SN_AC && sn.overtaker != null && sn.found == ST_U
          && sn.overtaker.ace == AW_WRITEBACK && sn.overtaker.w_count == sn.overtaker.w_beats)
        void'(write_first(sn));
      x = match_request(op, line);
      if (x == null) begin
        string why = "";
        foreach (ar_wait[i])
          if (ar_wait[i].line == line)
            why = $sformatf(" (its AR waits behind the AR of line %h, %s)", ar_wait[0].line,
                            blocked_text(ar_wait[0].line));
        fail($sformatf("unexpected request op %0d line %h entry %0d%s", op, line, id, why));
        return;
      end
      if (x.kind == E_VICTIM)
        count("victim write-back");
      if (x.kind == E_READ && !older_reads_have_data(x))
        fail($sformatf("read of line %h sent before an older read of ID %0d has its data", line, x.axi_id));
      x.req_sent = 1;
      x.hw_id = id;
      by_id[id] = x;
      foreach (may_request[i])
        if (may_request[i] == x) begin
          may_request.delete(i);
          x.freed = 0;
          if (x.kind == E_WRITE)
            writes.push_back(x);
          else
            victims.push_back(x);
          break;
        end
    endfunction

    function tb_entry match_request(int op, line_t line);
      if (op != WRITEBACK) begin
        foreach (reads[i])
          if (reads[i].entry && reads[i].looked_up && !reads[i].req_sent && reads[i].line == line
              && reads[i].op == op)
            return reads[i];
        return null;
      end
      foreach (writes[i])
        if (writes[i].entry && !writes[i].freed && !writes[i].req_sent && writes[i].line == line
            && writes[i].w_count == writes[i].w_beats)
          return writes[i];
      foreach (victims[i])
        if (!victims[i].freed && !victims[i].req_sent && victims[i].line == line && victims[i].data_known)
          return victims[i];
      foreach (may_request[i])
        if (may_request[i].line == line)
          return may_request[i];
      foreach (unsure[i])
        if (unsure[i] == line && !has_entry(line)) begin
          tb_entry v = new();
          int key = set_key(line);
          v.kind = E_VICTIM;
          v.line = line;
          v.born = cycle;
          v.cr_done = 1;
          v.cancelled = 1;
          unsure.delete(i);
          if (owed.exists(key) && owed[key] > 0)
            owed[key]--;
          victims.push_back(v);
          return v;
        end
      return null;
    endfunction

    function void rsp(int kind, int id, bit has_data, bit shared, beat_t data, bit last);
      if (kind == 3)
        fail("response kind 3");
      if (kind != SNP_RESP && shared)
        fail($sformatf("shared set on response kind %0d", kind));
      if (kind != SNP_RESP && id[7:6] != 0)
        fail($sformatf("response kind %0d with entry number %h", kind, id));
      if (!has_data && data != 0)
        fail($sformatf("response kind %0d id %h without data carries non-zero data", kind, id));
      if (!rsp_active) begin
        if (has_data && last)
          fail($sformatf("response kind %0d id %h with data has one beat", kind, id));
        if (!has_data && !last)
          fail($sformatf("response kind %0d id %h without data is not one beat", kind, id));
        if (!last) begin
          rsp_active = 1;
          rsp_kind = kind;
          rsp_id = id;
          rsp_has_data = has_data;
          rsp_shared = shared;
          rsp_first = data;
          return;
        end
        response(kind, id, has_data, shared, data, '0);
        return;
      end
      if (kind != rsp_kind || id != rsp_id || has_data != rsp_has_data || shared != rsp_shared)
        fail($sformatf("second beat (kind %0d id %h) differs from the first (kind %0d id %h)",
                       kind, id, rsp_kind, rsp_id));
      if (!last)
        fail("response with data longer than two beats");
      rsp_active = 0;
      response(rsp_kind, rsp_id, rsp_has_data, rsp_shared, rsp_first, data);
    endfunction

    function void response(int kind, int id, bit has_data, bit shared, beat_t d0, beat_t d1);
      tb_entry x;
      if (kind == SNP_RESP) begin
        tb_snoop sn = snoops.exists(id) ? snoops[id] : null;
        if (sn == null) begin
          fail($sformatf("SNP_RESP for tag %h that has no snoop", id));
          return;
        end
        // an answer with no AC snoop sent: the write may have gone first
        if (sn.state == SN_AC && !(sn.either && !has_data && !shared))
          void'(write_first(sn));
        if (sn.either && !has_data && !shared && (sn.state == SN_AC || sn.state == SN_RESP)) begin
          // the line was taken as I
          if (sn.state == SN_AC)
            sn.state = SN_RESP;
          set_state(sn.line, ST_I);
        end else if (sn.either && sn.state == SN_RESP && !has_data && shared)
          loose.delete(sn.line);
        else if (sn.state == SN_RESP && sn.from_tag && sn.overtaker != null && sn.exp_shared && !has_data && !shared)
          count("write ahead of a snoop answered from the tag");
        else if (sn.state != SN_RESP)
          fail($sformatf("SNP_RESP for tag %h line %h before its answer is known (state %s)",
                         id, sn.line, sn.state.name()));
        else if ((has_data != sn.exp_data && !(sn.data_optional && !has_data)) || shared != sn.exp_shared)
          fail($sformatf("SNP_RESP tag %h line %h: data %0d shared %0d, expected data %0d shared %0d",
                         id, sn.line, has_data, shared, sn.exp_data, sn.exp_shared));
        else if (has_data && sn.exp_known && (d0 != sn.exp_beats[0] || d1 != sn.exp_beats[1]))
          fail($sformatf("SNP_RESP tag %h line %h: data is not the line's (version %0d, expected %0d)",
                         id, sn.line, beat_version(d0), beat_version(sn.exp_beats[0])));
        snoops.delete(id);
        snoops_answered++;
        if (sn.cancelled != null && sn.cancelled.kind == E_VICTIM && !sn.cancelled.req_sent)
          free_victim(sn.cancelled);
        retry(sn.line);
        return;
      end
      x = by_id.exists(id) ? by_id[id] : null;
      if (kind == COMP_ACK) begin
        if (x == null || x.kind != E_READ || !x.rack_done) begin
          fail($sformatf("COMP_ACK for entry %0d that has no acknowledged read", id));
          return;
        end
        by_id.delete(id);
        drop(reads, x);
        retry(x.line);
        return;
      end
      if (x == null || x.kind == E_READ || !x.comp || x.wbdata_done) begin
        fail($sformatf("WB_DATA for entry %0d that has no write-back go", id));
        return;
      end
      if (has_data == x.cancelled)
        fail($sformatf("WB_DATA for entry %0d line %h: data %0d, but the write-back is %s",
                       id, x.line, has_data, x.cancelled ? "cancelled" : "not cancelled"));
      else if (has_data) begin
        beat_t w0 = x.kind == E_WRITE ? x.wdata[0] : x.vdata[0];
        beat_t w1 = x.kind == E_WRITE ? x.wdata[1] : x.vdata[1];
        if (d0 != w0 || d1 != w1)
          fail($sformatf("WB_DATA for entry %0d line %h: data is not the line's", id, x.line));
      end
      x.wbdata_done = 1;
      if (x.kind == E_VICTIM)
        free_victim(x);
      else if (x.wack_done)
        free_write(x);
      else
        retry(x.line);
    endfunction

    function tb_entry r(int axi_id, beat_t data, int resp, bit last);
      tb_entry rd = r_busy;
      beat_t want;
      if (rd != null && rd.axi_id != axi_id) begin
        fail($sformatf("R beat of ID %0d inside the response of ID %0d", axi_id, rd.axi_id));
        return null;
      end
      if (rd == null) begin
        foreach (reads[i])
          if (reads[i].axi_id == axi_id && !reads[i].r_done) begin
            rd = reads[i];
            break;
          end
        if (rd == null) begin
          fail($sformatf("R beat of ID %0d with no read outstanding", axi_id));
          return null;
        end
        r_busy = rd;
        rd.r_pos = 0;
        // a CleanUnique whose AR the port held while a later SNP_INVALID of
        // its line went first finds the line in I and is answered at once
        if (rd.op == CLEAN_UNIQUE && rd.entry && !rd.req_sent && rd.invalidated) begin
          count("CleanUnique looked up after a later snoop");
          rd.entry = 0;
          rd.op = -1;
          rd.r_beats = 1;
          rd.rresp = RESP_OKAY;
          rd.has_data = 1;
          reserve(rd.line, 0);
        end
      end
      if (rd.r_pos >= (rd.has_data ? rd.r_beats : rd.r_avail))
        fail($sformatf("R beat %0d of ID %0d line %h before that beat of its data has arrived", rd.r_pos, axi_id,
                       rd.line));
      if (resp != rd.rresp)
        fail($sformatf("R ID %0d line %h beat %0d: RRESP %b, expected %b", axi_id, rd.line, rd.r_pos,
                       4'(resp), 4'(rd.rresp)));
      want = rd.r_pos < 2 ? rd.rdata[rd.r_pos] : '0;
      if (rd.r_known && data != want)
        fail($sformatf("R ID %0d line %h beat %0d: data is not the completion's", axi_id, rd.line, rd.r_pos));
      rd.r_pos++;
      if (last != (rd.r_pos == rd.r_beats))
        fail($sformatf("R ID %0d line %h: RLAST %0d on beat %0d of %0d", axi_id, rd.line, last,
                       rd.r_pos - 1, rd.r_beats));
      if (last || rd.r_pos >= rd.r_beats) begin
        rd.r_done = 1;
        r_busy = null;
        rack_order.push_back(rd);
      end
      return rd;
    endfunction

    function void b(int axi_id, int resp);
      tb_entry wr;
      foreach (writes[i])
        if (writes[i].axi_id == axi_id && !writes[i].b_done) begin
          wr = writes[i];
          break;
        end
      if (wr == null) begin
        fail($sformatf("B of ID %0d with no write outstanding", axi_id));
        return;
      end
      if (!wr.b_ready)
        fail($sformatf("B of ID %0d line %h before it is due", axi_id, wr.line));
      if (resp != wr.bresp)
        fail($sformatf("B of ID %0d line %h: BRESP %b, expected %b", axi_id, wr.line, 2'(resp),
                       2'(wr.bresp)));
      wr.b_done = 1;
      wack_order.push_back(wr);
    endfunction

    // queries

    function string coverage();
      string text = "";
      foreach (hits[k]) begin
        string name = k;
        while (name.len() < 44)
          name = {name, " "};
        text = {text, $sformatf("\n  %s %0d", name, hits[k])};
      end
      return text;
    endfunction

    function bit owes();
      foreach (owed[k]) begin
        int settled = 0;
        foreach (unsure[i])
          if (set_key(unsure[i]) == k)
            settled++;
        if (owed[k] > settled)
          return 1;
      end
      return 0;
    endfunction

    function bit idle();
      return reads.size() == 0 && writes.size() == 0 && victims.size() == 0 && snoops.num() == 0
             && ac_order.size() == 0 && rack_order.size() == 0 && wack_order.size() == 0 && !owes();
    endfunction

    function void report_outstanding(longint older_than);
      foreach (reads[i])
        if (cycle - reads[i].born >= older_than)
          fail($sformatf("read ID %0d line %h outstanding since cycle %0d (request %0d data %0d R %0d RACK %0d)",
                         reads[i].axi_id, reads[i].line, reads[i].born, reads[i].req_sent,
                         reads[i].has_data, reads[i].r_done, reads[i].rack_done));
      foreach (writes[i])
        if (cycle - writes[i].born >= older_than)
          fail($sformatf("write ID %0d line %h outstanding since cycle %0d (W %0d/%0d request %0d COMP %0d B %0d)",
                         writes[i].axi_id, writes[i].line, writes[i].born, writes[i].w_count,
                         writes[i].w_beats, writes[i].req_sent, writes[i].comp, writes[i].b_done));
      foreach (victims[i])
        if (cycle - victims[i].born >= older_than)
          fail($sformatf("victim eviction of line %h outstanding since cycle %0d (CR %0d request %0d)",
                         victims[i].line, victims[i].born, victims[i].cr_done, victims[i].req_sent));
      foreach (snoops[t])
        if (cycle - snoops[t].born >= older_than)
          fail($sformatf("snoop tag %h line %h unanswered since cycle %0d (%s)", t, snoops[t].line,
                         snoops[t].born, snoops[t].state.name()));
      if (older_than == 0 && owes())
        fail("a victim eviction was due and did not come");
    endfunction

  endclass

endpackage
