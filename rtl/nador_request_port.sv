// Request port
module nador_request_port #(
  parameter int PORT         = 0,
  parameter int MISS_ENTRIES = 16,
  parameter int DEPTH        = 4
) (
  input  logic                      clock,
  input  logic                      port_clock,
  input  logic                      reset,
  input  logic                      rst_n,
  input  logic                      link_up,
  input  logic                      accept_enable,

  input  logic                      core_valid,
  output logic                      core_ready,
  input  logic [35:0]               core_addr,
  input  logic [3:0]                core_op,
  input  logic [63:0]               core_wdata,
  input  logic [7:0]                core_be,
  input  logic [5:0]                core_id,
  input  logic [7:0]                sequence_next,
  output logic                      accepted,

  output logic                      candidate_valid,
  output logic [1:0]                candidate_kind,
  output logic [3:0]                candidate_op,
  output logic [35:3]               candidate_addr,
  output logic [5:0]                candidate_id,
  output logic [7:0]                candidate_sequence,
  output logic                      candidate_error,
  output logic [63:0]               candidate_data,
  output logic                      candidate_waited,
  output logic [4:0]                candidate_waited_entry,
  input  logic                      issue_take,

  output logic [63:0]               head_data,
  output logic [7:0]                head_byte_enable,
  input  logic                      retire,
  input  logic                      rewind,
  input  logic                      rewind_wait,
  input  logic [4:0]                rewind_entry,
  input  logic [1:0]                rewind_chunk,
  input  logic                      rewind_error,
  input  logic [MISS_ENTRIES*4-1:0] chunk_arrived,

  output logic                      busy,
  output logic [DEPTH-1:0]          waiting_valid,
  output logic [DEPTH-1:0]          waiting_store,
  output logic [DEPTH-1:0]          waiting_config,
  output logic [DEPTH*33-1:0]       waiting_addr,
  output logic [DEPTH*8-1:0]        waiting_sequence,
  output logic [DEPTH-1:0]          present_valid
);

  localparam int POINTER_BITS = $clog2(DEPTH);

  localparam logic [1:0] KIND_LOAD   = 2'd0;
  localparam logic [1:0] KIND_STORE  = 2'd1;
  localparam logic [1:0] KIND_CONFIG = 2'd2;
  localparam logic [1:0] KIND_REJECT = 2'd3;

  logic [1:0]  entry_kind       [DEPTH];
  logic [3:0]  entry_op         [DEPTH];
  logic [35:3] entry_addr       [DEPTH];
  logic [63:0] entry_data       [DEPTH];
  logic [7:0]  entry_byte_enable[DEPTH];
  logic [5:0]  entry_id         [DEPTH];
  logic [7:0]  entry_sequence   [DEPTH];
  logic        entry_error      [DEPTH];
  logic        entry_wait       [DEPTH];
  logic [4:0]  entry_wait_entry [DEPTH];
  logic [1:0]  entry_wait_chunk [DEPTH];
  logic        entry_waited     [DEPTH];
  logic        wait_over        [DEPTH];

  logic [POINTER_BITS-1:0] head;
  logic [POINTER_BITS-1:0] issue;
  logic [POINTER_BITS-1:0] tail;
  logic [POINTER_BITS:0]   count;
  logic [POINTER_BITS:0]   unissued;
  logic [POINTER_BITS:0]   count_next;
  logic                    accept;
  logic                    ready_q;
  logic [1:0]              decoded_kind;
  logic [POINTER_BITS-1:0] issued;
  logic [POINTER_BITS-1:0] issue_next;
  logic                    advance;
  logic [2:0][POINTER_BITS-1:0] choice_index;
  logic [2:0][1:0] choice_kind;
  logic [2:0][3:0] choice_op;
  logic [2:0][35:3] choice_addr;
  logic [2:0][5:0] choice_id;
  logic [2:0][7:0] choice_sequence;
  logic [2:0][63:0] choice_data;
  logic [1:0]              choice;

  // Decode the operation class at acceptance
  always_comb begin
    decoded_kind = KIND_REJECT;
    if (core_op == 4'b0000) begin
      decoded_kind = KIND_LOAD;
    end else if (core_op == 4'b0001) begin
      decoded_kind = KIND_STORE;
    end else if (PORT == 0) begin
      if (core_op == 4'b1000) begin
        decoded_kind = (core_wdata[7:0] == 8'hff) ? KIND_REJECT : KIND_CONFIG;
      end else if (core_op == 4'b1001) begin
        decoded_kind = (core_wdata[4:0] == 5'd0 || core_wdata[4:0] > 5'(MISS_ENTRIES)) ? KIND_REJECT : KIND_CONFIG;
      end else if (core_op >= 4'b1010 && core_op <= 4'b1101) begin
        decoded_kind = KIND_CONFIG;
      end
    end
  end

  // Accept into the queue
  assign accept     = core_valid & ready_q;
  assign accepted   = accept;
  assign core_ready = ready_q;
  assign count_next = count + (accept ? 3'd1 : 3'd0) - (retire ? 3'd1 : 3'd0);

  // Keep ready a register output, low from the reset edge on
  always_ff @(posedge clock) begin
    ready_q <= rst_n & link_up & accept_enable & (count_next < (POINTER_BITS+1)'(DEPTH));
  end

  always_ff @(posedge port_clock) begin
    if (reset) begin
      head  <= '0;
      issue <= '0;
      tail  <= '0;
      count <= '0;
    end else begin
      count <= count_next;
      if (accept) begin
        tail <= tail + 1'b1;
      end
      if (retire) begin
        head <= head + 1'b1;
      end
      issue <= issue_next;
    end
  end

  // Store the request
  always_ff @(posedge port_clock) begin
    if (accept) begin
      entry_kind[tail]        <= decoded_kind;
      entry_op[tail]          <= core_op;
      entry_addr[tail]        <= core_addr[35:3];
      entry_data[tail]        <= core_wdata;
      entry_byte_enable[tail] <= core_be;
      entry_id[tail]          <= core_id;
      entry_sequence[tail]    <= sequence_next;
    end
  end

  // Look up the awaited chunk by matching every miss entry
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      wait_over[i] = 1'b0;
      for (int e = 0; e < MISS_ENTRIES; e++) begin
        if (entry_wait_entry[i] == 5'(e)) begin
          wait_over[i] = chunk_arrived[4*e + entry_wait_chunk[i]];
        end
      end
    end
  end

  // Track the wait condition and sticky error of each entry
  always_ff @(posedge port_clock) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (accept && tail == POINTER_BITS'(i)) begin
        entry_error[i]  <= 1'b0;
        entry_wait[i]   <= 1'b0;
        entry_waited[i] <= 1'b0;
      end else if (rewind && head == POINTER_BITS'(i)) begin
        entry_error[i]      <= entry_error[i] | rewind_error;
        entry_wait[i]       <= rewind_wait;
        entry_waited[i]     <= rewind_wait;
        entry_wait_entry[i] <= rewind_entry;
        entry_wait_chunk[i] <= rewind_chunk;
      end else if (entry_wait[i] && wait_over[i]) begin
        entry_wait[i] <= 1'b0;
      end
    end
  end

  // Offer the entry at the issue pointer
  assign issued             = issue - head;
  assign unissued           = count - {1'b0, issued};
  assign candidate_valid    = (unissued != '0) && !entry_wait[issue];
  assign candidate_error    = entry_error[issue];
  assign candidate_waited   = entry_waited[issue];
  assign candidate_waited_entry = entry_wait_entry[issue];

  // Register a copy of the entry that the issue pointer will point at, so
  // that IS starts from flops and not from the queue's read multiplexer.
  // The three possible next entries are read first, and the late issue and
  // rewind decisions only choose between them.

  assign advance = (retire && issue == head) || (issue_take && candidate_kind != KIND_CONFIG);

  always_comb begin
    issue_next = issue;
    choice     = 2'd0;
    if (rewind) begin
      issue_next = head;
      choice     = 2'd2;
    end else if (advance) begin
      issue_next = issue + 1'b1;
      choice     = 2'd1;
    end
  end

  always_comb begin
    choice_index[0] = issue;
    choice_index[1] = issue + 1'b1;
    choice_index[2] = head;
    for (int c = 0; c < 3; c++) begin
      if (accept && choice_index[c] == tail) begin
        choice_kind[c]     = decoded_kind;
        choice_op[c]       = core_op;
        choice_addr[c]     = core_addr[35:3];
        choice_id[c]       = core_id;
        choice_sequence[c] = sequence_next;
        choice_data[c]     = core_wdata;
      end else begin
        choice_kind[c]     = entry_kind[choice_index[c]];
        choice_op[c]       = entry_op[choice_index[c]];
        choice_addr[c]     = entry_addr[choice_index[c]];
        choice_id[c]       = entry_id[choice_index[c]];
        choice_sequence[c] = entry_sequence[choice_index[c]];
        choice_data[c]     = entry_data[choice_index[c]];
      end
    end
  end

  always_ff @(posedge port_clock) begin
    candidate_kind     <= choice_kind[choice];
    candidate_op       <= choice_op[choice];
    candidate_addr     <= choice_addr[choice];
    candidate_id       <= choice_id[choice];
    candidate_sequence <= choice_sequence[choice];
    candidate_data     <= choice_data[choice];
  end

  assign head_data          = entry_data[head];
  assign head_byte_enable   = entry_byte_enable[head];
  assign busy               = (count != '0);

  // Export entries for the other port's ordering check
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      logic [POINTER_BITS-1:0] from_issue;
      logic [POINTER_BITS-1:0] from_head;
      from_issue = POINTER_BITS'(i) - issue;
      from_head  = POINTER_BITS'(i) - head;
      waiting_valid[i]          = ((POINTER_BITS+1)'(from_issue) < unissued);
      present_valid[i]          = ((POINTER_BITS+1)'(from_head) < count);
      waiting_store[i]          = (entry_kind[i] == KIND_STORE);
      waiting_config[i]         = (entry_kind[i] == KIND_CONFIG);
      waiting_addr[33*i +: 33]  = entry_addr[i];
      waiting_sequence[8*i +: 8] = entry_sequence[i];
    end
  end

endmodule
