// Nador-L1D testbench package
`timescale 1ns/1ps

package nador_l1d_tb_pkg;

  localparam int MISS_ENTRIES = 16;
  localparam int FILL_CREDITS = 8;

  // Operation codes
  localparam logic [3:0] OP_LOAD             = 4'b0000;
  localparam logic [3:0] OP_STORE            = 4'b0001;
  localparam logic [3:0] OP_WAY_DISABLE      = 4'b1000;
  localparam logic [3:0] OP_MISS_LIMIT       = 4'b1001;
  localparam logic [3:0] OP_CLEAN            = 4'b1010;
  localparam logic [3:0] OP_INVALIDATE       = 4'b1011;
  localparam logic [3:0] OP_CLEAN_INVALIDATE = 4'b1100;
  localparam logic [3:0] OP_INJECT_PARITY    = 4'b1101;

  typedef struct {
    logic [35:0] addr;
    logic [3:0]  op;
    logic [63:0] wdata;
    logic [7:0]  be;
    int          gap;
  } request_t;

  typedef struct {
    bit          valid;
    logic [63:0] data;
    bit          err;
    bit          err_maybe;
    bit          is_load;
    bit          is_config;
    int          set;
    longint      accept_cycle;
    longint      sequence_number;
    request_t    request;
  } expected_t;

  // Error count and cycle, shared by the bench and the L2 model
  int     error_count = 0;
  longint current_cycle = 0;

  function automatic void bench_error(string message);
    error_count++;
    $display("ERROR cycle %0d: %s", current_cycle, message);
    if (error_count >= 20) begin
      $display("too many errors, stopping");
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic bit is_config_op(logic [3:0] op);
    return op[3];
  endfunction

  // Xorshift generator, so that every simulator draws the same sequence
  class prng;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed * 64'h9E3779B97F4A7C15 + 64'h2545F4914F6CDD1D;
      if (state == 0)
        state = 1;
    endfunction

    function longint unsigned next();
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      return state * 64'h2545F4914F6CDD1D;
    endfunction

    function int below(int limit);
      longint unsigned draw;
      if (limit <= 1)
        return 0;
      draw = next() >> 33;
      return int'(draw % longint'(limit));
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit percent(int chance);
      return below(100) < chance;
    endfunction

    function logic [63:0] word();
      return next();
    endfunction
  endclass

  // Initial L2 content, a hash of the doubleword address
  function automatic logic [63:0] l2_initial(longint unsigned doubleword);
    longint unsigned x;
    x = doubleword * 64'hD6E8FEB86659FD93 + 64'h5851F42D4C957F2D;
    x = x ^ (x >> 32);
    x = x * 64'hD6E8FEB86659FD93;
    x = x ^ (x >> 29);
    return x;
  endfunction

  // Sparse memory of doublewords over the hash
  class doubleword_memory;
    logic [63:0] words[longint unsigned];

    function logic [63:0] read(longint unsigned doubleword);
      if (words.exists(doubleword))
        return words[doubleword];
      return l2_initial(doubleword);
    endfunction

    function void write(longint unsigned doubleword, logic [63:0] data, logic [7:0] be);
      logic [63:0] merged;
      merged = read(doubleword);
      for (int i = 0; i < 8; i++)
        if (be[i])
          merged[8*i +: 8] = data[8*i +: 8];
      words[doubleword] = merged;
    endfunction

    function logic [127:0] read_chunk(longint unsigned line, int chunk);
      longint unsigned base;
      base = line * 8 + longint'(chunk) * 2;
      return {read(base + 1), read(base)};
    endfunction

    function void write_chunk(longint unsigned line, int chunk, logic [127:0] data);
      longint unsigned base;
      base = line * 8 + longint'(chunk) * 2;
      write(base, data[63:0], 8'hFF);
      write(base + 1, data[127:64], 8'hFF);
    endfunction

    function void copy_from(doubleword_memory other);
      words = other.words;
    endfunction
  endclass

  // Acceptance-order reference of what the ports observe
  class reference_model;
    doubleword_memory memory;
    logic [7:0] way_mask;
    int miss_limit;
    // An injected parity error may stand in the set until a lookup after a seen err misses it
    bit     parity_open[64];
    bit     parity_err_seen[64];
    longint parity_err_cycle[64];
    longint sequence_number;
    // Lines whose way a directed case knows, so that invalidate and parity injection drop them
    longint known_line[64][8];
    doubleword_memory l2_memory;

    function new();
      memory = new();
      l2_memory = null;
      sequence_number = 0;
      reset_state();
    endfunction

    function void reset_state();
      way_mask = 8'h00;
      miss_limit = MISS_ENTRIES;
      foreach (parity_open[s]) begin
        parity_open[s] = 0;
        parity_err_seen[s] = 0;
        parity_err_cycle[s] = 0;
      end
      foreach (known_line[s, w])
        known_line[s][w] = -1;
    endfunction

    // Reset drops every line, so the memory becomes what L2 holds
    function void reset(doubleword_memory l2_memory);
      memory.copy_from(l2_memory);
      reset_state();
    endfunction

    // Invalidation of a line known to sit in the invalidated ways
    function void lose_line(longint unsigned line, doubleword_memory l2_memory);
      for (int i = 0; i < 8; i++)
        memory.words[line * 8 + i] = l2_memory.read(line * 8 + i);
    endfunction

    function bit rejected(int port, request_t request);
      case (request.op)
        OP_LOAD, OP_STORE:
          return 0;
        OP_WAY_DISABLE:
          return port != 0 || request.wdata[7:0] == 8'hFF;
        OP_MISS_LIMIT:
          return port != 0 || request.wdata[4:0] == 0 || int'(request.wdata[4:0]) > MISS_ENTRIES;
        OP_CLEAN, OP_INVALIDATE, OP_CLEAN_INVALIDATE, OP_INJECT_PARITY:
          return port != 0;
        default:
          return 1;
      endcase
    endfunction

    function expected_t perform(int port, request_t request);
      expected_t result;
      longint unsigned doubleword;
      int set;

      doubleword = longint'(request.addr[35:3]);
      set = int'(request.addr[11:6]);
      result.valid = 1;
      result.data = 0;
      result.err = 0;
      result.err_maybe = 0;
      result.is_load = 0;
      result.is_config = is_config_op(request.op);
      result.set = set;
      result.request = request;
      result.sequence_number = sequence_number;
      sequence_number++;

      if (rejected(port, request)) begin
        result.err = 1;
        return result;
      end

      // Lookups of a set with an injected parity error. Lookups on the two ports
      // need not follow acceptance order, so any of them may be the one that finds it.
      if (parity_open[set] && request.op inside {OP_LOAD, OP_STORE, OP_CLEAN, OP_INVALIDATE, OP_CLEAN_INVALIDATE,
                                                 OP_INJECT_PARITY})
        result.err_maybe = 1;

      case (request.op)
        OP_LOAD: begin
          result.is_load = 1;
          result.data = memory.read(doubleword);
        end
        OP_STORE:
          memory.write(doubleword, request.wdata, request.be);
        OP_WAY_DISABLE:
          way_mask = request.wdata[7:0];
        OP_MISS_LIMIT:
          miss_limit = int'(request.wdata[4:0]);
        OP_INJECT_PARITY: begin
          parity_open[set] = 1;
          parity_err_seen[set] = 0;
        end
        default: ;
      endcase

      // A known dirty line is lost at the packet's place in acceptance order
      if (request.op inside {OP_INVALIDATE, OP_INJECT_PARITY, OP_CLEAN_INVALIDATE}) begin
        int way;
        way = int'(request.wdata[2:0]);
        if (known_line[set][way] >= 0 && request.op != OP_CLEAN_INVALIDATE)
          lose_line(longint'(known_line[set][way]), l2_memory);
        known_line[set][way] = -1;
      end
      return result;
    endfunction

    // Follow the responses of lookups that may see an injected error. Returns 0 when a
    // lookup missed the error and no other lookup of the set is left that could have found it.
    function bit parity_response(int set, bit err, longint accept_cycle, longint now, bit others_pending);
      if (!parity_open[set])
        return 1;
      if (err) begin
        parity_err_seen[set] = 1;
        parity_err_cycle[set] = now;
        return 1;
      end
      if (!parity_err_seen[set])
        return others_pending;
      if (accept_cycle > parity_err_cycle[set])
        parity_open[set] = 0;
      return 1;
    endfunction
  endclass

endpackage
