// Victim reads and write-back
module nador_evict (
  input  logic         clock,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         rst_n,
  input  logic         link_up,

  input  logic         victim_valid,
  input  logic [4:0]   victim_entry,
  input  logic [5:0]   victim_set,
  input  logic [2:0]   victim_way,
  input  logic [29:0]  victim_line,
  output logic         victim_take,

  input  logic         clean_valid,
  input  logic [5:0]   clean_set,
  input  logic [2:0]   clean_way,
  input  logic [29:0]  clean_line,
  output logic         clean_take,
  output logic         clean_done,

  output logic         read_request,
  output logic [5:0]   read_set,
  output logic [2:0]   read_way,
  output logic [1:0]   read_chunk,
  input  logic         read_grant,
  output logic         select_valid,
  output logic [2:0]   select_way,
  input  logic [63:0]  even_data,
  input  logic [63:0]  odd_data,

  output logic         victim_read_done,
  output logic [4:0]   victim_read_entry,
  output logic         writeback_done,
  output logic [4:0]   writeback_entry,

  output logic         l2_wb_valid,
  output logic [29:0]  l2_wb_addr,
  output logic [1:0]   l2_wb_chunk,
  output logic [127:0] l2_wb_data,
  input  logic         l2_wb_ready,

  output logic         idle
);

  logic         evict_clock;
  logic         active;

  // Line register
  logic         line_busy;
  logic         line_config;
  logic [4:0]   line_entry;
  logic [5:0]   line_set;
  logic [2:0]   line_way;
  logic [29:0]  line_addr;
  logic [2:0]   reads_issued;
  logic [3:0]   chunk_valid;
  logic [127:0] line_data [4];
  logic         start_victim;
  logic         start_clean;

  // Read pipeline, grant to capture
  logic [2:0]   read_stage;
  logic [1:0]   read_stage_chunk [3];

  // Buffer of eight lines
  logic [29:0]  slot_addr   [8];
  logic [4:0]   slot_entry  [8];
  logic         slot_config [8];
  logic [1:0]   slot_first  [8];
  logic [2:0]   buffer_head;
  logic [2:0]   buffer_tail;
  logic [3:0]   buffer_count;
  logic         copy_active;
  logic [2:0]   copy_word;
  logic         buffer_write;
  logic [5:0]   buffer_write_address;
  logic [63:0]  buffer_write_data;
  logic         buffer_read;
  logic [5:0]   buffer_read_address;
  logic [63:0]  buffer_read_data;
  logic [63:0]  even_word;

  // Sender
  logic         send_active;
  logic         send_buffer;
  logic [1:0]   send_chunk;
  logic [1:0]   send_phase;
  logic         wb_free;
  logic         wb_load;
  logic [127:0] wb_load_data;
  logic         wb_last;
  logic         wb_config;
  logic [4:0]   wb_entry;

  assign active = reset | victim_valid | clean_valid | line_busy | (|read_stage) | (buffer_count != '0) |
                  send_active | l2_wb_valid;

  nador_clock_gate u_evict_gate (
    .clock       (clock),
    .enable      (active),
    .scan_en     (scan_en),
    .gated_clock (evict_clock)
  );

  // Take one victim at a time, a clean first
  assign start_clean  = clean_valid & !line_busy;
  assign start_victim = victim_valid & !line_busy & !clean_valid;
  assign clean_take   = start_clean;
  assign victim_take  = start_victim;

  always_ff @(posedge evict_clock) begin
    if (start_clean || start_victim) begin
      line_config <= start_clean;
      line_entry  <= victim_entry;
      line_set    <= start_clean ? clean_set : victim_set;
      line_way    <= start_clean ? clean_way : victim_way;
      line_addr   <= start_clean ? clean_line : victim_line;
    end
  end

  // Read four chunks, one per granted slot
  assign read_request = line_busy && reads_issued != 3'd4;
  assign read_set     = line_set;
  assign read_way     = line_way;
  assign read_chunk   = reads_issued[1:0];

  always_ff @(posedge evict_clock) begin
    if (reset) begin
      read_stage <= '0;
    end else begin
      read_stage <= {read_stage[1:0], read_request & read_grant};
    end
    read_stage_chunk[0] <= read_chunk;
    read_stage_chunk[1] <= read_stage_chunk[0];
    read_stage_chunk[2] <= read_stage_chunk[1];
  end

  // Select the victim way in the rows two cycles after the read
  assign select_valid = read_stage[1];
  assign select_way   = line_way;

  // Capture chunks from the rows' west-end registers
  always_ff @(posedge evict_clock) begin
    for (int c = 0; c < 4; c++) begin
      if (read_stage[2] && read_stage_chunk[2] == 2'(c)) begin
        line_data[c] <= {odd_data, even_data};
      end
    end
  end

  assign victim_read_done  = read_stage[2] && read_stage_chunk[2] == 2'd3 && !line_config;
  assign victim_read_entry = line_entry;

  // Free the line register once it has gone out or into the buffer
  logic line_release;
  assign line_release = (wb_load && !send_buffer && send_chunk == 2'd3) || (copy_active && copy_word == 3'd7);

  always_ff @(posedge evict_clock) begin
    if (reset) begin
      line_busy    <= 1'b0;
      reads_issued <= '0;
      chunk_valid  <= '0;
    end else begin
      if (start_clean || start_victim) begin
        line_busy    <= 1'b1;
        reads_issued <= '0;
        chunk_valid  <= '0;
      end else begin
        if (line_release) begin
          line_busy <= 1'b0;
        end
        if (read_request && read_grant) begin
          reads_issued <= reads_issued + 1'b1;
        end
        if (read_stage[2]) begin
          chunk_valid <= chunk_valid | (4'd1 << read_stage_chunk[2]);
        end
      end
    end
  end

  // Copy a full line into the buffer while the channel is busy
  // These choices look at the registered valid only, to keep the L2 ready
  // input off the buffer bookkeeping.
  // A line that stalls while it goes straight out moves into the empty
  // buffer as a whole, and the buffer sends it on from its next chunk, so
  // that later victims can leave the banks while L2 holds ready low.
  logic       copy_start;
  logic       copy_stuck;
  logic       direct_start;
  logic [1:0] copy_first;
  assign copy_stuck   = line_busy && chunk_valid == 4'hf && !copy_active && send_active && !send_buffer &&
                        l2_wb_valid && !l2_wb_ready && buffer_count == '0;
  assign copy_start   = copy_stuck ||
                        (line_busy && chunk_valid == 4'hf && !copy_active && !(send_active && !send_buffer) &&
                         buffer_count != 4'd8 && (send_active || l2_wb_valid || buffer_count != '0));
  assign direct_start = !send_active && buffer_count == '0 && line_busy && !copy_active && !copy_start && !l2_wb_valid;

  always_ff @(posedge evict_clock) begin
    if (reset) begin
      copy_active <= 1'b0;
      copy_word   <= '0;
    end else if (copy_active) begin
      copy_word <= copy_word + 1'b1;
      if (copy_word == 3'd7) begin
        copy_active <= 1'b0;
      end
    end else if (copy_start) begin
      copy_active <= 1'b1;
      copy_word   <= '0;
      copy_first  <= copy_stuck ? send_chunk : 2'd0;
    end
  end

  assign buffer_write         = copy_active;
  assign buffer_write_address = {buffer_tail, copy_word};
  assign buffer_write_data    = copy_word[0] ? line_data[copy_word[2:1]][127:64] : line_data[copy_word[2:1]][63:0];

  // Buffer bookkeeping
  logic buffer_push;
  logic buffer_pop;
  assign buffer_push = copy_active && copy_word == 3'd7;
  assign buffer_pop  = wb_load && send_buffer && send_chunk == 2'd3;

  always_ff @(posedge evict_clock) begin
    if (reset) begin
      buffer_head  <= '0;
      buffer_tail  <= '0;
      buffer_count <= '0;
    end else begin
      if (buffer_push) begin
        buffer_tail <= buffer_tail + 1'b1;
      end
      if (buffer_pop) begin
        buffer_head <= buffer_head + 1'b1;
      end
      buffer_count <= buffer_count + (buffer_push ? 4'd1 : 4'd0) - (buffer_pop ? 4'd1 : 4'd0);
    end
  end

  always_ff @(posedge evict_clock) begin
    if (buffer_push) begin
      slot_addr[buffer_tail]   <= line_addr;
      slot_entry[buffer_tail]  <= line_entry;
      slot_config[buffer_tail] <= line_config;
      slot_first[buffer_tail]  <= copy_first;
    end
  end

  nador_evict_ram u_buffer (
    .clock         (evict_clock),
    .read_enable   (buffer_read),
    .read_address  (buffer_read_address),
    .read_data     (buffer_read_data),
    .write_enable  (buffer_write),
    .write_address (buffer_write_address),
    .write_data    (buffer_write_data)
  );

  // Send lines from the buffer first, else straight from the line register
  assign wb_free = !l2_wb_valid || l2_wb_ready;

  always_ff @(posedge evict_clock) begin
    if (reset) begin
      send_active <= 1'b0;
      send_buffer <= 1'b0;
      send_chunk  <= '0;
      send_phase  <= '0;
    end else if (!send_active) begin
      if (buffer_count != '0) begin
        send_active <= 1'b1;
        send_buffer <= 1'b1;
        send_chunk  <= slot_first[buffer_head];
        send_phase  <= '0;
      end else if (direct_start) begin
        send_active <= 1'b1;
        send_buffer <= 1'b0;
        send_chunk  <= '0;
        send_phase  <= '0;
      end
    end else if (copy_stuck) begin
      send_active <= 1'b0;
    end else begin
      if (send_buffer && send_phase != 2'd2) begin
        send_phase <= send_phase + 1'b1;
      end
      if (wb_load) begin
        send_chunk <= send_chunk + 1'b1;
        send_phase <= '0;
        if (send_chunk == 2'd3) begin
          send_active <= 1'b0;
        end
      end
    end
  end

  // Read a beat from the buffer as two doublewords
  assign buffer_read         = send_active && send_buffer && send_phase != 2'd2;
  assign buffer_read_address = {buffer_head, send_chunk, send_phase[0]};

  always_ff @(posedge evict_clock) begin
    if (send_phase == 2'd1) begin
      even_word <= buffer_read_data;
    end
  end

  assign wb_load      = send_active && wb_free &&
                        (send_buffer ? send_phase == 2'd2 : chunk_valid[send_chunk]);
  assign wb_load_data = send_buffer ? {buffer_read_data, even_word} : line_data[send_chunk];

  // Hold each beat until L2 takes it
  always_ff @(posedge evict_clock) begin
    if (reset) begin
      l2_wb_valid <= 1'b0;
    end else begin
      l2_wb_valid <= rst_n & link_up & (wb_load | (l2_wb_valid & !l2_wb_ready));
    end
  end

  always_ff @(posedge evict_clock) begin
    if (wb_load) begin
      l2_wb_addr  <= send_buffer ? slot_addr[buffer_head] : line_addr;
      l2_wb_chunk <= send_chunk;
      l2_wb_data  <= wb_load_data;
      wb_last     <= (send_chunk == 2'd3);
      wb_config   <= send_buffer ? slot_config[buffer_head] : line_config;
      wb_entry    <= send_buffer ? slot_entry[buffer_head] : line_entry;
    end
  end

  assign writeback_done  = l2_wb_valid && l2_wb_ready && wb_last && !wb_config;
  assign writeback_entry = wb_entry;
  assign clean_done      = l2_wb_valid && l2_wb_ready && wb_last && wb_config;

  assign idle = !line_busy && read_stage == '0 && buffer_count == '0 && !send_active && !l2_wb_valid;

endmodule
