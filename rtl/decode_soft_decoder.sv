// Soft decoder: picks the nibble whose codeword best matches a vector of LLRs.
// The correlation of nibble d is twice the sum of the LLRs at the one bits of its codeword, minus
// the sum of all LLRs, so we rank nibbles by that partial sum alone. Pair sums are formed first, the
// 16 scores next, and two compare stages of four reduce them to one nibble, the lower nibble winning
// a tie.
module decode_soft_decoder (
  input  logic            clk,
  input  logic            rst_n,
  input  logic [1:0]      rate,
  input  logic            llr_valid,
  input  logic [3:0]      llr_index,
  input  logic            llr_last,
  input  logic [7:0][4:0] llr,
  output logic            nibble_valid,
  output logic [3:0]      nibble_index,
  output logic            nibble_last,
  output logic [3:0]      nibble
);

  // Codeword bit c[4 + p] of nibble d, with p0 in c[4]; rate 4/5 puts the full parity there instead
  function automatic int parity(input int d, input int p);
    int d0;
    int d1;
    int d2;
    int d3;
    d0 = d & 1;
    d1 = (d >> 1) & 1;
    d2 = (d >> 2) & 1;
    d3 = (d >> 3) & 1;
    case (p)
      0: return d0 ^ d1 ^ d2;
      1: return d1 ^ d2 ^ d3;
      2: return d0 ^ d1 ^ d3;
      default: return d0 ^ d2 ^ d3;
    endcase
  endfunction

  // Source of the c[4] term: 0 none, 1 always, 2 unless rate 4/5, 3 only at rate 4/5
  function automatic int fourth_source(input int d);
    if (d >= 8) begin
      return parity(d, 0) == 1 ? 2 : 3;
    end
    return parity(d, 0);
  endfunction

  // Position of the best of four scores, the lower position on a tie
  function automatic logic [1:0] winner_of_four(
    input logic signed [7:0] score_0,
    input logic signed [7:0] score_1,
    input logic signed [7:0] score_2,
    input logic signed [7:0] score_3
  );
    logic              lower;
    logic              upper;
    logic signed [7:0] lower_score;
    logic signed [7:0] upper_score;
    lower = score_1 > score_0;
    upper = score_3 > score_2;
    lower_score = lower ? score_1 : score_0;
    upper_score = upper ? score_3 : score_2;
    if (upper_score > lower_score) begin
      return {1'b1, upper};
    end
    return {1'b0, lower};
  endfunction

  logic               pair_valid;
  logic [3:0]         pair_index;
  logic               pair_last;
  logic signed [4:0]  fourth [1:3];
  logic signed [5:0]  data_high_sum [1:3];
  logic signed [5:0]  data_low_sum [1:3];
  logic signed [5:0]  parity_high_sum [1:7];
  logic signed [5:0]  parity_low_sum [1:3];
  logic signed [5:0]  data_high [4];
  logic signed [5:0]  data_low [4];
  logic signed [5:0]  parity_high [8];
  logic signed [5:0]  parity_low [4];
  logic               score_valid;
  logic [3:0]         score_index;
  logic               score_last;
  logic signed [7:0]  score [1:15];
  logic signed [7:0]  candidate [16];
  logic [1:0]         group_winner [4];
  logic               group_valid;
  logic [3:0]         group_index;
  logic               group_last;
  logic signed [7:0]  group_score [4];
  logic [1:0]         group_offset [4];
  logic [1:0]         final_winner;

  // The c[4] term by source
  assign fourth[1] = $signed(llr[4]);
  assign fourth[2] = rate == 2'd0 ? 5'sd0 : $signed(llr[4]);
  assign fourth[3] = rate == 2'd0 ? $signed(llr[4]) : 5'sd0;

  // Pair sums
  // Data bits c[0..3] are d0, d1, d2, d3, so data_high is indexed by {d3, d2} and data_low by
  // {d1, d0}; parity_high by {source of c[4], p1} and parity_low by {p2, p3}. Index 0 is zero.
  always_ff @(posedge clk) begin
    data_high_sum[1] <= 6'($signed(llr[2]));
    data_high_sum[2] <= 6'($signed(llr[3]));
    data_high_sum[3] <= 6'($signed(llr[2])) + 6'($signed(llr[3]));
    data_low_sum[1] <= 6'($signed(llr[0]));
    data_low_sum[2] <= 6'($signed(llr[1]));
    data_low_sum[3] <= 6'($signed(llr[0])) + 6'($signed(llr[1]));
    parity_high_sum[1] <= 6'($signed(llr[5]));
    for (int s = 1; s < 4; s++) begin
      parity_high_sum[2 * s] <= 6'(fourth[s]);
      parity_high_sum[2 * s + 1] <= 6'(fourth[s]) + 6'($signed(llr[5]));
    end
    parity_low_sum[1] <= 6'($signed(llr[7]));
    parity_low_sum[2] <= 6'($signed(llr[6]));
    parity_low_sum[3] <= 6'($signed(llr[6])) + 6'($signed(llr[7]));
  end

  always_comb begin
    data_high[0] = 6'sd0;
    data_low[0] = 6'sd0;
    parity_high[0] = 6'sd0;
    parity_low[0] = 6'sd0;
    for (int i = 1; i < 4; i++) begin
      data_high[i] = data_high_sum[i];
      data_low[i] = data_low_sum[i];
      parity_low[i] = parity_low_sum[i];
    end
    for (int i = 1; i < 8; i++) begin
      parity_high[i] = parity_high_sum[i];
    end
  end

  // Scores; nibble 0 has the all-zero codeword and always scores 0
  always_ff @(posedge clk) begin
    for (int d = 1; d < 16; d++) begin
      score[d] <= 8'(data_high[d >> 2])
                + 8'(data_low[d & 3])
                + 8'(parity_high[2 * fourth_source(d) + parity(d, 1)])
                + 8'(parity_low[2 * parity(d, 2) + parity(d, 3)]);
    end
  end

  // Maximum over groups of four
  always_comb begin
    candidate[0] = 8'sd0;
    for (int d = 1; d < 16; d++) begin
      candidate[d] = score[d];
    end
    for (int g = 0; g < 4; g++) begin
      group_winner[g] = winner_of_four(candidate[4 * g], candidate[4 * g + 1], candidate[4 * g + 2],
                                       candidate[4 * g + 3]);
    end
  end

  always_ff @(posedge clk) begin
    for (int g = 0; g < 4; g++) begin
      group_score[g] <= candidate[4 * g + int'(group_winner[g])];
      group_offset[g] <= group_winner[g];
    end
  end

  // Maximum over the groups
  assign final_winner = winner_of_four(group_score[0], group_score[1], group_score[2], group_score[3]);

  always_ff @(posedge clk) begin
    nibble <= {final_winner, group_offset[final_winner]};
  end

  // Stage tags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
      score_valid <= 1'b0;
      group_valid <= 1'b0;
      nibble_valid <= 1'b0;
    end else begin
      pair_valid <= llr_valid;
      score_valid <= pair_valid;
      group_valid <= score_valid;
      nibble_valid <= group_valid;
    end
  end

  always_ff @(posedge clk) begin
    pair_index <= llr_index;
    pair_last <= llr_last;
    score_index <= pair_index;
    score_last <= pair_last;
    group_index <= score_index;
    group_last <= score_last;
    nibble_index <= group_index;
    nibble_last <= group_last;
  end

endmodule
