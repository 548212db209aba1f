module fit_schedule #(
  parameter int SEED_SLOTS = 8
) (
  input  logic [2:0]                  round,
  output logic [3*(SEED_SLOTS/2)-1:0] first,
  output logic [3*(SEED_SLOTS/2)-1:0] second
);

  localparam int ENGINES = SEED_SLOTS / 2;
  localparam int PLAYERS = SEED_SLOTS + SEED_SLOTS % 2;
  localparam int TURNING = PLAYERS - 1;

  // circle method: the last player stays, the others turn by one each round
  // with an odd count the fixed player is the bye, so engine 0 takes the next pair
  localparam int SKIP = SEED_SLOTS % 2;

  always_comb
    for (int engine = 0; engine < ENGINES; engine++) begin
      int position;
      int up;
      int down;
      position = engine + SKIP;
      if (position == 0) begin
        up = int'(round);
        down = PLAYERS - 1;
      end else begin
        up = (int'(round) + position) % TURNING;
        down = (int'(round) + TURNING - position) % TURNING;
      end
      first[3*engine +: 3] = 3'((up < down) ? up : down);
      second[3*engine +: 3] = 3'((up < down) ? down : up);
    end

endmodule
