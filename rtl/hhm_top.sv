// Top level of the heavy-hitter flow mirror.
module hhm_top (
  input  logic         clk,
  input  logic         pclk,
  input  logic         rst_n,
  input  logic         presetn,

  input  logic         desc_valid,
  input  logic [335:0] desc_data,

  output logic         mir_valid,
  output logic [47:0]  mir_data,
  input  logic         mir_credit,

  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [11:0]  scan_in,
  output logic [11:0]  scan_out
);

  // RESETS
  logic core_rst_n;
  logic apb_rst_n;
  logic test_enable;

  reset_synchroniser u_core_reset (
    .clk         (clk),
    .async_rst_n (rst_n),
    .test_mode   (test_mode),
    .rst_n       (core_rst_n)
  );

  reset_synchroniser u_apb_reset (
    .clk         (pclk),
    .async_rst_n (presetn),
    .test_mode   (test_mode),
    .rst_n       (apb_rst_n)
  );

  assign test_enable = scan_en || test_mode;

  // APB SLAVE AND REGISTER FILE
  logic             request;
  logic [9:0]       request_address;
  logic             request_write;
  logic [31:0]      request_write_data;
  logic             acknowledge;
  logic [31:0]      response_data;
  logic             response_error;

  logic             ready;
  logic             all_swept;
  logic             advance_pending;
  logic [1:0]       epoch;
  logic [1:0]       ep_epoch;
  logic [7:0]       credits;
  logic [5:0][31:0] statistics;

  logic             enable;
  logic [31:0]      epoch_interval;
  logic [29:0]      threshold;
  logic [5:0]       promotion_session;
  logic [15:0]      query_wait;
  logic [31:0]      write_data;
  logic [5:0]       session_index;
  logic             session_write;
  logic [9:0]       query_key_write;
  logic             advance_command;
  logic             query_command;
  logic [3:0]       cfg_valid;
  logic [3:0]       cfg_addr;
  logic [3:0][31:0] cfg_rdata;

  logic [3:0]       query_read_index;
  logic [5:0]       session_read_index;
  logic [31:0]      query_read_word;
  logic             query_request;
  logic             query_busy;
  logic             query_done;
  logic             query_timeout;
  logic             query_found;
  logic             query_current;
  logic [5:0]       query_session;
  logic [29:0]      query_minimum;
  logic [3:0][29:0] query_counts;
  logic [24:0]      access_entry;

  apb_slave u_apb_slave (
    .pclk               (pclk),
    .rst_n              (apb_rst_n),
    .psel               (apb_psel),
    .pwrite             (apb_pwrite),
    .paddr              (apb_paddr),
    .pwdata             (apb_pwdata),
    .prdata             (apb_prdata),
    .pready             (apb_pready),
    .pslverr            (apb_pslverr),
    .request            (request),
    .request_address    (request_address),
    .request_write      (request_write),
    .request_write_data (request_write_data),
    .acknowledge        (acknowledge),
    .response_data      (response_data),
    .response_error     (response_error),
    .core_ready         (ready)
  );

  register_file u_register_file (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .request            (request),
    .request_address    (request_address),
    .request_write      (request_write),
    .request_write_data (request_write_data),
    .acknowledge        (acknowledge),
    .response_data      (response_data),
    .response_error     (response_error),
    .ready              (ready),
    .advance_pending    (advance_pending),
    .all_swept          (all_swept),
    .epoch              (epoch),
    .credits            (credits),
    .statistics         (statistics),
    .query_read_word    (query_read_word),
    .query_busy         (query_busy),
    .query_done         (query_done),
    .query_timeout      (query_timeout),
    .query_found        (query_found),
    .query_current      (query_current),
    .query_session      (query_session),
    .query_minimum      (query_minimum),
    .query_counts       (query_counts),
    .session_entry      (access_entry),
    .cfg_rdata          (cfg_rdata),
    .enable             (enable),
    .epoch_interval     (epoch_interval),
    .threshold          (threshold),
    .promotion_session  (promotion_session),
    .query_wait         (query_wait),
    .write_data         (write_data),
    .session_index      (session_index),
    .session_write      (session_write),
    .query_key_write    (query_key_write),
    .query_read_index   (query_read_index),
    .session_read_index (session_read_index),
    .advance_command    (advance_command),
    .query_command      (query_command),
    .cfg_valid          (cfg_valid),
    .cfg_addr           (cfg_addr)
  );

  // EPOCH
  logic [4:0] ep_ready;
  logic [4:0] ep_swept;

  epoch_control u_epoch_control (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .ep_ready        (ep_ready),
    .ep_swept        (ep_swept),
    .advance_command (advance_command),
    .epoch_interval  (epoch_interval),
    .ready           (ready),
    .all_swept       (all_swept),
    .advance_pending (advance_pending),
    .epoch           (epoch),
    .ep_epoch        (ep_epoch)
  );

  // INPUT REGISTER AND DELAY LINE
  logic         taken;
  logic         op_valid;
  logic         op_query;
  logic [295:0] op_key;
  logic [15:0]  op_length;
  logic [1:0]   op_epoch;
  logic [15:0]  handle;
  logic [7:0]   ingress_port;
  logic         descriptor_7;
  logic         descriptor_8;
  logic         query_7;
  logic         query_8;

  descriptor_input u_descriptor_input (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .test_enable     (test_enable),
    .desc_valid      (desc_valid),
    .desc_data       (desc_data),
    .enable          (enable),
    .ready           (ready),
    .epoch           (epoch),
    .taken           (taken),
    .query_request   (query_request),
    .query_key_write (query_key_write),
    .write_data      (write_data),
    .query_read_index (query_read_index),
    .query_read_word (query_read_word),
    .op_valid        (op_valid),
    .op_query        (op_query),
    .op_key          (op_key),
    .op_length       (op_length),
    .op_epoch        (op_epoch),
    .handle          (handle),
    .ingress_port    (ingress_port),
    .descriptor_7    (descriptor_7),
    .descriptor_8    (descriptor_8),
    .query_7         (query_7),
    .query_8         (query_8)
  );

  // SKETCH ROWS
  logic [3:0][29:0] cnt_value;

  sketch_row u_row0 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .op_valid  (op_valid),
    .op_query  (op_query),
    .op_key    (op_key),
    .op_length (op_length),
    .op_epoch  (op_epoch),
    .cnt_valid (),
    .cnt_value (cnt_value[0]),
    .cfg_valid (cfg_valid[0]),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (write_data),
    .cfg_rdata (cfg_rdata[0]),
    .ep_epoch  (ep_epoch),
    .ep_swept  (ep_swept[0]),
    .ep_ready  (ep_ready[0]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[1:0]),
    .scan_out  (scan_out[1:0])
  );

  sketch_row u_row1 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .op_valid  (op_valid),
    .op_query  (op_query),
    .op_key    (op_key),
    .op_length (op_length),
    .op_epoch  (op_epoch),
    .cnt_valid (),
    .cnt_value (cnt_value[1]),
    .cfg_valid (cfg_valid[1]),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (write_data),
    .cfg_rdata (cfg_rdata[1]),
    .ep_epoch  (ep_epoch),
    .ep_swept  (ep_swept[1]),
    .ep_ready  (ep_ready[1]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[3:2]),
    .scan_out  (scan_out[3:2])
  );

  sketch_row u_row2 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .op_valid  (op_valid),
    .op_query  (op_query),
    .op_key    (op_key),
    .op_length (op_length),
    .op_epoch  (op_epoch),
    .cnt_valid (),
    .cnt_value (cnt_value[2]),
    .cfg_valid (cfg_valid[2]),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (write_data),
    .cfg_rdata (cfg_rdata[2]),
    .ep_epoch  (ep_epoch),
    .ep_swept  (ep_swept[2]),
    .ep_ready  (ep_ready[2]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[5:4]),
    .scan_out  (scan_out[5:4])
  );

  sketch_row u_row3 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .op_valid  (op_valid),
    .op_query  (op_query),
    .op_key    (op_key),
    .op_length (op_length),
    .op_epoch  (op_epoch),
    .cnt_valid (),
    .cnt_value (cnt_value[3]),
    .cfg_valid (cfg_valid[3]),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (write_data),
    .cfg_rdata (cfg_rdata[3]),
    .ep_epoch  (ep_epoch),
    .ep_swept  (ep_swept[3]),
    .ep_ready  (ep_ready[3]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[7:6]),
    .scan_out  (scan_out[7:6])
  );

  // FLOW CACHE
  logic       hit_valid;
  logic       hit_found;
  logic       hit_current;
  logic [5:0] hit_session;
  logic       pr_valid;
  logic       pr_drop;

  flow_cache u_cache (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .lk_valid    (op_valid),
    .lk_query    (op_query),
    .lk_key      (op_key),
    .lk_epoch    (op_epoch),
    .hit_valid   (hit_valid),
    .hit_found   (hit_found),
    .hit_current (hit_current),
    .hit_session (hit_session),
    .pr_valid    (pr_valid),
    .pr_session  (promotion_session),
    .pr_drop     (pr_drop),
    .ep_epoch    (ep_epoch),
    .ep_swept    (ep_swept[4]),
    .ep_ready    (ep_ready[4]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[9:8]),
    .scan_out    (scan_out[9:8])
  );

  // Scan chains 10 and 11 are the top's own and are stitched by the flow.
  assign scan_out[11:10] = '0;

  // MINIMUM
  logic [3:0][29:0] counts;
  logic [29:0]      minimum;

  minimum_unit u_minimum_unit (
    .clk       (clk),
    .cnt_value (cnt_value),
    .counts    (counts),
    .minimum   (minimum)
  );

  // SESSION TABLE AND MIRROR
  logic [5:0]  session;
  logic [24:0] mirror_entry;
  logic        found;
  logic        current;
  logic        credit_drop;

  session_table u_session_table (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .test_enable  (test_enable),
    .write_enable (session_write),
    .access_index (session_index),
    .read_index   (session_read_index),
    .write_data   ({write_data[31], write_data[23:0]}),
    .access_entry (access_entry),
    .mirror_index (session),
    .mirror_entry (mirror_entry)
  );

  mirror_output u_mirror_output (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .hit_valid     (hit_valid),
    .hit_found     (hit_found),
    .hit_current   (hit_current),
    .hit_session   (hit_session),
    .descriptor_7  (descriptor_7),
    .handle        (handle),
    .ingress_port  (ingress_port),
    .session       (session),
    .session_entry (mirror_entry),
    .found         (found),
    .current       (current),
    .mir_credit    (mir_credit),
    .mir_valid     (mir_valid),
    .mir_data      (mir_data),
    .credits       (credits),
    .credit_drop   (credit_drop)
  );

  // PROMOTION
  promotion u_promotion (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .found        (found),
    .current      (current),
    .descriptor_8 (descriptor_8),
    .minimum      (minimum),
    .threshold    (threshold),
    .pr_valid     (pr_valid)
  );

  // QUERY
  query_control u_query_control (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .query_command  (query_command),
    .query_wait     (query_wait),
    .taken          (taken),
    .query_request  (query_request),
    .query_7        (query_7),
    .query_8        (query_8),
    .counts         (counts),
    .found          (found),
    .current        (current),
    .session        (session),
    .minimum        (minimum),
    .busy           (query_busy),
    .done           (query_done),
    .timeout        (query_timeout),
    .result_found   (query_found),
    .result_current (query_current),
    .result_session (query_session),
    .result_minimum (query_minimum),
    .result_counts  (query_counts)
  );

  // STATISTICS
  statistics u_statistics (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .descriptor  (op_valid && !op_query),
    .promotion   (pr_valid),
    .pr_drop     (pr_drop),
    .hit         (descriptor_7 && found),
    .mirror      (mir_valid),
    .credit_drop (credit_drop),
    .counters    (statistics)
  );

endmodule
