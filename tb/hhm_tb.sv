`timescale 1ns/1ps

module hhm_tb;

  // OPCODES
  localparam logic [7:0] OP_END = 8'h00;
  localparam logic [7:0] OP_PHASE = 8'h01;
  localparam logic [7:0] OP_CONFIG = 8'h02;
  localparam logic [7:0] OP_INIT_RESET = 8'h03;
  localparam logic [7:0] OP_WRITE = 8'h04;
  localparam logic [7:0] OP_READ = 8'h05;
  localparam logic [7:0] OP_POLL = 8'h06;
  localparam logic [7:0] OP_IDLE = 8'h07;
  localparam logic [7:0] OP_PLAY = 8'h08;
  localparam logic [7:0] OP_SIDE_END = 8'h09;
  localparam logic [7:0] OP_SNAPSHOT = 8'h0A;
  localparam logic [7:0] OP_CHECK_DELTA = 8'h0B;
  localparam logic [7:0] OP_FIGURE_RATE = 8'h0C;
  localparam logic [7:0] OP_STASH_FILL = 8'h0D;
  localparam logic [7:0] OP_READ_SUFFIX = 8'h0E;
  localparam logic [7:0] OP_STICKY_CLEAR = 8'h0F;
  localparam logic [7:0] OP_CREDIT_MODE = 8'h10;
  localparam logic [7:0] OP_WAIT_RESET = 8'h11;
  localparam logic [7:0] OP_APB_RESET = 8'h12;
  localparam logic [7:0] OP_READ_EITHER = 8'h13;
  localparam logic [7:0] OP_CHECK_CREDITS = 8'h14;
  localparam logic [7:0] OP_SYNC = 8'h15;
  localparam logic [7:0] OP_TALLY_CHECK = 8'h16;

  // MIRROR EXPECTATIONS
  localparam logic [1:0] MUST_NOT = 2'd0;
  localparam logic [1:0] MUST = 2'd1;
  localparam logic [1:0] MAY = 2'd2;
  localparam logic [1:0] STICKY = 2'd3;

  // REGISTERS
  localparam logic [11:0] CTRL = 12'h004;
  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [11:0] CREDITS = 12'h020;
  localparam logic [11:0] STAT_BASE = 12'h040;

  localparam int MIRROR_LIMIT = 11;
  localparam int APB_WAIT_LIMIT = 40;
  localparam int ERROR_LIMIT = 40;
  localparam int HISTORY = 4096;         // core cycles of statistics history
  localparam int DECODE_EDGES = 3;       // two synchroniser stages, then the take

  // PORTS
  logic clk = 1'b0;     // no edge at time 0 from an unknown start
  logic rst_n;
  logic pclk = 1'b0;
  logic presetn;
  logic desc_valid;
  logic [335:0] desc_data;
  logic mir_valid;
  logic [47:0] mir_data;
  logic mir_credit;
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic scan_en;
  logic test_mode;
  logic [11:0] scan_in;
  logic [11:0] scan_out;

  hhm_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .desc_valid(desc_valid),
    .desc_data(desc_data),
    .mir_valid(mir_valid),
    .mir_data(mir_data),
    .mir_credit(mir_credit),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // CASE FILES
  logic [255:0] program_memory [0:16383];
  logic [127:0] stream_memory [0:65535];
  logic [295:0] flow_memory [0:4095];

  // RUN STATE
  string test_name;
  string phase_name;
  real period_ns;
  real high_ns;
  real low_ns;
  longint unsigned cycle;
  longint unsigned watchdog_cycles;
  int error_count;
  int expected_latency;
  int stash_min;
  int stash_max;
  int longest_latency;
  int mirrors_seen;
  bit judging;
  bit finished;
  bit side_done;
  bit auto_credit;
  int auto_level;
  bit apb_trace;
  bit mirror_trace;
  bit statistics_trace;
  int stream_record;      // record the stream is playing, for side sequences
  int tally_timeouts;     // query polls that ended in a timeout
  int tally_dones;

  // STIMULUS FOR THE NEXT FALLING EDGE
  // Stream record bits: 0 valid, 1 credit, 3:2 expectation, 4 core reset, 5 upper bits checked, 17:6 flow,
  // 33:18 length, 49:34 handle, 57:50 ingress port, 81:58 truncation and destination, 97:82 repeats.
  bit stimulus_valid;
  logic [127:0] stimulus_record;
  logic [15:0] stimulus_handle;

  // CORE RESET AS THE DESIGN SEES IT
  logic sync_first;
  logic sync_second;
  logic edge_in_reset;

  // CREDIT ACCOUNT
  int credit_count;
  bit credit_driven;

  // DESCRIPTORS IN FLIGHT
  longint unsigned sent_cycle [0:65535];
  logic [1:0] sent_expect [0:65535];
  logic [11:0] sent_flow [0:65535];
  logic [7:0] sent_ingress [0:65535];
  logic [23:0] sent_upper [0:65535];
  bit sent_check_upper [0:65535];
  bit sent_mirrored [0:65535];
  bit sent_open [0:65535];
  int outstanding [$];

  // FLOWS
  bit flow_mirrored [0:4095];
  int flow_sent [0:4095];
  int mark_sent [0:7][0:4095];

  // STATISTICS SNAPSHOTS
  logic [31:0] snapshot [0:7][0:5];
  int snapshot_mirrors [0:7];

  // STATISTICS REFERENCE
  bit event_descriptor [0:HISTORY-1];    // desc_valid at the edge that ends the cycle
  bit event_mirror [0:HISTORY-1];
  bit event_reset [0:HISTORY-1];         // the edge that starts the cycle resets the core
  bit expected_enable [0:HISTORY-1];
  logic [31:0] expected_descriptors [0:HISTORY-1];
  logic [31:0] expected_mirrors [0:HISTORY-1];
  longint unsigned settled_cycle;        // first cycle without expectations
  bit enable_change;
  longint unsigned enable_change_cycle;
  bit enable_change_value;
  realtime clock_edge_time;

  // ACCESS AS THE CORE SEES IT
  logic apb_sync_first;
  logic apb_sync_second;
  logic apb_running;      // the slave's register on the released reset
  bit access_busy;
  bit access_pickup_next;
  bit access_open;
  realtime access_pickup_time;
  int access_edges;
  bit access_decoded;
  longint unsigned access_decode_cycle;
  logic [11:0] access_address;
  bit access_write;
  logic [31:0] access_write_data;
  bit access_ended;
  bit access_error;
  logic [31:0] access_read_data;

  // REPORTING
  function automatic void fail(string message);
    error_count++;
    $display("BENCH FAIL [%s] phase '%s' cycle %0d: %s", test_name, phase_name, cycle, message);
    if (error_count >= ERROR_LIMIT) begin
      $display("BENCH FAIL [%s] too many errors", test_name);
      $finish;
    end
  endfunction

  function automatic string phase_text(logic [247:0] name);
    string text;
    text = "";
    for (int i = 30; i >= 0; i--) begin
      if (name[8 * i +: 8] != 8'd0) begin
        text = $sformatf("%s%c", text, name[8 * i +: 8]);
      end
    end
    return text;
  endfunction

  // CLOCKS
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

  initial begin
    pclk = 1'b0;
    #3.1;
    forever begin
      #5.0;
      pclk = ~pclk;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    clock_edge_time = $realtime;
  end

  // Model of the two-flop reset synchroniser, so that the credit account knows which edges reset the core.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sync_first <= 1'b0;
      sync_second <= 1'b0;
    end else begin
      sync_first <= 1'b1;
      sync_second <= sync_first;
    end
  end

  always @(posedge clk) begin
    edge_in_reset <= !sync_second;
  end

  // CORE MONITOR AND DRIVER
  // Both run at the falling edge: outputs of the cycle are sampled first, then the inputs for the same cycle
  // are driven, so neither side races a rising edge.
  always @(negedge clk) begin
    if (judging) begin
      check_deadlines();
      check_mirror();
      check_statistics();
    end
    drive_cycle();
  end

  task automatic check_deadlines();
    int handle;
    while (outstanding.size() > 0) begin
      handle = outstanding[0];
      if (cycle <= sent_cycle[handle] + longint'(MIRROR_LIMIT)) begin
        break;
      end
      void'(outstanding.pop_front());
      if (sent_open[handle] && !sent_mirrored[handle]) begin
        if (sent_expect[handle] == MUST) begin
          fail($sformatf("descriptor handle %0h of flow %0d (cycle %0d) was not mirrored", handle,
                         sent_flow[handle], sent_cycle[handle]));
        end else if (sent_expect[handle] == STICKY && flow_mirrored[sent_flow[handle]]) begin
          fail($sformatf("descriptor handle %0h of flow %0d (cycle %0d) was not mirrored after earlier mirrors",
                         handle, sent_flow[handle], sent_cycle[handle]));
        end
      end
      sent_open[handle] = 1'b0;
    end
  endtask

  task automatic check_mirror();
    int handle;
    int latency;
    logic [47:0] expected;
    if (edge_in_reset) begin
      if (mir_valid) begin
        fail("mir_valid in the cycle after a reset edge");
      end
      credit_count = 0;
    end else begin
      if (mir_valid) begin
        if (credit_count == 0) begin
          fail($sformatf("mir_valid without a credit, mir_data %h", mir_data));
        end
        credit_count = credit_count - 1;
      end
      if (credit_driven) begin
        credit_count = credit_count + 1;
      end
      if (credit_count > 255) begin
        credit_count = 255;
      end
    end
    if (!mir_valid) begin
      if (mir_data != 48'd0) begin
        fail($sformatf("mir_data %h while mir_valid is low", mir_data));
      end
      return;
    end
    mirrors_seen++;
    handle = int'(mir_data[15:0]);
    if (mirror_trace) begin
      $display("mirror %h at cycle %0d, credits %0d", mir_data, cycle, credit_count + 1);
    end
    if (!sent_open[handle] || sent_mirrored[handle]) begin
      fail($sformatf("mirror of handle %0h that has no descriptor in flight, mir_data %h", handle, mir_data));
      return;
    end
    latency = int'(cycle - sent_cycle[handle]);
    sent_mirrored[handle] = 1'b1;
    if (latency > longest_latency) begin
      longest_latency = latency;
    end
    if (latency != expected_latency || latency > MIRROR_LIMIT) begin
      fail($sformatf("mirror of handle %0h after %0d cycles, expected %0d", handle, latency, expected_latency));
    end
    if (sent_expect[handle] == MUST_NOT) begin
      fail($sformatf("descriptor handle %0h of flow %0d (cycle %0d) was mirrored, expected none, mir_data %h",
                     handle, sent_flow[handle], sent_cycle[handle], mir_data));
    end
    expected = {sent_upper[handle], sent_ingress[handle], handle[15:0]};
    if (mir_data[23:16] != sent_ingress[handle] || (sent_check_upper[handle] && mir_data != expected)) begin
      fail($sformatf("mir_data %h for handle %0h, expected %h%s", mir_data, handle, expected,
                     sent_check_upper[handle] ? "" : " (upper bits free)"));
    end
    flow_mirrored[sent_flow[handle]] = 1'b1;
  endtask

  task automatic drive_cycle();
    logic [127:0] record;
    int handle;
    bit credit;
    record = stimulus_record;
    credit = stimulus_valid && record[1];
    if (auto_credit && sync_second && credit_count < auto_level) begin
      credit = 1'b1;
    end
    mir_credit <= credit;
    credit_driven = credit;
    if (stimulus_valid && record[0]) begin
      handle = int'(stimulus_handle);
      desc_valid <= 1'b1;
      desc_data <= {record[57:50], stimulus_handle, record[33:18], flow_memory[record[17:6]]};
      if (sent_open[handle]) begin
        fail($sformatf("handle %0h reused while in flight", handle));
      end
      sent_cycle[handle] = cycle;
      sent_expect[handle] = record[3:2];
      sent_flow[handle] = record[17:6];
      sent_ingress[handle] = record[57:50];
      sent_upper[handle] = record[81:58];
      sent_check_upper[handle] = record[5];
      sent_mirrored[handle] = 1'b0;
      sent_open[handle] = 1'b1;
      outstanding.push_back(handle);
      if (mirror_trace) begin
        $display("descriptor %h of flow %0d at cycle %0d, expect %0d, credit %0d", handle, record[17:6], cycle,
                 record[3:2], credit);
      end
      if (rst_n) begin
        flow_sent[record[17:6]] = flow_sent[record[17:6]] + 1;
      end
    end else begin
      desc_valid <= 1'b0;
      desc_data <= '0;
    end
    if (stimulus_valid && record[4] != !rst_n) begin
      fork
        begin
          #(high_ns / 2.0);
          rst_n = !record[4];
        end
      join_none
    end
    stimulus_valid = 1'b0;
  endtask

  // STATISTICS MONITOR
  // The bench may not reach inside the design, so it checks the statistics at their APB reads. A read returns the
  // count of the cycle after its decode cycle W, and the bench finds W by counting core edges from the pick-up edge:
  // the synchroniser shows the request from the second edge, the core takes it in the cycle that starts there, and
  // W starts at the third.
  task automatic check_statistics();
    longint unsigned limit;
    bit closing;
    event_reset[cycle % HISTORY] = edge_in_reset;
    event_mirror[cycle % HISTORY] = mir_valid === 1'b1;
    event_descriptor[(cycle - 1) % HISTORY] = desc_valid === 1'b1;
    if (settled_cycle == 0) begin
      settled_cycle = cycle;
    end

    // Decode cycle
    if (access_open && !access_decoded && clock_edge_time > access_pickup_time) begin
      access_edges++;
      if (access_edges == DECODE_EDGES) begin
        access_decoded = 1'b1;
        access_decode_cycle = cycle;
      end
    end

    // A CTRL write holds the expectations at its decode cycle until its end shows whether it took effect.
    closing = access_open && access_ended && (access_error || access_decoded);
    if (closing && !access_error && access_write && access_address == CTRL) begin
      enable_change = 1'b1;
      enable_change_cycle = access_decode_cycle + 1;
      enable_change_value = access_write_data[0];
    end
    limit = cycle;
    if (access_open && !closing && access_write && access_address == CTRL && access_decoded &&
        access_decode_cycle < limit) begin
      limit = access_decode_cycle;
    end
    while (settled_cycle <= limit) begin
      settle_statistics(settled_cycle);
      settled_cycle++;
    end

    if (closing && !access_error && !access_write) begin
      check_statistic_read();
    end
    if (closing) begin
      access_open = 1'b0;
    end
  endtask

  task automatic settle_statistics(longint unsigned settled);
    int now;
    int previous;
    bit taken;
    now = int'(settled % HISTORY);
    previous = int'((settled - 1) % HISTORY);
    expected_enable[now] = expected_enable[previous];
    if (enable_change && enable_change_cycle == settled) begin
      expected_enable[now] = enable_change_value;
      enable_change = 1'b0;
    end

    // A descriptor counts in the register from its cycle 3, unless a resetting edge drops it before.
    taken = event_descriptor[(settled - 3) % HISTORY] && expected_enable[(settled - 3) % HISTORY] &&
            !event_reset[(settled - 2) % HISTORY] && !event_reset[previous];
    if (event_reset[now]) begin
      expected_enable[now] = 1'b0;
      expected_descriptors[now] = 32'd0;
      expected_mirrors[now] = 32'd0;
    end else begin
      expected_descriptors[now] = expected_descriptors[previous] + 32'(taken);
      expected_mirrors[now] = expected_mirrors[previous] + 32'(event_mirror[previous]);
    end
  endtask

  task automatic check_statistic_read();
    longint unsigned sample_cycle;
    int sampled;
    sample_cycle = access_decode_cycle + 1;
    sampled = int'(sample_cycle % HISTORY);
    if (statistics_trace && (access_address == STAT_BASE || access_address == STAT_BASE + 12'h010)) begin
      $display("statistics read %h data %0d sampled in cycle %0d, the bench counts %0d descriptors and %0d mirrors",
               access_address, access_read_data, sample_cycle, expected_descriptors[sampled],
               expected_mirrors[sampled]);
    end
    if (access_address == STAT_BASE && access_read_data != expected_descriptors[sampled]) begin
      fail($sformatf("STAT_DESCRIPTORS read %0d, the bench counts %0d in its sampling cycle %0d", access_read_data,
                     expected_descriptors[sampled], sample_cycle));
    end
    if (access_address == STAT_BASE + 12'h010 && access_read_data != expected_mirrors[sampled]) begin
      fail($sformatf("STAT_MIRRORS read %0d, the bench counts %0d in its sampling cycle %0d", access_read_data,
                     expected_mirrors[sampled], sample_cycle));
    end
  endtask

  // APB reset synchroniser
  always @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      apb_sync_first <= 1'b0;
      apb_sync_second <= 1'b0;
    end else begin
      apb_sync_first <= 1'b1;
      apb_sync_second <= apb_sync_first;
    end
  end

  // The slave's pickup takes the reset from a register one edge behind the synchroniser. It still picks up at the
  // first edge that sees the reset, and again from the second edge after the synchroniser releases it.
  always @(posedge pclk) begin
    apb_running <= apb_sync_second;
  end

  // Pick-up edge
  always @(posedge pclk) begin
    if (access_pickup_next) begin
      access_pickup_next = 1'b0;
      if (apb_running) begin
        access_open = 1'b1;
        access_pickup_time = $realtime;
        access_edges = 0;
        access_decoded = 1'b0;
        access_address = apb_paddr;
        access_write = apb_pwrite;
        access_write_data = apb_pwdata;
        access_ended = 1'b0;
      end else begin
        access_busy = 1'b0;
      end
    end
  end

  // Access end
  // The core performs an access abandoned by an APB reset once, so an abandoned write still counts. An idle slave
  // whose running register is still high picks up one more access, which the reset then abandons.
  always @(negedge pclk) begin
    #4.0;
    if (!presetn || !apb_sync_second) begin
      if (access_busy && access_open) begin
        access_ended = 1'b1;
        access_error = !access_write;
      end
      access_pickup_next = !access_busy && apb_running && apb_psel;
      access_busy = access_pickup_next;
    end else if (access_busy) begin
      if (apb_pready) begin
        access_ended = 1'b1;
        access_error = apb_pslverr;
        access_read_data = apb_prdata;
        access_busy = 1'b0;
      end
    end else if (apb_psel) begin
      access_busy = 1'b1;
      access_pickup_next = 1'b1;
    end
  end

  // APB MONITOR
  always @(negedge pclk) begin
    #4.0;
    if (judging) begin
      if (!(apb_psel && apb_penable && apb_pready && !apb_pwrite) && apb_prdata != 32'd0) begin
        fail($sformatf("apb_prdata %h outside a read's last cycle", apb_prdata));
      end
      if (!presetn && apb_pready) begin
        fail("apb_pready while presetn is low");
      end
    end
  end

  // APB MASTER
  // Inputs change at the falling edge of pclk and outputs are sampled 1 ns before the rising edge.
  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output bit error);
    int waited;
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? data : 32'd0;
    @(negedge pclk);
    apb_penable = 1'b1;
    waited = 0;
    forever begin
      #4.0;
      if (apb_pready) begin
        break;
      end
      waited++;
      if (waited > APB_WAIT_LIMIT) begin
        fail($sformatf("apb_pready stayed low for %0d pclk cycles at address %h", waited, address));
        break;
      end
      @(negedge pclk);
    end
    read_data = apb_prdata;
    error = apb_pslverr;
    if (apb_trace) begin
      $display("apb %s %h data %h pslverr %0d after %0d waits (cycle %0d)", write ? "write" : "read", address,
               write ? data : read_data, error, waited, cycle);
    end
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = 12'd0;
    apb_pwdata = 32'd0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, output bit error);
    logic [31:0] unused;
    apb_transfer(1'b1, address, data, unused, error);
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, output bit error);
    apb_transfer(1'b0, address, 32'd0, data, error);
  endtask

  task automatic read_statistics(output logic [31:0] values [0:5]);
    bit error;
    for (int i = 0; i < 6; i++) begin
      apb_read(STAT_BASE + 12'(4 * i), values[i], error);
      if (error) begin
        fail($sformatf("pslverr on statistics register %h", STAT_BASE + 12'(4 * i)));
      end
    end
  endtask

  task automatic set_mark(int slot);
    for (int f = 0; f < 4096; f++) begin
      mark_sent[slot][f] = flow_sent[f];
    end
  endtask

  // APB RESET IN FLIGHT
  // Asserts presetn during a write's access phase, tries an access while it is low, then releases presetn
  // in the middle of a pclk cycle so that the next record's access starts in the first cycle after it.
  task automatic apb_reset_in_flight(logic [255:0] record);
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b1;
    apb_paddr = record[11:0];
    apb_pwdata = record[43:12];
    @(negedge pclk);
    apb_penable = 1'b1;
    for (int i = 0; i < int'(record[47:44]); i++) begin
      @(negedge pclk);
    end
    presetn = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_pwrite = 1'b1;
    apb_paddr = record[63:52];
    apb_pwdata = record[95:64];
    for (int i = 0; i < int'(record[51:48]); i++) begin
      @(negedge pclk);
      apb_penable = 1'b1;
      #4.0;
      if (apb_pready) begin
        fail("an access completed while presetn was low");
      end
    end
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = 12'd0;
    apb_pwdata = 32'd0;
    #2.0;
    presetn = 1'b1;
  endtask

  // PROGRAM
  task automatic run_program(input int start, input bit side);
    int pc;
    logic [255:0] record;
    logic [31:0] data;
    logic [31:0] values [0:5];
    bit error;
    int polls;
    pc = start;
    forever begin
      record = program_memory[pc];
      case (record[255:248])
        OP_END: begin
          if (side) begin
            fail("program ended inside a side sequence");
          end
          return;
        end
        OP_SIDE_END: begin
          if (!side) begin
            fail("side sequence end in the main program");
          end
          return;
        end
        OP_PHASE: begin
          phase_name = phase_text(record[247:0]);
          $display("PHASE %s (cycle %0d)", phase_name, cycle);
        end
        OP_INIT_RESET: begin
          init_reset(int'(record[15:0]));
        end
        OP_WRITE: begin
          if (record[46]) begin
            set_mark(int'(record[50:48]));
          end
          apb_write(record[11:0], record[43:12], error);
          if (!record[45] && error != record[44]) begin
            fail($sformatf("write %h to %h ended with pslverr %0d, expected %0d", record[43:12], record[11:0],
                           error, record[44]));
          end
        end
        OP_READ: begin
          apb_read(record[11:0], data, error);
          if (apb_trace && record[11:0] == CREDITS) begin
            $display("bench credit count %0d", credit_count);
          end
          if (!record[77] && error != record[76]) begin
            fail($sformatf("read of %h ended with pslverr %0d, expected %0d", record[11:0], error, record[76]));
          end
          if ((data & record[75:44]) != record[43:12]) begin
            fail($sformatf("read of %h returned %h, expected %h under mask %h", record[11:0], data,
                           record[43:12], record[75:44]));
          end
        end
        OP_POLL: begin
          polls = 0;
          forever begin
            apb_read(record[11:0], data, error);
            polls++;
            if (!error && (data & record[75:44]) == record[43:12]) begin
              break;
            end
            if (error && !record[76]) begin
              fail($sformatf("pslverr while polling %h", record[11:0]));
            end
            if (polls >= int'(record[92:77])) begin
              fail($sformatf("register %h did not reach %h under mask %h in %0d reads, last %h", record[11:0],
                             record[43:12], record[75:44], polls, data));
              break;
            end
          end
          if ((data & record[156:125]) != record[124:93]) begin
            fail($sformatf("register %h reached %h, expected %h under mask %h", record[11:0], data,
                           record[124:93], record[156:125]));
          end
          if (record[157]) begin
            set_mark(int'(record[160:158]));
          end
          if (record[161]) begin
            if (data[2]) begin
              tally_timeouts++;
            end else begin
              tally_dones++;
            end
          end
        end
        OP_IDLE: begin
          repeat (int'(record[31:0])) @(posedge clk);
        end
        OP_PLAY: begin
          play(record, pc);
          if (record[64]) begin
            pc = pc + int'(record[112:97]) + 1;
          end
        end
        OP_SNAPSHOT: begin
          read_statistics(values);
          for (int i = 0; i < 6; i++) begin
            snapshot[record[2:0]][i] = values[i];
          end
          snapshot_mirrors[record[2:0]] = mirrors_seen;
        end
        OP_CHECK_DELTA: begin
          check_delta(record);
        end
        OP_FIGURE_RATE: begin
          apb_read(STAT_BASE, data, error);
          $display("FIGURE descriptors_per_cycle %0.4f",
                   real'(data - snapshot[record[2:0]][0]) / real'(record[34:3]));
        end
        OP_STASH_FILL: begin
          check_stash_fill(record);
        end
        OP_READ_SUFFIX: begin
          check_suffix(record);
        end
        OP_STICKY_CLEAR: begin
          for (int f = 0; f < 4096; f++) begin
            flow_mirrored[f] = 1'b0;
          end
        end
        OP_CREDIT_MODE: begin
          auto_credit = record[0];
          auto_level = int'(record[8:1]);
        end
        OP_WAIT_RESET: begin
          wait (rst_n == record[0]);
        end
        OP_APB_RESET: begin
          apb_reset_in_flight(record);
        end
        OP_READ_EITHER: begin
          apb_read(record[11:0], data, error);
          if (error || (data != record[43:12] && data != record[75:44])) begin
            fail($sformatf("read of %h returned %h (pslverr %0d), expected %h or %h", record[11:0], data, error,
                           record[43:12], record[75:44]));
          end
        end
        OP_SYNC: begin
          if (stream_record > int'(record[31:0])) begin
            fail($sformatf("APB sequence reached stream record %0d only at record %0d", record[31:0],
                           stream_record));
          end
          wait (stream_record >= int'(record[31:0]));
        end
        OP_TALLY_CHECK: begin
          $display("queries: %0d timed out, %0d done", tally_timeouts, tally_dones);
          if (tally_timeouts < int'(record[15:0]) || tally_dones < int'(record[31:16])) begin
            fail($sformatf("%0d queries timed out and %0d were done, expected at least %0d and %0d",
                           tally_timeouts, tally_dones, record[15:0], record[31:16]));
          end
          tally_timeouts = 0;
          tally_dones = 0;
        end
        OP_CHECK_CREDITS: begin
          if (apb_trace) begin
            $display("bench credit count %0d", credit_count);
          end
          apb_read(CREDITS, data, error);
          if (error || data != 32'(credit_count)) begin
            fail($sformatf("CREDITS read %0d (pslverr %0d), the bench counts %0d", data, error, credit_count));
          end
        end
        default: begin
          fail($sformatf("unknown program record %h at %0d", record, pc));
          return;
        end
      endcase
      pc++;
    end
  endtask

  task automatic init_reset(int cycles);
    rst_n = 1'b0;
    presetn = 1'b0;
    repeat (4) @(posedge clk);
    judging = 1'b1;
    repeat (cycles) @(posedge clk);
    repeat (3) @(posedge pclk);
    @(negedge pclk);
    #2.0;
    presetn = 1'b1;
    @(negedge clk);
    #(high_ns / 2.0);
    rst_n = 1'b1;
    repeat (4) @(posedge pclk);
  endtask

  task automatic play(logic [255:0] command, int pc);
    int start;
    int count;
    int handle;
    logic [127:0] record;
    int waited;
    start = int'(command[31:0]);
    count = int'(command[63:32]);
    side_done = 1'b0;
    stream_record = -1;
    for (int i = 0; i < count; i++) begin
      record = stream_memory[start + i];
      if (command[64] && i == int'(command[96:65])) begin
        fork
          begin
            run_program(pc + 1, 1'b1);
            side_done = 1'b1;
          end
        join_none
      end
      if (command[113] && i == int'(command[145:114]) && !side_done) begin
        fail($sformatf("APB sequence not finished by stream cycle %0d", i));
      end
      handle = int'(record[49:34]);
      for (int k = 0; k <= int'(record[97:82]); k++) begin
        @(posedge clk);
        stream_record = i;
        stimulus_record = record;
        stimulus_handle = 16'(handle + k);
        stimulus_valid = 1'b1;
      end
    end
    @(posedge clk);
    stream_record = count;
    if (command[64]) begin
      waited = 0;
      while (!side_done) begin
        @(posedge clk);
        waited++;
        if (waited > 200000) begin
          fail("APB sequence never finished");
          break;
        end
      end
    end
  endtask

  task automatic check_delta(logic [255:0] record);
    logic [31:0] values [0:5];
    longint signed delta [0:5];
    int slot;
    logic [7:0] flags;
    int mirrors;
    slot = int'(record[2:0]);
    flags = record[74:67];
    read_statistics(values);
    for (int i = 0; i < 6; i++) begin
      delta[i] = longint'(32'(values[i] - snapshot[slot][i]));
    end
    mirrors = mirrors_seen - snapshot_mirrors[slot];
    $display("statistics over the phase: %0d descriptors, %0d promotions, %0d drops, %0d hits, %0d mirrors, %0d credit drops",
             delta[0], delta[1], delta[2], delta[3], delta[4], delta[5]);
    if (flags[0] && delta[0] != longint'(record[34:3])) begin
      fail($sformatf("STAT_DESCRIPTORS rose by %0d, expected %0d", delta[0], record[34:3]));
    end
    if (flags[1] && delta[4] != longint'(mirrors)) begin
      fail($sformatf("STAT_MIRRORS rose by %0d, the bench saw %0d mirrors", delta[4], mirrors));
    end
    if (flags[2] && delta[3] != delta[4] + delta[5]) begin
      fail($sformatf("STAT_HITS rose by %0d, mirrors %0d plus credit drops %0d", delta[3], delta[4], delta[5]));
    end
    if (flags[3] && delta[1] + delta[3] != longint'(record[66:35])) begin
      fail($sformatf("promotions %0d plus hits %0d differ from %0d descriptors at or over THRESHOLD", delta[1],
                     delta[3], record[66:35]));
    end
    if (flags[4] && delta[2] > delta[1]) begin
      fail($sformatf("%0d promotion drops exceed %0d promotions", delta[2], delta[1]));
    end
    if (flags[5] && delta[2] == 0) begin
      fail("no promotion drop counted");
    end
    if (flags[6] && delta[5] != 0) begin
      fail($sformatf("%0d credit drops with credits to spare", delta[5]));
    end
  endtask

  task automatic check_stash_fill(logic [255:0] record);
    int base;
    int count;
    int start;
    int length;
    int admitted [0:4095];
    int descriptors [0:4095];
    int missed [0:4095];
    int taken;
    int dropped;
    int held;               // entries that stay in the stash ahead of the burst
    bit prefix;
    logic [127:0] item;
    logic [31:0] values [0:5];
    int handle;
    int flow;
    base = int'(record[11:0]);
    count = int'(record[23:12]);
    held = int'(record[95:91]);
    start = int'(record[55:24]);
    length = int'(record[87:56]);
    for (int f = 0; f < count; f++) begin
      admitted[f] = 0;
      descriptors[f] = 0;
      missed[f] = 0;
    end
    for (int i = start; i < start + length; i++) begin
      item = stream_memory[i];
      if (!item[0]) begin
        continue;
      end
      flow = int'(item[17:6]) - base;
      if (flow < 0 || flow >= count) begin
        continue;
      end
      for (int k = 0; k <= int'(item[97:82]); k++) begin
        handle = (int'(item[49:34]) + k) & 32'hFFFF;
        descriptors[flow]++;
        if (sent_mirrored[handle]) begin
          admitted[flow]++;
        end else if (descriptors[flow] > 1) begin
          missed[flow]++;
        end
      end
    end
    taken = 0;
    dropped = 0;
    prefix = 1'b1;
    for (int f = 0; f < count; f++) begin
      if (admitted[f] > 0) begin
        if (!prefix) begin
          fail($sformatf("flow %0d reached the stash after an earlier flow was dropped", base + f));
        end
        if (missed[f] > 0) begin
          fail($sformatf("flow %0d in the stash missed %0d later descriptors", base + f, missed[f]));
        end
        taken++;
      end else begin
        prefix = 1'b0;
        dropped += descriptors[f];
      end
    end
    read_statistics(values);
    $display("stash took %0d of %0d flows; %0d promotions of the others", taken, count, dropped);
    if (taken < stash_min - 1 - held || taken > stash_max - 1 - held) begin
      fail($sformatf("stash took %0d flows, outside STASH_DEPTH %0d to %0d less the reserve and %0d held entries",
                     taken, stash_min, stash_max, held));
    end
    if (longint'(32'(values[2] - snapshot[record[90:88]][2])) != longint'(dropped)) begin
      fail($sformatf("STAT_PROMOTION_DROPS rose by %0d, expected %0d", values[2] - snapshot[record[90:88]][2],
                     dropped));
    end
  endtask

  task automatic check_suffix(logic [255:0] record);
    logic [31:0] data;
    bit error;
    int flow;
    int length;
    int most;
    int least;
    flow = int'(record[23:12]);
    length = int'(record[39:24]);
    apb_read(record[11:0], data, error);
    most = flow_sent[flow] - mark_sent[record[42:40]][flow];
    least = flow_sent[flow] - mark_sent[record[45:43]][flow];
    if (error) begin
      fail($sformatf("pslverr reading %h", record[11:0]));
    end else if (record[46]) begin
      if (longint'(data) < longint'(least) * length) begin
        fail($sformatf("count %0d at %h is below %0d descriptors of %0d bytes sent in the epoch", data,
                       record[11:0], least, length));
      end
    end else if (data % length != 0 || data / length < least || data / length > most) begin
      fail($sformatf("count %0d at %h is not %0d bytes times %0d to %0d descriptors", data, record[11:0], length,
                     least, most));
    end
  endtask
  // MAIN
  task automatic finish_run();
    if (finished) begin
      return;
    end
    finished = 1'b1;
    if (longest_latency > 0) begin
      $display("FIGURE mirror_latency_cycles %0d", longest_latency);
    end
    $display("FIGURE cycles %0d", cycle);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL [%s] %0d errors", test_name, error_count);
    end
    $finish;
  endtask

  initial begin
    rst_n = 1'b0;
    presetn = 1'b0;
    desc_valid = 1'b0;
    desc_data = '0;
    mir_credit = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = 12'd0;
    apb_pwdata = 32'd0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 12'd0;
    cycle = 0;
    error_count = 0;
    longest_latency = 0;
    mirrors_seen = 0;
    judging = 1'b0;
    finished = 1'b0;
    side_done = 1'b0;
    auto_credit = 1'b0;
    auto_level = 0;
    stimulus_valid = 1'b0;
    stimulus_record = '0;
    stimulus_handle = 16'd0;
    credit_count = 0;
    credit_driven = 1'b0;
    stream_record = -1;
    tally_timeouts = 0;
    tally_dones = 0;
    phase_name = "start";
    for (int h = 0; h < 65536; h++) begin
      sent_open[h] = 1'b0;
      sent_mirrored[h] = 1'b0;
      sent_cycle[h] = 0;
      sent_expect[h] = MUST_NOT;
    end
    for (int f = 0; f < 4096; f++) begin
      flow_mirrored[f] = 1'b0;
      flow_sent[f] = 0;
    end
    for (int i = 0; i < 16384; i++) begin
      program_memory[i] = '0;
    end
    for (int i = 0; i < HISTORY; i++) begin
      event_descriptor[i] = 1'b0;
      event_mirror[i] = 1'b0;
      event_reset[i] = 1'b0;
      expected_enable[i] = 1'b0;
      expected_descriptors[i] = 32'd0;
      expected_mirrors[i] = 32'd0;
    end
    settled_cycle = 0;
    enable_change = 1'b0;
    clock_edge_time = 0.0;
    access_busy = 1'b0;
    access_pickup_next = 1'b0;
    access_open = 1'b0;

    apb_trace = $test$plusargs("apb_trace");
    mirror_trace = $test$plusargs("mirror_trace");
    statistics_trace = $test$plusargs("statistics_trace");
    test_name = "none";
    run_test();
  end

  task automatic run_test();
    logic [255:0] first;
    if (!$value$plusargs("test=%s", test_name)) begin
      fail("no +test= plusarg");
      finish_run();
      return;
    end
    $readmemh($sformatf("tests/cases/%s.program.hex", test_name), program_memory);
    $readmemh($sformatf("tests/cases/%s.stream.hex", test_name), stream_memory);
    $readmemh($sformatf("tests/cases/%s.flows.hex", test_name), flow_memory);
    first = program_memory[0];
    if (first[255:248] != OP_CONFIG) begin
      fail($sformatf("tests/cases/%s.program.hex is missing or does not begin with a configuration", test_name));
      finish_run();
      return;
    end
    expected_latency = int'(first[7:0]);
    watchdog_cycles = longint'(first[39:8]);
    stash_min = int'(first[47:40]);
    stash_max = int'(first[55:48]);
    $display("test %s, watchdog at %0d cycles", test_name, watchdog_cycles);

    fork
      begin
        wait (cycle > watchdog_cycles);
        fail("watchdog expired");
        finish_run();
      end
    join_none

    run_program(1, 1'b0);
    repeat (20) @(posedge clk);
    finish_run();
  endtask
endmodule
