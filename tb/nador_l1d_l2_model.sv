// Nador-L1D L2 model
`timescale 1ns/1ps

module nador_l1d_l2_model
  import nador_l1d_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         l2_req_valid,
  output logic         l2_req_ready,
  input  logic [29:0]  l2_req_addr,
  input  logic [4:0]   l2_req_id,
  output logic         l2_fill_valid,
  output logic [127:0] l2_fill_data,
  output logic [1:0]   l2_fill_chunk,
  output logic [4:0]   l2_fill_id,
  input  logic         l2_fill_credit,
  input  logic         l2_wb_valid,
  output logic         l2_wb_ready,
  input  logic [29:0]  l2_wb_addr,
  input  logic [1:0]   l2_wb_chunk,
  input  logic [127:0] l2_wb_data
);

  // Test settings
  int req_ready_pct;
  int wb_ready_pct;
  bit wb_hold;
  int latency_min;
  int latency_max;
  int gap_pct;
  int gap_max;
  bit sequential_chunks;
  bit hold_fills;
  bit hold_line_valid;
  bit quiet;
  logic [29:0] hold_line;
  int miss_limit;

  doubleword_memory memory;
  prng random;

  // Misses by entry ID
  bit          pending_valid[32];
  logic [29:0] pending_line[32];
  logic [127:0] pending_data[32][4];
  longint      pending_ready_cycle[32];
  longint      pending_sequence[32];
  longint      request_sequence;

  // Fill in progress
  bit     fill_active;
  int     fill_id;
  int     fill_order[4];
  int     fill_gaps[4];
  int     fill_index;
  int     fill_wait;
  bit     beat_driven;
  bit     beat_last;
  int     beat_id;
  longint first_beat_cycle;

  int     credits;
  bit     reset_seen;
  bit     in_reset;
  longint cycle;

  // Write-back in progress
  bit          wb_active;
  logic [29:0] wb_line;
  int          wb_next_chunk;
  bit          fetched[longint unsigned];

  // Previous cycle, for the hold rules
  bit           req_waiting;
  logic [29:0]  req_waiting_addr;
  logic [4:0]   req_waiting_id;
  bit           wb_waiting;
  logic [29:0]  wb_waiting_addr;
  logic [1:0]   wb_waiting_chunk;
  logic [127:0] wb_waiting_data;

  // Statistics
  int     request_count;
  int     requests_of[longint unsigned];
  int     wb_line_count;
  int     wb_lines_of[longint unsigned];
  int     beat_count;
  int     fill_count;
  int     fill_span_max;
  int     outstanding;
  int     outstanding_max;
  longint last_request_cycle;
  longint last_wb_cycle;
  longint last_beat_cycle;
  longint wb_first_valid_cycle;

  initial begin
    memory = new();
    random = new(64'h4C32);
    req_ready_pct = 100;
    wb_ready_pct = 100;
    wb_hold = 0;
    latency_min = 1;
    latency_max = 1;
    gap_pct = 0;
    gap_max = 0;
    sequential_chunks = 0;
    hold_fills = 0;
    hold_line_valid = 0;
    hold_line = 0;
    quiet = 0;
    miss_limit = MISS_ENTRIES;
    reset_seen = 0;
    in_reset = 0;
    cycle = 0;
    request_sequence = 0;
    request_count = 0;
    wb_line_count = 0;
    beat_count = 0;
    fill_count = 0;
    fill_span_max = 0;
    outstanding_max = 0;
    last_request_cycle = 0;
    last_wb_cycle = 0;
    last_beat_cycle = 0;
    wb_first_valid_cycle = 0;
    l2_req_ready = 0;
    l2_wb_ready = 0;
    drop_state();
    idle_fill_outputs();
  end

  function automatic void seed(longint unsigned value);
    random = new(value);
  endfunction

  function automatic void drop_state();
    foreach (pending_valid[i])
      pending_valid[i] = 0;
    fill_active = 0;
    fill_index = 0;
    fill_wait = 0;
    fill_id = 0;
    beat_driven = 0;
    beat_last = 0;
    beat_id = 0;
    first_beat_cycle = 0;
    credits = 0;
    wb_active = 0;
    wb_line = 0;
    wb_next_chunk = 0;
    req_waiting = 0;
    wb_waiting = 0;
    outstanding = 0;
    fetched.delete();
  endfunction

  function automatic void idle_fill_outputs();
    l2_fill_valid = 0;
    if (quiet)
      return;
    l2_fill_data = {random.word(), random.word()};
    l2_fill_chunk = 2'(random.below(4));
    l2_fill_id = 5'(random.below(32));
  endfunction

  // Miss requests
  function automatic void accept_request();
    longint unsigned line;
    int id;
    line = longint'(l2_req_addr);
    id = int'(l2_req_id);
    if (id >= MISS_ENTRIES)
      bench_error($sformatf("L2: miss request with entry ID %0d, MISS_ENTRIES is %0d", id, MISS_ENTRIES));
    if (pending_valid[id])
      bench_error($sformatf("L2: entry ID %0d reused before its fill completed (line %h)", id, l2_req_addr));
    for (int i = 0; i < 32; i++)
      if (pending_valid[i] && pending_line[i] == l2_req_addr)
        bench_error($sformatf("L2: line %h requested again while entry %0d has it outstanding", l2_req_addr, i));
    if (wb_active && wb_line == l2_req_addr)
      bench_error($sformatf("L2: line %h requested during its own write-back", l2_req_addr));
    pending_valid[id] = 1;
    pending_line[id] = l2_req_addr;
    for (int c = 0; c < 4; c++)
      pending_data[id][c] = memory.read_chunk(line, c);
    pending_ready_cycle[id] = cycle + longint'(random.range(latency_min, latency_max));
    pending_sequence[id] = request_sequence;
    request_sequence++;
    fetched[line] = 1;
    request_count++;
    if (requests_of.exists(line))
      requests_of[line]++;
    else
      requests_of[line] = 1;
    last_request_cycle = cycle;
    outstanding++;
    if (outstanding > outstanding_max)
      outstanding_max = outstanding;
    if (outstanding > miss_limit)
      bench_error($sformatf("L2: %0d misses outstanding, the miss entry limit is %0d", outstanding, miss_limit));
  endfunction

  // Write-back beats
  function automatic void accept_write_back();
    longint unsigned line;
    line = longint'(l2_wb_addr);
    if (!wb_active) begin
      if (l2_wb_chunk != 0)
        bench_error($sformatf("L2: write-back of line %h starts with chunk %0d", l2_wb_addr, l2_wb_chunk));
      if (!fetched.exists(line))
        bench_error($sformatf("L2: write-back of line %h, which was not fetched since reset", l2_wb_addr));
      for (int i = 0; i < 32; i++)
        if (pending_valid[i] && pending_line[i] == l2_wb_addr)
          bench_error($sformatf("L2: write-back of line %h while its miss (entry %0d) is outstanding", l2_wb_addr, i));
      wb_active = 1;
      wb_line = l2_wb_addr;
      wb_next_chunk = 0;
    end else if (l2_wb_addr != wb_line) begin
      bench_error($sformatf("L2: write-back of line %h interleaved with line %h", l2_wb_addr, wb_line));
    end
    if (int'(l2_wb_chunk) != wb_next_chunk)
      bench_error($sformatf("L2: write-back chunk %0d of line %h, expected chunk %0d", l2_wb_chunk, l2_wb_addr, wb_next_chunk));
    memory.write_chunk(line, int'(l2_wb_chunk), l2_wb_data);
    wb_next_chunk++;
    if (wb_next_chunk == 4) begin
      wb_active = 0;
      wb_line_count++;
      if (wb_lines_of.exists(line))
        wb_lines_of[line]++;
      else
        wb_lines_of[line] = 1;
      last_wb_cycle = cycle;
    end
  endfunction

  // Fill beat taken at this edge
  function automatic void account_beat();
    longint span;
    beat_count++;
    last_beat_cycle = cycle;
    if (fill_index == 1)
      first_beat_cycle = cycle;
    if (beat_last) begin
      span = cycle - first_beat_cycle + 1;
      if (int'(span) > fill_span_max)
        fill_span_max = int'(span);
      pending_valid[beat_id] = 0;
      outstanding--;
      fill_count++;
      fill_active = 0;
    end
  endfunction

  // Sample at the rising edge
  always @(posedge clk) begin
    cycle++;
    if (!rst_n) begin
      if (in_reset && (l2_req_valid || l2_wb_valid || l2_fill_credit))
        bench_error("L2: valid or credit output high during reset");
      reset_seen = 1;
      in_reset = 1;
      drop_state();
    end else if (reset_seen) begin
      in_reset = 0;

      if (l2_fill_credit) begin
        credits++;
        if (credits > FILL_CREDITS)
          bench_error($sformatf("L2: holds %0d fill credits, the cache has %0d", credits, FILL_CREDITS));
      end

      if (req_waiting && !(l2_req_valid && l2_req_addr == req_waiting_addr && l2_req_id == req_waiting_id))
        bench_error("L2: miss request changed or withdrawn before L2 took it");
      if (l2_req_valid && l2_req_ready)
        accept_request();
      req_waiting = l2_req_valid && !l2_req_ready;
      req_waiting_addr = l2_req_addr;
      req_waiting_id = l2_req_id;

      if (wb_waiting && !(l2_wb_valid && l2_wb_addr == wb_waiting_addr && l2_wb_chunk == wb_waiting_chunk && l2_wb_data == wb_waiting_data))
        bench_error("L2: write-back beat changed or withdrawn before L2 took it");
      if (l2_wb_valid && !wb_waiting)
        wb_first_valid_cycle = cycle;
      if (l2_wb_valid && l2_wb_ready)
        accept_write_back();
      wb_waiting = l2_wb_valid && !l2_wb_ready;
      wb_waiting_addr = l2_wb_addr;
      wb_waiting_chunk = l2_wb_chunk;
      wb_waiting_data = l2_wb_data;

      if (beat_driven)
        account_beat();
    end
    beat_driven = 0;
  end

  // Choose the next line to fill
  function automatic void start_fill();
    int chosen;
    int candidates;
    chosen = -1;
    candidates = 0;
    if (hold_fills)
      return;
    for (int i = 0; i < 32; i++) begin
      if (!pending_valid[i] || pending_ready_cycle[i] > cycle)
        continue;
      if (hold_line_valid && pending_line[i] == hold_line)
        continue;
      candidates++;
      if (random.below(candidates) == 0)
        chosen = i;
    end
    if (chosen < 0)
      return;
    fill_active = 1;
    fill_id = chosen;
    fill_index = 0;
    fill_wait = 0;
    for (int c = 0; c < 4; c++)
      fill_order[c] = c;
    if (!sequential_chunks)
      for (int c = 3; c > 0; c--) begin
        int other;
        int swap;
        other = random.below(c + 1);
        swap = fill_order[c];
        fill_order[c] = fill_order[other];
        fill_order[other] = swap;
      end
    fill_gaps[0] = 0;
    for (int c = 1; c < 4; c++)
      fill_gaps[c] = random.percent(gap_pct) ? random.range(1, gap_max) : 0;
  endfunction

  // Start a fill now with a given chunk order and gaps (gaps[i] idle cycles before beat i)
  function automatic bit start_scripted_fill(logic [29:0] line, int order[4], int gaps[4]);
    int id;
    id = -1;
    if (fill_active)
      return 0;
    for (int i = 0; i < 32; i++)
      if (pending_valid[i] && pending_line[i] == line)
        id = i;
    if (id < 0)
      return 0;
    fill_active = 1;
    fill_id = id;
    fill_index = 0;
    fill_wait = 0;
    fill_order = order;
    fill_gaps = gaps;
    return 1;
  endfunction

  function automatic bit line_pending(logic [29:0] line);
    for (int i = 0; i < 32; i++)
      if (pending_valid[i] && pending_line[i] == line)
        return 1;
    return 0;
  endfunction

  function automatic int request_count_of(logic [29:0] line);
    if (requests_of.exists(longint'(line)))
      return requests_of[longint'(line)];
    return 0;
  endfunction

  function automatic int wb_count_of(logic [29:0] line);
    if (wb_lines_of.exists(longint'(line)))
      return wb_lines_of[longint'(line)];
    return 0;
  endfunction

  // Drive at the falling edge
  always @(negedge clk) begin
    l2_req_ready = random.percent(req_ready_pct);
    l2_wb_ready = !wb_hold && random.percent(wb_ready_pct);
    idle_fill_outputs();
    if (reset_seen && !in_reset) begin
      if (!fill_active)
        start_fill();
      if (fill_active) begin
        if (fill_wait < fill_gaps[fill_index]) begin
          fill_wait++;
        end else if (credits > 0) begin
          int chunk;
          chunk = fill_order[fill_index];
          l2_fill_valid = 1;
          l2_fill_data = pending_data[fill_id][chunk];
          l2_fill_chunk = 2'(chunk);
          l2_fill_id = 5'(fill_id);
          credits--;
          fill_index++;
          fill_wait = 0;
          beat_driven = 1;
          beat_id = fill_id;
          beat_last = fill_index == 4;
        end
      end
    end
  end

endmodule
