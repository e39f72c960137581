// Evaluation stage that applies the wait, line change and notifications of each operation.
module slice_wait_eval
  import pws_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [1:0]            retry_limit,

  // FROM THE ADD STAGE
  input  logic                  in_valid,
  input  logic                  in_update,
  input  logic                  in_arm,
  input  logic                  in_refill,
  input  logic                  in_refetch,
  input  logic [SET_W-1:0]      in_set,
  input  logic [TAG_W-1:0]      in_tag,
  input  logic [1:0]            in_cond,
  input  logic [INDEX_W-1:0]    in_index,
  input  logic [ENTRY_W-1:0]    in_entry,
  input  logic [1:0]            in_way,
  input  logic                  in_hit,
  input  logic                  in_set_full,
  input  logic                  in_more,
  input  logic                  in_forward,
  input  logic [1:0]            in_line_state,
  input  logic [1:0]            in_line_cond,
  input  logic                  in_line_armed,
  input  logic [INDEX_W-1:0]    in_line_index,
  input  logic [WORD_W-1:0]     value,
  input  logic [WORD_W-1:0]     wait_operand,

  // SNOOP CHANGES TO LINE COPIES
  input  logic [SET_W-1:0]      gather_set,
  input  logic                  patch_valid,
  input  logic [SET_W-1:0]      patch_set,
  input  logic [1:0]            patch_way,
  input  logic [1:0]            patch_state,

  // REFILL ENTRIES
  output logic [ENTRY_W-1:0]    query_entry,
  input  logic                  query_raced,
  input  logic [1:0]            query_count,
  input  logic                  entry_free,
  output logic                  alloc_valid,
  output logic [SET_W-1:0]      alloc_set,
  output logic [1:0]            alloc_way,
  output logic [TAG_W-1:0]      alloc_tag,
  output logic                  free_valid,
  output logic                  reissue_valid,
  output logic [1:0]            reissue_count,
  output logic                  mark_valid,
  output logic                  pending_set,
  output logic                  pending_clear,
  output logic                  refetch_done,
  output logic [SET_W-1:0]      line_set,
  output logic [1:0]            line_way,

  // CREDITS RETURNED
  output logic                  release_valid,
  output logic [1:0]            release_ntf,
  output logic                  release_tag,

  // TAG WRITE
  output logic                  push_valid,
  output logic [TAG_W-1:0]      push_tag,
  output logic [1:0]            push_state,
  output logic [1:0]            push_cond,
  output logic                  push_armed,
  output logic [INDEX_W-1:0]    push_index,

  // NOTIFICATIONS, REPLACED FIRST
  output logic                  replaced_valid,
  output logic [INDEX_W-1:0]    replaced_index,
  output logic                  notify_valid,
  output logic [INDEX_W-1:0]    notify_index,
  output logic [1:0]            notify_status,
  output logic [NTF_VALUE_W-1:0] notify_value,

  // EVENTS
  output logic                  update_hit,
  output logic                  update_miss,
  output logic                  fire,
  output logic                  set_full,
  output logic                  retry,

  // OPERATION IN FLIGHT
  output logic                  flight_valid,
  output logic                  flight_word,
  output logic                  flight_exclusive,
  output logic [SET_W-1:0]      flight_set,
  output logic [TAG_W-1:0]      flight_tag
);

  // EVALUATION STAGE REGISTERS
  logic                  eval_valid;
  logic                  eval_update;
  logic                  eval_arm;
  logic                  eval_refill;
  logic                  eval_refetch;
  logic [SET_W-1:0]      eval_set;
  logic [TAG_W-1:0]      eval_tag;
  logic [1:0]            eval_cond;
  logic [INDEX_W-1:0]    eval_index;
  logic [ENTRY_W-1:0]    eval_entry;
  logic [1:0]            eval_way;
  logic                  eval_hit;
  logic                  eval_set_full;
  logic                  eval_more;
  logic                  eval_forward;
  logic [1:0]            eval_line_state;
  logic [1:0]            eval_line_cond;
  logic                  eval_line_armed;
  logic [INDEX_W-1:0]    eval_line_index;
  logic [1:0]            in_state_patched;
  logic                  eval_snooped;       // same set as the snoop entering its check stage

  assign in_state_patched = (patch_valid && patch_set == in_set && patch_way == in_way && in_line_state == LINE_VALID)
                            ? patch_state : in_line_state;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      eval_valid <= 1'b0;
    end else begin
      eval_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      eval_update     <= in_update;
      eval_arm        <= in_arm;
      eval_refill     <= in_refill;
      eval_refetch    <= in_refetch;
      eval_set        <= in_set;
      eval_tag        <= in_tag;
      eval_cond       <= in_cond;
      eval_index      <= in_index;
      eval_entry      <= in_entry;
      eval_way        <= in_way;
      eval_hit        <= in_hit;
      eval_set_full   <= in_set_full;
      eval_more       <= in_more || (patch_valid && patch_set == in_set && patch_state == LINE_FILLING);
      eval_forward    <= in_forward;
      eval_line_state <= in_state_patched;
      eval_line_cond  <= in_line_cond;
      eval_line_armed <= in_line_armed;
      eval_line_index <= in_line_index;
      eval_snooped    <= in_set == gather_set;
    end
  end

  // LINE AFTER THE LAST OPERATION
  // An operation issued right after one on the same word takes the line as
  // that one left it, armed bit included, so a wait fires once in a run.
  logic [1:0]            after_state;
  logic [1:0]            after_cond;
  logic                  after_armed;
  logic [INDEX_W-1:0]    after_index;
  logic [SET_W-1:0]      after_set;
  logic [1:0]            after_way;
  logic [1:0]            next_state;
  logic [1:0]            next_cond;
  logic                  next_armed;
  logic [INDEX_W-1:0]    next_index;

  // A snoop in this cycle is ordered ahead of the evaluation, which sees
  // the line as the snoop leaves it. The sets are compared a cycle early.
  logic [1:0]            held_state;
  logic [1:0]            line_state;
  logic [1:0]            line_cond;
  logic                  line_armed;
  logic [INDEX_W-1:0]    line_index;

  assign held_state = eval_forward ? after_state : eval_line_state;
  assign line_cond  = eval_forward ? after_cond : eval_line_cond;
  assign line_armed = eval_forward ? after_armed : eval_line_armed;
  assign line_index = eval_forward ? after_index : eval_line_index;
  assign line_state = (patch_valid && eval_snooped && patch_way == eval_way && held_state == LINE_VALID)
                      ? patch_state : held_state;

  always_ff @(posedge clk) begin
    if (eval_valid && !eval_refetch) begin
      after_state <= next_state;
      after_cond  <= next_cond;
      after_armed <= next_armed;
      after_index <= next_index;
      after_set   <= eval_set;
      after_way   <= eval_way;
    end else if (patch_valid && patch_set == after_set && patch_way == after_way && after_state == LINE_VALID) begin
      after_state <= patch_state;
    end
  end

  // CONDITION
  logic [1:0]            condition;
  logic                  met;

  assign condition = eval_arm ? eval_cond : line_cond;

  always_comb begin
    case (condition)
      COND_EQ:     met = value == wait_operand;
      COND_GE:     met = value >= wait_operand;
      COND_NE:     met = value != wait_operand;
      default:     met = (value & wait_operand) != '0;
    endcase
  end

  // OUTCOMES
  logic                  line_valid;
  logic                  line_filling;
  logic                  update_fires;
  logic                  arm_on_valid;
  logic                  arm_on_filling;
  logic                  arm_allocates;
  logic                  arm_full;
  logic                  arm_replaces;
  logic                  arm_fires;
  logic                  refill_install;
  logic                  refill_retry;
  logic                  refill_fires;
  logic [2:0]            raced_returns;
  logic [2:0]            limit;

  assign line_valid     = line_state == LINE_VALID;
  assign line_filling   = line_state == LINE_FILLING;

  assign update_fires   = eval_update && line_valid && line_armed && met;

  assign arm_on_valid   = eval_arm && eval_hit && line_valid;
  assign arm_on_filling = eval_arm && eval_hit && line_filling;
  assign arm_allocates  = eval_arm && (eval_hit ? line_state == LINE_INVALID : !eval_set_full);
  assign arm_full       = eval_arm && !eval_hit && eval_set_full;
  assign arm_replaces   = (arm_on_valid && line_armed) || arm_on_filling;
  assign arm_fires      = arm_on_valid && met;

  // A retry limit of 0 acts as 1.
  assign raced_returns  = {1'b0, query_count} + 3'd1;
  assign limit          = (retry_limit == 2'd0) ? 3'd1 : {1'b0, retry_limit};
  assign refill_install = eval_refill && !query_raced;
  assign refill_retry   = eval_refill && query_raced && raced_returns >= limit;
  assign refill_fires   = refill_install && line_armed && met;

  // NEXT LINE AND TAG WRITE
  always_comb begin
    next_state = line_state;
    next_cond  = line_cond;
    next_armed = line_armed;
    next_index = line_index;
    if (update_fires) begin
      next_armed = 1'b0;
    end
    if (arm_on_valid) begin
      next_cond  = eval_cond;
      next_armed = !met;
      next_index = eval_index;
    end
    if (arm_on_filling || arm_allocates) begin
      next_state = LINE_FILLING;
      next_cond  = eval_cond;
      next_armed = 1'b1;
      next_index = eval_index;
    end
    if (refill_install) begin
      next_state = LINE_VALID;
      next_armed = line_armed && !met;
    end
    if (refill_retry) begin
      next_state = LINE_INVALID;
      next_armed = 1'b0;
    end
  end

  assign push_valid     = eval_valid && (update_fires || (arm_on_valid && (!met || line_armed)) || arm_on_filling
                          || arm_allocates || refill_install || refill_retry);
  assign push_tag       = eval_tag;
  assign push_state     = next_state;
  assign push_cond      = next_cond;
  assign push_armed     = next_armed;
  assign push_index     = next_index;

  // NOTIFICATIONS
  assign replaced_valid = eval_valid && arm_replaces;
  assign replaced_index = line_index;

  always_comb begin
    notify_valid  = 1'b0;
    notify_index  = line_index;
    notify_status = NTF_FIRED;
    if (update_fires || refill_fires) begin
      notify_valid = 1'b1;
    end
    if (arm_fires) begin
      notify_valid = 1'b1;
      notify_index = eval_index;
    end
    if (arm_full) begin
      notify_valid  = 1'b1;
      notify_index  = eval_index;
      notify_status = NTF_SET_FULL;
    end
    if (refill_retry) begin
      notify_valid  = 1'b1;
      notify_status = NTF_RETRY;
    end
    notify_valid = notify_valid && eval_valid;
  end

  assign notify_value = (notify_status == NTF_FIRED) ? value[NTF_VALUE_W-1:0] : '0;

  // REFILL ENTRIES
  // An update dropped on a filling line marks the refill raced. A refetch
  // takes a free entry for the way found, and keeps the set pending while
  // it has more such ways.
  logic                  refetch_alloc;

  assign refetch_alloc = eval_refetch && eval_hit && entry_free;

  assign query_entry   = eval_entry;
  assign line_set      = eval_set;
  assign line_way      = eval_way;
  assign alloc_valid   = eval_valid && ((arm_allocates && entry_free) || refetch_alloc);
  assign alloc_set     = eval_set;
  assign alloc_way     = eval_way;
  assign alloc_tag     = eval_tag;
  assign free_valid    = eval_valid && (refill_install || refill_retry);
  assign reissue_valid = eval_valid && eval_refill && query_raced && !refill_retry;
  assign reissue_count = raced_returns[1:0];
  assign mark_valid    = eval_valid && eval_update && line_filling;
  assign pending_set   = eval_valid && arm_allocates && !entry_free;
  assign pending_clear = eval_valid && eval_refetch && !eval_more && (!eval_hit || entry_free);
  assign refetch_done  = eval_valid && eval_refetch;

  // CREDITS
  assign release_valid = eval_valid;
  assign release_ntf   = eval_arm ? 2'd2 : {1'b0, eval_update || eval_refill};
  assign release_tag   = eval_update || eval_arm || eval_refill;

  // EVENTS
  assign update_hit  = eval_valid && eval_update && line_valid;
  assign update_miss = eval_valid && eval_update && !line_valid;
  assign fire        = notify_valid && notify_status == NTF_FIRED;
  assign set_full    = eval_valid && arm_full;
  assign retry       = eval_valid && refill_retry;

  // OPERATION IN FLIGHT
  assign flight_valid     = eval_valid;
  assign flight_word      = eval_update || eval_arm || eval_refill;
  assign flight_exclusive = eval_arm || eval_refetch;
  assign flight_set       = eval_set;
  assign flight_tag       = eval_tag;

endmodule
