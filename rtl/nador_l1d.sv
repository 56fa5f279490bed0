// Nador-L1D data cache
module nador_l1d #(
  parameter int MISS_ENTRIES = 16
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  input  logic         core_req0_valid,
  output logic         core_req0_ready,
  input  logic [35:0]  core_req0_addr,
  input  logic [3:0]   core_req0_op,
  input  logic [63:0]  core_req0_wdata,
  input  logic [7:0]   core_req0_be,
  input  logic [5:0]   core_req0_id,
  output logic         core_rsp0_valid,
  output logic [63:0]  core_rsp0_data,
  output logic [5:0]   core_rsp0_id,
  output logic         core_rsp0_err,

  input  logic         core_req1_valid,
  output logic         core_req1_ready,
  input  logic [35:0]  core_req1_addr,
  input  logic [3:0]   core_req1_op,
  input  logic [63:0]  core_req1_wdata,
  input  logic [7:0]   core_req1_be,
  input  logic [5:0]   core_req1_id,
  output logic         core_rsp1_valid,
  output logic [63:0]  core_rsp1_data,
  output logic [5:0]   core_rsp1_id,
  output logic         core_rsp1_err,

  output logic         l2_req_valid,
  input  logic         l2_req_ready,
  output logic [29:0]  l2_req_addr,
  output logic [4:0]   l2_req_id,

  input  logic         l2_fill_valid,
  input  logic [127:0] l2_fill_data,
  input  logic [1:0]   l2_fill_chunk,
  input  logic [4:0]   l2_fill_id,
  output logic         l2_fill_credit,

  output logic         l2_wb_valid,
  input  logic         l2_wb_ready,
  output logic [29:0]  l2_wb_addr,
  output logic [1:0]   l2_wb_chunk,
  output logic [127:0] l2_wb_data
);

  localparam int DEPTH = 4;

  // Scan chains are stitched after placement
  assign scan_out = '0;

  // Register the reset once, then once more for each unit
  localparam int RESET_PORT0  = 0;
  localparam int RESET_PORT1  = 1;
  localparam int RESET_ISSUE  = 2;
  localparam int RESET_EVEN   = 3;
  localparam int RESET_ODD    = 4;
  localparam int RESET_TABLE  = 5;
  localparam int RESET_WRITER = 6;
  localparam int RESET_FILL   = 7;
  localparam int RESET_EVICT  = 8;
  localparam int RESET_OTHER  = 9;

  logic       rst_q;
  logic [9:0] reset_unit;
  logic       link_up;
  logic       init_done;

  always_ff @(posedge clk) begin
    rst_q      <= rst_n;
    reset_unit <= {10{!rst_q}};
  end

  // Open the ports once both reset stages are clear and the tag rows are written
  always_ff @(posedge clk) begin
    link_up <= rst_n & rst_q & (reset_unit == '0) & (link_up | init_done);
  end

  // Port clock gates
  logic [1:0] port_clock;
  logic [1:0] port_active;

  nador_clock_gate u_port0_gate (
    .clock       (clk),
    .enable      (port_active[0] | core_req0_valid | core_rsp0_valid),
    .scan_en     (scan_en),
    .gated_clock (port_clock[0])
  );

  nador_clock_gate u_port1_gate (
    .clock       (clk),
    .enable      (port_active[1] | core_req1_valid | core_rsp1_valid),
    .scan_en     (scan_en),
    .gated_clock (port_clock[1])
  );

  // Request queues
  logic [1:0]              accepted;
  logic [15:0]             sequence_next;
  logic                    accept_enable;
  logic [1:0]              candidate_valid;
  logic [3:0]              candidate_kind;
  logic [7:0]              candidate_op;
  logic [65:0]             candidate_addr;
  logic [11:0]             candidate_id;
  logic [15:0]             candidate_sequence;
  logic [1:0]              candidate_error;
  logic [127:0]            candidate_data;
  logic [1:0]              candidate_waited;
  logic [9:0]              candidate_waited_entry;
  logic [1:0]              issue_take;
  logic [127:0]            head_data;
  logic [15:0]             head_byte_enable;
  logic [1:0]              retire;
  logic [1:0]              rewind;
  logic [1:0]              rewind_wait;
  logic [9:0]              rewind_entry;
  logic [3:0]              rewind_chunk;
  logic [1:0]              rewind_error;
  logic [1:0]              port_busy;
  logic [2*DEPTH-1:0]      waiting_valid;
  logic [2*DEPTH-1:0]      waiting_store;
  logic [2*DEPTH-1:0]      waiting_config;
  logic [2*DEPTH*33-1:0]   waiting_addr;
  logic [2*DEPTH*8-1:0]    waiting_sequence;
  logic [2*DEPTH-1:0]      present_valid;
  logic [MISS_ENTRIES*4-1:0] chunk_arrived;

  nador_request_port #(
    .PORT         (0),
    .MISS_ENTRIES (MISS_ENTRIES),
    .DEPTH        (DEPTH)
  ) u_port0 (
    .clock                  (clk),
    .port_clock             (port_clock[0]),
    .reset                  (reset_unit[RESET_PORT0]),
    .rst_n                  (rst_n),
    .link_up                (link_up),
    .accept_enable          (accept_enable),
    .core_valid             (core_req0_valid),
    .core_ready             (core_req0_ready),
    .core_addr              (core_req0_addr),
    .core_op                (core_req0_op),
    .core_wdata             (core_req0_wdata),
    .core_be                (core_req0_be),
    .core_id                (core_req0_id),
    .sequence_next          (sequence_next[7:0]),
    .accepted               (accepted[0]),
    .candidate_valid        (candidate_valid[0]),
    .candidate_kind         (candidate_kind[1:0]),
    .candidate_op           (candidate_op[3:0]),
    .candidate_addr         (candidate_addr[32:0]),
    .candidate_id           (candidate_id[5:0]),
    .candidate_sequence     (candidate_sequence[7:0]),
    .candidate_error        (candidate_error[0]),
    .candidate_data         (candidate_data[63:0]),
    .candidate_waited       (candidate_waited[0]),
    .candidate_waited_entry (candidate_waited_entry[4:0]),
    .issue_take             (issue_take[0]),
    .head_data              (head_data[63:0]),
    .head_byte_enable       (head_byte_enable[7:0]),
    .retire                 (retire[0]),
    .rewind                 (rewind[0]),
    .rewind_wait            (rewind_wait[0]),
    .rewind_entry           (rewind_entry[4:0]),
    .rewind_chunk           (rewind_chunk[1:0]),
    .rewind_error           (rewind_error[0]),
    .chunk_arrived          (chunk_arrived),
    .busy                   (port_busy[0]),
    .waiting_valid          (waiting_valid[DEPTH-1:0]),
    .waiting_store          (waiting_store[DEPTH-1:0]),
    .waiting_config         (waiting_config[DEPTH-1:0]),
    .waiting_addr           (waiting_addr[DEPTH*33-1:0]),
    .waiting_sequence       (waiting_sequence[DEPTH*8-1:0]),
    .present_valid          (present_valid[DEPTH-1:0])
  );

  nador_request_port #(
    .PORT         (1),
    .MISS_ENTRIES (MISS_ENTRIES),
    .DEPTH        (DEPTH)
  ) u_port1 (
    .clock                  (clk),
    .port_clock             (port_clock[1]),
    .reset                  (reset_unit[RESET_PORT1]),
    .rst_n                  (rst_n),
    .link_up                (link_up),
    .accept_enable          (accept_enable),
    .core_valid             (core_req1_valid),
    .core_ready             (core_req1_ready),
    .core_addr              (core_req1_addr),
    .core_op                (core_req1_op),
    .core_wdata             (core_req1_wdata),
    .core_be                (core_req1_be),
    .core_id                (core_req1_id),
    .sequence_next          (sequence_next[15:8]),
    .accepted               (accepted[1]),
    .candidate_valid        (candidate_valid[1]),
    .candidate_kind         (candidate_kind[3:2]),
    .candidate_op           (candidate_op[7:4]),
    .candidate_addr         (candidate_addr[65:33]),
    .candidate_id           (candidate_id[11:6]),
    .candidate_sequence     (candidate_sequence[15:8]),
    .candidate_error        (candidate_error[1]),
    .candidate_data         (candidate_data[127:64]),
    .candidate_waited       (candidate_waited[1]),
    .candidate_waited_entry (candidate_waited_entry[9:5]),
    .issue_take             (issue_take[1]),
    .head_data              (head_data[127:64]),
    .head_byte_enable       (head_byte_enable[15:8]),
    .retire                 (retire[1]),
    .rewind                 (rewind[1]),
    .rewind_wait            (rewind_wait[1]),
    .rewind_entry           (rewind_entry[9:5]),
    .rewind_chunk           (rewind_chunk[3:2]),
    .rewind_error           (rewind_error[1]),
    .chunk_arrived          (chunk_arrived),
    .busy                   (port_busy[1]),
    .waiting_valid          (waiting_valid[2*DEPTH-1:DEPTH]),
    .waiting_store          (waiting_store[2*DEPTH-1:DEPTH]),
    .waiting_config         (waiting_config[2*DEPTH-1:DEPTH]),
    .waiting_addr           (waiting_addr[2*DEPTH*33-1:DEPTH*33]),
    .waiting_sequence       (waiting_sequence[2*DEPTH*8-1:DEPTH*8]),
    .present_valid          (present_valid[2*DEPTH-1:DEPTH])
  );

  // Miss table signals
  logic [65:0]  is_addr;
  logic [1:0]   is_owned;
  logic [5:0]   is_way;
  logic [1:0]   is_arrived;
  logic [1:0]   is_held_conflict;
  logic [1:0]   se_miss;
  logic [1:0]   se_store;
  logic [65:0]  se_addr;
  logic [11:0]  se_id;
  logic [1:0]   se_error;
  logic [1:0]   se_held;
  logic [9:0]   se_held_entry;
  logic [5:0]   se_held_slot;
  logic [1:0]   se_release;
  logic [1:0]   se_store_release;
  logic [9:0]   se_store_release_entry;
  logic [1:0]   se_hold;
  logic [1:0]   se_wait;
  logic [9:0]   se_wait_entry;
  logic [1:0]   replay_valid;
  logic [9:0]   replay_entry;
  logic [5:0]   replay_slot;
  logic [65:0]  replay_addr;
  logic [11:0]  replay_id;
  logic [1:0]   replay_error;
  logic [1:0]   replay_owned;
  logic [5:0]   replay_way;
  logic [1:0]   replay_take;
  logic         table_drained;
  logic [MISS_ENTRIES-1:0]   way_owned;
  logic [MISS_ENTRIES*6-1:0] owned_set;
  logic [MISS_ENTRIES*3-1:0] owned_way;

  // Tag writer signals
  logic         writer_read;
  logic [5:0]   writer_read_set;
  logic [255:0] writer_read_row;
  logic         writer_write;
  logic [5:0]   writer_write_set;
  logic [255:0] writer_write_row;
  logic         writer_idle;
  logic         alloc_valid;
  logic [4:0]   alloc_entry;
  logic [29:0]  alloc_line;
  logic         alloc_take;
  logic [4:0]   alloc_take_entry;
  logic         alloc_result;
  logic [4:0]   alloc_result_entry;
  logic         alloc_refused;
  logic         alloc_retry;
  logic [2:0]   alloc_way;
  logic         alloc_victim_dirty;
  logic [29:0]  alloc_victim_line;
  logic         complete_valid;
  logic [4:0]   complete_entry;
  logic [5:0]   complete_set;
  logic [2:0]   complete_way;
  logic         complete_take;
  logic [4:0]   complete_take_entry;
  logic         complete_result;
  logic [4:0]   complete_result_entry;
  logic [1:0]   dirty_valid;
  logic [11:0]  dirty_set;
  logic [5:0]   dirty_way;
  logic         dirty_space;
  logic         parity_valid;
  logic [5:0]   parity_set;
  logic [1:0]   store_se_valid;
  logic [11:0]  store_se_set;
  logic [15:0]  store_se_way;
  logic [1:0]   store_rd_valid;
  logic [11:0]  store_rd_set;
  logic [5:0]   plru_set;
  logic [6:0]   plru_bits;
  logic [6:0]   plru_rank_bits;
  logic [7:0]   plru_allowed;
  logic [2:0]   plru_victim;
  logic         plru_touch;
  logic [5:0]   plru_touch_set;
  logic [2:0]   plru_touch_way;
  logic [1:0]   touch_valid;
  logic [11:0]  touch_set;
  logic [5:0]   touch_way;

  // Tag lookup signals
  logic [1:0]   lookup_read;
  logic [11:0]  lookup_set;
  logic [1:0]   rd_valid;
  logic [11:0]  rd_set;
  logic [47:0]  rd_tag;
  logic [1:0]   rd_owned;
  logic [5:0]   rd_owned_way;
  logic [1:0]   rd_arrived;
  logic [1:0]   hit;
  logic [15:0]  hit_way;
  logic [1:0]   hit_dirty;
  logic [1:0]   parity_error;

  // Fill, eviction and configuration signals
  logic         beat_valid;
  logic [4:0]   beat_entry;
  logic [1:0]   beat_chunk;
  logic [127:0] beat_data;
  logic [5:0]   beat_set;
  logic [2:0]   beat_way;
  logic         beat_grant;
  logic         fill_empty;
  logic         victim_valid;
  logic [4:0]   victim_entry;
  logic [5:0]   victim_set;
  logic [2:0]   victim_way;
  logic [29:0]  victim_line;
  logic         victim_take;
  logic         victim_read_done;
  logic [4:0]   victim_read_entry;
  logic         writeback_done;
  logic [4:0]   writeback_entry;
  logic         victim_request;
  logic [5:0]   victim_read_set;
  logic [2:0]   victim_read_way;
  logic [1:0]   victim_read_chunk;
  logic         victim_grant;
  logic         victim_select;
  logic [2:0]   victim_select_way;
  logic         evict_idle;
  logic         clean_valid;
  logic [5:0]   clean_set;
  logic [2:0]   clean_way;
  logic [29:0]  clean_line;
  logic         clean_take;
  logic         clean_done;
  logic         config_start;
  logic [3:0]   config_op;
  logic [63:0]  config_data;
  logic [5:0]   config_set;
  logic         config_busy;
  logic         config_done;
  logic [7:0]   way_disable;
  logic [4:0]   miss_limit;
  logic         config_writer_valid;
  logic [1:0]   config_writer_op;
  logic [5:0]   config_writer_set;
  logic [2:0]   config_writer_way;
  logic         config_writer_take;
  logic         config_writer_result;
  logic         config_old_valid;
  logic         config_old_dirty;
  logic         config_old_good;
  logic [23:0]  config_old_tag;
  logic         config_response;
  logic [5:0]   config_response_id;

  // Bank row and response signals
  logic [15:0]  bank_enable;
  logic [1:0]   bank_write;
  logic [15:0]  bank_address;
  logic [1:0]   fill_write;
  logic [127:0] fill_data;
  logic [127:0] store_data;
  logic [15:0]  store_byte_enable;
  logic [1:0]   select_enable;
  logic [15:0]  select_way;
  logic [63:0]  even_data;
  logic [63:0]  odd_data;
  logic [1:0]   rs_valid;
  logic [1:0]   rs_load;
  logic [1:0]   rs_half;
  logic [11:0]  rs_id;
  logic [1:0]   rs_error;

  nador_issue #(
    .DEPTH (DEPTH)
  ) u_issue (
    .clock                  (clk),
    .port_clock             (port_clock),
    .reset                  (reset_unit[RESET_ISSUE]),
    .link_up                (link_up),
    .accepted               (accepted),
    .sequence_next          (sequence_next),
    .accept_enable          (accept_enable),
    .candidate_valid        (candidate_valid),
    .candidate_kind         (candidate_kind),
    .candidate_op           (candidate_op),
    .candidate_addr         (candidate_addr),
    .candidate_id           (candidate_id),
    .candidate_sequence     (candidate_sequence),
    .candidate_error        (candidate_error),
    .candidate_data         (candidate_data),
    .candidate_waited       (candidate_waited),
    .candidate_waited_entry (candidate_waited_entry),
    .issue_take             (issue_take),
    .head_data              (head_data),
    .head_byte_enable       (head_byte_enable),
    .retire                 (retire),
    .rewind                 (rewind),
    .rewind_wait            (rewind_wait),
    .rewind_entry           (rewind_entry),
    .rewind_chunk           (rewind_chunk),
    .rewind_error           (rewind_error),
    .waiting_valid          (waiting_valid),
    .waiting_store          (waiting_store),
    .waiting_config         (waiting_config),
    .waiting_addr           (waiting_addr),
    .waiting_sequence       (waiting_sequence),
    .present_valid          (present_valid),
    .port_busy              (port_busy),
    .is_addr                (is_addr),
    .is_owned               (is_owned),
    .is_way                 (is_way),
    .is_arrived             (is_arrived),
    .is_held_conflict       (is_held_conflict),
    .replay_valid           (replay_valid),
    .replay_entry           (replay_entry),
    .replay_slot            (replay_slot),
    .replay_addr            (replay_addr),
    .replay_id              (replay_id),
    .replay_error           (replay_error),
    .replay_owned           (replay_owned),
    .replay_way             (replay_way),
    .replay_take            (replay_take),
    .se_miss                (se_miss),
    .se_store               (se_store),
    .se_addr                (se_addr),
    .se_id                  (se_id),
    .se_error               (se_error),
    .se_held                (se_held),
    .se_held_entry          (se_held_entry),
    .se_held_slot           (se_held_slot),
    .se_release             (se_release),
    .se_store_release       (se_store_release),
    .se_store_release_entry (se_store_release_entry),
    .se_hold                (se_hold),
    .se_wait                (se_wait),
    .se_wait_entry          (se_wait_entry),
    .table_drained          (table_drained),
    .lookup_read            (lookup_read),
    .lookup_set             (lookup_set),
    .rd_valid               (rd_valid),
    .rd_set                 (rd_set),
    .rd_tag                 (rd_tag),
    .rd_owned               (rd_owned),
    .rd_owned_way           (rd_owned_way),
    .rd_arrived             (rd_arrived),
    .hit                    (hit),
    .hit_way                (hit_way),
    .hit_dirty              (hit_dirty),
    .parity_error           (parity_error),
    .writer_read            (writer_read),
    .writer_write           (writer_write),
    .writer_write_set       (writer_write_set),
    .writer_write_row       (writer_write_row),
    .writer_idle            (writer_idle),
    .dirty_valid            (dirty_valid),
    .dirty_set              (dirty_set),
    .dirty_way              (dirty_way),
    .dirty_space            (dirty_space),
    .parity_valid           (parity_valid),
    .parity_set             (parity_set),
    .store_se_valid         (store_se_valid),
    .store_se_set           (store_se_set),
    .store_se_way           (store_se_way),
    .store_rd_valid         (store_rd_valid),
    .store_rd_set           (store_rd_set),
    .touch_valid            (touch_valid),
    .touch_set              (touch_set),
    .touch_way              (touch_way),
    .beat_valid             (beat_valid),
    .beat_set               (beat_set),
    .beat_way               (beat_way),
    .beat_chunk             (beat_chunk),
    .beat_data              (beat_data),
    .beat_grant             (beat_grant),
    .fill_empty             (fill_empty),
    .victim_request         (victim_request),
    .victim_set             (victim_read_set),
    .victim_way             (victim_read_way),
    .victim_chunk           (victim_read_chunk),
    .victim_grant           (victim_grant),
    .victim_select          (victim_select),
    .victim_select_way      (victim_select_way),
    .evict_idle             (evict_idle),
    .config_start           (config_start),
    .config_op              (config_op),
    .config_data            (config_data),
    .config_set             (config_set),
    .config_busy            (config_busy),
    .config_done            (config_done),
    .bank_enable            (bank_enable),
    .bank_write             (bank_write),
    .bank_address           (bank_address),
    .fill_write             (fill_write),
    .fill_data              (fill_data),
    .store_data             (store_data),
    .store_byte_enable      (store_byte_enable),
    .select_enable          (select_enable),
    .select_way             (select_way),
    .rs_valid               (rs_valid),
    .rs_load                (rs_load),
    .rs_half                (rs_half),
    .rs_id                  (rs_id),
    .rs_error               (rs_error),
    .config_response        (config_response),
    .config_response_id     (config_response_id),
    .port_active            (port_active)
  );

  // Tag copies, copy 1 also serves the writer's reads
  nador_tag_lookup #(
    .WRITER_READS (1'b0)
  ) u_tag_lookup0 (
    .clock            (port_clock[0]),
    .reset            (reset_unit[RESET_PORT0]),
    .lookup_read      (lookup_read[0]),
    .lookup_set       (lookup_set[5:0]),
    .writer_read      (writer_read),
    .writer_read_set  (writer_read_set),
    .writer_write     (writer_write),
    .writer_write_set (writer_write_set),
    .writer_write_row (writer_write_row),
    .raw_row          (),
    .rd_valid         (rd_valid[0]),
    .rd_set           (rd_set[5:0]),
    .rd_tag           (rd_tag[23:0]),
    .rd_owned         (rd_owned[0]),
    .rd_owned_way     (rd_owned_way[2:0]),
    .rd_arrived       (rd_arrived[0]),
    .hit              (hit[0]),
    .hit_way          (hit_way[7:0]),
    .hit_dirty        (hit_dirty[0]),
    .parity_error     (parity_error[0])
  );

  nador_tag_lookup #(
    .WRITER_READS (1'b1)
  ) u_tag_lookup1 (
    .clock            (port_clock[1]),
    .reset            (reset_unit[RESET_PORT1]),
    .lookup_read      (lookup_read[1]),
    .lookup_set       (lookup_set[11:6]),
    .writer_read      (writer_read),
    .writer_read_set  (writer_read_set),
    .writer_write     (writer_write),
    .writer_write_set (writer_write_set),
    .writer_write_row (writer_write_row),
    .raw_row          (writer_read_row),
    .rd_valid         (rd_valid[1]),
    .rd_set           (rd_set[11:6]),
    .rd_tag           (rd_tag[47:24]),
    .rd_owned         (rd_owned[1]),
    .rd_owned_way     (rd_owned_way[5:3]),
    .rd_arrived       (rd_arrived[1]),
    .hit              (hit[1]),
    .hit_way          (hit_way[15:8]),
    .hit_dirty        (hit_dirty[1]),
    .parity_error     (parity_error[1])
  );

  nador_tag_writer #(
    .MISS_ENTRIES (MISS_ENTRIES)
  ) u_tag_writer (
    .clock                 (clk),
    .reset                 (reset_unit[RESET_WRITER]),
    .scan_en               (scan_en),
    .init_done             (init_done),
    .read_valid            (writer_read),
    .read_set              (writer_read_set),
    .read_row              (writer_read_row),
    .write_valid           (writer_write),
    .write_set             (writer_write_set),
    .write_row             (writer_write_row),
    .alloc_valid           (alloc_valid),
    .alloc_entry           (alloc_entry),
    .alloc_line            (alloc_line),
    .alloc_take            (alloc_take),
    .alloc_take_entry      (alloc_take_entry),
    .alloc_result          (alloc_result),
    .alloc_result_entry    (alloc_result_entry),
    .alloc_refused         (alloc_refused),
    .alloc_retry           (alloc_retry),
    .alloc_way             (alloc_way),
    .alloc_victim_dirty    (alloc_victim_dirty),
    .alloc_victim_line     (alloc_victim_line),
    .complete_valid        (complete_valid),
    .complete_entry        (complete_entry),
    .complete_set          (complete_set),
    .complete_way          (complete_way),
    .complete_take         (complete_take),
    .complete_take_entry   (complete_take_entry),
    .complete_result       (complete_result),
    .complete_result_entry (complete_result_entry),
    .dirty_valid           (dirty_valid),
    .dirty_set             (dirty_set),
    .dirty_way             (dirty_way),
    .dirty_space           (dirty_space),
    .parity_valid          (parity_valid),
    .parity_set            (parity_set),
    .config_valid          (config_writer_valid),
    .config_op             (config_writer_op),
    .config_set            (config_writer_set),
    .config_way            (config_writer_way),
    .config_take           (config_writer_take),
    .config_result         (config_writer_result),
    .config_old_valid      (config_old_valid),
    .config_old_dirty      (config_old_dirty),
    .config_old_good       (config_old_good),
    .config_old_tag        (config_old_tag),
    .way_disable           (way_disable),
    .store_se_valid        (store_se_valid),
    .store_se_set          (store_se_set),
    .store_se_way          (store_se_way),
    .store_rd_valid        (store_rd_valid),
    .store_rd_set          (store_rd_set),
    .hit_way               (hit_way),
    .way_owned             (way_owned),
    .owned_set             (owned_set),
    .owned_way             (owned_way),
    .plru_set              (plru_set),
    .plru_bits             (plru_bits),
    .plru_rank_bits        (plru_rank_bits),
    .plru_allowed          (plru_allowed),
    .plru_victim           (plru_victim),
    .plru_touch            (plru_touch),
    .plru_touch_set        (plru_touch_set),
    .plru_touch_way        (plru_touch_way),
    .idle                  (writer_idle)
  );

  nador_plru u_plru (
    .clock         (clk),
    .reset         (reset_unit[RESET_OTHER]),
    .scan_en       (scan_en),
    .touch_valid   ({plru_touch, touch_valid}),
    .touch_set     ({plru_touch_set, touch_set}),
    .touch_way     ({plru_touch_way, touch_way}),
    .query_set     (plru_set),
    .query_bits    (plru_bits),
    .rank_bits     (plru_rank_bits),
    .rank_allowed  (plru_allowed),
    .victim_way    (plru_victim)
  );

  nador_miss_table #(
    .MISS_ENTRIES (MISS_ENTRIES)
  ) u_miss_table (
    .clock                  (clk),
    .reset                  (reset_unit[RESET_TABLE]),
    .scan_en                (scan_en),
    .rst_n                  (rst_n),
    .link_up                (link_up),
    .miss_limit             (miss_limit),
    .is_addr                (is_addr),
    .is_owned               (is_owned),
    .is_way                 (is_way),
    .is_arrived             (is_arrived),
    .is_held_conflict       (is_held_conflict),
    .se_miss                (se_miss),
    .se_store               (se_store),
    .se_addr                (se_addr),
    .se_id                  (se_id),
    .se_error               (se_error),
    .se_held                (se_held),
    .se_held_entry          (se_held_entry),
    .se_held_slot           (se_held_slot),
    .se_release             (se_release),
    .se_store_release       (se_store_release),
    .se_store_release_entry (se_store_release_entry),
    .se_hold                (se_hold),
    .se_wait                (se_wait),
    .se_wait_entry          (se_wait_entry),
    .replay_valid           (replay_valid),
    .replay_entry           (replay_entry),
    .replay_slot            (replay_slot),
    .replay_addr            (replay_addr),
    .replay_id              (replay_id),
    .replay_error           (replay_error),
    .replay_owned           (replay_owned),
    .replay_way             (replay_way),
    .replay_take            (replay_take),
    .alloc_valid            (alloc_valid),
    .alloc_entry            (alloc_entry),
    .alloc_line             (alloc_line),
    .alloc_take             (alloc_take),
    .alloc_take_entry       (alloc_take_entry),
    .alloc_result           (alloc_result),
    .alloc_result_entry     (alloc_result_entry),
    .alloc_refused          (alloc_refused),
    .alloc_retry            (alloc_retry),
    .alloc_way              (alloc_way),
    .alloc_victim_dirty     (alloc_victim_dirty),
    .alloc_victim_line      (alloc_victim_line),
    .complete_valid         (complete_valid),
    .complete_entry         (complete_entry),
    .complete_set           (complete_set),
    .complete_way           (complete_way),
    .complete_take          (complete_take),
    .complete_take_entry    (complete_take_entry),
    .complete_result        (complete_result),
    .complete_result_entry  (complete_result_entry),
    .victim_valid           (victim_valid),
    .victim_entry           (victim_entry),
    .victim_set             (victim_set),
    .victim_way             (victim_way),
    .victim_line            (victim_line),
    .victim_take            (victim_take),
    .victim_read_done       (victim_read_done),
    .victim_read_entry      (victim_read_entry),
    .writeback_done         (writeback_done),
    .writeback_entry        (writeback_entry),
    .beat_entry             (beat_entry),
    .beat_set               (beat_set),
    .beat_way               (beat_way),
    .beat_grant             (beat_grant),
    .beat_chunk             (beat_chunk),
    .l2_req_valid           (l2_req_valid),
    .l2_req_ready           (l2_req_ready),
    .l2_req_addr            (l2_req_addr),
    .l2_req_id              (l2_req_id),
    .chunk_arrived          (chunk_arrived),
    .way_owned              (way_owned),
    .owned_set              (owned_set),
    .owned_way              (owned_way),
    .drained                (table_drained)
  );

  nador_fill u_fill (
    .clock          (clk),
    .reset          (reset_unit[RESET_FILL]),
    .scan_en        (scan_en),
    .rst_n          (rst_n),
    .link_up        (link_up),
    .l2_fill_valid  (l2_fill_valid),
    .l2_fill_data   (l2_fill_data),
    .l2_fill_chunk  (l2_fill_chunk),
    .l2_fill_id     (l2_fill_id),
    .l2_fill_credit (l2_fill_credit),
    .beat_valid     (beat_valid),
    .beat_entry     (beat_entry),
    .beat_chunk     (beat_chunk),
    .beat_data      (beat_data),
    .beat_grant     (beat_grant),
    .empty          (fill_empty)
  );

  nador_evict u_evict (
    .clock             (clk),
    .reset             (reset_unit[RESET_EVICT]),
    .scan_en           (scan_en),
    .rst_n             (rst_n),
    .link_up           (link_up),
    .victim_valid      (victim_valid),
    .victim_entry      (victim_entry),
    .victim_set        (victim_set),
    .victim_way        (victim_way),
    .victim_line       (victim_line),
    .victim_take       (victim_take),
    .clean_valid       (clean_valid),
    .clean_set         (clean_set),
    .clean_way         (clean_way),
    .clean_line        (clean_line),
    .clean_take        (clean_take),
    .clean_done        (clean_done),
    .read_request      (victim_request),
    .read_set          (victim_read_set),
    .read_way          (victim_read_way),
    .read_chunk        (victim_read_chunk),
    .read_grant        (victim_grant),
    .select_valid      (victim_select),
    .select_way        (victim_select_way),
    .even_data         (even_data),
    .odd_data          (odd_data),
    .victim_read_done  (victim_read_done),
    .victim_read_entry (victim_read_entry),
    .writeback_done    (writeback_done),
    .writeback_entry   (writeback_entry),
    .l2_wb_valid       (l2_wb_valid),
    .l2_wb_addr        (l2_wb_addr),
    .l2_wb_chunk       (l2_wb_chunk),
    .l2_wb_data        (l2_wb_data),
    .l2_wb_ready       (l2_wb_ready),
    .idle              (evict_idle)
  );

  nador_config #(
    .MISS_ENTRIES (MISS_ENTRIES)
  ) u_config (
    .clock         (clk),
    .reset         (reset_unit[RESET_OTHER]),
    .start         (config_start),
    .start_op      (config_op),
    .start_data    (config_data),
    .start_set     (config_set),
    .busy          (config_busy),
    .done          (config_done),
    .way_disable   (way_disable),
    .miss_limit    (miss_limit),
    .writer_valid  (config_writer_valid),
    .writer_op     (config_writer_op),
    .writer_set    (config_writer_set),
    .writer_way    (config_writer_way),
    .writer_take   (config_writer_take),
    .writer_result (config_writer_result),
    .old_valid     (config_old_valid),
    .old_dirty     (config_old_dirty),
    .old_good      (config_old_good),
    .old_tag       (config_old_tag),
    .clean_valid   (clean_valid),
    .clean_set     (clean_set),
    .clean_way     (clean_way),
    .clean_line    (clean_line),
    .clean_take    (clean_take),
    .clean_done    (clean_done)
  );

  // Bank rows
  nador_bank_row u_row_even (
    .clock             (clk),
    .reset             (reset_unit[RESET_EVEN]),
    .scan_en           (scan_en),
    .bank_enable       (bank_enable[7:0]),
    .write_enable      (bank_write[0]),
    .address           (bank_address[7:0]),
    .fill_write        (fill_write[0]),
    .fill_data         (fill_data[63:0]),
    .store_data        (store_data[63:0]),
    .store_byte_enable (store_byte_enable[7:0]),
    .select_enable     (select_enable[0]),
    .select_way        (select_way[7:0]),
    .selected_data     (even_data)
  );

  nador_bank_row u_row_odd (
    .clock             (clk),
    .reset             (reset_unit[RESET_ODD]),
    .scan_en           (scan_en),
    .bank_enable       (bank_enable[15:8]),
    .write_enable      (bank_write[1]),
    .address           (bank_address[15:8]),
    .fill_write        (fill_write[1]),
    .fill_data         (fill_data[127:64]),
    .store_data        (store_data[127:64]),
    .store_byte_enable (store_byte_enable[15:8]),
    .select_enable     (select_enable[1]),
    .select_way        (select_way[15:8]),
    .selected_data     (odd_data)
  );

  // Responses
  nador_response u_response0 (
    .clock          (port_clock[0]),
    .rst_n          (rst_n),
    .link_up        (link_up),
    .rs_valid       (rs_valid[0]),
    .rs_load        (rs_load[0]),
    .rs_half        (rs_half[0]),
    .rs_id          (rs_id[5:0]),
    .rs_error       (rs_error[0]),
    .config_valid   (config_response),
    .config_id      (config_response_id),
    .config_error   (1'b0),
    .even_data      (even_data),
    .odd_data       (odd_data),
    .core_rsp_valid (core_rsp0_valid),
    .core_rsp_data  (core_rsp0_data),
    .core_rsp_id    (core_rsp0_id),
    .core_rsp_err   (core_rsp0_err)
  );

  nador_response u_response1 (
    .clock          (port_clock[1]),
    .rst_n          (rst_n),
    .link_up        (link_up),
    .rs_valid       (rs_valid[1]),
    .rs_load        (rs_load[1]),
    .rs_half        (rs_half[1]),
    .rs_id          (rs_id[11:6]),
    .rs_error       (rs_error[1]),
    .config_valid   (1'b0),
    .config_id      (6'd0),
    .config_error   (1'b0),
    .even_data      (even_data),
    .odd_data       (odd_data),
    .core_rsp_valid (core_rsp1_valid),
    .core_rsp_data  (core_rsp1_data),
    .core_rsp_id    (core_rsp1_id),
    .core_rsp_err   (core_rsp1_err)
  );

endmodule
