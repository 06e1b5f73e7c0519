// Chiffchaff-CSC check-symbol cache, top level
module chiffchaff #(
  parameter int ELASTIC_DEPTH = 4
) (
  // clocks and resets
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         rclk_a,
  input  logic         rclk_a_rst_n,
  input  logic         rclk_b,
  input  logic         rclk_b_rst_n,

  // test
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [19:0]  scan_in,
  output logic [19:0]  scan_out,

  // requests from the scheduler
  input  logic         req_valid,
  output logic         req_ready,
  input  logic [1:0]   req_op,
  input  logic         req_port,
  input  logic [7:0]   req_tag,
  input  logic [43:0]  req_addr,
  input  logic [511:0] req_delta,
  input  logic [63:0]  req_mask,

  // fill requests to the scheduler
  output logic         fill_valid,
  output logic         fill_port,
  output logic [7:0]   fill_tag,
  output logic [43:0]  fill_addr,
  input  logic         fill_credit,

  // write-through requests to the scheduler
  output logic         wt_valid,
  output logic [43:0]  wt_addr,
  output logic [31:0]  wt_data,
  input  logic         wt_credit,

  // PHY write-data bus
  input  logic [575:0] wdb_in,
  output logic [575:0] wdb_out,

  // read port A, on rclk_a
  input  logic         rd_a_valid,
  input  logic [7:0]   rd_a_tag,
  input  logic [255:0] rd_a_data,

  // read port B, on rclk_b
  input  logic         rd_b_valid,
  input  logic [7:0]   rd_b_tag,
  input  logic [255:0] rd_b_data,

  // decoder
  output logic         dec_valid,
  output logic         dec_port,
  output logic         dec_chk_ok,
  output logic [7:0]   dec_tag,
  output logic [543:0] dec_data
);

  // fill buffers shared by both read ports
  localparam int FILL_BUFFERS = 8;
  localparam int BUFFER_BITS  = $clog2(FILL_BUFFERS);
  localparam int COUNT_BITS   = $clog2(FILL_BUFFERS + 1);

  // Scan chains are stitched after placement, so the RTL ties their outputs
  // and leaves scan_en to the scan flops.
  assign scan_out = 20'd0;

  // core reset
  logic rst_n;

  csc_reset_sync u_core_reset (
    .clk       (core_clk),
    .test_mode (test_mode),
    .rst_n_in  (core_rst_n),
    .rst_n_out (rst_n)
  );

  // request register
  logic [1:0]        port_rst_n;
  logic [1:0]        port_up;
  logic [1:0]        mismatch;
  logic              q0_valid;
  logic              q0_update;
  logic [7:0]        q0_tag;
  logic [43:6]       q0_addr;
  logic [511:0]      q0_delta;
  logic [63:0]       q0_mask;
  logic              q0_parity_load;
  logic              drop_pulse;
  logic              control_valid;
  logic              control_status;
  logic [43:11]      control_base;
  logic              control_port;
  logic [6:0]        control_tag;
  logic              control_done;
  logic              tag_bubble_request;
  logic              install_hold;
  logic [1:0]        resend_due;
  logic              resend_request;
  logic              resend_port;
  logic              resend_grant;
  logic              q0_joins;
  logic              q1_hit;
  logic              q1_joins;
  logic              q1_took_nothing;
  logic              release_entry;
  logic              release_credit;
  logic              release_buffer;
  logic              release_wt;
  logic [4:0]        entries_freed;
  logic [COUNT_BITS-1:0] buffers_freed;
  logic [1:0][5:0]   queue_freed;
  logic              wt_sent;

  logic              q1_valid;
  logic              q1_update;
  logic [43:6]       q1_addr;

  csc_req_in #(
    .FILL_BUFFERS (FILL_BUFFERS)
  ) u_req_in (
    .clk                 (core_clk),
    .rst_n               (rst_n),
    .test_mode           (test_mode),
    .req_valid           (req_valid),
    .req_ready           (req_ready),
    .req_op              (req_op),
    .req_port            (req_port),
    .req_tag             (req_tag),
    .req_addr            (req_addr[43:6]),
    .req_delta           (req_delta),
    .req_mask            (req_mask),
    .port_rst_n          (port_rst_n),
    .mismatch            (mismatch),
    .port_up             (port_up),
    .q0_valid            (q0_valid),
    .q0_update           (q0_update),
    .q0_tag              (q0_tag),
    .q0_addr             (q0_addr),
    .q0_delta            (q0_delta),
    .q0_mask             (q0_mask),
    .q0_parity_load      (q0_parity_load),
    .drop_pulse          (drop_pulse),
    .control_valid       (control_valid),
    .control_status      (control_status),
    .control_base        (control_base),
    .control_port        (control_port),
    .control_tag         (control_tag),
    .control_done        (control_done),
    .q0_joins            (q0_joins),
    .tag_bubble_request  (tag_bubble_request),
    .install_hold        (install_hold),
    .resend_due          (resend_due),
    .resend_request      (resend_request),
    .resend_grant        (resend_grant),
    .q1_valid            (q1_valid),
    .q1_port             (q1_addr[10]),
    .q1_hit              (q1_hit),
    .q1_joins            (q1_joins),
    .q1_update           (q1_update),
    .q1_took_nothing     (q1_took_nothing),
    .release_entry       (release_entry),
    .release_credit      (release_credit),
    .release_buffer      (release_buffer),
    .release_wt          (release_wt),
    .entries_freed       (entries_freed),
    .buffers_freed       (buffers_freed),
    .queue_freed         (queue_freed),
    .wt_sent             (wt_sent),
    .fill_credit         (fill_credit)
  );

  // parity of the masked delta
  logic [255:0] parity_partial;
  logic [31:0]  q2_parity;

  csc_gf_parity u_parity (
    .clk       (core_clk),
    .test_mode (test_mode),
    .load      (q0_parity_load),
    .delta     (q0_delta),
    .mask      (q0_mask),
    .partial   (parity_partial),
    .parity    (q2_parity)
  );

  // pipeline registers
  logic [43:11]      check_base;
  logic              q2_valid;
  logic              q2_update;
  logic [43:6]       q2_addr;
  logic              q2_hit;
  logic [1:0]        q2_way;
  logic              q3_valid;
  logic              q3_update;
  logic              q3_hit;
  logic [1:0]        q3_way;
  logic [43:6]       q3_addr;
  logic [43:6]       q3_line_addr;
  logic [31:0]       q3_parity;
  logic [31:0]       q3_stored;
  logic [BUFFER_BITS-1:0] q3_buffer;
  logic [15:0]       q3_read;
  logic              q3_write;
  logic [6:0]        q3_word;
  logic              q3_half;
  logic [31:0]       q4_result;
  logic              q4_write;
  logic [5:0]        q4_set;
  logic [1:0]        q4_way;
  logic              q5_write;
  logic [5:0]        q5_set;
  logic [1:0]        q5_way;
  logic [1:0]        queue_write;
  logic [7:0]        queue_tag;
  logic              queue_pending;
  logic [BUFFER_BITS-1:0] queue_buffer;
  logic [3:0]        queue_slot;
  logic [31:0]       queue_word;
  logic              wt_push;
  logic [43:2]       wt_push_addr;
  logic [31:0]       wt_push_data;
  logic              pipe_empty;

  csc_pipeline #(
    .FILL_BUFFERS (FILL_BUFFERS)
  ) u_pipeline (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .q0_valid      (q0_valid),
    .q0_update     (q0_update),
    .q0_tag        (q0_tag),
    .q0_addr       (q0_addr),
    .check_base    (check_base),
    .q1_valid      (q1_valid),
    .q1_update     (q1_update),
    .q1_addr       (q1_addr),
    .q2_valid      (q2_valid),
    .q2_update     (q2_update),
    .q2_addr       (q2_addr),
    .q2_hit        (q2_hit),
    .q2_way        (q2_way),
    .q2_parity     (q2_parity),
    .q3_valid      (q3_valid),
    .q3_update     (q3_update),
    .q3_hit        (q3_hit),
    .q3_way        (q3_way),
    .q3_addr       (q3_addr),
    .q3_line_addr  (q3_line_addr),
    .q3_parity     (q3_parity),
    .q3_stored     (q3_stored),
    .q3_buffer     (q3_buffer),
    .q3_read       (q3_read),
    .q3_write      (q3_write),
    .q3_word       (q3_word),
    .q3_half       (q3_half),
    .q4_result     (q4_result),
    .q4_write      (q4_write),
    .q4_set        (q4_set),
    .q4_way        (q4_way),
    .q5_write      (q5_write),
    .q5_set        (q5_set),
    .q5_way        (q5_way),
    .queue_write   (queue_write),
    .queue_tag     (queue_tag),
    .queue_pending (queue_pending),
    .queue_buffer  (queue_buffer),
    .queue_slot    (queue_slot),
    .queue_word    (queue_word),
    .wt_push       (wt_push),
    .wt_push_addr  (wt_push_addr),
    .wt_push_data  (wt_push_data),
    .pipe_empty    (pipe_empty)
  );

  // tags, valid bits and victim choice
  logic [3:0]  wt_ways;
  logic [5:0]  install_set;
  logic [27:0] install_tag;
  logic        victim_request;
  logic        victim_valid;
  logic [1:0]  victim_way;
  logic        tag_write_request;
  logic [1:0]  tag_write_way;
  logic        tag_written;
  logic        install_valid;
  logic [1:0]  install_way;
  logic        invalidate;

  csc_tag_array u_tag_array (
    .clk               (core_clk),
    .rst_n             (rst_n),
    .q0_read           (q0_valid),
    .q0_set            (q0_addr[15:10]),
    .q1_valid          (q1_valid),
    .q1_set            (q1_addr[15:10]),
    .q1_tag            (q1_addr[43:16]),
    .q1_hit            (q1_hit),
    .q2_valid          (q2_valid),
    .q2_set            (q2_addr[15:10]),
    .q2_hit            (q2_hit),
    .q2_way            (q2_way),
    .q3_write          (q3_write),
    .q3_set            (q3_addr[15:10]),
    .q3_way            (q3_way),
    .q4_write          (q4_write),
    .q4_set            (q4_set),
    .q4_way            (q4_way),
    .q5_write          (q5_write),
    .q5_set            (q5_set),
    .q5_way            (q5_way),
    .wt_ways           (wt_ways),
    .install_set       (install_set),
    .install_tag       (install_tag),
    .victim_request    (victim_request),
    .victim_valid      (victim_valid),
    .victim_way        (victim_way),
    .tag_write_request (tag_write_request),
    .tag_write_way     (tag_write_way),
    .tag_written       (tag_written),
    .install_valid     (install_valid),
    .install_way       (install_way),
    .invalidate        (invalidate)
  );

  // miss queue
  logic [FILL_BUFFERS-1:0] buffer_free;
  logic              buffer_alloc;
  logic              buffer_alloc_port;
  logic [BUFFER_BITS-1:0] buffer_alloc_index;
  logic [3:0]        buffer_alloc_owner;
  logic [1:0]        fill_line_valid;
  logic [1:0][7:0]   fill_line_tag;
  logic [511:0]      fill_line_data;
  logic [1:0]        fill_take;
  logic [1:0][BUFFER_BITS-1:0] fill_take_buffer;
  logic [1:0]        stale;
  logic              install_active;
  logic [3:0]        install_owner;
  logic              install_start;
  logic [3:0]        install_start_owner;
  logic [33:0]       install_line;
  logic              install_bound;
  logic              install_dirty;
  logic [2:0]        install_dirty_word;
  logic [2:0]        install_word_index;
  logic [63:0]       install_parity;
  logic [3:0]        install_updated;
  logic              install_retire;
  logic              install_next_valid;
  logic [3:0]        install_next_slot;
  logic              install_next_take;
  logic              install_free;
  logic              misses_empty;

  csc_miss_queue #(
    .FILL_BUFFERS (FILL_BUFFERS)
  ) u_miss_queue (
    .clk                 (core_clk),
    .rst_n               (rst_n),
    .test_mode           (test_mode),
    .port_up             (port_up),
    .check_base          (check_base),
    .q0_valid            (q0_valid),
    .q0_update           (q0_update),
    .q0_line             (q0_addr[43:10]),
    .q0_joins            (q0_joins),
    .q1_valid            (q1_valid),
    .q1_update           (q1_update),
    .q1_addr             (q1_addr),
    .q1_hit              (q1_hit),
    .q1_joins            (q1_joins),
    .q1_took_nothing     (q1_took_nothing),
    .q2_valid            (q2_valid),
    .q2_update           (q2_update),
    .q2_addr             (q2_addr),
    .q2_hit              (q2_hit),
    .q3_valid            (q3_valid),
    .q3_hit              (q3_hit),
    .q3_addr             (q3_addr),
    .q3_line_addr        (q3_line_addr),
    .q3_parity           (q3_parity),
    .q3_stored           (q3_stored),
    .q3_buffer           (q3_buffer),
    .release_entry       (release_entry),
    .release_credit      (release_credit),
    .release_buffer      (release_buffer),
    .release_wt          (release_wt),
    .entries_freed       (entries_freed),
    .fill_valid          (fill_valid),
    .fill_port           (fill_port),
    .fill_tag            (fill_tag),
    .fill_addr           (fill_addr),
    .resend_due          (resend_due),
    .resend_request      (resend_request),
    .resend_port         (resend_port),
    .resend_grant        (resend_grant),
    .buffer_free         (buffer_free),
    .buffer_alloc        (buffer_alloc),
    .buffer_alloc_port   (buffer_alloc_port),
    .buffer_alloc_index  (buffer_alloc_index),
    .buffer_alloc_owner  (buffer_alloc_owner),
    .fill_line_valid     (fill_line_valid),
    .fill_line_tag       (fill_line_tag),
    .fill_take           (fill_take),
    .fill_take_buffer    (fill_take_buffer),
    .stale               (stale),
    .install_active      (install_active),
    .install_owner       (install_owner),
    .install_start       (install_start),
    .install_start_owner (install_start_owner),
    .install_line        (install_line),
    .install_bound       (install_bound),
    .install_dirty       (install_dirty),
    .install_dirty_word  (install_dirty_word),
    .install_word_index  (install_word_index),
    .install_parity      (install_parity),
    .install_updated     (install_updated),
    .install_retire      (install_retire),
    .install_next_valid  (install_next_valid),
    .install_next_slot   (install_next_slot),
    .install_next_take   (install_next_take),
    .install_free        (install_free),
    .empty               (misses_empty)
  );

  // fill buffers and install
  logic [1:0]        fb_release;
  logic [1:0][BUFFER_BITS-1:0] fb_release_buffer;
  logic [BUFFER_BITS-1:0] fb_read_buffer;
  logic [3:0]        fb_read_slot;
  logic [31:0]       fb_read_word;
  logic [15:0]       install_write;
  logic [6:0]        install_word;
  logic [63:0]       install_data;
  logic [3:0]        reserve_count;
  logic              wt_fill;
  logic [43:2]       wt_fill_addr;
  logic [31:0]       wt_fill_data;
  logic [5:0]        wt_fill_set;
  logic [1:0]        wt_fill_way;
  logic              install_idle;

  csc_fill_unit #(
    .FILL_BUFFERS (FILL_BUFFERS)
  ) u_fill_unit (
    .clk                (core_clk),
    .rst_n              (rst_n),
    .test_mode          (test_mode),
    .port_up            (port_up),
    .check_base         (check_base),
    .fill_line_data     (fill_line_data),
    .fill_take          (fill_take),
    .fill_take_buffer   (fill_take_buffer),
    .buffer_alloc       (buffer_alloc),
    .buffer_alloc_port  (buffer_alloc_port),
    .buffer_alloc_index (buffer_alloc_index),
    .buffer_alloc_owner (buffer_alloc_owner),
    .buffer_free        (buffer_free),
    .buffers_freed      (buffers_freed),
    .q3_lookup          (q3_valid & ~q3_update & ~q3_hit),
    .q3_port            (q3_addr[10]),
    .q3_buffer          (q3_buffer),
    .fb_release         (fb_release),
    .fb_release_buffer  (fb_release_buffer),
    .fb_read_buffer     (fb_read_buffer),
    .fb_read_slot       (fb_read_slot),
    .fb_read_word       (fb_read_word),
    .install_active     (install_active),
    .install_owner      (install_owner),
    .install_start      (install_start),
    .install_start_owner (install_start_owner),
    .install_line       (install_line),
    .install_bound      (install_bound),
    .install_dirty      (install_dirty),
    .install_dirty_word (install_dirty_word),
    .install_word_index (install_word_index),
    .install_parity     (install_parity),
    .install_updated    (install_updated),
    .install_retire     (install_retire),
    .install_next_valid (install_next_valid),
    .install_next_slot  (install_next_slot),
    .install_next_take  (install_next_take),
    .install_free       (install_free),
    .install_set        (install_set),
    .install_tag        (install_tag),
    .victim_request     (victim_request),
    .victim_valid       (victim_valid),
    .victim_way         (victim_way),
    .tag_write_request  (tag_write_request),
    .tag_write_way      (tag_write_way),
    .tag_written        (tag_written),
    .install_valid      (install_valid),
    .install_way        (install_way),
    .tag_bubble_request (tag_bubble_request),
    .install_hold       (install_hold),
    .q3_read            (q3_read),
    .q3_write           (q3_write),
    .install_write      (install_write),
    .install_word       (install_word),
    .install_data       (install_data),
    .reserve_count      (reserve_count),
    .wt_fill            (wt_fill),
    .wt_fill_addr       (wt_fill_addr),
    .wt_fill_data       (wt_fill_data),
    .wt_fill_set        (wt_fill_set),
    .wt_fill_way        (wt_fill_way),
    .install_idle       (install_idle)
  );

  // symbol banks
  csc_bank_array u_bank_array (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .q3_read       (q3_read),
    .q3_write      (q3_write),
    .q3_word       (q3_word),
    .q3_half       (q3_half),
    .q3_parity     (q3_parity),
    .install_write (install_write),
    .install_word  (install_word),
    .install_data  (install_data),
    .q4_result     (q4_result)
  );

  // write-through queue
  logic wt_empty;

  csc_wt_queue u_wt_queue (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .push          (wt_push),
    .push_addr     (wt_push_addr),
    .push_data     (wt_push_data),
    .push_set      (q5_set),
    .push_way      (q5_way),
    .reserve_count (reserve_count),
    .fill          (wt_fill),
    .fill_addr     (wt_fill_addr),
    .fill_data     (wt_fill_data),
    .fill_set      (wt_fill_set),
    .fill_way      (wt_fill_way),
    .query_set     (install_set),
    .query_ways    (wt_ways),
    .wt_valid      (wt_valid),
    .wt_addr       (wt_addr),
    .wt_data       (wt_data),
    .wt_credit     (wt_credit),
    .sent          (wt_sent),
    .empty         (wt_empty)
  );

  // check queues
  logic [1:0]        cq_valid;
  logic [1:0][7:0]   cq_tag;
  logic [1:0]        cq_pending;
  logic [1:0][BUFFER_BITS-1:0] cq_buffer;
  logic [1:0][3:0]   cq_slot;
  logic [1:0][31:0]  cq_word;
  logic [1:0]        cq_pop;
  logic [1:0][5:0]   queue_flushed;
  logic [1:0]        queues_empty;

  for (genvar port = 0; port < 2; port++) begin : g_queue
    csc_check_queue #(
      .FILL_BUFFERS (FILL_BUFFERS)
    ) u_check_queue (
      .clk           (core_clk),
      .rst_n         (rst_n),
      .test_mode     (test_mode),
      .port_up       (port_up[port]),
      .write         (queue_write[port]),
      .write_tag     (queue_tag),
      .write_pending (queue_pending),
      .write_buffer  (queue_buffer),
      .write_slot    (queue_slot),
      .write_word    (queue_word),
      .head_valid    (cq_valid[port]),
      .head_tag      (cq_tag[port]),
      .head_pending  (cq_pending[port]),
      .head_buffer   (cq_buffer[port]),
      .head_slot     (cq_slot[port]),
      .head_word     (cq_word[port]),
      .pop           (cq_pop[port]),
      .freed         (queue_freed[port]),
      .flushed       (queue_flushed[port]),
      .empty         (queues_empty[port])
    );
  end

  // configuration, status and counters
  logic              stat_valid;
  logic              stat_port;
  logic [7:0]        stat_tag;
  logic [543:0]      stat_data;
  logic              stat_taken;

  csc_config u_config (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .control_valid  (control_valid),
    .control_status (control_status),
    .control_base   (control_base),
    .control_port   (control_port),
    .control_tag    (control_tag),
    .control_done   (control_done),
    .pipe_empty     (pipe_empty),
    .misses_empty   (misses_empty),
    .wt_empty       (wt_empty),
    .queues_empty   (queues_empty),
    .install_idle   (install_idle),
    .check_base     (check_base),
    .invalidate     (invalidate),
    .stat_valid     (stat_valid),
    .stat_port      (stat_port),
    .stat_tag       (stat_tag),
    .stat_data      (stat_data),
    .stat_taken     (stat_taken),
    .fill_valid     (fill_valid),
    .wt_valid       (wt_valid),
    .drop_pulse     (drop_pulse),
    .mismatch       (mismatch),
    .flushed        (queue_flushed),
    .stale          (stale)
  );

  // read ports
  logic [1:0]        beat_valid;
  logic [1:0][7:0]   beat_tag;
  logic [1:0][255:0] beat_data;

  csc_read_port #(
    .ELASTIC_DEPTH (ELASTIC_DEPTH)
  ) u_read_port_a (
    .rclk       (rclk_a),
    .rclk_rst_n (rclk_a_rst_n),
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .test_mode  (test_mode),
    .rd_valid   (rd_a_valid),
    .rd_tag     (rd_a_tag),
    .rd_data    (rd_a_data),
    .beat_valid (beat_valid[0]),
    .beat_tag   (beat_tag[0]),
    .beat_data  (beat_data[0]),
    .port_rst_n (port_rst_n[0])
  );

  csc_read_port #(
    .ELASTIC_DEPTH (ELASTIC_DEPTH)
  ) u_read_port_b (
    .rclk       (rclk_b),
    .rclk_rst_n (rclk_b_rst_n),
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .test_mode  (test_mode),
    .rd_valid   (rd_b_valid),
    .rd_tag     (rd_b_tag),
    .rd_data    (rd_b_data),
    .beat_valid (beat_valid[1]),
    .beat_tag   (beat_tag[1]),
    .beat_data  (beat_data[1]),
    .port_rst_n (port_rst_n[1])
  );

  // line assembly, check words and the decoder register
  csc_read_merge #(
    .FILL_BUFFERS (FILL_BUFFERS)
  ) u_read_merge (
    .clk               (core_clk),
    .rst_n             (rst_n),
    .test_mode         (test_mode),
    .port_rst_n        (port_rst_n),
    .beat_valid        (beat_valid),
    .beat_tag          (beat_tag),
    .beat_data         (beat_data),
    .cq_valid          (cq_valid),
    .cq_tag            (cq_tag),
    .cq_pending        (cq_pending),
    .cq_buffer         (cq_buffer),
    .cq_slot           (cq_slot),
    .cq_word           (cq_word),
    .cq_pop            (cq_pop),
    .fb_read_buffer    (fb_read_buffer),
    .fb_read_slot      (fb_read_slot),
    .fb_read_word      (fb_read_word),
    .fb_release        (fb_release),
    .fb_release_buffer (fb_release_buffer),
    .fill_line_valid   (fill_line_valid),
    .fill_line_tag     (fill_line_tag),
    .fill_line_data    (fill_line_data),
    .stat_valid        (stat_valid),
    .stat_port         (stat_port),
    .stat_tag          (stat_tag),
    .stat_data         (stat_data),
    .stat_taken        (stat_taken),
    .mismatch          (mismatch),
    .dec_valid         (dec_valid),
    .dec_port          (dec_port),
    .dec_chk_ok        (dec_chk_ok),
    .dec_tag           (dec_tag),
    .dec_data          (dec_data)
  );

  // PHY write-data bus
  csc_wdb_pipe u_wdb_pipe (
    .clk     (core_clk),
    .wdb_in  (wdb_in),
    .wdb_out (wdb_out)
  );

endmodule
