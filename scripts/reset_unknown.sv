// Reset from an unknown state

`timescale 1ns/1ps

module reset_unknown_tb;
  localparam int RESET_CYCLES = 8;
  localparam int UNIT_RESET_EDGES = 3;
  localparam int READY_LIMIT = 80;
  localparam int FILL_CREDITS = 8;
  localparam int SETS = 64;
  localparam int WATCHDOG_CYCLES = 8000;
  localparam int MID_TRAFFIC_CYCLES = 40;
  localparam int MID_TRAFFIC_LINES = 16;

  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  wire  [15:0]  scan_out;

  logic         core_req0_valid = 1'b0;
  wire          core_req0_ready;
  logic [35:0]  core_req0_addr = '0;
  logic [3:0]   core_req0_op = '0;
  logic [63:0]  core_req0_wdata = '0;
  logic [7:0]   core_req0_be = '0;
  logic [5:0]   core_req0_id = '0;
  wire          core_rsp0_valid;
  wire  [63:0]  core_rsp0_data;
  wire  [5:0]   core_rsp0_id;
  wire          core_rsp0_err;

  logic         core_req1_valid = 1'b0;
  wire          core_req1_ready;
  logic [35:0]  core_req1_addr = '0;
  logic [3:0]   core_req1_op = '0;
  logic [63:0]  core_req1_wdata = '0;
  logic [7:0]   core_req1_be = '0;
  logic [5:0]   core_req1_id = '0;
  wire          core_rsp1_valid;
  wire  [63:0]  core_rsp1_data;
  wire  [5:0]   core_rsp1_id;
  wire          core_rsp1_err;

  wire          l2_req_valid;
  logic         l2_req_ready = 1'b0;
  wire  [29:0]  l2_req_addr;
  wire  [4:0]   l2_req_id;
  logic         l2_fill_valid = 1'b0;
  logic [127:0] l2_fill_data = '0;
  logic [1:0]   l2_fill_chunk = '0;
  logic [4:0]   l2_fill_id = '0;
  wire          l2_fill_credit;
  wire          l2_wb_valid;
  logic         l2_wb_ready = 1'b0;
  wire  [29:0]  l2_wb_addr;
  wire  [1:0]   l2_wb_chunk;
  wire  [127:0] l2_wb_data;

  nador_l1d dut (.*);

  // Functional clock, 900 MHz
  always #0.5555 clk = ~clk;

  // Reset progress, counted at rising edges
  // Every reset edge starts initialization again, so that a reset in
  // mid-traffic is judged like the first one.
  int cycle = 0;
  int reset_edges = 0;
  bit reset_ended = 1'b0;
  bit ready_seen = 1'b0;
  int ready_cycle = -1;
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n === 1'b0) begin
      reset_edges <= reset_edges + 1;
      reset_ended <= 1'b0;
      ready_seen <= 1'b0;
    end
    if (rst_n === 1'b1 && reset_edges > 0)
      reset_ended <= 1'b1;
  end

  // Check the control outputs between rising edges
  int failures = 0;
  int checked_cycles = 0;
  int low_from_edge = 1;
  task automatic complain(input string text);
    failures++;
    if (failures <= 20)
      $display("reset_unknown_tb: cycle %0d: %s", cycle, text);
  endtask

  always @(negedge clk) begin
    logic [6:0] low_outputs;
    low_outputs = {core_req0_ready, core_req1_ready, core_rsp0_valid, core_rsp1_valid,
                   l2_req_valid, l2_wb_valid, l2_fill_credit};

    // Take both ready outputs high as the end of initialization
    if (!ready_seen && reset_ended && core_req0_ready === 1'b1 && core_req1_ready === 1'b1) begin
      ready_seen = 1'b1;
      ready_cycle = cycle;
    end

    // Every ready, valid and credit output is low from the first reset edge until initialization ends
    if (reset_edges >= low_from_edge && !ready_seen && low_outputs !== '0)
      complain($sformatf("ready %b%b, valid rsp %b%b l2_req %b l2_wb %b, credit %b before initialization ended",
                         core_req0_ready, core_req1_ready, core_rsp0_valid, core_rsp1_valid,
                         l2_req_valid, l2_wb_valid, l2_fill_credit));

    // Every control output is known once the unit resets have acted
    if (reset_edges >= UNIT_RESET_EDGES) begin
      checked_cycles++;
      if ($isunknown({core_req0_ready, core_req1_ready, core_rsp0_valid, core_rsp1_valid, core_rsp0_err,
                      core_rsp1_err, core_rsp0_id, core_rsp1_id, l2_req_valid, l2_wb_valid, l2_fill_credit}))
        complain($sformatf("unknown control output: ready %b %b, rsp0 valid %b err %b id %b, rsp1 valid %b err %b id %b, l2_req_valid %b, l2_wb_valid %b, l2_fill_credit %b",
                           core_req0_ready, core_req1_ready, core_rsp0_valid, core_rsp0_err, core_rsp0_id,
                           core_rsp1_valid, core_rsp1_err, core_rsp1_id, l2_req_valid, l2_wb_valid, l2_fill_credit));
      if (core_rsp0_valid === 1'b0 && {core_rsp0_err, core_rsp0_id} !== '0)
        complain($sformatf("rsp0 err %b id %b while valid is low", core_rsp0_err, core_rsp0_id));
      if (core_rsp1_valid === 1'b0 && {core_rsp1_err, core_rsp1_id} !== '0)
        complain($sformatf("rsp1 err %b id %b while valid is low", core_rsp1_err, core_rsp1_id));
      if (core_rsp0_valid === 1'b1 && $isunknown(core_rsp0_data))
        complain("rsp0 data unknown while valid");
      if (core_rsp1_valid === 1'b1 && $isunknown(core_rsp1_data))
        complain("rsp1 data unknown while valid");
      if (l2_req_valid === 1'b1 && $isunknown({l2_req_addr, l2_req_id}))
        complain("l2_req address or ID unknown while valid");
      if (l2_wb_valid === 1'b1 && $isunknown({l2_wb_addr, l2_wb_chunk}))
        complain("l2_wb address or chunk unknown while valid");
    end

  end

  // L2: takes every miss request and answers it with four beats under credits
  // Lines written back are kept and returned by later fills.
  int credits = 0;
  int credit_pulses = 0;
  int miss_requests = 0;
  int write_back_beats = 0;
  bit hold_write_back = 1'b0;
  logic [127:0] memory [logic [31:0]];
  logic [29:0] fill_addr [$];
  logic [4:0] fill_id [$];
  int beat = 0;
  // Take write-back beats at the rising edge, where ready may have just changed
  always @(posedge clk) begin
    if (l2_wb_valid === 1'b1 && l2_wb_ready === 1'b1) begin
      memory[{l2_wb_addr, l2_wb_chunk}] = l2_wb_data;
      write_back_beats++;
    end
  end

  always @(negedge clk) begin
    // Drop credits and fills in reset
    if (rst_n === 1'b0) begin
      credits = 0;
      fill_addr.delete();
      fill_id.delete();
      beat = 0;
    end
    if (reset_ended) begin
      l2_req_ready <= 1'b1;
      l2_wb_ready <= !hold_write_back;
    end
    if (reset_ended && l2_fill_credit === 1'b1) begin
      credits++;
      credit_pulses++;
    end
    if (l2_req_valid === 1'b1 && l2_req_ready === 1'b1) begin
      fill_addr.push_back(l2_req_addr);
      fill_id.push_back(l2_req_id);
      miss_requests++;
      if (miss_requests <= 2)
        $display("reset_unknown_tb: cycle %0d: miss request for line %h, entry %0d", cycle, l2_req_addr, l2_req_id);
    end
    l2_fill_valid <= 1'b0;
    if (fill_id.size() > 0 && credits > 0) begin
      l2_fill_valid <= 1'b1;
      l2_fill_id <= fill_id[0];
      l2_fill_chunk <= beat[1:0];
      if (memory.exists({fill_addr[0], beat[1:0]}))
        l2_fill_data <= memory[{fill_addr[0], beat[1:0]}];
      else
        l2_fill_data <= {fill_addr[0], 6'(beat), 28'h0c0ffee, fill_addr[0], 6'(beat), 28'h0fab1e0};
      credits--;
      beat++;
      if (beat == 4) begin
        beat = 0;
        void'(fill_addr.pop_front());
        void'(fill_id.pop_front());
      end
    end
  end

  // Record responses after reset
  int responses [2][64];
  int response_count = 0;
  bit response_err [2][64];
  logic [63:0] response_data [2][64];
  always @(negedge clk) begin
    if (reset_ended)
      response_count += (core_rsp0_valid === 1'b1) + (core_rsp1_valid === 1'b1);
    if (reset_ended && core_rsp0_valid === 1'b1) begin
      responses[0][core_rsp0_id]++;
      response_err[0][core_rsp0_id] = core_rsp0_err;
      response_data[0][core_rsp0_id] = core_rsp0_data;
    end
    if (reset_ended && core_rsp1_valid === 1'b1) begin
      responses[1][core_rsp1_id]++;
      response_err[1][core_rsp1_id] = core_rsp1_err;
      response_data[1][core_rsp1_id] = core_rsp1_data;
    end
  end

  // Lines of the eviction set
  localparam int VICTIM_LINES = 9;
  localparam int VICTIM_SET = 7;
  localparam int WRITE_BACK_HOLD_CYCLES = 200;
  function automatic logic [35:0] victim_address(input int line);
    return {24'h0007b0 + 24'(line), 6'(VICTIM_SET), 2'(line % 4), 1'(line % 2), 3'b000};
  endfunction
  function automatic logic [63:0] victim_data(input int line);
    return {32'hda7a0000 + 32'(line), 32'h5705e000 + 32'(line)};
  endfunction

  // Offer one request and wait for its acceptance, or until traffic is abandoned
  bit abandon = 1'b0;
  task automatic offer(input int port, input logic [3:0] op, input logic [35:0] addr, input logic [63:0] wdata,
                       input logic [7:0] be, input logic [5:0] id);
    if (port == 0) begin
      {core_req0_valid, core_req0_op, core_req0_addr, core_req0_wdata, core_req0_be, core_req0_id} =
        {1'b1, op, addr, wdata, be, id};
      while (core_req0_ready !== 1'b1 && !abandon) @(negedge clk);
      @(negedge clk);
      core_req0_valid = 1'b0;
    end else begin
      {core_req1_valid, core_req1_op, core_req1_addr, core_req1_wdata, core_req1_be, core_req1_id} =
        {1'b1, op, addr, wdata, be, id};
      while (core_req1_ready !== 1'b1 && !abandon) @(negedge clk);
      @(negedge clk);
      core_req1_valid = 1'b0;
    end
  endtask

  task automatic await_response(input int port, input logic [5:0] id, input bit err, input bit quiet = 1'b0);
    while (responses[port][id] == 0) @(negedge clk);
    if (!quiet)
      $display("reset_unknown_tb: cycle %0d: port %0d response id %0d, err %b, data %h",
               cycle, port, id, response_err[port][id], response_data[port][id]);
    if (response_err[port][id] !== err)
      complain($sformatf("port %0d id %0d: err %b, expected %b", port, id, response_err[port][id], err));
  endtask

  // Wait for initialization and the credits
  int release_cycle;
  task automatic await_initialization();
    while (!ready_seen && cycle <= release_cycle + READY_LIMIT + 1)
      @(negedge clk);
    if (!ready_seen || ready_cycle - release_cycle > READY_LIMIT)
      complain($sformatf("the request ports are not ready %0d cycles after reset", READY_LIMIT));
    else
      $display("reset_unknown_tb: cycle %0d: both request ports ready, %0d cycles after reset",
               ready_cycle, ready_cycle - release_cycle);
    repeat (FILL_CREDITS + 4) @(negedge clk);
    if (credit_pulses != FILL_CREDITS)
      complain($sformatf("%0d credit pulses after initialization, expected %0d", credit_pulses, FILL_CREDITS));
  endtask

  // Send a rejected request before the port's first lookup since reset
  // A reject takes no lookup, so nothing may depend on what the tag copy
  // last put out, which is unknown after power-up and stale after a reset.
  task automatic reject_before_lookup(input int port, input logic [3:0] op, input logic [5:0] id);
    responses[port][id] = 0;
    offer(port, op, {24'h000abc, 6'(id), 6'b000000}, 64'h0000000000000004, 8'hff, id);
    await_response(port, id, 1'b1, 1'b1);
    $display("reset_unknown_tb: cycle %0d: reject op %b on port %0d before its first lookup answered, err %b",
             cycle, op, port, response_err[port][id]);
  endtask

  // Lines of the traffic that a reset interrupts
  function automatic logic [35:0] traffic_address(input int line);
    return {24'h0006d0 + 24'(line), 6'((5 * line + 3) % SETS), 2'(line % 4), 1'b0, 3'b000};
  endfunction

  initial begin
    // Run three cycles from the start state, then reset
    if ($value$plusargs("low_from_edge=%d", low_from_edge))
      $display("reset_unknown_tb: ready, valid and credit outputs judged low from reset edge %0d", low_from_edge);
    #0.1;
    $display("reset_unknown_tb: at start: ready %b%b, valid rsp %b%b l2_req %b l2_wb %b, credit %b",
             core_req0_ready, core_req1_ready, core_rsp0_valid, core_rsp1_valid, l2_req_valid, l2_wb_valid,
             l2_fill_credit);
    repeat (3) @(negedge clk);
    $display("reset_unknown_tb: cycle %0d: reset asserted for %0d cycles", cycle, RESET_CYCLES);
    rst_n = 1'b0;
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    release_cycle = cycle;
    $display("reset_unknown_tb: cycle %0d: reset released", cycle);

    await_initialization();

    // Reject on each port before either port has looked up
    reject_before_lookup(0, 4'b0010, 6'd50);
    reject_before_lookup(1, 4'b1001, 6'd51);

    // Send a load miss, a store miss on the other half, a hit, a configuration packet and a rejected request
    offer(0, 4'b0000, 36'h000001040, '0, 8'h00, 6'd5);
    await_response(0, 6'd5, 1'b0);
    offer(1, 4'b0001, 36'h000002088, 64'h1122334455667788, 8'hff, 6'd9);
    await_response(1, 6'd9, 1'b0);
    offer(0, 4'b0000, 36'h000001040, '0, 8'h00, 6'd17);
    await_response(0, 6'd17, 1'b0);
    offer(1, 4'b0000, 36'h000002088, '0, 8'h00, 6'd33);
    await_response(1, 6'd33, 1'b0);
    if (response_data[1][33] !== 64'h1122334455667788)
      complain($sformatf("load after store returned %h", response_data[1][33]));
    offer(0, 4'b1000, '0, 64'h0000000000000001, 8'h00, 6'd40);
    await_response(0, 6'd40, 1'b0);
    offer(0, 4'b0111, '0, '0, 8'h00, 6'd41);
    await_response(0, 6'd41, 1'b1);

    // Load once from every set, each from a line that no request has touched
    // A tag row that reset left wrong shows as a hit, a parity error or wrong data.
    for (int set = 0; set < SETS; set++) begin
      int port;
      logic [35:0] address;
      logic [63:0] expected;
      port = set % 2;
      address = {24'h0005a5, 6'(set), 2'(set % 4), 1'(port), 3'b000};
      expected = {address[35:6], 6'(address[5:4]), port ? 28'h0c0ffee : 28'h0fab1e0};
      responses[port][set] = 0;
      offer(port, 4'b0000, address, '0, 8'h00, 6'(set));
      await_response(port, 6'(set), 1'b0, 1'b1);
      if (response_data[port][set] !== expected)
        complain($sformatf("set %0d: load returned %h, expected %h", set, response_data[port][set], expected));
      if (set % 16 == 15)
        $display("reset_unknown_tb: cycle %0d: loads from sets 0 to %0d answered", cycle, set);
    end

    // Store to nine lines of one set while L2 holds off write-backs for a while
    // Way 0 is disabled, so at least two dirty lines are evicted through the
    // eviction buffer, and loading all nine lines back reads them from L2.
    hold_write_back = 1'b1;
    fork
      begin
        repeat (WRITE_BACK_HOLD_CYCLES) @(negedge clk);
        hold_write_back = 1'b0;
      end
    join_none
    for (int line = 0; line < VICTIM_LINES; line++) begin
      responses[line % 2][line] = 0;
      offer(line % 2, 4'b0001, victim_address(line), victim_data(line), 8'hff, 6'(line));
      await_response(line % 2, 6'(line), 1'b0, 1'b1);
    end
    $display("reset_unknown_tb: cycle %0d: %0d lines of set %0d stored", cycle, VICTIM_LINES, VICTIM_SET);
    for (int line = 0; line < VICTIM_LINES; line++) begin
      responses[(line + 1) % 2][line] = 0;
      offer((line + 1) % 2, 4'b0000, victim_address(line), '0, 8'h00, 6'(line));
      await_response((line + 1) % 2, 6'(line), 1'b0, 1'b1);
      if (response_data[(line + 1) % 2][line] !== victim_data(line))
        complain($sformatf("line %0d of set %0d: load returned %h, expected %h", line, VICTIM_SET,
                           response_data[(line + 1) % 2][line], victim_data(line)));
    end
    $display("reset_unknown_tb: cycle %0d: %0d lines loaded back, %0d write-back beats", cycle, VICTIM_LINES,
             write_back_beats);
    if (write_back_beats < 8)
      complain($sformatf("%0d write-back beats, expected two lines at least", write_back_beats));

    repeat (8) @(negedge clk);
    if (response_count != 8 + SETS + 2 * VICTIM_LINES)
      complain($sformatf("%0d responses for %0d requests", response_count, 8 + SETS + 2 * VICTIM_LINES));

    // Reset in mid-traffic: load misses on port 0, store misses with dirty victims on port 1
    fork
      for (int line = 0; line < MID_TRAFFIC_LINES && !abandon; line++)
        offer(0, 4'b0000, traffic_address(line), '0, 8'h00, 6'(line));
      for (int line = 0; line < MID_TRAFFIC_LINES && !abandon; line++)
        offer(1, 4'b0001, victim_address(VICTIM_LINES + line), victim_data(VICTIM_LINES + line), 8'hff, 6'(line));
    join_none
    repeat (MID_TRAFFIC_CYCLES) @(negedge clk);
    $display("reset_unknown_tb: cycle %0d: reset asserted in mid-traffic for %0d cycles, after %0d miss requests and %0d write-back beats",
             cycle, RESET_CYCLES, miss_requests, write_back_beats);
    rst_n = 1'b0;
    abandon = 1'b1;
    repeat (RESET_CYCLES) @(negedge clk);
    abandon = 1'b0;
    credit_pulses = 0;
    rst_n = 1'b1;
    release_cycle = cycle;
    $display("reset_unknown_tb: cycle %0d: reset released", cycle);
    await_initialization();

    // Reject on each port before its first lookup since the reset, then load on both
    response_count = 0;
    reject_before_lookup(0, 4'b1110, 6'd52);
    reject_before_lookup(1, 4'b1101, 6'd53);
    for (int port = 0; port < 2; port++) begin
      logic [35:0] address;
      logic [63:0] expected;
      address = {24'h0006f0, 6'(SETS - 1 - port), 2'(port + 1), 1'(port), 3'b000};
      expected = {address[35:6], 6'(address[5:4]), port ? 28'h0c0ffee : 28'h0fab1e0};
      responses[port][54] = 0;
      offer(port, 4'b0000, address, '0, 8'h00, 6'd54);
      await_response(port, 6'd54, 1'b0);
      if (response_data[port][54] !== expected)
        complain($sformatf("port %0d load after the reset returned %h, expected %h", port, response_data[port][54], expected));
    end
    repeat (8) @(negedge clk);
    if (response_count != 4)
      complain($sformatf("%0d responses for 4 requests after the reset in mid-traffic", response_count));

    $display("reset_unknown_tb: control outputs checked in %0d cycles", checked_cycles);
    if (failures != 0) begin
      $display("RESET UNKNOWN FAIL: %0d faults", failures);
      $error("reset_unknown_tb: %0d faults", failures);
    end else begin
      $display("RESET UNKNOWN PASS: %0d cycles", cycle);
    end
    $finish;
  end

  // Watchdog
  initial begin
    repeat (WATCHDOG_CYCLES) @(negedge clk);
    $display("RESET UNKNOWN FAIL: watchdog after %0d cycles", WATCHDOG_CYCLES);
    $error("reset_unknown_tb: watchdog");
    $finish;
  end
endmodule
