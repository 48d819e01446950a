// Mirror session table of 64 entries in flops, one gated clock per entry.
module session_table (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        write_enable,
  input  logic [5:0]  access_index,
  input  logic [24:0] write_data,       // {enable, destination[9:0], truncation[13:0]}
  input  logic [5:0]  read_index,
  output logic [24:0] access_entry,
  input  logic [5:0]  mirror_index,
  output logic [24:0] mirror_entry
);

  logic [63:0][24:0] entries;

  // ENTRIES
  // The gate also opens during reset, so every entry clears and no session is enabled.
  for (genvar s = 0; s < 64; s++) begin : g_entry
    logic        entry_clk;
    logic [24:0] entry;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (!rst_n || (write_enable && access_index == 6'(s))),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (!rst_n) begin
        entry <= '0;
      end else begin
        entry <= write_data;
      end
    end

    assign entries[s] = entry;
  end

  // READ PORTS
  assign access_entry = entries[read_index];
  assign mirror_entry = entries[mirror_index];

endmodule
