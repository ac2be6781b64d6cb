// Swath-seam stitcher of the wafer inspection ASIC.
module hosta_sst #(
  parameter int UNION_QUEUE_DEPTH = 16        // 16 to 64, set for 31,000 logic cells
) (
  input  logic         clk_core,
  input  logic         clk_cfg,
  input  logic         rst_core_n,
  input  logic         rst_cfg_n,

  input  logic [127:0] s_axis_pix_tdata,
  input  logic [1:0]   s_axis_pix_tuser,
  input  logic         s_axis_pix_tlast,
  input  logic         s_axis_pix_tvalid,
  output logic         s_axis_pix_tready,

  output logic [127:0] m_axis_blob_tdata,
  output logic         m_axis_blob_tlast,
  output logic         m_axis_blob_tvalid,
  input  logic         m_axis_blob_tready,

  input  logic         cfg_req,
  input  logic         cfg_write,
  input  logic [7:0]   cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_ack,
  output logic [31:0]  cfg_rdata,

  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,
  input  logic         scan_cfg_in,
  output logic         scan_cfg_out
);

  // RESETS
  logic core_rst_n;
  logic cfg_rst_n;
  logic core_cfg_rst_n;                  // rst_core_n released on clk_cfg

  sst_reset_sync u_core_reset (
    .clk        (clk_core),
    .rst_n      (rst_core_n),
    .scan_mode  (scan_mode),
    .sync_rst_n (core_rst_n)
  );

  sst_reset_sync u_cfg_reset (
    .clk        (clk_cfg),
    .rst_n      (rst_cfg_n),
    .scan_mode  (scan_mode),
    .sync_rst_n (cfg_rst_n)
  );

  sst_reset_sync u_core_cfg_reset (
    .clk        (clk_cfg),
    .rst_n      (rst_core_n),
    .scan_mode  (scan_mode),
    .sync_rst_n (core_cfg_rst_n)
  );

  // SCAN
  // The chains are stitched by the flow, which drives these outputs.
  logic [7:0] unused_scan_in;
  logic       unused_scan_cfg_in;

  assign unused_scan_in = scan_in;
  assign unused_scan_cfg_in = scan_cfg_in;
  assign scan_out = 8'd0;
  assign scan_cfg_out = 1'b0;

  // INPUT SIDE
  logic         newer_set;
  logic         header_accept;
  logic         scan_open;
  logic         band_valid;
  logic         band_ready;
  logic         band_bottom;
  logic         band_row;
  logic [7:0]   band_word;
  logic [127:0] band_data;
  logic [8:0]   newer_width;
  logic [8:0]   older_width;
  logic [8:0]   offered_width;
  logic [8:0]   offered_older_width;
  logic         record_write;
  logic [8:0]   record_label;
  logic [7:0]   record_region_set;
  logic [63:0]  record_features;
  logic         resolve_request;
  logic         resolve_set;
  logic [15:0]  resolve_swath;
  logic         resolve_busy;
  logic         error_order;
  logic         error_header;
  logic         error_record;
  logic         sweep_busy;
  logic         unions_idle;

  sst_input u_input (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .s_axis_pix_tdata  (s_axis_pix_tdata),
    .s_axis_pix_tuser  (s_axis_pix_tuser),
    .s_axis_pix_tlast  (s_axis_pix_tlast),
    .s_axis_pix_tvalid (s_axis_pix_tvalid),
    .s_axis_pix_tready (s_axis_pix_tready),
    .sweep_busy        (sweep_busy),
    .unions_idle       (unions_idle),
    .resolve_busy      (resolve_busy),
    .newer_set         (newer_set),
    .header_accept     (header_accept),
    .scan_open         (scan_open),
    .band_valid        (band_valid),
    .band_ready        (band_ready),
    .band_bottom       (band_bottom),
    .band_row          (band_row),
    .band_word         (band_word),
    .band_data         (band_data),
    .newer_width       (newer_width),
    .older_width       (older_width),
    .offered_width     (offered_width),
    .offered_older_width (offered_older_width),
    .record_write      (record_write),
    .record_label      (record_label),
    .record_region_set (record_region_set),
    .record_features   (record_features),
    .resolve_request   (resolve_request),
    .resolve_set       (resolve_set),
    .resolve_swath     (resolve_swath),
    .error_order       (error_order),
    .error_header      (error_header),
    .error_record      (error_record)
  );

  // SEAM BUFFER
  logic         beat_valid;
  logic         beat_ready;
  logic [127:0] new_pixels;
  logic [159:0] stored_pixels;

  sst_seam_buffer u_seam_buffer (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .newer_set     (newer_set),
    .header_accept (header_accept),
    .newer_width   (newer_width),
    .older_width   (older_width),
    .offered_width (offered_width),
    .offered_older_width (offered_older_width),
    .band_valid    (band_valid),
    .band_ready    (band_ready),
    .band_bottom   (band_bottom),
    .band_row      (band_row),
    .band_word     (band_word),
    .band_data     (band_data),
    .beat_valid    (beat_valid),
    .beat_ready    (beat_ready),
    .new_pixels    (new_pixels),
    .stored_pixels (stored_pixels)
  );

  // COMPARATOR ARRAY
  logic [63:0] matrix_active;
  logic [23:0] rank_active;
  logic        requests_valid;
  logic        requests_ready;
  logic [23:0] lane_valid;
  logic [71:0] new_labels;
  logic [89:0] stored_labels;
  logic        compare_idle;

  sst_compare u_compare (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .matrix_active  (matrix_active),
    .beat_valid     (beat_valid),
    .beat_ready     (beat_ready),
    .new_pixels     (new_pixels),
    .stored_pixels  (stored_pixels),
    .requests_valid (requests_valid),
    .requests_ready (requests_ready),
    .lane_valid     (lane_valid),
    .new_labels     (new_labels),
    .stored_labels  (stored_labels),
    .idle           (compare_idle)
  );

  // UNION QUEUE
  logic       union_valid;
  logic       union_ready;
  logic [8:0] union_older;
  logic [8:0] union_newer;
  logic       queue_idle;

  sst_union_queue #(
    .DEPTH (UNION_QUEUE_DEPTH)
  ) u_union_queue (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .header_accept  (header_accept),
    .requests_valid (requests_valid),
    .requests_ready (requests_ready),
    .lane_valid     (lane_valid),
    .new_labels     (new_labels),
    .stored_labels  (stored_labels),
    .union_valid    (union_valid),
    .union_ready    (union_ready),
    .union_older    (union_older),
    .union_newer    (union_newer),
    .idle           (queue_idle)
  );

  // EQUIVALENCE ENGINE
  logic        merge_valid;
  logic        merge_ready;
  logic        merge_from_set;
  logic [8:0]  merge_from_label;
  logic        merge_into_set;
  logic [8:0]  merge_into_label;
  logic        walk_active;
  logic        walk_set;
  logic        walk_read;
  logic [8:0]  walk_address;
  logic [31:0] walk_entry;
  logic        walk_invalidate;
  logic        equiv_idle;
  logic        union_served;
  logic        error_no_record;
  logic        error_loop;

  sst_equiv u_equiv (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .newer_set         (newer_set),
    .union_valid       (union_valid),
    .union_ready       (union_ready),
    .union_older       (union_older),
    .union_newer       (union_newer),
    .record_write      (record_write),
    .record_label      (record_label),
    .record_region_set (record_region_set),
    .merge_valid       (merge_valid),
    .merge_ready       (merge_ready),
    .merge_from_set    (merge_from_set),
    .merge_from_label  (merge_from_label),
    .merge_into_set    (merge_into_set),
    .merge_into_label  (merge_into_label),
    .walk_active       (walk_active),
    .walk_set          (walk_set),
    .walk_read         (walk_read),
    .walk_address      (walk_address),
    .walk_entry        (walk_entry),
    .walk_invalidate   (walk_invalidate),
    .sweep_busy        (sweep_busy),
    .idle              (equiv_idle),
    .union_served      (union_served),
    .no_record         (error_no_record),
    .loop              (error_loop)
  );

  // FEATURE MERGER
  logic        walk_record_read;
  logic [8:0]  walk_record_label;
  logic [63:0] walk_record;
  logic        merge_idle;
  logic        unions_busy;

  sst_merge u_merge (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .newer_set         (newer_set),
    .record_write      (record_write),
    .record_label      (record_label),
    .record_features   (record_features),
    .merge_valid       (merge_valid),
    .merge_ready       (merge_ready),
    .merge_from_set    (merge_from_set),
    .merge_from_label  (merge_from_label),
    .merge_into_set    (merge_into_set),
    .merge_into_label  (merge_into_label),
    .walk_set          (walk_set),
    .walk_record_read  (walk_record_read),
    .walk_record_label (walk_record_label),
    .walk_record       (walk_record),
    .idle              (merge_idle)
  );

  // The seam buffer holds no beat of its own, because a top beat waits in
  // the input side's band register until the comparator takes it.
  assign unions_idle = compare_idle && queue_idle && equiv_idle && merge_idle;
  assign unions_busy = !(queue_idle && equiv_idle);

  // RESOLVER
  logic blob_sent;

  sst_resolve u_resolve (
    .clk                (clk_core),
    .rst_n              (core_rst_n),
    .resolve_request    (resolve_request),
    .resolve_set        (resolve_set),
    .resolve_swath      (resolve_swath),
    .resolve_busy       (resolve_busy),
    .unions_idle        (unions_idle),
    .rank_active        (rank_active),
    .walk_active        (walk_active),
    .walk_set           (walk_set),
    .walk_read          (walk_read),
    .walk_address       (walk_address),
    .walk_entry         (walk_entry),
    .walk_invalidate    (walk_invalidate),
    .walk_record_read   (walk_record_read),
    .walk_record_label  (walk_record_label),
    .walk_record        (walk_record),
    .m_axis_blob_tdata  (m_axis_blob_tdata),
    .m_axis_blob_tlast  (m_axis_blob_tlast),
    .m_axis_blob_tvalid (m_axis_blob_tvalid),
    .m_axis_blob_tready (m_axis_blob_tready),
    .blob_sent          (blob_sent)
  );

  // REGISTER PORT
  logic        core_request;
  logic        core_write;
  logic [7:0]  core_address;
  logic [31:0] core_write_data;
  logic        core_acknowledge;
  logic [31:0] core_read_data;

  sst_cfg_port u_cfg_port (
    .clk              (clk_cfg),
    .rst_n            (cfg_rst_n),
    .core_rst_n       (core_cfg_rst_n),
    .cfg_req          (cfg_req),
    .cfg_write        (cfg_write),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_ack          (cfg_ack),
    .cfg_rdata        (cfg_rdata),
    .core_request     (core_request),
    .core_write       (core_write),
    .core_address     (core_address),
    .core_write_data  (core_write_data),
    .core_acknowledge (core_acknowledge),
    .core_read_data   (core_read_data)
  );

  sst_regs u_regs (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .core_request     (core_request),
    .core_write       (core_write),
    .core_address     (core_address),
    .core_write_data  (core_write_data),
    .core_acknowledge (core_acknowledge),
    .core_read_data   (core_read_data),
    .header_accept    (header_accept),
    .error_order      (error_order),
    .error_header     (error_header),
    .error_record     (error_record),
    .error_no_record  (error_no_record),
    .error_loop       (error_loop),
    .blob_sent        (blob_sent),
    .union_served     (union_served),
    .sweep_busy       (sweep_busy),
    .resolve_busy     (resolve_busy),
    .scan_open        (scan_open),
    .unions_busy      (unions_busy),
    .matrix_active    (matrix_active),
    .rank_active      (rank_active)
  );

endmodule
