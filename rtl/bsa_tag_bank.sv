module bsa_tag_bank
  import bsa_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   scan_en,

  // clear and parity control
  input  logic                                   clear,
  output logic                                   ready,
  input  logic                                   parity_check,
  input  logic                                   parity_inject,

  // ways whose line is held for a snoop or a response still inside
  input  logic [TAG_PINS-1:0]                    pin_valid,
  input  logic [TAG_PINS-1:0][SET_BITS-1:0]      pin_set,
  input  logic [TAG_PINS-1:0][2:0]               pin_way,

  // operation, read at the next edge
  input  logic                                   op_valid,
  output logic                                   op_ready,
  output logic                                   snoop_ready,
  input  logic [2:0]                             op_kind,
  input  logic [SET_BITS-1:0]                    op_set,
  input  logic [TAG_BITS-1:0]                    op_tag,
  input  logic [2:0]                             op_way,
  input  logic [2:0]                             op_state,

  // decision, two cycles after the read
  output logic [SET_BITS-1:0]                    result_set,
  output logic                                   result_hit,
  output logic [2:0]                             result_state,
  output logic [2:0]                             result_way,
  output logic [2:0]                             result_match_way,
  output logic                                   result_write,
  output logic                                   result_victim,
  output logic [2:0]                             result_old_state,
  output logic [TAG_BITS-1:0]                    result_victim_tag,
  output logic                                   result_retry,
  output logic                                   result_rematch,
  output logic [3:0]                             result_parity_errors,
  input  logic                                   snoop_commit,
  input  logic                                   snoop_pin,

  // valid lines and activity
  output logic                                   count_up,
  output logic                                   count_down,
  output logic                                   access,
  output logic                                   waiting,

  // bist
  input  logic                                   bist_sel,
  input  logic                                   bist_ce,
  input  logic                                   bist_we,
  input  logic [7:0]                             bist_addr,
  input  logic                                   bist_pattern,
  input  logic                                   bist_check,
  input  logic                                   bist_expect,
  input  logic                                   bist_clear,
  output logic [1:0]                             bist_fail
);

  localparam int WORD_BITS = 128;
  localparam int RAM_WAYS = 4;

  // a read of a line that the way already holds keeps the line held, and
  // snoops see it as S or U until the read's update
  localparam logic [2:0] SHADOW_RS = 3'b110;
  localparam logic [2:0] SHADOW_RU = 3'b111;

  function automatic logic holds(input logic [2:0] state);
    return (state == SHADOW_S) || (state == SHADOW_U) || (state == SHADOW_C)
        || (state == SHADOW_RS) || (state == SHADOW_RU);
  endfunction

  function automatic logic [2:0] seen(input logic [2:0] state);
    logic [2:0] view;
    view = state;
    if (state == SHADOW_RS) begin
      view = SHADOW_S;
    end else if (state == SHADOW_RU) begin
      view = SHADOW_U;
    end
    return view;
  endfunction

  function automatic logic reading(input logic [2:0] state);
    return (state == SHADOW_RS) || (state == SHADOW_RU);
  endfunction

  // clear
  logic                clearing;
  logic [SET_BITS-1:0] clear_set;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clearing <= 1'b1;
      clear_set <= '0;
    end else if (clear) begin
      clearing <= 1'b1;
      clear_set <= '0;
    end else if (clearing) begin
      clear_set <= clear_set + 1'b1;
      if (clear_set == '1) begin
        clearing <= 1'b0;
      end
    end
  end

  assign ready = !clearing;

  // write buffer, one word for each sram, and the older word that a
  // decision pushed out while reads held the port
  logic [1:0]                    buffer_valid;
  logic [1:0][SET_BITS-1:0]      buffer_set;
  logic [1:0][WORD_BITS-1:0]     buffer_word;
  logic [1:0]                    spill_valid;
  logic [1:0][SET_BITS-1:0]      spill_set;
  logic [1:0][WORD_BITS-1:0]     spill_word;

  // pipeline registers
  logic                          s2_valid;
  logic [2:0]                    s2_kind;
  logic [SET_BITS-1:0]           s2_set;
  logic [TAG_BITS-1:0]           s2_tag;
  logic [2:0]                    s2_way;
  logic [2:0]                    s2_state;

  logic                          s3_valid;
  logic [2:0]                    s3_kind;
  logic [SET_BITS-1:0]           s3_set;
  logic [TAG_BITS-1:0]           s3_tag;
  logic [2:0]                    s3_way;
  logic [2:0]                    s3_state;
  logic [1:0][WORD_BITS-1:0]     s3_word;
  logic [WAYS-1:0]               s3_match;
  logic [WAYS-1:0][2:0]          s3_way_state;
  logic [WAYS-1:0]               s3_error;
  logic [WAYS-1:0]               s3_pin;
  logic                          s3_same_line;

  // the write loaded into the buffer at the last edge
  logic [2:0]                    last_way;
  logic [2:0]                    last_state;
  logic                          last_evict;
  logic                          last_pin;

  logic [2:0]                    victim_pointer;

  // port: reads go first, and a buffered write of another set moves to the
  // spill word when the decision of this cycle loads the buffer; a snoop read
  // waits only when both words of one sram hold other sets, which a write
  // must drain first
  logic read_allowed;
  logic read;
  logic write;
  logic buffers_full;
  logic buffers_reserved;
  logic op_is_snoop;

  assign buffers_full = (buffer_valid[0] && buffer_set[0] != s3_set && spill_valid[0] && spill_set[0] != s3_set)
                      || (buffer_valid[1] && buffer_set[1] != s3_set && spill_valid[1] && spill_set[1] != s3_set);
  assign read_allowed = !clearing && !(s3_valid && buffers_full);

  // other reads leave a word free for the decision that follows them, so a
  // snoop with no other snoop in the three cycles before it never waits
  logic [1:0] buffer_other;
  logic [1:0] spill_other;

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      buffer_other[r] = buffer_valid[r] && !(s3_valid && buffer_set[r] == s3_set);
      spill_other[r] = spill_valid[r] && !(s3_valid && spill_set[r] == s3_set);
    end
  end

  assign buffers_reserved = s3_valid ? ((buffer_other | spill_other) != 2'b00)
                                     : ((buffer_valid & spill_valid) != 2'b00);

  assign snoop_ready = read_allowed;
  assign op_ready = read_allowed && !buffers_reserved;
  assign op_is_snoop = (op_kind == TAG_SNOOP_SHARED) || (op_kind == TAG_SNOOP_INVALID);
  assign read = op_valid && read_allowed && (op_is_snoop || !buffers_reserved);
  assign write = !clearing && !read && ((buffer_valid | spill_valid) != 2'b00);

  assign access = clearing || read || write;
  assign waiting = clearing || op_valid || ((buffer_valid | spill_valid) != 2'b00);

  // the spill word is older, so it is written first
  logic [1:0] write_spill;
  logic [1:0] write_buffer;

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      write_spill[r] = write && spill_valid[r];
      write_buffer[r] = write && !spill_valid[r] && buffer_valid[r];
    end
  end

  // srams
  logic [1:0]                ram_ce;
  logic [1:0]                ram_we;
  logic [1:0][SET_BITS-1:0]  ram_addr;
  logic [1:0][WORD_BITS-1:0] ram_wdata;
  logic [1:0][WORD_BITS-1:0] ram_rdata;

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      ram_ce[r] = clearing || read || write_spill[r] || write_buffer[r];
      ram_we[r] = clearing || write_spill[r] || write_buffer[r];
      ram_addr[r] = clearing ? clear_set : (read ? op_set : (spill_valid[r] ? spill_set[r] : buffer_set[r]));
      ram_wdata[r] = clearing ? '0 : (spill_valid[r] ? spill_word[r] : buffer_word[r]);
    end
  end

  bsa_sram_256x128 u_ram [1:0] (
    .clk          (clk),
    .rst_n        (rst_n),
    .ce           (ram_ce),
    .we           (ram_we),
    .addr         (ram_addr),
    .wdata        (ram_wdata),
    .rdata        (ram_rdata),
    .bist_sel     (bist_sel),
    .bist_ce      (bist_ce),
    .bist_we      (bist_we),
    .bist_addr    (bist_addr),
    .bist_pattern (bist_pattern),
    .bist_check   (bist_check),
    .bist_expect  (bist_expect),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail)
  );

  // s2: read data, with the write buffer ahead of the sram
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= read;
    end
  end

  always_ff @(posedge clk) begin
    if (read) begin
      s2_kind <= op_kind;
      s2_set <= op_set;
      s2_tag <= op_tag;
      s2_way <= op_way;
      s2_state <= op_state;
    end
  end

  logic [1:0][WORD_BITS-1:0] s2_word;
  logic [WAYS-1:0]           s2_match;
  logic [WAYS-1:0][2:0]      s2_way_state;
  logic [WAYS-1:0]           s2_error;
  logic [WAYS-1:0]           s2_pin;
  logic                      s2_same_line;

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      if (buffer_valid[r] && buffer_set[r] == s2_set) begin
        s2_word[r] = buffer_word[r];
      end else if (spill_valid[r] && spill_set[r] == s2_set) begin
        s2_word[r] = spill_word[r];
      end else begin
        s2_word[r] = ram_rdata[r];
      end
    end
    for (int k = 0; k < WAYS; k++) begin
      logic [WAY_BITS-1:0] way_word;
      way_word = s2_word[k / RAM_WAYS][(k % RAM_WAYS) * WAY_BITS +: WAY_BITS];
      s2_match[k] = way_word[WAY_BITS-1:4] == s2_tag;
      s2_way_state[k] = way_word[3:1];
      s2_error[k] = parity_check && (way_word[3:1] != SHADOW_I) && (^way_word);
      s2_pin[k] = 1'b0;
      for (int p = 0; p < TAG_PINS; p++) begin
        if (pin_valid[p] && pin_set[p] == s2_set && pin_way[p] == 3'(k)) begin
          s2_pin[k] = 1'b1;
        end
      end
      // the snoop deciding now has no pin registered yet for its way
      if (s3_valid && (s3_kind == TAG_SNOOP_SHARED || s3_kind == TAG_SNOOP_INVALID) && s3_set == s2_set
          && s3_match[k]) begin
        s2_pin[k] = 1'b1;
      end
    end
  end

  // the op deciding now writes this op's line when both name it
  assign s2_same_line = s3_valid && s3_set == s2_set && s3_tag == s2_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (s2_valid) begin
      s3_kind <= s2_kind;
      s3_set <= s2_set;
      s3_tag <= s2_tag;
      s3_way <= s2_way;
      s3_state <= s2_state;
      s3_match <= s2_match;
      s3_way_state <= s2_way_state;
      s3_error <= s2_error;
      s3_pin <= s2_pin;
      s3_same_line <= s2_same_line;
    end
  end

  bsa_data_reg #(
    .WIDTH (2 * WORD_BITS)
  ) u_s3_word (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (s2_valid),
    .d       (s2_word),
    .q       (s3_word)
  );

  // s3: the write loaded at the last edge replaces its way
  logic                      patch;
  logic [WAYS-1:0]           eff_match;
  logic [WAYS-1:0][2:0]      eff_state;
  logic [WAYS-1:0]           eff_error;
  logic [WAYS-1:0]           eff_pin;
  logic [1:0][WORD_BITS-1:0] base_word;


  always_comb begin
    for (int k = 0; k < WAYS; k++) begin
      if (patch && last_way == 3'(k)) begin
        eff_match[k] = s3_same_line;
        eff_state[k] = last_state;
        eff_error[k] = 1'b0;
      end else begin
        eff_match[k] = s3_match[k];
        eff_state[k] = s3_way_state[k];
        eff_error[k] = s3_error[k];
      end
      eff_pin[k] = s3_pin[k] || (patch && last_pin && last_way == 3'(k));
    end
    for (int r = 0; r < 2; r++) begin
      base_word[r] = (patch && last_way[2] == 1'(r)) ? buffer_word[r] : s3_word[r];
    end
  end

  // way selection
  logic [WAYS-1:0] hit_ways;
  logic [WAYS-1:0] free_ways;
  logic [WAYS-1:0] candidate_ways;
  logic [WAYS-1:0] sweep_ways;
  logic            hit;
  logic [2:0]      hit_way;
  logic [2:0]      hit_state;
  logic            hit_reading;
  logic            free_found;
  logic [2:0]      free_way;
  logic            victim_found;
  logic [2:0]      victim_way;
  logic            sweep_found;
  logic [2:0]      sweep_way;

  always_comb begin
    for (int k = 0; k < WAYS; k++) begin
      hit_ways[k] = eff_match[k] && holds(eff_state[k]) && !eff_error[k];
      free_ways[k] = eff_state[k] == SHADOW_I;
      candidate_ways[k] = ((eff_state[k] == SHADOW_S) || (eff_state[k] == SHADOW_U)) && !eff_error[k] && !eff_pin[k];
      sweep_ways[k] = holds(eff_state[k]) && !eff_pin[k];
    end

    hit = 1'b0;
    hit_way = '0;
    hit_state = SHADOW_I;
    hit_reading = 1'b0;
    free_found = 1'b0;
    free_way = '0;
    sweep_found = 1'b0;
    sweep_way = '0;
    for (int k = WAYS - 1; k >= 0; k--) begin
      if (hit_ways[k]) begin
        hit = 1'b1;
        hit_way = 3'(k);
        hit_state = seen(eff_state[k]);
        hit_reading = reading(eff_state[k]);
      end
      if (free_ways[k]) begin
        free_found = 1'b1;
        free_way = 3'(k);
      end
      if (sweep_ways[k]) begin
        sweep_found = 1'b1;
        sweep_way = 3'(k);
      end
    end

    // round robin from the pointer
    victim_found = 1'b0;
    victim_way = '0;
    for (int k = WAYS - 1; k >= 0; k--) begin
      logic [2:0] way;
      way = victim_pointer + 3'(k);
      if (candidate_ways[way]) begin
        victim_found = 1'b1;
        victim_way = way;
      end
    end
  end

  // decision
  logic                write_want;
  logic                write_commit;
  logic [2:0]          write_way;
  logic [2:0]          write_state;
  logic [TAG_BITS-1:0] write_tag;
  logic                evict;
  logic                retry;

  always_comb begin
    write_want = 1'b0;
    write_way = hit_way;
    write_state = SHADOW_I;
    write_tag = s3_tag;
    evict = 1'b0;
    retry = 1'b0;
    case (s3_kind)
      TAG_SNOOP_SHARED: begin
        write_want = hit && hit_state == SHADOW_U;
        write_state = hit_reading ? SHADOW_RS : SHADOW_S;
      end
      TAG_SNOOP_INVALID: begin
        write_want = hit;
        write_state = hit_reading ? SHADOW_R : SHADOW_I;
      end
      TAG_READ: begin
        write_state = SHADOW_R;
        if (hit) begin
          write_want = 1'b1;
          write_state = (hit_state == SHADOW_U) ? SHADOW_RU : SHADOW_RS;
        end else if (free_found) begin
          write_want = 1'b1;
          write_way = free_way;
        end else if (victim_found) begin
          write_want = 1'b1;
          write_way = victim_way;
          evict = 1'b1;
        end else begin
          retry = 1'b1;
        end
      end
      // a line in U is held in RU until the update after RACK, so that no
      // victim eviction snoops it between the R and the RACK
      TAG_CLEAN_UNIQUE: begin
        write_want = hit && (hit_state == SHADOW_S || hit_state == SHADOW_U);
        write_state = (hit_state == SHADOW_U) ? SHADOW_RU : SHADOW_C;
      end
      TAG_WRITE: begin
        write_want = hit;
      end
      TAG_UPDATE: begin
        write_want = 1'b1;
        write_way = s3_way;
        write_state = s3_state;
      end
      TAG_UNIQUE_UPDATE: begin
        write_want = hit && hit_state == SHADOW_C;
        write_state = SHADOW_U;
      end
      default: begin
        write_want = sweep_found;
        write_way = sweep_way;
        evict = sweep_found;
      end
    endcase
    if (write_state == SHADOW_I) begin
      write_tag = '0;
    end
  end

  logic is_snoop;

  assign is_snoop = (s3_kind == TAG_SNOOP_SHARED) || (s3_kind == TAG_SNOOP_INVALID);
  assign write_commit = s3_valid && write_want && (!is_snoop || snoop_commit);

  // the set compare is made a cycle early, when the op in S2 moves to S3
  // behind the decision that writes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      patch <= 1'b0;
    end else begin
      patch <= s2_valid && write_commit && s3_set == s2_set;
    end
  end

  // the victim's tag is the old content of the way
  logic [TAG_BITS-1:0] old_tag;
  logic [WAY_BITS-1:0] new_way;
  logic [WORD_BITS-1:0] new_word;

  assign old_tag = base_word[write_way[2]][write_way[1:0] * WAY_BITS + 4 +: TAG_BITS];
  assign new_way = {write_tag, write_state, (^{write_tag, write_state}) ^ parity_inject};

  always_comb begin
    new_word = base_word[write_way[2]];
    new_word[write_way[1:0] * WAY_BITS +: WAY_BITS] = new_way;
  end

  // parity errors of a lookup
  logic [3:0] error_count;

  always_comb begin
    error_count = '0;
    for (int k = 0; k < WAYS; k++) begin
      error_count = error_count + 4'(s3_error[k]);
    end
    if (s3_kind == TAG_UPDATE || s3_kind == TAG_SWEEP) begin
      error_count = '0;
    end
  end

  // the way that held the op's line at its read, from the S3 registers
  // alone, for pins that must not wait for the way choice
  logic [2:0] match_way;

  always_comb begin
    match_way = '0;
    for (int k = 0; k < WAYS; k++) begin
      if (s3_match[k] && s3_way_state[k] != SHADOW_I) begin
        match_way = match_way | 3'(k);
      end
    end
  end

  assign result_set = s3_set;
  assign result_match_way = match_way;
  assign result_hit = hit;
  assign result_state = hit_state;
  assign result_way = write_way;
  assign result_write = write_want;
  assign result_victim = evict;
  assign result_victim_tag = old_tag;
  assign result_old_state = eff_state[write_way];
  assign result_retry = retry;
  assign result_rematch = patch && last_evict && s3_match[last_way] && holds(s3_way_state[last_way]) && !s3_error[last_way];
  assign result_parity_errors = s3_valid ? error_count : '0;

  assign count_up = write_commit && !holds(eff_state[write_way]) && holds(write_state);
  assign count_down = write_commit && holds(eff_state[write_way]) && !holds(write_state);

  // checks wait for a first reset, as the partition's reset comes from a
  // register of the top that can start released
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // write buffer
  for (genvar r = 0; r < 2; r++) begin : g_buffer
    logic load;
    logic push;

    assign load = write_commit && write_way[2] == 1'(r);
    assign push = load && buffer_valid[r] && buffer_set[r] != s3_set && !write_buffer[r];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        buffer_valid[r] <= 1'b0;
        spill_valid[r] <= 1'b0;
      end else if (clear || clearing) begin
        buffer_valid[r] <= 1'b0;
        spill_valid[r] <= 1'b0;
      end else begin
        if (load) begin
          buffer_valid[r] <= 1'b1;
        end else if (write_buffer[r]) begin
          buffer_valid[r] <= 1'b0;
        end
        if (push) begin
          spill_valid[r] <= 1'b1;
        end else if (write_spill[r] || (load && spill_set[r] == s3_set)) begin
          spill_valid[r] <= 1'b0;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (load) begin
        buffer_set[r] <= s3_set;
      end
      if (push) begin
        spill_set[r] <= buffer_set[r];
      end
    end

    bsa_data_reg #(
      .WIDTH (WORD_BITS)
    ) u_spill (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (push),
      .d       (buffer_word[r]),
      .q       (spill_word[r])
    );

    bsa_data_reg #(
      .WIDTH (WORD_BITS)
    ) u_word (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (load),
      .d       (new_word),
      .q       (buffer_word[r])
    );

    a_spill_kept : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
      push && spill_valid[r] |-> write_spill[r] || spill_set[r] == s3_set);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_evict <= 1'b0;
      last_pin <= 1'b0;
      victim_pointer <= '0;
    end else begin
      last_evict <= write_commit && evict;
      last_pin <= write_commit && is_snoop && snoop_pin;
      if (write_commit && evict && s3_kind == TAG_READ) begin
        victim_pointer <= write_way + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write_commit) begin
      last_way <= write_way;
      last_state <= write_state;
    end
  end

  // a line is in one way at most
  a_one_hit : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    s3_valid |-> $onehot0(hit_ways));
  a_op_taken : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    op_valid |-> read);
  a_no_port_during_clear : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    clearing |-> !read);

endmodule
