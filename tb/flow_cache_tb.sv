`timescale 1ns/1ps

module flow_cache_tb;

  // RECORD KINDS
  localparam logic [1:0] KIND_CYCLE = 2'd0;
  localparam logic [1:0] KIND_PHASE = 2'd1;
  localparam logic [1:0] KIND_END = 2'd2;
  localparam logic [1:0] KIND_HEADER = 2'd3;

  // EXPECTATION CODES
  localparam logic [1:0] EXPECT_FREE = 2'd2;

  localparam int HIT_LATENCY = 5;
  localparam int DROP_LATENCY = 2;
  localparam int STREAM_DEPTH = 131072;
  localparam int FLOW_DEPTH = 16384;
  localparam int ERROR_LIMIT = 20;

  // PORTS
  logic         clk = 1'b0;       // no edge at time 0 from an unknown start
  logic         rst_n = 1'b0;     // in reset from time 0, so the first edge already resets
  logic         lk_valid;
  logic         lk_query;
  logic [295:0] lk_key;
  logic [1:0]   lk_epoch;
  logic         hit_valid;
  logic         hit_found;
  logic         hit_current;
  logic [5:0]   hit_session;
  logic         pr_valid;
  logic [5:0]   pr_session;
  logic         pr_drop;
  logic [1:0]   ep_epoch;
  logic         ep_swept;
  logic         ep_ready;
  logic         scan_en;
  logic         test_mode;
  logic [1:0]   scan_in;
  logic [1:0]   scan_out;

  flow_cache dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .lk_valid    (lk_valid),
    .lk_query    (lk_query),
    .lk_key      (lk_key),
    .lk_epoch    (lk_epoch),
    .hit_valid   (hit_valid),
    .hit_found   (hit_found),
    .hit_current (hit_current),
    .hit_session (hit_session),
    .pr_valid    (pr_valid),
    .pr_session  (pr_session),
    .pr_drop     (pr_drop),
    .ep_epoch    (ep_epoch),
    .ep_swept    (ep_swept),
    .ep_ready    (ep_ready),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // CASE FILES
  logic [127:0] stream [STREAM_DEPTH];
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
  logic [127:0]    record;
  int              error_count;
  int              hits_checked;
  int              hits_found;
  int              drops_seen;
  bit              finished;

  // EXPECTATIONS
  logic [1:0]      swept_code;
  logic [1:0]      ready_code;
  bit              hit_due [8];
  logic [7:0]      hit_expected [8];
  bit              drop_due [4];

  // REPORTING
  function automatic void fail(string message);
    error_count++;
    $display("BENCH FAIL [%s] phase '%s' cycle %0d: %s", test_name, phase_name, cycle, message);
    if (error_count >= ERROR_LIMIT) begin
      $display("BENCH FAIL [%s] too many errors", test_name);
      $finish;
    end
  endfunction

  function automatic string phase_text(logic [119:0] name);
    string text;
    text = "";
    for (int i = 14; i >= 0; i--) begin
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
    stream_file = $sformatf("tests/cases/flow_cache/%s.stream.hex", test_name);
    flow_file = $sformatf("tests/cases/flow_cache/%s.flows.hex", test_name);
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
    hits_checked = 0;
    hits_found = 0;
    drops_seen = 0;
    finished = 1'b0;
    swept_code = EXPECT_FREE;
    ready_code = EXPECT_FREE;
    for (int i = 0; i < 8; i++) begin
      hit_due[i] = 1'b0;
    end
    for (int i = 0; i < 4; i++) begin
      drop_due[i] = 1'b0;
    end

    // cycle 0 is driven before the first edge, and its outputs are not judged
    next_record();
    drive();
    push_expectations();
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
        push_expectations();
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
          phase_name = phase_text(record[127:8]);
        end
        KIND_END: begin
          finish_run();
          return;
        end
        KIND_CYCLE: begin
          if (record[20]) begin
            swept_code = record[86:85];
            ready_code = record[88:87];
          end
          repeat_left = int'(record[32:21]);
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
    lk_valid <= record[2];
    lk_query <= record[2] && record[3];
    lk_epoch <= record[2] ? record[9:8] : 2'd0;
    lk_key <= record[2] ? flows[int'(record[52:39])] ^ {264'd0, record[84:53]} : 296'd0;
    pr_valid <= record[4];
    pr_session <= record[4] ? record[38:33] : 6'd0;
  endtask

  task automatic push_expectations();
    int slot;
    slot = int'((cycle + HIT_LATENCY) % 8);
    hit_due[slot] = record[2] && record[10];
    hit_expected[slot] = {record[18:13], record[12:11]};
    drop_due[int'((cycle + DROP_LATENCY) % 4)] = record[4] && record[19];
  endtask

  function automatic bit code_holds(logic [1:0] code, logic value);
    if (code == EXPECT_FREE) begin
      return 1'b1;
    end
    return value === code[0];
  endfunction

  task automatic check();
    int slot;
    logic [7:0] seen;
    slot = int'(cycle % 8);
    seen = {hit_session, hit_current, hit_found};
    if (hit_due[slot]) begin
      if (hit_valid !== 1'b1) begin
        fail($sformatf("hit_valid is %b, expected a lookup result", hit_valid));
      end else if (seen !== hit_expected[slot]) begin
        fail($sformatf("hit found %b current %b session %0d, expected found %b current %b session %0d",
                       hit_found, hit_current, hit_session, hit_expected[slot][0], hit_expected[slot][1],
                       hit_expected[slot][7:2]));
      end
      hits_checked++;
      hits_found += int'(hit_found === 1'b1);
    end else if (hit_valid !== 1'b0 || seen !== 8'd0) begin
      fail($sformatf("hit_valid %b, found %b, current %b, session %0d without a lookup five cycles earlier",
                     hit_valid, hit_found, hit_current, hit_session));
    end
    hit_due[slot] = 1'b0;
    if (pr_drop !== drop_due[int'(cycle % 4)]) begin
      fail($sformatf("pr_drop is %b, expected %b", pr_drop, drop_due[int'(cycle % 4)]));
    end
    drops_seen += int'(pr_drop === 1'b1);
    drop_due[int'(cycle % 4)] = 1'b0;
    if (!code_holds(ready_code, ep_ready)) begin
      fail($sformatf("ep_ready is %b, expected %0d", ep_ready, ready_code));
    end
    if (!code_holds(swept_code, ep_swept)) begin
      fail($sformatf("ep_swept is %b, expected %0d", ep_swept, swept_code));
    end
  endtask

  task automatic finish_run();
    finished = 1'b1;
    if (cycle != cycle_limit) begin
      fail($sformatf("the stream ended after %0d cycles, its header says %0d", cycle, cycle_limit));
    end
    $display("run %s: %0d cycles, %0d lookups checked, %0d found, %0d drops, %0d errors", test_name, cycle,
             hits_checked, hits_found, drops_seen, error_count);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL [%s] %0d errors", test_name, error_count);
    end
    $finish;
  endtask

endmodule
