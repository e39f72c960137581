package pws_bench_pkg;
  timeunit 1ns;
  timeprecision 1ps;

  import pws_pkg::*;
  import pws_ref_model_pkg::*;
  import pws_host_pkg::*;
  import axi_lite_master_pkg::*;

  event core_fall;                             // every falling edge of clk; tests act there

  typedef struct {
    logic                   rst_n;
    logic                   axi_aclk;
    logic                   upd0_valid;
    logic                   upd0_ready;
    logic                   upd1_valid;
    logic                   upd1_ready;
    logic                   arm_valid;
    logic                   arm_ready;
    logic                   snp_valid;
    logic                   snp_ready;
    logic [SNP_ID_W-1:0]    snp_id;
    logic                   rfd_valid;
    logic                   rfd_ready;
    logic                   ntf_valid;
    logic                   ntf_ready;
    logic [INDEX_W-1:0]     ntf_index;
    logic [1:0]             ntf_status;
    logic [NTF_VALUE_W-1:0] ntf_value;
    logic                   rfq_valid;
    logic                   rfq_ready;
    logic [RFD_ID_W-1:0]    rfq_id;
    logic [ADDR_W-1:0]      rfq_addr;
    logic                   snp_rsp_valid;
    logic                   snp_rsp_ready;
    logic [SNP_ID_W-1:0]    snp_rsp_id;
    logic                   snp_rsp_hit;
    logic                   snp_rsp_armed;
    logic                   snp_rsp_filling;
    logic                   axi_aresetn;
    logic                   s_axi_arvalid;
    axi_sample_t            axi;
  } core_sample_t;

  // Port drives for the next cycle. They leave edge_step() as an output
  // argument because Verilator may hoist reads of class members above the
  // call that sets them (seen with --coverage-line).
  typedef struct {
    logic                   upd0_valid;
    logic                   upd0_op;
    logic [ADDR_W-1:0]      upd0_addr;
    logic [WORD_W-1:0]      upd0_operand;
    logic                   upd1_valid;
    logic                   upd1_op;
    logic [ADDR_W-1:0]      upd1_addr;
    logic [WORD_W-1:0]      upd1_operand;
    logic                   arm_valid;
    logic [ADDR_W-1:0]      arm_addr;
    logic [1:0]             arm_cond;
    logic [WORD_W-1:0]      arm_operand;
    logic [INDEX_W-1:0]     arm_index;
    logic                   snp_valid;
    logic [ADDR_W-1:0]      snp_addr;
    logic [SNP_ID_W-1:0]    snp_id;
    logic                   snp_rsp_ready;
    logic                   rfd_valid;
    logic [RFD_ID_W-1:0]    rfd_id;
    logic [WORD_W-1:0]      rfd_data;
    logic                   rfq_ready;
    logic                   ntf_ready;
    logic                   awvalid;
    logic [11:0]            awaddr;
    logic                   wvalid;
    logic [31:0]            wdata;
    logic [3:0]             wstrb;
    logic                   bready;
    logic                   arvalid;
    logic [11:0]            araddr;
    logic                   rready;
  } core_drive_t;

  localparam longint WATCHDOG_CYCLES = 300000;
  localparam int     GENERATIONS     = 1 << GEN_W;
  localparam word_t  NEVER           = 64'hDEAD_BEEF_0000_0000;   // operand of waits that must not fire
  localparam word_t  STALE           = 64'h0BAD_0BAD_0BAD_0BAD;   // refill data that must be dropped
  localparam word_t  HIGH_BITS       = 64'hA500_0000_0000_0000;   // bits that no generated value reaches

  // REGISTER MAP
  localparam logic [11:0] REG_ID          = 12'h000;
  localparam logic [11:0] REG_CTRL        = 12'h004;
  localparam logic [11:0] REG_STATUS      = 12'h008;
  localparam logic [11:0] REG_UPDATES     = 12'h010;
  localparam logic [11:0] REG_UPDATE_HITS = 12'h014;
  localparam logic [11:0] REG_MERGES      = 12'h018;
  localparam logic [11:0] REG_FIRES       = 12'h01C;
  localparam logic [11:0] REG_SET_FULLS   = 12'h020;
  localparam logic [11:0] REG_RETRIES     = 12'h024;
  localparam logic [11:0] REG_REFILLS     = 12'h028;
  localparam logic [11:0] REG_SNOOP_HITS  = 12'h02C;
  localparam logic [11:0] REG_ARMS        = 12'h030;
  localparam logic [11:0] REG_SNOOPS      = 12'h034;
  localparam logic [11:0] COUNTER_REGS [10] = '{REG_UPDATES, REG_UPDATE_HITS, REG_MERGES, REG_FIRES, REG_SET_FULLS,
                                                REG_RETRIES, REG_REFILLS, REG_SNOOP_HITS, REG_ARMS, REG_SNOOPS};
  localparam logic [31:0] ID_VALUE        = 32'h5057_5331;
  localparam logic [31:0] CTRL_RESET      = 32'h0000_0201;
  localparam logic [31:0] CTRL_FIELDS     = 32'h0000_0301;

  typedef struct {
    bit     op;
    addr_t  addr;
    word_t  operand;
    longint not_before;                        // earliest edge of the transfer
    bit     unordered;                         // free of the host's ordering rules
  } update_item_t;

  typedef struct {
    addr_t      addr;
    logic [1:0] cond;
    word_t      operand;
    int         index;
    longint     not_before;
    bit         unordered;
  } arm_item_t;

  typedef struct {
    addr_t  addr;
    bit     write;
    word_t  value;
    longint not_before;
    bit     unordered;
  } snoop_item_t;

  typedef struct {
    int         edge_after_fall;               // 1 at the first rising edge after rst_n fell
    refill_id_t id;
    addr_t      addr;
  } reset_request_t;

  typedef enum int {TRAFFIC_NONE, TRAFFIC_WORKLOAD, TRAFFIC_RANDOM} traffic_t;

  // TESTBENCH
  // edge_step() sees, checks and drives every transfer at each rising edge of
  // clk, in one fixed order, so that a run is the same in every simulator.
  // The tests act at falling edges.
  class pws_bench;
    pws_ref_model   model;
    pws_host        host;
    axi_lite_master axi;
    ready_pattern   response_pattern;
    real            period_ns;
    longint         cycle;
    string          test_name;
    int unsigned    seed = 1;
    bit             trace;                     // +trace prints every transfer

    // RESET AND TEST MODE LEVELS, APPLIED AT THE NEXT FALLING EDGE
    bit rst_n_level;
    bit axi_aresetn_level;
    bit test_mode_level;

    // DRIVEN TRANSFERS
    update_item_t update_queue [2][$];
    arm_item_t    arm_queue [$];
    snoop_item_t  snoop_queue [$];
    bit           update_presented [2];
    update_item_t update_slot [2] = '{default: '{default: '0}};
    longint       update_present_cycle [2];
    bit           arm_presented;
    arm_item_t    arm_slot = '{default: '0};
    bit           snoop_presented;
    snoop_item_t  snoop_slot = '{default: '0};
    logic [SNP_ID_W-1:0] snoop_slot_id = '0;
    logic [SNP_ID_W-1:0] next_snoop_id = '0;
    bit           snoop_response_ready;

    // RECORDS FOR DIRECTED TESTS
    longint     update_accept_cycle [addr_t];
    longint     port_accept_cycle [2];         // last update accepted on each port
    longint     update_stall_of [addr_t];      // cycles the last update of the word waited
    longint     arm_accept_cycle [int];
    longint     snoop_accept_cycle [addr_t];
    logic [2:0] snoop_result [addr_t];         // hit, armed, filling of the last response
    int         responses_for [addr_t];
    int         update_stall_cycles [2];
    longint     last_activity_cycle;
    int         snoop_latency_worst;
    int         snoop_latency_count;
    refill_id_t last_rfq_id;
    refill_id_t rfq_id_of [addr_t];            // id of the last refill request for the word
    reset_request_t reset_requests [$];        // refill requests taken while a core reset starts or acts

    // REFILL GENERATIONS
    int                   requests_owed [int][$];         // core resets before each request taken and not answered, by id
    bit [GENERATIONS-1:0] generation_exact;               // values whose count in the engine is known
    bit [GENERATIONS-1:0] owed_since_fall [$];            // owed values at each edge from the fall of rst_n to the reset acting
    bit [GENERATIONS-1:0] generation_choices;             // values that the first request after the last core reset may carry
    bit                   generation_held;                // every value owed when the last core reset acted, none answered since
    bit                   generation_open;                // the choice waits for a value to be answered
    addr_t                generation_holds [GENERATIONS][$];   // held refills, by generation
    int                   generation_left = -1;           // current before the last core reset, -1 if unknown
    int                   generation_now = -1;            // seen since the last core reset, -1 if none
    int                   generation_current = -1;        // seen or known to be taken, -1 if unknown
    int                   power_up_cycles;                // edges of clk with both resets low so far
    bit [GENERATIONS-1:0] power_up_dropped;               // values owed while they were low

    // RESET STATE
    bit     core_reset_falling;                // rst_n low, the reset not acting yet
    bit     core_reset_active;
    longint core_reset_act_cycle;
    real    core_reset_act_time;
    bit     core_reset_seen_low;
    longint core_reset_fall_cycle;
    longint core_reset_rise_cycle;
    real    core_reset_end_time;
    int     core_resets;
    int     reset_ready_edges;                 // edges with a ready high during the reset
    int     reset_valid_edges;
    int     axi_edges_after_reset;
    int     axi_edges_in_reset;
    int     axi_edges_total;
    longint last_axi_cycle;                    // the last edge of clk at which axi_aclk rose
    bit     axi_reset_seen;
    int     ar_accept_after_reset;             // AXI edges from the end of the AXI reset
    real    ar_accept_time;
    real    aw_accept_time;
    real    write_response_time;
    real    core_reset_fall_time;

    // CHECK STATE
    longint last_snoop_accept = -100;
    longint response_stall_cycle = -100;
    longint latency_reported_cycle = -1;
    bit     ntf_held;
    logic [INDEX_W+2+NTF_VALUE_W-1:0] ntf_held_payload;
    bit     rfq_held;
    logic [RFD_ID_W+ADDR_W-1:0] rfq_held_payload;
    bit     response_held;
    logic [SNP_ID_W+2:0] response_held_payload;

    // TRAFFIC GENERATORS
    traffic_t traffic = TRAFFIC_NONE;
    addr_t    working_set [NUM_SLICES][$];
    addr_t    crowded_set [NUM_SLICES][$];     // words of one set, more than its ways
    int       update_percent       = 100;
    int       add_percent          = 60;
    int       arm_percent          = 3;
    int       snoop_percent        = 2;
    int       snoop_write_percent  = 50;
    int       hot_slice_percent    = 0;
    int       hot_slice            = 0;
    int unsigned spread_counter;
    int       generator_bubbles;
    int unsigned next_key = 1;
    int       next_index = 1;

    // WORKLOAD MEASUREMENT
    bit       measuring;
    longint   window_updates;
    longint   updates_accepted;                // on both ports since the start

    function new(real period);
      period_ns        = period;
      model            = new();
      host             = new(model);
      axi              = new(model);
      response_pattern = new();
    endfunction

    function void mismatch(string port, string expected, string got);
      model.mismatch(port, expected, got);
    endfunction

    // CLOCK EDGE
    function void edge_step(core_sample_t sample, output core_drive_t drive);
      cycle++;
      model.cycle = cycle;
      track_core_reset(sample);
      monitor_core(sample);
      track_power_up(sample);
      check_core(sample);
      if (sample.axi_aclk === 1'b1) axi_step(sample);
      drive_core();
      drive_outputs(drive);
    endfunction

    function void drive_outputs(output core_drive_t drive);
      drive.upd0_valid    = update_presented[0];
      drive.upd0_op       = update_slot[0].op;
      drive.upd0_addr     = update_slot[0].addr;
      drive.upd0_operand  = update_slot[0].operand;
      drive.upd1_valid    = update_presented[1];
      drive.upd1_op       = update_slot[1].op;
      drive.upd1_addr     = update_slot[1].addr;
      drive.upd1_operand  = update_slot[1].operand;
      drive.arm_valid     = arm_presented;
      drive.arm_addr      = arm_slot.addr;
      drive.arm_cond      = arm_slot.cond;
      drive.arm_operand   = arm_slot.operand;
      drive.arm_index     = INDEX_W'(arm_slot.index);
      drive.snp_valid     = snoop_presented;
      drive.snp_addr      = snoop_slot.addr;
      drive.snp_id        = snoop_slot_id;
      drive.snp_rsp_ready = snoop_response_ready;
      drive.rfd_valid     = host.rfd_valid;
      drive.rfd_id        = host.rfd_id;
      drive.rfd_data      = host.rfd_data;
      drive.rfq_ready     = host.rfq_ready;
      drive.ntf_ready     = host.ntf_ready;
      drive.awvalid       = axi.awvalid;
      drive.awaddr        = axi.awaddr;
      drive.wvalid        = axi.wvalid;
      drive.wdata         = axi.wdata;
      drive.wstrb         = axi.wstrb;
      drive.bready        = axi.bready;
      drive.arvalid       = axi.arvalid;
      drive.araddr        = axi.araddr;
      drive.rready        = axi.rready;
    endfunction

    // CORE RESET TRACKING
    // Nothing is judged until the first reset has reached every register.
    function longint power_up_grace();
      return core_resets == 1 ? 8 : 0;
    endfunction

    function bit any_core_ready(core_sample_t sample);
      return sample.upd0_ready === 1'b1 || sample.upd1_ready === 1'b1 || sample.arm_ready === 1'b1 ||
             sample.snp_ready === 1'b1 || sample.rfd_ready === 1'b1;
    endfunction

    function void check_first_transfer(string port, logic valid, logic ready);
      if (valid === 1'b1 && ready !== 1'b1) begin
        mismatch(port, $sformatf("a transfer presented in the first cycle after the reset (cycle %0d) accepted", cycle),
                 "ready low");
      end
    endfunction

    function bit in_core_reset();
      return core_reset_falling || core_reset_active;
    endfunction

    // The reset acts at the fifth rising edge of clk after rst_n falls, once
    // its synchronizer has passed it on. Transfers in the four edges before
    // may be lost, so the model forgets them at that edge.
    function void track_core_reset(core_sample_t sample);
      if (sample.rst_n !== 1'b1 && !in_core_reset()) begin
        core_reset_falling    = 1'b1;
        core_reset_fall_cycle = cycle;
        core_reset_fall_time  = $realtime;
        owed_since_fall.delete();
      end
      if (core_reset_falling) owed_since_fall.push_back(owed_generations());
      if (core_reset_falling && cycle - core_reset_fall_cycle >= 4) begin
        core_reset_falling   = 1'b0;
        core_reset_active    = 1'b1;
        core_reset_act_cycle = cycle;
        core_reset_act_time  = $realtime;
        reset_ready_edges    = 0;
        reset_valid_edges    = 0;
        core_resets++;
        model.core_reset();
        generation_step();
      end
      if (!core_reset_active) return;

      if (sample.rst_n !== 1'b1) begin
        core_reset_seen_low = 1'b1;
        if (any_core_ready(sample) && cycle - core_reset_fall_cycle >= power_up_grace()) begin
          if (reset_ready_edges == 0) begin
            mismatch("ready", $sformatf("every core ready low from the fifth edge after rst_n fell (cycle %0d)",
                                        core_reset_act_cycle),
                     $sformatf("upd0 %b upd1 %b arm %b snp %b rfd %b at edge %0d after it fell", sample.upd0_ready,
                               sample.upd1_ready, sample.arm_ready, sample.snp_ready, sample.rfd_ready,
                               cycle - core_reset_fall_cycle + 1));
          end
          reset_ready_edges++;
        end
      end else begin
        if (core_reset_seen_low) begin
          core_reset_seen_low   = 1'b0;
          core_reset_rise_cycle = cycle;
        end
        if (any_core_ready(sample)) begin
          if (reset_ready_edges > 1 || reset_valid_edges > 1) begin
            model.note($sformatf("readies were high at %0d and valids at %0d edges of the reset",
                                 reset_ready_edges, reset_valid_edges));
          end
          core_reset_active   = 1'b0;
          core_reset_end_time = $realtime;
          model.note($sformatf("core reset ended %0d cycles after rst_n rose", cycle - core_reset_rise_cycle));
          if (cycle - core_reset_rise_cycle > SWEEP_CYCLES) begin
            mismatch("ready", $sformatf("the core reset ended at most %0d cycles after rst_n rose", SWEEP_CYCLES),
                     $sformatf("%0d cycles", cycle - core_reset_rise_cycle));
          end
          check_first_transfer("upd0_ready", sample.upd0_valid, sample.upd0_ready);
          check_first_transfer("upd1_ready", sample.upd1_valid, sample.upd1_ready);
          check_first_transfer("arm_ready", sample.arm_valid, sample.arm_ready);
          check_first_transfer("snp_ready", sample.snp_valid, sample.snp_ready);
          check_first_transfer("rfd_ready", sample.rfd_valid, sample.rfd_ready);
          return;
        end else if (cycle - core_reset_rise_cycle > SWEEP_CYCLES + 30) begin
          mismatch("ready", $sformatf("the core reset ended at most %0d cycles after rst_n rose", SWEEP_CYCLES),
                   "no ready high 300 cycles after it rose");
          core_reset_active = 1'b0;
          return;
        end
      end
      if (cycle - core_reset_fall_cycle >= power_up_grace() &&
          (sample.ntf_valid === 1'b1 || sample.rfq_valid === 1'b1 || sample.snp_rsp_valid === 1'b1)) begin
        if (reset_valid_edges == 0) begin
          mismatch("valid", $sformatf("ntf_valid, rfq_valid and snp_rsp_valid low from the fifth edge after rst_n fell (cycle %0d)",
                                      core_reset_act_cycle),
                   $sformatf("ntf %b rfq %b snp_rsp %b at edge %0d after it fell", sample.ntf_valid, sample.rfq_valid,
                             sample.snp_rsp_valid, cycle - core_reset_fall_cycle + 1));
        end
        reset_valid_edges++;
      end
    endfunction

    // REFILL GENERATION CHECK
    // Every core reset holds the generation until some value has nothing
    // owed, and it then takes the nearest such value after the one it left.
    // A reset that finds all 16 owed lets no request leave until the host has
    // answered every request owed under one value, and that value is taken.
    // Requests taken at the four edges before the reset acts carry the old
    // value and are owed from before the reset. The choice may fall at any of
    // those edges, so the owed values of each give one possible choice.
    function int generation_of(refill_id_t id);
      return int'(id[RFD_ID_W-1 -: GEN_W]);
    endfunction

    // Values with a request owed, or with one owed from before the last core reset.
    function bit [GENERATIONS-1:0] owed_generations(bit before_reset = 1'b0);
      bit [GENERATIONS-1:0] owed;
      int                   generation;
      int                   resets [$];
      owed = '0;
      // The index goes through a variable, because Verilator drops a
      // bit-select write whose index is a function call.
      foreach (requests_owed[id]) begin
        generation = generation_of(refill_id_t'(id));
        resets     = requests_owed[id];
        foreach (resets[position]) if (!before_reset || resets[position] < core_resets) owed[generation] = 1'b1;
      end
      return owed;
    endfunction

    // The value left is taken again only if no other is free.
    function int nearest_free(bit [GENERATIONS-1:0] owed, int left);
      int value;
      for (int step = 1; step <= GENERATIONS; step++) begin
        value = (left + step) % GENERATIONS;
        if (!owed[value]) return value;
      end
      return -1;
    endfunction

    function int only_value(bit [GENERATIONS-1:0] values);
      if ($countones(values) != 1) return -1;
      for (int value = 0; value < GENERATIONS; value++) if (values[value]) return value;
      return -1;
    endfunction

    function string generation_list(bit [GENERATIONS-1:0] values);
      string text;
      text = "";
      for (int value = 0; value < GENERATIONS; value++) begin
        if (values[value]) text = {text, text == "" ? "" : " ", $sformatf("%0d", value)};
      end
      return text == "" ? "none" : text;
    endfunction

    function void generation_step();
      bit [GENERATIONS-1:0] later;
      int                   choice;

      generation_left    = generation_current;
      generation_current = -1;
      generation_now     = -1;
      generation_choices = '0;

      // Only the value left gains requests before the reset acts, and one
      // taken late rules it out at the earlier edges too.
      later = '0;
      for (int position = owed_since_fall.size() - 1; position >= 0; position--) begin
        later |= owed_since_fall[position];
        if (later == '1) continue;
        if (generation_left < 0) begin
          generation_choices |= ~later;
        end else begin
          choice = nearest_free(later, generation_left);
          generation_choices[choice] = 1'b1;
        end
      end
      generation_held = owed_since_fall[$] == '1;
      generation_open = generation_held;
      if (generation_exact == '1) generation_current = only_value(generation_choices);
      if (trace) model.note($sformatf("core reset leaves generation %0d, owed %s, may take %s", generation_left,
                                      generation_list(owed_since_fall[$]),
                                      generation_held ? "the first value answered" : generation_list(generation_choices)));
    endfunction

    function void refill_request_generation(refill_id_t id);
      bit [GENERATIONS-1:0] owed_before;
      int                   generation;

      generation = generation_of(id);
      if (generation_now >= 0) begin
        if (generation != generation_now) begin
          mismatch("rfq_id", $sformatf("generation %0d, as in every request since the core reset", generation_now),
                   $sformatf("generation %0d in request %h", generation, id));
        end
      end else begin
        owed_before = owed_generations(1'b1);
        if (trace) model.note($sformatf("generation %0d after the core reset, owed from before it %s", generation,
                                        generation_list(owed_before)));
        if (generation_held) begin
          mismatch("rfq_valid", $sformatf("no refill request before the host answers every request of one generation value, all 16 owed since the core reset acted at cycle %0d",
                                          core_reset_act_cycle),
                   $sformatf("request %h with generation %0d", id, generation));
        end else if (owed_before[generation]) begin
          mismatch("rfq_id", $sformatf("a generation with no request owed from before the core reset (owed %s)",
                                       generation_list(owed_before)),
                   $sformatf("generation %0d in request %h", generation, id));
        end else if (generation_exact == '1 && !generation_choices[generation]) begin
          mismatch("rfq_id", $sformatf("generation %s, the %s after %0d", generation_list(generation_choices),
                                       owed_since_fall[$] == '1 ? "first value answered in full" : "nearest value with nothing owed",
                                       generation_left),
                   $sformatf("generation %0d in request %h", generation, id));
        end
        generation_now     = generation;
        generation_current = generation;
        generation_held    = 1'b0;
        generation_open    = 1'b0;
        // a value taken had nothing owed in the engine either
        generation_exact[generation] = 1'b1;
      end
      requests_owed[int'(id)].push_back(core_resets);
    endfunction

    // During a hold, the first value whose requests are all answered is taken.
    function void refill_answer_generation(refill_id_t id);
      bit [GENERATIONS-1:0] owed_before;
      int                   generation;

      if (!requests_owed.exists(int'(id))) return;
      void'(requests_owed[int'(id)].pop_front());
      if (requests_owed[int'(id)].size() == 0) requests_owed.delete(int'(id));

      generation  = generation_of(id);
      owed_before = owed_generations(1'b1);
      if (!generation_open || owed_before[generation]) return;
      generation_choices[generation] = 1'b1;
      generation_held = 1'b0;
      if (generation_exact[generation]) generation_open = 1'b0;
      if (generation_exact == '1) generation_current = generation;
      if (trace) model.note($sformatf("generation %0d answered in full during the hold", generation));
    endfunction

    // POWER-UP RESET
    // Whenever both resets are low the engine may clear its counts, so the
    // host drops every request taken up to then. Low together for four AXI
    // cycles, they clear the counts.
    localparam int POWER_UP_CYCLES = 8;             // edges of clk, four AXI cycles

    function void track_power_up(core_sample_t sample);
      int choice;
      if (sample.rst_n === 1'b1 || sample.axi_aresetn === 1'b1) begin
        // a shorter overlap may leave a count owed for good
        if (power_up_cycles > 0 && power_up_cycles < POWER_UP_CYCLES) generation_exact &= ~power_up_dropped;
        power_up_cycles = 0;
        return;
      end
      if (power_up_cycles == 0) power_up_dropped = '0;
      power_up_cycles++;
      power_up_dropped |= owed_generations();
      requests_owed.delete();
      host.power_up_reset();
      model.power_up_reset();
      foreach (generation_holds[generation]) generation_holds[generation].delete();
      if (generation_open) begin
        if (generation_left < 0) begin
          generation_choices = '1;
        end else begin
          choice = nearest_free('0, generation_left);
          generation_choices[choice] = 1'b1;
        end
        generation_held = 1'b0;
        generation_open = 1'b0;
      end
      if (power_up_cycles == POWER_UP_CYCLES) generation_exact = '1;
    endfunction

    // TRANSFER MONITOR
    function void monitor_core(core_sample_t sample);
      bit    valid;
      bit    ready;
      addr_t addr;

      // updates, in acceptance order upd0, upd1, arm, rfd
      for (int port = 0; port < 2; port++) begin
        valid = (port == 0) ? sample.upd0_valid : sample.upd1_valid;
        ready = (port == 0) ? sample.upd0_ready === 1'b1 : sample.upd1_ready === 1'b1;
        if (valid && ready) begin
          addr = update_slot[port].addr;
          if (trace) model.note($sformatf("upd%0d %s %h %0d", port, update_slot[port].op ? "ADD" : "SET", addr,
                                          update_slot[port].operand));
          model.accept_update(update_slot[port].op, addr, update_slot[port].operand, !core_reset_active);
          update_accept_cycle[addr] = cycle;
          port_accept_cycle[port]   = cycle;
          update_stall_of[addr]     = cycle - update_present_cycle[port];
          update_presented[port]    = 1'b0;
          if (measuring) window_updates++;
          updates_accepted++;
        end else if (valid) begin
          update_stall_cycles[port]++;
        end
      end

      // an arm taken during the core reset is flagged above and then lost
      if (sample.arm_valid && sample.arm_ready === 1'b1) begin
        if (trace) model.note($sformatf("arm %h %s %0d index %0d", arm_slot.addr, cond_name(arm_slot.cond),
                                        arm_slot.operand, arm_slot.index));
        if (core_reset_active) model.pending_arms[arm_slot.addr]--;
        else model.accept_arm(arm_slot.addr, arm_slot.cond, arm_slot.operand, arm_slot.index);
        arm_accept_cycle[arm_slot.index] = cycle;
        arm_presented = 1'b0;
      end

      if (sample.rfd_valid && sample.rfd_ready === 1'b1) begin
        if (trace) model.note($sformatf("rfd %h %h data %0d", host.rfd_id, host.rfd_addr, host.rfd_data));
        refill_answer_generation(host.rfd_id);
        host.rfd_accepted(cycle);
        last_activity_cycle = cycle;
      end

      if (sample.snp_valid && sample.snp_ready === 1'b1) begin
        if (last_snoop_accept == cycle - 1) begin
          mismatch("snp_ready", "at most one snoop every two cycles",
                   $sformatf("snoops accepted at %0d and %0d", cycle - 1, cycle));
        end
        if (trace) model.note($sformatf("snp %h id %h%s", snoop_slot.addr, sample.snp_id,
                                        snoop_slot.write ? $sformatf(" after a write of %0d", snoop_slot.value) : ""));
        // a snoop taken during the core reset is flagged above and gets no response
        if (core_reset_active) begin
          if (snoop_slot.write) model.pending_snoop_writes[snoop_slot.addr]--;
        end else begin
          model.accept_snoop(sample.snp_id, snoop_slot.addr, snoop_slot.write);
        end
        snoop_accept_cycle[snoop_slot.addr] = cycle;
        last_snoop_accept = cycle;
        snoop_presented = 1'b0;
      end

      // refill requests taken during a core reset
      if (in_core_reset() && sample.rfq_valid === 1'b1 && sample.rfq_ready) begin
        reset_requests.push_back('{edge_after_fall: int'(cycle - core_reset_fall_cycle + 1), id: sample.rfq_id,
                                   addr: sample.rfq_addr});
      end

      // engine outputs, which the checks above flag during the core reset and
      // which mean nothing before the first reset has acted
      if (core_reset_active || (core_reset_falling && core_resets == 0)) return;
      if (sample.ntf_valid === 1'b1 && sample.ntf_ready) begin
        if (trace) model.note($sformatf("ntf index %0d %s %0d", sample.ntf_index, status_name(sample.ntf_status),
                                        sample.ntf_value));
        model.notification(sample.ntf_index, sample.ntf_status, sample.ntf_value);
        last_activity_cycle = cycle;
      end

      if (sample.rfq_valid === 1'b1 && sample.rfq_ready) begin
        if (trace) model.note($sformatf("rfq %h %h", sample.rfq_id, sample.rfq_addr));
        model.refill_request(sample.rfq_id, sample.rfq_addr);
        refill_request_generation(sample.rfq_id);
        host.rfq_accepted(sample.rfq_id, sample.rfq_addr, cycle);
        last_rfq_id = sample.rfq_id;
        rfq_id_of[sample.rfq_addr] = sample.rfq_id;
        last_activity_cycle = cycle;
      end

      if (sample.snp_rsp_valid === 1'b1 && sample.snp_rsp_ready) begin
        if (trace) model.note($sformatf("snp_rsp id %h hit %b armed %b filling %b", sample.snp_rsp_id, sample.snp_rsp_hit,
                                        sample.snp_rsp_armed, sample.snp_rsp_filling));
        if (model.snoops.size() > 0) begin
          addr = model.snoops[0].addr;
          snoop_result[addr]  = {sample.snp_rsp_hit, sample.snp_rsp_armed, sample.snp_rsp_filling};
          responses_for[addr] = responses_for.exists(addr) ? responses_for[addr] + 1 : 1;
          if (response_stall_cycle < model.snoops[0].cycle) begin
            if (cycle - model.snoops[0].cycle > SNOOP_LATENCY) begin
              mismatch("snp_rsp_valid", $sformatf("the response to snoop %h (cycle %0d) within %0d cycles",
                                                   model.snoops[0].id, model.snoops[0].cycle, SNOOP_LATENCY),
                       $sformatf("%0d cycles", cycle - model.snoops[0].cycle));
            end
            if (cycle - model.snoops[0].cycle > snoop_latency_worst) snoop_latency_worst = cycle - model.snoops[0].cycle;
            snoop_latency_count++;
          end
        end
        model.snoop_response(sample.snp_rsp_id, sample.snp_rsp_hit, sample.snp_rsp_armed, sample.snp_rsp_filling);
        last_activity_cycle = cycle;
      end
    endfunction

    // PROTOCOL CHECKS
    function void check_core(core_sample_t sample);
      logic [INDEX_W+2+NTF_VALUE_W-1:0] ntf_payload;
      logic [RFD_ID_W+ADDR_W-1:0]       rfq_payload;
      logic [SNP_ID_W+2:0]              response_payload;

      if (!sample.snp_rsp_ready) response_stall_cycle = cycle;

      // snoop bound, also for a response that never comes
      if (model.snoops.size() > 0 && response_stall_cycle < model.snoops[0].cycle &&
          cycle - model.snoops[0].cycle > SNOOP_LATENCY && latency_reported_cycle != model.snoops[0].cycle) begin
        latency_reported_cycle = model.snoops[0].cycle;
        mismatch("snp_rsp_valid", $sformatf("the response to snoop %h (cycle %0d) within %0d cycles",
                                             model.snoops[0].id, model.snoops[0].cycle, SNOOP_LATENCY),
                 "none yet");
      end

      // snp_ready waits for nothing but pacing and room for responses
      if (!in_core_reset() && sample.snp_valid && sample.snp_ready !== 1'b1 && last_snoop_accept != cycle - 1 &&
          response_stall_cycle < cycle - 12) begin
        mismatch("snp_ready", "high one cycle after the last snoop, with the response port free", "low");
      end

      // payloads hold until the transfer
      ntf_payload = {sample.ntf_index, sample.ntf_status, sample.ntf_value};
      rfq_payload = {sample.rfq_id, sample.rfq_addr};
      response_payload = {sample.snp_rsp_id, sample.snp_rsp_hit, sample.snp_rsp_armed, sample.snp_rsp_filling};
      if (!in_core_reset()) begin
        if (ntf_held && (sample.ntf_valid !== 1'b1 || ntf_payload !== ntf_held_payload)) begin
          mismatch("ntf_valid", $sformatf("valid and payload %h held until the transfer", ntf_held_payload),
                   $sformatf("valid %b payload %h", sample.ntf_valid, ntf_payload));
        end
        if (rfq_held && (sample.rfq_valid !== 1'b1 || rfq_payload !== rfq_held_payload)) begin
          mismatch("rfq_valid", $sformatf("valid and payload %h held until the transfer", rfq_held_payload),
                   $sformatf("valid %b payload %h", sample.rfq_valid, rfq_payload));
        end
        if (response_held && (sample.snp_rsp_valid !== 1'b1 || response_payload !== response_held_payload)) begin
          mismatch("snp_rsp_valid", $sformatf("valid and payload %h held until the transfer", response_held_payload),
                   $sformatf("valid %b payload %h", sample.snp_rsp_valid, response_payload));
        end
        if ($isunknown({sample.upd0_ready, sample.upd1_ready, sample.arm_ready, sample.snp_ready, sample.rfd_ready,
                        sample.ntf_valid, sample.rfq_valid, sample.snp_rsp_valid})) begin
          mismatch("control", "known ready and valid outputs after reset",
                   $sformatf("upd0 %b upd1 %b arm %b snp %b rfd %b ntf %b rfq %b rsp %b", sample.upd0_ready,
                             sample.upd1_ready, sample.arm_ready, sample.snp_ready, sample.rfd_ready, sample.ntf_valid,
                             sample.rfq_valid, sample.snp_rsp_valid));
        end
        if (sample.ntf_valid === 1'b1 && $isunknown(ntf_payload)) begin
          mismatch("ntf", "a known notification", $sformatf("%h", ntf_payload));
        end
        if (sample.rfq_valid === 1'b1 && $isunknown(rfq_payload)) begin
          mismatch("rfq", "a known refill request", $sformatf("%h", rfq_payload));
        end
        if (sample.snp_rsp_valid === 1'b1 && $isunknown(response_payload)) begin
          mismatch("snp_rsp", "a known snoop response", $sformatf("%h", response_payload));
        end
      end
      ntf_held = sample.ntf_valid === 1'b1 && !sample.ntf_ready && !in_core_reset();
      ntf_held_payload = ntf_payload;
      rfq_held = sample.rfq_valid === 1'b1 && !sample.rfq_ready && !in_core_reset();
      rfq_held_payload = rfq_payload;
      response_held = sample.snp_rsp_valid === 1'b1 && !sample.snp_rsp_ready && !in_core_reset();
      response_held_payload = response_payload;

      if (cycle > WATCHDOG_CYCLES) begin
        mismatch("watchdog", $sformatf("the test done within %0d cycles", WATCHDOG_CYCLES), "still running");
        finish_run();
      end
    endfunction

    // AXI EDGE
    // axi_aclk rises with this edge of clk.
    function void axi_step(core_sample_t sample);
      axi_edges_total++;
      last_axi_cycle = cycle;
      if (sample.s_axi_arvalid === 1'b1 && sample.axi.arready === 1'b1) begin
        ar_accept_after_reset = axi_edges_after_reset + 1;
        ar_accept_time        = $realtime;
      end
      if (axi.awvalid && sample.axi.awready === 1'b1) aw_accept_time = $realtime;
      if (axi.bready && sample.axi.bvalid === 1'b1) write_response_time = $realtime;
      if (sample.axi_aresetn !== 1'b1) begin
        axi_edges_after_reset = 0;
        axi_edges_in_reset++;
        axi_reset_seen = 1'b1;
      end else begin
        axi_edges_after_reset++;
        axi_edges_in_reset = 0;
      end
      // low from the third AXI edge after the fall to the second after the rise
      if (axi_reset_seen && axi_edges_after_reset <= 2 && axi_edges_total > 4 &&
          (sample.axi_aresetn === 1'b1 || axi_edges_in_reset >= 3) &&
          (sample.axi.awready === 1'b1 || sample.axi.wready === 1'b1 || sample.axi.arready === 1'b1 ||
           sample.axi.bvalid === 1'b1 || sample.axi.rvalid === 1'b1)) begin
        mismatch("s_axi", "ready and valid outputs low from the third AXI edge after axi_aresetn falls to the second after it rises",
                 $sformatf("awready %b wready %b arready %b bvalid %b rvalid %b", sample.axi.awready,
                           sample.axi.wready, sample.axi.arready, sample.axi.bvalid, sample.axi.rvalid));
      end
      if (core_reset_active && cycle > core_reset_act_cycle && cycle - core_reset_fall_cycle >= power_up_grace() &&
          (sample.axi.awready === 1'b1 || sample.axi.wready === 1'b1 || sample.axi.arready === 1'b1)) begin
        mismatch("s_axi", "awready, wready and arready low from the AXI edge after the core reset acts",
                 $sformatf("awready %b wready %b arready %b", sample.axi.awready, sample.axi.wready,
                           sample.axi.arready));
      end
      if (axi_edges_after_reset > 2 && $isunknown({sample.axi.awready, sample.axi.wready, sample.axi.arready,
                                                    sample.axi.bvalid, sample.axi.rvalid})) begin
        mismatch("s_axi", "known ready and valid outputs", $sformatf("awready %b wready %b arready %b bvalid %b rvalid %b",
                 sample.axi.awready, sample.axi.wready, sample.axi.arready, sample.axi.bvalid, sample.axi.rvalid));
      end
      if (axi_edges_after_reset > 2 && sample.axi.bvalid === 1'b1 && !axi.write_busy) begin
        mismatch("s_axi_bvalid", "no write response without a write in progress", "bvalid high");
      end
      if (axi_edges_after_reset > 2 && sample.axi.rvalid === 1'b1 && !axi.read_busy) begin
        mismatch("s_axi_rvalid", "no read data without a read in progress", "rvalid high");
      end
      axi.edge_step(sample.axi);
    endfunction

    // DRIVERS

    // The receive pipeline writes host memory when it presents an update. A
    // word is never presented on both ports at once unless both are ADDs,
    // which commute, so memory and acceptance order agree.
    function bit update_order_ok(int port, bit op, addr_t addr);
      int other;
      other = 1 - port;
      if (!model.may_present_update(addr)) return 1'b0;
      if (update_presented[other] && update_slot[other].addr == addr && !(op && update_slot[other].op)) return 1'b0;
      return 1'b1;
    endfunction

    function void drive_update(int port);
      update_item_t item;
      if (update_presented[port]) return;
      if (update_queue[port].size() > 0) begin
        item = update_queue[port][0];
        if (item.not_before > cycle + 1) return;
        if (!item.unordered && !update_order_ok(port, item.op, item.addr)) return;
        void'(update_queue[port].pop_front());
      end else if (traffic != TRAFFIC_NONE) begin
        if (!generate_update(port, item)) return;
      end else begin
        return;
      end
      model.present_update(item.op, item.addr, item.operand);
      update_slot[port]          = item;
      update_presented[port]     = 1'b1;
      update_present_cycle[port] = cycle + 1;
    endfunction

    function void drive_arm();
      arm_item_t item;
      if (arm_presented) return;
      if (arm_queue.size() > 0) begin
        item = arm_queue[0];
        if (item.not_before > cycle + 1) return;
        if (!item.unordered && !model.may_present_arm(item.addr)) return;
        void'(arm_queue.pop_front());
      end else if (traffic != TRAFFIC_NONE && random_chance(arm_percent)) begin
        if (!generate_arm(item)) return;
      end else begin
        return;
      end
      model.present_arm(item.addr);
      arm_slot      = item;
      arm_presented = 1'b1;
    endfunction

    // A snoop models a processor write: host memory is written, then the
    // word is snooped.
    function void drive_snoop();
      snoop_item_t item;
      if (snoop_presented) return;
      if (snoop_queue.size() > 0) begin
        item = snoop_queue[0];
        if (item.not_before > cycle + 1) return;
        if (item.write && !item.unordered && !model.may_write_and_snoop(item.addr)) return;
        void'(snoop_queue.pop_front());
      end else if (traffic != TRAFFIC_NONE && random_chance(snoop_percent)) begin
        if (!generate_snoop(item)) return;
      end else begin
        return;
      end
      if (item.write) model.present_snoop_write(item.addr, item.value);
      snoop_slot      = item;
      snoop_slot_id   = next_snoop_id;
      snoop_presented = 1'b1;
      next_snoop_id++;
    endfunction

    function void drive_core();
      // refill data is chosen before new updates are presented, so its data
      // never includes them
      host.step(cycle);
      drive_update(0);
      drive_update(1);
      drive_arm();
      drive_snoop();
      snoop_response_ready = response_pattern.next();
    endfunction

    // TRAFFIC GENERATORS
    function int unsigned pick_slice();
      if (traffic == TRAFFIC_WORKLOAD) return spread_counter % NUM_SLICES;
      if (hot_slice_percent > 0 && random_chance(hot_slice_percent)) return hot_slice;
      return random_below(NUM_SLICES);
    endfunction

    function addr_t pick_word(int unsigned slice);
      return working_set[slice][random_below(working_set[slice].size())];
    endfunction

    function bit generate_update(int port, output update_item_t item);
      int unsigned slice;
      if (traffic == TRAFFIC_RANDOM && !random_chance(update_percent)) return 1'b0;
      slice = pick_slice();
      item.op         = random_chance(add_percent);
      item.operand    = item.op ? word_t'(1 + random_below(4)) : word_t'(random_below(4096));
      item.not_before = 0;
      item.unordered  = 1'b0;
      for (int attempt = 0; attempt < 6; attempt++) begin
        item.addr = pick_word(slice);
        if (update_order_ok(port, item.op, item.addr)) begin
          if (traffic == TRAFFIC_WORKLOAD) spread_counter++;
          return 1'b1;
        end
      end
      generator_bubbles++;
      return 1'b0;
    endfunction

    // Indices step by a large odd number, so that every bit of the stored
    // index is seen both ways and no index comes back before all 65,536 have
    // been used.
    function int new_index();
      do begin
        next_index = (next_index + 40503) % 65536;
      end while (model.index_live(next_index) || next_index == 0);
      return next_index;
    endfunction

    function bit generate_arm(output arm_item_t item);
      word_t value;
      int unsigned slice;
      slice = random_below(NUM_SLICES);
      // waits that hold for long in the crowded set, to fill its ways
      if (traffic == TRAFFIC_RANDOM && crowded_set[slice].size() > 0 && random_chance(30)) begin
        item.addr = crowded_set[slice][random_below(crowded_set[slice].size())];
        if (!model.may_present_arm(item.addr)) return 1'b0;
        item.cond    = COND_EQ;
        item.operand = NEVER + random_below(1000);
      end else begin
        item.addr = pick_word(slice);
        if (!model.may_present_arm(item.addr)) return 1'b0;
        value = model.last_value(item.addr);
        item.cond = 2'(random_below(4));
        case (item.cond)
          COND_EQ: item.operand = value + 1 + random_below(3);
          COND_GE: item.operand = value + 1 + random_below(600);
          COND_NE: item.operand = value;
          // a MASKED wait also names bits that the word never takes
          default: item.operand = (word_t'(1) << random_below(12)) | HIGH_BITS;
        endcase
      end
      item.index      = new_index();
      item.not_before = 0;
      item.unordered  = 1'b0;
      return 1'b1;
    endfunction

    function bit generate_snoop(output snoop_item_t item);
      item.addr       = pick_word(random_below(NUM_SLICES));
      item.write      = random_chance(snoop_write_percent);
      item.value      = word_t'(random_below(4096));
      item.not_before = 0;
      item.unordered  = 1'b0;
      if (item.write && !model.may_write_and_snoop(item.addr)) item.write = 1'b0;
      return 1'b1;
    endfunction

    function addr_t new_word(int unsigned slice, int unsigned set);
      next_key++;
      return address_in(slice, set, next_key);
    endfunction

    function void build_working_set(int words_per_slice, int crowded_words);
      for (int slice = 0; slice < NUM_SLICES; slice++) begin
        working_set[slice].delete();
        for (int word = 0; word < words_per_slice; word++) begin
          working_set[slice].push_back(new_word(slice, random_below(256)));
        end
        // a crowded set gives SET_FULL and replacement
        crowded_set[slice].delete();
        for (int word = 0; word < crowded_words; word++) begin
          crowded_set[slice].push_back(new_word(slice, 13));
          working_set[slice].push_back(crowded_set[slice][word]);
        end
      end
    endfunction

    // TEST HELPERS
    task tick(int count = 1);
      repeat (count) @(core_fall);
    endtask

    function void send_update(int port, bit op, addr_t addr, word_t operand, longint not_before = 0,
                              bit unordered = 1'b0);
      update_queue[port].push_back('{op: op, addr: addr, operand: operand, not_before: not_before,
                                     unordered: unordered});
    endfunction

    function void send_arm(addr_t addr, logic [1:0] cond, word_t operand, int index, longint not_before = 0,
                           bit unordered = 1'b0);
      arm_queue.push_back('{addr: addr, cond: cond, operand: operand, index: index, not_before: not_before,
                            unordered: unordered});
    endfunction

    function void send_snoop(addr_t addr, bit write = 1'b0, word_t value = 0, longint not_before = 0,
                             bit unordered = 1'b0);
      snoop_queue.push_back('{addr: addr, write: write, value: value, not_before: not_before, unordered: unordered});
    endfunction

    function bit inputs_idle();
      return update_queue[0].size() == 0 && update_queue[1].size() == 0 && arm_queue.size() == 0 &&
             snoop_queue.size() == 0 && !update_presented[0] && !update_presented[1] && !arm_presented &&
             !snoop_presented;
    endfunction

    task wait_inputs_idle(int timeout = 5000);
      int waited;
      for (waited = 0; waited < timeout && !inputs_idle(); waited++) tick();
      if (!inputs_idle()) begin
        mismatch("ready", $sformatf("every queued transfer accepted within %0d cycles", timeout),
                 $sformatf("upd0 %0d upd1 %0d arm %0d snp %0d still waiting",
                           update_queue[0].size() + update_presented[0], update_queue[1].size() + update_presented[1],
                           arm_queue.size() + arm_presented, snoop_queue.size() + snoop_presented));
      end
    endtask

    task wait_outcome(int index, int timeout, output bit ok);
      int waited;
      for (waited = 0; waited < timeout && !model.outcomes.exists(index); waited++) tick();
      ok = model.outcomes.exists(index);
    endtask

    task expect_outcome(int index, logic [1:0] status, word_t value, int timeout = 3000, bit check_value = 1'b1);
      bit ok;
      wait_outcome(index, timeout, ok);
      if (!ok) begin
        mismatch("ntf", $sformatf("%s index %0d value %0d within %0d cycles", status_name(status), index,
                                  value[NTF_VALUE_W-1:0], timeout), "none");
      end else if (model.outcomes[index].status != status ||
                   (check_value && model.outcomes[index].value[NTF_VALUE_W-1:0] != value[NTF_VALUE_W-1:0])) begin
        mismatch("ntf", $sformatf("%s index %0d value %0d", status_name(status), index, value[NTF_VALUE_W-1:0]),
                 $sformatf("%s value %0d", status_name(model.outcomes[index].status),
                           model.outcomes[index].value[NTF_VALUE_W-1:0]));
      end
    endtask

    task expect_silent(int index, int cycles);
      tick(cycles);
      if (model.outcomes.exists(index)) begin
        mismatch("ntf", $sformatf("no notification for index %0d", index),
                 $sformatf("%s value %0d", status_name(model.outcomes[index].status),
                           model.outcomes[index].value[NTF_VALUE_W-1:0]));
      end
    endtask

    function int refill_count(addr_t addr);
      return model.refill_requests_for.exists(addr) ? model.refill_requests_for[addr] : 0;
    endfunction

    function int answer_count(addr_t addr);
      return host.answers_for.exists(addr) ? host.answers_for[addr] : 0;
    endfunction

    task wait_refills(addr_t addr, int count, int timeout = 2000);
      int waited;
      for (waited = 0; waited < timeout && refill_count(addr) < count; waited++) tick();
      if (refill_count(addr) < count) begin
        mismatch("rfq", $sformatf("%0d refill requests for %h within %0d cycles", count, addr, timeout),
                 $sformatf("%0d", refill_count(addr)));
      end
    endtask

    task wait_answers(addr_t addr, int count, int timeout = 2000);
      int waited;
      for (waited = 0; waited < timeout && answer_count(addr) < count; waited++) tick();
      if (answer_count(addr) < count) begin
        mismatch("rfd_ready", $sformatf("%0d refill answers for %h accepted within %0d cycles", count, addr, timeout),
                 $sformatf("%0d", answer_count(addr)));
      end
    endtask

    task wait_response(addr_t addr, int count, int timeout = 200);
      int waited;
      for (waited = 0; waited < timeout && (!responses_for.exists(addr) || responses_for[addr] < count); waited++) tick();
    endtask

    // An armed VALID word: armed on a miss, its refill answered and installed.
    task prepare_armed(addr_t addr, logic [1:0] cond, word_t operand, int index);
      int answers;
      answers = answer_count(addr);
      send_arm(addr, cond, operand, index);
      wait_answers(addr, answers + 1);
      tick(40);
    endtask

    // An arm on a VALID word, whose wait is stored armed.
    task prepare_armed_hit(addr_t addr, logic [1:0] cond, word_t operand, int index);
      send_arm(addr, cond, operand, index);
      wait_inputs_idle();
      tick(30);
    endtask

    // A VALID word with no wait: armed with a wait that fires on the refill.
    task prepare_cached(addr_t addr);
      int index;
      index = new_index();
      send_arm(addr, COND_GE, 0, index);
      expect_outcome(index, NTF_FIRED, model.last_value(addr), 3000, 1'b0);
      tick(10);
    endtask

    // VALID words with no wait, cached together: each is armed with a wait
    // that fires on its refill.
    task cache_words(addr_t words [$]);
      int indices [$];
      foreach (words[position]) begin
        indices.push_back(new_index());
        send_arm(words[position], COND_GE, 0, indices[position]);
      end
      foreach (words[position]) begin
        expect_outcome(indices[position], NTF_FIRED, model.last_value(words[position]), 3000, 1'b0);
      end
      tick(10);
    endtask

    // A fresh index with one bit at a chosen level, for waits whose index
    // must come back from the tag memory with that bit intact.
    function int new_index_with(int bit_number, bit level);
      int index;
      do index = new_index(); while (index[bit_number] != level);
      return index;
    endfunction

    function void open_host();
      host.hold_all = 1'b0;
      host.hold_word.delete();
      host.rfq_pattern.set(100);
      host.rfd_pattern.set(100);
      host.ntf_pattern.set(100);
      host.rfq_pattern.hold = 1'b0;
      host.rfd_pattern.hold = 1'b0;
      host.ntf_pattern.hold = 1'b0;
      host.delay_min = 2;
      host.delay_max = 12;
      response_pattern.set(100);
    endfunction

    // Traffic stops, the host answers everything, and the engine falls quiet.
    task drain(int timeout = 30000);
      int waited;
      traffic = TRAFFIC_NONE;
      open_host();
      wait_inputs_idle();
      for (waited = 0; waited < timeout; waited++) begin
        tick();
        if (host.outstanding() == 0 && model.snoops.size() == 0 && cycle - last_activity_cycle > 100 &&
            !in_core_reset()) break;
      end
      if (waited == timeout) begin
        mismatch("drain", "the engine quiet with every refill answered",
                 $sformatf("%0d refills outstanding, %0d snoops unanswered, last transfer at cycle %0d",
                           host.outstanding(), model.snoops.size(), last_activity_cycle));
      end
    endtask

    // Inputs presented through a core reset, so that the first cycle after
    // it shows whether every port accepts at once.
    function void present_through_reset();
      addr_t  spare;
      longint start;
      start = cycle + 10;
      spare = new_word(random_below(NUM_SLICES), random_below(256));
      send_update(0, 1'b0, spare, 1, start);
      send_update(1, 1'b0, new_word(random_below(NUM_SLICES), random_below(256)), 2, start);
      send_arm(new_word(random_below(NUM_SLICES), random_below(256)), COND_GE, 0, new_index(), start);
      send_snoop(spare, 1'b0, 0, start);
    endfunction

    task core_reset(int low_cycles = 8);
      rst_n_level = 1'b0;
      tick(low_cycles + 1);
      rst_n_level = 1'b1;
      tick(3);
      while (in_core_reset()) tick();
    endtask

    // Both resets low together, as at power-up, for at least this many AXI cycles.
    task power_up_reset(int axi_cycles = 4);
      rst_n_level       = 1'b0;
      axi_aresetn_level = 1'b0;
      tick(2 * axi_cycles + 1);
      rst_n_level       = 1'b1;
      axi_aresetn_level = 1'b1;
      tick(3);
      while (in_core_reset()) tick();
    endtask

    // AXI ACCESS
    task axi_write(logic [11:0] addr, logic [31:0] data, logic [3:0] strb = 4'hF, logic [1:0] expected_resp = 2'b00);
      int done;
      done = axi.writes_done + axi.writes.size() + (axi.write_busy ? 1 : 0) + 1;
      axi.write(addr, data, strb);
      while (axi.writes_done < done) tick();
      if (axi.write_timed_out) begin
        mismatch("s_axi_bvalid", $sformatf("a response to the write of %h", addr), "none");
      end else if (axi.write_resp !== expected_resp) begin
        mismatch("s_axi_bresp", $sformatf("%0d for the write of %h", expected_resp, addr), $sformatf("%0d", axi.write_resp));
      end
      if (addr == REG_CTRL && strb[1]) model.retry_limit = int'(data[9:8]);
      if (!axi.write_timed_out && axi.write_resp === 2'b00) load_model_count(addr, data, strb);
    endtask

    // The model's counts take a write as the registers do.
    function void load_model_count(logic [11:0] addr, logic [31:0] data, logic [3:0] strb);
      case (addr)
        REG_UPDATES:    model.count_updates    = count_load(model.count_updates, data, strb);
        REG_ARMS:       model.count_arms       = count_load(model.count_arms, data, strb);
        REG_SNOOPS:     model.count_snoops     = count_load(model.count_snoops, data, strb);
        REG_FIRES:      model.count_fires      = count_load(model.count_fires, data, strb);
        REG_SET_FULLS:  model.count_set_fulls  = count_load(model.count_set_fulls, data, strb);
        REG_RETRIES:    model.count_retries    = count_load(model.count_retries, data, strb);
        REG_REFILLS:    model.count_refills    = count_load(model.count_refills, data, strb);
        REG_SNOOP_HITS: model.count_snoop_hits = count_load(model.count_snoop_hits, data, strb);
        default: ;
      endcase
    endfunction

    task axi_read(logic [11:0] addr, output logic [31:0] data);
      int done;
      done = axi.reads_done + axi.reads.size() + (axi.read_busy ? 1 : 0) + 1;
      axi.read(addr);
      while (axi.reads_done < done) tick();
      data = axi.read_data;
      if (axi.read_timed_out) begin
        mismatch("s_axi_rvalid", $sformatf("a response to the read of %h", addr), "none");
      end else if (axi.read_resp !== 2'b00) begin
        mismatch("s_axi_rresp", $sformatf("OKAY for the read of %h", addr), $sformatf("%0d", axi.read_resp));
      end
    endtask

    task expect_register(logic [11:0] addr, logic [31:0] expected, logic [31:0] mask = 32'hFFFF_FFFF,
                         string name = "");
      logic [31:0] data;
      axi_read(addr, data);
      if ((data & mask) !== (expected & mask)) begin
        mismatch("s_axi_rdata", $sformatf("%s (%h) = %h under mask %h", name, addr, expected, mask), $sformatf("%h", data));
      end
    endtask

    task check_counters(string when);
      model.note($sformatf("counters %s: updates %0d arms %0d snoops %0d fires %0d set_fulls %0d retries %0d refills %0d snoop hits %0d",
                           when, model.count_updates, model.count_arms, model.count_snoops, model.count_fires,
                           model.count_set_fulls, model.count_retries, model.count_refills, model.count_snoop_hits));
      expect_register(REG_UPDATES, model.count_updates, 32'hFFFF_FFFF, "UPDATES");
      expect_register(REG_ARMS, model.count_arms, 32'hFFFF_FFFF, "ARMS");
      expect_register(REG_SNOOPS, model.count_snoops, 32'hFFFF_FFFF, "SNOOPS");
      expect_register(REG_FIRES, model.count_fires, 32'hFFFF_FFFF, "FIRES");
      expect_register(REG_SET_FULLS, model.count_set_fulls, 32'hFFFF_FFFF, "SET_FULLS");
      expect_register(REG_RETRIES, model.count_retries, 32'hFFFF_FFFF, "RETRIES");
      expect_register(REG_REFILLS, model.count_refills, 32'hFFFF_FFFF, "REFILLS");
      expect_register(REG_SNOOP_HITS, model.count_snoop_hits, 32'hFFFF_FFFF, "SNOOP_HITS");
    endtask

    // TESTS

    // WORKLOAD
    // Both update ports every cycle, spread over the slices, with waits armed,
    // arms at a low rate and snoops every few dozen cycles.
    task test_workload();
      longint window_start;
      longint window_end;
      real    load_start_ns;
      real    load_end_ns;
      real    idle_start_ns;
      real    idle_end_ns;
      real    gups;
      int     stall_start [2];

      build_working_set(48, 0);
      host.rfq_pattern.set(95);
      host.ntf_pattern.set(95);
      host.delay_min = 8;
      host.delay_max = 40;

      // waits armed before the load
      for (int slice = 0; slice < NUM_SLICES; slice++) begin
        for (int word = 0; word < 8; word++) begin
          send_arm(working_set[slice][word], COND_GE, 2000 + random_below(2000), new_index());
        end
      end
      wait_inputs_idle();
      tick(200);

      traffic             = TRAFFIC_WORKLOAD;
      arm_percent         = 3;
      snoop_percent       = 3;
      snoop_write_percent = 50;
      add_percent         = 60;
      tick(300);

      window_start   = cycle;
      load_start_ns  = $realtime;
      stall_start[0] = update_stall_cycles[0];
      stall_start[1] = update_stall_cycles[1];
      window_updates = 0;
      measuring      = 1'b1;
      tick(2400);
      measuring      = 1'b0;
      window_end     = cycle;
      load_end_ns    = $realtime;
      gups = real'(window_updates) / (real'(window_end - window_start) * period_ns);
      model.note($sformatf("window of %0d cycles: %0d updates, stalls upd0 %0d upd1 %0d, generator bubbles %0d",
                           window_end - window_start, window_updates, update_stall_cycles[0] - stall_start[0],
                           update_stall_cycles[1] - stall_start[1], generator_bubbles));
      if (gups < 1.66) begin
        $display("NOTE update rate %0.4f G/s is below the 1.66 target: the update ports stalled", gups);
      end

      // waits left armed through the idle phase
      traffic = TRAFFIC_NONE;
      wait_inputs_idle();
      for (int slice = 0; slice < NUM_SLICES; slice++) begin
        for (int word = 8; word < 16; word++) begin
          send_arm(working_set[slice][word], COND_GE, 64'h0000_0100_0000_0000, new_index());
        end
      end
      drain();
      idle_start_ns = $realtime;
      tick(1200);
      idle_end_ns = $realtime;
      if (cycle - last_activity_cycle < 1200) begin
        mismatch("idle", "no transfer during the idle phase", $sformatf("a transfer at cycle %0d", last_activity_cycle));
      end
      model.note($sformatf("%0d waits armed through the idle phase", model.live_waits()));

      $display("FIGURE update_gups %0.4f", gups);
      $display("FIGURE load_start_ns %0.3f", load_start_ns);
      $display("FIGURE load_end_ns %0.3f", load_end_ns);
      $display("FIGURE idle_start_ns %0.3f", idle_start_ns);
      $display("FIGURE idle_end_ns %0.3f", idle_end_ns);
    endtask

    // ORDER: MERGED ADDS, UPDATE AND REFILL DATA TOGETHER, STALLED UPDATE PORT
    task test_merged_adds(int slice);
      addr_t  words [4];
      int     indices [4];
      longint start;
      logic [1:0] conds [4] = '{COND_GE, COND_NE, COND_MASKED, COND_EQ};
      word_t  operands [4]  = '{10, 5, 12, 11};
      word_t  preloads [4]  = '{8, 5, 0, 8};
      word_t  expected [4]  = '{10, 6, 4, 11};
      int     index;

      model.note($sformatf("merged run of ADDs crossing GE, NE, MASKED and EQ waits in slice %0d", slice));
      for (int word = 0; word < 4; word++) begin
        words[word]   = new_word(slice, 40 + word);
        indices[word] = new_index();
        model.preload(words[word], preloads[word]);
        prepare_armed(words[word], conds[word], operands[word], indices[word]);
      end
      for (int word = 0; word < 4; word++) begin
        start = cycle + 4;
        for (int step = 0; step < 6; step++) send_update(0, 1'b1, words[word], 1, start + step);
        expect_outcome(indices[word], NTF_FIRED, expected[word], 500);
      end
      tick(200);

      // both ports on one word in the same cycles
      index = new_index();
      prepare_armed_hit(words[0], COND_GE, 20, index);
      start = cycle + 4;
      for (int step = 0; step < 4; step++) begin
        send_update(0, 1'b1, words[0], 1, start + step);
        send_update(1, 1'b1, words[0], 1, start + step);
      end
      expect_outcome(index, NTF_FIRED, 20, 500);
      tick(200);
    endtask

    // A SET and an ADD, two ADDs of different size and two SETs of one word,
    // presented on both ports together and accepted in one cycle. upd0 is
    // the earlier, so an EQ wait on the value between the two fires, and a
    // new EQ wait on the final value fires at once.
    task test_same_cycle_updates(int slice);
      addr_t  addr;
      bit     ops [4][2] = '{'{1'b0, 1'b1}, '{1'b1, 1'b0}, '{1'b1, 1'b1}, '{1'b0, 1'b0}};
      word_t  operands [2];
      word_t  between;
      word_t  final_value;
      int     index;
      longint start;

      model.note($sformatf("updates of one word on both ports in one cycle, slice %0d", slice));
      addr = new_word(slice, 44);
      prepare_cached(addr);
      for (int pair = 0; pair < 4; pair++) begin
        operands[0] = ops[pair][0] ? word_t'(pair + 1) : model.last_value(addr) + 100;
        operands[1] = ops[pair][1] ? word_t'(pair + 5) : model.last_value(addr) + 200;
        between     = ops[pair][0] ? model.last_value(addr) + operands[0] : operands[0];
        final_value = ops[pair][1] ? between + operands[1] : operands[1];
        index = new_index();
        prepare_armed_hit(addr, COND_EQ, between, index);

        // the bench keeps SETs of one word off the two ports at once; these
        // are presented together, so host memory sees them in port order
        start = cycle + 4;
        for (int port = 0; port < 2; port++) send_update(port, ops[pair][port], addr, operands[port], start, 1'b1);
        expect_outcome(index, NTF_FIRED, between, 500);
        if (port_accept_cycle[0] != port_accept_cycle[1]) begin
          mismatch("upd1_ready", $sformatf("both updates of %h accepted at cycle %0d", addr, port_accept_cycle[0]),
                   $sformatf("upd1 at cycle %0d", port_accept_cycle[1]));
        end
        index = new_index();
        send_arm(addr, COND_EQ, final_value, index);
        expect_outcome(index, NTF_FIRED, final_value, 300);
        tick(20);
      end
    endtask

    task test_update_with_refill(int slice);
      addr_t  addr;
      int     index;
      longint target;
      longint offset;
      bit     op;

      model.note($sformatf("update and refill data accepted in the same and adjacent cycles in slice %0d", slice));
      for (int kind = 0; kind < 2; kind++) begin
        op = (kind == 0);
        for (int distance = -3; distance <= 3; distance++) begin
          addr  = new_word(slice, 60 + distance + 8 * kind);
          index = new_index();
          model.preload(addr, 10);
          host.hold(addr);
          send_arm(addr, COND_GE, 11, index);
          wait_refills(addr, 1);
          tick(30);
          target = cycle + 12;
          send_update(0, op, addr, op ? 1 : 11, target + distance);
          while (cycle < target - 2) tick();
          host.release_word(addr);
          expect_outcome(index, NTF_FIRED, 11, 1000);
          offset = update_accept_cycle[addr] - target;
          model.note($sformatf("%s %0d cycles from the refill data: accepted at %0d, last refill data at %0d",
                               op ? "ADD" : "SET", distance, offset,
                               host.answer_cycle.exists(addr) ? host.answer_cycle[addr] - target : -99));
          tick(60);
        end
      end
    endtask

    // Updates of a flood, one list a port, accepted in cycles before the given one.
    function int accepted_before(addr_t flood [2][$], longint accepted);
      int count;
      count = 0;
      for (int port = 0; port < 2; port++) begin
        foreach (flood[port][step]) begin
          if (update_accept_cycle.exists(flood[port][step]) && update_accept_cycle[flood[port][step]] < accepted) count++;
        end
      end
      return count;
    endfunction

    // upd1 is never accepted ahead of an update presented on upd0 in the
    // same or an earlier cycle. Each word of the flood is updated once.
    function void check_port_order(addr_t flood [2][$], string what);
      longint presented [2][$];
      longint accepted [2][$];
      for (int port = 0; port < 2; port++) begin
        foreach (flood[port][step]) begin
          accepted[port].push_back(update_accept_cycle[flood[port][step]]);
          presented[port].push_back(update_accept_cycle[flood[port][step]] - update_stall_of[flood[port][step]]);
        end
      end
      foreach (flood[1][later]) begin
        foreach (flood[0][earlier]) begin
          if (presented[0][earlier] <= presented[1][later] && accepted[0][earlier] > accepted[1][later]) begin
            mismatch("upd1_ready", $sformatf("upd1's update %0d of %s (presented at %0d) accepted no earlier than upd0's update %0d, presented at %0d",
                                             later, what, presented[1][later], earlier, presented[0][earlier]),
                     $sformatf("upd1 at %0d, upd0 at %0d", accepted[1][later], accepted[0][earlier]));
            return;
          end
        end
      end
    endfunction

    task test_stalled_update_port(int slice);
      addr_t  addr;
      addr_t  flood [2][$];
      int     index;
      int     chosen_port;
      int     chosen_step;
      longint start;
      bit     released;

      model.note($sformatf("refill data waits for an update held on a stalled port of slice %0d", slice));
      for (int step = 0; step < 60; step++) begin
        for (int port = 0; port < 2; port++) flood[port].push_back(new_word(slice, random_below(256)));
      end

      // A first flood of two updates a cycle to the slice shows where a port
      // stalls. The ports offer two a cycle and the slice takes one, so its
      // queue is full long before 40 updates of the flood have gone in. The
      // ADD takes the place of an update that waited on its port, either
      // port, and went in behind at least 40 others.
      start = cycle + 3;
      for (int step = 0; step < 60; step++) begin
        for (int port = 0; port < 2; port++) send_update(port, 1'b0, flood[port][step], step, start);
      end
      wait_inputs_idle();
      tick(50);
      check_port_order(flood, $sformatf("a flood of two updates a cycle to slice %0d", slice));
      chosen_port = -1;
      for (int step = 0; step < 60 && chosen_port < 0; step++) begin
        for (int port = 0; port < 2 && chosen_port < 0; port++) begin
          if (update_stall_of.exists(flood[port][step]) && update_stall_of[flood[port][step]] > 0 &&
              accepted_before(flood, update_accept_cycle[flood[port][step]]) >= 40) begin
            chosen_port = port;
            chosen_step = step;
          end
        end
      end
      if (chosen_port < 0) begin
        mismatch("upd_ready", $sformatf("an update that waited on its port in a flood of two updates a cycle to slice %0d, behind at least 40 others",
                                        slice), "none");
        return;
      end
      model.note($sformatf("upd%0d stalled at step %0d, behind %0d updates of the flood", chosen_port, chosen_step,
                           accepted_before(flood, update_accept_cycle[flood[chosen_port][chosen_step]])));

      // the same flood again, with the ADD in place of an update that stalled
      addr  = new_word(slice, 90);
      index = new_index();
      model.preload(addr, 10);
      host.hold(addr);
      send_arm(addr, COND_GE, 11, index);
      wait_refills(addr, 1);
      tick(30);
      start = cycle + 3;
      for (int step = 0; step < 60; step++) begin
        for (int port = 0; port < 2; port++) begin
          if (port == chosen_port && step == chosen_step) send_update(port, 1'b1, addr, 1, start);
          else send_update(port, 1'b0, flood[port][step], step, start);
        end
      end
      released = 1'b0;
      for (int waited = 0; waited < 400 && !released; waited++) begin
        if (update_presented[chosen_port] && update_slot[chosen_port].addr == addr) begin
          host.release_word(addr);
          released = 1'b1;
        end
        tick();
      end
      wait_inputs_idle();
      flood[chosen_port][chosen_step] = addr;
      check_port_order(flood, $sformatf("the flood to slice %0d with the ADD", slice));
      expect_outcome(index, NTF_FIRED, 11, 1000);
      if (!update_stall_of.exists(addr) || update_stall_of[addr] == 0) begin
        mismatch($sformatf("upd%0d_ready", chosen_port), "low for the ADD, as for the update it replaced in the same flood",
                 "the ADD was accepted at once");
      end else begin
        model.note($sformatf("the ADD waited %0d cycles on upd%0d", update_stall_of[addr], chosen_port));
      end
      if (host.answer_cycle.exists(addr) && host.answer_cycle[addr] <= update_accept_cycle[addr]) begin
        mismatch("rfd", "refill data after the update it includes", "data before it");
      end
      tick(100);
    endtask

    // ALLOCATION: SET_FULL, REPLACED, REFILL ENTRIES, STRIDES
    task test_set_full_race(int slice);
      addr_t others [3];
      addr_t first;
      addr_t second;
      int    other_indices [3];
      int    first_index;
      int    second_index;
      longint start;

      model.note($sformatf("two arm misses to one set of slice %0d with one way free", slice));
      for (int way = 0; way < 3; way++) begin
        others[way]        = new_word(slice, 77);
        other_indices[way] = new_index();
        send_arm(others[way], COND_EQ, NEVER + way, other_indices[way]);
      end
      wait_inputs_idle();
      tick(200);
      first        = new_word(slice, 77);
      second       = new_word(slice, 77);
      first_index  = new_index();
      second_index = new_index();
      start = cycle + 3;
      send_arm(first, COND_EQ, NEVER + 10, first_index, start);
      send_arm(second, COND_EQ, NEVER + 11, second_index, start + 1);
      expect_outcome(second_index, NTF_SET_FULL, 0, 500);
      expect_silent(first_index, 200);

      // every stored wait still works
      send_update(0, 1'b0, first, NEVER + 10);
      expect_outcome(first_index, NTF_FIRED, NEVER + 10, 500);
      for (int way = 0; way < 3; way++) begin
        send_update(1, 1'b0, others[way], NEVER + way);
        expect_outcome(other_indices[way], NTF_FIRED, NEVER + way, 500);
      end
      tick(100);
    endtask

    // An arm miss 0 to 5 cycles behind an update that fires one of four
    // waits in a full set. The arm must see the way that the update freed.
    task test_fire_then_arm(int slice);
      addr_t  words [4];
      int     indices [4];
      addr_t  extra;
      int     extra_index;
      longint start;

      model.note($sformatf("arm miss 0 to 5 cycles after an update frees a way of a full set of slice %0d", slice));
      for (int gap = 0; gap <= 5; gap++) begin
        for (int way = 0; way < 4; way++) begin
          words[way]   = new_word(slice, 110 + gap);
          indices[way] = new_index();
          model.preload(words[way], 5);
          send_arm(words[way], COND_GE, 100, indices[way]);
        end
        for (int way = 0; way < 4; way++) wait_answers(words[way], 1);
        wait_inputs_idle();
        tick(60);

        extra       = new_word(slice, 110 + gap);
        extra_index = new_index();
        model.preload(extra, 7);
        start = cycle + 4;
        send_update(0, 1'b0, words[0], 100, start);
        send_arm(extra, COND_GE, 0, extra_index, start + gap);
        expect_outcome(indices[0], NTF_FIRED, 100, 500);
        expect_outcome(extra_index, NTF_FIRED, 7, 1000);
        if (refill_count(extra) == 0) begin
          mismatch("rfq", $sformatf("a refill for the arm of %h %0d cycles after the update that freed a way", extra, gap),
                   "none");
        end
        if (arm_accept_cycle.exists(extra_index) && update_accept_cycle.exists(words[0]) &&
            arm_accept_cycle[extra_index] - update_accept_cycle[words[0]] != gap) begin
          model.note($sformatf("gap %0d came out as %0d", gap, arm_accept_cycle[extra_index] - update_accept_cycle[words[0]]));
        end

        // the other three waits still fire
        for (int way = 1; way < 4; way++) send_update(way % 2, 1'b0, words[way], 100 + way);
        for (int way = 1; way < 4; way++) expect_outcome(indices[way], NTF_FIRED, 100 + way, 500);
        tick(40);
      end
    endtask

    task test_replaced(int slice);
      addr_t  addr;
      int     first;
      int     second;
      int     third;
      longint start;

      model.note($sformatf("REPLACED on a VALID word, on a FILLING word and in flight in slice %0d", slice));
      addr   = new_word(slice, 21);
      first  = new_index();
      second = new_index();
      third  = new_index();
      model.preload(addr, 50);
      prepare_armed(addr, COND_GE, 100, first);
      send_arm(addr, COND_GE, 200, second);
      expect_outcome(first, NTF_REPLACED, 0, 500);
      expect_silent(second, 50);
      send_arm(addr, COND_GE, 0, third);
      expect_outcome(second, NTF_REPLACED, 0, 500);
      expect_outcome(third, NTF_FIRED, 50, 500);
      if (model.outcomes.exists(second) && model.outcomes.exists(third) &&
          model.outcomes[second].cycle > model.outcomes[third].cycle) begin
        mismatch("ntf", $sformatf("REPLACED index %0d ahead of FIRED index %0d", second, third), "FIRED first");
      end

      addr   = new_word(slice, 22);
      first  = new_index();
      second = new_index();
      model.preload(addr, 7);
      host.hold(addr);
      send_arm(addr, COND_GE, 100, first);
      wait_refills(addr, 1);
      send_arm(addr, COND_GE, 5, second);
      expect_outcome(first, NTF_REPLACED, 0, 500);
      host.release_word(addr);
      expect_outcome(second, NTF_FIRED, 7, 500);

      addr   = new_word(slice, 23);
      first  = new_index();
      second = new_index();
      model.preload(addr, 9);
      start = cycle + 3;
      send_arm(addr, COND_GE, 100, first, start);
      send_arm(addr, COND_EQ, 9, second, start + 1);
      expect_outcome(first, NTF_REPLACED, 0, 500);
      expect_outcome(second, NTF_FIRED, 9, 500);
      if (refill_count(addr) > 1) begin
        mismatch("rfq", $sformatf("one refill for %h with two arms in flight", addr), $sformatf("%0d", refill_count(addr)));
      end
      tick(100);
    endtask

    // A second arm of a FILLING word whose refill has not left the slice:
    // first with every refill entry busy, so that the refetch is pending,
    // then with its request held behind another at the refill port. The
    // first wait ends with REPLACED and the second fires on the refill.
    task test_second_arm_before_refill(int slice);
      addr_t busy [REFILL_DEPTH];
      addr_t addr;
      int    first;
      int    second;

      model.note($sformatf("a second arm of a FILLING word whose refill is not yet sent, slice %0d", slice));
      for (int entry = 0; entry < REFILL_DEPTH; entry++) begin
        busy[entry] = new_word(slice, 100 + entry);
        host.hold(busy[entry]);
        send_arm(busy[entry], COND_EQ, NEVER + entry, new_index());
      end
      for (int entry = 0; entry < REFILL_DEPTH; entry++) wait_refills(busy[entry], 1, 500);
      addr   = new_word(slice, 109);
      first  = new_index();
      second = new_index();
      model.preload(addr, 30);
      send_arm(addr, COND_GE, 100, first);
      wait_inputs_idle();
      tick(40);
      send_arm(addr, COND_GE, 20, second);
      expect_outcome(first, NTF_REPLACED, 0, 500);
      if (refill_count(addr) != 0) begin
        mismatch("rfq", $sformatf("no refill for %h while every entry is busy", addr), "a request");
      end
      host.release_word(busy[0]);
      expect_outcome(second, NTF_FIRED, 30, 1000);
      for (int entry = 1; entry < REFILL_DEPTH; entry++) host.release_word(busy[entry]);
      for (int entry = 0; entry < REFILL_DEPTH; entry++) wait_answers(busy[entry], 1, 1000);

      // the request waits in the slice while rfq_ready is held low and
      // requests of every slice fill the path to the port
      addr   = new_word(slice, 111);
      first  = new_index();
      second = new_index();
      model.preload(addr, 40);
      host.rfq_pattern.hold = 1'b1;
      for (int word = 0; word < 4; word++) begin
        for (int other = 0; other < NUM_SLICES; other++) send_arm(new_word(other, 112 + word), COND_GE, 0, new_index());
      end
      send_arm(addr, COND_GE, 100, first);
      wait_inputs_idle();
      tick(40);
      send_arm(addr, COND_GE, 20, second);
      expect_outcome(first, NTF_REPLACED, 0, 500);
      host.rfq_pattern.hold = 1'b0;
      expect_outcome(second, NTF_FIRED, 40, 1000);
      if (refill_count(addr) != 1) begin
        mismatch("rfq", $sformatf("one refill for %h", addr), $sformatf("%0d", refill_count(addr)));
      end
      for (int entry = 0; entry < REFILL_DEPTH; entry++) send_update(entry % 2, 1'b0, busy[entry], NEVER + entry);
      tick(100);
    endtask

    task test_refill_entries_busy(int slice);
      addr_t  trigger;
      addr_t  missing [9];
      int     missing_indices [9];
      int     trigger_index;

      model.note($sformatf("a ninth arm miss while every refill entry of slice %0d is busy", slice));
      trigger       = new_word(slice, 3);
      trigger_index = new_index();
      prepare_armed(trigger, COND_GE, 100, trigger_index);

      for (int entry = 0; entry < 9; entry++) begin
        missing[entry]         = new_word(slice, 100 + entry);
        missing_indices[entry] = new_index();
        host.hold(missing[entry]);
      end
      for (int entry = 0; entry < 8; entry++) send_arm(missing[entry], COND_EQ, NEVER + entry, missing_indices[entry]);
      for (int entry = 0; entry < 8; entry++) wait_refills(missing[entry], 1, 500);
      send_arm(missing[8], COND_EQ, NEVER + 8, missing_indices[8]);
      wait_inputs_idle();
      tick(60);
      if (refill_count(missing[8]) != 0) begin
        mismatch("rfq", "no refill for the ninth miss while eight entries are busy", "a request");
      end

      // an update to the slice is not held up
      send_update(0, 1'b0, trigger, 100);
      expect_outcome(trigger_index, NTF_FIRED, 100, 300);

      // the first answer frees an entry for the pending refetch
      host.release_word(missing[0]);
      wait_answers(missing[0], 1, 300);
      wait_refills(missing[8], 1, 300);
      for (int entry = 1; entry < 9; entry++) host.release_word(missing[entry]);
      for (int entry = 0; entry < 9; entry++) wait_answers(missing[entry], 1, 1000);
      tick(60);
      for (int entry = 0; entry < 9; entry++) begin
        send_update(entry % 2, 1'b0, missing[entry], NEVER + entry);
      end
      for (int entry = 0; entry < 9; entry++) begin
        expect_outcome(missing_indices[entry], NTF_FIRED, NEVER + entry, 500);
      end
      tick(100);
    endtask

    // Arms at a 64-byte or 4 KB stride fill all four ways of every set they
    // touch; only a fifth arm to a set gets SET_FULL.
    task test_stride(int unsigned shift, int sets, ref bit used_pairs [int unsigned]);
      addr_t base;
      addr_t addr;
      int unsigned pair;
      int    chosen_count;
      int    fill_indices [$];
      int    full_indices [$];
      addr_t buckets [int unsigned][$];
      int    order [$];
      addr_t fill_words [$];
      addr_t full_words [$];
      int    index;

      base = 45'h0A5C_0000_0000 & ~((45'd1 << (shift + 14)) - 1);
      for (int step = 0; step < 16384; step++) begin
        addr = base + (addr_t'(step) << shift);
        pair = slice_and_set(addr);
        buckets[pair].push_back(addr);
      end
      model.note($sformatf("word stride %0d: %0d slice and set pairs reached, arming four words in %0d of them",
                           1 << shift, buckets.num(), sets));

      chosen_count = 0;
      order.delete();
      foreach (buckets[key]) begin
        if (chosen_count < sets && !used_pairs.exists(key) && random_chance(10)) begin
          used_pairs[key] = 1'b1;
          order.push_back(int'(key));
          chosen_count++;
        end
      end

      // the four of each set, then a fifth to each, in stride order
      fill_words.delete();
      full_words.delete();
      foreach (order[position]) begin
        for (int way = 0; way < NUM_WAYS; way++) fill_words.push_back(buckets[order[position]][way]);
        full_words.push_back(buckets[order[position]][NUM_WAYS]);
      end
      fill_words.sort();
      full_words.sort();
      foreach (fill_words[position]) begin
        index = new_index();
        fill_indices.push_back(index);
        send_arm(fill_words[position], COND_EQ, NEVER, index);
      end
      foreach (full_words[position]) begin
        index = new_index();
        full_indices.push_back(index);
        send_arm(full_words[position], COND_EQ, NEVER, index);
      end
      wait_inputs_idle(20000);
      foreach (full_indices[position]) expect_outcome(full_indices[position], NTF_SET_FULL, 0, 3000);
      tick(100);
      foreach (fill_indices[position]) begin
        if (model.outcomes.exists(fill_indices[position])) begin
          mismatch("ntf", $sformatf("no notification for index %0d, one of four arms to its set", fill_indices[position]),
                   status_name(model.outcomes[fill_indices[position]].status));
          break;
        end
      end
    endtask

    task test_strides();
      bit    used_pairs [int unsigned];
      addr_t base;
      addr_t probe;
      int    reached;
      for (int trial = 0; trial < 4096; trial++) begin
        probe = {random_next(), random_next()};
        if (!hash_agrees(probe)) begin
          mismatch("hash", $sformatf("the model's slice and set of %h equal to pws_pkg's", probe),
                   $sformatf("slice %0d set %0d against %0d and %0d", hash_slice(probe), hash_set(probe),
                             slice_of(probe), set_of(probe)));
          break;
        end
      end
      // 2048 words at any power-of-two stride reach every slice and set pair
      for (int shift = 0; shift <= ADDR_W - 11; shift++) begin
        base = addr_t'({random_next(), random_next()}) & ~(addr_t'(2047) << shift);
        reached = pairs_reached(base, shift, 2048);
        if (reached != 2048) begin
          mismatch("hash", $sformatf("all 2048 slice and set pairs reached by 2048 words at a word stride of 2**%0d",
                                     shift), $sformatf("%0d pairs", reached));
        end
      end
      host.delay_min = 2;
      host.delay_max = 10;
      test_stride(3, 64, used_pairs);
      test_stride(9, 64, used_pairs);
    endtask

    // SNOOPS AND RACES
    task test_snoop_after_arm(int slice);
      addr_t  addr;
      int     index;
      longint start;

      model.note($sformatf("snoop 0 to 6 cycles after an arm, on a cached and on an uncached word of slice %0d", slice));
      for (int cached = 0; cached < 2; cached++) begin
        for (int gap = 0; gap <= 6; gap++) begin
          addr = new_word(slice, 30 + gap);
          model.preload(addr, 5);
          if (cached) prepare_cached(addr);
          index = new_index();
          start = cycle + 6;
          send_arm(addr, COND_GE, 100, index, start);
          send_snoop(addr, 1'b1, 100, start + gap, 1'b1);
          expect_outcome(index, NTF_FIRED, 100, 1000);
          wait_response(addr, 1);
          if (snoop_accept_cycle.exists(addr) && arm_accept_cycle.exists(index) &&
              snoop_accept_cycle[addr] - arm_accept_cycle[index] != gap) begin
            model.note($sformatf("gap %0d came out as %0d", gap, snoop_accept_cycle[addr] - arm_accept_cycle[index]));
          end
          if (cached && snoop_result.exists(addr) && snoop_result[addr][2] !== 1'b1) begin
            mismatch("snp_rsp_hit", $sformatf("1 for the cached word %h", addr), "0");
          end
          tick(40);
        end
      end
    endtask

    task test_snoop_after_fire(int slice);
      addr_t  addr;
      int     index;
      int     again;
      longint start;

      model.note($sformatf("snoop 0 to 6 cycles after an update that fires in slice %0d", slice));
      for (int gap = 0; gap <= 6; gap++) begin
        addr  = new_word(slice, 50 + gap);
        index = new_index();
        model.preload(addr, 5);
        prepare_armed(addr, COND_GE, 10, index);
        start = cycle + 6;
        send_update(0, 1'b1, addr, 5, start);
        send_snoop(addr, 1'b0, 0, start + gap);
        expect_outcome(index, NTF_FIRED, 10, 1000);
        tick(150);

        // the word still works
        again = new_index();
        send_arm(addr, COND_GE, 11, again);
        wait_inputs_idle();
        tick(60);
        send_update(1, 1'b1, addr, 1);
        expect_outcome(again, NTF_FIRED, 11, 1000);
        tick(40);
      end
    endtask

    task test_snoop_overtakes_refill(int slice);
      addr_t addr;
      int    index;

      model.note($sformatf("snoop of a FILLING word of slice %0d, then the old data returns", slice));
      addr  = new_word(slice, 200);
      index = new_index();
      model.preload(addr, 3);
      host.hold(addr);
      send_arm(addr, COND_GE, 5, index);
      wait_refills(addr, 1);
      host.forced_data[addr] = 3;
      send_snoop(addr, 1'b1, 7);
      wait_response(addr, 1);
      if (!snoop_result.exists(addr) || snoop_result[addr] !== 3'b111) begin
        mismatch("snp_rsp", $sformatf("hit, armed and filling for %h", addr),
                 snoop_result.exists(addr) ? $sformatf("%b", snoop_result[addr]) : "no response");
      end
      host.release_word(addr);
      wait_answers(addr, 1);
      wait_refills(addr, 2, 500);
      expect_outcome(index, NTF_FIRED, 7, 1000);
      tick(60);
    endtask

    // Races each outstanding refill with an update or a snoop until the limit.
    task race_to_retry(int limit, bit by_snoop, int slice, int set);
      addr_t addr;
      int    index;
      int    again;

      addr  = new_word(slice, set);
      index = new_index();
      host.hold(addr);
      send_arm(addr, COND_GE, 1000, index);
      for (int round = 1; round <= limit; round++) begin
        wait_refills(addr, round, 500);
        tick(4);
        if (by_snoop) send_snoop(addr);
        else send_update(round % 2, 1'b1, addr, 1);
        wait_inputs_idle();
        tick(4);
        host.release_word(addr);
        wait_answers(addr, round, 500);
        host.hold(addr);
      end
      expect_outcome(index, NTF_RETRY, 0, 500);
      host.release_word(addr);
      tick(40);
      if (refill_count(addr) != limit) begin
        mismatch("rfq", $sformatf("%0d refills for %h with a limit of %0d", limit, addr, limit),
                 $sformatf("%0d", refill_count(addr)));
      end

      // the way was freed: a new arm misses and refills
      again = new_index();
      send_arm(addr, COND_GE, 0, again);
      expect_outcome(again, NTF_FIRED, model.last_value(addr), 1000);
      if (refill_count(addr) != limit + 1) begin
        mismatch("rfq", $sformatf("a new refill for %h after RETRY", addr), $sformatf("%0d in all", refill_count(addr)));
      end
      tick(40);
    endtask

    task test_retry();
      model.note("RETRY after two raced returns");
      race_to_retry(2, 1'b0, 5, 210);
      race_to_retry(2, 1'b1, 6, 211);
    endtask

    // Eight words of one slice are armed together and take all eight refill
    // entries. Every refill is raced by an update or a snoop while it is out,
    // round after round, until the limit of raced returns ends every wait
    // with RETRY.
    task race_entries_to_retry(int slice, int limit, bit by_snoop);
      addr_t words [REFILL_DEPTH];
      int    indices [REFILL_DEPTH];

      model.note($sformatf("every refill entry of slice %0d raced by %s up to a limit of %0d", slice,
                           by_snoop ? "snoops" : "updates", limit));
      for (int entry = 0; entry < REFILL_DEPTH; entry++) begin
        words[entry]   = new_word(slice, 120 + 3 * entry);
        indices[entry] = new_index();
        host.hold(words[entry]);
        send_arm(words[entry], COND_EQ, NEVER + entry, indices[entry]);
      end
      for (int round = 1; round <= limit; round++) begin
        for (int entry = 0; entry < REFILL_DEPTH; entry++) wait_refills(words[entry], round, 800);
        tick(4);
        for (int entry = 0; entry < REFILL_DEPTH; entry++) begin
          if (by_snoop) send_snoop(words[entry]);
          else send_update(entry % 2, 1'b1, words[entry], 1);
        end
        wait_inputs_idle();
        tick(4);
        for (int entry = 0; entry < REFILL_DEPTH; entry++) host.release_once(words[entry]);
        for (int entry = 0; entry < REFILL_DEPTH; entry++) wait_answers(words[entry], round, 800);
      end
      for (int entry = 0; entry < REFILL_DEPTH; entry++) expect_outcome(indices[entry], NTF_RETRY, 0, 800);
      for (int entry = 0; entry < REFILL_DEPTH; entry++) host.release_word(words[entry]);
      tick(40);
      for (int entry = 0; entry < REFILL_DEPTH; entry++) begin
        if (refill_count(words[entry]) != limit) begin
          mismatch("rfq", $sformatf("%0d refills for %h with a limit of %0d", limit, words[entry], limit),
                   $sformatf("%0d", refill_count(words[entry])));
        end
      end
    endtask

    // Two updates a cycle to one slice, each port adding 1 to its own VALID
    // word, for longer than the column queue can hold. An EQ wait on each
    // final value fires only if no update was lost or applied twice.
    task test_flood(int slice);
      addr_t  words [2];
      int     indices [2];
      word_t  targets [2];
      longint start;

      model.note($sformatf("flood of ADDs on both ports to slice %0d", slice));
      for (int port = 0; port < 2; port++) begin
        words[port] = new_word(slice, 140 + port);
        prepare_cached(words[port]);
      end
      for (int port = 0; port < 2; port++) begin
        indices[port] = new_index();
        targets[port] = model.last_value(words[port]) + 40;
        send_arm(words[port], COND_EQ, targets[port], indices[port]);
      end
      wait_inputs_idle();
      tick(30);
      start = cycle + 4;
      for (int step = 0; step < 40; step++) begin
        for (int port = 0; port < 2; port++) send_update(port, 1'b1, words[port], 1, start + step);
      end
      for (int port = 0; port < 2; port++) expect_outcome(indices[port], NTF_FIRED, targets[port], 1000);
      tick(40);
    endtask

    // UPDATE RATES
    // The updates queued on each port, all due at one cycle, are presented
    // at every edge of a window of the given length, and those accepted in
    // it give the rate. Updates still queued at its end are not sent.
    task update_window(longint start, int cycles, output real rate);
      longint first_count;
      while (cycle < start - 1) tick();
      first_count = updates_accepted;
      while (cycle < start + cycles - 1) tick();
      rate = real'(updates_accepted - first_count) / real'(cycles);
      for (int port = 0; port < 2; port++) update_queue[port].delete();
      wait_inputs_idle();
      tick(40);
    endtask

    // A slice takes one request a cycle, and a hot word's merged ADDs run at
    // one a cycle. Random words sustain about 1.8 updates a cycle on the two
    // ports, words spread evenly over the slices two a cycle, and words that
    // all fall in one way of a lightly filled cache about one every two
    // cycles. Every output is ready throughout.
    localparam int  HOT_CYCLES     = 2000;
    localparam int  RANDOM_CYCLES  = 8000;
    localparam int  SPREAD_CYCLES  = 2000;
    localparam int  ONE_WAY_CYCLES = 2000;
    localparam real HOT_RATE_MIN     = 0.99;
    localparam real RANDOM_RATE_MIN  = 1.72;
    localparam real SPREAD_RATE_MIN  = 1.99;
    localparam real ONE_WAY_RATE_MIN = 0.49;

    task check_rate(string name, string port, real rate, real least);
      $display("FIGURE %s %0.4f", name, rate);
      if (rate < least) begin
        mismatch(port, $sformatf("at least %0.3f updates a cycle for %s", least, name), $sformatf("%0.4f", rate));
      end
    endtask

    task test_update_rates();
      addr_t  word;
      addr_t  one_way [$];
      addr_t  cached [NUM_SLICES][$];
      int     index;
      longint start;
      real    rate;
      real    worst;
      bit     op;

      model.note("update rates with every output ready");
      drain();

      // ADD 1 to one VALID word on upd0 at every edge, in each slice
      worst = 2.0;
      for (int slice = 0; slice < NUM_SLICES; slice++) begin
        word = new_word(slice, 236);
        prepare_cached(word);
        start = cycle + 4;
        for (int step = 0; step < HOT_CYCLES + 400; step++) send_update(0, 1'b1, word, 1, start);
        update_window(start, HOT_CYCLES, rate);
        model.note($sformatf("hot word of slice %0d: %0.4f updates a cycle", slice, rate));
        if (rate < worst) worst = rate;
        // every ADD accepted was applied
        index = new_index();
        send_arm(word, COND_EQ, model.last_value(word), index);
        expect_outcome(index, NTF_FIRED, model.last_value(word), 300);
      end
      check_rate("hot_word_updates_per_cycle", "upd0_ready", worst, HOT_RATE_MIN);

      // both ports at random words
      start = cycle + 4;
      for (int step = 0; step < RANDOM_CYCLES; step++) begin
        for (int port = 0; port < 2; port++) begin
          op = random_chance(60);
          send_update(port, op, addr_t'(random_next()), op ? word_t'(1 + random_below(4)) : word_t'(random_below(4096)),
                      start);
        end
      end
      update_window(start, RANDOM_CYCLES, rate);
      check_rate("random_updates_per_cycle", "upd_ready", rate, RANDOM_RATE_MIN);

      // both ports at random VALID words, sixteen in each slice, eight of
      // them for each port, none in the sets of the hot words or of the
      // test in one way
      for (int slice = 0; slice < NUM_SLICES; slice++) begin
        cached[slice].delete();
        for (int position = 0; position < 16; position++) cached[slice].push_back(new_word(slice, random_below(236)));
        cache_words(cached[slice]);
      end
      start = cycle + 4;
      for (int step = 0; step < RANDOM_CYCLES; step++) begin
        for (int port = 0; port < 2; port++) begin
          op   = random_chance(60);
          word = cached[random_below(NUM_SLICES)][8 * port + random_below(8)];
          send_update(port, op, word, op ? word_t'(1 + random_below(4)) : word_t'(random_below(4096)), start);
        end
      end
      update_window(start, RANDOM_CYCLES, rate);
      check_rate("random_hit_updates_per_cycle", "upd_ready", rate, RANDOM_RATE_MIN);

      // both ports, the slices in turn
      start = cycle + 4;
      for (int step = 0; step < SPREAD_CYCLES + 100; step++) begin
        for (int port = 0; port < 2; port++) begin
          send_update(port, 1'b0, new_word((2 * step + port) % NUM_SLICES, random_below(256)), step, start);
        end
      end
      update_window(start, SPREAD_CYCLES, rate);
      check_rate("spread_updates_per_cycle", "upd_ready", rate, SPREAD_RATE_MIN);

      // SETs on upd0 to sixteen VALID words of one slice, all in way 0 of
      // sets that held nothing
      for (int set = 240; set < 256; set++) one_way.push_back(new_word(5, set));
      cache_words(one_way);
      start = cycle + 4;
      for (int step = 0; step < ONE_WAY_CYCLES + 200; step++) send_update(0, 1'b0, one_way[step % 16], step, start);
      update_window(start, ONE_WAY_CYCLES, rate);
      check_rate("one_way_updates_per_cycle", "upd0_ready", rate, ONE_WAY_RATE_MIN);
      foreach (one_way[position]) begin
        index = new_index();
        send_arm(one_way[position], COND_EQ, model.last_value(one_way[position]), index);
        expect_outcome(index, NTF_FIRED, model.last_value(one_way[position]), 300);
      end
      tick(40);
    endtask

    // Notifications held back while SETs and ADDs that fire queue up, so the
    // lookup stalls on its notification credit with an update of the other
    // kind behind it. Every wait fires only if each update kept its own kind
    // and operand through the stall.
    task test_stalled_lookup(int slice);
      addr_t  words [12];
      int     indices [12];
      word_t  targets [12];

      model.note($sformatf("SETs and ADDs that fire, stalled behind held notifications in slice %0d", slice));
      for (int word = 0; word < 12; word++) begin
        words[word] = new_word(slice, 200 + word);
        model.preload(words[word], 20 + word);
        prepare_cached(words[word]);
      end
      for (int word = 0; word < 12; word++) begin
        indices[word] = new_index();
        targets[word] = word % 2 == 0 ? 70 + word : 25 + word;
        send_arm(words[word], COND_EQ, targets[word], indices[word]);
      end
      wait_inputs_idle();
      tick(40);

      host.ntf_pattern.hold = 1'b1;
      for (int word = 0; word < 12; word++) begin
        if (word % 2 == 0) send_update(0, 1'b0, words[word], targets[word]);
        else send_update(0, 1'b1, words[word], 5);
      end
      tick(80);
      host.ntf_pattern.hold = 1'b0;
      for (int word = 0; word < 12; word++) expect_outcome(indices[word], NTF_FIRED, targets[word], 1000);
      tick(40);
    endtask

    // Notifications held back while SETs fire the waits of fourteen VALID
    // words in way 2, so the update that finds no notification credit waits
    // in the lookup. Each word is then snooped after a processor write that
    // meets its wait. Whichever update the snoop reaches, the word must end
    // with the processor's value, so a new EQ wait on that value fires.
    task test_snoop_of_stalled_update(int slice);
      addr_t words [$];
      addr_t fillers [2][$];
      int    indices [14];
      word_t targets [14];
      int    again [14];

      model.note($sformatf("snoops with processor writes while SETs wait for notification credit in slice %0d", slice));
      for (int word = 0; word < 14; word++) begin
        for (int way = 0; way < 2; way++) fillers[way].push_back(new_word(slice, 220 + word));
        words.push_back(new_word(slice, 220 + word));
      end
      for (int way = 0; way < 2; way++) cache_words(fillers[way]);
      cache_words(words);
      for (int word = 0; word < 14; word++) begin
        indices[word] = new_index();
        targets[word] = model.last_value(words[word]) + 10;
        send_arm(words[word], COND_GE, targets[word], indices[word]);
      end
      wait_inputs_idle();
      tick(40);

      host.ntf_pattern.hold = 1'b1;
      for (int word = 0; word < 14; word++) send_update(0, 1'b0, words[word], targets[word]);
      wait_inputs_idle();
      tick(20);
      for (int word = 0; word < 14; word++) send_snoop(words[word], 1'b1, targets[word] + 50);
      wait_inputs_idle();
      tick(20);
      host.ntf_pattern.hold = 1'b0;
      for (int word = 0; word < 14; word++) expect_outcome(indices[word], NTF_FIRED, 0, 1000, 1'b0);
      drain();

      for (int word = 0; word < 14; word++) begin
        again[word] = new_index();
        send_arm(words[word], COND_EQ, targets[word] + 50, again[word]);
      end
      for (int word = 0; word < 14; word++) expect_outcome(again[word], NTF_FIRED, targets[word] + 50, 1000);
      tick(40);
    endtask

    // Refill data and, a few cycles later, a new arm of the same word, both
    // accepted while the update ports stall behind a slice held up by
    // notifications. No update is accepted between them, so they wait at
    // the same place in the column's queue. The refill data came first, so
    // the old wait fires on its value and the new arm fires at once.
    task test_arm_and_refill_at_one_fence(int slice);
      addr_t  words [$];
      int     indices [16];
      addr_t  addr;
      int     first;
      int     second;
      int     waited;

      model.note($sformatf("refill data and an arm of one word held at one place in the column queue, slice %0d", slice));
      for (int word = 0; word < 16; word++) words.push_back(new_word(slice, 100 + word));
      cache_words(words);
      for (int distance = 1; distance <= 3; distance++) begin
        for (int word = 0; word < 16; word++) begin
          indices[word] = new_index();
          send_arm(words[word], COND_EQ, model.last_value(words[word]) + 1, indices[word]);
        end
        addr   = new_word(slice, 116 + distance);
        first  = new_index();
        second = new_index();
        model.preload(addr, 10);
        host.hold(addr);
        send_arm(addr, COND_GE, 5, first);
        wait_refills(addr, 1);
        wait_inputs_idle();
        tick(40);

        // fired waits fill the notification path, then plain updates fill
        // the queues until the update ports stall
        host.ntf_pattern.hold = 1'b1;
        for (int word = 0; word < 16; word++) send_update(0, 1'b1, words[word], 1);
        for (int step = 0; step < 24; step++) send_update(1, 1'b0, new_word(slice, random_below(256)), step);
        for (waited = 0; waited < 300; waited++) begin
          tick();
          if (update_presented[1] && cycle - update_present_cycle[1] > 40) break;
        end
        if (waited == 300) begin
          mismatch("upd1_ready", $sformatf("a stall with notifications held and the queue of slice %0d full", slice),
                   "no stall in 300 cycles");
        end

        host.release_word(addr);
        wait_answers(addr, 1, 200);
        send_arm(addr, COND_GE, 0, second, cycle + distance);
        while (!arm_accept_cycle.exists(second)) tick();
        tick(4);
        host.ntf_pattern.hold = 1'b0;

        expect_outcome(second, NTF_FIRED, 10, 1000);
        expect_outcome(first, NTF_FIRED, 10, 100);
        for (int word = 0; word < 16; word++) expect_outcome(indices[word], NTF_FIRED, 0, 1000, 1'b0);
        wait_inputs_idle();
        tick(40);
      end
    endtask

    // Refill data and a new arm of the same word accepted a few cycles apart,
    // both held in the column behind a flood of updates to other words. The
    // old wait is met by the refill's value, so it fires when the data comes
    // first and is REPLACED when the arm does; within a cycle the arm is
    // first.
    task test_arm_and_refill_order(int slice);
      addr_t  addr;
      int     first;
      int     second;
      longint start;
      bit     arm_first;
      bit     done;

      model.note($sformatf("arm and refill data of one word in adjacent cycles behind a flood, slice %0d", slice));
      for (int distance = -2; distance <= 2; distance++) begin
        addr   = new_word(slice, 150 + distance);
        first  = new_index();
        second = new_index();
        model.preload(addr, 10);
        host.hold(addr);
        send_arm(addr, COND_GE, 5, first);
        wait_refills(addr, 1);
        tick(30);
        start = cycle + 4;
        for (int step = 0; step < 12; step++) begin
          for (int port = 0; port < 2; port++) send_update(port, 1'b0, new_word(slice, random_below(256)), step, start + step);
        end
        send_arm(addr, COND_GE, 0, second, start + 6 + distance);
        while (cycle < start + 4) tick();
        host.release_word(addr);
        expect_outcome(second, NTF_FIRED, 10, 1000);
        wait_outcome(first, 100, done);
        if (!done) begin
          mismatch("ntf", $sformatf("FIRED or REPLACED for index %0d", first), "none");
        end else if (arm_accept_cycle.exists(second) && host.answer_cycle.exists(addr)) begin
          arm_first = arm_accept_cycle[second] <= host.answer_cycle[addr];
          if (model.outcomes[first].status != (arm_first ? NTF_REPLACED : NTF_FIRED)) begin
            mismatch("ntf", $sformatf("%s for index %0d, its new arm accepted %0d cycles after the refill data",
                                      arm_first ? "REPLACED" : "FIRED", first,
                                      arm_accept_cycle[second] - host.answer_cycle[addr]),
                     status_name(model.outcomes[first].status));
          end
        end
        tick(40);
      end
    endtask

    // Two words of one slice with the same tag in different sets, added to
    // alternately in consecutive cycles: neither may take the other's value
    // by forwarding.
    task test_same_tag_words(int slice);
      addr_t  words [2];
      int     indices [2];
      word_t  targets [2];
      longint start;

      model.note($sformatf("two words of one tag in two sets of slice %0d, updated alternately", slice));
      words[0] = new_word(slice, 170);
      words[1] = words[0];
      for (int low = 1; low < 256; low++) begin
        words[1][7:0] = words[0][7:0] ^ 8'(low);
        if (hash_slice(words[1]) == slice) break;
      end
      for (int word = 0; word < 2; word++) prepare_cached(words[word]);
      for (int word = 0; word < 2; word++) begin
        indices[word] = new_index();
        targets[word] = model.last_value(words[word]) + 8 * (word + 1);
        send_arm(words[word], COND_EQ, targets[word], indices[word]);
      end
      wait_inputs_idle();
      tick(30);
      start = cycle + 4;
      for (int step = 0; step < 16; step++) send_update(0, 1'b1, words[step % 2], word_t'(step % 2 + 1), start + step);
      for (int word = 0; word < 2; word++) expect_outcome(indices[word], NTF_FIRED, targets[word], 500);
      tick(40);
    endtask

    // A wait in every set of every slice, each snooped after a processor
    // write that meets it: every one must be refetched from the pending
    // vector and fire.
    task test_every_set();
      addr_t words [NUM_SLICES][256];
      int    indices [NUM_SLICES][256];

      model.note("a wait in every set of every slice, snooped and refetched");
      host.delay_min = 2;
      host.delay_max = 12;
      for (int set = 0; set < 256; set++) begin
        for (int slice = 0; slice < NUM_SLICES; slice++) begin
          words[slice][set]   = new_word(slice, set);
          indices[slice][set] = new_index();
          send_arm(words[slice][set], COND_EQ, NEVER + set, indices[slice][set]);
        end
      end
      wait_inputs_idle(40000);
      drain();
      for (int set = 0; set < 256; set++) begin
        for (int slice = 0; slice < NUM_SLICES; slice++) send_snoop(words[slice][set], 1'b1, NEVER + set);
      end
      wait_inputs_idle(40000);
      foreach (indices[slice, set]) expect_outcome(indices[slice][set], NTF_FIRED, NEVER + set, 3000);
      drain();
    endtask

    // Two armed VALID words of one set, snooped after processor writes that
    // meet their waits, the second snoop 2 to 12 cycles after the first. The
    // set must stay pending while the first refetch is in flight, so that
    // both words are refetched and both waits fire.
    task test_snoop_pending_pair(int slice);
      addr_t  words [2];
      int     indices [2];
      longint start;

      model.note($sformatf("snoops of two armed words of one set of slice %0d, 2 to 12 cycles apart", slice));
      for (int gap = 2; gap <= 12; gap++) begin
        for (int word = 0; word < 2; word++) begin
          words[word]   = new_word(slice, 220 + gap);
          indices[word] = new_index();
          prepare_armed(words[word], COND_EQ, 500 + word, indices[word]);
        end
        start = cycle + 4;
        for (int word = 0; word < 2; word++) send_snoop(words[word], 1'b1, 500 + word, start + gap * word, 1'b1);
        for (int word = 0; word < 2; word++) expect_outcome(indices[word], NTF_FIRED, 500 + word, 1000);
        tick(20);
      end
    endtask

    // A processor write to an armed VALID word, its snoop accepted one cycle
    // before an ADD of the word and in the same cycle. The ADD must not reach
    // the stale line, so the wait fires on the refetched sum only.
    task test_snoop_before_update(int slice);
      addr_t  addr;
      int     index;
      longint start;
      longint offset;

      model.note($sformatf("snoop after a processor write, 1 and 0 cycles ahead of an ADD of the word, slice %0d", slice));
      for (int gap = 1; gap >= 0; gap--) begin
        addr  = new_word(slice, 170 + gap);
        index = new_index();
        model.preload(addr, 5);
        prepare_armed(addr, COND_GE, 10, index);
        start = cycle + 6;

        // A snoop of another word two cycles ahead holds snp_ready low for a
        // cycle, so the snoop of X waits with its write already in memory and
        // is accepted together with the ADD.
        if (gap == 0) send_snoop(new_word(slice, 180), 1'b0, 0, start - 2);
        send_snoop(addr, 1'b1, 20, start - 1);
        send_update(0, 1'b1, addr, 5, start, 1'b1);
        expect_outcome(index, NTF_FIRED, 25, 1000);
        wait_response(addr, 1);

        offset = update_accept_cycle[addr] - snoop_accept_cycle[addr];
        if (offset != gap) begin
          mismatch("snp_ready", $sformatf("the snoop of %h accepted %0d cycles before the ADD", addr, gap),
                   $sformatf("%0d cycles", offset));
        end
        tick(40);
      end
    endtask

    // Old refill data of a FILLING word presented 2 cycles before to 2 cycles
    // after the snoop of a processor write. A GE wait holds on both values and
    // must fire on the new one; an EQ wait on the old value must stay silent.
    task test_refill_around_snoop(int slice);
      addr_t  addr;
      int     index;
      longint target;
      longint data_cycle;
      bit     equal;

      model.note($sformatf("old refill data 2 cycles before to 2 after a snoop of its word, slice %0d", slice));
      for (int kind = 0; kind < 2; kind++) begin
        equal = (kind == 1);
        for (int offset = -2; offset <= 2; offset++) begin
          addr  = new_word(slice, 140 + offset + 8 * kind);
          index = new_index();
          model.preload(addr, 12);
          host.hold(addr);
          send_arm(addr, equal ? COND_EQ : COND_GE, equal ? 12 : 10, index);
          wait_refills(addr, 1);
          tick(30);

          host.forced_data[addr] = 12;
          target = cycle + 12;
          send_snoop(addr, 1'b1, 15, target - offset);
          while (cycle < target - 2) tick();
          host.release_word(addr);
          wait_answers(addr, 1, 200);
          data_cycle = host.answer_cycle.exists(addr) ? host.answer_cycle[addr] : -1;
          wait_response(addr, 1);
          if (snoop_accept_cycle.exists(addr) && data_cycle - snoop_accept_cycle[addr] != offset) begin
            model.note($sformatf("refill data %0d cycles from the snoop came out at %0d", offset,
                                 data_cycle - snoop_accept_cycle[addr]));
          end

          if (equal) begin
            expect_silent(index, 150);
            wait_answers(addr, 2, 500);
            send_update(0, 1'b0, addr, 12);
            expect_outcome(index, NTF_FIRED, 12, 500);
          end else begin
            expect_outcome(index, NTF_FIRED, 15, 1000);
          end
          tick(40);
        end
      end
    endtask

    // Two snoops of one VALID word two cycles apart, unarmed and armed. The
    // second response must show the line as the first snoop left it.
    task test_snoop_pair_one_word(int slice);
      addr_t      addr;
      int         index;
      longint     start;
      logic [2:0] first;
      logic [2:0] second;
      logic [2:0] expected [2][2] = '{'{3'b100, 3'b000}, '{3'b110, 3'b111}};

      model.note($sformatf("two snoops of one VALID word two cycles apart, unarmed and armed, slice %0d", slice));
      for (int armed = 0; armed < 2; armed++) begin
        addr = new_word(slice, 160 + armed);
        model.preload(addr, 5);
        if (armed) begin
          index = new_index();
          prepare_armed(addr, COND_GE, 100, index);
        end else begin
          prepare_cached(addr);
        end

        start = cycle + 4;
        send_snoop(addr, 1'b0, 0, start);
        send_snoop(addr, armed, 100, start + 2);
        wait_response(addr, 1);
        first = snoop_result.exists(addr) ? snoop_result[addr] : 3'bxxx;
        wait_response(addr, 2);
        second = (responses_for.exists(addr) && responses_for[addr] == 2) ? snoop_result[addr] : 3'bxxx;
        if (snoop_accept_cycle[addr] != start + 2) begin
          mismatch("snp_ready", $sformatf("the second snoop of %h accepted at cycle %0d", addr, start + 2),
                   $sformatf("cycle %0d", snoop_accept_cycle[addr]));
        end
        if (first !== expected[armed][0]) begin
          mismatch("snp_rsp", $sformatf("hit, armed, filling %b for the first snoop of %h", expected[armed][0], addr),
                   $sformatf("%b", first));
        end
        if (second !== expected[armed][1]) begin
          mismatch("snp_rsp", $sformatf("hit, armed, filling %b for the second snoop of %h", expected[armed][1], addr),
                   $sformatf("%b", second));
        end
        if (armed) expect_outcome(index, NTF_FIRED, 100, 1000);
        tick(40);
      end
    endtask

    // An update of a VALID word with no wait, a snoop of the word 0 to 14
    // cycles later, and a second update that takes the line from the first
    // by forwarding. The snoop leaves the line INVALID, so the second update
    // is dropped and no hit, and a new arm must miss and refill. The first
    // update may be overtaken by the snoop, so it counts as a hit or not.
    // An update of a word in another set goes just before, so that the line
    // left by the last operation is not already this one.
    task test_snoop_between_updates(int slice);
      addr_t       addr;
      int          index;
      longint      start;
      logic [31:0] hits_before;
      logic [31:0] hits_after;

      model.note($sformatf("snoop 0 to 14 cycles after an update, before the next update of the word, slice %0d", slice));
      for (int gap = 0; gap <= 14; gap++) begin
        addr = new_word(slice, 232 + gap);
        prepare_cached(addr);
        axi_read(REG_UPDATE_HITS, hits_before);
        start = cycle + 8;
        send_update(1, 1'b0, new_word(slice, 250 - gap), 1, start - 4);
        send_update(0, 1'b0, addr, 40, start);
        send_snoop(addr, 1'b0, 0, start + gap, 1'b1);
        send_update(1, 1'b1, addr, 1, start + 30);
        wait_inputs_idle();
        tick(30);
        axi_read(REG_UPDATE_HITS, hits_after);
        if (hits_after - hits_before > 1) begin
          mismatch("s_axi_rdata", $sformatf("at most one hit for an update, a snoop %0d cycles later and an update after its response",
                                            gap), $sformatf("%0d hits", hits_after - hits_before));
        end
        index = new_index();
        send_arm(addr, COND_EQ, 41, index);
        expect_outcome(index, NTF_FIRED, 41, 1000);
        tick(20);
      end
    endtask

    // The same, with the snoop on a word of another set in the same way:
    // the line of the updated word stays VALID, so both updates are hits
    // and a new arm on the sum fires at once.
    task test_snoop_other_set_between_updates(int slice);
      addr_t       addr;
      addr_t       other;
      int          index;
      longint      start;
      logic [31:0] hits_before;
      logic [31:0] hits_after;

      model.note($sformatf("snoop of another set between two updates of a word, slice %0d", slice));
      for (int gap = 0; gap <= 14; gap += 2) begin
        addr  = new_word(slice, 20 + gap);
        other = new_word(slice, 21 + gap);
        prepare_cached(addr);
        prepare_cached(other);
        axi_read(REG_UPDATE_HITS, hits_before);
        start = cycle + 4;
        send_update(0, 1'b0, addr, 40, start);
        send_snoop(other, 1'b0, 0, start + gap);
        send_update(1, 1'b1, addr, 1, start + 30);
        wait_inputs_idle();
        tick(30);
        axi_read(REG_UPDATE_HITS, hits_after);
        if (hits_after - hits_before != 2) begin
          mismatch("s_axi_rdata", $sformatf("two hits for two updates of a VALID word around a snoop of another set, gap %0d", gap),
                   $sformatf("%0d hits", hits_after - hits_before));
        end
        index = new_index();
        send_arm(addr, COND_EQ, 41, index);
        expect_outcome(index, NTF_FIRED, 41, 300);
        tick(20);
      end
    endtask

    // SETs fire the waits of eight VALID words in consecutive cycles, so
    // their tag writes take the buffer one after another, and a snoop of an
    // armed word lands among them. The snoop's own tag write then waits in
    // a later slot of the buffer, and the refetched line must keep the
    // wait's index, whose bit 1 is clear.
    task test_writes_under_snoops(int slice);
      addr_t  words [$];
      addr_t  addr;
      int     indices [8];
      int     index;
      word_t  value;
      longint start;

      model.note($sformatf("snoop of an armed word among tag writes of updates that fire, slice %0d", slice));
      for (int word = 0; word < 8; word++) words.push_back(new_word(slice, 60 + word));
      addr = new_word(slice, 68);
      words.push_back(addr);
      cache_words(words);
      for (int offset = 4; offset < 20; offset++) begin
        for (int word = 0; word < 8; word++) begin
          indices[word] = new_index();
          send_arm(words[word], COND_EQ, NEVER + 16 * offset + word, indices[word]);
        end
        index = new_index_with(1, 1'b0);
        value = model.last_value(addr) + 1;
        send_arm(addr, COND_GE, value, index);
        wait_inputs_idle();
        tick(30);
        start = cycle + 4;
        for (int word = 0; word < 8; word++) send_update(word % 2, 1'b0, words[word], NEVER + 16 * offset + word, start + word);
        send_snoop(addr, 1'b1, value, start + offset);
        for (int word = 0; word < 8; word++) expect_outcome(indices[word], NTF_FIRED, NEVER + 16 * offset + word, 500);
        expect_outcome(index, NTF_FIRED, value, 1000);
        tick(20);
      end
    endtask

    // A snoop of an armed word in way 0, in the middle of a run of ADDs to a
    // word in way 1 of another set. The refetch that the snoop leaves
    // pending is issued between two ADDs that forward, and must refetch
    // its own line.
    task test_refetch_in_add_run(int slice);
      addr_t  words [$];
      addr_t  target;
      addr_t  addr;
      int     index;
      int     sum_index;
      word_t  sum;
      word_t  value;
      longint start;

      model.note($sformatf("snoop of an armed word during a run of ADDs to a word of another way, slice %0d", slice));
      words.push_back(new_word(slice, 96));
      words.push_back(new_word(slice, 96));
      addr = new_word(slice, 97);
      words.push_back(addr);
      target = words[1];
      cache_words(words);
      for (int gap = 0; gap < 8; gap++) begin
        index     = new_index();
        sum_index = new_index();
        sum       = model.last_value(target) + 24;
        value     = model.last_value(addr) + 1;
        send_arm(addr, COND_GE, value, index);
        send_arm(target, COND_EQ, sum, sum_index);
        wait_inputs_idle();
        tick(30);
        start = cycle + 4;
        for (int step = 0; step < 24; step++) send_update(0, 1'b1, target, 1, start + step);
        send_snoop(addr, 1'b1, value, start + 4 + gap);
        expect_outcome(index, NTF_FIRED, value, 1000);
        expect_outcome(sum_index, NTF_FIRED, sum, 500);
        tick(30);
      end
    endtask

    // A stored wait on a VALID word in way 2, snooped after a processor
    // write 0 to 12 cycles after the arm, so the snoop meets the arm's tag
    // write at every point of the write buffer. The refetched line must keep
    // the wait's index, whose low bit is set.
    task test_snoop_after_way_write(int slice);
      addr_t  words [$];
      addr_t  addr;
      int     index;
      word_t  value;
      longint start;

      model.note($sformatf("snoop 0 to 12 cycles after an arm stored in way 2, slice %0d", slice));
      for (int way = 0; way < 3; way++) words.push_back(new_word(slice, 98));
      addr = words[2];
      foreach (words[way]) cache_words('{words[way]});
      for (int gap = 0; gap <= 12; gap++) begin
        index = new_index_with(0, 1'b1);
        value = model.last_value(addr) + 1;
        start = cycle + 6;
        send_arm(addr, COND_GE, value, index, start);
        send_snoop(addr, 1'b1, value, start + gap, 1'b1);
        expect_outcome(index, NTF_FIRED, value, 1000);
        wait_response(addr, gap + 1);
        tick(30);
      end
    endtask

    // Two armed words of one set, in ways 0 and 1, snooped after processor
    // writes 5 and 6 cycles apart while SETs of VALID words of way 0 in
    // other sets stall the data reads behind their write-backs, so that the
    // first word's refetch sometimes waits in the lookup. Both words must
    // be refetched.
    task snoop_pair_in_stream(int slice, int base, int stream_words, int offsets);
      addr_t  words [$];
      addr_t  stream [$];
      int     indices [2];
      word_t  values [2];
      longint start;

      for (int word = 0; word < 2; word++) words.push_back(new_word(slice, base));
      for (int word = 0; word < stream_words; word++) stream.push_back(new_word(slice, base + 1 + word));
      cache_words('{words[0]});
      cache_words('{words[1]});
      cache_words(stream);
      for (int gap = 5; gap <= 6; gap++) begin
        for (int offset = 0; offset < offsets; offset++) begin
          for (int word = 0; word < 2; word++) begin
            indices[word] = new_index();
            values[word]  = model.last_value(words[word]) + 1;
            send_arm(words[word], COND_GE, values[word], indices[word]);
          end
          wait_inputs_idle();
          tick(30);
          start = cycle + 4;
          for (int step = 0; step < 30; step++) send_update(0, 1'b0, stream[step % stream_words], step, start + step);
          for (int word = 0; word < 2; word++) send_snoop(words[word], 1'b1, values[word], start + 8 + offset + gap * word);
          for (int word = 0; word < 2; word++) expect_outcome(indices[word], NTF_FIRED, values[word], 1000);
          tick(20);
        end
      end
    endtask

    // Four words in the stream, twelve offsets.
    task test_snoop_pair_in_stream(int slice);
      model.note($sformatf("snoops of two armed words of one set during a stream of SETs, slice %0d", slice));
      snoop_pair_in_stream(slice, 99, 4, 12);
    endtask

    // With eight words in the stream every other data read waits for a
    // write-back. At some offsets the refetch of the first word waits in the
    // tag compare and leaves it in the cycle in which the second snoop makes
    // the other word FILLING, and the set must then stay pending for its
    // refetch.
    task test_refetch_beside_snoop(int slice);
      model.note($sformatf("refetch beside a second snoop of its set, during SETs of way 0, slice %0d", slice));
      snoop_pair_in_stream(slice, 104, 8, 8);
    endtask

    // Two refills, an arm and SETs that fire all write tags of way 0 while
    // snoops of VALID words of way 0 hold the tag port, and a notification
    // waits at the slice's port behind those of the other slice of the
    // column. Every tag write must find a slot: a lost one leaves a fired
    // wait armed, or a snooped word VALID with its old value. The held
    // notifications are let go at three points around the cycle that lines
    // this up, which depends on the column.
    task test_tag_writes_crowd(int slice);
      addr_t  fillers [$];
      addr_t  others [$];
      addr_t  firing [4];
      addr_t  plain [3];
      addr_t  alloc;
      addr_t  filling [2];
      addr_t  targets [3];
      addr_t  cold;
      int     indices [4];
      word_t  values [4];
      int     alloc_index;
      int     again [3];
      word_t  written [3];
      int     rounds;
      longint start;

      model.note($sformatf("tag writes of way 0 under snoops with notifications held, slice %0d", slice));
      for (int set = 0; set < 2; set++) fillers.push_back(new_word(slice, 70 + set));
      cache_words(fillers);
      firing[0]  = new_word(slice, 72);   // way 0
      firing[1]  = new_word(slice, 73);   // way 0
      firing[2]  = new_word(slice, 74);   // way 0
      firing[3]  = new_word(slice, 70);   // way 1
      plain[0]   = new_word(slice, 75);   // way 0
      plain[1]   = new_word(slice, 76);   // way 0
      plain[2]   = new_word(slice, 71);   // way 1
      alloc      = new_word(slice, 77);   // allocates way 0
      filling[0] = new_word(slice, 78);   // way 0
      filling[1] = new_word(slice, 79);   // way 0
      targets[0] = new_word(slice, 80);   // way 0
      targets[1] = new_word(slice, 81);   // way 0
      targets[2] = new_word(slice, 82);   // way 0
      cold       = new_word(slice, 83);
      for (int word = 0; word < 10; word++) others.push_back(new_word((slice + 4) % NUM_SLICES, 84 + word));
      cache_words('{firing[0], firing[1], firing[2], firing[3], plain[0], plain[1], plain[2]});
      cache_words('{targets[0], targets[1], targets[2]});
      cache_words(others);
      for (int word = 0; word < 2; word++) begin
        host.hold(filling[word]);
        send_arm(filling[word], COND_EQ, NEVER, new_index());
      end
      for (int word = 0; word < 2; word++) wait_refills(filling[word], 1);

      rounds = 0;
      for (int opening = 6 + slice % 4; opening <= 8 + slice % 4; opening++) begin
        for (int word = 0; word < 4; word++) begin
          indices[word] = new_index();
          values[word]  = model.last_value(firing[word]) + 3;
          send_arm(firing[word], COND_EQ, values[word], indices[word]);
        end
        wait_inputs_idle();
        tick(30);

        // the other slice fills the path to the port, and a notification
        // of this slice waits at its own port
        host.ntf_pattern.hold = 1'b1;
        foreach (others[word]) send_arm(others[word], COND_GE, 0, new_index());
        send_arm(fillers[0], COND_GE, 0, new_index());
        wait_inputs_idle();
        tick(40);

        // updates, arm, refill data and snoops, timed to the cycle
        start = cycle + 10;
        model.note($sformatf("notifications let go %0d cycles after the start", opening));
        alloc_index = new_index();
        send_update(0, 1'b0, firing[0], values[0], start - 5);
        send_update(0, 1'b0, plain[0], model.last_value(plain[0]) + 1, start - 4);
        send_update(0, 1'b0, plain[1], model.last_value(plain[1]) + 1, start - 3);
        send_update(0, 1'b0, plain[2], model.last_value(plain[2]) + 1, start - 2);
        send_update(0, 1'b0, firing[3], values[3], start + 7);
        send_update(0, 1'b0, firing[1], values[1], start + 9);
        send_update(0, 1'b0, firing[2], values[2], start + 10);
        send_arm(alloc, COND_GE, 0, alloc_index, start + 6);
        for (int word = 0; word < 3; word++) written[word] = model.last_value(targets[word]) + 5;
        send_snoop(cold, 1'b0, 0, start + 4);
        send_snoop(targets[0], 1'b1, written[0], start + 9);
        send_snoop(targets[1], 1'b1, written[1], start + 12);
        send_snoop(targets[2], 1'b1, written[2], start + 14);
        send_snoop(cold, 1'b0, 0, start + 16);
        while (cycle < start - 3) tick();
        host.release_once(filling[0]);
        while (cycle < start + 3) tick();
        host.release_once(filling[1]);
        while (cycle < start + opening) tick();
        host.ntf_pattern.hold = 1'b0;
        for (int word = 0; word < 4; word++) expect_outcome(indices[word], NTF_FIRED, values[word], 500);
        expect_outcome(alloc_index, NTF_FIRED, 0, 500, 1'b0);
        wait_inputs_idle();
        tick(30);

        // each fired wait stays ended and each snooped word is refetched
        for (int word = 0; word < 3; word++) begin
          again[word] = new_index();
          send_arm(targets[word], COND_EQ, written[word], again[word]);
        end
        for (int word = 0; word < 4; word++) send_update(word % 2, 1'b0, firing[word], values[word]);
        for (int word = 0; word < 3; word++) expect_outcome(again[word], NTF_FIRED, written[word], 500);

        // the allocated word is freed, the refilled ones go back to FILLING
        rounds++;
        send_snoop(alloc);
        for (int word = 0; word < 2; word++) send_snoop(filling[word]);
        for (int word = 0; word < 2; word++) wait_refills(filling[word], rounds + 1, 500);
        wait_inputs_idle();
        tick(40);
      end
      for (int word = 0; word < 2; word++) host.release_word(filling[word]);
    endtask

    // GATED SLICES
    task test_gated_slice(int slice);
      addr_t addr;
      int    index;

      model.note($sformatf("single snoop, refill and update to idle gated slice %0d", slice));
      addr  = new_word(slice, 5);
      index = new_index();
      prepare_armed(addr, COND_GE, 50, index);
      tick(80);
      send_snoop(addr, 1'b1, 60);
      expect_outcome(index, NTF_FIRED, 60, 400);

      addr  = new_word(slice, 6);
      index = new_index();
      model.preload(addr, 4);
      host.hold(addr);
      send_arm(addr, COND_GE, 0, index);
      wait_refills(addr, 1);
      tick(80);
      host.release_word(addr);
      expect_outcome(index, NTF_FIRED, 4, 200);

      addr  = new_word(slice, 7);
      index = new_index();
      prepare_armed(addr, COND_GE, 5, index);
      tick(80);
      for (int step = 0; step < 5; step++) send_update(0, 1'b1, addr, 1, cycle + 2 + step);
      expect_outcome(index, NTF_FIRED, 5, 200);

      addr  = new_word(slice, 8);
      index = new_index();
      prepare_armed(addr, COND_EQ, 9, index);
      tick(80);
      send_update(1, 1'b0, addr, 9);
      expect_outcome(index, NTF_FIRED, 9, 200);
      tick(40);
    endtask

    // Snoops every two cycles hold the tag port, so tag writes of arms and
    // refills wait in the write buffer meanwhile. Every wait that a race has
    // not ended with RETRY is made to fire at the end, which reads back each
    // stored index.
    task test_snoop_stream(int slice);
      addr_t armed_words [$];
      addr_t cached_words [$];
      addr_t cold_words [$];
      addr_t addr;
      int    index;
      int    indices [$];
      int    live [$];
      longint start;

      model.note($sformatf("snoops every two cycles to slice %0d, gated and then busy", slice));
      for (int word = 0; word < 8; word++) begin
        addr = new_word(slice, 16 * word + 1);
        armed_words.push_back(addr);
        index = new_index();
        indices.push_back(index);
        send_arm(addr, COND_GE, 64'h1_0000_0000, index);
        cached_words.push_back(new_word(slice, 16 * word + 2));
        cold_words.push_back(new_word(slice, 16 * word + 3));
      end
      foreach (cached_words[word]) prepare_cached(cached_words[word]);
      drain();
      tick(80);

      start = cycle + 2;
      for (int snoop = 0; snoop < 240; snoop++) begin
        case (snoop % 3)
          0:       addr = armed_words[random_below(8)];
          1:       addr = cached_words[random_below(8)];
          default: addr = cold_words[random_below(8)];
        endcase
        send_snoop(addr, 1'b0, 0, start + 2 * snoop);
        if (snoop >= 80 && snoop < 200) begin
          send_update(0, 1'b1, armed_words[snoop % 8], 1, start + 2 * snoop);
          send_update(1, 1'b1, cold_words[snoop % 8], 1, start + 2 * snoop);
          if (snoop % 10 == 0) begin
            index = new_index();
            send_arm(cold_words[(snoop / 10) % 8], COND_GE, 64'h1_0000_0000, index);
            if (snoop >= 160) indices.push_back(index);
          end
        end
      end
      wait_inputs_idle();
      drain();
      model.note($sformatf("worst snoop latency %0d cycles over %0d snoops", snoop_latency_worst, snoop_latency_count));
      foreach (indices[position]) if (model.index_live(indices[position])) live.push_back(indices[position]);
      foreach (armed_words[word]) send_update(word % 2, 1'b0, armed_words[word], 64'h1_0000_0000);
      foreach (cold_words[word]) send_update(word % 2, 1'b0, cold_words[word], 64'h1_0000_0000);
      foreach (live[position]) expect_outcome(live[position], NTF_FIRED, 64'h1_0000_0000, 1000);
      drain();
    endtask

    task test_snoop_storm(int slice);
      addr_t  words [16];
      int     indices [16];
      addr_t  other;
      longint start;

      model.note($sformatf("snoop storm on armed words of slice %0d with refill data and notifications stalled", slice));
      for (int word = 0; word < 16; word++) begin
        words[word]   = new_word(slice, 7 * word + 2);
        indices[word] = new_index();
        send_arm(words[word], COND_GE, 100, indices[word]);
      end
      drain();

      host.hold_all         = 1'b1;
      host.ntf_pattern.hold = 1'b1;
      start = cycle + 2;
      for (int word = 0; word < 16; word++) begin
        send_snoop(words[word], 1'b1, 100 + word, start + 4 * word);
        other = new_word((slice + 1 + word % 7) % NUM_SLICES, random_below(256));
        send_snoop(other, 1'b0, 0, start + 4 * word + 2);
      end
      wait_inputs_idle();
      tick(200);
      for (int word = 0; word < 16; word++) begin
        if (!snoop_result.exists(words[word]) || snoop_result[words[word]] !== 3'b110) begin
          mismatch("snp_rsp", $sformatf("hit and armed, not filling, for the armed VALID word %h", words[word]),
                   snoop_result.exists(words[word]) ? $sformatf("%b", snoop_result[words[word]]) : "no response");
        end
      end
      host.hold_all         = 1'b0;
      host.ntf_pattern.hold = 1'b0;
      for (int word = 0; word < 16; word++) expect_outcome(indices[word], NTF_FIRED, 100 + word, 2000);
      tick(60);
    endtask

    // REFILL REQUEST AT THE START OF A CORE RESET
    // A request waits at the output with rfq_ready low, and rfq_ready rises
    // for the k-th edge after rst_n falls and then stays high. A request
    // taken at edges 1 to 4 must carry the generation from before the reset,
    // or the answer to it would be taken as current data.
    task test_refill_request_at_reset();
      addr_t  first;
      addr_t  waiting;
      int     generation_before;
      longint fall_expected;
      bit     taken;
      int     taken_generation;
      int     waited;

      model.note("refill request waiting at the output as a core reset starts");
      for (int k = 1; k <= 4; k++) begin
        open_host();
        host.rfq_closed_until = 0;

        // one request taken in this generation
        first = new_word(k - 1, random_below(256));
        send_arm(first, COND_EQ, NEVER, new_index());
        wait_refills(first, 1, 500);
        generation_before = int'(last_rfq_id[RFD_ID_W-1 -: GEN_W]);

        // a second request held at the output
        host.rfq_closed_until = WATCHDOG_CYCLES;
        tick(2);
        waiting = new_word(k + 3, random_below(256));
        send_arm(waiting, COND_EQ, NEVER, new_index());
        for (waited = 0; waited < 500 && !(rfq_held && rfq_held_payload[ADDR_W-1:0] == waiting); waited++) tick();
        if (waited == 500) mismatch("rfq_valid", $sformatf("a refill request for %h waiting at the output", waiting), "none");
        tick(4);

        // rst_n falls after the next edge, so edge k after the fall is cycle + 1 + k
        reset_requests.delete();
        fall_expected         = cycle + 2;
        host.rfq_closed_until = cycle + 1 + k;
        core_reset(8);
        host.rfq_closed_until = 0;
        if (core_reset_fall_cycle != fall_expected) begin
          mismatch("rst_n", $sformatf("low first at cycle %0d", fall_expected), $sformatf("cycle %0d", core_reset_fall_cycle));
        end

        taken = 1'b0;
        foreach (reset_requests[position]) begin
          if (reset_requests[position].edge_after_fall >= 5) begin
            mismatch("rfq_valid", "no refill request taken from the fifth edge after rst_n fell until the reset ended",
                     $sformatf("request %h for %h at edge %0d", reset_requests[position].id, reset_requests[position].addr,
                               reset_requests[position].edge_after_fall));
          end else if (int'(reset_requests[position].id[RFD_ID_W-1 -: GEN_W]) != generation_before) begin
            mismatch("rfq_id", $sformatf("generation %0d, from before the reset, in the request for %h taken at edge %0d after rst_n fell",
                                         generation_before, reset_requests[position].addr,
                                         reset_requests[position].edge_after_fall),
                     $sformatf("generation %0d", reset_requests[position].id[RFD_ID_W-1 -: GEN_W]));
          end
          if (reset_requests[position].addr == waiting && reset_requests[position].edge_after_fall == k) begin
            taken            = 1'b1;
            taken_generation = int'(reset_requests[position].id[RFD_ID_W-1 -: GEN_W]);
          end
        end
        model.note($sformatf("rfq_ready high from edge %0d after rst_n fell: the waiting request %s", k,
                             taken ? $sformatf("was taken there with generation %0d", taken_generation)
                                   : "was not taken"));
      end
      drain();
    endtask

    // CORE RESET
    task test_core_reset();
      addr_t held [4];
      addr_t fresh [4];
      int    fresh_indices [4];
      int    reads_before;
      logic [31:0] data;

      model.note("core reset in mid-traffic with refills outstanding");
      build_working_set(12, 2);
      traffic        = TRAFFIC_RANDOM;
      update_percent = 60;
      arm_percent    = 8;
      snoop_percent  = 4;
      host.delay_min = 20;
      host.delay_max = 120;
      for (int word = 0; word < 4; word++) begin
        held[word] = new_word(word, 150 + word);
        host.hold(held[word]);
        send_arm(held[word], COND_GE, 0, new_index());
      end
      tick(600);
      for (int word = 0; word < 4; word++) wait_refills(held[word], 1, 500);

      // a read presented once the reset acts, held until it ends
      reads_before = axi.reads_done;
      rst_n_level = 1'b0;
      tick(8);
      axi.read(REG_STATUS);
      tick(6);
      rst_n_level = 1'b1;
      tick(3);
      while (in_core_reset()) tick();
      while (axi.reads_done == reads_before) tick();
      if (axi.read_timed_out) mismatch("s_axi_rvalid", "the read held through the core reset answered", "a time-out");
      if (axi.read_data[0] !== 1'b1) begin
        mismatch("s_axi_rdata", "STATUS.READY set in a read accepted after the reset", $sformatf("%h", axi.read_data));
      end
      if (ar_accept_time < core_reset_end_time || ar_accept_time - core_reset_end_time > period_ns + 0.01) begin
        mismatch("s_axi_arready", $sformatf("a read held through the core reset accepted at the first AXI edge after it (%0.3f ns)",
                                            core_reset_end_time), $sformatf("accepted at %0.3f ns", ar_accept_time));
      end
      model.retry_limit = 2;
      expect_register(REG_CTRL, CTRL_RESET, CTRL_FIELDS, "CTRL after the core reset");

      // old data for the old requests, after new requests took the entries
      for (int word = 0; word < 4; word++) begin
        fresh[word]         = new_word(word, 160 + word);
        fresh_indices[word] = new_index();
        host.hold(fresh[word]);
        send_arm(fresh[word], COND_EQ, STALE, fresh_indices[word]);
      end
      for (int word = 0; word < 4; word++) wait_refills(fresh[word], 1, 500);
      for (int word = 0; word < 4; word++) begin
        host.forced_data[held[word]] = STALE;
        host.release_word(held[word]);
      end
      for (int word = 0; word < 4; word++) wait_answers(held[word], 1, 500);
      model.note($sformatf("%0d answers from before the reset accepted", host.stale_answers));
      tick(40);
      for (int word = 0; word < 4; word++) host.release_word(fresh[word]);
      for (int word = 0; word < 4; word++) wait_answers(fresh[word], 1, 500);
      tick(60);
      for (int word = 0; word < 4; word++) begin
        if (model.outcomes.exists(fresh_indices[word])) begin
          mismatch("ntf", $sformatf("no notification for index %0d", fresh_indices[word]),
                   $sformatf("%s value %h", status_name(model.outcomes[fresh_indices[word]].status),
                             model.outcomes[fresh_indices[word]].value));
        end
      end
      tick(600);
      drain();
      check_counters("after the core reset");
    endtask

    // REFILL GENERATIONS
    // Refill data of a request issued before a core reset carries an
    // earlier generation and is dropped, however many resets ago it was
    // issued. Every id is taken from rfq.
    task reset_and_wait_ready();
      core_reset(4);
      expect_register(REG_STATUS, 32'h1, 32'h1, "STATUS.READY after the core reset");
    endtask

    // A request of slice 6 is owed through sixteen core resets, then its
    // answer comes while a new request of the slice is outstanding for a
    // word with an EQ wait on the old answer's value.
    task test_answer_sixteen_resets_late();
      addr_t      first;
      addr_t      later;
      refill_id_t first_id;
      refill_id_t later_id;
      int         index;
      int         again;

      model.note("refill data owed through sixteen core resets, presented beside a new request of its slice");
      drain();
      first = new_word(6, 24);
      model.preload(first, 64'h467);
      host.hold(first);
      send_arm(first, COND_GE, 0, new_index());
      wait_refills(first, 1);
      first_id = rfq_id_of[first];
      for (int reset = 1; reset <= 16; reset++) begin
        reset_and_wait_ready();
        prepare_cached(new_word(6, 24 + reset));
      end

      later = new_word(6, 60);
      model.preload(later, 64'h4D2);
      host.hold(later);
      index = new_index();
      send_arm(later, COND_EQ, 64'h467, index);
      wait_refills(later, 1);
      later_id = rfq_id_of[later];
      model.note($sformatf("request %h owed from sixteen resets before request %h", first_id, later_id));
      if (later_id == first_id) begin
        mismatch("rfq_id", $sformatf("an id other than %h, which a request of an earlier generation still holds", first_id),
                 $sformatf("%h for %h", later_id, later));
      end

      // the old answer is dropped: the word stays FILLING and its wait silent
      host.release_word(first);
      wait_answers(first, 1);
      expect_silent(index, 60);
      send_snoop(later);
      wait_response(later, 1);
      if (!snoop_result.exists(later) || snoop_result[later] !== 3'b111) begin
        mismatch("snp_rsp", $sformatf("hit, armed and filling for %h after the answer of an earlier generation", later),
                 snoop_result.exists(later) ? $sformatf("hit %b armed %b filling %b", snoop_result[later][2],
                                                        snoop_result[later][1], snoop_result[later][0]) : "none");
      end

      // its own answer, raced by the snoop, then the reissue's: the word
      // holds host memory's value and the EQ wait stays silent
      host.release_word(later);
      wait_answers(later, 2);
      expect_silent(index, 60);
      again = new_index();
      send_arm(later, COND_EQ, 64'h4D2, again);
      expect_outcome(index, NTF_REPLACED, 0, 300);
      expect_outcome(again, NTF_FIRED, 64'h4D2, 300);
      drain();
    endtask

    // Answers of five earlier generations held back through twenty core
    // resets, each generation with one request in every slice. At the end
    // every slice has a current request outstanding for a word with a GE 0
    // wait, which fires on any value installed. Every held answer is then
    // presented, with data that host memory never held, and dropped, so the
    // waits stay silent; then every current request completes with its own
    // data.
    localparam int HELD_RESETS = 20;

    task test_answers_of_many_generations();
      int         held_at [5] = '{0, 4, 9, 13, 15};
      addr_t      held [$];
      refill_id_t held_ids [$];
      addr_t      current [NUM_SLICES];
      int         current_indices [NUM_SLICES];
      int         again [NUM_SLICES];
      addr_t      word;

      model.note($sformatf("answers of %0d earlier generations held through %0d core resets", $size(held_at), HELD_RESETS));
      drain();
      for (int reset = 0; reset <= HELD_RESETS; reset++) begin
        if (reset > 0) reset_and_wait_ready();
        // a request of this generation, answered at once
        prepare_cached(new_word(reset % NUM_SLICES, 100 + reset));
        foreach (held_at[position]) begin
          if (held_at[position] != reset) continue;
          for (int slice = 0; slice < NUM_SLICES; slice++) begin
            word = new_word(slice, 130 + reset);
            host.hold(word);
            send_arm(word, COND_EQ, NEVER, new_index());
            held.push_back(word);
          end
          for (int slice = 0; slice < NUM_SLICES; slice++) begin
            wait_refills(held[$ - slice], 1);
            held_ids.push_back(rfq_id_of[held[$ - slice]]);
          end
        end
      end

      for (int slice = 0; slice < NUM_SLICES; slice++) begin
        current[slice]         = new_word(slice, 160);
        current_indices[slice] = new_index();
        model.preload(current[slice], 64'h300 + slice);
        host.hold(current[slice]);
        send_arm(current[slice], COND_GE, 0, current_indices[slice]);
      end
      for (int slice = 0; slice < NUM_SLICES; slice++) begin
        wait_refills(current[slice], 1);
        foreach (held_ids[position]) begin
          if (rfq_id_of[current[slice]] == held_ids[position]) begin
            mismatch("rfq_id", $sformatf("an id other than %h, which a request of an earlier generation still holds",
                                         held_ids[position]),
                     $sformatf("%h for %h", rfq_id_of[current[slice]], current[slice]));
          end
        end
      end
      model.note($sformatf("%0d answers held, of ids %h to %h; current requests from %h", held.size(), held_ids[0],
                           held_ids[$], rfq_id_of[current[0]]));

      foreach (held[position]) begin
        host.forced_data[held[position]] = STALE;
        host.release_word(held[position]);
      end
      foreach (held[position]) wait_answers(held[position], 1);
      for (int slice = 0; slice < NUM_SLICES; slice++) expect_silent(current_indices[slice], slice == 0 ? 60 : 0);

      for (int slice = 0; slice < NUM_SLICES; slice++) host.release_word(current[slice]);
      for (int slice = 0; slice < NUM_SLICES; slice++) begin
        expect_outcome(current_indices[slice], NTF_FIRED, 64'h300 + slice, 1000);
      end
      for (int slice = 0; slice < NUM_SLICES; slice++) begin
        again[slice] = new_index();
        send_arm(current[slice], COND_EQ, 64'h300 + slice, again[slice]);
      end
      for (int slice = 0; slice < NUM_SLICES; slice++) expect_outcome(again[slice], NTF_FIRED, 64'h300 + slice, 300);
      drain();
      check_counters("after the held answers");
    endtask

    // A request of the current generation, held by the host.
    task hold_word_in_generation(addr_t word, logic [1:0] cond, word_t operand, int index, output int generation);
      host.hold(word);
      send_arm(word, cond, operand, index);
      wait_refills(word, 1);
      generation = generation_of(rfq_id_of[word]);
      generation_holds[generation].push_back(word);
    endtask

    task hold_in_generation(output int generation);
      addr_t word;
      word = new_word(random_below(NUM_SLICES), random_below(256));
      hold_word_in_generation(word, COND_EQ, NEVER, new_index(), generation);
    endtask

    task release_generations(bit [GENERATIONS-1:0] which);
      for (int generation = 0; generation < GENERATIONS; generation++) begin
        if (!which[generation]) continue;
        foreach (generation_holds[generation][position]) host.release_word(generation_holds[generation][position]);
      end
      for (int generation = 0; generation < GENERATIONS; generation++) begin
        if (!which[generation]) continue;
        foreach (generation_holds[generation][position]) wait_answers(generation_holds[generation][position], 1);
        generation_holds[generation].delete();
      end
    endtask

    // A core reset that finds every value owed. The word's arm misses and
    // its request must wait. With probe, an update and a snoop are served
    // meanwhile, and the snoop finds the word FILLING. The host then answers
    // the held requests of one value, and the request must carry that value.
    task reset_with_every_value_owed(addr_t word, logic [1:0] cond, word_t operand, int index, int answered, bit probe,
                                     output int generation);
      bit [GENERATIONS-1:0] which;
      int                   responses;

      reset_and_wait_ready();
      responses = responses_for.exists(word) ? responses_for[word] : 0;
      host.hold(word);
      send_arm(word, cond, operand, index);
      if (probe) send_update(0, 1'b0, new_word((hash_slice(word) + 1) % NUM_SLICES, random_below(256)), 5);
      wait_inputs_idle();
      tick(100);
      if (probe) begin
        send_snoop(word);
        wait_response(word, responses + 1);
        if (!snoop_result.exists(word) || snoop_result[word] !== 3'b111) begin
          mismatch("snp_rsp", $sformatf("hit, armed and filling for %h, whose request waits", word),
                   snoop_result.exists(word) ? $sformatf("hit %b armed %b filling %b", snoop_result[word][2],
                                                         snoop_result[word][1], snoop_result[word][0]) : "none");
        end
      end
      tick(100);
      if (refill_count(word) != 0) begin
        mismatch("rfq_valid", $sformatf("no refill request for %h while all 16 generation values are owed", word),
                 $sformatf("request %h", rfq_id_of[word]));
      end

      which = '0;
      which[answered] = 1'b1;
      release_generations(which);
      wait_refills(word, 1, 300);
      generation = refill_count(word) > 0 ? generation_of(rfq_id_of[word]) : -1;
      if (generation >= 0) generation_holds[generation].push_back(word);
      if (generation != answered) begin
        mismatch("rfq_id", $sformatf("generation %0d, the first value answered in full, in the request for %h", answered, word),
                 refill_count(word) > 0 ? $sformatf("request %h", rfq_id_of[word]) : "no request");
      end
    endtask

    // After a power-up reset, each of sixteen core resets is followed by an
    // NE wait on a new word of slice 6 whose refill the host holds, so the
    // seventeenth reset finds every value owed. The word armed then keeps
    // its request until the host answers the first word's. That answer may
    // carry the id that the new request takes next, and it is dropped: the
    // wait stays armed through it and through the word's own refill.
    task test_every_generation_owed();
      addr_t                words [GENERATIONS + 1];
      int                   generations [GENERATIONS];
      bit [GENERATIONS-1:0] taken;
      int                   generation;
      int                   last;

      model.note("a core reset that finds a request of slice 6 owed in every generation value");
      drain();
      power_up_reset();
      taken = '0;
      for (int word = 0; word < GENERATIONS; word++) begin
        reset_and_wait_ready();
        words[word] = new_word(6, 70 + word);
        model.preload(words[word], 1000 + word);
        hold_word_in_generation(words[word], COND_NE, 1000 + word, word + 1, generation);
        generations[word] = generation;
        taken[generation] = 1'b1;
        if (refill_count(words[word]) != 1) begin
          mismatch("rfq", $sformatf("one refill request for %h", words[word]), $sformatf("%0d", refill_count(words[word])));
        end
      end
      model.note($sformatf("held requests %h to %h", rfq_id_of[words[0]], rfq_id_of[words[GENERATIONS - 1]]));
      if (taken != '1) begin
        mismatch("rfq_id", "the 16 held requests in all 16 generation values", $sformatf("values %s", generation_list(taken)));
      end

      last = GENERATIONS;
      words[last] = new_word(6, 70 + last);
      model.preload(words[last], 64'h3F8);
      reset_with_every_value_owed(words[last], COND_NE, 64'h3F8, last + 1, generations[0], 1'b0, generation);
      model.note($sformatf("request %h after the answer to %h", rfq_id_of[words[last]], rfq_id_of[words[0]]));
      expect_silent(last + 1, 60);

      // its own answer leaves the NE wait unmet, and an update meets it
      host.release_word(words[last]);
      wait_answers(words[last], 1);
      expect_silent(last + 1, 60);
      send_snoop(words[last]);
      wait_response(words[last], 2);
      if (!snoop_result.exists(words[last]) || snoop_result[words[last]] !== 3'b110) begin
        mismatch("snp_rsp", $sformatf("hit and armed, not filling, for %h after its own refill", words[last]),
                 snoop_result.exists(words[last]) ? $sformatf("%b", snoop_result[words[last]]) : "none");
      end
      send_update(0, 1'b0, words[last], 64'h3F9);
      expect_outcome(last + 1, NTF_FIRED, 64'h3F9, 300);
      release_generations('1);
      drain();
    endtask

    // After a drain every count is zero, so each core reset followed by a
    // request that the host holds takes the next value, until all 16 are
    // owed. A further reset then takes the first value answered in full,
    // first the third after the one it left, then the one it left. Then the
    // held requests of one parity are answered, and each reset has to pass
    // over a held value of the other parity to the next free one, which
    // holds a request in turn. Then the parities change places.
    localparam bit [GENERATIONS-1:0] EVEN_GENERATIONS = {(GENERATIONS / 2){2'b01}};

    task test_held_generations_skipped();
      bit [GENERATIONS-1:0] taken;
      int                   generation;
      int                   answered;

      model.note("a request held in every generation, then core resets passing over every other one");
      drain();
      taken = '0;
      for (int reset = 0; reset < GENERATIONS; reset++) begin
        if (reset > 0) reset_and_wait_ready();
        hold_in_generation(generation);
        taken[generation] = 1'b1;
      end
      if (taken != '1) begin
        mismatch("rfq_id", "a held request in all 16 generation values after 15 core resets",
                 $sformatf("values %s", generation_list(taken)));
      end

      answered = (generation + 3) % GENERATIONS;
      reset_with_every_value_owed(new_word(random_below(NUM_SLICES), random_below(256)), COND_EQ, NEVER, new_index(),
                                  answered, 1'b1, generation);
      answered = generation;
      reset_with_every_value_owed(new_word(random_below(NUM_SLICES), random_below(256)), COND_EQ, NEVER, new_index(),
                                  answered, 1'b1, generation);

      release_generations(EVEN_GENERATIONS);
      for (int reset = 0; reset < GENERATIONS / 2; reset++) begin
        reset_and_wait_ready();
        hold_in_generation(generation);
      end

      release_generations(~EVEN_GENERATIONS);
      for (int reset = 0; reset < GENERATIONS / 2; reset++) begin
        reset_and_wait_ready();
        hold_in_generation(generation);
      end

      release_generations('1);
      drain();
    endtask

    // A request is held in every generation value, then both resets fall
    // together. The host answers none of them, and the counts are clear, so
    // the power-up reset and the core resets after it each take the next
    // value and let a request leave at once.
    task test_power_up_with_answers_held();
      bit [GENERATIONS-1:0] taken;
      int                   generation;
      int                   left;
      int                   index;
      addr_t                word;

      model.note("power-up reset with a request held in every generation value");
      drain();
      taken = '0;
      for (int reset = 0; reset < GENERATIONS; reset++) begin
        if (reset > 0) reset_and_wait_ready();
        hold_in_generation(generation);
        taken[generation] = 1'b1;
      end
      if (taken != '1) begin
        mismatch("rfq_id", "a held request in all 16 generation values", $sformatf("values %s", generation_list(taken)));
      end

      for (int reset = 0; reset < 3; reset++) begin
        left = generation;
        if (reset == 0) begin
          power_up_reset();
          if (host.outstanding() != 0) begin
            mismatch("host", "no refill answer owed after the power-up reset", $sformatf("%0d", host.outstanding()));
          end
        end else begin
          reset_and_wait_ready();
        end
        word  = new_word(random_below(NUM_SLICES), random_below(256));
        index = new_index();
        send_arm(word, COND_GE, 0, index);
        wait_inputs_idle();
        wait_refills(word, 1, 60);
        generation = refill_count(word) > 0 ? generation_of(rfq_id_of[word]) : -1;
        model.note($sformatf("%s: request %h after the arm at cycle %0d", reset == 0 ? "power-up reset" : "core reset",
                             rfq_id_of[word], arm_accept_cycle[index]));
        if (generation != (left + 1) % GENERATIONS) begin
          mismatch("rfq_id", $sformatf("generation %0d, the next after %0d with every count clear, in the request for %h",
                                       (left + 1) % GENERATIONS, left, word),
                   generation >= 0 ? $sformatf("generation %0d", generation) : "no request");
        end
        expect_outcome(index, NTF_FIRED, 0, 300);
      end
      drain();
    endtask

    // A write still in progress when a core reset acts is answered OKAY if
    // its register access came first, else SLVERR with no effect. One answered before is undone by the reset, and one
    // taken after the reset ends takes effect. The reset comes 0 to 5 cycles
    // after the write is presented.
    task test_write_cut_by_reset();
      int writes_before;
      int cut;
      bit taken_after;
      bit done_before;

      model.note("AXI writes around the start of a core reset");
      cut = 0;
      for (int offset = 0; offset < 6; offset++) begin
        writes_before = axi.writes_done;
        axi.write(REG_CTRL, 32'h0000_0300, 4'hF);
        tick(offset);
        core_reset(6);
        while (axi.writes_done == writes_before) tick();
        taken_after = aw_accept_time >= core_reset_end_time;
        done_before = write_response_time <= core_reset_act_time;
        if (axi.write_timed_out) begin
          mismatch("s_axi_bvalid", "a response to the write around the core reset", "a time-out");
        end else if (!taken_after && !done_before) begin
          cut++;
          if (axi.write_resp !== 2'b10 && axi.write_resp !== 2'b00) begin
            mismatch("s_axi_bresp", $sformatf("OKAY or SLVERR for a write taken at %0.3f ns, in progress when the core reset acted at %0.3f ns",
                                              aw_accept_time, core_reset_act_time),
                     $sformatf("%0d at %0.3f ns", axi.write_resp, write_response_time));
          end
        end else if (axi.write_resp !== 2'b00) begin
          mismatch("s_axi_bresp", $sformatf("OKAY for a write %s", taken_after ? "taken after the core reset" : "done before the core reset acted"),
                   $sformatf("%0d", axi.write_resp));
        end
        if (taken_after) begin
          model.retry_limit = 3;
          expect_register(REG_CTRL, 32'h0000_0300, CTRL_FIELDS, "CTRL written after the core reset");
        end else begin
          model.retry_limit = 2;
          expect_register(REG_CTRL, CTRL_RESET, CTRL_FIELDS, "CTRL after the core reset");
        end
      end
      model.note($sformatf("%0d of 6 writes were in progress when the reset acted", cut));
      axi_write(REG_CTRL, CTRL_RESET);
    endtask

    // A response to a transaction that a core reset may have cut: OKAY with
    // the register's value, or SLVERR.
    function void check_cut_read(string what, logic [31:0] expected);
      if (axi.read_timed_out) begin
        mismatch("s_axi_rvalid", $sformatf("a response to %s", what), "a time-out");
      end else if (axi.read_resp === 2'b00) begin
        if (axi.read_data !== expected) begin
          mismatch("s_axi_rdata", $sformatf("%h for %s answered OKAY", expected, what), $sformatf("%h", axi.read_data));
        end
      end else if (axi.read_resp !== 2'b10) begin
        mismatch("s_axi_rresp", $sformatf("OKAY or SLVERR for %s", what), $sformatf("%0d", axi.read_resp));
      end
    endfunction

    function void check_cut_write(string what);
      if (axi.write_timed_out) begin
        mismatch("s_axi_bvalid", $sformatf("a response to %s", what), "a time-out");
      end else if (axi.write_resp !== 2'b00 && axi.write_resp !== 2'b10) begin
        mismatch("s_axi_bresp", $sformatf("OKAY or SLVERR for %s", what), $sformatf("%0d", axi.write_resp));
      end
    endfunction

    // Reads, reads queued behind a write, and writes whose address and data
    // are split across the start of a core reset. A write that gets its
    // second half only after the reset has ended is answered SLVERR and has
    // no effect. The master holds bready and rready low at random.
    task test_axi_cut_by_reset();
      int writes_before;
      int reads_before;

      model.note("AXI reads and split writes cut by a core reset");
      axi.response_stall_percent = 40;
      for (int offset = 0; offset < 8; offset++) begin
        reads_before = axi.reads_done;
        axi.read(REG_ID);
        tick(offset);
        core_reset(6);
        while (axi.reads_done == reads_before) tick();
        check_cut_read("a read of ID around a core reset", ID_VALUE);

        writes_before = axi.writes_done;
        reads_before  = axi.reads_done;
        axi.write(REG_CTRL, 32'h0000_0300, 4'hF, 0, offset % 2 == 0 ? offset : 0);
        axi.read(REG_ID);
        tick(2 * offset);
        core_reset(6);
        while (axi.writes_done == writes_before || axi.reads_done == reads_before) tick();
        check_cut_write("a write of CTRL around a core reset");
        check_cut_read("a read of ID queued behind a write around a core reset", ID_VALUE);
        expect_register(REG_CTRL, CTRL_RESET, CTRL_FIELDS, "CTRL after a core reset");
      end

      // half a write taken before the reset, the other half after it
      for (int half = 0; half < 2; half++) begin
        writes_before = axi.writes_done;
        if (half == 0) axi.write(REG_CTRL, 32'h0000_0300, 4'hF, 0, 200);
        else axi.write(REG_CTRL, 32'h0000_0300, 4'hF, 200, 0);
        tick(6);
        core_reset(6);
        while (axi.writes_done == writes_before) tick();
        if (axi.write_timed_out || axi.write_resp !== 2'b10) begin
          mismatch("s_axi_bresp", $sformatf("SLVERR for a write whose %s came after the core reset",
                                            half == 0 ? "data" : "address"),
                   axi.write_timed_out ? "a time-out" : $sformatf("%0d", axi.write_resp));
        end
        expect_register(REG_CTRL, CTRL_RESET, CTRL_FIELDS, "CTRL after a write cut by a core reset");
      end
      axi.response_stall_percent = 0;
    endtask

    // REGISTERS AND THE AXI RESET
    task test_registers();
      logic [31:0] read_data;
      int          writes_before;
      int          reads_before;
      logic [11:0] counters [10] = '{REG_UPDATES, REG_UPDATE_HITS, REG_MERGES, REG_FIRES, REG_SET_FULLS,
                                    REG_RETRIES, REG_REFILLS, REG_SNOOP_HITS, REG_ARMS, REG_SNOOPS};

      model.note("register reset values");
      drain();
      expect_register(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
      expect_register(REG_CTRL, CTRL_RESET, CTRL_FIELDS, "CTRL");
      expect_register(REG_STATUS, 32'h0000_FF01, 32'h0000_FF01, "STATUS");
      foreach (counters[position]) expect_register(counters[position], 0, 32'hFFFF_FFFF, "counter");
      expect_register(12'h00C, 0, 32'hFFFF_FFFF, "unmapped");
      expect_register(12'h038, 0, 32'hFFFF_FFFF, "unmapped");
      expect_register(12'hFFC, 0, 32'hFFFF_FFFF, "unmapped");

      model.note("CTRL writes with byte strobes");
      axi_write(12'h040, 32'hFFFF_FFFF);
      axi_write(REG_ID, 32'h0);
      expect_register(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after a write");
      expect_register(REG_CTRL, CTRL_RESET, CTRL_FIELDS, "CTRL after unmapped writes");
      axi_write(REG_CTRL, 32'hFFFF_FF00, 4'b0010);
      expect_register(REG_CTRL, 32'h0000_0301, CTRL_FIELDS, "CTRL after a byte 1 write");
      axi_write(REG_CTRL, 32'h0000_0000, 4'b0001);
      expect_register(REG_CTRL, 32'h0000_0300, CTRL_FIELDS, "CTRL after a byte 0 write");
      axi_write(REG_CTRL, 32'hFFFF_FFFF, 4'b0000);
      expect_register(REG_CTRL, 32'h0000_0300, CTRL_FIELDS, "CTRL after a write with no strobe");
      axi_write(REG_CTRL, 32'h0000_0201, 4'b1100);
      expect_register(REG_CTRL, 32'h0000_0300, CTRL_FIELDS, "CTRL after a write of bytes 2 and 3");

      // a read and a write presented together: the write first
      writes_before = axi.writes_done;
      reads_before  = axi.reads_done;
      axi.write(REG_CTRL, 32'h0000_0200, 4'hF);
      axi.read(REG_CTRL);
      while (axi.writes_done == writes_before || axi.reads_done == reads_before) tick();
      read_data = axi.read_data;
      model.retry_limit = 2;
      if ((read_data & CTRL_FIELDS) !== 32'h0000_0200) begin
        mismatch("s_axi_rdata", "CTRL = 200, the write served ahead of the read", $sformatf("%h", read_data));
      end
    endtask

    task test_counters_without_gating();
      logic [11:0] cleared [8] = '{REG_UPDATES, REG_ARMS, REG_SNOOPS, REG_FIRES, REG_SET_FULLS, REG_RETRIES,
                                   REG_REFILLS, REG_SNOOP_HITS};
      addr_t cached;

      model.note("traffic with CTRL.GATE_EN clear, and the counters");
      axi_write(REG_CTRL, 32'h0000_0200);
      build_working_set(10, 6);
      traffic             = TRAFFIC_RANDOM;
      update_percent      = 70;
      arm_percent         = 10;
      snoop_percent       = 5;
      host.delay_min      = 2;
      host.delay_max      = 60;
      tick(1500);
      drain();
      check_counters("without gating");
      expect_register(REG_STATUS, 32'h0000_FF01, 32'h0000_FF01, "STATUS when quiet");

      foreach (cleared[position]) axi_write(cleared[position], 32'h0);
      axi_write(REG_UPDATE_HITS, 32'h1234_5678);
      axi_write(REG_MERGES, 32'h0);
      check_counters("after clearing");
      expect_register(REG_UPDATE_HITS, 32'h1234_5678, 32'hFFFF_FFFF, "UPDATE_HITS after a load");
      expect_register(REG_MERGES, 0, 32'hFFFF_FFFF, "MERGES after clearing");

      // updates to a VALID word are hits, updates to words not cached are not
      cached = new_word(2, 9);
      prepare_cached(cached);
      for (int step = 0; step < 5; step++) send_update(step % 2, 1'b0, cached, step, cycle + 10 * step + 2);
      for (int step = 0; step < 3; step++) send_update(step % 2, 1'b1, new_word(step, 9), 1, cycle + 10 * step + 5);
      drain();
      expect_register(REG_UPDATE_HITS, 32'h1234_567D, 32'hFFFF_FFFF, "UPDATE_HITS after five updates of a VALID word");
      check_counters("after the hits");
      axi_write(REG_CTRL, 32'h0000_0201);
    endtask

    // UPDATE_HITS AND MERGES
    // Hits are exact where the state of each word is known: a VALID word in
    // every slice with no other traffic, words never cached and a word whose
    // refill is outstanding. A merge is an ADD forwarded from the operation
    // before it in its slice, so an ADD behind an update of another word
    // never merges, and six ADDs in a row merge at least once and at most
    // five times.
    task test_hit_and_merge_counters();
      addr_t       cached [NUM_SLICES];
      addr_t       cold;
      addr_t       filling;
      logic [31:0] merges;
      longint      start;

      model.note("UPDATE_HITS and MERGES on words of known state");
      for (int slice = 0; slice < NUM_SLICES; slice++) begin
        cached[slice] = new_word(slice, 180 + slice);
        prepare_cached(cached[slice]);
      end
      filling = new_word(5, 200);
      host.hold(filling);
      send_arm(filling, COND_EQ, NEVER, new_index());
      wait_refills(filling, 1);
      wait_inputs_idle();
      tick(40);
      axi_write(REG_UPDATE_HITS, 0);
      axi_write(REG_MERGES, 0);

      // each ADD follows an update of another word of its slice
      start = cycle + 4;
      for (int slice = 0; slice < NUM_SLICES; slice++) begin
        cold = new_word(slice, 190 + slice);
        for (int step = 0; step < 3; step++) begin
          send_update(step % 2, step == 1, cached[slice], 7 + step, start + 24 * (3 * slice + step));
          send_update(1 - step % 2, step == 0, cold, 1, start + 24 * (3 * slice + step) + 12);
        end
      end
      send_update(0, 1'b0, filling, 3, start + 12);
      send_update(1, 1'b0, filling, 4, start + 36);
      wait_inputs_idle();
      tick(60);
      expect_register(REG_UPDATE_HITS, 3 * NUM_SLICES, 32'hFFFF_FFFF, "UPDATE_HITS after three updates of a VALID word in each slice");
      expect_register(REG_MERGES, 0, 32'hFFFF_FFFF, "MERGES with no ADD behind an update of its word");

      // six ADDs in a row behind an update of another word
      for (int slice = 0; slice < NUM_SLICES; slice++) begin
        axi_write(REG_MERGES, 0);
        start = cycle + 4;
        send_update(slice % 2, 1'b0, new_word(slice, 190 + slice), 0, start);
        for (int step = 0; step < 6; step++) send_update(slice % 2, 1'b1, cached[slice], 1, start + 1 + step);
        wait_inputs_idle();
        tick(40);
        axi_read(REG_MERGES, merges);
        if (merges < 1 || merges > 5) begin
          mismatch("s_axi_rdata", $sformatf("MERGES of 1 to 5 after six ADDs in a row to one word of slice %0d", slice),
                   $sformatf("%0d", merges));
        end
      end
      expect_register(REG_UPDATE_HITS, 9 * NUM_SLICES, 32'hFFFF_FFFF, "UPDATE_HITS after six more ADDs in each slice");
      host.release_word(filling);
      drain();
    endtask

    task test_retry_limits();
      model.note("RETRY_LIMIT of 1, 0 and 3");
      axi_write(REG_CTRL, 32'h0000_0101);
      race_to_retry(1, 1'b0, 1, 220);
      axi_write(REG_CTRL, 32'h0000_0001);
      race_to_retry(1, 1'b1, 2, 221);
      axi_write(REG_CTRL, 32'h0000_0301);
      race_to_retry(3, 1'b0, 4, 222);
      for (int slice = 0; slice < NUM_SLICES; slice++) race_entries_to_retry(slice, 3, slice % 2);
      axi_write(REG_CTRL, 32'h0000_0101);
      for (int slice = 0; slice < NUM_SLICES; slice++) race_entries_to_retry(slice, 1, 1 - slice % 2);
      axi_write(REG_CTRL, 32'h0000_0201);
    endtask

    task test_axi_reset();
      int reads_before;

      model.note("AXI reset alone in mid-traffic");
      axi_write(REG_CTRL, 32'h0000_0301);
      build_working_set(10, 2);
      traffic        = TRAFFIC_RANDOM;
      update_percent = 70;
      arm_percent    = 6;
      snoop_percent  = 4;
      tick(300);

      // a write with its address and no data when the reset comes, and a read
      // presented once the outputs are low
      axi.write_address_only(REG_CTRL);
      tick(8);
      axi_aresetn_level = 1'b0;
      tick(2);
      axi.abandon();
      tick(8);
      reads_before = axi.reads_done;
      axi.read(REG_CTRL);
      tick(8);
      axi_aresetn_level = 1'b1;
      while (axi.reads_done == reads_before) tick();
      model.note($sformatf("read presented during the AXI reset accepted at edge %0d after it rose", ar_accept_after_reset));
      if (ar_accept_after_reset != 3) begin
        mismatch("s_axi_arready", "the read accepted in the first cycle after the AXI reset (edge 3 after the rise)",
                 $sformatf("edge %0d", ar_accept_after_reset));
      end
      if ((axi.read_data & CTRL_FIELDS) !== 32'h0000_0301) begin
        mismatch("s_axi_rdata", "CTRL = 301 kept through the AXI reset", $sformatf("%h", axi.read_data));
      end

      // the aborted write address is gone: data of a new write goes to its own address
      axi_write(12'h040, 32'h0000_0000);
      expect_register(REG_CTRL, 32'h0000_0301, CTRL_FIELDS, "CTRL after a write that followed the aborted one");
      tick(600);
      drain();
      check_counters("after the AXI reset");
      axi_write(REG_CTRL, 32'h0000_0201);
    endtask

    // MASKED WAITS
    // The operands overlap the values in part, so a wait that needs every
    // bit of its operand stays silent where these expect FIRED.
    task test_masked(int slice);
      addr_t      word;
      addr_t      other;
      addr_t      missing [3];
      int         missing_indices [3];
      word_t      preloads [3] = '{64'h8001, 64'h00FF, '1};
      word_t      operands [3] = '{64'hFF00, 64'hFF00, 64'h0};
      int         index;
      int         zero_index;
      logic [31:0] merges;
      longint     start;

      model.note($sformatf("MASKED waits at arm, update and refill in slice %0d", slice));
      word = new_word(slice, 70);
      prepare_cached(word);

      // at the arm, on a VALID word
      send_update(0, 1'b0, word, 64'h150);
      wait_inputs_idle();
      tick(20);
      index = new_index();
      send_arm(word, COND_MASKED, 64'h30, index);
      expect_outcome(index, NTF_FIRED, 64'h150, 300);

      // at updates: other bits only, then one bit of the operand
      index = new_index();
      prepare_armed_hit(word, COND_MASKED, 64'h0A, index);
      send_update(1, 1'b0, word, 64'h1F5);
      expect_silent(index, 60);
      send_update(1, 1'b0, word, 64'h152);
      expect_outcome(index, NTF_FIRED, 64'h152, 300);

      // a zero operand is never met, at the arm or at any value
      zero_index = new_index();
      prepare_armed_hit(word, COND_MASKED, 64'h0, zero_index);
      send_update(0, 1'b0, word, '1);
      send_update(0, 1'b1, word, 1);
      send_update(0, 1'b0, word, 64'h8000_0000_0000_0001);
      expect_silent(zero_index, 60);
      index = new_index();
      send_arm(word, COND_MASKED, 64'h8000_0000_0000_0000, index);
      expect_outcome(zero_index, NTF_REPLACED, 0, 300);
      expect_outcome(index, NTF_FIRED, 64'h8000_0000_0000_0001, 300);

      // a merged run of ADDs from 0 meets 6 first at 2, and fires only there
      send_update(0, 1'b0, word, 0);
      index = new_index();
      prepare_armed_hit(word, COND_MASKED, 64'h6, index);
      axi_write(REG_MERGES, 0);
      other = new_word(slice, 71);
      start = cycle + 4;
      send_update(slice % 2, 1'b0, other, 0, start);
      for (int step = 0; step < 6; step++) send_update(slice % 2, 1'b1, word, 1, start + 1 + step);
      expect_outcome(index, NTF_FIRED, 2, 500);
      wait_inputs_idle();
      tick(40);
      axi_read(REG_MERGES, merges);
      model.note($sformatf("%0d merges in the run of six ADDs", merges));
      if (merges == 0) begin
        mismatch("s_axi_rdata", $sformatf("MERGES of at least 1 after six ADDs in a row to one word of slice %0d", slice),
                 "0");
      end

      // at refills: met, other bits only, and a zero operand
      for (int word_number = 0; word_number < 3; word_number++) begin
        missing[word_number]         = new_word(slice, 72 + word_number);
        missing_indices[word_number] = new_index();
        model.preload(missing[word_number], preloads[word_number]);
        send_arm(missing[word_number], COND_MASKED, operands[word_number], missing_indices[word_number]);
      end
      expect_outcome(missing_indices[0], NTF_FIRED, 64'h8001, 1000);
      wait_answers(missing[1], 1);
      wait_answers(missing[2], 1);
      expect_silent(missing_indices[1], 40);
      expect_silent(missing_indices[2], 0);
      send_update(0, 1'b1, missing[1], 1);
      expect_outcome(missing_indices[1], NTF_FIRED, 64'h100, 300);
      index = new_index();
      send_arm(missing[2], COND_GE, 0, index);
      expect_outcome(missing_indices[2], NTF_REPLACED, 0, 300);
      expect_outcome(index, NTF_FIRED, '1, 300);
      tick(40);
    endtask

    // Each bit of the word as the only bit of a MASKED operand: not met with
    // every other bit set, met at an update and at an arm.
    task test_masked_bits(int slice);
      addr_t word;
      word_t single;
      int    index;

      model.note($sformatf("MASKED waits on each bit of the word in slice %0d", slice));
      word = new_word(slice, 76);
      prepare_cached(word);
      for (int position = 0; position < WORD_W; position++) begin
        single = word_t'(1) << position;
        send_update(position % 2, 1'b0, word, ~single);
        index = new_index();
        prepare_armed_hit(word, COND_MASKED, single, index);
        send_update(position % 2, 1'b0, word, single);
        expect_outcome(index, NTF_FIRED, single, 300);
        index = new_index();
        send_arm(word, COND_MASKED, single, index);
        expect_outcome(index, NTF_FIRED, single, 300);
      end
      tick(40);
    endtask

    // COUNTERS
    function string counter_name(logic [11:0] addr);
      case (addr)
        REG_UPDATES:     return "UPDATES";
        REG_UPDATE_HITS: return "UPDATE_HITS";
        REG_MERGES:      return "MERGES";
        REG_FIRES:       return "FIRES";
        REG_SET_FULLS:   return "SET_FULLS";
        REG_RETRIES:     return "RETRIES";
        REG_REFILLS:     return "REFILLS";
        REG_SNOOP_HITS:  return "SNOOP_HITS";
        REG_ARMS:        return "ARMS";
        default:         return "SNOOPS";
      endcase
    endfunction

    // Every counter is loaded whole, then in alternate bytes, so that each
    // byte lane is seen both written and kept.
    task test_counter_loads();
      logic [11:0] addr;
      logic [31:0] data;
      logic [31:0] loaded;
      int          writes_before;
      int          reads_before;

      model.note("counter loads with byte strobes");
      drain();
      foreach (COUNTER_REGS[position]) begin
        addr = COUNTER_REGS[position];
        axi_write(addr, 32'h1122_3344);
        expect_register(addr, 32'h1122_3344, 32'hFFFF_FFFF, {counter_name(addr), " after a full load"});
        axi_write(addr, 32'hAABB_CCDD, 4'b0101);
        expect_register(addr, 32'h11BB_33DD, 32'hFFFF_FFFF, {counter_name(addr), " after a load of bytes 0 and 2"});
        axi_write(addr, 32'h5566_7788, 4'b1010);
        expect_register(addr, 32'h55BB_77DD, 32'hFFFF_FFFF, {counter_name(addr), " after a load of bytes 1 and 3"});
        axi_write(addr, 32'hFFFF_FFFF, 4'b0000);
        expect_register(addr, 32'h55BB_77DD, 32'hFFFF_FFFF, {counter_name(addr), " after a write with no strobe"});
      end
      foreach (COUNTER_REGS[position]) begin
        axi_write(COUNTER_REGS[position], 32'h0);
        expect_register(COUNTER_REGS[position], 0, 32'hFFFF_FFFF, {counter_name(COUNTER_REGS[position]), " after a write of 0"});
      end

      // a read presented together with a load of bytes 0 and 3
      foreach (COUNTER_REGS[position]) begin
        addr          = COUNTER_REGS[position];
        data          = 32'hC0DE_5A00 | 32'(position + 1);
        loaded        = count_load(0, data, 4'b1001);
        writes_before = axi.writes_done;
        reads_before  = axi.reads_done;
        axi.write(addr, data, 4'b1001);
        axi.read(addr);
        while (axi.writes_done == writes_before || axi.reads_done == reads_before) tick();
        load_model_count(addr, data, 4'b1001);
        if (axi.read_data !== loaded) begin
          mismatch("s_axi_rdata", $sformatf("%s = %h from a read presented with its load", counter_name(addr), loaded),
                   $sformatf("%h", axi.read_data));
        end
      end
      foreach (COUNTER_REGS[position]) axi_write(COUNTER_REGS[position], 32'h0);
      check_counters("after the loads");
    endtask

    // Counters loaded just below the top take events one at a time and two
    // in one cycle, and stop at all ones.
    task test_counter_saturation();
      logic [31:0] pair_steps [3] = '{32'hFFFF_FFFD, 32'hFFFF_FFFF, 32'hFFFF_FFFF};
      logic [31:0] hit_steps [3]  = '{32'hFFFF_FFFE, 32'hFFFF_FFFF, 32'hFFFF_FFFF};
      addr_t       word;
      addr_t       cached [2];
      int          index;
      longint      start;

      model.note("counters stopping at all ones, one event at a time");
      drain();
      axi_write(REG_UPDATES, 32'hFFFF_FFFD);
      axi_write(REG_ARMS, 32'hFFFF_FFFD);
      axi_write(REG_REFILLS, 32'hFFFF_FFFD);
      axi_write(REG_FIRES, 32'hFFFF_FFFD);
      for (int step = 0; step < 4; step++) begin
        word  = new_word(step, 81);
        index = new_index();
        send_arm(word, COND_GE, 0, index);
        expect_outcome(index, NTF_FIRED, 0, 1000);
        send_update(step % 2, 1'b0, word, step + 1);
        wait_inputs_idle();
        tick(30);
        check_counters($sformatf("after %0d single events from two below the top", step + 1));
      end
      foreach (COUNTER_REGS[position]) begin
        if (COUNTER_REGS[position] inside {REG_UPDATES, REG_ARMS, REG_REFILLS, REG_FIRES}) begin
          expect_register(COUNTER_REGS[position], 32'hFFFF_FFFF, 32'hFFFF_FFFF,
                          {counter_name(COUNTER_REGS[position]), " after four events from two below the top"});
        end
      end

      // two updates accepted in one cycle
      model.note("UPDATES and UPDATE_HITS with two events in one cycle");
      axi_write(REG_UPDATES, 32'hFFFF_FFFB);
      for (int step = 0; step < 4; step++) begin
        if (step == 3) axi_write(REG_UPDATES, 32'hFFFF_FFFE);
        start = cycle + 4;
        send_update(0, 1'b0, new_word(0, 82), 1, start);
        send_update(1, 1'b0, new_word(1, 82), 1, start);
        wait_inputs_idle();
        tick(30);
        if (port_accept_cycle[0] != port_accept_cycle[1] || port_accept_cycle[0] != start) begin
          mismatch("upd1_ready", $sformatf("both updates accepted at cycle %0d", start),
                   $sformatf("upd0 at %0d and upd1 at %0d", port_accept_cycle[0], port_accept_cycle[1]));
        end
        expect_register(REG_UPDATES, step < 3 ? pair_steps[step] : 32'hFFFF_FFFF, 32'hFFFF_FFFF,
                        $sformatf("UPDATES after pair %0d of updates in one cycle", step + 1));
      end

      // the slices' hits of two updates taken together may reach the
      // counter in one cycle or in two, with the same result
      cached[0] = new_word(2, 83);
      cached[1] = new_word(3, 83);
      cache_words('{cached[0], cached[1]});
      axi_write(REG_UPDATE_HITS, 32'hFFFF_FFFC);
      for (int step = 0; step < 3; step++) begin
        start = cycle + 4;
        send_update(0, 1'b0, cached[0], step, start);
        send_update(1, 1'b0, cached[1], step, start);
        wait_inputs_idle();
        tick(30);
        expect_register(REG_UPDATE_HITS, hit_steps[step], 32'hFFFF_FFFF,
                        $sformatf("UPDATE_HITS after pair %0d of hits", step + 1));
      end
      check_counters("after the pairs");

      model.note("every counter loaded one below the top, then two or more events of each kind");
      foreach (COUNTER_REGS[position]) axi_write(COUNTER_REGS[position], 32'hFFFF_FFFE);
      counter_events();
      foreach (COUNTER_REGS[position]) begin
        expect_register(COUNTER_REGS[position], 32'hFFFF_FFFF, 32'hFFFF_FFFF,
                        {counter_name(COUNTER_REGS[position]), " after events from one below the top"});
      end
      check_counters("at the top");
      foreach (COUNTER_REGS[position]) axi_write(COUNTER_REGS[position], 32'h0);
      check_counters("after writes of 0");
    endtask

    // At least two events for every counter, three merged runs of ADDs
    // among them.
    task counter_events();
      addr_t full_set [4];
      int    full_indices [4];
      int    extra_index;
      addr_t cached [2];
      addr_t other;
      longint start;

      cached[0] = new_word(4, 84);
      cached[1] = new_word(5, 84);
      cache_words('{cached[0], cached[1]});
      for (int run = 0; run < 3; run++) begin
        other = new_word(4, 85);
        start = cycle + 4;
        send_update(0, 1'b0, other, 0, start);
        for (int step = 0; step < 6; step++) send_update(0, 1'b1, cached[0], 1, start + 1 + step);
        wait_inputs_idle();
        tick(40);
      end
      send_snoop(cached[0]);
      send_snoop(cached[1]);
      wait_response(cached[0], 1);
      wait_response(cached[1], 1);

      for (int way = 0; way < 4; way++) begin
        full_set[way]     = new_word(6, 86);
        full_indices[way] = new_index();
        send_arm(full_set[way], COND_EQ, NEVER + way, full_indices[way]);
      end
      for (int way = 0; way < 4; way++) wait_answers(full_set[way], 1);
      wait_inputs_idle();
      tick(40);
      for (int extra = 0; extra < 2; extra++) begin
        extra_index = new_index();
        send_arm(new_word(6, 86), COND_EQ, NEVER, extra_index);
        expect_outcome(extra_index, NTF_SET_FULL, 0, 500);
      end
      for (int way = 0; way < 4; way++) send_update(way % 2, 1'b0, full_set[way], NEVER + way);
      for (int way = 0; way < 4; way++) expect_outcome(full_indices[way], NTF_FIRED, NEVER + way, 500);

      race_to_retry(2, 1'b0, 5, 87);
      race_to_retry(2, 1'b1, 7, 88);
      drain();
    endtask

    // MERGES ONLY OF APPLIED ADDS
    // A merge is an ADD applied to a VALID word that takes the value left by
    // the operation before it on the word. An update of a word that is not
    // cached or is FILLING is dropped, so ADDs in consecutive cycles to such
    // a word count no merge and no hit, and MERGES never exceeds
    // UPDATE_HITS. The same ADDs to a VALID word still merge, at least once
    // a run.
    task expect_hits_and_merges(int hits, int most_merges, int least_merges, string what);
      logic [31:0] data;
      axi_read(REG_UPDATE_HITS, data);
      if (data !== 32'(hits)) begin
        mismatch("s_axi_rdata", $sformatf("UPDATE_HITS = %0d after %s", hits, what), $sformatf("%0d", data));
      end
      axi_read(REG_MERGES, data);
      if (data > 32'(most_merges) || data < 32'(least_merges)) begin
        mismatch("s_axi_rdata", $sformatf("MERGES of %0d to %0d after %s", least_merges, most_merges, what),
                 $sformatf("%0d", data));
      end
    endtask

    task add_run(int slice, addr_t addr, bit both_ports, string what, int hits, int most_merges, int least_merges);
      longint start;
      axi_write(REG_UPDATE_HITS, 0);
      axi_write(REG_MERGES, 0);
      start = cycle + 4;
      for (int step = 0; step < 4; step++) begin
        send_update(both_ports ? 0 : slice % 2, 1'b1, addr, 1, start + step);
        if (both_ports) send_update(1, 1'b1, addr, 1, start + step);
      end
      wait_inputs_idle();
      tick(40);
      for (int port = 0; port < 2; port++) begin
        if ((both_ports || port == slice % 2) && port_accept_cycle[port] != start + 3) begin
          mismatch($sformatf("upd%0d_ready", port), $sformatf("the last ADD of %s accepted at cycle %0d", what, start + 3),
                   $sformatf("cycle %0d", port_accept_cycle[port]));
        end
      end
      expect_hits_and_merges(hits, most_merges, least_merges, what);
    endtask

    task test_merges_of_applied_adds();
      addr_t cold;
      addr_t filling;
      addr_t cached;
      int    index;
      string where;

      model.note("MERGES and UPDATE_HITS for ADDs in consecutive cycles to words not cached, FILLING and VALID");
      drain();
      for (int slice = 0; slice < NUM_SLICES; slice++) begin
        where = $sformatf(" of slice %0d", slice);
        cold  = new_word(slice, 92);
        add_run(slice, cold, 1'b0, {"four ADDs in a row to a word not cached", where}, 0, 0, 0);
        add_run(slice, cold, 1'b1, {"four pairs of ADDs in a row to a word not cached", where}, 0, 0, 0);

        filling = new_word(slice, 93);
        index   = new_index();
        host.hold(filling);
        send_arm(filling, COND_EQ, NEVER, index);
        wait_refills(filling, 1);
        wait_inputs_idle();
        tick(20);
        add_run(slice, filling, 1'b0, {"four ADDs in a row to a FILLING word", where}, 0, 0, 0);
        add_run(slice, filling, 1'b1, {"four pairs of ADDs in a row to a FILLING word", where}, 0, 0, 0);
        host.release_word(filling);
        wait_answers(filling, 2);
        tick(40);

        cached = new_word(slice, 94);
        prepare_cached(cached);
        add_run(slice, cached, 1'b0, {"four ADDs in a row to a VALID word", where}, 4, 4, 1);
        add_run(slice, cached, 1'b1, {"four pairs of ADDs in a row to a VALID word", where}, 8, 8, 1);
      end
      drain();
      check_counters("after the runs of ADDs");
    endtask

    // LOAD AND EVENT IN ONE CYCLE
    // Only byte 3 is loaded, over a low byte of 0xFF (0xFE for two events).
    // Events counted before or after the load carry into byte 1, and only
    // those of the load's own cycle, being lost, leave the low byte as
    // preset. Each try starts at the same phase of axi_aclk with the events
    // one cycle later than in the try before, so exactly one try inside the
    // window must show the loss.
    localparam int LOAD_WINDOW  = 32;
    localparam int WRITE_DELAY  = 16;              // even, to keep the phase of axi_aclk

    task sweep_load_against_event(logic [11:0] addr, addr_t words [2], int events);
      logic [31:0] preset;
      logic [31:0] data;
      int          lost_offset;
      int          losses;
      longint      aligned;
      string       results;

      preset      = 32'h0000_0100 - 32'(events);
      losses      = 0;
      lost_offset = -1;
      results     = "";
      for (int offset = 0; offset < LOAD_WINDOW; offset++) begin
        axi_write(addr, preset);
        tick(10);
        while (last_axi_cycle != cycle) tick();
        aligned = cycle;
        for (int port = 0; port < events; port++) send_update(port, 1'b0, words[port], offset, aligned + 2 + offset);
        tick(WRITE_DELAY);
        axi_write(addr, 32'h1200_0000, 4'b1000);
        wait_inputs_idle();
        tick(30);
        for (int port = 0; port < events; port++) begin
          if (port_accept_cycle[port] != aligned + 2 + offset) begin
            mismatch($sformatf("upd%0d_ready", port), $sformatf("the update accepted at cycle %0d", aligned + 2 + offset),
                     $sformatf("cycle %0d", port_accept_cycle[port]));
          end
        end
        axi_read(addr, data);
        results = {results, $sformatf(" %0d:%h", offset, data[15:0])};
        if (data === (32'h1200_0000 | preset)) begin
          losses++;
          lost_offset = offset;
        end else if (data !== 32'h1200_0100) begin
          mismatch("s_axi_rdata", $sformatf("%s = 12000100 with the events counted, or %h with them lost in the load's cycle",
                                            counter_name(addr), 32'h1200_0000 | preset),
                   $sformatf("%h for events at offset %0d", data, offset));
        end
      end
      model.note($sformatf("%s, %0d events a cycle, low bytes by offset:%s", counter_name(addr), events, results));
      if (losses != 1 || lost_offset == 0 || lost_offset == LOAD_WINDOW - 1) begin
        mismatch("s_axi_rdata", $sformatf("events lost at exactly one offset inside the window of %0d for %s",
                                          LOAD_WINDOW, counter_name(addr)),
                 $sformatf("%0d losses, the last at offset %0d", losses, lost_offset));
      end
      axi_write(addr, 32'h0);
    endtask

    task test_load_with_event();
      addr_t missing [2];
      addr_t cached [2];

      model.note("counter loads in the cycle of an event");
      drain();
      missing[0] = new_word(0, 90);
      missing[1] = new_word(1, 90);
      sweep_load_against_event(REG_UPDATES, missing, 1);
      sweep_load_against_event(REG_UPDATES, missing, 2);
      cached[0] = new_word(2, 91);
      cached[1] = new_word(3, 91);
      cache_words('{cached[0], cached[1]});
      sweep_load_against_event(REG_UPDATE_HITS, cached, 1);
      drain();
      check_counters("after the loads against events");
    endtask

    // RANDOM MIX
    task test_random();
      int phases;
      build_working_set(6, 6);
      traffic             = TRAFFIC_RANDOM;
      host.rfq_pattern.set(85, 2, 5, 60);
      host.rfd_pattern.set(90, 2, 5, 80);
      host.ntf_pattern.set(85, 2, 5, 60);
      host.delay_min      = 1;
      host.delay_max      = 100;
      if (seed % 2 == 0) response_pattern.set(95, 1, 2, 12);
      phases = 8;
      for (int phase = 0; phase < phases; phase++) begin
        update_percent      = 30 + random_below(70);
        add_percent         = 40 + random_below(50);
        arm_percent         = 2 + random_below(15);
        snoop_percent       = 1 + random_below(10);
        snoop_write_percent = random_below(100);
        hot_slice_percent   = random_below(3) == 0 ? 60 : 0;
        hot_slice           = random_below(NUM_SLICES);
        tick(900);
        if (seed % 2 == 0 && phase == 3) begin
          model.note("core reset in the random mix");
          present_through_reset();
          core_reset(4 + random_below(8));
        end
      end
      drain();
      check_counters("after the random mix");
    endtask

    // RUN
    function void finish_run();
      if (model.errors > 0) begin
        $display("BENCH FAIL: %0d mismatches in test %s", model.errors, test_name);
      end else begin
        $display("BENCH PASS");
      end
      $finish;
    endfunction

    task run();
      if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
      void'($value$plusargs("seed=%d", seed));
      trace = $test$plusargs("trace");
      random_seed(seed);
      next_key = seed * 100000;
      open_host();

      // reset both domains, with inputs presented throughout
      if (test_name != "axi") present_through_reset();
      tick(13);
      axi_aresetn_level = 1'b1;
      rst_n_level       = 1'b1;
      tick(3);
      while (in_core_reset()) tick();
      wait_inputs_idle();
      tick(20);

      case (test_name)
        "workload": test_workload();
        "order": begin
          for (int slice = 0; slice < NUM_SLICES; slice++) begin
            test_merged_adds(slice);
            test_same_cycle_updates(slice);
            test_update_with_refill(slice);
            test_stalled_update_port(slice);
            test_flood(slice);
            test_arm_and_refill_order(slice);
            test_same_tag_words(slice);
            test_stalled_lookup(slice);
            test_snoop_of_stalled_update(slice);
            test_arm_and_refill_at_one_fence(slice);
          end
          test_update_rates();
        end
        "allocate": begin
          for (int slice = 0; slice < NUM_SLICES; slice++) begin
            test_set_full_race(slice);
            test_fire_then_arm(slice);
            test_replaced(slice);
            test_second_arm_before_refill(slice);
            test_refill_entries_busy(slice);
          end
          test_every_set();
          test_strides();
        end
        "snoop": begin
          for (int slice = 0; slice < NUM_SLICES; slice++) begin
            test_snoop_after_arm(slice);
            test_snoop_after_fire(slice);
            test_snoop_overtakes_refill(slice);
            test_snoop_before_update(slice);
            test_snoop_pending_pair(slice);
            test_refill_around_snoop(slice);
            test_snoop_pair_one_word(slice);
            test_snoop_between_updates(slice);
            test_snoop_other_set_between_updates(slice);
            race_entries_to_retry(slice, 2, slice % 2);
            test_writes_under_snoops(slice);
            test_refetch_in_add_run(slice);
            test_snoop_after_way_write(slice);
            test_snoop_pair_in_stream(slice);
            test_refetch_beside_snoop(slice);
            test_tag_writes_crowd(slice);
          end
          test_retry();
        end
        "same_cycle_updates": for (int slice = 0; slice < NUM_SLICES; slice++) test_same_cycle_updates(slice);
        "second_arm": for (int slice = 0; slice < NUM_SLICES; slice++) test_second_arm_before_refill(slice);
        "tag_writes_crowd": for (int slice = 0; slice < NUM_SLICES; slice++) test_tag_writes_crowd(slice);
        "refetch_beside_snoop": for (int slice = 0; slice < NUM_SLICES; slice++) test_refetch_beside_snoop(slice);
        "gating": begin
          for (int slice = 0; slice < NUM_SLICES; slice++) test_gated_slice(slice);
          for (int slice = 0; slice < NUM_SLICES; slice++) test_snoop_stream(slice);
          for (int slice = 0; slice < NUM_SLICES; slice++) test_snoop_storm(slice);
          model.note("test_mode high: every slice clock runs");
          test_mode_level = 1'b1;
          tick(4);
          for (int slice = 0; slice < NUM_SLICES; slice++) test_gated_slice(slice);
          test_mode_level = 1'b0;
        end
        "reset": begin
          test_refill_request_at_reset();
          test_core_reset();
          test_answer_sixteen_resets_late();
          test_every_generation_owed();
          test_answers_of_many_generations();
          test_held_generations_skipped();
          test_power_up_with_answers_held();
          test_write_cut_by_reset();
          test_axi_cut_by_reset();
        end
        "axi": begin
          test_registers();
          test_counters_without_gating();
          test_hit_and_merge_counters();
          test_retry_limits();
          test_axi_reset();
        end
        "masked": begin
          for (int slice = 0; slice < NUM_SLICES; slice++) begin
            test_masked(slice);
            test_masked_bits(slice);
          end
        end
        "counters": begin
          test_counter_loads();
          test_counter_saturation();
          test_load_with_event();
          test_merges_of_applied_adds();
        end
        "random": test_random();
        default: mismatch("plusargs", "a known +test name", test_name);
      endcase

      drain();
      model.final_check();
      if (host.outstanding() != 0) begin
        mismatch("rfd", "every refill request answered", $sformatf("%0d outstanding", host.outstanding()));
      end
      $display("FIGURE cycles %0d", cycle);
      finish_run();
    endtask

  endclass

endpackage
