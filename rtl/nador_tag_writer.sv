// Tag writer
module nador_tag_writer #(
  parameter int MISS_ENTRIES = 16
) (
  input  logic                      clock,
  input  logic                      reset,
  input  logic                      scan_en,
  output logic                      init_done,

  output logic                      read_valid,
  output logic [5:0]                read_set,
  input  logic [255:0]              read_row,
  output logic                      write_valid,
  output logic [5:0]                write_set,
  output logic [255:0]              write_row,

  input  logic                      alloc_valid,
  input  logic [4:0]                alloc_entry,
  input  logic [29:0]               alloc_line,
  output logic                      alloc_take,
  output logic [4:0]                alloc_take_entry,
  output logic                      alloc_result,
  output logic [4:0]                alloc_result_entry,
  output logic                      alloc_refused,
  output logic                      alloc_retry,
  output logic [2:0]                alloc_way,
  output logic                      alloc_victim_dirty,
  output logic [29:0]               alloc_victim_line,

  input  logic                      complete_valid,
  input  logic [4:0]                complete_entry,
  input  logic [5:0]                complete_set,
  input  logic [2:0]                complete_way,
  output logic                      complete_take,
  output logic [4:0]                complete_take_entry,
  output logic                      complete_result,
  output logic [4:0]                complete_result_entry,

  input  logic [1:0]                dirty_valid,
  input  logic [11:0]               dirty_set,
  input  logic [5:0]                dirty_way,
  output logic                      dirty_space,

  input  logic                      parity_valid,
  input  logic [5:0]                parity_set,

  input  logic                      config_valid,
  input  logic [1:0]                config_op,
  input  logic [5:0]                config_set,
  input  logic [2:0]                config_way,
  output logic                      config_take,
  output logic                      config_result,
  output logic                      config_old_valid,
  output logic                      config_old_dirty,
  output logic                      config_old_good,
  output logic [23:0]               config_old_tag,

  input  logic [7:0]                way_disable,
  input  logic [1:0]                store_se_valid,
  input  logic [11:0]               store_se_set,
  input  logic [15:0]               store_se_way,
  input  logic [1:0]                store_rd_valid,
  input  logic [11:0]               store_rd_set,
  input  logic [15:0]               hit_way,
  input  logic [MISS_ENTRIES-1:0]   way_owned,
  input  logic [MISS_ENTRIES*6-1:0] owned_set,
  input  logic [MISS_ENTRIES*3-1:0] owned_way,

  output logic [5:0]                plru_set,
  input  logic [6:0]                plru_bits,
  output logic [6:0]                plru_rank_bits,
  output logic [7:0]                plru_allowed,
  input  logic [2:0]                plru_victim,
  output logic                      plru_touch,
  output logic [5:0]                plru_touch_set,
  output logic [2:0]                plru_touch_way,

  output logic                      idle
);

  localparam logic [2:0] OP_DIRTY    = 3'd0;
  localparam logic [2:0] OP_COMPLETE = 3'd1;
  localparam logic [2:0] OP_PARITY   = 3'd2;
  localparam logic [2:0] OP_ALLOCATE = 3'd3;
  localparam logic [2:0] OP_CONFIG   = 3'd4;

  localparam int TAG_VALID   = 24;
  localparam int TAG_DIRTY   = 25;
  localparam int TAG_PENDING = 30;
  localparam int TAG_PARITY  = 31;

  logic        writer_clock;

  // Initialization
  logic [6:0]  init_count;

  // Dirty queue
  logic [3:0]  dirty_queue_valid;
  logic [5:0]  dirty_queue_set [4];
  logic [2:0]  dirty_queue_way [4];
  logic [1:0]  dirty_head;
  logic [1:0]  dirty_tail;
  logic [2:0]  dirty_count;

  // Parity repair request
  logic        parity_pending;
  logic [5:0]  parity_pending_set;

  // Pipeline
  logic        start;
  logic [2:0]  start_op;
  logic [5:0]  start_set;
  logic [2:0]  start_way;
  logic [4:0]  start_entry;
  logic [23:0] start_tag;
  logic [1:0]  start_config;
  logic        start_allowed;

  logic        w1_valid;
  logic [2:0]  w1_op;
  logic [5:0]  w1_set;
  logic [2:0]  w1_way;
  logic [4:0]  w1_entry;
  logic [23:0] w1_tag;
  logic [1:0]  w1_config;

  logic        w2_valid;
  logic [2:0]  w2_op;
  logic [5:0]  w2_set;
  logic [2:0]  w2_way;
  logic [4:0]  w2_entry;
  logic [23:0] w2_tag;
  logic [1:0]  w2_config;
  logic [255:0] w2_row;

  logic        w3_valid;
  logic [2:0]  w3_op;
  logic [5:0]  w3_set;
  logic [2:0]  w3_way;
  logic [4:0]  w3_entry;
  logic [255:0] w3_row;
  logic [255:0] w3_new_row;
  logic [31:0] w3_alloc_word;
  logic [7:0]  w3_usable;
  logic        w3_refuse;
  logic [7:0]  w3_excluded;
  logic [1:0]  w3_store_in_se;
  logic [6:0]  w3_rank_bits;

  logic        w4_valid;
  logic [5:0]  w4_set;
  logic [255:0] w4_row;

  logic        busy;

  assign busy = !init_done | w1_valid | w2_valid | w3_valid | w4_valid | (dirty_count != '0) | parity_pending;
  assign idle = !busy;

  nador_clock_gate u_writer_gate (
    .clock       (clock),
    .enable      (reset | busy | alloc_valid | complete_valid | config_valid | (|dirty_valid) | parity_valid |
                  alloc_result | complete_result | config_result | plru_touch),
    .scan_en     (scan_en),
    .gated_clock (writer_clock)
  );

  // Write zero rows after reset
  always_ff @(posedge writer_clock) begin
    if (reset) begin
      init_count <= '0;
      init_done  <= 1'b0;
    end else if (!init_done) begin
      init_count <= init_count + 1'b1;
      if (init_count == 7'd63) begin
        init_done <= 1'b1;
      end
    end
  end

  // Queue dirty bits from store hits
  logic dirty_pop;
  logic [1:0] dirty_push_count;

  always_ff @(posedge writer_clock) begin
    if (reset) begin
      dirty_queue_valid <= '0;
      dirty_head        <= '0;
      dirty_tail        <= '0;
      dirty_count       <= '0;
    end else begin
      for (int q = 0; q < 4; q++) begin
        if (dirty_valid[0] && 2'(q) == dirty_tail) begin
          dirty_queue_valid[q] <= 1'b1;
          dirty_queue_set[q]   <= dirty_set[5:0];
          dirty_queue_way[q]   <= dirty_way[2:0];
        end else if (dirty_valid[1] && 2'(q) == dirty_tail + 2'(dirty_valid[0])) begin
          dirty_queue_valid[q] <= 1'b1;
          dirty_queue_set[q]   <= dirty_set[11:6];
          dirty_queue_way[q]   <= dirty_way[5:3];
        end else if (dirty_pop && 2'(q) == dirty_head) begin
          dirty_queue_valid[q] <= 1'b0;
        end
      end
      dirty_tail <= dirty_tail + dirty_push_count;
      if (dirty_pop) begin
        dirty_head <= dirty_head + 1'b1;
      end
      dirty_count <= dirty_count + 3'(dirty_push_count) - (dirty_pop ? 3'd1 : 3'd0);
    end
  end

  assign dirty_push_count = 2'(dirty_valid[0]) + 2'(dirty_valid[1]);
  assign dirty_space      = (dirty_count <= 3'd2);

  // Hold one parity repair, later requests are dropped
  always_ff @(posedge writer_clock) begin
    if (reset) begin
      parity_pending <= 1'b0;
    end else if (start && start_op == OP_PARITY) begin
      parity_pending <= 1'b0;
    end else if (parity_valid && !parity_pending) begin
      parity_pending     <= 1'b1;
      parity_pending_set <= parity_set;
    end
  end

  // Start one operation per cycle, not while W4 writes or an older one works on the same set
  always_comb begin
    start_op     = OP_ALLOCATE;
    start_set    = alloc_line[5:0];
    start_way    = '0;
    start_entry  = alloc_entry;
    start_tag    = alloc_line[29:6];
    start_config = config_op;
    start        = 1'b0;
    if (config_valid) begin
      start     = 1'b1;
      start_op  = OP_CONFIG;
      start_set = config_set;
      start_way = config_way;
    end else if (dirty_count != '0) begin
      start     = 1'b1;
      start_op  = OP_DIRTY;
      start_set = dirty_queue_set[dirty_head];
      start_way = dirty_queue_way[dirty_head];
    end else if (complete_valid) begin
      start       = 1'b1;
      start_op    = OP_COMPLETE;
      start_set   = complete_set;
      start_way   = complete_way;
      start_entry = complete_entry;
    end else if (parity_pending) begin
      start     = 1'b1;
      start_op  = OP_PARITY;
      start_set = parity_pending_set;
    end else if (alloc_valid) begin
      start     = 1'b1;
    end
    start_allowed = init_done && !w4_valid &&
                    !(w1_valid && w1_set == start_set) &&
                    !(w2_valid && w2_set == start_set) &&
                    !(w3_valid && w3_set == start_set);
    start = start && start_allowed;
  end

  assign read_valid    = start;
  assign read_set      = start_set;
  assign dirty_pop     = start && start_op == OP_DIRTY;
  assign config_take   = start && start_op == OP_CONFIG;

  // Mark allocations and fill-state writes taken from W1, a cycle after the
  // start. The same entry cannot start twice meanwhile, because an older
  // operation on its set holds it back.
  assign complete_take       = w1_valid && w1_op == OP_COMPLETE;
  assign complete_take_entry = w1_entry;
  assign alloc_take          = w1_valid && w1_op == OP_ALLOCATE;
  assign alloc_take_entry    = w1_entry;

  // W1 waits for the row, W2 registers it from tag copy 1
  always_ff @(posedge writer_clock) begin
    if (reset) begin
      w1_valid <= 1'b0;
      w2_valid <= 1'b0;
      w3_valid <= 1'b0;
    end else begin
      w1_valid <= start;
      w2_valid <= w1_valid;
      w3_valid <= w2_valid;
    end
    if (start) begin
      w1_op     <= start_op;
      w1_set    <= start_set;
      w1_way    <= start_way;
      w1_entry  <= start_entry;
      w1_tag    <= start_tag;
      w1_config <= start_config;
    end
    if (w1_valid) begin
      w2_op     <= w1_op;
      w2_set    <= w1_set;
      w2_way    <= w1_way;
      w2_entry  <= w1_entry;
      w2_tag    <= w1_tag;
      w2_config <= w1_config;
      w2_row    <= read_row;
    end
  end

  // W2: check the row and prepare every change that needs no victim
  logic [7:0]   way_good;
  logic [7:0]   way_valid;
  logic [7:0]   way_usable;
  logic [7:0]   way_pending;
  logic [7:0]   holds_tag;
  logic [255:0] new_row;
  logic [31:0]  alloc_word;

  always_comb begin
    for (int w = 0; w < 8; w++) begin
      way_good[w]    = ~^w2_row[32*w +: 32];
      way_valid[w]   = w2_row[32*w + TAG_VALID];
      way_usable[w]  = way_valid[w] & way_good[w];
      way_pending[w] = w2_row[32*w + TAG_PENDING] & way_good[w];
      holds_tag[w]   = way_usable[w] && w2_row[32*w +: 24] == w2_tag;
    end
    alloc_word = {^w2_tag, 1'b1, 4'h0, 1'b0, 1'b1, w2_tag};
  end

  // Change the row way by way, with constant part-selects only
  always_comb begin
    new_row = w2_row;
    for (int w = 0; w < 8; w++) begin
      logic       selected;
      logic       changed;
      logic [31:0] entry;
      selected = 3'(w) == w2_way;
      entry    = w2_row[32*w +: 32];
      changed  = 1'b0;
      case (w2_op)
        OP_DIRTY: begin
          if (selected && way_good[w]) begin
            entry[TAG_DIRTY] = 1'b1;
            changed          = 1'b1;
          end
        end
        OP_COMPLETE: begin
          if (selected) begin
            entry[29:26]       = 4'hf;
            entry[TAG_PENDING] = 1'b0;
            changed            = 1'b1;
          end
        end
        OP_PARITY: begin
          if (!way_good[w]) begin
            entry[TAG_VALID] = 1'b0;
            changed          = 1'b1;
          end
        end
        OP_CONFIG: begin
          if (selected && w2_config == 2'd3) begin
            entry[TAG_PARITY] = ~entry[TAG_PARITY];
          end else if (selected && way_good[w]) begin
            entry[TAG_DIRTY] = 1'b0;
            if (w2_config != 2'd0) begin
              entry[TAG_VALID] = 1'b0;
            end
            changed = 1'b1;
          end
        end
        default: begin
        end
      endcase
      if (changed) begin
        entry[TAG_PARITY] = ^entry[30:0];
      end
      new_row[32*w +: 32] = entry;
    end
  end

  assign plru_set = w2_set;

  // Collect in W2 what W3 must not take. No other operation on this set is
  // in flight, so owned ways, pending ways and queued dirty bits of the set
  // cannot change before W3 in a way that frees a way too early. A store hit
  // in SE now is in RS during W3, and a store to the set in RD now is in SE
  // during W3, where its hit vector is ANDed in.
  logic [7:0] slow_excluded;
  logic [1:0] store_entering_se;

  always_comb begin
    slow_excluded = way_disable | way_pending;
    for (int p = 0; p < 2; p++) begin
      store_entering_se[p] = store_rd_valid[p] && store_rd_set[6*p +: 6] == w2_set;
      if (store_se_valid[p] && store_se_set[6*p +: 6] == w2_set) begin
        slow_excluded = slow_excluded | store_se_way[8*p +: 8];
      end
    end
    for (int q = 0; q < 4; q++) begin
      if (dirty_queue_valid[q] && dirty_queue_set[q] == w2_set) begin
        slow_excluded = slow_excluded | (8'd1 << dirty_queue_way[q]);
      end
    end
    for (int e = 0; e < MISS_ENTRIES; e++) begin
      if (way_owned[e] && owned_set[6*e +: 6] == w2_set) begin
        slow_excluded = slow_excluded | (8'd1 << owned_way[3*e +: 3]);
      end
    end
  end

  always_ff @(posedge writer_clock) begin
    if (w2_valid) begin
      w3_op         <= w2_op;
      w3_set        <= w2_set;
      w3_way        <= w2_way;
      w3_entry      <= w2_entry;
      w3_row        <= w2_row;
      w3_new_row    <= new_row;
      w3_alloc_word <= alloc_word;
      w3_usable     <= way_usable;
      w3_refuse     <= |holds_tag;
      w3_excluded   <= slow_excluded;
      w3_store_in_se <= store_entering_se;
      w3_rank_bits  <= plru_bits;
    end
  end

  // W3: choose the victim against the stores and entries of this cycle
  logic [7:0]   excluded;
  logic [7:0]   allowed;
  logic [7:0]   empty_allowed;
  logic [2:0]   victim;
  logic         no_way;
  logic         write_back;
  logic [31:0]  victim_entry;
  logic [255:0] final_row;

  always_comb begin
    excluded = w3_excluded;
    for (int p = 0; p < 2; p++) begin
      if (w3_store_in_se[p]) begin
        excluded = excluded | hit_way[8*p +: 8];
      end
    end
    allowed       = ~excluded;
    empty_allowed = allowed & ~w3_usable;
  end

  assign plru_rank_bits = w3_rank_bits;
  assign plru_allowed   = (empty_allowed != '0) ? empty_allowed : allowed;
  assign victim         = plru_victim;
  assign no_way         = (allowed == '0);
  assign victim_entry   = w3_row[32*victim +: 32];
  assign write_back     = w3_usable[victim] && victim_entry[TAG_DIRTY];

  always_comb begin
    final_row = w3_new_row;
    for (int w = 0; w < 8; w++) begin
      if (w3_op == OP_ALLOCATE && 3'(w) == victim) begin
        final_row[32*w +: 32] = w3_alloc_word;
      end
    end
  end

  // Report the results from registers, at the edge where W4 writes the row
  always_ff @(posedge writer_clock) begin
    if (reset) begin
      alloc_result    <= 1'b0;
      complete_result <= 1'b0;
      config_result   <= 1'b0;
      plru_touch      <= 1'b0;
    end else begin
      alloc_result    <= w3_valid && w3_op == OP_ALLOCATE;
      complete_result <= w3_valid && w3_op == OP_COMPLETE;
      config_result   <= w3_valid && w3_op == OP_CONFIG;
      plru_touch      <= w3_valid && w3_op == OP_ALLOCATE && !w3_refuse && !no_way;
    end
    alloc_result_entry    <= w3_entry;
    alloc_refused         <= w3_refuse;
    alloc_retry           <= !w3_refuse && no_way;
    alloc_way             <= victim;
    alloc_victim_dirty    <= write_back;
    alloc_victim_line     <= {victim_entry[23:0], w3_set};
    complete_result_entry <= w3_entry;
    config_old_valid      <= w3_row[32*w3_way + TAG_VALID];
    config_old_dirty      <= w3_row[32*w3_way + TAG_DIRTY];
    config_old_good       <= ~^w3_row[32*w3_way +: 32];
    config_old_tag        <= w3_row[32*w3_way +: 24];
    plru_touch_set        <= w3_set;
    plru_touch_way        <= victim;
  end

  // W4: write both tag copies, zero rows while initializing
  always_ff @(posedge writer_clock) begin
    if (reset) begin
      w4_valid <= 1'b0;
    end else begin
      w4_valid <= (!init_done) | (w3_valid && !(w3_op == OP_ALLOCATE && (w3_refuse || no_way)));
    end
    if (!init_done) begin
      w4_set <= init_count[5:0];
      w4_row <= '0;
    end else if (w3_valid) begin
      w4_set <= w3_set;
      w4_row <= final_row;
    end
  end

  assign write_valid = w4_valid;
  assign write_set   = w4_set;
  assign write_row   = w4_row;

endmodule
