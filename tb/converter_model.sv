// Converter slice: forwarded clock, sample words and phase steps
module converter_model (
  output logic        smp_clk,
  output logic [63:0] adc_data,
  output logic        adc_valid,
  input  logic        step_fwd,
  input  logic        step_bwd
);
  timeunit 1ps;
  timeprecision 1fs;

  import ofdmrx_tb_pkg::*;

  localparam int SYMBOL_WORDS = ofdmrx_pkg::SYMBOL_WORDS;
  localparam int CP_WORDS = ofdmrx_pkg::CP_WORDS;

  int band = 0;
  int errors = 0;

  // clock, with optional changes of period from given edges on
  real first_edge_ps = 0.0;
  real period_ps = 1882.0;
  bit clock_running = 0;
  longint segment_edge[$];
  real segment_period_ps[$];
  longint clock_edge = -1;

  // words and their capture edges
  logic [255:0] words[$];
  longint capture_edge[$];
  longint first_capture_edge = 0;
  int first_word_position = 5;
  int next_word = 0;
  longint edge_index = -1;

  // phase steps, watched once the first reset has acted
  bit armed = 0;
  int step_latency = 2;
  bit last_fwd = 0;
  bit last_bwd = 0;
  string step_directions[$];
  int step_symbols[$];
  int steps_outside = 0;

  initial begin
    smp_clk = 0;
    adc_valid = 0;
    adc_data = '0;
  end

  // Edge times come from the real-valued figures, so that a ppm offset never
  // accumulates rounding error.
  function automatic real edge_ps(real index);
    real time_ps;
    real from;
    real period;
    time_ps = first_edge_ps;
    from = 0.0;
    period = period_ps;
    foreach (segment_edge[segment]) begin
      if (index <= real'(segment_edge[segment])) break;
      time_ps += (real'(segment_edge[segment]) - from) * period;
      from = real'(segment_edge[segment]);
      period = segment_period_ps[segment];
    end
    return time_ps + (index - from) * period;
  endfunction

  /* verilator lint_off ZERODLY */
  initial begin
    longint index;
    wait (clock_running);
    index = 0;
    forever begin
      #(edge_ps(real'(index)) - $realtime);
      clock_edge = index;
      smp_clk = 1;
      #(edge_ps(real'(index) + 0.5) - $realtime);
      smp_clk = 0;
      index++;
    end
  end
  /* verilator lint_on ZERODLY */

  function automatic bit load(int band_number, string path, output string error);
    band = band_number;
    if (!read_hex_file(path, 16, words, error)) return 0;
    if (words.size() == 0) begin
      error = {path, " holds no words"};
      return 0;
    end
    return 1;
  endfunction

  function automatic void set_clock(real first_ps, real smp_period_ps);
    first_edge_ps = first_ps;
    period_ps = smp_period_ps;
    clock_running = 1;
  endfunction

  // edges from first_edge on come every new_period_ps, in rising order of first_edge
  function automatic void change_period(longint first_edge, real new_period_ps);
    segment_edge.push_back(first_edge);
    segment_period_ps.push_back(new_period_ps);
  endfunction

  // Word k is captured at first_capture_edge + k + the idle cycles of every
  // gap placed at or before word k.
  function automatic void set_schedule(longint first_capture, int first_position, int gap_word[$],
                                       int gap_cycles[$], int latency);
    longint idle;
    first_capture_edge = first_capture;
    first_word_position = first_position;
    step_latency = latency;
    capture_edge.delete();
    for (int word = 0; word < words.size(); word++) begin
      idle = 0;
      for (int gap = 0; gap < gap_word.size(); gap++) begin
        if (gap_word[gap] <= word) idle += gap_cycles[gap];
      end
      capture_edge.push_back(first_capture + word + idle);
    end
  endfunction

  // A stopped clock skips the words of the stopped time, so the transmitted
  // position of an edge is counted from its time at the nominal period.
  function automatic longint edge_word(longint index);
    return longint'((edge_ps(real'(index)) - first_edge_ps) / period_ps) - first_capture_edge + first_word_position;
  endfunction

  function automatic int edge_position(longint index);
    longint position;
    position = edge_word(index) % SYMBOL_WORDS;
    if (position < 0) position += SYMBOL_WORDS;
    return int'(position);
  endfunction

  function automatic bit finished();
    return next_word >= words.size();
  endfunction

  function automatic real last_capture_ps();
    if (capture_edge.size() == 0) return first_edge_ps;
    return edge_ps(real'(capture_edge[$]));
  endfunction

  // A step seen at edge i lands on capture edge i + step_latency, which must
  // be a prefix position. The clock edges stay where the case puts them,
  // because the words already carry the step's effect and the case's group
  // timing rests on those edges.
  function automatic void take_step(string direction);
    int position;
    longint landing;
    landing = edge_word(edge_index + step_latency);
    position = edge_position(edge_index + step_latency);
    step_directions.push_back(direction);
    step_symbols.push_back(int'((landing - longint'(position)) / SYMBOL_WORDS));
    if (position >= CP_WORDS) begin
      errors++;
      steps_outside++;
      $display("MISMATCH band %0d: %s step seen at smp edge %0d lands at word position %0d, outside the prefix",
               band, direction, edge_index, position);
    end
  endfunction

  // The edge number is set by the clock loop, because an edge at time 0 may
  // pass before this block waits for it.
  always @(posedge smp_clk) begin
    edge_index = clock_edge;

    // step pins as sampled at this edge
    if (armed && step_fwd === 1'b1 && step_bwd === 1'b1) begin
      errors++;
      $display("MISMATCH band %0d: adc_step_fwd and adc_step_bwd high together at smp edge %0d", band, edge_index);
    end
    if (armed && step_fwd === 1'b1 && !last_fwd) take_step("fwd");
    if (armed && step_bwd === 1'b1 && !last_bwd) take_step("bwd");
    last_fwd = armed && step_fwd === 1'b1;
    last_bwd = armed && step_bwd === 1'b1;

    // word for the next capture edge
    if (next_word < words.size() && capture_edge[next_word] == edge_index + 1) begin
      adc_valid <= 1'b1;
      adc_data <= words[next_word][63:0];
      next_word++;
    end else begin
      adc_valid <= 1'b0;
      adc_data <= {16{edge_index[3:0]}} ^ 64'ha5a5_5a5a_c3c3_3c3c;
    end
  end
endmodule
