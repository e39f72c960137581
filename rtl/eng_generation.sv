// Reset generation of refill ids, moved after the start of every core reset.
module eng_generation
  import pws_pkg::*;
(
  input  logic             clk,
  input  logic             step,                // a core reset starts
  input  logic             clear,               // both domains are in reset
  input  logic             issue,               // a refill request leaves with the current generation
  input  logic             answer,              // refill data is accepted
  input  logic [GEN_W-1:0] answer_generation,
  output logic [GEN_W-1:0] generation,
  output logic             held                 // no value is current: requests wait, data is dropped
);

  localparam int GENERATIONS = 1 << GEN_W;
  localparam int OWED_W      = SLICE_W + ENTRY_W + 1;   // up to every id of one generation

  // Each value counts the requests issued with it that the host has not yet
  // answered. A reset of both domains at once clears the counts; a core
  // reset alone leaves them, and so do the generation and the hold, which
  // have no reset. Every core reset holds the generation, and the hold ends
  // at the first edge at which some value has nothing owed: the generation
  // then takes the nearest such value after the one it held, and takes that
  // one again only if no other is free. While held, no request leaves and
  // all refill data is dropped, so data owed to an earlier generation never
  // matches the current one.
  logic [OWED_W-1:0]      owed [GENERATIONS];
  logic [GENERATIONS-1:0] free;
  logic                   any_free;
  logic [GEN_W-1:0]       free_generation;

  always_comb begin
    for (int g = 0; g < GENERATIONS; g++) begin
      free[g] = (owed[g] == '0);
    end
  end

  assign any_free = |free;

  // NEAREST FREE VALUE
  // The held value itself comes last, so it is chosen only when no other
  // value is free.
  always_comb begin
    free_generation = generation;
    for (int k = GENERATIONS - 1; k >= 1; k--) begin
      if (free[generation + GEN_W'(k)]) begin
        free_generation = generation + GEN_W'(k);
      end
    end
  end

  // HOLD
  // The hold ends without regard to its own value, so that it also ends
  // after power-up once the counts are clear.
  always_ff @(posedge clk) begin
    if (step) begin
      held <= 1'b1;
    end else if (any_free) begin
      held <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!step && held && any_free) begin
      generation <= free_generation;
    end
  end

  // OWED REQUESTS
  // No request leaves while held, and a value has at most one request for
  // each slice entry owed, so a count neither passes its top nor falls
  // below zero.
  always_ff @(posedge clk) begin
    for (int g = 0; g < GENERATIONS; g++) begin
      if (clear) begin
        owed[g] <= '0;
      end else if (issue && generation == GEN_W'(g)
                   && !(answer && answer_generation == GEN_W'(g))) begin
        owed[g] <= owed[g] + OWED_W'(1);
      end else if (answer && answer_generation == GEN_W'(g)
                   && !(issue && generation == GEN_W'(g))) begin
        owed[g] <= owed[g] - OWED_W'(1);
      end
    end
  end

endmodule
