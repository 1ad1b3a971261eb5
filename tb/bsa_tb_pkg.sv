`timescale 1ns / 1ps

package bsa_tb_pkg;

  // cpu side encodings
  localparam int RD_SHARED = 0;
  localparam int RD_UNIQUE = 1;
  localparam int CLEAN_UNIQUE = 2;
  localparam int WRITEBACK = 3;
  localparam int SNP_SHARED = 0;
  localparam int SNP_INVALID = 1;
  localparam int SNP_RESP = 0;
  localparam int COMP_ACK = 1;
  localparam int WB_DATA = 2;
  localparam int DATA_S = 0;
  localparam int DATA_E = 1;
  localparam int DATA_M = 2;
  localparam int COMP = 3;

  // ace encodings
  localparam int AR_READ_SHARED = 4'b0001;
  localparam int AR_READ_CLEAN = 4'b0010;
  localparam int AR_READ_NSD = 4'b0011;
  localparam int AR_READ_UNIQUE = 4'b0111;
  localparam int AR_CLEAN_UNIQUE = 4'b1011;
  localparam int AW_WRITEBACK = 3'b011;
  localparam int AW_EVICT = 3'b100;
  localparam int AC_READ_SHARED = 4'b0001;
  localparam int AC_CLEAN_INVALID = 4'b1001;
  localparam int RESP_OKAY = 0;
  localparam int RESP_SLVERR = 2;
  localparam int R_PASS_DIRTY = 4;
  localparam int R_IS_SHARED = 8;
  localparam int CR_DATA = 1;
  localparam int CR_ERROR = 2;
  localparam int CR_PASS_DIRTY = 4;
  localparam int CR_IS_SHARED = 8;
  localparam int CR_WAS_UNIQUE = 16;

  // registers
  localparam int REG_ID = 0;
  localparam int REG_CONTROL = 1;
  localparam int REG_STATUS = 2;
  localparam int REG_VALID_LINES = 3;
  localparam int REG_PARITY_ERRORS = 4;
  localparam int REG_PARITY_WHERE = 5;
  localparam int REG_PROTOCOL_ERRORS = 6;
  localparam int REG_BIST_FAIL = 7;
  localparam int REG_TB_ENTRIES = 8;
  localparam int REG_SNOOPS = 9;
  localparam int REG_AC_SNOOPS = 10;
  localparam int REG_TAG_ACCESSES = 11;
  localparam int REG_TAG_WAITING = 12;
  localparam int ID_VALUE = 32'h4253_4101;

  localparam int ST_READY = 0;
  localparam int ST_STOPPED = 1;
  localparam int ST_IDLE = 2;
  localparam int ST_ISOLATED = 3;
  localparam int ST_BIST_BUSY = 4;
  localparam int ST_BIST_DONE = 5;
  localparam int ST_BIST_PASS = 6;
  localparam int ST_IGNORED_RESET = 7;

  // home agent transactions: the agent's requests, then the CPU's own
  localparam int A_RD_SHARED = 0;
  localparam int A_RD_UNIQUE = 1;
  localparam int A_CLEAN_UNIQUE = 2;
  localparam int A_WRITEBACK = 3;
  localparam int C_RD_SHARED = 4;
  localparam int C_RD_UNIQUE = 5;
  localparam int C_WRITE = 6;
  localparam int C_EVICT = 7;

  // cluster cache states
  localparam int L_I = 0;
  localparam int L_SC = 1;
  localparam int L_SD = 2;
  localparam int L_UC = 3;
  localparam int L_UD = 4;

  // monitored channels
  localparam int NCH = 12;
  localparam int CH_REQ = 0;
  localparam int CH_RSP = 1;
  localparam int CH_SNP = 2;
  localparam int CH_DAT = 3;
  localparam int CH_AR = 4;
  localparam int CH_AW = 5;
  localparam int CH_W = 6;
  localparam int CH_R = 7;
  localparam int CH_B = 8;
  localparam int CH_AC = 9;
  localparam int CH_CR = 10;
  localparam int CH_CD = 11;

  localparam int WAYS = 8;
  localparam int FAST_BOUND = 6;

  typedef bit [255:0] beat_t;
  typedef bit [37:0] line_t;

  class home_txn;
    int kind;
    line_t line;
    int id;
    longint eligible;
    bit probe;
    bit started;
    bit done;
    int snoop_op;
    home_txn hold_for;
    bit holding;
  endclass

  // run state shared by the bench modules
  longint cycle;
  int errors;
  int error_limit = 30;
  string test_name = "";

  function automatic void fail(string msg);
    errors++;
    if (errors <= error_limit)
      $display("ERROR %0.3f ns cycle %0d: %s", $realtime, cycle, msg);
    if (errors == error_limit)
      $display("ERROR further errors are counted but not printed");
  endfunction

  function automatic void note(string msg);
    $display("NOTE %0.3f ns cycle %0d: %s", $realtime, cycle, msg);
  endfunction

  // xorshift64*, so that both simulators draw the same sequence
  longint unsigned rng_state = 64'h9e37_79b9_7f4a_7c15;

  function automatic void seed_random(int unsigned value);
    rng_state = 64'h9e37_79b9_7f4a_7c15 ^ {value, ~value};
    if (rng_state == 0)
      rng_state = 1;
    repeat (4) void'(rand32());
  endfunction

  function automatic int unsigned rand32();
    longint unsigned x = rng_state;
    x ^= x >> 12;
    x ^= x << 25;
    x ^= x >> 27;
    rng_state = x;
    return 32'((x * 64'h2545_f491_4f6c_dd1d) >> 32);
  endfunction

  function automatic int unsigned below(int unsigned n);
    if (n <= 1)
      return 0;
    return rand32() % n;
  endfunction

  function automatic int unsigned between(int unsigned lo, int unsigned hi);
    return lo + below(hi - lo + 1);
  endfunction

  function automatic bit chance(int pct);
    if (pct >= 100)
      return 1;
    if (pct <= 0)
      return 0;
    return below(100) < pct;
  endfunction

  // line values: every writer bumps the line's version, and every reader
  // must see the latest one
  int unsigned latest[line_t];

  function automatic int unsigned version_of(line_t line);
    return latest.exists(line) ? latest[line] : 0;
  endfunction

  function automatic int unsigned bump(line_t line);
    latest[line] = version_of(line) + 1;
    return latest[line];
  endfunction

  function automatic bit [31:0] mix(bit [31:0] a, bit [31:0] b);
    bit [31:0] h = a ^ (b * 32'h9e37_79b1);
    h ^= h >> 15;
    h *= 32'h85eb_ca6b;
    h ^= h >> 13;
    return h;
  endfunction

  function automatic beat_t line_beat(line_t line, int unsigned version, int beat);
    beat_t d;
    bit [31:0] fill = mix(mix(line[31:0], version), 32'(beat * 8 + 9));
    d[31:0] = {fill[15:0], 16'(version)};
    d[63:32] = line[31:0];
    d[95:64] = {fill[31:7], 1'(beat), line[37:32]};
    for (int i = 3; i < 8; i++)
      d[i*32 +: 32] = mix(mix(line[31:0], version), 32'(beat * 8 + i));
    return d;
  endfunction

  function automatic int unsigned beat_version(beat_t d);
    return d[15:0];
  endfunction

  function automatic bit line_data_ok(line_t line, int unsigned version, beat_t d0, beat_t d1);
    return d0 == line_beat(line, version, 0) && d1 == line_beat(line, version, 1);
  endfunction

  // a reader checks the line against the latest version
  function automatic bit check_line(string who, line_t line, beat_t d0, beat_t d1);
    int unsigned want = version_of(line);
    if (line_data_ok(line, want, d0, d1))
      return 1;
    if (line_data_ok(line, beat_version(d0), d0, d1))
      fail($sformatf("%s: line %h has version %0d, latest is %0d", who, line, beat_version(d0), want));
    else
      fail($sformatf("%s: line %h data corrupt (not any version of the line), latest is %0d", who, line, want));
    return 0;
  endfunction

  function automatic line_t line_of(int bank, int set, int tag);
    return line_t'({tag, 8'(set), 2'(bank)});
  endfunction

  function automatic int set_key(line_t line);
    return int'(line[9:0]);
  endfunction

endpackage
