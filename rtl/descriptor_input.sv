// West input register with the query key beside it, and the delay line of handle and ingress port.
module descriptor_input (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,

  input  logic         desc_valid,
  input  logic [335:0] desc_data,
  input  logic         enable,
  input  logic         ready,
  input  logic [1:0]   epoch,
  output logic         taken,

  input  logic         query_request,
  input  logic [9:0]   query_key_write,
  input  logic [31:0]  write_data,
  input  logic [3:0]   query_read_index,
  output logic [31:0]  query_read_word,

  output logic         op_valid,
  output logic         op_query,
  output logic [295:0] op_key,
  output logic [15:0]  op_length,
  output logic [1:0]   op_epoch,

  output logic [15:0]  handle,          // cycle 7
  output logic [7:0]   ingress_port,    // cycle 7
  output logic         descriptor_7,
  output logic         descriptor_8,
  output logic         query_7,
  output logic         query_8
);

  logic             insert_query;
  logic [295:0]     key_register;
  logic [23:0]      tail;               // {ingress port, handle} in cycle 1
  logic [7:2][23:0] carried;
  logic [8:2]       descriptor_line;
  logic [8:2]       query_line;
  logic             last_clk;
  logic [7:0]       key_last;          // key bits 295:288
  logic [295:0]     query_key;
  logic             key_reset_n;
  logic [9:0][31:0] query_words;

  // QUERY KEY
  // The key words take the core reset one cycle late from a register of their own, so that the reset tree does not
  // reach across the die to them within a cycle. Software cannot reach them before the initialisation sweep ends.
  always_ff @(posedge clk) begin
    key_reset_n <= rst_n;
  end

  for (genvar w = 0; w < 9; w++) begin : g_word
    logic        word_clk;
    logic [31:0] key_word;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (!key_reset_n || query_key_write[w]),
      .test_enable (test_enable),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      if (!key_reset_n) begin
        key_word <= '0;
      end else begin
        key_word <= write_data;
      end
    end

    assign query_key[32*w +: 32] = key_word;
  end

  clock_gate u_last_gate (
    .clk         (clk),
    .enable      (!key_reset_n || query_key_write[9]),
    .test_enable (test_enable),
    .gated_clk   (last_clk)
  );

  always_ff @(posedge last_clk) begin
    if (!key_reset_n) begin
      key_last <= '0;
    end else begin
      key_last <= write_data[7:0];
    end
  end

  assign query_key[295:288] = key_last;

  // QUERY KEY READ
  // The word is registered here, beside the key, so that the register file's read multiplexer in the south-east
  // takes one 32-bit word from the west and not the whole key.
  assign query_words = {24'b0, query_key};

  always_ff @(posedge clk) begin
    query_read_word <= query_words[query_read_index];
  end

  // INPUT REGISTER
  // A descriptor that is taken has the cycle; a waiting query takes any other cycle. The key register chooses
  // between the pins and the query key before the edge, so that it drives the op and lookup buses straight from
  // the west channel.
  assign taken = desc_valid && enable && ready;
  assign insert_query = query_request && !taken;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_valid <= 1'b0;
      op_query <= 1'b0;
    end else begin
      op_valid <= taken || query_request;
      op_query <= insert_query;
    end
  end

  always_ff @(posedge clk) begin
    key_register <= insert_query ? query_key : desc_data[295:0];
    op_length <= desc_data[311:296];
    op_epoch <= epoch;
    tail <= desc_data[335:312];
  end

  assign op_key = key_register;

  // DELAY LINE
  always_ff @(posedge clk) begin
    carried[2] <= tail;
    for (int c = 3; c <= 7; c++) begin
      carried[c] <= carried[c-1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      descriptor_line <= '0;
      query_line <= '0;
    end else begin
      descriptor_line <= {descriptor_line[7:2], op_valid && !op_query};
      query_line <= {query_line[7:2], op_query};
    end
  end

  assign handle = carried[7][15:0];
  assign ingress_port = carried[7][23:16];
  assign descriptor_7 = descriptor_line[7];
  assign descriptor_8 = descriptor_line[8];
  assign query_7 = query_line[7];
  assign query_8 = query_line[8];

endmodule
