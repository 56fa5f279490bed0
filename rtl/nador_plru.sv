// Pseudo-LRU replacement
module nador_plru (
  input  logic       clock,
  input  logic       reset,
  input  logic       scan_en,

  input  logic [2:0] touch_valid,
  input  logic [17:0] touch_set,
  input  logic [8:0] touch_way,

  input  logic [5:0] query_set,
  output logic [6:0] query_bits,

  input  logic [6:0] rank_bits,
  input  logic [7:0] rank_allowed,
  output logic [2:0] victim_way
);

  logic       plru_clock;
  logic [6:0] tree [64];
  logic [2:0] touch_valid_q;
  logic [17:0] touch_set_q;
  logic [8:0] touch_way_q;

  // Gate the tree while nothing is touched
  nador_clock_gate u_plru_gate (
    .clock       (clock),
    .enable      (reset | (|touch_valid) | (|touch_valid_q)),
    .scan_en     (scan_en),
    .gated_clock (plru_clock)
  );

  // Register the touches, so that the hit vectors reach only flops here
  always_ff @(posedge plru_clock) begin
    if (reset) begin
      touch_valid_q <= '0;
    end else begin
      touch_valid_q <= touch_valid;
    end
    touch_set_q <= touch_set;
    touch_way_q <= touch_way;
  end

  // Point each node away from the touched way, the later touch last
  always_ff @(posedge plru_clock) begin
    for (int s = 0; s < 64; s++) begin
      logic [6:0] next;
      next = tree[s];
      for (int t = 0; t < 3; t++) begin
        if (touch_valid_q[t] && touch_set_q[6*t +: 6] == 6'(s)) begin
          logic [2:0] way;
          way                   = touch_way_q[3*t +: 3];
          next[0]               = ~way[2];
          next[1 + way[2]]      = ~way[1];
          next[3 + way[2:1]]    = ~way[0];
        end
      end
      if (reset) begin
        tree[s] <= '0;
      end else begin
        tree[s] <= next;
      end
    end
  end

  // Read the tree of the writer's set
  assign query_bits = tree[query_set];

  // Take the allowed way that most tree levels point at. With no way
  // excluded this is the tree's own victim, and with exclusions it keeps
  // the choice out of a half that holds only fresh lines.
  always_comb begin
    logic [4:0] best_key;
    best_key   = '0;
    victim_way = '0;
    for (int w = 0; w < 8; w++) begin
      logic [2:0] way;
      logic [2:0] age;
      logic [4:0] key;
      way    = 3'(w);
      age[2] = rank_bits[0] == way[2];
      age[1] = rank_bits[1 + way[2]] == way[1];
      age[0] = rank_bits[3 + way[2:1]] == way[0];
      key    = {2'(age[2]) + 2'(age[1]) + 2'(age[0]), age};
      if (rank_allowed[w] && key >= best_key) begin
        best_key   = key;
        victim_way = way;
      end
    end
  end

endmodule
