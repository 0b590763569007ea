module hn_bank #(
  parameter int PFT_ENTRIES = 6
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [1:0]   bank_id,
  input  logic         fold,
  input  logic [3:0]   threshold,
  input  logic         req_valid,
  input  logic [83:0]  req_data,
  output logic         req_ready,
  output logic         rd_ok,
  output logic         rsp_valid,
  output logic [127:0] rsp_data,
  output logic         l2_req_valid,
  output logic [79:0]  l2_req_data,
  input  logic         l2_req_credit,
  input  logic         l2_fill_valid,
  input  logic [69:0]  l2_fill_data,
  input  logic         l2_hi_req_credit,
  input  logic         l2_hi_fill_valid,
  input  logic [69:0]  l2_hi_fill_data,
  output logic [15:0]  drained,
  output logic         evt_valid,
  output logic [3:0]   evt_core,
  output logic         evt_kind,
  output logic         idle,
  output logic         init_done,
  input  logic         sweep_start,
  input  logic         sweep_upper,
  output logic         sweep_done,
  output logic         parity_err,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  import hn_pkg::*;

  localparam int INDEX_W = 3;

  typedef logic [PFT_ENTRIES-1:0] entry_vector_t;

  function automatic logic [1:0] way_number(input logic [3:0] onehot);
    way_number = 2'd0;
    for (int w = 0; w < 4; w++) begin
      if (onehot[w]) begin
        way_number = way_number | 2'(w);
      end
    end
  endfunction

  function automatic logic [INDEX_W-1:0] entry_number(input entry_vector_t onehot);
    entry_number = '0;
    for (int k = 0; k < PFT_ENTRIES; k++) begin
      if (onehot[k]) begin
        entry_number = entry_number | INDEX_W'(k);
      end
    end
  endfunction

  function automatic logic [1:0] parity(input logic [49:0] word);
    parity = {^word[49:26], ^word[25:0]};
  endfunction

  // pft entry state
  entry_vector_t                      entry_valid;
  entry_vector_t                      entry_parked;
  entry_vector_t                      entry_issued;
  entry_vector_t                      entry_started;
  entry_vector_t                      entry_beats_done;
  entry_vector_t                      entry_ready;
  logic [PFT_ENTRIES-1:0][33:0]       entry_line;
  logic [PFT_ENTRIES-1:0][15:0]       entry_waiters;
  logic [PFT_ENTRIES-1:0][1:0]        entry_way;
  logic [PFT_ENTRIES-1:0][511:0]      entry_data;

  // response unit
  logic                               queue_full;
  logic                               queue_empty;
  logic                               fill_active;
  entry_vector_t                      fill_select;
  logic [33:0]                        fill_line;
  logic                               fill_waiting;
  logic                               fill_blocked;
  entry_vector_t                      fill_start;
  entry_vector_t                      fill_free;
  logic                               store_sent;
  logic [3:0]                         store_writer;
  logic                               any_free;
  logic                               free_before;

  // l2 port
  logic [4:0]                         own_credits;
  logic [4:0]                         upper_credits;
  entry_vector_t                      own_fill_entry;
  logic [66:0]                        fill_data;
  entry_vector_t                      upper_fill_entry;
  logic [66:0]                        upper_fill_data;

  // clear and sweep
  logic                               sweep_busy;
  logic [3:0]                         sweep_enable;
  logic                               sweep_write;
  logic [7:0]                         sweep_address;
  logic                               sweep_read;
  logic                               sweep_push;
  logic [15:0]                        sweep_dest;
  logic [37:0]                        sweep_wa;
  logic                               cleared;

  // quasi-static controls, registered at the boundary
  logic                               folded;
  logic [3:0]                         switch_threshold;

  // acceptance
  logic                               phase;
  logic                               replay_go;
  logic                               replay_enter;
  logic [1:0]                         replay_count;
  logic [1:0][INDEX_W-1:0]            replay_index;
  logic [1:0]                         replay_freed;
  logic                               replay_inflight;
  logic [2:0]                         wait_count;
  logic                               starving;
  logic                               offered;
  logic                               offered_read;
  logic [1:0]                         l2_ahead;
  logic [1:0]                         reads_ahead;
  logic [3:0]                         free_count;
  logic                               may_park;
  logic                               credit_ok;
  logic                               slot_ok;
  logic                               ready_next;
  logic [7:0]                         lfsr;

  // input register (x)
  logic                               x_valid;
  logic                               x_replay;
  logic [INDEX_W-1:0]                 x_replay_index;
  logic [3:0]                         x_op;
  logic [3:0]                         x_core;
  logic [37:0]                        x_wa;
  logic [3:0]                         x_mask;
  logic [31:0]                        x_data;
  logic                               x_read;
  logic                               x_store;
  logic                               x_evict;
  logic [33:0]                        x_line;
  entry_vector_t                      lookup;
  logic                               x_same_set;
  logic                               x_same_line;

  // read stage (r)
  logic                               r_valid;
  logic                               r_sweep;
  logic                               r_read;
  logic                               r_store;
  logic                               r_evict;
  logic                               r_replay;
  logic [INDEX_W-1:0]                 r_replay_index;
  logic [3:0]                         r_core;
  logic [37:0]                        r_wa;
  logic [3:0]                         r_mask;
  logic [31:0]                        r_data;
  entry_vector_t                      r_match;
  logic                               r_same_set;
  logic                               r_same_line;

  // directory data out
  logic [3:0][63:0]                   sram_data;
  logic [3:0]                         sram_enable;
  logic [3:0]                         sram_write;
  logic [7:0]                         sram_address;
  logic [63:0]                        sram_write_data;
  logic [3:0]                         bypass;
  logic [3:0][23:0]                   word_tag;
  logic [3:0]                         word_valid;
  logic [3:0][15:0]                   word_sharers;
  logic [3:0][3:0]                    word_writer;
  logic [3:0][3:0]                    word_count;
  logic [3:0]                         word_hit;
  logic [3:0]                         parity_bad;
  logic [23:0]                        r_tag;
  entry_vector_t                      match_now;
  entry_vector_t                      unstarted_now;
  logic [15:0]                        unstarted_waiters;
  logic [3:0]                         pinned;
  entry_vector_t                      free_pick;
  logic [3:0]                         victim_pick;
  logic [3:0]                         open_now;
  logic [3:0]                         open_first;
  logic [3:0]                         way_pick;

  // tag stage (t)
  logic                               t_valid;
  logic                               t_read;
  logic                               t_store;
  logic                               t_evict;
  logic                               t_replay;
  logic [INDEX_W-1:0]                 t_replay_index;
  logic [3:0]                         t_core;
  logic [37:0]                        t_wa;
  logic [3:0]                         t_mask;
  logic [31:0]                        t_data;
  logic [3:0]                         t_hit;
  logic [3:0]                         t_way_valid;
  logic [3:0][23:0]                   t_tag;
  logic [3:0][15:0]                   t_sharers;
  logic [3:0][3:0]                    t_writer;
  logic [3:0][3:0]                    t_count;
  entry_vector_t                      t_match;
  entry_vector_t                      t_unstarted;
  logic [15:0]                        t_unstarted_waiters;
  logic                               t_unstarted_parked;
  logic                               t_started_any;
  logic [3:0]                         t_pinned;
  entry_vector_t                      t_free;
  logic [3:0]                         t_new_way;
  logic                               t_open_any;

  // decision
  logic [15:0]                        core_bit;
  logic                               hit_any;
  logic [1:0]                         hit_way;
  logic [15:0]                        hit_sharers;
  logic [3:0]                         hit_writer;
  logic [3:0]                         hit_count;
  logic                               hit_pinned;
  logic                               unstarted_any;
  logic [15:0]                        unstarted_mask;
  logic                               way_ok;
  logic [15:0]                        victim_sharers;
  logic [23:0]                        victim_tag;
  logic [15:0]                        new_waiters;
  logic [15:0]                        store_dest;
  logic [3:0]                         store_count;
  logic                               store_switch;
  logic [15:0]                        store_kept;
  logic                               dir_write;
  logic                               dir_zero;
  logic [1:0]                         dir_way;
  logic [15:0]                        dir_sharers;
  logic [3:0]                         dir_writer;
  logic [3:0]                         dir_count;
  logic                               alloc;
  logic                               alloc_issued;
  logic [1:0]                         grant_way;
  logic                               grant;
  logic                               attach;
  logic                               merge;
  logic                               park;
  logic                               replay_pass;
  logic                               pipe_push;
  logic [15:0]                        pipe_dest;
  logic                               pipe_invalidate;
  logic [37:0]                        pipe_wa;
  logic [3:0]                         pipe_mask;
  logic [31:0]                        pipe_data;
  logic                               pipe_writer_valid;
  logic                               pipe_store;
  logic                               send;
  logic [79:0]                        send_data;
  logic                               event_now;
  logic                               store_silent;

  // output stage (e)
  logic                               e_write;
  logic [1:0]                         e_way;
  logic [7:0]                         e_set;
  logic [23:0]                        e_tag;
  logic                               e_valid_word;
  logic [15:0]                        e_sharers;
  logic [3:0]                         e_writer;
  logic [3:0]                         e_count;
  logic                               e_alloc;
  entry_vector_t                      e_alloc_select;
  logic [49:0]                        e_word;

  // chains are stitched in the layout, and the reserved request bits carry nothing
  logic unused_inputs;

  assign scan_out = 4'd0;
  assign unused_inputs = ^{scan_in, req_data[33:32]};

  // fold and threshold change only while the bank is idle or between register writes
  always_ff @(posedge clk) begin
    folded <= fold;
    switch_threshold <= threshold;
  end

  // reset stage: asserted with the port, released at the next edge, so that the bank's reset
  // tree has a whole cycle and no register acts on its power-up state once the port is low
  logic reset_n;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_n <= 1'b0;
    end else begin
      reset_n <= 1'b1;
    end
  end

  // acceptance phase and victim lfsr
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      phase <= 1'b0;
      lfsr <= 8'h01;
    end else begin
      phase <= !phase;
      lfsr <= {lfsr[6:0], lfsr[7] ^ lfsr[5] ^ lfsr[4] ^ lfsr[3]};
    end
  end

  // input register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      x_valid <= 1'b0;
      x_replay <= 1'b0;
    end else begin
      x_valid <= req_valid || replay_enter;
      x_replay <= replay_enter;
    end
  end

  // loaded every cycle: only x_valid tells a request, and req_valid would otherwise enable every bit
  always_ff @(posedge clk) begin
    x_op <= replay_enter ? OP_READ : req_data[REQ_OP_HI:REQ_OP_LO];
    x_core <= req_data[BREQ_CORE_HI:BREQ_CORE_LO];
    x_wa <= replay_enter ? {entry_line[replay_index[0]], 4'd0} : req_data[REQ_WA_HI:REQ_WA_LO];
    x_mask <= req_data[REQ_MASK_HI:REQ_MASK_LO];
    x_data <= req_data[REQ_DATA_HI:REQ_DATA_LO];
    x_replay_index <= replay_index[0];
  end

  // r: directory read and pft lookup
  assign x_read = x_valid && x_op == OP_READ;
  assign x_store = x_valid && x_op == OP_STORE;
  assign x_evict = x_valid && x_op == OP_EVICT;
  assign x_line = x_wa[37:4];

  always_comb begin
    for (int k = 0; k < PFT_ENTRIES; k++) begin
      lookup[k] = entry_valid[k] && entry_line[k] == x_line;
    end
  end

  assign x_same_set = t_valid && t_wa[14:7] == x_wa[14:7];
  assign x_same_line = x_same_set && t_wa[37:15] == x_wa[37:15] && t_wa[6:4] == x_wa[6:4];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      r_valid <= 1'b0;
      r_sweep <= 1'b0;
      r_read <= 1'b0;
      r_store <= 1'b0;
      r_evict <= 1'b0;
      r_replay <= 1'b0;
    end else begin
      r_valid <= x_valid;
      r_sweep <= sweep_read;
      r_read <= x_read;
      r_store <= x_store;
      r_evict <= x_evict;
      r_replay <= x_replay;
    end
  end

  always_ff @(posedge clk) begin
    if (x_valid) begin
      r_replay_index <= x_replay_index;
      r_core <= x_core;
      r_wa <= x_wa;
      r_mask <= x_mask;
      r_data <= x_data;
      r_match <= lookup;
      r_same_set <= x_same_set;
      r_same_line <= x_same_line;
    end
  end

  // directory ways
  assign e_word = {e_count, e_writer, e_sharers, 1'b0, e_valid_word, e_tag};
  assign sram_write_data = sweep_busy ? 64'd0 : {12'd0, parity(e_word), e_word};
  assign sram_address = sweep_busy ? sweep_address : (e_write ? e_set : x_wa[14:7]);

  for (genvar w = 0; w < 4; w++) begin : g_way
    assign sram_enable[w] = sweep_enable[w] || x_valid || (e_write && e_way == 2'(w));
    assign sram_write[w] = sweep_busy ? sweep_write : (e_write && e_way == 2'(w));

    hn_sram u_sram (
      .clk(clk),
      .enable(sram_enable[w]),
      .write(sram_write[w]),
      .address(sram_address),
      .write_data(sram_write_data),
      .read_data(sram_data[w])
    );
  end

  // t: tag compare with the word being written back forwarded
  assign r_tag = {r_wa[6], r_wa[37:15]};

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      bypass[w] = r_same_set && e_write && e_way == 2'(w);
      if (bypass[w]) begin
        word_tag[w] = e_tag;
        word_valid[w] = e_valid_word;
        word_sharers[w] = e_sharers;
        word_writer[w] = e_writer;
        word_count[w] = e_count;
      end else begin
        word_tag[w] = sram_data[w][DIR_TAG_HI:DIR_TAG_LO];
        word_valid[w] = sram_data[w][DIR_STATE_HI:DIR_STATE_LO] == DIR_VALID;
        word_sharers[w] = sram_data[w][DIR_SHARERS_HI:DIR_SHARERS_LO];
        word_writer[w] = sram_data[w][DIR_WRITER_HI:DIR_WRITER_LO];
        word_count[w] = sram_data[w][DIR_COUNT_HI:DIR_COUNT_LO];
      end
      word_hit[w] = word_valid[w] && word_tag[w] == r_tag;
      parity_bad[w] = parity(sram_data[w][49:0]) != sram_data[w][DIR_PARITY_HI:DIR_PARITY_LO];
    end
  end

  // t: pft state as it stands after the previous decision
  always_comb begin
    match_now = r_match;
    if (r_same_line && e_alloc) begin
      match_now = match_now | e_alloc_select;
    end
    unstarted_now = match_now & ~entry_started;
    unstarted_waiters = 16'd0;
    for (int k = 0; k < PFT_ENTRIES; k++) begin
      if (unstarted_now[k]) begin
        unstarted_waiters = unstarted_waiters | entry_waiters[k];
      end
    end
  end

  always_comb begin
    pinned = 4'd0;
    for (int k = 0; k < PFT_ENTRIES; k++) begin
      if (entry_valid[k] && entry_issued[k] && entry_line[k][10:3] == r_wa[14:7]) begin
        pinned[entry_way[k]] = 1'b1;
      end
    end
  end

  always_comb begin
    free_pick = '0;
    for (int k = PFT_ENTRIES - 1; k >= 0; k--) begin
      if (!entry_valid[k]) begin
        free_pick = '0;
        free_pick[k] = 1'b1;
      end
    end
  end

  always_comb begin
    victim_pick = 4'd0;
    for (int i = 3; i >= 0; i--) begin
      if (!pinned[lfsr[1:0] + 2'(i)]) begin
        victim_pick = 4'd0;
        victim_pick[lfsr[1:0] + 2'(i)] = 1'b1;
      end
    end
  end

  // a pinned way always holds the line of its fill, so an invalid way is only taken when unpinned
  assign open_now = ~word_valid & ~pinned;

  always_comb begin
    open_first = 4'd0;
    for (int w = 3; w >= 0; w--) begin
      if (open_now[w]) begin
        open_first = 4'd0;
        open_first[w] = 1'b1;
      end
    end
  end

  assign way_pick = (open_now != 4'd0) ? open_first : victim_pick;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      t_valid <= 1'b0;
      t_read <= 1'b0;
      t_store <= 1'b0;
      t_evict <= 1'b0;
      t_replay <= 1'b0;
      parity_err <= 1'b0;
    end else begin
      t_valid <= r_valid;
      t_read <= r_read;
      t_store <= r_store;
      t_evict <= r_evict;
      t_replay <= r_replay;
      parity_err <= (r_valid || r_sweep) && (parity_bad != 4'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (r_valid) begin
      t_replay_index <= r_replay_index;
      t_core <= r_core;
      t_wa <= r_wa;
      t_mask <= r_mask;
      t_data <= r_data;
      t_hit <= word_hit;
      t_match <= match_now;
      t_unstarted <= unstarted_now;
      t_unstarted_waiters <= unstarted_waiters;
      t_unstarted_parked <= (unstarted_now & entry_parked) != '0;
      t_started_any <= (match_now & entry_started) != '0;
      t_pinned <= pinned;
      t_free <= free_pick;
      t_new_way <= way_pick;
      t_open_any <= open_now != 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (r_valid || r_sweep) begin
      t_way_valid <= word_valid;
      t_tag <= word_tag;
      t_sharers <= word_sharers;
      t_writer <= word_writer;
      t_count <= word_count;
    end
  end

  // e: directory hit and way choice
  assign core_bit = 16'd1 << t_core;
  assign hit_any = t_hit != 4'd0;
  assign hit_way = way_number(t_hit);
  assign hit_pinned = (t_hit & t_pinned) != 4'd0;
  assign unstarted_any = t_unstarted != '0;
  assign unstarted_mask = unstarted_any ? t_unstarted_waiters : 16'd0;

  always_comb begin
    hit_sharers = 16'd0;
    hit_writer = 4'd0;
    hit_count = 4'd0;
    victim_sharers = 16'd0;
    victim_tag = 24'd0;
    for (int w = 0; w < 4; w++) begin
      if (t_hit[w]) begin
        hit_sharers = hit_sharers | t_sharers[w];
        hit_writer = hit_writer | t_writer[w];
        hit_count = hit_count | t_count[w];
      end
      if (t_new_way[w]) begin
        victim_sharers = victim_sharers | t_sharers[w];
        victim_tag = victim_tag | t_tag[w];
      end
    end
  end

  assign way_ok = t_new_way != 4'd0;
  assign new_waiters = t_replay ? t_unstarted_waiters : core_bit;

  // e: store switching
  assign store_dest = ((hit_any ? hit_sharers : 16'd0) | core_bit) & ~unstarted_mask;
  assign store_count = (hit_writer != t_core) ? 4'd1 : ((hit_count == 4'hf) ? 4'hf : hit_count + 4'd1);
  assign store_switch = hit_any && switch_threshold != 4'd0 && store_count >= switch_threshold && !t_started_any;
  assign store_kept = hit_sharers & (core_bit | unstarted_mask);

  // e: decision
  always_comb begin
    dir_write = 1'b0;
    dir_zero = 1'b0;
    dir_way = hit_way;
    dir_sharers = hit_sharers;
    dir_writer = hit_writer;
    dir_count = hit_count;
    alloc = 1'b0;
    alloc_issued = 1'b0;
    grant = 1'b0;
    grant_way = hit_way;
    attach = 1'b0;
    merge = 1'b0;
    park = 1'b0;
    replay_pass = 1'b0;
    pipe_push = 1'b0;
    pipe_dest = store_dest;
    pipe_invalidate = 1'b1;
    pipe_wa = t_wa;
    pipe_mask = t_mask;
    pipe_data = t_data;
    pipe_writer_valid = 1'b1;
    pipe_store = 1'b0;
    send = 1'b0;
    send_data = {L2_WRITE, 3'd0, t_wa, t_mask, 1'b0, t_data};
    event_now = 1'b0;
    store_silent = 1'b0;

    if (t_valid && t_read) begin
      if (!t_replay && unstarted_any) begin
        attach = 1'b1;
        if (hit_any && !t_unstarted_parked) begin
          dir_write = 1'b1;
          dir_sharers = hit_sharers | core_bit;
          dir_count = (hit_writer != t_core) ? 4'd0 : hit_count;
        end
      end else begin
        if (hit_any) begin
          grant = 1'b1;
          dir_write = 1'b1;
          dir_sharers = hit_sharers | new_waiters;
          dir_count = ((new_waiters & ~(16'd1 << hit_writer)) != 16'd0) ? 4'd0 : hit_count;
        end else if (way_ok) begin
          grant = 1'b1;
          grant_way = way_number(t_new_way);
          dir_write = 1'b1;
          dir_way = way_number(t_new_way);
          dir_sharers = new_waiters;
          dir_writer = 4'd0;
          dir_count = 4'd0;
          if (!t_open_any && victim_sharers != 16'd0) begin
            pipe_push = 1'b1;
            pipe_dest = victim_sharers;
            pipe_wa = {victim_tag[22:0], t_wa[14:7], victim_tag[23], bank_id, 4'd0};
            pipe_mask = 4'd0;
            pipe_data = 32'd0;
            pipe_writer_valid = 1'b0;
          end
        end
        if (t_replay) begin
          replay_pass = grant;
        end else begin
          alloc = 1'b1;
          alloc_issued = grant;
          park = !grant;
        end
        if (grant) begin
          send = 1'b1;
          send_data = {L2_READ, t_replay ? t_replay_index : entry_number(t_free), t_wa[37:4], 4'd0, 4'd0, 1'b0, 32'd0};
        end
      end
    end

    if (t_valid && t_store) begin
      send = 1'b1;
      merge = 1'b1;
      if (hit_any) begin
        dir_write = 1'b1;
        dir_writer = t_core;
        dir_count = store_count;
        if (store_switch) begin
          dir_sharers = store_kept;
          dir_zero = store_kept == 16'd0 && !hit_pinned;
        end
      end
      pipe_invalidate = store_switch;
      pipe_store = 1'b1;
      pipe_push = store_dest != 16'd0;
      store_silent = store_dest == 16'd0;
      event_now = (store_dest & ~core_bit) != 16'd0;
    end

    if (t_valid && t_evict && hit_any && (hit_sharers & core_bit) != 16'd0) begin
      dir_write = 1'b1;
      dir_sharers = hit_sharers & ~core_bit;
      dir_zero = dir_sharers == 16'd0 && !hit_pinned;
    end
  end

  // e: write-back register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      e_write <= 1'b0;
      e_alloc <= 1'b0;
    end else begin
      e_write <= dir_write;
      e_alloc <= alloc;
    end
  end

  always_ff @(posedge clk) begin
    if (dir_write) begin
      e_way <= dir_way;
      e_set <= t_wa[14:7];
      e_tag <= dir_zero ? 24'd0 : {t_wa[6], t_wa[37:15]};
      e_valid_word <= !dir_zero;
      e_sharers <= dir_zero ? 16'd0 : dir_sharers;
      e_writer <= dir_zero ? 4'd0 : dir_writer;
      e_count <= dir_zero ? 4'd0 : dir_count;
    end
  end

  always_ff @(posedge clk) begin
    if (alloc) begin
      e_alloc_select <= t_free;
    end
  end

  // e: epoch event
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      evt_valid <= 1'b0;
    end else begin
      evt_valid <= event_now;
    end
  end

  always_ff @(posedge clk) begin
    if (event_now) begin
      evt_core <= t_core;
      evt_kind <= store_switch;
    end
  end

  // pending-fill table
  for (genvar k = 0; k < PFT_ENTRIES; k++) begin : g_entry
    logic take_upper;

    // the own port wins if both ports name one entry
    assign take_upper = upper_fill_entry[k] && !own_fill_entry[k];

    hn_bank_pft_entry u_entry (
      .clk(clk),
      .rst_n(reset_n),
      .scan_en(scan_en),
      .alloc(alloc && t_free[k]),
      .alloc_line(t_wa[37:4]),
      .alloc_waiters(core_bit),
      .alloc_way(grant_way),
      .alloc_issued(alloc_issued),
      .grant(replay_pass && t_replay_index == INDEX_W'(k)),
      .grant_way(grant_way),
      .attach(attach && t_unstarted[k]),
      .attach_waiters(core_bit),
      .merge(merge && t_match[k]),
      .merge_word(t_wa[3:0]),
      .merge_mask(t_mask),
      .merge_data(t_data),
      .fill(own_fill_entry[k] || take_upper),
      .fill_beat(take_upper ? upper_fill_data[L2F_BEAT_HI:L2F_BEAT_LO] : fill_data[L2F_BEAT_HI:L2F_BEAT_LO]),
      .fill_data(take_upper ? upper_fill_data[L2F_DATA_HI:L2F_DATA_LO] : fill_data[L2F_DATA_HI:L2F_DATA_LO]),
      .start(fill_start[k]),
      .free(fill_free[k]),
      .valid(entry_valid[k]),
      .parked(entry_parked[k]),
      .issued(entry_issued[k]),
      .started(entry_started[k]),
      .beats_done(entry_beats_done[k]),
      .line(entry_line[k]),
      .waiters(entry_waiters[k]),
      .way(entry_way[k]),
      .data(entry_data[k])
    );
  end

  assign entry_ready = entry_valid & entry_issued & entry_beats_done & ~entry_started;

  // an entry neither starts nor frees while a request of its line is between r and e
  assign fill_blocked = (x_valid && x_line == fill_line) || (r_valid && (match_now & fill_select) != '0) || (t_valid && (t_match & fill_select) != '0);

  // response unit
  hn_bank_rsp #(
    .PFT_ENTRIES(PFT_ENTRIES)
  ) u_rsp (
    .clk(clk),
    .rst_n(reset_n),
    .rst_in_n(rst_n),
    .scan_en(scan_en),
    .push(pipe_push || sweep_push),
    .push_dest(sweep_busy ? sweep_dest : pipe_dest),
    .push_invalidate(sweep_busy || pipe_invalidate),
    .push_wa(sweep_busy ? sweep_wa : pipe_wa),
    .push_mask(sweep_busy ? 4'd0 : pipe_mask),
    .push_data(sweep_busy ? 32'd0 : pipe_data),
    .push_writer_valid(!sweep_busy && pipe_writer_valid),
    .push_writer((sweep_busy || !pipe_writer_valid) ? 4'd0 : t_core),
    .push_store(!sweep_busy && pipe_store),
    .queue_full(queue_full),
    .queue_empty(queue_empty),
    .entry_ready(entry_ready),
    .entry_line(entry_line),
    .entry_waiters(entry_waiters),
    .entry_data(entry_data),
    .fill_blocked(fill_blocked),
    .fill_active(fill_active),
    .fill_select(fill_select),
    .fill_line(fill_line),
    .fill_waiting(fill_waiting),
    .start(fill_start),
    .free(fill_free),
    .store_sent(store_sent),
    .store_writer(store_writer),
    .rsp_valid(rsp_valid),
    .rsp_data(rsp_data)
  );

  // l2 port
  hn_bank_l2 #(
    .PFT_ENTRIES(PFT_ENTRIES)
  ) u_l2 (
    .clk(clk),
    .rst_n(reset_n),
    .rst_in_n(rst_n),
    .scan_en(scan_en),
    .send(send),
    .send_upper(folded && t_wa[6]),
    .send_data(send_data),
    .l2_req_valid(l2_req_valid),
    .l2_req_data(l2_req_data),
    .l2_req_credit(l2_req_credit),
    .l2_fill_valid(l2_fill_valid),
    .l2_fill_data(l2_fill_data),
    .l2_hi_req_credit(l2_hi_req_credit),
    .l2_hi_fill_valid(l2_hi_fill_valid),
    .l2_hi_fill_data(l2_hi_fill_data),
    .own_credits(own_credits),
    .upper_credits(upper_credits),
    .fill_entry(own_fill_entry),
    .fill_data(fill_data),
    .upper_fill_entry(upper_fill_entry),
    .upper_fill_data(upper_fill_data)
  );

  // clear and sweep
  hn_bank_sweep u_sweep (
    .clk(clk),
    .rst_n(reset_n),
    .rst_in_n(rst_n),
    .bank_id(bank_id),
    .sweep_start(sweep_start),
    .sweep_upper(sweep_upper),
    .way_valid(t_way_valid),
    .way_tag(t_tag),
    .way_sharers(t_sharers),
    .queue_full(queue_full),
    .init_done(init_done),
    .cleared(cleared),
    .busy(sweep_busy),
    .sweep_done(sweep_done),
    .sram_enable(sweep_enable),
    .sram_write(sweep_write),
    .sram_address(sweep_address),
    .read(sweep_read),
    .push(sweep_push),
    .push_dest(sweep_dest),
    .push_wa(sweep_wa)
  );

  // stores in flight per core
  hn_bank_drain u_drain (
    .clk(clk),
    .rst_n(reset_n),
    .rst_in_n(rst_n),
    .taken(x_store),
    .taken_core(x_core),
    .decided(store_silent),
    .decided_core(t_core),
    .sent(store_sent),
    .sent_core(store_writer),
    .drained(drained)
  );

  // replay queue
  assign any_free = fill_free != '0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      free_before <= 1'b0;
    end else begin
      free_before <= any_free;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      replay_count <= 2'd0;
      replay_freed <= 2'd0;
      replay_inflight <= 1'b0;
    end else begin
      replay_freed <= replay_freed | {2{any_free}};
      if (replay_go) begin
        replay_inflight <= 1'b1;
      end
      if (replay_enter) begin
        replay_freed[0] <= 1'b0;
      end
      if (t_valid && t_replay) begin
        replay_inflight <= 1'b0;
      end
      if (replay_pass) begin
        replay_count <= replay_count - 2'd1;
        replay_index[0] <= replay_index[1];
        replay_freed[0] <= replay_freed[1] || any_free;
      end
      // frees seen after this read's t stage count as a retry chance
      if (park) begin
        replay_count <= replay_count + 2'd1;
        replay_index[replay_count[0]] <= entry_number(t_free);
        replay_freed[replay_count[0]] <= any_free || free_before;
      end
    end
  end

  // starvation guard
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      wait_count <= 3'd0;
    end else if (!fill_waiting) begin
      wait_count <= 3'd0;
    end else if (!starving) begin
      wait_count <= wait_count + 3'd1;
    end
  end

  assign starving = wait_count == 3'd4;

  // a slot is decided two edges before its request enters x. Ahead of it are the request entering x
  // and the one in r; the stages between hold none on a deciding edge. The request entering x is the
  // replay, or one granted for the slot offered in the cycle before, which is counted whether or not
  // the top used it, and as a READ if rd_ok was offered, so that no request pin feeds these registers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      offered <= 1'b0;
      offered_read <= 1'b0;
    end else begin
      offered <= req_ready;
      offered_read <= rd_ok;
    end
  end

  assign l2_ahead = 2'(r_read || r_store) + 2'(offered || replay_enter);
  assign reads_ahead = 2'(r_read && !r_replay) + 2'(offered_read);

  always_comb begin
    free_count = 4'd0;
    for (int k = 0; k < PFT_ENTRIES; k++) begin
      if (!entry_valid[k]) begin
        free_count = free_count + 4'd1;
      end
    end
  end

  // a read in r parks in e when every way of its set is pinned, after this slot has been
  // offered, so the slot is withheld for it to keep the replay queue at two
  assign may_park = r_read && !r_replay && pinned == 4'hf;

  assign credit_ok = own_credits > 5'(l2_ahead) && (!folded || upper_credits > 5'(l2_ahead));
  assign slot_ok = !phase && cleared && !sweep_busy && !sweep_start && !starving && !may_park && credit_ok;
  assign ready_next = slot_ok && replay_count == 2'd0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      req_ready <= 1'b0;
      rd_ok <= 1'b0;
      replay_go <= 1'b0;
      replay_enter <= 1'b0;
    end else begin
      req_ready <= ready_next;
      rd_ok <= ready_next && free_count > 4'(reads_ahead);
      replay_go <= slot_ok && replay_count != 2'd0 && replay_freed[0] && !replay_inflight;
      replay_enter <= replay_go;
    end
  end

  // idle
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      idle <= 1'b0;
    end else begin
      idle <= cleared && !sweep_busy && !sweep_start && !x_valid && !r_valid && !t_valid && !e_write && queue_empty && !rsp_valid && !fill_active && entry_valid == '0 && replay_count == 2'd0 && own_credits == 5'd16 && upper_credits == 5'd16;
    end
  end

  // checks
  // a request arrives one edge after the cycle that offered its slot, never beside a replay
  request_in_offered_slot: assert property (@(posedge clk) disable iff (!reset_n || !rst_n) !req_valid || $past(req_ready));

  read_in_offered_slot: assert property (@(posedge clk) disable iff (!reset_n || !rst_n) !(req_valid && req_data[REQ_OP_HI:REQ_OP_LO] == OP_READ) || $past(rd_ok));

  request_not_with_replay: assert property (@(posedge clk) disable iff (!reset_n || !rst_n) !(req_valid && replay_enter));

  // the top holds grants long enough before a sweep that no request is at the pins or in the
  // pipeline when it starts or while it runs
  no_request_in_sweep: assert property (@(posedge clk) disable iff (!reset_n || !rst_n) !((sweep_busy || sweep_start) && (req_valid || x_valid || r_valid || t_valid)));

  replay_no_overflow: assert property (@(posedge clk) disable iff (!reset_n || !rst_n) !park || replay_count != 2'd2);

  read_write_apart: assert property (@(posedge clk) disable iff (!reset_n || !rst_n) !(x_valid && e_write));

  read_has_entry: assert property (@(posedge clk) disable iff (!reset_n || !rst_n) !(t_valid && t_read && !t_replay && !unstarted_any) || t_free != '0);

endmodule
