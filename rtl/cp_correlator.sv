// Cyclic-prefix correlator for acquisition.
// Words arrive as two half words in consecutive cycles and shift through a 33-entry half-word delay line, so
// the half word 16 words back is always at the end of the line. Each half gives the products of two samples,
// which are kept as partial sums on the upper and lower nibble of x(n + 64) until c(w) and s(w) are formed.
// Sliding sums over four words give C(w) and S(w), and M(w) = |C| + |S| is folded modulo 20 through a
// 20-entry ring of partial sums. In the last round every complete A[k] leaves the ring in order of k, and the
// running maximum ends with the smallest k among equal peaks.
module cp_correlator
  import ofdmrx_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        clear,
  input  logic        load,
  input  logic        upper,
  input  logic [31:0] half_word,
  output logic        peak_valid,
  output logic [4:0]  peak_position
);

  localparam int LAG = FFT_POINTS / SAMPLES_PER_WORD;
  localparam int LINE_HALVES = 2 * LAG + 1;
  localparam int HALF_SAMPLES = SAMPLES_PER_WORD / 2;
  localparam int WINDOW_WORDS = CP_WORDS;
  localparam int FOLD_WORDS = ACQ_SYMBOLS * SYMBOL_WORDS;
  localparam int LAST_HEAD = FOLD_WORDS + WINDOW_WORDS - 2 + LAG;
  localparam int COUNT_BITS = $clog2(ACQ_WORDS + 1);
  localparam int FOLD_BITS = 21 + $clog2(ACQ_SYMBOLS);

  // word index of the half word just loaded
  logic [COUNT_BITS-1:0] word_total;
  logic [COUNT_BITS-1:0] head_index;
  logic                  head_valid;
  logic                  head_upper;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_total <= '0;
      head_index <= '0;
      head_valid <= 1'b0;
      head_upper <= 1'b0;
    end else begin
      if (clear) begin
        word_total <= '0;
      end else if (load && upper && word_total != COUNT_BITS'(ACQ_WORDS)) begin
        word_total <= word_total + 1'b1;
      end

      head_index <= clear ? '0 : word_total;
      head_valid <= load;
      head_upper <= upper;
    end
  end

  // Half-word delay line. One clock gate serves three entries (96 flops), because a single gate on all
  // 1,056 flops made the deepest gated subtree of the clock tree, about 50 ps later than the plain registers.
  localparam int LINE_GROUP = 3;
  localparam int LINE_GATES = (LINE_HALVES + LINE_GROUP - 1) / LINE_GROUP;

  logic [LINE_GATES-1:0] line_clk;
  logic [31:0]           line [LINE_HALVES];

  for (genvar g = 0; g < LINE_GATES; g++) begin : g_line_gate
    clock_gate u_line_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (line_clk[g])
    );
  end

  for (genvar k = 0; k < LINE_HALVES; k++) begin : g_line
    logic [31:0] shift_in;

    if (k == 0) begin : g_head
      assign shift_in = half_word;
    end else begin : g_tail
      assign shift_in = line[k - 1];
    end

    logic [31:0] entry;

    always_ff @(posedge line_clk[k / LINE_GROUP]) begin
      entry <= shift_in;
    end

    assign line[k] = entry;
  end

  // partial products, x(n) from the old half and x(n + 64) from the new one. An 8x8 product does not fit
  // one stage, so each is split on the upper (signed) and lower (unsigned) nibble of x(n + 64).
  logic               product_valid;
  logic               product_upper;
  logic signed [11:0] high_ii [HALF_SAMPLES];
  logic signed [11:0] high_qq [HALF_SAMPLES];
  logic signed [11:0] high_qi [HALF_SAMPLES];
  logic signed [11:0] high_iq [HALF_SAMPLES];
  logic signed [11:0] low_ii [HALF_SAMPLES];
  logic signed [11:0] low_qq [HALF_SAMPLES];
  logic signed [11:0] low_qi [HALF_SAMPLES];
  logic signed [11:0] low_iq [HALF_SAMPLES];
  logic [31:0]        old_half;
  logic [31:0]        new_half;

  assign old_half = line[LINE_HALVES - 1];
  assign new_half = line[0];

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      product_valid <= 1'b0;
      product_upper <= 1'b0;
    end else begin
      product_valid <= head_valid && head_index >= COUNT_BITS'(LAG) && head_index <= COUNT_BITS'(LAST_HEAD);
      product_upper <= head_upper;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < HALF_SAMPLES; i++) begin
      high_ii[i] <= $signed(old_half[16*i +: 8]) * $signed(new_half[16*i+4 +: 4]);
      high_qq[i] <= $signed(old_half[16*i+8 +: 8]) * $signed(new_half[16*i+12 +: 4]);
      high_qi[i] <= $signed(old_half[16*i+8 +: 8]) * $signed(new_half[16*i+4 +: 4]);
      high_iq[i] <= $signed(old_half[16*i +: 8]) * $signed(new_half[16*i+12 +: 4]);
      low_ii[i] <= $signed(old_half[16*i +: 8]) * $signed({1'b0, new_half[16*i +: 4]});
      low_qq[i] <= $signed(old_half[16*i+8 +: 8]) * $signed({1'b0, new_half[16*i+8 +: 4]});
      low_qi[i] <= $signed(old_half[16*i+8 +: 8]) * $signed({1'b0, new_half[16*i +: 4]});
      low_iq[i] <= $signed(old_half[16*i +: 8]) * $signed({1'b0, new_half[16*i+8 +: 4]});
    end
  end

  // per-sample terms, still split
  logic               term_valid;
  logic               term_upper;
  logic signed [12:0] term_c_high [HALF_SAMPLES];
  logic signed [12:0] term_c_low [HALF_SAMPLES];
  logic signed [12:0] term_s_high [HALF_SAMPLES];
  logic signed [12:0] term_s_low [HALF_SAMPLES];

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      term_valid <= 1'b0;
      term_upper <= 1'b0;
    end else begin
      term_valid <= product_valid;
      term_upper <= product_upper;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < HALF_SAMPLES; i++) begin
      term_c_high[i] <= 13'(high_ii[i]) + 13'(high_qq[i]);
      term_c_low[i] <= 13'(low_ii[i]) + 13'(low_qq[i]);
      term_s_high[i] <= 13'(high_qi[i]) - 13'(high_iq[i]);
      term_s_low[i] <= 13'(low_qi[i]) - 13'(low_iq[i]);
    end
  end

  // half-word sums
  logic               half_valid;
  logic               half_upper;
  logic signed [13:0] half_c_high;
  logic signed [13:0] half_c_low;
  logic signed [13:0] half_s_high;
  logic signed [13:0] half_s_low;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      half_valid <= 1'b0;
      half_upper <= 1'b0;
    end else begin
      half_valid <= term_valid;
      half_upper <= term_upper;
    end
  end

  always_ff @(posedge clk) begin
    half_c_high <= 14'(term_c_high[0]) + 14'(term_c_high[1]);
    half_c_low <= 14'(term_c_low[0]) + 14'(term_c_low[1]);
    half_s_high <= 14'(term_s_high[0]) + 14'(term_s_high[1]);
    half_s_low <= 14'(term_s_low[0]) + 14'(term_s_low[1]);
  end

  // whole-word sums; the lower half always comes the cycle before the upper one
  logic               split_valid;
  logic signed [13:0] lower_c_high;
  logic signed [13:0] lower_c_low;
  logic signed [13:0] lower_s_high;
  logic signed [13:0] lower_s_low;
  logic signed [14:0] split_c_high;
  logic signed [14:0] split_c_low;
  logic signed [14:0] split_s_high;
  logic signed [14:0] split_s_low;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      split_valid <= 1'b0;
    end else begin
      split_valid <= half_valid && half_upper;
    end
  end

  always_ff @(posedge clk) begin
    lower_c_high <= half_c_high;
    lower_c_low <= half_c_low;
    lower_s_high <= half_s_high;
    lower_s_low <= half_s_low;
    split_c_high <= 15'(half_c_high) + 15'(lower_c_high);
    split_c_low <= 15'(half_c_low) + 15'(lower_c_low);
    split_s_high <= 15'(half_s_high) + 15'(lower_s_high);
    split_s_low <= 15'(half_s_low) + 15'(lower_s_low);
  end

  // word correlation c(w), s(w)
  logic               word_valid;
  logic signed [18:0] word_c;
  logic signed [18:0] word_s;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= split_valid;
    end
  end

  always_ff @(posedge clk) begin
    word_c <= (19'(split_c_high) <<< 4) + 19'(split_c_low);
    word_s <= (19'(split_s_high) <<< 4) + 19'(split_s_low);
  end

  // sliding window over four words, kept as sums of adjacent pairs
  logic                  window_clk;
  logic [COUNT_BITS-1:0] word_count;
  logic signed [18:0]    previous_c;
  logic signed [18:0]    previous_s;
  logic signed [19:0]    pair_sum_c [3];
  logic signed [19:0]    pair_sum_s [3];
  logic                  window_valid;

  clock_gate u_window_gate (
    .clk         (clk),
    .enable      (word_valid),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge window_clk) begin
    previous_c <= word_c;
    previous_s <= word_s;
    pair_sum_c[0] <= 20'(word_c) + 20'(previous_c);
    pair_sum_s[0] <= 20'(word_s) + 20'(previous_s);
    pair_sum_c[1] <= pair_sum_c[0];
    pair_sum_s[1] <= pair_sum_s[0];
    pair_sum_c[2] <= pair_sum_c[1];
    pair_sum_s[2] <= pair_sum_s[1];
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      word_count <= '0;
      window_valid <= 1'b0;
    end else begin
      if (word_valid) begin
        word_count <= word_count + 1'b1;
      end
      window_valid <= word_valid && word_count >= COUNT_BITS'(WINDOW_WORDS - 1);
    end
  end

  // window sums C(w), S(w)
  logic               sum_valid;
  logic signed [20:0] sum_c;
  logic signed [20:0] sum_s;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= window_valid;
    end
  end

  always_ff @(posedge clk) begin
    sum_c <= 21'(pair_sum_c[2]) + 21'(pair_sum_c[0]);
    sum_s <= 21'(pair_sum_s[2]) + 21'(pair_sum_s[0]);
  end

  // magnitudes
  logic        magnitude_valid;
  logic [19:0] magnitude_c;
  logic [19:0] magnitude_s;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      magnitude_valid <= 1'b0;
    end else begin
      magnitude_valid <= sum_valid;
    end
  end

  always_ff @(posedge clk) begin
    magnitude_c <= sum_c[20] ? 20'(-sum_c) : 20'(sum_c);
    magnitude_s <= sum_s[20] ? 20'(-sum_s) : 20'(sum_s);
  end

  // metric M(w)
  logic        metric_valid;
  logic [20:0] metric;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      metric_valid <= 1'b0;
    end else begin
      metric_valid <= magnitude_valid;
    end
  end

  always_ff @(posedge clk) begin
    metric <= 21'(magnitude_c) + 21'(magnitude_s);
  end

  // Fold modulo one symbol. The ring holds the partial sums of A, oldest at the end. Metrics come at most
  // every other cycle, so the add into the ring is split over two stages, lower 12 bits first, and the ring
  // shifts after the second one, before the next metric reads its end.
  localparam int LOW_BITS = 12;
  localparam int RING_GROUP = 5;
  localparam int RING_GATES = (SYMBOL_WORDS + RING_GROUP - 1) / RING_GROUP;

  logic [RING_GATES-1:0]         ring_clk;
  logic [FOLD_BITS-1:0]          ring [SYMBOL_WORDS];
  logic [COUNT_BITS-1:0]         metric_count;
  logic                          first_round;
  logic                          carry_valid;
  logic                          carry_last_round;
  logic [LOW_BITS:0]             carry_low;
  logic [FOLD_BITS-LOW_BITS-1:0] carry_ring_high;
  logic [FOLD_BITS-LOW_BITS-1:0] carry_metric_high;
  logic [FOLD_BITS-1:0]          ring_next;
  logic [FOLD_BITS-1:0]          ring_end;

  assign ring_end = first_round ? '0 : ring[SYMBOL_WORDS - 1];

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      metric_count <= '0;
      first_round <= 1'b1;
      carry_valid <= 1'b0;
      carry_last_round <= 1'b0;
    end else begin
      if (metric_valid) begin
        metric_count <= metric_count + 1'b1;
      end
      if (metric_valid && metric_count == COUNT_BITS'(SYMBOL_WORDS - 1)) begin
        first_round <= 1'b0;
      end
      carry_valid <= metric_valid;
      carry_last_round <= metric_valid && metric_count >= COUNT_BITS'(FOLD_WORDS - SYMBOL_WORDS);
    end
  end

  always_ff @(posedge clk) begin
    carry_low <= (LOW_BITS + 1)'(ring_end[LOW_BITS-1:0]) + (LOW_BITS + 1)'(metric[LOW_BITS-1:0]);
    carry_ring_high <= ring_end[FOLD_BITS-1:LOW_BITS];
    carry_metric_high <= (FOLD_BITS - LOW_BITS)'(metric[20:LOW_BITS]);
  end

  assign ring_next = {carry_ring_high + carry_metric_high + carry_low[LOW_BITS], carry_low[LOW_BITS-1:0]};

  // one clock gate for five ring entries (120 flops), for the same reason as the delay line
  for (genvar g = 0; g < RING_GATES; g++) begin : g_ring_gate
    clock_gate u_ring_gate (
      .clk         (clk),
      .enable      (carry_valid),
      .test_enable (scan_en),
      .gated_clk   (ring_clk[g])
    );
  end

  for (genvar k = 0; k < SYMBOL_WORDS; k++) begin : g_ring
    logic [FOLD_BITS-1:0] shift_in;

    if (k == 0) begin : g_head
      assign shift_in = ring_next;
    end else begin : g_tail
      assign shift_in = ring[k - 1];
    end

    logic [FOLD_BITS-1:0] entry;

    always_ff @(posedge ring_clk[k / RING_GROUP]) begin
      entry <= shift_in;
    end

    assign ring[k] = entry;
  end

  metric_spacing: assert property (@(posedge clk) disable iff (!rst_n) !(metric_valid && carry_valid));

  // last round: every A[k] in order of k
  logic                 folded_valid;
  logic [4:0]           folded_position;
  logic [FOLD_BITS-1:0] folded;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      folded_valid <= 1'b0;
      folded_position <= '0;
    end else begin
      folded_valid <= carry_valid && carry_last_round;
      if (folded_valid) begin
        folded_position <= folded_position + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    folded <= ring_next;
  end

  // running maximum, strict so that the first of equal values stays
  logic                 best_clk;
  logic                 best_enable;
  logic [FOLD_BITS-1:0] best_value;

  assign best_enable = folded_valid && (folded_position == 5'd0 || folded > best_value);

  clock_gate u_best_gate (
    .clk         (clk),
    .enable      (best_enable),
    .test_enable (scan_en),
    .gated_clk   (best_clk)
  );

  always_ff @(posedge best_clk) begin
    best_value <= folded;
    peak_position <= folded_position;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      peak_valid <= 1'b0;
    end else if (folded_valid && folded_position == 5'(SYMBOL_WORDS - 1)) begin
      peak_valid <= 1'b1;
    end
  end

endmodule
