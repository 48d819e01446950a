// One row of the count-min sketch: keyed hash, 4,096 epoch-tagged byte counters and their scrubbers.
module sketch_row (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         op_valid,
  input  logic         op_query,
  input  logic [295:0] op_key,
  input  logic [15:0]  op_length,
  input  logic [1:0]   op_epoch,

  output logic         cnt_valid,
  output logic [29:0]  cnt_value,

  input  logic         cfg_valid,
  input  logic [3:0]   cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic [31:0]  cfg_rdata,

  input  logic [1:0]   ep_epoch,
  output logic         ep_swept,
  output logic         ep_ready,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [1:0]   scan_in,
  output logic [1:0]   scan_out
);

  import hhm_pkg::*;

  localparam int BANKS = 16;
  localparam int KEY_WORDS = 10;

  logic                     test_enable;

  // key registers
  wire  [ROW_KEY_BITS-1:0]  shadow_key;
  logic [ROW_KEY_BITS-1:0]  active_key;
  logic [ROW_KEY_BITS-1:0]  hash_key;               // key of the op in stage 2
  logic [ROW_KEY_BITS-1:0]  switch_key;             // shadow as it stood before the last edge
  logic                     key_pending;            // ep_epoch changed since the last switch
  logic                     key_switch;
  logic                     stage2_switch;
  logic                     restore_valid;          // a shadow word was written at the last edge
  logic [3:0]               restore_word;
  logic                     active_clock;
  logic [31:0]              shadow_wdata;
  wire  [16*32-1:0]         key_word;               // readback, words 10 to 15 read 0

  // op pipeline, named by the op's cycle
  logic                     stage2_valid;
  logic                     stage2_query;
  logic [KEY_BITS-1:0]      stage2_key;
  logic [15:0]              stage2_length;
  logic [1:0]               stage2_epoch;
  logic                     stage3_valid;
  logic                     stage3_query;
  logic [15:0]              stage3_length;
  logic [1:0]               stage3_epoch;
  logic [ROW_HASH_BITS-1:0] stage3_hash;
  logic [3:0]               stage3_bank;
  logic [6:0]               stage3_word;
  logic                     stage3_skip;
  logic                     stage4_valid;
  logic                     stage4_query;
  logic [3:0]               stage4_bank;
  logic [6:0]               stage4_word;
  logic                     stage4_half;
  logic [15:0]              stage4_length;
  logic [1:0]               stage4_epoch;
  logic                     stage4_skip;
  logic [63:0]              stage4_data;

  logic                     update_valid;
  logic                     update_write;
  logic [3:0]               update_bank;
  logic [6:0]               update_word;
  logic [63:0]              update_data;

  // epoch and sweep
  logic [1:0]               epoch;
  logic                     epoch_change;
  logic                     restart;                // the epoch changed in the last cycle
  logic [2:0]               quiet;                  // cycles left before sweeping
  logic                     sweep_enable;
  logic [1:0]               sweep_epoch;
  logic [BANKS-1:0]         bank_done;

  logic [BANKS-1:0][63:0]   bank_read_data;

  logic                     cfg_write;
  logic [3:0]               cfg_word;
  logic [31:0]              cfg_data;

  assign test_enable = scan_en || test_mode;
  assign scan_out = 2'b00;

  // CONFIGURATION INPUT REGISTER
  // The configuration bus crosses the top from its register file, so it is registered here before any decode.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_write <= 1'b0;
    end else begin
      cfg_write <= cfg_valid;
    end
  end

  always_ff @(posedge clk) begin
    cfg_word <= cfg_addr;
    cfg_data <= cfg_wdata;
  end

  // KEY REGISTERS
  // Reset loads zeros into the shadow copy and the shadow into the active key, so reset must last two cycles.
  assign shadow_wdata = rst_n ? cfg_data : 32'd0;

  for (genvar w = 0; w < KEY_WORDS; w++) begin : shadow
    localparam int LOW = 32 * w;
    localparam int WIDTH = w == KEY_WORDS - 1 ? ROW_KEY_BITS - LOW : 32;
    logic             word_write;
    logic             word_clock;
    logic [WIDTH-1:0] value;

    assign word_write = cfg_write && cfg_word == w;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (word_write || !rst_n),
      .test_enable (test_enable),
      .gated_clk   (word_clock)
    );

    always_ff @(posedge word_clock) begin
      value <= shadow_wdata[WIDTH-1:0];
    end

    assign shadow_key[LOW +: WIDTH] = value;
    assign key_word[LOW +: 32] = 32'(value);

    // The readback register holds the word's value from before a write at the last edge.
    assign switch_key[LOW +: WIDTH] = restore_valid && restore_word == w ? cfg_rdata[WIDTH-1:0] : value;
  end

  // The first op after a change of ep_epoch takes the shadow key, so every op of one epoch hashes with one key. The
  // change is kept in a flag until that op, because the 2-bit epoch repeats after four advances without an op. An op
  // is at the pins with ep_epoch of its own epoch, so an op in the cycle of the change takes the switch itself.
  assign key_switch = op_valid && ep_ready && (key_pending || epoch_change);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      key_pending <= 1'b0;
    end else begin
      key_pending <= (key_pending || epoch_change) && !key_switch;
    end
  end

  // The switch is registered before it gates the active key, because the gate's enable setup leaves too little
  // of the op budget. The op in stage 2 hashes with the shadow as it stood at the switch edge, and the active key
  // takes the same value one edge later. A word written at the switch edge is restored from the readback register.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage2_switch <= 1'b0;
      restore_valid <= 1'b0;
    end else begin
      stage2_switch <= key_switch;
      restore_valid <= cfg_write && cfg_word < KEY_WORDS;
    end
  end

  always_ff @(posedge clk) begin
    restore_word <= cfg_word;
  end

  clock_gate u_active_gate (
    .clk         (clk),
    .enable      (stage2_switch || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (active_clock)
  );

  always_ff @(posedge active_clock) begin
    active_key <= switch_key;
  end

  assign hash_key = stage2_switch ? switch_key : active_key;

  // KEY READBACK
  assign key_word[16*32-1:32*KEY_WORDS] = '0;

  // The readback register has no reset. The shadow key clears at the first reset edge, so cfg_rdata reads zero from
  // the second.
  always_ff @(posedge clk) begin
    cfg_rdata <= key_word[32*cfg_word +: 32];
  end

  // INPUT REGISTER
  // Loaded in every cycle and qualified by stage2_valid, so that op_valid drives no clock gate.
  always_ff @(posedge clk) begin
    stage2_query <= op_query;
    stage2_key <= op_key;
    stage2_length <= op_length;
    stage2_epoch <= op_epoch;
  end

  // Ops are ignored until the clearing sweep has finished.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage2_valid <= 1'b0;
    end else begin
      stage2_valid <= op_valid && ep_ready;
    end
  end

  // HASH
  row_hash u_hash (
    .clk  (clk),
    .data (stage2_key),
    .key  (hash_key),
    .hash (stage3_hash)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage3_valid <= 1'b0;
    end else begin
      stage3_valid <= stage2_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage3_query <= stage2_query;
    stage3_length <= stage2_length;
    stage3_epoch <= stage2_epoch;
  end

  assign stage3_bank = stage3_hash[11:8];
  assign stage3_word = stage3_hash[7:1];

  // READ SKIPPING
  // An op right behind an update of its word takes the data from forwarding and leaves the read port to the scrubber.
  assign stage3_skip = stage3_valid && stage4_valid && !stage4_query
                    && stage4_bank == stage3_bank && stage4_word == stage3_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage4_valid <= 1'b0;
    end else begin
      stage4_valid <= stage3_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage4_query <= stage3_query;
    stage4_bank <= stage3_bank;
    stage4_word <= stage3_word;
    stage4_half <= stage3_hash[0];
    stage4_length <= stage3_length;
    stage4_epoch <= stage3_epoch;
    stage4_skip <= stage3_skip;
  end

  assign stage4_data = bank_read_data[stage4_bank];

  // UPDATE
  row_update u_update (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_enable  (test_enable),
    .fetch_valid  (stage4_valid),
    .fetch_query  (stage4_query),
    .fetch_bank   (stage4_bank),
    .fetch_word   (stage4_word),
    .fetch_half   (stage4_half),
    .fetch_epoch  (stage4_epoch),
    .fetch_length (stage4_length),
    .fetch_skip   (stage4_skip),
    .fetch_data   (stage4_data),
    .update_valid (update_valid),
    .update_write (update_write),
    .update_bank  (update_bank),
    .update_word  (update_word),
    .update_data  (update_data),
    .cnt_valid    (cnt_valid),
    .cnt_value    (cnt_value)
  );

  // EPOCH TRACKING
  // Sweeping resumes 8 cycles after a change, when every op of the old epoch has passed its write cycle, because an
  // update ages its word to its own epoch and must not count as a sweep for the new one.
  assign epoch_change = ep_epoch != epoch;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      epoch <= 2'd0;
      restart <= 1'b0;
      quiet <= 3'd0;
    end else begin
      epoch <= ep_epoch;
      restart <= epoch_change;
      if (epoch_change) begin
        quiet <= 3'd7;
      end else if (quiet != 3'd0) begin
        quiet <= quiet - 3'd1;
      end
    end
  end

  assign sweep_enable = ep_ready && quiet == 3'd0;
  assign sweep_epoch = ep_ready ? epoch : 2'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ep_swept <= 1'b0;
      ep_ready <= 1'b0;
    end else begin
      ep_swept <= &bank_done && !epoch_change && !restart;
      ep_ready <= ep_ready || &bank_done;
    end
  end

  // BANKS
  for (genvar b = 0; b < BANKS; b++) begin : bank
    logic        update_read;
    logic        update_here;
    logic        update_writes;
    logic        scrub_read;
    logic [6:0]  scrub_read_word;
    logic        scrub_write;
    logic [6:0]  scrub_write_word;
    logic [63:0] scrub_write_data;
    logic        read_enable;
    logic [6:0]  read_address;
    logic        write_enable;
    logic [6:0]  write_address;
    logic [63:0] write_data;

    assign update_read = stage3_valid && !stage3_skip && stage3_bank == b;
    assign update_here = update_valid && update_bank == b;
    assign update_writes = update_write && update_bank == b;

    row_scrubber u_scrubber (
      .clk          (clk),
      .rst_n        (rst_n),
      .test_enable  (test_enable),
      .restart      (restart),
      .initialising (!ep_ready),
      .enable       (sweep_enable),
      .epoch        (sweep_epoch),
      .read_busy    (update_read),
      .write_busy   (update_writes),
      .update_here  (update_here),
      .update_word  (update_word),
      .read_data    (bank_read_data[b]),
      .read_enable  (scrub_read),
      .read_word    (scrub_read_word),
      .write_enable (scrub_write),
      .write_word   (scrub_write_word),
      .write_data   (scrub_write_data),
      .done         (bank_done[b])
    );

    assign read_enable = update_read || scrub_read;
    assign read_address = update_read ? stage3_word : scrub_read_word;
    assign write_enable = update_writes || scrub_write;
    assign write_address = update_writes ? update_word : scrub_write_word;
    assign write_data = update_writes ? update_data : scrub_write_data;

    // The scrubber only takes ports that the update leaves free, and the only same-address read and write at one
    // edge is an update's read meeting the write of the update two ahead, whose data it does not use.
    always @(posedge clk) begin
      if (rst_n) begin
        assert (!(update_read && scrub_read));
        assert (!(update_writes && scrub_write));
        assert (!(read_enable && write_enable && read_address == write_address) || (update_read && update_writes));
      end
    end

    sram_2p_128x64 u_sram (
      .clk           (clk),
      .read_enable   (read_enable),
      .read_address  (read_address),
      .read_data     (bank_read_data[b]),
      .write_enable  (write_enable),
      .write_address (write_address),
      .write_data    (write_data)
    );
  end

endmodule
