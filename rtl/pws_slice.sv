// One eighth of the signal cache: 1,024 words in four ways of 256 sets.
module pws_slice
  import pws_pkg::*;
#(
  parameter int REFILL_DEPTH = 8
) (
  input  logic                    clk,
  input  logic                    rst_n,          // synchronous, from the column
  input  logic                    scan_en,
  input  logic                    test_mode,
  input  logic [SLICE_CHAINS-1:0] scan_in,
  output logic [SLICE_CHAINS-1:0] scan_out,

  // REQUESTS: UPDATES AND ARMS
  input  logic                    req_valid,
  output logic                    req_ready,
  input  logic [1:0]              req_kind,
  input  logic [ADDR_W-1:0]       req_addr,
  input  logic [WORD_W-1:0]       req_operand,
  input  logic [1:0]              req_cond,
  input  logic [INDEX_W-1:0]      req_index,

  // SNOOPS
  input  logic                    snp_valid,
  input  logic [ADDR_W-1:0]       snp_addr,
  input  logic [SNP_ID_W-1:0]     snp_id,
  output logic                    snp_rsp_valid,
  output logic [SNP_ID_W-1:0]     snp_rsp_id,
  output logic                    snp_rsp_hit,
  output logic                    snp_rsp_armed,
  output logic                    snp_rsp_filling,

  // REFILL REQUESTS
  output logic                    rfq_valid,
  input  logic                    rfq_ready,
  output logic [ENTRY_W-1:0]      rfq_entry,
  output logic [ADDR_W-1:0]       rfq_addr,

  // REFILL DATA
  input  logic                    rfd_valid,
  output logic                    rfd_ready,
  input  logic [ENTRY_W-1:0]      rfd_entry,
  input  logic [WORD_W-1:0]       rfd_data,

  // NOTIFICATIONS
  output logic                    ntf_valid,
  input  logic                    ntf_ready,
  output logic [INDEX_W-1:0]      ntf_index,
  output logic [1:0]              ntf_status,
  output logic [NTF_VALUE_W-1:0]  ntf_value,

  // CONFIGURATION AND EVENTS
  input  logic [1:0]              cfg_retry_limit,
  output logic                    stat_update_hit,
  output logic                    stat_update_miss,
  output logic                    stat_merge,
  output logic                    stat_fire,
  output logic                    stat_set_full,
  output logic                    stat_retry,
  output logic                    stat_refill,
  output logic                    stat_snoop_hit,
  output logic                    idle
);

  localparam int SLOTS     = 6;
  localparam int NTF_DEPTH = 5;
  localparam int FLIGHTS   = 6;

  // RESET AND CONFIGURATION REGISTERS
  logic       reset_n;
  logic [1:0] retry_limit;

  always_ff @(posedge clk) begin
    reset_n     <= rst_n;
    retry_limit <= cfg_retry_limit;
  end

  // The scan chains are stitched into the netlist, which drives scan_out.
  assign scan_out = '0;

  // INTERNAL CONNECTIONS
  logic                     sweep_active;

  logic [ENTRY_W-1:0]       lookup_entry;
  logic [SET_W-1:0]         lookup_set;
  logic [1:0]               lookup_way;
  logic [TAG_W-1:0]         lookup_tag;
  logic                     refetch_valid;
  logic [SET_W-1:0]         refetch_set;
  logic                     refetch_taken;

  logic                     issue_open;
  logic                     issue_valid;
  logic                     issue_update;
  logic                     issue_add;
  logic                     issue_arm;
  logic                     issue_refill;
  logic                     issue_refetch;
  logic [SET_W-1:0]         issue_set;
  logic [TAG_W-1:0]         issue_tag;
  logic [WORD_W-1:0]        issue_operand;
  logic [1:0]               issue_cond;
  logic [INDEX_W-1:0]       issue_index;
  logic [ENTRY_W-1:0]       issue_entry;
  logic [1:0]               issue_way;
  logic                     issue_forward;

  logic [SET_W-1:0]         gather_set;
  logic                     snoop_hit;
  logic                     snoop_filling;
  logic                     patch_valid;
  logic [SET_W-1:0]         patch_set;
  logic [1:0]               patch_way;
  logic [1:0]               patch_state;

  logic [SET_W-1:0]         cover_set;
  logic [NUM_WAYS-1:0]      cover_ways;

  logic                     compare_accept;
  logic                     compare_valid;
  logic                     compare_update;
  logic                     compare_add;
  logic                     compare_arm;
  logic                     compare_refill;
  logic                     compare_refetch;
  logic [SET_W-1:0]         compare_set;
  logic [TAG_W-1:0]         compare_tag;
  logic [WORD_W-1:0]        compare_operand;
  logic [1:0]               compare_cond;
  logic [INDEX_W-1:0]       compare_index;
  logic [ENTRY_W-1:0]       compare_entry;
  logic [1:0]               compare_way;
  logic                     compare_hit;
  logic                     compare_set_full;
  logic                     compare_more;
  logic                     compare_forward;
  logic                     compare_read;
  logic                     compare_writer;
  logic [1:0]               compare_line_state;
  logic [1:0]               compare_line_cond;
  logic                     compare_line_armed;
  logic [INDEX_W-1:0]       compare_line_index;

  logic                     add_valid;
  logic                     add_update;
  logic                     add_arm;
  logic                     add_refill;
  logic                     add_refetch;
  logic [SET_W-1:0]         add_set;
  logic [TAG_W-1:0]         add_tag;
  logic [1:0]               add_cond;
  logic [INDEX_W-1:0]       add_index;
  logic [ENTRY_W-1:0]       add_entry;
  logic [1:0]               add_way;
  logic                     add_hit;
  logic                     add_set_full;
  logic                     add_more;
  logic                     add_forward;
  logic [1:0]               add_line_state;
  logic [1:0]               add_line_cond;
  logic                     add_line_armed;
  logic [INDEX_W-1:0]       add_line_index;
  logic [WORD_W-1:0]        result_value;
  logic [WORD_W-1:0]        result_wait_operand;
  logic                     merge;
  logic                     merge_eval;

  logic [ENTRY_W-1:0]       query_entry;
  logic                     query_raced;
  logic [1:0]               query_count;
  logic                     entry_free;
  logic                     alloc_valid;
  logic [SET_W-1:0]         alloc_set;
  logic [1:0]               alloc_way;
  logic [TAG_W-1:0]         alloc_tag;
  logic                     free_valid;
  logic                     reissue_valid;
  logic [1:0]               reissue_count;
  logic                     mark_valid;
  logic                     pending_set;
  logic                     pending_clear;
  logic                     refetch_done;
  logic [SET_W-1:0]         line_set;
  logic [1:0]               line_way;

  logic                     release_valid;
  logic [1:0]               release_ntf;
  logic                     release_tag;
  logic                     push_valid;
  logic [TAG_W-1:0]         push_tag;
  logic [1:0]               push_state;
  logic [1:0]               push_cond;
  logic                     push_armed;
  logic [INDEX_W-1:0]       push_index;

  logic                     replaced_valid;
  logic [INDEX_W-1:0]       replaced_index;
  logic                     notify_valid;
  logic [INDEX_W-1:0]       notify_index;
  logic [1:0]               notify_status;
  logic [NTF_VALUE_W-1:0]   notify_value;
  logic [3:0]               ntf_count;
  logic                     ntf_taken;

  logic                     update_hit;
  logic                     update_miss;
  logic                     fire;
  logic                     set_full;
  logic                     retry;

  logic [1:0]               lookup_flight_valid;
  logic [1:0]               lookup_flight_word;
  logic [1:0]               lookup_flight_exclusive;
  logic [2*SET_W-1:0]       lookup_flight_set;
  logic [2*TAG_W-1:0]       lookup_flight_tag;
  logic [2:0]               atomic_flight_valid;
  logic [2:0]               atomic_flight_word;
  logic [2:0]               atomic_flight_exclusive;
  logic [3*SET_W-1:0]       atomic_flight_set;
  logic [3*TAG_W-1:0]       atomic_flight_tag;
  logic                     eval_flight_valid;
  logic                     eval_flight_word;
  logic                     eval_flight_exclusive;
  logic [SET_W-1:0]         eval_flight_set;
  logic [TAG_W-1:0]         eval_flight_tag;

  logic                     intake_busy;
  logic                     lookup_busy;
  logic                     atomic_busy;
  logic                     notify_busy;
  logic                     refill_busy;

  // INTAKE
  slice_intake #(
    .FLIGHTS (FLIGHTS)
  ) u_intake (
    .clk              (clk),
    .rst_n            (reset_n),
    .sweep_active     (sweep_active),
    .req_valid        (req_valid),
    .req_ready        (req_ready),
    .req_kind         (req_kind),
    .req_addr         (req_addr),
    .req_operand      (req_operand),
    .req_cond         (req_cond),
    .req_index        (req_index),
    .rfd_valid        (rfd_valid),
    .rfd_ready        (rfd_ready),
    .rfd_entry        (rfd_entry),
    .rfd_data         (rfd_data),
    .lookup_entry     (lookup_entry),
    .lookup_set       (lookup_set),
    .lookup_way       (lookup_way),
    .lookup_tag       (lookup_tag),
    .refetch_valid    (refetch_valid),
    .refetch_set      (refetch_set),
    .refetch_taken    (refetch_taken),
    .flight_valid     ({eval_flight_valid, atomic_flight_valid, lookup_flight_valid}),
    .flight_word      ({eval_flight_word, atomic_flight_word, lookup_flight_word}),
    .flight_exclusive ({eval_flight_exclusive, atomic_flight_exclusive, lookup_flight_exclusive}),
    .flight_set       ({eval_flight_set, atomic_flight_set, lookup_flight_set}),
    .flight_tag       ({eval_flight_tag, atomic_flight_tag, lookup_flight_tag}),
    .issue_open       (issue_open),
    .issue_valid      (issue_valid),
    .issue_update     (issue_update),
    .issue_add        (issue_add),
    .issue_arm        (issue_arm),
    .issue_refill     (issue_refill),
    .issue_refetch    (issue_refetch),
    .issue_set        (issue_set),
    .issue_tag        (issue_tag),
    .issue_operand    (issue_operand),
    .issue_cond       (issue_cond),
    .issue_index      (issue_index),
    .issue_entry      (issue_entry),
    .issue_way        (issue_way),
    .issue_forward    (issue_forward),
    .busy             (intake_busy)
  );

  // TAG LOOKUP AND SNOOPS
  slice_tag_lookup #(
    .SLOTS     (SLOTS),
    .NTF_DEPTH (NTF_DEPTH)
  ) u_tag_lookup (
    .clk              (clk),
    .rst_n            (reset_n),
    .sweep_active     (sweep_active),
    .snp_valid        (snp_valid),
    .snp_addr         (snp_addr),
    .snp_id           (snp_id),
    .rsp_valid        (snp_rsp_valid),
    .rsp_id           (snp_rsp_id),
    .rsp_hit          (snp_rsp_hit),
    .rsp_armed        (snp_rsp_armed),
    .rsp_filling      (snp_rsp_filling),
    .gather_set       (gather_set),
    .snoop_hit        (snoop_hit),
    .snoop_filling    (snoop_filling),
    .patch_valid      (patch_valid),
    .patch_set        (patch_set),
    .patch_way        (patch_way),
    .patch_state      (patch_state),
    .issue_valid      (issue_valid),
    .issue_update     (issue_update),
    .issue_add        (issue_add),
    .issue_arm        (issue_arm),
    .issue_refill     (issue_refill),
    .issue_refetch    (issue_refetch),
    .issue_set        (issue_set),
    .issue_tag        (issue_tag),
    .issue_operand    (issue_operand),
    .issue_cond       (issue_cond),
    .issue_index      (issue_index),
    .issue_entry      (issue_entry),
    .issue_way        (issue_way),
    .issue_forward    (issue_forward),
    .issue_open       (issue_open),
    .cover_set        (cover_set),
    .cover_ways       (cover_ways),
    .next_accept      (compare_accept),
    .out_valid        (compare_valid),
    .out_update       (compare_update),
    .out_add          (compare_add),
    .out_arm          (compare_arm),
    .out_refill       (compare_refill),
    .out_refetch      (compare_refetch),
    .out_set          (compare_set),
    .out_tag          (compare_tag),
    .out_operand      (compare_operand),
    .out_cond         (compare_cond),
    .out_index        (compare_index),
    .out_entry        (compare_entry),
    .out_way          (compare_way),
    .out_hit          (compare_hit),
    .out_set_full     (compare_set_full),
    .out_more         (compare_more),
    .out_forward      (compare_forward),
    .out_read         (compare_read),
    .out_writer       (compare_writer),
    .out_line_state   (compare_line_state),
    .out_line_cond    (compare_line_cond),
    .out_line_armed   (compare_line_armed),
    .out_line_index   (compare_line_index),
    .ntf_count        (ntf_count),
    .ntf_taken        (ntf_taken),
    .ntf_first        (replaced_valid),
    .ntf_second       (notify_valid),
    .release_valid    (release_valid),
    .release_ntf      (release_ntf),
    .release_tag      (release_tag),
    .push_valid       (push_valid),
    .push_set         (line_set),
    .push_way         (line_way),
    .push_tag         (push_tag),
    .push_state       (push_state),
    .push_cond        (push_cond),
    .push_armed       (push_armed),
    .push_index       (push_index),
    .flight_valid     (lookup_flight_valid),
    .flight_word      (lookup_flight_word),
    .flight_exclusive (lookup_flight_exclusive),
    .flight_set       (lookup_flight_set),
    .flight_tag       (lookup_flight_tag),
    .busy             (lookup_busy)
  );

  // DATA READ, ADD AND WRITE-BACK
  slice_atomic u_atomic (
    .clk                 (clk),
    .rst_n               (reset_n),
    .in_accept           (compare_accept),
    .in_valid            (compare_valid),
    .in_update           (compare_update),
    .in_add              (compare_add),
    .in_arm              (compare_arm),
    .in_refill           (compare_refill),
    .in_refetch          (compare_refetch),
    .in_set              (compare_set),
    .in_tag              (compare_tag),
    .in_operand          (compare_operand),
    .in_cond             (compare_cond),
    .in_index            (compare_index),
    .in_entry            (compare_entry),
    .in_way              (compare_way),
    .in_hit              (compare_hit),
    .in_set_full         (compare_set_full),
    .in_more             (compare_more),
    .in_forward          (compare_forward),
    .in_read             (compare_read),
    .in_writer           (compare_writer),
    .in_line_state       (compare_line_state),
    .in_line_cond        (compare_line_cond),
    .in_line_armed       (compare_line_armed),
    .in_line_index       (compare_line_index),
    .patch_valid         (patch_valid),
    .patch_set           (patch_set),
    .patch_way           (patch_way),
    .patch_state         (patch_state),
    .add_valid           (add_valid),
    .add_update          (add_update),
    .add_arm             (add_arm),
    .add_refill          (add_refill),
    .add_refetch         (add_refetch),
    .add_set             (add_set),
    .add_tag             (add_tag),
    .add_cond            (add_cond),
    .add_index           (add_index),
    .add_entry           (add_entry),
    .add_way             (add_way),
    .add_hit             (add_hit),
    .add_set_full        (add_set_full),
    .add_more            (add_more),
    .add_forward         (add_forward),
    .add_line_state      (add_line_state),
    .add_line_cond       (add_line_cond),
    .add_line_armed      (add_line_armed),
    .add_line_index      (add_line_index),
    .result_value        (result_value),
    .result_wait_operand (result_wait_operand),
    .merge               (merge),
    .flight_valid        (atomic_flight_valid),
    .flight_word         (atomic_flight_word),
    .flight_exclusive    (atomic_flight_exclusive),
    .flight_set          (atomic_flight_set),
    .flight_tag          (atomic_flight_tag),
    .busy                (atomic_busy)
  );

  // WAIT EVALUATION
  slice_wait_eval u_wait_eval (
    .clk              (clk),
    .rst_n            (reset_n),
    .retry_limit      (retry_limit),
    .in_valid         (add_valid),
    .in_update        (add_update),
    .in_arm           (add_arm),
    .in_refill        (add_refill),
    .in_refetch       (add_refetch),
    .in_set           (add_set),
    .in_tag           (add_tag),
    .in_cond          (add_cond),
    .in_index         (add_index),
    .in_entry         (add_entry),
    .in_way           (add_way),
    .in_hit           (add_hit),
    .in_set_full      (add_set_full),
    .in_more          (add_more),
    .in_forward       (add_forward),
    .in_line_state    (add_line_state),
    .in_line_cond     (add_line_cond),
    .in_line_armed    (add_line_armed),
    .in_line_index    (add_line_index),
    .value            (result_value),
    .wait_operand     (result_wait_operand),
    .gather_set       (gather_set),
    .patch_valid      (patch_valid),
    .patch_set        (patch_set),
    .patch_way        (patch_way),
    .patch_state      (patch_state),
    .query_entry      (query_entry),
    .query_raced      (query_raced),
    .query_count      (query_count),
    .entry_free       (entry_free),
    .alloc_valid      (alloc_valid),
    .alloc_set        (alloc_set),
    .alloc_way        (alloc_way),
    .alloc_tag        (alloc_tag),
    .free_valid       (free_valid),
    .reissue_valid    (reissue_valid),
    .reissue_count    (reissue_count),
    .mark_valid       (mark_valid),
    .pending_set      (pending_set),
    .pending_clear    (pending_clear),
    .refetch_done     (refetch_done),
    .line_set         (line_set),
    .line_way         (line_way),
    .release_valid    (release_valid),
    .release_ntf      (release_ntf),
    .release_tag      (release_tag),
    .push_valid       (push_valid),
    .push_tag         (push_tag),
    .push_state       (push_state),
    .push_cond        (push_cond),
    .push_armed       (push_armed),
    .push_index       (push_index),
    .replaced_valid   (replaced_valid),
    .replaced_index   (replaced_index),
    .notify_valid     (notify_valid),
    .notify_index     (notify_index),
    .notify_status    (notify_status),
    .notify_value     (notify_value),
    .update_hit       (update_hit),
    .update_miss      (update_miss),
    .fire             (fire),
    .set_full         (set_full),
    .retry            (retry),
    .flight_valid     (eval_flight_valid),
    .flight_word      (eval_flight_word),
    .flight_exclusive (eval_flight_exclusive),
    .flight_set       (eval_flight_set),
    .flight_tag       (eval_flight_tag)
  );

  // NOTIFICATIONS
  slice_notify_queue #(
    .DEPTH (NTF_DEPTH)
  ) u_notify_queue (
    .clk           (clk),
    .rst_n         (reset_n),
    .first_valid   (replaced_valid),
    .first_index   (replaced_index),
    .first_status  (NTF_REPLACED),
    .second_valid  (notify_valid),
    .second_index  (notify_index),
    .second_status (notify_status),
    .second_value  (notify_value),
    .count         (ntf_count),
    .taken         (ntf_taken),
    .ntf_valid     (ntf_valid),
    .ntf_ready     (ntf_ready),
    .ntf_index     (ntf_index),
    .ntf_status    (ntf_status),
    .ntf_value     (ntf_value),
    .busy          (notify_busy)
  );

  // REFILLS
  slice_refill_queue #(
    .REFILL_DEPTH (REFILL_DEPTH)
  ) u_refill_queue (
    .clk           (clk),
    .rst_n         (reset_n),
    .line_set      (line_set),
    .line_way      (line_way),
    .alloc_valid   (alloc_valid),
    .alloc_set     (alloc_set),
    .alloc_way     (alloc_way),
    .alloc_tag     (alloc_tag),
    .free_valid    (free_valid),
    .reissue_valid (reissue_valid),
    .reissue_count (reissue_count),
    .mark_valid    (mark_valid),
    .pending_set   (pending_set),
    .pending_clear (pending_clear),
    .refetch_done  (refetch_done),
    .query_entry   (query_entry),
    .query_raced   (query_raced),
    .query_count   (query_count),
    .entry_free    (entry_free),
    .gather_set    (gather_set),
    .snoop_filling (snoop_filling),
    .snoop_pending (patch_valid && patch_state == LINE_FILLING),
    .snoop_set     (patch_set),
    .snoop_way     (patch_way),
    .cover_set     (cover_set),
    .cover_ways    (cover_ways),
    .lookup_entry  (lookup_entry),
    .lookup_set    (lookup_set),
    .lookup_way    (lookup_way),
    .lookup_tag    (lookup_tag),
    .refetch_valid (refetch_valid),
    .refetch_set   (refetch_set),
    .refetch_taken (refetch_taken),
    .rfq_valid     (rfq_valid),
    .rfq_ready     (rfq_ready),
    .rfq_entry     (rfq_entry),
    .rfq_addr      (rfq_addr),
    .busy          (refill_busy)
  );

  // EVENTS AND IDLE
  // An ADD counts as a merge only if it is applied, that is if its line is
  // VALID when it is evaluated, one stage after the add.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      merge_eval <= 1'b0;
    end else begin
      merge_eval <= merge;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stat_update_hit  <= 1'b0;
      stat_update_miss <= 1'b0;
      stat_merge       <= 1'b0;
      stat_fire        <= 1'b0;
      stat_set_full    <= 1'b0;
      stat_retry       <= 1'b0;
      stat_refill      <= 1'b0;
      stat_snoop_hit   <= 1'b0;
      idle             <= 1'b0;
    end else begin
      stat_update_hit  <= update_hit;
      stat_update_miss <= update_miss;
      stat_merge       <= merge_eval && update_hit;
      stat_fire        <= fire;
      stat_set_full    <= set_full;
      stat_retry       <= retry;
      stat_refill      <= rfq_valid && rfq_ready;
      stat_snoop_hit   <= snoop_hit;
      idle             <= !sweep_active && !intake_busy && !lookup_busy && !atomic_busy && !eval_flight_valid
                          && !notify_busy && !refill_busy;
    end
  end

endmodule
