// Issue, ordering and pipeline control
module nador_issue #(
  parameter int DEPTH = 4
) (
  input  logic                  clock,
  input  logic [1:0]            port_clock,
  input  logic                  reset,
  input  logic                  link_up,

  // Sequence numbers and the acceptance window
  input  logic [1:0]            accepted,
  output logic [15:0]           sequence_next,
  output logic                  accept_enable,

  // Request queues
  input  logic [1:0]            candidate_valid,
  input  logic [3:0]            candidate_kind,
  input  logic [7:0]            candidate_op,
  input  logic [2*33-1:0]       candidate_addr,
  input  logic [11:0]           candidate_id,
  input  logic [15:0]           candidate_sequence,
  input  logic [1:0]            candidate_error,
  input  logic [127:0]          candidate_data,
  input  logic [1:0]            candidate_waited,
  input  logic [9:0]            candidate_waited_entry,
  output logic [1:0]            issue_take,
  input  logic [127:0]          head_data,
  input  logic [15:0]           head_byte_enable,
  output logic [1:0]            retire,
  output logic [1:0]            rewind,
  output logic [1:0]            rewind_wait,
  output logic [9:0]            rewind_entry,
  output logic [3:0]            rewind_chunk,
  output logic [1:0]            rewind_error,
  input  logic [2*DEPTH-1:0]    waiting_valid,
  input  logic [2*DEPTH-1:0]    waiting_store,
  input  logic [2*DEPTH-1:0]    waiting_config,
  input  logic [2*DEPTH*33-1:0] waiting_addr,
  input  logic [2*DEPTH*8-1:0]  waiting_sequence,
  input  logic [2*DEPTH-1:0]    present_valid,
  input  logic [1:0]            port_busy,

  // Miss table
  output logic [2*33-1:0]       is_addr,
  input  logic [1:0]            is_owned,
  input  logic [5:0]            is_way,
  input  logic [1:0]            is_arrived,
  input  logic [1:0]            is_held_conflict,
  input  logic [1:0]            replay_valid,
  input  logic [9:0]            replay_entry,
  input  logic [5:0]            replay_slot,
  input  logic [2*33-1:0]       replay_addr,
  input  logic [11:0]           replay_id,
  input  logic [1:0]            replay_error,
  input  logic [1:0]            replay_owned,
  input  logic [5:0]            replay_way,
  output logic [1:0]            replay_take,
  output logic [1:0]            se_miss,
  output logic [1:0]            se_store,
  output logic [2*33-1:0]       se_addr,
  output logic [11:0]           se_id,
  output logic [1:0]            se_error,
  output logic [1:0]            se_held,
  output logic [9:0]            se_held_entry,
  output logic [5:0]            se_held_slot,
  output logic [1:0]            se_release,
  output logic [1:0]            se_store_release,
  output logic [9:0]            se_store_release_entry,
  input  logic [1:0]            se_hold,
  input  logic [1:0]            se_wait,
  input  logic [9:0]            se_wait_entry,
  input  logic                  table_drained,

  // Tag lookups
  output logic [1:0]            lookup_read,
  output logic [11:0]           lookup_set,
  output logic [1:0]            rd_valid,
  output logic [11:0]           rd_set,
  output logic [47:0]           rd_tag,
  output logic [1:0]            rd_owned,
  output logic [5:0]            rd_owned_way,
  output logic [1:0]            rd_arrived,
  input  logic [1:0]            hit,
  input  logic [15:0]           hit_way,
  input  logic [1:0]            hit_dirty,
  input  logic [1:0]            parity_error,

  // Tag writer
  input  logic                  writer_read,
  input  logic                  writer_write,
  input  logic [5:0]            writer_write_set,
  input  logic [255:0]          writer_write_row,
  input  logic                  writer_idle,
  output logic [1:0]            dirty_valid,
  output logic [11:0]           dirty_set,
  output logic [5:0]            dirty_way,
  input  logic                  dirty_space,
  output logic                  parity_valid,
  output logic [5:0]            parity_set,
  output logic [1:0]            store_se_valid,
  output logic [11:0]           store_se_set,
  output logic [15:0]           store_se_way,
  output logic [1:0]            store_rd_valid,
  output logic [11:0]           store_rd_set,

  // Pseudo-LRU
  output logic [1:0]            touch_valid,
  output logic [11:0]           touch_set,
  output logic [5:0]            touch_way,

  // Fill beats
  input  logic                  beat_valid,
  input  logic [5:0]            beat_set,
  input  logic [2:0]            beat_way,
  input  logic [1:0]            beat_chunk,
  input  logic [127:0]          beat_data,
  output logic                  beat_grant,
  input  logic                  fill_empty,

  // Victim reads
  input  logic                  victim_request,
  input  logic [5:0]            victim_set,
  input  logic [2:0]            victim_way,
  input  logic [1:0]            victim_chunk,
  output logic                  victim_grant,
  input  logic                  victim_select,
  input  logic [2:0]            victim_select_way,
  input  logic                  evict_idle,

  // Configuration
  output logic                  config_start,
  output logic [3:0]            config_op,
  output logic [63:0]           config_data,
  output logic [5:0]            config_set,
  input  logic                  config_busy,
  input  logic                  config_done,

  // Bank rows, even then odd
  output logic [15:0]           bank_enable,
  output logic [1:0]            bank_write,
  output logic [15:0]           bank_address,
  output logic [1:0]            fill_write,
  output logic [127:0]          fill_data,
  output logic [127:0]          store_data,
  output logic [15:0]           store_byte_enable,
  output logic [1:0]            select_enable,
  output logic [15:0]           select_way,

  // Responses
  output logic [1:0]            rs_valid,
  output logic [1:0]            rs_load,
  output logic [1:0]            rs_half,
  output logic [11:0]           rs_id,
  output logic [1:0]            rs_error,
  output logic                  config_response,
  output logic [5:0]            config_response_id,

  output logic [1:0]            port_active
);

  localparam logic [1:0] KIND_LOAD   = 2'd0;
  localparam logic [1:0] KIND_STORE  = 2'd1;
  localparam logic [1:0] KIND_CONFIG = 2'd2;
  localparam logic [1:0] KIND_REJECT = 2'd3;

  // Stage registers
  logic [1:0] rd_stage_valid;
  logic [1:0] rd_queued;
  logic [1:0][1:0] rd_kind;
  logic [1:0][35:3] rd_addr;
  logic [1:0][5:0] rd_id;
  logic [1:0] rd_error;
  logic [1:0] rd_held;
  logic [1:0][4:0] rd_held_entry;
  logic [1:0][2:0] rd_held_slot;
  logic [1:0] rd_waited;
  logic [1:0][4:0] rd_waited_entry;
  logic [1:0] rd_snapshot_owned;
  logic [1:0][2:0] rd_snapshot_way;
  logic [1:0] rd_snapshot_arrived;

  logic [1:0] se_valid;
  logic [1:0] se_queued;
  logic [1:0][1:0] se_kind;
  logic [1:0][35:3] se_address;
  logic [1:0][5:0] se_request_id;
  logic [1:0] se_request_error;
  logic [1:0] se_from_held;
  logic [1:0][4:0] se_from_entry;
  logic [1:0][2:0] se_from_slot;
  logic [1:0] se_waited;
  logic [1:0][4:0] se_waited_entry;

  logic [1:0] rs_stage_valid;
  logic [1:0] rs_stage_load;
  logic [1:0] rs_stage_write;
  logic [1:0] rs_stage_half;
  logic [1:0][5:0] rs_stage_id;
  logic [1:0] rs_stage_error;
  logic [1:0][7:0] rs_stage_way;
  logic [1:0][7:0] rs_stage_bank_address;

  logic [7:0]  sequence_counter;
  logic [1:0]  select_owned;
  logic [1:0]  select_port;
  logic [1:0][63:0] half_store_data;
  logic [1:0][7:0]  half_store_byte_enable;
  logic        port1_first;

  // Sequence numbers in acceptance order, port 0 first
  assign sequence_next[7:0]  = sequence_counter;
  assign sequence_next[15:8] = sequence_counter + (accepted[0] ? 8'd1 : 8'd0);

  always_ff @(posedge clock) begin
    if (reset) begin
      sequence_counter <= '0;
    end else if (accepted != '0) begin
      sequence_counter <= sequence_counter + 8'(accepted[0]) + 8'(accepted[1]);
    end
  end

  // Stop accepting before sequence numbers could wrap
  always_comb begin
    accept_enable = 1'b1;
    for (int i = 0; i < 2 * DEPTH; i++) begin
      logic [7:0] age;
      age = sequence_counter - waiting_sequence[8*i +: 8];
      if (present_valid[i] && age[7:6] != 2'b00) begin
        accept_enable = 1'b0;
      end
    end
  end

  function automatic logic older(input logic [7:0] first, input logic [7:0] second);
    logic [7:0] difference;
    difference = second - first;
    return difference != 8'd0 && !difference[7];
  endfunction

  // Slots taken before any lookup
  logic [1:0] store_writes;
  logic       beat_go;
  logic       victim_go;
  logic       lookups_blocked;

  always_comb begin
    store_writes = '0;
    for (int p = 0; p < 2; p++) begin
      if (rs_stage_write[p]) begin
        store_writes = store_writes | (2'd1 << rs_stage_half[p]);
      end
    end
  end

  assign beat_go         = beat_valid && store_writes == '0;
  assign victim_go       = victim_request && !beat_valid && store_writes == '0;
  assign beat_grant      = beat_go;
  assign victim_grant    = victim_go;
  assign lookups_blocked = beat_valid | victim_request | config_busy;

  // Ordering checks for each queue's candidate
  logic [1:0] candidate_blocked;
  logic [1:0] candidate_store;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      logic [35:3] address;
      int          other;
      address              = candidate_addr[33*p +: 33];
      other                = 1 - p;
      candidate_store[p]   = candidate_kind[2*p +: 2] == KIND_STORE;
      candidate_blocked[p] = candidate_store[p] && is_held_conflict[p];
      for (int q = 0; q < 2; q++) begin
        if (rd_stage_valid[q] && rd_kind[q] != KIND_REJECT && rd_addr[q] == address &&
            (rd_kind[q] == KIND_STORE || candidate_store[p])) begin
          candidate_blocked[p] = 1'b1;
        end
        if (se_valid[q] && se_kind[q] != KIND_REJECT && se_address[q] == address &&
            (se_kind[q] == KIND_STORE || candidate_store[p])) begin
          candidate_blocked[p] = 1'b1;
        end
      end
      for (int i = 0; i < DEPTH; i++) begin
        int j;
        j = other * DEPTH + i;
        if (waiting_valid[j] && older(waiting_sequence[8*j +: 8], candidate_sequence[8*p +: 8])) begin
          if (waiting_addr[33*j +: 33] == address && (waiting_store[j] || candidate_store[p]) &&
              candidate_kind[2*p +: 2] != KIND_REJECT) begin
            candidate_blocked[p] = 1'b1;
          end
          if (p == 1 && waiting_config[j]) begin
            candidate_blocked[p] = 1'b1;
          end
        end
      end
    end
  end

  // Choose a held-load replay, else the queue
  // The owner of each half and the RAM addresses depend only on what the
  // ports want, not on the ordering checks or the writer's use of tag copy
  // 1, to keep those off the RAM address pins. A lookup that its checks then
  // hold back still reads the RAMs, and nothing takes that result.
  logic [1:0]  choose_replay;
  logic [1:0]  target;
  logic [1:0]  tag_free;
  logic [1:0]  want_half;
  logic [1:0]  reject_go;
  logic [1:0]  owner;
  logic [1:0]  go;
  logic [1:0]  go_queue;
  logic [1:0][35:3] issue_address;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      logic load_or_store;
      choose_replay[p] = replay_valid[p];
      issue_address[p] = choose_replay[p] ? replay_addr[33*p +: 33] : candidate_addr[33*p +: 33];
      want_half[p]     = issue_address[p][3];
      tag_free[p]      = !writer_write && !(p == 1 && writer_read);
      load_or_store    = candidate_kind[2*p +: 2] == KIND_LOAD || candidate_kind[2*p +: 2] == KIND_STORE;
      target[p]        = link_up && !lookups_blocked && !store_writes[want_half[p]] &&
                         (choose_replay[p] || (candidate_valid[p] && load_or_store));
      reject_go[p]     = link_up && !lookups_blocked && !choose_replay[p] && candidate_valid[p] &&
                         candidate_kind[2*p +: 2] == KIND_REJECT;
    end
    for (int h = 0; h < 2; h++) begin
      logic first;
      logic second;
      first    = target[0] && want_half[0] == 1'(h);
      second   = target[1] && want_half[1] == 1'(h);
      owner[h] = second && (!first || port1_first);
    end
    for (int p = 0; p < 2; p++) begin
      lookup_read[p]       = target[p] && tag_free[p] && owner[want_half[p]] == 1'(p);
      lookup_set[6*p +: 6] = issue_address[p][11:6];
      go[p]                = (lookup_read[p] && (choose_replay[p] || !candidate_blocked[p])) || reject_go[p];
      go_queue[p]          = go[p] && !choose_replay[p];
      replay_take[p]       = go[p] && choose_replay[p];
    end
    issue_take = go_queue;
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      port1_first <= 1'b0;
    end else if (target[1] && !lookup_read[1]) begin
      port1_first <= 1'b1;
    end else if (lookup_read[1]) begin
      port1_first <= 1'b0;
    end
  end

  // Search the miss table with the queue candidates
  assign is_addr = {candidate_addr[33 +: 33], candidate_addr[0 +: 33]};

  // Start a configuration packet once everything before it has drained
  logic older_port1;
  logic pipelines_empty;

  always_comb begin
    older_port1 = 1'b0;
    for (int i = 0; i < DEPTH; i++) begin
      if (present_valid[DEPTH + i] && older(waiting_sequence[8*(DEPTH+i) +: 8], candidate_sequence[7:0])) begin
        older_port1 = 1'b1;
      end
    end
    pipelines_empty = !rd_stage_valid[0] && !rd_stage_valid[1] && !se_valid[0] && !se_valid[1] &&
                      !rs_stage_valid[0] && !rs_stage_valid[1] && replay_valid == '0;
  end

  assign config_start = link_up && candidate_valid[0] && candidate_kind[1:0] == KIND_CONFIG && !config_busy &&
                        !config_done && !older_port1 && pipelines_empty && table_drained && fill_empty &&
                        evict_idle && writer_idle;
  assign config_op    = candidate_op[3:0];
  assign config_data  = candidate_data[63:0];
  assign config_set   = candidate_addr[8:3];

  assign config_response    = config_done;
  assign config_response_id = candidate_id[5:0];

  // SE decisions
  logic [1:0]  se_hit;
  logic [1:0]  se_respond;
  logic [1:0]  se_complete;
  logic [1:0]  se_rewind;
  logic [1:0]  se_store_ok;
  logic [1:0]  se_dirty;
  logic [1:0][2:0] se_hit_index;

  always_comb begin
    parity_valid = 1'b0;
    parity_set   = se_address[0][11:6];
    for (int p = 1; p >= 0; p--) begin
      logic       is_store;
      logic       is_reject;
      logic       moved;
      logic [31:0] forwarded;
      logic [7:0]  way_changed;
      is_store  = se_kind[p] == KIND_STORE;
      is_reject = se_kind[p] == KIND_REJECT;
      se_hit_index[p] = '0;
      for (int w = 0; w < 8; w++) begin
        if (hit_way[8*p + w]) begin
          se_hit_index[p] = 3'(w);
        end
      end

      // A store hit stands only if the row written now still holds its line in that way
      for (int w = 0; w < 8; w++) begin
        forwarded       = writer_write_row[32*w +: 32];
        way_changed[w]  = !forwarded[24] || forwarded[23:0] != se_address[p][35:12];
      end
      moved = writer_write && writer_write_set == se_address[p][11:6] && |(way_changed & hit_way[8*p +: 8]);

      se_hit[p]      = se_valid[p] && !is_reject && hit[p];
      se_store_ok[p] = !is_store || (!moved && (hit_dirty[p] || dirty_space));
      se_dirty[p]    = se_hit[p] && is_store && se_store_ok[p] && !hit_dirty[p];
      se_respond[p]  = se_valid[p] && (is_reject || (se_hit[p] && se_store_ok[p]));
      se_complete[p] = se_respond[p] || (se_valid[p] && !is_reject && !se_hit[p] && se_hold[p]);
      se_rewind[p]   = se_valid[p] && !se_complete[p];

      se_miss[p]              = se_valid[p] && !is_reject && !hit[p];
      se_store[p]             = is_store;
      se_addr[33*p +: 33]     = se_address[p];
      se_id[6*p +: 6]         = se_request_id[p];
      se_error[p]             = se_request_error[p] | parity_error[p];
      se_held[p]              = se_valid[p] && se_from_held[p];
      se_held_entry[5*p +: 5] = se_from_entry[p];
      se_held_slot[3*p +: 3]  = se_from_slot[p];
      se_release[p]           = se_valid[p] && se_from_held[p] && se_hit[p];
      se_store_release[p]     = se_valid[p] && is_store && se_waited[p];
      se_store_release_entry[5*p +: 5] = se_waited_entry[p];

      dirty_valid[p]          = se_dirty[p];
      dirty_set[6*p +: 6]     = se_address[p][11:6];
      dirty_way[3*p +: 3]     = se_hit_index[p];
      store_se_valid[p]       = se_hit[p] && is_store;
      store_se_set[6*p +: 6]  = se_address[p][11:6];
      store_se_way[8*p +: 8]  = hit_way[8*p +: 8];
      touch_valid[p]          = se_hit[p] && se_store_ok[p];
      touch_set[6*p +: 6]     = se_address[p][11:6];
      touch_way[3*p +: 3]     = se_hit_index[p];

      if (se_valid[p] && parity_error[p]) begin
        parity_valid = 1'b1;
        parity_set   = se_address[p][11:6];
      end

      retire[p]               = se_complete[p] && se_queued[p] && !se_from_held[p];
      rewind[p]               = se_rewind[p] && se_queued[p];
      rewind_wait[p]          = se_wait[p];
      rewind_entry[5*p +: 5]  = se_wait_entry[5*p +: 5];
      rewind_chunk[2*p +: 2]  = se_address[p][5:4];
      rewind_error[p]         = parity_error[p];
    end
    if (config_done) begin
      retire[0] = 1'b1;
    end
  end

  // Stores in RD for the writer's victim choice
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      store_rd_valid[p]      = rd_stage_valid[p] && rd_kind[p] == KIND_STORE;
      store_rd_set[6*p +: 6] = rd_addr[p][11:6];
    end
  end

  // Advance the stage registers of each port on its own clock
  for (genvar p = 0; p < 2; p++) begin : g_port
    logic rd_stage_valid_q;
    logic rd_queued_q;
    logic [1:0] rd_kind_q;
    logic [35:3] rd_addr_q;
    logic [5:0] rd_id_q;
    logic rd_error_q;
    logic rd_held_q;
    logic [4:0] rd_held_entry_q;
    logic [2:0] rd_held_slot_q;
    logic rd_waited_q;
    logic [4:0] rd_waited_entry_q;
    logic rd_snapshot_owned_q;
    logic [2:0] rd_snapshot_way_q;
    logic rd_snapshot_arrived_q;
    logic se_valid_q;
    logic se_queued_q;
    logic [1:0] se_kind_q;
    logic [35:3] se_address_q;
    logic [5:0] se_request_id_q;
    logic se_request_error_q;
    logic se_from_held_q;
    logic [4:0] se_from_entry_q;
    logic [2:0] se_from_slot_q;
    logic se_waited_q;
    logic [4:0] se_waited_entry_q;
    logic rs_stage_valid_q;
    logic rs_stage_load_q;
    logic rs_stage_write_q;
    logic rs_stage_half_q;
    logic [5:0] rs_stage_id_q;
    logic rs_stage_error_q;
    logic [7:0] rs_stage_way_q;
    logic [7:0] rs_stage_bank_address_q;

    always_ff @(posedge port_clock[p]) begin
      if (reset) begin
        rd_stage_valid_q <= 1'b0;
        se_valid_q       <= 1'b0;
        rs_stage_valid_q <= 1'b0;
        rs_stage_write_q <= 1'b0;
      end else begin
        rd_stage_valid_q <= go[p] && !(rewind[p] && !choose_replay[p]);
        se_valid_q       <= rd_stage_valid[p] && !(rewind[p] && rd_queued[p]);
        rs_stage_valid_q <= se_respond[p];
        rs_stage_write_q <= se_respond[p] && se_hit[p] && se_kind[p] == KIND_STORE;
      end

      if (go[p]) begin
        rd_queued_q           <= !choose_replay[p];
        rd_kind_q             <= choose_replay[p] ? KIND_LOAD : candidate_kind[2*p +: 2];
        rd_addr_q             <= issue_address[p];
        rd_id_q               <= choose_replay[p] ? replay_id[6*p +: 6] : candidate_id[6*p +: 6];
        rd_error_q            <= choose_replay[p] ? replay_error[p] : candidate_error[p];
        rd_held_q             <= choose_replay[p];
        rd_held_entry_q       <= replay_entry[5*p +: 5];
        rd_held_slot_q        <= replay_slot[3*p +: 3];
        rd_waited_q           <= !choose_replay[p] && candidate_waited[p];
        rd_waited_entry_q     <= candidate_waited_entry[5*p +: 5];
        rd_snapshot_owned_q   <= choose_replay[p] ? replay_owned[p] : is_owned[p];
        rd_snapshot_way_q     <= choose_replay[p] ? replay_way[3*p +: 3] : is_way[3*p +: 3];
        rd_snapshot_arrived_q <= choose_replay[p] ? 1'b1 : is_arrived[p];
      end

      if (rd_stage_valid[p]) begin
        se_queued_q        <= rd_queued[p];
        se_kind_q          <= rd_kind[p];
        se_address_q       <= rd_addr[p];
        se_request_id_q    <= rd_id[p];
        se_request_error_q <= rd_error[p];
        se_from_held_q     <= rd_held[p];
        se_from_entry_q    <= rd_held_entry[p];
        se_from_slot_q     <= rd_held_slot[p];
        se_waited_q        <= rd_waited[p];
        se_waited_entry_q  <= rd_waited_entry[p];
      end

      if (se_valid[p]) begin
        rs_stage_load_q         <= se_kind[p] == KIND_LOAD;
        rs_stage_half_q         <= se_address[p][3];
        rs_stage_id_q           <= se_request_id[p];
        rs_stage_error_q        <= se_request_error[p] | parity_error[p] | (se_kind[p] == KIND_REJECT);
        rs_stage_way_q          <= hit_way[8*p +: 8];
        rs_stage_bank_address_q <= se_address[p][11:4];
      end
    end

    assign rd_stage_valid[p] = rd_stage_valid_q;
    assign rd_queued[p] = rd_queued_q;
    assign rd_kind[p] = rd_kind_q;
    assign rd_addr[p] = rd_addr_q;
    assign rd_id[p] = rd_id_q;
    assign rd_error[p] = rd_error_q;
    assign rd_held[p] = rd_held_q;
    assign rd_held_entry[p] = rd_held_entry_q;
    assign rd_held_slot[p] = rd_held_slot_q;
    assign rd_waited[p] = rd_waited_q;
    assign rd_waited_entry[p] = rd_waited_entry_q;
    assign rd_snapshot_owned[p] = rd_snapshot_owned_q;
    assign rd_snapshot_way[p] = rd_snapshot_way_q;
    assign rd_snapshot_arrived[p] = rd_snapshot_arrived_q;
    assign se_valid[p] = se_valid_q;
    assign se_queued[p] = se_queued_q;
    assign se_kind[p] = se_kind_q;
    assign se_address[p] = se_address_q;
    assign se_request_id[p] = se_request_id_q;
    assign se_request_error[p] = se_request_error_q;
    assign se_from_held[p] = se_from_held_q;
    assign se_from_entry[p] = se_from_entry_q;
    assign se_from_slot[p] = se_from_slot_q;
    assign se_waited[p] = se_waited_q;
    assign se_waited_entry[p] = se_waited_entry_q;
    assign rs_stage_valid[p] = rs_stage_valid_q;
    assign rs_stage_load[p] = rs_stage_load_q;
    assign rs_stage_write[p] = rs_stage_write_q;
    assign rs_stage_half[p] = rs_stage_half_q;
    assign rs_stage_id[p] = rs_stage_id_q;
    assign rs_stage_error[p] = rs_stage_error_q;
    assign rs_stage_way[p] = rs_stage_way_q;
    assign rs_stage_bank_address[p] = rs_stage_bank_address_q;

    assign rd_valid[p]           = rd_stage_valid[p];
    assign rd_set[6*p +: 6]      = rd_addr[p][11:6];
    assign rd_tag[24*p +: 24]    = rd_addr[p][35:12];
    assign rd_owned[p]           = rd_snapshot_owned[p];
    assign rd_owned_way[3*p +: 3] = rd_snapshot_way[p];
    assign rd_arrived[p]         = rd_snapshot_arrived[p];

    assign rs_valid[p]           = rs_stage_valid[p];
    assign rs_load[p]            = rs_stage_load[p];
    assign rs_half[p]            = rs_stage_half[p];
    assign rs_id[6*p +: 6]       = rs_stage_id[p];
    assign rs_error[p]           = rs_stage_error[p];

    assign port_active[p] = reset | port_busy[p] | replay_valid[p] | rd_stage_valid[p] | se_valid[p] |
                            rs_stage_valid[p] | writer_write | (p == 1 && writer_read) | (p == 0 && config_busy);
  end

  // Drive each bank row: store write, fill beat, victim read, then lookup
  always_comb begin
    for (int h = 0; h < 2; h++) begin
      logic [7:0] beat_bank;
      logic [7:0] victim_bank;
      beat_bank   = 8'd1 << beat_way;
      victim_bank = 8'd1 << victim_way;
      bank_enable[8*h +: 8]       = '0;
      bank_write[h]               = 1'b0;
      bank_address[8*h +: 8]      = issue_address[owner[h]][11:4];
      fill_write[h]               = 1'b0;
      fill_data[64*h +: 64]       = beat_data[64*h +: 64];
      store_data[64*h +: 64]      = half_store_data[h];
      store_byte_enable[8*h +: 8] = half_store_byte_enable[h];
      if (store_writes[h]) begin
        for (int p = 0; p < 2; p++) begin
          if (rs_stage_write[p] && rs_stage_half[p] == 1'(h)) begin
            bank_enable[8*h +: 8]  = rs_stage_way[p];
            bank_address[8*h +: 8] = rs_stage_bank_address[p];
          end
        end
        bank_write[h] = 1'b1;
      end else if (beat_go) begin
        bank_enable[8*h +: 8]  = beat_bank;
        bank_write[h]          = 1'b1;
        bank_address[8*h +: 8] = {beat_set, beat_chunk};
        fill_write[h]          = 1'b1;
      end else if (victim_go) begin
        bank_enable[8*h +: 8]  = victim_bank;
        bank_address[8*h +: 8] = {victim_set, victim_chunk};
      end else begin
        bank_enable[8*h +: 8]  = {8{lookup_read[owner[h]] && want_half[owner[h]] == 1'(h)}};
        bank_address[8*h +: 8] = issue_address[owner[h]][11:4];
      end
    end
  end

  // Select the hit way, or the victim way two cycles after its read
  // The port that selects in each half is registered at the end of RD, so
  // that only a two-way multiplexer stands between the hit registers and
  // the row's AND-OR select. A request cancelled on its way into SE still
  // selects, and nothing takes the result.

  // Register the store data of each half at the end of SE, from the port
  // that selects there, so that RS needs no port multiplexer.
  always_ff @(posedge clock) begin
    for (int h = 0; h < 2; h++) begin
      if (select_owned[h]) begin
        half_store_data[h]        <= head_data[64*select_port[h] +: 64];
        half_store_byte_enable[h] <= head_byte_enable[8*select_port[h] +: 8];
      end
    end
  end

  always_ff @(posedge clock) begin
    for (int h = 0; h < 2; h++) begin
      select_owned[h] <= 1'b0;
      select_port[h]  <= 1'b0;
      for (int p = 0; p < 2; p++) begin
        if (rd_stage_valid[p] && rd_kind[p] != KIND_REJECT && rd_addr[p][3] == 1'(h)) begin
          select_owned[h] <= 1'b1;
          select_port[h]  <= 1'(p);
        end
      end
    end
  end

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      select_enable[h]     = victim_select | select_owned[h];
      select_way[8*h +: 8] = victim_select ? (8'd1 << victim_select_way) : hit_way[8*select_port[h] +: 8];
    end
  end

endmodule
