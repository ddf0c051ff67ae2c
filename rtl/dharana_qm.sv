// Ingress queue manager

module dharana_qm #(
  parameter int CIRCUITS = 352
) (
  input  logic        clk_core,
  input  logic        clk_line,
  input  logic        rst_core_n,
  input  logic        rst_line_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out,

  input  logic        cin_valid,
  output logic        cin_ready,
  input  logic        cin_first,
  input  logic [8:0]  cin_circuit,
  input  logic [31:0] cin_data,

  output logic        cm_valid,
  input  logic        cm_ready,
  output logic        cm_first,
  output logic [11:0] cm_slot,
  output logic [31:0] cm_data,

  input  logic        sch_deq_valid,
  output logic        sch_deq_ready,
  input  logic [8:0]  sch_deq_circuit,
  output logic        sch_rsp_valid,
  output logic [11:0] sch_rsp_slot,
  output logic        sch_rsp_eof,
  output logic        sch_rsp_clp,
  output logic        sch_rsp_empty,
  input  logic        sch_rel_valid,
  output logic        sch_rel_ready,
  input  logic [11:0] sch_rel_slot
);

  // Scan chains are stitched in the layout
  assign scan_out = '0;

  logic test_enable;

  assign test_enable = test_mode || scan_en;

  // Resets
  logic core_rst_n;
  logic core_rst_line_n;

  qm_reset_sync u_core_reset_sync (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  qm_reset_sync u_core_reset_line_sync (
    .clk       (clk_line),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_line_n)
  );

  // Cell time
  logic [3:0]  phase;
  logic        running;
  logic        phase_next_zero;

  // Crossing
  logic [2:0]  stored_cells;
  logic        write_enable;
  logic [3:0]  write_word;
  logic [31:0] write_data;
  logic [8:0]  write_circuit;
  logic        write_commit;
  logic        cell_available;
  logic [8:0]  cell_circuit;
  logic        take;
  logic [31:0] cell_data;
  logic [3:0]  cell_word;
  logic        cell_data_valid;

  qm_cell_in u_cell_in (
    .clk_line        (clk_line),
    .rst_line_n      (rst_line_n),
    .core_rst_line_n (core_rst_line_n),
    .test_mode       (test_mode),
    .core_ready      (running),
    .cin_valid       (cin_valid),
    .cin_ready       (cin_ready),
    .cin_first       (cin_first),
    .cin_circuit     (cin_circuit),
    .cin_data        (cin_data),
    .stored_cells    (stored_cells),
    .write_enable    (write_enable),
    .write_word      (write_word),
    .write_data      (write_data),
    .write_circuit   (write_circuit),
    .write_commit    (write_commit)
  );

  qm_cdc_fifo u_cdc_fifo (
    .clk_line        (clk_line),
    .core_rst_line_n (core_rst_line_n),
    .test_enable     (test_enable),
    .write_enable    (write_enable),
    .write_word      (write_word),
    .write_data      (write_data),
    .write_circuit   (write_circuit),
    .write_commit    (write_commit),
    .stored_cells    (stored_cells),
    .clk_core        (clk_core),
    .core_rst_n      (core_rst_n),
    .cell_available  (cell_available),
    .cell_circuit    (cell_circuit),
    .take            (take),
    .cell_data       (cell_data),
    .cell_word       (cell_word),
    .cell_data_valid (cell_data_valid)
  );

  // Holding FIFO
  logic        head_valid;
  logic [8:0]  head_circuit;
  logic        head_eof;
  logic        head_clp;
  logic [5:0]  head_region;
  logic [8:0]  head_base;
  logic        head_pop;
  logic        head_release;
  logic        mgmt_release;
  logic [5:0]  mgmt_region;
  logic        stream_release;
  logic [5:0]  stream_region;
  logic        stream_read_valid;
  logic [8:0]  stream_read_address;
  logic        mgmt_read_valid;
  logic [8:0]  mgmt_read_address;
  logic [31:0] hold_read_data;

  qm_hold_fifo u_hold_fifo (
    .clk                 (clk_core),
    .rst_n               (core_rst_n),
    .test_enable         (test_enable),
    .phase               (phase),
    .running             (running),
    .cell_available      (cell_available),
    .cell_circuit        (cell_circuit),
    .take                (take),
    .cell_data           (cell_data),
    .cell_word           (cell_word),
    .cell_data_valid     (cell_data_valid),
    .head_valid          (head_valid),
    .head_circuit        (head_circuit),
    .head_eof            (head_eof),
    .head_clp            (head_clp),
    .head_region         (head_region),
    .head_base           (head_base),
    .head_pop            (head_pop),
    .head_release        (head_release),
    .mgmt_release        (mgmt_release),
    .mgmt_region         (mgmt_region),
    .stream_release      (stream_release),
    .stream_region       (stream_region),
    .stream_read_valid   (stream_read_valid),
    .stream_read_address (stream_read_address),
    .mgmt_read_valid     (mgmt_read_valid),
    .mgmt_read_address   (mgmt_read_address),
    .read_data           (hold_read_data)
  );

  // State banks
  logic        dequeue_state_read_valid;
  logic [8:0]  dequeue_state_read_circuit;
  logic        admit_state_read_valid;
  logic [8:0]  admit_state_read_circuit;
  logic        link_state_read_valid;
  logic [8:0]  link_state_read_circuit;
  logic        mgmt_state_read_valid;
  logic [8:0]  mgmt_state_read_circuit;
  logic        pushout_state_read_valid;
  logic [8:0]  pushout_state_read_circuit;
  logic [8:0]  state_read_circuit;
  logic [31:0] state_read_data0;
  logic [31:0] state_read_data1;

  logic        admit_state_write_valid;
  logic [8:0]  admit_state_write_circuit;
  logic [7:0]  admit_state_write_mask;
  logic [63:0] admit_state_write_data;
  logic        dequeue_state_write_valid;
  logic [8:0]  dequeue_state_write_circuit;
  logic [7:0]  dequeue_state_write_mask;
  logic [63:0] dequeue_state_write_data;
  logic        pushout_state_write_valid;
  logic [8:0]  pushout_state_write_circuit;
  logic [7:0]  pushout_state_write_mask;
  logic [63:0] pushout_state_write_data;
  logic        mgmt_state_write_valid;
  logic [8:0]  mgmt_state_write_circuit;
  logic [7:0]  mgmt_state_write_mask;
  logic [63:0] mgmt_state_write_data;

  qm_state_mem u_state_mem (
    .clk                   (clk_core),
    .rst_n                 (core_rst_n),
    .phase                 (phase),
    .running               (running),
    .phase_next_zero       (phase_next_zero),
    .dequeue_read_valid    (dequeue_state_read_valid),
    .dequeue_read_circuit  (dequeue_state_read_circuit),
    .admit_read_valid      (admit_state_read_valid),
    .admit_read_circuit    (admit_state_read_circuit),
    .link_read_valid       (link_state_read_valid),
    .link_read_circuit     (link_state_read_circuit),
    .mgmt_read_valid       (mgmt_state_read_valid),
    .mgmt_read_circuit     (mgmt_state_read_circuit),
    .pushout_read_valid    (pushout_state_read_valid),
    .pushout_read_circuit  (pushout_state_read_circuit),
    .read_circuit          (state_read_circuit),
    .read_data0            (state_read_data0),
    .read_data1            (state_read_data1),
    .admit_write_valid     (admit_state_write_valid),
    .admit_write_circuit   (admit_state_write_circuit),
    .admit_write_mask      (admit_state_write_mask),
    .admit_write_data      (admit_state_write_data),
    .dequeue_write_valid   (dequeue_state_write_valid),
    .dequeue_write_circuit (dequeue_state_write_circuit),
    .dequeue_write_mask    (dequeue_state_write_mask),
    .dequeue_write_data    (dequeue_state_write_data),
    .pushout_write_valid   (pushout_state_write_valid),
    .pushout_write_circuit (pushout_state_write_circuit),
    .pushout_write_mask    (pushout_state_write_mask),
    .pushout_write_data    (pushout_state_write_data),
    .mgmt_write_valid      (mgmt_state_write_valid),
    .mgmt_write_circuit    (mgmt_state_write_circuit),
    .mgmt_write_mask       (mgmt_state_write_mask),
    .mgmt_write_data       (mgmt_state_write_data)
  );

  // Depth counters and the longest queue
  logic                   enqueue_depth_valid;
  logic [8:0]             enqueue_depth_circuit;
  logic                   dequeue_depth_valid;
  logic [8:0]             dequeue_depth_circuit;
  logic                   pushout_depth_valid;
  logic [8:0]             pushout_depth_circuit;
  logic [12:0]            read_depth;
  logic [CIRCUITS*13-1:0] depth;
  logic [CIRCUITS-1:0]    depth_updating;
  logic [8:0]             max_circuit;
  logic [12:0]            max_depth;

  qm_depth #(
    .CIRCUITS (CIRCUITS)
  ) u_depth (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .test_enable     (test_enable),
    .enqueue_valid   (enqueue_depth_valid),
    .enqueue_circuit (enqueue_depth_circuit),
    .dequeue_valid   (dequeue_depth_valid),
    .dequeue_circuit (dequeue_depth_circuit),
    .pushout_valid   (pushout_depth_valid),
    .pushout_circuit (pushout_depth_circuit),
    .read_circuit    (state_read_circuit),
    .read_depth      (read_depth),
    .depth           (depth),
    .updating        (depth_updating)
  );

  qm_max_tree #(
    .CIRCUITS (CIRCUITS)
  ) u_max_tree (
    .clk         (clk_core),
    .rst_n       (core_rst_n),
    .test_enable (test_enable),
    .depth       (depth),
    .updating    (depth_updating),
    .max_circuit (max_circuit),
    .max_depth   (max_depth)
  );

  // Link banks
  logic        free_link_valid;
  logic        free_link_write;
  logic [3:0]  free_link_mask;
  logic [11:0] free_link_slot;
  logic [31:0] free_link_data;
  logic        dequeue_link_valid;
  logic [11:0] dequeue_link_slot;
  logic        admit_link_valid;
  logic [3:0]  admit_link_mask;
  logic [11:0] admit_link_slot;
  logic [31:0] admit_link_data;
  logic [31:0] link_read_data;
  logic        walk_valid;
  logic [11:0] walk_slot;
  logic [13:0] walk_entry;

  qm_link_mem u_link_mem (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .free_valid    (free_link_valid),
    .free_write    (free_link_write),
    .free_mask     (free_link_mask),
    .free_slot     (free_link_slot),
    .free_data     (free_link_data),
    .dequeue_valid (dequeue_link_valid),
    .dequeue_slot  (dequeue_link_slot),
    .link_valid    (admit_link_valid),
    .link_mask     (admit_link_mask),
    .link_slot     (admit_link_slot),
    .link_data     (admit_link_data),
    .read_data     (link_read_data),
    .walk_valid    (walk_valid),
    .walk_slot     (walk_slot),
    .walk_entry    (walk_entry)
  );

  // Free slots
  logic        allocate;
  logic [11:0] allocate_slot;
  logic        slot_available;
  logic [12:0] free_count;
  logic        release_valid;
  logic [11:0] release_slot;
  logic        walk_push_valid;
  logic [11:0] walk_push_slot;

  qm_free_list u_free_list (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .phase           (phase),
    .running         (running),
    .allocate        (allocate),
    .allocate_slot   (allocate_slot),
    .slot_available  (slot_available),
    .free_count      (free_count),
    .release_valid   (release_valid),
    .release_slot    (release_slot),
    .walk_push_valid (walk_push_valid),
    .walk_push_slot  (walk_push_slot),
    .link_valid      (free_link_valid),
    .link_write      (free_link_write),
    .link_mask       (free_link_mask),
    .link_slot       (free_link_slot),
    .link_data       (free_link_data),
    .link_read_data  (link_read_data)
  );

  // Admission and linking
  logic        response_pending;
  logic        response_done;
  logic        mgmt_consume;
  logic [5:0]  consume_region;
  logic [8:0]  consume_base;
  logic        drop;
  logic        reader_idle;
  logic        east_start;
  logic [11:0] east_slot;
  logic [5:0]  east_region;
  logic [8:0]  east_base;
  logic        east_response;
  logic        cell_sent;
  logic        victim_active;
  logic [8:0]  victim_circuit;
  logic [8:0]  candidate_circuit;
  logic        candidate_unlinked;
  logic        slot_wanted;

  qm_admit #(
    .CIRCUITS (CIRCUITS)
  ) u_admit (
    .clk                 (clk_core),
    .rst_n               (core_rst_n),
    .phase               (phase),
    .running             (running),
    .head_valid          (head_valid),
    .head_circuit        (head_circuit),
    .head_eof            (head_eof),
    .head_clp            (head_clp),
    .head_region         (head_region),
    .head_base           (head_base),
    .head_pop            (head_pop),
    .head_release        (head_release),
    .response_pending    (response_pending),
    .response_done       (response_done),
    .mgmt_consume        (mgmt_consume),
    .mgmt_region         (consume_region),
    .mgmt_base           (consume_base),
    .drop                (drop),
    .reader_idle         (reader_idle),
    .east_start          (east_start),
    .east_slot           (east_slot),
    .east_region         (east_region),
    .east_base           (east_base),
    .east_response       (east_response),
    .cell_sent           (cell_sent),
    .slot_available      (slot_available),
    .allocate_slot       (allocate_slot),
    .allocate            (allocate),
    .depth_valid         (enqueue_depth_valid),
    .depth_circuit       (enqueue_depth_circuit),
    .read_depth          (read_depth),
    .state_read_valid    (admit_state_read_valid),
    .state_read_circuit  (admit_state_read_circuit),
    .link_read_valid     (link_state_read_valid),
    .link_read_circuit   (link_state_read_circuit),
    .state_read_data0    (state_read_data0),
    .state_read_data1    (state_read_data1),
    .state_write_valid   (admit_state_write_valid),
    .state_write_circuit (admit_state_write_circuit),
    .state_write_mask    (admit_state_write_mask),
    .state_write_data    (admit_state_write_data),
    .link_valid          (admit_link_valid),
    .link_mask           (admit_link_mask),
    .link_slot           (admit_link_slot),
    .link_data           (admit_link_data),
    .victim_active       (victim_active),
    .victim_circuit      (victim_circuit),
    .candidate_circuit   (candidate_circuit),
    .candidate_unlinked  (candidate_unlinked),
    .slot_wanted         (slot_wanted)
  );

  // East port
  logic [3:0]  response_word;
  logic [31:0] response_data;

  qm_east_out u_east_out (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .test_enable    (test_enable),
    .start          (east_start),
    .start_slot     (east_slot),
    .start_region   (east_region),
    .start_base     (east_base),
    .start_response (east_response),
    .read_valid     (stream_read_valid),
    .read_address   (stream_read_address),
    .read_data      (hold_read_data),
    .response_word  (response_word),
    .response_data  (response_data),
    .region_release (stream_release),
    .region         (stream_region),
    .reader_idle    (reader_idle),
    .cm_valid       (cm_valid),
    .cm_ready       (cm_ready),
    .cm_first       (cm_first),
    .cm_slot        (cm_slot),
    .cm_data        (cm_data),
    .cell_sent      (cell_sent)
  );

  // Scheduler port
  logic        victim_take_allowed;
  logic [11:0] victim_head;
  logic        victim_head_eof;
  logic        victim_head_clp;
  logic        victim_take;
  logic        victim_update;
  logic [13:0] victim_next;
  logic        victim_empty;
  logic        victim_partly;
  logic [12:0] victim_frames;

  qm_dequeue #(
    .CIRCUITS (CIRCUITS)
  ) u_dequeue (
    .clk                 (clk_core),
    .rst_n               (core_rst_n),
    .phase               (phase),
    .running             (running),
    .phase_next_zero     (phase_next_zero),
    .sch_deq_valid       (sch_deq_valid),
    .sch_deq_ready       (sch_deq_ready),
    .sch_deq_circuit     (sch_deq_circuit),
    .sch_rsp_valid       (sch_rsp_valid),
    .sch_rsp_slot        (sch_rsp_slot),
    .sch_rsp_eof         (sch_rsp_eof),
    .sch_rsp_clp         (sch_rsp_clp),
    .sch_rsp_empty       (sch_rsp_empty),
    .sch_rel_valid       (sch_rel_valid),
    .sch_rel_ready       (sch_rel_ready),
    .sch_rel_slot        (sch_rel_slot),
    .state_read_valid    (dequeue_state_read_valid),
    .state_read_circuit  (dequeue_state_read_circuit),
    .state_read_data0    (state_read_data0),
    .state_read_data1    (state_read_data1),
    .state_write_valid   (dequeue_state_write_valid),
    .state_write_circuit (dequeue_state_write_circuit),
    .state_write_mask    (dequeue_state_write_mask),
    .state_write_data    (dequeue_state_write_data),
    .link_valid          (dequeue_link_valid),
    .link_slot           (dequeue_link_slot),
    .link_read_data      (link_read_data),
    .depth_valid         (dequeue_depth_valid),
    .depth_circuit       (dequeue_depth_circuit),
    .victim_active       (victim_active),
    .victim_circuit      (victim_circuit),
    .victim_take_allowed (victim_take_allowed),
    .victim_head         (victim_head),
    .victim_head_eof     (victim_head_eof),
    .victim_head_clp     (victim_head_clp),
    .victim_take         (victim_take),
    .victim_update       (victim_update),
    .victim_next         (victim_next),
    .release_valid       (release_valid),
    .release_slot        (release_slot)
  );

  // Push-out
  logic pushout_enable;

  qm_pushout u_pushout (
    .clk                 (clk_core),
    .rst_n               (core_rst_n),
    .phase               (phase),
    .running             (running),
    .enable              (pushout_enable),
    .slot_wanted         (slot_wanted),
    .slot_available      (slot_available),
    .max_circuit         (max_circuit),
    .max_depth           (max_depth),
    .candidate_circuit   (candidate_circuit),
    .candidate_unlinked  (candidate_unlinked),
    .state_read_valid    (pushout_state_read_valid),
    .state_read_circuit  (pushout_state_read_circuit),
    .state_read_data0    (state_read_data0),
    .state_read_data1    (state_read_data1),
    .read_depth          (read_depth),
    .state_write_valid   (pushout_state_write_valid),
    .state_write_circuit (pushout_state_write_circuit),
    .state_write_mask    (pushout_state_write_mask),
    .state_write_data    (pushout_state_write_data),
    .walk_valid          (walk_valid),
    .walk_slot           (walk_slot),
    .walk_entry          (walk_entry),
    .push_valid          (walk_push_valid),
    .push_slot           (walk_push_slot),
    .depth_valid         (pushout_depth_valid),
    .depth_circuit       (pushout_depth_circuit),
    .victim_active       (victim_active),
    .victim_circuit      (victim_circuit),
    .victim_take_allowed (victim_take_allowed),
    .victim_head         (victim_head),
    .victim_head_eof     (victim_head_eof),
    .victim_head_clp     (victim_head_clp),
    .victim_empty        (victim_empty),
    .victim_partly       (victim_partly),
    .victim_frames       (victim_frames),
    .victim_take         (victim_take),
    .victim_update       (victim_update),
    .victim_next         (victim_next)
  );

  // Management
  qm_mgmt u_mgmt (
    .clk                 (clk_core),
    .rst_n               (core_rst_n),
    .test_enable         (test_enable),
    .phase               (phase),
    .consume             (mgmt_consume),
    .consume_region      (consume_region),
    .consume_base        (consume_base),
    .read_valid          (mgmt_read_valid),
    .read_address        (mgmt_read_address),
    .read_data           (hold_read_data),
    .region_release      (mgmt_release),
    .region              (mgmt_region),
    .state_read_valid    (mgmt_state_read_valid),
    .state_read_circuit  (mgmt_state_read_circuit),
    .state_read_data0    (state_read_data0),
    .state_read_data1    (state_read_data1),
    .read_depth          (read_depth),
    .state_write_valid   (mgmt_state_write_valid),
    .state_write_circuit (mgmt_state_write_circuit),
    .state_write_mask    (mgmt_state_write_mask),
    .state_write_data    (mgmt_state_write_data),
    .victim_active       (victim_active),
    .victim_circuit      (victim_circuit),
    .victim_head         (victim_head),
    .victim_empty        (victim_empty),
    .victim_partly       (victim_partly),
    .victim_frames       (victim_frames),
    .drop                (drop),
    .pushout             (pushout_depth_valid),
    .free_count          (free_count),
    .pushout_enable      (pushout_enable),
    .response_pending    (response_pending),
    .response_done       (response_done),
    .response_word       (response_word),
    .response_data       (response_data)
  );

endmodule
