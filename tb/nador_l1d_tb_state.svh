// Nador-L1D testbench drivers, monitors and scoreboard

  string  test_name;
  int     seed;
  longint cycle;
  longint max_cycles;
  real    quarter_ns;
  prng    random;
  reference_model reference;

  // Port drivers
  request_t  port_queue0[$];
  request_t  port_queue1[$];
  request_t  offered[2];
  bit        offer_pending[2];
  bit        accepted_now[2];
  int        churn_pct;
  bit        drive_enable;
  bit        quiet_inputs;

  // Scoreboard
  expected_t expected[2][64];
  int        outstanding[2];
  longint    accepted_count[2];
  longint    response_count[2];
  longint    last_accept_cycle[2];
  longint    last_response_cycle[2];
  int        last_latency[2];
  longint    err_count[2];
  longint    first_accept_cycle[2];
  expected_t answered[2];
  bit        answered_valid[2];

  // Reset tracking
  bit     reset_acted;
  bit     in_reset;
  longint reset_end_cycle;
  bit     ready_seen[2];
  longint ready_cycle[2];
  int     reset_count;

  // Set for the last cycle of a run
  bit     run_ending;

  initial begin
    random = new(1);
    reference = new();
    cycle = 0;
    max_cycles = 400000;
    churn_pct = 0;
    drive_enable = 1;
    quiet_inputs = 0;
    reset_acted = 0;
    in_reset = 0;
    reset_end_cycle = 0;
    reset_count = 0;
    run_ending = 0;
    for (int p = 0; p < 2; p++) begin
      offer_pending[p] = 0;
      accepted_now[p] = 0;
      outstanding[p] = 0;
      accepted_count[p] = 0;
      response_count[p] = 0;
      last_accept_cycle[p] = 0;
      last_response_cycle[p] = 0;
      last_latency[p] = 0;
      err_count[p] = 0;
      first_accept_cycle[p] = 0;
      ready_seen[p] = 0;
      ready_cycle[p] = 0;
      for (int id = 0; id < 64; id++)
        expected[p][id].valid = 0;
    end
    rst_n = 0;
    scan_en = 0;
    scan_in = 0;
    clk = 0;
    for (int p = 0; p < 2; p++)
      drive_idle(p);
  end

  // Clock from +period_ns
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.111;
    quarter_ns = period_ns / 4.0;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // Queue access by port
  function automatic int queue_size(int p);
    return p == 0 ? port_queue0.size() : port_queue1.size();
  endfunction

  function automatic request_t queue_head(int p);
    return p == 0 ? port_queue0[0] : port_queue1[0];
  endfunction

  function automatic void queue_pop(int p);
    if (p == 0)
      void'(port_queue0.pop_front());
    else
      void'(port_queue1.pop_front());
  endfunction

  function automatic void queue_rotate(int p);
    if (p == 0)
      port_queue0.push_back(port_queue0.pop_front());
    else
      port_queue1.push_back(port_queue1.pop_front());
  endfunction

  function automatic void queue_count_gap(int p);
    if (p == 0)
      port_queue0[0].gap--;
    else
      port_queue1[0].gap--;
  endfunction

  function automatic void queue_clear(int p);
    if (p == 0)
      port_queue0.delete();
    else
      port_queue1.delete();
  endfunction

  function automatic void push(int p, logic [3:0] op, logic [35:0] addr, logic [63:0] wdata, logic [7:0] be, int gap);
    request_t request;
    request.addr = addr;
    request.op = op;
    request.wdata = wdata;
    request.be = be;
    request.gap = gap;
    if (p == 0)
      port_queue0.push_back(request);
    else
      port_queue1.push_back(request);
  endfunction

  // Drive idle ports with junk, which the cache must ignore, except in the idle
  // window, where the buses hold still as they would with the core asleep
  function automatic void drive_idle(int p);
    req_valid[p] = 0;
    if (quiet_inputs)
      return;
    req_addr[p] = 36'(random.next());
    req_op[p] = 4'(random.below(16));
    req_wdata[p] = random.word();
    req_be[p] = 8'(random.below(256));
    req_id[p] = 6'(random.below(64));
  endfunction

  function automatic int free_id(int p);
    int id;
    for (int attempt = 0; attempt < 8; attempt++) begin
      id = random.below(64);
      if (!expected[p][id].valid)
        return id;
    end
    for (id = 0; id < 64; id++)
      if (!expected[p][id].valid)
        return id;
    return -1;
  endfunction

  function automatic void drive_port(int p);
    request_t head;
    int id;
    bit was_offered;
    was_offered = offer_pending[p] && !accepted_now[p];
    offer_pending[p] = 0;
    accepted_now[p] = 0;
    drive_idle(p);
    if (!drive_enable || queue_size(p) == 0)
      return;
    if (queue_head(p).gap > 0) begin
      queue_count_gap(p);
      return;
    end

    // Change or withdraw a request that was not taken
    if (was_offered && churn_pct > 0 && random.percent(churn_pct)) begin
      if (random.percent(50))
        return;
      if (queue_size(p) > 1)
        queue_rotate(p);
    end

    id = free_id(p);
    if (id < 0)
      return;
    head = queue_head(p);
    offered[p] = head;
    offer_pending[p] = 1;
    req_valid[p] = 1;
    req_addr[p] = head.addr;
    req_op[p] = head.op;
    req_wdata[p] = head.wdata;
    req_be[p] = head.be;
    req_id[p] = 6'(id);
  endfunction

  always @(negedge clk) begin
    for (int p = 0; p < 2; p++)
      drive_port(p);
  end

  // Responses
  function automatic void check_response(int p);
    expected_t entry;
    int id;
    if (!rsp_valid[p]) begin
      if (rsp_data[p] !== 0 || rsp_id[p] !== 0 || rsp_err[p] !== 0)
        bench_error($sformatf("port %0d: data %h, ID %0d, err %b while valid is low", p, rsp_data[p], rsp_id[p], rsp_err[p]));
      return;
    end
    id = int'(rsp_id[p]);
    if (!expected[p][id].valid) begin
      bench_error($sformatf("port %0d: response with ID %0d, which has no request outstanding", p, id));
      return;
    end
    entry = expected[p][id];
    expected[p][id].valid = 0;
    answered[p] = entry;
    answered_valid[p] = 1;
    outstanding[p]--;
    response_count[p]++;
    last_response_cycle[p] = cycle;
    last_latency[p] = int'(cycle - entry.accept_cycle - 1);
    if (rsp_err[p])
      err_count[p]++;
    if (rsp_err[p] !== entry.err && !entry.err_maybe)
      bench_error($sformatf("port %0d ID %0d op %b addr %h: err %b, expected %b", p, id, entry.request.op,
                            entry.request.addr, rsp_err[p], entry.err));
    if (entry.err_maybe && !entry.is_config)
      if (!reference.parity_response(entry.set, rsp_err[p], entry.accept_cycle, cycle, lookup_pending(entry.set)))
        bench_error($sformatf("port %0d ID %0d addr %h: no lookup of set %0d found the injected parity error", p, id,
                              entry.request.addr, entry.set));
    if (entry.is_load) begin
      if (rsp_data[p] !== entry.data)
        bench_error($sformatf("port %0d ID %0d load %h (accepted cycle %0d): data %h, expected %h", p, id,
                              entry.request.addr, entry.accept_cycle, rsp_data[p], entry.data));
    end else if (rsp_data[p] !== 0) begin
      bench_error($sformatf("port %0d ID %0d op %b: data %h, expected zero", p, id, entry.request.op, rsp_data[p]));
    end
    if (entry.is_config && entry.request.op == OP_MISS_LIMIT && !entry.err)
      l2.miss_limit = int'(entry.request.wdata[4:0]);
  endfunction

  // Another load or store that may still find an injected parity error in the set
  function automatic bit lookup_pending(int set);
    for (int q = 0; q < 2; q++)
      for (int id = 0; id < 64; id++)
        if (expected[q][id].valid && expected[q][id].err_maybe && !expected[q][id].is_config && expected[q][id].set == set)
          return 1;
    return 0;
  endfunction

  // Configuration packets are answered in acceptance order with all other requests
  function automatic void check_order(int p);
    expected_t entry;
    if (!answered_valid[p])
      return;
    entry = answered[p];
    if (entry.is_config && entry.err)
      return;
    for (int q = 0; q < 2; q++)
      for (int id = 0; id < 64; id++) begin
        if (!expected[q][id].valid || expected[q][id].sequence_number > entry.sequence_number)
          continue;
        if (entry.is_config)
          bench_error($sformatf("port %0d: configuration op %b answered before an earlier request (port %0d ID %0d op %b)",
                                p, entry.request.op, q, id, expected[q][id].request.op));
        else if (expected[q][id].is_config && !expected[q][id].err)
          bench_error($sformatf("port %0d: op %b addr %h answered before an earlier configuration op %b completed",
                                p, entry.request.op, entry.request.addr, expected[q][id].request.op));
      end
  endfunction

  // Acceptances, port 0 first
  function automatic void check_accept(int p);
    expected_t entry;
    int id;
    if (!(req_valid[p] === 1'b1 && req_ready[p] === 1'b1))
      return;
    if (!offer_pending[p]) begin
      bench_error($sformatf("port %0d: accepted a request that the bench did not offer", p));
      return;
    end
    id = int'(req_id[p]);
    queue_pop(p);
    accepted_now[p] = 1;
    entry = reference.perform(p, offered[p]);
    entry.accept_cycle = cycle;
    expected[p][id] = entry;
    outstanding[p]++;
    accepted_count[p]++;
    last_accept_cycle[p] = cycle;
    if (first_accept_cycle[p] == 0)
      first_accept_cycle[p] = cycle;
  endfunction

  // Requests queued during reset stay, to be offered in the first ready cycle
  function automatic void drop_everything(bit first_edge);
    for (int p = 0; p < 2; p++) begin
      for (int id = 0; id < 64; id++)
        expected[p][id].valid = 0;
      outstanding[p] = 0;
      if (first_edge)
        queue_clear(p);
      offer_pending[p] = 0;
      accepted_now[p] = 0;
      ready_seen[p] = 0;
      first_accept_cycle[p] = 0;
    end
  endfunction

  // Outputs that must stay low during reset and initialization
  function automatic void check_quiet(string when, bit include_ready);
    if (include_ready && (req_ready[0] !== 1'b0 || req_ready[1] !== 1'b0))
      bench_error($sformatf("core ready high %s", when));
    if (rsp_valid[0] !== 1'b0 || rsp_valid[1] !== 1'b0)
      bench_error($sformatf("core response valid high %s", when));
    if (l2_req_valid !== 1'b0 || l2_wb_valid !== 1'b0)
      bench_error($sformatf("L2 request or write-back valid high %s", when));
    if (include_ready && l2_fill_credit !== 1'b0)
      bench_error($sformatf("fill credit high %s", when));
  endfunction

  // Sample at the rising edge
  always @(posedge clk) begin
    cycle++;
    current_cycle = cycle;
    if (cycle > max_cycles) begin
      bench_error($sformatf("watchdog: run %s passed %0d cycles", test_name, max_cycles));
      $display("BENCH FAIL");
      $finish;
    end

    if (!rst_n) begin
      // The first low edge is the reset edge and drops every transfer
      if (in_reset)
        check_quiet("during reset", 1);
      if (!in_reset)
        reset_count++;
      drop_everything(!in_reset);
      reset_acted = 1;
      in_reset = 1;
    end else if (reset_acted) begin
      if (in_reset) begin
        in_reset = 0;
        reset_end_cycle = cycle;
        reference.reset(l2.memory);
        l2.miss_limit = MISS_ENTRIES;
        check_quiet("at the end of reset", 1);
      end else begin
        for (int p = 0; p < 2; p++)
          if (!ready_seen[p] && req_ready[p] === 1'b1) begin
            ready_seen[p] = 1;
            ready_cycle[p] = cycle;
          end
        if (!ready_seen[0] && !ready_seen[1])
          check_quiet("before ready rose after reset", 0);
        for (int p = 0; p < 2; p++)
          if (!ready_seen[p] && cycle - reset_end_cycle == 82)
            bench_error($sformatf("port %0d ready not high 80 cycles after reset ended", p));
        answered_valid[0] = 0;
        answered_valid[1] = 0;
        for (int p = 0; p < 2; p++)
          check_response(p);
        for (int p = 0; p < 2; p++)
          check_order(p);
        for (int p = 0; p < 2; p++)
          check_accept(p);
      end
    end

    // Watchdog on each outstanding request
    if (cycle % 64 == 0)
      for (int p = 0; p < 2; p++)
        for (int id = 0; id < 64; id++)
          if (expected[p][id].valid && cycle - expected[p][id].accept_cycle > 20000) begin
            bench_error($sformatf("watchdog: port %0d ID %0d (op %b addr %h) has no response after 20000 cycles",
                                  p, id, expected[p][id].request.op, expected[p][id].request.addr));
            $display("BENCH FAIL");
            $finish;
          end
  end

  // Test helpers, called a quarter cycle after the rising edge
  task automatic step();
    @(posedge clk);
    #(quarter_ns);
  endtask

  task automatic wait_cycles(int count);
    repeat (count)
      step();
  endtask

  function automatic logic [35:0] address_of(int tag, int set, int doubleword);
    return {24'(tag), 6'(set), 3'(doubleword), 3'b000};
  endfunction

  function automatic logic [29:0] line_of(logic [35:0] addr);
    return addr[35:6];
  endfunction

  function automatic void load(int p, logic [35:0] addr, int gap = 0);
    push(p, OP_LOAD, addr, random.word(), 8'(random.below(256)), gap);
  endfunction

  function automatic void store(int p, logic [35:0] addr, logic [63:0] data, logic [7:0] be = 8'hFF, int gap = 0);
    push(p, OP_STORE, addr, data, be, gap);
  endfunction

  function automatic void configure(logic [3:0] op, logic [35:0] addr, logic [63:0] wdata, int p = 0, int gap = 0);
    push(p, op, addr, wdata, 8'(random.below(256)), gap);
  endfunction

  function automatic bit idle();
    return port_queue0.size() == 0 && port_queue1.size() == 0 && outstanding[0] == 0 && outstanding[1] == 0;
  endfunction

  task automatic wait_idle(string what = "", int timeout = 30000);
    int waited;
    waited = 0;
    while (!idle()) begin
      step();
      waited++;
      if (waited > timeout) begin
        bench_error($sformatf("no progress for %0d cycles %s: queues %0d %0d, outstanding %0d %0d", timeout, what,
                              port_queue0.size(), port_queue1.size(), outstanding[0], outstanding[1]));
        $display("BENCH FAIL");
        $finish;
      end
    end
  endtask

  // Wait until the L2 channels have been quiet for a while
  task automatic wait_l2_quiet(int quiet_cycles = 40);
    int quiet;
    int waited;
    quiet = 0;
    waited = 0;
    while (quiet < quiet_cycles) begin
      step();
      waited++;
      if (l2_wb_valid || l2_req_valid || l2.wb_active || l2.outstanding > 0 || l2_fill_valid)
        quiet = 0;
      else
        quiet++;
      if (waited > 30000) begin
        bench_error("L2 channels never went quiet");
        return;
      end
    end
  endtask

  task automatic wait_ready(int p);
    int waited;
    waited = 0;
    while (!ready_seen[p]) begin
      step();
      waited++;
      if (waited > 2000) begin
        bench_error($sformatf("port %0d ready stayed low", p));
        return;
      end
    end
  endtask

  task automatic apply_reset(int length);
    rst_n = 0;
    wait_cycles(length);
    rst_n = 1;
    step();
    wait_ready(0);
    wait_ready(1);
    $display("reset %0d: ready on port 0 after %0d cycles, port 1 after %0d cycles", reset_count,
             ready_cycle[0] - reset_end_cycle, ready_cycle[1] - reset_end_cycle);
  endtask

  // L2 settings
  function automatic void l2_fast();
    l2.req_ready_pct = 100;
    l2.wb_ready_pct = 100;
    l2.wb_hold = 0;
    l2.latency_min = 1;
    l2.latency_max = 1;
    l2.gap_pct = 0;
    l2.gap_max = 0;
    l2.hold_fills = 0;
    l2.hold_line_valid = 0;
    l2.sequential_chunks = 0;
  endfunction

  function automatic void l2_random(int latency_max = 40);
    l2.req_ready_pct = 70;
    l2.wb_ready_pct = 60;
    l2.wb_hold = 0;
    l2.latency_min = 1;
    l2.latency_max = latency_max;
    l2.gap_pct = 30;
    l2.gap_max = 4;
    l2.hold_fills = 0;
    l2.hold_line_valid = 0;
    l2.sequential_chunks = 0;
  endfunction

  // Clean every way of the given sets, then compare L2 with the reference
  task automatic final_check();
    bit sets[64];
    longint unsigned doubleword;
    int mismatches;
    int compared;

    wait_idle("before the final clean");
    l2_fast();
    foreach (sets[s])
      sets[s] = 0;
    foreach (reference.memory.words[dw])
      sets[int'(dw >> 3) % 64] = 1;
    foreach (l2.memory.words[dw])
      sets[int'(dw >> 3) % 64] = 1;
    for (int s = 0; s < 64; s++)
      if (sets[s])
        for (int w = 0; w < 8; w++)
          configure(OP_CLEAN, address_of(0, s, 0), 64'(w));
    wait_idle("during the final clean");
    wait_l2_quiet();

    mismatches = 0;
    compared = 0;
    foreach (reference.memory.words[dw]) begin
      compared++;
      if (l2.memory.read(dw) !== reference.memory.read(dw)) begin
        mismatches++;
        if (mismatches <= 5)
          bench_error($sformatf("final: L2 holds %h at address %h, the reference %h", l2.memory.read(dw), dw << 3,
                                reference.memory.read(dw)));
      end
    end
    foreach (l2.memory.words[dw]) begin
      compared++;
      if (l2.memory.read(dw) !== reference.memory.read(dw)) begin
        mismatches++;
        if (mismatches <= 5)
          bench_error($sformatf("final: L2 holds %h at address %h, the reference %h", l2.memory.read(dw), dw << 3,
                                reference.memory.read(dw)));
      end
    end
    if (mismatches > 0)
      bench_error($sformatf("final: %0d doublewords differ between L2 and the reference", mismatches));
    if (l2.credits != FILL_CREDITS)
      bench_error($sformatf("final: L2 holds %0d fill credits, expected all %0d back", l2.credits, FILL_CREDITS));
    $display("final check: %0d doublewords compared after cleaning, %0d write-backs, %0d fills", compared,
             l2.wb_line_count, l2.fill_count);
  endtask

  // Give checks around the bench one cycle to report before the verdict
  task automatic finish_run();
    run_ending = 1;
    step();
    $display("run %s: %0d cycles, %0d and %0d requests, %0d err responses, %0d errors", test_name, cycle,
             accepted_count[0], accepted_count[1], err_count[0] + err_count[1], error_count);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("run %s failed with %0d errors", test_name, error_count);
    end
    $finish;
  endtask
