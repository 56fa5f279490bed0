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
    wait_cycles(20);
    idle_start = $realtime;
    wait_cycles(1500);
    idle_end = $realtime;
    if (l2.request_count != 0 && l2.last_request_cycle > cycle - 1500)
      bench_error("workload: L2 traffic during the idle window");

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
    $display("run %s seed %0d, clock %0.3f ns", test_name, seed, period_ns);

    l2_fast();
    apply_reset(8);
    case (test_name)
      "workload": test_workload();
      "random":   test_random();
      default: begin
        bench_error($sformatf("unknown run %s", test_name));
      end
    endcase
    final_check();
    finish_run();
  end
