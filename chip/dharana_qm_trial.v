// Integration trial top

module dharana_qm_trial (
  input  wire        clk_core,
  input  wire        clk_line,
  input  wire        rst_core_n,
  input  wire        rst_line_n,
  input  wire        test_mode,
  input  wire        scan_en,
  input  wire [15:0] scan_in,
  output wire [15:0] scan_out,

  input  wire        cin_valid,
  output wire        cin_ready,
  input  wire        cin_first,
  input  wire [8:0]  cin_circuit,
  input  wire [31:0] cin_data,

  output wire        cm_valid,
  input  wire        cm_ready,
  output wire        cm_first,
  output wire [11:0] cm_slot,
  output wire [31:0] cm_data,

  input  wire        sch_deq_valid,
  output wire        sch_deq_ready,
  input  wire [8:0]  sch_deq_circuit,
  output wire        sch_rsp_valid,
  output wire [11:0] sch_rsp_slot,
  output wire        sch_rsp_eof,
  output wire        sch_rsp_clp,
  output wire        sch_rsp_empty,
  input  wire        sch_rel_valid,
  output wire        sch_rel_ready,
  input  wire [11:0] sch_rel_slot
);

  dharana_qm u_block (
    .clk_core        (clk_core),
    .clk_line        (clk_line),
    .rst_core_n      (rst_core_n),
    .rst_line_n      (rst_line_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .cin_valid       (cin_valid),
    .cin_ready       (cin_ready),
    .cin_first       (cin_first),
    .cin_circuit     (cin_circuit),
    .cin_data        (cin_data),
    .cm_valid        (cm_valid),
    .cm_ready        (cm_ready),
    .cm_first        (cm_first),
    .cm_slot         (cm_slot),
    .cm_data         (cm_data),
    .sch_deq_valid   (sch_deq_valid),
    .sch_deq_ready   (sch_deq_ready),
    .sch_deq_circuit (sch_deq_circuit),
    .sch_rsp_valid   (sch_rsp_valid),
    .sch_rsp_slot    (sch_rsp_slot),
    .sch_rsp_eof     (sch_rsp_eof),
    .sch_rsp_clp     (sch_rsp_clp),
    .sch_rsp_empty   (sch_rsp_empty),
    .sch_rel_valid   (sch_rel_valid),
    .sch_rel_ready   (sch_rel_ready),
    .sch_rel_slot    (sch_rel_slot)
  );

endmodule
