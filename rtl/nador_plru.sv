// Pseudo-LRU replacement
module nador_plru (
  input  logic       clock,
  input  logic       reset,
  input  logic       scan_en,

  input  logic [2:0] touch_valid,
  input  logic [17:0] touch_set,
  input  logic [8:0] touch_way,

  input  logic [5:0] query_set,
  input  logic [7:0] query_allowed,
  output logic [2:0] victim_way
);

  logic       plru_clock;
  logic [6:0] tree [64];
  logic [6:0] bits;
  logic [3:0] lower_allowed;
  logic [3:0] upper_allowed;
  logic       upper;
  logic       pair_high;
  logic [1:0] pair_allowed;
  logic [1:0] quad_allowed;
  logic       odd;

  // Gate the tree while nothing is touched
  nador_clock_gate u_plru_gate (
    .clock       (clock),
    .enable      (reset | (|touch_valid)),
    .scan_en     (scan_en),
    .gated_clock (plru_clock)
  );

  // Point each node away from the touched way, the later touch last
  always_ff @(posedge plru_clock) begin
    for (int s = 0; s < 64; s++) begin
      logic [6:0] next;
      next = tree[s];
      for (int t = 0; t < 3; t++) begin
        if (touch_valid[t] && touch_set[6*t +: 6] == 6'(s)) begin
          logic [2:0] way;
          way                   = touch_way[3*t +: 3];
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

  // Walk the tree, turning away from subtrees with no allowed way
  assign bits          = tree[query_set];
  assign lower_allowed = query_allowed[3:0];
  assign upper_allowed = query_allowed[7:4];

  always_comb begin
    upper = bits[0];
    if (upper && upper_allowed == '0) begin
      upper = 1'b0;
    end else if (!upper && lower_allowed == '0) begin
      upper = 1'b1;
    end

    quad_allowed  = upper ? {|upper_allowed[3:2], |upper_allowed[1:0]} : {|lower_allowed[3:2], |lower_allowed[1:0]};
    pair_high         = upper ? bits[2] : bits[1];
    if (pair_high && !quad_allowed[1]) begin
      pair_high = 1'b0;
    end else if (!pair_high && !quad_allowed[0]) begin
      pair_high = 1'b1;
    end

    pair_allowed = query_allowed[{upper, pair_high, 1'b0} +: 2];
    odd          = bits[3 + {upper, pair_high}];
    if (odd && !pair_allowed[1]) begin
      odd = 1'b0;
    end else if (!odd && !pair_allowed[0]) begin
      odd = 1'b1;
    end

    victim_way        = {upper, pair_high, odd};
  end

endmodule
