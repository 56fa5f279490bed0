// Nador-L1D testbench runs

  // Random traffic over a small pool of lines
  int pool_sets[$];
  int pool_tags[$];
  int config_pct;
  int store_pct;
  int idle_pct;
  int far_pct;
  logic [35:0] last_address[2];

  function automatic void make_pool(int sets, int tags);
    pool_sets.delete();
    pool_tags.delete();
    for (int i = 0; i < sets; i++)
      pool_sets.push_back(random.below(64));
    for (int i = 0; i < tags; i++)
      pool_tags.push_back(random.range(1, 24'hFFFFFF));
    last_address[0] = address_of(pool_tags[0], pool_sets[0], 0);
    last_address[1] = last_address[0];
  endfunction

  function automatic logic [35:0] pool_address();
    return address_of(pool_tags[random.below(pool_tags.size())], pool_sets[random.below(pool_sets.size())],
                      random.below(8));
  endfunction

  function automatic void push_random_config();
    int kind;
    int set;
    logic [7:0] mask;
    set = pool_sets[random.below(pool_sets.size())];
    kind = random.below(12);
    case (kind)
      0, 1, 2:
        configure(OP_CLEAN, address_of(random.next(), set, random.below(8)), 64'(random.below(8)));
      3, 4:
        configure(OP_CLEAN_INVALIDATE, address_of(random.next(), set, random.below(8)), 64'(random.below(8)));
      5: begin
        mask = 8'(random.below(256)) & 8'(random.below(256));
        if (mask == 8'hFF)
          mask = 8'h7F;
        configure(OP_WAY_DISABLE, pool_address(), 64'(mask));
      end
      6:
        configure(OP_MISS_LIMIT, pool_address(), 64'(random.range(1, MISS_ENTRIES)));
      7:
        configure(OP_MISS_LIMIT, pool_address(), random.percent(50) ? 64'd0 : 64'(random.range(MISS_ENTRIES + 1, 31)));
      8:
        configure(OP_WAY_DISABLE, pool_address(), 64'hFF);
      9:
        configure(random.percent(50) ? 4'(random.range(2, 7)) : 4'(random.range(14, 15)), pool_address(), random.word());
      10:
        configure(OP_WAY_DISABLE, pool_address(), 64'h00);
      default:
        configure(OP_MISS_LIMIT, pool_address(), 64'(MISS_ENTRIES));
    endcase
  endfunction

  function automatic void push_random(int p);
    logic [35:0] addr;
    logic [7:0] be;
    int gap;
    int choice;
    gap = random.percent(idle_pct) ? random.range(1, 4) : 0;
    if (random.percent(15))
      addr = {last_address[1 - p][35:6], random.percent(50) ? last_address[1 - p][5:3] : 3'(random.below(8)), 3'(random.below(8))};
    else if (random.percent(far_pct))
      addr = 36'(random.next());
    else
      addr = pool_address();
    last_address[p] = addr;

    if (p == 0 && random.percent(config_pct)) begin
      push_random_config();
      return;
    end
    choice = random.below(1000);
    if (choice < 4) begin
      // Configuration on port 1 and unknown codes are rejected
      push(p, p == 1 ? 4'(random.range(8, 13)) : 4'(random.range(2, 7)), addr, random.word(), 8'hFF, gap);
    end else if (random.percent(store_pct)) begin
      case (random.below(4))
        0: be = 8'hFF;
        1: be = 8'(random.below(256));
        2: be = 8'(1 << random.below(8));
        default: be = random.percent(20) ? 8'h00 : 8'(random.below(256)) | 8'(random.below(256));
      endcase
      store(p, addr, random.word(), be, gap);
    end else begin
      load(p, addr, gap);
    end
  endfunction

  task automatic random_traffic(int cycles);
    for (int t = 0; t < cycles; t++) begin
      step();
      for (int p = 0; p < 2; p++)
        if (queue_size(p) < 2)
          push_random(p);
      if (t % 2000 == 1999)
        $display("random: cycle %0d, %0d and %0d requests, %0d misses, %0d write-backs", cycle, accepted_count[0],
                 accepted_count[1], l2.request_count, l2.wb_line_count);
    end
  endtask

  // Random run: mixed traffic on both ports, random L2
  task automatic test_random();
    l2_random(40);
    make_pool(5, 12);
    store_pct = 45;
    config_pct = 2;
    idle_pct = 20;
    far_pct = 4;
    churn_pct = 10;

    for (int phase = 0; phase < 4; phase++) begin
      $display("random: phase %0d", phase);
      case (phase)
        1: begin
          l2.wb_ready_pct = 20;
          l2.req_ready_pct = 30;
        end
        2: begin
          l2_fast();
          idle_pct = 0;
        end
        3: begin
          l2_random(80);
          make_pool(2, 20);
        end
        default: ;
      endcase
      random_traffic(3000);
    end
    churn_pct = 0;
    configure(OP_WAY_DISABLE, 0, 0);
    configure(OP_MISS_LIMIT, 0, 64'(MISS_ENTRIES));
  endtask

  // Make a group of lines resident, checked by a pass in which none misses
  task automatic make_resident(logic [35:0] lines[$], bit dirty, string what);
    int requests_before;
    for (int pass = 0; pass < 4; pass++) begin
      requests_before = l2.request_count;
      foreach (lines[i])
        if (dirty)
          store(i % 2, lines[i] | 36'(8 * (i % 2)), random.word(), 8'hFF);
        else
          load(i % 2, lines[i] | 36'(8 * (i % 2)));
      wait_idle(what);
      if (pass > 0 && l2.request_count == requests_before)
        return;
    end
    bench_error($sformatf("%s: %0d lines never became resident together", what, lines.size()));
  endtask

  // Workload run
  //
  // Bank coverage: the eight lines of one set are loaded until a whole pass of
  // them hits without a miss request, which shows that they sit in eight
  // different ways. Each line is then read in both halves on both ports, one
  // load at a time, so every one of the sixteen banks answers a timed hit.
  task automatic test_workload();
    logic [35:0] lines[$];
    int latency_min;
    int latency_max;
    int requests_before;
    longint window_start;
    longint responses_before;
    longint hits;
    int hit_rate;
    int fill_cycles;
    int dirty_fill_cycles;
    int wb_before;
    int fills_before;
    real full_start;
    real full_end;
    real idle_start;
    real idle_end;

    l2_fast();

    // Latency of every bank
    for (int w = 0; w < 8; w++)
      lines.push_back(address_of(24'h100 + w, 5, 0));
    make_resident(lines, 0, "bank latency lines");
    latency_min = 1000;
    latency_max = 0;
    requests_before = l2.request_count;
    for (int round = 0; round < 2; round++)
      foreach (lines[w])
        for (int half = 0; half < 2; half++)
          for (int p = 0; p < 2; p++) begin
            load(p, lines[w] | 36'(16 * random.below(4) + 8 * half));
            wait_idle("latency load");
            if (last_latency[p] < latency_min)
              latency_min = last_latency[p];
            if (last_latency[p] > latency_max)
              latency_max = last_latency[p];
          end
    if (l2.request_count != requests_before)
      bench_error("workload: a latency load missed, so not every bank was timed");
    $display("workload: load hit latency %0d to %0d cycles over 16 banks and both ports", latency_min, latency_max);

    // Hit rate, port 0 in the even half and port 1 in the odd half
    requests_before = l2.request_count;
    for (int i = 0; i < 700; i++) begin
      load(0, lines[i % 8] | 36'(16 * ((i / 8) % 4)));
      load(1, lines[(i + 3) % 8] | 36'(16 * ((i / 8) % 4) + 8));
    end
    wait_cycles(30);
    window_start = cycle;
    responses_before = response_count[0] + response_count[1];
    wait_cycles(500);
    hits = response_count[0] + response_count[1] - responses_before;
    hit_rate = int'((hits * 100) / (2 * 500));
    wait_idle("hit rate loads");
    if (l2.request_count != requests_before)
      bench_error("workload: a load of the hit-rate window missed");
    $display("workload: %0d hits answered in 500 cycles from cycle %0d", hits, window_start);

    // Back-to-back fills with clean victims
    l2.fill_span_max = 0;
    fills_before = l2.fill_count;
    for (int i = 0; i < 48; i++)
      load(i % 2, address_of(24'h200 + i / 16, 16 + i % 16, i % 2));
    wait_idle("fill stream");
    fill_cycles = l2.fill_span_max;
    if (l2.fill_count - fills_before != 48)
      bench_error($sformatf("workload: fill stream took %0d fills, expected 48", l2.fill_count - fills_before));
    $display("workload: back-to-back fill stream of 48 lines");

    // Back-to-back fills whose victims are all dirty
    lines.delete();
    for (int s = 32; s < 40; s++)
      for (int w = 0; w < 8; w++)
        lines.push_back(address_of(24'h300 + w, s, 0));
    make_resident(lines, 1, "dirty victim lines");
    l2.fill_span_max = 0;
    wb_before = l2.wb_line_count;
    fills_before = l2.fill_count;
    for (int i = 0; i < 64; i++)
      load(i % 2, address_of(24'h400 + i / 8, 32 + i % 8, i % 2));
    wait_idle("dirty fill stream");
    wait_l2_quiet();
    dirty_fill_cycles = l2.fill_span_max;
    if (l2.wb_line_count - wb_before != 64 || l2.fill_count - fills_before != 64)
      bench_error($sformatf("workload: dirty stream wrote back %0d lines for %0d fills, expected 64 each",
                            l2.wb_line_count - wb_before, l2.fill_count - fills_before));
    $display("workload: dirty-victim fill stream of 64 lines");

    // Full load: both ports busy, mostly hits, some misses and evictions
    l2_random(20);
    l2.req_ready_pct = 90;
    l2.wb_ready_pct = 90;
    make_pool(12, 10);
    store_pct = 40;
    config_pct = 0;
    idle_pct = 0;
    far_pct = 2;
    random_traffic(100);
    full_start = $realtime;
    random_traffic(2500);
    full_end = $realtime;
    wait_idle("full-load window");
    wait_l2_quiet();
    l2_fast();

    // Idle: clock running, no traffic
    // The request and fill buses hold their last values, as with the core in
    // wait-for-interrupt. +idle_bus=random drives random values on them
    // instead, with valid still low, for the worse case of idle power.
    quiet_inputs = !$test$plusargs("idle_bus=random");
    l2.quiet = quiet_inputs;
    $display("workload: idle window with %s buses", quiet_inputs ? "held" : "random");
    wait_cycles(20);
    idle_start = $realtime;
    wait_cycles(1500);
    idle_end = $realtime;
    quiet_inputs = 0;
    l2.quiet = 0;
    if (l2.request_count != 0 && l2.last_request_cycle > cycle - 1500)
      bench_error("workload: L2 traffic during the idle window");

    // Hold the figures to the timing table of the interface
    if (latency_min != 4 || latency_max != 4)
      bench_error($sformatf("workload: load hit latency %0d to %0d cycles, the interface states 4 for every bank",
                            latency_min, latency_max));
    if (hit_rate < 100)
      bench_error($sformatf("workload: %0d%% of two hits per cycle with the ports in different halves", hit_rate));
    if (fill_cycles > 4 || dirty_fill_cycles > 4)
      bench_error($sformatf("workload: lines took up to %0d cycles to land (%0d with dirty victims), the interface states 4",
                            fill_cycles, dirty_fill_cycles));

    $display("FIGURE hit_latency_min %0d", latency_min);
    $display("FIGURE hit_latency_max %0d", latency_max);
    $display("FIGURE hit_rate_pct %0d", hit_rate);
    $display("FIGURE fill_cycles %0d", fill_cycles);
    $display("FIGURE dirty_fill_cycles %0d", dirty_fill_cycles);
    $display("FIGURE full_start_ns %0d", int'($ceil(full_start)));
    $display("FIGURE full_end_ns %0d", int'($floor(full_end)));
    $display("FIGURE idle_start_ns %0d", int'($ceil(idle_start)));
    $display("FIGURE idle_end_ns %0d", int'($floor(idle_end)));
  endtask

  // Directed helpers
  int fresh_tag_count;

  initial
    fresh_tag_count = 0;

  function automatic int fresh_tag();
    fresh_tag_count++;
    return 24'h800000 + fresh_tag_count * 3;
  endfunction

  task automatic wait_both_ready();
    int waited;
    waited = 0;
    while (!(req_ready[0] === 1'b1 && req_ready[1] === 1'b1)) begin
      step();
      waited++;
      if (waited > 5000) begin
        bench_error("both ports never ready together");
        return;
      end
    end
  endtask

  // Offer one request on each port at the same edge and check that both were taken there
  task automatic pair(request_t first, request_t second, string what);
    longint accepted_before[2];
    wait_both_ready();
    accepted_before[0] = accepted_count[0];
    accepted_before[1] = accepted_count[1];
    push(0, first.op, first.addr, first.wdata, first.be, 0);
    push(1, second.op, second.addr, second.wdata, second.be, 0);
    while (accepted_count[0] == accepted_before[0] || accepted_count[1] == accepted_before[1])
      step();
    if (last_accept_cycle[0] != last_accept_cycle[1])
      bench_error($sformatf("%s: the two requests were taken at edges %0d and %0d, not together", what,
                            last_accept_cycle[0], last_accept_cycle[1]));
  endtask

  function automatic request_t make_request(logic [3:0] op, logic [35:0] addr, logic [7:0] be = 8'hFF);
    request_t request;
    request.op = op;
    request.addr = addr;
    request.wdata = random.word();
    request.be = be;
    request.gap = 0;
    return request;
  endfunction

  task automatic expect_requests(logic [29:0] line, int count, string what);
    if (l2.request_count_of(line) != count)
      bench_error($sformatf("%s: line %h was requested %0d times, expected %0d", what, line,
                            l2.request_count_of(line), count));
  endtask

  task automatic wait_line_requested(logic [29:0] line, string what);
    int waited;
    waited = 0;
    while (!l2.line_pending(line)) begin
      step();
      waited++;
      if (waited > 2000) begin
        bench_error($sformatf("%s: line %h never requested", what, line));
        return;
      end
    end
  endtask

  task automatic release_fills();
    l2.hold_fills = 0;
    l2.hold_line_valid = 0;
  endtask

  // Eight resident lines of one set, emptied first because the tree pseudo-LRU
  // can keep evicting the group's own lines while an old line stays
  task automatic fill_set(int set, bit dirty, ref logic [35:0] lines[$]);
    for (int w = 0; w < 8; w++)
      configure(OP_CLEAN_INVALIDATE, address_of(fresh_tag(), set, 0), 64'(w));
    wait_idle("empty set");
    lines.delete();
    for (int w = 0; w < 8; w++)
      lines.push_back(address_of(fresh_tag(), set, 0));
    make_resident(lines, dirty, $sformatf("set %0d", set));
  endtask

  // Clean every way of a set, so that a later invalidate loses no store
  task automatic clean_set(int set);
    for (int w = 0; w < 8; w++)
      configure(OP_CLEAN, address_of(fresh_tag(), set, 0), 64'(w));
    wait_idle("clean set");
  endtask

  task automatic load_all(logic [35:0] lines[$]);
    foreach (lines[i])
      for (int d = 0; d < 8; d++)
        load(d % 2, lines[i] | 36'(8 * d));
    wait_idle("load all");
  endtask

  // Same-line misses on both ports, same and adjacent cycles
  task automatic case_same_line_misses();
    logic [35:0] line;
    request_t first;
    request_t second;
    $display("case: same-line misses on both ports");
    for (int kind = 0; kind < 3; kind++)
      for (int offset = 0; offset < 4; offset++)
        for (int order = 0; order < 2; order++) begin
          line = address_of(fresh_tag(), random.below(64), 0);
          l2.hold_fills = 1;
          wait_both_ready();
          first = make_request(kind == 2 ? OP_STORE : OP_LOAD, line | 36'(16 * random.below(4)));
          second = make_request(kind == 0 ? OP_LOAD : OP_STORE, line | 36'(16 * random.below(4) + 8));
          if (offset == 0) begin
            pair(first, second, "same-line misses");
          end else if (offset == 3) begin
            // Both on one port in adjacent cycles
            push(order, first.op, first.addr, first.wdata, first.be, 0);
            push(order, second.op, second.addr | 36'(8 * order), second.wdata, second.be, 0);
          end else begin
            push(order, first.op, first.addr | 36'(8 * order), first.wdata, first.be, 0);
            push(1 - order, second.op, second.addr & ~36'(8 * order), second.wdata, second.be, offset);
          end
          wait_cycles(30);
          expect_requests(line_of(line), 1, "same-line misses");
          release_fills();
          wait_idle("same-line misses");
          store(0, line | 36'(8 * random.below(8)), random.word(), 8'(random.below(256)));
          wait_idle();
          load_all('{line});
          expect_requests(line_of(line), 1, "same-line misses, after the fill");
        end
  endtask

  // Random chunk order
  function automatic void shuffle_chunks(ref int order[4]);
    for (int c = 0; c < 4; c++)
      order[c] = c;
    for (int c = 3; c > 0; c--) begin
      int other;
      int swap;
      other = random.below(c + 1);
      swap = order[c];
      order[c] = order[other];
      order[other] = swap;
    end
  endfunction

  // Start the held fill of a line with the given chunk order and gaps (idle cycles
  // before each beat), and offer one request so that it is taken `distance` cycles
  // before the beat at `position` lands (a negative distance is after it)
  task automatic timed_request(logic [35:0] line, int order[4], int gaps[4], int position, int distance, int p,
                               logic [3:0] op, logic [35:0] addr, string what);
    int start_at;
    int request_at;
    int beat_edge;
    beat_edge = position;
    for (int i = 1; i <= position; i++)
      beat_edge += gaps[i];

    // The fill starts at start_at and the beat lands at edge start_at + 1 + beat_edge
    start_at = int'(cycle) + 3 + (distance > beat_edge ? distance - beat_edge : 0);
    request_at = start_at + beat_edge - distance;
    while (int'(cycle) < start_at || int'(cycle) < request_at) begin
      step();
      if (int'(cycle) == request_at)
        push(p, op, addr, random.word(), 8'(random.below(256)) | 8'h01, 0);
      if (int'(cycle) == start_at) begin
        if (l2.credits < 4)
          bench_error($sformatf("%s: fewer than four credits at L2", what));
        if (!l2.start_scripted_fill(line_of(line), order, gaps))
          bench_error($sformatf("%s: scripted fill did not start", what));
      end
    end
    wait_cycles(12);
    if (last_accept_cycle[p] != longint'(request_at + 1))
      bench_error($sformatf("%s: request taken at edge %0d, planned %0d", what, last_accept_cycle[p], request_at + 1));
  endtask

  // Loads and stores timed against the beat of their chunk
  task automatic case_critical_chunk();
    logic [35:0] line;
    int order[4];
    int gaps[4];
    int position;
    int p;
    $display("case: requests timed against the beat of their chunk");
    for (int pattern = 0; pattern < 4; pattern++)
      for (int distance = -2; distance <= 3; distance++) begin
        line = address_of(fresh_tag(), random.below(64), 0);
        p = random.below(2);
        l2.hold_fills = 1;
        load(1 - p, line | 36'(8 * (1 - p)));
        wait_line_requested(line_of(line), "critical chunk");
        wait_cycles(2);
        shuffle_chunks(order);
        gaps = '{0, 0, 0, 0};
        case (pattern)
          0: position = 0;
          1: position = 3;
          2: begin
            position = 3;
            gaps[3] = 3;
          end
          default: begin
            position = 1;
            gaps[3] = 2;
          end
        endcase
        timed_request(line, order, gaps, position, distance, p, pattern == 3 ? OP_STORE : OP_LOAD,
                      line | 36'(16 * order[position] + 8 * p), "critical chunk");
        release_fills();
        wait_idle("critical chunk");
        load_all('{line});
      end
  endtask

  // One enabled way holding a dirty line; the new line's chunk 0 comes last and is loaded around its beat
  task automatic case_critical_chunk_over_dirty_victim();
    logic [35:0] victim;
    logic [35:0] newcomer;
    int order[4];
    int gaps[4];
    int set;
    $display("case: load of the last chunk around its beat, dirty victim in the only way");
    configure(OP_WAY_DISABLE, 0, 64'hFE);
    for (int distance = -2; distance <= 4; distance++) begin
      set = random.below(64);
      clean_set(set);
      victim = address_of(fresh_tag(), set, 0);
      newcomer = address_of(fresh_tag(), set, 0);
      load(0, victim);
      wait_idle();
      for (int d = 0; d < 8; d++)
        store(d % 2, victim | 36'(8 * d), random.word(), 8'hFF);
      wait_idle();
      l2.hold_fills = 1;
      load(1, newcomer | 36'(8));
      wait_line_requested(line_of(newcomer), "dirty victim, last chunk");
      wait_cycles(2);
      order = '{1, 2, 3, 0};
      gaps = '{0, 0, 0, 0};
      timed_request(newcomer, order, gaps, 3, distance, 0, OP_LOAD, newcomer, "dirty victim, last chunk");
      release_fills();
      wait_idle("dirty victim, last chunk");
      load_all('{newcomer});
    end
    configure(OP_WAY_DISABLE, 0, 64'h00);
  endtask

  // A store to a held load's doubleword, taken 0 to 4 cycles after the line's last beat
  task automatic case_store_after_last_beat();
    logic [35:0] line;
    int order[4];
    int gaps[4];
    $display("case: store to a held load's doubleword just after the last beat");
    configure(OP_WAY_DISABLE, 0, 64'hFC);
    for (int after = 0; after <= 4; after++) begin
      line = address_of(fresh_tag(), random.below(64), 0);
      l2.hold_fills = 1;
      load(1, line | 36'(8));
      wait_line_requested(line_of(line), "store after the last beat");
      wait_cycles(2);
      shuffle_chunks(order);
      gaps = '{0, 0, 0, 0};
      timed_request(line, order, gaps, 3, -after, 0, OP_STORE, line | 36'(8), "store after the last beat");
      load(1, line | 36'(8));
      release_fills();
      wait_idle("store after the last beat");
    end
    configure(OP_WAY_DISABLE, 0, 64'h00);
  endtask

  // Two store misses to one line on consecutive edges of one port
  task automatic case_two_store_misses_one_port();
    logic [35:0] line;
    $display("case: two store misses to one line on one port");
    for (int round = 0; round < 4; round++) begin
      line = address_of(fresh_tag(), random.below(64), 0);
      wait_both_ready();
      store(round % 2, line | 36'(16 * random.below(4)), random.word(), 8'(random.below(256)));
      store(round % 2, line | 36'(16 * random.below(4) + 8), random.word(), 8'(random.below(256)));
      wait_idle("two store misses");
      expect_requests(line_of(line), 1, "two store misses");
      load_all('{line});
    end
  endtask

  // A load and a store to one doubleword at the same edge, and a load on the next edge
  task automatic case_load_store_load();
    logic [35:0] target;
    $display("case: load and store at one edge, load on the next");
    for (int round = 0; round < 8; round++) begin
      target = address_of(24'h6300 + round % 2, random.below(64), random.below(8));
      load(0, target);
      wait_idle();
      wait_both_ready();
      if (round % 2 == 0) begin
        load(0, target);
        load(0, target);
        store(1, target, random.word(), 8'(random.below(256)));
      end else begin
        store(1, target, random.word(), 8'(random.below(256)));
        step();
        load(0, target);
        load(0, target);
      end
      wait_idle("load, store, load");
    end
  endtask


  // Stores to every line of a full set while a miss picks its victim
  task automatic case_store_to_victim();
    logic [35:0] lines[$];
    logic [35:0] newcomer;
    int set;
    $display("case: stores to the victim during a miss to its set");
    l2.latency_min = 4;
    l2.latency_max = 8;
    for (int start = -4; start <= 4; start++) begin
      set = random.below(64);
      fill_set(set, 0, lines);
      newcomer = address_of(fresh_tag(), set, 0);
      wait_both_ready();
      if (start >= 0) begin
        load(0, newcomer);
        foreach (lines[i])
          store(1, lines[i] | 36'(8 + 16 * random.below(4)), random.word(), 8'(random.below(256)), i == 0 ? start : 0);
      end else begin
        foreach (lines[i])
          store(1, lines[i] | 36'(8 + 16 * random.below(4)), random.word(), 8'(random.below(256)), 0);
        load(0, newcomer, -start);
      end
      wait_idle("store to victim");
      lines.push_back(newcomer);
      load_all(lines);
    end
    l2_fast();
  endtask

  // Stores to the lines of a set while its ways are cleaned and invalidated
  task automatic case_store_during_set_way(logic [3:0] op);
    logic [35:0] lines[$];
    int set;
    $display("case: stores and loads racing set/way op %b", op);
    for (int round = 0; round < 4; round++) begin
      set = random.below(64);
      fill_set(set, 0, lines);
      clean_set(set);
      wait_both_ready();
      for (int w = 0; w < 8; w++) begin
        configure(op, address_of(fresh_tag(), set, 0), 64'(w), 0, round == 0 ? 0 : random.below(2));
        if (op == OP_INVALIDATE)
          load(1, lines[random.below(8)] | 36'(8 + 16 * random.below(4)), round);
        else
          store(1, lines[random.below(8)] | 36'(8 + 16 * random.below(4)), random.word(), 8'(random.below(256)), round);
      end
      wait_idle("set/way race");
      load_all(lines);
    end
  endtask

  // A store racing an invalidate or a parity injection of the one enabled way
  task automatic case_store_racing_way_loss(logic [3:0] op);
    logic [35:0] line;
    int set;
    $display("case: store racing op %b on the only enabled way", op);
    configure(OP_WAY_DISABLE, 0, 64'hFE);
    for (int offset = -3; offset <= 3; offset++) begin
      set = random.below(64);
      for (int w = 0; w < 8; w++)
        configure(OP_CLEAN_INVALIDATE, address_of(fresh_tag(), set, 0), 64'(w));
      line = address_of(fresh_tag(), set, 0);
      load(0, line);
      wait_idle();
      if (offset % 2 != 0)
        store(0, line | 36'(8 * random.below(8)), random.word(), 8'hFF);
      wait_idle();
      reference.known_line[set][0] = longint'(line_of(line));
      wait_both_ready();
      store(1, line | 36'(8 * random.below(8)), random.word(), 8'(random.below(256)) | 8'h01, offset > 0 ? offset : 0);
      configure(op, address_of(fresh_tag(), set, 0), 64'd0, 0, offset < 0 ? -offset : 0);
      wait_idle("store racing way loss");
      reference.known_line[set][0] = -1;
      load_all('{line});
    end
    configure(OP_WAY_DISABLE, 0, 64'h00);
  endtask

  // A held load, then a store to its doubleword on the other port
  task automatic case_held_load_then_store();
    logic [35:0] line;
    logic [35:0] target;
    $display("case: held load followed by a store to its doubleword");
    for (int distance = 1; distance <= 4; distance++)
      for (int p = 0; p < 2; p++) begin
        line = address_of(fresh_tag(), random.below(64), 0);
        target = line | 36'(8 * random.below(8));
        l2.hold_fills = 1;
        wait_both_ready();
        load(p, target);
        store(1 - p, target, random.word(), 8'(random.below(256)), distance);
        load(p, target, 1);
        load(1 - p, target);
        wait_cycles(20);
        release_fills();
        wait_idle("held load then store");
      end
  endtask

  // Write-back ready held low with a full eviction buffer, then a miss to a victim
  task automatic case_write_back_blocked();
    logic [35:0] first_set[$];
    logic [35:0] second_set[$];
    int set;
    $display("case: write-back held low, full eviction buffer, miss to a victim line");
    set = random.below(62);
    fill_set(set, 1, first_set);
    fill_set(set + 1, 1, second_set);
    l2.wb_hold = 1;
    for (int i = 0; i < 8; i++)
      load(i % 2, address_of(fresh_tag(), set, i % 2));
    for (int i = 0; i < 8; i++)
      load(i % 2, address_of(fresh_tag(), set + 1, i % 2));
    wait_cycles(100);
    foreach (first_set[i])
      load(i % 2, first_set[i] | 36'(8 * (i % 2)));
    load(0, second_set[0]);
    wait_cycles(200);
    foreach (first_set[i])
      expect_requests(line_of(first_set[i]), 1, "victim line requested while its write-back was blocked");
    l2.wb_hold = 0;
    wait_idle("write-back blocked");
    load_all(first_set);
    load_all(second_set);
  endtask

  // One enabled way, and nine lines of one set in flight
  task automatic case_one_way_and_nine_lines();
    logic [35:0] lines[$];
    int set;
    $display("case: one enabled way");
    configure(OP_WAY_DISABLE, 0, 64'hFE);
    set = random.below(64);
    lines = '{address_of(fresh_tag(), set, 0), address_of(fresh_tag(), set, 0)};
    l2.latency_min = 2;
    l2.latency_max = 12;
    for (int round = 0; round < 6; round++) begin
      store(0, lines[0] | 36'(8 * random.below(8)), random.word(), 8'(random.below(256)));
      store(1, lines[1] | 36'(8 * random.below(8)), random.word(), 8'(random.below(256)));
      load(0, lines[1] | 36'(8 * random.below(8)));
      load(1, lines[0] | 36'(8 * random.below(8)));
    end
    wait_idle("one enabled way");
    load_all(lines);

    // Repeat with another enabled way, more lines and random L2 timing
    configure(OP_WAY_DISABLE, 0, 64'hBF);
    l2_random(16);
    for (int round = 0; round < 4; round++) begin
      set = random.below(64);
      lines.delete();
      for (int i = 0; i < 3; i++)
        lines.push_back(address_of(fresh_tag(), set, 0));
      for (int i = 0; i < 24; i++)
        if (random.percent(40))
          store(i % 2, lines[random.below(3)] | 36'(8 * random.below(8)), random.word(), 8'(random.below(256)),
                random.below(2));
        else
          load(i % 2, lines[random.below(3)] | 36'(8 * random.below(8)), random.below(2));
      wait_idle("one enabled way, three lines");
      load_all(lines);
    end
    l2_fast();
    configure(OP_WAY_DISABLE, 0, 64'h00);

    $display("case: nine lines of one set in flight");
    for (int round = 0; round < 3; round++) begin
      set = random.below(64);
      lines.delete();
      for (int i = 0; i < 9; i++)
        lines.push_back(address_of(fresh_tag(), set, 0));
      l2.latency_min = 20;
      l2.latency_max = 40;
      foreach (lines[i]) begin
        load(i % 2, lines[i] | 36'(8 * (i % 2)));
        if (round > 0)
          store(1 - i % 2, lines[i] | 36'(16 + 8 * (1 - i % 2)), random.word(), 8'hFF);
      end
      wait_idle("nine lines");
      l2_fast();
      load_all(lines);
    end
    l2_fast();
  endtask

  // A store behind seven held loads, and a load of its doubleword behind it
  task automatic case_store_behind_held_loads();
    logic [35:0] line;
    logic [35:0] target;
    $display("case: store behind held loads");
    for (int held = 7; held <= 9; held++) begin
      line = address_of(fresh_tag(), random.below(64), 0);
      target = line | 36'(8 * random.below(8));
      l2.hold_fills = 1;
      for (int i = 0; i < held; i++)
        load(i % 2, i == 0 ? target : line | 36'(8 * random.below(8)));
      store(held % 2, target, random.word(), 8'(random.below(256)));
      load(1 - held % 2, target);
      wait_cycles(40);
      release_fills();
      wait_idle("store behind held loads");
    end
  endtask

  // Full held slots on several lines, replayed together when the fills come back to back
  task automatic case_many_replays_at_once();
    logic [35:0] lines[$];
    $display("case: held loads of several lines replay at once");
    for (int round = 0; round < 4; round++) begin
      lines.delete();
      for (int i = 0; i < 4; i++)
        lines.push_back(address_of(fresh_tag(), round % 2 ? 7 : random.below(64), 0));
      l2.hold_fills = 1;
      for (int k = 0; k < 8; k++)
        foreach (lines[i])
          load((i + k + round) % 2, lines[i] | 36'(8 * random.below(8)));
      if (round >= 2)
        foreach (lines[i])
          store(i % 2, lines[i] | 36'(8 * random.below(8)), random.word(), 8'(random.below(256)));
      wait_cycles(40);
      release_fills();
      wait_idle("many replays");
      load_all(lines);
    end
  endtask

  // Wait until L2 holds the given number of misses
  task automatic wait_misses_outstanding(int count, string what);
    int waited;
    waited = 0;
    while (l2.outstanding != count) begin
      step();
      waited++;
      if (waited > 3000) begin
        bench_error($sformatf("%s: %0d misses outstanding at L2, expected %0d", what, l2.outstanding, count));
        return;
      end
    end
  endtask

  // Every miss entry holding eight loads of one port. One port allocates the
  // low half of the entries before the other port starts, and the ports swap
  // in the second round, so that every held slot of every entry is used by
  // both ports. A port has 64 IDs, which limits the loads per line when
  // MISS_ENTRIES is above 16.
  task automatic case_full_miss_table();
    logic [35:0] lines[$];
    int first;
    int held;
    $display("case: every miss entry with eight held loads");
    held = 64 / (MISS_ENTRIES / 2);
    if (held > 8)
      held = 8;
    for (int round = 0; round < 2; round++) begin
      wait_idle("full miss table");
      wait_cycles(10);
      l2.hold_fills = 1;
      lines.delete();
      for (int i = 0; i < MISS_ENTRIES; i++)
        lines.push_back(address_of(fresh_tag(), (4 * i + round) % 64, 0));
      for (int half = 0; half < 2; half++) begin
        first = half == 0 ? round : 1 - round;
        for (int i = half * MISS_ENTRIES / 2; i < (half + 1) * MISS_ENTRIES / 2; i++)
          for (int d = 0; d < held; d++)
            load(first, lines[i] | 36'(8 * d));
        wait_misses_outstanding((half + 1) * MISS_ENTRIES / 2, "full miss table");
      end
      wait_cycles(20);
      if (outstanding[0] != held * (MISS_ENTRIES / 2) || outstanding[1] != held * (MISS_ENTRIES / 2))
        bench_error($sformatf("full miss table: %0d and %0d loads held, expected %0d on each port", outstanding[0],
                              outstanding[1], held * (MISS_ENTRIES / 2)));
      release_fills();
      wait_idle("full miss table");
      expect_requests(line_of(lines[0]), 1, "full miss table");
      expect_requests(line_of(lines[MISS_ENTRIES - 1]), 1, "full miss table");
    end
  endtask

  // A load allocates the entry above the busy ones just as the fills of those
  // entries start back to back. Their held loads wake up and take the port's
  // replay registers, so the new load is picked only after its entry owns a
  // way. Its own fill is kept back, so it must not hit before its beat. The
  // new load takes each entry in turn on each port, because each entry and
  // port has its own logic.
  task automatic case_allocation_behind_replays();
    logic [35:0] lines[$];
    logic [35:0] line;
    longint accepted_before;
    $display("case: allocation while a fill stream wakes the loads of lower entries");
    for (int p = 0; p < 2; p++)
      for (int busy = 1; busy < MISS_ENTRIES; busy++)
        for (int delay = 0; delay <= 1; delay++) begin
          wait_idle("allocation behind replays");
          wait_cycles(10);
          l2.hold_fills = 1;
          lines.delete();
          for (int i = 0; i < busy; i++) begin
            lines.push_back(address_of(fresh_tag(), (4 * i + delay) % 64, 0));
            for (int c = 0; c < 4 && c * busy < 60; c++)
              load(p, lines[i] | 36'(16 * c + 8 * random.below(2)));
          end
          wait_misses_outstanding(busy, "allocation behind replays");
          wait_cycles(10);

          // Keep the new line's fill back until the others have landed
          line = address_of(fresh_tag(), 63 - delay, 0);
          l2.hold_line = line_of(line);
          l2.hold_line_valid = 1;
          accepted_before = accepted_count[p];
          load(p, line | 36'(8 * random.below(8)));
          while (accepted_count[p] == accepted_before)
            step();
          wait_cycles(delay);
          l2.hold_fills = 0;
          wait_misses_outstanding(1, "allocation behind replays");
          while (outstanding[p] > 1)
            step();
          wait_cycles(20);
          release_fills();
          wait_idle("allocation behind replays");
        end
  endtask

  // Store misses back to back while every miss entry is busy
  task automatic case_store_misses_entries_busy();
    logic [35:0] stores[$];
    $display("case: back-to-back store misses with every entry busy");
    l2.latency_min = 30;
    l2.latency_max = 60;
    for (int i = 0; i < MISS_ENTRIES; i++)
      load(i % 2, address_of(fresh_tag(), random.below(64), i % 2));
    for (int i = 0; i < 8; i++) begin
      stores.push_back(address_of(fresh_tag(), random.below(64), 0));
      store(i % 2, stores[i] | 36'(8 * (i % 2)), random.word(), 8'(random.below(256)));
    end
    wait_idle("store misses");
    l2_fast();
    load_all(stores);
  endtask

  // Set/way operations on a way whose miss is still outstanding
  task automatic case_set_way_on_active_miss();
    logic [35:0] line;
    int set;
    logic [3:0] ops[3];
    ops = '{OP_CLEAN, OP_INVALIDATE, OP_CLEAN_INVALIDATE};
    $display("case: set/way operations on a way with an active miss");
    foreach (ops[k]) begin
      set = random.below(64);
      line = address_of(fresh_tag(), set, 0);
      clean_set(set);
      l2.hold_fills = 1;
      load(0, line);
      wait_line_requested(line_of(line), "set/way on active miss");
      for (int w = 0; w < 8; w++)
        configure(ops[k], address_of(fresh_tag(), set, 0), 64'(w));
      load(1, line | 36'(8));
      wait_cycles(30);
      release_fills();
      wait_idle("set/way on active miss");
      load_all('{line});
    end
  endtask

  // Loads and stores to one doubleword on both ports
  task automatic case_one_doubleword_both_ports();
    logic [35:0] target;
    $display("case: loads and stores to one doubleword on both ports");
    for (int round = 0; round < 12; round++) begin
      target = address_of(round % 3 == 0 ? fresh_tag() : 24'h7000 + round % 2, random.below(4), random.below(8));
      if (round % 4 == 1)
        l2.hold_fills = 1;
      wait_both_ready();
      for (int i = 0; i < 6; i++)
        for (int p = 0; p < 2; p++)
          if (random.percent(50))
            store(p, target, random.word(), 8'(random.below(256)), random.percent(25) ? 1 : 0);
          else
            load(p, target, random.percent(25) ? 1 : 0);
      wait_cycles(10);
      release_fills();
      wait_idle("one doubleword");
    end
  endtask

  // Two stores hitting clean lines in different sets, then a miss that evicts one
  task automatic case_two_stores_then_eviction();
    logic [35:0] first_set[$];
    logic [35:0] second_set[$];
    logic [35:0] newcomer;
    int set;
    $display("case: two store hits in different sets, then an eviction");
    set = random.below(62);
    fill_set(set, 0, first_set);
    fill_set(set + 1, 0, second_set);
    for (int i = 0; i < 8; i++) begin
      newcomer = address_of(fresh_tag(), set, 0);
      pair(make_request(OP_STORE, first_set[i] | 36'(16 * random.below(4)), 8'(random.below(256))),
           make_request(OP_STORE, second_set[i] | 36'(16 * random.below(4) + 8), 8'(random.below(256))),
           "two stores");
      load(random.below(2), newcomer, i % 3);
      wait_idle("two stores then eviction");
      first_set.push_back(newcomer);
    end
    load_all(first_set);
    load_all(second_set);
  endtask

  // A store waits on one port while the other port streams hits past it
  task automatic case_stream_past_waiting_store();
    logic [35:0] lines[$];
    logic [35:0] line;
    $display("case: hits stream past a waiting store");
    fill_set(random.below(64), 0, lines);
    for (int round = 0; round < 2; round++) begin
      line = address_of(fresh_tag(), random.below(64), 0);
      l2.hold_fills = 1;
      store(round, line | 36'(8 * round), random.word(), 8'(random.below(256)));
      for (int i = 0; i < 150; i++)
        load(1 - round, lines[i % 8] | 36'(16 * (i % 4) + 8 * (1 - round)));
      wait_cycles(200);
      release_fills();
      wait_idle("stream past a waiting store");
      load_all('{line});
    end
  endtask

  task automatic test_hazards();
    l2_fast();
    case_same_line_misses();
    case_critical_chunk();
    case_store_to_victim();
    case_store_during_set_way(OP_CLEAN_INVALIDATE);
    case_store_during_set_way(OP_CLEAN);
    case_store_during_set_way(OP_INVALIDATE);
    case_store_racing_way_loss(OP_INVALIDATE);
    case_store_racing_way_loss(OP_INJECT_PARITY);
    case_held_load_then_store();
    case_write_back_blocked();
    case_one_way_and_nine_lines();
    case_store_behind_held_loads();
    case_store_misses_entries_busy();
    case_set_way_on_active_miss();
    case_one_doubleword_both_ports();
    case_two_stores_then_eviction();
    case_stream_past_waiting_store();
    case_critical_chunk_over_dirty_victim();
    case_store_after_last_beat();
    case_two_store_misses_one_port();
    case_load_store_load();
    case_many_replays_at_once();
    case_full_miss_table();
    case_allocation_behind_replays();
    case_requests_during_fill(100);
  endtask

  // Loads and stores on both ports to lines whose fills arrive in any order and with gaps
  task automatic case_requests_during_fill(int rounds);
    logic [35:0] line;
    $display("case: requests while a fill arrives, any beat order and gaps");
    l2.gap_pct = 50;
    l2.gap_max = 3;
    for (int round = 0; round < rounds; round++) begin
      int p;
      line = address_of(fresh_tag(), random.below(64), 0);
      load(round % 2, line);
      for (int i = 0; i < 10; i++) begin
        p = round < rounds / 2 ? i % 2 : random.below(2);
        if (random.percent(30))
          store(p, line | 36'(8 * random.below(8)), random.word(), 8'(random.below(256)), random.below(3));
        else
          load(p, line | 36'(8 * random.below(8)), random.below(3));
      end
      l2.latency_min = random.range(1, 6);
      l2.latency_max = l2.latency_min;
      wait_idle("fill arriving");
    end
    l2_fast();
  endtask

  // Rows of the table of meeting cases
  task automatic test_tables();
    logic [35:0] line;
    logic [35:0] target;
    logic [35:0] other;
    l2_fast();

    $display("table: both ports on one doubleword at the same edge");
    for (int round = 0; round < 18; round++) begin
      line = address_of(round % 3 == 0 ? fresh_tag() : 24'h6000 + round % 2, random.below(64), 0);
      target = line | 36'(8 * random.below(8));
      if (round % 3 == 2)
        l2.hold_fills = 1;
      case (round % 6)
        0, 1:
          pair(make_request(OP_STORE, target, 8'(random.below(256))), make_request(OP_LOAD, target), "store on port 0");
        2, 3:
          pair(make_request(OP_LOAD, target), make_request(OP_STORE, target, 8'(random.below(256))), "store on port 1");
        default:
          pair(make_request(OP_STORE, target, 8'(random.below(256))), make_request(OP_STORE, target, 8'(random.below(256))),
               "stores on both ports");
      endcase
      wait_cycles(8);
      release_fills();
      wait_idle("same edge");
      load(random.below(2), target);
      wait_idle();
    end

    $display("table: store, then a load of its doubleword one or more cycles later");
    for (int distance = 1; distance <= 5; distance++)
      for (int p = 0; p < 4; p++) begin
        target = address_of(p < 2 ? fresh_tag() : 24'h6000, random.below(64), random.below(8));
        store(p % 2, target, random.word(), 8'(random.below(256)));
        load(p / 2, target, p / 2 == p % 2 ? distance - 1 : distance);
        wait_idle("store then load");
      end

    case_held_load_then_store();
    case_same_line_misses();

    $display("table: several requests held on one pending line");
    for (int round = 0; round < 32; round++) begin
      line = address_of(fresh_tag(), random.below(64), 0);
      l2.hold_fills = 1;
      for (int i = 0; i < 12; i++)
        if (random.percent(round < 16 ? 30 : 50))
          store(round < 16 ? i % 2 : random.below(2), line | 36'(8 * random.below(8)), random.word(),
                8'(random.below(256)), random.below(round < 16 ? 2 : 4));
        else
          load(round < 16 ? i % 2 : random.below(2), line | 36'(8 * random.below(8)), random.below(round < 16 ? 2 : 4));
      wait_cycles(30);
      release_fills();
      wait_idle("held on one line");
    end

    case_requests_during_fill(60);
    case_critical_chunk();
    l2_fast();

    $display("table: miss to a line whose dirty copy waits for write-back");
    case_write_back_blocked();

    $display("table: both ports in the same half at the same edge");
    for (int round = 0; round < 16; round++) begin
      target = address_of(24'h6100 + round % 4, round % 8, 2 * random.below(4) + round % 2);
      other = address_of(24'h6200 + round % 4, (round + 3) % 8, 2 * random.below(4) + round % 2);
      if (round >= 8)
        pair(make_request(OP_STORE, target, 8'(random.below(256))), make_request(OP_LOAD, other), "same half");
      else
        pair(make_request(OP_LOAD, target), make_request(OP_LOAD, other), "same half");
      wait_idle("same half");
    end

    $display("table: both ports streaming into one half, port 1 backing up");
    for (int round = 0; round < 4; round++) begin
      logic [35:0] lines[$];
      fill_set(random.below(64), 0, lines);
      for (int i = 0; i < 120; i++) begin
        target = lines[random.below(8)] | 36'(16 * random.below(4) + 8 * (round % 2));
        if (random.percent(40))
          store(0, target, random.word(), 8'(random.below(256)));
        else
          load(0, target);
        target = lines[random.below(8)] | 36'(16 * random.below(4) + 8 * (round % 2));
        if (random.percent(60))
          store(1, target, random.word(), 8'(random.below(256)), random.percent(10) ? 1 : 0);
        else
          load(1, target, random.percent(10) ? 1 : 0);
      end
      wait_idle("same-half stream");
      load_all(lines);
    end

    $display("table: configuration packets with traffic on both ports");
    make_pool(3, 10);
    store_pct = 50;
    config_pct = 15;
    idle_pct = 10;
    far_pct = 0;
    random_traffic(2500);
    configure(OP_WAY_DISABLE, 0, 0);
    configure(OP_MISS_LIMIT, 0, 64'(MISS_ENTRIES));
  endtask

  // Configuration run
  task automatic test_config();
    logic [35:0] lines[$];
    logic [35:0] pair_lines[$];
    logic [35:0] line;
    int set;
    int requests_before;
    int wb_before;
    longint responses_before;
    l2_fast();

    $display("config: rejected packets");
    set = random.below(64);
    line = address_of(fresh_tag(), set, 0);
    store(0, line, random.word(), 8'hFF);
    wait_idle("rejections");
    configure(OP_WAY_DISABLE, line, 64'hFF);
    configure(OP_MISS_LIMIT, line, 64'd0);
    configure(OP_MISS_LIMIT, line, 64'(MISS_ENTRIES + 1));
    configure(OP_MISS_LIMIT, line, 64'd31);
    for (int code = 2; code < 8; code++)
      configure(4'(code), line, random.word());
    configure(4'hE, line, random.word());
    configure(4'hF, line, random.word());
    for (int code = 8; code < 14; code++)
      for (int w = 0; w < 8; w++)
        configure(4'(code), line, code == 8 ? 64'h00 : code == 9 ? 64'd4 : 64'(w), 1);
    wait_idle("rejections");
    requests_before = l2.request_count;
    wb_before = l2.wb_line_count;
    load_all('{line});
    if (l2.request_count != requests_before || l2.wb_line_count != wb_before)
      bench_error("config: a rejected packet changed the cache");

    $display("config: lines in disabled ways still hit");
    set = random.below(64);
    fill_set(set, 0, lines);
    configure(OP_WAY_DISABLE, 0, 64'hFE);
    wait_idle();
    requests_before = l2.request_count;
    load_all(lines);
    if (l2.request_count != requests_before)
      bench_error("config: a line in a disabled way missed");

    $display("config: only way 0 allocates");
    line = address_of(fresh_tag(), set, 0);
    load(0, line);
    wait_idle();
    requests_before = l2.request_count;
    load_all(lines);
    if (l2.request_count - requests_before != 1)
      bench_error($sformatf("config: %0d of the set's old lines missed after one allocation into way 0, expected 1",
                            l2.request_count - requests_before));
    requests_before = l2.request_count;
    load(1, line | 36'(8));
    wait_idle();
    if (l2.request_count - requests_before != 1)
      bench_error("config: the line evicted from way 0 still hit");

    $display("config: an all-ones mask is rejected and the old mask stays");
    configure(OP_WAY_DISABLE, 0, 64'hFF);
    set = random.below(64);
    pair_lines = '{address_of(fresh_tag(), set, 0), address_of(fresh_tag(), set, 0)};
    requests_before = l2.request_count;
    for (int round = 0; round < 3; round++) begin
      load(0, pair_lines[0]);
      wait_idle();
      load(1, pair_lines[1] | 36'(8));
      wait_idle();
    end
    if (l2.request_count - requests_before != 6)
      bench_error($sformatf("config: two lines of a set with one way took %0d misses in three rounds, expected 6",
                            l2.request_count - requests_before));

    $display("config: dirty lines in disabled ways are written back");
    set = random.below(64);
    configure(OP_WAY_DISABLE, 0, 64'h00);
    fill_set(set, 1, lines);
    configure(OP_WAY_DISABLE, 0, 64'h81);
    wb_before = l2.wb_line_count;
    clean_set(set);
    if (l2.wb_line_count - wb_before != 8)
      bench_error($sformatf("config: cleaning eight dirty lines wrote back %0d", l2.wb_line_count - wb_before));
    wb_before = l2.wb_line_count;
    clean_set(set);
    if (l2.wb_line_count != wb_before)
      bench_error("config: cleaning clean lines wrote back");
    configure(OP_WAY_DISABLE, 0, 64'h00);

    $display("config: miss entry limit");
    l2.latency_min = 30;
    l2.latency_max = 30;
    for (int limit = 1; limit <= MISS_ENTRIES; limit += 5) begin
      configure(OP_MISS_LIMIT, 0, 64'(limit));
      configure(OP_MISS_LIMIT, 0, 64'(0));
      wait_idle();
      l2.outstanding_max = 0;
      l2.hold_fills = 1;
      for (int i = 0; i < 20; i++)
        load(i % 2, address_of(fresh_tag(), i, i % 2));
      wait_cycles(100);
      $display("config: limit %0d, %0d misses outstanding with the fills held", limit, l2.outstanding);
      if (l2.outstanding != limit)
        bench_error($sformatf("config: %0d misses outstanding with the fills held, the limit is %0d", l2.outstanding, limit));
      release_fills();
      wait_idle("miss limit");
    end
    configure(OP_MISS_LIMIT, 0, 64'(MISS_ENTRIES));
    l2_fast();

    $display("config: clean answers after its write-back");
    set = random.below(64);
    clean_set(set);
    line = address_of(fresh_tag(), set, 0);
    store(1, line | 36'(8), random.word(), 8'(random.below(256)));
    wait_idle();
    l2.wb_hold = 1;
    wb_before = l2.wb_line_count;
    for (int w = 0; w < 8; w++)
      configure(OP_CLEAN, address_of(fresh_tag(), set, 0), 64'(w));
    for (int t = 0; t < 150; t++) begin
      responses_before = response_count[0];
      step();
      if (t == 100)
        l2.wb_hold = 0;
      if (response_count[0] != responses_before && (l2.wb_active || l2_wb_valid))
        bench_error("config: a clean was answered while a write-back was still open");
    end
    wait_idle("clean");
    if (l2.wb_line_count - wb_before != 1)
      bench_error($sformatf("config: clean of one dirty line wrote back %0d lines", l2.wb_line_count - wb_before));
    for (int d = 0; d < 8; d++)
      if (l2.memory.read(longint'(line[35:3]) + d) !== reference.memory.read(longint'(line[35:3]) + d))
        bench_error("config: L2 does not hold the cleaned line");

    $display("config: invalidate drops a dirty line");
    set = random.below(64);
    clean_set(set);
    line = address_of(fresh_tag(), set, 0);
    store(0, line | 36'(8 * random.below(8)), random.word(), 8'hFF);
    wait_idle();
    wb_before = l2.wb_line_count;
    for (int w = 0; w < 8; w++)
      configure(OP_INVALIDATE, address_of(fresh_tag(), set, 0), 64'(w));
    wait_idle();
    reference.lose_line(longint'(line_of(line)), l2.memory);
    if (l2.wb_line_count != wb_before)
      bench_error("config: invalidate wrote back");
    load_all('{line});

    $display("config: clean and invalidate");
    set = random.below(64);
    clean_set(set);
    line = address_of(fresh_tag(), set, 0);
    store(0, line | 36'(8 * random.below(8)), random.word(), 8'hFF);
    wait_idle();
    wb_before = l2.wb_line_count;
    for (int w = 0; w < 8; w++)
      configure(OP_CLEAN_INVALIDATE, address_of(fresh_tag(), set, 0), 64'(w));
    wait_idle();
    if (l2.wb_line_count - wb_before != 1)
      bench_error("config: clean and invalidate of one dirty line did not write it back once");
    requests_before = l2.request_count;
    load_all('{line});
    if (l2.request_count - requests_before != 1)
      bench_error("config: the line hit after clean and invalidate");

    $display("config: clean and invalidate right behind a held load");
    for (int delay = 5; delay <= 20; delay += 5) begin
      line = address_of(fresh_tag(), random.below(64), 0);
      l2.latency_min = delay;
      l2.latency_max = delay;
      load(0, line);
      configure(OP_CLEAN_INVALIDATE, line, 64'(random.below(8)));
      wait_idle("clean and invalidate behind a held load");
    end
    l2_fast();

    $display("config: clean and invalidate of a way whose fill has delivered only the stored chunk");
    configure(OP_WAY_DISABLE, 0, 64'hFC);
    for (int round = 0; round < 3; round++) begin
      int order[4];
      int gaps[4];
      int beats_before;
      int wb_count_before;
      longint accepted_before;
      longint responses_before;
      set = random.below(64);
      line = address_of(fresh_tag(), set, 0);
      l2.hold_fills = 1;
      load(1, line | 36'(8));
      wait_line_requested(line_of(line), "partly filled way");
      wait_cycles(2);
      // Hold the other beats back longer than a clean takes, so that a packet
      // that did not wait for the fill would write back a half-filled line
      order = '{0, 1 + round, round == 1 ? 3 : 2, round == 1 ? 1 : round == 2 ? 1 : 3};
      gaps = '{0, 60, 0, 0};
      beats_before = l2.beat_count;
      if (!l2.start_scripted_fill(line_of(line), order, gaps))
        bench_error("partly filled way: scripted fill did not start");
      wait_cycles(2);

      // Store into the critical chunk, then clean and invalidate both enabled ways
      accepted_before = accepted_count[0];
      responses_before = response_count[0];
      wb_count_before = l2.wb_count_of(line_of(line));
      store(0, line | 36'(8), random.word(), 8'(random.below(256)) | 8'h01);
      configure(OP_CLEAN_INVALIDATE, line, 64'd0);
      configure(OP_CLEAN_INVALIDATE, line, 64'd1);
      while (accepted_count[0] - accepted_before < 3)
        step();
      if (l2.beat_count - beats_before != 1)
        bench_error($sformatf("partly filled way: packets taken after %0d beats of the fill, expected 1",
                              l2.beat_count - beats_before));

      // Check that no packet is answered before the fill and the write-back are complete
      while (response_count[0] - responses_before < 3) begin
        step();
        if (answered_valid[0] && answered[0].is_config) begin
          if (l2.line_pending(line_of(line)))
            bench_error("partly filled way: a packet was answered before the fill had landed");
          if (answered[0].request.wdata[0] == 1'b1 && l2.wb_count_of(line_of(line)) == wb_count_before)
            bench_error("partly filled way: both packets were answered before the line was written back");
        end
      end
      release_fills();
      wait_idle("partly filled way");
      wait_l2_quiet(10);
      if (l2.wb_count_of(line_of(line)) - wb_count_before != 1)
        bench_error($sformatf("partly filled way: the line was written back %0d times, expected once",
                              l2.wb_count_of(line_of(line)) - wb_count_before));
      expect_l2_line(line, "clean and invalidate of a partly filled way");
      requests_before = l2.request_count;
      load_all('{line});
      if (l2.request_count - requests_before != 1)
        bench_error("partly filled way: the line still hit after clean and invalidate");
    end
    configure(OP_WAY_DISABLE, 0, 64'h00);

    $display("config: packets racing traffic on both ports");
    l2_random(30);
    make_pool(3, 11);
    store_pct = 50;
    config_pct = 25;
    idle_pct = 10;
    far_pct = 0;
    churn_pct = 5;
    random_traffic(3000);
    churn_pct = 0;
    configure(OP_WAY_DISABLE, 0, 0);
    configure(OP_MISS_LIMIT, 0, 64'(MISS_ENTRIES));
  endtask

  // Parity run: clean, inject, then look up
  task automatic test_parity();
    logic [35:0] lines[$];
    logic [35:0] line;
    int set;
    longint errors_before;
    l2_fast();

    $display("parity: each way of a set with resident lines");
    set = random.below(64);
    fill_set(set, 1, lines);
    for (int w = 0; w < 8; w++) begin
      clean_set(set);
      configure(OP_INJECT_PARITY, address_of(fresh_tag(), set, 0), 64'(w));
      wait_idle();
      errors_before = err_count[0] + err_count[1];
      load(w % 2, lines[random.below(8)] | 36'(8 * random.below(8)));
      wait_idle();
      if (err_count[0] + err_count[1] == errors_before)
        bench_error("parity: the lookup after the injection had no err");
      load_all(lines);
      store(0, lines[w] | 36'(8 * random.below(8)), random.word(), 8'(random.below(256)));
      wait_idle();
    end

    $display("parity: a store is the first lookup");
    clean_set(set);
    configure(OP_INJECT_PARITY, address_of(fresh_tag(), set, 0), 64'(random.below(8)));
    store(1, lines[random.below(8)] | 36'(8 * random.below(8)), random.word(), 8'(random.below(256)));
    wait_idle();
    load_all(lines);

    $display("parity: clean and invalidate of the injected way before any lookup");
    for (int round = 0; round < 2; round++) begin
      set = random.below(64);
      fill_set(set, 0, lines);
      for (int w = 0; w < 8; w++) begin
        configure(OP_INJECT_PARITY, address_of(fresh_tag(), set, 0), 64'(w));
        configure(OP_CLEAN, address_of(fresh_tag(), set, 0), 64'(w));
        if (round == 1)
          configure(OP_INVALIDATE, address_of(fresh_tag(), set, 0), 64'(w));
        configure(OP_CLEAN_INVALIDATE, address_of(fresh_tag(), set, 0), 64'((w + 1) % 8));
        wait_idle();
        load(w % 2, lines[w] | 36'(8 * (w % 2)));
        wait_idle();
      end
      load_all(lines);
    end

    $display("parity: an empty set");
    set = random.below(64);
    clean_set(set);
    for (int w = 0; w < 8; w++)
      configure(OP_INVALIDATE, address_of(fresh_tag(), set, 0), 64'(w));
    configure(OP_INJECT_PARITY, address_of(fresh_tag(), set, 0), 64'(random.below(8)));
    line = address_of(fresh_tag(), set, 0);
    load(0, line);
    wait_idle();
    load_all('{line});

    $display("parity: both ports look up the set at the same edge");
    set = random.below(64);
    fill_set(set, 0, lines);
    for (int round = 0; round < 4; round++) begin
      clean_set(set);
      configure(OP_INJECT_PARITY, address_of(fresh_tag(), set, 0), 64'(random.below(8)));
      wait_idle();
      pair(make_request(OP_LOAD, lines[random.below(8)] | 36'(16 * random.below(4))),
           make_request(round % 2 ? OP_STORE : OP_LOAD, lines[random.below(8)] | 36'(16 * random.below(4) + 8)), "parity");
      wait_idle();
      load_all(lines);
    end

    $display("parity: every way of a set whose one dirty line is lost");
    set = random.below(64);
    clean_set(set);
    line = address_of(fresh_tag(), set, 0);
    store(0, line | 36'(8 * random.below(8)), random.word(), 8'hFF);
    wait_idle();
    for (int w = 0; w < 8; w++)
      configure(OP_INJECT_PARITY, address_of(fresh_tag(), set, 0), 64'(w));
    wait_idle();
    reference.lose_line(longint'(line_of(line)), l2.memory);
    load(1, line | 36'(8));
    wait_idle();
    load_all('{line});

    $display("parity: injections among random traffic on other sets");
    l2_random(20);
    make_pool(4, 10);
    store_pct = 40;
    config_pct = 0;
    idle_pct = 20;
    far_pct = 0;
    for (int round = 0; round < 6; round++) begin
      set = (pool_sets[0] + 17 + round) % 64;
      clean_set(set);
      fill_set(set, 0, lines);
      configure(OP_INJECT_PARITY, address_of(fresh_tag(), set, 0), 64'(random.below(8)));
      random_traffic(150);
      load(0, lines[random.below(8)]);
      random_traffic(150);
      wait_idle();
      load_all(lines);
    end
  endtask

  // Reset run: reset in mid-traffic, then requests offered from the first ready cycle
  task automatic test_reset();
    int length;
    logic [35:0] first[2];
    l2_random(30);
    make_pool(4, 12);
    store_pct = 50;
    config_pct = 2;
    idle_pct = 10;
    far_pct = 2;
    for (int round = 0; round < 8; round++) begin
      random_traffic(random.range(200, 900));
      if (round % 4 == 3)
        l2.wb_hold = 1;
      random_traffic(random.range(0, 40));
      length = round == 0 ? 1 : random.range(1, 6);
      $display("reset: round %0d, reset of %0d cycles at cycle %0d with %0d and %0d requests outstanding", round, length,
               cycle, outstanding[0], outstanding[1]);
      rst_n = 0;
      step();
      l2.wb_hold = 0;
      for (int p = 0; p < 2; p++) begin
        first[p] = pool_address();
        if (p == round % 2)
          store(p, first[p], random.word(), 8'(random.below(256)));
        else
          load(p, first[p]);
        load(p, first[p]);
      end
      wait_cycles(length - 1);
      rst_n = 1;
      step();
      wait_ready(0);
      wait_ready(1);
      wait_cycles(2);
      for (int p = 0; p < 2; p++)
        if (first_accept_cycle[p] != ready_cycle[p])
          bench_error($sformatf("reset: port %0d took its first request at edge %0d, ready rose at %0d", p,
                                first_accept_cycle[p], ready_cycle[p]));
      $display("reset: ready after %0d and %0d cycles", ready_cycle[0] - reset_end_cycle, ready_cycle[1] - reset_end_cycle);
    end
    random_traffic(500);
  endtask

  // Compare L2's copy of a line with the reference
  task automatic expect_l2_line(logic [35:0] line, string what);
    longint unsigned base;
    base = longint'(line[35:6]) * 8;
    for (int d = 0; d < 8; d++)
      if (l2.memory.read(base + d) !== reference.memory.read(base + d))
        bench_error($sformatf("%s: L2 holds %h at %h, the reference %h", what, l2.memory.read(base + d),
                              (base + d) << 3, reference.memory.read(base + d)));
  endtask

  // One enabled way: a dirty line is evicted while write-back is held, then missed again
  task automatic case_miss_to_line_in_write_back();
    logic [35:0] victim;
    logic [35:0] newcomer;
    int requests_before;
    int set;
    $display("case: miss to a line whose write-back is held");
    configure(OP_WAY_DISABLE, 0, 64'hFE);
    for (int delay = 2; delay <= 10; delay += 2) begin
      set = random.below(64);
      victim = address_of(fresh_tag(), set, 0);
      newcomer = address_of(fresh_tag(), set, 0);
      load(0, victim);
      wait_idle();
      store(0, victim | 36'(8 * random.below(8)), random.word(), 8'hFF);
      wait_idle();
      l2.wb_hold = 1;
      load(1, newcomer | 36'(8));
      wait_cycles(delay);
      load(0, victim | 36'(8 * random.below(8)));
      requests_before = l2.request_count_of(line_of(victim));
      for (int t = 0; t < 60; t++) begin
        step();
        if (t == 20)
          l2.wb_hold = 0;
        if (l2.request_count_of(line_of(victim)) != requests_before && l2.wb_count_of(line_of(victim)) == 0)
          bench_error("miss request for a line before L2 took its write-back");
      end
      wait_idle("miss to a line in write-back");
      expect_l2_line(victim, "write-back of the victim");
    end
    configure(OP_WAY_DISABLE, 0, 64'h00);
  endtask

  // A dirty victim leaves the banks while the new line's beats arrive back to back
  task automatic case_fill_over_dirty_victim();
    logic [35:0] victim;
    logic [35:0] newcomer;
    int set;
    $display("case: fill without gaps over a dirty victim, write-back held");
    l2_fast();
    configure(OP_WAY_DISABLE, 0, 64'hFE);
    for (int round = 0; round < 4; round++) begin
      set = random.below(64);
      victim = address_of(fresh_tag(), set, 0);
      newcomer = address_of(fresh_tag(), set, 0);
      load(round % 2, victim);
      wait_idle();
      for (int d = 0; d < 8; d++)
        store(d % 2, victim | 36'(8 * d), random.word(), 8'hFF);
      wait_idle();
      l2.wb_hold = 1;
      load(round % 2, newcomer | 36'(8 * (round % 2)));
      wait_cycles(30);
      l2.wb_hold = 0;
      wait_idle("fill over dirty victim");
      wait_l2_quiet(10);
      expect_l2_line(victim, "write-back of the dirty victim");
      load_all('{newcomer});
    end
    configure(OP_WAY_DISABLE, 0, 64'h00);
  endtask

  // A store hits a clean line of a two-way set while a miss picks its victim
  task automatic case_store_while_victim_chosen();
    logic [35:0] first;
    logic [35:0] second;
    logic [35:0] newcomer;
    int set;
    int requests_before;
    $display("case: store to a clean line while a miss picks the victim, two ways");
    configure(OP_WAY_DISABLE, 0, 64'hFC);
    for (int delay = 0; delay <= 3; delay++)
      for (int round = 0; round < 2; round++) begin
        set = random.below(64);
        clean_set(set);
        first = address_of(fresh_tag(), set, 0);
        second = address_of(fresh_tag(), set, 0);
        newcomer = address_of(fresh_tag(), set, 0);
        load(0, first);
        load(1, second | 36'(8));
        wait_idle();
        requests_before = l2.request_count;
        load_all('{first, second});
        if (l2.request_count != requests_before)
          bench_error("store while the victim is chosen: the two lines are not both resident");
        wait_both_ready();
        load(0, newcomer);
        store(1, (round == 0 ? first : second) | 36'(8), random.word(), 8'(random.below(256)) | 8'h01, delay);
        wait_idle("store while the victim is chosen");
        load_all('{first, second, newcomer});

        // The new line was never written, so its eviction must not write it back
        load(0, address_of(fresh_tag(), set, 0));
        wait_idle();
        load(1, address_of(fresh_tag(), set, 1));
        wait_idle();
        load(0, address_of(fresh_tag(), set, 0));
        wait_idle();
        wait_l2_quiet(10);
        if (l2.wb_count_of(line_of(newcomer)) != 0)
          bench_error("store while the victim is chosen: the new line was written back though never stored to");
      end
    configure(OP_WAY_DISABLE, 0, 64'h00);
  endtask

  // Tree pseudo-LRU reference of one set
  function automatic void plru_touch(ref logic [6:0] tree, input int way);
    logic [2:0] w;
    w = 3'(way);
    tree[0] = !w[2];
    tree[1 + w[2]] = !w[1];
    tree[3 + w[2:1]] = !w[0];
  endfunction

  // Rank allowed ways by age, path bits, way number
  function automatic int plru_victim(logic [6:0] tree, logic [7:0] allowed);
    logic [2:0] w;
    logic [2:0] path;
    int rank;
    int best_rank;
    int best;
    best = -1;
    best_rank = -1;
    for (int way = 0; way < 8; way++)
      if (allowed[way]) begin
        w = 3'(way);
        path = {tree[0] == w[2], tree[1 + w[2]] == w[1], tree[3 + w[2:1]] == w[0]};
        rank = (int'(path[2]) + int'(path[1]) + int'(path[0])) * 64 + int'(path) * 8 + way;
        if (rank > best_rank) begin
          best_rank = rank;
          best = way;
        end
      end
    return best;
  endfunction

  task automatic settle_set(string what);
    wait_idle(what);
    wait_l2_quiet(10);
  endtask

  // Victims of one set from the tree pseudo-LRU
  //
  // Run this case after reset on sets that nothing else has touched, because
  // it needs the set's tree bits at zero and all eight ways invalid. Every set
  // has its own tree registers, so the dirty run takes all 64. Requests go one at a time, so no two
  // touches of the set share a cycle. The hit orders were picked so that a touch
  // that writes any one of its three node bits inverted evicts another line
  // within the first two rounds.
  task automatic case_victim_order(int set);
    int way;
    int requests_before;
    int wb_before;
    int victim_wb_before;
    logic [6:0] tree;
    logic [7:0] valid;
    logic [35:0] line_in_way[8];
    logic [35:0] newcomer;
    int orders[4][8] = '{'{3, 6, 0, 5, 7, 1, 2, -1}, '{7, 0, 2, 1, 4, -1, -1, -1},
                         '{5, 2, 6, 3, 0, 7, -1, -1}, '{1, 4, 3, 6, 5, 0, 2, 7}};
    tree = '0;
    valid = '0;
    $display("case: victims of set %0d predicted from the tree pseudo-LRU", set);

    // Allocate eight lines with their fills held, invalid ways first
    // Each allocation then reads the tree with only the allocations' own
    // touches in it, because no held load can replay and hit before the
    // fills are released.
    wb_before = l2.wb_line_count;
    l2.hold_fills = 1;
    for (int i = 0; i < 8; i++) begin
      way = plru_victim(tree, ~valid);
      line_in_way[way] = address_of(fresh_tag(), set, 0);
      valid[way] = 1;
      load(i % 2, line_in_way[way] | 36'(8 * random.below(8)));
      wait_line_requested(line_of(line_in_way[way]), "victim order, allocation");
      plru_touch(tree, way);
    end
    release_fills();
    settle_set("victim order, fills");

    // Store to every line in way order, which makes them dirty and fixes all seven tree bits
    for (int w = 0; w < 8; w++) begin
      store(w % 2, line_in_way[w] | 36'(8 * random.below(8)), random.word(), 8'hFF);
      settle_set("victim order, stores");
      plru_touch(tree, w);
    end
    if (l2.wb_line_count != wb_before)
      bench_error("victim order: a line was written back while the set still had invalid ways");

    foreach (orders[round]) begin
      // Hit the resident lines in the chosen order
      requests_before = l2.request_count;
      foreach (orders[round][k])
        if (orders[round][k] >= 0) begin
          load(k % 2, line_in_way[orders[round][k]] | 36'(8 * random.below(8)));
          settle_set("victim order, hits");
          plru_touch(tree, orders[round][k]);
        end
      if (l2.request_count != requests_before)
        bench_error($sformatf("victim order: round %0d, %0d of the resident lines missed", round,
                              l2.request_count - requests_before));

      // Miss a ninth line and check which line is written back
      way = plru_victim(tree, 8'hFF);
      newcomer = address_of(fresh_tag(), set, 0);
      wb_before = l2.wb_line_count;
      victim_wb_before = l2.wb_count_of(line_of(line_in_way[way]));
      store(round % 2, newcomer | 36'(8 * random.below(8)), random.word(), 8'hFF);
      settle_set("victim order, miss");
      if (l2.wb_line_count != wb_before + 1 || l2.wb_count_of(line_of(line_in_way[way])) != victim_wb_before + 1)
        bench_error($sformatf("victim order: round %0d, expected line %h of way %0d to be written back, saw %0d lines, last %h",
                              round, line_of(line_in_way[way]), way, l2.wb_line_count - wb_before, l2.wb_line));
      expect_l2_line(line_in_way[way], "victim order, write-back");
      $display("victim order: round %0d, tree %b, predicted way %0d, line %h", round, tree, way, line_of(line_in_way[way]));
      line_in_way[way] = newcomer;
      plru_touch(tree, way);
    end
  endtask

  // Dirty run: a stream of dirty victims under write-back backpressure
  task automatic test_dirty();
    l2_fast();
    for (int set = 0; set < 64; set++)
      case_victim_order(set);
    case_store_while_victim_chosen();
    case_requests_during_fill(100);
    case_miss_to_line_in_write_back();
    case_fill_over_dirty_victim();
    l2_random(20);
    make_pool(3, 30);
    store_pct = 75;
    config_pct = 1;
    idle_pct = 5;
    far_pct = 0;
    for (int round = 0; round < 6; round++) begin
      l2.wb_ready_pct = round % 2 ? 15 : 80;
      random_traffic(700);
      l2.wb_hold = 1;
      random_traffic(random.range(50, 300));
      l2.wb_hold = 0;
    end
    configure(OP_WAY_DISABLE, 0, 0);
    configure(OP_MISS_LIMIT, 0, 64'(MISS_ENTRIES));
  endtask

  // Run selection
  initial begin
    // Start after the other blocks have set up at time zero
    #0.01;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random = new(longint'(seed) * 1000 + longint'(test_name.len()));
    l2.seed(longint'(seed) * 7919 + 17);
    reference.l2_memory = l2.memory;
    $display("run %s seed %0d, clock %0.3f ns", test_name, seed, period_ns);

    l2_fast();
    apply_reset(8);
    case (test_name)
      "workload": test_workload();
      "random":   test_random();
      "hazards":  test_hazards();
      "tables":   test_tables();
      "config":   test_config();
      "parity":   test_parity();
      "reset":    test_reset();
      "dirty":    test_dirty();
      default: begin
        bench_error($sformatf("unknown run %s", test_name));
      end
    endcase
    final_check();
    finish_run();
  end
