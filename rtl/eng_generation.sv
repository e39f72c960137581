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
  localparam int AGE_W       = 8;
  localparam logic [OWED_W-1:0] OWED_MAX = '1;
  localparam logic [AGE_W-1:0]  AGE_MAX  = '1;

  // Every register here is left out of every reset. A request leaves with
  // the current generation, and each value counts the requests of its own
  // that the host has not yet answered. A core reset moves the generation to
  // the nearest later value of which nothing is owed, so that refill data
  // owed to an earlier generation never matches the new one.
  //
  // Each value also keeps its age, the core resets since it was last left.
  // Only if every other value is owed does the generation take the oldest,
  // and forget what it owed. A value whose count is above zero at power-up
  // has never been left, so its age grows from power-up on and it is taken
  // before any value that holds real requests. The counts saturate at a top
  // that no generation's requests reach, so none falls below what is really
  // owed until it is forgotten.
  logic [OWED_W-1:0]      owed [GENERATIONS];
  logic [AGE_W-1:0]       age  [GENERATIONS];
  logic [GENERATIONS-1:0] owed_any;
  logic [GEN_W-1:0]       free_generation;
  logic                   next_free;
  logic [GEN_W-1:0]       next_generation;

  always_comb begin
    for (int g = 0; g < GENERATIONS; g++) begin
      owed_any[g] = (owed[g] != '0);
    end
  end

  // FREE VALUE, NEAREST FIRST
  always_comb begin
    free_generation = generation + GEN_W'(1);
    next_free       = 1'b0;
    for (int k = GENERATIONS - 1; k >= 1; k--) begin
      if (!owed_any[generation + GEN_W'(k)]) begin
        free_generation = generation + GEN_W'(k);
        next_free       = 1'b1;
      end
    end
  end

  // OLDEST VALUE
  // Ages and the generation change only at a step, and steps are a whole
  // core reset apart, so the oldest value is chosen a cycle ahead. Ties go
  // to the nearest later value.
  logic [GEN_W-1:0]       oldest_generation;
  logic [GEN_W-1:0]       oldest_rotated [GENERATIONS];
  logic [AGE_W:0]         oldest_age     [GENERATIONS];   // a top bit set on every value but the current one
  logic [GEN_W-1:0]       oldest_choice;

  always_comb begin
    for (int k = 1; k < GENERATIONS; k++) begin
      oldest_rotated[k] = GEN_W'(k);
      oldest_age[k]     = {1'b1, age[generation + GEN_W'(k)]};
    end
    oldest_rotated[0] = '0;
    oldest_age[0]     = '0;
    for (int width = 1; width < GENERATIONS; width = width * 2) begin
      for (int k = 0; k + width < GENERATIONS; k = k + 2 * width) begin
        if (oldest_age[k + width] > oldest_age[k]) begin
          oldest_rotated[k] = oldest_rotated[k + width];
          oldest_age[k]     = oldest_age[k + width];
        end
      end
    end
    oldest_choice = generation + oldest_rotated[0];
  end

  always_ff @(posedge clk) begin
    oldest_generation <= oldest_choice;
  end

  assign next_generation = next_free ? free_generation : oldest_generation;

  always_ff @(posedge clk) begin
    if (step) begin
      generation <= next_generation;
    end
  end

  // AGES
  always_ff @(posedge clk) begin
    for (int g = 0; g < GENERATIONS; g++) begin
      if (step && generation == GEN_W'(g)) begin
        age[g] <= '0;
      end else if (step && age[g] != AGE_MAX) begin
        age[g] <= age[g] + AGE_W'(1);
      end
    end
  end

  // OWED REQUESTS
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
