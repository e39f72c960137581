// Reset generation of refill ids, moved once at the start of every core reset.
module eng_generation
  import pws_pkg::*;
(
  input  logic             clk,
  input  logic             step,                // a core reset starts
  input  logic             issue,               // a refill request leaves with the current generation
  input  logic             answer,              // refill data is accepted
  input  logic [GEN_W-1:0] answer_generation,
  output logic [GEN_W-1:0] generation
);

  localparam int GENERATIONS = 1 << GEN_W;
  localparam int OWED_W      = SLICE_W + ENTRY_W + 1;   // up to every id of one generation
  localparam logic [OWED_W-1:0] OWED_MAX = '1;

  // Every register here is left out of every reset. A request leaves with
  // the current generation, and each value counts the requests of its own
  // that the host has not yet answered. A core reset moves the generation to
  // the next value, after the current one, of which nothing is owed, so
  // that refill data owed to an earlier generation never matches the new
  // one. Only if every other value is owed does it take the next one and
  // forget what that value owed.
  //
  // A count never falls below the number of requests that are really owed,
  // whatever its power-up value, until it is forgotten: it saturates at its
  // top, which no generation's requests reach, and at zero. A count that
  // starts above zero only keeps its value from being chosen while another
  // is free.
  logic [OWED_W-1:0]      owed [GENERATIONS];
  logic [GENERATIONS-1:0] owed_any;
  logic [GEN_W-1:0]       next_generation;
  logic                   next_free;

  always_comb begin
    for (int g = 0; g < GENERATIONS; g++) begin
      owed_any[g] = (owed[g] != '0);
    end
  end

  // the first free value after the current one, searched nearest first
  always_comb begin
    next_generation = generation + GEN_W'(1);
    next_free       = 1'b0;
    for (int k = GENERATIONS - 1; k >= 1; k--) begin
      if (!owed_any[generation + GEN_W'(k)]) begin
        next_generation = generation + GEN_W'(k);
        next_free       = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (step) begin
      generation <= next_generation;
    end
  end

  always_ff @(posedge clk) begin
    for (int g = 0; g < GENERATIONS; g++) begin
      if (step && !next_free && next_generation == GEN_W'(g)) begin
        owed[g] <= '0;
      end else if (issue && generation == GEN_W'(g)
                   && !(answer && answer_generation == GEN_W'(g))) begin
        if (owed[g] != OWED_MAX) begin
          owed[g] <= owed[g] + OWED_W'(1);
        end
      end else if (answer && answer_generation == GEN_W'(g)
                   && !(issue && generation == GEN_W'(g))) begin
        if (owed[g] != '0) begin
          owed[g] <= owed[g] - OWED_W'(1);
        end
      end
    end
  end

endmodule
