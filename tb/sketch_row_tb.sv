`timescale 1ns/1ps

module sketch_row_tb;

  // RECORD KINDS
  localparam logic [1:0] KIND_CYCLE = 2'd0;
  localparam logic [1:0] KIND_PHASE = 2'd1;
  localparam logic [1:0] KIND_END = 2'd2;
  localparam logic [1:0] KIND_HEADER = 2'd3;

  // EXPECTATION CODES
  localparam logic [1:0] EXPECT_LOW = 2'd0;
  localparam logic [1:0] EXPECT_HIGH = 2'd1;
  localparam logic [1:0] EXPECT_FREE = 2'd2;

  localparam int COUNT_LATENCY = 5;
  localparam int STREAM_DEPTH = 131072;
  localparam int FLOW_DEPTH = 16384;
  localparam int ERROR_LIMIT = 20;

  // PORTS
  logic         clk = 1'b0;       // no edge at time 0 from an unknown start
  logic         rst_n = 1'b0;     // in reset from time 0, so the first edge already resets
  logic         op_valid;
  logic         op_query;
  logic [295:0] op_key;
  logic [15:0]  op_length;
  logic [1:0]   op_epoch;
  logic         cnt_valid;
  logic [29:0]  cnt_value;
  logic         cfg_valid;
  logic [3:0]   cfg_addr;
  logic [31:0]  cfg_wdata;
  logic [31:0]  cfg_rdata;
  logic [1:0]   ep_epoch;
  logic         ep_swept;
  logic         ep_ready;
  logic         scan_en;
  logic         test_mode;
  logic [1:0]   scan_in;
  logic [1:0]   scan_out;

  sketch_row dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .op_valid  (op_valid),
    .op_query  (op_query),
    .op_key    (op_key),
    .op_length (op_length),
    .op_epoch  (op_epoch),
    .cnt_valid (cnt_valid),
    .cnt_value (cnt_value),
    .cfg_valid (cfg_valid),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .cfg_rdata (cfg_rdata),
    .ep_epoch  (ep_epoch),
    .ep_swept  (ep_swept),
    .ep_ready  (ep_ready),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // CASE FILES
  logic [191:0] stream [STREAM_DEPTH];
  logic [295:0] flows [FLOW_DEPTH];

  // RUN STATE
  string           test_name;
  string           phase_name;
  real             period_ns;
  real             high_ns;
  real             low_ns;
  longint unsigned cycle;
  longint unsigned cycle_limit;
  int              record_index;
  int              record_count;
  int              repeat_left;
  logic [191:0]    record;
  int              error_count;
  int              counts_checked;
  bit              finished;

  // EXPECTATIONS
  logic [1:0]      swept_code;
  logic [1:0]      ready_code;
  logic [1:0]      rdata_code;
  logic [31:0]     rdata_expected;
  bit              count_due [8];
  bit              count_free [8];
  logic [29:0]     count_expected [8];

  // REPORTING
  function automatic void fail(string message);
    error_count++;
    $display("BENCH FAIL [%s] phase '%s' cycle %0d: %s", test_name, phase_name, cycle, message);
    if (error_count >= ERROR_LIMIT) begin
      $display("BENCH FAIL [%s] too many errors", test_name);
      $finish;
    end
  endfunction

  function automatic string phase_text(logic [183:0] name);
    string text;
    text = "";
    for (int i = 22; i >= 0; i--) begin
      if (name[8 * i +: 8] != 8'd0) begin
        text = $sformatf("%s%c", text, name[8 * i +: 8]);
      end
    end
    return text;
  endfunction

  // CLOCK
  initial begin
    period_ns = 0.943;
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      $display("core clock period %0.3f ns", period_ns);
    end
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    low_ns = period_ns - high_ns;
    clk = 1'b0;
    forever begin
      #(low_ns);
      clk = 1'b1;
      #(high_ns);
      clk = 1'b0;
    end
  end

  // CASE LOADING
  initial begin
    string stream_file;
    string flow_file;
    if (!$value$plusargs("test=%s", test_name)) begin
      $display("BENCH FAIL no +test=NAME given");
      $finish;
    end
    stream_file = $sformatf("tests/cases/sketch_row/%s.stream.hex", test_name);
    flow_file = $sformatf("tests/cases/sketch_row/%s.flows.hex", test_name);
    for (int i = 0; i < STREAM_DEPTH; i++) begin
      stream[i] = 'x;
    end
    $readmemh(stream_file, stream);
    $readmemh(flow_file, flows);
    if (stream[0][1:0] !== KIND_HEADER) begin
      $display("BENCH FAIL [%s] %s has no header record", test_name, stream_file);
      $finish;
    end
    cycle_limit = longint'(stream[0][33:2]);
    record_count = int'(stream[0][65:34]);
    if (record_count < 2 || record_count > STREAM_DEPTH || stream[record_count - 1][1:0] !== KIND_END) begin
      $display("BENCH FAIL [%s] %s does not end where its header says", test_name, stream_file);
      $finish;
    end
    $display("run %s: %0d records, %0d cycles", test_name, record_count, cycle_limit);

    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 2'b00;
    phase_name = "start";
    cycle = 0;
    record_index = 1;
    repeat_left = 0;
    error_count = 0;
    counts_checked = 0;
    finished = 1'b0;
    swept_code = EXPECT_FREE;
    ready_code = EXPECT_FREE;
    rdata_code = EXPECT_FREE;
    rdata_expected = '0;
    for (int i = 0; i < 8; i++) begin
      count_due[i] = 1'b0;
    end

    // cycle 0 is driven before the first edge, and its outputs are not judged
    next_record();
    drive();
    push_count();
  end

  // WATCHDOG
  initial begin
    #1;
    wait (cycle_limit != 0);
    #((real'(cycle_limit) + 200.0) * period_ns);
    $display("BENCH FAIL [%s] watchdog: the run did not end within %0d cycles", test_name, cycle_limit + 200);
    $finish;
  end

  // CYCLE
  // Outputs of a cycle are judged at its falling edge, and the inputs of the same cycle are driven right after.
  always @(negedge clk) begin
    if (!finished) begin
      cycle++;
      next_record();
      if (!finished) begin
        check();
        drive();
        push_count();
      end
    end
  end

  task automatic next_record();
    if (repeat_left > 0) begin
      repeat_left--;
      return;
    end
    forever begin
      record = stream[record_index];
      record_index++;
      if (^record[1:0] === 1'bx) begin
        fail("unreadable record");
        finish_run();
        return;
      end
      case (record[1:0])
        KIND_PHASE: begin
          phase_name = phase_text(record[191:8]);
        end
        KIND_END: begin
          finish_run();
          return;
        end
        KIND_CYCLE: begin
          if (record[12]) begin
            swept_code = record[118:117];
            ready_code = record[120:119];
            rdata_code = record[122:121];
            rdata_expected = record[190:159];
          end
          repeat_left = int'(record[24:13]);
          return;
        end
        default: begin
          fail("unexpected record kind");
        end
      endcase
    end
  endtask

  task automatic drive();
    rst_n <= !record[5];
    ep_epoch <= record[7:6];
    op_valid <= record[2];
    op_query <= record[2] && record[3];
    op_epoch <= record[2] ? record[9:8] : 2'd0;
    op_length <= record[2] ? record[40:25] : 16'd0;
    op_key <= record[2] ? flows[int'(record[54:41])] ^ {264'd0, record[116:85]} : 296'd0;
    if (record[12]) begin
      cfg_addr <= record[126:123];
      cfg_wdata <= record[158:127];
    end
    cfg_valid <= record[4] && repeat_left == 0;
  endtask

  task automatic push_count();
    int slot;
    slot = int'((cycle + COUNT_LATENCY) % 8);
    count_due[slot] = record[2] && record[10];
    count_free[slot] = record[11];
    count_expected[slot] = record[84:55];
  endtask

  function automatic bit code_holds(logic [1:0] code, logic value);
    if (code == EXPECT_FREE) begin
      return 1'b1;
    end
    return value === code[0];
  endfunction

  task automatic check();
    int slot;
    slot = int'(cycle % 8);
    if (count_due[slot]) begin
      if (cnt_valid !== 1'b1) begin
        fail($sformatf("cnt_valid is %b, expected a count%s", cnt_valid,
                       count_free[slot] ? "" : $sformatf(" of %0d", count_expected[slot])));
      end else if (!count_free[slot] && cnt_value !== count_expected[slot]) begin
        fail($sformatf("cnt_value %0d, expected %0d", cnt_value, count_expected[slot]));
      end
      counts_checked++;
    end else if (cnt_valid !== 1'b0 || cnt_value !== 30'd0) begin
      fail($sformatf("cnt_valid %b and cnt_value %0d without an op five cycles earlier", cnt_valid, cnt_value));
    end
    count_due[slot] = 1'b0;
    if (!code_holds(ready_code, ep_ready)) begin
      fail($sformatf("ep_ready is %b, expected %0d", ep_ready, ready_code));
    end
    if (!code_holds(swept_code, ep_swept)) begin
      fail($sformatf("ep_swept is %b, expected %0d", ep_swept, swept_code));
    end
    if (rdata_code != EXPECT_FREE && cfg_rdata !== rdata_expected) begin
      fail($sformatf("cfg_rdata %h, expected %h", cfg_rdata, rdata_expected));
    end
  endtask

  task automatic finish_run();
    finished = 1'b1;
    if (cycle != cycle_limit) begin
      fail($sformatf("the stream ended after %0d cycles, its header says %0d", cycle, cycle_limit));
    end
    $display("run %s: %0d cycles, %0d counts checked, %0d errors", test_name, cycle, counts_checked, error_count);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL [%s] %0d errors", test_name, error_count);
    end
    $finish;
  endtask

endmodule
