// Miss table
module nador_miss_table #(
  parameter int MISS_ENTRIES = 16
) (
  input  logic                        clock,
  input  logic                        reset,
  input  logic                        scan_en,
  input  logic                        rst_n,
  input  logic                        link_up,
  input  logic [4:0]                  miss_limit,

  // Search in IS
  input  logic [2*33-1:0]             is_addr,
  output logic [1:0]                  is_owned,
  output logic [5:0]                  is_way,
  output logic [1:0]                  is_arrived,
  output logic [1:0]                  is_held_conflict,

  // Miss handling in SE
  input  logic [1:0]                  se_miss,
  input  logic [1:0]                  se_store,
  input  logic [2*33-1:0]             se_addr,
  input  logic [11:0]                 se_id,
  input  logic [1:0]                  se_error,
  input  logic [1:0]                  se_held,
  input  logic [9:0]                  se_held_entry,
  input  logic [5:0]                  se_held_slot,
  input  logic [1:0]                  se_release,
  input  logic [1:0]                  se_store_release,
  input  logic [9:0]                  se_store_release_entry,
  output logic [1:0]                  se_hold,
  output logic [1:0]                  se_wait,
  output logic [9:0]                  se_wait_entry,

  // Held-load replays, one register per port
  output logic [1:0]                  replay_valid,
  output logic [9:0]                  replay_entry,
  output logic [5:0]                  replay_slot,
  output logic [2*33-1:0]             replay_addr,
  output logic [11:0]                 replay_id,
  output logic [1:0]                  replay_error,
  output logic [1:0]                  replay_owned,
  output logic [5:0]                  replay_way,
  input  logic [1:0]                  replay_take,

  // Tag writer
  output logic                        alloc_valid,
  output logic [4:0]                  alloc_entry,
  output logic [29:0]                 alloc_line,
  input  logic                        alloc_take,
  input  logic [4:0]                  alloc_take_entry,
  input  logic                        alloc_result,
  input  logic [4:0]                  alloc_result_entry,
  input  logic                        alloc_refused,
  input  logic                        alloc_retry,
  input  logic [2:0]                  alloc_way,
  input  logic                        alloc_victim_dirty,
  input  logic [29:0]                 alloc_victim_line,
  output logic                        complete_valid,
  output logic [4:0]                  complete_entry,
  output logic [5:0]                  complete_set,
  output logic [2:0]                  complete_way,
  input  logic                        complete_take,
  input  logic [4:0]                  complete_take_entry,
  input  logic                        complete_result,
  input  logic [4:0]                  complete_result_entry,

  // Eviction
  output logic                        victim_valid,
  output logic [4:0]                  victim_entry,
  output logic [5:0]                  victim_set,
  output logic [2:0]                  victim_way,
  output logic [29:0]                 victim_line,
  input  logic                        victim_take,
  input  logic                        victim_read_done,
  input  logic [4:0]                  victim_read_entry,
  input  logic                        writeback_done,
  input  logic [4:0]                  writeback_entry,

  // Fill beats
  input  logic [4:0]                  beat_entry,
  output logic [5:0]                  beat_set,
  output logic [2:0]                  beat_way,
  input  logic                        beat_grant,
  input  logic [1:0]                  beat_chunk,

  // L2 miss requests
  output logic                        l2_req_valid,
  input  logic                        l2_req_ready,
  output logic [29:0]                 l2_req_addr,
  output logic [4:0]                  l2_req_id,

  // State for the other units
  output logic [MISS_ENTRIES*4-1:0]   chunk_arrived,
  output logic [MISS_ENTRIES-1:0]     way_owned,
  output logic [MISS_ENTRIES*6-1:0]   owned_set,
  output logic [MISS_ENTRIES*3-1:0]   owned_way,
  output logic                        drained
);

  localparam int N = MISS_ENTRIES;

  localparam logic [2:0] FREE     = 3'd0;
  localparam logic [2:0] ALLOCATE = 3'd1;
  localparam logic [2:0] EVICT    = 3'd2;
  localparam logic [2:0] REQUEST  = 3'd3;
  localparam logic [2:0] FILL     = 3'd4;
  localparam logic [2:0] COMPLETE = 3'd5;
  localparam logic [2:0] DONE     = 3'd6;

  logic        table_clock;

  logic [2:0]  state        [N];
  logic        taken        [N];
  logic [29:0] line         [N];
  logic        owns         [N];
  logic [2:0]  way          [N];
  logic [29:0] old_line     [N];
  logic        wb_pending   [N];
  logic [3:0]  arrived      [N];
  logic [1:0]  waiting      [N];

  logic [7:0]  held_valid   [N];
  logic [7:0]  held_ready   [N];
  logic [7:0]  held_issued  [N];
  logic [7:0]  held_port    [N];
  logic [5:0]  held_id      [N][8];
  logic [2:0]  held_dword   [N][8];
  logic [7:0]  held_error   [N];

  logic        request_taken_valid;
  logic [4:0]  request_entry;

  logic [1:0] pick_load;
  logic [1:0] pick_valid;
  logic [1:0][4:0] pick_entry;
  logic [1:0][2:0] pick_slot;
  logic [N-1:0] entry_busy;
  logic [N-1:0] entry_free;
  logic         any_busy;
  logic         any_held;

  // Gate the table while no entry is in use
  always_comb begin
    any_busy = 1'b0;
    any_held = 1'b0;
    for (int e = 0; e < N; e++) begin
      entry_busy[e] = (state[e] != FREE);
      entry_free[e] = (state[e] == FREE);
      any_busy      = any_busy | entry_busy[e];
      any_held      = any_held | (|held_valid[e]);
    end
  end

  nador_clock_gate u_table_gate (
    .clock       (clock),
    .enable      (reset | any_busy | (|se_miss) | (|replay_valid) | pick_valid[0] | pick_valid[1] | l2_req_valid),
    .scan_en     (scan_en),
    .gated_clock (table_clock)
  );

  assign drained = !any_busy;

  // Export arrival, way ownership and sets
  always_comb begin
    for (int e = 0; e < N; e++) begin
      chunk_arrived[4*e +: 4] = arrived[e];
      way_owned[e]            = entry_busy[e] & owns[e];
      owned_set[6*e +: 6]     = line[e][5:0];
      owned_way[3*e +: 3]     = way[e];
    end
  end

  // Search by line address in IS, for the chunk state at the bank read edge
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      logic [35:3] address;
      address             = is_addr[33*p +: 33];
      is_owned[p]         = 1'b0;
      is_way[3*p +: 3]    = '0;
      is_arrived[p]       = 1'b0;
      is_held_conflict[p] = 1'b0;
      for (int e = 0; e < N; e++) begin
        if (entry_busy[e] && line[e] == address[35:6] && !(state[e] == DONE && !owns[e])) begin
          is_owned[p]         = owns[e];
          is_way[3*p +: 3]    = way[e];
          is_arrived[p]       = arrived[e][address[5:4]];
        end
        if (entry_busy[e] && line[e] == address[35:6]) begin
          for (int s = 0; s < 8; s++) begin
            if (held_valid[e][s] && held_dword[e][s] == address[5:3]) begin
              is_held_conflict[p] = 1'b1;
            end
          end
        end
      end
    end
  end

  // Search again in SE and decide each miss
  logic [1:0][N-1:0] se_match;
  logic [1:0] se_match_any;
  logic [1:0] se_done_match;
  logic [1:0] se_victim;
  logic [1:0][4:0] se_entry;
  logic [1:0] se_slot_free;
  logic [4:0]   free_entry;
  logic [N-1:0] free_onehot;
  logic [N-1:0][7:0] free_slot;
  logic [1:0][N-1:0] hold_target;
  logic         free_found;
  logic [5:0]   used_count;
  logic [1:0] se_allocate;
  logic [1:0] se_hold_slot;
  logic [1:0] se_rearm;

  always_comb begin
    free_found = 1'b0;
    free_entry = '0;
    used_count = '0;
    for (int e = N - 1; e >= 0; e--) begin
      if (entry_free[e]) begin
        free_found = 1'b1;
        free_entry = 5'(e);
      end
    end
    for (int e = 0; e < N; e++) begin
      used_count = used_count + (entry_busy[e] ? 6'd1 : 6'd0);
    end

    // Keep the lowest free entry and each entry's lowest free slot one-hot
    free_onehot = entry_free & ~(entry_free - 1'b1);
    for (int e = 0; e < N; e++) begin
      free_slot[e] = ~held_valid[e] & ~(~held_valid[e] - 1'b1);
    end
  end

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      logic [35:3] address;
      address           = se_addr[33*p +: 33];
      se_match_any[p]   = 1'b0;
      se_done_match[p]  = 1'b0;
      se_victim[p]      = 1'b0;
      se_entry[p]       = '0;
      se_slot_free[p]   = 1'b0;
      for (int e = 0; e < N; e++) begin
        se_match[p][e] = entry_busy[e] && state[e] != DONE && line[e] == address[35:6];
        if (se_match[p][e]) begin
          se_match_any[p] = 1'b1;
          se_entry[p]     = 5'(e);
          se_slot_free[p] = se_slot_free[p] | (free_slot[e] != '0);
        end
        if (entry_busy[e] && state[e] == DONE && owns[e] && line[e] == address[35:6]) begin
          se_done_match[p] = 1'b1;
        end
        if (entry_busy[e] && wb_pending[e] && old_line[e] == address[35:6]) begin
          se_victim[p] = 1'b1;
        end
      end
    end
  end

  // Port 0 first; a port 1 miss in a cycle where port 0 acts retries
  logic [1:0] can_allocate;
  logic port0_acts;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      can_allocate[p] = free_found && used_count < 6'(miss_limit) && !se_done_match[p] && !se_victim[p];
    end
    port0_acts = se_miss[0] && (se_match_any[0] || can_allocate[0]);
  end

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      logic blocked;
      blocked        = (p == 1) && port0_acts;
      se_allocate[p] = 1'b0;
      se_hold_slot[p] = 1'b0;
      se_rearm[p]    = 1'b0;
      se_hold[p]     = 1'b0;
      se_wait[p]     = 1'b0;
      se_wait_entry[5*p +: 5] = se_match_any[p] ? se_entry[p] : free_entry;
      if (se_miss[p]) begin
        if (blocked) begin
          se_rearm[p] = se_held[p];
          se_hold[p]  = se_held[p];
        end else if (se_match_any[p]) begin
          if (!se_store[p] && se_slot_free[p]) begin
            se_hold_slot[p] = 1'b1;
            se_hold[p]      = 1'b1;
          end else if (se_held[p]) begin
            se_rearm[p] = 1'b1;
            se_hold[p]  = 1'b1;
          end else begin
            se_wait[p] = 1'b1;
          end
        end else if (can_allocate[p]) begin
          se_allocate[p]  = 1'b1;
          se_hold_slot[p] = !se_store[p];
          se_hold[p]      = !se_store[p];
          se_wait[p]      = se_store[p];
        end else begin
          se_rearm[p] = se_held[p];
          se_hold[p]  = se_held[p];
        end
      end
    end
  end

  // Name the entry that each port holds into, one-hot
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      hold_target[p] = se_allocate[p] ? free_onehot : se_match[p];
    end
  end

  // Choose the next miss request
  logic [4:0] request_next;
  logic       request_found;

  always_comb begin
    request_found = 1'b0;
    request_next  = '0;
    for (int e = N - 1; e >= 0; e--) begin
      if (state[e] == REQUEST && !taken[e]) begin
        request_found = 1'b1;
        request_next  = 5'(e);
      end
    end
  end

  logic        request_load;
  logic        request_accept;
  logic [29:0] request_line;

  // Read entry fields by matching every index, so no read can pass the end
  always_comb begin
    request_line = '0;
    for (int e = 0; e < N; e++) begin
      if (request_next == 5'(e)) begin
        request_line = line[e];
      end
    end
  end

  assign request_accept = l2_req_valid & l2_req_ready;
  assign request_load   = request_found && link_up && (!request_taken_valid || request_accept);

  always_ff @(posedge table_clock) begin
    if (reset) begin
      request_taken_valid <= 1'b0;
    end else if (request_load) begin
      request_taken_valid <= 1'b1;
    end else if (request_accept || !link_up) begin
      request_taken_valid <= 1'b0;
    end
    if (request_load) begin
      request_entry <= request_next;
      l2_req_addr   <= request_line;
      l2_req_id     <= request_next;
    end
  end

  // Hold the request until L2 takes it, low from the reset edge on
  always_ff @(posedge table_clock) begin
    l2_req_valid <= rst_n & link_up & (request_load | (l2_req_valid & !l2_req_ready));
  end

  // Offer allocations, fill-state writes and victims
  always_comb begin
    alloc_valid    = 1'b0;
    alloc_entry    = '0;
    complete_valid = 1'b0;
    complete_entry = '0;
    victim_valid   = 1'b0;
    victim_entry   = '0;
    for (int e = N - 1; e >= 0; e--) begin
      if (state[e] == ALLOCATE && !taken[e]) begin
        alloc_valid = 1'b1;
        alloc_entry = 5'(e);
      end
      if (state[e] == COMPLETE && !taken[e]) begin
        complete_valid = 1'b1;
        complete_entry = 5'(e);
      end
      if (state[e] == EVICT && !taken[e]) begin
        victim_valid = 1'b1;
        victim_entry = 5'(e);
      end
    end
    alloc_line   = '0;
    complete_set = '0;
    complete_way = '0;
    victim_set   = '0;
    victim_way   = '0;
    victim_line  = '0;
    beat_set     = '0;
    beat_way     = '0;
    for (int e = 0; e < N; e++) begin
      if (alloc_entry == 5'(e)) begin
        alloc_line = line[e];
      end
      if (complete_entry == 5'(e)) begin
        complete_set = line[e][5:0];
        complete_way = way[e];
      end
      if (victim_entry == 5'(e)) begin
        victim_set  = line[e][5:0];
        victim_way  = way[e];
        victim_line = old_line[e];
      end
      if (beat_entry == 5'(e)) begin
        beat_set = line[e][5:0];
        beat_way = way[e];
      end
    end
  end

  // Choose a ready held load for each port, one cycle ahead of its replay register
  logic [1:0] replay_found;
  logic [1:0][4:0] replay_pick_entry;
  logic [1:0][2:0] replay_pick_slot;
  logic [1:0] replay_load;

  logic [1:0][8*N-1:0] replay_ready;
  logic [1:0][29:0] pick_line;
  logic [1:0][2:0] pick_dword;
  logic [1:0][5:0] pick_id;
  logic [1:0] pick_error;
  logic [1:0] pick_owned;
  logic [1:0][2:0] pick_way;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      pick_line[p]  = '0;
      pick_dword[p] = '0;
      pick_id[p]    = '0;
      pick_error[p] = 1'b0;
      pick_owned[p] = 1'b0;
      pick_way[p]   = '0;
      for (int e = 0; e < N; e++) begin
        if (pick_entry[p] == 5'(e)) begin
          pick_line[p]  = line[e];
          pick_owned[p] = owns[e];
          pick_way[p]   = way[e];
          pick_dword[p] = held_dword[e][pick_slot[p]];
          pick_id[p]    = held_id[e][pick_slot[p]];
          pick_error[p] = held_error[e][pick_slot[p]];
        end
      end
    end
  end
  logic [1:0][8*N-1:0] replay_grant;
  logic [1:0][N-1:0]   entry_ready;
  logic [1:0][N-1:0]   entry_grant;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      for (int e = 0; e < N; e++) begin
        for (int s = 0; s < 8; s++) begin
          replay_ready[p][8*e + s] = held_valid[e][s] && held_ready[e][s] && !held_issued[e][s] &&
                                     held_port[e][s] == 1'(p);
        end
      end

      // Grant the lowest ready slot of the lowest entry that has one, one-hot
      for (int e = 0; e < N; e++) begin
        entry_ready[p][e] = |replay_ready[p][8*e +: 8];
      end
      entry_grant[p]  = entry_ready[p] & ~(entry_ready[p] - 1'b1);
      for (int e = 0; e < N; e++) begin
        logic [7:0] slots;
        slots                      = replay_ready[p][8*e +: 8];
        replay_grant[p][8*e +: 8]  = entry_grant[p][e] ? (slots & ~(slots - 1'b1)) : 8'd0;
      end
      replay_found[p] = |entry_ready[p];

      replay_pick_entry[p] = '0;
      replay_pick_slot[p]  = '0;
      for (int i = 0; i < 8 * N; i++) begin
        if (replay_grant[p][i]) begin
          replay_pick_entry[p] = 5'(i / 8);
          replay_pick_slot[p]  = 3'(i % 8);
        end
      end
      replay_load[p] = pick_valid[p] && (!replay_valid[p] || replay_take[p]);
      pick_load[p]   = replay_found[p] && !pick_valid[p];
    end
  end

  always_ff @(posedge table_clock) begin
    for (int p = 0; p < 2; p++) begin
      if (reset) begin
        pick_valid[p]   <= 1'b0;
        replay_valid[p] <= 1'b0;
      end else begin
        if (pick_load[p]) begin
          pick_valid[p] <= 1'b1;
        end else if (replay_load[p]) begin
          pick_valid[p] <= 1'b0;
        end
        if (replay_load[p]) begin
          replay_valid[p] <= 1'b1;
        end else if (replay_take[p]) begin
          replay_valid[p] <= 1'b0;
        end
      end
      if (pick_load[p]) begin
        pick_entry[p] <= replay_pick_entry[p];
        pick_slot[p]  <= replay_pick_slot[p];
      end
      if (replay_load[p]) begin
        replay_entry[5*p +: 5]  <= pick_entry[p];
        replay_slot[3*p +: 3]   <= pick_slot[p];
        replay_addr[33*p +: 33] <= {pick_line[p], pick_dword[p]};
        replay_id[6*p +: 6]     <= pick_id[p];
        replay_error[p]         <= pick_error[p];
        replay_owned[p]         <= pick_owned[p];
        replay_way[3*p +: 3]    <= pick_way[p];
      end
    end
  end

  // Update the entries
  always_ff @(posedge table_clock) begin
    for (int e = 0; e < N; e++) begin
      logic [3:0] arrived_next;
      logic [1:0] waiting_next;
      arrived_next = arrived[e];
      if (beat_grant && beat_entry == 5'(e)) begin
        arrived_next = arrived_next | (4'd1 << beat_chunk);
      end

      // Count stores that wait for this entry
      waiting_next = waiting[e];
      for (int p = 0; p < 2; p++) begin
        if (se_store_release[p] && se_store_release_entry[5*p +: 5] == 5'(e)) begin
          waiting_next = waiting_next - 1'b1;
        end
        if (se_wait[p] && se_store[p] && hold_target[p][e]) begin
          waiting_next = waiting_next + 1'b1;
        end
      end

      if (reset) begin
        state[e]      <= FREE;
        taken[e]      <= 1'b0;
        owns[e]       <= 1'b0;
        wb_pending[e] <= 1'b0;
        arrived[e]    <= '0;
        waiting[e]    <= '0;
      end else if ((se_allocate[0] || se_allocate[1]) && free_onehot[e]) begin
        state[e]      <= ALLOCATE;
        taken[e]      <= 1'b0;
        line[e]       <= se_allocate[0] ? se_addr[33*0+3 +: 30] : se_addr[33*1+3 +: 30];
        owns[e]       <= 1'b0;
        wb_pending[e] <= 1'b0;
        arrived[e]    <= '0;
        waiting[e]    <= waiting_next;
      end else begin
        arrived[e] <= arrived_next;
        waiting[e] <= waiting_next;
        if (writeback_done && writeback_entry == 5'(e)) begin
          wb_pending[e] <= 1'b0;
        end
        case (state[e])
          ALLOCATE: begin
            if (alloc_take && alloc_take_entry == 5'(e)) begin
              taken[e] <= 1'b1;
            end
            if (alloc_result && alloc_result_entry == 5'(e)) begin
              taken[e] <= 1'b0;
              if (alloc_refused) begin
                state[e]   <= DONE;
                arrived[e] <= 4'hf;
              end else if (!alloc_retry) begin
                state[e]      <= alloc_victim_dirty ? EVICT : REQUEST;
                owns[e]       <= 1'b1;
                way[e]        <= alloc_way;
                old_line[e]   <= alloc_victim_line;
                wb_pending[e] <= alloc_victim_dirty;
              end
            end
          end
          EVICT: begin
            if (victim_take && victim_entry == 5'(e)) begin
              taken[e] <= 1'b1;
            end
            if (victim_read_done && victim_read_entry == 5'(e)) begin
              taken[e] <= 1'b0;
              state[e] <= REQUEST;
            end
          end
          REQUEST: begin
            if (request_load && request_next == 5'(e)) begin
              taken[e] <= 1'b1;
            end
            if (request_accept && request_entry == 5'(e)) begin
              taken[e] <= 1'b0;
              state[e] <= FILL;
            end
          end
          FILL: begin
            if (arrived_next == 4'hf) begin
              state[e] <= COMPLETE;
            end
          end
          COMPLETE: begin
            if (complete_take && complete_take_entry == 5'(e)) begin
              taken[e] <= 1'b1;
            end
            if (complete_result && complete_result_entry == 5'(e)) begin
              taken[e] <= 1'b0;
              state[e] <= DONE;
            end
          end
          DONE: begin
            if (held_valid[e] == '0 && waiting[e] == '0 && !wb_pending[e]) begin
              state[e] <= FREE;
              owns[e]  <= 1'b0;
            end
          end
          default: begin
          end
        endcase
      end
    end
  end

  // Find, for each port's SE address, whether its chunk is in each entry
  logic [1:0][N-1:0] chunk_in;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      for (int e = 0; e < N; e++) begin
        logic [1:0] chunk;
        chunk          = se_addr[33*p + 1 +: 2];
        chunk_in[p][e] = (state[e] != FREE && arrived[e][chunk]) ||
                         (beat_grant && beat_entry == 5'(e) && beat_chunk == chunk) ||
                         (alloc_result && alloc_refused && alloc_result_entry == 5'(e));
      end
    end
  end

  // Update the held loads
  always_ff @(posedge table_clock) begin
    for (int e = 0; e < N; e++) begin
      for (int s = 0; s < 8; s++) begin
        logic hold_here;
        logic hold_port;
        logic release_here;
        logic rearm_here;
        logic rearm_error;
        logic arrives;
        hold_here    = 1'b0;
        hold_port    = 1'b0;
        release_here = 1'b0;
        rearm_here   = 1'b0;
        rearm_error  = 1'b0;
        for (int p = 0; p < 2; p++) begin
          if (se_hold_slot[p] && hold_target[p][e] && free_slot[e][s]) begin
            hold_here = 1'b1;
            hold_port = 1'(p);
          end
          if (se_held[p] && se_held_entry[5*p +: 5] == 5'(e) && se_held_slot[3*p +: 3] == 3'(s)) begin
            if (se_release[p] || se_hold_slot[p]) begin
              release_here = 1'b1;
            end
            if (se_rearm[p]) begin
              rearm_here  = 1'b1;
              rearm_error = se_error[p];
            end
          end
        end
        arrives = beat_grant && beat_entry == 5'(e) && beat_chunk == held_dword[e][s][2:1];

        if (reset) begin
          held_valid[e][s] <= 1'b0;
        end else if (hold_here) begin
          held_valid[e][s]       <= 1'b1;
          held_ready[e][s]       <= chunk_in[hold_port][e];
          held_issued[e][s]      <= 1'b0;
          held_port[e][s]        <= hold_port;
          held_id[e][s]          <= se_id[6*hold_port +: 6];
          held_dword[e][s]       <= se_addr[33*hold_port +: 3];
          held_error[e][s]       <= se_error[hold_port];
        end else if (release_here) begin
          held_valid[e][s] <= 1'b0;
        end else begin
          if (rearm_here) begin
            held_issued[e][s] <= 1'b0;
            held_ready[e][s]  <= 1'b1;
            held_error[e][s]  <= held_error[e][s] | rearm_error;
          end else if (!pick_valid[held_port[e][s]] && replay_grant[held_port[e][s]][8*e + s]) begin
            held_issued[e][s] <= 1'b1;
          end
          if (arrives || (alloc_result && alloc_refused && alloc_result_entry == 5'(e))) begin
            held_ready[e][s] <= 1'b1;
          end
        end
      end
    end
  end

endmodule
