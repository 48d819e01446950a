// Core-domain register file, reached from the APB slave through a request and acknowledge handshake.
module register_file (
  input  logic             clk,
  input  logic             rst_n,

  // handshake with the APB domain
  input  logic             request,
  input  logic [9:0]       request_address,
  input  logic             request_write,
  input  logic [31:0]      request_write_data,
  output logic             acknowledge,
  output logic [31:0]      response_data,
  output logic             response_error,

  // status and results
  input  logic             ready,
  input  logic             advance_pending,
  input  logic             all_swept,
  input  logic [1:0]       epoch,
  input  logic [7:0]       credits,
  input  logic [5:0][31:0] statistics,
  input  logic [31:0]      query_read_word,
  input  logic             query_busy,
  input  logic             query_done,
  input  logic             query_timeout,
  input  logic             query_found,
  input  logic             query_current,
  input  logic [5:0]       query_session,
  input  logic [29:0]      query_minimum,
  input  logic [3:0][29:0] query_counts,
  input  logic [24:0]      session_entry,
  input  logic [3:0][31:0] cfg_rdata,

  // configuration
  output logic             enable,
  output logic [31:0]      epoch_interval,
  output logic [29:0]      threshold,
  output logic [5:0]       promotion_session,
  output logic [15:0]      query_wait,

  // write strobes
  output logic [31:0]      write_data,
  output logic [5:0]       session_index,
  output logic             session_write,
  output logic [9:0]       query_key_write,
  output logic [3:0]       query_read_index,
  output logic [5:0]       session_read_index,
  output logic             advance_command,
  output logic             query_command,
  output logic [3:0]       cfg_valid,
  output logic [3:0]       cfg_addr
);

  localparam logic [31:0] IDENTIFIER = 32'h4848_4D01;

  localparam logic [3:0] GROUP_LOCAL = 4'h0;
  localparam logic [3:0] GROUP_KEY = 4'h1;
  localparam logic [3:0] GROUP_SESSION = 4'h4;

  logic              request_sync;
  logic              start;
  logic              decode_stage;
  logic              fetch_stage;
  logic              hold_stage;
  logic              read_stage;
  logic [9:0]        address;
  logic              write;
  logic [3:0]        group;
  logic [5:0]        word;
  logic [3:0]        word_low;
  logic [2:0]        statistic_index;
  logic [1:0]        count_index;
  logic              local_write;
  logic              local_mapped;
  logic              mapped;
  logic [31:0]       local_data;
  logic [31:0]       local_read;
  logic [24:0]       session_read;
  logic [31:0]       first_read;
  logic [3:0][31:0]  key_read;
  logic              query_word;

  // REQUEST CROSSING
  synchroniser u_request_sync (
    .clk      (clk),
    .data_in  (request),
    .data_out (request_sync)
  );

  // Requests are refused until the initialisation sweep has finished. The sweep keeps ready low far longer than
  // the APB side takes to see it and drop a request raised before a core reset, so such a request is never taken.
  assign start = request_sync && ready && !acknowledge && !decode_stage && !fetch_stage && !hold_stage &&
                 !read_stage;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decode_stage <= 1'b0;
      fetch_stage <= 1'b0;
      hold_stage <= 1'b0;
      read_stage <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      decode_stage <= start;
      fetch_stage <= decode_stage;
      hold_stage <= fetch_stage;
      read_stage <= hold_stage;
      acknowledge <= request_sync && (read_stage || acknowledge);
    end
  end

  // ACCESS CAPTURE
  always_ff @(posedge clk) begin
    if (start) begin
      address <= request_address;
      write <= request_write;
      write_data <= request_write_data;
    end
  end

  // The copies of the address for the rows, the query key and the session table load only for their own group, so
  // each is a register of its own and can be placed beside what it selects.
  always_ff @(posedge clk) begin
    if (start && request_address[9:6] == GROUP_KEY) begin
      cfg_addr <= request_address[3:0];
    end
    if (start && request_address[9:6] == GROUP_LOCAL && request_address[5:4] == 2'b10) begin
      query_read_index <= request_address[3:0];
    end
    if (start && request_address[9:6] == GROUP_SESSION) begin
      session_read_index <= request_address[5:0];
    end
  end

  // DECODE
  assign group = address[9:6];
  assign word = address[5:0];
  assign word_low = address[3:0];
  assign statistic_index = address[2:0];
  assign count_index = address[1:0];
  assign session_index = address[5:0];
  assign query_word = group == GROUP_LOCAL && word[5:4] == 2'b10 && word_low <= 4'd9;
  assign local_write = decode_stage && write && group == GROUP_LOCAL;

  assign advance_command = local_write && word == 6'd3 && write_data[0];
  assign query_command = local_write && word == 6'd48;
  assign session_write = decode_stage && write && group == GROUP_SESSION;

  always_comb begin
    for (int w = 0; w < 10; w++) begin
      query_key_write[w] = local_write && word == 6'(32 + w);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_valid <= '0;
    end else begin
      for (int r = 0; r < 4; r++) begin
        cfg_valid[r] <= decode_stage && write && group == GROUP_KEY && address[5:4] == 2'(r) && word_low <= 4'd9;
      end
    end
  end

  // CONFIGURATION REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable <= 1'b0;
      epoch_interval <= '0;
      threshold <= 30'h3FFF_FFFF;
      promotion_session <= '0;
      query_wait <= 16'd1024;
    end else if (local_write) begin
      case (word)
        6'd1: enable <= write_data[0];
        6'd4: epoch_interval <= write_data;
        6'd5: threshold <= write_data[29:0];
        6'd6: promotion_session <= write_data[5:0];
        6'd7: query_wait <= write_data[15:0];
        default: ;
      endcase
    end
  end

  // LOCAL READ MULTIPLEXER
  always_comb begin
    local_data = '0;
    local_mapped = 1'b1;
    case (word)
      6'd0: local_data = IDENTIFIER;
      6'd1: local_data = {31'b0, enable};
      6'd2: local_data = {26'b0, epoch, 1'b0, all_swept, advance_pending, ready};
      6'd3: local_data = '0;
      6'd4: local_data = epoch_interval;
      6'd5: local_data = {2'b0, threshold};
      6'd6: local_data = {26'b0, promotion_session};
      6'd7: local_data = {16'b0, query_wait};
      6'd8: local_data = {24'b0, credits};
      6'd16, 6'd17, 6'd18, 6'd19, 6'd20, 6'd21: local_data = statistics[statistic_index];
      6'd32, 6'd33, 6'd34, 6'd35, 6'd36, 6'd37, 6'd38, 6'd39, 6'd40, 6'd41: local_data = '0;
      6'd48: local_data = '0;
      6'd49: local_data = {18'b0, query_session, 3'b0, query_current, query_found, query_timeout, query_done, query_busy};
      6'd50: local_data = {2'b0, query_minimum};
      6'd52, 6'd53, 6'd54, 6'd55: local_data = {2'b0, query_counts[count_index]};
      default: local_mapped = 1'b0;
    endcase
  end

  always_comb begin
    case (group)
      GROUP_LOCAL: mapped = local_mapped;
      GROUP_KEY: mapped = word_low <= 4'd9;
      GROUP_SESSION: mapped = 1'b1;
      default: mapped = 1'b0;
    endcase
  end

  // READ PIPELINE
  // The address fans out to the statistics, the session table, the query key and the rows across the top, so each
  // source is registered before they are joined. The rows' key words come one cycle after cfg_addr from both outer
  // channels and are registered once more at the top, which costs the hold stage.
  always_ff @(posedge clk) begin
    local_read <= local_data;
    session_read <= session_entry;
    key_read <= cfg_rdata;
  end

  always_ff @(posedge clk) begin
    if (group == GROUP_SESSION) begin
      first_read <= {session_read[24], 7'b0, session_read[23:0]};
    end else if (query_word) begin
      first_read <= query_read_word;
    end else begin
      first_read <= local_read;
    end
  end

  // Response registers have no reset, so a core reset cannot change them while the APB side samples them.
  always_ff @(posedge clk) begin
    if (read_stage) begin
      response_error <= !mapped;
      if (!mapped) begin
        response_data <= '0;
      end else if (group == GROUP_KEY) begin
        response_data <= key_read[address[5:4]];
      end else begin
        response_data <= first_read;
      end
    end
  end

endmodule
