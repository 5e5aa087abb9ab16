// Search for the state with the best path metric, ties to the lowest state.
module best_state (
  input  logic         clk,
  input  logic [639:0] metrics,          // state S in bits [10*S+9:10*S]
  output logic [5:0]   best
);

  // A later state replaces an earlier one only with a strictly larger modulo metric. The
  // metrics of one trellis step lie within 36 x 12 = 432 of each other, so this order is
  // transitive, a tree finds the same state as a scan from state 0 upwards, and the sign of
  // earlier - later tells the strict order alone.
  function automatic logic later_wins(input logic [9:0] earlier, input logic [9:0] later);
    logic [9:0] difference;
    difference = earlier - later;
    return difference[9];
  endfunction

  // All six pairs of a group are compared at once, so a stage holds one compare and one
  // choice of four.
  function automatic logic [11:0] best_of_four(input logic [39:0] group);
    logic [9:0] m0;
    logic [9:0] m1;
    logic [9:0] m2;
    logic [9:0] m3;
    logic       w01;
    logic       w02;
    logic       w03;
    logic       w12;
    logic       w13;
    logic       w23;
    {m3, m2, m1, m0} = group;
    w01 = later_wins(m0, m1);
    w02 = later_wins(m0, m2);
    w03 = later_wins(m0, m3);
    w12 = later_wins(m1, m2);
    w13 = later_wins(m1, m3);
    w23 = later_wins(m2, m3);
    if (w03 && w13 && w23) begin
      return {2'd3, m3};
    end
    if (w02 && w12 && !w23) begin
      return {2'd2, m2};
    end
    if (w01 && !w12 && !w13) begin
      return {2'd1, m1};
    end
    return {2'd0, m0};
  endfunction

  // FIRST STAGE
  logic [15:0][9:0] first_metric;
  logic [15:0][1:0] first_index;

  always_ff @(posedge clk) begin
    for (int group = 0; group < 16; group++) begin
      {first_index[group], first_metric[group]} <= best_of_four(metrics[40*group +: 40]);
    end
  end

  // SECOND STAGE
  logic [3:0][9:0] second_metric;
  logic [3:0][3:0] second_index;

  always_ff @(posedge clk) begin
    for (int group = 0; group < 4; group++) begin
      logic [11:0] winner;
      winner = best_of_four({first_metric[4*group+3], first_metric[4*group+2],
                             first_metric[4*group+1], first_metric[4*group]});
      second_metric[group] <= winner[9:0];
      second_index[group]  <= {winner[11:10], first_index[4*group + int'(winner[11:10])]};
    end
  end

  // LAST STAGE
  logic [1:0] last_group;
  logic [9:0] last_metric;

  assign {last_group, last_metric} = best_of_four({second_metric[3], second_metric[2],
                                                   second_metric[1], second_metric[0]});
  assign best = {last_group, second_index[last_group]};

endmodule
